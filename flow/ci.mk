# ============================================================================
# ci.mk -- continuous integration target
# ============================================================================

PYTHON ?= python3
CI_OUT ?= build/signoff_runs

# ----------------------------------------------------------------------------
# Reference model
# ----------------------------------------------------------------------------

.PHONY: ci-model
ci-model:
	$(PYTHON) model/rae_lane.py --selftest
	$(PYTHON) model/rae_engine.py --selftest

# ----------------------------------------------------------------------------
# Design, testbench and mutants
# ----------------------------------------------------------------------------

# Each run gets its own folder, because a run empties the one it writes.
.PHONY: ci-function
ci-function:
	signoff run signoff/rae_corr.toml --only lock,design,bench,coverage,mutants \
	    --out $(CI_OUT)/ci_rae_corr_function
	signoff run signoff/rae_top.toml --only lock,design,bench,coverage,mutants \
	    --out $(CI_OUT)/ci_rae_top_function

# ----------------------------------------------------------------------------
# Test command
# ----------------------------------------------------------------------------

.PHONY: ci
ci: ci-model ci-function ci-flow check-rules-corr
