// ============================================================================
// tb_sdram_port.sv
// Port write data against a controller at its fastest
// ============================================================================

`timescale 1ns / 1ps

module tb_sdram_port;

  localparam logic [1:0] WORD    = 2'd1;
  localparam logic [1:0] LAST    = 2'd2;
  localparam logic [1:0] DISCARD = 2'd3;

  localparam int PAGES        = 3000;
  localparam int COMMANDS     = 4;
  localparam int FIFO_DEPTH   = 1024;
  localparam int FASTEST      = 3;      // cycles from taking a command to its first wr_ready
  localparam int OFFER        = 2;      // cycles from a page commit to the first take of its command
  localparam int RESET_PAGE   = 1200;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #3.75 clk = !clk;

  logic        command_valid = 1'b0;
  logic [33:0] command = '0;
  logic        command_taken;
  logic        item_valid = 1'b0;
  logic [1:0]  item_kind = '0;
  logic [31:0] item_data = '0;
  logic        word_taken;
  logic        cmd_valid;
  logic        cmd_ready = 1'b0;
  logic        cmd_write;
  logic [13:0] cmd_page;
  logic [8:0]  cmd_col;
  logic [9:0]  cmd_len;
  logic [31:0] wr_data;
  logic        wr_ready = 1'b0;

  sdram_port #(.COMMANDS(COMMANDS)) dut (
    .clk           (clk),
    .rst           (rst),
    .command_valid (command_valid),
    .command       (command),
    .command_taken (command_taken),
    .item_valid    (item_valid),
    .item_kind     (item_kind),
    .item_data     (item_data),
    .word_taken    (word_taken),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_write     (cmd_write),
    .cmd_page      (cmd_page),
    .cmd_col       (cmd_col),
    .cmd_len       (cmd_len),
    .wr_data       (wr_data),
    .wr_ready      (wr_ready)
  );

  // --------------------------------------------------------------------------
  // Scoreboard
  // --------------------------------------------------------------------------
  int unsigned expected[$];     // committed words not yet written
  int          commit_cycle[$]; // per committed page, in order
  int          page_length[$];
  int          cycle = 0;
  int          failures = 0;
  int          words_checked = 0;
  int          bursts = 0;
  int          fastest_bursts = 0;
  int          discards = 0;
  int          resets_seen = 0;

  // --------------------------------------------------------------------------
  // Sender side
  // --------------------------------------------------------------------------
  int          command_credits = COMMANDS;
  int          word_credits = FIFO_DEPTH;
  int          pages_sent = 0;
  int          owed_length[$];       // committed pages whose command is not sent
  int          page_left = 0;
  int          page_words = 0;
  bit          dropping = 1'b0;
  bit          command_sent = 1'b0;  // command of the open page sent ahead of it
  int unsigned open_words[$];
  int unsigned next_word = 32'h1000_0000;

  task automatic send_command(input bit write, input int length);
    command_valid = 1'b1;
    command       = {write, 14'($urandom), 9'd0, 10'(length)};
    command_credits--;
  endtask

  // --------------------------------------------------------------------------
  // Controller side
  // --------------------------------------------------------------------------
  typedef struct {
    bit write;
    int length;
    int earliest;
    int commit;
  } job_t;

  job_t job_queue[$];
  int   burst_left = 0;
  bit   burst_write = 1'b0;

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------
  int   reset_left = 4;
  bit   reset_done = 1'b0;
  bit   release_access = 1'b0;

  task automatic clear_all();
    expected.delete();
    commit_cycle.delete();
    page_length.delete();
    owed_length.delete();
    job_queue.delete();
    command_credits = COMMANDS;
    word_credits    = FIFO_DEPTH;
    page_left       = 0;
    burst_left      = 0;
    command_sent    = 1'b0;
  endtask

  // Every input changes at the falling edge, and each decision below is the
  // one sampled at the next rising edge.
  always @(negedge clk) begin
    cycle++;
    command_valid = 1'b0;
    item_valid    = 1'b0;
    wr_ready      = 1'b0;
    cmd_ready     = 1'b0;

    // reset at start and once in mid-traffic, during a write burst
    if (!reset_done && pages_sent >= RESET_PAGE && burst_left > 0 && burst_write) begin
      reset_done = 1'b1;
      reset_left = 3;
      resets_seen++;
    end
    if (reset_left > 0) begin
      rst = 1'b1;
      reset_left--;
      clear_all();
      release_access = reset_left == 0;
    end else begin
      rst = 1'b0;

      // command taken at the coming edge
      cmd_ready = job_queue.size() == 0 && $urandom_range(0, 7) != 0;
      if (cmd_valid && cmd_ready) begin
        job_t job;
        job.write    = cmd_write;
        job.length   = int'(cmd_len);
        job.earliest = cycle + FASTEST;
        job.commit   = -1;
        if (cmd_write) begin
          if (commit_cycle.size() == 0 || page_length[0] != int'(cmd_len)) begin
            $display("FAIL cycle %0d: write command of %0d words without its page", cycle, cmd_len);
            failures++;
          end else begin
            job.commit = commit_cycle.pop_front();
            void'(page_length.pop_front());
          end
        end
        job_queue.push_back(job);
        command_credits++;
      end

      // burst, back to back when the next one may start
      if (burst_left == 0 && job_queue.size() > 0 && cycle >= job_queue[0].earliest) begin
        burst_write = job_queue[0].write;
        burst_left  = job_queue[0].length;
        if (burst_write && cycle == job_queue[0].commit + OFFER + FASTEST) fastest_bursts++;
        void'(job_queue.pop_front());
        bursts++;
      end
      if (burst_left > 0) begin
        wr_ready = burst_write;
        burst_left--;
      end

      // write data taken at the coming edge
      if (wr_ready) begin
        if (expected.size() == 0) begin
          $display("FAIL cycle %0d: wr_ready with no committed word", cycle);
          failures++;
        end else begin
          int unsigned want;
          want = expected.pop_front();
          if (wr_data !== want) begin
            if (failures < 10) $display("FAIL cycle %0d: wr_data %h, expected %h", cycle, wr_data, want);
            failures++;
          end
          words_checked++;
        end
      end

      // Page words. A dropped page ends in DISCARD instead of its last word,
      // and at most three committed pages wait for their commands because
      // the port counts them in two bits.
      if (pages_sent < PAGES && (page_left > 0 || page_length.size() < 3)) begin
        if (page_left == 0) begin
          page_left    = $urandom_range(1, 40);
          page_words   = page_left;
          dropping     = $urandom_range(0, 15) == 0;
          command_sent = 1'b0;
          open_words.delete();
          if (!dropping && owed_length.size() == 0 && command_credits > 0 && $urandom_range(0, 3) == 0) begin
            send_command(1'b1, page_words);
            command_sent = 1'b1;
          end
        end else if (dropping && page_left == 1) begin
          item_valid = 1'b1;
          item_kind  = DISCARD;
          word_credits += page_words - 1;
          page_left = 0;
          discards++;
          pages_sent++;
        end else if (word_credits > 0 && (release_access || $urandom_range(0, 4) != 0)) begin
          item_valid = 1'b1;
          item_data  = next_word;
          item_kind  = (page_left == 1) ? LAST : WORD;
          open_words.push_back(next_word);
          next_word++;
          word_credits--;
          page_left--;
          if (page_left == 0) begin
            foreach (open_words[i]) expected.push_back(open_words[i]);
            commit_cycle.push_back(cycle);
            page_length.push_back(page_words);
            if (!command_sent) owed_length.push_back(page_words);
            pages_sent++;
          end
        end
      end

      // owed page commands and some reads
      if (!command_valid && command_credits > 0) begin
        if (owed_length.size() > 0 && $urandom_range(0, 1) == 0) begin
          send_command(1'b1, owed_length.pop_front());
        end else if (release_access || $urandom_range(0, 40) == 0) begin
          send_command(1'b0, $urandom_range(1, 64));
        end
      end
      release_access = 1'b0;

      // A credit seen now frees its slot after the coming edge.
      if (word_taken) word_credits++;
    end
  end

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    wait (pages_sent >= PAGES);
    repeat (200) @(posedge clk);
    #1;

    $display("%0d words checked, %0d bursts, %0d at the fastest start, %0d pages dropped, %0d reset",
             words_checked, bursts, fastest_bursts, discards, resets_seen);
    if (expected.size() != 0) begin
      $display("FAIL %0d committed words never written", expected.size());
      failures++;
    end
    if (fastest_bursts == 0) begin
      $display("FAIL no burst started at the fastest cycle after its commit");
      failures++;
    end
    if (resets_seen == 0) begin
      $display("FAIL no reset in mid-traffic");
      failures++;
    end
    $display("%0d passed, %0d failed", failures == 0 ? 1 : 0, failures == 0 ? 0 : 1);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL time-out");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
