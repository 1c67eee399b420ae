SPARES_STAGE ?= final

# clusters each level must hold: the spare stage's grid points with room (19 of 5 x 5 over the lane, 22 of
# 3 x 9 over the top's spine)
LANE_SPARE_CLUSTERS ?= 19
TOP_SPARE_CLUSTERS ?= 22

.PHONY: spares spares-lane spares-top spares-bad spares-eco spares-used spares-used-cases

# spare cells of a layout: level, DEF, cluster count
define spares
@mkdir -p $(CHECKS_DIR)
@rm -f $(CHECKS_DIR)/spares_$(1).txt
@if [ -z "$(strip $(3))" ]; then \
  printf '%s\n' "FAIL no cluster count for $(1)" FAIL | tee $(CHECKS_DIR)/spares_$(1).txt; exit 1; fi
@timeout $(CHECK_TIMEOUT) python3 scripts/spare_cells.py --def $(2) $(addprefix --lef ,$($(1)_LEFS)) \
  --clusters $(strip $(3)) --level $(1) -o $(CHECKS_DIR)/spares_$(1).txt
endef

spares: spares-lane spares-top

spares-lane:
	$(call spares,nlf_lane,$(LANE)/$(SPARES_STAGE).def,$(LANE_SPARE_CLUSTERS))

spares-top:
	$(call spares,nlf_top,$(TOP)/$(SPARES_STAGE).def,$(TOP_SPARE_CLUSTERS))

spare_clusters_nlf_lane = $(LANE_SPARE_CLUSTERS)
spare_clusters_nlf_top = $(TOP_SPARE_CLUSTERS)

# after a metal-only change: level, report, changed DEF, patch file
define spares_changed
@mkdir -p $(CHECKS_DIR)
@rm -f $(CHECKS_DIR)/$(2).txt
@if [ -z "$(strip $(4))" ]; then \
  printf '%s\n' "FAIL no patch file for $(3), set SPARES_PATCH" FAIL | tee $(CHECKS_DIR)/$(2).txt; exit 1; fi
@timeout $(CHECK_TIMEOUT) python3 scripts/spare_cells.py --def $(3) --base $(SPARES_BASE) --patch $(4) \
  $(addprefix --lef ,$($(1)_LEFS)) --clusters $(spare_clusters_$(1)) --level $(1) -o $(CHECKS_DIR)/$(2).txt
endef

# a lane changed in metal only against the release's lane, with the spare pins of the change listed in SPARES_PATCH
# as INSTANCE/PIN NET
SPARES_BASE ?= $(LANE)/final.def
SPARES_ECO_DEF ?= $(BUILD)/nlf_lane_eco2/final.def
SPARES_PATCH ?=

spares-eco:
	$(call spares_changed,nlf_lane,spares_nlf_lane_eco2,$(SPARES_ECO_DEF),$(SPARES_PATCH))

# Cases of a change are written from the release lane on every run, since the build's DEFs are not committed.
spares_used_dir = $(CHECKS_DIR)/spares_used

spares-used-cases:
	@mkdir -p $(spares_used_dir)
	@timeout $(CHECK_TIMEOUT) python3 tests/cases/spares/make_used.py --base $(SPARES_BASE) --out $(spares_used_dir)

# The check must pass a lane whose used spares the patch file lists, name each of them with its cluster and
# report the reach of the clusters left complete.
spares_used_lines = '^used spares: 5$$' '^ +3  spare_3_tielo_0 ' '^ +9  spare_9_inv_0 ' '^ +9  spare_9_nand2_0 ' \
  '^ +12  spare_12_flop_1 ' '^ +12  spare_12_xor2_0 ' '^clusters: 19, 16 complete, 3 with used spares' \
  'reported, not judged'

spares-used: spares-used-cases
	$(call spares_changed,nlf_lane,spares_used/used,$(spares_used_dir)/used.def,$(spares_used_dir)/used.patch)
	@for line in $(spares_used_lines); do \
	  grep -q -E "$$line" $(spares_used_dir)/used.txt || { \
	    echo "the spare cell check passed $(spares_used_dir)/used.def without the line: $$line"; exit 1; }; \
	done
	@echo "the spare cell check reports the used spares of $(spares_used_dir)/used.def and passes, as it must"

# The check must fail on a level that has lost its third cluster, by the count and by the cells it left
# too far, and on a level whose second cluster lacks its XOR2. After a change it must fail on two loose
# inputs, on a spare gone since the base, and on a patch file that cannot be read. Each reason is matched
# in the output.
spares_bad_cluster_removed = 'cluster count 2,' 'have no complete cluster within 20 um'
spares_bad_xor2_absent = 'cluster 1: missing xor2'
spares_bad_loose = 'loose input: spare_10_nor2_0 A \(unconnected' \
  'loose input: spare_10_oai22_1 B1 .*not in the patch'
spares_bad_gone = 'cluster 5: missing buf' 'spare_5_buf_1 of the base is gone'
spares_bad_patch_unparsed = 'unparsed.patch:[0-9]+: cannot parse'
spares_bad_patch_missing = 'No such file.*missing.patch'

spares_case_options = $(addprefix --lef ,$(CELL_LEFS)) --clusters 3
spares_bad_out = $(CHECKS_DIR)/spares_bad_
spares_lane_options = $(addprefix --lef ,$(nlf_lane_LEFS)) --clusters $(LANE_SPARE_CLUSTERS) --base $(SPARES_BASE)
spares_used_patch = --patch $(spares_used_dir)/used.patch
spares_unparsed_patch = --patch $(spares_used_dir)/unparsed.patch
spares_missing_patch = --patch $(spares_used_dir)/missing.patch
spares_used_def = $(spares_used_dir)/used.def
spares_used_out = $(spares_used_dir)/bad_

# case, DEF, options, folder and prefix of the report and log
define spares_bad
@if timeout $(CHECK_TIMEOUT) python3 scripts/spare_cells.py --def $(2) $(3) --level $(1) -o $(4)$(1).txt \
  > $(4)$(1).log 2>&1; then cat $(4)$(1).log; echo "the spare cell check passed $(2) ($(1))"; exit 1; fi
@for reason in $(spares_bad_$(1)); do \
  grep -m 1 -E "^(FAIL|error:) .*$$reason" $(4)$(1).log || { \
    cat $(4)$(1).log; echo "the spare cell check failed $(2) ($(1)) without the reason: $$reason"; exit 1; }; \
done
@echo "the spare cell check fails on $(2) ($(1)), as it must"
endef

spares-bad: spares-used-cases
	@mkdir -p $(CHECKS_DIR)
	$(call spares_bad,cluster_removed,tests/cases/spares/cluster_removed.def,$(spares_case_options),$(spares_bad_out))
	$(call spares_bad,xor2_absent,tests/cases/spares/xor2_absent.def,$(spares_case_options),$(spares_bad_out))
	$(call spares_bad,loose,$(spares_used_dir)/loose.def,$(spares_lane_options) $(spares_used_patch),$(spares_used_out))
	$(call spares_bad,gone,$(spares_used_dir)/gone.def,$(spares_lane_options) $(spares_used_patch),$(spares_used_out))
	$(call spares_bad,patch_unparsed,$(spares_used_def),$(spares_lane_options) $(spares_unparsed_patch),$(spares_used_out))
	$(call spares_bad,patch_missing,$(spares_used_def),$(spares_lane_options) $(spares_missing_patch),$(spares_used_out))
