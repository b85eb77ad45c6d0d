rtl/host/usb_bridge.sv
rtl/top/usb_io.sv
tb/prims/ecp5_prims.sv
tb/unit/usb/tb_usb_bridge.sv
