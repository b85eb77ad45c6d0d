module feature_engine
  import tenorite_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  input  logic              adm_valid,
  output logic              adm_ready,
  input  logic [7:0]        adm_instrument,
  input  logic              adm_bank,
  input  logic [31:0]       adm_eval_no,

  output logic              row_req_valid,
  input  logic              row_req_ready,
  output logic [7:0]        row_req_instrument,
  input  logic              row_valid,
  input  logic [2:0]        row_beat,
  input  logic [127:0]      row_data,

  output logic              feat_valid,
  input  logic              feat_ready,
  output logic [1023:0]     feat_values,
  output eval_meta_t        feat_meta,
  output top_t              feat_top
);

  localparam logic [15:0] MISSING = 16'h8000;

  // every delta and sum below fits in 36 bits signed (four 32-bit quantities)
  typedef logic signed [35:0] operand_t;

  // a result crosses between the two compute cycles as its low half and a choice, so
  // saturation is decided in the cycle of the subtraction
  typedef enum logic [1:0] {PASS, HIGH, LOW, ABSENT} choice_t;

  typedef struct packed {
    choice_t     choice;
    logic [15:0] value;
  } partial_t;

  function automatic partial_t clamp(input operand_t value, input logic ok);
    logic high_zero;
    logic high_ones;
    partial_t result;
    high_zero = value[35:15] == '0;
    high_ones = &value[35:15];
    result.value = value[15:0];
    if (!ok)
      result.choice = ABSENT;
    else if (high_zero || (high_ones && value[14:0] != '0))
      result.choice = PASS;
    else
      result.choice = choice_t'(value[35] ? LOW : HIGH);
    return result;
  endfunction

  function automatic partial_t diff(input operand_t x, input operand_t y,
                                    input int shift, input logic ok);
    return clamp((x - y) >>> shift, ok);
  endfunction

  function automatic partial_t category(input logic [15:0] value, input logic ok);
    return {ok ? PASS : ABSENT, value};
  endfunction

  function automatic logic [15:0] finish(input partial_t result);
    case (result.choice)
      PASS: return result.value;
      HIGH: return 16'h7fff;
      LOW: return 16'h8001;
      default: return MISSING;
    endcase
  endfunction

  function automatic int scale(input int feature);
    case (feature)
      48, 49, 51, 52: return 1;
      31, 53, 54: return 4;
      default: return 0;
    endcase
  endfunction

  function automatic operand_t signed_word(input logic [31:0] word);
    return operand_t'(signed'(word));
  endfunction

  function automatic operand_t unsigned_word(input logic [31:0] word);
    return operand_t'({1'b0, word});
  endfunction

  // admission and row fetch
  logic [1:0]  rows_open;
  logic        row_tail;
  logic        row_full;
  logic [7:0]  head_instrument;
  logic        head_bank;
  logic [31:0] head_eval_no;
  logic [7:0]  next_instrument;
  logic        next_bank;
  logic [31:0] next_eval_no;
  logic [7:0]  request_instrument;
  logic        request_held;
  logic [31:0] row [32];

  logic [2:0] step;
  logic       computing;
  logic       out_full;
  logic       compute_busy;
  logic       admit;
  logic       last_beat;
  logic       load;
  logic       early;

  // the book takes the next request while it sends beats 6 and 7 and then streams the
  // new beats straight after beat 7. admit early only while the compute stage is idle,
  // so the old row is sure to leave the row register at its last beat.
  assign early = rows_open == 2'd1 && row_tail && !computing && !out_full;
  assign adm_ready = !row_full && (rows_open == 2'd0 || early);
  assign admit = adm_valid && adm_ready;
  assign last_beat = row_valid && row_beat == 3'd7 && rows_open != 2'd0;
  assign load = (last_beat || row_full) && !compute_busy;

  // next state of admission and compute control, shared by the load copies below
  logic [1:0] rows_open_next;
  logic       row_full_next;
  logic       computing_next;
  logic       out_full_next;

  always_comb begin
    rows_open_next = rows_open + 2'(admit) - 2'(last_beat);
    row_full_next = last_beat ? !load : load ? 1'b0 : row_full;
    computing_next = load || (computing && step != 3'd5);
    out_full_next = (computing && step == 3'd5) || (out_full && !feat_ready);
  end

  // the operand registers load in groups, each with its own copy of the load decision,
  // because a single enable for all of them spans too much of the die. keep stops
  // synthesis from merging the copies back into one.
  localparam int LOAD_GROUPS = 8;

  logic [LOAD_GROUPS-1:0] load_group;

  for (genvar g = 0; g < LOAD_GROUPS; g++) begin : load_copy
    logic [1:0] open;
    logic       full;
    logic       busy;

    (* keep *) always_ff @(posedge clk or posedge rst)
      if (rst) begin
        open <= 2'd0;
        full <= 1'b0;
        busy <= 1'b0;
      end else begin
        open <= rows_open_next;
        full <= row_full_next;
        busy <= computing_next || out_full_next;
      end

    assign load_group[g] = (row_valid && row_beat == 3'd7 && open != 2'd0 || full) && !busy;
  end

  // the request leaves in the admission cycle and is held while the book refuses it
  assign row_req_valid = admit || request_held;
  assign row_req_instrument = request_held ? request_instrument : adm_instrument;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      rows_open <= 2'd0;
      row_tail <= 1'b0;
      request_held <= 1'b0;
      row_full <= 1'b0;
    end else begin
      rows_open <= rows_open_next;
      request_held <= row_req_valid && !row_req_ready;
      if (row_valid && row_beat == 3'd5)
        row_tail <= 1'b1;
      else if (last_beat)
        row_tail <= 1'b0;
      row_full <= row_full_next;
    end
  end

  always_ff @(posedge clk) begin
    if (admit)
      request_instrument <= adm_instrument;

    if (last_beat && rows_open == 2'd2) begin
      head_instrument <= next_instrument;
      head_bank <= next_bank;
      head_eval_no <= next_eval_no;
    end
    if (admit && (rows_open == 2'd0 || last_beat)) begin
      head_instrument <= adm_instrument;
      head_bank <= adm_bank;
      head_eval_no <= adm_eval_no;
    end else if (admit) begin
      next_instrument <= adm_instrument;
      next_bank <= adm_bank;
      next_eval_no <= adm_eval_no;
    end

    if (row_valid && rows_open != 2'd0)
      for (int w = 0; w < 4; w++)
        row[{row_beat, 2'(w)}] <= row_data[32*w +: 32];
  end

  // words 28..31 arrive with the last beat and bypass the row register
  logic [31:0] word_as_of_high;
  logic [23:0] word_arrival;

  assign word_as_of_high = last_beat ? row_data[31:0] : row[28];
  assign word_arrival = last_beat ? row_data[55:32] : row[29][23:0];

  // cumulative depth
  logic [33:0] bid_sum [1:3];
  logic [33:0] ask_sum [1:3];

  always_comb begin
    bid_sum[1] = 34'(row[4]) + 34'(row[5]);
    ask_sum[1] = 34'(row[12]) + 34'(row[13]);
    bid_sum[2] = bid_sum[1] + 34'(row[6]);
    ask_sum[2] = ask_sum[1] + 34'(row[14]);
    bid_sum[3] = bid_sum[1] + (34'(row[6]) + 34'(row[7]));
    ask_sum[3] = ask_sum[1] + (34'(row[14]) + 34'(row[15]));
  end

  // operand register
  logic        [31:0] bid_price [4];
  logic        [31:0] ask_price [4];
  logic        [31:0] bid_qty [4];
  logic        [31:0] ask_qty [4];
  logic        [3:0]  bid_ok;
  logic        [3:0]  ask_ok;
  logic        [33:0] bid_depth [1:3];
  logic        [33:0] ask_depth [1:3];
  logic signed [32:0] mid2;
  logic        [32:0] top_qty;
  logic        [31:0] trade_price;
  logic        [31:0] trade_qty;
  logic        [31:0] prior_price;
  logic        [31:0] buy_volume;
  logic        [31:0] sell_volume;
  logic        [31:0] mid_fast;
  logic        [31:0] mid_slow;
  logic        [15:0] update_count;
  logic        [15:0] trade_count;
  logic        [17:0] status;
  logic        [7:0]  instrument;

  always_ff @(posedge clk) begin
    if (load_group[0])
      for (int i = 0; i < 4; i++) begin
        bid_price[i] <= row[i];
        bid_ok[i] <= row[4 + i] != 32'd0;
      end

    if (load_group[1])
      for (int i = 0; i < 4; i++) begin
        ask_price[i] <= row[8 + i];
        ask_ok[i] <= row[12 + i] != 32'd0;
      end

    if (load_group[2])
      for (int i = 0; i < 4; i++)
        bid_qty[i] <= row[4 + i];

    if (load_group[3])
      for (int i = 0; i < 4; i++)
        ask_qty[i] <= row[12 + i];

    if (load_group[4]) begin
      bid_depth[1] <= bid_sum[1];
      bid_depth[2] <= bid_sum[2];
      bid_depth[3] <= bid_sum[3];
      ask_depth[1] <= ask_sum[1];
      ask_depth[2] <= ask_sum[2];
      ask_depth[3] <= ask_sum[3];
      mid2 <= 33'(signed'(row[0])) + 33'(signed'(row[8]));
      top_qty <= 33'(row[4]) + 33'(row[12]);
    end

    if (load_group[5]) begin
      trade_price <= row[16];
      trade_qty <= row[17];
      prior_price <= row[18];
      buy_volume <= row[20];
      sell_volume <= row[21];
    end

    if (load_group[6]) begin
      update_count <= row[19][15:0];
      trade_count <= row[19][31:16];
      mid_fast <= row[22];
      mid_slow <= row[23];
      status <= row[24][17:0];
      instrument <= head_instrument;
    end

    if (load_group[7]) begin
      feat_meta.eval_no <= head_eval_no;
      feat_meta.as_of <= {word_as_of_high, row[27]};
      feat_meta.arrival_ts <= word_arrival;
      feat_meta.instrument <= head_instrument;
      feat_meta.bank <= head_bank;
      feat_meta.gapped <= row[24][31];

      feat_top.bid0 <= row[0];
      feat_top.ask0 <= row[8];
      feat_top.bid0_ok <= row[4] != 32'd0;
      feat_top.ask0_ok <= row[12] != 32'd0;
    end
  end

  // operands
  operand_t bp [4];
  operand_t ap [4];
  operand_t bq [4];
  operand_t aq [4];
  operand_t cb [1:3];
  operand_t ca [1:3];
  operand_t m2;
  operand_t tp;
  operand_t tq;
  operand_t tpp;
  operand_t bv;
  operand_t sv;
  operand_t mef;
  operand_t mes;
  operand_t nupd;
  operand_t ntrd;
  logic     m2_ok;
  logic     trade_ok;
  logic     prior_ok;
  logic     ema_ok;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      bp[i] = signed_word(bid_price[i]);
      ap[i] = signed_word(ask_price[i]);
      bq[i] = unsigned_word(bid_qty[i]);
      aq[i] = unsigned_word(ask_qty[i]);
    end
    for (int k = 1; k < 4; k++) begin
      cb[k] = operand_t'(bid_depth[k]);
      ca[k] = operand_t'(ask_depth[k]);
    end
    m2 = operand_t'(mid2);
    tp = signed_word(trade_price);
    tq = unsigned_word(trade_qty);
    tpp = signed_word(prior_price);
    bv = unsigned_word(buy_volume);
    sv = unsigned_word(sell_volume);
    mef = signed_word(mid_fast);
    mes = signed_word(mid_slow);
    nupd = operand_t'(update_count);
    ntrd = operand_t'(trade_count);
    m2_ok = bid_ok[0] && ask_ok[0];
    trade_ok = status[5];
    prior_ok = status[6];
    ema_ok = status[8];
  end

  // compute sequence

  // a result taken in this cycle frees the stage only in the next, so the load
  // decision does not wait for the ready from the scorer
  assign compute_busy = computing || out_full;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      computing <= 1'b0;
      step <= 3'd0;
      out_full <= 1'b0;
    end else begin
      computing <= computing_next;
      out_full <= out_full_next;
      if (load)
        step <= 3'd0;
      else if (computing)
        step <= step + 3'd1;
    end
  end

  assign feat_valid = out_full;

  // direct features
  partial_t [63:0] direct;
  partial_t [63:0] partial;
  logic [2:0]  bid_levels;
  logic [2:0]  ask_levels;

  always_comb begin
    bid_levels = 3'(bid_ok[0]) + 3'(bid_ok[1]) + 3'(bid_ok[2]) + 3'(bid_ok[3]);
    ask_levels = 3'(ask_ok[0]) + 3'(ask_ok[1]) + 3'(ask_ok[2]) + 3'(ask_ok[3]);

    for (int f = 0; f < 64; f++)
      direct[f] = category(MISSING, 1'b0);

    for (int i = 0; i < 4; i++) begin
      direct[i] = diff(ap[i], bp[i], 0, ask_ok[i] && bid_ok[i]);
      direct[4 + i] = diff(m2, bp[i] <<< 1, 0, m2_ok && bid_ok[i]);
      direct[8 + i] = diff(ap[i] <<< 1, m2, 0, m2_ok && ask_ok[i]);
      direct[12 + i] = diff(bq[i], '0, scale(12 + i), 1'b1);
      direct[16 + i] = diff(aq[i], '0, scale(16 + i), 1'b1);
      direct[43 + i] = diff(bq[i], aq[i], scale(43 + i), 1'b1);
    end

    direct[28] = diff(tp <<< 1, m2, 0, trade_ok && m2_ok);
    direct[29] = diff(tq, '0, scale(29), trade_ok);
    direct[30] = diff(tp, tpp, 0, trade_ok && prior_ok);
    direct[31] = diff(bv, sv, scale(31), 1'b1);
    direct[32] = diff(m2, mef, 0, m2_ok && ema_ok);
    direct[33] = diff(m2, mes, 0, m2_ok && ema_ok);
    direct[34] = diff(mef, mes, 0, ema_ok);
    direct[35] = diff(nupd, '0, 0, 1'b1);
    direct[36] = diff(ntrd, '0, 0, 1'b1);

    for (int i = 0; i < 3; i++) begin
      direct[37 + i] = diff(bp[i], bp[i + 1], 0, bid_ok[i] && bid_ok[i + 1]);
      direct[40 + i] = diff(ap[i + 1], ap[i], 0, ask_ok[i] && ask_ok[i + 1]);
      direct[47 + i] = diff(cb[i + 1], '0, scale(47 + i), 1'b1);
      direct[50 + i] = diff(ca[i + 1], '0, scale(50 + i), 1'b1);
    end

    direct[53] = diff(bv, '0, scale(53), 1'b1);
    direct[54] = diff(sv, '0, scale(54), 1'b1);

    direct[58] = category({11'd0, status[4:0]}, 1'b1);
    direct[59] = category({11'd0, bid_levels, 2'd0} + 16'(bid_levels) + 16'(ask_levels), 1'b1);
    direct[60] = category({8'd0, instrument}, 1'b1);
    direct[61] = category({15'd0, status[7]}, trade_ok);
    direct[62] = category({8'd0, status[16:9]}, !status[17]);
    direct[63] = diff(nupd, ntrd, 0, 1'b1);
  end

  // normalised features, three units of three stages each
  localparam int NORM_UNITS = 3;
  localparam int NORM_ISSUES = 4;

  function automatic int norm_feature(input int unit, input int issue);
    case (unit)
      0: return 20 + issue;
      1: return 24 + issue;
      default: return issue < 3 ? 55 + issue : -1;
    endcase
  endfunction

  operand_t norm_x [NORM_UNITS];
  operand_t norm_y [NORM_UNITS];
  logic     norm_ok [NORM_UNITS];
  logic [1:0] norm_step [NORM_UNITS];

  // each unit selects its operands with its own copy of the step, which keeps the
  // select next to the unit's 72 operand multiplexers
  for (genvar u = 0; u < NORM_UNITS; u++) begin : norm_select
    (* keep *) always_ff @(posedge clk or posedge rst)
      if (rst) norm_step[u] <= 2'd0;
      else if (load) norm_step[u] <= 2'd0;
      else if (computing) norm_step[u] <= norm_step[u] + 2'd1;
  end

  always_comb begin
    norm_x[0] = bq[norm_step[0]];
    norm_y[0] = aq[norm_step[0]];
    norm_ok[0] = 1'b1;

    case (norm_step[1])
      2'd0: begin norm_x[1] = cb[1]; norm_y[1] = ca[1]; end
      2'd1: begin norm_x[1] = cb[2]; norm_y[1] = ca[2]; end
      2'd2: begin norm_x[1] = cb[3]; norm_y[1] = ca[3]; end
      default: begin norm_x[1] = bv; norm_y[1] = sv; end
    endcase
    norm_ok[1] = 1'b1;

    case (norm_step[2])
      2'd0: begin norm_x[2] = bq[0]; norm_y[2] = bq[1]; norm_ok[2] = 1'b1; end
      2'd1: begin norm_x[2] = aq[0]; norm_y[2] = aq[1]; norm_ok[2] = 1'b1; end
      default: begin norm_x[2] = tq; norm_y[2] = operand_t'(top_qty); norm_ok[2] = trade_ok; end
    endcase
  end

  logic [1:0]         issue_1;
  logic [1:0]         issue_2;
  logic               active_1;
  logic               active_2;
  logic [8:0]         norm_group [NORM_UNITS];
  logic [1:0]         norm_place [NORM_UNITS][9];
  operand_t           norm_delta_1 [NORM_UNITS];
  logic               norm_ok_1 [NORM_UNITS];
  logic [18:0]        norm_coarse [NORM_UNITS];
  logic [1:0]         norm_fine [NORM_UNITS];
  logic               norm_ok_2 [NORM_UNITS];
  logic [15:0]        norm_value [NORM_UNITS];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      active_1 <= 1'b0;
      active_2 <= 1'b0;
    end else begin
      active_1 <= computing && step < 3'(NORM_ISSUES);
      active_2 <= active_1;
    end
  end

  // the scale by 2^-n is spread over three cycles to keep priority chains short. the
  // sum gives nibble flags, the next cycle picks the leading nibble and shifts by four
  // bits per nibble, the output write shifts the last 0 to 3 bits.
  always_ff @(posedge clk) begin
    issue_1 <= step[1:0];
    issue_2 <= issue_1;

    for (int u = 0; u < NORM_UNITS; u++) begin
      operand_t           total;
      logic [3:0]         nibble;
      logic signed [49:0] scaled;
      logic [18:0]        coarse;
      logic [1:0]         fine;

      // sum, difference and nibbles
      total = norm_x[u] + norm_y[u];
      for (int j = 0; j < 9; j++) begin
        nibble = total[4*j +: 4];
        norm_group[u][j] <= nibble != '0;
        norm_place[u][j] <= nibble[3] ? 2'd3 : nibble[2] ? 2'd2 : nibble[1] ? 2'd1 : 2'd0;
      end
      norm_delta_1[u] <= norm_x[u] - norm_y[u];
      norm_ok_1[u] <= norm_ok[u];

      // leading nibble and coarse shift
      scaled = {norm_delta_1[u], 14'd0};
      coarse = '0;
      fine = '0;
      for (int j = 0; j < 9; j++)
        if (norm_group[u][j] && (norm_group[u] >> (j + 1)) == '0) begin
          coarse = coarse | 19'(scaled >>> (4 * j));
          fine = fine | norm_place[u][j];
        end
      norm_coarse[u] <= coarse;
      norm_fine[u] <= fine;
      norm_ok_2[u] <= norm_ok_1[u] && norm_group[u] != '0;
    end
  end

  // both operands are never negative, so |x - y| <= x + y < 2^(n+1) and the scaled
  // value lies in [-32768, 32767]. only -32768 needs saturating.
  always_comb
    for (int u = 0; u < NORM_UNITS; u++) begin
      logic [15:0] scaled;
      scaled = 16'(norm_coarse[u] >> norm_fine[u]);
      if (!norm_ok_2[u])
        norm_value[u] = MISSING;
      else if (scaled == 16'h8000)
        norm_value[u] = 16'h8001;
      else
        norm_value[u] = scaled;
    end

  // output register
  always_ff @(posedge clk) begin
    if (computing && step == 3'd0)
      partial <= direct;

    if (computing && step == 3'd1)
      for (int f = 0; f < 64; f++)
        if (!(f >= 20 && f <= 27) && !(f >= 55 && f <= 57))
          feat_values[16*f +: 16] <= finish(partial[f]);

    if (active_2)
      for (int u = 0; u < NORM_UNITS; u++)
        for (int i = 0; i < NORM_ISSUES; i++)
          if (issue_2 == 2'(i) && norm_feature(u, i) >= 0)
            feat_values[16*norm_feature(u, i) +: 16] <= norm_value[u];
  end

endmodule
