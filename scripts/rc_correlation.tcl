# setup slack of the worst endpoints, from the flow's global-route estimate or from sign-off's SPEF
set kit $::env(PDK_ROOT)/ihp-sg13g2
# sign-off times one corner a session; the flow's file sets both
set corners {slow slow_1p08V_125C slow_1p08V_125C fast fast_1p32V_m40C fast_1p32V_m55C}
if {[info exists ::env(SPEF)]} { set corners [lrange $corners 0 2] }
define_corners {*}[lmap {corner stdcell macro_corner} $corners {set corner}]
foreach {corner stdcell macro_corner} $corners {
  read_liberty -corner $corner $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$stdcell.lib
  foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
                 RM_IHPSG13_1P_256x48_c2_bm_bist} {
    read_liberty -corner $corner $kit/libs.ref/sg13g2_sram/lib/${macro}_$macro_corner.lib
  }
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc

if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  source $::env(RC_FILE)
  set ::env(MIN_ROUTING_LAYER) Metal2
  set ::env(MAX_ROUTING_LAYER) Metal5
  source flow/fastroute.tcl
  global_route -congestion_iterations 30
  estimate_parasitics -global_routing
}

report_worst_slack -max -digits 3
report_tns -digits 3
if {[info exists ::env(ENDPOINTS)]} {
  set channel [open $::env(ENDPOINTS)]
  set endpoints [split [string trim [read $channel]] \n]
  close $channel
} else {
  set paths [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
  set paths [lsort -real -command {apply {{a b} {expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $paths]
  set endpoints [lmap path [lrange $paths 0 19] {get_full_name [get_property $path endpoint]}]
}
foreach endpoint $endpoints {
  set object [get_pins -quiet $endpoint]
  if {$object eq ""} { set object [get_ports $endpoint] }
  puts "endpoint $endpoint [get_property $object slack_max]"
}
