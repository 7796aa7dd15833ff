# Haarlem-DFE build: synthesis to placement here, later stages in flow/
include flow/config.mk

export DESIGN_NAME DESIGN_JSON BUILD_DIR RLS_LANES THREADS
export PLATFORM_DIR TECH_LEF SC_LEF SLOW_LIB FAST_LIB
export SRAM_MACROS SRAM_LEFS SRAM_SLOW_LIBS SRAM_FAST_LIBS
export SDC_FILE FLOW_MODE
export ABC_SCRIPT ABC_DRIVER_CELL ABC_LOAD_FF CLOCK_PERIOD_PS KEEP_MODULES DONT_USE_CELLS
export CORE_UTILIZATION ASPECT_RATIO NOTCH_WIDTH NOTCH_HEIGHT CORE_MARGIN_X CORE_MARGIN_Y
export MACRO_HALO PIN_CHANNEL PIN_CHANNEL_DENSITY MACRO_GAP BANK_CHANNEL NOTCH_CLEARANCE
export STRAP_WIDTH STRAP_PITCH SRAM_STRAP_WIDTH SRAM_STRAP_PITCH
export SCAN_CHAINS_CORE SCAN_CHAINS_REG SCAN_CELL
export PLACE_DENSITY GPL_OPTIONS GRT_ADJUST_M2 GRT_ADJUST_M3 GRT_ADJUST_UPPER
export CTS_CLUSTER_SIZE CTS_BUF_DISTANCE

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
SETUP     := flow/setup.tcl flow/config.mk $(SDC_FILE)
RUN_OPENROAD = $(OPENROAD) -exit -no_splash -threads $(THREADS)

.PHONY: synth floorplan place cts route check-floorplan check-floorplan-negative report-place images ci clean

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
place: $(BUILD_DIR)/3_place.odb
cts: $(BUILD_DIR)/4_cts.odb
route: $(BUILD_DIR)/5_route.odb

$(BUILD_DIR)/1_synth.v: $(RTL_FILES) $(DESIGN_JSON) flow/synth.tcl flow/config.mk
	mkdir -p $(BUILD_DIR)
	$(YOSYS) -q -l $(BUILD_DIR)/1_synth.log -c flow/synth.tcl

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/1_synth.v $(SETUP) flow/floorplan.tcl flow/macros.tcl \
		flow/pins.tcl flow/pdn.tcl flow/scan_replace.tcl
	$(RUN_OPENROAD) -log $(BUILD_DIR)/2_floorplan.log flow/floorplan.tcl

$(BUILD_DIR)/3_place.odb: $(BUILD_DIR)/2_floorplan.odb $(SETUP) flow/place.tcl flow/scan_stitch.tcl
	$(RUN_OPENROAD) -log $(BUILD_DIR)/3_place.log flow/place.tcl

$(BUILD_DIR)/4_cts.odb: $(BUILD_DIR)/3_place.odb $(SETUP) flow/cts.tcl
	$(RUN_OPENROAD) -log $(BUILD_DIR)/4_cts.log flow/cts.tcl

$(BUILD_DIR)/5_route.odb: $(BUILD_DIR)/4_cts.odb $(SETUP) flow/route.tcl
	$(RUN_OPENROAD) -log $(BUILD_DIR)/5_route.log flow/route.tcl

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
	xvfb-run -a $(OPENROAD) -no_splash -gui -exit -threads $(THREADS) flow/images.tcl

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

# Placement in CI is neither timing- nor routability-driven, to keep inside the
# time that CI allows
ci-layout:
	$(MAKE) place GPL_OPTIONS=
	$(MAKE) early check-floorplan check-floorplan-negative

early: $(BUILD_DIR)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/3_place.odb --out build/signoff/early
