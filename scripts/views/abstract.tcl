foreach name {ODB VIEWS_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "abstract: $name is not set" }
}
if {![file readable $::env(ODB)]} { error "abstract: cannot read $::env(ODB)" }
read_db $::env(ODB)
set block [ord::get_db_block]

# abstract
# the database marks every port as a signal, so the clock ports are set to CLOCK here for USE CLOCK in the LEF
foreach name {clk_core clk_ring} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "abstract: no port $name" }
  $bterm setSigType CLOCK
}

# every layer that the block uses is blocked over the whole of its extent, pins included, so the chip routes over
# the block on TopMetal2 only
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/fwdmod.lef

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
