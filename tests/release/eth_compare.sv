// ============================================================================
// eth_compare.sv
// Ethernet unit netlist run beside the RTL
// ============================================================================

`timescale 1ps / 1ps

// Bound into the RTL eth_top of tb_top. The netlist takes the same inputs,
// its outputs are compared on every falling edge of eth_clk, and each
// register that the netlist kept under its RTL name is compared as well.
module eth_compare
  import dedop_pkg::*;
(
  input logic                      eth_clk,
  input logic                      eth_rst,
  input logic                      eth_tx_clk,
  input logic                      rgmii_txc,
  input logic                      rgmii_tx_ctl,
  input logic [3:0]                rgmii_txd,
  input logic                      rgmii_rxc,
  input logic                      rgmii_rx_ctl,
  input logic [3:0]                rgmii_rxd,
  input logic                      phy_mdc,
  input logic                      phy_reset_n,
  input logic                      flash_cs_n,
  input logic                      flash_mosi,
  input logic                      flash_miso,
  input logic                      reconfig_n,
  input logic                      rec_valid,
  input logic                      rec_ready,
  input logic [127:0]              rec_data,
  input logic                      settings_valid,
  input logic                      settings_ready,
  input settings_t                 settings,
  input logic                      sdram_in_reset,
  input logic [3:0]                host_reset_toggle,
  input logic [3:0]                reset_state,
  input logic [4:0]                clock_status,
  input logic                      link_status_valid,
  input logic [LINK_STATUS_W-1:0]  link_status,
  input logic                      sdram_status_valid,
  input logic [SDRAM_STATUS_W-1:0] sdram_status,
  input logic                      core_status_valid,
  input logic [CORE_STATUS_W-1:0]  core_status
);

  // ==========================================================================
  // Netlist
  // ==========================================================================
  logic                        net_txc, net_tx_ctl, net_mdc, net_phy_reset_n;
  logic                        net_cs_n, net_mosi, net_reconfig_n, net_rec_ready;
  logic                        net_settings_valid;
  logic [3:0]                  net_txd, net_reset_toggle;
  logic [$bits(settings_t)-1:0] net_settings;
  wire                         net_mdio;

  // MDIO gets a bus of its own, because two drivers on phy_mdio would mask
  // a difference. A second copy of the PHY's management registers answers
  // the netlist at the address of the testbench's PHY (0), with its link
  // and answer state.
  pullup (net_mdio);

  mdio_phy #(.PHY_ADDRESS(5'd0), .NAME("netlist mdio")) net_management (
    .reset_n (net_phy_reset_n & tb_top.phy.mdio_answers),
    .mdc     (net_mdc),
    .mdio    (net_mdio)
  );

  initial forever begin
    @(tb_top.phy.link_up or net_phy_reset_n or tb_top.phy.mdio_answers);
    #1;
    net_management.registers[1][2] = tb_top.phy.link_up;
  end

  eth_top_netlist netlist (
    .eth_clk            (eth_clk),
    .eth_rst            (eth_rst),
    .eth_tx_clk         (eth_tx_clk),
    .rgmii_txc          (net_txc),
    .rgmii_tx_ctl       (net_tx_ctl),
    .rgmii_txd          (net_txd),
    .rgmii_rxc          (rgmii_rxc),
    .rgmii_rx_ctl       (rgmii_rx_ctl),
    .rgmii_rxd          (rgmii_rxd),
    .phy_mdc            (net_mdc),
    .phy_mdio           (net_mdio),
    .phy_reset_n        (net_phy_reset_n),
    .flash_cs_n         (net_cs_n),
    .flash_mosi         (net_mosi),
    .flash_miso         (flash_miso),
    .reconfig_n         (net_reconfig_n),
    .rec_valid          (rec_valid),
    .rec_ready          (net_rec_ready),
    .rec_data           (rec_data),
    .settings_valid     (net_settings_valid),
    .settings_ready     (settings_ready),
    .settings           (net_settings),
    .sdram_in_reset     (sdram_in_reset),
    .host_reset_toggle  (net_reset_toggle),
    .reset_state        (reset_state),
    .clock_status       (clock_status),
    .link_status_valid  (link_status_valid),
    .link_status        (link_status),
    .sdram_status_valid (sdram_status_valid),
    .sdram_status       (sdram_status),
    .core_status_valid  (core_status_valid),
    .core_status        (core_status)
  );

  // ==========================================================================
  // Comparison
  // ==========================================================================
  localparam int OUTPUTS = 10;

  longint cycle = 0;
  longint output_differences = 0;
  bit     output_seen [OUTPUTS];
  logic [$bits(settings_t)-1:0] rtl_settings;

  assign rtl_settings = settings;

  always @(posedge eth_clk) cycle++;

  task automatic compare_output(input int index, input string name, input logic [255:0] rtl,
                                input logic [255:0] gates);
    if (rtl !== gates) begin
      output_differences++;
      if (!output_seen[index])
        $display("OUTPUT DIFFERENCE cycle %0d (%0t ps) %s rtl %0h netlist %0h", cycle, $time, name, rtl, gates);
      output_seen[index] = 1'b1;
    end
  endtask

  always @(negedge eth_clk)
    if (eth_rst === 1'b0) begin
      compare_output(0, "{rgmii_txc, rgmii_tx_ctl, rgmii_txd}", 256'({rgmii_txc, rgmii_tx_ctl, rgmii_txd}),
                     256'({net_txc, net_tx_ctl, net_txd}));
      compare_output(1, "phy_mdc", 256'(phy_mdc), 256'(net_mdc));
      compare_output(2, "phy_reset_n", 256'(phy_reset_n), 256'(net_phy_reset_n));
      compare_output(3, "{flash_cs_n, flash_mosi}", 256'({flash_cs_n, flash_mosi}), 256'({net_cs_n, net_mosi}));
      compare_output(4, "reconfig_n", 256'(reconfig_n), 256'(net_reconfig_n));
      compare_output(5, "rec_ready", 256'(rec_ready), 256'(net_rec_ready));
      compare_output(6, "settings_valid", 256'(settings_valid), 256'(net_settings_valid));
      compare_output(7, "settings", 256'(rtl_settings), 256'(net_settings));
      compare_output(8, "host_reset_toggle", 256'(host_reset_toggle), 256'(net_reset_toggle));
    end

  // Registers named alike in both, written by eth_compare.sh. A register
  // that differs from the first compared cycle on is listed apart, because
  // that is a start value (no reset) or a bit that synthesis removed.
`include "eth_compare_registers.svh"

  final begin
    $display("eth_compare: %0d output differences over %0d eth_clk cycles", output_differences, cycle);
    report_registers();
  end

endmodule

bind eth_top eth_compare compare (.*);
