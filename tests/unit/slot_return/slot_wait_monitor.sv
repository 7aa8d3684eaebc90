// ============================================================================
// slot_wait_monitor.sv
// Counts slot returns queued behind a waiting one
// ============================================================================

module slot_wait_monitor (
  input logic clk,
  input logic pipe_rst,
  input logic slot_done,
  input logic slot_free,
  input logic free_taken,
  input logic free_second
);

  int second_waits = 0;
  int second_taken = 0;

  always @(posedge clk)
    if (!pipe_rst) begin
      if (slot_done && slot_free && !(free_taken && !free_second)) second_waits++;
      if (free_taken && free_second) second_taken++;
    end

  final $display("second slot returns waiting %0d, taken behind the first %0d", second_waits, second_taken);

endmodule

bind search_core slot_wait_monitor slot_wait (
  .clk         (clk),
  .pipe_rst    (pipe_rst),
  .slot_done   (slot_done),
  .slot_free   (slot_free),
  .free_taken  (free_taken),
  .free_second (free_second)
);
