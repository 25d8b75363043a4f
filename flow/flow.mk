# Physical design through OpenROAD-flow-scripts

FLOW_THREADS ?= 8
FLOW_WORK ?= build/flow
FLOW_CONFIG ?= flow/config.mk
FLOW_RTL ?= rtl
FLOW_VARIANT ?= base
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/amaryllis/$(FLOW_VARIANT)
# The platform's own GDS_ALLOW_EMPTY would override the design's, and some subcells of
# the kit's SRAMs are empty in its GDS, so the list is given on the command line.
ALLOW_EMPTY = RM_IHPSG13_[12]P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
FLOW_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) WORK_HOME=$(CURDIR)/$(FLOW_WORK) \
  NUM_CORES=$(FLOW_THREADS) FLOW_VARIANT=$(FLOW_VARIANT) GDS_ALLOW_EMPTY='$(ALLOW_EMPTY)'

.PHONY: flow-synth flow-floorplan flow-place flow-cts flow-grt flow-route flow-final flow-eco flow-gds flow-image flow-clean flow-sources

# Copy of the RTL that changes only where the content does (no timestamps kept)
# and the PHY's layout view
flow-sources:
	mkdir -p $(FLOW_WORK)/src/rtl $(FLOW_WORK)/views
	rsync -rc --delete $(FLOW_RTL)/ $(FLOW_WORK)/src/rtl/
	cd views && $(PYTHON_EXE) serdes_phy_gds.py $(CURDIR)/$(FLOW_WORK)/views/serdes_phy.new.gds
	cmp -s $(FLOW_WORK)/views/serdes_phy.new.gds $(FLOW_WORK)/views/serdes_phy.gds \
	  || mv $(FLOW_WORK)/views/serdes_phy.new.gds $(FLOW_WORK)/views/serdes_phy.gds

# Synthesis through global placement, the flow's part of CI
flow-place: flow-sources
	$(FLOW_MAKE) place

flow-synth: flow-sources
	$(FLOW_MAKE) synth

flow-floorplan: flow-sources
	$(FLOW_MAKE) floorplan

flow-cts: flow-sources
	$(FLOW_MAKE) cts

flow-grt: flow-sources
	$(FLOW_MAKE) grt

flow-route: flow-sources
	$(FLOW_MAKE) route

# Routed chip, its ECO, the final report and the GDS
flow-final: flow-sources
	$(FLOW_MAKE) $(CURDIR)/$(FLOW_WORK)/logs/ihp-sg13g2/amaryllis/$(FLOW_VARIANT)/6_report.log
	$(MAKE) --no-print-directory flow-eco
	$(MAKE) --no-print-directory flow-gds

# ECO on the routed database
# flow/eco_extract.tcl renames nets and extracts the base run's routed database as
# the next variant's 6_1_fill.odb. flow/eco.tcl balances the clock, repairs slew and
# hold with that extraction and routes the changed nets again, and the flow writes the
# final report, netlist, SPEF and merged GDS from its database.
ECO_VARIANT = eco
FINAL_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/amaryllis/$(ECO_VARIANT)
ECO_HOLD_MARGIN = 0.1
ECO_MAKE = $(FLOW_MAKE) FLOW_VARIANT=$(ECO_VARIANT)
ECO_SPEF = $(CURDIR)/$(FINAL_RESULTS)/6_0_extract.spef
flow-eco:
	mkdir -p $(FINAL_RESULTS)
	cp $(FLOW_RESULTS)/6_1_fill.odb $(FLOW_RESULTS)/6_1_fill.sdc $(FINAL_RESULTS)/
	$(ECO_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=6_0_extract ECO_SPEF=$(ECO_SPEF)
	$(ECO_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_SPEF=$(ECO_SPEF) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)
	$(ECO_MAKE) do-6_report do-gds

# Seal ring and fill
# They are added to the merged layout, outside the database, and the result replaces
# the flow's copy in 6_final.gds. The kit's seal ring spans the die, and
# flow/gds_fill.py moves its shapes into the top cell. That script also fills Activ,
# GatPoly and Metal2 to Metal5, since the kit's Activ filler takes over half an hour on
# this die and its metal squares leave the windows beside the PHY too thin, and the
# kit's filler then fills what is left, TopMetal1 and TopMetal2 included.
KIT_SCRIPTS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
KIT_KLAYOUT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz
# The seal ring spans the die outline of the final DEF.
flow-gds:
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py \
	  $$(awk '$$1 == "UNITS" { unit = $$4 } $$1 == "DIEAREA" { print "-rd width=" ($$7 - $$3) / unit, "-rd height=" ($$8 - $$4) / unit; exit }' $(FINAL_RESULTS)/6_final.def) \
	  -rd input=$(FINAL_RESULTS)/6_1_merged.gds -rd output=$(FINAL_RESULTS)/6_1_sealed.gds
	klayout -zz -r flow/gds_fill.py -rd input=$(FINAL_RESULTS)/6_1_sealed.gds \
	  -rd output=$(FINAL_RESULTS)/6_1_activ.gds
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/filler.py -rd output_file=$(FINAL_RESULTS)/6_final.gds \
	  -rd no_activ $(FINAL_RESULTS)/6_1_activ.gds

# Picture of a stage's layout, 3_place by default
LAYOUT_STAGE ?= 3_place
flow-image:
	ODB_FILE=$(FLOW_RESULTS)/$(LAYOUT_STAGE).odb DEF_FILE=$(FLOW_RESULTS)/$(LAYOUT_STAGE).def \
	  openroad -no_init -exit $(FLOW_HOME)/scripts/write_def.tcl
	klayout -zz -r flow/layout_image.py -rd layout=$(FLOW_RESULTS)/$(LAYOUT_STAGE).def \
	  -rd image=$(FLOW_WORK)/amaryllis_$(LAYOUT_STAGE).png

flow-clean:
	$(FLOW_MAKE) clean_all
