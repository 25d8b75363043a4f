# Amaryllis-CPRI: checks, flow and hand-off views

SHELL := /bin/bash
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR ?= /tmp
export PYTHON_EXE ?= /opt/eda/bin/python3

CONFIG = signoff/amaryllis.toml
SIGNOFF_THREADS ?= 8

include flow/flow.mk
include eco/eco.mk

.PHONY: ci model cases bench xcheck check-function check-early check-floorplan \
        place route signoff own-checks scan-shift capture-sim clock-tree phy-slack phy-isolation views phy-views \
        equiv-survivors check-level-outputs check-level-outputs-cases clean

# The test command of the README: every check that a landing must pass
# The flow part runs release 1.2's flow through global placement.
ci: model xcheck check-function eco-check-function check-level-outputs-cases r12-place r12-check-early \
    r12-check-floorplan

# Reference model self-test and the directed cases it generates
model:
	python3 -m model.selftest

cases:
	python3 scripts/gen_cases.py

# Chip testbench on the RTL, as signoff builds it
bench:
	bash tests/run_bench.sh

# Four-state simulation: no control output unknown after reset
xcheck:
	bash scripts/xcheck.sh

# Lock, design, bench, coverage and mutants on the RTL
check-function:
	signoff run $(CONFIG) -j $(SIGNOFF_THREADS) --only lock,design,bench,coverage,mutants \
	  --out build/signoff/function

# The same on release 1.1's patched copy
eco-check-function: eco-src
	signoff run signoff/amaryllis-eco.toml -j $(SIGNOFF_THREADS) --only lock,design,bench,coverage,mutants \
	  --out build/signoff/eco-function

# Synthesis through global placement
place: flow-place

# Constraints and taps on the placed database
check-early:
	signoff run $(CONFIG) -j $(SIGNOFF_THREADS) --early $(FLOW_RESULTS)/3_place.odb \
	  --out build/signoff/early

# Floorplan and scan targets on the placed database and the flow's settings
check-floorplan:
	$(PYTHON_EXE) scripts/check_floorplan.py --odb $(FLOW_RESULTS)/3_place.odb

route: flow-route

# Whole sign-off on the routed chip, then the project's own checks
signoff: flow-final phy-views
	signoff run $(CONFIG) -j $(SIGNOFF_THREADS)
	$(MAKE) own-checks

# Targets that the sign-off command does not measure
own-checks: xcheck scan-shift capture-sim clock-tree phy-slack phy-isolation equiv-survivors \
            check-level-outputs check-level-outputs-cases
	$(PYTHON_EXE) scripts/check_floorplan.py --odb $(FINAL_RESULTS)/6_final.odb

# Mutant survivors with no effect at the pins, proved equal to the RTL; the second
# mutation of each case matters and must be found different
equiv-survivors:
	python3 tests/equiv/run_equiv.py downlink_load
	python3 tests/equiv/run_equiv.py downlink_load --mutation phase --expect different
	python3 tests/equiv/run_equiv.py request_sync
	python3 tests/equiv/run_equiv.py request_sync --mutation one_flop --expect different

# alarm, spi_irq_n and tick_10ms each from one flop through buffers or an inverter,
# which their multicycle paths in the SDC rely on
check-level-outputs:
	python3 scripts/check_level_outputs.py $(FINAL_RESULTS)/6_final.v

# The same check on a good netlist and on one with a gate after the alarm flop
check-level-outputs-cases:
	python3 scripts/check_level_outputs.py tests/cases/level_outputs_good.v
	mkdir -p build
	! python3 scripts/check_level_outputs.py tests/cases/level_outputs_gate.v > build/level_outputs_gate.log
	grep -q "^FAIL alarm: .*alarm_gate (sg13g2_nand2_1)" build/level_outputs_gate.log
	grep -q "^2 of 3 level outputs" build/level_outputs_gate.log

scan-shift:
	bash scripts/scan_shift.sh $(FINAL_RESULTS)/6_final.odb

# Scan capture on the routed netlist with its extracted delays, slow and fast corners
capture-sim:
	bash scripts/capture_sim.sh $(FINAL_RESULTS)

clock-tree:
	ODB_FILE=$(FINAL_RESULTS)/6_final.odb SPEF_FILE=$(FINAL_RESULTS)/6_final.spef \
	  openroad -no_init -exit scripts/clock_tree_report.tcl

phy-slack:
	ODB_FILE=$(FINAL_RESULTS)/6_final.odb SPEF_FILE=$(FINAL_RESULTS)/6_final.spef \
	  openroad -no_init -exit scripts/phy_interface_slack.tcl

phy-isolation:
	$(PYTHON_EXE) scripts/check_phy_isolation.py --gds $(FINAL_RESULTS)/6_final.gds

# Hand-off views of the routed chip: GDS, LEF, Liberty, netlist, SPEF, SDC, PHY views, pad list
# The flow runs only where its final files are missing, never because of their dates.
HANDOFF = build/handoff
FINAL_FILES = $(FINAL_RESULTS)/6_final.odb $(FINAL_RESULTS)/6_final.gds $(FINAL_RESULTS)/6_final.v
$(FINAL_FILES) &:
	$(MAKE) --no-print-directory flow-final

$(FLOW_WORK)/views/serdes_phy.gds: | $(FINAL_FILES)
	$(MAKE) --no-print-directory flow-sources

views: | $(FINAL_FILES) $(FLOW_WORK)/views/serdes_phy.gds
	mkdir -p $(HANDOFF)
	cp $(FINAL_RESULTS)/6_final.gds $(HANDOFF)/amaryllis_chip.gds
	cp $(FINAL_RESULTS)/6_final.v $(HANDOFF)/amaryllis_chip.v
	cp constraints/amaryllis_func.sdc constraints/amaryllis_shift.sdc constraints/amaryllis_capture.sdc $(HANDOFF)/
	cp views/serdes_phy.lef views/serdes_phy_*.lib views/sg13g2_IOPadAnalog.lib views/serdes_phy_model.sv \
	  $(FLOW_WORK)/views/serdes_phy.gds $(HANDOFF)/
	ODB_FILE=$(FINAL_RESULTS)/6_final.odb HANDOFF_DIR=$(HANDOFF) \
	  openroad -no_init -exit -threads 2 scripts/handoff_views.tcl
	SCAN_ODB=$(FINAL_RESULTS)/6_final.odb SCAN_NETLIST=$(HANDOFF)/scan_walk.v \
	  SCAN_CHAIN_LIST=$(HANDOFF)/amaryllis_chip_scan_chains.txt \
	  openroad -no_init -exit scripts/scan_chains.tcl > $(HANDOFF)/scan_chains.log
	rm $(HANDOFF)/scan_walk.v
	$(PYTHON_EXE) scripts/check_pad_list.py $(HANDOFF)/amaryllis_chip_pads.csv doc/integration.rst

# Fresh copy of the PHY's generated views, rewritten only where their content changes
PHY_VIEWS_BUILD = build/views
phy-views:
	rm -rf $(PHY_VIEWS_BUILD)/new
	$(PYTHON_EXE) views/serdes_phy_views.py $(PHY_VIEWS_BUILD)/new
	rsync -rc $(PHY_VIEWS_BUILD)/new/ $(PHY_VIEWS_BUILD)/
	rm -rf $(PHY_VIEWS_BUILD)/new

clean:
	rm -rf build/flow build/signoff build/bench

# Release 1.1: a functional ECO on release 1.0's routed chip
# eco/rtl.patch and eco/tests.patch apply to a copy of the RTL and bench in
# build/eco/src, which eco/design.json names. Files there change only where
# their content does, so the later steps redo only what a patch changed.
ECO_SRC = build/eco/src
.PHONY: eco-src eco-bench eco-bench-base eco-equiv-survivors
eco-src:
	rm -rf $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new
	cp -r rtl tb design.json $(ECO_SRC).new/
	cd $(ECO_SRC).new && patch -s -p1 --no-backup-if-mismatch < $(CURDIR)/eco/rtl.patch
	if [ -s eco/tests.patch ]; then \
	  cd $(ECO_SRC).new && patch -s -p1 --no-backup-if-mismatch < $(CURDIR)/eco/tests.patch; fi
	mkdir -p $(ECO_SRC)
	rsync -rc --delete $(ECO_SRC).new/ $(ECO_SRC)/
	rm -rf $(ECO_SRC).new

# Release 1.1's survivors on its RTL copy: 25 in the downlink load enable, whose
# load also clears word_error_q, and 27 in the unchanged SPI request synchroniser.
# framer_outputs proves on the receive chain what the first miter assumes.
ECO_EQUIV = build/eco/equiv
eco-equiv-survivors: eco-src
	python3 tests/equiv/run_equiv.py downlink_load_11 --out $(ECO_EQUIV)
	python3 tests/equiv/run_equiv.py downlink_load_11 --mutation phase --expect different --out $(ECO_EQUIV)
	python3 tests/equiv/run_equiv.py framer_outputs --out $(ECO_EQUIV)
	python3 tests/equiv/run_equiv.py framer_outputs --mutation read_every_cycle --expect different --out $(ECO_EQUIV)
	python3 tests/equiv/run_equiv.py request_sync --rtl-root $(ECO_SRC) --out $(ECO_EQUIV)
	python3 tests/equiv/run_equiv.py request_sync --rtl-root $(ECO_SRC) --mutation one_flop --expect different \
	  --out $(ECO_EQUIV)

# The ECO's bench on its RTL copy (make eco-bench RUNS="test=slips")
eco-bench: eco-src
	DESIGN_JSON=eco/design.json BENCH_BUILD=build/eco/bench bash tests/run_bench.sh $(RUNS)

# The ECO's bench on release 1.0's RTL, where every run in BASE_RUNS judges
# the new downlink rules and must fail
ECO_BASE = build/eco/base
BASE_RUNS = test=codeerr test=slips
eco-bench-base:
	rm -rf $(ECO_BASE)/src
	mkdir -p $(ECO_BASE)/src
	cp -r rtl tb $(ECO_BASE)/src/
	cd $(ECO_BASE)/src && patch -s -p1 --no-backup-if-mismatch < $(CURDIR)/eco/tests.patch
	sed 's#build/eco/src/#$(ECO_BASE)/src/#' eco/design.json > $(ECO_BASE)/design.json
	DESIGN_JSON=$(ECO_BASE)/design.json BENCH_BUILD=$(ECO_BASE)/bench \
	  bash tests/run_bench.sh $(BASE_RUNS) | tee $(ECO_BASE)/runs.txt || true
	grep -q "^total [0-9.]* s, \([0-9][0-9]*\) of \1 runs failed$$" $(ECO_BASE)/runs.txt

include eco/eco_signoff.mk
include r12/r12.mk
