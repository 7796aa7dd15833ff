# Haarlem-DFE constraints for the extended-temperature revision (specification,
# section ECO revision): the base constraints with 60 ps of hold uncertainty and a
# transition limit of 0.8 ns on every net
source [file join [file dirname [info script]] haarlem_dfe.sdc]
set_clock_uncertainty -hold 0.06 [all_clocks]
set_max_transition 0.8 [current_design]
