# Synthesis and simulation order
rtl/common/dedop_pkg.sv
rtl/common/sync_bits.sv
rtl/common/reset_sync.sv
rtl/common/async_fifo.sv
rtl/common/toggle_xfer.sv
rtl/common/mask_pages.sv
rtl/common/stream_stage.sv
rtl/top/clock_gen.sv
rtl/top/reset_ctrl.sv
rtl/top/clock_monitor.sv
rtl/top/status_push.sv
rtl/top/record_closer.sv
rtl/link/link_lane.sv
rtl/link/link_frame.sv
rtl/link/link_rx_core.sv
rtl/link/link_rx.sv
rtl/sdram/sdram_timer.sv
rtl/sdram/sdram_ctrl.sv
rtl/sdram/sdram_phy.sv
rtl/sdram/sdram_relay.sv
rtl/sdram/sdram_sender.sv
rtl/sdram/sdram_port.sv
rtl/sdram/sdram_channel.sv
rtl/block/tile_gain.sv
rtl/block/normalizer.sv
rtl/block/block_writer.sv
rtl/block/mask_store.sv
rtl/block/buffer_manager.sv
rtl/block/tile_reader.sv
rtl/core/tile_buffer.sv
rtl/core/shear_reader.sv
rtl/core/taylor_engine.sv
rtl/core/hit_finder.sv
rtl/core/chain_matcher.sv
rtl/core/search_core.sv
rtl/eth/eth_pkg.sv
rtl/eth/rgmii_tx.sv
rtl/eth/eth_tx.sv
rtl/eth/record_packer.sv
rtl/eth/rgmii_rx.sv
rtl/eth/frame_parser.sv
rtl/eth/reg_bank.sv
rtl/eth/mdio_master.sv
rtl/eth/flash_updater.sv
rtl/eth/eth_top.sv
rtl/top/dedop_top.sv
