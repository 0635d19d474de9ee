# Worst paths and bank table of the routed levels

# Both reports read the final databases as they stand and never rebuild them,
# so they run on every call. Each runs once for each speed grade, with the
# grade's period in FUNC_PERIOD.
REPORTS_DIR ?= $(BUILD)/reports
REPORT_LEVELS := strip_group count_core
REPORT_DIR_strip_group = $(SG)
REPORT_DIR_count_core = $(TOP_SIGNOFF)
REPORT_LIBS_strip_group = $(LIB_SLOW)
REPORT_LIBS_FAST_strip_group = $(LIB_FAST)
REPORT_LIBS_count_core = $(TOP_LIBS)
REPORT_LIBS_FAST_count_core = $(TOP_LIBS_FAST)

# Functional period of the levels' final reports, the layout's grade
WORST_REPORT_PERIOD ?= $(GRADE_PERIOD_82mhz)

WORST_PATH_FILES := $(foreach level,$(REPORT_LEVELS),$(foreach grade,$(GRADES),runs/worst_paths_$(level)_$(grade).txt))
BANK_TABLE_FILES := $(foreach grade,$(GRADES),runs/bank_table_$(grade).txt)

.PHONY: worst-paths bank-table report-grades
worst-paths: report-grades $(WORST_PATH_FILES)
bank-table: report-grades $(BANK_TABLE_FILES)

# Check that the speed grades are defined
report-grades:
	@test -n "$(strip $(GRADES))" || { echo "reports: no speed grade in GRADES"; exit 1; }
	@$(foreach grade,$(GRADES),test -n "$(GRADE_PERIOD_$(grade))" || { echo "reports: no period for grade $(grade)"; exit 1; };) true
	@test -n "$(WORST_REPORT_PERIOD)" || { echo "reports: no period for the final reports"; exit 1; }

# Name the level and grade of each report
$(foreach level,$(REPORT_LEVELS),$(foreach grade,$(GRADES),\
  $(eval runs/worst_paths_$(level)_$(grade).txt: REPORT_LEVEL := $(level))\
  $(eval runs/worst_paths_$(level)_$(grade).txt: REPORT_GRADE := $(grade))))
$(foreach grade,$(GRADES),$(eval runs/bank_table_$(grade).txt: REPORT_GRADE := $(grade)))

# Worst setup and hold paths of each level in both modes, with their causes
$(WORST_PATH_FILES): runs/worst_paths_%.txt: FORCE
	@mkdir -p $(REPORTS_DIR)/logs
	@echo "worst paths: $(REPORT_LEVEL) at grade $(REPORT_GRADE), FUNC_PERIOD $(GRADE_PERIOD_$(REPORT_GRADE)) ns"
	for mode in func shift; do \
	  FUNC_PERIOD=$(GRADE_PERIOD_$(REPORT_GRADE)) WORST_REPORT_PERIOD=$(WORST_REPORT_PERIOD) \
	  WORST_LEVEL=$(REPORT_LEVEL) WORST_MODE=$$mode WORST_DIR=$(REPORT_DIR_$(REPORT_LEVEL)) WORST_OUT=$(REPORTS_DIR)/worst_paths_$*_$$mode.txt \
	  WORST_LIBS="$(REPORT_LIBS_$(REPORT_LEVEL))" WORST_LIBS_FAST="$(REPORT_LIBS_FAST_$(REPORT_LEVEL))" \
	  $(call layout,scripts/worst_paths.tcl,$(REPORTS_DIR)/logs/worst_paths_$*_$$mode.log) || exit 1; \
	done
	{ echo "Written by scripts/worst_paths.tcl (make worst-paths) from $(REPORT_DIR_$(REPORT_LEVEL))/final.odb, final_ss.spef and final_ff.spef, grade $(REPORT_GRADE) with FUNC_PERIOD $(GRADE_PERIOD_$(REPORT_GRADE)) ns"; \
	  echo; cat $(REPORTS_DIR)/worst_paths_$*_func.txt $(REPORTS_DIR)/worst_paths_$*_shift.txt; } > $@

# Routed wire and slack along each bank's increment loop, with the latency of
# the testbench's latency run, which each grade's sign-off bench check writes
BANK_BENCH_LOG_75mhz ?= $(BUILD)/signoff/count_core_eco/bench/run.test=latency,seed=3.log
BANK_BENCH_LOG_82mhz ?= $(BUILD)/signoff/count_core_eco_82mhz/bench/run.test=latency,seed=3.log

$(BANK_TABLE_FILES): runs/bank_table_%.txt: FORCE
	@mkdir -p $(REPORTS_DIR)/logs
	@test -n "$(BANK_BENCH_LOG_$(REPORT_GRADE))" || { echo "bank table: no bench log named for grade $(REPORT_GRADE)"; exit 1; }
	@echo "bank table: grade $(REPORT_GRADE), FUNC_PERIOD $(GRADE_PERIOD_$(REPORT_GRADE)) ns"
	FUNC_PERIOD=$(GRADE_PERIOD_$(REPORT_GRADE)) BANK_DIR=$(TOP_SIGNOFF) BANK_BENCH_LOG="$(BANK_BENCH_LOG_$(REPORT_GRADE))" \
	  BANK_REPORT=$(REPORTS_DIR)/bank_table_$*.rpt \
	  BANK_LIBS="$(REPORT_LIBS_count_core)" BANK_LIBS_FAST="$(REPORT_LIBS_FAST_count_core)" \
	  $(call layout,scripts/bank_table.tcl,$(REPORTS_DIR)/logs/bank_table_$*.log)
	{ echo "Written by scripts/bank_table.tcl (make bank-table) from $(TOP_SIGNOFF)/final.odb and final_ss.spef, grade $(REPORT_GRADE) with FUNC_PERIOD $(GRADE_PERIOD_$(REPORT_GRADE)) ns, latency from $(BANK_BENCH_LOG_$(REPORT_GRADE))"; \
	  echo; cat $(REPORTS_DIR)/bank_table_$*.rpt; } > $@
