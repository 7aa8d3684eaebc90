// ============================================================================
// tb_chain_matcher.sv
// Chain matcher testbench against the model's records
// ============================================================================

`timescale 1ps / 1ps

module tb_chain_matcher;
  import dedop_pkg::*;

  localparam int PERIOD       = 8333;        // 120 MHz
  localparam int MAX_LINES    = 65536;
  localparam int MAX_RECORDS  = 65536;
  localparam int MAX_SEGMENTS = 256;
  localparam int POWER_UP     = 8;           // cycles of rst at the start
  localparam int STALL_LIMIT  = 20_000;      // cycles without a transfer or outcome
  localparam int CYCLE_LIMIT  = 5_000_000;
  localparam int TAIL_CYCLES  = 500;         // watched for stray records at the end
  localparam int SHOWN        = 8;           // failures printed per kind

  localparam logic [7:0] REC_CHAIN = 8'h04;

  // --------------------------------------------------------------------------
  // Clock and unit under test
  // --------------------------------------------------------------------------
  logic       clk = 1'b0;
  logic       rst = 1'b0;
  logic       clear = 1'b0;
  logic       in_valid = 1'b0;
  logic       in_ready;
  record_t    in_data = '0;
  logic       in_enable = 1'b0;
  logic       in_first;
  logic [3:0] in_chan_tol = '0;
  logic [3:0] in_drift_tol = '0;
  logic       out_valid;
  logic       out_ready = 1'b0;
  record_t    out_data;
  logic       closed_valid = 1'b0;
  logic       closed_as_block = 1'b0;

  always #(PERIOD / 2) clk = ~clk;

  // First hit of a block, formed from the records taken, as the search core
  // forms it from the records it sends
  logic        sent_open = 1'b0;
  logic [31:0] sent_block = '0;

  assign in_first = in_data[127:120] == REC_HIT && (!sent_open || in_data[95:64] != sent_block);

  always @(posedge clk) begin
    if (rst || clear) begin
      sent_open <= 1'b0;
    end else if (in_valid && in_ready) begin
      if (in_data[127:120] == REC_HIT) begin
        sent_open  <= 1'b1;
        sent_block <= in_data[95:64];
      end else if (in_data[127:120] == REC_BLOCK || in_data[127:120] == REC_GAP) begin
        sent_open <= 1'b0;
      end
    end
  end

  chain_matcher #(.TABLE(1024)) u_matcher (
    .clk             (clk),
    .rst             (rst),
    .clear           (clear),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_data         (in_data),
    .in_enable       (in_enable),
    .in_first        (in_first),
    .in_chan_tol     (in_chan_tol),
    .in_drift_tol    (in_drift_tol),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_data        (out_data),
    .closed_valid    (closed_valid),
    .closed_as_block (closed_as_block)
  );

  // --------------------------------------------------------------------------
  // Case files
  // --------------------------------------------------------------------------
  string   case_dir;
  int      line_count = 0;
  byte     kind [MAX_LINES];
  record_t line_record [MAX_LINES];
  int      field [MAX_LINES][6];

  int      record_count = 0;
  record_t expected [MAX_RECORDS];
  int      segment_count = 0;
  int      segment_end [MAX_SEGMENTS];
  bit      segment_prefix [MAX_SEGMENTS];

  int      waits_required = 0;
  int      strays_required = 0;

  task automatic read_case();
    int fd, n;
    string text, word;
    byte letter;

    fd = $fopen({case_dir, "/stimulus.txt"}, "r");
    if (fd == 0) $fatal(1, "cannot open %s/stimulus.txt", case_dir);
    while ($fgets(text, fd) > 0) begin
      if (line_count >= MAX_LINES) $fatal(1, "stimulus.txt longer than %0d lines", MAX_LINES);
      letter = text.getc(0);
      kind[line_count] = letter;
      for (int k = 0; k < 6; k++) field[line_count][k] = 0;
      case (letter)
        "R": n = $sscanf(text, "R %h %d %d %d %d", line_record[line_count], field[line_count][0],
                         field[line_count][1], field[line_count][2], field[line_count][3]) - 4;
        "B": n = $sscanf(text, "B %d", field[line_count][0]);
        "M": n = $sscanf(text, "M %d %d %d %d %d %d", field[line_count][0], field[line_count][1],
                         field[line_count][2], field[line_count][3], field[line_count][4],
                         field[line_count][5]) - 5;
        "C", "X": n = $sscanf(text.substr(1, text.len() - 1), "%d %d", field[line_count][0],
                              field[line_count][1]) - 1;
        "D": n = $sscanf(text, "D %d %d %d", field[line_count][0], field[line_count][1], field[line_count][2]) - 2;
        "Q": begin
          n = $sscanf(text, "Q %s %d", word, field[line_count][0]) - 1;
          field[line_count][1] = word == "strays";
          if (word != "waits" && word != "strays") n = 0;
        end
        "Z": n = 1;
        default: n = 0;
      endcase
      if (n != 1) $fatal(1, "stimulus.txt line %0d unparsed: %s", line_count + 1, text);
      line_count++;
    end
    $fclose(fd);
    if (line_count == 0 || kind[line_count - 1] != "Z") $fatal(1, "stimulus.txt does not end in Z");

    fd = $fopen({case_dir, "/expected.txt"}, "r");
    if (fd == 0) $fatal(1, "cannot open %s/expected.txt", case_dir);
    while ($fgets(text, fd) > 0) begin
      if (text.getc(0) == "E") begin
        if (record_count >= MAX_RECORDS) $fatal(1, "expected.txt holds more than %0d records", MAX_RECORDS);
        if ($sscanf(text, "E %h", expected[record_count]) != 1) $fatal(1, "expected.txt record unparsed: %s", text);
        record_count++;
      end else if ($sscanf(text, "S %s", word) == 1 && (word == "full" || word == "prefix")
                   && segment_count < MAX_SEGMENTS) begin
        segment_end[segment_count] = record_count;
        segment_prefix[segment_count] = word == "prefix";
        segment_count++;
      end else begin
        $fatal(1, "expected.txt line unparsed: %s", text);
      end
    end
    $fclose(fd);
    if (segment_count == 0) $fatal(1, "expected.txt has no segment");
  endtask

  function automatic bit closing(record_t record);
    return record[127:120] == REC_GAP || record[127:120] == REC_BLOCK;
  endfunction

  // --------------------------------------------------------------------------
  // Score
  // --------------------------------------------------------------------------
  int passed = 0;
  int failed = 0;

  function automatic void check(bit ok, string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endfunction

  longint cycle = 0;
  longint last_progress = 0;

  // output against the expected segments
  int segment = 0;
  int segment_start = 0;
  int pointer = 0;
  int segment_bad = 0;
  int shown_bad = 0;

  // outcomes of closing records, as the record FIFO reports them
  int     accepted_outcome [$];
  longint delivery_due [$];
  bit     delivery_value [$];
  int     pending = 0;
  longint last_due = 0;
  longint outcome_edge [$];
  int     closings_out = 0;
  int     strays = 0;
  bit     stray_clear = 1'b0;
  longint last_closing_edge = 0;

  // block timing
  longint block_offer [$];
  int     block_bound [$];
  bit     bound_open = 1'b0;
  int     bound_next = 0;
  int     timed = 0;
  real    worst_ratio = 0.0;

  // protocol and coverage counters
  int ready_in_reset = 0;
  int valid_in_reset = 0;
  int unknown_outputs = 0;
  int order_violations = 0;
  int unmatched_closings = 0;
  int waits = 0;
  int records_in = 0;
  int records_out = 0;
  int chains_out = 0;
  int overflows_out = 0;
  int resets = 0;
  int strays_given = 0;

  // --------------------------------------------------------------------------
  // Pacing
  // --------------------------------------------------------------------------
  int gap_percent = 0;
  int long_gap_percent = 0;
  int ready_percent = 100;
  int stall_permille = 0;
  int delay_min = 1;
  int delay_max = 1;
  int gap_left = 0;
  int stall_left = 0;

  function automatic int next_gap();
    int gap = 0;
    if ($urandom_range(99) < gap_percent) gap = $urandom_range(4, 1);
    if ($urandom_range(99) < long_gap_percent) gap = $urandom_range(300, 20);
    return gap;
  endfunction

  // --------------------------------------------------------------------------
  // Segments
  // --------------------------------------------------------------------------
  // Output before a clear or reset may stop anywhere in its segment when the
  // segment is a prefix; otherwise every record of it must have left.
  task automatic end_segment();
    int want = segment_end[segment] - segment_start;
    int got = pointer - segment_start;
    string rule = segment_prefix[segment] ? "a prefix" : "all";
    check(segment_bad == 0 && (segment_prefix[segment] || got == want),
          $sformatf("segment %0d: %0d of %0d records out (%s required), %0d wrong or extra", segment, got, want,
                    rule, segment_bad));
    segment_start = segment_end[segment];
    pointer = segment_start;
    segment_bad = 0;
    if (segment + 1 < segment_count) segment++;
  endtask

  // The outcomes of records already sent still arrive after a clear, because
  // the core's output keeps them through an sdram reset, and the next record
  // waits for them. A core reset empties the record FIFO, so after rst none
  // arrive.
  task automatic flush(bit keep_outcomes);
    accepted_outcome.delete();
    if (keep_outcomes) begin
      strays = pending;
    end else begin
      delivery_due.delete();
      delivery_value.delete();
      pending = 0;
      last_due = 0;
    end
    outcome_edge.delete();
    block_offer.delete();
    block_bound.delete();
    closings_out = 0;
    bound_open = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Transfers seen at one edge
  // --------------------------------------------------------------------------
  bit      seen_rst, seen_clear, seen_in, seen_out, seen_closed, seen_ready, seen_valid, seen_unknown;
  record_t seen_data;

  int  line = 0;
  bit  offering = 1'b0;
  int  last_type = 0;
  longint offer_edge = 0;

  task automatic take_input();
    record_t record = line_record[line];
    records_in++;
    if (closing(record)) accepted_outcome.push_back(field[line][3]);
    last_type = record[127:120];
    line++;
    offering = 1'b0;
    gap_left = next_gap();
  endtask

  task automatic take_output();
    record_t record = seen_data;
    bit first_hit;
    records_out++;

    // record against the model
    if (pointer < segment_end[segment]) begin
      first_hit = expected[pointer][127:120] == REC_HIT
                  && (pointer == segment_start || closing(expected[pointer - 1]));
      if (record !== expected[pointer]) begin
        segment_bad++;
        shown_bad++;
        if (shown_bad <= SHOWN)
          $display("record %0d (segment %0d, cycle %0d): got %032x, expected %032x", pointer, segment, cycle,
                   record, expected[pointer]);
      end
      if (first_hit && pending > 0) begin
        order_violations++;
        if (order_violations <= SHOWN)
          $display("record %0d: first hit of a block left with %0d closing outcome(s) outstanding", pointer,
                   pending);
      end
    end else begin
      segment_bad++;
      shown_bad++;
      if (shown_bad <= SHOWN)
        $display("record %0d (segment %0d, cycle %0d): got %032x beyond the segment", pointer, segment, cycle,
                 record);
    end
    pointer++;

    if (record[127:120] == REC_CHAIN) chains_out++;
    if (record[127:120] == REC_BLOCK && record[112]) overflows_out++;
    if (!closing(record)) return;

    // the record FIFO reports the outcome after a delay, in order
    if (accepted_outcome.size() == 0) begin
      unmatched_closings++;
    end else begin
      longint due = cycle + $urandom_range(delay_max, delay_min);
      if (due <= last_due) due = last_due + 1;
      last_due = due;
      delivery_due.push_back(due);
      delivery_value.push_back(accepted_outcome.pop_front() != 0);
      pending++;
    end

    // cycles of the block, from its first offer or the end of the block ahead
    if (block_offer.size() > 0) begin
      longint start = block_offer.pop_front();
      int bound = block_bound.pop_front();
      longint cycles;
      if (closings_out > 0 && last_closing_edge + 1 > start) start = last_closing_edge + 1;
      if (closings_out > 0 && outcome_edge.size() >= closings_out && outcome_edge[closings_out - 1] + 1 > start)
        start = outcome_edge[closings_out - 1] + 1;
      cycles = cycle - start + 1;
      if (bound > 0) begin
        timed++;
        check(cycles <= bound, $sformatf("block closing at record %0d took %0d cycles, bound %0d",
                                         pointer - 1, cycles, bound));
        $display("timed block %0d: %0d cycles, bound %0d", timed, cycles, bound);
        if (real'(cycles) / real'(bound) > worst_ratio) worst_ratio = real'(cycles) / real'(bound);
      end
    end
    closings_out++;
    last_closing_edge = cycle;
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------
  int  reset_left = POWER_UP;
  bit  in_reset = 1'b1;
  bit  clear_before = 1'b0;
  longint reset_at = -1;
  longint release_edge = 0;
  bit  input_done = 1'b0;
  int  drain_idle = -1;
  longint tail_start = -1;

  // Control lines up to the next record or a line that must wait.
  task automatic control_lines();
    while (line < line_count) begin
      case (kind[line])
        "B": begin bound_open = 1'b1; bound_next = field[line][0]; line++; end
        "M": begin
          gap_percent = field[line][0];
          long_gap_percent = field[line][1];
          ready_percent = field[line][2];
          stall_permille = field[line][3];
          delay_min = field[line][4];
          delay_max = field[line][5];
          line++;
        end
        "Q": begin
          if (field[line][1] != 0) strays_required = field[line][0];
          else waits_required = field[line][0];
          line++;
        end
        default: return;
      endcase
    end
  endtask

  task automatic offer();
    in_valid     = 1'b1;
    in_data      = line_record[line];
    in_enable    = field[line][0] != 0;
    in_chan_tol  = 4'(field[line][1]);
    in_drift_tol = 4'(field[line][2]);
    offering = 1'b1;
    offer_edge = in_reset ? release_edge : cycle + 1;
    if (bound_open) begin
      block_offer.push_back(offer_edge);
      block_bound.push_back(bound_next);
      bound_open = 1'b0;
    end
    if (line_record[line][127:120] == REC_HIT && last_type != REC_HIT && last_type != REC_CHAIN
        && last_type != 0 && pending + accepted_outcome.size() > 0)
      waits++;
  endtask

  task automatic idle_input();
    in_valid     = 1'b0;
    in_data      = {$urandom, $urandom, $urandom, $urandom};
    in_enable    = 1'($urandom);
    in_chan_tol  = 4'($urandom);
    in_drift_tol = 4'($urandom);
  endtask

  task automatic start_reset();
    bit is_clear = kind[line] == "C";
    reset_left = field[line][1];
    release_edge = cycle + reset_left + 1;
    stray_clear = is_clear;
    if (is_clear) clear = 1'b1;
    else rst = 1'b1;
    idle_input();
    offering = 1'b0;
    if (!stray_clear) closed_valid = 1'b0;
    reset_at = -1;
    resets++;
    line++;
  endtask

  task automatic drive_input();
    // a reset that follows the record on offer starts when its wait is over
    if (offering && line + 1 < line_count && (kind[line + 1] == "C" || kind[line + 1] == "X")
        && cycle >= offer_edge + field[line + 1][0]) begin
      line++;
      start_reset();
      return;
    end
    if (offering) return;

    control_lines();
    idle_input();
    if (line >= line_count) return;
    case (kind[line])
      "R": begin
        if (gap_left > 0) gap_left--;
        else if (strays == 0) offer();
      end
      "C", "X": begin
        if (reset_at < 0) reset_at = offer_edge + field[line][0];
        if (cycle >= reset_at) start_reset();
      end
      "D": begin
        if (pointer >= field[line][0] && (pending == 0 || field[line][2] == 0)) begin
          if (drain_idle < 0) drain_idle = field[line][1];
          if (drain_idle == 0) line++;
          drain_idle--;
        end
      end
      "Z": input_done = 1'b1;
      default: $fatal(1, "stimulus line %0d of kind %c reached", line + 1, kind[line]);
    endcase
  endtask

  task automatic drive_output();
    if (stall_left > 0) begin
      stall_left--;
      out_ready = 1'b0;
    end else if ($urandom_range(999) < stall_permille) begin
      stall_left = $urandom_range(3000, 100);
      out_ready = 1'b0;
    end else begin
      out_ready = $urandom_range(99) < ready_percent;
    end

    closed_valid    = 1'b0;
    if ((!in_reset || strays > 0) && delivery_due.size() > 0 && delivery_due[0] <= cycle + 1) begin
      void'(delivery_due.pop_front());
      closed_valid    = 1'b1;
      closed_as_block = delivery_value.pop_front();
    end else begin
      closed_as_block = 1'($urandom);
    end
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) case_dir = "case";
    read_case();
    #1 rst = 1'b1;
    release_edge = POWER_UP + 1;

    // Levels are sampled at the falling edge and scored as the transfers of
    // the next rising edge. Inputs change 1 ps after that edge, so the unit
    // never sees a new input value at the edge where it was driven.
    forever begin
      @(negedge clk);
      seen_rst          = rst;
      seen_clear        = clear;
      seen_in           = in_valid && in_ready;
      seen_out          = out_valid && out_ready;
      seen_closed       = closed_valid;
      seen_ready        = in_ready;
      seen_valid        = out_valid;
      seen_data         = out_data;
      seen_unknown      = $isunknown(in_ready) || $isunknown(out_valid) || (out_valid && $isunknown(out_data));
      @(posedge clk);
      cycle++;
      #1;

      // transfers at this edge, none while reset is seen
      if (cycle > 1 && seen_unknown) unknown_outputs++;
      if (seen_rst || (seen_clear && clear_before)) begin
        if (seen_ready) ready_in_reset++;
        if (seen_valid) valid_in_reset++;
      end else begin
        if (seen_in) begin take_input(); last_progress = cycle; end
        if (seen_out) begin take_output(); last_progress = cycle; end
      end
      if (seen_closed) begin
        pending--;
        if (strays > 0) begin
          strays--;
          strays_given++;
        end else begin
          outcome_edge.push_back(cycle);
        end
        last_progress = cycle;
      end
      if ((seen_rst || seen_clear) && !in_reset) begin
        end_segment();
        flush(stray_clear);
        in_reset = 1'b1;
      end
      clear_before = seen_clear;

      // reset in progress, with the next record offered for its release
      if (in_reset) begin
        last_progress = cycle;
        if (reset_left > 0) reset_left--;
        if (reset_left == 0 && (seen_rst || seen_clear)) begin
          rst = 1'b0;
          clear = 1'b0;
          release_edge = cycle + 1;
        end else if (!seen_rst && !seen_clear) begin
          in_reset = 1'b0;
        end
        if (in_reset) begin
          control_lines();
          if (!offering && strays == 0 && line < line_count && kind[line] == "R") offer();
          drive_output();
          continue;
        end
      end

      drive_input();
      drive_output();

      // end of the run
      if (input_done && pointer >= segment_end[segment_count - 1] && pending == 0 && tail_start < 0)
        tail_start = cycle;
      if (tail_start >= 0 && cycle >= tail_start + TAIL_CYCLES) break;
      if (cycle - last_progress > STALL_LIMIT || cycle >= CYCLE_LIMIT) begin
        $display("no progress at cycle %0d: line %0d of %0d, record %0d of %0d, %0d outcome(s) outstanding, in_ready %0d out_valid %0d",
                 cycle, line + 1, line_count, pointer, record_count, pending, in_ready, out_valid);
        break;
      end
    end

    // final checks
    end_segment();
    check(tail_start >= 0, $sformatf("run ended with every record out and every outcome given (%0d cycles)", cycle));
    check(ready_in_reset == 0, $sformatf("in_ready high at %0d edges in rst or clear", ready_in_reset));
    check(valid_in_reset == 0, $sformatf("out_valid high at %0d edges in rst or clear", valid_in_reset));
    check(unknown_outputs == 0, $sformatf("unknown in_ready, out_valid or out_data at %0d edges", unknown_outputs));
    check(order_violations == 0,
          $sformatf("%0d first hits left before the outcome of the closing record ahead", order_violations));
    check(unmatched_closings == 0, $sformatf("%0d closing records out with none taken in", unmatched_closings));
    check(waits >= waits_required,
          $sformatf("%0d first hits offered while an outcome was outstanding, %0d required", waits, waits_required));
    check(strays_given >= strays_required,
          $sformatf("%0d outcomes given after a clear for records sent before it, %0d required", strays_given,
                    strays_required));

    $display("%0d cycles, %0d records in, %0d out, %0d chain records, %0d overflow bits, %0d resets, %0d waits, %0d strays",
             cycle, records_in, records_out, chains_out, overflows_out, resets, waits, strays_given);
    if (timed > 0) $display("%0d timed blocks, worst %.3f of the bound", timed, worst_ratio);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "chain matcher test failed");
    $finish;
  end

endmodule
