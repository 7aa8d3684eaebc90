// ============================================================================
// tb_eth_registers.sv
// Register protocol and ARP bring-up test of eth_top
// ============================================================================

`timescale 1ps / 1ps

module tb_eth_registers;

  import dedop_pkg::*;

  localparam int CHANNELS = 4096;

  localparam logic [47:0] CARD_MAC = 48'h02DE_D000_0001;
  localparam logic [31:0] CARD_IP  = 32'hC0A8_0A0A;
  localparam logic [47:0] HOST_MAC = 48'h0200_0000_0099;
  localparam logic [31:0] HOST_IP  = 32'hC0A8_0A01;
  localparam int          HOST_PORT = 40000;

  // ==========================================================================
  // Clocks and reset
  // ==========================================================================
  logic eth_clk = 0, eth_tx_clk = 0, rgmii_rxc = 0;
  logic eth_rst = 1;

  always #4000 eth_clk = !eth_clk;
  always @(eth_clk) eth_tx_clk <= #2000 eth_clk;
  always #4000.4 rgmii_rxc = !rgmii_rxc;

  // ==========================================================================
  // Unit under test
  // ==========================================================================
  logic         rgmii_txc, rgmii_tx_ctl;
  logic [3:0]   rgmii_txd;
  logic         rgmii_rx_ctl = 0;
  logic [3:0]   rgmii_rxd = 0;
  logic         phy_mdc, phy_reset_n;
  wire          phy_mdio;
  logic         flash_cs_n, flash_mosi, reconfig_n;
  logic         rec_valid = 0, rec_ready;
  logic [127:0] rec_data = '0;
  logic         settings_valid, settings_ready = 0;
  settings_t    settings;
  logic         sdram_in_reset = 0;
  logic [3:0]   host_reset_toggle;
  logic [3:0]   reset_state = 0;
  logic         link_status_valid = 0, sdram_status_valid = 0, core_status_valid = 0;
  logic [LINK_STATUS_W-1:0]  link_status = '0;
  logic [SDRAM_STATUS_W-1:0] sdram_status = '0;
  logic [CORE_STATUS_W-1:0]  core_status = '0;
  logic [3:0]   inband = 4'b1101;

  assign phy_mdio = 1'bz;

  eth_top #(.CHANNELS(CHANNELS), .PHY_RESET_CYCLES(8)) dut (
    .eth_clk            (eth_clk),
    .eth_rst            (eth_rst),
    .eth_tx_clk         (eth_tx_clk),
    .rgmii_txc          (rgmii_txc),
    .rgmii_tx_ctl       (rgmii_tx_ctl),
    .rgmii_txd          (rgmii_txd),
    .rgmii_rxc          (rgmii_rxc),
    .rgmii_rx_ctl       (rgmii_rx_ctl),
    .rgmii_rxd          (rgmii_rxd),
    .phy_mdc            (phy_mdc),
    .phy_mdio           (phy_mdio),
    .phy_reset_n        (phy_reset_n),
    .flash_cs_n         (flash_cs_n),
    .flash_mosi         (flash_mosi),
    .flash_miso         (1'b1),
    .reconfig_n         (reconfig_n),
    .rec_valid          (rec_valid),
    .rec_ready          (rec_ready),
    .rec_data           (rec_data),
    .settings_valid     (settings_valid),
    .settings_ready     (settings_ready),
    .settings           (settings),
    .sdram_in_reset     (sdram_in_reset),
    .host_reset_toggle  (host_reset_toggle),
    .reset_state        (reset_state),
    .clock_status       (5'b10111),
    .link_status_valid  (link_status_valid),
    .link_status        (link_status),
    .sdram_status_valid (sdram_status_valid),
    .sdram_status       (sdram_status),
    .core_status_valid  (core_status_valid),
    .core_status        (core_status)
  );

  // ==========================================================================
  // Results
  // ==========================================================================
  int passed = 0, failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  typedef byte unsigned frame_t[$];
  typedef logic [31:0] words_t[$];

  function automatic logic [31:0] crc32(input frame_t data);
    logic [31:0] value = 32'hFFFF_FFFF;
    foreach (data[i])
      for (int b = 0; b < 8; b++)
        value = (value[0] ^ data[i][b]) ? (value >> 1) ^ 32'hEDB8_8320 : value >> 1;
    return ~value;
  endfunction

  function automatic int get16(input frame_t f, input int at);
    return {f[at], f[at + 1]};
  endfunction

  function automatic logic [31:0] get32(input frame_t f, input int at);
    return {f[at], f[at + 1], f[at + 2], f[at + 3]};
  endfunction

  function automatic logic [47:0] get48(input frame_t f, input int at);
    return {f[at], f[at + 1], f[at + 2], f[at + 3], f[at + 4], f[at + 5]};
  endfunction

  function automatic void put(ref frame_t f, input logic [63:0] value, input int bytes);
    for (int i = bytes - 1; i >= 0; i--) f.push_back(value[8 * i +: 8]);
  endfunction

  // ==========================================================================
  // Receive side of the PHY
  // ==========================================================================
  // Data changes a quarter period before each RXC edge, as from a PHY with
  // its receive clock delay on.
  task automatic send_wire(input frame_t f, input bit corrupt = 0);
    frame_t wire_bytes;
    logic [31:0] fcs;
    for (int i = 0; i < 7; i++) wire_bytes.push_back(8'h55);
    wire_bytes.push_back(8'hD5);
    fcs = crc32(f);
    if (corrupt) fcs ^= 32'h0000_0100;
    foreach (f[i]) wire_bytes.push_back(f[i]);
    for (int i = 0; i < 4; i++) wire_bytes.push_back(fcs[8 * i +: 8]);
    foreach (wire_bytes[i]) begin
      @(negedge rgmii_rxc);
      #2000;
      rgmii_rx_ctl = 1;
      rgmii_rxd    = wire_bytes[i][3:0];
      @(posedge rgmii_rxc);
      #2000;
      rgmii_rxd    = wire_bytes[i][7:4];
    end
    for (int i = 0; i < 12; i++) begin
      @(negedge rgmii_rxc);
      #2000;
      rgmii_rx_ctl = 0;
      rgmii_rxd    = inband;
      @(posedge rgmii_rxc);
      #2000;
    end
  endtask

  function automatic frame_t ethernet(input logic [47:0] target, input logic [15:0] kind);
    frame_t f;
    put(f, target, 6);
    put(f, HOST_MAC, 6);
    put(f, kind, 2);
    return f;
  endfunction

  function automatic frame_t udp_frame(input frame_t payload,
                                       input logic [47:0] target_mac = CARD_MAC,
                                       input logic [31:0] target_ip = CARD_IP,
                                       input int port = 16'hDED0,
                                       input bit bad_checksum = 0);
    frame_t f = ethernet(target_mac, 16'h0800);
    logic [19:0] sum = 0;
    int header_at;
    header_at = f.size();
    put(f, 16'h4500, 2);
    put(f, 28 + payload.size(), 2);
    put(f, 16'h1234, 2);
    put(f, 16'h4000, 2);
    put(f, 16'h4011, 2);
    put(f, 16'h0000, 2);
    put(f, HOST_IP, 4);
    put(f, target_ip, 4);
    for (int i = 0; i < 20; i += 2) sum += get16(f, header_at + i);
    sum = sum[15:0] + sum[19:16];
    sum = sum[15:0] + sum[19:16];
    f[header_at + 10] = ~sum[15:8] ^ (bad_checksum ? 8'h01 : 8'h00);
    f[header_at + 11] = ~sum[7:0];
    put(f, HOST_PORT, 2);
    put(f, port, 2);
    put(f, 8 + payload.size(), 2);
    put(f, 16'h0000, 2);
    foreach (payload[i]) f.push_back(payload[i]);
    while (f.size() < 60) f.push_back(8'h00);
    return f;
  endfunction

  function automatic frame_t request(input logic [7:0] op, input logic [15:0] seq,
                                     input logic [7:0] count, input logic [15:0] address,
                                     input words_t data = {});
    frame_t p;
    put(p, 16'hDEDA, 2);
    put(p, seq, 2);
    put(p, op, 1);
    put(p, count, 1);
    put(p, address, 2);
    foreach (data[i]) put(p, data[i], 4);
    return p;
  endfunction

  // ==========================================================================
  // Transmit side of the PHY
  // ==========================================================================
  frame_t  frames[$];
  longint  frame_start_time[$];
  frame_t  current;
  logic    ctl_rise;
  logic [3:0] low_nibble;

  always @(posedge rgmii_txc) begin
    ctl_rise   = rgmii_tx_ctl;
    low_nibble = rgmii_txd;
  end

  always @(negedge rgmii_txc) begin
    if (ctl_rise) begin
      if (current.size() == 0) frame_start_time.push_back($time);
      current.push_back({rgmii_txd, low_nibble});
    end else if (current.size() != 0) begin
      frames.push_back(current);
      current = {};
    end
  end

  function automatic frame_t unwrap(input frame_t wire_bytes, output bit good);
    frame_t body;
    int n = wire_bytes.size();
    good = n >= 8 + 64;
    for (int i = 0; i < 7 && good; i++) good = wire_bytes[i] == 8'h55;
    if (good) good = wire_bytes[7] == 8'hD5;
    if (!good) return body;
    for (int i = 8; i < n - 4; i++) body.push_back(wire_bytes[i]);
    good = crc32(body) == {wire_bytes[n - 1], wire_bytes[n - 2], wire_bytes[n - 3], wire_bytes[n - 4]};
    return body;
  endfunction

  function automatic bit ip_checksum_good(input frame_t f);
    logic [19:0] sum = 0;
    for (int i = 14; i < 34; i += 2) sum += get16(f, i);
    sum = sum[15:0] + sum[19:16];
    sum = sum[15:0] + sum[19:16];
    return sum[15:0] == 16'hFFFF;
  endfunction

  // Waits for one frame and checks its Ethernet, IPv4 and UDP headers as a
  // register reply. The UDP payload is returned.
  task automatic receive_reply(output frame_t payload, output bit got,
                               input logic [31:0] source_ip = CARD_IP,
                               input logic [47:0] source_mac = CARD_MAC);
    frame_t f;
    bit good;
    payload = {};
    got = 0;
    forever begin
      for (int i = 0; i < 6250 && frames.size() == 0; i++) @(posedge eth_clk);
      if (frames.size() == 0) return;
      f = unwrap(frames.pop_front(), good);
      if (!(good && get16(f, 34) == 16'hDED1)) break;
      record_packets++;
    end
    check(good, "reply preamble, length and FCS");
    if (!good) return;
    check(get48(f, 0) == HOST_MAC && get48(f, 6) == source_mac && get16(f, 12) == 16'h0800,
          "reply Ethernet header");
    check(f[14] == 8'h45 && get16(f, 18) == 0 && get16(f, 20) == 16'h4000 && f[22] == 64 && f[23] == 17,
          "reply IPv4 fixed fields");
    check(ip_checksum_good(f), "reply IPv4 header checksum");
    check(get32(f, 26) == source_ip && get32(f, 30) == HOST_IP, "reply IPv4 addresses");
    check(get16(f, 34) == 16'hDED0 && get16(f, 36) == HOST_PORT, "reply UDP ports");
    check(get16(f, 38) == get16(f, 16) - 20 && get16(f, 40) == 0, "reply UDP length and checksum");
    for (int i = 42; i < 14 + get16(f, 16) && i < f.size(); i++) payload.push_back(f[i]);
    got = 1;
  endtask

  // One request and its reply. The reply fields come back, and -1 as the
  // status when no reply came.
  task automatic transact(input frame_t request_payload, output int status, output int done,
                          output int op, output words_t data, input int expect_seq = -1);
    frame_t reply;
    bit got;
    longint sent_at;
    data = {};
    send_wire(udp_frame(request_payload));
    sent_at = $time;
    receive_reply(reply, got);
    status = -1;
    done = -1;
    op = -1;
    if (!got) return;
    check(frame_start_time[frame_start_time.size() - 1] - sent_at < 50_000_000, "reply within 50 us");
    check(reply.size() >= 8 && get16(reply, 0) == 16'hDEDA, "reply magic");
    check(get16(reply, 2) == get16(request_payload, 2), "reply seq copied");
    check(reply[7] == 0, "reply zero byte");
    op     = reply[4];
    status = reply[5];
    done   = reply[6];
    for (int i = 8; i + 3 < reply.size(); i += 4) data.push_back(get32(reply, i));
  endtask

  int seq = 100;
  int record_packets = 0;

  task automatic read_words(input logic [15:0] address, input int count, output words_t data,
                            output int status);
    int done, op;
    transact(request(8'h01, seq, count, address), status, done, op, data);
    seq++;
    check(op == 8'h81, $sformatf("read of 0x%04x: op 0x%02x", address, op));
    check(data.size() == done, $sformatf("read of 0x%04x: %0d words for done %0d", address, data.size(), done));
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    words_t data;
    int status;
    read_words(address, 1, data, status);
    check(status == 0 && data.size() == 1, $sformatf("read of 0x%04x: status %0d", address, status));
    value = data.size() ? data[0] : 32'hDEAD_BEEF;
  endtask

  task automatic write_words(input logic [15:0] address, input words_t data, output int status,
                             output int done);
    int op;
    words_t none;
    transact(request(8'h02, seq, data.size(), address, data), status, done, op, none);
    seq++;
    check(op == 8'h82, $sformatf("write of 0x%04x: op 0x%02x", address, op));
    check(none.size() == 0, "write reply carries no data");
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] value);
    int status, done;
    write_words(address, {value}, status, done);
    check(status == 0 && done == 1, $sformatf("write of 0x%04x: status %0d done %0d", address, status, done));
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] got;
    read_register(address, got);
    check(got == value, $sformatf("register 0x%04x reads 0x%08x, expected 0x%08x", address, got, value));
  endtask

  task automatic expect_silence(input string what, input int cycles = 3000);
    repeat (cycles) @(posedge eth_clk);
    check(frames.size() == 0, $sformatf("no reply to %s", what));
    frames = {};
  endtask

  // ==========================================================================
  // Record source
  // ==========================================================================
  int records_to_send = 0;

  always @(posedge eth_clk) begin
    if (rec_valid && rec_ready) begin
      rec_valid <= 1'b0;
      records_to_send--;
    end
    if ((!rec_valid || rec_ready) && records_to_send > (rec_valid && rec_ready ? 1 : 0)) begin
      rec_valid <= 1'b1;
      rec_data  <= {REC_HIT, 120'(records_to_send)};
    end
  end

  // ==========================================================================
  // Settings side of the sdram domain
  // ==========================================================================
  settings_t taken[$];

  always @(posedge eth_clk) begin
    if (settings_valid && settings_ready) taken.push_back(settings);
    settings_ready <= !eth_rst && $urandom_range(3) == 0;
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    words_t data;
    int status, done, op;
    logic [31:0] value;
    logic [3:0] toggles;
    frame_t f, reply;
    bit got, good;

    repeat (20) @(posedge eth_clk);
    eth_rst <= 0;
    repeat (200) @(posedge eth_clk);

    // reset values reach the sdram domain
    check(taken.size() == 1, $sformatf("%0d settings copies after reset, expected 1", taken.size()));
    if (taken.size())
      check(taken[0] == settings_t'{threshold: 13'd2200, drift_min: -8'sd124, drift_max: 8'sd124,
                          chan_lo: '0, chan_hi: 18'(CHANNELS - 1), generation: 8'd0},
            "reset settings offered with generation 0");
    taken = {};

    // identity
    read_words(16'h0000, 2, data, status);
    check(status == 0 && data.size() == 2 && data[0] == 32'h0DED_0001 && data[1] == CHANNELS,
          "ID and CHANNELS");

    // ARP
    f = ethernet(48'hFFFF_FFFF_FFFF, 16'h0806);
    put(f, 64'h0001_0800_0604_0001, 8);
    put(f, HOST_MAC, 6);
    put(f, HOST_IP, 4);
    put(f, 48'h0, 6);
    put(f, CARD_IP, 4);
    while (f.size() < 60) f.push_back(0);
    send_wire(f);
    for (int i = 0; i < 3000 && frames.size() == 0; i++) @(posedge eth_clk);
    check(frames.size() == 1, "ARP reply");
    if (frames.size()) begin
      f = unwrap(frames.pop_front(), good);
      check(good && f.size() == 60, $sformatf("ARP reply padded to 60 bytes (%0d)", f.size()));
      check(get48(f, 0) == HOST_MAC && get48(f, 6) == CARD_MAC && get16(f, 12) == 16'h0806,
            "ARP reply Ethernet header");
      check(get32(f, 14) == 32'h0001_0800 && get32(f, 18) == 32'h0604_0002, "ARP reply fixed fields");
      check(get48(f, 22) == CARD_MAC && get32(f, 28) == CARD_IP && get48(f, 32) == HOST_MAC &&
            get32(f, 38) == HOST_IP, "ARP reply addresses");
      good = 1;
      for (int i = 42; i < 60; i++) good &= f[i] == 0;
      check(good, "ARP reply padding is zero");
    end
    f = ethernet(48'hFFFF_FFFF_FFFF, 16'h0806);
    put(f, 64'h0001_0800_0604_0001, 8);
    put(f, HOST_MAC, 6);
    put(f, HOST_IP, 4);
    put(f, 48'h0, 6);
    put(f, 32'hC0A8_0A0B, 4);
    while (f.size() < 60) f.push_back(0);
    send_wire(f);
    expect_silence("ARP for another address");

    // writes, reads and field widths
    write_register(16'h0010, 32'hFFFF_FFFF);
    expect_register(16'h0010, 32'h0000_1FFF);
    write_register(16'h0013, 32'hFFFF_FFFF);
    expect_register(16'h0013, 32'h0003_FFFF);
    write_register(16'h000F, 32'h1234_5678);
    expect_register(16'h000F, 32'h0000_5678);
    expect_register(16'h0011, 32'h0000_0084);
    expect_register(16'h0012, 32'h0000_007C);
    expect_register(16'h0014, CHANNELS - 1);
    expect_register(16'h0018, 32'h0);
    expect_register(16'h0070, 32'h0000_001D);

    // a write repeated with its sequence number is not executed again
    transact(request(8'h02, 16'h0777, 1, 16'h0010, {32'd1000}), status, done, op, data);
    check(op == 8'h82 && status == 0 && done == 1, "first write of seq 0x777");
    transact(request(8'h02, 16'h0777, 1, 16'h0010, {32'd2000}), status, done, op, data);
    check(op == 8'hC2 && status == 0 && done == 1, $sformatf("repeat of seq 0x777: op 0x%02x", op));
    expect_register(16'h0010, 32'd1000);

    // a read repeated with its sequence number runs again
    transact(request(8'h01, 16'h0888, 1, 16'h0010), status, done, op, data);
    check(op == 8'h81 && data.size() == 1 && data[0] == 1000, "first read of seq 0x888");
    transact(request(8'h02, 16'h0889, 1, 16'h0010, {32'd1500}), status, done, op, data);
    transact(request(8'h01, 16'h0889, 1, 16'h0010), status, done, op, data);
    check(op == 8'h81 && data.size() == 1 && data[0] == 1500, "read repeated with the seq of a write runs");
    expect_register(16'h0077, 32'd2);

    // format errors
    transact(request(8'h01, seq++, 0, 16'h0000), status, done, op, data);
    check(status == 1 && done == 0, "count 0 gives FORMAT");
    transact(request(8'h01, seq++, 65, 16'h0000), status, done, op, data);
    check(status == 1 && done == 0, "count 65 gives FORMAT");
    transact(request(8'h03, seq++, 1, 16'h0000), status, done, op, data);
    check(status == 1 && done == 0 && op == 8'h83, "op 3 gives FORMAT");
    transact(request(8'h02, seq++, 2, 16'h0010, {32'd1}), status, done, op, data);
    check(status == 1 && done == 0, "short write payload gives FORMAT");
    expect_register(16'h0010, 32'd1500);
    transact(request(8'h01, seq++, 1, 16'h0010, {32'd1}), status, done, op, data);
    check(status == 1 && done == 0 && data.size() == 0, "read with data gives FORMAT");

    // address and access errors stop execution
    read_words(16'h0000, 4, data, status);
    check(status == 2 && data.size() == 2, $sformatf("read across a hole: status %0d, %0d words", status, data.size()));
    write_words(16'h0013, {32'd5, 32'd6, 32'd7}, status, done);
    check(status == 2 && done == 2, $sformatf("write across a hole: status %0d done %0d", status, done));
    expect_register(16'h0014, 32'd6);
    write_words(16'h0000, {32'd5}, status, done);
    check(status == 3 && done == 0, "write to ID gives READ_ONLY");
    write_words(16'h0019, {32'd5}, status, done);
    check(status == 3 && done == 0, "write to SETTINGS_STATUS gives READ_ONLY");

    // commit
    write_words(16'h0010, {32'd3000, 32'h0000_00F0, 32'h0000_0010, 32'd10, 32'd2000}, status, done);
    check(status == 0 && done == 5, "shadow writes");
    expect_register(16'h0020, 32'd2200);
    repeat (50) @(posedge eth_clk);
    check(taken.size() == 0, "no copy sent before the commit");
    write_register(16'h0018, 32'h0);
    repeat (50) @(posedge eth_clk);
    check(taken.size() == 1, "one copy after the commit");
    if (taken.size())
      check(taken[0] == settings_t'{threshold: 13'd3000, drift_min: -8'sd16, drift_max: 8'sd16,
                          chan_lo: 18'd10, chan_hi: 18'd2000, generation: 8'd1},
            "committed copy and generation 1");
    taken = {};
    read_words(16'h0020, 5, data, status);
    check(status == 0 && data.size() == 5 && data[0] == 3000 && data[1] == 32'hF0 && data[2] == 32'h10
          && data[3] == 10 && data[4] == 2000, "committed copy reads back");
    expect_register(16'h0019, 32'h0000_0001);
    write_register(16'h0010, 32'd100);
    expect_register(16'h0020, 32'd3000);

    // the copy is sent again after an sdram-domain reset
    sdram_in_reset <= 1;
    repeat (100) @(posedge eth_clk);
    check(taken.size() == 0, "no copy while the sdram domain is in reset");
    sdram_in_reset <= 0;
    repeat (50) @(posedge eth_clk);
    check(taken.size() == 1 && taken[0].generation == 1 && taken[0].threshold == 3000,
          "committed copy resent after the sdram reset");
    taken = {};

    // snapshots and ages
    link_status <= {1'b1, 32'd1234, 16'd5, 16'd6, 16'd7};
    sdram_status <= {24'h02_0107, 32'd11, 32'd12, 32'd13, 32'd14, 32'd15};
    core_status <= {2'b01, 32'd21, 32'd22, 32'd23, 32'd24, 32'd25};
    @(posedge eth_clk);
    link_status_valid <= 1;
    sdram_status_valid <= 1;
    core_status_valid <= 1;
    @(posedge eth_clk);
    link_status_valid <= 0;
    sdram_status_valid <= 0;
    core_status_valid <= 0;
    read_words(16'h0040, 5, data, status);
    check(status == 0 && data.size() == 5 && data[0] == 1 && data[1] == 1234 && data[2] == 5 &&
          data[3] == 6 && data[4] == 7, "link snapshot");
    read_words(16'h0050, 6, data, status);
    check(status == 0 && data.size() == 6 && data[0] == 32'h02_0107 && data[1] == 11 && data[5] == 15,
          "sdram snapshot");
    read_words(16'h0060, 6, data, status);
    check(status == 0 && data.size() == 6 && data[0] == 1 && data[1] == 21 && data[5] == 25,
          "core snapshot");
    expect_register(16'h0019, 32'h0000_0101);
    repeat (125 * 60) @(posedge eth_clk);
    read_register(16'h0047, value);
    check(value >= 60 && value < 120, $sformatf("link age %0d us", value));

    // reset requests
    toggles = host_reset_toggle;
    write_register(16'h0030, 32'h2);
    check(host_reset_toggle == (toggles ^ 4'b0010), "sdram reset toggle");
    reset_state <= 4'b0001;
    write_register(16'h0030, 32'h1);
    check(host_reset_toggle == (toggles ^ 4'b0010), "link reset ignored while in reset");
    reset_state <= 4'b0000;
    expect_register(16'h0030, 32'h0);
    toggles = host_reset_toggle;
    send_wire(udp_frame(request(8'h02, seq++, 1, 16'h0030, {32'h10})));
    for (int i = 0; i < 6250 && current.size() == 0; i++) @(posedge eth_clk);
    check(host_reset_toggle == (toggles ^ 4'b0111), "all-domain request toggles link, sdram and core at once");
    for (int i = 0; i < 6250 && frames.size() == 0; i++) @(posedge eth_clk);
    repeat (20) @(posedge eth_clk);
    check(host_reset_toggle == (toggles ^ 4'b1111), "eth toggle after the reply is sent");
    receive_reply(reply, got);
    check(got && reply[5] == 0, "reply to the all-domain request");

    // an eth reset returns every register and restarts the settings copy
    eth_rst <= 1;
    repeat (10) @(posedge eth_clk);
    eth_rst <= 0;
    repeat (200) @(posedge eth_clk);
    check(host_reset_toggle == (toggles ^ 4'b1111), "toggles survive the eth reset");
    check(taken.size() == 1 && taken[0].generation == 0 && taken[0].threshold == 2200,
          "reset copy sent after the eth reset");
    taken = {};
    expect_register(16'h0010, 32'd2200);
    expect_register(16'h0077, 32'd0);

    // frames that get no reply
    send_wire(udp_frame(request(8'h01, seq++, 1, 16'h0000)), 1);
    expect_silence("a frame with a bad FCS");
    send_wire(udp_frame(request(8'h01, seq++, 1, 16'h0000), 48'h0200_0000_0001));
    expect_silence("a frame for another MAC");
    send_wire(udp_frame(request(8'h01, seq++, 1, 16'h0000), CARD_MAC, 32'hC0A8_0A0B));
    expect_silence("a frame for another IP");
    send_wire(udp_frame(request(8'h01, seq++, 1, 16'h0000), CARD_MAC, CARD_IP, 16'hDED1));
    expect_silence("a frame for another port");
    send_wire(udp_frame(request(8'h01, seq++, 1, 16'h0000), CARD_MAC, CARD_IP, 16'hDED0, 1));
    expect_silence("a frame with a bad header checksum");
    f = request(8'h01, seq++, 1, 16'h0000);
    f[1] = 8'hDB;
    send_wire(udp_frame(f));
    expect_silence("a payload with a wrong magic");
    read_words(16'h0071, 4, data, status);
    check(status == 0 && data.size() == 4 && data[0] == 4 && data[2] == 1 && data[3] == 0,
          $sformatf("received %0d, sent %0d, errors %0d, dropped %0d",
                    data.size() > 0 ? data[0] : -1, data.size() > 1 ? data[1] : -1,
                    data.size() > 2 ? data[2] : -1, data.size() > 3 ? data[3] : -1));
    check(data.size() > 1 && data[1] == 2, "two frames sent before this read");

    // a new card IP is used after the reply to its write
    send_wire(udp_frame(request(8'h02, seq++, 1, 16'h000A, {32'hC0A8_0A14})));
    receive_reply(reply, got, CARD_IP);
    check(got && reply[5] == 0, "reply to the IP change comes from the old address");
    send_wire(udp_frame(request(8'h01, seq++, 1, 16'h0000)));
    expect_silence("the old card IP");
    send_wire(udp_frame(request(8'h01, seq++, 1, 16'h000A), CARD_MAC, 32'hC0A8_0A14));
    receive_reply(reply, got, 32'hC0A8_0A14);
    check(got && reply.size() == 12 && get32(reply, 8) == 32'hC0A8_0A14, "new card IP answers");

    // largest read
    send_wire(udp_frame(request(8'h01, seq++, 64, 16'h0100), CARD_MAC, 32'hC0A8_0A14));
    receive_reply(reply, got, 32'hC0A8_0A14);
    check(got && reply.size() == 8 + 256 && reply[6] == 64, "64-word read");

    // frames of bad length
    f = udp_frame(request(8'h01, seq++, 1, 16'h0000), CARD_MAC, 32'hC0A8_0A14);
    f = f[0:45];
    send_wire(f);
    expect_silence("a frame under 64 bytes");
    f = udp_frame(request(8'h01, seq++, 1, 16'h0000), CARD_MAC, 32'hC0A8_0A14);
    while (f.size() < 1515) f.push_back(0);
    send_wire(f);
    expect_silence("a frame over 1,518 bytes");
    f = udp_frame(request(8'h01, seq++, 1, 16'h0073), CARD_MAC, 32'hC0A8_0A14);
    while (f.size() < 1514) f.push_back(0);
    send_wire(f);
    receive_reply(reply, got, 32'hC0A8_0A14);
    check(got && reply.size() == 12 && get32(reply, 8) == 3,
          $sformatf("frame of 1,518 bytes accepted, three errors counted (%0d)", got ? get32(reply, 8) : -1));

    // replies go ahead of record packets, each within 50 us
    send_wire(udp_frame(request(8'h02, seq++, 1, 16'h000A, {CARD_IP}), CARD_MAC, 32'hC0A8_0A14));
    receive_reply(reply, got, 32'hC0A8_0A14);
    check(got && reply[5] == 0, "card IP restored");
    records_to_send = 3000;
    record_packets = 0;
    for (int i = 0; i < 20; i++) begin
      transact(request(8'h01, seq++, 64, 16'h0100), status, done, op, data);
      check(status == 0 && done == 64, "read while records flow");
      repeat ($urandom_range(2000)) @(posedge eth_clk);
    end
    check(record_packets > 0, $sformatf("%0d record packets between replies", record_packets));
    for (int i = 0; i < 400000 && records_to_send > 0; i++) @(posedge eth_clk);
    check(records_to_send == 0, "records drained");
    repeat (130000) @(posedge eth_clk);
    frames = {};

    // a burst of requests overruns the receive FIFO, and every frame is
    // either answered or counted as dropped
    begin
      int answered = 0;
      int sent_at = seq;
      for (int i = 0; i < 60; i++) send_wire(udp_frame(request(8'h01, seq++, 64, 16'h0100)));
      repeat (60000) @(posedge eth_clk);
      while (frames.size()) begin
        f = unwrap(frames.pop_front(), good);
        if (good && get16(f, 34) == 16'hDED0 && get16(f, 42) == 16'hDEDA) answered++;
      end
      read_register(16'h0074, value);
      check(value > 0 && answered + value == 60,
            $sformatf("burst of 60: %0d answered, %0d dropped", answered, value));
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "register bring-up failed");
    $finish;
  end

endmodule
