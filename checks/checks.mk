# Layout targets and the bus plan on the routed databases, and broken copies that must fail.
# The targets read the databases as they are and never run the flow.

PARTITION_DB ?= $(BUILD_DIR)/partition/final.odb
PARTITION_ABSTRACT ?= $(BUILD_DIR)/partition/views/tracking_partition.lef
TOP_DB ?= $(BUILD_DIR)/top/final.odb
LAYOUT_OUT := $(BUILD_DIR)/checks/layout

.PHONY: layout-targets-partition layout-targets-top layout-targets-fault bus-plan bus-plan-fault

# The top's run also judges the SLVT share over the die, from the cell
# counts that the partition's run leaves behind.
layout-targets-partition:
	@mkdir -p $(LAYOUT_OUT)
	LEVEL=partition DB=$(PARTITION_DB) ABSTRACT=$(PARTITION_ABSTRACT) COUNTS=$(LAYOUT_OUT)/partition.counts \
	    $(OPENROAD_RUN) checks/layout_targets.tcl

layout-targets-top:
	@mkdir -p $(LAYOUT_OUT)
	LEVEL=top DB=$(TOP_DB) COUNTS=$(LAYOUT_OUT)/top.counts PARTITION_COUNTS=$(LAYOUT_OUT)/partition.counts \
	    $(OPENROAD_RUN) checks/layout_targets.tcl

layout-targets-fault:
	@mkdir -p $(LAYOUT_OUT)/faults
	DB=$(PARTITION_DB) OUT=$(LAYOUT_OUT)/faults/partition.odb \
	    ABSTRACT=$(PARTITION_ABSTRACT) OUT_ABSTRACT=$(LAYOUT_OUT)/faults/partition.lef \
	    $(OPENROAD_RUN) checks/faults/break_partition_layout.tcl > $(LAYOUT_OUT)/faults/break_partition.log 2>&1
	DB=$(TOP_DB) OUT=$(LAYOUT_OUT)/faults/top.odb \
	    $(OPENROAD_RUN) checks/faults/break_top_layout.tcl > $(LAYOUT_OUT)/faults/break_top.log 2>&1
	@if LEVEL=partition DB=$(LAYOUT_OUT)/faults/partition.odb ABSTRACT=$(LAYOUT_OUT)/faults/partition.lef \
	    COUNTS=$(LAYOUT_OUT)/faults/partition.counts \
	    $(OPENROAD_RUN) checks/layout_targets.tcl > $(LAYOUT_OUT)/faults/partition_check.log 2>&1; then \
	    echo "layout target check passed a broken partition"; exit 1; fi
	@for item in slvt_share utilization signal_layers supply_layers reserved_tracks_routed reserved_tracks_abstract; do \
	    grep -q "^FAIL $$item:" $(LAYOUT_OUT)/faults/partition_check.log || { echo "no failure of $$item on the broken partition"; exit 1; }; done
	@if LEVEL=top DB=$(LAYOUT_OUT)/faults/top.odb PARTITION_COUNTS=$(LAYOUT_OUT)/faults/partition.counts \
	    $(OPENROAD_RUN) checks/layout_targets.tcl > $(LAYOUT_OUT)/faults/top_check.log 2>&1; then \
	    echo "layout target check passed a broken top"; exit 1; fi
	@for item in slvt_share slvt_share_die signal_layers supply_only_layers partition_row partition_orientation \
	        partition_mirror channel/0-1 pin_sides reserved_tracks_top; do \
	    grep -q "^FAIL $$item:" $(LAYOUT_OUT)/faults/top_check.log || { echo "no failure of $$item on the broken top"; exit 1; }; done
	@echo "layout target check fails on the broken partition and top, as it must"

# Both levels are reported even when the first fails
bus-plan:
	@status=0; \
	LEVEL=partition DB=$(PARTITION_DB) $(OPENROAD_RUN) checks/bus_plan.tcl || status=1; \
	LEVEL=top DB=$(TOP_DB) $(OPENROAD_RUN) checks/bus_plan.tcl || status=1; \
	exit $$status

bus-plan-fault:
	@mkdir -p $(LAYOUT_OUT)/faults
	LEVEL=partition DB=$(PARTITION_DB) OUT=$(LAYOUT_OUT)/faults/bus_partition.odb \
	    $(OPENROAD_RUN) checks/faults/break_bus_plan.tcl > $(LAYOUT_OUT)/faults/break_bus_partition.log 2>&1
	LEVEL=top DB=$(TOP_DB) OUT=$(LAYOUT_OUT)/faults/bus_top.odb \
	    $(OPENROAD_RUN) checks/faults/break_bus_plan.tcl > $(LAYOUT_OUT)/faults/break_bus_top.log 2>&1
	@if LEVEL=partition DB=$(LAYOUT_OUT)/faults/bus_partition.odb \
	    $(OPENROAD_RUN) checks/bus_plan.tcl > $(LAYOUT_OUT)/faults/bus_partition_check.log 2>&1; then \
	    echo "bus plan check passed a broken partition"; exit 1; fi
	@for item in station/records_output pins/records_forwarded pins/layer pins/pairs; do \
	    grep -q "^FAIL $$item:" $(LAYOUT_OUT)/faults/bus_partition_check.log || { echo "no failure of $$item on the broken partition"; exit 1; }; done
	@if LEVEL=top DB=$(LAYOUT_OUT)/faults/bus_top.odb \
	    $(OPENROAD_RUN) checks/bus_plan.tcl > $(LAYOUT_OUT)/faults/bus_top_check.log 2>&1; then \
	    echo "bus plan check passed a broken top"; exit 1; fi
	@for item in station/configuration crossings/direct crossings/layers; do \
	    grep -q "^FAIL $$item:" $(LAYOUT_OUT)/faults/bus_top_check.log || { echo "no failure of $$item on the broken top"; exit 1; }; done
	@echo "bus plan check fails on the broken partition and top, as it must"

# Spare groups against the plan (doc/plan.rst, Spare cells), on the routed
# databases, on the placed partition (CI), and on a placed copy with one
# group removed, which must fail
SPARE_OUT := $(BUILD_DIR)/checks/spares
SPARE_FAULT_GROUP ?= spare_g010

.PHONY: spare-report spare-report-partition spare-report-top spare-report-placed spare-report-fault check-fault

# Both levels are reported even when the first fails
spare-report:
	@mkdir -p $(SPARE_OUT)
	@status=0; \
	$(MAKE) --no-print-directory spare-report-partition || status=1; \
	$(MAKE) --no-print-directory spare-report-top || status=1; \
	exit $$status

spare-report-partition:
	@mkdir -p $(SPARE_OUT)
	LEVEL=partition DB=$(PARTITION_DB) RECORD=$(BUILD_DIR)/partition/spares.txt REPORT=$(SPARE_OUT)/partition.txt \
	    $(OPENROAD_RUN) checks/spares.tcl

spare-report-top:
	@mkdir -p $(SPARE_OUT)
	LEVEL=top DB=$(TOP_DB) RECORD=$(BUILD_DIR)/top/spares.txt REPORT=$(SPARE_OUT)/top.txt \
	    $(OPENROAD_RUN) checks/spares.tcl

spare-report-placed: $(BUILD_DIR)/partition/global_place.odb
	@mkdir -p $(SPARE_OUT)
	LEVEL=partition DB=$< RECORD=$(BUILD_DIR)/partition/spares.txt REPORT=$(SPARE_OUT)/partition_placed.txt \
	    $(OPENROAD_RUN) checks/spares.tcl

spare-report-fault: $(BUILD_DIR)/partition/global_place.odb
	@mkdir -p $(SPARE_OUT)/faults
	DB=$< OUT=$(SPARE_OUT)/faults/partition.odb GROUP=$(SPARE_FAULT_GROUP) \
	    $(OPENROAD_RUN) checks/faults/remove_spare_group.tcl > $(SPARE_OUT)/faults/remove.log 2>&1
	@if LEVEL=partition DB=$(SPARE_OUT)/faults/partition.odb RECORD=$(BUILD_DIR)/partition/spares.txt \
	    REPORT=$(SPARE_OUT)/faults/partition.txt \
	    $(OPENROAD_RUN) checks/spares.tcl > $(SPARE_OUT)/faults/check.log 2>&1; then \
	    echo "spare check passed a partition without $(SPARE_FAULT_GROUP)"; exit 1; fi
	@for item in groups_recorded groups_complete groups_unmoved; do \
	    grep -q "^FAIL $$item:" $(SPARE_OUT)/faults/check.log || { echo "no failure of $$item without $(SPARE_FAULT_GROUP)"; exit 1; }; done
	@echo "spare check fails on the partition without $(SPARE_FAULT_GROUP), as it must"

# The gate after global placement on a copy of the placed partition with one
# ordinary register's clock cut: it must list that pin as the one unclocked
# register pin, while the spare flops' tied clock pins stay exempt
check-fault: $(BUILD_DIR)/partition/global_place.odb
	@mkdir -p $(SPARE_OUT)/faults
	DB=$< OUT=$(SPARE_OUT)/faults/unclocked.odb NAME_FILE=$(SPARE_OUT)/faults/unclocked.txt \
	    $(OPENROAD_RUN) checks/faults/cut_register_clock.tcl > $(SPARE_OUT)/faults/cut.log 2>&1
	@if LEVEL=partition LEVEL_DIR=$(BUILD_DIR)/partition SDC_FILE=constraints/tracking_partition.func.sdc \
	    CHECK_DB=$(SPARE_OUT)/faults/unclocked.odb CHECK_REPORT=$(SPARE_OUT)/faults/unclocked_check.txt \
	    $(OPENROAD_RUN) flow/check.tcl > $(SPARE_OUT)/faults/unclocked_check.log 2>&1; then \
	    echo "the gate after global placement passed a register without a clock"; exit 1; fi
	@grep -qx "check_setup: 1 unclocked register/latch pins" $(SPARE_OUT)/faults/unclocked_check.txt && \
	    grep -qxF "check_setup:   $$(cat $(SPARE_OUT)/faults/unclocked.txt)" $(SPARE_OUT)/faults/unclocked_check.txt && \
	    grep -q "^[0-9]* problems ([1-9][0-9]* spare flop clock pins exempt" $(SPARE_OUT)/faults/unclocked_check.txt && \
	    ! grep -q "spare_g" $(SPARE_OUT)/faults/unclocked_check.txt || \
	    { echo "the gate did not fail on the cut register alone:"; head -5 $(SPARE_OUT)/faults/unclocked_check.txt; exit 1; }
	@echo "the gate fails on $$(cat $(SPARE_OUT)/faults/unclocked.txt) alone, as it must"

# Corner order of both levels' Liberty views (checks/views_corners.py): each
# delay arc faster at FF than at TT than at SS, as views written one corner a
# session give; and a copy whose fast view is the slow one, which must fail
VIEWS_OUT := $(BUILD_DIR)/checks/views
VIEWS_DIR_PARTITION ?= $(BUILD_DIR)/partition/views
VIEWS_DIR_TOP ?= $(BUILD_DIR)/top/views
views_corners_args = --level $(1) $(foreach corner,ss tt ff,--$(corner) $(2)/$(3)_$(corner).lib)
views_latency_args = $(foreach corner,ss tt ff,--latency-$(corner) $(1)/$(2)_$(corner).latency)

.PHONY: views-corners views-corners-fault views-corners-fault-session
views-corners:
	@status=0; \
	$(PYTHON_EXE) checks/views_corners.py $(call views_corners_args,partition,$(VIEWS_DIR_PARTITION),tracking_partition) \
	    $(call views_latency_args,$(VIEWS_DIR_PARTITION),tracking_partition) || status=1; \
	$(PYTHON_EXE) checks/views_corners.py $(call views_corners_args,top,$(VIEWS_DIR_TOP),tracking_engine) || status=1; \
	exit $$status

views-corners-fault:
	@mkdir -p $(VIEWS_OUT)/faults
	cp $(VIEWS_DIR_PARTITION)/tracking_partition_ss.lib $(VIEWS_OUT)/faults/tracking_partition_ss.lib
	cp $(VIEWS_DIR_PARTITION)/tracking_partition_tt.lib $(VIEWS_OUT)/faults/tracking_partition_tt.lib
	cp $(VIEWS_DIR_PARTITION)/tracking_partition_ss.lib $(VIEWS_OUT)/faults/tracking_partition_ff.lib
	@if $(PYTHON_EXE) checks/views_corners.py $(call views_corners_args,partition,$(VIEWS_OUT)/faults,tracking_partition) \
	    > $(VIEWS_OUT)/faults/check.log 2>&1; then \
	    echo "the views check passed a fast view that holds the slow corner's delays"; exit 1; fi
	@grep -q "^FAIL views_corners/partition/order:" $(VIEWS_OUT)/faults/check.log || \
	    { echo "no failure of the corner order on the slow copy:"; cat $(VIEWS_OUT)/faults/check.log; exit 1; }
	@echo "the views check fails on a fast view that holds the slow corner's delays, as it must"

# The same check on an FF view written with all three corners loaded in one
# session (about two minutes of OpenROAD)
views-corners-fault-session:
	@mkdir -p $(VIEWS_OUT)/faults_session
	cp $(VIEWS_DIR_PARTITION)/tracking_partition_ss.lib $(VIEWS_DIR_PARTITION)/tracking_partition_tt.lib \
	    $(VIEWS_OUT)/faults_session/
	LEVEL=partition LEVEL_DIR=$(BUILD_DIR)/partition SDC_FILE=constraints/tracking_partition.func.sdc \
	    OUT=$(VIEWS_OUT)/faults_session $(OPENROAD_RUN) checks/faults/views_several_corners.tcl \
	    > $(VIEWS_OUT)/faults_session/write.log 2>&1
	@if $(PYTHON_EXE) checks/views_corners.py \
	    $(call views_corners_args,partition,$(VIEWS_OUT)/faults_session,tracking_partition) \
	    > $(VIEWS_OUT)/faults_session/check.log 2>&1; then \
	    echo "the views check passed an FF view written with three corners loaded:"; \
	    cat $(VIEWS_OUT)/faults_session/check.log; exit 1; fi
	@grep -q "^FAIL views_corners/partition/order:" $(VIEWS_OUT)/faults_session/check.log || \
	    { echo "no failure of the corner order:"; cat $(VIEWS_OUT)/faults_session/check.log; exit 1; }
	@cat $(VIEWS_OUT)/faults_session/check.log
	@echo "the views check fails on an FF view written with three corners loaded, as it must"
