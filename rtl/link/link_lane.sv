// ============================================================================
// link_lane.sv
// Word phase and input delay of one link lane
// ============================================================================

module link_lane #(
  parameter int DELAY_START = 100
) (
  input  logic       clk,
  input  logic       rst,

  // gearing output, bit 0 received first
  input  logic [3:0] bits,

  // word phase
  input  logic       capture,      // take the phase found this cycle
  output logic       settled,      // training steady over a walk of the delay
  output logic [3:0] nibble,       // at the captured phase, bit 0 first

  // delay walk before the capture
  input  logic       hunting,

  // delay centring during training
  input  logic       probe,        // a probe slot may start now
  output logic       delay_loadn,
  output logic       delay_move,
  output logic       delay_direction,
  output logic [6:0] tap
);

  // ---------------------------------------------------------------------------
  // Phase search
  // ---------------------------------------------------------------------------
  logic [3:0] bits_q;
  logic [3:0] bits_prev;
  logic [7:0] history;
  logic [1:0] phase;
  logic [1:0] found_phase;
  logic [1:0] last_phase;
  logic       found;
  logic       last_found;
  logic       steady;

  always_ff @(posedge clk) begin
    bits_q    <= bits;
    bits_prev <= bits_q;
  end

  // oldest bit in bit 0
  assign history = {bits_q, bits_prev};

  always_comb begin
    found       = 1'b0;
    found_phase = '0;
    for (int k = 3; k >= 0; k--)
      if (history[k +: 4] == 4'h1) begin
        found       = 1'b1;
        found_phase = 2'(k);
      end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      phase      <= '0;
      last_phase <= '0;
      last_found <= 1'b0;
      steady     <= 1'b0;
    end else begin
      last_found <= found;
      last_phase <= found_phase;
      steady     <= found && last_found && found_phase == last_phase;
      if (capture) phase <= last_phase;
    end

  always_ff @(posedge clk)
    nibble <= history[{1'b0, phase} +: 4];

  // ---------------------------------------------------------------------------
  // Delay centring
  // ---------------------------------------------------------------------------
  // Each training, the delay is moved LOOK steps ahead of the working step,
  // the training pattern is checked there, and the delay is brought back. A
  // pass leaves the working step one step further on, a failure marks an
  // edge of the eye. The walk goes up to one edge, down to the other, and
  // then to the middle. Once centred, the probe alternates between both
  // sides and a failure moves the working step one step away, so drift is
  // followed. The working step moves by at most one step per frame and
  // stays LOOK steps inside every edge seen.
  localparam int LOOK = 6;

  // Hunt walk. The samples lag the delay by about two steps, so the tap
  // where a run of steady training ends has not been checked and may sit on
  // an edge, where a tie can pass the training and still corrupt the sync
  // nibble. The lane therefore steps back HUNT_BACK steps into the span it
  // has passed, and the hold ignores the first HUNT_LAG cycles. A reload is
  // never made inside a run, so one training meets at most one broken run.
  localparam int HUNT_RUN    = 8;
  localparam int HUNT_BACK   = 3;
  localparam int HUNT_LAG    = 4;
  localparam int HUNT_HOLD   = 2;
  localparam int HUNT_WINDOW = 32;

  typedef enum logic [1:0] {WALK_UP, WALK_DOWN, TO_CENTRE, TRACK} walk_t;

  walk_t      walk;
  logic [5:0] slot_cycle;
  logic       in_slot;
  logic       returning;
  logic       pass;
  logic [2:0] moves_left;
  logic [7:0] edge_high;
  logic [6:0] target;
  logic       track_up;
  logic [3:0] run_count;
  logic [2:0] back_left;
  logic       holding;
  logic [1:0] reload_wait;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      walk            <= WALK_UP;
      slot_cycle      <= '0;
      in_slot         <= 1'b0;
      returning       <= 1'b0;
      pass            <= 1'b0;
      moves_left      <= '0;
      edge_high       <= '0;
      target          <= 7'(DELAY_START);
      track_up        <= 1'b0;
      run_count       <= '0;
      back_left       <= '0;
      holding         <= 1'b0;
      reload_wait     <= '0;
      settled         <= 1'b0;
      tap             <= 7'(DELAY_START);
      delay_loadn     <= 1'b0;
      delay_move      <= 1'b0;
      delay_direction <= 1'b0;
    end else begin
      delay_loadn <= 1'b1;
      delay_move  <= 1'b0;

      if (!hunting) begin
        run_count <= '0;
        back_left <= '0;
        holding   <= 1'b0;
        settled   <= 1'b0;
      end

      if (!in_slot) begin
        if (hunting) begin
          if (settled) begin
            if (!steady) begin
              settled   <= 1'b0;
              holding   <= 1'b0;
              run_count <= '0;
            end

          // step back, then hold
          end else if (holding) begin
            if (back_left != '0) begin
              if (delay_direction) begin
                delay_direction <= 1'b0;
              end else if (!delay_move) begin
                delay_move <= 1'b1;
                back_left  <= back_left - 1'b1;
                tap        <= tap + 1'b1;
              end
            end else if (run_count >= 4'(HUNT_LAG) && !steady) begin
              holding   <= 1'b0;
              run_count <= '0;
            end else if (run_count == 4'(HUNT_LAG + HUNT_HOLD - 1)) begin
              settled   <= 1'b1;
            end else begin
              run_count <= run_count + 1'b1;
            end

          // walk down
          end else begin
            if (reload_wait != '0) reload_wait <= reload_wait - 1'b1;
            if (!steady || reload_wait != '0) run_count <= '0;
            else                              run_count <= run_count + 1'b1;

            if (steady && run_count == 4'(HUNT_RUN - 1)) begin
              holding   <= 1'b1;
              back_left <= 3'(HUNT_BACK);
              run_count <= '0;
            end else if (tap <= 7'(DELAY_START - HUNT_WINDOW) && run_count == '0) begin
              delay_loadn <= 1'b0;
              tap         <= 7'(DELAY_START);
              run_count   <= '0;
              reload_wait <= 2'd3;
            end else if (!delay_direction) begin
              delay_direction <= 1'b1;
            end else if (!delay_move) begin
              delay_move <= 1'b1;
              tap        <= tap - 1'b1;
            end
          end
        end else if (probe) begin
          unique case (walk)
            WALK_UP:
              if (tap > 7'(127 - LOOK)) begin
                edge_high <= 8'd128;
                walk      <= WALK_DOWN;
              end else begin
                in_slot         <= 1'b1;
                delay_direction <= 1'b0;
                moves_left      <= 3'(LOOK);
              end
            WALK_DOWN:
              if (tap < 7'(LOOK)) begin
                target <= 7'((edge_high - 8'd1) >> 1);
                walk   <= TO_CENTRE;
              end else begin
                in_slot         <= 1'b1;
                delay_direction <= 1'b1;
                moves_left      <= 3'(LOOK);
              end
            TO_CENTRE:
              if (tap == target) begin
                walk <= TRACK;
              end else begin
                in_slot         <= 1'b1;
                delay_direction <= target < tap;
                moves_left      <= 3'd1;
              end
            default: begin
              track_up <= !track_up;
              if (track_up ? tap <= 7'(127 - LOOK) : tap >= 7'(LOOK)) begin
                in_slot         <= 1'b1;
                delay_direction <= !track_up;
                moves_left      <= 3'(LOOK);
              end
            end
          endcase
          slot_cycle <= '0;
          returning  <= 1'b0;
          pass       <= 1'b1;
        end
      end else begin
        slot_cycle <= slot_cycle + 1'b1;

        // one step every other cycle
        if (moves_left != '0 && slot_cycle[0]) begin
          delay_move <= 1'b1;
          moves_left <= moves_left - 1'b1;
          tap        <= delay_direction ? tap - 1'b1 : tap + 1'b1;
        end

        if (walk == TO_CENTRE) begin
          if (moves_left == '0 && slot_cycle > 6'd2) in_slot <= 1'b0;
        end else if (!returning) begin
          // check at the probe step, then turn round
          if (slot_cycle >= 6'(2 * LOOK + 5) && slot_cycle <= 6'(2 * LOOK + 8) && nibble != 4'h1)
            pass <= 1'b0;
          if (slot_cycle == 6'(2 * LOOK + 9)) begin
            delay_direction <= !delay_direction;
            returning       <= 1'b1;
          end
        end else begin
          if (slot_cycle == 6'(2 * LOOK + 10)) begin
            if (walk == TRACK) moves_left <= pass ? 3'(LOOK) : 3'(LOOK + 1);
            else               moves_left <= pass ? 3'(LOOK - 1) : 3'(LOOK);
            if (!pass && walk == WALK_UP) begin
              edge_high <= {1'b0, tap};
              walk      <= WALK_DOWN;
            end
            if (!pass && walk == WALK_DOWN) begin
              target <= 7'((edge_high + {1'b0, tap}) >> 1);
              walk   <= TO_CENTRE;
            end
          end
          if (slot_cycle > 6'(2 * LOOK + 10) && moves_left == '0) in_slot <= 1'b0;
        end
      end
    end

endmodule
