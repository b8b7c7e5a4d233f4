foreach name {ODB VIEWS_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "abstract: $name is not set" }
}
if {![file readable $::env(ODB)]} { error "abstract: cannot read $::env(ODB)" }
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# abstract
# the database marks every port as a signal, so the clock ports are set to CLOCK here for USE CLOCK in the LEF
foreach name {clk_core clk_ring} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "abstract: no port $name" }
  $bterm setSigType CLOCK
}

# supply straps
set supply_layer TopMetal1
set straps {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne $supply_layer} continue
      set name [$bterm getName]
      if {$name ni {VDD VSS} || [$bterm getSigType] ni {POWER GROUND}} {
        error "abstract: pin $name ([$bterm getSigType]) has a shape on $supply_layer"
      }
      lappend straps [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
foreach name {VDD VSS} {
  if {[lsearch -index 0 $straps $name] < 0} { error "abstract: no $supply_layer strap on $name" }
}

# every special wire on the supply layer must be one of the pins, or the cut-back obstruction would hide it
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $supply_layer} continue
      set shape [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$shape ni $straps} { error "abstract: $supply_layer shape $shape is not a supply pin" }
    }
  }
}
set spacing [[[ord::get_db_tech] findLayer $supply_layer] getSpacing]
if {$spacing <= 0} { error "abstract: no minimum spacing on $supply_layer" }
puts "abstract: [llength $straps] $supply_layer straps, cleared by [expr {$spacing / double($dbu)}] um"

# Metal1 to TopMetal1 are written as whole-block obstructions first, and the one on TopMetal1 is then replaced by
# rectangles that leave the minimum spacing clear around each strap, so that the chip can drop TopVia2 on the
# pins and still routes nothing else on TopMetal1 over the block
set bloated $::env(VIEWS_DIR)/fwdmod.bloated.lef
write_abstract_lef -bloat_occupied_layers $bloated
set channel [open $bloated]
set lines [split [read -nonewline $channel] "\n"]
close $channel
file delete $bloated

proc to_dbu {value} {
  upvar #0 dbu dbu
  expr {round($value * $dbu)}
}
proc to_microns {value} {
  upvar #0 dbu dbu
  format %.[string length [expr {$dbu - 1}]]f [expr {$value / double($dbu)}]
}

# obstruction section
set obs_start [lsearch -regexp $lines {^\s*OBS\s*$}]
if {$obs_start < 0 || [llength [lsearch -all -regexp $lines {^\s*OBS\s*$}]] != 1} {
  error "abstract: $bloated has no single OBS section"
}
set obs_end [expr {$obs_start + 1}]
set obs_layers {}
set supply_rects {}
while {$obs_end < [llength $lines]} {
  set line [lindex $lines $obs_end]
  if {[regexp {^\s*END\s*$} $line]} break
  if {[regexp {^\s*LAYER\s+(\S+)\s*;\s*$} $line -> layer]} {
    lappend obs_layers $layer
  } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> x_min y_min x_max y_max]
            && [llength $obs_layers]} {
    if {[lindex $obs_layers end] eq $supply_layer} {
      lappend supply_rects [list $obs_end [to_dbu $x_min] [to_dbu $y_min] [to_dbu $x_max] [to_dbu $y_max]]
    }
  } else {
    error "abstract: OBS line [expr {$obs_end + 1}] of $bloated is not understood: $line"
  }
  incr obs_end
}
if {$obs_end == [llength $lines] || ![regexp {^\s*END\s+fwdmod\s*$} [lindex $lines [expr {$obs_end + 1}]]]} {
  error "abstract: the OBS section of $bloated does not end the macro"
}
if {$obs_layers ne {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}} {
  error "abstract: obstructions on {$obs_layers}, not Metal1 to $supply_layer"
}
if {[llength $supply_rects] != 1} {
  error "abstract: [llength $supply_rects] obstruction rectangles on $supply_layer, not one"
}
lassign [lindex $supply_rects 0] rect_line outer_x_min outer_y_min outer_x_max outer_y_max

# keep-outs in LEF coordinates, which count from the die's lower left corner
set keepouts {}
foreach strap $straps {
  lassign $strap name x_min y_min x_max y_max
  lappend keepouts [list \
    [expr {max($outer_x_min, $x_min - [$die xMin] - $spacing)}] \
    [expr {max($outer_y_min, $y_min - [$die yMin] - $spacing)}] \
    [expr {min($outer_x_max, $x_max - [$die xMin] + $spacing)}] \
    [expr {min($outer_y_max, $y_max - [$die yMin] + $spacing)}]]
}

# obstruction less the keep-outs
# the outline is cut into columns at every keep-out edge, and each column keeps what no keep-out covers
set edges [list $outer_x_min $outer_x_max]
foreach keepout $keepouts { lappend edges [lindex $keepout 0] [lindex $keepout 2] }
set edges [lsort -integer -unique $edges]
set obstruction {}
foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
  set covered {}
  foreach keepout $keepouts {
    lassign $keepout x_min y_min x_max y_max
    if {$x_min <= $left && $x_max >= $right} { lappend covered [list $y_min $y_max] }
  }
  set bottom $outer_y_min
  foreach interval [lsort -integer -index 0 $covered] {
    lassign $interval y_min y_max
    if {$y_min > $bottom} { lappend obstruction [list $left $bottom $right $y_min] }
    set bottom [expr {max($bottom, $y_max)}]
  }
  if {$bottom < $outer_y_max} { lappend obstruction [list $left $bottom $right $outer_y_max] }
}

set indent [lindex [regexp -inline {^\s*} [lindex $lines $rect_line]] 0]
set rect_lines [lmap rect $obstruction {
  string cat $indent "RECT  " [join [lmap value $rect {to_microns $value}] " "] " ;"
}]
set lines [lreplace $lines $rect_line $rect_line {*}$rect_lines]
set channel [open $::env(VIEWS_DIR)/fwdmod.lef w]
puts $channel [join $lines "\n"]
close $channel
puts "abstract: $supply_layer obstruction written as [llength $obstruction] rectangles"

# netlists
# fill, decap and antenna cells carry no function and are left out of the timing netlist, but kept in the one
# with supplies, which is the netlist for LVS
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set type [$master getType]
    if {$type in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP} || [string match ENDCAP* $type]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::env(VIEWS_DIR)/fwdmod.v
write_verilog -include_pwr_gnd $::env(VIEWS_DIR)/fwdmod.pg.v
puts "abstract: [llength $physical_only] physical-only masters left out of fwdmod.v: [lsort $physical_only]"
