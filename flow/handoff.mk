# Hand-off views of both levels for chip integration (make handoff):
# GDS, abstract LEF, Liberty for each corner, netlist, SPEF and the SDCs,
# collected in build/handoff/<design>/.

HANDOFF_DIR := $(BUILD_DIR)/handoff

$(BUILD_DIR)/top/views_top.stamp: flow/views_top.tcl $(COMMON_TCL) flow/settings/top.tcl \
        constraints/tracking_engine.func.sdc $(BUILD_DIR)/top/final.odb FORCE
	$(call stamp,$(filter-out FORCE,$^),threads $(THREADS))
$(BUILD_DIR)/top/views/views.done: $(BUILD_DIR)/top/views_top.stamp
	$(call run,top,views_top_lef,VIEW_CORNER=lef $(OPENROAD_RUN) flow/views_top.tcl)
	$(call run,top,views_top_ss,VIEW_CORNER=ss $(OPENROAD_RUN) flow/views_top.tcl)
	$(call run,top,views_top_tt,VIEW_CORNER=tt $(OPENROAD_RUN) flow/views_top.tcl)
	$(call run,top,views_top_ff,VIEW_CORNER=ff $(OPENROAD_RUN) flow/views_top.tcl)
	sha256sum $(BUILD_DIR)/top/views/tracking_engine* > $@

# The kit's extraction rules describe one corner, so one SPEF a level serves
# SS, TT and FF; it is copied under each corner's name.
#   $(call handoff_copy,LEVEL,DESIGN,VIEW_DIR)
define handoff_copy
	@mkdir -p "$$(readlink -m $(HANDOFF_DIR))/$(2)"
	cp $(BUILD_DIR)/$(1)/final.gds $(HANDOFF_DIR)/$(2)/$(2).gds
	cp $(BUILD_DIR)/$(1)/final.v $(HANDOFF_DIR)/$(2)/$(2).v
	$(foreach corner,ss tt ff,cp $(BUILD_DIR)/$(1)/final.spef $(HANDOFF_DIR)/$(2)/$(2)_$(corner).spef;)
	cp $(3)/$(2).lef $(foreach corner,ss tt ff,$(3)/$(2)_$(corner).lib) $(HANDOFF_DIR)/$(2)/
	cp constraints/$(2).func.sdc constraints/$(2).scan_shift.sdc $(HANDOFF_DIR)/$(2)/
	$(PYTHON_EXE) flow/budgets.py signoff/$(2).toml $(HANDOFF_DIR)/$(2)/$(2)_budgets.csv
endef

.PHONY: handoff
handoff: $(BUILD_DIR)/partition/views/final.done $(BUILD_DIR)/partition/final.gds \
        $(BUILD_DIR)/top/views/views.done $(BUILD_DIR)/top/final.gds
	$(call handoff_copy,partition,tracking_partition,$(BUILD_DIR)/partition/views)
	$(call handoff_copy,top,tracking_engine,$(BUILD_DIR)/top/views)
	cp doc/bus_plan.rst $(HANDOFF_DIR)/bus_plan.rst
	cd $(HANDOFF_DIR) && sha256sum bus_plan.rst */* > SHA256SUMS
	@echo "hand-off views in $(HANDOFF_DIR)"

# Layout picture of the routed top for the README and the run record
# (make layout-picture LAYOUT_RUN=r28)
LAYOUT_RUN ?= latest
.PHONY: layout-picture
layout-picture: $(BUILD_DIR)/top/final.gds
	$(PYTHON_EXE) flow/render_layout.py $< $(KIT_DIR)/KLayout/asap7.lyp $(BUILD_DIR)/top/layout.png
	convert $(BUILD_DIR)/top/layout.png -crop 1340x350+30+15 -colors 32 doc/images/top_$(LAYOUT_RUN)_gds.png
