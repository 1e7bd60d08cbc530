# ============================================================================
# views.mk : hand-off views of the finished block
# ============================================================================

VIEWS        := $(BUILD)/views
VIEW_CORNERS := SS TT FF
SIGNOFF_OUT  ?= build/signoff/cmd

.PHONY: views views-reports

views: $(VIEWS)/cmd_top.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/cmd_top_$(corner).lib) \
       $(VIEWS)/cmd_top.gds $(VIEWS)/cmd_top.v $(VIEWS)/cmd_top.spef $(VIEWS)/cmd_func.sdc $(VIEWS)/cmd_shift.sdc \
       $(VIEWS)/cmd_top_timing.txt

$(STAMPS)/views.sha: $(STAMPS)/gds.sha flow/views.tcl $(COMMON) $(SDC) FORCE
	$(stamp)

$(VIEWS)/cmd_top.lef: $(STAMPS)/views.sha | $(BUILD)/6_final.gds
	$(call run,7_views_lef,VIEW=lef $(OPENROAD) flow/views.tcl)

# One session for each corner, so that no model takes another corner's delays
$(VIEWS)/cmd_top_%.lib: $(STAMPS)/views.sha | $(BUILD)/6_final.gds
	$(call run,7_views_$*,VIEW=$* $(OPENROAD) flow/views.tcl)

$(VIEWS)/cmd_top.gds: $(STAMPS)/views.sha | $(BUILD)/6_final.gds
	@mkdir -p $(VIEWS)
	cp $(BUILD)/6_final.gds $@

$(VIEWS)/cmd_top.v: $(STAMPS)/views.sha | $(BUILD)/6_final.gds
	@mkdir -p $(VIEWS)
	cp $(BUILD)/6_final.v $@

# ASAP7 has one extraction deck, so one SPEF serves every corner.
$(VIEWS)/cmd_top.spef: $(STAMPS)/views.sha | $(BUILD)/6_final.gds
	@mkdir -p $(VIEWS)
	cp $(BUILD)/6_final.spef $@

$(VIEWS)/%.sdc: constraints/%.sdc $(STAMPS)/views.sha | $(BUILD)/6_final.gds
	$(call run,7_views_sdc_$*,VIEW=sdc_$* $(OPENROAD) flow/views.tcl)

$(VIEWS)/cmd_top_timing.txt: $(STAMPS)/views.sha | $(BUILD)/6_final.gds
	@mkdir -p $(VIEWS)
	cp $(BUILD)/reports/6_final_timing.txt $@

# Timing, IR and power reports of the sign-off run; a missing one stops the target.
views-reports: views
	@for part in timing ir power; do \
	  test -d $(SIGNOFF_OUT)/$$part || { echo "no sign-off $$part reports in $(SIGNOFF_OUT)"; exit 1; }; \
	  rm -rf $(VIEWS)/reports/$$part; mkdir -p $(VIEWS)/reports; cp -r $(SIGNOFF_OUT)/$$part $(VIEWS)/reports/; \
	done
