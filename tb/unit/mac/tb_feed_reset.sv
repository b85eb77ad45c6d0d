`timescale 1ns / 1ps

module tb_feed_reset;

  localparam logic [47:0] FEED = {32'hEF01_0203, 16'h4E20};

  string case_dir;
  int errors = 0;

  // clocks
  logic rx_clk = 1'b0, core_clk = 1'b0;
  real core_edge = 0.7;

  always #4 rx_clk = ~rx_clk;

  initial forever begin
    core_edge = core_edge + 5.3333 * (1.0 + 150.0e-6 * $sin(core_edge / 5000.0));
    #(core_edge - $realtime);
    core_clk = ~core_clk;
  end

  logic rx_raw = 1'b1, core_raw = 1'b1, rx_rst, core_rst;

  reset_sync rx_sync (.clk(rx_clk), .rst_in(rx_raw), .rst_out(rx_rst));
  reset_sync core_sync (.clk(core_clk), .rst_in(core_raw), .rst_out(core_rst));

  // settings from core, as in the top level
  logic [47:0] setting = FEED, filter;
  logic        loaded;

  config_sync #(.WIDTH(48), .CLEAR_ON_SOURCE_RESET(1'b1)) filter_crossing (
    .src_clk(core_clk), .src_rst(core_rst), .src_load(1'b1), .src_value(setting),
    .dst_clk(rx_clk), .dst_rst(rx_rst), .dst_value(filter), .dst_loaded(loaded)
  );

  logic [3:0]  rgmii_rxd = 4'hD;
  logic        rgmii_rx_ctl = 1'b0;
  logic        link_up, msg_valid, msg_in_reset, snap_req_ready, snap_resp_valid, snap_resp_error;
  logic [111:0] msg_data;
  logic [31:0] snap_resp_data;
  logic [23:0] ts = '0;

  always @(posedge rx_clk) ts <= ts + 1'b1;

  feed_port dut (
    .rx_clk(rx_clk), .rx_rst(rx_rst), .rgmii_rxd(rgmii_rxd), .rgmii_rx_ctl(rgmii_rx_ctl),
    .group_ip(filter[47:16]), .udp_port(filter[15:0]), .filter_loaded(loaded), .ts(ts),
    .link_up(link_up),
    .core_clk(core_clk), .core_rst(core_rst),
    .msg_valid(msg_valid), .msg_ready(1'b1), .msg_data(msg_data), .msg_in_reset(msg_in_reset),
    .snap_req_valid(1'b0), .snap_req_ready(snap_req_ready), .snap_req_index(3'd0),
    .snap_resp_valid(snap_resp_valid), .snap_resp_data(snap_resp_data),
    .snap_resp_error(snap_resp_error)
  );

  // frames
  logic [7:0] feed_frame [$], zero_frame [$];

  task automatic load(input string name, ref logic [7:0] frame [$]);
    int fd, value;
    fd = $fopen({case_dir, "/", name}, "r");
    if (fd == 0) $fatal(1, "cannot open %s", name);
    while ($fscanf(fd, "%x", value) == 1) frame.push_back(value[7:0]);
    $fclose(fd);
    if (frame.size() < 64) $fatal(1, "%s is too short", name);
  endtask

  // pin driver, one byte a receive cycle from a queue, in-band link up when idle
  logic [7:0] line [$];

  always @(negedge rx_clk) begin
    #2;
    if (line.size() != 0) begin
      rgmii_rxd <= line[0][3:0];
      rgmii_rx_ctl <= 1'b1;
    end else begin
      rgmii_rxd <= 4'hD;
      rgmii_rx_ctl <= 1'b0;
    end
  end

  always @(posedge rx_clk) begin
    #2;
    if (line.size() != 0) begin
      rgmii_rxd <= line[0][7:4];
      line.pop_front();
    end
  end

  task automatic send(ref logic [7:0] frame [$]);
    repeat (7) line.push_back(8'h55);
    line.push_back(8'hD5);
    foreach (frame[i]) line.push_back(frame[i]);
  endtask

  task automatic drain();
    while (line.size() != 0) @(posedge rx_clk);
    repeat (12) @(posedge rx_clk);
  endtask

  // commits
  int commits = 0;

  always @(posedge rx_clk)
    if (dut.rx_path.fifo.wr_committed) commits++;

  task automatic expect_commits(input int first_count, input int wanted, input string what);
    if (commits - first_count != wanted) begin
      $display("ERROR %t: %s: %0d frames committed, %0d expected", $realtime, what, commits - first_count, wanted);
      errors++;
    end
  endtask

  task automatic settled_frame(input string what);
    int first_count;
    first_count = commits;
    send(feed_frame);
    drain();
    repeat (20) @(posedge rx_clk);
    expect_commits(first_count, 1, what);
  endtask

  // core reset with the settings cleared, a frame to the old group starting at offset
  // cycles from the release, and the settings written again 3 us later
  realtime core_release;

  always @(negedge core_rst) core_release = $realtime;

  task automatic core_reset_frame(input int offset);
    int first_count;
    realtime start;
    first_count = commits;
    core_raw = 1'b1;
    setting = '0;
    fork
      #1000 core_raw = 1'b0;
      begin
        #(1000.0 + offset * 8.0);
        start = $realtime;
        send(feed_frame);
      end
    join
    drain();
    #3us;
    $display("core release, frame %0.1f rx cycles after it: %0d committed", (start - core_release) / 8.0,
             commits - first_count);
    expect_commits(first_count, 0, $sformatf("old group at %0d cycles from the core release", offset));
    setting = FEED;
    #3us;
    settled_frame("after the core reset");
  endtask

  // receive reset, a frame starting in the given cycle after the release
  task automatic rx_reset_frame(input int delay, input bit zero);
    int first_count;
    first_count = commits;
    rx_raw = 1'b1;
    #200;
    rx_raw = 1'b0;
    @(negedge rx_rst);
    repeat (delay) @(posedge rx_clk);
    if (zero) send(zero_frame); else send(feed_frame);
    drain();
    #3us;
    expect_commits(first_count, 0, $sformatf("%s group %0d cycles after the receive release",
                                        zero ? "reset value" : "feed", delay));
    settled_frame("after the receive reset");
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", case_dir)) $fatal(1, "+cases=<dir> missing");
    load("feed.hex", feed_frame);
    load("zero.hex", zero_frame);
    #100 core_raw = 1'b0;
    #30 rx_raw = 1'b0;
    #3us;
    settled_frame("both sides up");

    // the frame in the cycle after the release and the ones around it
    for (int offset = -120; offset <= 12; offset += 4)
      core_reset_frame(offset);
    for (int delay = 0; delay <= 4; delay++) begin
      rx_reset_frame(delay, 1'b0);
      rx_reset_frame(delay, 1'b1);
    end

    $display("frames committed %0d", commits);
    if (errors == 0) $display("PASS tb_feed_reset");
    else $display("FAIL tb_feed_reset: %0d errors", errors);
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL tb_feed_reset: timeout");
    $finish;
  end

endmodule
