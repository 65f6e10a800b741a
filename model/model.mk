# ============================================================================
# model.mk : reference model, test vectors and Murphi models
# ============================================================================

MODEL_BUILD   := build/model
MODEL_NAMES   := ordering accumulate
MODEL_VECTORS := fp32_add_vectors.hex tree_vectors.hex
MODEL_MUTANTS := ordering:1 ordering:2 ordering:3 accumulate:1 accumulate:2 accumulate:3

PYTHON        ?= python3
RUMUR         ?= rumur
MODEL_CC      ?= gcc
MODEL_CFLAGS  := -std=gnu11 -O2 -mcx16
MODEL_THREADS ?= 2
MODEL_TIMEOUT := 300

.PHONY: model model-checks model-selftest model-vectors model-vectors-check \
        model-mutants $(MODEL_NAMES:%=model-%)

# Each verifier runs on MODEL_THREADS cores, so the steps run one at a time
# even under make -j.
model:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j1 model-checks

model-checks: model-selftest model-vectors-check $(MODEL_NAMES:%=model-%) model-mutants

# ---------------------------------------------------------------------------
# Reference model
# ---------------------------------------------------------------------------

model-selftest:
	$(PYTHON) model/rdu_ref.py --self-test

model-vectors:
	$(PYTHON) model/gen_vectors.py --out-dir tests/cases

model-vectors-check:
	@mkdir -p $(MODEL_BUILD)/vectors
	@$(PYTHON) model/gen_vectors.py --out-dir $(MODEL_BUILD)/vectors > /dev/null
	@for name in $(MODEL_VECTORS); do \
	  if ! cmp -s tests/cases/$$name $(MODEL_BUILD)/vectors/$$name; then \
	    echo "model: tests/cases/$$name is not current, run make model-vectors"; \
	    exit 1; \
	  fi; \
	  echo "model: tests/cases/$$name is current"; \
	done

# ---------------------------------------------------------------------------
# Murphi models
# ---------------------------------------------------------------------------

$(MODEL_BUILD)/%.c: model/%.m
	@mkdir -p $(@D)
	@command -v $(RUMUR) > /dev/null || apt-get install -y rumur || { echo "model: $(RUMUR) not found and the rumur package did not install"; exit 1; }
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_NAMES:%=$(MODEL_BUILD)/%): %: %.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# A verifier passes only with exit status 0 and its own closing line.
$(MODEL_NAMES:%=model-%): model-%: $(MODEL_BUILD)/%
	@if timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1 \
	    && grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  echo "model $*: pass, $$(grep -E 'states, .* rules fired' $(MODEL_BUILD)/$*.log | sed 's/^[[:space:]]*//')"; \
	else \
	  tail -40 $(MODEL_BUILD)/$*.log; \
	  echo "model $*: FAIL, see $(MODEL_BUILD)/$*.log"; \
	  exit 1; \
	fi

# ---------------------------------------------------------------------------
# Known-bad variants, each must be caught
# ---------------------------------------------------------------------------

model-mutants:
	@mkdir -p $(MODEL_BUILD)/mutant
	@if $(PYTHON) model/rdu_ref.py --self-test --count 20000 --rounding truncate \
	    > $(MODEL_BUILD)/mutant/selftest_truncate.log 2>&1; then \
	  echo "model mutant selftest truncate: not detected"; exit 1; \
	fi; \
	echo "model mutant selftest truncate: detected, $$(grep -E 'passed, .* failed' $(MODEL_BUILD)/mutant/selftest_truncate.log)"
	@command -v $(RUMUR) > /dev/null || apt-get install -y rumur || { echo "model: $(RUMUR) not found and the rumur package did not install"; exit 1; }
	@set -e; for spec in $(MODEL_MUTANTS); do \
	  name=$${spec%:*}; number=$${spec#*:}; base=$(MODEL_BUILD)/mutant/$${name}_$$number; \
	  sed "s/^\(  MUTANT *: \)0;/\1$$number;/" model/$$name.m > $$base.m; \
	  grep -q "^  MUTANT *: $$number;" $$base.m; \
	  $(RUMUR) --quiet --threads $(MODEL_THREADS) --output $$base.c $$base.m; \
	  $(MODEL_CC) $(MODEL_CFLAGS) -o $$base $$base.c -lpthread; \
	  status=0; timeout $(MODEL_TIMEOUT) $$base > $$base.log 2>&1 || status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -q 'error(s) found' $$base.log; then \
	    echo "model mutant $$name $$number: not detected (status $$status)"; exit 1; \
	  fi; \
	  echo "model mutant $$name $$number: detected, $$(grep -m1 -E 'Assertion failed|deadlock|out-of-range' $$base.log | sed 's/^[[:space:]]*//; s/^.*: //')"; \
	done
