// ============================================================================
// tb_tile_gain.sv
// Tile gain and normalizer testbench
// ============================================================================

`timescale 1ps / 1ps

module tb_tile_gain #(
  parameter bit FIELD_UPGRADE = 1'b0
);
  import dedop_pkg::*;

  localparam int PERIOD      = 7500;
  localparam int GAIN_WAIT   = 2000;     // cycles allowed per tile gain
  localparam int SPLIT_WAIT  = 100;      // division by g, Specification 13.2
  localparam int MAX_GAINS   = 4096;
  localparam int MAX_WORDS   = 1 << 21;
  localparam int SHOW_ERRORS = 10;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #(PERIOD / 2) clk = ~clk;

  int passed = 0;
  int failed = 0;

  // --------------------------------------------------------------------------
  // Units under test
  // --------------------------------------------------------------------------
  logic        gain_start = 1'b0;
  logic [30:0] gain_sum = '0;
  logic [46:0] gain_sum_squares = '0;
  logic [4:0]  gain_groups = '0;
  logic        gain_done;
  logic [15:0] gain_mu, gain_sigma;
  logic [4:0]  gain_k;
  logic [16:0] gain_m;

  tile_gain #(.FIELD_UPGRADE(FIELD_UPGRADE)) u_gain (
    .clk         (clk),
    .rst         (rst),
    .start       (gain_start),
    .abort       (1'b0),
    .sum         (gain_sum),
    .sum_squares (gain_sum_squares),
    .groups      (gain_groups),
    .done        (gain_done),
    .mu          (gain_mu),
    .sigma       (gain_sigma),
    .k           (gain_k),
    .m           (gain_m)
  );

  logic        norm_valid = 1'b0;
  logic [31:0] norm_samples = '0;
  logic        norm_beyond = 1'b0;
  logic [1:0]  norm_masked = '0;
  logic [15:0] norm_mu = '0;
  logic [4:0]  norm_k = '0;
  logic [16:0] norm_m = '0;
  logic        norm_out_valid;
  logic [15:0] norm_out;

  normalizer #(.FIELD_UPGRADE(FIELD_UPGRADE)) u_normalizer (
    .clk         (clk),
    .rst         (rst),
    .in_valid    (norm_valid),
    .in_samples  (norm_samples),
    .in_beyond   (norm_beyond),
    .in_masked   (norm_masked),
    .mu          (norm_mu),
    .k           (norm_k),
    .m           (norm_m),
    .out_valid   (norm_out_valid),
    .out_samples (norm_out)
  );

  // The release 1.0 form of the same unit runs beside it from every start,
  // and the division by g may add at most SPLIT_WAIT cycles to its time.
  logic   release_done;
  longint cycle = 0;
  longint started_at = 0;
  longint release_done_at = 0;

  always @(posedge clk) cycle <= cycle + 1;

  if (FIELD_UPGRADE) begin : release_gain
    tile_gain #(.FIELD_UPGRADE(1'b0)) u_release (
      .clk         (clk),
      .rst         (rst),
      .start       (gain_start),
      .abort       (1'b0),
      .sum         (gain_sum),
      .sum_squares (gain_sum_squares),
      .groups      (5'd0),
      .done        (release_done),
      .mu          (),
      .sigma       (),
      .k           (),
      .m           ()
    );
  end else begin : no_release
    assign release_done = 1'b0;
  end

  always @(posedge clk) begin
    if (gain_start) started_at <= cycle;
    if (release_done) release_done_at <= cycle;
  end

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------
  logic [30:0] vec_sum         [MAX_GAINS];
  logic [46:0] vec_sum_squares [MAX_GAINS];
  logic [15:0] vec_mu          [MAX_GAINS];
  logic [15:0] vec_sigma       [MAX_GAINS];
  logic [4:0]  vec_k           [MAX_GAINS];
  logic [16:0] vec_m           [MAX_GAINS];
  logic [4:0]  vec_groups      [MAX_GAINS];
  int          gain_count, release_count;

  logic [72:0] norm_in       [MAX_WORDS];
  logic [15:0] norm_expected [MAX_WORDS];
  int          word_count, held_count, varied_count, masked_count;

  string vec_dir;

  task automatic load_words(input string name, input int first, output int count);
    int file, fields;
    logic [75:0] word;
    logic [15:0] q;

    count = 0;
    file = $fopen({vec_dir, "/", name}, "r");
    if (file == 0) begin
      $display("FAIL cannot open %s/%s", vec_dir, name);
      failed++;
      return;
    end
    while (!$feof(file) && first + count < MAX_WORDS) begin
      fields = $fscanf(file, "%h %h\n", word, q);
      if (fields != 2) begin
        if (fields > 0) begin
          $display("FAIL unparsed line %0d of %s", count + 1, name);
          failed++;
        end
        break;
      end
      norm_in[first + count]       = word[72:0];
      norm_expected[first + count] = q;
      count++;
    end
    $fclose(file);
  endtask

  task automatic load_gains(input string name, input bit with_groups);
    int file, fields, first;
    logic [31:0] g, s1, mu, sigma, k, m;
    logic [47:0] s2;

    file = $fopen({vec_dir, "/", name}, "r");
    if (file == 0) begin
      $display("FAIL cannot open %s/%s", vec_dir, name);
      $display("0 passed, 1 failed");
      $finish;
    end
    first = gain_count;
    g = 32'(GROUPS_PER_TILE);
    while (!$feof(file) && gain_count < MAX_GAINS) begin
      if (with_groups) fields = $fscanf(file, "%h %h %h %h %h %h %h\n", g, s1, s2, mu, sigma, k, m);
      else             fields = $fscanf(file, "%h %h %h %h %h %h\n", s1, s2, mu, sigma, k, m) + 1;
      if (fields != 7) begin
        if (fields > 1) begin
          $display("FAIL unparsed line %0d of %s", gain_count - first + 1, name);
          failed++;
        end
        break;
      end
      vec_groups[gain_count]      = g[4:0];
      vec_sum[gain_count]         = s1[30:0];
      vec_sum_squares[gain_count] = s2[46:0];
      vec_mu[gain_count]          = mu[15:0];
      vec_sigma[gain_count]       = sigma[15:0];
      vec_k[gain_count]           = k[4:0];
      vec_m[gain_count]           = m[16:0];
      gain_count++;
    end
    $fclose(file);
  endtask

  task automatic load_vectors();

    if (!$value$plusargs("vec=%s", vec_dir)) begin
      $display("FAIL no +vec= directory given");
      $display("0 passed, 1 failed");
      $finish;
    end

    gain_count = 0;
    load_gains("gain.hex", 1'b0);
    release_count = gain_count;
    if (FIELD_UPGRADE) load_gains("gain_groups.hex", 1'b1);

    load_words("norm_held.hex", 0, held_count);
    load_words("norm_varied.hex", held_count, varied_count);
    masked_count = 0;
    if (FIELD_UPGRADE) load_words("norm_masked.hex", held_count + varied_count, masked_count);
    word_count = held_count + varied_count + masked_count;
    $display("loaded %0d tile gain vectors (%0d with g given), %0d normalizer words with held, %0d with varied statistics and %0d with masked lanes",
             gain_count, gain_count - release_count, held_count, varied_count, masked_count);
    if (release_count < 200 || held_count < 1000000 || varied_count < 10000 ||
        (FIELD_UPGRADE && (gain_count - release_count < 1000 || masked_count < 10000))) begin
      $display("FAIL too few vectors");
      failed++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Tile gain
  // --------------------------------------------------------------------------
  task automatic run_gains(input string label, input int first, input int count);
    int errors = 0;
    int late = 0;
    int waited;
    int dones;
    int timed;
    longint took, release_took, longest, release_longest;

    longest = 0;
    release_longest = 0;
    timed = 0;
    for (int index = first; index < first + count; index++) begin
      @(posedge clk);
      gain_start       <= 1'b1;
      gain_sum         <= vec_sum[index];
      gain_sum_squares <= vec_sum_squares[index];
      gain_groups      <= FIELD_UPGRADE ? vec_groups[index] : 5'd0;
      @(posedge clk);
      gain_start <= 1'b0;

      waited = 0;
      while (!gain_done && waited < GAIN_WAIT) begin
        @(posedge clk);
        waited++;
      end
      if (!gain_done) begin
        $display("FAIL tile gain %0d: no done within %0d cycles", index, GAIN_WAIT);
        errors++;
        break;
      end

      if (gain_mu !== vec_mu[index] || gain_sigma !== vec_sigma[index] ||
          gain_k !== vec_k[index] || gain_m !== vec_m[index]) begin
        if (errors < SHOW_ERRORS)
          $display("FAIL tile gain %0d: g %0d S1 %0d S2 %0d gave mu %0d sigma %0d k %0d m %0d, model mu %0d sigma %0d k %0d m %0d",
                   index, vec_groups[index], vec_sum[index], vec_sum_squares[index], gain_mu, gain_sigma,
                   gain_k, gain_m, vec_mu[index], vec_sigma[index], vec_k[index], vec_m[index]);
        errors++;
      end

      // cycles from start to done, beside the release form
      took = cycle - started_at;
      if (took > longest) longest = took;
      timed++;
      if (FIELD_UPGRADE) begin
        release_took = release_done_at - started_at;
        if (release_done_at <= started_at || release_took > release_longest) release_longest = release_took;
        if (release_done_at <= started_at || took > release_took + SPLIT_WAIT) begin
          if (late < SHOW_ERRORS)
            $display("FAIL tile gain %0d: done %0d cycles after start, the release form %0d, more than %0d apart",
                     index, took, release_took, SPLIT_WAIT);
          late++;
        end
      end

      // Inputs change once done is seen, as the tile reader may do.
      gain_sum         <= $urandom;
      gain_sum_squares <= {$urandom, $urandom};
      gain_groups      <= FIELD_UPGRADE ? 5'($urandom) : 5'd0;
      repeat ($urandom_range(0, 3)) @(posedge clk);
    end

    // done must not repeat without a start
    dones = 0;
    repeat (3 * GAIN_WAIT) begin
      @(posedge clk);
      if (gain_done) dones++;
    end
    if (dones > 1) begin
      $display("FAIL tile gain: done seen %0d times without a start", dones);
      errors++;
    end

    if (errors == 0) begin
      $display("PASS tile gain%s: %0d sums, mu, sigma, k and m equal to the model", label, count);
      passed++;
    end else begin
      $display("FAIL tile gain%s: %0d of %0d sums differ from the model", label, errors, count);
      failed++;
    end
    if (FIELD_UPGRADE) begin
      if (late == 0 && timed == count) begin
        $display("PASS tile gain time%s: longest %0d cycles from start to done, release form %0d, bound %0d more",
                 label, longest, release_longest, SPLIT_WAIT);
        passed++;
      end else begin
        $display("FAIL tile gain time%s: %0d of %0d sums timed, %0d more than %0d cycles behind the release form (longest %0d, release %0d)",
                 label, timed, count, late, SPLIT_WAIT, longest, release_longest);
        failed++;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Normalizer
  // --------------------------------------------------------------------------
  int outputs = 0;
  int norm_errors = 0;
  bit norm_running = 1'b0;

  always @(posedge clk) begin
    if (norm_running && norm_out_valid) begin
      if (outputs >= word_count) begin
        if (norm_errors < SHOW_ERRORS)
          $display("FAIL normalizer: output beyond the %0d words sent", word_count);
        norm_errors++;
      end else if (norm_out !== norm_expected[outputs]) begin
        if (norm_errors < SHOW_ERRORS)
          $display("FAIL normalizer word %0d: x %0d, %0d masked %b beyond %0d mu %0d k %0d m %0d gave q %0d, %0d, model q %0d, %0d",
                   outputs, norm_in[outputs][15:0], norm_in[outputs][31:16], norm_in[outputs][72:71],
                   norm_in[outputs][70],
                   norm_in[outputs][69:54], norm_in[outputs][53:49], norm_in[outputs][48:32],
                   norm_out[7:0], norm_out[15:8], norm_expected[outputs][7:0], norm_expected[outputs][15:8]);
        norm_errors++;
      end
      outputs++;
    end
  end

  // Statistics are either held from one word to the next, with idle cycles
  // around every change, or changed with every word including idle cycles.
  task automatic run_normalizer(input string label, input int first, input int count, input bit held);
    logic [37:0] statistics;

    outputs      = first;
    norm_errors  = 0;
    norm_running = 1'b1;
    statistics   = norm_in[first][69:32];
    if (held) begin
      {norm_mu, norm_k, norm_m} <= statistics;
      repeat (16) @(posedge clk);
    end
    for (int index = first; index < first + count; index++) begin
      if (held && norm_in[index][69:32] != statistics) begin
        @(posedge clk);
        norm_valid <= 1'b0;
        repeat (16) @(posedge clk);
        statistics = norm_in[index][69:32];
        {norm_mu, norm_k, norm_m} <= statistics;
        repeat (16) @(posedge clk);
      end
      while ($urandom_range(0, 9) < 2) begin
        @(posedge clk);
        norm_valid   <= 1'b0;
        norm_samples <= $urandom;
        norm_beyond  <= $urandom;
        norm_masked  <= FIELD_UPGRADE ? 2'($urandom) : 2'b00;
        if (!held) {norm_mu, norm_k, norm_m} <= {$urandom, $urandom};
      end
      @(posedge clk);
      norm_valid   <= 1'b1;
      norm_samples <= norm_in[index][31:0];
      norm_m       <= norm_in[index][48:32];
      norm_k       <= norm_in[index][53:49];
      norm_mu      <= norm_in[index][69:54];
      norm_beyond  <= norm_in[index][70];
      norm_masked  <= norm_in[index][72:71];
    end
    @(posedge clk);
    norm_valid <= 1'b0;
    repeat (64) @(posedge clk);
    norm_running = 1'b0;

    if (outputs != first + count) begin
      $display("FAIL normalizer, %s: %0d outputs for %0d words", label, outputs - first, count);
      norm_errors++;
    end
    if (norm_errors == 0) begin
      $display("PASS normalizer, %s: %0d words, q equal to the model", label, count);
      passed++;
    end else begin
      $display("FAIL normalizer, %s: %0d errors in %0d words", label, norm_errors, count);
      failed++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    load_vectors();
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    repeat (2) @(posedge clk);
    run_gains("", 0, release_count);
    if (FIELD_UPGRADE) run_gains(" over unmasked groups, g 0 to 16", release_count, gain_count - release_count);
    run_normalizer("held statistics", 0, held_count, 1'b1);
    run_normalizer("statistics changed with every word", held_count, varied_count, 1'b0);
    if (FIELD_UPGRADE)
      run_normalizer("masked lanes, statistics changed with every word", held_count + varied_count, masked_count,
                     1'b0);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) $fatal(1, "tile gain test failed");
    $finish;
  end

endmodule
