# Spare cell checks and spare lists

SPARE_CHECK := $(CHECKS)/spare_check
SPARE_CHECK_SCRIPTS := scripts/spare_check.tcl flow/common/spare_cells.tcl

# Reach from every logic cell to its nearest group, in um
# The top's reach leaves out the south strip below the partitions.
SPARE_REACH_strip_group := 150
SPARE_REACH_count_core := 400
SPARE_SKIP_SOUTH_strip_group := 0
SPARE_SKIP_SOUTH_count_core := 1

# Run the check on one database: $(call spare_check_run,DATABASE,SPARE_LIST,LEVEL,OUTPUT,LOG)
spare_check_run = SPARE_DB=$(1) SPARE_LIST=$(2) SPARE_REACH=$(SPARE_REACH_$(3)) SPARE_SKIP_SOUTH=$(SPARE_SKIP_SOUTH_$(3)) \
    SPARE_OUTPUT=$(4) $(call layout,scripts/spare_check.tcl,$(5))

# Each check writes its database's spare list for the hand-off when it passes
# $(call spare_check_rules,NAME,DATABASE,SPARE_LIST,LEVEL)
define spare_check_rules
.PHONY: spare_check-$(1) spare_check_steps-$(1)
spare_check-$(1):
	$$(call check_result,$$@,spare_check_steps-$(1))

spare_check_steps-$(1): $(2) $(3) $(SPARE_CHECK_SCRIPTS)
	@mkdir -p $(SPARE_CHECK)/$(1)
	@$$(call spare_check_run,$(2),$(3),$(4),$(SPARE_CHECK)/$(1)/spares.tsv,$(SPARE_CHECK)/$(1)/spare_check.log) \
	    | grep -e '^spare check: ' -e '^Error'

$(SPARE_CHECK)/$(1)/spares.tsv: $(2) $(3) $(SPARE_CHECK_SCRIPTS)
	$$(MAKE) --no-print-directory spare_check-$(1)
endef
$(eval $(call spare_check_rules,strip_group,$(SG)/final.odb,$(SG)/spares.tsv,strip_group))
$(eval $(call spare_check_rules,count_core,$(TOP_BUILD)/final.odb,$(TOP_BUILD)/spares.tsv,count_core))
$(eval $(call spare_check_rules,count_core_eco,$(ECO_TOP)/final.odb,$(TOP_BUILD)/spares.tsv,count_core))

# Hand over the partition's list and that of the top that the sign-off judges
$(eval $(call handoff_copy,spares_strip_group.tsv,$(SPARE_CHECK)/strip_group/spares.tsv,spare_check-strip_group))
$(eval $(call handoff_copy,spares_count_core.tsv,$(SPARE_CHECK)/$(notdir $(TOP_SIGNOFF))/spares.tsv,spare_check-$(notdir $(TOP_SIGNOFF))))

# Copy the hand-off lists into doc/, named by the commit they were built from;
# the generated tables themselves do not count as a change of that commit
.PHONY: spare_lists
spare_lists: doc/spares_strip_group.tsv doc/spares_count_core.tsv

doc/spares_%.tsv: $(HANDOFF)/spares_%.tsv
	@origin="commit $$(git rev-parse HEAD)$$(git diff --quiet HEAD -- . ':!doc/spares_*.tsv' ':!tests/cases/release_*_lef.tsv' || echo ' with uncommitted changes')"; \
	{ echo "# Written by make spare_lists from $< of $$origin"; cat $<; } > $@.new && mv $@.new $@
	@echo "spare_lists: $@, $$(grep -vc '^#' $@) spares"

# Failing cases: two faulty copies of the partition's final database, on each
# of which the check must fail with the named miss, once the database itself
# has passed
# The joined copy takes one spare input off its tie and joins it to the first
# logic net of the database. Both edits clear the spare's dont_touch first,
# which the database otherwise enforces.
SPARE_FAULT := $(CHECKS)/spare_fault
SPARE_FAULTS := removed joined
SPARE_FAULT_CELL_removed := spare_g21_nand2_1
SPARE_FAULT_CELL_joined := spare_g12_nand2_0
SPARE_FAULT_PIN_joined := A
SPARE_FAULT_MISS_removed := $(SPARE_FAULT_CELL_removed) is listed but not in the database
SPARE_FAULT_MISS_joined := $(SPARE_FAULT_CELL_joined)/$(SPARE_FAULT_PIN_joined) is on

define spare_fault_script_removed
read_db $(SG)/final.odb
set inst [[ord::get_db_block] findInst $(SPARE_FAULT_CELL_removed)]
puts "spare fault: removing [$$inst getName], a [[$$inst getMaster] getName]"
$$inst setDoNotTouch 0
foreach iterm [$$inst getITerms] {
    if {[$$iterm getNet] ne "NULL"} {
        [$$iterm getNet] setDoNotTouch 0
    }
}
odb::dbInst_destroy $$inst
write_db $(SPARE_FAULT)/removed/final.odb
endef

define spare_fault_script_joined
read_db $(SG)/final.odb
set block [ord::get_db_block]
set pin [[$$block findInst $(SPARE_FAULT_CELL_joined)] findITerm $(SPARE_FAULT_PIN_joined)]
foreach net [$$block getNets] {
    if {[$$net getSigType] eq "SIGNAL" && ![string match spare_* [$$net getName]] && [llength [$$net getITerms]] > 1} {
        break
    }
}
puts "spare fault: moving $(SPARE_FAULT_CELL_joined)/$(SPARE_FAULT_PIN_joined) from [[$$pin getNet] getName] to [$$net getName]"
[$$pin getInst] setDoNotTouch 0
[$$pin getNet] setDoNotTouch 0
$$pin disconnect
$$pin connect $$net
write_db $(SPARE_FAULT)/joined/final.odb
endef

.PHONY: spare_check_fault
spare_check_fault:
	$(call check_result,$@,spare_check_steps-strip_group $(addprefix spare_fault_steps-,$(SPARE_FAULTS)))

# $(call spare_fault_rules,FAULT)
define spare_fault_rules
.PHONY: spare_fault_steps-$(1)
spare_fault_steps-$(1): $(SG)/final.odb $(SG)/spares.tsv $(SPARE_CHECK_SCRIPTS) | $(SPARE_FAULT)/$(1)
	@echo "spare_check_fault: $(1): writing the faulty copy $(SPARE_FAULT)/$(1)/final.odb"
	$$(file >$(SPARE_FAULT)/$(1)/make_fault.tcl,$$(spare_fault_script_$(1)))
	@rm -f $(SPARE_FAULT)/$(1)/final.odb $(SPARE_FAULT)/$(1)/spare_check.log
	@$$(call layout,$(SPARE_FAULT)/$(1)/make_fault.tcl,$(SPARE_FAULT)/$(1)/make_fault.log) \
	    | grep -e '^spare fault: ' -e 'ERROR' -e '^Error'
	@echo "spare_check_fault: $(1): checking the faulty copy"
	@$$(call spare_check_run,$(SPARE_FAULT)/$(1)/final.odb,$(SG)/spares.tsv,strip_group,$(SPARE_FAULT)/$(1)/spares.tsv,$(SPARE_FAULT)/$(1)/spare_check.log) \
	    > /dev/null; status=$$$$?; \
	  grep -e '^spare check: MISS' -e '^spare check: FAIL' -e '^spare check: PASS' $(SPARE_FAULT)/$(1)/spare_check.log; \
	  if [ $$$$status -eq 0 ] || ! grep -q '^spare check: FAIL' $(SPARE_FAULT)/$(1)/spare_check.log; then \
	    echo "spare_check_fault: $(1): the check did not fail on the faulty copy"; exit 1; fi; \
	  if ! grep -qF 'spare check: MISS $(SPARE_FAULT_MISS_$(1))' $(SPARE_FAULT)/$(1)/spare_check.log; then \
	    echo "spare_check_fault: $(1): the check failed, but without the miss '$(SPARE_FAULT_MISS_$(1))'"; exit 1; fi; \
	  echo "spare_check_fault: $(1): the check fails on the faulty copy, as it must"

$(SPARE_FAULT)/$(1):
	@mkdir -p $$@
endef
$(foreach fault,$(SPARE_FAULTS),$(eval $(call spare_fault_rules,$(fault))))
