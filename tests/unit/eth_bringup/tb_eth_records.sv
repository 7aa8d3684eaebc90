// ============================================================================
// tb_eth_records.sv
// Record packet bring-up test of eth_top
// ============================================================================

`timescale 1ps / 1ps

module tb_eth_records;

  import dedop_pkg::*;

  localparam int CHANNELS = 4096;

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
  logic [3:0]   rgmii_rxd = 4'b1101;   // in-band status: link up, 1000 Mb/s, full duplex
  logic         phy_mdc, phy_reset_n;
  wire          phy_mdio;
  logic         flash_cs_n, flash_mosi, reconfig_n;
  logic         rec_valid = 0, rec_ready;
  logic [127:0] rec_data = '0;
  logic         settings_valid;
  settings_t    settings;
  logic [3:0]   host_reset_toggle;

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
    .settings_ready     (1'b1),
    .settings           (settings),
    .sdram_in_reset     (1'b0),
    .host_reset_toggle  (host_reset_toggle),
    .reset_state        (4'b0000),
    .clock_status       (5'b11111),
    .link_status_valid  (1'b0),
    .link_status        ('0),
    .sdram_status_valid (1'b0),
    .sdram_status       ('0),
    .core_status_valid  (1'b0),
    .core_status        ('0)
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

  function automatic logic [31:0] crc32(input byte unsigned data[$]);
    logic [31:0] value = 32'hFFFF_FFFF;
    foreach (data[i])
      for (int b = 0; b < 8; b++)
        value = (value[0] ^ data[i][b]) ? (value >> 1) ^ 32'hEDB8_8320 : value >> 1;
    return ~value;
  endfunction

  // ==========================================================================
  // Transmit monitor
  // ==========================================================================
  typedef byte unsigned frame_t[$];

  frame_t  frames[$];
  longint  frame_end_time[$];
  longint  frame_start_time[$];
  frame_t  current;
  logic    ctl_rise;
  logic [3:0] low_nibble;
  int      idle_nibbles = 100;
  int      short_gaps = 0;

  always @(posedge rgmii_txc) begin
    ctl_rise   = rgmii_tx_ctl;
    low_nibble = rgmii_txd;
  end

  always @(negedge rgmii_txc) begin
    if (ctl_rise) begin
      if (current.size() == 0) begin
        frame_start_time.push_back($time);
        if (idle_nibbles < 12) short_gaps++;
      end
      current.push_back({rgmii_txd, low_nibble});
    end else if (current.size() != 0) begin
      frames.push_back(current);
      frame_end_time.push_back($time);
      current = {};
      idle_nibbles = 1;
    end else begin
      idle_nibbles++;
    end
  end

  // Strip and check preamble, SFD, length and FCS; the frame without FCS
  // is returned.
  function automatic frame_t unwrap(input frame_t wire_bytes, output bit good);
    frame_t body;
    good = wire_bytes.size() >= 8 + 64;
    for (int i = 0; i < 7 && good; i++) good = wire_bytes[i] == 8'h55;
    if (good) good = wire_bytes[7] == 8'hD5;
    if (!good) return body;
    for (int i = 8; i < wire_bytes.size() - 4; i++) body.push_back(wire_bytes[i]);
    good = crc32(body) == {wire_bytes[wire_bytes.size() - 1], wire_bytes[wire_bytes.size() - 2],
                           wire_bytes[wire_bytes.size() - 3], wire_bytes[wire_bytes.size() - 4]};
    return body;
  endfunction

  function automatic int get16(input frame_t f, input int at);
    return {f[at], f[at + 1]};
  endfunction

  function automatic logic [31:0] get32(input frame_t f, input int at);
    return {f[at], f[at + 1], f[at + 2], f[at + 3]};
  endfunction

  function automatic bit ip_checksum_good(input frame_t f);
    logic [19:0] sum = 0;
    for (int i = 14; i < 34; i += 2) sum += get16(f, i);
    sum = sum[15:0] + sum[19:16];
    sum = sum[15:0] + sum[19:16];
    return sum[15:0] == 16'hFFFF;
  endfunction

  // ==========================================================================
  // Record source
  // ==========================================================================
  record_t sent_records[$];
  record_t pending_records[$];
  int      ready_low_cycles = 0;
  int      source_percent = 100;

  always @(posedge eth_clk) begin
    if (rec_valid && rec_ready) begin
      sent_records.push_back(rec_data);
      rec_valid <= 1'b0;
    end
    if (rec_valid && !rec_ready) ready_low_cycles++;
    if ((!rec_valid || rec_ready) && pending_records.size() != 0 && $urandom_range(99) < source_percent) begin
      rec_valid <= 1'b1;
      rec_data  <= pending_records.pop_front();
    end
  end

  function automatic record_t make_record(input logic [7:0] kind, input int number);
    record_t value;
    value = {$urandom, $urandom, $urandom, $urandom};
    value[127:120] = kind;
    value[95:64]   = number;
    return value;
  endfunction

  // ==========================================================================
  // Packet checks
  // ==========================================================================
  int      expected_seq = 0;
  record_t received_records[$];

  task automatic check_packet(input frame_t wire_bytes, input int expected_count);
    bit     good;
    frame_t f;
    int     count;
    f = unwrap(wire_bytes, good);
    check(good, $sformatf("packet %0d preamble, length or FCS", expected_seq));
    if (!good) return;
    count = f[45];
    check({f[0], f[1], f[2], f[3], f[4], f[5]} == 48'hFFFF_FFFF_FFFF, "packet destination MAC");
    check({f[6], f[7], f[8], f[9], f[10], f[11]} == 48'h02DE_D000_0001, "packet source MAC");
    check(get16(f, 12) == 16'h0800, "packet EtherType");
    check(f[14] == 8'h45 && get16(f, 18) == 0 && get16(f, 20) == 16'h4000 &&
          f[22] == 64 && f[23] == 17, "packet IPv4 fixed fields");
    check(ip_checksum_good(f), "packet IPv4 header checksum");
    check(get16(f, 16) == f.size() - 14, "packet IPv4 total length");
    check(get32(f, 26) == 32'hC0A8_0A0A && get32(f, 30) == 32'hC0A8_0A01, "packet IPv4 addresses");
    check(get16(f, 34) == 16'hDED1 && get16(f, 36) == 16'hDED1, "packet UDP ports");
    check(get16(f, 38) == f.size() - 34 && get16(f, 40) == 0, "packet UDP length and checksum");
    check(get16(f, 42) == 16'hDEDB && f[44] == 8'h01, "packet magic and version");
    check(get32(f, 46) == expected_seq, $sformatf("packet seq %0d, expected %0d", get32(f, 46), expected_seq));
    check(f.size() == 50 + 16 * count, $sformatf("packet length %0d against count %0d", f.size(), count));
    if (expected_count > 0)
      check(count == expected_count, $sformatf("packet count %0d, expected %0d", count, expected_count));
    for (int r = 0; r < count && 50 + 16 * r + 15 < f.size(); r++) begin
      record_t value;
      for (int b = 0; b < 16; b++) value[127 - 8 * b -: 8] = f[50 + 16 * r + b];
      received_records.push_back(value);
    end
    expected_seq++;
  endtask

  task automatic wait_frames(input int count, input int limit_cycles);
    for (int i = 0; i < limit_cycles && frames.size() < count; i++) @(posedge eth_clk);
  endtask

  task automatic compare_records(input string what);
    int mismatches = 0;
    check(received_records.size() == sent_records.size(),
          $sformatf("%s: %0d records received, %0d sent", what, received_records.size(), sent_records.size()));
    foreach (received_records[i])
      if (i < sent_records.size() && received_records[i] != sent_records[i]) mismatches++;
    check(mismatches == 0, $sformatf("%s: %0d records differ", what, mismatches));
    received_records = {};
    sent_records = {};
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    byte unsigned vector[$];
    string  digits = "123456789";
    longint accepted_time;

    foreach (digits[i]) vector.push_back(digits[i]);
    check(crc32(vector) == 32'hCBF4_3926, "testbench CRC-32 against the check value");

    repeat (20) @(posedge eth_clk);
    eth_rst <= 0;
    repeat (20) @(posedge eth_clk);
    check(phy_reset_n === 1'b1, "PHY reset released");
    check(reconfig_n === 1'b1 && flash_cs_n === 1'b1, "flash idle");

    // lone gap record, one hit 40 us later and a burst behind it
    pending_records.push_back(make_record(REC_GAP, 0));
    wait_frames(1, 5000);
    check(frames.size() == 1, "lone gap record sent within 40 us");
    while (frames.size()) check_packet(frames.pop_front(), 1);
    compare_records("lone gap record");
    repeat (5000) @(posedge eth_clk);
    for (int i = 0; i < 151; i++) pending_records.push_back(make_record(REC_HIT, i + 1));
    pending_records.push_back(make_record(REC_BLOCK, 152));
    wait_frames(3, 8000);
    check(frames.size() == 3, $sformatf("%0d frames for 151 hits and a block record, 3 expected", frames.size()));
    if (frames.size() == 3) begin
      check_packet(frames.pop_front(), 64);
      check_packet(frames.pop_front(), 64);
      check_packet(frames.pop_front(), 24);
    end
    compare_records("hit after a lone gap record, then a burst");

    // full packet of 64 hits
    for (int i = 0; i < 64; i++) pending_records.push_back(make_record(REC_HIT, i));
    wait_frames(1, 4000);
    check(frames.size() == 1, "one frame for 64 records");
    while (frames.size()) check_packet(frames.pop_front(), 64);
    compare_records("64 hits");

    // a block record closes its packet
    for (int i = 0; i < 3; i++) pending_records.push_back(make_record(REC_HIT, i));
    pending_records.push_back(make_record(REC_BLOCK, 3));
    wait_frames(1, 2000);
    check(frames.size() == 1, "one frame for 3 hits and a block record");
    while (frames.size()) check_packet(frames.pop_front(), 4);
    compare_records("block flush");

    // a gap record closes its packet, the rest leaves after 1 ms
    for (int i = 0; i < 2; i++) pending_records.push_back(make_record(REC_HIT, i));
    pending_records.push_back(make_record(REC_GAP, 2));
    for (int i = 0; i < 5; i++) pending_records.push_back(make_record(REC_HIT, i + 3));
    wait_frames(1, 2000);
    check(frames.size() == 1, "one frame up to the gap record");
    while (frames.size()) check_packet(frames.pop_front(), 3);
    wait (sent_records.size() == 8);
    accepted_time = $time;
    repeat (100) @(posedge eth_clk);
    check(frames.size() == 0, "no frame before the time-out");
    wait_frames(1, 130000);
    check(frames.size() == 1, "time-out frame sent");
    if (frames.size()) begin
      longint waited;
      waited = frame_start_time[frame_start_time.size() - 1] - accepted_time;
      check(waited > 999_000_000 && waited < 1_001_000_000,
            $sformatf("time-out %0d ps after the first record", waited));
      check_packet(frames.pop_front(), 5);
    end
    compare_records("gap flush and time-out");

    // long burst at full rate, with back-pressure
    ready_low_cycles = 0;
    for (int i = 0; i < 2000; i++)
      pending_records.push_back(make_record($urandom_range(99) < 2 ? REC_BLOCK : REC_HIT, i));
    for (int i = 0; i < 400000 && (pending_records.size() || rec_valid); i++) begin
      @(posedge eth_clk);
      while (frames.size()) check_packet(frames.pop_front(), 0);
    end
    repeat (130000) @(posedge eth_clk);
    while (frames.size()) check_packet(frames.pop_front(), 0);
    check(ready_low_cycles > 0, $sformatf("back-pressure seen, rec_ready low for %0d cycles", ready_low_cycles));
    compare_records("2,000-record burst");
    check(short_gaps == 0, $sformatf("%0d inter-frame gaps under 12 bytes", short_gaps));

    // records with random source gaps
    source_percent = 30;
    for (int i = 0; i < 500; i++)
      pending_records.push_back(make_record($urandom_range(99) < 5 ? REC_GAP : REC_HIT, i));
    for (int i = 0; i < 400000 && (pending_records.size() || rec_valid); i++) @(posedge eth_clk);
    repeat (130000) @(posedge eth_clk);
    while (frames.size()) check_packet(frames.pop_front(), 0);
    compare_records("500 records with source gaps");
    check(dut.packet_seq == expected_seq, "sequence counter against packets seen");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "record bring-up failed");
    $finish;
  end

endmodule
