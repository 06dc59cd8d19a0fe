# Functional ECO swfence (release 1.1) on release 1.0's final database,
# included by the top Makefile after flow/flow.mk. The patches in eco/swfence
# are applied to a copy of rtl/ and tb/ under build/swfence; release 1.0's
# sources and scripts stay as they are.

SWFENCE          = $(FCA_ROOT)/build/swfence
SWFENCE_SOURCE   = $(SWFENCE)/src
SWFENCE_DESIGN   = eco/swfence/design.json
SWFENCE_CONFIG   = signoff/sabie_fca_swfence.toml
SWFENCE_RESULTS  = $(FLOW_WORK)/results/asap7/sabie_fca/swfence
SWFENCE_REPORTS  = $(FLOW_WORK)/reports/asap7/sabie_fca/swfence
SWFENCE_WORK     = $(FLOW_WORK)/objects/asap7/sabie_fca/swfence/eco
SWFENCE_PATCHES  = eco/swfence/rtl.patch eco/swfence/tb.patch
# Release 1.0's constraints with those of the reset synchronizers' set pins
SWFENCE_SDC      = eco/swfence/sdc/func.sdc eco/swfence/sdc/shift.sdc eco/swfence/sdc/reset_sets.sdc
SWFENCE_ORFS     = $(ORFS) FCA_SDC_FILE=$(FCA_ROOT)/eco/swfence/sdc/func.sdc
SWFENCE_HANDOFF ?= $(FCA_ROOT)/build/handoff-swfence
# The hand-off manifest names the run; by default the commit
SWFENCE_RUN     ?= swfence-$(shell git -C $(FCA_ROOT) rev-parse --short=7 HEAD 2>/dev/null || echo unknown)

.PHONY: swfence-source swfence-synth swfence-eco swfence-timing swfence-timing-run swfence-handoff swfence-function \
  swfence-sdc swfence-checks swfence-run swfence-frozen swfence-signoff swfence-image

swfence-source:
	rm -rf $(SWFENCE_SOURCE) && mkdir -p $(SWFENCE_SOURCE)
	cp -r $(FCA_ROOT)/rtl $(FCA_ROOT)/tb $(SWFENCE_SOURCE)/
	cd $(SWFENCE_SOURCE) && for patch in $(SWFENCE_PATCHES); do \
	  patch -p1 --quiet --no-backup-if-mismatch < $(FCA_ROOT)/$$patch || exit 1; done
	$(PYTHON_EXE) -c 'import json, sys; print("\n".join(sys.argv[2] + "/" + name for name in json.load(open(sys.argv[1]))["files"]))' \
	  $(FCA_ROOT)/$(SWFENCE_DESIGN) $(FCA_ROOT) > $(SWFENCE)/rtl_list.txt

SWFENCE_RTL = $(SWFENCE_DESIGN) $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("$(FCA_ROOT)/$(SWFENCE_DESIGN)"))["files"]))')

# The project's synthesis script and settings on the patched copy
swfence-synth: swfence-source
	$(STAGE) --name swfence_synth --inputs $(SWFENCE_RTL) $(FLOW_COMMON) flow/scripts/synth.tcl \
	  --outputs $(SWFENCE_RESULTS)/1_2_yosys.v $(SWFENCE_RESULTS)/1_synth.odb -- \
	  $(ORFS) FLOW_VARIANT=swfence FCA_RTL_LIST=$(SWFENCE)/rtl_list.txt do-yosys-canonicalize do-yosys do-1_synth

# The patch, its placement and routing (flow/swfence_eco.mk)
include $(FCA_ROOT)/flow/swfence_eco.mk
swfence-eco: flow-eco swfence-synth
	$(STAGE) --name swfence_eco --after $(FLOW_STAMPS)/eco.sha $(FLOW_STAMPS)/swfence_synth.sha \
	  --inputs $(FLOW_BACKEND) flow/swfence_eco.mk flow/scripts/eco_netlist.tcl flow/scripts/eco_patch.py \
	  flow/scripts/eco_swfence.tcl flow/scripts/eco_swfence_route.tcl flow/scripts/eco_guides.tcl \
	  eco/swfence/access_pins.txt eco/swfence/rebuild_roots.txt $(SWFENCE_SDC) \
	  --outputs $(SWFENCE_RESULTS)/eco_routed.odb -- \
	  $(MAKE) --no-print-directory -f $(FCA_ROOT)/Makefile swfence-eco-run

# The timing ECO on the routed database: SLVT twins on the worst setup paths,
# with no cell moved and no wire changed (eco_swfence_vt.tcl), then the flow's
# final report and GDS. Target and floors in ps: the target keeps a few ps
# over sign-off's bar of 0, which the stage's figure met within 0.1 ps in run
# swfence-5; port 1's w_inval path, the last one, reaches +4.6 ps in run
# swfence-6 with every cell on it that gains swapped. The hold floor stays
# under the routed database's +2.0 ps, and the guard on a swapped cell's own
# pins allows for the typical corner, which the flow does not load.
SWFENCE_VT_TARGET     ?= 4
SWFENCE_VT_HOLD_FLOOR ?= 1.5
SWFENCE_VT_HOLD_GUARD ?= 10
SWFENCE_VT_MAX_SWAPS  ?= 300
# The slew bar keeps 10 ps under sign-off's 320 ps at the slow corner; the
# stage's figure and sign-off's agreed within 0.1 ps in run swfence-6
SWFENCE_VT_SLEW_LIMIT ?= 310
swfence-timing: swfence-eco
	$(STAGE) --name swfence_timing --after $(FLOW_STAMPS)/swfence_eco.sha \
	  --inputs $(FLOW_BACKEND) flow/swfence.mk flow/scripts/eco_swfence_vt.tcl flow/scripts/eco_extract.tcl $(SWFENCE_SDC) \
	  --outputs $(SWFENCE_RESULTS)/6_final.odb $(SWFENCE_RESULTS)/6_final.gds -- \
	  $(MAKE) --no-print-directory -f $(FCA_ROOT)/Makefile swfence-timing-run

swfence-timing-run:
	rm -f $(SWFENCE_RESULTS)/6_1_fill.odb $(SWFENCE_RESULTS)/6_final.* $(SWFENCE_RESULTS)/6_1_merged.gds
	FCA_ECO_INPUT=$(SWFENCE_RESULTS)/eco_routed.odb FCA_VT_SPEF=$(SWFENCE_WORK)/eco_routed.spef \
	  $(ORFS) FLOW_VARIANT=swfence run RUN_SCRIPT=$(FCA_ROOT)/flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=eco_extract
	FCA_ECO_INPUT=$(SWFENCE_RESULTS)/eco_routed.odb FCA_ECO_OUTPUT=$(SWFENCE_RESULTS)/6_1_fill.odb \
	  FCA_VT_SPEF=$(SWFENCE_WORK)/eco_routed.spef FCA_VT_LISTING=$(SWFENCE_RESULTS)/eco_vt_swaps.txt \
	  FCA_VT_SETUP_TARGET=$(SWFENCE_VT_TARGET) FCA_VT_HOLD_FLOOR=$(SWFENCE_VT_HOLD_FLOOR) \
	  FCA_VT_HOLD_GUARD=$(SWFENCE_VT_HOLD_GUARD) FCA_VT_MAX_SWAPS=$(SWFENCE_VT_MAX_SWAPS) \
	  FCA_VT_SLEW_LIMIT=$(SWFENCE_VT_SLEW_LIMIT) \
	  $(SWFENCE_ORFS) FLOW_VARIANT=swfence run RUN_SCRIPT=$(FCA_ROOT)/flow/scripts/eco_swfence_vt.tcl RUN_LOG_NAME_STEM=eco_swfence_vt
	$(ORFS) FLOW_VARIANT=swfence do-6_final.sdc do-6_report do-gds

# Hand-off views of release 1.1, read back as for release 1.0
swfence-handoff: swfence-timing
	FCA_DESIGN=$(SWFENCE_DESIGN) $(MAKE) --no-print-directory -f $(FCA_ROOT)/flow/flow.mk \
	  FCA_SDC_FILE=$(FCA_ROOT)/eco/swfence/sdc/func.sdc flow-handoff-run flow-handoff-check HANDOFF_VARIANT=swfence HANDOFF=$(SWFENCE_HANDOFF) HANDOFF_RUN=$(SWFENCE_RUN)

# Release 1.1's func.sdc is release 1.0's with the reset synchronizers' set
# pins in place of their data pins; this writes it, to be committed
swfence-sdc:
	cd $(FCA_ROOT) && $(PYTHON_EXE) flow/scripts/swfence_sdc.py --release flow/sdc/func.sdc \
	  --sets eco/swfence/sdc/reset_sets.sdc --out eco/swfence/sdc/func.sdc

# Function checks of the patched copy
swfence-function: swfence-source
	signoff run $(SWFENCE_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/swfence-function

# The project's own checks on the ECO's layout, in folders of their own
SWFENCE_CHECKS_ENV = FCA_DESIGN=$(SWFENCE_DESIGN) FCA_VARIANT=swfence FCA_SYNTH_VARIANT=swfence \
  FCA_CHECKS_BUILD=checks-swfence FCA_FOUR_STATE_NETLIST=$(SWFENCE_RESULTS)/6_final.odb
swfence-checks:
	$(SWFENCE_CHECKS_ENV) $(MAKE) --no-print-directory checks CHECK_RESULTS=$(FCA_ROOT)/build/checks-swfence/results \
	  CHECKS_SUMMARY_ARGS="--results build/checks-swfence/results"

swfence-run:
	signoff run $(SWFENCE_CONFIG) $(SIGNOFF_ARGS)

# The [frozen] except list and goals of the sign-off configuration follow the
# patch and the layout; this writes them from the patch's summary and listing
# and both databases' DEF, to be committed
swfence-frozen:
	$(PYTHON_EXE) $(FCA_ROOT)/flow/scripts/frozen_table.py --summary $(SWFENCE_RESULTS)/eco_patch.json \
	  --listing $(SWFENCE_RESULTS)/eco_patch.txt --config $(FCA_ROOT)/$(SWFENCE_CONFIG) \
	  --start-def $(ECO_RESULTS)/6_final.def --final-def $(SWFENCE_RESULTS)/6_final.def

# Release 1.0 through its own sign-off, then the ECO through its own
swfence-signoff: signoff swfence-handoff
	$(MAKE) -k -j2 --output-sync=target swfence-checks swfence-run

# Placement and routing picture of the ECO's database
swfence-image:
	FCA_PLACED_ODB=$(SWFENCE_RESULTS)/6_final.odb FCA_BOXES=$(SWFENCE_REPORTS)/route_boxes.txt \
	  $(ORFS) FLOW_VARIANT=swfence run RUN_SCRIPT=$(FCA_ROOT)/flow/scripts/image.tcl RUN_LOG_NAME_STEM=route_image
	$(PYTHON_EXE) $(FCA_ROOT)/flow/scripts/image.py --boxes $(SWFENCE_REPORTS)/route_boxes.txt \
	  --drc $(SWFENCE_REPORTS)/eco_swfence_route_drc.rpt --out $(SWFENCE_REPORTS)/route.png --width 800
