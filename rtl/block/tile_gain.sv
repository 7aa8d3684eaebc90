// ============================================================================
// tile_gain.sv
// Tile baseline and gain from block statistics
// ============================================================================

module tile_gain (
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  logic        abort,
  input  logic [30:0] sum,
  input  logic [46:0] sum_squares,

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
          state <= ROOT;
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
          mu           <= sum[30:15];
        end

      // sum squared, one multiplier bit per cycle
      SQUARE: begin
        if (multiplier[0]) product <= product + multiplicand;
        multiplicand <= multiplicand << 1;
        multiplier   <= multiplier >> 1;
      end

      VARIANCE: begin
        variance  <= 32'(({squares, 15'b0} - product) >> 30);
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
