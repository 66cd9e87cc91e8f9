# DESIGN
# The second revision follows the flow's top, configuration and instance prefix. The derivative's
# targets also give its design file, its build folder and its routed base (Makefile, Derivative).
ECO_TOP = $(FLOW_TOP)
ECO_CONFIG = $(FLOW_CONFIG)
ECO_PREFIX = $(SYNTH_PREFIX)
ECO_DESIGN ?= eco/design.json
ECO_DIR ?= build/eco
ECO_BASE ?= build/flow
ECO_SIGNOFF_CONFIG = signoff/$(ECO_TOP)_eco.toml

# Patched sources and vectors serve both designs.
ECO_COMMON = build/eco

ECO_BUILD ?= $(ECO_DIR)/flow
ECO_THREADS ?= 4
ECO_NETLIST ?= $(ECO_DIR)/synth/$(ECO_TOP).v
ECO_SPARE_NETLIST ?= $(ECO_DIR)/synth_spares/$(ECO_TOP).v
# The accumulate enables. The identification changes on its tie cells alone.
ECO_REGISTERS = $(ECO_PREFIX)u_gain_fitter.fit_enable_0 $(ECO_PREFIX)u_gain_fitter.fit_enable_1
ECO_SPARE_ISLANDS = fitter reference
ECO_RCX_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
ECO_CUT_OHMS = mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38
ECO_WORK = $(abspath $(ECO_BUILD))
ECO_RESULTS = $(ECO_WORK)/results/sky130hd/$(ECO_TOP)/base
ECO_LOGS = $(ECO_WORK)/logs/sky130hd/$(ECO_TOP)/base
ECO_REPORTS = $(ECO_WORK)/reports/sky130hd/$(ECO_TOP)/base
ECO_BASE_RESULTS = $(ECO_BASE)/results/sky130hd/$(ECO_TOP)/base
ECO_BASE_REPORTS = $(ECO_BASE)/reports/sky130hd/$(ECO_TOP)/base
ECO_VIEWS = $(ECO_WORK)/views
ECO_SRAM_LIB = $(ECO_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
ECO_SRAM_LEF = $(ECO_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef
ECO_DEF = $(ECO_RESULTS)/6_final.def
ECO_GDS = $(ECO_RESULTS)/6_final.gds
ECO_SCAN_RECORD = $(ECO_REPORTS)/scan_chains.txt
ECO_CHECKS = $(ECO_DIR)/checks
ECO_EQUIV = $(ECO_DIR)/equiv_layout
ECO_SIGNOFF = $(ECO_DIR)/signoff_try

ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(ECO_CONFIG) \
	WORK_HOME=$(ECO_WORK) \
	OPENROAD_EXE=$(LAYPNR) \
	NUM_CORES=$(ECO_THREADS) \
	SYNTH_NETLIST_FILES=$(ECO_RESULTS)/1_2_yosys.v \
	SRAM_VIEWS=$(ECO_VIEWS)

.PHONY: eco-flow eco-metal-bad eco-metal-mend eco-metal-mend-setup eco-metal-diodes eco-checks eco-equiv eco-signoff

# STARTING POINT
# The base layout's routed and filled database is copied and never written; the patched netlist
# takes the place of the synthesized one, so that the work folder reads as a flow's.
$(ECO_SRAM_LIB) $(ECO_SRAM_LEF) &: flow/sram_views.tcl
	tclsh flow/sram_views.tcl $(ECO_VIEWS)

$(ECO_RESULTS)/5_3_fillcell_base.odb: $(ECO_BASE_RESULTS)/5_3_fillcell.odb
	mkdir -p $(@D)
	cp $< $@
	chmod u+w $@

$(ECO_RESULTS)/1_2_yosys.v: $(ECO_NETLIST)
	mkdir -p $(@D)
	cp $< $@

# The netlist whose new cones the stage maps onto spares (eco/eco.mk, Synthesis).
ECO_CONES = $(ECO_RESULTS)/eco_cones.v
$(ECO_CONES): $(ECO_SPARE_NETLIST)
	mkdir -p $(@D)
	cp $< $@

$(ECO_RESULTS)/%.sdc: $(ECO_BASE_RESULTS)/%.sdc
	mkdir -p $(@D)
	cp $< $@
	chmod u+w $@

# A metal-only change leaves the scan chains as they are.
$(ECO_SCAN_RECORD): $(ECO_BASE_REPORTS)/scan_chains.txt
	mkdir -p $(@D)
	cp $< $@
	chmod u+w $@

# ECO
# Spare gates, rewired tie cells and rerouted nets on the copy, with every cell, fill included,
# where the base has it. The run's log keeps the summary lines that start with ECO.
ECO_STAGE_LOG = $(ECO_LOGS)/5_4_eco_metal.log
ECO_STAGE = ECO_NETLIST=$(ECO_CONES) \
	ECO_REGISTERS="$(ECO_REGISTERS)" ECO_SPARE_ISLANDS="$(ECO_SPARE_ISLANDS)" \
	ECO_SLOW_LIBS="$(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ECO_SRAM_LIB)" \
	ECO_FAST_LIBS="$(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ECO_SRAM_LIB)" \
	ECO_SDC=$(FUNC_SDC) FLOW_TEST_PINS_FREE=1 ECO_REPORTS=$(ECO_REPORTS) \
	ECO_RCX_RULES=$(ECO_RCX_RULES) ECO_CUT_OHMS="$(ECO_CUT_OHMS)" \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd FLOW_SCRIPTS=$(CURDIR)/flow
ECO_METAL = laypnr -exit -no_init -threads $(ECO_THREADS) flow/eco_metal.tcl

$(ECO_RESULTS)/5_3_fillcell.odb: $(ECO_RESULTS)/5_3_fillcell_base.odb $(ECO_CONES) $(ECO_RESULTS)/1_2_yosys.v \
		flow/eco_metal.tcl flow/route_setup.tcl $(ECO_SRAM_LIB) $(ECO_SRAM_LEF)
	mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	ECO_DATABASE=$< ECO_OUTPUT=$@ $(ECO_STAGE) $(ECO_METAL) > $(ECO_STAGE_LOG) 2>&1 \
		|| { rm -f $@; tail -20 $(ECO_STAGE_LOG); exit 1; }
	grep -E '^ECO ' $(ECO_STAGE_LOG)

# Without the islands the general groups hold no and2_1 or or4_1, so the stage must stop on the
# kinds that it lacks and write nothing. With a spare moved by one site before its instance check, the
# stage must stop there.
eco-metal-bad: $(ECO_RESULTS)/5_3_fillcell_base.odb $(ECO_CONES) $(ECO_SRAM_LIB) $(ECO_SRAM_LEF)
	mkdir -p $(ECO_WORK)/bad
	! ECO_DATABASE=$< ECO_OUTPUT=$(ECO_WORK)/bad/5_3_fillcell.odb $(ECO_STAGE) ECO_SPARE_ISLANDS=none $(ECO_METAL) \
		> $(ECO_WORK)/bad/eco_metal.log 2>&1
	grep 'FLW-1342.*The spares lack .*sky130_fd_sc_hd__or4_1' $(ECO_WORK)/bad/eco_metal.log
	test ! -e $(ECO_WORK)/bad/5_3_fillcell.odb
	mkdir -p $(ECO_WORK)/moved
	sed '/^# INSTANCE CHECK$$/r tests/cases/eco_metal_moved_cell.tcl' flow/eco_metal.tcl > $(ECO_WORK)/moved/eco_metal.tcl
	grep -q spare_g0_000_inv_2 $(ECO_WORK)/moved/eco_metal.tcl
	! ECO_DATABASE=$< ECO_OUTPUT=$(ECO_WORK)/moved/5_3_fillcell.odb $(ECO_STAGE) \
		laypnr -exit -no_init -threads $(ECO_THREADS) $(ECO_WORK)/moved/eco_metal.tcl > $(ECO_WORK)/moved/eco_metal.log 2>&1
	grep 'FLW-1229.*Instances differ from the base: spare_g0_000_inv_2' $(ECO_WORK)/moved/eco_metal.log
	test ! -e $(ECO_WORK)/moved/5_3_fillcell.odb

# The functional constraints with planted misses on the new enable paths, each of which the
# stage must report, mend with spare buffers and leave met on the routes: a hold and a load miss
# (eco-metal-mend), and a setup miss (eco-metal-mend-setup), which the stage does not mend on the
# grade's base yet (signoff/pending). $(1) names the run, $(2) its planted constraints, whose
# instance names take the design's prefix.
ECO_NAME_PREFIX = $(subst .,\.,$(ECO_PREFIX))

define eco_mend_run
	rm -rf $(ECO_WORK)/$(1)
	mkdir -p $(ECO_WORK)/$(1)
	cat $(FUNC_SDC) $(2)$(if $(ECO_PREFIX), | sed 's/{u_gain_fitter\./{$(ECO_NAME_PREFIX)u_gain_fitter./') > $(ECO_WORK)/$(1)/planted.sdc
	ECO_DATABASE=$< ECO_OUTPUT=$(ECO_WORK)/$(1)/5_3_fillcell.odb $(ECO_STAGE) ECO_SDC=$(ECO_WORK)/$(1)/planted.sdc \
		ECO_REPORTS=$(ECO_WORK)/$(1) $(ECO_METAL) > $(ECO_WORK)/$(1)/eco_metal.log 2>&1 \
		|| { tail -20 $(ECO_WORK)/$(1)/eco_metal.log; exit 1; }
	grep -E '^ECO ' $(ECO_WORK)/$(1)/eco_metal.log
	test "$$(grep -E '^ECO extracted (slow|fast) limits: ' $(ECO_WORK)/$(1)/eco_metal.log | tail -2 | grep -c ' 0 over 100% of a limit')" = 2
	grep -E '^ECO new paths on the routes: slow setup [0-9.]+ ns, hold [0-9.]+ ns; fast setup [0-9.]+ ns, hold [0-9.]+ ns$$' $(ECO_WORK)/$(1)/eco_metal.log
	grep -E '^ECO router violations: 0$$' $(ECO_WORK)/$(1)/eco_metal.log
	grep -E '^ECO instances: [0-9]+ as in the base' $(ECO_WORK)/$(1)/eco_metal.log
	test -s $(ECO_WORK)/$(1)/5_3_fillcell.odb
endef

ECO_MEND_INPUTS = $(ECO_RESULTS)/5_3_fillcell_base.odb $(ECO_CONES) $(ECO_SRAM_LIB) $(ECO_SRAM_LEF)

eco-metal-mend: $(ECO_MEND_INPUTS) tests/cases/eco_metal_mend.sdc
	$(call eco_mend_run,mend,tests/cases/eco_metal_mend.sdc)
	grep -E '^ECO estimate fast hold: worst slack -[0-9.]+ ns .* to $(ECO_NAME_PREFIX)u_gain_fitter\.fit_enable_0' $(ECO_WORK)/mend/eco_metal.log
	grep -E 'FLW-1241\] spare_\S+_buf_2 drives 1 loads of \S+ for hold at $(ECO_NAME_PREFIX)u_gain_fitter\.fit_enable_0' $(ECO_WORK)/mend/eco_metal.log
	grep -E 'FLW-1241\] spare_\S+_buf_[24] drives [0-9]+ loads of $(ECO_NAME_PREFIX)u_gain_fitter\.data_pair for limits' $(ECO_WORK)/mend/eco_metal.log
	grep -E '^ECO spare buffers for mending: .*[0-9]+ for hold' $(ECO_WORK)/mend/eco_metal.log

eco-metal-mend-setup: $(ECO_MEND_INPUTS) tests/cases/eco_metal_mend_setup.sdc
	$(call eco_mend_run,mend_setup,tests/cases/eco_metal_mend_setup.sdc)
	grep -E '^ECO estimate slow setup: worst slack -[0-9.]+ ns .* to $(ECO_NAME_PREFIX)u_gain_fitter\.fit_enable_1' $(ECO_WORK)/mend_setup/eco_metal.log
	grep -E 'FLW-1241\] spare_\S+_buf_[24] drives [0-9]+ loads of \S+ for setup to $(ECO_NAME_PREFIX)u_gain_fitter\.fit_enable_1' $(ECO_WORK)/mend_setup/eco_metal.log

# The router cures the real change's antennas by itself, so the diode round needs violations that
# it leaves: this run alone turns the router's cure off.
ECO_DIODES = $(ECO_WORK)/diodes
ECO_DIODES_LOG = $(ECO_DIODES)/eco_metal.log

eco-metal-diodes: $(ECO_RESULTS)/5_3_fillcell_base.odb $(ECO_CONES) $(ECO_SRAM_LIB) $(ECO_SRAM_LEF)
	rm -rf $(ECO_DIODES)
	mkdir -p $(ECO_DIODES)
	ECO_DATABASE=$< ECO_OUTPUT=$(ECO_DIODES)/5_3_fillcell.odb $(ECO_STAGE) ECO_REPORTS=$(ECO_DIODES) \
		ECO_ROUTER_ANTENNA_CURE=0 $(ECO_METAL) > $(ECO_DIODES_LOG) 2>&1 || { tail -20 $(ECO_DIODES_LOG); exit 1; }
	grep -E '^ECO ' $(ECO_DIODES_LOG)
	grep -E '^ECO router antenna cure: off$$' $(ECO_DIODES_LOG)
	grep -E 'FLW-1242\] spare_\S+_diode_2 on \S+, [0-9.]+ um from ' $(ECO_DIODES_LOG)
	grep -E '^ECO antenna rounds: [1-3], violations [0-9]+( -> [0-9]+)* -> 0, diodes spare_' $(ECO_DIODES_LOG)
	grep -E '^ECO instances: [0-9]+ as in the base, none added' $(ECO_DIODES_LOG)
	test -s $(ECO_DIODES)/5_3_fillcell.odb

# FINAL VIEWS
# The flow's own last stages, called stage by stage so that none of the earlier ones is made
# again: the DEF and netlist from the final report, the GDS merged with the SRAM's layout, and
# the ports' pin shapes copied onto the drawing datatype.
$(ECO_DEF) $(ECO_RESULTS)/6_final.v $(ECO_GDS) &: $(ECO_RESULTS)/5_3_fillcell.odb $(ECO_RESULTS)/5_1_grt.sdc \
		$(ECO_RESULTS)/1_2_yosys.sdc
	$(ECO_ORFS) do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds \
		> $(ECO_LOGS)/6_eco_final.log 2>&1 || { tail -20 $(ECO_LOGS)/6_eco_final.log; exit 1; }

$(ECO_RESULTS)/6_final_pins.done: $(ECO_GDS) flow/gds_pins.py
	klayout -b -r flow/gds_pins.py -rd gds=$(ECO_GDS)
	touch $@

# The patched netlist is synthesized first, unless another one is named.
eco-flow: $(if $(filter $(ECO_DIR)/synth/$(ECO_TOP).v,$(ECO_NETLIST)),eco-synth)
	$(MAKE) --no-print-directory $(ECO_DEF) $(ECO_RESULTS)/6_final_pins.done

# CHECKS ON THE ECO LAYOUT
# The project's checks read the ECO's DEF and stitch record. The four-state reset run reads the
# patched RTL, since its bench also requires known scan outputs, which the layout's chains end
# on flops without reset. The DEF is marked old for the inner make, which would otherwise hand
# it to the flow's own rules.
eco-checks: $(ECO_DEF) $(ECO_SCAN_RECORD)
	test -n "$(ECO_RTL_FILES)"
	$(MAKE) --no-print-directory -o $(ECO_DEF) scan-shift pass-through xcheck-layout FLOW_BUILD=$(ECO_CHECKS)/flow \
		CHECK_DEF=$(ECO_DEF) SCAN_RECORD=$(ECO_SCAN_RECORD) CHECKS_BUILD=$(ECO_CHECKS)
	$(MAKE) --no-print-directory xcheck FLOW_BUILD=$(ECO_CHECKS)/flow RTL_FILES="$(ECO_RTL_FILES)" SIM_BUILD=$(ECO_CHECKS)/xcheck
	$(MAKE) --no-print-directory frame-1024 FLOW_BUILD=$(ECO_CHECKS)/flow RTL_FILES="$(ECO_RTL_FILES)" CHECKS_BUILD=$(ECO_CHECKS) \
		FRAME_VECTORS=$(ECO_DIR)/vectors_1024 FRAME_REVISION=eco
	python3 tests/fit_enables/check_fit_enables.py $(ECO_DEF)

# The routed ECO netlist against the patched RTL, in functional mode.
eco-equiv: $(ECO_DEF)
	test -n "$(ECO_RTL_FILES)"
	$(MAKE) --no-print-directory -o $(ECO_DEF) equiv-place FLOW_BUILD=$(ECO_CHECKS)/flow PLACED_DEF=$(ECO_DEF) \
		RTL_FILES="$(ECO_RTL_FILES)" EQUIV_BUILD=$(ECO_EQUIV)

eco-signoff: $(ECO_DEF) $(ECO_RESULTS)/6_final_pins.done
	signoff run $(ECO_SIGNOFF_CONFIG) --only frozen,equiv,placement,routing --out $(ECO_SIGNOFF)
