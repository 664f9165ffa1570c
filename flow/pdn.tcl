source [file join [file dirname [info script]] setup.tcl]

load_stage floorplan

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layers
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach strap $core_straps {
  lassign $strap layer width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch \
    -offset $offset
}
# a level may add single straps near a core edge, where the straps' pitch leaves a
# long stretch of rail that reaches its upper layers only through the lower straps
if {[info exists edge_straps]} {
  foreach strap $edge_straps {
    lassign $strap layer width spacing offset
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing \
      -pitch [expr {$offset + 1.0}] -offset $offset -number_of_straps 1
  }
}
foreach connect $core_connects {
  add_pdn_connect -grid core {*}$connect
}

# macro grids
foreach grid $macro_grids {
  define_pdn_grid -name [dict get $grid name] -voltage_domains CORE -macro \
    -cells [dict get $grid cells] -halo [dict get $grid halo] -grid_over_boundary
  foreach strap [dict get $grid straps] {
    lassign $strap layer width spacing pitch offset
    add_pdn_stripe -grid [dict get $grid name] -layer $layer -width $width -spacing $spacing \
      -pitch $pitch -offset $offset
  }
  foreach connect [dict get $grid connects] {
    add_pdn_connect -grid [dict get $grid name] {*}$connect
  }
}

pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage pdn
