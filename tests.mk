# Checks run by CI (make ci) and their parts

SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
CI_JOBS ?= 4
CHECK_OUT := $(BUILD_DIR)/checks

.PHONY: ci ci-groups lock function-partition function-top cases-check floorplan-targets floorplan-targets-fault \
    scan-chains-placed early-partition early-top

# The quick checks go first. The other groups share nothing but flow stages, so
# they run side by side, and the function groups, which need only the sources,
# overlap the partition's synthesis and global placement. That chain, ending in
# early-partition, is the longest, so it is listed first.
ci: lock cases-check
	$(MAKE) --no-print-directory -j $(CI_JOBS) --output-sync=target ci-groups

ci-groups: early-partition function-top function-partition check-partition floorplan-targets \
    floorplan-targets-fault scan-chains-placed spare-report-placed spare-report-fault check-fault \
    early-top reset-four-state proofs proofs-fault

lock:
	$(SIGNOFF) lock

# Bench, coverage, design rules and mutants on RTL, one output folder each
function-top:
	$(SIGNOFF) run signoff/tracking_engine.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	    --out $(BUILD_DIR)/signoff/ci-function-top

function-partition:
	$(SIGNOFF) run signoff/tracking_partition.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	    --out $(BUILD_DIR)/signoff/ci-function-partition

# The committed cases equal what their generator writes
cases-check:
	rm -rf $(CHECK_OUT)/cases
	python3 model/make_cases.py --lanes $(LANES) --out $(CHECK_OUT)/cases
	diff -r tests/cases $(CHECK_OUT)/cases

# Floorplan and scan targets on the globally placed partition, then on a
# deliberately broken copy, which must fail
floorplan-targets: $(BUILD_DIR)/partition/global_place.odb
	LEVEL=partition DB=$< SETTINGS=flow/settings/partition.tcl \
	    $(OPENROAD_RUN) checks/floorplan_targets.tcl

floorplan-targets-fault: $(BUILD_DIR)/partition/global_place.odb
	@mkdir -p $(CHECK_OUT)
	DB=$< OUT=$(CHECK_OUT)/misplaced.odb $(OPENROAD_RUN) checks/faults/misplace_partition.tcl > $(CHECK_OUT)/misplace.log 2>&1
	@if LEVEL=partition DB=$(CHECK_OUT)/misplaced.odb SETTINGS=flow/settings/partition.tcl \
	    $(OPENROAD_RUN) checks/floorplan_targets.tcl > $(CHECK_OUT)/misplaced_check.log 2>&1; then \
	    echo "floorplan target check passed a broken floorplan"; exit 1; fi
	@for item in macro_orientation pin_pairs reserved_tracks; do \
	    grep -q "FAIL $$item" $(CHECK_OUT)/misplaced_check.log || { echo "no failure of $$item on the broken floorplan"; exit 1; }; done
	@echo "floorplan target check fails on the broken floorplan, as it must"

scan-chains-placed: $(BUILD_DIR)/partition/global_place.odb
	$(MAKE) --no-print-directory scan-chains scan-chains-fault SCAN_LEVEL=partition SCAN_STAGE=global_place

# Constraints and taps before routing: the placed partition, the top's netlist
early-partition: $(BUILD_DIR)/partition/global_place.odb
	$(SIGNOFF) run signoff/tracking_partition.toml --early $< -j $(SIGNOFF_CORES)

early-top: $(BUILD_DIR)/top/synth.v
	$(SIGNOFF) run signoff/tracking_engine.toml --early $< -j $(SIGNOFF_CORES)

include tests/reset/reset.mk
