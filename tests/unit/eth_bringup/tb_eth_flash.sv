// ============================================================================
// tb_eth_flash.sv
// MDIO and flash updater bring-up test of eth_top
// ============================================================================

`timescale 1ps / 1ps

module tb_eth_flash;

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
  logic         flash_cs_n, flash_mosi, flash_miso, reconfig_n;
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

  // ==========================================================================
  // PHY management and flash
  // ==========================================================================
  pullup (phy_mdio);

  mdio_phy_model #(.PHY_ADDRESS(5'd1)) phy (
    .mdc  (phy_mdc),
    .mdio (phy_mdio)
  );

  spi_flash_model flash (
    .sclk (dut.flash_clock_pad.cclk),
    .cs_n (flash_cs_n),
    .mosi (flash_mosi),
    .miso (flash_miso)
  );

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
    .flash_miso         (flash_miso),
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
  localparam logic [31:0] KEY = 32'hF1A5_0000;

  task automatic command(input logic [31:0] address, input logic [31:0] length, input int op,
                         input int expect_status, input string what);
    int status, done;
    write_register(16'h0080, address);
    write_register(16'h0081, length);
    write_words(16'h0082, {KEY | op}, status, done);
    check(status == expect_status, $sformatf("%s: status %0d, expected %0d", what, status, expect_status));
  endtask

  task automatic wait_idle(input longint limit_us, output longint took_us);
    logic [31:0] value;
    longint start = 0;
    start = $time;
    took_us = -1;
    for (int i = 0; i < limit_us / 20; i++) begin
      read_register(16'h0083, value);
      if (!value[0]) begin
        took_us = ($time - start) / 1_000_000;
        return;
      end
      repeat (2500) @(posedge eth_clk);
    end
  endtask

  function automatic logic [31:0] zlib_crc(input byte unsigned data[$]);
    return crc32(data);
  endfunction

  initial begin
    words_t data;
    int status, done, op;
    logic [31:0] value;
    longint took;
    frame_t page_bytes;
    words_t page_words;
    longint reply_end, low_start, low_end;

    repeat (20) @(posedge eth_clk);
    eth_rst <= 0;
    repeat (200) @(posedge eth_clk);

    // MDIO write and read
    write_register(16'h0078, {4'b0000, 2'd1, 5'd1, 5'd4, 16'hA5C3});
    read_register(16'h0078, value);
    check(value[31] == 1, $sformatf("MDIO busy during the access (0x%08x)", value));
    write_words(16'h0078, {32'h0}, status, done);
    check(status == 4 && done == 0, "MDIO write while busy gives BUSY");
    repeat (4000) @(posedge eth_clk);
    read_register(16'h0078, value);
    check(value[31] == 0, "MDIO access finished within 32 us");
    check(phy.writes == 1 && phy.registers[4] == 16'hA5C3, "PHY register 4 written");
    write_register(16'h0078, {4'b0000, 2'd2, 5'd1, 5'd2, 16'h0000});
    repeat (4000) @(posedge eth_clk);
    read_register(16'h0078, value);
    check(value == {4'b0000, 2'd2, 5'd1, 5'd2, 16'h1002}, $sformatf("MDIO read of register 2: 0x%08x", value));
    write_register(16'h0078, {4'b0000, 2'd2, 5'd1, 5'd4, 16'h0000});
    repeat (4000) @(posedge eth_clk);
    read_register(16'h0078, value);
    check(value[15:0] == 16'hA5C3, "MDIO read back of register 4");

    // page buffer
    for (int i = 0; i < 64; i++) page_words.push_back($urandom);
    write_words(16'h0100, page_words, status, done);
    check(status == 0 && done == 64, "page written");
    read_words(16'h0100, 64, data, status);
    check(status == 0 && data == page_words, "page reads back");
    foreach (data[i]) if (data[i] != page_words[i]) $display("page word %0d: 0x%08x, expected 0x%08x", i, data[i], page_words[i]);
    foreach (page_words[i]) for (int b = 3; b >= 0; b--) page_bytes.push_back(page_words[i][8 * b +: 8]);

    // refused commands change nothing
    write_register(16'h0080, 32'h01_0000);
    write_words(16'h0082, {32'h1234_0001}, status, done);
    check(status == 5, "command without the key is refused");
    read_register(16'h0083, value);
    check(value[7:4] == 1 && value[0] == 0, "refusal shown in FLASH_STATUS");
    command(32'h40_0000, 0, 1, 5, "erase of the golden image");
    command(32'h7F_0000, 0, 1, 5, "erase of the golden image end");
    command(32'hFF_0000, 0, 1, 5, "erase of the jump sector block");
    command(32'h01_1000, 0, 1, 5, "erase not on a 64-KB boundary");
    command(32'h40_0000, 0, 2, 5, "program in the golden image");
    command(32'hFF_F000, 0, 2, 5, "program in the jump sector");
    command(32'h00_0080, 0, 2, 5, "program not on a page boundary");
    command(32'h00_0000, 0, 3, 5, "CRC of length 0");
    command(32'hFF_FF00, 32'h101, 3, 5, "CRC past the end of the flash");
    command(32'h00_0000, 0, 4, 5, "unknown command");
    check(flash.erases == 0 && flash.programs == 0, "refused commands reach no flash");

    // erase, program and CRC of one page
    command(32'h01_0000, 0, 1, 0, "erase of block 1");
    read_register(16'h0083, value);
    check(value[0] == 1, "busy during the erase");
    write_words(16'h0082, {KEY | 1}, status, done);
    check(status == 4, "command while busy gives BUSY");
    write_words(16'h0100, {32'h0}, status, done);
    check(status == 4, "page write while busy gives BUSY");
    write_words(16'h0088, {32'h0000_B007}, status, done);
    check(status == 4, "RECONFIG while busy gives BUSY");
    wait_idle(1000, took);
    check(took >= 40 && took < 200, $sformatf("erase took %0d us", took));
    read_register(16'h0100, value);
    check(value == page_words[0], "page unchanged by the refused write");
    check(flash.erases == 1, "one erase reached the flash");
    command(32'h01_0000, 0, 2, 0, "program of page 0x010000");
    wait_idle(1000, took);
    check(flash.programs == 1, "one program reached the flash");
    begin
      int mismatches = 0;
      for (int i = 0; i < 256; i++) if (flash.read_byte(32'h01_0000 + i) != page_bytes[i]) begin
        mismatches++;
        $display("flash byte %0d: 0x%02x, expected 0x%02x", i, flash.read_byte(32'h01_0000 + i), page_bytes[i]);
      end
      check(mismatches == 0, $sformatf("%0d programmed bytes differ", mismatches));
    end
    command(32'h01_0000, 256, 3, 0, "CRC of the page");
    wait_idle(1000, took);
    read_register(16'h0084, value);
    check(value == zlib_crc(page_bytes), $sformatf("CRC 0x%08x, expected 0x%08x", value, zlib_crc(page_bytes)));
    begin
      byte unsigned part[$];
      for (int i = 0; i < 37; i++) begin
        flash.memory[32'h40_0000 + i] = 8'(i * 7);
        part.push_back(8'(i * 7));
      end
      command(32'h40_0000, 37, 3, 0, "CRC inside the golden image");
      wait_idle(1000, took);
      read_register(16'h0084, value);
      check(value == zlib_crc(part), "CRC of golden image bytes");
    end
    read_register(16'h0083, value);
    check(value[31:16] == 4 && value[7:4] == 0, $sformatf("FLASH_STATUS 0x%08x after four commands", value));

    // time-out of a program that never finishes
    flash.stuck = 1;
    command(32'h02_0000, 0, 2, 0, "program into a stuck flash");
    wait_idle(20000, took);
    read_register(16'h0083, value);
    check(value[7:4] == 3 && took >= 10000 && took < 10200,
          $sformatf("program time-out after %0d us, result %0d", took, value[7:4]));
    check(flash.violations == 0, "no erase or program outside the field image");

    // reconfiguration after the reply has left
    write_words(16'h0088, {32'h0000_1234}, status, done);
    check(status == 5, "RECONFIG with another value is refused");
    check(reconfig_n == 1, "reconfig_n high");
    send_wire(udp_frame(request(8'h02, seq++, 1, 16'h0088, {32'h0000_B007})));
    fork
      begin
        wait (reconfig_n == 0);
        low_start = $time;
        wait (reconfig_n == 1);
        low_end = $time;
      end
      begin
        frame_t reply;
        bit got;
        receive_reply(reply, got);
        reply_end = $time;
        check(got && reply[5] == 0, "RECONFIG accepted");
      end
    join
    check(low_start > reply_end - 100_000, "reconfig_n falls after the reply");
    check(low_end - low_start >= 8_192_000 && low_end - low_start < 8_300_000,
          $sformatf("reconfig_n low for %0d ns", (low_end - low_start) / 1000));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "flash bring-up failed");
    $finish;
  end

endmodule
