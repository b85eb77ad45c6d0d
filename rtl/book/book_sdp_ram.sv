module book_sdp_ram #(
  parameter int WIDTH = 72,
  parameter int DEPTH = 512,
  localparam int ADDR = $clog2(DEPTH)
) (
  input  logic             clk,

  input  logic             write,
  input  logic [ADDR-1:0]  write_addr,
  input  logic [WIDTH-1:0] write_data,

  input  logic             read,
  input  logic [ADDR-1:0]  read_addr,
  output logic [WIDTH-1:0] read_data
);

  // users never read a word in the cycle it is written
  (* no_rw_check *)
  logic [WIDTH-1:0] memory [DEPTH];

  always_ff @(posedge clk)
    if (write)
      memory[write_addr] <= write_data;

  always_ff @(posedge clk)
    if (read)
      read_data <= memory[read_addr];

endmodule
