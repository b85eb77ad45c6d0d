module slice_harness #(
  parameter int    WIDTH = 8,
  parameter bit    SKID = 1'b0,
  parameter int    WORDS = 5000,
  parameter string NAME = "slice"
) (
  output logic done,
  output int   errors
);

  localparam int DEPTH = SKID ? 2 : 1;
  localparam int PATIENCE = 64;

  logic             clk = 1'b0;
  logic             rst = 1'b1;
  logic             flush = 1'b0;
  logic             in_valid = 1'b0;
  logic             in_ready;
  logic [WIDTH-1:0] in_data = '0;
  logic             out_valid;
  logic             out_ready = 1'b0;
  logic [WIDTH-1:0] out_data;
  logic             in_taken;

  if (SKID) begin : g_dut
    skid_buffer #(.WIDTH(WIDTH)) dut (.*);
  end else begin : g_dut
    register_slice #(.WIDTH(WIDTH)) dut (.clk, .rst, .in_valid, .in_ready, .in_data,
                                         .in_taken, .out_valid, .out_ready, .out_data);
  end

  logic [WIDTH-1:0] expected [$];

  initial begin
    done = 1'b0;
    errors = 0;
  end

  task automatic fail(input string what);
    errors++;
    if (errors <= 10)
      $display("error %s t=%0t: %s", NAME, $time, what);
  endtask

  function automatic logic [WIDTH-1:0] random_word();
    logic [127:0] wide = {$urandom, $urandom, $urandom, $urandom};
    return wide[WIDTH-1:0];
  endfunction

  task automatic expect_empty(input string when);
    if (out_valid !== 1'b0 || in_ready !== 1'b1)
      fail($sformatf("not empty %s (out_valid %b, in_ready %b)", when, out_valid, in_ready));
  endtask

  // stimulus modes
  typedef enum int {RANDOM, BURST, INPUT_STALL, OUTPUT_STALL, TRICKLE, DRAIN} mode_t;

  mode_t       mode = RANDOM;
  int          mode_left = 0;
  int unsigned in_percent = 50;
  int unsigned out_percent = 50;
  int          burst_cycle = 0;

  function automatic bit chance(input int unsigned percent);
    return ($urandom % 100) < percent;
  endfunction

  task automatic next_mode();
    mode = mode_t'($urandom % 5);
    mode_left = 1 + $urandom % ((mode == RANDOM) ? 300 : 120);
    in_percent = 10 + $urandom % 91;
    out_percent = 10 + $urandom % 91;
    burst_cycle = 0;
  endtask

  // counters
  int delivered = 0;
  int taken = 0;
  int cycles = 0;
  int flushes = 0;
  int flushed_words = 0;
  int flush_takes = 0;
  int reset_words = 0;
  int full_cycles = 0;
  int resets = 0;
  int burst_cycles = 0;
  int stall_cycles = 0;
  int comb_probes = 0;
  int idle_valid = 0;
  int idle_ready = 0;

  logic             held = 1'b0;
  logic [WIDTH-1:0] held_data;

  bit next_in_valid, next_out_ready, next_flush;
  bit take, give;
  logic [WIDTH-1:0] want;
  logic before_ready, before_valid;

  initial begin
    // power-up reset
    #1;
    expect_empty("in reset");
    repeat (3) begin
      #4 clk = 1'b1;
      #1 expect_empty("in reset");
      #4 clk = 1'b0;
      #1;
    end
    rst = 1'b0;
    #1 expect_empty("after reset");

    while (delivered < WORDS || expected.size() > 0 || out_valid) begin
      if (cycles > 100 * WORDS) begin
        fail("run does not finish");
        break;
      end
      if (delivered >= WORDS)
        mode = DRAIN;
      else if (mode_left == 0)
        next_mode();
      mode_left--;

      // drive this cycle
      case (mode)
        RANDOM: begin
          next_in_valid = chance(in_percent);
          next_out_ready = chance(out_percent);
        end
        BURST: begin
          next_in_valid = 1'b1;
          next_out_ready = 1'b1;
        end
        INPUT_STALL: begin
          next_in_valid = 1'b0;
          next_out_ready = chance(out_percent);
        end
        OUTPUT_STALL: begin
          next_in_valid = chance(in_percent);
          next_out_ready = 1'b0;
        end
        DRAIN: begin
          next_in_valid = 1'b0;
          next_out_ready = 1'b1;
        end
        default: begin
          next_in_valid = chance(5);
          next_out_ready = chance(5);
        end
      endcase
      next_flush = SKID && mode != BURST && mode != DRAIN && chance(2);

      // ready and valid must ignore every input between edges
      before_ready = in_ready;
      before_valid = out_valid;
      for (int probe = 0; probe < 8; probe++) begin
        in_valid = probe[0];
        out_ready = probe[1];
        flush = SKID ? probe[2] : 1'b0;
        in_data = random_word();
        #0.25;
        comb_probes++;
        if (in_ready !== before_ready || out_valid !== before_valid) begin
          fail($sformatf("ready or valid moved between edges (in_valid %b out_ready %b flush %b)",
                         in_valid, out_ready, flush));
          break;
        end
      end
      in_valid = next_in_valid;
      out_ready = next_out_ready;
      flush = next_flush;
      in_data = random_word();
      #0.5;

      // stalled output holds
      if (held && (out_valid !== 1'b1 || out_data !== held_data))
        fail($sformatf("stalled word changed (out_valid %b, %h, held %h)",
                       out_valid, out_data, held_data));

      if (in_ready === 1'bx || out_valid === 1'bx)
        fail("ready or valid unknown");
      if (!SKID && in_ready !== !out_valid)
        fail("register slice ready while full");
      if (!SKID && in_taken !== (in_valid && in_ready))
        fail("register slice in_taken differs from the input transfer");

      // handshakes just before the edge
      take = in_valid && in_ready;
      give = out_valid && out_ready;
      if (give) begin
        if (expected.size() == 0)
          fail($sformatf("word %h delivered that was never taken", out_data));
        else begin
          want = expected.pop_front();
          if (out_data !== want)
            fail($sformatf("word %0d is %h, expected %h", delivered, out_data, want));
        end
        delivered++;
      end
      if (take) begin
        expected.push_back(in_data);
        taken++;
      end
      if (expected.size() > DEPTH)
        fail($sformatf("holds %0d words, capacity is %0d", expected.size(), DEPTH));
      if (expected.size() == DEPTH)
        full_cycles++;

      // throughput in full-rate bursts
      if (mode == BURST) begin
        burst_cycle++;
        burst_cycles++;
        if (SKID && burst_cycle > 2 && !(take && give))
          fail("skid buffer missed a word in a full-rate burst");
        if (!SKID && burst_cycle > 1 && !(take ^ give))
          fail("register slice below one word every second cycle in a burst");
      end

      // liveness
      idle_valid = (expected.size() > 0 && !out_valid) ? idle_valid + 1 : 0;
      idle_ready = (expected.size() < DEPTH && !in_ready) ? idle_ready + 1 : 0;
      if (idle_valid == PATIENCE)
        fail("taken word never shows at the output");
      if (idle_ready == PATIENCE)
        fail("ready stays low while the slice has room");

      held = out_valid && !out_ready && !flush;
      held_data = out_data;
      if (held)
        stall_cycles++;

      #0.5 clk = 1'b1;
      #0.5;
      cycles++;

      // after the edge
      if (flush) begin
        flushes++;
        flushed_words += expected.size();
        flush_takes += take;
        expected.delete();
        expect_empty("after flush");
      end
      if (!SKID && take && (out_valid !== 1'b1 || out_data !== expected[0]))
        fail("register slice word not visible right after the edge");
      if (expected.size() == 0 && out_valid)
        fail("valid with nothing taken");

      // asynchronous reset now and then
      if (chance(1) && $urandom % 20 == 0) begin
        #1 rst = 1'b1;
        #0.5 expect_empty("right after reset asserts");
        resets++;
        reset_words += expected.size();
        expected.delete();
        held = 1'b0;
        burst_cycle = 0;
        #1 clk = 1'b0;
        #1 clk = 1'b1;
        #0.5 expect_empty("in reset");
        #0.5 rst = 1'b0;
        #0.5 expect_empty("after reset");
      end

      #2 clk = 1'b0;
      #0.5;
    end

    #1 expect_empty("at the end");
    if (full_cycles == 0 || burst_cycles == 0 || stall_cycles == 0 || resets == 0 || (SKID && flushes == 0))
      fail("stimulus missed a full slice, a burst, a stall, a reset or a flush");

    $display("%s WIDTH=%0d: %0d words in %0d cycles, %0d full, %0d burst and %0d stall cycles, %0d flushes dropping %0d words (%0d taken at the flush edge), %0d resets dropping %0d, %0d errors: %s",
             NAME, WIDTH, delivered, cycles, full_cycles, burst_cycles, stall_cycles, flushes,
             flushed_words, flush_takes, resets, reset_words, errors, errors == 0 ? "pass" : "FAIL");
    done = 1'b1;
  end

endmodule

module tb_slices;

  logic done [4];
  int   errors [4];

  slice_harness #(.WIDTH(72), .SKID(1'b0), .WORDS(6000), .NAME("register_slice"))
    u_register_72 (.done(done[0]), .errors(errors[0]));
  slice_harness #(.WIDTH(8), .SKID(1'b0), .WORDS(6000), .NAME("register_slice"))
    u_register_8 (.done(done[1]), .errors(errors[1]));
  slice_harness #(.WIDTH(72), .SKID(1'b1), .WORDS(6000), .NAME("skid_buffer"))
    u_skid_72 (.done(done[2]), .errors(errors[2]));
  slice_harness #(.WIDTH(8), .SKID(1'b1), .WORDS(6000), .NAME("skid_buffer"))
    u_skid_8 (.done(done[3]), .errors(errors[3]));

  initial begin
    int total;
    wait (done[0] && done[1] && done[2] && done[3]);
    total = errors[0] + errors[1] + errors[2] + errors[3];
    if (total == 0)
      $display("PASS slices");
    else
      $display("FAIL slices, %0d errors", total);
    $finish;
  end

  // watchdog
  initial begin
    #100ms;
    $display("FAIL slices, time-out");
    $finish;
  end

endmodule
