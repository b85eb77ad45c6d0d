module binning (
  input  logic          clk,
  input  logic          rst,

  input  logic          in_valid,
  output logic          in_ready,
  input  logic [1023:0] in_values,
  input  logic          in_bank,

  output logic          busy,
  output logic          done,
  output logic          bank,
  input  logic          take,
  output logic [575:0]  codes,

  output logic          split_ready,
  input  logic          split_write,
  input  logic          split_bank,
  input  logic [13:0]   split_addr,
  input  logic [15:0]   split_data,

  input  logic          kind_write,
  input  logic          kind_bank,
  input  logic [5:0]    kind_feature,
  input  logic          kind_value
);

  logic        searching;
  logic [2:0]  step;
  logic [1:0]  phase;
  logic        accept;
  logic        compare;
  logic        reload;
  logic [63:0] kinds0, kinds1;
  logic [63:0] in_kinds;

  logic        taken;
  logic        write_valid;
  logic [9:0]  write_addr;
  logic [15:0] write_data;

  // a held split write holds off acceptance for a cycle, so the accepting edge never
  // loads a port address register twice
  assign in_ready = !busy && !write_valid;
  assign accept = in_valid && in_ready;
  assign compare = searching && phase == 2'd2;
  assign reload = compare && step != 3'd7;
  assign done = busy && !searching && !taken;
  assign split_ready = !write_valid;

  // the release reaches the pairs a cycle after the take, from a register, because
  // the take itself arrives too late to cross the die
  always_ff @(posedge clk or posedge rst)
    if (rst) taken <= 1'b0;
    else taken <= take;

  // search sequence, 8 steps of 3 cycles
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      busy <= 1'b0;
      searching <= 1'b0;
      step <= '0;
      phase <= '0;
    end else if (accept) begin
      busy <= 1'b1;
      searching <= 1'b1;
      step <= '0;
      phase <= '0;
    end else if (searching) begin
      phase <= compare ? 2'd0 : phase + 2'd1;
      if (compare) begin
        step <= step + 3'd1;
        if (step == 3'd7) searching <= 1'b0;
      end
    end else if (taken) begin
      busy <= 1'b0;
    end
  end

  // split table write, lands on the first edge that loads no probe
  always_ff @(posedge clk or posedge rst)
    if (rst) write_valid <= 1'b0;
    else if (split_write) write_valid <= 1'b1;
    else if (!reload) write_valid <= 1'b0;

  always_ff @(posedge clk)
    if (split_write) begin
      write_addr <= {split_bank, split_addr[8:0]};
      write_data <= split_data;
    end

  always_ff @(posedge clk)
    if (!busy) bank <= in_bank;

  // feature kinds
  always_ff @(posedge clk) begin
    if (kind_write && !kind_bank) kinds0[kind_feature] <= kind_value;
    if (kind_write && kind_bank) kinds1[kind_feature] <= kind_value;
  end

  assign in_kinds = in_bank ? kinds1 : kinds0;

  for (genvar k = 0; k < 32; k++) begin : pair
    logic        a_write;
    logic [9:0]  a_addr, b_addr;
    logic [15:0] a_rdata, b_rdata;
    logic [1:0][7:0] first_probe;
    logic [1:0]      le;
    logic [9:0]      a_load, b_load;
    (* keep *) logic [1:0][7:0] probe_held, probe_step;
    logic        local_busy, local_searching;
    logic [2:0]  local_step;
    logic [1:0]  local_phase;
    logic        local_compare, local_reload, local_write;
    logic        local_write_valid, local_write_pair;

    // each pair runs its own sequencer copy, with its own copy of the held write, and
    // decides acceptance itself, because the search control would otherwise fan out
    // across the whole die. in_valid comes from the feature engine across the die, so
    // the next state is formed for both of its values and in_valid only selects; keep
    // holds the two results apart, which leaves one LUT between in_valid and a register.
    logic [6:0]  local_state, local_next;
    (* keep *) logic [6:0] local_on_valid, local_on_idle;

    assign local_state = {local_busy, local_searching, local_step, local_phase};

    always_comb begin
      local_on_idle = local_state;
      if (local_searching) begin
        local_on_idle[1:0] = local_compare ? 2'd0 : local_phase + 2'd1;
        if (local_compare) begin
          local_on_idle[4:2] = local_step + 3'd1;
          if (local_step == 3'd7) local_on_idle[5] = 1'b0;
        end
      end else if (taken) begin
        local_on_idle[6] = 1'b0;
      end
      local_on_valid = !local_busy && !local_write_valid ? 7'b1100000 : local_on_idle;
    end

    assign local_next = in_valid ? local_on_valid : local_on_idle;

    (* keep *) always_ff @(posedge clk or posedge rst)
      if (rst) {local_busy, local_searching, local_step, local_phase} <= '0;
      else {local_busy, local_searching, local_step, local_phase} <= local_next;

    assign local_compare = local_searching && local_phase == 2'd2;
    assign local_reload = local_compare && local_step != 3'd7;
    assign local_write = local_write_valid && local_write_pair && !local_reload;

    // the pair of a held write is decoded as it is taken, in each pair's own register,
    // because one five-bit register compared in all 32 pairs missed by 0.035 ns on a route
    always_ff @(posedge clk)
      if (split_write) local_write_pair <= split_addr[13:9] == 5'(k);

    (* keep *) always_ff @(posedge clk or posedge rst)
      if (rst) local_write_valid <= 1'b0;
      else if (split_write) local_write_valid <= 1'b1;
      else if (!local_reload) local_write_valid <= 1'b0;

    score_ram #(.WIDTH(16), .REGMODE("NOREG")) split_table (
      .clk,
      .a_write,
      .a_addr,
      .a_wdata(write_data),
      .a_rdata,
      .b_addr,
      .b_rdata
    );

    for (genvar j = 0; j < 2; j++) begin : feature
      localparam int F = 2 * k + j;

      logic [15:0] value;
      logic        categorical;
      logic        missing;
      logic [15:0] entry;
      logic [7:0]  code;
      logic [7:0]  code_next;

      // follows the input while idle, so acceptance needs no wide enable
      always_ff @(posedge clk)
        if (!local_busy) begin
          value <= in_values[16*F +: 16];
          categorical <= in_kinds[F];
          missing <= in_kinds[F] ? in_values[16*F+8 +: 8] != 8'd0
                                 : in_values[16*F +: 16] == 16'h8000;
        end

      // the entry register sits with the compare logic. the table's output register
      // would put the route from the EBR row into the compare cycle, which missed by
      // 0.84 ns on a trial route
      always_ff @(posedge clk) entry <= j ? b_rdata : a_rdata;

      assign le[j] = $signed(entry) <= $signed(value);

      always_comb begin
        if (missing) code_next = '0;
        else if (categorical) code_next = entry[7:0];
        else code_next = code | (le[j] ? 8'h80 >> local_step : 8'h00);
      end

      always_ff @(posedge clk)
        if (!local_busy) code <= '0;
        else if (local_compare) code <= code_next;

      // the next probe is the code with the bits below the step set, and with the step's
      // own bit set when the entry is at or below the value. all but that bit come from
      // registers and are merged with the other address loads ahead of the compare, so
      // the compare passes one gate to the port address. keep stops synthesis from
      // folding these terms into that gate, which left five gates on a trial route
      assign first_probe[j] = in_kinds[F] ? in_values[16*F +: 8] : 8'd127;
      assign probe_held[j] = !local_reload ? (j ? b_load[7:0] : a_load[7:0])
                             : categorical ? value[7:0]
                             : (missing ? 8'h00 : code) | 8'h3F >> local_step;
      assign probe_step[j] = local_reload && !categorical && !missing ? 8'h80 >> local_step
                                                                      : 8'h00;
      assign codes[9*F +: 9] = {missing, code};
    end

    // port A reads the even feature and takes the loader's writes
    always_ff @(posedge clk or posedge rst)
      if (rst) a_write <= 1'b0;
      else a_write <= local_write;

    assign a_load = local_write ? write_addr
                                : !local_busy ? {in_bank, 1'b0, first_probe[0]} : a_addr;
    assign b_load = !local_busy ? {in_bank, 1'b1, first_probe[1]} : b_addr;

    always_ff @(posedge clk) begin
      a_addr <= {local_reload ? {bank, 1'b0} : a_load[9:8],
                 probe_held[0] | (le[0] ? probe_step[0] : 8'h00)};
      b_addr <= {local_reload ? {bank, 1'b1} : b_load[9:8],
                 probe_held[1] | (le[1] ? probe_step[1] : 8'h00)};
    end
  end

endmodule
