// ============================================================================
// search_core.sv
// Shear reader, engine, hit finder and record order
// ============================================================================

module search_core
  import dedop_pkg::*;
#(
  parameter int CHANNELS      = 262144,
  parameter bit FIELD_UPGRADE = 1'b0
) (
  input  logic                     clk,
  input  logic                     rst,

  // sdram domain in reset, synchronized
  input  logic                     sdram_reset = 1'b0,

  // descriptors in arrival order, tiles and gap events
  input  logic                     desc_valid,
  output logic                     desc_ready,
  input  descriptor_t              desc,

  // slot return, held until taken, one per tile once its last column is read
  output logic                     slot_free,
  output logic                     slot_free_index,
  input  logic                     slot_free_ready = 1'b1,

  // tile buffer read side
  output logic                     rd_en,
  output logic                     rd_slot,
  output logic [10:0]              rd_addr [ROWS],
  input  logic [7:0]               rd_data [ROWS],

  // hit, gap and block records in block order
  output logic                     rec_valid,
  input  logic                     rec_ready,
  output record_t                  rec_data,

  // Record FIFO toward the eth domain is empty, seen from the write side.
  // Left unconnected it reads high and the first tile of a block is not held.
  input  logic                     rec_fifo_empty = 1'b1,

  // Record FIFO cleared by an eth reset, one pulse from the write side
  input  logic                     rec_dropped = 1'b0,

  output logic [CORE_STATUS_W-1:0] status
);

  localparam int TAG_W = 15;

  typedef enum logic [2:0] {IDLE, CHECK, SKIP, EVENT, HITS, BLOCK} state_t;

  state_t state;
  logic   head_gap;
  logic   retire;

  // ==========================================================================
  // Slots after an sdram reset
  // ==========================================================================
  // An sdram reset frees both tile-buffer slots on the tile reader's side,
  // and the reader refills them with the first block completed after it,
  // even while a stalled record path still holds the core here. The queues
  // and the search pipeline are therefore held in reset while the sdram
  // reset is seen, which drops every tile held here without a slot return.
  // Records already formed and the last block reported are kept.
  logic pipe_rst, flushing;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      pipe_rst <= 1'b1;
    else
      pipe_rst <= sdram_reset;
  end

  // The record order takes its own copy, away from the reset fan-out. Its
  // reset value differs, so the two registers are not merged.
  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      flushing <= 1'b0;
    else
      flushing <= sdram_reset;
  end

  // ==========================================================================
  // Descriptor queues
  // ==========================================================================
  // Every descriptor enters the event queue, which sets the record order.
  // Tile descriptors also enter the tile queue, read at four points: the
  // slot offered to the shear reader, the slot to free, the tile at the
  // engine output and the tile being retired. Four entries cover a retiring
  // tile, one in the engine and one waiting in each buffer slot.
  typedef struct packed {
    logic               gap;
    logic [7:0]         cause;
    logic [BLOCK_W-1:0] block;
    logic [31:0]        count;
  } event_t;

  typedef struct packed {
    logic [BLOCK_W-1:0] block;
    logic [TILE_W-1:0]  tile;
    logic [15:0]        mu;
    settings_t          settings;
    logic               slot;
    logic               first_tile;
    logic               last_tile;
  } tile_t;

  localparam int TILE_LOG2  = 2;
  localparam int EVENT_LOG2 = 3;

  tile_t               tile_queue  [1 << TILE_LOG2];
  event_t              event_queue [1 << EVENT_LOG2];
  logic [TILE_LOG2:0]  tile_write, tile_take, tile_free, tile_engine, tile_retire;
  logic [EVENT_LOG2:0] event_write, event_retire;
  logic                running;
  logic                accept;

  // desc_ready is registered and leaves room for the descriptor taken in
  // the cycle it is formed.
  assign accept = desc_valid && desc_ready;

  always_ff @(posedge clk) begin
    if (accept) begin
      event_queue[event_write[EVENT_LOG2-1:0]] <= {desc.gap, desc.gap_cause, desc.block,
                                                   desc.gap_count};
      if (!desc.gap)
        tile_queue[tile_write[TILE_LOG2-1:0]] <= {desc.block, desc.tile, desc.mu, desc.settings,
                                                  desc.slot, desc.first_tile, desc.last_tile};
    end
  end

  // ==========================================================================
  // Shear reader
  // ==========================================================================
  logic             en, hold, reader_en, reader_hold;
  logic             slot_taken, slot_done;
  logic             col_valid, col_first;
  logic [2:0]       col_pass;
  logic [10:0]      col_index;
  logic [Q_W-1:0]   col_data [ROWS];

  // The shear reader sits at the far end of the pipeline from the hit
  // finder, so it takes hold one cycle late and the skid below keeps the
  // column it makes in the first held cycle.
  assign en        = !hold;
  assign reader_en = !reader_hold;

  always_ff @(posedge clk or posedge pipe_rst) begin
    if (pipe_rst)
      reader_hold <= 1'b1;
    else
      reader_hold <= hold;
  end

  // The first tile of a block starts only when every earlier record has left
  // the record FIFO, so that FIFO never holds records of two blocks. The
  // offer is registered. It can stay up a cycle after the take, which the
  // shear reader ignores while it runs the slot.
  tile_t       next_tile;
  logic        next_ready, offer_valid, offer_slot;

  assign next_tile  = tile_queue[tile_take[TILE_LOG2-1:0]];

  // with the upgrade the chain matcher must be empty too
  if (FIELD_UPGRADE) begin : upgrade_offer
    assign next_ready = tile_take != tile_write
                        && (!next_tile.first_tile
                            || (tile_take == tile_retire && state == HITS && upgrade.records_out
                                && rec_fifo_empty));
  end else begin : release_1_0_offer
    assign next_ready = tile_take != tile_write
                        && (!next_tile.first_tile
                            || (tile_take == tile_retire && state == HITS && !rec_valid
                                && rec_fifo_empty));
  end

  always_ff @(posedge clk or posedge pipe_rst) begin
    if (pipe_rst) begin
      offer_valid <= 1'b0;
      offer_slot  <= 1'b0;
    end else begin
      offer_valid <= next_ready && !slot_taken;
      offer_slot  <= next_tile.slot;
    end
  end

  shear_reader reader (
    .clk           (clk),
    .rst           (pipe_rst),
    .en            (reader_en),
    .slot_valid    (offer_valid),
    .slot          (offer_slot),
    .slot_taken    (slot_taken),
    .slot_done     (slot_done),
    .col_valid     (col_valid),
    .col_pass      (col_pass),
    .col_index     (col_index),
    .col_first     (col_first),
    .col_data      (col_data),
    .rd_en         (rd_en),
    .rd_slot       (rd_slot),
    .rd_addr       (rd_addr),
    .rd_data       (rd_data)
  );

  // ==========================================================================
  // Reader skid
  // ==========================================================================
  // The skid copies every column that the reader moves on from, and the
  // one copied in the first held cycle is the one the engine missed. Its
  // registers take their own late copy of hold, which leaves reader_hold to
  // the shear reader's side of the die. That copy starts low, so the two
  // registers are not merged, and the skid then copies one column more after
  // a reset, which skid_full ignores.
  logic             skid_full, skid_valid, skid_hold;
  logic [TAG_W-1:0] skid_tag;
  logic [Q_W-1:0]   skid_data [ROWS];
  logic             feed_valid;
  logic [TAG_W-1:0] feed_tag;
  logic [Q_W-1:0]   feed_data [ROWS];

  always_ff @(posedge clk or posedge pipe_rst) begin
    if (pipe_rst) begin
      skid_full <= 1'b0;
      skid_hold <= 1'b0;
    end else begin
      skid_hold <= hold;
      if (en)
        skid_full <= 1'b0;
      else if (reader_en)
        skid_full <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_hold) begin
      skid_valid <= col_valid;
      skid_tag   <= {col_pass, col_index, col_first};
      for (int row = 0; row < ROWS; row++) skid_data[row] <= col_data[row];
    end
  end

  // The column taken by the engine is registered next to the skid, so the
  // skid select and the long route to the engine's first stage lie in
  // different cycles.
  always_ff @(posedge clk or posedge pipe_rst) begin
    if (pipe_rst)
      feed_valid <= 1'b0;
    else if (en)
      feed_valid <= skid_full ? skid_valid : col_valid;
  end

  always_ff @(posedge clk) begin
    if (en) begin
      feed_tag  <= skid_full ? skid_tag : {col_pass, col_index, col_first};
      for (int row = 0; row < ROWS; row++) feed_data[row] <= skid_full ? skid_data[row] : col_data[row];
    end
  end

  // ==========================================================================
  // Engine
  // ==========================================================================
  logic             engine_valid;
  logic [TAG_W-1:0] engine_tag;
  logic [SUM_W-1:0] engine_sum [ROWS];

  taylor_engine #(.TAG_W(TAG_W)) engine (
    .clk       (clk),
    .rst       (pipe_rst),
    .en        (en),
    .in_valid  (feed_valid),
    .in_tag    (feed_tag),
    .in_col    (feed_data),
    .out_valid (engine_valid),
    .out_tag   (engine_tag),
    .out_sum   (engine_sum)
  );

  // ==========================================================================
  // Hit finder
  // ==========================================================================
  // The hit finder samples the descriptor with the tile's first column at
  // the engine output, which is where the engine pointer moves on.
  typedef struct packed {
    logic [BLOCK_W-1:0] block;
    logic [TILE_W-1:0]  tile;
    logic [15:0]        mu;
    settings_t          settings;
    logic               first_tile;
  } engine_tile_t;

  logic         engine_first;
  logic         hit_valid, hit_ready, hit_tile_done;
  record_t      hit_data;
  tile_t        engine_next;
  engine_tile_t engine_tile;
  descriptor_t  engine_desc;

  assign engine_first = en && engine_valid && engine_tag[0];
  assign engine_next  = tile_queue[tile_engine[TILE_LOG2-1:0]];

  // registered, since the engine pointer moves thousands of cycles before
  // the next tile's first column
  always_ff @(posedge clk)
    engine_tile <= {engine_next.block, engine_next.tile, engine_next.mu, engine_next.settings,
                    engine_next.first_tile};

  always_comb begin
    engine_desc            = '0;
    engine_desc.block      = engine_tile.block;
    engine_desc.tile       = engine_tile.tile;
    engine_desc.mu         = engine_tile.mu;
    engine_desc.settings   = engine_tile.settings;
    engine_desc.first_tile = engine_tile.first_tile;
  end

  hit_finder #(.CHANNELS(CHANNELS)) finder (
    .clk       (clk),
    .rst       (pipe_rst),
    .in_valid  (engine_valid),
    .in_tag    (engine_tag),
    .in_sum    (engine_sum),
    .desc      (engine_desc),
    .hold      (hold),
    .rec_valid (hit_valid),
    .rec_ready (hit_ready),
    .rec_data  (hit_data),
    .tile_done (hit_tile_done)
  );

`ifndef SYNTHESIS
  // --------------------------------------------------------------------------
  // Column contract
  // --------------------------------------------------------------------------
  // The hit finder's best-path RAM has no forwarding, so a column (pass and
  // index) must not come again within four valid columns.
  logic [3:0][14:0] recent;
  logic [13:0]      column;
  logic             repeated;

  assign column   = engine_tag[TAG_W-1:1];
  assign repeated = (recent[0][14] && recent[0][13:0] == column)
                    || (recent[1][14] && recent[1][13:0] == column)
                    || (recent[2][14] && recent[2][13:0] == column)
                    || (recent[3][14] && recent[3][13:0] == column);

  always @(posedge clk or posedge pipe_rst) begin
    if (pipe_rst) begin
      recent <= '0;
    end else if (en && engine_valid) begin
      assert (!repeated)
        else $error("search_core: pass %0d column %0d again within four columns",
                    column[13:11], column[10:0]);
      recent <= {recent[2:0], {1'b1, column}};
    end
  end
`endif

  // ==========================================================================
  // Queue pointers and slot return
  // ==========================================================================
  tile_t       free_tile, retire_tile;
  event_t      head_event;

  assign free_tile   = tile_queue[tile_free[TILE_LOG2-1:0]];
  assign retire_tile = tile_queue[tile_retire[TILE_LOG2-1:0]];
  assign head_event  = event_queue[event_retire[EVENT_LOG2-1:0]];

  always_ff @(posedge clk or posedge pipe_rst) begin
    if (pipe_rst) begin
      running         <= 1'b0;
      desc_ready      <= 1'b0;
      tile_write      <= '0;
      tile_take       <= '0;
      tile_free       <= '0;
      tile_engine     <= '0;
      tile_retire     <= '0;
      event_write     <= '0;
      event_retire    <= '0;
    end else begin
      running    <= 1'b1;
      desc_ready <= running
                    && (tile_write - tile_retire) < (TILE_LOG2+1)'((1 << TILE_LOG2) - 1)
                    && (event_write - event_retire) < (EVENT_LOG2+1)'((1 << EVENT_LOG2) - 1);

      if (accept) begin
        event_write <= event_write + 1'b1;
        if (!desc.gap)
          tile_write <= tile_write + 1'b1;
      end

      if (slot_taken)
        tile_take <= tile_take + 1'b1;

      if (slot_done)
        tile_free <= tile_free + 1'b1;

      if (engine_first)
        tile_engine <= tile_engine + 1'b1;

      if (retire) begin
        event_retire <= event_retire + 1'b1;
        if (!head_gap)
          tile_retire <= tile_retire + 1'b1;
      end
    end
  end

  // A return waits until the crossing takes it, which it cannot while it is
  // busy with the last one or closed by a reset. Both slots can be waiting,
  // and they leave in the order read.
  logic free_second, free_second_index;
  logic free_taken;

  assign free_taken = slot_free && slot_free_ready;

  always_ff @(posedge clk or posedge pipe_rst) begin
    if (pipe_rst) begin
      slot_free         <= 1'b0;
      slot_free_index   <= 1'b0;
      free_second       <= 1'b0;
      free_second_index <= 1'b0;
    end else begin
      if (free_taken) begin
        slot_free       <= free_second;
        slot_free_index <= free_second_index;
        free_second     <= 1'b0;
      end

      if (slot_done) begin
        if (!slot_free || (free_taken && !free_second)) begin
          slot_free       <= 1'b1;
          slot_free_index <= free_tile.slot;
        end else begin
          free_second       <= 1'b1;
          free_second_index <= free_tile.slot;
        end
      end
    end
  end

  // ==========================================================================
  // Record order
  // ==========================================================================
  // Each event is checked against the last reported block first. A jump
  // forward gives one cause 6 record for the blocks in between, and a jump
  // back is a sequence restart that reports nothing. A block record needs
  // every tile from tile 0 on, in order.
  logic [BLOCK_W-1:0] head_block, head_count, head_end, skip_count;
  logic [7:0]         head_cause, head_generation;
  logic [TILE_W-1:0]  head_tile, expected_tile;
  logic               head_first, head_last, intact;
  logic [BLOCK_W-1:0] last_block, after_last;
  logic               known, skip, same_block, in_order;
  logic [31:0]        block_hits;

  logic [31:0]        blocks_searched, hit_records, gap_records, stall_cycles;

  // Records leave through two entries, so that rec_ready reaches only the
  // read pointer and the record decisions work from registers.
  record_t            out_queue [2];
  logic [1:0]         out_write, out_read;
  logic               out_free, push;
  record_t            push_data;

  // With the upgrade the record order feeds the chain matcher, and the
  // record output below takes the matcher's output.
  if (FIELD_UPGRADE) begin : upgrade_free
    assign out_free  = upgrade.stage_free;
    assign rec_valid = upgrade.present;
  end else begin : release_1_0_free
    assign out_free  = (out_write - out_read) != 2'd2;
    assign rec_valid = out_write != out_read;
  end

  // Hits lost behind the record FIFO
  // An eth reset drops the records that the FIFO had accepted, while the
  // block goes on here. If hits of the open block were among them, its block
  // record is replaced by a gap record of cause 6 as it leaves, which also
  // covers a block record already waiting in the two entries.
  //
  // An sdram reset that cuts the open block ends it here without a block
  // record. Unless that block record already waits in the two entries, the
  // flush clears the mark, and records formed before the flush can no longer
  // set it. Otherwise a block restarted onto the same number would lose its
  // block record to the old mark.
  record_t            out_head;
  logic [1:0]         out_cut, out_block;
  logic               block_waiting;
  logic               sent_hit, dropped;
  logic [BLOCK_W-1:0] sent_block, dropped_block;

  assign out_head      = out_queue[out_read[0]];
  assign block_waiting = (rec_valid && out_block[out_read[0]])
                         || (!out_free && out_block[!out_read[0]]);
  if (FIELD_UPGRADE) begin : upgrade_data
    assign rec_data = upgrade.record_out;
  end else begin : release_1_0_data
    assign rec_data = dropped && out_head[127:120] == REC_BLOCK && out_head[95:64] == dropped_block
                      ? gap_record(GAP_RESET, dropped_block, 32'd1) : out_head;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      sent_hit      <= 1'b0;
      sent_block    <= '0;
      dropped       <= 1'b0;
      dropped_block <= '0;
      out_cut       <= '0;
      out_block     <= '0;
    end else begin
      if (push) begin
        out_cut[out_write[0]]   <= 1'b0;
        out_block[out_write[0]] <= push_data[127:120] == REC_BLOCK;
      end

      // The head entry is read ahead of the replacement, which changes only
      // a block record's type, so the replacement stays off these enables.
      if (rec_valid && rec_ready) begin
        sent_hit   <= out_head[127:120] == REC_HIT && !out_cut[out_read[0]];
        sent_block <= out_head[95:64];
        if (out_head[127:120] != REC_HIT)
          dropped <= 1'b0;
      end

      if (rec_dropped && sent_hit) begin
        dropped       <= 1'b1;
        dropped_block <= sent_block;
      end

      // open block cut by the flush
      if (flushing && !block_waiting) begin
        out_cut  <= 2'b11;
        sent_hit <= 1'b0;
        dropped  <= 1'b0;
      end
    end
  end

  assign hit_ready = state == HITS && out_free;
  assign retire    = (state == EVENT && head_gap && out_free)
                     || (state == HITS && hit_tile_done && !(head_last && intact))
                     || (state == BLOCK && out_free);

  always_comb begin
    push      = 1'b0;
    push_data = hit_data;
    case (state)
      SKIP: begin
        push      = skip && out_free;
        push_data = gap_record(GAP_RESET, after_last, skip_count);
      end
      EVENT: begin
        push      = head_gap && out_free;
        push_data = gap_record(head_cause, head_block, head_count);
      end
      HITS:
        push = hit_valid && hit_ready;
      BLOCK: begin
        push      = out_free;
        push_data = block_record(head_block, block_hits, head_generation);
      end
      default: ;
    endcase

    // an event dropped by the flush leaves no record
    if (flushing)
      push = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (push)
      out_queue[out_write[0]] <= push_data;

    if (state == IDLE) begin
      head_gap        <= head_event.gap;
      head_block      <= head_event.block;
      head_count      <= head_event.count;
      head_cause      <= head_event.cause;
      head_tile       <= retire_tile.tile;
      head_first      <= retire_tile.first_tile;
      head_last       <= retire_tile.last_tile;
      head_generation <= retire_tile.settings.generation;
    end

    if (state == CHECK) begin
      head_end   <= head_block + head_count;
      skip       <= known && head_block > after_last;
      skip_count <= head_block - after_last;
      same_block <= known && head_block == last_block;
      in_order   <= head_tile == expected_tile;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state           <= IDLE;
      out_write       <= '0;
      out_read        <= '0;
      known           <= 1'b0;
      intact          <= 1'b0;
      expected_tile   <= '0;
      last_block      <= '0;
      after_last      <= '0;
      block_hits      <= '0;
    end else begin
      if (push)
        out_write <= out_write + 1'b1;
      if (rec_valid && rec_ready)
        out_read <= out_read + 1'b1;

      if (flushing) begin
        state  <= IDLE;
        intact <= 1'b0;
      end else case (state)
        IDLE:
          if (event_retire != event_write)
            state <= CHECK;

        CHECK:
          state <= SKIP;

        SKIP:
          if (!skip || out_free)
            state <= EVENT;

        EVENT:
          if (head_gap) begin
            if (out_free) begin
              known       <= 1'b1;
              last_block  <= head_end - 1'b1;
              after_last  <= head_end;
              state       <= IDLE;
            end
          end else begin
            if (head_first || !same_block)
              block_hits <= '0;
            intact        <= head_first || (intact && same_block && in_order);
            expected_tile <= head_tile + 1'b1;
            known         <= 1'b1;
            last_block    <= head_block;
            after_last    <= head_block + 1'b1;
            state         <= HITS;
          end

        HITS: begin
          if (push)
            block_hits <= block_hits + 1'b1;
          if (hit_tile_done) begin
            if (head_last && intact)
              state <= BLOCK;
            else
              state <= IDLE;
          end
        end

        BLOCK:
          if (out_free)
            state <= IDLE;

        default:
          state <= IDLE;
      endcase
    end
  end

  if (FIELD_UPGRADE) begin : upgrade
    // ------------------------------------------------------------------------
    // Chain matcher
    // ------------------------------------------------------------------------
    // Every tile of a block carries the block's settings, so the head tile
    // gives the chaining settings of each record.
    typedef struct packed {
      record_t    data;
      logic       enable;
      logic       first;
      logic [3:0] chan_tol;
      logic [3:0] drift_tol;
    } staged_t;

    logic       chain_enable;
    logic [3:0] chain_chan_tol, chain_drift_tol;
    logic       matcher_ready, matcher_empty;
    logic       chained_valid;
    record_t    chained_data;
    logic       closed_valid, closed_as_block;
    logic       entry_free;

    always_ff @(posedge clk) begin
      if (state == IDLE) begin
        chain_enable    <= retire_tile.settings.chain_enable;
        chain_chan_tol  <= retire_tile.settings.chain_chan_tol;
        chain_drift_tol <= retire_tile.settings.chain_drift_tol;
      end
    end

    // The matcher's input decodes the record on its way into LUT RAM, so the
    // record order's output is registered first, with a skid entry that
    // keeps stage_free a flip-flop. The flush empties both, as it does the
    // matcher.
    logic               staged_valid, spare_valid, stage_free;
    staged_t            staged, spare, offered;
    logic               offered_first, pushed_open;
    logic [BLOCK_W-1:0] pushed_block;

    assign stage_free = !spare_valid;
    assign offered    = {push_data, chain_enable, offered_first, chain_chan_tol, chain_drift_tol};

    // First hit of a block, in push order, which is the matcher's order. A
    // hit opens its block, and a block or gap record closes it. A hit is
    // pushed only in HITS and from hit_data, which is decoded directly, so
    // the push_data select stays off this path.
    assign offered_first = state == HITS && hit_data[127:120] == REC_HIT
                           && (!pushed_open || hit_data[95:64] != pushed_block);

    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        pushed_open  <= 1'b0;
        pushed_block <= '0;
      end else if (flushing) begin
        pushed_open  <= 1'b0;
      end else if (push) begin
        if (push_data[127:120] == REC_HIT) begin
          pushed_open  <= 1'b1;
          pushed_block <= hit_data[95:64];
        end else if (push_data[127:120] == REC_BLOCK || push_data[127:120] == REC_GAP) begin
          pushed_open  <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        staged_valid <= 1'b0;
        spare_valid  <= 1'b0;
      end else if (flushing) begin
        staged_valid <= 1'b0;
        spare_valid  <= 1'b0;
      end else if (matcher_ready || !staged_valid) begin
        staged_valid <= spare_valid || push;
        spare_valid  <= 1'b0;
      end else if (push) begin
        spare_valid <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (matcher_ready || !staged_valid)
        staged <= spare_valid ? spare : offered;
      if (push && staged_valid && !matcher_ready)
        spare <= offered;
    end

    chain_matcher matcher (
      .clk             (clk),
      .rst             (rst),
      .clear           (flushing),
      .in_valid        (staged_valid),
      .in_ready        (matcher_ready),
      .in_data         (staged.data),
      .in_enable       (staged.enable),
      .in_first        (staged.first),
      .in_chan_tol     (staged.chan_tol),
      .in_drift_tol    (staged.drift_tol),
      .out_valid       (chained_valid),
      .out_ready       (entry_free),
      .out_data        (chained_data),
      .closed_valid    (closed_valid),
      .closed_as_block (closed_as_block),
      .empty           (matcher_empty)
    );

    // ------------------------------------------------------------------------
    // Record output
    // ------------------------------------------------------------------------
    // The two entries and the marks of release 1.0, on the matcher's output.
    // Those above are then left unread and removed by synthesis, which keeps
    // the release 1.0 logic exactly as it was. A chain record counts as a hit
    // for the eth clear. When the clear comes right after a hit was taken,
    // the hit's chain record is the next one to leave, and it is dropped, so
    // no chain record reaches the host without its hit ahead of it.
    record_t            entries [2];
    logic [1:0]         entry_write, entry_read;
    logic [1:0]         entry_cut, entry_block, entry_chain;
    logic               entry_push, entry_pop, filled, present, discard;
    record_t            head;
    logic               head_hit, head_waiting;
    record_t            record_out;
    logic               taken_hit, taken_lone, lost_hits, drop_chain;
    logic [BLOCK_W-1:0] taken_block, lost_block;

    assign entry_free   = (entry_write - entry_read) != 2'd2;
    assign entry_push   = chained_valid && entry_free;
    assign filled       = entry_write != entry_read;
    assign head         = entries[entry_read[0]];
    assign head_hit     = head[127:120] == REC_HIT || head[127:120] == REC_CHAIN;
    assign discard      = filled && drop_chain && entry_chain[entry_read[0]];
    assign present      = filled && !discard;
    assign entry_pop    = (present && rec_ready) || discard;
    assign head_waiting = (present && entry_block[entry_read[0]])
                          || (!entry_free && entry_block[!entry_read[0]]);
    assign record_out   = lost_hits && head[127:120] == REC_BLOCK && head[95:64] == lost_block
                          ? gap_record(GAP_RESET, lost_block, 32'd1) : head;

    always_ff @(posedge clk) begin
      if (entry_push) begin
        entries[entry_write[0]]     <= chained_data;
        entry_chain[entry_write[0]] <= chained_data[127:120] == REC_CHAIN;
      end
    end

    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        entry_write <= '0;
        entry_read  <= '0;
        entry_cut   <= '0;
        entry_block <= '0;
        taken_hit   <= 1'b0;
        taken_lone  <= 1'b0;
        taken_block <= '0;
        lost_hits   <= 1'b0;
        lost_block  <= '0;
        drop_chain  <= 1'b0;
      end else begin
        if (entry_push) begin
          entry_write                 <= entry_write + 1'b1;
          entry_cut[entry_write[0]]   <= 1'b0;
          entry_block[entry_write[0]] <= chained_data[127:120] == REC_BLOCK;
        end

        if (entry_pop) begin
          entry_read <= entry_read + 1'b1;
          drop_chain <= 1'b0;
        end

        if (present && rec_ready) begin
          taken_hit   <= head_hit && !entry_cut[entry_read[0]];
          taken_lone  <= head[127:120] == REC_HIT;
          taken_block <= head[95:64];
          if (!head_hit)
            lost_hits <= 1'b0;
        end

        if (rec_dropped && taken_hit) begin
          lost_hits  <= 1'b1;
          lost_block <= taken_block;
        end

        if (rec_dropped && taken_lone)
          drop_chain <= 1'b1;

        // open block cut by the flush
        if (flushing && !head_waiting) begin
          entry_cut <= 2'b11;
          taken_hit <= 1'b0;
          lost_hits <= 1'b0;
        end
      end
    end

    // Records left in the stage, the matcher and the entries. The flag is a
    // cycle late, which the first tile of a block never sees, because the
    // record order reaches HITS four cycles after its last record.
    logic records_out;

    always_ff @(posedge clk or posedge rst) begin
      if (rst)
        records_out <= 1'b0;
      else
        records_out <= !filled && !staged_valid && matcher_empty;
    end

    // Outcome of each closing record as the FIFO takes it, a replaced block
    // record counting as a gap. The replacement compare is repeated from
    // registers a cycle after the take, off the path of rec_data. The
    // matcher waits for every outcome before it decides the first hit of a
    // block.
    logic               closed_take, closed_block, closed_lost;
    logic [BLOCK_W-1:0] closed_number, closed_lost_block;

    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        closed_take  <= 1'b0;
        closed_valid <= 1'b0;
      end else begin
        closed_take  <= present && rec_ready && !head_hit;
        closed_valid <= closed_take;
      end
    end

    always_ff @(posedge clk) begin
      closed_block      <= entry_block[entry_read[0]];
      closed_number     <= head[95:64];
      closed_lost       <= lost_hits;
      closed_lost_block <= lost_block;
      closed_as_block   <= closed_block && !(closed_lost && closed_number == closed_lost_block);
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================
  // The counters take registered events, a cycle late, to keep them off the
  // record path.
  logic counted_hit, counted_gap, counted_block, counted_hold;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      counted_hit     <= 1'b0;
      counted_gap     <= 1'b0;
      counted_block   <= 1'b0;
      counted_hold    <= 1'b0;
      blocks_searched <= '0;
      hit_records     <= '0;
      gap_records     <= '0;
      stall_cycles    <= '0;
    end else begin
      counted_hit   <= rec_valid && rec_ready && rec_data[127:120] == REC_HIT;
      counted_gap   <= rec_valid && rec_ready && rec_data[127:120] == REC_GAP;
      counted_block <= rec_valid && rec_ready && rec_data[127:120] == REC_BLOCK;
      counted_hold  <= hold;

      if (counted_hit)
        hit_records <= hit_records + 1'b1;
      if (counted_gap)
        gap_records <= gap_records + 1'b1;
      if (counted_block)
        blocks_searched <= blocks_searched + 1'b1;
      if (counted_hold)
        stall_cycles <= stall_cycles + 1'b1;
    end
  end

  assign status = {hold, tile_write != tile_retire, blocks_searched, hit_records,
                   gap_records, stall_cycles, last_block};

endmodule
