foreach name {SPARE_BASE_ODB SPARE_WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "connect: $name is not set" }
}
if {![file readable $::env(SPARE_BASE_ODB)]} { error "connect: cannot read $::env(SPARE_BASE_ODB)" }
set work $::env(SPARE_WORK)

read_db $::env(SPARE_BASE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc mean {points} {
  set count [llength $points]
  list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / $count}] \
       [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / $count}]
}

proc in_um {point} {
  global dbu
  format "(%.1f, %.1f)" [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}]
}

proc input_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} { incr count }
  }
  return $count
}

# spare clusters by name
set clusters {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_[0-9]+_[0-9]+)_(inv|nand|nor|aoi|oai|xor|mux|buf|flop|tie)([0-9]+)$} [$inst getName] -> cluster kind]} {
    dict lappend clusters $cluster [list $kind $inst]
  }
}
if {![dict size $clusters]} { error "connect: no spare cell (spare_<column>_<row>_<kind><n>) in the base" }
puts "connect: [dict size $clusters] spare clusters"

# cluster near u_cfg_regs
# the cluster with the most cells of u_cfg_regs within 50 um of its centre, and of those the one nearest
# their centroid
set radius [expr {50 * $dbu}]
set cfg_points {}
foreach inst [$block getInsts] {
  if {[string match u_cfg_regs/* [$inst getName]]} { lappend cfg_points [centre $inst] }
}
if {![llength $cfg_points]} { error "connect: no cell of u_cfg_regs" }
set cfg_centroid [mean $cfg_points]
set ranking {}
dict for {cluster members} $clusters {
  set kinds [lmap member $members {lindex $member 0}]
  set gates [llength [lsearch -all -regexp $kinds {^(nand|nor|xor)$}]]
  if {$gates < 2 || "flop" ni $kinds || "tie" ni $kinds} {
    puts "connect: $cluster lacks two two-input gates, a flop or a tie, and is passed over"
    continue
  }
  set middle [mean [lmap member $members {centre [lindex $member 1]}]]
  set near 0
  foreach point $cfg_points {
    if {[distance $point $middle] <= $radius} { incr near }
  }
  lappend ranking [list $cluster $near [distance $middle $cfg_centroid] $middle]
}
if {![llength $ranking]} { error "connect: no cluster holds two two-input gates, a flop and a tie" }
set ranking [lsort -integer -index 2 $ranking]
set ranking [lsort -integer -decreasing -index 1 $ranking]
lassign [lindex $ranking 0] cluster near - middle
puts "connect: cluster $cluster at [in_um $middle] um, $near cells of u_cfg_regs within 50 um"

# its cells
# gate 1 and gate 2 are the first two-input gates of two kinds in the order nand, nor, xor (two of one kind if
# the cluster has only that one), and the flop is the first one
set members [lsort -dictionary -index 1 [lmap member [dict get $clusters $cluster] {list [lindex $member 0] [[lindex $member 1] getName]}]]
set firsts {}
set seconds {}
foreach kind {nand nor xor} {
  set names [lmap member $members {expr {[lindex $member 0] eq $kind ? [lindex $member 1] : [continue]}}]
  if {[llength $names]} { lappend firsts [lindex $names 0] }
  if {[llength $names] > 1} { lappend seconds [lindex $names 1] }
}
lassign [lrange [concat $firsts $seconds] 0 1] gate1 gate2
set gate1 [$block findInst $gate1]
set gate2 [$block findInst $gate2]
foreach member $members {
  if {[lindex $member 0] eq "flop"} {
    set flop [$block findInst [lindex $member 1]]
    break
  }
}

# nets near the cluster
# a logic net qualifies if one cell output drives it, it has no port, fewer than eight loads (Liberty's fanout
# limit of 8 holds after the new load), no clock, reset, scan-enable or tie role, and a routed wire
set tie_masters {sg13g2_tielo sg13g2_tiehi}
proc net_role {net} {
  global tie_masters
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} { return other }
  if {[llength [$net getBTerms]]} { return other }
  if {[string match spare_* [$net getName]]} { return other }
  set drivers 0
  set driver NULL
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getIoType] eq "OUTPUT"} {
      incr drivers
      set driver $iterm
    } elseif {$pin in {CLK GATE SCE RESET_B}} {
      return other
    }
  }
  if {$drivers != 1 || [[[$driver getInst] getMaster] isBlock]} { return other }
  if {[[[$driver getInst] getMaster] getName] in $tie_masters} { return other }
  if {[$net getWire] eq "NULL"} { return other }
  return logic
}

set candidates {}
foreach net [$block getNets] {
  if {[input_loads $net] > 7} continue
  if {[net_role $net] ne "logic"} continue
  set driver [[$net getFirstOutput] getInst]
  set gap [distance [centre $driver] $middle]
  if {$gap > 4 * $radius} continue
  set own [expr {[string match u_cfg_regs/* [$driver getName]] ? 0 : 1}]
  lappend candidates [list [$net getName] $own $gap [$driver getName]]
}
set candidates [lsort -integer -index 2 $candidates]
set candidates [lsort -integer -index 1 $candidates]
if {[llength $candidates] < 3} { error "connect: fewer than three logic nets within 200 um of $cluster" }
lassign [lrange $candidates 0 2] logic1 logic2 logic3

# clock leaf of clk_core
# a net that clocks flops directly and reaches the clk_core port through buffers and clock gates alone;
# an ungated leaf is taken before a gated one
proc clock_root {net} {
  set gated 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} { return [list [[lindex $bterms 0] getName] $gated] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return {} }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *lgcp* $master]} {
      set gated 1
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return {}
    }
    if {$net eq "NULL"} { return {} }
  }
  return {}
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [input_loads $net] > 7} continue
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [$iterm getIoType] eq "INPUT" && [string match *dfrbpq* [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks [centre [$iterm getInst]]
    }
  }
  if {![llength $sinks]} continue
  set root [clock_root $net]
  if {[lindex $root 0] ne "clk_core"} continue
  set gap [tcl::mathfunc::min {*}[lmap sink $sinks {distance $sink $middle}]]
  lappend leaves [list [$net getName] [lindex $root 1] $gap]
}
if {![llength $leaves]} { error "connect: no clock leaf of clk_core with room for a load" }
set leaves [lsort -integer -index 2 $leaves]
set leaves [lsort -integer -index 1 $leaves]
lassign [lindex $leaves 0] clock_leaf clock_gated

# reset of the flops nearby
# the reset net that most of the nearest twenty clk_core flops use, among those with room for a load
set flops {}
foreach inst [$block getInsts] {
  if {![string match *dfrbpq* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  set clock [[$inst findITerm CLK] getNet]
  set reset [[$inst findITerm RESET_B] getNet]
  if {$clock eq "NULL" || $reset eq "NULL" || [input_loads $reset] > 7} continue
  set driver [$reset getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] in $tie_masters} continue
  lappend flops [list [$reset getName] [distance [centre $inst] $middle] [$clock getName]]
}
set votes {}
foreach neighbour [lrange [lsort -integer -index 1 $flops] 0 19] {
  if {[lindex [clock_root [$block findNet [lindex $neighbour 2]]] 0] eq "clk_core"} { dict incr votes [lindex $neighbour 0] }
}
if {![dict size $votes]} { error "connect: no reset net of nearby clk_core flops with room for a load" }
set reset_net [lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0]

# connections
set gate1_out [lindex [lmap iterm [$gate1 getITerms] {expr {[$iterm getIoType] eq "OUTPUT" ? $iterm : [continue]}}] 0]
set gate2_out [lindex [lmap iterm [$gate2 getITerms] {expr {[$iterm getIoType] eq "OUTPUT" ? $iterm : [continue]}}] 0]
set gate1_net [$gate1 getName]_[string tolower [[$gate1_out getMTerm] getName]]
set gate2_net [$gate2 getName]_[string tolower [[$gate2_out getMTerm] getName]]
set inputs1 [lmap iterm [$gate1 getITerms] {expr {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL" ? [[$iterm getMTerm] getName] : [continue]}}]
set inputs2 [lmap iterm [$gate2 getITerms] {expr {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL" ? [[$iterm getMTerm] getName] : [continue]}}]
set connections [list \
  [$gate1 getName] [lindex $inputs1 0] [lindex $logic1 0] \
  [$gate1 getName] [lindex $inputs1 1] [lindex $logic2 0] \
  [$gate2 getName] [lindex $inputs2 0] $gate1_net \
  [$gate2 getName] [lindex $inputs2 1] [lindex $logic3 0] \
  [$flop getName] D $gate2_net \
  [$flop getName] CLK $clock_leaf \
  [$flop getName] RESET_B $reset_net]

# net pins before the change, to list the nets whose pins changed
proc pins_of {net} {
  set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  return [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
}
set pins_before {}
foreach net [$block getNets] { dict set pins_before [$net getName] [pins_of $net] }
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
}

foreach {name net_name} [list [$gate1 getName] $gate1_net [$gate2 getName] $gate2_net] {
  set net [odb::dbNet_create $block $net_name]
  $net setSigType SIGNAL
}
# dont_touch refuses any change of connection, so it is lifted around each one and set again
foreach {inst_name pin net_name} [concat [list [$gate1 getName] [[$gate1_out getMTerm] getName] $gate1_net \
                                              [$gate2 getName] [[$gate2_out getMTerm] getName] $gate2_net] $connections] {
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin]
  set net [$block findNet $net_name]
  set old [$iterm getNet]
  set held [list $inst [$inst isDoNotTouch] $net [$net isDoNotTouch]]
  if {$old ne "NULL"} { lappend held $old [$old isDoNotTouch] }
  foreach {object flag} $held { $object setDoNotTouch 0 }
  if {$old ne "NULL"} { $iterm disconnect }
  $iterm connect $net
  foreach {object flag} $held { $object setDoNotTouch $flag }
  set from [expr {$old eq "NULL" ? "no net" : [$old getName]}]
  puts [format "connect: %-28s %-8s %s -> %s" $inst_name $pin $from $net_name]
}

puts "connect: gate 1 [$gate1 getName] reads [lindex $logic1 0] (driver [lindex $logic1 3], [format %.1f [expr {[lindex $logic1 2] / double($dbu)}]] um) and [lindex $logic2 0] (driver [lindex $logic2 3], [format %.1f [expr {[lindex $logic2 2] / double($dbu)}]] um)"
puts "connect: gate 2 [$gate2 getName] reads $gate1_net and [lindex $logic3 0] (driver [lindex $logic3 3], [format %.1f [expr {[lindex $logic3 2] / double($dbu)}]] um)"
puts "connect: flop [$flop getName] reads D $gate2_net, CLK $clock_leaf ([expr {$clock_gated ? "gated" : "ungated"}] leaf of clk_core), RESET_B $reset_net; Q stays open"

# changed nets
set changed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [pins_of $net]} { lappend changed $name }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"} {
    error "connect: cell $name changed"
  }
}
if {[llength [$block getInsts]] != [dict size $cells_before]} { error "connect: the cell count changed" }

set removed 0
foreach name $changed {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
  puts "connect: changed net $name, [llength [$net getITerms]] pins"
}
puts "connect: [llength $changed] changed nets, $removed old wires removed"

set channel [open $work/changed_nets.txt w]
puts $channel [join $changed "\n"]
close $channel
set channel [open $work/connections.txt w]
foreach {inst_name pin net_name} $connections { puts $channel "$inst_name $pin $net_name" }
close $channel
set channel [open $work/macros.txt w]
foreach master [lsort -unique [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : [continue]}}]] {
  puts $channel $master
}
close $channel

write_db $work/connected.odb
write_def $work/connected.def
