# Amaryllis-CPRI: checks, flow and hand-off views

SHELL := /bin/bash
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR ?= /tmp
export PYTHON_EXE ?= /opt/eda/bin/python3

CONFIG = signoff/amaryllis-r12.toml
DESIGN_JSON = r12/design.json
SIGNOFF_THREADS ?= 8

include flow/flow.mk

.PHONY: ci model cases bench xcheck check-function signoff own-checks scan-shift capture-sim clock-tree \
        phy-slack phy-isolation drc-tm2-br drc-tm2-br-cases views phy-views equiv-survivors check-level-outputs check-level-outputs-cases clean

# The test command of the README: every check that a landing must pass
# The flow part runs the flow through global placement.
ci: model xcheck check-function check-level-outputs-cases drc-tm2-br-cases r12-place r12-check-early r12-check-floorplan

# Reference model self-test and the directed cases it generates
model:
	python3 -m model.selftest

cases:
	python3 scripts/gen_cases.py

# Chip testbench on the RTL, as signoff builds it
bench:
	DESIGN_JSON=$(DESIGN_JSON) bash tests/run_bench.sh

# Four-state simulation: no control output unknown after reset
xcheck:
	bash scripts/xcheck.sh

# Lock, design, bench, coverage and mutants on the RTL
check-function:
	signoff run $(CONFIG) -j $(SIGNOFF_THREADS) --only lock,design,bench,coverage,mutants,faults \
	  --out build/signoff/function

# Whole chip from a clean checkout: flow to GDS, sign-off, then the project's own checks
signoff: r12-signoff

own-checks: r12-own-checks

# Mutant survivors with no effect at the pins, proved equal to the RTL; the second
# mutation of each case matters and must be found different. framer_outputs proves on
# the receive chain what the downlink miter assumes.
EQUIV = build/equiv
equiv-survivors:
	python3 tests/equiv/run_equiv.py downlink_load_11 --out $(EQUIV)
	python3 tests/equiv/run_equiv.py downlink_load_11 --mutation phase --expect different --out $(EQUIV)
	python3 tests/equiv/run_equiv.py framer_outputs --out $(EQUIV)
	python3 tests/equiv/run_equiv.py framer_outputs --mutation read_every_cycle --expect different --out $(EQUIV)
	python3 tests/equiv/run_equiv.py request_sync --out $(EQUIV)
	python3 tests/equiv/run_equiv.py request_sync --mutation one_flop --expect different --out $(EQUIV)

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

# The kit's recommended rule TM2.bR as its text states it, on the final GDS
drc-tm2-br:
	$(PYTHON_EXE) scripts/check_tm2_br.py --gds $(FINAL_RESULTS)/6_final.gds

# The same check on a good layout and on one with the core ring of commit 0a37ef1
drc-tm2-br-cases:
	$(PYTHON_EXE) tests/cases/tm2_br_cases.py build/tm2_br
	$(PYTHON_EXE) scripts/check_tm2_br.py --gds build/tm2_br/tm2_br_good.gds
	! $(PYTHON_EXE) scripts/check_tm2_br.py --gds build/tm2_br/tm2_br_bad.gds > build/tm2_br/bad.log
	grep -q "^FAIL  TM2.bR at (1241.52, 338.04) in amaryllis_chip: 2.00 um over a run of 1818.33 um" build/tm2_br/bad.log
	grep -q "^2 markers of TM2.bR" build/tm2_br/bad.log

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

include r12/r12.mk
