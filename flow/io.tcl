set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set pin_pitch 10.0

proc port_names {pattern} {
  lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]
}

proc place_pin_row {names layer x y dx dy} {
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    set x [expr {$x + $dx}]
    set y [expr {$y + $dy}]
  }
}

proc macro_box {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { return [$inst getBBox] }
  }
  utl::error FLW 310 "no macro matches $pattern"
}

# west edge, south to north in the framer's order
# the symbol bus is centred on the pair A channel, where sym_in writes the input buffer, and the composite bus on
# the pair D channel beside the lanes; the core clock and reset enter at mid-height
set symbol_pins [concat [port_names sym_data*] [port_names sym_user*] sym_valid sym_ready]
set composite_pins [concat [port_names out_i*] [port_names out_q*] out_valid]
set pair_a_centre [expr {([[macro_box u_sym_in*u_buffer*u_macro] yMax] + [[macro_box u_spreader*u_state*u_macro] yMin]) / 2.0 / $dbu}]
set pair_d_centre [expr {([[macro_box u_history*u_bank2*u_macro] yMax] + [[macro_box u_history*u_bank3*u_macro] yMin]) / 2.0 / $dbu}]
set mid_height [expr {($die_bottom + $die_top) / 2.0}]
place_pin_row $symbol_pins Metal3 $die_left [expr {$pair_a_centre - $pin_pitch * ([llength $symbol_pins] - 1) / 2.0}] 0 $pin_pitch
place_pin_row {clk_core rst_core_n} Metal3 $die_left $mid_height 0 $pin_pitch
place_pin_row $composite_pins Metal3 $die_left [expr {$pair_d_centre - $pin_pitch * ([llength $composite_pins] - 1) / 2.0}] 0 $pin_pitch

# north edge, west to east, over the ring node and cfg_regs in the north-west corner
set ring_pins [concat [port_names ring_in_data*] ring_in_first ring_in_valid clk_ring rst_ring_n \
  [port_names ring_out_data*] ring_out_first ring_out_valid epoch_strobe]
place_pin_row $ring_pins Metal2 [expr {$die_left + 50}] $die_top $pin_pitch 0

# south edge, west to east, each chain's ends side by side
set scan_pins {}
foreach in [port_names scan_in*] out [port_names scan_out*] { lappend scan_pins $in $out }
place_pin_row [concat $scan_pins scan_en test_mode] Metal2 [expr {$die_left + 50}] $die_bottom $pin_pitch 0
