module register_slice #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_taken,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // one entry, so a transfer every second cycle at most. in exchange the ready and the
  // valid both leave from flip-flops and no handshake crosses the slice in one cycle.
  // the full flag is kept three times, so that one copy can sit at each side and one
  // next to an observer of the input transfers (in_taken).
  logic full_in;
  logic full_out;
  logic full_mirror;

  assign in_ready = !full_in;
  assign out_valid = full_out;
  assign in_taken = in_valid && !full_mirror;

  (* keep *) always_ff @(posedge clk or posedge rst)
    if (rst) full_in <= 1'b0;
    else full_in <= full_in ? !out_ready : in_valid;

  (* keep *) always_ff @(posedge clk or posedge rst)
    if (rst) full_out <= 1'b0;
    else full_out <= full_out ? !out_ready : in_valid;

  (* keep *) always_ff @(posedge clk or posedge rst)
    if (rst) full_mirror <= 1'b0;
    else full_mirror <= full_mirror ? !out_ready : in_valid;

  // the data follows the input while the slice is empty, so no input enables it
  always_ff @(posedge clk)
    if (!full_out) out_data <= in_data;

endmodule
