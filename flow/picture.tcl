source [file join [file dirname [info script]] setup.tcl]

set stage place
if {[info exists ::env(PICTURE_STAGE)]} {
  set stage $::env(PICTURE_STAGE)
}
read_layout_views
read_def $layout_dir/$stage.def

# cells and macros, without the supply straps and macro pin shapes over them
save_image -resolution $picture_resolution -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {Misc/Instances/Pins false} $::env(PICTURE)
