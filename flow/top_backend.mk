# clock tree, routing and finishing of the top
# These stages read backend.mk, which includes config.mk and adds their own settings.
TOP_BACKEND = $(CURDIR)/flow/top/backend.mk
# The hold buffers HB1 to HB4 are freed from the clock tree on: hold repair of the scan paths
# across the gated trees ran out of buffers (RSZ-0060 at 8,147) with plain buffers only.
TOP_BACKEND_DONT_USE = *x1p*_ASAP7* A*xp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* \
  X*xp*_ASAP7* HAxp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
TOP_ORFS_BACKEND = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_BACKEND) \
  WORK_HOME=$(TOP_WORK) SLICE_VIEWS=$(SLICE_VIEWS) TOP_RTL='$(TOP_RTL)' TOP_SCAN_STITCH=$(TOP_SCAN_STITCH) \
  DONT_USE_CELLS='$(TOP_BACKEND_DONT_USE)'
TOP_CTS_INPUTS = $(TOP_CONFIG) $(TOP_BACKEND) flow/top/clock_stage.tcl flow/top/clock_sdc.tcl flow/top/clock_balance.tcl flow/top/clock_trunk.tcl flow/top/clock_gates.tcl flow/common/set_rc.tcl \
  flow/top/flow.sdc constraints/dce_top.sdc
TOP_FINAL_ODB = $(TOP_RESULTS)/6_final.odb

.PHONY: top-cts top-route top-final top-backend top-stage-report

$(TOP_STAMPS)/cts.hash: $(TOP_STAMPS)/place.done top-force
	$(call top_hash,$(TOP_PLACED_ODB) $(TOP_CTS_INPUTS) flow/top_backend.mk)

# the tree builder, then the clock balance in a session of SS alone (flow/top/clock_stage.tcl),
# which writes the stage's database anew
TOP_CLOCK_STAGE = CLOCK_STAGE_IN=$(TOP_RESULTS)/4_1_cts.odb CLOCK_STAGE_OUT=$(TOP_RESULTS)/4_cts.odb \
  CLOCK_STAGE_SDC=$(CURDIR)/constraints/dce_top.sdc SLICE_VIEWS=$(SLICE_VIEWS) \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PROJECT_DIR=$(CURDIR)
# then the flow's constraints against the balanced tree (flow/top/clock_sdc.tcl)
TOP_CLOCK_SDC = CLOCK_SDC_ODB=$(TOP_RESULTS)/4_cts.odb CLOCK_SDC_IN=$(CURDIR)/flow/top/flow.sdc \
  CLOCK_SDC_OUT=$(TOP_RESULTS)/4_cts.sdc TOP_FUNC_SDC=$(CURDIR)/constraints/dce_top.sdc \
  SLICE_VIEWS=$(SLICE_VIEWS) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PROJECT_DIR=$(CURDIR)
$(TOP_STAMPS)/cts.done: $(TOP_STAMPS)/cts.hash
	$(TOP_ORFS_BACKEND) clean_cts
	$(TOP_ORFS_BACKEND) do-cts
	log=$(TOP_WORK)/logs/asap7/dce_top/base/4_2_clock_stage.log; \
	$(TOP_CLOCK_STAGE) openroad -no_init -no_splash -threads 4 -exit flow/top/clock_stage.tcl </dev/null > $$log 2>&1 \
	  || { tail -20 $$log; exit 1; }; \
	grep -q "clock_stage: written" $$log || exit 1; \
	grep "^clock trunk [a-z]\|^clock balance\|^bypass balance" $$log
	log=$(TOP_WORK)/logs/asap7/dce_top/base/4_3_clock_sdc.log; \
	$(TOP_CLOCK_SDC) openroad -no_init -no_splash -threads 4 -exit flow/top/clock_sdc.tcl </dev/null > $$log 2>&1 \
	  || { tail -20 $$log; exit 1; }; \
	grep -q "clock_sdc: written" $$log || exit 1
	touch $@

top-cts: $(TOP_STAMPS)/cts.done

# global routing with the flow's own repairs
# 5_1_grt_flow.odb keeps its result, so that a change of the repairs after it (flow/top/hold_eco.tcl)
# starts from there.
$(TOP_STAMPS)/grt.hash: $(TOP_STAMPS)/cts.done top-force
	$(call top_hash,$(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc $(TOP_CONFIG) $(TOP_BACKEND))

$(TOP_STAMPS)/grt.done: $(TOP_STAMPS)/grt.hash
	$(TOP_ORFS_BACKEND) clean_route
	$(TOP_ORFS_BACKEND) do-5_1_grt
	cp $(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_grt_flow.odb
	touch $@

# The sessions read the SEQ Liberty copies of flat timing (flow/flat.mk), as the ECO does: with the
# kit's files the shift sessions left the gated registers untimed (run record r18).
TOP_HOLD_ECO_SEQ_DIR = $(CURDIR)/build/flat/liberty
TOP_HOLD_ECO_SEQ = $(foreach flavour,RVT LVT SLVT,$(foreach corner,SS FF,\
  $(TOP_HOLD_ECO_SEQ_DIR)/asap7sc7p5t_SEQ_$(flavour)_$(corner)_nldm_220123.lib))
$(TOP_STAMPS)/route.hash: $(TOP_STAMPS)/grt.done $(TOP_HOLD_ECO_SEQ) top-force
	$(call top_hash,$(TOP_RESULTS)/5_1_grt_flow.odb $(TOP_HOLD_ECO_SEQ) $(TOP_CONFIG) $(TOP_BACKEND) flow/top/hold_eco.tcl \
	  flow/top/global_reroute.tcl constraints/dce_top.sdc constraints/dce_top_shift.sdc flow/top_backend.mk)

# the repairs one mode and corner a session (flow/top/hold_eco.tcl), then detailed routing; margins
# in ps, the slew and capacitance margin in percent
TOP_HOLD_ECO = HOLD_ECO_ODB=$(TOP_RESULTS)/5_1_grt.odb HOLD_ECO_MARGIN=10 HOLD_ECO_SLEW_MARGIN=40 \
  HOLD_ECO_SEQ_LIBERTY=$(TOP_HOLD_ECO_SEQ_DIR) \
  SLICE_VIEWS=$(SLICE_VIEWS) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  PROJECT_DIR=$(CURDIR) DONT_USE_CELLS='$(TOP_BACKEND_DONT_USE)'
# mode:corner:step. Hold in func is repaired with both corners loaded, so that no hold cell breaks
# setup at SS; the sessions of one corner then repair the AXI clocks' paths, which that session
# leaves out, func at FF after the shift sessions so that it sees the delay cells before
# s_axi_aclk. Setup at SS is repaired after every hold cell and hold checked again at both
# corners and at FF (run r16: +10.0 ps at SS, +10.0 ps hold at FF on r14's tree).
TOP_HOLD_ECO_SESSIONS = func:slow:design func:both:hold shift:slow:hold shift:fast:hold func:fast:hold \
  func:slow:setup func:both:hold func:fast:hold
# Sessions on the fresh global routes of flow/top/global_reroute.tcl, which detailed routing
# follows: slew is repaired once more (step slew, then setup), hold checked again at both corners,
# in shift at FF and at FF, and the last session reports setup at SS and the pins over the slew
# limit less the margin as detailed routing gets them. The sessions before the reroute judge
# slew on their incremental routes: run r19 with the slew session before the reroute found 50
# violations there, and the fresh routes then read 259 to 291 ps on the four pins that broke the
# 320 ps limit once routed in r18. On r18's fresh routes these sessions took those pins from 271
# to 277 ps to 55 to 59 ps, setup at SS from -2.3 to +9.3 ps, hold at FF +10.0 ps (run record
# r18, section Slew repair after the hold sessions).
TOP_HOLD_ECO_CLOSING = func:slow:slew func:both:hold shift:fast:hold func:fast:hold func:slow:report
TOP_HOLD_ECO_SDC_func = $(CURDIR)/constraints/dce_top.sdc
TOP_HOLD_ECO_SDC_shift = $(CURDIR)/constraints/dce_top_shift.sdc
# After the repairs every net is routed afresh (flow/top/global_reroute.tcl): detailed routing on
# the sessions' incremental guides stalled at the spine's south corners (run record r18). The
# routing layers are the top configuration's.
TOP_GRT_LAYERS = $(foreach name,MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER,\
  $(name)=$(shell sed -n 's/^export $(name) *= *//p' flow/top/config.mk flow/top/backend.mk))
# the sessions of a list, numbered on from the second argument, one log each
define top_hold_eco_sessions
index=$(2); \
for session in $(1); do \
  IFS=: read mode corner step <<< "$$session"; \
  index=$$((index + 1)); \
  log=$(TOP_WORK)/logs/asap7/dce_top/base/5_1_hold_eco_$${index}_$${mode}_$${corner}_$$step.log; \
  if [ $$mode = func ]; then sdc=$(TOP_HOLD_ECO_SDC_func); else sdc=$(TOP_HOLD_ECO_SDC_shift); fi; \
  $(TOP_HOLD_ECO) HOLD_ECO_MODE=$$mode HOLD_ECO_CORNER=$$corner HOLD_ECO_STEP=$$step HOLD_ECO_SDC=$$sdc \
    openroad -no_init -no_splash -threads 12 -exit flow/top/hold_eco.tcl </dev/null > $$log 2>&1 \
    || { tail -20 $$log; exit 1; }; \
  grep -q "hold_eco $$mode $$corner $$step: done" $$log || exit 1; \
  grep "^hold_eco" $$log; \
done
endef
$(TOP_STAMPS)/route.done: $(TOP_STAMPS)/route.hash
	rm -f $(TOP_RESULTS)/5_2_* $(TOP_RESULTS)/5_3_* $(TOP_RESULTS)/5_route*
	cp $(TOP_RESULTS)/5_1_grt_flow.odb $(TOP_RESULTS)/5_1_grt.odb
	$(call top_hold_eco_sessions,$(TOP_HOLD_ECO_SESSIONS),0)
	log=$(TOP_WORK)/logs/asap7/dce_top/base/5_1_global_reroute.log; \
	GRT_ODB=$(TOP_RESULTS)/5_1_grt.odb FASTROUTE_TCL=$(FLOW_HOME)/platforms/asap7/fastroute.tcl \
	  $(TOP_GRT_LAYERS) openroad -no_init -no_splash -threads 12 -exit flow/top/global_reroute.tcl \
	  </dev/null > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	grep -q "global_reroute: written" $$log || { tail -20 $$log; exit 1; }
	$(call top_hold_eco_sessions,$(TOP_HOLD_ECO_CLOSING),$(words $(TOP_HOLD_ECO_SESSIONS)))
	$(TOP_ORFS_BACKEND) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

top-route: $(TOP_STAMPS)/route.done

# finishing from the ECO's database (flow/top_eco.mk), which takes the place of the fill step's
$(TOP_STAMPS)/final.hash: $(TOP_STAMPS)/eco.done top-force
	$(call top_hash,$(TOP_RESULTS)/5_4_eco.odb $(TOP_RESULTS)/5_route.sdc $(TOP_CONFIG) $(TOP_BACKEND) \
	  flow/top/layer_rc.tcl)

$(TOP_STAMPS)/final.done: $(TOP_STAMPS)/final.hash
	rm -f $(TOP_RESULTS)/6_*
	cp $(TOP_RESULTS)/5_4_eco.odb $(TOP_RESULTS)/6_1_fill.odb
	$(TOP_ORFS_BACKEND) do-6_1_fill.sdc do-6_final.sdc do-6_report elapsed
	$(TOP_ORFS_BACKEND) do-gds
	touch $@

top-final: $(TOP_STAMPS)/final.done
top-backend: top-final

# slack, clock arrivals and worst paths of a stage, one corner a session
TOP_STAGE ?= 4_cts
top-stage-report:
	for corner in slow fast; do \
	  REPORT_ODB=$(TOP_RESULTS)/$(TOP_STAGE).odb REPORT_SDC=constraints/dce_top.sdc REPORT_CORNER=$$corner \
	    REPORT_EXTRA_LIBS=$(SLICE_VIEWS)/dce_slice_CORNER.lib REPORT_OUT=$(TOP_BUILD)/report_$(TOP_STAGE) \
	    openroad -no_init -no_splash -threads 4 -exit scripts/report_stage.tcl </dev/null \
	    > $(TOP_BUILD)/report_$(TOP_STAGE)_$$corner.log 2>&1 || exit 1; \
	done
	cat $(TOP_BUILD)/report_$(TOP_STAGE)/summary_*.txt
