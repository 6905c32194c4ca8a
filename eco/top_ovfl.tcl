# ============================================================================
# top_ovfl.tcl : OVFL register and new ID on the routed top
# ============================================================================

# The register OVFL (word 7, address 0x01C) holds one flag a partition.
# Flag p is set in a cycle in which the event counter 4 (overflow) of
# partition p counts, cleared by an AXI write with data bit p at 1 (set
# wins), and reset by the core reset alone. ID reads 0x53574C02. Every cell
# that the change needs is added to the routed database of make top, and
# no cell of that database moves, changes size or loses a pin.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source_env_var_if_exists PRE_FINAL_REPORT_TCL
# The clock measurement procedures (::clock_arrival) come with the flow's
# SDC, from sign-off's SDC helpers; the session reads the written SDC of
# the final stage, which has none, so they are read here.
source /opt/signoff/sdc.tcl
source $::env(TOP_CLOCK_MEASURE)
source $::env(ECO_HOLD_WIRES)
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(ECO_SPEF)
}

set start_time [clock seconds]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
set flavour        ASAP7_75t_L
set hold_margin    $::env(OVFL_HOLD_MARGIN) ;# ps at FF, the top flow's
set setup_margin   20.0 ;# ps at SS, kept for the wires that routing adds
set chain_cell     BUFx2_ASAP7_75t_R
set chain_fast     10.0 ;# ps, least delay of one chain buffer at FF
set chain_slow     30.0 ;# ps, delay of one chain buffer at SS
set flag_count     4

proc timing_summary {label} {
  # the worst setup paths of the slow corner and the worst hold paths of
  # the fast corner, for the run record
  set report $::env(REPORTS_DIR)/ovfl_paths_$label.rpt
  report_checks -scenes slow -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew capacitance input_pin} -digits 1 > $report
  report_checks -scenes fast -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew capacitance input_pin} -digits 1 >> $report
  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    utl::info FLW 1001 [format "ovfl %s %s: setup WNS %s TNS %s, hold WNS %s" $label $name \
      [sta::format_time [sta::worst_slack_scene $scene max] 1] \
      [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 1] \
      [sta::format_time [sta::worst_slack_scene $scene min] 1]]
  }
}

timing_summary before

# ----------------------------------------------------------------------------
# Registers of the synthesized netlist
# ----------------------------------------------------------------------------
# Yosys appends the flop kind to a register's name ($_DFFE_PP_ and the
# like) and the database escapes its brackets, so registers are looked up
# by their plain names.
proc plain_name {name} {
  return [regsub {\$.*$} [string map {\\ ""} $name] ""]
}

set registers [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    dict set registers [plain_name [$inst getName]] $inst
  }
}

proc register {name} {
  global registers
  if {![dict exists $registers $name]} {
    utl::error FLW 1002 "ovfl: no register $name in the database"
  }
  return [dict get $registers $name]
}

# Every flop has QN only, so the logic below reads inverted register values.
proc inverted {name} {
  set net [[[register $name] findITerm QN] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 1003 "ovfl: register $name drives nothing"
  }
  return $net
}

# The flags take the names that synthesis of the changed RTL gives them:
# the registers of that netlist which the database lacks.
set handle [open $::env(ECO_SYNTH)]
set synth_text [read $handle]
close $handle
set flag_names {}
foreach {match name} [regexp -all -inline {\n\s*DFF\S+\s+\\(\S+)\s*\(} $synth_text] {
  if {![dict exists $registers [plain_name $name]]} {
    lappend flag_names $name
  }
}
set flag_names [lsort -integer -index 0 [lmap name $flag_names {
  if {![regexp {\[([0-9]+)\]$} [plain_name $name] match index]} {
    set index -1
  }
  list $index $name
}]]
if {[lmap entry $flag_names {lindex $entry 0}] ne {0 1 2 3}} {
  utl::error FLW 1004 "ovfl: $::env(ECO_SYNTH) holds [llength $flag_names] registers that\
    the database lacks, $flag_count expected: $flag_names"
}
set flag_names [lmap entry $flag_names {lindex $entry 1}]
utl::info FLW 1005 "ovfl: new registers [join $flag_names {, }]"

# ----------------------------------------------------------------------------
# State before the change
# ----------------------------------------------------------------------------
proc place_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc net_terms {net} {
  set terms {}
  foreach iterm [$net getITerms] {
    lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend terms "PIN/[$bterm getName]"
  }
  return [lsort $terms]
}

set placed_before [dict create]
set terms_before [dict create]
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]
      || [string match DECAP* [[$inst getMaster] getName]]} continue
  dict set placed_before [$inst getName] [place_state $inst]
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set terms_before [$net getName] [net_terms $net]
  }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# A chain is followed from its scan_in port through SI pins and the
# buffers between them, and its top flops are counted up to the partition
# pin or lockup latch that ends the segment.
proc chain_next {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SI" || ($master eq "swl_part" && [string match scan_in* $pin])
          || ([string match DLL* $master] && $pin eq "D")} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

proc chain_lengths {} {
  set block [ord::get_db_block]
  set lengths {}
  for {set index 0} {[set port [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {incr index} {
    set count 0
    set net [$port getNet]
    while 1 {
      set next [chain_next $net]
      if {[llength $next] != 1} {
        utl::error FLW 1006 "ovfl: scan_in\[$index\] reaches [llength $next] scan inputs after $count flops"
      }
      set iterm [lindex $next 0]
      if {[[$iterm getMTerm] getName] ne "SI"} break
      incr count
      set net [[[$iterm getInst] findITerm QN] getNet]
    }
    lappend lengths $count
  }
  return $lengths
}

set chains_before [chain_lengths]
utl::info FLW 1007 "ovfl: top scan segments before: [join $chains_before { }]"

# ----------------------------------------------------------------------------
# Cell creation
# ----------------------------------------------------------------------------
# Each new cell starts at the mean place of the registers it serves, and
# legalization puts it on the nearest free sites.
set new_cells {}

proc centre_of {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    set box [$inst getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# gate KIND NAME ANCHORS PIN NET ...: a cell NAME_cell of the given kind
# whose output drives a new net NAME. A cell and a net must not share a
# name, or the written Verilog netlist cannot be read back.
proc gate {kind name anchors args} {
  global block db flavour new_cells
  set master [$db findMaster ${kind}_$flavour]
  if {$master eq "NULL"} {
    utl::error FLW 1008 "ovfl: no master ${kind}_$flavour"
  }
  set inst [odb::dbInst_create $block $master ${name}_cell]
  foreach {pin net} $args {
    [$inst findITerm $pin] connect $net
  }
  set output [odb::dbNet_create $block $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  $inst setLocation {*}[centre_of $anchors]
  $inst setPlacementStatus PLACED
  lappend new_cells $inst
  return $output
}

# ----------------------------------------------------------------------------
# Address decode and access strobes
# ----------------------------------------------------------------------------
set word_registers {}
for {set bit 0} {$bit < 10} {incr bit} {
  lappend word_registers [register "u_control.held_word\[$bit\]"]
}
set word_n [lmap bit {0 1 2 3 4 5 6 7 8 9} {inverted "u_control.held_word\[$bit\]"}]

# link_state[2] is the EXECUTE state of the handshake (one-hot after FSM
# recoding: bit 0 IDLE, bit 1 ACK), the enable of response and
# response_data.
set execute_n [inverted "u_control.link_state\[2\]"]
set write_n   [inverted "u_control.held_write"]
set full_n    [inverted "u_control.held_full"]
set control   [concat $word_registers [list [register "u_control.link_state\[2\]"] \
                 [register "u_control.held_write"] [register "u_control.held_full"]]]

set upper_low   [gate AND4x1 ovfl_word_upper_low $word_registers \
                   A [lindex $word_n 3] B [lindex $word_n 4] C [lindex $word_n 5] D [lindex $word_n 6]]
set upper_high  [gate AND3x1 ovfl_word_upper_high $word_registers \
                   A [lindex $word_n 7] B [lindex $word_n 8] C [lindex $word_n 9]]
set upper_zero  [gate AND2x2 ovfl_word_upper_zero $word_registers A $upper_low B $upper_high]
set low_seven   [gate NOR3x1 ovfl_word_low_seven $word_registers \
                   A [lindex $word_n 0] B [lindex $word_n 1] C [lindex $word_n 2]]
set low_zero    [gate AND3x1 ovfl_word_low_zero $word_registers \
                   A [lindex $word_n 0] B [lindex $word_n 1] C [lindex $word_n 2]]
set is_ovfl     [gate AND2x2 ovfl_word_match $word_registers A $upper_zero B $low_seven]

set execute     [gate INVx1 ovfl_execute $control A $execute_n]
set read_select [gate AND2x2 ovfl_read_select $control A $execute B $write_n]
set write_select [gate NOR2x1 ovfl_write_select $control A $execute_n B $write_n]

set read_ovfl_n [gate NAND2x1 ovfl_read_match_n $control A $read_select B $is_ovfl]
set read_id_n   [gate NAND3x1 ovfl_read_id_n $control A $read_select B $upper_zero C $low_zero]
set read_id     [gate INVx1 ovfl_read_id $control A $read_id_n]
set access_n    [gate NAND2x1 ovfl_access_n $control A $execute B $is_ovfl]
set write_ovfl_n [gate NAND2x1 ovfl_write_match_n $control A $write_select B $is_ovfl]
set clear_all   [gate NOR2x1 ovfl_clear $control A $write_ovfl_n B $full_n]
set refused     [gate AND2x2 ovfl_write_refused $control A $write_select B $full_n]

# ----------------------------------------------------------------------------
# Flags
# ----------------------------------------------------------------------------
# Inverted, the flag's next state is
#   next = reset_n & (set | (flag & !(clear & data[p])))
#        = !(!reset_n | (set_n & (flag_n | (clear & data[p]))))
# which is one AOI21 after one AO21.
# The reset register's output starts the core reset tree into the
# partitions, whose setup slack at SS was over 11.5 ps before the change.
# The four flag loads on that net, wired to the flags in u_control, left
# it at +1.9 ps in a trial, so a buffer beside the reset register drives
# them.
set reset_register   [register "u_reset.core_reset_n"]
set reset_n_inverted [gate BUFx2 ovfl_reset [list $reset_register] A [inverted "u_reset.core_reset_n"]]
set scan_master      [$db findMaster SDFHx1_$flavour]
set flags {}
set flag_n_nets {}
for {set p 0} {$p < $flag_count} {incr p} {
  set counts [lmap k {0 1 2 3} {register "u_merge.count_overflow\[[expr {4 * $p + $k}]\]"}]
  set count_n [lmap k {0 1 2 3} {inverted "u_merge.count_overflow\[[expr {4 * $p + $k}]\]"}]
  set data_register [register "u_control.held_data\[$p\]"]
  set data_n [inverted "u_control.held_data\[$p\]"]
  set anchors [concat $counts [list $data_register [register "u_control.response_data\[$p\]"]]]

  set name [lindex $flag_names $p]
  set flag [odb::dbInst_create $block $scan_master [string map {\[ \\\[ \] \\\]} $name]]
  set flag_n [odb::dbNet_create $block ovfl_flag_n_$p]
  [$flag findITerm QN] connect $flag_n
  $flag setLocation {*}[centre_of $anchors]
  $flag setPlacementStatus PLACED
  lappend new_cells $flag
  lappend flags $flag
  lappend flag_n_nets $flag_n

  set idle_n  [gate AND4x1 ovfl_idle_n_$p $anchors \
                 A [lindex $count_n 0] B [lindex $count_n 1] C [lindex $count_n 2] D [lindex $count_n 3]]
  set data    [gate INVx1 ovfl_data_$p $anchors A $data_n]
  set lose    [gate AO21x1 ovfl_lose_$p $anchors A1 $clear_all A2 $data B $flag_n]
  set next    [gate AOI21x1 ovfl_next_$p [concat $anchors [list $reset_register]] \
                 A1 $idle_n A2 $lose B $reset_n_inverted]
  [$flag findITerm D] connect $next
}

# ----------------------------------------------------------------------------
# Read data and response
# ----------------------------------------------------------------------------
# The new terms join at the D pin of each response register. Word 7 was
# unmapped, so its old read data is 0 and its old response DECERR (3).
proc splice {register_name} {
  set inst [register $register_name]
  set pin [$inst findITerm D]
  set old [$pin getNet]
  $pin disconnect
  return [list $inst $pin $old]
}

for {set p 0} {$p < $flag_count} {incr p} {
  lassign [splice "u_control.response_data\[$p\]"] inst pin old
  set value [gate NOR2x1 ovfl_read_flag_$p [list $inst] A $read_ovfl_n B [lindex $flag_n_nets $p]]
  switch $p {
    0 {
      # ID bit 0 turns from 1 to 0
      set next [gate AO21x1 ovfl_read_data_$p [list $inst] A1 $old A2 $read_id_n B $value]
    }
    1 {
      # ID bit 1 turns from 0 to 1
      set next [gate OR3x1 ovfl_read_data_$p [list $inst] A $old B $read_id C $value]
    }
    default {
      set next [gate OR2x2 ovfl_read_data_$p [list $inst] A $old B $value]
    }
  }
  $pin connect $next
}

# OKAY for a read or a full write of OVFL, SLVERR (2) for a partial write
lassign [splice "u_control.response\[0\]"] inst pin old
$pin connect [gate AND2x2 ovfl_response_0 [list $inst] A $old B $access_n]
lassign [splice "u_control.response\[1\]"] inst pin old
$pin connect [gate OA21x2 ovfl_response_1 [list $inst] A1 $access_n A2 $refused B $old]

utl::info FLW 1009 "ovfl: [llength $new_cells] cells added for the function"

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
# Fillers are lifted so that the new cells find free sites, and put back
# once the new nets are routed.
set fillers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    lappend fillers [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
global_route -start_incremental

# The scan flop has M2 and V1 shapes of its own, and the existing M2
# wiring crosses the free sites, so a flag placed by the legalizer shorted
# the wires above it (sign-off's lvs found it at all four flags). Each new
# cell is placed instead on the free site nearest to its anchors where its
# M1, M2 and V1 shapes keep the layers' spacing from every existing shape,
# and locked there.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set bucket 2000
set wiring [dict create]
foreach shape [wire_shapes $::env(REPORTS_DIR)/ovfl_wiring.def {M1 M2 V1 V2 M3}] {
  lassign $shape layer x1 y1 x2 y2
  for {set i [expr {$x1 / $bucket}]} {$i <= $x2 / $bucket} {incr i} {
    for {set j [expr {$y1 / $bucket}]} {$j <= $y2 / $bucket} {incr j} {
      dict lappend wiring $i,$j $shape
    }
  }
}

# cell_shapes MASTER: its M1, M2 and V1 boxes, as {layer x1 y1 x2 y2}
proc cell_shapes {master} {
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  set shapes {}
  foreach box $boxes {
    set layer [[$box getTechLayer] getName]
    if {$layer in {M1 M2 V1}} {
      lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $shapes
}

# Free spans of each row: the fillers' sites, merged
set spans [dict create]
foreach entry [lsort -integer -index 2 $fillers] {
  lassign $entry name master x y
  set high [expr {$x + [$master getWidth]}]
  if {[dict exists $spans $y] && [lindex [dict get $spans $y] end 1] == $x} {
    set last [lindex [dict get $spans $y] end]
    dict set spans $y [lreplace [dict get $spans $y] end end [list [lindex $last 0] $high]]
  } else {
    dict lappend spans $y [list $x $high]
  }
}
set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}

# Every new gate needs a way up from each of its pins that keeps its
# spacing from the existing wiring: with the wiring held, the router found
# none at the pins of a gate beside a flag and left M2 shorts there (R30).
# So every new cell is placed by the same search, on the nearest free site
# where its own shapes are clear and each signal pin has such a way.
set m2_tracks [[$block findTrackGrid [[$db getTech] findLayer M2]] getGridY]
set track_origin [lindex $m2_tracks 0]
set track_pitch [expr {[lindex $m2_tracks 1] - $track_origin}]
set via_boxes [dict create]
foreach name {VIA12 VIA23} {
  foreach box [[[$db getTech] findVia $name] getBoxes] {
    dict lappend via_boxes [[$box getTechLayer] getName] \
      [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# pin_boxes MASTER: the M1 boxes of each signal pin, {pin {x1 y1 x2 y2} ...}
proc pin_boxes {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M1"} {
          lappend pins [$mterm getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $pins
}

# Clearance kept between a new shape and an existing one on M1 to M3, from
# the technology LEF's rules: side by side, where the two overlap along the
# layer's direction, the minimum spacing (18 nm); end to end, where they
# overlap across it, the end-of-line keep-out's forward extension and the
# end-to-end spacing (31 nm); corner to corner, where they overlap neither
# way, 31 nm along the direction or the corner spacing across it (20 nm on
# M2 and M3, 18 on M1). Vias keep their spacing (18 nm) every way. With
# only the minimum spacing kept, flag 0's own M2 broke M2's corner spacing
# and end-of-line keep-out against held wires (sign-off's routing check,
# run R30, trial 23).
set clearance [dict create]
foreach {layer side end corner} {
  M1 0.018 0.031 0.018
  M2 0.018 0.031 0.020
  M3 0.018 0.031 0.020
  V1 0.018 0.018 0.018
  V2 0.018 0.018 0.018
} {
  set horizontal [expr {[[[$db getTech] findLayer $layer] getDirection] eq "HORIZONTAL"}]
  dict set clearance $layer [list $horizontal \
    [expr {round($side * $dbu)}] [expr {round($end * $dbu)}] [expr {round($corner * $dbu)}]]
}

# shape_clear LAYER X1 Y1 X2 Y2: no existing shape on the layer within the
# layer's clearance of the box
proc shape_clear {layer x1 y1 x2 y2} {
  global wiring bucket clearance
  lassign [dict get $clearance $layer] horizontal side end corner
  set reach [expr {max($side, $end, $corner)}]
  for {set i [expr {($x1 - $reach) / $bucket}]} {$i <= ($x2 + $reach) / $bucket} {incr i} {
    for {set j [expr {($y1 - $reach) / $bucket}]} {$j <= ($y2 + $reach) / $bucket} {incr j} {
      if {![dict exists $wiring $i,$j]} continue
      foreach other [dict get $wiring $i,$j] {
        lassign $other other_layer c1 d1 c2 d2
        if {$other_layer ne $layer} continue
        # gaps between the boxes, negative where they overlap
        set gap_x [expr {max($c1 - $x2, $x1 - $c2)}]
        set gap_y [expr {max($d1 - $y2, $y1 - $d2)}]
        if {$horizontal} {
          lassign [list $gap_x $gap_y] along across
        } else {
          lassign [list $gap_y $gap_x] along across
        }
        if {$along < 0} {
          set near [expr {$across < $side}]
        } elseif {$across < 0} {
          set near [expr {$along < $end}]
        } else {
          set near [expr {$along < $end && $across < $corner}]
        }
        if {$near} {
          return 0
        }
      }
    }
  }
  return 1
}

# cell_clear SHAPES X Y ORIENT HEIGHT: no shape of the cell at that place
# comes within its layer's clearance of an existing one
proc cell_clear {shapes x y orient height} {
  foreach shape $shapes {
    lassign $shape layer a1 b1 a2 b2
    if {$orient eq "MX"} {
      lassign [list [expr {$height - $b2}] [expr {$height - $b1}]] b1 b2
    }
    if {![shape_clear $layer [expr {$x + $a1}] [expr {$y + $b1}] [expr {$x + $a2}] [expr {$y + $b2}]]} {
      return 0
    }
  }
  return 1
}

# pins_reachable PINS X Y ORIENT HEIGHT: each pin has a spot on an M2
# track over its M1 where a stacked VIA12 and VIA23 (their V1, M2, V2 and
# M3 shapes) keep clear of the existing wiring, so that the router can
# leave the pin upwards even where M2 is taken on both sides
proc pins_reachable {pins x y orient height} {
  global track_origin track_pitch via_boxes
  set reached [dict create]
  foreach {pin box} $pins {
    if {[dict exists $reached $pin]} continue
    lassign $box a1 b1 a2 b2
    if {$orient eq "MX"} {
      lassign [list [expr {$height - $b2}] [expr {$height - $b1}]] b1 b2
    }
    set cx [expr {$x + ($a1 + $a2) / 2}]
    set low [expr {$y + $b1}]
    set high [expr {$y + $b2}]
    set track [expr {$track_origin + (($low - $track_origin + $track_pitch - 1) / $track_pitch) * $track_pitch}]
    for {} {$track <= $high} {incr track $track_pitch} {
      set clear 1
      dict for {layer boxes} $via_boxes {
        if {$layer eq "M1"} continue
        foreach via_box $boxes {
          lassign $via_box c1 d1 c2 d2
          if {![shape_clear $layer [expr {$cx + $c1}] [expr {$track + $d1}] [expr {$cx + $c2}] [expr {$track + $d2}]]} {
            set clear 0
            break
          }
        }
        if {!$clear} break
      }
      if {$clear} {
        dict set reached $pin 1
        break
      }
    }
  }
  set names [dict create]
  foreach {pin box} $pins {
    dict set names $pin 1
  }
  return [expr {[dict size $reached] == [dict size $names]}]
}

# place_site INST: the nearest free site to the cell's present place that
# passes both searches; the cell is locked there
set taken {}
proc place_site {inst} {
  global spans taken row_orient site_width dbu
  set master [$inst getMaster]
  set shapes [cell_shapes $master]
  set pins [pin_boxes $master]
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [$inst getLocation] anchor_x anchor_y
  set candidates {}
  dict for {y row_spans} $spans {
    if {abs($y - $anchor_y) > 20 * $height} continue
    foreach span $row_spans {
      lassign $span low high
      for {set x $low} {$x + $width <= $high} {incr x $site_width} {
        lappend candidates [list [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}] $x $y]
      }
    }
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance x y
    set overlap 0
    foreach other $taken {
      lassign $other ox oy ow
      if {$oy == $y && $x < $ox + $ow && $x + $width > $ox} {
        set overlap 1
        break
      }
    }
    if {$overlap} continue
    set orient [dict get $row_orient $y]
    if {![cell_clear $shapes $x $y $orient $height]} continue
    if {![pins_reachable $pins $x $y $orient $height]} continue
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    lappend taken [list $x $y $width]
    return $distance
  }
  utl::error FLW 1054 "ovfl: no free site clear of the wiring for [$inst getName]"
}

foreach flag $flags {
  set distance [place_site $flag]
  lassign [$flag getLocation] x y
  utl::info FLW 1039 [format "ovfl: %s at (%.3f, %.3f) %s, %.1f um from its anchors" \
    [$flag getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$flag getOrient] \
    [expr {double($distance) / $dbu}]]
}
set farthest 0
foreach inst $new_cells {
  if {$inst in $flags} continue
  set farthest [expr {max($farthest, [place_site $inst])}]
}
utl::info FLW 1059 [format "ovfl: %d gates placed with their pins reachable, at most %.1f um from their anchors" \
  [expr {[llength $new_cells] - [llength $flags]}] [expr {double($farthest) / $dbu}]]
foreach inst $new_cells {
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
# Each flag hangs on the core_clk leaf whose driver is nearest to it,
# among the leaves that core_clk reaches through buffers and inverters
# alone. A leaf behind a clock gate (the event counters' gates) clocks
# its registers only while its gate is enabled, so a flag on it would
# miss its sets and clears.

# ungated NET: 1 if the clock path from the core_clk port to NET passes
# no clock gate, 0 if it passes one or cannot be traced to the port
proc ungated {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "core_clk"} { return 1 }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return 0 }
    if {[string match ICG* [[$driver getMaster] getName]]} { return 0 }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    if {[llength $inputs] != 1} { return 0 }
    set net [lindex $inputs 0]
  }
  return 0
}

set leaves [dict create]
set gated_leaves 0
foreach cell [all_registers -clock core_clk -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {[$inst findITerm SI] eq "NULL"} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $leaves [$net getName]]} continue
  if {![ungated $net]} {
    incr gated_leaves
    dict set leaves [$net getName] {}
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set leaves [$net getName] [list $net [$iterm getInst]]
    }
  }
}

proc distance {first second} {
  lassign [centre_of [list $first]] x1 y1
  lassign [centre_of [list $second]] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

set leaves [dict filter $leaves value ?*]
if {[dict size $leaves] == 0} {
  utl::error FLW 1068 "ovfl: no core_clk leaf without a clock gate found"
}
utl::info FLW 1069 "ovfl: [dict size $leaves] core_clk leaves without a clock gate,\
  $gated_leaves behind a gate left out"

set flag_leaves {}
foreach flag $flags {
  set best ""
  dict for {name entry} $leaves {
    lassign $entry net driver
    set gap [distance $flag $driver]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $net $driver]
    }
  }
  lassign $best gap net driver
  [$flag findITerm CLK] connect $net
  lappend flag_leaves $net
  utl::info FLW 1010 [format "ovfl: %s on leaf %s (driver %s, %.1f um away)" [$flag getName] \
    [$net getName] [$driver getName] [expr {double($gap) / $dbu}]]
}

# ----------------------------------------------------------------------------
# Scan stitch
# ----------------------------------------------------------------------------
# The flags go into the chain right after the core_clk scan flop nearest
# to them, ordered from that flop onwards by distance, and take its scan
# enable net.
set neighbour ""
set flag_centre [centre_of $flags]
foreach cell [all_registers -clock core_clk -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {[$inst findITerm SI] eq "NULL" || [lsearch -exact $flags $inst] >= 0} continue
  lassign [centre_of [list $inst]] x y
  set gap [expr {abs($x - [lindex $flag_centre 0]) + abs($y - [lindex $flag_centre 1])}]
  if {$neighbour eq "" || $gap < [lindex $neighbour 0]} {
    set neighbour [list $gap $inst]
  }
}
set neighbour [lindex $neighbour 1]
set successor [chain_next [[$neighbour findITerm QN] getNet]]
if {[llength $successor] != 1} {
  utl::error FLW 1011 "ovfl: [$neighbour getName] leads to [llength $successor] scan inputs"
}
set successor [lindex $successor 0]
set chain_net [$successor getNet]
$successor disconnect

set order {}
set previous $neighbour
set left $flags
while {[llength $left]} {
  set nearest [lindex [lsort -integer -index 0 [lmap flag $left {list [distance $previous $flag] $flag}]] 0 1]
  lappend order $nearest
  set left [lsearch -all -inline -not -exact $left $nearest]
  set previous $nearest
}

set enable_net [[$neighbour findITerm SE] getNet]
foreach flag $order {
  [$flag findITerm SI] connect $chain_net
  [$flag findITerm SE] connect $enable_net
  set chain_net [[$flag findITerm QN] getNet]
}
$successor connect $chain_net
utl::info FLW 1012 "ovfl: flags stitched after [$neighbour getName] into\
  [[$successor getInst] getName]/[[$successor getMTerm] getName]"

set chains_after [chain_lengths]
utl::info FLW 1013 "ovfl: top scan segments after: [join $chains_after { }]"

# ----------------------------------------------------------------------------
# Timing of the new logic
# ----------------------------------------------------------------------------
# The new endpoints are the flags' D and SI pins and the D pins of the
# spliced response registers. Old cells and nets are dont_touch while the
# resizer works, so that it sizes and swaps the new cells alone.
# The database names carry escaped brackets, which get_pins takes as
# plain characters.
proc sta_pin {inst pin} {
  set found [get_pins -quiet "[$inst getName]/$pin"]
  if {[llength $found] != 1} {
    utl::error FLW 1030 "ovfl: no timing pin [$inst getName]/$pin"
  }
  return $found
}

set endpoints {}
foreach flag $flags {
  lappend endpoints [sta_pin $flag D] [sta_pin $flag SI]
}
foreach name {u_control.response_data[0] u_control.response_data[1] u_control.response_data[2]
              u_control.response_data[3] u_control.response[0] u_control.response[1]} {
  lappend endpoints [sta_pin [register $name] D]
}

proc path_slack {pin delay} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -to $pin -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc endpoint_report {label} {
  global endpoints
  foreach pin $endpoints {
    utl::info FLW 1014 [format "ovfl %s %s: setup %.1f ps, hold %.1f ps" $label [get_full_name $pin] \
      [path_slack $pin max] [path_slack $pin min]]
  }
}

# New nets carry no parasitics until they are routed, which the setup
# margin allows for.
endpoint_report placed

set touched {}
foreach inst [$block getInsts] {
  if {[dict exists $placed_before [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend touched $inst
  }
}
foreach net [$block getNets] {
  if {[dict exists $terms_before [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend touched $net
  }
}
set worst_setup [tcl::mathfunc::min {*}[lmap pin $endpoints {path_slack $pin max}]]
if {$worst_setup < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -sequence "vt_swap,sizeup" -verbose
}
foreach object $touched {
  $object setDoNotTouch 0
}

# Hold is mended by chains of buffers at the endpoint pin, as in the
# flow's mode stage, so that no other load of the net is delayed.
set chain_index 0
foreach pin $endpoints {
  set hold [path_slack $pin min]
  set setup [path_slack $pin max]
  if {$hold eq "" || $hold >= $hold_margin} continue
  set need [expr {int(ceil(($hold_margin - $hold) / $chain_fast))}]
  set room [expr {int(floor(($setup - $setup_margin) / $chain_slow))}]
  set count [expr {min($need, $room)}]
  if {$count < $need} {
    utl::warn FLW 1015 "ovfl: [get_full_name $pin] misses hold by [format %.1f $hold] ps\
      with [format %.1f $setup] ps of setup: $count of $need chain buffers"
  }
  lassign [centre_of [list [[sta::sta_to_db_pin $pin] getInst]]] x y
  for {set i 0} {$i < $count} {incr i} {
    incr chain_index
    insert_buffer -buffer_cell $chain_cell -load_pins [list $pin] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name ovfl_hold_$chain_index -net_name ovfl_hold_net_$chain_index
  }
}
utl::info FLW 1016 "ovfl: $chain_index hold buffers on the new endpoints"

set added {}
foreach inst [$block getInsts] {
  if {![dict exists $placed_before [$inst getName]]} {
    lappend added $inst
  }
}
foreach inst $added {
  if {$inst in $new_cells} continue
  place_site $inst
  $inst setPlacementStatus PLACED
}
endpoint_report repaired

# ----------------------------------------------------------------------------
# Unchanged cells
# ----------------------------------------------------------------------------
set moved 0
dict for {name state} $placed_before {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [place_state $inst] ne $state} {
    utl::warn FLW 1017 "ovfl: $name moved, changed or is gone"
    incr moved
  }
}
if {$moved} {
  utl::error FLW 1018 "ovfl: $moved cells of the start database changed"
}

# ----------------------------------------------------------------------------
# Nets to route again
# ----------------------------------------------------------------------------
set rerouted [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $terms_before $name] || [dict get $terms_before $name] ne [net_terms $net]} {
    dict set rerouted $name $net
  }
}
# Held nets that a violation named in an earlier attempt of the stage
# (see the detailed route) are routed again too, with their own guides.
if {[env_var_exists_and_non_empty ECO_FREE] && [file exists $::env(ECO_FREE)]} {
  set handle [open $::env(ECO_FREE)]
  foreach name [split [string trim [read $handle]] "\n"] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      utl::error FLW 1066 "ovfl: net $name of $::env(ECO_FREE) is not a signal net of the design"
    }
    if {![dict exists $rerouted $name]} {
      utl::warn FLW 1067 "ovfl: unchanged net $name routed again, for a violation of an earlier attempt"
      dict set rerouted $name $net
    }
  }
  close $handle
}
dict for {name net} $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 1020 "ovfl: [dict size $rerouted] nets to route again: [join [lsort [dict keys $rerouted]] {, }]"
global_route -end_incremental

# Every other routed net is held as special wiring for the route
# (hold_wires.tcl), so that the router routes the changed nets alone and
# leaves the rest as they are.
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $rerouted [$net getName]] || [$net getWire] eq "NULL"} continue
  lappend held $net
}
hold_wires $held $::env(REPORTS_DIR)/ovfl_hold.def
clear_access_points
set local {}
dict for {name net} $rerouted {
  if {[llength [$net getGuides]] == 0} {
    local_guides $net
    lappend local $name
  }
}
utl::info FLW 1035 "ovfl: [llength $local] nets without global-route guides given local ones: [join $local {, }]"

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# Each round stops after twenty passes (run R30 converged in seven or
# stayed at one violation from the sixth to the 64th)
set route_args [list -output_drc $::env(REPORTS_DIR)/ovfl_drc.rpt -verbose 1 -droute_end_iter 20]
if {[env_var_exists_and_non_empty dbProcessNode]} {
  lappend route_args -db_process_node $::env(dbProcessNode)
}

proc pin_net {name} {
  global block
  if {[string match PIN/* $name]} {
    set term [$block findBTerm [string range $name 4 end]]
    return [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
  }
  set split [string last / $name]
  set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    return NULL
  }
  set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

# The router can stop on a pin without an access point (DRT-1231). The
# nets that it names are then routed again as well, for up to three
# rounds; a held net among them stops the stage.
proc free_nets {nets} {
  global rerouted
  set freed {}
  foreach net $nets {
    if {[$net isSpecial]} {
      utl::error FLW 1058 "ovfl: held net [$net getName] has a pin without an access point"
    } elseif {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set rerouted [$net getName] $net
    lappend freed [$net getName]
  }
  return $freed
}

# drc_violations REPORT: each violation of the router's report as
# {type layer nets}; a violation that names no net stops the stage
proc drc_violations {report} {
  set handle [open $report]
  set text [read $handle]
  close $handle
  set violations {}
  set types [regexp -all -inline {violation type: ([^\n]+)} $text]
  foreach {match type sources layer} [regexp -all -inline \
      {violation type: ([^\n]+)\n\s*srcs:([^\n]*)\n\s*bbox = [^\n]* on Layer (\S+)} $text] {
    set nets [regexp -all -inline {net:\S+} $sources]
    if {[llength $nets] == 0} {
      utl::error FLW 1061 "ovfl: $type on $layer in $report names no net"
    }
    lappend violations [list $type $layer [lmap net $nets {string range $net 4 end}]]
  }
  if {[llength $violations] != [llength $types] / 2} {
    utl::error FLW 1060 "ovfl: [expr {[llength $types] / 2}] violations in $report, [llength $violations] read"
  }
  return $violations
}

# With every unchanged net held, the router may find no clean way for a
# new net past a held wire and leave a short against it: run R31 left the
# same two shorts after twenty passes, and again with the new gates next
# to them placed elsewhere. The held nets that the violations name are
# then written to ECO_FREE and the stage stops; make runs it again from
# the start database with those nets routed again as well (FLW-1067). A
# held net cannot be given back to the router within one session: the
# router kept its first reading of the design and found the freed net's
# pins outside its guides (DRT-0215, DRT-0218).
proc free_for_next_attempt {violations} {
  global block
  set names {}
  foreach violation $violations {
    lassign $violation type layer sources
    foreach name $sources {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net isSpecial] && $name ni $names} {
        utl::warn FLW 1063 "ovfl: $type on $layer between [join $sources { and }]: held net $name to be routed again"
        lappend names $name
      }
    }
  }
  if {[llength $names] == 0 || ![env_var_exists_and_non_empty ECO_FREE]} {
    return 0
  }
  set handle [open $::env(ECO_FREE) a]
  puts $handle [join $names "\n"]
  close $handle
  return [llength $names]
}

set routed 0
for {set round 1} {$round <= 3} {incr round} {
  set round_start [clock seconds]
  if {[catch {tee -variable route_log [list detailed_route {*}$route_args]} message]} {
    set blocked {}
    foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log] {
      set net [pin_net $pin]
      if {$net ne "NULL" && [lsearch -exact $blocked $net] < 0} {
        lappend blocked $net
      }
    }
    if {[llength $blocked] == 0} {
      utl::error FLW 1022 "ovfl: detailed route stopped without naming a pin ($message)"
    }
    utl::warn FLW 1023 "ovfl: round $round stopped on pins without access points, nets freed:\
      [join [free_nets $blocked] {, }]"
    foreach net $held {
      $net clearGuides
    }
    clear_access_points
    continue
  }
  set left [detailed_route_num_drvs]
  utl::info FLW 1021 [format "ovfl: detailed route round %d ended in %.1f min with %d violations" \
    $round [expr {([clock seconds] - $round_start) / 60.0}] $left]
  if {$left == 0} {
    set routed 1
    break
  }
  set freed [free_for_next_attempt [drc_violations $::env(REPORTS_DIR)/ovfl_drc.rpt]]
  if {$freed} {
    utl::error FLW 1064 "ovfl: $freed held nets named by violations written to $::env(ECO_FREE): route again"
  }
  break
}
if {!$routed} {
  utl::error FLW 1024 "ovfl: detailed route left [detailed_route_num_drvs] violations"
}
utl::info FLW 1065 "ovfl: [dict size $rerouted] nets routed again in all"

release_wires $held
set changed [check_held $held $::env(REPORTS_DIR)/ovfl_held.def]
if {$changed} {
  utl::error FLW 1033 "ovfl: $changed held nets changed their wires"
}
utl::info FLW 1034 "ovfl: [llength $held] held nets released, their DEF routing unchanged"

# ----------------------------------------------------------------------------
# Fillers
# ----------------------------------------------------------------------------
# Fill goes back after the route, as in the flow. Every filler that no new
# cell overlaps is put back under its own name, and the rest of an
# overlapped filler's span is filled again with fillers of its flavour,
# widest first. filler_placement is not used because it places over the
# fillers that were put back.
set spacers [lsort -integer -decreasing -index 0 [lmap name $::env(FILL_CELLS) {
  set master [$db findMaster $name]
  list [$master getWidth] $master
}]]

set restored 0
set refilled 0
foreach entry $fillers {
  lassign $entry name master x y orient
  set x_high [expr {$x + [$master getWidth]}]
  set y_high [expr {$y + [$master getHeight]}]
  set spans {}
  foreach inst $added {
    set box [$inst getBBox]
    if {[$box xMin] < $x_high && [$box xMax] > $x && [$box yMin] < $y_high && [$box yMax] > $y} {
      lappend spans [list [$box xMin] [$box xMax]]
    }
  }
  if {[llength $spans] == 0} {
    set filler [odb::dbInst_create $block $master $name]
    $filler setOrient $orient
    $filler setLocation $x $y
    $filler setPlacementStatus PLACED
    incr restored
    continue
  }

  regexp {_(ASAP7_\S+)$} [$master getName] match suffix
  set gaps {}
  set from $x
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {$low > $from} {
      lappend gaps [list $from $low]
    }
    set from [expr {max($from, $high)}]
  }
  if {$from < $x_high} {
    lappend gaps [list $from $x_high]
  }
  foreach gap $gaps {
    lassign $gap from to
    foreach spacer $spacers {
      lassign $spacer width spacer_master
      if {![string match *_$suffix [$spacer_master getName]]} continue
      while {$from + $width <= $to} {
        set filler [odb::dbInst_create $block $spacer_master OVFL_FILLER_[incr refilled]]
        $filler setOrient $orient
        $filler setLocation $from $y
        $filler setPlacementStatus PLACED
        incr from $width
      }
    }
    if {$from != $to} {
      utl::error FLW 1031 "ovfl: a gap of [expr {$to - $from}] dbu is left in the row at y $y"
    }
  }
}
global_connect
check_placement -verbose
utl::info FLW 1019 "ovfl: $restored of [llength $fillers] fillers kept, $refilled placed in the gaps"

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------
# The database is written before the checks and the extraction: the
# extractor orders every wire again (as a tree of paths, without the short
# patches of the detailed router), and a database written after it lost
# the held nets' routing as the router wrote it. It takes its final name
# once every check has passed.
write_db $::env(ECO_OUT).part

set antennas [check_antennas -report_file $::env(REPORTS_DIR)/ovfl_antennas.log]
if {$antennas > 0} {
  utl::error FLW 1025 "ovfl: $antennas nets break the antenna rules"
}
if {![design_is_routed -verbose]} {
  utl::error FLW 1026 "ovfl: the design has unrouted nets"
}
if {[detailed_route_num_drvs] > 0} {
  utl::error FLW 1027 "ovfl: [detailed_route_num_drvs] routing violations left"
}

# Extracted parasitics of the routed change, for the figures below
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(REPORTS_DIR)/ovfl.spef
foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(REPORTS_DIR)/ovfl.spef
}
endpoint_report routed
timing_summary after

foreach flag $flags leaf $flag_leaves {
  foreach corner [sta::scenes] {
    set others {}
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal] || [lsearch -exact $flags [$iterm getInst]] >= 0} continue
      lappend others [pin_arrival [sta_pin [$iterm getInst] [[$iterm getMTerm] getName]] core_clk $corner]
    }
    set arrival [pin_arrival [sta_pin $flag CLK] core_clk $corner]
    utl::info FLW 1028 [format "ovfl clock %s %s: %.1f ps, other sinks of %s %.1f to %.1f ps" \
      $corner [$flag getName] $arrival [$leaf getName] \
      [tcl::mathfunc::min {*}$others] [tcl::mathfunc::max {*}$others]]
  }
}

utl::info FLW 1029 [format "ovfl: %d cells added, %d nets routed again, top scan segments %s to %s, %.1f min" \
  [llength $added] [dict size $rerouted] [join $chains_before /] [join $chains_after /] \
  [expr {([clock seconds] - $start_time) / 60.0}]]
file rename -force $::env(ECO_OUT).part $::env(ECO_OUT)
