# ============================================================================
# top.mk : sternway_rdu stages from RTL to placement
# ============================================================================

TOP_DESIGN    := sternway_rdu
TOP_BUILD     := build/top
TOP_LOGS      := $(TOP_BUILD)/logs
TOP_PERIOD_PS ?= 1176
TOP_THREADS   := 3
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
TOP_SLICE_FLOORPLAN ?= $(SLICE_BUILD)/2_floorplan.odb

TOP_SDC      := $(addprefix constraints/$(TOP_DESIGN)/,func.sdc shift.sdc capture.sdc)
TOP_SETTINGS := flow/top/settings.tcl

TOP_ENV := DESIGN=$(TOP_DESIGN) BUILD_DIR=$(TOP_BUILD) THREADS=$(TOP_THREADS) \
  SLICE_LEF=$(TOP_SLICE_LEF) SLICE_LIB=$(TOP_SLICE_LIB)

.PHONY: top top-synth top-floorplan top-pdn top-ir top-place top-image top-early top-clean
top: top-place top-ir top-image

# ---------------------------------------------------------------------------
# 1 Synthesis
# ---------------------------------------------------------------------------
$(eval $(call content_stamp,$(TOP_BUILD)/1_synth.hash, \
  $(TOP_RTL) $(TOP_SLICE_LIB) flow/top/1_synth.tcl flow/common/platform.tcl, \
  $(YOSYS_VERSION) period $(TOP_PERIOD_PS)))

$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/1_synth.hash
	$(call run_logged,$(TOP_LOGS)/1_synth.log,$(TOP_ENV) CLOCK_PERIOD_PS=$(TOP_PERIOD_PS) \
	  RTL_FILES="$(TOP_RTL)" $(YOSYS) -c flow/top/1_synth.tcl)

$(TOP_BUILD)/1_synth.stat.rpt: $(TOP_BUILD)/1_synth.v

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
  $(TOP_BUILD)/3_pdn.odb $(TOP_SLICE_LIB) flow/top/4_place.tcl $(TOP_SDC) \
  $(TOP_SETTINGS) $(COMMON_TCL), \
  $(OPENROAD_VERSION) threads $(TOP_THREADS)))

$(TOP_BUILD)/4_place.odb: $(TOP_BUILD)/4_place.hash
	$(call run_logged,$(TOP_LOGS)/4_place.log,$(TOP_ENV) \
	  $(OPENROAD) -no_init -exit flow/top/4_place.tcl)
	@cat $(TOP_BUILD)/4_place.metrics

$(TOP_BUILD)/4_place.def $(TOP_BUILD)/4_place.metrics: $(TOP_BUILD)/4_place.odb

top-place: $(TOP_BUILD)/4_place.odb

# ---------------------------------------------------------------------------
# Picture and checks
# ---------------------------------------------------------------------------
# klayout finds relative LEF paths from the DEF folder, so they go absolute.
TOP_IMAGE_LEFS := $(abspath $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(TOP_SLICE_LEF))

$(TOP_BUILD)/4_place.png: $(TOP_BUILD)/4_place.def flow/top/layout_image.py
	$(KLAYOUT) -zz -rd def_file=$< -rd png_file=$@ -rd lef_files="$(TOP_IMAGE_LEFS)" \
	  -r flow/top/layout_image.py

top-image: $(TOP_BUILD)/4_place.png

# Constraints and taps on the placed top, every mode and corner
top-early: $(TOP_BUILD)/4_place.odb
	$(SIGNOFF) run signoff/$(TOP_DESIGN).toml --early $<

top-clean:
	rm -rf $(TOP_BUILD)/[0-9]_* $(TOP_BUILD)/4_place.png $(TOP_LOGS)
