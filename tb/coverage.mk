# ============================================================================
# coverage.mk : line and branch coverage of the RTL
# ============================================================================

PYTHON   ?= python3
COV_JOBS ?= 3
COV_CPUS ?= 0-2
COV_WORK ?= build/cov
COV_MIN  ?= 90

.PHONY: coverage

coverage:
	$(PYTHON) scripts/coverage.py --work $(COV_WORK) -j $(COV_JOBS) --cpus $(COV_CPUS) --min $(COV_MIN)
