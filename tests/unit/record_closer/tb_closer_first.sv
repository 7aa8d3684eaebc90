// ============================================================================
// tb_closer_first.sv
// Record closer with the first block notice
// ============================================================================

`timescale 1ps / 1ps

module tb_closer_first;

  import dedop_pkg::*;

  localparam int PERIOD = 8000;
  localparam int SETTLE = 20;    // pass to report of a closing record, cycles

  localparam logic [7:0] CAUSE_RESET = 8'd6;
  localparam logic [7:0] CAUSE_LINK  = 8'd7;

  string scenario;

  logic        clk = 0;
  logic        rst = 0;
  logic        in_valid = 0, in_ready;
  record_t     in_data = '0;
  logic        out_valid;
  logic        out_ready = 1'b1;
  record_t     out_data;
  logic        closing_sent = 0, closing_lost = 0;
  logic        records_lost = 0;
  logic        loss_request;
  logic        first_valid = 0;
  logic [31:0] first_block = '0;
  logic        record_taken, record_dropped, gap_issued;

  always #(PERIOD / 2) clk = ~clk;

  record_closer dut (
    .clk, .rst,
    .in_valid, .in_ready, .in_data,
    .out_valid, .out_ready, .out_data,
    .closing_sent, .closing_lost,
    .records_lost, .loss_request,
    .first_valid, .first_block,
    .record_taken, .record_dropped, .gap_issued
  );

  // ==========================================================================
  // Checks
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

  function automatic string show(input record_t record);
    case (record[127:120])
      REC_HIT:   return $sformatf("hit %0d", record[95:64]);
      REC_BLOCK: return $sformatf("block %0d", record[95:64]);
      REC_GAP:   return $sformatf("gap cause %0d blocks %0d+%0d", record[119:112], record[95:64],
                                  record[63:32]);
      default:   return $sformatf("type %02h", record[127:120]);
    endcase
  endfunction

  function automatic record_t hit(input int block);
    return hit_record(8'sd3, 16'd500, 32'(block), 32'd100, 16'd1000, 8'd0);
  endfunction

  function automatic record_t block_done(input int block);
    return block_record(32'(block), 32'd1, 8'd0);
  endfunction

  // ==========================================================================
  // Host side
  // ==========================================================================
  // Every record passed on reaches the host, and each closing record is
  // reported sent SETTLE cycles later, in order.
  record_t host [$];
  longint  report_at [$];
  longint  cycle = 0;

  always @(posedge clk) begin
    cycle++;
    closing_sent <= 1'b0;
    if (rst) begin
      report_at.delete();
    end else begin
      if (out_valid && out_ready) begin
        host.push_back(out_data);
        if (out_data[127:120] != REC_HIT) report_at.push_back(cycle + SETTLE);
      end
      if (report_at.size() != 0 && report_at[0] <= cycle) begin
        closing_sent <= 1'b1;
        void'(report_at.pop_front());
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic put(input record_t record);
    @(negedge clk);
    in_valid = 1'b1;
    in_data  = record;
    do @(posedge clk); while (in_ready !== 1'b1);
    @(negedge clk);
    in_valid = 1'b0;
  endtask

  // One eth_clk pulse, as the crossing from the sdram domain delivers it.
  // The number stays on first_block afterwards.
  task automatic notice(input int block);
    @(negedge clk);
    first_block = 32'(block);
    first_valid = 1'b1;
    @(negedge clk);
    first_valid = 1'b0;
  endtask

  task automatic eth_reset();
    @(posedge clk);
    #1 rst = 1'b1;
    repeat (3) @(posedge clk);
    #1 rst = 1'b0;
  endtask

  task automatic settle();
    int guard = 0;
    do begin
      @(negedge clk);
      guard++;
    end while ((report_at.size() != 0 || out_valid === 1'b1 || in_valid) && guard < 10000);
    cycles(4);
  endtask

  task automatic deliver(input int block);
    put(hit(block));
    put(block_done(block));
    settle();
  endtask

  task automatic expect_host(input record_t expected [$], input string what);
    bit same;
    same = host.size() == expected.size();
    foreach (expected[i]) if (same && host[i] !== expected[i]) same = 1'b0;
    check(same, $sformatf("%s: host received %0d records, %0d expected", what, host.size(),
                          expected.size()));
    if (!same) begin
      foreach (expected[i]) $display("  expected %0d %s", i, show(expected[i]));
      foreach (host[i])     $display("  received %0d %s", i, show(host[i]));
    end
  endtask

  // ==========================================================================
  // Scenarios
  // ==========================================================================
  // The first record names the block of the notice, so nothing is skipped.
  task automatic notice_same();
    notice(5);
    cycles(5);
    deliver(5);
    deliver(6);
    expect_host('{hit(5), block_done(5), hit(6), block_done(6)},
                "notice of block 5, then block 5");
  endtask

  // The first record names a later block. Blocks 5 and 6 were lost before
  // any record left the core.
  task automatic notice_skip();
    notice(5);
    cycles(5);
    deliver(7);
    expect_host('{gap_record(CAUSE_RESET, 32'd5, 32'd2), hit(7), block_done(7)},
                "notice of block 5, then block 7");
  endtask

  // A first record below the notice is a sequence restart.
  task automatic notice_restart();
    notice(5);
    cycles(5);
    deliver(3);
    deliver(4);
    expect_host('{hit(3), block_done(3), hit(4), block_done(4)},
                "notice of block 5, then blocks 3 and 4");
  endtask

  // Block 0 as the first block, so the last block closed wraps to all ones.
  task automatic notice_zero();
    notice(0);
    cycles(5);
    deliver(2);
    expect_host('{gap_record(CAUSE_RESET, 32'd0, 32'd2), hit(2), block_done(2)},
                "notice of block 0, then block 2");
  endtask

  // A notice after a block number is known changes nothing.
  task automatic notice_late();
    deliver(5);
    notice(2);
    cycles(5);
    deliver(6);
    expect_host('{hit(5), block_done(5), hit(6), block_done(6)},
                "block 5, notice of block 2, then block 6");
  endtask

  // The numbers set by the notice are kept through an eth reset.
  task automatic notice_reset();
    notice(5);
    cycles(5);
    eth_reset();
    cycles(5);
    deliver(6);
    expect_host('{gap_record(CAUSE_RESET, 32'd5, 32'd1), hit(6), block_done(6)},
                "notice of block 5, eth reset, then block 6");
  endtask

  // Records lost from the first one on. The loss gap starts at the block of
  // the notice, not at the first record dropped.
  task automatic notice_lost();
    notice(5);
    cycles(5);
    records_lost = 1'b1;
    put(hit(7));
    put(block_done(7));
    cycles(10);
    records_lost = 1'b0;
    cycles(5);
    deliver(8);
    expect_host('{gap_record(CAUSE_LINK, 32'd5, 32'd3), hit(8), block_done(8)},
                "notice of block 5, block 7 dropped while records are lost, then block 8");
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "notice_same";
    cycles(5);
    case (scenario)
      "notice_same":    notice_same();
      "notice_skip":    notice_skip();
      "notice_restart": notice_restart();
      "notice_zero":    notice_zero();
      "notice_late":    notice_late();
      "notice_reset":   notice_reset();
      "notice_lost":    notice_lost();
      default:          check(1'b0, $sformatf("unknown scenario %s", scenario));
    endcase
    $display("record_closer %s: %0d records received", scenario, host.size());
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(longint'(PERIOD) * 200_000);
    check(1'b0, "time limit");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
