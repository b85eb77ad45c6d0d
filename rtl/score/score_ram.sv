module score_ram #(
  parameter int WIDTH = 18,
  parameter     REGMODE = "OUTREG"
) (
  input  logic             clk,

  input  logic             a_write,
  input  logic [9:0]       a_addr,
  input  logic [WIDTH-1:0] a_wdata,
  output logic [WIDTH-1:0] a_rdata,

  input  logic [9:0]       b_addr,
  output logic [WIDTH-1:0] b_rdata
);

  // 1024 x 18 block RAMs side by side. with the output register a read returns two
  // cycles after its address and the clock-to-out of the array (4.8 ns) stays inside
  // the block, without it one cycle after.
  // reads and writes never meet on one address because the loader only writes a
  // drained bank, so the write mode is left at NORMAL.
  localparam int BLOCKS = (WIDTH + 17) / 18;

  logic [18*BLOCKS-1:0] a_wide, b_wide;

  // a narrower table leaves the top bits of its last block unread
  /* verilator lint_off UNUSEDSIGNAL */
  logic [18*BLOCKS-1:0] a_out, b_out;
  /* verilator lint_on UNUSEDSIGNAL */

  assign a_wide = (18*BLOCKS)'(a_wdata);
  assign b_wide = '0;
  assign a_rdata = a_out[WIDTH-1:0];
  assign b_rdata = b_out[WIDTH-1:0];

  for (genvar k = 0; k < BLOCKS; k++) begin : block
    logic [13:0] a_pins, b_pins;

    // the two low address pins are the byte write enables in the x18 mode
    assign a_pins = {a_addr, 4'b0011};
    assign b_pins = {b_addr, 4'b0000};

    DP16KD #(
      .DATA_WIDTH_A(18),
      .DATA_WIDTH_B(18),
      .REGMODE_A(REGMODE),
      .REGMODE_B(REGMODE),
      .RESETMODE("SYNC"),
      .ASYNC_RESET_RELEASE("SYNC"),
      .CSDECODE_A("0b000"),
      .CSDECODE_B("0b000"),
      .WRITEMODE_A("NORMAL"),
      .WRITEMODE_B("NORMAL"),
      .GSR("DISABLED")
    ) ram (
      .CLKA(clk), .CEA(1'b1), .OCEA(1'b1), .WEA(a_write), .RSTA(1'b0),
      .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
      .ADA13(a_pins[13]), .ADA12(a_pins[12]), .ADA11(a_pins[11]), .ADA10(a_pins[10]),
      .ADA9(a_pins[9]), .ADA8(a_pins[8]), .ADA7(a_pins[7]), .ADA6(a_pins[6]),
      .ADA5(a_pins[5]), .ADA4(a_pins[4]), .ADA3(a_pins[3]), .ADA2(a_pins[2]),
      .ADA1(a_pins[1]), .ADA0(a_pins[0]),
      .DIA17(a_wide[18*k+17]), .DIA16(a_wide[18*k+16]), .DIA15(a_wide[18*k+15]),
      .DIA14(a_wide[18*k+14]), .DIA13(a_wide[18*k+13]), .DIA12(a_wide[18*k+12]),
      .DIA11(a_wide[18*k+11]), .DIA10(a_wide[18*k+10]), .DIA9(a_wide[18*k+9]),
      .DIA8(a_wide[18*k+8]), .DIA7(a_wide[18*k+7]), .DIA6(a_wide[18*k+6]),
      .DIA5(a_wide[18*k+5]), .DIA4(a_wide[18*k+4]), .DIA3(a_wide[18*k+3]),
      .DIA2(a_wide[18*k+2]), .DIA1(a_wide[18*k+1]), .DIA0(a_wide[18*k]),
      .DOA17(a_out[18*k+17]), .DOA16(a_out[18*k+16]), .DOA15(a_out[18*k+15]),
      .DOA14(a_out[18*k+14]), .DOA13(a_out[18*k+13]), .DOA12(a_out[18*k+12]),
      .DOA11(a_out[18*k+11]), .DOA10(a_out[18*k+10]), .DOA9(a_out[18*k+9]),
      .DOA8(a_out[18*k+8]), .DOA7(a_out[18*k+7]), .DOA6(a_out[18*k+6]),
      .DOA5(a_out[18*k+5]), .DOA4(a_out[18*k+4]), .DOA3(a_out[18*k+3]),
      .DOA2(a_out[18*k+2]), .DOA1(a_out[18*k+1]), .DOA0(a_out[18*k]),
      .CLKB(clk), .CEB(1'b1), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
      .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
      .ADB13(b_pins[13]), .ADB12(b_pins[12]), .ADB11(b_pins[11]), .ADB10(b_pins[10]),
      .ADB9(b_pins[9]), .ADB8(b_pins[8]), .ADB7(b_pins[7]), .ADB6(b_pins[6]),
      .ADB5(b_pins[5]), .ADB4(b_pins[4]), .ADB3(b_pins[3]), .ADB2(b_pins[2]),
      .ADB1(b_pins[1]), .ADB0(b_pins[0]),
      .DIB17(b_wide[18*k+17]), .DIB16(b_wide[18*k+16]), .DIB15(b_wide[18*k+15]),
      .DIB14(b_wide[18*k+14]), .DIB13(b_wide[18*k+13]), .DIB12(b_wide[18*k+12]),
      .DIB11(b_wide[18*k+11]), .DIB10(b_wide[18*k+10]), .DIB9(b_wide[18*k+9]),
      .DIB8(b_wide[18*k+8]), .DIB7(b_wide[18*k+7]), .DIB6(b_wide[18*k+6]),
      .DIB5(b_wide[18*k+5]), .DIB4(b_wide[18*k+4]), .DIB3(b_wide[18*k+3]),
      .DIB2(b_wide[18*k+2]), .DIB1(b_wide[18*k+1]), .DIB0(b_wide[18*k]),
      .DOB17(b_out[18*k+17]), .DOB16(b_out[18*k+16]), .DOB15(b_out[18*k+15]),
      .DOB14(b_out[18*k+14]), .DOB13(b_out[18*k+13]), .DOB12(b_out[18*k+12]),
      .DOB11(b_out[18*k+11]), .DOB10(b_out[18*k+10]), .DOB9(b_out[18*k+9]),
      .DOB8(b_out[18*k+8]), .DOB7(b_out[18*k+7]), .DOB6(b_out[18*k+6]),
      .DOB5(b_out[18*k+5]), .DOB4(b_out[18*k+4]), .DOB3(b_out[18*k+3]),
      .DOB2(b_out[18*k+2]), .DOB1(b_out[18*k+1]), .DOB0(b_out[18*k])
    );
  end

endmodule
