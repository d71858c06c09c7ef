# Four-state reset simulation in Icarus (make signoff, not CI); +no_reset must fail

RESET_SIM_OUT := $(BUILD_DIR)/reset_sim
RESET_SIM_SOURCES := tests/reset/icg_model.v tests/reset/prefix_adder_model.v \
    $(filter-out $(RTL_DIR)/parallel_prefix_adder.sv,$(wildcard $(RTL_DIR)/*.sv)) \
    $(wildcard $(RTL_DIR)/models/*.sv) tests/reset/reset_four_state_tb.sv

# Icarus has no concurrent assertions, so the RTL's are left out
.PHONY: reset-four-state
reset-four-state:
	@mkdir -p "$$(readlink -m $(RESET_SIM_OUT))"
	timeout 600 iverilog -g2012 -gno-assertions -o $(RESET_SIM_OUT)/tb.vvp -s reset_four_state_tb \
	    $(RESET_SIM_SOURCES) > $(RESET_SIM_OUT)/compile.log 2>&1 || { cat $(RESET_SIM_OUT)/compile.log; exit 1; }
	timeout 600 vvp -n $(RESET_SIM_OUT)/tb.vvp | tee $(RESET_SIM_OUT)/run.log
	grep -q "RESET FOUR-STATE PASS" $(RESET_SIM_OUT)/run.log
	timeout 600 vvp -n $(RESET_SIM_OUT)/tb.vvp +no_reset | tee $(RESET_SIM_OUT)/no_reset.log
	grep -q "RESET FOUR-STATE FAIL" $(RESET_SIM_OUT)/no_reset.log
