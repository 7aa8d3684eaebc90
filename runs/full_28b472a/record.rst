=======================================
Place and Route at 28b472a
=======================================

1 Run
=====

The netlist was synthesized once at 262,144 channels from the RTL of
``a90ac05`` (``flow/synth.sh``), which ``28b472a`` leaves unchanged, and
placed and routed on seeds 1 to 4 side by side with ``flow/pnr.sh`` and
the floorplan of ``28b472a`` (nextpnr-ecp5 0.11.1, ``--placer static``, no
allow-fail or allow-unconstrained option). The crossing, hold and interface
budget checks ran on every seed, and the flash image was built from seed 1
and checked. Table 1 gives the achieved frequencies in MHz.

=============  ========  ========  ========  ========  ========
Clock          Target    Seed 1    Seed 2    Seed 3    Seed 4
=============  ========  ========  ========  ========  ========
sdram_clk      133.33    154.97    150.76    160.00    158.60
core_clk       120.00    135.26    129.30    135.19    131.72
eth_clk        125.00    147.06    138.29    142.13    145.62
link_clk       100.00    125.23    117.12    130.70    125.72
rgmii_rx_clk   125.00    189.83    190.91    183.76    197.47
lvds_clk       200.00    516.80    499.00    516.80    478.47
ref_clk        25.00     245.88    209.56    220.60    215.19
Router1 (s)              107       127       133       122
Run time (s)             478       413       469       441
=============  ========  ========  ========  ========  ========

Every clock is met on every seed, and nextpnr exited 0 on all four. It
lists no hold violation, and ``tools/hold_check.py`` passes every seed. The
crossing check gives 36 crossings and 0 failed on every seed, among them
the new rows First block (``first_block_xfer``, 1.336 ns against 7.5 ns on
seed 1), LED events (``led_eth_sync``, 1.156 ns against 8.0 ns) and LED
levels (``led_link_sync``, 2.219 ns against 40 ns). The Mask pages row is
absent, because the field upgrade is not built. The interface budget check
gives 0 checks not met and 0 open on every seed (``doc/io_timing.rst``
holds the tables of seed 1), ecppack packed all four, and the flash image
of seed 1 passed its check. Every global clock net is routed on every seed
("global clock nets routed: 9 of 9").

2 Cause and Fix
===============

At ``0e7b6c0`` eth_clk was missed on every seed. Four runs between then and
this one decided the changes. Table 2 gives eth_clk, core_clk and sdram_clk
of each on seeds 1 to 4.

==========  ===============================  ===============================  ===============================
RTL         eth_clk                          core_clk                         sdram_clk
==========  ===============================  ===============================  ===============================
0e7b6c0     92.00, 101.83, 111.35, 108.05    128.65, 144.63, 133.10, 129.53   140.79, 142.73, 159.08, 127.70
1b9bba5     121.65, 130.29, 126.39, 121.76   132.98, 137.23, 129.63, 135.35   147.62, 139.06, 145.18, 144.07
1c4e014     107.97, 114.47, 108.52, 115.09   124.46, 137.19, 124.46, 134.23   150.29, 158.33, 135.17, 143.08
63c1f77     140.11, 138.89, 132.84, 141.64   128.82, 105.71, 129.57, 127.88   155.35, 129.25, 132.89, 131.41
28b472a     147.06, 138.29, 142.13, 145.62   135.26, 129.30, 135.19, 131.72   154.97, 150.76, 160.00, 158.60
==========  ===============================  ===============================  ===============================

``1b9bba5`` is the MDIO master and record packer work alone. The MDIO
master now decides the actions of each MDC edge a cycle ahead into
registers of its own, and sits in a region by the register bank, since its
registers had been pulled apart between the bank and the MDIO pins. Its
worst path fell from 10.87 ns to 5.28 ns on seed 1. The packer decides its
time-out a cycle ahead and takes each record into an input register. The
record closer was then the worst path on every seed.

``1c4e014`` adds the status LEDs and the first-block notice to that work.
The closer's worst paths were the packer's input register through the
closer's combinational handshake into the last block delivered (9.26 ns,
seed 1), the reset's compare of the held record into the same register
(8.74 ns, seed 2) and the gap count's compare and two subtractions
(9.22 ns, seed 3). ``a90ac05`` takes the packer's ready from a register,
which holds because the packer lowers it only in the cycle after a take
(asserted in simulation), forms the gap count in a cycle of its own, and
registers the reset's compares in the reset's first cycle.

At ``63c1f77`` (the RTL of ``a90ac05``) eth_clk was met on every seed, but
seeds 2 to 4 missed sdram_clk or core_clk on paths from block RAMs whose
outputs are not registered (4.26 ns from the clock). The link FIFO's RAM
sat on the row at y = 70, 3.4 ns of route from the block path, and the
record FIFO's four RAMs were spread over 18 columns. ``28b472a`` places the
link FIFO's RAM on the row at y = 46 beside the block path and the record
FIFO's RAMs side by side::

  Info: Max frequency for clock 'sdram_clk': 129.25 MHz (FAIL at 133.33 MHz)   63c1f77, seed 2
  Info: Max frequency for clock 'sdram_clk': 150.76 MHz (PASS at 133.33 MHz)   28b472a, seed 2

3 Worst Paths
=============

Table 3 gives the worst path of the three tightest clocks on seed 1.

==========  =====  ================================================================
Clock       ns     Path
==========  =====  ================================================================
eth_clk     6.80   record FIFO RAM output to the closer's last block taken
                   (4.26 ns of it the RAM's clock to output)
sdram_clk   6.45   tile reader command length to the block writer's command
                   enable, 4.98 ns of route
core_clk    7.39   core's record output into the record FIFO's RAM input,
                   5.56 ns of route
==========  =====  ================================================================

4 Utilization
=============

Table 4 gives the utilization of seed 1.

=============  ========  ========
Resource       Used      Device
=============  ========  ========
TRELLIS_COMB   26,427    83,640
TRELLIS_FF     30,021    83,640
DP16KD         93        208
MULT18X18D     2         156
TRELLIS_IO     146       365
EHXPLLL        3         4
DCCA           9         56
=============  ========  ========

5 Not Checked Here
==================

This run is not a ``make full`` from a clean checkout. The synthesis and
the four seeds ran in the development checkout, whose tracked files equal
``28b472a`` apart from the documents. The full-length run, coverage, the
netlist smoke test and the four-state run are recorded in the README with
their commits. The placement picture is that of seed 1
(``placement_seed1.png``).
