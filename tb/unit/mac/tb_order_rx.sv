`timescale 1ns / 1ps

module tb_order_rx;

  localparam logic [47:0] CARD_MAC = 48'h02_1B_3C_4D_5E_6F;

  int errors = 0;

  // clocks
  logic rx_clk = 1'b0, tx_clk = 1'b0, tx_clk90 = 1'b0, core_clk = 1'b0;

  always #4 rx_clk = ~rx_clk;
  always #4 tx_clk = ~tx_clk;
  initial begin
    #2;
    forever #4 tx_clk90 = ~tx_clk90;
  end
  always #5.333 core_clk = ~core_clk;

  logic rx_rst = 1'b1, tx_rst = 1'b1, core_rst = 1'b1;

  // dut, transmit side idle
  logic [3:0]  rgmii_rxd = 4'hD;
  logic        rgmii_rx_ctl = 1'b0;
  logic        link_up;
  logic        order_ready, order_in_reset, frame_sent;
  logic [3:0]  rgmii_txd;
  logic        rgmii_tx_ctl, rgmii_txc;
  logic        snap_req_valid = 1'b0, snap_req_ready, snap_resp_valid, snap_resp_error;
  logic [2:0]  snap_req_index = '0;
  logic [31:0] snap_resp_data;

  order_port dut (
    .rx_clk(rx_clk), .rx_rst(rx_rst), .rgmii_rxd(rgmii_rxd), .rgmii_rx_ctl(rgmii_rx_ctl),
    .card_mac(CARD_MAC), .card_mac_loaded(1'b1), .link_up(link_up),
    .tx_clk(tx_clk), .tx_clk90(tx_clk90), .tx_rst(tx_rst),
    .dst_mac(48'h0), .src_mac(48'h0), .src_ip(32'h0), .dst_ip(32'h0), .ip_checksum(16'h0),
    .src_port(16'h0), .dst_port(16'h0),
    .rgmii_txd(rgmii_txd), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txc(rgmii_txc),
    .frame_sent(frame_sent),
    .core_clk(core_clk), .core_rst(core_rst),
    .order_valid(1'b0), .order_ready(order_ready), .order_payload(256'd0),
    .order_in_reset(order_in_reset),
    .snap_req_valid(snap_req_valid), .snap_req_ready(snap_req_ready),
    .snap_req_index(snap_req_index), .snap_resp_valid(snap_resp_valid),
    .snap_resp_data(snap_resp_data), .snap_resp_error(snap_resp_error)
  );

  // frames as {ctl, byte} per rx cycle, ctl[0] RX_DV, ctl[1] RX_ER
  logic [1:0] stim_ctl [$];
  logic [7:0] stim_data [$];
  int line = 0;
  bit stim_done = 0;
  int expect_counter [8] = '{default: 0};

  function automatic logic [31:0] fcs(logic [7:0] bytes [$]);
    logic [31:0] crc = 32'hFFFF_FFFF;
    foreach (bytes[i]) begin
      crc ^= {24'd0, bytes[i]};
      repeat (8) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  task automatic add_frame(logic [47:0] dst, logic [47:0] src, int length, bit bad_fcs = 0,
                           bit rx_er = 0);
    logic [7:0] bytes [$];
    logic [31:0] check;
    for (int i = 0; i < 6; i++) bytes.push_back(dst[47 - 8 * i -: 8]);
    for (int i = 0; i < 6; i++) bytes.push_back(src[47 - 8 * i -: 8]);
    bytes.push_back(8'h08);
    bytes.push_back(8'h00);
    while (bytes.size() < length - 4) bytes.push_back(8'($urandom));
    check = fcs(bytes);
    if (bad_fcs) check ^= 32'h0000_0100;
    for (int i = 0; i < 4; i++) bytes.push_back(check[8 * i +: 8]);

    repeat (7) begin
      stim_ctl.push_back(2'b01);
      stim_data.push_back(8'h55);
    end
    stim_ctl.push_back(2'b01);
    stim_data.push_back(8'hD5);
    foreach (bytes[i]) begin
      stim_ctl.push_back(rx_er && i == 30 ? 2'b11 : 2'b01);
      stim_data.push_back(bytes[i]);
    end
    repeat (12 + $urandom_range(20)) begin
      stim_ctl.push_back(2'b00);
      stim_data.push_back(8'hDD);
    end

    if (length < 64)
      expect_counter[2]++;
    else if (length > 1518)
      expect_counter[3]++;
    else if (bad_fcs || rx_er)
      expect_counter[1]++;
    else begin
      expect_counter[0]++;
      if (dst != CARD_MAC)
        expect_counter[4]++;
    end
  endtask

  // rgmii with the clock delay inside the PHY, as in the feed test
  always @(negedge rx_clk) begin
    #2;
    if (!rx_rst && line < stim_ctl.size()) begin
      rgmii_rxd <= stim_data[line][3:0];
      rgmii_rx_ctl <= stim_ctl[line][0];
    end else begin
      rgmii_rxd <= 4'hD;
      rgmii_rx_ctl <= 1'b0;
    end
  end

  always @(posedge rx_clk) begin
    #2;
    if (!rx_rst && line < stim_ctl.size()) begin
      rgmii_rxd <= stim_data[line][7:4];
      rgmii_rx_ctl <= stim_ctl[line][0] ^ stim_ctl[line][1];
      line <= line + 1;
    end else if (!rx_rst) begin
      rgmii_rxd <= 4'hD;
      rgmii_rx_ctl <= 1'b0;
      stim_done = 1;
    end
  end

  task automatic read_counter(input int index, output logic [31:0] value);
    @(posedge core_clk);
    while (!snap_req_ready) @(posedge core_clk);
    snap_req_valid <= 1'b1;
    snap_req_index <= 3'(index);
    @(posedge core_clk);
    snap_req_valid <= 1'b0;
    while (!snap_resp_valid) @(posedge core_clk);
    if (snap_resp_error) begin
      $display("ERROR: counter %0d read returned an error", index);
      errors++;
    end
    value = snap_resp_data;
  endtask

  initial begin
    logic [31:0] value;
    logic [47:0] source [4] = '{48'h00_11_22_33_44_55, 48'hA4_00_00_00_00_01,
                               48'hFF_FE_FD_FC_FB_FA, 48'h02_1B_3C_4D_5E_70};
    void'($urandom(7));

    // for the card, from several sources and of every length class
    foreach (source[s]) begin
      add_frame(CARD_MAC, source[s], 64);
      add_frame(CARD_MAC, source[s], 65 + $urandom_range(400));
      add_frame(CARD_MAC, source[s], 1518);
    end

    // one byte of the destination wrong at a time, then other kinds
    for (int b = 0; b < 6; b++)
      foreach (source[s])
        add_frame(CARD_MAC ^ (48'h01 << (8 * (5 - b))), source[s], 64 + $urandom_range(200));
    add_frame(48'hFF_FF_FF_FF_FF_FF, source[1], 80);
    add_frame(48'h01_00_5E_01_02_03, source[2], 120);
    add_frame(48'h00_00_00_00_00_00, source[0], 64);

    // errors are counted as such whatever the destination
    add_frame(CARD_MAC, source[1], 100, 1);
    add_frame(CARD_MAC ^ 48'h1, source[1], 100, 1);
    add_frame(CARD_MAC, source[2], 200, 0, 1);
    add_frame(CARD_MAC, source[1], 60);
    add_frame(48'hFF_FF_FF_FF_FF_FF, source[1], 40);
    add_frame(CARD_MAC, source[2], 1519);
    add_frame(CARD_MAC, source[3], 64);

    #100 rx_rst = 1'b0;
    tx_rst = 1'b0;
    #37 core_rst = 1'b0;

    wait (stim_done);
    repeat (200) @(posedge core_clk);

    if (!link_up) begin
      $display("ERROR: in-band link status not seen");
      errors++;
    end
    for (int i = 0; i < 8; i++) begin
      read_counter(i, value);
      $display("counter %0d = %0d (expected %0d)", i, value, expect_counter[i]);
      if (value != 32'(expect_counter[i])) errors++;
    end
    if (frame_sent !== 1'b0 || rgmii_tx_ctl !== 1'b0) begin
      $display("ERROR: port C transmitted without an order");
      errors++;
    end
    if (errors == 0) $display("PASS tb_order_rx");
    else $display("FAIL tb_order_rx: %0d errors", errors);
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL tb_order_rx: timeout");
    $finish;
  end

endmodule
