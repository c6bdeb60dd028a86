SLICE_WORK = $(CURDIR)/build/slice
SLICE_RESULTS = $(SLICE_WORK)/results/asap7/dce_slice/base
SLICE_REPORTS = $(SLICE_WORK)/reports/asap7/dce_slice/base
SLICE_STAMPS = $(SLICE_WORK)/stamps
SLICE_CONFIG = $(CURDIR)/flow/slice/config.mk
SLICE_PLACED_ODB = $(SLICE_RESULTS)/3_place.odb

# The platform sets DONT_USE_CELLS itself, so the list goes on the command line. DFFHQx4 has no
# scan twin.
SLICE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
SLICE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(SLICE_CONFIG) \
  DONT_USE_CELLS='$(SLICE_DONT_USE)'

SLICE_RTL = rtl/dce_pkg.sv rtl/common/dce_sram_256x64.sv $(sort $(wildcard rtl/slice/*.sv))
SLICE_SYNTH_INPUTS = $(SLICE_RTL) constraints/dce_slice.sdc constraints/dce_slice_budgets.tcl flow/slice/flow.sdc $(SLICE_CONFIG) \
  flow/slice.mk
SLICE_FLOORPLAN_INPUTS = $(SLICE_CONFIG) flow/slice/macros.tcl flow/slice/pdn.tcl flow/slice/pins.tcl \
  flow/common/scan_swap.tcl
SLICE_PLACE_INPUTS = $(SLICE_CONFIG) flow/common/scan_stitch.tcl flow/common/supply_connect.tcl

# content stamps
# A stamp is rewritten only when the hashes of its inputs change, so a stage reruns on a change of
# content and not on a fresh timestamp.
define slice_hash
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

.PHONY: slice-synth slice-floorplan slice-place slice-check slice-flow-check slice-report slice-wsweep slice-force
slice-force:

# synthesis
$(SLICE_STAMPS)/synth.hash: slice-force
	$(call slice_hash,$(SLICE_SYNTH_INPUTS))

$(SLICE_STAMPS)/synth.done: $(SLICE_STAMPS)/synth.hash
	$(SLICE_ORFS) WORK_HOME=$(SLICE_WORK) clean_synth
	$(SLICE_ORFS) WORK_HOME=$(SLICE_WORK) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

slice-synth: $(SLICE_STAMPS)/synth.done

# floorplan
$(SLICE_STAMPS)/floorplan.hash: $(SLICE_STAMPS)/synth.done slice-force
	$(call slice_hash,$(SLICE_RESULTS)/1_2_yosys.v $(SLICE_FLOORPLAN_INPUTS))

$(SLICE_STAMPS)/floorplan.done: $(SLICE_STAMPS)/floorplan.hash
	$(SLICE_ORFS) WORK_HOME=$(SLICE_WORK) do-floorplan
	touch $@

slice-floorplan: $(SLICE_STAMPS)/floorplan.done

# placement
$(SLICE_STAMPS)/place.hash: $(SLICE_STAMPS)/floorplan.done slice-force
	$(call slice_hash,$(SLICE_RESULTS)/2_floorplan.odb $(SLICE_PLACE_INPUTS))

$(SLICE_STAMPS)/place.done: $(SLICE_STAMPS)/place.hash
	$(SLICE_ORFS) WORK_HOME=$(SLICE_WORK) do-place
	touch $@

slice-place: $(SLICE_STAMPS)/place.done

# floorplan and scan targets
slice-check: $(SLICE_STAMPS)/place.done
	SLICE_ODB=$(SLICE_PLACED_ODB) SLICE_CONFIG=$(SLICE_CONFIG) \
	  openroad -no_init -exit scripts/check_slice_floorplan.tcl </dev/null

# reroute window sweep
# Each width is synthesized from a copy of the package, so the source keeps its own W.
SLICE_WIDTHS = 8 16 24
SLICE_SWEEP = $(SLICE_WORK)/wsweep

$(SLICE_SWEEP)/W%/synth.done: $(SLICE_STAMPS)/synth.hash
	@mkdir -p $(@D)
	sed -E 's/(localparam int W = )[0-9]+;/\1$*;/' rtl/dce_pkg.sv > $(@D)/dce_pkg.sv
	grep -q 'localparam int W = $*;' $(@D)/dce_pkg.sv
	$(SLICE_ORFS) WORK_HOME=$(@D) SLICE_PACKAGE=$(@D)/dce_pkg.sv clean_synth
	$(SLICE_ORFS) WORK_HOME=$(@D) SLICE_PACKAGE=$(@D)/dce_pkg.sv do-yosys-canonicalize do-yosys
	touch $@

$(SLICE_SWEEP)/cells.txt: $(foreach width,$(SLICE_WIDTHS),$(SLICE_SWEEP)/W$(width)/synth.done)
	@printf '%-4s %8s %8s %8s %8s\n' W cells buffers unbuffered flops > $@
	@for width in $(SLICE_WIDTHS); do \
	  awk -v width=$$width '$$1 ~ /_ASAP7_75t_(R|L|SL)$$/ { cells++; if ($$1 ~ /^(BUF|HB)/) buffers++; \
	    if ($$1 ~ /^(DFF|SDF)/) flops++ } \
	    END { printf "%-4s %8d %8d %8d %8d\n", width, cells, buffers, cells - buffers, flops }' \
	    $(SLICE_SWEEP)/W$$width/results/asap7/dce_slice/base/1_2_yosys.v >> $@; \
	done
	@cat $@

slice-wsweep: $(SLICE_SWEEP)/cells.txt

# constraints, macros and supplies of the placed slice
SLICE_CHECK_LIBS = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[RLS]*VT_SS_nldm_2*.lib*) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib

slice-flow-check: $(SLICE_STAMPS)/place.done
	CHECK_ODB=$(SLICE_PLACED_ODB) CHECK_SDC=constraints/dce_slice.sdc CHECK_LIBS='$(SLICE_CHECK_LIBS)' \
	  openroad -no_init -no_splash -exit scripts/check_flow.tcl </dev/null

# slack at SS, worst paths and the layout picture of the placed slice
slice-report: $(SLICE_STAMPS)/place.done
	REPORT_ODB=$(SLICE_PLACED_ODB) REPORT_SDC=constraints/dce_slice.sdc \
	  REPORT_LIBS='$(SLICE_CHECK_LIBS)' REPORT_OUT=$(SLICE_WORK)/report_place \
	  REPORT_IMAGE=$(SLICE_WORK)/report_place/dce_slice_placed.png \
	  openroad -no_init -no_splash -exit scripts/report_placed.tcl </dev/null
	python3 scripts/draw_placement.py $(SLICE_WORK)/report_place/boxes.txt $(SLICE_WORK)/report_place/dce_slice_placed.png
