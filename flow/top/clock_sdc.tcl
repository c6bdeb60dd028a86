# the flow's constraints against the balanced tree
# The port delays count from the mean clock arrival of the registers (at_mean_arrival, which names
# a register clock pin as reference once the tree is built). The tree builder's session wrote its
# constraints from placement, where the clocks are ideal, so the ports would count from time zero:
# the first global routing of run r14 read them that way and found 2,123 setup misses of up to
# -501 ps at the stripe and beam ports. This session reads the balanced database with the slow and
# fast corners, as the later stages of the flow do, reads the flow's constraints with the tree
# built and writes them for those stages.
foreach name {CLOCK_SDC_ODB CLOCK_SDC_IN CLOCK_SDC_OUT TOP_FUNC_SDC SLICE_VIEWS PLATFORM_DIR PROJECT_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "clock_sdc: $name is not set"
    exit 1
  }
}
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach flavour {RVT LVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_*.lib.gz]] 0]
    }
    read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_*.lib]
  }
  read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
  read_liberty -corner $corner $::env(SLICE_VIEWS)/dce_slice_${corner}.lib
}
read_db $::env(CLOCK_SDC_ODB)
source $::env(PROJECT_DIR)/flow/common/set_rc.tcl
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC_IN)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -format end -digits 1
write_sdc -no_timestamp $::env(CLOCK_SDC_OUT)
puts "clock_sdc: written $::env(CLOCK_SDC_OUT)"
