// ============================================================================
// phy_model.sv
// Ethernet PHY between the card and the RGMII host
// ============================================================================

`timescale 1ps / 1ps

module phy_model #(
  parameter logic [4:0] MDIO_ADDRESS = 5'd0,
  parameter             NAME         = "phy"
) (
  input  logic       reset_n,

  // card side
  input  logic       card_txc,
  input  logic       card_tx_ctl,
  input  logic [3:0] card_txd,
  output logic       card_rxc,
  output logic       card_rx_ctl,
  output logic [3:0] card_rxd,

  // host side
  output logic       host_txc,
  output logic       host_tx_ctl,
  output logic [3:0] host_txd,
  input  logic       host_rxc,
  input  logic       host_rx_ctl,
  input  logic [3:0] host_rxd,

  // management
  input  logic       mdc,
  inout  wire        mdio
);

  // --------------------------------------------------------------------------
  // Settings, changed by the testbench
  // --------------------------------------------------------------------------
  longint renegotiate_ps = 20_000_000;
  bit     inband_status  = 1'b1;
  bit     mdio_answers   = 1'b1;

  typedef byte unsigned bytes_t [$];

  bit     in_frame = 1'b0;
  bit     passing  = 1'b1;
  int     frames_passed   = 0;
  int     frames_dropped  = 0;
  int     records_dropped = 0;   // record packets among the dropped frames
  int     replies_dropped = 0;
  bytes_t line_bytes;
  logic [3:0] low_nibble;

  // ==========================================================================
  // Link state
  // ==========================================================================
  // The link is down while reset_n is low, for the renegotiation time after
  // it rises, and during a link drop. Host frames reach the card at all
  // times except in an RXC stop, so that the card's receive port can still
  // be accessed in the first RXC cycle after an eth reset.
  bit      negotiated = 1'b0;
  bit      dropped    = 1'b0;
  bit      link_up;
  int      renegotiations = 0;
  int      drops          = 0;
  realtime link_change;

  assign link_up = reset_n === 1'b1 && negotiated && !dropped;

  // Processes wait on events instead of level-sensitive always blocks,
  // which Verilator would settle as logic.
  initial forever begin
    @(reset_n);
    negotiated = 1'b0;
    if (reset_n === 1'b1) begin
      renegotiations++;
      fork
        begin
          automatic int generation = renegotiations;
          #(renegotiate_ps);
          if (reset_n === 1'b1 && renegotiations == generation) negotiated = 1'b1;
        end
      join_none
    end
  end

  initial forever begin
    @(link_up);
    link_change = $realtime;
    $display("%0.3f us: %s link %s", $realtime / 1.0e6, NAME, link_up ? "up" : "down");
  end

  // A drop waits for the end of a frame on the card's transmit side, because
  // a frame cut on the wire is lost without any design being able to tell.
  task automatic link_drop(input longint length_ps);
    wait (!in_frame);
    drops++;
    dropped = 1'b1;
    $display("%0.3f us: %s link drop of %0.3f us", $realtime / 1.0e6, NAME, real'(length_ps) / 1.0e6);
    #(length_ps);
    dropped = 1'b0;
  endtask

  // ==========================================================================
  // Card to host
  // ==========================================================================
  // A frame starts with TX_CTL and is passed or dropped whole, as the link
  // was at its first nibble.
  always @(posedge card_tx_ctl) begin
    in_frame = 1'b1;
    passing  = link_up;
    line_bytes.delete();
  end

  always @(posedge card_txc) low_nibble = card_txd;

  always @(negedge card_txc) if (in_frame && card_tx_ctl === 1'b1) line_bytes.push_back({card_txd, low_nibble});

  always @(negedge card_tx_ctl) if (in_frame) begin
    in_frame = 1'b0;
    if (passing) begin
      frames_passed++;
    end else begin
      frames_dropped++;
      classify(line_bytes);
    end
  end

  // Preamble and SFD take 8 bytes, the UDP source port follows at 34.
  task automatic classify(input bytes_t raw);
    logic [15:0] kind, port;
    if (raw.size() < 8 + 36) return;
    kind = {raw[8 + 12], raw[8 + 13]};
    port = {raw[8 + 34], raw[8 + 35]};
    if (kind == 16'h0800 && port == 16'hDED1) begin
      records_dropped++;
      $display("%0.3f us: %s drops a record packet, link down %0.3f us before", $realtime / 1.0e6,
               NAME, ($realtime - link_change) / 1.0e6);
    end else if (kind == 16'h0800 && port == 16'hDED0) begin
      replies_dropped++;
    end
  endtask

  assign host_txc    = card_txc;
  assign host_tx_ctl = card_tx_ctl & passing;
  assign host_txd    = passing ? card_txd : 4'h0;

  // ==========================================================================
  // Host to card
  // ==========================================================================
  // Between frames RXD carries the in-band status, link, 1000 Mb/s and full
  // duplex, or all zeros with in-band status off.
  logic [3:0] status;
  bit         rxc_stopped = 1'b0;

  assign status      = inband_status ? {1'b1, 2'b10, link_up} : 4'h0;
  assign card_rxc    = host_rxc & !rxc_stopped;
  assign card_rx_ctl = host_rx_ctl;
  assign card_rxd    = host_rx_ctl === 1'b1 ? host_rxd : status;

  // RXC stop
  // The clock is held low from a falling edge to a falling edge, so the
  // card sees no runt pulse. The caller keeps the host quiet meanwhile.
  int      rxc_stops = 0;
  realtime rxc_stop_begin;
  realtime rxc_stop_end;

  task automatic rxc_stop(input longint length_ps);
    @(negedge host_rxc);
    rxc_stopped    = 1'b1;
    rxc_stop_begin = $realtime;
    rxc_stops++;
    $display("%0.3f us: %s stops RXC for %0.3f us", $realtime / 1.0e6, NAME, real'(length_ps) / 1.0e6);
    #(length_ps);
    @(negedge host_rxc);
    rxc_stopped  = 1'b0;
    rxc_stop_end = $realtime;
    $display("%0.3f us: %s RXC running again", $realtime / 1.0e6, NAME);
  endtask

  // ==========================================================================
  // Management
  // ==========================================================================
  // Register 1 bit 2 follows the link. A PHY that does not answer leaves the
  // line to its pull-up, which reads as 0xFFFF.
  pullup (mdio);

  mdio_phy #(.PHY_ADDRESS(MDIO_ADDRESS), .NAME({NAME, " mdio"})) management (
    .reset_n (reset_n & mdio_answers),
    .mdc     (mdc),
    .mdio    (mdio)
  );

  initial forever begin
    @(link_up or reset_n or mdio_answers);
    #1;
    management.registers[1][2] = link_up;
  end

endmodule
