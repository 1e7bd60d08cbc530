# ============================================================================
# Makefile : Droitwich-CMD implementation flow
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -ec

THREADS     ?= 8
CORES       := $(shell t=$(THREADS); [ $$t -gt 8 ] && t=8; echo $$t)
CPUS        := 0-$(shell echo $$(($(CORES) - 1)))

BUILD       := build/cmd
STAMPS      := $(BUILD)/stamps
LOGS        := $(BUILD)/logs
FLOW_ENV    := BUILD_DIR=$(abspath $(BUILD)) THREADS=$(CORES) TMPDIR=/tmp
OPENROAD    := $(FLOW_ENV) taskset -c $(CPUS) openroad -no_init -no_splash -exit
YOSYS       := $(FLOW_ENV) taskset -c $(CPUS) yosys -c
ROUTE_CPUS  ?= 0-7
ROUTER      := $(FLOW_ENV) taskset -c $(ROUTE_CPUS) openroad -no_init -no_splash -exit

RTL         := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL)),)
RTL         := $(sort $(wildcard rtl/*.sv))
endif
COMMON      := flow/common.tcl flow/settings/design.tcl
SDC         := constraints/cmd_func.sdc constraints/cmd_shift.sdc

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: all synth floorplan place outline macros pins pdn ir_floorplan taps global_place scan resize congestion tree cts grt route eco final gds signoff clean FORCE

all: place

synth:        $(BUILD)/1_synth.v
outline:      $(BUILD)/2_1_floorplan.odb
macros:       $(BUILD)/2_2_macros.odb
pins:         $(BUILD)/2_3_pins.odb
pdn:          $(BUILD)/2_4_pdn.odb
ir_floorplan: $(BUILD)/reports/2_5_ir_floorplan.txt
floorplan:    pdn ir_floorplan
taps:         $(BUILD)/3_1_taps.odb
global_place: $(BUILD)/3_2_place_gp.odb
scan:         $(BUILD)/3_3_scan.odb
resize:       $(BUILD)/3_4_resize.odb
place:        $(BUILD)/3_place.odb ir_floorplan
congestion:   $(BUILD)/reports/3_5_congestion.txt
tree:         $(BUILD)/4_1_tree.odb
cts:          $(BUILD)/4_cts.odb
grt:          $(BUILD)/5_1_grt.odb
route:        $(BUILD)/5_2_route.odb
eco:          $(BUILD)/5_3_eco.odb
final:        $(BUILD)/6_final.odb
gds:          $(BUILD)/6_final.gds

clean:
	rm -rf $(BUILD)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp holds the hash of a stage's inputs and of the stamp before it. It is rewritten only
# when that hash changes, so a stage reruns on a change of content and never on a new date.
define stamp
	@mkdir -p $(STAMPS)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(basename $(@F)) changed"; fi
endef

# Runs a stage with its log and its time, and shows the log's end when it fails.
define run
	@mkdir -p $(LOGS)
	@echo "=== $(1)"
	@start=$$(date +%s); status=0; $(2) > $(LOGS)/$(1).log 2>&1 || status=$$?; \
	  echo "$(1) $$(( $$(date +%s) - start )) s exit $$status" | tee -a $(LOGS)/times.txt; \
	  if [ $$status -ne 0 ]; then tail -30 $(LOGS)/$(1).log; exit $$status; fi
endef

$(STAMPS)/synth.sha: $(RTL) flow/synth.tcl flow/settings/design.tcl flow/settings/synth.tcl FORCE
	$(stamp)
$(STAMPS)/floorplan.sha: $(STAMPS)/synth.sha flow/floorplan.tcl flow/settings/floorplan.tcl $(COMMON) $(SDC) FORCE
	$(stamp)
$(STAMPS)/macros.sha: $(STAMPS)/floorplan.sha flow/macros.tcl flow/settings/macros.tcl $(COMMON) FORCE
	$(stamp)
$(STAMPS)/pins.sha: $(STAMPS)/macros.sha flow/pins.tcl flow/settings/pins.tcl $(COMMON) FORCE
	$(stamp)
$(STAMPS)/pdn.sha: $(STAMPS)/pins.sha flow/pdn.tcl flow/settings/pdn.tcl $(COMMON) FORCE
	$(stamp)
$(STAMPS)/ir_floorplan.sha: $(STAMPS)/pdn.sha flow/ir_floorplan.tcl flow/settings/pdn.tcl $(COMMON) FORCE
	$(stamp)
$(STAMPS)/taps.sha: $(STAMPS)/pdn.sha flow/taps.tcl flow/settings/place.tcl flow/settings/macros.tcl $(COMMON) FORCE
	$(stamp)
$(STAMPS)/place.sha: $(STAMPS)/taps.sha flow/place.tcl flow/settings/place.tcl $(COMMON) FORCE
	$(stamp)
$(STAMPS)/scan.sha: $(STAMPS)/place.sha flow/scan.tcl flow/settings/scan.tcl $(COMMON) FORCE
	$(stamp)
$(STAMPS)/resize.sha: $(STAMPS)/scan.sha flow/resize.tcl flow/image.tcl flow/image.py flow/settings/resize.tcl $(COMMON) FORCE
	$(stamp)
$(STAMPS)/congestion.sha: $(STAMPS)/resize.sha flow/congestion.tcl $(COMMON) FORCE
	$(stamp)
$(STAMPS)/tree.sha: $(STAMPS)/resize.sha flow/cts.tcl flow/port_balance.tcl flow/tree_report.tcl flow/scan_order.tcl flow/settings/cts.tcl flow/settings/route.tcl $(COMMON) FORCE
	$(stamp)
$(STAMPS)/cts.sha: $(STAMPS)/tree.sha flow/cts_repair.tcl flow/settings/cts.tcl $(COMMON) $(SDC) FORCE
	$(stamp)
$(STAMPS)/grt_repair.sha: $(STAMPS)/cts.sha flow/grt.tcl flow/settings/route.tcl $(COMMON) FORCE
	$(stamp)
$(STAMPS)/grt.sha: $(STAMPS)/grt_repair.sha flow/grt_final.tcl flow/settings/route.tcl $(COMMON) FORCE
	$(stamp)
$(STAMPS)/route.sha: $(STAMPS)/grt.sha flow/route.tcl $(COMMON) FORCE
	$(stamp)
# ECO=0 passes the routed database through the ECO stage unchanged. The choice is a stamp input, so
# changing it reruns the stage.
ECO         ?= 1
$(STAMPS)/eco_mode: FORCE
	@mkdir -p $(STAMPS)
	@echo "ECO=$(ECO)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(STAMPS)/eco.sha: $(STAMPS)/route.sha $(STAMPS)/eco_mode flow/eco.tcl flow/eco_ports.sh flow/eco_ports.tcl flow/eco_ports_choose.tcl flow/eco_chains.tcl flow/settings/eco_ports.tcl flow/routed.tcl flow/eco_dr.tcl flow/eco_dr.sh flow/settings/eco_dr_pins.txt flow/extract.tcl flow/netnames.tcl flow/settings/eco.tcl flow/settings/route.tcl $(COMMON) $(SDC) FORCE
	$(stamp)
$(STAMPS)/final.sha: $(STAMPS)/eco.sha flow/fill.tcl flow/routed.tcl flow/netnames.tcl $(COMMON) FORCE
	$(stamp)
$(STAMPS)/gds.sha: $(STAMPS)/final.sha flow/gds.py FORCE
	$(stamp)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(BUILD)/1_synth.v: $(STAMPS)/synth.sha
	$(call run,1_synth,RTL_FILES="$(abspath $(RTL))" $(YOSYS) flow/synth.tcl)

$(BUILD)/2_1_floorplan.odb: $(STAMPS)/floorplan.sha | $(BUILD)/1_synth.v
	$(call run,2_1_floorplan,$(OPENROAD) flow/floorplan.tcl)

$(BUILD)/2_2_macros.odb: $(STAMPS)/macros.sha | $(BUILD)/2_1_floorplan.odb
	$(call run,2_2_macros,$(OPENROAD) flow/macros.tcl)

$(BUILD)/2_3_pins.odb: $(STAMPS)/pins.sha | $(BUILD)/2_2_macros.odb
	$(call run,2_3_pins,$(OPENROAD) flow/pins.tcl)

$(BUILD)/2_4_pdn.odb: $(STAMPS)/pdn.sha | $(BUILD)/2_3_pins.odb
	$(call run,2_4_pdn,$(OPENROAD) flow/pdn.tcl)

$(BUILD)/reports/2_5_ir_floorplan.txt: $(STAMPS)/ir_floorplan.sha | $(BUILD)/2_4_pdn.odb
	$(call run,2_5_ir_floorplan,$(OPENROAD) flow/ir_floorplan.tcl)

$(BUILD)/3_1_taps.odb: $(STAMPS)/taps.sha | $(BUILD)/2_4_pdn.odb
	$(call run,3_1_taps,$(OPENROAD) flow/taps.tcl)

$(BUILD)/3_2_place_gp.odb: $(STAMPS)/place.sha | $(BUILD)/3_1_taps.odb
	$(call run,3_2_place_gp,$(OPENROAD) flow/place.tcl)

$(BUILD)/3_3_scan.odb: $(STAMPS)/scan.sha | $(BUILD)/3_2_place_gp.odb
	$(call run,3_3_scan,$(OPENROAD) flow/scan.tcl)

$(BUILD)/3_4_resize.odb: $(STAMPS)/resize.sha | $(BUILD)/3_3_scan.odb
	$(call run,3_4_resize,$(OPENROAD) flow/resize.tcl)
	$(call run,3_4_image,($(OPENROAD) flow/image.tcl && $(FLOW_ENV) $(PYTHON_EXE) flow/image.py))

$(BUILD)/3_place.odb: $(BUILD)/3_4_resize.odb
	cp $< $@

$(BUILD)/reports/3_5_congestion.txt: $(STAMPS)/congestion.sha | $(BUILD)/3_4_resize.odb
	$(call run,3_5_congestion,$(OPENROAD) flow/congestion.tcl)

$(BUILD)/4_1_tree.odb: $(STAMPS)/tree.sha | $(BUILD)/3_place.odb
	$(call run,4_1_tree,$(OPENROAD) flow/cts.tcl)

$(BUILD)/4_cts.odb: $(STAMPS)/cts.sha | $(BUILD)/4_1_tree.odb
	$(call run,4_cts,$(OPENROAD) flow/cts_repair.tcl)

$(BUILD)/5_1_repair.odb: $(STAMPS)/grt_repair.sha | $(BUILD)/4_cts.odb
	$(call run,5_1_repair,$(OPENROAD) flow/grt.tcl)

$(BUILD)/5_1_grt.odb: $(STAMPS)/grt.sha | $(BUILD)/5_1_repair.odb
	$(call run,5_1_grt,$(OPENROAD) flow/grt_final.tcl)

$(BUILD)/5_2_route.odb: $(STAMPS)/route.sha | $(BUILD)/5_1_grt.odb
	$(call run,5_2_route,$(ROUTER) flow/route.tcl)

$(BUILD)/5_3_eco.odb: $(STAMPS)/eco.sha | $(BUILD)/5_2_route.odb
ifeq ($(ECO),0)
	@echo "=== 5_3_eco passed through (ECO=0)"
	cp $(BUILD)/5_2_route.odb $@
	cp $(BUILD)/reports/4_1_scan_chains.txt $(BUILD)/reports/5_3_scan_chains.txt
else
	$(call run,5_3_eco_spef,EXTRACT_FROM=5_2_route EXTRACT_SAVE=5_3_eco_named EXTRACT_SPEF=5_3_routed $(ROUTER) flow/extract.tcl)
	$(call run,5_3_eco_ports,$(FLOW_ENV) flow/eco_ports.sh env $(ROUTER))
	$(call run,5_3_eco,$(ROUTER) flow/eco.tcl)
	$(call run,5_3_eco_dr,flow/eco_dr.sh $(LOGS)/5_3_eco_dr_attempt 5_3_eco env $(ROUTER) flow/eco_dr.tcl)
endif

$(BUILD)/6_final.odb: $(STAMPS)/final.sha | $(BUILD)/5_3_eco.odb
	$(call run,6_final,$(OPENROAD) flow/fill.tcl)
	$(call run,6_image,$(FLOW_ENV) $(PYTHON_EXE) flow/image.py 6_final.def 6_final.png)

$(BUILD)/6_final.gds: $(STAMPS)/gds.sha | $(BUILD)/6_final.odb
	$(call run,6_gds,$(FLOW_ENV) $(PYTHON_EXE) flow/gds.py)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Both revisions: the base to GDS, then its sign-off, own checks and views on cores 8 to 14 while
# the ECO revision's rounds run on the routed base on cores 0 to 7 (make -j2, so that a round's timing
# runs beside the next round's moves). Sign-off's equiv check of each round's database, then the ECO
# revision's own checks and views, run on cores 0 to 7 beside the end of the base's part, and the
# ECO revision's sign-off on every core once the base's part is done. Every check runs, so that one
# failure does not hide the next; a failed ECO round stops only the ECO revision's part.
# SIGNOFF_FLAGS gives both runs the release bars, so that the record check compares the rebuilt
# figures with runs/signoff.csv; `make signoff SIGNOFF_FLAGS=` runs them without, and
# `make signoff SIGNOFF_FLAGS=--record` writes the record on a development build. The sign-off tool
# refuses --record together with --release. ECO_SIGNOFF_FLAGS sets the ECO revision's run alone, so
# that one build can give the base its release run while the ECO revision's record is written
# (`make signoff ECO_SIGNOFF_FLAGS=--record`), where only the base's record is of the same RTL.
SIGNOFF_FLAGS    ?= --release
ECO_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
SIGNOFF_CPUS     ?= 8-14
SIGNOFF_JOBS     ?= 7
ECO_SIGNOFF_JOBS ?= 14

signoff: $(BUILD)/6_final.gds
	@mkdir -p $(LOGS); status=0; start=$$(date +%s); \
	{ base=0; \
	  taskset -c $(SIGNOFF_CPUS) signoff run signoff/cmd.toml $(SIGNOFF_FLAGS) --out build/signoff/cmd -j $(SIGNOFF_JOBS) > $(LOGS)/signoff_cmd.log 2>&1 || base=1; \
	  $(MAKE) --no-print-directory own-checks CHECK_CPUS=$(SIGNOFF_CPUS) >> $(LOGS)/signoff_cmd.log 2>&1 || base=1; \
	  $(MAKE) --no-print-directory -j2 views-reports CPUS=$(SIGNOFF_CPUS) >> $(LOGS)/signoff_cmd.log 2>&1 || base=1; \
	  echo "base sign-off, checks and views $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/times.txt; \
	  exit $$base; } & base_job=$$!; \
	eco=0; $(MAKE) --no-print-directory -j2 eco_gds eco_timing || eco=1; \
	echo "ECO rounds and GDS $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/times.txt; \
	if [ $$eco -eq 0 ]; then \
	  mkdir -p $(ECO_LOGS); \
	  { checks=0; $(MAKE) --no-print-directory eco_rounds_equiv || checks=1; \
	    $(MAKE) --no-print-directory eco_own_checks CHECK_CPUS=$(CPUS) || checks=1; \
	    $(MAKE) --no-print-directory -j2 eco_views || checks=1; \
	    exit $$checks; } > $(ECO_LOGS)/signoff_checks.log 2>&1 & eco_checks_job=$$!; \
	fi; \
	wait $$base_job || status=1; tail -3 $(LOGS)/signoff_cmd.log; \
	if [ $$eco -eq 0 ]; then \
	  signoff run signoff/cmd_eco.toml $(ECO_SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_OUT) -j $(ECO_SIGNOFF_JOBS) 2>&1 | tee $(ECO_LOGS)/signoff_cmd_eco.log || status=1; \
	  wait $$eco_checks_job || status=1; tail -3 $(ECO_LOGS)/signoff_checks.log; \
	  $(MAKE) --no-print-directory eco_views_reports || status=1; \
	else status=1; fi; \
	echo "make signoff after GDS $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/times.txt; \
	exit $$status

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

# views.mk first: eco.mk's view targets expand its corner list when they are read
include flow/checks.mk
include flow/views.mk
include flow/eco.mk
include tb/coverage.mk
