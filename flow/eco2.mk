# ECO 2 of release 2.1 on release 2.0's routed lane, in metal only. The release's RTL, bench, cases and
# model stay as they are, and the patches in eco/ are applied to a copy.
ECO2_SRC = $(BUILD)/eco2/src
LANE_ECO2 = $(BUILD)/nlf_lane_eco2
TOP_ECO2 = $(BUILD)/nlf_top_eco2
LANE_ECO2_DESIGN = designs/nlf_lane_eco2.json
eco2_patches = $(sort $(wildcard eco/*.patch))

.PHONY: eco2-src eco2-synth

# patched copy
eco2-src: $(ECO2_SRC)/applied

$(ECO2_SRC)/applied: $(eco2_patches) $(wildcard rtl/*.v rtl/*/*.v tb/*.sv model/*.py tests/cases/*.txt)
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)/tests
	cp -r rtl tb model $(ECO2_SRC)/
	cp -r tests/cases $(ECO2_SRC)/tests/
	for patch in $(eco2_patches); do patch -p1 -s -d $(ECO2_SRC) < $$patch || exit 1; done
	touch $@

# synthesis of the patched lane, as the release lane's
lane_eco2_files = $(call design_list,$(LANE_ECO2_DESIGN),files)

eco2-synth: $(LANE_ECO2)/synth/synth.v

$(LANE_ECO2)/synth/synth.v: $(ECO2_SRC)/applied $(LANE_ECO2_DESIGN) constraints/nlf_lane.sdc tools/synth.tcl
	@mkdir -p $(LANE_ECO2)/logs
	@echo "$@: synthesis"
	@env SYNTH_TOP=nlf_lane SYNTH_OUT=$(LANE_ECO2)/synth SYNTH_FILES="$(lane_eco2_files)" SYNTH_INCLUDES="$(lane_includes)" \
	  SYNTH_SDC=constraints/nlf_lane.sdc SYNTH_LIBS="$(nlf_lane_SLOW_LIBS)" SYNTH_DONT_USE="$(DONT_USE)" SYNTH_THREADS=$(THREADS) \
	  $(SYNTHESIZE) > $(LANE_ECO2)/logs/1_synth.log 2>&1 || { tail -30 $(LANE_ECO2)/logs/1_synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(LANE_ECO2)/synth/synth_results.txt

# The change in metal only on the lane's final database: the gate patch rewires spare gates, the wiring
# that led to pins the patch moved is cut back short of any frozen layer, and only the new connections
# are routed, on M2 and M3, in a scratch session where every other wire is a fixed shape.
ECO2_PATCH = eco/lane_errors_clear.tcl
ECO2_FROZEN = M1,V3,M4,V4,M5
ECO2_MASKS = M2,M3,V1,V2
nlf_lane_eco2_LEFS = $(nlf_lane_LEFS)
nlf_lane_eco2_SLOW_LIBS = $(nlf_lane_SLOW_LIBS)
nlf_lane_eco2_TOP_LAYER = $(nlf_lane_TOP_LAYER)

# one layout step in a folder of its own: level, script, folder, log name, then variables for the step
define eco2_layout
@mkdir -p $(3)/logs $(3)/reports
@echo "$(notdir $(3)): $(4)"
@env DESIGN=$(1) STAGE_DIR=$(3) SDC=constraints/nlf_lane.sdc CELL_LEFS="$($(1)_LEFS)" TOP_LAYER=$($(1)_TOP_LAYER) \
  SLOW_LIBS="$($(1)_SLOW_LIBS)" $(5) $(PNR) flow/$(2).tcl > $(3)/logs/$(4).log 2>&1 \
  || { tail -30 $(3)/logs/$(4).log; exit 1; }
endef

.PHONY: eco2-lane eco2-lane-gds eco2-lane-views
eco2-lane: $(LANE_ECO2)/final.def

$(LANE_ECO2)/eco_edited.def: $(LANE)/final.odb $(ECO2_PATCH) flow/lane_metal_eco_edit.tcl
	$(call eco2_layout,nlf_lane_eco2,lane_metal_eco_edit,$(LANE_ECO2),eco_edit,DB_IN=$(LANE)/final.odb ECO_PATCH=$(ECO2_PATCH))

$(LANE_ECO2)/eco_pruned.def: $(LANE_ECO2)/eco_edited.def $(LANE)/final.def scripts/eco_wires.py
	python3 scripts/eco_wires.py prune --base $(LANE)/final.def --def $< --pins $(LANE_ECO2)/eco_pins.txt \
	  --frozen $(ECO2_FROZEN) --tech-lef $(TECH_LEF) --report $(LANE_ECO2)/reports/eco_pruned.txt -o $@

$(LANE_ECO2)/eco_scratch.def: $(LANE_ECO2)/eco_pruned.def scripts/eco_wires.py
	python3 scripts/eco_wires.py scratch --base $(LANE)/final.def --def $< --pins $(LANE_ECO2)/eco_pins.txt \
	  --tech-lef $(TECH_LEF) --nets $(LANE_ECO2)/eco_scratch_nets.txt -o $@ > $(LANE_ECO2)/reports/eco_scratch.txt
	tail -1 $(LANE_ECO2)/reports/eco_scratch.txt

$(LANE_ECO2)/eco_scratch_routed.def: $(LANE_ECO2)/eco_scratch.def flow/lane_metal_eco_route.tcl
	$(call eco2_layout,nlf_lane_eco2,lane_metal_eco_route,$(LANE_ECO2),eco_route,)
	@grep -h "Violations left" $(LANE_ECO2)/logs/eco_route.log || true

$(LANE_ECO2)/eco_routed.def: $(LANE_ECO2)/eco_scratch_routed.def $(LANE_ECO2)/eco_pruned.def scripts/eco_wires.py
	python3 scripts/eco_wires.py splice --base $(LANE)/final.def --pins $(LANE_ECO2)/eco_pins.txt \
	  --def $(LANE_ECO2)/eco_pruned.def --routed $< --nets $(LANE_ECO2)/eco_scratch_nets.txt --allowed $(ECO2_MASKS) \
	  --report $(LANE_ECO2)/reports/eco_spliced.txt -o $@ > /dev/null || { cat $(LANE_ECO2)/reports/eco_spliced.txt; exit 1; }
	tail -1 $(LANE_ECO2)/reports/eco_spliced.txt

# the spliced layout, checked against the rules around the change, then finished as the release lane is
$(LANE_ECO2)/eco_routed.odb: $(LANE_ECO2)/eco_routed.def flow/lane_metal_eco_check.tcl
	$(call eco2_layout,nlf_lane_eco2,lane_metal_eco_check,$(LANE_ECO2),eco_check,DEF_IN=$<)
	cat $(LANE_ECO2)/reports/eco_check.txt

$(LANE_ECO2)/final.def: $(LANE_ECO2)/eco_routed.odb flow/lane_final.tcl $(lane_stage_common)
	$(call eco2_layout,nlf_lane_eco2,lane_final,$(LANE_ECO2),final,DB_IN=$< $(lane_corners) CLOCK_TREE_BUILT=1)
	cat $(LANE_ECO2)/reports/final.txt

$(LANE_ECO2)/final.v $(LANE_ECO2)/final.odb $(LANE_ECO2)/final.spef: $(LANE_ECO2)/final.def

eco2-lane-gds: $(LANE_ECO2)/final.gds

$(LANE_ECO2)/final.gds: $(LANE_ECO2)/final.def flow/gds.py
	@echo "nlf_lane_eco2: final.gds"
	@$(GDS_PYTHON) flow/gds.py --def $< --top nlf_lane --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(TECH_LEF) $(nlf_lane_LEFS)) $(addprefix --gds ,$(lane_gds_files)) \
	  --empty 'fakeram_.*' -o $@ > $(LANE_ECO2)/logs/final_gds.log 2>&1 || { tail -20 $(LANE_ECO2)/logs/final_gds.log; exit 1; }
	@tail -2 $(LANE_ECO2)/logs/final_gds.log

# views of the changed lane, one corner a session
lane_eco2_views = DB_IN=$(LANE_ECO2)/final.odb SPEF_IN=$(LANE_ECO2)/final.spef VIEWS_DIR=$(LANE_ECO2)/final_views \
  CLOCK_TREE_BUILT=1 NLF_NO_DRIVERS=1

eco2-lane-views: $(LANE_ECO2)/final_views/nlf_lane.lef

$(LANE_ECO2)/final_views/nlf_lane.lef: $(LANE_ECO2)/final.def flow/lane_views.tcl
	mkdir -p $(LANE_ECO2)/final_views
	$(call eco2_layout,nlf_lane_eco2,lane_views,$(LANE_ECO2),final_views_SS,$(lane_eco2_views) CORNER=SS SLOW_LIBS="$(call lane_libs,SS)")
	$(call eco2_layout,nlf_lane_eco2,lane_views,$(LANE_ECO2),final_views_TT,$(lane_eco2_views) CORNER=TT SLOW_LIBS="$(call lane_libs,TT)")
	$(call eco2_layout,nlf_lane_eco2,lane_views,$(LANE_ECO2),final_views_FF,$(lane_eco2_views) CORNER=FF SLOW_LIBS="$(call lane_libs,FF)")

$(LANE_ECO2)/final_views/nlf_lane_SS.lib $(LANE_ECO2)/final_views/nlf_lane_TT.lib $(LANE_ECO2)/final_views/nlf_lane_FF.lib: \
  $(LANE_ECO2)/final_views/nlf_lane.lef

# The top keeps release 2.0's database: its copy here is timed with the changed lane's views and
# merged with its GDS.
top_eco2_libs = $(call cell_libs,$(1)) $(foreach ram,$(nlf_top_RAMS),$(LIB_DIR)/$(ram).lib) $(LANE_ECO2)/final_views/nlf_lane_$(1).lib
top_eco2_corners = SLOW_LIBS="$(call top_eco2_libs,SS)" FAST_LIBS="$(call top_eco2_libs,FF)"
top_eco2_copies = final.def final.odb final.v final.spef reports/11_eco_drc.rpt
nlf_top_eco2_LEFS = $(CELL_LEFS) $(foreach ram,$(nlf_top_RAMS),$(PLATFORM_DIR)/lef/$(ram).lef) $(LANE_ECO2)/final_views/nlf_lane.lef
nlf_top_eco2_TOP_LAYER = $(nlf_top_TOP_LAYER)

.PHONY: eco2-top eco2-top-gds eco2-top-views
eco2-top: $(TOP_ECO2)/reports/final.txt

$(addprefix $(TOP_ECO2)/,$(top_eco2_copies)): $(TOP_ECO2)/%: $(TOP)/%
	@mkdir -p $(dir $@)
	cp $< $@

$(TOP_ECO2)/reports/final.txt: $(addprefix $(TOP_ECO2)/,$(top_eco2_copies)) $(LANE_ECO2)/final_views/nlf_lane.lef \
  flow/top_final_report.tcl $(top_stage_common)
	$(call eco2_layout,nlf_top_eco2,top_final_report,$(TOP_ECO2),final_report,SDC=constraints/nlf_top.sdc \
	  ROUTER_SETTINGS=$(nlf_top_ROUTER_SETTINGS) DB_IN=$(TOP_ECO2)/final.odb SPEF_IN=$(TOP_ECO2)/final.spef $(top_eco2_corners) \
	  CLOCK_TREE_BUILT=1 TAP_SPREAD_LIMIT=$(TAP_SPREAD_LIMIT))
	cat $@

eco2-top-gds: $(TOP_ECO2)/final.gds

$(TOP_ECO2)/final.gds: $(TOP_ECO2)/final.def $(LANE_ECO2)/final.gds flow/gds.py
	@echo "nlf_top_eco2: final.gds"
	@mkdir -p $(TOP_ECO2)/logs
	@$(GDS_PYTHON) flow/gds.py --def $< --top nlf_top --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(TECH_LEF) $(nlf_top_eco2_LEFS)) $(addprefix --gds ,$(lane_gds_files) $(LANE_ECO2)/final.gds) \
	  --empty 'fake(ram|regfile)_.*' -o $@ > $(TOP_ECO2)/logs/final_gds.log 2>&1 || { tail -20 $(TOP_ECO2)/logs/final_gds.log; exit 1; }
	@tail -2 $(TOP_ECO2)/logs/final_gds.log

top_eco2_views = SDC=constraints/nlf_top.sdc DB_IN=$(TOP_ECO2)/final.odb SPEF_IN=$(TOP_ECO2)/final.spef VIEWS_DIR=$(TOP_ECO2)/views \
  CLOCK_TREE_BUILT=1 NLF_NO_DRIVERS=1

eco2-top-views: $(TOP_ECO2)/views/nlf_top.lef

$(TOP_ECO2)/views/nlf_top.lef: $(TOP_ECO2)/final.def $(TOP_ECO2)/final.spef $(TOP_ECO2)/final.odb flow/top_views.tcl \
  $(LANE_ECO2)/final_views/nlf_lane.lef
	mkdir -p $(TOP_ECO2)/views
	$(call eco2_layout,nlf_top_eco2,top_views,$(TOP_ECO2),views_SS,$(top_eco2_views) CORNER=SS SLOW_LIBS="$(call top_eco2_libs,SS)")
	$(call eco2_layout,nlf_top_eco2,top_views,$(TOP_ECO2),views_TT,$(top_eco2_views) CORNER=TT SLOW_LIBS="$(call top_eco2_libs,TT)")
	$(call eco2_layout,nlf_top_eco2,top_views,$(TOP_ECO2),views_FF,$(top_eco2_views) CORNER=FF SLOW_LIBS="$(call top_eco2_libs,FF)")

$(TOP_ECO2)/views/nlf_top_SS.lib $(TOP_ECO2)/views/nlf_top_TT.lib $(TOP_ECO2)/views/nlf_top_FF.lib: $(TOP_ECO2)/views/nlf_top.lef

# Masks: every layer of release 2.0's GDS against the changed one. Only V1, V2, M2 and M3 may differ, at the
# lane and at the top, and the cells' own layers must be equal. The lane is compared flattened, and the top
# cell by cell, since its flattened layers take over ten minutes; a difference in a cell's own shapes is
# judged again on the flattened layers around it.
mask_names = M1=19/0,V1=21/0,M2=20/0,V2=25/0,M3=30/0,V3=35/0,M4=40/0,V4=45/0,M5=50/0,V5=55/0,M6=60/0,V6=65/0,M7=70/0
eco2_mask_frozen = M1,V3,M4,V4,M5
eco2_top_mask_frozen = $(eco2_mask_frozen),V5,M6,V6,M7

.PHONY: eco2-masks eco2-masks-bad
eco2-masks: $(LANE)/final.gds $(LANE_ECO2)/final.gds $(TOP)/final.gds $(TOP_ECO2)/final.gds scripts/mask_compare.py
	@mkdir -p $(CHECKS_DIR)/eco2_masks
	$(GDS_PYTHON) scripts/mask_compare.py --base $(LANE)/final.gds --changed $(LANE_ECO2)/final.gds --top nlf_lane \
	  --names $(mask_names) --frozen $(eco2_mask_frozen) --changes $(ECO2_MASKS) > $(CHECKS_DIR)/eco2_masks/lane.txt; \
	  status=$$?; cat $(CHECKS_DIR)/eco2_masks/lane.txt; exit $$status
	$(GDS_PYTHON) scripts/mask_compare.py --by-cell --base $(TOP)/final.gds --changed $(TOP_ECO2)/final.gds --top nlf_top \
	  --names $(mask_names) --frozen $(eco2_top_mask_frozen) --changes $(ECO2_MASKS) > $(CHECKS_DIR)/eco2_masks/top.txt; \
	  status=$$?; cat $(CHECKS_DIR)/eco2_masks/top.txt; exit $$status

# the comparison must fail on the same two lanes once M2, which the change makes anew, is counted frozen
eco2-masks-bad: $(LANE)/final.gds $(LANE_ECO2)/final.gds scripts/mask_compare.py
	@mkdir -p $(CHECKS_DIR)/eco2_masks
	@if $(GDS_PYTHON) scripts/mask_compare.py --base $(LANE)/final.gds --changed $(LANE_ECO2)/final.gds --top nlf_lane \
	  --names $(mask_names) --frozen M2,$(eco2_mask_frozen) > $(CHECKS_DIR)/eco2_masks/bad.txt 2>&1; then \
	  cat $(CHECKS_DIR)/eco2_masks/bad.txt; echo "the mask comparison passed a change of a frozen M2"; exit 1; fi
	@grep -E '^(M2 |FAIL)' $(CHECKS_DIR)/eco2_masks/bad.txt
	@echo "the mask comparison fails when M2 is held frozen, as it must"

# the own checks on the changed layouts: scan shift through every chain of both levels, the lane's cell
# shares, the reset check of the patched RTL, flat timing of both levels, the spare cells and the masks
ECO2_FLAT_DIR = $(BUILD)/flat_eco2
top_eco2_files = $(call design_list,designs/nlf_top_eco2.json,files)

.PHONY: eco2-checks eco2-scan-shift eco2-cell-shares eco2-reset-xcheck eco2-flat-timing eco2-spares
eco2-checks: eco2-scan-shift eco2-cell-shares eco2-reset-xcheck eco2-flat-timing eco2-spares eco2-masks eco2-masks-bad \
  eco2-top-same eco2-top-same-bad

eco2-scan-shift:
	$(call scan_shift,lane_eco2,nlf_lane,2,$(LANE_ECO2)/final.v)
	$(call scan_shift,top_eco2,nlf_top,6,$(TOP_ECO2)/final.v $(LANE_ECO2)/final.v)

eco2-cell-shares:
	$(call cell_shares,nlf_lane,$(LANE_ECO2)/final.def,--utilization 52 --tolerance 2)

eco2-reset-xcheck: $(ECO2_SRC)/applied
	$(call reset_xcheck,xcheck_eco2,$(top_eco2_files) $(wildcard tb/models/*.v rtl/models/*.v))

eco2-flat-timing:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-timing FLAT_TOP_NETLIST=$(TOP_ECO2)/final.v \
	  FLAT_TOP_SPEF=$(TOP_ECO2)/final.spef FLAT_LANE_NETLIST=$(LANE_ECO2)/final.v FLAT_LANE_SPEF=$(LANE_ECO2)/final.spef \
	  FLAT_DIR=$(ECO2_FLAT_DIR)

# the spare pins that the gate patch connects, as the spare check reads them
$(LANE_ECO2)/spare_pins.txt: $(ECO2_PATCH)
	@mkdir -p $(dir $@)
	sed -n 's|^connect_pin \([^ ]*\) \(spare_[^ ]*\)$$|\2 \1|p' $< > $@

eco2-spares: $(LANE_ECO2)/spare_pins.txt
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) spares-eco SPARES_PATCH=$(LANE_ECO2)/spare_pins.txt \
	  SPARES_ECO_DEF=$(LANE_ECO2)/final.def

# The changed top must be release 2.0's layout: its final DEF, netlist and parasitics equal the release's
# byte for byte. The comparison must fail on the release and changed lanes.
define eco2_same_files
@for file in $(3); do \
  if ! cmp -s $(1)/$$file $(2)/$$file; then echo "FAIL $(2)/$$file differs from $(1)/$$file"; exit 1; fi; \
  echo "pass $(2)/$$file: $$(sha256sum < $(2)/$$file | cut -c1-16), the same as $(1)/$$file"; \
done
endef

.PHONY: eco2-top-same eco2-top-same-bad
eco2-top-same:
	$(call eco2_same_files,$(TOP),$(TOP_ECO2),final.def final.v final.spef)

eco2-top-same-bad:
	@mkdir -p $(CHECKS_DIR)
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco2-top-same TOP=$(LANE) TOP_ECO2=$(LANE_ECO2) \
	  > $(CHECKS_DIR)/eco2_top_same_bad.log 2>&1; then \
	  cat $(CHECKS_DIR)/eco2_top_same_bad.log; echo "the layout comparison passed two different lanes"; exit 1; fi
	@grep '^FAIL' $(CHECKS_DIR)/eco2_top_same_bad.log
	@echo "the layout comparison fails on the release and changed lanes, as it must"

# the patched synthesis against the release's: registers whose cones read other inputs, and the cones
# of the registers that the change alters
.PHONY: eco2-cones
eco2-cones: $(LANE_ECO2)/synth/synth.v $(LANE)/synth/synth.v scripts/cone_compare.py
	@mkdir -p $(LANE_ECO2)/reports
	python3 scripts/cone_compare.py --base $(LANE)/synth/synth.v --changed $(LANE_ECO2)/synth/synth.v \
	  --show 'u_registers.errors*' --show 'u_ring_node.core_data*' --show 'u_ring_node.core_error' \
	  > $(LANE_ECO2)/reports/eco_cones.txt; status=$$?; tail -36 $(LANE_ECO2)/reports/eco_cones.txt; exit $$status

# worst setup and hold through each spare gate that the change uses
.PHONY: eco2-paths
eco2-paths: $(LANE_ECO2)/reports/eco_paths.txt

$(LANE_ECO2)/reports/eco_paths.txt: $(LANE_ECO2)/final.def flow/lane_metal_eco_paths.tcl
	$(call eco2_layout,nlf_lane_eco2,lane_metal_eco_paths,$(LANE_ECO2),eco_paths,DB_IN=$(LANE_ECO2)/final.odb \
	  SPEF_IN=$(LANE_ECO2)/final.spef $(lane_corners) CLOCK_TREE_BUILT=1)
	cat $@
