# clock tree, routing and finishing
# These stages read backend.mk, which includes config.mk and adds their own settings.
SLICE_BACKEND = $(CURDIR)/flow/slice/backend.mk
SLICE_ORFS_BACKEND = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(SLICE_BACKEND) \
  DONT_USE_CELLS='$(SLICE_DONT_USE)' WORK_HOME=$(SLICE_WORK)
SLICE_CTS_INPUTS = $(SLICE_CONFIG) $(SLICE_BACKEND) flow/slice/pre_cts.tcl flow/slice/post_cts.tcl flow/slice/clock_leaves.tcl \
  flow/common/sram_clocks.tcl flow/common/set_rc.tcl flow/slice/flow.sdc constraints/dce_slice.sdc \
  constraints/dce_slice_budgets.tcl
SLICE_FINAL_ODB = $(SLICE_RESULTS)/6_final.odb

.PHONY: slice-cts slice-route slice-final slice-backend slice-stage-report

$(SLICE_STAMPS)/cts.hash: $(SLICE_STAMPS)/place.done slice-force
	$(call slice_hash,$(SLICE_PLACED_ODB) $(SLICE_CTS_INPUTS))

$(SLICE_STAMPS)/cts.done: $(SLICE_STAMPS)/cts.hash
	$(SLICE_ORFS_BACKEND) clean_cts
	$(SLICE_ORFS_BACKEND) do-cts
	touch $@

slice-cts: $(SLICE_STAMPS)/cts.done

$(SLICE_STAMPS)/route.hash: $(SLICE_STAMPS)/cts.done slice-force
	$(call slice_hash,$(SLICE_RESULTS)/4_cts.odb $(SLICE_CONFIG) $(SLICE_BACKEND))

$(SLICE_STAMPS)/route.done: $(SLICE_STAMPS)/route.hash
	$(SLICE_ORFS_BACKEND) clean_route
	$(SLICE_ORFS_BACKEND) do-route
	touch $@

slice-route: $(SLICE_STAMPS)/route.done

# The last slew misses are repaired by a Vt swap on the routed database, before the GDS. OpenROAD
# once ended with status 1 after the script had written every file, so completion is judged by
# the script's last line.
$(SLICE_STAMPS)/final.hash: $(SLICE_STAMPS)/route.done slice-force
	$(call slice_hash,$(SLICE_RESULTS)/5_route.odb $(SLICE_CONFIG) $(SLICE_BACKEND) flow/slice_backend.mk flow/common/eco_slew.tcl \
	  constraints/dce_slice.sdc constraints/dce_slice_budgets.tcl)

$(SLICE_STAMPS)/final.done: $(SLICE_STAMPS)/final.hash
	rm -f $(SLICE_RESULTS)/6_*
	$(SLICE_ORFS_BACKEND) do-finish
	ECO_RESULTS=$(SLICE_RESULTS) ECO_SDC=constraints/dce_slice.sdc ECO_SETUP_MARGIN=5 \
	  ECO_EXTRA_LIBS=$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib \
	  openroad -no_init -no_splash -threads 4 -exit flow/common/eco_slew.tcl \
	  -log $(SLICE_WORK)/logs/asap7/dce_slice/base/6_eco.log </dev/null > /dev/null \
	  || echo "openroad ended with status $$? after the ECO script"
	grep '^eco: ' $(SLICE_WORK)/logs/asap7/dce_slice/base/6_eco.log
	grep -q '^eco: written' $(SLICE_WORK)/logs/asap7/dce_slice/base/6_eco.log
	$(SLICE_ORFS_BACKEND) do-gds
	touch $@

slice-final: $(SLICE_STAMPS)/final.done
slice-backend: slice-final

# slack, clock arrivals and worst paths of a stage, one corner a session
SLICE_STAGE ?= 4_cts
slice-stage-report:
	for corner in slow fast; do \
	  REPORT_ODB=$(SLICE_RESULTS)/$(SLICE_STAGE).odb REPORT_SDC=constraints/dce_slice.sdc REPORT_CORNER=$$corner \
	    REPORT_OUT=$(SLICE_WORK)/report_$(SLICE_STAGE) \
	    openroad -no_init -no_splash -threads 4 -exit scripts/report_stage.tcl </dev/null \
	    > $(SLICE_WORK)/report_$(SLICE_STAGE)_$$corner.log 2>&1 || exit 1; \
	done
	cat $(SLICE_WORK)/report_$(SLICE_STAGE)/summary_*.txt
