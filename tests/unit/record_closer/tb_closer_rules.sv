// ============================================================================
// tb_closer_rules.sv
// Record closer loss, resume and reset rules
// ============================================================================

`timescale 1ps / 1ps

module tb_closer_rules;

  import dedop_pkg::*;

  localparam int PERIOD      = 8000;
  localparam int FLUSH       = 40;    // packet time-out, cycles
  localparam int FRAME       = 30;    // frame on the wire, cycles
  localparam int SETTLE      = 64;    // frame end to report
  localparam int LINK_RETURN = 50;    // PHY renegotiation after an eth reset

  localparam logic [7:0] CAUSE_RESET = 8'd6;
  localparam logic [7:0] CAUSE_LINK  = 8'd7;

  string scenario;
  bit    verbose;

  logic    clk = 0;
  logic    rst = 0;
  logic    in_valid = 0, in_ready;
  record_t in_data = '0;
  logic    out_valid, out_ready;
  record_t out_data;
  logic    closing_sent = 0, closing_lost = 0;
  logic    records_lost = 0;
  logic    loss_request;
  logic    record_taken, record_dropped, gap_issued;

  always #(PERIOD / 2) clk = ~clk;

  record_closer dut (
    .clk, .rst,
    .in_valid, .in_ready, .in_data,
    .out_valid, .out_ready, .out_data,
    .closing_sent, .closing_lost,
    .records_lost, .loss_request,
    .first_valid (1'b0), .first_block (32'd0),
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

  function automatic bit closing(input record_t record);
    return record[127:120] == REC_BLOCK || record[127:120] == REC_GAP;
  endfunction

  function automatic record_t hit(input int block, input int channel = 100);
    return hit_record(8'sd3, 16'd500, 32'(block), 32'(channel), 16'd1000, 8'd0);
  endfunction

  function automatic record_t block_done(input int block, input int hits = 1);
    return block_record(32'(block), 32'(hits), 8'd0);
  endfunction

  // ==========================================================================
  // Packer and PHY
  // ==========================================================================
  // Records passed on are packed, a closing record or the time-out closes a
  // packet, and a packet starts on the wire only while the link is up. A
  // packet that cannot start, or any packet while records are lost, is
  // discarded and its closing record reported lost. A reset empties the
  // packer without reports.
  record_t packet [$];
  record_t closed [$][$];
  record_t host   [$];
  record_t passed_on [$];
  int      flush_timer = 0;
  int      frame_left  = 0;
  record_t on_wire [$];
  bit      link_up     = 1'b1;
  bit      stall       = 1'b0;
  int      link_hold   = 0;
  int      discarded_frames = 0;
  longint  cycle       = 0;

  typedef struct {
    longint  at;
    bit      sent;
    record_t record;
  } report_t;

  // Closing records that reached the host but whose report a reset cut off,
  // the one reported in the first reset cycle included. Their blocks are
  // closed a second time by design.
  record_t unreported [$];
  record_t reporting;

  report_t reports [$];

  assign out_ready = !stall && closed.size() < 2;

  task automatic discard(input record_t records [$]);
    discarded_frames++;
    foreach (records[i])
      if (closing(records[i])) reports.push_back('{cycle + SETTLE, 1'b0, records[i]});
  endtask

  always @(posedge clk) begin
    bit lost_now;
    cycle++;
    lost_now = records_lost;

    if (rst) begin
      if (verbose) $display("cycle %0d: reset", cycle);
      foreach (reports[i]) if (reports[i].sent) unreported.push_back(reports[i].record);
      if (closing_sent) unreported.push_back(reporting);
      packet.delete();
      closed.delete();
      on_wire.delete();
      reports.delete();
      flush_timer = 0;
      frame_left  = 0;
      link_up     = 1'b0;
      link_hold   = LINK_RETURN;
      records_lost <= 1'b0;
      closing_sent <= 1'b0;
      closing_lost <= 1'b0;
    end else begin
      if (link_hold > 0) begin
        link_hold--;
        if (link_hold == 0) link_up = 1'b1;
      end

      // pack
      if (out_valid && out_ready) begin
        if (verbose) $display("cycle %0d: passed on %s", cycle, show(out_data));
        passed_on.push_back(out_data);
        packet.push_back(out_data);
        if (closing(out_data)) begin
          closed.push_back(packet);
          packet.delete();
          flush_timer = 0;
        end
      end
      if (packet.size() != 0) flush_timer++;
      if (packet.size() != 0 && (flush_timer >= FLUSH || lost_now)) begin
        closed.push_back(packet);
        packet.delete();
        flush_timer = 0;
      end

      // transmit or discard
      if (frame_left > 0) begin
        frame_left--;
        if (frame_left == 0) begin
          foreach (on_wire[i]) host.push_back(on_wire[i]);
          if (verbose) foreach (on_wire[i]) $display("cycle %0d: host receives %s", cycle, show(on_wire[i]));
          foreach (on_wire[i])
            if (closing(on_wire[i])) reports.push_back('{cycle + SETTLE, 1'b1, on_wire[i]});
          on_wire.delete();
        end
      end else if (closed.size() != 0) begin
        if (lost_now || !link_up) begin
          discard(closed.pop_front());
          records_lost <= 1'b1;
        end else begin
          on_wire    = closed.pop_front();
          frame_left = FRAME;
        end
      end

      // reports, one a cycle and in order
      closing_sent <= 1'b0;
      closing_lost <= 1'b0;
      if (reports.size() != 0 && reports[0].at <= cycle) begin
        if (verbose) $display("cycle %0d: report %s", cycle, reports[0].sent ? "sent" : "lost");
        reporting = reports[0].record;
        if (reports[0].sent) closing_sent <= 1'b1;
        else                 closing_lost <= 1'b1;
        void'(reports.pop_front());
      end

      // records lost
      if (loss_request) records_lost <= 1'b1;
      else if (lost_now && link_up && packet.size() == 0 && closed.size() == 0 && frame_left == 0)
        records_lost <= 1'b0;
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  task automatic put(input record_t record);
    @(negedge clk);
    in_valid = 1'b1;
    in_data  = record;
    do @(posedge clk); while (in_ready !== 1'b1);
    @(negedge clk);
    in_valid = 1'b0;
  endtask

  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Reset asserted for three cycles, changing just after a clock edge as a
  // synchronizer stage drives it.
  task automatic eth_reset();
    @(posedge clk);
    #1 rst = 1'b1;
    repeat (3) @(posedge clk);
    #1 rst = 1'b0;
  endtask

  task automatic drop_link(input int length);
    link_up   = 1'b0;
    link_hold = length;
  endtask

  // Until no record is waiting, nothing is lost and every report is in.
  task automatic settle();
    int guard = 0;
    do begin
      @(negedge clk);
      guard++;
    end while ((records_lost || packet.size() != 0 || closed.size() != 0 || frame_left != 0
                || reports.size() != 0 || !link_up || out_valid === 1'b1) && guard < 20000);
    cycles(4);
  endtask

  task automatic deliver(input int block);
    put(hit(block));
    put(block_done(block));
    settle();
  endtask

  // ==========================================================================
  // Results
  // ==========================================================================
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

  // Every block from first to last must be closed once at the host, by its
  // block record or by one gap record. A closing record whose report a reset
  // cut off may close its blocks once more.
  function automatic bit covers(input record_t record, input int block);
    if (record[127:120] == REC_BLOCK) return int'(record[95:64]) == block;
    if (record[127:120] == REC_GAP)
      return block >= int'(record[95:64]) && block < int'(record[95:64] + record[63:32]);
    return 1'b0;
  endfunction

  task automatic expect_covered(input int first, input int last, input string what);
    int closed [int];
    int again  [int];
    int bad;
    for (int b = first; b <= last; b++) begin
      closed[b] = 0;
      again[b]  = 0;
      foreach (host[i])       if (covers(host[i], b))       closed[b]++;
      foreach (unreported[i]) if (covers(unreported[i], b)) again[b]++;
    end
    bad = 0;
    foreach (closed[b]) if (closed[b] < 1 || closed[b] > 1 + again[b]) begin
      bad++;
      if (bad <= 5) $display("  block %0d closed %0d times, %0d of them before a report cut off by a reset",
                             b, closed[b], again[b]);
    end
    check(bad == 0, $sformatf("%s: blocks %0d to %0d each closed once at the host, %0d not",
                              what, first, last, bad));
  endtask

  // ==========================================================================
  // Scenarios
  // ==========================================================================
  // R59: the first closing record after power-up is held in the closer and
  // lost in an eth reset. The next block finds the number before it.
  task automatic r59_held();
    stall = 1'b1;
    put(block_done(5, 0));
    cycles(10);
    eth_reset();
    stall = 1'b0;
    settle();
    put(hit(6));
    put(block_done(6));
    settle();
    expect_host('{gap_record(CAUSE_RESET, 32'd5, 32'd1), hit(6), block_done(6)},
                "R59, first closing record held and lost in an eth reset");
    expect_covered(5, 6, "R59 held");
  endtask

  // The same, with the next record from a restarted sequence.
  task automatic r59_held_restart();
    stall = 1'b1;
    put(block_done(5, 0));
    cycles(10);
    eth_reset();
    stall = 1'b0;
    settle();
    put(hit(0));
    put(block_done(0));
    settle();
    expect_covered(5, 5, "R59, first closing record held and lost, then a sequence restart");
    expect_covered(0, 0, "R59 restart, block 0");
  endtask

  // R59: the first closing record is passed on and lost with the packet
  // buffers in an eth reset.
  task automatic r59_passed();
    put(block_done(5, 0));
    cycles(5);
    eth_reset();
    settle();
    put(hit(6));
    put(block_done(6));
    settle();
    expect_host('{gap_record(CAUSE_RESET, 32'd5, 32'd1), hit(6), block_done(6)},
                "R59, first closing record passed on and lost in an eth reset");
    expect_covered(5, 6, "R59 passed");
  endtask

  // Resume with m == T: the rest of a block whose earlier records were
  // lost is dropped as well.
  task automatic resume_same();
    deliver(9);
    drop_link(400);
    put(hit(10, 1));
    cycles(FLUSH + 10);
    check(records_lost === 1'b1, "a frame discarded while the link is down sets records_lost");
    put(hit(10, 2));
    settle();
    put(hit(10, 3));
    put(block_done(10, 3));
    put(hit(11));
    put(block_done(11));
    settle();
    expect_host('{hit(9), block_done(9), gap_record(CAUSE_LINK, 32'd10, 32'd1), hit(11),
                  block_done(11)}, "resume with m == T");
    expect_covered(9, 11, "resume with m == T");
  endtask

  // Resume with m > T: one gap from the last block delivered to m - 1.
  task automatic resume_later();
    deliver(9);
    drop_link(400);
    put(block_done(10, 0));
    cycles(10);
    put(hit(11));
    put(block_done(11));
    settle();
    put(hit(13));
    put(block_done(13));
    settle();
    expect_host('{hit(9), block_done(9), gap_record(CAUSE_LINK, 32'd10, 32'd3), hit(13),
                  block_done(13)}, "resume with m > T");
    expect_covered(9, 13, "resume with m > T");
  endtask

  // Resume with m < T: a sequence restart, one gap up to T.
  task automatic resume_restart();
    deliver(9);
    drop_link(400);
    put(block_done(10, 0));
    cycles(10);
    put(hit(11));
    put(block_done(11));
    settle();
    put(hit(2));
    put(block_done(2));
    settle();
    expect_host('{hit(9), block_done(9), gap_record(CAUSE_LINK, 32'd10, 32'd2), hit(2),
                  block_done(2)}, "resume with m < T");
    expect_covered(9, 11, "resume with m < T");
  endtask

  // A loss that begins with an eth reset while a block is open gives cause 6.
  task automatic resume_reset();
    deliver(19);
    put(hit(20, 1));
    cycles(5);
    eth_reset();
    put(hit(20, 2));
    put(block_done(20, 2));
    settle();
    put(hit(21));
    put(block_done(21));
    settle();
    expect_host('{hit(19), block_done(19), gap_record(CAUSE_RESET, 32'd20, 32'd1), hit(21),
                  block_done(21)}, "resume after an eth reset with block 20 open");
    expect_covered(19, 21, "resume after an eth reset");
  endtask

  // R60: the reset arrives in every cycle of a window that spans the append
  // of a block record to the list and its report, one block per position.
  // The kept state must still close every block exactly once.
  task automatic r60_sweep();
    int window = 2 * FLUSH + FRAME + SETTLE + 20;
    int block  = 100;
    deliver(block);
    for (int at = 0; at < window; at++) begin
      block++;
      fork
        begin
          put(hit(block));
          put(block_done(block));
        end
        begin
          cycles(at);
          eth_reset();
        end
      join
      settle();
    end
    deliver(block + 1);
    if ($test$plusargs("verbose")) foreach (host[i]) $display("  host %0d %s", i, show(host[i]));
    expect_covered(100, block + 1, $sformatf("R60, reset in each of %0d cycles around an append and its report",
                                             window));
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "r59_held";
    verbose = $test$plusargs("verbose");
    cycles(5);
    case (scenario)
      "r59_held":         r59_held();
      "r59_held_restart": r59_held_restart();
      "r59_passed":       r59_passed();
      "resume_same":      resume_same();
      "resume_later":     resume_later();
      "resume_restart":   resume_restart();
      "resume_reset":     resume_reset();
      "r60_sweep":        r60_sweep();
      default:            check(1'b0, $sformatf("unknown scenario %s", scenario));
    endcase
    $display("record_closer %s: %0d records passed on, %0d received, %0d frames discarded",
             scenario, passed_on.size(), host.size(), discarded_frames);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(longint'(PERIOD) * 2_000_000);
    check(1'b0, "time limit");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
