POWER_BUILD ?= $(CURDIR)/build/powerchecks
POWER_SLICE_NETLIST ?= $(CURDIR)/build/slice/results/asap7/dce_slice/base/6_final.v
POWER_TOP_NETLIST ?= $(CURDIR)/build/top/orfs/results/asap7/dce_top/base/6_final.v
POWER_SLICE_SPEF ?= $(firstword $(wildcard $(CURDIR)/build/signoff/dce_slice/parasitics/TT.spef))
POWER_TOP_SPEF ?= $(firstword $(wildcard $(CURDIR)/build/signoff/dce_top/parasitics/TT.spef))
POWER_SDC ?= $(CURDIR)/constraints/dce_top.sdc
POWER_LABEL ?= final
POWER_REQUIRE_SPEF ?= 1
POWER_SLICE_REPORT ?= $(CURDIR)/build/signoff/dce_slice/report.json
POWER_TOP_REPORT ?= $(CURDIR)/build/signoff/dce_top/report.json
POWER_CASES = tests/cases/power_checks

POWER_ENV = ROOT=$(CURDIR) TOP_NETLIST=$(POWER_TOP_NETLIST) SLICE_NETLIST=$(POWER_SLICE_NETLIST) \
  TOP_SPEF=$(POWER_TOP_SPEF) SLICE_SPEF=$(POWER_SLICE_SPEF) SDC=$(POWER_SDC) LABEL=$(POWER_LABEL) \
  REQUIRE_SPEF=$(POWER_REQUIRE_SPEF)

.PHONY: idle-power vt-share ir-sum power-checks power-checks-bad

# Development runs on the placed netlists, for example:
# make idle-power POWER_SLICE_NETLIST=build/netlists/dce_slice_placed.v
#   POWER_TOP_NETLIST=build/netlists/dce_top_placed.v POWER_LABEL=development POWER_REQUIRE_SPEF=0
idle-power:
	$(POWER_ENV) OUT=$(POWER_BUILD)/idle bash scripts/idle_power.sh

vt-share:
	python3 scripts/vt_share.py --label $(POWER_LABEL) --top dce_top \
	  --level dce_slice=$(POWER_SLICE_NETLIST) --level dce_top=$(POWER_TOP_NETLIST)

ir-sum:
	python3 scripts/ir_sum.py --slice $(POWER_SLICE_REPORT) --top $(POWER_TOP_REPORT)

power-checks: vt-share ir-sum idle-power

# bad inputs
# Each check must fail here, on its own verdict line. The idle-power case takes the full-load
# activity of the last idle-power run as its idle window.
power-checks-bad:
	@mkdir -p $(POWER_BUILD)/bad
	! python3 scripts/vt_share.py --label "bad case" --top dce_top --level dce_slice=$(POWER_CASES)/slvt_heavy.v \
	  --level dce_top=$(POWER_CASES)/slvt_top.v > $(POWER_BUILD)/bad/vt_share.log
	grep -q "^VT SHARE FAIL: .*as placed [0-9.]*%" $(POWER_BUILD)/bad/vt_share.log
	! python3 scripts/ir_sum.py --slice $(POWER_CASES)/ir_slice_large_drop.json --top $(POWER_CASES)/ir_top.json \
	  > $(POWER_BUILD)/bad/ir_large.log
	grep -q "^IR SUM FAIL: slice and top" $(POWER_BUILD)/bad/ir_large.log
	! python3 scripts/ir_sum.py --slice $(POWER_CASES)/ir_slice.json --top $(POWER_CASES)/ir_top_no_vss.json \
	  > $(POWER_BUILD)/bad/ir_missing.log
	grep -q "^IR SUM FAIL: .* gives no drop for VSS" $(POWER_BUILD)/bad/ir_missing.log
	python3 scripts/ir_sum.py --slice $(POWER_CASES)/ir_slice.json --top $(POWER_CASES)/ir_top.json \
	  > $(POWER_BUILD)/bad/ir_good.log
	test -s $(POWER_BUILD)/idle/full.vcd
	! $(POWER_ENV) OUT=$(POWER_BUILD)/bad/idle FULL_VCD=$(POWER_BUILD)/idle/full.vcd \
	  IDLE_VCD=$(POWER_BUILD)/idle/full.vcd bash scripts/idle_power.sh > $(POWER_BUILD)/bad/idle.log
	grep -q "^IDLE POWER FAIL: idle" $(POWER_BUILD)/bad/idle.log
	@echo "power checks failed on every bad input"
