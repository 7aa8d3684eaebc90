// ============================================================================
// link_rx_core.sv
// Link receiver logic on link_clk
// ============================================================================

module link_rx_core #(
  parameter int CHANNELS    = 262144,
  parameter int DELAY_START = 100
) (
  input  logic        clk,
  input  logic        rst,

  // gearing outputs and input delay controls
  input  logic [3:0]  lane_bits [5],
  output logic [4:0]  delay_loadn,
  output logic [4:0]  delay_move,
  output logic [4:0]  delay_direction,

  // link FIFO write side
  output logic        wr_valid,
  input  logic        wr_ready,
  output logic [33:0] wr_data,

  // status
  output logic        locked,
  output logic [31:0] rows_good,
  output logic [15:0] crc_errors,
  output logic [15:0] length_errors,
  output logic [15:0] align_losses
);

  logic [3:0] nibble [5];
  logic [4:0] settled;
  logic       hunting;
  logic       capture;
  logic       probe;

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------
  for (genvar i = 0; i < 5; i++) begin : lanes
    link_lane #(.DELAY_START(DELAY_START)) lane (
      .clk             (clk),
      .rst             (rst),
      .bits            (lane_bits[i]),
      .capture         (capture),
      .settled         (settled[i]),
      .hunting         (hunting),
      .nibble          (nibble[i]),
      .probe           (probe),
      .delay_loadn     (delay_loadn[i]),
      .delay_move      (delay_move[i]),
      .delay_direction (delay_direction[i]),
      .tap             ()
    );
  end

  // ---------------------------------------------------------------------------
  // Frames
  // ---------------------------------------------------------------------------
  link_frame #(.CHANNELS(CHANNELS)) frame (
    .clk           (clk),
    .rst           (rst),
    .nibble        (nibble),
    .settled       (settled),
    .hunting       (hunting),
    .capture       (capture),
    .probe         (probe),
    .wr_valid      (wr_valid),
    .wr_ready      (wr_ready),
    .wr_data       (wr_data),
    .locked        (locked),
    .rows_good     (rows_good),
    .crc_errors    (crc_errors),
    .length_errors (length_errors),
    .align_losses  (align_losses)
  );

endmodule
