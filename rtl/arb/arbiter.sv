module arbiter
  import tenorite_pkg::*;
#(
  parameter int WINDOW = GAP_WINDOW,
  parameter int SNAPSHOT_PERIOD = (GAP_WINDOW + 3) / 4
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         feed_a_valid,
  output logic         feed_a_ready,
  input  logic [111:0] feed_a_data,
  input  logic         feed_a_fifo_reset,
  input  logic         feed_a_up,

  input  logic         feed_b_valid,
  output logic         feed_b_ready,
  input  logic [111:0] feed_b_data,
  input  logic         feed_b_fifo_reset,
  input  logic         feed_b_up,

  output logic         msg_valid,
  input  logic         msg_ready,
  output msg_t         msg,

  output logic         session_restart,
  output logic [15:0]  restart_session,

  output logic [1:0]   timed_out,

  output logic [31:0]  duplicates_a,
  output logic [31:0]  duplicates_b,
  output logic [31:0]  unrecovered_gaps,
  output logic [31:0]  gap_waits,
  output logic [31:0]  timeouts,
  output logic [31:0]  session_restarts,
  output logic [31:0]  stale_drops,

  input  logic         forget
);

  localparam int TIMER_BITS = $clog2(WINDOW);
  localparam int PERIOD_BITS = $clog2(SNAPSHOT_PERIOD);

  // arrays of structs are packed where they are nets, and members are copied to plain
  // vectors before a variable index, because icarus 13 cannot select a member of an
  // unpacked array element or take a variable index ahead of a second one

  // registered compares of one entry with E, E + 1, the session and the rejoin threshold
  typedef struct packed {
    logic at_now;
    logic below_now;
    logic at_next;
    logic current;
    logic ahead;
    logic newer;
    logic older;
    logic rejoins;
  } flags_t;

  typedef struct packed {
    logic   book;
    flags_t flags;
  } slot_view_t;

  // slot state of one decision copy
  typedef struct packed {
    logic [1:0][1:0] used;
    logic [1:0][1:0] valid;
    logic [1:0][1:0] book;
    logic [1:0]      first;
    logic            stepped;
    logic            stale;
    logic            known;
    logic            out_full;
  } view_t;

  typedef struct packed {
    logic       pass;
    logic       pass_b;
    logic       pass_book;
    logic [1:0] duplicate;
    logic [1:0] take;
  } outcome_t;

  logic         valid [2];
  logic         ready [2];
  logic [111:0] data [2];
  logic         fifo_reset [2];
  logic         up [2];

  assign valid = '{feed_a_valid, feed_b_valid};
  assign data = '{feed_a_data, feed_b_data};
  assign fifo_reset = '{feed_a_fifo_reset, feed_b_fifo_reset};
  assign up = '{feed_a_up, feed_b_up};
  assign feed_a_ready = ready[0];
  assign feed_b_ready = ready[1];

  // arbitration state
  logic        started, waiting, wait_over, expired, quiet;
  logic [15:0] session;
  logic [63:0] expected_copy [2], expected_next_copy [2];
  logic [63:0] skip_to, skip_to_next;
  logic [TIMER_BITS-1:0] timer;
  logic        excluded [2];
  logic [63:0] snapshot [4];
  logic [3:0]  snapshot_known;

  // slow decisions, taken a cycle after they were found and only if nothing moved since
  logic        slow_restart, slow_skip, slow_skip_lone, slow_timeout, slow_wait;
  logic        slow_lone_b;
  logic [1:0]  slow_older;
  logic [15:0] slow_session;
  logic        restart, skip, timeout, start_wait;
  logic [1:0]  drop_older;

  function automatic logic touches_book(logic [3:0] kind, logic inst_hi);
    return (kind == KIND_LEVEL || kind == KIND_TRADE || kind == KIND_CLEAR) && !inst_hi;
  endfunction

  // a session is older when it lies 32,768 or more behind, modulo 2^16
  function automatic logic session_behind(logic [15:0] entry_session, logic [15:0] reference);
    return 16'(entry_session - reference) >= 16'h8000;
  endfunction

  // equality is taken from two magnitude compares, which map onto carry chains and are
  // shallower than a 64-bit equality in lookup tables
  function automatic flags_t compare(logic [63:0] seq, logic same, logic older_session,
                                     logic [63:0] now, logic [63:0] next, logic known);
    flags_t result;
    logic below, above, above_next, counted;
    below = seq < now;
    above = now < seq;
    above_next = next < seq;
    result.current = started && same;
    counted = started && known && same;
    result.at_now = counted && !below && !above;
    result.below_now = counted && below;
    result.at_next = counted && above && !above_next;
    // ahead of E in the current session, formed here beside the compares so that the
    // slow decisions take it from the slot copy without a gate of their own
    result.ahead = result.current && !result.at_now && !result.below_now;
    result.newer = !started || (!same && !older_session);
    result.older = started && older_session;
    result.rejoins = snapshot_known[3] && seq >= snapshot[3];
    return result;
  endfunction

  // compares of both slots of each feed, registered next to the compare logic for the
  // slow decisions and once more for each fast decision copy, so that every decision
  // reads only registers that can be placed beside its own view
  flags_t [1:0][1:0] slot_flags;
  flags_t [1:0][1:0] control_flags;
  flags_t [1:0][1:0] feed_flags [2];
  flags_t [1:0][1:0] e_flags [2][2];

  // fast decision: passes and duplicates only, from the compares with E, or with E + 1 in
  // the cycle after a pass. it reads neither the session order nor the rejoin compare.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic outcome_t decide(view_t view, flags_t [1:0][1:0] flags, logic ready_in,
                                      logic [1:0] older_drop);
    outcome_t result;
    logic [1:0] at, below, book, first, take;
    logic [1:0][1:0] valid_in, book_in;
    logic fast, out_free;

    fast = !view.stale;
    first = view.first;
    valid_in = view.valid;
    book_in = view.book;
    for (int f = 0; f < 2; f++) begin
      logic present;
      logic [1:0] valid_pair, book_pair;
      flags_t [1:0] flags_pair;
      flags_t head;
      valid_pair = valid_in[f];
      book_pair = book_in[f];
      flags_pair = flags[f];
      present = valid_pair[first[f]];
      head = flags_pair[first[f]];
      at[f] = present && (view.stepped ? head.at_next : head.at_now);
      below[f] = present && (head.below_now || view.stepped && head.at_now);
      book[f] = book_pair[first[f]];
      if (present && !head.current)
        fast = 1'b0;
    end

    out_free = !view.out_full || ready_in;
    result.pass_b = !at[0];
    result.pass = fast && (at[0] ? out_free || !book[0] : at[1] && (out_free || !book[1]));
    result.pass_book = result.pass && book[result.pass_b];
    result.duplicate[0] = fast && below[0];
    result.duplicate[1] = fast && below[1] || result.pass && at[0] && at[1];
    take = result.duplicate | older_drop;
    if (result.pass)
      take[result.pass_b] = 1'b1;
    result.take = take;
    return result;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // slots of each feed
  // a message takes a free slot with its first word, which carries the number and the
  // session, and a three-word message is complete with its third word
  msg_t        slot [2][2];
  logic [1:0]  word [2];
  logic        partial [2];
  logic        claim [2], complete [2], single [2], target [2], head_load [2];
  slot_view_t [1:0][1:0] landing;

  // copies of the slot state and the decision, one for the control state and the output,
  // one for each feed's reads and two for each feed's copy of E, one for each half of
  // its 128 enables, which sit by that feed's compare logic. each group uses part of its
  // outcome.
  view_t view_control;
  view_t view_feed [2];
  view_t view_e [2][2];
  /* verilator lint_off UNUSEDSIGNAL */
  outcome_t for_control;
  outcome_t [1:0] for_feed;
  outcome_t [1:0][1:0] for_e;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar f = 0; f < 2; f++) begin : feed
    logic       take_word, first, claim_present;
    /* verilator lint_off UNUSEDSIGNAL */
    view_t      feed_view;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [1:0] feed_used, control_used, control_valid;
    logic       control_first;
    flags_t     word_flags;

    // reads
    assign feed_view = view_feed[f];
    assign feed_used = feed_view.used[f];
    assign control_used = view_control.used[f];
    assign control_valid = view_control.valid[f];
    assign control_first = view_control.first[f];
    assign first = feed_view.first[f];
    assign claim_present = control_valid[control_first];
    assign single[f] = !touches_book(data[f][7:4], data[f][0]);
    assign ready[f] = !fifo_reset[f] && (word[f] != 2'd0 || feed_used != 2'b11);
    assign take_word = valid[f] && ready[f];
    assign claim[f] = take_word && word[f] == 2'd0;
    assign complete[f] = take_word && word[f] == 2'd2;
    assign target[f] = feed_used[first] ? !first : first;
    assign head_load[f] = !claim_present && (claim[f] && single[f] && !control_used[control_first]
                                             || complete[f] && partial[f] == control_first);

    // the word at the read port is compared in the same cycle as the slots, so the
    // compares of a slot always belong to its content, whatever moved
    assign word_flags = compare(data[f][71:8], data[f][87:72] == session,
                                session_behind(data[f][87:72], session), expected_copy[f],
                                expected_next_copy[f], feed_view.known);

    // the session of a slot is compared a cycle ahead, with the session that the next
    // cycle will hold, to keep that compare off the number compares
    for (genvar i = 0; i < 2; i++) begin : compare_slot
      logic claiming, same, older_session;
      logic [1:0] word_same, word_older, slot_same, slot_older;
      /* verilator lint_off UNUSEDSIGNAL */
      msg_t entry;
      /* verilator lint_on UNUSEDSIGNAL */

      assign claiming = claim[f] && target[f] == 1'(i);
      assign entry = slot[f][i];

      // against the session and against the one a restart brings
      assign word_same = {data[f][87:72] == slow_session, data[f][87:72] == session};
      assign word_older = {session_behind(data[f][87:72], slow_session),
                           session_behind(data[f][87:72], session)};
      assign slot_same = {entry.session == slow_session, entry.session == session};
      assign slot_older = {session_behind(entry.session, slow_session),
                           session_behind(entry.session, session)};

      always_ff @(posedge clk) begin
        same <= claiming ? word_same[restart] : slot_same[restart];
        older_session <= claiming ? word_older[restart] : slot_older[restart];
      end

      assign landing[f][i].flags = claiming ? word_flags
                                            : compare(entry.chan_seq, same, older_session,
                                                      expected_copy[f], expected_next_copy[f],
                                                      feed_view.known);
      assign landing[f][i].book = claiming ? !single[f] : feed_view.book[f][i];
    end

    // a FIFO reset drops a partly read message and the entry behind the head
    always_ff @(posedge clk or posedge rst)
      if (rst)
        word[f] <= 2'd0;
      else if (fifo_reset[f])
        word[f] <= 2'd0;
      else if (take_word)
        word[f] <= word[f] == 2'd2 || (word[f] == 2'd0 && single[f]) ? 2'd0 : word[f] + 2'd1;

    always_ff @(posedge clk) begin
      // the fields are written as slices of msg_t, because icarus 13 cannot write a member
      // of an unpacked array element. the slices hold chan_seq, arrival_ts and session,
      // inst_hi to feed, inst_seq and price, instrument, and qty.
      if (claim[f]) begin
        partial[f] <= target[f];
        slot[f][target[f]][216:153] <= data[f][71:8];
        slot[f][target[f]][56:17] <= {data[f][111:88], data[f][87:72]};
        slot[f][target[f]][8:0] <= {data[f][0], data[f][7:4], data[f][3], data[f][2:1], 1'(f)};
      end
      if (take_word && word[f] == 2'd1) begin
        slot[f][partial[f]][152:89] <= {data[f][71:40], data[f][39:8]};
        slot[f][partial[f]][16:9] <= data[f][7:0];
      end
      if (complete[f])
        slot[f][partial[f]][88:57] <= data[f][71:40];
    end

    // copy of E, in halves of 32 bits with a decision copy each
    // a pass and a skip never meet, so the skip selects the value and the pass only
    // enables the registers
    logic [63:0] expected_step;
    logic [1:0][31:0] expected_half, expected_next_half;

    assign expected_step = expected_next_copy[f] + 64'd1;
    assign expected_copy[f] = expected_half;
    assign expected_next_copy[f] = expected_next_half;

    for (genvar h = 0; h < 2; h++) begin : e_half
      (* keep *) always_ff @(posedge clk)
        if (for_e[f][h].pass || skip) begin
          expected_half[h] <= skip ? skip_to[32*h +: 32] : expected_next_half[h];
          expected_next_half[h] <= skip ? skip_to_next[32*h +: 32] : expected_step[32*h +: 32];
        end
    end
  end

  // decision copies
  // the copies are identical and are written in processes of their own, so that each
  // decision can be placed next to the registers it enables
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic view_t next_view(view_t view, outcome_t outcome, logic ready_in);
  /* verilator lint_on UNUSEDSIGNAL */
    view_t result;
    logic [1:0] first_in, first_out, take;
    logic [1:0][1:0] used_in, valid_in, used_out, valid_out, book_out;

    first_in = view.first;
    take = outcome.take;
    used_in = view.used;
    valid_in = view.valid;
    for (int f = 0; f < 2; f++) begin
      logic first;
      logic [1:0] valid_before, slots_used, slots_valid;
      slot_view_t [1:0] landed;
      first = first_in[f];
      valid_before = valid_in[f];
      slots_used = used_in[f];
      slots_valid = valid_before;
      landed = landing[f];
      book_out[f] = {landed[1].book, landed[0].book};
      first_out[f] = first;
      if (take[f]) begin
        slots_used[first] = 1'b0;
        slots_valid[first] = 1'b0;
        first_out[f] = !first;
      end
      if (fifo_reset[f]) begin
        slots_used[!first] = 1'b0;
        slots_valid[!first] = 1'b0;
        if (!valid_before[first])
          slots_used[first] = 1'b0;
      end
      if (claim[f]) begin
        slots_used[target[f]] = 1'b1;
        slots_valid[target[f]] = single[f];
      end
      if (complete[f])
        slots_valid[partial[f]] = 1'b1;
      used_out[f] = slots_used;
      valid_out[f] = slots_valid;
    end
    result.used = used_out;
    result.valid = valid_out;
    result.book = book_out;
    result.first = first_out;
    result.stepped = outcome.pass;
    result.stale = skip || restart || forget;
    result.known = !restart && !forget && (view.known || outcome.pass || skip);
    result.out_full = outcome.pass_book || (view.out_full && !ready_in);
    return result;
  endfunction

  flags_t [1:0][1:0] landing_flags;

  assign landing_flags = {landing[1][1].flags, landing[1][0].flags, landing[0][1].flags,
                          landing[0][0].flags};

  always_ff @(posedge clk or posedge rst)
    if (rst) slot_flags <= '0;
    else slot_flags <= landing_flags;

  (* keep *) always_ff @(posedge clk or posedge rst)
    if (rst) control_flags <= '0;
    else control_flags <= landing_flags;

  (* keep *) always_ff @(posedge clk or posedge rst)
    if (rst) feed_flags[0] <= '0;
    else feed_flags[0] <= landing_flags;

  (* keep *) always_ff @(posedge clk or posedge rst)
    if (rst) feed_flags[1] <= '0;
    else feed_flags[1] <= landing_flags;

  assign for_control = decide(view_control, control_flags, msg_ready, drop_older);
  for (genvar f = 0; f < 2; f++) begin : e_copy
    for (genvar h = 0; h < 2; h++) begin : half
      (* keep *) always_ff @(posedge clk or posedge rst)
        if (rst) e_flags[f][h] <= '0;
        else e_flags[f][h] <= landing_flags;

      assign for_e[f][h] = decide(view_e[f][h], e_flags[f][h], msg_ready, drop_older);

      (* keep *) always_ff @(posedge clk or posedge rst)
        if (rst) view_e[f][h] <= '0;
        else view_e[f][h] <= next_view(view_e[f][h], for_e[f][h], msg_ready);
    end
  end

  assign for_feed[0] = decide(view_feed[0], feed_flags[0], msg_ready, drop_older);
  assign for_feed[1] = decide(view_feed[1], feed_flags[1], msg_ready, drop_older);

  (* keep *) always_ff @(posedge clk or posedge rst)
    if (rst) view_control <= '0;
    else view_control <= next_view(view_control, for_control, msg_ready);

  (* keep *) always_ff @(posedge clk or posedge rst)
    if (rst) view_feed[0] <= '0;
    else view_feed[0] <= next_view(view_feed[0], for_feed[0], msg_ready);

  (* keep *) always_ff @(posedge clk or posedge rst)
    if (rst) view_feed[1] <= '0;
    else view_feed[1] <= next_view(view_feed[1], for_feed[1], msg_ready);


  // rejoin threshold: expected as it stood 1,407 to 1,875 cycles ago
  logic [PERIOD_BITS-1:0] period;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      period <= '0;
      snapshot_known <= '0;
    end else if (restart || forget) begin
      period <= '0;
      snapshot_known <= '0;
    end else if (period == PERIOD_BITS'(SNAPSHOT_PERIOD - 1)) begin
      period <= '0;
      snapshot_known <= {snapshot_known[2:0], view_control.known};
    end else
      period <= period + 1'b1;

  always_ff @(posedge clk)
    if (!restart && !forget && period == PERIOD_BITS'(SNAPSHOT_PERIOD - 1)) begin
      snapshot[0] <= expected_copy[0];
      snapshot[1] <= snapshot[0];
      snapshot[2] <= snapshot[1];
      snapshot[3] <= snapshot[2];
    end

  // slow decisions
  // restarts, older heads, skips, waits and timeouts are found one cycle after the last
  // change of a head, E or a mark, and taken from registers in the next cycle only if
  // nothing changed in between. a word that appeared at the other feed's read port in
  // that cycle still stops a skip.
  logic b_lower, b_newest, empty [2], gone [2];
  logic head_at [2], ahead [2], newer [2], older [2];
  logic any_newer, any_older, lone_a, lone_b, lone, other_gone;
  msg_t [1:0] head;
  flags_t [1:0] head_view;
  logic head_present [2];

  for (genvar f = 0; f < 2; f++) begin : control_head
    logic [1:0] slots_valid;

    assign slots_valid = view_control.valid[f];
    assign head[f] = slot[f][view_control.first[f]];
    assign head_view[f] = slot_flags[f][view_control.first[f]];
    assign head_present[f] = slots_valid[view_control.first[f]];
  end

  always_ff @(posedge clk) begin
    logic [15:0] apart;
    logic [1:0][1:0] used;
    logic [1:0] first;
    apart = head[1].session - head[0].session;
    used = view_control.used;
    first = view_control.first;
    b_lower <= head[1].chan_seq < head[0].chan_seq;
    b_newest <= apart != 16'd0 && !apart[15];
    expired <= waiting && timer == TIMER_BITS'(WINDOW - 1);
    for (int f = 0; f < 2; f++) begin
      logic [1:0] slots_used;
      slots_used = used[f];
      empty[f] <= !slots_used[first[f]] && word[f] == 2'd0 && !valid[f];
      gone[f] <= !up[f] || excluded[f];
    end
  end

  always_comb
    for (int f = 0; f < 2; f++) begin
      head_at[f] = head_present[f] && head_view[f].at_now;
      ahead[f] = head_present[f] && head_view[f].ahead;
      newer[f] = head_present[f] && head_view[f].newer;
      older[f] = head_present[f] && head_view[f].older;
    end

  assign any_newer = newer[0] || newer[1];
  assign any_older = older[0] || older[1];
  assign lone_b = ahead[1] && !ahead[0] && empty[0] && !valid[0];
  assign lone_a = ahead[0] && !ahead[1] && empty[1] && !valid[1];
  assign lone = !any_newer && !any_older && !head_at[0] && !head_at[1] && (lone_a || lone_b)
                && !(ahead[0] && ahead[1]);
  assign other_gone = lone_b ? gone[0] : gone[1];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      slow_restart <= 1'b0;
      slow_older <= 2'b00;
      slow_skip <= 1'b0;
      slow_skip_lone <= 1'b0;
      slow_timeout <= 1'b0;
      slow_wait <= 1'b0;
    end else begin
      slow_restart <= quiet && any_newer;
      slow_older <= {2{quiet && !any_newer}} & {older[1], older[0]};
      slow_skip <= quiet && !any_newer && !any_older && ahead[0] && ahead[1];
      slow_skip_lone <= quiet && lone && other_gone;
      slow_timeout <= quiet && lone && !other_gone && waiting && expired;
      slow_wait <= quiet && lone && !other_gone && !waiting;
    end

  // the heads do not move between finding a skip and taking it, so its target is taken
  // from them when it is found
  logic [63:0] lower;

  assign lower = (ahead[0] && ahead[1] ? b_lower : lone_b) ? head[1].chan_seq : head[0].chan_seq;

  always_ff @(posedge clk) begin
    slow_lone_b <= lone_b;
    skip_to <= lower;
    slow_session <= newer[1] && (!newer[0] || b_newest) ? head[1].session : head[0].session;
  end

  logic other_shows;

  assign skip_to_next = skip_to + 64'd1;

  assign other_shows = slow_lone_b ? valid[0] : valid[1];
  assign restart = quiet && slow_restart && !msg_valid;
  assign drop_older = {2{quiet}} & slow_older;
  assign timeout = quiet && slow_timeout && !other_shows;
  assign skip = quiet && (slow_skip || (slow_skip_lone || slow_timeout) && !other_shows);
  assign start_wait = quiet && slow_wait && !waiting;

  // arbitration state
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      started <= 1'b0;
      waiting <= 1'b0;
      wait_over <= 1'b0;
      timer <= '0;
      session <= '0;
      quiet <= 1'b1;
      excluded[0] <= 1'b0;
      excluded[1] <= 1'b0;
    end else begin
      logic [1:0] take;
      take = for_control.take;

      if (restart) begin
        started <= 1'b1;
        session <= slow_session;
      end

      // a wait ends a cycle after its decision. quiet is low in that cycle, which holds
      // back every reader of waiting but the timer, so nothing sees the late clear.
      wait_over <= restart || for_control.pass || skip || forget;
      if (wait_over)
        waiting <= 1'b0;
      else if (start_wait)
        waiting <= 1'b1;

      // the timer follows the waiting flag, so no decision reaches its enables. it may
      // run on for two edges after a wait ends and is cleared at every edge without a
      // wait, so it holds the cycles waited whenever a reader sees waiting set.
      if (!waiting)
        timer <= '0;
      else if (timer != TIMER_BITS'(WINDOW - 1))
        timer <= timer + 1'b1;

      quiet <= !(for_control.take[0] || for_control.take[1] || skip || restart || forget
                 || head_load[0] || head_load[1]);

      // a timed-out feed stays excluded through a restart and a host restart, so a
      // silent feed is not waited for again
      for (int f = 0; f < 2; f++)
        if (take[f] && !drop_older[f] && head_view[f].rejoins)
          excluded[f] <= 1'b0;
      if (timeout)
        excluded[slow_lone_b ? 0 : 1] <= 1'b1;

      if (forget)
        started <= 1'b0;
    end

  // host restart
  // the next head starts a session as after a core reset, but its restart reaches the
  // book and is counted, because the book holds rows of the forgotten session
  logic forgotten;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      forgotten <= 1'b0;
    else if (forget)
      forgotten <= 1'b1;
    else if (restart)
      forgotten <= 1'b0;

  // output register
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      msg_valid <= 1'b0;
      session_restart <= 1'b0;
    end else begin
      if (for_control.pass_book)
        msg_valid <= 1'b1;
      else if (msg_ready)
        msg_valid <= 1'b0;
      session_restart <= restart && (started || forgotten);
    end

  // the register holds both heads whenever it is free and the choice of feed beside
  // them, so the decision reaches one flip-flop and the feed is selected after it
  msg_t [1:0] msg_head;
  logic       msg_from_b;

  always_ff @(posedge clk) begin
    logic [1:0] first;
    first = view_control.first;
    if (!msg_valid || msg_ready) begin
      msg_head[0] <= slot[0][first[0]];
      msg_head[1] <= slot[1][first[1]];
      msg_from_b <= for_control.pass_b;
    end
    if (restart)
      restart_session <= slow_session;
  end

  assign msg = msg_head[msg_from_b];

  assign timed_out = {excluded[1], excluded[0]};

  // counters, one cycle behind the decision
  logic count_duplicate_a, count_duplicate_b, count_gap, count_wait, count_timeout, count_restart;
  logic [1:0] count_stale;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      count_duplicate_a <= 1'b0;
      count_duplicate_b <= 1'b0;
      count_gap <= 1'b0;
      count_wait <= 1'b0;
      count_timeout <= 1'b0;
      count_restart <= 1'b0;
      count_stale <= '0;
      duplicates_a <= '0;
      duplicates_b <= '0;
      unrecovered_gaps <= '0;
      gap_waits <= '0;
      timeouts <= '0;
      session_restarts <= '0;
      stale_drops <= '0;
    end else begin
      count_duplicate_a <= for_control.duplicate[0];
      count_duplicate_b <= for_control.duplicate[1];
      count_gap <= skip && view_control.known;
      count_wait <= start_wait;
      count_timeout <= timeout;
      count_restart <= restart && (started || forgotten);
      count_stale <= 2'(drop_older[0]) + 2'(drop_older[1]);

      duplicates_a <= duplicates_a + 32'(count_duplicate_a);
      duplicates_b <= duplicates_b + 32'(count_duplicate_b);
      unrecovered_gaps <= unrecovered_gaps + 32'(count_gap);
      gap_waits <= gap_waits + 32'(count_wait);
      timeouts <= timeouts + 32'(count_timeout);
      session_restarts <= session_restarts + 32'(count_restart);
      stale_drops <= stale_drops + 32'(count_stale);
    end

endmodule
