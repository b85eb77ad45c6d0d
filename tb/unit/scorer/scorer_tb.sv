module scorer_tb;
  import tenorite_pkg::*;

  parameter int LANES = tenorite_pkg::LANES;
  localparam int RELEASE_LANES = 35;
  localparam int TREES = 16 * LANES;
  localparam int TOKEN = 187;

  // the latency table gives 92 cycles for 32 lanes and 93 for 35, and the testbench
  // counts one cycle less, from the accepting edge to the edge that takes the score
  localparam int IDLE_LATENCY = LANES > 32 ? 92 : 91;
  localparam int WRITE_PATIENCE = 4000;

  // declared here as well, so that a package without the count target still builds and
  // the missing target shows as refused writes
  localparam logic [2:0] MW_COUNT = 3'd6;

  logic          clk = 1'b0;
  logic          rst = 1'b1;

  logic          feat_valid = 1'b0;
  logic          feat_ready;
  logic [1023:0] feat_values;
  eval_meta_t    feat_meta;
  top_t          feat_top;

  logic          score_valid;
  logic          score_ready = 1'b0;
  logic [27:0]   score;
  eval_meta_t    score_meta;
  top_t          score_top;

  logic          mw_valid = 1'b0;
  logic          mw_ready;
  logic [2:0]    mw_target = '0;
  logic          mw_bank = 1'b0;
  logic [15:0]   mw_addr = '0;
  logic [35:0]   mw_data = '0;
  logic [1:0]    bank_busy;

  scorer #(.LANES(LANES)) dut (.*);

  always #5 clk = !clk;

  // reference image, one per bank
  logic [15:0] split_table [2][64][256];
  logic        kind [2][64];
  logic [35:0] node_word [2][TREES][32];
  logic [17:0] leaf_value [2][TREES][32];
  logic [27:0] base_score [2];
  int          tree_count [2];
  int          split_count [2][64];

  typedef struct packed {
    logic [2:0]  target;
    logic        bank;
    logic [15:0] addr;
    logic [35:0] data;
  } write_t;

  typedef struct packed {
    logic [1023:0] values;
    eval_meta_t    meta;
    top_t          top;
    logic          modelled;
    logic [27:0]   model_score;
  } eval_t;

  typedef struct packed {
    logic [27:0] score;
    eval_meta_t  meta;
    top_t        top;
    int          accepted;
  } expect_t;

  write_t  write_queue [$];
  eval_t   eval_queue [$];
  expect_t expect_queue [$];

  int cycle = 0;
  int errors = 0;
  int scored = 0;
  int eval_count = 0;
  int dropped = 0;
  int modelled_count = 0;
  int resident [2] = '{0, 0};
  int write_wait = 0;
  int write_wait_max = 0;
  int writes_dropped = 0;
  int mismatches = 0;
  int stall_percent = 0;
  int gap_percent = 0;
  int latency_min = 1 << 30;
  int latency_max = 0;
  int last_accept = -1000;
  int accept_gap_min = 1 << 30;
  int last_score = -1000;
  int score_gap_min = 1 << 30;
  logic [27:0] saturate_check = '0;

  // reference scoring
  function automatic logic [8:0] bin_code(int bank, int f, logic [15:0] v);
    int pos = 0;
    if (kind[bank][f]) begin
      if (v[15:8] != 8'd0) return 9'h100;
      return {1'b0, split_table[bank][f][v[7:0]][7:0]};
    end
    if (v == 16'h8000) return 9'h100;
    for (int b = 7; b >= 0; b--)
      if ($signed(split_table[bank][f][pos + (1 << b) - 1]) <= $signed(v)) pos += 1 << b;
    return {1'b0, 8'(pos)};
  endfunction

  function automatic logic [27:0] reference_score(int bank, logic [1023:0] values);
    logic [8:0] code [64];
    longint total = longint'($signed(base_score[bank]));
    for (int f = 0; f < 64; f++) code[f] = bin_code(bank, f, values[16*f +: 16]);
    for (int t = 0; t < TREES && t < tree_count[bank]; t++) begin
      int n = 1;
      for (int level = 0; level < 5; level++) begin
        logic [35:0] w = node_word[bank][t][n];
        logic [8:0] c = code[w[33:28]];
        logic right;
        if (c[8]) right = w[34];
        else if (w[35]) right = !(c[7:0] < 8'd28 && w[c[4:0]]);
        else right = !(c[7:0] <= w[7:0]);
        n = 2 * n + int'(right);
      end
      total += longint'($signed(leaf_value[bank][t][n - 32]));
    end
    if (total > 134217727) return 28'h7FF_FFFF;
    if (total < -134217728) return 28'h800_0000;
    return total[27:0];
  endfunction

  // model generation
  function automatic logic [15:0] random_value();
    return 16'($urandom_range(0, 65535));
  endfunction

  task automatic make_model(int bank, int leaf_style);
    for (int f = 0; f < 64; f++) begin
      int n;
      kind[bank][f] = f >= 58 && f <= 62 ? 1'b1 : $urandom_range(0, 9) == 0;
      if (kind[bank][f]) begin
        for (int s = 0; s < 256; s++) begin
          int pick = $urandom_range(0, 19);
          if (pick == 0) split_table[bank][f][s] = 16'(28 + $urandom_range(0, 3));
          else if (pick == 1) split_table[bank][f][s] = 16'($urandom_range(32, 255));
          else split_table[bank][f][s] = 16'($urandom_range(0, 28));
        end
      end else begin
        bit used [65536];
        int count = 0;
        case (f % 8)
          0: n = 255;
          1: n = 0;
          2: n = 1;
          default: n = $urandom_range(1, 254);
        endcase
        for (int v = 0; v < 65536; v++) used[v] = 1'b0;
        if (f % 8 == 3) for (int v = 16'h7FFB; v <= 16'h7FFE; v++) used[v] = 1'b1;
        if (f % 8 == 4) used[16'h8001] = 1'b1;
        for (int v = 0; v < 65536; v++) count += int'(used[v]);
        while (count < n) begin
          int v = $urandom_range(0, 65535);
          if (v == 16'h8000 || v == 16'h7FFF || used[v]) continue;
          used[v] = 1'b1;
          count++;
        end
        count = 0;
        for (int v = -32768; v < 32768; v++)
          if (used[v & 16'hFFFF] && count < n) begin
            split_table[bank][f][count] = 16'(v);
            count++;
          end
        for (int s = count; s < 256; s++) split_table[bank][f][s] = 16'h7FFF;
      end
      split_count[bank][f] = n;
    end

    for (int t = 0; t < TREES; t++) begin
      for (int n = 1; n < 32; n++) begin
        logic [35:0] w = '0;
        int f = $urandom_range(0, 63);
        int pick = $urandom_range(0, 9);
        w[33:28] = 6'(f);
        w[34] = 1'($urandom_range(0, 1));
        if (pick == 0) begin
          w = {2'b00, 6'($urandom_range(0, 63)), 20'd0, 8'd255};
        end else if (kind[bank][f] ^ (pick == 1)) begin
          w[35] = 1'b1;
          w[27:0] = 28'({$urandom(), $urandom()});
        end else begin
          int limit = split_count[bank][f] > 0 ? split_count[bank][f] - 1 : 0;
          w[7:0] = pick == 2 ? 8'($urandom_range(0, 255)) : 8'($urandom_range(0, limit));
        end
        node_word[bank][t][n] = w;
      end
      node_word[bank][t][0] = '0;
      for (int l = 0; l < 32; l++)
        case (leaf_style)
          1: leaf_value[bank][t][l] = 18'h1FFFF;
          2: leaf_value[bank][t][l] = 18'h20000;
          default: leaf_value[bank][t][l] = 18'($urandom_range(1, 262143));
        endcase
    end
    case (leaf_style)
      1: base_score[bank] = 28'h7FF_0000;
      2: base_score[bank] = 28'h801_0000;
      3: base_score[bank] = 28'($urandom_range(0, 2097151)) - 28'd1048576;
      default: base_score[bank] = 28'($urandom_range(0, 268435455));
    endcase
    tree_count[bank] = TREES;
  endtask

  task automatic queue_model(int bank);
    write_t w;
    w.bank = 1'(bank);
    for (int f = 0; f < 64; f++) begin
      w.target = MW_KIND;
      w.addr = 16'(f);
      w.data = 36'(kind[bank][f]);
      write_queue.push_back(w);
      for (int s = 0; s < 256; s++) begin
        w.target = MW_SPLIT;
        w.addr = 16'({f[5:0], s[7:0]});
        w.data = 36'(split_table[bank][f][s]);
        write_queue.push_back(w);
      end
    end
    for (int t = 0; t < TREES; t++)
      for (int n = 0; n < 32; n++) begin
        w.target = MW_NODE;
        w.addr = 16'({t[9:4], t[3:0], n[4:0]});
        w.data = node_word[bank][t][n];
        write_queue.push_back(w);
        w.target = MW_LEAF;
        w.data = 36'(leaf_value[bank][t][n]);
        write_queue.push_back(w);
      end
    w.target = MW_BASE;
    w.addr = '0;
    w.data = 36'(base_score[bank]);
    write_queue.push_back(w);
    queue_count(bank, tree_count[bank]);
  endtask

  task automatic queue_count(int bank, int count);
    write_t w;
    tree_count[bank] = count;
    w.target = MW_COUNT;
    w.bank = 1'(bank);
    w.addr = '0;
    w.data = 36'(count[9:0]);
    write_queue.push_back(w);
  endtask

  function automatic logic [15:0] feature_value(int bank, int f);
    int pick = $urandom_range(0, 15);
    if (pick == 0) return 16'h8000;
    if (kind[bank][f]) begin
      if (pick == 1) return 16'($urandom_range(256, 65535));
      if (pick == 2) return 16'hFFFF;
      return 16'($urandom_range(0, 255));
    end
    if (pick == 1) return 16'h7FFF;
    if (pick == 2) return 16'h8001;
    if (pick < 11 && split_count[bank][f] > 0) begin
      logic [15:0] s = split_table[bank][f][$urandom_range(0, split_count[bank][f] - 1)];
      return pick < 7 ? s : pick < 9 ? s - 16'd1 : s + 16'd1;
    end
    return random_value();
  endfunction

  task automatic queue_evals(int count, int bank_mode);
    for (int i = 0; i < count; i++) begin
      eval_t e;
      int bank = bank_mode == 2 ? i % 2 : bank_mode;
      for (int f = 0; f < 64; f++) e.values[16*f +: 16] = feature_value(bank, f);
      e.meta.eval_no = 32'(eval_count);
      e.meta.as_of = {$urandom(), $urandom()};
      e.meta.arrival_ts = 24'($urandom());
      e.meta.instrument = 8'($urandom());
      e.meta.bank = 1'(bank);
      e.meta.gapped = 1'($urandom_range(0, 1));
      e.top = {$urandom(), $urandom(), 2'($urandom())};
      e.modelled = 1'b0;
      e.model_score = '0;
      eval_count++;
      eval_queue.push_back(e);
    end
  endtask

  // feature driver
  int next_offer = 0;
  int offer_period = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (feat_valid && feat_ready) begin
      expect_t x;
      eval_t e;
      e = eval_queue.pop_front();
      x.score = reference_score(int'(e.meta.bank), e.values);
      if (e.modelled && e.model_score !== x.score) begin
        errors++;
        $display("eval %0d: reference model score %h, testbench reference %h",
                 e.meta.eval_no, e.model_score, x.score);
      end
      x.meta = e.meta;
      x.top = e.top;
      x.accepted = cycle;
      expect_queue.push_back(x);
      resident[e.meta.bank]++;
      if (cycle - last_accept < accept_gap_min) accept_gap_min = cycle - last_accept;
      last_accept = cycle;
      feat_valid <= 1'b0;
    end
    if ((!feat_valid || feat_ready) && eval_queue.size() > 0 && cycle >= next_offer
        && $urandom_range(0, 99) >= gap_percent) begin
      feat_valid <= 1'b1;
      feat_values <= eval_queue[0].values;
      feat_meta <= eval_queue[0].meta;
      feat_top <= eval_queue[0].top;
      next_offer <= cycle + offer_period;
    end
  end

  // score checker
  always @(posedge clk) begin
    if (score_valid && score_ready) begin
      expect_t x;
      int latency;
      if (expect_queue.size() == 0) $display("unexpected score at cycle %0d", cycle);
      x = expect_queue.pop_front();
      latency = cycle - x.accepted;
      if (score !== x.score || score_meta !== x.meta || score_top !== x.top) begin
        errors++;
        mismatches++;
        if (mismatches < 10)
          $display("mismatch at eval %0d of bank %0d: score %h expected %h, meta %s, top %s",
                   x.meta.eval_no, x.meta.bank, score, x.score,
                   score_meta === x.meta ? "ok" : "wrong", score_top === x.top ? "ok" : "wrong");
      end
      if (latency < latency_min) latency_min = latency;
      if (latency > latency_max) latency_max = latency;
      resident[x.meta.bank]--;
      scored++;
      saturate_check = score;
      if (cycle - last_score < score_gap_min) score_gap_min = cycle - last_score;
      last_score = cycle;
    end
    score_ready <= $urandom_range(0, 99) >= stall_percent;
  end

  // bank busy must cover every evaluation between acceptance and its score
  always @(negedge clk)
    if (!rst)
      for (int b = 0; b < 2; b++)
        if (bank_busy[b] !== (resident[b] > 0)) begin
          errors++;
          if (errors < 10) $display("bank_busy[%0d] = %b with %0d inside at cycle %0d", b,
                                    bank_busy[b], resident[b], cycle);
        end

  // model writer; a bank is written only while no evaluation of it is inside
  always @(posedge clk) begin
    if (mw_valid && mw_ready) begin
      void'(write_queue.pop_front());
      mw_valid <= 1'b0;
      if (write_wait > write_wait_max) write_wait_max = write_wait;
      write_wait = 0;
    end else if (mw_valid && write_wait >= WRITE_PATIENCE) begin
      errors++;
      writes_dropped++;
      if (writes_dropped < 10)
        $display("model write target %0d bank %0d address %h not accepted in %0d cycles",
                 mw_target, mw_bank, mw_addr, WRITE_PATIENCE);
      void'(write_queue.pop_front());
      mw_valid <= 1'b0;
      write_wait = 0;
    end else if (mw_valid) begin
      write_wait++;
    end
    if ((!mw_valid || mw_ready) && write_queue.size() > 0 && !bank_busy[write_queue[0].bank]) begin
      mw_valid <= 1'b1;
      mw_target <= write_queue[0].target;
      mw_bank <= write_queue[0].bank;
      mw_addr <= write_queue[0].addr;
      mw_data <= write_queue[0].data;
    end
  end

  // image and vectors written by tests/cases/scorer/make_vectors.py, loaded into bank 1
  task automatic run_model_image(string folder);
    int fd;
    write_t w;
    logic [1023:0] values;
    logic [27:0] expected;
    logic [2:0] target;
    logic [15:0] addr;
    logic [35:0] data;
    int loaded = 0;

    fd = $fopen({folder, "/writes.txt"}, "r");
    if (fd == 0) begin
      errors++;
      $display("cannot open %s/writes.txt", folder);
      return;
    end
    w.bank = 1'b1;
    while ($fscanf(fd, "%h %h %h\n", target, addr, data) == 3) begin
      if (target == MW_TRIGGER) continue;
      w.target = target;
      w.addr = addr;
      w.data = data;
      case (w.target)
        MW_SPLIT: split_table[1][w.addr[13:8]][w.addr[7:0]] = w.data[15:0];
        MW_KIND: kind[1][w.addr[5:0]] = w.data[0];
        MW_NODE: node_word[1][w.addr[14:5]][w.addr[4:0]] = w.data;
        MW_LEAF: leaf_value[1][w.addr[14:5]][w.addr[4:0]] = w.data[17:0];
        MW_BASE: base_score[1] = w.data[27:0];
        MW_COUNT: tree_count[1] = int'(w.data[9:0]);
        default: ;
      endcase
      write_queue.push_back(w);
      loaded++;
    end
    $fclose(fd);
    wait_idle();
    report($sformatf("model image, %0d writes", loaded));

    fd = $fopen({folder, "/vectors.txt"}, "r");
    if (fd == 0) begin
      errors++;
      $display("cannot open %s/vectors.txt", folder);
      return;
    end
    while ($fscanf(fd, "%h %h\n", values, expected) == 2) begin
      eval_t e;
      e.values = values;
      e.meta = '0;
      e.meta.eval_no = 32'(eval_count);
      e.meta.bank = 1'b1;
      e.top = '0;
      e.modelled = 1'b1;
      e.model_score = expected;
      eval_count++;
      modelled_count++;
      eval_queue.push_back(e);
    end
    $fclose(fd);
    wait_idle();
    report("model vectors");
  endtask

  task automatic wait_idle();
    while (eval_queue.size() > 0 || expect_queue.size() > 0 || write_queue.size() > 0 || mw_valid)
      @(posedge clk);
    repeat (4) @(posedge clk);
  endtask

  task automatic report(string name);
    $display("%-28s scored %0d, latency %0d..%0d, min gaps accept %0d score %0d, max write wait %0d, errors %0d",
             name, scored, latency_min, latency_max, accept_gap_min, score_gap_min, write_wait_max,
             errors);
    latency_min = 1 << 30;
    latency_max = 0;
    accept_gap_min = 1 << 30;
    score_gap_min = 1 << 30;
    write_wait_max = 0;
  endtask

  initial begin
    int seed = 1;
    string image_folder;
    int single_counts [7] = '{512, 545, 17, 1, 560, 0, 1023};
    int other_counts [4] = '{545, 16, 528, 1};
    int pair_counts [6][2] = '{'{545, 17}, '{17, 545}, '{512, 560}, '{1, 560}, '{560, 1},
                               '{544, 545}};
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    if (tenorite_pkg::LANES != RELEASE_LANES) begin
      errors++;
      $display("package lane count %0d, expected %0d", tenorite_pkg::LANES, RELEASE_LANES);
    end
    $display("%0d lanes, %0d trees", LANES, TREES);

    repeat (4) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);

    // targets owned elsewhere are never accepted
    for (int t = 4; t < 8; t++) begin
      if (t == int'(MW_BASE) || t == int'(MW_COUNT)) continue;
      mw_target <= 3'(t);
      @(posedge clk);
      #1;
      if (mw_ready) begin
        errors++;
        $display("write to target %0d accepted", t);
      end
    end

    make_model(0, 0);
    queue_model(0);
    wait_idle();
    report("load bank 0");

    // single evaluations on an idle scorer
    queue_evals(20, 0);
    offer_period = 300;
    wait_idle();
    if (latency_max != latency_min) begin
      errors++;
      $display("idle latency not constant");
    end
    if (latency_min != IDLE_LATENCY) begin
      errors++;
      $display("idle latency %0d with %0d lanes, expected %0d", latency_min, LANES, IDLE_LATENCY);
    end
    report("idle, bank 0");

    // back to back, no stalls
    offer_period = 0;
    queue_evals(200, 0);
    wait_idle();
    if (score_gap_min != 40) begin
      errors++;
      $display("back-to-back initiation interval %0d, expected 40", score_gap_min);
    end
    report("back to back, bank 0");

    // load bank 1 while bank 0 runs at the token rate with pairs
    make_model(1, 0);
    queue_model(1);
    write_wait_max = 0;
    while (write_queue.size() > 0) begin
      queue_evals(2, 0);
      repeat (2 * TOKEN) @(posedge clk);
    end
    wait_idle();
    if (write_wait_max > TOKEN) begin
      errors++;
      $display("model write waited %0d cycles at full rate", write_wait_max);
    end
    report("load bank 1 at full rate");

    // alternating banks with stalls and gaps
    offer_period = 0;
    stall_percent = 60;
    gap_percent = 50;
    queue_evals(400, 2);
    wait_idle();
    report("alternating, stalls");

    // reload bank 0 with saturating leaves while bank 1 runs with stalls
    make_model(0, 1);
    queue_model(0);
    stall_percent = 30;
    gap_percent = 20;
    while (write_queue.size() > 0) begin
      queue_evals(1, 1);
      repeat (100) @(posedge clk);
    end
    wait_idle();
    report("reload bank 0 during bank 1");
    queue_evals(5, 0);
    wait_idle();
    report("positive saturation");
    if (saturate_check != 28'h7FF_FFFF) begin
      errors++;
      $display("score %h did not saturate high", saturate_check);
    end

    make_model(1, 2);
    queue_model(1);
    wait_idle();
    queue_evals(5, 1);
    wait_idle();
    report("negative saturation");
    if (saturate_check != 28'h800_0000) begin
      errors++;
      $display("score %h did not saturate low", saturate_check);
    end

    // random models in both banks, alternating, long stalls
    make_model(0, 0);
    make_model(1, 0);
    queue_model(0);
    queue_model(1);
    wait_idle();
    stall_percent = 90;
    gap_percent = 0;
    queue_evals(300, 2);
    wait_idle();
    report("alternating, long stalls");

    // tree counts, every leaf of both banks nonzero. A base score near zero keeps every
    // total off the saturation limits, where a wrong count would not show.
    make_model(0, 3);
    make_model(1, 3);
    queue_model(0);
    queue_model(1);
    wait_idle();
    offer_period = 0;
    stall_percent = 0;
    foreach (single_counts[i]) begin
      queue_count(0, single_counts[i]);
      wait_idle();
      queue_evals(30, 0);
      wait_idle();
      report($sformatf("bank 0, count %0d", single_counts[i]));
    end

    // count writes to bank 1 while bank 0 runs at the token rate
    foreach (other_counts[i]) begin
      queue_count(1, other_counts[i]);
      write_wait_max = 0;
      while (write_queue.size() > 0) begin
        queue_evals(2, 0);
        repeat (2 * TOKEN) @(posedge clk);
      end
      wait_idle();
      if (write_wait_max > TOKEN) begin
        errors++;
        $display("count write waited %0d cycles at full rate", write_wait_max);
      end
      queue_evals(20, 1);
      wait_idle();
      report($sformatf("bank 1, count %0d", tree_count[1]));
    end

    // alternating banks back to back, so that evaluations of both banks share the lanes
    for (int i = 0; i < 6; i++) begin
      queue_count(0, pair_counts[i][0]);
      queue_count(1, pair_counts[i][1]);
      wait_idle();
      stall_percent = i == 5 ? 60 : 0;
      queue_evals(120, 2);
      wait_idle();
      report($sformatf("alternating, counts %0d and %0d", tree_count[0], tree_count[1]));
    end

    // reset in mid-traffic, then an evaluation offered in the first cycle after it. The
    // counts are not reset.
    queue_count(0, 512);
    queue_count(1, 545);
    wait_idle();
    offer_period = 0;
    stall_percent = 50;
    queue_evals(6, 0);
    repeat (150) @(posedge clk);
    @(negedge clk);
    rst = 1'b1;
    #1;
    if (feat_ready || mw_ready || score_valid || bank_busy != 2'b00) begin
      errors++;
      $display("ports not idle in reset");
    end
    dropped += eval_queue.size() + expect_queue.size();
    eval_queue.delete();
    expect_queue.delete();
    resident[0] = 0;
    resident[1] = 0;
    feat_valid = 1'b0;
    repeat (3) @(negedge clk);
    queue_evals(10, 1);
    rst = 1'b0;
    wait_idle();
    queue_evals(10, 0);
    wait_idle();
    report("reset in traffic");

    if ($value$plusargs("image=%s", image_folder)) begin
      stall_percent = 20;
      run_model_image(image_folder);
      if (modelled_count == 0) begin
        errors++;
        $display("no vectors read from %s", image_folder);
      end
    end

    if (scored + dropped != eval_count) begin
      errors++;
      $display("%0d evaluations accepted, %0d scored", eval_count, scored);
    end
    $display("%0d passed, %0d failed", errors == 0 ? scored : 0, errors == 0 ? 0 : 1);
    if (errors != 0) $display("FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #100ms;
    $display("FAIL: timeout");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
