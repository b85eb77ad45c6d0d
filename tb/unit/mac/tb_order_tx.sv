`timescale 1ns / 1ps

module tb_order_tx;

  localparam logic [47:0] DST_MAC = 48'h0200_0000_00AA;
  localparam logic [47:0] SRC_MAC = 48'h0200_0000_0011;
  localparam logic [31:0] SRC_IP = 32'hC0A8_0A05;
  localparam logic [31:0] DST_IP = 32'hC0A8_0AFE;
  localparam logic [15:0] SRC_PORT = 16'h7531;
  localparam logic [15:0] DST_PORT = 16'h7532;
  localparam int ORDERS = 400;
  localparam int SPARSE_FROM = 40;
  localparam int SPARSE_UNTIL = 100;
  localparam int TX_RESET_AT = 300;

  int errors = 0;

  // clocks: tx and its quarter-cycle copy, core wandering around 93.75 MHz
  logic tx_clk = 1'b0, tx_clk90 = 1'b0, core_clk = 1'b0;
  real core_edge = 0.7;

  always #4 tx_clk = ~tx_clk;
  initial begin
    #2;
    forever #4 tx_clk90 = ~tx_clk90;
  end

  initial forever begin
    core_edge = core_edge + 5.3333 * (1.0 + 300.0e-6 * $sin(core_edge / 4000.0));
    #(core_edge - $realtime);
    core_clk = ~core_clk;
  end

  logic tx_raw = 1'b1, core_raw = 1'b1, tx_rst, core_rst;

  reset_sync tx_sync (.clk(tx_clk), .rst_in(tx_raw), .rst_out(tx_rst));
  reset_sync core_sync (.clk(core_clk), .rst_in(core_raw), .rst_out(core_rst));

  logic         order_valid = 1'b0, order_ready;
  logic [255:0] order_payload = '0;
  logic         tx_valid, tx_ctl_fall, frame_sent;
  logic [7:0]   tx_data;
  logic [3:0]   rgmii_txd;
  logic         rgmii_tx_ctl, rgmii_txc;

  // the checksum is formed on core and crosses with the template in the top level
  logic [15:0] ip_checksum;

  ip_header_checksum template_checksum (
    .clk(core_clk), .src_ip(SRC_IP), .dst_ip(DST_IP), .checksum(ip_checksum)
  );

  order_tx_path dut (
    .tx_clk(tx_clk), .tx_rst(tx_rst),
    .dst_mac(DST_MAC), .src_mac(SRC_MAC), .src_ip(SRC_IP), .dst_ip(DST_IP),
    .src_port(SRC_PORT), .dst_port(DST_PORT), .ip_checksum(ip_checksum),
    .core_clk(core_clk), .core_rst(core_rst),
    .order_valid(order_valid), .order_ready(order_ready), .order_payload(order_payload),
    .tx_valid(tx_valid), .tx_ctl_fall(tx_ctl_fall), .tx_data(tx_data), .frame_sent(frame_sent)
  );

  rgmii_tx pins (
    .tx_clk(tx_clk), .tx_clk90(tx_clk90),
    .tx_valid(tx_valid), .tx_ctl_fall(tx_ctl_fall), .tx_data(tx_data),
    .rgmii_txd(rgmii_txd), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txc(rgmii_txc)
  );

  // reference frame, written independently of the design
  function automatic logic [15:0] header_checksum();
    logic [159:0] header;
    logic [31:0] sum = 0;
    header = {16'h4500, 16'd60, 16'h0000, 16'h4000, 8'd64, 8'd17, 16'h0000, SRC_IP, DST_IP};
    for (int i = 0; i < 10; i++) sum += header[159 - 16*i -: 16];
    while (sum > 32'hFFFF) sum = (sum & 32'hFFFF) + (sum >> 16);
    return ~sum[15:0];
  endfunction

  function automatic logic [31:0] crc_of(input logic [7:0] bytes [$]);
    logic [31:0] crc = '1;
    foreach (bytes[i])
      for (int b = 0; b < 8; b++)
        crc = (crc >> 1) ^ (((crc ^ bytes[i] >> b) & 1) ? 32'hEDB88320 : 0);
    return crc;
  endfunction

  // core side writer
  logic [255:0] sent [$];
  bit at_risk [$];
  int written = 0;
  bit writer_done = 0;
  realtime reset_time = 0;
  realtime tx_reset_time = 0;

  initial begin
    #200 tx_raw = 1'b0;
    #30 core_raw = 1'b0;
    wait (!core_rst);
    repeat (40) @(posedge core_clk);
    for (int i = 0; i < ORDERS; i++) begin
      automatic logic [255:0] payload;
      for (int w = 0; w < 8; w++) payload[32*w +: 32] = $urandom;
      #1;
      order_valid = 1'b1;
      order_payload = payload;
      do @(posedge core_clk); while (!order_ready);
      sent.push_back(payload);
      at_risk.push_back(0);
      written++;
      #1 order_valid = 1'b0;
      // sparse orders find the transmitter idle, for the latency figure
      if (i >= SPARSE_FROM && i < SPARSE_UNTIL)
        repeat (120 + $urandom % 120) @(posedge core_clk);
      else if (i % 40 != 39)
        repeat ($urandom % 120) @(posedge core_clk);
      if (i == ORDERS / 2) begin
        // core reset while orders are queued: they may be lost, never sent late
        foreach (at_risk[k]) at_risk[k] = 1;
        reset_time = $realtime;
        core_raw = 1'b1;
        #50 core_raw = 1'b0;
        wait (!core_rst);
        @(posedge core_clk);
      end
      if (i == TX_RESET_AT) begin
        // tx reset in the middle of a frame with orders queued: the frame is cut, and the
        // queued orders may be lost, never sent late
        wait (tx_valid);
        #200;
        foreach (at_risk[k]) at_risk[k] = 1;
        reset_time = $realtime;
        tx_reset_time = $realtime;
        tx_raw = 1'b1;
        #50 tx_raw = 1'b0;
        wait (!tx_rst);
      end
    end
    writer_done = 1;
  end

  // order accepted in core to TX_CTL on the pin, measured when the transmitter is idle
  realtime accept_time = 0;
  real latency_sum = 0, latency_worst = 0;
  int latency_samples = 0;

  always @(posedge core_clk)
    if (order_valid && order_ready && !dut.order_queue.rd_valid && !dut.out_valid
        && dut.mac.state == 0 && !rgmii_tx_ctl)
      accept_time = $realtime;

  always @(posedge rgmii_tx_ctl)
    if (accept_time > 0) begin
      latency_sum += $realtime - accept_time;
      if ($realtime - accept_time > latency_worst) latency_worst = $realtime - accept_time;
      latency_samples++;
      accept_time = 0;
    end

  // pin capture on the forwarded clock
  logic [7:0] frame [$];
  logic [3:0] low;
  bit low_enable, in_frame = 0;
  int idle_half = 0, frames = 0, lost = 0, cut = 0, min_gap = 1000;

  always @(posedge rgmii_txc) begin
    low = rgmii_txd;
    low_enable = rgmii_tx_ctl;
  end

  always @(negedge rgmii_txc) begin
    if (low_enable) begin
      if (rgmii_tx_ctl != low_enable) begin
        $display("ERROR %t: TX_ER on the wire", $realtime);
        errors++;
      end
      if (!in_frame && frames > 0 && idle_half < min_gap) min_gap = idle_half;
      in_frame = 1;
      idle_half = 0;
      frame.push_back({rgmii_txd, low});
    end else begin
      idle_half++;
      if (in_frame) begin
        in_frame = 0;
        check_frame();
        frame.delete();
      end
    end
  end

  task automatic check_frame();
    logic [7:0] want [$];
    logic [7:0] body [$];
    logic [8*74-1:0] reference;
    logic [255:0] payload;
    if (tx_reset_time > 0 && $realtime - tx_reset_time < 100.0) begin
      cut++;
      return;
    end
    frames++;
    if (frame.size() != 8 + 74 + 4) begin
      $display("ERROR: frame %0d has %0d bytes on the wire", frames, frame.size());
      errors++;
      return;
    end
    for (int i = 0; i < 7; i++)
      if (frame[i] != 8'h55) begin
        $display("ERROR: frame %0d preamble byte %0d is %02x", frames, i, frame[i]);
        errors++;
      end
    if (frame[7] != 8'hD5) begin
      $display("ERROR: frame %0d start delimiter %02x", frames, frame[7]);
      errors++;
    end
    for (int i = 8; i < frame.size(); i++) body.push_back(frame[i]);
    if (crc_of(body) != 32'hDEBB20E3) begin
      $display("ERROR: frame %0d bad FCS", frames);
      errors++;
    end

    // match the oldest order still expected; orders queued at the core reset may be gone
    forever begin
      if (sent.size() == 0) begin
        $display("ERROR: frame %0d with no order left to match", frames);
        errors++;
        return;
      end
      payload = sent[0];
      reference = {DST_MAC, SRC_MAC, 16'h0800, 16'h4500, 16'd60, 16'h0000, 16'h4000, 8'd64,
                   8'd17, header_checksum(), SRC_IP, DST_IP, SRC_PORT, DST_PORT, 16'd40,
                   16'h0000, payload};
      want.delete();
      for (int i = 0; i < 74; i++) want.push_back(reference[8*74-1 - 8*i -: 8]);
      if (body[0:73] == want) begin
        // only the frame already being built at the reset may still go out
        if (at_risk[0] && $realtime - reset_time > 1500.0) begin
          $display("ERROR: frame %0d carries an order queued before a reset", frames);
          errors++;
        end
        void'(sent.pop_front());
        void'(at_risk.pop_front());
        break;
      end
      if (at_risk[0]) begin
        void'(sent.pop_front());
        void'(at_risk.pop_front());
        lost++;
        continue;
      end
      $display("ERROR: frame %0d does not match the next order", frames);
      errors++;
      break;
    end
  endtask

  initial begin
    wait (writer_done);
    #20us;
    if (sent.size() != 0) begin
      $display("ERROR: %0d orders never sent", sent.size());
      errors++;
    end
    $display("orders written %0d, frames checked %0d, lost at the resets %0d, cut by the tx reset %0d",
             written, frames, lost, cut);
    if (cut != 1) begin
      $display("ERROR: %0d frames cut by the tx reset, expected 1", cut);
      errors++;
    end
    $display("order accepted to TX_CTL at the pin: %.1f ns average, %.1f ns worst, %0d samples",
             latency_sum / latency_samples, latency_worst, latency_samples);
    $display("shortest gap between frames: %0d byte times", min_gap);
    if (min_gap < 12) begin
      $display("ERROR: inter-frame gap below 12 bytes");
      errors++;
    end
    if (errors == 0) $display("PASS tb_order_tx");
    else $display("FAIL tb_order_tx: %0d errors", errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL tb_order_tx: timeout");
    $finish;
  end

endmodule
