foreach name {ABSTRACT_LEF TECH_LEF TOP_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "abstract_top: $name is not set" }
}
foreach file [list $::env(ABSTRACT_LEF) $::env(TECH_LEF)] {
  if {![file readable $file]} { error "abstract_top: cannot read $file" }
}
file mkdir $::env(TOP_DIR)

set failures {}
proc fail {message} {
  upvar #0 failures failures
  lappend failures $message
  puts "FAIL: $message"
}

read_lef $::env(TECH_LEF)
read_lef $::env(ABSTRACT_LEF)
set db [ord::get_db]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set masters {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} { lappend masters $master }
  }
}
if {[llength $masters] != 1} {
  error "abstract_top: [llength $masters] block macros in $::env(ABSTRACT_LEF), not one"
}
set master [lindex $masters 0]

# top
# the die leaves a margin around the block so that the chip's straps run past its edges
set margin [expr {50 * $dbu}]
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip abstract_top]
set width [expr {[$master getWidth] + 2 * $margin}]
set height [expr {[$master getHeight] + 2 * $margin}]
$block setDieArea [odb::new_Rect 0 0 $width $height]
$block setCoreArea [odb::new_Rect [expr {$margin / 5}] [expr {$margin / 5}] \
  [expr {$width - $margin / 5}] [expr {$height - $margin / 5}]]
set inst [odb::dbInst_create $block $master u_[$master getName]]
$inst setOrient R0
$inst setOrigin $margin $margin
$inst setPlacementStatus FIRM

# supply nets
foreach {name use} {VDD POWER VSS GROUND} {
  set net [odb::dbNet_create $block $name]
  $net setSpecial
  $net setSigType $use
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# chip grid
# TopMetal2 straps cross the block's TopMetal1 pins, and the block joins them through a macro grid that only
# connects, as the chip would build it
define_pdn_grid -name chip -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid chip -layer TopMetal2 -width 10.0 -pitch 100.0 -offset 25.0 -spacing 40.0 -starts_with POWER
define_pdn_grid -name block -macro -instances "^[$inst getName]\$"
add_pdn_connect -grid block -layers {TopMetal1 TopMetal2}
if {[catch {pdngen} message]} { fail "pdngen: $message" }

# pin shapes and obstructions of the macro in top coordinates
set supply_layer TopMetal1
set cut_layer TopVia2
proc placed {box} {
  upvar #0 margin margin
  list [expr {[$box xMin] + $margin}] [expr {[$box yMin] + $margin}] [expr {[$box xMax] + $margin}] \
    [expr {[$box yMax] + $margin}]
}
set pins {}
foreach name {VDD VSS} {
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    fail "the abstract has no pin $name"
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $supply_layer} {
        lappend pins [list $name {*}[placed $box]]
      }
    }
  }
}
set obstructions {}
foreach box [$master getObstructions] {
  if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $supply_layer} {
    lappend obstructions [placed $box]
  }
}
if {![llength $pins]} { fail "the abstract has no $supply_layer supply pin" }
puts "abstract_top: [llength $pins] $supply_layer supply pins, [llength $obstructions] obstruction rectangles"

proc overlaps {a b} {
  lassign $a a_x_min a_y_min a_x_max a_y_max
  lassign $b b_x_min b_y_min b_x_max b_y_max
  expr {$a_x_min < $b_x_max && $b_x_min < $a_x_max && $a_y_min < $b_y_max && $b_y_min < $a_y_max}
}
proc contains {outer inner} {
  lassign $outer o_x_min o_y_min o_x_max o_y_max
  lassign $inner i_x_min i_y_min i_x_max i_y_max
  expr {$o_x_min <= $i_x_min && $o_y_min <= $i_y_min && $o_x_max >= $i_x_max && $o_y_max >= $i_y_max}
}
proc inside_pin {pins name rect} {
  foreach pin $pins {
    if {[lindex $pin 0] eq $name && [contains [lrange $pin 1 4] $rect]} { return 1 }
  }
  return 0
}
proc microns {rect} {
  upvar #0 dbu dbu
  join [lmap value $rect {format %.3f [expr {$value / double($dbu)}]}] " "
}

# cuts on the pins
# every TopVia2 cut must sit inside a pin of its own net, with its TopMetal1 enclosure clear of the obstruction
set cuts [lrepeat [llength $pins] 0]
set vias 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set enclosures {}
      set via_cuts {}
      set via [$box getBlockVia]
      if {$via eq "NULL"} { set via [$box getTechVia] }
      if {$via eq "NULL"} { error "abstract_top: a $name via at [$box getViaXY] has no definition" }
      lassign [$box getViaXY] x y
      foreach shape [$via getBoxes] {
        set layer [[$shape getTechLayer] getName]
        set rect [list [expr {[$shape xMin] + $x}] [expr {[$shape yMin] + $y}] [expr {[$shape xMax] + $x}] \
          [expr {[$shape yMax] + $y}]]
        if {$layer eq $supply_layer} { lappend enclosures $rect }
        if {$layer eq $cut_layer} { lappend via_cuts $rect }
      }
      if {![llength $via_cuts]} continue
      incr vias
      foreach rect $enclosures {
        foreach obstruction $obstructions {
          if {[overlaps $rect $obstruction]} {
            fail "$name via enclosure at [microns $rect] overlaps the $supply_layer obstruction at\
              [microns $obstruction]"
            break
          }
        }
        if {![inside_pin $pins $name $rect]} {
          fail "$name via enclosure at [microns $rect] is not inside a $name pin"
        }
      }
      foreach rect $via_cuts {
        set landed 0
        for {set index 0} {$index < [llength $pins]} {incr index} {
          set pin [lindex $pins $index]
          if {![overlaps [lrange $pin 1 4] $rect]} continue
          if {[lindex $pin 0] ne $name} {
            fail "$name cut at [microns $rect] lands on a [lindex $pin 0] pin"
          } elseif {[contains [lrange $pin 1 4] $rect]} {
            lset cuts $index [expr {[lindex $cuts $index] + 1}]
            set landed 1
          }
        }
        if {!$landed} { fail "$name cut at [microns $rect] lands on no $name pin" }
      }
    }
  }
}

# cuts per pin shape
set table [open $::env(TOP_DIR)/cuts.csv w]
puts $table "net,x_min_um,y_min_um,x_max_um,y_max_um,cuts"
set totals {VDD 0 VSS 0}
foreach pin $pins count $cuts {
  set name [lindex $pin 0]
  puts $table [join [concat $name [split [microns [lrange $pin 1 4]] " "] $count] ,]
  dict incr totals $name $count
  if {$count == 0} { fail "$name pin at [microns [lrange $pin 1 4]] has no $cut_layer cut" }
}
close $table
foreach name {VDD VSS} {
  set counts [lmap pin $pins count $cuts {expr {[lindex $pin 0] eq $name ? $count : [continue]}}]
  if {![llength $counts]} continue
  puts "abstract_top: $name [llength $counts] pins, [dict get $totals $name] cuts, [tcl::mathfunc::min {*}$counts] to\
    [tcl::mathfunc::max {*}$counts] a pin"
}
puts "abstract_top: $vias $cut_layer vias in all"

# grid connectivity
# check_power_grid crashes on a net without shapes, so such a net is only reported
foreach name {VDD VSS} {
  if {![llength [[$block findNet $name] getSWires]]} {
    fail "$name has no grid"
    continue
  }
  if {[catch {check_power_grid -net $name -error_file $::env(TOP_DIR)/$name.unconnected.rpt} message]} {
    fail "check_power_grid $name: $message"
  }
}

write_db $::env(TOP_DIR)/abstract_top.odb
if {[llength $failures]} {
  puts "abstract_top: FAIL, [llength $failures] faults"
  exit 1
}
puts "abstract_top: PASS"
