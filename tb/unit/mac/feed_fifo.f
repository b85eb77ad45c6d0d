rtl/common/reset_sync.sv
rtl/common/crossing_reset_side.sv
rtl/common/crossing_reset.sv
rtl/mac/feed_fifo.sv
tb/unit/mac/tb_feed_fifo.sv
