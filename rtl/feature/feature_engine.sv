module feature_engine
  import tenorite_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  input  logic              adm_valid,
  input  logic [FE_SEQUENCE_COPIES-1:0] adm_valid_copy,
  output logic [FE_SEQUENCE_COPIES-1:0] adm_ready_copy,
  output logic              adm_ready,
  input  logic [7:0]        adm_instrument,
  input  logic              adm_bank,
  input  logic [31:0]       adm_eval_no,

  output logic              row_req_valid,
  input  logic              row_req_ready,
  output logic [7:0]        row_req_instrument,
  input  logic              row_valid,
  input  logic [FE_SEQUENCE_COPIES:0][2:0] row_beat_copy,
  input  logic [ROW_TAKE_COPIES-1:0][7:0] row_take,
  input  logic [127:0]      row_data,

  output logic              feat_valid,
  input  logic              feat_ready,
  output logic [1023:0]     feat_values,
  output eval_meta_t        feat_meta,
  output top_t              feat_top
);

  localparam logic [15:0] MISSING = 16'h8000;
  localparam logic [3:0]  LAST_STEP = 4'd13;
  // the book's last beat number copy belongs to the control
  localparam int CONTROL_COPY = FE_SEQUENCE_COPIES;
  // row_take copies: row words, beat pairs and flags, level and flow sums
  localparam int TAKE_WORDS = 0;
  localparam int TAKE_PAIRS = 1;
  localparam int TAKE_SUMS = 2;

  // 36 bits signed hold every sum of eight 32-bit quantities
  typedef logic signed [35:0] operand_t;

  // saturation split over two cycles
  typedef struct packed {
    logic        ok;
    logic        high_zero;
    logic        high_ones;
    logic        negative;
    logic [15:0] value;
  } partial_t;

  // clamp18 split the same way
  typedef enum logic [1:0] {PASS, HIGH, LOW, ABSENT} choice_t;

  typedef struct packed {
    choice_t     choice;
    logic [17:0] value;
  } wide_partial_t;

  typedef struct packed {
    logic [35:0] sum;
    logic [35:0] carry;
  } carry_save_t;

  // compute sequence state
  typedef struct packed {
    logic [1:0] rows_open;
    logic       waiting;
    logic       open_started;
    logic [3:0] count;
    logic [3:0] step;
    logic       run;
    logic       computing;
    logic       complete;
    logic       out_full;
  } sequence_t;

  function automatic partial_t clamp(input operand_t value, input logic ok);
    partial_t result;
    result.ok = ok;
    result.high_zero = value[35:15] == '0;
    result.high_ones = &value[35:15];
    result.negative = value[35];
    result.value = value[15:0];
    return result;
  endfunction

  function automatic partial_t category(input logic [15:0] value, input logic ok);
    return {ok, 1'b1, 1'b0, 1'b0, value};
  endfunction

  function automatic logic [15:0] finish(input partial_t result);
    if (!result.ok)
      return MISSING;
    else if (result.high_zero || (result.high_ones && result.value[14:0] != '0))
      return result.value;
    else
      return result.negative ? 16'h8001 : 16'h7fff;
  endfunction

  function automatic logic [15:0] saturate(input operand_t value, input logic ok);
    return finish(clamp(value, ok));
  endfunction

  function automatic wide_partial_t clamp_wide(input operand_t value, input logic ok);
    wide_partial_t result;
    result.value = value[17:0];
    if (!ok)
      result.choice = ABSENT;
    else if (value[35:17] == '0 || (&value[35:17] && value[16:0] != '0))
      result.choice = PASS;
    else
      result.choice = choice_t'(value[35] ? LOW : HIGH);
    return result;
  endfunction

  function automatic logic signed [17:0] finish_wide(input wide_partial_t result);
    case (result.choice)
      PASS: return result.value;
      HIGH: return 18'sd131071;
      LOW: return -18'sd131071;
      default: return '0;
    endcase
  endfunction

  function automatic carry_save_t compress(input logic [35:0] a, input logic [35:0] b,
                                           input logic [35:0] c);
    carry_save_t result;
    result.sum = a ^ b ^ c;
    result.carry = {(a[34:0] & b[34:0]) | (a[34:0] & c[34:0]) | (b[34:0] & c[34:0]), 1'b0};
    return result;
  endfunction

  // carry-save sums
  function automatic operand_t sum3(input operand_t a, input operand_t b, input operand_t c);
    carry_save_t row;
    row = compress(a, b, c);
    return row.sum + row.carry;
  endfunction

  function automatic operand_t sum4(input operand_t a, input operand_t b, input operand_t c,
                                    input operand_t d);
    carry_save_t first;
    carry_save_t second;
    first = compress(a, b, c);
    second = compress(first.sum, first.carry, d);
    return second.sum + second.carry;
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

  // T[k] = min(131071, round(2^33 / (2^16 + 64k)))
  function automatic logic [16:0] reciprocal_entry(input int index);
    longint unsigned denominator;
    longint unsigned entry;
    denominator = 64'd65536 + 64'd64 * longint'(index);
    entry = ((64'd1 << 34) + denominator) / (64'd2 * denominator);
    return entry > 64'd131071 ? 17'd131071 : 17'(entry);
  endfunction

  // the compute reads a word of beat b no later than step b + 8. the book streams the
  // next row only after beat 7 and at least two cycles after its request, so a row may
  // be admitted once the one in compute has reached step 6.
  function automatic logic admissible(input logic [1:0] rows_open, input logic waiting,
                                      input logic open_started, input logic [3:0] step,
                                      input logic computing);
    return !waiting && (rows_open == 2'd0 ? !computing || step >= 4'd6
                                          : rows_open == 2'd1 && open_started && step >= 4'd6);
  endfunction

  // a step runs once every beat before it is in the row register, so a late beat holds
  // the whole sequence and every pipeline keeps its timing in steps.
  function automatic sequence_t advance(input sequence_t state, input logic admit,
                                        input logic beat_in, input logic [2:0] beat_number,
                                        input logic taken);
    sequence_t next;
    logic beat;
    logic first_beat;
    logic last_beat;
    logic start;
    logic finishing;

    beat = beat_in && state.rows_open != 2'd0;
    first_beat = beat && beat_number == 3'd0;
    last_beat = beat && beat_number == 3'd7;
    start = (first_beat || state.waiting) && !state.computing && !state.out_full;
    finishing = state.computing && state.run && state.step == LAST_STEP;

    next.rows_open = state.rows_open + 2'(admit) - 2'(last_beat);
    next.waiting = (first_beat || state.waiting) && !start;
    next.count = beat ? 4'(beat_number) + 4'd1 : state.count;
    if (start)
      next.open_started = next.count != 4'd8;
    else if (last_beat)
      next.open_started = 1'b0;
    else
      next.open_started = state.open_started;
    next.computing = start || (state.computing && !finishing);
    next.step = start ? 4'd1 : state.run ? state.step + 4'd1 : state.step;
    next.complete = start ? next.count == 4'd8 : state.complete || last_beat;
    next.run = next.computing && (next.complete || next.count >= next.step);
    next.out_full = finishing || (state.out_full && !taken);
    return next;
  endfunction

  // admission and row fetch
  sequence_t   control;
  sequence_t   control_next;
  logic        request_held;
  logic [7:0]  request_instrument;
  logic [7:0]  pending_instrument;
  logic        pending_bank;
  logic [31:0] pending_eval_no;
  logic [31:0] row [32];

  logic       admit;
  logic       start;
  (* keep *) logic start_on_beat, start_on_idle;

  assign adm_ready = admissible(control.rows_open, control.waiting, control.open_started,
                                control.step, control.computing);
  assign admit = adm_valid && adm_ready;

  // row_valid comes from the book's last register and reaches every sequence copy, so
  // the next state is formed for both of its values and row_valid only selects. keep
  // holds the two results apart, which leaves one LUT between row_valid and a register.
  (* keep *) sequence_t control_on_beat, control_on_idle;

  assign control_on_beat = advance(control, admit, 1'b1, row_beat_copy[CONTROL_COPY],
                                   feat_ready);
  assign control_on_idle = advance(control, admit, 1'b0, row_beat_copy[CONTROL_COPY],
                                   feat_ready);
  assign control_next = row_valid ? control_on_beat : control_on_idle;

  assign start_on_beat = (control.rows_open != 2'd0 && row_beat_copy[CONTROL_COPY] == 3'd0
                          || control.waiting)
                         && !control.computing && !control.out_full;
  assign start_on_idle = control.waiting && !control.computing && !control.out_full;
  assign start = row_valid ? start_on_beat : start_on_idle;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      control <= '0;
      request_held <= 1'b0;
    end else begin
      control <= control_next;
      request_held <= row_req_valid && !row_req_ready;
    end

  assign feat_valid = control.out_full;

  // the step, one-hot, and its run enable in one copy per group of registers, each
  // following the handshakes on its own, because one copy would drive several thousand
  // enables across the engine. keep stops synthesis from merging the copies. each copy
  // reads its own copy of the admission valid and of the beat number.
  localparam int GROUPS = FE_SEQUENCE_COPIES;
  localparam int VWAP_UNIT = 4;
  localparam int SUM_GROUP = 5;
  localparam int LOGN_GROUP = 6;
  localparam int DELTA_GROUP = 7;
  localparam int DIRECT_GROUP = 8;
  localparam int OUTPUT_GROUP = 9;
  localparam int OUTPUT_GROUPS = 4;

  logic [13:2] group_at [GROUPS];
  logic        group_run [GROUPS];
  logic        group_output [GROUPS];

  for (genvar g = 0; g < GROUPS; g++) begin : sequence_copy
    sequence_t   copy;
    sequence_t   copy_next;
    logic [13:2] copy_at;
    logic        copy_admit;
    logic        copy_output;
    (* keep *) sequence_t copy_on_beat, copy_on_idle;
    (* keep *) logic [13:2] at_on_beat, at_on_idle;

    assign adm_ready_copy[g] = admissible(copy.rows_open, copy.waiting, copy.open_started,
                                          copy.step, copy.computing);
    assign copy_admit = adm_valid_copy[g] && adm_ready_copy[g];
    assign copy_on_beat = advance(copy, copy_admit, 1'b1, row_beat_copy[g], feat_ready);
    assign copy_on_idle = advance(copy, copy_admit, 1'b0, row_beat_copy[g], feat_ready);
    assign copy_next = row_valid ? copy_on_beat : copy_on_idle;

    for (genvar s = 2; s <= 13; s++) begin : step_decode
      assign at_on_beat[s] = copy_on_beat.step == 4'(s);
      assign at_on_idle[s] = copy_on_idle.step == 4'(s);
    end

    // the output write of step 9 leaves a register of its own, so that no gate sits
    // between the copy and the 256 enables it drives. it equals run && at[9].
    (* keep *) always_ff @(posedge clk or posedge rst)
      if (rst) begin
        copy <= '0;
        copy_at <= '0;
        copy_output <= 1'b0;
      end else begin
        copy <= copy_next;
        copy_at <= row_valid ? at_on_beat : at_on_idle;
        copy_output <= row_valid ? copy_on_beat.run && at_on_beat[9]
                                 : copy_on_idle.run && at_on_idle[9];
      end

    assign group_at[g] = copy_at;
    assign group_run[g] = copy.run;
    assign group_output[g] = copy_output;
  end

  // the request leaves in the admission cycle and is held while the book refuses it
  assign row_req_valid = admit || request_held;
  assign row_req_instrument = request_held ? request_instrument : adm_instrument;

  // row register and beat sums
  logic [32:0]        bid_pair [2];
  logic [32:0]        ask_pair [2];
  logic [3:0]         bid_ok;
  logic [3:0]         ask_ok;
  logic [32:0]        level_total [4];
  logic signed [32:0] level_diff [4];
  logic signed [32:0] pair_diff [2];
  logic [33:0]        trade_total;
  logic signed [33:0] trade_diff;
  logic [32:0]        flow_total;
  logic signed [32:0] flow_diff;

  always_ff @(posedge clk) begin
    if (admit) begin
      request_instrument <= adm_instrument;
      pending_instrument <= adm_instrument;
      pending_bank <= adm_bank;
      pending_eval_no <= adm_eval_no;
    end

    // the book sends rows only on request, so a beat always finds a row open and
    // row_take needs no qualification (checked in the feature engine testbench)
    for (int b = 0; b < 8; b++)
      if (row_take[TAKE_WORDS][b])
        for (int w = 0; w < 4; w++)
          row[4*b + w] <= row_data[32*w +: 32];

    if (row_take[TAKE_PAIRS][1]) begin
      bid_pair[0] <= 33'(row_data[31:0]) + 33'(row_data[63:32]);
      bid_pair[1] <= 33'(row_data[95:64]) + 33'(row_data[127:96]);
      pair_diff[0] <= 33'(row_data[31:0]) - 33'(row_data[63:32]);
      for (int i = 0; i < 4; i++)
        bid_ok[i] <= row_data[32*i +: 32] != '0;
    end

    if (row_take[TAKE_PAIRS][3]) begin
      ask_pair[0] <= 33'(row_data[31:0]) + 33'(row_data[63:32]);
      ask_pair[1] <= 33'(row_data[95:64]) + 33'(row_data[127:96]);
      pair_diff[1] <= 33'(row_data[31:0]) - 33'(row_data[63:32]);
      for (int i = 0; i < 4; i++)
        ask_ok[i] <= row_data[32*i +: 32] != '0;
    end

    if (row_take[TAKE_SUMS][3])
      for (int i = 0; i < 4; i++) begin
        level_total[i] <= 33'(row[4 + i]) + 33'(row_data[32*i +: 32]);
        level_diff[i] <= 33'(row[4 + i]) - 33'(row_data[32*i +: 32]);
      end

    if (row_take[TAKE_SUMS][4]) begin
      trade_total <= 34'(level_total[0]) + 34'(row_data[63:32]);
      trade_diff <= 34'(row_data[63:32]) - 34'(level_total[0]);
    end

    if (row_take[TAKE_SUMS][5]) begin
      flow_total <= 33'(row_data[31:0]) + 33'(row_data[63:32]);
      flow_diff <= 33'(row_data[31:0]) - 33'(row_data[63:32]);
    end
  end

  // operands
  operand_t bp [4];
  operand_t ap [4];
  operand_t bq [4];
  operand_t aq [4];
  operand_t tp;
  operand_t tq;
  operand_t tpp;
  operand_t bv;
  operand_t sv;
  operand_t mef;
  operand_t mes;
  operand_t nupd;
  operand_t ntrd;
  logic [17:0] status;
  logic        m2_ok;
  logic        trade_ok;
  logic        prior_ok;
  logic        ema_ok;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      bp[i] = signed_word(row[i]);
      ap[i] = signed_word(row[8 + i]);
      bq[i] = unsigned_word(row[4 + i]);
      aq[i] = unsigned_word(row[12 + i]);
    end
    tp = signed_word(row[16]);
    tq = unsigned_word(row[17]);
    tpp = signed_word(row[18]);
    nupd = operand_t'(row[19][15:0]);
    ntrd = operand_t'(row[19][31:16]);
    bv = unsigned_word(row[20]);
    sv = unsigned_word(row[21]);
    mef = signed_word(row[22]);
    mes = signed_word(row[23]);
    status = row[24][17:0];
    m2_ok = bid_ok[0] && ask_ok[0];
    trade_ok = status[5];
    prior_ok = status[6];
    ema_ok = status[8];
  end

  // sums, mid price, gaps and spread
  logic [33:0]        bid_depth [2:3];
  logic [33:0]        ask_depth [2:3];
  operand_t           depth_total [1:3];
  operand_t           depth_diff [1:3];
  operand_t           mid2;
  logic               top_ok;
  operand_t           gap_delta [2][4];
  logic               gap_ok [2][4];
  wide_partial_t      gap_part [2][4];
  logic signed [17:0] gap [2][4];
  logic signed [18:0] gap_round [2];
  operand_t           spread_delta;
  wide_partial_t      spread_part;
  logic signed [17:0] spread;
  logic signed [18:0] spread_round;

  always_ff @(posedge clk) begin
    if (group_run[SUM_GROUP]) begin
      if (group_at[SUM_GROUP][2]) begin
        bid_depth[2] <= 34'(bid_pair[0]) + 34'(row[6]);
        bid_depth[3] <= 34'(bid_pair[0]) + 34'(bid_pair[1]);
      end

      if (group_at[SUM_GROUP][3]) begin
        mid2 <= bp[0] + ap[0];
        spread_delta <= ap[0] - bp[0];
      end

      if (group_at[SUM_GROUP][4]) begin
        ask_depth[2] <= 34'(ask_pair[0]) + 34'(row[14]);
        ask_depth[3] <= 34'(ask_pair[0]) + 34'(ask_pair[1]);
        depth_total[1] <= operand_t'(level_total[0]) + operand_t'(level_total[1]);
        depth_total[2] <= sum3(operand_t'(level_total[0]), operand_t'(level_total[1]),
                               operand_t'(level_total[2]));
        depth_total[3] <= sum4(operand_t'(level_total[0]), operand_t'(level_total[1]),
                               operand_t'(level_total[2]), operand_t'(level_total[3]));
        depth_diff[1] <= operand_t'(level_diff[0]) + operand_t'(level_diff[1]);
        depth_diff[2] <= sum3(operand_t'(level_diff[0]), operand_t'(level_diff[1]),
                              operand_t'(level_diff[2]));
        depth_diff[3] <= sum4(operand_t'(level_diff[0]), operand_t'(level_diff[1]),
                              operand_t'(level_diff[2]), operand_t'(level_diff[3]));
        top_ok <= m2_ok;
        spread_part <= clamp_wide(spread_delta, 1'b1);
        for (int i = 0; i < 4; i++) begin
          gap_delta[0][i] <= (bp[i] <<< 1) - mid2;
          gap_delta[1][i] <= (ap[i] <<< 1) - mid2;
          gap_ok[0][i] <= bid_ok[i];
          gap_ok[1][i] <= ask_ok[i];
        end
      end

      if (group_at[SUM_GROUP][5]) begin
        spread <= finish_wide(spread_part);
        for (int s = 0; s < 2; s++)
          for (int i = 0; i < 4; i++)
            gap_part[s][i] <= clamp_wide(gap_delta[s][i], gap_ok[s][i]);
      end

      if (group_at[SUM_GROUP][6]) begin
        spread_round <= 19'(spread) + 19'sd8;
        for (int s = 0; s < 2; s++)
          for (int i = 0; i < 4; i++)
            gap[s][i] <= finish_wide(gap_part[s][i]);
      end

      if (group_at[SUM_GROUP][7])
        for (int s = 0; s < 2; s++)
          gap_round[s] <= 19'(gap[s][0]) + 19'sd32;
    end
  end

  // ratio units, 0 to 3 for NORM and 4 for the VWAP weights
  localparam int RATIO_UNITS = 5;

  function automatic int norm_feature(input int unit, input int issue);
    case (unit)
      0: case (issue)
           2: return 55;
           4: return 20;
           5: return 24;
           6: return 27;
           default: return -1;
         endcase
      1: case (issue)
           4: return 21;
           5: return 25;
           6: return 57;
           default: return -1;
         endcase
      2: case (issue)
           4: return 22;
           5: return 26;
           default: return -1;
         endcase
      default: case (issue)
           4: return 23;
           5: return 56;
           default: return -1;
         endcase
    endcase
  endfunction

  logic [35:0]        ratio_d [RATIO_UNITS];
  operand_t           ratio_n [RATIO_UNITS];
  operand_t           vwap_n [1:3];
  logic signed [34:0] ratio_p [RATIO_UNITS];
  logic signed [34:0] vwap_p [1:3];
  logic               ratio_zero [RATIO_UNITS];

  function automatic operand_t pick(input operand_t value, input logic select);
    return select ? value : '0;
  endfunction

  always_comb begin
    for (int u = 0; u < VWAP_UNIT; u++) begin
      logic     at2;
      logic     at4;
      logic     at5;
      logic     at6;
      operand_t total;
      operand_t delta;
      at2 = group_at[u][2];
      at4 = group_at[u][4];
      at5 = group_at[u][5];
      at6 = group_at[u][6];
      case (u)
        0: begin
          total = pick(operand_t'(bid_pair[0]), at2) | pick(operand_t'(level_total[0]), at4)
                  | pick(depth_total[1], at5) | pick(operand_t'(flow_total), at6);
          delta = pick(operand_t'(pair_diff[0]), at2) | pick(operand_t'(level_diff[0]), at4)
                  | pick(depth_diff[1], at5) | pick(operand_t'(flow_diff), at6);
        end
        1: begin
          total = pick(operand_t'(level_total[1]), at4) | pick(depth_total[2], at5)
                  | pick(operand_t'(trade_total), at6);
          delta = pick(operand_t'(level_diff[1]), at4) | pick(depth_diff[2], at5)
                  | pick(operand_t'(trade_diff), at6);
        end
        2: begin
          total = pick(operand_t'(level_total[2]), at4) | pick(depth_total[3], at5);
          delta = pick(operand_t'(level_diff[2]), at4) | pick(depth_diff[3], at5);
        end
        default: begin
          total = pick(operand_t'(level_total[3]), at4) | pick(operand_t'(ask_pair[0]), at5);
          delta = pick(operand_t'(level_diff[3]), at4) | pick(operand_t'(pair_diff[1]), at5);
        end
      endcase
      ratio_d[u] = total;
      ratio_n[u] = delta;
    end

    if (group_at[VWAP_UNIT][3]) begin
      ratio_d[VWAP_UNIT] = 36'(bid_depth[3]);
      ratio_n[VWAP_UNIT] = bq[0];
      for (int i = 1; i < 4; i++)
        vwap_n[i] = bq[i];
    end else begin
      ratio_d[VWAP_UNIT] = 36'(ask_pair[0]) + 36'(ask_pair[1]);
      ratio_n[VWAP_UNIT] = aq[0];
      for (int i = 1; i < 4; i++)
        vwap_n[i] = aq[i];
    end
  end

  // each lane of a unit has its own copy of the nibble flags, lane 0 for d and the
  // others for the numerators, to keep the fan-out of the leading nibble local.
  for (genvar u = 0; u < RATIO_UNITS; u++) begin : ratio
    localparam int NUMERATORS = u == VWAP_UNIT ? 4 : 1;

    logic [16:0] reciprocal [1024];

    initial
      for (int k = 0; k < 1024; k++)
        reciprocal[k] = reciprocal_entry(k);

    operand_t           numerator [NUMERATORS];
    logic [35:0]        d1;
    operand_t           n1 [NUMERATORS];
    logic [8:0]         nonzero1 [NUMERATORS + 1];
    logic [8:0][1:0]    place1 [NUMERATORS + 1];
    logic [19:0]        d2;
    logic [1:0]         d_place2;
    logic [1:0]         n_place2 [NUMERATORS];
    logic signed [20:0] n2 [NUMERATORS];
    logic [16:0]        low3;
    logic [16:0]        high3;
    logic [5:0]         f3;
    logic               last3;
    logic signed [17:0] n3 [NUMERATORS];
    logic [16:0]        low4;
    logic [16:0]        high4;
    logic [5:0]         f4;
    logic               last4;
    logic signed [17:0] n4 [NUMERATORS];
    logic [22:0]        low_part5;
    logic [22:0]        high_part5;
    logic [16:0]        low5;
    logic [5:0]         f5;
    logic               last5;
    logic signed [17:0] n5 [NUMERATORS];
    logic [16:0]        r6 [NUMERATORS];
    logic signed [17:0] n6 [NUMERATORS];
    logic signed [34:0] p7 [NUMERATORS];
    logic               zero [2:7];

    always_comb begin
      numerator[0] = ratio_n[u];
      for (int l = 1; l < NUMERATORS; l++)
        numerator[l] = vwap_n[l];
    end

    // nibble flags
    for (genvar l = 0; l <= NUMERATORS; l++) begin : flags_copy
      logic [8:0]      nonzero;
      logic [8:0][1:0] place;

      (* keep *) always_ff @(posedge clk)
        if (group_run[u])
          for (int k = 0; k < 9; k++) begin
            logic [3:0] nibble;
            nibble = 4'(ratio_d[u] >> (4 * k));
            nonzero[k] <= nibble != '0;
            place[k] <= nibble[3] ? 2'd3 : nibble[2] ? 2'd2 : nibble[1] ? 2'd1 : 2'd0;
          end

      assign nonzero1[l] = nonzero;
      assign place1[l] = place;
    end

    // leading nibble and shift by whole nibbles
    function automatic logic [8:0] leading(input logic [8:0] nonzero);
      logic [8:0] lead;
      for (int k = 0; k < 9; k++)
        lead[k] = nonzero[k] && (nonzero >> (k + 1)) == '0;
      return lead;
    endfunction

    function automatic logic [1:0] lead_place(input logic [8:0] lead, input logic [8:0][1:0] place);
      logic [1:0] result;
      result = '0;
      for (int k = 0; k < 9; k++)
        if (lead[k])
          result = result | place[k];
      return result;
    endfunction

    always_ff @(posedge clk)
      if (group_run[u]) begin
        logic [8:0]  lead;
        logic [19:0] d_coarse;
        lead = leading(nonzero1[0]);
        d_coarse = '0;
        for (int k = 0; k < 9; k++)
          if (lead[k])
            d_coarse = d_coarse | 20'({d1, 16'd0} >> (4 * k));
        d2 <= d_coarse;
        d_place2 <= lead_place(lead, place1[0]);
        zero[2] <= nonzero1[0] == '0;
      end

    for (genvar l = 0; l < NUMERATORS; l++) begin : coarse_lane
      logic signed [20:0] coarse;
      logic [1:0]         place;

      always_ff @(posedge clk)
        if (group_run[u]) begin
          logic [8:0]         lead;
          logic signed [20:0] n_coarse;
          logic signed [51:0] wide;
          lead = leading(nonzero1[l + 1]);
          wide = {n1[l], 16'd0};
          n_coarse = '0;
          for (int k = 0; k < 9; k++)
            if (lead[k])
              n_coarse = n_coarse | 21'(wide >>> (4 * k));
          coarse <= n_coarse;
          place <= lead_place(lead, place1[l + 1]);
        end

      assign n2[l] = coarse;
      assign n_place2[l] = place;
    end

    always_ff @(posedge clk)
      if (group_run[u]) begin
        logic [15:0] m;

        d1 <= ratio_d[u];
        for (int l = 0; l < NUMERATORS; l++)
          n1[l] <= numerator[l];

        // last shift, table address
        m = 16'(d2 >> d_place2);
        for (int l = 0; l < NUMERATORS; l++)
          n3[l] <= 18'(n2[l] >>> n_place2[l]);
        f3 <= m[5:0];
        last3 <= &m[15:6];
        low3 <= reciprocal[m[15:6]];
        high3 <= reciprocal[m[15:6] + 10'd1];

        // the table output goes to a register first, because the block RAM takes 5 ns
        // from its clock to its output
        low4 <= low3;
        high4 <= high3;
        f4 <= f3;
        last4 <= last3;
        for (int l = 0; l < NUMERATORS; l++)
          n4[l] <= n3[l];

        // T[j] f and T[j + 1] f
        low_part5 <= 23'(low4 * f4);
        high_part5 <= 23'(high4 * f4);
        low5 <= low4;
        f5 <= f4;
        last5 <= last4;
        for (int l = 0; l < NUMERATORS; l++)
          n5[l] <= n4[l];

        for (int l = 0; l < NUMERATORS; l++)
          n6[l] <= n5[l];

        for (int l = 0; l < NUMERATORS; l++) begin
          logic signed [34:0] product;
          product = n6[l] * signed'({1'b0, r6[l]});
          p7[l] <= product;
        end

        for (int s = 3; s <= 7; s++)
          zero[s] <= zero[s - 1];
      end

    // r, one copy per multiplier. for j = 1023 the second port reads T[0], so
    // T[1024] = 65536 is put in its place.
    for (genvar l = 0; l < NUMERATORS; l++) begin : reciprocal_copy
      logic [16:0] copy;

      (* keep *) always_ff @(posedge clk)
        if (group_run[u])
          copy <= 17'(({low5, 6'd31} - low_part5 + (last5 ? {1'b0, f5, 16'd0} : high_part5))
                      >> 6);

      assign r6[l] = copy;
    end

    assign ratio_zero[u] = zero[7];
    assign ratio_p[u] = p7[0];
    for (genvar l = 1; l < NUMERATORS; l++) begin : lane
      assign vwap_p[l] = p7[l];
    end
  end

  // VWAP and MICRO. the rounding of a ratio enters as one more gap or spread term. the
  // clamp of RATIO to +-16384 is left out, because |n'| <= m + 1 keeps every rounded
  // product within it (checked over every m).
  logic signed [17:0] vwap_gap [4];
  logic signed [17:0] vwap_round_gap [1:3];
  logic signed [18:0] vwap_gap_round;
  logic signed [33:0] vwap_product [4];
  logic signed [20:0] vwap_rounding;
  logic [20:0]        vwap_low;
  logic               vwap_low_carry;
  logic [14:0]        vwap_high_sum;
  logic [14:0]        vwap_high_carry;
  logic signed [33:0] micro_product;
  logic signed [18:0] micro_rounding;
  operand_t           micro_total;
  operand_t           vwap_total;

  always_comb
    vwap_total = {vwap_high_sum + vwap_high_carry + 15'(vwap_low_carry), vwap_low};

  always_ff @(posedge clk) begin
    logic               side;
    logic signed [34:0] p [4];
    logic signed [18:0] round_part [4];
    carry_save_t        first;
    carry_save_t        second;
    carry_save_t        third;

    side = group_at[VWAP_UNIT][10];
    p[0] = ratio_p[VWAP_UNIT];
    for (int i = 1; i < 4; i++)
      p[i] = vwap_p[i];

    if (group_run[VWAP_UNIT]) begin
      vwap_gap_round <= gap_round[side];

      for (int i = 0; i < 4; i++)
        vwap_product[i] <= 34'(vwap_gap[i] * signed'(p[i][34:19]));
      round_part[0] = p[0][18] ? vwap_gap_round : 19'sd32;
      for (int i = 1; i < 4; i++)
        round_part[i] = p[i][18] ? 19'(vwap_round_gap[i]) : 19'sd0;
      vwap_rounding <= (21'(round_part[0]) + 21'(round_part[1]))
                       + (21'(round_part[2]) + 21'(round_part[3]));

      first = compress(36'(vwap_product[0]), 36'(vwap_product[1]), 36'(vwap_product[2]));
      second = compress(first.sum, first.carry, 36'(vwap_product[3]));
      third = compress(second.sum, second.carry, 36'(vwap_rounding));
      {vwap_low_carry, vwap_low} <= 22'(third.sum[20:0]) + 22'(third.carry[20:0]);
      vwap_high_sum <= third.sum[35:21];
      vwap_high_carry <= third.carry[35:21];
    end

    if (group_run[SUM_GROUP]) begin
      micro_product <= 34'(spread * signed'(ratio_p[0][34:19]));
      micro_rounding <= ratio_p[0][18] ? spread_round : 19'sd8;
      micro_total <= operand_t'(micro_product) + operand_t'(micro_rounding);
    end
  end

  // gap copies, one set for the multipliers and one for the rounding terms
  for (genvar i = 0; i < 4; i++) begin : gap_copy
    logic signed [17:0] copy;

    (* keep *) always_ff @(posedge clk)
      if (group_run[VWAP_UNIT])
        copy <= gap[group_at[VWAP_UNIT][10]][i];

    assign vwap_gap[i] = copy;
  end

  for (genvar i = 1; i < 4; i++) begin : round_gap_copy
    logic signed [17:0] copy;

    (* keep *) always_ff @(posedge clk)
      if (group_run[VWAP_UNIT])
        copy <= gap[group_at[VWAP_UNIT][10]][i];

    assign vwap_round_gap[i] = copy;
  end

  // LOGN of TP x TQ
  logic [31:0] logn_price;
  logic [31:0] logn_qty;
  logic        logn_negative [1:8];
  logic [31:0] logn_part [4];
  logic [32:0] logn_middle;
  logic [31:0] logn_low;
  logic [31:0] logn_high;
  logic [63:0] logn_value;
  logic [63:0] logn_value5;
  logic [15:0] logn_nonzero;
  logic [1:0]  logn_place5 [16];
  logic [63:0] logn_value6;
  logic [15:0] logn_lead;
  logic [1:0]  logn_place6 [16];
  logic        logn_zero6;
  logic [3:0]  logn_nibble;
  logic [1:0]  logn_place7;
  logic [15:0] logn_window;
  logic        logn_zero7;
  logic [14:0] logn_code;

  always_ff @(posedge clk)
    if (group_run[LOGN_GROUP]) begin
      logn_price <= row[16][31] ? 32'd0 - row[16] : row[16];
      logn_qty <= row[17];
      logn_negative[1] <= row[16][31];
      for (int s = 2; s <= 8; s++)
        logn_negative[s] <= logn_negative[s - 1];

      logn_part[0] <= logn_price[15:0] * logn_qty[15:0];
      logn_part[1] <= logn_price[15:0] * logn_qty[31:16];
      logn_part[2] <= logn_price[31:16] * logn_qty[15:0];
      logn_part[3] <= logn_price[31:16] * logn_qty[31:16];

      logn_middle <= 33'(logn_part[1]) + 33'(logn_part[2]);
      logn_low <= logn_part[0];
      logn_high <= logn_part[3];

      logn_value <= {logn_high, logn_low} + {15'd0, logn_middle, 16'd0};

      logn_value5 <= logn_value;
      for (int k = 0; k < 16; k++) begin
        logic [3:0] nibble;
        nibble = logn_value[4*k +: 4];
        logn_nonzero[k] <= nibble != '0;
        logn_place5[k] <= nibble[3] ? 2'd3 : nibble[2] ? 2'd2 : nibble[1] ? 2'd1 : 2'd0;
      end

      logn_value6 <= logn_value5;
      for (int k = 0; k < 16; k++)
        logn_place6[k] <= logn_place5[k];
      for (int k = 0; k < 16; k++)
        logn_lead[k] <= logn_nonzero[k] && (logn_nonzero >> (k + 1)) == '0;
      logn_zero6 <= logn_nonzero == '0;

      begin
        logic [3:0]  nibble;
        logic [1:0]  place;
        logic [15:0] window;
        nibble = '0;
        place = '0;
        window = '0;
        for (int k = 0; k < 16; k++)
          if (logn_lead[k]) begin
            nibble = nibble | 4'(k);
            place = place | logn_place6[k];
            window = window | 16'({logn_value6, 12'd0} >> (4 * k));
          end
        logn_nibble <= nibble;
        logn_place7 <= place;
        logn_window <= window;
        logn_zero7 <= logn_zero6;
      end

      logn_code <= logn_zero7 ? '0
                   : {logn_nibble, logn_place7, 9'(logn_window >> (3'(logn_place7) + 3'd3))};
    end

  // direct features
  operand_t [63:0] delta_next;
  logic     [63:0] ok_next;
  operand_t [63:0] delta;
  logic     [63:0] delta_ok;
  partial_t [63:0] direct;
  partial_t [63:0] partial;
  logic [2:0]  bid_levels;
  logic [2:0]  ask_levels;

  function automatic logic computed(input int feature);
    return (feature >= 20 && feature <= 27) || feature == 34 || feature == 47
           || feature == 50 || (feature >= 55 && feature <= 62) || feature == 63;
  endfunction

  always_comb begin
    for (int f = 0; f < 64; f++) begin
      delta_next[f] = '0;
      ok_next[f] = 1'b0;
    end

    for (int i = 0; i < 4; i++) begin
      delta_next[i] = ap[i] - bp[i];
      ok_next[i] = ask_ok[i] && bid_ok[i];
      delta_next[4 + i] = mid2 - (bp[i] <<< 1);
      ok_next[4 + i] = m2_ok && bid_ok[i];
      delta_next[8 + i] = (ap[i] <<< 1) - mid2;
      ok_next[8 + i] = m2_ok && ask_ok[i];
      delta_next[12 + i] = bq[i];
      ok_next[12 + i] = 1'b1;
      delta_next[16 + i] = aq[i];
      ok_next[16 + i] = 1'b1;
      delta_next[43 + i] = operand_t'(level_diff[i]);
      ok_next[43 + i] = 1'b1;
    end

    delta_next[28] = (tp <<< 1) - mid2;
    ok_next[28] = trade_ok && m2_ok;
    delta_next[29] = tq;
    ok_next[29] = trade_ok;
    delta_next[30] = tp - tpp;
    ok_next[30] = trade_ok && prior_ok;
    delta_next[31] = (bv - sv) >>> scale(31);
    ok_next[31] = 1'b1;
    delta_next[32] = mid2 - mef;
    ok_next[32] = m2_ok && ema_ok;
    delta_next[33] = mid2 - mes;
    ok_next[33] = m2_ok && ema_ok;
    delta_next[35] = nupd;
    ok_next[35] = 1'b1;
    delta_next[36] = ntrd;
    ok_next[36] = 1'b1;

    for (int i = 0; i < 3; i++) begin
      delta_next[37 + i] = bp[i] - bp[i + 1];
      ok_next[37 + i] = bid_ok[i] && bid_ok[i + 1];
      delta_next[40 + i] = ap[i + 1] - ap[i];
      ok_next[40 + i] = ask_ok[i] && ask_ok[i + 1];
    end

    for (int k = 2; k < 4; k++) begin
      delta_next[46 + k] = operand_t'(bid_depth[k]) >>> scale(46 + k);
      ok_next[46 + k] = 1'b1;
      delta_next[49 + k] = operand_t'(ask_depth[k]) >>> scale(49 + k);
      ok_next[49 + k] = 1'b1;
    end

    delta_next[53] = bv >>> scale(53);
    ok_next[53] = 1'b1;
    delta_next[54] = sv >>> scale(54);
    ok_next[54] = 1'b1;
  end

  always_comb begin
    bid_levels = 3'(bid_ok[0]) + 3'(bid_ok[1]) + 3'(bid_ok[2]) + 3'(bid_ok[3]);
    ask_levels = 3'(ask_ok[0]) + 3'(ask_ok[1]) + 3'(ask_ok[2]) + 3'(ask_ok[3]);

    for (int f = 0; f < 64; f++)
      direct[f] = computed(f) ? category(MISSING, 1'b0) : clamp(delta[f], delta_ok[f]);

    direct[58] = category({11'd0, status[4:0]}, 1'b1);
    direct[59] = category({11'd0, bid_levels, 2'd0} + 16'(bid_levels) + 16'(ask_levels), 1'b1);
    direct[60] = category({8'd0, feat_meta.instrument}, 1'b1);
    direct[61] = category({15'd0, status[7]}, trade_ok);
    direct[62] = category({8'd0, status[16:9]}, !status[17]);
  end

  always_ff @(posedge clk)
    if (group_run[DELTA_GROUP] && group_at[DELTA_GROUP][7])
      for (int f = 0; f < 64; f++)
        if (!computed(f)) begin
          delta[f] <= delta_next[f];
          delta_ok[f] <= ok_next[f];
        end

  // the metadata of an evaluation is taken a cycle after its start, because the start
  // reaches every register of the engine and feat_meta sits by the binning. this is
  // exact because no admission falls on a start or the cycle after it (an admission
  // needs no open row or step 6), so the pending fields hold, and nothing reads
  // feat_meta before step 8. the feature unit testbench checks the admission rule.
  logic take_meta;

  (* keep *) always_ff @(posedge clk or posedge rst)
    if (rst) take_meta <= 1'b0;
    else take_meta <= start;

  // metadata and output register
  always_ff @(posedge clk) begin

    if (take_meta) begin
      feat_meta.eval_no <= pending_eval_no;
      feat_meta.instrument <= pending_instrument;
      feat_meta.bank <= pending_bank;
    end

    if (group_run[DIRECT_GROUP] && group_at[DIRECT_GROUP][8]) begin
      partial <= direct;
      feat_meta.as_of <= {row[28], row[27]};
      feat_meta.arrival_ts <= row[29][23:0];
      feat_meta.gapped <= row[24][31];
      feat_top.bid0 <= row[0];
      feat_top.ask0 <= row[8];
      feat_top.bid0_ok <= bid_ok[0];
      feat_top.ask0_ok <= ask_ok[0];
    end

    // the output writes of step 9, one copy for each 16 features
    for (int o = 0; o < OUTPUT_GROUPS; o++)
      if (group_output[OUTPUT_GROUP + o])
        for (int f = 16 * o; f < 16 * o + 16; f++)
          if (!computed(f) || (f >= 58 && f <= 62))
            feat_values[16*f +: 16] <= finish(partial[f]);

    for (int u = 0; u < VWAP_UNIT; u++)
      for (int issue = 2; issue <= 6; issue++)
        if (norm_feature(u, issue) >= 0 && group_run[u] && group_at[u][issue + 7]) begin
          logic [15:0] value;
          value = ratio_p[u][34:19] + 16'(ratio_p[u][18]);
          feat_values[16*norm_feature(u, issue) +: 16]
            <= ratio_zero[u] || (norm_feature(u, issue) == 57 && !trade_ok) ? MISSING : value;
        end

    if (group_run[VWAP_UNIT] && group_at[VWAP_UNIT][12])
      feat_values[16*47 +: 16] <= saturate(vwap_total >>> 6, top_ok);
    if (group_run[VWAP_UNIT] && group_at[VWAP_UNIT][13])
      feat_values[16*50 +: 16] <= saturate(vwap_total >>> 6, top_ok);

    if (group_run[SUM_GROUP] && group_at[SUM_GROUP][13])
      feat_values[16*34 +: 16] <= saturate(micro_total >>> 4, top_ok);

    if (group_run[LOGN_GROUP] && group_at[LOGN_GROUP][13])
      feat_values[16*63 +: 16] <= !trade_ok ? MISSING
                                  : logn_negative[8] ? 16'd0 - 16'(logn_code) : 16'(logn_code);
  end

endmodule
