===========================================
Full-Size Place and Route at 33aed77
===========================================

1 Run
=====

Commit ``33aed77`` joins the registered write ready of the SDRAM port
(``cbb3407``), the split transmit byte select (``42e13a4``), the record
closer's replay of unsent closing records (R55), the gap record for hits
lost in an eth reset (R48), the held slot return (R54) and the normalizer's
reset (R53). It was synthesized at 262,144 channels by ``flow/synth.sh`` and
placed and routed by ``flow/pnr.sh`` on seeds 1 to 4 side by side, from a
clean clone of the commit, with the router and placer of the release flow.
Table 1 gives the achieved frequencies in MHz.

=============  ========  ========  ========  ========  ========
Clock          Target    Seed 1    Seed 2    Seed 3    Seed 4
=============  ========  ========  ========  ========  ========
sdram_clk      133.33    137.19    139.86    145.54    134.73
core_clk       120.00    143.68    144.49    138.50    143.25
eth_clk        125.00    144.18    136.95    139.28    141.08
link_clk       100.00    147.73    151.22    143.80    156.37
rgmii_rx_clk   125.00    183.99    191.61    192.27    188.50
link_eclk      200.00    516.80    478.47    516.80    499.00
ref_clk        25.00     284.25    294.55    269.98    275.33
Run time (s)             3,552     982       704       997
=============  ========  ========  ========  ========  ========

Every seed meets every clock. On each of them the crossing check gives 31
crossings and 0 failed, the hold check finds no violation, the interface
budget check gives 0 checks not met and 0 open, and ecppack packed the
routed design. Utilization is 24,416 TRELLIS_COMB, 28,427 TRELLIS_FF and
93 DP16KD.

2 Seed 1
========

Seed 1 placed normally but took 3,552 s to route, 3.6 to 5 times
the other seeds. The router's remaining arcs fell to about 22,000 after 140,000
iterations and then stayed there for batches of up to 625 s each, before
it finished at 175,000 iterations::

  Info:     142000 |    17051     121761 |  630   370 |     22593|     625.11    1499.26|
  Info:     155000 |    19432     132376 |  179   821 |     15287|       1.24    1805.16|
  Info:     175000 |    22616     147796 |   36   802 |       395|       0.75    3048.81|

Read while it was still routing, the log's last clock lines were the
placer's estimates, which the summary tool took as results.
``tools/pnr_report.py`` now takes clock figures only after the router's
end, and ``flow/pnr.sh`` stops a run after 90 minutes and reports it
failed, so a run that stalls in routing can neither pass nor hold up
``make full`` for good.

3 Router
========

The same netlist was routed with ``--router router2`` on all four seeds,
to see whether the congestion of seed 1 is the router's. Router2 finished
each seed in 86 to 104 s, but missed core_clk (85.6 to 104.4 MHz) and
sdram_clk (83.5 to 106.5 MHz) on every seed and eth_clk on three of them.
The release flow therefore keeps the default router.

4 Worst Paths
=============

Table 2 gives the worst path of the three clocks with the least margin,
as logic and route delay in ns.

=============  ======  =====  =====  ================================================
Clock          Seed    Logic  Route  Path
=============  ======  =====  =====  ================================================
sdram_clk      2       1.65   5.49   buffer manager apply_mismatch to write_valid
sdram_clk      4       1.65   5.77   word credit relay of port A to send_load enable
eth_clk        2       1.04   6.26   closer reset to the out_data registers' LSR
core_clk       3       1.65   5.57   core out_read to the record FIFO's RAM input
=============  ======  =====  =====  ================================================

The record closer's output registers sit in the process with the
asynchronous reset but have no reset value of their own, so yosys gates
their load with the reset through LSR, and the eth reset net crosses the
die to reach them. Moving them to a process of their own removes the
path. The core_clk path runs through the block-record replacement of R48
at the core's record output. Neither was changed for this run.

5 Not Checked
=============

The cause of seed 1's slow routing was not found. The netlist smoke test, the four-state run and the
full-length run belong to the release run and were not repeated here.
