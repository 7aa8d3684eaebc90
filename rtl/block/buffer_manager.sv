// ============================================================================
// buffer_manager.sv
// Device ownership, block acceptance and gap events
// ============================================================================

module buffer_manager
  import dedop_pkg::*;
#(
  parameter bit FIELD_UPGRADE = 1'b0
) (
  input  logic                clk,
  input  logic                rst,

  // committed settings from the eth domain, and both SDRAMs initialized
  input  settings_t           settings,
  input  logic                settings_ok,
  input  logic                devices_ready,

  // row events from the block writer, each answered by row_decided
  input  logic                row_start,
  input  logic [31:0]         row_seq,
  output logic                row_decided,    // row_accept, row_device, row_first valid
  output logic                row_accept,
  output logic                row_device,
  output logic                row_first,
  input  logic                row_end,
  input  logic                row_ok,
  input  logic                link_down,

  // tile reader
  output logic                read_start,
  output logic                read_device,
  output logic [BLOCK_W-1:0]  read_block,
  output settings_t           read_settings,
  input  logic                read_done,
  output logic                read_abort,
  input  logic                read_idle,
  input  logic                write_idle,     // the block writer has no page in flight

  // gap events toward the core, one-cycle pulses sent only while gap_ready
  output logic                gap_valid,
  input  logic                gap_ready,
  output logic [BLOCK_W-1:0]  gap_block,
  output logic [31:0]         gap_count,
  output logic [7:0]          gap_cause,

  output logic [31:0]         rows_dropped,
  output logic [31:0]         blocks_lost,
  output logic [31:0]         blocks_started,
  output logic [31:0]         blocks_complete,
  output logic [BLOCK_W-1:0]  last_block,
  output logic [7:0]          last_generation,
  output logic                writing,
  output logic                reading,

  // mask copies held by the devices, and the copy of each accepted row
  output logic [1:0]          device_held,
  output logic [1:0]          device_copy [2],
  output logic [1:0]          row_copy,

  // first block of the card, kept through a reset
  output logic                first_valid = 1'b0,
  output logic [BLOCK_W-1:0]  first_block = '0
);

  typedef enum logic [1:0] {
    FREE,
    WRITING,
    COMPLETE,
    READING
  } device_state_t;

  device_state_t      state [2];
  logic [BLOCK_W-1:0] block [2];
  settings_t          snapshot [2];

  // --------------------------------------------------------------------------
  // Block being written
  // --------------------------------------------------------------------------
  logic               active;
  logic               device;
  logic [BLOCK_W-1:0] current;
  logic [4:0]         next_row;
  logic               started_valid;
  logic [BLOCK_W-1:0] expected;       // last block started, plus one

  assign writing = active;
  assign reading = (state[0] == READING) || (state[1] == READING);

  // --------------------------------------------------------------------------
  // Inputs, registered
  // --------------------------------------------------------------------------
  logic devices_seen;
  logic reader_idle;
  logic reader_gap_ready;
  logic writer_idle;
  logic row_start_seen;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      devices_seen     <= 1'b0;
      reader_idle      <= 1'b0;
      reader_gap_ready <= 1'b0;
      writer_idle      <= 1'b0;
      row_start_seen   <= 1'b0;
    end else begin
      devices_seen     <= devices_ready;
      reader_idle      <= read_idle;
      reader_gap_ready <= gap_ready;
      writer_idle      <= write_idle;
      row_start_seen   <= row_start;
    end

  // A row 0 takes the settings copy and the device readiness of the second
  // edge after its ROW_START was taken, whatever job the manager is in.
  settings_t header_settings;
  logic      header_may_start;

  always_ff @(posedge clk)
    if (row_start_seen) begin
      header_settings  <= settings;
      header_may_start <= settings_ok && devices_seen;
    end

  // --------------------------------------------------------------------------
  // Work queue
  // --------------------------------------------------------------------------
  // Complete blocks and gap events are queued in the order they happen, which
  // is block order, and leave one at a time while the tile reader is idle.
  // The gap of an aborted search is sent by the tile reader itself, because
  // that block comes before everything in the queue.
  localparam int DEPTH_LOG2 = 5;
  localparam int DEPTH      = 2 ** DEPTH_LOG2;
  localparam int ENTRY_W    = 1 + 1 + BLOCK_W + 32 + 8;

  (* ram_style = "distributed" *)
  logic [ENTRY_W-1:0]    queue [DEPTH];
  logic [DEPTH_LOG2-1:0] head;
  logic [DEPTH_LOG2-1:0] tail;
  logic [DEPTH_LOG2:0]   used;
  logic [DEPTH_LOG2-1:0] read_index [2];
  logic                  gaps_blocked;

  logic [ENTRY_W-1:0]    head_entry;
  logic                  head_gap;
  logic                  head_device;
  logic [BLOCK_W-1:0]    head_block;
  logic [31:0]           head_count;
  logic [7:0]            head_cause;

  assign {head_gap, head_device, head_block, head_count, head_cause} = head_entry;

  assign gap_block = head_block;
  assign gap_count = head_count;
  assign gap_cause = head_cause;

  function automatic logic [ENTRY_W-1:0] gap_entry(input logic [BLOCK_W-1:0] first,
                                                   input logic [31:0] count,
                                                   input logic [7:0] cause);
    return {1'b1, 1'b0, first, count, cause};
  endfunction

  // --------------------------------------------------------------------------
  // Jobs
  // --------------------------------------------------------------------------
  // One job at a time, each seven cycles long: launch, facts, action,
  // decision, apply with the first queue write, the second queue write and
  // the head read. A waiting end of a read goes first,
  // because a read that has ended no longer counts at the next row 0.
  typedef enum logic [2:0] {
    JOB_DONE,
    JOB_START,
    JOB_END,
    JOB_LINK,
    JOB_POP
  } job_t;

  job_t       job;
  logic [5:0] step;
  logic       want_done;
  logic       want_start;
  logic       want_end;
  logic       want_link;
  logic       can_pop;
  logic       launch;
  job_t       launch_job;
  logic       start_retry;

  assign can_pop = used != '0 && reader_idle && (head_gap ? reader_gap_ready : writer_idle);
  assign launch  = step == '0 && (want_done || want_start || want_end || want_link || can_pop);

  always_comb
    if (want_done)       launch_job = JOB_DONE;
    else if (want_end)   launch_job = JOB_END;
    else if (want_link)  launch_job = JOB_LINK;
    else if (want_start) launch_job = JOB_START;
    else                 launch_job = JOB_POP;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      job        <= JOB_DONE;
      step       <= '0;
      want_done  <= 1'b0;
      want_start <= 1'b0;
      want_end   <= 1'b0;
      want_link  <= 1'b0;
    end else begin
      step <= {step[4:0], launch};
      if (launch) job <= launch_job;

      if (read_done)                              want_done <= 1'b1;
      else if (launch && launch_job == JOB_DONE)  want_done <= 1'b0;
      if (row_start || start_retry)               want_start <= 1'b1;
      else if (launch && launch_job == JOB_START) want_start <= 1'b0;
      if (row_end)                                want_end <= 1'b1;
      else if (launch && launch_job == JOB_END)   want_end <= 1'b0;
      if (link_down)                              want_link <= 1'b1;
      else if (launch && launch_job == JOB_LINK)  want_link <= 1'b0;
    end

  // --------------------------------------------------------------------------
  // Row state
  // --------------------------------------------------------------------------
  // A row header only decides where the row's samples go. What the row
  // means for the blocks is settled at its end, because a row with a bad CRC
  // is never trusted, whatever its header says.
  typedef enum logic [1:0] {
    ROW_NONE,
    ROW_CONTINUE,
    ROW_START,
    ROW_MISMATCH
  } row_kind_t;

  row_kind_t          row_kind;
  logic [7:0]         mismatch_cause;
  logic               skip_needed;
  logic [BLOCK_W-1:0] skip_first;
  logic [31:0]        skip_count;
  logic               start_device;
  logic [BLOCK_W-1:0] start_block;
  logic               had_active;
  logic [7:0]         start_generation;

  // The copy comes out whole first, because Icarus cannot elaborate a
  // member of an element of an unpacked array.
  settings_t start_snapshot;

  assign start_snapshot   = snapshot[start_device];
  assign start_generation = start_snapshot.generation;

  // --------------------------------------------------------------------------
  // Facts
  // --------------------------------------------------------------------------
  // These load in every cycle. The block writer holds row_seq and row_ok
  // until row_decided, so the values loaded in the first step stand.
  logic [BLOCK_W-1:0] seq_block;
  logic [4:0]         seq_row;

  assign seq_block = BLOCK_W'(row_seq >> 5);
  assign seq_row   = row_seq[4:0];

  logic               fact_zero;
  logic               fact_same;
  logic               fact_next;
  logic               fact_later;
  logic               fact_skip;
  logic [31:0]        fact_skip_count;
  logic [BLOCK_W-1:0] fact_block;
  logic               fact_last_row;
  logic               fact_other_device;
  logic               fact_head_complete;

  // Rule 1 takes a device that is neither read nor holding a complete block,
  // device A first. Rule 2 takes the device being read when the other holds
  // a complete block, and aborts that search. Rule 3 takes the older of two
  // complete blocks, which is then lost. A read that has ended by the facts
  // cycle no longer counts as a read, even before its own job has run.
  device_state_t seen [2];
  logic          older;
  logic          pick;
  logic          pick_aborts;
  logic          pick_drops;
  logic          choice;
  logic          choice_aborts;
  logic          choice_drops;

  always_comb begin
    for (int index = 0; index < 2; index++)
      if (state[index] == READING && (read_done || want_done)) seen[index] = FREE;
      else                                                     seen[index] = state[index];

    pick        = 1'b0;
    pick_aborts = 1'b0;
    pick_drops  = 1'b0;
    if (seen[0] == READING)
      pick = 1'b1;
    else if (seen[1] == READING)
      pick = 1'b0;
    else if (seen[0] == COMPLETE && seen[1] == COMPLETE) begin
      pick       = older;
      pick_drops = 1'b1;
    end else if (seen[0] == COMPLETE)
      pick = 1'b1;
    if (seen[pick] == COMPLETE && seen[!pick] == READING) begin
      pick        = !pick;
      pick_aborts = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    fact_zero          <= seq_row == 5'd0;
    fact_same          <= seq_block == current;
    fact_next          <= seq_row == next_row;
    fact_later         <= seq_row > next_row;
    fact_skip          <= started_valid && seq_block > expected;
    fact_skip_count    <= 32'(seq_block - expected);
    fact_block         <= seq_block;
    fact_last_row      <= next_row == 5'd31;
    fact_other_device  <= device != start_device;
    fact_head_complete <= state[head_device] == COMPLETE;
    choice             <= pick;
    choice_aborts      <= pick_aborts;
    choice_drops       <= pick_drops;
  end

  // --------------------------------------------------------------------------
  // Actions
  // --------------------------------------------------------------------------
  logic act_done;
  logic act_begin;
  logic act_continue;
  logic act_mismatch;
  logic act_ignore;
  logic act_end_crc;
  logic act_end_unqueued;
  logic act_end_complete;
  logic act_end_next;
  logic act_end_mismatch;
  logic act_end_start;
  logic act_end_other;
  logic act_link;
  logic act_pop_gap;
  logic act_pop_read;
  logic act_pop_stale;

  logic do_start;
  logic do_end;
  logic do_pop;

  assign do_start = step[1] && job == JOB_START;
  assign do_end   = step[1] && job == JOB_END;
  assign do_pop   = step[1] && job == JOB_POP;

  // A read that ends between the facts and the decision of a row header
  // would leave its choice made from a stale table, so the header is
  // dropped at the decision and asked for again after the end of the read.
  assign start_retry = step[2] && job == JOB_START && (want_done || read_done);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      act_done         <= 1'b0;
      act_begin        <= 1'b0;
      act_continue     <= 1'b0;
      act_mismatch     <= 1'b0;
      act_ignore       <= 1'b0;
      act_end_crc      <= 1'b0;
      act_end_unqueued <= 1'b0;
      act_end_complete <= 1'b0;
      act_end_next     <= 1'b0;
      act_end_mismatch <= 1'b0;
      act_end_start    <= 1'b0;
      act_end_other    <= 1'b0;
      act_link         <= 1'b0;
      act_pop_gap      <= 1'b0;
      act_pop_read     <= 1'b0;
      act_pop_stale    <= 1'b0;
    end else begin
      act_done         <= step[1] && job == JOB_DONE;
      act_begin        <= do_start && fact_zero && header_may_start;
      act_continue     <= do_start && !(fact_zero && header_may_start) && active && fact_same && fact_next;
      act_mismatch     <= do_start && !(fact_zero && header_may_start) && active && !(fact_same && fact_next);
      act_ignore       <= do_start && !(fact_zero && header_may_start) && !active;
      act_end_crc      <= do_end && row_kind == ROW_CONTINUE && !row_ok;
      act_end_unqueued <= do_end && row_kind == ROW_CONTINUE && row_ok && fact_last_row && gaps_blocked;
      act_end_complete <= do_end && row_kind == ROW_CONTINUE && row_ok && fact_last_row && !gaps_blocked;
      act_end_next     <= do_end && row_kind == ROW_CONTINUE && row_ok && !fact_last_row;
      act_end_mismatch <= do_end && row_kind == ROW_MISMATCH;
      act_end_start    <= do_end && row_kind == ROW_START;
      act_end_other    <= do_end && row_kind == ROW_NONE;
      act_link         <= step[1] && job == JOB_LINK;
      act_pop_gap      <= do_pop && head_gap;
      act_pop_read     <= do_pop && !head_gap && fact_head_complete;
      act_pop_stale    <= do_pop && !head_gap && !fact_head_complete;
    end

  // --------------------------------------------------------------------------
  // Decision
  // --------------------------------------------------------------------------
  // The outcome and the queue writes of a job are registered here, one cycle
  // ahead of the apply, so the read end that sends a header round reaches
  // only these flags and the queue write valid.
  logic apply_done;
  logic apply_begin;
  logic apply_continue;
  logic apply_mismatch;
  logic apply_ignore;
  logic apply_end_crc;
  logic apply_end_unqueued;
  logic apply_end_complete;
  logic apply_end_next;
  logic apply_end_mismatch;
  logic apply_end_start;
  logic apply_end_other;
  logic apply_start_good;
  logic apply_start_bad;
  logic apply_link;
  logic apply_pop_gap;
  logic apply_pop_read;
  logic apply_pop_stale;
  logic apply_device;
  logic apply_aborts;
  logic apply_drops;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      apply_done         <= 1'b0;
      apply_begin        <= 1'b0;
      apply_continue     <= 1'b0;
      apply_mismatch     <= 1'b0;
      apply_ignore       <= 1'b0;
      apply_end_crc      <= 1'b0;
      apply_end_unqueued <= 1'b0;
      apply_end_complete <= 1'b0;
      apply_end_next     <= 1'b0;
      apply_end_mismatch <= 1'b0;
      apply_end_start    <= 1'b0;
      apply_end_other    <= 1'b0;
      apply_start_good   <= 1'b0;
      apply_start_bad    <= 1'b0;
      apply_link         <= 1'b0;
      apply_pop_gap      <= 1'b0;
      apply_pop_read     <= 1'b0;
      apply_pop_stale    <= 1'b0;
    end else begin
      apply_done         <= act_done;
      apply_begin        <= act_begin && !start_retry;
      apply_continue     <= act_continue && !start_retry;
      apply_mismatch     <= act_mismatch && !start_retry;
      apply_ignore       <= act_ignore && !start_retry;
      apply_end_crc      <= act_end_crc;
      apply_end_unqueued <= act_end_unqueued;
      apply_end_complete <= act_end_complete;
      apply_end_next     <= act_end_next;
      apply_end_mismatch <= act_end_mismatch;
      apply_end_start    <= act_end_start;
      apply_end_other    <= act_end_other;
      apply_start_good   <= act_end_start && row_ok;
      apply_start_bad    <= act_end_start && !row_ok;
      apply_link         <= act_link;
      apply_pop_gap      <= act_pop_gap;
      apply_pop_read     <= act_pop_read;
      apply_pop_stale    <= act_pop_stale;
    end

  always_ff @(posedge clk) begin
    apply_device <= choice;
    apply_aborts <= choice_aborts;
    apply_drops  <= choice_drops;
  end

  // Queue entries of a job, at most two, go through the single write port in
  // the apply cycle and the one after it, the second held in second_*.
  logic                  write_valid;
  logic                  write_append;
  logic [DEPTH_LOG2-1:0] write_index;
  logic [ENTRY_W-1:0]    write_entry;
  logic                  second_valid;
  logic [ENTRY_W-1:0]    second_entry;

  logic               drop_push;
  logic               first_push;
  logic [7:0]         first_cause;
  logic [ENTRY_W-1:0] first_entry;
  logic               next_push;
  logic [ENTRY_W-1:0] next_entry;

  // Rule 3 turns the dropped block's read entry into its gap, in place.
  // Gap events are refused when the queue is nearly full, and the record
  // closer in the eth domain then reports those blocks with cause 6. A job
  // pushes at most two entries, so the queue never holds more than the
  // threshold plus one, 29 of its 32 entries.
  always_comb begin
    drop_push = act_begin && choice_drops && !start_retry;

    first_push = act_end_crc || act_end_complete || act_end_mismatch || (act_end_start && had_active)
                 || (act_link && active && (row_kind != ROW_START || had_active));
    if (act_end_mismatch)   first_cause = row_ok ? mismatch_cause : GAP_CRC;
    else if (act_end_start) first_cause = row_ok ? GAP_SEQUENCE : GAP_CRC;
    else if (act_link)      first_cause = GAP_LINK;
    else                    first_cause = GAP_CRC;
    first_entry = act_end_complete ? {1'b0, device, current, 32'd0, 8'd0}
                                   : gap_entry(current, 32'd1, first_cause);

    next_push  = act_end_start && row_ok && skip_needed;
    next_entry = gap_entry(skip_first, skip_count, GAP_SEQUENCE);

    if (gaps_blocked) begin
      if (!act_end_complete) first_push = 1'b0;
      next_push = 1'b0;
    end
  end

  // status counters count registered events, away from the decisions
  logic       blocks_lost_event;
  logic       rows_dropped_event;
  logic       blocks_complete_event;
  logic       blocks_started_event;
  logic [3:0] events;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      current         <= '0;
      had_active      <= '0;
      expected        <= BLOCK_W'(1);
      mismatch_cause  <= '0;
      skip_count      <= '0;
      skip_first      <= '0;
      skip_needed     <= '0;
      start_block     <= '0;
      start_device    <= '0;
      read_block      <= '0;
      read_device     <= '0;
      read_settings   <= '0;
      head_entry      <= '0;
      write_valid     <= 1'b0;
      write_append    <= 1'b0;
      write_index     <= '0;
      write_entry     <= '0;
      second_valid    <= 1'b0;
      second_entry    <= '0;
      read_index[0]   <= '0;
      read_index[1]   <= '0;
      state[0]        <= FREE;
      state[1]        <= FREE;
      older           <= 1'b0;
      active          <= 1'b0;
      device          <= 1'b0;
      next_row        <= '0;
      row_kind        <= ROW_NONE;
      row_decided     <= 1'b0;
      row_accept      <= 1'b0;
      row_device      <= 1'b0;
      row_first       <= 1'b0;
      started_valid   <= 1'b0;
      read_start      <= 1'b0;
      read_abort      <= 1'b0;
      gap_valid       <= 1'b0;
      head            <= '0;
      tail            <= '0;
      used            <= '0;
      events          <= '0;
      gaps_blocked    <= 1'b0;
      last_block      <= '0;
      last_generation <= '0;
      blocks_lost_event     = 1'b0;
      rows_dropped_event    = 1'b0;
      blocks_complete_event = 1'b0;
      blocks_started_event  = 1'b0;
    end else begin
      row_decided <= 1'b0;
      row_accept  <= 1'b0;
      row_first   <= 1'b0;
      read_start  <= 1'b0;
      read_abort  <= 1'b0;
      gap_valid   <= 1'b0;
      blocks_lost_event     = 1'b0;
      rows_dropped_event    = 1'b0;
      blocks_complete_event = 1'b0;
      blocks_started_event  = 1'b0;

      // end of a read
      if (apply_done) begin
        if (state[0] == READING) state[0] <= FREE;
        if (state[1] == READING) state[1] <= FREE;
      end

      // A search counts as lost only if the abort finds the reader still
      // busy. A read that ended in the apply cycle has sent its block whole.
      if (read_abort && !read_idle) blocks_lost_event = 1'b1;

      // row header
      if (apply_begin || apply_continue || apply_mismatch || apply_ignore) row_decided <= 1'b1;

      if (apply_begin) begin
        if (apply_aborts) read_abort <= 1'b1;
        if (apply_drops)  blocks_lost_event = 1'b1;

        state[apply_device] <= WRITING;
        row_kind            <= ROW_START;
        skip_needed         <= fact_skip;
        skip_first          <= expected;
        skip_count          <= fact_skip_count;
        start_device        <= apply_device;
        start_block         <= fact_block;
        had_active          <= active;
        row_accept          <= 1'b1;
        row_device          <= apply_device;
        row_first           <= 1'b1;
      end

      if (apply_continue) begin
        row_kind   <= ROW_CONTINUE;
        row_accept <= 1'b1;
        row_device <= device;
      end

      if (apply_mismatch) begin
        row_kind           <= ROW_MISMATCH;
        mismatch_cause     <= (fact_same && fact_later) ? GAP_MISSING : GAP_SEQUENCE;
        rows_dropped_event = 1'b1;
      end

      if (apply_ignore) begin
        row_kind           <= ROW_NONE;
        rows_dropped_event = 1'b1;
      end

      // row end
      if (apply_end_crc || apply_end_unqueued || apply_end_complete || apply_end_next || apply_end_mismatch ||
          apply_end_start || apply_end_other) begin
        row_decided <= 1'b1;
        row_kind    <= ROW_NONE;
      end

      if (apply_end_crc) begin
        state[device]     <= FREE;
        active            <= 1'b0;
        blocks_lost_event = 1'b1;
      end

      // With the queue nearly full, as under a long core stall in which rule
      // 3 keeps turning read entries into gaps, a complete block is dropped
      // unqueued. The record closer reports it.
      if (apply_end_unqueued) begin
        state[device]         <= FREE;
        active                <= 1'b0;
        blocks_complete_event = 1'b1;
      end

      if (apply_end_complete) begin
        read_index[device]    <= tail;
        blocks_complete_event = 1'b1;
        older                 <= (state[!device] == COMPLETE) ? !device : device;
        state[device]         <= COMPLETE;
        active                <= 1'b0;
      end

      if (apply_end_next) next_row <= next_row + 1'b1;

      if (apply_end_mismatch) begin
        state[device]     <= FREE;
        active            <= 1'b0;
        blocks_lost_event = 1'b1;
      end

      if (apply_end_start) begin
        if (had_active) begin
          blocks_lost_event = 1'b1;
          if (fact_other_device) state[device] <= FREE;
        end

        if (row_ok) begin
          active               <= 1'b1;
          device               <= start_device;
          current              <= start_block;
          next_row             <= 5'd1;
          started_valid        <= 1'b1;
          expected             <= start_block + 1'b1;
          blocks_started_event = 1'b1;
          last_block           <= start_block;
          last_generation      <= start_generation;
        end else begin
          state[start_device] <= FREE;
          active              <= 1'b0;
          if (!had_active) rows_dropped_event = 1'b1;
        end
      end

      // link loss
      if (apply_link) begin
        row_decided <= 1'b1;
        row_kind    <= ROW_NONE;
        if (row_kind == ROW_START) begin
          state[start_device] <= FREE;
          if (had_active && fact_other_device) state[device] <= FREE;
          if (!had_active) rows_dropped_event = 1'b1;
        end else if (active) begin
          state[device] <= FREE;
        end
        if (active && (row_kind != ROW_START || had_active)) blocks_lost_event = 1'b1;
        active <= 1'b0;
      end

      // queue head
      if (apply_pop_gap) gap_valid <= 1'b1;

      // A read starts only after the block writer's last page of the block
      // has been written, so the device is never written and read at once. A
      // complete device has exactly one read entry in the queue, so the state
      // alone shows that this entry is current.
      if (apply_pop_read) begin
        state[head_device] <= READING;
        read_start         <= 1'b1;
      end

      if (apply_pop_gap || apply_pop_read || apply_pop_stale) begin
        head <= head + 1'b1;
        used <= used - 1'b1;
      end

      gaps_blocked <= (used >= (DEPTH_LOG2+1)'(DEPTH - 4));

      events <= {blocks_lost_event, rows_dropped_event, blocks_complete_event, blocks_started_event};

      // queue writes, one per cycle
      if (write_valid) begin
        write_valid  <= second_valid;
        write_index  <= write_append ? tail + 1'b1 : tail;
        write_entry  <= second_entry;
        second_valid <= 1'b0;
        if (write_append) begin
          tail <= tail + 1'b1;
          used <= used + 1'b1;
        end
      end else begin
        write_valid  <= drop_push || first_push || next_push;
        write_append <= !act_begin;
        write_index  <= act_begin ? read_index[older] : tail;
        write_entry  <= act_begin ? gap_entry(block[older], 32'd1, GAP_ABORT)
                                  : first_push ? first_entry : next_entry;
        second_valid <= first_push && next_push;
        second_entry <= next_entry;
      end

      if (step[5]) head_entry <= queue[head];

      // The reader takes these only with read_start, which comes from the
      // same head entry, so they load in every cycle.
      read_device   <= head_device;
      read_block    <= head_block;
      read_settings <= snapshot[head_device];
    end
  end

  always_ff @(posedge clk)
    if (apply_begin) begin
      block[apply_device]    <= fact_block;
      snapshot[apply_device] <= header_settings;
    end

  always_ff @(posedge clk)
    if (write_valid) queue[write_index] <= write_entry;

  // --------------------------------------------------------------------------
  // Mask copies
  // --------------------------------------------------------------------------
  // A device keeps its block's copy in the snapshot until it is freed. Under
  // rule 2 the aborted device takes the new block's snapshot at the apply,
  // so the drained copy can be overwritten while the reader discards it.
  if (FIELD_UPGRADE) begin : upgrade
    settings_t device_0_snapshot;
    settings_t device_1_snapshot;
    settings_t row_snapshot;

    assign device_0_snapshot = snapshot[0];
    assign device_1_snapshot = snapshot[1];
    assign row_snapshot      = snapshot[device];

    assign device_held[0] = state[0] != FREE;
    assign device_held[1] = state[1] != FREE;
    assign device_copy[0] = device_0_snapshot.mask_copy;
    assign device_copy[1] = device_1_snapshot.mask_copy;

    always_ff @(posedge clk or posedge rst)
      if (rst)                 row_copy <= '0;
      else if (apply_begin)    row_copy <= header_settings.mask_copy;
      else if (apply_continue) row_copy <= row_snapshot.mask_copy;
  end else begin : release_1_0
    assign device_held    = '0;
    assign device_copy[0] = '0;
    assign device_copy[1] = '0;
    assign row_copy       = '0;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      blocks_lost     <= '0;
      rows_dropped    <= '0;
      blocks_complete <= '0;
      blocks_started  <= '0;
    end else begin
      blocks_lost     <= blocks_lost + 32'(events[3]);
      rows_dropped    <= rows_dropped + 32'(events[2]);
      blocks_complete <= blocks_complete + 32'(events[1]);
      blocks_started  <= blocks_started + 32'(events[0]);
    end
  end

  // --------------------------------------------------------------------------
  // First block of the card
  // --------------------------------------------------------------------------
  // The number of the first block that starts, or whose row 0 an sdram reset
  // cuts, goes to the record closer once, so a block lost before its first
  // record is still covered. These registers have no reset and only
  // configuration clears them.
  //
  // rst asserts asynchronously and also clears the apply flags, so the
  // reset is taken through two flops, every event is a single flag, and
  // the block numbers load continuously until their valid bit is set.
  logic               candidate_valid = 1'b0;
  logic [BLOCK_W-1:0] candidate_block = '0;
  logic               reset_seen;

  sync_bits #(.W(1)) reset_sample (
    .clk (clk),
    .rst (1'b0),
    .d   (rst),
    .q   (reset_seen)
  );

  always_ff @(posedge clk) begin
    if (!candidate_valid) candidate_block <= fact_block;
    if (!first_valid)     first_block     <= candidate_block;

    if (!first_valid) begin
      if (reset_seen) begin
        if (candidate_valid) first_valid <= 1'b1;
        candidate_valid <= 1'b0;
      end else begin
        if (apply_begin) candidate_valid <= 1'b1;
        if (apply_start_good && candidate_valid) first_valid <= 1'b1;
        if (apply_start_bad || apply_link) candidate_valid <= 1'b0;
      end
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (!rst && used > DEPTH)
      $error("buffer_manager: work queue overflow");

  always @(posedge clk)
    if (!rst && state[0] == READING && state[1] == READING)
      $error("buffer_manager: both devices marked as read");
`endif

endmodule
