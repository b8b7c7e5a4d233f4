foreach name {SPARE_WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "route: $name is not set" }
}
set work $::env(SPARE_WORK)
foreach file [list $work/connected.def $work/changed_nets.txt $work/macros.txt] {
  if {![file readable $file]} { error "route: cannot read $file" }
}
source [file dirname [file normalize [info script]]]/wires.tcl

# views as the flow read them
# the process starts from the DEF, since held nets made special in a database read from the .odb have crashed
# the router (sign-off's closing notes, ECOs)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
set channel [open $work/macros.txt]
foreach master [split [string trim [read $channel]] "\n"] {
  read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$master.lef
}
close $channel
read_def $work/connected.def
set block [ord::get_db_block]

set channel [open $work/changed_nets.txt]
set changed {}
foreach name [split [string trim [read $channel]] "\n"] {
  if {[$block findNet $name] eq "NULL"} { error "route: changed net $name is not in the DEF" }
  dict set changed $name 1
}
close $channel

# clock nets that were routed with the tree's double-spacing rule, when listed beside the changed nets
set spaced {}
if {[file readable $work/clock_rule_nets.txt]} {
  set channel [open $work/clock_rule_nets.txt]
  foreach line [split [string trim [read $channel]] "\n"] { dict set spaced [lindex $line 0] [lindex $line 1] }
  close $channel
}

# pins of the changed nets, near which no spacing blockage is placed so that every pin keeps its access
set pin_boxes {}
dict for {name -} $changed {
  foreach iterm [[$block findNet $name] getITerms] {
    set box [$iterm getBBox]
    lappend pin_boxes [list [expr {[$box xMin] - 1000}] [expr {[$box yMin] - 1000}] [expr {[$box xMax] + 1000}] [expr {[$box yMax] + 1000}]]
  }
}
proc near_pin {x0 y0 x1 y1} {
  global pin_boxes
  foreach box $pin_boxes {
    lassign $box a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} { return 1 }
  }
  return 0
}

# held nets
# the router moves neighbours and clock trunks whatever their wire type or dont_touch, so every net outside the
# changed set becomes a special net whose shapes are special wires, which the router reads as fixed
# a spaced clock wire also gets a blockage one default spacing wider on each side, so that new wires keep the
# rule's double spacing from it
set held 0
set shapes 0
set blockages 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set paths [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          if {[$shape getTechVia] eq "NULL"} { error "route: [$net getName] holds a via that is not a technology via" }
          lassign [$shape getViaXY] x y
          odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
        } else {
          set layer [$shape getTechLayer]
          odb::dbSBox_create $swire $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
          if {[dict exists $spaced [$net getName]] && [$layer getType] eq "ROUTING"} {
            set gap [$layer getSpacing]
            set box [list [expr {[$shape xMin] - $gap}] [expr {[$shape yMin] - $gap}] [expr {[$shape xMax] + $gap}] \
              [expr {[$shape yMax] + $gap}]]
            if {![near_pin {*}$box]} {
              odb::dbObstruction_create $block $layer {*}$box
              incr blockages
            }
          }
        }
        incr shapes
      }
    }
    odb::delete_dbWirePathItr $paths
    odb::delete_dbWirePath $path
    odb::delete_dbWirePathShape $path_shape
    foreach patch [wire_patches $net] {
      odb::dbSBox_create $swire {*}$patch NONE
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "route: $held nets held as special wires ($shapes shapes), [dict size $spaced] spaced clock nets with $blockages\
  spacing blockages, [dict size $changed] nets to route"

# route of the changed nets
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
source [file dirname [file normalize [info script]]]/../../flow/fastroute.tcl
global_route -allow_congestion -verbose
detailed_route -output_drc $work/route_drc.rpt -output_maze $work/route_maze.log -verbose 1

set channel [open $work/route_drc.rpt]
set violations [regexp -all -line {violation type} [read $channel]]
close $channel
if {$violations} { error "route: $violations violations left after the detailed route ($work/route_drc.rpt)" }

set unrouted {}
dict for {name -} $changed {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} { lappend unrouted $name }
}
if {[llength $unrouted]} { error "route: changed nets left without a wire: $unrouted" }

set channel [open $work/routed_wires.tcl w]
dict for {name -} $changed {
  puts $channel [list $name [wire_steps [$block findNet $name]]]
}
close $channel
