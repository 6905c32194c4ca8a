# ============================================================================
# view_arcs.tcl : boundary timing of a netlist with its parasitics
# ============================================================================

fconfigure stdout -buffering line

proc fail {message} {
  puts stderr "view_arcs: FAIL: $message"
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

set design  [setting ARC_DESIGN]
set netlist [existing ARC_NETLIST]
set spef    [existing ARC_SPEF]
set sdc     [existing ARC_SDC]
set loads   [setting ARC_LOADS]
set out     [setting ARC_OUT]
sta::set_thread_count 2

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------
foreach lib [existing ARC_LIBS] {
  read_liberty $lib
}
read_verilog $netlist
if {![link_design $design]} {
  fail "$design does not link"
}

if {[catch {read_spef $spef} message] || $message ne "1"} {
  fail "$spef is not read: $message"
}

# Every driver that has a load must be annotated. Unused inputs and unloaded
# outputs are never in a SPEF.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set section ""
set missing {}
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count partly]} {
    set section [expr {$partly eq "" ? "missing" : "partial"}]
  } elseif {[regexp {^ (\S.*)$} $line -> name]} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      fail "no pin $name, which the annotation report lists"
    }
    set loaded 0
    set iterator [$pin connected_pin_iterator]
    while {[$iterator has_next]} {
      set other [$iterator next]
      if {$other ne $pin && [$other is_load]} {
        set loaded 1
      }
    }
    $iterator finish
    if {$loaded || $section eq "partial"} {
      lappend missing $name
    }
  } elseif {[regexp {^  } $line] && $section eq "partial"} {
    continue
  } elseif {[string trim $line] ne ""} {
    fail "unparsed line of the annotation report: $line"
  }
}
if {$missing ne ""} {
  fail "[llength $missing] drivers without parasitics in $spef, [lindex $missing 0] first"
}
puts "view_arcs: $design linked and annotated from $spef"

# ----------------------------------------------------------------------------
# Constraints as the timing model sees them
# ----------------------------------------------------------------------------
# write_timing_model sets aside the port delays and port loads, and its
# margins leave out the clock uncertainty. Those commands are skipped while
# the view's constraints are read, and so is any driving cell, so a view
# that folded one in differs from this session. The derates are kept for
# the input checks, which the view writer times again with them, and are
# taken off before the clock-to-output and insertion delays, which the
# model gives without them.
set skipped {set_input_delay set_output_delay set_load
             set_clock_uncertainty set_driving_cell}
foreach command $skipped {
  rename $command skipped_$command
  proc $command {args} {}
}
set ::env(SWL_VIEW) 1
set status [catch {read_sdc $sdc} message]
foreach command $skipped {
  rename $command {}
  rename skipped_$command $command
}
if {$status} {
  fail "$sdc: $message"
}

set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
set clock_ports {}
foreach clock $clocks {
  foreach source [get_property [get_clocks $clock] sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set report [open $out.partial w]
puts $report "design $design"
foreach clock $clocks {
  puts $report "clock $clock [lmap source [get_property [get_clocks $clock] sources] {get_full_name $source}]"
}
foreach name [lsort [lmap port [get_ports *] {get_full_name $port}]] {
  puts $report "port $name [get_property [get_ports $name] direction]"
}

# ----------------------------------------------------------------------------
# Setup and hold of every input
# ----------------------------------------------------------------------------
# An input's setup is its late data delay less the early clock delay at the
# register plus the library setup time, the worst over its registers. Hold
# is the late clock delay less the early data delay plus the hold time.
# As in the view, setup is taken with the data inputs at the constraints'
# transition limit and hold at an ideal edge, with the derates and without
# pessimism removal, since the model has no launch clock.
write_sdc -no_timestamp $out.sdc
set handle [open $out.sdc]
set constraints [read $handle]
close $handle
file delete $out.sdc
if {![regexp -line {^set_max_transition\s+(\S+)\s+\[current_design\]} $constraints -> limit]} {
  fail "$sdc sets no transition limit on the design"
}
if {![regexp -line {^set_timing_derate\s} $constraints]} {
  fail "$sdc sets no derates"
}
set_input_transition -max $limit [all_inputs -no_clocks]
set_input_transition -min 0 [all_inputs -no_clocks]
sta::set_crpr_enabled 0
set first [lindex $clocks 0]
set inputs [lmap port [all_inputs] {get_full_name $port}]
foreach name $clock_ports {
  set inputs [lsearch -all -inline -not -exact $inputs $name]
}
foreach name $inputs {
  set_input_delay 0 -clock $first [get_ports $name]
}

set checks 0
foreach name [lsort $inputs] {
  set port [get_ports $name]
  foreach clock $clocks {
    foreach edge {rise fall} {
      foreach input_edge {rise fall} {
        foreach side {max min} {
          set ends [find_timing_paths -${input_edge}_from $port -${edge}_to [get_clocks $clock] \
                      -path_delay $side -group_path_count 1 -endpoint_path_count 1]
          foreach end $ends {
            if {![$end is_check]} {
              continue
            }
            set data [$end data_arrival_time]
            set latency [$end target_clk_delay]
            set margin [$end margin]
            if {$side eq "max"} {
              set value [expr {($data - $latency + $margin) * 1e12}]
              set role setup
            } else {
              set value [expr {($latency - $data + $margin) * 1e12}]
              set role hold
            }
            puts $report [format "check %s %s %s %s %s %.5f %s" $role $name $clock $edge $input_edge \
                            $value [get_full_name [$end pin]]]
            incr checks
          }
        }
      }
    }
  }
}
puts "view_arcs: $checks setup and hold values from [llength $inputs] inputs"
sta::set_crpr_enabled 1
unset_timing_derate

# ----------------------------------------------------------------------------
# Clock to output at each load
# ----------------------------------------------------------------------------
# Early and late arrivals at the output port, from each clock edge at time 0.
# OpenSTA times a port load set after the parasitics wrongly until the SPEF
# is read again, so it is read after every load.
set outputs [lsort [lmap port [all_outputs] {get_full_name $port}]]
set delays 0
foreach load $loads {
  set_load $load [all_outputs]
  if {[catch {read_spef $spef} message] || $message ne "1"} {
    fail "$spef is not read again: $message"
  }
  sta::worst_slack_cmd max
  foreach name $outputs {
    set vertex [lindex [[sta::get_port_pin [get_ports $name]] vertices] 0]
    set found {}
    foreach rf {rise fall} {
      foreach side {min max} {
        set paths [$vertex path_iterator $rf $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) } [$path tag] -> clock mark]} {
            continue
          }
          if {$clock ni $clocks} {
            continue
          }
          set edge [expr {$mark eq "^" ? "rise" : "fall"}]
          set time [expr {([$path arrival] - [[get_clocks $clock] time $edge]) * 1e12}]
          set key [list $clock $edge $rf $side]
          if {![dict exists $found $key]} {
            dict set found $key $time
          } elseif {$side eq "max"} {
            dict set found $key [expr {max($time, [dict get $found $key])}]
          } else {
            dict set found $key [expr {min($time, [dict get $found $key])}]
          }
        }
        $paths finish
      }
    }
    dict for {key time} $found {
      lassign $key clock edge rf side
      if {$side ne "max"} {
        continue
      }
      set early [dict get $found [list $clock $edge $rf min]]
      puts $report [format "output %s %s %s %s %s %.5f %.5f" $name $clock $edge $rf $load $time $early]
      incr delays
    }
  }
}
puts "view_arcs: $delays clock-to-output values from [llength $outputs] outputs"

# ----------------------------------------------------------------------------
# Clock insertion delay
# ----------------------------------------------------------------------------
# report_clock_latency gives the early and late latency at the registers,
# which the view carries as the clock pin's tree arcs.
foreach clock $clocks {
  sta::redirect_string_begin
  report_clock_latency -clock [get_clocks $clock] -include_internal_latency -digits 5
  set text [sta::redirect_string_end]
  set edge ""
  set found 0
  foreach line [split $text "\n"] {
    if {[regexp {^(rise|fall) -> (rise|fall)$} [string trim $line] -> edge to]} {
      continue
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency$} $line -> early late] && $edge ne ""} {
      puts $report "tree $clock $edge $early $late"
      incr found
    }
  }
  if {$found == 0} {
    fail "report_clock_latency gave no latency for $clock"
  }
}

close $report
file rename -force $out.partial $out
puts "view_arcs: flat timing of $design written to $out"
