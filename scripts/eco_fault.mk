# Faulty copies of the ECO's RTL
#
# Each fault is a patch on the ECO's patched copy of the sources. Two break the
# saturated-increment ECO, and one takes the core reset off the first
# view_trig sample in cc_view_control, which shows at the ports of count_core
# only when a level sampled before rst_n falls is gone by the third clk edge
# after its release (a readout that no trigger asked for).

ECO_FAULT := $(CHECKS)/eco_fault
ECO_FAULTS := wrapping_field lost_bank_flag trigger_sample_reset

# Bench run that must fail on each faulty copy, and the start of the failure
# line that must report it (a grep pattern)
ECO_FAULT_RUN_wrapping_field := saturation
ECO_FAULT_RUN_lost_bank_flag := ring_length+four_lanes+drain+forwarding+views+field_resets
ECO_FAULT_RUN_trigger_sample_reset := reset_core
ECO_FAULT_CHECK_wrapping_field := saturated field:
ECO_FAULT_CHECK_lost_bank_flag := saturated field:
ECO_FAULT_CHECK_trigger_sample_reset := bench: rd_valid at edge [0-9]* with no readout due

.PHONY: eco_fault
eco_fault:
	$(call check_result,$@,$(addprefix eco_fault_steps-,$(ECO_FAULTS)))

# Copy the patched sources, with a fault patch if one is given, and write the file lists
# $(call eco_fault_copy,FOLDER,FAULT_PATCH)
eco_fault_copy = mkdir -p $(1) && cp -r $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(1)/ && \
    $(if $(2),patch -s -d $(1) -p1 --forward --no-backup-if-mismatch < $(2) &&) \
    for list in strip_group count_core; do sed -e 's@^rtl/@$(1)/rtl/@' $(1)/rtl/$$list.f > $(1)/$$list.f; done && \
    printf '%s\n' $(1)/tb/cc_model.sv $(1)/tb/count_core_tb.sv > $(1)/bench.f

# Simulate one bench run of a copy and set the shell variable verdict to PASS, FAIL
# (the bench reported a failure) or NONE (no verdict: a crash, a time-out or a build error)
# $(call eco_fault_simulate,FOLDER,TEST)
eco_fault_simulate = plusargs=$$(grep -e "+test=$(2) " $(1)/tb/runs.txt); \
    if [ -z "$$plusargs" ]; then echo "eco_fault: no run +test=$(2) in $(1)/tb/runs.txt"; exit 1; fi; \
    start=$$SECONDS; \
    $(call simulate_cells,$(1)/strip_group.f $(1)/count_core.f $(1)/bench.f,count_core_tb,1) $$plusargs \
      > $(1)/run.log 2>&1; simulator=$$?; \
    last=$$(grep -v '^ *[0-9]* \(Reading\|Writing\) ' $(1)/run.log | grep -v warning | tail -n 1); \
    verdict=NONE; \
    case "$$last" in "BENCH FAIL"*) verdict=FAIL;; esac; \
    if [ $$simulator -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '^\[.*\] FAIL ' $(1)/run.log; then \
      verdict=PASS; fi; \
    echo "eco_fault: $(1): simulator exit $$simulator after $$((SECONDS - start)) s, last line: $$last"

# One fault: its run must pass on the unfaulted copy and fail on the faulty one, with
# the fault's failure line among the failures
# A pattern rule, because make skips implicit rules for phony targets.
eco_fault_steps-%: $(ECO_BUILD)/src.done tests/cases/eco_fault_%.patch
	@test -n "$(ECO_FAULT_RUN_$*)" || { echo "eco_fault: $*: no bench run named for this fault"; exit 1; }
	@test -n "$(ECO_FAULT_CHECK_$*)" || { echo "eco_fault: $*: no failure line named for this fault"; exit 1; }
	@echo "eco_fault: $*: copies of $(ECO_SOURCE) in $(ECO_FAULT)/$*, run +test=$(ECO_FAULT_RUN_$*)"
	@rm -rf $(ECO_FAULT)/$*
	@$(call eco_fault_copy,$(ECO_FAULT)/$*/unfaulted,)
	@$(call eco_fault_copy,$(ECO_FAULT)/$*/faulty,tests/cases/eco_fault_$*.patch)

	@echo "eco_fault: $*: simulating the unfaulted copy"
	@$(call eco_fault_simulate,$(ECO_FAULT)/$*/unfaulted,$(ECO_FAULT_RUN_$*)); \
	  if [ "$$verdict" != PASS ]; then \
	    echo "eco_fault: $*: the unfaulted copy does not pass ($$verdict), see $(ECO_FAULT)/$*/unfaulted/run.log"; exit 1; fi; \
	  echo "eco_fault: $*: the unfaulted copy passes"

	@echo "eco_fault: $*: simulating the copy with tests/cases/eco_fault_$*.patch"
	@$(call eco_fault_simulate,$(ECO_FAULT)/$*/faulty,$(ECO_FAULT_RUN_$*)); \
	  grep -e '^\[.*\] FAIL $(ECO_FAULT_CHECK_$*)' $(ECO_FAULT)/$*/faulty/run.log | head -n 2; \
	  if [ "$$verdict" != FAIL ]; then \
	    echo "eco_fault: $*: the bench did not fail on the faulty copy ($$verdict), see $(ECO_FAULT)/$*/faulty/run.log"; exit 1; fi; \
	  if ! grep -q -e '^\[.*\] FAIL $(ECO_FAULT_CHECK_$*)' $(ECO_FAULT)/$*/faulty/run.log; then \
	    echo "eco_fault: $*: the bench failed on the faulty copy, but with no line 'FAIL $(ECO_FAULT_CHECK_$*)'"; exit 1; fi; \
	  echo "eco_fault: $*: the bench fails on the faulty copy, as it must"
