# Synthesis of haarlem_dfe to the SG13G2 cells, units kept apart until mapping
yosys -import
package require json

set build $::env(BUILD_DIR)
file mkdir $build
set config [json::json2dict [read [open $::env(DESIGN_JSON)]]]
set slow_lib $::env(SLOW_LIB)

set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
    lappend dont_use -dont_use $cell
}

# Kit cells and SRAMs as black boxes
read_liberty -lib $slow_lib
foreach lib $::env(SRAM_SLOW_LIBS) {
    read_liberty -lib $lib
}

# RTL
read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions \
    --top [dict get $config top] -G RLS_LANES=$::env(RLS_LANES) \
    {*}[dict get $config files]
setattr -unset init
hierarchy -check -top [dict get $config top]

# Units keep their own module until mapping, so that cells stay named by unit
foreach module [tee -q -s result.string select -list-mod =*] {
    if {[regsub {\$.*} $module {}] in $::env(KEEP_MODULES)} {
        setattr -mod -set keep_hierarchy 1 $module
    }
}
# SYNTH_FLATTEN_HELPERS=1: helper modules (multipliers, clock-gate wrappers) go
# into their unit before the coarse optimisation, so that the operand registers
# that two multipliers of a lane share are merged as the RTL reading merges
# them, and the leading-one register of the gain unit is plain data rather
# than a recoded state machine.
if {$::env(SYNTH_FLATTEN_HELPERS)} {
    setattr -set fsm_encoding {"none"} {rls_gain$*/w:lead}
    synth -booth -flatten -top [dict get $config top] -run :fine
} else {
    synth -booth -top [dict get $config top] -run :fine
}
synth -top [dict get $config top] -run fine: -extra-map +/choices/kogge-stone.v
chformal -remove
opt -purge

# Flip-flops named after their registers before mapping, for equivalence
splitnets
yosys rename -wire t:$*DFF*
dfflibmap -liberty $slow_lib {*}$dont_use
opt
setundef -zero

set constraints $build/abc.constr
set out [open $constraints w]
puts $out "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $out "set_load $::env(ABC_LOAD_FF)"
close $out
# The script is passed inline, because Yosys puts the delay target in place of {D}
# only there, not in a script file.
set abc_script {}
if {$::env(ABC_SCRIPT) ne ""} {
    set commands {}
    foreach line [split [read [open $::env(ABC_SCRIPT)]] "\n"] {
        if {[string trim $line] ne ""} {
            lappend commands [string map {" " ,} [string trim $line]]
        }
    }
    set abc_script [list -script +[join $commands {;}]]
}
abc -liberty $slow_lib {*}$dont_use {*}$abc_script \
    -constr $constraints -D $::env(ABC_DELAY_PS)
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

# Report by unit, then flatten
tee -o $build/1_synth_units.txt stat -liberty $slow_lib
setattr -mod -unset keep_hierarchy *
flatten
opt_clean -purge
tee -o $build/1_synth_check.txt check -assert -mapped
tee -o $build/1_synth_stat.txt stat -liberty $slow_lib
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
