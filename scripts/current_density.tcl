foreach name {SIGNOFF_OUT ODB TECH_LEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "current_density: $name is not set" }
}
foreach file [list $::env(ODB) $::env(TECH_LEF)] {
  if {![file readable $file]} { error "current_density: cannot read $file" }
}
set ratio_limit 1.0
set bucket 20.0

# limits from the technology lef
# mA per um of width on routing layers and mA per cut on cut layers
set limits {}
set channel [open $::env(TECH_LEF)]
set layer ""
set number 0
while {[gets $channel line] >= 0} {
  incr number
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
  } elseif {$layer ne "" && [regexp "^\\s*END\\s+$layer\\s*$" $line]} {
    set layer ""
  } elseif {[regexp {^\s*DCCURRENTDENSITY\M} $line]} {
    if {$layer eq "" || ![regexp {^\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;} $line -> value] || ![string is double -strict $value]} {
      error "current_density: $::env(TECH_LEF) line $number: cannot read \"[string trim $line]\""
    }
    dict set limits $layer $value
  }
}
close $channel
if {![dict size $limits]} { error "current_density: $::env(TECH_LEF) holds no DCCURRENTDENSITY" }

read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set cell [expr {round($bucket * $dbu)}]

# box index
# a box is kept in every bucket that it touches, so a point needs only its own bucket
proc add_box {layer kind xmin ymin xmax ymax {cuts 0}} {
  global boxes buckets cell
  set id [incr ::box_count]
  set boxes($id) [list $layer $kind $xmin $ymin $xmax $ymax $cuts]
  for {set i [expr {$xmin / $cell}]} {$i <= $xmax / $cell} {incr i} {
    for {set j [expr {$ymin / $cell}]} {$j <= $ymax / $cell} {incr j} {
      lappend buckets($layer,$i,$j) $id
    }
  }
}

proc boxes_at {layer x y} {
  global boxes buckets cell
  set key $layer,[expr {$x / $cell}],[expr {$y / $cell}]
  if {![info exists buckets($key)]} { return {} }
  set found {}
  foreach id $buckets($key) {
    lassign $boxes($id) - - xmin ymin xmax ymax
    if {$x >= $xmin - 1 && $x <= $xmax + 1 && $y >= $ymin - 1 && $y <= $ymax + 1} { lappend found $id }
  }
  return $found
}

proc vias_near {layer x y} {
  global boxes buckets cell
  set found {}
  for {set i [expr {$x / $cell - 1}]} {$i <= $x / $cell + 1} {incr i} {
    for {set j [expr {$y / $cell - 1}]} {$j <= $y / $cell + 1} {incr j} {
      if {![info exists buckets($layer,$i,$j)]} continue
      foreach id $buckets($layer,$i,$j) {
        if {[lindex $boxes($id) 1] eq "via"} { lappend found $id }
      }
    }
  }
  return $found
}

proc overlaps_any {id others} {
  global boxes
  lassign $boxes($id) - - xmin ymin xmax ymax
  foreach other $others {
    lassign $boxes($other) - - left bottom right top
    if {$xmin <= $right && $left <= $xmax && $ymin <= $top && $bottom <= $ymax} { return 1 }
  }
  return 0
}

proc distance {id x y} {
  global boxes
  lassign $boxes($id) - - xmin ymin xmax ymax
  return [expr {hypot(max($xmin - $x, 0, $x - $xmax), max($ymin - $y, 0, $y - $ymax))}]
}

# widest of the boxes, by the narrow side of each
# a segment across a strap is given the strap's width too, which can only overstate its density
proc widest {ids} {
  global boxes
  set width 0
  foreach id $ids {
    lassign $boxes($id) - - xmin ymin xmax ymax
    set width [expr {max($width, min($xmax - $xmin, $ymax - $ymin))}]
  }
  return $width
}

proc keep_worst {key ratio milliamps size place} {
  global worst
  if {![dict exists $worst $key]} { dict set worst $key {-1 0 {} {}} }
  if {$ratio > [lindex [dict get $worst $key] 0]} { dict set worst $key [list $ratio $milliamps $size $place] }
}

proc without_cells {ids} {
  global boxes
  return [lmap id $ids {expr {[lindex $boxes($id) 1] ne "cell" ? $id : [continue]}}]
}

set decimal {^[-+]?([0-9]+\.?[0-9]*|\.[0-9]+)([eE][-+]?[0-9]+)?$}
set current_columns {{Node0 Layer} {Node0 X location} {Node0 Y location} {Node1 Layer} {Node1 X location} {Node1 Y location} Current}
set files [lsort [glob -nocomplain -directory $::env(SIGNOFF_OUT)/ir *.current.csv]]
if {![llength $files]} { error "current_density: no ir/*.current.csv in $::env(SIGNOFF_OUT)" }

set faults {}
set layer_worst {}
set worst_overall 0.0
foreach file $files {
  set stem [string range [file tail $file] 0 end-[string length .current.csv]]
  set net [$block findNet $stem]
  if {$net eq "NULL"} { error "current_density: $file is for $stem, which is no net of the layout" }

  # shapes of the net
  array unset boxes
  array unset buckets
  set box_count 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        lassign [$box getViaXY] x y
        set cut_layers {}
        set cuts 0
        # the via's own enclosures are metal of the grid, and the solver puts nodes on them
        foreach shape [$via getBoxes] {
          set layer [$shape getTechLayer]
          if {[$layer getType] eq "CUT"} {
            lappend cut_layers [$layer getName]
            incr cuts
          } else {
            add_box [$layer getName] wire [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]
          }
        }
        set cut_layers [lsort -unique $cut_layers]
        if {[llength $cut_layers] != 1} { error "current_density: via [$via getName] of $stem has cuts on [llength $cut_layers] layers" }
        add_box [lindex $cut_layers 0] via [$box xMin] [$box yMin] [$box xMax] [$box yMax] $cuts
      } else {
        add_box [[$box getTechLayer] getName] wire [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        add_box [[$box getTechLayer] getName] wire [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  foreach iterm [$net getITerms] {
    set kind [expr {[[[$iterm getInst] getMaster] isBlock] ? "macro" : "cell"}]
    foreach shape [$iterm getGeometries] {
      lassign $shape layer rect
      add_box [$layer getName] $kind [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
    }
  }

  # segments
  # a segment's current is judged where it is read, a via's once its rows are summed
  set worst {}
  set segments {}
  set through {}
  set line 1
  set channel [open $file]
  if {[gets $channel header] < 0 || [split $header ,] ne $current_columns} {
    close $channel
    error "current_density: $file does not start with the columns [join $current_columns ,]"
  }
  set rows [split [string trimright [read $channel] "\n"] "\n"]
  close $channel
  if {![llength $rows]} { error "current_density: $file holds no segment" }
  foreach row $rows {
    incr line
    set fields [split $row ,]
    lassign $fields layer0 x0 y0 layer1 x1 y1 current
    if {[llength $fields] != 7 || [llength [lmap value [list $x0 $y0 $x1 $y1 $current] {expr {[regexp $decimal $value] ? [continue] : $value}}]]} {
      dict lappend faults "that cannot be read" "$file line $line: \"$row\""
      continue
    }
    set x0 [expr {round($x0 * $dbu)}]
    set y0 [expr {round($y0 * $dbu)}]
    set x1 [expr {round($x1 * $dbu)}]
    set y1 [expr {round($y1 * $dbu)}]
    set current [expr {abs($current)}]
    set place [format "%.2f %.2f" [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]]

    # vias, by the cut layer between the two nodes
    if {$layer0 ne $layer1} {
      set lower [$tech findLayer $layer0]
      set upper [$tech findLayer $layer1]
      if {$lower eq "NULL" || $upper eq "NULL"} {
        dict lappend faults "that cannot be read" "$file line $line: unknown layer in \"$row\""
        continue
      }
      if {[$lower getRoutingLevel] > [$upper getRoutingLevel]} {
        lassign [list $lower $upper $x0 $y0 $x1 $y1] upper lower x1 y1 x0 y0
      }
      set cut [$lower getUpperLayer]
      if {$cut eq "NULL" || [$cut getUpperLayer] ne $upper} {
        dict lappend faults "that cannot be read" "$file line $line: $layer0 and $layer1 are not neighbours"
        continue
      }
      # the solver joins a via to the nearest node of each shape, which can lie outside the via itself
      set lower_shapes [boxes_at [$lower getName] $x0 $y0]
      set upper_shapes [boxes_at [$upper getName] $x1 $y1]
      set id ""
      foreach candidate [lsort -unique [concat [vias_near [$cut getName] $x0 $y0] [vias_near [$cut getName] $x1 $y1]]] {
        if {![overlaps_any $candidate $lower_shapes] || ![overlaps_any $candidate $upper_shapes]} continue
        set distance [expr {[distance $candidate $x0 $y0] + [distance $candidate $x1 $y1]}]
        if {$id eq "" || $distance < $nearest} {
          set id $candidate
          set nearest $distance
        }
      }
      if {$id eq ""} {
        dict lappend faults "on no shape of the layout" "$file line $line: no [$cut getName] via of $stem joins \"$row\""
        continue
      }
      dict incr segments [list [$cut getName] via]
      dict set through $id [expr {([dict exists $through $id] ? [dict get $through $id] : 0.0) + $current}]
      continue
    }

    # wires, from the shapes that hold the nodes
    # grid and macro shapes are used where both nodes lie on them. A node on a cell's supply pin alone, as in the
    # solver's links from the rail into a cell, is judged on the pin's own metal, which is narrower than the rail.
    set first [boxes_at $layer0 $x0 $y0]
    set second [boxes_at $layer0 $x1 $y1]
    if {![llength $first] || ![llength $second]} {
      dict lappend faults "on no shape of the layout" "$file line $line: no shape of $stem holds \"$row\""
      continue
    }
    set in_cell 1
    if {[llength [without_cells $first]] && [llength [without_cells $second]]} {
      set first [without_cells $first]
      set second [without_cells $second]
      set in_cell 0
    }
    set shared [lmap id $first {expr {$id in $second ? $id : [continue]}}]
    if {[llength $shared]} {
      set width [widest $shared]
      set owners $shared
    } else {
      set width [expr {min([widest $first], [widest $second])}]
      set owners [concat $first $second]
    }
    if {![dict exists $limits $layer0]} { error "current_density: $layer0 has no DCCURRENTDENSITY in $::env(TECH_LEF)" }
    if {$in_cell} {
      set kind "cell pin"
    } elseif {"macro" in [lmap id $owners {lindex $boxes($id) 1}]} {
      set kind "macro pin"
    } else {
      set kind "wire"
    }
    dict incr segments [list $layer0 $kind]
    set ratio [expr {$current * 1e3 / ([dict get $limits $layer0] * double($width) / $dbu)}]
    keep_worst [list $layer0 $kind] $ratio [expr {$current * 1e3}] [format "%.2f um" [expr {double($width) / $dbu}]] $place
  }

  foreach {id current} $through {
    lassign $boxes($id) cut - xmin ymin xmax ymax cuts
    if {![dict exists $limits $cut]} { error "current_density: $cut has no DCCURRENTDENSITY in $::env(TECH_LEF)" }
    set ratio [expr {$current * 1e3 / ([dict get $limits $cut] * $cuts)}]
    set place [format "%.2f %.2f" [expr {($xmin + $xmax) / 2.0 / $dbu}] [expr {($ymin + $ymax) / 2.0 / $dbu}]]
    keep_worst [list $cut via] $ratio [expr {$current * 1e3}] [expr {$cuts == 1 ? "1 cut" : "$cuts cuts"}] $place
  }

  # table of the net
  puts "$stem, from $file"
  puts [format "%-10s %-9s %9s %10s %10s %9s %7s  %s" layer kind segments "worst mA" size "limit mA" ratio "at um"]
  set judged 0
  foreach key [lsort [dict keys $worst]] {
    lassign $key layer kind
    lassign [dict get $worst $key] ratio milliamps size place
    set count [dict get $segments $key]
    incr judged $count
    set limit [dict get $limits $layer]
    puts [format "%-10s %-9s %9d %10.4f %10s %9.3f %7.3f  %s" $layer $kind $count $milliamps $size [expr {$limit * [lindex $size 0]}] $ratio $place]
    if {![dict exists $layer_worst $layer] || $ratio > [lindex [dict get $layer_worst $layer] 0]} {
      dict set layer_worst $layer [list $ratio "$stem $kind at $place"]
    }
    set worst_overall [expr {max($worst_overall, $ratio)}]
  }
  set missed [expr {[llength $rows] - $judged}]
  puts [format "%d of %d segments judged, %d not" $judged [llength $rows] $missed]
  puts ""
}

# worst per layer
puts [format "%-10s %7s  %s" layer ratio where]
foreach layer [lsort [dict keys $layer_worst]] {
  lassign [dict get $layer_worst $layer] ratio where
  puts [format "%-10s %7.3f  %s" $layer $ratio $where]
}
puts ""

set failed 0
dict for {kind texts} $faults {
  puts "FAIL: [llength $texts] [expr {[llength $texts] == 1 ? "segment" : "segments"}] $kind, so the grid is not fully checked"
  foreach text [lrange $texts 0 4] { puts "  $text" }
  set failed 1
}
if {$worst_overall > $ratio_limit} {
  puts [format "FAIL: current density %.3f of the kit's DC limit" $worst_overall]
  set failed 1
}
if {$failed} { exit 1 }
puts [format "current_density: worst %.3f of the kit's DC limit" $worst_overall]
