# timing ECO of the routed top (flow/top/eco_vt.tcl)
# First the AXI registers' clock among the core clock's sinks at SS and FF (flow/top/eco_clock_axi.tcl),
# then setup and hold.
# Threshold-voltage swaps on the router's database, one mode and corner a session, between
# detailed routing and finishing: no wire moves. It reads 5_route.odb, extracts its wires in a
# session of their own, and writes 5_4_eco.odb, which finishing takes as its 6_1_fill.odb.
# The AXI clock's steps (flow/top/eco_clock_axi.tcl) come first: the slice's own clock arrivals at
# SS and FF, the AXI clock's moves measured at each corner, and the swaps that both tables justify.
TOP_ECO_STEPS = clock_axi slew setup hold_func hold_shift
TOP_ECO_CHECKS = check_func check_shift check_func_fast check_shift_fast axi_check_slow axi_check_fast
TOP_ECO_SLICE_SPEF = $(SLICE_ODB:.odb=.spef)
TOP_ECO_LOG = $(TOP_WORK)/logs/asap7/dce_top/base
# The SEQ Liberty copies of flat timing (flow/flat.mk), without the clock gate's arc condition.
TOP_ECO_SEQ_DIR = $(CURDIR)/build/flat/liberty
TOP_ECO_SEQ = $(foreach flavour,RVT LVT,$(foreach corner,SS FF,\
  $(TOP_ECO_SEQ_DIR)/asap7sc7p5t_SEQ_$(flavour)_$(corner)_nldm_220123.lib))
# the slice links SLVT and SRAM flavours too (flow/top/slice_clock.tcl)
TOP_ECO_SLICE_SEQ = $(foreach flavour,SLVT SRAM,$(foreach corner,SS FF,\
  $(TOP_ECO_SEQ_DIR)/asap7sc7p5t_SEQ_$(flavour)_$(corner)_nldm_220123.lib))
# margins in ps
# The setup margin covers the two references of the port budgets: the top's sign-off counts them
# from the register nearest the mean arrival over the top's own registers, flat timing over every
# sink of the chip, the slices' included. On r18's routed top that reference lay about 10 ps
# later, and flat timing read -3.1 ps on stripe inputs that this stage, at a margin of 5 ps, had
# left at +6.5 ps (run record r18, section Flat timing); those paths had +68.6 ps of hold at FF.
TOP_ECO_ENV = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 SLICE_VIEWS=$(SLICE_VIEWS) \
  ECO_SDC_func=$(CURDIR)/constraints/dce_top.sdc ECO_SDC_shift=$(CURDIR)/constraints/dce_top_shift.sdc \
  ECO_SEQ_LIBERTY=$(TOP_ECO_SEQ_DIR) ECO_SPEF=$(TOP_RESULTS)/5_4_eco.spef \
  ECO_SETUP_MARGIN=15 ECO_HOLD_MARGIN=3 ECO_SLICE_CLOCK=$(TOP_RESULTS)/5_4_eco_slice_clock \
  ECO_AXI_DIR=$(TOP_RESULTS)

.PHONY: top-eco

$(TOP_STAMPS)/eco.hash: $(TOP_STAMPS)/route.done $(TOP_ECO_SEQ) $(TOP_ECO_SLICE_SEQ) top-force
	$(call top_hash,$(TOP_RESULTS)/5_route.odb $(TOP_ECO_SEQ) $(TOP_ECO_SLICE_SEQ) $(TOP_VIEW_FILES) \
	  $(SLICE_ODB) $(TOP_ECO_SLICE_SPEF) flow/top/eco_vt.tcl flow/top/eco_clock_axi.tcl flow/top/slice_clock.tcl \
	  flow/top_eco.mk constraints/dce_top.sdc constraints/dce_top_shift.sdc)

$(TOP_STAMPS)/eco.done: $(TOP_STAMPS)/eco.hash
	rm -f $(TOP_RESULTS)/5_4_eco*
	in=$(TOP_RESULTS)/5_route.odb; log=$(TOP_ECO_LOG)/5_4_eco_extract.log; \
	$(TOP_ECO_ENV) ECO_STEP=extract ECO_IN=$$in openroad -no_init -no_splash -threads 8 \
	  -exit flow/top/eco_vt.tcl </dev/null > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	grep -q "eco_vt extract: written" $$log || { tail -20 $$log; exit 1; }; \
	for corner in slow fast; do \
	  tag=$$(case $$corner in slow) echo SS;; fast) echo FF;; esac); \
	  log=$(TOP_ECO_LOG)/5_4_eco_slice_clock_$$corner.log; \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 SLICE_ODB=$(SLICE_ODB) SLICE_SPEF=$(TOP_ECO_SLICE_SPEF) \
	    CLOCK_CORNER=$$corner ECO_SEQ_LIBERTY=$(TOP_ECO_SEQ_DIR) CLOCK_OUT=$(TOP_RESULTS)/5_4_eco_slice_clock_$$tag.txt \
	    openroad -no_init -no_splash -threads 2 -exit flow/top/slice_clock.tcl </dev/null > $$log 2>&1 \
	    || { tail -20 $$log; exit 1; }; \
	  grep -q "slice_clock $$tag: written" $$log || { tail -20 $$log; exit 1; }; \
	  grep "^slice_clock $$tag," $$log; \
	done; \
	for step in axi_measure_slow axi_measure_fast; do \
	  log=$(TOP_ECO_LOG)/5_4_eco_$$step.log; \
	  $(TOP_ECO_ENV) ECO_STEP=$$step ECO_IN=$$in openroad -no_init -no_splash -threads 8 \
	    -exit flow/top/eco_vt.tcl </dev/null > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  grep -q "eco_vt $$step: checked" $$log || { tail -20 $$log; exit 1; }; \
	  grep "^eco_vt $$step: \|^eco_vt $$step [SF][SF]:" $$log; \
	done; \
	for step in $(TOP_ECO_STEPS); do \
	  out=$(TOP_RESULTS)/5_4_eco_$$step.odb; log=$(TOP_ECO_LOG)/5_4_eco_$$step.log; \
	  $(TOP_ECO_ENV) ECO_STEP=$$step ECO_IN=$$in ECO_OUT=$$out openroad -no_init -no_splash -threads 8 \
	    -exit flow/top/eco_vt.tcl </dev/null > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  grep -q "eco_vt $$step: written" $$log || { tail -20 $$log; exit 1; }; \
	  grep "^eco_vt $$step (\|cells swapped\|^eco_vt clock_axi: " $$log; \
	  in=$$out; \
	done; \
	for step in $(TOP_ECO_CHECKS); do \
	  log=$(TOP_ECO_LOG)/5_4_eco_$$step.log; \
	  $(TOP_ECO_ENV) ECO_STEP=$$step ECO_IN=$$in openroad -no_init -no_splash -threads 8 \
	    -exit flow/top/eco_vt.tcl </dev/null > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  grep -q "eco_vt $$step: checked" $$log || { tail -20 $$log; exit 1; }; \
	  grep "^eco_vt $$step (.*) after\|^eco_vt $$step [SF][SF]:" $$log; \
	done; \
	cp $$in $(TOP_RESULTS)/5_4_eco.odb
	touch $@

top-eco: $(TOP_STAMPS)/eco.done
