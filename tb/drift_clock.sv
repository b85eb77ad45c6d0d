`timescale 1ns / 1ps

module drift_clock #(
  parameter real PERIOD_NS = 10.0,
  parameter real PPM = 0.0,
  parameter real WANDER_PPM = 0.0,
  parameter real WANDER_US = 50.0,
  parameter real PHASE_NS = 0.0
) (
  output logic clk
);

  real edge_time;
  real half;

  // the ideal edge time is kept in real nanoseconds and each delay is rounded
  // separately, so sub-picosecond offsets still accumulate into drift
  initial begin
    clk = 1'b0;
    edge_time = PHASE_NS;
    forever begin
      half = 0.5 * PERIOD_NS * (1.0 + 1.0e-6 * (PPM + WANDER_PPM * $sin(6.283185307 * edge_time / (WANDER_US * 1000.0))));
      edge_time = edge_time + half;
      #(edge_time - $realtime);
      clk = ~clk;
    end
  end

endmodule
