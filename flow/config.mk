# Haarlem-DFE flow settings, read by the top-level Makefile

DESIGN_NAME     = haarlem_dfe
DESIGN_JSON    ?= design.json
VARIANT        ?= base
BUILD_DIR      ?= build/$(DESIGN_NAME)/$(VARIANT)
RLS_LANES      ?= 2
# Thread counts are pinned, because placement and routing results depend on them
THREADS        ?= 8
BACKEND_THREADS ?= 12
OPENROAD       ?= openroad
YOSYS          ?= yosys

# Kit views, where this machine's environment puts them unless it says otherwise
PDK_ROOT       ?= /opt/pdk
FLOW_HOME      ?= /opt/orfs/flow
PYTHON_EXE     ?= /opt/eda/bin/python3
PLATFORM_DIR    = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR        = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TECH_LEF        = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SC_LEF          = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
CELL_LIB_DIR    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
SLOW_LIB        = $(CELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib
FAST_LIB        = $(CELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM_MACROS     = RM_IHPSG13_1P_256x48_c2_bm_bist \
                  RM_IHPSG13_1P_256x32_c2_bm_bist \
                  RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_LEFS       = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
SRAM_SLOW_LIBS  = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
SRAM_FAST_LIBS  = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)

# Constraints
SDC_FILE        = constraints/haarlem_dfe.sdc
FLOW_MODE      ?= flow

# Synthesis
SYNTH_FLATTEN_HELPERS ?= 1
# flow/abc.script maps for delay: &syn2, &if -g and &synch2, then a second
# &if -g and &dch -f ahead of &nf. Trial s29 (synthesis, slow corner, no
# wires): ABC's delay 5.20 -> 4.55 ns and cell area 1.383 -> 1.349 mm2 against
# the script without the last two steps, the lanes' contribution path 6.18 ->
# 5.23 ns and the multipliers' stages about 1 ns shorter.
ABC_SCRIPT     ?= flow/abc.script
ABC_DRIVER_CELL = sg13g2_buf_4
ABC_LOAD_FF     = 6
CLOCK_PERIOD_PS = 7272
# ABC's delay target (ps, its own load model). The mapping of flow/abc.script
# reaches about 4.5 ns here, so the target is not met and the mapper gives its
# fastest result; 3,500 is the value at which that was measured (trial s29c).
ABC_DELAY_PS   ?= 3500
# Modules kept apart until mapping, so that their cells stay named by unit. The
# list is empty: the rtl check reads the RTL flat and merges equal registers
# across units (the four history banks' read pipelines, the operand registers
# that the lanes share), and a netlist that keeps those units apart holds
# registers that have no partner in that reading (run r13: 266 RTL registers
# without a partner, 1,456 next states differing in the random runs).
KEEP_MODULES   ?=
DONT_USE_CELLS  = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_1 \
                  sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 \
                  sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_dlhq_1 \
                  sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1

# Floorplan
# The outline is frozen with the release's: an L core of 2,776.80 x 1,735.02 um
# (die 2,797.0 x 1,757.7 um), which the die-area target counts. Empty values
# size the core from the netlist at CORE_UTILIZATION.
CORE_UTILIZATION = 0.53
CORE_WIDTH       = 2776.80
CORE_HEIGHT      = 1735.02
ASPECT_RATIO     = 1.6
NOTCH_WIDTH      = 0.35
NOTCH_HEIGHT     = 0.45
CORE_MARGIN_X    = 10.08
CORE_MARGIN_Y    = 11.34
MACRO_HALO       = 20
PIN_CHANNEL      = 40
PIN_CHANNEL_DENSITY = 60
MACRO_GAP        = 40
BANK_CHANNEL     = 60
NOTCH_CLEARANCE  = 58
ROW_CUT_HALO_Y  ?= 1.0

# Power grid
STRAP_WIDTH      = 4.4
STRAP_PITCH      = 75.6
SRAM_STRAP_WIDTH = 2.0
SRAM_STRAP_PITCH = 20

# Scan
SCAN_CHAINS_CORE = 16
SCAN_CHAINS_REG  = 1
SCAN_CELL        = sg13g2_sdfrbpq_1

# Placement
PLACE_DENSITY    = 0.60
GPL_OPTIONS     ?= -timing_driven -routability_driven
PLACE_REPAIR_TIMING ?= 1
PLACE_SETUP_MARGIN   = 0.1
GRT_ADJUST_M2    = 0.65
GRT_ADJUST_M3    = 0.5
GRT_ADJUST_UPPER = 0.15

# Clock tree
# builder: OpenROAD's tree builder; trunk: flow/clock_trunk.tcl, whose longest
# clock edge before a repeater is TRUNK_BUF_DISTANCE in um
CLOCK_STRUCTURE   ?= builder
CTS_CLUSTER_SIZE = 8
CTS_BUF_DISTANCE = 250
TRUNK_BUF_DISTANCE = 400
# With the trunk, clock nets run on Metal4 and Metal5 and are trimmed on their
# global routes (flow/clock_route_trim.tcl). Every clock net must stay under
# CLOCK_NET_SLEW (ns, slow corner), below the ECO revision's 0.8 ns.
CLOCK_NET_SLEW   = 0.7
SETUP_MARGIN     = 0.0
HOLD_MARGIN      = 0.06
# Trial runs on a badly timed placement may skip setup repair (0) or cap its
# passes for each endpoint; the default repairs in full.
REPAIR_SETUP    ?= 1
REPAIR_SETUP_PASSES ?=

# Routing
# Placement keeps 0.5 of Metal3 and 0.15 above in reserve. Global routing after
# the tree and hold repair takes more of Metal3, and all of Metal4 and Metal5,
# which stay under 20% used. At 0.45 the RTL of run r33 left three gcells
# overflowed at the west end of the channel between history banks 3 and 2.
ROUTE_ADJUST_M3    = 0.40
ROUTE_ADJUST_UPPER = 0.0
ANTENNA_ITERATIONS = 5
ANTENNA_MARGIN     = 10
ANTENNA_ROUNDS     = 3
# Detailed routing stops after this many iterations: on r10 the last one or two
# markers kept the router busy for most of its time
DRT_END_ITER       = 30
# Repair on the routed database (flow/repair.tcl, flow/repair_procs.tcl): 1 runs
# it before the final views.
ROUTE_REPAIR      ?= 1
# Rows whose edge lies within SRAM_EDGE_REACH um of an SRAM's lower or upper
# edge lose the piece beside it, widened by ROW_CUT_HALO um as at the floorplan.
# With 0.4 um the routed block lost four rows and 810 cells had to move into
# the pin channels under the SRAMs, where global routing then overflowed
# (GRT-0232, run r11): the cut belongs to the floorplan, so it is 0 here.
# 2.88 um (six sites): with 0.96 um the cells' NWell west of each 256x48 SRAM
# ended 0.36 um from its outline, and the PWell between it and the SRAM's own
# NWell was under the 1.8 um of NW.b1 (four markers at sign-off, run r13).
ROW_CUT_HALO      = 2.88
SRAM_EDGE_REACH   = 0
PORT_BUFFER_CELL  = sg13g2_buf_4
MAX_FANOUT        = 8
# Clock-pin slew at the slow corner above which a leaf net gets buffers beside
# its registers (sign-off's limit is 150 ps at typical, which is about 0.8 of
# the slow corner's figure), and the span of register group that one serves
CLOCK_PIN_SLEW    = 0.15
CLOCK_LEAF_SPAN   = 60
CLOCK_LEAF_CELL   = sg13g2_buf_8
# A clock gate (sg13g2_slgcp_1) whose output net has a load over this slew (ns,
# slow corner, placement estimate) gets a buffer of CLOCK_GATE_CELL beside it.
# On r13 the gates drove their subtrees' first buffers with up to 1.016 ns after
# extraction, over the ECO revision's 0.8 ns, and the ECO may not change the tree.
CLOCK_GATE_SLEW   = 0.3
CLOCK_GATE_CELL   = sg13g2_buf_8
# Margins for slew and capacitance repair after routing, in percent. The slew
# margin of 40 holds the block's nets to 0.72 ns, the ECO revision's target
# (0.8 ns less its own 10%), so that long nets behind single-size cells such
# as sg13g2_xnor2_1 get buffers (r18: 1.03 ns on the last setup miss).
SLEW_MARGIN       = 40
CAP_MARGIN        = 10
# A net that the slew repair leaves over SLOW_NET_SLEW (ns, slow corner, the
# same 0.72 ns) gets a buffer of SLOW_NET_CELL beside its driver, in the repair
# and fix stages (flow/repair_procs.tcl): the repair buffers by a Steiner
# estimate that misses a route round an SRAM (r33: 1.45 ns).
SLOW_NET_SLEW     = 0.72
SLOW_NET_CELL     = sg13g2_buf_8
# In the fix stage, a stage slower than SLOW_STAGE_DELAY (ns, slow corner, input
# to output arrival on the path) on a path under FIX_SETUP_MARGIN whose cell is
# not a buffer gets a buffer of SLOW_NET_CELL (trial t35: an sg13g2_mux4_1 at
# 0.91 ns; on t38's block the mux4 of the four failing correlator paths took
# 0.673 ns, under the 0.7 ns of that trial), and a delay cell on
# such a path is shortened while its hold slack stays at least
# SHRINK_HOLD_MARGIN (ns, both corners). That is half of HOLD_MARGIN: the
# sign-off of r30 read hold 0.029 ns better than the flow's estimate.
SLOW_STAGE_DELAY  = 0.6
SHRINK_HOLD_MARGIN = 0.03

# SRAM inputs over this slew (ns, slow corner) and SRAM outputs whose net
# spans more than this (um) get a buffer beside the pin after the clock tree
SRAM_PIN_SLEW     = 0.45
SRAM_OUTPUT_SPAN  = 150

# ECO revision (eco/eco.tcl): hold margin over the ECO constraints' 60 ps of
# uncertainty, and slew margin under their 0.8 ns limit, in percent
ECO_HOLD_MARGIN   = 0.04
ECO_SLEW_MARGIN   = 10
# The ECO constraints' transition limit (ns), which eco/eco.tcl sizes buffers to
ECO_MAX_TRANSITION = 0.8
# SRAM inputs over this slew (ns, slow corner) get a buffer beside the pin
ECO_SRAM_PIN_SLEW    = 0.45
