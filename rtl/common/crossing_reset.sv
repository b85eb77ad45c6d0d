module crossing_reset #(
  parameter int HOLD_CYCLES = 8
) (
  input  logic a_clk,
  input  logic a_rst,
  input  logic b_clk,
  input  logic b_rst,
  output logic a_hold,
  output logic a_enable,
  output logic b_hold,
  output logic b_enable
);

  logic a_holding, b_holding;

  crossing_reset_side #(.HOLD_CYCLES(HOLD_CYCLES)) side_a (
    .clk(a_clk), .rst(a_rst), .far_rst(b_rst), .far_hold(b_holding),
    .hold(a_hold), .holding(a_holding), .enable(a_enable)
  );

  crossing_reset_side #(.HOLD_CYCLES(HOLD_CYCLES)) side_b (
    .clk(b_clk), .rst(b_rst), .far_rst(a_rst), .far_hold(a_holding),
    .hold(b_hold), .holding(b_holding), .enable(b_enable)
  );

endmodule
