# decap cells: capacitance from the kit's netlists, and a first-cycle droop estimate of each level
DECAPS = $(BUILD)/decaps
DROOP_VDD ?= 0.7
DROOP_FREQ_GHZ ?= 1.0
DROOP_BUDGET_PCT ?= 10

.PHONY: decap-cap droop droop-bad

decap-cap:
	@mkdir -p $(DECAPS)
	python3 scripts/decap_cap.py $(addprefix --lef ,$(CELL_LEFS)) --work $(DECAPS)/spice -o $(DECAPS)/caps.txt

# level, then further options
define droop_level
python3 scripts/droop.py --level $(1) --def $(BUILD)/$(1)/final.def $(addprefix --lef ,$($(1)_LEFS)) \
  --caps $(DECAPS)/caps.txt --report $(BUILD)/signoff/$(1)/report.json $(2) --vdd $(DROOP_VDD) \
  --freq-ghz $(DROOP_FREQ_GHZ) --budget-pct $(DROOP_BUDGET_PCT) -o $(DECAPS)/droop_$(1).txt
endef

# the lanes' power is taken off the top's, which holds it among the macros
droop: decap-cap
	$(call droop_level,nlf_lane,)
	$(call droop_level,nlf_top,--block-report $(BUILD)/signoff/nlf_lane/report.json)

# The estimate must fail on a report without its power figures and on a DEF without decaps. The same
# inputs with both in place must pass, so that the failures are known to come from what is missing.
droop_case = python3 scripts/droop.py --level nlf_lane $(addprefix --lef ,$(nlf_lane_LEFS)) --caps $(DECAPS)/caps.txt \
  --vdd $(DROOP_VDD) --freq-ghz $(DROOP_FREQ_GHZ) --budget-pct $(DROOP_BUDGET_PCT) -o $(DECAPS)/droop_case.txt

droop-bad: decap-cap
	@$(droop_case) --def tests/cases/decaps/lane_decaps.def --report tests/cases/decaps/report_power.json \
	  > $(DECAPS)/droop_good.log 2>&1 || { cat $(DECAPS)/droop_good.log; echo "the droop estimate failed on good inputs"; \
	  exit 1; }
	@if $(droop_case) --def tests/cases/decaps/lane_decaps.def --report tests/cases/decaps/report_no_power.json \
	  > $(DECAPS)/droop_no_power.log 2>&1; then \
	  cat $(DECAPS)/droop_no_power.log; echo "the droop estimate passed a report without power figures"; exit 1; fi
	@grep '^error: figure .* is missing' $(DECAPS)/droop_no_power.log
	@if $(droop_case) --def tests/cases/decaps/lane_no_decaps.def --report tests/cases/decaps/report_power.json \
	  > $(DECAPS)/droop_no_decaps.log 2>&1; then \
	  cat $(DECAPS)/droop_no_decaps.log; echo "the droop estimate passed a DEF without decaps"; exit 1; fi
	@grep '^error: no decap cell' $(DECAPS)/droop_no_decaps.log
	@echo "the droop estimate fails on tests/cases/decaps/report_no_power.json and lane_no_decaps.def, as it must"
