=======================================
Full Flow at f5638b0
=======================================

1 Run
=====

``make full`` ran once at ``f5638b0`` in a fresh clone, with no tracked
file changed and an empty ``build/``. The RTL is that of ``a90ac05`` and
the floorplan that of ``28b472a``. The netlist was synthesized at 262,144
channels, placed and routed on seeds 1 to 4 side by side (nextpnr-ecp5
0.11.1, ``--placer static``, no allow-fail or allow-unconstrained option),
and the routed checks, the flash image, the model and protocol checks,
line coverage, the netlist smoke test, the four-state run and the
full-length run followed. Every step passed, and the flow exited 0 after
13,638 s.

The four seeds gave the figures of ``runs/full_28b472a`` to the last
digit, and the bitstream of seed 1 is bit-identical to the one built in
the development checkout for that record. Table 1 gives the clocks in MHz.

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
Run time (s)             382       345       386       337
=============  ========  ========  ========  ========  ========

2 Steps
=======

Table 2 gives each step of ``flow/full.sh`` as ``build/full/steps.txt``
recorded it. The routed checks ran on every seed with the same outcome,
so they are given once.

======================  =======  ========  ==========================================
Step                    Result   Time (s)  Figure
======================  =======  ========  ==========================================
synth                   pass     88        14,169 LUT4, 3,838 CCU2C, 30,264 TRELLIS_FF
pnr_seed1 to 4          pass     337-390   every clock met, 9 of 9 global nets routed
crossings_seed1 to 4    pass     41-49     36 crossings, 0 failed
hold_seed1 to 4         pass     5-6       0 hold violations
io_budget_seed1 to 4    pass     4-5       0 checks not met, 0 open
ecppack_seed1 to 4      pass     -         four bitstreams
flash_image             pass     4         0 checks failed (seed 1 as field and
                                           golden image)
model_selfcheck         pass     33        one full block, both search methods
protocol                pass     159       29 passed, 0 failed
coverage                pass     2,954     97.3 % (4,069 of 4,184 lines)
netlist_smoke           pass     522       3 passed, ``tones_edges`` 19 checks
four_state              pass     42        106 passed, 0 failed
top_full_length         pass     13,335    24 passed, 0 failed, 82 records
======================  =======  ========  ==========================================

The full-length run streamed three full-size blocks with the forwarded
clock at +100 ppm, RXC at -100 ppm and lane skew of 0, 600, 1,200, 1,900
and 2,500 ps. All 82 records reached the host over RGMII equal to the
model's, and 82 records were sent since the last eth reset::

  PASS full_stream (rgmii, link +100 ppm, RXC -100 ppm, skew 0,600,1200,1900,2500 ps, 24 passed, 0 failed, 13276 s)
       block  row 0 to block record  last row to block record  search (read start to block record)
           0       103188.403 us              36059.623 us                      36055.648 us
           1       103188.774 us              36059.986 us                      36056.004 us
           2       103188.721 us              36059.933 us                      36055.966 us
       PASS search times of 3 blocks ..., longest 36060.099 us (block 1), stream block period 67129.607 us, T = 83879.000 us

The search of a block takes 36.056 ms from its read start to its block
record against T = 83.879 ms, 43 % of the block time.

3 Not Checked Here
==================

The Ethernet unit's netlist comparison is not a step of this commit's
``make full``. It ran at ``9fc5ffd``, whose ``flow/full.sh`` includes it,
on the same RTL (``doc/verification.rst``, Section 4). The commits after
``f5638b0`` change tests, test models, scripts and documents only, so
this run stands for their RTL and layout. Coverage was measured with the
testbenches of ``f5638b0`` and counts none of the top-level cases added
later. The placement picture is that of seed 1 (``placement_seed1.png``).
