# Worst paths and bank table of the routed levels

# Both reports read the final databases as they stand and never rebuild them,
# so they run on every call.
REPORTS_DIR ?= $(BUILD)/reports
REPORT_LIBS_strip_group = $(LIB_SLOW)
REPORT_LIBS_FAST_strip_group = $(LIB_FAST)
REPORT_LIBS_count_core = $(TOP_LIBS)
REPORT_LIBS_FAST_count_core = $(TOP_LIBS_FAST)

.PHONY: worst-paths bank-table
worst-paths: runs/worst_paths_strip_group.txt runs/worst_paths_count_core.txt
bank-table: runs/bank_table.txt

# Worst setup and hold paths of each level in both modes, with their causes
runs/worst_paths_%.txt: FORCE
	@mkdir -p $(REPORTS_DIR)/logs
	for mode in func shift; do \
	  WORST_LEVEL=$* WORST_MODE=$$mode WORST_DIR=$(BUILD)/$* WORST_OUT=$(REPORTS_DIR)/worst_paths_$*_$$mode.txt \
	  WORST_LIBS="$(REPORT_LIBS_$*)" WORST_LIBS_FAST="$(REPORT_LIBS_FAST_$*)" \
	  $(call layout,scripts/worst_paths.tcl,$(REPORTS_DIR)/logs/worst_paths_$*_$$mode.log) || exit 1; \
	done
	{ echo "Written by scripts/worst_paths.tcl (make worst-paths) from $(BUILD)/$*/final.odb, final_ss.spef and final_ff.spef"; \
	  echo; cat $(REPORTS_DIR)/worst_paths_$*_func.txt $(REPORTS_DIR)/worst_paths_$*_shift.txt; } > $@

# Routed wire and slack along each bank's increment loop, with the latency of
# the testbench's latency run, which sign-off's bench check writes
BANK_BENCH_LOG ?= $(BUILD)/signoff/count_core/bench/run.test=latency,seed=3.log

runs/bank_table.txt: FORCE
	@mkdir -p $(REPORTS_DIR)/logs
	BANK_DIR=$(BUILD)/count_core BANK_BENCH_LOG="$(BANK_BENCH_LOG)" BANK_REPORT=$(REPORTS_DIR)/bank_table.rpt \
	  BANK_LIBS="$(REPORT_LIBS_count_core)" BANK_LIBS_FAST="$(REPORT_LIBS_FAST_count_core)" \
	  $(call layout,scripts/bank_table.tcl,$(REPORTS_DIR)/logs/bank_table.log)
	{ echo "Written by scripts/bank_table.tcl (make bank-table) from $(BUILD)/count_core/final.odb and final_ss.spef, latency from $(BANK_BENCH_LOG)"; \
	  echo; cat $(REPORTS_DIR)/bank_table.rpt; } > $@
