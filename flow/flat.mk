FLAT_BUILD = $(CURDIR)/build/flat
FLAT_OUT ?= $(FLAT_BUILD)

TOP_NETLIST ?= build/top/orfs/results/asap7/dce_top/base/6_final.v
SLICE_NETLIST ?= build/slice/results/asap7/dce_slice/base/6_final.v
TOP_SPEF_SS ?= build/signoff/dce_top/parasitics/SS.spef
TOP_SPEF_FF ?= build/signoff/dce_top/parasitics/FF.spef
SLICE_SPEF_SS ?= build/signoff/dce_slice/parasitics/SS.spef
SLICE_SPEF_FF ?= build/signoff/dce_slice/parasitics/FF.spef

# spef for sign-off; estimate and none are development runs that never pass
FLAT_PARASITICS ?= spef
FLAT_INSERTION_LIMIT ?= 595
FLAT_SKEW_LIMIT ?= 100
FLAT_THREADS ?= 4

FLAT_SESSIONS = func_SS shift_SS func_FF shift_FF
FLAT_SDC_func = constraints/dce_top.sdc
FLAT_SDC_shift = constraints/dce_top_shift.sdc
FLAT_LIBRARY = $(FLOW_HOME)/platforms/asap7/lib/NLDM
FLAT_ESTIMATE = $(FLAT_BUILD)/estimate

.PHONY: flat-timing flat-timing-bad flat-estimate handoff-contexts $(FLAT_SESSIONS:%=flat-session-%)

# liberty
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, and test_mode holds every
# root gate so in shift mode, which would leave the slices untimed. The run-time copies drop the
# condition on the gate's enabled clock arc.
FLAT_LIBERTY = $(FLAT_BUILD)/liberty
FLAT_SEQ_FILES = $(foreach flavour,RVT LVT SLVT SRAM,$(foreach corner,SS FF,\
  $(FLAT_LIBERTY)/asap7sc7p5t_SEQ_$(flavour)_$(corner)_nldm_220123.lib))

$(FLAT_LIBERTY)/%.lib: $(FLAT_LIBRARY)/%.lib
	@mkdir -p $(@D)
	awk '/timing_type : combinational_fall;/ {fall = 1; print; next} \
	  fall && /when : "\(ENA\) \+ \(!ENA \* SE\)";/ {fall = 0; next} {fall = 0; print}' $< > $@.new
	mv $@.new $@

# estimated parasitics
# Placement estimates with the platform's layer RC, written beside a netlist from the same
# database, for development before routing.
define flat_estimate_script
foreach library [glob $(FLAT_LIBRARY)/asap7sc7p5t_*_SS_nldm_2*.lib*] { read_liberty $$library }
read_liberty $(FLAT_LIBRARY)/fakeram_256x64.lib
read_db $$env(ESTIMATE_ODB)
source $(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement -spef_file $$env(ESTIMATE_OUT).spef
write_verilog $$env(ESTIMATE_OUT).v
endef

$(FLAT_ESTIMATE):
	mkdir -p $@

$(FLAT_ESTIMATE)/estimate.tcl: flow/flat.mk | $(FLAT_ESTIMATE)
	$(file >$@,$(flat_estimate_script))

$(FLAT_ESTIMATE)/dce_slice.spef: $(SLICE_PLACED_ODB)
$(FLAT_ESTIMATE)/dce_top.spef: $(TOP_PLACED_ODB)
$(FLAT_ESTIMATE)/%.spef: $(FLAT_ESTIMATE)/estimate.tcl
	ESTIMATE_ODB=$(filter %.odb,$^) ESTIMATE_OUT=$(FLAT_ESTIMATE)/$* \
	  openroad -no_init -no_splash -threads 2 -exit $< > $(FLAT_ESTIMATE)/$*.log 2>&1

flat-estimate: $(FLAT_ESTIMATE)/dce_top.spef $(FLAT_ESTIMATE)/dce_slice.spef

# sessions
# A session always ends the recipe, so that the other sessions run. The summary judges its exit
# status and its results.
# arguments: folder, mode, corner, parasitics, top netlist, slice netlist, top SPEF, slice SPEF,
# and for a bad case only, a sink and a delay in ps
define flat_session
rm -rf $(1)
mkdir -p $(1)
FLAT_OUT=$(1) FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_PARASITICS=$(4) FLAT_SDC=$(FLAT_SDC_$(2)) \
  FLAT_SEQ_LIBERTY=$(FLAT_LIBERTY) TOP_NETLIST=$(5) SLICE_NETLIST=$(6) TOP_SPEF=$(7) SLICE_SPEF=$(8) \
  FLAT_SINK_DELAY='$(9)' sta -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl > $(1)/session.log 2>&1; \
  echo $$? > $(1)/exit
endef

ifeq ($(FLAT_PARASITICS),estimate)
flat_top_netlist = $(FLAT_ESTIMATE)/dce_top.v
flat_slice_netlist = $(FLAT_ESTIMATE)/dce_slice.v
flat_top_spef = $(FLAT_ESTIMATE)/dce_top.spef
flat_slice_spef = $(FLAT_ESTIMATE)/dce_slice.spef
flat_estimated = flat-estimate
else
flat_top_netlist = $(TOP_NETLIST)
flat_slice_netlist = $(SLICE_NETLIST)
flat_top_spef = $(TOP_SPEF_$(1))
flat_slice_spef = $(SLICE_SPEF_$(1))
endif

flat_mode = $(word 1,$(subst _, ,$(1)))
flat_corner = $(word 2,$(subst _, ,$(1)))

$(FLAT_SESSIONS:%=flat-session-%): flat-session-%: $(FLAT_SEQ_FILES) $(flat_estimated)
	$(call flat_session,$(FLAT_OUT)/$*,$(call flat_mode,$*),$(call flat_corner,$*),$(FLAT_PARASITICS),$(flat_top_netlist),$(flat_slice_netlist),$(call flat_top_spef,$(call flat_corner,$*)),$(call flat_slice_spef,$(call flat_corner,$*)))

# The sessions run two at a time, whatever -j says, to stay within the thread budget.
flat-timing:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -j2 $(FLAT_SESSIONS:%=flat-session-%)
	python3 scripts/flat_summary.py $(FLAT_OUT) \
	  --insertion-limit $(FLAT_INSERTION_LIMIT) --skew-limit $(FLAT_SKEW_LIMIT)

# bad inputs
# Each case must fail with its own line. The first gives the top the slice's SPEF, as a SPEF from
# the wrong level, the second names a netlist that does not exist, and the third makes one top
# register's clock 120 ps late, which must fail the skew limit at that register. The routed views
# serve once they exist, and the placement estimates until then.
flat_routed = $(and $(wildcard $(TOP_NETLIST)),$(wildcard $(SLICE_NETLIST)),$(wildcard $(TOP_SPEF_SS)),$(wildcard $(SLICE_SPEF_SS)))
flat_bad_kind = $(if $(flat_routed),spef,estimate)
flat_bad_top = $(if $(flat_routed),$(TOP_NETLIST),$(FLAT_ESTIMATE)/dce_top.v)
flat_bad_slice = $(if $(flat_routed),$(SLICE_NETLIST),$(FLAT_ESTIMATE)/dce_slice.v)
flat_bad_spef = $(if $(flat_routed),$(SLICE_SPEF_SS),$(FLAT_ESTIMATE)/dce_slice.spef)
flat_bad_top_spef = $(if $(flat_routed),$(TOP_SPEF_SS),$(FLAT_ESTIMATE)/dce_top.spef)

FLAT_BAD = $(FLAT_OUT)/bad
FLAT_LATE_SINK = u_counters.error_pair_row_q[18]$$_DFF_P_/CLK

flat-timing-bad: $(FLAT_SEQ_FILES) $(if $(flat_routed),,flat-estimate)
	$(call flat_session,$(FLAT_BAD)/spef/func_SS,func,SS,$(flat_bad_kind),$(flat_bad_top),$(flat_bad_slice),$(flat_bad_spef),$(flat_bad_spef))
	! python3 scripts/flat_summary.py $(FLAT_BAD)/spef --insertion-limit $(FLAT_INSERTION_LIMIT) \
	  --skew-limit $(FLAT_SKEW_LIMIT) > /dev/null
	grep -E '^FAIL parasitics func SS top: [1-9][0-9]* pins unannotated' $(FLAT_BAD)/spef/summary.txt
	$(call flat_session,$(FLAT_BAD)/netlist/func_SS,func,SS,$(flat_bad_kind),$(FLAT_BAD)/no_such_netlist.v,$(flat_bad_slice),$(flat_bad_top_spef),$(flat_bad_spef))
	! python3 scripts/flat_summary.py $(FLAT_BAD)/netlist --insertion-limit $(FLAT_INSERTION_LIMIT) \
	  --skew-limit $(FLAT_SKEW_LIMIT) > /dev/null
	grep -E '^FAIL session func SS: input TOP_NETLIST is missing' $(FLAT_BAD)/netlist/summary.txt
	$(call flat_session,$(FLAT_BAD)/sink/func_SS,func,SS,$(flat_bad_kind),$(flat_bad_top),$(flat_bad_slice),$(flat_bad_top_spef),$(flat_bad_spef),$(FLAT_LATE_SINK) 120)
	! python3 scripts/flat_summary.py $(FLAT_BAD)/sink --insertion-limit $(FLAT_INSERTION_LIMIT) \
	  --skew-limit $(FLAT_SKEW_LIMIT) > /dev/null
	grep -F 'FAIL clock skew SS: ' $(FLAT_BAD)/sink/summary.txt | grep -F '$(FLAT_LATE_SINK)'
	@echo "flat-timing-bad: every bad input failed as it must"

# the eight placed contexts with their flat slack, as the hand-off notes give them
HANDOFF_TOP_ODB ?= build/top/orfs/results/asap7/dce_top/base/6_final.odb
handoff-contexts:
	TOP_ODB=$(HANDOFF_TOP_ODB) openroad -no_init -no_splash -exit scripts/slice_contexts.tcl </dev/null \
	  > $(FLAT_BUILD)/contexts.log 2>&1 || { cat $(FLAT_BUILD)/contexts.log; exit 1; }
	python3 scripts/handoff_contexts.py $(FLAT_BUILD)/contexts.log $(FLAT_OUT)/summary.txt
