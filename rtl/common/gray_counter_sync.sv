module gray_counter_sync #(
  parameter int WIDTH = 32
) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic [WIDTH-1:0] src_count,

  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic [WIDTH-1:0] dst_count
);

  // src_count must step by at most one per src_clk cycle
  logic [WIDTH-1:0] src_gray;

  always_ff @(posedge src_clk or posedge src_rst)
    if (src_rst)
      src_gray <= '0;
    else
      src_gray <= src_count ^ (src_count >> 1);

  (* async_reg = "true" *) logic [WIDTH-1:0] gray_meta, gray_sync;
  logic [WIDTH-1:0] binary;

  always_ff @(posedge dst_clk or posedge dst_rst)
    if (dst_rst) begin
      gray_meta <= '0;
      gray_sync <= '0;
    end else begin
      gray_meta <= src_gray;
      gray_sync <= gray_meta;
    end

  always_comb
    for (int i = 0; i < WIDTH; i++)
      binary[i] = ^(gray_sync >> i);

  always_ff @(posedge dst_clk or posedge dst_rst)
    if (dst_rst)
      dst_count <= '0;
    else
      dst_count <= binary;

endmodule
