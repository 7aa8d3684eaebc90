// ============================================================================
// async_fifo.sv
// Dual-clock FIFO with gray pointers and joint reset
// ============================================================================

module async_fifo #(
  parameter int W          = 34,
  parameter int DEPTH_LOG2 = 9
) (
  input  logic                  wr_clk,
  input  logic                  wr_rst,
  input  logic                  wr_valid,
  output logic                  wr_ready,
  input  logic [W-1:0]          wr_data,
  output logic [DEPTH_LOG2:0]   wr_level,
  output logic                  wr_far_clear,

  input  logic                  rd_clk,
  input  logic                  rd_rst,
  output logic                  rd_valid,
  input  logic                  rd_ready,
  output logic [W-1:0]          rd_data
);

  localparam int A = DEPTH_LOG2;

  // Gray code of the pointer one lap ahead, for the full compare
  localparam logic [A:0] LAP = (A+1)'(3) << (A-1);

  function automatic logic [A:0] to_gray(input logic [A:0] b);
    return b ^ (b >> 1);
  endfunction

  function automatic logic [A:0] from_gray(input logic [A:0] g);
    logic [A:0] b;
    b[A] = g[A];
    for (int i = A - 1; i >= 0; i--) b[i] = b[i+1] ^ g[i];
    return b;
  endfunction

  logic [W-1:0] mem [2**A];

  logic       wr_req, wr_fresh, wr_cleared, wr_up, wr_far_req_last, wr_live, wr_clear, wr_answered;
  logic       rd_req, rd_fresh, rd_cleared, rd_up, rd_far_req_last, rd_live, rd_clear, rd_answered;
  logic       wr_far_req, wr_far_epoch, wr_far_echo;
  logic       rd_far_req, rd_far_epoch, rd_far_echo;
  logic [A:0] wr_bin, wr_gray, wr_rd_gray;
  logic [A:0] rd_bin, rd_gray, rd_wr_gray;

  // Sampled by the far side, so none of these has an asynchronous reset.
  logic wr_epoch = 1'b0, wr_echo = 1'b0;
  logic rd_epoch = 1'b0, rd_echo = 1'b0;

  // ---------------------------------------------------------------------------
  // Crossing synchronizers
  // ---------------------------------------------------------------------------
  // The epoch and echo bits keep sampling through a reset, so the first edge
  // after it sees the far echo as it is.
  localparam logic [A+3:0] EPOCH_BITS = (A+4)'(3);

  sync_bits #(.W(A + 4), .NO_RESET(EPOCH_BITS)) wr_sync (
    .clk (wr_clk),
    .rst (wr_rst),
    .d   ({rd_req, rd_gray, rd_epoch, rd_echo}),
    .q   ({wr_far_req, wr_rd_gray, wr_far_epoch, wr_far_echo})
  );

  sync_bits #(.W(A + 4), .NO_RESET(EPOCH_BITS)) rd_sync (
    .clk (rd_clk),
    .rst (rd_rst),
    .d   ({wr_req, wr_gray, wr_epoch, wr_echo}),
    .q   ({rd_far_req, rd_wr_gray, rd_far_epoch, rd_far_echo})
  );

  // ---------------------------------------------------------------------------
  // Write side
  // ---------------------------------------------------------------------------

  // Reset handshake. req stays high from this side's reset until the far
  // echo has matched the epoch at two edges, so a reset pulse of any length
  // is seen by the far side. The epoch follows the far echo while the reset
  // lasts and at the first edge after it, where no answer is taken, so an
  // answer to an earlier reset cannot match. The pointer registers have no
  // asynchronous reset because the far side samples them.
  assign wr_answered = !wr_fresh && wr_far_echo == wr_epoch;

  always_ff @(posedge wr_clk or posedge wr_rst)
    if (wr_rst) begin
      wr_req          <= 1'b1;
      wr_fresh        <= 1'b1;
      wr_cleared      <= 1'b0;
      wr_up           <= 1'b0;
      wr_far_req_last <= 1'b0;
      wr_far_clear    <= 1'b0;
    end else begin
      wr_far_req_last <= wr_far_req;
      wr_fresh        <= 1'b0;
      wr_cleared      <= wr_req && wr_answered;
      if (wr_cleared && wr_answered) wr_req <= 1'b0;
      if (!wr_req)                   wr_up  <= 1'b1;

      // Pulsed for every read reset seen while up, whether or not words were
      // held, because the logic behind the reader is reset with it.
      wr_far_clear <= wr_up && wr_far_req && !wr_far_req_last;
    end

  // The epoch also runs during the reset, when every echo that the far side
  // sends comes from an edge at which it saw the request and cleared its half.
  always_ff @(posedge wr_clk) begin
    if (wr_fresh && wr_far_echo == wr_epoch) wr_epoch <= !wr_epoch;
    if (wr_far_req) wr_echo <= wr_far_epoch;
  end

  assign wr_clear = wr_far_req || (wr_req && wr_answered);
  // A side goes live one of its own cycles after the far request is seen
  // low, because the far side clears its register one cycle before its
  // request falls and the two bits can cross in either order.
  assign wr_live  = wr_up && !wr_far_req && !wr_far_req_last;

  // pointer and flags
  logic       wr_full;
  logic       wr_push;
  logic [A:0] wr_bin_inc;

  assign wr_ready   = wr_live && !wr_full;
  assign wr_push    = wr_valid && wr_ready;
  assign wr_bin_inc = wr_bin + 1'b1;

  always_ff @(posedge wr_clk)
    if (wr_clear) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (wr_push) begin
      wr_bin  <= wr_bin_inc;
      wr_gray <= to_gray(wr_bin_inc);
    end

  always_ff @(posedge wr_clk or posedge wr_rst)
    if (wr_rst) begin
      wr_full  <= 1'b1;
      wr_level <= '0;
    end else if (wr_clear || !wr_live) begin
      wr_full  <= 1'b1;
      wr_level <= '0;
    end else begin
      wr_full  <= wr_push ? to_gray(wr_bin_inc) == (wr_rd_gray ^ LAP)
                          : wr_gray == (wr_rd_gray ^ LAP);
      wr_level <= (wr_push ? wr_bin_inc : wr_bin) - from_gray(wr_rd_gray);
    end

  always_ff @(posedge wr_clk)
    if (wr_push) mem[wr_bin[A-1:0]] <= wr_data;

  // ---------------------------------------------------------------------------
  // Read side
  // ---------------------------------------------------------------------------

  // reset handshake
  assign rd_answered = !rd_fresh && rd_far_echo == rd_epoch;

  always_ff @(posedge rd_clk or posedge rd_rst)
    if (rd_rst) begin
      rd_req          <= 1'b1;
      rd_fresh        <= 1'b1;
      rd_cleared      <= 1'b0;
      rd_up           <= 1'b0;
      rd_far_req_last <= 1'b0;
    end else begin
      rd_far_req_last <= rd_far_req;
      rd_fresh        <= 1'b0;
      rd_cleared      <= rd_req && rd_answered;
      if (rd_cleared && rd_answered) rd_req <= 1'b0;
      if (!rd_req)                   rd_up  <= 1'b1;
    end

  always_ff @(posedge rd_clk) begin
    if (rd_fresh && rd_far_echo == rd_epoch) rd_epoch <= !rd_epoch;
    if (rd_far_req) rd_echo <= rd_far_epoch;
  end

  assign rd_clear = rd_far_req || (rd_req && rd_answered);
  assign rd_live  = rd_up && !rd_far_req && !rd_far_req_last;

  // pointer and flags
  logic       rd_empty;
  logic       fetch;
  logic [A:0] rd_bin_inc;

  assign fetch      = rd_live && !rd_empty && (!rd_valid || rd_ready);
  assign rd_bin_inc = rd_bin + 1'b1;

  always_ff @(posedge rd_clk)
    if (rd_clear) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (fetch) begin
      rd_bin  <= rd_bin_inc;
      rd_gray <= to_gray(rd_bin_inc);
    end

  always_ff @(posedge rd_clk or posedge rd_rst)
    if (rd_rst) begin
      rd_empty <= 1'b1;
      rd_valid <= 1'b0;
    end else if (rd_clear || !rd_live) begin
      rd_empty <= 1'b1;
      rd_valid <= 1'b0;
    end else begin
      rd_empty <= fetch ? to_gray(rd_bin_inc) == rd_wr_gray
                        : rd_gray == rd_wr_gray;
      if (fetch)         rd_valid <= 1'b1;
      else if (rd_ready) rd_valid <= 1'b0;
    end

  always_ff @(posedge rd_clk)
    if (fetch) rd_data <= mem[rd_bin[A-1:0]];

endmodule
