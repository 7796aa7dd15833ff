ECO revision
============

The extended-temperature revision of Haarlem-DFE is the frozen block with
60 ps of hold uncertainty and a transition limit of 0.8 ns. ``eco.tcl`` makes
it on the frozen block's final database (``make eco``): it adds and resizes
buffers and delay cells, and places and routes only what it changed. The
clock tree, the SRAMs and the pins stay where the frozen block has them, and
the registers keep their cells (*Haarlem-DFE floorplan and clocking*,
section ECO revision).

The revision needs no change of the RTL or of the testbench. Its netlist is
proved against the frozen RTL by its own sign-off run (``make
eco-signoff-run``, ``signoff/haarlem_dfe_eco.toml``), and the testbench runs
on it unchanged.

Should an ECO ever need an RTL or test change, that change goes in this folder
as a patch, which make applies to a copy of the repository. The files under
``rtl/`` and ``tb/`` and the flow scripts stay as they are, so that make still
rebuilds the frozen database from them.

``make eco-report`` lists what the revision changed against the frozen
database: cells added, removed, resized and moved, nets rerouted, hold buffers
by place and the density of the SRAM pin channels (run record r18 eco6).
