// ============================================================================
// record_packer.sv
// Record packet buffers and flush rules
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

  output logic         packet_valid,
  output logic         packet_buffer,
  output logic [6:0]   packet_count,
  input  logic         packet_sent,

  output logic         closing_sent
);

  logic       fill, send;
  logic [1:0] full;
  logic [6:0] count [2];
  logic [16:0] waited;
  logic       accept, last, expired, flush;

  assign rec_ready     = !full[fill];
  assign accept        = rec_valid && rec_ready;
  assign write_enable  = accept;
  assign write_address = {fill, count[fill][5:0]};

  // A block or gap record closes its packet, so the host sees it at once.
  assign last    = count[fill] == 7'd63 || rec_data[127:120] == REC_GAP
                                        || rec_data[127:120] == REC_BLOCK;
  assign expired = waited == 17'(TIMEOUT - 1) && count[fill] != 0 && !full[fill];
  assign flush   = (accept && last) || expired;

  assign packet_valid  = full[send];
  assign packet_buffer = send;
  assign packet_count  = count[send];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      fill     <= 1'b0;
      send     <= 1'b0;
      full     <= 2'b00;
      count[0] <= '0;
      count[1] <= '0;
      waited   <= '0;
    end else begin
      if (accept) count[fill] <= count[fill] + 1'b1;

      if (flush) begin
        full[fill] <= 1'b1;
        fill       <= !fill;
      end

      if (flush || count[fill] == 0 || full[fill]) waited <= '0;
      else                                          waited <= waited + 1'b1;

      if (packet_sent) begin
        full[send]  <= 1'b0;
        count[send] <= '0;
        send        <= !send;
      end
    end

  // ==========================================================================
  // Closing records sent
  // ==========================================================================
  // A block or gap record is reported SETTLE cycles after its frame ends, so
  // that its last bytes have left the transmit pipeline and the PHY before
  // the record closer stops covering its blocks. A shift register is used
  // because the next frame can end while one report still waits.
  logic              closing [2] = '{1'b0, 1'b0};
  logic [SETTLE-1:0] settle      = '0;

  assign closing_sent = settle[SETTLE-1];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      closing[0] <= 1'b0;
      closing[1] <= 1'b0;
      settle     <= '0;
    end else begin
      if (accept && last)
        closing[fill] <= rec_data[127:120] == REC_GAP || rec_data[127:120] == REC_BLOCK;
      if (packet_sent)
        closing[send] <= 1'b0;

      settle <= {settle[SETTLE-2:0], packet_sent && closing[send]};
    end

endmodule
