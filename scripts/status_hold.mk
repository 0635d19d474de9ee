# The held status word under the core reset
#
# tests/status_hold_tb.sv drives the partition's and the top's status crossing
# behind the top's core reset synchroniser, with the kit's cell models for the
# clock gates. It asserts the core reset at 400 offsets 1.3 ns apart, more than
# a whole round trip, and requires every held word to stay unchanged from the
# ring edge at which its request is synchronised to the copy edge, and every
# copy taken under the reset to carry the word held at its fall. It runs on the
# RTL, on the ECO's patched copy, and on a copy with release 1.5's hold enable
# (tests/cases/status_hold_fault.patch), where it must fail in both crossings.

STATUS_HOLD := $(CHECKS)/status_hold
STATUS_HOLD_TB := tests/status_hold_tb.sv
STATUS_HOLD_PERIOD ?= $(GRADE_PERIOD_75mhz)

.PHONY: status_hold status_hold_steps-rtl status_hold_steps-eco status_hold_steps-fault
status_hold:
	$(call check_result,$@,status_hold_steps-rtl status_hold_steps-eco status_hold_steps-fault)

# Run the bench on one copy and set the shell variable simulator to its exit
# $(call status_hold_run,FOLDER,FILE_LISTS,EXTRA_WORDS)
status_hold_run = mkdir -p $(1); start=$$SECONDS; \
    $(call simulate_cells,$(2),status_hold_tb,1) $(3) $(STATUS_HOLD_TB) +period_ns=$(STATUS_HOLD_PERIOD) \
      > $(1)/run.log 2>&1; simulator=$$?; \
    grep -e '^status_hold_tb: .*clk edge before the copy' -e '^status_hold_tb: round trip' \
      -e '^ERROR: .*status_hold_tb:' $(1)/run.log; \
    grep -e '^status_hold_tb: PASS' -e '^status_hold_tb: FAIL' $(1)/run.log | tail -n 1 | cut -c 1-220; \
    echo "status_hold: $(1): simulator exit $$simulator after $$((SECONDS - start)) s"

# Require a pass: $(call status_hold_pass,FOLDER)
status_hold_pass = if [ $$simulator -eq 0 ] && grep -q '^status_hold_tb: PASS' $(1)/run.log \
      && ! grep -q '^status_hold_tb: FAIL' $(1)/run.log; then echo "status_hold: $(1): the bench passes"; \
    else echo "status_hold: $(1): the bench does not pass, see $(1)/run.log"; exit 1; fi

status_hold_steps-rtl: $(call sources,$(RTL_LIST_count_core)) $(STATUS_HOLD_TB)
	@echo "status_hold: the bench on rtl/, clk at $(STATUS_HOLD_PERIOD) ns"
	@$(call status_hold_run,$(STATUS_HOLD)/rtl,$(RTL_LIST_count_core),); $(call status_hold_pass,$(STATUS_HOLD)/rtl)

# The ECO adds the saturated total to the top's status, so its word is 48 bits.
status_hold_steps-eco: $(ECO_BUILD)/src.done $(STATUS_HOLD_TB)
	@echo "status_hold: the bench on $(ECO_SOURCE)/rtl, clk at $(STATUS_HOLD_PERIOD) ns"
	@$(call status_hold_run,$(STATUS_HOLD)/eco,$(ECO_LISTS),-DSTATUS_TOP_BITS=48); $(call status_hold_pass,$(STATUS_HOLD)/eco)

status_hold_steps-fault: $(call sources,$(RTL_LIST_count_core)) $(STATUS_HOLD_TB) tests/cases/status_hold_fault.patch
	@echo "status_hold: the bench on a copy of rtl/ with tests/cases/status_hold_fault.patch"
	@rm -rf $(STATUS_HOLD)/fault
	@mkdir -p $(STATUS_HOLD)/fault
	@cp -r rtl $(STATUS_HOLD)/fault/
	@patch -s -d $(STATUS_HOLD)/fault -p1 --forward --no-backup-if-mismatch < tests/cases/status_hold_fault.patch
	@for list in strip_group count_core; do \
	  sed -e 's@^rtl/@$(STATUS_HOLD)/fault/rtl/@' rtl/$$list.f > $(STATUS_HOLD)/fault/$$list.f; done
	@$(call status_hold_run,$(STATUS_HOLD)/fault,$(STATUS_HOLD)/fault/strip_group.f $(STATUS_HOLD)/fault/count_core.f,); \
	  if [ $$simulator -ne 0 ] && grep -q '^status_hold_tb: FAIL.*partition: held word check failed.*top: held word check failed' \
	      $(STATUS_HOLD)/fault/run.log; then \
	    echo "status_hold: the bench fails on the faulty copy in both crossings' held word check, as it must"; \
	  else echo "status_hold: the bench did not fail on the faulty copy in both crossings' held word check"; exit 1; fi
