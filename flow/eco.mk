# Functional ECO 1 of release 1.4: the lane's child count is read without tearing. The release's RTL
# and bench stay as they are, and the patches in eco/ are applied to a copy. The lane's routed database
# takes the changed registers' cones in a stage of its own, and the top keeps its database and takes the
# new lane's views and GDS. The sign-off configurations name the copy as build/eco/src.
ECO_SRC = $(BUILD)/eco/src
LANE_ECO = $(BUILD)/nlf_lane_eco
TOP_ECO = $(BUILD)/nlf_top_eco
LANE_ECO_DESIGN = designs/nlf_lane_eco.json
eco_patches = $(sort $(wildcard eco/*.patch))

# registers whose fan-in cones the change makes or alters
ECO_REGISTERS = u_registers.children_hold* u_ring_node.core_data*

nlf_lane_eco_LEFS = $(nlf_lane_LEFS)
nlf_lane_eco_SLOW_LIBS = $(nlf_lane_SLOW_LIBS)
nlf_lane_eco_TOP_LAYER = $(nlf_lane_TOP_LAYER)
nlf_top_eco_LEFS = $(CELL_LEFS) $(foreach ram,$(nlf_top_RAMS),$(PLATFORM_DIR)/lef/$(ram).lef) $(LANE_ECO)/final_views/nlf_lane.lef
nlf_top_eco_TOP_LAYER = $(nlf_top_TOP_LAYER)
nlf_top_eco_ROUTER_SETTINGS = $(nlf_top_ROUTER_SETTINGS)

# one layout step in a folder of its own: level, script, folder, log name, then variables for the step
define eco_layout
@mkdir -p $(3)/logs $(3)/reports
@echo "$(notdir $(3)): $(4)"
@env DESIGN=$(1) STAGE_DIR=$(3) SDC=constraints/$(1).sdc CELL_LEFS="$($(1)_LEFS)" TOP_LAYER=$($(1)_TOP_LAYER) \
  SLOW_LIBS="$($(1)_SLOW_LIBS)" ROUTER_SETTINGS=$($(1)_ROUTER_SETTINGS) $(5) $(PNR) flow/$(2).tcl > $(3)/logs/$(4).log 2>&1 \
  || { tail -30 $(3)/logs/$(4).log; exit 1; }
endef

.PHONY: eco-src eco-synth eco-lane eco-lane-gds eco-lane-views eco-top eco-pictures eco-signoff

# patched copy of the RTL and the bench
eco-src: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(eco_patches) $(wildcard rtl/*.v rtl/*/*.v tb/*.sv tb/*/*.v)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(eco_patches); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

# synthesis of the patched lane, as the lane's
lane_eco_files = $(call design_list,$(LANE_ECO_DESIGN),files)

eco-synth: $(LANE_ECO)/synth/synth.v

$(LANE_ECO)/synth/synth.v: $(ECO_SRC)/applied $(LANE_ECO_DESIGN) constraints/nlf_lane.sdc tools/synth.tcl
	@mkdir -p $(LANE_ECO)/logs
	@echo "$@: synthesis"
	@env SYNTH_TOP=nlf_lane SYNTH_OUT=$(LANE_ECO)/synth SYNTH_FILES="$(lane_eco_files)" SYNTH_INCLUDES="$(lane_includes)" \
	  SYNTH_SDC=constraints/nlf_lane.sdc SYNTH_LIBS="$(nlf_lane_SLOW_LIBS)" SYNTH_DONT_USE="$(DONT_USE)" SYNTH_THREADS=$(THREADS) \
	  $(SYNTHESIZE) > $(LANE_ECO)/logs/1_synth.log 2>&1 || { tail -30 $(LANE_ECO)/logs/1_synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(LANE_ECO)/synth/synth_results.txt

# the changed registers' cones as router commands
$(LANE_ECO)/eco_cone.tcl: $(LANE_ECO)/synth/synth.v $(LANE)/final.v scripts/eco_cone.py
	python3 scripts/eco_cone.py --netlist $< $(addprefix --lef ,$(nlf_lane_LEFS)) $(addprefix --register ,$(ECO_REGISTERS)) \
	  --existing $(LANE)/final.v -o $@

# the ECO stage on the lane's final database
eco-lane: $(LANE_ECO)/final.def

$(LANE_ECO)/final.def: $(LANE_ECO)/eco_cone.tcl $(LANE)/final.def flow/lane_func_eco.tcl flow/scan_stitch.tcl flow/scan_lib.tcl $(lane_stage_common)
	$(call eco_layout,nlf_lane_eco,lane_func_eco,$(LANE_ECO),final,SDC=constraints/nlf_lane.sdc DB_IN=$(LANE)/final.odb \
	  SPEF_IN=$(LANE)/final.spef ECO_CONE=$(LANE_ECO)/eco_cone.tcl $(lane_corners) CLOCK_TREE_BUILT=1)
	cat $(LANE_ECO)/reports/final.txt

$(LANE_ECO)/final.v $(LANE_ECO)/final.odb $(LANE_ECO)/final.spef: $(LANE_ECO)/final.def

eco-lane-gds: $(LANE_ECO)/final.gds

$(LANE_ECO)/final.gds: $(LANE_ECO)/final.def flow/gds.py
	@echo "nlf_lane_eco: final.gds"
	@$(GDS_PYTHON) flow/gds.py --def $< --top nlf_lane --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(TECH_LEF) $(nlf_lane_LEFS)) $(addprefix --gds ,$(lane_gds_files)) \
	  --empty 'fakeram_.*' -o $@ > $(LANE_ECO)/logs/final_gds.log 2>&1 || { tail -20 $(LANE_ECO)/logs/final_gds.log; exit 1; }
	@tail -2 $(LANE_ECO)/logs/final_gds.log

# views of the ECO lane, one corner a session
lane_eco_views = DB_IN=$(LANE_ECO)/final.odb SPEF_IN=$(LANE_ECO)/final.spef VIEWS_DIR=$(LANE_ECO)/final_views CLOCK_TREE_BUILT=1 \
  NLF_NO_DRIVERS=1 SDC=constraints/nlf_lane.sdc

eco-lane-views: $(LANE_ECO)/final_views/nlf_lane.lef

$(LANE_ECO)/final_views/nlf_lane.lef: $(LANE_ECO)/final.def flow/lane_views.tcl
	mkdir -p $(LANE_ECO)/final_views
	$(call eco_layout,nlf_lane_eco,lane_views,$(LANE_ECO),final_views_SS,$(lane_eco_views) CORNER=SS SLOW_LIBS="$(call lane_libs,SS)")
	$(call eco_layout,nlf_lane_eco,lane_views,$(LANE_ECO),final_views_TT,$(lane_eco_views) CORNER=TT SLOW_LIBS="$(call lane_libs,TT)")
	$(call eco_layout,nlf_lane_eco,lane_views,$(LANE_ECO),final_views_FF,$(lane_eco_views) CORNER=FF SLOW_LIBS="$(call lane_libs,FF)")

$(LANE_ECO)/final_views/nlf_lane_SS.lib $(LANE_ECO)/final_views/nlf_lane_TT.lib $(LANE_ECO)/final_views/nlf_lane_FF.lib: \
  $(LANE_ECO)/final_views/nlf_lane.lef

# The top keeps its final database, whose copy here is timed with the ECO lane's views and merged with
# its GDS.
top_eco_libs = $(call cell_libs,$(1)) $(foreach ram,$(nlf_top_RAMS),$(LIB_DIR)/$(ram).lib) $(LANE_ECO)/final_views/nlf_lane_$(1).lib
top_eco_corners = SLOW_LIBS="$(call top_eco_libs,SS)" FAST_LIBS="$(call top_eco_libs,FF)"
top_eco_copies = final.def final.odb final.v final.spef reports/11_eco_drc.rpt

eco-top: $(TOP_ECO)/reports/final.txt $(TOP_ECO)/final.gds $(TOP_ECO)/views/nlf_top.lef

$(addprefix $(TOP_ECO)/,$(top_eco_copies)): $(TOP_ECO)/%: $(TOP)/%
	@mkdir -p $(dir $@)
	cp $< $@

$(TOP_ECO)/reports/final.txt: $(addprefix $(TOP_ECO)/,$(top_eco_copies)) $(LANE_ECO)/final_views/nlf_lane.lef flow/top_final_report.tcl \
  $(top_stage_common)
	$(call eco_layout,nlf_top_eco,top_final_report,$(TOP_ECO),final_report,SDC=constraints/nlf_top.sdc DB_IN=$(TOP_ECO)/final.odb \
	  SPEF_IN=$(TOP_ECO)/final.spef $(top_eco_corners) CLOCK_TREE_BUILT=1 TAP_SPREAD_LIMIT=$(TAP_SPREAD_LIMIT))
	cat $@

$(TOP_ECO)/final.gds: $(TOP_ECO)/final.def $(LANE_ECO)/final.gds flow/gds.py
	@echo "nlf_top_eco: final.gds"
	@$(GDS_PYTHON) flow/gds.py --def $< --top nlf_top --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(TECH_LEF) $(nlf_top_eco_LEFS)) $(addprefix --gds ,$(lane_gds_files) $(LANE_ECO)/final.gds) \
	  --empty 'fake(ram|regfile)_.*' -o $@ > $(TOP_ECO)/logs/final_gds.log 2>&1 || { tail -20 $(TOP_ECO)/logs/final_gds.log; exit 1; }
	@tail -2 $(TOP_ECO)/logs/final_gds.log

top_eco_views = SDC=constraints/nlf_top.sdc DB_IN=$(TOP_ECO)/final.odb SPEF_IN=$(TOP_ECO)/final.spef VIEWS_DIR=$(TOP_ECO)/views \
  CLOCK_TREE_BUILT=1 NLF_NO_DRIVERS=1

$(TOP_ECO)/views/nlf_top.lef: $(TOP_ECO)/final.def $(TOP_ECO)/final.spef $(TOP_ECO)/final.odb flow/top_views.tcl \
  $(LANE_ECO)/final_views/nlf_lane.lef
	mkdir -p $(TOP_ECO)/views
	$(call eco_layout,nlf_top_eco,top_views,$(TOP_ECO),views_SS,$(top_eco_views) CORNER=SS SLOW_LIBS="$(call top_eco_libs,SS)")
	$(call eco_layout,nlf_top_eco,top_views,$(TOP_ECO),views_TT,$(top_eco_views) CORNER=TT SLOW_LIBS="$(call top_eco_libs,TT)")
	$(call eco_layout,nlf_top_eco,top_views,$(TOP_ECO),views_FF,$(top_eco_views) CORNER=FF SLOW_LIBS="$(call top_eco_libs,FF)")

$(TOP_ECO)/views/nlf_top_SS.lib $(TOP_ECO)/views/nlf_top_TT.lib $(TOP_ECO)/views/nlf_top_FF.lib: $(TOP_ECO)/views/nlf_top.lef

# the project's own checks on the ECO's layouts: scan shift through every chain of both levels, the lane's
# cell shares, the reset check of the patched RTL and flat timing of both levels
ECO_FLAT_DIR = $(BUILD)/flat_eco

.PHONY: eco-checks eco-scan-shift eco-cell-shares eco-reset-xcheck eco-flat-timing
eco-checks: eco-scan-shift eco-cell-shares eco-reset-xcheck eco-flat-timing

top_eco_files = $(call design_list,designs/nlf_top_eco.json,files)

eco-scan-shift:
	$(call scan_shift,lane_eco,nlf_lane,2,$(LANE_ECO)/final.v)
	$(call scan_shift,top_eco,nlf_top,6,$(TOP_ECO)/final.v $(LANE_ECO)/final.v)

eco-cell-shares:
	$(call cell_shares,nlf_lane,$(LANE_ECO)/final.def,--utilization 52 --tolerance 2)

eco-reset-xcheck: $(ECO_SRC)/applied
	$(call reset_xcheck,xcheck_eco,$(top_eco_files) $(wildcard tb/models/*.v rtl/models/*.v))

eco-flat-timing:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-timing FLAT_TOP_NETLIST=$(TOP_ECO)/final.v \
	  FLAT_TOP_SPEF=$(TOP_ECO)/final.spef FLAT_LANE_NETLIST=$(LANE_ECO)/final.v FLAT_LANE_SPEF=$(LANE_ECO)/final.spef \
	  FLAT_DIR=$(ECO_FLAT_DIR)

# The patched bench must fail on release 1.3's RTL, whose two halves of the child count tear across 65,536.
.PHONY: eco-bench-tear
eco-bench-tear: $(ECO_SRC)/applied
	@mkdir -p $(BUILD)/sim_eco_tear
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sim-verilator SIM_BENCH=$(ECO_SRC)/tb/nlf_tb.sv \
	  SIM_BUILD=$(BUILD)/sim_eco_tear SIM_RUNS=+test=children > $(BUILD)/sim_eco_tear/run.log 2>&1; then \
	  cat $(BUILD)/sim_eco_tear/run.log; echo "the patched bench passed release 1.3's RTL"; exit 1; fi
	@grep -h -m1 'BENCH FAIL children: LANE_CHILDREN' $(BUILD)/sim_eco_tear/verilator/*.log \
	  || { cat $(BUILD)/sim_eco_tear/run.log; echo "the patched bench failed for another reason"; exit 1; }
	@echo "the patched bench fails on release 1.3's RTL, whose child count tears, as it must"

# The ECO's top must be release 1.3's layout: its final DEF, netlist and parasitics equal the release's byte for byte.
# The check must fail when it compares the ECO lane with the release lane.
define same_files
@for file in $(3); do \
  if ! cmp -s $(1)/$$file $(2)/$$file; then echo "FAIL $(2)/$$file differs from $(1)/$$file"; exit 1; fi; \
  echo "pass $(2)/$$file: $$(sha256sum < $(2)/$$file | cut -c1-16), the same as $(1)/$$file"; \
done
endef

.PHONY: eco-top-same eco-top-same-bad
eco-top-same:
	$(call same_files,$(TOP),$(TOP_ECO),final.def final.v final.spef)

eco-top-same-bad:
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-top-same TOP=$(LANE) TOP_ECO=$(LANE_ECO) \
	  > $(BUILD)/eco_top_same_bad.log 2>&1; then \
	  cat $(BUILD)/eco_top_same_bad.log; echo "the layout comparison passed two different lanes"; exit 1; fi
	@grep '^FAIL' $(BUILD)/eco_top_same_bad.log
	@echo "the layout comparison fails on the release and ECO lanes, as it must"
