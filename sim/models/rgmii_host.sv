// ============================================================================
// rgmii_host.sv
// PHY-side host of the RGMII port, behavioural
// ============================================================================

`timescale 1ps / 1ps

module rgmii_host #(
  parameter logic [47:0] HOST_MAC  = 48'h02_00_5E_00_00_20,
  parameter logic [31:0] HOST_IP   = 32'hC0A8_0A01,
  parameter logic [15:0] HOST_PORT = 16'hC350,
  parameter logic [47:0] CARD_MAC  = 48'h02DE_D000_0001,
  parameter logic [31:0] CARD_IP   = 32'hC0A8_0A0A,
  parameter              NAME      = "rgmii_host"
) (
  // card transmit, TXC forwarded 90 degrees after the data
  input  logic       txc,
  input  logic       tx_ctl,
  input  logic [3:0] txd,

  // card receive, data centred on RXC as a PHY with receive delay drives it
  output logic       rxc,
  output logic       rx_ctl,
  output logic [3:0] rxd
);

  // --------------------------------------------------------------------------
  // Settings, changed by the testbench at any time
  // --------------------------------------------------------------------------
  real     ppm            = 0.0;        // RXC offset, positive is faster
  logic [3:0] inband      = 4'b1101;    // link up, 1000 Mb/s, full duplex
  longint  timeout_ps     = 60_000_000; // register reply time-out, 60 us
  int      attempts       = 8;
  bit      verbose        = 1'b0;

  localparam logic [15:0] REGISTER_PORT = 16'hDED0;
  localparam logic [15:0] RECORD_PORT   = 16'hDED1;
  localparam logic [15:0] REQUEST_MAGIC = 16'hDEDA;
  localparam logic [15:0] RECORD_MAGIC  = 16'hDEDB;
  localparam logic [31:0] FCS_RESIDUE   = 32'hDEBB_20E3;

  typedef byte unsigned bytes_t [$];

  // ==========================================================================
  // Results
  // ==========================================================================
  int      errors          = 0;
  int      frames_received = 0;
  int      frames_sent     = 0;
  int      packets         = 0;
  int      replies         = 0;
  int      stale_replies   = 0;
  int      arp_replies     = 0;
  int      broadcast_packets = 0;
  int      requests        = 0;
  int      resends         = 0;
  int      timeouts        = 0;

  logic [127:0] records     [$];
  realtime      record_time [$];
  longint       expected_packet_seq = 0;

  typedef struct {
    logic [15:0] seq;
    logic [7:0]  op;
    logic [7:0]  status;
    logic [7:0]  done;
    logic [31:0] data [$];
  } reply_t;

  reply_t  reply_queue [$];
  event    reply_event;
  event    record_event;

  task automatic error(input string what);
    errors++;
    $display("FAIL %s at %0t ps: %s", NAME, $time, what);
  endtask

  // ==========================================================================
  // CRC-32 and checksums
  // ==========================================================================
  function automatic logic [31:0] crc_update(input logic [31:0] crc, input byte unsigned data);
    logic [31:0] value;
    value = crc;
    for (int i = 0; i < 8; i++)
      value = (value[0] ^ data[i]) ? (value >> 1) ^ 32'hEDB8_8320 : value >> 1;
    return value;
  endfunction

  function automatic logic [31:0] crc_of(input bytes_t data, input int first, input int count);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = first; i < first + count; i++) crc = crc_update(crc, data[i]);
    return crc;
  endfunction

  function automatic logic [15:0] ip_checksum(input bytes_t data, input int first);
    logic [31:0] sum;
    sum = 0;
    for (int i = 0; i < 20; i += 2) sum += {data[first + i], data[first + i + 1]};
    while (sum[31:16] != 0) sum = sum[15:0] + sum[31:16];
    return ~sum[15:0];
  endfunction

  function automatic logic [15:0] field16(input bytes_t data, input int at);
    return {data[at], data[at + 1]};
  endfunction

  function automatic logic [31:0] field32(input bytes_t data, input int at);
    return {data[at], data[at + 1], data[at + 2], data[at + 3]};
  endfunction

  function automatic logic [47:0] field48(input bytes_t data, input int at);
    return {data[at], data[at + 1], data[at + 2], data[at + 3], data[at + 4], data[at + 5]};
  endfunction

  // ==========================================================================
  // Receive from the card
  // ==========================================================================
  // The low nibble and TX_EN are taken on the rising TXC edge, the high
  // nibble and TX_EN xor TX_ER on the falling edge.
  logic [3:0] rise_nibble;
  logic       rise_control;
  bit         in_frame     = 1'b0;
  bit         frame_error  = 1'b0;
  bytes_t     wire_bytes;

  always @(posedge txc) begin
    rise_nibble  = txd;
    rise_control = tx_ctl;
  end

  always @(negedge txc) begin
    if (rise_control === 1'b1) begin
      wire_bytes.push_back({txd, rise_nibble});
      if (tx_ctl !== 1'b1) frame_error = 1'b1;
      in_frame = 1'b1;
    end else if (in_frame) begin
      in_frame = 1'b0;
      receive_frame(wire_bytes, frame_error);
      wire_bytes.delete();
      frame_error = 1'b0;
    end else if (rise_control !== 1'b0 || tx_ctl !== 1'b0) begin
      error($sformatf("TX_CTL unknown or raised alone between frames (%b %b)", rise_control, tx_ctl));
    end
  end

  task automatic receive_frame(input bytes_t raw, input bit had_error);
    bytes_t frame;
    int     start;

    frames_received++;
    if (had_error) error("frame with TX_ER");

    // preamble and SFD
    start = 0;
    while (start < raw.size() && raw[start] == 8'h55) start++;
    if (start != 7 || start >= raw.size() || raw[start] != 8'hD5) begin
      error($sformatf("preamble of %0d bytes 0x55 and no SFD after it", start));
      return;
    end
    for (int i = start + 1; i < raw.size(); i++) frame.push_back(raw[i]);

    // length and FCS
    if (frame.size() < 64 || frame.size() > 1518) begin
      error($sformatf("frame of %0d bytes", frame.size()));
      return;
    end
    if (crc_of(frame, 0, frame.size()) != FCS_RESIDUE) begin
      error($sformatf("bad FCS on a frame of %0d bytes", frame.size()));
      return;
    end

    if (field48(frame, 6) != CARD_MAC)
      error($sformatf("source MAC %012h", field48(frame, 6)));
    if (field48(frame, 0) != HOST_MAC && field48(frame, 0) != 48'hFFFF_FFFF_FFFF)
      error($sformatf("frame for MAC %012h", field48(frame, 0)));

    case (field16(frame, 12))
      16'h0806: receive_arp(frame);
      16'h0800: receive_ip(frame);
      default:  error($sformatf("EtherType %04h", field16(frame, 12)));
    endcase
  endtask

  task automatic receive_arp(input bytes_t frame);
    if (field16(frame, 14) != 16'h0001 || field16(frame, 16) != 16'h0800 ||
        frame[18] != 8'd6 || frame[19] != 8'd4 || field16(frame, 20) != 16'h0002)
      error("ARP reply header");
    if (field48(frame, 22) != CARD_MAC || field32(frame, 28) != CARD_IP)
      error("ARP reply sender addresses");
    if (field48(frame, 32) != HOST_MAC || field32(frame, 38) != HOST_IP)
      error("ARP reply target addresses");
    if (field48(frame, 0) != HOST_MAC)
      error("ARP reply not sent to the requester");
    arp_replies++;
  endtask

  task automatic receive_ip(input bytes_t frame);
    int          total;
    int          udp_length;
    int          payload;
    logic [15:0] source_port;

    total = field16(frame, 16);
    if (frame[14] != 8'h45) error($sformatf("IPv4 version and length byte %02h", frame[14]));
    if (total < 28 || 14 + total > frame.size() - 4) begin
      error($sformatf("IPv4 total length %0d in a frame of %0d bytes", total, frame.size()));
      return;
    end
    if (14 + total < 60 && frame.size() != 64)
      error("short frame not padded to 60 bytes");
    if (14 + total >= 60 && 14 + total + 4 != frame.size())
      error("frame longer than its datagram");
    if (field16(frame, 18) != 16'h0000 || field16(frame, 20) != 16'h4000 || frame[22] != 8'd64)
      error("IPv4 identification, flags or TTL");
    if (frame[23] != 8'd17) error($sformatf("IPv4 protocol %0d", frame[23]));
    if (ip_checksum(frame, 14) != 16'h0000) error("IPv4 header checksum");
    if (field32(frame, 26) != CARD_IP) error($sformatf("source IP %08h", field32(frame, 26)));
    if (field32(frame, 30) != HOST_IP) error($sformatf("destination IP %08h", field32(frame, 30)));

    udp_length  = field16(frame, 38);
    source_port = field16(frame, 34);
    if (udp_length != total - 20) error($sformatf("UDP length %0d in a datagram of %0d", udp_length, total));
    if (field16(frame, 40) != 16'h0000) error("UDP checksum not zero");
    payload = udp_length - 8;

    if (source_port == RECORD_PORT) begin
      if (field16(frame, 36) != RECORD_PORT)
        error($sformatf("record packet to port %04h", field16(frame, 36)));
      if (field48(frame, 0) == 48'hFFFF_FFFF_FFFF) broadcast_packets++;
      receive_records(frame, payload);
    end else if (source_port == REGISTER_PORT) begin
      if (field16(frame, 36) != HOST_PORT)
        error($sformatf("register reply to port %04h", field16(frame, 36)));
      receive_reply(frame, payload);
    end else begin
      error($sformatf("UDP source port %04h", source_port));
    end
  endtask

  // --------------------------------------------------------------------------
  // Record packets
  // --------------------------------------------------------------------------
  task automatic receive_records(input bytes_t frame, input int payload);
    int          count;
    logic [31:0] seq;

    count = frame[45];
    seq   = field32(frame, 46);
    if (field16(frame, 42) != RECORD_MAGIC || frame[44] != 8'h01)
      error("record packet magic or version");
    if (count < 1 || count > 64 || payload != 8 + 16 * count) begin
      error($sformatf("record packet count %0d in a payload of %0d bytes", count, payload));
      return;
    end

    // No gap and no duplicate. The card never resends a packet.
    if (seq != 32'(expected_packet_seq)) begin
      if (seq < 32'(expected_packet_seq))
        error($sformatf("record packet %0d repeated or out of order, %0d expected",
                        seq, expected_packet_seq));
      else
        error($sformatf("record packets %0d to %0d missing", expected_packet_seq, seq - 1));
    end
    expected_packet_seq = longint'(seq) + 1;
    packets++;

    for (int r = 0; r < count; r++) begin
      logic [127:0] record;
      for (int b = 0; b < 16; b++) record = {record[119:0], frame[50 + 16 * r + b]};
      records.push_back(record);
      record_time.push_back($realtime);
    end
    -> record_event;
  endtask

  // The packet count restarts at 0 after an eth-domain reset.
  task automatic expect_packet_restart();
    expected_packet_seq = 0;
  endtask

  // --------------------------------------------------------------------------
  // Register replies
  // --------------------------------------------------------------------------
  task automatic receive_reply(input bytes_t frame, input int payload);
    reply_t reply;

    if (payload < 8 || field16(frame, 42) != REQUEST_MAGIC || frame[49] != 8'h00) begin
      error("register reply header");
      return;
    end
    reply.seq    = field16(frame, 44);
    reply.op     = frame[46];
    reply.status = frame[47];
    reply.done   = frame[48];
    if (payload != 8 + 4 * ((reply.op & 8'h3F) == 8'h01 ? reply.done : 0))
      error($sformatf("register reply of %0d bytes for op %02h, %0d words done",
                      payload, reply.op, reply.done));
    for (int w = 0; 8 + 4 * w + 4 <= payload; w++) reply.data.push_back(field32(frame, 50 + 4 * w));
    replies++;
    reply_queue.push_back(reply);
    -> reply_event;
  endtask

  // ==========================================================================
  // Transmit to the card
  // ==========================================================================
  bytes_t  tx_queue [$];
  bit      tx_busy = 1'b0;

  initial begin
    rxc    = 1'b0;
    rx_ctl = 1'b0;
    rxd    = inband;
  end

  // Data change at the start of each half period and RXC changes a quarter
  // period later, so every nibble is centred on its clock edge.
  task automatic half_cycle(input logic control, input logic [3:0] nibble, input logic clock);
    real half;
    half   = 4000.0 / (1.0 + ppm * 1.0e-6);
    rx_ctl = control;
    rxd    = nibble;
    #(half / 2.0);
    rxc = clock;
    #(half / 2.0);
  endtask

  initial begin
    #1000;
    forever begin
      if (tx_queue.size() == 0) begin
        half_cycle(1'b0, inband, 1'b1);
        half_cycle(1'b0, inband, 1'b0);
      end else begin
        bytes_t line_bytes;
        line_bytes = tx_queue.pop_front();
        tx_busy = 1'b1;
        foreach (line_bytes[i]) begin
          half_cycle(1'b1, line_bytes[i][3:0], 1'b1);
          half_cycle(1'b1, line_bytes[i][7:4], 1'b0);
        end
        for (int gap = 0; gap < 12; gap++) begin
          half_cycle(1'b0, inband, 1'b1);
          half_cycle(1'b0, inband, 1'b0);
        end
        tx_busy = 1'b0;
        frames_sent++;
      end
    end
  end

  function automatic void put16(ref bytes_t data, input logic [15:0] value);
    data.push_back(value[15:8]);
    data.push_back(value[7:0]);
  endfunction

  function automatic void put32(ref bytes_t data, input logic [31:0] value);
    put16(data, value[31:16]);
    put16(data, value[15:0]);
  endfunction

  function automatic void put48(ref bytes_t data, input logic [47:0] value);
    put16(data, value[47:32]);
    put32(data, value[31:0]);
  endfunction

  // Preamble, SFD, padding to 60 bytes and FCS. A corrupt frame has one
  // FCS bit inverted.
  task automatic send_frame(input bytes_t frame, input bit corrupt = 1'b0);
    bytes_t      line_bytes;
    logic [31:0] fcs;
    while (frame.size() < 60) frame.push_back(8'h00);
    fcs = ~crc_of(frame, 0, frame.size());
    if (corrupt) fcs[5] = ~fcs[5];
    for (int i = 0; i < 7; i++) line_bytes.push_back(8'h55);
    line_bytes.push_back(8'hD5);
    foreach (frame[i]) line_bytes.push_back(frame[i]);
    for (int i = 0; i < 4; i++) line_bytes.push_back(fcs[8 * i +: 8]);
    tx_queue.push_back(line_bytes);
  endtask

  function automatic bytes_t udp_frame(input bytes_t payload);
    bytes_t      frame;
    int          checksum_at;
    logic [15:0] checksum;
    put48(frame, CARD_MAC);
    put48(frame, HOST_MAC);
    put16(frame, 16'h0800);
    frame.push_back(8'h45);
    frame.push_back(8'h00);
    put16(frame, 16'(28 + payload.size()));
    put16(frame, 16'h0000);
    put16(frame, 16'h4000);
    frame.push_back(8'd64);
    frame.push_back(8'd17);
    checksum_at = frame.size();
    put16(frame, 16'h0000);
    put32(frame, HOST_IP);
    put32(frame, CARD_IP);
    checksum = ip_checksum(frame, 14);
    frame[checksum_at]     = checksum[15:8];
    frame[checksum_at + 1] = checksum[7:0];
    put16(frame, HOST_PORT);
    put16(frame, REGISTER_PORT);
    put16(frame, 16'(8 + payload.size()));
    put16(frame, 16'h0000);
    foreach (payload[i]) frame.push_back(payload[i]);
    return frame;
  endfunction

  task automatic send_arp_request();
    bytes_t frame;
    put48(frame, 48'hFFFF_FFFF_FFFF);
    put48(frame, HOST_MAC);
    put16(frame, 16'h0806);
    put16(frame, 16'h0001);
    put16(frame, 16'h0800);
    frame.push_back(8'd6);
    frame.push_back(8'd4);
    put16(frame, 16'h0001);
    put48(frame, HOST_MAC);
    put32(frame, HOST_IP);
    put48(frame, 48'h0);
    put32(frame, CARD_IP);
    send_frame(frame);
  endtask

  // ==========================================================================
  // Register protocol
  // ==========================================================================
  logic [15:0] next_seq = 16'h0100;
  bytes_t      last_request;
  logic [15:0] last_seq;

  function automatic bytes_t request_payload(input logic [15:0] seq, input logic [7:0] op,
                                             input logic [15:0] address,
                                             input logic [31:0] words [$], input int count);
    bytes_t payload;
    put16(payload, REQUEST_MAGIC);
    put16(payload, seq);
    payload.push_back(op);
    payload.push_back(8'(count));
    put16(payload, address);
    foreach (words[i]) put32(payload, words[i]);
    return payload;
  endfunction

  // Waits for the reply of seq. Replies to other sequence numbers are late
  // answers to earlier attempts and are dropped.
  task automatic wait_reply(input logic [15:0] seq, output bit found, output reply_t reply);
    longint deadline;
    found    = 1'b0;
    deadline = $time + timeout_ps;
    while (!found && $time < deadline) begin
      while (reply_queue.size() != 0 && !found) begin
        reply = reply_queue.pop_front();
        if (reply.seq == seq) found = 1'b1;
        else                  stale_replies++;
      end
      if (!found) #(10_000);
    end
  endtask

  // One request, resent with its own sequence number until a reply comes.
  task automatic transaction(input logic [7:0] op, input logic [15:0] address,
                             input logic [31:0] words [$], input int count,
                             output reply_t reply);
    bit          found;
    logic [15:0] seq;
    seq = next_seq;
    next_seq++;
    last_seq     = seq;
    last_request = request_payload(seq, op, address, words, count);
    requests++;
    found = 1'b0;
    for (int attempt = 0; attempt < attempts && !found; attempt++) begin
      if (attempt > 0) begin
        resends++;
        timeouts++;
      end
      while (tx_queue.size() != 0 || tx_busy) #(8_000);
      send_frame(udp_frame(last_request));
      wait_reply(seq, found, reply);
    end
    if (!found) begin
      error($sformatf("no reply to request %04h (op %02h, address %04h) after %0d attempts",
                      seq, op, address, attempts));
      reply.seq = seq;
      reply.op  = 8'hFF;
      reply.status = 8'hFF;
      reply.done   = 8'h00;
    end
    if (verbose)
      $display("%s: request %04h op %02h address %04h, reply op %02h status %0d done %0d",
               NAME, seq, op, address, reply.op, reply.status, reply.done);
  endtask

  // Sends the last request again with its sequence number, as after a lost
  // reply, and returns what the card answers.
  task automatic repeat_last(output logic [7:0] op, output logic [7:0] status,
                             output logic [7:0] done, output logic [31:0] data [$]);
    bit     found;
    reply_t reply;
    while (tx_queue.size() != 0 || tx_busy) #(8_000);
    send_frame(udp_frame(last_request));
    resends++;
    wait_reply(last_seq, found, reply);
    if (!found) begin
      error($sformatf("no reply to the repeat of request %04h", last_seq));
      reply.op = 8'hFF;
    end
    op     = reply.op;
    status = reply.status;
    done   = reply.done;
    data   = reply.data;
  endtask

  task automatic write_registers(input logic [15:0] address, input logic [31:0] words [$],
                                 output logic [7:0] status);
    reply_t reply;
    int     sent_again;

    // A write resent after its reply was lost is answered with op C2, as
    // done once.
    sent_again = resends;
    transaction(8'h02, address, words, words.size(), reply);
    status = reply.status;
    if (!(reply.op == 8'h82 || reply.op == 8'hC2 && resends != sent_again)
        || reply.status != 8'd0 || reply.done != 8'(words.size()))
      error($sformatf("write of %0d words at %04h: reply op %02h status %0d done %0d",
                      words.size(), address, reply.op, reply.status, reply.done));
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] words [$];
    logic [7:0]  status;
    words.push_back(value);
    write_registers(address, words, status);
  endtask

  task automatic read_registers(input logic [15:0] address, input int count,
                                output logic [31:0] words [$]);
    reply_t      reply;
    logic [31:0] none [$];
    transaction(8'h01, address, none, count, reply);
    words = reply.data;
    if (reply.op != 8'h81 || reply.status != 8'd0 || reply.done != 8'(count))
      error($sformatf("read of %0d words at %04h: reply op %02h status %0d done %0d",
                      count, address, reply.op, reply.status, reply.done));
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    logic [31:0] words [$];
    read_registers(address, 1, words);
    value = words.size() > 0 ? words[0] : 'x;
  endtask

  task automatic commit();
    write_register(16'h0018, 32'h1);
  endtask

  // ARP for the card, resent until it answers.
  task automatic resolve();
    int seen;
    for (int attempt = 0; attempt < attempts; attempt++) begin
      seen = arp_replies;
      send_arp_request();
      for (int wait_step = 0; wait_step < 600 && arp_replies == seen; wait_step++) #(100_000);
      if (arp_replies != seen) return;
    end
    error("no ARP reply");
  endtask

endmodule
