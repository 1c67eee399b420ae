CHECKS_DIR ?= $(BUILD)/checks
CHECK_THREADS ?= 2
RELEASE21 ?= 7dd3515

# ring node: tb/nlf_ring_node_tb.sv drives five ring nodes, each with a register block of the bench's own, through
# ring packets, ring resets and core resets
ring_node_dir = $(CHECKS_DIR)/ring_node
ring_node_bench = tb/nlf_ring_node_tb.sv
ring_node_rtl = rtl/common/nlf_ring_node.v rtl/common/nlf_sync.v
ring_node_runs = +seed=1,+seed=2
ring_node_run_names = $(subst +,,$(subst $(comma), ,$(ring_node_runs)))

# runs the bench on the sources under folder $(1) (rtl/ itself when empty), with its logs under $(2)
define ring_node_sim
$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sim SIM_BUILD=$(2) SIM_TOP=nlf_ring_node_tb \
  SIM_BENCH=$(ring_node_bench) SIM_RTL='$(addprefix $(1),$(ring_node_rtl))' SIM_THREADS=$(CHECK_THREADS) \
  SIM_RUNS='$(ring_node_runs)'
endef

# Mismatch lines of the request that follows a ring reset, as release 2.1's node gives them. Once a request has
# taken a stale acknowledge, the access that the core serves meanwhile answers the request after it, so the
# read-backs can fail in the same ways.
ring_node_prefix = ^BENCH FAIL ring reset during an access: node [0-4]
ring_node_note = ( after the (dropped )?write of [0-9a-f]{4}(, not taken)?)?
ring_node_write_response = $(ring_node_prefix) write of [0-9a-f]{4} to address [0-9a-f]{2} answered with op [23] data [0-9a-f]{4}, expected op 2 data [0-9a-f]{4} \(
ring_node_read_response = $(ring_node_prefix) read of address [0-9a-f]{2}$(ring_node_note) answered with op [23] data [0-9a-f]{4}, expected op 2 data [0-9a-f]{4} \(
ring_node_not_taken = $(ring_node_prefix) core took the (write of [0-9a-f]{4} to|read of) address [0-9a-f]{2}$(ring_node_note) 0 times \(
ring_node_write_lost = $(ring_node_prefix) read of address [0-9a-f]{2} after the write of [0-9a-f]{4} answered with op 2 data [0-9a-f]{4}, expected op 2 data [0-9a-f]{4} \(
ring_node_release21_allowed = ring_node_write_response ring_node_read_response ring_node_not_taken ring_node_write_lost
ring_node_release21_required = ring_node_write_response ring_node_write_lost

# judges the logs in folder $(1) for bad input $(2): each run must fail with BENCH FAIL lines, every one of a kind
# that ring_node_$(2)_allowed names, and with a line of each kind that ring_node_$(2)_required names
define ring_node_judge
status=0; \
for run in $(ring_node_run_names); do \
  log=$(1)/$$run.log; \
  if [ ! -f $$log ]; then echo "FAIL $$run: no log at $$log"; status=1; continue; fi; \
  if grep -q '^BENCH PASS$$' $$log; then echo "FAIL $$run: the bench passed"; status=1; continue; fi; \
  fails=$$(grep '^BENCH FAIL ' $$log | grep -v -E '^BENCH FAIL [0-9]+ mismatches$$'); \
  if [ -z "$$fails" ]; then echo "FAIL $$run: no BENCH FAIL line in $$log"; status=1; continue; fi; \
  echo "$$run: $$(printf '%s\n' "$$fails" | wc -l) BENCH FAIL lines"; \
  others=$$(printf '%s\n' "$$fails" | grep -v -E $(foreach kind,$(ring_node_$(2)_allowed),-e '$($(kind))')); \
  if [ -n "$$others" ]; then printf '%s\n' "$$others" | head -5; echo "FAIL $$run: mismatches of another kind"; status=1; fi; \
  $(foreach kind,$(ring_node_$(2)_required),line=$$(printf '%s\n' "$$fails" | grep -m 1 -E -e '$($(kind))'); \
    if [ -n "$$line" ]; then echo "  $$line"; else echo "FAIL $$run: no mismatch of the kind $(kind)"; status=1; fi;) \
done; \
exit $$status
endef

.PHONY: ring-node ring-node-bad
ring-node:
	@rm -rf $(ring_node_dir)/runs && mkdir -p $(ring_node_dir)/runs
	@$(call ring_node_sim,,$(ring_node_dir)/runs) > $(ring_node_dir)/runs/runs.log 2>&1 \
	  || { tail -12 $(ring_node_dir)/runs/runs.log; echo "FAIL ring node runs"; exit 1; }
	@grep -E '^(pass|FAIL) ' $(ring_node_dir)/runs/runs.log
	@grep -h '^accesses checked' $(call sim_logs,$(ring_node_dir)/runs)/*.log
	@echo "the ring node passes every run"

# Release 2.1's node hands the acknowledge of an access dropped by a ring reset to the next request, whose own
# access the core then never carries out. It must fail on that request's response and on the read-back of its
# write, and on nothing else. A run that does not reach the bench fails the target.
ring-node-bad:
	@rm -rf $(ring_node_dir)/release21 && mkdir -p $(ring_node_dir)/release21/src/rtl/common
	@for file in $(ring_node_rtl); do \
	  git show $(RELEASE21):$$file > $(ring_node_dir)/release21/src/$$file \
	  || { echo "FAIL $$file from commit $(RELEASE21)"; exit 1; }; \
	done
	@if $(call ring_node_sim,$(ring_node_dir)/release21/src/,$(ring_node_dir)/release21) \
	  > $(ring_node_dir)/release21/runs.log 2>&1; then \
	  grep -E '^(pass|FAIL) ' $(ring_node_dir)/release21/runs.log; echo "the ring node bench passed release 2.1's node"; \
	  exit 1; fi
	@$(call ring_node_judge,$(call sim_logs,$(ring_node_dir)/release21),release21)
	@echo "the ring node bench fails release 2.1's node on the request after a ring reset, as it must"
