# ============================================================================
# slice.mk : rdu_slice stages from RTL to hand-off views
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
SLICE_CLOSURE  := flow/slice/closure.tcl

SLICE_ENV := DESIGN=$(SLICE_DESIGN) BUILD_DIR=$(SLICE_BUILD)

.PHONY: slice slice-synth slice-floorplan slice-pdn slice-place slice-cts slice-groute \
        slice-route slice-final slice-reports slice-gds slice-image slice-views \
        slice-check slice-ci slice-early slice-clean
slice: slice-place slice-final slice-reports slice-gds slice-image slice-views slice-check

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
  $(SLICE_BUILD)/2_floorplan.odb flow/slice/3_pdn.tcl flow/slice/pdn_grid.tcl $(SLICE_SETTINGS) $(COMMON_TCL), \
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
# 5 Clock tree and timing repair
# ---------------------------------------------------------------------------
$(eval $(call content_stamp,$(SLICE_BUILD)/5_cts.hash, \
  $(SLICE_BUILD)/4_place.odb flow/slice/5_cts.tcl $(SLICE_CLOSURE) $(SLICE_SDC) \
  $(SLICE_SETTINGS) $(COMMON_TCL), \
  $(OPENROAD_VERSION) threads $(THREADS)))

$(SLICE_BUILD)/5_cts.odb: $(SLICE_BUILD)/5_cts.hash
	$(call run_logged,$(SLICE_LOGS)/5_cts.log,$(SLICE_ENV) \
	  $(OPENROAD) -no_init -exit flow/slice/5_cts.tcl)
	@cat $(SLICE_BUILD)/5_cts.metrics

slice-cts: $(SLICE_BUILD)/5_cts.odb

# ---------------------------------------------------------------------------
# 6 Routing
# ---------------------------------------------------------------------------
# Global routing stops on overflow, so detailed routing starts only from a
# clean global route.
$(eval $(call content_stamp,$(SLICE_BUILD)/6_groute.hash, \
  $(SLICE_BUILD)/5_cts.odb flow/slice/6_groute.tcl $(SLICE_CLOSURE) $(SLICE_SDC) \
  $(SLICE_SETTINGS) $(COMMON_TCL), \
  $(OPENROAD_VERSION) threads $(THREADS)))

$(SLICE_BUILD)/6_groute.odb: $(SLICE_BUILD)/6_groute.hash
	$(call run_logged,$(SLICE_LOGS)/6_groute.log,$(SLICE_ENV) \
	  $(OPENROAD) -no_init -exit flow/slice/6_groute.tcl)
	@cat $(SLICE_BUILD)/6_groute.metrics

slice-groute: $(SLICE_BUILD)/6_groute.odb

# Detailed routing runs on more threads than the other stages: on four it
# took 95 minutes (run 015). The count is pinned, as the result follows it.
SLICE_ROUTE_THREADS := 12

$(eval $(call content_stamp,$(SLICE_BUILD)/6_route.hash, \
  $(SLICE_BUILD)/6_groute.odb flow/slice/6_droute.tcl $(SLICE_SETTINGS) $(COMMON_TCL), \
  $(OPENROAD_VERSION) threads $(SLICE_ROUTE_THREADS)))

$(SLICE_BUILD)/6_route.odb: $(SLICE_BUILD)/6_route.hash
	$(call run_logged,$(SLICE_LOGS)/6_route.log,$(SLICE_ENV) THREADS=$(SLICE_ROUTE_THREADS) \
	  $(OPENROAD) -no_init -exit flow/slice/6_droute.tcl)

slice-route: $(SLICE_BUILD)/6_route.odb

# ---------------------------------------------------------------------------
# 7 Final database, parasitics and timing by mode
# ---------------------------------------------------------------------------
SLICE_MODES := func shift capture scan_enable

$(eval $(call content_stamp,$(SLICE_BUILD)/7_final.hash, \
  $(SLICE_BUILD)/6_route.odb flow/slice/7_final.tcl $(SLICE_SETTINGS) $(COMMON_TCL), \
  $(OPENROAD_VERSION) threads $(THREADS)))

$(SLICE_BUILD)/7_final.odb: $(SLICE_BUILD)/7_final.hash
	$(call run_logged,$(SLICE_LOGS)/7_final.log,$(SLICE_ENV) \
	  $(OPENROAD) -no_init -exit flow/slice/7_final.tcl)

$(SLICE_BUILD)/7_final.def $(SLICE_BUILD)/7_final.spef: $(SLICE_BUILD)/7_final.odb

slice-final: $(SLICE_BUILD)/7_final.odb

$(eval $(call content_stamp,$(SLICE_BUILD)/7_report.hash, \
  $(SLICE_BUILD)/7_final.odb $(SLICE_BUILD)/7_final.spef flow/slice/7_report.tcl \
  $(SLICE_CLOSURE) $(SLICE_SDC) $(SLICE_SETTINGS) $(COMMON_TCL), \
  $(OPENROAD_VERSION) threads $(THREADS)))

$(SLICE_BUILD)/7_final.%.metrics: $(SLICE_BUILD)/7_report.hash
	$(call run_logged,$(SLICE_LOGS)/7_report_$*.log,$(SLICE_ENV) MODE=$* \
	  $(OPENROAD) -no_init -exit flow/slice/7_report.tcl)
	@cat $@

slice-reports: $(foreach mode,$(SLICE_MODES),$(SLICE_BUILD)/7_final.$(mode).metrics)

# ---------------------------------------------------------------------------
# GDS and picture
# ---------------------------------------------------------------------------
KLAYOUT ?= klayout

SLICE_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
SLICE_CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The bank has no layout in the kit and stays an empty cell. The stream is
# redone when the DEF or the script changes in content: the sign-off run of
# each level judges one GDS by its bytes, and a stream that followed the
# files' dates wrote the slice again from an unchanged DEF in a new checkout.
$(eval $(call content_stamp,$(SLICE_BUILD)/gds.hash, \
  $(SLICE_BUILD)/7_final.def flow/slice/stream_gds.py,$(SLICE_LEFS) $(SLICE_CELL_GDS)))

$(SLICE_BUILD)/$(SLICE_DESIGN).gds: $(SLICE_BUILD)/gds.hash
	$(call run_logged,$(SLICE_LOGS)/gds.log,$(KLAYOUT) -zz \
	  -rd design=$(SLICE_DESIGN) -rd def_file=$(SLICE_BUILD)/7_final.def -rd out_file=$@ \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(SLICE_LEFS)" \
	  -rd gds_files="$(SLICE_CELL_GDS)" -rd allow_empty="fakeregfile_.*" \
	  -r flow/slice/stream_gds.py)

slice-gds: $(SLICE_BUILD)/$(SLICE_DESIGN).gds

$(SLICE_BUILD)/$(SLICE_DESIGN).png: $(SLICE_BUILD)/$(SLICE_DESIGN).gds flow/slice/layout_image.py
	$(KLAYOUT) -zz -rd gds_file=$< -rd png_file=$@ \
	  -rd layer_file=$(PLATFORM_DIR)/KLayout/asap7.lyp -r flow/slice/layout_image.py

slice-image: $(SLICE_BUILD)/$(SLICE_DESIGN).png

# ---------------------------------------------------------------------------
# 8 Views for the top
# ---------------------------------------------------------------------------
# Abstract, netlist, timing view and SPEF, one session for each corner,
# from the routed slice. A placed source gives early views with estimated
# wires: make slice-views SLICE_VIEW_SOURCE=build/slice/4_place.odb
SLICE_VIEW_SOURCE ?= $(SLICE_BUILD)/7_final.odb

$(eval $(call content_stamp,$(SLICE_BUILD)/views.hash, \
  $(SLICE_VIEW_SOURCE) flow/slice/views.tcl constraints/$(SLICE_DESIGN)/views.sdc \
  $(SLICE_SETTINGS) $(COMMON_TCL), \
  $(OPENROAD_VERSION)))

$(SLICE_BUILD)/$(SLICE_DESIGN)_%.lib: $(SLICE_BUILD)/views.hash
	$(call run_logged,$(SLICE_LOGS)/views_$*.log,$(SLICE_ENV) CORNER=$* \
	  VIEW_SOURCE=$(SLICE_VIEW_SOURCE) $(OPENROAD) -no_init -exit flow/slice/views.tcl)

# Every corner writes the abstract and the netlist, so they run one after
# the other.
$(SLICE_BUILD)/$(SLICE_DESIGN).lef $(SLICE_BUILD)/$(SLICE_DESIGN).v: $(SLICE_BUILD)/$(SLICE_DESIGN)_SS.lib
$(SLICE_BUILD)/$(SLICE_DESIGN)_TT.lib: | $(SLICE_BUILD)/$(SLICE_DESIGN)_SS.lib
$(SLICE_BUILD)/$(SLICE_DESIGN)_FF.lib: | $(SLICE_BUILD)/$(SLICE_DESIGN)_TT.lib
# Each view session writes its corner's SPEF beside the Liberty. A pattern
# rule without a recipe would cancel the rule instead of making one, so the
# rule is static and checks that the session wrote the file.
SLICE_VIEW_SPEFS := $(foreach corner,SS TT FF,$(SLICE_BUILD)/$(SLICE_DESIGN)_$(corner).spef)
$(SLICE_VIEW_SPEFS): $(SLICE_BUILD)/$(SLICE_DESIGN)_%.spef: $(SLICE_BUILD)/$(SLICE_DESIGN)_%.lib
	@test -s $@ || { echo "missing $@ after $<"; exit 1; }

slice-views: $(SLICE_BUILD)/$(SLICE_DESIGN).lef $(SLICE_BUILD)/$(SLICE_DESIGN).v \
             $(foreach corner,SS TT FF,$(SLICE_BUILD)/$(SLICE_DESIGN)_$(corner).lib \
               $(SLICE_BUILD)/$(SLICE_DESIGN)_$(corner).spef)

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
