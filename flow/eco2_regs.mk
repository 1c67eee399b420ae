CHECKS_DIR ?= $(BUILD)/checks
CHECK_THREADS ?= 2

# ECO 2's lane registers: tb/nlf_lane_registers_tb.sv drives four lanes' ring nodes and register blocks, made from a
# copy of the RTL with the ECO's patch, through ring packets, error events and both resets.
eco2_regs_dir = $(CHECKS_DIR)/eco2_regs
eco2_regs_patch = eco/lane_errors_clear.patch
eco2_regs_fault = tests/cases/eco2/clear_wins.patch
eco2_regs_bench = tb/nlf_lane_registers_tb.sv
eco2_regs_rtl = rtl/lane/nlf_lane_registers.v rtl/common/nlf_ring_node.v rtl/common/nlf_sync.v
eco2_regs_runs = +seed=1,+seed=2
eco2_regs_run_names = $(subst +,,$(subst $(comma), ,$(eco2_regs_runs)))

# runs the bench on the sources under folder $(1) (rtl/ itself when empty), with its logs under $(2)
define eco2_regs_sim
$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sim SIM_BUILD=$(2) SIM_TOP=nlf_lane_registers_tb \
  SIM_BENCH=$(eco2_regs_bench) SIM_RTL='$(addprefix $(1),$(eco2_regs_rtl))' SIM_THREADS=$(CHECK_THREADS) SIM_RUNS='$(eco2_regs_runs)'
endef

# mismatch lines of the bench, as the bad inputs must give them
eco2_regs_write_error = : lane [0-3] write of [0-9a-f]{4} to LANE_ERRORS answered with op 3 data 0000, expected op 2 data [0-9a-f]{4} \(
eco2_regs_old_lane_id = : lane [0-3] read of LANE_ID answered with op 2 data 4c0[0-3], expected op 2 data 4c1[0-3] \(
eco2_regs_count = : lane [0-3] LANE_ERRORS reads [0-9a-f]{4}, expected [0-9a-f]{4} (after a clear with|with no clear)
eco2_regs_count_after_event = : lane [0-3] LANE_ERRORS reads [0-9a-f]{4}, expected [0-9a-f]{4} after a clear with an event in its cycle \(
eco2_regs_release20_allowed = eco2_regs_write_error eco2_regs_old_lane_id eco2_regs_count
eco2_regs_release20_required = eco2_regs_write_error eco2_regs_old_lane_id
eco2_regs_clear_wins_allowed = eco2_regs_count_after_event
eco2_regs_clear_wins_required = eco2_regs_count_after_event

# judges the logs in folder $(1) for bad input $(2): each run must fail with BENCH FAIL lines, every one of a kind
# that eco2_regs_$(2)_allowed names, and with a line of each kind that eco2_regs_$(2)_required names
define eco2_regs_judge
status=0; \
for run in $(eco2_regs_run_names); do \
  log=$(1)/$$run.log; \
  if [ ! -f $$log ]; then echo "FAIL $$run: no log at $$log"; status=1; continue; fi; \
  if grep -q '^BENCH PASS$$' $$log; then echo "FAIL $$run: the bench passed"; status=1; continue; fi; \
  fails=$$(grep '^BENCH FAIL ' $$log | grep -v -E '^BENCH FAIL [0-9]+ mismatches$$'); \
  if [ -z "$$fails" ]; then echo "FAIL $$run: no BENCH FAIL line in $$log"; status=1; continue; fi; \
  echo "$$run: $$(printf '%s\n' "$$fails" | wc -l) BENCH FAIL lines"; \
  others=$$(printf '%s\n' "$$fails" | grep -v -E $(foreach kind,$(eco2_regs_$(2)_allowed),-e '$($(kind))')); \
  if [ -n "$$others" ]; then printf '%s\n' "$$others" | head -5; echo "FAIL $$run: mismatches of another kind"; status=1; fi; \
  $(foreach kind,$(eco2_regs_$(2)_required),line=$$(printf '%s\n' "$$fails" | grep -m 1 -E -e '$($(kind))'); \
    if [ -n "$$line" ]; then echo "  $$line"; else echo "FAIL $$run: no mismatch of the kind $(kind)"; status=1; fi;) \
done; \
exit $$status
endef

.PHONY: eco2-regs eco2-regs-bad
eco2-regs:
	@rm -rf $(eco2_regs_dir)/src $(eco2_regs_dir)/runs && mkdir -p $(eco2_regs_dir)/src $(eco2_regs_dir)/runs
	@cp -r rtl $(eco2_regs_dir)/src/ && patch -s -p1 -d $(eco2_regs_dir)/src < $(eco2_regs_patch)
	@$(call eco2_regs_sim,$(eco2_regs_dir)/src/,$(eco2_regs_dir)/runs) > $(eco2_regs_dir)/runs/runs.log 2>&1 \
	  || { tail -12 $(eco2_regs_dir)/runs/runs.log; echo "FAIL lane register runs of ECO 2"; exit 1; }
	@grep -E '^(pass|FAIL) ' $(eco2_regs_dir)/runs/runs.log
	@echo "the lane registers of ECO 2 pass every run"

# Release 2.0's RTL, which is rtl/ as it stands, must fail on the error response to LANE_ERRORS writes and on
# LANE_ID, and the ECO with tests/cases/eco2/clear_wins.patch on top, where the clear wins over the event in its
# cycle, must fail on the count after such a clear alone. A run that does not reach the bench fails the target.
eco2-regs-bad:
	@rm -rf $(eco2_regs_dir)/release20 $(eco2_regs_dir)/clear_wins && mkdir -p $(eco2_regs_dir)/release20 $(eco2_regs_dir)/clear_wins/src
	@cp -r rtl $(eco2_regs_dir)/clear_wins/src/ && patch -s -p1 -d $(eco2_regs_dir)/clear_wins/src < $(eco2_regs_patch) \
	  && patch -s -p1 -d $(eco2_regs_dir)/clear_wins/src < $(eco2_regs_fault)
	@if $(call eco2_regs_sim,,$(eco2_regs_dir)/release20) > $(eco2_regs_dir)/release20/runs.log 2>&1; then \
	  grep -E '^(pass|FAIL) ' $(eco2_regs_dir)/release20/runs.log; echo "the lane register bench passed release 2.0's RTL"; \
	  exit 1; fi
	@$(call eco2_regs_judge,$(call sim_logs,$(eco2_regs_dir)/release20),release20)
	@echo "the lane register bench fails release 2.0's RTL on the write response and LANE_ID, as it must"
	@if $(call eco2_regs_sim,$(eco2_regs_dir)/clear_wins/src/,$(eco2_regs_dir)/clear_wins) > $(eco2_regs_dir)/clear_wins/runs.log 2>&1; then \
	  grep -E '^(pass|FAIL) ' $(eco2_regs_dir)/clear_wins/runs.log; echo "the lane register bench passed $(eco2_regs_fault)"; \
	  exit 1; fi
	@$(call eco2_regs_judge,$(call sim_logs,$(eco2_regs_dir)/clear_wins),clear_wins)
	@echo "the lane register bench fails $(eco2_regs_fault) on the count after a clear with an event, as it must"
