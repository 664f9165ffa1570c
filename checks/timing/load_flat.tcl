set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)

# cell libraries first, since the first file sets the time unit
foreach flavour {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*]] 0]
  }
}
set srams {fakeram_256x128 fakeregfile_64x64}
foreach sram $srams {
  read_liberty $platform/lib/NLDM/$sram.lib
}

# every level as its own netlist, the partitions under their instances
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design d2d_top
read_sdc $::env(SDC)

# the SRAM views are typical only
foreach sram $srams {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$sram]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$sram]
}

# parasitics: instance and file pairs, "-" for the top itself
foreach {instance spef} $::env(SPEF_FILES) {
  if {$instance eq "-"} {
    read_spef $spef
  } else {
    read_spef -path $instance $spef
  }
}
if {$::env(CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}
