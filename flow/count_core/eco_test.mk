# Top ECO test

# The test copies the routed top into a scratch folder, runs the ECO stage there
# under constraints with tightened clock margins, and checks that no partition
# or SRAM moved. It reads the final top as it stands and never rebuilds it.
ECO_TEST_DIR := $(BUILD)/eco_top/count_core
ECO_TEST_SDC := tests/cases/count_core_eco_tight.sdc
ECO_TEST_MACROS := strip_group=4 $(SRAM_NAME)=8
ECO_TEST_FILES := final.odb final.def final_ss.spef final_ff.spef

.PHONY: eco_test-count_core eco_test_steps-count_core
eco_test-count_core:
	$(call check_result,$@,eco_test_steps-count_core)

eco_test_steps-count_core:
	@for file in $(ECO_TEST_FILES); do \
	  test -f $(BUILD)/count_core/$$file || { echo "eco_test-count_core: no $(BUILD)/count_core/$$file"; exit 1; }; \
	done
	@echo "eco_test-count_core: copying the final top to $(ECO_TEST_DIR)"
	rm -rf $(ECO_TEST_DIR)
	mkdir -p $(ECO_TEST_DIR)
	cp $(addprefix $(BUILD)/count_core/,$(ECO_TEST_FILES)) $(ECO_TEST_DIR)/
	@echo "eco_test-count_core: ECO under $(ECO_TEST_SDC)"
	$(MAKE) --no-print-directory eco-count_core ECO_DIR_count_core=$(ECO_TEST_DIR) ECO_SDC_count_core=$(ECO_TEST_SDC)
	@echo "eco_test-count_core: comparing the partitions and SRAMs before and after"
	tclsh scripts/compare_macros.tcl $(ECO_TEST_DIR)/final.def $(ECO_TEST_DIR)/eco.def $(ECO_TEST_MACROS) \
	  | tee $(ECO_TEST_DIR)/reports/eco_macros.rpt
	@echo "eco_test-count_core: streaming $(ECO_TEST_DIR)/eco.gds"
	$(call stream_top,$(ECO_TEST_DIR)/eco.def,$(ECO_TEST_DIR)/eco.gds) 2>&1 | tee $(ECO_TEST_DIR)/logs/gds.log
