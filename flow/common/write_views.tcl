# ============================================================================
# write_views.tcl : abstract LEF and one corner's timing view
# ============================================================================

# One corner is loaded (CORNERS names it). The constraints are read with
# SWL_VIEW set, so that no driving cell is folded into the input arcs.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_ODB)

set corner $::env(CORNERS)
set design $::env(DESIGN_NAME)
set stage $::env(VIEW_STAGE)
set tree_built [expr {$stage in {cts final}}]

set ::env(SWL_VIEW) 1
set ::clock_tree_built $tree_built
read_sdc $::env(PART_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set spef [file rootname $::env(VIEW_ODB)].spef
if {$stage eq "final" && [file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# write_timing_model counts the source latency into the model
set_clock_latency -source 0 [all_clocks]

proc view_error {message} {
  error "write_views: $message"
}

# ----------------------------------------------------------------------------
# Input edges
# ----------------------------------------------------------------------------
# The view's input checks are scalars, so each holds for one input edge only.
# Setup is taken at the constraints' transition limit and hold at an ideal
# edge, and the limit is written on every data input of the view, so that
# the top's repair and sign-off hold the partition pins to it. Views taken
# at an ideal edge alone let the top drive the configuration bus into the
# partition pins with 1.36 ns edges (runs R12 and R13), which cost 217 ps
# of setup in flat timing that the views did not show.
set view $::env(VIEW_DIR)/${design}_$corner.lib
write_sdc -no_timestamp $view.sdc
set handle [open $view.sdc]
set constraints [read $handle]
close $handle
file delete $view.sdc
if {![regexp -line {^set_max_transition\s+(\S+)\s+\[current_design\]} $constraints -> limit]} {
  view_error "$::env(PART_SDC) sets no transition limit on the design"
}
set data_inputs [all_inputs -no_clocks]
set_input_transition -max $limit $data_inputs
set_input_transition -min 0 $data_inputs
set edge_limit [sta::time_ui_sta $limit]

write_timing_model -scene $corner $view.model

# ----------------------------------------------------------------------------
# Input checks with on-chip variation
# ----------------------------------------------------------------------------
# write_timing_model sets the derates aside while it times the model, which
# left the input checks short by 5% of the partition's own clock and data
# delays (18 ps on cfg_data[22] at SS, 9 ps of hold on lkp_key[52] at FF).
# Each input's checks are timed again here with the derates, in the model's
# terms: setup is data delay less capture clock latency plus setup time,
# hold the reverse, the worst over the endpoints of each clock. Pessimism
# removal is off, since the model has no launch clock to share a path with,
# and the worst slack from a port is then also its worst margin.
#
# The data delay is taken between the path's own first and last points.
# The end's data arrival time also holds the offset between launch and
# capture edges, which put one core_clk period into the top's checks from
# core_clk inputs to axi_clk registers (hand-off views of run R20).
sta::set_crpr_enabled 0
set margins {}
foreach port $data_inputs {
  set name [get_full_name $port]
  foreach rise_fall {rise fall} {
    foreach end [find_timing_paths -${rise_fall}_from $port -path_delay min_max \
                   -group_path_count 1 -endpoint_path_count 1] {
      if {![$end is_check]} {
        continue
      }
      set clock [get_name [$end target_clk]]
      set edge [[$end target_clk_edge] transition]
      set edge [expr {$edge eq "^" ? "rising" : "falling"}]
      set points [get_property $end points]
      set start [sta::time_ui_sta [get_property [lindex $points 0] arrival]]
      set arrival [sta::time_ui_sta [get_property [lindex $points end] arrival]]
      set data [expr {$arrival - $start}]
      set latency [$end target_clk_delay]
      if {[$end min_max] eq "max"} {
        set key [list $name $clock setup_$edge $rise_fall]
        set margin [expr {$data - $latency + [$end margin]}]
      } else {
        set key [list $name $clock hold_$edge $rise_fall]
        set margin [expr {$latency - $data + [$end margin]}]
      }
      if {![dict exists $margins $key] || $margin > [dict get $margins $key]} {
        dict set margins $key $margin
      }
    }
  }
}
sta::set_crpr_enabled 1

# Mean clock arrival at the registers, which the top's tree balances
# against, with the derates as the flow times it
if {$tree_built} {
  set report [open $::env(VIEW_DIR)/${design}_${corner}_latency.rpt w]
  foreach clock [all_clocks] {
    puts $report "[get_name $clock] [format %.1f [mean_clock_arrival [get_name $clock]]]"
  }
  close $report
}

# ----------------------------------------------------------------------------
# The model's clock ports and output arcs
# ----------------------------------------------------------------------------
set model [open $view.model]
set text [read $model]
close $model
if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
  view_error "$view.model is not in ps"
}
if {![regexp -nocase {capacitive_load_unit\s*\(\s*1\s*,\s*ff\s*\)} $text]} {
  view_error "$view.model is not in fF"
}

# Clock of each clock port
set port_clock {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set port_clock [get_full_name $source] [get_name $clock]
  }
}

# Load axis of every clock-to-output table
set loads {}
set pin ""
set arc ""
foreach line [split $text \n] {
  if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
    set arc ""
  } elseif {[regexp {timing_type\s*:\s*(rising|falling)_edge\s*;} $line]} {
    set arc $pin
  } elseif {$arc ne "" && [regexp {index_1\("([^"]*)"\)} $line -> axis]} {
    foreach load [split $axis ,] {
      set load [format %.5f [string trim $load]]
      if {$load ni $loads} {
        lappend loads $load
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Clock insertion delay and clock to output, without derates
# ----------------------------------------------------------------------------
# The model gives these without the derates, as the level above applies
# its own.
unset_timing_derate

# write_timing_model gives each clock port the network delay to the
# register with the largest latency, without the internal latency of a
# hardened block's view on that path. A top's latency into its partitions
# then lost their own trees (up to 288 ps at SS in R20's hand-off views). The
# tree arcs are written here from the full latency, internal included.
set tree {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  sta::redirect_string_begin
  report_clock_latency -clock $clock -include_internal_latency -digits 5
  set report [sta::redirect_string_end]
  set edges ""
  foreach line [split $report \n] {
    if {[regexp {^\s*(rise|fall) -> (rise|fall)\s*$} $line -> from to]} {
      set edges [list $from $to]
    } elseif {$edges ne "" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $line -> early late]} {
      dict set tree [list $name {*}$edges min] $early
      dict set tree [list $name {*}$edges max] $late
      set edges ""
    }
  }
}

# write_timing_model takes one clock-to-output, the late one, and spreads it
# over load by the driving cell's own table, without the wire between that
# cell and the pin. The partition's early arcs were then up to 19 ps late at
# SS, and the top's late arcs 164 ps short at 92 fF (hand-off views of R18
# and R20). Each output is timed here at every load of the model's axis,
# as the external load on the pin, early and late, with the slew at the
# pin. The late values go into the view and the early ones into its early
# twin, which a timer reads for hold (read_liberty -min).
proc reload_parasitics {} {
  if {$::stage eq "final" && [file exists $::spef]} {
    # A port load set after the parasitics is timed only once they are
    # read again
    read_spef $::spef
  } else {
    estimate_parasitics -placement
  }
}

set measured {}
set outputs [all_outputs]
foreach load $loads {
  set_load $load $outputs
  reload_parasitics
  sta::worst_slack_cmd max
  foreach port $outputs {
    set name [get_full_name $port]
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    foreach rise_fall {rise fall} {
      foreach side {min max} {
        set paths [$vertex path_iterator $rise_fall $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) } [$path tag] -> clock mark]} {
            continue
          }
          if {$clock ni [dict values $port_clock]} {
            continue
          }
          set edge [expr {$mark eq "^" ? "rise" : "fall"}]
          set time [expr {([$path arrival] - [[get_clocks $clock] time $edge]) * 1e12}]
          set key [list $name $clock $edge $rise_fall $side $load]
          if {![dict exists $measured $key]
              || ($side eq "max" && $time > [dict get $measured $key])
              || ($side eq "min" && $time < [dict get $measured $key])} {
            dict set measured $key $time
          }
        }
        $paths finish
        set slew [get_property $port slew_${side}_$rise_fall]
        dict set measured [list $name slew $rise_fall $side $load] $slew
      }
    }
  }
}
set_load 0 $outputs

# ----------------------------------------------------------------------------
# Model rewritten: input checks, limit, tree and output arcs
# ----------------------------------------------------------------------------
# Every scalar input check, tree arc and clock-to-output table of the model
# is replaced. A value that the model holds and the timing above did not
# find, or the reverse, stops the view.
proc value_list {values} {
  return [join [lmap value $values {format %.5f $value}] ,]
}

set names [lmap port $data_inputs {get_full_name $port}]
set written {}
set group ""
set pin ""
set related ""
set check ""
set sense ""
set direction ""
set table ""
set axis {}
set late {}
set early {}
foreach line [split $text \n] {
  set early_line $line
  if {[regexp {^\s*(pin|bus)\("([^"]+)"\)\s*\{} $line -> group pin]} {
    set check ""
    set related ""
    set sense ""
    set direction ""
  } elseif {[regexp {^\s*direction\s*:\s*(\w+)\s*;} $line -> direction]} {
  } elseif {$direction eq "output" && [regexp {^(\s*)capacitance\s*:} $line -> indent]} {
    # The output tables are timed against the external load alone, so the
    # pin adds none: a timer adds the pin's capacitance to the load it
    # reads the table at.
    set line "${indent}capacitance : 0.0000;"
    set early_line $line
  } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
    set check ""
    set related ""
    set sense ""
  } elseif {[regexp {related_pin\s*:\s*"([^"]+)"\s*;} $line -> related]} {
  } elseif {[regexp {timing_sense\s*:\s*(\w+)\s*;} $line -> sense]} {
  } elseif {[regexp {timing_type\s*:\s*(\w+)\s*;} $line -> check]} {
  } elseif {[regexp {^\s*(\w+)\((\w+)\)\s*\{} $line -> table]} {
  } elseif {[regexp {index_1\("([^"]*)"\)} $line -> values]} {
    set axis [lmap load [split $values ,] {format %.5f [string trim $load]}]
  } elseif {[regexp {^(\s*)values\("[^"]*"\);} $line -> indent]} {
    if {[regexp {^(setup|hold)_} $check]} {
      if {![regexp {^(rise|fall)_constraint$} $table -> rise_fall]} {
        view_error "unexpected table $table in the $check check of $pin"
      }
      if {![dict exists $port_clock $related]} {
        view_error "the $check check of $pin names $related, which is no clock port"
      }
      set key [list $pin [dict get $port_clock $related] $check $rise_fall]
      if {![dict exists $margins $key]} {
        view_error "no timed path for the model's $check $rise_fall check on $pin to $related"
      }
      set line [format {%svalues("%.5f");} $indent [expr {[dict get $margins $key] * 1e12}]]
      set early_line $line
      dict set written $key 1
    } elseif {[regexp {^(min|max)_clock_tree_path$} $check -> side]} {
      if {![regexp {^cell_(rise|fall)$} $table -> end]} {
        view_error "unexpected table $table in the tree arc of $pin"
      }
      if {![dict exists $port_clock $pin]} {
        view_error "tree arc on $pin, which is no clock port"
      }
      set from [expr {$sense eq "positive_unate" ? $end : ($end eq "rise" ? "fall" : "rise")}]
      set key [list [dict get $port_clock $pin] $from $end $side]
      if {![dict exists $tree $key]} {
        view_error "no latency from $from to $end ($side) for the tree arc of $pin"
      }
      set line [format {%svalues("%.5f");} $indent [dict get $tree $key]]
      set early_line $line
      dict set written [list tree {*}$key] 1
    } elseif {[regexp {^(rising|falling)_edge$} $check -> edge]} {
      set edge [expr {$edge eq "rising" ? "rise" : "fall"}]
      if {![dict exists $port_clock $related]} {
        view_error "the output arc of $pin names $related, which is no clock port"
      }
      set clock [dict get $port_clock $related]
      if {[regexp {^cell_(rise|fall)$} $table -> rise_fall]} {
        set kind [list $clock $edge $rise_fall]
      } elseif {[regexp {^(rise|fall)_transition$} $table -> rise_fall]} {
        set kind [list slew $rise_fall]
      } else {
        view_error "unexpected table $table in the output arc of $pin"
      }
      set values {}
      foreach side {max min} {
        set row {}
        foreach load $axis {
          set key [list $pin {*}$kind $side $load]
          if {![dict exists $measured $key]} {
            view_error "no $side arrival at $pin from $clock $edge ($rise_fall) at $load fF"
          }
          lappend row [dict get $measured $key]
        }
        lappend values $row
      }
      set line [format {%svalues("%s");} $indent [value_list [lindex $values 0]]]
      set early_line [format {%svalues("%s");} $indent [value_list [lindex $values 1]]]
      dict set written [list output $pin {*}$kind] 1
    }
  }
  lappend late $line
  lappend early $early_line
  if {$group eq "pin" && $pin in $names && [regexp {^(\s*)direction\s*:\s*input;} $line -> indent]} {
    set limit_line [format {%smax_transition : %.1f;} $indent [expr {$edge_limit * 1e12}]]
    lappend late $limit_line
    lappend early $limit_line
  }
}
foreach key [dict keys $margins] {
  if {![dict exists $written $key]} {
    view_error "the model has no [lrange $key 1 end] check on [lindex $key 0]"
  }
}
foreach key [dict keys $tree] {
  if {![dict exists $written [list tree {*}$key]]} {
    # A latency that the model has no arc for is only allowed where the
    # model writes none: a negative-unate edge that no register sees.
    lassign $key clock from end side
    if {$from eq $end} {
      view_error "the model has no $side tree arc of $clock from $from to $end"
    }
  }
}
foreach key [dict keys $measured] {
  lassign $key name clock edge rise_fall side
  if {$clock ne "slew" && ![dict exists $written [list output $name $clock $edge $rise_fall]]} {
    view_error "the model has no arc to $name from $clock $edge ($rise_fall), which is timed"
  }
}

set handle [open $view w]
puts -nonewline $handle [join $late \n]
close $handle
set handle [open [file rootname $view]_early.lib w]
puts -nonewline $handle [join $early \n]
close $handle
file delete $view.model
puts "write_views: $corner view with [dict size $margins] input checks at\
  [format %.0f [expr {$edge_limit * 1e12}]] ps and an ideal edge, and its early twin"

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$design.lef
}

