// ============================================================================
// eth_tx.sv
// Frame builder for replies and record packets
// ============================================================================

module eth_tx
  import eth_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // addresses
  input  logic [47:0]  card_mac,
  input  logic [31:0]  card_ip,
  input  logic [47:0]  dest_mac,
  input  logic [31:0]  dest_ip,
  input  logic [15:0]  dest_port,

  // ARP and register replies
  input  logic         reply_valid,
  input  logic         reply_arp,
  input  logic [47:0]  peer_mac,
  input  logic [31:0]  peer_ip,
  input  logic [15:0]  peer_port,
  input  logic [39:0]  reply_header,
  input  logic [6:0]   reply_words,
  output logic         reply_active,
  output logic         reply_sent,
  output logic [5:0]   buffer_address,
  input  logic [31:0]  buffer_data,

  // record packets
  input  logic         hold_records,
  input  logic         link_up,
  input  logic         packet_valid,
  input  logic [6:0]   packet_count,
  output logic         record_active,
  output logic         packet_sent,
  output logic         packet_discarded,
  output logic [5:0]   record_address,
  input  logic [127:0] record_data,
  output logic [31:0]  packet_seq,

  output logic         frame_sent,
  output logic         tx_en,
  output logic [7:0]   tx_byte
);

  typedef enum logic [2:0] {IDLE, PREAMBLE, DATA, FCS, GAP} phase_t;

  localparam logic [1:0] KIND_ARP    = 2'd0;
  localparam logic [1:0] KIND_REPLY  = 2'd1;
  localparam logic [1:0] KIND_RECORD = 2'd2;

  // ==========================================================================
  // Header template
  // ==========================================================================
  // Each header byte is either a constant or one byte of a field, so the
  // output multiplexer sees every field byte once. Entry bit 8 marks a field
  // and bits 7:0 hold the constant or the field byte number below.
  localparam int FRAME_MAC   = 0;
  localparam int CARD_MAC    = 6;
  localparam int CARD_IP     = 12;
  localparam int FRAME_IP    = 16;
  localparam int IP_LENGTH   = 20;
  localparam int CHECKSUM    = 22;
  localparam int TARGET_PORT = 24;
  localparam int UDP_LENGTH  = 26;
  localparam int REPLY_SEQ   = 28;
  localparam int REPLY_OP    = 30;
  localparam int STATUS      = 31;
  localparam int DONE        = 32;
  localparam int COUNT       = 33;
  localparam int PACKET_SEQ  = 34;

  function automatic logic [8:0] template(input int kind_number, input int position);
    logic [8:0] field;
    logic [8:0] constant;
    field    = 9'h100;
    constant = 9'h000;
    if (position < 6)       return field | 9'(FRAME_MAC + position);
    if (position < 12)      return field | 9'(CARD_MAC + position - 6);
    if (position == 12)     return constant | 9'h08;
    if (position == 13)     return constant | (kind_number == 0 ? 9'h06 : 9'h00);
    if (kind_number == 0)
      case (position)
        15:      return 9'h01;
        16:      return 9'h08;
        18:      return 9'h06;
        19:      return 9'h04;
        21:      return 9'h02;
        22, 23, 24, 25, 26, 27:
                 return field | 9'(CARD_MAC + position - 22);
        28, 29, 30, 31:
                 return field | 9'(CARD_IP + position - 28);
        32, 33, 34, 35, 36, 37:
                 return field | 9'(FRAME_MAC + position - 32);
        38, 39, 40, 41:
                 return field | 9'(FRAME_IP + position - 38);
        default: return 9'h00;
      endcase
    case (position)
      14:      return 9'h45;
      16, 17:  return field | 9'(IP_LENGTH + position - 16);
      20, 22:  return 9'h40;
      23:      return 9'h11;
      24, 25:  return field | 9'(CHECKSUM + position - 24);
      26, 27, 28, 29:
               return field | 9'(CARD_IP + position - 26);
      30, 31, 32, 33:
               return field | 9'(FRAME_IP + position - 30);
      34:      return 9'hDE;
      35:      return kind_number == 1 ? 9'hD0 : 9'hD1;
      36, 37:  return field | 9'(TARGET_PORT + position - 36);
      38, 39:  return field | 9'(UDP_LENGTH + position - 38);
      42:      return 9'hDE;
      43:      return kind_number == 1 ? 9'hDA : 9'hDB;
      default: ;
    endcase
    if (kind_number == 1)
      case (position)
        44, 45:  return field | 9'(REPLY_SEQ + position - 44);
        46:      return field | 9'(REPLY_OP);
        47:      return field | 9'(STATUS);
        48:      return field | 9'(DONE);
        default: return 9'h00;
      endcase
    case (position)
      44:      return 9'h01;
      45:      return field | 9'(COUNT);
      46, 47, 48, 49:
               return field | 9'(PACKET_SEQ + position - 46);
      default: return 9'h00;
    endcase
  endfunction

  phase_t      phase;
  logic        arp, record;
  logic [1:0]  kind;
  logic [10:0] remaining;
  logic [10:0] index;
  logic [9:0]  offset;
  logic [10:0] content_length;
  logic [15:0] udp_length;
  logic [15:0] ip_length;
  logic [19:0] sum;
  logic [15:0] term;
  logic [15:0] checksum;

  // ==========================================================================
  // Frame sequencer
  // ==========================================================================
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      phase            <= IDLE;
      arp              <= 1'b0;
      record           <= 1'b0;
      kind             <= KIND_ARP;
      remaining        <= '0;
      reply_active     <= 1'b0;
      record_active    <= 1'b0;
      reply_sent       <= 1'b0;
      packet_sent      <= 1'b0;
      packet_discarded <= 1'b0;
      frame_sent       <= 1'b0;
      packet_seq       <= '0;
    end else begin
      reply_sent       <= 1'b0;
      packet_sent      <= 1'b0;
      packet_discarded <= 1'b0;
      frame_sent       <= 1'b0;
      remaining        <= remaining - 1'b1;

      case (phase)
        IDLE: begin
          remaining <= 11'd7;
          if (reply_valid) begin
            phase        <= PREAMBLE;
            arp          <= reply_arp;
            record       <= 1'b0;
            kind         <= reply_arp ? KIND_ARP : KIND_REPLY;
            reply_active <= 1'b1;
          end else if (packet_valid && !hold_records && link_up) begin
            phase         <= PREAMBLE;
            arp           <= 1'b0;
            record        <= 1'b1;
            kind          <= KIND_RECORD;
            record_active <= 1'b1;
          end else if (packet_valid && !hold_records) begin
            // No link, so the packet is dropped whole. The short gap lets
            // the packer release the buffer before the next choice.
            phase            <= GAP;
            remaining        <= 11'd2;
            packet_discarded <= 1'b1;
          end
        end

        PREAMBLE:
          if (remaining == 0) begin
            phase     <= DATA;
            remaining <= (content_length < 11'd60 ? 11'd60 : content_length) - 1'b1;
          end

        DATA:
          if (remaining == 0) begin
            phase     <= FCS;
            remaining <= 11'd3;
          end

        // The sources are released here, so that they have settled before
        // the next frame is chosen.
        FCS:
          if (remaining == 0) begin
            phase         <= GAP;
            remaining     <= 11'd10;
            reply_active  <= 1'b0;
            record_active <= 1'b0;
            reply_sent    <= reply_active;
            packet_sent   <= record_active;
            frame_sent    <= 1'b1;
            if (record_active) packet_seq <= packet_seq + 1'b1;
          end

        default:
          if (remaining == 0) phase <= IDLE;
      endcase
    end

  // ==========================================================================
  // Lengths and IPv4 header checksum
  // ==========================================================================
  logic [31:0] peer_or_dest_ip;

  assign peer_or_dest_ip = record ? dest_ip : peer_ip;

  always_ff @(posedge clk) begin
    if (phase == IDLE) begin
      content_length <= reply_valid ? (reply_arp ? 11'd42 : 11'd50 + {2'b00, reply_words, 2'b00})
                                    : 11'd50 + {packet_count, 4'b0000};
      udp_length     <= reply_valid ? 16'd16 + {7'b0, reply_words, 2'b00}
                                    : 16'd16 + {5'b0, packet_count, 4'b0000};
      ip_length      <= reply_valid ? 16'd36 + {7'b0, reply_words, 2'b00}
                                    : 16'd36 + {5'b0, packet_count, 4'b0000};
    end

    // One term per preamble cycle, chosen a cycle before it is added. The
    // constant holds 0x4500, the DF flag and the TTL and protocol word.
    if (phase == PREAMBLE) begin
      case (remaining[2:0])
        3'd7:    term <= ip_length;
        3'd6:    term <= card_ip[31:16];
        3'd5:    term <= card_ip[15:0];
        3'd4:    term <= peer_or_dest_ip[31:16];
        default: term <= peer_or_dest_ip[15:0];
      endcase
      case (remaining[2:0])
        3'd7:    sum      <= 20'h0C511;
        3'd1:    sum      <= {4'h0, sum[15:0]} + sum[19:16];
        3'd0:    checksum <= ~(sum[15:0] + {15'b0, sum[16]});
        default: sum      <= sum + term;
      endcase
    end
  end

  // ==========================================================================
  // Byte index and buffer addresses
  // ==========================================================================
  always_ff @(posedge clk)
    if (phase != DATA) begin
      index  <= '0;
      offset <= -10'sd50;
    end else begin
      index  <= index + 1'b1;
      offset <= offset + 1'b1;
    end

  // The record RAMs are read a cycle early, at the offset that the next
  // cycle will hold, to leave a cycle for the byte select beside each RAM.
  // Outside DATA the offset is held at its start value, so the lead is exact.
  logic [9:0] next_offset;

  assign next_offset    = phase == DATA ? offset + 1'b1 : -10'sd50;
  assign buffer_address = offset[7:2];
  assign record_address = next_offset[9:4];

  // The ROM is filled from a constant, which slang evaluates. read_slang
  // takes every item of a case statement inside an initial block as matched,
  // so the last item wins, and a direct call of template here gave a wrong ROM.
  function automatic logic [256*9-1:0] template_table();
    for (int i = 0; i < 256; i++) template_table[9 * i +: 9] = template(i / 64, i % 64);
  endfunction

  localparam logic [256*9-1:0] TEMPLATES = template_table();

  (* rom_style = "block" *) logic [8:0] template_memory [256];

  initial
    for (int i = 0; i < 256; i++) template_memory[i] = TEMPLATES[9 * i +: 9];

  // ==========================================================================
  // Field bytes
  // ==========================================================================
  logic [47:0] frame_mac;
  logic [15:0] target_port;
  logic [7:0]  field_bytes [64];

  assign frame_mac   = record ? dest_mac : peer_mac;
  assign target_port = record ? dest_port : peer_port;

  always_comb begin
    for (int i = 0; i < 64; i++) field_bytes[i] = 8'h00;
    for (int i = 0; i < 6; i++) begin
      field_bytes[FRAME_MAC + i] = frame_mac[47 - 8 * i -: 8];
      field_bytes[CARD_MAC + i]  = card_mac[47 - 8 * i -: 8];
    end
    for (int i = 0; i < 4; i++) begin
      field_bytes[CARD_IP + i]    = card_ip[31 - 8 * i -: 8];
      field_bytes[FRAME_IP + i]   = peer_or_dest_ip[31 - 8 * i -: 8];
      field_bytes[PACKET_SEQ + i] = packet_seq[31 - 8 * i -: 8];
    end
    field_bytes[IP_LENGTH]       = ip_length[15:8];
    field_bytes[IP_LENGTH + 1]   = ip_length[7:0];
    field_bytes[CHECKSUM]        = checksum[15:8];
    field_bytes[CHECKSUM + 1]    = checksum[7:0];
    field_bytes[TARGET_PORT]     = target_port[15:8];
    field_bytes[TARGET_PORT + 1] = target_port[7:0];
    field_bytes[UDP_LENGTH]      = udp_length[15:8];
    field_bytes[UDP_LENGTH + 1]  = udp_length[7:0];
    field_bytes[REPLY_SEQ]       = reply_header[39:32];
    field_bytes[REPLY_SEQ + 1]   = reply_header[31:24];
    field_bytes[REPLY_OP]        = reply_header[23:16];
    field_bytes[STATUS]          = reply_header[15:8];
    field_bytes[DONE]            = reply_header[7:0];
    field_bytes[COUNT]           = {1'b0, packet_count};
  end

  // ==========================================================================
  // Byte pipeline
  // ==========================================================================
  // The template and the buffers are block RAMs, so their outputs are
  // registered once more, and the field byte is chosen a stage before the
  // frame byte. Each record RAM picks its own byte a stage before the data
  // byte, because one 16-to-1 select over the four RAMs spanned the device.
  phase_t       phase_1, phase_2, phase_3, phase_4;
  logic         sfd_1, sfd_2, sfd_3;
  logic         header_1, header_2, header_3, pad_1, pad_2, pad_3;
  logic         field_3;
  logic [3:0]   lane_1, lane_2;
  logic [8:0]   entry_read, entry_1, entry_2;
  logic [31:0]  word_2;
  logic [127:0] record_1;
  logic [3:0][7:0] record_bytes_2;
  logic [7:0]   constant_3, data_byte_3;
  logic [7:0]   frame_byte;
  logic [31:0]  crc;

  // The phases are reset, so the pins are known from the first cycle after
  // reset.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      phase_1 <= IDLE;
      phase_2 <= IDLE;
      phase_3 <= IDLE;
      phase_4 <= IDLE;
    end else begin
      phase_1 <= phase;
      phase_2 <= phase_1;
      phase_3 <= phase_2;
      phase_4 <= phase_3;
    end

  // The template is read a cycle early, at the index that the next cycle
  // will hold, so that its 4.1 ns block RAM output lands in entry_1 and not
  // in the wide field select. Outside DATA the entry is not used, and
  // index is zero on the first DATA cycle.
  logic [5:0] template_index;

  assign template_index = phase == DATA ? index[5:0] + 1'b1 : 6'd0;

  always_ff @(posedge clk) entry_read <= template_memory[{kind, template_index}];

  // stage 1, template and buffer reads
  always_ff @(posedge clk) begin
    sfd_1    <= phase == PREAMBLE && remaining == 0;
    header_1 <= arp || index < 11'd50;
    pad_1    <= index >= content_length;
    lane_1   <= offset[3:0];
    entry_1  <= entry_read;
    record_1 <= record_data;
  end

  // stage 2, read data registered, one byte per record RAM
  always_ff @(posedge clk) begin
    sfd_2    <= sfd_1;
    header_2 <= header_1;
    pad_2    <= pad_1;
    lane_2   <= lane_1;
    entry_2  <= entry_1;
    word_2   <= buffer_data;
    for (int word = 0; word < 4; word++)
      record_bytes_2[word] <= record_1[32 * (3 - word) + 8 * (3 - lane_1[1:0]) +: 8];
  end

  // stage 3, field bytes by the low code bits, and data bytes
  logic [7:0] group_bytes_3 [8];
  logic [2:0] group_3;

  always_ff @(posedge clk) begin
    sfd_3      <= sfd_2;
    header_3   <= header_2;
    pad_3      <= pad_2;
    field_3    <= entry_2[8];
    constant_3 <= entry_2[7:0];
    group_3    <= entry_2[5:3];
    for (int group = 0; group < 8; group++) group_bytes_3[group] <= field_bytes[{3'(group), entry_2[2:0]}];
    data_byte_3 <= record ? record_bytes_2[lane_2[3:2]] : word_2[8 * (3 - lane_2[1:0]) +: 8];
  end

  // stage 4, frame byte
  always_ff @(posedge clk) begin
    if (phase_3 == PREAMBLE) frame_byte <= sfd_3 ? 8'hD5 : 8'h55;
    else if (pad_3)          frame_byte <= 8'h00;
    else if (!header_3)      frame_byte <= data_byte_3;
    else if (field_3)        frame_byte <= group_bytes_3[group_3];
    else                     frame_byte <= constant_3;
  end

  // stage 5, frame check sequence and output register
  always_ff @(posedge clk)
    case (phase_4)
      PREAMBLE: crc <= CRC_INIT;
      DATA:     crc <= crc32_byte(crc, frame_byte);
      FCS:      crc <= {8'h00, crc[31:8]};
      default:  ;
    endcase

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      tx_en   <= 1'b0;
      tx_byte <= 8'h00;
    end else begin
      tx_en   <= phase_4 == PREAMBLE || phase_4 == DATA || phase_4 == FCS;
      tx_byte <= phase_4 == FCS ? ~crc[7:0]
               : phase_4 == PREAMBLE || phase_4 == DATA ? frame_byte : 8'h00;
    end

endmodule
