# repair at global route
# setup only: hold repair here ran 1,265 s and its buffers crowded the south logic beside the input buffer and
# the state memory until the incremental route overflowed (GRT-0116), so hold is repaired on the routed
# database with sign-off's parasitics in both modes (make eco)
if {[info commands ::repair_timing_helper_stock] eq ""} {
  rename ::repair_timing_helper ::repair_timing_helper_stock
  proc ::repair_timing_helper {args} {
    ::repair_timing_helper_stock -setup {*}$args
  }
}

# complete route after each incremental one
# the incremental route after repair_design left two edges over capacity (GRT-0116) where a complete route of
# the same placement has none, so an incremental route may end congested and a complete route then decides
if {[info commands ::global_route_stock] eq ""} {
  rename ::global_route ::global_route_stock
  proc ::global_route {args} {
    if {"-end_incremental" ni $args} {
      return [::global_route_stock {*}$args]
    }
    ::global_route_stock {*}$args -allow_congestion
    set index [lsearch -exact $args -congestion_report_file]
    set report {}
    if {$index >= 0} {
      set report [lrange $args $index [expr {$index + 1}]]
    }
    ::global_route_stock {*}$::env(GLOBAL_ROUTE_ARGS) {*}$report
  }
}
