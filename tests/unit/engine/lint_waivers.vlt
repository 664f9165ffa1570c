`verilator_config
// bits that the interface declares ignored or overwritten
lint_off -rule UNUSEDSIGNAL -file "*rtl/engine/d2d_engine.sv" -match "*clu_in_tlast*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/engine/d2d_engine_inject.sv" -match "*clu_in_tdata*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/engine/d2d_engine_rx_check.sv" -match "*checked_flit*"
// scan inputs are connected when the chains are stitched
lint_off -rule UNUSEDSIGNAL -file "*rtl/engine/d2d_engine.sv" -match "*scan_mode*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/engine/d2d_engine.sv" -match "*scan_in*"
// the ack scheduler selects its flit by the one-hot grant
lint_off -rule PINCONNECTEMPTY -file "*rtl/engine/d2d_engine_ack_gen.sv" -match "*grant_index*"
// the pick selects its queue by the one-hot grant
lint_off -rule PINCONNECTEMPTY -file "*rtl/engine/d2d_engine_inject.sv" -match "*grant_index*"
// the cluster output valid is registered from the fifo's count
lint_off -rule PINCONNECTEMPTY -file "*rtl/engine/d2d_engine.sv" -match "*head_valid*"
