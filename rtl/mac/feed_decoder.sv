module feed_decoder #(
  parameter int MAX_MESSAGES = 45
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        frame_valid,
  input  logic        frame_valid_copy,
  input  logic        frame_first,
  input  logic [7:0]  frame_data,
  input  logic        frame_end,
  input  logic        frame_good,
  output logic        frame_filtered,

  input  logic [31:0] group_ip,
  input  logic [15:0] udp_port,
  input  logic [23:0] ts,

  output logic        fifo_write,
  output logic        fifo_first,
  output logic [71:0] fifo_data,
  output logic        fifo_commit,
  output logic        fifo_abort,
  output logic [23:0] fifo_ts,

  output logic        count_bad_header
);

  localparam int PAYLOAD = 42;
  localparam int FIRST_MESSAGE = PAYLOAD + 8;

  // frame offset and captured header fields
  logic [10:0] offset;
  logic [15:0] udp_length, session;
  logic [5:0]  message_count;
  logic        filter_fail, header_bad;
  logic [7:0]  previous_byte;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      offset <= '0;
    else if (frame_valid && (frame_first || offset != '1))
      offset <= frame_first ? 11'd1 : offset + 1'b1;

  logic [10:0] position;
  assign position = frame_first ? 11'd0 : offset;

  // the offsets that capture header fields are decoded one byte ahead from the offset
  // register, so that frame_valid and frame_first only meet a registered flag
  function automatic logic offset_next_is(input logic [10:0] target);
    if (frame_valid && (frame_first || offset != '1))
      return frame_first ? target == 11'd1 : offset == target - 1'b1;
    return offset == target;
  endfunction

  logic at_udp_length, at_session, at_count, at_messages;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      at_udp_length <= 1'b0;
      at_session <= 1'b0;
      at_count <= 1'b0;
      at_messages <= 1'b0;
    end else begin
      at_udp_length <= offset_next_is(11'd39);
      at_session <= offset_next_is(11'(PAYLOAD + 3));
      at_count <= offset_next_is(11'(PAYLOAD + 4));
      at_messages <= offset_next_is(11'(FIRST_MESSAGE - 1));
    end

  logic field_byte;
  assign field_byte = frame_valid && !frame_first;

  always_ff @(posedge clk)
    if (frame_valid)
      previous_byte <= frame_data;

  // field checks run two bytes behind on registered copies, to keep the compares off the
  // receive path. the first stage decodes the position into an expected byte and a mask,
  // the second compares. their results are needed at frame end only.
  logic check_valid, check_first;
  logic [10:0] check_position;
  logic [7:0] check_byte;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      check_valid <= 1'b0;
    else
      check_valid <= frame_valid;

  always_ff @(posedge clk) begin
    check_first <= frame_first;
    check_position <= position;
    check_byte <= frame_data;
  end

  // filter against the group and port
  logic [47:0] group_mac;
  logic [7:0] filter_expect, filter_mask;
  logic filter_step;

  assign group_mac = {24'h01_005E, 1'b0, group_ip[22:0]};

  always_comb begin
    filter_step = 1'b1;
    filter_expect = 8'h00;
    filter_mask = 8'hFF;
    case (check_position)
      11'd0:  filter_expect = group_mac[47:40];
      11'd1:  filter_expect = group_mac[39:32];
      11'd2:  filter_expect = group_mac[31:24];
      11'd3:  filter_expect = group_mac[23:16];
      11'd4:  filter_expect = group_mac[15:8];
      11'd5:  filter_expect = group_mac[7:0];
      11'd12: filter_expect = 8'h08;
      11'd13: filter_expect = 8'h00;
      11'd14: filter_expect = 8'h45;
      11'd20: filter_mask = 8'h3F;
      11'd21: filter_expect = 8'h00;
      11'd23: filter_expect = 8'd17;
      11'd30: filter_expect = group_ip[31:24];
      11'd31: filter_expect = group_ip[23:16];
      11'd32: filter_expect = group_ip[15:8];
      11'd33: filter_expect = group_ip[7:0];
      11'd36: filter_expect = udp_port[15:8];
      11'd37: filter_expect = udp_port[7:0];
      default: filter_step = 1'b0;
    endcase
  end

  // packet header
  // the message count is checked from registers, its verdict registered one byte earlier
  logic header_step, count_step, count_high, count_bad;
  logic [7:0] header_expect;
  logic [5:0] count_byte;
  logic [11:0] needed_length;

  assign count_byte = frame_data[5:0];
  assign needed_length = {1'b0, message_count, 5'd0} + 12'd16;

  always_comb begin
    header_step = 1'b0;
    header_expect = 8'h54;
    count_step = 1'b0;
    case (check_position)
      11'(PAYLOAD):     header_step = 1'b1;
      11'(PAYLOAD + 1): begin
        header_step = 1'b1;
        header_expect = 8'h4E;
      end
      11'(PAYLOAD + 5): count_step = 1'b1;
      default: ;
    endcase
  end

  always_ff @(posedge clk)
    count_bad <= count_high || message_count == 6'd0 || message_count > 6'(MAX_MESSAGES)
                 || {4'd0, needed_length} > udp_length;

  logic match_valid, match_first, match_filter, match_header, match_count;
  logic [7:0] match_byte, match_filter_expect, match_filter_mask, match_header_expect;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      match_valid <= 1'b0;
    else
      match_valid <= check_valid;

  always_ff @(posedge clk) begin
    match_first <= check_first;
    match_byte <= check_byte;
    match_filter <= filter_step;
    match_filter_expect <= filter_expect;
    match_filter_mask <= filter_mask;
    match_header <= header_step;
    match_header_expect <= header_expect;
    match_count <= count_step;
  end

  logic filter_miss, header_miss;

  assign filter_miss = match_filter
                       && ((match_byte ^ match_filter_expect) & match_filter_mask) != 8'h00;
  assign header_miss = match_header && match_byte != match_header_expect
                       || match_count && count_bad;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      filter_fail <= 1'b0;
      header_bad <= 1'b0;
    end else if (match_valid) begin
      filter_fail <= (match_first ? 1'b0 : filter_fail) | filter_miss;
      header_bad <= (match_first ? 1'b0 : header_bad) | header_miss;
    end

  always_ff @(posedge clk) begin
    if (field_byte && at_udp_length)
      udp_length <= {previous_byte, frame_data};
    if (field_byte && at_session)
      session <= {previous_byte, frame_data};
    if (field_byte && at_count) begin
      message_count <= count_byte;
      count_high <= frame_data[7:6] != 2'd0;
    end
  end

  // message assembly
  // the first 24 bytes of a message are shifted in, and its three words are written in
  // the three cycles after byte 23 while the unused source timestamp bytes go by.
  logic [4:0] message_byte;
  logic [5:0] messages_seen;
  logic [191:0] message;
  logic [1:0] write_step;
  logic in_messages;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      in_messages <= 1'b0;
    else if (frame_valid)
      in_messages <= !frame_first && (at_messages || in_messages);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      message_byte <= '0;
      messages_seen <= '0;
    end else if (frame_valid) begin
      if (frame_first) begin
        message_byte <= '0;
        messages_seen <= '0;
      end else if (in_messages && messages_seen != message_count) begin
        message_byte <= message_byte + 1'b1;
        if (message_byte == 5'd31)
          messages_seen <= messages_seen + 1'b1;
      end
    end

  always_ff @(posedge clk)
    if (frame_valid_copy && in_messages && message_byte < 5'd24)
      message <= {message[183:0], frame_data};

  logic write_armed;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      write_step <= '0;
      write_armed <= 1'b0;
    end else begin
      if (frame_valid && in_messages && messages_seen != message_count && message_byte == 5'd23
          && !filter_fail && !header_bad) begin
        write_armed <= 1'b1;
        write_step <= '0;
      end else if (write_armed) begin
        write_step <= write_step + 1'b1;
        if (write_step == 2'd2)
          write_armed <= 1'b0;
      end
    end

  // message fields, byte 0 of the message in bits 191:184
  logic [7:0]  kind_byte;
  logic        side;
  logic [1:0]  level;
  logic [15:0] instrument;
  logic [63:0] chan_seq;
  logic [31:0] inst_seq, price, quantity;
  logic [3:0]  kind;

  assign kind_byte = message[191:184];
  assign side = message[176];
  assign level = message[178:177];
  assign {instrument, chan_seq, inst_seq, price, quantity} = message[175:0];
  assign kind = kind_byte > 8'd15 ? 4'hF : kind_byte[3:0];

  always_comb
    case (write_step)
      2'd0:    fifo_data = {chan_seq, kind, side, level, |instrument[15:8]};
      2'd1:    fifo_data = {inst_seq, price, instrument[7:0]};
      default: fifo_data = {quantity, session, 24'd0};
    endcase

  assign fifo_write = write_armed;
  assign fifo_first = write_armed && write_step == 2'd0 && messages_seen == 6'd0;

  // commit or abort at frame end
  logic [23:0] last_ts;
  logic complete;

  always_ff @(posedge clk)
    if (frame_valid)
      last_ts <= ts;

  // the last message ends at least four bytes before frame_end, so a registered copy of
  // the frame state is already final when frame_end arrives.
  always_ff @(posedge clk or posedge rst)
    if (rst)
      complete <= 1'b0;
    else
      complete <= !filter_fail && !header_bad && message_count != 6'd0
                  && messages_seen == message_count && offset > 11'(PAYLOAD + 5);
  assign frame_filtered = filter_fail;
  assign fifo_commit = frame_end && frame_good && complete;
  assign fifo_abort = frame_end && !(frame_good && complete);
  assign fifo_ts = last_ts;
  assign count_bad_header = frame_end && frame_good && !filter_fail && !complete;

endmodule
