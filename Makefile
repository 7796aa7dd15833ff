# Haarlem-DFE build: synthesis to placement here, later stages in flow/
include flow/config.mk

# The ECO runs beside the block's sign-off, so it takes fewer threads
ECO_THREADS ?= 8

# Clock-tree settings kept out of flow/config.mk, which every stage from the
# floorplan on hashes: these change the clock-tree stage alone.
# A clock gate whose latest register comes more than CLOCK_GATE_LATE (ns, slow
# corner, placement estimate) after the mean register arrival of clk_core has
# its clock pin moved up its branch, aiming at CLOCK_GATE_TARGET after the mean;
# sign-off's port window is 0.5 ns either side of the mean (r15: 0.632 ns).
CLOCK_GATE_LATE   ?= 0.3
CLOCK_GATE_TARGET ?= 0.15
# The buffer beside each clock port, which drives the wire to the tree's root
CLOCK_PORT_CELL   ?= sg13g2_buf_16
# With CLOCK_POST_TRIM=1 the trunk is trimmed again on its extracted routes
# after the repair stage (flow/clock_post_trim.tcl): leaves earlier than the
# CLOCK_TRIM_QUANTILE of the leaf means by more than CLOCK_TRIM_TOLERANCE (ns,
# slow corner) get pads. It is off until a routed run has passed sign-off with
# it (run record r25).
CLOCK_POST_TRIM      ?= 0
CLOCK_TRIM_QUANTILE  ?= 0.5
CLOCK_TRIM_TOLERANCE ?= 0.03

# The setup fix on the repaired, routed block (flow/fix.tcl): cells on paths
# under FIX_SETUP_MARGIN (ns, slow corner, the flow's extraction) are sized,
# hold is repaired again, and only the nets whose pins changed are routed again. The flow's extraction
# read r28's worst path 0.205 ns worse than sign-off's. ROUTE_FIX=0 leaves the
# stage out; ROUTE_FIX=2 runs it a second time on the first round's routed
# block and its extraction (trial t38: -0.212 to -0.040 ns). Kept out of
# flow/config.mk, which every stage hashes.
ROUTE_FIX        ?= 2
FIX_SETUP_MARGIN ?= 0.1

# The ECO revision (specification, section ECO revision) builds with its own constraints
# and finishes the stage that eco/eco.tcl writes
ifeq ($(ECO),1)
SDC_FILE    = constraints/haarlem_dfe_eco.sdc
endif

export PDK_ROOT FLOW_HOME PYTHON_EXE
export DESIGN_NAME DESIGN_JSON BUILD_DIR RLS_LANES THREADS
export PLATFORM_DIR TECH_LEF SC_LEF SLOW_LIB FAST_LIB
export SRAM_MACROS SRAM_LEFS SRAM_SLOW_LIBS SRAM_FAST_LIBS
export SDC_FILE FLOW_MODE
export SYNTH_FLATTEN_HELPERS ROW_CUT_HALO_Y ABC_SCRIPT ABC_DELAY_PS ABC_DRIVER_CELL ABC_LOAD_FF CLOCK_PERIOD_PS KEEP_MODULES DONT_USE_CELLS
export CORE_UTILIZATION ASPECT_RATIO NOTCH_WIDTH NOTCH_HEIGHT CORE_MARGIN_X CORE_MARGIN_Y CORE_WIDTH CORE_HEIGHT
export MACRO_HALO PIN_CHANNEL PIN_CHANNEL_DENSITY MACRO_GAP BANK_CHANNEL NOTCH_CLEARANCE
export STRAP_WIDTH STRAP_PITCH SRAM_STRAP_WIDTH SRAM_STRAP_PITCH
export SCAN_CHAINS_CORE SCAN_CHAINS_REG SCAN_CELL
export PLACE_DENSITY PLACE_REPAIR_TIMING PLACE_SETUP_MARGIN GPL_OPTIONS GRT_ADJUST_M2 GRT_ADJUST_M3 GRT_ADJUST_UPPER
export CLOCK_STRUCTURE CLOCK_NET_SLEW CTS_CLUSTER_SIZE CTS_BUF_DISTANCE TRUNK_BUF_DISTANCE SETUP_MARGIN HOLD_MARGIN
export REPAIR_SETUP REPAIR_SETUP_PASSES ANTENNA_ITERATIONS ANTENNA_MARGIN ANTENNA_ROUNDS
export ROUTE_ADJUST_M3 ROUTE_ADJUST_UPPER ROUTE_REPAIR
export ECO_THREADS DRT_END_ITER SRAM_PIN_SLEW SRAM_OUTPUT_SPAN ECO_HOLD_MARGIN ECO_SLEW_MARGIN ECO_SRAM_PIN_SLEW ECO_MAX_TRANSITION ROW_CUT_HALO SRAM_EDGE_REACH PORT_BUFFER_CELL MAX_FANOUT CLOCK_PIN_SLEW CLOCK_LEAF_SPAN CLOCK_LEAF_CELL CLOCK_GATE_SLEW CLOCK_GATE_CELL CLOCK_GATE_LATE CLOCK_GATE_TARGET CLOCK_PORT_CELL SLEW_MARGIN CAP_MARGIN SLOW_NET_SLEW SLOW_NET_CELL SLOW_STAGE_DELAY SHRINK_HOLD_MARGIN
export CLOCK_TRIM_QUANTILE CLOCK_TRIM_TOLERANCE
export ROUTE_FIX FIX_SETUP_MARGIN

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
SETUP     := flow/setup.tcl flow/config.mk $(SDC_FILE)
RUN_OPENROAD = $(OPENROAD) -exit -no_splash -threads $(THREADS)
RUN_BACKEND  = THREADS=$(BACKEND_THREADS) $(OPENROAD) -exit -no_splash -threads $(BACKEND_THREADS)

.PHONY: synth floorplan place cts route repair trim fix final eco views signoff signoff-scripts check-floorplan check-floorplan-negative report-place images ci clean
.PHONY: picture picture-clock

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
place: $(BUILD_DIR)/3_place.odb
cts: $(BUILD_DIR)/4_cts.odb
route: $(BUILD_DIR)/5_route.odb
repair: $(BUILD_DIR)/5_repair.odb
trim: $(BUILD_DIR)/5_trim.odb
fix: $(BUILD_DIR)/5_fix.odb
final: $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.gds views
views: $(BUILD_DIR)/$(DESIGN_NAME)_slow.lib $(BUILD_DIR)/$(DESIGN_NAME)_fast.lib

# Stages are redone when the content of their inputs or settings changes, not
# their dates: each stage depends on a stamp that is rewritten only when the
# hash of its files and settings differs from the last one.
STAMPS := $(BUILD_DIR)/stamps
.DELETE_ON_ERROR:
.PHONY: FORCE
FORCE:

define stamp
	@mkdir -p $(STAMPS)
	@{ sha256sum $(filter-out FORCE,$^); printf '%s\n' $(foreach v,$(1),'$(v)=$($(v))'); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

KIT_SETTINGS       = TECH_LEF SC_LEF SLOW_LIB FAST_LIB SRAM_LEFS SRAM_SLOW_LIBS SRAM_FAST_LIBS SDC_FILE FLOW_MODE
SYNTH_SETTINGS     = RLS_LANES SYNTH_FLATTEN_HELPERS SLOW_LIB SRAM_SLOW_LIBS ABC_SCRIPT ABC_DELAY_PS ABC_DRIVER_CELL ABC_LOAD_FF \
                     KEEP_MODULES DONT_USE_CELLS
FLOORPLAN_SETTINGS = $(KIT_SETTINGS) THREADS CORE_UTILIZATION CORE_WIDTH CORE_HEIGHT ASPECT_RATIO NOTCH_WIDTH NOTCH_HEIGHT \
                     CORE_MARGIN_X CORE_MARGIN_Y MACRO_HALO PIN_CHANNEL PIN_CHANNEL_DENSITY MACRO_GAP \
                     BANK_CHANNEL NOTCH_CLEARANCE ROW_CUT_HALO_Y STRAP_WIDTH STRAP_PITCH SRAM_STRAP_WIDTH SRAM_STRAP_PITCH \
                     SCAN_CELL ROW_CUT_HALO
PLACE_SETTINGS     = $(KIT_SETTINGS) THREADS PLACE_DENSITY PLACE_REPAIR_TIMING PLACE_SETUP_MARGIN GPL_OPTIONS \
                     GRT_ADJUST_M2 GRT_ADJUST_M3 GRT_ADJUST_UPPER SCAN_CHAINS_CORE SCAN_CHAINS_REG
CTS_SETTINGS       = $(KIT_SETTINGS) BACKEND_THREADS CLOCK_STRUCTURE CLOCK_NET_SLEW GRT_ADJUST_M2 ROUTE_ADJUST_M3 ROUTE_ADJUST_UPPER CTS_CLUSTER_SIZE CTS_BUF_DISTANCE TRUNK_BUF_DISTANCE CTS_CLUSTER_DIAMETER \
                     SETUP_MARGIN HOLD_MARGIN REPAIR_SETUP REPAIR_SETUP_PASSES PORT_BUFFER_CELL MAX_FANOUT \
                     CLOCK_PIN_SLEW CLOCK_LEAF_SPAN CLOCK_LEAF_CELL CLOCK_GATE_SLEW CLOCK_GATE_CELL CLOCK_GATE_LATE CLOCK_GATE_TARGET CLOCK_PORT_CELL SRAM_PIN_SLEW SRAM_OUTPUT_SPAN
ROUTE_SETTINGS     = $(KIT_SETTINGS) BACKEND_THREADS CLOCK_STRUCTURE GRT_ADJUST_M2 ROUTE_ADJUST_M3 ROUTE_ADJUST_UPPER \
                     ANTENNA_ITERATIONS ANTENNA_MARGIN ANTENNA_ROUNDS DRT_END_ITER
REPAIR_SETTINGS    = $(KIT_SETTINGS) BACKEND_THREADS CLOCK_STRUCTURE SETUP_MARGIN HOLD_MARGIN REPAIR_SETUP GRT_ADJUST_M2 ROUTE_ADJUST_M3 \
                     ROUTE_ADJUST_UPPER ANTENNA_MARGIN ANTENNA_ROUNDS ROW_CUT_HALO SRAM_EDGE_REACH \
                     PORT_BUFFER_CELL MAX_FANOUT CLOCK_PIN_SLEW CLOCK_LEAF_SPAN CLOCK_LEAF_CELL SLEW_MARGIN CAP_MARGIN SLOW_NET_SLEW SLOW_NET_CELL DRT_END_ITER
TRIM_SETTINGS      = $(KIT_SETTINGS) BACKEND_THREADS CLOCK_TRIM_QUANTILE CLOCK_TRIM_TOLERANCE SETUP_MARGIN HOLD_MARGIN \
                     REPAIR_SETUP GRT_ADJUST_M2 ROUTE_ADJUST_M3 ROUTE_ADJUST_UPPER ANTENNA_MARGIN ANTENNA_ROUNDS DRT_END_ITER
FIX_SETTINGS       = $(KIT_SETTINGS) BACKEND_THREADS CLOCK_STRUCTURE FIX_INPUT FIX_SETUP_MARGIN HOLD_MARGIN SLOW_NET_SLEW SLOW_NET_CELL SLOW_STAGE_DELAY SHRINK_HOLD_MARGIN GRT_ADJUST_M2 \
                     ROUTE_ADJUST_M3 ROUTE_ADJUST_UPPER ANTENNA_MARGIN ANTENNA_ROUNDS DRT_END_ITER
FINAL_SETTINGS     = $(KIT_SETTINGS) BACKEND_THREADS ROUTE_REPAIR FINAL_INPUT

$(STAMPS)/synth: $(RTL_FILES) $(DESIGN_JSON) flow/synth.tcl $(ABC_SCRIPT) FORCE
	$(call stamp,$(SYNTH_SETTINGS))

$(BUILD_DIR)/1_synth.v: $(STAMPS)/synth
	mkdir -p $(BUILD_DIR)
	$(YOSYS) -q -l $(BUILD_DIR)/1_synth.log -c flow/synth.tcl

$(STAMPS)/floorplan: $(BUILD_DIR)/1_synth.v $(SETUP) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl \
		flow/pdn.tcl flow/scan_replace.tcl FORCE
	$(call stamp,$(FLOORPLAN_SETTINGS))

$(BUILD_DIR)/2_floorplan.odb: $(STAMPS)/floorplan
	$(RUN_OPENROAD) -log $(BUILD_DIR)/2_floorplan.log flow/floorplan.tcl

$(STAMPS)/place: $(BUILD_DIR)/2_floorplan.odb $(SETUP) flow/place.tcl flow/scan_stitch.tcl FORCE
	$(call stamp,$(PLACE_SETTINGS))

$(BUILD_DIR)/3_place.odb: $(STAMPS)/place
	$(RUN_OPENROAD) -log $(BUILD_DIR)/3_place.log flow/place.tcl

$(STAMPS)/cts: $(BUILD_DIR)/3_place.odb $(SETUP) flow/cts.tcl flow/clock_trunk.tcl flow/clock_route_trim.tcl flow/repair_procs.tcl FORCE
	$(call stamp,$(CTS_SETTINGS))

$(BUILD_DIR)/4_cts.odb: $(STAMPS)/cts
	$(RUN_BACKEND) -log $(BUILD_DIR)/4_cts.log flow/cts.tcl

$(STAMPS)/route: $(BUILD_DIR)/4_cts.odb $(SETUP) flow/route.tcl FORCE
	$(call stamp,$(ROUTE_SETTINGS))

$(BUILD_DIR)/5_route.odb: $(STAMPS)/route
	$(RUN_BACKEND) -log $(BUILD_DIR)/5_route.log flow/route.tcl

# The repair stage after routing runs only with ROUTE_REPAIR=1, the trunk's
# trim after it only with CLOCK_POST_TRIM=1 as well, and the setup fix last,
# on whichever of them ran, with ROUTE_FIX=1
ifeq ($(ROUTE_REPAIR)$(CLOCK_STRUCTURE)$(CLOCK_POST_TRIM),1trunk1)
FIX_INPUT = 5_trim
else ifeq ($(ROUTE_REPAIR),1)
FIX_INPUT = 5_repair
else
FIX_INPUT = 5_route
endif
ifeq ($(ECO),1)
FINAL_INPUT = 5_eco
else ifeq ($(ROUTE_FIX),2)
FINAL_INPUT = 5_fix2
else ifeq ($(ROUTE_FIX),1)
FINAL_INPUT = 5_fix
else
FINAL_INPUT = $(FIX_INPUT)
endif

$(STAMPS)/repair: $(BUILD_DIR)/5_route.odb $(SETUP) flow/extract.tcl flow/repair.tcl flow/repair_procs.tcl FORCE
	$(call stamp,$(REPAIR_SETTINGS))

# Extraction runs in a session of its own (see flow/extract.tcl)
$(BUILD_DIR)/5_repair.odb: $(STAMPS)/repair
	EXTRACT_STAGE=5_route EXTRACT_PREFIX=5_repair_before $(RUN_BACKEND) -log $(BUILD_DIR)/5_repair_extract.log flow/extract.tcl
	$(RUN_BACKEND) -log $(BUILD_DIR)/5_repair.log flow/repair.tcl

$(STAMPS)/trim: $(BUILD_DIR)/5_repair.odb $(SETUP) flow/clock_post_trim.tcl flow/repair_procs.tcl FORCE
	$(call stamp,$(TRIM_SETTINGS))

$(BUILD_DIR)/5_trim.odb: $(STAMPS)/trim
	$(RUN_BACKEND) -log $(BUILD_DIR)/5_trim.log flow/clock_post_trim.tcl

$(STAMPS)/fix: $(BUILD_DIR)/$(FIX_INPUT).odb $(SETUP) flow/extract.tcl flow/fix.tcl flow/repair_procs.tcl FORCE
	$(call stamp,$(FIX_SETTINGS))

$(BUILD_DIR)/5_fix.odb: $(STAMPS)/fix
	EXTRACT_STAGE=$(FIX_INPUT) EXTRACT_PREFIX=5_fix_before $(RUN_BACKEND) -log $(BUILD_DIR)/5_fix_extract.log flow/extract.tcl
	FIX_INPUT=$(FIX_INPUT) $(RUN_BACKEND) -log $(BUILD_DIR)/5_fix.log flow/fix.tcl

# The second round of the fix (ROUTE_FIX=2) starts from the first round's
# routed block and its own extraction, on which the first round's estimates
# for the nets it changed are replaced by their routes
$(STAMPS)/fix2: $(BUILD_DIR)/5_fix.odb $(SETUP) flow/extract.tcl flow/fix.tcl flow/repair_procs.tcl FORCE
	$(call stamp,$(FIX_SETTINGS))

$(BUILD_DIR)/5_fix2.odb: $(STAMPS)/fix2
	EXTRACT_STAGE=5_fix EXTRACT_PREFIX=5_fix2_before $(RUN_BACKEND) -log $(BUILD_DIR)/5_fix2_extract.log flow/extract.tcl
	FIX_INPUT=5_fix FIX_OUTPUT=5_fix2 $(RUN_BACKEND) -log $(BUILD_DIR)/5_fix2.log flow/fix.tcl

# final.tcl writes the .v, .def and a SPEF for each corner beside the database
$(STAMPS)/final: $(BUILD_DIR)/$(FINAL_INPUT).odb $(SETUP) flow/final.tcl FORCE
	$(call stamp,$(FINAL_SETTINGS))

$(BUILD_DIR)/6_final.odb: $(STAMPS)/final
	FINAL_STAGE=$(FINAL_INPUT) $(RUN_BACKEND) -log $(BUILD_DIR)/6_final.log flow/final.tcl

# ECO revision
# eco/eco.tcl runs on the final database of the frozen block (variant
# ECO_BASE, built here first) in a build folder of its own (ECO_VARIANT); the
# final stage, GDS and views then follow as for the block, with the ECO
# constraints. The frozen block's RTL, scripts and database stay as they are.
ECO_BASE    ?= base
ECO_VARIANT ?= eco
ECO_START    = build/$(DESIGN_NAME)/$(ECO_BASE)
ECO_SETTINGS = $(KIT_SETTINGS) ECO_THREADS ECO_BASE ECO_HOLD_MARGIN ECO_SLEW_MARGIN ECO_SRAM_PIN_SLEW ECO_MAX_TRANSITION PORT_BUFFER_CELL CAP_MARGIN SETUP_MARGIN \
               GRT_ADJUST_M2 ROUTE_ADJUST_M3 ROUTE_ADJUST_UPPER ANTENNA_MARGIN ANTENNA_ROUNDS DRT_END_ITER

eco:
	$(MAKE) final VARIANT=$(ECO_BASE) BUILD_DIR=$(ECO_START)
	$(MAKE) final ECO=1 VARIANT=$(ECO_VARIANT) BUILD_DIR=build/$(DESIGN_NAME)/$(ECO_VARIANT)

$(STAMPS)/eco: $(ECO_START)/6_final.odb $(SETUP) eco/eco.tcl flow/repair_procs.tcl FORCE
	$(call stamp,$(ECO_SETTINGS))

$(BUILD_DIR)/5_eco.odb: $(STAMPS)/eco
	ECO_START=$(ECO_START) THREADS=$(ECO_THREADS) $(OPENROAD) -exit -no_splash -threads $(ECO_THREADS) \
		-log $(BUILD_DIR)/5_eco.log eco/eco.tcl

# Hand-off views, one corner a session; the slow one also writes the LEF and SDC
$(BUILD_DIR)/$(DESIGN_NAME)_%.lib: $(BUILD_DIR)/6_final.odb flow/views.tcl
	VIEW_CORNER=$* $(RUN_BACKEND) -log $(BUILD_DIR)/6_views_$*.log flow/views.tcl

# GDS: the kit's cell and SRAM layouts merged into the routed DEF. KLayout finds
# the LEFs relative to the DEF, so the technology file is generated beside it. A
# cell or via missing from the LEFs only warns, so any warning but the ignored
# layer blockages stops the target. The SRAM layouts hold empty BITKIT cells.
SC_GDS   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
SRAM_GDS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
GDS_ALLOW_EMPTY = RM_IHPSG13_[12]P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
		--output $(BUILD_DIR)/klayout.lyt --reference-dir $(BUILD_DIR) \
		--lef-files $(TECH_LEF) $(SC_LEF) $(SRAM_LEFS) --map-files $(PLATFORM_DIR)/sg13g2.map
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(DESIGN_NAME) \
		-rd in_def=$(BUILD_DIR)/6_final.def -rd in_files="$(SC_GDS) $(SRAM_GDS)" \
		-rd seal_file= -rd layer_map= -rd tech_file=$(BUILD_DIR)/klayout.lyt -rd out_file=$@ \
		-r $(FLOW_HOME)/util/def2stream.py > $(BUILD_DIR)/6_final_gds.log 2>&1 \
		|| { grep ERROR $(BUILD_DIR)/6_final_gds.log; rm -f $@; exit 1; }
	! { grep -E "ERROR|Warning" $(BUILD_DIR)/6_final_gds.log | grep -v "purpose 'BLOCKAGE'"; } \
		|| { rm -f $@; exit 1; }

# Floorplan and scan targets on the placed database
check-floorplan: $(BUILD_DIR)/3_place.odb
	$(OPENROAD) -exit -no_splash -python scripts/check_floorplan.py $(BUILD_DIR)/3_place.odb

# The same check must fail, on the pin alone, once dec_valid moves to the south edge
check-floorplan-negative: $(BUILD_DIR)/3_place.odb
	$(OPENROAD) -exit -no_splash -python scripts/check_floorplan.py --move-pin dec_valid=south \
		$(BUILD_DIR)/3_place.odb > $(BUILD_DIR)/check_floorplan_negative.log; \
	test $$? -eq 1 && grep "FAIL pin_sides: dec_valid on the south edge" $(BUILD_DIR)/check_floorplan_negative.log

# Cells by unit, timing, congestion; pictures need an X display (xvfb-run)
report-place: $(BUILD_DIR)/3_place.odb
	$(RUN_OPENROAD) -log $(BUILD_DIR)/3_place_report.log flow/report.tcl

images: $(BUILD_DIR)/3_place.odb
	IMAGE_STAGE=3_place xvfb-run -a $(OPENROAD) -no_splash -gui -exit -threads $(THREADS) flow/images.tcl

images-final: $(BUILD_DIR)/6_final.odb
	IMAGE_STAGE=6_final xvfb-run -a $(OPENROAD) -no_splash -gui -exit -threads $(THREADS) flow/images.tcl

# A stage's picture (and, for 3_place, its congestion map) from the database
# that is there, with no prerequisite: nothing is rebuilt, and a missing
# database fails. PICTURE_THREADS pins the global route of the congestion map.
PICTURE_STAGE   ?= 6_final
PICTURE_THREADS ?= 4
picture:
	test -f $(BUILD_DIR)/$(PICTURE_STAGE).odb
	IMAGE_STAGE=$(PICTURE_STAGE) xvfb-run -a $(OPENROAD) -no_splash -gui -exit -threads $(PICTURE_THREADS) flow/images.tcl

# The clock network alone, its nets and cells, over the die and SRAM outlines
picture-clock:
	test -f $(BUILD_DIR)/$(PICTURE_STAGE).odb
	rm -f $(BUILD_DIR)/$(PICTURE_STAGE)_clock.png
	IMAGE_STAGE=$(PICTURE_STAGE) IMAGE_VIEW=clock THREADS=$(PICTURE_THREADS) xvfb-run -a $(OPENROAD) -no_splash -gui -exit \
		-threads $(PICTURE_THREADS) flow/images.tcl
	test -s $(BUILD_DIR)/$(PICTURE_STAGE)_clock.png

clean:
	rm -rf $(BUILD_DIR)

# CI: function checks and the flow through placement side by side
SIGNOFF_CONFIG := signoff/haarlem_dfe.toml

.PHONY: ci ci-model ci-function ci-fourstate ci-layout early

ci:
	$(MAKE) -j3 ci-model ci-function ci-layout
	$(MAKE) ci-fourstate

ci-model:
	cd model && python3 -m pytest -q

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/function

ci-fourstate:
	tests/fourstate/run.sh

# Placement in CI repairs no setup, to keep inside the time that CI allows.
# Note that the global placer of this OpenROAD is timing- and routability-
# driven even without the options, and has no flag that turns either off.
ci-layout:
	$(MAKE) place GPL_OPTIONS= PLACE_REPAIR_TIMING=0
	$(MAKE) early check-floorplan check-floorplan-negative

early: $(BUILD_DIR)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/3_place.odb --out build/signoff/early

# Sign-off: every stage from a clean build folder to GDS, the ECO revision on
# the block's final database, then every check of both in both modes at both
# corners and the project's own checks, which run on the ECO once both
# sign-offs are done. With -k the later steps still run after a failed
# sign-off, and the target fails if any does. Both runs write their figures to
# runs/signoff.csv (--record). The block's sign-off runs beside the ECO's
# stages, and the ECO's sign-off after it, alone: two sign-offs side by side
# outgrew the machine's 47 GB, and the kernel stopped one of them. The memory
# in use is logged to build/signoff_memory.log.
SIGNOFF_JOBS ?= 6
ECO_SIGNOFF_JOBS ?= 8
ECO_SIGNOFF_CONFIG := signoff/haarlem_dfe_eco.toml
.PHONY: signoff-run signoff-steps eco-final eco-signoff-run eco-signoff-only
signoff:
	rm -f build/signoff_memory.log
	scripts/memory_peak.sh build/signoff_memory.log $(MAKE) signoff-steps

signoff-steps:
	$(MAKE) clean
	rm -rf build/$(DESIGN_NAME)/$(ECO_VARIANT)
	$(MAKE) final
	$(MAKE) -k -j3 signoff-run signoff-scripts eco-final; status=$$?; \
	$(MAKE) -k eco-signoff-only || status=1; \
	$(MAKE) -k eco-signoff-scripts || status=1; \
	exit $$status

signoff-run: $(BUILD_DIR)/6_final.gds
	signoff run $(SIGNOFF_CONFIG) -D variant=$(VARIANT) --out build/signoff/$(DESIGN_NAME) \
		-j $(SIGNOFF_JOBS) --record

# The block's stages are not made again here: beside the block's sign-off and
# own checks, a second make of them raced on their stamps (mv of a missing
# stamps/cts.new), so these targets need the block's final database in place.
eco-final:
	$(MAKE) final ECO=1 VARIANT=$(ECO_VARIANT) BUILD_DIR=build/$(DESIGN_NAME)/$(ECO_VARIANT)

eco-signoff-only:
	signoff run $(ECO_SIGNOFF_CONFIG) -D variant=$(ECO_VARIANT) -D base=$(ECO_BASE) \
		--out build/signoff/$(DESIGN_NAME)_eco -j $(ECO_SIGNOFF_JOBS) --record

eco-signoff-run: eco-final
	$(MAKE) eco-signoff-only

# The project's own checks that the sign-off command does not make
signoff-scripts: $(BUILD_DIR)/6_final.odb
	$(MAKE) -k -j1 ci-fourstate check-floorplan check-scan check-clocks check-hold-share

# Own checks of the layout, each with a bad input that it must fail on. They
# judge the database that is there and never rebuild it: with other settings
# on the command line (thread counts among them) a prerequisite on the
# database would start the stages again. A missing database fails the check.
CHECK_NETLIST ?= $(BUILD_DIR)/6_final.v
CHECK_ODB     ?= $(BUILD_DIR)/6_final.odb
CHECK_DIR     ?= build/checks

.PHONY: check-scan check-scan-negative check-clocks check-clocks-negative report-clock-branches
.PHONY: check-hold-share check-hold-share-negative

check-scan:
	tests/scan/run.sh $(CHECK_NETLIST)

# A cut or swapped scan input must break the trace, and a flip-flop whose scan
# enable is tied off must fail the shift itself
check-scan-negative:
	mkdir -p $(CHECK_DIR)
	tests/scan/run.sh --damage cut $(CHECK_NETLIST) > $(CHECK_DIR)/scan_cut.log; \
	test $$? -eq 1 && grep "^SCAN FAIL: chains of .* not whole" $(CHECK_DIR)/scan_cut.log
	tests/scan/run.sh --damage swap $(CHECK_NETLIST) > $(CHECK_DIR)/scan_swap.log; \
	test $$? -eq 1 && grep "^SCAN FAIL: chains of .* not whole" $(CHECK_DIR)/scan_swap.log
	tests/scan/run.sh --damage enable $(CHECK_NETLIST) > $(CHECK_DIR)/scan_enable.log; \
	test $$? -eq 1 && grep "^SCAN FAIL: chain 5 has" $(CHECK_DIR)/scan_enable.log

# openroad stops without a verdict on a Tcl error, so the recipe gives one
check-clocks:
	mkdir -p $(CHECK_DIR)
	CHECK_ODB=$(CHECK_ODB) $(RUN_BACKEND) scripts/clock_report.tcl > $(CHECK_DIR)/clock_report.log 2>&1; \
	status=$$?; cat $(CHECK_DIR)/clock_report.log; \
	grep -q "^CLOCKS \(PASS\|FAIL\)" $(CHECK_DIR)/clock_report.log || { echo "CLOCKS FAIL: openroad stopped"; exit 1; }; \
	exit $$status

# Register arrivals of clk_core grouped by clock gate (a report, no verdict)
report-clock-branches:
	mkdir -p $(CHECK_DIR)
	CHECK_ODB=$(CHECK_ODB) $(RUN_BACKEND) scripts/clock_branches.tcl > $(CHECK_DIR)/clock_branches.log 2>&1; \
	status=$$?; grep -A1000 "^clk_core register arrivals" $(CHECK_DIR)/clock_branches.log || tail -n 5 $(CHECK_DIR)/clock_branches.log; \
	exit $$status

# Clock-tree trial on the placed database (scripts/clock_tree_trial.tcl): the
# tree with TRIAL_CTS_ARGS / TRIAL_CTS_BUFFERS, or CLOCK_STRUCTURE=trunk, and
# the register arrivals by clock gate at placement parasitics (a report, with
# no verdict). It works on a copy in TRIAL_DIR and changes no stage.
TRIAL_DIR ?= build/trial
.PHONY: clock-tree-trial
clock-tree-trial:
	mkdir -p $(TRIAL_DIR)
	cp $(BUILD_DIR)/3_place.odb $(TRIAL_DIR)/3_place.odb
	BUILD_DIR=$(TRIAL_DIR) $(RUN_BACKEND) -log $(TRIAL_DIR)/clock_tree_trial.log scripts/clock_tree_trial.tcl > /dev/null; \
	status=$$?; grep "^trial:\|^worst slack" $(TRIAL_DIR)/clock_tree_trial.log; exit $$status

# A delay cell ahead of one register must take the skew over the limit, and the
# clock buffer with the largest load, resized to buf_1, its net's transition
check-clocks-negative:
	mkdir -p $(CHECK_DIR)
	CHECK_ODB=$(CHECK_ODB) CLOCK_REPORT_DELAY_CELL=sg13g2_dlygate4sd3_1 $(RUN_BACKEND) scripts/clock_report.tcl \
		> $(CHECK_DIR)/clock_report_negative.log 2>&1; \
	test $$? -eq 1 && grep -q "^negative run: " $(CHECK_DIR)/clock_report_negative.log \
		&& grep "^CLOCKS FAIL: clk_core skew" $(CHECK_DIR)/clock_report_negative.log
	CHECK_ODB=$(CHECK_ODB) CLOCK_REPORT_RESIZE_CELL=sg13g2_buf_1 $(RUN_BACKEND) scripts/clock_report.tcl \
		> $(CHECK_DIR)/clock_report_transition_negative.log 2>&1; \
	test $$? -eq 1 && grep "^negative run: " $(CHECK_DIR)/clock_report_transition_negative.log \
		&& grep "^CLOCKS FAIL: .* over 0.800 ns of transition" $(CHECK_DIR)/clock_report_transition_negative.log

# Clock figures of a final database, to compare clock structures (a report,
# with no verdict). Each corner is timed in a session of its own, two at a
# time, and the typical corner needs 6_final_typ.spef beside the database
# unless TYP_OPTIONAL=1. A figure that can't be taken fails the target.
TYP_LIB         ?= $(CELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_TYP_LIBS   ?= $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
TYP_OPTIONAL    ?= 0
FIGURES_THREADS ?= 2
FIGURES_CORNERS  = slow typ fast
FIGURES_SESSIONS = $(addprefix clock-figures-,$(FIGURES_CORNERS))
.PHONY: report-clock-figures report-clock-figures-negative $(FIGURES_SESSIONS)

report-clock-figures:
	mkdir -p $(CHECK_DIR)
	rm -f $(foreach corner,$(FIGURES_CORNERS),$(CHECK_DIR)/clock_figures_$(corner).log)
	$(MAKE) -j2 $(FIGURES_SESSIONS)
	$(OPENROAD) -exit -no_splash -python scripts/clock_figures.py $(if $(filter 1,$(TYP_OPTIONAL)),--typ-optional) \
		$(CHECK_ODB) $(foreach corner,$(FIGURES_CORNERS),$(CHECK_DIR)/clock_figures_$(corner).log)

# The session's verdict is read from its log by scripts/clock_figures.py
$(FIGURES_SESSIONS): clock-figures-%:
	-CHECK_ODB=$(CHECK_ODB) CLOCK_FIGURES_CORNER=$* TYP_OPTIONAL=$(TYP_OPTIONAL) TYP_LIB='$(TYP_LIB)' \
		SRAM_TYP_LIBS='$(SRAM_TYP_LIBS)' CLOCK_FIGURES_DAMAGE=$(CLOCK_FIGURES_DAMAGE) THREADS=$(FIGURES_THREADS) \
		$(OPENROAD) -exit -no_splash -threads $(FIGURES_THREADS) scripts/clock_figures.tcl \
		> $(CHECK_DIR)/clock_figures_$*.log 2>&1

# With the buffer behind the clk_core port taken out, no register can be reached
# from the port, so the figures must fail
report-clock-figures-negative:
	mkdir -p $(CHECK_DIR)
	$(MAKE) report-clock-figures CLOCK_FIGURES_DAMAGE=port_buffer TYP_OPTIONAL=1 \
		CHECK_DIR=$(CHECK_DIR)/negative > $(CHECK_DIR)/clock_figures_negative.log 2>&1; \
	test $$? -ne 0 && grep "^negative run: port buffer .* of clk_core removed" $(CHECK_DIR)/clock_figures_negative.log \
		&& grep "^CLOCK FIGURES FAIL: .*clk_core reaches no register from its port" $(CHECK_DIR)/clock_figures_negative.log

check-hold-share:
	$(OPENROAD) -exit -no_splash -python scripts/hold_share.py $(CHECK_ODB)

# Twenty thousand added delay cells must take the share over the limit
check-hold-share-negative:
	mkdir -p $(CHECK_DIR)
	$(OPENROAD) -exit -no_splash -python scripts/hold_share.py --add-hold-buffers 20000 $(CHECK_ODB) \
		> $(CHECK_DIR)/hold_share_negative.log; \
	test $$? -eq 1 && grep "^HOLD SHARE FAIL" $(CHECK_DIR)/hold_share_negative.log

# Own checks on the ECO revision, after both sign-off runs: the setup check
# reads their reports. The hold-buffer share counts the frozen block's hold
# buffers and the ECO's together.
ECO_ODB          ?= build/$(DESIGN_NAME)/$(ECO_VARIANT)/6_final.odb
ECO_NETLIST      ?= build/$(DESIGN_NAME)/$(ECO_VARIANT)/6_final.v
ECO_CHECK_DIR    ?= build/checks/eco
BASE_SIGNOFF_DIR ?= build/signoff/$(DESIGN_NAME)
ECO_SIGNOFF_DIR  ?= build/signoff/$(DESIGN_NAME)_eco

.PHONY: eco-signoff-scripts eco-signoff-scripts-negative eco-report
.PHONY: eco-check-floorplan eco-check-scan eco-check-clocks eco-check-hold-share eco-check-setup
.PHONY: eco-check-floorplan-negative eco-check-scan-negative eco-check-clocks-negative
.PHONY: eco-check-hold-share-negative eco-check-setup-negative

eco-signoff-scripts:
	$(MAKE) -k -j1 eco-check-floorplan eco-check-scan eco-check-clocks eco-check-hold-share eco-check-setup

eco-signoff-scripts-negative:
	$(MAKE) -k -j1 eco-check-floorplan-negative eco-check-scan-negative eco-check-clocks-negative \
		eco-check-hold-share-negative eco-check-setup-negative

# The ECO's build folder has no floorplan database: it is the frozen block's
eco-check-floorplan:
	$(OPENROAD) -exit -no_splash -python scripts/check_floorplan.py --floorplan $(ECO_START)/2_floorplan.odb $(ECO_ODB)

eco-check-floorplan-negative:
	mkdir -p $(ECO_CHECK_DIR)
	$(OPENROAD) -exit -no_splash -python scripts/check_floorplan.py --floorplan $(ECO_START)/2_floorplan.odb \
		--move-pin dec_valid=south $(ECO_ODB) > $(ECO_CHECK_DIR)/check_floorplan_negative.log; \
	test $$? -eq 1 && grep "FAIL pin_sides: dec_valid on the south edge" $(ECO_CHECK_DIR)/check_floorplan_negative.log

eco-check-scan:
	tests/scan/run.sh --work $(ECO_CHECK_DIR)/scan $(ECO_NETLIST)

eco-check-scan-negative:
	mkdir -p $(ECO_CHECK_DIR)
	tests/scan/run.sh --damage cut --work $(ECO_CHECK_DIR)/scan $(ECO_NETLIST) > $(ECO_CHECK_DIR)/scan_cut.log; \
	test $$? -eq 1 && grep "^SCAN FAIL: chains of .* not whole" $(ECO_CHECK_DIR)/scan_cut.log

eco-check-clocks:
	$(MAKE) check-clocks CHECK_ODB=$(ECO_ODB) CHECK_DIR=$(ECO_CHECK_DIR)

eco-check-clocks-negative:
	$(MAKE) check-clocks-negative CHECK_ODB=$(ECO_ODB) CHECK_DIR=$(ECO_CHECK_DIR)

eco-check-hold-share:
	$(OPENROAD) -exit -no_splash -python scripts/hold_share.py --start $(ECO_START)/6_final.odb $(ECO_ODB)

eco-check-hold-share-negative:
	mkdir -p $(ECO_CHECK_DIR)
	$(OPENROAD) -exit -no_splash -python scripts/hold_share.py --add-hold-buffers 20000 \
		--start $(ECO_START)/6_final.odb $(ECO_ODB) > $(ECO_CHECK_DIR)/hold_share_negative.log; \
	test $$? -eq 1 && grep "^HOLD SHARE FAIL" $(ECO_CHECK_DIR)/hold_share_negative.log

# Worst setup slack and TNS of each mode and corner, ECO against base
eco-check-setup:
	python3 scripts/setup_loss.py $(BASE_SIGNOFF_DIR) $(ECO_SIGNOFF_DIR)

# Copies of the ECO's sign-off folder with a worse slack, a missing figure and
# a worse TNS must each fail
eco-check-setup-negative:
	mkdir -p $(ECO_CHECK_DIR)
	for damage in slack missing tns; do \
		python3 scripts/setup_loss.py --damage $$damage --copy $(ECO_CHECK_DIR)/setup_$$damage \
			$(BASE_SIGNOFF_DIR) $(ECO_SIGNOFF_DIR) > $(ECO_CHECK_DIR)/setup_$$damage.log; \
		test $$? -eq 1 || exit 1; \
	done
	grep "^SETUP LOSS FAIL: setup slack func typ" $(ECO_CHECK_DIR)/setup_slack.log
	grep "^SETUP LOSS FAIL: .*0 setup figures for shift at fast" $(ECO_CHECK_DIR)/setup_missing.log
	grep "^SETUP LOSS FAIL: setup TNS func slow" $(ECO_CHECK_DIR)/setup_tns.log

# The ECO record: cells, nets, hold buffers by place and pin-channel density
eco-report:
	$(OPENROAD) -exit -no_splash -python scripts/eco_report.py $(ECO_START)/6_final.odb $(ECO_ODB)

# Hand-off to chip integration
# Each revision's views come from its final database and the files beside it,
# into HANDOFF_DIR/REVISION with a MANIFEST.json. No flow stage is made here, as
# for the layout checks above: a missing final database stops the target. Each
# timing model, one mode at one corner, and each mode's constraints are written
# in a session of their own. handoff-check reads the views back as the chip team
# will and compares them with the GDS and with the block's own timing.
HANDOFF_DIR          ?= build/handoff
HANDOFF_REVISIONS    ?= $(ECO_BASE) $(ECO_VARIANT)
HANDOFF_CORNERS      ?= slow typ fast
HANDOFF_MODES        ?= func shift
HANDOFF_JOBS         ?= 4
HANDOFF_TOLERANCE_PS ?= 3
STREAM_MAP            = $(PLATFORM_DIR)/sg13g2.map
HANDOFF_SIGNOFF      ?= build/signoff

# The typical libraries are read by the hand-off sessions alone, so that every
# stage of the flow keeps timing the slow and fast corners only
TYP_LIB               = $(CELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_TYP_LIBS         = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
HANDOFF_SESSION       = TYP_LIB=$(TYP_LIB) SRAM_TYP_LIBS='$(SRAM_TYP_LIBS)' THREADS=1 \
                        $(OPENROAD) -exit -no_splash -threads 1

handoff_database      = build/$(DESIGN_NAME)/$(1)
handoff_constraints   = constraints/$(DESIGN_NAME)$(if $(filter $(ECO_VARIANT),$(1)),_eco).sdc
handoff_report        = $(HANDOFF_SIGNOFF)/$(DESIGN_NAME)$(if $(filter $(ECO_VARIANT),$(1)),_eco)/report.json
# The func models keep the names that release 1.0 gave them
handoff_model         = $(DESIGN_NAME)$(if $(filter-out func,$(1)),_$(1))_$(2)

# Targets name REVISION-MODE-CORNER (models, timing checks) or REVISION-MODE (constraints)
HANDOFF_MODELS = $(foreach r,$(HANDOFF_REVISIONS),$(foreach m,$(HANDOFF_MODES),$(foreach c,$(HANDOFF_CORNERS),handoff-model-$(r)-$(m)-$(c))))
HANDOFF_SDCS   = $(foreach r,$(HANDOFF_REVISIONS),$(foreach m,$(HANDOFF_MODES),handoff-sdc-$(r)-$(m)))
HANDOFF_FILES  = $(addprefix handoff-files-,$(HANDOFF_REVISIONS))
HANDOFF_LAYOUT = $(addprefix handoff-layout-,$(HANDOFF_REVISIONS))
HANDOFF_TIMING = $(foreach r,$(HANDOFF_REVISIONS),$(foreach m,$(HANDOFF_MODES),$(foreach c,$(HANDOFF_CORNERS),handoff-timing-$(r)-$(m)-$(c))))
.PHONY: handoff handoff-check handoff-check-negative
.PHONY: $(HANDOFF_MODELS) $(HANDOFF_SDCS) $(HANDOFF_FILES) $(HANDOFF_LAYOUT) $(HANDOFF_TIMING)

handoff-model-% handoff-sdc-% handoff-timing-%: revision = $(word 1,$(subst -, ,$*))
handoff-model-% handoff-sdc-% handoff-timing-%: mode = $(word 2,$(subst -, ,$*))
handoff-model-% handoff-timing-%: corner = $(word 3,$(subst -, ,$*))
handoff-model-% handoff-timing-%: model = $(HANDOFF_DIR)/$(revision)/$(call handoff_model,$(mode),$(corner))

# The abstract of flow/views.tcl must be as new as the database it describes. A
# final stage made before the flow wrote the typical SPEF lacks 6_final_typ.spef,
# and make final writes it.
handoff:
	@$(foreach r,$(HANDOFF_REVISIONS),for file in 6_final.odb 6_final.gds 6_final.def 6_final.v \
		$(foreach c,$(HANDOFF_CORNERS),6_final_$(c).spef) $(DESIGN_NAME).lef; do \
		test -f $(call handoff_database,$(r))/$$file || { echo "handoff: $(call handoff_database,$(r))/$$file is missing"; exit 1; }; \
	done; test $(call handoff_database,$(r))/$(DESIGN_NAME).lef -nt $(call handoff_database,$(r))/6_final.odb \
		|| { echo "handoff: $(call handoff_database,$(r))/$(DESIGN_NAME).lef is older than its database"; exit 1; };)
	rm -rf $(foreach r,$(HANDOFF_REVISIONS),$(HANDOFF_DIR)/$(r) $(HANDOFF_DIR)/work/$(r))
	mkdir -p $(foreach r,$(HANDOFF_REVISIONS),$(HANDOFF_DIR)/$(r) $(HANDOFF_DIR)/work/$(r))
	$(MAKE) -j$(HANDOFF_JOBS) $(HANDOFF_MODELS) $(HANDOFF_SDCS)
	$(MAKE) -j$(HANDOFF_JOBS) $(HANDOFF_FILES)

$(HANDOFF_MODELS): handoff-model-%:
	HANDOFF_DATABASE=$(call handoff_database,$(revision)) VIEW_CORNER=$(corner) HANDOFF_MODE=$(mode) \
		VIEW_SDC=$(call handoff_constraints,$(revision)) VIEW_LIBRARY=$(notdir $(model)) \
		HANDOFF_WORK=$(HANDOFF_DIR)/work/$(revision) \
		$(HANDOFF_SESSION) -log $(HANDOFF_DIR)/work/$(revision)/model_$(mode)_$(corner).log \
		scripts/handoff_views.tcl > /dev/null
	python3 scripts/handoff_liberty.py --mode $(mode) --corner $(corner) \
		--model $(HANDOFF_DIR)/work/$(revision)/model_$(mode)_$(corner).lib \
		--derated $(HANDOFF_DIR)/work/$(revision)/timing_$(mode)_$(corner)_derated.txt \
		--nominal $(HANDOFF_DIR)/work/$(revision)/timing_$(mode)_$(corner)_nominal.txt \
		--lef $(call handoff_database,$(revision))/$(DESIGN_NAME).lef \
		--late $(model).lib --early $(model)_early.lib

# Constraints as sign-off reads them, port environment included, with the
# budgets' reference registers chosen at the slow corner
$(HANDOFF_SDCS): handoff-sdc-%:
	HANDOFF_DATABASE=$(call handoff_database,$(revision)) VIEW_CORNER=slow HANDOFF_MODE=$(mode) \
		VIEW_SDC=$(call handoff_constraints,$(revision)) \
		HANDOFF_SDC=$(HANDOFF_DIR)/$(revision)/$(DESIGN_NAME)_$(mode).sdc \
		$(HANDOFF_SESSION) -log $(HANDOFF_DIR)/work/$(revision)/sdc_$(mode).log \
		scripts/handoff_sdc.tcl > /dev/null

$(HANDOFF_FILES): handoff-files-%:
	cp $(call handoff_database,$*)/6_final.gds $(HANDOFF_DIR)/$*/$(DESIGN_NAME).gds
	cp $(call handoff_database,$*)/6_final.v $(HANDOFF_DIR)/$*/$(DESIGN_NAME).v
	$(foreach c,$(HANDOFF_CORNERS),cp $(call handoff_database,$*)/6_final_$(c).spef $(HANDOFF_DIR)/$*/$(DESIGN_NAME)_$(c).spef;)
	python3 scripts/handoff_lef.py --lef $(call handoff_database,$*)/$(DESIGN_NAME).lef \
		--def $(call handoff_database,$*)/6_final.def --tech-lef $(TECH_LEF) --out $(HANDOFF_DIR)/$*/$(DESIGN_NAME).lef
	python3 scripts/handoff_manifest.py --design $(DESIGN_NAME) --revision $* --folder $(HANDOFF_DIR)/$* \
		--database $(call handoff_database,$*)/6_final.odb --signoff $(call handoff_report,$*) \
		--corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES)

# The block's figures are kept for the negative run and made again by each handoff-check
handoff-check:
	rm -rf $(HANDOFF_DIR)/check
	$(MAKE) -k -j$(HANDOFF_JOBS) $(HANDOFF_LAYOUT) $(HANDOFF_TIMING)

# Figures of the block, in CHECK/REVISION/MODE_CORNER.block
$(HANDOFF_DIR)/check/%.block:
	mkdir -p $(@D)
	HANDOFF_DATABASE=$(call handoff_database,$(notdir $(*D))) VIEW_SDC=$(call handoff_constraints,$(notdir $(*D))) \
		HANDOFF_MODE=$(firstword $(subst _, ,$(*F))) VIEW_CORNER=$(lastword $(subst _, ,$(*F))) CHECK_FIGURES=$@.new \
		$(HANDOFF_SESSION) -log $(basename $@)_block.log scripts/handoff_block_timing.tcl > /dev/null \
		|| { echo "TIMING FAIL: $(notdir $(*D)) $(subst _, ,$(*F)): the block's timing session stopped"; exit 1; }
	mv $@.new $@

# openroad stops without a verdict on a Tcl error, so the recipe gives one
handoff_readback = TECH_LEF=$(TECH_LEF) READBACK_LEF=$(strip $(1)) READBACK_LATE=$(strip $(2)) \
	READBACK_EARLY=$(strip $(3)) READBACK_FIGURES=$(strip $(4)) $(OPENROAD) -exit -no_splash -threads 1 \
	-log $(basename $(strip $(4)))_readback.log scripts/handoff_readback.tcl > /dev/null \
	|| { echo "TIMING FAIL: $(strip $(5)): the read-back stopped"; exit 1; }

$(HANDOFF_TIMING): handoff-timing-%:
	$(MAKE) $(HANDOFF_DIR)/check/$(revision)/$(mode)_$(corner).block
	$(call handoff_readback,$(HANDOFF_DIR)/$(revision)/$(DESIGN_NAME).lef,$(model).lib,$(model)_early.lib,\
		$(HANDOFF_DIR)/check/$(revision)/$(mode)_$(corner).model,$(revision) $(mode) $(corner))
	python3 scripts/handoff_compare.py --label "$(revision) $(mode) $(corner)" --tolerance-ps $(HANDOFF_TOLERANCE_PS) \
		$(HANDOFF_DIR)/check/$(revision)/$(mode)_$(corner).block \
		$(HANDOFF_DIR)/check/$(revision)/$(mode)_$(corner).model

$(HANDOFF_LAYOUT): handoff-layout-%:
	mkdir -p $(HANDOFF_DIR)/check/$*
	$(PYTHON_EXE) scripts/handoff_layout_check.py --label $* --map $(STREAM_MAP) \
		--lef $(HANDOFF_DIR)/$*/$(DESIGN_NAME).lef --gds $(HANDOFF_DIR)/$*/$(DESIGN_NAME).gds \
		> $(HANDOFF_DIR)/check/$*/layout.log 2>&1; \
	status=$$?; cat $(HANDOFF_DIR)/check/$*/layout.log; \
	grep -q "^LAYOUT \(PASS\|FAIL\)" $(HANDOFF_DIR)/check/$*/layout.log || { echo "LAYOUT FAIL: $*: the check stopped"; exit 1; }; \
	exit $$status

# A LEF pin moved by 5 um must fail the layout check. One setup arc scaled by
# 1.5 must fail the timing comparison, smp_valid's in the func model and
# scan_in[3]'s in the shift model, both at the slow corner.
HANDOFF_NEGATIVE = $(HANDOFF_DIR)/check/negative
NEGATIVE_MODEL   = $(HANDOFF_DIR)/$(ECO_BASE)/$(DESIGN_NAME)
handoff-check-negative:
	$(MAKE) $(HANDOFF_DIR)/check/$(ECO_BASE)/func_slow.block $(HANDOFF_DIR)/check/$(ECO_BASE)/shift_slow.block
	mkdir -p $(HANDOFF_NEGATIVE)
	python3 scripts/handoff_damage.py --move-pin dec_valid 5 \
		$(HANDOFF_DIR)/$(ECO_BASE)/$(DESIGN_NAME).lef $(HANDOFF_NEGATIVE)/$(DESIGN_NAME).lef
	$(PYTHON_EXE) scripts/handoff_layout_check.py --label negative --map $(STREAM_MAP) \
		--lef $(HANDOFF_NEGATIVE)/$(DESIGN_NAME).lef --gds $(HANDOFF_DIR)/$(ECO_BASE)/$(DESIGN_NAME).gds \
		> $(HANDOFF_NEGATIVE)/layout.log 2>&1; \
	test $$? -eq 1 && grep "LEF pin dec_valid Metal3 .* has no GDS pin shape" $(HANDOFF_NEGATIVE)/layout.log \
		&& grep "^LAYOUT FAIL: negative" $(HANDOFF_NEGATIVE)/layout.log

	python3 scripts/handoff_damage.py --scale-arc smp_valid setup_rising 1.5 \
		$(NEGATIVE_MODEL)_slow.lib $(HANDOFF_NEGATIVE)/$(DESIGN_NAME)_slow.lib
	$(call handoff_readback,$(NEGATIVE_MODEL).lef,$(HANDOFF_NEGATIVE)/$(DESIGN_NAME)_slow.lib,\
		$(NEGATIVE_MODEL)_slow_early.lib,$(HANDOFF_NEGATIVE)/func_slow.model,negative func)
	python3 scripts/handoff_compare.py --label "negative func" --tolerance-ps $(HANDOFF_TOLERANCE_PS) \
		$(HANDOFF_DIR)/check/$(ECO_BASE)/func_slow.block $(HANDOFF_NEGATIVE)/func_slow.model \
		> $(HANDOFF_NEGATIVE)/func_timing.log; \
	test $$? -eq 1 && grep "setup smp_valid rise (clk_core): model" $(HANDOFF_NEGATIVE)/func_timing.log \
		&& grep "^TIMING FAIL: negative func" $(HANDOFF_NEGATIVE)/func_timing.log

	python3 scripts/handoff_damage.py --scale-arc 'scan_in[3]' setup_rising 1.5 \
		$(NEGATIVE_MODEL)_shift_slow.lib $(HANDOFF_NEGATIVE)/$(DESIGN_NAME)_shift_slow.lib
	$(call handoff_readback,$(NEGATIVE_MODEL).lef,$(HANDOFF_NEGATIVE)/$(DESIGN_NAME)_shift_slow.lib,\
		$(NEGATIVE_MODEL)_shift_slow_early.lib,$(HANDOFF_NEGATIVE)/shift_slow.model,negative shift)
	python3 scripts/handoff_compare.py --label "negative shift" --tolerance-ps $(HANDOFF_TOLERANCE_PS) \
		$(HANDOFF_DIR)/check/$(ECO_BASE)/shift_slow.block $(HANDOFF_NEGATIVE)/shift_slow.model \
		> $(HANDOFF_NEGATIVE)/shift_timing.log; \
	test $$? -eq 1 && grep -F "setup scan_in[3] rise (clk_core): model" $(HANDOFF_NEGATIVE)/shift_timing.log \
		&& grep "^TIMING FAIL: negative shift" $(HANDOFF_NEGATIVE)/shift_timing.log

# Mutant survivors (tests/mutants): a miter proof for each survivor that no port of its
# unit can see, and the four-state check for survivor 21, whose effect is an unknown
.PHONY: prove-mutants prove-mutants-negative check-mutant-fourstate check-mutant-fourstate-negative

prove-mutants:
	tests/mutants/prove.sh

# Mutant 101 of the sign-off draw, which the bench catches, must fail its miter
prove-mutants-negative:
	mkdir -p build/mutants
	tests/mutants/prove.sh n101 > build/mutants/prove_negative.log; \
	test $$? -eq 1 && grep "^caught 101: FAILED" build/mutants/prove_negative.log

check-mutant-fourstate:
	tests/mutants/fourstate_mutant.sh m21

# Mutant 13, proved equivalent, must survive the four-state check
check-mutant-fourstate-negative:
	mkdir -p build/mutants
	tests/mutants/fourstate_mutant.sh m13 > build/mutants/fourstate_negative.log; \
	test $$? -eq 1 && grep "^MUTANT FOURSTATE FAIL: m13 survives" build/mutants/fourstate_negative.log

# Release: on the build of a make signoff whose record (runs/signoff.csv) is
# committed, both sign-offs run again with the release bars (every check,
# nothing open, figures compared with the record), into build/release, and the
# hand-off views are written with the release verdicts in their manifests and
# read back. Nothing is rebuilt: a missing database fails the sign-off.
# The two sign-offs run one after the other: side by side at 7 jobs each they
# outgrew the machine's 47 GB, and the kernel stopped one (r22).
RELEASE_JOBS ?= 8
.PHONY: release release-steps release-signoff release-signoff-base release-signoff-eco
release:
	mkdir -p build/release
	scripts/memory_peak.sh build/release/memory.log $(MAKE) release-steps

release-steps:
	$(MAKE) -k -j1 release-signoff-base release-signoff-eco; status=$$?; \
	$(MAKE) handoff HANDOFF_SIGNOFF=build/release || status=1; \
	$(MAKE) -k handoff-check || status=1; \
	exit $$status

release-signoff-base:
	signoff run $(SIGNOFF_CONFIG) -D variant=$(VARIANT) --release --out build/release/$(DESIGN_NAME) \
		-j $(RELEASE_JOBS)

release-signoff-eco:
	signoff run $(ECO_SIGNOFF_CONFIG) -D variant=$(ECO_VARIANT) -D base=$(ECO_BASE) --release \
		--out build/release/$(DESIGN_NAME)_eco -j $(RELEASE_JOBS)
