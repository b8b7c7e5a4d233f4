foreach name {ODB RCX_RULES VIEWS_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "extract: $name is not set" }
}
foreach file [list $::env(ODB) $::env(RCX_RULES)] {
  if {![file readable $file]} { error "extract: cannot read $file" }
}
read_db $::env(ODB)

# cut resistances
# the flow's database keeps the platform's via resistances, a tenth of the kit's (Via1 2 ohm against 20), so every
# cut is set to the kit's value, as sign-off sets it
set tech [ord::get_db_tech]
foreach {layer ohms} {Cont 22 Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4 TopVia2 2.2} {
  set cut [$tech findLayer $layer]
  if {$cut eq "NULL"} { error "extract: no layer $layer in the technology" }
  $cut setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set nominal $::env(VIEWS_DIR)/fwdmod.nominal.spef
write_spef $nominal

# corner files
# one extraction serves all three corners, with capacitance scaled through the header's C_UNIT as sign-off
# scales it (slow 1.12, fast 0.88)
foreach {corner scale} {slow 1.12 typ 1 fast 0.88} {
  set source [open $nominal]
  set target [open $::env(VIEWS_DIR)/fwdmod.$corner.spef w]
  set found 0
  for {set line_number 1} {$line_number <= 40 && [gets $source line] >= 0} {incr line_number} {
    if {[regexp {^\*C_UNIT\s+1\s+PF\s*$} $line]} {
      set line "*C_UNIT $scale PF"
      set found 1
    }
    puts $target $line
    if {$found} break
  }
  if {!$found} { error "extract: $nominal has no '*C_UNIT 1 PF' line in its header" }
  fcopy $source $target
  close $source
  close $target
  puts "extract: wrote fwdmod.$corner.spef with C_UNIT $scale PF"
}
file delete $nominal
