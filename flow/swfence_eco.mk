# Recipe of the ECO swfence's patch, placement and routing, included by
# flow/swfence.mk. It is kept in a file of its own, which is the stage
# swfence_eco's input in place of flow/swfence.mk, so that later stages'
# recipes can change without routing the patch again.

# Liberty of the slow corner for the patch's cell functions
SWFENCE_LIBERTY = $(filter-out %FAKE.lib,$(foreach vt,LVT RVT SLVT,\
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*))) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib

NETLIST_TSV = FCA_NETLIST_DB=$(1) FCA_NETLIST_OUT=$(2) $(ORFS) FLOW_VARIANT=swfence run \
  RUN_SCRIPT=$(FCA_ROOT)/flow/scripts/eco_netlist.tcl RUN_LOG_NAME_STEM=eco_netlist_$(3)

.PHONY: swfence-eco-run swfence-route

# The routed database is eco_routed.odb; the timing stage of flow/swfence.mk
# makes 6_1_fill.odb from it
# The patch takes about 20 minutes, so its result is kept with a digest of its
# inputs and used again while they stay the same
SWFENCE_PATCH_INPUTS = $(SWFENCE_WORK)/release.tsv $(SWFENCE_WORK)/swfence.tsv $(SWFENCE_WORK)/database.tsv \
  $(FCA_ROOT)/flow/scripts/eco_patch.py $(FCA_ROOT)/eco/swfence/rebuild_roots.txt $(SWFENCE_LIBERTY)
swfence-eco-run:
	rm -rf $(SWFENCE_WORK) && mkdir -p $(SWFENCE_WORK)
	rm -f $(SWFENCE_RESULTS)/[2-6]_* $(SWFENCE_RESULTS)/eco_edits* $(SWFENCE_RESULTS)/eco_routed* \
	  $(SWFENCE_RESULTS)/eco_touched* $(SWFENCE_RESULTS)/eco_access* $(SWFENCE_RESULTS)/eco_vt*
	$(call NETLIST_TSV,$(FLOW_RESULTS)/1_synth.odb,$(SWFENCE_WORK)/release.tsv,release)
	$(call NETLIST_TSV,$(SWFENCE_RESULTS)/1_synth.odb,$(SWFENCE_WORK)/swfence.tsv,swfence)
	$(call NETLIST_TSV,$(ECO_RESULTS)/6_final.odb,$(SWFENCE_WORK)/database.tsv,database)
	sha256sum $(SWFENCE_PATCH_INPUTS) | sed 's|  .*/|  |' > $(SWFENCE_WORK)/patch.digest
	if cmp -s $(SWFENCE_WORK)/patch.digest $(SWFENCE_RESULTS)/eco_patch.digest && \
	    test -s $(SWFENCE_RESULTS)/eco_patch.tcl; then echo "swfence-eco-run: patch inputs unchanged, patch kept"; \
	else rm -f $(SWFENCE_RESULTS)/eco_patch.*; \
	  $(PYTHON_EXE) $(FCA_ROOT)/flow/scripts/eco_patch.py --old $(SWFENCE_WORK)/release.tsv \
	    --new $(SWFENCE_WORK)/swfence.tsv --database $(SWFENCE_WORK)/database.tsv --liberty $(SWFENCE_LIBERTY) \
	    --rebuild $(FCA_ROOT)/eco/swfence/rebuild_roots.txt \
	    --edits $(SWFENCE_RESULTS)/eco_patch.tcl --listing $(SWFENCE_RESULTS)/eco_patch.txt \
	    --summary $(SWFENCE_RESULTS)/eco_patch.json && \
	  cp $(SWFENCE_WORK)/patch.digest $(SWFENCE_RESULTS)/eco_patch.digest; fi
	cp $(ECO_RESULTS)/5_route.sdc $(SWFENCE_RESULTS)/5_route.sdc
	FCA_ECO_INPUT=$(ECO_RESULTS)/6_final.odb FCA_ECO_SPEF=$(ECO_RESULTS)/6_final.spef \
	  FCA_ECO_PATCH=$(SWFENCE_RESULTS)/eco_patch.tcl FCA_ECO_EDITS=$(SWFENCE_RESULTS)/eco_edits.odb \
	  FCA_ECO_OUTPUT=$(SWFENCE_RESULTS)/6_1_fill.odb FCA_ECO_TOUCHED=$(SWFENCE_RESULTS)/eco_touched_nets.txt \
	  $(SWFENCE_ORFS) FLOW_VARIANT=swfence run RUN_SCRIPT=$(FCA_ROOT)/flow/scripts/eco_swfence.tcl RUN_LOG_NAME_STEM=eco_swfence
	grep -v '^#' $(FCA_ROOT)/eco/swfence/access_pins.txt > $(SWFENCE_RESULTS)/eco_access_pins.txt
	$(MAKE) --no-print-directory -f $(FCA_ROOT)/Makefile swfence-route

# The router can stop on a pin of an untouched net that has lost its access
# point (DRT-1231); that net is then routed again as well, up to five times.
# The pins that earlier runs met are in eco/swfence/access_pins.txt, and their
# nets are routed again from the first start.
SWFENCE_ROUTE_LOG = $(FLOW_WORK)/logs/asap7/sabie_fca/swfence/eco_swfence_route.log
swfence-route:
	for attempt in 1 2 3 4 5; do \
	  FCA_ECO_EDITS=$(SWFENCE_RESULTS)/eco_edits.odb FCA_ECO_OUTPUT=$(SWFENCE_RESULTS)/eco_routed.odb \
	    FCA_ECO_TOUCHED=$(SWFENCE_RESULTS)/eco_touched_nets.txt FCA_ECO_EXTRA_PINS=$(SWFENCE_RESULTS)/eco_access_pins.txt \
	    $(ORFS) NUM_CORES=$(FLOW_ROUTE_THREADS) FLOW_VARIANT=swfence run \
	    RUN_SCRIPT=$(FCA_ROOT)/flow/scripts/eco_swfence_route.tcl RUN_LOG_NAME_STEM=eco_swfence_route && exit 0; \
	  pins=$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(SWFENCE_ROUTE_LOG)); \
	  test -n "$$pins" || exit 1; \
	  echo "swfence-route: attempt $$attempt stopped on pins without access: $$pins"; \
	  printf '%s\n' $$pins >> $(SWFENCE_RESULTS)/eco_access_pins.txt; \
	done; exit 1
