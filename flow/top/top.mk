# ============================================================================
# top.mk : sternway_rdu stages from RTL to final layout
# ============================================================================

TOP_DESIGN    := sternway_rdu
TOP_BUILD     := build/top
TOP_LOGS      := $(TOP_BUILD)/logs
TOP_PERIOD_PS ?= 1176
TOP_THREADS   := 4
KLAYOUT       ?= klayout

# The top's own RTL: the design description without the slice, which the
# top takes as a hardened block, and without the bank model.
TOP_DESIGN_JSON := design.json
ifneq ($(wildcard $(TOP_DESIGN_JSON)),)
TOP_RTL ?= $(wildcard $(filter-out rtl/slice/% rtl/macro/%,$(shell $(PYTHON) -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_DESIGN_JSON))))
else
TOP_RTL ?= $(sort $(wildcard rtl/common/*.sv rtl/top/*.sv))
endif

# Slice views from the slice flow: abstract, slow-corner timing view and
# the floorplan that places the banks
TOP_SLICE_LEF       ?= $(SLICE_BUILD)/$(SLICE_DESIGN).lef
TOP_SLICE_LIB       ?= $(SLICE_BUILD)/$(SLICE_DESIGN)_SS.lib
TOP_SLICE_LIB_FAST  ?= $(SLICE_BUILD)/$(SLICE_DESIGN)_FF.lib
TOP_SLICE_GDS       ?= $(SLICE_BUILD)/$(SLICE_DESIGN).gds
TOP_SLICE_DB        ?= $(SLICE_BUILD)/7_final.odb
TOP_SLICE_FLOORPLAN ?= $(SLICE_BUILD)/2_floorplan.odb

TOP_SDC      := $(addprefix constraints/$(TOP_DESIGN)/,func.sdc shift.sdc capture.sdc)
# Placement, the tree and routing repair read the functional SDC alone.
TOP_FLOW_SDC := constraints/$(TOP_DESIGN)/func.sdc
TOP_SETTINGS := flow/top/settings.tcl

TOP_ENV := DESIGN=$(TOP_DESIGN) BUILD_DIR=$(TOP_BUILD) THREADS=$(TOP_THREADS) \
  SLICE_LEF=$(TOP_SLICE_LEF) SLICE_LIB=$(TOP_SLICE_LIB) SLICE_LIB_FAST=$(TOP_SLICE_LIB_FAST)
TOP_CLOSURE := flow/top/closure.tcl
TOP_MODES   := func shift capture

.PHONY: top top-synth top-floorplan top-pdn top-ir top-place top-scan top-chains top-cts \
        top-groute top-route top-final top-reports top-gds top-image top-early top-clean
top: top-place top-ir top-chains top-final top-reports top-gds top-image

# ---------------------------------------------------------------------------
# 1 Synthesis
# ---------------------------------------------------------------------------
$(eval $(call content_stamp,$(TOP_BUILD)/1_synth.hash, \
  $(TOP_RTL) $(TOP_SLICE_LIB) flow/top/1_synth.tcl flow/common/platform.tcl, \
  $(YOSYS_VERSION) period $(TOP_PERIOD_PS)))

$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/1_synth.hash
	$(call run_logged,$(TOP_LOGS)/1_synth.log,$(TOP_ENV) CLOCK_PERIOD_PS=$(TOP_PERIOD_PS) \
	  RTL_FILES="$(TOP_RTL)" $(YOSYS) -c flow/top/1_synth.tcl)

$(TOP_BUILD)/1_synth.stat.rpt $(TOP_BUILD)/1_synth.sync.txt: $(TOP_BUILD)/1_synth.v

top-synth: $(TOP_BUILD)/1_synth.v

# ---------------------------------------------------------------------------
# 2 Floorplan
# ---------------------------------------------------------------------------
$(eval $(call content_stamp,$(TOP_BUILD)/2_floorplan.hash, \
  $(TOP_BUILD)/1_synth.v $(TOP_SLICE_LEF) $(TOP_SLICE_LIB) flow/top/2_floorplan.tcl \
  flow/slice/scan_replace.tcl $(TOP_SETTINGS) $(COMMON_TCL), \
  $(OPENROAD_VERSION) threads $(TOP_THREADS)))

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/2_floorplan.hash
	$(call run_logged,$(TOP_LOGS)/2_floorplan.log,$(TOP_ENV) \
	  $(OPENROAD) -no_init -exit flow/top/2_floorplan.tcl)

top-floorplan: $(TOP_BUILD)/2_floorplan.odb

# ---------------------------------------------------------------------------
# 3 Power grid and drop estimate
# ---------------------------------------------------------------------------
$(eval $(call content_stamp,$(TOP_BUILD)/3_pdn.hash, \
  $(TOP_BUILD)/2_floorplan.odb $(TOP_SLICE_FLOORPLAN) flow/top/3_pdn.tcl \
  $(TOP_SETTINGS) $(COMMON_TCL), \
  $(OPENROAD_VERSION) threads $(TOP_THREADS)))

$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/3_pdn.hash
	$(call run_logged,$(TOP_LOGS)/3_pdn.log,$(TOP_ENV) SLICE_FLOORPLAN=$(TOP_SLICE_FLOORPLAN) \
	  $(OPENROAD) -no_init -exit flow/top/3_pdn.tcl)

$(TOP_BUILD)/3_pdn.sources.toml $(TOP_BUILD)/3_pdn.banks.tsv: $(TOP_BUILD)/3_pdn.odb

top-pdn: $(TOP_BUILD)/3_pdn.odb

# The estimate fails when either rail drops more than the top's share.
$(eval $(call content_stamp,$(TOP_BUILD)/3_ir.hash, \
  $(TOP_BUILD)/3_pdn.odb scripts/ir_estimate.tcl $(TOP_SETTINGS), \
  $(OPENROAD_VERSION) threads $(TOP_THREADS)))

$(TOP_BUILD)/3_ir.rpt: $(TOP_BUILD)/3_ir.hash
	$(call run_logged,$(TOP_LOGS)/3_ir.log,$(TOP_ENV) \
	  $(OPENROAD) -no_init -exit scripts/ir_estimate.tcl)
	@cat $@

top-ir: $(TOP_BUILD)/3_ir.rpt

# ---------------------------------------------------------------------------
# 4 Placement
# ---------------------------------------------------------------------------
$(eval $(call content_stamp,$(TOP_BUILD)/4_place.hash, \
  $(TOP_BUILD)/3_pdn.odb $(TOP_SLICE_LIB) flow/top/4_place.tcl $(TOP_FLOW_SDC) \
  $(TOP_SETTINGS) $(COMMON_TCL), \
  $(OPENROAD_VERSION) threads $(TOP_THREADS)))

$(TOP_BUILD)/4_place.odb: $(TOP_BUILD)/4_place.hash
	$(call run_logged,$(TOP_LOGS)/4_place.log,$(TOP_ENV) \
	  $(OPENROAD) -no_init -exit flow/top/4_place.tcl)
	@cat $(TOP_BUILD)/4_place.metrics

$(TOP_BUILD)/4_place.def $(TOP_BUILD)/4_place.metrics: $(TOP_BUILD)/4_place.odb

top-place: $(TOP_BUILD)/4_place.odb

# ---------------------------------------------------------------------------
# 5 Scan segments and chain definitions
# ---------------------------------------------------------------------------
$(eval $(call content_stamp,$(TOP_BUILD)/5_scan.hash, \
  $(TOP_BUILD)/4_place.odb $(TOP_BUILD)/1_synth.sync.txt $(TOP_SLICE_LIB) flow/top/5_scan.tcl \
  $(TOP_FLOW_SDC) $(TOP_SETTINGS) $(COMMON_TCL), \
  $(OPENROAD_VERSION) threads $(TOP_THREADS)))

$(TOP_BUILD)/5_scan.odb: $(TOP_BUILD)/5_scan.hash
	$(call run_logged,$(TOP_LOGS)/5_scan.log,$(TOP_ENV) \
	  $(OPENROAD) -no_init -exit flow/top/5_scan.tcl)

top-scan: $(TOP_BUILD)/5_scan.odb

# Chain and phase definitions for the tester, traced through the top and
# the slice databases
$(eval $(call content_stamp,$(TOP_BUILD)/chains.hash, \
  $(TOP_BUILD)/5_scan.odb $(TOP_SLICE_DB) $(TOP_BUILD)/1_synth.sync.txt flow/top/scan_chains.tcl \
  $(COMMON_TCL), \
  $(OPENROAD_VERSION)))

$(TOP_BUILD)/$(TOP_DESIGN).chains: $(TOP_BUILD)/chains.hash
	$(call run_logged,$(TOP_LOGS)/chains.log,$(TOP_ENV) SLICE_DB=$(TOP_SLICE_DB) \
	  SLICE_SYNC=$(SLICE_BUILD)/1_synth.sync.txt $(OPENROAD) -no_init -exit flow/top/scan_chains.tcl)

top-chains: $(TOP_BUILD)/$(TOP_DESIGN).chains

# ---------------------------------------------------------------------------
# 6 Clock trees and timing repair
# ---------------------------------------------------------------------------
$(eval $(call content_stamp,$(TOP_BUILD)/6_cts.hash, \
  $(TOP_BUILD)/5_scan.odb $(TOP_SLICE_LIB) $(TOP_SLICE_LIB_FAST) flow/top/6_cts.tcl $(TOP_CLOSURE) \
  $(TOP_FLOW_SDC) $(TOP_SETTINGS) $(COMMON_TCL), \
  $(OPENROAD_VERSION) threads $(TOP_THREADS)))

$(TOP_BUILD)/6_cts.odb: $(TOP_BUILD)/6_cts.hash
	$(call run_logged,$(TOP_LOGS)/6_cts.log,$(TOP_ENV) \
	  $(OPENROAD) -no_init -exit flow/top/6_cts.tcl)
	@cat $(TOP_BUILD)/6_cts.metrics

top-cts: $(TOP_BUILD)/6_cts.odb

# ---------------------------------------------------------------------------
# 7 Routing
# ---------------------------------------------------------------------------
# Global routing stops on overflow, so detailed routing starts only from a
# clean global route.
$(eval $(call content_stamp,$(TOP_BUILD)/7_groute.hash, \
  $(TOP_BUILD)/6_cts.odb flow/top/7_groute.tcl $(TOP_CLOSURE) $(TOP_FLOW_SDC) $(TOP_SETTINGS) \
  $(COMMON_TCL), \
  $(OPENROAD_VERSION) threads $(TOP_THREADS)))

$(TOP_BUILD)/7_groute.odb: $(TOP_BUILD)/7_groute.hash
	$(call run_logged,$(TOP_LOGS)/7_groute.log,$(TOP_ENV) \
	  $(OPENROAD) -no_init -exit flow/top/7_groute.tcl)
	@cat $(TOP_BUILD)/7_groute.metrics

top-groute: $(TOP_BUILD)/7_groute.odb

$(eval $(call content_stamp,$(TOP_BUILD)/7_route.hash, \
  $(TOP_BUILD)/7_groute.odb flow/top/7_droute.tcl $(TOP_SETTINGS) $(COMMON_TCL), \
  $(OPENROAD_VERSION) threads $(TOP_THREADS)))

$(TOP_BUILD)/7_route.odb: $(TOP_BUILD)/7_route.hash
	$(call run_logged,$(TOP_LOGS)/7_route.log,$(TOP_ENV) \
	  $(OPENROAD) -no_init -exit flow/top/7_droute.tcl)

top-route: $(TOP_BUILD)/7_route.odb

# ---------------------------------------------------------------------------
# 8 Final database, parasitics and timing by mode
# ---------------------------------------------------------------------------
$(eval $(call content_stamp,$(TOP_BUILD)/8_final.hash, \
  $(TOP_BUILD)/7_route.odb flow/top/8_final.tcl $(TOP_SETTINGS) $(COMMON_TCL), \
  $(OPENROAD_VERSION) threads $(TOP_THREADS)))

$(TOP_BUILD)/8_final.odb: $(TOP_BUILD)/8_final.hash
	$(call run_logged,$(TOP_LOGS)/8_final.log,$(TOP_ENV) \
	  $(OPENROAD) -no_init -exit flow/top/8_final.tcl)

$(TOP_BUILD)/8_final.def $(TOP_BUILD)/8_final.spef $(TOP_BUILD)/8_final.v: $(TOP_BUILD)/8_final.odb

top-final: $(TOP_BUILD)/8_final.odb

$(eval $(call content_stamp,$(TOP_BUILD)/8_report.hash, \
  $(TOP_BUILD)/8_final.odb $(TOP_BUILD)/8_final.spef $(TOP_SLICE_LIB) $(TOP_SLICE_LIB_FAST) \
  flow/top/8_report.tcl $(TOP_CLOSURE) $(TOP_SDC) $(TOP_SETTINGS) $(COMMON_TCL), \
  $(OPENROAD_VERSION) threads $(TOP_THREADS)))

# One session per mode and corner, as sign-off reads them
$(TOP_BUILD)/8_final.%.metrics: $(TOP_BUILD)/8_report.hash
	$(call run_logged,$(TOP_LOGS)/8_report_$*.log,$(TOP_ENV) REPORT=$* \
	  $(OPENROAD) -no_init -exit flow/top/8_report.tcl)
	@cat $@

top-reports: $(foreach mode,$(TOP_MODES),$(foreach corner,SS FF,$(TOP_BUILD)/8_final.$(mode)_$(corner).metrics))

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------
# The slice layout is merged in, with the banks inside it left as black
# boxes.
TOP_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(TOP_SLICE_LEF)
TOP_CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
  $(TOP_SLICE_GDS)

$(TOP_BUILD)/$(TOP_DESIGN).gds: $(TOP_BUILD)/8_final.def $(TOP_SLICE_GDS) flow/slice/stream_gds.py
	$(call run_logged,$(TOP_LOGS)/gds.log,$(KLAYOUT) -zz \
	  -rd design=$(TOP_DESIGN) -rd def_file=$< -rd out_file=$@ \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(TOP_LEFS)" \
	  -rd gds_files="$(TOP_CELL_GDS)" -rd allow_empty="fakeregfile_.*" \
	  -r flow/slice/stream_gds.py)

top-gds: $(TOP_BUILD)/$(TOP_DESIGN).gds

# ---------------------------------------------------------------------------
# Picture and checks
# ---------------------------------------------------------------------------
# klayout finds relative LEF paths from the DEF folder, so they go absolute.
TOP_IMAGE_LEFS := $(abspath $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(TOP_SLICE_LEF))

$(TOP_BUILD)/%.png: $(TOP_BUILD)/%.def flow/top/layout_image.py
	$(KLAYOUT) -zz -rd def_file=$< -rd png_file=$@ -rd lef_files="$(TOP_IMAGE_LEFS)" \
	  -r flow/top/layout_image.py

top-image: $(TOP_BUILD)/4_place.png $(TOP_BUILD)/8_final.png

# Constraints and taps on the placed top, every mode and corner
top-early: $(TOP_BUILD)/4_place.odb
	$(SIGNOFF) run signoff/$(TOP_DESIGN).toml --early $<

top-clean:
	rm -rf $(TOP_BUILD)/[0-9]_* $(TOP_BUILD)/chains.hash $(TOP_BUILD)/$(TOP_DESIGN).* $(TOP_LOGS)
