module regbus #(
  parameter int CORE_COUNTERS = 32
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        rb_valid,
  output logic        rb_ready,
  input  logic        rb_write,
  input  logic [23:0] rb_addr,
  input  logic [31:0] rb_wdata,
  output logic        rb_rvalid,
  output logic [31:0] rb_rdata,
  output logic        rb_rerr,

  // model loader
  output logic        ld_valid,
  input  logic        ld_ready,
  output logic        ld_write,
  output logic [23:0] ld_addr,
  output logic [31:0] ld_wdata,
  input  logic        ld_rvalid,
  input  logic [31:0] ld_rdata,
  input  logic        ld_rerr,

  // book rebuild registers
  output logic        book_reg_valid,
  input  logic        book_reg_ready,
  output logic        book_reg_write,
  output logic [5:0]  book_reg_addr,
  output logic [31:0] book_reg_wdata,
  input  logic        book_reg_rvalid,
  input  logic [31:0] book_reg_rdata,
  input  logic        book_reg_rerr,

  // scheduler registers
  output logic        sched_reg_valid,
  input  logic        sched_reg_ready,
  output logic        sched_reg_write,
  output logic [8:0]  sched_reg_addr,
  output logic [31:0] sched_reg_wdata,
  input  logic        sched_reg_rvalid,
  input  logic [31:0] sched_reg_rdata,
  input  logic        sched_reg_rerr,

  // order builder limit registers
  output logic        limit_reg_valid,
  input  logic        limit_reg_ready,
  output logic        limit_reg_write,
  output logic [10:0] limit_reg_addr,
  output logic [31:0] limit_reg_wdata,
  input  logic        limit_reg_rvalid,
  input  logic [31:0] limit_reg_rdata,
  input  logic        limit_reg_rerr,

  // counters of other domains, read through snapshot crossings
  output logic        remote_req_valid,
  input  logic        remote_req_ready,
  output logic [4:0]  remote_req_index,
  input  logic        remote_resp_valid,
  input  logic [31:0] remote_resp_data,
  input  logic        remote_resp_error,

  input  logic [31:0] core_counters [CORE_COUNTERS],

  input  logic        active_bank,
  input  logic [1:0]  check_state,
  input  logic        draining,
  input  logic [2:0]  feed_up,
  input  logic [1:0]  feed_timed_out,
  input  logic        journal_full,
  input  logic [31:0] journal_level,
  input  logic [6:0]  domain_in_reset,
  input  logic [31:0] ts,
  input  logic        phy_mdio_in,

  output logic        order_enable,
  output logic        journal_enable,
  output logic [6:0]  reset_request,
  output logic [5:0]  phy_control,
  output logic [31:0] feed_ip [2],
  output logic [15:0] feed_port [2],
  output logic [47:0] card_mac,
  output logic [47:0] order_src_mac,
  output logic [47:0] order_dst_mac,
  output logic [31:0] order_src_ip,
  output logic [31:0] order_dst_ip,
  output logic [15:0] order_src_port,
  output logic [15:0] order_dst_port
);

  localparam logic [31:0] ID_VALUE = 32'h544e4744;
  localparam int RESET_CORE = 4;
  localparam logic [5:0] PHY_RELEASED = 6'h38;
  localparam logic [23:0] NEXT_ORDER_ID = 24'h000133;

  typedef enum logic [2:0] {LOCAL, LOADER, BOOK, SCHEDULER, LIMITS, REMOTE} target_t;
  typedef enum logic [1:0] {IDLE, REQUEST, WAIT, ANSWER} state_t;

  state_t      state;
  target_t     target;
  logic        write;
  logic [23:0] addr;
  logic [31:0] wdata;
  logic [31:0] local_rdata;
  logic        local_rerr;
  logic        silent;

  assign rb_ready = state == IDLE;

  // decode, with the unit's own address for forwarded requests
  target_t     decoded;
  logic [23:0] unit_addr;

  always_comb begin
    decoded = LOCAL;
    unit_addr = rb_addr;
    if (rb_addr[23:20] == 4'h1)
      decoded = LOADER;
    else if (rb_addr[23:5] == 19'h00000 && (rb_addr[4:0] >= 5'h03 && rb_addr[4:0] <= 5'h07
                                            || rb_addr[4:0] == 5'h0a || rb_addr[4:0] == 5'h0b))
      decoded = LOADER;
    else if (rb_addr[23:6] == 18'h00008)
      decoded = BOOK;
    else if (rb_addr[23:8] == 16'h0020) begin
      decoded = SCHEDULER;
      unit_addr = {15'd0, 1'b1, rb_addr[7:0]};
    end else if (rb_addr[23:10] == 14'h0004) begin
      decoded = LIMITS;
      unit_addr = {14'd0, rb_addr[1:0], rb_addr[9:2]};
    end else if (rb_addr[23:5] == 19'h00008)
      decoded = REMOTE;
    else if (rb_addr[23:5] == 19'h00009 && rb_addr[4:0] >= 5'd8 && rb_addr[4:0] <= 5'd10) begin
      decoded = SCHEDULER;
      unit_addr = {19'd0, rb_addr[4:0] - 5'd8};
    end else if (rb_addr[23:5] == 19'h00009 && rb_addr[4:0] >= 5'd12 && rb_addr[4:0] <= 5'd19) begin
      decoded = LIMITS;
      unit_addr = {13'd0, 1'b1, 7'd0, rb_addr[2:0] + 3'd4};
    end

    // counters and the remote window are read-only, so their writes are refused here,
    // except NEXT_ORDER_ID, which sits among the order counters
    if (rb_write && (decoded == REMOTE || rb_addr[23:5] == 19'h00009) && rb_addr != NEXT_ORDER_ID) begin
      decoded = LOCAL;
      unit_addr = '1;
    end
  end

  // local registers
  always_comb begin
    local_rdata = '0;
    local_rerr = 1'b0;
    if (addr[23:5] == 19'h00009)
      local_rdata = core_counters[addr[4:0]];
    else if (addr[23:5] != '0)
      local_rerr = 1'b1;
    else
      case (addr[4:0])
        5'h00: local_rdata = ID_VALUE;
        5'h01: local_rdata = {30'd0, journal_enable, order_enable};
        5'h02: local_rdata = {19'd0, journal_full, feed_timed_out, 3'd0, feed_up, draining,
                              check_state, active_bank};
        5'h08: local_rdata = ts;
        5'h09: local_rdata = {25'd0, domain_in_reset};
        5'h0c: local_rdata = {25'd0, phy_control[5:3], phy_mdio_in, phy_control[2:0]};
        5'h0d: local_rdata = journal_level;
        5'h10: local_rdata = feed_ip[0];
        5'h11: local_rdata = {16'd0, feed_port[0]};
        5'h12: local_rdata = feed_ip[1];
        5'h13: local_rdata = {16'd0, feed_port[1]};
        5'h14: local_rdata = {16'd0, card_mac[47:32]};
        5'h15: local_rdata = card_mac[31:0];
        5'h18: local_rdata = {16'd0, order_src_mac[47:32]};
        5'h19: local_rdata = order_src_mac[31:0];
        5'h1a: local_rdata = {16'd0, order_dst_mac[47:32]};
        5'h1b: local_rdata = order_dst_mac[31:0];
        5'h1c: local_rdata = order_src_ip;
        5'h1d: local_rdata = order_dst_ip;
        5'h1e: local_rdata = {16'd0, order_src_port};
        5'h1f: local_rdata = {16'd0, order_dst_port};
        default: local_rerr = 1'b1;
      endcase
    if (write && addr[23:5] == '0
        && (addr[4:0] == 5'h00 || addr[4:0] == 5'h02 || addr[4:0] == 5'h08 || addr[4:0] == 5'h0d))
      local_rerr = 1'b1;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      order_enable <= 1'b0;
      journal_enable <= 1'b0;
      reset_request <= '0;
      phy_control <= PHY_RELEASED;
      feed_ip[0] <= '0;
      feed_ip[1] <= '0;
      feed_port[0] <= '0;
      feed_port[1] <= '0;
      card_mac <= '0;
      order_src_mac <= '0;
      order_dst_mac <= '0;
      order_src_ip <= '0;
      order_dst_ip <= '0;
      order_src_port <= '0;
      order_dst_port <= '0;
    end else begin
      reset_request <= '0;
      if (state == REQUEST && target == LOCAL && write && !local_rerr)
        case (addr[4:0])
          5'h01: {journal_enable, order_enable} <= wdata[1:0];
          5'h09: reset_request <= wdata[6:0];
          5'h0c: phy_control <= {wdata[6:4], wdata[2:0]};
          5'h10: feed_ip[0] <= wdata;
          5'h11: feed_port[0] <= wdata[15:0];
          5'h12: feed_ip[1] <= wdata;
          5'h13: feed_port[1] <= wdata[15:0];
          5'h14: card_mac[47:32] <= wdata[15:0];
          5'h15: card_mac[31:0] <= wdata;
          5'h18: order_src_mac[47:32] <= wdata[15:0];
          5'h19: order_src_mac[31:0] <= wdata;
          5'h1a: order_dst_mac[47:32] <= wdata[15:0];
          5'h1b: order_dst_mac[31:0] <= wdata;
          5'h1c: order_src_ip <= wdata;
          5'h1d: order_dst_ip <= wdata;
          5'h1e: order_src_port <= wdata[15:0];
          5'h1f: order_dst_port <= wdata[15:0];
          default: ;
        endcase
    end

  // forwarding
  logic        request_ready;
  logic        response_valid;
  logic [31:0] response_data;
  logic        response_error;

  assign ld_valid = state == REQUEST && target == LOADER;
  assign book_reg_valid = state == REQUEST && target == BOOK;
  assign sched_reg_valid = state == REQUEST && target == SCHEDULER;
  assign limit_reg_valid = state == REQUEST && target == LIMITS;
  assign remote_req_valid = state == REQUEST && target == REMOTE;

  assign ld_write = write;
  assign ld_addr = addr;
  assign ld_wdata = wdata;
  assign book_reg_write = write;
  assign book_reg_addr = addr[5:0];
  assign book_reg_wdata = wdata;
  assign sched_reg_write = write;
  assign sched_reg_addr = addr[8:0];
  assign sched_reg_wdata = wdata;
  assign limit_reg_write = write;
  assign limit_reg_addr = addr[10:0];
  assign limit_reg_wdata = wdata;
  assign remote_req_index = addr[4:0];

  always_comb begin
    case (target)
      LOADER: begin
        request_ready = ld_ready;
        response_valid = ld_rvalid;
        response_data = ld_rdata;
        response_error = ld_rerr;
      end
      BOOK: begin
        request_ready = book_reg_ready;
        response_valid = book_reg_rvalid;
        response_data = book_reg_rdata;
        response_error = book_reg_rerr;
      end
      SCHEDULER: begin
        request_ready = sched_reg_ready;
        response_valid = sched_reg_rvalid;
        response_data = sched_reg_rdata;
        response_error = sched_reg_rerr;
      end
      LIMITS: begin
        request_ready = limit_reg_ready;
        response_valid = limit_reg_rvalid;
        response_data = limit_reg_rdata;
        response_error = limit_reg_rerr;
      end
      REMOTE: begin
        request_ready = remote_req_ready;
        response_valid = remote_resp_valid;
        response_data = remote_resp_data;
        response_error = remote_resp_error;
      end
      default: begin
        request_ready = 1'b1;
        response_valid = 1'b1;
        response_data = local_rdata;
        response_error = local_rerr;
      end
    endcase
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state <= IDLE;
      target <= LOCAL;
      write <= 1'b0;
      addr <= '0;
      wdata <= '0;
      rb_rvalid <= 1'b0;
      rb_rdata <= '0;
      rb_rerr <= 1'b0;
    end else begin
      rb_rvalid <= 1'b0;
      case (state)
        IDLE:
          if (rb_valid) begin
            target <= decoded;
            write <= rb_write;
            addr <= unit_addr;
            wdata <= rb_wdata;
            state <= REQUEST;
          end

        REQUEST:
          if (request_ready) begin
            rb_rdata <= response_data;
            rb_rerr <= response_error;
            state <= state_t'(response_valid ? ANSWER : WAIT);
          end

        WAIT:
          if (response_valid) begin
            rb_rdata <= response_data;
            rb_rerr <= response_error;
            state <= ANSWER;
          end

        ANSWER: begin
          rb_rvalid <= !silent;
          state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end

  // a write that resets the core domain gets no answer here, because the core goes
  // into reset under it. the usb side answers it when the crossing resets.
  assign silent = target == LOCAL && write && addr == 24'h000009 && wdata[RESET_CORE];

endmodule
