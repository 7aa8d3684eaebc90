// ============================================================================
// tb_hit_finder.sv
// Bring-up testbench of the hit finder
// ============================================================================

`timescale 1ns / 1ps

module tb_hit_finder;
  import dedop_pkg::*;

  parameter int    CHANNELS      = 4096;
  parameter string STIM          = "stim.txt";
  parameter string EXPECTED      = "expected.txt";
  parameter int    READY_PERCENT = 70;
  parameter int    SEED          = 1;

  logic        clk = 1'b0;
  logic        rst = 1'b1;

  always #4 clk = !clk;

  logic             in_valid = 1'b0;
  logic [14:0]      in_tag   = '0;
  logic [SUM_W-1:0] in_sum [ROWS];
  descriptor_t      desc     = '0;
  logic             hold;
  logic             rec_valid;
  logic             rec_ready = 1'b0;
  record_t          rec_data;
  logic             tile_done;

  hit_finder #(.CHANNELS(CHANNELS)) dut (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (in_valid),
    .in_tag    (in_tag),
    .in_sum    (in_sum),
    .desc      (desc),
    .hold      (hold),
    .rec_valid (rec_valid),
    .rec_ready (rec_ready),
    .rec_data  (rec_data),
    .tile_done (tile_done)
  );

  // ==========================================================================
  // Record side
  // ==========================================================================
  record_t expected [$];
  int      tiles_expected;
  int      passed     = 0;
  int      failed     = 0;
  int      received   = 0;
  int      tiles_seen = 0;
  int      stalls     = 0;

  always @(posedge clk) begin
    if (!rst) begin
      if (rec_valid && rec_ready) begin
        if (received >= expected.size()) begin
          failed++;
          $display("FAIL extra record %032h", rec_data);
        end else if (rec_data !== expected[received]) begin
          failed++;
          if (failed <= 10)
            $display("FAIL record %0d: got %032h, expected %032h", received, rec_data, expected[received]);
        end else begin
          passed++;
        end
        received++;
      end
      if (tile_done) begin
        tiles_seen++;
        if (rec_valid) begin
          failed++;
          $display("FAIL tile_done together with a record");
        end
      end
      if (hold)
        stalls++;
      rec_ready <= $urandom_range(99) < READY_PERCENT;
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  // Inputs change just after a clock edge and are held until an edge with
  // hold low has taken them.
  task automatic take_cycle();
    logic held;
    forever begin
      @(negedge clk);
      held = hold;
      @(posedge clk);
      if (!held)
        break;
    end
    #1;
  endtask

  int          fd, code, count, value, pass_number, index;
  int          block, tile, mu, threshold, drift_min, drift_max, chan_lo, chan_hi;
  int          generation, first, last;
  int          repeats = 0;
  int          recent [$];
  logic [63:0] kind;
  record_t     record;

  int seed_value;

  initial begin
    seed_value = SEED;
    void'($urandom(seed_value));
    for (int d = 0; d < ROWS; d++)
      in_sum[d] = '0;

    fd = $fopen(EXPECTED, "r");
    if (fd == 0) begin
      $display("FAIL cannot open %s", EXPECTED);
      $display("0 passed, 1 failed");
      $finish;
    end
    code = $fscanf(fd, "%d %d", count, tiles_expected);
    for (int i = 0; i < count; i++) begin
      code = $fscanf(fd, "%h", record);
      expected.push_back(record);
    end
    $fclose(fd);

    fd = $fopen(STIM, "r");
    if (fd == 0) begin
      $display("FAIL cannot open %s", STIM);
      $display("0 passed, 1 failed");
      $finish;
    end

    // reset, and hold must stay high during it
    repeat (4) @(posedge clk);
    if (hold !== 1'b1) begin
      failed++;
      $display("FAIL hold low during reset");
    end
    #1 rst = 1'b0;

    forever begin
      code = $fscanf(fd, " %s", kind);
      if (code != 1 || kind == "E")
        break;

      if (kind == "T") begin
        code = $fscanf(fd, "%d %d %d %d %d %d %d %d %d %d %d", block, tile, mu, threshold,
                       drift_min, drift_max, chan_lo, chan_hi, generation, first, last);
        desc                     = '0;
        desc.block               = 32'(block);
        desc.tile                = 8'(tile);
        desc.mu                  = 16'(mu);
        desc.settings.threshold  = 13'(threshold);
        desc.settings.drift_min  = 8'(drift_min);
        desc.settings.drift_max  = 8'(drift_max);
        desc.settings.chan_lo    = 18'(chan_lo);
        desc.settings.chan_hi    = 18'(chan_hi);
        desc.settings.generation = 8'(generation);
        desc.first_tile          = first[0];
        desc.last_tile           = last[0];
      end else if (kind == "C") begin
        code = $fscanf(fd, "%d %d", pass_number, index);
        for (int d = 0; d < ROWS; d++) begin
          code = $fscanf(fd, "%h", value);
          in_sum[d] = 13'(value);
        end
        // input contract: no column again within four valid columns
        foreach (recent[i]) begin
          if (recent[i] == 2048 * pass_number + index) begin
            repeats++;
            failed++;
            if (repeats <= 5)
              $display("FAIL stimulus repeats pass %0d column %0d within four columns", pass_number, index);
          end
        end
        recent.push_back(2048 * pass_number + index);
        if (recent.size() > 4)
          void'(recent.pop_front());

        in_valid = 1'b1;
        in_tag   = {3'(pass_number), 11'(index), pass_number == 0 && index == 0};
        take_cycle();
      end else if (kind == "B") begin
        code = $fscanf(fd, "%d", count);
        in_valid = 1'b0;
        repeat (count) take_cycle();
      end else begin
        $display("FAIL unknown stimulus line %s", kind);
        failed++;
        break;
      end
    end
    $fclose(fd);

    in_valid = 1'b0;
    for (int i = 0; i < 2000 && (received < expected.size() || tiles_seen < tiles_expected); i++)
      @(posedge clk);
    repeat (50) @(posedge clk);

    if (received == expected.size()) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0d records received, %0d expected", received, expected.size());
    end
    if (tiles_seen == tiles_expected) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0d tile_done pulses, %0d expected", tiles_seen, tiles_expected);
    end

    $display("%0d hits, %0d tiles, %0d hold cycles, %0d repeated columns", received, tiles_seen, stalls,
             repeats);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
