=======================================
Place and Route at 0e7b6c0
=======================================

1 Run
=====

The netlist was synthesized once at 262,144 channels from the RTL of
``0e7b6c0`` (``flow/synth.sh``, 198 s) and placed and routed on seeds 1 to 4
side by side with ``flow/pnr.sh`` (nextpnr-ecp5 0.11.1, ``--placer
static``, ``--pre-place flow/floorplan.py``, no allow-fail or
allow-unconstrained option), in a clean clone with ``build/`` empty. The
crossing, hold and interface budget checks ran on every seed with the
tools of ``9a3becc``, whose only changes to the checks are that they find
the PLL output phases through the new global clock buffers. The full-length
run, coverage, the netlist smoke test and the four-state run are not part
of this run. Table 1 gives the achieved frequencies in MHz.

=============  ========  ========  ========  ========  ========
Clock          Target    Seed 1    Seed 2    Seed 3    Seed 4
=============  ========  ========  ========  ========  ========
sdram_clk      133.33    140.79    142.73    159.08    127.70
core_clk       120.00    128.65    144.63    133.10    129.53
eth_clk        125.00    92.00     101.83    111.35    108.05
link_clk       100.00    139.49    141.40    141.40    135.08
rgmii_rx_clk   125.00    183.86    154.27    166.42    158.35
lvds_clk       200.00    478.47    478.47    478.47    499.00
ref_clk        25.00     276.93    280.43    276.32    291.12
Router (s)               244       229       250       230
Run time (s)             864       901       878       813
=============  ========  ========  ========  ========  ========

eth_clk is missed on every seed and sdram_clk on seed 4, so this run does
not meet the bar of every clock on the committed seed and one other. Every
other clock is met on every seed. nextpnr lists no hold violation, the
computed worst hold slack is positive on every clock of every seed, the
crossing check gives 31 crossings and 0 failed on every seed, the
interface budget check gives 0 checks not met and 0 open on every seed
(``doc/io_timing.rst`` holds the tables of seed 1), ecppack packed all
four, and the flash image built from seed 1 passed its check.

Seed 1 now routes in 244 s of router time, like the others. Its stall in
release 1.0 came from the eth reset's routes into slices that held the
record closer's list in LUT RAM (``runs/route_seed1/record.rst``), and the
list is now kept in registers.

2 Global Clocks
===============

Every global clock net is routed on every seed (``tools/pnr_report.py``,
"global clock nets routed: 9 of 9")::

  Info:     routing clock net rgmii_rx_clk using global 0
  Info:     routing clock net ref_clk using global 1
  Info:     routing clock net lvds_clk using global 2
  Info:     routing clock net link_clk using global 3
  Info:     routing clock net sdram_clk using global 4
  Info:     routing clock net eth_tx_clk using global 5
  Info:     routing clock net eth_clk using global 6
  Info:     routing clock net core_clk using global 7
  Info:     routing clock net capture_clk using global 8

In release 1.0 nextpnr promoted nine nets itself and routed eight of them,
and ``$glbnet$core_clk`` carried no routing on any seed, which its timing
report did not show. The RTL now instantiates the nine DCCA buffers, and
nextpnr only marks their nets global. Two runs that decided the form
failed: with ``--no-promote-globals`` every seed stopped in router1 on
``Assertion failure: it->second.pip != PipId() (router1.cc:445)``, which an
eight-register design with one DCCA reproduced, because nextpnr routes as
global only the nets that it marks itself.

3 Worst Paths
=============

Table 2 compares the worst paths of sdram_clk and eth_clk with release 1.0
(``runs/full_5467ac7/record.rst``). Slack is against 7.500 ns and 8.000 ns.

==========  ==============  ================  ================  ====================================
Clock       Seed            5467ac7 (ns)      0e7b6c0 (ns)      Worst path at 0e7b6c0
==========  ==============  ================  ================  ====================================
sdram_clk   1 (committed)   +0.211            +0.397            block writer to the SDRAM channel's
                                                                write push, 7.10 ns
sdram_clk   4               +0.078            -0.331            block writer device register through
                                                                the link FIFO fetch to the write
                                                                push, 7.83 ns, 6.36 ns of route
eth_clk     1 (committed)   +1.064            -2.870            MDIO master, launch register through
                                                                the sequencer's enables, 10.87 ns,
                                                                9.57 ns of route
eth_clk     2               +0.698            -1.820            the same MDIO paths
==========  ==============  ================  ================  ====================================

The buffer manager's mismatch decision and the record closer's
reset-gated output registers, the worst paths of release 1.0, are no longer
critical. The eth_clk miss comes from the MDIO master, which gained the
status poll of the PHY: its registers are spread between the MDIO pins,
the register bank and the packer, and each of four levels of logic
crosses a third of the die. Three runs before this one each moved the
worst eth_clk path, and each change is in this run:

* ``855de23``: 13.06 ns in the MDIO master from the request decode through
  the sequencer's enables to the MDC pin register. Fixed by registering
  the choice of the next access and giving the pins registers of their own.
* ``207d77d``: 11.6 ns from the record closer's pass through the restart
  compare and subtraction into the last block delivered. Fixed by making
  the compare in the decision's compare cycle and subtracting ahead.
* ``e19f13f``: 10.6 ns from the record FIFO's block RAM output through the
  first-record subtraction. Fixed by applying the first record's numbers a
  cycle after the take.

What remains is the MDIO sequencer's enable chain across its spread
registers, the worst eth_clk path of seeds 1, 2 and 4. On seed 3 the worst
is the record closer's update of the last block delivered from a dropped
record's restart compare (8.98 ns). Its next fix is to register the enables of the frame and
bit-index registers in their own cycle, since the sequencer acts only once
every 25 cycles, and to keep the MDIO logic in one region.

4 Utilization
=============

Table 3 gives the utilization of seed 1 against release 1.0.

=============  ========  ========  ========
Resource       5467ac7   0e7b6c0   Device
=============  ========  ========  ========
TRELLIS_COMB   24,416    26,120    83,640
TRELLIS_FF     28,427    29,589    83,640
DP16KD         93        93        208
MULT18X18D     4         2         156
TRELLIS_IO     146       146       365
DCCA           9         9         56
=============  ========  ========  ========

The block writer's squares moved from two multipliers to fabric adders,
which accounts for about 700 of the added cells, and the record path
(link status, MDIO poll, discard, counters) for most of the rest. The
chain matcher is not in the netlist.

5 Not Checked
=============

The full-length run, coverage, the netlist smoke test and the four-state
run were not run on this netlist; the four-state run passed at
``7ab7885``, whose RTL differs in the record closer, the search core's
sent-hit registers and the MDIO master. The placement picture is that of
seed 1 (``placement_seed1.png``).
