# registers clocked through u_ring_clock_mux, clock gates and buffers on the way included
proc ring_domain_flops {} {
  set clock_iterms {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    dict set clock_iterms $iterm 1
  }
  set mux_output [get_pins -of_objects [get_cells -hierarchical u_ring_clock_mux/u_cell] -filter "direction == output"]
  if {[llength $mux_output] != 1} {
    utl::error FLW 320 "found [llength $mux_output] outputs of u_ring_clock_mux"
  }
  set pending [list [[sta::sta_to_db_pin $mux_output] getNet]]
  set flops {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[dict exists $clock_iterms $iterm]} {
        lappend flops $inst
      } elseif {![[$inst getMaster] isBlock]} {
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
      }
    }
  }
  return $flops
}
