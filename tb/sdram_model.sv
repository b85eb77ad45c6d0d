`timescale 1ns / 1ps

module sdram_model #(
  parameter real T_RCD = 20.0,
  parameter real T_RP = 20.0,
  parameter real T_RAS = 42.0,
  parameter real T_RAS_MAX = 100000.0,
  parameter real T_RC = 66.0,
  parameter real T_RFC = 66.0,
  parameter real T_RRD = 15.0,
  parameter real T_WR = 15.0,
  parameter real T_MRD = 20.0,
  parameter real T_REFI = 7812.5,
  parameter real T_INIT = 100000.0,
  parameter real T_CK_MIN = 9.9,
  parameter real T_AC = 5.4,
  parameter real T_OH = 2.7,
  parameter real T_BOARD_IN = 3.5,
  parameter real T_BOARD_OUT = 0.5
) (
  input  logic        clk,
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [12:0] a,
  input  logic [1:0]  dqm,
  inout  wire  [15:0] dq,
  input  logic        controller_reset
);

  localparam int ROWS = 8192;
  localparam int COLUMNS = 512;

  int          errors = 0;
  int          commands = 0;
  int          refreshes = 0;
  int          writes = 0;
  int          reads = 0;

  logic [15:0] memory[int];

  // the device sees the forwarded clock and the pins after the clock-to-pin and board
  // delay, and the pins a little later still so that a launch on the same edge holds
  logic        clk_chip;
  logic        cke_d, cs_n_d, ras_n_d, cas_n_d, we_n_d;
  logic [1:0]  ba_d, dqm_d;
  logic [12:0] a_d;
  logic [15:0] dq_d;
  assign #(T_BOARD_IN) clk_chip = clk;
  assign #(T_BOARD_IN + 0.1) cke_d = cke;
  assign #(T_BOARD_IN + 0.1) cs_n_d = cs_n;
  assign #(T_BOARD_IN + 0.1) ras_n_d = ras_n;
  assign #(T_BOARD_IN + 0.1) cas_n_d = cas_n;
  assign #(T_BOARD_IN + 0.1) we_n_d = we_n;
  assign #(T_BOARD_IN + 0.1) ba_d = ba;
  assign #(T_BOARD_IN + 0.1) a_d = a;
  assign #(T_BOARD_IN + 0.1) dqm_d = dqm;
  assign #(T_BOARD_IN + 0.1) dq_d = dq;

  logic        drive = 1'b0;
  logic [15:0] drive_value = 16'd0;
  assign dq = drive ? drive_value : 16'bz;

  bit          initialised = 0;
  bit          precharged_all = 0;
  int          init_refreshes = 0;
  int          cas_latency = 0;
  int          burst_length = 1;
  bit          single_write = 0;
  bit          open[4];
  logic [12:0] open_row[4];
  real         last_active[4];
  real         last_precharge[4];
  real         last_write_data[4];
  bit          auto_precharge[4];
  real         last_active_any = -1.0e9;
  real         last_refresh = -1.0e9;
  real         last_mode = -1.0e9;
  real         last_edge = -1.0e9;
  int          cycle = 0;

  // burst in progress
  bit          burst_write;
  int          burst_left = 0;
  int          burst_bank;
  int          burst_column;

  // read data queue, indexed by the cycle on which the word must be valid
  logic [15:0] read_data[int];
  bit          read_valid[int];

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  task automatic violation(input string text);
    $display("TB ERROR sdram_model: %s at %0d ps", text, now_ps());
    errors++;
  endtask

  function automatic int address(input int bank, input logic [12:0] row, input int column);
    return (bank * ROWS + int'(row)) * COLUMNS + column;
  endfunction

  task automatic since(input real from, input real limit, input string name);
    if ($realtime - from < limit - 0.01)
      violation($sformatf("%s %0.1f ns, minimum %0.1f ns", name, $realtime - from, limit));
  endtask

  task automatic close_bank(input int bank, input bit internal);
    if (open[bank] && !internal) begin
      since(last_active[bank], T_RAS, $sformatf("tRAS bank %0d", bank));
      since(last_write_data[bank], T_WR, $sformatf("tWR bank %0d", bank));
    end
    open[bank] = 0;
    last_precharge[bank] = $realtime;
  endtask

  task automatic start_burst(input bit write, input int bank, input int column);
    burst_write = write;
    burst_left = burst_length;
    burst_bank = bank;
    burst_column = column;
  endtask

  task automatic burst_beat();
    int word;
    if (burst_left == 0) return;
    word = address(burst_bank, open_row[burst_bank], burst_column);
    if (burst_write) begin
      if (!dqm_d[0]) memory[word][7:0] = dq_d[7:0];
      if (!dqm_d[1]) memory[word][15:8] = dq_d[15:8];
      last_write_data[burst_bank] = $realtime;
      writes++;
    end else begin
      read_data[cycle + cas_latency] = memory.exists(word) ? memory[word] : 16'h0000;
      read_valid[cycle + cas_latency] = 1;
      reads++;
    end
    burst_column = (burst_column & ~(burst_length - 1)) | ((burst_column + 1) & (burst_length - 1));
    burst_left--;
    if (burst_left == 0 && auto_precharge[burst_bank]) begin
      auto_precharge[burst_bank] = 0;
      close_bank(burst_bank, 1);
    end
  endtask

  task automatic load_mode(input logic [12:0] mode);
    case (mode[2:0])
      3'd0: burst_length = 1;
      3'd1: burst_length = 2;
      3'd2: burst_length = 4;
      3'd3: burst_length = 8;
      default: violation($sformatf("unsupported burst length code %0d", mode[2:0]));
    endcase
    if (mode[3]) violation("interleaved burst type");
    cas_latency = int'(mode[6:4]);
    if (cas_latency != 2 && cas_latency != 3) violation($sformatf("CAS latency %0d", cas_latency));
    if (mode[8:7] != 2'b00 || mode[12:10] != 3'b000) violation($sformatf("reserved mode bits set (%04x)", mode));
    single_write = mode[9];
    last_mode = $realtime;
  endtask

  // a controller reset starts a new initialisation, without the power-up wait
  bit          first_init = 1;
  always @(posedge controller_reset) if (initialised) begin
    initialised = 0;
    first_init = 0;
    precharged_all = 0;
    init_refreshes = 0;
  end

  initial for (int b = 0; b < 4; b++) begin
    open[b] = 0;
    last_active[b] = -1.0e9;
    last_precharge[b] = -1.0e9;
    last_write_data[b] = -1.0e9;
    auto_precharge[b] = 0;
  end

  always @(posedge clk_chip) begin
    automatic int bank = int'(ba_d);
    automatic int column = int'(a_d[8:0]);
    automatic bit all = a_d[10];
    cycle++;

    if ($realtime - last_edge < T_CK_MIN && last_edge > 0.0)
      violation($sformatf("clock period %0.2f ns", $realtime - last_edge));
    last_edge = $realtime;

    if (open[0] && $realtime - last_active[0] > T_RAS_MAX) violation("tRAS max bank 0");
    if (open[1] && $realtime - last_active[1] > T_RAS_MAX) violation("tRAS max bank 1");
    if (open[2] && $realtime - last_active[2] > T_RAS_MAX) violation("tRAS max bank 2");
    if (open[3] && $realtime - last_active[3] > T_RAS_MAX) violation("tRAS max bank 3");
    if (initialised && $realtime - last_refresh > T_REFI) begin
      violation($sformatf("no refresh for %0.1f ns", $realtime - last_refresh));
      last_refresh = $realtime;
    end

    if (!cs_n_d && cke_d) begin
      case ({ras_n_d, cas_n_d, we_n_d})
        3'b111: burst_beat();

        3'b011: begin
          burst_beat();
          commands++;
          if (!initialised) violation("ACTIVE before initialisation");
          if (open[bank]) violation($sformatf("ACTIVE to open bank %0d", bank));
          since(last_precharge[bank], T_RP, $sformatf("tRP bank %0d", bank));
          since(last_active[bank], T_RC, $sformatf("tRC bank %0d", bank));
          since(last_active_any, T_RRD, "tRRD");
          since(last_refresh, T_RFC, "tRFC");
          since(last_mode, T_MRD, "tMRD");
          open[bank] = 1;
          open_row[bank] = a_d;
          last_active[bank] = $realtime;
          last_active_any = $realtime;
        end

        3'b101, 3'b100: begin
          commands++;
          if (!initialised) violation("READ or WRITE before initialisation");
          if (!open[bank]) violation($sformatf("READ or WRITE to closed bank %0d", bank));
          since(last_active[bank], T_RCD, $sformatf("tRCD bank %0d", bank));
          if (!we_n_d) begin
            if (drive || read_valid.exists(cycle + 1)) violation("WRITE while read data is on the bus");
          end
          if (column >= COLUMNS) violation("column out of range");
          auto_precharge[bank] = all;
          start_burst(!we_n_d, bank, column);
          if (!we_n_d && single_write) burst_left = 1;
          burst_beat();
        end

        3'b110: begin
          commands++;
          burst_left = 0;
        end

        3'b010: begin
          burst_beat();
          commands++;
          if (all) begin
            for (int b = 0; b < 4; b++) close_bank(b, 0);
            precharged_all = 1;
          end else close_bank(bank, 0);
        end

        3'b001: begin
          burst_beat();
          commands++;
          for (int b = 0; b < 4; b++) begin
            if (open[b]) violation($sformatf("REFRESH with bank %0d open", b));
            since(last_precharge[b], T_RP, "tRP before REFRESH");
          end
          since(last_refresh, T_RFC, "tRFC");
          if (!precharged_all && !initialised) violation("REFRESH before PRECHARGE ALL in initialisation");
          if (first_init && $realtime < T_INIT) violation("REFRESH inside the power-up wait");
          last_refresh = $realtime;
          refreshes++;
          if (!initialised) init_refreshes++;
        end

        3'b000: begin
          commands++;
          for (int b = 0; b < 4; b++) begin
            if (open[b]) violation("LOAD MODE with a bank open");
            since(last_precharge[b], T_RP, "tRP before LOAD MODE");
          end
          since(last_refresh, T_RFC, "tRFC before LOAD MODE");
          if (!initialised && init_refreshes < 2) violation("LOAD MODE before two initialisation refreshes");
          if (first_init && $realtime < T_INIT) violation("LOAD MODE inside the power-up wait");
          if (ba_d != 2'b00) violation("extended mode register write");
          load_mode(a_d);
          if (!initialised) last_refresh = $realtime;
          initialised = 1;
        end
      endcase
    end else begin
      burst_beat();
      if (!cs_n_d && !cke_d) violation("command with CKE low");
    end

    // read data is invalid between tOH and tAC after the edge before its capture edge
    if (read_valid.exists(cycle + 1)) begin
      automatic logic [15:0] value = read_data[cycle + 1];
      read_valid.delete(cycle + 1);
      read_data.delete(cycle + 1);
      fork
        begin
          #(T_OH + T_BOARD_OUT);
          drive = 1'b1;
          drive_value = ~value;
          #(T_AC - T_OH);
          drive_value = value;
        end
      join_none
    end else if (drive) begin
      fork
        begin
          #(T_OH + T_BOARD_OUT);
          drive = 1'b0;
        end
      join_none
    end
  end

endmodule
