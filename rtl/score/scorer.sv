module scorer
  import tenorite_pkg::eval_meta_t, tenorite_pkg::top_t;
  import tenorite_pkg::MW_SPLIT, tenorite_pkg::MW_KIND, tenorite_pkg::MW_NODE;
  import tenorite_pkg::MW_LEAF, tenorite_pkg::MW_BASE, tenorite_pkg::MW_COUNT;
#(
  parameter int LANES = tenorite_pkg::LANES
) (
  input  logic          clk,
  input  logic          rst,

  input  logic          feat_valid,
  output logic          feat_ready,
  input  logic [1023:0] feat_values,
  input  eval_meta_t    feat_meta,
  input  top_t          feat_top,

  output logic          score_valid,
  input  logic          score_ready,
  output logic [27:0]   score,
  output eval_meta_t    score_meta,
  output top_t          score_top,

  input  logic          mw_valid,
  output logic          mw_ready,
  input  logic [2:0]    mw_target,
  input  logic          mw_bank,
  input  logic [15:0]   mw_addr,
  input  logic [35:0]   mw_data,

  output logic [1:0]    bank_busy
);

  localparam int GROUP = 4;
  localparam int GROUPS = (LANES + GROUP - 1) / GROUP;

  // walk timing after the code load
  localparam int LOAD_LEAD = 5;
  localparam int WALK_CYCLES = 40;
  localparam int RAM_CYCLES = LOAD_LEAD + 48;

  logic          running;
  logic          bin_valid, bin_ready;
  logic          bin_busy, bin_done, bin_bank;
  logic [575:0]  bin_codes;
  eval_meta_t    bin_meta;
  top_t          bin_top;

  logic          load_next, loading, room, credit, popped;
  logic [1:0]    meta_write;
  logic [2:0]    load_index;
  logic [5:0]    since_load;
  logic [7:0][71:0] rows;
  logic          buffer, walk_bank;
  logic [LOAD_LEAD-1:0] go_line;
  logic          go;

  logic          pending, split_pending;
  logic [2:0]    pending_target;
  logic          pending_bank;
  logic [15:0]   pending_addr;
  logic [35:0]   pending_data;
  logic          split_ready, split_write, kind_write, base_write, count_write, lane_write;
  logic          execute;

  logic          wl_node, wl_leaf;
  logic [6:0]    wl_lane;
  logic [9:0]    wl_addr;
  logic [35:0]   wl_data;

  logic [27:0]   base0, base1;
  logic [9:0]    count0, count1;

  logic [22*LANES-1:0] lane_sums;
  logic [LANES-1:0]    lane_valid;
  logic          total_valid;
  logic [27:0]   total;

  logic [1:0]    meta_wptr, score_wptr, read_ptr, held;
  eval_meta_t    [1:0] meta_mem;
  top_t          [1:0] top_mem;
  logic [1:0][27:0]    score_mem;

  // the ready is held off until the first cycle after reset. the valid needs no such
  // gate, because the feature engine holds no result then, and a gate placed between
  // the two units would put a second long wire into the binning start.
  // kept apart from the registers of the same form elsewhere in core
  (* keep *) always_ff @(posedge clk or posedge rst)
    if (rst) running <= 1'b0;
    else running <= 1'b1;

  assign bin_valid = feat_valid;
  assign feat_ready = bin_ready && running;

  // binning
  binning u_binning (
    .clk,
    .rst,
    .in_valid(bin_valid),
    .in_ready(bin_ready),
    .in_values(feat_values),
    .in_bank(feat_meta.bank),
    .busy(bin_busy),
    .done(bin_done),
    .bank(bin_bank),
    .take(load_next),
    .codes(bin_codes),
    .split_ready,
    .split_write,
    .split_bank(pending_bank),
    .split_addr(pending_addr[13:0]),
    .split_data(pending_data[15:0]),
    .kind_write,
    .kind_bank(pending_bank),
    .kind_feature(pending_addr[5:0]),
    .kind_value(pending_data[0])
  );

  always_ff @(posedge clk)
    if (!bin_busy) begin
      bin_meta <= feat_meta;
      bin_top <= feat_top;
    end

  // bin code load, then walk start
  // room and credit are registered to keep load_next one gate deep
  assign held = meta_wptr - read_ptr;
  assign popped = score_valid && score_ready;
  assign load_next = bin_done && room && credit;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      room <= 1'b1;
      credit <= 1'b1;
    end else begin
      room <= !load_next && (room || since_load >= 6'(WALK_CYCLES - 2));
      credit <= held + 2'(load_next) - 2'(popped) != 2'd2;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      since_load <= '1;
      loading <= 1'b0;
      load_index <= '0;
      buffer <= 1'b0;
      go_line <= '0;
      go <= 1'b0;
    end else begin
      if (load_next) since_load <= '0;
      else if (since_load != '1) since_load <= since_load + 6'd1;
      if (load_next) begin
        loading <= 1'b1;
        load_index <= '0;
        buffer <= !buffer;
      end else if (loading) begin
        load_index <= load_index + 3'd1;
        if (load_index == 3'd7) loading <= 1'b0;
      end
      go_line <= {go_line[LOAD_LEAD-2:0], load_next};
      go <= go_line[LOAD_LEAD-1];
    end

  always_ff @(posedge clk)
    if (load_next) walk_bank <= bin_bank;

  // the result entry is claimed on the load edge and filled a cycle later, while the
  // binning stage still holds the metadata
  always_ff @(posedge clk or posedge rst)
    if (rst) meta_write <= '0;
    else meta_write <= {load_next && meta_wptr[0], load_next && !meta_wptr[0]};

  // row i holds features i, 8 + i, .. 56 + i and leaves first; the rows follow the
  // codes while no load runs, so load_next drives no wide enable
  for (genvar i = 0; i < 8; i++) begin : row
    logic shift;

    (* keep *) always_ff @(posedge clk or posedge rst)
      if (rst) shift <= 1'b0;
      else shift <= load_next || (loading && load_index != 3'd7);

    always_ff @(posedge clk)
      if (shift) rows[i] <= i == 7 ? 72'b0 : rows[(i + 1) % 8];
      else for (int g = 0; g < 8; g++) rows[i][9*g +: 9] <= bin_codes[9*(8*g+i) +: 9];
  end

  // model writes
  assign mw_ready = running && !pending
                    && (mw_target == MW_SPLIT || mw_target == MW_KIND || mw_target == MW_NODE
                        || mw_target == MW_LEAF || mw_target == MW_BASE
                        || mw_target == MW_COUNT);

  assign kind_write = pending && pending_target == MW_KIND;
  assign base_write = pending && pending_target == MW_BASE;
  assign count_write = pending && pending_target == MW_COUNT;
  assign split_write = split_pending && split_ready;

  // the lanes share their RAM ports between walks and loader writes, so a write goes
  // out only after the last walk's leaf reads; a later walk starts LOAD_LEAD cycles
  // after its own load
  assign lane_write = pending && (pending_target == MW_NODE || pending_target == MW_LEAF)
                      && since_load >= 6'(RAM_CYCLES - 1);

  assign execute = kind_write || base_write || count_write || split_write || lane_write;

  always_ff @(posedge clk or posedge rst)
    if (rst) pending <= 1'b0;
    else if (mw_valid && mw_ready) pending <= 1'b1;
    else if (execute) pending <= 1'b0;

  // a split write waits in a flag of its own, so that it leaves for the binning pairs
  // one gate after a register
  always_ff @(posedge clk or posedge rst)
    if (rst) split_pending <= 1'b0;
    else if (mw_valid && mw_ready) split_pending <= mw_target == MW_SPLIT;
    else if (split_write) split_pending <= 1'b0;

  always_ff @(posedge clk)
    if (mw_valid && mw_ready) begin
      pending_target <= mw_target;
      pending_bank <= mw_bank;
      pending_addr <= mw_addr;
      pending_data <= mw_data;
    end

  always_ff @(posedge clk) begin
    if (base_write && !pending_bank) base0 <= pending_data[27:0];
    if (base_write && pending_bank) base1 <= pending_data[27:0];
    if (count_write && !pending_bank) count0 <= pending_data[9:0];
    if (count_write && pending_bank) count1 <= pending_data[9:0];
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      wl_node <= 1'b0;
      wl_leaf <= 1'b0;
    end else begin
      wl_node <= lane_write && pending_target == MW_NODE;
      wl_leaf <= lane_write && pending_target == MW_LEAF;
    end

  always_ff @(posedge clk)
    if (lane_write) begin
      wl_lane <= pending_addr[15:9];
      wl_addr <= {pending_bank, pending_addr[8:0]};
      wl_data <= pending_data;
    end

  // lane groups, each with its own copy of the walk start, the code load and the writes
  for (genvar g = 0; g < GROUPS; g++) begin : group
    localparam int FIRST = g * GROUP;
    localparam int COUNT = LANES - FIRST < GROUP ? LANES - FIRST : GROUP;

    logic               start, start_bank, start_buffer;
    logic               load_write;
    logic [3:0]         load_addr_before;
    logic [71:0]        load_data;
    logic [COUNT-1:0]   node_write, leaf_write;
    logic [9:0]         write_addr;
    logic [35:0]        write_data, write_data_late;
    logic [1:0][9:0]    bank_count;

    // the group registers are identical, so keep stops synthesis from merging them
    // back into one register that drives every lane
    (* keep *) always_ff @(posedge clk or posedge rst)
      if (rst) begin
        start <= 1'b0;
        load_write <= 1'b0;
        node_write <= '0;
        leaf_write <= '0;
      end else begin
        start <= go;
        load_write <= loading;
        for (int i = 0; i < COUNT; i++) begin
          node_write[i] <= wl_node && wl_lane == 7'(FIRST + i);
          leaf_write[i] <= wl_leaf && wl_lane == 7'(FIRST + i);
        end
      end

    (* keep *) always_ff @(posedge clk) begin
      start_bank <= walk_bank;
      start_buffer <= buffer;
      load_addr_before <= {buffer, load_index} - 4'd1;
      load_data <= rows[0];
      write_addr <= wl_addr;
      write_data <= wl_data;
      write_data_late <= write_data;
      bank_count <= {count1, count0};
    end

    for (genvar i = 0; i < COUNT; i++) begin : lane
      logic [1:0][4:0] tree_limit;

      // trees of this lane below each bank's tree count. the banks are written out
      // because icarus takes no variable index ahead of a part select
      always_ff @(posedge clk) begin
        if (bank_count[0][9:4] > 6'(FIRST + i)) tree_limit[0] <= 5'd16;
        else if (bank_count[0][9:4] == 6'(FIRST + i)) tree_limit[0] <= {1'b0, bank_count[0][3:0]};
        else tree_limit[0] <= 5'd0;

        if (bank_count[1][9:4] > 6'(FIRST + i)) tree_limit[1] <= 5'd16;
        else if (bank_count[1][9:4] == 6'(FIRST + i)) tree_limit[1] <= {1'b0, bank_count[1][3:0]};
        else tree_limit[1] <= 5'd0;
      end

      node_lane u_lane (
        .clk,
        .rst,
        .start,
        .start_bank,
        .start_buffer,
        .load_write,
        .load_addr_before,
        .load_data,
        .node_write(node_write[i]),
        .leaf_write(leaf_write[i]),
        .write_addr,
        .write_data_late,
        .tree_limit,
        .sum(lane_sums[22*(FIRST+i) +: 22]),
        .sum_valid(lane_valid[FIRST+i])
      );
    end
  end

  // adder tree and base score
  leaf_adder #(.LANES(LANES)) u_adder (
    .clk,
    .rst,
    .in_valid(&lane_valid),
    .sums(lane_sums),
    .base(meta_mem[score_wptr[0]].bank ? base1 : base0),
    .out_valid(total_valid),
    .score(total)
  );

  // results in walk order, two entries
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      meta_wptr <= '0;
      score_wptr <= '0;
      read_ptr <= '0;
    end else begin
      if (load_next) meta_wptr <= meta_wptr + 2'd1;
      if (total_valid) score_wptr <= score_wptr + 2'd1;
      if (score_valid && score_ready) read_ptr <= read_ptr + 2'd1;
    end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++)
      if (meta_write[i]) begin
        meta_mem[i] <= bin_meta;
        top_mem[i] <= bin_top;
      end
    if (total_valid) score_mem[score_wptr[0]] <= total;
  end

  assign score_valid = score_wptr != read_ptr;
  assign score = score_mem[read_ptr[0]];
  assign score_meta = meta_mem[read_ptr[0]];
  assign score_top = top_mem[read_ptr[0]];

  // banks with an evaluation inside; an entry still being filled is covered by the
  // binning stage, which lets go of the evaluation a cycle later
  always_comb begin
    bank_busy = '0;
    if (bin_busy) bank_busy[bin_bank] = 1'b1;
    if (held != 2'd0 && !meta_write[read_ptr[0]]) bank_busy[meta_mem[read_ptr[0]].bank] = 1'b1;
    if (held == 2'd2 && !meta_write[!read_ptr[0]]) bank_busy[meta_mem[!read_ptr[0]].bank] = 1'b1;
  end

endmodule
