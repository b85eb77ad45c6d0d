module rgmii_tx (
  input  logic       tx_clk,
  input  logic       tx_clk90,
  input  logic       tx_valid,
  input  logic       tx_ctl_fall,
  input  logic [7:0] tx_data,
  output logic [3:0] rgmii_txd,
  output logic       rgmii_tx_ctl,
  output logic       rgmii_txc
);

  logic [7:0] data_q;
  logic enable_q, ctl_fall_q;

  always_ff @(posedge tx_clk) begin
    data_q <= tx_data;
    enable_q <= tx_valid;
    ctl_fall_q <= tx_ctl_fall;
  end

  // output DDR registers, low nibble on the rising edge
  for (genvar i = 0; i < 4; i++) begin : data_ddr
    ODDRX1F data_oddr (
      .SCLK(tx_clk), .RST(1'b0), .D0(data_q[i]), .D1(data_q[i+4]), .Q(rgmii_txd[i])
    );
  end

  ODDRX1F ctl_oddr (
    .SCLK(tx_clk), .RST(1'b0), .D0(enable_q), .D1(ctl_fall_q), .Q(rgmii_tx_ctl)
  );

  // forwarded clock, a quarter cycle late so that the edges sit in the middle of the data
  ODDRX1F clock_oddr (
    .SCLK(tx_clk90), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(rgmii_txc)
  );

endmodule
