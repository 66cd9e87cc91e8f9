FLOW_BUILD ?= build/flow
FLOW_THREADS ?= 8
# The derivative's targets set the top, its flow configuration and the instance prefix of the base's paths.
FLOW_TOP ?= roi_reducer
FLOW_CONFIG ?= flow/config.mk
SYNTH_PREFIX ?=
export SYNTH_PREFIX
# The gate kinds that synthesis may use, for the netlist of a metal-only change's cones; empty for every other.
SYNTH_SPARE_KINDS ?=
FLOW_WORK = $(abspath $(FLOW_BUILD))
FLOW_RESULTS = $(FLOW_WORK)/results/sky130hd/$(FLOW_TOP)/base
FLOW_LOGS = $(FLOW_WORK)/logs/sky130hd/$(FLOW_TOP)/base
FLOW_REPORTS = $(FLOW_WORK)/reports/sky130hd/$(FLOW_TOP)/base
SYNTH_DIR = $(FLOW_BUILD)/synth
SRAM_VIEWS = $(abspath $(FLOW_BUILD))/views
SRAM_LIB = $(SRAM_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
SRAM_LEF = $(SRAM_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef
# The layout closes at the 90 MHz grade, and the 75 MHz constraints judge the same layout.
FUNC_SDC ?= constraints/roi_reducer_g90_func.sdc
SHIFT_SDC = constraints/roi_reducer_shift.sdc
LAYPNR = $(or $(shell command -v laypnr),laypnr-is-missing)
PLACED_DEF = $(FLOW_BUILD)/$(FLOW_TOP).placed.def

# The synthesized netlist and SDC are copied in by hand, with -o, so that the flow never
# reruns its own synthesis step; a new copy removes 1_synth.odb and the stages after it follow.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
	WORK_HOME=$(FLOW_WORK) \
	OPENROAD_EXE=$(LAYPNR) \
	NUM_CORES=$(FLOW_THREADS) \
	SYNTH_NETLIST_FILES=$(abspath $(SYNTH_DIR)/$(FLOW_TOP).v) \
	SRAM_VIEWS=$(SRAM_VIEWS) \
	-o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: synth flow-eco flow-floorplan flow-place flow-detail flow-cts flow-grt flow-route flow-final flow-def flow-timing flow-clocks flow-maps flow-check flow-early flow-ci FORCE

# VIEWS
$(SRAM_LIB) $(SRAM_LEF) &: flow/sram_views.tcl
	tclsh flow/sram_views.tcl $(SRAM_VIEWS)

# SYNTHESIS
synth: $(SYNTH_DIR)/$(FLOW_TOP).v

$(SYNTH_DIR)/$(FLOW_TOP).v: tools/synth.tcl $(FUNC_SDC) $(RTL_FILES) $(SRAM_LIB) $(SRAM_LEF)
	mkdir -p $(SYNTH_DIR)
	SYNTH_TOP=$(FLOW_TOP) SYNTH_SPARE_KINDS="$(SYNTH_SPARE_KINDS)" gatesyn tools/synth.tcl $(SYNTH_DIR) $(FUNC_SDC) $(SRAM_LIB) $(SRAM_LEF) $(RTL_FILES) \
		> $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E 'FLOW-04[0-2]' $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/cells_by_unit.txt

$(FLOW_RESULTS)/1_2_yosys.v: $(SYNTH_DIR)/$(FLOW_TOP).v
	mkdir -p $(@D)
	cp $< $@
	rm -f $(FLOW_RESULTS)/1_synth.odb

$(FLOW_RESULTS)/1_2_yosys.sdc: $(FUNC_SDC)
	mkdir -p $(@D)
	cp $< $@
	rm -f $(FLOW_RESULTS)/1_synth.odb

# LAYOUT
# The stock flow decides which stages are stale; FORCE hands every request to it.
FLOW_INPUTS = $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc $(SRAM_LIB) $(SRAM_LEF)

$(FLOW_RESULTS)/%.odb: $(FLOW_INPUTS) FORCE
	$(ORFS) $@

flow-floorplan: $(FLOW_RESULTS)/2_floorplan.odb

flow-place: $(FLOW_RESULTS)/3_3_place_gp.odb
	for sdc in $(FUNC_SDC) $(SHIFT_SDC); do \
		FLOW_DATABASE=$< FLOW_SDC=$$sdc SRAM_LIB=$(SRAM_LIB) \
		laypnr -exit -no_init -threads $(FLOW_THREADS) flow/sdc_check.tcl > $(FLOW_BUILD)/sdc_check.log 2>&1 \
		|| { tail -3 $(FLOW_BUILD)/sdc_check.log; exit 1; }; \
	done

flow-detail: $(FLOW_RESULTS)/3_5_place_dp.odb

# CLOCK TREE AND ROUTING
# Each stage keeps its database, and a stage reruns only when its input or hook changed.
# Global routing stops the flow while it overflows, so detailed routing never starts on it.
flow-cts: $(FLOW_RESULTS)/4_1_cts.odb

flow-grt: $(FLOW_RESULTS)/5_1_grt.odb

flow-route: $(FLOW_RESULTS)/5_3_fillcell.odb

# FINAL VIEWS
# The final DEF and netlist come from the routed database; the GDS is merged with the SRAM's
# own layout, and the ports' pin shapes are copied onto the drawing datatype once.
FINAL_GDS = $(FLOW_RESULTS)/6_final.gds
flow-final: $(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final.v $(FLOW_RESULTS)/6_final_pins.done

$(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final.v $(FINAL_GDS): $(FLOW_RESULTS)/5_3_fillcell.odb FORCE
	$(ORFS) $@

$(FLOW_RESULTS)/6_final_pins.done: $(FINAL_GDS) flow/gds_pins.py
	klayout -b -r flow/gds_pins.py -rd gds=$(FINAL_GDS)
	touch $@

# SLEW ECO
# A repair round on the filled database against sign-off's own extraction of this very layout:
# a sign-off run whose DEF is not the flow's final DEF of that database stops the round. The
# flow's database and DEF stay as 5_3_fillcell_pre_eco.odb and 6_final_pre_eco.def, the result
# takes the place of 5_3_fillcell.odb and the final views are made again from it. A later
# sign-off run of the result leaves the round as it is.
SLEW_ECO_SIGNOFF ?= build/signoff/roi_reducer_g90
ECO_SLEW_TARGET ?= 0.95
SLEW_ECO_INPUT = $(FLOW_RESULTS)/5_3_fillcell_pre_eco.odb
SLEW_ECO_INPUT_DEF = $(FLOW_RESULTS)/6_final_pre_eco.def
SLEW_ECO_DONE = $(FLOW_RESULTS)/5_3_fillcell_eco.done
SLEW_ECO_SPEF = $(SLEW_ECO_SIGNOFF)/parasitics/ss_100C_1v60.spef $(SLEW_ECO_SIGNOFF)/parasitics/ff_n40C_1v95.spef
SLEW_ECO_RCX_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre

flow-eco: $(SLEW_ECO_DONE)
	$(MAKE) --no-print-directory flow-final

# An earlier round has replaced the fill stage's database, so the flow makes it and its DEF again.
$(SLEW_ECO_INPUT) $(SLEW_ECO_INPUT_DEF) &: $(FLOW_RESULTS)/5_2_route.odb
	if [ -e $(SLEW_ECO_DONE) ]; then rm -f $(FLOW_RESULTS)/5_3_fillcell.odb $(SLEW_ECO_DONE); fi
	$(ORFS) $(FLOW_RESULTS)/5_3_fillcell.odb
	$(ORFS) $(FLOW_RESULTS)/6_final.def
	cp $(FLOW_RESULTS)/5_3_fillcell.odb $(SLEW_ECO_INPUT)
	cp $(FLOW_RESULTS)/6_final.def $(SLEW_ECO_INPUT_DEF)

$(SLEW_ECO_DONE): $(SLEW_ECO_INPUT) $(SLEW_ECO_INPUT_DEF) flow/eco_slew.tcl flow/route_setup.tcl $(SRAM_LIB) | $(SLEW_ECO_SPEF)
	python3 -c 'import hashlib, json, sys; \
		inputs = json.load(open(sys.argv[1]))["inputs"]; \
		layout = hashlib.sha256(open(sys.argv[2], "rb").read()).hexdigest(); \
		sys.exit(0 if layout in [digest for name, digest in inputs.items() if name.endswith(".def")] \
			else sys.argv[1] + " judged another layout than " + sys.argv[2])' \
		$(SLEW_ECO_SIGNOFF)/report.json $(SLEW_ECO_INPUT_DEF)
	mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	ECO_DATABASE=$(SLEW_ECO_INPUT) ECO_OUTPUT=$(FLOW_RESULTS)/5_3_fillcell.odb \
	ECO_SLOW_LIBS="$(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB)" \
	ECO_FAST_LIBS="$(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIB)" \
	ECO_SLOW_SPEF=$(word 1,$(SLEW_ECO_SPEF)) ECO_FAST_SPEF=$(word 2,$(SLEW_ECO_SPEF)) ECO_SLEW_TARGET=$(ECO_SLEW_TARGET) \
	ECO_RCX_RULES=$(SLEW_ECO_RCX_RULES) ECO_CUT_OHMS="mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38" \
	ECO_SDC=$(FUNC_SDC) ECO_SHIFT_SDC=$(SHIFT_SDC) FLOW_TEST_PINS_FREE=1 ECO_REPORTS=$(FLOW_REPORTS) \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd FLOW_SCRIPTS=$(CURDIR)/flow \
	FILL_CELLS="sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8" \
	laypnr -exit -no_init -threads $(FLOW_THREADS) flow/eco_slew.tcl > $(FLOW_LOGS)/5_4_eco_slew.log 2>&1 \
		|| { tail -20 $(FLOW_LOGS)/5_4_eco_slew.log; exit 1; }
	grep -E '^ECO' $(FLOW_LOGS)/5_4_eco_slew.log
	touch $@

flow-clean-%:
	$(ORFS) clean_$*

# laypnr writes a database that only it reads, so the placed design leaves it as DEF.
flow-def: $(PLACED_DEF)

$(PLACED_DEF): $(FLOW_RESULTS)/3_3_place_gp.odb tools/write_def.tcl
	FLOW_DATABASE=$< FLOW_DEF=$@ laypnr -exit -no_init -threads $(FLOW_THREADS) tools/write_def.tcl \
		> $(FLOW_BUILD)/write_def.log 2>&1

# Timing of one stage's database in one mode and corner, functional at ss_100C_1v60 unless
# told; propagated clocks behind the tree and extracted wires once routed.
TIMING_STAGE ?= 3_3_place_gp
TIMING_CORNER ?= ss_100C_1v60
TIMING_SDC ?= $(FUNC_SDC)
TIMING_REPORT = $(FLOW_BUILD)/timing_$(TIMING_STAGE)_$(notdir $(basename $(TIMING_SDC)))_$(TIMING_CORNER).txt
flow-timing: $(FLOW_RESULTS)/$(TIMING_STAGE).odb tools/timing.tcl
	FLOW_DATABASE=$< FLOW_SDC=$(TIMING_SDC) SRAM_LIB=$(SRAM_LIB) FLOW_CORNER=$(TIMING_CORNER) \
		$(if $(filter 4_% 5_% 6_%,$(TIMING_STAGE)),FLOW_PROPAGATED=1) \
		$(if $(filter 5_2% 5_3% 5_route 6_%,$(TIMING_STAGE)),FLOW_RCX=1) \
		laypnr -exit -no_init -threads $(FLOW_THREADS) tools/timing.tcl > $(TIMING_REPORT) 2>&1
	grep -E '^(wns|tns|worst)' $(TIMING_REPORT)

# CLOCK TREE
# Insertion delay and skew by clock, SRAM clocks against their capture flops and the clock
# arrival at the port registers, one corner a session.
CLOCK_STAGE ?= 4_1_cts
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
CLOCK_CORNERS = ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80
flow-clocks: $(FLOW_RESULTS)/$(CLOCK_STAGE).odb tests/clock_report.tcl
	for corner in $(CLOCK_CORNERS); do \
		CLOCK_DATABASE=$< CLOCK_SDC=$(FUNC_SDC) CLOCK_LIBERTY=$(CELL_LIB_DIR)/sky130_fd_sc_hd__$$corner.lib CLOCK_SRAM_LIB=$(SRAM_LIB) \
		laypnr -exit -no_init -threads $(FLOW_THREADS) tests/clock_report.tcl > $(FLOW_BUILD)/clocks_$(CLOCK_STAGE)_$$corner.txt 2>&1 \
		|| { tail -3 $(FLOW_BUILD)/clocks_$(CLOCK_STAGE)_$$corner.txt; exit 1; }; \
		grep -E '^(clk|ring_clk) ' $(FLOW_BUILD)/clocks_$(CLOCK_STAGE)_$$corner.txt | sed "s/^/$$corner /"; \
	done

# MAPS
# Units and, after a global route of the stage's database, the congestion as PNG pictures.
MAP_STAGE ?= 3_5_place_dp
flow-maps: $(FLOW_RESULTS)/$(MAP_STAGE).odb flow/maps.tcl flow/congestion.tcl
	mkdir -p $(FLOW_BUILD)/maps/$(MAP_STAGE)
	FLOW_DATABASE=$< FLOW_SCRIPTS=$(CURDIR)/flow PICTURE_DIR=$(abspath $(FLOW_BUILD)/maps/$(MAP_STAGE)) PICTURE_CONGESTION=1 \
		laypnr -exit -no_init -threads $(FLOW_THREADS) flow/congestion.tcl > $(FLOW_BUILD)/maps/$(MAP_STAGE)/maps.log 2>&1
	grep -E 'GRT-9012|FLW-098' $(FLOW_BUILD)/maps/$(MAP_STAGE)/maps.log

# CHECKS
flow-check: $(PLACED_DEF)
	CHECK_DEF=$(PLACED_DEF) CHECK_CONFIG=$(FLOW_CONFIG) CHECK_SRAM_LEF=$(SRAM_LEF) CHECK_NETLIST=$(SYNTH_DIR)/$(FLOW_TOP).v \
		openroad -exit -no_init -no_splash -threads $(FLOW_THREADS) tests/check_floorplan.tcl

FLOW_EARLY_CONFIGS ?= signoff/roi_reducer_g90.toml signoff/roi_reducer.toml

flow-early: $(PLACED_DEF) build/design_g90.json
	for config in $(FLOW_EARLY_CONFIGS); do \
		signoff run $$config --early $(PLACED_DEF) || exit 1; \
	done

flow-ci: flow-place flow-check flow-early

FORCE:
