// ============================================================================
// search_core_tiles.sv
// Search core and tile buffer for out-of-context timing
// ============================================================================

module search_core_tiles
  import dedop_pkg::*;
#(
  parameter bit FIELD_UPGRADE = 1'b0
) (
  input  logic                     wr_clk,
  input  logic                     wr_en,
  input  logic                     wr_slot,
  input  logic [4:0]               wr_row,
  input  logic [9:0]               wr_addr,
  input  logic [15:0]              wr_data,

  input  logic                     clk,
  input  logic                     rst,
  input  logic                     sdram_reset,
  input  logic                     desc_valid,
  output logic                     desc_ready,
  input  descriptor_t              desc,
  output logic                     slot_free,
  output logic                     slot_free_index,
  input  logic                     slot_free_ready,
  output logic                     rec_valid,
  input  logic                     rec_ready,
  output record_t                  rec_data,
  input  logic                     rec_fifo_empty,
  output logic [CORE_STATUS_W-1:0] status
);

  logic        rd_en, rd_slot;
  logic [10:0] rd_addr [ROWS];
  logic [7:0]  rd_data [ROWS];

  tile_buffer tiles (
    .wr_clk  (wr_clk),
    .wr_en   (wr_en),
    .wr_slot (wr_slot),
    .wr_row  (wr_row),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .rd_clk  (clk),
    .rd_en   (rd_en),
    .rd_slot (rd_slot),
    .rd_addr (rd_addr),
    .rd_data (rd_data)
  );

  search_core #(
    .FIELD_UPGRADE (FIELD_UPGRADE)
  ) search (
    .clk             (clk),
    .rst             (rst),
    .sdram_reset     (sdram_reset),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc            (desc),
    .slot_free       (slot_free),
    .slot_free_index (slot_free_index),
    .slot_free_ready (slot_free_ready),
    .rd_en           (rd_en),
    .rd_slot         (rd_slot),
    .rd_addr         (rd_addr),
    .rd_data         (rd_data),
    .rec_valid       (rec_valid),
    .rec_ready       (rec_ready),
    .rec_data        (rec_data),
    .rec_fifo_empty  (rec_fifo_empty),
    .status          (status)
  );

endmodule
