# Top floorplan and placement

TOP_BUILD := $(BUILD)/count_core
TOP_FLOW := flow/count_core
TOP_VIEWS := $(TOP_BUILD)/views
TOP_SRAM_LEF := $(TOP_VIEWS)/$(SRAM_NAME).lef
TOP_PARTITION_LEF := $(TOP_VIEWS)/strip_group.lef
export TOP_DIR := $(TOP_BUILD)
export TOP_NETLIST := $(SYNTH_NETLIST_count_core)
export TOP_SDC := $(SDC_count_core_flow)
export TOP_MACRO_LEFS := $(TOP_SRAM_LEF) $(TOP_PARTITION_LEF)
export TOP_LIBS = $(LIB_SLOW) $(SRAM_LIB) $(PARTITION_LIB_SLOW)

# Open tool for the layout picture
TOP_IMAGE_TOOL = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit

.PHONY: floorplan-count_core place-count_core check-count_core report-count_core image-count_core
floorplan-count_core: $(TOP_BUILD)/power.odb
place-count_core: $(TOP_BUILD)/placed.odb
report-count_core: $(TOP_BUILD)/reports/place_loop_wires.rpt
image-count_core: $(TOP_BUILD)/count_core_placed.png $(TOP_BUILD)/count_core_final.png

# Run-time macro views with gate areas on their inputs
$(TOP_SRAM_LEF): $(SRAM_LEF) $(TOP_FLOW)/antenna_lef.tcl
	tclsh $(TOP_FLOW)/antenna_lef.tcl $< $@

$(TOP_PARTITION_LEF): $(PARTITION_LEF) $(TOP_FLOW)/antenna_lef.tcl
	tclsh $(TOP_FLOW)/antenna_lef.tcl $< $@

# Floorplan: die, blocks, blockages, taps and scan flops
TOP_FLOORPLAN_FILES = $(TOP_NETLIST) $(TOP_SDC) $(TOP_MACRO_LEFS) $(TOP_LIBS) \
    $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/stack.tcl $(TOP_FLOW)/liberty.tcl flow/common/scan_swap.tcl

$(TOP_BUILD)/floorplan.inputs: FORCE $(TOP_NETLIST) $(TOP_MACRO_LEFS) $(SRAM_LIB)
	$(call stamp,$(TOP_FLOORPLAN_FILES),$(call layout,$(TOP_FLOW)/floorplan.tcl,))

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.inputs
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	$(call layout,$(TOP_FLOW)/floorplan.tcl,$(TOP_BUILD)/logs/floorplan.log)

# Pins
$(TOP_BUILD)/pins.inputs: FORCE $(TOP_BUILD)/floorplan.odb
	$(call stamp,$(TOP_BUILD)/floorplan.odb $(TOP_SDC) $(TOP_FLOW)/pins.tcl $(TOP_FLOW)/stack.tcl $(LEF_KEPT_count_core) \
	    $(LEF_KEPT_strip_group),$(call layout,$(TOP_FLOW)/pins.tcl,))

$(TOP_BUILD)/pins.odb: $(TOP_BUILD)/pins.inputs
	$(call layout,$(TOP_FLOW)/pins.tcl,$(TOP_BUILD)/logs/pins.log)

# Power grid
$(TOP_BUILD)/power.inputs: FORCE $(TOP_BUILD)/pins.odb
	$(call stamp,$(TOP_BUILD)/pins.odb $(TOP_FLOW)/power.tcl $(TOP_FLOW)/stack.tcl,$(call layout,$(TOP_FLOW)/power.tcl,))

$(TOP_BUILD)/power.odb: $(TOP_BUILD)/power.inputs
	$(call layout,$(TOP_FLOW)/power.tcl,$(TOP_BUILD)/logs/power.log)

# Placement with timing repair and its reports
$(TOP_BUILD)/placed.inputs: FORCE $(TOP_BUILD)/power.odb
	$(call stamp,$(TOP_BUILD)/power.odb $(TOP_SDC) $(TOP_FLOW)/place.tcl,$(call layout,$(TOP_FLOW)/place.tcl,))

$(TOP_BUILD)/placed.odb: $(TOP_BUILD)/placed.inputs
	$(call layout,$(TOP_FLOW)/place.tcl,$(TOP_BUILD)/logs/place.log)

$(TOP_BUILD)/placed.def: $(TOP_BUILD)/placed.odb

# Increment loop wire lengths and the worst paths by cause
$(TOP_BUILD)/reports/place_loop_wires.rpt: $(TOP_BUILD)/placed.odb $(TOP_FLOW)/place_report.tcl
	$(call layout,$(TOP_FLOW)/place_report.tcl,$(TOP_BUILD)/logs/place_report.log)

# Floorplan targets
check-count_core: $(TOP_BUILD)/placed.odb
	TOP_CHECK_DB=$(TOP_BUILD)/placed.odb $(call layout,$(TOP_FLOW)/check_floorplan.tcl,$(TOP_BUILD)/logs/check_floorplan.log)

# Layout pictures of the placed and the final top
TOP_IMAGE_WIDTH ?= 1600
$(TOP_BUILD)/count_core_%.png: $(TOP_BUILD)/%.def $(TOP_FLOW)/image.tcl
	IMAGE_STAGE=$* IMAGE_WIDTH=$(TOP_IMAGE_WIDTH) $(TOP_IMAGE_TOOL) $(TOP_FLOW)/image.tcl 2>&1 | tee $(TOP_BUILD)/logs/image_$*.log

# Layout stages after placement
# Each reads the database of the stage before it and writes its own, and runs
# again when its stamp changes: $(call top_stage,SCRIPT,DATABASE_READ,DATABASE_WRITTEN,FILES)
export TOP_LIBS_FAST = $(LIB_FAST) $(SRAM_LIB) $(PARTITION_LIB_FAST)
export TOP_SDC_SHIFT := $(SDC_count_core_shift)
TOP_STAGE_FILES = $(TOP_SDC) $(TOP_SDC_SHIFT) sdc/count_core.sdc $(TOP_LIBS) $(TOP_LIBS_FAST)

define top_stage
$(TOP_BUILD)/$(3).inputs: FORCE $(TOP_BUILD)/$(2).odb $(PARTITION_LIB_FAST)
	$$(call stamp,$(TOP_BUILD)/$(2).odb $(TOP_FLOW)/$(1).tcl $(4) $$(TOP_STAGE_FILES),$$(call layout,$(TOP_FLOW)/$(1).tcl,) $$(LAYOUT_SKEW_OPTION))

$(TOP_BUILD)/$(3).odb: $(TOP_BUILD)/$(3).inputs
	$$(call layout,$(TOP_FLOW)/$(1).tcl,$(TOP_BUILD)/logs/$(1).log)
endef
$(eval $(call top_stage,scan,placed,scan,flow/common/spare_cells.tcl))
$(eval $(call top_stage,spares,scan,spares,flow/common/spare_cells.tcl))
$(eval $(call top_stage,clock,spares,clock,$(TOP_FLOW)/clock_report.tcl))
$(eval $(call top_stage,global_route,clock,global_route,))
$(eval $(call top_stage,route,global_route,routed,))
$(eval $(call top_stage,fill,routed,final,))
$(TOP_BUILD)/final.def: $(TOP_BUILD)/final.odb

.PHONY: scan-count_core spares-count_core clock-count_core global_route-count_core route-count_core fill-count_core
scan-count_core: $(TOP_BUILD)/scan.odb
spares-count_core: $(TOP_BUILD)/spares.odb
clock-count_core: $(TOP_BUILD)/clock.odb
global_route-count_core: $(TOP_BUILD)/global_route.odb
route-count_core: $(TOP_BUILD)/routed.odb
fill-count_core: $(TOP_BUILD)/final.odb

# Extracted wires at the slow and fast corners, and the routed netlist
$(TOP_BUILD)/final_ss.spef: $(TOP_BUILD)/final.odb $(TOP_FLOW)/extract.tcl $(RCX_MAX) $(RCX_MIN)
	$(call layout,$(TOP_FLOW)/extract.tcl,$(TOP_BUILD)/logs/extract.log)

$(TOP_BUILD)/final_ff.spef $(TOP_BUILD)/final.v: $(TOP_BUILD)/final_ss.spef

# Final reports in each mode on the extracted wires
.PHONY: final_report-count_core
final_report-count_core: $(TOP_BUILD)/reports/final_func_summary.rpt $(TOP_BUILD)/reports/final_shift_summary.rpt

$(TOP_BUILD)/reports/final_%_summary.rpt: $(TOP_BUILD)/final_ss.spef $(TOP_FLOW)/final_report.tcl $(TOP_FLOW)/clock_report.tcl \
    sdc/count_core.sdc sdc/count_core_%.sdc
	REPORT_MODE=$* $(call layout,$(TOP_FLOW)/final_report.tcl,$(TOP_BUILD)/logs/final_report_$*.log)

# GDS: the routed DEF with the layouts of the kit's cells, the SRAM and the
# partition merged in, and the pin shapes of the top and the partition copied
# to the drawing datatype
TOP_SRAM_GDS := $(SRAM_DIR)/gds/$(SRAM_NAME).gds
TOP_BLOCK_GDS := $(SG)/final.gds
stream_top = $(call stream_gds,$(1),$(2),$(TOP_MACRO_LEFS),$(TOP_SRAM_GDS),$(TOP_BLOCK_GDS))

.PHONY: gds-count_core layout-count_core
gds-count_core: $(TOP_BUILD)/final.gds
layout-count_core: $(TOP_BUILD)/final.gds final_report-count_core

$(TOP_BUILD)/gds.inputs: FORCE $(TOP_BUILD)/final.def $(TOP_BLOCK_GDS)
	$(call stamp,$(TOP_BUILD)/final.def flow/common/stream_gds.py $(CELL_GDS) $(TOP_SRAM_GDS) $(TOP_BLOCK_GDS) $(LAYOUT_TECH) \
	    $(TECH_LEF) $(CELL_LEF) $(TOP_MACRO_LEFS),$(call stream_top,,))

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/gds.inputs
	$(call stream_top,$(TOP_BUILD)/final.def,$@) 2>&1 | tee $(TOP_BUILD)/logs/gds.log
