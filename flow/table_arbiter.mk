CHECKS_DIR ?= $(BUILD)/checks
CHECK_THREADS ?= 2

# descriptor table: tb/nlf_descriptor_table_tb.sv drives the table's descriptor writes, lookups and ring reads
# and checks the grants, the hold, the waiting bounds and the read data in every cycle
table_arbiter_dir = $(CHECKS_DIR)/table_arbiter
table_arbiter_bench = tb/nlf_descriptor_table_tb.sv
table_arbiter_rtl = rtl/top/nlf_descriptor_table.v rtl/common/nlf_sram_256x64.v
table_arbiter_models = tb/models/fakeram_256x64.v
table_arbiter_bad_inputs = waited_granted no_hold
table_arbiter_runs = +seed=1,+seed=2
table_arbiter_run_names = $(subst +,,$(subst $(comma), ,$(table_arbiter_runs)))

# runs the bench on the sources under folder $(1) (rtl/ itself when empty), with its logs under $(2)
define table_arbiter_sim
$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sim SIM_BUILD=$(2) SIM_TOP=nlf_descriptor_table_tb \
  SIM_BENCH=$(table_arbiter_bench) SIM_RTL='$(addprefix $(1),$(table_arbiter_rtl)) $(table_arbiter_models)' \
  SIM_THREADS=$(CHECK_THREADS) SIM_RUNS='$(table_arbiter_runs)'
endef

# mismatch lines of the bench, as the bad inputs must give them
table_arbiter_extra_hold = : write_hold 1, expected 0 \(
table_arbiter_lost_hold = : write_hold 0, expected 1 \(
table_arbiter_late_lookup = : lookup of tag [0-9a-f]{2} not granted within 2 cycles \(
table_arbiter_late_ring = : ring read of tag [0-9a-f]{2} not granted within 3 cycles \(
table_arbiter_never_held = : no descriptor was held \(
table_arbiter_waited_granted_allowed = table_arbiter_extra_hold
table_arbiter_waited_granted_required = table_arbiter_extra_hold
table_arbiter_no_hold_allowed = table_arbiter_lost_hold table_arbiter_late_lookup table_arbiter_late_ring \
  table_arbiter_never_held
table_arbiter_no_hold_required = table_arbiter_lost_hold table_arbiter_late_lookup table_arbiter_late_ring

# judges the logs in folder $(1) for bad input $(2): each run must fail with BENCH FAIL lines, every one of a kind
# that table_arbiter_$(2)_allowed names, and with a line of each kind that table_arbiter_$(2)_required names
define table_arbiter_judge
status=0; \
for run in $(table_arbiter_run_names); do \
  log=$(1)/$$run.log; \
  if [ ! -f $$log ]; then echo "FAIL $$run: no log at $$log"; status=1; continue; fi; \
  if grep -q '^BENCH PASS$$' $$log; then echo "FAIL $$run: the bench passed"; status=1; continue; fi; \
  fails=$$(grep '^BENCH FAIL ' $$log | grep -v -E '^BENCH FAIL [0-9]+ mismatches$$'); \
  if [ -z "$$fails" ]; then echo "FAIL $$run: no BENCH FAIL line in $$log"; status=1; continue; fi; \
  echo "$$run: $$(printf '%s\n' "$$fails" | wc -l) BENCH FAIL lines"; \
  others=$$(printf '%s\n' "$$fails" | \
    grep -v -E $(foreach kind,$(table_arbiter_$(2)_allowed),-e '$($(kind))')); \
  if [ -n "$$others" ]; then printf '%s\n' "$$others" | head -5; echo "FAIL $$run: mismatches of another kind"; status=1; fi; \
  $(foreach kind,$(table_arbiter_$(2)_required),line=$$(printf '%s\n' "$$fails" | grep -m 1 -E -e '$($(kind))'); \
    if [ -n "$$line" ]; then echo "  $$line"; else echo "FAIL $$run: no mismatch of the kind $(kind)"; status=1; fi;) \
done; \
exit $$status
endef

.PHONY: table-arbiter table-arbiter-bad
table-arbiter:
	@rm -rf $(table_arbiter_dir)/runs && mkdir -p $(table_arbiter_dir)/runs
	@$(call table_arbiter_sim,,$(table_arbiter_dir)/runs) > $(table_arbiter_dir)/runs/runs.log 2>&1 \
	  || { tail -12 $(table_arbiter_dir)/runs/runs.log; echo "FAIL descriptor table runs"; exit 1; }
	@grep -E '^(pass|FAIL) ' $(table_arbiter_dir)/runs/runs.log
	@echo "the descriptor table passes every run"

# tests/cases/table_arbiter/waited_granted.patch, where a granted lookup holds the next descriptor back, must fail
# on the hold alone. no_hold.patch, which never holds a descriptor, must fail on the hold and on both waiting
# bounds. A run that does not reach the bench fails the target.
table-arbiter-bad:
	@status=0; \
	for bad in $(table_arbiter_bad_inputs); do \
	  rm -rf $(table_arbiter_dir)/$$bad && mkdir -p $(table_arbiter_dir)/$$bad/src; \
	  cp -r rtl $(table_arbiter_dir)/$$bad/src/ \
	    && patch -s -p1 -d $(table_arbiter_dir)/$$bad/src < tests/cases/table_arbiter/$$bad.patch \
	    || { echo "FAIL tests/cases/table_arbiter/$$bad.patch"; status=1; }; \
	done; \
	exit $$status
	@if $(call table_arbiter_sim,$(table_arbiter_dir)/waited_granted/src/,$(table_arbiter_dir)/waited_granted) \
	  > $(table_arbiter_dir)/waited_granted/runs.log 2>&1; then \
	  grep -E '^(pass|FAIL) ' $(table_arbiter_dir)/waited_granted/runs.log; \
	  echo "the descriptor table bench passed tests/cases/table_arbiter/waited_granted.patch"; exit 1; fi
	@$(call table_arbiter_judge,$(call sim_logs,$(table_arbiter_dir)/waited_granted),waited_granted)
	@echo "the descriptor table bench fails waited_granted.patch on the hold after a granted lookup, as it must"
	@if $(call table_arbiter_sim,$(table_arbiter_dir)/no_hold/src/,$(table_arbiter_dir)/no_hold) \
	  > $(table_arbiter_dir)/no_hold/runs.log 2>&1; then \
	  grep -E '^(pass|FAIL) ' $(table_arbiter_dir)/no_hold/runs.log; \
	  echo "the descriptor table bench passed tests/cases/table_arbiter/no_hold.patch"; exit 1; fi
	@$(call table_arbiter_judge,$(call sim_logs,$(table_arbiter_dir)/no_hold),no_hold)
	@echo "the descriptor table bench fails no_hold.patch on the hold and both waiting bounds, as it must"
