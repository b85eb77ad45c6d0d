module score_ram #(
  parameter int WIDTH = 18,
  parameter int ADDR = 10
) (
  input  logic             clk,

  input  logic             a_write,
  input  logic [ADDR-1:0]  a_addr,
  input  logic [WIDTH-1:0] a_wdata,
  output logic [WIDTH-1:0] a_rdata,

  input  logic [ADDR-1:0]  b_addr,
  output logic [WIDTH-1:0] b_rdata
);

  // reads and writes never meet on one address because the loader only writes a
  // drained bank, so the collision check is off to keep bypass logic out
  (* no_rw_check *) logic [WIDTH-1:0] mem [2**ADDR];

  always_ff @(posedge clk) begin
    if (a_write) mem[a_addr] <= a_wdata;
    a_rdata <= mem[a_addr];
  end

  always_ff @(posedge clk) b_rdata <= mem[b_addr];

endmodule
