# Flat timing of the top with its partitions (make flat-timing, make flat-timing-fault)

STA ?= sta
FLAT_THREADS ?= 4
FLAT_DIR := $(BUILD_DIR)/flat
FLAT_PARTITION_NETLIST ?= $(BUILD_DIR)/partition/final.v
FLAT_PARTITION_SPEF ?= $(BUILD_DIR)/partition/final.spef
FLAT_TOP_NETLIST ?= $(BUILD_DIR)/top/final.v
FLAT_TOP_SPEF ?= $(BUILD_DIR)/top/final.spef
# Developer setting: 1 times the design without the top's parasitics, and the result is never a pass
FLAT_SKIP_TOP_SPEF ?= 0
# Sign-off reports of the levels, for the comparison table
FLAT_TOP_REPORT ?= $(BUILD_DIR)/signoff/tracking_engine/report.json
FLAT_PARTITION_REPORT ?= $(BUILD_DIR)/signoff/tracking_partition/report.json

FLAT_ENV := FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) FLAT_PARTITION_SPEF=$(FLAT_PARTITION_SPEF) \
            FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_SKIP_TOP_SPEF=$(FLAT_SKIP_TOP_SPEF) \
            FLAT_TOP_REPORT=$(FLAT_TOP_REPORT) FLAT_PARTITION_REPORT=$(FLAT_PARTITION_REPORT)
FLAT_STA := $(STA) -no_init -no_splash -exit -threads $(FLAT_THREADS) checks/flat_timing.tcl

# One session with its log and exit status; the summary judges both.
#   $(call flat_session,FOLDER,MODE,CORNER,SETTINGS)
define flat_session
mkdir -p $(1)/$(2).$(3); \
status=0; \
$(FLAT_ENV) FLAT_DIR=$(1) FLAT_MODE=$(2) FLAT_CORNER=$(3) $(4) $(FLAT_STA) > $(1)/$(2).$(3)/session.log 2>&1 || status=$$?; \
echo $$status > $(1)/$(2).$(3)/status
endef

# Four sessions, both corners of a mode at a time, then the summary
.PHONY: flat-timing flat-timing-fault
flat-timing: kit
	@mkdir -p "$$(readlink -m $(FLAT_DIR))"
	@rm -rf $(FLAT_DIR)/func.ss $(FLAT_DIR)/func.ff $(FLAT_DIR)/scan_shift.ss $(FLAT_DIR)/scan_shift.ff $(FLAT_DIR)/summary.txt
	@for mode in func scan_shift; do \
	    echo "[flat] $$mode at ss and ff"; \
	    for corner in ss ff; do \
	        ( $(call flat_session,$(FLAT_DIR),$$mode,$$corner) ) & \
	    done; \
	    wait; \
	done
	@FLAT_DIR=$(FLAT_DIR) FLAT_STEP=summary $(FLAT_ENV) $(FLAT_STA)

# The same session without the parasitics of u_partition_2 must fail on its unannotated nets
FLAT_FAULT_DIR := $(FLAT_DIR)/fault
flat-timing-fault: kit
	@mkdir -p "$$(readlink -m $(FLAT_DIR))"
	@rm -rf $(FLAT_FAULT_DIR)
	@echo "[flat] func at ss without the parasitics of u_partition_2"
	@$(call flat_session,$(FLAT_FAULT_DIR),func,ss,FLAT_SPEF_INSTANCES="u_partition_0 u_partition_1 u_partition_3")
	@if [ "$$(cat $(FLAT_FAULT_DIR)/func.ss/status)" = 0 ]; then \
	    echo "flat timing passed a design with a partition's parasitics left out"; exit 1; fi
	@grep -qx 'unannotated_common u_partition_2' $(FLAT_FAULT_DIR)/func.ss/result.txt || { \
	    echo "flat timing failed, but not on the missing parasitics of u_partition_2:"; \
	    grep '^failure' $(FLAT_FAULT_DIR)/func.ss/result.txt || tail -n 20 $(FLAT_FAULT_DIR)/func.ss/session.log; exit 1; }
	@echo "flat timing fails without the parasitics of u_partition_2, as it must"
