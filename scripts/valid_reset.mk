# The partition's decision valid bits under the core reset (DR-2)
#
# tests/sg_valid_reset_tb.sv drives the partition's RTL, with the kit's cell
# models for its clock gates, and requires every decision valid bit to read 0
# while the core reset is low, the reset asserted in every cycle of a hit's way
# through the window. Sign-off's mutant draw leaves the removal of one valid
# bit's reset as a survivor, since no port shows it for a reset of the
# specified length; this bench is its test. The fault step runs the bench on a
# copy of the RTL with channel 48's valid reset removed
# (tests/cases/valid_reset_fault.patch), where it must fail.

VALID_RESET := $(CHECKS)/valid_reset
VALID_RESET_TB := tests/sg_valid_reset_tb.sv
VALID_RESET_FAULT := tests/cases/valid_reset_fault.patch

.PHONY: valid_reset-strip_group valid_reset_steps valid_reset_fault_steps
valid_reset-strip_group:
	$(call check_result,$@,valid_reset_steps valid_reset_fault_steps)

valid_reset_steps: $(call sources,$(RTL_LIST_strip_group)) $(VALID_RESET_TB)
	@mkdir -p $(VALID_RESET)
	$(call simulate_cells,$(RTL_LIST_strip_group),sg_valid_reset_tb,1) $(VALID_RESET_TB) \
	  > $(VALID_RESET)/run.log 2>&1; status=$$?; tail -n 3 $(VALID_RESET)/run.log; \
	  [ $$status -eq 0 ] && grep -q "sg_valid_reset_tb: PASS" $(VALID_RESET)/run.log

valid_reset_fault_steps: $(call sources,$(RTL_LIST_strip_group)) $(VALID_RESET_TB) $(VALID_RESET_FAULT)
	rm -rf $(VALID_RESET)/fault
	mkdir -p $(VALID_RESET)/fault
	cp -r rtl $(VALID_RESET)/fault/
	patch -d $(VALID_RESET)/fault -p1 --forward --no-backup-if-mismatch < $(VALID_RESET_FAULT)
	sed -e 's@^rtl/@$(abspath $(VALID_RESET))/fault/rtl/@' $(RTL_LIST_strip_group) > $(VALID_RESET)/fault/strip_group.f
	cd $(VALID_RESET)/fault && $(call simulate_cells,strip_group.f,sg_valid_reset_tb,1) \
	  $(abspath $(VALID_RESET_TB)) > run.log 2>&1; status=$$?; tail -n 3 run.log; \
	  if [ $$status -ne 0 ] && grep -q "sg_valid_reset_tb: FAIL" run.log; then \
	    echo "valid reset: the bench fails on the copy without channel 48's valid reset, as it must"; \
	  else echo "valid reset: the bench did not fail on the faulty copy"; exit 1; fi
