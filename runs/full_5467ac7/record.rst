===========================================
Release 1.0 Run at 5467ac7
===========================================

1 Run
=====

Release 1.0 is commit ``5467ac7``. Every figure below comes from one
``make full`` (``flow/full.sh``) in a clean checkout of that commit with
``build/`` empty: synthesis at 262,144 channels, place and route on
seeds 1 to 4 side by side (nextpnr-ecp5 0.11.1, ``--placer static``,
``--pre-place flow/floorplan.py``, no allow-fail or allow-unconstrained
option), the crossing, hold and interface budget checks of every seed, the
flash image of seed 1, the model self-check, the protocol models, line
coverage, the netlist smoke test, the four-state run and three full-size
blocks in Verilator. Seed 1 is the committed seed. Table 1 gives the
achieved frequencies in MHz.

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
nextpnr exit             0         0         0         0
Run time (s)             3,025     557       370       595
=============  ========  ========  ========  ========  ========

Every seed meets every clock, and nextpnr lists no hold violation. The
placement and routing are the same as those of ``33aed77``
(``runs/full_33aed77/record.rst``), whose only RTL difference is the
start value of zero of four control registers in the record closer and
packer, which synthesis already gave them. Seed 1 again
spent most of its time with about 22,000 arcs left in the router.

Table 2 gives the utilization of seed 1 as nextpnr reports it.

=============  ========  ========  =======
Resource       Used      Device    Share
=============  ========  ========  =======
TRELLIS_COMB   24,416    83,640    29 %
TRELLIS_FF     28,427    83,640    33 %
DP16KD         93        208       44 %
MULT18X18D     4         156       2 %
TRELLIS_IO     146       365       40 %
EHXPLLL        3         4         75 %
=============  ========  ========  =======

2 Checks of the Routed Seeds
============================

Table 3 gives the computed worst hold slack of each clock in ns
(``tools/hold_check.py``, least routed delays less the speed-8 hold
time).

==============  ========  ========  ========  ========
Clock           Seed 1    Seed 2    Seed 3    Seed 4
==============  ========  ========  ========  ========
sdram_clk       0.110     0.088     0.113     0.115
capture_clk     0.787     0.713     0.719     0.719
core_clk        0.115     0.113     0.094     0.113
eth_clk         0.110     0.118     0.110     0.099
link_clk        0.110     0.110     0.115     0.108
rgmii_rx_clk    0.158     0.185     0.117     0.204
link_eclk       0.456     0.456     0.456     0.456
ref_clk         0.358     0.186     0.360     0.193
==============  ========  ========  ========  ========

The crossing check gives 31 crossings and 0 failed, setup and hold, on
every seed, and the interface budget check gives 0 checks not met and 0
open on every seed (``doc/io_timing.rst`` holds the tables of seed 1).
ecppack packed all four routed designs, and the flash image built from
seed 1 passed its check (0 checks failed).

3 Worst Paths
=============

Table 4 gives the worst path of the three clocks with the least margin on
each seed, as logic and route delay in ns.

=========  ====  =====  =====  ==================================================
Clock      Seed  Logic  Route  Path
=========  ====  =====  =====  ==================================================
sdram_clk  1     1.65   5.63   buffer manager apply_mismatch to write_entry
sdram_clk  4     1.65   5.77   word credit relay of port A to send_load enable
eth_clk    1     0.94   6.00   parser job_valid to the transmitter's phase enable
eth_clk    2     1.04   6.26   closer reset to the out_data registers' LSR
core_clk   3     1.65   5.57   core out_read to the record FIFO's RAM input
=========  ====  =====  =====  ==================================================

Seed 4 meets sdram_clk by 0.08 ns. The buffer manager's mismatch decision
is the worst sdram_clk path of seeds 1 and 2, and with 5.5 ns of route it
is the next to register. The record closer's output registers sit in the
process with the asynchronous reset but have no reset value of their own,
so yosys gates their load with the reset through LSR, and the eth reset
net crosses the die to reach them on seeds 2 and 4.

4 Simulation and Models
=======================

Table 5 gives the other steps of the run with their results and wall
times. Synthesis ran first, and the others beside the place and route of
the four seeds.

=====================  ================================================  ========
Step                   Result                                            Time (s)
=====================  ================================================  ========
synthesis              262,144 channels, no error                        111
model self-check       5 passed, 0 failed, tree equal to direct sums     48
protocol models        40 passed, 0 failed (budget 300 s)                207
line coverage          22 passed, 0 failed, 96.3 % (3,284 of 3,411),     2,624
                       every unhit line with a reason
netlist smoke test     3 passed, 0 failed (19 checks of the case)        484
four-state run         2 passed, 0 failed (106 checks)                   43
full-length run        1 passed, 0 failed (22 checks), three blocks      10,354
=====================  ================================================  ========

The whole ``make full`` ended with exit 0 after 10,701 s, every step
passing, in a checkout with no tracked file changed. The full-length run
streamed three full-size blocks with the link at +100 ppm, RXC at
-100 ppm and lane skew of 0, 600, 1,200, 1,900 and 2,500 ps. All 96 rows
were good, the three blocks were complete with none lost, and the 82
records over RGMII equal the model's. Table 6 gives the times of each
block.

=====  =====================  ====================  ====================
Block  Last row to block      Search (read start    First to last tile
       record (ms)            to block record, ms)  (ms)
=====  =====================  ====================  ====================
0      36.059                 36.055                35.841
1      36.058                 36.054                35.841
2      36.059                 36.055                35.842
=====  =====================  ====================  ====================

Each search takes 43 % of T = 83.879 ms and 54 % of the stream's block
period at +100 ppm (67.13 ms), so the core keeps up with the sustained
100,007,936 samples/s. The log gives::

    CLOCKS link 100.0 ppm, RXC -100.0 ppm, lane skew 0 600 1200 1900 2500 ps, CHANNELS 262144
    rgmii: 82 records received, 82 compared
    PASS records over RGMII equal the model's
    link: rows good 96, CRC errors 0, length errors 0, alignment losses 1
    sdram: blocks started 3, complete 3, lost 0, rows dropped 0

The one alignment loss is the frame time-out of 5.24 ms in the idle link
after the last row, when no block was being written.

5 Not Checked
=============

Clock-tree skew within a clock is checked by no tool, and the fast corner
of the interface budgets is taken from the least routed delays
(Interface Timing Budgets, Section 1). The cause of seed 1's long routing
was not found.
