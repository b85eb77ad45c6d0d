rtl/common/reset_sync.sv
rtl/common/crossing_reset_side.sv
rtl/common/crossing_reset.sv
rtl/common/async_fifo.sv
rtl/mac/crc32_byte.sv
rtl/mac/mac_tx.sv
rtl/mac/ip_header_checksum.sv
rtl/mac/order_tx.sv
rtl/mac/order_tx_path.sv
rtl/mac/rgmii_tx.sv
tb/prims/ecp5_prims.sv
tb/unit/mac/tb_order_tx.sv
