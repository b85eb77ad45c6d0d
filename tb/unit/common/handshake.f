rtl/common/reset_sync.sv
rtl/common/sync_bits.sv
rtl/common/crossing_reset_side.sv
rtl/common/crossing_reset.sv
rtl/common/handshake_sync.sv
rtl/common/config_sync.sv
rtl/common/counter_bank.sv
rtl/common/clock_watchdog.sv
tb/unit/common/tb_handshake.sv
