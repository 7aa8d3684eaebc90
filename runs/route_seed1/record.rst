==================================
Routing Time of Seed 1
==================================

1 Runs
======

The netlist was synthesized once at 262,144 channels from the RTL of
``6f675b8``, which is the RTL of release 1.0 (``5467ac7``). Seed 1 was
placed and routed by ``make pnr SEED=1`` at ``6f675b8``, and seeds 2 to 4
by ``flow/pnr.sh`` at ``2706284``, which only adds the congestion dump of
``flow/dump_congestion.py`` before routing. The four runs went side by
side on a machine shared with other simulation jobs (load average about
18 on 15 cores), so their wall times are longer than those of the release
run. Table 1 gives the achieved frequencies in MHz, nextpnr's router time
and the wall time of each run.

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
Router (s)               4,783     447       201       463
Run time (s)             5,170     835       573       999
=============  ========  ========  ========  ========  ========

Every frequency equals that of the release run, as nextpnr is deterministic
for one netlist and seed. Seed 1 finished 230 s short of the 90-minute
limit of ``flow/pnr.sh``. Three stretches of its routing took 3,782 s of
the 4,783 s, in batches of 1,000 arcs that took up to 1,695 s each::

  Info:      47000 |     4519      42480 |  513   487 |     91626|     131.02     303.13|
  Info:     142000 |    17051     121761 |  630   370 |     22593|     797.05    1761.82|
  Info:     156000 |    20023     132785 |  591   409 |     15400|    1694.61    3983.70|

The stretches are iterations 45,000 to 48,000 (302 s), 140,000 to
144,000 (1,785 s) and 155,000 to 156,000 (1,695 s). The other 167,000
iterations took about 1,000 s together.

2 Cause
=======

Seed 1 was placed and routed once more with ``--debug-router``, its output
going through ``tools/router_trace.py``, which times every arc that
router1 routes. The placement is the same as that of the run above. The
traced run was stopped at iteration 142,937, inside the second stretch,
to meet the deadline. Up to there, 2,389 s of routing were traced, and one
net took 91 % of them (``trace_seed1.txt``)::

  142937 arcs, 2389.3 s from iteration 0
  net                                                   arcs   seconds  visited/arc
  eth_rst                                               9253    2166.8        24192
  core_status[161]                                     21302      24.1          137

From iteration 140,000 on, eth_rst took 1,565 s of 1,569 s, with 65,513
wires visited per arc against a median of 61 for all arcs. Table 2 gives
the sink tiles that took the most time.

==========  =======  =======  ==============================================
Tile        Arcs     Time     Cells
                     (s)
==========  =======  =======  ==============================================
X120/Y14    636      878.5    ``closer.unsent_first`` LUT RAM, packer
                              ``settle`` registers
X121/Y16    871      413.8    the same
X121/Y15    633      319.4    the same
X120/Y15    502      267.5    the same
X121/Y25    414      194.7    ``search.out_queue`` LUT RAM, ``record_fifo``
                              read-side registers
==========  =======  =======  ==============================================

In the first four tiles, eth_rst was routed 2,541 times to only 16 sinks,
the LSR inputs of the packer's ``settle`` registers, and this took 1,874
s. The record closer keeps its list of unsent closing records
(``unsent_first`` and ``unsent_count``, 4 by 32 bits each) in LUT RAM.
The write enable of a LUT RAM takes the tile's LSR1 wire (pips
``LSR1 -> WRE0_SLICE`` and ``LSR1 -> WRE1_SLICE``), so every register
placed in that tile must take its reset from LSR0. In the routing graph
of ``X121/Y16``, LSR0 is fed by twelve H02 and V00 wires, which also feed
LSR1 and the neighbouring tiles, and by seven globals. Seed 1 placed five ``unsent_first``
tiles as one block at x 120 to 121, y 14 to 16, and filled their
registers with ``settle`` bits reset by eth_rst. The router kept ripping
up and rerouting the same eth_rst arcs into this block, and each reroute
of this net (2,102 sinks over x 67 to 124, y 2 to 84) searched tens of
thousands of wires. The dump before routing names the block::

  LUT RAM tiles 339, with a second LSR net 43
       5  120,14 120,15 121,14 121,15 121,16  eth_rst (2102)

The third stretch (155,000 to 156,000) was not traced, so its nets are
not known.

The floorplan regions are not the cause. The tiles of Table 2 hold no
cell that ``flow/floorplan.py`` confines, and the routing demand of every
region is nearly the same on all four seeds. Table 3 gives the mean and
peak demand per tile (net bounding boxes, RUDY) from
``flow/dump_congestion.py``. The block region has the highest demand on
every seed, and seeds 2 to 4 route it in 201 to 463 s. The floorplan was
therefore left unchanged.

=========  ============  ============  ============  ============
Region     Seed 1        Seed 2        Seed 3        Seed 4
=========  ============  ============  ============  ============
sdram_a    47.3 / 160.2  46.4 / 151.9  46.3 / 138.1  47.6 / 147.2
sdram_b    25.7 / 164.4  31.7 / 167.4  23.2 / 163.8  31.9 / 125.3
block      58.5 / 164.4  55.5 / 167.4  56.4 / 163.8  56.9 / 136.1
device     25.2 / 164.4  24.7 / 167.4  25.1 / 163.8  25.2 / 147.2
=========  ============  ============  ============  ============

3 Netlist Change Tried
======================

The record closer's two lists were mapped to registers by the synthesis
attribute ``(* ram_style = "logic" *)`` on ``unsent_first`` and
``unsent_count`` in ``rtl/top/record_closer.sv``, on the RTL of
``6f675b8`` and the flow of ``02ba7a8``. The attribute changes no
simulation. Synthesis gave 256 registers and 156 LUTs more and 16
TRELLIS_DPR16X4 fewer. The change is not part of this branch, because the
RTL belongs to its own owners. Table 4 gives the results in MHz.

=============  ========  ========  ========  ========  ========  ========
Clock          Target    Seed 1    Seed 2    Seed 3    Seed 4    Seed 5
=============  ========  ========  ========  ========  ========  ========
sdram_clk      133.33    156.47    149.77    137.32    122.52    125.27
core_clk       120.00    139.18    143.43    134.54    141.02    141.88
eth_clk        125.00    139.39    130.51    148.94    135.39    132.00
link_clk       100.00    144.74    161.29    158.58    156.86    146.01
rgmii_rx_clk   125.00    190.19    176.03    188.29    186.85    195.96
link_eclk      200.00    516.80    499.00    516.80    499.00    516.80
ref_clk        25.00     232.67    266.38    249.44    253.23    274.95
Router (s)               307       341       182       267       229
Run time (s)             1,201     1,055     778       940       794
=============  ========  ========  ========  ========  ========  ========

Seed 1 routed in 307 s (placement in ``placement_registers_seed1.png``),
and the largest block of LUT RAM tiles with a second LSR net in its dump
is on core_rst::

  LUT RAM tiles 323, with a second LSR net 28
       5  121,20 121,21 122,20 122,21 123,21  core_rst (391)

Seeds 4 and 5 miss sdram_clk at 122.52 and 125.27 MHz, both on the block
writer's ``write_idle`` path (1.48 ns of logic and 6.69 or 6.51 ns of
route), which lies in the block region. With this change the bar of the
committed seed and one other is met, but not every seed, where the
netlist of ``6f675b8`` met sdram_clk on seeds 1 to 4. The change removes
the one block of LUT RAM that stalled seed 1. It does not keep eth_rst
from other LUT RAM tiles, such as ``X121/Y25``, and such a block does not
always stall the router. Seed 3 at ``6f675b8``, placed again with the
dump of ``02ba7a8`` and stopped before routing, has one of 11 tiles on
core_rst and eth_rst, and routed in 201 s::

  LUT RAM tiles 339, with a second LSR net 39
      11  117,25 117,26 118,26 119,25 119,26 120,25 121,24 121,25 121,26 122,26 123,26  core_rst (391) eth_rst (2102)

Driving eth_rst through a DCCA onto a global was also tried. Seeds 1 to 4
routed in 185 to 383 s, but nextpnr left eth_rst without any routing
(Section 4), so these runs prove nothing and the change was dropped.

Table 5 compares seed 1 before and after.

======================================  ========  ==================
Seed 1                                  6f675b8   Lists in registers
======================================  ========  ==================
Router (s)                              4,783     307
Run time (s)                            5,170     1,201
LUT RAM tiles of the record closer      16        0
sdram_clk (MHz)                         137.19    156.47
core_clk (MHz)                          143.68    139.18
eth_clk (MHz)                           144.18    139.39
======================================  ========  ==================

4 core_clk Global Not Routed
============================

The DCCA trial showed that nextpnr 0.11.1 routes at most eight globals
that drive a pin other than a register clock, and skips any further one
without a message. A block RAM clock (DP16KD ``CLKA``, ``CLKB``) counts as
such a pin. Seven of the nine globals of the design drive block RAM
clocks, the PLL input or ECLKSYNCB, but nextpnr hands out globals 0 to 7
in cell order, and capture_clk and eth_tx_clk, which drive clock pins
only, took globals 4 and 1. core_clk came last and was skipped.
The log lists eight lines ``routing clock net ... using global N`` and
none for core_clk, ``$glbnet$core_clk`` has no routing in ``routed.json``
on every run of this record, and in the configuration of seed 3 only 34
of the 3,043 tiles with core_clk registers have any clock arc. The timing
report still passes core_clk. Release 1.0 has the same netlist and
placement, so its core_clk figures are not routed results either. No fix
was tried here.

5 Not Checked
=============

The third stretch of seed 1 was not traced. The crossing, hold and
interface budget checks, ecppack and the simulations were not run on any
run of this record. The ``make pnr SEED=1`` run finished routing, but
``flow/pnr.sh`` was edited while it ran, so bash failed on the changed
script after nextpnr had exited and wrote neither the time, the exit code
nor the bitstream. The run time is taken from the times of ``pnr.log``
(14:11:58 to 15:38:08) and the exit from the log's ``Program finished
normally``. The register change was placed and routed on five seeds only
and was not simulated.
