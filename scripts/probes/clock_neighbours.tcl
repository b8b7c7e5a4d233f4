# Wire of other nets beside one net: for each same-layer wire shape of another net within GAP um of a shape of
# NET and running parallel to it, the gap and the length of the parallel run, summed by net, layer and gap.
# Usage: ODB=<routed .odb> NET=<net name> GAP=<um> openroad -exit scripts/probes/clock_neighbours.tcl
foreach name {ODB NET GAP} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "clock_neighbours: $name is not set" }
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gap [expr {round($::env(GAP) * $dbu)}]

proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} { return $shapes }
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} continue
      lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  odb::delete_dbWirePathItr $paths
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathShape $path_shape
  return $shapes
}

set target [$block findNet $::env(NET)]
if {$target eq "NULL"} { error "clock_neighbours: no net $::env(NET)" }
set own [wire_shapes $target]
if {![llength $own]} { error "clock_neighbours: $::env(NET) has no wire" }
set box_x0 [expr {[tcl::mathfunc::min {*}[lmap shape $own {lindex $shape 1}]] - $gap}]
set box_y0 [expr {[tcl::mathfunc::min {*}[lmap shape $own {lindex $shape 2}]] - $gap}]
set box_x1 [expr {[tcl::mathfunc::max {*}[lmap shape $own {lindex $shape 3}]] + $gap}]
set box_y1 [expr {[tcl::mathfunc::max {*}[lmap shape $own {lindex $shape 4}]] + $gap}]

set beside {}
foreach net [$block getNets] {
  if {$net eq $target || [$net isSpecial]} continue
  foreach shape [wire_shapes $net] {
    lassign $shape layer x0 y0 x1 y1
    if {$x1 < $box_x0 || $x0 > $box_x1 || $y1 < $box_y0 || $y0 > $box_y1} continue
    foreach mine $own {
      lassign $mine my_layer mx0 my0 mx1 my1
      if {$my_layer ne $layer} continue
      set dx [expr {max(0, max($x0, $mx0) - min($x1, $mx1))}]
      set dy [expr {max(0, max($y0, $my0) - min($y1, $my1))}]
      if {$dx <= $gap && $dy == 0} {
        set run [expr {min($y1, $my1) - max($y0, $my0)}]
        set distance $dx
      } elseif {$dy <= $gap && $dx == 0} {
        set run [expr {min($x1, $mx1) - max($x0, $mx0)}]
        set distance $dy
      } else {
        continue
      }
      if {$run > 0} { dict incr beside [list [$net getName] $layer $distance] $run }
    }
  }
}
set total 0
dict for {key run} $beside { incr total $run }
puts [format "beside %s: %.1f um of parallel wire within %.2f um" $::env(NET) [expr {$total / double($dbu)}] $::env(GAP)]
foreach {key run} [lsort -stride 2 -index 1 -integer -decreasing $beside] {
  lassign $key name layer distance
  puts [format "  %-44s %-7s gap %.2f um  run %.1f um" $name $layer [expr {$distance / double($dbu)}] [expr {$run / double($dbu)}]]
}
