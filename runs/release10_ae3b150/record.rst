=========================================
Release 1.0 Image at ae3b150
=========================================

1 Runs
======

The release 1.0 image (``FIELD_UPGRADE`` = 0) of ``ae3b150``, the first
commit whose sources also build release 1.1, was synthesized at 262,144
channels and placed and routed on seeds 1 to 4 side by side with ``make
synth`` and ``make pnr SEED=N`` (nextpnr-ecp5 0.11.1, ``--placer static``,
no allow-fail or allow-unconstrained option). The release 1.0 logic is
kept by generate blocks, but the netlist is new. Synthesis gave 14,173 LUT4
and 3,836 CCU2C against 14,169 and 3,838 at ``a90ac05``, with the same
30,264 TRELLIS_FF and 93 DP16KD, because yosys's LUT mapping changes with
the names of the added ports and fields. The seed-1 bitstream therefore
differs from that of ``runs/full_f5638b0``.

Every clock is met on all four seeds. Table 1 gives the clocks in MHz.

=============  ========  ========  ========  ========  ========
Clock          Target    Seed 1    Seed 2    Seed 3    Seed 4
=============  ========  ========  ========  ========  ========
sdram_clk      133.33    151.63    156.99    155.62    161.03
core_clk       120.00    130.06    139.20    135.46    138.73
eth_clk        125.00    136.37    128.11    148.63    146.31
link_clk       100.00    123.43    128.34    116.67    141.76
rgmii_rx_clk   125.00    155.76    148.68    183.32    186.25
lvds_clk       200.00    478.47    476.87    478.47    478.47
ref_clk        25.00     222.77    219.59    238.38    225.89
Run time (s)             286       346       299       300
=============  ========  ========  ========  ========  ========

On every seed ``tools/crossing_check.py`` gave "36 crossings, 0 failed",
``tools/hold_check.py`` passed and ``tools/io_budget.py`` gave "0 checks
not met, 0 open". Seed 1 used 26,437 TRELLIS_COMB, 30,021 TRELLIS_FF and
93 DP16KD.

The flash image built by ``tools/flash_image.py`` with this seed-1
bitstream as golden image and the seed-1 bitstream of release 1.1
(``runs/upgrade_7af9c2e``) as field image passed its check::

  boot    loads the field image, USERCODE 0x00000000
  /tmp/flash.bin: 0 checks failed

2 Not Checked Here
==================

The least margin is eth_clk on seed 2 (128.11 MHz, 2.5 % over 125). The
full-length run, line coverage, the netlist smoke test, the Ethernet
netlist comparison and the four-state run were not repeated on this
netlist. They passed on the RTL of ``a90ac05`` (``runs/full_f5638b0``),
whose release 1.0 logic this image keeps.
