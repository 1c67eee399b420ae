BUILD ?= build
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LANE_DESIGN ?= designs/nlf_lane.json
TOP_DESIGN ?= design.json

LANE = $(BUILD)/nlf_lane
TOP = $(BUILD)/nlf_top

export PLATFORM_DIR
export FLOW_DIR = flow
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# kit views: RVT and LVT cells, SRAMs last. The kit holds a second fast view of the RVT SIMPLE cells
# (250407) beside the platform's (211120), which lacks some of their arcs; the platform's alone is read.
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
cell_libs = $(foreach vt,RVT LVT,$(filter-out %_nldm_250407.lib.gz,$(sort $(wildcard $(foreach group,AO INVBUF OA SIMPLE,\
  $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib.gz)))) $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
# OR2x2 is left out because the router's M1 access to its pins breaks the kit deck's V0.M1.AUX.3 rule
export DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL* OR2x2_ASAP7*

# routing: lanes up to M5, the top up to M7
nlf_lane_TOP_LAYER = M5
nlf_top_TOP_LAYER = M7

nlf_lane_RAMS = fakeram_256x128 fakeram_256x64
nlf_top_RAMS = fakeregfile_128x64 fakeram_256x64
nlf_lane_SLOW_LIBS = $(call cell_libs,SS) $(foreach ram,$(nlf_lane_RAMS),$(LIB_DIR)/$(ram).lib)
nlf_lane_LEFS = $(CELL_LEFS) $(foreach ram,$(nlf_lane_RAMS),$(PLATFORM_DIR)/lef/$(ram).lef)
nlf_top_SLOW_LIBS = $(call cell_libs,SS) $(foreach ram,$(nlf_top_RAMS),$(LIB_DIR)/$(ram).lib) $(LANE)/views/nlf_lane_SS.lib
nlf_top_LEFS = $(CELL_LEFS) $(foreach ram,$(nlf_top_RAMS),$(PLATFORM_DIR)/lef/$(ram).lef) $(LANE)/views/nlf_lane.lef

design_list = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get(sys.argv[2]) or []))' $(1) $(2) 2>/dev/null)
lane_files = $(call design_list,$(LANE_DESIGN),files)
lane_includes = $(call design_list,$(LANE_DESIGN),inc)
top_files = $(call design_list,$(TOP_DESIGN),files)
top_includes = $(call design_list,$(TOP_DESIGN),inc)

# one layout step: level, script, log name, then variables for the step
define layout
@mkdir -p $(BUILD)/$(1)/logs
@echo "$(1): $(3)"
@env DESIGN=$(1) STAGE_DIR=$(BUILD)/$(1) SDC=constraints/$(1).sdc CELL_LEFS="$($(1)_LEFS)" TOP_LAYER=$($(1)_TOP_LAYER) \
  SLOW_LIBS="$($(1)_SLOW_LIBS)" ROUTER_SETTINGS=$($(1)_ROUTER_SETTINGS) $(4) $(PNR) flow/$(2).tcl > $(BUILD)/$(1)/logs/$(3).log 2>&1 \
  || { tail -30 $(BUILD)/$(1)/logs/$(3).log; exit 1; }
endef

flow_common = flow/load.tcl flow/checks.tcl flow/scan_lib.tcl

.PHONY: lane-synth lane-place lane-views top-synth top-place

# lane
lane-synth: $(LANE)/synth/synth.v
lane-place: $(LANE)/6_place.odb
lane-views: $(LANE)/views/nlf_lane.lef

$(LANE)/synth/synth.v: $(LANE_DESIGN) $(lane_files) constraints/nlf_lane.sdc tools/synth.tcl
	@mkdir -p $(LANE)/logs
	@echo "$@: synthesis"
	@env SYNTH_TOP=nlf_lane SYNTH_OUT=$(LANE)/synth SYNTH_FILES="$(lane_files)" SYNTH_INCLUDES="$(lane_includes)" SYNTH_SDC=constraints/nlf_lane.sdc \
	  SYNTH_LIBS="$(nlf_lane_SLOW_LIBS)" SYNTH_DONT_USE="$(DONT_USE)" SYNTH_THREADS=$(THREADS) \
	  $(SYNTHESIZE) > $(LANE)/logs/1_synth.log 2>&1 || { tail -30 $(LANE)/logs/1_synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(LANE)/synth/synth_results.txt

$(LANE)/2_floorplan.odb: $(LANE)/synth/synth.v flow/lane_floorplan.tcl flow/lane_pins.tcl flow/lane_pdn.tcl $(flow_common) constraints/nlf_lane.sdc
	$(call layout,nlf_lane,lane_floorplan,2_floorplan,NETLIST=$<)

$(LANE)/3_scan.odb: $(LANE)/2_floorplan.odb flow/scan_swap.tcl
	$(call layout,nlf_lane,scan_swap,3_scan,DB_IN=$<)

$(LANE)/4_gplace.odb: $(LANE)/3_scan.odb flow/global_place.tcl
	$(call layout,nlf_lane,global_place,4_gplace,DB_IN=$< PLACE_DENSITY=0.62)

# Spare cells in clusters on a grid over the whole lane, each grid point moved to the nearest room in four
# rows, 3 um clear of the SRAMs. A pitch of 25.7 x 22.9 um leaves every point of the rows within 17.2 um of
# a grid point, and the moves toward the SRAM edges keep the cells beside them within 20 um of a cluster.
LANE_SPARES = SPARE_REGION="0 0 128.304 114.480" SPARE_PITCH_X=25.661 SPARE_PITCH_Y=22.896 SPARE_SNAP=12.0 \
  SPARE_MACRO_MARGIN=3.0 SPARE_CLOCK=clk

$(LANE)/4_spares.odb: $(LANE)/4_gplace.odb flow/spare_cells.tcl
	$(call layout,nlf_lane,spare_cells,4_spares,DB_IN=$< $(LANE_SPARES))
	head -2 $(LANE)/reports/4_spares.txt

$(LANE)/5_stitch.odb: $(LANE)/4_spares.odb flow/lane_stitch.tcl flow/scan_stitch.tcl
	$(call layout,nlf_lane,lane_stitch,5_stitch,DB_IN=$<)

$(LANE)/6_place.odb: $(LANE)/5_stitch.odb flow/legalize.tcl
	$(call layout,nlf_lane,legalize,6_place,DB_IN=$< PLACE_DENSITY=0.62)
	cat $(LANE)/reports/6_place.txt

$(LANE)/6_place.v $(LANE)/6_place.def: $(LANE)/6_place.odb

# abstract of the placed lane, one corner a session from constraints without port drivers
lane_libs = $(call cell_libs,$(1)) $(foreach ram,$(nlf_lane_RAMS),$(LIB_DIR)/$(ram).lib)

$(LANE)/views/nlf_lane.lef: $(LANE)/6_place.odb flow/lane_views.tcl
	mkdir -p $(LANE)/views
	$(call layout,nlf_lane,lane_views,views_SS,DB_IN=$< CORNER=SS SLOW_LIBS="$(call lane_libs,SS)" NLF_NO_DRIVERS=1)
	$(call layout,nlf_lane,lane_views,views_TT,DB_IN=$< CORNER=TT SLOW_LIBS="$(call lane_libs,TT)" NLF_NO_DRIVERS=1)
	$(call layout,nlf_lane,lane_views,views_FF,DB_IN=$< CORNER=FF SLOW_LIBS="$(call lane_libs,FF)" NLF_NO_DRIVERS=1)

$(LANE)/views/nlf_lane_SS.lib: $(LANE)/views/nlf_lane.lef

# Top, with the lanes as hardened blocks. Synthesis reads the placed lane's slow view, because a black
# box without timing is taken to answer late and would slow the whole top.
top-synth: $(TOP)/synth/synth.v
top-place: $(TOP)/6_place.odb

$(TOP)/synth/synth.v: $(TOP_DESIGN) $(top_files) constraints/nlf_top.sdc tools/synth.tcl $(LANE)/views/nlf_lane_SS.lib
	@mkdir -p $(TOP)/logs
	@echo "$@: synthesis"
	@env SYNTH_TOP=nlf_top SYNTH_OUT=$(TOP)/synth SYNTH_FILES="$(top_files)" SYNTH_INCLUDES="$(top_includes)" SYNTH_SDC=constraints/nlf_top.sdc \
	  SYNTH_LIBS="$(nlf_top_SLOW_LIBS)" SYNTH_DONT_USE="$(DONT_USE)" SYNTH_THREADS=$(THREADS) SYNTH_BLACKBOX=nlf_lane \
	  $(SYNTHESIZE) > $(TOP)/logs/1_synth.log 2>&1 || { tail -30 $(TOP)/logs/1_synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(TOP)/synth/synth_results.txt

$(TOP)/2_floorplan.odb: $(TOP)/synth/synth.v $(LANE)/views/nlf_lane.lef $(nlf_top_ROUTER_SETTINGS) flow/top_floorplan.tcl flow/top_pins.tcl flow/top_pdn.tcl $(flow_common) constraints/nlf_top.sdc
	$(call layout,nlf_top,top_floorplan,2_floorplan,NETLIST=$<)

$(TOP)/3_scan.odb: $(TOP)/2_floorplan.odb flow/scan_swap.tcl
	$(call layout,nlf_top,scan_swap,3_scan,DB_IN=$<)

# The top is placed at 0.53. At 0.65 its link logic in the spine's middle crowded M3 over the
# global router's capacity at four gcell edges, and at 0.58 one edge beside a lane's pins was left. At
# 0.55 with the lane of three windows a beat, 94 hold buffers on the staging FIFO's inputs south of the
# north register files left one edge there (top route 21), and 0.53 spreads them.
TOP_PLACE_DENSITY ?= 0.53

$(TOP)/4_gplace.odb: $(TOP)/3_scan.odb flow/global_place.tcl
	$(call layout,nlf_top,global_place,4_gplace,DB_IN=$< PLACE_DENSITY=$(TOP_PLACE_DENSITY))

# Spare cells on a grid over the spine only, where every top cell stands: three columns 21.6 um apart and
# nine rows 27.1 um apart leave every point within 17.4 um of a grid point. The grid starts 4.5 um below
# the die, so that its lowest row falls among the cells east of the south register files and the row
# above it stays within 40 um of them. The points at the spine's ends move to the nearest room 1 um clear
# of the files.
TOP_SPARES = SPARE_REGION="128.304 -4.5 193.104 238.986" SPARE_PITCH_X=21.6 SPARE_PITCH_Y=27.165 SPARE_SNAP=12.0 \
  SPARE_MACRO_MARGIN=1.0 SPARE_CLOCK=clk

$(TOP)/4_spares.odb: $(TOP)/4_gplace.odb flow/spare_cells.tcl
	$(call layout,nlf_top,spare_cells,4_spares,DB_IN=$< $(TOP_SPARES))
	head -2 $(TOP)/reports/4_spares.txt

$(TOP)/5_stitch.odb: $(TOP)/4_spares.odb flow/top_stitch.tcl flow/scan_stitch.tcl
	$(call layout,nlf_top,top_stitch,5_stitch,DB_IN=$<)

$(TOP)/6_place.odb: $(TOP)/5_stitch.odb flow/legalize.tcl
	$(call layout,nlf_top,legalize,6_place,DB_IN=$< PLACE_DENSITY=$(TOP_PLACE_DENSITY))
	cat $(TOP)/reports/6_place.txt

$(TOP)/6_place.v $(TOP)/6_place.def: $(TOP)/6_place.odb

# pictures, drawn by OpenROAD from the DEF
OPENROAD = openroad -no_init -no_splash -exit
define picture
@echo "$(1): picture of $(2)"
@env QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) CELL_LEFS="$($(1)_LEFS)" DEF_IN=$(BUILD)/$(1)/$(2).def \
  IMAGE=$(BUILD)/$(1)/$(2).png RESOLUTION=$(3) $(OPENROAD) flow/picture.tcl > $(BUILD)/$(1)/logs/picture_$(2).log 2>&1 \
  || { tail -20 $(BUILD)/$(1)/logs/picture_$(2).log; exit 1; }
endef

.PHONY: pictures
pictures: $(LANE)/6_place.odb $(TOP)/6_place.odb
	$(call picture,nlf_lane,6_place,0.08)
	$(call picture,nlf_top,6_place,0.15)

# the routed layouts, whose top picture is doc/layout_top.png
.PHONY: pictures-final
pictures-final: $(LANE)/final.def $(TOP)/final.def
	$(call picture,nlf_lane,final,0.15)
	$(call picture,nlf_top,final,0.3)

# The whole block, each lane's cells drawn in its own orientation, from any pair of routed DEFs with the
# lane's outline, by default the final DEFs of this build. The DEFs are not prerequisites, so that a
# picture never starts a layout run.
BLOCK_TOP_DEF ?= $(TOP)/final.def
BLOCK_LANE_DEF ?= $(LANE)/final.def
BLOCK_PICTURE ?= $(BUILD)/nlf_top/block.png
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)
block_lefs = $(sort $(nlf_top_LEFS) $(nlf_lane_LEFS))

.PHONY: picture-block picture-block-bad
picture-block: flow/picture_block.py
	@echo "nlf_top: picture of the block from $(BLOCK_TOP_DEF) and $(BLOCK_LANE_DEF)"
	@$(PICTURE_PYTHON) flow/picture_block.py --top-def $(BLOCK_TOP_DEF) --lane-def $(BLOCK_LANE_DEF) \
	  $(addprefix --lef ,$(block_lefs)) -o $(BLOCK_PICTURE)

# the picture must fail on a top DEF with a broken component line
picture-block-bad: flow/picture_block.py
	@if output=$$($(PICTURE_PYTHON) flow/picture_block.py --top-def tests/cases/picture/top_bad.def \
	  --lane-def tests/cases/picture/lane.def $(addprefix --lef ,$(CELL_LEFS)) -o $(BLOCK_PICTURE:.png=_bad.png) 2>&1); then \
	  echo "$$output"; echo "the picture was drawn from a broken DEF"; rm -f $(BLOCK_PICTURE:.png=_bad.png); exit 1; fi; \
	  echo "$$output" | grep '^error: .*cannot parse component' || { echo "$$output"; exit 1; }
	@echo "the picture fails on tests/cases/picture/top_bad.def, as it must"

# static drop of the top's floorplan, each lane loaded at its own power (estimates for judging the grid)
.PHONY: top-drop
top-drop: $(TOP)/2_floorplan.odb flow/top_drop.tcl
	@mkdir -p $(TOP)/reports/drop
	env TECH_LEF=$(TECH_LEF) CELL_LEFS="$(nlf_top_LEFS)" DEF_IN=$(TOP)/2_floorplan.def REPORTS=$(TOP)/reports/drop \
	  $(OPENROAD) -threads $(THREADS) flow/top_drop.tcl > $(TOP)/logs/drop.log 2>&1 || { tail -20 $(TOP)/logs/drop.log; exit 1; }
	@grep -A5 '^drop' $(TOP)/logs/drop.log

# floorplan and scan targets of the placed levels

define check_floorplan
@env LEVEL=$(1) DEF=$(2) TECH_LEF=$(TECH_LEF) CELL_LEFS="$($(1)_LEFS)" LIMITS=signoff/$(1).limits.toml \
  TOP_LAYER=$($(1)_TOP_LAYER) $(3) $(OPENROAD) scripts/check_floorplan.tcl
endef

# Placed utilization of the lane (%) and its tolerance (points). Beats of three windows added 1.4 points on the fixed
# outline, and lane run 11 placed at 51.93% leads to 53.45% in the final layout, inside 52 +/- 2.
LANE_PLACED_UTILIZATION ?= 51.9
LANE_PLACED_TOLERANCE ?= 0.6
lane_placed = PLACED_UTILIZATION=$(LANE_PLACED_UTILIZATION) PLACED_TOLERANCE=$(LANE_PLACED_TOLERANCE)

.PHONY: check-floorplan check-floorplan-lane check-floorplan-top check-floorplan-bad
check-floorplan: check-floorplan-lane check-floorplan-top

check-floorplan-lane: $(LANE)/6_place.def
	$(call check_floorplan,nlf_lane,$<,$(lane_placed))

check-floorplan-top: $(TOP)/6_place.def
	$(call check_floorplan,nlf_top,$<)

# the check must fail on a lane floorplan that breaks its rules
check-floorplan-bad:
	@mkdir -p $(BUILD)
	@if env LEVEL=nlf_lane DEF=tests/cases/floorplan/lane_bad.def TECH_LEF=$(TECH_LEF) CELL_LEFS="$(nlf_lane_LEFS)" \
	  LIMITS=signoff/nlf_lane.limits.toml TOP_LAYER=M6 $(lane_placed) $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(BUILD)/check_floorplan_bad.log 2>&1; then \
	  cat $(BUILD)/check_floorplan_bad.log; echo "the floorplan check passed a bad floorplan"; exit 1; fi
	@grep -E '^(FAIL|[0-9]+ passed)' $(BUILD)/check_floorplan_bad.log
	@echo "the floorplan check fails on tests/cases/floorplan/lane_bad.def, as it must"

# sign-off's early checks: constraints and taps of the placed lane, constraints of the synthesized top
SIGNOFF ?= signoff

.PHONY: early-lane early-top ci-flow
early-lane: $(LANE)/6_place.def
	$(SIGNOFF) run signoff/nlf_lane.toml --early $(LANE)/6_place.def

early-top: $(TOP)/synth/synth.v
	$(SIGNOFF) run signoff/nlf_top.toml --early $(TOP)/synth/synth.v -D lane_views=views

# CI: the lane through placement and its checks, and the top's synthesis and constraints
ci_steps = lane-place lane-equiv early-lane check-floorplan-lane check-floorplan-bad top-synth early-top

ci-flow:
	@for step in $(ci_steps); do \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$step || { echo "$$step failed"; exit 1; }; \
	  echo "$$step: $$(( $$(date +%s) - start )) s"; \
	done

# the top's H-tree to the four lane clock pins, built on the placed top
.PHONY: top-htree
top-htree: $(TOP)/7_htree.odb

$(TOP)/7_htree.odb: $(TOP)/6_place.odb flow/top_htree.tcl $(nlf_top_ROUTER_SETTINGS)
	$(call layout,nlf_top,top_htree,7_htree,DB_IN=$<)
	cat $(TOP)/reports/7_htree.txt

# lane from placement to GDS, timed at SS for setup and at FF for hold
lane_stage_common = flow/lane_load.tcl flow/lane_report.tcl flow/checks.tcl flow/decaps.tcl

# Decaps take the row gaps within these reaches (um) of each clock cell and of each SRAM or register
# file, in the cell's own row and the rows above and below it. In the lane they take about 40% of the
# gaps that fill would take.
export DECAP_CLOCK_REACH = 5.0
export DECAP_MACRO_REACH = 10.0
lane_corners = FAST_LIBS="$(call lane_libs,FF)"

.PHONY: lane-cts lane-groute lane-route lane-eco lane-final lane-gds lane-final-views lane-signoff
lane-cts: $(LANE)/7_cts.odb
lane-groute: $(LANE)/8_groute.odb
lane-route: $(LANE)/9_route.odb
lane-eco: $(LANE)/10_eco.odb
lane-final: $(LANE)/final.def
lane-gds: $(LANE)/final.gds
lane-final-views: $(LANE)/final_views/nlf_lane.lef

$(LANE)/7_cts.odb: $(LANE)/6_place.odb flow/lane_cts.tcl $(lane_stage_common)
	$(call layout,nlf_lane,lane_cts,7_cts,DB_IN=$< $(lane_corners))
	cat $(LANE)/reports/7_cts.txt

# the allocation loop's worst paths on the placed lane, read before routing
.PHONY: lane-loop-paths
lane-loop-paths: $(LANE)/6_place.odb flow/lane_loop_paths.tcl $(lane_stage_common)
	$(call layout,nlf_lane,lane_loop_paths,loop_paths,DB_IN=$< $(lane_corners))
	@grep -E '^(Startpoint|Endpoint)|slack' $(LANE)/reports/loop_paths.txt | head -24

# detailed routing is worth starting only from timing within these slacks (ps) at global route
ROUTE_SETUP_LIMIT ?= -20
ROUTE_HOLD_LIMIT ?= -5

$(LANE)/8_groute.odb: $(LANE)/7_cts.odb flow/lane_groute.tcl $(lane_stage_common)
	$(call layout,nlf_lane,lane_groute,8_groute,DB_IN=$< $(lane_corners) CLOCK_TREE_BUILT=1 \
	  ROUTE_SETUP_LIMIT=$(ROUTE_SETUP_LIMIT) ROUTE_HOLD_LIMIT=$(ROUTE_HOLD_LIMIT))
	cat $(LANE)/reports/8_groute.txt

$(LANE)/9_route.odb: $(LANE)/8_groute.odb flow/lane_route.tcl $(lane_stage_common)
	$(call layout,nlf_lane,lane_route,9_route,DB_IN=$< $(lane_corners) CLOCK_TREE_BUILT=1)
	grep -c violation $(LANE)/reports/9_route_drc.rpt || true
	cat $(LANE)/reports/9_route.txt

$(LANE)/10_eco.odb: $(LANE)/9_route.odb flow/lane_eco.tcl flow/slew_swap.tcl $(lane_stage_common)
	$(call layout,nlf_lane,lane_eco,10_eco,DB_IN=$< SPEF_IN=$(LANE)/9_route.spef $(lane_corners) CLOCK_TREE_BUILT=1)
	cat $(LANE)/reports/10_eco.txt

$(LANE)/final.def: $(LANE)/10_eco.odb flow/lane_final.tcl $(lane_stage_common)
	$(call layout,nlf_lane,lane_final,final,DB_IN=$< $(lane_corners) CLOCK_TREE_BUILT=1)
	cat $(LANE)/reports/final.txt

$(LANE)/final.v $(LANE)/final.odb $(LANE)/final.spef: $(LANE)/final.def

# GDS from the final DEF, the kit's cell layouts placed as instances; the SRAMs have none and stay empty
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
lane_gds_files = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds

$(LANE)/final.gds: $(LANE)/final.def flow/gds.py
	@echo "nlf_lane: final.gds"
	@$(GDS_PYTHON) flow/gds.py --def $< --top nlf_lane --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(TECH_LEF) $(nlf_lane_LEFS)) $(addprefix --gds ,$(lane_gds_files)) \
	  --empty 'fakeram_.*' -o $@ > $(LANE)/logs/final_gds.log 2>&1 || { tail -20 $(LANE)/logs/final_gds.log; exit 1; }
	@tail -2 $(LANE)/logs/final_gds.log

# views of the routed lane for the top, one corner a session, from its extracted wires
lane_final_views = DB_IN=$(LANE)/final.odb SPEF_IN=$(LANE)/final.spef VIEWS_DIR=$(LANE)/final_views CLOCK_TREE_BUILT=1 NLF_NO_DRIVERS=1

$(LANE)/final_views/nlf_lane.lef: $(LANE)/final.def flow/lane_views.tcl
	mkdir -p $(LANE)/final_views
	$(call layout,nlf_lane,lane_views,final_views_SS,$(lane_final_views) CORNER=SS SLOW_LIBS="$(call lane_libs,SS)")
	$(call layout,nlf_lane,lane_views,final_views_TT,$(lane_final_views) CORNER=TT SLOW_LIBS="$(call lane_libs,TT)")
	$(call layout,nlf_lane,lane_views,final_views_FF,$(lane_final_views) CORNER=FF SLOW_LIBS="$(call lane_libs,FF)")

$(LANE)/final_views/nlf_lane_SS.lib $(LANE)/final_views/nlf_lane_TT.lib $(LANE)/final_views/nlf_lane_FF.lib: $(LANE)/final_views/nlf_lane.lef

# the lane's whole sign-off on this build
lane-signoff: $(LANE)/final.def $(LANE)/final.gds
	$(SIGNOFF) run signoff/nlf_lane.toml -D build=$(BUILD) --out $(BUILD)/signoff/nlf_lane -j $(THREADS)

# the GDS checks must fail when the technology LEF, and with it the routing vias, is left out
.PHONY: check-gds-bad
check-gds-bad: $(LANE)/final.def flow/gds.py
	@if $(GDS_PYTHON) flow/gds.py --def $< --top nlf_lane --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(nlf_lane_LEFS)) $(addprefix --gds ,$(lane_gds_files)) --empty 'fakeram_.*' \
	  -o $(LANE)/bad.gds > $(LANE)/logs/gds_bad.log 2>&1; then \
	  echo "the GDS checks passed a stream without vias"; rm -f $(LANE)/bad.gds; exit 1; fi
	@grep '^error' $(LANE)/logs/gds_bad.log | head -3
	@echo "the GDS checks fail without the technology LEF, as they must"
	@if $(GDS_PYTHON) flow/gds.py --def $< --top nlf_lane --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS)) $(addprefix --gds ,$(lane_gds_files)) --empty 'fakeram_.*' \
	  -o $(LANE)/bad.gds > $(LANE)/logs/gds_bad_macros.log 2>&1; then \
	  echo "the GDS checks passed a stream whose SRAMs no LEF gives"; rm -f $(LANE)/bad.gds; exit 1; fi
	@grep '^error: no LEF' $(LANE)/logs/gds_bad_macros.log
	@echo "the GDS checks fail without the SRAMs' LEFs, as they must"
