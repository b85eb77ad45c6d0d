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
  input  logic [15:0]  ip_checksum,

  output logic         out_valid,
  input  logic         out_start,
  output logic [7:0]   out_data,
  output logic         out_last,
  output logic         frame_sent
);

  localparam int FRAME_BYTES = 74;
  localparam logic [15:0] IP_LENGTH = 16'd60;
  localparam logic [15:0] UDP_LENGTH = 16'd40;

  localparam int GROUPS = 8;
  localparam int GROUP_BYTES = (FRAME_BYTES + GROUPS - 1) / GROUPS;

  logic [8*FRAME_BYTES-1:0] frame_template;
  wire  [8*FRAME_BYTES-1:0] shift;
  logic [6:0] remaining;

  assign frame_template = {
    dst_mac, src_mac, 16'h0800,
    8'h45, 8'h00, IP_LENGTH, 16'h0000, 16'h4000, 8'd64, 8'd17, ip_checksum, src_ip, dst_ip,
    src_port, dst_port, UDP_LENGTH, 16'h0000,
    order_payload
  };

  // load and shift out
  // the MAC takes a byte in every cycle from the one after out_start to the last, so the
  // shift enables come from registers here rather than from the MAC state. every group of
  // bytes has its own copies of out_valid and the sending flag, each fed back from itself
  // so that Yosys keeps them apart. all bytes are reloaded in every idle cycle, which takes
  // the load strobe out of the wide enable. a group copy is set from its own flag rather
  // than from the shared load, which equals it, so the queue's valid reaches each copy
  // through one gate.
  logic load, sending;
  logic [GROUPS-1:0] group_valid, group_sending;

  assign order_ready = !out_valid;
  assign load = order_valid && order_ready;
  assign out_data = shift[8*FRAME_BYTES-1 -: 8];

  for (genvar b = 0; b < FRAME_BYTES; b++) begin : frame_byte
    localparam int GROUP = b / GROUP_BYTES;
    localparam int LOW = 8 * (FRAME_BYTES - 1 - b);
    logic [7:0] value, next_byte;

    assign shift[LOW +: 8] = value;

    if (b == FRAME_BYTES - 1) begin : tail
      assign next_byte = 8'h00;
    end else begin : inner
      assign next_byte = shift[LOW - 1 -: 8];
    end

    always_ff @(posedge clk)
      if (!group_valid[GROUP])
        value <= frame_template[LOW +: 8];
      else if (group_sending[GROUP])
        value <= next_byte;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      group_valid <= '0;
      group_sending <= '0;
    end else
      for (int g = 0; g < GROUPS; g++) begin
        group_sending[g] <= out_start || (group_valid[g] && group_sending[g] && !out_last);
        if (order_valid && !group_valid[g])
          group_valid[g] <= 1'b1;
        else if (group_valid[g] && group_sending[g] && out_last)
          group_valid[g] <= 1'b0;
      end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
      sending <= 1'b0;
      remaining <= '0;
      frame_sent <= 1'b0;
    end else begin
      frame_sent <= 1'b0;
      sending <= out_start || (out_valid && sending && !out_last);
      if (load) begin
        out_valid <= 1'b1;
        out_last <= FRAME_BYTES == 1;
        remaining <= 7'(FRAME_BYTES);
      end else if (out_valid && sending) begin
        out_last <= remaining == 7'd2;
        remaining <= remaining - 1'b1;
        if (remaining == 7'd1) begin
          out_valid <= 1'b0;
          frame_sent <= 1'b1;
        end
      end
    end

endmodule
