# hand-off to chip integration
HANDOFF = $(BUILD)/handoff
HANDOFF_MODES = func shift

# the lanes' final reports are written with their final DEFs
$(LANE)/reports/final.txt: $(LANE)/final.def

# level, its build folder and the folder of its timing views
handoff_files = $(2)/final.odb $(2)/final.gds $(2)/final.v $(2)/final.spef $(2)/reports/final.txt \
  $(3)/$(1).lef $(foreach corner,SS TT FF,$(3)/$(1)_$(corner).lib) constraints/$(1).sdc

define handoff_level
cp $(2)/final.odb $(4)/$(1).odb
cp $(2)/final.gds $(4)/$(1).gds
cp $(3)/$(1).lef $(foreach corner,SS TT FF,$(3)/$(1)_$(corner).lib) $(4)/
cp $(2)/final.v $(4)/$(1).v
cp $(2)/final.spef $(4)/$(1).spef
endef

# Each mode's constraints with the mode written in, in place of the NLF_MODE switch. The rule fails
# where the constraints no longer select their mode that way.
define handoff_sdc
@for mode in $(HANDOFF_MODES); do \
  sed -e 's/^set mode func$$/set mode '$$mode'/' -e '/^if {\[info exists ::env(NLF_MODE)\]} {$$/,/^}$$/d' \
    constraints/$(1).sdc > $(2)/$(1).$$mode.sdc; \
  if ! grep -q "^set mode $$mode$$" $(2)/$(1).$$mode.sdc || grep -q NLF_MODE $(2)/$(1).$$mode.sdc; then \
    echo "hand-off: constraints/$(1).sdc does not select its mode as 'set mode func' and an NLF_MODE switch"; exit 1; \
  fi; \
done
endef

# port budgets and their clock reference
handoff_budgets = LEVEL=$(1) REPORT=$(2)/reports/final.txt OUT=$(3)/budgets \
  SDC_FILES="$(foreach mode,$(HANDOFF_MODES),$(3)/$(1).$(mode).sdc)" tclsh scripts/budgets.tcl

# files the folder must hold
handoff_expected = $(foreach level,nlf_lane nlf_top,$(level).odb $(level).gds $(level).lef \
  $(foreach corner,SS TT FF,$(level)_$(corner).lib) $(level).v $(level).spef $(foreach mode,$(HANDOFF_MODES),$(level).$(mode).sdc) \
  budgets/$(level).ports.csv budgets/$(level).clocks.csv) budgets/nlf_top.taps.csv

# the hand-off of one release: folder, lane build, lane views, top build, top views
define handoff_release
@for file in $(call handoff_files,nlf_lane,$(2),$(3)) $(call handoff_files,nlf_top,$(4),$(5)) scripts/budgets.tcl; do \
  test -s $$file || { echo "hand-off: $$file is missing or empty"; exit 1; }; done
rm -rf $(1)
mkdir -p $(1)/budgets
$(call handoff_level,nlf_lane,$(2),$(3),$(1))
$(call handoff_level,nlf_top,$(4),$(5),$(1))
$(call handoff_sdc,nlf_lane,$(1))
$(call handoff_sdc,nlf_top,$(1))
$(call handoff_budgets,nlf_lane,$(2),$(1))
$(call handoff_budgets,nlf_top,$(4),$(1))
@cd $(1) && for file in $(handoff_expected); do test -s $$file || { echo "hand-off: $$file was not written"; exit 1; }; done
cd $(1) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
@echo "hand-off in $(1):"; cd $(1) && find . -type f | sort
endef

.PHONY: handoff
handoff: $(call handoff_files,nlf_lane,$(LANE),$(LANE)/final_views) $(call handoff_files,nlf_top,$(TOP),$(TOP)/views)
	$(call handoff_release,$(HANDOFF),$(LANE),$(LANE)/final_views,$(TOP),$(TOP)/views)
