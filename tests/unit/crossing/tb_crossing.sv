// ============================================================================
// tb_crossing.sv
// Crossing cells under random traffic and one-sided resets
// ============================================================================

`timescale 1ps / 1ps

module tb_crossing #(
  parameter bit CELL_FIFO  = 1,
  parameter int DEPTH_LOG2 = 4
);

  localparam int W         = 34;
  localparam int MAX_ITEMS = 1 << 20;
  localparam int MAX_RESETS = 4096;

  // ---------------------------------------------------------------------------
  // Run settings
  // ---------------------------------------------------------------------------
  int      wr_period  = 10000;
  int      rd_period  = 7518;
  int      cycles     = 200000;
  int      wr_percent = 70;
  int      rd_percent = 70;
  bit      stop_clock = 1;
  bit      overlap    = 0;
  int      see_edges  = 3;     // four with the skewed synchronizer model

  logic    wr_clk = 0, rd_clk = 0;
  logic    wr_rst = 1, rd_rst = 1;
  bit      wr_stop = 0;

  logic          wr_valid = 0, wr_ready;
  logic [W-1:0]  wr_data  = '0;
  logic          rd_valid, rd_ready = 0;
  logic [W-1:0]  rd_data;
  logic [DEPTH_LOG2:0] wr_level;
  logic          rd_request, wr_request;
  logic          wr_far_clear;

  // ---------------------------------------------------------------------------
  // Cell under test
  // ---------------------------------------------------------------------------
  int wr_order_checks, wr_order_errors, rd_order_checks, rd_order_errors;

  generate
    if (CELL_FIFO) begin : g_fifo
      async_fifo #(.W(W), .DEPTH_LOG2(DEPTH_LOG2)) dut (
        .wr_clk, .wr_rst, .wr_valid, .wr_ready, .wr_data, .wr_level, .wr_far_clear,
        .rd_clk, .rd_rst, .rd_valid, .rd_ready, .rd_data
      );
      assign rd_request = dut.rd_req;
      assign wr_request = dut.wr_req;

      handshake_order #(.SIDE("write")) wr_order (
        .clk (wr_clk), .req (dut.wr_req), .far_ack (dut.wr_answered), .cleared (dut.wr_gray == '0),
        .checks (wr_order_checks), .errors (wr_order_errors)
      );

      handshake_order #(.SIDE("read")) rd_order (
        .clk (rd_clk), .req (dut.rd_req), .far_ack (dut.rd_answered), .cleared (dut.rd_gray == '0),
        .checks (rd_order_checks), .errors (rd_order_errors)
      );
    end else begin : g_toggle
      toggle_xfer #(.W(W)) dut (
        .src_clk (wr_clk), .src_rst (wr_rst), .src_valid (wr_valid),
        .src_ready (wr_ready), .src_data (wr_data),
        .dst_clk (rd_clk), .dst_rst (rd_rst), .dst_valid (rd_valid),
        .dst_ready (rd_ready), .dst_data (rd_data)
      );
      assign wr_level     = '0;
      assign wr_far_clear = 1'b0;
      assign rd_request = dut.dst_req;
      assign wr_request = dut.src_req;

      handshake_order #(.SIDE("source")) wr_order (
        .clk (wr_clk), .req (dut.src_req), .far_ack (dut.src_answered), .cleared (!dut.src_toggle),
        .checks (wr_order_checks), .errors (wr_order_errors)
      );

      handshake_order #(.SIDE("destination")) rd_order (
        .clk (rd_clk), .req (dut.dst_req), .far_ack (dut.dst_answered), .cleared (!dut.dst_toggle),
        .checks (rd_order_checks), .errors (rd_order_errors)
      );
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  initial forever begin
    #(wr_period / 2);
    if (!(wr_stop && !wr_clk)) wr_clk = !wr_clk;
  end

  initial forever begin
    #(rd_period / 2);
    rd_clk = !rd_clk;
  end

  // ---------------------------------------------------------------------------
  // Scoreboard storage
  // ---------------------------------------------------------------------------
  longint  accept_time [MAX_ITEMS];
  longint  read_time   [MAX_ITEMS];
  bit      held_write  [MAX_ITEMS];
  int      wr_seq = 0;
  int      last_read = -1;
  int      reads = 0;

  typedef struct {
    bit     write_side;
    longint start;
    longint finish;
  } reset_t;

  reset_t  resets [MAX_RESETS];
  int      reset_count = 0;

  int      errors = 0;
  int      checks = 0;
  bit      traffic = 1;
  bit      wr_force = 1, rd_force = 1;
  longint  both_released = 0;
  longint  clear_time [$];
  int      clears_unexplained = 0;
  int      losses_signalled = 0;
  bit      waiting_first = 1;
  longint  worst_first = 0;

  function automatic logic [W-1:0] pattern(input int seq);
    logic [31:0] s = seq;
    return {s[1:0] ^ s[9:8] ^ 2'b10, s};
  endfunction

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) $display("FAIL %0t ps: %s", $time, what);
  endtask

  function automatic longint slow_period();
    return wr_period > rd_period ? wr_period : rd_period;
  endfunction

  // A side may act for up to see_edges of its own edges after the far reset
  // is asserted, before the synchronizer shows it.
  function automatic bit in_far_reset(input bit write_side, input longint t);
    longint window = see_edges * (write_side ? wr_period : rd_period);
    for (int i = 0; i < reset_count; i++)
      if (resets[i].write_side != write_side && t > resets[i].start + window &&
          (resets[i].finish == 0 || t <= resets[i].finish))
        return 1;
    return 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Writer
  // ---------------------------------------------------------------------------
  // Read-side clear seen by the writer
  // Each pulse must follow a read-side reset by at most two edges more than
  // the synchronizer takes, and no word is accepted in its cycle.
  always @(posedge wr_clk)
    if (CELL_FIFO && wr_far_clear) begin
      bit explained;
      explained = 0;
      for (int i = 0; i < reset_count; i++)
        if (!resets[i].write_side && resets[i].start <= $time
            && $time <= resets[i].start + (see_edges + 2) * wr_period)
          explained = 1;
      checks++;
      if (!explained) begin
        clears_unexplained++;
        fail("wr_far_clear without a read-side reset");
      end
      checks++;
      if (wr_valid && wr_ready) fail("write accepted in the cycle of wr_far_clear");
      clear_time.push_back($time);
    end

  always @(posedge wr_clk) begin
    if (wr_valid && wr_ready) begin
      checks++;
      if (wr_rst) fail("write accepted during write reset");
      if (in_far_reset(1, $time)) fail("write accepted during read reset");
      if (wr_data != pattern(wr_seq)) fail("testbench data mismatch");
      accept_time[wr_seq] = $time;
      read_time[wr_seq]   = -1;
      held_write[wr_seq]  = rd_rst || rd_request;
      if (waiting_first && !wr_rst && !rd_rst) begin
        waiting_first = 0;
        if ($time - both_released > worst_first) worst_first = $time - both_released;
      end
      wr_seq++;
      wr_valid <= 0;
      if (!waiting_first) wr_force = 0;
    end
    if (CELL_FIFO && wr_level > (1 << DEPTH_LOG2)) fail("wr_level above depth");

    if (wr_force || wr_rst || rd_rst)
      wr_valid <= 1;
    else if (traffic && (wr_valid && !wr_ready || $urandom_range(99) < wr_percent))
      wr_valid <= 1;
    else if (!(wr_valid && !wr_ready))
      wr_valid <= 0;
    wr_data <= pattern(wr_seq);
  end

  // ---------------------------------------------------------------------------
  // Reader
  // ---------------------------------------------------------------------------
  logic          held_valid = 0;
  logic [W-1:0]  held_data;

  always @(posedge rd_clk) begin
    if (rd_valid && !rd_ready && !rd_rst) begin
      held_valid = 1;
      held_data  = rd_data;
    end else if (rd_valid && held_valid && rd_data != held_data) begin
      fail("read data changed while waiting for ready");
    end

    if (rd_valid && rd_ready) begin
      int seq = int'(rd_data[31:0]);
      held_valid = 0;
      checks++;
      reads++;
      if (rd_rst) fail("read delivered during read reset");
      if (in_far_reset(0, $time)) fail("read delivered during write reset");
      if (seq <= last_read)
        fail($sformatf("item %0d read after %0d (duplicate or reordered)", seq, last_read));
      else if (seq >= wr_seq)
        fail($sformatf("phantom item %0d, only %0d written", seq, wr_seq));
      else if (rd_data != pattern(seq))
        fail($sformatf("item %0d corrupted", seq));
      else if (held_write[seq])
        fail($sformatf("item %0d accepted while the read side's reset request was high", seq));
      else begin
        // An item written before a reset must not come out after it.
        for (int i = 0; i < reset_count; i++)
          if (resets[i].start > accept_time[seq] &&
              $time > resets[i].start + see_edges * rd_period)
            fail($sformatf("item %0d survived a reset at %0t", seq, resets[i].start));
        read_time[seq] = $time;
        last_read = seq;
        if (!wr_rst && !rd_rst) rd_force = 0;
      end
    end else if (!rd_valid) begin
      held_valid = 0;
    end

    if (rd_force || rd_rst || wr_rst)
      rd_ready <= 1;
    else
      rd_ready <= $urandom_range(99) < rd_percent;
  end

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  task automatic reset_side(input bit write_side);
    int     hold;
    int     slot;
    longint gap;

    slot = reset_count++;
    resets[slot].write_side = write_side;
    resets[slot].start  = 64'h3fff_ffff_ffff_ffff;
    resets[slot].finish = 0;

    // assertion at a random phase, release on the side's own clock
    #($urandom_range(write_side ? wr_period : rd_period));
    resets[slot].start = $time;
    if (write_side) wr_rst = 1; else rd_rst = 1;
    wr_force = 1;
    rd_force = 1;

    case ($urandom_range(3))
      0:       hold = 1;
      1:       hold = $urandom_range(8, 2);
      default: hold = $urandom_range(40, 9);
    endcase

    if (write_side && stop_clock && $urandom_range(3) == 0) begin
      gap = longint'($urandom_range(200, 20)) * wr_period;
      wr_stop = 1;
      #(gap);
      wr_stop = 0;
    end

    if (write_side) begin
      repeat (hold) @(posedge wr_clk);
      wr_rst <= 0;
      @(posedge wr_clk);
    end else begin
      repeat (hold) @(posedge rd_clk);
      rd_rst <= 0;
      @(posedge rd_clk);
    end
    resets[slot].finish = $time;
  endtask

  // Overlapping resets. One side is reset again a few of its cycles after its
  // reset request falls, once or twice, so that its epoch can come back to an
  // earlier value, sometimes with a reset of the other side while the last
  // request is high.
  // The reset is asserted in the second half of an own cycle, so it never
  // meets an own edge at the same instant.
  task automatic pulse(input bit write_side);
    int slot;
    if (write_side) begin
      @(negedge wr_clk);
      #($urandom_range(wr_period / 2 - 1, 1));
    end else begin
      @(negedge rd_clk);
      #($urandom_range(rd_period / 2 - 1, 1));
    end
    slot = reset_count++;
    resets[slot] = '{write_side, $time, 0};
    if (write_side) wr_rst = 1; else rd_rst = 1;
    wr_force = 1;
    rd_force = 1;
    if (write_side) begin
      repeat (2) @(posedge wr_clk);
      wr_rst <= 0;
      @(posedge wr_clk);
    end else begin
      repeat (2) @(posedge rd_clk);
      rd_rst <= 0;
      @(posedge rd_clk);
    end
    resets[slot].finish = $time;
  endtask

  task automatic overlap_round(input bit write_side, input int gap, input bit other_too);
    pulse(write_side);
    repeat ($urandom_range(1)) begin
      if (write_side) begin
        @(negedge wr_request);
        repeat (gap) @(posedge wr_clk);
      end else begin
        @(negedge rd_request);
        repeat (gap) @(posedge rd_clk);
      end
      pulse(write_side);
    end
    if (write_side) begin
      @(negedge wr_request);
      repeat (gap) @(posedge wr_clk);
    end else begin
      @(negedge rd_request);
      repeat (gap) @(posedge rd_clk);
    end
    if (other_too)
      fork
        pulse(write_side);
        begin
          #($urandom_range(4 * (write_side ? wr_period : rd_period)));
          if (write_side ? wr_request : rd_request) pulse(!write_side);
        end
      join
    else
      pulse(write_side);
  endtask

  always @(negedge wr_rst or negedge rd_rst) begin
    #1;
    if (!wr_rst && !rd_rst) begin
      both_released = $time;
      waiting_first = 1;
    end
  end

  initial begin
    int      seed = 1;
    longint  end_time;
    int      first_limit;

    void'($value$plusargs("wr_period=%d", wr_period));
    void'($value$plusargs("rd_period=%d", rd_period));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("wr_percent=%d", wr_percent));
    void'($value$plusargs("rd_percent=%d", rd_percent));
    void'($value$plusargs("stop_clock=%d", stop_clock));
    void'($value$plusargs("overlap=%d", overlap));
    void'($value$plusargs("see_edges=%d", see_edges));
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));

    // power-up reset of both sides, released separately
    resets[0] = '{1, 0, 0};
    resets[1] = '{0, 0, 0};
    reset_count = 2;
    fork
      begin repeat ($urandom_range(12, 3)) @(posedge wr_clk); wr_rst <= 0;
            @(posedge wr_clk); resets[0].finish = $time; end
      begin repeat ($urandom_range(12, 3)) @(posedge rd_clk); rd_rst <= 0;
            @(posedge rd_clk); resets[1].finish = $time; end
    join

    end_time = longint'(cycles) * wr_period;
    while (overlap && $time < end_time && reset_count < MAX_RESETS - 4) begin
      #(longint'($urandom_range(300, 30)) * slow_period());
      overlap_round($urandom_range(1), $urandom_range(6, 0), $urandom_range(1));
    end
    while (!overlap && $time < end_time && reset_count < MAX_RESETS - 4) begin
      #(longint'($urandom_range(1500, 30)) * slow_period());
      case ($urandom_range(9))
        0:       fork reset_side(1); reset_side(0); join
        1, 2, 3, 4: reset_side(1);
        default: reset_side(0);
      endcase
    end

    // drain
    #(20 * slow_period());
    traffic = 0;
    #(longint'(4 << DEPTH_LOG2) * slow_period() + 100 * slow_period());

    // every unread item needs a reset after its acceptance and before the
    // next item that was read
    begin
      longint next_read = $time;
      for (int seq = wr_seq - 1; seq >= 0; seq--) begin
        if (read_time[seq] >= 0) begin
          next_read = read_time[seq];
        end else begin
          bit excused = 0;
          for (int i = 0; i < reset_count; i++)
            if (accept_time[seq] < resets[i].start + see_edges * wr_period &&
                resets[i].start < next_read)
              excused = 1;
          checks++;
          if (!excused) fail($sformatf("item %0d lost without a reset", seq));
        end
      end
    end

    // A word lost while the write side stayed out of reset must be followed
    // by wr_far_clear before the next word that is delivered is accepted.
    if (CELL_FIFO)
      for (int seq = 0; seq < wr_seq; seq++)
        if (read_time[seq] < 0) begin
          longint next_accept;
          bit     own_reset;
          bit     signalled;
          next_accept = $time;
          for (int later = seq + 1; later < wr_seq; later++)
            if (read_time[later] >= 0) begin
              next_accept = accept_time[later];
              break;
            end
          own_reset   = 0;
          signalled   = 0;
          for (int i = 0; i < reset_count; i++)
            if (resets[i].write_side && resets[i].start + wr_period > accept_time[seq]
                && resets[i].start < next_accept)
              own_reset = 1;
          foreach (clear_time[k])
            if (clear_time[k] > accept_time[seq] && clear_time[k] <= next_accept)
              signalled = 1;
          if (!own_reset) begin
            checks++;
            if (signalled)
              losses_signalled++;
            else
              fail($sformatf("item %0d accepted at %0t lost by a read-side reset without wr_far_clear before %0t",
                             seq, accept_time[seq], next_accept));
          end
        end

    if (CELL_FIFO) begin
      int read_resets;
      read_resets = 0;
      for (int i = 2; i < reset_count; i++)
        if (!resets[i].write_side) read_resets++;
      checks++;
      if (read_resets > 0 && clear_time.size() == 0)
        fail($sformatf("%0d read-side resets and no wr_far_clear", read_resets));
    end

    first_limit = 10 * (wr_period + rd_period);
    checks++;
    if (worst_first > first_limit)
      fail($sformatf("first transfer %0d ps after release, limit %0d", worst_first, first_limit));
    checks++;
    if (wr_order_errors + rd_order_errors > 0 || wr_order_checks < 10 || rd_order_checks < 10)
      fail($sformatf("reset handshake order: %0d of %0d write-side and %0d of %0d read-side request falls out of order",
                     wr_order_errors, wr_order_checks, rd_order_errors, rd_order_checks));
    checks++;
    if (reset_count < 20 || reads < 1000)
      fail($sformatf("too little activity: %0d resets, %0d reads", reset_count, reads));

    if (CELL_FIFO) $write("async_fifo depth %0d, %0d clears seen by the writer, %0d lost words signalled: ",
                          1 << DEPTH_LOG2, clear_time.size(), losses_signalled);
    else           $write("toggle_xfer: ");
    $display("%0d written, %0d read, %0d resets, %0d request falls in order, first transfer %0d ps after release",
             wr_seq, reads, reset_count, wr_order_checks + rd_order_checks - wr_order_errors - rd_order_errors,
             worst_first);
    $display("%0d passed, %0d failed", errors == 0 ? checks : checks - errors, errors);
    if (errors != 0) $fatal(1, "crossing test failed");
    $finish;
  end

endmodule

// ============================================================================
// Reset handshake order of one side
// ============================================================================
// A request may fall only after it has been answered (the far echo equal to
// this side's epoch) in two consecutive cycles, and only after the pointer
// or toggle was cleared in the first of them. An answer seen for one cycle
// can be the stale end of an earlier handshake that a late synchronizer flop
// stretched.
module handshake_order #(
  parameter string SIDE = ""
) (
  input  logic clk,
  input  logic req,
  input  logic far_ack,
  input  logic cleared,
  output int   checks,
  output int   errors
);

  logic req_last     = 1'b0;
  logic ack_last     = 1'b0;
  logic ack_before   = 1'b0;
  logic cleared_last = 1'b0;

  initial begin
    checks = 0;
    errors = 0;
  end

  // sampled on the falling edge, away from the edge that moves the registers
  always @(negedge clk) begin
    if (req_last && !req) begin
      checks++;
      if (!(ack_last && ack_before && cleared_last)) begin
        string pointer;
        if (cleared_last) pointer = "cleared";
        else              pointer = "not yet cleared";
        errors++;
        if (errors <= 5)
          $display("FAIL %0t ps: %s request fell with the answer seen in %0d of the last two cycles and the pointer %s",
                   $time, SIDE, int'(ack_last) + int'(ack_before), pointer);
      end
    end
    ack_before   = ack_last;
    ack_last     = far_ack;
    req_last     = req;
    cleared_last = cleared;
  end

endmodule
