// ============================================================================
// tb_mask_handoff.sv
// Mask page handoff between eth and sdram domains
// ============================================================================

module tb_mask_handoff;
  import dedop_pkg::*;
  import eth_pkg::*;

  // ==========================================================================
  // Run options
  // ==========================================================================
  string scenario = "registers";
  int    eth_period   = 8000;
  int    sdram_period = 7500;
  int    drift_limit  = 3;
  int    points       = 0;

  initial begin
    void'($value$plusargs("scenario=%s", scenario));
    void'($value$plusargs("eth_period=%d", eth_period));
    void'($value$plusargs("sdram_period=%d", sdram_period));
    void'($value$plusargs("drift=%d", drift_limit));
    void'($value$plusargs("points=%d", points));
  end

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  // The sdram period walks by a picosecond at a time within the drift limit,
  // so the phase between the two clocks never repeats.
  logic eth_clk = 1'b0, sdram_clk = 1'b0;
  logic eth_rst = 1'b1, sdram_rst = 1'b1;
  int   sdram_offset = 0;
  int unsigned eth_cycle = 0, sdram_cycle = 0;

  initial begin
    #1000;
    forever #(eth_period / 2) eth_clk = !eth_clk;
  end

  initial begin
    #1777;
    forever begin
      #(sdram_period / 2 + sdram_offset) sdram_clk = 1'b1;
      #(sdram_period - sdram_period / 2) sdram_clk = 1'b0;
    end
  end

  always @(posedge sdram_clk) begin
    sdram_cycle <= sdram_cycle + 1;
    if (sdram_cycle % 61 == 0) begin
      int step;
      step = $urandom_range(2) - 1;
      if (sdram_offset + step <= drift_limit && sdram_offset + step >= -drift_limit)
        sdram_offset <= sdram_offset + step;
    end
  end

  always @(posedge eth_clk) eth_cycle <= eth_cycle + 1;

  // The reset controller's status reaches the eth domain through two flops.
  logic sdram_in_reset, sdram_reset_meta;

  always @(posedge eth_clk) begin
    sdram_reset_meta <= sdram_rst;
    sdram_in_reset   <= sdram_reset_meta;
  end

  // ==========================================================================
  // Units under test
  // ==========================================================================
  logic        job_valid = 1'b0;
  logic [15:0] request_seq = 16'h1000, request_address = '0;
  logic [7:0]  request_op = OP_READ, request_count = 8'd1;
  logic [10:0] payload_length = 11'd8;
  logic        reply_valid, reply_arp, reply_sent = 1'b0;
  logic [39:0] reply_header;
  logic [6:0]  reply_words;
  logic        executing, buffer_write;
  logic [5:0]  buffer_read_address, buffer_write_address;
  logic [31:0] buffer_read_data, buffer_write_data;
  logic [31:0] request_words [64];
  logic [31:0] reply_buffer [64];

  logic        eth_settings_valid, eth_settings_ready;
  settings_t   eth_settings;
  logic        mask_write;
  logic [7:0]  mask_addr;
  logic [31:0] mask_wdata, mask_rdata;

  logic        word_valid, word_ready, settings_ok;
  settings_t   word, settings;
  logic [7:0]  page_addr;
  logic [31:0] page_data;
  logic [1:0]  device_held = 2'b00;
  logic [1:0]  device_copy [2] = '{2'd0, 2'd0};
  logic [8:0]  writer_addr = '0, reader_addr = '0;
  logic [31:0] writer_data, reader_data;

  logic [47:0] card_mac, dest_mac;
  logic [31:0] card_ip, dest_ip, access_data;
  logic [15:0] dest_port, access_address;
  logic [3:0]  host_reset_toggle;
  logic [4:0]  phy_poll;
  logic        access_write, access_refused;

  always @(posedge eth_clk) begin
    if (buffer_write) reply_buffer[buffer_write_address] <= buffer_write_data;
    buffer_read_data <= request_words[buffer_read_address];
  end

  reg_bank #(.FIELD_UPGRADE(1'b1)) registers (
    .clk                  (eth_clk),
    .rst                  (eth_rst),
    .job_valid            (job_valid),
    .job_arp              (1'b0),
    .request_seq          (request_seq),
    .request_op           (request_op),
    .request_count        (request_count),
    .request_address      (request_address),
    .payload_length       (payload_length),
    .record_active        (1'b0),
    .reply_valid          (reply_valid),
    .reply_arp            (reply_arp),
    .reply_header         (reply_header),
    .reply_words          (reply_words),
    .reply_sent           (reply_sent),
    .executing            (executing),
    .buffer_read_address  (buffer_read_address),
    .buffer_read_data     (buffer_read_data),
    .buffer_write         (buffer_write),
    .buffer_write_address (buffer_write_address),
    .buffer_write_data    (buffer_write_data),
    .card_mac             (card_mac),
    .card_ip              (card_ip),
    .dest_mac             (dest_mac),
    .dest_ip              (dest_ip),
    .dest_port            (dest_port),
    .settings_valid       (eth_settings_valid),
    .settings_ready       (eth_settings_ready),
    .settings             (eth_settings),
    .sdram_in_reset       (sdram_in_reset),
    .mask_write           (mask_write),
    .mask_addr            (mask_addr),
    .mask_wdata           (mask_wdata),
    .mask_rdata           (mask_rdata),
    .host_reset_toggle    (host_reset_toggle),
    .reset_state          ({2'b00, sdram_in_reset, 1'b0}),
    .clock_status         (5'h1F),
    .link_status_valid    (1'b0),
    .link_status          ('0),
    .sdram_status_valid   (1'b0),
    .sdram_status         ('0),
    .core_status_valid    (1'b0),
    .core_status          ('0),
    .inband_status        (4'h0),
    .rx_dropped           (16'h0),
    .frame_accepted       (1'b0),
    .frame_error          (1'b0),
    .frame_sent           (1'b0),
    .packet_sent          (1'b0),
    .packet_count         (7'd0),
    .packet_seq           (32'd0),
    .link_state           (4'h0),
    .phy_poll             (phy_poll),
    .record_taken         (1'b0),
    .record_dropped       (1'b0),
    .frame_discarded      (1'b0),
    .discarded_count      (7'd0),
    .gap_issued           (1'b0),
    .access_address       (access_address),
    .access_data          (access_data),
    .access_write         (access_write),
    .access_refused       (access_refused),
    .mdio_read_data       (32'h0),
    .mdio_write_status    (STATUS_OK),
    .flash_read_data      (32'h0),
    .flash_write_status   (STATUS_OK)
  );

  mask_pages pages (
    .a_clk   (eth_clk),
    .a_write (mask_write),
    .a_addr  (mask_addr),
    .a_wdata (mask_wdata),
    .a_rdata (mask_rdata),
    .b_clk   (sdram_clk),
    .b_addr  (page_addr),
    .b_rdata (page_data)
  );

  toggle_xfer #(.W($bits(settings_t))) settings_transfer (
    .src_clk   (eth_clk),
    .src_rst   (eth_rst),
    .src_valid (eth_settings_valid),
    .src_ready (eth_settings_ready),
    .src_data  (eth_settings),
    .dst_clk   (sdram_clk),
    .dst_rst   (sdram_rst),
    .dst_valid (word_valid),
    .dst_ready (word_ready),
    .dst_data  (word)
  );

  mask_store store (
    .clk         (sdram_clk),
    .rst         (sdram_rst),
    .word_valid  (word_valid),
    .word        (word),
    .word_ready  (word_ready),
    .page_addr   (page_addr),
    .page_data   (page_data),
    .device_held (device_held),
    .device_copy (device_copy),
    .settings    (settings),
    .settings_ok (settings_ok),
    .writer_addr (writer_addr),
    .writer_data (writer_data),
    .reader_addr (reader_addr),
    .reader_data (reader_data)
  );

  // ==========================================================================
  // Check bookkeeping
  // ==========================================================================
  localparam int CHECKS = 18;

  typedef enum int {
    PAGE_IN_COPY, PAGE_NAMED, COPY_TARGET, COPY_CONTENT, ROW0_COMMIT, SETTINGS_LOAD,
    WORD_PAGE, COMMIT_WRITE, MASK_WINDOW, C_MASK_WINDOW, RESET_ZERO, RESET_HOLD,
    DESIGN_ID_CHECK, CHAIN_REGISTERS, ORDER, NEWEST_ARRIVES, SCENARIO, REPLY_STATUS
  } check_t;

  string check_names [CHECKS] = '{
    "page_in_copy", "page_named", "copy_target", "copy_content", "row0_commit", "settings_load",
    "word_page", "commit_write", "mask_window", "c_mask_window", "reset_zero", "reset_hold",
    "design_id", "chain_registers", "order", "newest_arrives", "scenario", "reply_status"
  };

  int unsigned evaluated [CHECKS];
  int unsigned failures  [CHECKS];

  function automatic void check(check_t id, bit good, string message);
    evaluated[id]++;
    if (!good) begin
      failures[id]++;
      if (failures[id] <= 6) $display("FAIL %s at %0t ps: %s", check_names[id], $time, message);
    end
  endfunction

  // ==========================================================================
  // Commit model
  // ==========================================================================
  // Every commit gets its own threshold, so a settings word names its commit.
  // The reset values (threshold 2200, generation 0, empty mask) form commit 0
  // whatever eth reset made them. Order numbers count commits and eth resets
  // together.
  localparam int MAX_COMMITS = 6000;

  logic [4095:0] commit_mask  [MAX_COMMITS];
  logic [7:0]    commit_gen   [MAX_COMMITS];
  logic [3:0]    commit_chain [MAX_COMMITS];
  int            commit_order [MAX_COMMITS];
  int            serial_of_threshold [8192];
  int            commits = 1;
  int            order_count = 0;
  int            reset_order = 0;
  logic [7:0]    generation_model = 8'd0;
  logic [4095:0] shadow_model = '0;
  int            newest = 0;

  initial begin
    commit_mask[0]  = '0;
    commit_gen[0]   = 8'd0;
    commit_chain[0] = 4'b0;
    commit_order[0] = 0;
    foreach (serial_of_threshold[i]) serial_of_threshold[i] = -1;
    serial_of_threshold[THRESHOLD_RESET] = 0;
  end

  function automatic logic [SUM_W-1:0] threshold_of(int serial);
    return SUM_W'(serial < 2200 ? serial : serial + 1);
  endfunction

  function automatic int serial_of(settings_t value);
    return serial_of_threshold[value.threshold];
  endfunction

  function automatic int order_of(settings_t value);
    int serial;
    serial = serial_of(value);
    return serial <= 0 ? reset_order : commit_order[serial];
  endfunction

  function automatic logic [31:0] mask_word(logic [4095:0] mask, int index);
    return mask[32 * index +: 32];
  endfunction

  // ==========================================================================
  // Register requests, driven as the frame parser does
  // ==========================================================================
  int unsigned eth_resets = 0, sdram_resets = 0;
  logic [7:0]  last_status;
  logic [6:0]  last_done;
  int unsigned last_posted, last_reply;
  int          request_commit = -1;
  bit          request_aborted;

  task automatic request(input logic [7:0] op, input logic [15:0] address, input int count);
    @(negedge eth_clk);
    while (eth_rst) @(negedge eth_clk);
    request_seq     = request_seq + 1'b1;
    request_op      = op;
    request_count   = 8'(count);
    request_address = address;
    payload_length  = op == OP_WRITE ? 11'(8 + 4 * count) : 11'd8;
    job_valid       = 1'b1;
    last_posted     = eth_cycle;
    request_aborted = 1'b0;
    do @(posedge eth_clk); while (!reply_valid && !eth_rst);
    if (eth_rst) begin
      request_aborted = 1'b1;
      last_status     = 8'hFF;
      last_done       = '0;
      @(negedge eth_clk);
      job_valid = 1'b0;
      return;
    end
    last_status = reply_header[15:8];
    last_done   = reply_header[6:0];
    last_reply  = eth_cycle;
    @(negedge eth_clk);
    reply_sent = 1'b1;
    @(negedge eth_clk);
    reply_sent = 1'b0;
    job_valid  = 1'b0;
  endtask

  task automatic read_registers(input logic [15:0] address, input int count);
    request(OP_READ, address, count);
  endtask

  task automatic write_registers(input logic [15:0] address, input int count);
    request(OP_WRITE, address, count);
    if (!request_aborted)
      check(REPLY_STATUS, last_status == STATUS_OK && last_done == 7'(count),
            $sformatf("write of %0d words at %04h: status %0d, done %0d", count, address, last_status, last_done));
  endtask

  // Writes the shadow words that differ from the model, 64 at most at a time.
  task automatic write_shadow(input logic [4095:0] mask);
    int first, last;
    request_aborted = 1'b0;
    first = -1;
    for (int i = 0; i < 128; i++)
      if (mask_word(mask, i) != mask_word(shadow_model, i)) begin
        if (first < 0) first = i;
        last = i;
      end
    if (first < 0) return;
    while (first <= last) begin
      int count;
      count = last - first + 1 > 64 ? 64 : last - first + 1;
      for (int i = 0; i < count; i++) request_words[i] = mask_word(mask, first + i);
      write_registers(16'h0200 + 16'(first), count);
      if (request_aborted) return;
      for (int i = 0; i < count; i++) shadow_model[32 * (first + i) +: 32] = mask_word(mask, first + i);
      first += count;
    end
  endtask

  // Writes the settings with a fresh threshold and COMMIT in one request.
  task automatic commit(input logic [4095:0] mask, input logic [3:0] chain = 4'b0);
    int serial;
    int unsigned resets_before;
    write_shadow(mask);
    if (request_aborted) return;
    serial = commits++;
    commit_mask[serial]  = mask;
    commit_chain[serial] = chain;
    commit_gen[serial]   = generation_model + 1'b1;
    commit_order[serial] = ++order_count;
    serial_of_threshold[threshold_of(serial)] = serial;
    request_words[0] = 32'(threshold_of(serial));
    request_words[1] = 32'h84;
    request_words[2] = 32'h7C;
    request_words[3] = 32'h0;
    request_words[4] = 32'h3FFFF;
    request_words[5] = {31'h0, chain[0]};
    request_words[6] = chain[1] ? 32'hF : 32'h2;
    request_words[7] = chain[2] ? 32'h5 : 32'h2;
    request_words[8] = 32'h0;
    request_commit   = serial;
    resets_before    = eth_resets;
    write_registers(16'h0010, 9);
    request_commit   = -1;
    if (!request_aborted && eth_resets == resets_before) begin
      generation_model = generation_model + 1'b1;
      newest           = serial;
    end
  endtask

  function automatic logic [4095:0] group_mask(int group);
    logic [4095:0] mask;
    mask = '0;
    mask[group] = 1'b1;
    return mask;
  endfunction

  function automatic logic [4095:0] random_mask();
    logic [4095:0] mask;
    for (int i = 0; i < 128; i++) mask[32 * i +: 32] = $urandom;
    return mask;
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================
  
  task automatic reset_eth(input int cycles);
    eth_rst = 1'b1;
    eth_resets++;
    shadow_model     = '0;
    generation_model = 8'd0;
    newest           = 0;
    reset_order      = ++order_count;
    repeat (cycles) @(posedge eth_clk);
    @(negedge eth_clk);
    eth_rst = 1'b0;
  endtask

  task automatic reset_sdram(input int cycles);
    sdram_rst = 1'b1;
    sdram_resets++;
    repeat (cycles) @(posedge sdram_clk);
    @(negedge sdram_clk);
    sdram_rst = 1'b0;
  endtask

  // ==========================================================================
  // eth side monitor
  // ==========================================================================
  logic [31:0] page_mirror [256];
  bit          page_known [256];
  bit          named_valid = 1'b0;
  logic        named_page;
  int unsigned eth_up = 0;
  bit          hold_failed;
  int          handed [$];
  bit          reply_seen = 1'b0;

  // page write runs
  int unsigned run_start, run_last;
  int          run_count = 0;
  logic        run_page;
  logic [127:0] run_words;

  bit copying [2];

  initial foreach (page_mirror[i]) begin
    page_mirror[i] = 32'h0;
    page_known[i]  = 1'b0;
  end

  always @(posedge eth_clk) begin
    if (eth_rst) begin
      named_valid = 1'b0;
      eth_up      = 0;
      hold_failed = 1'b0;
      reply_seen  = 1'b0;
    end else begin
      eth_up++;

      // first 128 cycles after the reset
      if (eth_up <= 128 && (executing || reply_valid || buffer_write) && !hold_failed) begin
        hold_failed = 1'b1;
        check(RESET_HOLD, 1'b0, $sformatf("request executed in cycle %0d after the eth reset", eth_up - 1));
      end
      if (eth_up == 129) check(RESET_HOLD, !hold_failed, "");

      if (mask_write) begin
        check(PAGE_NAMED, !(named_valid && named_page == mask_addr[7]),
              $sformatf("write of %02h, page named by the last word handed to the cell", mask_addr));
        check(PAGE_IN_COPY, !copying[mask_addr[7]],
              $sformatf("write of %02h while the sdram side copies page %0d", mask_addr, mask_addr[7]));
        page_mirror[mask_addr] = mask_wdata;
        page_known[mask_addr]  = 1'b1;
        if (run_count > 0 && mask_addr[7] == run_page && eth_cycle == run_last + 1 && !run_words[mask_addr[6:0]]) begin
          run_count++;
        end else begin
          run_count = 1;
          run_start = eth_cycle;
          run_page  = mask_addr[7];
          run_words = '0;
        end
        run_words[mask_addr[6:0]] = 1'b1;
        run_last = eth_cycle;
      end

      if (eth_settings_valid && eth_settings_ready) begin
        int serial;
        bit same;
        serial      = serial_of(eth_settings);
        named_valid = 1'b1;
        named_page  = eth_settings.mask_page;
        handed.push_back(serial);
        same = serial >= 0;
        if (same)
          for (int i = 0; i < 128; i++)
            if (!page_known[{eth_settings.mask_page, 7'(i)}]
                || page_mirror[{eth_settings.mask_page, 7'(i)}] != mask_word(commit_mask[serial], i)) same = 1'b0;
        check(WORD_PAGE, same && eth_settings.generation == commit_gen[serial < 0 ? 0 : serial],
              $sformatf("word of commit %0d (generation %0d) names page %0d, which does not hold its mask",
                        serial, eth_settings.generation, eth_settings.mask_page));
      end

      if (!reply_valid) reply_seen = 1'b0;
      else if (!reply_seen) begin
        reply_seen = 1'b1;
        if (request_commit >= 0 && reply_header[15:8] == STATUS_OK) begin
          bit same;
          same = 1'b1;
          for (int i = 0; i < 128; i++)
            if (page_mirror[{run_page, 7'(i)}] != mask_word(commit_mask[request_commit], i)) same = 1'b0;
          check(COMMIT_WRITE, run_count == 128 && run_start > last_posted && run_last < eth_cycle && same,
                $sformatf("COMMIT reply with a page write of %0d words in cycles %0d to %0d (request at %0d, reply at %0d), mask %s",
                          run_count, run_start, run_last, last_posted, eth_cycle, same ? "equal" : "different"));
        end
      end
    end
  end

  int          copy_serial [4] = '{-1, -1, -1, -1};
  int unsigned copy_taken [4];
  int unsigned copy_stamp [4] = '{0, 0, 0, 0};
  int unsigned last_in_use [4] = '{0, 0, 0, 0};
  bit          ever_in_use [4] = '{0, 0, 0, 0};
  bit          take_last = 1'b0, ok_last = 1'b0;
  settings_t   word_last, settings_last;
  logic [1:0]  held_last;
  logic [1:0]  held_copy_last [2];
  int unsigned arrival_cycle;
  bit          valid_last = 1'b0;
  int          taken [$];
  int unsigned take_cycle;
  int          last_order = 0;
  logic [7:0]  page_addr_last [3];
  bit          sdram_up = 1'b0;

  // ==========================================================================
  // Device table, standing in for the buffer manager
  // ==========================================================================
  int          device_serial [2];
  int unsigned device_start [2];
  int unsigned device_end [2];
  bit          row0_request = 1'b0;
  int unsigned row0_life;
  int          row0_device;
  int          row0_serial;
  int unsigned row0_cycle;
  int unsigned rows_dropped = 0, blocks_started = 0;

  always @(posedge sdram_clk or posedge sdram_rst)
    if (sdram_rst) begin
      device_held <= 2'b00;
    end else begin
      for (int d = 0; d < 2; d++)
        if (device_held[d] && device_end[d] != 0 && sdram_cycle >= device_end[d]) device_held[d] <= 1'b0;
      if (row0_request) begin
        row0_request = 1'b0;
        row0_cycle   = sdram_cycle;
        if (!settings_ok) begin
          rows_dropped++;
          row0_device = -1;
          row0_serial = -1;
        end else begin
          int d;
          d = !device_held[0] ? 0 : !device_held[1] ? 1 : device_start[0] <= device_start[1] ? 0 : 1;
          device_held[d]    <= 1'b1;
          device_copy[d]    <= settings.mask_copy;
          device_serial[d]   = serial_of(settings);
          device_start[d]    = sdram_cycle;
          device_end[d]      = row0_life == 0 ? 0 : sdram_cycle + row0_life;
          row0_device        = d;
          row0_serial        = serial_of(settings);
          blocks_started++;
          check(ROW0_COMMIT, copy_serial[settings.mask_copy] == serial_of(settings),
                $sformatf("row 0 on device %0d takes copy %0d of commit %0d with settings of commit %0d",
                          d, settings.mask_copy, copy_serial[settings.mask_copy], serial_of(settings)));
        end
      end
    end

  // Posts a row 0 for the next sdram_clk edge and returns after it.
  task automatic row0(input int unsigned life);
    @(negedge sdram_clk);
    row0_life    = life;
    row0_request = 1'b1;
    @(posedge sdram_clk);
    #1;
  endtask

  task automatic free_device(input int d);
    @(negedge sdram_clk);
    device_end[d] = sdram_cycle + 1;
    @(posedge sdram_clk);
    @(posedge sdram_clk);
  endtask

  // ==========================================================================
  // sdram side monitor
  // ==========================================================================
  function automatic settings_t without_copy(settings_t value);
    value.mask_copy = '0;
    return value;
  endfunction

  always @(posedge sdram_clk) begin
    if (sdram_rst) begin
      take_last  = 1'b0;
      ok_last    = 1'b0;
      valid_last = 1'b0;
      sdram_up   = 1'b0;
      foreach (copy_serial[c]) begin
        copy_serial[c] = -1;
        copy_stamp[c]++;
        ever_in_use[c] = 1'b0;
      end
    end else begin
      bit [3:0] in_use;
      sdram_up = 1'b1;

      // word taken at the last edge
      if (take_last) begin
        int c;
        longint window_start;
        c = settings.mask_copy;
        window_start = longint'(sdram_cycle) - 121;
        if (longint'(arrival_cycle) > window_start) window_start = arrival_cycle;
        check(SETTINGS_LOAD, settings_ok && without_copy(settings) == without_copy(word_last),
              $sformatf("settings after the take are generation %0d of commit %0d, word was commit %0d",
                        settings.generation, serial_of(settings), serial_of(word_last)));
        check(COPY_TARGET, !(ok_last && settings_last.mask_copy == c)
                           && !(held_last[0] && held_copy_last[0] == c) && !(held_last[1] && held_copy_last[1] == c)
                           && !(ever_in_use[c] && longint'(last_in_use[c]) >= window_start),
              $sformatf("copy %0d filled while current or held (current %0d, held %b, copies %0d %0d, last in use at %0d, arrival %0d)",
                        c, settings_last.mask_copy, held_last, held_copy_last[0], held_copy_last[1],
                        last_in_use[c], arrival_cycle));
        copy_serial[c] = serial_of(word_last);
        copy_taken[c]  = sdram_cycle;
        copy_stamp[c]++;
        taken.push_back(serial_of(word_last));
        take_cycle = sdram_cycle - 1;
        check(ORDER, order_of(word_last) >= last_order,
              $sformatf("commit %0d taken after a newer one", serial_of(word_last)));
        if (order_of(word_last) > last_order) last_order = order_of(word_last);
      end else begin
        check(SETTINGS_LOAD, settings_ok == ok_last && (!settings_ok || settings == settings_last),
              $sformatf("settings register changed without a word taken (ok %0d to %0d, commit %0d to %0d)",
                        ok_last, settings_ok, serial_of(settings_last), serial_of(settings)));
      end

      // every cycle is a possible row 0
      if (settings_ok)
        check(ROW0_COMMIT, copy_serial[settings.mask_copy] == serial_of(settings),
              $sformatf("current copy %0d holds commit %0d, settings are commit %0d",
                        settings.mask_copy, copy_serial[settings.mask_copy], serial_of(settings)));

      in_use = '0;
      if (settings_ok) in_use[settings.mask_copy] = 1'b1;
      for (int d = 0; d < 2; d++) if (device_held[d]) in_use[device_copy[d]] = 1'b1;
      for (int c = 0; c < 4; c++)
        if (in_use[c]) begin
          last_in_use[c] = sdram_cycle;
          ever_in_use[c] = 1'b1;
        end

      if (word_valid && !valid_last) arrival_cycle = sdram_cycle;
      valid_last     = word_valid;
      take_last      = word_valid && word_ready;
      word_last      = word;
      settings_last  = settings;
      ok_last        = settings_ok;
      held_last      = device_held;
      held_copy_last = device_copy;
    end
  end

  // Pages the sdram side reads at present: the page of a word in the cell,
  // and any page whose address moved in the last three cycles.
  always @(posedge sdram_clk) begin
    page_addr_last[2] <= page_addr_last[1];
    page_addr_last[1] <= page_addr_last[0];
    page_addr_last[0] <= page_addr;
  end

  always_comb
    for (int p = 0; p < 2; p++) begin
      copying[p] = !sdram_rst && word_valid && word.mask_page == 1'(p);
      if (!sdram_rst && page_addr != page_addr_last[0] && page_addr[7] == 1'(p) && page_addr_last[0][7] == 1'(p))
        copying[p] = 1'b1;
      for (int i = 0; i < 2; i++)
        if (page_addr_last[i] != page_addr_last[i + 1] && page_addr_last[i][7] == 1'(p)
            && page_addr_last[i + 1][7] == 1'(p))
          copying[p] = 1'b1;
    end

  // ==========================================================================
  // Copy scanners on the two read ports
  // ==========================================================================
  // The tile reader port scans copies 0 and 1 and the block writer port
  // copies 2 and 3. A word is compared with the commit of the current copy
  // from 4 cycles after the take, and with the commit that a device took at
  // its row 0 while it holds that copy.
  typedef struct {
    bit          live;
    int          copy;
    int          index;
    int unsigned stamp;
  } scan_t;

  scan_t       scan_reader [3], scan_writer [3];
  int unsigned scan_position = 0;

  function automatic void compare_copy(scan_t tag, logic [31:0] data);
    if (!tag.live || sdram_rst) return;
    if (settings_ok && settings.mask_copy == tag.copy && copy_stamp[tag.copy] == tag.stamp
        && sdram_cycle >= copy_taken[tag.copy] + 4 && copy_serial[tag.copy] >= 0)
      check(COPY_CONTENT, data == mask_word(commit_mask[copy_serial[tag.copy]], tag.index),
            $sformatf("current copy %0d word %0d reads %08h, commit %0d has %08h", tag.copy, tag.index, data,
                      copy_serial[tag.copy], mask_word(commit_mask[copy_serial[tag.copy]], tag.index)));
    for (int d = 0; d < 2; d++)
      if (device_held[d] && device_copy[d] == tag.copy && sdram_cycle > device_start[d] + 3 && device_serial[d] >= 0)
        check(COPY_CONTENT, data == mask_word(commit_mask[device_serial[d]], tag.index),
              $sformatf("copy %0d held by device %0d word %0d reads %08h, its row 0 took commit %0d with %08h",
                        tag.copy, d, tag.index, data, device_serial[d], mask_word(commit_mask[device_serial[d]], tag.index)));
  endfunction

  always @(posedge sdram_clk) begin
    scan_t next_reader, next_writer;
    compare_copy(scan_reader[2], reader_data);
    compare_copy(scan_writer[2], writer_data);
    scan_reader[2] = scan_reader[1];
    scan_reader[1] = scan_reader[0];
    scan_writer[2] = scan_writer[1];
    scan_writer[1] = scan_writer[0];

    next_reader = '{1'b1, int'(scan_position[7]), int'(scan_position[6:0]), 0};
    next_writer = '{1'b1, 2 + int'(scan_position[7]), int'(scan_position[6:0]), 0};
    next_reader.stamp = copy_stamp[next_reader.copy];
    next_writer.stamp = copy_stamp[next_writer.copy];
    scan_reader[0] = next_reader;
    scan_writer[0] = next_writer;
    reader_addr <= {2'(next_reader.copy), 7'(next_reader.index)};
    writer_addr <= {2'(next_writer.copy), 7'(next_writer.index)};
    scan_position = (scan_position + 1) % 256;
  end

  // ==========================================================================
  // Scenario steps
  // ==========================================================================
  task automatic eth_cycles(input int count);
    repeat (count) @(posedge eth_clk);
  endtask

  task automatic sdram_cycles(input int count);
    repeat (count) @(posedge sdram_clk);
  endtask

  // Waits until the sdram side holds the newest commit, then reads both
  // windows back.
  task automatic settle(input string where, input bit read_back = 1'b1);
    int unsigned limit;
    bit arrived;
    limit   = sdram_cycle + 20000;
    arrived = 1'b0;
    while (sdram_cycle < limit && !arrived) begin
      @(posedge sdram_clk);
      arrived = settings_ok && serial_of(settings) == newest && settings.generation == commit_gen[newest]
                && copy_serial[settings.mask_copy] == newest && sdram_cycle > copy_taken[settings.mask_copy] + 260;
    end
    check(NEWEST_ARRIVES, arrived,
          $sformatf("%s: newest commit %0d (generation %0d) not in the sdram settings, which hold commit %0d (ok %0d)",
                    where, newest, commit_gen[newest], serial_of(settings), settings_ok));
    if (arrived)
      check(SCENARIO, settings.chain_enable == commit_chain[newest][0]
                      && settings.chain_chan_tol == (commit_chain[newest][1] ? 4'hF : 4'h2)
                      && settings.chain_drift_tol == (commit_chain[newest][2] ? 4'h5 : 4'h2),
            $sformatf("%s: chaining settings of commit %0d differ", where, newest));
    if (read_back) check_windows(where);
  endtask

  task automatic check_windows(input string where);
    bit same;
    for (int half = 0; half < 2; half++) begin
      read_registers(16'h0200 + 16'(64 * half), 64);
      same = last_status == STATUS_OK && last_done == 7'd64;
      for (int i = 0; i < 64; i++) if (reply_buffer[i] != mask_word(shadow_model, 64 * half + i)) same = 1'b0;
      check(MASK_WINDOW, same, $sformatf("%s: MASK words %0d to %0d differ from the shadow written", where,
                                         64 * half, 64 * half + 63));
      read_registers(16'h0280 + 16'(64 * half), 64);
      same = last_status == STATUS_OK && last_done == 7'd64;
      for (int i = 0; i < 64; i++) if (reply_buffer[i] != mask_word(commit_mask[newest], 64 * half + i)) same = 1'b0;
      check(C_MASK_WINDOW, same, $sformatf("%s: C_MASK words %0d to %0d differ from commit %0d", where,
                                           64 * half, 64 * half + 63, newest));
    end
  endtask

  task automatic power_up();
    fork
      begin
        repeat (7) @(posedge eth_clk);
        @(negedge eth_clk);
        eth_rst = 1'b0;
      end
      begin
        repeat (23) @(posedge sdram_clk);
        @(negedge sdram_clk);
        sdram_rst = 1'b0;
      end
    join
  endtask

  // reads the request words after an eth reset and expects zeros
  task automatic check_reset_windows(input string where);
    bit zero;
    zero = 1'b1;
    for (int part = 0; part < 4; part++) begin
      read_registers(16'h0200 + 16'(64 * part), 64);
      if (last_status != STATUS_OK || last_done != 7'd64) zero = 1'b0;
      for (int i = 0; i < 64; i++) if (reply_buffer[i] != 32'h0) zero = 1'b0;
    end
    check(RESET_ZERO, zero, $sformatf("%s: MASK or C_MASK not zero after the eth reset", where));
  endtask

  // ==========================================================================
  // Scenarios
  // ==========================================================================
  task automatic scenario_registers();
    logic [4095:0] mask;

    // request in the first cycle after the reset
    fork
      power_up();
      begin
        wait (!eth_rst);
        read_registers(16'h0200, 64);
      end
    join
    begin
      bit zero;
      zero = last_status == STATUS_OK;
      for (int i = 0; i < 64; i++) if (reply_buffer[i] != 0) zero = 1'b0;
      check(RESET_ZERO, zero, "MASK not zero in the first request after power-up");
    end
    settle("power-up");

    read_registers(16'h0000, 1);
    check(DESIGN_ID_CHECK, last_status == STATUS_OK && reply_buffer[0] == 32'h0DED0002,
          $sformatf("ID reads %08h", reply_buffer[0]));

    // chaining registers
    read_registers(16'h0015, 3);
    check(CHAIN_REGISTERS, last_done == 7'd3 && reply_buffer[0] == 0 && reply_buffer[1] == 2 && reply_buffer[2] == 2,
          $sformatf("CHAIN_* reset values %0h %0h %0h", reply_buffer[0], reply_buffer[1], reply_buffer[2]));
    read_registers(16'h0025, 3);
    check(CHAIN_REGISTERS, last_done == 7'd3 && reply_buffer[0] == 0 && reply_buffer[1] == 2 && reply_buffer[2] == 2,
          $sformatf("C_CHAIN_* reset values %0h %0h %0h", reply_buffer[0], reply_buffer[1], reply_buffer[2]));
    request_words[0] = 32'hFFFF_FFFF;
    request_words[1] = 32'hFFFF_FFFF;
    request_words[2] = 32'hFFFF_FFF5;
    write_registers(16'h0015, 3);
    read_registers(16'h0015, 3);
    check(CHAIN_REGISTERS, reply_buffer[0] == 1 && reply_buffer[1] == 32'hF && reply_buffer[2] == 32'h5,
          $sformatf("CHAIN_* read %0h %0h %0h after all-ones writes", reply_buffer[0], reply_buffer[1], reply_buffer[2]));
    request_words[0] = 32'h1;
    request(OP_WRITE, 16'h0025, 1);
    check(CHAIN_REGISTERS, last_status == STATUS_READ_ONLY && last_done == 0,
          $sformatf("write to C_CHAIN_ENABLE gave status %0d", last_status));

    // shadow window, every bit both ways
    mask = random_mask();
    write_shadow(mask);
    write_shadow(~mask);
    check_windows("random shadow");
    for (int i = 0; i < 2; i++) begin
      request_words[0] = 32'h1;
      request(OP_WRITE, i == 0 ? 16'h0280 : 16'h02FF, 1);
      check(C_MASK_WINDOW, last_status == STATUS_READ_ONLY && last_done == 0,
            $sformatf("write to C_MASK gave status %0d, done %0d", last_status, last_done));
    end
    request_words[0] = 32'h1;
    request(OP_WRITE, 16'h0300, 1);
    check(MASK_WINDOW, last_status == STATUS_ADDRESS, $sformatf("write at 0x0300 gave status %0d", last_status));

    // commits and readback
    commit(random_mask(), 4'b0111);
    settle("commit with chaining");
    read_registers(16'h0025, 3);
    check(CHAIN_REGISTERS, reply_buffer[0] == 1 && reply_buffer[1] == 32'hF && reply_buffer[2] == 32'h5,
          $sformatf("C_CHAIN_* read %0h %0h %0h after the commit", reply_buffer[0], reply_buffer[1], reply_buffer[2]));
    write_shadow(random_mask());
    check_windows("shadow edited after the commit");
    for (int i = 0; i < 4; i++) begin
      commit(random_mask());
      settle($sformatf("commit %0d", i));
    end

    // eth resets, alone, in mid-traffic and with a request in the first cycle
    for (int i = 0; i < 6; i++) begin
      commit(random_mask());
      settle("taken_before the eth reset", 1'b0);
      if (i % 2 == 1) begin
        fork
          write_shadow(random_mask());
          begin
            eth_cycles(40 + 97 * i);
            reset_eth(3 + i);
          end
        join
      end else begin
        reset_eth(2 + i);
      end
      check_reset_windows($sformatf("eth reset %0d", i));
      settle($sformatf("eth reset %0d", i));
    end
  endtask

  // S17. Two commits while one word is copied. The copy must outlast the
  // page write of the second commit, which the slow sdram clock gives.
  task automatic scenario_s17();
    int first;
    bit m2_landed_in_copy;
    power_up();
    settle("power-up", 1'b0);
    for (int repeat_index = 0; repeat_index < 3; repeat_index++) begin
      int m1, m2, m3;
      first = taken.size();
      handed.delete();
      commit(group_mask(100));
      m1 = newest;
      write_shadow(group_mask(200));
      m2_landed_in_copy = word_valid && serial_of(word) == m1;
      commit(group_mask(200));
      m2 = newest;
      write_shadow(group_mask(300));
      commit(group_mask(300));
      m3 = newest;
      settle("S17");
      if (sdram_period >= 20000) begin
        check(SCENARIO, m2_landed_in_copy, "M2 was committed after the copy of M1 had ended");
        check(SCENARIO, taken.size() == first + 2 && taken[first] == m1 && taken[first + 1] == m3,
              $sformatf("taken after M1: %p, expected commits %0d and %0d", taken[first:$], m1, m3));
        begin
          bit seen;
          seen = 1'b0;
          foreach (handed[i]) if (handed[i] == m2) seen = 1'b1;
          check(SCENARIO, !seen, "M2 was handed to the settings cell");
        end
      end else begin
        check(SCENARIO, taken.size() >= first + 2 && taken[first] == m1 && taken[$] == m3,
              $sformatf("taken after M1: %p", taken[first:$]));
      end
      write_shadow('0);
      commit('0);
      settle("S17 clear", 1'b0);
    end
  endtask

  // S18 and S19, reduced. A row 0 at every sdram cycle from the COMMIT
  // request to a few cycles after the take.
  task automatic scenario_sweep();
    int unsigned posted, take_at, span;
    int count, old_count, new_count;
    power_up();
    settle("power-up", 1'b0);

    // span of one commit
    commit(group_mask(96));
    settle("calibration", 1'b0);
    span = 0;
    begin
      int taken_before;
      taken_before = taken.size();
      write_shadow(group_mask(97));
      fork
        commit(group_mask(97));
        begin
          posted = sdram_cycle;
          wait (taken.size() > taken_before);
          span = take_cycle - posted + 6;
        end
      join
    end
    settle("calibration", 1'b0);
    $display("sweep span %0d sdram cycles", span);

    count = points > 0 ? points : int'(span);
    old_count = 0;
    new_count = 0;
    for (int point = 0; point < count; point++) begin
      int previous, serial, taken_before;
      logic [4095:0] mask;
      mask = group_mask(96 + 32 * (point % 4) + (point / 4) % 32);
      if (mask == commit_mask[newest]) mask = group_mask(95);
      write_shadow(mask);
      previous = newest;
      taken_before   = taken.size();
      fork
        commit(mask);
        begin
          @(negedge eth_clk);
          @(posedge sdram_clk);
          repeat (point) @(posedge sdram_clk);
          row0(8);
        end
      join
      serial = newest;
      settle("sweep", 1'b0);
      if (row0_serial == serial) new_count++;
      else old_count++;
      check(SCENARIO, taken.size() == taken_before + 1 && (row0_serial == previous && row0_cycle <= take_cycle
                                                     || row0_serial == serial && row0_cycle > take_cycle),
            $sformatf("point %0d: row 0 at %0d took commit %0d, word of commit %0d taken at %0d",
                      point, row0_cycle, row0_serial, serial, take_cycle));
    end
    $display("sweep: %0d points, %0d rows with the previous commit, %0d with the new one", count, old_count, new_count);
    check(SCENARIO, old_count > 0 && new_count > 0, "sweep does not straddle the take");
    settle("sweep end");
  endtask

  // S20. eth reset swept from the handoff over the copy, then a commit as
  // early as the bus allows.
  task automatic scenario_s20();
    int count;
    power_up();
    settle("power-up", 1'b0);
    count = points > 0 ? points : 140;
    for (int point = 0; point < count; point++) begin
      int handed_size, first;
      bit stop_rows;
      handed_size = handed.size();
      first = taken.size();
      stop_rows = 1'b0;
      fork
        commit(random_mask());
        begin
          wait (handed.size() > handed_size);
          repeat (point) @(posedge eth_clk);
          #(($urandom % 8) * 1000);
          reset_eth(2 + point % 3);
        end
        begin
          while (!stop_rows) begin
            row0(70);
            sdram_cycles(37);
          end
        end
        begin
          wait (handed.size() > handed_size);
          repeat (point) @(posedge eth_clk);
          wait (eth_rst);
          wait (!eth_rst);
          commit('0);
          commit(random_mask());
          settle($sformatf("S20 point %0d", point), point % 16 == 0);
          stop_rows = 1'b1;
        end
      join
      check(SCENARIO, commit_gen[newest] == 8'd2, $sformatf("second commit after the eth reset has generation %0d",
                                                           commit_gen[newest]));
    end
  endtask

  // S22 at this level. With four copies a fourth arrives while two blocks
  // and the current copy hold the other three.
  task automatic scenario_s22();
    int c1, c2, c3, c4;
    power_up();
    settle("power-up", 1'b0);
    for (int round = 0; round < 8; round++) begin
      commit(random_mask());
      c1 = newest;
      settle("S22 commit 1", 1'b0);
      row0(0);
      check(SCENARIO, row0_serial == c1, $sformatf("block n-1 took commit %0d, expected %0d", row0_serial, c1));
      commit(random_mask());
      c2 = newest;
      settle("S22 commit 2", 1'b0);
      row0(0);
      check(SCENARIO, row0_serial == c2, $sformatf("block n took commit %0d, expected %0d", row0_serial, c2));
      commit(random_mask());
      c3 = newest;
      settle("S22 commit 3", 1'b0);
      commit(random_mask());
      c4 = newest;
      settle("S22 commit 4 into the last free copy", 1'b0);
      check(SCENARIO, device_held == 2'b11 && device_serial[0] != device_serial[1],
            "both devices must still hold blocks of two commits");
      sdram_cycles(600);
      free_device(round % 2);
      row0(0);
      check(SCENARIO, row0_serial == c4, $sformatf("block n+1 took commit %0d, expected %0d", row0_serial, c4));
      commit(random_mask());
      settle("S22 after n+1", 1'b0);
      free_device(0);
      free_device(1);
    end
    settle("S22 end");
  endtask

  // S23. sdram reset in the cycle after a take, with a newer commit waiting.
  task automatic scenario_s23();
    power_up();
    settle("power-up", 1'b0);
    for (int round = 0; round < 6; round++) begin
      int a, b, first, dropped, started;
      bit waiting;
      logic [4095:0] mask;
      first = taken.size();
      mask = random_mask();
      commit(mask);
      a = newest;
      mask[32 * (round + 5) +: 32] = ~mask[32 * (round + 5) +: 32];
      fork
        begin
          wait (word_valid && serial_of(word) == a);
          commit(mask);
          b = newest;
        end
        begin
          do @(posedge sdram_clk); while (!(word_valid && word_ready && serial_of(word) == a));
          @(negedge sdram_clk);
          waiting = eth_settings_valid && serial_of(eth_settings) != a;
          reset_sdram(20 + round);
        end
      join
      if (sdram_period >= 20000)
        check(SCENARIO, waiting, $sformatf("round %0d: no newer commit waiting at the take", round));
      dropped = rows_dropped;
      started = blocks_started;
      while (blocks_started == started) begin
        row0(30);
        sdram_cycles(25);
      end
      if (waiting) begin
        check(SCENARIO, row0_serial == b, $sformatf("round %0d: first block after the sdram reset took commit %0d, expected %0d",
                                                    round, row0_serial, b));
        check(SCENARIO, taken[$] == b, $sformatf("round %0d: last word taken is commit %0d", round, taken[$]));
      end else begin
        check(SCENARIO, row0_serial == a || row0_serial == b,
              $sformatf("round %0d: first block after the sdram reset took commit %0d, expected %0d or %0d",
                        round, row0_serial, a, b));
      end
      settle("S23");
    end
  endtask

  // Commits, row 0s, block ends and resets of both sides at random times.
  task automatic scenario_random();
    int count;
    bit stop;
    power_up();
    settle("power-up", 1'b0);
    count = points > 0 ? points : 60;
    stop = 1'b0;
    fork
      begin
        for (int i = 0; i < count; i++) begin
          if ($urandom_range(9) == 0) reset_eth($urandom_range(8) + 1);
          else commit(random_mask(), 4'($urandom));
          eth_cycles($urandom_range(400));
        end
        stop = 1'b1;
      end
      while (!stop) begin
        row0($urandom_range(2000));
        sdram_cycles($urandom_range(300));
      end
      while (!stop) begin
        sdram_cycles($urandom_range(30000) + 2000);
        if (!stop) reset_sdram($urandom_range(20) + 1);
      end
    join
    settle("random end");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    #1;
    case (scenario)
      "registers": scenario_registers();
      "s17":       scenario_s17();
      "sweep":     scenario_sweep();
      "s20":       scenario_s20();
      "s22":       scenario_s22();
      "s23":       scenario_s23();
      "random":    scenario_random();
      default:     check(SCENARIO, 1'b0, $sformatf("unknown scenario %s", scenario));
    endcase
    finish_run();
  end

  initial begin
    #400ms;
    check(SCENARIO, 1'b0, "time-out");
    finish_run();
  end

  task automatic finish_run();
    int unsigned passed, failed;
    passed = 0;
    failed = 0;
    for (int i = 0; i < CHECKS; i++) begin
      $display("check %-16s %9d evaluated, %0d failed", check_names[i], evaluated[i], failures[i]);
      passed += evaluated[i] - failures[i];
      failed += failures[i];
    end
    $display("words taken %0d, blocks %0d, rows dropped %0d, eth resets %0d, sdram resets %0d",
             taken.size(), blocks_started, rows_dropped, eth_resets, sdram_resets);
    $display("scenario %s: %0d passed, %0d failed", scenario, passed, failed);
    $finish;
  endtask

endmodule
