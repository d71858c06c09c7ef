# Implementation flow, synthesis through placement (make place-partition, make place-top)

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := place

FLOW_HOME ?= /opt/orfs/flow
BUILD_DIR ?= build
RTL_DIR ?= rtl
LANES ?= 6
THREADS ?= 4
CLOCK_PERIOD ?= 1250
YOSYS ?= yosys
OPENROAD ?= openroad

export FLOW_HOME BUILD_DIR RTL_DIR LANES THREADS CLOCK_PERIOD
export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen

LEVELS := partition top
DESIGN_partition := tracking_partition
DESIGN_top := tracking_engine

RTL := $(sort $(filter-out $(RTL_DIR)/clock_gate.sv,$(wildcard $(RTL_DIR)/*.sv)))
COMMON_TCL := flow/common.tcl flow/settings/kit.tcl

# Run-time copies of the compressed Liberty, which ABC cannot read
KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_LIBS := $(foreach group,AO OA SIMPLE,$(foreach vt,L R SL,$(foreach corner,SS TT FF,\
                $(BUILD_DIR)/kit/asap7sc7p5t_$(group)_$(vt)VT_$(corner)_nldm_211120.lib))) \
            $(foreach vt,L R SL,$(foreach corner,SS TT FF,\
                $(BUILD_DIR)/kit/asap7sc7p5t_INVBUF_$(vt)VT_$(corner)_nldm_220122.lib))

$(BUILD_DIR)/kit/%.lib: $(KIT_LIB_DIR)/%.lib.gz
	@mkdir -p "$$(readlink -m $(@D))"
	gunzip -c $< > $@

# The flow's own Yosys passes
YOSYS_PASSES := flow/full_adders.cc
YOSYS_PLUGIN := $(BUILD_DIR)/kit/flow_passes.so
$(YOSYS_PLUGIN): $(YOSYS_PASSES)
	@mkdir -p "$$(readlink -m $(@D))"
	yosys-config --build $@ $^

.PHONY: kit
kit: $(KIT_LIBS) $(YOSYS_PLUGIN)

# Content stamp: the file is rewritten only when the digest of the named
# files and values changes, and each stage depends on its stamp. A stage's
# thread count is one of its values, since the tools' results may follow it.
#   $(call stamp,FILES,VALUES)
define stamp
	@mkdir -p "$$(readlink -m $(@D))"
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run one stage's tool with its log; a failing tool fails make and shows the log's end.
#   $(call run,LEVEL,STAGE,COMMAND)
define run
	@mkdir -p "$$(readlink -m $(BUILD_DIR)/$(1))"/logs "$$(readlink -m $(BUILD_DIR)/$(1))"/reports
	@echo "[$(1)] $(2)"
	@start=$$SECONDS; \
	LEVEL=$(1) LEVEL_DIR=$(BUILD_DIR)/$(1) SDC_FILE=constraints/$(DESIGN_$(1)).func.sdc \
	    $(3) > $(BUILD_DIR)/$(1)/logs/$(2).log 2>&1 || { tail -n 40 $(BUILD_DIR)/$(1)/logs/$(2).log; exit 1; }; \
	echo "$(2) $$((SECONDS - start)) s" >> $(BUILD_DIR)/$(1)/reports/runtime.txt
endef

OPENROAD_RUN := $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)

# Stages of one level
#   $(call level_rules,LEVEL)
define level_rules
L_$(1) := $(BUILD_DIR)/$(1)

$$(L_$(1))/synth.stamp: flow/synth.tcl flow/clock_gate.v $(YOSYS_PASSES) $(COMMON_TCL) flow/settings/$(1).tcl $(RTL) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^),$(LANES) $(CLOCK_PERIOD))
$$(L_$(1))/synth.v: $$(L_$(1))/synth.stamp | kit
	$$(call run,$(1),synth,$(YOSYS) -c flow/synth.tcl)

$$(L_$(1))/floorplan.stamp: flow/floorplan_$(1).tcl $(COMMON_TCL) flow/settings/$(1).tcl \
        constraints/$(DESIGN_$(1)).func.sdc $$(L_$(1))/synth.v $$(VIEWS_FOR_$(1)) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^),threads $(THREADS))
$$(L_$(1))/floorplan.odb: $$(L_$(1))/floorplan.stamp
	$$(call run,$(1),floorplan,$(OPENROAD_RUN) flow/floorplan_$(1).tcl)

$$(L_$(1))/pdn.stamp: flow/pdn_$(1).tcl $(COMMON_TCL) flow/settings/$(1).tcl $$(L_$(1))/floorplan.odb FORCE
	$$(call stamp,$$(filter-out FORCE,$$^),threads $(THREADS))
$$(L_$(1))/pdn.odb: $$(L_$(1))/pdn.stamp
	$$(call run,$(1),pdn,$(OPENROAD_RUN) flow/pdn_$(1).tcl)

$$(L_$(1))/global_place.stamp: flow/global_place.tcl $(COMMON_TCL) flow/settings/$(1).tcl \
        constraints/$(DESIGN_$(1)).func.sdc $$(L_$(1))/pdn.odb FORCE
	$$(call stamp,$$(filter-out FORCE,$$^),threads $(THREADS))
$$(L_$(1))/global_place.odb: $$(L_$(1))/global_place.stamp
	$$(call run,$(1),global_place,$(OPENROAD_RUN) flow/global_place.tcl)

$$(L_$(1))/check.stamp: flow/check.tcl $(COMMON_TCL) flow/settings/$(1).tcl \
        constraints/$(DESIGN_$(1)).func.sdc $$(L_$(1))/global_place.odb FORCE
	$$(call stamp,$$(filter-out FORCE,$$^),threads $(THREADS))
$$(L_$(1))/reports/check.txt: $$(L_$(1))/check.stamp
	$$(call run,$(1),check,$(OPENROAD_RUN) flow/check.tcl)

$$(L_$(1))/place.stamp: flow/place.tcl $(COMMON_TCL) flow/settings/$(1).tcl \
        constraints/$(DESIGN_$(1)).func.sdc $$(L_$(1))/global_place.odb $$(L_$(1))/reports/check.txt FORCE
	$$(call stamp,$$(filter-out FORCE,$$^),threads $(THREADS))
$$(L_$(1))/place.odb: $$(L_$(1))/place.stamp
	$$(call run,$(1),place,$(OPENROAD_RUN) flow/place.tcl)

.PHONY: synth-$(1) floorplan-$(1) pdn-$(1) global-place-$(1) check-$(1) place-$(1) clean-$(1)
synth-$(1): $$(L_$(1))/synth.v
floorplan-$(1): $$(L_$(1))/floorplan.odb
pdn-$(1): $$(L_$(1))/pdn.odb
global-place-$(1): $$(L_$(1))/global_place.odb
check-$(1): $$(L_$(1))/reports/check.txt
place-$(1): $$(L_$(1))/place.odb
# Other work may share the level's folder: remove only the flow's own files
clean-$(1):
	rm -rf $$(L_$(1))/*.stamp $$(L_$(1))/*.odb $$(L_$(1))/synth.v $$(L_$(1))/abc.constr \
	    $$(L_$(1))/logs $$(L_$(1))/reports $$(L_$(1))/views
endef

# Views of the placed partition, each Liberty corner in a session of its own,
# in a folder of their own. The top is built on the routed partition's
# views (flow/route.mk): with both in one folder, whichever rule ran last
# won, and r21's top was balanced against a clock pin of 2,000 fF.
VIEW_CORNERS := ss tt ff
PARTITION_VIEWS := $(BUILD_DIR)/partition/views_place/tracking_partition.lef \
                   $(foreach corner,$(VIEW_CORNERS),$(BUILD_DIR)/partition/views_place/tracking_partition_$(corner).lib)
VIEWS_FOR_top := $(BUILD_DIR)/partition/views/final.done

$(BUILD_DIR)/partition/views.stamp: flow/views_partition.tcl $(COMMON_TCL) flow/settings/partition.tcl \
        constraints/tracking_partition.func.sdc $(BUILD_DIR)/partition/place.odb FORCE
	$(call stamp,$(filter-out FORCE,$^),threads $(THREADS))
$(BUILD_DIR)/partition/views_place/tracking_partition.lef: $(BUILD_DIR)/partition/views.stamp
	$(call run,partition,views_lef,VIEW_CORNER=lef $(OPENROAD_RUN) flow/views_partition.tcl)
$(BUILD_DIR)/partition/views_place/tracking_partition_%.lib: $(BUILD_DIR)/partition/views.stamp
	$(call run,partition,views_$*,VIEW_CORNER=$* $(OPENROAD_RUN) flow/views_partition.tcl)

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))
# Global placement sources the station and spare scripts; the gate reads the spares' name pattern
$(foreach level,$(LEVELS),$(eval $(BUILD_DIR)/$(level)/global_place.stamp: flow/stations.tcl flow/station_box.tcl \
    flow/spares.tcl flow/spare_plan.tcl))
$(foreach level,$(LEVELS),$(eval $(BUILD_DIR)/$(level)/check.stamp: flow/spare_plan.tcl))

.PHONY: views-partition place synth clean FORCE
views-partition: $(PARTITION_VIEWS)
synth: $(foreach level,$(LEVELS),synth-$(level))
place: place-partition views-partition
clean: $(foreach level,$(LEVELS),clean-$(level))
FORCE:

include flow/route.mk
include tests.mk
include checks/checks.mk
include tests/scan/scan.mk
include checks/flat.mk
include flow/scan.mk
include flow/handoff.mk
include flow/signoff.mk
include flow/digest.mk
include checks/area_report.mk
include checks/proofs.mk
