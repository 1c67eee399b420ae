# synthesis
SYNTHESIZE = gatesyn tools/synth.tcl
SYNTH_REFERENCE = gatesyn ref

# place and route, which takes OpenROAD's commands
PNR = laypnr -threads $(THREADS) -no_splash -exit
# the router's own settings for the top's stages
nlf_top_ROUTER_SETTINGS = tools/router_top.tcl

# equivalence
comma = ,
space = $(empty) $(empty)
EQUIV = eqcheck
EQUIV_WALL = 900

# lane netlist against its RTL, scan held off and the scan outputs left out of both sides
equiv_dir = $(realpath $(LANE))/equiv

.PHONY: lane-equiv
.SECONDEXPANSION:
lane-equiv: $$(LANE)/6_place.v $$(LANE_DESIGN)
	rm -rf $(LANE)/equiv
	mkdir -p $(LANE)/equiv/ref $(LANE)/equiv/net
	cp -r $(LANE)/synth/stages $(LANE)/equiv/hints
	$(SYNTH_REFERENCE) --top nlf_lane $(addprefix --lib ,$(nlf_lane_SLOW_LIBS)) --remove-port scan_out \
	  $(addprefix -I ,$(lane_includes)) --findings $(LANE)/equiv/ref/findings.txt -o $(LANE)/equiv/ref/ref.v $(lane_files) > $(LANE)/equiv/ref.log 2>&1
	python3 tools/drop_ports.py scan_out < $(LANE)/6_place.v > $(LANE)/equiv/net/net.v
	sed -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(nlf_lane_SLOW_LIBS)))|' \
	  -e 's|@THREADS@|$(THREADS)|' -e 's|@WALL@|$(EQUIV_WALL)|' tools/nlf_lane_equiv.yaml > $(LANE)/equiv/job.yaml
	cd $(equiv_dir) && $(EQUIV) --config job.yaml > equiv.log 2>&1; status=$$?; tail -5 equiv.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence: exit $$status, not proved"; exit 1; fi

# Merged lane RTL against the final netlist of release 1.4's ECO lane (ECO_LANE_NETLIST), with hints from
# a synthesis of the merged lane of its own. Scan is held off and the scan outputs left out of both sides.
MERGE_EQUIV = $(BUILD)/merge_equiv

.PHONY: merge-equiv
merge-equiv: $$(ECO_LANE_NETLIST) $$(LANE_DESIGN) $$(lane_files) constraints/nlf_lane.sdc tools/synth.tcl tools/nlf_lane_merge_equiv.yaml
	@test -s "$(ECO_LANE_NETLIST)" || { echo "merge-equiv: give the ECO lane's final netlist as ECO_LANE_NETLIST"; exit 1; }
	rm -rf $(MERGE_EQUIV)
	mkdir -p $(MERGE_EQUIV)/ref $(MERGE_EQUIV)/net $(MERGE_EQUIV)/logs
	env SYNTH_TOP=nlf_lane SYNTH_OUT=$(MERGE_EQUIV)/synth SYNTH_FILES="$(lane_files)" SYNTH_INCLUDES="$(lane_includes)" \
	  SYNTH_SDC=constraints/nlf_lane.sdc SYNTH_LIBS="$(nlf_lane_SLOW_LIBS)" SYNTH_DONT_USE="$(DONT_USE)" SYNTH_THREADS=$(THREADS) \
	  $(SYNTHESIZE) > $(MERGE_EQUIV)/logs/synth.log 2>&1 || { tail -30 $(MERGE_EQUIV)/logs/synth.log; exit 1; }
	mv $(MERGE_EQUIV)/synth/stages $(MERGE_EQUIV)/hints
	$(SYNTH_REFERENCE) --top nlf_lane $(addprefix --lib ,$(nlf_lane_SLOW_LIBS)) --remove-port scan_out \
	  $(addprefix -I ,$(lane_includes)) --findings $(MERGE_EQUIV)/ref/findings.txt -o $(MERGE_EQUIV)/ref/ref.v $(lane_files) \
	  > $(MERGE_EQUIV)/logs/ref.log 2>&1 || { tail -30 $(MERGE_EQUIV)/logs/ref.log; exit 1; }
	python3 tools/drop_ports.py scan_out < $(ECO_LANE_NETLIST) > $(MERGE_EQUIV)/net/net.v
	sed -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(nlf_lane_SLOW_LIBS)))|' \
	  -e 's|@THREADS@|$(THREADS)|' -e 's|@WALL@|$(EQUIV_WALL)|' tools/nlf_lane_merge_equiv.yaml > $(MERGE_EQUIV)/job.yaml
	cd "$$(realpath $(MERGE_EQUIV))" && $(EQUIV) --config job.yaml > equiv.log 2>&1; status=$$?; tail -8 equiv.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence: exit $$status, not proved"; exit 1; fi

# the proof must fail on a reference whose LANE_CHILDREN_HI read takes the live count
merge_equiv_bad_src = $(MERGE_EQUIV)/bad_src

.PHONY: merge-equiv-bad
merge-equiv-bad: tests/faults/children_hi_live.patch
	rm -rf $(merge_equiv_bad_src) $(MERGE_EQUIV)/bad
	mkdir -p $(merge_equiv_bad_src)
	cp -r rtl $(merge_equiv_bad_src)/
	patch -p1 -s -d $(merge_equiv_bad_src) < $<
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) merge-equiv MERGE_EQUIV=$(MERGE_EQUIV)/bad \
	  lane_files="$(addprefix $(merge_equiv_bad_src)/,$(lane_files))" > $(MERGE_EQUIV)/bad.log 2>&1; then \
	  cat $(MERGE_EQUIV)/bad.log; echo "the proof passed a reference whose HI read takes the live count"; exit 1; fi
	@grep -q '^equivalence: exit [12], not proved' $(MERGE_EQUIV)/bad.log \
	  || { tail -20 $(MERGE_EQUIV)/bad.log; echo "the proof failed for another reason"; exit 1; }
	@grep -h -o 'Verdict: [A-Z ]*([^)]*)' $(MERGE_EQUIV)/bad/equiv.log
	@echo "the proof fails on a reference whose HI read takes the live count, as it must"
