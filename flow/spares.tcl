set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# cluster mix, in placement order: two rows, gates below, flops above
# every kind that a small fix needs once, the two-input gates and inverters twice, and two of the design's
# reset flops, so that a one-flop fix or a sticky bit with its set and clear logic fits in one cluster
set spare_rows {
  {tie sg13g2_tielo inv sg13g2_inv_2 inv sg13g2_inv_2 nand sg13g2_nand2_1 nand sg13g2_nand2_1
   nor sg13g2_nor2_1 nor sg13g2_nor2_1 tie sg13g2_tielo aoi sg13g2_a21oi_1 oai sg13g2_o21ai_1
   xor sg13g2_xor2_1 mux sg13g2_mux2_1 buf sg13g2_buf_2}
  {tie sg13g2_tielo flop sg13g2_dfrbpq_1 tie sg13g2_tielo flop sg13g2_dfrbpq_1}
}
set tie_loads 7

# grid
# staggered rows, each half a column pitch off the last, with the column pitch twice the row pitch: every point
# of the standard-cell area then lies within one row pitch (149 um) of a cluster centre, counted as x plus y
set columns 5
set grid_rows 14
set column_pitch [expr {[$core dx] / double($columns)}]
set row_pitch [expr {[$core dy] / double($grid_rows)}]

# keep-outs
# each macro grown by its halo and 20 um, and each channel between a macro pair with its mouth and a band 200 um
# long in the west strip in front of it, 20 um taller than the mouth, where the channel's buses leave for the logic
set margin [expr {20 * $dbu}]
set halo [expr {10 * $dbu}]
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo - $margin}] [expr {[$box yMin] - $halo - $margin}] \
    [expr {[$box xMax] + $halo + $margin}] [expr {[$box yMax] + $halo + $margin}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [expr {[$box xMin] - 200 * $dbu}] [expr {[$box yMin] - $margin}] [$core xMax] [expr {[$box yMax] + $margin}]]
}

proc spare_free {box keepouts taken} {
  lassign $box x0 y0 x1 y1
  foreach other [concat $keepouts $taken] {
    lassign $other a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} { return 0 }
  }
  return 1
}

# rows by height, each a list of segments
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
proc spare_segment {segments y x0 x1} {
  if {![dict exists $segments $y]} { return "" }
  foreach segment [dict get $segments $y] {
    lassign $segment low high orient
    if {$low <= $x0 && $x1 <= $high} { return $orient }
  }
  return ""
}

set cluster_width 0
foreach row $spare_rows {
  set width 0
  foreach {kind name} $row {
    set width [expr {$width + [[[ord::get_db] findMaster $name] getWidth]}]
  }
  set cluster_width [expr {max($cluster_width, $width)}]
}

# cluster sites
# a point that falls in a keep-out moves to the nearest free place within 100 um, on a 10 um lattice
set offsets {}
for {set dx -100} {$dx <= 100} {incr dx 10} {
  for {set dy -100} {$dy <= 100} {incr dy 10} {
    lappend offsets [list [expr {hypot($dx, $dy)}] $dx $dy]
  }
}
set offsets [lsort -real -index 0 $offsets]
set clusters {}
set taken {}
set dropped 0
for {set column 0} {$column < $columns} {incr column} {
  for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
    set centre_x [expr {[$core xMin] + ($column + ($grid_row % 2 ? 0.75 : 0.25)) * $column_pitch}]
    set centre_y [expr {[$core yMin] + ($grid_row + 0.5) * $row_pitch}]
    set found ""
    foreach offset $offsets {
      lassign $offset distance dx dy
      set x [expr {[$core xMin] + int(round(($centre_x + $dx * $dbu - $cluster_width / 2 - [$core xMin]) / $site_width)) * $site_width}]
      set y [expr {[$core yMin] + int(round(($centre_y + $dy * $dbu - $row_height - [$core yMin]) / $row_height)) * $row_height}]
      set box [list $x $y [expr {$x + $cluster_width}] [expr {$y + 2 * $row_height}]]
      if {$x < [$core xMin] || $y < [$core yMin] || [lindex $box 2] > [$core xMax] || [lindex $box 3] > [$core yMax]} continue
      if {![spare_free $box $keepouts $taken]} continue
      if {[spare_segment $segments $y $x [lindex $box 2]] eq "" || [spare_segment $segments [expr {$y + $row_height}] $x [lindex $box 2]] eq ""} continue
      set found [list $x $y]
      break
    }
    if {$found eq ""} {
      incr dropped
      continue
    }
    lappend taken [list [lindex $found 0] [lindex $found 1] [expr {[lindex $found 0] + $cluster_width}] [expr {[lindex $found 1] + 2 * $row_height}]]
    lappend clusters [list spare_${column}_$grid_row {*}$found]
  }
}

# cells
# every input sits on a tie net of its cluster, at most seven loads a tie; gates are dont_touch, and flops are
# left free because the tree builder stops on a dont_touch flop, with their clock and reset tied low so that
# neither the tree nor scan takes them and they hold 0; every spare is FIRM, so that no later legalization moves it
set counts {}
set protected {}
foreach cluster $clusters {
  lassign $cluster name x0 y0
  set index {}
  set ties {}
  set gates {}
  set loads {}
  set y $y0
  foreach row $spare_rows {
    set orient [spare_segment $segments $y $x0 [expr {$x0 + $cluster_width}]]
    set x $x0
    foreach {kind master_name} $row {
      set master [[ord::get_db] findMaster $master_name]
      dict incr index $kind
      set inst [odb::dbInst_create $block $master ${name}_$kind[expr {[dict get $index $kind] - 1}]]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      odb::dbIntProperty_create $inst spare_x $x
      odb::dbIntProperty_create $inst spare_y $y
      dict incr counts $master_name
      if {$kind eq "tie"} {
        lappend ties $inst
      } else {
        if {$kind ne "flop"} { lappend gates $inst }
        foreach mterm [$master getMTerms] {
          if {[$mterm getIoType] eq "INPUT"} { lappend loads [list $inst [$mterm getName]] }
        }
      }
      set x [expr {$x + [$master getWidth]}]
    }
    set y [expr {$y + $row_height}]
  }
  if {[llength $loads] > $tie_loads * [llength $ties]} {
    utl::error FLW 360 "$name: [llength $loads] spare inputs for [llength $ties] tie cells"
  }
  # a tie net must not carry its tie cell's name, or a parasitics reader takes the net's nodes (name:index) for
  # pins of the cell
  foreach tie $ties {
    set net [odb::dbNet_create $block [string map {_tie _low} [$tie getName]]]
    [$tie findITerm L_LO] connect $net
    foreach load [lrange $loads 0 [expr {$tie_loads - 1}]] {
      lassign $load inst pin
      [$inst findITerm $pin] connect $net
    }
    set loads [lrange $loads $tie_loads end]
    lappend protected $net
  }
  lappend protected {*}$ties {*}$gates
}

# supplies first, since global_connect skips a dont_touch cell
global_connect
foreach object $protected {
  $object setDoNotTouch 1
}

set cells [tcl::mathop::+ {*}[dict values $counts]]
odb::dbIntProperty_create $block spare_cells $cells
puts "spares: [llength $clusters] clusters of [expr {$cells / [llength $clusters]}] cells, $cells cells, $dropped grid points without room"
foreach master_name [lsort [dict keys $counts]] {
  puts "spares: [dict get $counts $master_name] $master_name"
}
