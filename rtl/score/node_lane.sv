module node_lane (
  input  logic         clk,
  input  logic         rst,

  input  logic         start,
  input  logic         start_bank,
  input  logic         start_buffer,

  input  logic         load_write,
  input  logic [3:0]   load_addr_before,
  input  logic [71:0]  load_data,

  input  logic         node_write,
  input  logic         leaf_write,
  input  logic [9:0]   write_addr,
  input  logic [35:0]  write_data_late,
  input  logic [1:0][4:0] tree_limit,

  output logic [21:0]  sum,
  output logic         sum_valid
);

  typedef struct packed {
    logic       buffer;
    logic       bank;
    logic [2:0] level;
    logic [3:0] tree;
    logic [4:0] node;
  } tag_t;

  logic        rooting;
  logic [2:0]  root_pair;
  logic        root_bank;
  logic        root_buffer;
  logic        issue_root;
  logic [2:0]  issue_pair;
  logic        issue_bank;
  logic        issue_buffer;

  logic  [1:0][3:0]  set_addr;

  logic        node_we;
  logic        leaf_we;

  tag_t  [1:0]       issue;
  logic  [1:0]       issue_valid;
  logic  [1:0][7:0]  live;
  tag_t  [1:0]       a0, t1, p0, p1, p2, p3, p4, p5;
  logic  [1:0][9:0]  node_addr;
  logic  [1:0][35:0] node_rdata;

  // node word fields as they move down the ring
  logic  [1:0][35:0]     word0, word1;
  logic  [1:0][1:0][3:0] low_select;
  logic  [1:0][7:0][8:0] candidate;
  logic  [1:0][2:0][2:0] high_select;
  logic  [1:0]       categorical2, categorical3, categorical4;
  logic  [1:0]       missing_right2, missing_right3, missing_right4;
  logic  [1:0][27:0] payload2, payload3;
  logic  [1:0][8:0]  code3;
  logic  [1:0][31:0] class_set;
  logic  [1:0]       missing4;
  logic  [1:0]       le4;
  logic  [1:0][3:0]  member4;
  logic  [1:0][1:0]  class_high4;
  logic  [1:0]       class_large4;
  logic  [1:0]       go_right;

  logic  [1:0][9:0]  leaf_addr;
  logic  [1:0][17:0] leaf_rdata;
  logic        leaf_valid1, leaf_valid2, leaf_valid3, pair_valid;
  logic [2:0]  leaf_pair1, leaf_pair2, leaf_pair3, pair_index;
  logic  [1:0][17:0] leaf2;
  logic        pair_counted1, pair_counted2, pair_counted3, pair_counted;
  logic        odd_counted1, odd_counted2, odd_counted3;
  logic [18:0] pair_sum;

  // every lane runs the same control, so its registers are kept to stop synthesis
  // from sharing one copy across the die

  // root issue for 8 cycles after start
  (* keep *) always_ff @(posedge clk or posedge rst)
    if (rst) begin
      rooting <= 1'b0;
      root_pair <= '0;
    end else if (start) begin
      rooting <= 1'b1;
      root_pair <= 3'd1;
    end else if (rooting) begin
      root_pair <= root_pair + 3'd1;
      if (root_pair == 3'd7) rooting <= 1'b0;
    end

  (* keep *) always_ff @(posedge clk)
    if (start) begin
      root_bank <= start_bank;
      root_buffer <= start_buffer;
    end

  assign issue_root = start || rooting;
  assign issue_pair = start ? 3'd0 : root_pair;
  assign issue_bank = start ? start_bank : root_bank;
  assign issue_buffer = start ? start_buffer : root_buffer;

  // bin codes of the next walk, eight features a cycle into the idle half of the set RAMs,
  // straight from the group registers. the write address comes one below and is
  // incremented on its way to the RAMs, so that it passes a LUT and changes after their
  // hold time even with the clock skew that the router does not see (a register next to
  // the RAM missed by 5 ps)
  for (genvar p = 0; p < 2; p++) begin : load
    assign set_addr[p] = load_addr_before + 4'd1;
  end

  // loader writes, with the data of the group's late copy
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      node_we <= 1'b0;
      leaf_we <= 1'b0;
    end else begin
      node_we <= node_write;
      leaf_we <= leaf_write;
    end

  for (genvar p = 0; p < 2; p++) begin : port

    // issue: roots first, then each tree's next node 8 cycles after the last
    always_comb begin
      issue[p] = '0;
      issue_valid[p] = 1'b0;
      if (issue_root) begin
        issue_valid[p] = 1'b1;
        issue[p].bank = issue_bank;
        issue[p].buffer = issue_buffer;
        issue[p].tree = {issue_pair, p[0]};
        issue[p].node = 5'd1;
      end else if (live[p][7] && p5[p].level != 3'd4) begin
        issue_valid[p] = 1'b1;
        issue[p] = p5[p];
        issue[p].level = p5[p].level + 3'd1;
      end
    end

    (* keep *) always_ff @(posedge clk or posedge rst)
      if (rst) live[p] <= '0;
      else live[p] <= {live[p][6:0], issue_valid[p]};

    (* keep *) always_ff @(posedge clk) begin
      a0[p] <= issue[p];
      t1[p] <= a0[p];
      p0[p] <= t1[p];
      p1[p] <= p0[p];
      p2[p] <= p1[p];
      p3[p] <= p2[p];
      p4[p] <= p3[p];
      p5[p] <= p4[p];
      p5[p].node <= {p4[p].node[3:0], go_right[p]};
    end

    // node read
    if (p == 0) begin : write_port
      always_ff @(posedge clk)
        node_addr[p] <= node_write ? write_addr
                                   : {issue[p].bank, issue[p].tree, issue[p].node};
    end else begin : read_port
      always_ff @(posedge clk)
        node_addr[p] <= {issue[p].bank, issue[p].tree, issue[p].node};
    end

    // the first data register is the RAM's own output register
    assign word0[p] = node_rdata[p];

    always_ff @(posedge clk) word1[p] <= word0[p];

    // read address copy per four set RAMs
    for (genvar c = 0; c < 2; c++) begin : low
      (* keep *) always_ff @(posedge clk) low_select[p][c] <= {p0[p].buffer, word0[p][30:28]};
    end

    // feature select, first level: one 16 x 9 RAM per group of eight features and buffer
    for (genvar g = 0; g < 8; g++) begin : group
      logic [8:0] set_ram [16];

      always_ff @(posedge clk)
        if (load_write) set_ram[set_addr[p]] <= load_data[9*g +: 9];

      always_ff @(posedge clk) candidate[p][g] <= set_ram[low_select[p][g / 4]];
    end

    for (genvar c = 0; c < 3; c++) begin : high
      (* keep *) always_ff @(posedge clk) high_select[p][c] <= word1[p][33:31];
    end

    always_ff @(posedge clk) begin
      categorical2[p] <= word1[p][35];
      missing_right2[p] <= word1[p][34];
      payload2[p] <= word1[p][27:0];
    end

    // feature select, second level
    for (genvar c = 0; c < 3; c++) begin : second
      always_ff @(posedge clk) code3[p][3*c +: 3] <= 3'(candidate[p][high_select[p][c]] >> 3*c);
    end

    always_ff @(posedge clk) begin
      categorical3[p] <= categorical2[p];
      missing_right3[p] <= missing_right2[p];
      payload3[p] <= payload2[p];
    end

    // compare, split over two stages
    assign class_set[p] = {4'b0, payload3[p]};

    always_ff @(posedge clk) begin
      missing4[p] <= code3[p][8];
      categorical4[p] <= categorical3[p];
      missing_right4[p] <= missing_right3[p];
      le4[p] <= code3[p][7:0] <= payload3[p][7:0];
      for (int j = 0; j < 4; j++)
        member4[p][j] <= class_set[p][{j[1:0], code3[p][2:0]}];
      class_high4[p] <= code3[p][4:3];
      class_large4[p] <= code3[p][7:5] != 3'd0;
    end

    always_comb begin
      if (missing4[p]) go_right[p] = missing_right4[p];
      else if (categorical4[p]) go_right[p] = class_large4[p] || !member4[p][class_high4[p]];
      else go_right[p] = !le4[p];
    end

    // leaf read
    if (p == 0) begin : leaf_write_port
      always_ff @(posedge clk)
        leaf_addr[p] <= leaf_write ? write_addr : {p5[p].bank, p5[p].tree, p5[p].node};
    end else begin : leaf_read_port
      always_ff @(posedge clk)
        leaf_addr[p] <= {p5[p].bank, p5[p].tree, p5[p].node};
    end

    assign leaf2[p] = leaf_rdata[p];
  end

  score_ram #(.WIDTH(36)) node_ram (
    .clk,
    .a_write(node_we),
    .a_addr(node_addr[0]),
    .a_wdata(write_data_late),
    .a_rdata(node_rdata[0]),
    .b_addr(node_addr[1]),
    .b_rdata(node_rdata[1])
  );

  score_ram #(.WIDTH(18)) leaf_ram (
    .clk,
    .a_write(leaf_we),
    .a_addr(leaf_addr[0]),
    .a_wdata(write_data_late[17:0]),
    .a_rdata(leaf_rdata[0]),
    .b_addr(leaf_addr[1]),
    .b_rdata(leaf_rdata[1])
  );

  // leaf accumulation, one tree pair a cycle
  (* keep *) always_ff @(posedge clk or posedge rst)
    if (rst) begin
      leaf_valid1 <= 1'b0;
      leaf_valid2 <= 1'b0;
      leaf_valid3 <= 1'b0;
      pair_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      leaf_valid1 <= live[0][7] && p5[0].level == 3'd4;
      leaf_valid2 <= leaf_valid1;
      leaf_valid3 <= leaf_valid2;
      pair_valid <= leaf_valid3;
      sum_valid <= pair_valid && pair_index == 3'd7;
    end

  (* keep *) always_ff @(posedge clk) begin
    leaf_pair1 <= p5[0].tree[3:1];
    leaf_pair2 <= leaf_pair1;
    leaf_pair3 <= leaf_pair2;
    pair_index <= leaf_pair3;
    pair_sum <= $signed(leaf2[0]) + $signed(odd_counted3 ? leaf2[1] : 18'd0);
  end

  // trees at or above the tree count of the walk's bank add zero. the counted trees
  // are a prefix of the lane, so only the odd tree of a pair needs a mask, and a pair
  // left out keeps the sum as it is
  always_ff @(posedge clk) begin
    pair_counted1 <= {1'b0, p5[0].tree[3:1], 1'b0} < tree_limit[p5[0].bank];
    odd_counted1 <= {1'b0, p5[0].tree[3:1], 1'b1} < tree_limit[p5[0].bank];
    pair_counted2 <= pair_counted1;
    odd_counted2 <= odd_counted1;
    pair_counted3 <= pair_counted2;
    odd_counted3 <= odd_counted2;
    pair_counted <= pair_counted3;
  end

  always_ff @(posedge clk)
    if (pair_valid && pair_counted)
      sum <= (pair_index == 3'd0 ? 22'sd0 : $signed(sum)) + 22'($signed(pair_sum));
    else if (pair_valid && pair_index == 3'd0)
      sum <= '0;

endmodule
