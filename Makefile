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
-include model/model.mk
