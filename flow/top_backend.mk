# top from its H-tree through clock trees, routing and the final views, and flat timing of both levels

# The top's back end times the lanes by the views named here. The placed lane's views carry no clock
# tree, so its clock pin loads the whole lane clock net; those of the lane's final layout are used once
# they exist (make lane-final-views).
TOP_LANE_VIEWS ?= $(LANE)/final_views
top_lane_libs = $(call cell_libs,$(1)) $(foreach ram,$(nlf_top_RAMS),$(LIB_DIR)/$(ram).lib) $(TOP_LANE_VIEWS)/nlf_lane_$(1).lib
top_corners = SLOW_LIBS="$(call top_lane_libs,SS)" FAST_LIBS="$(call top_lane_libs,FF)"

# Insertion inside a lane at SS (ps) that the top's own sinks are balanced to, used only while the lane
# view has no clock tree path of its own.
LANE_INSERTION ?= 330
TAP_SPREAD_LIMIT ?= 15

$(TOP)/7_htree.odb: $(TOP_LANE_VIEWS)/nlf_lane_SS.lib
$(TOP)/7_htree.odb: nlf_top_SLOW_LIBS = $(call top_lane_libs,SS)
$(TOP)/7_htree.odb: export TAP_SPREAD_LIMIT := $(TAP_SPREAD_LIMIT)

top_stage_common = flow/lane_load.tcl flow/lane_report.tcl flow/top_hold.tcl flow/checks.tcl flow/decaps.tcl $(nlf_top_ROUTER_SETTINGS) $(TOP_LANE_VIEWS)/nlf_lane_SS.lib \
  $(TOP_LANE_VIEWS)/nlf_lane_FF.lib

.PHONY: top-cts top-groute top-route top-eco top-final
top-cts: $(TOP)/8_cts.odb
top-groute: $(TOP)/9_groute.odb
top-route: $(TOP)/10_route.odb
top-eco: $(TOP)/11_eco.odb
top-final: $(TOP)/reports/final.txt

$(TOP)/8_cts.odb: $(TOP)/7_htree.odb flow/top_cts.tcl scripts/clock_figures.tcl $(top_stage_common)
	$(call layout,nlf_top,top_cts,8_cts,DB_IN=$< $(top_corners) LANE_INSERTION=$(LANE_INSERTION))
	cat $(TOP)/reports/8_cts.txt

# scan chain 4 is stitched again in the clock-tree stage, once the tree stands
$(TOP)/8_cts.odb: flow/scan_reorder.tcl flow/scan_stitch.tcl flow/scan_lib.tcl

# Global route, then detailed route only from a global route without overflow and with timing within
# these limits (ps).
TOP_ROUTE_SETUP_LIMIT ?= -20
TOP_ROUTE_HOLD_LIMIT ?= -5

$(TOP)/9_groute.odb: $(TOP)/8_cts.odb flow/top_route.tcl $(top_stage_common)
	$(call layout,nlf_top,top_route,9_groute,DB_IN=$< $(top_corners) CLOCK_TREE_BUILT=1 ROUTE_STEP=global \
	  ROUTE_SETUP_LIMIT=$(TOP_ROUTE_SETUP_LIMIT) ROUTE_HOLD_LIMIT=$(TOP_ROUTE_HOLD_LIMIT))
	cat $(TOP)/reports/9_groute.txt

$(TOP)/10_route.odb: $(TOP)/9_groute.odb flow/top_route.tcl $(top_stage_common)
	$(call layout,nlf_top,top_route,10_route,DB_IN=$< $(top_corners) CLOCK_TREE_BUILT=1 ROUTE_STEP=detail)
	grep -c '^violation type' $(TOP)/reports/10_route_drc.rpt || true

# one round of timing repair on the extracted routed top, rerouting what it touched
$(TOP)/11_eco.odb: $(TOP)/10_route.odb $(TOP)/10_route.spef flow/top_eco.tcl flow/slew_swap.tcl $(top_stage_common)
	$(call layout,nlf_top,top_eco,11_eco,DB_IN=$< SPEF_IN=$(TOP)/10_route.spef $(top_corners) CLOCK_TREE_BUILT=1)
	grep -c '^violation type' $(TOP)/reports/11_eco_drc.rpt || true

$(TOP)/final.def: $(TOP)/11_eco.odb flow/top_final.tcl $(top_stage_common)
	$(call layout,nlf_top,top_final,final,DB_IN=$< $(top_corners) CLOCK_TREE_BUILT=1)

$(TOP)/final.v $(TOP)/final.odb: $(TOP)/final.def
$(TOP)/10_route.def: $(TOP)/10_route.odb

# parasitics of the routed and the final top from their DEF, by OpenROAD, whose extraction takes a
# layout with faults
$(TOP)/10_route.spef $(TOP)/final.spef: $(TOP)/%.spef: $(TOP)/%.def flow/extract.tcl
	@echo "nlf_top: $*.spef"
	@env TECH_LEF=$(TECH_LEF) CELL_LEFS="$(nlf_top_LEFS)" PLATFORM_DIR=$(PLATFORM_DIR) DEF_IN=$< SPEF_OUT=$@ \
	  $(OPENROAD) flow/extract.tcl > $(TOP)/logs/$*_extract.log 2>&1 || { tail -20 $(TOP)/logs/$*_extract.log; exit 1; }

# timing, router faults, the H-tree's wires and the lane taps of the final top, on its parasitics
$(TOP)/reports/final.txt: $(TOP)/final.spef flow/top_final_report.tcl $(top_stage_common)
	$(call layout,nlf_top,top_final_report,final_report,DB_IN=$(TOP)/final.odb SPEF_IN=$(TOP)/final.spef $(top_corners) \
	  CLOCK_TREE_BUILT=1 TAP_SPREAD_LIMIT=$(TAP_SPREAD_LIMIT))
	cat $@

# The lane-tap spread must stop the final report against a limit of 0 ps on the same final top, since route
# 15's taps lie within 1 ps. That run writes reports/final_taps_bad_failed.txt beside the real report.
.PHONY: tap-spread-bad
tap-spread-bad: $(TOP)/final.odb $(TOP)/final.spef
	@mkdir -p $(TOP)/logs
	@if env DESIGN=nlf_top STAGE_DIR=$(TOP) SDC=constraints/nlf_top.sdc CELL_LEFS="$(nlf_top_LEFS)" TOP_LAYER=$(nlf_top_TOP_LAYER) \
	  ROUTER_SETTINGS=$(nlf_top_ROUTER_SETTINGS) DB_IN=$(TOP)/final.odb SPEF_IN=$(TOP)/final.spef $(top_corners) CLOCK_TREE_BUILT=1 \
	  TAP_SPREAD_LIMIT=0 REPORT_STAGE=final_taps_bad $(PNR) flow/top_final_report.tcl > $(TOP)/logs/tap_spread_bad.log 2>&1; then \
	  tail -20 $(TOP)/logs/tap_spread_bad.log; echo "the lane taps passed a spread limit of 0 ps"; exit 1; fi
	@grep -E '^FAIL lane taps' $(TOP)/logs/tap_spread_bad.log
	@echo "the lane-tap spread fails against a limit of 0 ps, as it must"

# Flat timing of both levels in OpenSTA, one corner and mode a session. The netlists and parasitics
# are named by variables, so that any layout of either level can be timed.
STA = sta -no_init -no_splash -exit
FLAT_TOP_NETLIST ?= $(TOP)/final.v
FLAT_TOP_SPEF ?= $(TOP)/final.spef
FLAT_LANE_NETLIST ?= $(LANE)/final.v
FLAT_LANE_SPEF ?= $(LANE)/final.spef
FLAT_DIR ?= $(BUILD)/flat
flat_libs = $(call cell_libs,$(1)) $(foreach ram,$(sort $(nlf_top_RAMS) $(nlf_lane_RAMS)),$(LIB_DIR)/$(ram).lib)

flat_env = CORNER=$(1) NLF_MODE=$(2) TOP_NETLIST=$(FLAT_TOP_NETLIST) \
  TOP_SPEF=$(FLAT_TOP_SPEF) LANE_NETLIST=$(FLAT_LANE_NETLIST) SDC=constraints/nlf_top.sdc REPORTS=$(FLAT_DIR)/$(2)_$(1) \
  INSERTION_LIMIT=595 SKEW_LIMIT=100

# The four sessions run side by side, one thread each, and the target fails after all of them if any
# of them failed.
flat_sessions = "SS func" "FF func" "SS shift" "FF shift"

.PHONY: flat-timing flat-timing-bad
flat-timing: $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_LANE_NETLIST) $(FLAT_LANE_SPEF) scripts/flat_timing.tcl scripts/clock_figures.tcl
	@mkdir -p $(FLAT_DIR)
	@for session in $(flat_sessions); do \
	  set -- $$session; \
	  case $$1 in SS) libs="$(call flat_libs,SS)";; FF) libs="$(call flat_libs,FF)";; esac; \
	  env $(call flat_env,$$1,$$2) LIBS="$$libs" LANE_SPEF=$(FLAT_LANE_SPEF) $(STA) scripts/flat_timing.tcl \
	    > $(FLAT_DIR)/$$2_$$1.log 2>&1 & \
	done; \
	status=0; \
	for session in $(flat_sessions); do \
	  wait -n || status=1; \
	done; \
	for session in $(flat_sessions); do \
	  set -- $$session; \
	  echo "flat timing: $$2 at $$1"; \
	  grep -h -E "^(FAIL|$$2 |clock pins|clk|ring_clk)" $(FLAT_DIR)/$$2_$$1.log || tail -5 $(FLAT_DIR)/$$2_$$1.log; \
	done; \
	exit $$status

# the flat run must fail on both netlists with the lanes' parasitics left out
flat-timing-bad: $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_LANE_NETLIST)
	@mkdir -p $(FLAT_DIR)
	@if env $(call flat_env,SS,func) LIBS="$(call flat_libs,SS)" LANE_SPEF= REPORTS=$(FLAT_DIR)/bad $(STA) scripts/flat_timing.tcl \
	  > $(FLAT_DIR)/bad.log 2>&1; then \
	  tail -20 $(FLAT_DIR)/bad.log; echo "flat timing passed without the lanes' parasitics"; exit 1; fi
	@grep -m1 '^FAIL' $(FLAT_DIR)/bad.log
	@echo "flat timing fails without the lanes' parasitics, as it must"

# the flat run must fail in shift where the constraints hold every clock gate's test enable at 1 on the
# gate itself, which leaves the registers behind the gates without a clock
.PHONY: clock-pins-bad
clock-pins-bad: $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_LANE_NETLIST) $(FLAT_LANE_SPEF)
	@mkdir -p $(FLAT_DIR)
	@if env $(call flat_env,SS,shift) SDC=tests/cases/checks/gates_held.sdc LIBS="$(call flat_libs,SS)" LANE_SPEF=$(FLAT_LANE_SPEF) \
	  REPORTS=$(FLAT_DIR)/clock_pins_bad $(STA) scripts/flat_timing.tcl > $(FLAT_DIR)/clock_pins_bad.log 2>&1; then \
	  tail -20 $(FLAT_DIR)/clock_pins_bad.log; echo "flat timing passed with the clock gates' test enables held at 1"; exit 1; fi
	@grep -E '^FAIL.*have no clock' $(FLAT_DIR)/clock_pins_bad.log
	@echo "flat timing fails on tests/cases/checks/gates_held.sdc, as it must"

# GDS of the top: the kit's cell layouts and the lanes' GDS placed as instances; the SRAMs and register
# files have no layout and stay empty.
top_gds_files = $(lane_gds_files) $(LANE)/final.gds

.PHONY: top-gds top-views
top-gds: $(TOP)/final.gds
top-views: $(TOP)/views/nlf_top.lef

$(TOP)/final.gds: $(TOP)/final.def $(LANE)/final.gds flow/gds.py
	@echo "nlf_top: final.gds"
	@$(GDS_PYTHON) flow/gds.py --def $< --top nlf_top --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(TECH_LEF) $(nlf_top_LEFS)) $(addprefix --gds ,$(top_gds_files)) \
	  --empty 'fake(ram|regfile)_.*' -o $@ > $(TOP)/logs/final_gds.log 2>&1 || { tail -20 $(TOP)/logs/final_gds.log; exit 1; }
	@tail -2 $(TOP)/logs/final_gds.log

# timing views and abstract of the final top, one corner a session
top_final_views = DB_IN=$(TOP)/final.odb SPEF_IN=$(TOP)/final.spef VIEWS_DIR=$(TOP)/views CLOCK_TREE_BUILT=1 NLF_NO_DRIVERS=1

$(TOP)/views/nlf_top.lef: $(TOP)/final.def $(TOP)/final.spef flow/top_views.tcl $(TOP_LANE_VIEWS)/nlf_lane_SS.lib
	mkdir -p $(TOP)/views
	$(call layout,nlf_top,top_views,views_SS,$(top_final_views) CORNER=SS SLOW_LIBS="$(call top_lane_libs,SS)")
	$(call layout,nlf_top,top_views,views_TT,$(top_final_views) CORNER=TT SLOW_LIBS="$(call top_lane_libs,TT)")
	$(call layout,nlf_top,top_views,views_FF,$(top_final_views) CORNER=FF SLOW_LIBS="$(call top_lane_libs,FF)")

$(TOP)/views/nlf_top_SS.lib $(TOP)/views/nlf_top_TT.lib $(TOP)/views/nlf_top_FF.lib: $(TOP)/views/nlf_top.lef

# The clock figures of the flat run must fail against limits that the layout can't meet: insertion at
# most 300 ps and skew at most 20 ps.
.PHONY: clock-figures-bad
clock-figures-bad: $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_LANE_NETLIST) $(FLAT_LANE_SPEF)
	@mkdir -p $(FLAT_DIR)
	@if env $(call flat_env,SS,func) INSERTION_LIMIT=300 SKEW_LIMIT=20 LIBS="$(call flat_libs,SS)" LANE_SPEF=$(FLAT_LANE_SPEF) \
	  REPORTS=$(FLAT_DIR)/clock_bad $(STA) scripts/flat_timing.tcl > $(FLAT_DIR)/clock_bad.log 2>&1; then \
	  tail -20 $(FLAT_DIR)/clock_bad.log; echo "the clock figures passed limits of 300 ps and 20 ps"; exit 1; fi
	@grep -E '^FAIL' $(FLAT_DIR)/clock_bad.log
	@echo "the clock figures fail against an insertion limit of 300 ps and a skew limit of 20 ps, as they must"
