// ============================================================================
// tb_top.sv
// Self-checking top-level testbench
// ============================================================================

`timescale 1ps / 1ps

module tb_top
  import dedop_pkg::*;
#(
  parameter int CHANNELS         = 4096,
  parameter int STABLE_CYCLES    = 50,
  parameter int PHY_RESET_CYCLES = 1250,    // 10 us, the PHY's 10 ms shortened
  parameter int PHY_POLL_CYCLES  = 6250,    // 50 us, the 1 ms status poll shortened
  parameter int LED_HOLD_CYCLES  = 2500,    // 100 us, the 1 s of led[1] shortened
  parameter bit FIELD_UPGRADE    = 1'b0
);

  // ==========================================================================
  // Run options
  // ==========================================================================
  string  stimulus_path;
  string  expected_path;
  string  mode;            // rgmii or tap
  string  dump_path;
  longint drain_us;
  longint limit_us;
  int     block_limit;     // compare the first K blocks only, 0 for all
  real    link_ppm;
  real    rx_ppm;
  string  skew_text;
  int     lane_skew [5];
  bit     rgmii_mode;
  int     case_upgrade;    // the case needs the field upgrade build

  int passed = 0;
  int failed = 0;

  task automatic check(input bit good, input string what);
    if (good) begin
      passed++;
      $display("PASS %s", what);
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // ==========================================================================
  // Board
  // ==========================================================================
  logic        ref_clk = 1'b0;
  always #20000 ref_clk = ~ref_clk;

  logic        lvds_clk;
  logic [4:0]  lvds_data;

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

  logic        rgmii_txc, rgmii_tx_ctl, rgmii_rxc, rgmii_rx_ctl;
  logic [3:0]  rgmii_txd, rgmii_rxd;
  logic        phy_mdc, phy_reset_n;
  wire         phy_mdio;
  logic        flash_cs_n, flash_mosi, flash_wp_n, flash_hold_n, reconfig_n;
  logic [3:0]  led;

  dedop_top #(
    .CHANNELS         (CHANNELS),
    .STABLE_CYCLES    (STABLE_CYCLES),
    .PHY_RESET_CYCLES (PHY_RESET_CYCLES),
    .PHY_POLL_CYCLES  (PHY_POLL_CYCLES),
    .LED_HOLD_CYCLES  (LED_HOLD_CYCLES),
    .FIELD_UPGRADE    (FIELD_UPGRADE)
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

  channelizer_link channelizer (
    .lvds_clk  (lvds_clk),
    .lvds_data (lvds_data)
  );

  // The read window follows the buffer manager's device state, delayed by
  // the command path to the pins, so a write issued before the read began
  // is not flagged.
  localparam int WINDOW_DELAY = 3;

  logic [1:0] device_reading;
  logic [1:0] read_window [WINDOW_DELAY];

  assign device_reading[0] = dut.manager.state[0] == 2'd3;
  assign device_reading[1] = dut.manager.state[1] == 2'd3;

  always_ff @(posedge dut.sdram_clk) begin
    read_window[0] <= device_reading;
    for (int i = 1; i < WINDOW_DELAY; i++) read_window[i] <= read_window[i - 1];
  end

  sdr_sdram #(.STOP_ON_ERROR(0), .NAME("sdram_a")) sdram_a (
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
    .read_window (read_window[WINDOW_DELAY-1][0] & device_reading[0])
  );

  sdr_sdram #(.STOP_ON_ERROR(0), .NAME("sdram_b")) sdram_b (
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
    .read_window (read_window[WINDOW_DELAY-1][1] & device_reading[1])
  );

  localparam logic [47:0] HOST_MAC = 48'h02_00_5E_00_00_20;

  logic       host_txc, host_tx_ctl, host_rxc, host_rx_ctl;
  logic [3:0] host_txd, host_rxd;

  rgmii_host #(.HOST_MAC(HOST_MAC)) host (
    .txc    (host_txc),
    .tx_ctl (host_tx_ctl),
    .txd    (host_txd),
    .rxc    (host_rxc),
    .rx_ctl (host_rx_ctl),
    .rxd    (host_rxd)
  );

  phy_model phy (
    .reset_n     (phy_reset_n),
    .card_txc    (rgmii_txc),
    .card_tx_ctl (rgmii_tx_ctl),
    .card_txd    (rgmii_txd),
    .card_rxc    (rgmii_rxc),
    .card_rx_ctl (rgmii_rx_ctl),
    .card_rxd    (rgmii_rxd),
    .host_txc    (host_txc),
    .host_tx_ctl (host_tx_ctl),
    .host_txd    (host_txd),
    .host_rxc    (host_rxc),
    .host_rx_ctl (host_rx_ctl),
    .host_rxd    (host_rxd),
    .mdc         (phy_mdc),
    .mdio        (phy_mdio)
  );

  // ==========================================================================
  // Records at the record FIFO write side
  // ==========================================================================
  // Core-domain signals are sampled on the falling edge, where they are
  // stable, and the transfer is the one of the next rising edge.
  logic [127:0] tap_records [$];
  realtime      tap_time    [$];

  // Records taken before a clear of the record FIFO by an eth reset can be
  // lost, so the tap count at each clear marks where such a run ends.
  int           tap_clears  [$];

  always @(negedge dut.core_clk) begin
    if (dut.core_rec_valid === 1'b1 && dut.core_rec_ready === 1'b1) begin
      tap_records.push_back(dut.core_rec_data);
      tap_time.push_back($realtime);
    end
    if (dut.record_fifo_cleared === 1'b1)
      tap_clears.push_back(tap_records.size());
  end

  bit in_flight_expected = 1'b0;

  // An eth reset returns DEST_MAC to broadcast until the host writes it
  // again, so record packets in that time are broadcast by design.
  int broadcast_at_eth_reset = 0;
  int broadcast_before_dest  = 0;

  always @(negedge dut.eth_clk) begin
    if (in_flight_expected && dut.closer.out_valid === 1'b1 && dut.closer.out_ready === 1'b1
        && dut.closer.out_data[127:120] != REC_HIT)
      $display("%0.3f us: record closer passes on record type %0d block %0d", $realtime / 1.0e6,
               dut.closer.out_data[127:120], dut.closer.out_data[95:64]);
  end

  // ==========================================================================
  // Record closer at its ports
  // ==========================================================================
  // The closer takes a record only when it holds none, so a record that
  // leaves it is either the last one it took or a gap record of its own.
  // A record taken and never passed on was dropped.
  localparam logic [7:0] GAP_ETH_LINK_CAUSE = 8'd7;

  logic [127:0] closer_taken  [$];    // since the last eth reset
  bit           closer_passed [$];
  logic [127:0] closer_took [$];      // through every reset
  bit           closer_holding = 1'b0;
  int           closer_inserted = 0;  // through every reset
  int           closer_inserted_since_reset = 0;
  logic [127:0] closer_issued [$];    // through every reset
  longint       closer_gap_block = -1;
  int           phy_replies_at_access = 0;

  always @(negedge dut.eth_clk) begin
    if (dut.closer.out_valid === 1'b1 && dut.closer.out_ready === 1'b1) begin
      if (closer_holding && closer_taken.size() > 0
          && dut.closer.out_data === closer_taken[closer_taken.size() - 1]) begin
        closer_passed[closer_passed.size() - 1] = 1'b1;
        closer_holding = 1'b0;
      end else begin
        closer_inserted++;
        closer_inserted_since_reset++;
        closer_issued.push_back(dut.closer.out_data);
      end
    end
    if (dut.closer.in_valid === 1'b1 && dut.closer.in_ready === 1'b1) begin
      closer_took.push_back(dut.closer.in_data);
      closer_taken.push_back(dut.closer.in_data);
      closer_passed.push_back(1'b0);
      closer_holding = 1'b1;
    end
  end

  // ==========================================================================
  // Trace of row events, with +trace
  // ==========================================================================
  bit trace = 1'b0;

  always @(negedge dut.sdram_clk)
    if (trace) begin
      if (dut.lf_valid === 1'b1 && dut.lf_ready === 1'b1 && dut.lf_kind != 2'd1)
        $display("%0.3f us: link FIFO %s %08h", $realtime / 1.0e6,
                 dut.lf_kind == 2'd0 ? "ROW_START" : dut.lf_kind == 2'd2 ? "ROW_END" : "LINK_DOWN",
                 dut.lf_data);
      if (dut.sdram_slot_free === 1'b1)
        $display("%0.3f us: tile reader sees slot %0d free, busy %b", $realtime / 1.0e6,
                 dut.sdram_slot_free_index, dut.reader.slot_busy);
      if (dut.sdram_desc_valid === 1'b1 && dut.sdram_desc_ready === 1'b1)
        $display("%0.3f us: descriptor block %0d tile %0d gap %b leaves the tile reader",
                 $realtime / 1.0e6, dut.sdram_desc.block, dut.sdram_desc.tile, dut.sdram_desc.gap);
    end

  always @(negedge dut.core_clk)
    if (trace) begin
      if (dut.core_desc_valid === 1'b1 && dut.core_desc_ready === 1'b1)
        $display("%0.3f us: descriptor block %0d tile %0d mu %0d gap %b cause %0d count %0d first %b last %b threshold %0d generation %0d",
                 $realtime / 1.0e6, dut.core_desc.block, dut.core_desc.tile, dut.core_desc.mu,
                 dut.core_desc.gap, dut.core_desc.gap_cause, dut.core_desc.gap_count,
                 dut.core_desc.first_tile, dut.core_desc.last_tile,
                 dut.core_desc.settings.threshold, dut.core_desc.settings.generation);
      if (dut.core_slot_free === 1'b1 && dut.core_free_ready === 1'b1)
        $display("%0.3f us: core frees slot %0d", $realtime / 1.0e6, dut.core_slot_free_index);
    end

  // Tile-buffer writes, with +tile_dump=<file>, as lines of block, tile,
  // row, word and data, written when the slot's descriptor is handed over.
  int          tile_dump = 0;
  logic [15:0] slot_words [2][int];

  always @(negedge dut.sdram_clk) begin
    if (tile_dump != 0 && dut.tb_wr_en === 1'b1)
      slot_words[dut.tb_wr_slot][{dut.tb_wr_row, dut.tb_wr_addr}] = dut.tb_wr_data;
    if (tile_dump != 0 && dut.sdram_desc_valid === 1'b1 && dut.sdram_desc_ready === 1'b1
        && !dut.sdram_desc.gap) begin
      foreach (slot_words[dut.sdram_desc.slot][key])
        $fdisplay(tile_dump, "%0d %0d %0d %0d %04h", dut.sdram_desc.block, dut.sdram_desc.tile,
                  key >> 10, key & 1023, slot_words[dut.sdram_desc.slot][key]);
      slot_words[dut.sdram_desc.slot].delete();
    end
  end

  always @(dut.link_locked)
    if (trace) $display("%0.3f us: link locked %b", $realtime / 1.0e6, dut.link_locked);

  // ==========================================================================
  // Block timing
  // ==========================================================================
  // Start of the row 0 frame and end of the row 31 frame of every block at
  // the link pins
  realtime block_start [longint];
  realtime block_end   [longint];

  // Every end of a row 31 that follows row 30 of its block, so that a block
  // number sent again after a sequence restart gets its own end, and a
  // repeated row 31 does not.
  realtime block_ends  [longint][$];
  longint  previous_frame_seq = -1;

  always @(channelizer.frame_event) begin
    if (channelizer.frame_seq % 32 == 0 && !block_start.exists(channelizer.frame_seq / 32))
      block_start[channelizer.frame_seq / 32] = $realtime;
    if (channelizer.frame_seq % 32 == 31 && !block_end.exists(channelizer.frame_seq / 32))
      block_end[channelizer.frame_seq / 32] = $realtime
                                              + real'(channelizer.frame_words) * channelizer.word_ps();
    if (channelizer.frame_seq % 32 == 31 && previous_frame_seq == channelizer.frame_seq - 1)
      block_ends[channelizer.frame_seq / 32].push_back($realtime + real'(channelizer.frame_words)
                                                                   * channelizer.word_ps());
    previous_frame_seq = channelizer.frame_seq;
  end

  // End of the last row of the latest occurrence of a block before a time
  function automatic realtime end_before(input longint block, input realtime at);
    end_before = -1.0;
    if (block_ends.exists(block))
      foreach (block_ends[block][i]) if (block_ends[block][i] < at) end_before = block_ends[block][i];
  endfunction

  realtime row0_time     [longint];
  realtime complete_time [longint];
  realtime read_time     [longint];
  realtime first_tile    [longint];
  realtime last_tile     [longint];

  // Row 0 and the end of row 31 as they leave the link FIFO. A repeated
  // row 31 keeps the time of the first.
  logic [31:0] open_seq = '0;

  always @(negedge dut.sdram_clk) begin
    if (dut.lf_valid === 1'b1 && dut.lf_ready === 1'b1) begin
      if (dut.lf_kind == 2'd0) begin
        open_seq = dut.lf_data;
        if (open_seq[4:0] == 5'd0) row0_time[longint'(open_seq >> 5)] = $realtime;
      end else if (dut.lf_kind == 2'd2 && open_seq[4:0] == 5'd31 && dut.lf_data[1:0] == 2'b11
                   && !complete_time.exists(longint'(open_seq >> 5))) begin
        complete_time[longint'(open_seq >> 5)] = $realtime;
      end
    end
    if (dut.read_start === 1'b1) begin
      read_time[longint'(dut.read_block)] = $realtime;
      if (trace) $display("%0.3f us: read start block %0d device %0d", $realtime / 1.0e6,
                          dut.read_block, dut.read_device);
    end
  end

  always @(negedge dut.core_clk)
    if (dut.core_desc_valid === 1'b1 && dut.core_desc_ready === 1'b1 && !dut.core_desc.gap) begin
      if (dut.core_desc.first_tile) first_tile[longint'(dut.core_desc.block)] = $realtime;
      if (dut.core_desc.last_tile)  last_tile[longint'(dut.core_desc.block)]  = $realtime;
    end

  // ==========================================================================
  // Settings in tap mode
  // ==========================================================================
  // The testbench stands in for the register bank on the eth side of the
  // settings transfer. It offers the committed copy after every commit and
  // after every sdram-domain reset, as the Ethernet unit does.
  settings_t reset_settings;
  settings_t shadow;
  settings_t committed;
  settings_t tap_copy;
  logic [31:0] shadow_mask    [MASK_WORDS] = '{default: '0};
  logic [31:0] committed_mask [MASK_WORDS] = '{default: '0};
  logic      tap_pending = 1'b1;
  logic      tap_sdram_reset_seen = 1'b0;
  int        tap_commits_requested = 0;
  int        tap_commits_taken     = 0;

  initial begin
    reset_settings = '{threshold: THRESHOLD_RESET, drift_min: 8'(-MAX_DRIFT),
                       drift_max: 8'(MAX_DRIFT), chan_lo: '0,
                       chan_hi: CHAN_W'(CHANNELS - 1), generation: 8'h00,
                       chain_enable: 1'b0, chain_chan_tol: CHAIN_TOL_RESET,
                       chain_drift_tol: CHAIN_TOL_RESET, mask_page: 1'b0, mask_copy: 2'd0};
    // release 1.0 carries zero tolerances in the word
    if (!FIELD_UPGRADE) begin
      reset_settings.chain_chan_tol  = '0;
      reset_settings.chain_drift_tol = '0;
    end
    shadow    = reset_settings;
    committed = reset_settings;
    tap_copy  = reset_settings;
  end

  always_ff @(posedge dut.eth_clk) begin
    tap_sdram_reset_seen <= dut.reset_state[1];
    if (dut.eth_rst) begin
      tap_pending <= 1'b1;
    end else if (tap_commits_taken != tap_commits_requested) begin
      tap_commits_taken <= tap_commits_requested;
      tap_pending       <= 1'b1;
    end else if (tap_sdram_reset_seen && !dut.reset_state[1]) begin
      tap_pending <= 1'b1;
    end else if (tap_pending && dut.eth_settings_ready) begin
      tap_pending <= 1'b0;
    end
  end

  // ==========================================================================
  // Domain resets
  // ==========================================================================
  // Every reset after the first release is logged with the parity of the
  // transfers behind each crossing of its domain. The parity is the toggle
  // of a toggle_xfer and bit 0 of a FIFO pointer, counted from the
  // crossing's last reset.
  localparam string DOMAIN [4] = '{"link", "sdram", "core", "eth"};

  int      commits = 0;

  bit      resets_armed = 1'b0;
  int      resets_begun [4] = '{0, 0, 0, 0};
  int      resets_ended [4] = '{0, 0, 0, 0};
  int      resets_requested [4] = '{0, 0, 0, 0};
  bit      odd_at_request [4];
  realtime reset_begin_time [4];
  realtime reset_end_time [4];
  int      records_before_eth_reset = 0;
  int      status_reads_in_link_reset = 0;

  // The resets read low before the first ref_clk edge, so the power-up
  // resets are waited out before the log starts.
  initial begin
    wait (dut.sdram_rst === 1'b1 && dut.core_rst === 1'b1 && dut.eth_rst === 1'b1);
    wait (dut.sdram_rst === 1'b0 && dut.core_rst === 1'b0 && dut.eth_rst === 1'b0);
    wait (dut.link_rst === 1'b1);
    wait (dut.link_rst === 1'b0);
    resets_armed = 1'b1;
  end

  function automatic string crossings(input int domain, output bit odd);
    bit link_write, link_read, settings_toggle, descriptor_toggle, slot_toggle;
    bit record_write, record_read;
    bit link_snapshot, sdram_snapshot, core_snapshot;
    link_snapshot     = domain == 3 ? dut.link_push.transfer.dst_toggle
                                    : dut.link_push.transfer.src_toggle;
    sdram_snapshot    = domain == 3 ? dut.sdram_push.transfer.dst_toggle
                                    : dut.sdram_push.transfer.src_toggle;
    core_snapshot     = domain == 3 ? dut.core_push.transfer.dst_toggle
                                    : dut.core_push.transfer.src_toggle;
    link_write        = dut.link.fifo.wr_bin[0];
    link_read         = dut.link.fifo.rd_bin[0];
    settings_toggle   = dut.settings_transfer.src_toggle;
    descriptor_toggle = dut.descriptor_transfer.src_toggle;
    slot_toggle       = dut.slot_transfer.src_toggle;
    record_write      = dut.record_fifo.wr_bin[0];
    record_read       = dut.record_fifo.rd_bin[0];
    case (domain)
      0: begin
        odd = link_write | link_snapshot;
        return $sformatf("link FIFO write %0d, link snapshot %0d", link_write, link_snapshot);
      end
      1: begin
        odd = link_read | settings_toggle | descriptor_toggle | slot_toggle | sdram_snapshot;
        return $sformatf("link FIFO read %0d, settings %0d, descriptors %0d, slot return %0d, sdram snapshot %0d",
                         link_read, settings_toggle, descriptor_toggle, slot_toggle, sdram_snapshot);
      end
      2: begin
        odd = descriptor_toggle | slot_toggle | record_write | core_snapshot;
        return $sformatf("descriptors %0d, slot return %0d, record FIFO write %0d, core snapshot %0d",
                         descriptor_toggle, slot_toggle, record_write, core_snapshot);
      end
      default: begin
        odd = settings_toggle | record_read | link_snapshot;
        return $sformatf("settings %0d, record FIFO read %0d, link snapshot %0d", settings_toggle,
                         record_read, link_snapshot);
      end
    endcase
  endfunction

  task automatic reset_begins(input int domain);
    bit    odd;
    string parity;
    parity = crossings(domain, odd);
    resets_begun[domain]++;
    reset_begin_time[domain] = $realtime;
    odd_at_request[domain] = odd;
    $display("%0.3f us: %s reset begins, transfers behind the crossings mod 2: %s",
             $realtime / 1.0e6, DOMAIN[domain], parity);

    // The eth reset restores the card's registers and restarts the packet
    // count, so the host's view follows it.
    if (domain == 3 && in_flight_expected) begin
      check(dut.closer.unsent_size != 0,
            $sformatf("%0d closing records passed on by the record closer and not reported sent at the eth reset",
                      dut.closer.unsent_size));
      in_flight_expected = 1'b0;
    end

    if (domain == 3) begin
      closer_taken.delete();
      closer_passed.delete();
      closer_holding = 1'b0;
      closer_inserted_since_reset = 0;
      phy_replies_at_access = phy.replies_dropped;
      broadcast_at_eth_reset = host.broadcast_packets;
      records_before_eth_reset = host.records.size();
      host.expect_packet_restart();
      shadow    = reset_settings;
      committed = reset_settings;
      commits   = 0;
      shadow_mask    = '{default: '0};
      committed_mask = '{default: '0};
    end
  endtask

  realtime release_time   [$];
  int      release_domain [$];

  task automatic reset_ends(input int domain);
    resets_ended[domain]++;
    reset_end_time[domain] = $realtime;
    if (domain < 3) begin
      release_time.push_back($realtime);
      release_domain.push_back(domain);
    end
    $display("%0.3f us: %s reset ends after %0.3f us", $realtime / 1.0e6, DOMAIN[domain],
             ($realtime - reset_begin_time[domain]) / 1.0e6);
    case (domain)
      0: fork link_first_access(); join_none
      1: fork sdram_first_command(0); sdram_first_command(1); join_none
      2: fork core_first_descriptor(); join_none
      default: ;
    endcase
  endtask

  always @(posedge dut.link_rst)  if (resets_armed) reset_begins(0);
  always @(posedge dut.sdram_rst) if (resets_armed) reset_begins(1);
  always @(posedge dut.core_rst)  if (resets_armed) reset_begins(2);
  always @(posedge dut.eth_rst)   if (resets_armed) reset_begins(3);
  always @(negedge dut.link_rst)  if (resets_armed && resets_begun[0] > resets_ended[0]) reset_ends(0);
  always @(negedge dut.sdram_rst) if (resets_armed && resets_begun[1] > resets_ended[1]) reset_ends(1);
  always @(negedge dut.core_rst)  if (resets_armed && resets_begun[2] > resets_ended[2]) reset_ends(2);

  // The receive front end leaves reset last, on RXC, so it marks the end of
  // the eth reset for the host.
  always @(negedge dut.ethernet.receive.rx_rst)
    if (resets_armed && resets_begun[3] > resets_ended[3]) reset_ends(3);

  // ==========================================================================
  // Ports of a domain in reset
  // ==========================================================================
  // Handshakes are sampled on the falling edge, where they are stable, and
  // count for the next rising edge. The power-up resets are included. A
  // crossing may still take a transfer in the first cycles after the far
  // domain's reset is asserted, before its reset request has passed the
  // synchronizer, so its source side is checked from the fifth cycle on.
  localparam int FAR_RESET_GRACE = 4;

  int port_transfers_in_reset [4] = '{0, 0, 0, 0};

  task automatic transfer_in_reset(input int domain, input string port);
    port_transfers_in_reset[domain]++;
    if (port_transfers_in_reset[domain] <= 4)
      $display("%0.3f us: FAIL %s takes a transfer while the %s domain is in reset",
               $realtime / 1.0e6, port, DOMAIN[domain]);
  endtask

  // own side of each port
  always @(negedge dut.link_clk)
    if (dut.link_rst === 1'b1 && dut.link.wr_valid === 1'b1 && dut.link.wr_ready === 1'b1)
      transfer_in_reset(0, "link FIFO write");

  always @(negedge dut.sdram_clk)
    if (dut.sdram_rst === 1'b1) begin
      if (dut.fifo_lf_valid === 1'b1 && dut.fifo_lf_ready === 1'b1) transfer_in_reset(1, "link FIFO read");
      if (dut.sdram_settings_valid === 1'b1) transfer_in_reset(1, "settings transfer, sdram side");
      if (dut.sdram_desc_valid === 1'b1 && dut.sdram_desc_ready === 1'b1)
        transfer_in_reset(1, "descriptor transfer, sdram side");
      if (dut.sdram_slot_free === 1'b1) transfer_in_reset(1, "slot return, sdram side");
    end

  always @(negedge dut.core_clk)
    if (dut.core_rst === 1'b1) begin
      if (dut.core_desc_valid === 1'b1 && dut.core_desc_ready === 1'b1)
        transfer_in_reset(2, "descriptor transfer, core side");
      if (dut.core_slot_free === 1'b1 && dut.core_free_ready === 1'b1)
        transfer_in_reset(2, "slot return, core side");
      if (dut.core_rec_valid === 1'b1 && dut.core_rec_ready === 1'b1)
        transfer_in_reset(2, "record FIFO write");
    end

  always @(negedge dut.eth_clk)
    if (dut.eth_rst === 1'b1) begin
      if (dut.eth_settings_valid === 1'b1 && dut.eth_settings_ready === 1'b1)
        transfer_in_reset(3, "settings transfer, eth side");
      if (dut.fifo_rec_valid === 1'b1 && dut.fifo_rec_ready === 1'b1)
        transfer_in_reset(3, "record FIFO read");
    end

  // Source side of each crossing while the destination is in reset, and in
  // the first cycles after its release, when the crossing's release
  // handshake has not finished.
  localparam int RELEASE_QUIET = 4;

  typedef struct {
    int reset_cycles;
    int free_cycles;
  } far_t;

  function automatic bit far_closed(ref far_t far, input logic far_reset);
    if (far_reset === 1'b1) begin
      far.reset_cycles++;
      far.free_cycles = 0;
    end else if (far.reset_cycles > 0) begin
      far.free_cycles++;
      if (far.free_cycles > RELEASE_QUIET) far.reset_cycles = 0;
    end
    return far.reset_cycles > FAR_RESET_GRACE;
  endfunction

  far_t link_fifo_far, settings_far, descriptor_far, slot_far, record_far;

  always @(negedge dut.link_clk)
    if (far_closed(link_fifo_far, dut.sdram_rst) && dut.link.wr_valid === 1'b1
        && dut.link.wr_ready === 1'b1)
      transfer_in_reset(1, "link FIFO write");

  always @(negedge dut.eth_clk)
    if (far_closed(settings_far, dut.sdram_rst) && dut.eth_settings_valid === 1'b1
        && dut.eth_settings_ready === 1'b1)
      transfer_in_reset(1, "settings transfer, eth side");

  always @(negedge dut.sdram_clk)
    if (far_closed(descriptor_far, dut.core_rst) && dut.sdram_desc_valid === 1'b1
        && dut.sdram_desc_ready === 1'b1)
      transfer_in_reset(2, "descriptor transfer, sdram side");

  always @(negedge dut.core_clk) begin
    if (far_closed(slot_far, dut.sdram_rst) && dut.core_slot_free === 1'b1
        && dut.core_free_ready === 1'b1)
      transfer_in_reset(1, "slot return, core side");
    if (far_closed(record_far, dut.eth_rst) && dut.core_rec_valid === 1'b1
        && dut.core_rec_ready === 1'b1)
      transfer_in_reset(3, "record FIFO write");
  end

  // ==========================================================================
  // First access at the domain's own ports after a release
  // ==========================================================================
  // Link: a link word is on the lanes in the first link_clk cycle, and the
  // receiver must lock on the first training that starts after the release.
  int link_release_words   = 0;
  int link_late_locks      = 0;
  int link_locks           = 0;
  int sdram_first_commands = 0;
  int sdram_bad_first      = 0;
  int core_first_descriptors = 0;

  task automatic link_first_access();
    longint  frames;
    realtime released;
    string   answer;
    released = $realtime;
    frames   = channelizer.frames_started;
    @(posedge dut.link_clk);
    answer = "no, clock stopped";
    if (!channelizer.stopped) begin
      link_release_words++;
      answer = "yes";
    end
    $display("%0.3f us: link word on the lanes in the first link_clk cycle after the release: %s, row %0d in progress",
             $realtime / 1.0e6, answer, channelizer.frame_seq);
    wait (dut.link_locked === 1'b1);
    $display("%0.3f us: link locked %0.3f us after the release, %0d frames started in between",
             $realtime / 1.0e6, ($realtime - released) / 1.0e6, channelizer.frames_started - frames);
    link_locks++;
    if (channelizer.frames_started - frames > 1) link_late_locks++;
  endtask

  // SDRAM: the first command on each device after the release
  function automatic string command_name(input logic cs_n, ras_n, cas_n, we_n, a10);
    if (cs_n) return "DESELECT";
    case ({ras_n, cas_n, we_n})
      3'b111: return "NOP";
      3'b011: return "ACTIVE";
      3'b101: return "READ";
      3'b100: return "WRITE";
      3'b110: return "BURST TERMINATE";
      3'b010: return a10 ? "PRECHARGE ALL" : "PRECHARGE";
      3'b001: return "REFRESH";
      default: return "MODE REGISTER SET";
    endcase
  endfunction

  // The controller issues PRECHARGE ALL in its first cycle, and the command
  // reaches the pins through three register stages.
  localparam int SDRAM_FIRST_COMMAND_CYCLES = 4;

  task automatic sdram_first_command(input int device);
    int    cycles;
    string name;
    cycles = 0;
    do begin
      if (device == 0) @(posedge sda_clk); else @(posedge sdb_clk);
      cycles++;
      name = device == 0 ? command_name(sda_cs_n, sda_ras_n, sda_cas_n, sda_we_n, sda_a[10])
                         : command_name(sdb_cs_n, sdb_ras_n, sdb_cas_n, sdb_we_n, sdb_a[10]);
    end while ((name == "NOP" || name == "DESELECT") && cycles < 100000);
    sdram_first_commands++;
    if (name != "PRECHARGE ALL" || cycles > SDRAM_FIRST_COMMAND_CYCLES) sdram_bad_first++;
    $display("%0.3f us: %s first command after the sdram release: %s, at clock %0d",
             $realtime / 1.0e6, device == 0 ? "sdram_a" : "sdram_b", name, cycles);
  endtask

  // Core: the first descriptor offered and taken after the release. One
  // that waited at the sdram side through the reset must arrive within the
  // release handshake of the crossing.
  localparam int CROSSING_RELEASE_CYCLES = 16;
  int core_late_descriptors = 0;

  task automatic core_first_descriptor();
    int    offered;
    int    cycles;
    bit    waiting;
    string origin;
    offered = -1;
    cycles  = 0;
    waiting = dut.sdram_desc_valid === 1'b1;
    do begin
      @(negedge dut.core_clk);
      cycles++;
      if (offered < 0 && dut.core_desc_valid === 1'b1) offered = cycles;
    end while (!(dut.core_desc_valid === 1'b1 && dut.core_desc_ready === 1'b1));
    core_first_descriptors++;
    if (cycles != offered || waiting && offered > CROSSING_RELEASE_CYCLES) core_late_descriptors++;
    origin = "made after the release";
    if (waiting) origin = "waiting at the sdram side through the reset";
    $display("%0.3f us: first descriptor after the core release offered at core_clk cycle %0d, taken at %0d (block %0d tile %0d gap %b), %s",
             $realtime / 1.0e6, offered, cycles, dut.core_desc.block, dut.core_desc.tile,
             dut.core_desc.gap, origin);
  endtask

  // A request for several domains waits until the snapshot toggle of each
  // has turned to 1 within the last 4 us, so that every one of the resets
  // still finds that toggle at 1.
  realtime snapshot_rise [4];

  always @(posedge dut.link_push.transfer.src_toggle)  snapshot_rise[0] = $realtime;
  always @(posedge dut.sdram_push.transfer.src_toggle) snapshot_rise[1] = $realtime;
  always @(posedge dut.core_push.transfer.src_toggle)  snapshot_rise[2] = $realtime;
  always @(posedge dut.link_push.transfer.dst_toggle)  snapshot_rise[3] = $realtime;

  function automatic bit snapshots_fresh(input logic [3:0] mask);
    bit toggle [4];
    toggle = '{dut.link_push.transfer.src_toggle, dut.sdram_push.transfer.src_toggle,
               dut.core_push.transfer.src_toggle, dut.link_push.transfer.dst_toggle};
    for (int d = 0; d < 4; d++)
      if (mask[d] && !(toggle[d] && $realtime - snapshot_rise[d] < 4.0e6)) return 1'b0;
    return 1'b1;
  endfunction

  // Sends RESET_REQUEST without waiting for its reply, so that the reply
  // cannot delay the access after the release. The access then takes the
  // reset's reply off the queue as a stale one.
  //
  // The request leaves just after a snapshot toggle of the domain turns to
  // 1. The toggle holds for about 8 us, and the reset follows the request
  // by about 0.8 us, so the reset always finds that crossing with an odd
  // count, whatever the other crossings show.
  task automatic request_reset(input logic [3:0] mask, input bit on_toggle = 1'b1);
    logic [31:0] words [$];
    logic [15:0] sequence_number;
    int          target [4];
    int          stale;
    int          last;

    if (!rgmii_mode) begin
      check(1'b0, "reset requests need the rgmii mode");
      return;
    end
    foreach (target[d]) target[d] = resets_ended[d] + 1;
    if (!on_toggle)   ;
    else if ($countones(mask) > 1)
      do @(posedge dut.eth_clk); while (!snapshots_fresh(mask));
    else if (mask[0]) @(posedge dut.link_push.transfer.src_toggle);
    else if (mask[1]) @(posedge dut.sdram_push.transfer.src_toggle);
    else if (mask[2]) @(posedge dut.core_push.transfer.src_toggle);
    else if (mask[3]) @(posedge dut.link_push.transfer.dst_toggle);
    $display("%0.3f us: host requests a reset, RESET_REQUEST %04b", $realtime / 1.0e6, mask);

    words = {32'(mask)};
    sequence_number = host.next_seq;
    host.next_seq++;
    host.requests++;
    while (host.tx_queue.size() != 0 || host.tx_busy) #(8_000);
    host.send_frame(host.udp_frame(host.request_payload(sequence_number, 8'h02, 16'h0030,
                                                        words, 1)));
    stale = host.stale_replies;

    // With several domains the card is ready when the last one is, so only
    // that release gets the access in its first RXC cycle.
    last = -1;
    for (int d = 0; d < 4; d++) begin
      realtime deadline;
      if (!mask[d]) continue;
      resets_requested[d]++;
      deadline = $realtime + 3.0e8;
      while (resets_ended[d] < target[d] && $realtime < deadline) @(posedge rgmii_rxc or negedge rgmii_rxc);
      check(resets_ended[d] >= target[d],
            $sformatf("%s reset requested by the host begins and ends within 300 us", DOMAIN[d]));
      if (resets_ended[d] < target[d]) continue;
      if (on_toggle)
        check(odd_at_request[d], $sformatf("%s reset with an odd transfer count behind a crossing",
                                           DOMAIN[d]));
      if ($countones(mask) == 1) first_access(d);
      else if (last < 0 || reset_end_time[d] >= reset_end_time[last]) last = d;
    end
    if (last >= 0) first_access(last);
    if (mask[1] && resets_ended[1] >= target[1]) settings_held_again();
    check(host.stale_replies > stale, "RESET_REQUEST write answered");
  endtask

  // After an sdram reset the eth domain sends the committed copy again, and
  // the sdram domain starts no block before it has arrived. The host polls
  // until SETTINGS_STATUS shows no transfer pending and an sdram snapshot
  // taken after the release shows the copy held. SDRAM_AGE is read ahead of
  // SDRAM_STATE, so a snapshot that arrives between the two reads can only
  // make the state newer than the age says.
  localparam realtime SETTINGS_HELD_LIMIT = 100.0e6;

  realtime settings_held_time = -1.0;

  task automatic settings_held_again();
    logic [31:0] status;
    logic [31:0] state;
    logic [31:0] age;
    realtime     released;
    bit          held;
    int          reads;

    released = reset_end_time[1];
    held     = 1'b0;
    reads    = 0;
    status   = 'x;
    state    = 'x;
    age      = 'x;
    while (!held && $realtime - released < SETTINGS_HELD_LIMIT) begin
      host.read_register(16'h0019, status);
      reads++;
      if (status[16] === 1'b0) begin
        host.read_register(16'h0057, age);
        host.read_register(16'h0050, state);
        held = state[2] === 1'b1 && real'(age[23:0]) * 1.0e6 < $realtime - released;
      end
      if (!held) #(2_000_000);
    end
    if (held) settings_held_time = $realtime;
    check(held, $sformatf("settings copy held again %0.3f us after the sdram release, %0d polls (SETTINGS_STATUS %08h, SDRAM_STATE %08h, SDRAM_AGE %0d us)",
                          ($realtime - released) / 1.0e6, reads, status, state, age));
  endtask

  // A request whose frame starts on RXD in the first RXC cycle after the
  // domain's release. After an eth reset it is the DEST_MAC write, without
  // which records go out broadcast.
  task automatic first_access(input int domain);
    realtime     released;
    realtime     started;
    logic [31:0] words [$];
    logic [7:0]  status;
    int          timeouts;

    released = $realtime;
    started  = 0.0;
    timeouts = host.timeouts;
    fork
      begin
        wait (host.tx_busy);
        started = $realtime;
      end
    join_none
    if (domain == 3) begin
      words = {32'(HOST_MAC[47:32]), HOST_MAC[31:0]};
      host.write_registers(16'h000C, words, status);
      broadcast_before_dest += host.broadcast_packets - broadcast_at_eth_reset;
      // The PHY renegotiates after the eth reset and drops the replies
      // meanwhile, so the host resends the write once per dropped reply.
      check(status == 8'd0 && host.timeouts - timeouts <= phy.replies_dropped - phy_replies_at_access,
            $sformatf("DEST_MAC written by a request starting %0.1f ns after the eth reset ended, %0d resends after %0d replies the PHY dropped",
                      (started - released) / 1.0e3, host.timeouts - timeouts,
                      phy.replies_dropped - phy_replies_at_access));
      if (FIELD_UPGRADE) begin
        upgrade_readback("after the eth reset", 1'b1);
        eth_reset_readbacks++;
      end
    end else begin
      host.read_registers(16'h0031, 2, words);
      check(words.size() == 2 && words[0][domain] == 1'b0 && host.timeouts == timeouts,
            $sformatf("RESET_STATE %04b and CLOCK_STATUS %05b read by a request starting %0.1f ns after the %s reset ended",
                      words.size() > 0 ? words[0][3:0] : 4'hx, words.size() > 1 ? words[1][4:0] : 5'hx,
                      (started - released) / 1.0e3, DOMAIN[domain]));
    end
    check(started > 0.0 && started - released <= 9000.0,
          $sformatf("%s access offered within one RXC cycle of the release", DOMAIN[domain]));
  endtask

  // Status reads, counted when their reply arrives while the link domain is
  // held in reset. Rounds go on while the forwarded clock is stopped, at
  // growing intervals, so a long stop is read from start to end. A read made
  // and answered inside a stop must return the link snapshot from held the
  // stop, with a LINK_AGE that counts from that snapshot.
  int stop_reads       = 0;
  int stop_read_errors = 0;

  task automatic read_status(input int count);
    logic [31:0] words [$];
    logic [31:0] held [$];
    logic [31:0] age;
    bit          in_stop;
    bit          same;
    realtime     since_stop;
    longint      interval_ps;
    int          round;

    round       = 0;
    interval_ps = 20_000_000;
    while (round < count || channelizer.stopped) begin
      in_stop = channelizer.stopped;
      host.read_registers(16'h0040, 5, words);
      if (dut.link_rst === 1'b1) status_reads_in_link_reset++;
      same = in_stop && channelizer.stopped;
      if (same && held.size() == 0) held = words;
      else if (same && words != held) same = 1'b0;
      if (round < 4 || !in_stop)
        $display("%0.3f us: LINK_STATE to LINK_ALIGN_LOSSES %p, link domain %s", $realtime / 1.0e6,
                 words, dut.link_rst ? "in reset" : "running");
      host.read_registers(16'h0031, 2, words);
      if (dut.link_rst === 1'b1) status_reads_in_link_reset++;
      host.read_register(16'h0047, age);
      if (dut.link_rst === 1'b1) status_reads_in_link_reset++;

      // The snapshot is pushed every 10.24 us, and the reply takes a few
      // microseconds to come back.
      if (in_stop && channelizer.stopped) begin
        since_stop = ($realtime - channelizer.stop_begin) / 1.0e6;
        stop_reads++;
        if (!same || real'(age) < since_stop - 3.0 || real'(age) > since_stop + 12.0) begin
          stop_read_errors++;
          $display("%0.3f us: FAIL status read %0.1f us into the clock stop: LINK_AGE %0d us, snapshot %s",
                   $realtime / 1.0e6, since_stop, age, same ? "unchanged" : "changed");
        end else if (round < 4 || round % 8 == 0) begin
          $display("%0.3f us: LINK_AGE %0d us, %0.1f us into the clock stop, snapshot unchanged",
                   $realtime / 1.0e6, age, since_stop);
        end
      end else begin
        $display("%0.3f us: LINK_AGE %0d us", $realtime / 1.0e6, age);
      end

      round++;
      if (round >= count && channelizer.stopped) begin
        #(interval_ps);
        if (interval_ps < 64'd100_000_000_000) interval_ps = interval_ps * 2;
      end
    end
    check(status_reads_in_link_reset > 0,
          $sformatf("%0d status reads answered while the link domain was in reset",
                    status_reads_in_link_reset));
  endtask

  // ==========================================================================
  // Host directives of the stimulus
  // ==========================================================================

  // Mask word i is named mask<i>, i from 0 to 127, and -1 is returned
  // for any other name.
  function automatic int mask_index(input string field);
    int index;
    if (field.len() < 5 || field.len() > 7 || field.substr(0, 3) != "mask") return -1;
    for (int i = 4; i < field.len(); i++) if (field[i] < "0" || field[i] > "9") return -1;
    index = field.substr(4, field.len() - 1).atoi();
    return index < MASK_WORDS ? index : -1;
  endfunction

  function automatic logic [15:0] field_address(input string field);
    if (mask_index(field) >= 0) return 16'h0200 + 16'(mask_index(field));
    case (field)
      "threshold":       return 16'h0010;
      "drift_min":       return 16'h0011;
      "drift_max":       return 16'h0012;
      "chan_lo":         return 16'h0013;
      "chan_hi":         return 16'h0014;
      "chain_enable":    return 16'h0015;
      "chain_chan_tol":  return 16'h0016;
      "chain_drift_tol": return 16'h0017;
      default:           return 16'hFFFF;
    endcase
  endfunction

  task automatic shadow_write(input string field, input longint value);
    if (mask_index(field) >= 0) begin
      shadow_mask[mask_index(field)] = 32'(value);
      if (!rgmii_mode) check(1'b0, "mask writes need the rgmii mode, the tap mode writes no mask page");
      return;
    end
    case (field)
      "threshold":       shadow.threshold       = SUM_W'(value);
      "drift_min":       shadow.drift_min       = 8'(value);
      "drift_max":       shadow.drift_max       = 8'(value);
      "chan_lo":         shadow.chan_lo         = CHAN_W'(value);
      "chan_hi":         shadow.chan_hi         = CHAN_W'(value);
      "chain_enable":    shadow.chain_enable    = 1'(value);
      "chain_chan_tol":  shadow.chain_chan_tol  = 4'(value);
      "chain_drift_tol": shadow.chain_drift_tol = 4'(value);
      default:           check(1'b0, $sformatf("stimulus names setting %s", field));
    endcase
  endtask

  // ==========================================================================
  // Mask and chaining registers
  // ==========================================================================
  // The committed chaining settings and both mask windows are read back
  // after every commit and after every eth reset. A commit copies the mask
  // into its page before the reply, so the readback that follows the reply
  // must already show it.
  int mask_readbacks      = 0;
  int eth_reset_readbacks = 0;

  task automatic mask_window(input logic [15:0] base, input logic [31:0] mask [MASK_WORDS],
                             output int wrong, output int first_wrong, output logic [31:0] read_value);
    logic [31:0] words [$];
    wrong       = 0;
    first_wrong = -1;
    read_value  = 'x;
    for (int half = 0; half < 2; half++) begin
      host.read_registers(base + 16'(64 * half), 64, words);
      for (int i = 0; i < 64; i++)
        if (i >= words.size() || words[i] !== mask[64 * half + i]) begin
          wrong++;
          if (first_wrong < 0) begin
            first_wrong = 64 * half + i;
            read_value  = i < words.size() ? words[i] : 'x;
          end
        end
    end
  endtask

  task automatic upgrade_readback(input string when, input bit shadow_too);
    logic [31:0] words [$];
    int          wrong;
    int          first;
    logic [31:0] value;

    host.read_registers(16'h0025, 3, words);
    check(words.size() == 3 && words[0] === 32'(committed.chain_enable)
          && words[1] === 32'(committed.chain_chan_tol) && words[2] === 32'(committed.chain_drift_tol),
          $sformatf("C_CHAIN_ENABLE, C_CHAIN_CHAN_TOL and C_CHAIN_DRIFT_TOL %p %s, %0d %0d %0d committed",
                    words, when, committed.chain_enable, committed.chain_chan_tol,
                    committed.chain_drift_tol));

    mask_window(16'h0280, committed_mask, wrong, first, value);
    check(wrong == 0, $sformatf("C_MASK %s: %0d of 128 words differ from the committed mask (word %0d reads %08h, %08h committed)",
                                when, wrong, first, value, first < 0 ? 32'h0 : committed_mask[first < 0 ? 0 : first]));
    if (shadow_too) begin
      mask_window(16'h0200, shadow_mask, wrong, first, value);
      check(wrong == 0, $sformatf("MASK %s: %0d of 128 words differ from the shadow mask (word %0d reads %08h, %08h written)",
                                  when, wrong, first, value, shadow_mask[first < 0 ? 0 : first]));
    end
    mask_readbacks++;
  endtask

  task automatic tap_commit();
    @(negedge dut.eth_clk);
    shadow.generation = shadow.generation + 8'd1;
    committed = shadow;
    tap_copy = shadow;
    tap_commits_requested++;
  endtask

  task automatic run_directive(input string line);
    string  field;
    longint value;
    if (line[0] == "C") begin
      void'($sscanf(line, "C %s %d", field, value));
      if (field == "reset_request") begin
        request_reset(4'(value));
        return;
      end
      if (field == "reset_now") begin
        request_reset(4'(value), 1'b0);
        return;
      end
      if (field == "reset_in_flight") begin
        in_flight_expected = 1'b1;
        request_reset(4'(value), 1'b0);
        return;
      end
      if (field == "phy_link_down") begin
        fork phy.link_drop(value * 1_000_000); join_none
        return;
      end
      if (field == "pll_unlock" || field == "rxc_stop") begin
        led_event(field, value);
        return;
      end
      if (field.substr(0, 3) == "phy_") return;
      if (field == "read_status") begin
        read_status(int'(value));
        return;
      end
      shadow_write(field, value);
      if (rgmii_mode) begin
        if (field_address(field) == 16'hFFFF) return;
        host.write_register(field_address(field), 32'(value));
      end
    end else begin
      commits++;
      if (rgmii_mode) begin
        shadow.generation = shadow.generation + 8'd1;
        committed = shadow;
        committed_mask = shadow_mask;
        host.commit();
        if (FIELD_UPGRADE) upgrade_readback($sformatf("after commit %0d", commits), 1'b0);
      end else begin
        tap_commit();
      end
    end
  endtask

  // ==========================================================================
  // RGMII bring-up and register checks
  // ==========================================================================
  localparam logic [31:0] card_id = FIELD_UPGRADE ? 32'h0DED_0002 : 32'h0DED_0001;

  task automatic rgmii_bring_up();
    logic [31:0] value;
    logic [31:0] words [$];
    logic [7:0]  op, status, done;

    host.resolve();
    check(host.arp_replies > 0, "ARP reply from the card");
    host.timeouts = 0;

    // records to the host's own MAC from here on
    words = {32'(HOST_MAC[47:32]), HOST_MAC[31:0]};
    host.write_registers(16'h000C, words, status);
    check(status == 8'd0, "record destination MAC written");

    // a write resent after a lost reply is answered, not executed again
    host.repeat_last(op, status, done, words);
    check(op == 8'hC2 && status == 8'd0 && done == 8'd2,
          $sformatf("repeated write answered with op c2 (op %02h status %0d done %0d)",
                    op, status, done));

    host.read_register(16'h0000, value);
    check(value == card_id, $sformatf("ID register %08h, %08h expected", value, card_id));
    host.repeat_last(op, status, done, words);
    check(op == 8'h81 && status == 8'd0 && done == 8'd1 &&
          words.size() == 1 && words[0] == card_id,
          $sformatf("repeated read executed again (op %02h)", op));

    host.read_register(16'h0001, value);
    check(value == 32'(CHANNELS), $sformatf("CHANNELS register %0d", value));
  endtask

  task automatic rgmii_final_checks();
    logic [31:0] value;
    host.read_register(16'h0019, value);
    check(value[7:0] == 8'(commits), $sformatf("SETTINGS_STATUS generation %0d after %0d commits",
                                                value[7:0], commits));
    host.read_register(16'h0020, value);
    check(value[SUM_W-1:0] == committed.threshold,
          $sformatf("C_THRESHOLD %0d, %0d committed", value, committed.threshold));
    host.read_register(16'h0076, value);
    check(value == 32'(host.records.size() - records_before_eth_reset),
          $sformatf("ETH_RECORDS_SENT %0d, %0d records received since the last eth reset",
                    value, host.records.size() - records_before_eth_reset));
    host.read_register(16'h0075, value);
    check(value == 32'(host.expected_packet_seq),
          $sformatf("ETH_PACKET_SEQ %0d, %0d packets received", value, host.expected_packet_seq));
    host.read_register(16'h0073, value);
    check(value == 32'd0, $sformatf("ETH_RX_ERRORS %0d", value));
    if (FIELD_UPGRADE) begin
      upgrade_readback("at the end", 1'b1);
      if (resets_begun[3] > 0)
        check(eth_reset_readbacks > 0,
              $sformatf("mask registers read back after %0d of %0d eth resets", eth_reset_readbacks,
                        resets_begun[3]));
    end
  endtask

  // ==========================================================================
  // Expected records
  // ==========================================================================
  // Items are single records or alternative groups. Each alternative of a
  // group is a run of records with the generation it was made with.
  logic [127:0] expected_records [$];
  int item_alt   [$];     // -1 for a single record, else first alternative
  int item_first [$];
  int item_alts  [$];
  int alt_generation [$];
  int alt_first [$];
  int alt_count [$];
  int item_void  [$];     // record count of a void group, else -1
  bit item_cut   [$];     // void group of a block whose records an eth reset dropped
  bit item_lost  [$];     // void group of a block whose records the Ethernet unit discarded
  logic [127:0] lost_records [$];
  int lost_expected = 0;  // records of lost groups not received
  int lost_groups   = 0;
  int expected_terminals = 0;
  logic [127:0] final_record;
  bit           final_known = 1'b0;

  function automatic bit terminal(input logic [127:0] record);
    return record[127:120] == REC_GAP || record[127:120] == REC_BLOCK;
  endfunction

  task automatic load_expected(input string path, output bit good);
    int          handle;
    string       line;
    logic [127:0] record;
    int          generation;
    bit          in_group;
    bit          in_void;
    int          group_terminals;
    int          block;

    good     = 1'b1;
    in_group = 1'b0;
    in_void  = 1'b0;
    handle   = $fopen(path, "r");
    if (handle == 0) begin
      good = 1'b0;
      $display("FAIL cannot open %s", path);
      return;
    end
    while ($fgets(line, handle) != 0) begin
      if (!in_group && block_limit > 0 && expected_terminals >= block_limit) break;
      if (line.len() > 0 && line[line.len() - 1] == "\n") line = line.substr(0, line.len() - 2);
      if (line.len() == 0 || line[0] == "#") continue;
      if ($sscanf(line, "void %d", block) == 1 || $sscanf(line, "cut %d", block) == 1
          || $sscanf(line, "lost %d", block) == 1) begin
        if (in_group || in_void) good = 1'b0;
        in_void = 1'b1;
        item_alt.push_back(-1);
        item_first.push_back(expected_records.size());
        item_alts.push_back(0);
        item_void.push_back(0);
        item_cut.push_back(line.substr(0, 2) == "cut");
        item_lost.push_back(line.substr(0, 3) == "lost");
        if (line.substr(0, 3) == "lost") lost_groups++;
      end else if (line == "either" || line == "or" || $sscanf(line, "alt %d", generation) == 1) begin
        // Alternatives of an either group are told apart by their first
        // record and carry generation -1.
        if (line == "either" || line == "or") generation = -1;
        if (line == "or" && !in_group) good = 1'b0;
        if (!in_group) begin
          item_alt.push_back(alt_generation.size());
          item_first.push_back(-1);
          item_alts.push_back(0);
          item_void.push_back(-1);
          item_cut.push_back(1'b0);
          item_lost.push_back(1'b0);
          group_terminals = 0;
        end
        in_group = 1'b1;
        alt_generation.push_back(generation);
        alt_first.push_back(expected_records.size());
        alt_count.push_back(0);
        item_alts[item_alts.size() - 1]++;
      end else if (line == "end" && in_void) begin
        in_void = 1'b0;
      end else if (line == "end") begin
        if (!in_group) good = 1'b0;
        in_group = 1'b0;
        expected_terminals += group_terminals;
      end else if (line.len() == 32 && $sscanf(line, "%h", record) == 1) begin
        expected_records.push_back(record);
        if (in_void) begin
          item_void[item_void.size() - 1]++;
          if (item_lost[item_lost.size() - 1]) lost_records.push_back(record);
        end else if (in_group) begin
          alt_count[alt_count.size() - 1]++;
          if (alt_count.size() - 1 == item_alt[item_alt.size() - 1] && terminal(record))
            group_terminals++;
        end else begin
          item_alt.push_back(-1);
          item_first.push_back(expected_records.size() - 1);
          item_alts.push_back(0);
          item_void.push_back(-1);
          item_cut.push_back(1'b0);
          item_lost.push_back(1'b0);
          if (terminal(record)) expected_terminals++;
        end
      end else begin
        $display("FAIL unreadable line in %s: %s", path, line);
        good = 1'b0;
      end
    end
    $fclose(handle);
    if (in_group || in_void) good = 1'b0;

    // The drain also waits for the last record when it is a single one,
    // because alternatives can differ in their number of gap records.
    final_known = item_alt.size() > 0 && item_alt[item_alt.size() - 1] < 0
                  && item_void[item_void.size() - 1] < 0;
    if (final_known) final_record = expected_records[item_first[item_first.size() - 1]];
  endtask

  function automatic string describe(input logic [127:0] record);
    case (record[127:120])
      REC_HIT:   return $sformatf("hit block %0d c0 %0d D %0d power %0d mu %0d gen %0d",
                                  record[95:64], record[63:32], $signed(record[119:112]),
                                  record[111:96], record[31:16], record[15:8]);
      REC_GAP:   return $sformatf("gap block %0d count %0d cause %0d",
                                  record[95:64], record[63:32], record[119:112]);
      REC_BLOCK: return $sformatf("block record %0d hits %0d gen %0d overflow %0d",
                                  record[95:64], record[63:32], record[15:8], record[112]);
      REC_CHAIN: return $sformatf("chain first block %0d first c0 %0d, predecessor c0 %0d D %0d",
                                  record[95:64], record[31:0], record[63:32], $signed(record[119:112]));
      default:   return "unknown type";
    endcase
  endfunction

  function automatic bit received(input logic [127:0] records [$], input logic [127:0] record);
    foreach (records[i]) if (records[i] === record) return 1'b1;
    return 1'b0;
  endfunction

  function automatic int count_terminals(input logic [127:0] records [$]);
    int count = 0;
    foreach (records[i]) if (terminal(records[i])) count++;
    return count;
  endfunction

  // Walks the expected items over the received records and reports the
  // first difference.
  task automatic compare(input logic [127:0] got [$], input string source, output bit good);
    int    position;
    int    chosen;
    string where;

    good     = 1'b1;
    position = 0;
    for (int item = 0; item < item_alt.size() && good; item++) begin
      int first, count;
      // A void group is the hit list of a block cut by a reset. Any prefix
      // of it may have left before the block's gap record.
      if (item_void[item] >= 0) begin
        int sent = 0;
        while (sent < item_void[item] && position < got.size()
               && got[position] === expected_records[item_first[item] + sent]) begin
          sent++;
          position++;
        end
        // Lost group
        // The records of a block that the Ethernet unit discarded. Any
        // prefix of them may have been sent before the loss, but never the
        // block record, because a gap record covers the block.
        if (item_lost[item]) begin
          $display("NOTE %0d of %0d records of a lost block sent before the loss", sent,
                   item_void[item]);
          lost_expected += item_void[item] - sent;
          if (sent == item_void[item]) begin
            $display("MISMATCH %s record %0d, block record of a lost block received", source,
                     position - 1);
            good = 1'b0;
          end
          continue;
        end
        if (!item_cut[item]) begin
          $display("NOTE %0d of %0d hits of a cut block sent before its gap record", sent,
                   item_void[item]);
          continue;
        end

        // Cut group
        // An eth reset drops one run of the hits, those between the record
        // FIFO and the wire, and every hit after the run arrives.
        begin
          int resumed = sent;
          int dropped;
          while (resumed < item_void[item] && !(position < got.size()
                 && got[position] === expected_records[item_first[item] + resumed]))
            resumed++;
          dropped = resumed - sent;
          for (int k = resumed; k < item_void[item] && good; k++) begin
            if (position >= got.size() || got[position] !== expected_records[item_first[item] + k]) begin
              $display("MISMATCH %s record %0d, hit %0d of a cut block missing after the dropped run",
                       source, position, k);
              $display("  expected %032h (%s)", expected_records[item_first[item] + k],
                       describe(expected_records[item_first[item] + k]));
              good = 1'b0;
            end
            position++;
          end
          $display("NOTE %0d of %0d hits of a cut block sent before the eth reset, %0d dropped, %0d after it",
                   sent, item_void[item], dropped, item_void[item] - resumed);
          if (source == "rgmii" && dropped == 0) begin
            $display("MISMATCH %s no hit of the cut block was dropped, so the case missed its window",
                     source);
            good = 1'b0;
          end
        end
        continue;
      end
      if (item_alt[item] < 0) begin
        first = item_first[item];
        count = 1;
      end else begin
        chosen = -1;
        if (position < got.size())
          for (int a = item_alt[item]; a < item_alt[item] + item_alts[item]; a++)
            if (alt_generation[a] < 0 ? got[position] === expected_records[alt_first[a]]
                                      : alt_generation[a] == int'(got[position][15:8]))
              chosen = a;
        if (position >= got.size()) begin
          first = alt_first[item_alt[item]];
          count = 1;
        end else if (chosen < 0) begin
          $display("MISMATCH %s record %0d fits no alternative, got %032h (%s)",
                   source, position, got[position], describe(got[position]));
          good = 1'b0;
          break;
        end else begin
          first = alt_first[chosen];
          count = alt_count[chosen];
          if (alt_generation[chosen] < 0)
            $display("NOTE record %0d starts alternative %0d", position, chosen - item_alt[item] + 1);
          else
            $display("NOTE block of record %0d ran with generation %0d", position, alt_generation[chosen]);
        end
      end
      for (int k = 0; k < count && good; k++) begin
        if (position >= got.size()) begin
          $display("MISMATCH %s record %0d missing, expected %032h (%s)", source, position,
                   expected_records[first + k], describe(expected_records[first + k]));
          good = 1'b0;
        end else if (got[position] !== expected_records[first + k]) begin
          $display("MISMATCH %s record %0d", source, position);
          $display("  expected %032h (%s)", expected_records[first + k],
                   describe(expected_records[first + k]));
          $display("  got      %032h (%s)", got[position], describe(got[position]));
          good = 1'b0;
        end
        position++;
      end
    end
    if (good && position < got.size()) begin
      $display("MISMATCH %s record %0d extra, got %032h (%s)", source, position,
               got[position], describe(got[position]));
      good = 1'b0;
    end
    $display("%s: %0d records received, %0d compared", source, got.size(), position);
    if (!good)
      foreach (got[i]) $display("  %s record %0d: %032h (%s)", source, i, got[i], describe(got[i]));
  endtask

  // ==========================================================================
  // Recovery after a reset
  // ==========================================================================
  // The first block whose row 0 arrives after a release must leave its last
  // record within 2T plus its own search time of the release. The search
  // time is counted from the end of the block's last row at the pins, as
  // for the search limit, because the read start follows the last row by a
  // few microseconds of receive latency. T is the block period of the
  // stream, 32 frames of the longest length, each followed by the model's
  // 16 idle words.
  localparam int FRAME_GAP = 16;

  task automatic check_recovery(input logic [127:0] got [$], input realtime times [$]);
    real period_us;
    period_us = 32.0 * real'(channelizer.frame_words + FRAME_GAP) * channelizer.word_ps() / 1.0e6;
    foreach (release_time[i]) begin
      longint  first;
      longint  boundary;
      int      index;
      real     elapsed_us;
      real     search_us;

      first = -1;
      index = -1;
      foreach (got[k]) begin
        longint block;
        block = longint'(got[k][95:64]);
        if (got[k][127:120] == REC_BLOCK && row0_time.exists(block)
            && row0_time[block] > release_time[i] && (first < 0 || block < first)) begin
          first = block;
          index = k;
        end
      end

      boundary = -1;
      foreach (block_start[b]) if (block_start[b] <= release_time[i]) boundary = b;
      // A release with no block searched after it fails only when a whole
      // block arrived after it.
      if (index < 0) begin
        longint whole;
        whole = -1;
        foreach (block_start[b])
          if (whole < 0 && block_start[b] > release_time[i] && block_end.exists(b)) whole = b;
        if (whole >= 0)
          check(1'b0, $sformatf("%s release at %0.3f us: block %0d arrived whole after it, and no block after the release was searched in full",
                                DOMAIN[release_domain[i]], release_time[i] / 1.0e6, whole));
        else
          $display("NOTE no block arrived whole after the %s release at %0.3f us",
                   DOMAIN[release_domain[i]], release_time[i] / 1.0e6);
        continue;
      end

      elapsed_us = (times[index] - release_time[i]) / 1.0e6;
      search_us  = block_end.exists(first) ? (times[index] - block_end[first]) / 1.0e6 : 0.0;
      check(block_end.exists(first) && elapsed_us <= 2.0 * period_us + search_us,
            $sformatf("%s release at %0.3f us, %0.3f us after the row 0 frame of block %0d: block %0d is the first searched in full, its last record %0.3f us (%0.3f T) after the release, bound 2T + search = %0.3f us (T = %0.3f us, search from the last row %0.3f us, from the read start %0.3f us)",
                      DOMAIN[release_domain[i]], release_time[i] / 1.0e6,
                      boundary < 0 ? -1.0 : (release_time[i] - block_start[boundary]) / 1.0e6,
                      boundary, first, elapsed_us, elapsed_us / period_us,
                      2.0 * period_us + search_us, period_us, search_us,
                      read_time.exists(first) ? (times[index] - read_time[first]) / 1.0e6 : -1.0));
    end
  endtask

  // ==========================================================================
  // Timing report
  // ==========================================================================
  task automatic report_times(input logic [127:0] got [$], input realtime times [$]);
    $display("block  row 0 to block record  last row to block record  search (read start to block record)  first to last tile");
    foreach (got[i]) begin
      if (got[i][127:120] == REC_BLOCK) begin
        longint  block;
        realtime at;
        block = longint'(got[i][95:64]);
        at    = times[i];
        $display("%5d  %15.3f us  %21.3f us  %29.3f us  %17.3f us", block,
                 row0_time.exists(block)     ? (at - row0_time[block]) / 1.0e6     : -1.0,
                 complete_time.exists(block) ? (at - complete_time[block]) / 1.0e6 : -1.0,
                 read_time.exists(block)     ? (at - read_time[block]) / 1.0e6     : -1.0,
                 first_tile.exists(block) && last_tile.exists(block)
                   ? (last_tile[block] - first_tile[block]) / 1.0e6 : -1.0);
      end
    end
  endtask

  // Every block's records must leave within one block period of its last
  // row at the pins. The stream's own period is shorter than the specified
  // T = 83.879 ms at full size, because the link model sends rows back to
  // back, and it is the one that holds here.
  localparam real SPECIFIED_T_US = 83879.0;

  task automatic check_search_times(input logic [127:0] got [$], input realtime times [$]);
    real    period_us;
    real    longest_us;
    longint longest_block;
    int     blocks;
    period_us     = 32.0 * real'(channelizer.frame_words + FRAME_GAP) * channelizer.word_ps() / 1.0e6;
    longest_us    = 0.0;
    longest_block = -1;
    blocks        = 0;
    foreach (got[i]) begin
      longint  block;
      realtime last_row;
      block    = longint'(got[i][95:64]);
      last_row = end_before(block, times[i]);
      if (got[i][127:120] == REC_BLOCK && last_row >= 0.0) begin
        blocks++;
        if ((times[i] - last_row) / 1.0e6 > longest_us) begin
          longest_us    = (times[i] - last_row) / 1.0e6;
          longest_block = block;
        end
      end
    end
    if (blocks > 0)
      check(longest_us <= period_us && longest_us <= SPECIFIED_T_US,
            $sformatf("search times of %0d blocks from the last row at the pins to the block record, longest %0.3f us (block %0d), stream block period %0.3f us, T = %0.3f us",
                      blocks, longest_us, longest_block, period_us, SPECIFIED_T_US));
  endtask

  // ==========================================================================
  // PHY and record path
  // ==========================================================================
  // The case's PHY settings are stimulus lines C phy_<name> <value>, read
  // before the stream starts. Only the link drop is timed by the stream.
  bit record_path_checks = 1'b0;
  bit led_checks         = 1'b0;

  task automatic phy_settings(input string path);
    int     handle;
    string  line;
    string  name;
    longint value;
    handle = $fopen(path, "r");
    if (handle != 0) begin
      while ($fgets(line, handle) != 0)
        if ($sscanf(line, "C phy_%s %d", name, value) == 2)
          case (name)
            "closer_gap":     closer_gap_block   = value;
            "renegotiate_us": phy.renegotiate_ps = value * 1_000_000;
            "inband":         phy.inband_status  = value != 0;
            "mdio":           phy.mdio_answers   = value != 0;
            "record_path":    record_path_checks = value != 0;
            "leds":           led_checks         = value != 0;
            default: ;
          endcase
      $fclose(handle);
    end
    $display("PHY renegotiation %0.1f us, in-band status %0d, MDIO answered %0d, record path checks %0d, LED checks %0d",
             real'(phy.renegotiate_ps) / 1.0e6, phy.inband_status, phy.mdio_answers,
             record_path_checks, led_checks);
  endtask

  // A case that must have one block covered by the record closer alone,
  // from the first block number, names the block with C phy_closer_gap. A
  // gap record of the same content from the sdram domain or the core, or
  // one that the closer issues after taking a record of the block, passes
  // the comparison with the model as well.
  function automatic bit names_block(input logic [127:0] record, input longint block);
    longint first;
    first = longint'(record[95:64]);
    if (record[127:120] == REC_GAP) return first <= block && block < first + longint'(record[63:32]);
    return first == block;
  endfunction

  task automatic closer_gap_check();
    int covering;
    int taken;
    covering = 0;
    taken    = 0;
    foreach (closer_issued[i])
      if (closer_issued[i][127:120] == REC_GAP && names_block(closer_issued[i], closer_gap_block))
        covering++;
    foreach (closer_took[i]) if (names_block(closer_took[i], closer_gap_block)) taken++;
    check(covering == 1 && taken == 0,
          $sformatf("block %0d covered by %0d gap records that the record closer issued itself, of %0d it issued, after taking %0d records of the block, 1 and 0 expected",
                    closer_gap_block, covering, closer_issued.size(), taken));
  endtask

  // The reset of the record closer must assert on an eth_clk edge after the
  // eth reset request, so that no state kept over the reset samples an
  // input while the reset asserts.
  realtime eth_clk_rise = -1.0;
  realtime eth_request_rise = -1.0;
  int      closer_resets = 0;
  int      closer_resets_unaligned = 0;

  always @(posedge dut.eth_clk) eth_clk_rise = $realtime;
  always @(posedge dut.eth_reset_request) eth_request_rise = $realtime;

  always @(posedge dut.closer.rst) if (resets_armed) begin
    closer_resets++;
    if (eth_clk_rise != $realtime || eth_request_rise < 0.0 || eth_request_rise >= $realtime) begin
      closer_resets_unaligned++;
      $display("%0.3f us: record closer reset asserts %0.3f ns after the eth reset request, %s an eth_clk edge",
               $realtime / 1.0e6, ($realtime - eth_request_rise) / 1.0e3,
               eth_clk_rise == $realtime ? "on" : "off");
    end
  end

  function automatic bit covers_lost(input logic [127:0] record);
    if (record[127:120] != REC_GAP) return 1'b0;
    for (longint b = record[95:64]; b < longint'(record[95:64]) + longint'(record[63:32]); b++) begin
      bit found;
      found = 1'b0;
      foreach (lost_records[i]) if (longint'(lost_records[i][95:64]) == b) found = 1'b1;
      if (!found) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Every FIFO record from index first up to the next copy of record was
  // taken by the closer.
  function automatic bit taken_before(input int first, input logic [127:0] record);
    for (int k = first; k < tap_records.size() && tap_records[k] !== record; k++)
      if (count_of(closer_took, tap_records[k]) == 0) return 1'b0;
    return 1'b1;
  endfunction

  function automatic logic [31:0] count_of(input logic [127:0] records [$], input logic [127:0] record);
    count_of = 0;
    foreach (records[i]) if (records[i] === record) count_of++;
  endfunction

  // Counters against the records taken, issued and received since the last
  // eth reset, and against the records the model lists as lost.
  task automatic record_path_final_checks();
    logic [31:0]  sent, taken, discarded, frames, gaps, link;
    int           received;
    int           dropped;
    int           unlisted;
    int           aborts;

    // Records the closer dropped must belong to lost blocks, a gap record
    // of the core over lost blocks included.
    received = host.records.size() - records_before_eth_reset;
    dropped  = 0;
    unlisted = 0;
    foreach (closer_taken[i])
      if (!closer_passed[i]) begin
        dropped++;
        if (count_of(lost_records, closer_taken[i]) == 0 && !covers_lost(closer_taken[i])) unlisted++;
      end
    aborts = 0;
    foreach (host.records[i])
      if (host.records[i][127:120] == REC_GAP && host.records[i][119:112] == GAP_ABORT) aborts++;

    host.read_register(16'h0076, sent);
    host.read_register(16'h007B, taken);
    host.read_register(16'h007C, discarded);
    host.read_register(16'h007D, frames);
    host.read_register(16'h007E, gaps);
    host.read_register(16'h0079, link);
    $display("ETH_RECORDS_SENT %0d, ETH_RECORDS_TAKEN %0d, ETH_RECORDS_DISCARDED %0d, ETH_FRAMES_DISCARDED %0d, ETH_CLOSER_GAPS %0d, ETH_LINK %04b",
             sent, taken, discarded, frames, gaps, link[3:0]);

    check(taken == 32'(closer_taken.size()),
          $sformatf("ETH_RECORDS_TAKEN %0d, %0d records taken by the record closer since the last eth reset",
                    taken, closer_taken.size()));
    check(gaps == 32'(closer_inserted_since_reset),
          $sformatf("ETH_CLOSER_GAPS %0d, %0d gap records issued by the record closer since the last eth reset",
                    gaps, closer_inserted_since_reset));
    check(sent == taken + gaps - discarded,
          $sformatf("ETH_RECORDS_SENT %0d = ETH_RECORDS_TAKEN %0d + ETH_CLOSER_GAPS %0d - ETH_RECORDS_DISCARDED %0d",
                    sent, taken, gaps, discarded));
    check(discarded == 32'(closer_taken.size() - (received - closer_inserted_since_reset)),
          $sformatf("ETH_RECORDS_DISCARDED %0d, %0d records taken since the last eth reset, %0d of them received",
                    discarded, closer_taken.size(), received - closer_inserted_since_reset));
    check(unlisted == 0, $sformatf("%0d records dropped by the record closer, %0d of them not of a lost block",
                                   dropped, unlisted));
    if (resets_begun[3] == 0)
      check(discarded == 32'(lost_expected),
            $sformatf("ETH_RECORDS_DISCARDED %0d, %0d records of lost blocks not received", discarded,
                      lost_expected));
    if (lost_groups > 0 && resets_begun[3] == 0)
      check(frames > 0, $sformatf("ETH_FRAMES_DISCARDED %0d after a link drop that lost records", frames));
    check(link[0] == 1'b1 && link[3] == 1'b0 && link[1] == phy.inband_status
          && link[2] == phy.mdio_answers,
          $sformatf("ETH_LINK %04b, link up, records not lost, in-band status %0d, MDIO link bit %0d",
                    link[3:0], phy.inband_status, phy.mdio_answers));
    check(aborts == 0, $sformatf("%0d gap records of cause 5, no search aborted", aborts));
  endtask

  // ==========================================================================
  // Status lights
  // ==========================================================================
  // Each LED is held against its reference level at every falling ref_clk
  // edge. A time in which the two differ counts once it lasts longer than
  // the LED's tolerance, which covers the synchronizers into the ref
  // domain, the 512 ns from a frame's end to its report for led[1], and a
  // host frame on RXD that delays the in-band status for led[2]. The
  // tolerance of led[3] stays below the 1.28 us of a host reset request.
  localparam string   LED_NAME [4]    = '{"link locked", "block record sent", "Ethernet link up",
                                          "reset or PLL unlocked"};
  localparam realtime LED_TOLERANCE [4] = '{1.0e6, 2.0e6, 2.0e6, 1.0e6};

  realtime led_hold_ps;
  bit      led_reference [4]       = '{default: 1'b0};
  realtime led_differs_from [4]    = '{default: -1.0};
  bit      led_counted [4]         = '{default: 1'b0};
  int      led_differences [4]     = '{default: 0};
  int      led_reference_rises [4] = '{default: 0};
  int      led_reference_falls [4] = '{default: 0};
  int      led_rises [4]           = '{default: 0};
  int      led_falls [4]           = '{default: 0};
  logic    led_last [4];
  realtime last_block_frame  = -1.0;
  int      block_frames_seen = 0;
  int      records_scanned   = 0;

  initial led_hold_ps = real'(LED_HOLD_CYCLES) * 40_000.0;

  function automatic bit led_level(input int index);
    case (index)
      0: return dut.link_locked === 1'b1;
      1: return last_block_frame >= 0.0 && $realtime - last_block_frame < led_hold_ps;
      2: return phy.inband_status && phy.link_up && !phy.rxc_stopped && dut.eth_rst !== 1'b1;
      default:
        return dut.link_reset_request !== 1'b0 || dut.sdram_reset_request !== 1'b0
               || dut.core_reset_request !== 1'b0 || dut.eth_reset_request !== 1'b0
               || dut.link_rst !== 1'b0 || dut.sdram_rst !== 1'b0 || dut.core_rst !== 1'b0
               || dut.eth_rst !== 1'b0 || dut.sdram_locked !== 1'b1
               || dut.core_locked !== 1'b1 || dut.eth_locked !== 1'b1;
    endcase
  endfunction

  always @(negedge ref_clk) begin
    // block records at the host, by the end of their frame
    while (records_scanned < host.records.size()) begin
      if (host.records[records_scanned][127:120] == REC_BLOCK) begin
        last_block_frame = host.record_time[records_scanned];
        block_frames_seen++;
      end
      records_scanned++;
    end

    for (int i = 0; i < 4; i++) begin
      bit level;
      level = led_level(i);
      if (level != led_reference[i]) begin
        if (level) led_reference_rises[i]++; else led_reference_falls[i]++;
        led_reference[i] = level;
      end
      if (led_last[i] === 1'b0 && led[i] === 1'b1) led_rises[i]++;
      if (led_last[i] === 1'b1 && led[i] === 1'b0) led_falls[i]++;
      led_last[i] = led[i];

      if (led[i] === led_reference[i]) begin
        led_differs_from[i] = -1.0;
        led_counted[i]      = 1'b0;
      end else begin
        if (led_differs_from[i] < 0.0) led_differs_from[i] = $realtime;
        if (!led_counted[i] && $realtime - led_differs_from[i] > LED_TOLERANCE[i]) begin
          led_counted[i] = 1'b1;
          led_differences[i]++;
          if (led_checks && led_differences[i] <= 4)
            $display("%0.3f us: FAIL led[%0d] (%s) is %b and has differed from its reference since %0.3f us",
                     $realtime / 1.0e6, i, LED_NAME[i], led[i], led_differs_from[i] / 1.0e6);
        end
      end
    end
  end

  // LINK_STATE bit 0 read by the host against led[0]
  task automatic link_state_led(input string phase);
    logic [31:0] state;
    host.read_register(16'h0040, state);
    check(state[0] === led[0] && state[0] === dut.link_locked,
          $sformatf("led[0] %b and LINK_STATE bit 0 %b %s", led[0], state[0], phase));
  endtask

  // The LED case runs until led[1] has had the time to fall after the last
  // block record.
  task automatic led_hold_wait();
    if (last_block_frame < 0.0) return;
    while ($realtime < last_block_frame + led_hold_ps + 2.0 * LED_TOLERANCE[1]) #(1_000_000);
  endtask

  task automatic led_final_checks();
    int least_rises [4] = '{1, 1, 2, 1};
    int least_falls [4] = '{0, 1, 1, 2};

    if (!rgmii_mode) begin
      check(1'b0, "LED checks need the rgmii mode");
      return;
    end
    link_state_led("after the last block");
    for (int i = 0; i < 4; i++) begin
      check(led_differences[i] == 0,
            $sformatf("led[%0d] (%s) follows its reference within %0.1f us, %0d differences, led rose %0d and fell %0d times",
                      i, LED_NAME[i], LED_TOLERANCE[i] / 1.0e6, led_differences[i], led_rises[i],
                      led_falls[i]));
      check(led_reference_rises[i] >= least_rises[i] && led_reference_falls[i] >= least_falls[i],
            $sformatf("led[%0d] reference rose %0d and fell %0d times, at least %0d and %0d needed",
                      i, led_reference_rises[i], led_reference_falls[i], least_rises[i],
                      least_falls[i]));
    end
    $display("LED hold %0d ref_clk cycles (%0.1f us), %0d block record frames at the host",
             LED_HOLD_CYCLES, led_hold_ps / 1.0e6, block_frames_seen);
    led_event_checks();
  endtask

  // ==========================================================================
  // Status light events
  // ==========================================================================
  // Each event is held to its own bound, without the tolerances of the
  // reference levels above, because an eth reset is shorter than them.
  localparam longint  PLL_UNLOCK_PS    = 5_000_000;
  localparam realtime PLL_LED_PS       = 160_000.0;    // four ref_clk cycles
  localparam realtime ETH_RESET_LED_PS = 120_000.0;    // three ref_clk cycles
  localparam realtime BLOCK_LED_PS     = 200_000.0;

  // The clock monitors need up to 16 quiet ref_clk cycles after the last
  // divided edge, so an absent clock shows on its LED within 2 us.
  localparam realtime CLOCK_LOSS_PS    = 2_000_000.0;

  int      led_samples = 0;

  // led[3] against the reset requests and PLL locks
  bit      request_before      = 1'b1;
  bit      unlocked_before [4] = '{default: 1'b1};
  int      request_cycles      = 0;
  int      led3_wrong          = 0;

  // PLL unlocks
  bit      pll_unlocked       = 1'b0;
  realtime pll_unlock_begin;
  int      pll_unlocks        = 0;
  int      pll_unlock_samples = 0;
  int      pll_unlock_dark    = 0;

  // eth resets and RXC stops against led[2]
  realtime eth_reset_rise     = -1.0;
  int      eth_reset_windows  = 0;
  int      eth_reset_samples  = 0;
  int      eth_reset_lit      = 0;
  bit      eth_reset_counted  = 1'b0;
  int      rxc_stop_samples   = 0;
  int      rxc_stop_lit       = 0;
  realtime rxc_back_longest   = -1.0;
  bit      rxc_back_pending   = 1'b0;

  // clock stops against led[0]
  int      clock_stop_samples = 0;
  int      clock_stop_lit     = 0;
  int      relocks_checked    = 0;
  int      relocks_late       = 0;

  // block record frames against led[1]
  realtime block_frame_ends [$];
  int      block_rises           = 0;
  int      block_rises_late      = 0;
  realtime block_rise_longest    = -1.0e12;
  int      event_records_scanned = 0;
  int      block_discards        = 0;
  int      block_discards_held   = 0;
  realtime discard_watch_from    = -1.0;
  int      discard_watch_frames;
  int      discard_samples       = 0;
  int      discard_lit           = 0;

  always @(posedge dut.eth_rst) eth_reset_rise = $realtime;

  // a packet closed by a block record, discarded at the transmitter
  always @(negedge dut.eth_clk)
    if (led_checks && dut.ethernet.packer.discard === 1'b1
        && dut.ethernet.packer.block[dut.ethernet.packer.send] === 1'b1) begin
      block_discards++;
      $display("%0.3f us: packet closed by a block record discarded, led[1] %b", $realtime / 1.0e6,
               led[1]);
      if (last_block_frame >= 0.0 && $realtime - last_block_frame < led_hold_ps + LED_TOLERANCE[1]) begin
        block_discards_held++;
      end else begin
        discard_watch_from   = $realtime;
        discard_watch_frames = block_frames_seen;
      end
    end

  always @(negedge ref_clk) if (led_checks) begin
    bit requests;
    bit unlocked;
    bit must_on;
    bit must_off;

    led_samples++;

    // led[3], one cycle behind the requests, four behind an unlock
    requests = dut.link_reset_request !== 1'b0 || dut.sdram_reset_request !== 1'b0
               || dut.core_reset_request !== 1'b0 || dut.eth_reset_request !== 1'b0;
    unlocked = dut.sdram_locked !== 1'b1 || dut.core_locked !== 1'b1 || dut.eth_locked !== 1'b1;
    must_on  = request_before || unlocked_before[3];
    must_off = !request_before && !unlocked && !unlocked_before[0] && !unlocked_before[1]
               && !unlocked_before[2] && !unlocked_before[3];
    if (led_samples > 4 && (must_on && led[3] !== 1'b1 || must_off && led[3] !== 1'b0)) begin
      led3_wrong++;
      if (led3_wrong <= 4)
        $display("%0.3f us: FAIL led[3] is %b, reset requests %b one cycle before, PLLs unlocked %b four cycles before",
                 $realtime / 1.0e6, led[3], request_before, unlocked_before[3]);
    end
    if (request_before) request_cycles++;
    for (int i = 3; i > 0; i--) unlocked_before[i] = unlocked_before[i - 1];
    unlocked_before[0] = unlocked;
    request_before     = requests;

    if (pll_unlocked && $realtime - pll_unlock_begin >= PLL_LED_PS) begin
      pll_unlock_samples++;
      if (led[3] !== 1'b1) pll_unlock_dark++;
    end

    // led[2] in eth resets and RXC stops
    if (resets_armed && dut.eth_rst === 1'b1 && eth_reset_rise >= 0.0
        && $realtime - eth_reset_rise >= ETH_RESET_LED_PS) begin
      if (!eth_reset_counted) eth_reset_windows++;
      eth_reset_counted = 1'b1;
      eth_reset_samples++;
      if (led[2] !== 1'b0) eth_reset_lit++;
    end
    if (dut.eth_rst !== 1'b1) eth_reset_counted = 1'b0;

    if (phy.rxc_stopped && $realtime - phy.rxc_stop_begin >= LED_TOLERANCE[2]) begin
      rxc_stop_samples++;
      if (led[2] !== 1'b0) rxc_stop_lit++;
    end
    if (phy.rxc_stopped) rxc_back_pending = 1'b1;
    if (!phy.rxc_stopped && rxc_back_pending && led[2] === 1'b1) begin
      rxc_back_pending = 1'b0;
      if ($realtime - phy.rxc_stop_end > rxc_back_longest) rxc_back_longest = $realtime - phy.rxc_stop_end;
    end

    // led[0] in clock stops
    if (channelizer.stopped && $realtime - channelizer.stop_begin >= CLOCK_LOSS_PS) begin
      clock_stop_samples++;
      if (led[0] !== 1'b0) clock_stop_lit++;
    end

    // led[1] after block record frames, sent or discarded
    while (event_records_scanned < host.records.size()) begin
      if (host.records[event_records_scanned][127:120] == REC_BLOCK)
        block_frame_ends.push_back(host.record_time[event_records_scanned]);
      event_records_scanned++;
    end
    while (block_frame_ends.size() > 0 && (led[1] === 1'b1
           || $realtime - block_frame_ends[0] > BLOCK_LED_PS + 40_000.0)) begin
      realtime rise;
      // the register changed half a cycle before this falling edge
      rise = $realtime - 20_000.0 - block_frame_ends[0];
      if (led[1] !== 1'b1) begin
        block_rises_late++;
        $display("%0.3f us: FAIL led[1] still 0 %0.1f ns after a block record frame ended",
                 $realtime / 1.0e6, ($realtime - block_frame_ends[0]) / 1.0e3);
      end else if (rise > BLOCK_LED_PS) begin
        block_rises_late++;
      end
      if (led[1] === 1'b1 && rise > block_rise_longest) block_rise_longest = rise;
      block_rises++;
      void'(block_frame_ends.pop_front());
    end

    if (discard_watch_from >= 0.0) begin
      if (block_frames_seen != discard_watch_frames || $realtime - discard_watch_from > led_hold_ps) begin
        discard_watch_from = -1.0;
      end else begin
        discard_samples++;
        if (led[1] !== 1'b0) discard_lit++;
      end
    end
  end

  // After a clock stop the receiver locks on the first training, so led[0]
  // must be high again by the end of the first frame.
  always @(negedge channelizer.stopped) if (led_checks) fork
    begin
      longint frames;
      frames = channelizer.frames_started;
      wait (channelizer.frames_started > frames);
      #(real'(channelizer.frame_words) * channelizer.word_ps() + LED_TOLERANCE[0]);
      relocks_checked++;
      if (led[0] !== 1'b1) begin
        relocks_late++;
        $display("%0.3f us: FAIL led[0] is %b at the end of the first frame after a clock stop",
                 $realtime / 1.0e6, led[0]);
      end
    end
  join_none

  task automatic pll_unlock(input logic [3:0] mask);
    int target [4];
    int last;

    if (mask[0] || mask == 4'b0000) begin
      check(1'b0, $sformatf("pll_unlock %04b, bits 1 to 3 are the sdram, core and eth PLLs and bit 0 none",
                            mask));
      return;
    end
    foreach (target[d]) target[d] = resets_ended[d] + 1;
    @(negedge ref_clk);
    $display("%0.3f us: PLLs %04b lose lock for %0.1f us", $realtime / 1.0e6, mask,
             real'(PLL_UNLOCK_PS) / 1.0e6);
    pll_unlock_begin = $realtime;
    pll_unlocked     = 1'b1;
    if (mask[1]) force dut.sdram_locked = 1'b0;
    if (mask[2]) force dut.core_locked = 1'b0;
    if (mask[3]) force dut.eth_locked = 1'b0;
    #(PLL_UNLOCK_PS);
    if (mask[1]) release dut.sdram_locked;
    if (mask[2]) release dut.core_locked;
    if (mask[3]) release dut.eth_locked;
    pll_unlocked = 1'b0;
    pll_unlocks++;

    // the domains' release and the first access, as after a request
    last = -1;
    for (int d = 1; d < 4; d++) begin
      realtime deadline;
      if (!mask[d]) continue;
      deadline = $realtime + 3.0e8;
      while (resets_ended[d] < target[d] && $realtime < deadline) @(posedge rgmii_rxc or negedge rgmii_rxc);
      check(resets_ended[d] >= target[d],
            $sformatf("%s reset after its PLL lost lock ends within 300 us", DOMAIN[d]));
      if (resets_ended[d] >= target[d] && (last < 0 || reset_end_time[d] >= reset_end_time[last]))
        last = d;
    end
    if (last >= 0) first_access(last);
    if (mask[1] && resets_ended[1] >= target[1]) settings_held_again();
  endtask

  task automatic led_event(input string name, input longint value);
    if (!rgmii_mode) begin
      check(1'b0, $sformatf("%s needs the rgmii mode", name));
      return;
    end
    if (name == "pll_unlock") begin
      pll_unlock(4'(value));
    end else begin
      // host quiet, because its frames would be cut
      while (host.tx_queue.size() != 0 || host.tx_busy) #(8_000);
      phy.rxc_stop(value * 1_000_000);
    end
  endtask

  task automatic led_event_checks();
    check(led3_wrong == 0,
          $sformatf("led[3] one ref_clk cycle behind the reset requests and four behind a PLL losing lock, %0d cycles with a request, %0d wrong",
                    request_cycles, led3_wrong));
    check(block_rises == block_frames_seen && block_rises_late == 0,
          $sformatf("led[1] high within %0.0f ns after %0d of %0d block record frames, %0d late, longest rise %s",
                    BLOCK_LED_PS / 1.0e3, block_rises - block_rises_late, block_frames_seen,
                    block_rises_late, block_rise_longest < -1.0e9 ? "none seen"
                    : $sformatf("%0.0f ns", block_rise_longest / 1.0e3)));
    if (pll_unlocks > 0)
      check(pll_unlock_samples > 0 && pll_unlock_dark == 0,
            $sformatf("led[3] high from %0.0f ns into each of %0d PLL unlocks, %0d of %0d cycles low",
                      PLL_LED_PS / 1.0e3, pll_unlocks, pll_unlock_dark, pll_unlock_samples));
    if (resets_begun[3] > 0)
      check(eth_reset_windows >= resets_begun[3] && eth_reset_lit == 0,
            $sformatf("led[2] low from %0.0f ns into each of %0d eth resets (%0d seen), %0d of %0d cycles high",
                      ETH_RESET_LED_PS / 1.0e3, resets_begun[3], eth_reset_windows, eth_reset_lit,
                      eth_reset_samples));
    if (phy.rxc_stops > 0)
      check(rxc_stop_samples > 0 && rxc_stop_lit == 0 && !rxc_back_pending
            && rxc_back_longest >= 0.0 && rxc_back_longest <= LED_TOLERANCE[2],
            $sformatf("led[2] low from %0.1f us into each of %0d RXC stops, %0d of %0d cycles high, high again %0.3f us after the last",
                      LED_TOLERANCE[2] / 1.0e6, phy.rxc_stops, rxc_stop_lit, rxc_stop_samples,
                      rxc_back_longest / 1.0e6));
    if (channelizer.stops > 0)
      check(clock_stop_samples > 0 && clock_stop_lit == 0 && relocks_checked == channelizer.stops
            && relocks_late == 0,
            $sformatf("led[0] low from %0.1f us into each of %0d clock stops, %0d of %0d cycles high, high at the end of the first frame after %0d of them",
                      CLOCK_LOSS_PS / 1.0e6, channelizer.stops, clock_stop_lit, clock_stop_samples,
                      relocks_checked - relocks_late));
    if (lost_groups > 0 || block_discards > 0)
      check(block_discards > block_discards_held && discard_lit == 0,
            $sformatf("led[1] low after %0d discarded packets closed by a block record (%0d within the hold of a sent one), %0d of %0d cycles high",
                      block_discards, block_discards_held, discard_lit, discard_samples));
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  bit directives_done = 1'b0;

  initial begin
    bit     expected_good;
    bit     records_good;
    bit     finished;
    realtime stream_end;

    if (!$value$plusargs("stimulus=%s", stimulus_path)) stimulus_path = "";
    if (!$value$plusargs("expected=%s", expected_path)) expected_path = "";
    if (!$value$plusargs("mode=%s", mode))              mode = "rgmii";
    if (!$value$plusargs("drain_us=%d", drain_us))      drain_us = 3000;
    if (!$value$plusargs("limit_us=%d", limit_us))      limit_us = 20000;
    if (!$value$plusargs("blocks=%d", block_limit))     block_limit = 0;
    if (!$value$plusargs("link_ppm=%f", link_ppm))      link_ppm = 0.0;
    if (!$value$plusargs("rx_ppm=%f", rx_ppm))          rx_ppm = 0.0;
    if (!$value$plusargs("skew_ps=%s", skew_text))      skew_text = "0,0,0,0,0";
    if (!$value$plusargs("field_upgrade=%d", case_upgrade)) case_upgrade = 0;
    rgmii_mode = (mode == "rgmii");
    trace      = $test$plusargs("trace");
    if ($value$plusargs("tile_dump=%s", dump_path)) tile_dump = $fopen(dump_path, "w");

    if (rgmii_mode)
      $display("MODE rgmii: records and settings through the RGMII host");
    else
      $display("MODE tap, real eth_top: records read at the record FIFO write side, settings forced on the eth side of the transfer");

    if (mode != "rgmii" && mode != "tap") begin
      check(1'b0, $sformatf("unknown mode %s", mode));
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
    end

    $display("FIELD_UPGRADE %0d, case needs %0d", FIELD_UPGRADE, case_upgrade);
    if (case_upgrade > int'(FIELD_UPGRADE)) begin
      check(1'b0, "case needs the field upgrade, and the model was built without it");
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
    end

    load_expected(expected_path, expected_good);
    check(expected_good, $sformatf("expected records read from %s (%0d records, %0d blocks)",
                                   expected_path, expected_records.size(), expected_terminals));
    if (!expected_good) begin
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
    end

    if (!rgmii_mode) begin
      force dut.eth_settings_valid = tap_pending;
      force dut.eth_settings       = tap_copy;
    end

    // clock settings
    if ($sscanf(skew_text, "%d,%d,%d,%d,%d", lane_skew[0], lane_skew[1], lane_skew[2],
                lane_skew[3], lane_skew[4]) != 5) begin
      check(1'b0, $sformatf("unreadable +skew_ps=%s, five values in ps expected", skew_text));
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
    end
    channelizer.ppm = link_ppm;
    host.ppm        = rx_ppm;
    foreach (lane_skew[lane]) channelizer.skew_ps[lane] = lane_skew[lane];
    $display("CLOCKS link %0.1f ppm, RXC %0.1f ppm, lane skew %0d %0d %0d %0d %0d ps, CHANNELS %0d",
             link_ppm, rx_ppm, lane_skew[0], lane_skew[1], lane_skew[2], lane_skew[3],
             lane_skew[4], CHANNELS);

    phy_settings(stimulus_path);

    fork
      channelizer.play_file(stimulus_path);
      begin
        if (rgmii_mode) rgmii_bring_up();
        if (rgmii_mode && led_checks) link_state_led("after the bring-up");
        forever begin
          while (channelizer.host_queue.size() == 0) #(10_000);
          run_directive(channelizer.host_queue.pop_front());
        end
      end
      begin
        #(limit_us * 1_000_000);
        check(1'b0, $sformatf("run limit of %0d us reached", limit_us));
        finish_run();
      end
    join_none

    // stimulus played out
    wait (!channelizer.file_done);
    wait (channelizer.file_done && channelizer.queue.size() == 0);
    stream_end = $realtime;
    $display("stimulus sent at %0.3f us, %0d words, %0d clock stops", stream_end / 1.0e6,
             channelizer.words_sent, channelizer.stops);

    // records drained
    finished = 1'b0;
    while (!finished && $realtime - stream_end < real'(drain_us) * 1.0e6) begin
      #(10_000_000);
      finished = count_terminals(rgmii_mode ? host.records : tap_records) >= expected_terminals
                 && channelizer.host_queue.size() == 0
                 && (!final_known || received(rgmii_mode ? host.records : tap_records, final_record));
    end
    check(finished, $sformatf("every expected block reported within %0d us of the stimulus end",
                              drain_us));
    #(50_000_000);
    if (led_checks) led_hold_wait();
    finish_run();
  end

  task automatic finish_run();
    bit good;

    compare(rgmii_mode ? host.records : tap_records, rgmii_mode ? "rgmii" : "tap", good);
    check(good, rgmii_mode ? "records over RGMII equal the model's" :
                             "records at the record FIFO equal the model's");
    if (rgmii_mode) begin
      bit same;
      int taken;
      int inserted;
      int lost;
      int clear;
      int dropped;

      // The record closer sits behind the record FIFO and can add gap
      // records of cause 6 or 7. Records it took can be dropped by it or
      // lost behind it, which the record path checks count, and an eth
      // reset can drop one run of records that ends at a clear of the FIFO.
      same     = 1'b1;
      taken    = 0;
      inserted = 0;
      lost     = 0;
      dropped  = 0;
      clear    = 0;
      foreach (host.records[i]) begin
        while (clear < tap_clears.size() && tap_clears[clear] <= taken) clear++;
        if (taken < tap_records.size() && host.records[i] === tap_records[taken]) begin
          taken++;
        end else if (clear < tap_clears.size() && tap_clears[clear] < tap_records.size()
                     && host.records[i] === tap_records[tap_clears[clear]]) begin
          lost += tap_clears[clear] - taken;
          taken = tap_clears[clear] + 1;
          clear++;
        end else if (host.records[i][127:120] == REC_GAP && (host.records[i][119:112] == 8'd6
                     || host.records[i][119:112] == GAP_ETH_LINK_CAUSE)) begin
          inserted++;
        end else if (taken < tap_records.size()
                     && count_of(tap_records[taken:$], host.records[i]) != 0
                     && taken_before(taken, host.records[i])) begin
          // records the closer dropped, or that were lost behind it
          while (host.records[i] !== tap_records[taken]) begin
            taken++;
            dropped++;
          end
          taken++;
        end else begin
          same = 1'b0;
        end
      end
      while (clear < tap_clears.size() && tap_clears[clear] <= taken) clear++;
      if (taken < tap_records.size() && clear < tap_clears.size()
          && tap_clears[clear] == tap_records.size()) begin
        lost += tap_records.size() - taken;
        taken = tap_records.size();
      end
      // records taken by the closer at the end and never received
      while (taken < tap_records.size() && count_of(closer_took, tap_records[taken]) != 0) begin
        taken++;
        dropped++;
      end
      check(same && taken == tap_records.size() && inserted == closer_inserted,
            $sformatf("RGMII records equal the record FIFO input (%0d and %0d) with %0d lost at %0d FIFO clears, %0d taken by the closer and not received, and %0d gap records from the closer, which issued %0d",
                      host.records.size(), tap_records.size(), lost, tap_clears.size(), dropped,
                      inserted, closer_inserted));
      rgmii_final_checks();
      check(host.errors == 0, $sformatf("RGMII host saw %0d frame errors", host.errors));
      check(host.timeouts <= phy.replies_dropped,
            $sformatf("%0d register requests after ARP resent after 60 us, %0d replies dropped by the PHY",
                      host.timeouts, phy.replies_dropped));
      check(phy.records_dropped == 0,
            $sformatf("PHY dropped %0d record packets (%0d frames dropped, %0d passed, %0d link drops, %0d renegotiations)",
                      phy.records_dropped, phy.frames_dropped, phy.frames_passed, phy.drops,
                      phy.renegotiations));
      check(closer_resets_unaligned == 0,
            $sformatf("record closer reset asserted on an eth_clk edge after the eth reset request, %0d of %0d resets not",
                      closer_resets_unaligned, closer_resets));
      if (record_path_checks) record_path_final_checks();
      check(host.broadcast_packets == broadcast_before_dest,
            $sformatf("%0d record packets broadcast after DEST_MAC was set, %0d before it was set again after an eth reset",
                      host.broadcast_packets - broadcast_before_dest, broadcast_before_dest));
      $display("RGMII host: %0d frames received, %0d sent, %0d packets, %0d requests, %0d resends, %0d stale replies",
               host.frames_received, host.frames_sent, host.packets, host.requests, host.resends,
               host.stale_replies);
    end
    if (led_checks) led_final_checks();
    check(sdram_a.errors == 0 && sdram_b.errors == 0,
          $sformatf("SDRAM models saw %0d and %0d rule violations", sdram_a.errors, sdram_b.errors));
    check(channelizer.file_errors == 0, "stimulus read without errors");
    check(phy.management.errors == 0,
          $sformatf("PHY MDIO model saw %0d errors in %0d frames, %0d timing errors dropped with the PHY in reset",
                    phy.management.errors, phy.management.frames, phy.management.reset_drops));
    if (closer_gap_block >= 0) closer_gap_check();

    // resets
    check(port_transfers_in_reset[0] + port_transfers_in_reset[1] + port_transfers_in_reset[2]
          + port_transfers_in_reset[3] == 0,
          $sformatf("no port into a domain in reset takes a transfer (link %0d, sdram %0d, core %0d, eth %0d)",
                    port_transfers_in_reset[0], port_transfers_in_reset[1],
                    port_transfers_in_reset[2], port_transfers_in_reset[3]));
    if (resets_ended[0] > 0)
      check(link_release_words == resets_ended[0] && link_locks == resets_ended[0]
            && link_late_locks == 0,
            $sformatf("link words in the first link_clk cycle after %0d of %0d releases, locked after %0d, %0d of them later than the first training",
                      link_release_words, resets_ended[0], link_locks, link_late_locks));
    if (resets_ended[1] > 0)
      check(sdram_first_commands == 2 * resets_ended[1] && sdram_bad_first == 0,
            $sformatf("%0d first commands after %0d sdram releases, %0d of them not PRECHARGE ALL at clock %0d or earlier",
                      sdram_first_commands, resets_ended[1], sdram_bad_first, SDRAM_FIRST_COMMAND_CYCLES));
    if (resets_ended[2] > 0)
      check(core_first_descriptors == resets_ended[2] && core_late_descriptors == 0,
            $sformatf("a descriptor taken after %0d of %0d core releases, %0d of them not taken when first offered or held back beyond %0d cycles",
                      core_first_descriptors, resets_ended[2], core_late_descriptors,
                      CROSSING_RELEASE_CYCLES));
    if (stop_reads > 0 || stop_read_errors > 0)
      check(stop_read_errors == 0,
            $sformatf("%0d status reads inside clock stops returned the snapshot from before the stop and its age, %0d did not",
                      stop_reads - stop_read_errors, stop_read_errors));
    check_recovery(rgmii_mode ? host.records : tap_records, rgmii_mode ? host.record_time : tap_time);
    for (int d = 0; d < 4; d++)
      if (resets_begun[d] > 0)
        $display("%s domain: %0d resets, %0d requested by the host", DOMAIN[d], resets_begun[d],
                 resets_requested[d]);

    $display("link: rows good %0d, CRC errors %0d, length errors %0d, alignment losses %0d",
             dut.link_rows_good, dut.link_crc_errors, dut.link_length_errors, dut.link_align_losses);
    $display("sdram: blocks started %0d, complete %0d, lost %0d, rows dropped %0d",
             dut.blocks_started, dut.blocks_complete, dut.blocks_lost, dut.rows_dropped);
    $display("sdram_a: %0d words written, %0d read, %0d activates, %0d refreshes",
             sdram_a.writes, sdram_a.reads, sdram_a.activates, sdram_a.refreshes);
    $display("sdram_b: %0d words written, %0d read, %0d activates, %0d refreshes",
             sdram_b.writes, sdram_b.reads, sdram_b.activates, sdram_b.refreshes);
    report_times(rgmii_mode ? host.records : tap_records, rgmii_mode ? host.record_time : tap_time);
    check_search_times(rgmii_mode ? host.records : tap_records, rgmii_mode ? host.record_time : tap_time);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  endtask

endmodule
