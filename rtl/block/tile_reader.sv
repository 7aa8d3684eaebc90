// ============================================================================
// tile_reader.sv
// Tile reads, normalization and slot handoff
// ============================================================================

module tile_reader
  import dedop_pkg::*;
#(
  parameter int CHANNELS      = 262144,
  parameter bit FIELD_UPGRADE = 1'b0
) (
  input  logic               clk,
  input  logic               rst,

  // buffer manager
  input  logic               read_start,
  input  logic               read_device,
  input  logic [BLOCK_W-1:0] read_block,
  input  settings_t          read_settings,
  input  logic               read_abort,
  input  logic               core_reset_in,  // core domain in reset, synchronized
  output logic               read_done,
  output logic               read_idle,

  input  logic               gap_valid,      // one-cycle pulse, sent only while gap_ready
  output logic               gap_ready,
  input  logic [BLOCK_W-1:0] gap_block,
  input  logic [31:0]        gap_count,
  input  logic [7:0]         gap_cause,

  // statistics, one cycle latency
  output logic               stats_device,
  output logic [7:0]         stats_tile,
  input  logic [30:0]        stats_sum,
  input  logic [46:0]        stats_sum_squares,

  // mask copies, {copy, word}, two cycles latency
  output logic [8:0]         mask_addr,
  input  logic [31:0]        mask_data,

  // SDRAM read commands, one set per device
  output logic [1:0]         cmd_valid,
  input  logic [1:0]         cmd_ready,
  output logic [13:0]        cmd_page,
  output logic [8:0]         cmd_col,
  output logic [9:0]         cmd_len,
  input  logic [31:0]        rd_data [2],
  input  logic [1:0]         rd_valid,

  // tile buffer write side
  output logic               wr_en,
  output logic               wr_slot,
  output logic [4:0]         wr_row,
  output logic [9:0]         wr_addr,
  output logic [15:0]        wr_data,

  // slot return and descriptors toward the core
  input  logic               slot_free,
  input  logic               slot_free_index,
  output logic               desc_valid,
  input  logic               desc_ready,
  output descriptor_t        desc
);

  localparam int TILES = CHANNELS / HOME;

  // The core's reset level comes from a synchronizer elsewhere on the die
  // and is registered here first.
  logic core_reset;

  always_ff @(posedge clk or posedge rst)
    if (rst) core_reset <= 1'b0;
    else     core_reset <= core_reset_in;

  typedef enum logic [2:0] {
    IDLE,
    WAIT_SLOT,
    STATS,
    GAIN,
    BEGIN,
    STREAM,
    DRAIN
  } state_t;

  state_t             state;
  logic               device;
  logic [BLOCK_W-1:0] block;
  settings_t          settings;
  logic [7:0]         tile;
  logic               slot;
  logic [1:0]         slot_busy;
  logic               aborting;
  logic [7:0]         abort_cause;
  logic               last_tile;       // registered with tile

  logic               gain_start;
  logic               gain_abort;
  logic               gain_done;
  logic [15:0]        mu;
  logic [4:0]         k;
  logic [16:0]        m;

  // Home channels use the tile's own gain and the overlap uses the next
  // tile's, because every channel is normalized with its home tile.
  logic [7:0]         gain_tile;
  logic               gain_home;
  logic [15:0]        home_mu, next_mu;
  logic [4:0]         home_k, next_k;
  logic [16:0]        home_m, next_m;
  logic [15:0]        home_mask, next_mask;

  logic               stats_ready;
  logic [4:0]         gain_groups;
  logic [15:0]        gain_mask;

  // --------------------------------------------------------------------------
  // Gain of the tile
  // --------------------------------------------------------------------------
  tile_gain #(.FIELD_UPGRADE(FIELD_UPGRADE)) gain (
    .clk         (clk),
    .rst         (rst),
    .start       (gain_start),
    .abort       (gain_abort),
    .sum         (stats_sum),
    .sum_squares (stats_sum_squares),
    .groups      (gain_groups),
    .done        (gain_done),
    .mu          (mu),
    .sigma       (),
    .k           (k),
    .m           (m)
  );

  assign stats_device = device;
  assign stats_tile   = gain_tile;

  // --------------------------------------------------------------------------
  // Commands: per row, the home page, then 64 words of the next page
  // --------------------------------------------------------------------------
  logic [4:0]  command_row;
  logic        command_overlap;
  logic        commands_left;
  logic [19:0] words_issued;
  logic [19:0] words_received;

  assign cmd_page  = 14'({command_row, 8'b0} + 13'(tile) + 13'(command_overlap));
  assign cmd_col   = '0;
  assign cmd_len   = command_overlap ? 10'd64 : 10'd512;
  assign cmd_valid = (state == STREAM && commands_left && !aborting
                    && !(command_overlap && last_tile))
                   ? (device ? 2'b10 : 2'b01) : 2'b00;

  // The last tile's overlap lies beyond the band. Its 64 words per row are
  // made here once the row's home words are in, with nothing outstanding.
  logic       beyond_active;
  logic [5:0] beyond_count;
  logic       beyond_start;

  assign beyond_start = state == STREAM && commands_left && command_overlap && last_tile
                        && !beyond_active && !aborting && words_received == words_issued;

  // --------------------------------------------------------------------------
  // Data into the normalizer
  // --------------------------------------------------------------------------
  logic [9:0]  in_word;
  logic        in_valid;
  logic        in_beyond;

  logic        overlap_word;
  logic [1:0]  in_masked;

  // Read data arrive from a controller beside its I/O bank and are
  // registered here before any logic.
  logic        read_valid;
  logic [31:0] read_word;

  always_ff @(posedge clk or posedge rst)
    if (rst) read_valid <= 1'b0;
    else     read_valid <= rd_valid[device];

  always_ff @(posedge clk) read_word <= rd_data[device];

  assign in_valid     = (read_valid && !aborting && state == STREAM) || beyond_active;
  assign overlap_word = in_word >= 10'd512;
  assign in_beyond    = last_tile && overlap_word;

  logic        out_valid;
  logic [15:0] out_samples;

  normalizer #(.FIELD_UPGRADE(FIELD_UPGRADE)) normalize (
    .clk         (clk),
    .rst         (rst),
    .in_valid    (in_valid),
    .in_samples  (beyond_active ? 32'd0 : read_word),
    .in_beyond   (in_beyond),
    .in_masked   (in_masked),
    .mu          (overlap_word ? next_mu : home_mu),
    .k           (overlap_word ? next_k  : home_k),
    .m           (overlap_word ? next_m  : home_m),
    .out_valid   (out_valid),
    .out_samples (out_samples)
  );

  // --------------------------------------------------------------------------
  // Masked groups
  // --------------------------------------------------------------------------
  // The gain tile's mask word is addressed from STATS on. STATS lasts five
  // cycles, two for the read, one to pick the tile's half word and two to
  // count its unmasked groups, so g is ready with the gain start. The count
  // is split at the quarters, as in one cycle it missed 178 MHz.
  if (FIELD_UPGRADE) begin : upgrade
    logic [2:0] stats_wait;
    logic [2:0] quarter_groups [4];
    logic       masked_word;

    assign mask_addr = {settings.mask_copy, gain_tile[7:1]};

    always_ff @(posedge clk) begin
      stats_wait <= (state == STATS) ? stats_wait + 1'b1 : 3'd0;
      gain_mask  <= gain_tile[0] ? mask_data[31:16] : mask_data[15:0];
      for (int quarter = 0; quarter < 4; quarter++)
        quarter_groups[quarter] <= 3'($countones(~gain_mask[4*quarter +: 4]));
      gain_groups <= 5'(4'(quarter_groups[0]) + 4'(quarter_groups[1]))
                   + 5'(4'(quarter_groups[2]) + 4'(quarter_groups[3]));
    end

    assign stats_ready = stats_wait == 3'd4;

    // home groups from the tile's own bits, overlap groups from the next tile's
    assign masked_word = overlap_word ? next_mask[4'(in_word[5])] : home_mask[in_word[8:5]];
    assign in_masked   = {2{masked_word}};
  end else begin : release_1_0
    assign mask_addr   = '0;
    assign stats_ready = 1'b1;
    assign gain_groups = '0;
    assign gain_mask   = '0;
    assign in_masked   = '0;
  end

  // --------------------------------------------------------------------------
  // Tile buffer writes, counted at the normalizer output
  // --------------------------------------------------------------------------
  logic [4:0]  out_row;
  logic [9:0]  out_word;
  logic        tile_filled;

  // registered, so the descriptor logic starts from a flip-flop
  always_ff @(posedge clk or posedge rst)
    if (rst) tile_filled <= 1'b0;
    else     tile_filled <= out_valid && out_row == 5'd31 && out_word == 10'(TILE_WORDS - 1);

  // The enable has its own reset, so no write reaches the tile buffer while
  // the domain is in reset. Address and data need none.
  always_ff @(posedge clk or posedge rst)
    if (rst) wr_en <= 1'b0;
    else     wr_en <= out_valid && !aborting;

  always_ff @(posedge clk) begin
    wr_slot <= slot;
    wr_row  <= out_row;
    wr_addr <= out_word;
    wr_data <= out_samples;
  end

  // --------------------------------------------------------------------------
  // Descriptors
  // --------------------------------------------------------------------------
  descriptor_t queued_gap;
  descriptor_t tile_done;
  descriptor_t aborted;
  logic        drained;

  always_comb begin
    queued_gap           = '0;
    queued_gap.block     = gap_block;
    queued_gap.gap       = 1'b1;
    queued_gap.gap_cause = gap_cause;
    queued_gap.gap_count = gap_count;

    tile_done            = '0;
    tile_done.block      = block;
    tile_done.tile       = tile;
    tile_done.mu         = home_mu;
    tile_done.settings   = settings;
    tile_done.slot       = slot;
    tile_done.first_tile = (tile == 8'd0);
    tile_done.last_tile  = last_tile;

    aborted              = '0;
    aborted.block        = block;
    aborted.gap          = 1'b1;
    aborted.gap_cause    = abort_cause;
    aborted.gap_count    = 32'd1;
    aborted.settings     = settings;
  end

  always_ff @(posedge clk) drained <= (state == DRAIN) && (words_received == words_issued);

  // The descriptor register follows its source while nothing is offered and
  // holds from the cycle desc_valid rises.
  always_ff @(posedge clk)
    if (!desc_valid)
      desc <= (state == IDLE)  ? queued_gap :
              (state == DRAIN) ? aborted    : tile_done;

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      beyond_count    <= '0;
      block           <= '0;
      command_overlap <= '0;
      command_row     <= '0;
      device          <= '0;
      gain_home       <= '0;
      gain_tile       <= '0;
      home_k          <= '0;
      home_m          <= '0;
      home_mask       <= '0;
      home_mu         <= '0;
      in_word         <= '0;
      next_k          <= '0;
      next_m          <= '0;
      next_mask       <= '0;
      next_mu         <= '0;
      out_row         <= '0;
      out_word        <= '0;
      settings        <= '0;
      tile            <= '0;
      last_tile       <= 1'b0;
      state          <= IDLE;
      slot           <= 1'b0;
      slot_busy      <= '0;
      aborting       <= 1'b0;
      abort_cause    <= GAP_ABORT;
      gain_start     <= 1'b0;
      gain_abort     <= 1'b0;
      read_done      <= 1'b0;
      desc_valid     <= 1'b0;
      commands_left  <= 1'b0;
      beyond_active  <= 1'b0;
      words_issued   <= '0;
      words_received <= '0;
    end else begin
      gain_start <= 1'b0;
      gain_abort <= 1'b0;
      read_done  <= 1'b0;

      if (slot_free) slot_busy[slot_free_index] <= 1'b0;
      if (desc_valid && desc_ready) desc_valid <= 1'b0;

      // A core reset forgets both slots and the block being searched, so a
      // waiting tile descriptor is withdrawn and the read ends as lost.
      if (core_reset) begin
        slot_busy <= '0;
        if (desc_valid && !desc.gap) desc_valid <= 1'b0;
      end

      if ((cmd_valid & cmd_ready) != 2'b00 || (beyond_active && beyond_count == 6'd63)) begin
        if ((cmd_valid & cmd_ready) != 2'b00) words_issued <= words_issued + 20'(cmd_len);
        if (command_overlap) begin
          command_overlap <= 1'b0;
          command_row     <= command_row + 1'b1;
          if (command_row == 5'd31) commands_left <= 1'b0;
        end else begin
          command_overlap <= 1'b1;
        end
      end

      if (beyond_start) begin
        beyond_active <= 1'b1;
        beyond_count  <= '0;
      end else if (beyond_active) begin
        beyond_count <= beyond_count + 1'b1;
        if (beyond_count == 6'd63) beyond_active <= 1'b0;
      end
      if (read_valid && state != IDLE) words_received <= words_received + 1'b1;

      if (in_valid) in_word <= (in_word == 10'(TILE_WORDS - 1)) ? 10'd0 : in_word + 1'b1;

      if (out_valid) begin
        if (out_word == 10'(TILE_WORDS - 1)) begin
          out_word <= '0;
          out_row  <= out_row + 1'b1;
        end else begin
          out_word <= out_word + 1'b1;
        end
      end

      if (read_abort && state != IDLE) begin
        aborting    <= 1'b1;
        abort_cause <= GAP_ABORT;
      end else if (core_reset && state != IDLE && !aborting) begin
        aborting    <= 1'b1;
        abort_cause <= GAP_RESET;
      end

      unique case (state)
        IDLE:
          if (read_start) begin
            device   <= read_device;
            block    <= read_block;
            settings <= read_settings;
            tile      <= '0;
            last_tile <= (TILES == 1);
            aborting <= 1'b0;
            state    <= WAIT_SLOT;
          end else if (gap_valid && !desc_valid) begin
            desc_valid <= 1'b1;
          end

        WAIT_SLOT:
          if (aborting || read_abort || core_reset) begin
            state <= DRAIN;
          end else if (!slot_busy[slot] && !desc_valid) begin
            slot_busy[slot] <= 1'b1;
            if (tile == 8'd0) begin
              gain_tile <= 8'd0;
              gain_home <= 1'b1;
              state     <= STATS;
            end else begin
              home_mu   <= next_mu;
              home_k    <= next_k;
              home_m    <= next_m;
              home_mask <= next_mask;
              if (last_tile) begin
                state <= BEGIN;
              end else begin
                gain_tile <= tile + 1'b1;
                gain_home <= 1'b0;
                state     <= STATS;
              end
            end
          end

        STATS:
          if (stats_ready) begin
            gain_start <= 1'b1;
            state      <= GAIN;
          end

        // A cut read stops the gain calculation too, so the next read's
        // start is not lost to a calculation still running for this one.
        GAIN:
          if (aborting || read_abort || core_reset) begin
            slot_busy[slot] <= 1'b0;
            gain_abort      <= 1'b1;
            state           <= DRAIN;
          end else if (gain_done) begin
            if (gain_home) begin
              home_mu   <= mu;
              home_k    <= k;
              home_m    <= m;
              home_mask <= gain_mask;
            end else begin
              next_mu   <= mu;
              next_k    <= k;
              next_m    <= m;
              next_mask <= gain_mask;
            end
            if (gain_home && !last_tile) begin
              gain_tile <= 8'd1;
              gain_home <= 1'b0;
              state     <= STATS;
            end else begin
              state <= BEGIN;
            end
          end

        BEGIN: begin
          command_row     <= '0;
          command_overlap <= 1'b0;
          commands_left   <= 1'b1;
          in_word         <= '0;
          out_row         <= '0;
          out_word        <= '0;
          state           <= STREAM;
        end

        STREAM:
          if (aborting || read_abort || core_reset) begin
            slot_busy[slot] <= 1'b0;
            state           <= DRAIN;
          end else if (tile_filled) begin
            desc_valid      <= 1'b1;
            slot            <= !slot;
            if (last_tile) begin
              read_done <= 1'b1;
              state     <= IDLE;
            end else begin
              tile      <= tile + 1'b1;
              last_tile <= (tile == 8'(TILES - 2));
              state <= WAIT_SLOT;
            end
          end

        // The aborted block's gap leaves after the reads already issued
        // have returned, ahead of anything the buffer manager queued.
        DRAIN:
          if (drained && !desc_valid) begin
            desc_valid     <= 1'b1;
            aborting       <= 1'b0;
            read_done      <= 1'b1;
            state          <= IDLE;
          end

        default:
          state <= IDLE;
      endcase
    end
  end

  assign read_idle = (state == IDLE) && !read_start;
  assign gap_ready = (state == IDLE) && !read_start && !desc_valid;

`ifndef SYNTHESIS
  always @(posedge clk)
    if (!rst && gap_valid && !gap_ready)
      $error("tile_reader: gap event while the reader cannot take it");
`endif

endmodule
