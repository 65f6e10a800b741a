# ============================================================================
# handoff.mk : views of both levels for the chip, with their manifest
# ============================================================================

HANDOFF_DIR       := build/handoff
HANDOFF_WORK      := $(HANDOFF_DIR)/work
HANDOFF_TOP_BUILD ?= build/top
HANDOFF_CORNERS   := SS TT FF
HANDOFF_MODES     := func shift capture scan_enable

# The sessions take a thread count of their own: THREADS joins the stamp of
# every flow stage, so changing it on the command line rebuilds both levels.
HANDOFF_THREADS   ?= 2

# The flow runs whose databases the views come from, as the runs table names
# them; a hand-off of the databases that this build made says so.
HANDOFF_SLICE_RUN ?= this build
HANDOFF_TOP_RUN   ?= this build

HANDOFF_TOP_ENV   := DESIGN=$(TOP_DESIGN) BUILD_DIR=$(HANDOFF_TOP_BUILD) \
  THREADS=$(HANDOFF_THREADS) HANDOFF_DIR=$(HANDOFF_DIR)
HANDOFF_SLICE_ENV := DESIGN=$(SLICE_DESIGN) BUILD_DIR=$(SLICE_BUILD) \
  THREADS=$(HANDOFF_THREADS) HANDOFF_DIR=$(HANDOFF_DIR)

.PHONY: handoff handoff-chains handoff-clean
handoff: $(HANDOFF_DIR)/MANIFEST.tsv

# ---------------------------------------------------------------------------
# Copies of flow outputs
# ---------------------------------------------------------------------------
# FILE=SOURCE. The kit has one set of extraction rules, so the top's one
# SPEF is copied for every corner.
HANDOFF_COPIES := \
  $(SLICE_DESIGN).gds=$(SLICE_BUILD)/$(SLICE_DESIGN).gds \
  $(TOP_DESIGN).gds=$(HANDOFF_TOP_BUILD)/$(TOP_DESIGN).gds \
  $(SLICE_DESIGN).lef=$(SLICE_BUILD)/$(SLICE_DESIGN).lef \
  $(SLICE_DESIGN).v=$(SLICE_BUILD)/$(SLICE_DESIGN).v \
  $(TOP_DESIGN).v=$(HANDOFF_TOP_BUILD)/8_final.v \
  $(TOP_DESIGN).chains=$(HANDOFF_TOP_BUILD)/$(TOP_DESIGN).chains \
  $(foreach corner,$(HANDOFF_CORNERS), \
    $(SLICE_DESIGN)_$(corner).lib=$(SLICE_BUILD)/$(SLICE_DESIGN)_$(corner).lib \
    $(SLICE_DESIGN)_$(corner).spef=$(SLICE_BUILD)/$(SLICE_DESIGN)_$(corner).spef \
    $(TOP_DESIGN)_$(corner).spef=$(HANDOFF_TOP_BUILD)/8_final.spef)

define handoff_copy
$(HANDOFF_DIR)/$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@
endef

$(foreach pair,$(HANDOFF_COPIES),$(eval $(call handoff_copy,$(firstword $(subst =, ,$(pair))),$(lastword $(subst =, ,$(pair))))))

# ---------------------------------------------------------------------------
# Top abstract
# ---------------------------------------------------------------------------
$(eval $(call content_stamp,$(HANDOFF_WORK)/top_abstract.hash, \
  $(HANDOFF_TOP_BUILD)/8_final.odb flow/handoff/top_abstract.tcl $(COMMON_TCL), \
  $(OPENROAD_VERSION)))

$(HANDOFF_DIR)/$(TOP_DESIGN).lef: $(HANDOFF_WORK)/top_abstract.hash
	$(call run_logged,$(HANDOFF_WORK)/top_abstract.log,$(HANDOFF_TOP_ENV) \
	  $(OPENROAD) -no_init -exit flow/handoff/top_abstract.tcl)

# ---------------------------------------------------------------------------
# Top timing views
# ---------------------------------------------------------------------------
# One session per corner
$(eval $(call content_stamp,$(HANDOFF_WORK)/top_timing.hash, \
  $(HANDOFF_TOP_BUILD)/8_final.odb $(HANDOFF_TOP_BUILD)/8_final.spef \
  $(foreach corner,$(HANDOFF_CORNERS),$(SLICE_BUILD)/$(SLICE_DESIGN)_$(corner).lib) \
  flow/handoff/top_timing.tcl constraints/$(TOP_DESIGN)/views.sdc $(TOP_CLOSURE) $(COMMON_TCL), \
  $(OPENROAD_VERSION)))

$(HANDOFF_DIR)/$(TOP_DESIGN)_%.lib: $(HANDOFF_WORK)/top_timing.hash
	$(call run_logged,$(HANDOFF_WORK)/top_timing_$*.log,$(HANDOFF_TOP_ENV) CORNER=$* \
	  SLICE_LIB=$(SLICE_BUILD)/$(SLICE_DESIGN)_$*.lib $(OPENROAD) -no_init -exit flow/handoff/top_timing.tcl)

# ---------------------------------------------------------------------------
# Netlists with physical cells
# ---------------------------------------------------------------------------
$(eval $(call content_stamp,$(HANDOFF_WORK)/top_netlist.hash, \
  $(HANDOFF_TOP_BUILD)/8_final.odb flow/handoff/physical_netlist.tcl $(COMMON_TCL), \
  $(OPENROAD_VERSION)))

$(HANDOFF_DIR)/$(TOP_DESIGN).physical.v: $(HANDOFF_WORK)/top_netlist.hash
	$(call run_logged,$(HANDOFF_WORK)/top_netlist.log,$(HANDOFF_TOP_ENV) \
	  FINAL_DB=$(HANDOFF_TOP_BUILD)/8_final.odb $(OPENROAD) -no_init -exit flow/handoff/physical_netlist.tcl)

$(eval $(call content_stamp,$(HANDOFF_WORK)/slice_netlist.hash, \
  $(SLICE_BUILD)/7_final.odb flow/handoff/physical_netlist.tcl $(COMMON_TCL), \
  $(OPENROAD_VERSION)))

$(HANDOFF_DIR)/$(SLICE_DESIGN).physical.v: $(HANDOFF_WORK)/slice_netlist.hash
	$(call run_logged,$(HANDOFF_WORK)/slice_netlist.log,$(HANDOFF_SLICE_ENV) \
	  FINAL_DB=$(SLICE_BUILD)/7_final.odb $(OPENROAD) -no_init -exit flow/handoff/physical_netlist.tcl)

# ---------------------------------------------------------------------------
# Chain and phase definitions
# ---------------------------------------------------------------------------
$(eval $(call content_stamp,$(HANDOFF_WORK)/slice_chains.hash, \
  $(SLICE_BUILD)/7_final.odb $(SLICE_BUILD)/1_synth.sync.txt flow/handoff/slice_chains.tcl \
  $(SLICE_SETTINGS) $(COMMON_TCL), \
  $(OPENROAD_VERSION)))

$(HANDOFF_DIR)/$(SLICE_DESIGN).chains: $(HANDOFF_WORK)/slice_chains.hash
	$(call run_logged,$(HANDOFF_WORK)/slice_chains.log,$(HANDOFF_SLICE_ENV) \
	  CHAINS_FILE=$@ $(OPENROAD) -no_init -exit flow/handoff/slice_chains.tcl)

# The definitions are committed as generated; this fails when the two
# differ, and takes the manifest away so that none stays beside new views.
handoff-chains: $(HANDOFF_DIR)/$(TOP_DESIGN).chains $(HANDOFF_DIR)/$(SLICE_DESIGN).chains
	@status=0; \
	  for design in $(TOP_DESIGN) $(SLICE_DESIGN); do \
	    cmp $(HANDOFF_DIR)/$$design.chains handoff/$$design.chains || { \
	      echo "handoff/$$design.chains differs from $(HANDOFF_DIR)/$$design.chains: copy it and commit it"; \
	      status=1; }; \
	  done; \
	  if [[ $$status != 0 ]]; then rm -f $(HANDOFF_DIR)/MANIFEST.tsv; fi; \
	  exit $$status

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# Modes and their sourced files
HANDOFF_SDC := $(foreach design,$(SLICE_DESIGN) $(TOP_DESIGN), \
  $(foreach mode,$(HANDOFF_MODES),constraints/$(design)/$(mode).sdc))

$(HANDOFF_WORK)/sdc.entries: FORCE
	$(PYTHON) flow/handoff/copy_sdc.py --out $(HANDOFF_DIR)/sdc --root $(HANDOFF_DIR) \
	  --entries $@ $(HANDOFF_SDC)

# ---------------------------------------------------------------------------
# Manifest
# ---------------------------------------------------------------------------
# Written views, as FILE=SOURCE
HANDOFF_WRITTEN := \
  $(TOP_DESIGN).lef=$(HANDOFF_TOP_BUILD)/8_final.odb \
  $(TOP_DESIGN).physical.v=$(HANDOFF_TOP_BUILD)/8_final.odb \
  $(SLICE_DESIGN).physical.v=$(SLICE_BUILD)/7_final.odb \
  $(SLICE_DESIGN).chains=$(SLICE_BUILD)/7_final.odb \
  $(foreach corner,$(HANDOFF_CORNERS),$(TOP_DESIGN)_$(corner).lib=$(HANDOFF_TOP_BUILD)/8_final.odb)

HANDOFF_FILES := $(foreach pair,$(HANDOFF_COPIES) $(HANDOFF_WRITTEN), \
  $(HANDOFF_DIR)/$(firstword $(subst =, ,$(pair))))

# Notes, as PATTERN | NOTE
define handoff_notes
*.gds                    | stream of the final layout by the flow's GDS stage
$(SLICE_DESIGN).lef      | abstract by flow/slice/views.tcl: layers to M7 covered, the notch obstructed on M8 and M9, supply pins on M7
$(TOP_DESIGN).lef        | abstract by flow/handoff/top_abstract.tcl: layers to M9 covered except the slices' notches, Pad open, supply pins on M9 alone
$(SLICE_DESIGN)_*.lib    | timing view by flow/slice/views.tcl with constraints/$(SLICE_DESIGN)/views.sdc, one corner per session
$(TOP_DESIGN)_*.lib      | timing view by flow/handoff/top_timing.tcl with constraints/$(TOP_DESIGN)/views.sdc (clocks and mode of func.sdc), 8_final.spef and the slice view of its corner, one corner per session
$(SLICE_DESIGN).v        | netlist without taps and fillers, by flow/slice/views.tcl
$(TOP_DESIGN).v          | netlist without taps and fillers, by flow/top/8_final.tcl
*.physical.v             | netlist with taps, fillers and supply pins, by flow/handoff/physical_netlist.tcl
*.spef                   | extracted with the kit's one set of rules (rcx_patterns.rules), which serves every corner: SS, TT and FF carry the same parasitics
$(SLICE_DESIGN).chains   | by flow/handoff/slice_chains.tcl, the same as the committed handoff/$(SLICE_DESIGN).chains
$(TOP_DESIGN).chains     | by flow/top/scan_chains.tcl (make top-chains), the same as the committed handoff/$(TOP_DESIGN).chains
endef

# A view that is missing, empty or not listed fails the manifest.
$(HANDOFF_DIR)/MANIFEST.tsv: handoff-chains $(HANDOFF_FILES) $(HANDOFF_WORK)/sdc.entries FORCE
	@rm -f $@
	$(file >$(HANDOFF_WORK)/manifest.notes,$(handoff_notes))
	$(PYTHON) flow/handoff/manifest.py --dir $(HANDOFF_DIR) --out $@ \
	  --notes $(HANDOFF_WORK)/manifest.notes --entries $(HANDOFF_WORK)/sdc.entries \
	  --run '$(SLICE_DESIGN)=$(HANDOFF_SLICE_RUN)' --run '$(TOP_DESIGN)=$(HANDOFF_TOP_RUN)' \
	  $(HANDOFF_COPIES) $(HANDOFF_WRITTEN)

handoff-clean:
	rm -rf $(HANDOFF_DIR)
