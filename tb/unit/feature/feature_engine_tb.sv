`timescale 1ns / 1ps

module feature_engine_tb;
  import tenorite_pkg::*;

  localparam int MAX_CASES = 65536;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  logic           adm_valid;
  logic [FE_SEQUENCE_COPIES-1:0] adm_valid_copy;
  logic [FE_SEQUENCE_COPIES-1:0] adm_ready_copy;
  logic           adm_ready;
  logic [7:0]     adm_instrument;
  logic           adm_bank;
  logic [31:0]    adm_eval_no;
  logic           row_req_valid;
  logic           row_req_ready;
  logic [7:0]     row_req_instrument;
  logic           row_valid;
  logic [2:0]     row_beat;
  logic [FE_SEQUENCE_COPIES:0][2:0] row_beat_copy;
  logic [ROW_TAKE_COPIES-1:0][7:0] row_take;
  logic [127:0]   row_data;
  logic           feat_valid;
  logic           feat_ready;
  logic [1023:0]  feat_values;
  eval_meta_t     feat_meta;
  top_t           feat_top;

  feature_engine dut (.*);

  // the core registers a copy of the admission valid beside each sequence copy
  assign adm_valid_copy = {FE_SEQUENCE_COPIES{adm_valid}};

  // cases from the generator: instrument, bank, eval_no, 32 row words
  logic [7:0]  case_instrument [MAX_CASES];
  logic        case_bank [MAX_CASES];
  logic [31:0] case_eval_no [MAX_CASES];
  logic [31:0] case_row [MAX_CASES][32];
  int          cases;

  // stimulus knobs, percent
  int adm_rate;
  int req_ready_rate;
  int beat_rate;
  int feat_ready_rate;
  int book_latency;

  int   out_file;
  longint cycle;
  longint adm_cycle [MAX_CASES];
  int   latency_min;
  int   latency_max;
  longint last_adm_cycle;
  int   interval_min;
  int   sent;
  int   received;

  function automatic bit chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  initial begin
    string in_name;
    string out_name;
    int in_file;
    int seed;

    if (!$value$plusargs("cases=%s", in_name))
      $fatal(1, "missing +cases=");
    if (!$value$plusargs("out=%s", out_name))
      $fatal(1, "missing +out=");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("adm_rate=%d", adm_rate))
      adm_rate = 100;
    if (!$value$plusargs("req_ready_rate=%d", req_ready_rate))
      req_ready_rate = 100;
    if (!$value$plusargs("beat_rate=%d", beat_rate))
      beat_rate = 100;
    if (!$value$plusargs("feat_ready_rate=%d", feat_ready_rate))
      feat_ready_rate = 100;
    if (!$value$plusargs("book_latency=%d", book_latency))
      book_latency = 1;
    void'($urandom(seed));

    in_file = $fopen(in_name, "r");
    if (in_file == 0)
      $fatal(1, "cannot open %s", in_name);
    cases = 0;
    while (!$feof(in_file) && cases < MAX_CASES) begin
      int got;
      logic [31:0] instrument;
      logic [31:0] bank;
      got = $fscanf(in_file, "%h %h %h", instrument, bank, case_eval_no[cases]);
      if (got != 3)
        break;
      case_instrument[cases] = instrument[7:0];
      case_bank[cases] = bank[0];
      for (int w = 0; w < 32; w++)
        if ($fscanf(in_file, "%h", case_row[cases][w]) != 1)
          $fatal(1, "short row in case %0d", cases);
      cases++;
    end
    $fclose(in_file);
    if (cases == 0)
      $fatal(1, "no cases read from %s", in_name);

    out_file = $fopen(out_name, "w");
    if (out_file == 0)
      $fatal(1, "cannot open %s", out_name);
  end

  // admissions
  logic admitted;

  assign admitted = adm_valid && adm_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      adm_valid <= 1'b0;
      sent <= 0;
      last_adm_cycle <= -1;
      interval_min <= 1 << 30;
    end else begin
      if (adm_valid && adm_ready) begin
        adm_cycle[sent] <= cycle;
        if (last_adm_cycle >= 0 && int'(cycle - last_adm_cycle) < interval_min)
          interval_min <= int'(cycle - last_adm_cycle);
        last_adm_cycle <= cycle;
        sent <= sent + 1;
      end
      if (!adm_valid || adm_ready) begin
        int next;
        next = sent + ((adm_valid && adm_ready) ? 1 : 0);
        adm_valid <= next < cases && chance(adm_rate);
        if (next < cases) begin
          adm_instrument <= case_instrument[next];
          adm_bank <= case_bank[next];
          adm_eval_no <= case_eval_no[next];
        end
      end
    end
  end

  // book row read service: takes the next request while it sends the last two beats
  int     book_queue [$];
  longint book_start [$];
  int     book_beat;
  int     beat_row;
  int     requested;

  always_ff @(posedge clk) begin
    if (rst) begin
      row_req_ready <= 1'b0;
      row_valid <= 1'b0;
      row_take <= '0;
      book_beat <= 0;
      requested <= 0;
    end else begin
      int beat;
      beat = book_beat;
      row_valid <= 1'b0;
      row_take <= '0;

      if (row_req_valid && row_req_ready) begin
        if (requested >= sent + (admitted ? 1 : 0))
          $fatal(1, "row request without admission");
        if (row_req_instrument != case_instrument[requested])
          $fatal(1, "row request for instrument %0d, admitted %0d",
                 row_req_instrument, case_instrument[requested]);
        book_queue.push_back(requested);
        book_start.push_back(cycle + longint'(book_latency));
        requested <= requested + 1;
      end

      if (book_queue.size() != 0 && cycle >= book_start[0]
          && (beat == 0 || chance(beat_rate))) begin
        row_valid <= 1'b1;
        row_beat <= 3'(beat);
        row_beat_copy <= {(FE_SEQUENCE_COPIES + 1){3'(beat)}};
        row_take <= {ROW_TAKE_COPIES{8'(1) << beat}};
        beat_row <= book_queue[0];
        for (int w = 0; w < 4; w++)
          row_data[32*w +: 32] <= case_row[book_queue[0]][4*beat + w];
        beat++;
        if (beat == 8) begin
          void'(book_queue.pop_front());
          void'(book_start.pop_front());
          beat = 0;
        end
      end
      book_beat <= beat;

      row_req_ready <= (book_queue.size() == 0 || (book_queue.size() == 1 && beat >= 6))
                       && chance(req_ready_rate);
    end
  end

  // a beat must never land on a row that waits for the compute, and beat b of a newer row
  // must not land before the compute has run its step b + 8, the last that reads beat b
  int computed_rows;

  always_ff @(posedge clk)
    if (rst) begin
      computed_rows <= 0;
    end else begin
      if (dut.start)
        computed_rows <= computed_rows + 1;
      // the row register takes beats without looking at the rows open
      if (row_valid && dut.control.rows_open == 2'd0)
        $fatal(1, "a beat arrived with no row open");
      // the core's copies of the admission valid take each copy's own ready
      if (adm_ready_copy != {FE_SEQUENCE_COPIES{adm_ready}})
        $fatal(1, "a sequence copy's ready differs from the engine's");
      if (row_valid && row_beat == 3'd0 && dut.control.waiting)
        $fatal(1, "beat 0 arrived while a row waited for the compute");
      // feat_meta is taken a cycle after the start from the pending fields
      if (dut.admit && (dut.start || dut.take_meta))
        $fatal(1, "an admission fell on a start or the cycle after it");
      if (row_valid && beat_row >= computed_rows && dut.control.computing
          && (int'(dut.control.step) < int'(row_beat) + 8
              || (int'(dut.control.step) == int'(row_beat) + 8 && !dut.control.run)))
        $fatal(1, "beat %0d of row %0d arrived at step %0d of row %0d", row_beat, beat_row,
               dut.control.step, computed_rows - 1);
    end

  // results
  always_ff @(posedge clk) begin
    if (rst) begin
      feat_ready <= 1'b0;
      received <= 0;
      latency_min <= 1 << 30;
      latency_max <= 0;
    end else begin
      feat_ready <= chance(feat_ready_rate);
      if (feat_valid && feat_ready) begin
        $fwrite(out_file, "%08x %02x %0d %0d %016x %06x %08x %08x %0d %0d %0256x\n",
                feat_meta.eval_no, feat_meta.instrument, feat_meta.bank, feat_meta.gapped,
                feat_meta.as_of, feat_meta.arrival_ts, feat_top.bid0, feat_top.ask0,
                feat_top.bid0_ok, feat_top.ask0_ok, feat_values);
        received <= received + 1;
        if (received + 1 == cases) begin
          $display("cases %0d latency_min %0d latency_max %0d interval_min %0d cycles %0d",
                   cases, latency_min, latency_max, interval_min, cycle);
          $fclose(out_file);
          $finish;
        end
      end
    end
  end

  // latency from admission to the first cycle of feat_valid
  logic feat_valid_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      feat_valid_seen <= 1'b0;
    end else begin
      if (feat_valid && !feat_valid_seen) begin
        int latency;
        latency = int'(cycle - adm_cycle[received]);
        if (latency < latency_min)
          latency_min <= latency;
        if (latency > latency_max)
          latency_max <= latency;
      end
      feat_valid_seen <= feat_valid && !feat_ready;
    end
  end

  always_ff @(posedge clk)
    cycle <= rst ? 0 : cycle + 1;

  initial begin
    repeat (4) @(posedge clk);
    rst <= 1'b0;
  end

  initial begin
    #(64'd100 * MAX_CASES * 200);
    $fatal(1, "time-out with %0d of %0d results", received, cases);
  end

endmodule
