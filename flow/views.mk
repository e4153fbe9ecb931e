#------------------------------------------------------------------
# views.mk  Hand-off views of the block for chip integration
#------------------------------------------------------------------
VIEWS      := $(B)/views
VIEWS_SDC  := $(B)/views_func.sdc
VIEW_FILES := $(addprefix $(VIEWS)/,vieste_vp.lef vieste_vp.v vieste_vp_pg.v \
                  vieste_vp_slow.lib vieste_vp_fast.lib vieste_vp.spef func.sdc shift.sdc)

.PHONY: views

views: $(VIEW_FILES)
	VIEWS_DIR=$(VIEWS) $(RUN_OR) flow/views_check.tcl 2>&1 | tee $(call LOG,views_check)

#------------------------------------------------------------------
# Abstract and netlists
#------------------------------------------------------------------
$(VIEWS)/vieste_vp.lef $(VIEWS)/vieste_vp.v $(VIEWS)/vieste_vp_pg.v &: $(B)/6_final.odb flow/views.tcl
	$(RUN_OR) flow/views.tcl 2>&1 | tee $(call LOG,views)
	@test -s $(VIEWS)/vieste_vp.lef && test -s $(VIEWS)/vieste_vp.v && test -s $(VIEWS)/vieste_vp_pg.v

#------------------------------------------------------------------
# Timing models
#------------------------------------------------------------------
# The models are written without the input drivers, which
# write_timing_model would add to every arc. The AXI4-Lite budgets lose
# their reference pin, because views_liberty.tcl deletes axi_clk.
$(VIEWS_SDC): constraints/func.sdc
	sed -e '/^set_driving_cell /d' -e 's/\[at_mean_arrival axi_clk\]/{-clock axi_clk}/' $< > $@
	@! grep -n 'set_driving_cell\|at_mean_arrival axi_clk' $@

# finish.tcl writes the extraction after the database. A missing or
# older one stops the models here.
$(B)/6_final.spef: $(B)/6_final.odb
	@echo "$@ is missing or older than $<"; exit 1

$(VIEWS)/vieste_vp_slow.lib $(VIEWS)/vieste_vp_fast.lib: $(VIEWS)/vieste_vp_%.lib: \
        $(B)/6_final.odb $(B)/6_final.spef $(VIEWS_SDC) flow/views_liberty.tcl
	VIEW_CORNER=$* $(RUN_OR) flow/views_liberty.tcl 2>&1 | tee $(call LOG,views_$*)
	@test -s $@

#------------------------------------------------------------------
# Parasitics and constraints
#------------------------------------------------------------------
$(VIEWS)/vieste_vp.spef: $(B)/6_final.spef
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/func.sdc $(VIEWS)/shift.sdc: $(VIEWS)/%.sdc: constraints/%.sdc
	@mkdir -p $(VIEWS)
	{ echo "# Port budgets follow the built clock tree"; echo "set ::clock_tree_built 1"; \
	  echo; cat $<; } > $@
