# Implementation flow past placement: clock tree, global and detailed routing,
# fill, final database and GDS (make final-partition, make final-top).
# Included from the Makefile after the placement stages.

ROUTE_THREADS ?= 8
PYTHON_EXE ?= python3
OPENROAD_ROUTE := THREADS=$(ROUTE_THREADS) $(OPENROAD) -no_init -no_splash -exit -threads $(ROUTE_THREADS)

KIT_DIR := $(FLOW_HOME)/platforms/asap7
STREAM_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
               $(foreach vt,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(foreach macro,fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64,$(KIT_DIR)/lef/$(macro).lef)
STREAM_GDS := $(foreach vt,L R SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# The kit ships no layout for the memories, so they stay black boxes
STREAM_BLACK_BOXES := fakeram_.*|fakeregfile_.*
STREAM_EXTRA_partition :=
STREAM_EXTRA_top := --lef $(BUILD_DIR)/partition/views/tracking_partition.lef \
                    --block tracking_partition=$(BUILD_DIR)/partition/final.gds
STREAM_INPUTS_top := $(BUILD_DIR)/partition/final.gds
# The top's tree is built against the routed partition's views
ROUTE_VIEWS_top := $(BUILD_DIR)/partition/views/final.done
# The top feeds the partitions' clock pins over its own branches
CTS_EXTRA_top := flow/clock_branches_top.tcl
# The top's repair stages run behind a script that keeps new cells off the
# partitions at each legalization, and then sources the stage's own script
REPAIR_WRAPPER_top := flow/legalize_top.tcl
# Its ECO stage also delays each scan output to cover flat timing's later
# reference (flow/eco_top.tcl, which sources the wrapper above)
ECO_WRAPPER_top := flow/eco_top.tcl
# Its detailed routing runs behind a script that guides the outer
# partitions' clock branches over the inner ones (flow/route_top.tcl)
ROUTE_WRAPPER_top := flow/route_top.tcl
CLOCK_GUIDES_top := flow/clock_crossings_top.tcl

#   $(call route_rules,LEVEL)
define route_rules
$$(L_$(1))/cts.stamp: flow/cts.tcl $(COMMON_TCL) flow/settings/$(1).tcl \
        constraints/$(DESIGN_$(1)).func.sdc $$(L_$(1))/place.odb $$(ROUTE_VIEWS_$(1)) $$(CTS_EXTRA_$(1)) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^),threads $(THREADS))
$$(L_$(1))/cts.odb: $$(L_$(1))/cts.stamp
	$$(call run,$(1),cts,$(OPENROAD_RUN) flow/cts.tcl)

$$(L_$(1))/global_route.stamp: flow/global_route.tcl $(COMMON_TCL) flow/settings/$(1).tcl \
        constraints/$(DESIGN_$(1)).func.sdc $$(L_$(1))/cts.odb $$(REPAIR_WRAPPER_$(1)) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^),threads $(THREADS))
$$(L_$(1))/global_route.odb: $$(L_$(1))/global_route.stamp
	$$(call run,$(1),global_route,STAGE_SCRIPT=flow/global_route.tcl $(OPENROAD_RUN) $$(or $$(REPAIR_WRAPPER_$(1)),flow/global_route.tcl))

$$(L_$(1))/route.stamp: flow/route.tcl $(COMMON_TCL) flow/settings/$(1).tcl $$(L_$(1))/global_route.odb \
        $$(ROUTE_WRAPPER_$(1)) $$(CLOCK_GUIDES_$(1)) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^),threads $(ROUTE_THREADS))
$$(L_$(1))/route.odb: $$(L_$(1))/route.stamp
	$$(call run,$(1),route,$(OPENROAD_ROUTE) $$(or $$(ROUTE_WRAPPER_$(1)),flow/route.tcl))

# Parasitics of the routed database, then the ECO on them (flow/eco.tcl)
$$(L_$(1))/extract.stamp: flow/extract.tcl $(COMMON_TCL) flow/settings/$(1).tcl $$(L_$(1))/route.odb FORCE
	$$(call stamp,$$(filter-out FORCE,$$^),threads $(THREADS))
$$(L_$(1))/route.spef: $$(L_$(1))/extract.stamp
	$$(call run,$(1),extract,$(OPENROAD_RUN) flow/extract.tcl)

$$(L_$(1))/eco.stamp: flow/eco.tcl $(COMMON_TCL) flow/settings/$(1).tcl \
        constraints/$(DESIGN_$(1)).func.sdc $$(L_$(1))/route.odb $$(L_$(1))/route.spef $$(REPAIR_WRAPPER_$(1)) \
        $$(ECO_WRAPPER_$(1)) $$(CLOCK_GUIDES_$(1)) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^),threads $(ROUTE_THREADS))
$$(L_$(1))/eco.odb: $$(L_$(1))/eco.stamp
	$$(call run,$(1),eco,STAGE_SCRIPT=flow/eco.tcl $(OPENROAD_ROUTE) $$(or $$(ECO_WRAPPER_$(1)),$$(REPAIR_WRAPPER_$(1)),flow/eco.tcl))

$$(L_$(1))/finish.stamp: flow/finish.tcl $(COMMON_TCL) flow/settings/$(1).tcl \
        constraints/$(DESIGN_$(1)).func.sdc $$(L_$(1))/eco.odb FORCE
	$$(call stamp,$$(filter-out FORCE,$$^),threads $(THREADS))
$$(L_$(1))/final.odb: $$(L_$(1))/finish.stamp
	$$(call run,$(1),finish,$(OPENROAD_RUN) flow/finish.tcl)
$$(L_$(1))/final.def: $$(L_$(1))/final.odb

$$(L_$(1))/gds.stamp: flow/stream_gds.py $$(L_$(1))/final.def $$(STREAM_INPUTS_$(1)) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^))
$$(L_$(1))/final.gds: $$(L_$(1))/gds.stamp
	$$(call run,$(1),gds,$(PYTHON_EXE) flow/stream_gds.py --def $$(L_$(1))/final.def --top $(DESIGN_$(1)) \
	    --lyt $(KIT_DIR)/KLayout/asap7.lyt $$(addprefix --lef ,$(STREAM_LEFS)) $$(addprefix --gds ,$(STREAM_GDS)) \
	    $$(STREAM_EXTRA_$(1)) --black-box '$(STREAM_BLACK_BOXES)' --out $$@)

.PHONY: cts-$(1) global-route-$(1) route-$(1) eco-$(1) final-$(1)
cts-$(1): $$(L_$(1))/cts.odb
global-route-$(1): $$(L_$(1))/global_route.odb
route-$(1): $$(L_$(1))/route.odb
eco-$(1): $$(L_$(1))/eco.odb
final-$(1): $$(L_$(1))/final.odb $$(L_$(1))/final.gds
endef

$(foreach level,$(LEVELS),$(eval $(call route_rules,$(level))))

# Views of the routed partition, on which the top is built, so that the top's
# clock tree is balanced against the partition's real insertion delay.
FINAL_VIEWS := $(BUILD_DIR)/partition/views/tracking_partition.lef \
               $(foreach corner,$(VIEW_CORNERS),$(BUILD_DIR)/partition/views/tracking_partition_$(corner).lib)
$(BUILD_DIR)/partition/views_final.stamp: flow/views_final.tcl $(COMMON_TCL) flow/settings/partition.tcl \
        constraints/tracking_partition.func.sdc $(BUILD_DIR)/partition/final.odb FORCE
	$(call stamp,$(filter-out FORCE,$^),threads $(THREADS))
$(BUILD_DIR)/partition/views/final.done: $(BUILD_DIR)/partition/views_final.stamp
	$(call run,partition,views_final_lef,VIEW_CORNER=lef $(OPENROAD_RUN) flow/views_final.tcl)
	$(call run,partition,views_final_ss,VIEW_CORNER=ss $(OPENROAD_RUN) flow/views_final.tcl)
	$(call run,partition,views_final_tt,VIEW_CORNER=tt $(OPENROAD_RUN) flow/views_final.tcl)
	$(call run,partition,views_final_ff,VIEW_CORNER=ff $(OPENROAD_RUN) flow/views_final.tcl)
	sha256sum $(FINAL_VIEWS) > $@

.PHONY: views-final-partition final
views-final-partition: $(BUILD_DIR)/partition/views/final.done
final: final-partition views-final-partition final-top

# Bump feed points for sign-off's IR drop analysis, from the top's grid.
# signoff/tracking_engine.bumps.toml is a committed copy, compared by sign-off.
$(BUILD_DIR)/top/bumps.stamp: flow/bump_sources.tcl $(COMMON_TCL) flow/settings/top.tcl $(BUILD_DIR)/top/pdn.odb FORCE
	$(call stamp,$(filter-out FORCE,$^),threads $(THREADS))
$(BUILD_DIR)/top/bumps.toml: $(BUILD_DIR)/top/bumps.stamp
	$(call run,top,bumps,BUMP_FILE=$@ $(OPENROAD_RUN) flow/bump_sources.tcl)

.PHONY: bumps-top
bumps-top: $(BUILD_DIR)/top/bumps.toml
