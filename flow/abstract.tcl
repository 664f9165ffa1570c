source [file join [file dirname [info script]] setup.tcl]

set view_corner $::env(ABSTRACT_CORNER)
set kit_corner [dict get {slow SS typical TT fast FF} $view_corner]
set abstract_dir $layout_dir/abstract
file mkdir $abstract_dir

set stage $::env(ABSTRACT_STAGE)
read_libraries $kit_corner
read_db $layout_dir/$stage.odb
set ::clock_tree_built [expr {$stage ne "place"}]

# view constraints
# write_timing_model counts the clock port's driving cell into every arc, so the
# views are timed from a copy of the constraints without set_driving_cell.
set in [open $::env(LAYOUT_SDC)]
set text [read $in]
close $in
regsub -all {\\\n} $text " " text
set view_sdc $abstract_dir/${level}_${view_corner}.sdc
set out [open $view_sdc w]
foreach line [split $text "\n"] {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $out $line
  }
}
close $out
read_sdc $view_sdc
source $platform_dir/setRC.tcl
if {$stage in {droute final}} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $abstract_dir/${level}_$view_corner.spef
  read_spef $abstract_dir/${level}_$view_corner.spef
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ${level}_$view_corner $abstract_dir/${level}_$view_corner.lib

# the mean clock arrival at the level's registers, from its clock port, in ps; the top
# holds each partition's clock pin back until this mean meets the top's own registers
if {$stage ne "place"} {
  set mean [mean_clock_arrival clk_core]
  if {$mean <= 0} {
    error "no clock arrival at the registers of $level"
  }
  set out [open $abstract_dir/${level}_$view_corner.clock w]
  puts $out "# written by flow/abstract.tcl: mean clk_core arrival at the registers, ps"
  puts $out [format "%.1f" $mean]
  close $out
}
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $abstract_dir/$level.lef
}
