# ============================================================================
# eco_apply.tcl : Vt swaps applied to the routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl

# A database that the sizing path of eco.tcl routed is already in ECO_OUT,
# since the stage removes it first. It is checked against the swaps file
# and kept.
set checked [file exists $::env(ECO_OUT)]
read_db [expr {$checked ? $::env(ECO_OUT) : $::env(ECO_ODB)}]
set block [ord::get_db_block]
set db [ord::get_db]

# Apply each swap
set count 0
set handle [open $::env(ECO_SWAPS)]
foreach line [split [read $handle] \n] {
  if {[string trim $line] eq ""} continue
  # Names carry escaped brackets, so the line is split and not parsed as a list.
  lassign [split [string trim $line] " "] name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    utl::error FLW 978 "eco_apply: no instance or master for '$line'"
  }
  if {$checked} {
    if {[$inst getMaster] ne $master} {
      utl::error FLW 989 "eco_apply: $name is not $master_name in the sized database"
    }
    incr count
    continue
  }
  if {[[$inst getMaster] getWidth] != [$master getWidth]} {
    utl::error FLW 979 "eco_apply: $master_name does not fit $name"
  }
  if {![$inst swapMaster $master]} {
    utl::error FLW 980 "eco_apply: swapMaster failed on $name"
  }
  incr count
}
close $handle

if {![design_is_routed]} {
  utl::error FLW 961 "eco_apply: the design has unrouted nets"
}
if {$checked} {
  utl::info FLW 990 "eco_apply: $count cells of the sized database checked, database kept"
  exit
}
utl::info FLW 981 "eco_apply: $count Vt swaps applied, wires kept"
write_db $::env(ECO_OUT)
