# ============================================================================
# flat_timing.tcl : setup and hold across the partition boundary
# ============================================================================

fconfigure stdout -buffering line

proc fail {message} {
  puts stderr "flat_timing: FAIL: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc existing {name} {
  set paths [setting $name]
  foreach path $paths {
    if {![file readable $path]} {
      fail "$name: no file $path"
    }
  }
  return $paths
}

set mode         [setting FLAT_MODE]
set corner       [setting FLAT_CORNER]
set sdc          [existing FLAT_SDC]
set top_netlist  [existing FLAT_TOP_NETLIST]
set part_netlist [existing FLAT_PART_NETLIST]
set top_spef     [existing FLAT_TOP_SPEF]
set part_spef    [existing FLAT_PART_SPEF]
set boundary     [existing FLAT_BOUNDARY_SPEF]
set summary      [setting FLAT_SUMMARY]
set partitions   {u_part0 u_part1 u_part2 u_part3}
sta::set_thread_count 2

# ----------------------------------------------------------------------------
# Flat design
# ----------------------------------------------------------------------------
# The partition netlist defines swl_part, so its timing view is never read
# and every copy links to its routed gates.
foreach lib [existing FLAT_LIBS] {
  read_liberty $lib
}
read_verilog $part_netlist
read_verilog $top_netlist
link_design swl_top
puts "flat_timing: linked"

set copies [lsort [lmap cell [get_cells -filter "ref_name == swl_part" *] {get_full_name $cell}]]
if {$copies ne $partitions} {
  fail "the top holds the swl_part copies {$copies}, not {$partitions}"
}

proc read_parasitics {path args} {
  if {[catch {read_spef {*}$args $path} message] || $message ne "1"} {
    fail "$path is not read: $message"
  }
}

# A top read puts back the top's part of every boundary net, so the joined
# boundary nets are read after it.
read_parasitics $top_spef
foreach copy $partitions {
  read_parasitics $part_spef -path $copy
}
read_parasitics $boundary
puts "flat_timing: parasitics read"

# ----------------------------------------------------------------------------
# Constraints of the mode
# ----------------------------------------------------------------------------
# The constraints are those that the top's sign-off wrote for this mode and
# corner, in which every port budget names the reference register that
# sign-off chose. Every parasitic, the joined boundary nets too, is read
# ahead of them, as sign-off does.
# Sign-off writes them in ns, fF and kohm.
set ::clock_tree_built 1
set_cmd_units -time ns -capacitance fF -resistance kohm
foreach file $sdc {
  read_sdc $file
}
set_propagated_clock [all_clocks]
foreach clock [all_clocks] {
  set period [$clock period]
  if {$period < 1e-11 || $period > 1e-7} {
    fail "clock [get_name $clock] has a period of $period s: $sdc is not in ns"
  }
}

# The constraints set port loads after the parasitics are read, and OpenSTA
# times such a load wrongly until the SPEF is read again, so the top's
# parasitics and the joined boundary nets are read a second time.
read_parasitics $top_spef
read_parasitics $boundary
puts "flat_timing: $mode constraints read"

# ----------------------------------------------------------------------------
# Parasitic annotation
# ----------------------------------------------------------------------------
# Dummy clock loads and unused inputs drive no load and are never in a SPEF.
# They are counted apart, and every other driver must be fully annotated.
proc drives_load {pin} {
  set iterator [$pin connected_pin_iterator]
  set loaded 0
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {$other ne $pin && [$other is_load]} {
      set loaded 1
    }
  }
  $iterator finish
  return $loaded
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]

set section ""
set counts {}
set missing {}
set partial {}
set unloaded 0
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set section missing
    dict set counts missing $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set section partial
    dict set counts partial $count
  } elseif {$section eq "missing" && [regexp {^ (\S.*)$} $line -> name]} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      fail "no pin $name, which the annotation report lists"
    }
    if {[drives_load $pin]} {
      lappend missing $name
    } else {
      incr unloaded
    }
  } elseif {$section eq "partial" && [regexp {^( +)(\S.*)$} $line -> indent name]} {
    if {$indent eq " "} {
      lappend partial $name
    }
  } elseif {[string trim $line] ne ""} {
    fail "unparsed line of the annotation report: $line"
  }
}
if {![dict exists $counts missing] || ![dict exists $counts partial]
    || [dict get $counts missing] != [llength $missing] + $unloaded
    || [dict get $counts partial] != [llength $partial]} {
  fail "the annotation report does not add up: $counts"
}
foreach name [lrange $missing 0 9] {
  puts "flat_timing: no parasitics on $name"
}
foreach name [lrange $partial 0 9] {
  puts "flat_timing: partly annotated $name"
}

# ----------------------------------------------------------------------------
# Setup and hold
# ----------------------------------------------------------------------------
proc ns_of {seconds} {
  return [format %.3f [expr {$seconds * 1e9}]]
}

set lines {}
set negative {}
foreach {check side} {setup max hold min} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 \
              -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    fail "$mode $corner: no constrained $check path"
  }
  # A later slack query frees these path ends, so names are taken first
  set worst [lindex $ends 0]
  set start [get_full_name [get_property $worst startpoint]]
  set finish [get_full_name [get_property $worst endpoint]]
  set wns [sta::worst_slack_cmd $side]
  set tns [sta::total_negative_slack_cmd $side]
  lappend lines [format "%-8s %-6s %-6s %9s %10s  %s -> %s" \
    $mode $corner $check [ns_of $wns] [ns_of $tns] $start $finish]
  if {$wns < 0} {
    lappend negative "$check in $mode at $corner ([ns_of $wns] ns)"
  }
}

lappend lines [format "%-8s %-6s %-6s %s drivers without parasitics, %s partly annotated, %s without loads" \
  $mode $corner nets [llength $missing] [llength $partial] $unloaded]

set handle [open $summary w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

set problems {}
if {[llength $negative]} {
  lappend problems "negative slack: [join $negative {; }]"
}
if {[llength $missing] || [llength $partial]} {
  lappend problems "[llength $missing] drivers without parasitics and\
    [llength $partial] partly annotated in $mode at $corner"
}
if {[llength $problems]} {
  fail [join $problems {; }]
}
puts "flat_timing: PASS ($mode $corner)"
