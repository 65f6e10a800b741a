# ============================================================================
# reports.mk : timing summaries per mode and corner, IR summaries per load
# ============================================================================
# Figures from the final databases of both levels and from the IR variants
# of sign-off. The targets build no level: a missing database or sign-off
# folder fails its report, as a report that cannot be written.

REPORT_DIR         ?= build/reports
REPORT_SLICE_ODB   ?= build/slice/7_final.odb
REPORT_SLICE_SPEF  ?= build/slice/7_final.spef
REPORT_TOP_ODB     ?= build/top/8_final.odb
REPORT_TOP_SPEF    ?= build/top/8_final.spef
REPORT_SLICE_VIEWS ?= build/slice/rdu_slice_{corner}.lib
REPORT_MODES       := func shift capture scan_enable
REPORT_CORNERS     := SS TT FF
REPORT_LEVELS      := slice top

REPORT_TIMING := $(foreach level,$(REPORT_LEVELS),$(foreach mode,$(REPORT_MODES), \
  $(foreach corner,$(REPORT_CORNERS),$(REPORT_DIR)/timing_$(level)_$(mode)_$(corner).rpt)))

.PHONY: reports timing-reports ir-reports report-always
reports: timing-reports ir-reports

timing-reports: $(REPORT_TIMING)
	$(PYTHON) scripts/timing_table.py $(REPORT_TIMING) > $(REPORT_DIR)/timing_summary.txt
	@cat $(REPORT_DIR)/timing_summary.txt

# One OpenROAD session for each level, mode and corner. Redone on each call,
# since the databases it reads are not its prerequisites.
# The mode name may hold an underscore itself (scan_enable).
report_words  = $(subst _, ,$(1))
report_level  = $(firstword $(call report_words,$(1)))
report_corner = $(lastword $(call report_words,$(1)))
report_mode   = $(patsubst $(call report_level,$(1))_%_$(call report_corner,$(1)),%,$(1))
report_slice  = $(filter slice,$(call report_level,$(1)))

$(REPORT_DIR)/timing_%.rpt: report-always
	$(call run_logged,$(REPORT_DIR)/logs/timing_$*.log, \
	  LEVEL=$(call report_level,$*) MODE=$(call report_mode,$*) CORNER=$(call report_corner,$*) \
	  OUT=$@ DESIGN=$(if $(call report_slice,$*),$(SLICE_DESIGN),$(TOP_DESIGN)) BUILD_DIR=$(REPORT_DIR) \
	  ODB=$(if $(call report_slice,$*),$(REPORT_SLICE_ODB),$(REPORT_TOP_ODB)) \
	  SPEF=$(if $(call report_slice,$*),$(REPORT_SLICE_SPEF),$(REPORT_TOP_SPEF)) \
	  SLICE_LIB_CORNER=$(subst {corner},$(call report_corner,$*),$(REPORT_SLICE_VIEWS)) \
	  $(OPENROAD) -no_init -exit scripts/timing_summary.tcl)

report-always:

# The worst drop of each rail and its place, for each IR variant of sign-off
# (functional and shift load, SS and FF), as sign-off's report gives them.
ir-reports:
	@mkdir -p $(REPORT_DIR)
	$(PYTHON) scripts/ir_summary.py $(foreach variant,$(IR_VARIANTS),build/signoff/ir-$(variant)) \
	  > $(REPORT_DIR)/ir_summary.txt
	@cat $(REPORT_DIR)/ir_summary.txt
