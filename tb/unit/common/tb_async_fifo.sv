`timescale 1ns / 1ps

module tb_async_fifo;

  real wr_period = 8.0, rd_period = 10.6667;
  int resets = 60;
  int errors = 0;

  // clocks with slow sinusoidal wander, so the phase between them keeps sliding
  logic wr_clk = 1'b0, rd_clk = 1'b0;
  real wr_edge = 0.0, rd_edge = 0.37;

  initial begin
    void'($value$plusargs("wr_period=%f", wr_period));
    void'($value$plusargs("rd_period=%f", rd_period));
    void'($value$plusargs("resets=%d", resets));
  end

  initial forever begin
    wr_edge = wr_edge + 0.5 * wr_period * (1.0 + 300.0e-6 * $sin(wr_edge / 5000.0));
    #(wr_edge - $realtime);
    wr_clk = ~wr_clk;
  end

  initial forever begin
    rd_edge = rd_edge + 0.5 * rd_period * (1.0 - 300.0e-6 * $sin(rd_edge / 3100.0));
    #(rd_edge - $realtime);
    rd_clk = ~rd_clk;
  end

  // resets through the same synchronizers as the design
  logic wr_raw = 1'b1, rd_raw = 1'b1, wr_rst, rd_rst;

  reset_sync wr_sync (.clk(wr_clk), .rst_in(wr_raw), .rst_out(wr_rst));
  reset_sync rd_sync (.clk(rd_clk), .rst_in(rd_raw), .rst_out(rd_rst));

  logic        wr_valid = 1'b0, wr_ready, rd_valid, rd_ready = 1'b0;
  logic [31:0] wr_data, rd_data;
  logic        wr_in_reset, rd_in_reset;

  async_fifo #(.WIDTH(32), .DEPTH_LOG2(4)) dut (
    .wr_clk(wr_clk), .wr_rst(wr_rst), .wr_valid(wr_valid), .wr_ready(wr_ready), .wr_data(wr_data),
    .rd_clk(rd_clk), .rd_rst(rd_rst), .rd_valid(rd_valid), .rd_ready(rd_ready), .rd_data(rd_data),
    .wr_in_reset(wr_in_reset), .rd_in_reset(rd_in_reset)
  );

  // writer: data is {epoch, sequence}; the epoch changes at every reset event
  // words accepted after a reset event but before the write side has seen it are lost
  // with the FIFO, and are counted so that the reader knows where the new epoch starts.
  int epoch = 0, write_seq = 0, written = 0;
  int window_accepts [int];
  bit in_window = 0, first_pending = 0, stop_writer = 0;
  int first_write_wait = 0, worst_first_write = 0;
  bit wr_event = 0;

  assign wr_data = {8'(epoch), 24'(write_seq)};

  // the outcome of the edge is sampled first, and inputs change 1 ns later
  always @(posedge wr_clk) begin
    automatic bit fire = wr_valid && wr_ready;
    automatic bit noticed = !dut.wr_enable;
    #1;
    if (wr_event) begin
      wr_event = 0;
      epoch++;
      write_seq = 0;
      window_accepts[epoch] = 0;
      in_window = 1;
      first_pending = 1;
      first_write_wait = 0;
    end

    if (fire) begin
      if (in_window)
        window_accepts[epoch]++;
      write_seq++;
      written++;
      if (first_pending) begin
        first_pending = 0;
        if (first_write_wait > worst_first_write) worst_first_write = first_write_wait;
      end
    end
    if (noticed)
      in_window = 0;
    if (first_pending && !wr_raw && !rd_raw && !wr_rst)
      first_write_wait++;

    // valid stays high while a first transfer after a reset is due
    wr_valid = !wr_rst && !stop_writer && (first_pending || ($urandom % 5 != 0));
  end

  // reader
  int read_epoch = 0, read_seq = -1, read_count = 0, stale_cycles = 0;
  realtime last_event_time = 0;

  always @(posedge rd_clk) begin
    if (rd_valid && rd_ready) begin
      automatic int e = int'(rd_data[31:24]);
      automatic int s = int'(rd_data[23:0]);
      read_count++;
      if (e < read_epoch || (e < epoch && $realtime - last_event_time > 4 * rd_period
                             && e != read_epoch)) begin
        $display("ERROR %t: stale word epoch %0d seq %0d (current %0d)", $realtime, e, s, epoch);
        errors++;
      end else if (e == read_epoch) begin
        if (s != read_seq + 1) begin
          $display("ERROR %t: epoch %0d seq %0d after %0d", $realtime, e, s, read_seq);
          errors++;
        end
      end else begin
        if (e < epoch && $realtime - last_event_time > 4 * rd_period) begin
          $display("ERROR %t: word of old epoch %0d after reset", $realtime, e);
          errors++;
        end
        if (s != window_accepts[e]) begin
          $display("ERROR %t: epoch %0d starts at seq %0d, %0d were lost in the reset window",
                   $realtime, e, s, window_accepts[e]);
          errors++;
        end
      end
      read_epoch = e;
      read_seq = s;
    end
    #1 rd_ready = !rd_rst && ($urandom % 4 != 0 || read_count % 7 == 0);
  end

  // old words may only be read in the few cycles before the far reset is seen
  always @(posedge rd_clk)
    if (rd_valid && int'(rd_data[31:24]) < epoch && $realtime - last_event_time > 4 * rd_period) begin
      $display("ERROR %t: rd_valid with a word of epoch %0d after a reset", $realtime, rd_data[31:24]);
      errors++;
    end

  // ports refuse transfers while either side is in reset
  int rd_raw_cycles = 0, wr_raw_cycles = 0;

  always @(posedge wr_clk) begin
    rd_raw_cycles = rd_raw ? rd_raw_cycles + 1 : 0;
    if (wr_ready && (wr_rst || rd_raw_cycles > 3)) begin
      $display("ERROR %t: wr_ready while a side is in reset", $realtime);
      errors++;
    end
    if (!wr_in_reset && (wr_rst || rd_raw_cycles > 3)) begin
      $display("ERROR %t: wr_in_reset low while a side is in reset", $realtime);
      errors++;
    end
    if (wr_in_reset && wr_ready) begin
      $display("ERROR %t: wr_ready with wr_in_reset", $realtime);
      errors++;
    end
  end

  always @(posedge rd_clk) begin
    wr_raw_cycles = wr_raw ? wr_raw_cycles + 1 : 0;
    if (rd_valid && (rd_rst || wr_raw_cycles > 3)) begin
      $display("ERROR %t: rd_valid while a side is in reset", $realtime);
      errors++;
    end
    if (!rd_in_reset && (rd_rst || wr_raw_cycles > 3)) begin
      $display("ERROR %t: rd_in_reset low while a side is in reset", $realtime);
      errors++;
    end
  end

  // reset schedule
  task automatic pulse(input bit write_side, input real length);
    last_event_time = $realtime;
    wr_event = 1;
    if (write_side) wr_raw = 1'b1; else rd_raw = 1'b1;
    #(length);
    if (write_side) wr_raw = 1'b0; else rd_raw = 1'b0;
  endtask

  initial begin
    #53 wr_raw = 1'b0;
    #71 rd_raw = 1'b0;
    #2000;
    for (int i = 0; i < resets; i++) begin
      #($urandom_range(1500, 4000) + $urandom_range(0, 999) / 1000.0);
      case (i % 4)
        0: pulse(1, 0.7);
        1: pulse(0, 0.9);
        2: pulse(1, $urandom_range(5, 200));
        default: pulse(0, $urandom_range(5, 200));
      endcase
      if (i % 9 == 5) begin
        // both sides, overlapping
        #(3.3);
        last_event_time = $realtime;
        wr_event = 1;
        wr_raw = 1'b1;
        #(7.1) rd_raw = 1'b1;
        #(40) wr_raw = 1'b0;
        #(13) rd_raw = 1'b0;
      end
    end
    #3000;
    stop_writer = 1;
    #2000;
    if (read_epoch != epoch || read_seq + 1 != write_seq) begin
      $display("ERROR: end of run read epoch %0d seq %0d, written epoch %0d count %0d",
               read_epoch, read_seq, epoch, write_seq);
      errors++;
    end
    $display("wr %.3f ns rd %.3f ns: %0d resets, %0d words written, %0d read", wr_period,
             rd_period, epoch, written, read_count);
    $display("worst wait from release to the first write: %0d wr cycles", worst_first_write);
    if (errors == 0) $display("PASS tb_async_fifo");
    else $display("FAIL tb_async_fifo: %0d errors", errors);
    $finish;
  end

endmodule
