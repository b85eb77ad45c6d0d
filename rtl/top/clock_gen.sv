module clock_gen #(
  parameter int SDRAM_RD_CPHASE = 10
) (
  input  logic clk_25m,
  input  logic usb_clkout,
  output logic clk_tx,
  output logic clk_tx90,
  output logic clk_core,
  output logic clk_sdram,
  output logic clk_sdram_rd,
  output logic clk_usb,
  output logic locked_main,
  output logic locked_sdram,
  output logic locked_usb
);

  // pll0: vco 750 MHz = 25 MHz x 30, tx = vco/6, tx90 = vco/6 shifted 1.5 vco cycles, core = vco/8
  (* FREQUENCY_PIN_CLKI = "25" *)
  (* FREQUENCY_PIN_CLKOP = "125" *)
  (* FREQUENCY_PIN_CLKOS = "125" *)
  (* FREQUENCY_PIN_CLKOS2 = "93.75" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"),
    .INTFB_WAKE("DISABLED"),
    .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"),
    .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"),
    .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(1),
    .CLKFB_DIV(5),
    .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(6),
    .CLKOP_CPHASE(5),
    .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"),
    .CLKOS_DIV(6),
    .CLKOS_CPHASE(6),
    .CLKOS_FPHASE(4),
    .CLKOS2_ENABLE("ENABLED"),
    .CLKOS2_DIV(8),
    .CLKOS2_CPHASE(7),
    .CLKOS2_FPHASE(0)
  ) pll_main (
    .CLKI(clk_25m),
    .CLKFB(clk_tx),
    .PHASESEL0(1'b0),
    .PHASESEL1(1'b0),
    .PHASEDIR(1'b1),
    .PHASESTEP(1'b1),
    .PHASELOADREG(1'b1),
    .STDBY(1'b0),
    .PLLWAKESYNC(1'b0),
    .RST(1'b0),
    .ENCLKOP(1'b0),
    .ENCLKOS(1'b0),
    .ENCLKOS2(1'b0),
    .ENCLKOS3(1'b0),
    .CLKOP(clk_tx),
    .CLKOS(clk_tx90),
    .CLKOS2(clk_core),
    .CLKOS3(),
    .LOCK(locked_main),
    .INTLOCK(),
    .REFCLK(),
    .CLKINTFB()
  );

  // pll1: vco 800 MHz = 25 MHz x 32, sdram = vco/8, sdram_rd = vco/8 at the capture phase
  (* FREQUENCY_PIN_CLKI = "25" *)
  (* FREQUENCY_PIN_CLKOP = "100" *)
  (* FREQUENCY_PIN_CLKOS = "100" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"),
    .INTFB_WAKE("DISABLED"),
    .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"),
    .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"),
    .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(1),
    .CLKFB_DIV(4),
    .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(8),
    .CLKOP_CPHASE(7),
    .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"),
    .CLKOS_DIV(8),
    .CLKOS_CPHASE(SDRAM_RD_CPHASE),
    .CLKOS_FPHASE(0)
  ) pll_sdram (
    .CLKI(clk_25m),
    .CLKFB(clk_sdram),
    .PHASESEL0(1'b0),
    .PHASESEL1(1'b0),
    .PHASEDIR(1'b1),
    .PHASESTEP(1'b1),
    .PHASELOADREG(1'b1),
    .STDBY(1'b0),
    .PLLWAKESYNC(1'b0),
    .RST(1'b0),
    .ENCLKOP(1'b0),
    .ENCLKOS(1'b0),
    .ENCLKOS2(1'b0),
    .ENCLKOS3(1'b0),
    .CLKOP(clk_sdram),
    .CLKOS(clk_sdram_rd),
    .CLKOS2(),
    .CLKOS3(),
    .LOCK(locked_sdram),
    .INTLOCK(),
    .REFCLK(),
    .CLKINTFB()
  );

  // pll2: vco 720 MHz = 60 MHz x 12, usb = vco/12, fed back from the usb global network.
  // The feedback aligns the usb clock at the io registers with usb_clkout at the pll's
  // reference input, so neither the fabric route of usb_clkout to a global network nor
  // that network's insertion reaches the bridge pins. The pll sits in the corner beside
  // bank 4, next to usb_clkout.
  logic usb_pll_out;

  (* FREQUENCY_PIN_CLKI = "60" *)
  (* FREQUENCY_PIN_CLKOP = "60" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  (* BEL = "X124/Y94/EHXPLL_LR" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"),
    .INTFB_WAKE("DISABLED"),
    .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"),
    .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"),
    .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(1),
    .CLKFB_DIV(1),
    .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(12),
    .CLKOP_CPHASE(11),
    .CLKOP_FPHASE(0)
  ) pll_usb (
    .CLKI(usb_clkout),
    .CLKFB(clk_usb),
    .PHASESEL0(1'b0),
    .PHASESEL1(1'b0),
    .PHASEDIR(1'b1),
    .PHASESTEP(1'b1),
    .PHASELOADREG(1'b1),
    .STDBY(1'b0),
    .PLLWAKESYNC(1'b0),
    .RST(1'b0),
    .ENCLKOP(1'b0),
    .ENCLKOS(1'b0),
    .ENCLKOS2(1'b0),
    .ENCLKOS3(1'b0),
    .CLKOP(usb_pll_out),
    .CLKOS(),
    .CLKOS2(),
    .CLKOS3(),
    .LOCK(locked_usb),
    .INTLOCK(),
    .REFCLK(),
    .CLKINTFB()
  );

  // Buffered here, CLKFB takes the global network. nextpnr's own buffer would leave
  // CLKFB on the fabric route from CLKOP, and the network's insertion uncompensated.
  DCCA usb_buffer (.CLKI(usb_pll_out), .CE(1'b1), .CLKO(clk_usb));

endmodule
