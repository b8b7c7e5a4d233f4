# mode constraints without a driving cell on the clock ports
# write_timing_model adds a clock port's driving cell to every arc of the model, and the chip times its own clock
# driver, so the mode's driving cells are held back while its SDC is read and then set on all but the clock
# sources (OpenSTA cannot remove a driving cell, and a clock may be created after its port's driving cell)
set views_driving_cells {}
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {
  lappend ::views_driving_cells $args
}
set failed [catch {source $::env(MODE_SDC)} message options]
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
if {$failed} { return -options $options $message }

set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_sources [get_full_name $source] }
}
foreach arguments $views_driving_cells {
  set ports [lmap port [lindex $arguments end] {expr {[get_full_name $port] in $clock_sources ? [continue] : $port}}]
  if {[llength $ports]} { set_driving_cell {*}[lrange $arguments 0 end-1] $ports }
}
