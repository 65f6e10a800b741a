# ============================================================================
# slice.mk : rdu_slice stages from RTL to placement
# ============================================================================

SLICE_DESIGN    := rdu_slice
SLICE_BUILD     := build/slice
SLICE_LOGS      := $(SLICE_BUILD)/logs

# RTL files (patterns) from the design description once it exists. The bank
# model is for simulation only: synthesis takes the bank from its Liberty view.
SLICE_DESIGN_JSON := designs/$(SLICE_DESIGN).json
ifneq ($(wildcard $(SLICE_DESIGN_JSON)),)
SLICE_RTL_PATTERNS := $(shell $(PYTHON) -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SLICE_DESIGN_JSON))
else
SLICE_RTL_PATTERNS := rtl/common/*.sv rtl/slice/*.sv
endif
SLICE_RTL ?= $(filter-out rtl/macro/%,$(sort $(wildcard $(SLICE_RTL_PATTERNS))))

SLICE_SDC      := $(filter-out %/views.sdc,$(sort $(wildcard constraints/$(SLICE_DESIGN)/*.sdc)))
SLICE_SETTINGS := flow/slice/settings.tcl

SLICE_ENV := DESIGN=$(SLICE_DESIGN) BUILD_DIR=$(SLICE_BUILD)

.PHONY: slice slice-synth slice-floorplan slice-pdn slice-place slice-views slice-check \
        slice-ci slice-early slice-clean
slice: slice-place slice-views slice-check

# ---------------------------------------------------------------------------
# 1 Synthesis
# ---------------------------------------------------------------------------
$(eval $(call content_stamp,$(SLICE_BUILD)/1_synth.hash, \
  $(SLICE_RTL) flow/slice/1_synth.tcl flow/common/platform.tcl, \
  $(YOSYS_VERSION)))

$(SLICE_BUILD)/1_synth.v: $(SLICE_BUILD)/1_synth.hash
	$(call run_logged,$(SLICE_LOGS)/1_synth.log,$(SLICE_ENV) RTL_FILES="$(SLICE_RTL)" \
	  $(YOSYS) -c flow/slice/1_synth.tcl)

$(SLICE_BUILD)/1_synth.sync.txt $(SLICE_BUILD)/1_synth.stat.rpt: $(SLICE_BUILD)/1_synth.v

slice-synth: $(SLICE_BUILD)/1_synth.v

# ---------------------------------------------------------------------------
# 2 Floorplan
# ---------------------------------------------------------------------------
$(eval $(call content_stamp,$(SLICE_BUILD)/2_floorplan.hash, \
  $(SLICE_BUILD)/1_synth.v flow/slice/2_floorplan.tcl flow/slice/scan_replace.tcl \
  $(SLICE_SETTINGS) $(COMMON_TCL), \
  $(OPENROAD_VERSION) threads $(THREADS)))

$(SLICE_BUILD)/2_floorplan.odb: $(SLICE_BUILD)/2_floorplan.hash
	$(call run_logged,$(SLICE_LOGS)/2_floorplan.log,$(SLICE_ENV) \
	  $(OPENROAD) -no_init -exit flow/slice/2_floorplan.tcl)

slice-floorplan: $(SLICE_BUILD)/2_floorplan.odb

# ---------------------------------------------------------------------------
# 3 Power grid
# ---------------------------------------------------------------------------
$(eval $(call content_stamp,$(SLICE_BUILD)/3_pdn.hash, \
  $(SLICE_BUILD)/2_floorplan.odb flow/slice/3_pdn.tcl $(SLICE_SETTINGS) $(COMMON_TCL), \
  $(OPENROAD_VERSION) threads $(THREADS)))

$(SLICE_BUILD)/3_pdn.odb: $(SLICE_BUILD)/3_pdn.hash
	$(call run_logged,$(SLICE_LOGS)/3_pdn.log,$(SLICE_ENV) \
	  $(OPENROAD) -no_init -exit flow/slice/3_pdn.tcl)

slice-pdn: $(SLICE_BUILD)/3_pdn.odb

# ---------------------------------------------------------------------------
# 4 Placement
# ---------------------------------------------------------------------------
$(eval $(call content_stamp,$(SLICE_BUILD)/4_place.hash, \
  $(SLICE_BUILD)/3_pdn.odb $(SLICE_BUILD)/1_synth.sync.txt flow/slice/4_place.tcl \
  flow/slice/scan_stitch.tcl $(SLICE_SDC) $(SLICE_SETTINGS) $(COMMON_TCL), \
  $(OPENROAD_VERSION) threads $(THREADS)))

$(SLICE_BUILD)/4_place.odb: $(SLICE_BUILD)/4_place.hash
	$(call run_logged,$(SLICE_LOGS)/4_place.log,$(SLICE_ENV) \
	  $(OPENROAD) -no_init -exit flow/slice/4_place.tcl)

$(SLICE_BUILD)/4_place.def: $(SLICE_BUILD)/4_place.odb

slice-place: $(SLICE_BUILD)/4_place.odb

# ---------------------------------------------------------------------------
# Views for the top
# ---------------------------------------------------------------------------
# Abstract and timing view, one session for each corner. They come from the
# placed slice until a routed one exists.
SLICE_VIEW_SOURCE ?= $(SLICE_BUILD)/4_place.odb

$(eval $(call content_stamp,$(SLICE_BUILD)/views.hash, \
  $(SLICE_VIEW_SOURCE) flow/slice/views.tcl constraints/$(SLICE_DESIGN)/views.sdc $(COMMON_TCL), \
  $(OPENROAD_VERSION)))

$(SLICE_BUILD)/$(SLICE_DESIGN)_%.lib: $(SLICE_BUILD)/views.hash
	$(call run_logged,$(SLICE_LOGS)/views_$*.log,$(SLICE_ENV) CORNER=$* \
	  VIEW_SOURCE=$(SLICE_VIEW_SOURCE) $(OPENROAD) -no_init -exit flow/slice/views.tcl)

# Both corners write the abstract, so they run one after the other.
$(SLICE_BUILD)/$(SLICE_DESIGN).lef: $(SLICE_BUILD)/$(SLICE_DESIGN)_SS.lib
$(SLICE_BUILD)/$(SLICE_DESIGN)_FF.lib: | $(SLICE_BUILD)/$(SLICE_DESIGN)_SS.lib

slice-views: $(SLICE_BUILD)/$(SLICE_DESIGN).lef $(SLICE_BUILD)/$(SLICE_DESIGN)_SS.lib \
             $(SLICE_BUILD)/$(SLICE_DESIGN)_FF.lib

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
# Floorplan and scan targets held on the placed slice
slice-check: $(SLICE_BUILD)/4_place.odb
	$(OPENROAD) -python scripts/check_floorplan.py --odb $< \
	  --settings $(SLICE_SETTINGS) --sync $(SLICE_BUILD)/1_synth.sync.txt

# Constraints and taps on the placed slice, every mode and corner
slice-early: $(SLICE_BUILD)/4_place.odb
	$(SIGNOFF) run signoff/$(SLICE_DESIGN).toml --early $<

# Flow through placement, with the floorplan check and the early sign-off
slice-ci: slice-place slice-check slice-early

slice-clean:
	rm -rf $(SLICE_BUILD)/[0-9]_* $(SLICE_BUILD)/views.hash $(SLICE_BUILD)/$(SLICE_DESIGN)* \
	  $(SLICE_LOGS)
