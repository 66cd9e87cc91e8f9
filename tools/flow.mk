FLOW_BUILD ?= build/flow
FLOW_THREADS ?= 4
FLOW_WORK = $(abspath $(FLOW_BUILD))
FLOW_RESULTS = $(FLOW_WORK)/results/sky130hd/roi_reducer/base
FLOW_LOGS = $(FLOW_WORK)/logs/sky130hd/roi_reducer/base
FLOW_REPORTS = $(FLOW_WORK)/reports/sky130hd/roi_reducer/base
SYNTH_DIR = $(FLOW_BUILD)/synth
SRAM_VIEWS = $(abspath $(FLOW_BUILD))/views
SRAM_LIB = $(SRAM_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
SRAM_LEF = $(SRAM_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef
FUNC_SDC = constraints/roi_reducer_func.sdc
SHIFT_SDC = constraints/roi_reducer_shift.sdc
LAYPNR = $(or $(shell command -v laypnr),laypnr-is-missing)
PLACED_DEF = $(FLOW_BUILD)/roi_reducer.placed.def

# The synthesized netlist and SDC are copied in by hand, with -o, so that the flow never
# reruns its own synthesis step; a new copy removes 1_synth.odb and the stages after it follow.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	OPENROAD_EXE=$(LAYPNR) \
	NUM_CORES=$(FLOW_THREADS) \
	SYNTH_NETLIST_FILES=$(abspath $(SYNTH_DIR)/roi_reducer.v) \
	SRAM_VIEWS=$(SRAM_VIEWS) \
	-o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: synth flow-floorplan flow-place flow-detail flow-def flow-timing flow-check flow-early flow-ci FORCE

# VIEWS
$(SRAM_LIB) $(SRAM_LEF) &: flow/sram_views.tcl
	tclsh flow/sram_views.tcl $(SRAM_VIEWS)

# SYNTHESIS
synth: $(SYNTH_DIR)/roi_reducer.v

$(SYNTH_DIR)/roi_reducer.v: tools/synth.tcl $(FUNC_SDC) $(RTL_FILES) $(SRAM_LIB) $(SRAM_LEF)
	mkdir -p $(SYNTH_DIR)
	gatesyn tools/synth.tcl $(SYNTH_DIR) $(FUNC_SDC) $(SRAM_LIB) $(SRAM_LEF) $(RTL_FILES) \
		> $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E 'FLOW-04[0-2]' $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/cells_by_unit.txt

$(FLOW_RESULTS)/1_2_yosys.v: $(SYNTH_DIR)/roi_reducer.v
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

flow-clean-%:
	$(ORFS) clean_$*

# laypnr writes a database that only it reads, so the placed design leaves it as DEF.
flow-def: $(PLACED_DEF)

$(PLACED_DEF): $(FLOW_RESULTS)/3_3_place_gp.odb tools/write_def.tcl
	FLOW_DATABASE=$< FLOW_DEF=$@ laypnr -exit -no_init -threads $(FLOW_THREADS) tools/write_def.tcl \
		> $(FLOW_BUILD)/write_def.log 2>&1

# Timing at ss_100C_1v60 in functional mode, after global placement or after TIMING_STAGE.
TIMING_STAGE ?= 3_3_place_gp
flow-timing: $(FLOW_RESULTS)/$(TIMING_STAGE).odb tools/timing.tcl
	FLOW_DATABASE=$< FLOW_SDC=$(FUNC_SDC) SRAM_LIB=$(SRAM_LIB) \
		laypnr -exit -no_init -threads $(FLOW_THREADS) tools/timing.tcl > $(FLOW_BUILD)/timing_$(TIMING_STAGE).txt 2>&1
	grep -E '^(wns|tns|worst)' $(FLOW_BUILD)/timing_$(TIMING_STAGE).txt

# CHECKS
flow-check: $(PLACED_DEF)
	CHECK_DEF=$(PLACED_DEF) CHECK_CONFIG=flow/config.mk CHECK_SRAM_LEF=$(SRAM_LEF) CHECK_NETLIST=$(SYNTH_DIR)/roi_reducer.v \
		openroad -exit -no_init -no_splash -threads $(FLOW_THREADS) tests/check_floorplan.tcl

flow-early: $(PLACED_DEF)
	signoff run signoff/roi_reducer.toml --early $(PLACED_DEF)

flow-ci: flow-place flow-check flow-early

FORCE:
