# GDS of the top
# ORFS merges the cells' GDS and ADDITIONAL_GDS into the top's. Without the slice's own GDS the
# slice's LEF cell has no layout ("LEF Cell 'dce_slice' has no matching GDS/OAS cell") and the
# merge stops. The variable is private to the final stage, so that neither the top's earlier
# stages nor the slice's own flow, which are its prerequisites, see it. The slice's GDS comes
# from the same slice build as the views, on which the top's floorplan already depends.
TOP_SLICE_GDS = $(CURDIR)/build/slice/results/asap7/dce_slice/base/6_final.gds
$(TOP_STAMPS)/final.done: private export ADDITIONAL_GDS = $(TOP_SLICE_GDS)
