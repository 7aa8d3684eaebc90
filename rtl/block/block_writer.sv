// ============================================================================
// block_writer.sv
// Row pages to SDRAM and tile statistics
// ============================================================================

module block_writer
  import dedop_pkg::*;
#(
  parameter int CHANNELS      = 262144,
  parameter bit FIELD_UPGRADE = 1'b0
) (
  input  logic        clk,
  input  logic        rst,

  // link FIFO, read side
  input  logic        lf_valid,
  output logic        lf_ready,
  input  logic [1:0]  lf_kind,
  input  logic [31:0] lf_data,

  // buffer manager
  output logic        row_start,
  output logic [31:0] row_seq,
  input  logic        row_decided,
  input  logic        row_accept,
  input  logic        row_device,
  input  logic        row_first,
  input  logic [1:0]  row_copy,        // mask copy of the block
  output logic        row_end,
  output logic        row_ok,
  output logic        link_down,

  // SDRAM write commands and page words, one channel per device
  output logic [1:0]  cmd_valid,
  input  logic [1:0]  cmd_ready,
  output logic [13:0] cmd_page,
  output logic [8:0]  cmd_col,
  output logic [9:0]  cmd_len,
  output logic [1:0]  push_valid,
  output logic [1:0]  push_kind,
  output logic [31:0] push_data,
  input  logic [1:0]  push_ready,
  input  logic [1:0]  drained,

  // statistics for the tile reader, one cycle latency
  input  logic        stats_device,
  input  logic [7:0]  stats_tile,
  output logic [30:0] stats_sum,
  output logic [46:0] stats_sum_squares,

  // mask copies, {copy, word}, two cycles latency
  output logic [8:0]  mask_addr,
  input  logic [31:0] mask_data,

  output logic        write_idle      // no page waiting or being written
);

  localparam int ROW_WORDS = CHANNELS / 2;
  localparam int WORD_W    = $clog2(ROW_WORDS);

  localparam logic [1:0] ROW_START = 2'd0;
  localparam logic [1:0] SAMPLES   = 2'd1;
  localparam logic [1:0] ROW_END   = 2'd2;
  localparam logic [1:0] LINK_DOWN = 2'd3;

  localparam logic [1:0] WORD    = 2'd1;
  localparam logic [1:0] LAST    = 2'd2;
  localparam logic [1:0] DISCARD = 2'd3;

  // --------------------------------------------------------------------------
  // Row state
  // --------------------------------------------------------------------------
  // After every row event the writer waits for the buffer manager.
  typedef enum logic [2:0] {
    IDLE,
    DECIDE,
    WRITE,
    DROP,
    SETTLE
  } state_t;

  state_t            state;
  logic              device;
  logic              first_row;
  logic [4:0]        row;
  logic [WORD_W:0]   word;

  logic              room;
  logic              take;

  // The reset closes the port but stays out of the internal take, which the
  // reset state already blocks, so the reset net is not on the push path.
  logic ready_core;

  assign room       = push_ready[device];
  assign ready_core = (state == IDLE) || (state == DROP) || (state == WRITE && room);
  assign lf_ready   = !rst && ready_core;
  assign take       = lf_valid && ready_core;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      device          <= '0;
      first_row       <= '0;
      row             <= '0;
      row_ok          <= '0;
      row_seq         <= '0;
      word            <= '0;
      state     <= IDLE;
      row_start <= 1'b0;
      row_end   <= 1'b0;
      link_down <= 1'b0;
    end else begin
      row_start <= 1'b0;
      row_end   <= 1'b0;
      link_down <= 1'b0;

      unique case (state)
        IDLE, WRITE, DROP:
          if (take) begin
            unique case (lf_kind)
              ROW_START: begin
                row_start <= 1'b1;
                row_seq   <= lf_data;
                row       <= lf_data[4:0];
                word      <= '0;
                state     <= DECIDE;
              end
              SAMPLES:
                if (state != IDLE) word <= word + 1'b1;
              ROW_END: begin
                row_end <= 1'b1;
                row_ok  <= (&lf_data[1:0]) && (word == (WORD_W+1)'(ROW_WORDS));
                state   <= SETTLE;
              end
              LINK_DOWN: begin
                link_down <= 1'b1;
                state     <= SETTLE;
              end
            endcase
          end

        DECIDE:
          if (row_decided) begin
            device    <= row_device;
            first_row <= row_first;
            if (row_accept) state <= WRITE;
            else            state <= DROP;
          end

        SETTLE:
          if (row_decided) state <= IDLE;

        default:
          state <= IDLE;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Page words
  // --------------------------------------------------------------------------
  // Words go to the page FIFO beside the row's controller. Any row event
  // drops a page that the row left incomplete there.
  logic push;
  logic discard;
  logic page_done;

  assign push      = take && lf_kind == SAMPLES && state == WRITE && word < (WORD_W+1)'(ROW_WORDS);
  assign discard   = take && lf_kind != SAMPLES;
  assign page_done = push && word[8:0] == 9'd511;

  assign push_valid = (push || discard) ? (device ? 2'b10 : 2'b01) : 2'b00;
  assign push_kind  = discard ? DISCARD : page_done ? LAST : WORD;
  assign push_data  = lf_data;

  // --------------------------------------------------------------------------
  // Page commands
  // --------------------------------------------------------------------------
  // A page is queued when its last word is pushed. The page FIFO holds two
  // pages, so at most two commands wait.
  logic [14:0] page_queue [2];
  logic        queue_head;
  logic        queue_tail;
  logic [1:0]  queue_used;
  logic [13:0] page_number;
  logic        command_taken;

  assign page_number   = 14'({row, 8'b0} + 13'(word >> 9));
  assign command_taken = (cmd_valid & cmd_ready) != 2'b00;

  assign cmd_page  = page_queue[queue_head][13:0];
  assign cmd_col   = '0;
  assign cmd_len   = 10'd512;
  assign cmd_valid = (queue_used != 0) ? (page_queue[queue_head][14] ? 2'b10 : 2'b01) : 2'b00;

  // Every committed word counts against its channel until it has left the
  // page FIFO, so drained channels and an empty queue mean every page of the
  // block is in the device.
  always_ff @(posedge clk or posedge rst)
    if (rst) write_idle <= 1'b0;
    else     write_idle <= queue_used == 0 && !page_done && drained == 2'b11;

  always_ff @(posedge clk)
    if (page_done) page_queue[queue_tail] <= {device, page_number};

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      queue_head  <= 1'b0;
      queue_tail  <= 1'b0;
      queue_used  <= '0;
    end else begin
      if (page_done) queue_tail <= !queue_tail;
      if (command_taken) queue_head <= !queue_head;
      queue_used <= queue_used + {1'b0, page_done} - {1'b0, command_taken};
    end
  end

  // --------------------------------------------------------------------------
  // Masked groups
  // --------------------------------------------------------------------------
  // Each pushed word addresses its mask word in the push cycle. The first
  // word of a row is pushed one cycle after row_decided at the earliest, so
  // it already reads the copy taken with that decision and no stall is
  // needed. The group bit arrives two cycles later and clears the word's
  // sample sum and square sum in their last stage.
  logic sums_masked;

  if (FIELD_UPGRADE) begin : upgrade
    logic [1:0] copy;
    logic [4:0] group_line [2];
    logic [2:0] masked_line;

    always_ff @(posedge clk or posedge rst)
      if (rst)                                               copy <= '0;
      else if (state == DECIDE && row_decided && row_accept) copy <= row_copy;

    assign mask_addr = {copy, 7'(word >> 10)};

    always_ff @(posedge clk) begin
      group_line[0] <= word[9:5];
      group_line[1] <= group_line[0];
      masked_line   <= {masked_line[1:0], mask_data[group_line[1]]};
    end

    assign sums_masked = masked_line[2];
  end else begin : release_1_0
    assign mask_addr   = '0;
    assign sums_masked = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Tile statistics
  // --------------------------------------------------------------------------
  // The squares are summed from partial products in the fabric over five
  // register stages. A MULT18X18D without its own registers took 3.07 ns,
  // and with the routes to and from its column the path missed 178 MHz.
  // Each stage below is one adder deep. Row i of a square is x[i] times
  // {x >> (i + 1), 2'b01}, placed at bit 2i.
  localparam int STAGES = 6;   // push to the squares of a word

  logic [15:0]       sample [2];
  logic [19:0]       pair_part [2][8];
  logic [23:0]       quad_part [2][4];
  logic [31:0]       half_part [2][2];
  logic [31:0]       square [2];
  logic [32:0]       square_sum;
  logic [16:0]       sample_sum [STAGES];
  logic [STAGES-1:0] valid_line;
  logic [STAGES-1:0] last_line;
  logic [8:0]        tile_line [STAGES];
  logic [16:0]       pair_sum;
  logic              squares_valid;
  logic              squares_last;
  logic [8:0]        squares_tile;

  function automatic logic [17:0] square_row(input logic [15:0] x, input int i);
    return x[i] ? {2'b00, x >> (i + 1)} << 2 | 18'd1 : 18'd0;
  endfunction

  always_ff @(posedge clk) begin
    valid_line   <= {valid_line[STAGES-2:0], push};
    last_line    <= {last_line[STAGES-2:0], page_done};
    tile_line[0] <= {device, 8'(word >> 9)};
    for (int stage = 1; stage < STAGES; stage++) tile_line[stage] <= tile_line[stage-1];

    sample[0]     <= lf_data[15:0];
    sample[1]     <= lf_data[31:16];
    sample_sum[0] <= 17'(lf_data[15:0]) + 17'(lf_data[31:16]);
    for (int stage = 1; stage < STAGES; stage++) sample_sum[stage] <= sample_sum[stage-1];

    for (int lane = 0; lane < 2; lane++) begin
      for (int part = 0; part < 8; part++)
        pair_part[lane][part] <= 20'(square_row(sample[lane], 2 * part))
                               + (20'(square_row(sample[lane], 2 * part + 1)) << 2);
      for (int part = 0; part < 4; part++)
        quad_part[lane][part] <= 24'(pair_part[lane][2 * part]) + (24'(pair_part[lane][2 * part + 1]) << 4);
      for (int part = 0; part < 2; part++)
        half_part[lane][part] <= 32'(quad_part[lane][2 * part]) + (32'(quad_part[lane][2 * part + 1]) << 8);
      square[lane] <= half_part[lane][0] + (half_part[lane][1] << 16);
    end
    square_sum <= 33'(square[0]) + 33'(square[1]);

    if (sums_masked) begin
      sample_sum[STAGES-1] <= '0;
      square_sum           <= '0;
    end
  end

  assign squares_valid = valid_line[STAGES-1];
  assign squares_last  = last_line[STAGES-1];
  assign squares_tile  = tile_line[STAGES-1];
  assign pair_sum      = sample_sum[STAGES-1];

  logic [25:0] local_sum;
  logic [41:0] local_squares;
  logic [25:0] tile_sum;
  logic [41:0] tile_squares;
  logic        flush;
  logic [8:0]  flush_address;
  logic        flush_first;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      flush_address   <= '0;
      flush_first     <= '0;
      tile_squares    <= '0;
      tile_sum        <= '0;
      local_sum     <= '0;
      local_squares <= '0;
      flush         <= 1'b0;
    end else begin
      flush <= 1'b0;
      if (squares_valid) begin
        if (squares_last) begin
          tile_sum      <= local_sum + 26'(pair_sum);
          tile_squares  <= local_squares + 42'(square_sum);
          flush         <= 1'b1;
          flush_address <= squares_tile;
          flush_first   <= first_row;
          local_sum     <= '0;
          local_squares <= '0;
        end else begin
          local_sum     <= local_sum + 26'(pair_sum);
          local_squares <= local_squares + 42'(square_sum);
        end
      end
      if (state == DECIDE) begin
        local_sum     <= '0;
        local_squares <= '0;
      end
    end
  end

  // Read-modify-write of the block sums. A flush reads in its first cycle,
  // registers the RAM output in its second and writes in its third; flushes
  // are at least 512 cycles apart. No read meets a write on one address, as
  // a flush never overlaps the next and the tile reader reads the other
  // device, so synthesis adds no bypass for that case.
  (* no_rw_check *)
  logic [77:0] stats_ram [512];
  logic [77:0] stats_read;
  logic [77:0] stats_old;
  logic [1:0]  update;
  logic [8:0]  update_address [2];
  logic [1:0]  update_first;
  logic [25:0] update_sum [2];
  logic [41:0] update_squares [2];

  always_ff @(posedge clk) begin
    stats_read        <= stats_ram[flush_address];
    stats_old         <= stats_read;
    update            <= {update[0], flush};
    update_address[0] <= flush_address;
    update_first[0]   <= flush_first;
    update_sum[0]     <= tile_sum;
    update_squares[0] <= tile_squares;
    for (int stage = 1; stage < 2; stage++) begin
      update_address[stage] <= update_address[stage-1];
      update_first[stage]   <= update_first[stage-1];
      update_sum[stage]     <= update_sum[stage-1];
      update_squares[stage] <= update_squares[stage-1];
    end
    if (update[1])
      stats_ram[update_address[1]] <= update_first[1]
        ? {5'b0, update_sum[1], 5'b0, update_squares[1]}
        : {stats_old[77:47] + 31'(update_sum[1]), stats_old[46:0] + 47'(update_squares[1])};
  end

  always_ff @(posedge clk) {stats_sum, stats_sum_squares} <= stats_ram[{stats_device, stats_tile}];

endmodule
