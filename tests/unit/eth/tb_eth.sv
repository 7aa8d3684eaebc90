// ============================================================================
// tb_eth.sv
// Ethernet unit testbench at the eth_top ports
// ============================================================================

`timescale 1ps / 1ps

module tb_eth;
  import dedop_pkg::*;
  import tb_eth_pkg::*;

  localparam int CHANNELS = 4096;

  localparam realtime US = 1_000_000.0;
  localparam realtime NS = 1_000.0;

  // ==========================================================================
  // Clocks and DUT
  // ==========================================================================
  logic eth_clk    = 1'b0;
  logic eth_tx_clk = 1'b0;
  logic eth_rst    = 1'b1;

  always #4000 eth_clk = ~eth_clk;
  initial begin
    #2000;
    forever #4000 eth_tx_clk = ~eth_tx_clk;
  end

  logic         rgmii_txc, rgmii_tx_ctl, rgmii_rxc, rgmii_rx_ctl;
  logic [3:0]   rgmii_txd, rgmii_rxd;
  logic         phy_mdc, phy_reset_n;
  wire          phy_mdio;
  logic         flash_cs_n, flash_mosi, flash_miso, reconfig_n;
  logic         rec_valid = 1'b0, rec_ready;
  logic [127:0] rec_data  = '0;
  logic         closing_sent, closing_lost, records_lost, record_rst;
  logic         loss_request = 1'b0;
  logic         record_taken = 1'b0, record_dropped = 1'b0, gap_issued = 1'b0;
  logic         block_sent_toggle, inband_link;
  logic         settings_valid, settings_ready = 1'b1;
  settings_t    settings;
  logic         sdram_in_reset = 1'b0;
  logic [3:0]   host_reset_toggle;
  logic [3:0]   reset_state;
  logic [4:0]   clock_status = 5'h1F;
  logic         link_status_valid = 1'b0, sdram_status_valid = 1'b0, core_status_valid = 1'b0;
  logic [LINK_STATUS_W-1:0]  link_status  = '0;
  logic [SDRAM_STATUS_W-1:0] sdram_status = '0;
  logic [CORE_STATUS_W-1:0]  core_status  = '0;
  logic         mask_write;
  logic [7:0]   mask_addr;
  logic [31:0]  mask_wdata, mask_rdata = '0;

  pullup (phy_mdio);

  // The PHY reset is shortened so that a request in the first cycles after
  // an eth reset is answered while the PHY model is enabled.
  eth_top #(.CHANNELS(CHANNELS), .PHY_RESET_CYCLES(8)) dut (.*);

  rgmii_phy phy (
    .enable (phy_reset_n),
    .txc    (rgmii_txc),
    .tx_ctl (rgmii_tx_ctl),
    .txd    (rgmii_txd),
    .rxc    (rgmii_rxc),
    .rx_ctl (rgmii_rx_ctl),
    .rxd    (rgmii_rxd)
  );

  mdio_phy management (
    .mdc  (phy_mdc),
    .mdio (phy_mdio)
  );

  wire flash_sck = dut.flash_clock_pad.cclk;

  spi_flash flash (
    .cs_n (flash_cs_n),
    .sck  (flash_sck),
    .mosi (flash_mosi),
    .miso (flash_miso)
  );

  // ==========================================================================
  // Check accounting
  // ==========================================================================
  string group = "";
  int    passed = 0;
  int    failed = 0;

  function automatic void check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %s at %0.3f us: %s", group, $realtime / US, what);
    end
  endfunction

  // ==========================================================================
  // Host addresses
  // ==========================================================================
  localparam logic [47:0] HOST_MAC  = 48'h0200_5E00_0020;
  localparam logic [31:0] HOST_IP   = 32'hC0A8_0A01;
  localparam logic [15:0] HOST_PORT = 16'hC350;

  logic [47:0] card_mac = 48'h02DE_D000_0001;
  logic [31:0] card_ip  = 32'hC0A8_0A0A;
  logic [15:0] next_seq = 16'h0100;

  // ==========================================================================
  // Reset controller stand-in
  // ==========================================================================
  // Each toggle holds its domain in reset for 1.28 us plus synchronizer
  // delay, and the eth toggle also pulses eth_rst.
  logic [3:0] model_in_reset  = '0;
  logic [3:0] forced_in_reset = '0;
  int         toggles [4]     = '{0, 0, 0, 0};
  realtime    toggle_time [4];
  bit         controller_on = 1'b1;

  assign reset_state = model_in_reset | forced_in_reset;

  task automatic hold_domain(input int domain);
    #(100_000);
    model_in_reset[domain] = 1'b1;
    if (domain == 3) eth_rst = 1'b1;
    #(domain == 3 ? 1_400_000 : 15_000_000);
    if (domain == 3) begin
      @(posedge eth_clk);
      eth_rst <= 1'b0;
    end
    model_in_reset[domain] = 1'b0;
  endtask

  initial begin
    logic [3:0] previous;
    #(100_000);
    previous = host_reset_toggle;
    forever begin
      @(host_reset_toggle);
      for (int d = 0; d < 4; d++)
        if (host_reset_toggle[d] !== previous[d]) begin
          toggles[d]++;
          toggle_time[d] = $realtime;
          if (controller_on) fork
            automatic int domain = d;
            hold_domain(domain);
          join_none
        end
      previous = host_reset_toggle;
    end
  end

  // ==========================================================================
  // Received frames
  // ==========================================================================
  frame_t arp_frames    [$];
  frame_t record_frames [$];
  reply_t replies       [$];
  int     other_frames  = 0;

  // Every frame from the card is checked for framing, FCS, length, padding
  // and IPv4 header before it is sorted.
  task automatic frame_format(input frame_t frame, output bit good);
    bytes_t data;
    int     size, total;
    data = frame.data;
    size = data.size();
    good = 1'b0;
    if (!frame.framing_ok) begin
      check(0, "frame without seven 0x55 and SFD, or with TX_ER");
      return;
    end
    if (size < 64 || size > 1518) begin
      check(0, $sformatf("frame of %0d bytes", size));
      return;
    end
    if (crc32(data, 0, size - 4) != {data[size - 1], data[size - 2], data[size - 3], data[size - 4]}) begin
      check(0, $sformatf("bad FCS on a frame of %0d bytes", size));
      return;
    end
    if (get16(data, 12) == 16'h0800) begin
      total = get16(data, 16);
      if (data[14] != 8'h45 || get16(data, 18) != 16'h0000 || get16(data, 20) != 16'h4000 ||
          data[22] != 8'd64 || data[23] != 8'd17) begin
        check(0, $sformatf("IPv4 header %02h id %04h flags %04h ttl %0d protocol %0d",
                           data[14], get16(data, 18), get16(data, 20), data[22], data[23]));
        return;
      end
      if (ip_checksum(data, 14) != 16'h0000) begin
        check(0, $sformatf("IPv4 header checksum %04h wrong", get16(data, 24)));
        return;
      end
      if (14 + total + 4 > size || (14 + total >= 60 && 14 + total + 4 != size) ||
          (14 + total < 60 && size != 64)) begin
        check(0, $sformatf("IPv4 total length %0d in a frame of %0d bytes", total, size));
        return;
      end
      for (int i = 14 + total; i < size - 4; i++)
        if (data[i] != 8'h00) begin
          check(0, "padding not zero");
          return;
        end
      if (get16(data, 38) != 16'(total - 20) || get16(data, 40) != 16'h0000) begin
        check(0, $sformatf("UDP length %0d or checksum %04h", get16(data, 38), get16(data, 40)));
        return;
      end
    end
    good = 1'b1;
  endtask

  task automatic parse_reply(input frame_t frame);
    reply_t reply;
    bytes_t data;
    int     payload;
    data    = frame.data;
    payload = get16(data, 38) - 8;
    if (payload < 8 || get16(data, 42) != REQUEST_MAGIC) begin
      check(0, $sformatf("reply payload of %0d bytes, magic %04h", payload, get16(data, 42)));
      return;
    end
    if (get48(data, 0) != HOST_MAC || get32(data, 30) != HOST_IP || get16(data, 36) != HOST_PORT)
      check(0, $sformatf("reply to %012h %08h port %04h", get48(data, 0), get32(data, 30), get16(data, 36)));
    reply.found   = 1'b1;
    reply.seq     = get16(data, 44);
    reply.op      = data[46];
    reply.status  = data[47];
    reply.done    = data[48];
    reply.zero    = data[49];
    reply.payload = payload;
    reply.start   = frame.start;
    reply.stop    = frame.stop;
    for (int w = 0; 8 + 4 * w + 4 <= payload; w++) reply.data.push_back(get32(data, 50 + 4 * w));
    replies.push_back(reply);
  endtask

  bit trace = 1'b0;

  initial trace = $test$plusargs("trace");

  initial forever begin
    automatic frame_t frame;
    automatic bit     good;
    wait (phy.received.size() != 0);
    frame = phy.received.pop_front();
    if (trace) begin
      string text;
      text = "";
      for (int i = 0; i < frame.data.size() && i < 96; i++) text = {text, $sformatf("%02h", frame.data[i])};
      $display("frame at %0.3f us, %0d bytes, framing %b: %s", frame.start / US, frame.data.size(), frame.framing_ok, text);
    end
    frame_format(frame, good);
    if (good) begin
      if (get16(frame.data, 12) == 16'h0806)
        arp_frames.push_back(frame);
      else if (get16(frame.data, 12) == 16'h0800 && get16(frame.data, 34) == REGISTER_PORT)
        parse_reply(frame);
      else if (get16(frame.data, 12) == 16'h0800 && get16(frame.data, 34) == RECORD_PORT)
        record_frames.push_back(frame);
      else begin
        other_frames++;
        check(0, $sformatf("frame of EtherType %04h, source port %04h",
                           get16(frame.data, 12), get16(frame.data, 34)));
      end
    end
  end

  // ==========================================================================
  // Register access
  // ==========================================================================
  function automatic bytes_t request_frame(input bytes_t payload);
    return udp_frame(card_mac, HOST_MAC, HOST_IP, card_ip, HOST_PORT, REGISTER_PORT, payload);
  endfunction

  // Sends one request and waits for its reply. A reply that is late by the
  // interface's 50 us is a failure, and so is one to another sequence number.
  // One process serves every exchange to keep the generated model small.
  bytes_t  job_payload;
  reply_t  job_reply;
  realtime job_patience;
  bit      job_expect;
  bit      job_pending = 1'b0;

  task automatic exchange(input bytes_t payload, output reply_t reply,
                          input realtime patience = 60 * US, input bit reply_wanted = 1'b1);
    job_payload  = payload;
    job_patience = patience;
    job_expect   = reply_wanted;
    job_pending  = 1'b1;
    wait (!job_pending);
    reply = job_reply;
  endtask

  initial forever begin
    automatic realtime     sent;
    automatic logic [15:0] seq;
    automatic reply_t      reply;
    wait (job_pending);
    seq = get16(job_payload, 2);
    phy.wait_idle();
    while (replies.size() != 0) begin
      reply_t stale;
      stale = replies.pop_front();
      check(0, $sformatf("unexpected reply seq %04h op %02h", stale.seq, stale.op));
    end
    phy.send_padded(request_frame(job_payload));
    phy.wait_idle();
    sent = phy.sent_stop[$];
    reply.found = 1'b0;
    while (!reply.found && $realtime < sent + job_patience) begin
      if (replies.size() != 0) reply = replies.pop_front();
      else #(20_000);
    end
    if (job_expect) begin
      if (!reply.found) begin
        check(0, $sformatf("no reply to seq %04h op %02h address %04h", seq, job_payload[4], get16(job_payload, 6)));
        reply.op = 8'hFF; reply.status = 8'hFF; reply.done = 8'hFF;
      end else begin
        check(reply.seq == seq, $sformatf("reply seq %04h to request %04h", reply.seq, seq));
        check(reply.start - sent <= 50 * US,
              $sformatf("reply %0.2f us after the request, 50 us allowed", (reply.start - sent) / US));
        check(reply.zero == 8'h00, "reply byte 7 not zero");
      end
    end
    job_reply   = reply;
    job_pending = 1'b0;
  end

  task automatic access(input logic [7:0] op, input logic [15:0] address, input int count,
                        input logic [31:0] words [$], output reply_t reply);
    exchange(request_payload(next_seq, op, 8'(count), address, words), reply);
    next_seq++;
  endtask

  task automatic read(input logic [15:0] address, input int count, output reply_t reply);
    logic [31:0] none [$];
    access(8'h01, address, count, none, reply);
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] words [$], output reply_t reply);
    access(8'h02, address, words.size(), words, reply);
  endtask

  function automatic string reply_text(input reply_t reply);
    return $sformatf("op %02h status %0d done %0d", reply.op, reply.status, reply.done);
  endfunction

  task automatic expect_reply(input reply_t reply, input logic [7:0] op, input logic [7:0] status,
                              input int done, input string what);
    check(reply.op == op && reply.status == status && reply.done == 8'(done),
          $sformatf("%s: reply %s, expected op %02h status %0d done %0d", what, reply_text(reply), op, status, done));
    if (op == 8'h81 || op == 8'hC1)
      check(reply.data.size() == reply.done, $sformatf("%s: %0d data words for done %0d", what, reply.data.size(), reply.done));
    else
      check(reply.data.size() == 0, $sformatf("%s: %0d data words in a write reply", what, reply.data.size()));
  endtask

  task automatic read_value(input logic [15:0] address, output logic [31:0] value);
    reply_t reply;
    read(address, 1, reply);
    value = reply.data.size() > 0 ? reply.data[0] : 32'hxxxx_xxxx;
    if (reply.op != 8'h81 || reply.status != 0)
      check(0, $sformatf("read of %04h: %s", address, reply_text(reply)));
  endtask

  task automatic expect_value(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_value(address, value);
    check(value === expected, $sformatf("%s: %04h reads %08h, expected %08h", what, address, value, expected));
  endtask

  task automatic write_value(input logic [15:0] address, input logic [31:0] value,
                             input logic [7:0] status = 8'd0);
    reply_t      reply;
    logic [31:0] words [$];
    words.push_back(value);
    write(address, words, reply);
    expect_reply(reply, 8'h82, status, status == 0 ? 1 : 0, $sformatf("write %08h to %04h", value, address));
  endtask

  task automatic wait_us(input real microseconds);
    #(microseconds * US);
  endtask

  task automatic expect_silence(input realtime span, input string what);
    int arps, records;
    arps    = arp_frames.size();
    records = record_frames.size();
    #(span);
    check(replies.size() == 0 && arp_frames.size() == arps && record_frames.size() == records,
          $sformatf("%s: card answered (%0d replies, %0d ARP)", what, replies.size(), arp_frames.size() - arps));
    replies.delete();
  endtask

  // ==========================================================================
  // Group: ARP and receive filtering
  // ==========================================================================
  task automatic test_arp();
    frame_t      frame;
    bytes_t      data;
    logic [31:0] errors_before, errors_after, received_before, received_after;

    // request for the card IP, broadcast and unicast
    for (int unicast = 0; unicast < 2; unicast++) begin
      arp_frames.delete();
      phy.send_padded(arp_frame(unicast ? card_mac : BROADCAST, HOST_MAC, HOST_IP, card_ip));
      phy.wait_idle();
      wait_us(50);
      check(arp_frames.size() == 1, $sformatf("%0d ARP replies to a %s request", arp_frames.size(),
                                              unicast ? "unicast" : "broadcast"));
      if (arp_frames.size() == 0) continue;
      frame = arp_frames.pop_front();
      data  = frame.data;
      check(frame.start - phy.sent_stop[$] <= 50 * US, "ARP reply after than 50 us");
      check(data.size() == 64, $sformatf("ARP reply of %0d bytes", data.size()));
      check(get48(data, 0) == HOST_MAC, $sformatf("ARP reply to MAC %012h", get48(data, 0)));
      check(get48(data, 6) == card_mac, $sformatf("ARP reply from MAC %012h", get48(data, 6)));
      check(get16(data, 14) == 16'h0001 && get16(data, 16) == 16'h0800 && data[18] == 8'd6 &&
            data[19] == 8'd4, "ARP reply hardware and protocol fields");
      check(get16(data, 20) == 16'h0002, $sformatf("ARP reply operation %0d", get16(data, 20)));
      check(get48(data, 22) == card_mac && get32(data, 28) == card_ip,
            $sformatf("ARP sender %012h %08h", get48(data, 22), get32(data, 28)));
      check(get48(data, 32) == HOST_MAC && get32(data, 38) == HOST_IP,
            $sformatf("ARP target %012h %08h", get48(data, 32), get32(data, 38)));
    end

    // frames that get no reply and are not errors
    read_value(16'h0071, received_before);
    read_value(16'h0073, errors_before);
    phy.send_padded(arp_frame(BROADCAST, HOST_MAC, HOST_IP, 32'hC0A8_0A0B));
    phy.wait_idle();
    read_value(16'h0071, received_after);
    // The ETH_RX_ERRORS read and this read itself are counted as well
    check(received_after - received_before == 2, "ETH_FRAMES_RECEIVED counts an ARP request for another IP");
    received_before = received_after;
    phy.send_padded(arp_frame(BROADCAST, HOST_MAC, HOST_IP, card_ip, 16'd2));
    phy.wait_idle();
    read_value(16'h0071, received_after);
    check(received_after - received_before == 1, "ETH_FRAMES_RECEIVED counts an ARP reply");
    received_before = received_after;
    phy.send_padded(arp_frame(48'h0200_5E00_0099, HOST_MAC, HOST_IP, card_ip));
    data = arp_frame(BROADCAST, HOST_MAC, HOST_IP, card_ip);
    data[15] = 8'h06;
    phy.send_padded(data);
    data = arp_frame(BROADCAST, HOST_MAC, HOST_IP, card_ip);
    data[18] = 8'h08;
    phy.send_padded(data);
    phy.wait_idle();
    expect_silence(60 * US, "ARP for another IP, ARP reply, ARP to another MAC, bad type or length");

    begin
      bytes_t payload;
      logic [31:0] none [$];
      payload = request_payload(16'h7000, 8'h01, 8'd1, 16'h0000, none);
      phy.send_padded(udp_frame(card_mac, HOST_MAC, HOST_IP, card_ip, HOST_PORT, 16'hDED1, payload));
      phy.send_padded(udp_frame(card_mac, HOST_MAC, HOST_IP, 32'hC0A8_0A0B, HOST_PORT, REGISTER_PORT, payload));
      phy.send_padded(udp_frame(48'h0200_5E00_0099, HOST_MAC, HOST_IP, card_ip, HOST_PORT, REGISTER_PORT, payload));
      phy.send_padded(udp_frame(BROADCAST, HOST_MAC, HOST_IP, card_ip, HOST_PORT, REGISTER_PORT, payload));
      phy.send_padded(udp_frame(card_mac, HOST_MAC, HOST_IP, card_ip, HOST_PORT, REGISTER_PORT, payload,
                                8'h45, 8'd17, 16'h4000, 1'b1));
      phy.send_padded(udp_frame(card_mac, HOST_MAC, HOST_IP, card_ip, HOST_PORT, REGISTER_PORT, payload,
                                8'h45, 8'd17, 16'h2000));
      phy.send_padded(udp_frame(card_mac, HOST_MAC, HOST_IP, card_ip, HOST_PORT, REGISTER_PORT, payload,
                                8'h45, 8'd17, 16'h0008));
      phy.send_padded(udp_frame(card_mac, HOST_MAC, HOST_IP, card_ip, HOST_PORT, REGISTER_PORT, payload,
                                8'h46));
      phy.send_padded(udp_frame(card_mac, HOST_MAC, HOST_IP, card_ip, HOST_PORT, REGISTER_PORT, payload,
                                8'h45, 8'd6));
      phy.send_padded(udp_frame(card_mac, HOST_MAC, HOST_IP, card_ip, HOST_PORT, REGISTER_PORT, payload,
                                8'h65));
      data = udp_frame(card_mac, HOST_MAC, HOST_IP, card_ip, HOST_PORT, REGISTER_PORT, payload);
      data[13] = 8'h01;
      phy.send_padded(data);
      phy.wait_idle();
      expect_silence(60 * US, "UDP to another port, IP or MAC, broadcast, bad checksum, fragment, options, TCP, IPv6");
    end
    read_value(16'h0071, received_after);
    check(received_after - received_before == 1,
          $sformatf("ETH_FRAMES_RECEIVED moved by %0d over one read and 14 frames that are not accepted",
                    received_after - received_before));
    read_value(16'h0073, errors_after);
    check(errors_after == errors_before, $sformatf("ETH_RX_ERRORS moved by %0d without an error",
                                                   errors_after - errors_before));

    // bad FCS, runt and overlong frames are dropped and counted
    read_value(16'h0073, errors_before);
    phy.send_padded(arp_frame(BROADCAST, HOST_MAC, HOST_IP, card_ip), 1'b1);
    phy.send(arp_frame(BROADCAST, HOST_MAC, HOST_IP, card_ip));
    begin
      bytes_t payload;
      logic [31:0] none [$];
      payload = request_payload(16'h7001, 8'h01, 8'd1, 16'h0000, none);
      for (int i = 0; i < 1472 - 8 + 1; i++) payload.push_back(8'h00);
      data = request_frame(payload);
      check(data.size() + 4 == 1519, $sformatf("overlong frame built with %0d bytes", data.size() + 4));
      phy.send(data);
    end
    phy.wait_idle();
    expect_silence(60 * US, "bad FCS, runt of 46 bytes, frame of 1,519 bytes");
    read_value(16'h0073, errors_after);
    check(errors_after - errors_before == 3,
          $sformatf("ETH_RX_ERRORS moved by %0d over a bad FCS, a runt and an overlong frame, 3 expected",
                    errors_after - errors_before));

    // a frame of exactly 1,518 bytes is accepted, as a read with a wrong
    // payload length that gives FORMAT
    begin
      bytes_t payload;
      reply_t reply;
      logic [31:0] none [$];
      payload = request_payload(next_seq, 8'h01, 8'd1, 16'h0000, none);
      for (int i = 0; i < 1472 - 8; i++) payload.push_back(8'h00);
      exchange(payload, reply);
      next_seq++;
      expect_reply(reply, 8'h81, 8'd1, 0, "read in a frame of 1,518 bytes");
    end

    // ARP then a register request back to back, replies in arrival order
    begin
      bytes_t      payload;
      logic [31:0] none [$];
      arp_frames.delete();
      replies.delete();
      phy.send_padded(arp_frame(BROADCAST, HOST_MAC, HOST_IP, card_ip));
      payload = request_payload(next_seq, 8'h01, 8'd1, 16'h0000, none);
      next_seq++;
      phy.send_padded(request_frame(payload));
      phy.wait_idle();
      wait_us(60);
      check(arp_frames.size() == 1 && replies.size() == 1,
            $sformatf("%0d ARP replies and %0d register replies to one of each", arp_frames.size(), replies.size()));
      if (arp_frames.size() == 1 && replies.size() == 1)
        check(arp_frames[0].stop < replies[0].start, "register reply sent ahead of the ARP reply before it");
      replies.delete();
    end
  endtask

  // ==========================================================================
  // Group: register protocol
  // ==========================================================================
  typedef struct {
    logic [15:0] address;
    logic [31:0] reset_value;
    logic [31:0] mask;      // writable bits, 0 for R and W
    int          access;    // 0 R, 1 W, 2 RW
  } map_entry_t;

  map_entry_t map [$];

  function automatic void add(input logic [15:0] address, input logic [31:0] reset_value,
                              input logic [31:0] mask, input int access);
    map_entry_t entry;
    entry.address = address;
    entry.reset_value = reset_value;
    entry.mask = mask;
    entry.access = access;
    map.push_back(entry);
  endfunction

  // Registers whose reset value is fixed at the time of the read. Counters,
  // ages, ETH_STATE and MDIO are checked elsewhere.
  function automatic void build_map();
    map.delete();
    add(16'h0000, 32'h0DED_0001, 0, 0);
    add(16'h0001, CHANNELS, 0, 0);
    add(16'h0008, 32'h0000_02DE, 32'h0000_FFFF, 2);
    add(16'h0009, 32'hD000_0001, 32'hFFFF_FFFF, 2);
    add(16'h000A, 32'hC0A8_0A0A, 32'hFFFF_FFFF, 2);
    add(16'h000C, 32'h0000_FFFF, 32'h0000_FFFF, 2);
    add(16'h000D, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 2);
    add(16'h000E, 32'hC0A8_0A01, 32'hFFFF_FFFF, 2);
    add(16'h000F, 32'h0000_DED1, 32'h0000_FFFF, 2);
    add(16'h0010, 2200,          32'h0000_1FFF, 2);
    add(16'h0011, 32'h0000_0084, 32'h0000_00FF, 2);
    add(16'h0012, 32'h0000_007C, 32'h0000_00FF, 2);
    add(16'h0013, 0,             32'h0003_FFFF, 2);
    add(16'h0014, CHANNELS - 1,  32'h0003_FFFF, 2);
    add(16'h0018, 0,             0, 1);
    add(16'h0019, 0,             0, 0);
    add(16'h0020, 2200,          0, 0);
    add(16'h0021, 32'h0000_0084, 0, 0);
    add(16'h0022, 32'h0000_007C, 0, 0);
    add(16'h0023, 0,             0, 0);
    add(16'h0024, CHANNELS - 1,  0, 0);
    add(16'h0030, 0,             0, 1);
    add(16'h0031, 0,             0, 0);
    for (int a = 16'h0040; a <= 16'h0044; a++) add(16'(a), 0, 0, 0);
    for (int a = 16'h0050; a <= 16'h0055; a++) add(16'(a), 0, 0, 0);
    for (int a = 16'h0060; a <= 16'h0065; a++) add(16'(a), 0, 0, 0);
    add(16'h0074, 0,             0, 0);
    add(16'h0080, 0,             32'h00FF_FFFF, 2);
    add(16'h0081, 0,             32'h01FF_FFFF, 2);
    add(16'h0082, 0,             0, 1);
    add(16'h0083, 0,             0, 0);
    add(16'h0084, 0,             0, 0);
    add(16'h0088, 0,             0, 1);
    for (int a = 16'h0100; a <= 16'h013F; a++) add(16'(a), 0, 32'hFFFF_FFFF, 2);
  endfunction

  task automatic check_reset_values(input string when);
    reply_t reply;
    int     index;
    int     errors;

    // contiguous runs of the map read as multi-word requests
    index  = 0;
    errors = 0;
    while (index < map.size()) begin
      int count;
      count = 1;
      while (index + count < map.size() && count < 64 &&
             map[index + count].address == map[index].address + count) count++;
      read(map[index].address, count, reply);
      expect_reply(reply, 8'h81, 0, count, $sformatf("%s, read of %0d at %04h", when, count, map[index].address));
      for (int i = 0; i < count && i < reply.data.size(); i++)
        if (reply.data[i] !== map[index + i].reset_value) begin
          if (errors < 8)
            check(0, $sformatf("%s: %04h reads %08h, reset value %08h", when, map[index + i].address,
                               reply.data[i], map[index + i].reset_value));
          errors++;
        end
      index += count;
    end
    check(errors == 0, $sformatf("%s: %0d registers away from their reset value", when, errors));
  endtask

  logic [15:0] holes [$] = '{16'h0002, 16'h0007, 16'h000B, 16'h0015, 16'h001A, 16'h0025, 16'h0033, 16'h0045,
                             16'h0046, 16'h0048, 16'h0056, 16'h0066, 16'h007F, 16'h0085, 16'h0089, 16'h00FF,
                             16'h0140, 16'hFFFF};

  task automatic test_registers();
    logic [31:0] expected_words [$];
    reply_t      reply;
    logic [31:0] words [$];
    logic [31:0] value, earlier, later;

    build_map();
    check_reset_values("after reset");
    expect_value(16'h0070, 32'h0000_001D, "ETH_STATE with link up, 1000 Mb/s, full duplex and RXC");

    // RW registers, all ones then a pattern, reserved bits read zero
    foreach (map[i]) if (map[i].access == 2 && !(map[i].address inside {[16'h0008:16'h000A], [16'h0100:16'h013F]})) begin
      write_value(map[i].address, 32'hFFFF_FFFF);
      expect_value(map[i].address, map[i].mask, "all ones written");
      write_value(map[i].address, 32'h5A3C_96E1);
      expect_value(map[i].address, 32'h5A3C_96E1 & map[i].mask, "pattern written");
    end

    // page buffer, 64 words each way
    words.delete();
    for (int i = 0; i < 64; i++) words.push_back(32'h0101_0101 * i ^ 32'hA5C3_0F69);
    write(16'h0100, words, reply);
    expect_reply(reply, 8'h82, 0, 64, "write of 64 words to FLASH_PAGE");
    read(16'h0100, 64, reply);
    expect_reply(reply, 8'h81, 0, 64, "read of 64 words from FLASH_PAGE");
    check(reply.data == words, "FLASH_PAGE read back differs from the 64 words written");

    // W registers read as zero, R registers refuse writes
    foreach (map[i]) if (map[i].access == 1) begin
      expect_value(map[i].address, 0, "W register read");
    end
    foreach (map[i]) if (map[i].access == 0) begin
      read_value(map[i].address, earlier);
      write_value(map[i].address, 32'h1234_5678, 8'd3);
      read_value(map[i].address, later);
      check(earlier == later, $sformatf("R register %04h changed by a refused write", map[i].address));
    end

    // addresses outside the map
    foreach (holes[i]) begin
      logic [15:0] hole;
      hole = holes[i];
      read(hole, 1, reply);
      expect_reply(reply, 8'h81, 8'd2, 0, $sformatf("read of %04h", hole));
      write_value(hole, 32'h1, 8'd2);
    end

    // multi-word requests that stop at the first failing word
    read(16'h0008, 4, reply);
    expect_reply(reply, 8'h81, 8'd2, 3, "read of 4 words at 0008");
    if (reply.data.size() == 3) check(reply.data[2] == card_ip, "third word of the read at 0008");
    words = '{32'd11, 32'd12, 32'd13, 32'd14};
    write(16'h0011, words, reply);
    expect_reply(reply, 8'h82, 8'd0, 4, "write of 4 words at 0011");
    write(16'h0012, words, reply);
    expect_reply(reply, 8'h82, 8'd2, 3, "write of 4 words at 0012");
    read(16'h0012, 3, reply);
    expected_words = '{32'd11, 32'd12, 32'd13};
    check(reply.data == expected_words, "words written ahead of the failing address");
    read_value(16'h0019, earlier);
    words = '{32'd1, 32'd2};
    write(16'h0018, words, reply);
    expect_reply(reply, 8'h82, 8'd3, 1, "write of COMMIT and SETTINGS_STATUS");
    read_value(16'h0019, later);
    check(later[7:0] == 8'(earlier[7:0] + 1), $sformatf("generation %0d after %0d, the COMMIT ahead of READ_ONLY ran once",
                                                      later[7:0], earlier[7:0]));
    words = '{32'd21, 32'd22, 32'd23};
    write(16'h0013, words, reply);
    expect_reply(reply, 8'h82, 8'd2, 2, "write of 3 words at 0013");

    // FORMAT cases, nothing executed
    write_value(16'h0010, 32'd777);
    begin
      logic [31:0] one [$];
      logic [31:0] two [$];
      logic [31:0] none [$];
      one = '{32'd1};
      two = '{32'd1, 32'd2};
      exchange(request_payload(next_seq, 8'h00, 8'd1, 16'h0010, none), reply); next_seq++;
      expect_reply(reply, 8'h80, 8'd1, 0, "op 00");
      exchange(request_payload(next_seq, 8'h03, 8'd1, 16'h0010, one), reply); next_seq++;
      expect_reply(reply, 8'h83, 8'd1, 0, "op 03");
      exchange(request_payload(next_seq, 8'h04, 8'd1, 16'h0010, none), reply); next_seq++;
      expect_reply(reply, 8'h84, 8'd1, 0, "op 04");
      exchange(request_payload(next_seq, 8'h01, 8'd0, 16'h0010, none), reply); next_seq++;
      expect_reply(reply, 8'h81, 8'd1, 0, "read of count 0");
      exchange(request_payload(next_seq, 8'h01, 8'd65, 16'h0100, none), reply); next_seq++;
      expect_reply(reply, 8'h81, 8'd1, 0, "read of count 65");
      exchange(request_payload(next_seq, 8'h01, 8'd1, 16'h0010, one), reply); next_seq++;
      expect_reply(reply, 8'h81, 8'd1, 0, "read with a 12-byte payload");
      exchange(request_payload(next_seq, 8'h02, 8'd2, 16'h0010, one), reply); next_seq++;
      expect_reply(reply, 8'h82, 8'd1, 0, "write of count 2 with one word");
      exchange(request_payload(next_seq, 8'h02, 8'd1, 16'h0010, two), reply); next_seq++;
      expect_reply(reply, 8'h82, 8'd1, 0, "write of count 1 with two words");
      exchange(request_payload(next_seq, 8'h02, 8'd0, 16'h0010, none), reply); next_seq++;
      expect_reply(reply, 8'h82, 8'd1, 0, "write of count 0");
      expect_value(16'h0010, 32'd777, "THRESHOLD after FORMAT writes");

      // wrong magic
      exchange(request_payload(next_seq, 8'h02, 8'd1, 16'h0010, one, 16'hDEDB), reply, 60 * US, 1'b0);
      check(!reply.found, "reply to a request with magic DEDB");
      next_seq++;
      expect_value(16'h0010, 32'd777, "THRESHOLD after a write with the wrong magic");
    end

    // repeats
    begin
      bytes_t      payload;
      logic [31:0] one [$];
      logic [31:0] none [$];
      logic [31:0] generation, repeats;
      read_value(16'h0077, repeats);
      read_value(16'h0019, earlier);
      one = '{32'd1};
      payload = request_payload(next_seq, 8'h02, 8'd1, 16'h0018, one);
      next_seq++;
      exchange(payload, reply);
      expect_reply(reply, 8'h82, 0, 1, "COMMIT");
      exchange(payload, reply);
      expect_reply(reply, 8'hC2, 0, 1, "repeated COMMIT");
      exchange(payload, reply);
      expect_reply(reply, 8'hC2, 0, 1, "COMMIT repeated twice");
      read_value(16'h0019, generation);
      check(generation[7:0] == 8'(earlier[7:0] + 1),
            $sformatf("generation went from %0d to %0d over one COMMIT sent three times", earlier[7:0], generation[7:0]));
      read_value(16'h0077, later);
      check(later - repeats == 2, $sformatf("ETH_REPEATS moved by %0d over two repeats", later - repeats));

      one = '{32'd31, 32'd32, 32'd33, 32'd34};
      payload = request_payload(next_seq, 8'h02, 8'd4, 16'h0012, one);
      next_seq++;
      exchange(payload, reply);
      expect_reply(reply, 8'h82, 8'd2, 3, "write of 4 words at 0012");
      exchange(payload, reply);
      expect_reply(reply, 8'hC2, 8'd2, 3, "repeated write of 4 words at 0012");

      clock_status = 5'h15;
      payload = request_payload(next_seq, 8'h01, 8'd1, 16'h0032, none);
      next_seq++;
      exchange(payload, reply);
      expect_reply(reply, 8'h81, 0, 1, "read of CLOCK_STATUS");
      if (reply.data.size() == 1) check(reply.data[0] == 32'h15, $sformatf("CLOCK_STATUS %08h", reply.data[0]));
      clock_status = 5'h0A;
      wait_us(1);
      exchange(payload, reply);
      expect_reply(reply, 8'h81, 0, 1, "repeated read of CLOCK_STATUS");
      if (reply.data.size() == 1) check(reply.data[0] == 32'h0A, $sformatf("repeated read returns %08h, current value 0000000A",
                                                                         reply.data[0]));
      clock_status = 5'h1F;
    end

    // two writes to one address back to back, replies in arrival order
    begin
      logic [31:0] one [$];
      logic [31:0] two [$];
      one = '{32'd111};
      two = '{32'd222};
      replies.delete();
      phy.send_padded(request_frame(request_payload(next_seq, 8'h02, 8'd1, 16'h0010, one)));
      phy.send_padded(request_frame(request_payload(next_seq + 16'd1, 8'h02, 8'd1, 16'h0010, two)));
      next_seq += 2;
      phy.wait_idle();
      wait_us(60);
      check(replies.size() == 2, $sformatf("%0d replies to two writes sent back to back", replies.size()));
      if (replies.size() == 2)
        check(replies[0].seq == next_seq - 2 && replies[1].seq == next_seq - 1 &&
              replies[0].status == 0 && replies[1].status == 0, "replies to two writes out of order or failed");
      replies.delete();
      expect_value(16'h0010, 32'd222, "THRESHOLD after two writes, the later value stays");
    end

    // counters of frames
    read_value(16'h0071, earlier);
    read_value(16'h0071, later);
    check(later - earlier == 1, $sformatf("ETH_FRAMES_RECEIVED moved by %0d over one request", later - earlier));
    read_value(16'h0072, earlier);
    read_value(16'h0072, later);
    check(later - earlier == 1, $sformatf("ETH_FRAMES_SENT moved by %0d over one reply", later - earlier));

    // card MAC and IP change, the reply still comes from the old addresses
    begin
      logic [47:0] old_mac;
      logic [31:0] old_ip;
      old_mac = card_mac;
      old_ip  = card_ip;
      words = '{32'h0000_02DE, 32'hD000_0042, 32'hC0A8_0A4D};
      write(16'h0008, words, reply);
      expect_reply(reply, 8'h82, 0, 3, "write of the card MAC and IP");
      card_mac = 48'h02DE_D000_0042;
      card_ip  = 32'hC0A8_0A4D;
      expect_value(16'h0009, 32'hD000_0042, "CARD_MAC_LO at the new address");
      begin
        logic [31:0] none [$];
        bytes_t payload;
        payload = request_payload(next_seq, 8'h01, 8'd1, 16'h0000, none);
        next_seq++;
        phy.send_padded(udp_frame(old_mac, HOST_MAC, HOST_IP, old_ip, HOST_PORT, REGISTER_PORT, payload));
        phy.wait_idle();
        expect_silence(60 * US, "request to the old card MAC and IP");
      end
      arp_frames.delete();
      phy.send_padded(arp_frame(BROADCAST, HOST_MAC, HOST_IP, card_ip));
      phy.wait_idle();
      wait_us(50);
      check(arp_frames.size() == 1 && get48(arp_frames[0].data, 22) == card_mac,
            "ARP for the new card IP not answered from the new MAC");
      words = '{32'h0000_02DE, 32'hD000_0001, 32'hC0A8_0A0A};
      write(16'h0008, words, reply);
      card_mac = old_mac;
      card_ip  = old_ip;
      expect_value(16'h0000, 32'h0DED_0001, "ID after the card addresses are restored");
    end

    // eth reset through RESET_REQUEST, then a write that reuses the last
    // stored sequence number is executed
    begin
      logic [31:0] one [$];
      logic [15:0] reset_seq;
      int          eth_toggles;
      write_value(16'h000E, 32'hC0A8_0A63);
      eth_toggles = toggles[3];
      reset_seq = next_seq;
      write_value(16'h0030, 32'h0000_0008);
      wait (eth_rst === 1'b1);
      check(toggles[3] == eth_toggles + 1, "eth reset toggle");
      wait (eth_rst === 1'b0);
      wait_us(2);
      one = '{32'd1};
      exchange(request_payload(reset_seq, 8'h02, 8'd1, 16'h0018, one), reply);
      expect_reply(reply, 8'h82, 0, 1, "first request after an eth reset, with the stored sequence number");
      expect_value(16'h0019, 32'h0000_0001, "SETTINGS_STATUS after the first request");
      expect_value(16'h000E, 32'hC0A8_0A63, "DEST_IP kept through the eth reset");
      expect_value(16'h0010, 2200, "THRESHOLD back to its reset value");
      expect_value(16'h0075, 0, "ETH_PACKET_SEQ after reset");
    end

    // a request whose frame starts in the first RXC cycle after eth_rst
    // falls, at four RXC phases
    begin
      logic [31:0] none [$];
      int          answered;
      answered = 0;
      controller_on = 1'b0;
      for (int trial = 0; trial < 4; trial++) begin
        realtime released;
        repeat (trial + 1) @(posedge eth_clk);
        #(trial * 1000);
        eth_rst = 1'b1;
        wait_us(1.3);
        @(posedge eth_clk);
        eth_rst <= 1'b0;
        released = $realtime;
        replies.delete();
        phy.send_padded(request_frame(request_payload(next_seq, 8'h01, 8'd1, 16'h0000, none)));
        next_seq++;
        #(1);
        wait (phy.sending);
        check($realtime - released < 16 * NS, "request frame did not start at the release");
        phy.wait_idle();
        wait_us(60);
        if (replies.size() == 1) answered++;
        replies.delete();
      end
      check(answered == 4, $sformatf("%0d of 4 requests that start in the first cycle after an eth reset answered", answered));
      controller_on = 1'b1;
    end
  endtask

  // ==========================================================================
  // Group: settings
  // ==========================================================================
  settings_t accepted [$];
  bit        watch_quiet = 1'b0;
  int        quiet_changes = 0;
  settings_t last_seen;
  logic      last_valid;

  always @(posedge eth_clk) begin
    if (settings_valid === 1'b1 && settings_ready) accepted.push_back(settings);
    if (watch_quiet && (settings !== last_seen || settings_valid !== last_valid)) quiet_changes++;
    last_seen  <= settings;
    last_valid <= settings_valid;
  end

  function automatic settings_t make_settings(input int threshold, input int drift_min, input int drift_max,
                                              input int chan_lo, input int chan_hi, input int generation);
    settings_t value;
    value.threshold  = SUM_W'(threshold);
    value.drift_min  = 8'(drift_min);
    value.drift_max  = 8'(drift_max);
    value.chan_lo    = CHAN_W'(chan_lo);
    value.chan_hi    = CHAN_W'(chan_hi);
    value.generation = 8'(generation);
    return value;
  endfunction

  task automatic write_shadow(input settings_t value);
    reply_t      reply;
    logic [31:0] words [$];
    words = '{32'(value.threshold), 32'(unsigned'(value.drift_min)), 32'(unsigned'(value.drift_max)),
              32'(value.chan_lo), 32'(value.chan_hi)};
    write(16'h0010, words, reply);
    expect_reply(reply, 8'h82, 0, 5, "shadow write");
  endtask

  function automatic string settings_text(input settings_t value);
    return $sformatf("threshold %0d drift %0d to %0d channels %0d to %0d generation %0d", value.threshold,
                     value.drift_min, value.drift_max, value.chan_lo, value.chan_hi, value.generation);
  endfunction

  function automatic bit same_settings(input settings_t a [$], input settings_t b [$]);
    if (a.size() != b.size()) return 1'b0;
    foreach (a[i]) if (a[i] !== b[i]) return 1'b0;
    return 1'b1;
  endfunction

  task automatic expect_accepted(input settings_t expected [$], input string what);
    string text;
    text = "";
    foreach (accepted[i]) text = {text, " [", settings_text(accepted[i]), "]"};
    check(same_settings(accepted, expected), $sformatf("%s: sdram side took%s", what, accepted.size() ? text : " nothing"));
    accepted.delete();
  endtask

  task automatic test_settings();
    settings_t   reset_copy, first, second, third, fourth, edited;
    settings_t   expected [$];
    logic [31:0] status;
    reply_t      reply;

    reset_copy = make_settings(2200, -124, 124, 0, CHANNELS - 1, 0);
    wait_us(2);
    check(settings_valid === 1'b1, "no copy offered after the eth reset");
    check(settings === reset_copy, $sformatf("copy after reset: %s", settings_text(settings)));
    expect_value(16'h0019, 32'h0001_0000, "SETTINGS_STATUS with the reset copy waiting");
    settings_ready = 1'b1;
    @(posedge eth_clk);
    #(1);
    settings_ready = 1'b0;
    wait_us(1);
    expect_accepted('{reset_copy}, "reset copy");
    check(settings_valid === 1'b0, "copy still offered after it was taken");

    // shadow writes alone move nothing
    first = make_settings(1500, -20, 60, 100, 3000, 1);
    watch_quiet = 1'b1;
    write_shadow(first);
    wait_us(5);
    watch_quiet = 1'b0;
    check(quiet_changes == 0, $sformatf("settings port changed %0d times over shadow writes", quiet_changes));
    expect_value(16'h0020, 2200, "C_THRESHOLD after a shadow write");
    expect_value(16'h0021, 32'h84, "C_DRIFT_MIN after a shadow write");
    expect_value(16'h0010, 1500, "THRESHOLD shadow");

    // one commit
    write_value(16'h0018, 32'h0);
    wait_us(1);
    check(settings_valid === 1'b1 && settings === first,
          $sformatf("after COMMIT valid %b, %s", settings_valid, settings_text(settings)));
    expect_value(16'h0019, 32'h0001_0001, "SETTINGS_STATUS with generation 1 waiting");
    expect_value(16'h0020, 1500, "C_THRESHOLD after COMMIT");
    expect_value(16'h0023, 100, "C_CHAN_LO after COMMIT");

    // shadow write while the copy waits
    watch_quiet = 1'b1;
    write_shadow(make_settings(99, 1, 2, 3, 4, 0));
    wait_us(2);
    watch_quiet = 1'b0;
    check(quiet_changes == 0, "copy in flight changed by a shadow write");
    settings_ready = 1'b1;
    wait_us(1);
    settings_ready = 1'b0;
    expect_accepted('{first}, "first commit");
    expect_value(16'h0019, 32'h0000_0001, "SETTINGS_STATUS with generation 1 taken");

    // three commits while the port is held, only the newest follows
    second = make_settings(2000, -5, 5, 10, 20, 2);
    third  = make_settings(2100, -6, 6, 11, 21, 3);
    fourth = make_settings(2300, -7, 7, 12, 22, 4);
    write_shadow(second); write_value(16'h0018, 32'h1);
    write_shadow(third);  write_value(16'h0018, 32'h1);
    write_shadow(fourth); write_value(16'h0018, 32'h1);
    expect_value(16'h0019, 32'h0001_0004, "SETTINGS_STATUS with three commits waiting");
    settings_ready = 1'b1;
    wait_us(3);
    if (accepted.size() == 2 && accepted[0] === second) expected = '{second, fourth};
    else expected = '{fourth};
    expect_accepted(expected, "three commits while the port waits");
    expect_value(16'h0019, 32'h0000_0004, "SETTINGS_STATUS after the newest copy was taken");
    push_snapshot(1, {8'h00, 8'h04, 8'h07, 160'h0});
    wait_us(1);
    expect_value(16'h0019, 32'h0000_0404, "SETTINGS_STATUS with generation 4 held in SDRAM_STATE");

    // sdram reset with a half-edited shadow, the committed copy follows
    settings_ready = 1'b0;
    edited = make_settings(1111, -1, 1, 1, 1, 4);
    write_shadow(edited);
    sdram_in_reset = 1'b1;
    wait_us(3);
    @(posedge eth_clk);
    sdram_in_reset <= 1'b0;
    wait_us(1);
    check(settings_valid === 1'b1 && settings === fourth,
          $sformatf("after the sdram reset valid %b, %s", settings_valid, settings_text(settings)));
    settings_ready = 1'b1;
    wait_us(1);
    expect_accepted('{fourth}, "copy resent after the sdram reset");

    // commit while the sdram domain is in reset is delivered after it
    settings_ready = 1'b0;
    sdram_in_reset = 1'b1;
    write_value(16'h0018, 32'h1);
    wait_us(2);
    @(posedge eth_clk);
    sdram_in_reset <= 1'b0;
    wait_us(1);
    edited.generation = 5;
    settings_ready = 1'b1;
    wait_us(1);
    if (accepted.size() == 2 && accepted[0] === fourth) expected = '{fourth, edited};
    else expected = '{edited};
    expect_accepted(expected, "commit during the sdram reset");

    // eth reset: reset values go out with generation 0
    settings_ready = 1'b0;
    write_value(16'h0030, 32'h0000_0008);
    wait (eth_rst === 1'b1);
    wait (eth_rst === 1'b0);
    wait_us(1);
    check(settings_valid === 1'b1 && settings === reset_copy,
          $sformatf("after the eth reset valid %b, %s", settings_valid, settings_text(settings)));
    settings_ready = 1'b1;
    wait_us(1);
    expect_accepted('{reset_copy}, "copy after the eth reset");
    expect_value(16'h0019, 32'h0, "SETTINGS_STATUS after the eth reset");
  endtask

  // ==========================================================================
  // Group: records
  // ==========================================================================
  record_t sent_records  [$];
  realtime sent_times    [$];
  int      producer_busy = 0;

  // Records are driven on the falling edge and the handshake is read from
  // a register, because Verilator shows a value assigned in the time step
  // of a rising edge to the unit at that same edge.
  logic    rec_taken = 1'b0;
  realtime offer_end = -1.0;

  always @(posedge eth_clk) rec_taken <= rec_valid && rec_ready;

  task automatic offer(input record_t record);
    if ($realtime != offer_end) @(negedge eth_clk);
    rec_valid = 1'b1;
    rec_data  = record;
    do @(negedge eth_clk); while (rec_taken !== 1'b1);
    sent_records.push_back(record);
    sent_times.push_back($realtime);
    if (trace) $display("record %0d type %0d taken at %0.3f us", sent_records.size() - 1, record[127:120], $realtime / US);
    rec_valid = 1'b0;
    offer_end = $realtime;
  endtask

  function automatic record_t random_record(input int kind, input int index);
    case (kind)
      1:       return gap_record(8'($urandom_range(1, 6)), 32'(index), 32'($urandom_range(1, 3)));
      2:       return block_record(32'(index), 32'(index * 7), 8'(index));
      default: return hit_record(8'($urandom_range(0, 248) - 124), 16'($urandom), 32'(index),
                                 32'($urandom), 16'($urandom), 8'(index));
    endcase
  endfunction

  // A burst of hits, possibly with a closing record, offered back to back
  task automatic burst(input int hits, input int closing, inout int index);
    for (int i = 0; i < hits; i++) begin
      offer(random_record(0, index));
      index++;
    end
    if (closing != 0) begin
      offer(random_record(closing, index));
      index++;
    end
  endtask

  typedef struct {
    logic [47:0] mac;
    logic [31:0] ip;
    logic [15:0] port;
  } destination_t;

  task automatic check_packets(input destination_t old_destination, input destination_t new_destination,
                               input realtime change_replied);
    int          position;
    int          mismatches;
    bit          switched;
    logic [31:0] expected_seq;
    position     = 0;
    mismatches   = 0;
    switched     = 1'b0;
    expected_seq = 0;
    foreach (record_frames[p]) begin
      bytes_t       data;
      int           count;
      realtime      first_time, last_time;
      destination_t seen;
      data  = record_frames[p].data;
      count = data[45];
      seen.mac  = get48(data, 0);
      seen.ip   = get32(data, 30);
      seen.port = get16(data, 36);
      check(get48(data, 6) == card_mac && get32(data, 26) == card_ip,
            $sformatf("packet %0d from %012h %08h", p, get48(data, 6), get32(data, 26)));
      check(get16(data, 42) == RECORD_MAGIC && data[44] == 8'h01,
            $sformatf("packet %0d magic %04h version %02h", p, get16(data, 42), data[44]));
      check(get32(data, 46) == expected_seq, $sformatf("packet sequence %0d, expected %0d", get32(data, 46), expected_seq));
      expected_seq = get32(data, 46) + 1;
      if (count < 1 || count > 64 || get16(data, 38) != 16'(8 + 8 + 16 * count)) begin
        check(0, $sformatf("packet %0d count %0d, UDP length %0d", p, count, get16(data, 38)));
        continue;
      end

      // destination, switching once after the change was replied
      if (seen == new_destination && seen != old_destination) switched = 1'b1;
      else if (seen == old_destination) begin
        check(!switched, $sformatf("packet %0d back at the old destination", p));
        check(record_frames[p].start < change_replied, $sformatf("packet %0d starts %0.2f us after the change was replied and goes to the old destination",
                                                                 p, (record_frames[p].start - change_replied) / US));
      end else
        check(0, $sformatf("packet %0d to %012h %08h port %04h", p, seen.mac, seen.ip, seen.port));

      // contents and flush reason
      if (trace) begin
        string text;
        text = "";
        for (int r = 0; r < count; r++) text = {text, $sformatf(" %0d:%0d", data[50 + 16 * r], get32(data, 54 + 16 * r))};
        $display("packet %0d at %0.3f us, type:index%s", p, record_frames[p].start / US, text);
      end
      for (int r = 0; r < count; r++) begin
        record_t record;
        for (int b = 0; b < 16; b++) record = {record[119:0], data[50 + 16 * r + b]};
        if (position >= sent_records.size() || record !== sent_records[position]) begin
          if (mismatches < 4)
            check(0, $sformatf("packet %0d record %0d: %032h, expected record %0d %032h", p, r, record, position,
                               position < sent_records.size() ? sent_records[position] : 'x));
          mismatches++;
        end
        if (r < count - 1 && record[127:120] inside {REC_GAP, REC_BLOCK})
          check(0, $sformatf("packet %0d, sent at %0.3f us, carries a type %0d record (index field %0d) at %0d of %0d",
                             p, record_frames[p].start / US, record[127:120], record[95:64], r, count));
        position++;
      end
      if (position > sent_records.size()) continue;
      first_time = sent_times[position - count];
      last_time  = sent_times[position - 1];
      if (count == 64 || sent_records[position - 1][127:120] inside {REC_GAP, REC_BLOCK})
        check(record_frames[p].start - last_time < 40 * US,
              $sformatf("packet %0d of %0d records sent %0.2f us after its last record", p, count,
                        (record_frames[p].start - last_time) / US));
      else
        check(record_frames[p].start - first_time >= 999 * US && record_frames[p].start - first_time < 1040 * US,
              $sformatf("packet %0d of %0d hits sent %0.2f us after its first record, time-out 1 ms", p, count,
                        (record_frames[p].start - first_time) / US));
    end
    check(mismatches == 0, $sformatf("%0d records differ", mismatches));
    check(position == sent_records.size(), $sformatf("%0d records arrived, %0d sent", position, sent_records.size()));
  endtask

  task automatic test_records();
    int           index;
    reply_t       reply;
    logic [31:0]  words [$];
    destination_t old_destination, new_destination;
    realtime      change_replied;
    logic [31:0]  value;

    index = 0;
    old_destination = '{mac: BROADCAST, ip: 32'hC0A8_0A01, port: 16'hDED1};
    new_destination = '{mac: HOST_MAC, ip: 32'hC0A8_0A01, port: 16'hD000};

    // a lone gap record right after reset
    burst(0, 1, index);
    wait_us(40);
    check(record_frames.size() == 1 && record_frames[0].data[45] == 1,
          $sformatf("%0d packets 40 us after one gap record, first with %0d records", record_frames.size(),
                    record_frames.size() ? record_frames[0].data[45] : 0));

    // full packets and a closing block record
    burst(150, 2, index);
    wait_us(100);
    check(record_frames.size() == 4, $sformatf("%0d packets for 150 hits and a block record, 3 expected", record_frames.size() - 1));

    // time-out of a partial packet
    burst(5, 0, index);
    wait_us(1100);
    check(record_frames.size() == 5, "no packet after the 1 ms time-out");

    // a lone gap record
    burst(0, 1, index);
    wait_us(50);
    check(record_frames.size() == 6, "no packet after a gap record");

    // random traffic with long pauses, requests and a destination change
    fork
      begin
        producer_busy = 1;
        for (int cluster = 0; cluster < 30; cluster++) begin
          int length;
          length = $urandom_range(0, 2) == 0 ? $urandom_range(100, 300) : $urandom_range(1, 40);
          for (int i = 0; i < length; i++) begin
            int roll;
            roll = $urandom_range(0, 99);
            offer(random_record(roll < 4 ? 1 : roll < 8 ? 2 : 0, index));
            index++;
            if ($urandom_range(0, 9) == 0) repeat ($urandom_range(1, 200)) @(posedge eth_clk);
          end
          if (cluster % 12 == 5) wait_us($urandom_range(300, 1300));
          else if ($urandom_range(0, 1) == 0) wait_us($urandom_range(1, 60));
        end
        producer_busy = 0;
      end
      begin
        for (int i = 0; i < 24; i++) begin
          int before_count;
          realtime request_end;
          wait_us($urandom_range(20, 200));
          before_count = record_frames.size();
          read(16'h0000, 1, reply);
          request_end = phy.sent_stop[$];
          expect_reply(reply, 8'h81, 0, 1, "read of ID during record traffic");
          begin
            int overtaken;
            overtaken = 0;
            foreach (record_frames[f]) if (record_frames[f].start > request_end + 2 * US && record_frames[f].start < reply.start) overtaken++;
            check(overtaken == 0, $sformatf("%0d record packets started more than 2 us after the request and ahead of its reply", overtaken));
          end
          if (i == 12) begin
            words = '{32'(new_destination.mac[47:32]), new_destination.mac[31:0], new_destination.ip, 32'(new_destination.port)};
            write(16'h000C, words, reply);
            expect_reply(reply, 8'h82, 0, 4, "destination change");
            change_replied = reply.stop;
          end
        end
      end
    join
    wait_us(1200);

    check_packets(old_destination, new_destination, change_replied);
    read_value(16'h0075, value);
    check(value == record_frames.size(), $sformatf("ETH_PACKET_SEQ %0d after %0d packets", value, record_frames.size()));
    read_value(16'h0076, value);
    check(value == sent_records.size(), $sformatf("ETH_RECORDS_SENT %0d after %0d records", value, sent_records.size()));
    $display("records: %0d records in %0d packets", sent_records.size(), record_frames.size());
  endtask

  // ==========================================================================
  // Group: resets, clock status and snapshots
  // ==========================================================================
  task automatic push_snapshot(input int domain, input logic [183:0] word);
    @(posedge eth_clk);
    case (domain)
      0: begin link_status  <= LINK_STATUS_W'(word);  link_status_valid  <= 1'b1; end
      1: begin sdram_status <= SDRAM_STATUS_W'(word); sdram_status_valid <= 1'b1; end
      default: begin core_status <= CORE_STATUS_W'(word); core_status_valid <= 1'b1; end
    endcase
    @(posedge eth_clk);
    {link_status_valid, sdram_status_valid, core_status_valid} <= '0;
  endtask

  function automatic logic [31:0] field(input int n, input int k);
    return 32'h1000_0000 * n + 32'h0001_0101 * k + 32'h0000_0010;
  endfunction

  task automatic test_resets();
    logic [31:0] expected_words [$];
    logic [31:0] value;
    reply_t      reply;
    int          earlier [4];
    realtime     reply_end;

    // single domains
    for (int d = 0; d < 3; d++) begin
      earlier = toggles;
      write_value(16'h0030, 32'(1 << d));
      wait_us(0.5);
      check(toggles[d] == earlier[d] + 1, $sformatf("RESET_REQUEST bit %0d gave %0d toggles", d, toggles[d] - earlier[d]));
      for (int o = 0; o < 4; o++) if (o != d)
        check(toggles[o] == earlier[o], $sformatf("RESET_REQUEST bit %0d toggled domain %0d", d, o));
      expect_value(16'h0031, 32'(1 << d), "RESET_STATE during a host reset");
      wait_us(16);
      expect_value(16'h0031, 0, "RESET_STATE after a host reset");
    end

    // a domain already in reset is ignored
    forced_in_reset = 4'b0010;
    wait_us(0.5);
    earlier = toggles;
    write_value(16'h0030, 32'h2);
    wait_us(1);
    check(toggles[1] == earlier[1], "request for a domain in reset toggled it");
    forced_in_reset = 4'b0000;
    wait_us(0.5);

    // RESET_STATE and CLOCK_STATUS follow their inputs
    for (int i = 0; i < 3; i++) begin
      logic [3:0] state;
      logic [4:0] clocks;
      state           = 4'(5 * (i + 1)) & 4'h7;
      clocks          = 5'(9 * i + 6);
      forced_in_reset = state;
      clock_status    = clocks;
      wait_us(0.2);
      expect_value(16'h0031, {28'h0, state}, "RESET_STATE");
      expect_value(16'h0032, {27'h0, clocks}, "CLOCK_STATUS");
    end
    forced_in_reset = '0;
    clock_status    = 5'h1F;

    // snapshots, one per domain
    push_snapshot(0, {1'b1, field(0, 1), field(0, 2)[15:0], field(0, 3)[15:0], field(0, 4)[15:0]});
    push_snapshot(1, {field(1, 0)[23:0], field(1, 1), field(1, 2), field(1, 3), field(1, 4), field(1, 5)});
    push_snapshot(2, {2'b10, field(2, 1), field(2, 2), field(2, 3), field(2, 4), field(2, 5)});
    read(16'h0040, 5, reply);
    expected_words = '{32'h1, field(0, 1), field(0, 2) & 32'hFFFF, field(0, 3) & 32'hFFFF, field(0, 4) & 32'hFFFF};
    check(reply.data == expected_words,
          $sformatf("link snapshot read %p", reply.data));
    read(16'h0050, 6, reply);
    expected_words = '{field(1, 0) & 32'hFF_FFFF, field(1, 1), field(1, 2), field(1, 3), field(1, 4), field(1, 5)};
    check(reply.data == expected_words,
          $sformatf("sdram snapshot read %p", reply.data));
    read(16'h0060, 6, reply);
    expected_words = '{32'h2, field(2, 1), field(2, 2), field(2, 3), field(2, 4), field(2, 5)};
    check(reply.data == expected_words,
          $sformatf("core snapshot read %p", reply.data));

    // ages in microseconds
    begin
      realtime pushed;
      push_snapshot(1, {24'h000001, 160'h0});
      pushed = $realtime;
      wait_us(40);
      read(16'h0047, 1, reply);
      read(16'h0057, 1, reply);
      if (reply.data.size() == 1)
        check(reply.data[0] >= 39 && real'(reply.data[0]) <= (reply.start - pushed) / US + 1,
              $sformatf("SDRAM_AGE %0d, %0.1f to %0.1f us after the snapshot", reply.data[0], 40.0,
                        (reply.start - pushed) / US));
      wait_us(200);
      read(16'h0057, 1, reply);
      if (reply.data.size() == 1)
        check(reply.data[0] >= 239 && real'(reply.data[0]) <= (reply.start - pushed) / US + 1,
              $sformatf("SDRAM_AGE %0d, 240 us after the snapshot", reply.data[0]));
      read(16'h0047, 1, reply);
      if (reply.data.size() == 1)
        check(reply.data[0] >= 240, $sformatf("LINK_AGE %0d with no link snapshot for 240 us", reply.data[0]));
      push_snapshot(0, '0);
      read(16'h0047, 1, reply);
      if (reply.data.size() == 1)
        check(reply.data[0] <= 10, $sformatf("LINK_AGE %0d just after a snapshot", reply.data[0]));
      read(16'h0040, 2, reply);
      expected_words = '{32'h0, 32'h0};
      check(reply.data == expected_words, "link snapshot of zero counters");
    end

    // one request sees one snapshot while snapshots stream in
    begin
      int stop;
      int torn;
      stop = 0;
      torn = 0;
      fork
        begin
          for (int k = 0; !stop; k++) begin
            logic [31:0] v;
            v = 32'h0101_0101 * (k % 200);
            push_snapshot(1, {v[23:0], v, v, v, v, v});
            push_snapshot(2, {2'b01, v, v, v, v, v});
            repeat (3) @(posedge eth_clk);
          end
        end
        begin
          for (int i = 0; i < 12; i++) begin
            read(16'h0050, 6, reply);
            foreach (reply.data[w]) if (reply.data[w] != (w == 0 ? reply.data[1] & 32'hFF_FFFF : reply.data[1])) torn++;
            read(16'h0061, 5, reply);
            foreach (reply.data[w]) if (reply.data[w] != reply.data[0]) torn++;
          end
          stop = 1;
        end
      join
      check(torn == 0, $sformatf("%0d words from another snapshot within one request", torn));
    end

    // all domains, eth after the reply
    earlier = toggles;
    replies.delete();
    write_value(16'h0030, 32'h10);
    wait (eth_rst === 1'b1);
    for (int d = 0; d < 4; d++)
      check(toggles[d] == earlier[d] + 1, $sformatf("RESET_REQUEST bit 4 gave %0d toggles of domain %0d", toggles[d] - earlier[d], d));
    wait (eth_rst === 1'b0);
    wait_us(3);
    begin
      // the reply of the request above is the last one received
      reply_t last;
      read(16'h0000, 1, last);
    end

    // eth toggle only after the reply is on the wire
    earlier = toggles;
    begin
      logic [31:0] one [$];
      one = '{32'h8};
      access(8'h02, 16'h0030, 1, one, reply);
      expect_reply(reply, 8'h82, 0, 1, "RESET_REQUEST of the eth domain");
      if (reply.found)
        check(toggle_time[3] >= reply.stop - 100 * NS && toggles[3] == earlier[3] + 1,
              $sformatf("eth toggle %0.3f us before the end of its reply", (reply.stop - toggle_time[3]) / US));
      wait (eth_rst === 1'b1);
      wait (eth_rst === 1'b0);
      wait_us(1);
      expect_value(16'h0075, 0, "ETH_PACKET_SEQ after the eth reset");
    end
  endtask

  // ==========================================================================
  // Group: MDIO, flash and reconfiguration
  // ==========================================================================
  task automatic wait_not_busy(input logic [15:0] address, input int bit_index, input realtime limit,
                               output logic [31:0] value);
    realtime start;
    start = $realtime;
    do begin
      wait_us(2);
      read_value(address, value);
    end while (value[bit_index] && $realtime - start < limit);
    check(!value[bit_index], $sformatf("%04h still busy after %0.0f us", address, limit / US));
  endtask

  task automatic flash_command(input logic [31:0] address, input logic [31:0] length,
                               input logic [31:0] command, input logic [7:0] status, input string what);
    reply_t      reply;
    logic [31:0] words [$];
    int          selects;
    words = '{address, length};
    write(16'h0080, words, reply);
    expect_reply(reply, 8'h82, 0, 2, {what, ", address and length"});
    selects = flash.selects;
    words = '{command};
    write(16'h0082, words, reply);
    expect_reply(reply, 8'h82, status, status == 0 ? 1 : 0, what);
    if (status == 5) begin
      logic [31:0] value;
      wait_us(20);
      check(flash.selects == selects, $sformatf("%s: refused but the flash was selected %0d times", what, flash.selects - selects));
      read_value(16'h0083, value);
      check(value[0] == 1'b0 && value[7:4] == 4'd1, $sformatf("%s: FLASH_STATUS %08h after a refusal", what, value));
    end
  endtask

  int crc_file;

  task automatic flash_crc(input int address, input int length);
    logic [31:0] value, expected;
    bytes_t      bytes;
    flash_command(address, length, 32'hF1A5_0003, 0, $sformatf("CRC of %0d bytes at %06h", length, address));
    wait_not_busy(16'h0083, 0, 5000 * US, value);
    check(value[7:4] == 0, $sformatf("CRC result %0d", value[7:4]));
    read_value(16'h0084, value);
    for (int i = 0; i < length; i++) bytes.push_back(flash.peek(address + i));
    expected = crc32(bytes, 0, length);
    check(value == expected, $sformatf("FLASH_CRC %08h over %06h+%0d, model bytes give %08h", value, address, length, expected));
    $fwrite(crc_file, "%06h %0d %08h", address, length, value);
    foreach (bytes[i]) $fwrite(crc_file, "%s%02h", i == 0 ? " " : "", bytes[i]);
    $fwrite(crc_file, "\n");
  endtask

  task automatic test_flash();
    reply_t      reply;
    logic [31:0] value, page [$];
    string       crc_path;

    if (!$value$plusargs("crc_file=%s", crc_path)) crc_path = "flash_crc.txt";
    crc_file = $fopen(crc_path, "w");

    // MDIO write, busy and BUSY, then reads
    write_value(16'h0078, {4'b0, 2'd1, 5'd3, 5'd4, 16'hABCD});
    read_value(16'h0078, value);
    check(value[31], "MDIO busy bit clear while a write runs");
    write_value(16'h0078, {4'b0, 2'd1, 5'd3, 5'd5, 16'h1111}, 8'd4);
    wait_not_busy(16'h0078, 31, 100 * US, value);
    check(management.frames == 1 && management.registers[4] == 16'hABCD && management.registers[5] == 16'h1005,
          $sformatf("PHY saw %0d frames, register 4 %04h, register 5 %04h", management.frames,
                    management.registers[4], management.registers[5]));
    write_value(16'h0078, {4'b0, 2'd2, 5'd3, 5'd4, 16'h0000});
    wait_not_busy(16'h0078, 31, 100 * US, value);
    check(value[15:0] == 16'hABCD, $sformatf("MDIO read of register 4 gives %04h", value[15:0]));
    write_value(16'h0078, {4'b0, 2'd2, 5'd3, 5'd17, 16'h0000});
    wait_not_busy(16'h0078, 31, 100 * US, value);
    check(value[15:0] == 16'h1011, $sformatf("MDIO read of register 17 gives %04h", value[15:0]));
    check(management.errors == 0, "MDIO frame errors at the PHY");
    check(management.shortest_period >= 399 * NS, $sformatf("MDC period %0.1f ns", management.shortest_period / NS));

    // flash contents ahead of the update
    for (int i = 0; i < 65536; i += 97) flash.memory[32'h01_0000 + i] = 8'(i * 13);
    for (int i = 0; i < 256; i++) flash.memory[32'h40_0000 + i] = 8'(i ^ 8'h5A);
    for (int i = 0; i < 256; i++) flash.memory[32'h3F_FF80 + i] = 8'(i * 3);
    for (int i = 0; i < 256; i++) flash.memory[32'hFF_FF00 + i] = 8'(i + 1);

    // erase with BUSY while it runs
    flash_command(32'h01_0000, 0, 32'hF1A5_0001, 0, "ERASE at 010000");
    read_value(16'h0083, value);
    check(value[0], "FLASH_STATUS not busy right after ERASE");
    write_value(16'h0082, 32'hF1A5_0001, 8'd4);
    read_value(16'h0100, value);
    write_value(16'h0100, ~value, 8'd4);
    expect_value(16'h0100, value, "FLASH_PAGE after a write while busy");
    write_value(16'h0088, 32'h0000_B007, 8'd4);
    wait_not_busy(16'h0083, 0, 1000 * US, value);
    check(value[7:4] == 0 && value[31:16] == 1, $sformatf("FLASH_STATUS %08h after the first ERASE", value));
    check(flash.erases == 1, $sformatf("%0d erases at the flash", flash.erases));
    begin
      int left;
      left = 0;
      for (int i = 0; i < 65536; i++) if (flash.peek(32'h01_0000 + i) != 8'hFF) left++;
      check(left == 0, $sformatf("%0d bytes not erased in 010000", left));
    end

    // program one page and the last page of the field range
    page.delete();
    for (int i = 0; i < 64; i++) page.push_back(32'h0403_0201 + 32'h0404_0404 * i);
    write(16'h0100, page, reply);
    expect_reply(reply, 8'h82, 0, 64, "FLASH_PAGE");
    flash_command(32'h01_0100, 0, 32'hF1A5_0002, 0, "PROGRAM at 010100");
    read_value(16'h0083, value);
    check(value[0], "FLASH_STATUS not busy right after PROGRAM");
    write_value(16'h0101, 32'h0, 8'd4);
    wait_not_busy(16'h0083, 0, 1000 * US, value);
    begin
      int wrong;
      wrong = 0;
      for (int i = 0; i < 256; i++)
        if (flash.peek(32'h01_0100 + i) != page[i / 4][31 - 8 * (i % 4) -: 8]) wrong++;
      check(wrong == 0, $sformatf("%0d bytes of the programmed page differ, byte 0 is %02h", wrong, flash.peek(32'h01_0100)));
    end
    flash_command(32'h3F_0000, 0, 32'hF1A5_0001, 0, "ERASE at 3F0000");
    wait_not_busy(16'h0083, 0, 1000 * US, value);
    flash_command(32'h3F_FF00, 0, 32'hF1A5_0002, 0, "PROGRAM at 3FFF00");
    wait_not_busy(16'h0083, 0, 1000 * US, value);
    check(flash.programs == 2 && flash.erases == 2, $sformatf("%0d programs and %0d erases at the flash",
                                                              flash.programs, flash.erases));

    // refused commands reach nothing
    flash_command(32'h40_0000, 0, 32'hF1A5_0001, 5, "ERASE of the golden image");
    flash_command(32'h7F_0000, 0, 32'hF1A5_0001, 5, "ERASE of the last golden block");
    flash_command(32'h80_0000, 0, 32'hF1A5_0001, 5, "ERASE of the unused range");
    flash_command(32'hFF_0000, 0, 32'hF1A5_0001, 5, "ERASE of the block with the jump sector");
    flash_command(32'h01_8000, 0, 32'hF1A5_0001, 5, "ERASE not 64-KB aligned");
    flash_command(32'h40_0000, 0, 32'hF1A5_0002, 5, "PROGRAM in the golden image");
    flash_command(32'h7F_FF00, 0, 32'hF1A5_0002, 5, "PROGRAM of the last golden page");
    flash_command(32'hFF_F000, 0, 32'hF1A5_0002, 5, "PROGRAM of the jump sector");
    flash_command(32'hFF_FF00, 0, 32'hF1A5_0002, 5, "PROGRAM of the last page");
    flash_command(32'h01_0080, 0, 32'hF1A5_0002, 5, "PROGRAM not page aligned");
    flash_command(32'h01_0000, 0, 32'hF1A4_0001, 5, "ERASE with a wrong key");
    flash_command(32'h01_0000, 0, 32'h0000_0002, 5, "PROGRAM without a key");
    flash_command(32'h01_0000, 0, 32'hF1A5_0000, 5, "command 0");
    flash_command(32'h01_0000, 0, 32'hF1A5_0004, 5, "command 4");
    flash_command(32'h00_0000, 0, 32'hF1A5_0003, 5, "CRC of length 0");
    flash_command(32'h00_0000, 32'h100_0001, 32'hF1A5_0003, 5, "CRC longer than 2^24");
    flash_command(32'hFF_FF00, 32'h101, 32'hF1A5_0003, 5, "CRC past the end of the flash");
    check(flash.programs == 2 && flash.erases == 2, "refused commands changed the flash");
    check(flash.peek(32'h40_0081) == 8'hDB && flash.peek(32'hFF_FF00) == 8'h01, "golden or jump bytes changed");

    // CRC across the field, erased and golden bytes
    flash_crc(32'h00_FF80, 32'h300);
    flash_crc(32'h3F_FF80, 32'h180);
    flash_crc(32'hFF_FFFF, 1);
    $fclose(crc_file);
    check(flash.errors == 0, $sformatf("%0d protocol errors at the flash, last: %s", flash.errors, flash.last_error));

    // reconfiguration
    begin
      realtime fall, rise;
      int      pulses_before;
      write_value(16'h0088, 32'h0000_B008, 8'd5);
      wait_us(20);
      check(reconfig_n === 1'b1, "reconfig_n low after a refused RECONFIG");
      fork
        begin
          @(negedge reconfig_n);
          fall = $realtime;
          @(posedge reconfig_n);
          rise = $realtime;
        end
        begin
          logic [31:0] one [$];
          one = '{32'h0000_B007};
          access(8'h02, 16'h0088, 1, one, reply);
          expect_reply(reply, 8'h82, 0, 1, "RECONFIG");
        end
      join_any
      wait_us(20);
      check(fall > 0 && rise > fall, "no reconfig_n pulse");
      if (reply.found && fall > 0) begin
        check(fall >= reply.stop, $sformatf("reconfig_n fell %0.3f us before the end of the reply", (reply.stop - fall) / US));
        check(rise - fall >= 8184 * NS && rise - fall <= 8200 * NS,
              $sformatf("reconfig_n low for %0.3f us, 8.192 us expected", (rise - fall) / US));
      end
    end
  endtask

  // ==========================================================================
  // MDIO edge actions
  // ==========================================================================
  // The MDIO master decides the action of each MDC edge a cycle ahead, from
  // flags that lag bit_index and poll_value by a cycle. Every cycle is
  // compared here with the action taken from the live registers.
  int mdio_edges = 0, mdio_edge_errors = 0;

  always @(posedge eth_clk) begin
    logic [5:0] index;
    logic       active, falling, rising, bits_in, poll_good;
    logic [5:0] expected, actual;

    index     = dut.management.bit_index;
    active    = dut.management.busy && !dut.management.launching;
    falling   = active && dut.management.count_last && dut.management.clock_level;
    rising    = active && dut.management.count_last && !dut.management.clock_level;
    bits_in   = dut.management.reading && index >= 6'd48;
    poll_good = dut.management.poll_value[2] && dut.management.poll_value != 16'hFFFF;
    expected  = {falling && index == 6'd63,
                 falling && index != 6'd63,
                 falling && index != 6'd63 && index >= 6'd32,
                 rising && bits_in && dut.management.polling,
                 rising && bits_in && !dut.management.polling,
                 active && dut.management.count_first && !dut.management.clock_level};
    actual    = {dut.management.end_edge, dut.management.bit_edge, dut.management.shift_edge,
                 dut.management.poll_sample, dut.management.host_sample, dut.management.level_update};

    if (!eth_rst) begin
      if (falling || rising) mdio_edges++;
      if (actual != expected || expected[5] && dut.management.polling && dut.management.poll_good != poll_good) begin
        mdio_edge_errors++;
        if (mdio_edge_errors <= 4)
          $display("MDIO edge at %0.3f us: actions %b, %b from the registers", $realtime / US, actual, expected);
      end
    end
  end

  // ==========================================================================
  // Record packer buffers
  // ==========================================================================
  // The packer's time-out timer is cleared a cycle after a flush, which
  // holds only while the buffer not being filled is empty or full.
  // Checked from the first reset on, since registers start at random.
  int packer_buffer_errors = 0;
  bit packer_reset_seen    = 1'b0;

  always @(posedge eth_clk) begin
    logic other;
    other = !dut.packer.fill;
    if (dut.record_rst === 1'b1) packer_reset_seen <= 1'b1;
    if (packer_reset_seen && !dut.record_rst && !dut.packer.full[other] && dut.packer.count[other] != 0) begin
      packer_buffer_errors++;
      if (packer_buffer_errors <= 4)
        $display("record packer at %0.3f us: buffer %0d holds %0d records and is not full",
                 $realtime / US, other, dut.packer.count[other]);
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    realtime limit;
    if (!$value$plusargs("group=%s", group)) group = "registers";
    case (group)
      "records": limit = 9_000 * US;
      "flash":   limit = 3_000 * US;
      default:   limit = 4_000 * US;
    endcase
    fork
      begin
        #(limit);
        check(0, "simulation time limit");
        $display("group %s: %0d passed, %0d failed", group, passed, failed);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
      end
    join_none

    eth_rst = 1'b1;
    if (group == "settings") settings_ready = 1'b0;
    #(200_000);
    @(posedge eth_clk);
    eth_rst <= 1'b0;
    if (group != "settings") wait_us(2);

    case (group)
      "arp":       test_arp();
      "registers": test_registers();
      "settings":  test_settings();
      "records":   test_records();
      "resets":    test_resets();
      "flash":     test_flash();
      default:     check(0, $sformatf("unknown group %s", group));
    endcase

    wait_us(20);
    check(phy.line_errors == 0, $sformatf("%0d TX_CTL errors between frames", phy.line_errors));
    check(other_frames == 0, "frames of an unknown kind");
    if (group != "records") check(record_frames.size() == 0, $sformatf("%0d record packets without records", record_frames.size()));
    check(mdio_edge_errors == 0, $sformatf("%0d MDIO edge actions differ from the registers", mdio_edge_errors));
    if (group == "flash") check(mdio_edges > 0, "no MDC edge seen");
    check(packer_buffer_errors == 0, $sformatf("%0d cycles with a partly filled idle packer buffer", packer_buffer_errors));
    $display("group %s: %0d passed, %0d failed", group, passed, failed);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
