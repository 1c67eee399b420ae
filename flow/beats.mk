CHECKS_DIR ?= $(BUILD)/checks
CHECK_THREADS ?= 2

# Beat shapes: the runs of beat_runs under nlf_beat_shapes, which counts the taken output
# beats by how their slots fall on windows. Each run must show every shape that it was written for, and
# no beat after three window ends may be late.
beat_runs = beats_three_ends beats_start_empty beats_short beats_held beats_follow
beat_bench = tb/nlf_tb.sv tb/nlf_beat_shapes.sv
beat_required = beats_three_ends:three_ends beats_start_empty:two_ends_start beats_start_empty:empty_middle \
  beats_start_empty:two_empty beats_short:three_ends beats_held:three_ends beats_held:held_three_ends \
  beats_follow:three_ends beats_follow:three_end_follows
beat_follow_counts = three_end_follows three_end_late three_end_follow_skipped three_end_gap_max
beat_sim_runs = $(subst $(space),$(comma),$(addprefix +test=,$(beat_runs)))

# judges the run logs in folder $(1); a missing log, a run without BENCH PASS or a count line missing or
# repeated fails as a shape that was not seen does
define beat_shapes_judge
status=0; \
for run in $(beat_runs); do \
  log=$(1)/test=$$run.log; \
  if [ ! -f $$log ]; then echo "FAIL $$run: no log at $$log"; status=1; continue; fi; \
  grep -q '^BENCH PASS$$' $$log || { echo "FAIL $$run: the run did not end in BENCH PASS"; status=1; }; \
  echo "$$run:$$(sed -n 's/^SHAPES / /p' $$log | tr -d '\n')"; \
  for count in $(beat_follow_counts); do \
    lines=$$(grep -c "^SHAPES $$count [0-9][0-9]*$$" $$log); \
    [ "$$lines" = 1 ] || { echo "FAIL $$run: $$lines lines give $$count, expected one"; status=1; }; \
  done; \
  late=$$(sed -n 's/^SHAPES three_end_late \([0-9][0-9]*\)$$/\1/p' $$log | head -n 1); \
  if [ "$${late:-0}" -gt 0 ]; then \
    grep '^LATE ' $$log | sed "s/^/  $$run: /"; \
    echo "FAIL $$run: $$late beats after three window ends were late"; status=1; \
  fi; \
done; \
for pair in $(beat_required); do \
  run=$${pair%%:*}; shape=$${pair#*:}; log=$(1)/test=$$run.log; \
  [ -f $$log ] || continue; \
  lines=$$(grep -c "^SHAPES $$shape [0-9][0-9]*$$" $$log); \
  if [ "$$lines" != 1 ]; then echo "FAIL $$run: $$lines lines give $$shape, expected one"; status=1; continue; fi; \
  count=$$(sed -n "s/^SHAPES $$shape \([0-9][0-9]*\)$$/\1/p" $$log); \
  if [ "$$count" -eq 0 ]; then echo "FAIL $$run: no beat with $$shape"; status=1; fi; \
done; \
exit $$status
endef

.PHONY: beat-shapes beat-shapes-bad beat-follow-bad
beats_dir = $(CHECKS_DIR)/beats
beat-shapes:
	@mkdir -p $(beats_dir)
	@rm -f $(call sim_logs,$(beats_dir))/*.log
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sim SIM_BUILD=$(beats_dir) \
	  SIM_TOP=nlf_beat_shapes SIM_BENCH='$(beat_bench)' SIM_THREADS=$(CHECK_THREADS) SIM_RUNS='$(beat_sim_runs)' \
	  > $(beats_dir)/runs.log 2>&1 || { tail -12 $(beats_dir)/runs.log; echo "FAIL beat shape runs"; exit 1; }
	@$(call beat_shapes_judge,$(call sim_logs,$(beats_dir)))
	@echo "every beat shape was seen in the run written for it, and no beat after three window ends was late"

# Release 1.5's back end, made from the RTL by a committed patch, makes beats of two windows at most, so the
# check must fail there on shapes alone. The check must also fail on a folder without logs.
release15_dir = $(CHECKS_DIR)/beats_release15
release15_patch = tests/cases/beats/release15_back_end.patch
beat-shapes-bad:
	@rm -rf $(release15_dir) && mkdir -p $(release15_dir)/src $(release15_dir)/empty
	@cp -r rtl $(release15_dir)/src/ && patch -s -d $(release15_dir)/src -p1 < $(release15_patch)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sim SIM_BUILD=$(release15_dir) \
	  SIM_TOP=nlf_beat_shapes SIM_RTL='$(addprefix $(release15_dir)/src/,$(filter rtl/%,$(SIM_RTL))) $(filter-out rtl/%,$(SIM_RTL))' \
	  SIM_BENCH='$(beat_bench)' SIM_THREADS=$(CHECK_THREADS) SIM_RUNS='$(beat_sim_runs)' \
	  > $(release15_dir)/runs.log 2>&1 || { tail -12 $(release15_dir)/runs.log; echo "FAIL beat shape runs on release 1.5's back end"; exit 1; }
	@if ( $(call beat_shapes_judge,$(call sim_logs,$(release15_dir))) ) > $(release15_dir)/judge.log 2>&1; then \
	  cat $(release15_dir)/judge.log; echo "the beat shape check passed release 1.5's back end"; exit 1; fi
	@grep '^FAIL' $(release15_dir)/judge.log
	@! grep '^FAIL' $(release15_dir)/judge.log | grep -v ': no beat with ' \
	  || { echo "the beat shape check failed on release 1.5's back end for another reason"; exit 1; }
	@echo "the beat shape check fails on release 1.5's back end ($(release15_patch)), as it must"
	@if ( $(call beat_shapes_judge,$(release15_dir)/empty) ) > $(release15_dir)/judge_empty.log 2>&1; then \
	  cat $(release15_dir)/judge_empty.log; echo "the beat shape check passed a folder without logs"; exit 1; fi
	@test "$$(grep -c ': no log at ' $(release15_dir)/judge_empty.log)" = "$(words $(beat_runs))" \
	  || { cat $(release15_dir)/judge_empty.log; echo "the beat shape check failed a folder without logs for another reason"; exit 1; }
	@echo "the beat shape check fails on a folder without logs, as it must"

# The window reader takes the next header row only after the waiting record has gone, which delays the
# record after a beat with three window ends. beats_follow has no late beat on the design, so the check
# must fail there, and on late beats alone.
follow_bad_dir = $(CHECKS_DIR)/beat_follow_bad
follow_bad_patch = tests/cases/beats/reader_no_pending.patch
beat-follow-bad:
	@rm -rf $(follow_bad_dir) && mkdir -p $(follow_bad_dir)/tb
	@cp -r rtl $(follow_bad_dir)/ && cp $(beat_bench) $(follow_bad_dir)/tb/
	@patch -s -d $(follow_bad_dir) -p1 < $(follow_bad_patch)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sim SIM_BUILD=$(follow_bad_dir) \
	  SIM_TOP=nlf_beat_shapes SIM_RTL='$(addprefix $(follow_bad_dir)/,$(filter rtl/%,$(SIM_RTL))) $(filter-out rtl/%,$(SIM_RTL))' \
	  SIM_BENCH='$(addprefix $(follow_bad_dir)/tb/,$(notdir $(beat_bench)))' SIM_THREADS=$(CHECK_THREADS) SIM_RUNS='$(beat_sim_runs)' \
	  > $(follow_bad_dir)/runs.log 2>&1 || { tail -12 $(follow_bad_dir)/runs.log; echo "FAIL beat shape runs on $(follow_bad_patch)"; exit 1; }
	@if ( $(call beat_shapes_judge,$(call sim_logs,$(follow_bad_dir))) ) > $(follow_bad_dir)/judge.log 2>&1; then \
	  cat $(follow_bad_dir)/judge.log; echo "the beat shape check passed the bad input $(follow_bad_patch)"; exit 1; fi
	@grep -E '^(FAIL|  beats)' $(follow_bad_dir)/judge.log
	@grep -q '^FAIL beats_follow: [0-9]* beats after three window ends were late$$' $(follow_bad_dir)/judge.log \
	  && ! grep '^FAIL' $(follow_bad_dir)/judge.log | grep -v ': [0-9]* beats after three window ends were late$$' \
	  || { echo "$(follow_bad_patch) failed for another reason"; exit 1; }
	@echo "the beat shape check fails on late beats after three window ends with $(follow_bad_patch), as it must"
