# spares as placed
# every stage after placement counts the spares by master and stops if one was removed, moved, resized or
# freed, since a metal-only change relies on them exactly as placed
set block [ord::get_db_block]
set expected [odb::dbIntProperty_find $block spare_cells]
if {$expected eq "NULL"} { utl::error FLW 361 "the database holds no spare record" }
set counts {}
set faults {}
foreach inst [$block getInsts] {
  set x [odb::dbIntProperty_find $inst spare_x]
  if {$x eq "NULL"} continue
  set y [odb::dbIntProperty_find $inst spare_y]
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  dict incr counts $master_name
  lassign [$inst getLocation] at_x at_y
  if {$at_x != [$x getValue] || $at_y != [$y getValue]} { lappend faults "$name moved" }
  if {[$inst getPlacementStatus] ne "FIRM"} { lappend faults "$name is [$inst getPlacementStatus]" }
  if {![regexp {^spare_\d+_\d+_(inv|nand|nor|aoi|oai|xor|mux|buf|flop|tie)\d+$} $name -> kind]} {
    lappend faults "$name is no spare name"
    continue
  }
  set masters {inv sg13g2_inv_2 nand sg13g2_nand2_1 nor sg13g2_nor2_1 aoi sg13g2_a21oi_1 oai sg13g2_o21ai_1
    xor sg13g2_xor2_1 mux sg13g2_mux2_1 buf sg13g2_buf_2 flop sg13g2_dfrbpq_1 tie sg13g2_tielo}
  if {$master_name ne [dict get $masters $kind]} { lappend faults "$name is $master_name" }
  if {$kind ne "flop" && ![$inst isDoNotTouch]} { lappend faults "$name lost dont_touch" }
}
set cells [expr {[llength [dict values $counts]] ? [tcl::mathop::+ {*}[dict values $counts]] : 0}]
if {$cells != [$expected getValue]} { lappend faults "$cells spares of [$expected getValue] placed" }
puts "spares: $cells cells, [join [lmap master_name [lsort [dict keys $counts]] {format "%d %s" [dict get $counts $master_name] $master_name}] {, }]"
if {[llength $faults]} {
  utl::error FLW 362 "[llength $faults] spare faults, first: [lindex $faults 0]"
}
