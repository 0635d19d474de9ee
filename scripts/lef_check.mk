# Abstract views of both levels

# Chip integration places against release 1.0's abstracts, and a taller
# partition and top keep what the integration sees of them: the south edge's
# pin shapes and the pin order along every edge, and in the partition its width,
# its boundary pairs and its north pins. Release 1.0's tables were written from
# its clean build (commit 5e0a517) and stay as they are. Each LEF is also
# compared in full (size, pins, shapes and obstructions) with the table of the
# release that last changed it, which `make lef_table-LEVEL` writes from the
# final layout. Until that table exists, its comparison fails. Release 1.5
# changes the partition's outline and keeps release 1.4's top.
LEF_KEPT_strip_group := tests/cases/release_1.0_strip_group_lef.tsv
LEF_KEPT_count_core := tests/cases/release_1.0_count_core_lef.tsv
LEF_RELEASE_strip_group ?= 1.5
LEF_RELEASE_count_core ?= 1.4
LEF_TABLE_strip_group ?= tests/cases/release_$(LEF_RELEASE_strip_group)_strip_group_lef.tsv
LEF_TABLE_count_core ?= tests/cases/release_$(LEF_RELEASE_count_core)_count_core_lef.tsv
TOP_LEF := $(HANDOFF_VIEWS)/count_core.lef
LEF_strip_group := $(PARTITION_LEF)
LEF_count_core := $(TOP_LEF)

.PHONY: lef_check lef_table-strip_group lef_table-count_core lef_check_fault
lef_check: $(PARTITION_LEF) $(TOP_LEF)
	@status=0; \
	python3 scripts/lef_check.py kept --partition $(PARTITION_LEF) $(LEF_KEPT_strip_group) || status=1; \
	python3 scripts/lef_check.py kept $(TOP_LEF) $(LEF_KEPT_count_core) || status=1; \
	python3 scripts/lef_check.py compare $(PARTITION_LEF) $(LEF_TABLE_strip_group) || status=1; \
	python3 scripts/lef_check.py compare $(TOP_LEF) $(LEF_TABLE_count_core) || status=1; \
	exit $$status

# Table of a level's release from its final layout, named by the commit it was
# built from; the generated tables themselves do not count as a change of it
lef_table-strip_group lef_table-count_core: lef_table-%: $(PARTITION_LEF) $(TOP_LEF)
	@origin="release $(LEF_RELEASE_$*), commit $$(git rev-parse HEAD)$$(git diff --quiet HEAD -- . ':!doc/spares_*.tsv' ':!tests/cases/release_*_lef.tsv' || echo ' with uncommitted changes'), make $@"; \
	python3 scripts/lef_check.py write $(LEF_$*) $(LEF_TABLE_$*) --note "$(LEF_$*) of $$origin"

# Failing case: a copy of the partition's LEF with one disc_hit pin moved east
# by one met2 track must fail the check on that pin alone
LEF_FAULT := $(BUILD)/lef_fault
lef_check_fault: $(PARTITION_LEF)
	@mkdir -p $(LEF_FAULT)
	python3 tests/lef_check_fault.py $(PARTITION_LEF) $(TECH_LEF) $(LEF_KEPT_strip_group) $(LEF_FAULT) \
	    --pin 'disc_hit[200]' 2>&1 | tee $(LEF_FAULT)/lef_check_fault.log
