// ============================================================================
// chain_matcher.sv
// Block-to-block hit chaining on the record stream
// ============================================================================

module chain_matcher
  import dedop_pkg::*;
#(
  parameter int TABLE = 1024
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,

  // Records in block order, with the settings of their block. in_first
  // marks the first hit of a block (after a block or gap record, a clear,
  // or a hit of another block). The sender forms it a stage ahead, because
  // the block compare does not fit ahead of the queue writes.
  input  logic        in_valid,
  output logic        in_ready,
  input  record_t     in_data,
  input  logic        in_enable,
  input  logic        in_first,
  input  logic [3:0]  in_chan_tol,
  input  logic [3:0]  in_drift_tol,

  // the same records with chain records and the overflow bit
  output logic        out_valid,
  input  logic        out_ready,
  output record_t     out_data,

  // outcome of each closing record at the record FIFO, in order
  input  logic        closed_valid,
  input  logic        closed_as_block,

  // no record held, from the input queue to the output register
  output logic        empty
);

  localparam int INDEX_W   = TABLE > 1 ? $clog2(TABLE) : 1;
  localparam int COUNT_W   = INDEX_W + 1;
  localparam int NUMBER_W  = 27;
  localparam int POS_W     = CHAN_W + 2;
  localparam int REACH     = MAX_DRIFT + (MAX_DRIFT + (ROWS - 1) / 2) / (ROWS - 1);
  localparam int GAP_STEPS = 8;

  localparam int QUEUE_LOG2  = 5;
  localparam int SPAN_LOG2   = 4;
  localparam int RESULT_LOG2 = 4;

  // --------------------------------------------------------------------------
  // Types
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [CHAN_W-1:0] start;
    logic signed [7:0] drift;
    logic [3:0]        chan_tol;
    logic [3:0]        drift_tol;
  } probe_t;

  typedef struct packed {
    logic   hit;
    logic   first;
    probe_t probe;
  } lookup_t;

  typedef struct packed {
    logic [QUEUE_LOG2:0]     index;
    logic                    first;
    probe_t                  probe;
    logic signed [POS_W-1:0] lower;
    logic signed [POS_W-1:0] upper;
  } stage_t;

  typedef struct packed {
    logic hit;
    logic block;
    logic gap;
    logic first;
    logic enable;
  } kind_t;

  typedef struct packed {
    record_t    data;
    logic       enable;
    logic       first;
    logic [2:0] round;
    logic       hit;
    logic       block;
    logic       gap;
  } held_t;

  typedef struct packed {
    logic [CHAN_W-1:0]   start;
    logic signed [7:0]   drift;
    logic [15:0]         power;
    logic [NUMBER_W-1:0] first_block;
    logic [CHAN_W-1:0]   first_start;
    logic [2:0]          round;
  } entry_t;

  typedef struct packed {
    logic [CHAN_W-1:0]   start;
    logic signed [7:0]   drift;
    logic [15:0]         power;
    logic [NUMBER_W-1:0] first_block;
    logic [CHAN_W-1:0]   first_start;
  } candidate_t;

  typedef struct packed {
    logic                linked;
    logic [CHAN_W-1:0]   start;
    logic signed [7:0]   drift;
    logic [NUMBER_W-1:0] first_block;
    logic [CHAN_W-1:0]   first_start;
  } link_t;

  typedef struct packed {
    logic   first;
    logic   last;
    logic   read;
    probe_t probe;
  } slot_t;

  // |R(D)|, D / 31 rounded to the nearest integer, for every 8-bit D. It is
  // looked up bit by bit in constants, so it costs no carry chain.
  function automatic logic [255:0] round_bit(input int bit_index);
    logic [255:0] mask;
    int           size;
    mask = '0;
    for (int value = 0; value < 256; value++) begin
      size = value < 128 ? value : 256 - value;
      mask[value] = 1'(((size + (ROWS - 1) / 2) / (ROWS - 1)) >> bit_index);
    end
    return mask;
  endfunction

  localparam logic [255:0] ROUND_0 = round_bit(0);
  localparam logic [255:0] ROUND_1 = round_bit(1);
  localparam logic [255:0] ROUND_2 = round_bit(2);

  function automatic logic [2:0] round_of(input logic [7:0] drift);
    return {ROUND_2[drift], ROUND_1[drift], ROUND_0[drift]};
  endfunction

  function automatic logic [COUNT_W-1:0] middle(input logic [COUNT_W-1:0] low, input logic [COUNT_W-1:0] high);
    return COUNT_W'(({1'b0, low} + {1'b0, high}) >> 1);
  endfunction

  // x <= bound from the borrow of a subtraction, so it maps to a carry chain
  function automatic logic not_above(input logic [CHAN_W-1:0] x, input logic [CHAN_W-1:0] bound);
    logic [CHAN_W:0] difference;
    difference = {1'b0, bound} - {1'b0, x};
    return !difference[CHAN_W];
  endfunction

  function automatic logic signed [POS_W-1:0] position(input logic [CHAN_W-1:0] channel);
    return POS_W'(channel);
  endfunction

  // ==========================================================================
  // Control state
  // ==========================================================================
  logic                  cur_bank;
  logic [COUNT_W-1:0]    cur_count;
  logic                  prev_valid;
  logic [COUNT_W-1:0]    prev_count;
  logic [NUMBER_W-1:0]   prev_number;
  logic                  overflow;
  logic                  out_full, out_closing, out_chained, out_waiting;
  logic [NUMBER_W-1:0]   out_number;
  logic [COUNT_W-1:0]    out_count, latest_count, outcome_count;
  logic [3:0]            pending;
  logic                  latest_chained;
  logic [NUMBER_W-1:0]   latest_number;

  // ==========================================================================
  // Input queue
  // ==========================================================================
  // Two LUT RAMs written together: the lookup side reads the fields of the
  // window search, the output side the whole record.
  (* ram_style = "distributed" *) lookup_t lookup_queue [1 << QUEUE_LOG2];
  (* ram_style = "distributed" *) held_t   held_queue   [1 << QUEUE_LOG2];

  logic [QUEUE_LOG2:0] queue_write, queue_look, queue_retire, queue_count;
  logic                queue_full;
  logic                accept;
  logic [7:0]          in_type;
  logic                in_hit;
  lookup_t             in_lookup;
  held_t               held;

  assign in_type    = in_data[127:120];
  assign in_hit     = in_type == REC_HIT;
  assign in_ready   = !rst && !clear && !queue_full;
  assign accept     = in_valid && in_ready;

  always_comb begin
    in_lookup                 = '0;
    in_lookup.hit             = in_hit;
    in_lookup.first           = in_first;
    in_lookup.probe.start     = in_data[32 +: CHAN_W];
    in_lookup.probe.drift     = in_data[119:112];
    in_lookup.probe.chan_tol  = in_chan_tol;
    in_lookup.probe.drift_tol = in_drift_tol;
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      lookup_queue[queue_write[QUEUE_LOG2-1:0]] <= in_lookup;
      held_queue[queue_write[QUEUE_LOG2-1:0]]   <= {in_data, in_enable, in_first,
                                                    round_of(in_data[119:112]), in_hit,
                                                    in_type == REC_BLOCK, in_type == REC_GAP};
    end
  end

  assign held = held_queue[queue_retire[QUEUE_LOG2-1:0]];

  // The kind of the head record is kept in registers, chosen each cycle
  // between the record at the retire pointer and the one after it, so the
  // emit decisions start from flip-flops. A slot written in the same cycle
  // is not yet past the lookup stage, and its kind is read again before it
  // can leave.
  (* ram_style = "distributed" *) kind_t kind_queue [1 << QUEUE_LOG2];

  kind_t               in_kind, next_kind, head;

  assign in_kind   = {in_hit, in_type == REC_BLOCK, in_type == REC_GAP, in_first, in_enable};
  assign next_kind = kind_queue[QUEUE_LOG2'(queue_retire[QUEUE_LOG2-1:0] + 1'b1)];

  always_ff @(posedge clk) begin
    if (accept)
      kind_queue[queue_write[QUEUE_LOG2-1:0]] <= in_kind;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      queue_write <= '0;
    else if (clear)
      queue_write <= '0;
    else if (accept)
      queue_write <= queue_write + 1'b1;
  end

  // ==========================================================================
  // Lookup stage
  // ==========================================================================
  // Records are taken in order. A hit hands the bound of each window edge
  // and its probe to queues of its own, other records only move the
  // pointer. The first hit of a block waits until every earlier record has
  // left and the outcome of the last closing record has been applied, so
  // the previous table is final and both edges are idle.
  (* ram_style = "distributed" *) probe_t probes [1 << SPAN_LOG2];

  lookup_t                  look_entry;
  logic                     look_present, look_step, look_write, first_ready, first_restart;
  logic                     restart_pending, first_open;
  logic                     usable, span_room, held_enable;
  logic [BLOCK_W-1:0]       held_block;
  logic [NUMBER_W-1:0]      following;
  logic signed [POS_W-1:0]  look_bound [2];
  logic [POS_W-1:0]         look_reach;
  logic [SPAN_LOG2:0]       span_write, span_read;
  logic                     span_load;
  logic                     handed;
  logic signed [POS_W-1:0]  handed_bound [2];
  probe_t                   handed_probe;

  assign look_entry    = lookup_queue[queue_look[QUEUE_LOG2-1:0]];
  assign look_present  = queue_look != queue_write;
  assign look_write    = look_present && look_entry.hit && span_room
                         && (!look_entry.first || first_ready || first_open);
  assign look_step     = look_present && (!look_entry.hit || look_write);
  assign first_restart = look_write && look_entry.first;

  // Without a previous table usable is 0 whatever the record says, so the
  // first hit need not wait for its record to pass through usable.
  assign first_open    = !prev_valid && pending == '0 && !out_waiting && queue_retire == queue_look;
  assign following     = prev_number + 1'b1;

  // An edge steps over entries with c0 up to its bound: below the window
  // for edge 0, inside it or below for edge 1.
  // start - reach - 1 is start plus the complement of reach, one adder each
  assign look_reach    = POS_W'(REACH) + POS_W'(look_entry.probe.chan_tol);
  assign look_bound[0] = position(look_entry.probe.start) + ~look_reach;
  assign look_bound[1] = position(look_entry.probe.start) + look_reach;

  // The bounds are registered on their way to the queues, which take them
  // a cycle after the pointer has moved. usable is formed in two steps
  // from the record at the retire pointer. That record is the first hit
  // from the cycle before first_ready to the limit load, a cycle after the
  // hit moves on.
  always_ff @(posedge clk) begin
    held_enable  <= held.enable;
    held_block   <= held.data[95:64];
    usable       <= held_enable && prev_valid && held_block == BLOCK_W'(following);
    handed_bound <= look_bound;
    handed_probe <= look_entry.probe;
    if (handed)
      probes[span_write[SPAN_LOG2-1:0]] <= handed_probe;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      queue_look      <= '0;
      span_write      <= '0;
      span_room       <= 1'b0;
      first_ready     <= 1'b0;
      restart_pending <= 1'b0;
      handed          <= 1'b0;
    end else if (clear) begin
      queue_look      <= '0;
      span_write      <= '0;
      span_room       <= 1'b0;
      first_ready     <= 1'b0;
      restart_pending <= 1'b0;
      handed          <= 1'b0;
    end else begin
      // room for the write in flight and one more, kept a cycle ahead
      span_room       <= (span_write - span_read) < (SPAN_LOG2+1)'((1 << SPAN_LOG2) - 2);
      restart_pending <= first_restart;
      handed          <= look_write;
      if (look_step)
        queue_look <= queue_look + 1'b1;
      if (handed)
        span_write <= span_write + 1'b1;
      // the record must be there, or usable would come from a stale slot
      first_ready <= look_present && !look_step && queue_retire == queue_look && pending == '0
                     && !out_waiting;
    end
  end

  // ==========================================================================
  // Chain tables
  // ==========================================================================
  // The current table is written at cur_bank, the previous one read at the
  // other bank. Entries live in one memory with the bank as the top address
  // bit. The start channels have a copy per bank with two read ports, one
  // for each window edge.
  logic                  table_write, table_bank;
  logic [INDEX_W-1:0]    table_index;
  entry_t                table_entry;
  logic [INDEX_W-1:0]    edge_address [2], edge_right [2];
  logic [1:0]            edge_turn;
  logic [CHAN_W-1:0]     edge_data [2];
  logic [INDEX_W-1:0]    read_address;
  entry_t                read_entry;

  (* no_rw_check *) entry_t entries [2 ** (INDEX_W + 1)];

  always_ff @(posedge clk) begin
    if (table_write)
      entries[{table_bank, table_index}] <= table_entry;
    read_entry <= entries[{!cur_bank, read_address}];
  end

  // The start channels are kept in a DP16KD as x18 with the output register
  // of each port in use, which keeps the block RAM's slow clock-to-output
  // inside the RAM. A read lands two cycles after its address.
  if (INDEX_W > 10 || CHAN_W > 18)
    $error("chain_matcher: the start channel RAM holds 1,024 entries of 18 bits");

  for (genvar bank = 0; bank < 2; bank++) begin : g_starts
    logic [INDEX_W-1:0] address_a, address_b;
    logic               write_a;
    logic [17:0]        land_a, land_b;
    logic [9:0]         word_a, word_b;
    logic [17:0]        write_word;

    assign write_a   = table_write && table_bank == 1'(bank);
    // the late probe decision comes last
    assign address_a = cur_bank != 1'(bank) && edge_turn[0] ? edge_right[0]
                     : table_bank == 1'(bank) ? table_index : edge_address[0];
    assign address_b = edge_turn[1] ? edge_right[1] : edge_address[1];

    assign word_a     = 10'(address_a);
    assign word_b     = 10'(address_b);
    assign write_word = 18'(table_entry.start);

    DP16KD #(
      .DATA_WIDTH_A (18),
      .DATA_WIDTH_B (18),
      .REGMODE_A    ("OUTREG"),
      .REGMODE_B    ("OUTREG"),
      .RESETMODE    ("SYNC"),
      .CSDECODE_A   ("0b000"),
      .CSDECODE_B   ("0b000"),
      .WRITEMODE_A  ("READBEFOREWRITE"),
      .WRITEMODE_B  ("NORMAL")
    ) starts (
      .DIA17(write_word[17]), .DIA16(write_word[16]), .DIA15(write_word[15]), .DIA14(write_word[14]),
      .DIA13(write_word[13]), .DIA12(write_word[12]), .DIA11(write_word[11]), .DIA10(write_word[10]),
      .DIA9(write_word[9]), .DIA8(write_word[8]), .DIA7(write_word[7]), .DIA6(write_word[6]),
      .DIA5(write_word[5]), .DIA4(write_word[4]), .DIA3(write_word[3]), .DIA2(write_word[2]),
      .DIA1(write_word[1]), .DIA0(write_word[0]), .ADA13(word_a[9]), .ADA12(word_a[8]),
      .ADA11(word_a[7]), .ADA10(word_a[6]), .ADA9(word_a[5]), .ADA8(word_a[4]), .ADA7(word_a[3]),
      .ADA6(word_a[2]), .ADA5(word_a[1]), .ADA4(word_a[0]), .ADA3(1'b0), .ADA2(1'b0), .ADA1(1'b1),
      .ADA0(1'b1), .CEA(1'b1), .OCEA(1'b1), .CLKA(clk), .WEA(write_a), .RSTA(1'b0), .CSA2(1'b0),
      .CSA1(1'b0), .CSA0(1'b0), .DOA17(land_a[17]), .DOA16(land_a[16]), .DOA15(land_a[15]),
      .DOA14(land_a[14]), .DOA13(land_a[13]), .DOA12(land_a[12]), .DOA11(land_a[11]),
      .DOA10(land_a[10]), .DOA9(land_a[9]), .DOA8(land_a[8]), .DOA7(land_a[7]), .DOA6(land_a[6]),
      .DOA5(land_a[5]), .DOA4(land_a[4]), .DOA3(land_a[3]), .DOA2(land_a[2]), .DOA1(land_a[1]),
      .DOA0(land_a[0]),

      .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0), .DIB11(1'b0),
      .DIB10(1'b0), .DIB9(1'b0), .DIB8(1'b0), .DIB7(1'b0), .DIB6(1'b0), .DIB5(1'b0), .DIB4(1'b0),
      .DIB3(1'b0), .DIB2(1'b0), .DIB1(1'b0), .DIB0(1'b0), .ADB13(word_b[9]), .ADB12(word_b[8]),
      .ADB11(word_b[7]), .ADB10(word_b[6]), .ADB9(word_b[5]), .ADB8(word_b[4]), .ADB7(word_b[3]),
      .ADB6(word_b[2]), .ADB5(word_b[1]), .ADB4(word_b[0]), .ADB3(1'b0), .ADB2(1'b0), .ADB1(1'b0),
      .ADB0(1'b0), .CEB(1'b1), .OCEB(1'b1), .CLKB(clk), .WEB(1'b0), .RSTB(1'b0), .CSB2(1'b0),
      .CSB1(1'b0), .CSB0(1'b0), .DOB17(land_b[17]), .DOB16(land_b[16]), .DOB15(land_b[15]),
      .DOB14(land_b[14]), .DOB13(land_b[13]), .DOB12(land_b[12]), .DOB11(land_b[11]),
      .DOB10(land_b[10]), .DOB9(land_b[9]), .DOB8(land_b[8]), .DOB7(land_b[7]), .DOB6(land_b[6]),
      .DOB5(land_b[5]), .DOB4(land_b[4]), .DOB3(land_b[3]), .DOB2(land_b[2]), .DOB1(land_b[1]),
      .DOB0(land_b[0])
    );
  end

  logic [CHAN_W-1:0]     landed [2][2];

  assign landed[0][0] = CHAN_W'(g_starts[0].land_a);
  assign landed[0][1] = CHAN_W'(g_starts[1].land_a);
  assign landed[1][0] = CHAN_W'(g_starts[0].land_b);
  assign landed[1][1] = CHAN_W'(g_starts[1].land_b);
  assign edge_data[0] = cur_bank ? landed[0][0] : landed[0][1];
  assign edge_data[1] = cur_bank ? landed[1][0] : landed[1][1];

  // ==========================================================================
  // Window edges
  // ==========================================================================
  // Each edge finds, hit by hit, the first entry of the previous table
  // whose c0 lies above its bound, and keeps its own port. Start channels
  // are read up to four ahead. A run of more than GAP_STEPS entries for one
  // bound is ended by a binary search instead, three cycles a probe.
  typedef enum logic [2:0] {SEARCH_IDLE, SEARCH_ISSUE, SEARCH_WAIT, SEARCH_LAND, SEARCH_DECIDE,
                            SEARCH_FINISH} search_t;

  logic [COUNT_W-1:0]    limit;
  logic [COUNT_W-1:0]    edge_found [2];
  logic [1:0]            edge_ready;

  for (genvar side = 0; side < 2; side++) begin : g_edge
    (* ram_style = "distributed" *) logic signed [POS_W-1:0] bounds [1 << SPAN_LOG2];
    (* ram_style = "distributed" *) logic [COUNT_W-1:0]      found  [1 << SPAN_LOG2];

    logic [SPAN_LOG2:0]      bound_read, found_write;
    logic                    bound_valid, bound_take;
    logic [CHAN_W-1:0]       bound;
    logic                    bound_none, bound_all;

    logic [COUNT_W-1:0]      index, fetch, remaining;
    logic [2:0]              level, level_kept, level_popped;
    logic                    issued, arriving, issue, restart;
    logic [1:0]              fresh;
    logic                    none_left, one_left, two_left;
    logic [CHAN_W-1:0]       ahead [4];
    logic                    active, pass_head, may_pop, may_jump, pop, launch, emit;
    logic signed [POS_W-1:0] queue_head;
    logic [CHAN_W-1:0]       queued;
    logic                    queued_valid, queued_load, queued_none, queued_all;
    logic                    second_now, land_now, head_next, second_next, land_next;
    logic [3:0]              steps;
    logic                    settled, level_any, steps_full;
    logic                    search_busy, search_deciding, search_turn;

    search_t                 search, next_search;
    logic [1:0]              next_fresh;
    logic [COUNT_W-1:0]      search_low, search_high, search_mid, search_left, search_right;
    logic [COUNT_W-1:0]      search_start, search_next, search_result, search_found;
    logic                    search_left_last, search_right_last, search_below, search_done;

    // Bound queue, read ahead into the queued register. A bound below 0
    // passes nothing, one at 2^18 or above passes everything.
    assign queue_head = bounds[bound_read[SPAN_LOG2-1:0]];

    always_ff @(posedge clk) begin
      if (handed)
        bounds[span_write[SPAN_LOG2-1:0]] <= handed_bound[side];
      if (queued_load) begin
        queued      <= queue_head[CHAN_W-1:0];
        queued_none <= queue_head[POS_W-1];
        queued_all  <= queue_head[POS_W-1 -: 2] == 2'b01;
      end
      if (bound_take) begin
        bound      <= queued;
        bound_none <= queued_none;
        bound_all  <= queued_all;
      end
    end

    // The head's compare is kept in a register, so that the step and emit
    // decisions start from flip-flops. Its next value is chosen among the
    // compares of every entry that can be the head next, against the bound
    // now and the one queued.
    assign second_now  = !bound_none && (bound_all || not_above(ahead[1], bound));
    // The compares of a landing start channel are made on both banks and
    // the bank selects their result, so no select lies ahead of the carry
    // chain.
    assign land_now    = !bound_none && (bound_all || (cur_bank ? not_above(landed[side][0], bound)
                                                                : not_above(landed[side][1], bound)));
    assign head_next   = !queued_none && (queued_all || not_above(ahead[0], queued));
    assign second_next = !queued_none && (queued_all || not_above(ahead[1], queued));
    assign land_next   = !queued_none && (queued_all || (cur_bank ? not_above(landed[side][0], queued)
                                                                  : not_above(landed[side][1], queued)));

    always_ff @(posedge clk) begin
      if (pop)
        pass_head <= level >= 3'd2 ? (bound_take ? second_next : second_now)
                                   : (bound_take ? land_next : land_now);
      else if (level != '0)
        pass_head <= bound_take ? head_next : pass_head;
      else
        pass_head <= bound_take ? land_next : land_now;
    end

    assign bound_take  = !bound_valid || emit;
    assign queued_load = (!queued_valid || bound_take) && bound_read != span_write;

    // Step, emit or search. The state, level and step tests are kept in
    // flags of their own, so that emit and pop, which enable the bound
    // registers, are two gates from flip-flops.
    assign active    = bound_valid && settled;
    // factored so that the compare feeds one gate of pop and launch
    assign may_pop   = active && !none_left && level_any && !bound_none;
    assign may_jump  = !one_left && steps_full;
    assign launch    = may_pop && may_jump && pass_head;
    assign pop       = may_pop && !may_jump && pass_head;
    assign emit      = active && (none_left || (level_any && !pass_head));
    assign restart   = restart_pending || search == SEARCH_FINISH;

    assign issue = search == SEARCH_IDLE && !restart && fetch != limit
                   && ({1'b0, level} + 4'(issued) + 4'(arriving)) < 4'd4;

    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        bound_valid   <= 1'b0;
        queued_valid  <= 1'b0;
        bound_read    <= '0;
        found_write   <= '0;
        steps         <= '0;
      end else if (clear) begin
        bound_valid   <= 1'b0;
        queued_valid  <= 1'b0;
        bound_read    <= '0;
        found_write   <= '0;
        steps         <= '0;
      end else begin
        if (bound_take)
          bound_valid <= queued_valid;
        if (queued_load)
          queued_valid <= 1'b1;
        else if (bound_take)
          queued_valid <= 1'b0;
        if (queued_load)
          bound_read <= bound_read + 1'b1;

        if (emit)
          steps <= '0;
        else if (pop && steps != 4'(GAP_STEPS))
          steps <= steps + 1'b1;

        if (emit)
          found_write <= found_write + 1'b1;
      end
    end

    // flags of the state, level and step count
    always_comb begin
      case (search)
        SEARCH_IDLE:   next_search = launch ? SEARCH_ISSUE : SEARCH_IDLE;
        SEARCH_ISSUE:  next_search = SEARCH_WAIT;
        SEARCH_WAIT:   next_search = SEARCH_LAND;
        SEARCH_LAND:   next_search = SEARCH_DECIDE;
        SEARCH_DECIDE: next_search = search_done ? SEARCH_FINISH : SEARCH_WAIT;
        default:       next_search = SEARCH_IDLE;
      endcase
      if (clear)
        next_search = SEARCH_IDLE;

      if (clear)
        next_fresh = 2'd0;
      else if (restart)
        next_fresh = 2'd2;
      else if (fresh == 2'd2)
        next_fresh = 2'd1;
      else if (fresh == 2'd1)
        next_fresh = 2'd0;
      else
        next_fresh = fresh;
    end

    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        settled         <= 1'b1;
        level_any       <= 1'b0;
        steps_full      <= 1'b0;
        search_busy     <= 1'b0;
        search_deciding <= 1'b0;
        search_turn     <= 1'b0;
      end else begin
        settled         <= next_search == SEARCH_IDLE && next_fresh == '0;
        search_busy     <= next_search != SEARCH_IDLE;
        search_deciding <= next_search == SEARCH_DECIDE;
        // a decide always follows the land that sets search_below
        search_turn     <= next_search == SEARCH_DECIDE && land_now;
        level_any       <= !(clear || restart) && (pop ? level_popped : level_kept) != '0;
        steps_full      <= !clear && !emit && (steps == 4'(GAP_STEPS)
                                               || (pop && steps == 4'(GAP_STEPS - 1)));
      end
    end

    always_ff @(posedge clk) begin
      // an emit never meets a pop, so the index register is the answer
      if (emit)
        found[found_write[SPAN_LOG2-1:0]] <= index;
    end

    // The entries left are counted down with flags for none, one and two
    // left, so the end is known from registers. After a restart the count
    // and flags take two cycles, before the first start channel arrives.
    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        index     <= '0;
        fetch     <= '0;
        level     <= '0;
        issued    <= 1'b0;
        arriving  <= 1'b0;
        fresh     <= '0;
        remaining <= '0;
        none_left <= 1'b1;
        one_left  <= 1'b0;
        two_left  <= 1'b0;
      end else if (clear || restart) begin
        index    <= clear || restart_pending ? '0 : search_found;
        fetch    <= clear || restart_pending ? '0 : search_found;
        level    <= '0;
        issued   <= 1'b0;
        arriving <= 1'b0;
        fresh    <= clear ? 2'd0 : 2'd2;
        if (clear) begin
          remaining <= '0;
          none_left <= 1'b1;
          one_left  <= 1'b0;
          two_left  <= 1'b0;
        end
      end else begin
        issued   <= issue;
        arriving <= issued;
        if (issue)
          fetch <= fetch + 1'b1;
        if (pop)
          index <= index + 1'b1;
        level <= pop ? level_popped : level_kept;

        if (fresh == 2'd2) begin
          remaining <= limit - index;
          fresh     <= 2'd1;
        end else if (fresh == 2'd1) begin
          none_left <= remaining == '0;
          one_left  <= remaining == COUNT_W'(1);
          two_left  <= remaining == COUNT_W'(2);
          fresh     <= 2'd0;
        end else if (pop) begin
          remaining <= remaining - 1'b1;
          none_left <= one_left;
          one_left  <= two_left;
          two_left  <= remaining == COUNT_W'(3);
        end
      end
    end

    // slot choices for both outcomes of the late pop, which selects last
    assign level_kept   = level + 3'(arriving);
    assign level_popped = level + 3'(arriving) - 3'd1;

    always_ff @(posedge clk) begin
      for (int i = 0; i < 4; i++) begin
        if (pop)
          ahead[i] <= arriving && level == 3'(i + 1) ? edge_data[side] : ahead[(i + 1) % 4];
        else if (arriving && level == 3'(i))
          ahead[i] <= edge_data[side];
      end
    end

    // binary search; the head is known to pass, so the range starts after it
    assign search_start  = index + 1'b1;
    assign search_next   = search_mid + 1'b1;
    assign search_done   = search == SEARCH_DECIDE
                           && (search_below ? search_right_last : search_left_last);
    assign search_result = search_below ? search_next : search_mid;

    // Next probe to the right is chosen at the RAM address, the other
    // choices ahead of it. The state is decoded into flags a cycle ahead.
    assign edge_turn[side]    = search_turn;
    assign edge_right[side]   = search_right[INDEX_W-1:0];
    assign edge_address[side] = search_deciding ? search_left[INDEX_W-1:0]
                              : search_busy ? search_mid[INDEX_W-1:0] : fetch[INDEX_W-1:0];

    always_ff @(posedge clk or posedge rst) begin
      if (rst)
        search <= SEARCH_IDLE;
      else
        search <= next_search;
    end

    always_ff @(posedge clk) begin
      case (search)
        SEARCH_IDLE: begin
          search_low  <= search_start;
          search_high <= limit;
          search_mid  <= middle(search_start, limit);
        end
        SEARCH_LAND: begin
          search_below      <= land_now;
          search_left       <= middle(search_low, search_mid);
          search_right      <= middle(search_next, search_high);
          search_left_last  <= search_low == search_mid;
          search_right_last <= search_next == search_high;
        end
        SEARCH_DECIDE: begin
          search_found <= search_result;
          if (search_below) begin
            search_low <= search_next;
            search_mid <= search_right;
          end else begin
            search_high <= search_mid;
            search_mid  <= search_left;
          end
        end
        default: ;
      endcase
    end

    // An answer is waiting when found_write differs from span_read. The
    // flag is kept in a register, formed from their difference and the
    // moves of this cycle, so that span_load starts from flip-flops.
    logic [SPAN_LOG2:0] waiting;
    logic               answered;

    assign waiting = found_write - span_read;

    always_ff @(posedge clk or posedge rst) begin
      if (rst)
        answered <= 1'b0;
      else if (clear)
        answered <= 1'b0;
      else if (emit && !span_load)
        answered <= 1'b1;
      else if (span_load && !emit)
        answered <= waiting > (SPAN_LOG2+1)'(1);
      else
        answered <= waiting != '0;
    end

    assign edge_found[side] = found[span_read[SPAN_LOG2-1:0]];
    assign edge_ready[side] = answered;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      limit <= '0;
    else if (clear)
      limit <= '0;
    else if (restart_pending)
      limit <= usable ? prev_count : '0;
  end

  // ==========================================================================
  // Candidate reads
  // ==========================================================================
  // One slot per cycle: every entry of the span, or one empty slot for a hit
  // whose span is empty. A hit starts only with room for its result.
  logic                span_valid, span_take;
  logic                reading, read_first, read_last, read_any;
  logic [COUNT_W-1:0]  span_low, span_high;
  logic [COUNT_W:0]    span_left;
  logic [INDEX_W-1:0]  span_start;
  probe_t              span_probe;
  logic [COUNT_W-1:0]  read_left;
  probe_t              read_probe;
  logic [RESULT_LOG2:0] started, finished;
  logic                result_pop, credit;

  // A span is formed from both edges in a register ahead of the reads.
  // read_last and read_any are kept as flags beside the count, and the
  // credit leaves room for the hit starting in the cycle it is formed.
  assign span_low  = edge_found[0];
  assign span_high = edge_found[1];
  assign span_load = edge_ready[0] && edge_ready[1] && (!span_valid || span_take);
  assign span_take = span_valid && (!reading || read_last) && credit;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      span_read   <= '0;
      span_valid  <= 1'b0;
      reading     <= 1'b0;
      started     <= '0;
      finished    <= '0;
      credit      <= 1'b0;
    end else if (clear) begin
      span_read   <= '0;
      span_valid  <= 1'b0;
      reading     <= 1'b0;
      started     <= '0;
      finished    <= '0;
      credit      <= 1'b0;
    end else begin
      credit <= started - finished < (RESULT_LOG2+1)'((1 << RESULT_LOG2) - 1);
      if (span_load)
        span_read <= span_read + 1'b1;
      if (span_load)
        span_valid <= 1'b1;
      else if (span_take)
        span_valid <= 1'b0;
      if (span_take)
        reading <= 1'b1;
      else if (read_last)
        reading <= 1'b0;
      if (span_take)
        started <= started + 1'b1;
      if (result_pop)
        finished <= finished + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (span_load) begin
      span_start <= span_low[INDEX_W-1:0];
      span_left  <= {1'b0, span_high} - {1'b0, span_low};
      span_probe <= probes[span_read[SPAN_LOG2-1:0]];
    end

    if (span_take) begin
      read_address <= span_start;
      // a negative difference cannot come from a sorted table, and reads
      // nothing
      read_left    <= span_left[COUNT_W] ? '0 : span_left[COUNT_W-1:0];
      read_any     <= !span_left[COUNT_W] && span_left != '0;
      read_last    <= span_left[COUNT_W] || span_left <= (COUNT_W+1)'(1);
      read_first   <= 1'b1;
      read_probe   <= span_probe;
    end else if (reading) begin
      read_address <= read_address + 1'b1;
      read_left    <= read_left - COUNT_W'(read_any);
      read_any     <= read_left > COUNT_W'(1);
      read_last    <= read_left <= COUNT_W'(2);
      read_first   <= 1'b0;
    end
  end

  // ==========================================================================
  // Candidate compare
  // ==========================================================================
  slot_t                   slot1, slot2, slot3, slot4;
  logic                    first5, last5;
  logic [5:1]              slot_valid;
  entry_t                  entry2;
  candidate_t              entry3, entry4, entry5;
  logic signed [9:0]       step3;
  logic signed [8:0]       drift_offset3;
  logic signed [POS_W-1:0] predicted4, near_low4, near_high4;
  logic                    drift_ok4, qualify5;
  logic [3:0]              distance5;
  logic signed [POS_W-1:0] offset5;

  assign offset5 = position(slot4.probe.start) - predicted4;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      slot_valid <= '0;
    else if (clear)
      slot_valid <= '0;
    else
      slot_valid <= {slot_valid[4:1], reading};
  end

  always_ff @(posedge clk) begin
    // slot of the read issued this cycle
    slot1.first <= read_first;
    slot1.last  <= read_last;
    slot1.read  <= read_any;
    slot1.probe <= read_probe;

    // entry out of the table
    slot2  <= slot1;
    entry2 <= read_entry;

    // step and drift offset
    slot3         <= slot2;
    entry3        <= {entry2.start, entry2.drift, entry2.power, entry2.first_block, entry2.first_start};
    step3         <= 10'(entry2.drift) + (entry2.drift < 0 ? -10'(entry2.round) : 10'(entry2.round));
    drift_offset3 <= 9'(slot2.probe.drift) - 9'(entry2.drift);

    // prediction and drift tolerance
    slot4      <= slot3;
    entry4     <= entry3;
    predicted4 <= position(entry3.start) + POS_W'(step3);
    near_low4  <= position(slot3.probe.start) - POS_W'(slot3.probe.chan_tol);
    near_high4 <= position(slot3.probe.start) + POS_W'(slot3.probe.chan_tol);
    drift_ok4  <= drift_offset3 <= $signed({5'b0, slot3.probe.drift_tol})
                  && drift_offset3 >= -$signed({5'b0, slot3.probe.drift_tol});

    // channel tolerance and distance
    first5    <= slot4.first;
    last5     <= slot4.last;
    entry5    <= entry4;
    qualify5  <= slot4.read && drift_ok4 && predicted4 >= near_low4 && predicted4 <= near_high4;
    distance5 <= offset5 < 0 ? 4'(-offset5) : 4'(offset5);
  end

  // ==========================================================================
  // Predecessor choice
  // ==========================================================================
  // Least distance, then greater power. Entries come in ascending start
  // channel, so keeping the earlier one on a tie keeps the smaller c0.
  (* ram_style = "distributed" *) link_t results [1 << RESULT_LOG2];

  logic [RESULT_LOG2:0] result_write, result_read;
  logic                 best_valid, keep, better;
  logic [19:0]          best_rank, rank5;
  link_t                best_link, chosen;

  // The power compare is made a stage ahead, against the entry now in
  // stage 5 and against the best, and the choice of this cycle selects
  // between them. It keeps the carry chain off the enables of best_link.
  logic power_above_entry, power_above_best, chose5, power_above;

  always_ff @(posedge clk) begin
    power_above_entry <= entry4.power > entry5.power;
    power_above_best  <= entry4.power > best_rank[15:0];
    chose5            <= slot_valid[5] && better;
  end

  assign power_above = chose5 ? power_above_entry : power_above_best;
  assign rank5  = {~distance5, entry5.power};
  assign keep   = !first5 && best_valid;
  assign better = qualify5 && (!keep || ~distance5 > best_rank[19:16]
                               || (~distance5 == best_rank[19:16] && power_above));

  always_comb begin
    chosen = best_link;
    chosen.linked = better || keep;
    if (better) begin
      chosen.start       = entry5.start;
      chosen.drift       = entry5.drift;
      chosen.first_block = entry5.first_block;
      chosen.first_start = entry5.first_start;
    end
  end

  logic                 result_pending;

  // the result is written from the registered choice a cycle after the
  // last slot
  always_ff @(posedge clk) begin
    if (slot_valid[5]) begin
      best_link <= chosen;
      if (better)
        best_rank <= rank5;
    end
    if (result_pending)
      results[result_write[RESULT_LOG2-1:0]] <= best_link;
  end

  assign best_valid = best_link.linked;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      result_write   <= '0;
      result_pending <= 1'b0;
    end else if (clear) begin
      result_write   <= '0;
      result_pending <= 1'b0;
    end else begin
      result_pending <= slot_valid[5] && last5;
      if (result_pending)
        result_write <= result_write + 1'b1;
    end
  end

  // ==========================================================================
  // Output
  // ==========================================================================
  link_t       link;
  logic        result_fresh;
  logic        table_store;
  entry_t      stored_entry;
  logic        held_present, result_present;
  logic        out_take, out_space, chain_next;
  logic        emit_chain, emit_hit, emit_close, emit_other, retire, heard, outcome;
  logic        closing_take, outcome_kept;
  logic [NUMBER_W-1:0] outcome_name;

  // the result written in this cycle is taken from its register
  assign result_fresh   = result_pending && result_read == result_write;
  assign link           = result_fresh ? best_link : results[result_read[RESULT_LOG2-1:0]];
  assign result_present = result_read != result_write || result_fresh;

  assign out_valid   = out_full && !clear;
  assign empty       = queue_count == '0 && !out_full;
  assign out_waiting = out_full && out_closing;
  assign out_take   = out_valid && out_ready;
  assign out_space  = !out_full || out_take;

  assign emit_chain = out_space && chain_next;
  assign emit_hit   = out_space && !chain_next && held_present && head.hit && result_present;
  assign emit_close = out_space && !chain_next && held_present && pending < 4'd14
                      && (head.block || head.gap);
  assign emit_other = out_space && !chain_next && held_present && !head.hit && !head.block
                      && !head.gap;
  assign retire     = emit_chain || (emit_hit && !link.linked) || emit_close || emit_other;
  assign result_pop = emit_chain || (emit_hit && !link.linked);

  // table entry of the hit leaving now
  assign table_store = emit_hit && head.enable && (head.first || cur_count < COUNT_W'(TABLE));

  // The entry is written a cycle later from registers, into the bank that
  // was current when its hit left. No outcome can swap the banks before.
  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      table_write <= 1'b0;
    else
      table_write <= table_store && !clear;
  end

  always_ff @(posedge clk) begin
    table_bank  <= cur_bank;
    table_index <= head.first ? '0 : cur_count[INDEX_W-1:0];
    table_entry <= stored_entry;
  end

  always_comb begin
    stored_entry.start       = held.data[32 +: CHAN_W];
    stored_entry.drift       = held.data[119:112];
    stored_entry.power       = held.data[111:96];
    stored_entry.first_block = link.linked ? link.first_block : held.data[64 +: NUMBER_W];
    stored_entry.first_start = link.linked ? link.first_start : held.data[32 +: CHAN_W];
    stored_entry.round       = held.round;
  end

  always_ff @(posedge clk)
    head <= retire ? next_kind : {held.hit, held.block, held.gap, held.first, held.enable};

  // Loaded whenever there is space, and marked full only by an emit, so
  // the emit decision stays off the enable of the data register.
  always_ff @(posedge clk) begin
    if (out_space) begin
      out_chained <= held.block && held.enable;
      out_number  <= held.data[64 +: NUMBER_W];
      out_count   <= cur_count;
      if (chain_next)
        out_data <= {REC_CHAIN, link.drift, 16'h0000, BLOCK_W'(link.first_block), 32'(link.start),
                     32'(link.first_start)};
      else
        out_data <= {held.data[127:113], held.block ? held.enable && overflow : held.data[112],
                     held.data[111:0]};
    end
  end

  // Outcomes are counted from the take of a closing record, which they can
  // meet in the same cycle. Only the last outcome of a run of closing
  // records changes the tables, because no hit is written between them. A
  // closing record carries the entry count that its block left in the
  // current table, which is emptied as the record leaves, so that outcome
  // still finds the table of its own block.
  assign closing_take  = out_take && out_closing;
  assign heard         = closed_valid && (pending != '0 || closing_take);
  assign outcome       = heard && (pending == '0 || (pending == 4'd1 && !closing_take));
  assign outcome_kept  = closed_as_block && (pending == '0 ? out_chained : latest_chained);
  assign outcome_name  = pending == '0 ? out_number : latest_number;
  assign outcome_count = pending == '0 ? out_count : latest_count;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      pending        <= '0;
      latest_chained <= 1'b0;
      latest_number  <= '0;
      latest_count   <= '0;
    end else if (clear) begin
      pending        <= '0;
      latest_chained <= 1'b0;
    end else begin
      pending <= pending + 4'(closing_take) - 4'(heard);
      if (closing_take) begin
        latest_chained <= out_chained;
        latest_number  <= out_number;
        latest_count   <= out_count;
      end
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      out_full       <= 1'b0;
      chain_next     <= 1'b0;
      queue_retire   <= '0;
      held_present   <= 1'b0;
      queue_count    <= '0;
      queue_full     <= 1'b0;
      result_read    <= '0;
      cur_bank       <= 1'b0;
      cur_count      <= '0;
      prev_valid     <= 1'b0;
      prev_count     <= '0;
      prev_number    <= '0;
      overflow       <= 1'b0;
      out_closing    <= 1'b0;
    end else if (clear) begin
      out_full       <= 1'b0;
      chain_next     <= 1'b0;
      queue_retire   <= '0;
      held_present   <= 1'b0;
      queue_count    <= '0;
      queue_full     <= 1'b0;
      result_read    <= '0;
      cur_count      <= '0;
      prev_valid     <= 1'b0;
      prev_count     <= '0;
      overflow       <= 1'b0;
      out_closing    <= 1'b0;
    end else begin
      if (emit_chain || emit_hit || emit_close || emit_other) begin
        out_full    <= 1'b1;
        out_closing <= emit_close;
      end else if (out_take) begin
        out_full    <= 1'b0;
      end

      if (emit_hit && link.linked)
        chain_next <= 1'b1;
      else if (emit_chain)
        chain_next <= 1'b0;

      if (retire)
        queue_retire <= queue_retire + 1'b1;

      // a record at the retire pointer that the lookup stage has passed,
      // kept as a flag from the compares for each way both pointers move
      case ({retire, look_step})
        2'b10:   held_present <= queue_retire + 1'b1 != queue_look;
        2'b01:   held_present <= queue_retire != queue_look + 1'b1;
        default: held_present <= queue_retire != queue_look;
      endcase

      // fill level and a full flag taken from it a cycle ahead
      if (accept && !retire)
        queue_count <= queue_count + 1'b1;
      else if (retire && !accept)
        queue_count <= queue_count - 1'b1;
      queue_full  <= (queue_count == (QUEUE_LOG2+1)'(1 << QUEUE_LOG2) && accept == retire)
                     || (queue_count == (QUEUE_LOG2+1)'((1 << QUEUE_LOG2) - 1) && accept && !retire);
      if (result_pop)
        result_read <= result_read + 1'b1;

      // current table and overflow
      if (emit_hit) begin
        if (head.first) begin
          cur_count <= COUNT_W'(head.enable);
          overflow  <= 1'b0;
        end else if (table_store) begin
          cur_count <= cur_count + 1'b1;
        end else if (head.enable) begin
          overflow <= 1'b1;
        end
      end

      if (emit_close) begin
        overflow  <= 1'b0;
        cur_count <= '0;
      end

      // the current table becomes the previous one, or both are emptied
      if (outcome) begin
        if (outcome_kept) begin
          cur_bank    <= !cur_bank;
          prev_valid  <= 1'b1;
          prev_count  <= outcome_count;
          prev_number <= outcome_name;
        end else begin
          prev_valid <= 1'b0;
          prev_count <= '0;
        end
      end
    end
  end

endmodule
