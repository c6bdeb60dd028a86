# Bad input for scripts/check_top_floorplan.tcl: the routed top with one signal wire added on M8,
# above the top's highest signal layer (M7). The check must fail on it with "routed on M8".
#   TOP_IN=.../final.odb TOP_OUT=bad_m8.odb openroad -no_init -exit tests/cases/top_check_bad_m8.tcl
#   TOP_ROUTED=1 TOP_ODB=bad_m8.odb TOP_CONFIG=flow/top/config.mk \
#     openroad -no_init -exit scripts/check_top_floorplan.tcl
read_db $::env(TOP_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net [$block findNet {slot_pixels\[163\]}]
if {$net eq "NULL" || [$net getWire] eq "NULL"} {
  error "no routed net slot_pixels\[163\] in $::env(TOP_IN)"
}
set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath [$tech findLayer M8] ROUTED
$encoder addPoint 100000 100000
$encoder addPoint 120000 100000
$encoder end
write_db $::env(TOP_OUT)
