# a fresh global route of the repaired top, for detailed routing
# The repair sessions after global routing (flow/top/hold_eco.tcl) insert and size cells and
# reroute the changed nets incrementally, round by round. On run r18 (5,095 cells in one session)
# the detailed router stalled at the spine's two south corners on those guides, about 2,250 markers
# after nine passes. That database held 1,561,147 guide boxes on 39,093 nets; a fresh global route
# of it with the same settings holds 391,490; the router's first pass on it gave about a third of
# the markers at 20, 40 and 80% of the pass and 10,121 at its end against 21,591 (47%), and
# detailed routing then converged in eight passes (run record r18).
# This session routes every net afresh with the platform's layer settings and the flow's
# congestion iterations, stops on any overflow, and writes the database back for detailed routing.
#   GRT_ODB   the repaired database, read and written
foreach name {GRT_ODB MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER FASTROUTE_TCL} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "global_reroute: $name is not set"
    exit 1
  }
}
read_db $::env(GRT_ODB)
source $::env(FASTROUTE_TCL)
# global_route fails on overflow that its iterations cannot remove
global_route -congestion_iterations 30 -verbose
write_db $::env(GRT_ODB)
puts "global_reroute: written $::env(GRT_ODB)"
