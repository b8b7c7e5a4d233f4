# stored wire as a list of encoder steps
# junctions are kept as the index of the step that they branch from, so that the list can be encoded again
# in another database with the same technology
proc wire_steps {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set steps {}
  set index {}
  while 1 {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    set id [$decoder getJunctionId]
    switch -- $op \
      $odb::dbWireDecoder_PATH {
        lappend steps [list path [[$decoder getLayer] getName] [$decoder getWireType]]
      } \
      $odb::dbWireDecoder_JUNCTION {
        set from [$decoder getJunctionValue]
        if {![dict exists $index $from]} { error "wire_steps: [$net getName] branches from an unknown step" }
        lappend steps [list junction [dict get $index $from] [$decoder getWireType]]
      } \
      $odb::dbWireDecoder_POINT {
        dict set index $id [llength $steps]
        lappend steps [concat point [$decoder getPoint]]
      } \
      $odb::dbWireDecoder_POINT_EXT {
        dict set index $id [llength $steps]
        lappend steps [concat point [$decoder getPoint_ext]]
      } \
      $odb::dbWireDecoder_TECH_VIA {
        dict set index $id [llength $steps]
        lappend steps [list tech_via [[$decoder getTechVia] getName]]
      } \
      $odb::dbWireDecoder_RECT {
        # the decoder's getRect has no Tcl form, so the patch is read from the stored operands
        lappend steps [concat rect [lmap k {0 1 2 3} {$wire getData [expr {$id + $k}]}]]
      } \
      $odb::dbWireDecoder_RULE {
        # a non-default rule belongs to the path or junction before it
        set rule [$decoder getRule]
        set last [lsearch -all -regexp -index 0 $steps {^(path|junction)$}]
        if {![llength $last]} { error "wire_steps: [$net getName] has a rule before any path" }
        set last [lindex $last end]
        lset steps $last [concat [lindex $steps $last] [[$rule getNonDefaultRule] getName]]
      } \
      $odb::dbWireDecoder_ITERM {
        set iterm [$decoder getITerm]
        lappend steps [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      } \
      $odb::dbWireDecoder_BTERM {
        lappend steps [list bterm [[$decoder getBTerm] getName]]
      } \
      default {
        error "wire_steps: [$net getName] holds a wire step ($op) that is not copied"
      }
  }
  return $steps
}

proc layer_rule {block name layer} {
  set rule [$block findNonDefaultRule $name]
  if {$rule eq "NULL"} { error "build_wire: no non-default rule $name" }
  set layer_rule [$rule getLayerRule $layer]
  if {$layer_rule eq "NULL"} { error "build_wire: rule $name has no layer [$layer getName]" }
  return $layer_rule
}

# routing layer at a junction: that of the last path before the step it branches from, or the upper layer of a
# via there
proc junction_layer {steps index tech} {
  set layer NULL
  for {set k 0} {$k <= $index} {incr k} {
    set step [lindex $steps $k]
    switch [lindex $step 0] {
      path { set layer [$tech findLayer [lindex $step 1]] }
      junction { set layer [junction_layer $steps [lindex $step 1] $tech] }
      tech_via {
        set via [$tech findVia [lindex $step 1]]
        set layer [expr {[$via getBottomLayer] eq $layer ? [$via getTopLayer] : [$via getBottomLayer]}]
      }
    }
  }
  return $layer
}

proc build_wire {net steps} {
  set block [$net getBlock]
  set tech [[$block getDb] getTech]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set junctions {}
  set k 0
  foreach step $steps {
    set args [lrange $step 1 end]
    switch [lindex $step 0] {
      path {
        set layer [$tech findLayer [lindex $args 0]]
        if {$layer eq "NULL"} { error "build_wire: no layer [lindex $args 0]" }
        set current $layer
        if {[llength $args] > 2} {
          $encoder newPath $layer [lindex $args 1] [layer_rule $block [lindex $args 2] $layer]
        } else {
          $encoder newPath $layer [lindex $args 1]
        }
      }
      junction {
        if {[llength $args] > 2} {
          $encoder newPath [dict get $junctions [lindex $args 0]] [lindex $args 1] \
            [layer_rule $block [lindex $args 2] [junction_layer $steps [lindex $args 0] $tech]]
        } else {
          $encoder newPath [dict get $junctions [lindex $args 0]] [lindex $args 1]
        }
      }
      point {
        dict set junctions $k [$encoder addPoint {*}$args]
      }
      tech_via {
        set via [$tech findVia [lindex $args 0]]
        if {$via eq "NULL"} { error "build_wire: no via [lindex $args 0]" }
        dict set junctions $k [$encoder addTechVia $via]
      }
      rect {
        $encoder addRect {*}$args
      }
      iterm {
        set inst [$block findInst [lindex $args 0]]
        $encoder addITerm [$inst findITerm [lindex $args 1]]
      }
      bterm {
        $encoder addBTerm [$block findBTerm [lindex $args 0]]
      }
    }
    incr k
  }
  $encoder end
}

# patches (RECT) of a stored wire, which the path iterator leaves out
proc wire_patches {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set patches {}
  set layer NULL
  set point {}
  while 1 {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION} {
      set layer [$decoder getLayer]
    } elseif {$op == $odb::dbWireDecoder_POINT} {
      set point [$decoder getPoint]
    } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint_ext] 0 1]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      set via [$decoder getTechVia]
      set layer [expr {[$via getBottomLayer] eq $layer ? [$via getTopLayer] : [$via getBottomLayer]}]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      if {$layer eq "NULL" || ![llength $point]} { error "wire_patches: [$net getName] has a patch without a point" }
      set id [$decoder getJunctionId]
      lassign [lmap k {0 1 2 3} {$wire getData [expr {$id + $k}]}] dx1 dy1 dx2 dy2
      lassign $point x y
      lappend patches [list $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
    }
  }
  return $patches
}

# wire geometry by layer, independent of the order in which the router stored it
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set paths [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          dict lappend shapes [[[$via getBottomLayer] getUpperLayer] getName] "[$via getName] [$shape getViaXY]"
        } else {
          dict lappend shapes [[$shape getTechLayer] getName] "[$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
        }
      }
    }
    odb::delete_dbWirePathItr $paths
    odb::delete_dbWirePath $path
    odb::delete_dbWirePathShape $path_shape
    foreach patch [wire_patches $net] {
      lassign $patch layer x1 y1 x2 y2
      dict lappend shapes [$layer getName] "patch $x1 $y1 $x2 $y2"
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        dict lappend shapes special:[[[$via getBottomLayer] getUpperLayer] getName] "[$via getName] [$box getViaXY]"
      } else {
        dict lappend shapes special:[[$box getTechLayer] getName] "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
  dict for {layer list} $shapes { dict set shapes $layer [lsort $list] }
  return $shapes
}
