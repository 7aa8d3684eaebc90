// ============================================================================
// frame_parser.sv
// ARP and UDP request filter
// ============================================================================

module frame_parser
  import eth_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        stream_valid,
  output logic        stream_ready,
  input  logic [1:0]  stream_kind,
  input  logic [7:0]  stream_data,

  input  logic [47:0] card_mac,
  input  logic [31:0] card_ip,

  // request data words
  output logic        write_enable,
  output logic [5:0]  write_address,
  output logic [31:0] write_data,

  // accepted request, held until its reply is sent
  output logic        job_valid,
  output logic        job_arp,
  input  logic        job_done,
  output logic [47:0] peer_mac,
  output logic [31:0] peer_ip,
  output logic [15:0] peer_port,
  output logic [15:0] request_seq,
  output logic [7:0]  request_op,
  output logic [7:0]  request_count,
  output logic [15:0] request_address,
  output logic [10:0] payload_length,

  output logic        frame_accepted,
  output logic        frame_error
);

  // ==========================================================================
  // Input registers
  // ==========================================================================
  // The FIFO output comes straight from a block RAM with 4.26 ns clock to
  // output, so each entry lands in a register that drives nothing but the
  // next stage and the ready term, and can be placed beside the RAM. An end
  // marker is judged a cycle after it reaches the decode stage, and the next
  // frame waits for it.
  logic       landed_valid, landed_marker;
  logic [1:0] landed_kind;
  logic [7:0] landed_data;
  logic       valid, marker, data_byte;
  logic       ending;
  logic [1:0] end_kind;
  logic [1:0] kind;
  logic [7:0] data;

  assign landed_marker = landed_valid && landed_kind != RX_BYTE;
  assign stream_ready  = !job_valid && !landed_marker && !marker && !ending;
  assign data_byte     = valid && kind == RX_BYTE;
  assign marker        = valid && kind != RX_BYTE;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      landed_valid <= 1'b0;
      valid        <= 1'b0;
    end else begin
      landed_valid <= stream_valid && stream_ready;
      valid        <= landed_valid;
    end

  always_ff @(posedge clk) begin
    landed_kind <= stream_kind;
    landed_data <= stream_data;
    kind        <= landed_kind;
    data        <= landed_data;
  end

  // constants of the fixed bytes, compared a stage early
  logic is_00, is_01, is_04, is_06, is_08, is_11, is_45, low_zero;
  logic type_high;

  always_ff @(posedge clk) begin
    is_00    <= landed_data == 8'h00;
    is_01    <= landed_data == 8'h01;
    is_04    <= landed_data == 8'h04;
    is_06    <= landed_data == 8'h06;
    is_08    <= landed_data == 8'h08;
    is_11    <= landed_data == 8'h11;
    is_45    <= landed_data == 8'h45;
    low_zero <= landed_data[5:0] == 6'd0;
  end

  // ==========================================================================
  // Byte position
  // ==========================================================================
  // slot is a one-hot copy of positions 0 to 49, which hold every field
  // byte, so a field byte is picked by one flag instead of an 11-bit
  // compare. It is empty from position 50 on.
  logic [10:0] position;
  logic [49:0] slot;

  // ==========================================================================
  // Header fields
  // ==========================================================================
  logic [47:0] target_mac;
  logic [31:0] target_ip;
  logic [15:0] ip_length;
  logic [15:0] udp_length;
  logic [15:0] target_port;
  logic [15:0] magic;
  logic [7:0]  high_byte;
  logic [19:0] sum;
  logic        fields_good;
  logic        arp, ipv4;
  logic [10:0] payload_left;
  logic        in_payload;
  logic        data_phase;

  // frame type, known from byte 14 on
  always_ff @(posedge clk) begin
    if (data_byte && slot[12]) type_high <= is_08;
    if (data_byte && slot[13]) begin
      arp  <= type_high && is_06;
      ipv4 <= type_high && is_00;
    end
  end

  // Fixed bytes, checked as they arrive. ARP wants hardware type 1, IPv4,
  // lengths 6 and 4 and a request. IPv4 wants version 4 without options,
  // no fragment and UDP.
  logic byte_good, byte_bad;

  always_comb begin
    byte_good = 1'b1;
    if (slot[13])
      byte_good = type_high && (is_06 || is_00);
    else if (arp) begin
      if (slot[14] || slot[17] || slot[20]) byte_good = is_00;
      if (slot[15] || slot[21])             byte_good = is_01;
      if (slot[16])                         byte_good = is_08;
      if (slot[18])                         byte_good = is_06;
      if (slot[19])                         byte_good = is_04;
    end else if (ipv4) begin
      if (slot[14]) byte_good = is_45;
      if (slot[20]) byte_good = low_zero;
      if (slot[21]) byte_good = is_00;
      if (slot[23]) byte_good = is_11;
    end
  end

  // Ethernet header
  always_ff @(posedge clk)
    if (data_byte) begin
      if (|slot[5:0])  target_mac <= {target_mac[39:0], data};
      if (|slot[11:6]) peer_mac   <= {peer_mac[39:0], data};

      // ARP sender and target, IPv4 addresses, ports and lengths
      if (arp) begin
        if (|slot[27:22]) peer_mac  <= {peer_mac[39:0], data};
        if (|slot[31:28]) peer_ip   <= {peer_ip[23:0], data};
        if (|slot[41:38]) target_ip <= {target_ip[23:0], data};
      end else begin
        if (|slot[17:16]) ip_length   <= {ip_length[7:0], data};
        if (|slot[29:26]) peer_ip     <= {peer_ip[23:0], data};
        if (|slot[33:30]) target_ip   <= {target_ip[23:0], data};
        if (|slot[35:34]) peer_port   <= {peer_port[7:0], data};
        if (|slot[37:36]) target_port <= {target_port[7:0], data};
        if (|slot[39:38]) udp_length  <= {udp_length[7:0], data};
      end
    end

  // IPv4 header checksum, one word per odd byte
  logic sum_word;

  assign sum_word = slot[17] || slot[19] || slot[21] || slot[23] || slot[25]
                 || slot[27] || slot[29] || slot[31] || slot[33];

  always_ff @(posedge clk)
    if (data_byte) begin
      high_byte <= data;
      if (slot[15])      sum <= {4'h0, high_byte, data};
      else if (sum_word) sum <= sum + 20'({high_byte, data});
    end

  // request header, zero where the payload is short, cleared a cycle after
  // the first byte of a frame
  logic clear_header;

  always_ff @(posedge clk) clear_header <= data_byte && slot[0];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      magic           <= '0;
      request_seq     <= '0;
      request_op      <= '0;
      request_count   <= '0;
      request_address <= '0;
    end else if (clear_header) begin
      magic           <= '0;
      request_seq     <= '0;
      request_op      <= '0;
      request_count   <= '0;
      request_address <= '0;
    end else if (data_byte && in_payload) begin
      if (|slot[43:42]) magic           <= {magic[7:0], data};
      if (|slot[45:44]) request_seq     <= {request_seq[7:0], data};
      if (slot[46])     request_op      <= data;
      if (slot[47])     request_count   <= data;
      if (|slot[49:48]) request_address <= {request_address[7:0], data};
    end

  // ==========================================================================
  // Payload extent and request data words
  // ==========================================================================
  logic [8:0]  data_count;
  logic [23:0] word_bytes;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      payload_left <= '0;
      in_payload   <= 1'b0;
      data_phase   <= 1'b0;
      data_count   <= '0;
      write_enable <= 1'b0;
    end else begin
      write_enable <= 1'b0;
      if (marker) begin
        in_payload <= 1'b0;
        data_phase <= 1'b0;
        data_count <= '0;
      end else if (data_byte) begin
        if (slot[41]) begin
          payload_left <= udp_length[10:0] - 11'd8;
          in_payload   <= udp_length[15:11] == 5'd0 && udp_length[10:0] > 11'd8;
        end else if (in_payload) begin
          payload_left <= payload_left - 1'b1;
          if (payload_left == 11'd1) in_payload <= 1'b0;
        end
        if (slot[49]) data_phase <= 1'b1;
        if (data_phase && in_payload && !data_count[8]) begin
          data_count <= data_count + 1'b1;
          if (data_count[1:0] == 2'd3) write_enable <= 1'b1;
        end
      end
    end

  always_ff @(posedge clk)
    if (data_byte) begin
      word_bytes    <= {word_bytes[15:0], data};
      write_address <= data_count[7:2];
      write_data    <= {word_bytes, data};
    end

  // ==========================================================================
  // Frame end and acceptance
  // ==========================================================================
  // The address and length compares are registered while the FCS bytes
  // arrive, so the end marker only combines flags.
  logic [16:0] folded;
  logic        to_card, to_broadcast, to_card_ip, checksum_good, lengths_good, long_enough;
  logic [15:0] needed_length;
  logic        arp_good, udp_good;

  always_ff @(posedge clk) begin
    folded        <= {1'b0, sum[15:0]} + {13'b0, sum[19:16]};
    to_card       <= target_mac == card_mac;
    to_broadcast  <= target_mac == 48'hFFFF_FFFF_FFFF;
    to_card_ip    <= target_ip == card_ip;
    checksum_good <= folded[15:0] + {15'b0, folded[16]} == 16'hFFFF;
    lengths_good  <= udp_length >= 16'd8 && {1'b0, udp_length} + 17'd20 <= {1'b0, ip_length};
    needed_length <= ip_length + 16'd18;
    long_enough   <= {5'b0, data_byte ? position + 1'b1 : position} >= needed_length;
  end

  logic port_good, magic_good;

  always_ff @(posedge clk) begin
    port_good  <= target_port == REGISTER_PORT;
    magic_good <= magic == REQUEST_MAGIC;
    arp_good   <= fields_good && arp && (to_card || to_broadcast) && to_card_ip;
    udp_good   <= fields_good && ipv4 && to_card && to_card_ip && checksum_good
               && port_good && lengths_good && long_enough;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      position       <= '0;
      slot           <= 50'd1;
      fields_good    <= 1'b1;
      ending         <= 1'b0;
      end_kind       <= RX_BAD;
      byte_bad       <= 1'b0;
      job_valid      <= 1'b0;
      job_arp        <= 1'b0;
      payload_length <= '0;
      frame_accepted <= 1'b0;
      frame_error    <= 1'b0;
    end else begin
      frame_accepted <= 1'b0;
      frame_error    <= 1'b0;
      if (job_done) job_valid <= 1'b0;

      // a failed fixed byte is noted one cycle later
      byte_bad <= data_byte && !byte_good;
      if (byte_bad) fields_good <= 1'b0;
      if (data_byte && position != '1) position <= position + 1'b1;
      if (data_byte) slot <= slot << 1;

      ending <= marker;
      if (marker) end_kind <= kind;

      if (ending) begin
        position    <= '0;
        slot        <= 50'd1;
        fields_good <= 1'b1;
        if (end_kind == RX_GOOD) begin
          frame_accepted <= arp_good || udp_good;
          job_valid      <= arp_good || (udp_good && magic_good);
          job_arp        <= arp_good;
          payload_length <= udp_length[10:0] - 11'd8;
        end
        frame_error <= end_kind == RX_BAD;
      end
    end

endmodule
