module journal_dma #(
  parameter int RING_LOG2 = 20
) (
  // core side
  input  logic               core_clk,
  input  logic               core_rst,
  input  logic               jrec_valid,
  output logic               jrec_ready,
  input  logic [255:0]       jrec,
  output logic [RING_LOG2:0] journal_level,

  // sdram side, toward sdram_ctrl
  input  logic               sdram_clk,
  input  logic               sdram_rst,
  output logic               write_request,
  output logic [19:0]        write_address,
  output logic [255:0]       write_record,
  input  logic               write_accept,
  input  logic               write_done,
  output logic               read_request,
  output logic [19:0]        read_address,
  input  logic               read_accept,
  input  logic               read_valid,
  input  logic [255:0]       read_record,

  // usb side, toward the bridge
  input  logic               usb_clk,
  input  logic               usb_rst,
  output logic               journal_valid,
  input  logic               journal_ready,
  output logic [255:0]       journal_data
);

  // records from the core
  logic record_valid, write_intact;

  async_fifo #(.WIDTH(256), .DEPTH_LOG2(9)) record_crossing (
    .wr_clk(core_clk), .wr_rst(core_rst),
    .wr_valid(jrec_valid), .wr_ready(jrec_ready), .wr_data(jrec),
    .rd_clk(sdram_clk), .rd_rst(sdram_rst),
    .rd_valid(record_valid), .rd_ready(write_done && write_intact), .rd_data(write_record),
    .wr_in_reset(), .rd_in_reset()
  );

  // ring pointers
  // The level is kept in its own counter, with registered full and empty flags, so the
  // controller's arbitration sees no subtraction.
  logic [RING_LOG2:0] write_pointer, read_pointer, level;
  logic               full, empty, drain_ready, commit;

  assign write_request = record_valid && !full;
  assign write_address = 20'(write_pointer[RING_LOG2-1:0]);
  assign read_request = !empty && drain_ready;
  assign read_address = 20'(read_pointer[RING_LOG2-1:0]);

  assign commit = write_done && write_intact && record_valid;

  // A record lost to a reset of the core side while it is being written leaves the
  // write pointer where it was, so its slot is written again.
  always_ff @(posedge sdram_clk or posedge sdram_rst)
    if (sdram_rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      level <= '0;
      full <= 1'b0;
      empty <= 1'b1;
      write_intact <= 1'b0;
    end else begin
      if (write_accept)
        write_intact <= 1'b1;
      else if (!record_valid)
        write_intact <= 1'b0;

      if (commit)
        write_pointer <= write_pointer + 1'b1;
      if (read_accept)
        read_pointer <= read_pointer + 1'b1;

      if (commit && !read_accept) begin
        level <= level + 1'b1;
        full <= level == (RING_LOG2 + 1)'((1 << RING_LOG2) - 1);
        empty <= 1'b0;
      end else if (read_accept && !commit) begin
        level <= level - 1'b1;
        full <= 1'b0;
        empty <= level == (RING_LOG2 + 1)'(1);
      end
    end

  // drain toward the bridge
  // A read is started only while the crossing has room, and the controller starts no
  // other access before the record is in. The record can then be lost only to a reset.
  async_fifo #(.WIDTH(256), .DEPTH_LOG2(2)) drain_crossing (
    .wr_clk(sdram_clk), .wr_rst(sdram_rst),
    .wr_valid(read_valid), .wr_ready(drain_ready), .wr_data(read_record),
    .rd_clk(usb_clk), .rd_rst(usb_rst),
    .rd_valid(journal_valid), .rd_ready(journal_ready), .rd_data(journal_data),
    .wr_in_reset(), .rd_in_reset()
  );

  // fill level for JOURNAL_LEVEL
  config_sync #(.WIDTH(RING_LOG2 + 1)) level_crossing (
    .src_clk(sdram_clk), .src_rst(sdram_rst), .src_value(level),
    .dst_clk(core_clk), .dst_rst(core_rst), .dst_value(journal_level), .dst_loaded()
  );

endmodule
