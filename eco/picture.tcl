# ============================================================================
# picture.tcl : picture of the OVFL ECO's cells on the top
# ============================================================================

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]

# ECO cells, highlighted
set names {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match ovfl_* $name] || [string match {u_control.overflow_flags*} $name]} {
    lappend names $name
  }
}
if {[llength $names] == 0} {
  utl::error FLW 1070 "picture: no ECO cell found in $::env(PICTURE_ODB)"
}
foreach name $names {
  gui::highlight_inst $name 0
}
foreach net [$block getNets] {
  if {[string match ovfl_* [$net getName]]} {
    gui::highlight_net [$net getName] 1
  }
}

# Area: the cells' extent and 4 um around it
set dbu [$block getDbUnitsPerMicron]
set boxes [lmap name $names {[$block findInst $name] getBBox}]
set x1 [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] / double($dbu) - 4}]
set y1 [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] / double($dbu) - 4}]
set x2 [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] / double($dbu) + 4}]
set y2 [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] / double($dbu) + 4}]

# View
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Layers/M8" visible false
gui::set_display_controls "Layers/M9" visible false
gui::set_display_controls "Layers/V7" visible false
gui::set_display_controls "Layers/V8" visible false
gui::set_display_controls "Nets/Signal" visible true
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/Fill cell" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Highlight selected" visible true
save_image -area [list $x1 $y1 $x2 $y2] -resolution 0.04 $::env(PICTURE_FILE)
utl::info FLW 1071 [format "picture: %d ECO cells highlighted in (%.1f %.1f) to (%.1f %.1f) um" [llength $names] $x1 $y1 $x2 $y2]
