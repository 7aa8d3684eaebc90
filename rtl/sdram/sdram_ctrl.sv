// ============================================================================
// sdram_ctrl.sv
// SDR SDRAM controller with full-page bursts
// ============================================================================

module sdram_ctrl #(
  parameter int INIT_CYCLES      = 26667,  // 200 us at 133.33 MHz
  parameter int INIT_REFRESHES   = 8,
  parameter int REFRESH_INTERVAL = 2048,   // 15.36 us, 4,166 refreshes per 64 ms
  parameter int T_RP             = 3,
  parameter int T_RCD            = 3,
  parameter int T_RAS            = 6,
  parameter int T_RC             = 10,
  parameter int T_RRD            = 2,
  parameter int T_WR             = 2,
  parameter int T_RFC            = 10,
  parameter int T_MRD            = 2,
  parameter int READ_LATENCY     = 7       // command register to sd_dq_in
) (
  input  logic        clk,
  input  logic        rst,

  // commands
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic        cmd_write,
  input  logic [13:0] cmd_page,
  input  logic [8:0]  cmd_col,
  input  logic [9:0]  cmd_len,

  // data
  input  logic [31:0] wr_data,
  output logic        wr_ready,
  output logic [31:0] rd_data,
  output logic        rd_valid,
  output logic        busy,
  output logic        initialized,

  // phy
  output logic        sd_cke,
  output logic        sd_cs_n,
  output logic        sd_ras_n,
  output logic        sd_cas_n,
  output logic        sd_we_n,
  output logic [1:0]  sd_ba,
  output logic [12:0] sd_a,
  output logic [3:0]  sd_dqm,
  output logic [31:0] sd_dq_out,
  output logic        sd_dq_oe,
  input  logic [31:0] sd_dq_in
);

  // --------------------------------------------------------------------------
  // Commands {cs_n, ras_n, cas_n, we_n}
  // --------------------------------------------------------------------------
  localparam logic [3:0] CMD_INHIBIT   = 4'b1111;
  localparam logic [3:0] CMD_NOP       = 4'b0111;
  localparam logic [3:0] CMD_ACTIVE    = 4'b0011;
  localparam logic [3:0] CMD_READ      = 4'b0101;
  localparam logic [3:0] CMD_WRITE     = 4'b0100;
  localparam logic [3:0] CMD_TERMINATE = 4'b0110;
  localparam logic [3:0] CMD_PRECHARGE = 4'b0010;
  localparam logic [3:0] CMD_REFRESH   = 4'b0001;
  localparam logic [3:0] CMD_MODE      = 4'b0000;

  // CL 3, sequential, full-page bursts for reads and writes
  localparam logic [12:0] MODE_REGISTER = 13'b000_0_00_011_0_111;

  // A write after a read waits for the device to release DQ, which it does
  // tHZ after the third edge past the terminate.
  localparam int T_TURN = 5;

  // A precharge waits for tRAS and also for tRC less tRP, so an activate that
  // follows tRP after it always meets tRC.
  localparam int T_CLOSE = (T_RAS > T_RC - T_RP) ? T_RAS : T_RC - T_RP;

  localparam int WAIT_W = 5;

  // --------------------------------------------------------------------------
  // Initialization
  // --------------------------------------------------------------------------
  typedef enum logic [2:0] {INIT_WAIT, INIT_PRECHARGE, INIT_REFRESH, INIT_MODE, RUN} phase_t;

  phase_t      phase;
  logic        running;
  logic [14:0] init_count;

  // The 200 us power-up wait is needed once. After a reset of the domain
  // alone the device is powered and may hold an open row or a full-page
  // burst, so the controller goes straight to PRECHARGE ALL and the refresh
  // sequence. This flag has no reset for that reason.
  logic        powered = 1'b0;
  logic        init_due;
  logic [3:0]  init_refreshes;
  logic        mode_set;

  // --------------------------------------------------------------------------
  // Look-ahead slot
  // --------------------------------------------------------------------------
  logic        next_valid;
  logic        next_write;
  logic [1:0]  next_bank;
  logic [3:0]  next_sel;      // bank of the slot, none when empty
  logic [11:0] next_row;
  logic [8:0]  next_col;
  logic [9:0]  next_len;

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------
  logic [3:0]  bank_open;
  logic [11:0] bank_row [4];
  logic [3:0]  hit;           // open on next_row
  logic [3:0]  act_ok;
  logic [3:0]  pre_ok;
  logic [3:0]  rw_ok;
  logic        rrd_ok;
  logic        turn_ok;

  // --------------------------------------------------------------------------
  // Burst
  // --------------------------------------------------------------------------
  logic        burst_on;
  logic        burst_write;
  logic [3:0]  burst_sel;     // bank of the burst, none when idle
  logic [8:0]  burst_left;
  logic        burst_near;    // terminate slot two edges on
  logic        burst_last;    // terminate slot at the next edge
  logic        chain;         // the slot continues the burst seamlessly

  // A copy of burst_on && burst_write in one register, so that wr_ready
  // leaves the controller with no LUT between it and the port.
  logic        write_on;

  // --------------------------------------------------------------------------
  // Refresh
  // --------------------------------------------------------------------------
  logic [11:0] refresh_timer;
  logic        refresh_tick;
  logic [1:0]  refresh_debt;

  // --------------------------------------------------------------------------
  // Planner
  // --------------------------------------------------------------------------
  // Every command other than the one at the end of a burst is chosen a cycle
  // ahead and held in plan_*, and no new plan is made while one is held or
  // while a burst end is one or two edges away. The state a plan was made
  // from can then change only in ways that keep the plan legal.
  typedef struct packed {
    logic start;
    logic active;
    logic precharge;
    logic precharge_all;
    logic refresh;
  } plan_t;

  plan_t      plan;
  plan_t      plan_q;
  logic [3:0] plan_bank;
  logic [3:0] plan_bank_q;

  logic       next_hit;
  logic       next_rw_ok;
  logic [3:0] closable;
  logic [3:0] close_pick;
  logic       planning;

  always_comb begin
    next_hit   = (next_sel & hit) != '0;
    next_rw_ok = (next_sel & rw_ok) != '0;
    closable   = bank_open & pre_ok & ~burst_sel & ~(next_sel & hit);
    close_pick = closable & ~{closable[2:0], 1'b0} & ~{closable[1:0], 2'b0} & ~{closable[0], 3'b0};
    planning   = running && plan_q == '0 && !burst_near && !burst_last;

    plan      = '0;
    plan_bank = next_sel;
    if (planning) begin
      if (refresh_debt != '0 && !burst_on) begin
        plan.precharge_all = bank_open != '0 && (bank_open & ~pre_ok) == '0;
        plan.refresh       = bank_open == '0 && act_ok == '1;
      end else if (next_hit && next_rw_ok && !burst_on && (!next_write || turn_ok)) begin
        plan.start = 1'b1;
      end else if ((next_sel & bank_open & ~hit & pre_ok & ~burst_sel) != '0) begin
        plan.precharge = 1'b1;
      end else if ((next_sel & ~bank_open & act_ok) != '0 && rrd_ok) begin
        plan.active = 1'b1;
      end else if (closable != '0) begin
        plan.precharge = 1'b1;
        plan_bank      = close_pick;
      end
    end
  end

  // cmd_ready is a register, loaded from the next values of the slot and
  // the refresh debt, so it is high only while the slot is free and no
  // refresh is owed.
  logic       take;
  logic       slot_next;
  logic [1:0] debt_next;

  assign take = cmd_valid && cmd_ready;

  // --------------------------------------------------------------------------
  // Issue
  // --------------------------------------------------------------------------
  logic       issue_rw;
  logic       issue_terminate;
  logic [3:0] close_now;
  logic [3:0] open_now;

  assign issue_rw        = (burst_last && chain) || plan_q.start;
  assign issue_terminate = burst_last && !chain;
  assign close_now       = plan_q.precharge_all ? 4'hF : plan_q.precharge ? plan_bank_q : 4'h0;
  assign open_now        = plan_q.active ? plan_bank_q : 4'h0;

  // A command is started only from the slot, so a slot taken at an edge is
  // never started at the same edge.
  assign slot_next = take || (next_valid && !issue_rw);

  always_comb
    if (refresh_tick && !plan_q.refresh && refresh_debt != 2'd3) debt_next = refresh_debt + 1'b1;
    else if (!refresh_tick && plan_q.refresh)                    debt_next = refresh_debt - 1'b1;
    else                                                         debt_next = refresh_debt;

  // --------------------------------------------------------------------------
  // Spacing timers
  // --------------------------------------------------------------------------
  for (genvar b = 0; b < 4; b++) begin : bank_timers
    sdram_timer #(.W(WAIT_W), .LOADS(3), .CYCLES({8'(T_MRD), 8'(T_RP), 8'(T_RFC)})) act_timer (
      .clk, .rst, .load({mode_set, close_now[b], plan_q.refresh}), .ok(act_ok[b]));

    sdram_timer #(.W(WAIT_W), .LOADS(2), .KEEP(1'b1), .CYCLES({8'(T_WR - 1), 8'(T_CLOSE)})) pre_timer (
      .clk, .rst, .load({burst_last && burst_write && burst_sel[b], open_now[b]}), .ok(pre_ok[b]));

    sdram_timer #(.W(WAIT_W), .LOADS(1), .CYCLES(8'(T_RCD))) rw_timer (
      .clk, .rst, .load(open_now[b]), .ok(rw_ok[b]));
  end

  sdram_timer #(.W(WAIT_W), .LOADS(1), .CYCLES(8'(T_RRD))) rrd_timer (
    .clk, .rst, .load(plan_q.active), .ok(rrd_ok));

  sdram_timer #(.W(WAIT_W), .LOADS(1), .CYCLES(8'(T_TURN))) turn_timer (
    .clk, .rst, .load(burst_last && !burst_write), .ok(turn_ok));

  // --------------------------------------------------------------------------
  // Scheduler state
  // --------------------------------------------------------------------------
  logic [3:0]  cmd_q;
  logic [1:0]  ba_q;
  logic [12:0] addr_q;
  logic        dqm_q;

  assign init_due     = init_count == '0;
  assign mode_set     = phase == INIT_MODE && init_due;
  assign refresh_tick = running && refresh_timer == 12'(REFRESH_INTERVAL - 1);

  function automatic logic [1:0] encode(input logic [3:0] onehot);
    logic [1:0] code;
    code = '0;
    for (int b = 0; b < 4; b++) if (onehot[b]) code = code | 2'(b);
    return code;
  endfunction

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      phase          <= INIT_WAIT;
      running        <= 1'b0;
      init_count     <= 15'(INIT_CYCLES);
      init_refreshes <= '0;
      cmd_q          <= CMD_INHIBIT;
      ba_q           <= '0;
      addr_q         <= '0;
      dqm_q          <= 1'b1;
      plan_q         <= '0;
      plan_bank_q    <= '0;
      bank_open      <= '0;
      hit            <= '0;
      next_valid     <= 1'b0;
      next_sel       <= '0;
      burst_on       <= 1'b0;
      burst_write    <= 1'b0;
      write_on       <= 1'b0;
      burst_sel      <= '0;
      burst_left     <= '0;
      burst_near     <= 1'b0;
      burst_last     <= 1'b0;
      chain          <= 1'b0;
      refresh_timer  <= '0;
      refresh_debt   <= '0;
      cmd_ready      <= 1'b0;
    end else begin
      if (init_count != '0) init_count <= init_count - 1'b1;

      plan_q      <= plan;
      plan_bank_q <= plan_bank;

      // refresh requests
      if (running) refresh_timer <= refresh_tick ? '0 : refresh_timer + 1'b1;
      refresh_debt <= debt_next;
      cmd_ready    <= running && !slot_next && debt_next == '0;

      // burst progress
      if (burst_on && !burst_last) begin
        burst_left <= burst_left - 1'b1;
        burst_near <= burst_left == 9'd2;
        burst_last <= burst_left == 9'd1;
      end

      // Decide one edge early whether the burst continues into the slot. A
      // slot that becomes ready at the last edge is started after a
      // terminate, and a due refresh goes first.
      if (burst_left == 9'd1)
        chain <= next_hit && next_rw_ok && next_write == burst_write && refresh_debt == '0;

      // accept a command
      if (take) begin
        next_valid <= 1'b1;
        next_write <= cmd_write;
        next_bank  <= cmd_page[1:0];
        next_row   <= cmd_page[13:2];
        next_col   <= cmd_col;
        next_len   <= cmd_len;
        for (int b = 0; b < 4; b++) begin
          next_sel[b] <= cmd_page[1:0] == 2'(b);
          hit[b]      <= bank_open[b] && !close_now[b] && bank_row[b] == cmd_page[13:2];
        end
      end

      cmd_q  <= CMD_NOP;
      ba_q   <= encode(plan_bank_q);
      addr_q <= '0;

      unique case (phase)
        INIT_WAIT: begin
          if (init_due || powered) phase <= INIT_PRECHARGE;
        end

        INIT_PRECHARGE: begin
          powered    <= 1'b1;
          cmd_q      <= CMD_PRECHARGE;
          addr_q[10] <= 1'b1;
          init_count <= 15'(T_RP - 1);
          phase      <= INIT_REFRESH;
        end

        INIT_REFRESH: begin
          if (init_due) begin
            cmd_q          <= CMD_REFRESH;
            init_count     <= 15'(T_RFC - 1);
            init_refreshes <= init_refreshes + 1'b1;
            if (init_refreshes == 4'(INIT_REFRESHES - 1)) phase <= INIT_MODE;
          end
        end

        INIT_MODE: begin
          if (init_due) begin
            cmd_q   <= CMD_MODE;
            addr_q  <= MODE_REGISTER;
            dqm_q   <= 1'b0;
            phase   <= RUN;
            running <= 1'b1;
          end
        end

        RUN: begin
          if (issue_rw) begin
            cmd_q       <= next_write ? CMD_WRITE : CMD_READ;
            ba_q        <= next_bank;
            addr_q      <= {4'b0000, next_col};
            burst_on    <= 1'b1;
            burst_write <= next_write;
            write_on    <= next_write;
            burst_sel   <= next_sel;
            burst_left  <= 9'(next_len - 1'b1);
            burst_near  <= next_len == 10'd2;
            burst_last  <= next_len == 10'd1;
            chain       <= 1'b0;
            next_valid  <= 1'b0;
            next_sel    <= '0;
          end

          if (issue_terminate) begin
            cmd_q      <= CMD_TERMINATE;
            burst_on   <= 1'b0;
            write_on   <= 1'b0;
            burst_sel  <= '0;
            burst_last <= 1'b0;
          end

          if (plan_q.active) begin
            cmd_q                <= CMD_ACTIVE;
            addr_q               <= {1'b0, next_row};
            bank_open[next_bank] <= 1'b1;
            bank_row[next_bank]  <= next_row;
            hit[next_bank]       <= 1'b1;
          end

          if (plan_q.precharge || plan_q.precharge_all) begin
            cmd_q      <= CMD_PRECHARGE;
            addr_q[10] <= plan_q.precharge_all;
            for (int b = 0; b < 4; b++)
              if (close_now[b]) begin
                bank_open[b] <= 1'b0;
                hit[b]       <= 1'b0;
              end
          end

          if (plan_q.refresh) cmd_q <= CMD_REFRESH;
        end

        default: phase <= INIT_WAIT;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Write data and output stage
  // --------------------------------------------------------------------------
  assign wr_ready = write_on;
  assign sd_cke  = 1'b1;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      sd_cs_n  <= 1'b1;
      sd_ras_n <= 1'b1;
      sd_cas_n <= 1'b1;
      sd_we_n  <= 1'b1;
      sd_dqm   <= 4'hF;
      sd_dq_oe <= 1'b0;
    end else begin
      {sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n} <= cmd_q;
      sd_dqm   <= {4{dqm_q}};
      sd_dq_oe <= wr_ready;
    end
  end

  // Write data load only while this controller writes. Both controllers
  // see the same wr_data, and identical registers would be merged into one
  // set that drives both devices from one side of the die.
  always_ff @(posedge clk) begin
    sd_ba <= ba_q;
    sd_a  <= addr_q;
    if (wr_ready) sd_dq_out <= wr_data;
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------
  logic [READ_LATENCY-1:0] read_phase;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      read_phase <= '0;
      rd_valid   <= 1'b0;
    end else begin
      read_phase <= {read_phase[READ_LATENCY-2:0], burst_on && !burst_write};
      rd_valid   <= read_phase[READ_LATENCY-1];
    end
  end

  always_ff @(posedge clk) rd_data <= sd_dq_in;

  assign initialized = running;

  assign busy = phase != RUN || next_valid || burst_on || read_phase != '0 || rd_valid
                || refresh_debt != '0;

`ifndef SYNTHESIS
  always @(posedge clk)
    if (!rst && write_on != (burst_on && burst_write))
      $error("sdram_ctrl: write_on differs from burst_on && burst_write");

  always @(posedge clk)
    if (!rst && cmd_ready && (next_valid || refresh_debt != '0))
      $error("sdram_ctrl: cmd_ready with the slot full or a refresh owed");

  always @(posedge clk)
    if (!rst && take && issue_rw)
      $error("sdram_ctrl: command taken in the cycle the slot starts");
`endif

endmodule
