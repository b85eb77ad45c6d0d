rtl/common/reset_sync.sv
rtl/common/crossing_reset_side.sv
rtl/common/crossing_reset.sv
rtl/common/async_fifo.sv
tb/unit/common/tb_async_fifo.sv
