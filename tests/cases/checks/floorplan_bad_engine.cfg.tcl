# settings that break the plan: signal routing up to M7, pins on M7, four chains
set die_width 40.0
set die_height 30.0
set core_margin {1.08 1.08}
set macro_row_halo {1.08 1.08}
set signal_layers M2-M7
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set scan_chain_count 4
