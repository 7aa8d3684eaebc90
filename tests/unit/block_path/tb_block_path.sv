// ============================================================================
// tb_block_path.sv
// Block writer, buffer manager and tile reader testbench
// ============================================================================

`timescale 1ps / 1ps

module tb_block_path #(
  parameter bit FIELD_UPGRADE = 1'b0
);
  import dedop_pkg::*;

  // The RTL mask store takes the place of the testbench's own only where
  // MASK_STORE_RTL is defined, so builds without it need no mask_store.sv.
`ifdef MASK_STORE_RTL
  localparam bit MASK_STORE = 1'b1;
`else
  localparam bit MASK_STORE = 1'b0;
`endif

  localparam int CHANNELS   = 4096;
  localparam int TILES      = CHANNELS / HOME;
  localparam int ROW_WORDS  = CHANNELS / 2;
  localparam int TILE_SIZE  = ROWS * TILE_WORDS;        // 18,432 words
  localparam int MAX_ROWS   = 1024;
  localparam int MAX_BLOCKS = 32;
  localparam int MAX_ITEMS  = 32;
  localparam int PERIOD     = 7500;
  localparam int DRAIN      = 1_500_000;                // cycles after the stream for the last reads
  localparam int QUIET      = 60_000;                   // cycles without extra descriptors at the end
  localparam int SHOW       = 8;
  localparam int STALLED    = 200_000;                  // cycles of lf_ready low that mean a hang

  localparam logic [1:0] ROW_START = 2'd0;
  localparam logic [1:0] SAMPLES   = 2'd1;
  localparam logic [1:0] ROW_END   = 2'd2;
  localparam logic [1:0] LINK_DOWN = 2'd3;

  localparam int SET_NONE   = 0;
  localparam int SET_OFFER  = 1;
  localparam int SET_TAKEN  = 2;
  localparam int SET_MIDDLE = 3;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #(PERIOD / 2) clk = ~clk;

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // ==========================================================================
  // Units under test, connected as in the top level
  // ==========================================================================
  settings_t settings = '0;
  logic      settings_ok = 1'b0;
  logic      devices_ready = 1'b0;

  logic        lf_valid = 1'b0;
  logic        lf_ready;
  logic [1:0]  lf_kind = '0;
  logic [31:0] lf_data = '0;

  logic        write_idle;
  logic        row_start, row_decided, row_accept, row_device, row_first, row_end, row_ok, link_down;
  logic [31:0] row_seq;

  logic [1:0]  write_cmd_valid, write_cmd_ready;
  logic [13:0] write_cmd_page;
  logic [8:0]  write_cmd_col;
  logic [9:0]  write_cmd_len;
  logic [1:0]  push_valid, push_ready, drained;
  logic [1:0]  push_kind;
  logic [31:0] push_data;

  logic        stats_device;
  logic [7:0]  stats_tile;
  logic [30:0] stats_sum;
  logic [46:0] stats_sum_squares;

  logic [1:0]  row_copy;
  logic [8:0]  writer_mask_addr, reader_mask_addr;
  logic [31:0] writer_mask_data, reader_mask_data;
  logic [31:0] model_writer_data, model_reader_data;
  settings_t   manager_settings;
  logic        manager_settings_ok;
  logic [1:0]  device_held;
  logic [1:0]  device_copy [2];

  block_writer #(.CHANNELS(CHANNELS), .FIELD_UPGRADE(FIELD_UPGRADE)) writer (
    .clk               (clk),
    .rst               (rst),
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
    .mask_addr         (writer_mask_addr),
    .mask_data         (writer_mask_data),
    .row_end           (row_end),
    .row_ok            (row_ok),
    .link_down         (link_down),
    .cmd_valid         (write_cmd_valid),
    .cmd_ready         (write_cmd_ready),
    .cmd_page          (write_cmd_page),
    .cmd_col           (write_cmd_col),
    .cmd_len           (write_cmd_len),
    .push_valid        (push_valid),
    .push_kind         (push_kind),
    .push_data         (push_data),
    .push_ready        (push_ready),
    .drained           (drained),
    .stats_device      (stats_device),
    .stats_tile        (stats_tile),
    .stats_sum         (stats_sum),
    .stats_sum_squares (stats_sum_squares),
    .write_idle        (write_idle)
  );

  logic               core_reset = 1'b0;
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
    .clk             (clk),
    .rst             (rst),
    .settings        (manager_settings),
    .settings_ok     (manager_settings_ok),
    .devices_ready   (devices_ready),
    .row_start       (row_start),
    .row_seq         (row_seq),
    .row_decided     (row_decided),
    .row_accept      (row_accept),
    .row_device      (row_device),
    .row_first       (row_first),
    .row_copy        (row_copy),
    .device_held     (device_held),
    .device_copy     (device_copy),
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

  logic        slot_free = 1'b0;
  logic        slot_free_index = 1'b0;
  logic        desc_valid;
  logic        desc_ready = 1'b0;
  descriptor_t desc;

  tile_reader #(.CHANNELS(CHANNELS), .FIELD_UPGRADE(FIELD_UPGRADE)) reader (
    .clk               (clk),
    .rst               (rst),
    .read_start        (read_start),
    .read_device       (read_device),
    .read_block        (read_block),
    .read_settings     (read_settings),
    .read_abort        (read_abort),
    .core_reset_in        (core_reset),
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
    .slot_free         (slot_free),
    .slot_free_index   (slot_free_index),
    .desc_valid        (desc_valid),
    .desc_ready        (desc_ready),
    .desc              (desc)
  );

  // ==========================================================================
  // SDRAM devices
  // ==========================================================================
  // Each device model stands in for a controller behind its channel, as in
  // the top level.
  logic [1:0]  device_cmd_valid, device_cmd_ready, device_cmd_write;
  logic [13:0] device_cmd_page [2];
  logic [8:0]  device_cmd_col [2];
  logic [9:0]  device_cmd_len [2];
  logic [1:0]  device_wr_ready, device_rd_valid;
  logic [31:0] device_wr_data [2];
  logic [31:0] device_rd_data [2];
  logic [1:0]  block_read;
  logic [1:0]  store_valid;
  logic [13:0] store_page [2];
  logic [8:0]  store_col [2];
  logic [31:0] store_data [2];
  int          command_errors [2], writes_during_read [2], reads_outside_block [2];
  int          unwritten_reads [2], words_written [2], words_read [2];

  for (genvar index = 0; index < 2; index++) begin : port
    sdram_channel channel (
      .clk              (clk),
      .rst              (rst),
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
      .push_valid       (push_valid[index]),
      .push_kind        (push_kind),
      .push_data        (push_data),
      .push_ready       (push_ready[index]),
      .drained          (drained[index]),
      .rd_valid         (read_valid[index]),
      .rd_data          (read_data[index]),
      .initialized      (),
      .cmd_valid        (device_cmd_valid[index]),
      .cmd_ready        (device_cmd_ready[index]),
      .cmd_write        (device_cmd_write[index]),
      .cmd_page         (device_cmd_page[index]),
      .cmd_col          (device_cmd_col[index]),
      .cmd_len          (device_cmd_len[index]),
      .wr_data          (device_wr_data[index]),
      .wr_ready         (device_wr_ready[index]),
      .ctrl_rd_valid    (device_rd_valid[index]),
      .ctrl_rd_data     (device_rd_data[index]),
      .ctrl_initialized (1'b1)
    );

    sdram_port_model #(.DEVICE(index)) device (
      .clk                 (clk),
      .rst                 (rst),
      .cmd_valid           (device_cmd_valid[index]),
      .cmd_ready           (device_cmd_ready[index]),
      .cmd_write           (device_cmd_write[index]),
      .cmd_page            (device_cmd_page[index]),
      .cmd_col             (device_cmd_col[index]),
      .cmd_len             (device_cmd_len[index]),
      .wr_data             (device_wr_data[index]),
      .wr_ready            (device_wr_ready[index]),
      .rd_data             (device_rd_data[index]),
      .rd_valid            (device_rd_valid[index]),
      .block_read          (block_read[index]),
      .store_valid         (store_valid[index]),
      .store_page          (store_page[index]),
      .store_col           (store_col[index]),
      .store_data          (store_data[index]),
      .command_errors      (command_errors[index]),
      .writes_during_read  (writes_during_read[index]),
      .reads_outside_block (reads_outside_block[index]),
      .unwritten_reads     (unwritten_reads[index]),
      .words_written       (words_written[index]),
      .words_read          (words_read[index])
    );
  end

  // Read commands still on their way to a device when its block read ends.
  int reads_in_flight [2] = '{0, 0};

  always @(posedge clk)
    for (int index = 0; index < 2; index++)
      if (rst)
        reads_in_flight[index] <= 0;
      else
        reads_in_flight[index] <= reads_in_flight[index]
          + int'(read_cmd_valid[index] && read_cmd_ready[index])
          - int'(device_cmd_valid[index] && device_cmd_ready[index] && !device_cmd_write[index]);

  // ==========================================================================
  // Case files
  // ==========================================================================
  string case_dir;

  logic [31:0] rows_mem [MAX_ROWS * ROW_WORDS];
  logic [15:0] tiles_mem [MAX_BLOCKS * TILES * TILE_SIZE];

  typedef struct {
    bit          gap;
    logic [31:0] block;
    int          data;
    int          least;
    int          most;
    settings_t   snapshot;
    logic [15:0] mu [TILES];
    int          cause;
    int          count;
  } item_t;

  item_t items [MAX_ITEMS];
  int    item_count = 0;
  int    dropped_expected = -1;
  int    lost_expected = -1;
  int    first_count = 0;
  logic [31:0] first_choice [2];

  function automatic void fatal_setup(input string text);
    $display("FAIL %s", text);
    $display("0 passed, 1 failed");
    $fatal(1, "setup failed");
  endfunction

  task automatic load_expected();
    int          file, fields;
    string       word;
    logic [31:0] block;
    logic [95:0] snapshot;
    logic [15:0] mu [TILES];
    int          data, least, most, cause, count;

    file = $fopen({case_dir, "/expected.txt"}, "r");
    if (file == 0) fatal_setup({"cannot open ", case_dir, "/expected.txt"});
    forever begin
      fields = $fscanf(file, "%s", word);
      if (fields != 1) fatal_setup("expected.txt ends without an end line");
      if (word == "end") break;
      if (word == "dropped") begin
        fields = $fscanf(file, "%d\n", dropped_expected);
        if (fields != 1) fatal_setup("unparsed dropped line in expected.txt");
        continue;
      end
      if (word == "lost") begin
        fields = $fscanf(file, "%d\n", lost_expected);
        if (fields != 1 || lost_expected < 0) fatal_setup("unparsed lost line in expected.txt");
        continue;
      end
      if (word == "first" || word == "first_either") begin
        first_count = word == "first" ? 1 : 2;
        fields = word == "first" ? $fscanf(file, "%h\n", first_choice[0])
                                 : $fscanf(file, "%h %h\n", first_choice[0], first_choice[1]);
        if (fields != first_count) fatal_setup({"unparsed ", word, " line in expected.txt"});
        continue;
      end
      if (item_count == MAX_ITEMS) fatal_setup("too many expected items");
      if (word == "tiles") begin
        fields = $fscanf(file, "%h %d %d %d %h %h %h %h %h\n", block, data, least, most, snapshot,
                         mu[0], mu[1], mu[2], mu[3]);
        if (fields != 5 + TILES) fatal_setup("unparsed tiles line in expected.txt");
        items[item_count].gap      = 1'b0;
        items[item_count].block    = block;
        items[item_count].data     = data;
        items[item_count].least    = least;
        items[item_count].most     = most;
        items[item_count].snapshot = snapshot[$bits(settings_t)-1:0];
        items[item_count].mu       = mu;
      end else if (word == "gap") begin
        fields = $fscanf(file, "%h %d %d\n", block, cause, count);
        if (fields != 3) fatal_setup("unparsed gap line in expected.txt");
        items[item_count].gap   = 1'b1;
        items[item_count].block = block;
        items[item_count].cause = cause;
        items[item_count].count = count;
      end else begin
        fatal_setup({"unknown line in expected.txt: ", word});
      end
      item_count++;
    end
    $fclose(file);
    if (dropped_expected < 0) fatal_setup("expected.txt gives no rows-dropped count");
    if (first_count == 0) fatal_setup("expected.txt gives no first block");
  endtask

  // ==========================================================================
  // Core side: slot ownership, tile contents, descriptors and slot returns
  // ==========================================================================
  logic [15:0] shadow [2][ROWS][TILE_WORDS];
  bit          written [2][ROWS][TILE_WORDS];
  bit          owned [2];
  int          core_slots [$];
  int          free_wait = -1;
  bit          hold = 1'b0;
  bit          stall = 1'b0;
  int          reset_tail = 0;

  int slot_errors = 0;
  int first_errors = 0;
  int tile_errors = 0;
  int tiles_checked = 0;
  int stream_errors = 0;
  int descriptors = 0;

  int  next_item = 0;
  int  tiles_seen = 0;
  bit  stream_broken = 1'b0;

  bit          reset_armed = 1'b0;
  logic [31:0] reset_block;
  int          reset_tile;
  int          reset_length;
  int          reset_delay = -1;
  longint      sweep_reset_cycle = -1;
  int          sweep_reset_length;
  bit          sweep_armed = 1'b0;
  int          sweep_warning = 0;

  logic [1:0] block_copy [64];

  // The page and the copy index are the two domains' own choices, so the
  // model's snapshot leaves them out at the field upgrade.
  function automatic settings_t without_copy(input settings_t value);
    if (FIELD_UPGRADE) begin
      value.mask_page = 1'b0;
      value.mask_copy = '0;
    end
    return value;
  endfunction

  function automatic string describe(input descriptor_t d);
    if (d.gap)
      return $sformatf("gap block %0d cause %0d count %0d", d.block, d.gap_cause, d.gap_count);
    return $sformatf("tile %0d of block %0d (slot %0d, first %0b, last %0b, generation %0d)",
                     d.tile, d.block, d.slot, d.first_tile, d.last_tile, d.settings.generation);
  endfunction

  function automatic string expected_text(input int index);
    if (index >= item_count) return "nothing more";
    if (items[index].gap)
      return $sformatf("gap block %0d cause %0d count %0d", items[index].block, items[index].cause,
                       items[index].count);
    return $sformatf("tile %0d of block %0d", tiles_seen, items[index].block);
  endfunction

  function automatic void stream_fail(input descriptor_t d, input string why);
    if (!stream_broken)
      $display("FAIL descriptor %0d at cycle %0d: got %s, expected %s%s", descriptors, cycle,
               describe(d), expected_text(next_item), why);
    stream_broken = 1'b1;
    stream_errors++;
  endfunction

  // Compare the slot named by a tile descriptor with the model's tile.
  function automatic void check_tile(input descriptor_t d, input int data);
    int errors = 0;
    int overlap_errors = 0;
    int unwritten = 0;
    int base = (data * TILES + int'(d.tile)) * TILE_SIZE;
    for (int row = 0; row < ROWS; row++)
      for (int word = 0; word < TILE_WORDS; word++) begin
        logic [15:0] want = tiles_mem[base + row * TILE_WORDS + word];
        if (!written[d.slot][row][word]) begin
          if (unwritten < 3)
            $display("FAIL tile %0d of block %0d, slot %0d: row %0d word %0d not written for this tile",
                     d.tile, d.block, d.slot, row, word);
          unwritten++;
        end else if (shadow[d.slot][row][word] !== want) begin
          if (errors < SHOW)
            $display("FAIL tile %0d of block %0d, slot %0d: row %0d word %0d (channels %0d, %0d) is %h %h, model %h %h",
                     d.tile, d.block, d.slot, row, word, 1024 * d.tile + 2 * word, 1024 * d.tile + 2 * word + 1,
                     shadow[d.slot][row][word][15:8], shadow[d.slot][row][word][7:0], want[15:8], want[7:0]);
          errors++;
          if (word >= HOME / 2) overlap_errors++;
        end
      end
    if (errors || unwritten) begin
      $display("FAIL tile %0d of block %0d: %0d words differ from the model (%0d of them in the overlap), %0d not written",
               d.tile, d.block, errors, overlap_errors, unwritten);
      tile_errors++;
    end
    tiles_checked++;
  endfunction

  function automatic void check_descriptor(input descriptor_t d);
    item_t item;

    if (stream_broken) return;
    forever begin
      if (next_item >= item_count) begin
        stream_fail(d, "");
        return;
      end
      item = items[next_item];
      if (!item.gap && !d.gap && d.block == item.block && int'(d.tile) == tiles_seen &&
          tiles_seen < item.most) begin
        if (d.mu !== item.mu[d.tile])
          stream_fail(d, $sformatf(", with mu %0d against the model's %0d", d.mu, item.mu[d.tile]));
        else if (without_copy(d.settings) !== without_copy(item.snapshot))
          stream_fail(d, $sformatf(", with settings %h against %h (generation %0d against %0d)",
                                   d.settings, item.snapshot, d.settings.generation,
                                   item.snapshot.generation));
        else if (FIELD_UPGRADE && d.settings.mask_copy !== block_copy[d.block % 64])
          stream_fail(d, $sformatf(", with mask copy %0d, while its rows were written with copy %0d",
                                   d.settings.mask_copy, block_copy[d.block % 64]));
        else if (d.first_tile !== (d.tile == 0) || d.last_tile !== (int'(d.tile) == TILES - 1))
          stream_fail(d, ", with wrong first or last tile flags");
        check_tile(d, item.data);
        tiles_seen++;
        if (tiles_seen == TILES) begin
          next_item++;
          tiles_seen = 0;
        end
        return;
      end
      if (!item.gap && tiles_seen >= item.least) begin
        next_item++;
        tiles_seen = 0;
        continue;
      end
      if (item.gap && d.gap && d.block == item.block && int'(d.gap_cause) == item.cause &&
          d.gap_count == item.count) begin
        next_item++;
        return;
      end
      stream_fail(d, "");
      return;
    end
  endfunction

  always @(posedge clk) begin
    slot_free <= 1'b0;

    // tile buffer writes
    if (tb_wr_en) begin
      if ($isunknown({tb_wr_slot, tb_wr_row, tb_wr_addr}) || tb_wr_addr >= TILE_WORDS) begin
        if (slot_errors < SHOW)
          $display("FAIL tile buffer write at cycle %0d: slot %0d row %0d address %0d", cycle, tb_wr_slot,
                   tb_wr_row, tb_wr_addr);
        slot_errors++;
      end else begin
        if (owned[tb_wr_slot]) begin
          if (slot_errors < SHOW)
            $display("FAIL tile buffer write at cycle %0d to slot %0d, which the core holds (row %0d address %0d)",
                     cycle, tb_wr_slot, tb_wr_row, tb_wr_addr);
          slot_errors++;
        end
        shadow[tb_wr_slot][tb_wr_row][tb_wr_addr]  = tb_wr_data;
        written[tb_wr_slot][tb_wr_row][tb_wr_addr] = 1'b1;
      end
    end

    // descriptors
    if (desc_valid && desc_ready) begin
      descriptor_t d;
      d = desc;
      check_descriptor(d);
      if (descriptors == 0 && first_valid !== 1'b1) begin
        $display("FAIL descriptor 0 at cycle %0d taken before the first block notice", cycle);
        first_errors++;
      end
      descriptors++;
      if (!d.gap) begin
        if (owned[d.slot]) begin
          $display("FAIL descriptor at cycle %0d names slot %0d, which the core already holds", cycle, d.slot);
          slot_errors++;
        end
        owned[d.slot] = 1'b1;
        core_slots.push_back(int'(d.slot));
        for (int row = 0; row < ROWS; row++)
          for (int word = 0; word < TILE_WORDS; word++)
            written[d.slot][row][word] = 1'b0;
        if (reset_armed && d.block == reset_block && int'(d.tile) == reset_tile) begin
          reset_armed = 1'b0;
          reset_delay = 100;
        end
      end
    end

    // core reset, which forgets the slots the core held
    if (reset_delay > 0) begin
      reset_delay--;
    end else if (reset_delay == 0) begin
      reset_delay = -1;
      core_reset <= 1'b1;
      $display("core reset at cycle %0d for %0d cycles", cycle, reset_length);
    end
    if (sweep_reset_cycle >= 0 && cycle + 1 == sweep_reset_cycle) begin
      sweep_reset_cycle = -1;
      reset_length      = sweep_reset_length;
      core_reset <= 1'b1;
      $display("core reset at cycle %0d for %0d cycles", cycle + 1, reset_length);
    end
    if (core_reset) begin
      if (reset_length == 1) $display("core reset ends at cycle %0d", cycle);
      core_slots.delete();
      owned      = '{1'b0, 1'b0};
      free_wait  = -1;
      reset_tail = 8;
      if (--reset_length <= 0) core_reset <= 1'b0;
    end else if (reset_tail > 0) begin
      reset_tail--;
    end

    // An sdram reset makes the core discard the slots it holds, and the
    // descriptor cell closes while it lasts.
    if (rst && cycle > 20) begin
      core_slots.delete();
      owned      = '{1'b0, 1'b0};
      free_wait  = -1;
      reset_tail = 8;
    end

    // slot returns, in order, after the search time of each tile
    if (!core_reset && core_slots.size() > 0 && !hold) begin
      if (free_wait < 0) begin
        free_wait = $urandom_range(300, 6000);
      end else if (free_wait == 0) begin
        int slot;
        slot = core_slots.pop_front();
        slot_free       <= 1'b1;
        slot_free_index <= slot[0];
        owned[slot]     = 1'b0;
        free_wait       = -1;
      end else begin
        free_wait--;
      end
    end

    desc_ready <= !rst && !core_reset && reset_tail == 0 && !stall &&
                  ((sweep_armed && sweep_warning == 1) || $urandom_range(0, 3) != 0);
  end

  // ==========================================================================
  // Tile buffer closed after an sdram reset
  // ==========================================================================
  // From an sdram reset until the reader's next read command, no tile buffer
  // write may happen. Sampled on the falling edge, so a write enable that the
  // reset clears between edges is not counted.
  bit writes_closed = 1'b1;
  int writes_in_reset = 0;

  always @(negedge clk) begin
    if (writes_closed && tb_wr_en) begin
      if (writes_in_reset < SHOW)
        $display("FAIL tile buffer write at cycle %0d after an sdram reset, before a new tile (slot %0d row %0d address %0d)",
                 cycle, tb_wr_slot, tb_wr_row, tb_wr_addr);
      writes_in_reset++;
    end

    if (rst) writes_closed = 1'b1;
    else if ((read_cmd_valid & read_cmd_ready) != 2'b00) writes_closed = 1'b0;
  end

  // ==========================================================================
  // Device being read for a block
  // ==========================================================================
  logic       reading_device = 1'b0;
  logic [1:0] read_open = '0;
  int         read_age = 0;
  int         idle_cycles = 0;

  always @(posedge clk) begin
    read_age    <= read_age + 1;
    idle_cycles <= read_idle ? idle_cycles + 1 : 0;
    if (rst) begin
      read_open <= '0;
    end else if (read_start) begin
      read_open[read_device] <= 1'b1;
      reading_device <= read_device;
      read_age       <= 0;
    end else if (read_open[reading_device] &&
                 (read_done || read_abort || (idle_cycles >= 2 && read_age >= 4))) begin
      read_open[reading_device] <= 1'b0;
    end
  end

  // A device stays read for the device model until the commands issued
  // before the end of its read have reached it through the channel.
  always_comb
    for (int index = 0; index < 2; index++)
      block_read[index] = read_open[index] || reads_in_flight[index] != 0;

  // device choices and read events, for the log
  logic [31:0] started_seq;

  function automatic string device_read();
    if (read_open[0]) return "0";
    if (read_open[1]) return "1";
    return "none";
  endfunction

  always @(posedge clk) begin
    if (row_start) started_seq <= row_seq;
    if (row_accept && row_first)
      $display("cycle %0d: block %0d starts on device %0d, device being read: %s", cycle, started_seq >> 5,
               row_device, device_read());
    if (read_start)
      $display("cycle %0d: read of block %0d starts on device %0d", cycle, read_block, read_device);
    if (read_abort)
      $display("cycle %0d: read of device %0d aborted", cycle, reading_device);
  end

  // ==========================================================================
  // Device choice at row 0
  // ==========================================================================
  // A device is free, written, complete (not yet read) or read. A written
  // device counts as free at the next row 0, because its block is lost
  // unless it completed first. Completion is taken from blocks_complete and
  // the end of a read from the read events above.
  typedef enum int { FREE, WRITTEN, COMPLETE, READ } device_state_t;

  device_state_t device_state [2] = '{FREE, FREE};
  longint        completed_at [2];
  logic [31:0]   complete_count = '0;
  bit            writing_valid = 1'b0;
  logic          writing_device;
  int            choice_errors = 0;
  int            choices = 0;

  // The choice is taken from the states of the apply cycle, one cycle
  // before row_accept, so a read that ends in that cycle still counts.
  device_state_t apply_state [2] = '{FREE, FREE};

  function automatic int expected_device(output int rule);
    bit free0 = apply_state[0] inside {FREE, WRITTEN};
    bit free1 = apply_state[1] inside {FREE, WRITTEN};
    rule = 1;
    if (free0) return 0;
    if (free1) return 1;
    if (apply_state[0] == READ && apply_state[1] == COMPLETE) begin rule = 2; return 0; end
    if (apply_state[1] == READ && apply_state[0] == COMPLETE) begin rule = 2; return 1; end
    if (apply_state[0] == COMPLETE && apply_state[1] == COMPLETE) begin
      rule = 3;
      return completed_at[0] < completed_at[1] ? 0 : 1;
    end
    rule = 0;
    return -1;
  endfunction

  always @(posedge clk) begin
    int want, rule;
    apply_state = device_state;
    if (rst) begin
      device_state   = '{FREE, FREE};
      writing_valid  = 1'b0;
      complete_count <= '0;
    end else begin
      if (blocks_complete != complete_count) begin
        complete_count <= blocks_complete;
        if (writing_valid && device_state[writing_device] == WRITTEN) begin
          device_state[writing_device] = COMPLETE;
          completed_at[writing_device] = cycle;
        end
      end
      if (read_start) device_state[read_device] = READ;
      for (int index = 0; index < 2; index++)
        if (device_state[index] == READ && !read_open[index] && !read_start) device_state[index] = FREE;

      if (row_accept && row_first) begin
        want = expected_device(rule);
        choices++;
        if (want < 0 || row_device !== want[0]) begin
          $display("FAIL cycle %0d: block %0d starts on device %0d, rule %0d gives device %0d (states %s, %s)",
                   cycle, started_seq >> 5, row_device, rule, want, apply_state[0].name(),
                   apply_state[1].name());
          choice_errors++;
        end else if (rule != 1) begin
          $display("cycle %0d: block %0d takes device %0d under rule %0d", cycle, started_seq >> 5, want, rule);
        end
        device_state[row_device] = WRITTEN;
        writing_device = row_device;
        writing_valid  = 1'b1;
      end
    end
  end

  int collisions = 0;
  int read_layout_errors = 0;
  int longest_wait = 0;
  int ready_wait = 0;

  always @(posedge clk) begin
    ready_wait <= lf_valid && !lf_ready ? ready_wait + 1 : 0;
    if (ready_wait > longest_wait) longest_wait <= ready_wait;
    // A writer that holds the link FIFO this long has stalled for good.
    if (ready_wait == STALLED) begin
      $display("FAIL cycle %0d: lf_ready low for %0d cycles with a word offered", cycle, STALLED);
      $display("0 passed, 1 failed");
      $fatal(1, "block path stalled");
    end
  end

  always @(posedge clk) begin
    for (int index = 0; index < 2; index++)
      if (!rst && read_cmd_valid[index] && read_cmd_ready[index] &&
          ((int'(read_cmd_page) & 255) >= TILES || (int'(read_cmd_page) >> 8) >= ROWS)) begin
        if (read_layout_errors < SHOW)
          $display("FAIL cycle %0d: read of page %0d (row %0d, tile %0d) columns %0d to %0d on device %0d, outside the block",
                   cycle, read_cmd_page, int'(read_cmd_page) >> 8, int'(read_cmd_page) & 255, read_cmd_col,
                   int'(read_cmd_col) + int'(read_cmd_len) - 1, index);
        read_layout_errors++;
      end
  end

  always @(posedge clk) begin
    for (int index = 0; index < 2; index++)
      if (!rst && read_cmd_valid[index] && write_cmd_valid[index]) begin
        if (collisions < SHOW)
          $display("FAIL cycle %0d: writer and reader both drive device %0d", cycle, index);
        collisions++;
      end
  end

  // The reader requests a device only while the manager's table shows it
  // as read. In the cycle of read_abort the table already shows the device
  // taken by the new block, and the reader stops one cycle later.
  int unowned_reads = 0;

  always @(posedge clk)
    for (int index = 0; index < 2; index++)
      if (!rst && read_cmd_valid[index] && read_cmd_ready[index] && manager.state[index] != 2'd3
          && !read_abort) begin
        if (unowned_reads < SHOW)
          $display("FAIL cycle %0d: read command on device %0d, which the manager does not show as read",
                   cycle, index);
        unowned_reads++;
      end

  // ==========================================================================
  // SDRAM writes against the rows sent
  // ==========================================================================
  // The writer can still be writing a row when the next row of the same
  // number is offered (a repeated row 31), so both are accepted.
  int row_sent [ROWS];
  int row_before [ROWS];
  int write_errors = 0;

  initial for (int row = 0; row < ROWS; row++) begin
    row_sent[row]   = -1;
    row_before[row] = -1;
  end

  function automatic bit row_holds(input int index, input int tile, input int col, input logic [31:0] data);
    return index >= 0 && rows_mem[index * ROW_WORDS + tile * 512 + col] === data;
  endfunction

  always @(posedge clk) begin
    for (int index = 0; index < 2; index++)
      if (store_valid[index]) begin
        int row, tile;
        row  = int'(store_page[index]) >> 8;
        tile = int'(store_page[index]) & 255;
        if (row >= ROWS || tile >= TILES || row_sent[row] < 0) begin
          if (write_errors < SHOW)
            $display("FAIL device %0d: write to page %0d column %0d outside the block layout", index,
                     store_page[index], store_col[index]);
          write_errors++;
        end else if (!row_holds(row_sent[row], tile, int'(store_col[index]), store_data[index]) &&
                     !row_holds(row_before[row], tile, int'(store_col[index]), store_data[index])) begin
          if (write_errors < SHOW)
            $display("FAIL device %0d: page %0d column %0d written %h, row %0d of the last rows sent holds %h",
                     index, store_page[index], store_col[index], store_data[index], row,
                     rows_mem[row_sent[row] * ROW_WORDS + tile * 512 + int'(store_col[index])]);
          write_errors++;
        end
      end
  end

  bit offer_now = 1'b0;

  // ==========================================================================
  // Row events timed against the end of a read
  // ==========================================================================
  // A sweep line times the ROW_START or ROW_END of its row so that the read
  // of a named block ends sweep_at cycles after the row event (c0). The
  // reader makes the overlap words of row 31 of its last tile itself, so the
  // end of the read follows their start by a fixed delay, which is the
  // warning used here. A drain held by a descriptor stall ends a fixed delay
  // after the stall is released, which is the other warning, and the core
  // then takes every descriptor at once. Each sweep is checked against the
  // cycles that were meant, so a change in either delay fails the sweep
  // instead of moving it.
  localparam int DECISION_BOUND   = 26;
  localparam int SWEEP_LEAD       = 69;   // offer delay for a read end in c0
  localparam int SWEEP_LEAD_STALL = 2;    // the same after a stall release
  localparam int SWEEP_CHECK      = 40;

  bit          sweep_sent = 1'b0;
  bit          sweep_warned = 1'b0;
  logic [31:0] sweep_seq;
  logic [31:0] sweep_block;
  int          sweep_word;
  int          sweep_at;
  int          sweep_decided;
  int          sweep_reset_at;
  longint      sweep_event = -1;
  longint      sweep_done = -1;
  longint      sweep_answer = -1;
  string       sweep_table;
  int          sweep_lines = 0;
  int          sweeps = 0;
  int          sweep_errors = 0;
  logic [31:0] reading_block = '0;

  always @(posedge clk) begin
    if (read_start) reading_block <= 32'(read_block);

    // warning
    if (sweep_armed && sweep_warning == 0 && reader.beyond_start && reader.last_tile && reader.command_row == 5'd31 &&
        32'(reader.block) == sweep_block)
      sweep_warned = 1'b1;

    if (sweep_armed && sweep_sent) begin
      if (sweep_event < 0 && row_seq == sweep_seq &&
          ((sweep_word == 0 && row_start) || (sweep_word == 2 && row_end))) begin
        sweep_event = cycle;
        sweep_table = $sformatf("%s and %s", device_state[0].name(), device_state[1].name());
        if (sweep_reset_at >= 0) sweep_reset_cycle = cycle + sweep_reset_at;
      end else if (sweep_event >= 0 && sweep_answer < 0 && row_decided) begin
        sweep_answer = cycle;
      end
    end
    if (sweep_armed && read_done && reading_block == sweep_block && sweep_done < 0) sweep_done = cycle;

    // check
    if (sweep_event >= 0 && cycle == sweep_event + SWEEP_CHECK) begin
      $display("sweep: row %0d of block %0d with devices %s, read of block %0d ends in c%0d, row_decided in c%0d",
               sweep_seq & 31, sweep_seq >> 5, sweep_table, sweep_block,
               sweep_done < 0 ? 999 : sweep_done - sweep_event, sweep_answer < 0 ? 999 : sweep_answer - sweep_event);
      if (sweep_done < 0 || sweep_done - sweep_event != sweep_at) begin
        $display("FAIL sweep of block %0d: read of block %0d ends in c%0d, meant for c%0d", sweep_seq >> 5,
                 sweep_block, sweep_done < 0 ? 999 : sweep_done - sweep_event, sweep_at);
        sweep_errors++;
      end
      if (sweep_decided >= 0 && (sweep_answer < 0 || sweep_answer - sweep_event != sweep_decided)) begin
        $display("FAIL sweep of block %0d: row_decided in c%0d, expected in c%0d", sweep_seq >> 5,
                 sweep_answer < 0 ? 999 : sweep_answer - sweep_event, sweep_decided);
        sweep_errors++;
      end
      sweeps++;
      sweep_armed  = 1'b0;
      sweep_sent   = 1'b0;
      sweep_warned = 1'b0;
      sweep_event  = -1;
      sweep_done   = -1;
      sweep_answer = -1;
    end
  end

  task automatic wait_for_read_end();
    do @(negedge clk); while (!sweep_warned);
    repeat ((sweep_warning == 0 ? SWEEP_LEAD : SWEEP_LEAD_STALL) - sweep_at) @(posedge clk);
    sweep_sent = 1'b1;
    offer_now  = 1'b1;
  endtask

  // ==========================================================================
  // Row decision bound and device table
  // ==========================================================================
  longint row_event_at = -1;
  int     longest_decision = 0;
  int     decision_errors = 0;
  int     both_read = 0;

  always @(posedge clk)
    if (rst) begin
      row_event_at = -1;
    end else begin
      if (row_start || row_end || link_down) begin
        row_event_at = cycle;
      end else if (row_decided && row_event_at >= 0) begin
        if (cycle - row_event_at > longest_decision) longest_decision = int'(cycle - row_event_at);
        if (cycle - row_event_at > DECISION_BOUND) begin
          if (decision_errors < SHOW)
            $display("FAIL cycle %0d: row_decided %0d cycles after its row event", cycle, cycle - row_event_at);
          decision_errors++;
        end
        row_event_at = -1;
      end
      if (manager.state[0] == 2'd3 && manager.state[1] == 2'd3) begin
        if (both_read < SHOW) $display("FAIL cycle %0d: the manager shows both devices as read", cycle);
        both_read++;
      end
    end

  // ==========================================================================
  // First block notice
  // ==========================================================================
  // The notice rises once and then holds its number through every reset.
  bit          first_seen = 1'b0;
  logic [31:0] first_number;

  always @(posedge clk) begin
    if (first_seen && (first_valid !== 1'b1 || 32'(first_block) !== first_number)) begin
      if (first_errors < SHOW)
        $display("FAIL cycle %0d: first block notice changed to valid %b, block %0d, from block %0d",
                 cycle, first_valid, first_block, first_number);
      first_errors++;
    end
    if (!first_seen && first_valid === 1'b1) begin
      first_seen   = 1'b1;
      first_number = 32'(first_block);
      $display("cycle %0d: first block notice, block %0d", cycle, first_number);
    end
  end

  // Row events of the row cut by a timed sdram reset, up to the reset. The
  // reset begins at the edge that is timed_delay edges after the first edge
  // that sees the row event of timed_word high (c0), or, for a negative
  // delay, before that many more words of the row are offered.
  bit          timed_active = 1'b0;
  bit          timed_fired = 1'b0;
  bit          timed_good;
  logic [31:0] timed_seq;
  int          timed_word;
  int          timed_delay;
  longint      timed_event = -1;
  bit          seen_start = 1'b0;
  bit          seen_accept = 1'b0;
  bit          seen_end = 1'b0;
  bit          seen_end_decided = 1'b0;

  always @(posedge clk)
    if (timed_active && !rst) begin
      if (row_start && row_seq == timed_seq) seen_start = 1'b1;
      if (seen_start && !seen_end && row_accept && row_first) seen_accept = 1'b1;
      if (seen_start && (row_end || link_down)) seen_end = 1'b1;
      else if (seen_end && row_decided) seen_end_decided = 1'b1;

      if (timed_event < 0 && (timed_word == 0 ? row_start && row_seq == timed_seq : seen_end))
        timed_event = cycle;
      if (!timed_fired && timed_event >= 0 && timed_delay >= 0 && cycle == timed_event + timed_delay) begin
        timed_fired = 1'b1;
        rst <= 1'b1;
      end
    end

  // The row events seen before the reset decide which first block numbers
  // may stand. A row 0 whose header was not seen cannot be the first block,
  // one that was accepted is unless a bad end or link loss was decided
  // before the reset, and in between both numbers are allowed.
  function automatic int first_required();
    if (first_count == 1) return 0;
    if (!seen_start) return 1;
    if (!seen_accept) return -1;
    if (timed_good || !seen_end) return 0;
    if (seen_end_decided) return 1;
    return -1;
  endfunction

  // ==========================================================================
  // Mask store
  // ==========================================================================
  // Four copies with two read ports of two cycles latency. A mask line fills
  // a copy that is neither current nor held by a device, one word per
  // cycle, and the next settings change makes it current. Of the free
  // copies the one released last is taken, so an aborted block's copy is
  // overwritten as early as the rules allow.
  logic [31:0] mask_copies [MASK_COPIES][MASK_WORDS];
  logic [31:0] writer_mask_pipe, reader_mask_pipe;
  int          current_copy = 0;
  bit          fill_active = 1'b0;
  bit          fill_ready = 1'b0;
  int          fill_copy = 0;
  int          fill_word = 0;
  logic [63:0] fill_mask;
  int          fill_at = -1;
  longint      released_at [MASK_COPIES] = '{0, 0, 0, 0};
  bit          copy_used [MASK_COPIES] = '{1'b0, 1'b0, 1'b0, 1'b0};
  int          copy_errors = 0;
  int          fills = 0;
  int          row_copy_errors = 0;
  logic [1:0]  writing_copy;

  initial
    for (int copy = 0; copy < MASK_COPIES; copy++)
      for (int word = 0; word < MASK_WORDS; word++) mask_copies[copy][word] = '0;

  always @(posedge clk) begin
    writer_mask_pipe <= mask_copies[writer_mask_addr[8:7]][writer_mask_addr[6:0]];
    model_writer_data <= writer_mask_pipe;
    reader_mask_pipe <= mask_copies[reader_mask_addr[8:7]][reader_mask_addr[6:0]];
    model_reader_data <= reader_mask_pipe;
  end

  function automatic bit copy_held(input int copy);
    for (int device = 0; device < 2; device++)
      if (device_held[device] && int'(device_copy[device]) == copy) return 1'b1;
    return 1'b0;
  endfunction

  task automatic start_fill(input logic [63:0] mask);
    int chosen = -1;
    if (fill_active || fill_ready) fatal_setup("a mask line before the last one was applied");
    for (int copy = 0; copy < MASK_COPIES; copy++)
      if (copy != current_copy && !copy_held(copy) &&
          (chosen < 0 || released_at[copy] > released_at[chosen]))
        chosen = copy;
    if (chosen < 0) begin
      $display("FAIL cycle %0d: no mask copy free (current %0d, devices hold %0d and %0d, held %b)", cycle,
               current_copy, device_copy[0], device_copy[1], device_held);
      copy_errors++;
      chosen = (current_copy + 1) % MASK_COPIES;
    end
    $display("cycle %0d: mask %h copied into copy %0d (current %0d, held %b, copies %0d and %0d)", cycle, mask,
             chosen, current_copy, device_held, device_copy[0], device_copy[1]);
    fill_copy   = chosen;
    fill_mask   = mask;
    fill_word   = 0;
    fill_active = 1'b1;
    fills++;
  endtask

  // The words beyond the 64 groups of 4,096 channels are stored but must
  // have no effect, so they are filled with random bits.
  always @(posedge clk) begin
    for (int copy = 0; copy < MASK_COPIES; copy++) begin
      bit used;
      used = copy == current_copy || copy_held(copy);
      if (copy_used[copy] && !used) released_at[copy] = cycle;
      copy_used[copy] = used;
    end
    if (fill_active) begin
      if (fill_copy == current_copy || copy_held(fill_copy)) begin
        if (copy_errors < SHOW)
          $display("FAIL cycle %0d: mask word %0d written into copy %0d, which is current or held by a device",
                   cycle, fill_word, fill_copy);
        copy_errors++;
      end
      mask_copies[fill_copy][fill_word] = fill_word < 2 ? fill_mask[32 * fill_word +: 32] : $urandom;
      if (++fill_word == MASK_WORDS) begin
        fill_active = 1'b0;
        fill_ready  = 1'b1;
      end
    end
  end

  // Every row of a block is written with the copy its row 0 took, and its
  // tiles carry that copy.
  always @(posedge clk)
    if (FIELD_UPGRADE && !rst && row_decided && row_accept) begin
      if (row_first) begin
        writing_copy = row_copy;
        block_copy[(started_seq >> 5) % 64] = row_copy;
      end else if (row_copy !== writing_copy) begin
        if (row_copy_errors < SHOW)
          $display("FAIL cycle %0d: row %0d of block %0d written with copy %0d, its row 0 took copy %0d", cycle,
                   started_seq & 31, started_seq >> 5, row_copy, writing_copy);
        row_copy_errors++;
      end
    end

  // --------------------------------------------------------------------------
  // RTL mask store
  // --------------------------------------------------------------------------
  // With MASK_STORE_RTL defined the testbench plays the eth side instead.
  // A mask line writes the page that the last word did not name, and a
  // settings change offers the word naming it and waits until it is taken.
  logic [31:0] mask_pages [2][MASK_WORDS];
  logic [7:0]  page_addr;
  logic [31:0] page_data;
  logic        word_valid = 1'b0;
  logic        word_ready;
  settings_t   word_value = '0;
  bit          named_page = 1'b0;
  bit          page_written = 1'b0;
  int          words_taken = 0;

`ifdef MASK_STORE_RTL
  begin : rtl_store
    settings_t store_settings;
    logic      store_settings_ok;

    mask_store store (
      .clk         (clk),
      .rst         (rst),
      .word_valid  (word_valid),
      .word        (word_value),
      .word_ready  (word_ready),
      .page_addr   (page_addr),
      .page_data   (page_data),
      .device_held (device_held),
      .device_copy (device_copy),
      .settings    (store_settings),
      .settings_ok (store_settings_ok),
      .writer_addr (writer_mask_addr),
      .writer_data (writer_mask_data),
      .reader_addr (reader_mask_addr),
      .reader_data (reader_mask_data)
    );

    always @(posedge clk) page_data <= mask_pages[page_addr[7]][page_addr[6:0]];

    // the protocol model's checks on the copies, on the store's own signals
    always @(posedge clk)
      if (!rst && store.writing && (store.target == store.current || copy_held(int'(store.target)))) begin
        if (copy_errors < SHOW)
          $display("FAIL cycle %0d: mask store writes copy %0d, which is current or held by a device", cycle,
                   store.target);
        copy_errors++;
      end

    assign manager_settings    = store_settings;
    assign manager_settings_ok = store_settings_ok;
  end
`else
  begin : model_store
    assign writer_mask_data    = model_writer_data;
    assign reader_mask_data    = model_reader_data;
    assign manager_settings    = settings;
    assign manager_settings_ok = settings_ok;
    assign word_ready          = 1'b0;
    assign page_addr           = '0;
  end
`endif

  initial
    for (int word = 0; word < MASK_WORDS; word++) begin
      mask_pages[0][word] = '0;
      mask_pages[1][word] = '0;
    end

  task automatic write_page(input logic [63:0] mask);
    if (page_written) fatal_setup("a mask line before the last one was sent");
    for (int word = 0; word < MASK_WORDS; word++)
      mask_pages[!named_page][word] = word < 2 ? mask[32 * word +: 32] : $urandom;
    page_written = 1'b1;
    $display("cycle %0d: mask %h written into page %0d", cycle, mask, !named_page);
  endtask

  task automatic offer_word(input settings_t value);
    if (page_written) begin
      named_page   = !named_page;
      page_written = 1'b0;
    end
    value.mask_page = named_page;

    // Valid changes on the falling edge, so the rising edge that takes the
    // word always sees it high.
    @(negedge clk);
    word_value <= value;
    word_valid <= 1'b1;
    do @(negedge clk); while (!word_ready);
    @(negedge clk);
    word_valid <= 1'b0;
    @(posedge clk);
    words_taken++;
    $display("cycle %0d: settings word of generation %0d naming page %0d taken into copy %0d", cycle,
             value.generation, named_page, manager_settings.mask_copy);
  endtask

  // A settings change makes the filled copy current in the same edge, and
  // every settings word carries the current copy.
  task automatic set_settings(input settings_t value);
    if (MASK_STORE) begin
      offer_word(value);
      settings <= value;
      return;
    end
    if (FIELD_UPGRADE) begin
      if (fill_active) fatal_setup("a settings change before its mask copy is filled");
      if (fill_ready) begin
        current_copy = fill_copy;
        fill_ready   = 1'b0;
      end
      value.mask_copy = 2'(current_copy);
    end
    settings <= value;
  endtask

  // ==========================================================================
  // Link FIFO stream
  // ==========================================================================
  int        settings_mode = SET_NONE;
  settings_t settings_next;
  int        ready_in_reset = 0;

  // sampled on the falling edge, away from the reset's own clock edge
  always @(negedge clk)
    if (rst && lf_ready) ready_in_reset++;

  // A word counts as sent when valid and ready were both high half a cycle
  // before the rising edge, because a process resumed by the edge may
  // already see the values that edge produced.
  logic taken_before_edge = 1'b0;

  always @(negedge clk) taken_before_edge = lf_valid && lf_ready;

  task automatic send(input logic [1:0] kind, input logic [31:0] data, input bit timed = 1'b0);
    lf_valid <= 1'b0;
    if (timed) wait_for_read_end();
    while (!offer_now && $urandom_range(0, 99) < 25) @(posedge clk);
    offer_now = 1'b0;
    lf_valid <= 1'b1;
    lf_kind  <= kind;
    lf_data  <= data;
    if (kind == ROW_START && settings_mode == SET_OFFER) begin
      set_settings(settings_next);
      settings_mode = SET_NONE;
    end
    do @(posedge clk); while (!taken_before_edge);
    if (kind == ROW_START && settings_mode == SET_TAKEN) begin
      set_settings(settings_next);
      settings_mode = SET_NONE;
    end
  endtask

  task automatic send_row(input logic [31:0] seq, input int index, input int words, input logic [1:0] last,
                          input logic [1:0] end_bits);
    bit timed;
    timed = sweep_armed && !sweep_sent && seq == sweep_seq;
    row_before[seq[4:0]] = row_sent[seq[4:0]];
    row_sent[seq[4:0]]   = index;
    send(ROW_START, seq, timed && sweep_word == 0);
    for (int word = 0; word < words; word++) begin
      if (settings_mode == SET_MIDDLE && word == 1000) begin
        set_settings(settings_next);
        settings_mode = SET_NONE;
      end
      if (fill_at == word) begin
        fill_at = -1;
        start_fill(fill_mask);
      end
      send(SAMPLES, rows_mem[index * ROW_WORDS + word]);
    end
    send(last, last == ROW_END ? 32'(end_bits) : 32'd0, timed && sweep_word == 2);
    lf_valid <= 1'b0;
  endtask

  // Row 0 with a timed sdram reset. `last` is the ROW_END value, or 4 for
  // LINK_DOWN. The rest of the row is abandoned when the reset begins.
  task automatic send_timed_reset(input logic [31:0] seq, input int index, input int word,
                                  input int delay, input int length, input int last);
    int total;
    int position;
    total    = ROW_WORDS + 2;
    position = 0;
    row_before[seq[4:0]] = row_sent[seq[4:0]];
    row_sent[seq[4:0]]   = index;
    timed_seq    = seq;
    timed_word   = word;
    timed_delay  = delay;
    timed_good   = last == 3;
    timed_active = 1'b1;

    while (!timed_fired) begin
      if (delay < 0 && position >= (word == 0 ? 0 : total - 1) + delay) begin
        timed_fired = 1'b1;
        rst <= 1'b1;
        break;
      end
      if (position == 0) begin
        lf_kind <= ROW_START;
        lf_data <= seq;
      end else if (position < total - 1) begin
        lf_kind <= SAMPLES;
        lf_data <= rows_mem[index * ROW_WORDS + position - 1];
      end else begin
        lf_kind <= last == 4 ? LINK_DOWN : ROW_END;
        lf_data <= last == 4 ? 32'd0 : 32'(last);
      end
      lf_valid <= position < total;
      @(posedge clk);
      if (position < total && taken_before_edge) position++;
    end

    lf_valid <= 1'b0;
    $display("sdram reset at cycle %0d, %0d cycles from the %s of row %0d of block %0d, for %0d cycles",
             cycle, delay, word == 0 ? "row start" : last == 4 ? "link down" : "row end", seq & 31,
             seq >> 5, length);
    repeat (length) @(posedge clk);
    rst          <= 1'b0;
    timed_active = 1'b0;
    offer_now    = 1'b1;
    $display("row events before the reset: start %0b, accepted %0b, end %0b, end decided %0b",
             seen_start, seen_accept, seen_end, seen_end_decided);
  endtask

  task automatic run_stream();
    int          file, fields;
    string       word;
    logic [31:0] seq, block;
    logic [95:0] value;
    int          index, end_bits, mode, count, tile, length;

    file = $fopen({case_dir, "/stream.txt"}, "r");
    if (file == 0) fatal_setup({"cannot open ", case_dir, "/stream.txt"});
    forever begin
      fields = $fscanf(file, "%s", word);
      if (fields != 1) fatal_setup("stream.txt ends without an end line");
      if (word == "end") break;
      if (word == "row") begin
        fields = $fscanf(file, "%h %d %d %d %h\n", seq, index, end_bits, mode, value);
        if (fields != 5 || index >= MAX_ROWS) fatal_setup("unparsed row line in stream.txt");
        if (mode != SET_NONE) begin
          if (MASK_STORE) fatal_setup("settings inside a row need the model mask store");
          settings_next = value[$bits(settings_t)-1:0];
          settings_mode = mode;
        end
        send_row(seq, index, ROW_WORDS, ROW_END, 2'(end_bits));
      end else if (word == "reset") begin
        // the row is abandoned after some words, and the next item is
        // offered in the first cycle after the reset ends
        fields = $fscanf(file, "%h %d %d %d\n", seq, index, count, length);
        if (fields != 4) fatal_setup("unparsed reset line in stream.txt");
        row_before[seq[4:0]] = row_sent[seq[4:0]];
        row_sent[seq[4:0]]   = index;
        send(ROW_START, seq);
        for (int word = 0; word < count; word++) send(SAMPLES, rows_mem[index * ROW_WORDS + word]);
        lf_valid <= 1'b0;
        rst      <= 1'b1;
        $display("sdram reset at cycle %0d for %0d cycles", cycle, length);
        repeat (length) @(posedge clk);
        rst       <= 1'b0;
        offer_now = 1'b1;
      end else if (word == "first_reset") begin
        fields = $fscanf(file, "%h %d %d %d %d %d\n", seq, index, mode, count, length, end_bits);
        if (fields != 6 || !(mode inside {0, 2}) || !(end_bits inside {[0:4]}) || length < 1)
          fatal_setup("unparsed first_reset line in stream.txt");
        send_timed_reset(seq, index, mode, count, length, end_bits);
      end else if (word == "cut") begin
        fields = $fscanf(file, "%h %d %d\n", seq, index, count);
        if (fields != 3) fatal_setup("unparsed cut line in stream.txt");
        send_row(seq, index, count, LINK_DOWN, 2'd0);
      end else if (word == "linkdown") begin
        send(LINK_DOWN, 32'd0);
        lf_valid <= 1'b0;
      end else if (word == "idle") begin
        fields = $fscanf(file, "%d\n", count);
        if (fields != 1) fatal_setup("unparsed idle line in stream.txt");
        @(posedge clk);
        lf_valid <= 1'b0;
        repeat (count) @(posedge clk);
      end else if (word == "settings") begin
        fields = $fscanf(file, "%h\n", value);
        if (fields != 1) fatal_setup("unparsed settings line in stream.txt");
        set_settings(value[$bits(settings_t)-1:0]);
      end else if (word == "mask") begin
        // groups 0 to 63, copied now or from a sample word of the next row
        fields = $fscanf(file, "%h %d\n", value, count);
        if (fields != 2 || !FIELD_UPGRADE || fill_at >= 0) fatal_setup("unparsed or misplaced mask line in stream.txt");
        if (MASK_STORE) write_page(value[63:0]);
        else if (count < 0) start_fill(value[63:0]);
        else begin
          fill_mask = value[63:0];
          fill_at   = count;
        end
      end else if (word == "devices_ready") begin
        fields = $fscanf(file, "%d\n", count);
        if (fields != 1) fatal_setup("unparsed devices_ready line in stream.txt");
        @(posedge clk);
        devices_ready <= count[0];
      end else if (word == "settings_ok") begin
        fields = $fscanf(file, "%d\n", count);
        if (fields != 1) fatal_setup("unparsed settings_ok line in stream.txt");
        @(posedge clk);
        settings_ok <= count[0];
      end else if (word == "hold") begin
        fields = $fscanf(file, "%d\n", count);
        if (fields != 1) fatal_setup("unparsed hold line in stream.txt");
        hold = count[0];
      end else if (word == "stall") begin
        fields = $fscanf(file, "%d\n", count);
        if (fields != 1) fatal_setup("unparsed stall line in stream.txt");
        stall = count[0];
        if (!stall && sweep_armed && sweep_warning == 1) sweep_warned = 1'b1;
      end else if (word == "sweep") begin
        fields = $fscanf(file, "%h %h %d %d %d %d %d %d\n", seq, block, mode, count, length, tile,
                         sweep_reset_length, sweep_warning);
        if (fields != 8 || !(mode inside {0, 2}) || !(sweep_warning inside {0, 1}) || sweep_armed ||
            (sweep_warning == 0 ? SWEEP_LEAD : SWEEP_LEAD_STALL) - count < 1)
          fatal_setup("unparsed sweep line in stream.txt");
        sweep_seq      = seq;
        sweep_block    = block;
        sweep_word     = mode;
        sweep_at       = count;
        sweep_decided  = length;
        sweep_reset_at = tile;
        sweep_armed    = 1'b1;
        sweep_lines++;
      end else if (word == "core_reset_at") begin
        fields = $fscanf(file, "%h %d %d\n", block, tile, length);
        if (fields != 3) fatal_setup("unparsed core_reset_at line in stream.txt");
        reset_armed  = 1'b1;
        reset_block  = block;
        reset_tile   = tile;
        reset_length = length;
      end else begin
        fatal_setup({"unknown line in stream.txt: ", word});
      end
    end
    $fclose(file);
  endtask

  // ==========================================================================
  // Sequence and results
  // ==========================================================================
  int passed = 0;
  int failed = 0;

  function automatic void result(input bit ok, input string text);
    if (ok) begin
      $display("PASS %s", text);
      passed++;
    end else begin
      $display("FAIL %s", text);
      failed++;
    end
  endfunction

  function automatic bit stream_complete();
    int index = next_item;
    if (stream_broken) return 1'b1;
    if (index < item_count && !items[index].gap && tiles_seen >= items[index].least)
      index++;
    return index >= item_count;
  endfunction

  initial begin
    int    waited;
    int    seen;
    string needed [] = '{"rows.hex", "tiles.hex", "stream.txt", "expected.txt"};

    if (!$value$plusargs("case=%s", case_dir)) fatal_setup("no +case= directory given");
    foreach (needed[index]) begin
      int file;
      file = $fopen({case_dir, "/", needed[index]}, "r");
      if (file == 0) fatal_setup({"cannot open ", case_dir, "/", needed[index]});
      $fclose(file);
    end
    $readmemh({case_dir, "/rows.hex"}, rows_mem);
    $readmemh({case_dir, "/tiles.hex"}, tiles_mem);
    load_expected();
    $display("case %s: %0d expected items", case_dir, item_count);

    repeat (10) @(posedge clk);
    rst <= 1'b0;
    repeat (3) @(posedge clk);
    devices_ready <= 1'b1;

    run_stream();

    // last reads
    waited = 0;
    while (!stream_complete() && waited < DRAIN) begin
      @(posedge clk);
      waited++;
    end
    hold  = 1'b0;
    stall = 1'b0;
    seen  = descriptors;
    repeat (QUIET) @(posedge clk);

    if (!stream_broken && descriptors != seen) begin
      $display("FAIL %0d descriptors after the expected stream ended", descriptors - seen);
      stream_errors++;
    end
    if (!stream_broken && !stream_complete()) begin
      $display("FAIL expected %s, not seen within %0d cycles after the stream", expected_text(next_item), DRAIN);
      stream_errors++;
    end
    if (reset_armed) begin
      $display("FAIL the core reset was never applied");
      stream_errors++;
    end
    if (sweep_armed) begin
      $display("FAIL the sweep of block %0d never met its row event", sweep_seq >> 5);
      sweep_errors++;
    end

    $display("%0d descriptors, %0d tiles compared, rows dropped %0d, blocks started %0d, complete %0d, lost %0d",
             descriptors, tiles_checked, rows_dropped, blocks_started, blocks_complete, blocks_lost);
    $display("device words written %0d and %0d, read %0d and %0d", words_written[0], words_written[1],
             words_read[0], words_read[1]);
    $display("longest wait of the link FIFO for lf_ready %0d cycles", longest_wait);

    result(stream_errors == 0, $sformatf("descriptor and gap stream: %0d descriptors in the expected order",
                                         descriptors));
    result(tile_errors == 0 && tiles_checked > 0,
           $sformatf("tile contents: %0d tiles equal to the model's normalized tiles", tiles_checked));
    result(write_errors == 0 && command_errors[0] == 0 && command_errors[1] == 0 &&
           words_written[0] + words_written[1] > 0,
           $sformatf("SDRAM commands and written words: %0d layout or data errors",
                     write_errors + command_errors[0] + command_errors[1]));
    result(read_layout_errors == 0,
           $sformatf("SDRAM reads inside the block layout: %0d read commands outside it, %0d words never written read",
                     read_layout_errors, unwritten_reads[0] + unwritten_reads[1]));
    result(writes_during_read[0] + writes_during_read[1] + collisions == 0 &&
           reads_outside_block[0] + reads_outside_block[1] + unowned_reads + both_read == 0,
           $sformatf("device ownership: %0d write commands to a device being read, %0d cycles with writer and reader on one device, %0d reads outside a block read, %0d reads of a device not marked as read, %0d cycles with both devices marked as read",
                     writes_during_read[0] + writes_during_read[1], collisions,
                     reads_outside_block[0] + reads_outside_block[1], unowned_reads, both_read));
    result(choice_errors == 0 && choices > 0,
           $sformatf("device choice at row 0: %0d blocks, %0d against the rules", choices, choice_errors));
    if (FIELD_UPGRADE) begin
      if (fill_at >= 0 || fill_active || fill_ready || page_written) begin
        $display("FAIL a mask line was never applied");
        copy_errors++;
      end
      result(copy_errors == 0 && row_copy_errors == 0,
             $sformatf("mask copies: %0d filled, %0d words written into a current or held copy or no copy free, %0d rows written with another copy than their row 0",
                       MASK_STORE ? words_taken : fills, copy_errors, row_copy_errors));
    end
    result(slot_errors == 0,
           $sformatf("slot ownership: %0d writes or handovers of a slot the core holds", slot_errors));
    result(writes_in_reset == 0,
           $sformatf("tile buffer after reset: %0d writes from an sdram reset to the next tile's first read",
                     writes_in_reset));
    result(ready_in_reset == 0,
           $sformatf("link FIFO port closed in reset: lf_ready high in %0d reset cycles", ready_in_reset));
    result(rows_dropped == 32'(dropped_expected),
           $sformatf("rows-dropped counter: %0d, %0d rows dropped by the stream", rows_dropped, dropped_expected));
    result(decision_errors == 0 && longest_decision > 0,
           $sformatf("row decisions: longest %0d cycles after the row event, %0d beyond %0d",
                     longest_decision, decision_errors, DECISION_BOUND));
    begin
      int required;
      bit allowed;
      required = first_required();
      allowed  = first_seen && (required < 0 ? first_number == first_choice[0] || first_number == first_choice[1]
                                             : first_number == first_choice[required]);
      result(first_errors == 0 && allowed,
             $sformatf("first block notice: block %0d, %s, %0d changes or late notices",
                       first_seen ? int'(first_number) : -1,
                       required < 0 ? $sformatf("%0d or %0d allowed", first_choice[0], first_choice[1])
                                    : $sformatf("%0d required", first_choice[required]),
                       first_errors));
    end
    if (lost_expected >= 0)
      result(blocks_lost == 32'(lost_expected),
             $sformatf("lost-blocks counter: %0d, %0d blocks lost by the stream", blocks_lost, lost_expected));
    if (sweep_lines > 0)
      result(sweep_errors == 0 && sweeps == sweep_lines,
             $sformatf("read ends timed against row events: %0d of %0d sweeps, %0d off their cycles",
                       sweeps, sweep_lines, sweep_errors));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) $fatal(1, "block path test failed");
    $finish;
  end

endmodule
