// ============================================================================
// tb_record_closer.sv
// Record closer against a reference of block closing
// ============================================================================

`timescale 1ps / 1ps

module tb_record_closer;

  import dedop_pkg::*;

  localparam int PERIOD = 8000;

  // ---------------------------------------------------------------------------
  // Run settings
  // ---------------------------------------------------------------------------
  int records     = 20000;
  int in_percent  = 70;
  int out_percent = 60;
  int reset_rate  = 2;       // resets per 10,000 cycles
  int report_max  = 200;     // longest wait for a sent report, in cycles

  logic    clk = 0;
  logic    rst = 1;
  logic    in_valid = 0, in_ready;
  record_t in_data = '0;
  logic    out_valid, out_ready = 0;
  record_t out_data;
  logic    closing_sent = 0;
  logic    closing_lost = 0;
  logic    records_lost = 0;
  logic    loss_request;
  logic    record_taken, record_dropped, gap_issued;

  record_closer dut (
    .clk, .rst,
    .in_valid, .in_ready, .in_data,
    .out_valid, .out_ready, .out_data,
    .closing_sent, .closing_lost,
    .records_lost, .loss_request,
    .first_valid (1'b0), .first_block (32'd0),
    .record_taken, .record_dropped, .gap_issued
  );

  // ---------------------------------------------------------------------------
  // Check tally
  // ---------------------------------------------------------------------------
  string checks [$] = '{"output_exact", "nothing_lost", "output_held",
                        "in_ready_low_in_reset", "out_valid_low_in_reset",
                        "first_cycle_access", "closed_open_count",
                        "closed_skipped_count", "unsent_bound", "all_reported",
                        "gaps_after_reset", "directed_reset_gap", "gap_count_valid"};
  int    misses [string];
  int    errors = 0;

  task automatic fail(input string check, input string what);
    errors++;
    if (!misses.exists(check)) misses[check] = 0;
    misses[check]++;
    if (misses[check] <= 3) $display("FAIL %s at %0t ps: %s", check, $time, what);
  endtask

  task automatic summary();
    int good = 0, bad = 0;
    foreach (checks[i]) begin
      if (misses.exists(checks[i])) begin
        $display("check %-24s FAIL %0d", checks[i], misses[checks[i]]);
        bad++;
      end else begin
        $display("check %-24s PASS", checks[i]);
        good++;
      end
    end
    foreach (misses[name]) begin
      bit listed = 0;
      foreach (checks[i]) if (checks[i] == name) listed = 1;
      if (!listed) bad++;
    end
    $display("%0d passed, %0d failed", good, bad);
  endtask

  function automatic string show(input record_t record);
    return $sformatf("type %02h byte1 %02h block %0d field %0d", record[127:120],
                     record[119:112], record[95:64], record[63:32]);
  endfunction

  // ---------------------------------------------------------------------------
  // Record stream
  // ---------------------------------------------------------------------------
  record_t     stimulus [$];
  logic [31:0] next_block;
  logic [7:0]  generation = 0;

  function automatic record_t random_hit(input logic [31:0] block);
    return hit_record($urandom, $urandom, block, $urandom_range(262143), $urandom,
                      generation);
  endfunction

  // One episode of the core's output, or a hole in it.
  task automatic add_episode();
    int pick = $urandom_range(99);
    int hits;

    // searched block
    if (pick < 40) begin
      hits = $urandom_range(99) < 25 ? 0 : $urandom_range(1, 6);
      for (int i = 0; i < hits; i++) stimulus.push_back(random_hit(next_block));
      stimulus.push_back(block_record(next_block, hits, generation));
      next_block++;

    // cut block closed by the core
    end else if (pick < 50) begin
      hits = $urandom_range(1, 4);
      for (int i = 0; i < hits; i++) stimulus.push_back(random_hit(next_block));
      stimulus.push_back(gap_record($urandom_range(99) < 50 ? GAP_ABORT : GAP_RESET,
                                    next_block, 1));
      next_block++;

    // cut block left open
    end else if (pick < 62) begin
      hits = $urandom_range(1, 4);
      for (int i = 0; i < hits; i++) stimulus.push_back(random_hit(next_block));
      next_block++;

    // lost blocks
    end else if (pick < 75) begin
      int count = $urandom_range(99) < 70 ? 1 : $urandom_range(2, 9);
      stimulus.push_back(gap_record(8'($urandom_range(1, 4)), next_block, count));
      next_block += count;

    // numbers skipped without a record
    end else if (pick < 88) begin
      next_block += $urandom_range(99) < 80 ? $urandom_range(1, 3) : $urandom_range(4, 5000);

    // restart at a lower number
    end else if (pick < 94) begin
      logic [31:0] back = $urandom_range(0, 40);
      next_block = next_block > back ? next_block - back : 0;

    // settings commit
    end else begin
      generation++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Reference closer
  // ---------------------------------------------------------------------------
  // The closer's view after each expected record has been sent, so that a
  // reset, which loses the records not yet sent, returns the reference to
  // the view after the last record that left. A reset that loses closing
  // records, or the hits of a block not yet closed, leaves a loss pending.
  // Records taken while records_lost is set are dropped, and the first one
  // after it clears is preceded by one gap record of cause 6 from the last
  // block delivered.
  typedef struct {
    bit          known;
    logic [31:0] last;
    bit          open;
    logic [31:0] open_block;
    logic [31:0] target;
    bit          pending;
  } view_t;

  record_t     expected [$];
  bit          expected_loss_gap [$];
  view_t       views [$];
  view_t       sent_view = '{0, '0, 0, '0, '0, 0};
  bit          known = 0;
  logic [31:0] last;
  bit          open = 0;
  logic [31:0] open_block;
  logic [31:0] target = '0;
  bit          pending = 0;
  logic [31:0] delivered = '0;
  int          opens_closed = 0;
  int          skips_closed = 0;
  int          opens_since_reset = 0;
  int          skips_since_reset = 0;
  int          closed_open = 0;
  int          closed_skipped = 0;
  int          passed_in = 0;
  int          passed_out = 0;
  int          lost_in_reset = 0;
  int          dropped = 0;

  function automatic view_t view_now();
    return '{known, last, open, open_block, target, pending};
  endfunction

  logic [31:0] last_taken = '0;
  bit          last_taken_restart = 0;

  task automatic reference(input record_t record, input bit lost);
    logic [7:0]  kind   = record[127:120];
    logic [31:0] number = record[95:64];
    logic [31:0] count  = record[63:32];

    last_taken = number;

    if (!known) begin
      known          = 1;
      last           = number - 1;
      delivered      = number - 1;
      sent_view.known = 1;
      sent_view.last  = last;
    end

    if (lost || pending && number == target) begin
      if (number < target) begin
        delivered = number - 1;
        stale     = unsent_first.size();
        restarts++;
      end
      target = number;
      dropped++;
      sent_view = view_now();
      return;
    end

    if (pending) begin
      logic [31:0] stop = number > target ? number - 1 : target;
      expected.push_back(gap_record(GAP_RESET, delivered + 1, stop - delivered));
      expected_loss_gap.push_back(1);
      pending = 0;
      open    = 0;
      last    = stop;
      views.push_back(view_now());
    end

    if (open && number != open_block) begin
      expected.push_back(gap_record(GAP_RESET, open_block, 1));
      expected_loss_gap.push_back(0);
      opens_closed++;
      opens_since_reset++;
      last = open_block;
      open = 0;
      views.push_back(view_now());
    end
    if (!open && number > last + 1) begin
      expected.push_back(gap_record(GAP_RESET, last + 1, number - last - 1));
      expected_loss_gap.push_back(0);
      skips_closed++;
      skips_since_reset++;
      last = number - 1;
      views.push_back(view_now());
    end

    last_taken_restart = number <= last && !(open && number == open_block);
    expected.push_back(record);
    expected_loss_gap.push_back(0);
    target = number;

    case (kind)
      REC_HIT: begin
        open       = 1;
        open_block = number;
      end
      REC_BLOCK: begin
        last = number;
        open = 0;
      end
      default: begin
        last = number + count - 1;
        open = 0;
      end
    endcase
    views.push_back(view_now());
  endtask

  // ---------------------------------------------------------------------------
  // Packer reports
  // ---------------------------------------------------------------------------
  // Each closing record that leaves is reported sent after a random wait, in
  // order. Those not reported before a reset are lost, and the blocks from
  // the last one delivered are then covered by one gap record of cause 6.
  logic [31:0] unsent_first [$];
  logic [31:0] unsent_count [$];
  longint      report_due [$];
  longint      last_due = 0;
  int          loss_gaps = 0;
  int          dut_loss_gaps = 0;
  bit          hold_reports = 0;
  bit          watching = 0;
  logic [31:0] watch_block;
  int          watch_gaps = 0;
  int          watch_blocks = 0;
  int          lost_cycles = 0;

  // Output side of a sequence restart: a record that is not a loss gap and
  // names a block at or below the last one closed, outside the open block,
  // restarts the numbers delivered at its own, and the reports of closing
  // records that left before it no longer count.
  bit          out_known = 0;
  logic [31:0] out_last = '0;
  bit          out_open = 0;
  logic [31:0] out_open_block = '0;
  int          stale = 0;
  int          restarts = 0;

  task automatic output_side(input record_t record, input bit loss_gap);
    logic [31:0] number = record[95:64];
    if (!out_known) begin
      out_known = 1;
      out_last  = number - 1;
    end
    if (!loss_gap && number <= out_last && !(out_open && number == out_open_block)) begin
      delivered = number - 1;
      stale     = unsent_first.size();
      restarts++;
    end
    case (record[127:120])
      REC_HIT: begin
        out_open       = 1;
        out_open_block = number;
      end
      REC_BLOCK: begin
        out_last = number;
        out_open = 0;
      end
      default: begin
        out_last = number + record[63:32] - 1;
        out_open = 0;
      end
    endcase
  endtask

  task automatic closing_left(input record_t record, input bit loss_gap);
    longint due;
    if (record[127:120] == REC_HIT) return;
    unsent_first.push_back(record[95:64]);
    unsent_count.push_back(record[127:120] == REC_BLOCK ? 32'd1 : record[63:32]);
    if (unsent_first.size() > 4)
      fail("unsent_bound", $sformatf("%0d closing records unsent", unsent_first.size()));
    if (loss_gap) loss_gaps++;
    due = cycle_count + $urandom_range(1, report_max);
    if (due <= last_due) due = last_due + 1;
    last_due = due;
    report_due.push_back(due);
  endtask

  // ---------------------------------------------------------------------------
  // Cycle loop
  // ---------------------------------------------------------------------------
  // Inputs change 1 ps after an edge and are sampled 1 ps before the next.
  bit      in_ready_seen  = 0;
  bit      loss_request_seen = 0;
  bit      out_waiting    = 0;
  bit      out_taken      = 0;
  record_t out_waiting_data;
  longint  cycle_count    = 0;

  task automatic sample();
    in_ready_seen = in_ready;
    loss_request_seen = loss_request;
    out_taken = out_valid && out_ready;
    if (rst) begin
      if (in_ready)  fail("in_ready_low_in_reset", "in_ready high in reset");
      if (out_valid) fail("out_valid_low_in_reset", "out_valid high in reset");
      out_waiting = 0;
      return;
    end

    if (out_waiting && !out_valid)
      fail("output_held", "out_valid fell before the record was taken");
    else if (out_waiting && out_data !== out_waiting_data)
      fail("output_held", "out_data changed before the record was taken");

    if (in_valid && in_ready) begin
      reference(in_data, records_lost);
      passed_in++;
    end

    if (closing_sent) begin
      void'(report_due.pop_front());
      if (stale != 0) stale--;
      else            delivered = unsent_first[0] + unsent_count[0] - 1;
      void'(unsent_first.pop_front());
      void'(unsent_count.pop_front());
    end

    if (out_valid && out_ready) begin
      if (dut.resume)          dut_loss_gaps++;
      if (dut.close_open)      closed_open++;
      else if (dut.close_skip) closed_skipped++;
      if (expected.size() == 0)
        fail("output_exact", $sformatf("unexpected %s", show(out_data)));
      else begin
        record_t want = expected.pop_front();
        bit      loss_gap = expected_loss_gap.pop_front();
        if (out_data[127:120] == REC_GAP && (out_data[63:32] == 0 || out_data[63:32] >= 32'h0800_0000))
          fail("gap_count_valid", $sformatf("gap count out of range in %s", show(out_data)));
        output_side(out_data, loss_gap);
        closing_left(out_data, loss_gap);
        if (watching) begin
          if (out_data[127:112] == {REC_GAP, GAP_RESET} && out_data[95:64] <= watch_block
              && watch_block - out_data[95:64] < out_data[63:32]) watch_gaps++;
          else if (out_data[127:120] == REC_BLOCK && out_data[95:64] == watch_block) watch_blocks++;
        end
        sent_view = views.pop_front();
        if (out_data !== want)
          fail("output_exact", $sformatf("got %s, expected %s", show(out_data), show(want)));
      end
      passed_out++;
      out_waiting = 0;
    end else if (out_valid) begin
      out_waiting      = 1;
      out_waiting_data = out_data;
    end else begin
      out_waiting = 0;
    end
  endtask

  task automatic drive(input bit want_valid, input bit want_ready);
    bit holding = in_valid && !in_ready_seen;
    if (!holding) begin
      if (want_valid && stimulus.size() != 0) begin
        in_data  = stimulus.pop_front();
        in_valid = 1;
      end else begin
        in_valid = 0;
      end
    end
    // like the packer, out_ready falls only after a record is taken
    out_ready = want_ready || (out_ready && !out_taken);
    closing_sent = !rst && !hold_reports && report_due.size() != 0
                   && report_due[0] <= cycle_count;

    // packer stand-in: records_lost follows a loss request for a while
    if (rst) begin
      records_lost = 0;
    end else if (loss_request_seen && !records_lost) begin
      records_lost = 1;
      lost_cycles  = $urandom_range(0, 40);
    end else if (records_lost && lost_cycles == 0) begin
      records_lost = 0;
    end else if (records_lost) begin
      lost_cycles--;
    end
  endtask

  task automatic cycle(input bit want_valid, input bit want_ready);
    clk = 1;
    cycle_count++;
    #1;
    drive(want_valid, want_ready);
    #(PERIOD / 2 - 1);
    clk = 0;
    #(PERIOD / 2 - 1);
    sample();
    #1;
  endtask

  // ---------------------------------------------------------------------------
  // Reset in mid-traffic
  // ---------------------------------------------------------------------------
  // Records taken but not yet sent are lost with the reset, and the stimulus
  // record on offer stays on offer through it. Closing records not yet
  // reported, or hits of a block not yet closed, leave a loss pending.
  int resets = 0;
  int first_waits = 0;

  task automatic reset_for(input int length);
    bit  held_lost;
    int  taken_before;
    int  allowed;
    bit  seen;
    clk = 1;
    cycle_count++;
    #(PERIOD / 4);
    rst = 1;
    closing_sent = 0;
    report_due.delete();
    last_due = 0;
    #1;
    if (in_ready)  fail("in_ready_low_in_reset", "in_ready high just after reset assertion");
    if (out_valid) fail("out_valid_low_in_reset", "out_valid high just after reset assertion");
    held_lost = expected.size() != 0;
    lost_in_reset += expected.size();
    expected.delete();
    expected_loss_gap.delete();
    views.delete();
    if (unsent_first.size() != 0 || sent_view.open) sent_view.pending = 1;
    unsent_first.delete();
    unsent_count.delete();
    stale      = 0;
    known      = sent_view.known;
    last       = sent_view.last;
    open       = sent_view.open;
    open_block = sent_view.open_block;
    target     = sent_view.target;
    pending    = sent_view.pending;

    // a record taken and not yet passed on is lost in the pipeline
    if (held_lost) begin
      if (last_taken_restart) delivered = last_taken - 1;
      pending           = 1;
      target            = last_taken;
      sent_view.pending = 1;
      sent_view.target  = last_taken;
    end
    opens_since_reset = 0;
    skips_since_reset = 0;
    closed_open       = 0;
    closed_skipped    = 0;
    #(PERIOD / 2 - PERIOD / 4 - 1);
    clk = 0;
    #(PERIOD / 2 - 1);
    sample();
    #1;
    for (int i = 0; i < length; i++) cycle($urandom_range(1), $urandom_range(1));

    // release, with a record offered and taken from the first cycle
    clk = 1;
    cycle_count++;
    #1;
    rst = 0;
    if (!in_valid) begin
      if (stimulus.size() == 0) add_episode();
      while (stimulus.size() == 0) add_episode();
      in_data  = stimulus.pop_front();
      in_valid = 1;
    end
    out_ready = 1;
    taken_before = passed_in;
    #(PERIOD / 2 - 1);
    clk = 0;
    #(PERIOD / 2 - 1);
    sample();
    #1;
    seen = passed_in != taken_before;
    allowed = 8;
    for (int i = 0; i < allowed && !seen; i++) begin
      cycle(0, 1);
      seen = passed_in != taken_before;
    end
    if (!seen) fail("first_cycle_access", "record offered after reset not taken in time");
    resets++;
  endtask

  // ---------------------------------------------------------------------------
  // Directed reset gap
  // ---------------------------------------------------------------------------
  // A hit and the block record of one block leave, the reset comes before
  // either is reported sent, and exactly one gap record of cause 6 covering
  // that block must follow once records_lost has cleared.
  task automatic directed_reset_gap();
    logic [31:0] block = next_block;

    while (stimulus.size() != 0 || in_valid) cycle(1, 1);
    for (int i = 0; i < 10; i++) cycle(0, 1);
    hold_reports = 1;
    stimulus.push_back(random_hit(block));
    stimulus.push_back(block_record(block, 1, generation));
    next_block++;
    while (stimulus.size() != 0 || in_valid || expected.size() != 0) cycle(1, 1);

    watch_block = block;
    watching = 1;
    reset_for(3);
    hold_reports = 0;
    while (records_lost || loss_request) cycle(0, 1);
    stimulus.push_back(block_record(next_block, 0, generation));
    next_block++;
    for (int i = 0; i < 200; i++) cycle(1, 1);
    watching = 0;
    if (watch_gaps != 1 || watch_blocks != 0)
      fail("directed_reset_gap", $sformatf("block %0d: %0d gap records of cause 6, %0d block records after the reset",
                                           block, watch_gaps, watch_blocks));
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    void'($value$plusargs("records=%d", records));
    void'($value$plusargs("in_percent=%d", in_percent));
    void'($value$plusargs("out_percent=%d", out_percent));
    void'($value$plusargs("reset_rate=%d", reset_rate));
    void'($value$plusargs("report_max=%d", report_max));
    next_block = $urandom_range(99) < 30 ? 0 : $urandom;
    next_block = next_block >> 1;

    // power-on reset, with a record on offer
    #(PERIOD / 2);
    while (stimulus.size() == 0) add_episode();
    for (int i = 0; i < 4; i++) cycle(1, 1);
    reset_for(1);
    directed_reset_gap();

    while (passed_in < records) begin
      if (stimulus.size() < 8) add_episode();
      if ($urandom_range(9999) < reset_rate)
        reset_for($urandom_range(1, 6));
      else if ($urandom_range(999) == 0)
        for (int i = 0; i < 200; i++) cycle(1, 0);
      else
        cycle($urandom_range(99) < in_percent, $urandom_range(99) < out_percent);
    end

    // drain, then one more record so that nothing is held back
    while (stimulus.size() != 0 || in_valid) cycle(1, 1);
    for (int i = 0; i < 40 + report_max * 5; i++) cycle(0, 1);

    if (unsent_first.size() != 0)
      fail("all_reported", $sformatf("%0d closing records never reported sent", unsent_first.size()));
    if (dut_loss_gaps != loss_gaps)
      fail("gaps_after_reset", $sformatf("%0d loss gap records, %0d expected", dut_loss_gaps,
                                         loss_gaps));

    if (expected.size() != 0) begin
      fail("nothing_lost", $sformatf("%0d records never came out, first %s",
                                     expected.size(), show(expected[0])));
    end

    // gap records issued by the closer since the last reset
    if (closed_open != opens_since_reset)
      fail("closed_open_count", $sformatf("closed_open %0d, expected %0d", closed_open,
                                          opens_since_reset));
    if (closed_skipped != skips_since_reset)
      fail("closed_skipped_count", $sformatf("closed_skipped %0d, expected %0d", closed_skipped,
                                             skips_since_reset));

    $display("record_closer: %0d records in, %0d out, %0d open blocks closed, %0d skips closed, %0d resets, %0d lost in reset, %0d dropped, %0d loss gaps, %0d restarts",
             passed_in, passed_out, opens_closed, skips_closed, resets - 1, lost_in_reset, dropped, loss_gaps,
             restarts);
    summary();
    $finish;
  end

endmodule
