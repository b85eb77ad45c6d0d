module ip_header_checksum (
  input  logic        clk,
  input  logic [31:0] src_ip,
  input  logic [31:0] dst_ip,
  output logic [15:0] checksum
);

  // 0x0C54D is the sum of the fixed words of an order's IPv4 header
  logic [16:0] source_sum, destination_sum;
  logic [18:0] header_sum;
  logic [16:0] folded;

  always_ff @(posedge clk) begin
    source_sum <= src_ip[31:16] + src_ip[15:0];
    destination_sum <= dst_ip[31:16] + dst_ip[15:0];
    header_sum <= 19'(source_sum) + 19'(destination_sum) + 19'h0_C54D;
    folded <= 17'(header_sum[15:0]) + 17'(header_sum[18:16]);
    checksum <= ~(folded[15:0] + folded[16]);
  end

endmodule
