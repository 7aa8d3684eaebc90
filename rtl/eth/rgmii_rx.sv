// ============================================================================
// rgmii_rx.sv
// RGMII receive front end and frame FIFO
// ============================================================================

module rgmii_rx
  import eth_pkg::*;
#(
  parameter int DEPTH_LOG2 = 11
) (
  input  logic        rgmii_rxc,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,

  input  logic        eth_clk,
  input  logic        eth_rst,
  output logic        stream_valid,
  input  logic        stream_ready,
  output logic [1:0]  stream_kind,
  output logic [7:0]  stream_data,
  output logic [3:0]  inband_status,
  output logic [15:0] dropped
);

  logic rx_rst;

  reset_sync rx_reset (
    .clk  (rgmii_rxc),
    .arst (eth_rst),
    .rst  (rx_rst)
  );

  // ==========================================================================
  // Input cells
  // ==========================================================================
  // RXC reaches IDDRX1F through the primary clock tree, so undelayed data
  // would change before the clock edge arrives. Each data pin passes a fixed
  // delay of 66 steps (about 1.65 ns) to keep hold.
  localparam int RX_DELAY_STEPS = 66;

  logic [3:0] rise_nibble, fall_nibble;
  logic       rise_control, fall_control;
  logic [3:0] rxd_delayed;
  logic       rx_ctl_delayed;

  for (genvar index = 0; index < 4; index++) begin : data
    DELAYG #(
      .DEL_MODE  ("USER_DEFINED"),
      .DEL_VALUE (RX_DELAY_STEPS)
    ) delay (
      .A (rgmii_rxd[index]),
      .Z (rxd_delayed[index])
    );

    IDDRX1F pad (
      .D    (rxd_delayed[index]),
      .SCLK (rgmii_rxc),
      .RST  (1'b0),
      .Q0   (rise_nibble[index]),
      .Q1   (fall_nibble[index])
    );
  end

  DELAYG #(
    .DEL_MODE  ("USER_DEFINED"),
    .DEL_VALUE (RX_DELAY_STEPS)
  ) control_delay (
    .A (rgmii_rx_ctl),
    .Z (rx_ctl_delayed)
  );

  IDDRX1F control (
    .D    (rx_ctl_delayed),
    .SCLK (rgmii_rxc),
    .RST  (1'b0),
    .Q0   (rise_control),
    .Q1   (fall_control)
  );

  // RX_CTL carries RX_DV on the rising edge and RX_DV xor RX_ER on the
  // falling edge.
  logic       pin_valid, pin_error;
  logic [7:0] pin_byte;

  always_ff @(posedge rgmii_rxc) begin
    pin_valid <= rise_control;
    pin_error <= rise_control ^ fall_control;
    pin_byte  <= {fall_nibble, rise_nibble};
  end

  // ==========================================================================
  // Start-up delay
  // ==========================================================================
  // The frame FIFO's write side goes live about ten RXC cycles after rx_rst
  // falls, so a frame whose preamble starts as the reset ends would lose its
  // first bytes. The stream is delayed by eight cycles to cover that. The
  // line is reset with rx_rst, so bytes seen in reset leave it as idle.
  localparam int DELAY = 8;

  logic [DELAY-1:0] valid_line, error_line;
  logic [7:0]       byte_line [DELAY];

  always_ff @(posedge rgmii_rxc or posedge rx_rst)
    if (rx_rst) begin
      valid_line <= '0;
      error_line <= '0;
      for (int i = 0; i < DELAY; i++) byte_line[i] <= 8'h00;
    end else begin
      valid_line   <= {valid_line[DELAY-2:0], pin_valid};
      error_line   <= {error_line[DELAY-2:0], pin_error};
      byte_line[0] <= pin_byte;
      for (int i = 1; i < DELAY; i++) byte_line[i] <= byte_line[i-1];
    end

  logic       data_valid, receive_error;
  logic [7:0] rx_byte;

  assign data_valid    = valid_line[DELAY-1];
  assign receive_error = error_line[DELAY-1];
  assign rx_byte       = byte_line[DELAY-1];

  // ==========================================================================
  // Framing, FCS and length
  // ==========================================================================
  logic       wr_valid, wr_ready;
  logic [9:0] wr_data;

  logic        searching, in_frame, overflow, pushed, bad;
  logic [10:0] length;
  logic        long_enough, full_length, too_long;
  logic [31:0] crc;
  logic        frame_end;
  logic [1:0]  end_kind;
  logic        marker_pending;
  logic [1:0]  pending_kind;
  logic [15:0] dropped_count, dropped_gray;
  logic [3:0]  inband;

  // A frame whose bytes were written always gets its end marker. When the
  // FIFO is full at the frame's end, the marker waits, and frames that
  // arrive meanwhile are dropped whole.
  assign frame_end = in_frame && !data_valid;
  assign end_kind  = overflow ? RX_DROPPED
                   : !bad && crc == CRC_RESIDUE && long_enough && !too_long ? RX_GOOD : RX_BAD;

  always_comb begin
    wr_valid = 1'b0;
    wr_data  = {RX_BYTE, rx_byte};
    if (marker_pending) begin
      wr_valid = 1'b1;
      wr_data  = {pending_kind, 8'h00};
    end else if (frame_end) begin
      wr_valid = !overflow || pushed;
      wr_data  = {end_kind, 8'h00};
    end else if (in_frame && data_valid && !overflow && !full_length) begin
      wr_valid = 1'b1;
    end
  end

  always_ff @(posedge rgmii_rxc or posedge rx_rst)
    if (rx_rst) begin
      searching      <= 1'b0;
      in_frame       <= 1'b0;
      overflow       <= 1'b0;
      pushed         <= 1'b0;
      bad            <= 1'b0;
      length         <= '0;
      long_enough    <= 1'b0;
      full_length    <= 1'b0;
      too_long       <= 1'b0;
      crc            <= CRC_INIT;
      marker_pending <= 1'b0;
      pending_kind   <= RX_BAD;
      dropped_count  <= '0;
      dropped_gray   <= '0;
      inband         <= '0;
    end else begin
      dropped_gray <= dropped_count ^ (dropped_count >> 1);
      if (marker_pending && wr_ready) marker_pending <= 1'b0;

      if (!in_frame) begin
        // SFD only after an unbroken preamble
        if (!data_valid)           searching <= 1'b1;
        else if (rx_byte != 8'h55) searching <= 1'b0;
        in_frame    <= data_valid && searching && rx_byte == 8'hD5;
        overflow    <= 1'b0;
        pushed      <= 1'b0;
        bad         <= 1'b0;
        length      <= '0;
        long_enough <= 1'b0;
        full_length <= 1'b0;
        too_long    <= 1'b0;
        crc         <= CRC_INIT;
        if (!data_valid && !receive_error) inband <= rx_byte[3:0];
      end else if (data_valid) begin
        crc    <= crc32_byte(crc, rx_byte);
        length <= length + 1'b1;
        if (length == 11'd63)   long_enough <= 1'b1;
        if (length == 11'd1517) full_length <= 1'b1;
        if (full_length)        too_long    <= 1'b1;
        if (receive_error)      bad         <= 1'b1;
        if (!overflow && !full_length) begin
          if (wr_ready && !marker_pending) pushed   <= 1'b1;
          else                             overflow <= 1'b1;
        end
      end else begin
        in_frame  <= 1'b0;
        searching <= 1'b1;
        if (overflow) dropped_count <= dropped_count + 1'b1;
        if ((!overflow || pushed) && !marker_pending && !wr_ready) begin
          marker_pending <= 1'b1;
          pending_kind   <= end_kind;
        end
      end
    end

  // status toward eth_clk, the count as a gray code
  logic [15:0] dropped_seen;

  sync_bits #(.W(20)) status_sync (
    .clk (eth_clk),
    .rst (eth_rst),
    .d   ({inband, dropped_gray}),
    .q   ({inband_status, dropped_seen})
  );

  always_comb
    for (int i = 0; i < 16; i++) dropped[i] = ^(dropped_seen >> i);

  // ==========================================================================
  // Crossing into eth_clk
  // ==========================================================================
  logic [9:0] rd_data;

  async_fifo #(.W(10), .DEPTH_LOG2(DEPTH_LOG2)) frames (
    .wr_clk   (rgmii_rxc),
    .wr_rst   (rx_rst),
    .wr_valid (wr_valid),
    .wr_ready (wr_ready),
    .wr_data  (wr_data),
    .wr_level (),
    .wr_far_clear (),
    .rd_clk   (eth_clk),
    .rd_rst   (eth_rst),
    .rd_valid (stream_valid),
    .rd_ready (stream_ready),
    .rd_data  (rd_data)
  );

  assign stream_kind = rd_data[9:8];
  assign stream_data = rd_data[7:0];

endmodule
