# Full sign-off (make signoff): every level rebuilt to GDS, sign-off's runs of
# both levels, the hand-off views and the project's own checks. It takes hours
# and runs outside CI. Each step runs even if an earlier one failed, and the
# verdicts are listed at the end; any failure fails the target. Both sign-off
# runs record their figures in runs/signoff.csv.
#
# Three phases, so that the cores stay busy without two makes ever sharing a
# stage: the partition to GDS with the top's synthesis beside it in one make;
# then the partition's sign-off run beside the top's build (sign-off reads
# finished files and runs no stage); then the top's sign-off run beside the
# hand-off and the own checks, which run at THREADS. The partition's sign-off
# run beside the top's 8-thread routing takes 6 cores, the top's 10. Flat
# timing compares itself with both sign-off reports, and a sign-off run
# empties its folder while it runs, so flat timing comes last.

SIGNOFF_CORES_BESIDE ?= 6
SIGNOFF_CORES_TOP ?= 10
SIGNOFF_CHECKS_LAST := flat-timing
SIGNOFF_CHECKS := \
    handoff reset-four-state scan-chains scan-chains-fault scan-shift-partition scan-shift-top scan-shift-fault \
    flat-timing-fault layout-targets-partition layout-targets-top layout-targets-fault bus-plan bus-plan-fault \
    spare-report views-corners views-corners-fault-session

.PHONY: signoff signoff-partition signoff-top
signoff:
	@mkdir -p "$$(readlink -m $(BUILD_DIR))"
	@rm -f $(BUILD_DIR)/signoff_verdicts.txt $(BUILD_DIR)/signoff_beside.txt
	@step() { name=$$1; shift; \
	    if $(MAKE) --no-print-directory "$$@"; then verdict=PASS; else verdict=FAIL; fi; \
	    echo "$$verdict $$name" | tee -a $(BUILD_DIR)/signoff_verdicts.txt; }; \
	beside() { name=$$1; shift; \
	    { if $(MAKE) --no-print-directory "$$@" > $(BUILD_DIR)/$$name.out 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	      echo "$$verdict $$name" >> $(BUILD_DIR)/signoff_beside.txt; } & }; \
	step final-partition -j2 final-partition synth-top; \
	step views-final-partition views-final-partition; \
	beside signoff-partition signoff-partition SIGNOFF_CORES=$(SIGNOFF_CORES_BESIDE); \
	step final-top final-top; \
	step bumps-top bumps-top; \
	wait; \
	beside signoff-top signoff-top SIGNOFF_CORES=$(SIGNOFF_CORES_TOP); \
	for check in $(SIGNOFF_CHECKS); do step $$check $$check; done; \
	wait; \
	for check in $(SIGNOFF_CHECKS_LAST); do step $$check $$check; done; \
	cat $(BUILD_DIR)/signoff_beside.txt >> $(BUILD_DIR)/signoff_verdicts.txt
	@echo "make signoff verdicts:"; cat $(BUILD_DIR)/signoff_verdicts.txt
	@test $$(grep -c '^PASS' $(BUILD_DIR)/signoff_verdicts.txt) -eq $$(( $(words $(SIGNOFF_CHECKS) $(SIGNOFF_CHECKS_LAST)) + 6 ))
	@! grep -q '^FAIL' $(BUILD_DIR)/signoff_verdicts.txt

signoff-partition:
	$(SIGNOFF) run signoff/tracking_partition.toml --record -j $(SIGNOFF_CORES) | tee $(BUILD_DIR)/signoff_partition.log
	grep -q '^SIGNOFF PASS' $(BUILD_DIR)/signoff_partition.log

signoff-top:
	$(SIGNOFF) run signoff/tracking_engine.toml --record -j $(SIGNOFF_CORES) | tee $(BUILD_DIR)/signoff_top.log
	grep -q '^SIGNOFF PASS' $(BUILD_DIR)/signoff_top.log
