source [file join [file dirname [info script]] setup.tcl]

# timing view of one corner of a routed level, in a session of its own: with several
# corners loaded, a view takes the slow corner's clock-to-output at the fast one too
set view $::env(VIEW)
set view_dir $::env(VIEW_DIR)
set session_dir $view_dir/sessions
file mkdir $session_dir
set database $layout_dir/final.odb
# the parasitics that the final stage extracted from this database; the kit has one set
# of extraction rules, so this one file serves every corner
set spef $view_dir/$level.spef
foreach file [list $database $spef $::env(LAYOUT_SDC)] {
  if {![file exists $file]} {
    error "no $file"
  }
}

set kit_corner [dict get {slow SS typical TT fast FF} $view]
read_libraries $kit_corner
read_db $database
set ::clock_tree_built 1
read_spef $spef

# view constraints
# write_timing_model counts the clock port's driving cell into every arc, so the view
# is timed from a copy of the constraints without set_driving_cell.
set in [open $::env(LAYOUT_SDC)]
set text [read $in]
close $in
regsub -all {\\\n} $text " " text
set view_sdc $session_dir/${level}_$view.sdc
set out [open $view_sdc w]
set dropped 0
foreach line [split $text "\n"] {
  if {[regexp {^\s*set_driving_cell} $line]} {
    incr dropped
  } else {
    puts $out $line
  }
}
close $out
if {$dropped == 0} {
  error "$::env(LAYOUT_SDC) has no set_driving_cell line to leave out; see flow/views.tcl"
}
# the constraints place the port delays at the mean clock arrival, measured on the
# wires read above; their loads are timed only once the wires are read again
read_sdc $view_sdc
read_spef $spef

write_timing_model -library_name ${level}_$view $view_dir/${level}_$view.lib
if {$view eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
}
