rtl/common/tenorite_pkg.sv
rtl/common/reset_sync.sv
rtl/common/sync_bits.sv
rtl/common/crossing_reset_side.sv
rtl/common/crossing_reset.sv
rtl/common/async_fifo.sv
rtl/common/gray_counter_sync.sv
rtl/common/handshake_sync.sv
rtl/common/config_sync.sv
rtl/common/counter_bank.sv
rtl/common/register_slice.sv
rtl/common/slice_mirror.sv
rtl/common/skid_buffer.sv
rtl/common/clock_watchdog.sv
rtl/mac/crc32_byte.sv
rtl/mac/rgmii_rx.sv
rtl/mac/rgmii_tx.sv
rtl/mac/mac_rx.sv
rtl/mac/mac_tx.sv
rtl/mac/feed_decoder.sv
rtl/mac/feed_fifo.sv
rtl/mac/feed_rx_path.sv
rtl/mac/feed_port.sv
rtl/mac/ip_header_checksum.sv
rtl/mac/order_tx.sv
rtl/mac/order_tx_path.sv
rtl/mac/order_port.sv
rtl/arb/arbiter.sv
rtl/book/book_tdp_ram.sv
rtl/book/book_sdp_ram.sv
rtl/book/book.sv
rtl/book/scheduler.sv
rtl/book/order_builder.sv
rtl/feature/feature_engine.sv
rtl/score/score_ram.sv
rtl/score/binning.sv
rtl/score/node_lane.sv
rtl/score/leaf_adder.sv
rtl/score/scorer.sv
rtl/core/regbus.sv
rtl/core/model_loader.sv
rtl/core/tenorite_core.sv
rtl/host/usb_bridge.sv
rtl/host/host_master.sv
rtl/host/sdram_io.sv
rtl/host/sdram_ctrl.sv
rtl/host/journal_dma.sv
rtl/top/clock_gen.sv
rtl/top/reset_ctrl.sv
rtl/top/usb_io.sv
rtl/top/tenorite_top.sv
