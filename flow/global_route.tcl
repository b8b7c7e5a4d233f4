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
