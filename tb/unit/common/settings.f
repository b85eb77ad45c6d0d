rtl/common/reset_sync.sv
rtl/common/crossing_reset_side.sv
rtl/common/crossing_reset.sv
rtl/common/handshake_sync.sv
rtl/common/config_sync.sv
rtl/core/regbus.sv
rtl/mac/ip_header_checksum.sv
tb/unit/common/tb_settings.sv
