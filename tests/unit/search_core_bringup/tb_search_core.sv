// ============================================================================
// tb_search_core.sv
// Bring-up testbench of the search core record order
// ============================================================================

`timescale 1ns / 1ps

module tb_search_core;
  import dedop_pkg::*;

  parameter int CHANNELS      = 4096;
  parameter int READY_PERCENT = 60;
  parameter int DRAIN_PERCENT = 50;
  parameter int SEED          = 1;
  parameter int READ_LATENCY  = 0;
  parameter int FREE_WAIT     = 12;
  parameter bit RESETS        = 1'b0;

  localparam int TILES = CHANNELS / HOME;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #4 clk = !clk;

  logic        desc_valid = 1'b0;
  logic        desc_ready;
  descriptor_t desc       = '0;
  logic        slot_free, slot_free_index;
  logic        slot_free_ready = 1'b0;
  logic        rd_en, rd_slot;
  logic [10:0] rd_addr [ROWS];
  logic [7:0]  rd_data [ROWS];
  logic        rec_valid;
  logic        rec_ready  = 1'b0;
  record_t     rec_data;
  logic        rec_fifo_empty;
  logic        rec_dropped = 1'b0;
  logic        sdram_reset = 1'b0;
  logic [CORE_STATUS_W-1:0] status;

  search_core #(.CHANNELS(CHANNELS)) dut (
    .clk             (clk),
    .rst             (rst),
    .sdram_reset     (sdram_reset),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc            (desc),
    .slot_free       (slot_free),
    .slot_free_index (slot_free_index),
    .slot_free_ready (slot_free_ready),
    .rd_en           (rd_en),
    .rd_slot         (rd_slot),
    .rd_addr         (rd_addr),
    .rd_data         (rd_data),
    .rec_valid       (rec_valid),
    .rec_ready       (rec_ready),
    .rec_data        (rec_data),
    .rec_fifo_empty  (rec_fifo_empty),
    .rec_dropped     (rec_dropped),
    .status          (status)
  );

  // ==========================================================================
  // Tile buffer: one sample value per slot
  // ==========================================================================
  // The shear reader model reads without latency, the real one expects the
  // tile buffer's two enabled cycles.
  logic [7:0] level [2];
  logic [7:0] read_pipe [2];

  always @(posedge clk) begin
    if (rd_en) begin
      read_pipe[0] <= level[rd_slot];
      read_pipe[1] <= read_pipe[0];
    end
  end

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    assign rd_data[row] = READ_LATENCY == 0 ? level[rd_slot] : read_pipe[1];
  end

  // ==========================================================================
  // Expected records
  // ==========================================================================
  record_t expected [$];
  int      last_block  = 0;
  logic    known       = 1'b0;
  logic    intact      = 1'b0;
  int      block_hits  = 0;
  int      next_tile   = 0;

  task automatic expect_skip(input int block);
    if (known && block > last_block + 1)
      expected.push_back(gap_record(GAP_RESET, 32'(last_block + 1), 32'(block - last_block - 1)));
  endtask

  task automatic expect_gap(input int block, input int cause, input int count);
    expect_skip(block);
    expected.push_back(gap_record(8'(cause), 32'(block), 32'(count)));
    last_block = block + count - 1;
    known      = 1'b1;
  endtask

  // Every sample of the tile is the same, so every path has power 32 v and
  // the tie rule picks D = 0 wherever the drift range holds it.
  task automatic expect_tile(input descriptor_t tile, input int value);
    expect_skip(int'(tile.block));
    if (tile.first_tile || !known || int'(tile.block) != last_block)
      block_hits = 0;
    intact     = tile.first_tile || (intact && known && int'(tile.block) == last_block
                                     && int'(tile.tile) == next_tile);
    next_tile  = int'(tile.tile) + 1;
    last_block = int'(tile.block);
    known      = 1'b1;
    if (32 * value >= int'(tile.settings.threshold)) begin
      for (int c = HOME * int'(tile.tile); c < HOME * (int'(tile.tile) + 1); c++) begin
        if (c >= int'(tile.settings.chan_lo) && c <= int'(tile.settings.chan_hi)) begin
          expected.push_back(hit_record(8'd0, 16'(32 * value), tile.block, 32'(c), tile.mu,
                                        tile.settings.generation));
          block_hits++;
        end
      end
    end
    if (tile.last_tile && intact)
      expected.push_back(block_record(tile.block, 32'(block_hits), tile.settings.generation));
  endtask

  // ==========================================================================
  // Record FIFO model and checks
  // ==========================================================================
  record_t fifo [$];
  int      passed   = 0;
  int      failed   = 0;
  int      received = 0;
  int      frees    = 0;
  logic    stall    = 1'b0;

  // Hits of a block cut by an sdram reset can leave up to the cut, so they
  // are counted apart. They carry a generation of their own.
  int      cut_block      = -1;
  int      cut_generation = -1;
  int      cut_hits       = 0;

  function automatic logic cut_hit(input record_t record);
    return record[127:120] == REC_HIT && int'(record[95:64]) == cut_block
           && int'(record[15:8]) == cut_generation;
  endfunction

  assign rec_fifo_empty = fifo.size() == 0;

  always @(posedge clk) begin
    if (!rst) begin
      if (rec_valid && rec_ready && cut_hit(rec_data)) begin
        cut_hits++;
        fifo.push_back(rec_data);
      end else if (rec_valid && rec_ready) begin
        if (received >= expected.size()) begin
          failed++;
          $display("FAIL extra record %032h", rec_data);
        end else if (rec_data !== expected[received]) begin
          failed++;
          if (failed <= 10)
            $display("FAIL record %0d: got %032h, expected %032h", received, rec_data, expected[received]);
        end else begin
          passed++;
        end

        // a hit may join the FIFO only behind records of its own block
        if (rec_data[127:120] == REC_HIT) begin
          foreach (fifo[i]) begin
            if (fifo[i][127:120] != REC_HIT || fifo[i][95:64] != rec_data[95:64]) begin
              failed++;
              $display("FAIL hit of block %0d enters the FIFO behind %032h", rec_data[95:64], fifo[i]);
              break;
            end
          end
        end
        fifo.push_back(rec_data);
        received++;
      end
      if (fifo.size() != 0 && $urandom_range(99) < DRAIN_PERCENT)
        void'(fifo.pop_front());
      rec_ready <= !stall && $urandom_range(99) < READY_PERCENT;
    end
  end

  // ==========================================================================
  // Descriptor source
  // ==========================================================================
  logic busy [2] = '{1'b0, 1'b0};
  logic slot     = 1'b0;
  logic expected_free [$];

  // The crossing is busy for up to FREE_WAIT cycles after each return it
  // takes. Above a tile's reading time both slots wait at times. A return
  // that is not taken must stay offered unchanged.
  logic free_offered = 1'b0;
  logic free_offered_index;
  int   free_wait    = 0;
  int   wait_next;
  logic resetting    = 1'b0;

  always @(posedge clk) begin
    if (!rst && !resetting && free_offered && (slot_free !== 1'b1 || slot_free_index !== free_offered_index)) begin
      failed++;
      $display("FAIL slot %0d return withdrawn before it was taken", free_offered_index);
    end
    free_offered       <= !rst && slot_free && !slot_free_ready;
    free_offered_index <= slot_free_index;

    if (slot_free && slot_free_ready)
      wait_next = $urandom_range(FREE_WAIT);
    else
      wait_next = free_wait > 0 ? free_wait - 1 : 0;
    free_wait       <= wait_next;
    slot_free_ready <= wait_next == 0;
  end

  always @(posedge clk) begin
    if (!rst && !resetting && slot_free && slot_free_ready) begin
      frees++;
      if (expected_free.size() == 0 || slot_free_index !== expected_free[0]) begin
        failed++;
        $display("FAIL slot %0d freed out of order", slot_free_index);
      end else begin
        void'(expected_free.pop_front());
      end
      busy[slot_free_index] <= 1'b0;
    end
  end

  // The source drives on the falling edge, so the rising edge that takes an
  // item sees it settled.
  task automatic offer(input descriptor_t item);
    @(negedge clk);
    desc       = item;
    desc_valid = 1'b1;
    while (!desc_ready)
      @(negedge clk);
    @(negedge clk);
    desc_valid = 1'b0;
  endtask

  task automatic send_tile(input int block, input int tile, input int value, input int threshold,
                           input int chan_lo, input int chan_hi, input int generation,
                           input bit cut = 1'b0);
    descriptor_t item;
    while (busy[slot]) @(posedge clk);
    level[slot] = 8'(value);
    busy[slot]  = 1'b1;

    item                     = '0;
    item.block               = 32'(block);
    item.tile                = 8'(tile);
    item.mu                  = 16'(1000 + 16 * block + tile);
    item.settings.threshold  = 13'(threshold);
    item.settings.drift_min  = -8'sd124;
    item.settings.drift_max  = 8'sd124;
    item.settings.chan_lo    = 18'(chan_lo);
    item.settings.chan_hi    = 18'(chan_hi);
    item.settings.generation = 8'(generation);
    item.slot                = slot;
    item.first_tile          = tile == 0;
    item.last_tile           = tile == TILES - 1;
    if (cut) begin
      last_block = block;
      known      = 1'b1;
    end else begin
      expect_tile(item, value);
    end
    expected_free.push_back(slot);
    slot = !slot;
    offer(item);
  endtask

  task automatic send_block(input int block, input int first, input int last, input int value,
                            input int chan_lo, input int chan_hi);
    for (int tile = first; tile <= last; tile++)
      send_tile(block, tile, value, 2200, chan_lo, chan_hi, block & 255);
  endtask

  task automatic send_gap(input int block, input int cause, input int count);
    descriptor_t item;
    item           = '0;
    item.block     = 32'(block);
    item.gap       = 1'b1;
    item.gap_cause = 8'(cause);
    item.gap_count = 32'(count);
    expect_gap(block, cause, count);
    offer(item);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  // An eth reset clears the record FIFO and pulses rec_dropped. An sdram
  // reset frees both slots on the tile reader's side, and the core drops the
  // tiles it holds without a slot return.
  task automatic eth_reset();
    @(negedge clk);
    rec_dropped = 1'b1;
    fifo.delete();
    @(negedge clk);
    rec_dropped = 1'b0;
  endtask

  task automatic sdram_reset_pulse();
    @(negedge clk);
    sdram_reset = 1'b1;
    resetting   = 1'b1;
    repeat (40) @(negedge clk);
    busy[0] = 1'b0;
    busy[1] = 1'b0;
    expected_free.delete();
    sdram_reset = 1'b0;
    repeat (4) @(negedge clk);
    resetting = 1'b0;
  endtask

  task automatic wait_cut_hits();
    for (int i = 0; i < 100000 && cut_hits == 0; i++)
      @(posedge clk);
    if (cut_hits == 0) begin
      failed++;
      $display("FAIL no hit of block %0d left before its cut", cut_block);
    end
  endtask

  // Block 1 loses hits in an eth reset and ends with a gap record. Block 2
  // loses hits, is cut by an sdram reset and comes again after a sequence
  // restart, and its block record must stand. Block 3 is cut with hits
  // waiting in the core, and eth resets follow the cut, before and after
  // those hits leave.
  task automatic reset_sequence();
    send_block(1, 0, TILES - 1, 70, 100, 3000);
    if (received == 0 || received >= expected.size() - 1) begin
      failed++;
      $display("FAIL eth reset of block 1 not inside its hits, %0d of %0d records taken",
               received, expected.size());
    end
    eth_reset();
    expected[expected.size() - 1] = gap_record(GAP_RESET, 32'd1, 32'd1);

    cut_block      = 2;
    cut_generation = 8'h52;
    send_tile(2, 0, 70, 2200, 100, 3000, cut_generation, 1'b1);
    send_tile(2, 1, 70, 2200, 100, 3000, cut_generation, 1'b1);
    wait_cut_hits();
    eth_reset();
    sdram_reset_pulse();
    send_block(2, 0, TILES - 1, 70, 100, 3000);

    cut_block      = 3;
    cut_generation = 8'h53;
    cut_hits       = 0;
    send_tile(3, 0, 70, 2200, 100, 3000, cut_generation, 1'b1);
    send_tile(3, 1, 70, 2200, 100, 3000, cut_generation, 1'b1);
    wait_cut_hits();
    stall = 1'b1;
    repeat (200) @(negedge clk);
    if (rec_valid !== 1'b1) begin
      failed++;
      $display("FAIL no hit of block 3 waiting in the core at its cut");
    end
    sdram_reset_pulse();
    eth_reset();
    stall = 1'b0;
    repeat (200) @(negedge clk);
    eth_reset();
    send_block(3, 0, TILES - 1, 70, 100, 3000);
    send_block(4, 0, TILES - 1, 70, 100, 3000);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  int seed_value;

  initial begin
    seed_value = SEED;
    void'($urandom(seed_value));
    level[0] = '0;
    level[1] = '0;

    repeat (4) @(posedge clk);
    if (desc_ready !== 1'b0 || rec_valid !== 1'b0) begin
      failed++;
      $display("FAIL ready or valid high during reset");
    end
    rst <= 1'b0;
    @(posedge clk);

    if (RESETS) begin
      reset_sequence();
    end else begin
      send_block(5, 0, TILES - 1, 70, 100, 3000);
      send_gap(6, GAP_CRC, 1);
      send_block(8, 0, TILES - 1, 60, 0, CHANNELS - 1);        // no hits, one skipped block
      send_gap(9, GAP_SEQUENCE, 3);
      send_block(12, 0, TILES - 1, 80, 0, CHANNELS - 1);
      send_block(3, 0, 1, 70, 0, CHANNELS - 1);                 // restart, then aborted
      send_gap(3, GAP_ABORT, 1);
      send_block(4, 0, TILES - 1, 70, 2000, 2100);
      send_block(20, 1, TILES - 1, 70, 0, CHANNELS - 1);        // no tile 0, no block record
      send_block(21, 0, TILES - 1, 72, 0, CHANNELS - 1);
    end

    for (int i = 0; i < 200000 && (received < expected.size() || fifo.size() != 0
                                   || expected_free.size() != 0); i++)
      @(posedge clk);
    repeat (100) @(posedge clk);

    if (received == expected.size()) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0d records received, %0d expected", received, expected.size());
    end
    if (expected_free.size() == 0) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0d slots not freed", expected_free.size());
    end
    if (status[31:0] == 32'(last_block)) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL status last block %0d, expected %0d", status[31:0], last_block);
    end

    $display("%0d records, %0d hits of cut blocks, %0d slot frees, last block %0d", received, cut_hits,
             frees, status[31:0]);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL time-out");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
