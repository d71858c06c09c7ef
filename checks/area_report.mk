# Area report by unit (make -j4 area-report). The report reads a finished
# build and runs no stage of the flow; its own files go to AREA_DIR, so that
# the build folder can be read only.

AREA_DIR ?= $(BUILD_DIR)/area
AREA_DBS ?= $(BUILD_DIR)/partition/eco.odb $(BUILD_DIR)/partition/final.odb
AREA_SYNTH_NETLIST ?= $(BUILD_DIR)/partition/synth.v
AREA_SYNTH_STAT ?= $(BUILD_DIR)/partition/reports/synth_stat.txt
TCLSH ?= tclsh

# Units of the partition
#   $(call area_unit,NAME,GROUP,INSTANCES,LABEL,MODULE,PARAMETERS,BLACK_BOXES)
# PARAMETERS are those of the unit's instance in rtl/tracking_partition.sv
# (name value pairs, given to the front end as -G). BLACK_BOXES are the RTL
# modules left out of the unit, each a unit of its own; the table checks
# INSTANCES against the black boxes that the units around it hold. A unit of
# "-" instances is a reference, shown beside its group and never summed.
AREA_UNITS :=
define area_unit
AREA_UNITS += $(1)
AREA_GROUP_$(1) := $(2)
AREA_COUNT_$(1) := $(3)
AREA_LABEL_$(1) := $(4)
AREA_MODULE_$(1) := $(5)
AREA_PARAMS_$(1) := $(6)
AREA_BLACKBOX_$(1) := $(7)
endef

# Channel lane, LANES instances; its rate logic is the lane's own cells
# (rate registers and adders, prediction and drift registers, clock gates)
# with the four units below it as black boxes
$(eval $(call area_unit,carrier_nco,lane,$(LANES),carrier NCO,carrier_nco,,))
$(eval $(call area_unit,code_nco,lane,$(LANES),code NCO,code_nco,,))
$(eval $(call area_unit,code_buffer,lane,$(LANES),code buffer,code_buffer,,))
$(eval $(call area_unit,correlator,lane,$(LANES),correlator,correlator,,))
$(eval $(call area_unit,lane_rate,lane,$(LANES),rate logic (lane less its 4 units),channel_lane,,\
    carrier_nco code_nco code_buffer correlator))
$(eval $(call area_unit,lane_whole,lane,-,lane synthesized whole (reference),channel_lane,,))
# FFT engine with its butterfly and CORDIC; its memory wrapper is a unit below
$(eval $(call area_unit,fft_engine,fft,1,FFT engine (less subintegration buffer),fft_engine,LANES $(LANES),\
    subintegration_buffer))
$(eval $(call area_unit,config_endpoint,config,1,configuration endpoint,config_endpoint,LANES $(LANES),))
$(eval $(call area_unit,measurement_fifo,measurement,1,measurement FIFO,measurement_fifo,LANES $(LANES),))
$(eval $(call area_unit,poly_evaluator,polynomial,1,polynomial evaluator (less its buffer),poly_evaluator,\
    LANES $(LANES),polynomial_buffer))
# Stations: both broadcast stations, the timebase copy and the partition's
# own registers, which are tracking_partition with every child a black box
$(eval $(call area_unit,sample_station,stations,1,sample broadcast station,broadcast_station,WIDTH 37,))
$(eval $(call area_unit,correction_station,stations,1,correction broadcast station,broadcast_station,WIDTH 41,))
$(eval $(call area_unit,timebase_copy,stations,1,timebase copy,timebase_copy,,))
$(eval $(call area_unit,partition_registers,stations,1,partition registers (children black boxes),\
    tracking_partition,LANES $(LANES),broadcast_station timebase_copy channel_lane code_memory \
    poly_evaluator fft_engine measurement_fifo config_endpoint))
# Memory wrappers, each with its memory as a black box, as in synthesis
$(eval $(call area_unit,code_memory,memory wrappers,1,code memory,code_memory,LANES $(LANES),))
$(eval $(call area_unit,polynomial_buffer,memory wrappers,1,polynomial buffer,polynomial_buffer,,))
$(eval $(call area_unit,subintegration_buffer,memory wrappers,1,subintegration buffer,subintegration_buffer,,))

AREA_UNIT_DIR := $(AREA_DIR)/units
AREA_UNIT_FIGURES := $(foreach unit,$(AREA_UNITS),$(AREA_UNIT_DIR)/$(unit).figures)
AREA_UNIT_SOURCES := flow/synth.tcl flow/clock_gate.v $(COMMON_TCL) flow/settings/partition.tcl \
    checks/area_units.tcl checks/area_unit_settings.tcl $(RTL)
AREA_GROWTH := $(foreach db,$(AREA_DBS),$(AREA_DIR)/growth_$(basename $(notdir $(db))).txt)

# One unit: stamp of its sources and settings, then its synthesis
#   $(call area_unit_rules,NAME)
define area_unit_rules
$(AREA_UNIT_DIR)/$(1).stamp: $(AREA_UNIT_SOURCES) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^),$(AREA_MODULE_$(1))|$(AREA_PARAMS_$(1))|$(AREA_BLACKBOX_$(1))|$(CLOCK_PERIOD)|$(BUILD_DIR))
$(AREA_UNIT_DIR)/$(1).figures: $(AREA_UNIT_DIR)/$(1).stamp | kit
	@mkdir -p $(AREA_UNIT_DIR)/$(1)
	@echo "[area] $(1)"
	@start=$$$$SECONDS; \
	AREA_UNIT='$(1)' AREA_UNIT_MODULE='$(AREA_MODULE_$(1))' AREA_UNIT_PARAMS='$(AREA_PARAMS_$(1))' \
	AREA_UNIT_BLACKBOX='$(AREA_BLACKBOX_$(1))' AREA_FIGURES=$$@ LEVEL_DIR=$(AREA_UNIT_DIR)/$(1) \
	    $(YOSYS) -c checks/area_units.tcl > $(AREA_UNIT_DIR)/$(1).log 2>&1 || \
	    { tail -n 40 $(AREA_UNIT_DIR)/$(1).log; echo "[area] $(1) failed, log $(AREA_UNIT_DIR)/$(1).log"; exit 1; }; \
	echo "[area] $(1) done in $$$$((SECONDS - start)) s"
endef
$(foreach unit,$(AREA_UNITS),$(eval $(call area_unit_rules,$(unit))))

# One routed database. The database and the netlist are not prerequisites,
# which would let make run the flow to build them; the script fails on a
# missing one. It runs every time, in a few seconds.
#   $(call area_growth_rules,DATABASE)
define area_growth_rules
$(AREA_DIR)/growth_$(basename $(notdir $(1))).txt: checks/area_growth.tcl $(COMMON_TCL) flow/settings/partition.tcl FORCE
	@mkdir -p "$$$$(readlink -m $(AREA_DIR))"
	@echo "[area] growth of $(1)"
	@LEVEL=partition AREA_DB=$(1) AREA_SYNTH_NETLIST=$(AREA_SYNTH_NETLIST) AREA_OUT=$$@ \
	    $(OPENROAD) -no_init -no_splash -exit -threads 1 checks/area_growth.tcl > $$@.log 2>&1 || \
	    { tail -n 20 $$@.log; echo "[area] growth of $(1) failed, log $$@.log"; exit 1; }
	@test -s $$@ || { echo "[area] growth of $(1) wrote no table"; exit 1; }
endef
$(foreach db,$(AREA_DBS),$(eval $(call area_growth_rules,$(db))))

$(AREA_DIR)/area_report.txt: $(AREA_UNIT_FIGURES) $(AREA_GROWTH) checks/area_table.tcl FORCE
	@printf '%s\t%s\t%s\t%s\n' $(foreach unit,$(AREA_UNITS),'$(unit)' '$(AREA_GROUP_$(unit))' \
	    '$(AREA_COUNT_$(unit))' '$(AREA_LABEL_$(unit))') > $(AREA_DIR)/units.tsv
	@$(TCLSH) checks/area_table.tcl $(AREA_DIR)/units.tsv $(AREA_UNIT_DIR) $(AREA_SYNTH_STAT) \
	    $(AREA_SYNTH_NETLIST) $@ $(AREA_GROWTH)
	@test -s $@ || { echo "[area] empty report $@"; exit 1; }

# A run that fails leaves no report behind, not even an earlier one
.PHONY: area-report
area-report:
	@rm -f $(AREA_DIR)/area_report.txt
	@$(MAKE) --no-print-directory $(AREA_DIR)/area_report.txt
	@cat $(AREA_DIR)/area_report.txt
	@echo "[area] report in $(AREA_DIR)/area_report.txt"
