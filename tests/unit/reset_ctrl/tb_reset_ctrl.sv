// ============================================================================
// tb_reset_ctrl.sv
// Reset controller and link clock sequence
// ============================================================================

`timescale 1ps / 1ps

module tb_reset_ctrl #(
  parameter int STABLE_CYCLES = 100
);

  localparam int REF_PERIOD  = 40000;
  localparam int LVDS_PERIOD = 5000;
  localparam int HOLD        = 32;
  localparam int LOSS        = 16;

  // domain order of host_toggle: {eth, core, sdram, link}
  localparam int LINK = 0, SDRAM = 1, CORE = 2, ETH = 3;

  int events = 60;

  logic       ref_clk = 0;
  logic       lvds_clk = 0;
  logic       sdram_locked = 0, core_locked = 0, eth_locked = 0;
  logic [3:0] host_toggle = '0;
  logic       link_rst, sdram_rst, core_rst, eth_rst;
  logic       eclk_stop, div_rst;
  logic       link_clock_present;

  reset_ctrl #(.STABLE_CYCLES(STABLE_CYCLES)) dut (
    .ref_clk, .lvds_clk, .sdram_locked, .core_locked, .eth_locked, .host_toggle,
    .link_rst, .sdram_rst, .core_rst, .eth_rst, .eclk_stop, .div_rst, .por_rst (),
    .link_clock_present
  );

  // link restarts, counted at each release of the link reset
  int link_restarts = 0;

  always @(negedge link_rst) link_restarts++;

  // ---------------------------------------------------------------------------
  // Check tally
  // ---------------------------------------------------------------------------
  string checks [$] = '{"power_on", "hold_32_cycles", "only_own_domain", "held_while_cause",
                        "released", "release_on_edge", "link_sequence", "sequence_after_stable",
                        "clock_present_flag", "link_restarts"};
  int    misses [string];

  task automatic fail(input string check, input string what);
    if (!misses.exists(check)) misses[check] = 0;
    misses[check]++;
    if (misses[check] <= 3) $display("FAIL %s at %0t ps: %s", check, $time, what);
  endtask

  task automatic summary();
    int good = 0, bad = 0;
    foreach (checks[i]) begin
      if (misses.exists(checks[i])) begin
        $display("check %-22s FAIL %0d", checks[i], misses[checks[i]]);
        bad++;
      end else begin
        $display("check %-22s PASS", checks[i]);
        good++;
      end
    end
    $display("%0d passed, %0d failed", good, bad);
  endtask

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  // The forwarded clock runs while lvds_on is set, with narrow high pulses
  // while runt is set.
  bit     lvds_on = 1;
  bit     runt    = 0;
  longint present_since = 0;
  longint absent_since  = -1;
  longint ref_edge = 0;

  initial forever begin
    #(REF_PERIOD / 2);
    ref_clk = 1;
    ref_edge = $time;
    #(REF_PERIOD / 2);
    ref_clk = 0;
  end

  initial forever begin
    if (lvds_on) begin
      lvds_clk = 1;
      #(runt ? 1000 : LVDS_PERIOD / 2);
      lvds_clk = 0;
      #(runt ? LVDS_PERIOD - 1000 : LVDS_PERIOD / 2);
    end else begin
      #(LVDS_PERIOD);
    end
  end

  // A stop shorter than the monitor's loss time need not be seen yet.
  bit stable_at_stop = 0;

  task automatic clock_off();
    stable_at_stop = longint'($time) - present_since >= longint'(STABLE_CYCLES) * REF_PERIOD;
    lvds_on = 0;
    absent_since = $time;
  endtask

  task automatic clock_on();
    lvds_on = 1;
    present_since = $time;
    absent_since  = -1;
  endtask

  // ---------------------------------------------------------------------------
  // Causes
  // ---------------------------------------------------------------------------
  // Each domain reset may rise only within a few cycles of a cause of its own.
  longint cause_time [4] = '{0, 0, 0, 0};
  bit     power_on_phase = 1;
  bit     link_restart_allowed = 1;
  bit     host_link_pending = 0;

  function automatic logic [3:0] resets_now();
    return {eth_rst, core_rst, sdram_rst, link_rst};
  endfunction

  function automatic logic [3:0] locks_now();
    return {eth_locked, core_locked, sdram_locked, 1'b1};
  endfunction

  // ---------------------------------------------------------------------------
  // Domain reset monitor
  // ---------------------------------------------------------------------------
  logic [3:0] last_resets = '0;
  bit         verbose = 0;
  longint     rise_time [4] = '{0, 0, 0, 0};
  int         high_edges [4] = '{0, 0, 0, 0};

  always @(link_rst or sdram_rst or core_rst or eth_rst or eclk_stop or div_rst or link_clock_present) begin
    logic [3:0] now;
    now = resets_now();
    if (verbose)
      $display("%0t resets %b stop %b div %b present %b restarts %0d", $time, now, eclk_stop, div_rst,
               link_clock_present, link_restarts);
    for (int d = 0; d < 4; d++) begin
      if (now[d] && !last_resets[d]) begin
        rise_time[d]  = $time;
        high_edges[d] = 0;
        if (!power_on_phase && longint'($time) - cause_time[d] > (LOSS + 8) * REF_PERIOD)
          fail("only_own_domain", $sformatf("domain %0d reset without a cause of its own", d));
      end
      if (!now[d] && last_resets[d]) begin
        if ($time != ref_edge)
          fail("release_on_edge", $sformatf("domain %0d released between ref_clk edges", d));
        if (high_edges[d] < HOLD && $time > 0)
          fail("hold_32_cycles", $sformatf("domain %0d reset held for %0d ref_clk cycles", d,
                                           high_edges[d]));
      end
    end
    last_resets = now;
  end

  // ---------------------------------------------------------------------------
  // Sampled checks, at the falling edge of ref_clk
  // ---------------------------------------------------------------------------
  typedef enum int {IDLE, STOPPED, DIVIDER_RELEASED, STOP_RELEASED, RUNNING} phase_t;
  phase_t phase = IDLE;
  int     phase_cycles = 0;
  int     step_min = 1 << 30;

  always @(negedge ref_clk) begin
    logic [3:0] now, locks;
    logic [2:0] link_levels;
    bit         stable;
    now    = resets_now();
    locks  = locks_now();
    stable = lvds_on ? longint'($time) - present_since >= longint'(STABLE_CYCLES) * REF_PERIOD
                     : stable_at_stop && longint'($time) - absent_since <= (LOSS + 4) * REF_PERIOD;

    for (int d = 0; d < 4; d++)
      if (now[d]) high_edges[d]++;

    // held while the cause lasts
    for (int d = SDRAM; d <= ETH; d++)
      if (!locks[d] && longint'($time) - cause_time[d] > 4 * REF_PERIOD && !now[d])
        fail("held_while_cause", $sformatf("domain %0d out of reset with its PLL unlocked", d));
    if (!lvds_on && longint'($time) - absent_since > (LOSS + 8) * REF_PERIOD) begin
      if (!link_rst) fail("held_while_cause", "link domain out of reset with the clock stopped");
      if (link_clock_present) fail("clock_present_flag", "link_clock_present high with the clock stopped");
    end

    // link clock sequence
    link_levels = {link_rst, eclk_stop, div_rst};
    phase_cycles++;
    case (link_levels)
      3'b111: begin
        if (phase inside {DIVIDER_RELEASED, STOP_RELEASED, RUNNING} && !link_restart_allowed)
          fail("link_sequence", "ECLKSYNCB stop and CLKDIVF reset without a cause");
        if (phase != STOPPED) phase_cycles = 0;
        phase = STOPPED;
      end
      3'b110: begin
        if (phase == STOPPED) begin
          if (phase_cycles < 2) fail("link_sequence", "CLKDIVF reset released in the cycle after stop");
          if (!stable) fail("sequence_after_stable",
                            $sformatf("CLKDIVF reset released %0d ref cycles after the clock returned",
                                      (longint'($time) - present_since) / REF_PERIOD));
          if (phase_cycles < step_min) step_min = phase_cycles;
          phase = DIVIDER_RELEASED;
          phase_cycles = 0;
        end else if (phase != DIVIDER_RELEASED) begin
          phase = IDLE;
        end
      end
      3'b100: begin
        if (phase == DIVIDER_RELEASED) begin
          if (phase_cycles < 2) fail("link_sequence", "stop released in the cycle after CLKDIVF reset");
          if (phase_cycles < step_min) step_min = phase_cycles;
          phase = STOP_RELEASED;
          phase_cycles = 0;
        end else if (phase != STOP_RELEASED) begin
          phase = IDLE;
        end
      end
      3'b000: begin
        if (phase == STOP_RELEASED) begin
          if (phase_cycles < 2) fail("link_sequence", "link reset released in the cycle after stop");
          if (phase_cycles < step_min) step_min = phase_cycles;
          if (!stable) fail("sequence_after_stable", "link reset released before the clock was stable");
          phase = RUNNING;
          link_restart_allowed = 0;
        end else if (phase == IDLE && host_link_pending && stable) begin
          phase = RUNNING;
        end else if (phase != RUNNING) begin
          fail("link_sequence", $sformatf("link reset released out of sequence, phase %s", phase.name()));
          phase = RUNNING;
        end
        host_link_pending = 0;
        if (!link_clock_present && lvds_on)
          fail("clock_present_flag", "link_clock_present low with the link domain running");
      end
      default: begin
        if (!link_rst)
          fail("link_sequence", $sformatf("link reset low with stop %b and CLKDIVF reset %b",
                                          eclk_stop, div_rst));
        phase = IDLE;
      end
    endcase
  end

  // ---------------------------------------------------------------------------
  // Stimulus helpers
  // ---------------------------------------------------------------------------
  task automatic ref_cycles(input int count);
    repeat (count) @(posedge ref_clk);
  endtask

  // Waits for every domain to leave reset and the link to run.
  task automatic settle(input string after);
    int limit = HOLD + STABLE_CYCLES + 400;
    int waited = 10;
    ref_cycles(10);
    while ((resets_now() != 4'b0000 || eclk_stop || div_rst) && waited < limit) begin
      ref_cycles(1);
      waited++;
    end
    if (waited >= limit)
      fail("released", $sformatf("after %s, resets %b stop %b div %b after %0d ref cycles", after,
                                 resets_now(), eclk_stop, div_rst, waited));
    ref_cycles(5);
  endtask

  task automatic lock_loss(input int domain, input int length);
    #($urandom_range(REF_PERIOD - 1));
    cause_time[domain] = $time;
    case (domain)
      SDRAM:   sdram_locked = 0;
      CORE:    core_locked  = 0;
      default: eth_locked   = 0;
    endcase
    repeat (length) begin
      ref_cycles(1);
      cause_time[domain] = $time;
    end
    case (domain)
      SDRAM:   sdram_locked = 1;
      CORE:    core_locked  = 1;
      default: eth_locked   = 1;
    endcase
  endtask

  task automatic host_request(input int domain);
    // sent from the eth clock, at any phase of ref_clk
    #($urandom_range(REF_PERIOD - 1));
    cause_time[domain] = $time + 4 * REF_PERIOD;
    if (domain == LINK) begin
      host_link_pending = 1;
      link_restart_allowed = 1;
    end
    host_toggle[domain] = !host_toggle[domain];
  endtask

  task automatic clock_stop(input int length, input int runts);
    #($urandom_range(LVDS_PERIOD * 8));
    link_restart_allowed = 1;
    clock_off();
    cause_time[LINK] = $time + (LOSS + 4) * REF_PERIOD;
    ref_cycles(length);
    for (int i = 0; i < runts; i++) begin
      runt = 1;
      clock_on();
      if (verbose) $display("%0t runt burst", $time);
      ref_cycles($urandom_range(1, STABLE_CYCLES / 2));
      runt = 0;
      clock_off();
      if (verbose) $display("%0t runt gap", $time);
      cause_time[LINK] = $time + (LOSS + 4) * REF_PERIOD;
      ref_cycles($urandom_range(LOSS + 14, LOSS + 60));
    end
    clock_on();
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  initial begin
    int seed;
    int restarts_before;
    int clean_stops = 0, runt_stops = 0, lock_losses = 0, host_requests = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    void'($value$plusargs("events=%d", events));
    verbose = $test$plusargs("verbose");

    // power-on, PLLs lock one at a time
    #1;
    if (resets_now() != 4'b1111) fail("power_on", $sformatf("resets %b at start", resets_now()));
    ref_cycles(2);
    if (resets_now() != 4'b1111) fail("power_on", $sformatf("resets %b after two cycles", resets_now()));
    ref_cycles(20);
    sdram_locked = 1;
    ref_cycles($urandom_range(1, 30));
    core_locked = 1;
    ref_cycles($urandom_range(1, 30));
    eth_locked = 1;
    settle("power-on");
    power_on_phase = 0;

    for (int n = 0; n < events; n++) begin
      int pick, domain;
      pick = $urandom_range(99);
      if (verbose) $display("%0t event %0d", $time, pick);
      restarts_before = link_restarts;

      if (pick < 25) begin
        domain = $urandom_range(SDRAM, ETH);
        lock_loss(domain, $urandom_range(99) < 50 ? $urandom_range(3, 10) : $urandom_range(40, 150));
        lock_losses++;
        settle($sformatf("lock loss of domain %0d", domain));
        if (link_restarts != restarts_before)
          fail("link_restarts", "link restarted on a PLL lock loss");
      end else if (pick < 50) begin
        domain = $urandom_range(LINK, ETH);
        if (verbose) $display("%0t host request %0d", $time, domain);
        host_request(domain);
        host_requests++;
        settle($sformatf("host request for domain %0d", domain));
        if (domain != LINK && link_restarts != restarts_before)
          fail("link_restarts", "link restarted on a host request");
      end else if (pick < 80) begin
        clock_stop($urandom_range(LOSS + 14, 400), 0);
        clean_stops++;
        settle("clock stop");
        if (link_restarts != restarts_before + 1)
          fail("link_restarts", $sformatf("%0d link restarts after one clock stop, %0d before",
                                          link_restarts, restarts_before));
      end else begin
        clock_stop($urandom_range(LOSS + 14, 400), $urandom_range(1, 4));
        runt_stops++;
        settle("clock stop with runt pulses");
        if (link_restarts == restarts_before)
          fail("link_restarts", "no link restart after a clock stop with runt pulses");
      end
    end

    $display("reset_ctrl STABLE_CYCLES=%0d: %0d lock losses, %0d host requests, %0d clean stops, %0d stops with runts, shortest step %0d ref cycles, link_restarts %0d",
             STABLE_CYCLES, lock_losses, host_requests, clean_stops, runt_stops, step_min, link_restarts);
    summary();
    $finish;
  end

endmodule
