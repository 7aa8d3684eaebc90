// ============================================================================
// tb_clock_stop.sv
// Long forwarded-clock stop seen by the ref and eth domains
// ============================================================================

`timescale 1ps / 1ps

module tb_clock_stop #(
  parameter int STABLE_CYCLES = 2500
);

  import dedop_pkg::*;

  localparam int     REF_PERIOD  = 40000;
  localparam int     ETH_PERIOD  = 8000;
  localparam int     LVDS_PERIOD = 5000;
  localparam longint US          = 1000000;

  longint stop_us  = 2000000;
  longint runt_us  = 400;
  int     seed     = 1;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  logic ref_clk = 1'b0, eth_clk = 1'b0;
  logic lvds_clk = 1'b0;
  bit   lvds_on = 1'b1;

  always #(REF_PERIOD / 2) ref_clk = !ref_clk;
  always #(ETH_PERIOD / 2) eth_clk = !eth_clk;

  // Runt pulses are driven by the stimulus while lvds_on is low
  initial forever begin
    #(LVDS_PERIOD / 2);
    if (lvds_on) lvds_clk = !lvds_clk;
    else         wait (lvds_on);
  end

  // edge clock through ECLKSYNCB and link_clk from CLKDIVF, as in clock_gen
  logic eclk_stop, div_rst;
  logic link_clk = 1'b0;

  always @(posedge lvds_clk or posedge div_rst)
    if (div_rst)         link_clk <= 1'b0;
    else if (!eclk_stop) link_clk <= !link_clk;

  // ==========================================================================
  // Units under test
  // ==========================================================================
  logic link_reset_request, sdram_reset_request, core_reset_request, eth_reset_request;
  logic link_clock_present, monitor_present;

  reset_ctrl #(.STABLE_CYCLES(STABLE_CYCLES)) resets (
    .ref_clk            (ref_clk),
    .lvds_clk           (lvds_clk),
    .sdram_locked       (1'b1),
    .core_locked        (1'b1),
    .eth_locked         (1'b1),
    .host_toggle        (4'b0000),
    .link_rst           (link_reset_request),
    .sdram_rst          (sdram_reset_request),
    .core_rst           (core_reset_request),
    .eth_rst            (eth_reset_request),
    .eclk_stop          (eclk_stop),
    .div_rst            (div_rst),
    .por_rst            (),
    .link_clock_present (link_clock_present)
  );

  clock_monitor monitor (
    .ref_clk     (ref_clk),
    .ref_rst     (1'b0),
    .watched_clk (lvds_clk),
    .present     (monitor_present)
  );

  logic link_rst, eth_rst;

  reset_sync link_reset (.clk(link_clk), .arst(link_reset_request), .rst(link_rst));
  reset_sync eth_reset  (.clk(eth_clk),  .arst(eth_reset_request),  .rst(eth_rst));

  // link-domain status: a count of 2,048-cycle periods since the link reset
  logic [LINK_STATUS_W-1:0] link_status;
  logic [31:0]              link_periods;
  logic [10:0]              link_cycles;

  always_ff @(posedge link_clk or posedge link_rst)
    if (link_rst) begin
      link_cycles  <= '0;
      link_periods <= '0;
    end else begin
      link_cycles <= link_cycles + 1'b1;
      if (link_cycles == '1) link_periods <= link_periods + 1'b1;
    end

  assign link_status = {1'b1, link_periods, 48'h0};

  logic                     link_status_valid;
  logic [LINK_STATUS_W-1:0] link_status_eth;

  status_push #(.W(LINK_STATUS_W)) link_push (
    .src_clk (link_clk), .src_rst (link_rst), .status (link_status),
    .dst_clk (eth_clk),  .dst_rst (eth_rst),  .dst_valid (link_status_valid),
    .dst_data (link_status_eth)
  );

  // Only the snapshot and age part of the register bank is exercised
  reg_bank bank (
    .clk                (eth_clk),
    .rst                (eth_rst),
    .job_valid          (1'b0),
    .record_active      (1'b0),
    .reply_sent         (1'b0),
    .buffer_read_data   ('0),
    .settings_ready     (1'b0),
    .sdram_in_reset     (1'b0),
    .reset_state        (4'b0000),
    .clock_status       (5'b11111),
    .link_status_valid  (link_status_valid),
    .link_status        (link_status_eth),
    .sdram_status_valid (1'b0),
    .sdram_status       ('0),
    .core_status_valid  (1'b0),
    .core_status        ('0),
    .inband_status      (4'b0000),
    .rx_dropped         ('0),
    .frame_accepted     (1'b0),
    .frame_error        (1'b0),
    .frame_sent         (1'b0),
    .packet_sent        (1'b0),
    .packet_count       ('0),
    .packet_seq         ('0),
    .mdio_read_data     ('0),
    .mdio_write_status  ('0),
    .flash_read_data    ('0),
    .flash_write_status ('0)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================
  string checks [$] = '{"before_stop", "loss_seen", "no_snapshot_in_stop", "age_counts",
                        "snapshot_kept", "others_untouched", "held_through_runts",
                        "release_order", "stable_before_release", "fresh_snapshot",
                        "age_after_return", "monitor_after_return"};
  int    misses [string];

  task automatic fail(input string check, input string what);
    if (!misses.exists(check)) misses[check] = 0;
    misses[check]++;
    if (misses[check] <= 3) $display("FAIL %s at %0.3f us: %s", check, real'($time) / US, what);
  endtask

  function automatic longint now_us();
    return longint'($time) / US;
  endfunction

  // snapshot arrivals and the eth view
  int     arrivals = 0;
  longint last_arrival = 0;

  always @(posedge eth_clk)
    if (link_status_valid) begin
      arrivals++;
      last_arrival = longint'($time);
    end

  // no other domain is reset by a link clock stop
  always @(posedge ref_clk)
    if (!($time < 10 * US) && (sdram_reset_request || core_reset_request || eth_reset_request))
      fail("others_untouched", "a reset other than link asserted");

  // release order and the stable time before the link release
  longint div_release = -1, eclk_release = -1, link_release = -1;

  always @(negedge div_rst)            div_release  = longint'($time);
  always @(negedge eclk_stop)          eclk_release = longint'($time);
  always @(negedge link_reset_request) link_release = longint'($time);

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  longint stop_start, runts_start, return_at;
  int     snapshot_periods;
  logic [31:0] kept_periods;

  task automatic wait_us(input longint count);
    repeat (count) #(US);
  endtask

  initial begin
    void'($value$plusargs("stop_us=%d", stop_us));
    void'($value$plusargs("runt_us=%d", runt_us));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // link up and pushing
    wait_us(400);
    if (link_rst || !link_clock_present || !monitor_present || arrivals < 10
        || bank.link_age > 20)
      fail("before_stop", $sformatf("link_rst %b present %b monitor %b arrivals %0d age %0d",
                                    link_rst, link_clock_present, monitor_present, arrivals,
                                    bank.link_age));

    // stop
    @(posedge lvds_clk);
    lvds_on    = 1'b0;
    stop_start = longint'($time);
    wait_us(2);
    if (link_clock_present || !link_reset_request || !eclk_stop || !div_rst || monitor_present)
      fail("loss_seen", $sformatf("present %b link request %b eclk_stop %b div_rst %b monitor %b",
                                  link_clock_present, link_reset_request, eclk_stop, div_rst,
                                  monitor_present));

    wait_us(30);
    kept_periods = bank.link_snapshot[79:48];
    snapshot_periods = arrivals;

    // The eth domain keeps the last snapshot and ages it once a microsecond.
    // It is sampled every 10 ms of the stop.
    while (now_us() < stop_start / US + stop_us - runt_us) begin
      longint expected;
      wait_us(stop_us > 20000 ? 10000 : 100);
      expected = (longint'($time) - last_arrival) / US;
      if (arrivals != snapshot_periods)
        fail("no_snapshot_in_stop", $sformatf("%0d arrivals", arrivals - snapshot_periods));
      if (longint'(bank.link_age) < expected - 2 || longint'(bank.link_age) > expected + 1)
        fail("age_counts", $sformatf("age %0d, %0d us since the snapshot", bank.link_age, expected));
      if (bank.link_snapshot[79:48] != kept_periods)
        fail("snapshot_kept", $sformatf("snapshot %0d, kept %0d", bank.link_snapshot[79:48],
                                        kept_periods));
      if (!link_reset_request || link_clock_present)
        fail("held_through_runts", "link released during the stop");
    end

    // runt pulses of 300 ps, 2 to 40 us apart, then the clock returns
    runts_start = longint'($time);
    while (longint'($time) < runts_start + runt_us * US) begin
      #(longint'($urandom_range(2000, 40000)) * 1000);
      lvds_clk = 1'b1;
      #300;
      lvds_clk = 1'b0;
    end

    return_at = longint'($time);
    lvds_on   = 1'b1;
    $display("stop of %0d us, runts for %0d us, clock back at %0.3f us", stop_us, runt_us,
             real'(return_at) / US);

    // release: not before STABLE_CYCLES of steady clock
    wait (link_release > return_at);
    if (link_release - return_at < longint'(STABLE_CYCLES) * REF_PERIOD)
      fail("stable_before_release", $sformatf("released %0d ns after the return",
                                              (link_release - return_at) / 1000));
    if (!(div_release > return_at && eclk_release > div_release && link_release > eclk_release))
      fail("release_order", $sformatf("div %0d eclk %0d link %0d ps", div_release, eclk_release,
                                      link_release));

    // first snapshot after the release holds the reset count
    snapshot_periods = arrivals;
    wait (arrivals > snapshot_periods);
    #(US);
    if (bank.link_snapshot[79:48] != 0)
      fail("fresh_snapshot", $sformatf("first snapshot holds %0d periods", bank.link_snapshot[79:48]));

    wait_us(100);
    if (bank.link_age > 20)
      fail("age_after_return", $sformatf("age %0d us", bank.link_age));
    if (!monitor_present || !link_clock_present)
      fail("monitor_after_return", $sformatf("monitor %b present %b", monitor_present,
                                             link_clock_present));

    begin
      int good = 0, bad = 0;
      foreach (checks[i])
        if (misses.exists(checks[i])) begin
          $display("check %-22s FAIL %0d", checks[i], misses[checks[i]]);
          bad++;
        end else begin
          $display("check %-22s pass", checks[i]);
          good++;
        end
      $display("clock_stop: stop %0d us, released %0.1f us after the return, %0d snapshots",
               stop_us, real'(link_release - return_at) / US, arrivals);
      $display("%0d passed, %0d failed", good, bad);
    end
    $finish;
  end

endmodule
