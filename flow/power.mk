# Supply feed points for the IR drop analysis of both levels

# Both targets read the routed top as it stands and never rebuild it, because
# its stage stamps hold the thread count, and a make with other THREADS would
# run every layout stage again.
POWER_SOURCES_DB := $(TOP_SIGNOFF)/final.odb
POWER_SOURCES_TOP := signoff/count_core.sources.toml
POWER_SOURCES_PARTITION := signoff/strip_group.sources.toml
POWER_WORK ?= $(BUILD)/power_work

# $(call power_sources,TOP_OUT,PARTITION_OUT,LOG)
power_sources = SOURCES_DB=$(POWER_SOURCES_DB) SOURCES_MASTER=strip_group SOURCES_TOP_OUT=$(1) SOURCES_PARTITION_OUT=$(2) \
    $(call layout,scripts/power_sources.tcl,$(3))

.PHONY: power-sources check-power-sources

# Write the committed fragments from the routed top
power-sources:
	@test -f $(POWER_SOURCES_DB) || { echo "power-sources: FAIL, no $(POWER_SOURCES_DB)"; exit 1; }
	@mkdir -p $(POWER_WORK)
	$(call power_sources,$(POWER_SOURCES_TOP),$(POWER_SOURCES_PARTITION),$(POWER_WORK)/power_sources.log)

# Write them again aside and compare them with the committed ones
check-power-sources:
	@mkdir -p $(POWER_WORK)/check
	@start=$$SECONDS; \
	if test -f $(POWER_SOURCES_DB) \
	    && $(call power_sources,$(POWER_WORK)/check/top.toml,$(POWER_WORK)/check/partition.toml,$(POWER_WORK)/check/power_sources.log) \
	    && diff -u $(POWER_SOURCES_TOP) $(POWER_WORK)/check/top.toml \
	    && diff -u $(POWER_SOURCES_PARTITION) $(POWER_WORK)/check/partition.toml; \
	then echo "$@: PASS, the feed points match $(POWER_SOURCES_DB) ($$((SECONDS - start)) s)"; \
	else echo "$@: FAIL, the feed points are missing or out of date, run make power-sources ($$((SECONDS - start)) s)"; exit 1; fi
