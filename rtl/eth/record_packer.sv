// ============================================================================
// record_packer.sv
// Record packet buffers, flush and discard rules
// ============================================================================

module record_packer
  import dedop_pkg::*;
#(
  parameter int TIMEOUT = 125000,
  parameter int SETTLE  = 64
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         rec_valid,
  output logic         rec_ready,
  input  logic [127:0] rec_data,

  output logic         write_enable,
  output logic [6:0]   write_address,
  output logic [127:0] write_data,

  output logic         packet_valid,
  output logic         packet_buffer,
  output logic [6:0]   packet_count,
  input  logic         packet_sent,
  input  logic         packet_discarded,
  input  logic         record_active,

  input  logic         link_up,
  input  logic         loss_request,
  output logic         records_lost,
  output logic         frame_discarded,
  output logic [6:0]   discarded_count,

  output logic         closing_sent,
  output logic         closing_lost,
  output logic         block_sent_toggle
);

  // rst is asserted synchronously, so the reports and records_lost, which
  // the record closer samples into state kept through the reset, change
  // only at clock edges.
  if (TIMEOUT < 2) $error("record_packer: TIMEOUT must be at least 2");

  logic        fill, send;
  logic [1:0]  full;
  logic [6:0]  count [2];
  logic [16:0] waited;
  logic        time_up, accept, last, expired, flush;
  logic        discard, release_send;

  // Input register
  // A record is taken into a register of its own before its buffer, since
  // the record closer's out_valid is not a register.
  logic         held;
  logic [127:0] record;

  assign rec_ready = !held || !full[fill];

  always_ff @(posedge clk)
    if (rst) held <= 1'b0;
    else if (rec_ready) held <= rec_valid;

  always_ff @(posedge clk) if (rec_ready) record <= rec_data;

  assign accept        = held && !full[fill];
  assign write_enable  = accept;
  assign write_address = {fill, count[fill][5:0]};
  assign write_data    = record;

  // A block or gap record closes its packet, so the host sees it at once.
  // While records are lost every packet is closed at once and discarded.
  assign last    = count[fill] == 7'd63 || record[127:120] == REC_GAP
                                        || record[127:120] == REC_BLOCK;
  assign expired = (time_up || records_lost) && count[fill] != 0 && !full[fill];
  assign flush   = (accept && last) || expired;

  assign discard      = packet_discarded || (records_lost && full[send] && !record_active);
  assign release_send = packet_sent || discard;

  assign packet_valid  = full[send] && !records_lost;
  assign packet_buffer = send;
  assign packet_count  = count[send];

  always_ff @(posedge clk)
    if (rst) begin
      fill     <= 1'b0;
      send     <= 1'b0;
      full     <= 2'b00;
      count[0] <= '0;
      count[1] <= '0;
      waited   <= '0;
      time_up  <= 1'b0;
    end else begin
      if (accept) count[fill] <= count[fill] + 1'b1;

      if (flush) begin
        full[fill] <= 1'b1;
        fill       <= !fill;
      end

      // Time-out timer
      // The timer is not cleared by flush, to keep flush off its reset. The
      // buffer that a flush leaves to fill is always empty or full, so the
      // timer is cleared in the next cycle, before expired can look at it.
      // time_up is waited == TIMEOUT - 1, decided a cycle ahead.
      if (count[fill] == 0 || full[fill]) begin
        waited  <= '0;
        time_up <= 1'b0;
      end else begin
        waited  <= waited + 1'b1;
        time_up <= waited == 17'(TIMEOUT - 2);
      end

      if (release_send) begin
        full[send]  <= 1'b0;
        count[send] <= '0;
        send        <= !send;
      end
    end

  // ==========================================================================
  // Records lost
  // ==========================================================================
  // Set by a frame discarded for want of link, or by the record closer after
  // an eth reset that lost closing records. It clears once the link is up
  // and both buffers are empty.
  always_ff @(posedge clk)
    if (rst) begin
      records_lost    <= 1'b0;
      frame_discarded <= 1'b0;
    end else begin
      if (packet_discarded || loss_request)
        records_lost <= 1'b1;
      else if (link_up && full == 2'b00 && count[0] == 0 && count[1] == 0)
        records_lost <= 1'b0;

      frame_discarded <= discard;
    end

  always_ff @(posedge clk) discarded_count <= count[send];

  // ==========================================================================
  // Closing records sent or lost
  // ==========================================================================
  // A block or gap record is reported SETTLE cycles after its frame ends, so
  // that its last bytes have left the transmit pipeline and the PHY before
  // the record closer stops covering its blocks. A discarded one is reported
  // lost through the same delay, which keeps the reports in order. Shift
  // registers are used because the next frame can end while one report
  // still waits.
  logic              closing [2];
  logic [SETTLE-1:0] settle_sent;
  logic [SETTLE-1:0] settle_lost;

  assign closing_sent = settle_sent[SETTLE-1];
  assign closing_lost = settle_lost[SETTLE-1];

  always_ff @(posedge clk)
    if (rst) begin
      closing[0]  <= 1'b0;
      closing[1]  <= 1'b0;
      settle_sent <= '0;
      settle_lost <= '0;
    end else begin
      if (accept && last)
        closing[fill] <= record[127:120] == REC_GAP || record[127:120] == REC_BLOCK;
      if (release_send)
        closing[send] <= 1'b0;

      settle_sent <= {settle_sent[SETTLE-2:0], packet_sent && closing[send]};
      settle_lost <= {settle_lost[SETTLE-2:0], discard && closing[send]};
    end

  // ==========================================================================
  // Block record sent
  // ==========================================================================
  // One toggle for each frame sent that ends in a block record, taken into
  // ref_clk for the status LED. The toggle has no reset, so that an eth
  // reset never shows as a frame sent.
  logic block [2];
  logic block_toggle = 1'b0;

  always_ff @(posedge clk)
    if (rst) begin
      block[0] <= 1'b0;
      block[1] <= 1'b0;
    end else begin
      if (accept && last)
        block[fill] <= record[127:120] == REC_BLOCK;
      if (release_send)
        block[send] <= 1'b0;
    end

  always_ff @(posedge clk)
    if (packet_sent && block[send]) block_toggle <= !block_toggle;

  assign block_sent_toggle = block_toggle;

endmodule
