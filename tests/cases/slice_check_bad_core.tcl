# Bad input for scripts/check_slice_floorplan.tcl: the placed slice on a core about 2% lower, with
# the rows of its north edge removed and every cell left in place. The utilization at placement
# rises by about a point, out of the one-point band, and the check must fail with "FAIL utilization".
#   SLICE_IN=.../3_place.odb SLICE_OUT=bad_core.odb openroad -no_init -exit tests/cases/slice_check_bad_core.tcl
#   SLICE_ODB=bad_core.odb SLICE_CONFIG=flow/slice/config.mk \
#     openroad -no_init -exit scripts/check_slice_floorplan.tcl
read_db $::env(SLICE_IN)
set block [ord::get_db_block]
set core [$block getCoreArea]
set north [expr {[$core yMax] - [$core dy] * 2 / 100}]
set removed 0
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] > $north} {
    odb::dbRow_destroy $row
    incr removed
  }
}
if {!$removed} {
  error "no row above y $north in $::env(SLICE_IN)"
}

# The core area is stored apart from the rows.
set top 0
foreach row [$block getRows] {
  set top [expr {max($top, [[$row getBBox] yMax])}]
}
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] $top]
puts "removed $removed rows, core [$core dy] to [expr {$top - [$core yMin]}] dbu high"
write_db $::env(SLICE_OUT)
