# static IR drop of the top's grid, with each partition's current drawn evenly along its
# supply pins
#
# checks/ir/top_ir.py writes the inputs into IR_WORK: the bump feed points of each supply
# net (VDD.src, VSS.src) and the power of each partition copy (partitions.tcl). The
# top's own cells are priced at the typical corner with the activity of IR_SAIF and the
# parasitics that the flow extracted. The grid analysis draws a hardened partition's
# current from its pin shapes, spread evenly along them (M6 straps across the whole
# partition), and writes the voltage at each cell's supply pin.
source flow/setup.tcl
set work $::env(IR_WORK)
foreach file [list $layout_dir/final.odb $layout_dir/final.spef $::env(IR_SAIF) \
    $work/VDD.src $work/VSS.src $work/partitions.tcl] {
  if {![file exists $file]} {
    error "no $file"
  }
}

read_libraries TT
read_db $layout_dir/final.odb
set ::clock_tree_built 1
read_constraints
read_spef $layout_dir/final.spef
# the platform gives M8 and M9 no resistance; these are its extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

read_saif -scope $::env(IR_SCOPE) $::env(IR_SAIF)
report_activity_annotation
source $work/partitions.tcl
report_power -digits 6

foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $work/$net.src -error_file $work/${net}_faults.txt \
    -voltage_file $work/${net}_voltage.csv
}
