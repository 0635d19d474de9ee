# The partition's decision valid bits under the core reset (DR-2), and the
# clock phase of its gated registers
#
# tests/sg_valid_reset_tb.sv drives the partition's RTL, with the kit's cell
# models for its clock gates. It requires every decision valid bit to read 0
# while the core reset is low, the reset asserted in every cycle of a hit's way
# through the window, and the compare, window and decision registers to hold
# between a falling edge and the next rising one. Sign-off's mutant draws leave
# the removal of one valid bit's reset (partition) and an inverted clock at one
# channel gate (top) as survivors, since the locked bench's ports do not show
# them; this bench is their test. Each fault step runs the bench on a copy of
# the RTL with one of them (tests/cases/valid_reset_fault.patch,
# tests/cases/clock_phase_fault.patch), where it must fail.

VALID_RESET := $(CHECKS)/valid_reset
VALID_RESET_TB := tests/sg_valid_reset_tb.sv
VALID_RESET_FAULTS := valid_reset clock_phase

.PHONY: valid_reset-strip_group valid_reset_steps
valid_reset-strip_group:
	$(call check_result,$@,valid_reset_steps $(addprefix valid_reset_fault_steps-,$(VALID_RESET_FAULTS)))

valid_reset_steps: $(call sources,$(RTL_LIST_strip_group)) $(VALID_RESET_TB)
	@mkdir -p $(VALID_RESET)
	$(call simulate_cells,$(RTL_LIST_strip_group),sg_valid_reset_tb,1) $(VALID_RESET_TB) \
	  > $(VALID_RESET)/run.log 2>&1; status=$$?; tail -n 3 $(VALID_RESET)/run.log; \
	  [ $$status -eq 0 ] && grep -q "sg_valid_reset_tb: PASS" $(VALID_RESET)/run.log

# $(call valid_reset_fault_rules,NAME)
define valid_reset_fault_rules
.PHONY: valid_reset_fault_steps-$(1)
valid_reset_fault_steps-$(1): $$(call sources,$$(RTL_LIST_strip_group)) $$(VALID_RESET_TB) tests/cases/$(1)_fault.patch
	rm -rf $$(VALID_RESET)/$(1)
	mkdir -p $$(VALID_RESET)/$(1)
	cp -r rtl $$(VALID_RESET)/$(1)/
	patch -d $$(VALID_RESET)/$(1) -p1 --forward --no-backup-if-mismatch < tests/cases/$(1)_fault.patch
	sed -e 's@^rtl/@$$(abspath $$(VALID_RESET))/$(1)/rtl/@' $$(RTL_LIST_strip_group) > $$(VALID_RESET)/$(1)/strip_group.f
	cd $$(VALID_RESET)/$(1) && $$(call simulate_cells,strip_group.f,sg_valid_reset_tb,1) \
	  $$(abspath $$(VALID_RESET_TB)) > run.log 2>&1; status=$$$$?; tail -n 3 run.log; \
	  if [ $$$$status -ne 0 ] && grep -q "sg_valid_reset_tb: FAIL" run.log; then \
	    echo "valid reset: the bench fails on the copy with fault $(1), as it must"; \
	  else echo "valid reset: the bench did not fail on the copy with fault $(1)"; exit 1; fi
endef
$(foreach fault,$(VALID_RESET_FAULTS),$(eval $(call valid_reset_fault_rules,$(fault))))
