SIM_BUILD ?= build/xcheck
CELL_MODELS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MODEL = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
XCHECK_SOURCES = -DFUNCTIONAL -DUNIT_DELAY= -DDUT_TOP=$(FLOW_TOP) $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v \
	$(SRAM_MODEL) $(RTL_INCLUDE) $(RTL_FILES) tests/reset_xcheck/reset_xcheck_tb.sv

.PHONY: xcheck xcheck-bad

# FOUR-STATE RESET CHECK
# poppy simulates in four states, so a register that no reset reaches stays unknown.
xcheck:
	mkdir -p $(SIM_BUILD)
	poppy sim $(XCHECK_SOURCES) --top reset_xcheck_tb --seed 1 > $(SIM_BUILD)/xcheck.log 2>&1 \
		|| { grep -E 'XCHECK|ERROR' $(SIM_BUILD)/xcheck.log; exit 1; }
	grep -q 'XCHECK PASS' $(SIM_BUILD)/xcheck.log
	grep 'XCHECK' $(SIM_BUILD)/xcheck.log

# The same run without any reset must fail.
xcheck-bad:
	mkdir -p $(SIM_BUILD)
	! poppy sim $(XCHECK_SOURCES) --top reset_xcheck_tb --seed 1 +skip_reset > $(SIM_BUILD)/xcheck_bad.log 2>&1
	grep 'XCHECK FAIL' $(SIM_BUILD)/xcheck_bad.log

# CLOCK GATE OPEN FRACTIONS
# The workload run with a probe bound into every clock gate, which counts its open cycles by pass.
POWER_BUILD ?= build/power
POWER_MODELS = -DFUNCTIONAL -DUNIT_DELAY= $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v $(SRAM_MODEL)
POWER_BENCH_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")

.PHONY: power-gates

power-gates: vectors
	mkdir -p $(POWER_BUILD)
	poppy sim --threads 4 --timescale 1ns/1ps --top roi_reducer_tb --seed 1 $(BENCH_DEFINES) $(POWER_MODELS) $(RTL_INCLUDE) $(RTL_FILES) \
		$(POWER_BENCH_FILES) tests/power/gate_probe.sv +test=workload +seed=1 +period_ns=11.111 \
		> $(POWER_BUILD)/gates.log 2>&1 || { grep -E 'BENCH|ERROR' $(POWER_BUILD)/gates.log | head; exit 1; }
	grep -q '^BENCH PASS' $(POWER_BUILD)/gates.log
	grep -c '^GATE ' $(POWER_BUILD)/gates.log

# CLOCK GATING HAZARDS
# The gating cases run in the locked bench, each copied under the name of the case that its bench test reads.
# A run passes on exit 0 with BENCH PASS and no BENCH FAIL.
GATE_BUILD ?= build/gate_tests
GATE_SEED = 7
GATE_PERIOD = $(shell python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
GATE_SIM = poppy sim --threads 4 --timescale 1ns/1ps --top roi_reducer_tb --seed $(GATE_SEED) $(BENCH_DEFINES) $(BENCH_MODELS)

# case:bench test:case name that the test reads
GATE_EARLY_RUNS = gate_early_stitch:early:early_sof gate_early_stitch_stalled:early:early_sof \
	gate_early_stitch_streams:early:early_sof
GATE_TAP_RUNS = gate_tap_hold_ref:stalls:stalls gate_tap_hold_live:stalls:stalls gate_tap_first:steady:steady
GATE_RUNS = $(GATE_EARLY_RUNS) $(GATE_TAP_RUNS)
GATE_CASES = $(foreach run,$(GATE_RUNS),$(firstword $(subst :, ,$(run))))

# Planted faults and the runs that must fail on each
GATE_FAULTS = stitch_drain tap_hold
GATE_FAULT_RUNS_stitch_drain = $(GATE_EARLY_RUNS)
GATE_FAULT_RUNS_tap_hold = $(GATE_TAP_RUNS)

gate_case = $(word 1,$(subst :, ,$1))
gate_test = $(word 2,$(subst :, ,$1))
gate_reads = $(word 3,$(subst :, ,$1))

# $(call gate_run,RUN,RTL FOLDER,LOG FOLDER) leaves the run's log as LOG FOLDER/CASE.log
gate_run = rm -rf $3/$(call gate_case,$1) && mkdir -p $3/$(call gate_case,$1) \
	&& cp -r $(GATE_BUILD)/vectors/$(call gate_case,$1) $3/$(call gate_case,$1)/$(call gate_reads,$1) \
	&& $(GATE_SIM) -I$2 $(patsubst rtl/%,$2/%,$(RTL_FILES)) $(POWER_BENCH_FILES) +test=$(call gate_test,$1) \
	+seed=$(GATE_SEED) +vectors=$3/$(call gate_case,$1) +period_ns=$(GATE_PERIOD) > $3/$(call gate_case,$1).log 2>&1

.PHONY: gate-tests gate-tests-bad

$(GATE_BUILD)/vectors/stamp: model/roi_model.py model/generate.py $(foreach case,$(GATE_CASES),tests/cases/$(case).json)
	python3 model/generate.py --out $(GATE_BUILD)/vectors $(GATE_CASES)
	touch $@

gate-tests: $(GATE_BUILD)/vectors/stamp
	@status=0; \
	$(foreach run,$(GATE_RUNS), \
		$(call gate_run,$(run),rtl,$(GATE_BUILD)/design); \
		result=$$?; log=$(GATE_BUILD)/design/$(call gate_case,$(run)).log; \
		if [ $$result -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
			echo "PASS $(call gate_case,$(run)) (test=$(call gate_test,$(run)))"; \
		else \
			echo "FAIL $(call gate_case,$(run)) (test=$(call gate_test,$(run))), see $$log"; \
			grep -E 'BENCH|rror' $$log | head -5; status=1; \
		fi;) \
	exit $$status

# Each fault is patched into a copy of rtl/, and every run of its cases must fail, with BENCH FAIL or a nonzero
# exit once the case has started. A run that passes leaves the fault uncaught, and one that stops before the case
# starts did not test it, so both fail the target.
gate-tests-bad: gate-tests
	@status=0; \
	$(foreach fault,$(GATE_FAULTS), \
		rm -rf $(GATE_BUILD)/$(fault) && mkdir -p $(GATE_BUILD)/$(fault) && cp -r rtl $(GATE_BUILD)/$(fault)/rtl \
			&& patch -s -p1 -d $(GATE_BUILD)/$(fault)/rtl < tests/cases/gate_fault_$(fault).patch || exit 1; \
		$(if $(GATE_FAULT_RUNS_$(fault)),,echo "ERROR $(fault): no runs"; status=1;) \
		$(foreach run,$(GATE_FAULT_RUNS_$(fault)), \
			$(call gate_run,$(run),$(GATE_BUILD)/$(fault)/rtl,$(GATE_BUILD)/$(fault)); \
			result=$$?; log=$(GATE_BUILD)/$(fault)/$(call gate_case,$(run)).log; \
			if grep -q 'BENCH FAIL' $$log; then \
				echo "CAUGHT $(fault) by $(call gate_case,$(run)): $$(grep -m1 'BENCH FAIL' $$log)"; \
			elif [ $$result -ne 0 ] && grep -q '^case ' $$log; then \
				echo "CAUGHT $(fault) by $(call gate_case,$(run)): exit $$result after the case started"; \
			elif grep -q '^BENCH PASS' $$log; then \
				echo "MISSED $(fault) by $(call gate_case,$(run)): BENCH PASS"; status=1; \
			else \
				echo "ERROR $(fault) with $(call gate_case,$(run)): no bench verdict, see $$log"; status=1; \
			fi;)) \
	exit $$status

# ONE-BUFFER HAZARDS
# The turnaround case runs in the bench's early test on each design, with its vectors for that design's tile
# buffers copied under the name of the case that the test reads. Its early starts fall around the load that takes
# over tile 0's buffer: in tile 0's search and rescan, in the cycles around that load's start, and during it.
BUFFER_BUILD ?= build/buffer_tests
BUFFER_SIM = poppy sim --threads 4 --timescale 1ns/1ps --top roi_reducer_tb --seed $(GATE_SEED) $(BENCH_MODELS)

# name:tile buffers, with NAME_DEFINES and NAME_RTL for each
BUFFER_RUNS = base:2 m4:1
base_DEFINES = $(BENCH_DEFINES)
base_RTL = $(RTL_FILES)
m4_DEFINES = $(M4_BENCH_DEFINES)
m4_RTL = $(M4_RTL_FILES)

buffer_name = $(word 1,$(subst :, ,$1))
buffer_count = $(word 2,$(subst :, ,$1))

# $(call buffer_run,RUN,RTL FOLDER,LOG,TEST,VECTORS) runs one design's bench on the RTL in RTL FOLDER
buffer_run = $(BUFFER_SIM) $($(call buffer_name,$1)_DEFINES) -I$2 $(patsubst rtl/%,$2/%,$($(call buffer_name,$1)_RTL)) \
	$(POWER_BENCH_FILES) +test=$4 +seed=$(GATE_SEED) +vectors=$5 +period_ns=$(GATE_PERIOD) > $3 2>&1

# $(call bench_verdict,LOG,WHAT) passes on exit 0 with BENCH PASS and no BENCH FAIL
bench_verdict = result=$$?; \
	if [ $$result -eq 0 ] && grep -q '^BENCH PASS' $1 && ! grep -q 'BENCH FAIL' $1; then echo "PASS $2"; \
	else echo "FAIL $2, see $1"; grep -E 'BENCH|rror' $1 | head -5; status=1; fi

# $(call bench_caught,LOG,WHAT) passes when the run fails with BENCH FAIL, or exits nonzero once its case has started
bench_caught = result=$$?; \
	if grep -q 'BENCH FAIL' $1; then echo "CAUGHT $2: $$(grep -m1 -E 'BENCH FAIL|Assertion' $1)"; \
	elif [ $$result -ne 0 ] && grep -q '^case ' $1; then echo "CAUGHT $2: exit $$result after the case started, $$(grep -m1 -E 'rror' $1)"; \
	elif grep -q '^BENCH PASS' $1; then echo "MISSED $2: BENCH PASS"; status=1; \
	else echo "ERROR $2: no bench verdict, see $1"; status=1; fi

.PHONY: buffer-tests buffer-tests-bad

$(BUFFER_BUILD)/vectors/stamp: model/roi_model.py model/generate.py tests/cases/buffer_turnaround.json
	for buffers in 1 2; do \
		rm -rf $(BUFFER_BUILD)/vectors/$$buffers; \
		python3 model/generate.py --tile-buffers $$buffers --out $(BUFFER_BUILD)/vectors/$$buffers buffer_turnaround || exit 1; \
		mv $(BUFFER_BUILD)/vectors/$$buffers/buffer_turnaround $(BUFFER_BUILD)/vectors/$$buffers/early_sof; \
	done
	touch $@

buffer-tests: $(BUFFER_BUILD)/vectors/stamp
	@status=0; \
	$(foreach run,$(BUFFER_RUNS), \
		$(call buffer_run,$(run),rtl,$(BUFFER_BUILD)/$(call buffer_name,$(run)).log,early,$(BUFFER_BUILD)/vectors/$(call buffer_count,$(run))); \
		$(call bench_verdict,$(BUFFER_BUILD)/$(call buffer_name,$(run)).log,buffer_turnaround on $(call buffer_name,$(run)));) \
	exit $$status

# Four bad inputs must each fail, and each on its own check. The derivative's RTL releases its buffer when the
# rescan starts, so the next tile's beats come in while the rescan reads. The base runs its workload on the
# derivative's vectors, which hold one tile buffer, and on its own vectors with the derivative's cycle estimate.
# The derivative runs its register test expecting the base's ID.
M4_WITH_BASE_ID = $(filter -DBENCH_TOP=%,$(M4_BENCH_DEFINES)) $(filter -DID_EXPECTED=%,$(BENCH_DEFINES))

# $(call bench_caught_by,LOG,WHAT,TEXT) passes when the run fails with TEXT in its first BENCH FAIL line
bench_caught_by = result=$$?; \
	if grep -m1 'BENCH FAIL' $1 | grep -q -F "$3"; then echo "CAUGHT $2: $$(grep -m1 'BENCH FAIL' $1)"; \
	elif grep -q 'BENCH FAIL' $1; then echo "ERROR $2: failed on another check, $$(grep -m1 'BENCH FAIL' $1)"; status=1; \
	else echo "MISSED $2, see $1"; status=1; fi

buffer-tests-bad: buffer-tests vectors m4-vectors
	@status=0; \
	rm -rf $(BUFFER_BUILD)/early_release && mkdir -p $(BUFFER_BUILD)/early_release && cp -r rtl $(BUFFER_BUILD)/early_release/rtl \
		&& patch -s -p1 -d $(BUFFER_BUILD)/early_release/rtl < tests/cases/buffer_fault_early_release.patch || exit 1; \
	$(call buffer_run,m4:1,$(BUFFER_BUILD)/early_release/rtl,$(BUFFER_BUILD)/early_release/m4.log,early,$(BUFFER_BUILD)/vectors/1); \
	$(call bench_caught_by,$(BUFFER_BUILD)/early_release/m4.log,early release on the derivative,before its search and rescan); \
	$(call buffer_run,base:2,rtl,$(BUFFER_BUILD)/base_with_m4_vectors.log,workload,$(M4_VECTORS)); \
	$(call bench_caught_by,$(BUFFER_BUILD)/base_with_m4_vectors.log,base workload on the derivative's vectors,whose buffer it takes); \
	python3 tests/cases/deliberate_fault_estimate.py $(VECTORS)/workload $(M4_VECTORS)/workload $(BUFFER_BUILD)/estimate/workload \
		|| exit 1; \
	$(call buffer_run,base:2,rtl,$(BUFFER_BUILD)/base_with_m4_estimate.log,workload,$(BUFFER_BUILD)/estimate); \
	$(call bench_caught_by,$(BUFFER_BUILD)/base_with_m4_estimate.log,base workload with the derivative's estimate,away from the model's estimate); \
	$(BUFFER_SIM) $(M4_WITH_BASE_ID) $(RTL_INCLUDE) $(M4_RTL_FILES) $(POWER_BENCH_FILES) \
		+test=registers +seed=12 +vectors=$(M4_VECTORS) +period_ns=$(GATE_PERIOD) > $(BUFFER_BUILD)/m4_with_base_id.log 2>&1; \
	$(call bench_caught_by,$(BUFFER_BUILD)/m4_with_base_id.log,derivative expecting the base's ID,ring_out_data 4d03); \
	exit $$status
