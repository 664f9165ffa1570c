lassign $argv config
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set flow_dir [file dirname $config]
source $config
foreach name {die_width die_height core_margin macro_row_halo signal_layers pin_layers_horizontal
              pin_layers_vertical scan_chain_count} {
  if {![info exists $name]} {
    puts stderr "$config sets no $name"
    exit 1
  }
  puts "$name [set $name]"
}
