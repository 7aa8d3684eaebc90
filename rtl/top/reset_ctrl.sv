// ============================================================================
// reset_ctrl.sv
// Domain resets and link clock sequencing
// ============================================================================

module reset_ctrl #(
  parameter int STABLE_CYCLES = 2500,   // 100 us of forwarded clock at 25 MHz
  parameter int LOSS_CYCLES   = 16,
  parameter int HOLD_CYCLES   = 32,
  parameter int STEP_CYCLES   = 8
) (
  input  logic       ref_clk,

  // forwarded link clock, for the presence monitor only
  input  logic       lvds_clk,

  input  logic       sdram_locked,
  input  logic       core_locked,
  input  logic       eth_locked,

  // host requests, one toggle per domain: {eth, core, sdram, link}
  input  logic [3:0] host_toggle,

  output logic       link_rst = 1'b1,
  output logic       sdram_rst,
  output logic       core_rst,
  output logic       eth_rst,
  output logic       eclk_stop = 1'b1,
  output logic       div_rst = 1'b1,
  output logic       por_rst,

  output logic       link_clock_present
);

  // --------------------------------------------------------------------------
  // Power-on
  // --------------------------------------------------------------------------
  logic [5:0] por_count = '0;
  logic       por = 1'b1;

  always_ff @(posedge ref_clk) begin
    if (por_count != '1) por_count <= por_count + 1'b1;
    por <= (por_count != '1);
  end

  assign por_rst = por;

  // --------------------------------------------------------------------------
  // Forwarded clock monitor
  // --------------------------------------------------------------------------
  // The divider has no reset because its clock may be absent. Only its top
  // bit crosses, and its period is eight ref_clk cycles at 200 MHz.
  logic [5:0] lvds_divider = '0;

  always_ff @(posedge lvds_clk) lvds_divider <= lvds_divider + 1'b1;

  logic monitor_sync;
  logic monitor_last;

  sync_bits #(.W(1)) monitor_sync_cell (
    .clk (ref_clk),
    .rst (1'b0),
    .d   (lvds_divider[5]),
    .q   (monitor_sync)
  );

  logic [$clog2(LOSS_CYCLES+1)-1:0]   quiet_count;
  logic [$clog2(STABLE_CYCLES+1)-1:0] stable_count;
  logic                               clock_stable;

  always_ff @(posedge ref_clk) begin
    monitor_last <= monitor_sync;
    if (por) begin
      quiet_count        <= '0;
      stable_count       <= '0;
      link_clock_present <= 1'b0;
    end else begin
      if (monitor_sync != monitor_last)
        quiet_count <= '0;
      else if (quiet_count != LOSS_CYCLES[$bits(quiet_count)-1:0])
        quiet_count <= quiet_count + 1'b1;

      link_clock_present <= (quiet_count != LOSS_CYCLES[$bits(quiet_count)-1:0]);

      if (!link_clock_present)
        stable_count <= '0;
      else if (stable_count != STABLE_CYCLES[$bits(stable_count)-1:0])
        stable_count <= stable_count + 1'b1;
    end
  end

  assign clock_stable = (stable_count == STABLE_CYCLES[$bits(stable_count)-1:0]);

  // --------------------------------------------------------------------------
  // Host requests and PLL locks
  // --------------------------------------------------------------------------
  logic [3:0] host_sync;
  logic [3:0] host_seen;
  logic [2:0] lock_sync;

  sync_bits #(.W(4)) host_sync_cell (
    .clk (ref_clk),
    .rst (1'b0),
    .d   (host_toggle),
    .q   (host_sync)
  );

  sync_bits #(.W(3)) lock_sync_cell (
    .clk (ref_clk),
    .rst (1'b0),
    .d   ({eth_locked, core_locked, sdram_locked}),
    .q   (lock_sync)
  );

  logic [3:0] host_request;

  always_ff @(posedge ref_clk) host_seen <= host_sync;

  assign host_request = por ? 4'b0000 : (host_sync ^ host_seen);

  // --------------------------------------------------------------------------
  // Hold counters for sdram, core and eth
  // --------------------------------------------------------------------------
  logic [2:0] cause;
  logic [2:0] domain_rst = '1;

  assign cause = {por | !lock_sync[2] | host_request[3],
                  por | !lock_sync[1] | host_request[2],
                  por | !lock_sync[0] | host_request[1]};

  for (genvar index = 0; index < 3; index++) begin : hold
    logic [$clog2(HOLD_CYCLES+1)-1:0] count;

    always_ff @(posedge ref_clk) begin
      if (cause[index]) begin
        count             <= '0;
        domain_rst[index] <= 1'b1;
      end else if (count != HOLD_CYCLES[$bits(count)-1:0]) begin
        count             <= count + 1'b1;
        domain_rst[index] <= 1'b1;
      end else begin
        domain_rst[index] <= 1'b0;
      end
    end
  end

  assign sdram_rst = domain_rst[0];
  assign core_rst  = domain_rst[1];
  assign eth_rst   = domain_rst[2];

  // --------------------------------------------------------------------------
  // Link clock sequencer
  // --------------------------------------------------------------------------
  // The edge clock is stopped while CLKDIVF leaves reset, so the divided
  // clock starts in a known phase, then the link logic is released last.
  typedef enum logic [2:0] {
    LINK_DOWN,
    LINK_STOP,
    LINK_DIVIDER,
    LINK_START,
    LINK_UP
  } link_state_t;

  link_state_t                      link_state;
  logic [$clog2(HOLD_CYCLES+1)-1:0] step_count;
  logic                             link_drop;

  assign link_drop = !link_clock_present | host_request[0];

  always_ff @(posedge ref_clk) begin
    if (por) begin
      link_state    <= LINK_DOWN;
      step_count    <= '0;
      link_rst      <= 1'b1;
      eclk_stop     <= 1'b1;
      div_rst       <= 1'b1;
    end else if (link_drop && link_state != LINK_DOWN) begin
      link_state <= LINK_DOWN;
      step_count <= '0;
      link_rst   <= 1'b1;
      eclk_stop  <= 1'b1;
      div_rst    <= 1'b1;
    end else begin
      step_count <= step_count + 1'b1;

      unique case (link_state)
        LINK_DOWN: begin
          step_count <= '0;
          if (clock_stable && !host_request[0]) link_state <= LINK_STOP;
        end

        LINK_STOP:
          if (step_count == STEP_CYCLES[$bits(step_count)-1:0]) begin
            div_rst    <= 1'b0;
            step_count <= '0;
            link_state <= LINK_DIVIDER;
          end

        LINK_DIVIDER:
          if (step_count == STEP_CYCLES[$bits(step_count)-1:0]) begin
            eclk_stop  <= 1'b0;
            step_count <= '0;
            link_state <= LINK_START;
          end

        LINK_START:
          if (step_count == HOLD_CYCLES[$bits(step_count)-1:0]) begin
            link_rst   <= 1'b0;
            link_state <= LINK_UP;
          end

        LINK_UP:
          step_count <= '0;

        default:
          link_state <= LINK_DOWN;
      endcase
    end
  end

endmodule
