module sdram_idle_io (
  input  logic        clk,
  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [1:0]  sdram_dqm,
  inout  wire  [15:0] sdram_dq
);

  // clock forwarded in phase, the device deselected, the data bus released
  ODDRX1F clock_out (.SCLK(clk), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(sdram_clk));

  assign sdram_cke = 1'b0;
  assign sdram_cs_n = 1'b1;
  assign sdram_ras_n = 1'b1;
  assign sdram_cas_n = 1'b1;
  assign sdram_we_n = 1'b1;
  assign sdram_ba = '0;
  assign sdram_a = '0;
  assign sdram_dqm = '1;

  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : data_pads
    /* verilator lint_off PINCONNECTEMPTY */
    BB pad (.I(1'b0), .T(1'b1), .O(), .B(sdram_dq[bit_index]));
    /* verilator lint_on PINCONNECTEMPTY */
  end

endmodule
