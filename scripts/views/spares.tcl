foreach name {ODB SPARE_MAP} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "spares: $name is not set" }
}
if {![file readable $::env(ODB)]} { error "spares: cannot read $::env(ODB)" }
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach_limit 150.0

# spares by cluster
set expected [odb::dbIntProperty_find $block spare_cells]
if {$expected eq "NULL"} { error "spares: $::env(ODB) holds no spare record" }
set clusters {}
set rows {}
foreach inst [$block getInsts] {
  if {[odb::dbIntProperty_find $inst spare_x] eq "NULL"} continue
  if {![regexp {^(spare_\d+_\d+)_[a-z]+\d+$} [$inst getName] -> cluster]} {
    error "spares: [$inst getName] carries a spare record but no spare name"
  }
  set box [$inst getBBox]
  dict lappend clusters $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    lappend pins "[[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "" : [$net getName]}]"
  }
  lappend rows [list $cluster [$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient] [join $pins " "]]
}
if {[llength $rows] != [$expected getValue]} {
  error "spares: [llength $rows] spares in the database, [$expected getValue] placed"
}

# map
# one line a cell, with its cluster's box; a metal-only change starts from the cluster nearest its logic
set centres {}
set channel [open $::env(SPARE_MAP) w]
puts $channel "cluster,cluster_x_um,cluster_y_um,cluster_width_um,cluster_height_um,instance,master,x_um,y_um,orientation,pins"
foreach row [lsort -index 1 $rows] {
  lassign $row cluster name master x y orient pins
  set boxes [dict get $clusters $cluster]
  set x_min [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
  set y_min [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set x_max [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
  set y_max [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  dict set centres $cluster [list [expr {($x_min + $x_max) / 2.0}] [expr {($y_min + $y_max) / 2.0}]]
  puts $channel [format "%s,%.2f,%.2f,%.2f,%.2f,%s,%s,%.2f,%.2f,%s,%s" $cluster [expr {$x_min / double($dbu)}] \
    [expr {$y_min / double($dbu)}] [expr {($x_max - $x_min) / double($dbu)}] [expr {($y_max - $y_min) / double($dbu)}] \
    $name $master [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $orient $pins]
}
close $channel

# reach
# distance from every logic cell to the nearest cluster centre, as a wire would run (x plus y)
set reaches {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [odb::dbIntProperty_find $inst spare_x] ne "NULL"} continue
  lassign [$inst getLocation] x y
  set nearest ""
  dict for {cluster centre} $centres {
    set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
    if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
  }
  lappend reaches [expr {$nearest / double($dbu)}]
}
if {![llength $reaches]} { error "spares: no logic cells in $::env(ODB)" }
set reaches [lsort -real $reaches]
set count [llength $reaches]
set beyond [expr {$count - [lsearch -real -sorted -increasing -bisect $reaches $reach_limit] - 1}]
puts [format "spares: %d cells in %d clusters, written to %s" [llength $rows] [dict size $centres] $::env(SPARE_MAP)]
puts [format "spares: %d logic cells, nearest cluster at most %.0f um away (median %.0f, 99th percentile %.0f), %d cells beyond %.0f um" \
  $count [lindex $reaches end] [lindex $reaches [expr {$count / 2}]] [lindex $reaches [expr {int($count * 0.99)}]] $beyond $reach_limit]
