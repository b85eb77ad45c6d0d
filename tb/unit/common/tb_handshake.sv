`timescale 1ns / 1ps

module tb_handshake;

  int errors = 0;

  logic src_clk = 1'b0, dst_clk = 1'b0, watched_clk = 1'b0;
  real dst_edge = 0.4;
  bit watched_running = 1;

  always #5.3333 src_clk = ~src_clk;

  initial forever begin
    dst_edge = dst_edge + 4.0 * (1.0 + 300.0e-6 * $sin(dst_edge / 3000.0));
    #(dst_edge - $realtime);
    dst_clk = ~dst_clk;
  end

  always #4.1 if (watched_running) watched_clk = ~watched_clk;

  logic src_raw = 1'b1, dst_raw = 1'b1, src_rst, dst_rst;

  reset_sync src_sync (.clk(src_clk), .rst_in(src_raw), .rst_out(src_rst));
  reset_sync dst_sync (.clk(dst_clk), .rst_in(dst_raw), .rst_out(dst_rst));

  // counter snapshots: the answering side holds a free-running count per index
  logic [7:0] counter_events = '0;
  logic       snap_valid = 1'b0, snap_ready, snap_done, snap_error;
  logic [2:0] snap_index = '0;
  logic [31:0] snap_data;

  counter_bank #(.COUNT(8)) dut (
    .clk(dst_clk), .rst(dst_rst), .increment(counter_events),
    .snap_clk(src_clk), .snap_rst(src_rst),
    .snap_req_valid(snap_valid), .snap_req_ready(snap_ready), .snap_req_index(snap_index),
    .snap_resp_valid(snap_done), .snap_resp_data(snap_data), .snap_resp_error(snap_error)
  );

  // events: counter i counts every (i + 1)-th cycle while enabled
  longint dst_cycles = 0;
  bit counting = 0;

  always @(posedge dst_clk) begin
    #0.5;
    dst_cycles = dst_rst ? 0 : dst_cycles + 1;
    for (int i = 0; i < 8; i++)
      counter_events[i] = counting && !dst_rst && (dst_cycles % (i + 1) == 0);
  end

  // config push across the same kind of crossing
  logic [31:0] config_value = 32'h1234_5678, config_seen;
  logic config_loaded;

  config_sync #(.WIDTH(32)) config_path (
    .src_clk(src_clk), .src_rst(src_rst), .src_load(1'b1), .src_value(config_value),
    .dst_clk(dst_clk), .dst_rst(dst_rst), .dst_value(config_seen), .dst_loaded(config_loaded)
  );

  // the same crossing as the receive ports use it, cleared by a source reset as well
  logic [31:0] fresh_seen;
  logic fresh_loaded;

  config_sync #(.WIDTH(32), .CLEAR_ON_SOURCE_RESET(1'b1)) fresh_path (
    .src_clk(src_clk), .src_rst(src_rst), .src_load(1'b1), .src_value(config_value),
    .dst_clk(dst_clk), .dst_rst(dst_rst), .dst_value(fresh_seen), .dst_loaded(fresh_loaded)
  );

  // from the first destination cycle after a release, loaded stays low until the value
  // written after the reset has arrived
  bit watch_release = 0, watch_fresh_only = 0;
  int stale_loads = 0;

  always @(posedge dst_clk) begin
    if (watch_release && !watch_fresh_only && config_loaded && config_seen != config_value) stale_loads++;
    if (watch_release && fresh_loaded && fresh_seen != config_value) stale_loads++;
  end

  task automatic release_check(input bit source_side, input logic [31:0] value);
    int cycles;
    if (source_side) src_raw = 1'b1; else dst_raw = 1'b1;
    #20;
    config_value = value;
    #20;
    if (source_side) src_raw = 1'b0; else dst_raw = 1'b0;
    watch_fresh_only = source_side;
    watch_release = 1;
    if (source_side) @(negedge src_rst); else @(negedge dst_rst);
    @(posedge dst_clk);
    if (fresh_loaded || !source_side && config_loaded) begin
      $display("ERROR %t: loaded in the first cycle after the %s release", $realtime,
               source_side ? "source" : "destination");
      errors++;
    end
    cycles = 0;
    while (!fresh_loaded && cycles < 200) begin @(posedge dst_clk); cycles++; end
    $display("%s release: value in place after %0d destination cycles", source_side ? "source" : "destination",
             cycles + 1);
    if (!fresh_loaded || fresh_seen != value) errors++;
    repeat (40) @(posedge dst_clk);
    watch_release = 0;
  endtask

  // watchdog on a clock that stops and returns
  logic clock_lost;

  clock_watchdog watchdog (
    .watched_clk(watched_clk), .clk(src_clk), .rst(src_rst), .clock_lost(clock_lost)
  );

  // one request, checked for exactly one completion
  int requests = 0, completions = 0, error_completions = 0;

  task automatic request(input int index, output logic [31:0] value, output bit failed);
    @(posedge src_clk);
    #1;
    snap_valid = 1'b1;
    snap_index = 3'(index);
    do @(posedge src_clk); while (!snap_ready);
    requests++;
    #1 snap_valid = 1'b0;
    while (!snap_done) @(posedge src_clk);
    value = snap_data;
    failed = snap_error;
    @(posedge src_clk);
    if (snap_done) begin
      $display("ERROR %t: second completion for one request", $realtime);
      errors++;
    end
  endtask

  always @(posedge src_clk)
    if (snap_done) begin
      completions++;
      if (snap_error) error_completions++;
    end

  initial begin
    logic [31:0] value, previous;
    bit failed;
    int timeout;

    #50 src_raw = 1'b0;
    #30 dst_raw = 1'b0;
    repeat (40) @(posedge src_clk);

    // counters read back as they advance
    counting = 1;
    repeat (20) @(posedge src_clk);
    for (int i = 0; i < 8; i++) begin
      request(i, value, failed);
      if (failed) begin
        $display("ERROR: snapshot %0d failed with both sides up", i);
        errors++;
      end
    end
    counting = 0;
    repeat (20) @(posedge src_clk);
    for (int i = 0; i < 8; i++) begin
      request(i, value, failed);
      request(i, previous, failed);
      if (value != previous || failed) begin
        $display("ERROR: stopped counter %0d reads %0d then %0d", i, value, previous);
        errors++;
      end
    end
    request(0, value, failed);
    request(7, previous, failed);
    if (value < 8 * previous || value > 8 * previous + 7) begin
      $display("ERROR: counter 0 = %0d, counter 7 = %0d", value, previous);
      errors++;
    end

    // request while the far side is in reset: error, and no hang
    dst_raw = 1'b1;
    repeat (5) @(posedge src_clk);
    request(3, value, failed);
    if (!failed) begin
      $display("ERROR: snapshot of a domain in reset did not fail");
      errors++;
    end

    // far side reset while requests are in flight, at many phases
    dst_raw = 1'b0;
    repeat (40) @(posedge src_clk);
    for (int k = 0; k < 40; k++) begin
      fork
        request(k % 8, value, failed);
        begin
          #(1.0 + k * 0.77);
          dst_raw = 1'b1;
          #(3.0);
          dst_raw = 1'b0;
        end
      join
      repeat (30) @(posedge src_clk);
    end

    // counters restart from zero after the reset
    request(5, value, failed);
    if (failed || value != 0) begin
      $display("ERROR: counter after reset %0d (failed %0d)", value, failed);
      errors++;
    end

    // config follows changes and reloads after a far reset
    config_value = 32'hCAFE_0001;
    repeat (40) @(posedge src_clk);
    if (config_seen != 32'hCAFE_0001 || !config_loaded) begin
      $display("ERROR: config %08x loaded %0d", config_seen, config_loaded);
      errors++;
    end
    dst_raw = 1'b1;
    #20 dst_raw = 1'b0;
    repeat (60) @(posedge src_clk);
    if (config_seen != 32'hCAFE_0001 || !config_loaded) begin
      $display("ERROR: config after far reset %08x loaded %0d", config_seen, config_loaded);
      errors++;
    end

    release_check(1'b0, 32'h0BAD_0002);
    release_check(1'b1, 32'h0000_0000);
    release_check(1'b1, 32'hCAFE_0003);
    release_check(1'b0, 32'hCAFE_0004);
    if (stale_loads != 0) begin
      $display("ERROR: %0d destination cycles loaded with a value from before a reset", stale_loads);
      errors++;
    end

    // watchdog: lost after 64 quiet cycles, back 1,024 cycles after the clock returns
    if (clock_lost) begin
      $display("ERROR: clock reported lost while running");
      errors++;
    end
    watched_running = 0;
    timeout = 0;
    while (!clock_lost && timeout < 200) begin @(posedge src_clk); timeout++; end
    $display("watched clock stopped: lost after %0d cycles", timeout);
    if (timeout < 64 || timeout > 64 + 12) errors++;
    repeat (300) @(posedge src_clk);
    watched_running = 1;
    timeout = 0;
    while (clock_lost && timeout < 3000) begin @(posedge src_clk); timeout++; end
    $display("watched clock restarted: released after %0d cycles", timeout);
    if (timeout < 1024 || timeout > 1024 + 16) errors++;

    $display("requests %0d, completions %0d, with error %0d", requests, completions, error_completions);
    if (requests != completions) begin
      $display("ERROR: requests and completions differ");
      errors++;
    end
    if (error_completions == 0) errors++;
    if (errors == 0) $display("PASS tb_handshake");
    else $display("FAIL tb_handshake: %0d errors", errors);
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL tb_handshake: timeout (a request hung)");
    $finish;
  end

endmodule
