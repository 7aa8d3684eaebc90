// ============================================================================
// link_rx.sv
// LVDS link receiver with its I/O cells and FIFO
// ============================================================================

// DELAY_START is one unit interval of 25 ps steps (assumed), where a clock
// centred in the data eye samples in the middle before any centring.
module link_rx #(
  parameter int CHANNELS    = 262144,
  parameter int DELAY_START = 100,
  parameter int FIFO_LOG2   = 9
) (
  input  logic        lvds_clk,
  input  logic [4:0]  lvds_data,
  input  logic        eclk_stop,
  input  logic        div_rst,
  output logic        link_clk,
  input  logic        link_rst,
  input  logic        sdram_clk,
  input  logic        sdram_rst,

  // link FIFO, sdram domain
  output logic        lf_valid,
  input  logic        lf_ready,
  output logic [1:0]  lf_kind,
  output logic [31:0] lf_data,

  // status, link domain
  output logic        locked,
  output logic [31:0] rows_good,
  output logic [15:0] crc_errors,
  output logic [15:0] length_errors,
  output logic [15:0] align_losses
);

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  logic link_eclk;

  ECLKSYNCB eclk_sync (
    .ECLKI (lvds_clk),
    .STOP  (eclk_stop),
    .ECLKO (link_eclk)
  );

  logic divided_clk;

  CLKDIVF #(.DIV("2.0")) eclk_divider (
    .CLKI    (link_eclk),
    .RST     (div_rst),
    .ALIGNWD (1'b0),
    .CDIVX   (divided_clk)
  );

  // global buffer, placed in the RTL like every other (clock_gen)
  DCCA link_buffer (.CLKI(divided_clk), .CE(1'b1), .CLKO(link_clk));

  // ---------------------------------------------------------------------------
  // Lane input cells
  // ---------------------------------------------------------------------------
  logic [3:0] lane_bits [5];
  logic [4:0] delay_loadn, delay_move, delay_direction;

  for (genvar i = 0; i < 5; i++) begin : lanes
    logic delayed;

    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(DELAY_START)) delay (
      .A         (lvds_data[i]),
      .LOADN     (delay_loadn[i]),
      .MOVE      (delay_move[i]),
      .DIRECTION (delay_direction[i]),
      .Z         (delayed),
      .CFLAG     ()
    );

    IDDRX2F gearing (
      .D       (delayed),
      .SCLK    (link_clk),
      .ECLK    (link_eclk),
      .RST     (link_rst),
      .ALIGNWD (1'b0),
      .Q0      (lane_bits[i][0]),
      .Q1      (lane_bits[i][1]),
      .Q2      (lane_bits[i][2]),
      .Q3      (lane_bits[i][3])
    );
  end

  // ---------------------------------------------------------------------------
  // Receiver
  // ---------------------------------------------------------------------------
  logic        wr_valid, wr_ready;
  logic [33:0] wr_data;

  link_rx_core #(.CHANNELS(CHANNELS), .DELAY_START(DELAY_START)) core (
    .clk             (link_clk),
    .rst             (link_rst),
    .lane_bits       (lane_bits),
    .delay_loadn     (delay_loadn),
    .delay_move      (delay_move),
    .delay_direction (delay_direction),
    .wr_valid        (wr_valid),
    .wr_ready        (wr_ready),
    .wr_data         (wr_data),
    .locked          (locked),
    .rows_good       (rows_good),
    .crc_errors      (crc_errors),
    .length_errors   (length_errors),
    .align_losses    (align_losses)
  );

  // ---------------------------------------------------------------------------
  // Link FIFO
  // ---------------------------------------------------------------------------
  async_fifo #(.W(34), .DEPTH_LOG2(FIFO_LOG2)) fifo (
    .wr_clk   (link_clk),
    .wr_rst   (link_rst),
    .wr_valid (wr_valid),
    .wr_ready (wr_ready),
    .wr_data  (wr_data),
    .wr_level (),
    .wr_far_clear (),
    .rd_clk   (sdram_clk),
    .rd_rst   (sdram_rst),
    .rd_valid (lf_valid),
    .rd_ready (lf_ready),
    .rd_data  ({lf_kind, lf_data})
  );

endmodule
