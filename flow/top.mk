TOP_BUILD ?= $(CURDIR)/build/top
TOP_WORK = $(TOP_BUILD)/orfs
TOP_RESULTS = $(TOP_WORK)/results/asap7/dce_top/base
TOP_REPORTS = $(TOP_WORK)/reports/asap7/dce_top/base
TOP_STAMPS = $(TOP_BUILD)/stamps
TOP_CONFIG = $(CURDIR)/flow/top/config.mk
TOP_SYNTH_NETLIST = $(TOP_RESULTS)/1_2_yosys.v
TOP_PLACED_ODB = $(TOP_RESULTS)/3_place.odb
SLICE_VIEWS ?= $(TOP_BUILD)/views

# The platform sets DONT_USE_CELLS itself, so the list goes on the command line. DFFHQx4 has no
# scan twin.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
TOP_SCAN_STITCH ?= $(CURDIR)/flow/top/scan_stitch.tcl
TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) \
  WORK_HOME=$(TOP_WORK) SLICE_VIEWS=$(SLICE_VIEWS) TOP_RTL='$(TOP_RTL)' TOP_SCAN_STITCH=$(TOP_SCAN_STITCH) DONT_USE_CELLS='$(TOP_DONT_USE)'

TOP_RTL ?= $(abspath rtl/dce_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(TOP_BUILD)/dce_slice_ports.sv \
  $(sort $(wildcard rtl/top/*.sv)))
TOP_VIEW_FILES = $(SLICE_VIEWS)/dce_slice.lef $(SLICE_VIEWS)/dce_slice_slow.lib \
  $(SLICE_VIEWS)/dce_slice_fast.lib $(SLICE_VIEWS)/dce_slice_typical.lib

# content stamps
# A stamp is rewritten only when the hashes of its inputs change, so a stage reruns on a change of
# content and not on a fresh timestamp.
define top_hash
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

.PHONY: top-synth top-floorplan top-place top-check top-report slice-views top-force
top-force:

# synthesis
# The slice's port list alone, since its body names modules that the top does not read.
$(TOP_BUILD)/dce_slice_ports.sv: rtl/slice/dce_slice.sv
	@mkdir -p $(@D)
	awk '/^module dce_slice/ {keep = 1} keep {print} keep && /^\);/ {print "endmodule"; exit}' $< > $@

$(TOP_STAMPS)/synth.hash: $(TOP_BUILD)/dce_slice_ports.sv top-force
	$(call top_hash,$(TOP_RTL) constraints/dce_top.sdc flow/top/flow.sdc $(TOP_CONFIG) flow/top.mk)

$(TOP_STAMPS)/synth.done: $(TOP_STAMPS)/synth.hash
	$(TOP_ORFS) do-yosys-canonicalize do-yosys
	touch $@

top-synth: $(TOP_STAMPS)/synth.done

# slice views
# They come from the routed slice with its extracted parasitics. An earlier stage can stand in
# while the slice is routed (SLICE_ODB=.../4_cts.odb).
SLICE_ODB ?= build/slice/results/asap7/dce_slice/base/6_final.odb
SLICE_SDC ?= constraints/dce_slice.sdc

$(TOP_STAMPS)/views.hash: $(if $(findstring 6_final,$(SLICE_ODB)),$(SLICE_STAMPS)/final.done) top-force
	$(call top_hash,$(SLICE_ODB) $(wildcard $(basename $(SLICE_ODB)).spef) $(SLICE_SDC) $(dir $(SLICE_SDC))dce_slice_budgets.tcl flow/top/slice_views.tcl \
	  flow/common/set_rc.tcl)

$(TOP_STAMPS)/views.done: $(TOP_STAMPS)/views.hash
	@test -f "$(SLICE_ODB)" || (echo "no slice database $(SLICE_ODB)"; exit 1)
	@mkdir -p $(SLICE_VIEWS)
	for corner in slow fast typical; do \
	  SLICE_ODB=$(abspath $(SLICE_ODB)) SLICE_SDC=$(abspath $(SLICE_SDC)) SLICE_CORNER=$$corner \
	  SLICE_VIEWS=$(SLICE_VIEWS) openroad -no_init -threads 4 -exit flow/top/slice_views.tcl \
	    -log $(SLICE_VIEWS)/$$corner.log </dev/null > /dev/null || exit 1; \
	done
	touch $@

slice-views: $(TOP_STAMPS)/views.done

# floorplan
$(TOP_STAMPS)/floorplan.hash: $(TOP_STAMPS)/synth.done $(TOP_STAMPS)/views.done top-force
	$(call top_hash,$(TOP_SYNTH_NETLIST) $(TOP_VIEW_FILES) $(TOP_CONFIG) \
	  flow/top/macros.tcl flow/top/pdn.tcl flow/common/scan_swap.tcl)

$(TOP_STAMPS)/floorplan.done: $(TOP_STAMPS)/floorplan.hash
	$(TOP_ORFS) do-1_synth do-floorplan
	touch $@

top-floorplan: $(TOP_STAMPS)/floorplan.done

# placement
$(TOP_STAMPS)/place.hash: $(TOP_STAMPS)/floorplan.done top-force
	$(call top_hash,$(TOP_RESULTS)/2_floorplan.odb $(TOP_CONFIG) flow/top/pins.tcl \
	  flow/top/guides.tcl flow/top/post_global_place.tcl flow/top/pre_resize.tcl $(TOP_SCAN_STITCH) \
	  flow/common/supply_connect.tcl)

$(TOP_STAMPS)/place.done: $(TOP_STAMPS)/place.hash
	$(TOP_ORFS) do-place
	touch $@

top-place: $(TOP_STAMPS)/place.done

# floorplan targets
top-check: $(TOP_STAMPS)/place.done
	TOP_ODB=$(TOP_PLACED_ODB) TOP_CONFIG=$(TOP_CONFIG) \
	  openroad -no_init -exit scripts/check_top_floorplan.tcl </dev/null

# slack at SS, worst paths and the layout picture of the placed top
TOP_REPORT_LIBS = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[RLS]*VT_SS_nldm_2*.lib*) \
  $(SLICE_VIEWS)/dce_slice_slow.lib

top-report: $(TOP_STAMPS)/place.done
	REPORT_ODB=$(TOP_PLACED_ODB) REPORT_SDC=constraints/dce_top.sdc \
	  REPORT_LIBS='$(TOP_REPORT_LIBS)' REPORT_OUT=$(TOP_BUILD)/report_place \
	  REPORT_IMAGE=$(TOP_BUILD)/report_place/dce_top_placed.png \
	  openroad -no_init -no_splash -exit scripts/report_placed.tcl </dev/null
	python3 scripts/draw_placement.py $(TOP_BUILD)/report_place/boxes.txt $(TOP_BUILD)/report_place/dce_top_placed.png
