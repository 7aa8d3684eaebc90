// ============================================================================
// sdram_port.sv
// Command FIFO and page FIFO beside a controller
// ============================================================================

module sdram_port #(
  parameter int COMMANDS = 4
) (
  input  logic        clk,
  input  logic        rst,

  // landing of the command relay, and its credit
  input  logic        command_valid,
  input  logic [33:0] command,
  output logic        command_taken,

  // landing of the write-data relay, and its credit
  input  logic        item_valid,
  input  logic [1:0]  item_kind,
  input  logic [31:0] item_data,
  output logic        word_taken,

  // controller
  output logic        cmd_valid,
  input  logic        cmd_ready,
  output logic        cmd_write,
  output logic [13:0] cmd_page,
  output logic [8:0]  cmd_col,
  output logic [9:0]  cmd_len,
  output logic [31:0] wr_data,
  input  logic        wr_ready
);

  localparam logic [1:0] WORD    = 2'd1;
  localparam logic [1:0] LAST    = 2'd2;
  localparam logic [1:0] DISCARD = 2'd3;

  localparam int SLOT_W = $clog2(COMMANDS);

  // --------------------------------------------------------------------------
  // Command FIFO
  // --------------------------------------------------------------------------
  logic [33:0]       slots [COMMANDS];
  logic [SLOT_W-1:0] slot_write;
  logic [SLOT_W-1:0] slot_read;
  logic [SLOT_W:0]   slots_used;
  logic [1:0]        pages_ready;
  logic              page_landed;
  logic              head_write;
  logic              head_ready;
  logic              offer_load;

  always_ff @(posedge clk)
    if (command_valid) slots[slot_write] <= command;

  // A write waits for its whole page, so its burst never waits for data.
  assign head_write  = slots[slot_read][33];
  assign head_ready  = slots_used != '0 && (!head_write || pages_ready != '0);
  assign page_landed = item_valid && item_kind == LAST;

  // The command offered to the controller is held in registers, and the
  // controller's ready is a register too, so no path runs through the logic
  // of both. A slot and its page are given up when the command moves to
  // the offer, which is also when its credit goes back.
  assign offer_load    = head_ready && (!cmd_valid || cmd_ready);
  assign command_taken = offer_load;

  always_ff @(posedge clk)
    if (offer_load) {cmd_write, cmd_page, cmd_col, cmd_len} <= slots[slot_read];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      cmd_valid   <= 1'b0;
      slot_write  <= '0;
      slot_read   <= '0;
      slots_used  <= '0;
      pages_ready <= '0;
    end else begin
      if (offer_load)     cmd_valid <= 1'b1;
      else if (cmd_ready) cmd_valid <= 1'b0;
      if (command_valid) slot_write <= slot_write + 1'b1;
      if (offer_load) slot_read <= slot_read + 1'b1;
      slots_used  <= slots_used + (SLOT_W+1)'(command_valid) - (SLOT_W+1)'(offer_load);
      pages_ready <= pages_ready + 2'(page_landed) - 2'(offer_load && head_write);
    end

  // --------------------------------------------------------------------------
  // Page FIFO
  // --------------------------------------------------------------------------
  // Only committed words are read. A page left incomplete is dropped by
  // moving the write pointer back to the last commit. A slot is written only
  // after its credit has come back from the read, so no read meets a write
  // on one address and synthesis adds no bypass for that case.
  localparam int FIFO_DEPTH = 1024;

  (* no_rw_check *)
  logic [31:0] fifo_ram [FIFO_DEPTH];
  logic [10:0] fifo_write;
  logic [10:0] fifo_committed;
  logic [10:0] fifo_read;
  logic        fifo_push;
  logic        fifo_pop;

  assign fifo_push = item_valid && (item_kind == WORD || item_kind == LAST);

  always_ff @(posedge clk) if (fifo_push) fifo_ram[fifo_write[9:0]] <= item_data;

  // Read side in two parts. The RAM's read register and a fabric register
  // (send_word) beside the block RAMs refill a two-word output buffer
  // (wr_data and spare_word) against their own count of its free places.
  // They see wr_ready only through ready_seen, one cycle late, so wr_ready
  // drives the output buffer alone and the buffer can be placed by the
  // controller. The first word of a page reaches wr_data three edges after
  // its commit, one cycle before the controller can first take it. A write
  // burst that starts sooner after its command would find the buffer empty.
  logic        ram_full;
  logic [31:0] ram_word;
  logic        ram_load;
  logic        send_full;
  logic [31:0] send_word;
  logic        send_load;
  logic        ready_seen;
  logic [1:0]  room;
  logic        send;

  assign send       = send_full && (room != '0 || ready_seen);
  assign send_load  = ram_full && (!send_full || send);
  assign ram_load   = (fifo_read != fifo_committed) && (!ram_full || send_load);
  assign fifo_pop   = ram_load;
  assign word_taken = fifo_pop;

  always_ff @(posedge clk) begin
    if (ram_load)  ram_word  <= fifo_ram[fifo_read[9:0]];
    if (send_load) send_word <= ram_word;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      ram_full       <= 1'b0;
      send_full      <= 1'b0;
      ready_seen     <= 1'b0;
      room           <= 2'd2;
      fifo_write     <= '0;
      fifo_committed <= '0;
      fifo_read      <= '0;
    end else begin
      if (ram_load)       ram_full <= 1'b1;
      else if (send_load) ram_full <= 1'b0;
      if (send_load)      send_full <= 1'b1;
      else if (send)      send_full <= 1'b0;
      ready_seen <= wr_ready;
      room       <= room - 2'(send) + 2'(ready_seen);

      if (fifo_push && item_kind == LAST) begin
        fifo_write     <= fifo_write + 1'b1;
        fifo_committed <= fifo_write + 1'b1;
      end else if (fifo_push) begin
        fifo_write <= fifo_write + 1'b1;
      end else if (item_valid && item_kind == DISCARD) begin
        fifo_write <= fifo_committed;
      end
      if (fifo_pop) fifo_read <= fifo_read + 1'b1;
    end

  // Output buffer
  logic        head_full;
  logic        spare_full;
  logic [31:0] spare_word;
  logic        head_load;
  logic        spare_load;

  assign head_load  = wr_ready ? (spare_full || send) : (!head_full && send);
  assign spare_load = send && (wr_ready ? spare_full : head_full);

  always_ff @(posedge clk) begin
    if (head_load)  wr_data    <= spare_full ? spare_word : send_word;
    if (spare_load) spare_word <= send_word;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      head_full  <= 1'b0;
      spare_full <= 1'b0;
    end else if (send && !wr_ready) begin
      head_full  <= 1'b1;
      spare_full <= head_full;
    end else if (wr_ready && !send) begin
      head_full  <= spare_full;
      spare_full <= 1'b0;
    end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (!rst && wr_ready && !head_full)
      $error("sdram_port: write burst ahead of its data");

  always @(posedge clk)
    if (!rst && 3'(room) + 3'(ready_seen) != 3'd2 - 3'(head_full) - 3'(spare_full))
      $error("sdram_port: output buffer count lost");

  always @(posedge clk)
    if (!rst && 11'(fifo_write - fifo_read) > 11'(FIFO_DEPTH))
      $error("sdram_port: page FIFO overflow");

  always @(posedge clk)
    if (!rst && pages_ready == 2'd3 && page_landed && !(offer_load && head_write))
      $error("sdram_port: more than three committed pages");

  always @(posedge clk)
    if (!rst && slots_used > (SLOT_W+1)'(COMMANDS))
      $error("sdram_port: command FIFO overflow");
`endif

endmodule
