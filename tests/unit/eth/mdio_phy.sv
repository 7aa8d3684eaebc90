// ============================================================================
// mdio_phy.sv
// Clause 22 management slave of the PHY
// ============================================================================

`timescale 1ps / 1ps

module mdio_phy #(
  parameter logic [4:0] PHY_ADDRESS = 5'd3,
  parameter int         OUTPUT_PS   = 250_000
) (
  input logic mdc,
  inout wire  mdio
);

  logic [15:0] registers [32];
  logic        drive = 1'b0;
  logic        level = 1'b1;

  assign mdio = drive ? level : 1'bz;

  // ==========================================================================
  // Log for the testbench
  // ==========================================================================
  int          frames = 0;
  int          errors = 0;
  logic [1:0]  last_op;
  logic [4:0]  last_phy;
  logic [4:0]  last_register;
  logic [15:0] last_data;
  realtime     last_rise = 0;
  realtime     shortest_period = 1.0e9;

  initial for (int i = 0; i < 32; i++) registers[i] = 16'h1000 + 16'(i);

  // ==========================================================================
  // Frame decoder, sampled on the rising MDC edge
  // ==========================================================================
  int          ones = 0;
  int          position = -1;
  logic [15:0] header;
  logic [15:0] data;
  bit          reading;

  always @(posedge mdc) begin
    logic sample;
    if (last_rise > 0 && $realtime - last_rise < shortest_period) shortest_period = $realtime - last_rise;
    last_rise = $realtime;
    sample = mdio;

    if (position < 0) begin
      if (sample === 1'b1) ones++;
      else if (sample === 1'b0 && ones >= 32) begin
        position = 1;
        header   = 16'h0;
        ones     = 0;
      end else ones = 0;
    end else begin
      position++;
      if (position <= 14) begin
        header = {header[14:0], sample};
        if (position == 14) begin
          // header now holds ST[0], OP, PHYAD, REGAD
          last_op       = header[11:10];
          last_phy      = header[9:5];
          last_register = header[4:0];
          reading       = header[11:10] == 2'b10 && header[9:5] == PHY_ADDRESS;
          if (header[12] !== 1'b1) begin errors++; $display("MDIO ERROR start bits"); end
        end
      end else if (position == 15) begin
        if (last_op == 2'b01 && sample !== 1'b1) begin errors++; $display("MDIO ERROR write turnaround"); end
        if (reading) begin
          drive <= #(OUTPUT_PS) 1'b1;
          level <= #(OUTPUT_PS) 1'b0;
        end
      end else if (position == 16) begin
        if (reading) level <= #(OUTPUT_PS) registers[last_register][15];
        else if (last_op == 2'b01 && sample !== 1'b0) begin errors++; $display("MDIO ERROR write turnaround"); end
      end else if (position <= 32) begin
        data = {data[14:0], sample};
        if (reading && position < 32) level <= #(OUTPUT_PS) registers[last_register][31 - position];
        if (position == 32) begin
          if (reading) drive <= #(OUTPUT_PS) 1'b0;
          else if (last_op == 2'b01 && last_phy == PHY_ADDRESS) registers[last_register] = data;
          last_data = reading ? registers[last_register] : data;
          if (last_phy == PHY_ADDRESS) frames++;
          position = -1;
        end
      end
    end
  end

endmodule
