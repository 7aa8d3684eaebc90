// ============================================================================
// mdio_phy.sv
// Clause 22 management interface of the Ethernet PHY
// ============================================================================

`timescale 1ps / 1ps

module mdio_phy #(
  parameter logic [4:0] PHY_ADDRESS = 5'd1,
  parameter int         OUTPUT_PS   = 300_000,
  parameter             NAME        = "mdio_phy"
) (
  input logic reset_n,
  input logic mdc,
  inout wire  mdio
);

  localparam longint SETUP_PS    = 10_000;
  localparam longint HOLD_PS     = 10_000;
  localparam longint PERIOD_PS   = 400_000;
  localparam longint HALF_MIN_PS = 160_000;

  // ==========================================================================
  // Registers
  // ==========================================================================
  function automatic logic [15:0] reset_value(input logic [4:0] number);
    case (number)
      5'd0:    return 16'h1140;   // control, 1000 Mb/s full duplex, autonegotiation
      5'd1:    return 16'h796D;   // status, link up, autonegotiation complete
      5'd4:    return 16'h01E1;   // advertisement
      5'd5:    return 16'hC1E1;   // link partner ability
      5'd9:    return 16'h0300;   // 1000BASE-T control
      5'd10:   return 16'h3800;   // 1000BASE-T status
      default: return 16'h0000;
    endcase
  endfunction

  function automatic logic [15:0] writable(input logic [4:0] number);
    case (number)
      5'd0:    return 16'hFF40;
      5'd4:    return 16'hBFFF;
      5'd9:    return 16'hFF00;
      default: return 16'h0000;
    endcase
  endfunction

  logic [15:0] registers [32];

  task automatic reset_registers();
    for (int i = 0; i < 32; i++) registers[i] = reset_value(5'(i));
  endtask

  initial reset_registers();

  always @(reset_n) if (reset_n !== 1'b1) reset_registers();

  // ==========================================================================
  // Log for the testbench
  // ==========================================================================
  int          errors      = 0;
  int          frames      = 0;
  int          reads       = 0;
  int          writes      = 0;
  int          foreign     = 0;
  int          reset_drops = 0;    // timing errors dropped in reset
  logic [1:0]  last_op;
  logic [4:0]  last_phy;
  logic [4:0]  last_register;
  logic [15:0] last_data;
  longint      shortest_period = 0;
  longint      shortest_half   = 0;

  task automatic error(input string what, input longint at = $time);
    errors++;
    $display("FAIL %s at %0t ps: %s", NAME, at, what);
  endtask

  // ==========================================================================
  // Line driver
  // ==========================================================================
  logic drive = 1'b0;
  logic level = 1'b1;

  int          ones     = 0;
  int          position = -1;
  logic [13:0] header;
  logic [15:0] data;
  bit          reading;
  bit          addressed;

  assign mdio = drive ? level : 1'bz;

  // A PHY in reset also drops a management frame it was decoding.
  initial forever begin
    @(reset_n);
    if (reset_n !== 1'b1) begin
      position = -1;
      ones     = 0;
      drive    = 1'b0;
    end
  end

  // ==========================================================================
  // Clock and line timing
  // ==========================================================================
  longint last_rise = -1;
  longint last_fall = -1;
  longint last_change = 0;
  longint reset_fall = -1;

  always @(reset_n) if (reset_n !== 1'b1) reset_fall = $time;

  // An eth reset of the card ends MDC and asserts phy_reset_n in the same
  // instant, which can cut an MDC phase short. A PHY in reset ignores MDC
  // and MDIO, so a timing error is dropped while reset_n is low and when it
  // falls in the same instant. It is decided 1 ps later because the two
  // events of that instant can come in either order.
  task automatic timing_error(input string what);
    longint at;
    bit     in_reset;
    at       = $time;
    in_reset = reset_n !== 1'b1;
    fork
      begin
        #1;
        if (!in_reset && reset_fall != at) begin
          error(what, at);
        end else begin
          reset_drops++;
          $display("NOTE %s at %0t ps: %s, dropped with the PHY in reset", NAME, at, what);
        end
      end
    join_none
  endtask

  always @(mdc) begin
    longint half;
    half = mdc ? (last_fall < 0 ? -1 : $time - last_fall) : (last_rise < 0 ? -1 : $time - last_rise);
    if (half >= 0 && (shortest_half == 0 || half < shortest_half)) shortest_half = half;
    if (half >= 0 && half < HALF_MIN_PS) timing_error($sformatf("MDC %s for %0d ps", mdc ? "low" : "high", half));
    if (mdc && last_rise >= 0) begin
      if (shortest_period == 0 || $time - last_rise < shortest_period) shortest_period = $time - last_rise;
      if ($time - last_rise < PERIOD_PS) timing_error($sformatf("MDC period %0d ps", $time - last_rise));
    end
    if (mdc) last_rise = $time;
    else     last_fall = $time;
  end

  // The master's setup and hold are checked while the PHY does not drive.
  always @(mdio) begin
    if (!drive && reset_n === 1'b1 && last_rise >= 0 && $time - last_rise < HOLD_PS
        && (position >= 0 || ones > 0))
      timing_error($sformatf("MDIO changed %0d ps after the rising MDC edge", $time - last_rise));
    last_change = $time;
  end

  // ==========================================================================
  // Frame decoder, on the rising MDC edge
  // ==========================================================================
  always @(posedge mdc) if (reset_n === 1'b1) begin
    logic        sample;
    logic [15:0] word;
    sample = mdio;
    word   = registers[last_register];
    if (!drive && position >= 0 && $time - last_change < SETUP_PS)
      timing_error($sformatf("MDIO changed %0d ps before the rising MDC edge", $time - last_change));

    if (position < 0) begin
      // preamble of 32 ones, then the start bits 01
      if (sample === 1'b1) begin
        ones++;
      end else if (sample === 1'b0 && ones >= 32) begin
        position = 1;
        header   = '0;
        ones     = 0;
      end else begin
        if (sample === 1'b0 && ones > 0) error($sformatf("preamble of %0d ones", ones));
        ones = 0;
      end
    end else begin
      position++;
      if (position <= 14) begin
        header = {header[12:0], sample};
        if (position == 14) begin
          // start bits, op, PHY and register address
          last_op       = header[11:10];
          last_phy      = header[9:5];
          last_register = header[4:0];
          addressed     = header[9:5] == PHY_ADDRESS;
          reading       = header[11:10] == 2'b10;
          if (header[13:12] !== 2'b01) error($sformatf("start bits %b", header[13:12]));
          if (header[11:10] !== 2'b01 && header[11:10] !== 2'b10) error($sformatf("op %b", header[11:10]));
          if (!addressed) foreign++;
        end
      end else if (position == 15) begin
        if (!reading && sample !== 1'b1) error("write turnaround, first bit not 1");
        if (reading && addressed) begin
          drive <= #(OUTPUT_PS) 1'b1;
          level <= #(OUTPUT_PS) 1'b0;
        end
      end else if (position == 16) begin
        if (!reading && sample !== 1'b0) error("write turnaround, second bit not 0");
        if (reading && addressed && sample !== 1'b0) error("read turnaround not driven low");
        if (reading && addressed) level <= #(OUTPUT_PS) word[15];
      end else begin
        data = {data[14:0], sample};
        if (reading && addressed) begin
          if (position < 32) level <= #(OUTPUT_PS) word[31 - position];
          else               drive <= #(OUTPUT_PS) 1'b0;
        end
        if (position == 32) begin
          frames++;
          position = -1;
          ones     = 0;
          if (addressed && reading) begin
            reads++;
            last_data = registers[last_register];
            if (data !== last_data) error($sformatf("read data on the line %04h, register %04h", data, last_data));
          end else if (addressed) begin
            writes++;
            last_data = data;
            write_register(last_register, data);
          end
        end
      end
    end
  end

  // Control bit 15 resets every register and clears itself. Bit 9 restarts
  // autonegotiation and clears itself.
  task automatic write_register(input logic [4:0] number, input logic [15:0] value);
    logic [15:0] mask;
    mask = writable(number);
    if (number == 5'd0 && value[15]) begin
      reset_registers();
      return;
    end
    registers[number] = registers[number] & ~mask | value & mask;
    if (number == 5'd0) registers[0][9] = 1'b0;
  endtask

endmodule
