# Release 1.1: whole sign-off, own checks and hand-off views of the ECO's database
# They follow release 1.0's make signoff in the same build/. The ECO's flow runs again
# only where its final files are missing or the content of its inputs (scripts,
# patches, release 1.0's final database) changed.

ECO11_INPUTS = eco/eco_patch.tcl eco/rtl.patch $(FINAL_RESULTS)/6_final.odb
.PHONY: eco-final eco-signoff eco-own-checks views11
eco-final: | $(FINAL_FILES)
	@sum=$$(cat $(ECO11_INPUTS) | md5sum | cut -d' ' -f1); \
	if [ -f $(ECO11_RESULTS)/6_final.gds ] && [ "$$(cat $(ECO11_RESULTS)/inputs.md5 2>/dev/null)" = "$$sum" ]; then \
	  echo "release 1.1 database up to date ($$sum)"; \
	else \
	  $(MAKE) --no-print-directory eco-synth eco-flow && echo "$$sum" > $(ECO11_RESULTS)/inputs.md5; \
	fi

eco-signoff: eco-src eco-synth eco-final phy-views
	signoff run signoff/amaryllis-eco.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory eco-own-checks

# The own checks of release 1.0, on release 1.1's RTL copy and database
# The three new flops shift the chains, and 128 candidates of the capture search then
# leave three write-pointer crossings of the Ethernet queue 2 unmoved; 512 move all 73.
ECO11_MAKE = $(MAKE) --no-print-directory ECO_VARIANT=$(ECO11_VARIANT)
eco-own-checks: eco-src
	XCHECK_BUILD=$(CURDIR)/build/eco/xcheck sh scripts/xcheck.sh $(ECO_SRC)
	SCAN_BUILD=$(CURDIR)/build/eco/scan $(ECO11_MAKE) scan-shift
	CAPTURE_BUILD=$(CURDIR)/build/eco/capture CAPTURE_CANDIDATES=512 $(ECO11_MAKE) capture-sim
	$(ECO11_MAKE) clock-tree phy-slack phy-isolation check-level-outputs check-level-outputs-cases
	$(MAKE) --no-print-directory eco-equiv-survivors
	$(PYTHON_EXE) scripts/check_floorplan.py --odb $(ECO11_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory views11

# Hand-off set of release 1.1 in build/handoff11; make views still writes release 1.0's
views11: eco-final
	$(ECO11_MAKE) views HANDOFF=build/handoff11
