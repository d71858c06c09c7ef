# Scan insertion's own stamps and checks. Included from the Makefile after flow/route.mk.

# The scan scripts are part of the stages that source them
$(foreach level,$(LEVELS),$(eval $(BUILD_DIR)/$(level)/floorplan.stamp: flow/scan_swap.tcl))
$(foreach level,$(LEVELS),$(eval $(BUILD_DIR)/$(level)/global_place.stamp: flow/scan_stitch.tcl))

# Chains traced in the placed database, then in a copy with one chain cut,
# which must fail. CI traces them after global placement, where they are stitched.
SCAN_LEVEL ?= partition
SCAN_STAGE ?= place
SCAN_CHECK_OUT := $(BUILD_DIR)/checks/scan

.PHONY: scan-chains scan-chains-fault
scan-chains: $(BUILD_DIR)/$(SCAN_LEVEL)/$(SCAN_STAGE).odb
	LEVEL=$(SCAN_LEVEL) DB=$< $(OPENROAD_RUN) checks/scan_chains.tcl

scan-chains-fault: $(BUILD_DIR)/$(SCAN_LEVEL)/$(SCAN_STAGE).odb
	@mkdir -p $(SCAN_CHECK_OUT)
	DB=$< OUT=$(SCAN_CHECK_OUT)/broken_$(SCAN_LEVEL)_$(SCAN_STAGE).odb $(OPENROAD_RUN) checks/faults/break_scan_chain.tcl \
	    > $(SCAN_CHECK_OUT)/break_$(SCAN_LEVEL)_$(SCAN_STAGE).log 2>&1
	@if LEVEL=$(SCAN_LEVEL) DB=$(SCAN_CHECK_OUT)/broken_$(SCAN_LEVEL)_$(SCAN_STAGE).odb $(OPENROAD_RUN) checks/scan_chains.tcl \
	    > $(SCAN_CHECK_OUT)/broken_$(SCAN_LEVEL)_$(SCAN_STAGE)_check.log 2>&1; then \
	    echo "scan chain check passed a cut chain"; exit 1; fi
	@for item in chain_ unchained_flops end_lockups; do \
	    grep -q "^FAIL $$item" $(SCAN_CHECK_OUT)/broken_$(SCAN_LEVEL)_$(SCAN_STAGE)_check.log || \
	    { echo "no failure of $$item on the cut chain"; exit 1; }; done
	@echo "scan chain check fails on the cut chain, as it must"
