# ============================================================================
# hold_wires.tcl : keep the wires of unchanged nets through an ECO route
# ============================================================================

# The detailed router rips up and reroutes nets that an ECO did not touch,
# clock roots among them, and it reads a routed net back without the short
# patches (DEF RECT) that it wrote, so that it sees spacing violations that
# are not in the layout. Both are avoided by handing it the unchanged nets
# as special wiring, which it treats as fixed shapes of their nets:
#
#   hold_wires NETS DEF   copies the routing of each given net, as written
#                         in DEF (segments with their extensions, vias and
#                         patches), into special wiring of the net, drops
#                         its global-route guides and makes it special
#   release_wires NETS    removes that special wiring again, makes each
#                         net regular and writes its wire again from the
#                         same DEF statements (the router destroys the
#                         wire of a special net)
#   check_held NETS DEF   writes DEF again and counts the held nets whose
#                         routing statements differ from those before
#   wire_shapes DEF LAYERS   the routed signal shapes on some layers
#   local_guides NET      guides for a net whose pins lie in one gcell
#   clear_access_points   drops the pin access points stored in the
#                         database before the router writes its own
#
# Regular wiring in DEF is a sequence of points and vias on a layer, with
# an optional extension as a point's third number, a via name that moves
# the path to the via's other layer, and RECT patches that are relative to
# the last point. Every line of a held net's routing must be read in full,
# or hold_wires stops.

# Names compare without escapes, which the database and DEF set apart
proc hold_unescape {name} {
  return [string map {\\ {}} $name]
}

proc hold_rect {swire layer x1 y1 x2 y2} {
  if {$x1 > $x2} { lassign [list $x2 $x1] x1 x2 }
  if {$y1 > $y2} { lassign [list $y2 $y1] y1 y2 }
  if {$swire eq "collect"} {
    lappend ::hold_shapes [list [$layer getName] $x1 $y1 $x2 $y2]
    return
  }
  if {(($x2 - $x1) % 2) && (($y2 - $y1) % 2)} {
    utl::error FLW 1040 "hold_wires: shape ($x1 $y1 $x2 $y2) on [$layer getName] is odd in both directions"
  }
  # COREWIRE: a shape type other than NONE, so that the router takes the
  # box as it is and adds no extension of its own
  odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 COREWIRE
}

# hold_path SWIRE LAYER TOKENS: one path statement of a held net
proc hold_path {swire layer tokens net_name} {
  global hold_tech hold_block
  set width [$layer getWidth]
  set half [expr {$width / 2}]
  set have_point 0
  set count [llength $tokens]
  for {set i 0} {$i < $count} {incr i} {
    set token [lindex $tokens $i]
    switch -- $token {
      TAPER - ";" { continue }
      TAPERRULE - MASK { incr i; continue }
      "(" {
        set values {}
        while {[incr i] < $count && [set value [lindex $tokens $i]] ne ")"} {
          lappend values $value
        }
        if {[llength $values] < 2 || [llength $values] > 3} {
          utl::error FLW 1041 "hold_wires: point ($values) of $net_name not read"
        }
        lassign $values x y ext
        if {$have_point} {
          if {$x eq "*"} { set x $px }
          if {$y eq "*"} { set y $py }
          if {$ext eq ""} { set ext $half }
          if {$x != $px && $y != $py} {
            utl::error FLW 1042 "hold_wires: diagonal segment of $net_name"
          }
          if {$x == $px && $y == $py} {
            # a point repeated: only its extension box
            hold_rect $swire $layer [expr {$x - $ext}] [expr {$y - $half}] [expr {$x + $ext}] [expr {$y + $half}]
          } elseif {$y == $py} {
            set low  [expr {min($x, $px)}]
            set high [expr {max($x, $px)}]
            set e_low  [expr {$x < $px ? $ext : $pext}]
            set e_high [expr {$x < $px ? $pext : $ext}]
            hold_rect $swire $layer [expr {$low - $e_low}] [expr {$y - $half}] \
              [expr {$high + $e_high}] [expr {$y + $half}]
          } else {
            set low  [expr {min($y, $py)}]
            set high [expr {max($y, $py)}]
            set e_low  [expr {$y < $py ? $ext : $pext}]
            set e_high [expr {$y < $py ? $pext : $ext}]
            hold_rect $swire $layer [expr {$x - $half}] [expr {$low - $e_low}] \
              [expr {$x + $half}] [expr {$high + $e_high}]
          }
        } else {
          if {$x eq "*" || $y eq "*"} {
            utl::error FLW 1043 "hold_wires: a path of $net_name starts without coordinates"
          }
          if {$ext eq ""} { set ext $half }
        }
        set px $x
        set py $y
        set pext $ext
        set have_point 1
      }
      RECT {
        if {!$have_point || [lindex $tokens [incr i]] ne "(" || [lindex $tokens [expr {$i + 5}]] ne ")"} {
          utl::error FLW 1044 "hold_wires: patch of $net_name not read"
        }
        lassign [lrange $tokens [expr {$i + 1}] [expr {$i + 4}]] dx1 dy1 dx2 dy2
        hold_rect $swire $layer [expr {$px + $dx1}] [expr {$py + $dy1}] \
          [expr {$px + $dx2}] [expr {$py + $dy2}]
        incr i 5
      }
      default {
        if {!$have_point} {
          utl::error FLW 1045 "hold_wires: via $token of $net_name has no point"
        }
        set via [$hold_tech findVia $token]
        if {$via eq "NULL"} {
          set via [$hold_block findVia $token]
        }
        if {$via eq "NULL"} {
          utl::error FLW 1046 "hold_wires: $token of $net_name is neither a via nor a keyword"
        }
        if {$swire eq "collect"} {
          foreach box [$via getBoxes] {
            lappend ::hold_shapes [list [[$box getTechLayer] getName] \
              [expr {$px + [$box xMin]}] [expr {$py + [$box yMin]}] \
              [expr {$px + [$box xMax]}] [expr {$py + [$box yMax]}]]
          }
        } else {
          odb::dbSBox_create $swire $via $px $py COREWIRE
        }
        if {[[$via getBottomLayer] getName] eq [$layer getName]} {
          set layer [$via getTopLayer]
        } else {
          set layer [$via getBottomLayer]
        }
        set width [$layer getWidth]
        set half [expr {$width / 2}]
        # the path goes on from the via's centre, with the new layer's
        # default extension
        set pext $half
      }
    }
  }
}

# hold_read DEF WANTED: the routing statements of the wanted nets in a DEF
# file, as a dict of net name (unescaped) to a list of {layer tokens line}
proc hold_read {def_file wanted} {
  set in [open $def_file]
  set section ""
  set name ""
  set routes [dict create]
  while {[gets $in line] >= 0} {
    if {[regexp {^(NETS|SPECIALNETS) } $line match section]} continue
    if {[regexp {^END (NETS|SPECIALNETS)} $line]} {
      set section ""
      continue
    }
    if {$section ne "NETS"} continue
    if {[regexp {^\s*- (\S+)} $line match name]} {
      set name [hold_unescape $name]
      if {![dict exists $wanted $name]} {
        set name ""
      }
      continue
    }
    if {$name eq "" || ![regexp {^\s*(?:\+ ROUTED|NEW) (\S+) (.*)$} $line match layer_name rest]} {
      continue
    }
    set tokens [regexp -all -inline {\S+} [string map {( " ( " ) " ) "} $rest]]
    dict lappend routes $name [list $layer_name $tokens [string trim $line]]
  }
  close $in
  return $routes
}

proc hold_wires {nets def_file} {
  global hold_tech hold_block hold_routes
  set hold_block [ord::get_db_block]
  set hold_tech [[ord::get_db] getTech]
  set wanted [dict create]
  foreach net $nets {
    dict set wanted [hold_unescape [$net getName]] $net
  }
  write_def $def_file
  set hold_routes [hold_read $def_file $wanted]
  set shapes 0
  dict for {name net} $wanted {
    if {![dict exists $hold_routes $name]} {
      utl::error FLW 1048 "hold_wires: no routing of $name found in $def_file"
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach statement [dict get $hold_routes $name] {
      lassign $statement layer_name tokens
      set layer [$hold_tech findLayer $layer_name]
      if {$layer eq "NULL"} {
        utl::error FLW 1047 "hold_wires: layer $layer_name of $name unknown"
      }
      hold_path $swire $layer $tokens $name
    }
    incr shapes [llength [$swire getWires]]
    # the router reads a special net's guides too, and finds them off
    # its pins: a held net needs none
    $net clearGuides
    $net setSpecial
  }
  utl::info FLW 1049 "hold_wires: [dict size $wanted] nets held as special wiring, $shapes shapes"
}

# wire_shapes DEF LAYERS: the shapes of every routed signal net on the
# given layers, as {layer x1 y1 x2 y2}, read from DEF as hold_wires reads
# them
proc wire_shapes {def_file layers} {
  global hold_tech hold_block
  set hold_block [ord::get_db_block]
  set hold_tech [[ord::get_db] getTech]
  set wanted [dict create]
  foreach net [$hold_block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      dict set wanted [hold_unescape [$net getName]] $net
    }
  }
  write_def $def_file
  set ::hold_shapes {}
  dict for {name statements} [hold_read $def_file $wanted] {
    foreach statement $statements {
      lassign $statement layer_name tokens
      hold_path collect [$hold_tech findLayer $layer_name] $tokens $name
    }
  }
  return [lsearch -all -inline -regexp $::hold_shapes "^([join $layers |]) "]
}

# hold_encode NET STATEMENTS: the net's wire written again from its DEF
# routing statements, as the DEF reader writes it: a path for each
# statement on its layer (with the net's non-default rule unless the
# statement says TAPER), its points with their extensions, vias and
# patches.
proc hold_encode {net statements} {
  global hold_tech hold_block
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set ndr [$net getNonDefaultRule]
  foreach statement $statements {
    lassign $statement layer_name tokens
    set layer [$hold_tech findLayer $layer_name]
    if {$ndr ne "NULL" && [lsearch -exact $tokens TAPER] < 0} {
      $encoder newPath $layer ROUTED [$ndr getLayerRule $layer]
    } else {
      $encoder newPath $layer ROUTED
    }
    set count [llength $tokens]
    set have_point 0
    for {set i 0} {$i < $count} {incr i} {
      set token [lindex $tokens $i]
      switch -- $token {
        TAPER - ";" { continue }
        "(" {
          set values {}
          while {[incr i] < $count && [set value [lindex $tokens $i]] ne ")"} {
            lappend values $value
          }
          lassign $values x y ext
          if {$x eq "*"} { set x $px }
          if {$y eq "*"} { set y $py }
          if {$ext eq ""} {
            $encoder addPoint $x $y
          } else {
            # three arguments: the point and its extension (a test decoded
            # it as a point with an extension, not with a property)
            $encoder addPoint $x $y $ext
          }
          set px $x
          set py $y
        }
        RECT {
          lassign [lrange $tokens [expr {$i + 2}] [expr {$i + 5}]] dx1 dy1 dx2 dy2
          $encoder addRect $dx1 $dy1 $dx2 $dy2
          incr i 6
        }
        default {
          set via [$hold_tech findVia $token]
          if {$via ne "NULL"} {
            $encoder addTechVia $via
          } else {
            $encoder addVia [$hold_block findVia $token]
          }
        }
      }
    }
  }
  $encoder end
}

# clear_access_points: drop the pin access points that the flow's route
# stored in the database. The router computes them again, and writing its
# own over the stored ones stopped it at its end (free(): invalid pointer
# in dbITerm::setAccessPoint).
proc clear_access_points {} {
  set block [ord::get_db_block]
  set iterms 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
      incr iterms
    }
  }
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
  }
  set pins 0
  dict for {name master} $masters {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        set count [llength [$mpin getPinAccess]]
        for {set index 0} {$index < $count} {incr index} {
          $mpin clearPinAccess $index
        }
        incr pins
      }
    }
  }
  set bpins 0
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach ap [$bpin getAccessPoints] {
        odb::dbAccessPoint_destroy $ap
        incr bpins
      }
    }
  }
  utl::info FLW 1050 "access points cleared: $iterms instance pins, $pins pins of [dict size $masters] masters, $bpins of ports"
}

# local_guides NET: global routing gives no guide to a net whose pins all
# lie in one gcell, and the detailed router leaves such a net unrouted.
# Such a net gets the guides that the global router gives a net in one
# gcell elsewhere: the pins' gcells on M1 to M2, connected to the pins,
# and M2, M2 to M3 and M3 over the gcells that the pins span.
proc local_guides {net} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set cells {}
  set span {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set cell [list [hold_snap $xs $x1 low] [hold_snap $ys $y1 low] \
      [hold_snap $xs $x2 high] [hold_snap $ys $y2 high]]
    lappend cells $cell
    if {$span eq ""} {
      set span $cell
    } else {
      lassign $span a b c d
      lassign $cell e f g h
      set span [list [expr {min($a, $e)}] [expr {min($b, $f)}] [expr {max($c, $g)}] [expr {max($d, $h)}]]
    }
  }
  set m1 [$tech findLayer M1]
  set m2 [$tech findLayer M2]
  set m3 [$tech findLayer M3]
  foreach cell [lsort -unique $cells] {
    odb::dbGuide_create $net $m1 $m2 [odb::new_Rect {*}$cell] 0
  }
  foreach {layer via} [list $m2 $m2 $m2 $m3 $m3 $m3] {
    odb::dbGuide_create $net $layer $via [odb::new_Rect {*}$span] 0
  }
  foreach guide [$net getGuides] {
    if {[$guide getLayer] eq $m1} {
      $guide setIsConnectedToTerm 1
    }
  }
  return [llength [$net getGuides]]
}

# hold_snap GRID VALUE low|high: the gcell edge at or below (low) or at or
# above (high) a coordinate
proc hold_snap {grid value side} {
  set edge [lindex $grid 0]
  foreach line $grid {
    if {$side eq "low" && $line <= $value} {
      set edge $line
    } elseif {$side eq "high" && $line >= $value} {
      return $line
    }
  }
  if {$side eq "high"} {
    return [expr {[lindex $grid end] + ([lindex $grid end] - [lindex $grid end-1])}]
  }
  return $edge
}

proc release_wires {nets} {
  global hold_routes
  foreach net $nets {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    hold_encode $net [dict get $hold_routes [hold_unescape [$net getName]]]
  }
}

# check_held NETS DEF: write the design to DEF again and compare each held
# net's routing statements with those read before the route; returns the
# number of nets that differ
proc check_held {nets def_file} {
  global hold_routes
  set wanted [dict create]
  foreach net $nets {
    dict set wanted [hold_unescape [$net getName]] $net
  }
  write_def $def_file
  set after [hold_read $def_file $wanted]
  set changed 0
  dict for {name net} $wanted {
    set old [lmap statement [dict get $hold_routes $name] {lindex $statement 2}]
    set new [expr {[dict exists $after $name] ? [lmap statement [dict get $after $name] {lindex $statement 2}] : {}}]
    if {$old ne $new} {
      if {$changed < 20} {
        utl::warn FLW 1051 "hold_wires: the routing of held net $name changed"
      }
      incr changed
    }
  }
  return $changed
}
