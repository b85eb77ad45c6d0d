module book_tdp_ram #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 2048,
  localparam int ADDR = $clog2(DEPTH)
) (
  input  logic             clk,

  input  logic             a_write,
  input  logic [ADDR-1:0]  a_addr,
  input  logic [WIDTH-1:0] a_wdata,
  output logic [WIDTH-1:0] a_rdata,

  input  logic             b_write,
  input  logic [ADDR-1:0]  b_addr,
  input  logic [WIDTH-1:0] b_wdata,
  output logic [WIDTH-1:0] b_rdata
);

  // users never read and write one word in the same cycle, so collisions are
  // declared undefined and yosys maps to DP16KD without bypass logic
  (* no_rw_check *)
  logic [WIDTH-1:0] memory [DEPTH];

  always_ff @(posedge clk) begin
    if (a_write)
      memory[a_addr] <= a_wdata;
    a_rdata <= memory[a_addr];
  end

  always_ff @(posedge clk) begin
    if (b_write)
      memory[b_addr] <= b_wdata;
    b_rdata <= memory[b_addr];
  end

endmodule
