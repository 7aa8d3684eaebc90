// ============================================================================
// mdio_master.sv
// Clause 22 management access at 2.5 MHz
// ============================================================================

module mdio_master
  import eth_pkg::*;
#(
  parameter int POLL_CYCLES = 125000
) (
  input  logic        clk,
  input  logic        rst,

  input  logic [15:0] access_address,
  input  logic [31:0] access_data,
  input  logic        access_write,
  output logic [31:0] read_data,
  output logic [7:0]  write_status,

  input  logic        phy_ready,
  input  logic [4:0]  poll_address,
  output logic        poll_link,

  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_enable,
  input  logic        mdio_in
);

  localparam logic [15:0] MDIO_ADDRESS = 16'h0078;
  localparam int          HALF_PERIOD  = 25;
  localparam int          POLL_W       = $clog2(POLL_CYCLES + 1);

  // The timer's zero flag is taken from the value one before zero.
  if (POLL_CYCLES < 2) $error("mdio_master: POLL_CYCLES must be at least 2");

  // Host access fields
  logic        host_busy, host_waiting;
  logic [1:0]  operation;
  logic [4:0]  phy_address, register_address;
  logic [15:0] data;

  // Access in progress, host or status poll
  logic        busy, polling, reading;
  logic [5:0]  bit_index;
  logic [4:0]  count;
  logic        count_ahead, count_first, count_last;
  logic        last_bit, frame_bits, read_bits;
  logic [31:0] frame;
  logic        input_bit;
  logic [15:0] poll_value;
  logic        poll_good;
  logic        clock_level, data_level, drive_level;

  // Edge actions, valid in the count_last cycle
  logic        end_edge, bit_edge, shift_edge, poll_sample, host_sample, level_update;

  logic        launching, launch_poll_ready;
  logic [1:0]  ready_operation;
  logic [9:0]  ready_address;
  logic [15:0] ready_data;

  assign read_data = {host_busy, 3'b000, operation, phy_address, register_address, data};

  // ==========================================================================
  // Host request
  // ==========================================================================
  // The status and the address match are registered, since the register
  // bank takes them cycles after the address and data are stable.
  // An accepted write starts the access one cycle later.
  logic selected, start, host_operation;

  assign host_operation = access_data[27:26] == 2'd1 || access_data[27:26] == 2'd2;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      write_status <= STATUS_OK;
      selected     <= 1'b0;
      start        <= 1'b0;
    end else begin
      write_status <= host_busy || start ? STATUS_BUSY : STATUS_OK;
      selected     <= access_address == MDIO_ADDRESS;
      start        <= access_write && selected;
    end

  // ==========================================================================
  // Status poll timer
  // ==========================================================================
  logic [POLL_W-1:0] poll_timer;
  logic              poll_zero, poll_due;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      poll_timer <= POLL_W'(POLL_CYCLES - 1);
      poll_zero  <= 1'b0;
      poll_due   <= 1'b0;
    end else begin
      poll_timer <= poll_zero ? POLL_W'(POLL_CYCLES - 1) : poll_timer - 1'b1;
      poll_zero  <= poll_timer == POLL_W'(1);
      if (poll_zero) poll_due <= 1'b1;
      else if (busy && polling) poll_due <= 1'b0;
    end

  // ==========================================================================
  // Access launch
  // ==========================================================================
  // A host access that finds a poll running waits for its end, and then
  // goes ahead of the next poll. No access starts while the PHY is held in
  // reset, because it would leave the reset in the middle of a frame. The
  // choice is registered and applied a cycle later, so the request decode
  // never reaches the sequencer's enables.
  logic       phy_ready_held, idle, launch_host, launch_poll;
  logic [1:0] launch_operation;
  logic [9:0] launch_address;

  // phy_ready comes from the PHY reset register beside its pin, so it is
  // taken into a register here first. Accesses may start a cycle later.
  always_ff @(posedge clk or posedge rst)
    if (rst) phy_ready_held <= 1'b0;
    else     phy_ready_held <= phy_ready;

  assign idle             = !busy && !launching;
  assign launch_host      = idle && phy_ready_held && (host_waiting || start && host_operation);
  assign launch_poll      = idle && phy_ready_held && !host_waiting && !start && poll_due;
  assign launch_operation = launch_poll ? 2'd2 : host_waiting ? operation : access_data[27:26];
  assign launch_address   = launch_poll ? {poll_address, 5'd1}
                          : host_waiting ? {phy_address, register_address} : access_data[25:16];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      launching         <= 1'b0;
      launch_poll_ready <= 1'b0;
      ready_operation   <= '0;
      ready_address     <= '0;
      ready_data        <= '0;
    end else begin
      launching         <= launch_host || launch_poll;
      launch_poll_ready <= launch_poll;
      ready_operation   <= launch_operation;
      ready_address     <= launch_address;
      ready_data        <= host_waiting ? data : access_data[15:0];
    end

  // Host busy flag
  // host_busy is registered from the next values of the waiting, busy and
  // polling flags, so the register bank's read path starts at a register.
  logic waiting_next, host_access_next;

  assign waiting_next     = launch_host ? 1'b0
                          : start ? (busy || launching || !phy_ready_held) && host_operation
                          : host_waiting;
  assign host_access_next = launching ? !launch_poll_ready : busy && !polling && !end_edge;

  always_ff @(posedge clk or posedge rst)
    if (rst) host_busy <= 1'b0;
    else     host_busy <= waiting_next || host_access_next || launch_host;

  // ==========================================================================
  // Bit timing
  // ==========================================================================
  // count runs 0 to HALF_PERIOD - 1 in each half period. count_ahead,
  // count_last and count_first flag 23, 24 and 0, and the edge actions are
  // decided in the count_ahead cycle. The bit_index and poll_value flags lag
  // their registers by one cycle. They are used only at MDC edges, at least
  // HALF_PERIOD cycles after the last change of their registers.
  always_ff @(posedge clk) begin
    last_bit   <= bit_index == 6'd63;
    frame_bits <= bit_index >= 6'd32;
    read_bits  <= reading && bit_index >= 6'd48;
    poll_good  <= poll_value[2] && poll_value != 16'hFFFF;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      count        <= '0;
      count_ahead  <= 1'b0;
      count_last   <= 1'b0;
      count_first  <= 1'b1;
      end_edge     <= 1'b0;
      bit_edge     <= 1'b0;
      shift_edge   <= 1'b0;
      poll_sample  <= 1'b0;
      host_sample  <= 1'b0;
      level_update <= 1'b0;
    end else begin
      if (launching) begin
        count       <= '0;
        count_ahead <= 1'b0;
        count_last  <= 1'b0;
        count_first <= 1'b1;
      end else if (busy) begin
        count       <= count_last ? 5'd0 : count + 1'b1;
        count_ahead <= count == 5'(HALF_PERIOD - 3);
        count_last  <= count_ahead;
        count_first <= count_last;
      end

      // falling edge: next bit or the end; rising edge: read data
      end_edge     <= count_ahead && clock_level && last_bit;
      bit_edge     <= count_ahead && clock_level && !last_bit;
      shift_edge   <= count_ahead && clock_level && !last_bit && frame_bits;
      poll_sample  <= count_ahead && !clock_level && read_bits && polling;
      host_sample  <= count_ahead && !clock_level && read_bits && !polling;
      level_update <= launching || bit_edge;
    end

  // ==========================================================================
  // Access sequencer
  // ==========================================================================
  // One bit takes two half periods. The output changes with the falling
  // edge of MDC, and read data is taken at the rising edge after the PHY
  // drove it. The pins take their own registers.

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      mdc         <= 1'b0;
      mdio_out    <= 1'b1;
      mdio_enable <= 1'b0;
    end else begin
      mdc         <= clock_level;
      mdio_out    <= data_level;
      mdio_enable <= drive_level;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      host_waiting     <= 1'b0;
      operation        <= '0;
      phy_address      <= '0;
      register_address <= '0;
      data             <= '0;
      busy             <= 1'b0;
      polling          <= 1'b0;
      reading          <= 1'b0;
      bit_index        <= '0;
      frame            <= '0;
      clock_level      <= 1'b0;
      data_level       <= 1'b1;
      drive_level      <= 1'b0;
      input_bit        <= 1'b1;
      poll_value       <= '1;
      poll_link        <= 1'b0;
    end else begin
      input_bit    <= mdio_in;
      host_waiting <= waiting_next;

      if (start) begin
        operation        <= access_data[27:26];
        phy_address      <= access_data[25:21];
        register_address <= access_data[20:16];
        data             <= access_data[15:0];
      end

      if (launching) begin
        busy        <= 1'b1;
        polling     <= launch_poll_ready;
        reading     <= ready_operation == 2'd2;
        bit_index   <= '0;
        clock_level <= 1'b0;
        frame       <= {2'b01, ready_operation, ready_address,
                        ready_operation == 2'd1 ? {2'b10, ready_data} : 18'h3FFFF};
      end else begin
        if (count_last) clock_level <= !clock_level;

        if (end_edge) begin
          busy        <= 1'b0;
          drive_level <= 1'b0;
          data_level  <= 1'b1;
          if (polling) poll_link <= poll_good;
        end

        if (bit_edge)    bit_index  <= bit_index + 1'b1;
        if (shift_edge)  frame      <= {frame[30:0], 1'b1};
        if (poll_sample) poll_value <= {poll_value[14:0], input_bit};
        if (host_sample) data       <= {data[14:0], input_bit};

        // 32 preamble bits, then the frame from its top bit
        if (level_update) begin
          data_level  <= bit_index < 6'd32 || frame[31];
          drive_level <= !reading || bit_index < 6'd46;
        end
      end
    end

endmodule
