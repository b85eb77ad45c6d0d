module clock_watchdog #(
  parameter int LOST_CYCLES = 64,
  parameter int RETURN_CYCLES = 1024
) (
  input  logic watched_clk,
  input  logic clk,
  input  logic rst,
  output logic clock_lost
);

  // watched-side divider
  // it has no reset because its own domain is held in reset while the clock is lost.
  // dividing by 16 keeps the sampled toggle far below the core clock rate.
  logic [3:0] divider;

  initial divider = 4'd0;

  always_ff @(posedge watched_clk)
    divider <= divider + 1'b1;

  logic toggle_sync, toggle_last, toggle_edge;

  sync_bits #(.WIDTH(1), .STAGES(2)) toggle_synchronizer (
    .clk(clk), .rst(rst), .d(divider[3]), .q(toggle_sync)
  );

  always_ff @(posedge clk or posedge rst)
    if (rst)
      toggle_last <= 1'b0;
    else
      toggle_last <= toggle_sync;

  assign toggle_edge = toggle_sync ^ toggle_last;

  // missing and returning clock
  logic [$clog2(LOST_CYCLES+1)-1:0] quiet_count;
  logic [$clog2(RETURN_CYCLES+1)-1:0] present_count;
  logic missing;

  assign missing = quiet_count == LOST_CYCLES[$bits(quiet_count)-1:0];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      quiet_count <= '0;
      present_count <= '0;
      clock_lost <= 1'b0;
    end else begin
      if (toggle_edge)
        quiet_count <= '0;
      else if (!missing)
        quiet_count <= quiet_count + 1'b1;

      if (missing) begin
        clock_lost <= 1'b1;
        present_count <= '0;
      end else if (clock_lost) begin
        if (present_count == RETURN_CYCLES[$bits(present_count)-1:0] - 1'b1)
          clock_lost <= 1'b0;
        present_count <= present_count + 1'b1;
      end
    end

endmodule
