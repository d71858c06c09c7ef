# Scan shift simulation of a level's final netlist in Verilator

FLOW_HOME ?= /opt/orfs/flow
BUILD_DIR ?= build
RTL_DIR ?= rtl
THREADS ?= 4
YOSYS ?= yosys
VERILATOR ?= verilator
PYTHON_EXE ?= python3
SCAN_SEEDS ?= 1 2

SCAN_OUT := $(BUILD_DIR)/scan_sim
SCAN_KIT := $(FLOW_HOME)/platforms/asap7

# Cell models: the kit's Liberty as Yosys reads it, one corner, since the function is the same at all
SCAN_LIBS := $(foreach vt,L R SL,\
    $(foreach group,AO OA SIMPLE,$(SCAN_KIT)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_TT_nldm_211120.lib.gz) \
    $(SCAN_KIT)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)VT_TT_nldm_220122.lib.gz \
    $(SCAN_KIT)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_TT_nldm_220123.lib)
SCAN_CELL_LEFS := $(foreach vt,L R SL,$(SCAN_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SCAN_CELLS := $(SCAN_OUT)/cells/kit_cells.v $(SCAN_OUT)/cells/physical_cells.v
SCAN_MODELS := tests/scan/cell_models.v $(SCAN_CELLS) $(wildcard $(RTL_DIR)/models/*.sv)

# The clock gates are described by a state table only, so read_liberty skips
# them and tests/scan/cell_models.v supplies ICGx1.
$(SCAN_OUT)/cells/kit_cells.v: $(SCAN_LIBS)
	@mkdir -p "$$(readlink -m $(@D))"
	TMPDIR=/tmp $(YOSYS) -q -l $(@D)/kit_cells.log \
	    -p '$(foreach lib,$^,read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@'

# Fill, decap and tap cells have no function: empty modules
$(SCAN_OUT)/cells/physical_cells.v: $(SCAN_CELL_LEFS)
	@mkdir -p "$$(readlink -m $(@D))"
	awk '/^MACRO/ {name = $$2} /^ *CLASS CORE (SPACER|WELLTAP)/ {print "module " name " ();\nendmodule"}' $^ > $@

# Verilator model of a netlist in its own folder. The C++ is compiled without
# optimization, which cuts the build of a level from minutes to seconds; the
# shift run itself is short.
#   $(call scan_model,RUN,NETLISTS)
define scan_model
	@mkdir -p "$$(readlink -m $(SCAN_OUT)/$(1))"
	$(PYTHON_EXE) tests/scan/scan_harness.py $(firstword $(2)) --out $(SCAN_OUT)/$(1)/scan_harness.sv
	@echo "[scan] verilate $(2)"
	@$(VERILATOR) --cc --exe --build -j $(THREADS) --top-module scan_harness --x-initial unique \
	    -Wno-fatal -Wno-lint -Wno-style -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" -Mdir $(SCAN_OUT)/$(1)/obj -o scan_bench \
	    $(SCAN_OUT)/$(1)/scan_harness.sv $(SCAN_MODELS) $(2) tests/scan/scan_bench.cpp \
	    > $(SCAN_OUT)/$(1)/verilate.log 2>&1 || { tail -n 40 $(SCAN_OUT)/$(1)/verilate.log; exit 1; }
endef

# Shift through every chain of the model, with the level's chain file first
#   $(call scan_check,RUN,NETLISTS,CHAIN_FILES)
scan_check = $(PYTHON_EXE) tests/scan/scan_shift.py --bench $(SCAN_OUT)/$(1)/obj/scan_bench \
    --netlist $(2) --chains $(3) --seeds $(SCAN_SEEDS) --work $(SCAN_OUT)/$(1) --label $(1)

.PHONY: scan-shift-partition scan-shift-top scan-shift-fault scan-cells
scan-cells: $(SCAN_CELLS)

# NETLIST lists the level's netlist first, CHAINS its chain file first

scan-shift-partition: NETLIST ?= $(BUILD_DIR)/partition/final.v
scan-shift-partition: CHAINS ?= $(BUILD_DIR)/partition/scan_chains.tsv
scan-shift-partition: $(SCAN_CELLS)
	$(call scan_model,partition,$(NETLIST))
	$(call scan_check,partition,$(NETLIST),$(CHAINS))

# The top instantiates the partition's netlist four times
scan-shift-top: NETLIST ?= $(BUILD_DIR)/top/final.v $(BUILD_DIR)/partition/final.v
scan-shift-top: CHAINS ?= $(BUILD_DIR)/top/scan_chains.tsv $(BUILD_DIR)/partition/scan_chains.tsv
scan-shift-top: $(SCAN_CELLS)
	$(call scan_model,top,$(NETLIST))
	$(call scan_check,top,$(NETLIST),$(CHAINS))

# A copy of the first netlist with the SI pins of two flops in different
# chains swapped. Both chains must fail and the run must fail.
scan-shift-fault: NETLIST ?= $(BUILD_DIR)/partition/final.v
scan-shift-fault: CHAINS ?= $(BUILD_DIR)/partition/scan_chains.tsv
scan-shift-fault: $(SCAN_CELLS)
	@mkdir -p "$$(readlink -m $(SCAN_OUT)/fault)"
	$(PYTHON_EXE) tests/scan/scan_fault.py --netlist $(firstword $(NETLIST)) --chains $(firstword $(CHAINS)) \
	    --out $(SCAN_OUT)/fault/faulty.v --broken $(SCAN_OUT)/fault/broken_chains.txt
	$(call scan_model,fault,$(SCAN_OUT)/fault/faulty.v $(wordlist 2,2,$(NETLIST)))
	@if $(call scan_check,fault,$(SCAN_OUT)/fault/faulty.v,$(CHAINS)); then \
	    echo "the shift check passed a netlist with swapped scan inputs"; exit 1; fi
	@for chain in $$(cat $(SCAN_OUT)/fault/broken_chains.txt); do \
	    grep -q "^chain $$chain: .*FAIL" $(SCAN_OUT)/fault/shift.log || { echo "chain $$chain was not caught"; exit 1; }; done
	@echo "the shift check fails on the broken netlist, as it must"
