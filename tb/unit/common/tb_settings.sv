`timescale 1ns / 1ps

module tb_settings;

  localparam int SETTINGS = 4;
  localparam int FEED_A = 0;
  localparam int FEED_B = 1;
  localparam int CARD_MAC = 2;
  localparam int TEMPLATE = 3;

  int errors = 0;
  int rounds;

  // core and the four destination clocks
  logic core_clk = 1'b0, rx_a_clk = 1'b0, rx_b_clk = 1'b0, rx_c_clk = 1'b0, tx_clk = 1'b0;

  always #5.3333 core_clk = ~core_clk;

  initial begin
    #0.7;
    forever #4.0 rx_a_clk = ~rx_a_clk;
  end

  initial begin
    #1.9;
    forever #4.0011 rx_b_clk = ~rx_b_clk;
  end

  initial begin
    #2.3;
    forever #3.9987 rx_c_clk = ~rx_c_clk;
  end

  initial begin
    #3.1;
    forever #4.0003 tx_clk = ~tx_clk;
  end

  logic core_raw = 1'b1, dst_raw = 1'b1;
  logic core_rst, rx_a_rst, rx_b_rst, rx_c_rst, tx_rst;

  reset_sync core_sync (.clk(core_clk), .rst_in(core_raw), .rst_out(core_rst));
  reset_sync rx_a_sync (.clk(rx_a_clk), .rst_in(dst_raw), .rst_out(rx_a_rst));
  reset_sync rx_b_sync (.clk(rx_b_clk), .rst_in(dst_raw), .rst_out(rx_b_rst));
  reset_sync rx_c_sync (.clk(rx_c_clk), .rst_in(dst_raw), .rst_out(rx_c_rst));
  reset_sync tx_sync (.clk(tx_clk), .rst_in(dst_raw), .rst_out(tx_rst));

  // register bus, with every unit behind it idle
  logic        rb_valid = 1'b0, rb_ready, rb_write = 1'b0, rb_rvalid, rb_rerr;
  logic [23:0] rb_addr = '0;
  logic [31:0] rb_wdata = '0, rb_rdata;
  logic [31:0] core_counters [32];
  logic [31:0] feed_ip [2];
  logic [15:0] feed_port [2];
  logic [47:0] card_mac, order_src_mac, order_dst_mac;
  logic [31:0] order_src_ip, order_dst_ip;
  logic [15:0] order_src_port, order_dst_port;
  logic [3:0]  setting_commit;

  always_comb
    for (int i = 0; i < 32; i++)
      core_counters[i] = '0;

  regbus #(.CORE_COUNTERS(32)) bus (
    .clk(core_clk), .rst(core_rst),
    .rb_valid, .rb_ready, .rb_write, .rb_addr, .rb_wdata, .rb_rvalid, .rb_rdata, .rb_rerr,
    .ld_valid(), .ld_ready(1'b1), .ld_write(), .ld_addr(), .ld_wdata(),
    .ld_rvalid(1'b0), .ld_rdata('0), .ld_rerr(1'b0),
    .book_reg_valid(), .book_reg_ready(1'b1), .book_reg_write(), .book_reg_addr(), .book_reg_wdata(),
    .book_reg_rvalid(1'b0), .book_reg_rdata('0), .book_reg_rerr(1'b0),
    .sched_reg_valid(), .sched_reg_ready(1'b1), .sched_reg_write(), .sched_reg_addr(), .sched_reg_wdata(),
    .sched_reg_rvalid(1'b0), .sched_reg_rdata('0), .sched_reg_rerr(1'b0),
    .limit_reg_valid(), .limit_reg_ready(1'b1), .limit_reg_write(), .limit_reg_addr(), .limit_reg_wdata(),
    .limit_reg_rvalid(1'b0), .limit_reg_rdata('0), .limit_reg_rerr(1'b0),
    .remote_req_valid(), .remote_req_ready(1'b1), .remote_req_index(),
    .remote_resp_valid(1'b0), .remote_resp_data('0), .remote_resp_error(1'b0),
    .core_counters,
    .active_bank(1'b0), .model_valid(1'b0), .check_state(2'd0), .draining(1'b0),
    .feed_up(3'd0), .feed_timed_out(2'd0), .journal_full(1'b0), .journal_level('0),
    .domain_in_reset(7'd0), .ts('0), .phy_mdio_in(1'b0),
    .order_enable(), .journal_enable(), .reset_request(), .phy_control(),
    .feed_ip, .feed_port, .card_mac, .order_src_mac, .order_dst_mac, .order_src_ip, .order_dst_ip,
    .order_src_port, .order_dst_port, .setting_commit, .session_forget()
  );

  // crossings wired as in the top level
  logic [47:0]  feed_a_filter, feed_b_filter, card_mac_rx_c;
  logic [207:0] template_tx;
  logic [15:0]  ip_checksum;
  logic         feed_a_loaded, feed_b_loaded, card_mac_loaded, template_loaded;

  config_sync #(.WIDTH(48), .CLEAR_ON_SOURCE_RESET(1'b1)) filter_a (
    .src_clk(core_clk), .src_rst(core_rst), .src_load(setting_commit[0]), .src_value({feed_ip[0], feed_port[0]}),
    .dst_clk(rx_a_clk), .dst_rst(rx_a_rst), .dst_value(feed_a_filter), .dst_loaded(feed_a_loaded)
  );

  config_sync #(.WIDTH(48), .CLEAR_ON_SOURCE_RESET(1'b1)) filter_b (
    .src_clk(core_clk), .src_rst(core_rst), .src_load(setting_commit[1]), .src_value({feed_ip[1], feed_port[1]}),
    .dst_clk(rx_b_clk), .dst_rst(rx_b_rst), .dst_value(feed_b_filter), .dst_loaded(feed_b_loaded)
  );

  config_sync #(.WIDTH(48), .CLEAR_ON_SOURCE_RESET(1'b1)) card_mac_crossing (
    .src_clk(core_clk), .src_rst(core_rst), .src_load(setting_commit[2]), .src_value(card_mac),
    .dst_clk(rx_c_clk), .dst_rst(rx_c_rst), .dst_value(card_mac_rx_c), .dst_loaded(card_mac_loaded)
  );

  ip_header_checksum template_checksum (
    .clk(core_clk), .src_ip(order_src_ip), .dst_ip(order_dst_ip), .checksum(ip_checksum)
  );

  config_sync #(.WIDTH(208)) order_template (
    .src_clk(core_clk), .src_rst(core_rst), .src_load(setting_commit[3]),
    .src_value({order_dst_mac, order_src_mac, order_src_ip, order_dst_ip, order_src_port, order_dst_port,
                ip_checksum}),
    .dst_clk(tx_clk), .dst_rst(tx_rst), .dst_value(template_tx), .dst_loaded(template_loaded)
  );

  // register words of each setting, and where each lands in the destination's value
  typedef struct {
    logic [23:0] addr;
    int          low;
    int          width;
  } word_t;

  word_t words [SETTINGS][$];

  initial begin
    words[FEED_A] = '{'{24'h10, 16, 32}, '{24'h11, 0, 16}};
    words[FEED_B] = '{'{24'h12, 16, 32}, '{24'h13, 0, 16}};
    words[CARD_MAC] = '{'{24'h14, 32, 16}, '{24'h15, 0, 32}};
    words[TEMPLATE] = '{'{24'h18, 96 + 32, 16}, '{24'h19, 96, 32}, '{24'h1a, 144 + 32, 16},
                        '{24'h1b, 144, 32}, '{24'h1c, 64, 32}, '{24'h1d, 32, 32},
                        '{24'h1e, 16, 16}, '{24'h1f, 0, 16}};
  end

  // host model: the staged value, every whole value staged, and the committed sequence
  logic [191:0] staged [SETTINGS];
  logic [191:0] whole [SETTINGS][$];
  logic [191:0] committed [SETTINGS][$];

  task automatic bus_write(input logic [23:0] addr, input logic [31:0] data);
    @(negedge core_clk);
    while (!rb_ready) @(negedge core_clk);
    rb_valid = 1'b1;
    rb_write = 1'b1;
    rb_addr = addr;
    rb_wdata = data;
    @(negedge core_clk);
    rb_valid = 1'b0;
    for (int i = 0; i < 100 && !rb_rvalid; i++) @(negedge core_clk);
    if (!rb_rvalid || rb_rerr) begin
      $display("ERROR %t: write %06x %08x answered %0d refused %0d", $realtime, addr, data, rb_rvalid, rb_rerr);
      errors++;
    end
  endtask

  task automatic bus_read(input logic [23:0] addr, output logic [31:0] data);
    @(negedge core_clk);
    while (!rb_ready) @(negedge core_clk);
    rb_valid = 1'b1;
    rb_write = 1'b0;
    rb_addr = addr;
    @(negedge core_clk);
    rb_valid = 1'b0;
    for (int i = 0; i < 100 && !rb_rvalid; i++) @(negedge core_clk);
    data = rb_rdata;
    if (!rb_rvalid || rb_rerr) begin
      $display("ERROR %t: read %06x answered %0d refused %0d", $realtime, addr, rb_rvalid, rb_rerr);
      errors++;
    end
  endtask

  // a new value differs from the staged one in every word, so that any mix of the two
  // is neither
  task automatic stage(input int setting);
    logic [191:0] value = staged[setting];
    int order [$];

    foreach (words[setting][k]) begin
      logic [31:0] word, old;
      old = 32'(value >> words[setting][k].low) & ((64'd1 << words[setting][k].width) - 1);
      do word = $urandom() & 32'((64'd1 << words[setting][k].width) - 1); while (word == old);
      for (int b = 0; b < words[setting][k].width; b++)
        value[words[setting][k].low + b] = word[b];
      order.push_back(k);
    end
    order.shuffle();
    whole[setting].push_back(value);

    foreach (order[i]) begin
      word_t w = words[setting][order[i]];
      repeat ($urandom_range(12)) @(negedge core_clk);
      bus_write(w.addr, 32'(value >> w.low) & 32'((64'd1 << w.width) - 1));
    end
    staged[setting] = value;
  endtask

  task automatic commit(input logic [3:0] mask);
    for (int s = 0; s < SETTINGS; s++)
      if (mask[s])
        committed[s].push_back(staged[s]);
    bus_write(24'h17, {$urandom() & 32'hffff_fff0, mask});
  endtask

  // destinations: every value taken must be a committed one, never older than the last
  int position [SETTINGS];
  int taken [SETTINGS];
  int mixed [SETTINGS];
  int early [SETTINGS];
  logic [191:0] refused [SETTINGS];

  task automatic sample(input int setting, input logic loaded, input logic [191:0] value);
    bit known = 0;
    if (!loaded || value == committed[setting][position[setting]] || value === refused[setting])
      return;
    for (int k = position[setting] + 1; k < committed[setting].size(); k++)
      if (committed[setting][k] == value) begin
        position[setting] = k;
        taken[setting]++;
        return;
      end
    refused[setting] = value;
    foreach (whole[setting][k])
      if (whole[setting][k] == value) known = 1;
    if (known) early[setting]++;
    else mixed[setting]++;
    if (mixed[setting] + early[setting] <= 3)
      $display("ERROR %t: setting %0d took %s value %h", $realtime, setting,
               known ? "an uncommitted" : "a half-updated", value);
  endtask

  always @(posedge rx_a_clk) sample(FEED_A, feed_a_loaded, 192'(feed_a_filter));
  always @(posedge rx_b_clk) sample(FEED_B, feed_b_loaded, 192'(feed_b_filter));
  always @(posedge rx_c_clk) sample(CARD_MAC, card_mac_loaded, 192'(card_mac_rx_c));
  always @(posedge tx_clk) sample(TEMPLATE, template_loaded, template_tx[207:16]);

  // the checksum must belong to the addresses it crossed with
  function automatic logic [15:0] header_checksum(input logic [31:0] src_ip, input logic [31:0] dst_ip);
    logic [159:0] header = {16'h4500, 16'd60, 16'h0000, 16'h4000, 8'd64, 8'd17, 16'h0000, src_ip, dst_ip};
    logic [31:0] sum = 0;
    for (int i = 0; i < 10; i++) sum += 32'(header[159 - 16*i -: 16]);
    while (sum > 32'hFFFF) sum = (sum & 32'hFFFF) + (sum >> 16);
    return ~sum[15:0];
  endfunction

  int wrong_checksums = 0;
  logic [207:0] checked_template = '0;

  always @(posedge tx_clk)
    if (template_loaded && template_tx != checked_template) begin
      checked_template = template_tx;
      if (template_tx[15:0] != header_checksum(template_tx[111:80], template_tx[79:48])
          && template_tx[207:16] != '0) begin
        wrong_checksums++;
        if (wrong_checksums <= 3)
          $display("ERROR %t: template %h carries checksum %04x, expected %04x", $realtime,
                   template_tx[207:16], template_tx[15:0], header_checksum(template_tx[111:80], template_tx[79:48]));
      end
    end

  task automatic core_reset();
    for (int s = 0; s < SETTINGS; s++) begin
      staged[s] = '0;
      committed[s].push_back('0);
    end
    core_raw = 1'b1;
    #300;
    core_raw = 1'b0;
    repeat (40) @(posedge core_clk);
  endtask

  initial begin
    logic [31:0] data;

    if (!$value$plusargs("rounds=%d", rounds))
      rounds = 800;
    for (int s = 0; s < SETTINGS; s++) begin
      staged[s] = '0;
      committed[s].push_back('0);
      whole[s].push_back('0);
      refused[s] = 'x;
    end
    #50 core_raw = 1'b0;
    #30 dst_raw = 1'b0;
    repeat (40) @(posedge core_clk);

    for (int r = 0; r < rounds; r++) begin
      int first, second;
      logic [3:0] mask;
      first = $urandom_range(SETTINGS - 1);
      mask = 4'(1) << first;
      stage(first);
      if ($urandom_range(3) == 0) begin
        second = $urandom_range(SETTINGS - 1);
        stage(second);
        mask[second] = 1'b1;
      end
      repeat ($urandom_range(20)) @(negedge core_clk);
      commit(mask);
      repeat ($urandom_range(30)) @(negedge core_clk);
      if (r == rounds / 2)
        core_reset();
    end

    // staged but never committed, so the destinations must keep the last commit
    stage(FEED_A);
    stage(TEMPLATE);
    bus_read(24'h17, data);
    if (data != 0) begin
      $display("ERROR: NETWORK_COMMIT reads %08x", data);
      errors++;
    end
    bus_read(24'h10, data);
    if (data != 32'(staged[FEED_A] >> 16)) begin
      $display("ERROR: FEED_A_GROUP_IP reads %08x, staged %08x", data, 32'(staged[FEED_A] >> 16));
      errors++;
    end
    repeat (300) @(posedge core_clk);

    if (feed_a_filter != committed[FEED_A][$] || feed_b_filter != committed[FEED_B][$]
        || card_mac_rx_c != committed[CARD_MAC][$] || template_tx[207:16] != committed[TEMPLATE][$]) begin
      $display("ERROR: a destination does not hold its last committed value");
      errors++;
    end
    for (int s = 0; s < SETTINGS; s++) begin
      $display("setting %0d: %0d commits, %0d taken, %0d half-updated, %0d uncommitted", s,
               committed[s].size() - 1, taken[s], mixed[s], early[s]);
      errors += mixed[s] + early[s];
      // the destination must have followed most commits, or it sampled too rarely to judge
      if (taken[s] < (committed[s].size() - 1) / 2) begin
        $display("ERROR: setting %0d took too few of its commits", s);
        errors++;
      end
    end
    $display("template checksums: %0d wrong", wrong_checksums);
    errors += wrong_checksums;
    if (errors == 0) $display("PASS tb_settings");
    else $display("FAIL tb_settings: %0d errors", errors);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL tb_settings: timeout");
    $finish;
  end

endmodule
