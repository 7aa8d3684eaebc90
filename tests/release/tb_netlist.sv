// ============================================================================
// tb_netlist.sv
// Top-level smoke test on the synthesized netlist
// ============================================================================

`timescale 1ps / 1ps

module tb_netlist
  import dedop_pkg::*;
#(
  parameter int CHANNELS      = 4096,
  parameter int STABLE_CYCLES = 50
);

  // ==========================================================================
  // Run options
  // ==========================================================================
  string  stimulus_path;
  string  expected_path;
  longint drain_us;
  longint limit_us;
  int     block_limit;     // compare the first K blocks only, 0 for all
  real    link_ppm;
  real    rx_ppm;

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

  logic        lvds_clk;
  logic [4:0]  lvds_data;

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
  logic        flash_cs_n, flash_mosi, flash_wp_n, flash_hold_n, reconfig_n;
  logic [3:0]  led;

  dedop_top dut (
    .ref_clk_25   (ref_clk),
    .lvds_clk_p   (lvds_clk),
    .lvds_data_p  (lvds_data),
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
    .flash_miso   (1'b1),
    .flash_wp_n   (flash_wp_n),
    .flash_hold_n (flash_hold_n),
    .led          (led),
    .reconfig_n   (reconfig_n)
  );

  channelizer_link channelizer (
    .lvds_clk  (lvds_clk),
    .lvds_data (lvds_data)
  );


  // The buffer manager's state is gone from the flattened netlist, so the
  // read window stays closed. The SDRAM models still check every other rule.
  sdr_sdram #(.STOP_ON_ERROR(0), .NAME("sdram_a")) sdram_a (
    .clk         (sda_clk),
    .cke         (sda_cke),
    .cs_n        (sda_cs_n),
    .ras_n       (sda_ras_n),
    .cas_n       (sda_cas_n),
    .we_n        (sda_we_n),
    .ba          (sda_ba),
    .addr        (sda_a),
    .dqm         (sda_dqm),
    .dq          (sda_dq),
    .read_window (1'b0)
  );

  sdr_sdram #(.STOP_ON_ERROR(0), .NAME("sdram_b")) sdram_b (
    .clk         (sdb_clk),
    .cke         (sdb_cke),
    .cs_n        (sdb_cs_n),
    .ras_n       (sdb_ras_n),
    .cas_n       (sdb_cas_n),
    .we_n        (sdb_we_n),
    .ba          (sdb_ba),
    .addr        (sdb_a),
    .dqm         (sdb_dqm),
    .dq          (sdb_dq),
    .read_window (1'b0)
  );


  localparam logic [47:0] HOST_MAC = 48'h02_00_5E_00_00_20;

  logic       host_txc, host_tx_ctl, host_rxc, host_rx_ctl;
  logic [3:0] host_txd, host_rxd;

  rgmii_host #(.HOST_MAC(HOST_MAC)) host (
    .txc    (host_txc),
    .tx_ctl (host_tx_ctl),
    .txd    (host_txd),
    .rxc    (host_rxc),
    .rx_ctl (host_rx_ctl),
    .rxd    (host_rxd)
  );

  // Records leave only while the PHY reports its link up in band.
  phy_model phy (
    .reset_n     (phy_reset_n),
    .card_txc    (rgmii_txc),
    .card_tx_ctl (rgmii_tx_ctl),
    .card_txd    (rgmii_txd),
    .card_rxc    (rgmii_rxc),
    .card_rx_ctl (rgmii_rx_ctl),
    .card_rxd    (rgmii_rxd),
    .host_txc    (host_txc),
    .host_tx_ctl (host_tx_ctl),
    .host_txd    (host_txd),
    .host_rxc    (host_rxc),
    .host_rx_ctl (host_rx_ctl),
    .host_rxd    (host_rxd),
    .mdc         (phy_mdc),
    .mdio        (phy_mdio)
  );

  // ==========================================================================
  // Settings shadow
  // ==========================================================================
  settings_t shadow;

  initial
    shadow = '{threshold: THRESHOLD_RESET, drift_min: 8'(-MAX_DRIFT),
               drift_max: 8'(MAX_DRIFT), chan_lo: '0,
               chan_hi: CHAN_W'(CHANNELS - 1), generation: 8'h00};

  // ==========================================================================
  // Host directives of the stimulus
  // ==========================================================================
  int commits = 0;

  function automatic logic [15:0] field_address(input string field);
    case (field)
      "threshold": return 16'h0010;
      "drift_min": return 16'h0011;
      "drift_max": return 16'h0012;
      "chan_lo":   return 16'h0013;
      "chan_hi":   return 16'h0014;
      default:     return 16'hFFFF;
    endcase
  endfunction

  task automatic shadow_write(input string field, input longint value);
    case (field)
      "threshold": shadow.threshold = SUM_W'(value);
      "drift_min": shadow.drift_min = 8'(value);
      "drift_max": shadow.drift_max = 8'(value);
      "chan_lo":   shadow.chan_lo   = CHAN_W'(value);
      "chan_hi":   shadow.chan_hi   = CHAN_W'(value);
      default:     check(1'b0, $sformatf("stimulus names setting %s", field));
    endcase
  endtask

  task automatic run_directive(input string line);
    string  field;
    longint value;
    if (line[0] == "C") begin
      void'($sscanf(line, "C %s %d", field, value));
      shadow_write(field, value);
      if (field_address(field) == 16'hFFFF) return;
      host.write_register(field_address(field), 32'(value));
    end else begin
      commits++;
      shadow.generation = shadow.generation + 8'd1;
      host.commit();
    end
  endtask

  // ==========================================================================
  // RGMII bring-up and register checks
  // ==========================================================================
  task automatic rgmii_bring_up();
    logic [31:0] value;
    logic [31:0] words [$];
    logic [7:0]  op, status, done;

    host.resolve();
    check(host.arp_replies > 0, "ARP reply from the card");
    host.timeouts = 0;

    // records to the host's own MAC from here on
    words = {32'(HOST_MAC[47:32]), HOST_MAC[31:0]};
    host.write_registers(16'h000C, words, status);
    check(status == 8'd0, "record destination MAC written");

    // a write resent after a lost reply is answered, not executed again
    host.repeat_last(op, status, done, words);
    check(op == 8'hC2 && status == 8'd0 && done == 8'd2,
          $sformatf("repeated write answered with op c2 (op %02h status %0d done %0d)",
                    op, status, done));

    host.read_register(16'h0000, value);
    check(value == 32'h0DED_0001, $sformatf("ID register %08h", value));
    host.repeat_last(op, status, done, words);
    check(op == 8'h81 && status == 8'd0 && done == 8'd1 &&
          words.size() == 1 && words[0] == 32'h0DED_0001,
          $sformatf("repeated read executed again (op %02h)", op));

    host.read_register(16'h0001, value);
    check(value == 32'(CHANNELS), $sformatf("CHANNELS register %0d", value));
  endtask

  task automatic rgmii_final_checks();
    logic [31:0] value;
    host.read_register(16'h0019, value);
    check(value[7:0] == 8'(commits), $sformatf("SETTINGS_STATUS generation %0d after %0d commits",
                                                value[7:0], commits));
    host.read_register(16'h0020, value);
    check(value[SUM_W-1:0] == shadow.threshold,
          $sformatf("C_THRESHOLD %0d, %0d committed", value, shadow.threshold));
    host.read_register(16'h0076, value);
    check(value == 32'(host.records.size()),
          $sformatf("ETH_RECORDS_SENT %0d, %0d records received", value, host.records.size()));
    host.read_register(16'h0075, value);
    check(value == 32'(host.expected_packet_seq),
          $sformatf("ETH_PACKET_SEQ %0d, %0d packets received", value, host.expected_packet_seq));
    host.read_register(16'h0073, value);
    check(value == 32'd0, $sformatf("ETH_RX_ERRORS %0d", value));
  endtask

  // ==========================================================================
  // Expected records
  // ==========================================================================
  // Items are single records or alternative groups. Each alternative of a
  // group is a run of records with the generation it was made with.
  logic [127:0] expected_records [$];
  int item_alt   [$];     // -1 for a single record, else first alternative
  int item_first [$];
  int item_alts  [$];
  int alt_generation [$];
  int alt_first [$];
  int alt_count [$];
  int expected_terminals = 0;

  function automatic bit terminal(input logic [127:0] record);
    return record[127:120] == REC_GAP || record[127:120] == REC_BLOCK;
  endfunction

  task automatic load_expected(input string path, output bit good);
    int          handle;
    string       line;
    logic [127:0] record;
    int          generation;
    bit          in_group;
    int          group_terminals;

    good     = 1'b1;
    in_group = 1'b0;
    handle   = $fopen(path, "r");
    if (handle == 0) begin
      good = 1'b0;
      $display("FAIL cannot open %s", path);
      return;
    end
    while ($fgets(line, handle) != 0) begin
      if (!in_group && block_limit > 0 && expected_terminals >= block_limit) break;
      if (line.len() > 0 && line[line.len() - 1] == "\n") line = line.substr(0, line.len() - 2);
      if (line.len() == 0) continue;
      if ($sscanf(line, "alt %d", generation) == 1) begin
        if (!in_group) begin
          item_alt.push_back(alt_generation.size());
          item_first.push_back(-1);
          item_alts.push_back(0);
          group_terminals = 0;
        end
        in_group = 1'b1;
        alt_generation.push_back(generation);
        alt_first.push_back(expected_records.size());
        alt_count.push_back(0);
        item_alts[item_alts.size() - 1]++;
      end else if (line == "end") begin
        if (!in_group) good = 1'b0;
        in_group = 1'b0;
        expected_terminals += group_terminals;
      end else if (line.len() == 32 && $sscanf(line, "%h", record) == 1) begin
        expected_records.push_back(record);
        if (in_group) begin
          alt_count[alt_count.size() - 1]++;
          if (alt_count.size() - 1 == item_alt[item_alt.size() - 1] && terminal(record))
            group_terminals++;
        end else begin
          item_alt.push_back(-1);
          item_first.push_back(expected_records.size() - 1);
          item_alts.push_back(0);
          if (terminal(record)) expected_terminals++;
        end
      end else begin
        $display("FAIL unreadable line in %s: %s", path, line);
        good = 1'b0;
      end
    end
    $fclose(handle);
    if (in_group) good = 1'b0;
  endtask

  function automatic string describe(input logic [127:0] record);
    case (record[127:120])
      REC_HIT:   return $sformatf("hit block %0d c0 %0d D %0d power %0d mu %0d gen %0d",
                                  record[95:64], record[63:32], $signed(record[119:112]),
                                  record[111:96], record[31:16], record[15:8]);
      REC_GAP:   return $sformatf("gap block %0d count %0d cause %0d",
                                  record[95:64], record[63:32], record[119:112]);
      REC_BLOCK: return $sformatf("block record %0d hits %0d gen %0d",
                                  record[95:64], record[63:32], record[15:8]);
      default:   return "unknown type";
    endcase
  endfunction

  function automatic int count_terminals(input logic [127:0] records [$]);
    int count = 0;
    foreach (records[i]) if (terminal(records[i])) count++;
    return count;
  endfunction

  // Walks the expected items over the received records and reports the
  // first difference.
  task automatic compare(input logic [127:0] got [$], input string source, output bit good);
    int    position;
    int    chosen;
    string where;

    good     = 1'b1;
    position = 0;
    for (int item = 0; item < item_alt.size() && good; item++) begin
      int first, count;
      if (item_alt[item] < 0) begin
        first = item_first[item];
        count = 1;
      end else begin
        chosen = -1;
        if (position < got.size())
          for (int a = item_alt[item]; a < item_alt[item] + item_alts[item]; a++)
            if (alt_generation[a] == int'(got[position][15:8])) chosen = a;
        if (position >= got.size()) begin
          first = alt_first[item_alt[item]];
          count = 1;
        end else if (chosen < 0) begin
          $display("MISMATCH %s record %0d: generation %0d fits no alternative, got %032h (%s)",
                   source, position, got[position][15:8], got[position], describe(got[position]));
          good = 1'b0;
          break;
        end else begin
          first = alt_first[chosen];
          count = alt_count[chosen];
          $display("NOTE block of record %0d ran with generation %0d", position, alt_generation[chosen]);
        end
      end
      for (int k = 0; k < count && good; k++) begin
        if (position >= got.size()) begin
          $display("MISMATCH %s record %0d missing, expected %032h (%s)", source, position,
                   expected_records[first + k], describe(expected_records[first + k]));
          good = 1'b0;
        end else if (got[position] !== expected_records[first + k]) begin
          $display("MISMATCH %s record %0d", source, position);
          $display("  expected %032h (%s)", expected_records[first + k],
                   describe(expected_records[first + k]));
          $display("  got      %032h (%s)", got[position], describe(got[position]));
          good = 1'b0;
        end
        position++;
      end
    end
    if (good && position < got.size()) begin
      $display("MISMATCH %s record %0d extra, got %032h (%s)", source, position,
               got[position], describe(got[position]));
      good = 1'b0;
    end
    $display("%s: %0d records received, %0d compared", source, got.size(), position);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  bit directives_done = 1'b0;

  initial begin
    bit     expected_good;
    bit     records_good;
    bit     finished;
    realtime stream_end;

    if (!$value$plusargs("stimulus=%s", stimulus_path)) stimulus_path = "";
    if (!$value$plusargs("expected=%s", expected_path)) expected_path = "";
    if (!$value$plusargs("drain_us=%d", drain_us))      drain_us = 3000;
    if (!$value$plusargs("limit_us=%d", limit_us))      limit_us = 20000;
    if (!$value$plusargs("blocks=%d", block_limit))     block_limit = 0;
    if (!$value$plusargs("link_ppm=%f", link_ppm))      link_ppm = 0.0;
    if (!$value$plusargs("rx_ppm=%f", rx_ppm))          rx_ppm = 0.0;
    $display("MODE rgmii on the netlist: records and settings through the RGMII host");

    load_expected(expected_path, expected_good);
    check(expected_good, $sformatf("expected records read from %s (%0d records, %0d blocks)",
                                   expected_path, expected_records.size(), expected_terminals));
    if (!expected_good) begin
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
    end

    channelizer.ppm = link_ppm;
    host.ppm        = rx_ppm;

    fork
      channelizer.play_file(stimulus_path);
      begin
        rgmii_bring_up();
        forever begin
          while (channelizer.host_queue.size() == 0) #(10_000);
          run_directive(channelizer.host_queue.pop_front());
        end
      end
      begin
        #(limit_us * 1_000_000);
        check(1'b0, $sformatf("run limit of %0d us reached", limit_us));
        finish_run();
      end
    join_none

    // stimulus played out
    wait (!channelizer.file_done);
    wait (channelizer.file_done && channelizer.queue.size() == 0);
    stream_end = $realtime;
    $display("stimulus sent at %0.3f us, %0d words, %0d clock stops", stream_end / 1.0e6,
             channelizer.words_sent, channelizer.stops);

    // records drained
    finished = 1'b0;
    while (!finished && $realtime - stream_end < real'(drain_us) * 1.0e6) begin
      #(10_000_000);
      finished = count_terminals(host.records) >= expected_terminals
                 && channelizer.host_queue.size() == 0;
    end
    check(finished, $sformatf("every expected block reported within %0d us of the stimulus end",
                              drain_us));
    #(50_000_000);
    finish_run();
  end

  task automatic finish_run();
    bit good;

    compare(host.records, "rgmii", good);
    check(good, "records over RGMII equal the model's");
    rgmii_final_checks();
    check(host.errors == 0, $sformatf("RGMII host saw %0d frame errors", host.errors));
    check(host.timeouts == 0, $sformatf("%0d register requests after ARP resent after 60 us",
                                        host.timeouts));
    check(host.broadcast_packets == 0,
          $sformatf("%0d record packets broadcast after DEST_MAC was set", host.broadcast_packets));
    $display("RGMII host: %0d frames received, %0d sent, %0d packets, %0d requests, %0d resends, %0d stale replies",
             host.frames_received, host.frames_sent, host.packets, host.requests, host.resends,
             host.stale_replies);
    check(sdram_a.errors == 0 && sdram_b.errors == 0,
          $sformatf("SDRAM models saw %0d and %0d rule violations", sdram_a.errors, sdram_b.errors));
    check(channelizer.file_errors == 0, "stimulus read without errors");
    check(phy.management.errors == 0,
          $sformatf("PHY MDIO model saw %0d errors in %0d frames, %0d timing errors dropped with the PHY in reset",
                    phy.management.errors, phy.management.frames, phy.management.reset_drops));

    $display("sdram_a: %0d words written, %0d read, %0d activates, %0d refreshes",
             sdram_a.writes, sdram_a.reads, sdram_a.activates, sdram_a.refreshes);
    $display("sdram_b: %0d words written, %0d read, %0d activates, %0d refreshes",
             sdram_b.writes, sdram_b.reads, sdram_b.activates, sdram_b.refreshes);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  endtask

endmodule
