// ============================================================================
// record_closer.sv
// Gap records for blocks left open, skipped or lost
// ============================================================================

module record_closer
  import dedop_pkg::*;
#(
  parameter bit FIELD_UPGRADE = 1'b0
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        in_valid,
  output logic        in_ready,
  input  record_t     in_data,

  output logic        out_valid,
  input  logic        out_ready,
  output record_t     out_data,
  input  logic        closing_sent,
  input  logic        closing_lost,

  input  logic        records_lost,
  output logic        loss_request,

  // first block of the card, one pulse from the sdram domain
  input  logic        first_valid,
  input  logic [31:0] first_block,

  output logic        record_taken,
  output logic        record_dropped,
  output logic        gap_issued
);

  // Every block number must end in one block record or be covered by one gap
  // record. A block whose hits have left but whose block record never comes,
  // because a core or sdram reset cut it, is closed here with cause 6, and
  // so is any number skipped before the next record. Records lost on the way
  // to the host, in an eth reset or in frames discarded while the link is
  // down, are covered by one gap from the last block delivered.
  //
  // rst is asserted synchronously. The state below the pipeline is kept
  // through it and only configuration clears it, so it never samples an
  // input while the reset changes.
  logic        held     = 1'b0;
  logic        compared = 1'b0;
  logic        counted  = 1'b0;
  logic        decided  = 1'b0;
  record_t     record;
  logic [7:0]  kind;
  logic [31:0] number;
  logic [31:0] count;

  // A chain record belongs to the hit taken right before it, and its bytes
  // 4 to 7 name the chain's first block, so it is handled as a hit of the
  // block of the record before it. Of the four record types only 0x04 has
  // bit 2 set, so the take decodes one bit of the block RAM output.
  if (FIELD_UPGRADE) begin : upgrade
    logic [31:0] hit_number;

    assign kind   = record[127:120] == REC_CHAIN ? REC_HIT : record[127:120];
    assign number = hit_number;

    always_ff @(posedge clk)
      if (in_valid && in_ready && !in_data[122]) hit_number <= in_data[95:64];
  end else begin : release_1_0
    assign kind   = record[127:120];
    assign number = record[95:64];
  end
  assign count  = record[63:32];

  // ==========================================================================
  // Block numbers kept through an eth reset
  // ==========================================================================
  logic        known         = 1'b0;
  logic [31:0] last          = '0;
  logic        open          = 1'b0;
  logic [31:0] open_block    = '0;
  logic [31:0] delivered     = '0;
  logic [31:0] target        = '0;
  logic        pending       = 1'b0;
  logic        pending_reset = 1'b0;
  logic        reset_loss    = 1'b0;

  // Closing records passed on and not yet reported, by last block covered.
  // The list is kept in registers. As LUT RAM it shared its slices with
  // reset registers, whose second LSR input the RAM's write enable takes,
  // and the eth reset's routing into those slices stalled the router.
  (* ram_style = "logic" *) logic [31:0] unsent_last [4];
  logic [1:0]  unsent_head = '0;
  logic [2:0]  unsent_size = '0;

  // A sequence restart starts the numbers delivered again below it. The
  // reports of closing records passed before the restart, stale, then no
  // longer move the last block delivered.
  logic [2:0]  stale = '0;
  logic        restart, restart_seen;
  logic [31:0] restart_value;

  // The record FIFO's read data comes straight from its block RAM, so no
  // arithmetic is done on it in the cycle of the take. The first record's
  // numbers and a dropped record's restart are applied a cycle later from
  // the copy in record.
  logic        first_record = 1'b0;
  logic        drop_seen    = 1'b0;
  logic [31:0] drop_target;

  // The first block's number arrives from the sdram domain before any record
  // can. It is registered twice, the second time less one, and applied in
  // the first cycle out of reset, ahead of a record taken in that cycle.
  logic        notice_seen  = 1'b0;
  logic [31:0] notice_block = '0;
  logic        notice       = 1'b0;
  logic [31:0] notice_last  = '0;

  always_ff @(posedge clk) begin
    notice_seen <= first_valid;
    if (first_valid) notice_block <= first_block;
    if (notice_seen) notice_last <= notice_block - 32'd1;

    if (notice_seen) notice <= 1'b1;
    else if (!rst)   notice <= 1'b0;
  end

  // ==========================================================================
  // Decision
  // ==========================================================================
  // The decision for the held record takes three cycles after it is loaded,
  // or after each gap sent ahead of it: compares, the gap count, then the
  // output.
  logic        take, drop_taken;
  logic        resume, resume_drop;
  logic        close_open, close_skip;
  logic [31:0] gap_first, gap_count;
  logic [31:0] span_last, skip_count;
  logic        ready_seen = 1'b0;
  logic        drop, gap;
  logic        closing;
  logic [31:0] closing_last;
  logic        passed;

  assign take       = in_valid && in_ready;

  // a chain record dropped in a loss leaves the target as it is
  if (FIELD_UPGRADE) begin : upgrade_drop
    assign drop_taken = take && records_lost && !in_data[122];
  end else begin : release_1_0_drop
    assign drop_taken = take && records_lost;
  end
  assign in_ready   = !rst && !held && !reset_loss;
  // The packer lowers out_ready only in the cycle after it takes a record,
  // and a record never leaves in two cycles running, so out_ready of the
  // cycle before stands for the present one. That keeps the packer's
  // ready off the paths into the kept state.
  assign out_valid  = !rst && held && decided && !drop && (!closing || unsent_size != 3'd4) && ready_seen;
  assign passed     = out_valid;
  assign restart    = passed && !resume && !close_open && !close_skip && restart_seen;
  assign loss_request = reset_loss;

  always_ff @(posedge clk) ready_seen <= out_ready;

  always_ff @(posedge clk)
    if (rst) begin
      held     <= 1'b0;
      compared <= 1'b0;
      counted  <= 1'b0;
      decided  <= 1'b0;
    end else begin
      if (take && !records_lost) held <= 1'b1;

      if (held && !compared) compared <= 1'b1;

      if (held && compared && !counted) counted <= 1'b1;

      if (held && counted && !decided) decided <= 1'b1;

      if (passed || (decided && drop)) begin
        compared <= 1'b0;
        counted  <= 1'b0;
        decided  <= 1'b0;
        if (!gap) held <= 1'b0;
      end
    end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (out_valid && !out_ready)
      $error("record_closer: out_ready fell without a record taken");
`endif

  // output registers, without reset
  always_ff @(posedge clk) begin
    if (take) record <= in_data;

    if (held && !compared) begin
      restart_seen  <= !first_record && number <= last && !(open && number == open_block);
      restart_value <= number - 32'd1;
      resume      <= pending;
      resume_drop <= pending && number == target;
      close_open  <= !pending && open && number != open_block;
      close_skip  <= !first_record && !pending && !open && number > last + 32'd1;
      gap_first   <= pending ? delivered + 32'd1 : open ? open_block : last + 32'd1;
      span_last   <= number > target ? number - 32'd1 : target;
      skip_count  <= number - last - 32'd1;
    end

    if (held && compared && !counted)
      gap_count <= resume ? span_last - delivered : close_open ? 32'd1 : skip_count;

    if (held && counted && !decided) begin
      drop         <= resume_drop;
      gap          <= !resume_drop && (resume || close_open || close_skip);
      out_data     <= resume ? gap_record(pending_reset ? GAP_RESET : GAP_ETH_LINK, gap_first, gap_count) :
                      close_open || close_skip ? gap_record(GAP_RESET, gap_first, gap_count) : record;
      closing      <= resume || close_open || close_skip || kind != REC_HIT;
      closing_last <= resume || close_open || close_skip ? gap_first + gap_count - 32'd1 :
                      kind == REC_BLOCK ? number : number + count - 32'd1;
    end
  end

  // ==========================================================================
  // Kept state
  // ==========================================================================
  // The compares that a reset needs are registered in its first cycle, in
  // which no record moves and the kept state holds, and the reset acts on
  // the kept state from its second cycle on. A reset lasts many cycles.
  logic rst_seen = 1'b0;
  logic held_kept = 1'b0;
  logic held_lower, drop_lower;

  always_ff @(posedge clk) begin
    rst_seen   <= rst;
    held_kept  <= held;
    held_lower <= pending ? number < target : open ? number < open_block : number <= last;
    drop_lower <= number < drop_target;
  end

`ifndef SYNTHESIS
  logic rst_before = 1'b0;

  always @(posedge clk) begin
    rst_before <= rst_seen;
    if (rst_seen && !rst && !rst_before)
      $error("record_closer: reset of a single cycle");
  end
`endif

  // In reset the closing records not yet reported are lost with the packet
  // buffers, and a block with hits passed but no closing record is cut. Both
  // start a loss of cause 6, and the packer is asked to raise records_lost.
  always_ff @(posedge clk)
    if (rst) begin
      if (rst_seen) begin
        if (unsent_size != 0 || open || held_kept) begin
          reset_loss <= 1'b1;
          if (!pending) begin
            pending       <= 1'b1;
            pending_reset <= 1'b1;
          end
        end

        // A record taken but not yet passed on is lost with the pipeline, and
        // its block is the last one taken. When it restarts the sequence, the
        // blocks delivered restart below it.
        if (held_kept) target <= number;
        if (held_kept && held_lower)
          delivered <= number - 32'd1;
        if (drop_seen && drop_lower)
          delivered <= number - 32'd1;
        drop_seen <= 1'b0;
        unsent_head <= '0;
        unsent_size <= '0;
        stale       <= '0;
      end
    end else begin
      // The first block sets the last block closed and delivered. Without
      // it, the first record taken sets them (R59).
      if (notice && !known) begin
        known     <= 1'b1;
        last      <= notice_last;
        delivered <= notice_last;
      end else if (take && !known) begin
        known        <= 1'b1;
        first_record <= 1'b1;
      end
      if (first_record) begin
        first_record <= 1'b0;
        last         <= number - 32'd1;
        delivered    <= number - 32'd1;
      end

      if (drop_taken) target <= in_data[95:64];

      if (passed) begin
        if (resume) begin
          pending <= 1'b0;
          open    <= 1'b0;
          last    <= gap_first + gap_count - 32'd1;
        end else if (close_open) begin
          open <= 1'b0;
          last <= open_block;
        end else if (close_skip) begin
          last <= number - 32'd1;
        end else begin
          target <= number;
          unique case (kind)
            REC_HIT: begin
              open       <= 1'b1;
              open_block <= number;
            end
            REC_BLOCK: begin
              open <= 1'b0;
              last <= number;
            end
            default: begin
              open <= 1'b0;
              last <= number + count - 32'd1;
            end
          endcase
        end
      end

      // a loss that begins with a discarded frame
      if (records_lost) reset_loss <= 1'b0;
      if (records_lost && !(pending && !(passed && resume))) begin
        pending       <= 1'b1;
        pending_reset <= 1'b0;
      end

      // closing records and their reports, in order
      if (passed && closing)
        unsent_last[2'(unsent_head + unsent_size)] <= closing_last;
      unsent_size <= unsent_size + 3'(passed && closing) - 3'(closing_sent || closing_lost);
      if (closing_sent || closing_lost) unsent_head <= unsent_head + 1'b1;

      // A dropped record's compare is registered and applied a cycle later.
      drop_seen   <= drop_taken;
      drop_target <= target;

      if (restart || drop_seen && number < drop_target) begin
        delivered <= restart ? restart_value : number - 32'd1;
        stale     <= unsent_size - 3'(closing_sent || closing_lost);
      end else begin
        if ((closing_sent || closing_lost) && stale != 0) stale <= stale - 1'b1;
        if (closing_sent && stale == 0) delivered <= unsent_last[unsent_head];
      end
    end

  // ==========================================================================
  // Counter events
  // ==========================================================================
  // a chain record dropped in a loss counts, though it is not drop_taken
  if (FIELD_UPGRADE) begin : upgrade_counters
    always_ff @(posedge clk) begin
      record_taken   <= !rst && take;
      record_dropped <= !rst && ((take && records_lost) || (held && decided && drop));
      gap_issued     <= !rst && passed && gap;
    end
  end else begin : release_1_0_counters
    always_ff @(posedge clk) begin
      record_taken   <= !rst && take;
      record_dropped <= !rst && (drop_taken || (held && decided && drop));
      gap_issued     <= !rst && passed && gap;
    end
  end

endmodule
