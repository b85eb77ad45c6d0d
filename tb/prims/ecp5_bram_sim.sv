// verilator lint_off DECLFILENAME
// verilator lint_off UNUSEDSIGNAL
// verilator lint_off UNUSEDPARAM
// verilator lint_off MULTIDRIVEN
// verilator lint_off WIDTHEXPAND
// block ram model for the rtl and gate-level runs. the yosys cell library declares DP16KD
// as an empty black box, so without this model every block ram of a netlist reads zero.
`timescale 1ps/1ps

module DP16KD #(
  parameter integer DATA_WIDTH_A = 18,
  parameter integer DATA_WIDTH_B = 18,
  parameter REGMODE_A = "NOREG",
  parameter REGMODE_B = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A = "0b000",
  parameter CSDECODE_B = "0b000",
  parameter WRITEMODE_A = "NORMAL",
  parameter WRITEMODE_B = "NORMAL",
  parameter CLKAMUX = "CLKA",
  parameter CLKBMUX = "CLKB",
  parameter GSR = "ENABLED",
  parameter [319:0] INITVAL_00 = 320'h0, INITVAL_01 = 320'h0, INITVAL_02 = 320'h0, INITVAL_03 = 320'h0,
  parameter [319:0] INITVAL_04 = 320'h0, INITVAL_05 = 320'h0, INITVAL_06 = 320'h0, INITVAL_07 = 320'h0,
  parameter [319:0] INITVAL_08 = 320'h0, INITVAL_09 = 320'h0, INITVAL_0A = 320'h0, INITVAL_0B = 320'h0,
  parameter [319:0] INITVAL_0C = 320'h0, INITVAL_0D = 320'h0, INITVAL_0E = 320'h0, INITVAL_0F = 320'h0,
  parameter [319:0] INITVAL_10 = 320'h0, INITVAL_11 = 320'h0, INITVAL_12 = 320'h0, INITVAL_13 = 320'h0,
  parameter [319:0] INITVAL_14 = 320'h0, INITVAL_15 = 320'h0, INITVAL_16 = 320'h0, INITVAL_17 = 320'h0,
  parameter [319:0] INITVAL_18 = 320'h0, INITVAL_19 = 320'h0, INITVAL_1A = 320'h0, INITVAL_1B = 320'h0,
  parameter [319:0] INITVAL_1C = 320'h0, INITVAL_1D = 320'h0, INITVAL_1E = 320'h0, INITVAL_1F = 320'h0,
  parameter [319:0] INITVAL_20 = 320'h0, INITVAL_21 = 320'h0, INITVAL_22 = 320'h0, INITVAL_23 = 320'h0,
  parameter [319:0] INITVAL_24 = 320'h0, INITVAL_25 = 320'h0, INITVAL_26 = 320'h0, INITVAL_27 = 320'h0,
  parameter [319:0] INITVAL_28 = 320'h0, INITVAL_29 = 320'h0, INITVAL_2A = 320'h0, INITVAL_2B = 320'h0,
  parameter [319:0] INITVAL_2C = 320'h0, INITVAL_2D = 320'h0, INITVAL_2E = 320'h0, INITVAL_2F = 320'h0,
  parameter [319:0] INITVAL_30 = 320'h0, INITVAL_31 = 320'h0, INITVAL_32 = 320'h0, INITVAL_33 = 320'h0,
  parameter [319:0] INITVAL_34 = 320'h0, INITVAL_35 = 320'h0, INITVAL_36 = 320'h0, INITVAL_37 = 320'h0,
  parameter [319:0] INITVAL_38 = 320'h0, INITVAL_39 = 320'h0, INITVAL_3A = 320'h0, INITVAL_3B = 320'h0,
  parameter [319:0] INITVAL_3C = 320'h0, INITVAL_3D = 320'h0, INITVAL_3E = 320'h0, INITVAL_3F = 320'h0,
  parameter INIT_DATA = "STATIC"
) (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA,
  input  CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,

  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB,
  input  CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  function automatic bit width_modelled(input int width);
    return width == 1 || width == 2 || width == 4 || width == 9 || width == 18 || width == 36;
  endfunction

  // supported modes
  initial begin
    if (!width_modelled(DATA_WIDTH_A) || !width_modelled(DATA_WIDTH_B)
        || (DATA_WIDTH_A == 36) != (DATA_WIDTH_B == 36))
      $fatal(1, "DP16KD %m: widths %0d and %0d are not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
    if ((REGMODE_A != "NOREG" && REGMODE_A != "OUTREG") || (REGMODE_B != "NOREG" && REGMODE_B != "OUTREG")
        || (DATA_WIDTH_B == 36 && REGMODE_A != REGMODE_B))
      $fatal(1, "DP16KD %m: output register modes %s and %s are not modelled", REGMODE_A, REGMODE_B);
    if (CSDECODE_A != "0b000" || CSDECODE_B != "0b000")
      $fatal(1, "DP16KD %m: chip select decode is not modelled");
  end

  wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [17:0] dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};

  // 2,048 units of 9 bits, an 18-bit word w in units 2w and 2w+1
  logic [8:0] memory [2048];

  // a function in place of an unpacked parameter array, which icarus does not take
  function automatic logic [319:0] initval(input int row);
    case (row)
      0: return INITVAL_00;
      1: return INITVAL_01;
      2: return INITVAL_02;
      3: return INITVAL_03;
      4: return INITVAL_04;
      5: return INITVAL_05;
      6: return INITVAL_06;
      7: return INITVAL_07;
      8: return INITVAL_08;
      9: return INITVAL_09;
      10: return INITVAL_0A;
      11: return INITVAL_0B;
      12: return INITVAL_0C;
      13: return INITVAL_0D;
      14: return INITVAL_0E;
      15: return INITVAL_0F;
      16: return INITVAL_10;
      17: return INITVAL_11;
      18: return INITVAL_12;
      19: return INITVAL_13;
      20: return INITVAL_14;
      21: return INITVAL_15;
      22: return INITVAL_16;
      23: return INITVAL_17;
      24: return INITVAL_18;
      25: return INITVAL_19;
      26: return INITVAL_1A;
      27: return INITVAL_1B;
      28: return INITVAL_1C;
      29: return INITVAL_1D;
      30: return INITVAL_1E;
      31: return INITVAL_1F;
      32: return INITVAL_20;
      33: return INITVAL_21;
      34: return INITVAL_22;
      35: return INITVAL_23;
      36: return INITVAL_24;
      37: return INITVAL_25;
      38: return INITVAL_26;
      39: return INITVAL_27;
      40: return INITVAL_28;
      41: return INITVAL_29;
      42: return INITVAL_2A;
      43: return INITVAL_2B;
      44: return INITVAL_2C;
      45: return INITVAL_2D;
      46: return INITVAL_2E;
      47: return INITVAL_2F;
      48: return INITVAL_30;
      49: return INITVAL_31;
      50: return INITVAL_32;
      51: return INITVAL_33;
      52: return INITVAL_34;
      53: return INITVAL_35;
      54: return INITVAL_36;
      55: return INITVAL_37;
      56: return INITVAL_38;
      57: return INITVAL_39;
      58: return INITVAL_3A;
      59: return INITVAL_3B;
      60: return INITVAL_3C;
      61: return INITVAL_3D;
      62: return INITVAL_3E;
      63: return INITVAL_3F;
      default: return '0;
    endcase
  endfunction

  initial
    for (int w = 0; w < 1024; w++) begin
      logic [319:0] row;
      row = initval(w / 16);
      {memory[2*w+1], memory[2*w]} = row[20 * (w % 16) +: 18];
    end

  function automatic logic [10:0] unit_index(input int width, input logic [13:0] ad, input int lane);
    case (width)
      9: return ad[13:3];
      18: return {ad[13:4], 1'(lane)};
      default: return {ad[13:5], 2'(lane)};
    endcase
  endfunction

  function automatic logic [3:0] lanes(input int width, input logic [13:0] ad);
    case (width)
      9: return 4'b0001;
      18: return {2'b00, ad[1:0]};
      default: return ad[3:0];
    endcase
  endfunction

  function automatic logic lane_enabled(input int width, input logic [13:0] ad, input int lane);
    logic [3:0] enables;
    enables = lanes(width, ad);
    return enables[lane];
  endfunction

  // the x1, x2 and x4 modes address the eight data bits of each unit, without its
  // ninth bit, and take their data on the low pins
  function automatic logic [10:0] narrow_unit(input logic [13:0] ad);
    return ad[13:3];
  endfunction

  function automatic int narrow_offset(input int width, input logic [13:0] ad);
    return int'(ad[2:0]) & ~(width - 1);
  endfunction

  function automatic logic [8:0] narrow_merge(input logic [8:0] unit, input int width,
                                              input logic [13:0] ad, input logic [35:0] data);
    for (int k = 0; k < width; k++)
      unit[narrow_offset(width, ad) + k] = data[k];
    return unit;
  endfunction

  function automatic logic [35:0] fetch(input int width, input logic [13:0] ad);
    logic [35:0] word = '0;
    if (width < 9) begin
      for (int k = 0; k < width; k++)
        word[k] = memory[narrow_unit(ad)][narrow_offset(width, ad) + k];
      return word;
    end
    for (int lane = 0; lane < width / 9; lane++)
      word[9*lane +: 9] = memory[unit_index(width, ad, lane)];
    return word;
  endfunction

  // a write in the x36 mode takes its upper half from the b data pins
  wire [35:0] write_a = DATA_WIDTH_A == 36 ? {dib, dia} : {18'd0, dia};
  wire [35:0] write_b = {18'd0, dib};

  wire clock_a = CLKAMUX == "INV" ? !CLKA : CLKA;
  wire clock_b = CLKBMUX == "INV" ? !CLKB : CLKB;
  wire clear_a = RESETMODE == "ASYNC" && RSTA;
  wire clear_b = RESETMODE == "ASYNC" && RSTB;
  wire select_a = {CSA2, CSA1, CSA0} == 3'b000;
  wire select_b = {CSB2, CSB1, CSB0} == 3'b000;

  logic [35:0] out_a;
  logic [35:0] out_b;

  // port a
  always @(posedge clock_a or posedge clear_a)
    if (clear_a)
      out_a <= '0;
    else if (CEA && select_a) begin
      logic [35:0] merged;
      merged = fetch(DATA_WIDTH_A, ada);
      if (WEA && DATA_WIDTH_A < 9) begin
        memory[narrow_unit(ada)] <= narrow_merge(memory[narrow_unit(ada)], DATA_WIDTH_A, ada, write_a);
        merged = write_a & 36'((1 << DATA_WIDTH_A) - 1);
      end else if (WEA)
        for (int lane = 0; lane < DATA_WIDTH_A / 9; lane++)
          if (lane_enabled(DATA_WIDTH_A, ada, lane)) begin
            memory[unit_index(DATA_WIDTH_A, ada, lane)] <= write_a[9*lane +: 9];
            merged[9*lane +: 9] = write_a[9*lane +: 9];
          end
      if (RSTA)
        out_a <= '0;
      else if (!WEA || WRITEMODE_A == "READBEFOREWRITE")
        out_a <= fetch(DATA_WIDTH_A, ada);
      else if (WRITEMODE_A == "WRITETHROUGH")
        out_a <= merged;
    end

  // port b
  always @(posedge clock_b or posedge clear_b)
    if (clear_b)
      out_b <= '0;
    else if (CEB && select_b) begin
      logic [35:0] merged;
      merged = fetch(DATA_WIDTH_B, adb);
      if (WEB && DATA_WIDTH_B < 9) begin
        memory[narrow_unit(adb)] <= narrow_merge(memory[narrow_unit(adb)], DATA_WIDTH_B, adb, write_b);
        merged = write_b & 36'((1 << DATA_WIDTH_B) - 1);
      end else if (WEB && DATA_WIDTH_B != 36)
        for (int lane = 0; lane < DATA_WIDTH_B / 9; lane++)
          if (lane_enabled(DATA_WIDTH_B, adb, lane)) begin
            memory[unit_index(DATA_WIDTH_B, adb, lane)] <= write_b[9*lane +: 9];
            merged[9*lane +: 9] = write_b[9*lane +: 9];
          end
      if (RSTB)
        out_b <= '0;
      else if (!WEB || WRITEMODE_B == "READBEFOREWRITE")
        out_b <= fetch(DATA_WIDTH_B, adb);
      else if (WRITEMODE_B == "WRITETHROUGH")
        out_b <= merged;
    end

  // output registers, enabled by OCE and cleared by the port's reset
  logic [35:0] held_a;
  logic [35:0] held_b;

  always @(posedge clock_a or posedge clear_a)
    if (clear_a)
      held_a <= '0;
    else if (RSTA)
      held_a <= '0;
    else if (OCEA)
      held_a <= out_a;

  always @(posedge clock_b or posedge clear_b)
    if (clear_b)
      held_b <= '0;
    else if (RSTB)
      held_b <= '0;
    else if (OCEB)
      held_b <= out_b;

  wire [35:0] read_a = REGMODE_A == "OUTREG" ? held_a : out_a;
  wire [35:0] read_b = REGMODE_B == "OUTREG" ? held_b : out_b;

  // the x36 read leaves on both output buses
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0, DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = DATA_WIDTH_B == 36 ? read_b : {read_b[17:0], read_a[17:0]};

endmodule
