# ============================================================================
# hold_wires_bad.tcl : bad case of the held-net check of hold_wires.tcl
# ============================================================================

# A routed database goes through hold_wires and release_wires with no route
# between them, and one held net is written back with its first routing
# statement left out. check_held must find that net, and only that one;
# the script fails otherwise. make top-ovfl-hold-bad runs it.

read_db $::env(ECO_ODB)
source $::env(ECO_HOLD_WIRES)
set block [ord::get_db_block]
set held {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    lappend held $net
  }
}
set folder $::env(ECO_BAD_DIR)
hold_wires $held $folder/hold.def
foreach net $held {
  odb::dbWire_destroy [$net getWire]
}
release_wires $held
set victim [lindex $held [expr {[llength $held] / 2}]]
odb::dbWire_destroy [$victim getWire]
hold_encode $victim [lrange [dict get $hold_routes [hold_unescape [$victim getName]]] 1 end]
set changed [check_held $held $folder/held.def]
if {$changed != 1} {
  utl::error FLW 1052 "hold_wires bad case: $changed nets found changed, 1 expected ([$victim getName])"
}
utl::info FLW 1053 "hold_wires bad case: the check found [$victim getName], the one net changed"
