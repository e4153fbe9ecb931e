#------------------------------------------------------------------
# views.mk  Hand-off views of the block for chip integration
#------------------------------------------------------------------
VIEWS      := $(B)/views
VIEW_FILES := $(addprefix $(VIEWS)/,vieste_vp.lef vieste_vp.v vieste_vp_pg.v \
                  vieste_vp_slow.lib vieste_vp_fast.lib vieste_vp.spef func.sdc shift.sdc)

.PHONY: views views-check views-bad

# The check also times the database at each corner, so it takes a few
# minutes.
views: $(VIEW_FILES)
	$(MAKE) --no-print-directory views-check

# Reads the views and the database as they stand and never starts the flow
views-check:
	VIEWS_DIR=$(VIEWS) $(RUN_OR) flow/views_check.tcl 2>&1 | tee $(call LOG,views_check)

#------------------------------------------------------------------
# Abstract and netlists
#------------------------------------------------------------------
$(VIEWS)/vieste_vp.lef $(VIEWS)/vieste_vp.v $(VIEWS)/vieste_vp_pg.v &: $(B)/6_final.odb flow/views.tcl
	$(RUN_OR) flow/views.tcl 2>&1 | tee $(call LOG,views)
	@test -s $(VIEWS)/vieste_vp.lef && test -s $(VIEWS)/vieste_vp.v && test -s $(VIEWS)/vieste_vp_pg.v

#------------------------------------------------------------------
# Parasitics and constraints
#------------------------------------------------------------------
# finish.tcl writes the extraction after the database. A missing or
# older one stops the views here.
$(B)/6_final.spef: $(B)/6_final.odb
	@echo "$@ is missing or older than $<"; exit 1

$(VIEWS)/vieste_vp.spef: $(B)/6_final.spef
	@mkdir -p $(VIEWS)
	cp $< $@

# Each mode in its own session, with the port budgets resolved on the
# extracted tree
$(VIEWS)/func.sdc $(VIEWS)/shift.sdc: $(VIEWS)/%.sdc: constraints/%.sdc \
        $(B)/6_final.odb $(B)/6_final.spef $(SETUP_TCL) flow/views_sdc.tcl
	VIEW_MODE=$* $(RUN_OR) flow/views_sdc.tcl 2>&1 | tee $(call LOG,views_sdc_$*)
	@test -s $@

#------------------------------------------------------------------
# Timing models
#------------------------------------------------------------------
# Written from the delivered functional SDC, without its port budgets,
# drivers and loads, and with its derates. The path search for the
# derates takes about two minutes of each.
$(VIEWS)/vieste_vp_slow.lib $(VIEWS)/vieste_vp_fast.lib: $(VIEWS)/vieste_vp_%.lib: \
        $(B)/6_final.odb $(B)/6_final.spef $(VIEWS)/func.sdc flow/views_liberty.tcl
	VIEW_CORNER=$* $(RUN_OR) flow/views_liberty.tcl 2>&1 | tee $(call LOG,views_$*)
	@test -s $@

#------------------------------------------------------------------
# Bad cases
#------------------------------------------------------------------
# Two north pins swapped, a wider outline with a pin off its edge, one
# setup arc moved by 20 ps, models written without the derates and SDCs
# that source the sign-off helper must each fail the checks named.
VIEW_FAULTS := swap_pins:lef_north resized_lef:lef_size,lef_edges shifted_arc:timing_slow \
               underated_models:timing_slow,timing_fast sourced_sdc:sdc_func,sdc_shift

views-bad:
	@mkdir -p $(BAD_CASES)/views
	VIEWS_DIR=$(VIEWS) CASE_DIR=$(BAD_CASES)/views $(RUN_OR) tests/cases/views_faults.tcl 2>&1 \
	    | tee $(BAD_CASES)/views/faults.log
	@for fault in $(VIEW_FAULTS); do \
	    name=$${fault%%:*}; checks=$${fault#*:}; \
	    if VIEWS_DIR=$(BAD_CASES)/views/$$name/views $(RUN_OR) flow/views_check.tcl \
	            > $(BAD_CASES)/views/$$name.log 2>&1; then \
	        echo "views_check passed $$name"; exit 1; \
	    fi; \
	    for check in $${checks//,/ }; do \
	        grep "^FAIL $$check:" $(BAD_CASES)/views/$$name.log || { echo "no FAIL $$check for $$name"; exit 1; }; \
	    done; \
	done
	@echo "views_check failed every faulty copy of the views, as it must"
