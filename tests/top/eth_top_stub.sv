// ============================================================================
// eth_top_stub.sv
// Testbench stand-in for the Ethernet unit
// ============================================================================

module eth_top
  import dedop_pkg::*;
#(
  parameter int CHANNELS = 262144
) (
  input  logic                      eth_clk,
  input  logic                      eth_rst,
  input  logic                      eth_tx_clk,

  output logic                      rgmii_txc,
  output logic                      rgmii_tx_ctl,
  output logic [3:0]                rgmii_txd,
  input  logic                      rgmii_rxc,
  input  logic                      rgmii_rx_ctl,
  input  logic [3:0]                rgmii_rxd,

  output logic                      phy_mdc,
  inout  wire                       phy_mdio,
  output logic                      phy_reset_n,

  output logic                      flash_cs_n,
  output logic                      flash_mosi,
  input  logic                      flash_miso,
  output logic                      reconfig_n,

  input  logic                      rec_valid,
  output logic                      rec_ready,
  input  logic [127:0]              rec_data,
  output logic                      closing_sent,

  output logic                      settings_valid,
  input  logic                      settings_ready,
  output settings_t                 settings,
  input  logic                      sdram_in_reset,

  output logic [3:0]                host_reset_toggle,
  input  logic [3:0]                reset_state,
  input  logic [4:0]                clock_status,
  input  logic                      link_status_valid,
  input  logic [LINK_STATUS_W-1:0]  link_status,
  input  logic                      sdram_status_valid,
  input  logic [SDRAM_STATUS_W-1:0] sdram_status,
  input  logic                      core_status_valid,
  input  logic [CORE_STATUS_W-1:0]  core_status
);

  // ==========================================================================
  // Pins at rest
  // ==========================================================================
  assign rgmii_txc         = 1'b0;
  assign rgmii_tx_ctl      = 1'b0;
  assign rgmii_txd         = 4'h0;
  assign phy_mdc           = 1'b0;
  assign phy_mdio          = 1'bz;
  assign flash_cs_n        = 1'b1;
  assign flash_mosi        = 1'b0;
  assign reconfig_n        = 1'b1;
  assign host_reset_toggle = 4'h0;

  always_ff @(posedge eth_clk or posedge eth_rst)
    if (eth_rst) phy_reset_n <= 1'b0;
    else         phy_reset_n <= 1'b1;

  // ==========================================================================
  // Records
  // ==========================================================================
  // ready_period above 1 takes one record every ready_period cycles, so the
  // record FIFO fills and the search is held.
  int     ready_period = 1;
  int     ready_phase  = 0;
  longint records      = 0;

  always_ff @(posedge eth_clk) begin
    ready_phase <= (ready_phase + 1 >= ready_period) ? 0 : ready_phase + 1;
    if (rec_valid && rec_ready) records <= records + 1;
  end

  assign rec_ready = !eth_rst && ready_phase == 0;

  // closing records count as sent when taken
  always_ff @(posedge eth_clk or posedge eth_rst)
    if (eth_rst) closing_sent <= 1'b0;
    else         closing_sent <= rec_valid && rec_ready
                                 && (rec_data[127:120] == REC_GAP || rec_data[127:120] == REC_BLOCK);

  // ==========================================================================
  // Settings
  // ==========================================================================
  settings_t copy;
  settings_t reset_copy;
  logic      pending;
  logic      sdram_reset_seen;
  int        commits_requested = 0;
  int        commits_taken     = 0;
  settings_t requested;

  initial begin
    reset_copy = '{threshold: THRESHOLD_RESET, drift_min: 8'(-MAX_DRIFT),
                   drift_max: 8'(MAX_DRIFT), chan_lo: '0,
                   chan_hi: CHAN_W'(CHANNELS - 1), generation: 8'h00};
    requested  = reset_copy;
  end

  task automatic commit_settings(input settings_t value);
    requested = value;
    commits_requested++;
  endtask

  always_ff @(posedge eth_clk or posedge eth_rst)
    if (eth_rst) begin
      copy             <= reset_copy;
      pending          <= 1'b1;
      sdram_reset_seen <= 1'b0;
    end else begin
      sdram_reset_seen <= sdram_in_reset;
      if (commits_taken != commits_requested) begin
        commits_taken <= commits_requested;
        copy          <= requested;
        pending       <= 1'b1;
      end else if (sdram_reset_seen && !sdram_in_reset) begin
        pending <= 1'b1;
      end else if (pending && settings_ready) begin
        pending <= 1'b0;
      end
    end

  assign settings_valid = pending;
  assign settings       = copy;

endmodule
