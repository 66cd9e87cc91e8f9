SIM_BUILD ?= build/xcheck
CELL_MODELS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MODEL = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
XCHECK_SOURCES = -DFUNCTIONAL -DUNIT_DELAY= $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v \
	$(SRAM_MODEL) $(RTL_FILES) tests/reset_xcheck/reset_xcheck_tb.sv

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
