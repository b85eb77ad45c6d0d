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
  input  logic               lost_req_valid,
  output logic               lost_req_ready,
  output logic               lost_resp_valid,
  output logic [31:0]        lost_resp_data,
  output logic               lost_resp_error,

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
  logic record_valid, record_in_reset, write_intact, record_taken;

  async_fifo #(.WIDTH(256), .DEPTH_LOG2(9), .REGISTERED_FLAGS(1'b1)) record_crossing (
    .wr_clk(core_clk), .wr_rst(core_rst),
    .wr_valid(jrec_valid), .wr_ready(jrec_ready), .wr_data(jrec),
    .rd_clk(sdram_clk), .rd_rst(sdram_rst),
    .rd_valid(record_valid), .rd_ready(record_taken), .rd_data(write_record),
    .wr_in_reset(), .rd_in_reset(record_in_reset)
  );

  assign record_taken = write_done && write_intact;

  // ring pointers
  // Requests are registered, so the controller's arbitration starts from flip-flops,
  // and the pointers and the level follow the accepted accesses a cycle later. The
  // controller is busy for at least 20 cycles after an accept, so a request that is a
  // cycle or two stale is never taken.
  logic [RING_LOG2:0] write_pointer, read_pointer, level;
  logic               full, empty, commit, committed, drained, reading, drain_room;

  assign write_address = 20'(write_pointer[RING_LOG2-1:0]);
  assign read_address = 20'(read_pointer[RING_LOG2-1:0]);
  assign commit = write_done && write_intact && record_valid;

  // A record lost to a reset of the core side while it is being written leaves the
  // write pointer where it was, so its slot is written again.
  always_ff @(posedge sdram_clk or posedge sdram_rst)
    if (sdram_rst) begin
      write_request <= 1'b0;
      read_request <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
      level <= '0;
      full <= 1'b0;
      empty <= 1'b1;
      write_intact <= 1'b0;
      committed <= 1'b0;
      drained <= 1'b0;
      reading <= 1'b0;
    end else begin
      if (write_accept)
        write_intact <= 1'b1;
      else if (!record_valid)
        write_intact <= 1'b0;

      // one read at a time, from its accept until its record is in the drain crossing
      if (read_accept)
        reading <= 1'b1;
      else if (read_valid)
        reading <= 1'b0;

      write_request <= record_valid && !full && !write_accept;
      read_request <= !empty && drain_room && !reading && !read_accept;

      committed <= commit;
      drained <= read_accept;

      if (committed)
        write_pointer <= write_pointer + 1'b1;
      if (drained)
        read_pointer <= read_pointer + 1'b1;

      if (committed && !drained) begin
        level <= level + 1'b1;
        full <= level == (RING_LOG2 + 1)'((1 << RING_LOG2) - 1);
        empty <= 1'b0;
      end else if (drained && !committed) begin
        level <= level - 1'b1;
        full <= 1'b0;
        empty <= level == (RING_LOG2 + 1)'(1);
      end
    end

  // drain toward the bridge
  // A read is started only while the crossing has room and no other read is on its way,
  // so the record can be lost only to a reset.
  async_fifo #(.WIDTH(256), .DEPTH_LOG2(2), .REGISTERED_FLAGS(1'b1)) drain_crossing (
    .wr_clk(sdram_clk), .wr_rst(sdram_rst),
    .wr_valid(read_valid), .wr_ready(drain_room), .wr_data(read_record),
    .rd_clk(usb_clk), .rd_rst(usb_rst),
    .rd_valid(journal_valid), .rd_ready(journal_ready), .rd_data(journal_data),
    .wr_in_reset(), .rd_in_reset()
  );

  // fill level for JOURNAL_LEVEL
  config_sync #(.WIDTH(RING_LOG2 + 1)) level_crossing (
    .src_clk(sdram_clk), .src_rst(sdram_rst), .src_load(1'b1), .src_value(level),
    .dst_clk(core_clk), .dst_rst(core_rst), .dst_value(journal_level), .dst_loaded()
  );

  // records lost with a core reset (JOURNAL_LOST)
  // The core counts the records it puts into the crossing in a register that its own
  // reset does not clear, and the sdram side counts those that left the crossing. When
  // the crossing goes into reset, the difference is added to the loss count four cycles
  // later, once the core count has crossed, while the core is still held in reset. The
  // counts are aligned in the first cycle after an sdram reset, because the crossing
  // takes no record until its hold of eight cycles has ended.
  localparam int COUNT_BITS = 10;

  /* verilator lint_off PROCASSINIT */
  logic [COUNT_BITS-1:0] offered = '0;
  logic [COUNT_BITS-1:0] offered_gray = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge core_clk)
    if (jrec_valid && jrec_ready) begin
      offered <= offered + 1'b1;
      offered_gray <= (offered + 1'b1) ^ ((offered + 1'b1) >> 1);
    end

  logic [COUNT_BITS-1:0] offered_seen_gray, offered_seen, accounted, in_crossing;
  logic                  aligned, was_in_reset;
  logic [2:0]            settle;
  logic [31:0]           lost;

  sync_bits #(.WIDTH(COUNT_BITS)) offered_sync (
    .clk(sdram_clk), .rst(1'b0), .d(offered_gray), .q(offered_seen_gray)
  );

  always_comb
    for (int i = 0; i < COUNT_BITS; i++)
      offered_seen[i] = ^(offered_seen_gray >> i);

  always_ff @(posedge sdram_clk or posedge sdram_rst)
    if (sdram_rst) begin
      aligned <= 1'b0;
      accounted <= '0;
      in_crossing <= '0;
      was_in_reset <= 1'b1;
      settle <= '0;
      lost <= '0;
    end else begin
      aligned <= 1'b1;
      in_crossing <= offered_seen - accounted;
      if (!aligned || settle == 3'd1)
        accounted <= offered_seen;
      else if (commit)
        accounted <= accounted + 1'b1;

      was_in_reset <= record_in_reset;
      if (record_in_reset && !was_in_reset)
        settle <= 3'd4;
      else if (settle != '0)
        settle <= settle - 1'b1;

      if (settle == 3'd1)
        lost <= lost + 32'(in_crossing);
    end

  handshake_sync #(.REQ_WIDTH(1), .RESP_WIDTH(32)) lost_snapshot (
    .src_clk(core_clk), .src_rst(core_rst),
    .src_valid(lost_req_valid), .src_ready(lost_req_ready), .src_data(1'b0),
    .src_done(lost_resp_valid), .src_error(lost_resp_error), .src_result(lost_resp_data),
    .src_enabled(),
    .dst_clk(sdram_clk), .dst_rst(sdram_rst),
    .dst_valid(), .dst_ready(1'b1), .dst_data(),
    .dst_result(lost)
  );

endmodule
