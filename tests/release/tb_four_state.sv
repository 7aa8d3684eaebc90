// ============================================================================
// tb_four_state.sv
// Unknown control outputs after reset, in Icarus
// ============================================================================

`timescale 1ps / 1ps

module tb_four_state
  import dedop_pkg::*;
#(
  parameter int CHANNELS          = 4096,
  parameter int STABLE_CYCLES     = 50,
  parameter int SDRAM_INIT_CYCLES = 1000,
  parameter int SETTLE_CYCLES     = 8
);

  // ==========================================================================
  // Board
  // ==========================================================================
  logic ref_clk = 1'b0;
  always #20000 ref_clk = ~ref_clk;

  // Idle link as the channelizer model sends it between frames: forwarded
  // clock at 200 MHz and every lane low. The model itself uses unpacked
  // structs, which Icarus does not take.
  logic       lvds_clk = 1'b0;
  logic [4:0] lvds_data = '0;
  always #2500 lvds_clk = ~lvds_clk;

  // Idle PHY receive side: clock at 125 MHz, in-band status 0xD
  logic       rgmii_rxc = 1'b0;
  logic       rgmii_rx_ctl = 1'b0;
  logic [3:0] rgmii_rxd = 4'hD;
  always #4000 rgmii_rxc = ~rgmii_rxc;

  logic        sda_clk, sda_cke, sda_cs_n, sda_ras_n, sda_cas_n, sda_we_n;
  logic [1:0]  sda_ba;
  logic [12:0] sda_a;
  logic [3:0]  sda_dqm;
  wire  [31:0] sda_dq;
  logic        sdb_clk, sdb_cke, sdb_cs_n, sdb_ras_n, sdb_cas_n, sdb_we_n;
  logic [1:0]  sdb_ba;
  logic [12:0] sdb_a;
  logic [3:0]  sdb_dqm;
  wire  [31:0] sdb_dq;

  logic        rgmii_txc, rgmii_tx_ctl;
  logic [3:0]  rgmii_txd;
  logic        phy_mdc, phy_reset_n;
  wire         phy_mdio;
  logic        flash_cs_n, flash_mosi, flash_wp_n, flash_hold_n, reconfig_n;
  logic [3:0]  led;

  pullup (phy_mdio);

  dedop_top #(
    .CHANNELS          (CHANNELS),
    .STABLE_CYCLES     (STABLE_CYCLES),
    .SDRAM_INIT_CYCLES (SDRAM_INIT_CYCLES)
  ) dut (
    .ref_clk_25   (ref_clk),
    .lvds_clk_p   (lvds_clk),
    .lvds_data_p  (lvds_data),
    .sda_clk      (sda_clk),
    .sda_cke      (sda_cke),
    .sda_cs_n     (sda_cs_n),
    .sda_ras_n    (sda_ras_n),
    .sda_cas_n    (sda_cas_n),
    .sda_we_n     (sda_we_n),
    .sda_ba       (sda_ba),
    .sda_a        (sda_a),
    .sda_dqm      (sda_dqm),
    .sda_dq       (sda_dq),
    .sdb_clk      (sdb_clk),
    .sdb_cke      (sdb_cke),
    .sdb_cs_n     (sdb_cs_n),
    .sdb_ras_n    (sdb_ras_n),
    .sdb_cas_n    (sdb_cas_n),
    .sdb_we_n     (sdb_we_n),
    .sdb_ba       (sdb_ba),
    .sdb_a        (sdb_a),
    .sdb_dqm      (sdb_dqm),
    .sdb_dq       (sdb_dq),
    .rgmii_txc    (rgmii_txc),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .rgmii_txd    (rgmii_txd),
    .rgmii_rxc    (rgmii_rxc),
    .rgmii_rx_ctl (rgmii_rx_ctl),
    .rgmii_rxd    (rgmii_rxd),
    .phy_mdc      (phy_mdc),
    .phy_mdio     (phy_mdio),
    .phy_reset_n  (phy_reset_n),
    .flash_cs_n   (flash_cs_n),
    .flash_mosi   (flash_mosi),
    .flash_miso   (1'b1),
    .flash_wp_n   (flash_wp_n),
    .flash_hold_n (flash_hold_n),
    .led          (led),
    .reconfig_n   (reconfig_n)
  );

  // The models' power-up wait follows the shortened one of the controllers.
  localparam real T_INIT = SDRAM_INIT_CYCLES * 7.5;

  sdr_sdram #(.STOP_ON_ERROR(0), .NAME("sdram_a"), .T_INIT(T_INIT)) sdram_a (
    .clk         (sda_clk),
    .cke         (sda_cke),
    .cs_n        (sda_cs_n),
    .ras_n       (sda_ras_n),
    .cas_n       (sda_cas_n),
    .we_n        (sda_we_n),
    .ba          (sda_ba),
    .addr        (sda_a),
    .dqm         (sda_dqm),
    .dq          (sda_dq),
    .read_window (1'b0)
  );

  sdr_sdram #(.STOP_ON_ERROR(0), .NAME("sdram_b"), .T_INIT(T_INIT)) sdram_b (
    .clk         (sdb_clk),
    .cke         (sdb_cke),
    .cs_n        (sdb_cs_n),
    .ras_n       (sdb_ras_n),
    .cas_n       (sdb_cas_n),
    .we_n        (sdb_we_n),
    .ba          (sdb_ba),
    .addr        (sdb_a),
    .dqm         (sdb_dqm),
    .dq          (sdb_dq),
    .read_window (1'b0)
  );

  // ==========================================================================
  // Domain resets
  // ==========================================================================
  // A domain counts as out of reset once its reset has been seen low, as a
  // known 0, for SETTLE_CYCLES of its clock. An X reset never counts.
  int ref_cycles = 0, link_cycles = 0, sdram_cycles = 0, core_cycles = 0, eth_cycles = 0;

  always @(posedge ref_clk)       ref_cycles   <= dut.resets.por === 1'b0 ? ref_cycles + 1   : 0;
  always @(posedge dut.link_clk)  link_cycles  <= dut.link_rst  === 1'b0 ? link_cycles + 1  : 0;
  always @(posedge dut.sdram_clk) sdram_cycles <= dut.sdram_rst === 1'b0 ? sdram_cycles + 1 : 0;
  always @(posedge dut.core_clk)  core_cycles  <= dut.core_rst  === 1'b0 ? core_cycles + 1  : 0;
  always @(posedge dut.eth_clk)   eth_cycles   <= dut.eth_rst   === 1'b0 ? eth_cycles + 1   : 0;

  wire ref_ready   = ref_cycles   >= SETTLE_CYCLES;
  wire link_ready  = link_cycles  >= SETTLE_CYCLES;
  wire sdram_ready = sdram_cycles >= SETTLE_CYCLES;
  wire core_ready  = core_cycles  >= SETTLE_CYCLES;
  wire eth_ready   = eth_cycles   >= SETTLE_CYCLES;
  wire all_ready   = ref_ready && link_ready && sdram_ready && core_ready && eth_ready;

  realtime ref_release = -1.0, link_release = -1.0, sdram_release = -1.0;
  realtime core_release = -1.0, eth_release = -1.0;

  always @(posedge ref_ready)   ref_release   = $realtime;
  always @(posedge link_ready)  link_release  = $realtime;
  always @(posedge sdram_ready) sdram_release = $realtime;
  always @(posedge core_ready)  core_release  = $realtime;
  always @(posedge eth_ready)   eth_release   = $realtime;

  realtime sdram_running = -1.0;

  always @(dut.sdram_initialized)
    if (dut.sdram_initialized === 2'b11 && sdram_running < 0) sdram_running = $realtime;

  // ==========================================================================
  // Watched signals
  // ==========================================================================
  localparam int WATCHED = 128;

  string names   [WATCHED];
  bit    checked [WATCHED];
  bit    flagged [WATCHED];
  int    watched = 0;

  function automatic bit has_x(input logic [31:0] value);
    for (int i = 0; i < 32; i++) if (value[i] === 1'bx) return 1'b1;
    return 1'b0;
  endfunction

  // Every watched signal is sampled on the falling edge of its domain clock.
  // Z counts as unknown except on the bidirectional pins, where an
  // undriven bus is normal.
`define WATCH(index, clock, ready, label, signal) \
  initial names[index] = label; \
  always @(negedge clock) \
    if (ready) begin \
      checked[index] = 1'b1; \
      if (!flagged[index] && $isunknown(signal)) begin \
        flagged[index] = 1'b1; \
        $display("FAIL %s is %b at %0.3f us", label, signal, $realtime / 1.0e6); \
      end \
    end

`define WATCH_BUS(index, clock, ready, label, signal) \
  initial names[index] = label; \
  always @(negedge clock) \
    if (ready) begin \
      checked[index] = 1'b1; \
      if (!flagged[index] && has_x(32'(signal))) begin \
        flagged[index] = 1'b1; \
        $display("FAIL %s is %b at %0.3f us", label, signal, $realtime / 1.0e6); \
      end \
    end

  // reference clock and reset controller
  `WATCH(0, ref_clk, ref_ready, "link_reset_request", dut.link_reset_request)
  `WATCH(1, ref_clk, ref_ready, "sdram_reset_request", dut.sdram_reset_request)
  `WATCH(2, ref_clk, ref_ready, "core_reset_request", dut.core_reset_request)
  `WATCH(3, ref_clk, ref_ready, "eth_reset_request", dut.eth_reset_request)
  `WATCH(4, ref_clk, ref_ready, "eclk_stop", dut.eclk_stop)
  `WATCH(5, ref_clk, ref_ready, "div_rst", dut.div_rst)
  `WATCH(6, ref_clk, ref_ready, "link_clock_present", dut.link_clock_present)
  `WATCH(7, ref_clk, ref_ready, "rx_clock_present", dut.rx_clock_present)
  `WATCH(8, ref_clk, ref_ready, "sdram_locked", dut.sdram_locked)
  `WATCH(9, ref_clk, ref_ready, "core_locked", dut.core_locked)
  `WATCH(10, ref_clk, ref_ready, "eth_locked", dut.eth_locked)

  // link
  `WATCH(12, dut.link_clk, link_ready, "link_rst", dut.link_rst)
  `WATCH(13, dut.link_clk, link_ready, "link_locked", dut.link_locked)

  // link FIFO, block writer, buffer manager, tile reader
  `WATCH(20, dut.sdram_clk, sdram_ready, "sdram_rst", dut.sdram_rst)
  `WATCH(21, dut.sdram_clk, sdram_ready, "fifo_lf_valid", dut.fifo_lf_valid)
  `WATCH(22, dut.sdram_clk, sdram_ready, "fifo_lf_ready", dut.fifo_lf_ready)
  `WATCH(23, dut.sdram_clk, sdram_ready, "lf_valid", dut.lf_valid)
  `WATCH(24, dut.sdram_clk, sdram_ready, "lf_ready", dut.lf_ready)
  `WATCH(25, dut.sdram_clk, sdram_ready, "sdram_settings_valid", dut.sdram_settings_valid)
  `WATCH(26, dut.sdram_clk, sdram_ready, "settings_ok", dut.settings_ok)
  `WATCH(27, dut.sdram_clk, sdram_ready, "sdram_initialized", dut.sdram_initialized)
  `WATCH(28, dut.sdram_clk, sdram_ready, "row_start", dut.row_start)
  `WATCH(29, dut.sdram_clk, sdram_ready, "row_decided", dut.row_decided)
  `WATCH(30, dut.sdram_clk, sdram_ready, "row_end", dut.row_end)
  `WATCH(31, dut.sdram_clk, sdram_ready, "link_down", dut.link_down)
  `WATCH(32, dut.sdram_clk, sdram_ready, "write_cmd_valid", dut.write_cmd_valid)
  `WATCH(33, dut.sdram_clk, sdram_ready, "write_cmd_ready", dut.write_cmd_ready)
  `WATCH(34, dut.sdram_clk, sdram_ready, "write_push_ready", dut.write_push_ready)
  `WATCH(35, dut.sdram_clk, sdram_ready, "core_reset_seen", dut.core_reset_seen)
  `WATCH(36, dut.sdram_clk, sdram_ready, "read_start", dut.read_start)
  `WATCH(37, dut.sdram_clk, sdram_ready, "read_abort", dut.read_abort)
  `WATCH(38, dut.sdram_clk, sdram_ready, "read_done", dut.read_done)
  `WATCH(39, dut.sdram_clk, sdram_ready, "read_idle", dut.read_idle)
  `WATCH(40, dut.sdram_clk, sdram_ready, "gap_valid", dut.gap_valid)
  `WATCH(41, dut.sdram_clk, sdram_ready, "gap_ready", dut.gap_ready)
  `WATCH(42, dut.sdram_clk, sdram_ready, "block_writing", dut.block_writing)
  `WATCH(43, dut.sdram_clk, sdram_ready, "block_reading", dut.block_reading)
  `WATCH(44, dut.sdram_clk, sdram_ready, "read_cmd_valid", dut.read_cmd_valid)
  `WATCH(45, dut.sdram_clk, sdram_ready, "read_cmd_ready", dut.read_cmd_ready)
  `WATCH(46, dut.sdram_clk, sdram_ready, "read_valid", dut.read_valid)
  `WATCH(47, dut.sdram_clk, sdram_ready, "tb_wr_en", dut.tb_wr_en)
  `WATCH(48, dut.sdram_clk, sdram_ready, "sdram_slot_free", dut.sdram_slot_free)
  `WATCH(49, dut.sdram_clk, sdram_ready, "sdram_desc_valid", dut.sdram_desc_valid)
  `WATCH(50, dut.sdram_clk, sdram_ready, "sdram_desc_ready", dut.sdram_desc_ready)
  `WATCH(51, dut.sdram_clk, sdram_ready, "manager.state[0]", dut.manager.state[0])
  `WATCH(52, dut.sdram_clk, sdram_ready, "manager.state[1]", dut.manager.state[1])
  `WATCH(53, dut.sdram_clk, sdram_ready, "write_push_valid", dut.write_push_valid)
  `WATCH(54, dut.sdram_clk, sdram_ready, "write_push_ready", dut.write_push_ready)
  `WATCH(55, dut.sdram_clk, sdram_ready, "write_drained", dut.write_drained)

  // SDRAM controllers
  `WATCH(60, dut.sdram_clk, sdram_ready, "sdram[0].cmd_valid", dut.sdram[0].cmd_valid)
  `WATCH(61, dut.sdram_clk, sdram_ready, "sdram[0].cmd_ready", dut.sdram[0].cmd_ready)
  `WATCH(62, dut.sdram_clk, sdram_ready, "sdram[0].wr_ready", dut.sdram[0].wr_ready)
  `WATCH(63, dut.sdram_clk, sdram_ready, "sdram[0].rd_valid", dut.sdram[0].rd_valid)
  `WATCH(64, dut.sdram_clk, sdram_ready, "sdram[0].controller.busy", dut.sdram[0].controller.busy)
  `WATCH(65, dut.sdram_clk, sdram_ready, "sdram[0].pad_dq_oe", dut.sdram[0].pad_dq_oe)
  `WATCH(66, dut.sdram_clk, sdram_ready, "sdram[1].cmd_valid", dut.sdram[1].cmd_valid)
  `WATCH(67, dut.sdram_clk, sdram_ready, "sdram[1].cmd_ready", dut.sdram[1].cmd_ready)
  `WATCH(68, dut.sdram_clk, sdram_ready, "sdram[1].wr_ready", dut.sdram[1].wr_ready)
  `WATCH(69, dut.sdram_clk, sdram_ready, "sdram[1].rd_valid", dut.sdram[1].rd_valid)
  `WATCH(70, dut.sdram_clk, sdram_ready, "sdram[1].controller.busy", dut.sdram[1].controller.busy)
  `WATCH(71, dut.sdram_clk, sdram_ready, "sdram[1].pad_dq_oe", dut.sdram[1].pad_dq_oe)

  // tile buffer read side and search core
  `WATCH(80, dut.core_clk, core_ready, "core_rst", dut.core_rst)
  `WATCH(81, dut.core_clk, core_ready, "tb_rd_en", dut.tb_rd_en)
  `WATCH(82, dut.core_clk, core_ready, "core_desc_valid", dut.core_desc_valid)
  `WATCH(83, dut.core_clk, core_ready, "core_desc_ready", dut.core_desc_ready)
  `WATCH(84, dut.core_clk, core_ready, "core_slot_free", dut.core_slot_free)
  `WATCH(85, dut.core_clk, core_ready, "core_free_ready", dut.core_free_ready)
  `WATCH(86, dut.core_clk, core_ready, "core_rec_valid", dut.core_rec_valid)
  `WATCH(87, dut.core_clk, core_ready, "core_rec_ready", dut.core_rec_ready)
  `WATCH(88, dut.core_clk, core_ready, "search.reader_en", dut.search.reader_en)
  `WATCH(89, dut.core_clk, core_ready, "search.offer_valid", dut.search.offer_valid)
  `WATCH(90, dut.core_clk, core_ready, "search.slot_taken", dut.search.slot_taken)
  `WATCH(91, dut.core_clk, core_ready, "search.slot_done", dut.search.slot_done)
  `WATCH(92, dut.core_clk, core_ready, "search.col_valid", dut.search.col_valid)
  `WATCH(93, dut.core_clk, core_ready, "search.en", dut.search.en)
  `WATCH(94, dut.core_clk, core_ready, "search.engine_valid", dut.search.engine_valid)
  `WATCH(95, dut.core_clk, core_ready, "search.hold", dut.search.hold)
  `WATCH(96, dut.core_clk, core_ready, "search.hit_valid", dut.search.hit_valid)
  `WATCH(97, dut.core_clk, core_ready, "search.hit_ready", dut.search.hit_ready)
  `WATCH(98, dut.core_clk, core_ready, "core_status[CORE_STATUS_W-1-:2]", dut.core_status[CORE_STATUS_W-1 -: 2])

  // Ethernet unit boundary
  `WATCH(100, dut.eth_clk, eth_ready, "eth_rst", dut.eth_rst)
  `WATCH(101, dut.eth_clk, eth_ready, "eth_settings_valid", dut.eth_settings_valid)
  `WATCH(102, dut.eth_clk, eth_ready, "eth_settings_ready", dut.eth_settings_ready)
  `WATCH(103, dut.eth_clk, eth_ready, "fifo_rec_valid", dut.fifo_rec_valid)
  `WATCH(104, dut.eth_clk, eth_ready, "fifo_rec_ready", dut.fifo_rec_ready)
  `WATCH(105, dut.eth_clk, eth_ready, "eth_rec_valid", dut.eth_rec_valid)
  `WATCH(106, dut.eth_clk, eth_ready, "eth_rec_ready", dut.eth_rec_ready)
  `WATCH(107, dut.eth_clk, eth_ready, "link_status_valid", dut.link_status_valid)
  `WATCH(108, dut.eth_clk, eth_ready, "sdram_status_valid", dut.sdram_status_valid)
  `WATCH(109, dut.eth_clk, eth_ready, "core_status_valid", dut.core_status_valid)
  `WATCH(110, dut.eth_clk, eth_ready, "reset_state", dut.reset_state)
  `WATCH(111, dut.eth_clk, eth_ready, "clock_status", dut.clock_status)
  `WATCH(112, dut.eth_clk, eth_ready, "host_reset_toggle", dut.host_reset_toggle)

  // pins
  // Icarus 13 gives $isunknown of a concatenation the X of another one
  // evaluated in the same time step, so each pin group is a wire of its own.
  wire [23:0] sda_pins   = {sda_cke, sda_cs_n, sda_ras_n, sda_cas_n, sda_we_n, sda_ba, sda_a, sda_dqm};
  wire [23:0] sdb_pins   = {sdb_cke, sdb_cs_n, sdb_ras_n, sdb_cas_n, sdb_we_n, sdb_ba, sdb_a, sdb_dqm};
  wire [5:0]  rgmii_pins = {rgmii_txc, rgmii_tx_ctl, rgmii_txd};
  wire [1:0]  phy_pins   = {phy_mdc, phy_reset_n};
  wire [3:0]  flash_pins = {flash_cs_n, flash_mosi, flash_wp_n, flash_hold_n};

  `WATCH(115, dut.sdram_clk, sdram_ready, "{sda_cke,sda_cs_n,sda_ras_n,sda_cas_n,sda_we_n,sda_ba,sda_a,sda_dqm}", sda_pins)
  `WATCH(116, dut.sdram_clk, sdram_ready, "{sdb_cke,sdb_cs_n,sdb_ras_n,sdb_cas_n,sdb_we_n,sdb_ba,sdb_a,sdb_dqm}", sdb_pins)
  `WATCH(117, dut.sdram_clk, sdram_ready, "sda_clk", sda_clk)
  `WATCH(118, dut.sdram_clk, sdram_ready, "sdb_clk", sdb_clk)
  `WATCH_BUS(119, dut.sdram_clk, sdram_ready, "sda_dq", sda_dq)
  `WATCH_BUS(120, dut.sdram_clk, sdram_ready, "sdb_dq", sdb_dq)
  `WATCH(121, dut.eth_clk, eth_ready, "{rgmii_txc,rgmii_tx_ctl,rgmii_txd}", rgmii_pins)
  `WATCH(122, dut.eth_clk, eth_ready, "{phy_mdc,phy_reset_n}", phy_pins)
  `WATCH_BUS(123, dut.eth_clk, eth_ready, "phy_mdio", phy_mdio)
  `WATCH(124, dut.eth_clk, eth_ready, "{flash_cs_n,flash_mosi,flash_wp_n,flash_hold_n}", flash_pins)
  `WATCH(125, dut.eth_clk, eth_ready, "reconfig_n", reconfig_n)
  `WATCH(126, ref_clk, all_ready, "led", led)

  // ==========================================================================
  // Sequence
  // ==========================================================================
  longint run_us;

  initial begin
    int passed, failed;

    if (!$value$plusargs("run_us=%d", run_us)) run_us = 100;
    #(run_us * 1_000_000);

    $display("reset released, plus %0d cycles, at (us): ref %0.3f, link %0.3f, sdram %0.3f, core %0.3f, eth %0.3f",
             SETTLE_CYCLES, ref_release / 1.0e6, link_release / 1.0e6, sdram_release / 1.0e6,
             core_release / 1.0e6, eth_release / 1.0e6);
    passed = 0;
    failed = 0;

    // The run must reach the controllers' running state, or their command
    // outputs were only seen during the power-up wait.
    if (dut.sdram_initialized === 2'b11) begin
      $display("SDRAM controllers initialized at %0.3f us", sdram_running / 1.0e6);
      passed++;
    end else begin
      $display("FAIL SDRAM controllers not initialized (%b) after %0d us", dut.sdram_initialized, run_us);
      failed++;
    end

    for (int i = 0; i < WATCHED; i++) begin
      if (names[i] == "") continue;
      if (!checked[i]) begin
        $display("FAIL %s never checked, its domain did not leave reset", names[i]);
        failed++;
      end else if (flagged[i]) begin
        failed++;
      end else begin
        passed++;
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
