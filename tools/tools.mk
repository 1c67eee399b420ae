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
