# Abstract views of both levels against those of release 1.0

# The faster speed grade is built on the layout of release 1.0, and chip
# integration must see the same abstracts: the partition's and the top's LEF
# must give the size, pins and shapes of the tables written from release 1.0's
# clean build (commit 5e0a517). The comparison runs at every call.
LEF_TABLE_strip_group ?= tests/cases/release_1.0_strip_group_lef.tsv
LEF_TABLE_count_core ?= tests/cases/release_1.0_count_core_lef.tsv

.PHONY: lef_check
lef_check: $(PARTITION_LEF) $(HANDOFF_VIEWS)/count_core.lef
	@status=0; \
	python3 scripts/lef_check.py compare $(PARTITION_LEF) $(LEF_TABLE_strip_group) || status=1; \
	python3 scripts/lef_check.py compare $(HANDOFF_VIEWS)/count_core.lef $(LEF_TABLE_count_core) || status=1; \
	exit $$status
