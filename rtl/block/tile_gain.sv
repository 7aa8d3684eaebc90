// ============================================================================
// tile_gain.sv
// Tile baseline and gain from block statistics
// ============================================================================

module tile_gain #(
  parameter bit FIELD_UPGRADE = 1'b0
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  logic        abort,
  input  logic [30:0] sum,
  input  logic [46:0] sum_squares,
  input  logic [4:0]  groups,          // unmasked home groups, with start

  output logic        done,
  output logic [15:0] mu,
  output logic [15:0] sigma,
  output logic [4:0]  k,
  output logic [16:0] m
);

  typedef enum logic [2:0] {
    IDLE,
    SQUARE,
    VARIANCE,
    ROOT,
    SIZE,
    DIVIDE
  } state_t;

  state_t      state;
  logic [5:0]  count;

  logic [61:0] product;
  logic [30:0] multiplier;
  logic [61:0] multiplicand;
  logic [46:0] squares;

  logic [31:0] variance;
  logic [31:0] remainder;
  logic [15:0] root;

  logic [31:0] dividend;
  logic [16:0] divisor;
  logic [16:0] partial;
  logic [16:0] quotient;

  // bit length of the root, with 0 taken as 1
  logic [15:0] root_floor;
  logic [4:0]  length;

  assign root_floor = (root == '0) ? 16'd1 : root;

  always_comb begin
    length = 5'd1;
    for (int bit_index = 0; bit_index < 16; bit_index++)
      if (root_floor[bit_index]) length = 5'(bit_index + 1);
  end

  // Restoring square root, two result bits per step pair
  logic [33:0] shifted_remainder, subtrahend;
  logic [31:0] trial;
  logic        fits;

  assign shifted_remainder = {remainder, variance[31:30]};
  assign subtrahend        = {16'b0, root, 2'b01};
  assign fits              = shifted_remainder >= subtrahend;
  assign trial             = 32'(shifted_remainder - subtrahend);

  // Restoring division of 2**(15+k) by sigma
  logic [17:0] shifted;
  assign shifted = {partial, dividend[31]};

  // --------------------------------------------------------------------------
  // Baseline and spread over the unmasked groups
  // --------------------------------------------------------------------------
  logic        mu_load;
  logic [15:0] mu_value;
  logic [31:0] variance_value;
  logic        variance_ready;

  if (FIELD_UPGRADE) begin : upgrade
    // Division by g gives one quotient bit per cycle with a 4-bit residue,
    // because the remainder stays below g <= 16. The division for mu runs
    // beside the squaring. The two for var hold the state in VARIANCE for
    // 82 cycles: a load, 40 steps, 40 steps, and the result. The step and
    // load enables are registered a cycle ahead, because decoded from the
    // counters they missed 178 MHz on their fanout to the 40-bit register.
    logic [4:0]  group_count;
    logic [4:0]  group_bits;
    logic [51:0] scaled_squares;
    logic [61:0] difference;
    logic [6:0]  scale_count;
    logic [39:0] division;          // dividend out, quotient in
    logic [3:0]  residue;
    logic [4:0]  shifted_residue;
    logic        divides;
    logic        step;
    logic        scale_first;
    logic        scaling;
    logic        empty;

    assign difference      = 62'({scaled_squares, 11'b0}) - product;
    assign shifted_residue = {residue, division[39]};
    assign divides         = shifted_residue >= group_count;
    assign empty           = group_count == '0;

    always_ff @(posedge clk) begin
      if (state == VARIANCE) scale_count <= scale_count + 1'b1;
      else                   scale_count <= '0;

      step        <= (state == IDLE && start) || (state == SQUARE && count < 6'd19)
                  || (state == VARIANCE && scale_count < 7'd80);
      scale_first <= state == SQUARE && count == 6'd30;
      scaling     <= (state == IDLE && start) || (state == SQUARE && count < 6'd4);

      if (state == IDLE && start) begin
        group_count <= groups;
        division    <= {sum[30:11], 20'b0};
        residue     <= '0;
      end else if (scale_first) begin
        division    <= difference[61:22];
        residue     <= '0;
      end else if (step) begin
        division <= {division[38:0], divides};
        if (scale_count == 7'd40) residue <= '0;
        else if (divides)         residue <= 4'(shifted_residue - group_count);
        else                      residue <= shifted_residue[3:0];
      end

      // g times S2, most significant bit of g first
      if (state == IDLE && start) begin
        group_bits     <= groups;
        scaled_squares <= '0;
      end else if (scaling) begin
        scaled_squares <= (scaled_squares << 1) + (group_bits[4] ? 52'(squares) : 52'd0);
        group_bits     <= group_bits << 1;
      end
    end

    assign mu_load        = scale_first;
    assign mu_value       = empty ? '0 : division[15:0];
    assign variance_value = empty ? '0 : division[31:0];
    assign variance_ready = scale_count == 7'd81;
  end else begin : release_1_0
    assign mu_load        = state == IDLE && start;
    assign mu_value       = sum[30:15];
    assign variance_value = 32'(({squares, 15'b0} - product) >> 30);
    assign variance_ready = 1'b1;
  end

  always_ff @(posedge clk) if (mu_load) mu <= mu_value;

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state <= IDLE;
      done  <= 1'b0;
      count <= '0;
    end else if (abort) begin
      state <= IDLE;
      done  <= 1'b0;
    end else begin
      done <= 1'b0;

      unique case (state)
        IDLE:
          if (start) begin
            count <= '0;
            state <= SQUARE;
          end

        SQUARE: begin
          count <= count + 1'b1;
          if (count == 6'd30) state <= VARIANCE;
        end

        VARIANCE: begin
          count <= '0;
          if (variance_ready) state <= ROOT;
        end

        ROOT: begin
          count <= count + 1'b1;
          if (count == 6'd15) begin
            count <= '0;
            state <= SIZE;
          end
        end

        SIZE:
          state <= DIVIDE;

        DIVIDE: begin
          count <= count + 1'b1;
          if (count == 6'd32) begin
            state <= IDLE;
            done  <= 1'b1;
          end
        end

        default:
          state <= IDLE;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Datapath
  // --------------------------------------------------------------------------
  // No reset here, so the domain reset never reaches these enables.
  always_ff @(posedge clk) begin
    unique case (state)
      IDLE:
        if (start) begin
          multiplicand <= {31'b0, sum};
          multiplier   <= sum;
          squares      <= sum_squares;
          product      <= '0;
        end

      // sum squared, one multiplier bit per cycle
      SQUARE: begin
        if (multiplier[0]) product <= product + multiplicand;
        multiplicand <= multiplicand << 1;
        multiplier   <= multiplier >> 1;
      end

      VARIANCE: begin
        variance  <= variance_value;
        remainder <= '0;
        root      <= '0;
      end

      ROOT: begin
        if (fits) begin
          remainder <= trial;
          root      <= {root[14:0], 1'b1};
        end else begin
          remainder <= {remainder[29:0], variance[31:30]};
          root      <= {root[14:0], 1'b0};
        end
        variance <= variance << 2;
      end

      SIZE: begin
        sigma <= root_floor;
        k     <= length;
      end

      DIVIDE:
        if (count == 6'd0) begin
          divisor  <= {1'b0, sigma};
          dividend <= 32'd1 << (15 + k);
          partial  <= '0;
          quotient <= '0;
        end else begin
          if (shifted >= {1'b0, divisor}) begin
            partial  <= 17'(shifted - {1'b0, divisor});
            quotient <= {quotient[15:0], 1'b1};
          end else begin
            partial  <= shifted[16:0];
            quotient <= {quotient[15:0], 1'b0};
          end
          dividend <= dividend << 1;
        end

      default: ;
    endcase
  end

  assign m = quotient;

endmodule
