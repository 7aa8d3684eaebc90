// ============================================================================
// tb_rgmii_rx.sv
// Receive FIFO full while frames keep arriving
// ============================================================================

`timescale 1ps / 1ps

module tb_rgmii_rx;
  import eth_pkg::*;
  import tb_eth_pkg::*;

  // 2,048 RAM entries and the read side's output register
  localparam int CAPACITY = 2049;

  logic eth_clk = 1'b0;
  logic eth_rst = 1'b1;

  always #4000 eth_clk = !eth_clk;

  logic       rxc, rx_ctl;
  logic [3:0] rxd;

  rgmii_phy phy (
    .enable (1'b1),
    .txc    (1'b0),
    .tx_ctl (1'b0),
    .txd    (4'h0),
    .rxc    (rxc),
    .rx_ctl (rx_ctl),
    .rxd    (rxd)
  );

  logic        stream_valid;
  logic        stream_ready = 1'b0;
  logic [1:0]  stream_kind;
  logic [7:0]  stream_data;
  logic [3:0]  inband_status;
  logic [15:0] dropped;

  rgmii_rx dut (
    .rgmii_rxc     (rxc),
    .rgmii_rx_ctl  (rx_ctl),
    .rgmii_rxd     (rxd),
    .eth_clk       (eth_clk),
    .eth_rst       (eth_rst),
    .stream_valid  (stream_valid),
    .stream_ready  (stream_ready),
    .stream_kind   (stream_kind),
    .stream_data   (stream_data),
    .inband_status (inband_status),
    .dropped       (dropped)
  );

  // ==========================================================================
  // Frames leaving the FIFO
  // ==========================================================================
  typedef struct {
    bytes_t     data;
    logic [1:0] kind;
  } delivered_t;

  delivered_t delivered [$];
  bytes_t     current;

  always @(posedge eth_clk)
    if (!eth_rst && stream_valid && stream_ready) begin
      if (stream_kind == RX_BYTE) begin
        current.push_back(stream_data);
      end else begin
        delivered.push_back('{current, stream_kind});
        current.delete();
      end
    end

  // ==========================================================================
  // Checks
  // ==========================================================================
  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string text);
    if (ok) begin
      passed++;
      $display("PASS %s", text);
    end else begin
      failed++;
      $display("FAIL %s", text);
    end
  endtask

  function automatic bytes_t payload(input int length, input int tag);
    bytes_t frame;
    for (int i = 0; i < length; i++) frame.push_back(8'((tag * 37 + i * 11) ^ (i >> 8)));
    return frame;
  endfunction

  // the frame as it enters the FIFO: its bytes and the FCS
  function automatic bytes_t on_wire(input bytes_t frame);
    logic [31:0] fcs;
    fcs = crc32(frame, 0, frame.size());
    for (int i = 0; i < 4; i++) frame.push_back(fcs[8 * i +: 8]);
    return frame;
  endfunction

  function automatic bit same_prefix(input bytes_t got, input bytes_t sent);
    if (got.size() > sent.size()) return 1'b0;
    foreach (got[i]) if (got[i] != sent[i]) return 1'b0;
    return 1'b1;
  endfunction

  task automatic expect_good(input int index, input bytes_t frame, input string name);
    bytes_t sent;
    sent = on_wire(frame);
    if (index >= delivered.size()) begin
      check(1'b0, $sformatf("%s delivered whole with a good end marker (missing)", name));
      return;
    end
    check(delivered[index].kind == RX_GOOD && delivered[index].data == sent,
          $sformatf("%s delivered whole with a good end marker (%0d of %0d bytes, kind %0d)", name,
                    delivered[index].data.size(), sent.size(), delivered[index].kind));
  endtask

  task automatic drain(input int frames);
    stream_ready = 1'b1;
    for (int i = 0; i < 20000 && delivered.size() < frames; i++) @(negedge eth_clk);
    repeat (200) @(negedge eth_clk);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  bytes_t first, exact, late, second, cut, last;
  int     pending_seen = 0;

  always @(posedge rxc) if (dut.marker_pending) pending_seen++;

  initial begin
    repeat (20) @(negedge eth_clk);
    eth_rst = 1'b0;
    repeat (200) @(negedge eth_clk);

    // The parser is stalled. The second frame takes the last FIFO entry
    // with its last byte, so its end marker waits, and the third frame
    // arrives while it waits and is dropped whole.
    @(negedge eth_clk);
    stream_ready = 1'b0;
    first = payload(1514, 1);
    exact = payload(CAPACITY - (1514 + 4 + 1) - 4, 2);
    late  = payload(200, 3);
    phy.send(first);
    phy.send(exact);
    phy.send(late);
    phy.wait_idle();
    repeat (50) @(negedge eth_clk);
    check(dut.marker_pending === 1'b1 && pending_seen > 0, "end marker waits while the FIFO is full");

    drain(2);
    check(delivered.size() == 2, $sformatf("%0d frames delivered after the first stall, 2 expected",
                                           delivered.size()));
    expect_good(0, first, "frame 1");
    expect_good(1, exact, "frame 2, last byte in the last entry");
    check(dropped == 16'd1, $sformatf("dropped count %0d after frame 3, 1 expected", dropped));

    // The FIFO fills in the middle of the fifth frame. Its bytes so far
    // stay in the FIFO and its marker waits, then says dropped.
    stream_ready = 1'b0;
    second = payload(1514, 4);
    cut    = payload(900, 5);
    phy.send(second);
    phy.send(cut);
    phy.wait_idle();
    repeat (50) @(negedge eth_clk);
    drain(4);
    check(delivered.size() == 4, $sformatf("%0d frames delivered after the second stall, 4 expected",
                                           delivered.size()));
    expect_good(2, second, "frame 4");
    if (delivered.size() > 3)
      check(delivered[3].kind == RX_DROPPED && same_prefix(delivered[3].data, on_wire(cut)) &&
            delivered[3].data.size() == CAPACITY - (1514 + 4 + 1),
            $sformatf("frame 5 cut by the full FIFO ends in a dropped marker after %0d of its %0d bytes (kind %0d)",
                      delivered[3].data.size(), cut.size() + 4, delivered[3].kind));
    check(dropped == 16'd2, $sformatf("dropped count %0d after frame 5, 2 expected", dropped));

    // the parser keeps up again
    last = payload(300, 6);
    phy.send(last);
    phy.wait_idle();
    drain(5);
    check(delivered.size() == 5, $sformatf("%0d frames delivered in all, 5 expected", delivered.size()));
    expect_good(4, last, "frame 6 after the stalls");
    check(dropped == 16'd2, $sformatf("dropped count %0d at the end, 2 expected", dropped));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
