# ============================================================================
# common.mk : tools, platform and content stamps shared by all levels
# ============================================================================

# ---------------------------------------------------------------------------
# Tools and platform
# ---------------------------------------------------------------------------
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS      ?= 4
YOSYS        ?= yosys
OPENROAD     ?= openroad
PYTHON       ?= python3
SIGNOFF      ?= signoff
STAMP        := scripts/stamp.sh

export FLOW_HOME PLATFORM_DIR THREADS
export TMPDIR ?= /tmp

# Tool versions join every stamp, so a new tool rebuilds the stage.
YOSYS_VERSION    := $(shell $(YOSYS) -V 2>/dev/null)
OPENROAD_VERSION := $(shell $(OPENROAD) -version 2>/dev/null)

COMMON_TCL := flow/common/platform.tcl flow/common/openroad.tcl

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------
# $(eval $(call content_stamp,STAMP,INPUTS,TEXT)) writes a rule for STAMP,
# a hash over INPUTS and TEXT that changes only with their content. A stage
# that depends on the stamp alone is redone when its inputs change, never
# for a newer date. Inputs that are make targets are brought up to date first.
.PHONY: FORCE
FORCE:

define content_stamp
$(1): $(2) FORCE
	@$(STAMP) $(1) --text '$(3)' $(2)
endef

# $(call run_logged,LOG,COMMAND) runs a tool with its output in LOG, shows
# the end of the log on failure and appends the run time.
define run_logged
@mkdir -p $(dir $(1))
@echo "run  $(2)  > $(1)"
@start=$$(date +%s); \
  if ! $(2) > $(1) 2>&1; then tail -n 40 $(1); echo "failed: see $(1)"; exit 1; fi; \
  echo "elapsed_s $$(( $$(date +%s) - start ))" | tee -a $(1)
endef
