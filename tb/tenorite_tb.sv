`timescale 1ns / 1ps

// probe points inside tenorite_top, one macro each. a netlist run sets the score scope
// and leaves the model writes unprobed.
`ifndef TB_SCORE_SCOPE
`define TB_SCORE_SCOPE dut.core
`define TB_LOADER_SCOPE dut.core
`endif
`ifndef TB_RESET_SCOPE
`define TB_RESET_SCOPE dut
`endif

module tenorite_tb;

  import tenorite_pkg::*;

  logic        clk_25m;
  logic        rst_btn_n;
  logic [3:0]  led;
  logic        usb_siwu_n;

  logic        rgmii_a_rxc, rgmii_a_rx_ctl, rgmii_a_txc, rgmii_a_tx_ctl;
  logic [3:0]  rgmii_a_rxd, rgmii_a_txd;
  logic        rgmii_b_rxc, rgmii_b_rx_ctl, rgmii_b_txc, rgmii_b_tx_ctl;
  logic [3:0]  rgmii_b_rxd, rgmii_b_txd;
  logic        rgmii_c_rxc, rgmii_c_rx_ctl, rgmii_c_txc, rgmii_c_tx_ctl;
  logic [3:0]  rgmii_c_rxd, rgmii_c_txd;
  logic        phy_mdc;
  wire         phy_mdio;
  logic [2:0]  phy_rst_n;

  logic        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]  sdram_ba, sdram_dqm;
  logic [12:0] sdram_a;
  wire  [15:0] sdram_dq;

  logic        usb_clkout, usb_rxf_n, usb_txe_n, usb_rd_n, usb_wr_n, usb_oe_n;
  wire  [7:0]  usb_data;
  logic [7:0]  usb_keeper;

  logic [6:0]  domain_reset;
  logic        go, finished;
  logic        done_a, done_b, done_c;

  // oscillator, 25 MHz with its own offset and wander
  drift_clock #(.PERIOD_NS(40.0), .PPM(30.0), .WANDER_PPM(20.0), .WANDER_US(90.0), .PHASE_NS(7.0)) u_oscillator (
    .clk(clk_25m)
  );

  tenorite_top dut (
    .clk_25m(clk_25m), .rst_btn_n(rst_btn_n), .led(led), .usb_siwu_n(usb_siwu_n),
    .rgmii_a_rxc(rgmii_a_rxc), .rgmii_a_rx_ctl(rgmii_a_rx_ctl), .rgmii_a_rxd(rgmii_a_rxd),
    .rgmii_a_txc(rgmii_a_txc), .rgmii_a_tx_ctl(rgmii_a_tx_ctl), .rgmii_a_txd(rgmii_a_txd),
    .rgmii_b_rxc(rgmii_b_rxc), .rgmii_b_rx_ctl(rgmii_b_rx_ctl), .rgmii_b_rxd(rgmii_b_rxd),
    .rgmii_b_txc(rgmii_b_txc), .rgmii_b_tx_ctl(rgmii_b_tx_ctl), .rgmii_b_txd(rgmii_b_txd),
    .rgmii_c_rxc(rgmii_c_rxc), .rgmii_c_rx_ctl(rgmii_c_rx_ctl), .rgmii_c_rxd(rgmii_c_rxd),
    .rgmii_c_txc(rgmii_c_txc), .rgmii_c_tx_ctl(rgmii_c_tx_ctl), .rgmii_c_txd(rgmii_c_txd),
    .phy_mdc(phy_mdc), .phy_mdio(phy_mdio), .phy_rst_n(phy_rst_n),
    .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n), .sdram_ras_n(sdram_ras_n),
    .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n), .sdram_ba(sdram_ba), .sdram_a(sdram_a),
    .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq),
    .usb_clkout(usb_clkout), .usb_data(usb_data), .usb_rxf_n(usb_rxf_n), .usb_txe_n(usb_txe_n),
    .usb_rd_n(usb_rd_n), .usb_wr_n(usb_wr_n), .usb_oe_n(usb_oe_n)
  );

  assign domain_reset = {`TB_RESET_SCOPE.rst_usb, `TB_RESET_SCOPE.rst_sdram, `TB_RESET_SCOPE.rst_core,
                         `TB_RESET_SCOPE.rst_tx, `TB_RESET_SCOPE.rst_rx_c, `TB_RESET_SCOPE.rst_rx_b,
                         `TB_RESET_SCOPE.rst_rx_a};

  // feed PHYs, receive side of the card
  rgmii_source #(.NAME("a"), .PPM(85.0), .WANDER_PPM(12.0), .PHASE_NS(1.3)) u_feed_a (
    .go(go), .domain_reset(domain_reset[0]),
    .rxc(rgmii_a_rxc), .rx_ctl(rgmii_a_rx_ctl), .rxd(rgmii_a_rxd), .done(done_a)
  );
  rgmii_source #(.NAME("b"), .PPM(-95.0), .WANDER_PPM(10.0), .PHASE_NS(2.9)) u_feed_b (
    .go(go), .domain_reset(domain_reset[1]),
    .rxc(rgmii_b_rxc), .rx_ctl(rgmii_b_rx_ctl), .rxd(rgmii_b_rxd), .done(done_b)
  );
  rgmii_source #(.NAME("c"), .PPM(40.0), .WANDER_PPM(15.0), .PHASE_NS(0.4)) u_feed_c (
    .go(go), .domain_reset(domain_reset[2]),
    .rxc(rgmii_c_rxc), .rx_ctl(rgmii_c_rx_ctl), .rxd(rgmii_c_rxd), .done(done_c)
  );

  // transmit side of the card
  rgmii_sink #(.NAME("a")) u_tx_a (.txc(rgmii_a_txc), .tx_ctl(rgmii_a_tx_ctl), .txd(rgmii_a_txd),
                                   .tx_reset(domain_reset[3]));
  rgmii_sink #(.NAME("b")) u_tx_b (.txc(rgmii_b_txc), .tx_ctl(rgmii_b_tx_ctl), .txd(rgmii_b_txd),
                                   .tx_reset(domain_reset[3]));
  rgmii_sink #(.NAME("c")) u_tx_c (.txc(rgmii_c_txc), .tx_ctl(rgmii_c_tx_ctl), .txd(rgmii_c_txd),
                                   .tx_reset(domain_reset[3]));

  usb_host #(.PPM(-60.0), .WANDER_PPM(25.0)) u_host (
    .clkout(usb_clkout), .data(usb_data), .rxf_n(usb_rxf_n), .txe_n(usb_txe_n),
    .rd_n(usb_rd_n), .wr_n(usb_wr_n), .oe_n(usb_oe_n),
    .domain_reset(domain_reset), .feeds_done(done_a && done_b && done_c), .go(go), .finished(finished),
    .keeper(usb_keeper)
  );

  // weak keeper on the usb data pins, so that the host sees which bits nobody drives
  assign (weak0, weak1) usb_data = usb_keeper;

  sdram_model u_sdram (
    .clk(sdram_clk), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n), .cas_n(sdram_cas_n),
    .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a), .dqm(sdram_dqm), .dq(sdram_dq),
    .controller_reset(domain_reset[5])
  );

  // scorer output
  int probe_fd;
`ifndef TB_NO_SCORE_PROBE
  always @(posedge `TB_RESET_SCOPE.clk_core)
    if (`TB_SCORE_SCOPE.score_valid && `TB_SCORE_SCOPE.score_ready)
      $fdisplay(probe_fd, "P %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d",
                longint'($realtime * 1000.0), `TB_SCORE_SCOPE.score_meta.eval_no, `TB_SCORE_SCOPE.score_meta.as_of,
                `TB_SCORE_SCOPE.score_meta.instrument, `TB_SCORE_SCOPE.score_meta.bank,
                `TB_SCORE_SCOPE.score_meta.gapped, $signed(`TB_SCORE_SCOPE.score),
                $signed(`TB_SCORE_SCOPE.score_top.bid0), $signed(`TB_SCORE_SCOPE.score_top.ask0),
                `TB_SCORE_SCOPE.score_top.bid0_ok, `TB_SCORE_SCOPE.score_top.ask0_ok,
                `TB_SCORE_SCOPE.score_meta.arrival_ts);
`endif

  // model writes, from the loader's offer to the owner's acceptance behind the slice, and
  // every change of the active bank outside a core reset
`ifdef TB_LOADER_SCOPE
  int     loader_fd;
  longint core_cycle = 0;
  longint offer_cycle;
  longint offers[$];
  logic   offered = 1'b0;
  logic   bank_before = 1'b0;

  always @(posedge `TB_RESET_SCOPE.clk_core) begin
    core_cycle++;
    if (!`TB_RESET_SCOPE.rst_core && `TB_LOADER_SCOPE.active_bank != bank_before)
      $fdisplay(loader_fd, "S %0d %0d", longint'($realtime * 1000.0), `TB_LOADER_SCOPE.active_bank);
    bank_before = `TB_LOADER_SCOPE.active_bank;
    if (`TB_RESET_SCOPE.rst_core) begin
      offers.delete();
      offered = 1'b0;
    end else begin
      if (`TB_LOADER_SCOPE.mw_valid && `TB_LOADER_SCOPE.mw_ready) begin
        if (offers.size() == 0) $fatal(1, "tenorite_tb: model write accepted without an offer");
        $fdisplay(loader_fd, "W %0d %0d %0d", longint'($realtime * 1000.0), core_cycle - offers.pop_front(),
                  `TB_LOADER_SCOPE.mw_target);
      end
      if (`TB_LOADER_SCOPE.ld_mw_valid && !offered) begin
        offer_cycle = core_cycle;
        offered = 1'b1;
      end
      if (`TB_LOADER_SCOPE.ld_mw_valid && `TB_LOADER_SCOPE.ld_mw_ready) begin
        offers.push_back(offer_cycle);
        offered = 1'b0;
      end
    end
  end
`endif

  // reset pin, run control
  initial begin
    string out;
    longint timeout_us;
    int errors;
    out = tb_config::out_dir();
    if (!$value$plusargs("timeout_us=%d", timeout_us)) timeout_us = 20000;
    probe_fd = $fopen({out, "/probe.txt"}, "w");
    if (probe_fd == 0) $fatal(1, "tenorite_tb: cannot write %s/probe.txt", out);
`ifdef TB_LOADER_SCOPE
    loader_fd = $fopen({out, "/loader.txt"}, "w");
    if (loader_fd == 0) $fatal(1, "tenorite_tb: cannot write %s/loader.txt", out);
`endif
    rst_btn_n = 1'b0;
    #(2000.0);
    rst_btn_n = 1'b1;

    fork
      begin
        wait (finished);
        #(2000.0);
      end
      begin
        #(real'(timeout_us) * 1000.0);
        $display("TB ERROR tenorite_tb: time-out after %0d us, %0d bytes to the card and %0d answers outstanding",
                 timeout_us, u_host.to_card.size(), u_host.outstanding.size());
        $fflush();
        $fatal(1, "tenorite_tb: time-out");
      end
    join_any

    errors = u_host.errors + u_sdram.errors + u_tx_a.errors + u_tx_b.errors + u_tx_c.errors;
    $fflush(probe_fd);
`ifdef TB_LOADER_SCOPE
    $fflush(loader_fd);
`endif
    $display("TB END %0d ps, errors %0d (host %0d, sdram %0d, sinks %0d), sdram commands %0d refreshes %0d",
             longint'($realtime * 1000.0), errors, u_host.errors, u_sdram.errors,
             u_tx_a.errors + u_tx_b.errors + u_tx_c.errors, u_sdram.commands, u_sdram.refreshes);
    if (errors != 0) $fatal(1, "tenorite_tb: %0d errors", errors);
    $finish;
  end

endmodule
