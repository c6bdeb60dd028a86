# ECO of the routed top (flow/top/eco_final.tcl)
# The steps read the router's own database, 5_3_fillcell.odb, and each writes its own. The routing
# step did not converge (978,800 markers at 30% of its first pass, run record r09), so the stage
# stands apart: finishing still reads the router's 5_route.odb, and make top-eco runs it alone.
TOP_ECO_STEPS = clock shift fast slow route
TOP_ECO_LOG = $(TOP_WORK)/logs/asap7/dce_top/base
TOP_ECO_ENV = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PROJECT_DIR=$(CURDIR) SLICE_VIEWS=$(SLICE_VIEWS) \
  ECO_SDC_func=$(CURDIR)/constraints/dce_top.sdc ECO_SDC_shift=$(CURDIR)/constraints/dce_top_shift.sdc \
  DONT_USE_CELLS='$(TOP_BACKEND_DONT_USE)' ECO_THREADS=8 ECO_DRC_REPORT=$(TOP_REPORTS)/5_4_eco_drc.rpt \
  FILL_CELLS='FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R'

.PHONY: top-eco

$(TOP_STAMPS)/eco.hash: $(TOP_STAMPS)/route.done top-force
	$(call top_hash,$(TOP_RESULTS)/5_3_fillcell.odb flow/top/eco_final.tcl flow/top_eco.mk \
	  constraints/dce_top.sdc constraints/dce_top_shift.sdc flow/common/set_rc.tcl)

$(TOP_STAMPS)/eco.done: $(TOP_STAMPS)/eco.hash
	in=$(TOP_RESULTS)/5_3_fillcell.odb; \
	for step in $(TOP_ECO_STEPS); do \
	  out=$(TOP_RESULTS)/5_4_eco_$$step.odb; \
	  $(TOP_ECO_ENV) ECO_STEP=$$step ECO_IN=$$in ECO_OUT=$$out openroad -no_init -no_splash -threads 8 \
	    -exit flow/top/eco_final.tcl </dev/null > $(TOP_ECO_LOG)/5_4_eco_$$step.log 2>&1 \
	    || { tail -20 $(TOP_ECO_LOG)/5_4_eco_$$step.log; exit 1; }; \
	  grep -q "eco_final $$step: written" $(TOP_ECO_LOG)/5_4_eco_$$step.log || exit 1; \
	  grep "^eco_final" $(TOP_ECO_LOG)/5_4_eco_$$step.log; \
	  in=$$out; \
	done
	touch $@

top-eco: $(TOP_STAMPS)/eco.done
