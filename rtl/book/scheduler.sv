module scheduler
  import tenorite_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        req_valid,
  input  logic [7:0]  req_instrument,
  input  logic        req_replay,
  input  logic        replay_active,

  input  logic        active_bank,
  output logic        adm_valid,
  input  logic        adm_ready,
  // the admission slice's own record of each transfer, equal to the admission here; the
  // evaluation counter counts it, so the counter, which feeds the slice's data, does not
  // pull the admission logic away from the queue
  input  logic        adm_taken,
  output logic [7:0]  adm_instrument,
  output logic        adm_bank,
  output logic [31:0] adm_eval_no,

  input  logic        reg_valid,
  output logic        reg_ready,
  input  logic        reg_write,
  input  logic [8:0]  reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_rvalid,
  output logic [31:0] reg_rdata,
  output logic        reg_rerr
);

  localparam int TOKENS_HELD = 2;

  logic [255:0] pending;
  logic         admit;
  logic         conflate;
  logic         enqueue;
  logic         enqueue_pending;
  logic         park;
  logic         release_held;
  logic         arrival;
  logic [7:0]   arrival_instrument;
  logic         direct;

  // token bucket

  logic [7:0] token_timer;
  logic [1:0] tokens;
  logic       token_tick;

  assign token_tick = token_timer == 8'(TOKEN_PERIOD - 1);

  logic [1:0] tokens_next;
  // two copies of "a token is held", one for the admission decision here and one for
  // the valid that leaves for the feature engine, whose eleven copies of it would
  // otherwise pull the decision across the die
  logic       tokens_any;
  logic       tokens_any_out;

  always_comb begin
    tokens_next = tokens;
    if (token_tick && !admit && tokens != 2'(TOKENS_HELD))
      tokens_next = tokens + 2'd1;
    else if (admit && !token_tick)
      tokens_next = tokens - 2'd1;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      token_timer <= 8'd0;
      tokens <= 2'(TOKENS_HELD);
    end else begin
      token_timer <= token_tick ? 8'd0 : token_timer + 8'd1;
      tokens <= tokens_next;
    end
  end

  (* keep *) always_ff @(posedge clk or posedge rst)
    if (rst) tokens_any <= 1'b1;
    else tokens_any <= tokens_next != 2'd0;

  (* keep *) always_ff @(posedge clk or posedge rst)
    if (rst) tokens_any_out <= 1'b1;
    else tokens_any_out <= tokens_next != 2'd0;

  // queue of instrument numbers in arrival order, head held in a register

  // a slot is never read in the cycle it is written
  (* no_rw_check *)
  logic [7:0] queue [256];
  logic [7:0] write_ptr;
  logic [7:0] read_ptr;
  logic [8:0] queued;
  logic       fetch;
  logic       fetch_pending;
  logic [7:0] fetch_data;
  logic       head_valid;
  logic       head_valid_out;
  logic       head_valid_next;
  logic [7:0] head;
  logic       head_free;

  assign admit = head_valid && tokens_any && adm_ready;
  assign head_free = !head_valid || admit;
  assign fetch = queued != 9'd0 && !fetch_pending && head_free;

  // requests pass two registers before they act: the pending lookup is split into
  // a group select and a bit select, and bits changed meanwhile are corrected. a
  // request for the instrument admitted in its decision cycle counts as new. the
  // compares with last cycle's instruments are made with the request itself.

  logic        lookup_valid;
  logic [7:0]  lookup_instrument;
  logic [15:0] lookup_group;
  logic        admitted_last;
  logic        admitted_match;
  logic        enqueued_last;
  logic        enqueued_match;
  logic        decided_match;
  logic        lookup_replay;
  logic        lookup_conflate;
  logic        decided_valid;
  logic        decided_conflate;
  logic        decided_replay;
  logic [7:0]  decided_instrument;

  assign lookup_conflate = (lookup_group[lookup_instrument[3:0]]
                            || (enqueued_last && enqueued_match)
                            || (enqueue && decided_match))
                           && !(admitted_last && admitted_match)
                           && !(admit && head == lookup_instrument);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      lookup_valid <= 1'b0;
      decided_valid <= 1'b0;
      admitted_last <= 1'b0;
      enqueued_last <= 1'b0;
    end else begin
      lookup_valid <= req_valid;
      decided_valid <= lookup_valid;
      admitted_last <= admit;
      enqueued_last <= enqueue;
    end
  end

  always_ff @(posedge clk) begin
    lookup_instrument <= req_instrument;
    lookup_replay <= req_replay;
    decided_replay <= lookup_replay;
    lookup_group <= pending[16 * req_instrument[7:4] +: 16];
    admitted_match <= head == req_instrument;
    enqueued_match <= decided_instrument == req_instrument;
    decided_match <= lookup_instrument == req_instrument;
    decided_instrument <= lookup_instrument;
    decided_conflate <= lookup_conflate;
  end

  assign conflate = decided_valid && decided_conflate;
  assign enqueue = decided_valid && !decided_conflate;

  // a replayed update leaves its instrument pending outside the queue, so later
  // replayed updates conflate and take no token while other instruments trade.
  // the instrument joins the queue once the rebuild has closed, even if the
  // next rebuild opens at once.
  logic       held;
  logic       held_closed;
  logic [7:0] held_instrument;

  assign park = enqueue && decided_replay;
  assign release_held = held_closed && !enqueue;
  assign arrival = (enqueue && !park) || release_held;
  assign arrival_instrument = release_held ? held_instrument : decided_instrument;
  assign direct = arrival && queued == 9'd0 && !fetch_pending && head_free;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      held <= 1'b0;
      held_closed <= 1'b0;
    end else begin
      if (park)
        held <= 1'b1;
      else if (release_held)
        held <= 1'b0;

      if (release_held)
        held_closed <= 1'b0;
      else if (held && !replay_active)
        held_closed <= 1'b1;
    end
  end

  always_ff @(posedge clk)
    if (park)
      held_instrument <= decided_instrument;

  always_ff @(posedge clk) begin
    if (arrival && !direct)
      queue[write_ptr] <= arrival_instrument;
    if (fetch)
      fetch_data <= queue[read_ptr];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      pending <= '0;
      write_ptr <= 8'd0;
      read_ptr <= 8'd0;
      queued <= 9'd0;
      fetch_pending <= 1'b0;
      head_valid <= 1'b0;
      head <= 8'd0;
    end else begin
      if (admit)
        pending[head] <= 1'b0;
      if (enqueue_pending)
        pending[decided_instrument] <= 1'b1;

      if (arrival && !direct)
        write_ptr <= write_ptr + 8'd1;
      if (fetch)
        read_ptr <= read_ptr + 8'd1;
      queued <= queued + 9'(arrival && !direct) - 9'(fetch);

      fetch_pending <= fetch;
      if (fetch_pending)
        head <= fetch_data;
      else if (direct)
        head <= arrival_instrument;
      head_valid <= head_valid_next;
    end
  end

  assign head_valid_next = fetch_pending || direct || (head_valid && !admit);

  // the copy of head_valid for the valid that leaves
  (* keep *) always_ff @(posedge clk or posedge rst)
    if (rst) head_valid_out <= 1'b0;
    else head_valid_out <= head_valid_next;

  // admission

  logic [31:0] eval_count;

  assign adm_valid = head_valid_out && tokens_any_out;
  assign adm_instrument = head;
  assign adm_bank = active_bank;
  assign adm_eval_no = eval_count;

  // conflation counts per instrument, read-modify-write over three cycles (read,
  // register the RAM output, add and write). the two writes that can land after
  // the read are forwarded, so the collision result of the RAM is never used.

  logic        count_read;
  logic        count_select;
  logic        tally_select;
  logic [7:0]  count_instrument;
  logic [7:0]  count_read_addr;
  logic [15:0] count_read_data;
  logic        read_stage;
  logic        read_host;
  logic [7:0]  read_addr;
  logic        add_stage;
  logic        add_host;
  logic [7:0]  add_addr;
  logic [15:0] add_raw;
  logic        write_last;
  logic [7:0]  write_last_addr;
  logic [15:0] write_last_data;
  logic [15:0] write_before_data;
  logic        forward_last;
  logic        forward_before;
  logic        host_read_wait;
  logic [7:0]  host_addr;
  logic        host_read_flight;
  logic [15:0] count_value;

  (* no_rw_check *)
  logic [15:0] conflated [256];

  // own copies of the conflate decision sit at the count RAM, the counter and
  // the pending bits
  (* keep *) always_ff @(posedge clk or posedge rst)
    if (rst) begin
      count_select <= 1'b0;
      tally_select <= 1'b0;
      enqueue_pending <= 1'b0;
    end else begin
      count_select <= lookup_valid && lookup_conflate;
      tally_select <= lookup_valid && lookup_conflate;
      enqueue_pending <= lookup_valid && !lookup_conflate;
    end

  (* keep *) always_ff @(posedge clk)
    count_instrument <= lookup_instrument;

  assign count_read = count_select || host_read_wait;
  assign count_read_addr = count_select ? count_instrument : host_addr;
  assign count_value = forward_last ? write_last_data
                     : forward_before ? write_before_data
                     : add_raw;

  always_ff @(posedge clk) begin
    if (count_read)
      count_read_data <= conflated[count_read_addr];
    if (add_stage && !add_host)
      conflated[add_addr] <= count_value + 16'd1;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      read_stage <= 1'b0;
      add_stage <= 1'b0;
      write_last <= 1'b0;
    end else begin
      read_stage <= count_read;
      add_stage <= read_stage;
      write_last <= add_stage && !add_host;
    end
  end

  always_ff @(posedge clk) begin
    read_host <= !conflate;
    read_addr <= count_read_addr;
    add_host <= read_host;
    add_addr <= read_addr;
    add_raw <= count_read_data;
    write_last_addr <= add_addr;
    write_last_data <= count_value + 16'd1;
    write_before_data <= write_last_data;
    forward_last <= add_stage && !add_host && add_addr == read_addr;
    forward_before <= write_last && write_last_addr == read_addr;
  end

  // counters and register port

  logic [31:0] count_requests;
  logic [31:0] count_conflated;

  assign reg_ready = !host_read_wait && !host_read_flight;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      eval_count <= 32'd0;
      count_requests <= 32'd0;
      count_conflated <= 32'd0;
      host_read_wait <= 1'b0;
      host_read_flight <= 1'b0;
      host_addr <= 8'd0;
      reg_rvalid <= 1'b0;
      reg_rdata <= 32'd0;
      reg_rerr <= 1'b0;
    end else begin
      if (adm_taken)
        eval_count <= eval_count + 32'd1;
      if (req_valid)
        count_requests <= count_requests + 32'd1;
      if (tally_select)
        count_conflated <= count_conflated + 32'd1;

      reg_rvalid <= 1'b0;
      reg_rerr <= 1'b0;
      if (host_read_wait && !conflate) begin
        host_read_wait <= 1'b0;
        host_read_flight <= 1'b1;
      end
      if (add_stage && add_host) begin
        host_read_flight <= 1'b0;
        reg_rvalid <= 1'b1;
        reg_rdata <= {16'd0, count_value};
      end

      if (reg_valid && reg_ready) begin
        if (!reg_write && reg_addr[8]) begin
          host_read_wait <= 1'b1;
          host_addr <= reg_addr[7:0];
        end
        else begin
          reg_rvalid <= 1'b1;
          reg_rerr <= reg_write;
          case (reg_addr)
            9'h000: reg_rdata <= count_requests;
            9'h001: reg_rdata <= count_conflated;
            9'h002: reg_rdata <= eval_count;
            default: reg_rerr <= 1'b1;
          endcase
        end
      end
    end
  end

endmodule
