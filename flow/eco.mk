# ============================================================================
# eco.mk : timing ECO rounds of the raised clock on the routed base
# ============================================================================

# Each round restarts from the database of the round before it. Round 1 starts from a copy of the
# routed base, which is never rebuilt from here: a changed base only reruns the rounds.
ECO_BUILD    = build/cmd_eco
ECO_STAMPS   = $(ECO_BUILD)/stamps
ECO_LOGS     = $(ECO_BUILD)/logs
ECO_BASE     = $(BUILD)/6_final.odb
ECO_ENV      = BUILD_DIR=$(abspath $(ECO_BUILD)) THREADS=$(CORES) TMPDIR=/tmp
ECO_OPENROAD = $(ECO_ENV) taskset -c $(CPUS) openroad -no_init -no_splash -exit
ECO_ROUTER   = $(ECO_ENV) taskset -c $(ROUTE_CPUS) openroad -no_init -no_splash -exit
ECO_INPUTS   = flow/eco.mk flow/eco_common.tcl flow/routed.tcl flow/netnames.tcl flow/settings/eco.tcl flow/settings/route.tcl $(COMMON) $(SDC)
ECO_SCRIPTS  = flow/eco_round.tcl flow/eco_route.tcl flow/eco_dr.sh flow/settings/eco_dr_pins.txt flow/eco_timing.tcl flow/extract.tcl

# ----------------------------------------------------------------------------
# Rounds and their moves
# ----------------------------------------------------------------------------

# Few rounds, since each round's routing is most of its time: on run 19's database a round of
# 318 Vt swaps alone took 60 minutes with six threads, 39 of them in the router for the 931 nets of
# the swapped cells. Moves that keep nets whole come first, then buffers and hold.
ECO_MOVES_1  = vt size
# Round 2 first swaps the registers at the ends of the paths under the margin on round 1's routed
# wires to SLVT (flow/eco_round.tcl), then buffers, and its hold move repairs the hold that the
# swapped registers' faster clock-to-output takes.
ECO_MOVES_2  = registers buffer hold
# A round times the nets that its moves change on placement estimates, which read better than the
# wires that the round then routes, so round 3 swaps and sizes again on round 2's routed wires.
ECO_MOVES_3  = vt size
ECO_LAST     = 3

.PHONY: eco_base eco_round_1 eco_round_2 eco_round_3 eco_final eco_gds eco_signoff eco_own_checks

eco_base:    $(ECO_BUILD)/eco_0.odb
eco_round_1: $(ECO_BUILD)/eco_1.odb $(ECO_BUILD)/reports/eco_1_timing.txt
eco_round_2: $(ECO_BUILD)/eco_2.odb $(ECO_BUILD)/reports/eco_2_timing.txt
eco_round_3: $(ECO_BUILD)/eco_3.odb $(ECO_BUILD)/reports/eco_3_timing.txt
eco_final:   $(ECO_BUILD)/6_final.odb
eco_gds:     $(ECO_BUILD)/6_final.gds

# Runs a step with its log and its time in the ECO folder.
define eco_run
	@mkdir -p $(ECO_LOGS)
	@echo "=== $(1)"
	@start=$$(date +%s); status=0; $(2) > $(ECO_LOGS)/$(1).log 2>&1 || status=$$?; \
	  echo "$(1) $$(( $$(date +%s) - start )) s exit $$status" | tee -a $(ECO_LOGS)/times.txt; \
	  if [ $$status -ne 0 ]; then tail -30 $(ECO_LOGS)/$(1).log; exit $$status; fi
endef

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

$(ECO_STAMPS)/base.sha: FORCE
	@test -f $(ECO_BASE) || { echo "no routed base $(ECO_BASE): make gds first"; exit 1; }
	@mkdir -p $(@D)
	@sha256sum $(ECO_BASE) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "routed base changed"; fi
$(ECO_STAMPS)/round_1.sha: $(ECO_STAMPS)/base.sha $(ECO_SCRIPTS) $(ECO_INPUTS) FORCE
	$(stamp)
$(ECO_STAMPS)/round_2.sha: $(ECO_STAMPS)/round_1.sha $(ECO_SCRIPTS) $(ECO_INPUTS) FORCE
	$(stamp)
$(ECO_STAMPS)/round_3.sha: $(ECO_STAMPS)/round_2.sha $(ECO_SCRIPTS) $(ECO_INPUTS) FORCE
	$(stamp)
$(ECO_STAMPS)/final.sha: $(ECO_STAMPS)/round_$(ECO_LAST).sha flow/eco_final.tcl $(ECO_INPUTS) FORCE
	$(stamp)
$(ECO_STAMPS)/gds.sha: $(ECO_STAMPS)/final.sha flow/gds.py FORCE
	$(stamp)

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------

$(ECO_BUILD)/eco_0.odb: $(ECO_STAMPS)/base.sha
	cp $(ECO_BASE) $@

# A round extracts the database of the round before in a session of its own (extract.tcl), makes its
# moves and routes them globally with timing views loaded, and routes in detail without them.
define eco_round
$(call eco_run,eco_$(1)_spef,EXTRACT_FROM=eco_$(shell echo $$(($(1) - 1))) EXTRACT_SPEF=eco_$(1)_before $(ECO_ROUTER) flow/extract.tcl)
$(call eco_run,eco_$(1)_moves,ECO_ROUND=$(1) ECO_MOVES="$(ECO_MOVES_$(1))" $(ECO_OPENROAD) flow/eco_round.tcl)
$(call eco_run,eco_$(1)_route,flow/eco_dr.sh $(ECO_LOGS)/eco_$(1)_route_attempt eco_$(1) env ECO_ROUND=$(1) $(ECO_ROUTER) flow/eco_route.tcl)
endef

$(ECO_BUILD)/eco_1.odb: $(ECO_STAMPS)/round_1.sha | $(ECO_BUILD)/eco_0.odb
	$(call eco_round,1)

$(ECO_BUILD)/eco_2.odb: $(ECO_STAMPS)/round_2.sha | $(ECO_BUILD)/eco_1.odb
	$(call eco_round,2)

$(ECO_BUILD)/eco_3.odb: $(ECO_STAMPS)/round_3.sha | $(ECO_BUILD)/eco_2.odb
	$(call eco_round,3)

# A round's timing on its routed wires (eco_N_timing.txt, and the before and after slacks in
# eco_N.txt) is a target of its own, which only the record reads: under make -j2 it runs beside the
# next round's moves (run 23: 329 to 440 s per round, 19 minutes in all).
ECO_TIMING = $(foreach round,$(shell seq 1 $(ECO_LAST)),$(ECO_BUILD)/reports/eco_$(round)_timing.txt)

.PHONY: eco_timing
eco_timing: $(ECO_TIMING)

$(ECO_BUILD)/reports/eco_%_timing.txt: $(ECO_STAMPS)/round_%.sha | $(ECO_BUILD)/eco_%.odb
	$(call eco_run,eco_$*_timing,ECO_ROUND=$* $(ECO_OPENROAD) flow/eco_timing.tcl)

# Each round's database is proved equal to the base's synthesis by sign-off's equiv check, run on
# that database alone (-D stage=eco_N) in a folder of its own.
.PHONY: eco_rounds_equiv
eco_rounds_equiv: $(ECO_BUILD)/eco_$(ECO_LAST).odb
	@mkdir -p $(ECO_LOGS); failed=""; \
	for round in $$(seq 1 $(ECO_LAST)); do \
	  log=$(ECO_LOGS)/eco_$${round}_equiv.log; \
	  if taskset -c $(CPUS) signoff run signoff/cmd_eco.toml --only equiv -D stage=eco_$$round \
	       --out build/signoff/cmd_eco_round_$$round -j $(CORES) > $$log 2>&1 && grep -qE "^PASS +equiv" $$log; \
	  then :; else failed="$$failed $$round"; fi; \
	  grep -E "^[A-Z]+ +equiv" $$log | sed "s/^/round $$round: /" || echo "round $$round: no equiv verdict"; \
	done; \
	if [ -n "$$failed" ]; then echo "rounds not proved equivalent:$$failed"; exit 1; fi

# ----------------------------------------------------------------------------
# Final views, GDS and sign-off
# ----------------------------------------------------------------------------

$(ECO_BUILD)/6_final.odb: $(ECO_STAMPS)/final.sha | $(ECO_BUILD)/eco_$(ECO_LAST).odb
	$(call eco_run,eco_final,ECO_LAST=$(ECO_LAST) $(ECO_OPENROAD) flow/eco_final.tcl)
	$(call eco_run,eco_image,$(ECO_ENV) $(PYTHON_EXE) flow/image.py 6_final.def 6_final.png)

$(ECO_BUILD)/6_final.gds: $(ECO_STAMPS)/gds.sha | $(ECO_BUILD)/6_final.odb
	$(call eco_run,eco_gds,$(ECO_ENV) $(PYTHON_EXE) flow/gds.py)

eco_signoff: $(ECO_BUILD)/6_final.gds
	signoff run signoff/cmd_eco.toml -j $(CORES)

# A recipe line that names $(MAKE) runs even under make -n, so sign-off and the own checks are
# separate targets: a dry run of either starts no sign-off.
eco_own_checks: $(ECO_BUILD)/6_final.odb
	$(MAKE) --no-print-directory own-checks FINAL_DESIGN=$(ECO_BUILD)/6_final.odb FINAL_SPEF=$(ECO_BUILD)/6_final.spef \
	  IDLE_PERIOD=$(shell sed -n 's/^set raise_period *//p' flow/settings/eco.tcl) CHECK_WORK=$(ECO_BUILD)/checks

# ----------------------------------------------------------------------------
# Hand-off views of the ECO revision
# ----------------------------------------------------------------------------

# The same views as the base's (flow/views.mk), written from the ECO revision's final database with
# clk at the raised period.
ECO_VIEWS       := $(ECO_BUILD)/views
ECO_SIGNOFF_OUT ?= build/signoff/cmd_eco
ECO_VIEW_ENV     = $(ECO_ENV) CLK_PERIOD=$(shell sed -n 's/^set raise_period *//p' flow/settings/eco.tcl)

.PHONY: eco_views eco_views_reports

eco_views: $(ECO_VIEWS)/cmd_top.lef $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS)/cmd_top_$(corner).lib) \
           $(ECO_VIEWS)/cmd_top.gds $(ECO_VIEWS)/cmd_top.v $(ECO_VIEWS)/cmd_top.spef \
           $(ECO_VIEWS)/cmd_func.sdc $(ECO_VIEWS)/cmd_shift.sdc $(ECO_VIEWS)/cmd_top_timing.txt

$(ECO_STAMPS)/views.sha: $(ECO_STAMPS)/gds.sha flow/views.tcl $(ECO_INPUTS) FORCE
	$(stamp)

$(ECO_VIEWS)/cmd_top.lef: $(ECO_STAMPS)/views.sha | $(ECO_BUILD)/6_final.gds
	$(call eco_run,eco_views_lef,VIEW=lef $(ECO_VIEW_ENV) taskset -c $(CPUS) openroad -no_init -no_splash -exit flow/views.tcl)

$(ECO_VIEWS)/cmd_top_%.lib: $(ECO_STAMPS)/views.sha | $(ECO_BUILD)/6_final.gds
	$(call eco_run,eco_views_$*,VIEW=$* $(ECO_VIEW_ENV) taskset -c $(CPUS) openroad -no_init -no_splash -exit flow/views.tcl)

$(ECO_VIEWS)/cmd_top.gds: $(ECO_STAMPS)/views.sha | $(ECO_BUILD)/6_final.gds
	@mkdir -p $(ECO_VIEWS)
	cp $(ECO_BUILD)/6_final.gds $@

$(ECO_VIEWS)/cmd_top.v: $(ECO_STAMPS)/views.sha | $(ECO_BUILD)/6_final.gds
	@mkdir -p $(ECO_VIEWS)
	cp $(ECO_BUILD)/6_final.v $@

$(ECO_VIEWS)/cmd_top.spef: $(ECO_STAMPS)/views.sha | $(ECO_BUILD)/6_final.gds
	@mkdir -p $(ECO_VIEWS)
	cp $(ECO_BUILD)/6_final.spef $@

# The functional SDC reads clk's period from CLK_PERIOD, which the view's session sets.
$(ECO_VIEWS)/%.sdc: constraints/%.sdc $(ECO_STAMPS)/views.sha | $(ECO_BUILD)/6_final.gds
	$(call eco_run,eco_views_sdc_$*,VIEW=sdc_$* $(ECO_VIEW_ENV) taskset -c $(CPUS) openroad -no_init -no_splash -exit flow/views.tcl)

$(ECO_VIEWS)/cmd_top_timing.txt: $(ECO_STAMPS)/views.sha | $(ECO_BUILD)/6_final.gds
	@mkdir -p $(ECO_VIEWS)
	cp $(ECO_BUILD)/reports/6_final_timing.txt $@

eco_views_reports: eco_views
	@for part in timing ir power; do \
	  test -d $(ECO_SIGNOFF_OUT)/$$part || { echo "no sign-off $$part reports in $(ECO_SIGNOFF_OUT)"; exit 1; }; \
	  rm -rf $(ECO_VIEWS)/reports/$$part; mkdir -p $(ECO_VIEWS)/reports; cp -r $(ECO_SIGNOFF_OUT)/$$part $(ECO_VIEWS)/reports/; \
	done
