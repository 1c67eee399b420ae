# ECO 2 (release 2.1) at the top-level testbench, in a copy with every patch of eco/ applied in sorted order
ECO2_BENCH ?= $(BUILD)/eco2_bench
ECO2_BENCH_JOBS ?= 4
eco2_bench_dir = $(abspath $(ECO2_BENCH))
eco2_bench_src = $(eco2_bench_dir)/src
eco2_bench_patches = $(sort $(wildcard eco/*.patch))
eco2_bench_cases_patch = eco/cases_errors_clear.patch
eco2_bench_new_run = +test=errors_clear
eco2_bench_release20_fails = test=errors_clear test=ring_children

.PHONY: eco2-cases eco2-cases-bad eco2-cases-patch eco2-bench eco2-bench-release20

# copy of the project in folder $(1) with the patches $(2)
define eco2_bench_copy
rm -rf $(1) && mkdir -p $(1)/tests && cp -r rtl tb model designs design.json $(1)/ && cp -r tests/cases $(1)/tests/ \
  && for patch in $(2); do patch -s -p1 -d $(1) < $$patch || { echo "FAIL $$patch does not apply"; exit 1; }; done
endef

# Every case file that the generator wrote into folder $(1) must equal the one of that name in folder $(2),
# and every case file in $(2) must have been written.
define eco2_cases_compare
status=0; \
for case in $(1)/*.txt; do \
  name=$$(basename $$case); \
  if [ ! -f $$case ]; then echo "FAIL no case file in $(1)"; status=1; \
  elif [ ! -f $(2)/$$name ]; then echo "FAIL $$name: written by the generator, not in $(2)"; status=1; \
  elif ! cmp -s $$case $(2)/$$name; then echo "FAIL $$name: differs from the generator's output"; status=1; fi; \
done; \
for case in $(2)/*.txt; do \
  [ -f $(1)/$$(basename $$case) ] || { echo "FAIL $$(basename $$case): not written by the generator"; status=1; }; \
done; \
exit $$status
endef

# patched copy, the model's own tests and the cases written again by the patched generator
eco2-cases:
	@$(call eco2_bench_copy,$(eco2_bench_src),$(eco2_bench_patches))
	@! cmp -s rtl/lane/nlf_lane_registers.v $(eco2_bench_src)/rtl/lane/nlf_lane_registers.v \
	  || { echo "FAIL the copy's lane registers equal release 2.0's"; exit 1; }
	@python3 $(eco2_bench_src)/model/test_model.py > $(eco2_bench_dir)/model_test.log 2>&1 \
	  || { tail -20 $(eco2_bench_dir)/model_test.log; echo "FAIL the patched model's tests"; exit 1; }
	@tail -n 3 $(eco2_bench_dir)/model_test.log | sed -n 's/^Ran /model tests: ran /p'
	@rm -rf $(eco2_bench_dir)/cases
	@python3 $(eco2_bench_src)/model/gen_cases.py --out $(eco2_bench_dir)/cases > $(eco2_bench_dir)/cases.log \
	  || { cat $(eco2_bench_dir)/cases.log; echo "FAIL the patched generator"; exit 1; }
	@$(call eco2_cases_compare,$(eco2_bench_dir)/cases,$(eco2_bench_src)/tests/cases) \
	  || { echo "FAIL $(eco2_bench_cases_patch) is not the patched generator's output"; exit 1; }
	@for case in $(eco2_bench_src)/tests/cases/*.txt; do \
	  name=$$(basename $$case); \
	  if [ ! -f tests/cases/$$name ]; then echo "new     $$name"; \
	  elif ! cmp -s $$case tests/cases/$$name; then echo "changed $$name"; fi; \
	done
	@echo "the patched cases are the patched generator's output ($$(ls $(eco2_bench_dir)/cases/*.txt | wc -l) files)"

# Release 2.0's cases are a bad input for the comparison, which must name exactly the files that the
# patched generator writes anew.
eco2-cases-bad: eco2-cases
	@if ( $(call eco2_cases_compare,$(eco2_bench_dir)/cases,tests/cases) ) > $(eco2_bench_dir)/cases_bad.log 2>&1; then \
	  echo "the comparison passed release 2.0's cases"; exit 1; fi
	@cat $(eco2_bench_dir)/cases_bad.log
	@diff <(sed 's/^FAIL \([^:]*\):.*/\1/' $(eco2_bench_dir)/cases_bad.log | sort) \
	  <(for case in $(eco2_bench_src)/tests/cases/*.txt; do \
	    cmp -s $$case tests/cases/$$(basename $$case) || basename $$case; done | sort) > /dev/null \
	  || { echo "the comparison failed release 2.0's cases on other files than those the patch changes"; exit 1; }
	@echo "the comparison fails on release 2.0's cases, as it must"

# writes the cases patch from the generator of the other patches
eco2-cases-patch:
	@$(call eco2_bench_copy,$(eco2_bench_dir)/patch_src,$(filter-out $(eco2_bench_cases_patch),$(eco2_bench_patches)))
	@rm -rf $(eco2_bench_dir)/patch_cases
	@python3 $(eco2_bench_dir)/patch_src/model/gen_cases.py --out $(eco2_bench_dir)/patch_cases > /dev/null
	@{ echo "Case files of ECO 2 (release 2.1): the output of python3 model/gen_cases.py with the other patches"; \
	  echo "of eco/ applied, written by make eco2-cases-patch and checked by make eco2-cases."; echo; \
	  for case in $(eco2_bench_dir)/patch_cases/*.txt; do \
	    name=tests/cases/$$(basename $$case); \
	    if [ -f $$name ]; then diff -u --label a/$$name --label b/$$name $$name $$case; \
	    else diff -u --label /dev/null --label b/$$name /dev/null $$case; fi; \
	    [ $$? -le 1 ] || exit 1; \
	  done; } > $(eco2_bench_cases_patch)
	@grep '^+++ ' $(eco2_bench_cases_patch)

# The bench opens tests/cases/NAME.txt from the folder it runs in, so each run starts in the copy. Each run
# line of folder $(1)'s runs.txt goes through the simulator's sim target with the RTL $(2), on one thread
# and $(ECO2_BENCH_JOBS) runs at a time, with its make output in $(1)/NAME.out.
define eco2_bench_runs
rm -rf $(1) && mkdir -p $(1); \
{ $(sim_runs_from_design); printf '%s\n' '$(eco2_bench_new_run)'; } > $(1)/runs.txt; \
start=$$(date +%s); \
xargs -a $(1)/runs.txt -d '\n' -P $(ECO2_BENCH_JOBS) -I '{}' bash -c \
  'name=$$(printf "%s" "$$1" | sed -e "s/^+//" -e "s/ +/,/g" -e "s/[^A-Za-z0-9=,._-]/_/g"); \
  $(MAKE) --no-print-directory -C $(eco2_bench_src) -f $(CURDIR)/tools/sim.mk sim SIM_BUILD=$(1)/$$name SIM_THREADS=1 \
    "SIM_RTL=$(2)" SIM_BENCH=$(eco2_bench_src)/tb/nlf_tb.sv "SIM_RUNS=$$1" > $(1)/$$name.out 2>&1; exit 0' _ '{}'; \
echo "$$(wc -l < $(1)/runs.txt) runs in $$(( $$(date +%s) - start )) s"
endef

# each run of folder $(1) must have passed; a run without a result line fails
define eco2_bench_judge
passed=0; failed=0; \
while IFS= read -r args; do \
  name=$$(printf '%s' "$$args" | sed -e 's/^+//' -e 's/ +/,/g' -e 's/[^A-Za-z0-9=,._-]/_/g'); \
  result=$$(grep -E '^(pass|FAIL)  ' $(1)/$$name.out 2>/dev/null); \
  if [ -z "$$result" ]; then echo "FAIL  $$name: no result"; failed=$$((failed + 1)); continue; fi; \
  grep -E '^(pass|FAIL)  |^      ' $(1)/$$name.out; \
  case "$$result" in pass*) passed=$$((passed + 1));; *) failed=$$((failed + 1));; esac; \
done < $(1)/runs.txt; \
echo "$$passed passed, $$failed failed"; \
[ $$failed -eq 0 ] && [ $$passed -gt 0 ]
endef

eco2_bench_patched_rtl = $(addprefix $(eco2_bench_src)/,$(SIM_RTL))
eco2_bench_release20_rtl = $(addprefix $(CURDIR)/,$(SIM_RTL))

eco2-bench: SHELL = /bin/bash
eco2-bench: eco2-cases
	@$(call eco2_bench_runs,$(eco2_bench_dir)/patched,$(eco2_bench_patched_rtl))
	@$(call eco2_bench_judge,$(eco2_bench_dir)/patched)

# Release 2.0's RTL with the patched cases: exactly the runs of eco2_bench_release20_fails must fail, each at
# a ring response, and the judge must also fail a folder without results.
eco2_bench_release20 = $(eco2_bench_dir)/release20
eco2-bench-release20: SHELL = /bin/bash
eco2-bench-release20: eco2-cases
	@$(call eco2_bench_runs,$(eco2_bench_release20),$(eco2_bench_release20_rtl))
	@if ( $(call eco2_bench_judge,$(eco2_bench_release20)) ) > $(eco2_bench_release20)/judge.log 2>&1; then \
	  cat $(eco2_bench_release20)/judge.log; echo "the patched cases passed release 2.0's RTL"; exit 1; fi
	@cat $(eco2_bench_release20)/judge.log
	@grep -h '^BENCH FAIL' $(call sim_logs,$(eco2_bench_release20)/*)/*.log > $(eco2_bench_release20)/failures.txt || true
	@failing=$$(sed -n 's/^FAIL  \([^ ]*\) .*/\1/p' $(eco2_bench_release20)/judge.log | sort | tr '\n' ' '); \
	expected=$$(printf '%s\n' $(eco2_bench_release20_fails) | sort | tr '\n' ' '); \
	[ "$$failing" = "$$expected" ] || { echo "failing runs: $$failing, expected $$expected"; exit 1; }
	@test "$$(grep -c ': ring response ' $(eco2_bench_release20)/failures.txt)" = "$(words $(eco2_bench_release20_fails))" \
	  || { cat $(eco2_bench_release20)/failures.txt; echo "a run failed release 2.0's RTL for another reason"; exit 1; }
	@rm -rf $(eco2_bench_release20)/empty && mkdir -p $(eco2_bench_release20)/empty
	@cp $(eco2_bench_release20)/runs.txt $(eco2_bench_release20)/empty/
	@if ( $(call eco2_bench_judge,$(eco2_bench_release20)/empty) ) > $(eco2_bench_release20)/judge_empty.log 2>&1; then \
	  echo "the judge passed a folder without results"; exit 1; fi
	@test "$$(grep -c ': no result$$' $(eco2_bench_release20)/judge_empty.log)" = "$$(wc -l < $(eco2_bench_release20)/runs.txt)" \
	  || { cat $(eco2_bench_release20)/judge_empty.log; echo "the judge failed a folder without results for another reason"; exit 1; }
	@echo "release 2.0's RTL fails the patched cases in $(eco2_bench_release20_fails), as it must:"
	@cat $(eco2_bench_release20)/failures.txt
