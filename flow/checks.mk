# ============================================================================
# checks.mk : scan, reset and Vt checks outside sign-off
# ============================================================================

BUILD         ?= build/cmd
PYTHON        ?= python3
CHECK_CPUS    ?= 0-2
CHECK_WORK    ?= $(BUILD)/checks

SCAN_DESIGN   ?= $(BUILD)/3_place.odb
SCAN_CHAINS   ?= $(BUILD)/reports/3_3_scan_chains.txt
XRESET_DESIGN ?= $(BUILD)/3_place.odb
VT_DESIGN     ?= $(BUILD)/3_place.odb

.PHONY: check-scan check-xreset check-vt

check-scan:
	CHECK_CPUS=$(CHECK_CPUS) $(PYTHON) scripts/scan_shift.py $(SCAN_DESIGN) --chains $(SCAN_CHAINS) \
	  --work $(CHECK_WORK)/scan_shift

check-xreset:
	CHECK_CPUS=$(CHECK_CPUS) $(PYTHON) scripts/reset_xcheck.py $(XRESET_DESIGN) --work $(CHECK_WORK)/reset_xcheck

check-vt:
	$(PYTHON) scripts/vt_share.py $(VT_DESIGN)
