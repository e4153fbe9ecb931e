#------------------------------------------------------------------
# Makefile  Build and check targets of the Vieste-VP block
#------------------------------------------------------------------
SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_HOME   ?= /opt/orfs/flow
DESIGN_JSON ?= design.json
BUILD_DIR   ?= build/flow
THREADS     ?= 8
OPENROAD    ?= openroad
YOSYS       ?= yosys
KLAYOUT     ?= klayout

export FLOW_HOME DESIGN_JSON BUILD_DIR THREADS
export TMPDIR := /tmp

B        := $(BUILD_DIR)
STAMP    := flow/stamp.sh
RUN_OR    = $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit
LOG       = $(B)/logs/$(1).log
SETTINGS  = THREADS=$(THREADS)

.PHONY: all flow synth floorplan macros pdn global place report check cts route finish \
        gds outline check-bad clean-flow FORCE
.DELETE_ON_ERROR:

all: flow
flow: gds

#------------------------------------------------------------------
# Design sources
#------------------------------------------------------------------
RTL_FILES := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)
RTL_INC   := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1])).get("inc") or []))' $(DESIGN_JSON) 2>/dev/null)
export RTL_FILES RTL_INC

SETUP_TCL := flow/setup.tcl
FUNC_SDC  := constraints/func.sdc
OUTLINE   := $(wildcard flow/outline.tcl)

$(shell mkdir -p $(B)/logs $(B)/reports)

#------------------------------------------------------------------
# Synthesis
#------------------------------------------------------------------
synth: $(B)/1_synth.v

$(B)/synth.hash: FORCE
	@$(STAMP) $@ "$(SETTINGS)" $(DESIGN_JSON) $(RTL_FILES) flow/synth.tcl

$(B)/1_synth.v: $(B)/synth.hash
	$(YOSYS) -q -c flow/synth.tcl 2>&1 | tee $(call LOG,synth)

#------------------------------------------------------------------
# Floorplan, macros, taps and power grid
#------------------------------------------------------------------
floorplan: $(B)/floorplan.odb
macros:    $(B)/macros.odb
pdn:       $(B)/pdn.odb

$(B)/floorplan.hash: FORCE $(B)/1_synth.v
	@$(STAMP) $@ "$(SETTINGS)" $(B)/1_synth.v $(SETUP_TCL) $(OUTLINE) \
	    flow/floorplan.tcl flow/scan_swap.tcl flow/pin_order.tcl

$(B)/floorplan.odb: $(B)/floorplan.hash
	$(RUN_OR) flow/floorplan.tcl 2>&1 | tee $(call LOG,floorplan)

$(B)/macros.hash: FORCE $(B)/floorplan.odb
	@$(STAMP) $@ "$(SETTINGS)" $(B)/floorplan.odb $(SETUP_TCL) flow/macros.tcl

$(B)/macros.odb: $(B)/macros.hash
	$(RUN_OR) flow/macros.tcl 2>&1 | tee $(call LOG,macros)

$(B)/pdn.hash: FORCE $(B)/macros.odb
	@$(STAMP) $@ "$(SETTINGS)" $(B)/macros.odb $(SETUP_TCL) flow/pdn.tcl

$(B)/pdn.odb: $(B)/pdn.hash
	$(RUN_OR) flow/pdn.tcl 2>&1 | tee $(call LOG,pdn)

# Records the computed outline in flow/outline.tcl, which every later
# floorplan then reads in place of its own estimate.
outline: $(B)/floorplan.odb
	cp $(B)/outline.tcl flow/outline.tcl

#------------------------------------------------------------------
# Placement
#------------------------------------------------------------------
global: $(B)/global.odb
place:  $(B)/place.odb
report: $(B)/placed.png
check:  $(B)/reports/check_floorplan.txt

$(B)/global.hash: FORCE $(B)/pdn.odb
	@$(STAMP) $@ "$(SETTINGS)" $(B)/pdn.odb $(SETUP_TCL) $(FUNC_SDC) flow/global_place.tcl

$(B)/global.odb: $(B)/global.hash
	$(RUN_OR) flow/global_place.tcl 2>&1 | tee $(call LOG,global_place)

$(B)/place.hash: FORCE $(B)/global.odb
	@$(STAMP) $@ "$(SETTINGS)" $(B)/global.odb $(SETUP_TCL) $(FUNC_SDC) flow/place.tcl flow/scan_stitch.tcl

$(B)/place.odb: $(B)/place.hash
	$(RUN_OR) flow/place.tcl 2>&1 | tee $(call LOG,place)

$(B)/report.hash: FORCE $(B)/place.odb
	@$(STAMP) $@ "$(SETTINGS)" $(B)/place.odb $(SETUP_TCL) $(FUNC_SDC) flow/report_place.tcl

$(B)/placed.png: $(B)/report.hash
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -threads $(THREADS) -gui \
	    flow/report_place.tcl 2>&1 | tee $(call LOG,report_place)
	@test -s $@

$(B)/check.hash: FORCE $(B)/place.odb
	@$(STAMP) $@ "$(SETTINGS)" $(B)/place.odb flow/pin_order.tcl scripts/check_floorplan.tcl

$(B)/reports/check_floorplan.txt: $(B)/check.hash
	CHECK_DB=$(B)/place.odb $(RUN_OR) scripts/check_floorplan.tcl 2>&1 | tee $(call LOG,check_floorplan)
	cp $(call LOG,check_floorplan) $@

# A copy of the placed design with one macro turned to R180 must fail the check.
check-bad: $(B)/place.odb
	$(RUN_OR) tests/cases/rotate_macro.tcl 2>&1 | tee $(call LOG,rotate_macro)
	@if CHECK_DB=$(B)/rotated_macro.odb $(RUN_OR) scripts/check_floorplan.tcl \
	        > $(call LOG,check_bad) 2>&1; then \
	    echo "check_floorplan passed a rotated macro"; exit 1; \
	else \
	    grep -E "^FAIL" $(call LOG,check_bad); echo "check_floorplan failed as it must"; \
	fi

#------------------------------------------------------------------
# Clock tree, routing and finishing
#------------------------------------------------------------------
cts:    $(B)/cts.odb
route:  $(B)/route.odb
finish: $(B)/6_final.odb
gds:    $(B)/6_final.gds

$(B)/cts.hash: FORCE $(B)/place.odb
	@$(STAMP) $@ "$(SETTINGS)" $(B)/place.odb $(SETUP_TCL) $(FUNC_SDC) flow/cts.tcl

$(B)/cts.odb: $(B)/cts.hash
	$(RUN_OR) flow/cts.tcl 2>&1 | tee $(call LOG,cts)

$(B)/route.hash: FORCE $(B)/cts.odb
	@$(STAMP) $@ "$(SETTINGS)" $(B)/cts.odb $(SETUP_TCL) $(FUNC_SDC) flow/route.tcl

$(B)/route.odb: $(B)/route.hash
	$(RUN_OR) flow/route.tcl 2>&1 | tee $(call LOG,route)

$(B)/finish.hash: FORCE $(B)/route.odb
	@$(STAMP) $@ "$(SETTINGS)" $(B)/route.odb $(SETUP_TCL) flow/finish.tcl

# The stream reads the kit's cell GDS and LEFs in place; the SRAMs have no
# GDS of their own and stay as empty cells.
PLATFORM  := $(FLOW_HOME)/platforms/asap7
LEF_FILES := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(foreach macro,fakeram_256x64 fakeram7_256x32 fakeregfile_128x64,$(PLATFORM)/lef/$(macro).lef)
GDS_FILES := $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(B)/6_final.odb: $(B)/finish.hash
	$(RUN_OR) flow/finish.tcl 2>&1 | tee $(call LOG,finish)

$(B)/6_final.gds: $(B)/6_final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/KLayout/asap7.lyt \
	    --output $(B)/klayout.lyt --lef-files $(LEF_FILES) --reference-dir $(B)
	GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -zz -rd design_name=vieste_vp \
	    -rd in_def=$(B)/6_final.def -rd in_files="$(GDS_FILES)" -rd seal_file="" \
	    -rd out_file=$@ -rd tech_file=$(B)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(call LOG,stream)

clean-flow:
	rm -rf $(B)

FORCE:

#------------------------------------------------------------------
# Verification and sign-off
#------------------------------------------------------------------
SIGNOFF     ?= signoff
SIGNOFF_CFG := signoff/vieste_vp.toml
CORES       ?= 8
FOURSTATE   := build/fourstate
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
MACRO_MODELS = $(wildcard macros/*.v)

.PHONY: ci function early fourstate fourstate-bad signoff signoff-run

# Test command of the repository, as CI runs it
ci: function place check check-bad early fourstate fourstate-bad

# Bench, coverage and mutants on the RTL
function:
	$(SIGNOFF) run $(SIGNOFF_CFG) --only lock,design,bench,coverage,mutants -j $(CORES) \
	    --out build/signoff/function

# Constraints and taps of the placed database
early: $(B)/place.odb
	$(SIGNOFF) run $(SIGNOFF_CFG) --early $(B)/place.odb -j $(CORES)

# No control output unknown after reset, in both release orders
$(FOURSTATE)/sim: tests/fourstate/vp_fourstate_tb.v $(RTL_FILES) $(MACRO_MODELS)
	@mkdir -p $(FOURSTATE)
	iverilog -g2012 -o $@ -s vp_fourstate_tb $^ $(CELL_MODELS) 2> $(FOURSTATE)/build.log

fourstate: $(FOURSTATE)/sim
	vvp -n $< +order=0 | tee $(FOURSTATE)/order0.log | grep -q "^FOURSTATE PASS"
	vvp -n $< +order=1 | tee $(FOURSTATE)/order1.log | grep -q "^FOURSTATE PASS"
	@echo "fourstate: no unknown control output in either release order"

# The same check without a reset must fail
fourstate-bad: $(FOURSTATE)/sim
	vvp -n $< +skip_reset | tee $(FOURSTATE)/skip_reset.log | grep -q "^FOURSTATE FAIL"
	@echo "fourstate: failed without a reset, as it must"

# Every level from a clean checkout to GDS, then the sign-off command
signoff: gds signoff-run

signoff-run:
	$(SIGNOFF) run $(SIGNOFF_CFG) -j $(CORES)
