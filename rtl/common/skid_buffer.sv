module skid_buffer #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             flush,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // two entries, so a transfer can happen every cycle while the ready and the valid
  // both leave from flip-flops. a word offered in a flush cycle is dropped with the
  // rest, which suits a source that is itself in reset while it flushes.
  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             advance;

  assign in_ready = !spare_valid;
  assign advance = out_ready || !out_valid;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (flush) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= spare_valid || in_valid;
      spare_valid <= 1'b0;
    end else if (in_valid) begin
      spare_valid <= 1'b1;
    end

  always_ff @(posedge clk) begin
    if (advance)
      out_data <= spare_valid ? spare_data : in_data;
    if (!spare_valid && !advance)
      spare_data <= in_data;
  end

endmodule
