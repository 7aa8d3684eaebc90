// ============================================================================
// reg_bank.sv
// Register map and request execution
// ============================================================================

module reg_bank
  import dedop_pkg::*;
  import eth_pkg::*;
#(
  parameter int CHANNELS      = 262144,
  parameter bit FIELD_UPGRADE = 1'b0
) (
  input  logic                      clk,
  input  logic                      rst,

  // request from the parser
  input  logic                      job_valid,
  input  logic                      job_arp,
  input  logic [15:0]               request_seq,
  input  logic [7:0]                request_op,
  input  logic [7:0]                request_count,
  input  logic [15:0]               request_address,
  input  logic [10:0]               payload_length,

  // reply toward the transmitter
  input  logic                      record_active,
  output logic                      reply_valid,
  output logic                      reply_arp,
  output logic [39:0]               reply_header,
  output logic [6:0]                reply_words,
  input  logic                      reply_sent,

  // request and reply words
  output logic                      executing,
  output logic [5:0]                buffer_read_address,
  input  logic [31:0]               buffer_read_data,
  output logic                      buffer_write,
  output logic [5:0]                buffer_write_address,
  output logic [31:0]               buffer_write_data,

  // addresses
  output logic [47:0]               card_mac,
  output logic [31:0]               card_ip,
  output logic [47:0]               dest_mac,
  output logic [31:0]               dest_ip,
  output logic [15:0]               dest_port,

  // settings
  output logic                      settings_valid,
  input  logic                      settings_ready,
  output settings_t                 settings,
  input  logic                      sdram_in_reset,

  // mask pages, port A
  output logic                      mask_write,
  output logic [7:0]                mask_addr,
  output logic [31:0]               mask_wdata,
  input  logic [31:0]               mask_rdata,

  // resets, clocks and snapshots
  output logic [3:0]                host_reset_toggle,
  input  logic [3:0]                reset_state,
  input  logic [4:0]                clock_status,
  input  logic                      link_status_valid,
  input  logic [LINK_STATUS_W-1:0]  link_status,
  input  logic                      sdram_status_valid,
  input  logic [SDRAM_STATUS_W-1:0] sdram_status,
  input  logic                      core_status_valid,
  input  logic [CORE_STATUS_W-1:0]  core_status,

  // Ethernet events
  input  logic [3:0]                inband_status,
  input  logic [15:0]               rx_dropped,
  input  logic                      frame_accepted,
  input  logic                      frame_error,
  input  logic                      frame_sent,
  input  logic                      packet_sent,
  input  logic [6:0]                packet_count,
  input  logic [31:0]               packet_seq,

  // record path
  input  logic [3:0]                link_state,
  output logic [4:0]                phy_poll,
  input  logic                      record_taken,
  input  logic                      record_dropped,
  input  logic                      frame_discarded,
  input  logic [6:0]                discarded_count,
  input  logic                      gap_issued,

  // MDIO and flash registers
  output logic [15:0]               access_address,
  output logic [31:0]               access_data,
  output logic                      access_write,
  output logic                      access_refused,
  input  logic [31:0]               mdio_read_data,
  input  logic [7:0]                mdio_write_status,
  input  logic [31:0]               flash_read_data,
  input  logic [7:0]                flash_write_status
);

  localparam logic [CHAN_W-1:0] LAST_CHANNEL = CHAN_W'(CHANNELS - 1);
  localparam logic [31:0]       UPGRADE_ID   = 32'h0DED_0002;

  typedef enum logic [2:0] {IDLE, ADDRESS, DECODE, SELECT, FETCH, SETTLE, CHECK, REPLY} state_t;

  state_t      state;
  logic        started;
  logic [6:0]  index;
  logic [15:0] word_address;
  logic [31:0] write_word;
  logic [31:0] local_read;
  logic [7:0]  status;
  logic        status_good;
  logic        stored_valid;
  logic [15:0] stored_seq;
  logic [7:0]  stored_status;
  logic [6:0]  stored_done;

  // ==========================================================================
  // Registers kept here
  // ==========================================================================
  logic [47:0] card_mac_value;
  logic [31:0] card_ip_value;
  logic [SUM_W-1:0]  threshold;
  logic [7:0]        drift_min, drift_max;
  logic [CHAN_W-1:0] chan_lo, chan_hi;
  settings_t   committed;
  logic        pending;
  logic        sdram_reset_seen;
  logic        eth_reset_pending;

  logic [LINK_STATUS_W-1:0]  link_snapshot;
  logic [SDRAM_STATUS_W-1:0] sdram_snapshot;
  logic [CORE_STATUS_W-1:0]  core_snapshot;
  logic [2:0]  snapshot_waiting;
  logic [23:0] link_age, sdram_age, core_age;
  logic [6:0]  microsecond;

  logic [31:0] frames_received, frames_sent, records_sent;
  logic [31:0] records_taken, records_discarded, frames_discarded, closer_gaps;
  logic [15:0] rx_errors, repeats;

  // field upgrade, tied off in release 1.0
  logic        chain_enable;
  logic [3:0]  chain_chan_tol, chain_drift_tol;
  logic        commit_apply, pending_set, settings_resend, offer_allowed, settings_waiting;
  logic        committed_page;
  logic        bus_blocked, reply_hold;
  logic [31:0] upgrade_read;

  // ==========================================================================
  // Address decode and read data
  // ==========================================================================
  typedef struct packed {
    logic       exists;
    logic       readable;
    logic       writable;
    logic       mdio;
    logic       flash;
    logic [3:0] target;
  } access_t;

  localparam access_t NONE    = '{1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 4'd0};
  localparam access_t READ    = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 4'd0};

  function automatic access_t local_access(input logic readable, input logic [3:0] target);
    return '{1'b1, readable, 1'b1, 1'b0, 1'b0, target};
  endfunction

  function automatic access_t decode(input logic [15:0] address);
    if (FIELD_UPGRADE) begin
      if (address[15:8] == 8'h02) return address[7] ? READ : local_access(1'b1, 4'd0);
      case (address)
        16'h0015, 16'h0016, 16'h0017: return local_access(1'b1, 4'd0);
        16'h0025, 16'h0026, 16'h0027: return READ;
        default: ;
      endcase
    end
    if (address[15:9] != 7'd0) return NONE;
    if (address[8:6] == 3'b100) return '{1'b1, 1'b1, 1'b1, 1'b0, 1'b1, 4'd0};
    case (address[8:0])
      9'h000, 9'h001, 9'h019, 9'h020, 9'h021, 9'h022, 9'h023, 9'h024, 9'h031, 9'h032,
      9'h040, 9'h041, 9'h042, 9'h043, 9'h044, 9'h047,
      9'h050, 9'h051, 9'h052, 9'h053, 9'h054, 9'h055, 9'h057,
      9'h060, 9'h061, 9'h062, 9'h063, 9'h064, 9'h065, 9'h067,
      9'h070, 9'h071, 9'h072, 9'h073, 9'h074, 9'h075, 9'h076, 9'h077,
      9'h079, 9'h07B, 9'h07C, 9'h07D, 9'h07E:
               return READ;
      9'h008:  return local_access(1'b1, 4'd1);
      9'h009:  return local_access(1'b1, 4'd2);
      9'h00A:  return local_access(1'b1, 4'd3);
      9'h00C:  return local_access(1'b1, 4'd4);
      9'h00D:  return local_access(1'b1, 4'd5);
      9'h00E:  return local_access(1'b1, 4'd6);
      9'h00F:  return local_access(1'b1, 4'd7);
      9'h010:  return local_access(1'b1, 4'd8);
      9'h011:  return local_access(1'b1, 4'd9);
      9'h012:  return local_access(1'b1, 4'd10);
      9'h013:  return local_access(1'b1, 4'd11);
      9'h014:  return local_access(1'b1, 4'd12);
      9'h018:  return local_access(1'b0, 4'd13);
      9'h030:  return local_access(1'b0, 4'd14);
      9'h07A:  return local_access(1'b1, 4'd15);
      9'h078:  return '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 4'd0};
      9'h080,
      9'h081:  return '{1'b1, 1'b1, 1'b1, 1'b0, 1'b1, 4'd0};
      9'h082,
      9'h088:  return '{1'b1, 1'b0, 1'b1, 1'b0, 1'b1, 4'd0};
      9'h083,
      9'h084:  return '{1'b1, 1'b1, 1'b0, 1'b0, 1'b1, 4'd0};
      default: return NONE;
    endcase
  endfunction

  // Readable registers kept here, as address and value lists. The select
  // is decoded one cycle ahead, so the read multiplexer is an AND-OR of
  // registered selects.
  localparam int READS = 56;

  // The list is one flat vector with entry 0 in the top bits, because
  // Icarus takes no array parameters.
  localparam logic [READS*9-1:0] READ_ADDRESS = {
    9'h000, 9'h001, 9'h008, 9'h009, 9'h00A, 9'h00C, 9'h00D, 9'h00E,
    9'h00F, 9'h010, 9'h011, 9'h012, 9'h013, 9'h014, 9'h019, 9'h020,
    9'h021, 9'h022, 9'h023, 9'h024, 9'h031, 9'h032, 9'h040, 9'h041,
    9'h042, 9'h043, 9'h044, 9'h047, 9'h050, 9'h051, 9'h052, 9'h053,
    9'h054, 9'h055, 9'h057, 9'h060, 9'h061, 9'h062, 9'h063, 9'h064,
    9'h065, 9'h067, 9'h070, 9'h071, 9'h072, 9'h073, 9'h074, 9'h075,
    9'h076, 9'h077, 9'h079, 9'h07A, 9'h07B, 9'h07C, 9'h07D, 9'h07E
  };

  logic [31:0]      read_values [READS];
  logic [READS-1:0] read_select;

  always_comb begin
    read_values[0]  = FIELD_UPGRADE ? UPGRADE_ID : DESIGN_ID;
    read_values[1]  = 32'(CHANNELS);
    read_values[2]  = 32'(card_mac_value[47:32]);
    read_values[3]  = card_mac_value[31:0];
    read_values[4]  = card_ip_value;
    read_values[5]  = 32'(dest_mac[47:32]);
    read_values[6]  = dest_mac[31:0];
    read_values[7]  = dest_ip;
    read_values[8]  = 32'(dest_port);
    read_values[9]  = 32'(threshold);
    read_values[10] = 32'(drift_min);
    read_values[11] = 32'(drift_max);
    read_values[12] = 32'(chan_lo);
    read_values[13] = 32'(chan_hi);
    read_values[14] = {15'h0, pending | settings_waiting, sdram_snapshot[175:168], committed.generation};
    read_values[15] = 32'(committed.threshold);
    read_values[16] = 32'($unsigned(committed.drift_min));
    read_values[17] = 32'($unsigned(committed.drift_max));
    read_values[18] = 32'(committed.chan_lo);
    read_values[19] = 32'(committed.chan_hi);
    read_values[20] = 32'(reset_state);
    read_values[21] = 32'(clock_status);
    read_values[22] = 32'(link_snapshot[80]);
    read_values[23] = link_snapshot[79:48];
    read_values[24] = 32'(link_snapshot[47:32]);
    read_values[25] = 32'(link_snapshot[31:16]);
    read_values[26] = 32'(link_snapshot[15:0]);
    read_values[27] = 32'(link_age);
    read_values[28] = 32'(sdram_snapshot[183:160]);
    read_values[29] = sdram_snapshot[159:128];
    read_values[30] = sdram_snapshot[127:96];
    read_values[31] = sdram_snapshot[95:64];
    read_values[32] = sdram_snapshot[63:32];
    read_values[33] = sdram_snapshot[31:0];
    read_values[34] = 32'(sdram_age);
    read_values[35] = 32'(core_snapshot[161:160]);
    read_values[36] = core_snapshot[159:128];
    read_values[37] = core_snapshot[127:96];
    read_values[38] = core_snapshot[95:64];
    read_values[39] = core_snapshot[63:32];
    read_values[40] = core_snapshot[31:0];
    read_values[41] = 32'(core_age);
    read_values[42] = {27'h0, clock_status[4], inband_status};
    read_values[43] = frames_received;
    read_values[44] = frames_sent;
    read_values[45] = 32'(rx_errors);
    read_values[46] = 32'(rx_dropped);
    read_values[47] = packet_seq;
    read_values[48] = records_sent;
    read_values[49] = 32'(repeats);
    read_values[50] = 32'(link_state);
    read_values[51] = 32'(phy_poll);
    read_values[52] = records_taken;
    read_values[53] = records_discarded;
    read_values[54] = frames_discarded;
    read_values[55] = closer_gaps;
  end

  // The OR runs over two cycles, in four partial words first.
  logic [31:0] partial_read [4];

  always_ff @(posedge clk)
    for (int part = 0; part < 4; part++) begin
      logic [31:0] value;
      value = '0;
      for (int i = part; i < READS; i += 4)
        if (read_select[i]) value = value | read_values[i];
      partial_read[part] <= value;
    end

  assign local_read = partial_read[0] | partial_read[1] | partial_read[2] | partial_read[3];

  // The decode table can land in a block RAM, so its output is registered
  // once more before use.
  access_t decoded, access;

  logic [31:0] read_word;
  logic [31:0] local_read_held;
  logic        reading;

  assign read_word = !access.readable ? 32'h0
                   : access.mdio      ? mdio_read_data
                   : access.flash     ? flash_read_data
                   : local_read_held | upgrade_read;

  // The word's status is registered one cycle before it is acted on. The
  // MDIO master and the flash updater act on the strobes below, so they
  // follow the status the reply reports.
  always_ff @(posedge clk) begin
    if (!access.exists)                    status <= STATUS_ADDRESS;
    else if (!reading && !access.writable) status <= STATUS_READ_ONLY;
    else if (!reading && access.mdio)      status <= mdio_write_status;
    else if (!reading && access.flash)     status <= flash_write_status;
    else                                   status <= STATUS_OK;
    status_good <= !(!access.exists || !reading && (!access.writable
                     || access.mdio && mdio_write_status != STATUS_OK
                     || access.flash && flash_write_status != STATUS_OK));
  end

  // ==========================================================================
  // Request execution
  // ==========================================================================
  logic format_good, repeat_seen, last_word, word_good;
  logic [6:0] next_index, done_count;

  // The request checks are registered, and so is the start condition, so a
  // job starts two cycles after it is posted. A record frame cannot begin
  // meanwhile, because job_valid holds records back.
  logic job_checked, job_start;

  always_ff @(posedge clk) begin
    format_good <= (request_op == OP_READ  && payload_length == 11'd8 ||
                    request_op == OP_WRITE && payload_length == 11'd8 + {1'b0, request_count, 2'b00})
                && request_count != 8'd0 && request_count <= 8'd64;
    repeat_seen <= stored_valid && request_seq == stored_seq;
    job_checked <= job_valid;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) job_start <= 1'b0;
    else     job_start <= job_valid && job_checked && !started && !record_active && !bus_blocked;

  assign word_good  = state == CHECK && status_good;
  assign done_count = word_good ? next_index : index;

  assign executing            = state != IDLE && state != REPLY;
  assign buffer_read_address  = index[5:0];
  assign buffer_write         = word_good && reading;
  assign buffer_write_address = index[5:0];
  assign buffer_write_data    = read_word;
  assign access_address       = word_address;
  assign access_data          = write_word;
  assign access_refused       = state == CHECK && !reading && access.flash && status == STATUS_REFUSED;

  // The MDIO and flash strobe is registered, so it follows its CHECK cycle
  // by one. The address and data it goes with hold until the next word's
  // ADDRESS and DECODE cycles.
  always_ff @(posedge clk or posedge rst)
    if (rst) access_write <= 1'b0;
    else     access_write <= word_good && !reading && (access.mdio || access.flash);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state         <= IDLE;
      started       <= 1'b0;
      reading       <= 1'b0;
      index         <= '0;
      reply_valid   <= 1'b0;
      reply_arp     <= 1'b0;
      reply_header  <= '0;
      reply_words   <= '0;
      stored_valid  <= 1'b0;
      stored_seq    <= '0;
      stored_status <= '0;
      stored_done   <= '0;
      repeats       <= '0;
    end else begin
      case (state)
        IDLE:
          // A job waits for a record frame in flight, because its writes
          // can change the destination of that frame.
          if (job_start) begin
            started      <= 1'b1;
            reading      <= request_op == OP_READ;
            index        <= '0;
            reply_arp    <= job_arp;
            reply_words  <= '0;
            reply_header <= {request_seq, request_op | 8'h80, STATUS_OK, 8'h00};
            if (job_arp) begin
              state       <= REPLY;
              reply_valid <= 1'b1;
            end else begin
              if (repeat_seen) repeats <= repeats + 1'b1;
              if (repeat_seen && request_op == OP_WRITE) begin
                state        <= REPLY;
                reply_valid  <= 1'b1;
                reply_header <= {request_seq, request_op | 8'hC0, stored_status, 1'b0, stored_done};
              end else if (!format_good) begin
                state                <= REPLY;
                reply_valid          <= 1'b1;
                reply_header[15:8]   <= STATUS_FORMAT;
                stored_valid         <= 1'b1;
                stored_seq           <= request_seq;
                stored_status        <= STATUS_FORMAT;
                stored_done          <= '0;
              end else begin
                state <= ADDRESS;
              end
            end
          end

        ADDRESS: state <= DECODE;

        DECODE: state <= SELECT;

        SELECT: state <= FETCH;

        FETCH: state <= SETTLE;

        SETTLE: state <= CHECK;

        CHECK: begin
          if (word_good) index <= next_index;
          if (!word_good || last_word) begin
            state               <= REPLY;
            reply_valid         <= !reply_hold;
            reply_header[15:8]  <= status;
            reply_header[7:0]   <= {1'b0, done_count};
            reply_words         <= reading ? done_count : 7'd0;
            stored_valid        <= 1'b1;
            stored_seq          <= request_seq;
            stored_status       <= status;
            stored_done         <= done_count;
          end else begin
            state <= ADDRESS;
          end
        end

        default:
          if (reply_sent) begin
            state       <= IDLE;
            started     <= 1'b0;
            reply_valid <= 1'b0;
          end else if (FIELD_UPGRADE && !reply_hold) begin
            reply_valid <= 1'b1;
          end
      endcase
    end

  always_ff @(posedge clk) begin
    if (state == ADDRESS) word_address <= request_address + 16'(index);
    if (state == DECODE) begin
      write_word <= buffer_read_data;
      decoded    <= decode(word_address);
      for (int i = 0; i < READS; i++)
        read_select[i] <= word_address[8:0] == READ_ADDRESS[9*(READS-1-i) +: 9] && !(FIELD_UPGRADE && word_address[9]);
    end
    if (state == FETCH) local_read_held <= local_read;
    if (state == SELECT) begin
      access          <= decoded;
      next_index      <= index + 1'b1;
      last_word       <= index + 1'b1 == request_count[6:0];
    end
  end

  // ==========================================================================
  // Register writes
  // ==========================================================================
  logic        local_write;
  logic [15:1] written = '0;
  logic [4:0]  reset_bits;

  assign local_write = word_good && !reading && !access.mdio && !access.flash;
  assign reset_bits  = {write_word[4], write_word[3:0] | {4{write_word[4]}}};

  // A write lands one cycle after its CHECK cycle, from a registered
  // one-hot strobe, so the enables of the register groups come straight
  // from flops. write_word holds until the next DECODE, two cycles later.
  always_ff @(posedge clk or posedge rst)
    if (rst) written <= '0;
    else
      for (int target = 1; target <= 15; target++)
        written[target] <= local_write && access.target == 4'(target);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      card_mac_value    <= CARD_MAC_RESET;
      card_ip_value     <= CARD_IP_RESET;
      card_mac          <= CARD_MAC_RESET;
      card_ip           <= CARD_IP_RESET;
      threshold         <= THRESHOLD_RESET;
      drift_min         <= 8'(-MAX_DRIFT);
      drift_max         <= 8'(MAX_DRIFT);
      chan_lo           <= '0;
      chan_hi           <= LAST_CHANNEL;
      committed.threshold  <= THRESHOLD_RESET;
      committed.drift_min  <= 8'(-MAX_DRIFT);
      committed.drift_max  <= 8'(MAX_DRIFT);
      committed.chan_lo    <= '0;
      committed.chan_hi    <= LAST_CHANNEL;
      committed.generation <= 8'h00;
      committed.chain_enable    <= 1'b0;
      committed.chain_chan_tol  <= FIELD_UPGRADE ? CHAIN_TOL_RESET : 4'd0;
      committed.chain_drift_tol <= FIELD_UPGRADE ? CHAIN_TOL_RESET : 4'd0;
      committed.mask_page       <= 1'b0;
      committed.mask_copy       <= '0;
      pending           <= !FIELD_UPGRADE;
      sdram_reset_seen  <= 1'b0;
      eth_reset_pending <= 1'b0;
    end else begin
      // The card addresses in use change only between requests, so a reply
      // leaves from the addresses its request was sent to.
      if (!job_valid) begin
        card_mac <= card_mac_value;
        card_ip  <= card_ip_value;
      end

      if (written[1])  card_mac_value[47:32] <= write_word[15:0];
      if (written[2])  card_mac_value[31:0]  <= write_word;
      if (written[3])  card_ip_value         <= write_word;
      if (written[8])  threshold             <= write_word[SUM_W-1:0];
      if (written[9])  drift_min             <= write_word[7:0];
      if (written[10]) drift_max             <= write_word[7:0];
      if (written[11]) chan_lo               <= write_word[CHAN_W-1:0];
      if (written[12]) chan_hi               <= write_word[CHAN_W-1:0];

      // commit
      if (commit_apply) begin
        committed.threshold  <= threshold;
        committed.drift_min  <= drift_min;
        committed.drift_max  <= drift_max;
        committed.chan_lo    <= chan_lo;
        committed.chan_hi    <= chan_hi;
        committed.generation <= committed.generation + 1'b1;
        if (FIELD_UPGRADE) begin
          committed.chain_enable    <= chain_enable;
          committed.chain_chan_tol  <= chain_chan_tol;
          committed.chain_drift_tol <= chain_drift_tol;
        end
      end
      if (FIELD_UPGRADE && pending_set) committed.mask_page <= committed_page;

      if (written[14] && reset_bits[3])    eth_reset_pending <= 1'b1;
      if (eth_reset_pending && reply_sent) eth_reset_pending <= 1'b0;

      // Settings transfer. The copy is offered again after every commit and
      // after an sdram reset, which clears the sdram copy.
      sdram_reset_seen <= sdram_in_reset;
      if (pending_set)                           pending <= 1'b1;
      else if (settings_resend)                  pending <= 1'b1;
      else if (settings_valid && settings_ready) pending <= 1'b0;
    end

  assign settings_valid = pending && offer_allowed;
  assign settings       = committed;

  // ==========================================================================
  // Mask and chaining
  // ==========================================================================
  if (FIELD_UPGRADE) begin : upgrade
    logic [2:0]  chain_written;
    logic        shadow_written, commit_now, handshake, start, page_done;
    logic        clearing, zero_wanted, copy_wanted, ready_seen, committed_valid;
    logic        writing, write_zero, write_page, named_page, fetch_valid;
    logic [6:0]  clear_index, fetch_index;
    logic [7:0]  write_count;
    logic [5:0]  small_select;
    logic        shadow_select, committed_select;
    logic [31:0] small_read;

    // shadow mask
    (* ram_style = "block", no_rw_check *) logic [31:0] shadow_mask [128];

    logic [6:0]  shadow_address;
    logic        shadow_write;
    logic [31:0] shadow_read;

    assign shadow_address = clearing ? clear_index : writing ? write_count[6:0] : word_address[6:0];
    assign shadow_write   = clearing || shadow_written;

    always_ff @(posedge clk) begin
      if (shadow_write) shadow_mask[shadow_address] <= clearing ? 32'h0 : write_word;
      shadow_read <= shadow_mask[shadow_address];
    end

    // write strobes
    assign commit_now = local_write && access.target == 4'd13;

    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        chain_written  <= '0;
        shadow_written <= 1'b0;
      end else begin
        for (int k = 0; k < 3; k++)
          chain_written[k] <= local_write && word_address[9:0] == 10'h015 + 10'(k);
        shadow_written <= local_write && word_address[9:7] == 3'b100;
      end

    // chaining shadow
    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        chain_enable    <= 1'b0;
        chain_chan_tol  <= CHAIN_TOL_RESET;
        chain_drift_tol <= CHAIN_TOL_RESET;
      end else begin
        if (chain_written[0]) chain_enable    <= write_word[0];
        if (chain_written[1]) chain_chan_tol  <= write_word[3:0];
        if (chain_written[2]) chain_drift_tol <= write_word[3:0];
      end

    // Page writer. A commit writes the page that the last word handed to the
    // settings cell did not name, because only that page can be read by the
    // sdram side. After an eth reset that page is unknown, so no page is
    // written until the cell has shown src_ready once. A start never falls
    // in a handshake cycle, so the page it picks is never named meanwhile.
    assign handshake = settings_valid && settings_ready;
    assign page_done = writing && write_count == 8'd129;
    assign start     = !writing && !clearing && ready_seen && !handshake
                    && (copy_wanted || zero_wanted && state == IDLE && !job_start);

    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        clearing        <= 1'b1;
        clear_index     <= '0;
        zero_wanted     <= 1'b1;
        copy_wanted     <= 1'b0;
        ready_seen      <= 1'b0;
        committed_valid <= 1'b0;
        named_page      <= 1'b1;
        writing         <= 1'b0;
        write_zero      <= 1'b0;
        write_page      <= 1'b0;
        write_count     <= '0;
        fetch_valid     <= 1'b0;
        fetch_index     <= '0;
        mask_write      <= 1'b0;
        mask_addr       <= '0;
        mask_wdata      <= '0;
      end else begin
        if (clearing) begin
          clear_index <= clear_index + 1'b1;
          if (clear_index == 7'd127) clearing <= 1'b0;
        end

        if (settings_ready) ready_seen <= 1'b1;
        if (handshake)      named_page <= committed.mask_page;
        if (written[13])    copy_wanted <= 1'b1;

        // A commit that waits with the reset page supersedes it.
        if (start) begin
          writing     <= 1'b1;
          write_zero  <= !copy_wanted;
          write_page  <= !named_page;
          write_count <= '0;
          zero_wanted <= 1'b0;
          copy_wanted <= 1'b0;
        end else if (writing) begin
          write_count <= write_count + 1'b1;
          if (page_done) writing <= 1'b0;
        end
        if (page_done) committed_valid <= 1'b1;

        // shadow word in, page word out
        fetch_valid <= writing && !write_count[7];
        fetch_index <= write_count[6:0];
        mask_write  <= fetch_valid;
        mask_addr   <= fetch_valid ? {write_page, fetch_index} : {committed.mask_page, word_address[6:0]};
        mask_wdata  <= write_zero ? 32'h0 : shadow_read;
      end

    assign commit_apply     = page_done && !write_zero;
    assign pending_set      = page_done;
    assign committed_page   = write_page;
    assign offer_allowed    = committed_valid && !writing;
    assign settings_waiting = zero_wanted || writing;

    // The resend belongs at the edge where the settings cell sees the sdram
    // request, which the cell does not show. The flag is held set instead
    // while the reset status shows the sdram domain in reset, which lasts at
    // least 32 ref_clk cycles, far longer than the skew of the two
    // synchronizers, and no handshake can clear it meanwhile.
    assign settings_resend = sdram_in_reset;

    // Requests wait for the clear after an eth reset and for a page write,
    // and the reply to a commit waits for its page.
    assign bus_blocked = clearing || writing || start;
    assign reply_hold  = commit_now || written[13] || copy_wanted || writing && !write_zero;

    // register reads
    always_ff @(posedge clk) begin
      if (state == DECODE) begin
        small_select[0]  <= word_address[9:0] == 10'h015;
        small_select[1]  <= word_address[9:0] == 10'h016;
        small_select[2]  <= word_address[9:0] == 10'h017;
        small_select[3]  <= word_address[9:0] == 10'h025;
        small_select[4]  <= word_address[9:0] == 10'h026;
        small_select[5]  <= word_address[9:0] == 10'h027;
        shadow_select    <= word_address[9:7] == 3'b100;
        committed_select <= word_address[9:7] == 3'b101 && committed_valid;
      end
      small_read <= (small_select[0] ? 32'(chain_enable)              : 32'h0)
                  | (small_select[1] ? 32'(chain_chan_tol)            : 32'h0)
                  | (small_select[2] ? 32'(chain_drift_tol)           : 32'h0)
                  | (small_select[3] ? 32'(committed.chain_enable)    : 32'h0)
                  | (small_select[4] ? 32'(committed.chain_chan_tol)  : 32'h0)
                  | (small_select[5] ? 32'(committed.chain_drift_tol) : 32'h0);
      if (state == FETCH)
        upgrade_read <= small_read | (shadow_select ? shadow_read : 32'h0)
                      | (committed_select ? mask_rdata : 32'h0);
    end

  end else begin : release_1_0
    assign chain_enable     = 1'b0;
    assign chain_chan_tol   = 4'd0;
    assign chain_drift_tol  = 4'd0;
    assign commit_apply     = written[13];
    assign pending_set      = written[13];
    assign committed_page   = 1'b0;
    assign settings_resend  = sdram_reset_seen && !sdram_in_reset;
    assign offer_allowed    = 1'b1;
    assign settings_waiting = 1'b0;
    assign bus_blocked      = 1'b0;
    assign reply_hold       = 1'b0;
    assign upgrade_read     = 32'h0;
    assign mask_write       = 1'b0;
    assign mask_addr        = 8'h00;
    assign mask_wdata       = 32'h0;
  end

  // ==========================================================================
  // Registers kept through an eth reset
  // ==========================================================================
  // The destination and the poll address take their reset values at
  // power-up only, so the gap records that follow an eth reset still reach
  // the host. The strobes start cleared from configuration and are cleared
  // by the reset, and write_word holds still across it.
  logic [47:0] dest_mac_value  = DEST_MAC_RESET;
  logic [31:0] dest_ip_value   = DEST_IP_RESET;
  logic [15:0] dest_port_value = RECORD_PORT;
  logic [4:0]  phy_poll_value  = 5'd0;

  always_ff @(posedge clk) begin
    if (written[4])  dest_mac_value[47:32] <= write_word[15:0];
    if (written[5])  dest_mac_value[31:0]  <= write_word;
    if (written[6])  dest_ip_value         <= write_word;
    if (written[7])  dest_port_value       <= write_word[15:0];
    if (written[15]) phy_poll_value        <= write_word[4:0];
  end

  assign dest_mac  = dest_mac_value;
  assign dest_ip   = dest_ip_value;
  assign dest_port = dest_port_value;
  assign phy_poll  = phy_poll_value;

  // ==========================================================================
  // Reset requests
  // ==========================================================================
  // The toggles have no reset, so an eth-domain reset never looks like a new
  // request. A domain already in reset is not toggled, because the
  // controller would otherwise restart its hold.
  logic [3:0] reset_toggle = 4'b0000;

  always_ff @(posedge clk) begin
    if (written[14])
      for (int i = 0; i < 3; i++)
        if (reset_bits[i] && !reset_state[i]) reset_toggle[i] <= !reset_toggle[i];
    if (eth_reset_pending && reply_sent) reset_toggle[3] <= !reset_toggle[3];
  end

  assign host_reset_toggle = reset_toggle;

  // ==========================================================================
  // Snapshots and ages
  // ==========================================================================
  // A snapshot that arrives during a request is copied after it, so one
  // request sees one snapshot of each domain. The incoming word stays
  // stable for the 1,024 source cycles until the next push. The hold
  // follows executing by one cycle to keep the state decode off the copy
  // enables, and a request reads its first word two cycles later.
  logic snapshot_hold;

  always_ff @(posedge clk or posedge rst)
    if (rst) snapshot_hold <= 1'b0;
    else     snapshot_hold <= executing;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      link_snapshot    <= '0;
      sdram_snapshot   <= '0;
      core_snapshot    <= '0;
      snapshot_waiting <= '0;
      link_age         <= '0;
      sdram_age        <= '0;
      core_age         <= '0;
      microsecond      <= '0;
    end else begin
      microsecond <= microsecond == 7'd124 ? 7'd0 : microsecond + 1'b1;
      if (microsecond == 7'd124) begin
        if (link_age  != '1) link_age  <= link_age + 1'b1;
        if (sdram_age != '1) sdram_age <= sdram_age + 1'b1;
        if (core_age  != '1) core_age  <= core_age + 1'b1;
      end

      if (link_status_valid)  snapshot_waiting[0] <= 1'b1;
      if (sdram_status_valid) snapshot_waiting[1] <= 1'b1;
      if (core_status_valid)  snapshot_waiting[2] <= 1'b1;

      if (!snapshot_hold) begin
        if (snapshot_waiting[0]) begin
          link_snapshot       <= link_status;
          link_age            <= '0;
          snapshot_waiting[0] <= link_status_valid;
        end
        if (snapshot_waiting[1]) begin
          sdram_snapshot      <= sdram_status;
          sdram_age           <= '0;
          snapshot_waiting[1] <= sdram_status_valid;
        end
        if (snapshot_waiting[2]) begin
          core_snapshot       <= core_status;
          core_age            <= '0;
          snapshot_waiting[2] <= core_status_valid;
        end
      end
    end

  // ==========================================================================
  // Ethernet counters
  // ==========================================================================
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      frames_received <= '0;
      frames_sent     <= '0;
      records_sent    <= '0;
      rx_errors       <= '0;
    end else begin
      if (frame_accepted) frames_received <= frames_received + 1'b1;
      if (frame_sent)     frames_sent     <= frames_sent + 1'b1;
      if (frame_error)    rx_errors       <= rx_errors + 1'b1;
      if (packet_sent)    records_sent    <= records_sent + 32'(packet_count);
    end

  // record path counters
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      records_taken     <= '0;
      records_discarded <= '0;
      frames_discarded  <= '0;
      closer_gaps       <= '0;
    end else begin
      if (record_taken)    records_taken    <= records_taken + 1'b1;
      if (frame_discarded) frames_discarded <= frames_discarded + 1'b1;
      if (gap_issued)      closer_gaps      <= closer_gaps + 1'b1;
      if (record_dropped || frame_discarded)
        records_discarded <= records_discarded + 32'(record_dropped)
                           + (frame_discarded ? 32'(discarded_count) : 32'd0);
    end

endmodule
