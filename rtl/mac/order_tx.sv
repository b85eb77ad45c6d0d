module order_tx (
  input  logic         clk,
  input  logic         rst,

  input  logic         order_valid,
  output logic         order_ready,
  input  logic [255:0] order_payload,

  input  logic [47:0]  dst_mac,
  input  logic [47:0]  src_mac,
  input  logic [31:0]  src_ip,
  input  logic [31:0]  dst_ip,
  input  logic [15:0]  src_port,
  input  logic [15:0]  dst_port,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [7:0]   out_data,
  output logic         out_last,
  output logic         frame_sent
);

  localparam int FRAME_BYTES = 74;
  localparam logic [15:0] IP_LENGTH = 16'd60;
  localparam logic [15:0] UDP_LENGTH = 16'd40;

  // header checksum
  // the template is quasi-static, so the sum is pipelined over three cycles and is
  // settled long before the host enables orders.
  logic [16:0] source_sum, destination_sum;
  logic [18:0] header_sum;
  logic [15:0] checksum;
  logic [16:0] folded;

  always_ff @(posedge clk) begin
    source_sum <= src_ip[31:16] + src_ip[15:0];
    destination_sum <= dst_ip[31:16] + dst_ip[15:0];
    header_sum <= 19'(source_sum) + 19'(destination_sum) + 19'h0_C54D;
    folded <= 17'(header_sum[15:0]) + 17'(header_sum[18:16]);
    checksum <= ~(folded[15:0] + folded[16]);
  end

  logic [8*FRAME_BYTES-1:0] frame_template, shift;
  logic [6:0] remaining;

  assign frame_template = {
    dst_mac, src_mac, 16'h0800,
    8'h45, 8'h00, IP_LENGTH, 16'h0000, 16'h4000, 8'd64, 8'd17, checksum, src_ip, dst_ip,
    src_port, dst_port, UDP_LENGTH, 16'h0000,
    order_payload
  };

  // load and shift out
  assign order_ready = !out_valid;
  assign out_data = shift[8*FRAME_BYTES-1 -: 8];
  assign out_last = remaining == 7'd1;

  always_ff @(posedge clk)
    if (order_valid && order_ready)
      shift <= frame_template;
    else if (out_valid && out_ready)
      shift <= shift << 8;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      out_valid <= 1'b0;
      remaining <= '0;
      frame_sent <= 1'b0;
    end else begin
      frame_sent <= 1'b0;
      if (order_valid && order_ready) begin
        out_valid <= 1'b1;
        remaining <= 7'(FRAME_BYTES);
      end else if (out_valid && out_ready) begin
        remaining <= remaining - 1'b1;
        if (remaining == 7'd1) begin
          out_valid <= 1'b0;
          frame_sent <= 1'b1;
        end
      end
    end

endmodule
