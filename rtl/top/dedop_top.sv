// ============================================================================
// dedop_top.sv
// Drift-search backend top level
// ============================================================================

module dedop_top
  import dedop_pkg::*;
#(
  parameter int CHANNELS      = 262144,
  parameter int STABLE_CYCLES = 2500,
  parameter int SDRAM_INIT_CYCLES = 26667,
  parameter int PHY_RESET_CYCLES  = 1250000,
  parameter int PHY_POLL_CYCLES   = 125000,
  parameter int LED_HOLD_CYCLES   = 25000000,
  parameter bit FIELD_UPGRADE     = 1'b0     // release 1.1: mask and chaining
) (
  input  logic        ref_clk_25,

  // channelizer link
  input  logic        lvds_clk_p,
  input  logic [4:0]  lvds_data_p,

  // SDRAM A
  output logic        sda_clk,
  output logic        sda_cke,
  output logic        sda_cs_n,
  output logic        sda_ras_n,
  output logic        sda_cas_n,
  output logic        sda_we_n,
  output logic [1:0]  sda_ba,
  output logic [12:0] sda_a,
  output logic [3:0]  sda_dqm,
  inout  wire  [31:0] sda_dq,

  // SDRAM B
  output logic        sdb_clk,
  output logic        sdb_cke,
  output logic        sdb_cs_n,
  output logic        sdb_ras_n,
  output logic        sdb_cas_n,
  output logic        sdb_we_n,
  output logic [1:0]  sdb_ba,
  output logic [12:0] sdb_a,
  output logic [3:0]  sdb_dqm,
  inout  wire  [31:0] sdb_dq,

  // RGMII and PHY management
  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,
  input  logic        rgmii_rxc,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  output logic        phy_mdc,
  inout  wire         phy_mdio,
  output logic        phy_reset_n,

  // configuration flash
  output logic        flash_cs_n,
  output logic        flash_mosi,
  input  logic        flash_miso,
  output logic        flash_wp_n,
  output logic        flash_hold_n,

  output logic [3:0]  led,
  output logic        reconfig_n
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic sdram_clk, capture_clk, core_clk, eth_clk, eth_tx_clk, link_clk;
  logic ref_clk, rgmii_rx_clk, lvds_clk;

  // Global clock buffers of the pin clocks. The PLLs take the reference pin
  // directly. The forwarded clock reaches ECLKSYNCB through its buffer too,
  // because nextpnr's router stops on a pin net that feeds both an edge
  // clock and fabric.
  //
  // nextpnr hands out its eight fabric-capable global lines in descending
  // order of buffer instance name, and a buffer that drives only clock pins
  // may take one of them. With these nine names every buffer that needs one
  // gets one, and flow/pnr.sh fails a run in which a global is not routed.
  DCCA ref_buffer  (.CLKI(ref_clk_25), .CE(1'b1), .CLKO(ref_clk));
  DCCA rx_buffer   (.CLKI(rgmii_rxc),  .CE(1'b1), .CLKO(rgmii_rx_clk));
  DCCA lvds_buffer (.CLKI(lvds_clk_p), .CE(1'b1), .CLKO(lvds_clk));

  logic sdram_locked, core_locked, eth_locked;

  clock_gen clocks (
    .ref_clk      (ref_clk_25),
    .sdram_clk    (sdram_clk),
    .capture_clk  (capture_clk),
    .sdram_locked (sdram_locked),
    .core_clk     (core_clk),
    .core_locked  (core_locked),
    .eth_clk      (eth_clk),
    .eth_tx_clk   (eth_tx_clk),
    .eth_locked   (eth_locked)
  );

  logic [3:0] host_reset_toggle;
  logic       link_reset_request, sdram_reset_request, core_reset_request, eth_reset_request;
  logic       por_reset_request;
  logic       eclk_stop, div_rst;
  logic       link_clock_present;

  reset_ctrl #(.STABLE_CYCLES(STABLE_CYCLES)) resets (
    .ref_clk            (ref_clk),
    .lvds_clk           (lvds_clk),
    .sdram_locked       (sdram_locked),
    .core_locked        (core_locked),
    .eth_locked         (eth_locked),
    .host_toggle        (host_reset_toggle),
    .link_rst           (link_reset_request),
    .sdram_rst          (sdram_reset_request),
    .core_rst           (core_reset_request),
    .eth_rst            (eth_reset_request),
    .eclk_stop          (eclk_stop),
    .div_rst            (div_rst),
    .por_rst            (por_reset_request),
    .link_clock_present (link_clock_present)
  );

  logic link_rst, sdram_rst, core_rst, eth_rst;

  reset_sync link_reset  (.clk(link_clk),  .arst(link_reset_request),  .rst(link_rst));
  reset_sync sdram_reset (.clk(sdram_clk), .arst(sdram_reset_request), .rst(sdram_rst));
  reset_sync core_reset  (.clk(core_clk),  .arst(core_reset_request),  .rst(core_rst));
  reset_sync eth_reset   (.clk(eth_clk),   .arst(eth_reset_request),   .rst(eth_rst));

  // power-up only, for state that outlives a domain reset
  logic sdram_por_rst, eth_por_rst;

  reset_sync sdram_por_reset (.clk(sdram_clk), .arst(por_reset_request), .rst(sdram_por_rst));
  reset_sync eth_por_reset   (.clk(eth_clk),   .arst(por_reset_request), .rst(eth_por_rst));

  logic rx_clock_present;

  clock_monitor rx_monitor (
    .ref_clk     (ref_clk),
    .ref_rst     (1'b0),
    .watched_clk (rgmii_rx_clk),
    .present     (rx_clock_present)
  );

  // ==========================================================================
  // Link receiver
  // ==========================================================================
  logic        fifo_lf_valid, fifo_lf_ready;
  logic [1:0]  fifo_lf_kind;
  logic [31:0] fifo_lf_data;
  logic        lf_valid, lf_ready;
  logic [1:0]  lf_kind;
  logic [31:0] lf_data;
  logic        link_locked;
  logic [31:0] link_rows_good;
  logic [15:0] link_crc_errors, link_length_errors, link_align_losses;

  link_rx #(.CHANNELS(CHANNELS)) link (
    .lvds_clk      (lvds_clk),
    .lvds_data     (lvds_data_p),
    .eclk_stop     (eclk_stop),
    .div_rst       (div_rst),
    .link_clk      (link_clk),
    .link_rst      (link_rst),
    .sdram_clk     (sdram_clk),
    .sdram_rst     (sdram_rst),
    .lf_valid      (fifo_lf_valid),
    .lf_ready      (fifo_lf_ready),
    .lf_kind       (fifo_lf_kind),
    .lf_data       (fifo_lf_data),
    .locked        (link_locked),
    .rows_good     (link_rows_good),
    .crc_errors    (link_crc_errors),
    .length_errors (link_length_errors),
    .align_losses  (link_align_losses)
  );

  // The link FIFO's read data come straight from a block RAM, so a register
  // stage stands between it and the block writer.
  stream_stage #(.W(34)) link_stage (
    .clk       (sdram_clk),
    .rst       (sdram_rst),
    .in_valid  (fifo_lf_valid),
    .in_ready  (fifo_lf_ready),
    .in_data   ({fifo_lf_kind, fifo_lf_data}),
    .out_valid (lf_valid),
    .out_ready (lf_ready),
    .out_data  ({lf_kind, lf_data})
  );

  // ==========================================================================
  // Settings from the eth domain
  // ==========================================================================
  logic      eth_settings_valid, eth_settings_ready;
  settings_t eth_settings;
  logic      sdram_settings_valid, sdram_settings_ready;
  settings_t sdram_settings_in;
  settings_t settings;
  logic      settings_ok;

  logic [7:0]  mask_page_addr;
  logic [1:0]  row_copy;
  logic [1:0]  device_held;
  logic [1:0]  device_copy [2];
  logic [31:0] writer_mask_data, reader_mask_data;
  logic [31:0] mask_page_data;
  logic [8:0]  writer_mask_addr, reader_mask_addr;

  toggle_xfer #(.W($bits(settings_t))) settings_transfer (
    .src_clk   (eth_clk),
    .src_rst   (eth_rst),
    .src_valid (eth_settings_valid),
    .src_ready (eth_settings_ready),
    .src_data  (eth_settings),
    .dst_clk   (sdram_clk),
    .dst_rst   (sdram_rst),
    .dst_valid (sdram_settings_valid),
    .dst_ready (sdram_settings_ready),
    .dst_data  (sdram_settings_in)
  );

  if (FIELD_UPGRADE) begin : upgrade_settings
    mask_store store (
      .clk         (sdram_clk),
      .rst         (sdram_rst),
      .word_valid  (sdram_settings_valid),
      .word        (sdram_settings_in),
      .word_ready  (sdram_settings_ready),
      .page_addr   (mask_page_addr),
      .page_data   (mask_page_data),
      .device_held (device_held),
      .device_copy (device_copy),
      .settings    (settings),
      .settings_ok (settings_ok),
      .writer_addr (writer_mask_addr),
      .writer_data (writer_mask_data),
      .reader_addr (reader_mask_addr),
      .reader_data (reader_mask_data)
    );
  end else begin : release_1_0_settings
    assign sdram_settings_ready = 1'b1;
    assign mask_page_addr       = '0;
    assign writer_mask_data     = '0;
    assign reader_mask_data     = '0;

    always_ff @(posedge sdram_clk or posedge sdram_rst) begin
      if (sdram_rst) begin
        settings_ok <= 1'b0;
      end else if (sdram_settings_valid) begin
        settings    <= sdram_settings_in;
        settings_ok <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Block writer, buffer manager and tile reader
  // ==========================================================================
  logic [1:0]  sdram_initialized;
  logic        row_start, row_decided, row_accept, row_device, row_first, row_end, row_ok, link_down;
  logic [31:0] row_seq;

  logic [1:0]  write_cmd_valid, write_cmd_ready;
  logic [13:0] write_cmd_page;
  logic [8:0]  write_cmd_col;
  logic [9:0]  write_cmd_len;
  logic [1:0]  write_push_valid, write_push_ready, write_drained;
  logic [1:0]  write_push_kind;
  logic [31:0] write_push_data;

  logic        stats_device;
  logic [7:0]  stats_tile;
  logic [30:0] stats_sum;
  logic [46:0] stats_sum_squares;
  logic        write_idle;

  block_writer #(.CHANNELS(CHANNELS), .FIELD_UPGRADE(FIELD_UPGRADE)) writer (
    .clk               (sdram_clk),
    .rst               (sdram_rst),
    .lf_valid          (lf_valid),
    .lf_ready          (lf_ready),
    .lf_kind           (lf_kind),
    .lf_data           (lf_data),
    .row_start         (row_start),
    .row_seq           (row_seq),
    .row_decided       (row_decided),
    .row_accept        (row_accept),
    .row_device        (row_device),
    .row_first         (row_first),
    .row_copy          (row_copy),
    .row_end           (row_end),
    .row_ok            (row_ok),
    .link_down         (link_down),
    .cmd_valid         (write_cmd_valid),
    .cmd_ready         (write_cmd_ready),
    .cmd_page          (write_cmd_page),
    .cmd_col           (write_cmd_col),
    .cmd_len           (write_cmd_len),
    .push_valid        (write_push_valid),
    .push_kind         (write_push_kind),
    .push_data         (write_push_data),
    .push_ready        (write_push_ready),
    .drained           (write_drained),
    .stats_device      (stats_device),
    .stats_tile        (stats_tile),
    .stats_sum         (stats_sum),
    .stats_sum_squares (stats_sum_squares),
    .mask_addr         (writer_mask_addr),
    .mask_data         (writer_mask_data),
    .write_idle        (write_idle)
  );

  logic               core_reset_seen;

  sync_bits #(.W(1)) core_reset_to_sdram (
    .clk (sdram_clk),
    .rst (1'b0),
    .d   (core_reset_request),
    .q   (core_reset_seen)
  );

  logic               read_start, read_device, read_abort, read_done, read_idle;
  logic [BLOCK_W-1:0] read_block;
  settings_t          read_settings;
  logic               gap_valid, gap_ready;
  logic [BLOCK_W-1:0] gap_block;
  logic [31:0]        gap_count;
  logic [7:0]         gap_cause;
  logic [31:0]        rows_dropped, blocks_lost, blocks_started, blocks_complete;
  logic [BLOCK_W-1:0] last_block;
  logic [7:0]         last_generation;
  logic               block_writing, block_reading;
  logic               first_valid;
  logic [BLOCK_W-1:0] first_block;

  buffer_manager #(.FIELD_UPGRADE(FIELD_UPGRADE)) manager (
    .clk             (sdram_clk),
    .rst             (sdram_rst),
    .settings        (settings),
    .settings_ok     (settings_ok),
    .devices_ready   (&sdram_initialized),
    .row_start       (row_start),
    .row_seq         (row_seq),
    .row_decided     (row_decided),
    .row_accept      (row_accept),
    .row_device      (row_device),
    .row_first       (row_first),
    .row_end         (row_end),
    .row_ok          (row_ok),
    .link_down       (link_down),
    .read_start      (read_start),
    .read_device     (read_device),
    .read_block      (read_block),
    .read_settings   (read_settings),
    .read_done       (read_done),
    .read_abort      (read_abort),
    .read_idle       (read_idle),
    .write_idle      (write_idle),
    .gap_valid       (gap_valid),
    .gap_ready       (gap_ready),
    .gap_block       (gap_block),
    .gap_count       (gap_count),
    .gap_cause       (gap_cause),
    .rows_dropped    (rows_dropped),
    .blocks_lost     (blocks_lost),
    .blocks_started  (blocks_started),
    .blocks_complete (blocks_complete),
    .last_block      (last_block),
    .last_generation (last_generation),
    .writing         (block_writing),
    .reading         (block_reading),
    .device_held     (device_held),
    .device_copy     (device_copy),
    .row_copy        (row_copy),
    .first_valid     (first_valid),
    .first_block     (first_block)
  );

  logic [1:0]  read_cmd_valid, read_cmd_ready;
  logic [13:0] read_cmd_page;
  logic [8:0]  read_cmd_col;
  logic [9:0]  read_cmd_len;
  logic [31:0] read_data [2];
  logic [1:0]  read_valid;

  logic        tb_wr_en, tb_wr_slot;
  logic [4:0]  tb_wr_row;
  logic [9:0]  tb_wr_addr;
  logic [15:0] tb_wr_data;

  logic        sdram_slot_free, sdram_slot_free_index;
  logic        sdram_desc_valid, sdram_desc_ready;
  descriptor_t sdram_desc;

  tile_reader #(.CHANNELS(CHANNELS), .FIELD_UPGRADE(FIELD_UPGRADE)) reader (
    .clk               (sdram_clk),
    .rst               (sdram_rst),
    .read_start        (read_start),
    .read_device       (read_device),
    .read_block        (read_block),
    .read_settings     (read_settings),
    .read_abort        (read_abort),
    .core_reset_in     (core_reset_seen),
    .read_done         (read_done),
    .read_idle         (read_idle),
    .gap_valid         (gap_valid),
    .gap_ready         (gap_ready),
    .gap_block         (gap_block),
    .gap_count         (gap_count),
    .gap_cause         (gap_cause),
    .stats_device      (stats_device),
    .stats_tile        (stats_tile),
    .stats_sum         (stats_sum),
    .stats_sum_squares (stats_sum_squares),
    .mask_addr         (reader_mask_addr),
    .mask_data         (reader_mask_data),
    .cmd_valid         (read_cmd_valid),
    .cmd_ready         (read_cmd_ready),
    .cmd_page          (read_cmd_page),
    .cmd_col           (read_cmd_col),
    .cmd_len           (read_cmd_len),
    .rd_data           (read_data),
    .rd_valid          (read_valid),
    .wr_en             (tb_wr_en),
    .wr_slot           (tb_wr_slot),
    .wr_row            (tb_wr_row),
    .wr_addr           (tb_wr_addr),
    .wr_data           (tb_wr_data),
    .slot_free         (sdram_slot_free),
    .slot_free_index   (sdram_slot_free_index),
    .desc_valid        (sdram_desc_valid),
    .desc_ready        (sdram_desc_ready),
    .desc              (sdram_desc)
  );

  // ==========================================================================
  // SDRAM controllers
  // ==========================================================================
  // Each controller sits by its own I/O banks, and its channel carries every
  // signal to and from the block path through registered hops with credits.
  for (genvar index = 0; index < 2; index++) begin : sdram
    logic        cmd_valid, cmd_ready, cmd_write;
    logic [13:0] cmd_page;
    logic [8:0]  cmd_col;
    logic [9:0]  cmd_len;
    logic        wr_ready, rd_valid, initialized;
    logic [31:0] wr_data, rd_data;

    sdram_channel channel (
      .clk              (sdram_clk),
      .rst              (sdram_rst),
      .read_cmd_valid   (read_cmd_valid[index]),
      .read_cmd_ready   (read_cmd_ready[index]),
      .read_cmd_page    (read_cmd_page),
      .read_cmd_col     (read_cmd_col),
      .read_cmd_len     (read_cmd_len),
      .write_cmd_valid  (write_cmd_valid[index]),
      .write_cmd_ready  (write_cmd_ready[index]),
      .write_cmd_page   (write_cmd_page),
      .write_cmd_col    (write_cmd_col),
      .write_cmd_len    (write_cmd_len),
      .push_valid       (write_push_valid[index]),
      .push_kind        (write_push_kind),
      .push_data        (write_push_data),
      .push_ready       (write_push_ready[index]),
      .drained          (write_drained[index]),
      .rd_valid         (read_valid[index]),
      .rd_data          (read_data[index]),
      .initialized      (sdram_initialized[index]),
      .cmd_valid        (cmd_valid),
      .cmd_ready        (cmd_ready),
      .cmd_write        (cmd_write),
      .cmd_page         (cmd_page),
      .cmd_col          (cmd_col),
      .cmd_len          (cmd_len),
      .wr_data          (wr_data),
      .wr_ready         (wr_ready),
      .ctrl_rd_valid    (rd_valid),
      .ctrl_rd_data     (rd_data),
      .ctrl_initialized (initialized)
    );


    logic        pad_cke, pad_cs_n, pad_ras_n, pad_cas_n, pad_we_n;
    logic [1:0]  pad_ba;
    logic [12:0] pad_a;
    logic [3:0]  pad_dqm;
    logic [31:0] pad_dq_out, pad_dq_in;
    logic        pad_dq_oe;

    sdram_ctrl #(.INIT_CYCLES(SDRAM_INIT_CYCLES)) controller (
      .clk         (sdram_clk),
      .rst         (sdram_rst),
      .cmd_valid   (cmd_valid),
      .cmd_ready   (cmd_ready),
      .cmd_write   (cmd_write),
      .cmd_page    (cmd_page),
      .cmd_col     (cmd_col),
      .cmd_len     (cmd_len),
      .wr_data     (wr_data),
      .wr_ready    (wr_ready),
      .rd_data     (rd_data),
      .rd_valid    (rd_valid),
      .busy        (),
      .initialized (initialized),
      .sd_cke      (pad_cke),
      .sd_cs_n     (pad_cs_n),
      .sd_ras_n    (pad_ras_n),
      .sd_cas_n    (pad_cas_n),
      .sd_we_n     (pad_we_n),
      .sd_ba       (pad_ba),
      .sd_a        (pad_a),
      .sd_dqm      (pad_dqm),
      .sd_dq_out   (pad_dq_out),
      .sd_dq_oe    (pad_dq_oe),
      .sd_dq_in    (pad_dq_in)
    );
  end

  sdram_phy phy_a (
    .clk         (sdram_clk),
    .capture_clk (capture_clk),
    .rst         (sdram_rst),
    .cke         (sdram[0].pad_cke),
    .cs_n        (sdram[0].pad_cs_n),
    .ras_n       (sdram[0].pad_ras_n),
    .cas_n       (sdram[0].pad_cas_n),
    .we_n        (sdram[0].pad_we_n),
    .ba          (sdram[0].pad_ba),
    .a           (sdram[0].pad_a),
    .dqm         (sdram[0].pad_dqm),
    .dq_out      (sdram[0].pad_dq_out),
    .dq_oe       (sdram[0].pad_dq_oe),
    .dq_in       (sdram[0].pad_dq_in),
    .sd_clk      (sda_clk),
    .sd_cke      (sda_cke),
    .sd_cs_n     (sda_cs_n),
    .sd_ras_n    (sda_ras_n),
    .sd_cas_n    (sda_cas_n),
    .sd_we_n     (sda_we_n),
    .sd_ba       (sda_ba),
    .sd_a        (sda_a),
    .sd_dqm      (sda_dqm),
    .sd_dq       (sda_dq)
  );

  sdram_phy phy_b (
    .clk         (sdram_clk),
    .capture_clk (capture_clk),
    .rst         (sdram_rst),
    .cke         (sdram[1].pad_cke),
    .cs_n        (sdram[1].pad_cs_n),
    .ras_n       (sdram[1].pad_ras_n),
    .cas_n       (sdram[1].pad_cas_n),
    .we_n        (sdram[1].pad_we_n),
    .ba          (sdram[1].pad_ba),
    .a           (sdram[1].pad_a),
    .dqm         (sdram[1].pad_dqm),
    .dq_out      (sdram[1].pad_dq_out),
    .dq_oe       (sdram[1].pad_dq_oe),
    .dq_in       (sdram[1].pad_dq_in),
    .sd_clk      (sdb_clk),
    .sd_cke      (sdb_cke),
    .sd_cs_n     (sdb_cs_n),
    .sd_ras_n    (sdb_ras_n),
    .sd_cas_n    (sdb_cas_n),
    .sd_we_n     (sdb_we_n),
    .sd_ba       (sdb_ba),
    .sd_a        (sdb_a),
    .sd_dqm      (sdb_dqm),
    .sd_dq       (sdb_dq)
  );

  // ==========================================================================
  // Tile buffer and slot handoff
  // ==========================================================================
  logic        tb_rd_en, tb_rd_slot;
  logic [10:0] tb_rd_addr [ROWS];
  logic [7:0]  tb_rd_data [ROWS];

  tile_buffer tiles (
    .wr_clk  (sdram_clk),
    .wr_en   (tb_wr_en),
    .wr_slot (tb_wr_slot),
    .wr_row  (tb_wr_row),
    .wr_addr (tb_wr_addr),
    .wr_data (tb_wr_data),
    .rd_clk  (core_clk),
    .rd_en   (tb_rd_en),
    .rd_slot (tb_rd_slot),
    .rd_addr (tb_rd_addr),
    .rd_data (tb_rd_data)
  );

  logic        core_desc_valid, core_desc_ready;
  descriptor_t core_desc;

  toggle_xfer #(.W($bits(descriptor_t))) descriptor_transfer (
    .src_clk   (sdram_clk),
    .src_rst   (sdram_rst),
    .src_valid (sdram_desc_valid),
    .src_ready (sdram_desc_ready),
    .src_data  (sdram_desc),
    .dst_clk   (core_clk),
    .dst_rst   (core_rst),
    .dst_valid (core_desc_valid),
    .dst_ready (core_desc_ready),
    .dst_data  (core_desc)
  );

  logic core_slot_free, core_slot_free_index, core_free_ready;

  toggle_xfer #(.W(1)) slot_transfer (
    .src_clk   (core_clk),
    .src_rst   (core_rst),
    .src_valid (core_slot_free),
    .src_ready (core_free_ready),
    .src_data  (core_slot_free_index),
    .dst_clk   (sdram_clk),
    .dst_rst   (sdram_rst),
    .dst_valid (sdram_slot_free),
    .dst_ready (1'b1),
    .dst_data  (sdram_slot_free_index)
  );

  // ==========================================================================
  // Search core
  // ==========================================================================
  logic sdram_reset_seen;

  sync_bits #(.W(1)) sdram_reset_to_core (
    .clk (core_clk),
    .rst (1'b0),
    .d   (sdram_reset_request),
    .q   (sdram_reset_seen)
  );

  logic         core_rec_valid, core_rec_ready;
  logic [127:0] core_rec_data;
  logic [CORE_STATUS_W-1:0] core_status;
  logic [9:0]               record_fifo_level;
  logic                     record_fifo_cleared;

  search_core #(.CHANNELS(CHANNELS), .FIELD_UPGRADE(FIELD_UPGRADE)) search (
    .clk             (core_clk),
    .rst             (core_rst),
    .sdram_reset     (sdram_reset_seen),
    .desc_valid      (core_desc_valid),
    .desc_ready      (core_desc_ready),
    .desc            (core_desc),
    .slot_free       (core_slot_free),
    .slot_free_index (core_slot_free_index),
    .slot_free_ready (core_free_ready),
    .rd_en           (tb_rd_en),
    .rd_slot         (tb_rd_slot),
    .rd_addr         (tb_rd_addr),
    .rd_data         (tb_rd_data),
    .rec_valid       (core_rec_valid),
    .rec_ready       (core_rec_ready),
    .rec_data        (core_rec_data),
    .rec_fifo_empty  (record_fifo_level == '0),
    .rec_dropped     (record_fifo_cleared),
    .status          (core_status)
  );

  logic         fifo_rec_valid, fifo_rec_ready;
  logic [127:0] fifo_rec_data;
  logic         eth_rec_valid, eth_rec_ready;
  logic [127:0] eth_rec_data;
  logic         eth_closing_sent, eth_closing_lost;
  logic         record_rst, records_lost, loss_request;
  logic         record_taken, record_dropped, gap_issued;

  async_fifo #(.W(128), .DEPTH_LOG2(9)) record_fifo (
    .wr_clk       (core_clk),
    .wr_rst       (core_rst),
    .wr_valid     (core_rec_valid),
    .wr_ready     (core_rec_ready),
    .wr_data      (core_rec_data),
    .wr_level     (record_fifo_level),
    .wr_far_clear (record_fifo_cleared),
    .rd_clk       (eth_clk),
    .rd_rst       (eth_rst),
    .rd_valid     (fifo_rec_valid),
    .rd_ready     (fifo_rec_ready),
    .rd_data      (fifo_rec_data)
  );

  // ==========================================================================
  // First block number
  // ==========================================================================
  // The word is sent once in the card's life. Both sides take the power-up
  // reset alone, so no domain reset can drop it in flight.
  logic        first_sent = 1'b0;
  logic        first_ready;
  logic        eth_first_valid;
  logic [31:0] eth_first_block;

  toggle_xfer #(.W(32)) first_block_xfer (
    .src_clk   (sdram_clk),
    .src_rst   (sdram_por_rst),
    .src_valid (first_valid && !first_sent),
    .src_ready (first_ready),
    .src_data  (32'(first_block)),
    .dst_clk   (eth_clk),
    .dst_rst   (eth_por_rst),
    .dst_valid (eth_first_valid),
    .dst_ready (1'b1),
    .dst_data  (eth_first_block)
  );

  always_ff @(posedge sdram_clk)
    if (first_valid && first_ready) first_sent <= 1'b1;

  // The upgrade's record closer decodes the chain record type from the
  // record FIFO's block RAM output, which leaves it too little of the eth_clk
  // period, so the upgrade registers that output first. The stage resets
  // with the closer and acts as one more entry of its input.
  logic         closer_in_valid, closer_in_ready;
  logic [127:0] closer_in_data;

  if (FIELD_UPGRADE) begin : upgrade_record_stage
    stream_stage #(.W(128)) record_stage (
      .clk       (eth_clk),
      .rst       (record_rst),
      .in_valid  (fifo_rec_valid),
      .in_ready  (fifo_rec_ready),
      .in_data   (fifo_rec_data),
      .out_valid (closer_in_valid),
      .out_ready (closer_in_ready),
      .out_data  (closer_in_data)
    );
  end else begin : release_1_0_record_path
    assign closer_in_valid = fifo_rec_valid;
    assign fifo_rec_ready  = closer_in_ready;
    assign closer_in_data  = fifo_rec_data;
  end

  record_closer #(.FIELD_UPGRADE(FIELD_UPGRADE)) closer (
    .clk            (eth_clk),
    .rst            (record_rst),
    .in_valid       (closer_in_valid),
    .in_ready       (closer_in_ready),
    .in_data        (closer_in_data),
    .out_valid      (eth_rec_valid),
    .out_ready      (eth_rec_ready),
    .out_data       (eth_rec_data),
    .closing_sent   (eth_closing_sent),
    .closing_lost   (eth_closing_lost),
    .records_lost   (records_lost),
    .loss_request   (loss_request),
    .first_valid    (eth_first_valid),
    .first_block    (eth_first_block),
    .record_taken   (record_taken),
    .record_dropped (record_dropped),
    .gap_issued     (gap_issued)
  );

  // ==========================================================================
  // Status snapshots
  // ==========================================================================
  logic                      link_status_valid, sdram_status_valid, core_status_valid;
  logic [LINK_STATUS_W-1:0]  link_status;
  logic [SDRAM_STATUS_W-1:0] sdram_status;
  logic [CORE_STATUS_W-1:0]  core_status_eth;
  logic [LINK_STATUS_W-1:0]  link_status_eth;
  logic [SDRAM_STATUS_W-1:0] sdram_status_eth;

  assign link_status  = {link_locked, link_rows_good, link_crc_errors, link_length_errors,
                         link_align_losses};
  assign sdram_status = {last_generation, settings.generation, 3'b000, block_reading,
                         block_writing, settings_ok, sdram_initialized,
                         blocks_started, blocks_complete, blocks_lost, rows_dropped, last_block};

  status_push #(.W(LINK_STATUS_W)) link_push (
    .src_clk (link_clk),  .src_rst (link_rst),  .status (link_status),
    .dst_clk (eth_clk),   .dst_rst (eth_rst),   .dst_valid (link_status_valid),
    .dst_data (link_status_eth)
  );

  status_push #(.W(SDRAM_STATUS_W)) sdram_push (
    .src_clk (sdram_clk), .src_rst (sdram_rst), .status (sdram_status),
    .dst_clk (eth_clk),   .dst_rst (eth_rst),   .dst_valid (sdram_status_valid),
    .dst_data (sdram_status_eth)
  );

  status_push #(.W(CORE_STATUS_W)) core_push (
    .src_clk (core_clk),  .src_rst (core_rst),  .status (core_status),
    .dst_clk (eth_clk),   .dst_rst (eth_rst),   .dst_valid (core_status_valid),
    .dst_data (core_status_eth)
  );

  logic [3:0] reset_state;
  logic [4:0] clock_status;

  sync_bits #(.W(9)) eth_status_sync (
    .clk (eth_clk),
    .rst (1'b0),
    .d   ({eth_reset_request, core_reset_request, sdram_reset_request, link_reset_request,
           rx_clock_present, eth_locked, core_locked, sdram_locked,
           link_clock_present}),
    .q   ({reset_state, clock_status})
  );

  // ==========================================================================
  // Ethernet
  // ==========================================================================
  logic        eth_block_sent, eth_inband_link;
  logic        eth_mask_write;
  logic [7:0]  eth_mask_addr;
  logic [31:0] eth_mask_wdata, eth_mask_rdata;

  eth_top #(
    .CHANNELS         (CHANNELS),
    .PHY_RESET_CYCLES (PHY_RESET_CYCLES),
    .POLL_CYCLES      (PHY_POLL_CYCLES),
    .FIELD_UPGRADE    (FIELD_UPGRADE)
  ) ethernet (
    .eth_clk            (eth_clk),
    .eth_rst            (eth_rst),
    .eth_tx_clk         (eth_tx_clk),
    .rgmii_txc          (rgmii_txc),
    .rgmii_tx_ctl       (rgmii_tx_ctl),
    .rgmii_txd          (rgmii_txd),
    .rgmii_rxc          (rgmii_rx_clk),
    .rgmii_rx_ctl       (rgmii_rx_ctl),
    .rgmii_rxd          (rgmii_rxd),
    .phy_mdc            (phy_mdc),
    .phy_mdio           (phy_mdio),
    .phy_reset_n        (phy_reset_n),
    .flash_cs_n         (flash_cs_n),
    .flash_mosi         (flash_mosi),
    .flash_miso         (flash_miso),
    .reconfig_n         (reconfig_n),
    .record_rst         (record_rst),
    .rec_valid          (eth_rec_valid),
    .rec_ready          (eth_rec_ready),
    .rec_data           (eth_rec_data),
    .closing_sent       (eth_closing_sent),
    .closing_lost       (eth_closing_lost),
    .records_lost       (records_lost),
    .loss_request       (loss_request),
    .record_taken       (record_taken),
    .record_dropped     (record_dropped),
    .gap_issued         (gap_issued),
    .block_sent_toggle  (eth_block_sent),
    .inband_link        (eth_inband_link),
    .settings_valid     (eth_settings_valid),
    .settings_ready     (eth_settings_ready),
    .settings           (eth_settings),
    .sdram_in_reset     (reset_state[1]),
    .mask_write         (eth_mask_write),
    .mask_addr          (eth_mask_addr),
    .mask_wdata         (eth_mask_wdata),
    .mask_rdata         (eth_mask_rdata),
    .host_reset_toggle  (host_reset_toggle),
    .reset_state        (reset_state),
    .clock_status       (clock_status),
    .link_status_valid  (link_status_valid),
    .link_status        (link_status_eth),
    .sdram_status_valid (sdram_status_valid),
    .sdram_status       (sdram_status_eth),
    .core_status_valid  (core_status_valid),
    .core_status        (core_status_eth)
  );

  assign flash_wp_n   = 1'b1;
  assign flash_hold_n = 1'b1;

  // mask pages, eth port A, sdram port B
  if (FIELD_UPGRADE) begin : mask_ram
    mask_pages pages (
      .a_clk   (eth_clk),
      .a_write (eth_mask_write),
      .a_addr  (eth_mask_addr),
      .a_wdata (eth_mask_wdata),
      .a_rdata (eth_mask_rdata),
      .b_clk   (sdram_clk),
      .b_addr  (mask_page_addr),
      .b_rdata (mask_page_data)
    );
  end else begin : no_mask_ram
    assign eth_mask_rdata = 32'h0;
    assign mask_page_data = 32'h0;
  end

  // ==========================================================================
  // Status lights
  // ==========================================================================
  logic                                 led_locked, led_inband_link, led_block_sent;
  logic                                 led_block_seen = 1'b0;
  logic [$clog2(LED_HOLD_CYCLES+1)-1:0] led_hold = '0;
  logic [3:0]                           led_state = 4'b1000;

  sync_bits #(.W(1)) led_link_sync (
    .clk (ref_clk),
    .rst (1'b0),
    .d   (link_locked),
    .q   (led_locked)
  );

  sync_bits #(.W(2)) led_eth_sync (
    .clk (ref_clk),
    .rst (1'b0),
    .d   ({eth_block_sent, eth_inband_link}),
    .q   ({led_block_sent, led_inband_link})
  );

  // block record sent within the hold time
  always_ff @(posedge ref_clk) begin
    led_block_seen <= led_block_sent;
    if (led_block_sent != led_block_seen)
      led_hold <= $bits(led_hold)'(LED_HOLD_CYCLES);
    else if (led_hold != 0)
      led_hold <= led_hold - 1'b1;
  end

  // The reset controller holds a domain in reset while its PLL is unlocked,
  // so its four requests cover both causes of led[3]. The in-band link bit
  // stands still when RXC stops, so led[2] also needs the RXC monitor.
  always_ff @(posedge ref_clk)
    led_state <= {link_reset_request | sdram_reset_request | core_reset_request | eth_reset_request,
                  led_inband_link && rx_clock_present, led_hold != 0, led_locked};

  assign led = led_state;

endmodule
