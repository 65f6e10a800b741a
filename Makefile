# ============================================================================
# Makefile : Sternway-RDU build flow
# ============================================================================

SHELL       := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

.PHONY: all
all: slice

include flow/common/common.mk
include flow/slice/slice.mk
-include flow/top/top.mk
-include flow/handoff/handoff.mk
-include model/model.mk
-include scripts/checks.mk
-include scripts/reports.mk

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------
# Function checks of both levels, the slice flow through placement with its
# floorplan check and early sign-off, the top's early sign-off on its
# synthesized netlist, the four-state reset check, the latency monitors and
# the beat rate of one-lane and two-lane builds of the top.
.PHONY: ci ci-function-slice ci-function-top ci-flow ci-xcheck ci-top-early ci-latency ci-lanes ci-guards

# The parts are independent and run side by side; the flow part runs its
# slice placement before the top's early check, which reads it.
ci:
	$(MAKE) --no-print-directory -j6 ci-function-slice ci-function-top ci-flow ci-xcheck ci-latency ci-lanes ci-guards

ci-function-slice:
	$(SIGNOFF) run signoff/rdu_slice.toml --only lock,design,bench,coverage,mutants \
	  --out build/signoff/ci-rdu_slice

ci-function-top:
	$(SIGNOFF) run signoff/sternway_rdu.toml --only lock,design,bench,coverage,mutants \
	  --out build/signoff/ci-sternway_rdu

ci-flow:
	$(MAKE) --no-print-directory slice-ci
	$(MAKE) --no-print-directory ci-top-early

# CI places only the slice, so the top is synthesized on the placed slice's
# views and judged early on its netlist.
ci-top-early:
	$(MAKE) --no-print-directory top-synth $(foreach corner,SS TT FF,$(SLICE_BUILD)/rdu_slice_$(corner).lib) \
	  SLICE_VIEW_SOURCE=$(SLICE_BUILD)/4_place.odb
	$(SIGNOFF) run signoff/sternway_rdu.toml --early $(TOP_BUILD)/1_synth.v \
	  --out build/signoff/ci-sternway_rdu.early

ci-xcheck:
	scripts/xcheck.sh

# Receive-to-write and slice-to-slice latencies on every run of the top
# bench, measured inside the slices, which sign-off's bench may not reach.
ci-latency:
	tb/run_latency.sh

# Sign-off builds the top with its default LANES only, so the one-lane rate
# is checked here on a build of its own, with two lanes as the control.
ci-lanes:
	tb/run_lanes.sh

# The ECO stages' report readers (the timing ECO, the threshold-voltage ECO)
# must stop on a timing or slew report that they cannot read, or that
# lists no path while setup misses (stand-ins for the timer); the
# last-violation ECO's parasitic filter must stop on a SPEF line that it
# cannot read.
ci-guards:
	tclsh tests/cases/eco_guard_fault.tcl
	tclsh tests/cases/eco_guard_fault.tcl fix
	tclsh tests/cases/vt_guard_fault.tcl
	python3 tests/cases/spef_current_fault.py

# ---------------------------------------------------------------------------
# Pictures for the documents
# ---------------------------------------------------------------------------
# The README shows the latest top picture that the flow has drawn, reduced.
# It is taken as built, so this target never starts a flow run.
DOC_TOP_PICTURE ?= $(TOP_BUILD)/4_place.png

.PHONY: doc-images
DOC_SLICE_PICTURE ?= $(SLICE_BUILD)/rdu_slice.png

doc-images:
	test -f $(DOC_TOP_PICTURE)
	test -f $(DOC_SLICE_PICTURE)
	mkdir -p doc/images
	convert $(DOC_TOP_PICTURE) -resize 800x -colors 64 PNG8:doc/images/sternway_rdu.png
	convert $(DOC_SLICE_PICTURE) -resize 600x -colors 64 PNG8:doc/images/rdu_slice.png

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------
# Every level from RTL to GDS, then the sign-off command on each level and
# the project's own scripts. The slice is judged whole before the top, which
# takes the slice's run as its hardened block. The own checks and the timing
# and IR summaries of scripts/reports.mk read the final databases without
# depending on them, so they start only once both levels and their sign-off
# runs are done; the reports are written even when an own check fails. It
# takes hours.
.PHONY: signoff signoff-slice signoff-top signoff-ir

signoff: signoff-slice signoff-top signoff-ir
	status=0; \
	  $(MAKE) --no-print-directory own-checks || status=1; \
	  $(MAKE) --no-print-directory reports || status=1; \
	  exit $$status

signoff-slice: slice
	$(SIGNOFF) run signoff/rdu_slice.toml

signoff-top: top top-sources signoff-slice
	$(SIGNOFF) run signoff/sternway_rdu.toml

# Static drop at the functional and the shift load, each at the slow and the
# fast corner, on both levels. Every variant runs even after one fails.
IR_VARIANTS := $(basename $(notdir $(wildcard signoff/ir/*.toml)))

signoff-ir: signoff-slice signoff-top
	status=0; \
	  for variant in $(IR_VARIANTS); do \
	    $(SIGNOFF) run signoff/ir/$$variant.toml --only power,ir \
	      --out build/signoff/ir-$$variant || status=1; \
	  done; \
	  exit $$status
