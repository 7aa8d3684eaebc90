// ============================================================================
// tb_mgmt.sv
// Flash update and MDIO through the register protocol
// ============================================================================

`timescale 1ps / 1ps

module tb_mgmt #(
  parameter int CHANNELS         = 4096,
  parameter int STABLE_CYCLES    = 50,
  parameter int PHY_RESET_CYCLES = 1250     // 10 us, the PHY's 10 ms shortened
);

  // ==========================================================================
  // Results
  // ==========================================================================
  int passed = 0;
  int failed = 0;

  task automatic check(input bit good, input string what);
    if (good) begin
      passed++;
      $display("PASS %s", what);
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // ==========================================================================
  // Board
  // ==========================================================================
  logic        ref_clk = 1'b0;
  always #20000 ref_clk = ~ref_clk;

  logic        sda_clk, sda_cke, sda_cs_n, sda_ras_n, sda_cas_n, sda_we_n;
  logic [1:0]  sda_ba;
  logic [12:0] sda_a;
  logic [3:0]  sda_dqm;
  wire  [31:0] sda_dq;
  logic        sdb_clk, sdb_cke, sdb_cs_n, sdb_ras_n, sdb_cas_n, sdb_we_n;
  logic [1:0]  sdb_ba;
  logic [12:0] sdb_a;
  logic [3:0]  sdb_dqm;
  wire  [31:0] sdb_dq;

  logic        rgmii_txc, rgmii_tx_ctl, rgmii_rxc, rgmii_rx_ctl;
  logic [3:0]  rgmii_txd, rgmii_rxd;
  logic        phy_mdc, phy_reset_n;
  wire         phy_mdio;
  logic        flash_cs_n, flash_mosi, flash_miso, flash_wp_n, flash_hold_n, reconfig_n;
  logic        flash_power = 1'b1;
  logic [3:0]  led;

  pullup (phy_mdio);

  dedop_top #(
    .CHANNELS         (CHANNELS),
    .STABLE_CYCLES    (STABLE_CYCLES),
    .PHY_RESET_CYCLES (PHY_RESET_CYCLES)
  ) dut (
    .ref_clk_25   (ref_clk),
    .lvds_clk_p   (1'b0),
    .lvds_data_p  (5'b00000),
    .sda_clk      (sda_clk),
    .sda_cke      (sda_cke),
    .sda_cs_n     (sda_cs_n),
    .sda_ras_n    (sda_ras_n),
    .sda_cas_n    (sda_cas_n),
    .sda_we_n     (sda_we_n),
    .sda_ba       (sda_ba),
    .sda_a        (sda_a),
    .sda_dqm      (sda_dqm),
    .sda_dq       (sda_dq),
    .sdb_clk      (sdb_clk),
    .sdb_cke      (sdb_cke),
    .sdb_cs_n     (sdb_cs_n),
    .sdb_ras_n    (sdb_ras_n),
    .sdb_cas_n    (sdb_cas_n),
    .sdb_we_n     (sdb_we_n),
    .sdb_ba       (sdb_ba),
    .sdb_a        (sdb_a),
    .sdb_dqm      (sdb_dqm),
    .sdb_dq       (sdb_dq),
    .rgmii_txc    (rgmii_txc),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .rgmii_txd    (rgmii_txd),
    .rgmii_rxc    (rgmii_rxc),
    .rgmii_rx_ctl (rgmii_rx_ctl),
    .rgmii_rxd    (rgmii_rxd),
    .phy_mdc      (phy_mdc),
    .phy_mdio     (phy_mdio),
    .phy_reset_n  (phy_reset_n),
    .flash_cs_n   (flash_cs_n),
    .flash_mosi   (flash_mosi),
    .flash_miso   (flash_miso),
    .flash_wp_n   (flash_wp_n),
    .flash_hold_n (flash_hold_n),
    .led          (led),
    .reconfig_n   (reconfig_n)
  );

  sdr_sdram #(.STOP_ON_ERROR(0), .NAME("sdram_a")) sdram_a (
    .clk (sda_clk), .cke (sda_cke), .cs_n (sda_cs_n), .ras_n (sda_ras_n), .cas_n (sda_cas_n),
    .we_n (sda_we_n), .ba (sda_ba), .addr (sda_a), .dqm (sda_dqm), .dq (sda_dq),
    .read_window (1'b0)
  );

  sdr_sdram #(.STOP_ON_ERROR(0), .NAME("sdram_b")) sdram_b (
    .clk (sdb_clk), .cke (sdb_cke), .cs_n (sdb_cs_n), .ras_n (sdb_ras_n), .cas_n (sdb_cas_n),
    .we_n (sdb_we_n), .ba (sdb_ba), .addr (sdb_a), .dqm (sdb_dqm), .dq (sdb_dq),
    .read_window (1'b0)
  );

  localparam logic [47:0] HOST_MAC = 48'h02_00_5E_00_00_20;

  rgmii_host #(.HOST_MAC(HOST_MAC)) host (
    .txc    (rgmii_txc),
    .tx_ctl (rgmii_tx_ctl),
    .txd    (rgmii_txd),
    .rxc    (rgmii_rxc),
    .rx_ctl (rgmii_rx_ctl),
    .rxd    (rgmii_rxd)
  );

  // The flash clock leaves through USRMCLK on CCLK, which has no port.
  spi_flash #(.ERASE_PS(100_000_000), .PROGRAM_PS(10_000_000)) flash (
    .power (flash_power),
    .cs_n  (flash_cs_n),
    .sck   (dut.ethernet.flash_clock_pad.cclk),
    .mosi  (flash_mosi),
    .miso  (flash_miso)
  );

  localparam logic [4:0] PHY_ADDRESS = 5'd1;

  mdio_phy #(.PHY_ADDRESS(PHY_ADDRESS)) phy (
    .reset_n (phy_reset_n),
    .mdc     (phy_mdc),
    .mdio    (phy_mdio)
  );

  // The card must release MDIO whenever the PHY drives it.
  int mdio_contention = 0;

  always @(posedge dut.eth_clk)
    if (phy.drive && dut.ethernet.mdio_enable === 1'b1) mdio_contention++;

  `include "register_access.svh"

  // ==========================================================================
  // Flash contents
  // ==========================================================================

  function automatic bit flash_filled(input int address, input int length, input logic [7:0] value);
    for (int i = 0; i < length; i++) if (flash.memory[address + i] != value) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bytes_t flash_bytes(input int address, input int length);
    bytes_t data;
    for (int i = 0; i < length; i++) data.push_back(flash.memory[address + i]);
    return data;
  endfunction

  // Bytes standing for the golden image, the jump command and the old field
  // image, so that any change to them is seen.
  function automatic logic [7:0] pattern(input int address);
    logic [31:0] value;
    value = 32'(address) * 32'h9E37_79B9;
    return value[31:24] ^ value[7:0];
  endfunction

  localparam int GOLDEN_SPAN = 8192;

  task automatic preload();
    for (int i = 0; i < 2 * 65536; i++) flash.memory[i] = pattern(i);
    for (int i = 0; i < GOLDEN_SPAN; i++) flash.memory[GOLDEN + i] = pattern(GOLDEN + i);
    for (int i = 0; i < 256; i++) flash.memory[32'h7F_FF00 + i] = pattern(32'h7F_FF00 + i);
    for (int i = 0; i < 256; i++) flash.memory[JUMP + i] = pattern(JUMP + i);
  endtask

  function automatic int protected_changes();
    int changes;
    changes = 0;
    for (int i = 0; i < GOLDEN_SPAN; i++) if (flash.memory[GOLDEN + i] != pattern(GOLDEN + i)) changes++;
    for (int i = 0; i < 256; i++) if (flash.memory[32'h7F_FF00 + i] != pattern(32'h7F_FF00 + i)) changes++;
    for (int i = 0; i < 256; i++) if (flash.memory[JUMP + i] != pattern(JUMP + i)) changes++;
    for (int i = 0; i < 256; i++) if (flash.memory[32'h80_0000 + i] != 8'hFF) changes++;
    return changes;
  endfunction

  // ==========================================================================
  // Cases
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Field image written over Ethernet
  // --------------------------------------------------------------------------
  task automatic case_update();
    localparam int LENGTH = 700;
    bytes_t      image;
    logic [7:0]  status;
    int          done;
    logic [31:0] value;
    words_t      data;
    int          completed;
    realtime     fall, rise;

    for (int i = 0; i < LENGTH; i++) image.push_back(8'($urandom));

    // erase
    flash_command(0, 0, ERASE, status, done);
    check(status == OK && done == 3, $sformatf("ERASE at 0 accepted (status %0d, done %0d)", status, done));
    read(FLASH_STATUS, 1, data);
    value = read_one_word(data);
    check(value[0] === 1'b1, $sformatf("FLASH_STATUS busy during the erase (%08h)", value));
    wait_idle(value);
    check(value[7:4] == 4'd0 && value[31:16] == 16'd1,
          $sformatf("FLASH_STATUS after the erase %08h, result 0 and one command", value));
    check(flash.erases == 1 && flash_filled(0, 65536, 8'hFF) && flash.memory[65536] == pattern(65536),
          "block 0 erased and block 1 kept");

    // program, the last page partly
    completed = 1;
    for (int address = 0; address < LENGTH; address += 256) begin
      bytes_t page;
      for (int i = 0; i < 256; i++) page.push_back(address + i < LENGTH ? image[address + i] : 8'hFF);
      program_page(address, page, value, status);
      completed++;
      check(status == OK && value[7:4] == 4'd0 && value[31:16] == 16'(completed),
            $sformatf("PROGRAM at %06h done (status %0d, FLASH_STATUS %08h)", address, status, value));
    end
    check(flash_bytes(0, LENGTH) == image, $sformatf("flash holds the %0d-byte image", LENGTH));
    check(flash.programs == 3, $sformatf("%0d page programs for three pages", flash.programs));

    // CRC of the image and of part of the golden image
    flash_command(0, LENGTH, CRC, status, done);
    wait_idle(value);
    read(FLASH_CRC, 1, data);
    check(status == OK && read_one_word(data) == crc32(image),
          $sformatf("FLASH_CRC %08h of the image, host CRC %08h", read_one_word(data), crc32(image)));
    flash_command(GOLDEN, 1024, CRC, status, done);
    wait_idle(value);
    read(FLASH_CRC, 1, data);
    check(status == OK && read_one_word(data) == crc32(flash_bytes(GOLDEN, 1024)),
          $sformatf("FLASH_CRC %08h over the first 1024 golden bytes", read_one_word(data)));
    read(FLASH_ADDRESS, 2, data);
    check(data.size() == 2 && data[0] == 32'(GOLDEN) && data[1] == 32'd1024,
          $sformatf("FLASH_ADDRESS and FLASH_LENGTH read back %p", data));

    // requests that meet a running command
    flash_command(32'h01_0000, 0, ERASE, status, done);
    check(status == OK, "ERASE at 0x010000 accepted");
    flash_command(0, LENGTH, CRC, status, done);
    check(status == BUSY && done == 0, $sformatf("CRC during the erase gives BUSY (status %0d, done %0d)",
                                                 status, done));
    write(FLASH_PAGE, {32'h1234_5678}, status, done);
    read(FLASH_PAGE, 1, data);
    check(status == BUSY && done == 0 && read_one_word(data) == {image[512], image[513], image[514], image[515]},
          $sformatf("FLASH_PAGE write during the erase gives BUSY and leaves the page (%08h)", read_one_word(data)));
    write(RECONFIG, {32'h0000_B007}, status, done);
    check(status == BUSY, $sformatf("RECONFIG during the erase gives BUSY (status %0d)", status));
    write(FLASH_LENGTH, {32'h0000_0001}, status, done);
    read(FLASH_LENGTH, 1, data);
    check(status == BUSY && read_one_word(data) == 32'd0,
          $sformatf("FLASH_LENGTH write during the erase gives BUSY and leaves it (status %0d, %0d)",
                    status, read_one_word(data)));
    wait_idle(value);
    check(reconfig_n === 1'b1 && flash.erases == 2 && flash.memory[65536] == 8'hFF,
          "block 1 erased, no reconfiguration");

    // reconfiguration
    write(RECONFIG, {32'h0000_B006}, status, done);
    check(status == REFUSED && done == 0, $sformatf("RECONFIG 0xB006 refused (status %0d)", status));
    #(20_000_000);
    check(reconfig_n === 1'b1, "reconfig_n high after the refused value");
    fork
      begin
        @(negedge reconfig_n);
        fall = $realtime;
        @(posedge reconfig_n);
        rise = $realtime;
      end
    join_none
    write(RECONFIG, {32'h0000_B007}, status, done);
    check(status == OK && done == 1, $sformatf("RECONFIG 0xB007 accepted (status %0d)", status));
    #(30_000_000);
    check(fall > 0 && fall >= reply_time - 100_000.0,
          $sformatf("reconfig_n falls %0.3f us after the reply arrived", (fall - reply_time) / 1.0e6));
    check(rise - fall > 8_184_000.0 && rise - fall < 8_200_000.0,
          $sformatf("reconfig_n low for %0.3f us", (rise - fall) / 1.0e6));
    check(protected_changes() == 0, "golden range, unused range and jump sector unchanged");
  endtask

  // --------------------------------------------------------------------------
  // Commands refused by the updater
  // --------------------------------------------------------------------------
  typedef struct {
    int          address;
    int          length;
    logic [31:0] command;
    string       what;
  } attempt_t;

  task automatic case_refuse();
    attempt_t    attempts [$];
    logic [7:0]  status;
    int          done;
    logic [31:0] value;
    words_t      data;
    int          selects;
    int          erase_targets [6] = '{32'h40_0000, 32'h41_0000, 32'h7F_0000, 32'h80_0000, 32'hFE_0000,
                                       32'hFF_0000};
    int          program_targets [7] = '{32'h40_0000, 32'h40_0100, 32'h7F_FF00, 32'h80_0000, 32'hFF_F000,
                                         32'hFF_FE00, 32'hFF_FF00};

    // golden range, unused range and jump sector
    foreach (erase_targets[i]) attempts.push_back('{erase_targets[i], 0, ERASE, "ERASE"});
    foreach (program_targets[i]) attempts.push_back('{program_targets[i], 0, PROGRAM, "PROGRAM"});

    // alignment, key, op and CRC range
    attempts.push_back('{32'h00_8000, 0, ERASE, "ERASE misaligned"});
    attempts.push_back('{32'h00_0080, 0, PROGRAM, "PROGRAM misaligned"});
    attempts.push_back('{32'h00_0000, 0, 32'hF1A4_0001, "ERASE with a wrong key"});
    attempts.push_back('{32'h00_0000, 0, 32'hF1A5_0000, "op 0"});
    attempts.push_back('{32'h00_0000, 0, 32'hF1A5_0005, "op 5"});
    attempts.push_back('{32'h00_0000, 0, CRC, "CRC of length 0"});
    attempts.push_back('{32'h00_0000, 32'h100_0001, CRC, "CRC of 2^24 + 1 bytes"});
    attempts.push_back('{32'hFF_FF00, 32'h200, CRC, "CRC past 0xFFFFFF"});

    selects = flash.selects;
    foreach (attempts[i]) begin
      flash_command(attempts[i].address, attempts[i].length, attempts[i].command, status, done);
      read(FLASH_STATUS, 1, data);
      value = read_one_word(data);
      check(status == REFUSED && done == 2 && value == 32'h0000_0010,
            $sformatf("%s at %06h refused (status %0d, done %0d, FLASH_STATUS %08h)", attempts[i].what,
                      attempts[i].address, status, done, value));
    end
    check(flash.selects == selects, $sformatf("no flash select for a refused command (%0d)",
                                              flash.selects - selects));

    // the top block and page of the field range are allowed
    flash_command(32'h3F_0000, 0, ERASE, status, done);
    wait_idle(value);
    check(status == OK && value == 32'h0001_0000, $sformatf("ERASE at 0x3F0000 done (%08h)", value));
    flash_command(32'h3F_FF00, 0, PROGRAM, status, done);
    wait_idle(value);
    check(status == OK && value == 32'h0002_0000, $sformatf("PROGRAM at 0x3FFF00 done (%08h)", value));
    flash_command(32'hFF_FF00, 32'h100, CRC, status, done);
    wait_idle(value);
    read(FLASH_CRC, 1, data);
    check(status == OK && read_one_word(data) == crc32(flash_bytes(JUMP, 256)),
          "CRC of the last 256 bytes allowed and right");

    check(protected_changes() == 0, "golden range, unused range and jump sector unchanged");
  endtask

  // --------------------------------------------------------------------------
  // The address of a running command
  // --------------------------------------------------------------------------
  // The second request is queued right behind the first, so FLASH_ADDRESS
  // is written while the program has been accepted and the last byte of its
  // address has not yet left on MOSI.
  task automatic case_address_race();
    logic [15:0] seq;
    logic [7:0]  status;
    int          done;
    words_t      words;
    logic [31:0] value;
    int          statuses [$];
    realtime     started;
    bytes_t      page;

    flash_command(0, 0, ERASE, status, done);
    wait_idle(value);
    for (int i = 0; i < 256; i++) page.push_back(8'(i * 7 + 3));
    for (int w = 0; w < 64; w++) words.push_back({page[4 * w], page[4 * w + 1], page[4 * w + 2], page[4 * w + 3]});
    write(FLASH_PAGE, words, status, done);

    seq = host.next_seq;
    host.next_seq += 2;
    host.requests += 2;
    host.send_frame(host.udp_frame(host.request_payload(seq, 8'h02, FLASH_ADDRESS,
                                                        {32'h00_0100, 32'h0, PROGRAM}, 3)));
    host.send_frame(host.udp_frame(host.request_payload(seq + 1, 8'h02, FLASH_ADDRESS,
                                                        {32'h00_0180}, 1)));
    @(posedge dut.ethernet.updater.start);
    started = $realtime;
    @(posedge dut.eth_clk iff dut.ethernet.registers.state == 3'd6 && dut.ethernet.updater.address_selected);
    $display("NOTE FLASH_ADDRESS write checked %0.3f us after the program started", ($realtime - started) / 1.0e6);
    #(20_000_000);
    while (host.reply_queue.size() != 0) begin
      statuses.push_back(host.reply_queue[0].status);
      void'(host.reply_queue.pop_front());
    end
    check(statuses.size() == 2 && statuses[0] == OK && statuses[1] == BUSY,
          $sformatf("PROGRAM accepted, FLASH_ADDRESS written behind it gives BUSY (statuses %p)", statuses));
    wait_idle(value);
    check(flash.programs == 1 && flash_bytes(32'h100, 256) == page,
          $sformatf("the page landed at 0x000100 (byte 0x100 is %02h, %02h expected)", flash.memory[32'h100],
                    page[0]));
    check(protected_changes() == 0, "golden range, unused range and jump sector unchanged");
  endtask

  // --------------------------------------------------------------------------
  // PHY registers through MDIO
  // --------------------------------------------------------------------------
  task automatic case_mdio();
    logic [31:0] result;
    logic [7:0]  status;
    int          done;
    words_t      data;
    logic [15:0] seq;
    int          statuses [$];

    mdio_access(2'd2, PHY_ADDRESS, 5'd0, 16'h0, result, status);
    check(status == OK && result == mdio_word(2'd2, PHY_ADDRESS, 5'd0, 16'h1140),
          $sformatf("control register reads %08h", result));
    mdio_access(2'd2, PHY_ADDRESS, 5'd1, 16'h0, result, status);
    check(result[15:0] == 16'h796D, $sformatf("status register reads %04h", result[15:0]));
    mdio_access(2'd2, PHY_ADDRESS, 5'd4, 16'h0, result, status);
    check(result[15:0] == 16'h01E1, $sformatf("advertisement reads %04h", result[15:0]));

    mdio_access(2'd1, PHY_ADDRESS, 5'd4, 16'h0DE1, result, status);
    check(status == OK && phy.writes == 1 && phy.last_data == 16'h0DE1,
          $sformatf("advertisement written (%0d writes, %04h)", phy.writes, phy.last_data));
    mdio_access(2'd2, PHY_ADDRESS, 5'd4, 16'h0, result, status);
    check(result[15:0] == 16'h0DE1, $sformatf("advertisement reads back %04h", result[15:0]));
    mdio_access(2'd1, PHY_ADDRESS, 5'd9, 16'h0200, result, status);
    mdio_access(2'd2, PHY_ADDRESS, 5'd9, 16'h0, result, status);
    check(result[15:0] == 16'h0200, $sformatf("1000BASE-T control reads back %04h", result[15:0]));
    mdio_access(2'd1, PHY_ADDRESS, 5'd1, 16'h0000, result, status);
    mdio_access(2'd2, PHY_ADDRESS, 5'd1, 16'h0, result, status);
    check(result[15:0] == 16'h796D, $sformatf("read-only status register unchanged (%04h)", result[15:0]));

    // no PHY at address 2, so the pull-up is read
    mdio_access(2'd2, 5'd2, 5'd0, 16'h0, result, status);
    check(result[15:0] == 16'hFFFF && phy.foreign == 1,
          $sformatf("read at PHY address 2 gives %04h", result[15:0]));

    // soft reset through the control register
    mdio_access(2'd1, PHY_ADDRESS, 5'd0, 16'h9140, result, status);
    mdio_access(2'd2, PHY_ADDRESS, 5'd4, 16'h0, result, status);
    check(result[15:0] == 16'h01E1, $sformatf("advertisement back to %04h after a soft reset", result[15:0]));

    // a second access while one runs
    seq = host.next_seq;
    host.next_seq += 3;
    host.requests += 3;
    host.send_frame(host.udp_frame(host.request_payload(seq, 8'h02, MDIO,
                                                        {mdio_word(2'd2, PHY_ADDRESS, 5'd9, 16'h0)}, 1)));
    host.send_frame(host.udp_frame(host.request_payload(seq + 1, 8'h01, MDIO, none, 1)));
    host.send_frame(host.udp_frame(host.request_payload(seq + 2, 8'h02, MDIO,
                                                        {mdio_word(2'd2, PHY_ADDRESS, 5'd0, 16'h0)}, 1)));
    #(10_000_000);
    while (host.reply_queue.size() != 0) begin
      statuses.push_back(host.reply_queue[0].status);
      if (host.reply_queue[0].seq == seq + 1) result = host.reply_queue[0].data[0];
      void'(host.reply_queue.pop_front());
    end
    check(statuses.size() == 3 && statuses[0] == OK && statuses[2] == BUSY && result[31] == 1'b1,
          $sformatf("busy bit %b during an access, a write then gives BUSY (statuses %p)", result[31],
                    statuses));
    do begin
      read(MDIO, 1, data);
      result = read_one_word(data);
    end while (result[31] !== 1'b0);
    check(result[15:0] == 16'h0300 && result[20:16] == 5'd9,
          $sformatf("the first access completes alone (%08h)", result));

    check(phy.shortest_period >= 400_000 && phy.shortest_half >= 160_000,
          $sformatf("MDC period at least %0d ns, half period at least %0d ns", phy.shortest_period / 1000,
                    phy.shortest_half / 1000));
    check(phy.errors == 0, $sformatf("PHY model saw %0d frame errors", phy.errors));
    check(mdio_contention == 0, $sformatf("%0d eth_clk cycles with both sides driving MDIO", mdio_contention));
  endtask

  // --------------------------------------------------------------------------
  // Accesses after an eth-domain reset
  // --------------------------------------------------------------------------
  // The reset is requested while an erase runs in the flash. The first
  // request leaves in the first RXC cycle after the receive front end is
  // released.
  task automatic case_eth_reset();
    logic [7:0]  status;
    int          done;
    words_t      data;
    logic [31:0] value;
    logic [31:0] result;
    logic [15:0] seq;
    realtime     released, started;
    bit          page_clear;

    mdio_access(2'd1, PHY_ADDRESS, 5'd4, 16'h0DE1, result, status);
    write(FLASH_PAGE, {32'hA5A5_A5A5, 32'h5A5A_5A5A}, status, done);
    flash_command(32'h01_0000, 0, ERASE, status, done);
    check(status == OK, "ERASE at 0x010000 accepted");
    #(3_000_000);

    seq = host.next_seq;
    host.next_seq++;
    host.requests++;
    host.send_frame(host.udp_frame(host.request_payload(seq, 8'h02, RESET_REQUEST, {32'h8}, 1)));
    @(posedge dut.ethernet.receive.rx_rst);
    @(negedge dut.ethernet.receive.rx_rst);
    released = $realtime;
    while (host.reply_queue.size() != 0) void'(host.reply_queue.pop_front());
    fork
      begin
        wait (host.tx_busy);
        started = $realtime;
      end
    join_none
    request(8'h01, FLASH_STATUS, none, 2, status, done, data);
    check(status == OK && data.size() == 2 && data[0] == 32'h0 && data[1] == 32'h0,
          $sformatf("FLASH_STATUS and FLASH_CRC read by a request starting %0.1f ns after the eth reset (status %0d, %p)",
                    (started - released) / 1.0e3, status, data));
    check(started - released <= 9000.0, "request offered within one RXC cycle of the release");

    read(FLASH_PAGE, 64, data);
    page_clear = 1'b1;
    foreach (data[i]) if (data[i] !== 32'h0) page_clear = 1'b0;
    check(page_clear, $sformatf("FLASH_PAGE reads zero after the reset (word 0 %08h)", read_one_word(data)));

    mdio_access(2'd2, PHY_ADDRESS, 5'd4, 16'h0, result, status);
    check(result[15:0] == 16'h01E1, $sformatf("PHY back to its reset values (advertisement %04h)", result[15:0]));

    // The erase still runs in the flash when this program is sent.
    check(flash.busy(), "the erase is still running in the flash");
    flash_command(0, 0, PROGRAM, status, done);
    wait_idle(value);
    check(status == OK && value[7:4] == 4'd0, $sformatf("PROGRAM at 0 done (FLASH_STATUS %08h)", value));
    check(flash_filled(0, 256, 8'h00) && flash.errors == 0,
          $sformatf("page 0 programmed with the cleared page (byte 0 %02h, %0d flash errors: %s)",
                    flash.memory[0], flash.errors, flash.last_error));
    check(flash.erases == 1 && flash.memory[32'h01_0000] == 8'hFF, "the erase cut off by the reset completed");
    check(protected_changes() == 0, "golden range, unused range and jump sector unchanged");
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    string   name;
    realtime limit;

    if (!$value$plusargs("case=%s", name)) name = "";
    #(1_000);
    preload();

    fork
      begin
        limit = 10.0e9;
        #(limit);
        check(1'b0, $sformatf("run limit of %0.0f us reached", limit / 1.0e6));
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
      end
    join_none

    wait (dut.eth_rst === 1'b1);
    wait (dut.eth_rst === 1'b0);
    host.resolve();
    check(host.arp_replies > 0, "ARP reply from the card");

    case (name)
      "update":       case_update();
      "refuse":       case_refuse();
      "address_race": case_address_race();
      "mdio":         case_mdio();
      "eth_reset":    case_eth_reset();
      default:        check(1'b0, $sformatf("unknown case '%s'", name));
    endcase

    check(host.errors == 0, $sformatf("RGMII host saw %0d frame errors", host.errors));
    check(flash.errors == 0, $sformatf("flash model saw %0d errors (%s)", flash.errors, flash.last_error));
    check(sdram_a.errors == 0 && sdram_b.errors == 0, "no SDRAM model rule violation");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
