module order_tx_path (
  input  logic         tx_clk,
  input  logic         tx_rst,
  input  logic [47:0]  dst_mac,
  input  logic [47:0]  src_mac,
  input  logic [31:0]  src_ip,
  input  logic [31:0]  dst_ip,
  input  logic [15:0]  src_port,
  input  logic [15:0]  dst_port,
  input  logic [15:0]  ip_checksum,

  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         order_valid,
  output logic         order_ready,
  input  logic [255:0] order_payload,
  output logic         order_in_reset,

  output logic         tx_valid,
  output logic         tx_ctl_fall,
  output logic [7:0]   tx_data,
  output logic         frame_sent
);

  // order store
  // The payload waits in a store beside the order queue, which carries no data, so the
  // queue's read decision loads a handful of bits instead of 256. The store has 32 entries
  // for the 16 orders in the queue and the one at its output.
  logic         queued_valid, queued_ready, queue_in_reset;
  logic [255:0] queued_payload;
  logic [255:0] store [32];
  logic [4:0]   write_slot, read_slot;

  // The entry at write_slot holds no queued order until the queue accepts one, so it is
  // written on every edge and the store needs no write enable.
  always_ff @(posedge core_clk)
    store[write_slot] <= order_payload;

  // both slot counters restart with the queue
  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) write_slot <= '0;
    else if (order_in_reset) write_slot <= '0;
    else if (order_valid && order_ready) write_slot <= write_slot + 5'd1;

  async_fifo #(.WIDTH(1), .DEPTH_LOG2(4)) order_queue (
    .wr_clk(core_clk), .wr_rst(core_rst),
    .wr_valid(order_valid), .wr_ready(order_ready), .wr_data(1'b0),
    .rd_clk(tx_clk), .rd_rst(tx_rst),
    .rd_valid(queued_valid), .rd_ready(queued_ready), .rd_data(),
    .wr_in_reset(order_in_reset), .rd_in_reset(queue_in_reset)
  );

  always_ff @(posedge tx_clk or posedge tx_rst)
    if (tx_rst) read_slot <= '0;
    else if (queue_in_reset) read_slot <= '0;
    else if (queued_valid && queued_ready) read_slot <= read_slot + 5'd1;

  // The entry of the next order is read into a register on every edge, so it needs no
  // enable either. It has settled long before the queue shows the order, because the
  // write pointer takes two edges to cross, and the builder takes one order per frame.
  always_ff @(posedge tx_clk)
    queued_payload <= store[read_slot];

  logic       out_valid, out_start, out_last;
  logic [7:0] out_data;

  order_tx builder (
    .clk(tx_clk), .rst(tx_rst),
    .order_valid(queued_valid), .order_ready(queued_ready), .order_payload(queued_payload),
    .dst_mac(dst_mac), .src_mac(src_mac), .src_ip(src_ip), .dst_ip(dst_ip),
    .src_port(src_port), .dst_port(dst_port), .ip_checksum(ip_checksum),
    .out_valid(out_valid), .out_start(out_start), .out_data(out_data), .out_last(out_last),
    .frame_sent(frame_sent)
  );

  mac_tx mac (
    .clk(tx_clk), .rst(tx_rst),
    .in_valid(out_valid), .in_start(out_start), .in_data(out_data), .in_last(out_last),
    .tx_valid(tx_valid), .tx_ctl_fall(tx_ctl_fall), .tx_data(tx_data)
  );

endmodule
