set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# manufacturing grid
proc on_grid {value} {
  expr {round($value * 200) / 200.0}
}

# rail heights
# a cell's VSS rail lies on its bottom edge, so the first row's orientation gives the height of each net's first rail
set first_row [lindex [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [$block getRows]] 0]
set row_height [expr {[[$first_row getSite] getHeight] / double($dbu)}]
if {[$first_row getOrient] eq "R0"} {
  set first_rail [dict create VSS 0.0 VDD $row_height]
} else {
  set first_rail [dict create VDD 0.0 VSS $row_height]
}

# first values, to be set from the static IR-drop budget
# a logic strap pair repeats every ten rows, so each strap keeps to rails of its own net
set logic_strap_width 2.0
set logic_strap_pitch [expr {10 * $row_height}]
set top_strap_width 6.0
set top_strap_pitch 100.0
set macro_strap_width 4.0
set macro_strap_pitch 10.0

# logic grid
# each Metal5 strap is centred on a Metal1 rail of its own net, VDD and VSS five rows apart, and joins it along
# its length; TopMetal1 straps are the block's supply pins
# the rail connections are split into single-cut stacks, since a via along the whole overlap would leave a wall
# on Metal2 to Metal4 across every strap row and under every TopMetal1 strap
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width $logic_strap_width -pitch [on_grid $logic_strap_pitch] \
  -offset [on_grid [expr {[dict get $first_rail VDD] + $row_height * 2}]] \
  -spacing [on_grid [expr {5 * $row_height - $logic_strap_width}]] -starts_with POWER
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch \
  -offset [expr {$top_strap_pitch / 4}] -spacing [expr {$top_strap_pitch / 2 - $top_strap_width}] -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 Metal5} -split_cuts {Metal2 10.0 Metal3 10.0 Metal4 10.0}
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -split_cuts {Metal2 2.0 Metal3 2.0 Metal4 2.0 Metal5 2.0}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# macro grids
# each memory's Metal4 supply stripes run upright, and VDD! and VDDARRAY! each span only a band of the macro's
# height (the 64x64 array band is 19 um); the Metal5 straps are laid on the bands read from the LEF, as the
# instance's orientation places them, VDD and VSS alternating inside each band
proc supply_band {inst mterm_name} {
  set box [$inst getBBox]
  set flipped [expr {[$inst getOrient] in {MX R180}}]
  set low {}
  set high {}
  foreach mpin [[[$inst getMaster] findMTerm $mterm_name] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] ne "Metal4"} continue
      if {$flipped} {
        lappend low [expr {[$box yMax] - [$shape yMax]}]
        lappend high [expr {[$box yMax] - [$shape yMin]}]
      } else {
        lappend low [expr {[$box yMin] + [$shape yMin]}]
        lappend high [expr {[$box yMin] + [$shape yMax]}]
      }
    }
  }
  list [tcl::mathfunc::max {*}$low] [tcl::mathfunc::min {*}$high]
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set grid macro_[$inst getId]
  # the grid keeps logic straps 1 um from the macro, not the placement halo's 10 um: with the halo a strap that
  # falls just above a macro is dropped, and the channel it leaves cannot be repaired (PDN-0179)
  define_pdn_grid -name $grid -macro -instances "^[string map {. \\. \[ \\\[ \] \\\]} [$inst getName]]\$" -grid_over_boundary -halo 1.0
  set origin [[$inst getBBox] yMin]
  foreach mterm_name {VDD! VDDARRAY!} {
    lassign [supply_band $inst $mterm_name] band_low band_high
    # pdngen wants a strap's centre a whole strap width below the top of the macro
    set lowest [expr {($band_low - $origin) / double($dbu) + $macro_strap_width / 2 + 0.5}]
    set highest [expr {($band_high - $origin) / double($dbu) - $macro_strap_width - 0.5}]
    set count [expr {max(1, int(($highest - $lowest) / $macro_strap_pitch) + 1)}]
    set first_centre [expr {($lowest + $highest - ($count - 1) * $macro_strap_pitch) / 2}]
    for {set index 0} {$index < $count} {incr index} {
      set net [expr {$index % 2 ? "VSS" : "VDD"}]
      add_pdn_stripe -grid $grid -layer Metal5 -width $macro_strap_width -nets $net -number_of_straps 1 \
        -pitch [on_grid [expr {[[$inst getBBox] getDY] / double($dbu)}]] \
        -offset [on_grid [expr {$first_centre + $index * $macro_strap_pitch}]]
    }
  }
  add_pdn_connect -grid $grid -layers {Metal4 Metal5}
  add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
}
