// ============================================================================
// mask_store.sv
// Settings register and mask copies, sdram side
// ============================================================================

module mask_store
  import dedop_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // settings transfer, destination side
  input  logic        word_valid,
  input  settings_t   word,
  output logic        word_ready,

  // mask pages, read port
  output logic [7:0]  page_addr,
  input  logic [31:0] page_data,

  // copies held by the device table
  input  logic [1:0]  device_held,
  input  logic [1:0]  device_copy [2],

  output settings_t   settings,
  output logic        settings_ok,

  // block writer and tile reader, {copy, word}
  input  logic [8:0]  writer_addr,
  output logic [31:0] writer_data,
  input  logic [8:0]  reader_addr,
  output logic [31:0] reader_data
);

  localparam int COPY_W = $clog2(MASK_COPIES);
  localparam int WORD_W = $clog2(MASK_WORDS);

  // A row 0 samples the settings register two edges after its ROW_START and
  // the buffer manager applies it at most 26 cycles after the row event. A
  // copy therefore starts no sooner than 32 cycles after a take, so that the
  // copy that was current until then is held by the device table before it
  // can be chosen again.
  localparam int SETTLE_CYCLES = 32;

  // --------------------------------------------------------------------------
  // Free copy
  // --------------------------------------------------------------------------
  // Four copies: the current one, one per device, and one free. With three
  // copies and a wait for a free one the protocol passes the Buffer Handoff
  // Protocol Model (Section 10), and the fourth copy removes that wait.
  logic [COPY_W-1:0]      current;
  logic [MASK_COPIES-1:0] in_use;
  logic [COPY_W-1:0]      free_copy;

  for (genvar copy = 0; copy < MASK_COPIES; copy++) begin : copy_use
    assign in_use[copy] = current == COPY_W'(copy)
                          || (device_held[0] && device_copy[0] == COPY_W'(copy))
                          || (device_held[1] && device_copy[1] == COPY_W'(copy));
  end

  always_comb begin
    free_copy = '0;
    for (int copy = MASK_COPIES - 1; copy >= 0; copy--)
      if (!in_use[copy]) free_copy = COPY_W'(copy);
  end

  // --------------------------------------------------------------------------
  // Copy engine
  // --------------------------------------------------------------------------
  logic                   copying;
  logic                   fetching;
  logic                   page;
  logic [WORD_W-1:0]      fetch_word;
  logic                   writing;
  logic [WORD_W-1:0]      write_word;
  logic                   last;
  logic [COPY_W-1:0]      target;
  logic [$clog2(SETTLE_CYCLES)-1:0] settle;
  logic                   take;

  assign word_ready = last;
  assign take       = last && word_valid;
  assign page_addr  = {page, fetch_word};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      copying     <= 1'b0;
      fetching    <= 1'b0;
      page        <= 1'b0;
      fetch_word  <= '0;
      writing     <= 1'b0;
      write_word  <= '0;
      last        <= 1'b0;
      target      <= '0;
      current     <= '0;
      settle      <= '0;
      settings_ok <= 1'b0;
    end else begin
      if (settle != '0) settle <= settle - 1'b1;

      // start
      if (!copying && word_valid && settle == '0) begin
        copying    <= 1'b1;
        fetching   <= 1'b1;
        page       <= word.mask_page;
        fetch_word <= '0;
        target     <= free_copy;
      end

      // page words, one per cycle
      if (copying) begin
        writing    <= fetching;
        write_word <= fetch_word;
        last       <= fetching && fetch_word == WORD_W'(MASK_WORDS - 1);
        if (fetching) begin
          fetch_word <= fetch_word + 1'b1;
          if (fetch_word == WORD_W'(MASK_WORDS - 1)) fetching <= 1'b0;
        end
      end

      // end of the copy, with or without the word
      if (take) begin
        current     <= target;
        settings_ok <= 1'b1;
        settle      <= $bits(settle)'(SETTLE_CYCLES - 1);
      end
      if (last || (copying && !word_valid)) begin
        copying  <= 1'b0;
        fetching <= 1'b0;
        writing  <= 1'b0;
        last     <= 1'b0;
      end
    end

  // Settings register, loaded with the current copy in the same edge
  always_ff @(posedge clk)
    if (take) begin
      settings           <= word;
      settings.mask_copy <= target;
    end

  // --------------------------------------------------------------------------
  // Copies
  // --------------------------------------------------------------------------
  // Each read port has a RAM of its own, and the engine writes both. A copy
  // is never read while it is written, so the collision result is free.
  (* ram_style = "block", no_rw_check *) logic [31:0] writer_copies [MASK_COPIES * MASK_WORDS];
  (* ram_style = "block", no_rw_check *) logic [31:0] reader_copies [MASK_COPIES * MASK_WORDS];
  logic [31:0] writer_read;
  logic [31:0] reader_read;

  always_ff @(posedge clk) begin
    if (writing) writer_copies[{target, write_word}] <= page_data;
    writer_read <= writer_copies[writer_addr];
    writer_data <= writer_read;
  end

  always_ff @(posedge clk) begin
    if (writing) reader_copies[{target, write_word}] <= page_data;
    reader_read <= reader_copies[reader_addr];
    reader_data <= reader_read;
  end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (!rst && !copying && word_valid && settle == '0 && &in_use)
      $error("mask_store: no free copy");

  always @(posedge clk)
    if (!rst && writing && in_use[target])
      $error("mask_store: copy %0d written while current or held", target);
`endif

endmodule
