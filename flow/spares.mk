SPARES_STAGE ?= final

# clusters each level must hold: the spare stage's grid points with room (19 of 5 x 5 over the lane, 22 of
# 3 x 9 over the top's spine)
LANE_SPARE_CLUSTERS ?= 19
TOP_SPARE_CLUSTERS ?= 22

.PHONY: spares spares-lane spares-top spares-bad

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

# The check must fail on a level that has lost its third cluster, by the count and by the cells it left
# too far, and on a level whose second cluster lacks its XOR2. Each reason is matched in the output.
spares_bad_cluster_removed = 'cluster count 2,' 'have no complete cluster within 20 um'
spares_bad_xor2_absent = 'cluster 1: missing xor2'

define spares_bad
@if python3 scripts/spare_cells.py --def tests/cases/spares/$(1).def $(addprefix --lef ,$(CELL_LEFS)) --clusters 3 \
  --level $(1) -o $(CHECKS_DIR)/spares_bad_$(1).txt > $(CHECKS_DIR)/spares_bad_$(1).log 2>&1; then \
  cat $(CHECKS_DIR)/spares_bad_$(1).log; echo "the spare cell check passed tests/cases/spares/$(1).def"; exit 1; fi
@for reason in $(spares_bad_$(1)); do \
  grep -E "^FAIL .*$$reason" $(CHECKS_DIR)/spares_bad_$(1).log || { cat $(CHECKS_DIR)/spares_bad_$(1).log; \
    echo "the spare cell check failed tests/cases/spares/$(1).def without the reason: $$reason"; exit 1; }; \
done
@echo "the spare cell check fails on tests/cases/spares/$(1).def, as it must"
endef

spares-bad:
	@mkdir -p $(CHECKS_DIR)
	$(call spares_bad,cluster_removed)
	$(call spares_bad,xor2_absent)
