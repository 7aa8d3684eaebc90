// ============================================================================
// normalizer.sv
// Requantization of two samples per cycle
// ============================================================================

module normalizer
  import dedop_pkg::*;
#(
  parameter bit FIELD_UPGRADE = 1'b0
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        in_valid,
  input  logic [31:0] in_samples,      // {sample 2k+1, sample 2k}
  input  logic        in_beyond,       // channels at or above CHANNELS
  input  logic [1:0]  in_masked,       // sample of a masked group
  input  logic [15:0] mu,              // gain of this cycle's samples
  input  logic [4:0]  k,
  input  logic [16:0] m,

  output logic        out_valid,
  output logic [15:0] out_samples      // {q 2k+1, q 2k}
);

  localparam int LATENCY = 4;

  logic [LATENCY-1:0] valid_pipe;
  logic [LATENCY-2:0] beyond_pipe;

  // The valid pipeline is cleared by the reset, so words in flight never
  // reach the tile buffer after the slot and address counters return to 0.
  always_ff @(posedge clk or posedge rst)
    if (rst) valid_pipe <= '0;
    else     valid_pipe <= {valid_pipe[LATENCY-2:0], in_valid};

  always_ff @(posedge clk) beyond_pipe <= {beyond_pipe[LATENCY-3:0], in_beyond};

  // samples that read Q0
  logic [1:0] held;

  if (FIELD_UPGRADE) begin : upgrade
    logic [1:0] masked_pipe [LATENCY-1];

    always_ff @(posedge clk) begin
      masked_pipe[0] <= in_masked;
      for (int stage = 1; stage < LATENCY - 1; stage++) masked_pipe[stage] <= masked_pipe[stage-1];
    end

    assign held = {2{beyond_pipe[LATENCY-2]}} | masked_pipe[LATENCY-2];
  end else begin : release_1_0
    assign held = {2{beyond_pipe[LATENCY-2]}};
  end

  // The gain travels with each sample, because the overlap words of a tile
  // use the next tile's gain.
  logic [4:0]  shift_early;
  logic [4:0]  shift;

  always_ff @(posedge clk) begin
    shift_early <= k + 5'(15 - GAIN_G);
    shift       <= shift_early;
  end

  for (genvar lane = 0; lane < 2; lane++) begin : lanes
    logic signed [17:0] difference;
    logic        [16:0] gain_m;
    logic signed [35:0] product;
    logic signed [35:0] scaled;
    logic               below;
    logic               above;
    logic        [7:0]  q;

    // The clamp bounds are moved onto scaled, so the two compares and the
    // low byte of scaled + Q0 run side by side instead of after a full add.
    assign below = scaled < $signed(-36'(Q0));
    assign above = scaled > $signed(36'(255 - Q0));

    // Each multiplier has its own gain register beside it. Lane 1 loads it
    // only with a valid sample, which keeps synthesis from merging the two,
    // and the products of invalid cycles are never used.
    if (lane == 0) begin : every_cycle
      always_ff @(posedge clk) gain_m <= m;
    end else begin : valid_only
      always_ff @(posedge clk) if (in_valid) gain_m <= m;
    end

    // offset, gain, shift, then clamp around Q0
    always_ff @(posedge clk) begin
      difference <= $signed({2'b00, in_samples[16*lane +: 16]}) - $signed({2'b00, mu});
      product    <= difference * $signed({1'b0, gain_m});
      scaled     <= product >>> shift;
      if (held[lane])     q <= 8'(Q0);
      else if (below)     q <= 8'd0;
      else if (above)     q <= 8'd255;
      else                q <= scaled[7:0] + 8'(Q0);
    end

    assign out_samples[8*lane +: 8] = q;
  end

  assign out_valid = valid_pipe[LATENCY-1];

endmodule
