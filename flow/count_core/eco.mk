# Functional ECO of the routed top

# The release 1.1 top stays as its RTL and scripts build it in $(TOP_BUILD).
# The patch in eco/ is applied to a copy of rtl/ and tb/ in $(ECO_SOURCE), the
# copy is synthesized with the top's synthesis script, and the ECO stages edit
# the routed release 1.1 database into $(ECO_TOP).
ECO_PATCH := eco/saturation_count.patch
ECO_START := $(TOP_BUILD)/final.odb
ECO_START_NETLIST := $(TOP_BUILD)/final.v

.PHONY: eco-source synth-count_core_eco layout-count_core_eco
eco-source: $(ECO_BUILD)/src.done
synth-count_core_eco: $(ECO_SYNTH)
layout-count_core_eco: $(ECO_TOP)/final.gds $(ECO_TOP)/reports/final_func_summary.rpt $(ECO_TOP)/reports/final_shift_summary.rpt

# Patched copy of the sources, with file lists that name the copy
$(ECO_BUILD)/src.inputs: FORCE
	$(call stamp,$(ECO_PATCH) $(shell find rtl tb -type f | sort))

$(ECO_BUILD)/src.done: $(ECO_BUILD)/src.inputs
	rm -rf $(ECO_SOURCE) $(ECO_BUILD)/lists
	mkdir -p $(ECO_SOURCE) $(ECO_BUILD)/lists
	cp -r rtl tb $(ECO_SOURCE)/
	patch -d $(ECO_SOURCE) -p1 --forward --no-backup-if-mismatch < $(ECO_PATCH)
	for list in strip_group count_core; do \
	  sed -e 's@^rtl/@$(ECO_SOURCE)/rtl/@' $(ECO_SOURCE)/rtl/$$list.f > $(ECO_BUILD)/lists/$$list.f; \
	done
	touch $@

$(ECO_LISTS) $(ECO_SOURCE)/tb/xcheck_count_core_tb.sv: $(ECO_BUILD)/src.done

# Synthesis of the patched copy, with the release's script and settings
$(ECO_BUILD)/synth.inputs: FORCE $(ECO_BUILD)/src.done $(SYNTH_FILES_count_core)
	$(call stamp,$(ECO_PATCH) $(ECO_LISTS) sdc/count_core.sdc $(SDC_count_core_func) tools/synth.tcl $(LIB_SLOW) $(SYNTH_FILES_count_core) \
	    $(shell sed -e 's@//.*@@' $(ECO_LISTS) 2>/dev/null),$(call synthesize,count_core,,,,$(SYNTH_WORDS_count_core)))

$(ECO_SYNTH): $(ECO_BUILD)/synth.inputs
	@mkdir -p $(ECO_BUILD)/logs
	$(call synthesize,count_core,"$(ECO_LISTS)",$(SDC_count_core_func),$@,$(SYNTH_WORDS_count_core)) 2>&1 | tee $(ECO_BUILD)/logs/synth.log

# ECO stages on the routed top, each saved: the plan of edits, the netlist
# edits, placement with clocks and scan, then repair, routes and fill
ECO_ENV = ECO_DIR=$(ECO_TOP) ECO_START=$(ECO_START) ECO_PLAN=$(ECO_TOP)/plan.tcl ECO_SDC=$(SDC_count_core_func) TOP_DIR=$(ECO_TOP) \
    ECO_SPARES=$(TOP_BUILD)/spares.tsv

$(ECO_TOP)/plan.inputs: FORCE $(ECO_START_NETLIST) $(ECO_SYNTH)
	$(call stamp,$(ECO_START_NETLIST) $(ECO_SYNTH) $(LIB_SLOW) $(TOP_FLOW)/eco_plan.py,$(cone_proof) $(cone_proof_constant))

$(ECO_TOP)/plan.tcl: $(ECO_TOP)/plan.inputs
	@mkdir -p $(ECO_TOP)/logs $(ECO_TOP)/reports
	rm -rf $(ECO_TOP)/plan_proofs
	python3 $(TOP_FLOW)/eco_plan.py --start $(ECO_START_NETLIST) --patched $(ECO_SYNTH) --liberty $(LIB_SLOW) \
	  --prove '$(cone_proof)' --prove-constant '$(cone_proof_constant)' --work $(ECO_TOP)/plan_proofs \
	  --out $@ --report $(ECO_TOP)/reports/eco_plan.rpt 2>&1 | tee $(ECO_TOP)/logs/eco_plan.log

$(ECO_TOP)/eco_netlist.inputs: FORCE $(ECO_TOP)/plan.tcl $(ECO_START)
	$(call stamp,$(ECO_TOP)/plan.tcl $(ECO_START) $(TOP_FLOW)/eco_netlist.tcl,$(call layout,,))

$(ECO_TOP)/eco_netlist.odb: $(ECO_TOP)/eco_netlist.inputs
	$(ECO_ENV) $(call layout,$(TOP_FLOW)/eco_netlist.tcl,$(ECO_TOP)/logs/eco_netlist.log)

$(ECO_TOP)/eco_placed.inputs: FORCE $(ECO_TOP)/eco_netlist.odb
	$(call stamp,$(ECO_TOP)/eco_netlist.odb $(TOP_FLOW)/eco_place.tcl flow/common/clock_trace.tcl flow/common/spare_cells.tcl \
	    $(TOP_BUILD)/spares.tsv $(TOP_LIBS),$(call layout,,))

$(ECO_TOP)/eco_placed.odb: $(ECO_TOP)/eco_placed.inputs
	$(ECO_ENV) $(call layout,$(TOP_FLOW)/eco_place.tcl,$(ECO_TOP)/logs/eco_place.log)

$(ECO_TOP)/final.inputs: FORCE $(ECO_TOP)/eco_placed.odb
	$(call stamp,$(ECO_TOP)/eco_placed.odb $(TOP_FLOW)/eco_route.tcl $(TOP_STAGE_FILES),$(call layout,,))

$(ECO_TOP)/final.odb: $(ECO_TOP)/final.inputs
	$(ECO_ENV) $(call layout,$(TOP_FLOW)/eco_route.tcl,$(ECO_TOP)/logs/eco_route.log)

$(ECO_TOP)/final.def: $(ECO_TOP)/final.odb

# Extraction, netlist, final reports and GDS with the top's own scripts
$(ECO_TOP)/final_ss.spef: $(ECO_TOP)/final.odb $(TOP_FLOW)/extract.tcl $(RCX_MAX) $(RCX_MIN)
	TOP_DIR=$(ECO_TOP) $(call layout,$(TOP_FLOW)/extract.tcl,$(ECO_TOP)/logs/extract.log)

$(ECO_TOP)/final_ff.spef $(ECO_TOP)/final.v: $(ECO_TOP)/final_ss.spef

$(ECO_TOP)/reports/final_%_summary.rpt: $(ECO_TOP)/final_ss.spef $(TOP_FLOW)/final_report.tcl $(TOP_FLOW)/clock_report.tcl \
    sdc/count_core.sdc sdc/count_core_%.sdc
	TOP_DIR=$(ECO_TOP) REPORT_MODE=$* $(call layout,$(TOP_FLOW)/final_report.tcl,$(ECO_TOP)/logs/final_report_$*.log)

$(ECO_TOP)/gds.inputs: FORCE $(ECO_TOP)/final.def $(TOP_BLOCK_GDS)
	$(call stamp,$(ECO_TOP)/final.def flow/common/stream_gds.py $(CELL_GDS) $(TOP_SRAM_GDS) $(TOP_BLOCK_GDS) $(LAYOUT_TECH) \
	    $(TECH_LEF) $(CELL_LEF) $(TOP_MACRO_LEFS),$(call stream_top,,))

$(ECO_TOP)/final.gds: $(ECO_TOP)/gds.inputs
	$(call stream_top,$(ECO_TOP)/final.def,$@) 2>&1 | tee $(ECO_TOP)/logs/gds.log

# Floorplan targets on the ECO's layout: the update stages, the flags among
# them, in their regions
.PHONY: check-count_core_eco
check-count_core_eco: $(ECO_TOP)/final.odb
	TOP_CHECK_DB=$(ECO_TOP)/final.odb $(call layout,$(TOP_FLOW)/check_floorplan.tcl,$(ECO_TOP)/logs/check_floorplan.log)

# Layout picture of the ECO's top with its cells marked
.PHONY: image-count_core_eco
image-count_core_eco: $(ECO_TOP)/count_core_eco.png

$(ECO_TOP)/count_core_eco.png: $(ECO_TOP)/final.gds flow/common/image_marks.py
	klayout -zz -r flow/common/image_marks.py -rd gds=$(ECO_TOP)/final.gds -rd cells=$(ECO_TOP)/reports/eco_cells.txt \
	  -rd out=$@ -rd width=$(TOP_IMAGE_WIDTH) 2>&1 | tee $(ECO_TOP)/logs/image.log
