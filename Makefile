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

.PHONY: all flow synth floorplan macros pdn global place report check cts groute route eco finish final picture \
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
	@$(STAMP) $@ "$(SETTINGS)" $(B)/macros.odb $(SETUP_TCL) flow/pdn.tcl flow/pdn_grid.tcl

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
	@$(STAMP) $@ "$(SETTINGS)" $(B)/place.odb flow/pin_order.tcl scripts/check_floorplan.tcl signoff/pending

$(B)/reports/check_floorplan.txt: $(B)/check.hash
	CHECK_DB=$(B)/place.odb $(RUN_OR) scripts/check_floorplan.tcl 2>&1 | tee $(call LOG,check_floorplan)
	cp $(call LOG,check_floorplan) $@

# A copy of the placed design with one macro turned to R180 must fail the
# check, and so must a pending row for an item that passes.
check-bad: $(B)/place.odb
	$(RUN_OR) tests/cases/rotate_macro.tcl 2>&1 | tee $(call LOG,rotate_macro)
	@if CHECK_DB=$(B)/rotated_macro.odb $(RUN_OR) scripts/check_floorplan.tcl \
	        > $(call LOG,check_bad) 2>&1; then \
	    echo "check_floorplan passed a rotated macro"; exit 1; \
	else \
	    grep -E "^FAIL" $(call LOG,check_bad); echo "check_floorplan failed as it must"; \
	fi
	@if CHECK_DB=$(B)/place.odb PENDING_FILE=tests/cases/stale_pending $(RUN_OR) \
	        scripts/check_floorplan.tcl > $(call LOG,check_stale) 2>&1; then \
	    echo "check_floorplan passed a stale pending row"; exit 1; \
	else \
	    grep -E "listed in signoff/pending" $(call LOG,check_stale); \
	    echo "check_floorplan failed on a stale pending row as it must"; \
	fi

#------------------------------------------------------------------
# Clock tree, routing and finishing
#------------------------------------------------------------------
cts:    $(B)/cts.odb
groute: $(B)/groute.odb
route:  $(B)/route.odb
eco:    $(B)/eco_swaps.tcl
finish: $(B)/5_finish.odb
final:  $(B)/6_final.odb
gds:    $(B)/6_final.gds

$(B)/cts.hash: FORCE $(B)/place.odb
	@$(STAMP) $@ "$(SETTINGS)" $(B)/place.odb $(SETUP_TCL) $(FUNC_SDC) flow/cts.tcl flow/clock_gates.tcl

$(B)/cts.odb: $(B)/cts.hash
	$(RUN_OR) flow/cts.tcl 2>&1 | tee $(call LOG,cts)

$(B)/groute.hash: FORCE $(B)/cts.odb
	@$(STAMP) $@ "$(SETTINGS)" $(B)/cts.odb $(SETUP_TCL) $(FUNC_SDC) flow/groute.tcl flow/clock_trim.tcl \
	    flow/clock_report.tcl

$(B)/groute.odb: $(B)/groute.hash
	$(RUN_OR) flow/groute.tcl 2>&1 | tee $(call LOG,groute)

$(B)/route.hash: FORCE $(B)/groute.odb
	@$(STAMP) $@ "$(SETTINGS)" $(B)/groute.odb $(SETUP_TCL) $(FUNC_SDC) flow/route.tcl

$(B)/route.odb: $(B)/route.hash
	$(RUN_OR) flow/route.tcl 2>&1 | tee $(call LOG,route)

$(B)/eco.hash: FORCE $(B)/route.odb
	@$(STAMP) $@ "$(SETTINGS)" $(B)/route.odb $(SETUP_TCL) $(FUNC_SDC) flow/eco.tcl flow/eco_rounds.tcl

$(B)/eco_swaps.tcl: $(B)/eco.hash
	$(RUN_OR) flow/eco.tcl 2>&1 | tee $(call LOG,eco)

$(B)/finish.hash: FORCE $(B)/route.odb $(B)/eco_swaps.tcl
	@$(STAMP) $@ "$(SETTINGS)" $(B)/route.odb $(B)/eco_swaps.tcl $(SETUP_TCL) flow/finish.tcl

# The stream reads the kit's cell GDS and LEFs in place; the SRAMs have no
# GDS of their own and stay as empty cells.
PLATFORM  := $(FLOW_HOME)/platforms/asap7
LEF_FILES := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(foreach macro,fakeram_256x64 fakeram7_256x32 fakeregfile_128x64,$(PLATFORM)/lef/$(macro).lef)
GDS_FILES := $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(B)/5_finish.odb: $(B)/finish.hash
	$(RUN_OR) flow/finish.tcl 2>&1 | tee $(call LOG,finish)

$(B)/final.hash: FORCE $(B)/5_finish.odb
	@$(STAMP) $@ "$(SETTINGS)" $(B)/5_finish.odb $(SETUP_TCL) $(FUNC_SDC) flow/final.tcl flow/eco_rounds.tcl

$(B)/6_final.odb: $(B)/final.hash
	$(RUN_OR) flow/final.tcl 2>&1 | tee $(call LOG,final)

$(B)/6_final.gds: $(B)/6_final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/KLayout/asap7.lyt \
	    --output $(B)/klayout.lyt --lef-files $(LEF_FILES) --reference-dir $(B)
	GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -zz -rd design_name=vieste_vp \
	    -rd in_def=$(B)/6_final.def -rd in_files="$(GDS_FILES)" -rd seal_file="" \
	    -rd out_file=$@ -rd tech_file=$(B)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(call LOG,stream)

# Picture of the routed block, for doc/images. Like the checks below, it
# reads the database as it stands and never starts the flow.
picture:
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -threads $(THREADS) -gui \
	    flow/report_final.tcl 2>&1 | tee $(call LOG,report_final)
	@test -s $(B)/routed.png

clean-flow:
	rm -rf $(B)

-include flow/views.mk flow/power.mk flow/pictures.mk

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

.PHONY: ci function early fourstate fourstate-bad signoff signoff-run own-checks

# Test command of the repository, as CI runs it
ci: function place check check-bad early fourstate fourstate-bad check-sdc-derate check-sdc-derate-bad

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

# GDS and views from a clean checkout, then sign-off and the own checks
# on the final database. Each part runs even when an earlier one fails,
# and any failure fails the target.
FINAL_DB   := $(B)/6_final.odb
FINAL_SPEF := $(B)/6_final.spef

signoff: gds views
	@status=0; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

signoff-run:
	$(SIGNOFF) run $(SIGNOFF_CFG) -j $(CORES)

own-checks:
	@status=0; \
	for check in fourstate fourstate-bad views-bad; do \
	    $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	for check in scan-shift scan-shift-bad check-clocks check-clocks-bad check-cells check-cells-bad; do \
	    $(MAKE) --no-print-directory $$check SCAN_DB=$(FINAL_DB) CLOCK_DB=$(FINAL_DB) \
	        CLOCK_SPEF=$(FINAL_SPEF) CELLS_DB=$(FINAL_DB) || status=1; \
	done; \
	exit $$status

#------------------------------------------------------------------
# Scan shift, clock targets and cell shares
#------------------------------------------------------------------
# These checks read the database as it stands and never start the flow.
# A missing database fails them.
SCAN_DB       ?= $(B)/place.odb
SCAN_DIR      ?= $(B)/scan_shift
SCAN_ARGS     ?=
SCAN_TIMEOUT  ?= 1800
CLOCK_DB      ?= $(B)/cts.odb
CLOCK_REPORT  ?= $(B)/reports/clock_sinks.txt
NO_TREE_DB    ?= $(B)/place.odb
CELLS_DB      ?= $(B)/cts.odb
CHECK_TIMEOUT ?= 900
BAD_CASES     ?= $(B)/bad_cases
STDCELL_DIR   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_MODELS   := $(foreach group,AO INVBUF OA SIMPLE,$(STDCELL_DIR)/asap7sc7p5t_$(group)_RVT_TT_201020.v) \
                 $(STDCELL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(STDCELL_DIR)/empty.v
RUN_CHECK      = timeout $(CHECK_TIMEOUT) $(RUN_OR)

.PHONY: scan-shift scan-shift-bad check-clocks check-clocks-bad check-cells check-cells-bad

# Shift a random pattern through all eight chains of the netlist
scan-shift:
	@mkdir -p $(SCAN_DIR)
	@rm -f $(SCAN_DIR)/chains.args $(SCAN_DIR)/shift_netlist.v $(SCAN_DIR)/shift.vvp $(SCAN_DIR)/shift.log
	SCAN_DB=$(SCAN_DB) SCAN_DIR=$(SCAN_DIR) $(RUN_CHECK) scripts/scan_shift/chains.tcl 2>&1 \
	    | tee $(SCAN_DIR)/chains.log
	iverilog -g2012 -o $(SCAN_DIR)/shift.vvp -s shift_tb scripts/scan_shift/shift_tb.v \
	    $(SCAN_DIR)/shift_netlist.v $(MACRO_MODELS) $(SCAN_MODELS) > $(SCAN_DIR)/build.log 2>&1 \
	    || { tail -20 $(SCAN_DIR)/build.log; exit 1; }
	timeout $(SCAN_TIMEOUT) vvp -n $(SCAN_DIR)/shift.vvp $(SCAN_ARGS) $$(cat $(SCAN_DIR)/chains.args) \
	    | tee $(SCAN_DIR)/shift.log
	@grep -q "^SCAN SHIFT PASS" $(SCAN_DIR)/shift.log

# An open SI, a stuck SE and a wrong chain length must each fail. The
# override comes first on the command line, where vvp looks first.
scan-shift-bad:
	@mkdir -p $(BAD_CASES)/scan
	SCAN_DB=$(SCAN_DB) CASE_DIR=$(BAD_CASES)/scan $(RUN_CHECK) tests/cases/scan_faults.tcl 2>&1 \
	    | tee $(BAD_CASES)/scan/faults.log
	@if $(MAKE) --no-print-directory scan-shift SCAN_DB=$(BAD_CASES)/scan/open_si.odb \
	        SCAN_DIR=$(BAD_CASES)/scan/open_si > $(BAD_CASES)/scan/open_si.log 2>&1; then \
	    echo "scan-shift passed an open SI"; exit 1; \
	fi; grep "^FAIL chain" $(BAD_CASES)/scan/open_si.log
	@if $(MAKE) --no-print-directory scan-shift SCAN_DB=$(BAD_CASES)/scan/stuck_se.odb \
	        SCAN_DIR=$(BAD_CASES)/scan/stuck_se > $(BAD_CASES)/scan/stuck_se.log 2>&1; then \
	    echo "scan-shift passed a stuck SE"; exit 1; \
	fi; grep -E "^SCAN SHIFT FAIL|wrong$$" $(BAD_CASES)/scan/stuck_se.log | grep -v " 0 wrong"
	@length=$$(sed -n 's/.*+length3=\([0-9]*\).*/\1/p' $(BAD_CASES)/scan/stuck_se/chains.args); \
	if $(MAKE) --no-print-directory scan-shift SCAN_DIR=$(BAD_CASES)/scan/long_chain \
	        SCAN_ARGS=+length3=$$((length + 1)) > $(BAD_CASES)/scan/long_chain.log 2>&1; then \
	    echo "scan-shift passed chain 3 at length $$((length + 1))"; exit 1; \
	fi; grep -E "^SCAN SHIFT FAIL|wrong$$" $(BAD_CASES)/scan/long_chain.log | grep -v " 0 wrong"
	@echo "scan-shift failed an open SI, a stuck SE and a wrong length, as it must"

# Insertion and skew at the slow corner, and the arrival of every sink
check-clocks:
	@mkdir -p $(dir $(CLOCK_REPORT))
	CLOCK_DB=$(CLOCK_DB) CLOCK_REPORT=$(CLOCK_REPORT) $(RUN_CHECK) scripts/check_clocks.tcl 2>&1 \
	    | tee $(call LOG,check_clocks)

# A tightened axi_clk limit and a database without a tree must fail
check-clocks-bad:
	@mkdir -p $(BAD_CASES)/clocks
	@if CLOCK_DB=$(CLOCK_DB) CLOCK_REPORT=$(BAD_CASES)/clocks/tight_sinks.txt AXI_MAX_INSERTION=100 \
	        $(RUN_CHECK) scripts/check_clocks.tcl > $(BAD_CASES)/clocks/tight.log 2>&1; then \
	    echo "check_clocks passed axi_clk at a 100 ps limit"; exit 1; \
	fi; grep "^FAIL axi_insertion" $(BAD_CASES)/clocks/tight.log
	@if CLOCK_DB=$(NO_TREE_DB) CLOCK_REPORT=$(BAD_CASES)/clocks/no_tree_sinks.txt \
	        $(RUN_CHECK) scripts/check_clocks.tcl > $(BAD_CASES)/clocks/no_tree.log 2>&1; then \
	    echo "check_clocks passed $(NO_TREE_DB)"; exit 1; \
	fi; grep "^FAIL core_skew" $(BAD_CASES)/clocks/no_tree.log
	@echo "check_clocks failed a tightened limit and a database without a tree, as it must"

# Hold buffer area, SLVT count and utilization
check-cells:
	CELLS_DB=$(CELLS_DB) $(RUN_CHECK) scripts/check_cells.tcl 2>&1 | tee $(call LOG,check_cells)

# A copy with 40% of its cells swapped to SLVT and a tightened hold limit must fail
check-cells-bad:
	@mkdir -p $(BAD_CASES)/cells
	CELLS_DB=$(CELLS_DB) CASE_DIR=$(BAD_CASES)/cells $(RUN_CHECK) tests/cases/slvt_swap.tcl 2>&1 \
	    | tee $(BAD_CASES)/cells/swap.log
	@if CELLS_DB=$(BAD_CASES)/cells/slvt_heavy.odb $(RUN_CHECK) scripts/check_cells.tcl \
	        > $(BAD_CASES)/cells/slvt.log 2>&1; then \
	    echo "check_cells passed the SLVT-heavy copy"; exit 1; \
	fi; grep "^FAIL slvt_cells" $(BAD_CASES)/cells/slvt.log
	@if CELLS_DB=$(CELLS_DB) CELLS_MAX_HOLD=1 $(RUN_CHECK) scripts/check_cells.tcl \
	        > $(BAD_CASES)/cells/hold.log 2>&1; then \
	    echo "check_cells passed hold cells at a 1% limit"; exit 1; \
	fi; grep "^FAIL hold_cells" $(BAD_CASES)/cells/hold.log
	@echo "check_cells failed an SLVT-heavy copy and a tightened hold limit, as it must"

#------------------------------------------------------------------
# SRAM check derate
#------------------------------------------------------------------
# A netlist of one flop into each SRAM, timed with the derate lines of
# the SDCs. It needs no database and runs in a few seconds.
DERATE_DIR     ?= $(B)/sdc_derate
DERATE_TIMEOUT ?= 120
RUN_DERATE      = timeout $(DERATE_TIMEOUT) $(RUN_OR)

.PHONY: check-sdc-derate check-sdc-derate-bad

# SRAM setup and hold at 1.10 times the library in both modes and corners
check-sdc-derate:
	DERATE_DIR=$(DERATE_DIR) $(RUN_DERATE) scripts/check_sdc_derate.tcl 2>&1 \
	    | tee $(call LOG,check_sdc_derate)

# The SRAM derates as they were, on cell delays only, must fail
check-sdc-derate-bad:
	@mkdir -p $(BAD_CASES)/sdc_derate
	@if DERATE_SDC=tests/cases/sdc_no_check_derate.sdc DERATE_DIR=$(BAD_CASES)/sdc_derate \
	        $(RUN_DERATE) scripts/check_sdc_derate.tcl > $(BAD_CASES)/sdc_derate/no_check.log 2>&1; then \
	    echo "check_sdc_derate passed SRAM derates on cell delays only"; exit 1; \
	fi; grep -E "^FAIL .* setup:" $(BAD_CASES)/sdc_derate/no_check.log \
	    && grep -E "^FAIL .* hold:" $(BAD_CASES)/sdc_derate/no_check.log
	@echo "check_sdc_derate failed SRAM derates on cell delays only, as it must"
