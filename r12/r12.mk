# Release 1.2: the RTL through the whole flow on its own outline

R12_THREADS ?= 8
R12_WORK = build/r12/flow
R12_VARS = FLOW_WORK=$(R12_WORK) FLOW_CONFIG=flow/config_r12.mk FLOW_RTL=rtl \
  FLOW_THREADS=$(R12_THREADS)
R12_RESULTS = $(R12_WORK)/results/ihp-sg13g2/amaryllis

.PHONY: r12-place r12-cts r12-grt r12-final
r12-place r12-cts r12-grt r12-final: r12-%:
	$(MAKE) --no-print-directory flow-$* $(R12_VARS)

# Supply source points of the IR-drop check
# scripts/power_sources.tcl derives them from a routed database. On release 1.0's
# chip they must equal the points typed in signoff/amaryllis.toml, and release 1.2's
# generated file must equal a fresh derivation from its own chip.
.PHONY: power-sources r12-power
power-sources:
	mkdir -p build/power
	ODB_FILE=$(FINAL_RESULTS)/6_final.odb POWER_TOML=build/power/r10.toml \
	  openroad -no_init -exit -threads 1 scripts/power_sources.tcl
	$(PYTHON_EXE) scripts/same_power.py build/power/r10.toml signoff/amaryllis.toml

r12-power:
	mkdir -p build/power
	ODB_FILE=$(R12_RESULTS)/eco/6_final.odb POWER_TOML=build/power/r12.toml \
	  openroad -no_init -exit -threads 1 scripts/power_sources.tcl
	$(PYTHON_EXE) scripts/same_power.py build/power/r12.toml signoff/amaryllis-r12.power.toml

# Final database, sign-off and own checks
# The flow runs again only where the final files are missing or the content of the
# RTL, the constraints or the flow's scripts and settings changed.
R12_INPUTS = rtl/*.sv constraints/*.sdc flow/*.mk flow/*.tcl flow/*.py views/serdes_phy*
.PHONY: r12-build r12-signoff r12-own-checks views12
r12-build:
	@sum=$$(cat $(R12_INPUTS) | md5sum | cut -d' ' -f1); \
	if [ -f $(R12_RESULTS)/eco/6_final.gds ] && [ "$$(cat $(R12_RESULTS)/eco/inputs.md5 2>/dev/null)" = "$$sum" ]; then \
	  echo "release 1.2 database up to date ($$sum)"; \
	else \
	  $(MAKE) --no-print-directory r12-final && echo "$$sum" > $(R12_RESULTS)/eco/inputs.md5; \
	fi

r12-signoff: r12-build phy-views
	signoff run signoff/amaryllis-r12.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory r12-own-checks

# The own checks on release 1.2's RTL and database
# With the chains in release 1.2's order, 512 candidates of the capture search left
# the RMII sent toggle's crossing without a source change, and on the floorplan with
# the PHY 50.4 um in 1,024 did too (run r12m), so 2,048 are tried.
R12_MAKE = $(MAKE) --no-print-directory $(R12_VARS)
r12-own-checks:
	XCHECK_BUILD=$(CURDIR)/build/r12/xcheck sh scripts/xcheck.sh
	SCAN_BUILD=$(CURDIR)/build/r12/scan $(R12_MAKE) scan-shift
	CAPTURE_BUILD=$(CURDIR)/build/r12/capture CAPTURE_CANDIDATES=2048 $(R12_MAKE) capture-sim
	$(R12_MAKE) clock-tree phy-slack phy-isolation drc-tm2-br drc-tm2-br-cases check-level-outputs check-level-outputs-cases
	$(MAKE) --no-print-directory equiv-survivors
	$(PYTHON_EXE) scripts/check_floorplan.py --odb $(R12_RESULTS)/eco/6_final.odb --config flow/config_r12.mk
	$(MAKE) --no-print-directory r12-power views12

# Hand-off set of release 1.2 in build/handoff12
views12: r12-build
	$(R12_MAKE) views HANDOFF=build/handoff12

# Repair cells, delay-cell classes and test-mode clock arrivals
# r12-repair-report measures release 1.2 at R12_STAGE (4_cts on the placement estimate,
# or the final chip with its extraction). Release 1.1's baseline, and the picture of
# test-mode clock arrivals beside it, need release 1.1's database, which builds at
# commit 5d772da (make repair-report and make r12-clock-picture there).
REPAIR_REPORT = build/repair
R12_STAGE ?= final
.PHONY: r12-repair-report
r12-repair-report:
	if [ "$(R12_STAGE)" = final ]; then \
	  $(PYTHON_EXE) scripts/repair_report.py --odb $(R12_RESULTS)/eco/6_final.odb --spef $(R12_RESULTS)/eco/6_final.spef \
	    --reference $(R12_RESULTS)/base/1_2_yosys.v --out $(REPAIR_REPORT)/r12_final; \
	else \
	  $(PYTHON_EXE) scripts/repair_report.py --odb $(R12_RESULTS)/base/$(R12_STAGE).odb \
	    --reference $(R12_RESULTS)/base/1_2_yosys.v --out $(REPAIR_REPORT)/r12_$(R12_STAGE); \
	fi

# The targets of the area recovery, release 1.2's final chip against release 1.1's
# figures in runs/r12_baseline.txt
.PHONY: r12-targets
r12-targets:
	python3 scripts/r12_targets.py runs/r12_baseline.txt $(REPAIR_REPORT)/r12_final/repair_report.txt

# Constraints, taps, floorplan and scan targets on release 1.2's placed database
.PHONY: r12-check-early r12-check-floorplan
r12-check-early:
	signoff run signoff/amaryllis-r12.toml -j $(SIGNOFF_THREADS) --early $(R12_RESULTS)/base/3_place.odb \
	  --out build/signoff/r12-early

r12-check-floorplan:
	$(PYTHON_EXE) scripts/check_floorplan.py --odb $(R12_RESULTS)/base/3_place.odb --config flow/config_r12.mk
