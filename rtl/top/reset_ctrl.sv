module reset_ctrl #(
  parameter int DOMAINS = 7,
  parameter int HOLD = 16
) (
  input  logic               clk_25m,
  input  logic               rst_btn_n,
  input  logic               locked,
  input  logic [DOMAINS-1:0] request,
  output logic [DOMAINS-1:0] reset_async,
  output logic               reset_global
);

  logic [2:0] button_sync;
  logic       power_on;
  /* verilator lint_off PROCASSINIT */
  logic [4:0] power_count = '0;
  /* verilator lint_on PROCASSINIT */

  // power-on hold from configuration, released after 32 oscillator cycles
  always_ff @(posedge clk_25m)
    if (power_count != 5'd31)
      power_count <= power_count + 5'd1;

  assign power_on = power_count != 5'd31;

  always_ff @(posedge clk_25m or negedge rst_btn_n)
    if (!rst_btn_n) button_sync <= '1;
    else button_sync <= {button_sync[1:0], 1'b0};

  // host requests
  logic [DOMAINS-1:0] request_meta, request_sync;
  logic [$clog2(HOLD+1)-1:0] hold_count [DOMAINS];

  always_ff @(posedge clk_25m) begin
    request_meta <= request;
    request_sync <= request_meta;
  end

  always_ff @(posedge clk_25m)
    reset_global <= power_on | button_sync[2] | !locked;

  for (genvar domain = 0; domain < DOMAINS; domain++) begin : stretch
    always_ff @(posedge clk_25m)
      if (button_sync[2]) hold_count[domain] <= '0;
      else if (request_sync[domain]) hold_count[domain] <= HOLD[$bits(hold_count[domain])-1:0];
      else if (hold_count[domain] != '0) hold_count[domain] <= hold_count[domain] - 1'b1;

    // registered so that no combinational glitch reaches an asynchronous reset
    always_ff @(posedge clk_25m)
      reset_async[domain] <= power_on | button_sync[2] | !locked | (hold_count[domain] != '0);
  end

endmodule
