# Release 1.1 ECO: resynthesis of the patched RTL and the scripted change on release 1.0's routed chip

ECO_THREADS ?= 6

# Resynthesis
# The patched RTL goes to a flow folder of its own, copied by content so that an
# unchanged patch does not restart synthesis. Its netlist is the equivalence reference.
ECO_SYNTH_WORK = build/eco/flow
.PHONY: eco-synth
eco-synth: FLOW_WORK = $(ECO_SYNTH_WORK)
eco-synth: FLOW_THREADS = $(ECO_THREADS)
eco-synth: FLOW_VARIANT = base
eco-synth: eco-src
	mkdir -p $(ECO_SYNTH_WORK)/src/rtl
	rsync -rc --delete $(ECO_SRC)/rtl/ $(ECO_SYNTH_WORK)/src/rtl/
	$(FLOW_MAKE) synth

# Scripted change on the routed chip
# eco/eco_patch.tcl edits release 1.0's final database (variant eco) with release
# 1.0's sign-off parasitics and writes the variant eco11's 6_1_fill.odb, from which the
# flow writes the final files and flow-gds adds the seal ring and fill. Release 1.0's
# flow runs only where its final database is missing.
ECO11_VARIANT = eco11
ECO11_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/amaryllis/$(ECO11_VARIANT)
ECO_PARASITICS ?= build/signoff/amaryllis/parasitics
.PHONY: eco-flow
eco-flow: FLOW_THREADS = $(ECO_THREADS)
eco-flow: | $(FINAL_RESULTS)/6_final.odb
	mkdir -p $(ECO11_RESULTS)
	cp $(FINAL_RESULTS)/6_1_fill.sdc $(ECO11_RESULTS)/6_1_fill.sdc
	$(FLOW_MAKE) FLOW_VARIANT=$(ECO11_VARIANT) run RUN_SCRIPT=$(CURDIR)/eco/eco_patch.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco11 ECO_START_VARIANT=$(ECO_VARIANT) \
	  ECO_PARASITICS=$(CURDIR)/$(ECO_PARASITICS) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)
	$(FLOW_MAKE) FLOW_VARIANT=$(ECO11_VARIANT) do-6_report do-gds
	$(MAKE) --no-print-directory flow-gds ECO_VARIANT=$(ECO11_VARIANT)

# Timing of a variant in every mode at the three sign-off corners
# Sign-off scales one extraction's capacitance per corner (C_UNIT 1.12 at slow, 0.88 at
# fast), and the flow's own extraction gets the same factors here. TIMING_JOBS sessions
# run at a time with two threads each.
TIMING_VARIANT ?= $(ECO11_VARIANT)
TIMING_JOBS ?= 3
TIMING_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/amaryllis/$(TIMING_VARIANT)
ECO_TIMING = build/eco/timing/$(TIMING_VARIANT)
.PHONY: eco-timing
eco-timing:
	mkdir -p $(ECO_TIMING)
	sed '0,/^\*C_UNIT/s/^\*C_UNIT .*/*C_UNIT 1.12 PF/' $(TIMING_RESULTS)/6_final.spef > $(ECO_TIMING)/slow.spef
	cp $(TIMING_RESULTS)/6_final.spef $(ECO_TIMING)/typ.spef
	sed '0,/^\*C_UNIT/s/^\*C_UNIT .*/*C_UNIT 0.88 PF/' $(TIMING_RESULTS)/6_final.spef > $(ECO_TIMING)/fast.spef
	for mode in func shift capture; do for corner in slow typ fast; do echo $$mode $$corner; done; done \
	  | xargs -P $(TIMING_JOBS) -L 1 sh -c 'MODE=$$0 CORNER=$$1 ODB_FILE=$(TIMING_RESULTS)/6_final.odb \
	      SPEF_FILE=$(ECO_TIMING)/$$1.spef openroad -no_init -no_splash -exit -threads 2 eco/eco_timing.tcl \
	      > $(ECO_TIMING)/$$0_$$1.log 2>&1'
	grep -h '^slack' $(ECO_TIMING)/*.log | sort | tee $(ECO_TIMING)/slack.txt
	rm $(ECO_TIMING)/*.spef

# Figures of the change: cells by kind, fill removed, cells moved or resized, nets
# whose wiring changed, a picture with the new cells marked, and the worst paths
# through the new cells (on the flow's extraction, unscaled)
ECO_REPORT = build/eco/report
.PHONY: eco-measure
eco-measure:
	mkdir -p $(ECO_REPORT)
	$(PYTHON_EXE) eco/eco_compare.py $(FINAL_RESULTS)/6_final.def $(ECO11_RESULTS)/6_final.def \
	  --added $(ECO_REPORT)/added_cells.txt | tee $(ECO_REPORT)/changes.txt
	klayout -zz -r eco/eco_image.py -rd layout=$(ECO11_RESULTS)/6_final.def \
	  -rd cells=$(ECO_REPORT)/added_cells.txt -rd image=build/amaryllis_eco11.png
	for mode in func shift capture; do for corner in slow typ fast; do echo $$mode $$corner; done; done \
	  | xargs -P $(TIMING_JOBS) -L 1 sh -c 'MODE=$$0 CORNER=$$1 ECO_CELLS=$(ECO_REPORT)/added_cells.txt \
	      ODB_FILE=$(ECO11_RESULTS)/6_final.odb SPEF_FILE=$(ECO11_RESULTS)/6_final.spef openroad -no_init -no_splash \
	      -exit -threads 2 eco/eco_timing.tcl' | grep -h "^new-cell" | sort | tee $(ECO_REPORT)/new_cell_paths.txt

# Scan chains of the ECO's database: the walk from each scan input pad, then the shift
# simulation through every chain
.PHONY: eco-scan
eco-scan:
	mkdir -p build/eco/scan
	SCAN_ODB=$(ECO11_RESULTS)/6_final.odb SCAN_NETLIST=build/eco/scan/scan_walk.v \
	  SCAN_CHAIN_LIST=build/eco/scan/chains.txt openroad -no_init -exit -threads 2 scripts/scan_chains.tcl
	SCAN_BUILD=$(CURDIR)/build/eco/scan_shift bash scripts/scan_shift.sh $(ECO11_RESULTS)/6_final.odb

# Layout and logic checks of sign-off on the ECO's database
.PHONY: eco-check
eco-check:
	signoff run signoff/amaryllis-eco.toml -j $(ECO_THREADS) --only frozen,equiv,structure,placement,routing,antenna \
	  --out build/signoff/eco_layout
