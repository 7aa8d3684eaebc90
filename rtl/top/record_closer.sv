// ============================================================================
// record_closer.sv
// Gap records for blocks left open or skipped
// ============================================================================

module record_closer
  import dedop_pkg::*;
(
  input  logic    clk,
  input  logic    rst,

  input  logic    in_valid,
  output logic    in_ready,
  input  record_t in_data,

  output logic    out_valid,
  input  logic    out_ready,
  output record_t out_data,
  input  logic    closing_sent
);

  // Every block number must end in one block record or be covered by one gap
  // record. A block whose hits have left but whose block record never comes,
  // because a core or sdram reset cut it, is closed here with cause 6, and
  // so is any number skipped before the next record. The last number and the
  // open block are kept through an eth reset, which loses the records in
  // flight, and only power-up clears them.
  //
  // Each record is held in a register first, so the FIFO's read data and the
  // packetizer never meet in one combinational path.
  logic        held    = 1'b0;
  record_t     record;
  logic [7:0]  kind;
  logic [31:0] number;
  logic [31:0] count;

  assign kind   = record[127:120];
  assign number = record[95:64];
  assign count  = record[63:32];

  logic        known      = 1'b0;
  logic [31:0] last       = '0;
  logic        open       = 1'b0;
  logic [31:0] open_block = '0;

  // ==========================================================================
  // Closing records not yet sent
  // ==========================================================================
  // Every block or gap record passed on stays listed here, in order, until
  // the packer reports its frame sent. An eth reset loses the listed ones,
  // and each is then sent again as a gap record of cause 6 over the same
  // blocks, ahead of any new record. The list survives the reset.
  logic [31:0] unsent_first [4];
  logic [31:0] unsent_count [4];
  logic [1:0]  unsent_head    = '0;
  logic [2:0]  unsent_size    = '0;
  logic [1:0]  replay_pointer = '0;
  logic [2:0]  replay_left    = '0;

  logic        fresh;
  logic        replay;

  // ==========================================================================
  // Decision
  // ==========================================================================
  // The decision for the held record takes two cycles after it is loaded,
  // or after each record sent: compares first, then the record chosen.
  logic        decided = 1'b0;
  logic        compared;
  logic        close_open;
  logic        close_skip;
  logic [31:0] skip_first;
  logic [31:0] skip_count;
  logic        closing;
  logic [31:0] closing_first;
  logic [31:0] closing_count;

  assign in_ready  = !rst && !held && !fresh && replay_left == 0;
  assign out_valid = held && decided && (!closing || unsent_size != 3'd4);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      held     <= 1'b0;
      decided  <= 1'b0;
      compared <= 1'b0;
      replay   <= 1'b0;
      fresh    <= 1'b1;
    end else begin
      fresh <= 1'b0;

      if (in_valid && in_ready) begin
        held   <= 1'b1;
        record <= in_data;
      end

      if (!held && !fresh && replay_left != 0) begin
        held   <= 1'b1;
        replay <= 1'b1;
        record <= gap_record(GAP_RESET, unsent_first[replay_pointer],
                             unsent_count[replay_pointer]);
      end

      if (held && !compared) begin
        compared   <= 1'b1;
        close_open <= !replay && open && number != open_block;
        close_skip <= !replay && known && !open && number > last + 32'd1;
        skip_first <= last + 32'd1;
        skip_count <= number - last - 32'd1;
      end

      if (held && compared && !decided) begin
        decided       <= 1'b1;
        out_data      <= close_open ? gap_record(GAP_RESET, open_block, 32'd1) :
                         close_skip ? gap_record(GAP_RESET, skip_first, skip_count) : record;
        closing       <= !replay && (close_open || close_skip || kind != REC_HIT);
        closing_first <= close_open ? open_block : close_skip ? skip_first : number;
        closing_count <= close_open ? 32'd1 : close_skip ? skip_count :
                         kind == REC_BLOCK ? 32'd1 : count;
      end

      if (out_valid && out_ready) begin
        decided  <= 1'b0;
        compared <= 1'b0;
        if (!close_open && !close_skip) begin
          held   <= 1'b0;
          replay <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Block numbers sent, outside the reset
  // ==========================================================================
  always_ff @(posedge clk)
    if (out_valid && out_ready && !replay) begin
      if (close_open) begin
        open  <= 1'b0;
        known <= 1'b1;
        last  <= open_block;
      end else if (close_skip) begin
        last <= number - 32'd1;
      end else begin
        unique case (kind)
          REC_HIT: begin
            open       <= 1'b1;
            open_block <= number;
          end
          REC_BLOCK: begin
            open  <= 1'b0;
            known <= 1'b1;
            last  <= number;
          end
          default: begin
            open  <= 1'b0;
            known <= 1'b1;
            last  <= number + count - 32'd1;
          end
        endcase
      end
    end

  // list of closing records, outside the reset
  always_ff @(posedge clk) begin
    if (out_valid && out_ready && closing) begin
      unsent_first[2'(unsent_head + unsent_size)] <= closing_first;
      unsent_count[2'(unsent_head + unsent_size)] <= closing_count;
    end

    unsent_size <= unsent_size + (out_valid && out_ready && closing)
                               - closing_sent;
    if (closing_sent) unsent_head <= unsent_head + 1'b1;

    if (fresh) begin
      replay_pointer <= unsent_head;
      replay_left    <= unsent_size;
    end else if (out_valid && out_ready && replay) begin
      replay_pointer <= replay_pointer + 1'b1;
      replay_left    <= replay_left - 1'b1;
    end
  end

endmodule
