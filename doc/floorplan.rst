===========
Floorplan
===========

1 Design
========

The floorplan keeps each SDRAM controller beside the pins of its own
device and the block path between the two, so that every route across the
die runs between registers of an ``sdram_relay``. nextpnr-ecp5 places the
rest of the design freely, apart from the MDIO master, which is kept
beside the Ethernet register bank. The regions are made by
``flow/floorplan.py``, which ``flow/pnr.sh`` runs with ``--pre-place``
after packing. It confines
cells by their hierarchical names and stops the run when one of its rules
matches no cell, so a renamed unit cannot leave the floorplan silently.

Coordinates are nextpnr tile coordinates of the LFE5U-85F. x runs from 0 at
the left edge to 126 at the right edge, and y from 0 at the top edge to 95
at the bottom edge. Logic tiles span x 2 to 124 and y 2 to 93, the block
RAM rows lie at y 22, 46, 70 and 82, and the multiplier rows at y 10, 34
and 58. Table 1 gives the pins that fix the two controllers.

============  ==============================================================
Device        Pins
============  ==============================================================
SDRAM A       top edge (y 0): address x 6 to 20, commands x 49 to 56, DQ and
              DQM x 69 to 116
SDRAM B       right edge (x 126): DQ and DQM y 47 to 83, commands y 86 to
              89. Address on the bottom edge (y 95), x 107 to 121
============  ==============================================================

2 Regions
=========

Table 2 gives the four regions, with their corners inclusive.

========  ====================  =================================================
Region    x0, y0, x1, y1        Cells
========  ====================  =================================================
sdram_a   40, 2, 120, 24        ``sdram[0].controller``, ``sdram[0].channel.port``,
                                ``phy_a`` fabric registers
sdram_b   100, 44, 124, 93      ``sdram[1].controller``, ``sdram[1].channel.port``,
                                ``phy_b`` fabric registers
block     80, 26, 116, 60       ``writer``, ``manager``, ``reader`` (with the
                                normalizer and tile gain), both
                                ``sdram[i].channel.sender``, ``link_stage``
mdio      78, 62, 108, 86       ``ethernet.management``
========  ====================  =================================================

The reasons are as follows:

* sdram_a covers the top strip from just left of the command pins to the
  right end of the DQ pins and reaches down to the block RAM row at y 22,
  where the two DP16KD of the page FIFO sit. The address pins at x 6 to 20 lie outside
  it. They are fed from the controller's output registers over a full
  cycle.
* sdram_b covers the right edge beside DQ and the commands and includes the
  block RAM rows at y 46, 70 and 82 for the page FIFO.
* block lies between the two controllers, next to the tile buffer's block
  RAM row at y 46, and holds multiplier sites of the rows at y 34 and 58
  for the statistics and the normalizer. Its centre lies about 20 rows
  below sdram_a and next to the upper end of sdram_b.
* mdio lies beside the Ethernet register bank and reaches toward the right
  edge. On every seed of the runs at ``2eb0ff9`` and ``acadffb`` the
  middle 80 % of the bank's cells lay within x 66 to 98 and y 54 to 77.
  Left free, the MDIO master's registers were split between the bank and
  the MDIO and PHY reset pins at the upper right edge, and its launch
  decision reached 8.47 ns on seed 1 at ``acadffb``. With the region, the
  RTL of ``8d5d3fa`` and ``flow/pnr.sh`` on seed 1, its worst path was
  5.28 ns. The MDC and MDIO pin registers are in the region too, because
  they run at 2.5 MHz (Table 12 of ``doc/io_timing.rst``). LUTs of the
  register bank's read path whose names come from MDIO nets are confined
  with them.

The relay registers are assigned by stage. The launch stage sits with the
sending end, the landing stage with the receiving end, and the middle
stage is free. LUTs whose names come from a relay net belong to the logic
next to the relay and are left free. Table 3 gives the assignment.

========================  ==========  ==========
Relay                     Stage 0     Stage 2
========================  ==========  ==========
``command_relay``         block       controller
``data_relay``            block       controller
``command_credit_relay``  controller  block
``word_credit_relay``     controller  block
``read_relay``            controller  block
``status_relay``          controller  block
========================  ==========  ==========

The search core, the tile buffer, the link receiver and the rest of the
Ethernet unit are not confined.

3 Placement
===========

The picture ``runs/full_5467ac7/placement_seed1.png`` shows the committed
seed 1 of the release 1.0 run (red search core, blue block path and
controllers, green Ethernet, orange link receiver, magenta block RAMs, cyan
multipliers, white I/O). Controller A is placed at the left end of its
region on every seed, pulled toward its address pins. In the runs at
``c72e757`` and ``ffdb6f3`` the free middle relay stages were mostly placed
next to one end of their hop, so one segment of up to about 45 tiles
carries the distance. No relay segment was among the worst sdram_clk paths
of any seed. The run records under ``runs/`` give the figures.

In the runs of ``flow/pnr.sh`` on seeds 1 to 4 at ``cbb3407``, the page
FIFO of port A and its output buffer were placed at x 93 to 120, beside
the DQ pins, and its command FIFO at x 44 to 53 beside the controller. The
region lets the two DP16KD of one page FIFO sit far apart, and on seed 3
they were placed at x 64 and x 109. The route from the block RAM output to
``send_word`` (7.03 ns, of which 4.26 ns is the block RAM's clock to
output) was the worst sdram_clk path of that seed.
