rtl/dl_pkg.sv
rtl/dl_rx_pkg.sv
rtl/dl_tx_pkg.sv
rtl/dl_sync.sv
rtl/dl_reset_sync.sv
rtl/dl_clock_gate.sv
rtl/dl_sram_128x64.sv
rtl/dl_stats.sv
rtl/dl_regs.sv
rtl/dl_pass_through.sv
rtl/dl_rx_front.sv
rtl/dl_rx_framing.sv
rtl/dl_rx_control.sv
rtl/dl_rx_crc_lanes.sv
rtl/dl_rx_crc.sv
rtl/dl_rx_plan.sv
rtl/dl_rx_decide.sv
rtl/dl_rx_packer.sv
rtl/dl_rx_deframer.sv
rtl/dl_rx_buffer.sv
rtl/dl_rx_deliver.sv
rtl/dl_tx_intake.sv
rtl/dl_tx_replay.sv
rtl/dl_tx_crc.sv
rtl/dl_tx_layout.sv
rtl/dl_tx_place.sv
rtl/dl_tx_output.sv
rtl/dl_tx_framer.sv
rtl/dl_ack_credit.sv
rtl/winkle_dl.sv
