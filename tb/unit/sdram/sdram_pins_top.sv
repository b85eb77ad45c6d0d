module sdram_pins_top (
  input  logic        clk_25m,
  input  logic        rst_btn_n,
  output logic [3:0]  led,
  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [1:0]  sdram_dqm,
  inout  wire  [15:0] sdram_dq
);

  // clocks and resets, with tx standing in for usb
  logic clk_tx, clk_tx90, clk_core, clk_sdram, clk_sdram_rd, locked_main, locked_sdram;
  logic reset_in, rst_core, rst_sdram, rst_usb;

  clock_gen clocks (
    .clk_25m, .usb_clkout(1'b0), .clk_tx, .clk_tx90, .clk_core, .clk_sdram, .clk_sdram_rd, .clk_usb(),
    .locked_main, .locked_sdram, .locked_usb()
  );

  assign reset_in = !rst_btn_n || !locked_main || !locked_sdram;

  reset_sync core_sync (.clk(clk_core), .rst_in(reset_in), .rst_out(rst_core));
  reset_sync sdram_sync (.clk(clk_sdram), .rst_in(reset_in), .rst_out(rst_sdram));
  reset_sync usb_sync (.clk(clk_tx), .rst_in(reset_in), .rst_out(rst_usb));

  // record source
  logic [31:0] pattern;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) pattern <= 32'h1;
    else pattern <= {pattern[30:0], pattern[31] ^ pattern[21] ^ pattern[1] ^ pattern[0]};

  // journal path as in the top level
  logic         jrec_ready, journal_valid;
  logic [255:0] journal_data;
  logic [20:0]  journal_level;
  logic         write_request, write_accept, write_done, read_request, read_accept, read_valid;
  logic [19:0]  write_address, read_address;
  logic [255:0] write_record, read_record;
  logic         cke, cs_n, ras_n, cas_n, we_n, write_enable;
  logic [1:0]   ba, dqm;
  logic [12:0]  address;
  logic [15:0]  write_data, read_data;

  journal_dma dma (
    .core_clk(clk_core), .core_rst(rst_core), .jrec_valid(pattern[3]), .jrec_ready, .jrec({8{pattern}}),
    .journal_level, .lost_req_valid(1'b0), .lost_req_ready(), .lost_resp_valid(), .lost_resp_data(),
    .lost_resp_error(), .sdram_clk(clk_sdram), .sdram_rst(rst_sdram),
    .write_request, .write_address, .write_record, .write_accept, .write_done,
    .read_request, .read_address, .read_accept, .read_valid, .read_record,
    .usb_clk(clk_tx), .usb_rst(rst_usb), .journal_valid, .journal_ready(1'b1), .journal_data
  );

  sdram_ctrl controller (
    .clk(clk_sdram), .rst(rst_sdram),
    .write_request, .write_address, .write_record, .write_accept, .write_done,
    .read_request, .read_address, .read_accept, .read_valid, .read_record,
    .cke, .cs_n, .ras_n, .cas_n, .we_n, .ba, .address, .dqm, .write_data, .write_enable, .read_data
  );

  sdram_io pins (
    .clk(clk_sdram), .clk_read(clk_sdram_rd), .rst(rst_sdram),
    .cke, .cs_n, .ras_n, .cas_n, .we_n, .ba, .address, .dqm, .write_data, .write_enable, .read_data,
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq
  );

  // keep the outputs alive
  always_ff @(posedge clk_tx)
    led <= {^journal_data, journal_valid, jrec_ready, ^journal_level};

endmodule
