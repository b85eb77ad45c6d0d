rtl/common/tenorite_pkg.sv
rtl/arb/arbiter.sv
tb/unit/arb/tb_arbiter.sv
