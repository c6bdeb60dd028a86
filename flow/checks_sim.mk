SIMCHECKS = $(CURDIR)/build/simchecks
SLICE_NETLIST ?= build/slice/results/asap7/dce_slice/base/6_final.v
TOP_NETLIST ?= build/top/orfs/results/asap7/dce_top/base/6_final.v

.PHONY: scan-shift reset-four-state reset-routed sim-checks-bad

# scan shift of every chain, slice alone and chip with the slice linked into all eight instances
scan-shift:
	@failed=""; \
	bash scripts/scan_shift.sh slice $(SIMCHECKS)/scan_slice $(SLICE_NETLIST) || failed="$$failed slice"; \
	bash scripts/scan_shift.sh chip $(SIMCHECKS)/scan_chip $(SLICE_NETLIST) $(TOP_NETLIST) || failed="$$failed chip"; \
	if [ -n "$$failed" ]; then echo "FAIL scan-shift:$$failed"; exit 1; fi; \
	echo "PASS scan-shift: slice and chip"

# power-up of the RTL with every register unknown
reset-four-state:
	bash scripts/reset_four_state.sh $(SIMCHECKS)/reset good

# both resets at their minimum lengths on the routed chip, from random and all-ones register states
reset-routed:
	bash scripts/reset_routed.sh $(SIMCHECKS)/reset_routed good $(SLICE_NETLIST) $(TOP_NETLIST)

# each of the above on inputs that must fail
sim-checks-bad:
	bash tests/sim_checks_bad.sh $(SLICE_NETLIST) $(TOP_NETLIST)
