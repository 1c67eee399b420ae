# testbench runs in Poppy and in Verilator, from the project's root:
#   make -f tools/sim.mk sim sim-verilator [SIM_BUILD=DIR] [SIM_RUNS='+test=ring']

SIM_BUILD ?= build/sim
SIM_TOP ?= nlf_tb
SIM_THREADS ?= 2
POPPY = poppy sim
VERILATOR = verilator

# design.json gives the sources, the clock period and the runs
design_query = python3 -c 'import json, sys; design = json.load(open("design.json")); print(eval(sys.argv[1]))'
have_design := $(wildcard design.json)

# simulation views of the SRAMs and the clock gate, which design.json leaves to the kit
SIM_MODELS ?= $(wildcard tb/models/*.v rtl/models/*.v)

ifneq ($(have_design),)
SIM_RTL ?= $(shell $(design_query) '" ".join(design["files"])') $(SIM_MODELS)
SIM_BENCH ?= $(shell $(design_query) '" ".join(design["bench"]["files"])')
SIM_INC ?= $(shell $(design_query) '" ".join((design.get("inc") or []) + (design["bench"].get("inc") or []))')
SIM_PERIOD_NS ?= $(shell $(design_query) 'design["clocks"][0]["period_ns"]')
sim_runs_from_design = $(design_query) '"\n".join(design["bench"]["plusargs"])'
else
SIM_RTL ?= $(filter-out rtl/models/%,$(wildcard rtl/*.v rtl/*/*.v)) $(SIM_MODELS)
SIM_BENCH ?= tb/nlf_tb.sv
SIM_INC ?=
SIM_PERIOD_NS ?= 1.0
sim_runs_from_design = printf '%s\n' '+test=workload' '+test=ring'
endif

# one run per line; SIM_RUNS overrides design.json, with its runs separated by commas
ifneq ($(SIM_RUNS),)
sim_runs = printf '%s\n' '$(SIM_RUNS)' | tr ',' '\n'
else
sim_runs = $(sim_runs_from_design)
endif

# each run must exit 0 with BENCH PASS as the last line of its output, verilator's closing report aside;
# the simulators' own warnings go to a log of their own
define sim_each_run
	@mkdir -p $(SIM_BUILD)/$(1)
	@passed=0; failed=0; \
	while IFS= read -r args; do \
	  [ -n "$$args" ] || continue; \
	  name=$$(printf '%s' "$$args" | sed -e 's/^+//' -e 's/ +/,/g' -e 's/[^A-Za-z0-9=,._-]/_/g'); \
	  seed=$$(printf '%s\n' $$args | sed -n 's/^+seed=\([0-9]*\)$$/\1/p'); \
	  log=$(SIM_BUILD)/$(1)/$$name.log; \
	  start=$$(date +%s.%N); \
	  $(2) > $$log 2> $${log%.log}.stderr; status=$$?; \
	  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	  figures=$$(grep '^FIGURE' $$log | sed 's/^FIGURE //' | tr '\n' ' '); \
	  if [ $$status -eq 0 ] && [ "$$(grep -v "^- " $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    passed=$$((passed + 1)); printf 'pass  %-40s %6.1f s  %s\n' "$$name" "$$seconds" "$$figures"; \
	  else \
	    failed=$$((failed + 1)); printf 'FAIL  %-40s %6.1f s  exit %s, see %s\n' "$$name" "$$seconds" "$$status" "$$log"; \
	    cat $$log $${log%.log}.stderr | grep -m 3 -E 'BENCH FAIL|Error|error' | sed 's/^/      /'; \
	  fi; \
	done <<< "$$($(sim_runs))"; \
	echo "$(1): $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]
endef

.PHONY: sim sim-verilator sim-verilator-build sim-lint

# the folder of the run logs that 'sim' writes under a SIM_BUILD folder, for targets outside tools/
sim_logs = $(1)/poppy

# poppy compiles and runs in one step
$(SIM_BUILD)/poppy/files.f: $(SIM_RTL) $(SIM_BENCH) $(wildcard design.json)
	@mkdir -p $(dir $@)
	printf '%s\n' $(addprefix +incdir+,$(SIM_INC)) $(SIM_RTL) $(SIM_BENCH) > $@

sim: SHELL = /bin/bash
sim: $(SIM_BUILD)/poppy/files.f
	$(call sim_each_run,poppy,$(POPPY) -f $(SIM_BUILD)/poppy/files.f --top $(SIM_TOP) --threads 1 --build-threads $(SIM_THREADS) --seed $${seed:-1} $$args +period_ns=$(SIM_PERIOD_NS))

# verilator builds once, as the sign-off does, and each run starts the same binary
$(SIM_BUILD)/verilator/V$(SIM_TOP): $(SIM_RTL) $(SIM_BENCH) $(wildcard design.json)
	@mkdir -p $(dir $@)
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(SIM_THREADS) --top-module $(SIM_TOP) \
	  -Mdir $(SIM_BUILD)/verilator/obj $(addprefix -I,$(SIM_INC)) $(SIM_RTL) $(SIM_BENCH) > $(SIM_BUILD)/verilator/build.log 2>&1 \
	  || { tail -20 $(SIM_BUILD)/verilator/build.log; exit 1; }
	cp $(SIM_BUILD)/verilator/obj/V$(SIM_TOP) $@

sim-verilator-build: $(SIM_BUILD)/verilator/V$(SIM_TOP)

sim-verilator: SHELL = /bin/bash
sim-verilator: $(SIM_BUILD)/verilator/V$(SIM_TOP)
	$(call sim_each_run,verilator,$(SIM_BUILD)/verilator/V$(SIM_TOP) $$args +period_ns=$(SIM_PERIOD_NS))

sim-lint:
	$(VERILATOR) --lint-only --timing -Wall -Wno-fatal --top-module $(SIM_TOP) $(addprefix -I,$(SIM_INC)) $(SIM_RTL) $(SIM_BENCH)
