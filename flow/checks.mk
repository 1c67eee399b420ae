CHECKS_DIR ?= $(BUILD)/checks
CHECK_THREADS ?= 2
CHECK_TIMEOUT ?= 1800
CHECK_STAGE ?= 6_place

# The checks read the layouts as they stand and never start a layout step, so none depends on the
# build's files. A missing file fails the check.

.PHONY: checks checks-bad scan-shift scan-shift-lane scan-shift-top scan-shift-bad reset-xcheck reset-xcheck-bad \
  cell-shares cell-shares-lane cell-shares-top cell-shares-bad throughput-fixed throughput-fixed-bad

checks: scan-shift reset-xcheck cell-shares
checks-bad: scan-shift-bad reset-xcheck-bad cell-shares-bad

# scan shift: level, top module, chains, netlists
check_cell_libs = $(call cell_libs,TT)
scan_models = $(wildcard tb/models/fakeram*.v rtl/models/*.v)

define scan_shift
@mkdir -p $(CHECKS_DIR)/scan_$(1)
@echo "scan shift of $(1): $(4)"
@python3 scripts/scan_shift.py prepare --top $(2) --chains $(3) --out $(CHECKS_DIR)/scan_$(1) $(4)
@python3 scripts/liberty_cells.py $(addprefix --lib ,$(check_cell_libs)) $(addprefix --used ,$(4)) \
  -o $(CHECKS_DIR)/scan_$(1)/cells.v
@timeout $(CHECK_TIMEOUT) verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -O1 \
  -j $(CHECK_THREADS) --x-initial unique --x-assign unique -DSCAN_TOP=$(2) -DSCAN_WIDTH=$(3) --top-module scan_shift_tb \
  -Mdir $(CHECKS_DIR)/scan_$(1)/obj scripts/scan_shift_tb.v $(4) $(CHECKS_DIR)/scan_$(1)/cells.v $(scan_models) \
  > $(CHECKS_DIR)/scan_$(1)/build.log 2>&1 || { tail -20 $(CHECKS_DIR)/scan_$(1)/build.log; echo "FAIL scan shift: no build"; exit 1; }
@rm -f $(CHECKS_DIR)/scan_$(1)/response.txt
@timeout $(CHECK_TIMEOUT) $(CHECKS_DIR)/scan_$(1)/obj/Vscan_shift_tb +verilator+rand+reset+2 \
  +stimulus=$(CHECKS_DIR)/scan_$(1)/stimulus.mem +response=$(CHECKS_DIR)/scan_$(1)/response.txt \
  +cycles=$$(cat $(CHECKS_DIR)/scan_$(1)/cycles) > $(CHECKS_DIR)/scan_$(1)/run.log 2>&1 \
  || { tail -5 $(CHECKS_DIR)/scan_$(1)/run.log; echo "FAIL scan shift: the run ended early"; exit 1; }
@python3 scripts/scan_shift.py check --out $(CHECKS_DIR)/scan_$(1)
endef

scan-shift: scan-shift-lane scan-shift-top

scan-shift-lane:
	$(call scan_shift,lane,nlf_lane,2,$(LANE)/$(CHECK_STAGE).v)

scan-shift-top:
	$(call scan_shift,top,nlf_top,6,$(TOP)/$(CHECK_STAGE).v $(LANE)/$(CHECK_STAGE).v)

# the check must fail on a lane whose second flop of chain 0 has its shift enable tied off
scan-shift-bad:
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-shift-lane CHECKS_DIR=$(CHECKS_DIR)/bad \
	  LANE=tests/cases/checks CHECK_STAGE=scan_bad_lane > $(CHECKS_DIR)/scan_shift_bad.log 2>&1; then \
	  cat $(CHECKS_DIR)/scan_shift_bad.log; echo "the scan shift check passed a broken chain"; exit 1; fi
	@grep -E '^(FAIL|pass)' $(CHECKS_DIR)/scan_shift_bad.log
	@echo "the scan shift check fails on tests/cases/checks/scan_bad_lane.v, as it must"

# four-state reset check of the top's RTL
xcheck_files = $(top_files) $(wildcard tb/models/*.v rtl/models/*.v)

define reset_xcheck
@mkdir -p $(CHECKS_DIR)/$(1)
@printf '%s\n' $(2) scripts/reset_xcheck.sv > $(CHECKS_DIR)/$(1)/files.f
@timeout $(CHECK_TIMEOUT) $(call four_state_sim,$(CHECKS_DIR)/$(1)/files.f,reset_xcheck) > $(CHECKS_DIR)/$(1)/run.log 2>&1; \
  status=$$?; grep -E '^XCHECK' $(CHECKS_DIR)/$(1)/run.log; \
  if [ $$status -ne 0 ] || ! grep -q '^XCHECK PASS' $(CHECKS_DIR)/$(1)/run.log; then \
    tail -5 $(CHECKS_DIR)/$(1)/run.log; echo "FAIL reset check: exit $$status"; exit 1; fi
endef

reset-xcheck:
	$(call reset_xcheck,xcheck,$(xcheck_files))

# the check must fail on a top whose ring output valid no reset clears
reset-xcheck-bad:
	@mkdir -p $(CHECKS_DIR)
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) reset-xcheck \
	  xcheck_files=tests/cases/checks/xcheck_bad_top.v > $(CHECKS_DIR)/reset_xcheck_bad.log 2>&1; then \
	  cat $(CHECKS_DIR)/reset_xcheck_bad.log; echo "the reset check passed a top with an unknown output"; exit 1; fi
	@grep -E 'XCHECK FAIL' $(CHECKS_DIR)/reset_xcheck_bad.log | head -3
	@echo "the reset check fails on tests/cases/checks/xcheck_bad_top.v, as it must"

# cell shares of a placed or final DEF, the SLVT views added so that such cells are counted
share_lefs = $($(1)_LEFS) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

define cell_shares
@echo "cell shares of $(2)"
@python3 scripts/cell_shares.py --def $(2) $(addprefix --lef ,$(call share_lefs,$(1))) $(3)
endef

cell-shares: cell-shares-lane cell-shares-top

cell-shares-lane:
	$(call cell_shares,nlf_lane,$(LANE)/$(CHECK_STAGE).def,--utilization 52 --tolerance 2)

cell-shares-top:
	$(call cell_shares,nlf_top,$(TOP)/$(CHECK_STAGE).def,)

cell-shares-bad:
	@mkdir -p $(CHECKS_DIR)
	@if python3 scripts/cell_shares.py --def tests/cases/checks/shares_bad_lane.def $(addprefix --lef ,$(call share_lefs,nlf_lane)) \
	  --utilization 52 --tolerance 2 > $(CHECKS_DIR)/cell_shares_bad.log 2>&1; then \
	  cat $(CHECKS_DIR)/cell_shares_bad.log; echo "the cell share check passed a bad lane"; exit 1; fi
	@grep -E '^FAIL' $(CHECKS_DIR)/cell_shares_bad.log
	@echo "the cell share check fails on tests/cases/checks/shares_bad_lane.def, as it must"

# Throughput at fixed chunk lengths and three children a list, against the block's 32 indices a cycle. A run
# is judged only where the input port can carry that rate. The last line is PASSED or MISSED.
fixed_runs = fixed160 fixed176 fixed192 fixed200 fixed208 fixed240 fixed256
throughput-fixed:
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/fixed/verilator/*.log
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sim-verilator SIM_BUILD=$(CHECKS_DIR)/fixed \
	  SIM_THREADS=$(CHECK_THREADS) SIM_RUNS='$(subst $(space),$(comma),$(addprefix +test=,$(fixed_runs)))' \
	  > $(CHECKS_DIR)/throughput_fixed_runs.log 2>&1 || { tail -12 $(CHECKS_DIR)/throughput_fixed_runs.log; echo "FAIL bench runs"; \
	  echo "FAIL bench runs" > $(CHECKS_DIR)/throughput_fixed.txt; exit 1; }
	@python3 scripts/throughput_fixed.py --min 32000 --cases tests/cases --logs $(CHECKS_DIR)/fixed/verilator $(fixed_runs) \
	  > $(CHECKS_DIR)/throughput_fixed.txt; status=$$?; cat $(CHECKS_DIR)/throughput_fixed.txt; exit $$status

# the check must fail on a run whose log has lost its figure
throughput-fixed-bad:
	@mkdir -p $(CHECKS_DIR)/fixed_bad
	@printf '%s\n' 'checked 0 output slots' 'BENCH PASS' > $(CHECKS_DIR)/fixed_bad/test=fixed176.log
	@if python3 scripts/throughput_fixed.py --min 32000 --cases tests/cases --logs $(CHECKS_DIR)/fixed_bad fixed176 \
	  > $(CHECKS_DIR)/throughput_fixed_bad.log 2>&1; then \
	  cat $(CHECKS_DIR)/throughput_fixed_bad.log; echo "the throughput check passed a log without its figure"; exit 1; fi
	@grep '^FAIL' $(CHECKS_DIR)/throughput_fixed_bad.log
	@echo "the throughput check fails on a run log without its figure, as it must"

# Idle slots by cause (Testbench, Idle slots): the throughput runs repeated in the simulator under the idle monitor, which
# stops a run whose slots, children, window ends or window counts do not add up. The figures are measurements; the
# bench and throughput-fixed judge them. The summary gives each run's figure, the span's idle slots, the
# beats with two and three window ends and the drain that the span leaves out. The runs of design.json follow,
# for the monitor's own checks under held outputs, resets and empty windows.
idle_runs = workload long $(fixed_runs)
idle_bench = tb/nlf_tb.sv tb/nlf_idle_monitor.sv
idle_summary = grep -h -E '^(FIGURE (long_)?indices_per_kcycle|IDLE total|IDLE two_ends total|IDLE drain total)'
.PHONY: idle-counts idle-release10 idle-bad measure-cases
idle-counts:
	@mkdir -p $(CHECKS_DIR)/idle
	@rm -f $(call sim_logs,$(CHECKS_DIR)/idle)/*.log
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sim SIM_BUILD=$(CHECKS_DIR)/idle \
	  SIM_TOP=nlf_idle_monitor SIM_BENCH='$(idle_bench)' SIM_THREADS=$(CHECK_THREADS) \
	  SIM_RUNS='$(subst $(space),$(comma),$(addprefix +test=,$(idle_runs)))' > $(CHECKS_DIR)/idle/runs.log 2>&1 \
	  || { tail -12 $(CHECKS_DIR)/idle/runs.log; echo "FAIL idle monitor runs"; exit 1; }
	@for run in $(idle_runs); do echo "$$run:"; $(idle_summary) $(call sim_logs,$(CHECKS_DIR)/idle)/test=$$run.log | sed 's/^/  /'; done
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sim SIM_BUILD=$(CHECKS_DIR)/idle_all \
	  SIM_TOP=nlf_idle_monitor SIM_BENCH='$(idle_bench)' SIM_THREADS=$(CHECK_THREADS) > $(CHECKS_DIR)/idle/all_runs.log 2>&1 \
	  || { tail -12 $(CHECKS_DIR)/idle/all_runs.log; echo "FAIL idle monitor on the runs of design.json"; exit 1; }
	@echo "the idle monitor on the runs of design.json: $$(tail -n 1 $(CHECKS_DIR)/idle/all_runs.log | sed 's/^[^:]*: //')"
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sim SIM_BUILD=$(CHECKS_DIR)/idle \
	  SIM_TOP=nlf_idle_monitor SIM_BENCH='$(idle_bench)' SIM_THREADS=$(CHECK_THREADS) SIM_RUNS='+test=checks/measure_twice' \
	  > $(CHECKS_DIR)/idle/twice.log 2>&1 || { tail -5 $(CHECKS_DIR)/idle/twice.log; echo "FAIL idle monitor on measure_twice"; exit 1; }
	@test "$$(grep -c '^IDLE total' $(call sim_logs,$(CHECKS_DIR)/idle)/test=checks_measure_twice.log)" = 2 \
	  || { echo "FAIL the idle monitor did not report both measurements of tests/cases/checks/measure_twice.txt"; exit 1; }
	@echo "the idle monitor reports both measurements of tests/cases/checks/measure_twice.txt, the second started as the first ended"

# Release 1.0's RTL, taken from its commit, under this commit's bench, cases and monitor
RELEASE10 = e49b9ae
release10_dir = $(CHECKS_DIR)/idle_release10
idle-release10:
	@rm -rf $(release10_dir) && mkdir -p $(release10_dir)/src
	@git archive $(RELEASE10) rtl tb/models | tar -x -C $(release10_dir)/src
	@files="$$(git show $(RELEASE10):design.json | python3 -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))') \
	  $$(cd $(release10_dir)/src && ls tb/models/*.v rtl/models/*.v)"; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sim SIM_BUILD=$(release10_dir) \
	  SIM_TOP=nlf_idle_monitor SIM_RTL="$$(for file in $$files; do printf '%s ' $(release10_dir)/src/$$file; done)" \
	  SIM_BENCH='tb/nlf_idle_release10.sv $(idle_bench)' SIM_THREADS=$(CHECK_THREADS) SIM_RUNS='+test=workload' \
	  > $(release10_dir)/runs.log 2>&1 || { tail -12 $(release10_dir)/runs.log; echo "FAIL idle monitor run"; exit 1; }
	@echo "workload on release 1.0's RTL ($(RELEASE10)):"
	@grep -h -E '^(measurement|FIGURE indices_per_kcycle|IDLE)' $(call sim_logs,$(release10_dir))/test=workload.log | sed 's/^/  /'

# Bad inputs: the monitor must stop a run whose beat information skips a register, whose span loses a cycle
# or ends at the wrong lane, whose held record's counts are wrong, or whose finish count, waiting count or
# LANE_WINDOWS misses a window, and the bench must fail a measurement that ends while every lane is busy or
# that holds a core reset. Each patch applies to a copy of the RTL and the bench.
idle_bad_dir = $(CHECKS_DIR)/idle_bad
define idle_bad_run
@rm -rf $(idle_bad_dir)/$(1) && mkdir -p $(idle_bad_dir)/$(1)/tb
@cp -r rtl $(idle_bad_dir)/$(1)/ && cp $(idle_bench) $(idle_bad_dir)/$(1)/tb/
@patch -s -d $(idle_bad_dir)/$(1) -p1 < tests/cases/idle/$(1).patch
@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sim SIM_BUILD=$(idle_bad_dir)/$(1) \
  SIM_TOP=nlf_idle_monitor SIM_RTL='$(addprefix $(idle_bad_dir)/$(1)/,$(filter rtl/%,$(SIM_RTL))) $(filter-out rtl/%,$(SIM_RTL))' \
  SIM_BENCH='$(addprefix $(idle_bad_dir)/$(1)/tb/,$(notdir $(idle_bench)))' SIM_THREADS=$(CHECK_THREADS) \
  SIM_RUNS='+test=workload' > $(idle_bad_dir)/$(1)/runs.log 2>&1; then \
  echo "the idle monitor passed the bad input tests/cases/idle/$(1).patch"; exit 1; fi
@grep -q 'BENCH FAIL workload: idle monitor: $(2)' $(call sim_logs,$(idle_bad_dir)/$(1))/test=workload.log \
  || { tail -5 $(idle_bad_dir)/$(1)/runs.log; echo "tests/cases/idle/$(1).patch failed for another reason"; exit 1; }
@echo "the idle monitor stops the run on tests/cases/idle/$(1).patch, as it must"
endef
idle-bad:
	$(call idle_bad_run,info_skips_compare,lanes [01]*: a taken beat.s window ends disagree)
	$(call idle_bad_run,span_short,[0-9]* children counted against the figure)
	$(call idle_bad_run,span_last_lane,the span has [0-9]* cycles. and [0-9]* covered edges come before)
	$(call idle_bad_run,held_fits_strict,lanes [01]*: the expansion.s counts of the held record disagree)
	$(call idle_bad_run,finish_one_a_beat,lanes [01]*: the intersect.s finish count disagrees)
	$(call idle_bad_run,waiting_low_bit,lanes [01]*: the progress tracker.s waiting count did not move)
	$(call idle_bad_run,windows_low_bit,lanes [01]*: LANE_WINDOWS did not move)
	@mkdir -p $(idle_bad_dir)
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sim SIM_BUILD=$(CHECKS_DIR)/idle \
	  SIM_TOP=nlf_idle_monitor SIM_BENCH='$(idle_bench)' SIM_THREADS=$(CHECK_THREADS) SIM_RUNS='+test=checks/measure_open' \
	  > $(idle_bad_dir)/measure_open.log 2>&1; then \
	  echo "the bench passed tests/cases/checks/measure_open.txt"; exit 1; fi
	@grep -q 'BENCH FAIL checks/measure_open: the measurement ends before any lane has finished its windows' \
	  $(call sim_logs,$(CHECKS_DIR)/idle)/test=checks_measure_open.log \
	  || { tail -5 $(idle_bad_dir)/measure_open.log; echo "tests/cases/checks/measure_open.txt failed for another reason"; exit 1; }
	@echo "the bench fails a measurement that ends while the lanes are busy (tests/cases/checks/measure_open.txt), as it must"
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sim SIM_BUILD=$(CHECKS_DIR)/idle \
	  SIM_TOP=nlf_idle_monitor SIM_BENCH='$(idle_bench)' SIM_THREADS=$(CHECK_THREADS) SIM_RUNS='+test=checks/measure_reset' \
	  > $(idle_bad_dir)/measure_reset.log 2>&1; then \
	  echo "the bench passed tests/cases/checks/measure_reset.txt"; exit 1; fi
	@grep -q 'BENCH FAIL checks/measure_reset: core reset during a throughput measurement' \
	  $(call sim_logs,$(CHECKS_DIR)/idle)/test=checks_measure_reset.log \
	  || { tail -5 $(idle_bad_dir)/measure_reset.log; echo "tests/cases/checks/measure_reset.txt failed for another reason"; exit 1; }
	@echo "the bench fails a measurement with a core reset in it (tests/cases/checks/measure_reset.txt), as it must"

# writes tests/cases/checks/measure_open.txt, measure_reset.txt and measure_twice.txt: the workload's first
# offset beats, then a measurement that ends while the lanes are busy, one with a core reset in it, or two
# measurements that meet in one step
measure-cases:
	@last=$$(awk 'NR > 3000 && previous ~ /^B/ && $$1 == "E" { print NR - 1; exit } { previous = $$0 }' tests/cases/workload.txt); \
	{ echo "# lines 2 to $$last of workload.txt (python3 model/gen_cases.py, case workload, seed 1), then a measurement that ends while the lanes are busy: a bad input for the bench's figure (make idle-bad; written by make measure-cases)"; \
	  sed -n "2,$${last}p" tests/cases/workload.txt; printf '%s\n' 'D 200' 'M 0' 'W 64' 'Z'; } > tests/cases/checks/measure_open.txt; \
	{ echo "# lines 2 to $$last of workload.txt (python3 model/gen_cases.py, case workload, seed 1), then a core reset during the measurement: a bad input for the bench's figure (make idle-bad; written by make measure-cases)"; \
	  sed -n "2,$${last}p" tests/cases/workload.txt; printf '%s\n' 'D 200' 'C 50 6' 'M 0' 'W 64' 'Z'; } > tests/cases/checks/measure_reset.txt; \
	end=$$(awk -v start=$$((last + 3000)) 'NR > start && previous ~ /^B/ && $$1 == "E" { print NR - 1; exit } { previous = $$0 }' tests/cases/workload.txt); \
	{ echo "# lines 2 to $$last of workload.txt (python3 model/gen_cases.py, case workload, seed 1) in one measurement, then lines $$((last + 1)) to $$end in a second that starts in the same step as the first ends: a case for the idle monitor (make idle-counts; written by make measure-cases)"; \
	  sed -n "2,$${last}p" tests/cases/workload.txt; printf '%s\n' 'W 64' 'M 0' 'M 1'; sed -n "$$((last + 1)),$${end}p" tests/cases/workload.txt; \
	  printf '%s\n' 'W 64' 'M 0' 'Z'; } > tests/cases/checks/measure_twice.txt
