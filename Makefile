# Counting core build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

# Variables shared with the level includes
# BUILD                    build folder; each level writes into $(BUILD)/LEVEL
# TECH_LEF CELL_LEF        technology and cell views of the kit's sky130hd cells
# LIB_SLOW LIB_TYPICAL LIB_FAST    cell Liberty of the ss, tt and ff corners
# SRAM_LEF SRAM_LIB        the SRAM macro's views; SRAM_LIB is the run-time copy
# SYNTH_NETLIST_LEVEL      synthesized netlist of a level, $(BUILD)/LEVEL/synth.v
# SDC_LEVEL_MODE           constraints of a level for the modes func, shift and flow
# PARTITION_VIEWS          the partition's abstract and timing views
# PARTITION_LEF PARTITION_LIB_SLOW PARTITION_LIB_TYPICAL PARTITION_LIB_FAST
# stamp                    $(call stamp,INPUT_FILES,SETTINGS) writes a stage's input hash
BUILD := build
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
CELL_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

# Kit views
TECH_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
CELL_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
LIB_SLOW := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
LIB_TYPICAL := $(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib
LIB_FAST := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
SETRC := $(PLATFORM_DIR)/setRC.tcl
SRAM_NAME := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LEF := $(SRAM_DIR)/lef/$(SRAM_NAME).lef
SRAM_LIB_KIT := $(SRAM_DIR)/lib/$(SRAM_NAME)_TT_1p8V_25C.lib
SRAM_LIB := $(BUILD)/kit/$(SRAM_NAME)_TT_1p8V_25C.lib
export TECH_LEF CELL_LEF LIB_SLOW LIB_TYPICAL LIB_FAST SETRC SRAM_LEF SRAM_LIB

# Speed grades: the functional clock period of each, in ns
# The layout is built for the faster grade and signed off at both. A check run
# for one grade is given FUNC_PERIOD on its command line, which the constraints
# read.
GRADE_PERIOD_75mhz := 13.333
GRADE_PERIOD_82mhz := 12.121
GRADES := 75mhz 82mhz
FUNC_PERIOD ?= $(GRADE_PERIOD_82mhz)
export FUNC_PERIOD

# Levels and their constraints
LEVELS := strip_group count_core
MODES := func shift flow
$(foreach level,$(LEVELS),$(foreach mode,$(MODES),$(eval SDC_$(level)_$(mode) := sdc/$(level)_$(mode).sdc)))
$(foreach level,$(LEVELS),$(eval SYNTH_NETLIST_$(level) := $(BUILD)/$(level)/synth.v))
# The top's file list holds its own modules, and it reads the partition's list too
RTL_LIST_strip_group ?= rtl/strip_group.f
RTL_LIST_count_core ?= rtl/strip_group.f rtl/count_core.f
PARTITION_VIEWS := $(BUILD)/strip_group/views
PARTITION_LEF := $(PARTITION_VIEWS)/strip_group.lef
PARTITION_LIB_SLOW := $(PARTITION_VIEWS)/strip_group_ss_100C_1v60.lib
PARTITION_LIB_TYPICAL := $(PARTITION_VIEWS)/strip_group_tt_025C_1v80.lib
PARTITION_LIB_FAST := $(PARTITION_VIEWS)/strip_group_ff_n40C_1v95.lib

# The saturated-increment ECO: the patched copy of the sources and its
# synthesis in ECO_BUILD, the edited top in ECO_TOP (flow/count_core/eco.mk)
ECO_BUILD := $(BUILD)/eco
ECO_SOURCE := $(ECO_BUILD)/src
ECO_LISTS := $(ECO_BUILD)/lists/strip_group.f $(ECO_BUILD)/lists/count_core.f
ECO_SYNTH := $(ECO_BUILD)/synth.v
ECO_TOP := $(BUILD)/count_core_eco

# The top that the hand-off views and the own checks take, release 1.2's ECO
# layout unless told otherwise
TOP_SIGNOFF ?= $(ECO_TOP)
HANDOFF_VIEWS := $(TOP_SIGNOFF)/views
export TOP_SIGNOFF

include tools/tools.mk

.PHONY: all FORCE help
all: place-strip_group synth-count_core

help:
	@echo "make synth-LEVEL         synthesize strip_group or count_core"
	@echo "make floorplan-strip_group  floorplan, power grid and scan flops"
	@echo "make place-strip_group   placement with timing repair"
	@echo "make check-strip_group   hold the placed partition to its floorplan and scan targets"
	@echo "make check_utilisation-strip_group  hold the repaired partition's utilisation to 49.5% to 50.2%"
	@echo "make layout-strip_group  clock tree, repair, routes, fill, reports and GDS of the partition"
	@echo "                         (stages: clock_tree repair global_route route fill report gds)"
	@echo "make views-strip_group   the partition's abstract and timing views for the top"
	@echo "make early-LEVEL         sign-off's early checks on the level's latest database"
	@echo "make equiv-strip_group   prove the placed partition's netlist equal to its RTL"
	@echo "make equiv_routed-strip_group  the same for the routed netlist"
	@echo "make scan_shift-LEVEL    shift a pattern through every scan chain of the routed netlist"
	@echo "make xcheck              four-state simulation of the top's RTL, no unknown control output after reset"
	@echo "make lef_check           the partition's and the top's LEF: what release 1.0 fixes, and their releases' tables"
	@echo "make lef_table-LEVEL     write the LEF table of the level's release from its final layout"
	@echo "make lef_check_fault     the LEF check on a copy with one south pin moved, which must fail"
	@echo "make gate_proof-strip_group  prove each clock gate's group equal to release 1.2's ungated partition"
	@echo "make gate_fault-strip_group  the same proof on enables that leave out one input, which must fail"
	@echo "make valid_reset-strip_group  the decision valid bits under the core reset, on the RTL and on a faulty copy"
	@echo "make spare_check-LEVEL   the spare groups of a final database (strip_group, count_core, count_core_eco)"
	@echo "make spare_check_fault   the spare check on two faulty partition copies, which must fail"
	@echo "make spare_lists         copy the hand-off spare lists into doc/"
	@echo "make eco_fault           bench runs on three faulty copies of the ECO's RTL (two saturated-increment"
	@echo "                         faults, the first view_trig sample without the core reset), which must fail"
	@echo "make flat_fault          flat timing with one ring_clk register 1 ns late, which must fail"
	@echo "make status_hold         the held status words under the core reset, on the RTL, the ECO's copy and a faulty copy"

# Stamp a stage's inputs by content, so that it runs again only when they change
define stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $(2))'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

# Run-time copy of the SRAM Liberty
# The kit's view limits the address and mask pins to 0.04 ns of slew, which no
# cell meets, and timing repair stops on it. The copy leaves that limit out and
# the constraints set a limit of their own.
$(SRAM_LIB).inputs: FORCE
	$(call stamp,$(SRAM_LIB_KIT) flow/common/sram_liberty.tcl)

$(SRAM_LIB): $(SRAM_LIB).inputs
	tclsh flow/common/sram_liberty.tcl $(SRAM_LIB_KIT) $@

# Synthesis
# Source files of a level: its file list and every file that the list names
sources = $(1) $(sort $(shell sed -e 's@//.*@@' -e 's@#.*@@' $(1) 2>/dev/null | tr ' ' '\n' | grep -v '^+' | grep .))

# The top takes the partition as a hardened block: its RTL is a black box, timed
# by the partition's slow view
SYNTH_WORDS_strip_group :=
SYNTH_FILES_strip_group :=
SYNTH_FILES_count_core = $(SRAM_LIB) $(SRAM_LEF) $(PARTITION_LIB_SLOW)
SYNTH_WORDS_count_core = -blackbox strip_group -lib $(SRAM_LIB) -lef $(SRAM_LEF) -lib $(PARTITION_LIB_SLOW)

define synth_rules
.PHONY: synth-$(1)
synth-$(1): $(BUILD)/$(1)/synth.v

$(BUILD)/$(1)/synth.inputs: FORCE $$(SYNTH_FILES_$(1))
	$$(call stamp,$$(call sources,$$(RTL_LIST_$(1))) sdc/$(1).sdc $$(SDC_$(1)_func) tools/synth.tcl \
	    $$(LIB_SLOW) $$(SYNTH_FILES_$(1)),$$(call synthesize,$(1),"$$(RTL_LIST_$(1))",$$(SDC_$(1)_func),synth.v,$$(SYNTH_WORDS_$(1))))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.inputs
	@mkdir -p $(BUILD)/$(1)/logs
	$$(call synthesize,$(1),"$$(RTL_LIST_$(1))",$$(SDC_$(1)_func),$$@,$$(SYNTH_WORDS_$(1))) 2>&1 | tee $(BUILD)/$(1)/logs/synth.log
endef
$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))

# Partition layout
SG := $(BUILD)/strip_group
export SG_DIR := $(SG)
export SG_NETLIST := $(SYNTH_NETLIST_strip_group)
export SG_SDC := $(SDC_strip_group_flow)
SPARE_SCRIPTS := flow/common/spare_cells.tcl flow/strip_group/spares.tcl
FLOORPLAN_SCRIPTS := flow/strip_group/floorplan.tcl flow/strip_group/pdn.tcl flow/common/scan_swap.tcl $(SPARE_SCRIPTS)
PLACE_SCRIPTS := flow/strip_group/place.tcl flow/common/scan_stitch.tcl flow/common/clock_trace.tcl $(SPARE_SCRIPTS)

.PHONY: floorplan-strip_group place-strip_group check-strip_group
floorplan-strip_group: $(SG)/floorplan.odb
place-strip_group: $(SG)/placed.odb

$(SG)/floorplan.inputs: FORCE $(SG)/synth.v
	$(call stamp,$(SG)/synth.v $(FLOORPLAN_SCRIPTS) sdc/strip_group.sdc $(SG_SDC),$(call layout,flow/strip_group/floorplan.tcl,))

$(SG)/floorplan.odb: $(SG)/floorplan.inputs
	@mkdir -p $(SG)/logs $(SG)/reports
	$(call layout,flow/strip_group/floorplan.tcl,$(SG)/logs/floorplan.log)

$(SG)/placed.inputs: FORCE $(SG)/floorplan.odb
	$(call stamp,$(SG)/floorplan.odb $(PLACE_SCRIPTS) sdc/strip_group.sdc $(SG_SDC),$(call layout,flow/strip_group/place.tcl,))

$(SG)/placed.odb: $(SG)/placed.inputs
	$(call layout,flow/strip_group/place.tcl,$(SG)/logs/place.log)

check-strip_group: $(SG)/placed.odb
	$(call layout,flow/strip_group/check_place.tcl,$(SG)/logs/check_place.log)

# Utilisation after repair, held to the requirements' 50%
.PHONY: check_utilisation-strip_group
check_utilisation-strip_group: $(SG)/repaired.odb
	$(call layout,flow/strip_group/check_utilisation.tcl,$(SG)/logs/check_utilisation.log)

# Partition stages after placement: each reads the database of the stage
# before it and writes its own, and runs again when its stamp changes
# $(call layout_stage,SCRIPT,DATABASE_READ,DATABASE_WRITTEN)
define layout_stage
$(SG)/$(3).inputs: FORCE $(SG)/$(2).odb
	$$(call stamp,$(SG)/$(2).odb flow/strip_group/$(1).tcl sdc/strip_group.sdc $(SG_SDC),$$(call layout,flow/strip_group/$(1).tcl,) $(LAYOUT_SKEW_OPTION))

$(SG)/$(3).odb: $(SG)/$(3).inputs
	$$(call layout,flow/strip_group/$(1).tcl,$(SG)/logs/$(1).log)
endef
$(eval $(call layout_stage,clock_tree,placed,clock_tree))
$(eval $(call layout_stage,repair,clock_tree,repaired))
$(eval $(call layout_stage,global_route,repaired,global_route))
$(eval $(call layout_stage,route,global_route,routed))
$(eval $(call layout_stage,fill,routed,final))
$(SG)/final.def: $(SG)/final.odb

# Gated and free leaves of the tree at each corner, held to their limits before
# the flow goes on: repair starts only once both reports pass
$(SG)/reports/clock_leaves_%.rpt: $(SG)/clock_tree.odb flow/strip_group/clock_leaves.tcl flow/common/clock_trace.tcl
	LEAF_CORNER=$* $(call layout,flow/strip_group/clock_leaves.tcl,$(SG)/logs/clock_leaves_$*.log)

$(SG)/repaired.odb: $(SG)/reports/clock_leaves_ss.rpt $(SG)/reports/clock_leaves_ff.rpt

.PHONY: clock_tree-strip_group repair-strip_group global_route-strip_group route-strip_group fill-strip_group
clock_tree-strip_group: $(SG)/clock_tree.odb
repair-strip_group: $(SG)/repaired.odb
global_route-strip_group: $(SG)/global_route.odb
route-strip_group: $(SG)/routed.odb
fill-strip_group: $(SG)/final.odb

# Extraction rules of the kit: largest, nominal and smallest RC
RCX_DIR := $(PDK_ROOT)/sky130A/libs.tech/openlane
export RCX_MAX := $(RCX_DIR)/rules.openrcx.sky130A.max.calibre
export RCX_NOMINAL := $(RCX_DIR)/rules.openrcx.sky130A.nom.calibre
export RCX_MIN := $(RCX_DIR)/rules.openrcx.sky130A.min.calibre

# Final reports in each mode, on extracted wires; the functional run also writes
# the routed netlist
.PHONY: report-strip_group
report-strip_group: $(SG)/reports/final_func_summary.rpt $(SG)/reports/final_shift_summary.rpt

$(SG)/reports/final_%_summary.rpt: $(SG)/final.odb flow/strip_group/final_report.tcl sdc/strip_group.sdc sdc/strip_group_%.sdc
	REPORT_MODE=$* $(call layout,flow/strip_group/final_report.tcl,$(SG)/logs/final_report_$*.log)

$(SG)/final.v: $(SG)/reports/final_func_summary.rpt

# GDS: the kit's cell layouts merged into the routed DEF, with the pin shapes
# copied to the drawing datatype
CELL_GDS := $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds
LAYOUT_TECH := $(PLATFORM_DIR)/sky130hd.lyt
.PHONY: gds-strip_group layout-strip_group
gds-strip_group: $(SG)/final.gds
layout-strip_group: $(SG)/final.gds report-strip_group views-strip_group

# $(call stream_gds,DEF,GDS,MACRO_LEFS,MACRO_GDS,BLOCK_GDS)
stream_gds = klayout -zz -r flow/common/stream_gds.py -rd design=$(1) -rd out=$(2) -rd tech=$(LAYOUT_TECH) \
    -rd lefs="$(abspath $(TECH_LEF) $(CELL_LEF) $(3))" -rd gds="$(strip $(CELL_GDS) $(4))" -rd blocks="$(5)"

$(SG)/gds.inputs: FORCE $(SG)/final.def
	$(call stamp,$(SG)/final.def flow/common/stream_gds.py $(CELL_GDS) $(LAYOUT_TECH) $(TECH_LEF) $(CELL_LEF),$(call stream_gds,,))

$(SG)/final.gds: $(SG)/gds.inputs
	$(call stream_gds,$(SG)/final.def,$@) 2>&1 | tee $(SG)/logs/gds.log

# Partition views for the top, from the final partition database
# Each corner's model is written in a session of its own, with its own
# extraction of the wires.
PARTITION_VIEW_SOURCE := $(SG)/final.odb
.PHONY: views-strip_group
views-strip_group: $(PARTITION_LEF) $(PARTITION_LIB_SLOW) $(PARTITION_LIB_TYPICAL) $(PARTITION_LIB_FAST)

# $(call write_view,CELL,DATABASE,SDC,LIBRARIES,RULES,MODEL,LOG)
write_view = VIEW_CELL=$(1) VIEW_SOURCE=$(2) VIEW_SDC=$(3) VIEW_LIBS="$(4)" VIEW_RULES=$(5) VIEW_MODEL=$(6) \
    $(call layout,flow/common/views.tcl,$(7))

$(PARTITION_VIEWS)/views.inputs: FORCE $(PARTITION_VIEW_SOURCE)
	$(call stamp,$(PARTITION_VIEW_SOURCE) flow/common/views.tcl sdc/strip_group.sdc $(SG_SDC) $(LIB_SLOW) $(LIB_TYPICAL) $(LIB_FAST) \
	    $(RCX_MAX) $(RCX_NOMINAL) $(RCX_MIN))

$(PARTITION_LEF) $(PARTITION_LIB_SLOW): $(PARTITION_VIEWS)/views.inputs
	VIEW_LEF=$(PARTITION_LEF) $(call write_view,strip_group,$(PARTITION_VIEW_SOURCE),$(SG_SDC),$(LIB_SLOW),$(RCX_MAX),$(PARTITION_LIB_SLOW),$(SG)/logs/views_slow.log)

$(PARTITION_LIB_TYPICAL): $(PARTITION_VIEWS)/views.inputs
	$(call write_view,strip_group,$(PARTITION_VIEW_SOURCE),$(SG_SDC),$(LIB_TYPICAL),$(RCX_NOMINAL),$@,$(SG)/logs/views_typical.log)

$(PARTITION_LIB_FAST): $(PARTITION_VIEWS)/views.inputs
	$(call write_view,strip_group,$(PARTITION_VIEW_SOURCE),$(SG_SDC),$(LIB_FAST),$(RCX_MIN),$@,$(SG)/logs/views_fast.log)

# Sign-off's early checks under each grade, on the latest placed DEF or else
# the netlist, each in a folder of its own so that a whole run's report stays.
# The top's are those of the ECO's configurations, on the patched copy's netlist.
GRADE_CONFIGS_strip_group := signoff/strip_group.toml signoff/strip_group_82mhz.toml
GRADE_CONFIGS_count_core := signoff/count_core_eco.toml signoff/count_core_eco_82mhz.toml
.PHONY: early-strip_group early-count_core
early-strip_group: $(SG)/placed.odb
	$(foreach config,$(GRADE_CONFIGS_strip_group),signoff run $(config) --early $(SG)/placed.def \
	  --out $(BUILD)/early/$(basename $(notdir $(config))) &&) true

early-count_core: $(ECO_SYNTH) $(PARTITION_LEF) $(PARTITION_LIB_SLOW) $(PARTITION_LIB_TYPICAL) $(PARTITION_LIB_FAST)
	$(foreach config,$(GRADE_CONFIGS_count_core),signoff run $(config) --early $(ECO_SYNTH) \
	  --out $(BUILD)/early/$(basename $(notdir $(config))) &&) true

# Project checks: equivalence, scan shift and unknown outputs
# Each check runs its steps in a make of its own and ends with a PASS or FAIL
# line, so that a step that cannot run ends in FAIL as well.
CHECKS := $(BUILD)/checks
check_result = @start=$$SECONDS; \
    if $(MAKE) --no-print-directory $(2); then echo "$(1): PASS ($$((SECONDS - start)) s)"; \
    else echo "$(1): FAIL ($$((SECONDS - start)) s)"; exit 1; fi

.PHONY: equiv-strip_group equiv_routed-strip_group scan_shift-strip_group scan_shift-count_core xcheck
equiv-strip_group:
	$(call check_result,$@,equiv_steps-strip_group)

equiv_routed-strip_group:
	$(call check_result,$@,equiv_routed_steps-strip_group)

scan_shift-strip_group:
	$(call check_result,$@,scan_shift_steps-strip_group)

scan_shift-count_core:
	$(call check_result,$@,scan_shift_steps-count_core)

xcheck:
	$(call check_result,$@,xcheck_steps)

# Netlist of the placed partition
$(CHECKS)/strip_group/placed.inputs: FORCE $(SG)/placed.odb
	$(call stamp,$(SG)/placed.odb scripts/write_netlist.tcl,$(call layout,scripts/write_netlist.tcl,))

$(CHECKS)/strip_group/placed.v: $(CHECKS)/strip_group/placed.inputs
	NETLIST_DB=$(SG)/placed.odb NETLIST_OUT=$@ $(call layout,scripts/write_netlist.tcl,$(CHECKS)/strip_group/placed_netlist.log)

# Equivalence of a partition netlist with the RTL, with scan_en held at 0 and
# the scan outputs, which the RTL ties low, left out of both
# The proof pairs registers one to one and drops the spare flops, which nothing
# reads, so the netlist's unpaired registers are then held to the spare list.
# The checker's own declaration of unread spares asks for a reset on every
# register, which 4,707 of the partition's 6,072 do not have.
# $(call equivalence_rules,NAME,NETLIST,EXTRA_JOB_LINES)
EQUIV_NETLIST_strip_group ?= $(CHECKS)/strip_group/placed.v
EQUIV_ROUTED_NETLIST_strip_group ?= $(SG)/final.v

define equivalence_rules
$(CHECKS)/$(1)_strip_group/in/reference.inputs: FORCE
	$$(call stamp,$$(call sources,$$(RTL_LIST_strip_group)) $$(LIB_SLOW),$$(call reference,strip_group,$$(RTL_LIST_strip_group),reference.v,scan_out))

$(CHECKS)/$(1)_strip_group/in/reference.v: $(CHECKS)/$(1)_strip_group/in/reference.inputs
	$$(call reference,strip_group,$$(RTL_LIST_strip_group),$$@,scan_out)

$(CHECKS)/$(1)_strip_group/in/netlist.inputs: FORCE $(2)
	$$(call stamp,$(2) scripts/drop_ports.tcl,$(2))

$(CHECKS)/$(1)_strip_group/in/netlist.v: $(CHECKS)/$(1)_strip_group/in/netlist.inputs
	tclsh scripts/drop_ports.tcl $(2) $$@ strip_group scan_out

.PHONY: $(1)_steps-strip_group
$(1)_steps-strip_group: $(CHECKS)/$(1)_strip_group/in/reference.v $(CHECKS)/$(1)_strip_group/in/netlist.v
	@echo "$(1)-strip_group: proving $(2) equal to the RTL, scan_en held at 0"
	@$$(call equivalence_job,$(CHECKS)/$(1)_strip_group/job.yaml,strip_group,clk ring_clk,scan_en: 0,$(3))
	$$(call equivalence,$(CHECKS)/$(1)_strip_group) 2>&1 | tee $(abspath $(CHECKS)/$(1)_strip_group/equivalence.log)
	$$(call equivalence_spares,$(CHECKS)/$(1)_strip_group,$(SG)/spares.tsv)
endef
# The clock tree builder copies clock gates, so the routed netlist's registers
# may take copies of a gate.
$(eval $(call equivalence_rules,equiv,$(EQUIV_NETLIST_strip_group)))
$(eval $(call equivalence_rules,equiv_routed,$(EQUIV_ROUTED_NETLIST_strip_group),"cloned_gates: allow"))

# Scan shift simulation of a routed netlist through every chain, with the chain
# lengths traced in the stitched database
# The terminal leaves out the SRAM model's message at every access, which the
# simulation log keeps.
# $(call scan_shift_rules,LEVEL,DATABASE,NETLISTS,PARTITION_CHAIN_REPORT)
SCAN_NETLIST_strip_group ?= $(SG)/final.v
SCAN_NETLIST_count_core ?= $(TOP_SIGNOFF)/final.v $(SG)/final.v

define scan_shift_rules
$(CHECKS)/scan_shift_$(1)/chains.inputs: FORCE $(2) $(4)
	$$(call stamp,$(2) $(4) scripts/scan_chains.tcl,$$(call layout,scripts/scan_chains.tcl,))

$(CHECKS)/scan_shift_$(1)/chains.rpt: $(CHECKS)/scan_shift_$(1)/chains.inputs
	CHAIN_DB=$(2) CHAIN_REPORT=$$@ CHAIN_ARGUMENTS=$(CHECKS)/scan_shift_$(1)/chains.args \
	    CHAIN_BLOCKS="$(addprefix strip_group=,$(4))" \
	    $$(call layout,scripts/scan_chains.tcl,$(CHECKS)/scan_shift_$(1)/chains.log)

$(CHECKS)/scan_shift_$(1)/chains.args: $(CHECKS)/scan_shift_$(1)/chains.rpt

.PHONY: scan_shift_steps-$(1)
scan_shift_steps-$(1): $(CHECKS)/scan_shift_$(1)/chains.args $(3)
	@echo "scan_shift-$(1): shifting through every chain of $(3)"
	@printf '%s\n' $(3) tb/scan_chain_check.sv tb/scan_$(1)_tb.sv > $(CHECKS)/scan_shift_$(1)/files.f
	$$(call simulate_cells,$(CHECKS)/scan_shift_$(1)/files.f $(CHECKS)/scan_shift_$(1)/chains.args,scan_$(1)_tb,1) 2>&1 \
	    | tee $(CHECKS)/scan_shift_$(1)/simulation.log | sed -e '/ Reading /d' -e '/ Writing /d'
	@grep -q '^scan shift: PASS' $(CHECKS)/scan_shift_$(1)/simulation.log
endef
$(eval $(call scan_shift_rules,strip_group,$(SG)/final.odb,$(SCAN_NETLIST_strip_group),))
$(eval $(call scan_shift_rules,count_core,$(TOP_SIGNOFF)/final.odb,$(SCAN_NETLIST_count_core),$(CHECKS)/scan_shift_strip_group/chains.rpt))

# Bench runs at the faster grade's clk period, in the simulator
# The period changes only how clk edges fall against ring_clk edges, so the
# runs repeated here are those whose outcome rests on the crossings between
# the two clocks and on the resets' timing against them: the trigger and ring
# update run, both reset runs and the saturated-increment run with its status
# reads after each reset. The other runs see the same cycles at any period.
PERIOD_BENCH_RUNS ?= trigger reset_core reset_both ring_length+four_lanes+drain+forwarding+views+field_resets
PERIOD_BENCH_DIR = $(CHECKS)/bench_period_$*

.PHONY: bench_period-75mhz bench_period-82mhz
bench_period-75mhz bench_period-82mhz: bench_period-%: $(ECO_BUILD)/src.done
	@mkdir -p $(PERIOD_BENCH_DIR)
	@printf '%s\n' $(ECO_SOURCE)/tb/cc_model.sv $(ECO_SOURCE)/tb/count_core_tb.sv > $(PERIOD_BENCH_DIR)/bench.f
	@status=0; for test in $(PERIOD_BENCH_RUNS); do \
	  plusargs=$$(grep -e "+test=$$test " $(ECO_SOURCE)/tb/runs.txt); \
	  if [ -z "$$plusargs" ]; then echo "bench_period-$*: no run +test=$$test in the bench"; status=1; continue; fi; \
	  log=$(PERIOD_BENCH_DIR)/$$(echo $$test | tr '+' '_').log; \
	  echo "bench_period-$*: $$plusargs +period_ns=$(GRADE_PERIOD_$*)"; \
	  $(call simulate_cells,$(ECO_LISTS) $(PERIOD_BENCH_DIR)/bench.f,count_core_tb,1) $$plusargs +period_ns=$(GRADE_PERIOD_$*) \
	    > $$log 2>&1; simulator=$$?; \
	  if [ $$simulator -eq 0 ] && [ "$$(grep -v '^ *[0-9]* \(Reading\|Writing\) ' $$log | grep -v warning | tail -n 1)" = "BENCH PASS" ] \
	      && ! grep -q -e 'BENCH FAIL' -e '^\[.*\] FAIL ' $$log; then \
	    echo "bench_period-$*: $$test: PASS"; \
	  else echo "bench_period-$*: $$test: FAIL, see $$log"; status=1; fi; \
	done; exit $$status

# Four-state simulation of the top's RTL from an unknown state: no control
# output may be unknown once the resets have acted
# The top's RTL is the ECO's patched copy unless told otherwise.
XCHECK_LISTS ?= $(ECO_LISTS)
XCHECK_TB ?= $(ECO_SOURCE)/tb/xcheck_count_core_tb.sv

.PHONY: xcheck_steps
xcheck_steps: $(XCHECK_LISTS) $(foreach list,$(XCHECK_LISTS),$(call sources,$(list))) $(XCHECK_TB)
	@echo "xcheck: count_core from $(XCHECK_LISTS)"
	@mkdir -p $(CHECKS)/xcheck
	@echo $(XCHECK_TB) > $(CHECKS)/xcheck/files.f
	$(call simulate_cells,$(XCHECK_LISTS) $(CHECKS)/xcheck/files.f,xcheck_count_core_tb,1) 2>&1 \
	    | tee $(CHECKS)/xcheck/simulation.log
	@grep -q '^xcheck: PASS' $(CHECKS)/xcheck/simulation.log

FORCE:

-include flow/count_core/count_core.mk
-include flow/power.mk
-include flow/count_core/eco.mk
-include scripts/budgets.mk
-include scripts/reports.mk
-include scripts/lef_check.mk
-include scripts/gate_proof.mk
-include scripts/valid_reset.mk
-include scripts/status_hold.mk
-include scripts/eco_fault.mk

# Flat timing of both levels, each mode at ss and ff, with the clock caps
FLAT ?= $(BUILD)/flat
.PHONY: flat-timing
flat-timing: $(FLAT)/func.done $(FLAT)/shift.done

$(FLAT)/%.done: $(TOP_SIGNOFF)/final.odb $(TOP_SIGNOFF)/final_ss.spef $(BUILD)/strip_group/final.odb $(SG)/final.v scripts/flat_timing.tcl \
    sdc/count_core.sdc sdc/strip_group.sdc
	@mkdir -p $(FLAT)
	FLAT_MODE=$* FLAT_OUT=$(FLAT) TOP_LIBS="$(LIB_SLOW) $(SRAM_LIB)" TOP_LIBS_FAST="$(LIB_FAST) $(SRAM_LIB)" \
	  $(call layout,scripts/flat_timing.tcl,$(FLAT)/$*.log)
	@touch $@

# Flat timing on a faulty input: one top ring_clk register's clock wire 1 ns
# late, so the ring_clk skew cap must fail
.PHONY: flat_fault
flat_fault: $(TOP_SIGNOFF)/final.odb $(TOP_SIGNOFF)/final_ss.spef $(BUILD)/strip_group/final.odb $(SG)/final.v
	@mkdir -p $(FLAT)/fault
	FLAT_MODE=func FLAT_OUT=$(FLAT)/fault FLAT_FAULT=tests/cases/flat_ring_skew_fault.tcl \
	  TOP_LIBS="$(LIB_SLOW) $(SRAM_LIB)" TOP_LIBS_FAST="$(LIB_FAST) $(SRAM_LIB)" \
	  $(call layout,scripts/flat_timing.tcl,$(FLAT)/fault/func.log); status=$$?; \
	  if [ $$status -ne 0 ] && grep -q "^flat timing: func FAIL: .*ring_clk spread" $(FLAT)/fault/func.log; then \
	    echo "flat timing: fails on the late ring_clk register, as it must"; \
	  else echo "flat timing: did not fail on the ring_clk spread of the fault case"; exit 1; fi

# Hand-off views of both levels, from the routed databases that the sign-off
# judged, with a manifest of every file
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
# Hand-off constraints: the functional mode of each speed grade and the shift mode
HANDOFF_SDC_SETS := $(addprefix func_,$(GRADES)) shift
SDC_MODE_shift := shift
SDC_PERIOD_shift := $(GRADE_PERIOD_82mhz)
$(foreach grade,$(GRADES),$(eval SDC_MODE_func_$(grade) := func)$(eval SDC_PERIOD_func_$(grade) := $(GRADE_PERIOD_$(grade))))
LIB_ss_100C_1v60 := $(LIB_SLOW)
LIB_tt_025C_1v80 := $(LIB_TYPICAL)
LIB_ff_n40C_1v95 := $(LIB_FAST)
PARTITION_LIB_ss_100C_1v60 := $(PARTITION_LIB_SLOW)
PARTITION_LIB_tt_025C_1v80 := $(PARTITION_LIB_TYPICAL)
PARTITION_LIB_ff_n40C_1v95 := $(PARTITION_LIB_FAST)
RULES_ss_100C_1v60 := $(RCX_MAX)
RULES_tt_025C_1v80 := $(RCX_NOMINAL)
RULES_ff_n40C_1v95 := $(RCX_MIN)

# Top abstract and timing views from the functional constraints, each corner
# in a session of its own, written beside the top that the sign-off judges
TOP_VIEW_SOURCE := $(TOP_SIGNOFF)/final.odb
TOP_VIEW_SDC := $(SDC_count_core_func)
TOP_MODELS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEWS)/count_core_$(corner).lib)

.PHONY: views-count_core
views-count_core: $(HANDOFF_VIEWS)/count_core.lef $(TOP_MODELS)

$(HANDOFF_VIEWS)/count_core.inputs: FORCE $(TOP_VIEW_SOURCE) $(SRAM_LIB) $(PARTITION_LIB_SLOW) $(PARTITION_LIB_TYPICAL) $(PARTITION_LIB_FAST)
	$(call stamp,$(TOP_VIEW_SOURCE) flow/common/views.tcl sdc/count_core.sdc $(TOP_VIEW_SDC) $(SRAM_LIB) \
	    $(foreach corner,$(HANDOFF_CORNERS),$(LIB_$(corner)) $(PARTITION_LIB_$(corner)) $(RULES_$(corner))))

$(HANDOFF_VIEWS)/count_core_ss_100C_1v60.lib: VIEW_LEF_SETTING = VIEW_LEF=$(HANDOFF_VIEWS)/count_core.lef
$(TOP_MODELS): $(HANDOFF_VIEWS)/count_core_%.lib: $(HANDOFF_VIEWS)/count_core.inputs
	$(VIEW_LEF_SETTING) $(call write_view,count_core,$(TOP_VIEW_SOURCE),$(TOP_VIEW_SDC),$(LIB_$*) $(SRAM_LIB) $(PARTITION_LIB_$*),$(RULES_$*),$@,$(TOP_SIGNOFF)/logs/views_$*.log)

$(HANDOFF_VIEWS)/count_core.lef: $(HANDOFF_VIEWS)/count_core_ss_100C_1v60.lib

# The LEF is written beside the slow model, so its copy waits for that model
$(HANDOFF)/count_core.lef: $(HANDOFF_VIEWS)/count_core_ss_100C_1v60.lib

# The partition's final reports write its SPEF beside the netlist
$(SG)/final_ss.spef $(SG)/final_ff.spef: $(SG)/reports/final_func_summary.rpt

# Files taken over from the level builds, each with the make target that builds it
# $(call handoff_copy,FILE,SOURCE,TARGET)
define handoff_copy
HANDOFF_FILES += $(1)
HANDOFF_ENTRIES += --entry $(1) $(3) $(2)
$(HANDOFF)/$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(eval $(call handoff_copy,count_core.gds,$(TOP_SIGNOFF)/final.gds,gds-count_core))
$(eval $(call handoff_copy,strip_group.gds,$(SG)/final.gds,gds-strip_group))
$(eval $(call handoff_copy,count_core.lef,$(HANDOFF_VIEWS)/count_core.lef,views-count_core))
$(eval $(call handoff_copy,strip_group.lef,$(PARTITION_LEF),views-strip_group))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_copy,count_core_$(corner).lib,$(HANDOFF_VIEWS)/count_core_$(corner).lib,views-count_core)))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_copy,strip_group_$(corner).lib,$(PARTITION_LIB_$(corner)),views-strip_group)))
$(eval $(call handoff_copy,count_core.v,$(TOP_SIGNOFF)/final.v,final_report-count_core))
$(eval $(call handoff_copy,strip_group.v,$(SG)/final.v,report-strip_group))
$(eval $(call handoff_copy,count_core_ss_100C_1v60.spef,$(TOP_SIGNOFF)/final_ss.spef,final_report-count_core))
$(eval $(call handoff_copy,count_core_ff_n40C_1v95.spef,$(TOP_SIGNOFF)/final_ff.spef,final_report-count_core))
$(eval $(call handoff_copy,strip_group_ss_100C_1v60.spef,$(SG)/final_ss.spef,report-strip_group))
$(eval $(call handoff_copy,strip_group_ff_n40C_1v95.spef,$(SG)/final_ff.spef,report-strip_group))

# Stand-alone constraints of the top in each mode
# The timer writes them out on the routed top, at the corners of the final
# reports, once the working constraints have found the register nearest the mean
# clock arrival. The written file names that register's clock pin, so it needs
# neither the sign-off's script nor a built clock tree to find it.
sdc_session = SDC_DB=$(TOP_VIEW_SOURCE) SDC_SPEF_SS=$(TOP_SIGNOFF)/final_ss.spef SDC_SPEF_FF=$(TOP_SIGNOFF)/final_ff.spef \
    SDC_LIBS_SS="$(LIB_SLOW) $(SRAM_LIB) $(PARTITION_LIB_SLOW)" SDC_LIBS_FF="$(LIB_FAST) $(SRAM_LIB) $(PARTITION_LIB_FAST)"
HANDOFF_FILES += $(foreach set,$(HANDOFF_SDC_SETS),count_core_$(set).sdc)
HANDOFF_ENTRIES += $(foreach set,$(HANDOFF_SDC_SETS),--entry count_core_$(set).sdc handoff $(SDC_count_core_$(SDC_MODE_$(set))))

$(HANDOFF)/count_core_%.sdc: $(TOP_VIEW_SOURCE) $(TOP_SIGNOFF)/final_ss.spef $(TOP_SIGNOFF)/final_ff.spef $(PARTITION_LIB_SLOW) $(PARTITION_LIB_FAST) \
    $(SRAM_LIB) flow/common/handoff_sdc.tcl sdc/count_core.sdc $(SDC_count_core_func) $(SDC_count_core_shift)
	@mkdir -p $(@D) $(TOP_SIGNOFF)/logs
	FUNC_PERIOD=$(SDC_PERIOD_$*) SDC_MODE=$(SDC_MODE_$*) SDC_IN=$(SDC_count_core_$(SDC_MODE_$*)) SDC_OUT=$@ $(sdc_session) \
	  $(call layout,flow/common/handoff_sdc.tcl,$(TOP_SIGNOFF)/logs/handoff_sdc_$*.log)

# Hand-off constraints check: in each mode the hand-off file must give the slack
# of the working constraints, within SDC_TOLERANCE (ns), at every endpoint and
# input and on the ten worst paths of setup at ss and of hold at ss and ff
# The comparison runs at every call, so that a check of another file
# (HANDOFF_SDC_DIR=FOLDER) leaves no result behind that passes for this one.
HANDOFF_SDC_DIR ?= $(HANDOFF)
SDC_TOLERANCE := 0.001
SDC_CHECK := $(CHECKS)/handoff_sdc

.PHONY: sdc_check-count_core
sdc_check-count_core: $(foreach set,$(HANDOFF_SDC_SETS),$(SDC_CHECK)/compare_$(set).rpt)
	@echo "sdc_check-count_core: PASS, $(HANDOFF_SDC_DIR) within $(SDC_TOLERANCE) ns in $(HANDOFF_SDC_SETS)"

$(SDC_CHECK)/compare_%.rpt: FORCE $(HANDOFF_SDC_DIR)/count_core_%.sdc $(TOP_VIEW_SOURCE) $(TOP_SIGNOFF)/final_ss.spef $(TOP_SIGNOFF)/final_ff.spef
	@mkdir -p $(@D)
	@echo "sdc_check-count_core: $*, sdc/count_core_$(SDC_MODE_$*).sdc at $(SDC_PERIOD_$*) ns against $(HANDOFF_SDC_DIR)/count_core_$*.sdc"
	FUNC_PERIOD=$(SDC_PERIOD_$*) SDC_MODE=$(SDC_MODE_$*) SDC_IN=$(SDC_count_core_$(SDC_MODE_$*)) SDC_SLACK=$(@D)/working_$*.tsv $(sdc_session) \
	  $(call layout,flow/common/handoff_sdc.tcl,$(@D)/working_$*.log)
	SDC_MODE=$(SDC_MODE_$*) SDC_IN=$(HANDOFF_SDC_DIR)/count_core_$*.sdc SDC_SLACK=$(@D)/handoff_$*.tsv $(sdc_session) \
	  $(call layout,flow/common/handoff_sdc.tcl,$(@D)/handoff_$*.log)
	python3 scripts/compare_slack.py --tolerance $(SDC_TOLERANCE) $(@D)/working_$*.tsv $(@D)/handoff_$*.tsv | tee $@

# Spare checks and the spare lists handed over
-include scripts/spare_check.mk

# Collect the files, check the constraints and write the manifest
# Files that an earlier hand-off left and that are no longer handed over are
# removed, so that the folder holds exactly what the manifest lists.
.PHONY: handoff
handoff: $(addprefix $(HANDOFF)/,$(HANDOFF_FILES)) sdc_check-count_core
	$(foreach stale,$(filter-out $(HANDOFF_FILES) MANIFEST.tsv,$(notdir $(wildcard $(HANDOFF)/*))),rm -f $(HANDOFF)/$(stale);)
	python3 scripts/handoff_manifest.py $(HANDOFF) $(HANDOFF_ENTRIES)
	@echo "handoff: $(words $(HANDOFF_FILES)) files and MANIFEST.tsv in $(HANDOFF)"

# Own checks of one speed grade, each in a folder of its own:
# flat-timing-GRADE, budgets-GRADE and port_model-GRADE
GRADE_CHECKS := flat-timing budgets port_model
define grade_rules
.PHONY: flat-timing-$(1) budgets-$(1) port_model-$(1)
flat-timing-$(1):
	$$(MAKE) --no-print-directory flat-timing FUNC_PERIOD=$(GRADE_PERIOD_$(1)) FLAT=$(BUILD)/flat_$(1)

budgets-$(1):
	$$(MAKE) --no-print-directory budgets FUNC_PERIOD=$(GRADE_PERIOD_$(1)) BUDGETS=$(BUILD)/budgets_$(1)

port_model-$(1):
	$$(MAKE) --no-print-directory port_model FUNC_PERIOD=$(GRADE_PERIOD_$(1)) PORT_MODEL_OUT=$(BUILD)/port_model_$(1)
endef
$(foreach grade,$(GRADES),$(eval $(call grade_rules,$(grade))))

# Whole sign-off: every level from a clean checkout with the ECO on the routed
# top, the sign-off command on the partition and the ECO's top under each
# grade, then the project's own checks on the ECO's layout. Every step runs,
# and the last lines give each step's verdict.
# SIGNOFF_FLAGS=--release applies the release bars.
SIGNOFF_FLAGS ?=
OWN_CHECKS := lef_check lef_check_fault check-strip_group check_utilisation-strip_group check-count_core check-count_core_eco check-power-sources scan_shift-strip_group scan_shift-count_core xcheck equiv_routed-strip_group \
    gate_proof-strip_group gate_fault-strip_group valid_reset-strip_group status_hold \
    spare_check-strip_group spare_check-count_core spare_check-count_core_eco spare_check_fault eco_fault flat_fault \
    $(foreach grade,$(GRADES),$(addsuffix -$(grade),$(GRADE_CHECKS)))

.PHONY: signoff
signoff:
	SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" GRADES="$(GRADES)" OWN_CHECKS="$(OWN_CHECKS)" SIGNOFF_LOGS=$(BUILD)/signoff_steps \
	  bash scripts/signoff_all.sh

# Placement gate: the flow stops on an unconstrained endpoint, a constraint
# that matches nothing, an illegal placement or an unconnected supply
.PHONY: gate-strip_group
gate-strip_group: $(SG)/placed.odb flow/common/place_gate.tcl
	GATE_DB=$(SG)/placed.odb GATE_SDC=$(SG_SDC) GATE_LIBS="$(LIB_SLOW)" GATE_OUT=$(SG)/gate \
	  $(call layout,flow/common/place_gate.tcl,$(SG)/logs/gate.log)

# Partition layout picture
.PHONY: image-strip_group
image-strip_group: $(SG)/strip_group_final.png $(SG)/strip_group_gates.png $(SG)/strip_group_spares.png

# The spare groups in red
$(SG)/reports/spare_boxes.txt: $(SG)/final.odb $(SG)/spares.tsv flow/common/spare_boxes.tcl flow/common/spare_cells.tcl
	SPARE_DB=$(SG)/final.odb SPARE_LIST=$(SG)/spares.tsv SPARE_BOXES=$@ \
	  $(call layout,flow/common/spare_boxes.tcl,$(SG)/logs/spare_boxes.log)

$(SG)/strip_group_spares.png: $(SG)/final.gds $(SG)/reports/spare_boxes.txt flow/common/image_marks.py
	klayout -zz -r flow/common/image_marks.py -rd gds=$(SG)/final.gds -rd cells=$(SG)/reports/spare_boxes.txt \
	  -rd out=$@ -rd width=900

# The clock gates in red and the flops on their outputs in blue
$(SG)/reports/gate_cells.txt: $(SG)/final.odb flow/strip_group/gate_cells.tcl
	GATE_CELLS=$@ $(call layout,flow/strip_group/gate_cells.tcl,$(SG)/logs/gate_cells.log)

$(SG)/strip_group_gates.png: $(SG)/final.gds $(SG)/reports/gate_cells.txt flow/common/image_marks.py
	klayout -zz -r flow/common/image_marks.py -rd gds=$(SG)/final.gds -rd cells=$(SG)/reports/gate_cells.txt \
	  -rd out=$@ -rd width=900

$(SG)/strip_group_final.png: $(SG)/final.def flow/strip_group/image.tcl
	IMAGE_WIDTH=700 $(TOP_IMAGE_TOOL) flow/strip_group/image.tcl 2>&1 | tee $(SG)/logs/image.log

# ECO on a final database: repair a limit that it breaks and route the change
# The stage reads LEVEL/final.odb as it stands, without rebuilding it, and
# writes eco.odb and eco.def beside it only when something is repaired.
# $(call eco_rules,LEVEL,FOLDER,SDC,LIBS,LIBS_FAST,TOP_LAYER,SLEW_MARGIN)
define eco_rules
ECO_DIR_$(1) ?= $(2)
ECO_SDC_$(1) ?= $(3)

.PHONY: eco-$(1)
eco-$(1):
	@mkdir -p $$(ECO_DIR_$(1))/logs
	ECO_DIR=$$(ECO_DIR_$(1)) ECO_SDC=$$(ECO_SDC_$(1)) ECO_LIBS="$(4)" ECO_LIBS_FAST="$(5)" \
	  ECO_TOP_LAYER=$(6) ECO_SLEW_MARGIN=$(7) $$(call layout,flow/common/eco.tcl,$$(ECO_DIR_$(1))/logs/eco.log)
endef
$(eval $(call eco_rules,strip_group,$(SG),$(SG_SDC),$(LIB_SLOW),$(LIB_FAST),met4,0))
# The top's flow constraints time scan_en free against the functional budget,
# which no limit sets, so the top is judged in its functional mode.
$(eval $(call eco_rules,count_core,$(BUILD)/count_core,$(SDC_count_core_func),$$(TOP_LIBS),$$(TOP_LIBS_FAST),met5,20))
