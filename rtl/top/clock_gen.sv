// ============================================================================
// clock_gen.sv
// System PLLs from the 25 MHz reference
// ============================================================================

module clock_gen #(
  // SDRAM read-capture phase of sdram_clk, in steps of 9 degrees
  parameter int CAPTURE_STEPS = 4,
  // RGMII transmit clock phase, in steps of 9 degrees
  parameter int RGMII_TX_STEPS = 10
) (
  input  logic ref_clk,
  output logic sdram_clk,
  output logic capture_clk,
  output logic sdram_locked,
  output logic core_clk,
  output logic core_locked,
  output logic eth_clk,
  output logic eth_tx_clk,
  output logic eth_locked
);

  logic sdram_pll_op, capture_pll_os, core_pll_op, eth_pll_op, eth_tx_pll_os;

  // The output divider of every PLL here is 5, so one coarse phase step is
  // 72 degrees and one fine step is 9 degrees. CLKOP sits at coarse phase 2.
  localparam int CAPTURE_CPHASE  = 2 + CAPTURE_STEPS / 8;
  localparam int CAPTURE_FPHASE  = CAPTURE_STEPS % 8;
  localparam int RGMII_TX_CPHASE = 2 + RGMII_TX_STEPS / 8;
  localparam int RGMII_TX_FPHASE = RGMII_TX_STEPS % 8;

  // --------------------------------------------------------------------------
  // sdram_clk 133.33 MHz, VCO 666.67 MHz
  // --------------------------------------------------------------------------
  (* FREQUENCY_PIN_CLKI="25" *)
  (* FREQUENCY_PIN_CLKOP="133.333" *)
  (* FREQUENCY_PIN_CLKOS="133.333" *)
  (* ICP_CURRENT="12" *) (* LPF_RESISTOR="8" *) (* MFG_ENABLE_FILTEROPAMP="1" *) (* MFG_GMCREF_SEL="2" *)
  EHXPLLL #(
    .PLLRST_ENA       ("DISABLED"),
    .INTFB_WAKE       ("DISABLED"),
    .STDBY_ENABLE     ("DISABLED"),
    .DPHASE_SOURCE    ("DISABLED"),
    .OUTDIVIDER_MUXA  ("DIVA"),
    .OUTDIVIDER_MUXB  ("DIVB"),
    .OUTDIVIDER_MUXC  ("DIVC"),
    .OUTDIVIDER_MUXD  ("DIVD"),
    .CLKI_DIV         (3),
    .CLKFB_DIV        (16),
    .CLKOP_ENABLE     ("ENABLED"),
    .CLKOP_DIV        (5),
    .CLKOP_CPHASE     (2),
    .CLKOP_FPHASE     (0),
    .CLKOS_ENABLE     ("ENABLED"),
    .CLKOS_DIV        (5),
    .CLKOS_CPHASE     (CAPTURE_CPHASE),
    .CLKOS_FPHASE     (CAPTURE_FPHASE),
    .FEEDBK_PATH      ("CLKOP")
  ) sdram_pll (
    .CLKI         (ref_clk),
    .CLKFB        (sdram_pll_op),
    .CLKOP        (sdram_pll_op),
    .CLKOS        (capture_pll_os),
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (sdram_locked),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     (),
    .RST          (1'b0),
    .STDBY        (1'b0),
    .PHASESEL0    (1'b0),
    .PHASESEL1    (1'b0),
    .PHASEDIR     (1'b1),
    .PHASESTEP    (1'b1),
    .PHASELOADREG (1'b1),
    .PLLWAKESYNC  (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0)
  );

  // --------------------------------------------------------------------------
  // core_clk 120 MHz, VCO 600 MHz
  // --------------------------------------------------------------------------
  (* FREQUENCY_PIN_CLKI="25" *)
  (* FREQUENCY_PIN_CLKOP="120" *)
  (* ICP_CURRENT="12" *) (* LPF_RESISTOR="8" *) (* MFG_ENABLE_FILTEROPAMP="1" *) (* MFG_GMCREF_SEL="2" *)
  EHXPLLL #(
    .PLLRST_ENA       ("DISABLED"),
    .INTFB_WAKE       ("DISABLED"),
    .STDBY_ENABLE     ("DISABLED"),
    .DPHASE_SOURCE    ("DISABLED"),
    .OUTDIVIDER_MUXA  ("DIVA"),
    .OUTDIVIDER_MUXB  ("DIVB"),
    .OUTDIVIDER_MUXC  ("DIVC"),
    .OUTDIVIDER_MUXD  ("DIVD"),
    .CLKI_DIV         (5),
    .CLKFB_DIV        (24),
    .CLKOP_ENABLE     ("ENABLED"),
    .CLKOP_DIV        (5),
    .CLKOP_CPHASE     (2),
    .CLKOP_FPHASE     (0),
    .FEEDBK_PATH      ("CLKOP")
  ) core_pll (
    .CLKI         (ref_clk),
    .CLKFB        (core_pll_op),
    .CLKOP        (core_pll_op),
    .CLKOS        (),
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (core_locked),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     (),
    .RST          (1'b0),
    .STDBY        (1'b0),
    .PHASESEL0    (1'b0),
    .PHASESEL1    (1'b0),
    .PHASEDIR     (1'b1),
    .PHASESTEP    (1'b1),
    .PHASELOADREG (1'b1),
    .PLLWAKESYNC  (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0)
  );

  // --------------------------------------------------------------------------
  // eth_clk 125 MHz and the RGMII transmit clock, VCO 625 MHz
  // --------------------------------------------------------------------------
  (* FREQUENCY_PIN_CLKI="25" *)
  (* FREQUENCY_PIN_CLKOP="125" *)
  (* FREQUENCY_PIN_CLKOS="125" *)
  (* ICP_CURRENT="12" *) (* LPF_RESISTOR="8" *) (* MFG_ENABLE_FILTEROPAMP="1" *) (* MFG_GMCREF_SEL="2" *)
  EHXPLLL #(
    .PLLRST_ENA       ("DISABLED"),
    .INTFB_WAKE       ("DISABLED"),
    .STDBY_ENABLE     ("DISABLED"),
    .DPHASE_SOURCE    ("DISABLED"),
    .OUTDIVIDER_MUXA  ("DIVA"),
    .OUTDIVIDER_MUXB  ("DIVB"),
    .OUTDIVIDER_MUXC  ("DIVC"),
    .OUTDIVIDER_MUXD  ("DIVD"),
    .CLKI_DIV         (1),
    .CLKFB_DIV        (5),
    .CLKOP_ENABLE     ("ENABLED"),
    .CLKOP_DIV        (5),
    .CLKOP_CPHASE     (2),
    .CLKOP_FPHASE     (0),
    .CLKOS_ENABLE     ("ENABLED"),
    .CLKOS_DIV        (5),
    .CLKOS_CPHASE     (RGMII_TX_CPHASE),
    .CLKOS_FPHASE     (RGMII_TX_FPHASE),
    .FEEDBK_PATH      ("CLKOP")
  ) eth_pll (
    .CLKI         (ref_clk),
    .CLKFB        (eth_pll_op),
    .CLKOP        (eth_pll_op),
    .CLKOS        (eth_tx_pll_os),
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (eth_locked),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     (),
    .RST          (1'b0),
    .STDBY        (1'b0),
    .PHASESEL0    (1'b0),
    .PHASESEL1    (1'b0),
    .PHASEDIR     (1'b1),
    .PHASESTEP    (1'b1),
    .PHASELOADREG (1'b1),
    .PLLWAKESYNC  (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0)
  );

  // --------------------------------------------------------------------------
  // Global clock buffers
  // --------------------------------------------------------------------------
  // The buffers are placed here because nextpnr, inserting its own, gave
  // its eight fabric-capable global lines out in order of clock load and
  // silently left core_clk, the largest, without one. The feedback stays
  // on each PLL's own output ahead of its buffer.
  DCCA sdram_buffer   (.CLKI(sdram_pll_op),   .CE(1'b1), .CLKO(sdram_clk));
  DCCA capture_buffer (.CLKI(capture_pll_os), .CE(1'b1), .CLKO(capture_clk));
  DCCA core_buffer    (.CLKI(core_pll_op),    .CE(1'b1), .CLKO(core_clk));
  DCCA eth_buffer     (.CLKI(eth_pll_op),     .CE(1'b1), .CLKO(eth_clk));
  DCCA eth_tx_buffer  (.CLKI(eth_tx_pll_os),  .CE(1'b1), .CLKO(eth_tx_clk));

endmodule
