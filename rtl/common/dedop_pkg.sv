// ============================================================================
// dedop_pkg.sv
// Shared constants, settings and record formats
// ============================================================================

package dedop_pkg;

  // ---------------------------------------------------------------------------
  // Geometry
  // ---------------------------------------------------------------------------
  localparam int ROWS          = 32;
  localparam int HOME          = 1024;
  localparam int OVERLAP       = 128;
  localparam int TILE_CHANNELS = HOME + OVERLAP;   // 1,152
  localparam int TILE_WORDS    = TILE_CHANNELS / 2; // 576 SDRAM words per tile row
  localparam int PASS_COLUMNS  = HOME + 31;        // 1,055
  localparam int PASSES        = 8;
  localparam int MAX_DRIFT     = 124;

  localparam int Q_W      = 8;
  localparam int SUM_W    = 13;
  localparam int CHAN_W   = 18;   // enough for 262,144 channels
  localparam int TILE_W   = 8;    // up to 256 tiles
  localparam int BLOCK_W  = 32;

  // ---------------------------------------------------------------------------
  // Normalization constants
  // ---------------------------------------------------------------------------
  localparam int Q0     = 48;
  localparam int GAIN_G = 4;       // one sigma = 2**GAIN_G steps

  // ---------------------------------------------------------------------------
  // Link frame
  // ---------------------------------------------------------------------------
  localparam int           LINK_W         = 20;
  localparam logic [19:0]  LINK_TRAIN     = 20'h11111;
  localparam logic [19:0]  LINK_SYNC      = 20'hA5C3E;
  localparam logic [19:0]  LINK_IDLE      = 20'h00000;
  localparam logic [31:0]  CRC32_POLY     = 32'h04C11DB7;

  // ---------------------------------------------------------------------------
  // Settings snapshot
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [SUM_W-1:0]  threshold;
    logic signed [7:0] drift_min;
    logic signed [7:0] drift_max;
    logic [CHAN_W-1:0] chan_lo;
    logic [CHAN_W-1:0] chan_hi;
    logic [7:0]        generation;
    logic              chain_enable;
    logic [3:0]        chain_chan_tol;
    logic [3:0]        chain_drift_tol;
    logic              mask_page;    // page named by the eth domain
    logic [1:0]        mask_copy;    // sdram copy, set where the word is taken
  } settings_t;

  localparam logic [SUM_W-1:0] THRESHOLD_RESET = 13'd2200;
  localparam logic [3:0]       CHAIN_TOL_RESET = 4'd2;

  // ---------------------------------------------------------------------------
  // Channel-group mask (field upgrade)
  // ---------------------------------------------------------------------------
  localparam int GROUP           = 64;
  localparam int GROUPS_PER_TILE = HOME / GROUP;    // 16
  localparam int MASK_GROUPS     = 4096;            // 262,144 / 64
  localparam int MASK_WORDS      = MASK_GROUPS / 32; // 128
  localparam int MASK_COPIES     = 4;

  // ---------------------------------------------------------------------------
  // Records (16 bytes, byte 0 in bits 127:120)
  // ---------------------------------------------------------------------------
  localparam logic [7:0] REC_HIT   = 8'h01;
  localparam logic [7:0] REC_GAP   = 8'h02;
  localparam logic [7:0] REC_BLOCK = 8'h03;
  localparam logic [7:0] REC_CHAIN = 8'h04;

  localparam logic [7:0] GAP_CRC      = 8'd1;
  localparam logic [7:0] GAP_MISSING  = 8'd2;
  localparam logic [7:0] GAP_SEQUENCE = 8'd3;
  localparam logic [7:0] GAP_LINK     = 8'd4;
  localparam logic [7:0] GAP_ABORT    = 8'd5;
  localparam logic [7:0] GAP_RESET    = 8'd6;
  localparam logic [7:0] GAP_ETH_LINK = 8'd7;

  typedef logic [127:0] record_t;

  function automatic record_t hit_record(input logic signed [7:0] drift,
                                         input logic [15:0] power,
                                         input logic [31:0] block,
                                         input logic [31:0] channel,
                                         input logic [15:0] mu,
                                         input logic [7:0]  generation);
    return {REC_HIT, drift, power, block, channel, mu, generation, 8'h00};
  endfunction

  function automatic record_t gap_record(input logic [7:0]  cause,
                                         input logic [31:0] block,
                                         input logic [31:0] count);
    return {REC_GAP, cause, 16'h0000, block, count, 32'h0};
  endfunction

  function automatic record_t block_record(input logic [31:0] block,
                                           input logic [31:0] hits,
                                           input logic [7:0]  generation);
    return {REC_BLOCK, 8'h00, 16'h0000, block, hits, 16'h0000, generation, 8'h00};
  endfunction

  // ---------------------------------------------------------------------------
  // Status snapshots toward the eth domain
  // ---------------------------------------------------------------------------
  localparam int LINK_STATUS_W  = 1 + 32 + 16 + 16 + 16;
  localparam int SDRAM_STATUS_W = 24 + 5 * 32;
  localparam int CORE_STATUS_W  = 2 + 5 * 32;

  // ---------------------------------------------------------------------------
  // Slot descriptor, sdram to core
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [BLOCK_W-1:0] block;
    logic [TILE_W-1:0]  tile;
    logic [15:0]        mu;
    settings_t          settings;
    logic               slot;
    logic               first_tile;
    logic               last_tile;
    logic               gap;        // no tile data, gap event only
    logic [7:0]         gap_cause;
    logic [31:0]        gap_count;
  } descriptor_t;

endpackage
