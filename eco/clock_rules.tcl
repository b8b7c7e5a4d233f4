# clock nets that the tree's non-default rule spaced in the routed base, before the repair took the rule off
foreach name {SATURATION_ROUTED_ODB SPARE_WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "clock_rules: $name is not set" }
}
read_db $::env(SATURATION_ROUTED_ODB)
set block [ord::get_db_block]
set names {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} { lappend names [list [$net getName] [$rule getName]] }
}
if {![llength $names]} { error "clock_rules: no net of $::env(SATURATION_ROUTED_ODB) carries a non-default rule" }
set channel [open $::env(SPARE_WORK)/clock_rule_nets.txt w]
foreach entry $names { puts $channel $entry }
close $channel
puts "clock_rules: [llength $names] nets with the tree's non-default rule"
