// ============================================================================
// mask_pages.sv
// Two committed mask pages, eth writes, sdram reads
// ============================================================================

module mask_pages (
  input  logic        a_clk,
  input  logic        a_write,
  input  logic [7:0]  a_addr,
  input  logic [31:0] a_wdata,
  output logic [31:0] a_rdata,

  input  logic        b_clk,
  input  logic [7:0]  b_addr,
  output logic [31:0] b_rdata
);

  // A DP16KD port is at most 18 bits wide in true dual-port mode, so the
  // 32-bit word is split over two blocks: bits 17:0 and bits 31:18. Each
  // block holds only 256 of its 1,024 entries. Both ports read without the
  // output register, which gives the one-cycle latency of the port table.
  logic [35:0] write_word, a_word, b_word;
  logic [13:0] a_address, b_address;

  // x18 writes take their byte enables on address bits 1 and 0
  assign write_word = {4'b0000, a_wdata};
  assign a_address  = {2'b00, a_addr, 4'b0011};
  assign b_address  = {2'b00, b_addr, 4'b0000};
  assign a_rdata    = a_word[31:0];
  assign b_rdata    = b_word[31:0];

  for (genvar part = 0; part < 2; part++) begin : half
    logic [17:0] a_in, a_out, b_out;

    assign a_in                   = write_word[18*part +: 18];
    assign a_word[18*part +: 18]  = a_out;
    assign b_word[18*part +: 18]  = b_out;

    DP16KD #(
      .DATA_WIDTH_A (18),
      .DATA_WIDTH_B (18),
      .REGMODE_A    ("NOREG"),
      .REGMODE_B    ("NOREG"),
      .RESETMODE    ("SYNC"),
      .CSDECODE_A   ("0b000"),
      .CSDECODE_B   ("0b000"),
      .WRITEMODE_A  ("READBEFOREWRITE"),
      .WRITEMODE_B  ("NORMAL")
    ) ram (
      .DIA17(a_in[17]), .DIA16(a_in[16]), .DIA15(a_in[15]), .DIA14(a_in[14]), .DIA13(a_in[13]),
      .DIA12(a_in[12]), .DIA11(a_in[11]), .DIA10(a_in[10]), .DIA9(a_in[9]), .DIA8(a_in[8]),
      .DIA7(a_in[7]), .DIA6(a_in[6]), .DIA5(a_in[5]), .DIA4(a_in[4]), .DIA3(a_in[3]),
      .DIA2(a_in[2]), .DIA1(a_in[1]), .DIA0(a_in[0]),
      .ADA13(a_address[13]), .ADA12(a_address[12]), .ADA11(a_address[11]), .ADA10(a_address[10]),
      .ADA9(a_address[9]), .ADA8(a_address[8]), .ADA7(a_address[7]), .ADA6(a_address[6]),
      .ADA5(a_address[5]), .ADA4(a_address[4]), .ADA3(a_address[3]), .ADA2(a_address[2]),
      .ADA1(a_address[1]), .ADA0(a_address[0]),
      .CEA(1'b1), .OCEA(1'b1), .CLKA(a_clk), .WEA(a_write), .RSTA(1'b0),
      .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
      .DOA17(a_out[17]), .DOA16(a_out[16]), .DOA15(a_out[15]), .DOA14(a_out[14]), .DOA13(a_out[13]),
      .DOA12(a_out[12]), .DOA11(a_out[11]), .DOA10(a_out[10]), .DOA9(a_out[9]), .DOA8(a_out[8]),
      .DOA7(a_out[7]), .DOA6(a_out[6]), .DOA5(a_out[5]), .DOA4(a_out[4]), .DOA3(a_out[3]),
      .DOA2(a_out[2]), .DOA1(a_out[1]), .DOA0(a_out[0]),

      .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0), .DIB11(1'b0),
      .DIB10(1'b0), .DIB9(1'b0), .DIB8(1'b0), .DIB7(1'b0), .DIB6(1'b0), .DIB5(1'b0), .DIB4(1'b0),
      .DIB3(1'b0), .DIB2(1'b0), .DIB1(1'b0), .DIB0(1'b0),
      .ADB13(b_address[13]), .ADB12(b_address[12]), .ADB11(b_address[11]), .ADB10(b_address[10]),
      .ADB9(b_address[9]), .ADB8(b_address[8]), .ADB7(b_address[7]), .ADB6(b_address[6]),
      .ADB5(b_address[5]), .ADB4(b_address[4]), .ADB3(b_address[3]), .ADB2(b_address[2]),
      .ADB1(b_address[1]), .ADB0(b_address[0]),
      .CEB(1'b1), .OCEB(1'b1), .CLKB(b_clk), .WEB(1'b0), .RSTB(1'b0),
      .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
      .DOB17(b_out[17]), .DOB16(b_out[16]), .DOB15(b_out[15]), .DOB14(b_out[14]), .DOB13(b_out[13]),
      .DOB12(b_out[12]), .DOB11(b_out[11]), .DOB10(b_out[10]), .DOB9(b_out[9]), .DOB8(b_out[8]),
      .DOB7(b_out[7]), .DOB6(b_out[6]), .DOB5(b_out[5]), .DOB4(b_out[4]), .DOB3(b_out[3]),
      .DOB2(b_out[2]), .DOB1(b_out[1]), .DOB0(b_out[0])
    );
  end

endmodule
