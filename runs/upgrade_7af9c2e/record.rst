=======================================
Release 1.1 Place and Route at 7af9c2e
=======================================

1 Runs
======

The release 1.1 image (``FIELD_UPGRADE`` = 1, mask and chaining) was
synthesized at 262,144 channels and placed and routed on seeds 1 to 4 side
by side with ``make pnr UPGRADE=1`` (nextpnr-ecp5 0.11.1, ``--placer
static``, the floorplan of release 1.0, no allow-fail or
allow-unconstrained option). The RTL, constraints and flow scripts of
``7af9c2e`` equal those of the commit that records this run. The synthesis
gave 16,545 LUT4, 4,334 CCU2C, 455 DPR16X4, 33,308 TRELLIS_FF and 110
DP16KD, 17 DP16KD more than release 1.0 (12 chain tables, 2 mask pages, 2
mask copies and the shadow mask).

Every clock is met on all four seeds. Table 1 gives the clocks in MHz.

=============  ========  ========  ========  ========  ========
Clock          Target    Seed 1    Seed 2    Seed 3    Seed 4
=============  ========  ========  ========  ========  ========
sdram_clk      133.33    149.30    145.75    150.22    148.74
core_clk       120.00    130.96    131.23    122.13    122.09
eth_clk        125.00    146.95    138.48    138.89    152.09
link_clk       100.00    106.09    122.09    105.59    111.61
rgmii_rx_clk   125.00    171.38    172.53    170.65    155.74
lvds_clk       200.00    478.47    478.47    479.85    499.00
ref_clk        25.00     196.08    178.70    189.36    175.99
Run time (s)             504       461       412       446
=============  ========  ========  ========  ========  ========

On every seed ``tools/crossing_check.py`` gave "37 crossings, 0 failed",
the Mask pages row of Table 11 now among them (``mask_ram.pages.half.ram``,
2 DP16KD, eth to sdram), ``tools/hold_check.py`` passed and
``tools/io_budget.py`` gave "0 checks not met, 0 open". Seed 1 used 30,911
TRELLIS_COMB, 33,065 TRELLIS_FF and 110 of 208 DP16KD.

2 Cause and Fix
===============

The first four-seed run, at ``556ca7a``, missed eth_clk on every seed
(120.22, 120.47, 123.23 and 117.22 MHz). Its worst path ran from the record
FIFO's block RAM output into the record closer's chain record decode::

  clk-to-q  4.10  4.10 Source record_fifo.mem.0.3.DOA14
  ...
  setup     0.00  8.32 Source closer.target_TRELLIS_FF_Q_22.DI
  4.82 ns logic, 3.50 ns routing

A stream stage now registers the record FIFO output ahead of the closer at
``FIELD_UPGRADE`` = 1 (design review row U17). At ``7b46391`` eth_clk
reached 138.70 to 150.67 MHz, but core_clk missed on seed 3 (118.15 MHz).
The chain matcher then took its first-hit flag and its window-edge
decisions from flip-flops, and its start channel RAMs use the DP16KD output
registers, which gave the figures of Table 1.

=========  ========================  ========================  ========================
Seed       556ca7a (core, eth)       7b46391 (core, eth)       7af9c2e (core, eth)
=========  ========================  ========================  ========================
1          134.79, 120.22            125.69, 138.70            130.96, 146.95
2          127.02, 120.47            129.58, 150.67            131.23, 138.48
3          130.38, 123.23            118.15, 149.14            122.13, 138.89
4          121.34, 117.22            135.03, 143.84            122.09, 152.09
=========  ========================  ========================  ========================

The worst core_clk path on seeds 3 and 4 runs from the search core's output
stage through its LUT RAM entries into the record FIFO write data (7.04 to
7.09 ns), as the core's record output does in release 1.0. Out of context
the search core with the chain matcher reaches 145.58 and 147.86 MHz on
seeds 1 and 2 against the 160 MHz of a third above its clock.

3 Not Checked Here
==================

The full-length run, line coverage, the netlist smoke test, the Ethernet
netlist comparison and the four-state run were not made on release 1.1,
and ``make full``, which now runs all of them for both images, has not been
run. The bitstreams packed, and the seed-1 bitstream passed the flash image
check as field image beside the release 1.0 image of
``runs/release10_ae3b150``.
