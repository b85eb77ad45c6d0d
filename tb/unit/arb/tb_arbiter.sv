module tb_arbiter;
  import tenorite_pkg::*;

  localparam int WINDOW = GAP_WINDOW;

  logic clk = 1'b0;
  always #5.333 clk = ~clk;

  logic rst = 1'b1;
  longint now = 0;
  always @(posedge clk) now <= rst ? 0 : now + 1;

  // feed FIFO read ports, first-word fall-through
  typedef struct {
    logic [111:0] word;
    longint      visible;
    longint      lead;
  } entry_t;

  entry_t fifo [2][$];
  logic        valid [2] = '{1'b0, 1'b0};
  logic [111:0] data [2];
  logic        ready [2];
  logic        fifo_reset [2] = '{1'b0, 1'b0};
  logic        up [2] = '{1'b1, 1'b1};
  logic        popped [2] = '{1'b0, 1'b0};

  logic        msg_valid, msg_ready = 1'b1;
  msg_t        msg;
  logic        session_restart;
  logic [15:0] restart_session;
  logic [1:0]  timed_out;
  logic [31:0] duplicates_a, duplicates_b, unrecovered_gaps, gap_waits, timeouts;
  logic [31:0] session_restarts, stale_drops;
  logic        forget = 1'b0;

  arbiter dut (
    .clk(clk), .rst(rst),
    .feed_a_valid(valid[0]), .feed_a_ready(ready[0]), .feed_a_data(data[0]),
    .feed_a_fifo_reset(fifo_reset[0]), .feed_a_up(up[0]),
    .feed_b_valid(valid[1]), .feed_b_ready(ready[1]), .feed_b_data(data[1]),
    .feed_b_fifo_reset(fifo_reset[1]), .feed_b_up(up[1]),
    .msg_valid(msg_valid), .msg_ready(msg_ready), .msg(msg),
    .session_restart(session_restart), .restart_session(restart_session),
    .timed_out(timed_out),
    .duplicates_a(duplicates_a), .duplicates_b(duplicates_b),
    .unrecovered_gaps(unrecovered_gaps), .gap_waits(gap_waits), .timeouts(timeouts),
    .session_restarts(session_restarts), .stale_drops(stale_drops),
    .forget(forget)
  );

  // handshakes are sampled at the rising edge and the queues move at the falling edge
  always @(posedge clk)
    for (int f = 0; f < 2; f++)
      popped[f] <= valid[f] && ready[f];

  int ready_percent = 100;

  // cycle in which the first word of each message reached the read port
  longint shown_at [2][longint];

  always @(negedge clk) begin
    for (int f = 0; f < 2; f++) begin
      if (popped[f] && fifo[f].size() > 0)
        void'(fifo[f].pop_front());
      valid[f] = fifo[f].size() > 0 && fifo[f][0].visible <= now;
      data[f] = valid[f] ? fifo[f][0].word : 112'bx;
      if (valid[f] && fifo[f][0].lead >= 0 && !shown_at[f].exists(fifo[f][0].lead))
        shown_at[f][fifo[f][0].lead] = now;
    end
    msg_ready = $urandom_range(99) < ready_percent;
  end

  // source payload, so that every passed message can be checked against its number
  function automatic logic [31:0] price_of(logic [63:0] seq, logic [15:0] session);
    return seq[31:0] * 32'd3 + {16'd0, session} * 32'd977;
  endfunction

  function automatic logic [31:0] qty_of(logic [63:0] seq, logic [15:0] session);
    return seq[31:0] ^ {session, 16'hA5A5};
  endfunction

  // a level update takes three words, a sequence-only message one
  task automatic send(int f, longint seq, int session, longint at, int spacing = 0);
    logic [63:0] s = 64'(seq);
    logic [15:0] sess = 16'(session);
    logic [71:0] w0, w1, w2;
    w0 = {s, 4'd1, s[0], s[2:1], 1'b0};
    w1 = {s[31:0], price_of(s, sess), s[7:0]};
    w2 = {qty_of(s, sess), 40'd0};
    fifo[f].push_back('{{24'(at), sess, w0}, at, seq});
    fifo[f].push_back('{{24'(at), sess, w1}, at + spacing, -1});
    fifo[f].push_back('{{24'(at), sess, w2}, at + 2 * spacing, -1});
  endtask

  // heartbeats, unknown types and instruments above 255 alike
  task automatic send_seq(int f, longint seq, int session, longint at);
    logic [63:0] s = 64'(seq);
    logic [3:0] kind;
    logic inst_hi;
    case (s[1:0])
      2'd0: {kind, inst_hi} = {KIND_HEARTBEAT, 1'b0};
      2'd1: {kind, inst_hi} = {KIND_LEVEL, 1'b1};
      2'd2: {kind, inst_hi} = {4'd9, 1'b0};
      default: {kind, inst_hi} = {KIND_TRADE, 1'b1};
    endcase
    fifo[f].push_back('{{24'(at), 16'(session), s, kind, s[0], s[2:1], inst_hi}, at, seq});
  endtask

  // pass monitor
  // passes are taken from the decision inside the arbiter, because sequence-only
  // messages never reach the output. a pass is dated by the cycle in which its message
  // is offered at the output.
  typedef struct {
    longint seq;
    int     session;
    int     feed;
    longint cycle;
    bit     book;
  } passed_t;

  passed_t passed [$];
  int offered [$];
  int restarts_seen [$];
  longint restart_cycles [$];
  int errors = 0, test_errors = 0;
  string test_name;

  task automatic fail(string text);
    $display("  error in %s at cycle %0d: %s", test_name, now, text);
    test_errors++;
  endtask

  always @(posedge clk)
    if (!rst) begin
      if (session_restart) begin
        restarts_seen.push_back(int'(restart_session));
        restart_cycles.push_back(now);
      end

      // the wait flag is cleared a cycle after its decision, which is safe only while
      // quiet holds every reader of it back in that cycle
      if (dut.wait_over && dut.quiet)
        fail("wait cleared late in a quiet cycle");

      // the decision copies must hold the same view and compares in every cycle
      for (int f = 0; f < 2; f++) begin
        if (dut.view_feed[f] != dut.view_control || dut.view_e[f][0] != dut.view_control
            || dut.view_e[f][1] != dut.view_control)
          fail($sformatf("view copy of feed %0d differs from the control view", f));
        if (dut.feed_flags[f] != dut.control_flags || dut.e_flags[f][0] != dut.control_flags
            || dut.e_flags[f][1] != dut.control_flags)
          fail($sformatf("compare copy of feed %0d differs from the control copy", f));
      end

      if (dut.for_control.pass) begin
        msg_t head;
        passed_t entry;
        head = dut.head[dut.for_control.pass_b];
        entry = '{longint'(head.chan_seq), int'(head.session), int'(head.feed), now + 1,
                  head.kind inside {KIND_LEVEL, KIND_TRADE, KIND_CLEAR} && !head.inst_hi};
        if (passed.size() > 0 && passed[$].session == entry.session && passed[$].seq >= entry.seq)
          fail($sformatf("%0d passed after %0d", entry.seq, passed[$].seq));
        if (passed.size() > 0 && passed[$].session != entry.session
            && (restarts_seen.size() == 0 || restarts_seen[$] != entry.session))
          fail($sformatf("session %0d passed without a restart", entry.session));
        passed.push_back(entry);
        if (entry.book)
          offered.push_back(passed.size() - 1);
      end

      if (msg_valid && msg_ready) begin
        if (msg.price != price_of(msg.chan_seq, msg.session) || msg.qty != qty_of(msg.chan_seq, msg.session)
            || msg.inst_seq != msg.chan_seq[31:0] || msg.instrument != msg.chan_seq[7:0])
          fail($sformatf("data of %0d differs from the source", msg.chan_seq));
        if (offered.size() == 0 || passed[offered[0]].seq != longint'(msg.chan_seq)
            || passed[offered[0]].session != int'(msg.session))
          fail($sformatf("%0d reached the output without its pass", msg.chan_seq));
        else begin
          // a stalled output dates the message by its handshake
          passed[offered[0]].cycle = now;
          void'(offered.pop_front());
        end
      end
    end

  task automatic start(string name);
    test_name = name;
    test_errors = 0;
    rst = 1'b1;
    for (int f = 0; f < 2; f++) begin
      fifo[f].delete();
      up[f] = 1'b1;
      fifo_reset[f] = 1'b0;
    end
    ready_percent = 100;
    passed.delete();
    offered.delete();
    shown_at[0].delete();
    shown_at[1].delete();
    restarts_seen.delete();
    restart_cycles.delete();
    forget = 1'b0;
    repeat (4) @(posedge clk);
    #1 rst = 1'b0;
    @(negedge clk);
  endtask

  task automatic run_until(longint cycle);
    while (now < cycle) @(posedge clk);
  endtask

  function automatic longint at_of(longint seq, int session = 1);
    foreach (passed[i])
      if (passed[i].seq == seq && passed[i].session == session)
        return passed[i].cycle;
    return -1;
  endfunction

  function automatic int feed_of(longint seq, int session = 1);
    foreach (passed[i])
      if (passed[i].seq == seq && passed[i].session == session)
        return passed[i].feed;
    return -1;
  endfunction

  task automatic expect_numbers(longint expected [$], int session = 1);
    passed_t got [$];
    got = passed.find(item) with (item.session == session);
    if (got.size() != expected.size())
      fail($sformatf("%0d numbers passed in session %0d, %0d expected", got.size(), session, expected.size()));
    foreach (expected[i])
      if (i < got.size() && got[i].seq != expected[i]) begin
        fail($sformatf("position %0d holds %0d, %0d expected", i, got[i].seq, expected[i]));
        break;
      end
  endtask

  task automatic expect_count(string name, logic [31:0] got, int expected);
    if (got != 32'(expected))
      fail($sformatf("%s is %0d, %0d expected", name, got, expected));
  endtask

  task automatic finish_test();
    if (test_errors == 0)
      $display("ok   %s", test_name);
    else
      $display("FAIL %s (%0d errors)", test_name, test_errors);
    errors += test_errors;
  endtask

  function automatic void range(ref longint list [$], input longint first, input longint last,
                              input longint skip1 = -1, input longint skip2 = -1);
    for (longint n = first; n <= last; n++)
      if (n != skip1 && n != skip2)
        list.push_back(n);
  endfunction

  // line rate: one 32-byte message every 256 ns, 24 core cycles
  localparam int LINE = 24;

  // a gap decided at once may still wait for a duplicate that is being read
  localparam int PROMPT = 50;

  // three words, the registered compares and the decision
  localparam int LATENCY = 4;

  // a skip is found a cycle after the heads settle, taken a cycle later, and the
  // compares with the new E are ready one cycle after that
  localparam int SLOW = 4;

  task automatic skew_duplicates();
    longint expected [$];
    start("skew_duplicates");
    for (int n = 1; n <= 40; n++) begin
      send(0, n, 1, 20 + LINE * n);
      send(1, n, 1, 60 + LINE * n);
    end
    run_until(1200);
    range(expected, 1, 40);
    expect_numbers(expected);
    for (int n = 10; n <= 40; n++)
      if (at_of(n) - (20 + LINE * n) > LATENCY)
        fail($sformatf("%0d took %0d cycles from its first word to the book", n, at_of(n) - (20 + LINE * n)));
    $display("     latency from first word visible to the book handshake: %0d cycles", at_of(40) - (20 + LINE * 40));
    expect_count("duplicates B", duplicates_b, 40);
    expect_count("duplicates A", duplicates_a, 0);
    expect_count("unrecovered gaps", unrecovered_gaps, 0);
    expect_count("gap waits", gap_waits, 1);
    expect_count("timeouts", timeouts, 0);
    finish_test();
  endtask

  task automatic gap_one_feed();
    longint expected [$];
    start("gap_one_feed");
    for (int n = 1; n <= 40; n++) begin
      if (n != 17) send(0, n, 1, 20 + LINE * n);
      send(1, n, 1, 120 + LINE * n);
    end
    run_until(1300);
    range(expected, 1, 40);
    expect_numbers(expected);
    if (feed_of(17) != 1) fail("17 not taken from B");
    expect_count("unrecovered gaps", unrecovered_gaps, 0);
    expect_count("gap waits", gap_waits, 2);
    expect_count("timeouts", timeouts, 0);
    finish_test();
  endtask

  task automatic gap_both_feeds();
    longint expected [$];
    start("gap_both_feeds");
    for (int n = 1; n <= 40; n++)
      if (n != 9) begin
        send(0, n, 1, 20 + LINE * n);
        send(1, n, 1, 120 + LINE * n);
      end
    run_until(1300);
    range(expected, 1, 40, 9);
    expect_numbers(expected);
    expect_count("unrecovered gaps", unrecovered_gaps, 1);
    expect_count("timeouts", timeouts, 0);
    if (at_of(10) - (20 + LINE * 10) > 110) fail("10 waited longer than the skew");
    finish_test();
  endtask

  // B goes silent, A loses 15 and, once the backlog of the first wait has drained, 130
  task automatic silent_feed();
    longint expected [$];
    start("silent_feed");
    for (int n = 1; n <= 200; n++) begin
      if (n != 15 && n != 130) send(0, n, 1, 20 + LINE * n);
      if (n <= 10) send(1, n, 1, 40 + LINE * n);
    end
    run_until(5500);
    range(expected, 1, 200, 15, 130);
    expect_numbers(expected);
    expect_count("timeouts", timeouts, 1);
    expect_count("gap waits", gap_waits, 2);
    expect_count("unrecovered gaps", unrecovered_gaps, 2);
    if (timed_out != 2'b10) fail("B not marked timed out");
    if (at_of(16) - (20 + LINE * 16) < WINDOW - 2 * LINE) fail("first gap did not wait the window");
    if (at_of(16) - (20 + LINE * 16) > WINDOW + 10) fail("first gap waited longer than the window");
    if (at_of(131) - (20 + LINE * 131) > PROMPT) fail("second gap waited for the silent feed");
    finish_test();
  endtask

  // B is silent through a loss, then returns 300 cycles behind A and covers a later loss
  task automatic trailing_feed();
    longint expected [$];
    start("trailing_feed");
    for (int n = 1; n <= 300; n++) begin
      if (n != 10 && n != 260) send(0, n, 1, 20 + LINE * n);
      if (n <= 5 || n >= 200) send(1, n, 1, 320 + LINE * n);
    end
    run_until(8000);
    range(expected, 1, 300, 10);
    expect_numbers(expected);
    expect_count("timeouts", timeouts, 1);
    expect_count("unrecovered gaps", unrecovered_gaps, 1);
    if (feed_of(260) != 1) fail("260 not taken from B");
    if (timed_out != 2'b00) fail("B still timed out");
    finish_test();
  endtask

  // the same, but B returns more than a window behind, so it must not be waited for
  task automatic lagging_feed();
    longint expected [$];
    start("lagging_feed");
    for (int n = 1; n <= 300; n++) begin
      if (n != 10 && n != 260) send(0, n, 1, 20 + LINE * n);
      if (n <= 5 || n >= 150) send(1, n, 1, 2520 + LINE * n);
    end
    run_until(10000);
    expect_count("timeouts", timeouts, 1);
    expect_count("gap waits", gap_waits, 1);
    if (at_of(261) - (20 + LINE * 261) > PROMPT) fail($sformatf("waited %0d cycles for a feed more than a window behind", at_of(261) - (20 + LINE * 261)));
    if (feed_of(260) != 1 && at_of(260) != -1) fail("260 taken from A");
    finish_test();
  endtask

  // A starts session 2 while B still holds the tail of session 1 (numbers far above 2's)
  task automatic session_lag(bit lose_first);
    longint expected [$];
    longint base = 40000000;
    start(lose_first ? "session_lag_first_lost" : "session_lag");
    for (int n = 1; n <= 30; n++) begin
      send(0, base + n, 1, 20 + LINE * n);
      send(1, base + n, 1, 140 + LINE * n);
    end
    for (int n = 1; n <= 30; n++) begin
      if (!(lose_first && n == 1)) send(0, n, 2, 20 + LINE * (30 + n));
      send(1, n, 2, 140 + LINE * (30 + n));
    end
    run_until(2000);
    range(expected, base + 1, base + 30);
    expect_numbers(expected, 1);
    expected.delete();
    range(expected, 1, 30);
    expect_numbers(expected, 2);
    expect_count("session restarts", session_restarts, 1);
    if (restarts_seen.size() != 1 || restarts_seen[0] != 2) fail("restart pulse missing or wrong");
    if (stale_drops == 0) fail("no stale message dropped");
    expect_count("unrecovered gaps", unrecovered_gaps, 0);
    finish_test();
  endtask

  // the source wraps from session 100 to 0, which reads as older, until the host
  // makes the arbiter forget its session
  task automatic session_wrap();
    longint expected [$];
    start("session_wrap");
    for (int n = 1; n <= 20; n++) begin
      send(0, n, 100, 20 + LINE * n);
      send(1, n, 100, 140 + LINE * n);
    end
    for (int n = 1; n <= 20; n++) begin
      send(0, n, 0, 20 + LINE * (20 + n));
      send(1, n, 0, 140 + LINE * (20 + n));
    end
    run_until(1500);
    range(expected, 1, 20);
    expect_numbers(expected, 100);
    expected.delete();
    expect_numbers(expected, 0);
    expect_count("stale drops", stale_drops, 40);
    expect_count("session restarts", session_restarts, 0);

    @(negedge clk) forget = 1'b1;
    @(negedge clk) forget = 1'b0;
    for (int n = 21; n <= 40; n++) begin
      send(0, n, 0, 1600 + LINE * n);
      send(1, n, 0, 1720 + LINE * n);
    end
    run_until(3000);
    range(expected, 21, 40);
    expect_numbers(expected, 0);
    expect_count("stale drops", stale_drops, 40);
    expect_count("session restarts", session_restarts, 1);
    expect_count("unrecovered gaps", unrecovered_gaps, 0);
    if (restarts_seen.size() != 1 || restarts_seen[0] != 0) fail("restart pulse missing or wrong");
    finish_test();
  endtask

  // after reset B has lost 1 and shows 2 while A's 1 is still on its way
  task automatic first_head_not_trusted();
    longint expected [$];
    start("first_head_not_trusted");
    for (int n = 2; n <= 20; n++) send(1, n, 1, 20 + LINE * n);
    for (int n = 1; n <= 20; n++) send(0, n, 1, 150 + LINE * n);
    run_until(1000);
    range(expected, 1, 20);
    expect_numbers(expected);
    expect_count("unrecovered gaps", unrecovered_gaps, 0);
    expect_count("gap waits", gap_waits, 1);
    if (feed_of(1) != 0) fail("1 not taken from A");
    finish_test();
  endtask

  // reset with both feeds up: neither is timed out, so a lone head on either side waits
  task automatic reset_waits_for_both(int lone);
    longint expected [$];
    int other = 1 - lone;
    start($sformatf("reset_waits_for_%s", other == 0 ? "a" : "b"));
    if (timed_out != 2'b00) fail($sformatf("timed-out marks %b right after reset", timed_out));
    for (int n = 2; n <= 20; n++) send(lone, n, 1, 20 + LINE * n);
    for (int n = 1; n <= 20; n++) send(other, n, 1, WINDOW / 2 + LINE * n);
    run_until(WINDOW + 1000);
    range(expected, 1, 20);
    expect_numbers(expected);
    if (feed_of(1) != other) fail("1 not taken from the later feed");
    if (at_of(1) - (WINDOW / 2 + LINE) > LATENCY + SLOW)
      fail($sformatf("1 passed %0d cycles after it became visible", at_of(1) - (WINDOW / 2 + LINE)));
    expect_count("gap waits", gap_waits, 1);
    expect_count("timeouts", timeouts, 0);
    expect_count("unrecovered gaps", unrecovered_gaps, 0);
    if (timed_out != 2'b00) fail($sformatf("timed-out marks %b after the wait", timed_out));
    finish_test();
  endtask

  // B silent and timed out, then a new session, then a loss on A: no second window
  task automatic restart_keeps_timeout();
    longint expected [$];
    start("restart_keeps_timeout");
    for (int n = 1; n <= 20; n++) send(0, n, 1, 20 + LINE * n);
    for (int n = 1; n <= 40; n++) if (n != 25) send(0, n, 7, 2500 + LINE * n);
    run_until(4000);
    expect_count("timeouts", timeouts, 1);
    expect_count("gap waits", gap_waits, 1);
    expect_count("session restarts", session_restarts, 1);
    if (at_of(1, 7) - (2500 + LINE) > PROMPT) fail("new session waited for the silent feed");
    if (at_of(26, 7) - (2500 + LINE * 26) > PROMPT) fail("loss after the restart waited for the silent feed");
    finish_test();
  endtask

  // B is down, but its FIFO still holds 1, arriving word by word, when A shows 2
  task automatic down_feed_drains();
    longint expected [$];
    start("down_feed_drains");
    up[1] = 1'b0;
    send(1, 1, 1, 30, 40);
    for (int n = 2; n <= 20; n++) send(0, n, 1, 20 + LINE * n);
    run_until(800);
    range(expected, 1, 20);
    expect_numbers(expected);
    if (feed_of(1) != 1) fail("1 not taken from B");
    expect_count("gap waits", gap_waits, 0);
    finish_test();
  endtask

  task automatic dead_feed();
    longint expected [$];
    start("dead_feed");
    up[1] = 1'b0;
    for (int n = 1; n <= 30; n++) if (n != 7) send(0, n, 1, 20 + LINE * n);
    run_until(1000);
    range(expected, 1, 30, 7);
    expect_numbers(expected);
    expect_count("gap waits", gap_waits, 0);
    expect_count("unrecovered gaps", unrecovered_gaps, 1);
    if (at_of(8) - (20 + LINE * 8) > PROMPT) fail("waited for a down feed");
    finish_test();
  endtask

  // a FIFO reset in the middle of a message drops the words already read
  task automatic fifo_reset_mid_message();
    longint expected [$];
    start("fifo_reset_mid_message");
    up[1] = 1'b0;
    for (int n = 1; n <= 4; n++) send(0, n, 1, 20 + LINE * n);
    fifo[0].push_back('{{24'd0, 16'd1, 72'h123}, 20 + LINE * 5, -1});
    run_until(20 + LINE * 5 + 5);
    fifo[0].delete();
    fifo_reset[0] = 1'b1;
    run_until(20 + LINE * 5 + 20);
    fifo_reset[0] = 1'b0;
    for (int n = 6; n <= 12; n++) send(0, n, 1, 20 + LINE * n);
    run_until(600);
    range(expected, 1, 12, 5);
    expect_numbers(expected);
    finish_test();
  endtask

  // random loss, duplicates, skew under a window and a stalling book
  task automatic random_soak(int seed);
    longint expected [$];
    int skew, b_start;
    start($sformatf("random_soak_%0d", seed));
    void'($urandom(seed));
    ready_percent = 60;
    skew = $urandom_range(600);
    for (int n = 1; n <= 400; n++) begin
      bit a = $urandom_range(9) != 0, b = $urandom_range(9) != 0;
      if (n == 1) a = 1;
      if (a) send(0, n, 1, 20 + LINE * n);
      if (a && $urandom_range(19) == 0) send(0, n, 1, 20 + LINE * n);
      if (b) send(1, n, 1, 20 + skew + LINE * n);
      if (b && $urandom_range(19) == 0) send(1, n, 1, 20 + skew + LINE * n);
      if (a || b) expected.push_back(n);
    end
    run_until(20 + 600 + LINE * 400 + 3 * WINDOW);
    expect_numbers(expected);
    expect_count("timeouts", timeouts, 0);
    finish_test();
  endtask

  // 44 sequence-only messages and an update last, as in a largest frame
  task automatic seq_run_then_update();
    longint expected [$];
    longint base = 1000;
    int late = 0;
    start("seq_run_then_update");
    up[1] = 1'b0;
    send(0, base, 1, 20);
    for (int k = 1; k <= 44; k++) send_seq(0, base + k, 1, 100);
    send(0, base + 45, 1, 100);
    run_until(300);
    range(expected, base, base + 45);
    expect_numbers(expected);
    for (int k = 2; k <= 44; k++)
      if (at_of(base + k) - at_of(base + k - 1) != 1) late++;
    if (late != 0) fail($sformatf("%0d sequence-only messages took more than a cycle", late));
    if (at_of(base + 45) - shown_at[0][base + 45] > LATENCY)
      fail($sformatf("update took %0d cycles from its first word", at_of(base + 45) - shown_at[0][base + 45]));
    $display("     44 sequence-only messages passed in %0d cycles, update %0d cycles from its first word to the handshake",
             at_of(base + 44) - at_of(base + 1) + 1, at_of(base + 45) - shown_at[0][base + 45]);
    expect_count("unrecovered gaps", unrecovered_gaps, 0);
    finish_test();
  endtask

  // A holds 10 and 12, and B's 10 reaches its head in the cycle in which A's 10 passes.
  // B's 10 was compared with E = 10 and must be dropped, not passed as 11.
  int collisions = 0;

  always @(posedge clk)
    if (!rst && dut.for_control.pass && !dut.for_control.pass_b && dut.head[0].chan_seq == 64'd10
        && dut.claim[1] && dut.single[1] && !dut.view_control.used[1][dut.view_control.first[1]]
        && data[1][71:8] == 64'd10)
      collisions++;

  task automatic stale_equal_after_pass(int delay);
    longint expected [$];
    start($sformatf("stale_equal_after_pass_%0d", delay));
    send(0, 1, 1, 20);
    send(1, 1, 1, 20);
    for (int n = 2; n <= 10; n++) send_seq(0, n, 1, 100);
    send(0, 12, 1, 100);
    for (int n = 2; n <= 9; n++) send_seq(1, n, 1, 100);
    send_seq(1, 10, 1, 100 + delay);
    send_seq(1, 11, 1, 80);
    send(1, 12, 1, 80);
    run_until(300);
    range(expected, 1, 12);
    expect_numbers(expected);
    if (feed_of(11) != 1) fail("11 not taken from B");
    expect_count("duplicates B", duplicates_b, 11);
    expect_count("unrecovered gaps", unrecovered_gaps, 0);
    finish_test();
  endtask

  // session 7 ends with heartbeat 5 and session 8 follows on with 6 right behind it
  task automatic session_follows_on();
    longint expected [$];
    start("session_follows_on");
    up[1] = 1'b0;
    for (int n = 1; n <= 5; n++) send_seq(0, n, 7, 20);
    send_seq(0, 6, 8, 20);
    send(0, 7, 8, 20);
    send_seq(0, 8, 8, 20);
    run_until(200);
    range(expected, 1, 5);
    expect_numbers(expected, 7);
    expected.delete();
    range(expected, 6, 8);
    expect_numbers(expected, 8);
    expect_count("session restarts", session_restarts, 1);
    if (restarts_seen.size() != 1 || restarts_seen[0] != 8) fail("restart pulse missing or wrong");
    expect_count("stale drops", stale_drops, 0);
    finish_test();
  endtask

  // the first session starts without a restart, and a later one restarts exactly once
  task automatic first_session_restarts_once();
    longint expected [$];
    start("first_session_restarts_once");
    up[0] = 1'b0;
    send_seq(1, 2, 5, 20);
    send(1, 3, 5, 21);
    send_seq(1, 1, 6, 200);
    send(1, 2, 6, 201);
    run_until(400);
    range(expected, 2, 3);
    expect_numbers(expected, 5);
    expected.delete();
    range(expected, 1, 2);
    expect_numbers(expected, 6);
    expect_count("session restarts", session_restarts, 1);
    if (restarts_seen.size() != 1 || restarts_seen[0] != 6) fail("restart pulse missing or repeated");
    finish_test();
  endtask

  // both feeds carry the same run at the same time: A passes and B drops, a message a cycle
  task automatic equal_heads_run();
    longint expected [$];
    int late = 0;
    start("equal_heads_run");
    for (int f = 0; f < 2; f++) begin
      send(f, 1, 1, 20);
      for (int n = 2; n <= 30; n++) send_seq(f, n, 1, 30);
      send(f, 31, 1, 30);
    end
    run_until(200);
    range(expected, 1, 31);
    expect_numbers(expected);
    foreach (passed[i])
      if (passed[i].feed != 0) fail($sformatf("%0d taken from B", passed[i].seq));
    for (int n = 3; n <= 30; n++)
      if (at_of(n) - at_of(n - 1) != 1) late++;
    if (late != 0) fail($sformatf("%0d equal heads took more than a cycle", late));
    expect_count("duplicates B", duplicates_b, 31);
    expect_count("duplicates A", duplicates_a, 0);
    finish_test();
  endtask

  // a FIFO reset while a head waits for the output clears the entry behind it
  task automatic fifo_reset_in_run();
    longint expected [$];
    start("fifo_reset_in_run");
    up[1] = 1'b0;
    ready_percent = 0;
    send(0, 1, 1, 20);
    send(0, 2, 1, 20);
    send_seq(0, 3, 1, 20);
    run_until(60);
    if (dut.view_control.used[0] != 2'b11) fail("no entry behind the waiting head");
    fifo_reset[0] = 1'b1;
    run_until(70);
    fifo_reset[0] = 1'b0;
    if (dut.view_control.used[0] == 2'b11) fail("entry behind the head kept through the FIFO reset");
    ready_percent = 100;
    for (int n = 4; n <= 10; n++) send_seq(0, n, 1, 80);
    run_until(200);
    range(expected, 1, 10, 3);
    expect_numbers(expected);
    expect_count("unrecovered gaps", unrecovered_gaps, 1);
    finish_test();
  endtask

  // random loss, duplicates, skew and a stalling book, with sequence-only messages mixed in
  task automatic mixed_soak(int seed);
    longint expected [$];
    int skew;
    start($sformatf("mixed_soak_%0d", seed));
    void'($urandom(seed));
    ready_percent = 50;
    skew = $urandom_range(60);
    for (int n = 1; n <= 400; n++) begin
      bit a = $urandom_range(9) != 0, b = $urandom_range(9) != 0, book = $urandom_range(3) == 0;
      longint at = 20 + 4 * n;
      if (n == 1) a = 1;
      for (int copy = 0; copy < 2; copy++) begin
        if (a && (copy == 0 || $urandom_range(19) == 0))
          if (book) send(0, n, 1, at); else send_seq(0, n, 1, at);
        if (b && (copy == 0 || $urandom_range(19) == 0))
          if (book) send(1, n, 1, at + skew); else send_seq(1, n, 1, at + skew);
      end
      if (a || b) expected.push_back(n);
    end
    run_until(20 + 60 + 4 * 400 + 3 * WINDOW);
    expect_numbers(expected);
    expect_count("timeouts", timeouts, 0);
    finish_test();
  endtask

  // B lost 5 and its 6 arrives right behind 4, so it is first compared while E is 4.
  // A lost 6. B's 6 must pass in the cycle after A's 5, from its compare with E + 1.
  task automatic unmoved_head_after_pass();
    longint expected [$];
    start("unmoved_head_after_pass");
    for (int n = 1; n <= 12; n++) begin
      if (n != 5) send_seq(1, n, 1, 20 + LINE * (n == 6 ? 4 : n));
      if (n != 6) send_seq(0, n, 1, 80 + LINE * n);
    end
    run_until(600);
    range(expected, 1, 12);
    expect_numbers(expected);
    if (feed_of(5) != 0 || feed_of(6) != 1) fail("5 not taken from A or 6 not from B");
    if (at_of(6) - at_of(5) != 1)
      fail($sformatf("6 passed %0d cycles after 5", at_of(6) - at_of(5)));
    expect_count("gap waits", gap_waits, 2);
    expect_count("unrecovered gaps", unrecovered_gaps, 0);
    finish_test();
  endtask

  // 6 is lost on both feeds. B waits with 7 while A's 5 arrives with 8 right behind it,
  // and after 5 passes E must move to 7, not 8.
  task automatic new_head_order_after_pass();
    longint expected [$];
    start("new_head_order_after_pass");
    for (int n = 1; n <= 12; n++)
      if (n != 5 && n != 6) send_seq(1, n, 1, 20 + LINE * n);
    for (int n = 1; n <= 4; n++) send_seq(0, n, 1, 30 + LINE * n);
    send_seq(0, 5, 1, 250);
    for (int n = 8; n <= 12; n++) send_seq(0, n, 1, 250);
    run_until(600);
    range(expected, 1, 12, 6);
    expect_numbers(expected);
    if (feed_of(7) != 1) fail("7 not taken from B");
    expect_count("unrecovered gaps", unrecovered_gaps, 1);
    expect_count("timeouts", timeouts, 0);
    finish_test();
  endtask

  // A is silent through B's loss of 10 and times out. it returns trailing B with a burst
  // of duplicates, one a cycle, that crosses the rejoin threshold, and later carries a
  // number that B loses.
  task automatic rejoin_behind_timed_out_head();
    longint expected [$];
    longint burst_at, second_at, last;
    int lost;
    start("rejoin_behind_timed_out_head");
    last = 260;
    lost = 240;
    for (int n = 1; n <= last; n++)
      if (n != 10 && n != lost) send_seq(1, n, 1, 20 + LINE * n);

    // by 20 + 24 x 200 the threshold stands near 120 to 140, and E near 200
    burst_at = 20 + LINE * 200;
    for (int n = 60; n <= 190; n++) send_seq(0, n, 1, burst_at);
    second_at = 20 + LINE * lost + 400;
    for (int n = 191; n <= last; n++) send_seq(0, n, 1, second_at);
    run_until(burst_at);
    if (!dut.snapshot_known[3] || dut.snapshot[3] <= 60 || dut.snapshot[3] > 190)
      fail($sformatf("threshold %0d is not inside the burst", dut.snapshot[3]));
    run_until(second_at + 400);

    range(expected, 1, last, 10);
    expect_numbers(expected);
    expect_count("timeouts", timeouts, 1);
    expect_count("unrecovered gaps", unrecovered_gaps, 1);
    if (feed_of(lost) != 0) fail($sformatf("%0d not taken from A", lost));
    if (timed_out != 2'b00) fail("A still timed out");
    finish_test();
  endtask

  // A is down, B starts a session with 5 and E reaches 5 by a skip. a host restart in
  // the cycle after the skip must keep 5 from passing before a new session restarts.
  task automatic forget_after_skip();
    longint expected [$];
    int waited = 0;
    start("forget_after_skip");
    up[0] = 1'b0;
    send_seq(1, 5, 1, 20);
    send_seq(1, 6, 1, 200);
    while (!dut.skip && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    @(negedge clk) forget = 1'b1;
    @(negedge clk) forget = 1'b0;
    run_until(400);
    range(expected, 5, 6);
    expect_numbers(expected);
    expect_count("session restarts", session_restarts, 1);
    if (restart_cycles.size() != 1 || at_of(5) < restart_cycles[0])
      fail("5 passed before the restart that followed the forget");
    finish_test();
  endtask

  // A waits for B, which is up but silent. a host restart in the cycle that finds the
  // expired wait must keep the timeout from being taken.
  task automatic forget_as_wait_expires();
    int waited = 0;
    start("forget_as_wait_expires");
    send_seq(0, 5, 1, 20);
    while (!dut.expired && waited < 2 * WINDOW) begin
      @(negedge clk);
      waited++;
    end
    forget = 1'b1;
    @(negedge clk) forget = 1'b0;
    while (restart_cycles.size() == 0 && waited < 3 * WINDOW) begin
      @(negedge clk);
      waited++;
    end
    if (restart_cycles.size() != 1) fail("no restart after the forget");
    expect_count("timeouts at the restart", timeouts, 0);
    if (timed_out != 2'b00) fail("B timed out across the forget");
    run_until(now + WINDOW + 100);
    expect_count("timeouts", timeouts, 1);
    expect_count("gap waits", gap_waits, 2);
    if (at_of(5) < 0) fail("5 never passed");
    finish_test();
  endtask

  initial begin
    skew_duplicates();
    gap_one_feed();
    gap_both_feeds();
    silent_feed();
    trailing_feed();
    lagging_feed();
    session_lag(0);
    session_lag(1);
    session_wrap();
    first_head_not_trusted();
    reset_waits_for_both(1);
    reset_waits_for_both(0);
    restart_keeps_timeout();
    down_feed_drains();
    dead_feed();
    fifo_reset_mid_message();
    for (int seed = 1; seed <= 8; seed++) random_soak(seed);
    seq_run_then_update();
    for (int delay = 7; delay <= 11; delay++) stale_equal_after_pass(delay);
    if (collisions == 0) begin
      $display("FAIL stale_equal_after_pass: B's 10 never reached its head as A's 10 passed");
      errors++;
    end
    session_follows_on();
    first_session_restarts_once();
    equal_heads_run();
    fifo_reset_in_run();
    for (int seed = 1; seed <= 8; seed++) mixed_soak(seed);
    unmoved_head_after_pass();
    new_head_order_after_pass();
    rejoin_behind_timed_out_head();
    forget_after_skip();
    forget_as_wait_expires();

    if (errors == 0) $display("PASS arbiter");
    else $display("FAIL arbiter, %0d errors", errors);
    $finish;
  end

endmodule
