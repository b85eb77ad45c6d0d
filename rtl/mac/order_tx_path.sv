module order_tx_path (
  input  logic         tx_clk,
  input  logic         tx_rst,
  input  logic [47:0]  dst_mac,
  input  logic [47:0]  src_mac,
  input  logic [31:0]  src_ip,
  input  logic [31:0]  dst_ip,
  input  logic [15:0]  src_port,
  input  logic [15:0]  dst_port,

  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         order_valid,
  output logic         order_ready,
  input  logic [255:0] order_payload,
  output logic         order_in_reset,

  output logic         tx_valid,
  output logic         tx_error,
  output logic [7:0]   tx_data,
  output logic         frame_sent
);

  logic         queued_valid, queued_ready;
  logic [255:0] queued_payload;

  async_fifo #(.WIDTH(256), .DEPTH_LOG2(4)) order_queue (
    .wr_clk(core_clk), .wr_rst(core_rst),
    .wr_valid(order_valid), .wr_ready(order_ready), .wr_data(order_payload),
    .rd_clk(tx_clk), .rd_rst(tx_rst),
    .rd_valid(queued_valid), .rd_ready(queued_ready), .rd_data(queued_payload),
    .wr_in_reset(order_in_reset), .rd_in_reset()
  );

  logic       out_valid, out_start, out_last;
  logic [7:0] out_data;

  order_tx builder (
    .clk(tx_clk), .rst(tx_rst),
    .order_valid(queued_valid), .order_ready(queued_ready), .order_payload(queued_payload),
    .dst_mac(dst_mac), .src_mac(src_mac), .src_ip(src_ip), .dst_ip(dst_ip),
    .src_port(src_port), .dst_port(dst_port),
    .out_valid(out_valid), .out_start(out_start), .out_data(out_data), .out_last(out_last),
    .frame_sent(frame_sent)
  );

  mac_tx mac (
    .clk(tx_clk), .rst(tx_rst),
    .in_valid(out_valid), .in_start(out_start), .in_data(out_data), .in_last(out_last),
    .tx_valid(tx_valid), .tx_error(tx_error), .tx_data(tx_data)
  );

endmodule
