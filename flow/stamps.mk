# content stamps, written atomically
# Included last, this file's definitions of the stamp recipes replace the ones that flow/slice.mk,
# flow/top.mk and flow/slice_handoff.mk give (make expands a recipe when it runs it, with the
# last definition); those files are inputs of their own stamps, so they keep their text.
# The earlier recipes wrote a fixed file, STAMP.new. make signoff runs two make processes side
# by side (scripts/signoff.sh), and both compute the slice's stamps, which are forced on every
# run: in the run of commit c2dd5bc one process compared its STAMP.new while the other was
# writing it, took the stamp of the unchanged slice floorplan for changed, and both then ran the
# slice's floorplan stage at once (one failed, 2_1_floorplan.tmp.log gone). Each process now
# writes its own temporary file and renames it over the stamp only when the content differs.
define slice_hash
	@mkdir -p $(@D)
	@new=$$(mktemp $@.XXXXXX) && sha256sum $(1) > $$new && \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$(@F): inputs changed"; fi
endef

define top_hash
	@mkdir -p $(@D)
	@new=$$(mktemp $@.XXXXXX) && sha256sum $(1) > $$new && \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$(@F): inputs changed"; fi
endef

# The run goes into the stamp as well, since every file names it.
define handoff_hash
	@mkdir -p $(@D)
	@new=$$(mktemp $@.XXXXXX) && { sha256sum $(1); echo "run $(HANDOFF_RUN)"; } > $$new && \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$(@F): inputs changed"; fi
endef
