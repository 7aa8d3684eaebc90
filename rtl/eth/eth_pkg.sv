// ============================================================================
// eth_pkg.sv
// Ethernet unit constants and CRC-32
// ============================================================================

package eth_pkg;

  // ---------------------------------------------------------------------------
  // Addresses and ports
  // ---------------------------------------------------------------------------
  localparam logic [47:0] CARD_MAC_RESET  = 48'h02DE_D000_0001;
  localparam logic [31:0] CARD_IP_RESET   = 32'hC0A8_0A0A;
  localparam logic [47:0] DEST_MAC_RESET  = 48'hFFFF_FFFF_FFFF;
  localparam logic [31:0] DEST_IP_RESET   = 32'hC0A8_0A01;
  localparam logic [15:0] REGISTER_PORT   = 16'hDED0;
  localparam logic [15:0] RECORD_PORT     = 16'hDED1;

  localparam logic [15:0] REQUEST_MAGIC   = 16'hDEDA;
  localparam logic [31:0] DESIGN_ID       = 32'h0DED_0001;

  // ---------------------------------------------------------------------------
  // Register protocol
  // ---------------------------------------------------------------------------
  localparam logic [7:0] OP_READ  = 8'h01;
  localparam logic [7:0] OP_WRITE = 8'h02;

  localparam logic [7:0] STATUS_OK        = 8'd0;
  localparam logic [7:0] STATUS_FORMAT    = 8'd1;
  localparam logic [7:0] STATUS_ADDRESS   = 8'd2;
  localparam logic [7:0] STATUS_READ_ONLY = 8'd3;
  localparam logic [7:0] STATUS_BUSY      = 8'd4;
  localparam logic [7:0] STATUS_REFUSED   = 8'd5;

  // ---------------------------------------------------------------------------
  // Receive stream from the RXC domain
  // ---------------------------------------------------------------------------
  localparam logic [1:0] RX_BYTE    = 2'd0;
  localparam logic [1:0] RX_GOOD    = 2'd1;
  localparam logic [1:0] RX_BAD     = 2'd2;
  localparam logic [1:0] RX_DROPPED = 2'd3;

  // ---------------------------------------------------------------------------
  // CRC-32 of the frame check sequence (reflected, polynomial 0x04C11DB7)
  // ---------------------------------------------------------------------------
  localparam logic [31:0] CRC_INIT    = 32'hFFFF_FFFF;
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB_20E3;

  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] value;
    value = crc;
    for (int i = 0; i < 8; i++)
      value = (value[0] ^ data[i]) ? (value >> 1) ^ 32'hEDB8_8320 : value >> 1;
    return value;
  endfunction

endpackage
