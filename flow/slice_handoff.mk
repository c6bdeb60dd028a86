HANDOFF_BUILD ?= $(CURDIR)/build/handoff
HANDOFF_DIR = $(HANDOFF_BUILD)/dce_slice
HANDOFF_STAMPS = $(HANDOFF_BUILD)/stamps
HANDOFF_RUN ?= unset
HANDOFF_MODES = func shift
HANDOFF_SDC_INPUTS = $(SLICE_ODB) $(basename $(SLICE_ODB)).spef constraints/dce_slice.sdc \
  constraints/dce_slice_shift.sdc constraints/dce_slice_budgets.tcl /opt/signoff/sdc.tcl \
  flow/slice/handoff_sdc.tcl flow/slice_handoff.mk

# content stamps
# The run goes into the stamp as well, since every file names it.
define handoff_hash
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@echo "run $(HANDOFF_RUN)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

.PHONY: slice-handoff handoff-force
handoff-force:

# views
$(HANDOFF_STAMPS)/views.hash: $(TOP_STAMPS)/views.done handoff-force
	$(call handoff_hash,$(TOP_VIEW_FILES) flow/slice_handoff.mk)

$(HANDOFF_STAMPS)/views.done: $(HANDOFF_STAMPS)/views.hash
	@mkdir -p $(HANDOFF_DIR)
	{ echo "# written by make slice-handoff from make slice-views (flow/top/slice_views.tcl), run $(HANDOFF_RUN)"; \
	  cat $(SLICE_VIEWS)/dce_slice.lef; } > $(HANDOFF_DIR)/dce_slice.lef
	for corner in slow typical fast; do \
	  { echo "/* written by make slice-handoff from make slice-views (flow/top/slice_views.tcl), run $(HANDOFF_RUN) */"; \
	    cat $(SLICE_VIEWS)/dce_slice_$$corner.lib; } > $(HANDOFF_DIR)/dce_slice_$$corner.lib || exit 1; \
	done
	touch $@

# constraints, one file a mode
$(HANDOFF_STAMPS)/sdc.hash: $(if $(findstring 6_final,$(SLICE_ODB)),$(SLICE_STAMPS)/final.done) handoff-force
	$(call handoff_hash,$(HANDOFF_SDC_INPUTS))

$(HANDOFF_STAMPS)/sdc.done: $(HANDOFF_STAMPS)/sdc.hash
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_BUILD)/logs
	for mode in $(HANDOFF_MODES); do \
	  rm -f $(HANDOFF_DIR)/dce_slice_$$mode.sdc; \
	  HANDOFF_MODE=$$mode HANDOFF_ODB=$(SLICE_ODB) HANDOFF_SDC=$(HANDOFF_DIR)/dce_slice_$$mode.sdc \
	  HANDOFF_RUN=$(HANDOFF_RUN) openroad -no_init -no_splash -threads 2 -exit flow/slice/handoff_sdc.tcl \
	    -log $(HANDOFF_BUILD)/logs/$$mode.log </dev/null > /dev/null || exit 1; \
	  grep -q "^handoff: $$mode written" $(HANDOFF_BUILD)/logs/$$mode.log || exit 1; \
	done
	touch $@

slice-handoff: $(HANDOFF_STAMPS)/views.done $(HANDOFF_STAMPS)/sdc.done
