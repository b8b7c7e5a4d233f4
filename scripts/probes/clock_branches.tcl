# Latest register below each leaf driver of clk_core, with the chain of tree buffers above it (name, place in
# um, arrival and slew at its input, ns), and a summary of every register clock pin of clk_core: max, mean, min
# arrival and the counts over 2.7 and 2.6 ns.
# Usage: LIBERTY_FILES="<one corner's .lib files>" ODB=<.odb> SPEF=<.spef, or empty to estimate> [GRT=1: estimate
# from the global route stored in the database, else from placement] TOP=<rows> openroad -exit \
#   scripts/probes/clock_branches.tcl   (from the project's root, which the SDC's paths count from)
foreach name {LIBERTY_FILES ODB SPEF TOP} {
  if {![info exists ::env($name)]} { error "clock_branches: $name is not set" }
}
foreach lib $::env(LIBERTY_FILES) { read_liberty $lib }
read_db $::env(ODB)
if {$::env(SPEF) eq ""} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  if {[info exists ::env(GRT)]} { estimate_parasitics -global_routing } else { estimate_parasitics -placement }
} else {
  set ch [open $::env(SPEF)]; set h [read $ch 4000]; close $ch
  regexp -line {^\*DIVIDER\s+(\S)} $h -> d; sta::set_path_divider $d; read_spef $::env(SPEF); sta::set_path_divider /
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
if {![llength [all_registers -clock clk_core -clock_pins]]} { error "clock_branches: no register clock pin of clk_core" }
set block [ord::get_db_block]
set worst {}
set arr_all {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  set a [get_property $pin arrival_max_rise]
  if {$a eq ""} continue
  lappend arr_all $a
  set it [sta::sta_to_db_pin $pin]
  if {$it eq "NULL" || $it eq ""} continue
  set net [$it getNet]
  set drv ""
  foreach t [$net getITerms] { if {[$t getIoType] eq "OUTPUT"} { set drv [$t getInst] } }
  if {$drv eq ""} continue
  set k [$drv getName]
  if {![dict exists $worst $k] || [lindex [dict get $worst $k] 0] < $a} { dict set worst $k [list $a [get_full_name $pin]] }
}
set all {}
dict for {k v} $worst { lappend all [list [lindex $v 0] $k [lindex $v 1]] }
set all [lsort -real -decreasing -index 0 $all]
proc loc {i} { lassign [$i getLocation] x y; format "(%.0f,%.0f)" [expr {$x/1000.}] [expr {$y/1000.}] }
foreach e [lrange $all 0 $::env(TOP)] {
  lassign $e a k p
  set i [$block findInst $k]
  set chain ""
  for {set n 0} {$n < 5} {incr n} {
    set ai [$i findITerm A]
    if {$ai eq "NULL"} break
    set inpin [get_pins [$i getName]/A]
    set chain "$chain <- [$i getName][loc $i] in [format %.3f/%.3f [get_property $inpin arrival_max_rise] [get_property $inpin slew_max_rise]]"
    set up ""
    foreach t [[$ai getNet] getITerms] { if {[$t getIoType] eq "OUTPUT"} { set up [$t getInst] } }
    if {$up eq ""} break
    set i $up
  }
  puts [format "%.3f %s%s" $a $p $chain]
}
set n27 0; set n26 0
foreach a $arr_all { if {$a > 2.7} {incr n27}; if {$a > 2.6} {incr n26} }
puts [format "summary max %.3f mean %.3f min %.3f over2.7 %d over2.6 %d" [tcl::mathfunc::max {*}$arr_all] [expr {[tcl::mathop::+ {*}$arr_all]/[llength $arr_all]}] [tcl::mathfunc::min {*}$arr_all] $n27 $n26]
puts [format "registers %d" [llength [all_registers -clock clk_core -clock_pins]]]
