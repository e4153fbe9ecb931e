#------------------------------------------------------------------
# eco.mk  Release 1.2, the L2 bank change on 1.1's layout
#------------------------------------------------------------------
ECO_DIR   := build/eco1
ECO_SRC   := $(ECO_DIR)/src
ECO_FLOW  := $(ECO_DIR)/flow
ECO_PATCH := eco/l2_bank_select.patch
ECO_CFG   := signoff/vieste_vp_eco1.toml
ECO_JSON  := $(ECO_SRC)/design.json

# The same targets, run on the ECO's build folder and patched sources.
# The ECO's database is made here, so the inner make never remakes it.
ECO_MAKE   = $(MAKE) --no-print-directory BUILD_DIR=$(ECO_FLOW) DESIGN_JSON=$(ECO_JSON) \
                 FOURSTATE=$(ECO_DIR)/fourstate NO_TREE_DB=$(B)/place.odb -o $(ECO_FLOW)/6_final.odb

.PHONY: eco-source eco-synth eco-layout eco-gds eco-views eco-function eco-signoff-run eco-own-checks

#------------------------------------------------------------------
# Patched sources
#------------------------------------------------------------------
# A copy of the RTL, model and bench with the patch applied. Its
# design.json names the copied files from the project's root.
eco-source: $(ECO_JSON)

ECO_SOURCES := design.json $(wildcard rtl/*.v model/*.sv tb/*.sv tb/README.md macros/*.v)

$(ECO_DIR)/source.hash: FORCE
	@$(STAMP) $@ "" $(ECO_PATCH) $(ECO_SOURCES)

$(ECO_JSON): $(ECO_DIR)/source.hash
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r --parents $(ECO_SOURCES) $(ECO_SRC)
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --quiet < $(ECO_PATCH)
	python3 -c 'import json, sys; path, root = sys.argv[1:]; design = json.load(open(path)); \
	    move = lambda names: [root + "/" + name for name in names]; \
	    design["files"] = move(design["files"]); design["model"] = root + "/" + design["model"]; \
	    design["bench"]["files"] = move(design["bench"]["files"]); \
	    json.dump(design, open(path, "w"), indent=2)' $@ $(ECO_SRC)

#------------------------------------------------------------------
# Synthesis of the patched RTL
#------------------------------------------------------------------
# With 1.1's script and settings, so that registers keep their names.
# The netlist is the reference of the equivalence check only.
eco-synth: $(ECO_JSON)
	$(ECO_MAKE) synth

#------------------------------------------------------------------
# The change on the routed database
#------------------------------------------------------------------
eco-layout: $(ECO_FLOW)/6_final.odb

$(ECO_FLOW)/eco.hash: FORCE $(B)/6_final.odb
	@$(STAMP) $@ "$(SETTINGS)" $(B)/6_final.odb $(B)/6_final.def $(B)/6_final.spef $(SETUP_TCL) \
	    $(FUNC_SDC) eco/bank_select.tcl eco/changed_nets.py

# The GDS and views of an earlier ECO database go with it. The inner
# make leaves the rule out, since its own 6_final.odb is this file.
ifneq ($(B),$(ECO_FLOW))
$(ECO_FLOW)/6_final.odb: $(ECO_FLOW)/eco.hash
	@mkdir -p $(ECO_FLOW)/logs $(ECO_FLOW)/reports
	rm -rf $(ECO_FLOW)/6_final.gds $(ECO_FLOW)/views
	BUILD_DIR=$(ECO_FLOW) ECO_START=$(B) $(RUN_OR) eco/bank_select.tcl 2>&1 | tee $(ECO_FLOW)/logs/eco.log
	@test -s $(ECO_FLOW)/6_final.spef
endif

eco-gds: eco-synth $(ECO_FLOW)/6_final.odb
	$(ECO_MAKE) gds

eco-views: $(ECO_FLOW)/6_final.odb
	$(ECO_MAKE) views

#------------------------------------------------------------------
# Checks
#------------------------------------------------------------------
# Bench, coverage and mutants on the patched RTL, as CI runs them
eco-function: $(ECO_JSON)
	$(SIGNOFF) run $(ECO_CFG) --only lock,design,bench,coverage,mutants -j $(CORES) \
	    --out build/signoff/eco1_function

eco-signoff-run:
	$(SIGNOFF) run $(ECO_CFG) -j $(CORES)

eco-own-checks:
	$(ECO_MAKE) own-checks
