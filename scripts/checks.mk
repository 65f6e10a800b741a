# ============================================================================
# checks.mk : project checks that sign-off does not make
# ============================================================================

# Final views of each level. The checks build nothing: a missing view
# fails its check as one that cannot run.
CHECK_SLICE_ODB     ?= build/slice/7_final.odb
CHECK_SLICE_NETLIST ?= build/slice/rdu_slice.v
CHECK_SLICE_SPEF    ?= build/slice/rdu_slice_{corner}.spef
CHECK_TOP_ODB       ?= build/top/8_final.odb
CHECK_TOP_NETLIST   ?= build/top/8_final.v
CHECK_TOP_SPEF      ?= build/top/8_final.spef

CHECK_FLAT_VIEWS := --slice-netlist $(CHECK_SLICE_NETLIST) --slice-spef '$(CHECK_SLICE_SPEF)' \
  --top-netlist $(CHECK_TOP_NETLIST) --top-spef '$(CHECK_TOP_SPEF)'

# $(call check_levels,SCRIPT) runs an OpenROAD check on the slice and the
# top, and fails after both when either fails.
define check_levels
status=0; \
  LEVEL=slice ODB=$(CHECK_SLICE_ODB) $(OPENROAD) -no_init -exit $(1) || status=1; \
  LEVEL=top ODB=$(CHECK_TOP_ODB) $(OPENROAD) -no_init -exit $(1) || status=1; \
  exit $$status
endef

.PHONY: own-checks check-scan-shift check-flat-timing check-clock-skew check-vt-share \
        check-hold-buffers check-channels

# ---------------------------------------------------------------------------
# Scan shift through every chain
# ---------------------------------------------------------------------------
check-scan-shift:
	status=0; \
	  $(PYTHON) scripts/scan_shift_sim.py slice --slice-netlist $(CHECK_SLICE_NETLIST) || status=1; \
	  $(PYTHON) scripts/scan_shift_sim.py top --slice-netlist $(CHECK_SLICE_NETLIST) \
	    --top-netlist $(CHECK_TOP_NETLIST) || status=1; \
	  exit $$status

# ---------------------------------------------------------------------------
# Flat timing and skew through the hierarchy
# ---------------------------------------------------------------------------
check-flat-timing:
	$(PYTHON) scripts/flat_timing.py top $(CHECK_FLAT_VIEWS)

check-clock-skew:
	$(PYTHON) scripts/clock_skew.py top $(CHECK_FLAT_VIEWS)

# ---------------------------------------------------------------------------
# Cell mix and layout
# ---------------------------------------------------------------------------
check-vt-share:
	$(call check_levels,scripts/vt_share.tcl)

check-hold-buffers:
	$(call check_levels,scripts/hold_buffers.tcl)

check-channels:
	SLICE_ODB=$(CHECK_SLICE_ODB) TOP_ODB=$(CHECK_TOP_ODB) $(OPENROAD) -no_init -exit scripts/channels.tcl

# ---------------------------------------------------------------------------
# All of them
# ---------------------------------------------------------------------------
# Every check runs even after one fails, and the target fails at the end.
own-checks:
	status=0; \
	  for check in scan-shift flat-timing clock-skew vt-share hold-buffers channels; do \
	    $(MAKE) --no-print-directory check-$$check || status=1; \
	  done; \
	  exit $$status
