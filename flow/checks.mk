# ============================================================================
# checks.mk : scan, reset and Vt checks outside sign-off
# ============================================================================

BUILD         ?= build/cmd
PYTHON        ?= python3
CHECK_CPUS    ?= 0-2
CHECK_WORK    ?= $(BUILD)/checks

SCAN_DESIGN   ?= $(BUILD)/3_place.odb
SCAN_CHAINS   ?= $(BUILD)/reports/4_1_scan_chains.txt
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

# ----------------------------------------------------------------------------
# Own checks on the final layout
# ----------------------------------------------------------------------------

FINAL_DESIGN  ?= $(BUILD)/6_final.odb
FINAL_SPEF    ?= $(BUILD)/6_final.spef
# The ECO stage may move chain ends (flow/eco_chains.tcl) and writes the routed block's chain table;
# the ECO revision's rounds keep the base's chains.
FINAL_CHAINS  ?= $(BUILD)/reports/5_3_scan_chains.txt
OWN_CHECKS    := check-scan check-xreset check-vt check-idle check-floorplan

.PHONY: own-checks check-idle check-floorplan

own-checks: $(FINAL_DESIGN)
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "=== $$check"; \
	  $(MAKE) --no-print-directory $$check SCAN_DESIGN=$(FINAL_DESIGN) SCAN_CHAINS=$(FINAL_CHAINS) XRESET_DESIGN=$(FINAL_DESIGN) \
	    VT_DESIGN=$(FINAL_DESIGN) IDLE_DESIGN=$(FINAL_DESIGN) IDLE_SPEF=$(FINAL_SPEF) || failed="$$failed $$check"; \
	done; \
	echo "clock-pin slew: the SDC sets no set_max_transition -clock_path, so sign-off's clocks check alone judges it"; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks: $(words $(OWN_CHECKS)) of $(words $(OWN_CHECKS)) pass"

check-floorplan:
	$(PYTHON) scripts/check_floorplan.py $(BUILD)

IDLE_DESIGN   ?= $(BUILD)/3_place.odb
IDLE_SPEF     ?=
IDLE_PERIOD   ?= 877.0

check-idle:
	CHECK_CPUS=$(CHECK_CPUS) $(PYTHON) scripts/idle_power.py $(IDLE_DESIGN) $(if $(IDLE_SPEF),--spef $(IDLE_SPEF)) \
	  --period-ps $(IDLE_PERIOD) --work $(CHECK_WORK)/idle_power
