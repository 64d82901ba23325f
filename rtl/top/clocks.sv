module clocks (
  input  logic ref_clk,
  input  logic rx_fwd_clk,

  // system PLL
  output logic core_clk,
  output logic ctrl_clk,
  output logic sys_locked,

  // TX PLL
  output logic tx_pll_clk,
  output logic tx_locked,

  // RX PLL, quarter period late, moved by the aligner in eighths of the VCO period
  output logic rx_pll_clk,
  output logic rx_locked,
  input  logic rx_phase_dir,
  input  logic rx_phase_step
);

  logic sys_feedback, tx_feedback, rx_feedback;

  // 100 MHz in, VCO 750 MHz, 75 and 50 MHz out
  (* FREQUENCY_PIN_CLKI = "100" *) (* FREQUENCY_PIN_CLKOP = "75" *) (* FREQUENCY_PIN_CLKOS = "50" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *)
  (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV(4), .CLKFB_DIV(3), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(10), .CLKOP_CPHASE(9), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(15), .CLKOS_CPHASE(9), .CLKOS_FPHASE(0)
  ) sys_pll (
    .CLKI(ref_clk), .CLKFB(sys_feedback),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(sys_feedback), .CLKOS(ctrl_clk), .CLKOS2(), .CLKOS3(),
    .LOCK(sys_locked), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  assign core_clk = sys_feedback;

  // 100 MHz in, VCO 750 MHz, 250 MHz out
  (* FREQUENCY_PIN_CLKI = "100" *) (* FREQUENCY_PIN_CLKOP = "250" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *)
  (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV(2), .CLKFB_DIV(5), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(3), .CLKOP_CPHASE(2), .CLKOP_FPHASE(0)
  ) tx_pll (
    .CLKI(ref_clk), .CLKFB(tx_feedback),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(tx_feedback), .CLKOS(), .CLKOS2(), .CLKOS3(),
    .LOCK(tx_locked), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  assign tx_pll_clk = tx_feedback;

  // 250 MHz in, VCO 750 MHz, CLKOS six eighths of a VCO period (1 ns) behind CLKOP
  (* FREQUENCY_PIN_CLKI = "250" *) (* FREQUENCY_PIN_CLKOP = "250" *) (* FREQUENCY_PIN_CLKOS = "250" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *)
  (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(1), .FEEDBK_PATH("CLKOP"), .DPHASE_SOURCE("ENABLED"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(3), .CLKOP_CPHASE(2), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(3), .CLKOS_CPHASE(2), .CLKOS_FPHASE(6)
  ) rx_pll (
    .CLKI(rx_fwd_clk), .CLKFB(rx_feedback),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(rx_phase_dir), .PHASESTEP(rx_phase_step),
    .PHASELOADREG(1'b0),
    .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(rx_feedback), .CLKOS(rx_pll_clk), .CLKOS2(), .CLKOS3(),
    .LOCK(rx_locked), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

endmodule
