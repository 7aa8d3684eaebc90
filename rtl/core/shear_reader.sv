// ============================================================================
// shear_reader.sv
// Sheared column reader over one tile-buffer slot
// ============================================================================

module shear_reader
  import dedop_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        en,

  // slot handover
  input  logic        slot_valid,
  input  logic        slot,
  output logic        slot_taken,
  output logic        slot_done,

  // tile buffer read side
  output logic        rd_en,
  output logic        rd_slot,
  output logic [10:0] rd_addr [ROWS],
  input  logic [7:0]  rd_data [ROWS],

  // columns in tree row order
  output logic        col_valid,
  output logic [2:0]  col_pass,
  output logic [10:0] col_index,
  output logic        col_first,
  output logic [7:0]  col_data [ROWS]
);

  localparam int LAST_PASS   = PASSES - 1;
  localparam int LAST_COLUMN = PASS_COLUMNS - 1;

  // First channel read by buffer row b in pass p
  function automatic logic [10:0] row_offset(int pass, int row);
    int shear = pass % 4;
    return 11'(pass >= 4 ? shear * (ROWS - 1 - row) : shear * row);
  endfunction

  typedef struct packed {
    logic        valid;
    logic [2:0]  pass;
    logic [10:0] index;
  } column_t;

  assign rd_en = en;

  // --------------------------------------------------------------------------
  // Column sequencer
  // --------------------------------------------------------------------------
  // An idle sequencer keeps pass 7, so the next load is the offset table of
  // pass 0 whether a slot follows a slot or starts from idle. Both slot
  // pulses last one clock whatever en does. slot_done follows the enabled
  // edge at which the RAMs took the last column's address, so the slot may be
  // refilled from then on.
  column_t     issue, issue_next;
  logic        issue_last, last_next;
  logic        advance;
  logic        next_pass;
  logic        start;
  logic [2:0]  load_pass;

  assign advance   = issue.valid && !issue_last;
  assign next_pass = issue.valid && issue_last && issue.pass != 3'(LAST_PASS);
  assign start     = !advance && !next_pass && slot_valid;
  assign load_pass = issue.pass + 3'd1;

  always_comb begin
    issue_next = issue;
    last_next  = issue_last;
    if (advance) begin
      issue_next.index = issue.index + 11'd1;
      last_next        = issue.index == 11'(LAST_COLUMN - 1);
    end else begin
      issue_next.index = '0;
      last_next        = 1'b0;
      if (next_pass) begin
        issue_next.pass = load_pass;
      end else if (start) begin
        issue_next.valid = 1'b1;
        issue_next.pass  = '0;
      end else begin
        issue_next.valid = 1'b0;
        issue_next.pass  = 3'(LAST_PASS);
      end
    end
  end

  // The 32 address counters take registered copies of advance and
  // load_pass, so the sequencer logic drives a handful of flip-flops only.
  logic        step;
  logic [2:0]  step_pass;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      issue.valid <= 1'b0;
      issue.pass  <= 3'(LAST_PASS);
      issue.index <= '0;
      issue_last  <= 1'b0;
      step        <= 1'b0;
      step_pass   <= 3'(LAST_PASS + 1);
      rd_slot     <= 1'b0;
      slot_taken  <= 1'b0;
      slot_done   <= 1'b0;
    end else begin
      slot_taken  <= en && start;
      slot_done   <= en && issue.valid && issue_last && issue.pass == 3'(LAST_PASS);

      if (en) begin
        issue      <= issue_next;
        issue_last <= last_next;
        step       <= issue_next.valid && !last_next;
        step_pass  <= issue_next.pass + 3'd1;
        if (start)
          rd_slot <= slot;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Row addresses
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (en) begin
      for (int row = 0; row < ROWS; row++) begin
        if (step) begin
          rd_addr[row] <= rd_addr[row] + 11'd1;
        end else begin
          case (step_pass)
            3'd0: rd_addr[row] <= row_offset(0, row);
            3'd1: rd_addr[row] <= row_offset(1, row);
            3'd2: rd_addr[row] <= row_offset(2, row);
            3'd3: rd_addr[row] <= row_offset(3, row);
            3'd4: rd_addr[row] <= row_offset(4, row);
            3'd5: rd_addr[row] <= row_offset(5, row);
            3'd6: rd_addr[row] <= row_offset(6, row);
            3'd7: rd_addr[row] <= row_offset(7, row);
          endcase
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Tag pipeline and row reversal
  // --------------------------------------------------------------------------
  // The tile buffer returns data two enabled cycles after the address, and
  // the column registers add a third.
  column_t read_stage, data_stage;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      read_stage <= '0;
      data_stage <= '0;
      col_valid  <= 1'b0;
      col_pass   <= '0;
      col_index  <= '0;
      col_first  <= 1'b0;
    end else if (en) begin
      read_stage <= issue;
      data_stage <= read_stage;
      col_valid  <= data_stage.valid;
      col_pass   <= data_stage.pass;
      col_index  <= data_stage.index;
      col_first  <= data_stage.valid && data_stage.pass == '0 && data_stage.index == '0;
    end
  end

  always_ff @(posedge clk) begin
    if (en) begin
      for (int row = 0; row < ROWS; row++)
        col_data[row] <= data_stage.pass[2] ? rd_data[ROWS - 1 - row] : rd_data[row];
    end
  end

`ifndef SYNTHESIS
  // --------------------------------------------------------------------------
  // Address control copies
  // --------------------------------------------------------------------------
  // Checked from the first reset on, since registers may start at random.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst)
      reset_seen <= 1'b1;
    else if (reset_seen)
      assert (step == advance && step_pass == load_pass)
        else $error("shear_reader: address control copy differs from the sequencer");
  end

  // --------------------------------------------------------------------------
  // Pass length check
  // --------------------------------------------------------------------------
  // Every pass must leave as exactly 1,055 consecutive enabled columns
  // numbered 0 to 1,054, in pass order within a slot.
  int unsigned pass_length;
  logic [2:0]  expected_pass;

  always @(posedge clk or posedge rst) begin
    if (rst) begin
      pass_length   <= 0;
      expected_pass <= '0;
    end else if (en) begin
      if (col_valid) begin
        assert (col_index == 11'(pass_length))
          else $error("shear_reader: column %0d where %0d was due", col_index, pass_length);
        assert (pass_length != 0 || col_pass == expected_pass)
          else $error("shear_reader: pass %0d where %0d was due", col_pass, expected_pass);
        pass_length <= col_index == 11'(LAST_COLUMN) ? 0 : pass_length + 1;
        if (col_index == 11'(LAST_COLUMN))
          expected_pass <= col_pass + 3'd1;
      end else begin
        assert (pass_length == 0)
          else $error("shear_reader: pass %0d stopped after %0d columns", col_pass, pass_length);
      end
    end
  end
`endif

endmodule
