// ============================================================================
// eth_top.sv
// Ethernet unit: MAC, register protocol, records, flash
// ============================================================================

module eth_top
  import dedop_pkg::*;
  import eth_pkg::*;
#(
  parameter int CHANNELS         = 262144,
  parameter int PHY_RESET_CYCLES = 1250000,
  parameter int POLL_CYCLES      = 125000,
  parameter bit FIELD_UPGRADE    = 1'b0
) (
  input  logic                      eth_clk,
  input  logic                      eth_rst,
  input  logic                      eth_tx_clk,

  // RGMII
  output logic                      rgmii_txc,
  output logic                      rgmii_tx_ctl,
  output logic [3:0]                rgmii_txd,
  input  logic                      rgmii_rxc,
  input  logic                      rgmii_rx_ctl,
  input  logic [3:0]                rgmii_rxd,

  // PHY management
  output logic                      phy_mdc,
  inout  wire                       phy_mdio,
  output logic                      phy_reset_n,

  // configuration flash
  output logic                      flash_cs_n,
  output logic                      flash_mosi,
  input  logic                      flash_miso,
  output logic                      reconfig_n,

  // records from the record closer
  output logic                      record_rst,
  input  logic                      rec_valid,
  output logic                      rec_ready,
  input  logic [127:0]              rec_data,
  output logic                      closing_sent,
  output logic                      closing_lost,
  output logic                      records_lost,
  input  logic                      loss_request,
  input  logic                      record_taken,
  input  logic                      record_dropped,
  input  logic                      gap_issued,

  // status LEDs, sampled in ref_clk
  output logic                      block_sent_toggle,
  output logic                      inband_link,

  // committed settings toward the sdram domain
  output logic                      settings_valid,
  input  logic                      settings_ready,
  output settings_t                 settings,
  input  logic                      sdram_in_reset,

  // mask pages, port A
  output logic                      mask_write,
  output logic [7:0]                mask_addr,
  output logic [31:0]               mask_wdata,
  input  logic [31:0]               mask_rdata,

  // resets, clocks and status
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
  // PHY reset
  // ==========================================================================
  // The PHY is held in reset for PHY_RESET_CYCLES after the eth reset ends,
  // the width its datasheet is assumed to need.
  localparam int PHY_RESET_W = $clog2(PHY_RESET_CYCLES + 1);

  logic [PHY_RESET_W-1:0] phy_hold;
  logic                   phy_released;

  always_ff @(posedge eth_clk or posedge eth_rst)
    if (eth_rst) begin
      phy_hold     <= PHY_RESET_W'(PHY_RESET_CYCLES);
      phy_released <= 1'b0;
    end else begin
      if (phy_hold != 0) phy_hold <= phy_hold - 1'b1;
      phy_released <= phy_hold == 0;
    end

  assign phy_reset_n = phy_released;

  // ==========================================================================
  // Record path reset
  // ==========================================================================
  // The packer and the record closer take the eth reset through two flops,
  // so that it asserts on an eth_clk edge. Their state kept through the
  // reset then never samples an input that the reset is changing.
  sync_bits #(.W(1)) record_reset (
    .clk (eth_clk),
    .rst (1'b0),
    .d   (eth_rst),
    .q   (record_rst)
  );

  // ==========================================================================
  // Receive
  // ==========================================================================
  logic        stream_valid, stream_ready;
  logic [1:0]  stream_kind;
  logic [7:0]  stream_data;
  logic [3:0]  inband_status;
  logic [15:0] rx_dropped;

  rgmii_rx receive (
    .rgmii_rxc     (rgmii_rxc),
    .rgmii_rx_ctl  (rgmii_rx_ctl),
    .rgmii_rxd     (rgmii_rxd),
    .eth_clk       (eth_clk),
    .eth_rst       (eth_rst),
    .stream_valid  (stream_valid),
    .stream_ready  (stream_ready),
    .stream_kind   (stream_kind),
    .stream_data   (stream_data),
    .inband_status (inband_status),
    .dropped       (rx_dropped)
  );

  // ==========================================================================
  // Link status for records
  // ==========================================================================
  // The in-band link bit decides once it has been seen up since the reset,
  // and the MDIO status poll decides before that, for a PHY that sends no
  // in-band status. RXC must be present and the PHY out of reset.
  logic inband_seen, poll_link, link_up;

  always_ff @(posedge eth_clk or posedge eth_rst)
    if (eth_rst) begin
      inband_seen <= 1'b0;
      link_up     <= 1'b0;
    end else begin
      if (inband_status[0]) inband_seen <= 1'b1;
      link_up <= clock_status[4] && phy_released && (inband_seen ? inband_status[0] : poll_link);
    end

  assign inband_link = inband_status[0];

  logic        parser_write;
  logic [5:0]  parser_write_address;
  logic [31:0] parser_write_data;
  logic        job_valid, job_arp;
  logic [47:0] peer_mac;
  logic [31:0] peer_ip;
  logic [15:0] peer_port;
  logic [15:0] request_seq, request_address;
  logic [7:0]  request_op, request_count;
  logic [10:0] payload_length;
  logic        frame_accepted, frame_error;
  logic [47:0] card_mac;
  logic [31:0] card_ip;
  logic        reply_sent;

  frame_parser parser (
    .clk             (eth_clk),
    .rst             (eth_rst),
    .stream_valid    (stream_valid),
    .stream_ready    (stream_ready),
    .stream_kind     (stream_kind),
    .stream_data     (stream_data),
    .card_mac        (card_mac),
    .card_ip         (card_ip),
    .write_enable    (parser_write),
    .write_address   (parser_write_address),
    .write_data      (parser_write_data),
    .job_valid       (job_valid),
    .job_arp         (job_arp),
    .job_done        (reply_sent),
    .peer_mac        (peer_mac),
    .peer_ip         (peer_ip),
    .peer_port       (peer_port),
    .request_seq     (request_seq),
    .request_op      (request_op),
    .request_count   (request_count),
    .request_address (request_address),
    .payload_length  (payload_length),
    .frame_accepted  (frame_accepted),
    .frame_error     (frame_error)
  );

  // ==========================================================================
  // Request and reply words
  // ==========================================================================
  // The parser fills the buffer, the register bank reads the request and
  // writes the reply words in place, and the transmitter reads them. The
  // three never overlap, because a request is parsed only after the
  // previous reply has been sent.
  logic        executing, reply_active;
  logic        bank_write;
  logic [5:0]  bank_read_address, bank_write_address, buffer_tx_address;
  logic [31:0] bank_write_data, buffer_read_data;

  (* ram_style = "block", no_rw_check *) logic [31:0] word_buffer [64];

  always_ff @(posedge eth_clk) begin
    if (executing ? bank_write : parser_write)
      word_buffer[executing ? bank_write_address : parser_write_address]
        <= executing ? bank_write_data : parser_write_data;
    buffer_read_data <= word_buffer[reply_active ? buffer_tx_address : bank_read_address];
  end

  // ==========================================================================
  // Registers
  // ==========================================================================
  logic        reply_valid, reply_arp;
  logic [39:0] reply_header;
  logic [6:0]  reply_words;
  logic        record_active, frame_sent, packet_sent;
  logic [6:0]  packet_count;
  logic [31:0] packet_seq;
  logic [47:0] dest_mac;
  logic [31:0] dest_ip;
  logic [15:0] dest_port;
  logic [15:0] access_address;
  logic [31:0] access_data;
  logic        access_write, access_refused;
  logic [31:0] mdio_read_data, flash_read_data;
  logic [7:0]  mdio_write_status, flash_write_status;
  logic [4:0]  phy_poll;
  logic        frame_discarded;
  logic [6:0]  discarded_count;

  reg_bank #(.CHANNELS(CHANNELS), .FIELD_UPGRADE(FIELD_UPGRADE)) registers (
    .clk                  (eth_clk),
    .rst                  (eth_rst),
    .job_valid            (job_valid),
    .job_arp              (job_arp),
    .request_seq          (request_seq),
    .request_op           (request_op),
    .request_count        (request_count),
    .request_address      (request_address),
    .payload_length       (payload_length),
    .record_active        (record_active),
    .reply_valid          (reply_valid),
    .reply_arp            (reply_arp),
    .reply_header         (reply_header),
    .reply_words          (reply_words),
    .reply_sent           (reply_sent),
    .executing            (executing),
    .buffer_read_address  (bank_read_address),
    .buffer_read_data     (buffer_read_data),
    .buffer_write         (bank_write),
    .buffer_write_address (bank_write_address),
    .buffer_write_data    (bank_write_data),
    .card_mac             (card_mac),
    .card_ip              (card_ip),
    .dest_mac             (dest_mac),
    .dest_ip              (dest_ip),
    .dest_port            (dest_port),
    .settings_valid       (settings_valid),
    .settings_ready       (settings_ready),
    .settings             (settings),
    .sdram_in_reset       (sdram_in_reset),
    .mask_write           (mask_write),
    .mask_addr            (mask_addr),
    .mask_wdata           (mask_wdata),
    .mask_rdata           (mask_rdata),
    .host_reset_toggle    (host_reset_toggle),
    .reset_state          (reset_state),
    .clock_status         (clock_status),
    .link_status_valid    (link_status_valid),
    .link_status          (link_status),
    .sdram_status_valid   (sdram_status_valid),
    .sdram_status         (sdram_status),
    .core_status_valid    (core_status_valid),
    .core_status          (core_status),
    .inband_status        (inband_status),
    .rx_dropped           (rx_dropped),
    .frame_accepted       (frame_accepted),
    .frame_error          (frame_error),
    .frame_sent           (frame_sent),
    .packet_sent          (packet_sent),
    .packet_count         (packet_count),
    .packet_seq           (packet_seq),
    .link_state           ({records_lost, poll_link, inband_seen, link_up}),
    .phy_poll             (phy_poll),
    .record_taken         (record_taken),
    .record_dropped       (record_dropped),
    .frame_discarded      (frame_discarded),
    .discarded_count      (discarded_count),
    .gap_issued           (gap_issued),
    .access_address       (access_address),
    .access_data          (access_data),
    .access_write         (access_write),
    .access_refused       (access_refused),
    .mdio_read_data       (mdio_read_data),
    .mdio_write_status    (mdio_write_status),
    .flash_read_data      (flash_read_data),
    .flash_write_status   (flash_write_status)
  );

  // ==========================================================================
  // Record packets
  // ==========================================================================
  logic         packet_valid, packet_buffer, packet_discarded;
  logic         record_write;
  logic [6:0]   record_write_address;
  logic [127:0] record_write_data;
  logic [5:0]   record_read_address;
  logic [127:0] record_read_data;

  record_packer packer (
    .clk               (eth_clk),
    .rst               (record_rst),
    .rec_valid         (rec_valid),
    .rec_ready         (rec_ready),
    .rec_data          (rec_data),
    .write_enable      (record_write),
    .write_address     (record_write_address),
    .write_data        (record_write_data),
    .packet_valid      (packet_valid),
    .packet_buffer     (packet_buffer),
    .packet_count      (packet_count),
    .packet_sent       (packet_sent),
    .packet_discarded  (packet_discarded),
    .record_active     (record_active),
    .link_up           (link_up),
    .loss_request      (loss_request),
    .records_lost      (records_lost),
    .frame_discarded   (frame_discarded),
    .discarded_count   (discarded_count),
    .closing_sent      (closing_sent),
    .closing_lost      (closing_lost),
    .block_sent_toggle (block_sent_toggle)
  );

  // One RAM per 32-bit word, so that the transmitter can pick a byte
  // beside each RAM.
  for (genvar word = 0; word < 4; word++) begin : record_ram
    (* ram_style = "block", no_rw_check *) logic [31:0] record_memory [128];

    always_ff @(posedge eth_clk) begin
      if (record_write) record_memory[record_write_address] <= record_write_data[32 * word +: 32];
      record_read_data[32 * word +: 32] <= record_memory[{packet_buffer, record_read_address}];
    end
  end

  // ==========================================================================
  // Transmit
  // ==========================================================================
  logic       tx_en;
  logic [7:0] tx_byte;

  eth_tx transmit (
    .clk              (eth_clk),
    .rst              (eth_rst),
    .card_mac         (card_mac),
    .card_ip          (card_ip),
    .dest_mac         (dest_mac),
    .dest_ip          (dest_ip),
    .dest_port        (dest_port),
    .reply_valid      (reply_valid),
    .reply_arp        (reply_arp),
    .peer_mac         (peer_mac),
    .peer_ip          (peer_ip),
    .peer_port        (peer_port),
    .reply_header     (reply_header),
    .reply_words      (reply_words),
    .reply_active     (reply_active),
    .reply_sent       (reply_sent),
    .buffer_address   (buffer_tx_address),
    .buffer_data      (buffer_read_data),
    .hold_records     (job_valid),
    .link_up          (link_up),
    .packet_valid     (packet_valid),
    .packet_count     (packet_count),
    .record_active    (record_active),
    .packet_sent      (packet_sent),
    .packet_discarded (packet_discarded),
    .record_address   (record_read_address),
    .record_data      (record_read_data),
    .packet_seq       (packet_seq),
    .frame_sent       (frame_sent),
    .tx_en            (tx_en),
    .tx_byte          (tx_byte)
  );

  rgmii_tx tx_pins (
    .clk          (eth_clk),
    .tx_clk       (eth_tx_clk),
    .tx_en        (tx_en),
    .tx_byte      (tx_byte),
    .rgmii_txc    (rgmii_txc),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .rgmii_txd    (rgmii_txd)
  );

  // ==========================================================================
  // MDIO and flash
  // ==========================================================================
  logic mdio_out, mdio_enable, mdio_in;

  mdio_master #(.POLL_CYCLES(POLL_CYCLES)) management (
    .clk            (eth_clk),
    .rst            (eth_rst),
    .access_address (access_address),
    .access_data    (access_data),
    .access_write   (access_write),
    .read_data      (mdio_read_data),
    .write_status   (mdio_write_status),
    .phy_ready      (phy_released),
    .poll_address   (phy_poll),
    .poll_link      (poll_link),
    .mdc            (phy_mdc),
    .mdio_out       (mdio_out),
    .mdio_enable    (mdio_enable),
    .mdio_in        (mdio_in)
  );

  BB mdio_pad (
    .I (mdio_out),
    .T (!mdio_enable),
    .O (mdio_in),
    .B (phy_mdio)
  );

  logic flash_clock;

  flash_updater updater (
    .clk            (eth_clk),
    .rst            (eth_rst),
    .access_address (access_address),
    .access_data    (access_data),
    .access_write   (access_write),
    .access_refused (access_refused),
    .read_data      (flash_read_data),
    .write_status   (flash_write_status),
    .reply_sent     (reply_sent),
    .flash_clock    (flash_clock),
    .flash_cs_n     (flash_cs_n),
    .flash_mosi     (flash_mosi),
    .flash_miso     (flash_miso),
    .reconfig_n     (reconfig_n)
  );

  // The flash clock leaves on the dedicated CCLK pin.
  USRMCLK flash_clock_pad (
    .USRMCLKI  (flash_clock),
    .USRMCLKTS (1'b0)
  );

endmodule
