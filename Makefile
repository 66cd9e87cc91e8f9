SHELL := /bin/bash
.DEFAULT_GOAL := ci

RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SIGNOFF_CONFIG = signoff/roi_reducer.toml
SIGNOFF_G90 = signoff/roi_reducer_g90.toml
VECTORS = build/vectors
M4_VECTORS = build/m4/vectors
# The bench's top and expected ID, as its design file gives them, for the simulator's runs outside sign-off
bench_defines = $(shell python3 -c "import json, sys; defines = json.load(open(sys.argv[1]))['bench']['defines']; \
	print(' '.join(f'-D{name}={value}' for name, value in defines.items()))" $1)
BENCH_DEFINES := $(call bench_defines,design.json)
M4_BENCH_DEFINES := $(call bench_defines,design_m4.json)
# The RTL folder also holds the tile buffer's body, which two places include.
RTL_INCLUDE = -I$(patsubst %/,%,$(dir $(firstword $(RTL_FILES))))

include tools/flow.mk
include tools/equiv.mk
include tools/sim.mk
include tools/checks.mk
-include tools/eco_bench.mk tools/eco_flow.mk tools/handoff.mk eco/eco.mk

.PHONY: stage-constants stage-constants-bad ci-base ci-m4 signoff-m4 signoff-m4-eco m4-pin-plan m4-grid-bad m4-floorplan-bad lane-check capture-clocks capture-clocks-bad workload-sums hidden-mcons ci model-test vectors m4-vectors bench m4-bench m4-signoff-ci signoff-ci signoff signoff-base signoff-eco handoff-all signoff-tables pictures fit-enables fit-enables-bad wire-budget wire-budget-bad pins pins-routed pins-bad pin-plan rails rails-power rails-table rails-bad mask-layers clean

# MODEL AND VECTORS
model-test:
	python3 -m pytest -q -p no:cacheprovider model

vectors: $(VECTORS)/stamp

$(VECTORS)/stamp: model/roi_model.py model/generate.py $(wildcard tests/cases/*.json)
	python3 model/generate.py --out $(VECTORS)
	touch $@

# The derivative's vectors hold the same beats, with its cycle estimates and abandon times for one tile buffer.
m4-vectors: $(M4_VECTORS)/stamp

$(M4_VECTORS)/stamp: model/roi_model.py model/generate.py $(wildcard tests/cases/*.json)
	python3 model/generate.py --tile-buffers 1 --out $(M4_VECTORS)
	touch $@

# The workload's input files, whose checksums the release record compares between releases.
workload-sums: vectors
	cd $(VECTORS)/workload && sha256sum *

# GRADE DESIGN FILES
# The 90 MHz grade's sign-off runs the bench, gate simulations and workload at its own period:
# its design files are the design's own with the core clock at 11.111 ns and the flow's
# constraints, written into build/.
GRADE_PERIOD = 11.111
GRADE_DESIGNS = build/design_g90.json build/eco/design_g90.json
build/design_g90.json: design.json
build/eco/design_g90.json: eco/design.json

$(GRADE_DESIGNS):
	mkdir -p $(@D)
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
		clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]; \
		assert len(clocks) == 1, "no single clk in " + sys.argv[1]; \
		clocks[0].update(period_ns=float(sys.argv[3]), target_ns=float(sys.argv[3])); \
		design["flow"]["sdc"] = [sys.argv[4]]; \
		json.dump(design, open(sys.argv[2], "w"), indent=2)' $< $@ $(GRADE_PERIOD) $(FUNC_SDC)

# DERIVATIVE
# roi_reducer_m4 builds with the base's targets under build/m4, at the 75 MHz constraints: for
# example make m4-synth or m4-flow-place.
M4_RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design_m4.json'))['files']))")
M4_VARS = FLOW_TOP=roi_reducer_m4 FLOW_CONFIG=flow/config_m4.mk FLOW_BUILD=build/m4/flow \
	FUNC_SDC=constraints/roi_reducer_func.sdc SYNTH_PREFIX=u_core. RTL_FILES="$(M4_RTL_FILES)" \
	FLOW_EARLY_CONFIGS=signoff/roi_reducer_m4.toml PIN_PLAN=flow/pin_plan_m4.def \
	SIGNOFF_CONFIG=signoff/roi_reducer_m4.toml SLEW_ECO_SIGNOFF=build/signoff/roi_reducer_m4 RAIL_SIGNOFF=build/m4/signoff/rails \
	RAIL_TABLE=build/m4/flow/checks/rail_current.rst $(M4_CHECK_VARS)

# The project's checks take the derivative's folders, long frame, capture gates and runs from these.
M4_CHECK_VARS = CHECKS_BUILD=build/m4/checks SIM_BUILD=build/m4/xcheck EQUIV_BUILD=build/m4/equiv \
	FRAME_TOP=roi_reducer_m4 FRAME_TILE_BUFFERS=1 FRAME_VECTORS=build/m4/vectors_1024 \
	CAPTURE_FOLDER=build/signoff/roi_reducer_m4 CAPTURE_PREFIX=u_core. CAPTURE_MACROS=4 CAPTURE_RUN="run $(M4_RUN)" \
	CAPTURE_CHECKS=build/m4/checks CAPTURE_TABLE=doc/tables/m4_capture_clocks.rst \
	CAPTURE_BAD_CASE=tests/cases/m4_capture_clocks_late.tcl CAPTURE_BAD_MACRO=u_core.u_buffer_0.u_window_2.u_macro \
	RAIL_RUN=$(M4_RUN) RAIL_CHECKS=build/m4/checks HANDOFF_TOP=roi_reducer_m4 HANDOFF_MODES="func shift"

m4-%:
	$(MAKE) --no-print-directory $* $(M4_VARS)

# Its second revision builds with the eco- targets under build/m4/eco, from the patched sources
# that both designs share: for example make m4-eco-synth or m4-eco-flow.
M4_ECO_VARS = ECO_DESIGN=eco/design_m4.json ECO_BASE_DESIGN=design_m4.json ECO_DIR=build/m4/eco ECO_BASE=build/m4/flow \
	ECO_BENCH_BUILD=build/m4/eco_bench ECO_BENCH_OUT=build/signoff/m4_eco_bench \
	ECO_VECTORS=build/m4/eco/vectors ECO_VECTOR_ARGS="--tile-buffers 1"

m4-eco-%:
	$(MAKE) --no-print-directory eco-$* $(M4_VARS) $(M4_ECO_VARS)

# The derivative's pin plan follows from its floorplan settings, the SRAM's view and the ports of
# its synthesized netlist.
M4_FLOW = build/m4/flow
M4_RESULTS = $(M4_FLOW)/results/sky130hd/roi_reducer_m4/base
M4_NETLIST = $(M4_FLOW)/synth/roi_reducer_m4.v
M4_SRAM_LEF = $(M4_FLOW)/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef
M4_CHECKS = $(M4_FLOW)/checks

m4-pin-plan:
	test -e $(M4_NETLIST) || $(MAKE) --no-print-directory m4-synth
	python3 flow/pin_plan_m4.py flow/config_m4.mk $(M4_SRAM_LEF) $(M4_NETLIST) flow/pin_plan_m4.def \
		--command "make m4-pin-plan"

# The grid script must stop on a floorplan whose tile macro has lost one VDD strap and keeps two
# via4 cuts on VDD.
m4-grid-bad:
	$(MAKE) --no-print-directory m4-flow-floorplan
	mkdir -p $(M4_CHECKS)
	CASE_DATABASE=$(M4_RESULTS)/2_floorplan.odb FLOW_SCRIPTS=$(CURDIR)/flow MACRO_VIA4_MIN=4 \
		$(LAYPNR) -exit -no_init tests/cases/m4_strap_removed.tcl > $(M4_CHECKS)/strap_removed.log 2>&1; \
		test $$? != 0 || { tail -5 $(M4_CHECKS)/strap_removed.log; exit 1; }
	grep -F "u_core.u_buffer_0.u_tile.u_macro has 2 via4 cuts on VDD, fewer than 4." $(M4_CHECKS)/strap_removed.log
	grep -F "FLW-1314" $(M4_CHECKS)/strap_removed.log

# The floorplan check must refuse a placed derivative whose tile macro is turned away from its
# capture flops and lowered off the routing grid, whose window 0 has lost a VDD strap, whose clock
# pin is on the north edge, whose first pass-through stage has a flop far from its pin and whose
# core is larger than the outline, on exactly those items.
M4_FLOORPLAN_FAULTS = orientation_u_core.u_buffer_0.u_tile.u_macro top_edge_u_core.u_buffer_0.u_tile.u_macro \
	capture_flops via4_u_core.u_buffer_0.u_window_0.u_macro_VDD pin_sides pass_through_stages start_utilization

m4-floorplan-bad:
	$(MAKE) --no-print-directory m4-flow-def
	mkdir -p $(M4_CHECKS)
	CHECK_DEF=$(M4_FLOW)/roi_reducer_m4.placed.def CHECK_CONFIG=flow/config_m4.mk CHECK_SRAM_LEF=$(M4_SRAM_LEF) \
		CHECK_NETLIST=$(M4_NETLIST) CHECK_CASE=tests/cases/m4_floorplan_faults.tcl SYNTH_PREFIX=u_core. \
		openroad -exit -no_init -no_splash tests/check_floorplan.tcl > $(M4_CHECKS)/floorplan_faults.log 2>&1; \
		test $$? = 1 || { tail -5 $(M4_CHECKS)/floorplan_faults.log; exit 1; }
	for item in $(M4_FLOORPLAN_FAULTS); do \
		grep -E "^FAIL  $$item " $(M4_CHECKS)/floorplan_faults.log || { echo "$$item did not fail"; exit 1; }; \
	done
	test $$(grep -c '^FAIL' $(M4_CHECKS)/floorplan_faults.log) = $(words $(M4_FLOORPLAN_FAULTS))

# LANE CHECK
# With one tile buffer the core elaborates from 25 lanes up (design review DV-5): 25 must pass,
# and 24 must stop on the check's own message.
LANE_LINT = verilator --lint-only -Wno-fatal -Werror-USERFATAL -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= --top-module roi_reducer \
	$(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v $(SRAM_MODEL) $(RTL_INCLUDE) $(RTL_FILES)

lane-check:
	mkdir -p build/checks
	$(LANE_LINT) -GTILE_BUFFERS=1 -GLANES=25 > build/checks/lanes_25.log 2>&1 || { grep %Error build/checks/lanes_25.log; exit 1; }
	! $(LANE_LINT) -GTILE_BUFFERS=1 -GLANES=24 > build/checks/lanes_24.log 2>&1
	grep -F "one tile buffer needs 25 to 32 lanes" build/checks/lanes_24.log

# STAGE CONSTRAINTS
# The clock tree's hook repairs shift-mode hold under the shift constraints. From the tree on,
# every stage's constraints must be the functional mode's with the test pins free, so none may
# hold a case analysis: one on test_mode leaves the reset pins untimed for recovery and removal.
STAGE_SDCS = $(foreach stage,4_cts 5_1_grt 5_route 6_1_fill,$(FLOW_RESULTS)/$(stage).sdc)

stage-constants:
	for sdc in $(STAGE_SDCS); do \
		test -s $$sdc || { echo "$$sdc is missing or empty"; exit 1; }; \
		! grep -H set_case_analysis $$sdc || exit 1; \
	done
	echo "No case analysis in $(words $(STAGE_SDCS)) stage constraint files"

stage-constants-bad:
	! $(MAKE) --no-print-directory stage-constants STAGE_SDCS="tests/cases/stage_shift_constants.sdc" \
		> build/stage_constants_bad.log 2>&1
	grep -F "set_case_analysis 1 [get_ports {test_mode}]" build/stage_constants_bad.log

# FUNCTION
bench: vectors
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

signoff-ci: vectors
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci

m4-bench: m4-vectors
	signoff run signoff/roi_reducer_m4.toml --only lock,design,bench --out build/signoff/m4_bench

m4-signoff-ci: m4-vectors
	signoff run signoff/roi_reducer_m4.toml --only lock,design,bench,coverage,mutants --out build/signoff/m4_ci

# ENABLES FOR THE FUNCTIONAL CHANGE
fit-enables: $(PLACED_DEF)
	python3 tests/fit_enables/check_fit_enables.py $(PLACED_DEF)

fit-enables-bad: $(PLACED_DEF)
	mkdir -p $(CHECKS_BUILD)
	python3 tests/cases/deliberate_fault_merged_enable.py $(PLACED_DEF) $(CHECKS_BUILD)/merged_enable.def
	! python3 tests/fit_enables/check_fit_enables.py $(CHECKS_BUILD)/merged_enable.def

# WIRE BUDGET
# Nets and tracks across the cuts of the release floorplan and of the outline, from the
# synthesized netlist and the map of units to regions. A cut over its budget is reported only.
CELL_LEF = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
WIRE_BUDGET = python3 flow/wire_budget.py $(SYNTH_DIR)/roi_reducer.v --tech-lef $(TECH_LEF) --sram-lef $(SRAM_LEF) \
	--cell-lef $(CELL_LEF)

wire-budget: $(SYNTH_DIR)/roi_reducer.v
	for floorplan in release outline; do \
		$(WIRE_BUDGET) --floorplan $$floorplan --output doc/tables/wire_budget_$$floorplan.rst \
			--command "make wire-budget" || exit 1; \
	done

# The release floorplan's budget with each cell where the routed base puts it, next to the nets
# that its routed wires carry across each cut.
wire-budget-routed: $(SYNTH_DIR)/roi_reducer.v $(FLOW_RESULTS)/6_final.def
	$(WIRE_BUDGET) --floorplan release --place-from-def --placed-def $(FLOW_RESULTS)/6_final.def \
		--title "release floorplan as routed in run $(BASE_RUN)" --output doc/tables/wire_budget_routed.rst \
		--command "make wire-budget-routed" > build/checks/wire_budget_routed.log 2>&1 \
		|| { tail -5 build/checks/wire_budget_routed.log; exit 1; }

wire-budget-bad: $(SYNTH_DIR)/roi_reducer.v
	mkdir -p build/checks
	! $(WIRE_BUDGET) --floorplan outline --map tests/cases/wire_budget/solver_across_mouth.json \
		--output build/checks/wire_budget_bad.rst 2> build/checks/wire_budget_bad.log
	grep "unit solver lies across channel C, north mouth" build/checks/wire_budget_bad.log

# PIN PLAN
# Every layout places its ports from the committed pin plan, taken from the routed base of run R36
# (release 1.2, commit e1fa4e7). The check compares each port's layer, shapes, place, orientation
# and status with the plan.
PIN_PLAN = flow/pin_plan.def
PIN_PLAN_RUN ?= R36
PIN_PLAN_CHECK = python3 tests/pins/check_pin_plan.py

pins: $(PLACED_DEF)
	$(PIN_PLAN_CHECK) $(PLACED_DEF) $(PIN_PLAN)

pins-routed: $(FLOW_RESULTS)/6_final.def
	$(PIN_PLAN_CHECK) $(FLOW_RESULTS)/6_final.def $(PIN_PLAN)

# Each bad copy differs from the plan by the least step of its kind, and the check must fail on
# exactly the pins changed: one pin moved by one database unit, one on another layer, one 10 nm
# wider, and two pins of a bus swapped.
PIN_BAD_CASES = move:dma_ref_tlast:0.001:location layer:dma_ref_tlast:met2:layer \
	widen:dma_ref_tlast:0.005:shapes swap:dma_live_tdata[3]:dma_live_tdata[4]:location

pins-bad: $(PLACED_DEF)
	mkdir -p build/checks/pins
	for case in $(PIN_BAD_CASES); do \
		IFS=: read change pin value says <<< "$$case"; \
		python3 tests/cases/pins/alter_pin.py $(PLACED_DEF) build/checks/pins/$$change.def $$change $$pin $$value || exit 1; \
		$(PIN_PLAN_CHECK) build/checks/pins/$$change.def $(PIN_PLAN) > build/checks/pins/$$change.log; \
		test $$? = 1 || { cat build/checks/pins/$$change.log; exit 1; }; \
		grep -F "PIN_PLAN FAIL $$pin: $$says" build/checks/pins/$$change.log || exit 1; \
	done

pin-plan:
	test -n "$(PIN_PLAN_SOURCE)" || { echo "PIN_PLAN_SOURCE names no DEF"; exit 1; }
	python3 flow/pin_plan.py $(PIN_PLAN_SOURCE) $(PIN_PLAN) --run $(PIN_PLAN_RUN) \
		--command "make pin-plan PIN_PLAN_SOURCE=<the routed DEF of run $(PIN_PLAN_RUN)>"

# HIDDEN CUTS
# The mcon cuts that cells draw on a pin's li1 and their LEF leaves out, which the routing setup
# keeps the router's own cuts away from (flow/mcon_blocks.tcl). The table is generated from the
# kit's cell layouts and the platform's LEF and committed.
hidden-mcons:
	$(or $(PYTHON_EXE),python3) flow/hidden_mcons.py $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
		$(CELL_LEF) flow/hidden_mcons.tcl --command "make hidden-mcons"

# RAIL CURRENT
# Current in every met1 rail segment between its via stacks to the met4 straps, from the
# per-instance power of sign-off's power check and from the static IR solution of the same run,
# against the technology LEF's met1 limit. The check reads the routed DEF as it stands and never
# makes it, and stops where the power run judged another DEF or the IR solution has another grid.
# After a whole sign-off run, make rails-table RAIL_SIGNOFF=build/signoff/roi_reducer takes that
# run's power and IR solution instead of a run of its own.
RAIL_SIGNOFF ?= build/signoff/rails
RAIL_DEF ?= $(FLOW_RESULTS)/6_final.def
RAIL_RUN ?= $(BASE_RUN)
RAIL_TABLE ?= doc/tables/base_rail_current.rst
RAIL_CHECK = python3 tests/rails/check_rail_current.py

rails: rails-power
	$(MAKE) --no-print-directory rails-table

rails-power:
	signoff run $(SIGNOFF_CONFIG) --only power,ir --out $(RAIL_SIGNOFF) -j $(CHECK_THREADS)

rails-table:
	mkdir -p $(dir $(RAIL_TABLE))
	$(RAIL_CHECK) $(RAIL_DEF) $(TECH_LEF) $(CELL_LEF) $(RAIL_SIGNOFF)/power/instances.tsv \
		--macro-lef $(SRAM_LEF) --report $(RAIL_SIGNOFF)/report.json --ir-dir $(RAIL_SIGNOFF)/ir \
		--output $(RAIL_TABLE) --command "make rails" --source "the routed layout of run $(RAIL_RUN)"

# Four buf_8 near one via stack of a VDD rail whose stacks lie 156 um apart must fail by the
# model. At a tenth of that power the model passes, and an IR solution in which 1.5 mA more flows
# along the rail from its west stack to its east one must fail by the solution alone.
RAIL_CHECKS ?= build/checks
RAIL_BAD = $(RAIL_CHECK) tests/cases/rails/overloaded.def $(TECH_LEF) $(CELL_LEF)

rails-bad:
	mkdir -p $(RAIL_CHECKS)
	$(RAIL_BAD) tests/cases/rails/overloaded_power.tsv --volts 1.80 --output $(RAIL_CHECKS)/rail_current_bad.rst \
		> $(RAIL_CHECKS)/rail_current_bad.log 2>&1; \
		test $$? = 1 || { cat $(RAIL_CHECKS)/rail_current_bad.log; exit 1; }
	grep "RAIL_CURRENT FAIL VDD rail at y 8.16 um, x 20.00 to 176.00 um, peak at the west stack: .* by model" \
		$(RAIL_CHECKS)/rail_current_bad.log
	$(RAIL_BAD) tests/cases/rails/strap_to_strap_power.tsv --volts 1.80 --ir-dir tests/cases/rails/strap_to_strap_ir \
		--output $(RAIL_CHECKS)/rail_current_bad_ir.rst > $(RAIL_CHECKS)/rail_current_bad_ir.log 2>&1; \
		test $$? = 1 || { cat $(RAIL_CHECKS)/rail_current_bad_ir.log; exit 1; }
	grep "RAIL_CURRENT FAIL VDD rail at y 8.16 um, x 20.00 to 176.00 um, peak in the edge .* by IR solution" \
		$(RAIL_CHECKS)/rail_current_bad_ir.log
	! grep "RAIL_CURRENT FAIL .* by model" $(RAIL_CHECKS)/rail_current_bad_ir.log

# SIGN-OFF
# Both revisions from a clean checkout, outside CI, each judged at both grades: the layout closes
# at 90 MHz (roi_reducer_g90) and the same layout is signed off at 75 MHz with the requirements'
# constraints (roi_reducer). The base goes to GDS, and a first sign-off run extracts it for the
# slew ECO, whose verdict is not used: the ECO repairs what is over the limit on the routed
# database, and the whole runs then judge the result and renew their rows in runs/signoff.csv.
# The metal-only change works on that database, and the second revision is judged the same way.
# The project's checks run on both routed layouts, and the hand-off views of both are built and
# read back. The one-buffer derivative and its second revision follow at 75 MHz alone.

# The generated tables name the run of each configuration. A release gives the names of its runs
# in runs/ on the command line. Otherwise a run is named by the checked-out commit and the
# configuration (abc1234-m4, for example).
RUN_COMMIT := $(or $(shell git rev-parse --short=7 HEAD 2>/dev/null),unversioned)
G90_BASE_RUN ?= $(RUN_COMMIT)-g90
BASE_RUN ?= $(RUN_COMMIT)-base
G90_ECO_RUN ?= $(RUN_COMMIT)-g90-eco
ECO_RUN ?= $(RUN_COMMIT)-eco
M4_RUN ?= $(RUN_COMMIT)-m4
M4_ECO_RUN ?= $(RUN_COMMIT)-m4-eco

signoff: signoff-base signoff-eco signoff-m4 signoff-m4-eco handoff-all pictures

signoff-base: vectors build/design_g90.json flow-final
	-signoff run $(SIGNOFF_G90) --only electrical
	$(MAKE) --no-print-directory flow-eco
	signoff run $(SIGNOFF_G90) --record
	signoff run $(SIGNOFF_CONFIG) --record
	$(MAKE) --no-print-directory checks xcheck stage-constants CHECK_DEF=$(FLOW_RESULTS)/6_final.def
	python3 tests/fit_enables/check_fit_enables.py $(FLOW_RESULTS)/6_final.def
	$(MAKE) --no-print-directory pins-routed
	$(MAKE) --no-print-directory rails-table RAIL_SIGNOFF=build/signoff/roi_reducer_g90 RAIL_RUN=$(G90_BASE_RUN) \
		RAIL_TABLE=doc/tables/g90_base_rail_current.rst
	$(MAKE) --no-print-directory rails-table RAIL_SIGNOFF=build/signoff/roi_reducer

# The second revision is a metal-only change on the base's routed database. The stage must stop
# on a database without the fitter island's spares, and must mend planted hold and load misses
# with spares alone. Its spare-diode round (eco-metal-diodes) and the planted setup miss
# (eco-metal-mend-setup) fail on release 1.5's layouts and stand in signoff/pending.
signoff-eco: eco-vectors build/eco/design_g90.json eco-flow eco-metal-bad eco-metal-mend eco-checks eco-equiv
	signoff run signoff/roi_reducer_g90_eco.toml --record
	signoff run signoff/roi_reducer_eco.toml --record
	$(MAKE) --no-print-directory rails-table RAIL_SIGNOFF=build/signoff/roi_reducer_g90_eco RAIL_DEF=$(ECO_DEF) \
		RAIL_RUN=$(G90_ECO_RUN) RAIL_TABLE=doc/tables/g90_eco_rail_current.rst
	$(MAKE) --no-print-directory rails-table RAIL_SIGNOFF=build/signoff/roi_reducer_eco RAIL_DEF=$(ECO_DEF) \
		RAIL_RUN=$(ECO_RUN) RAIL_TABLE=doc/tables/eco_rail_current.rst

# DERIVATIVE SIGN-OFF
M4_ECO_DEF = build/m4/eco/flow/results/sky130hd/roi_reducer_m4/base/6_final.def

# As the base: the layout to GDS, an electrical run for the repair round's extraction, the round,
# the whole run, then the project's checks on the routed layout.
signoff-m4: m4-vectors m4-flow-final
	-signoff run signoff/roi_reducer_m4.toml --only electrical
	$(MAKE) --no-print-directory m4-flow-eco
	signoff run signoff/roi_reducer_m4.toml --record
	$(MAKE) --no-print-directory -o $(M4_RESULTS)/6_final.def checks xcheck stage-constants $(M4_VARS) CHECK_DEF=$(M4_RESULTS)/6_final.def
	python3 tests/fit_enables/check_fit_enables.py --prefix u_core. $(M4_RESULTS)/6_final.def
	$(MAKE) --no-print-directory m4-pins-routed
	$(MAKE) --no-print-directory rails-table $(M4_VARS) RAIL_SIGNOFF=build/signoff/roi_reducer_m4 \
		RAIL_TABLE=doc/tables/m4_rail_current.rst
	$(MAKE) --no-print-directory m4-capture-clocks m4-capture-clocks-bad

# As the second revision of the base, on the derivative's routed database.
signoff-m4-eco: m4-eco-vectors m4-eco-flow m4-eco-metal-bad m4-eco-metal-mend m4-eco-checks \
		m4-eco-equiv
	signoff run signoff/roi_reducer_m4_eco.toml --record
	$(MAKE) --no-print-directory rails-table $(M4_VARS) RAIL_SIGNOFF=build/signoff/roi_reducer_m4_eco RAIL_DEF=$(M4_ECO_DEF) \
		RAIL_RUN=$(M4_ECO_RUN) RAIL_TABLE=doc/tables/m4_eco_rail_current.rst

handoff-all:
	$(MAKE) --no-print-directory handoff-base handoff-eco handoff-check-base handoff-check-eco handoff-check-bad doc-tables
	$(MAKE) --no-print-directory handoff handoff-check handoff-check-bad doc-tables-revision $(M4_VARS) REVISION=m4
	$(MAKE) --no-print-directory handoff handoff-check $(M4_VARS) REVISION=m4_eco
	$(MAKE) --no-print-directory signoff-tables

# Slack by mode and corner, IR drop by net, the met5 strap currents and the highest via4 current
# of each revision at each grade, from its sign-off report and IR results, for the integration
# notes, and the new enable path's slack from the second revision's sign-off timing.
TECH_LEF = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
SIGNOFF_TABLES = \
	roi_reducer_g90:g90_base:$(G90_BASE_RUN):base roi_reducer:base:$(BASE_RUN):base \
	roi_reducer_g90_eco:g90_eco:$(G90_ECO_RUN):eco roi_reducer_eco:eco:$(ECO_RUN):eco \
	roi_reducer_m4:m4:$(M4_RUN):m4 roi_reducer_m4_eco:m4_eco:$(M4_ECO_RUN):m4_eco
signoff-tables:
	for entry in $(SIGNOFF_TABLES); do \
		IFS=: read name table run revision <<< "$$entry"; \
		case $$revision in \
			base) results=$(HANDOFF_RESULTS_base) ;; \
			eco) results=$(HANDOFF_RESULTS_eco) ;; \
			m4) results=$(HANDOFF_RESULTS_m4) ;; \
			*) results=$(HANDOFF_RESULTS_m4_eco) ;; \
		esac; \
		python3 doc/tables/signoff_tables.py build/signoff/$$name/report.json doc/tables/$${table}_signoff.rst --run $$run || exit 1; \
		python3 doc/tables/power_tables.py build/signoff/$$name/report.json build/signoff/$$name/ir $$results/6_final.def $(TECH_LEF) \
			doc/tables/$${table}_power.rst --run $$run || exit 1; \
	done
	python3 doc/tables/enable_slack.py build/signoff/roi_reducer_g90_eco build/signoff/roi_reducer_eco \
		--names $(G90_ECO_RUN) $(ECO_RUN) --output doc/tables/eco_enable_slack.rst
	$(MAKE) --no-print-directory power-gates
	python3 doc/tables/power_by_unit.py build/signoff/roi_reducer_g90 --run $(G90_BASE_RUN) \
		--passes build/power/gates.log --output doc/tables/power_by_unit_g90.rst
	python3 doc/tables/power_by_unit.py build/signoff/roi_reducer --run $(BASE_RUN) --output doc/tables/power_by_unit.rst
	python3 doc/tables/power_by_unit.py build/signoff/roi_reducer_m4 --run $(M4_RUN) --prefix u_core. \
		--output doc/tables/power_by_unit_m4.rst
	python3 doc/tables/enable_slack.py build/signoff/roi_reducer_m4_eco --names $(M4_ECO_RUN) --prefix u_core. \
		--output doc/tables/m4_eco_enable_slack.rst
	$(MAKE) --no-print-directory capture-clocks capture-clocks-bad
	$(MAKE) --no-print-directory port-delays
	mkdir -p build/checks
	$(MAKE) --no-print-directory wire-budget-routed mask-layers

# Clock arrival at the macros' clk0 and at their capture flip-flops, which have gates of their own,
# on the 90 MHz base's sign-off database and extraction at both corners. It fails where a capture
# clock can arrive after its clk0. A derivative names its own macro prefix, count, folder and table.
CAPTURE_FOLDER ?= build/signoff/roi_reducer_g90
CAPTURE_PREFIX ?=
CAPTURE_MACROS ?= 8
CAPTURE_RUN ?= run $(G90_BASE_RUN)
CAPTURE_TABLE ?= doc/tables/capture_clocks.rst
CAPTURE_CHECKS ?= build/checks
CAPTURE_STEP ?=
capture-clocks:
	mkdir -p $(CAPTURE_CHECKS)
	for corner in ff_n40C_1v95 ss_100C_1v60; do \
		rm -f $(CAPTURE_CHECKS)/capture_$$corner.txt; \
		CAPTURE_LIBS="$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$$corner.lib $(SRAM_LIB)" \
		CAPTURE_DATABASE=$(CAPTURE_FOLDER)/layout/final.odb CAPTURE_SPEF=$(CAPTURE_FOLDER)/parasitics/$$corner.spef \
		CAPTURE_SDC=$(FUNC_SDC) CAPTURE_CORNER=$$corner CAPTURE_OUTPUT=$(CAPTURE_CHECKS)/capture_$$corner.txt \
		CAPTURE_PREFIX=$(CAPTURE_PREFIX) CAPTURE_MACROS=$(CAPTURE_MACROS) CAPTURE_STEP=$(CAPTURE_STEP) \
		openroad -exit -no_init flow/capture_clocks.tcl > $(CAPTURE_CHECKS)/capture_$$corner.log 2>&1 \
		|| { tail -5 $(CAPTURE_CHECKS)/capture_$$corner.log; exit 1; }; \
	done
	python3 doc/tables/capture_clocks.py $(CAPTURE_CHECKS)/capture_ff_n40C_1v95.txt $(CAPTURE_CHECKS)/capture_ss_100C_1v60.txt \
		--macros $(CAPTURE_MACROS) --run "$(CAPTURE_RUN)" --output $(CAPTURE_TABLE)

# The same check with one capture gate timed at 1.5 ns, which must fail on that macro alone, at both
# corners. A derivative names its own case and macro.
CAPTURE_BAD_CASE ?= tests/cases/capture_clocks_late.tcl
CAPTURE_BAD_MACRO ?= u_buffer_1.u_window_2.u_macro
CAPTURE_BAD = $(CAPTURE_CHECKS)/capture_bad

capture-clocks-bad:
	mkdir -p $(CAPTURE_CHECKS)
	! $(MAKE) --no-print-directory capture-clocks CAPTURE_STEP=$(CAPTURE_BAD_CASE) \
		CAPTURE_CHECKS=$(CAPTURE_BAD) CAPTURE_TABLE=$(CAPTURE_BAD)/table.rst \
		> $(CAPTURE_BAD).log 2>&1
	cat $(CAPTURE_BAD).log
	grep -q 'capture_clocks: $(CAPTURE_BAD_MACRO) at ss_100C_1v60: capture clock' $(CAPTURE_BAD).log
	grep -q 'capture_clocks: 2 capture clocks later than their clk0' $(CAPTURE_BAD).log

# Delay cells on the paths from the input ports to their first registers, with the worst hold
# slack through each cell as built and with a buf_1 in its place, on a sign-off run's database and
# extraction at the fast corner.
.PHONY: port-delays port-delays-bad
PORT_FOLDER ?= build/signoff/roi_reducer_g90
PORT_DELAYS = openroad -exit -no_init -no_splash -threads $(CHECK_THREADS) flow/port_delays.tcl
PORT_FAST_LIB = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib

port-delays:
	mkdir -p build/checks
	PORT_LIBS="$(PORT_FAST_LIB) $(SRAM_LIB)" PORT_DATABASE=$(PORT_FOLDER)/layout/final.odb \
		PORT_SPEF=$(PORT_FOLDER)/parasitics/ff_n40C_1v95.spef PORT_SDC=$(FUNC_SDC) PORT_OUTPUT=build/checks/port_delays.txt \
		$(PORT_DELAYS) > build/checks/port_delays.log 2>&1 || { tail -5 build/checks/port_delays.log; exit 1; }
	python3 doc/tables/port_delays.py build/checks/port_delays.txt --run $(G90_BASE_RUN) --output doc/tables/port_delays.rst

# A port whose buffer drives nothing, a port into a macro that has no Liberty in the run, and a
# missing extraction must each stop the script with its own message.
PORT_BAD = build/checks/port_delays_bad
PORT_BAD_CASES = stranded:wires.spef:FLW-0989 no_view:wires.spef:FLW-0988 stranded:missing.spef:FLW-0987
PORT_BAD_LEFS = $(TECH_LEF) $(CELL_LEF) $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef

port-delays-bad:
	python3 tests/cases/port_delays_bad.py $(PORT_BAD)
	for case in stranded no_view; do \
		CASE_LEFS="$(PORT_BAD_LEFS)" openroad -exit -no_init -no_splash $(PORT_BAD)/$$case.tcl \
			> $(PORT_BAD)/$$case.log 2>&1 || { tail -5 $(PORT_BAD)/$$case.log; exit 1; }; \
	done
	for bad in $(PORT_BAD_CASES); do \
		IFS=: read case spef message <<< "$$bad"; \
		PORT_LIBS=$(PORT_FAST_LIB) PORT_DATABASE=$(PORT_BAD)/$$case.odb PORT_SPEF=$(PORT_BAD)/$$spef \
			PORT_SDC=$(PORT_BAD)/$$case.sdc PORT_OUTPUT=$(PORT_BAD)/$$case.txt \
			$(PORT_DELAYS) > $(PORT_BAD)/$$case.$$message.log 2>&1 && { echo "port-delays passed the $$case case"; exit 1; }; \
		grep "$$message" $(PORT_BAD)/$$case.$$message.log || { tail -5 $(PORT_BAD)/$$case.$$message.log; exit 1; }; \
	done

# Mask layers that the two revisions' GDS share or differ in, for the integration notes. The GDS
# files are read as they stand and never made here.
mask-layers:
	test -e $(FINAL_GDS) -a -e $(ECO_GDS)
	python3 doc/tables/mask_layers.py $(FINAL_GDS) $(ECO_GDS) --output doc/tables/mask_layers.rst \
		--title "Runs $(BASE_RUN) and $(ECO_RUN)" --command "make mask-layers"

# PICTURES
# The layout picture of the README is this target's layout.png of the base revision's routed DEF.
PICTURE_DIR = build/pictures
pictures: $(FLOW_RESULTS)/6_final.def $(SRAM_LEF) flow/pictures.tcl
	mkdir -p $(PICTURE_DIR)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_RESULTS)/6_final.def PICTURE_DIR=$(abspath $(PICTURE_DIR)) SRAM_LEF=$(SRAM_LEF) \
		openroad -exit -no_init -no_splash flow/pictures.tcl > $(PICTURE_DIR)/log.txt 2>&1 || { tail -5 $(PICTURE_DIR)/log.txt; exit 1; }

# CONTINUOUS INTEGRATION
# Two lanes run side by side in their own build folders with four threads each, the base's checks
# and the derivative's layout up to its placement. The files that both lanes read are made first.
CI_THREADS = FLOW_THREADS=4 CHECK_THREADS=4 EQUIV_THREADS=4
CI_base = model-test signoff-ci gate-tests gate-tests-bad port-delays-bad flow-ci equiv-synth equiv-place equiv-fault xcheck \
	checks checks-bad fit-enables fit-enables-bad wire-budget wire-budget-bad pins pins-bad rails-bad lane-check equiv-differs-bad stage-constants-bad
CI_m4 = m4-flow-ci m4-grid-bad m4-floorplan-bad m4-equiv-place buffer-tests-bad

ci: vectors m4-vectors build/design_g90.json
	$(MAKE) --no-print-directory -j2 --output-sync=recurse ci-base ci-m4

ci-base ci-m4: ci-%:
	$(MAKE) --no-print-directory -j1 $(CI_$*) $(CI_THREADS)

clean:
	rm -rf build/*
