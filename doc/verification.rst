=========================
Release Verification
=========================

1 Checks
========

The top-level testbench of ``tests/top`` is the basis of the release
checks. They measure its line coverage of the RTL, run one of its cases on
the synthesized netlist, run the Ethernet unit's netlist beside its RTL and
look for unknown values after reset in a four-state simulator. Each check
is a script in ``tests/release`` that builds into ``build/release``, ends
with the line ``N passed, N failed`` and exits non-zero when a step fails
or cannot run. All of them run at ``CHANNELS`` = 4,096 and
``STABLE_CYCLES`` = 50, the settings of the top-level testbench. None of
them is part of CI.

Table 1 lists the checks and their bars.

=======================  ===========  ==========================================
Script                   Simulator    Pass condition
=======================  ===========  ==========================================
``coverage.sh``          Verilator    RTL line coverage of the CI
                                      testbenches at least 90 %, every
                                      testbench passing or a known miss,
                                      every unhit line with a current reason
``netlist_smoke.sh``     Verilator    records of ``tones_edges`` on the
                                      synth_ecp5 netlist equal the model's
``eth_compare.sh``       Verilator    every output of the ``eth_top`` netlist
                                      equals that of the RTL in every eth_clk
                                      cycle of ``tones_edges``
``four_state.sh``        Icarus       no X or Z on a top-level output or on a
                                      unit-boundary control signal once its
                                      domain has been out of reset for 8
                                      cycles, and both SDRAM controllers
                                      initialized
=======================  ===========  ==========================================

Table 2 gives the results and the commit of each run. The runs at
``f5638b0`` are steps of one ``make full`` (``runs/full_f5638b0``), where
the netlist smoke test (19 checks) and the four-state run also passed.
The runs at ``c008d62`` and ``1b51d47`` were made in fresh clones.

=======================  ===========  ==========================================
Check                    Commit       Result
=======================  ===========  ==========================================
Line coverage            c008d62      PASS, 97.3 % (4,069 of 4,184 lines) by
                                      every CI testbench, each of the 115
                                      unhit lines with a reason, 11 of them
                                      test gaps (Section 2.2)
Netlist smoke test       1b51d47      PASS, 20 passed, 0 failed
Ethernet unit netlist    9fc5ffd      PASS, no output difference in 394,853
                                      cycles, 219 registers compared (RTL
                                      of a90ac05)
Four-state run           1b51d47      PASS, 106 passed, 0 failed
=======================  ===========  ==========================================

2 Top-Level Testbench and Line Coverage
=======================================

2.1 Top-level testbench in CI
-----------------------------

CI runs every case of the set ``ci`` of ``tests/top/cases.txt`` through
``tests/top/run.sh`` in the RGMII mode at 4,096 channels, after one build,
one case per core. The set holds the short frame cases (tones, seams,
edges, threshold 0, sequence restarts, a repeated row and settings commits
at row 0), the error cases (clock stops, a CRC error and a short frame),
and a reset of each clock domain alone in mid-traffic. After every link,
sdram and core release the testbench checks the first access at a port of
that domain, and after every request it checks a host request that starts
on RXD in the first RXC cycle after the release. Two cases release a reset
within about 1 us of a block boundary and check the recovery bound of
Section 10.3 of the specification, and one stops the forwarded clock for
200 us and reads the link status during the stop. More than half of the
CI cases run with the link at +100 or -100 ppm against the reference
clock, RXC at the opposite sign, and lane skew of up to one bit time. The
Top-Level Testbench notes in ``tests/top`` give the checks, the settings
of each case and the results.

A second build of the testbench, beside the first, has ``FIELD_UPGRADE``
set to 1 (release 1.1). CI runs on it the cases that declare the field
upgrade, ``chain_commits``, ``chain_sdram_mask``, ``chain_eth_reset`` and
``chain_wrap_gap``, and two release 1.0 cases, ``threshold0_seams`` and
``reset_eth_hits``, which must give the records of release 1.0 with the
mask empty and chaining off. The checks of Table 1 have been run on
release 1.0 only.

2.2 Line coverage
-----------------

``coverage.sh`` measures the line coverage of the RTL by every CI
testbench that simulates it. The top-level cases of the set ``ci``, the
management cases of ``tests/mgmt`` and the power-cut stages of
``tests/flash`` run through their own scripts with ``--coverage``, in
builds with ``--coverage-line`` and with their CI settings. The three
suites run one after the other, each with ``JOBS`` simulations at a time.
The stand-in bitstreams of ``tests/flash`` are synthesized and are not
simulated, so they add no lines. Each unit testbench that CI runs (every
``tests/unit/*/run.sh`` except the bring-up benches) then runs through its
own script with a stand-in for ``verilator`` first on ``PATH``. The
stand-in adds ``--coverage-line`` to every ``--binary`` build and replaces
the executable by a wrapper that gives every run a coverage file of its
own, and ``JOBS`` of these scripts run at once. The data of all runs are
merged with ``verilator_coverage``. Only files under ``rtl/`` are counted,
nothing is excluded, and the RTL carries no coverage pragmas. A failing
run still adds the lines that it reached, and a failing testbench fails
the script unless it is listed in ``tests/known_misses.txt``.

Every line left unhit needs an entry in
``tests/release/coverage_reasons.txt``, with one of the following classes:

- ``unmeasured``, a line that runs but keeps a count of zero. Verilator
  5.046 records a case arm inside a function as zero even when it runs
  (a function with a three-arm case, called once for each arm, shows its
  first arm at zero and no count for the others), and a function that
  only sets a constant runs during elaboration.
- ``unreachable``, a line that no input of this top level can reach.
- ``safety``, a recovery path that a correct design never takes, such as
  the default arm for the encodings outside a state enum.
- ``gap``, a reachable line that no CI test reaches. Its reason starts
  with "not covered by any CI test:" and names the test that would reach
  it, and the script lists it on every run.

An entry is keyed by the file and the source text of its line, with the
comment removed and the spacing reduced to single spaces, and by the
occurrence of that text in the file. A block entry also holds every
deeper-indented line below its key line, which keys a whole function or
default arm by its first line. Line numbers do not appear, so lines moved
by an edit elsewhere keep their entries.

The script fails when the coverage is below 90 %, when an unhit line has
no entry, and when an entry is stale because its line is gone, hit or no
longer measured. A stale entry fails the run, as an unexpected pass fails
CI, because the file must describe the run that it checks. A test gap
that a new test closes then leaves the list with that test. For every
unhit line without an entry the script prints a key line to be completed
with a class and a reason, and after an edit of the reasons
``coverage.sh --report`` checks them against the data of the last run.
``report.txt`` gives the coverage and the unhit lines by class for every
unit (a directory of ``rtl``) and the coverage of every file, and
``missed.txt`` lists every unhit line with its reason.

The release run at ``5467ac7`` made it by ``make full``, with the
script's default of three simulations at a time, and ended with 22
passed, 0 failed in 2,624 s, of which the top-level cases took 2,103 s
and the management cases 130 s. All 28 top-level cases, the 5 management
cases, the flash checks and the 16 unit testbenches passed, and 164 runs
wrote coverage data. With ``JOBS=6`` the run of ``6ba7f3f`` took 1,371 s. The management and flash testbenches add no line to the
figure, because the eth unit testbench already reaches every line of the
MDIO master and the flash updater. The run of ``63c1f77``, with
``JOBS=4`` on a loaded machine, took 2,938 s, of which the 36 top-level
cases took 2,465 s, and 206 runs wrote coverage data. Its reasons were
completed afterwards with the elaboration-only function of the chain
matcher, and ``coverage.sh --report`` then passed on its data. The run
in the ``make full`` of ``f5638b0``, on the same RTL and the same 36
top-level cases, gave the same figure, 4,069 of 4,184 lines, in 2,954 s,
the top-level cases taking 2,476 s. The run of ``c008d62`` in a fresh
clone, with ``JOBS=6``, the 42 top-level cases and the block path sweep of
the first row 0, gave the same figure again and passed 29 checks in
2,039 s, the top-level cases taking 1,570 s. The cases added after
``f5638b0`` reach no line that the earlier tests missed.

Table 3 gives the coverage of each unit and its unhit lines by class in
the run of ``63c1f77``.

===============  =======  =======  ==========  ===========  ======  ===
Unit             Lines    Hit (%)  Unmeasured  Unreachable  Safety  Gap
===============  =======  =======  ==========  ===========  ======  ===
rtl/block            806     99.1           0            0       7    0
rtl/common           164    100.0           0            0       0    0
rtl/core           1,068     99.0           8            0       2    1
rtl/eth            1,224     93.5          79            0       0    0
rtl/link             344     96.2           2            0       1   10
rtl/sdram            303     99.7           0            0       1    0
rtl/top              275     98.5           0            2       2    0
Total              4,184     97.3          89            2      13   11
===============  =======  =======  ==========  ===========  ======  ===

The rest of this section describes the release run at ``5467ac7``.
The 80 unmeasured lines are the ``template`` and ``template_table``
functions of ``eth_tx.sv`` and ``reflect`` of ``link_frame.sv``, which run
only during elaboration, and the case arms of ``decode`` in
``reg_bank.sv``. They make ``eth_tx.sv`` the lowest file at 74.6 %. The
32 lines of test gaps would be reached by the following tests:

- a ``block_path`` case that stalls the tile reader for several blocks
  while link losses fill the gap queue to its threshold of 28 entries
  (5 lines of ``buffer_manager.sv``)
- a ``block_path`` case that loses the link between the header of a
  block's first row and the first word of that row (4 lines)
- an ``eth`` unit case that stalls the frame parser until the receive
  FIFO of ``rgmii_rx.sv`` is full, in a frame and at its end (6 lines)
- cases of the link receiver that send no frame for two row periods
  (5.24 ms) with the lanes trained, lose the word phase of one lane,
  corrupt the sync word of two frames in a row, or move a lane's skew
  after its delay has settled (13 lines of ``link_frame.sv`` and
  ``link_lane.sv``)
- a testbench that clocks ``shear_reader`` before its first reset, the
  idle branch of a simulation check (1 line)
- a search core case in which a second slot return waits while the
  crossing has not yet taken the first (3 lines of ``search_core.sv``),
  which the bring-up run ``search_core_free_wait`` reaches outside CI

3 Netlist Smoke Test
====================

``netlist_smoke.sh`` synthesizes ``dedop_top`` as ``flow/synth.tcl`` does
(``read_slang`` with ``cells_bb.v`` and the project's blackbox
primitives, ``synth_ecp5 -nowidelut``), at 4,096 channels and with
``STABLE_CYCLES`` = 50, ``PHY_RESET_CYCLES`` = 1,250 and
``PHY_POLL_CYCLES`` = 6,250, and writes the netlist with ``write_verilog``. At
commit ``65bd7cc`` the netlist holds 16,500 LUT4, 28,627 TRELLIS_FF, 3,394
CCU2C, 267 TRELLIS_DPR16X4, 91 DP16KD and 4 MULT18X18D cells.

Verilator builds it with ``cells_sim.v`` from ``yosys-config --datdir``,
read where it is installed, and the models of ``sim/ecp5`` for CLKDIVF,
DELAYF, ECLKSYNCB, EHXPLLL, IDDRX1F, IDDRX2F, ODDRX1F and USRMCLK. Four
cells are handled differently:

- ``DP16KD`` in ``cells_sim.v`` declares the ports and parameters and has
  no body, so every block RAM reads zero. The project's model is used in
  its place. It covers widths 1 to 18, and the 18 instances that Yosys
  maps as 512 x 36 pseudo dual-port go to ``tests/release/DP16KD_X36.sv``
  through a wrapper generated at build time.
- ``TRELLIS_IO`` of the library compares T with 1'bz, which Verilator
  rejects as a top-level tristate. ``tests/release/TRELLIS_IO.sv`` puts
  the project's ``BB`` model in its place.
- ``EHXPLLL`` in the netlist carries every parameter of the blackbox
  declaration. A build copy of the project model declares the nine it
  lacks as unused parameters.
- ``MULT18X18D`` has no simulation model in the library or the project.
  An unregistered multiplier is generated from the blackbox declaration
  and stops the run if an instance sets a register parameter.

``tests/release/primitives.py`` writes the build copies, the wrapper and
the multiplier. The modules that replace library cells are read ahead of
``cells_sim.v``, and Verilator keeps the first definition of a module.

``tb_netlist.sv`` is ``tb_top.sv`` in the RGMII mode, with its PHY model
and with every hierarchical reference removed, because the netlist is flattened and its
net names differ from the RTL. It therefore drops the tap-mode checks, the
search-time report and the comparison of RGMII records with the record
FIFO input, and holds the SDRAM models' read window closed. Settings, ARP,
register checks and the exact comparison of every record with the model's
are unchanged.

3.1 Result
----------

At commit ``65bd7cc`` the case passes with 19 checks. The card answers
ARP and every register request, both blocks are searched, and the 30
records that reach the host equal the model's. The simulation of 6 ms took
220 s, after 3 minutes of synthesis and 7 minutes of Verilator build
(two jobs). The whole script took 13.5 minutes. In the release run at
``5467ac7`` the case again passed with 19 checks, its simulation taking
167 s and the whole script 484 s. Record frames are discarded while the
Ethernet link is down (R58), so at ``63c1f77`` the netlist, still built
with the 10 ms PHY reset and driven by a host with no in-band status,
sent no record (17 passed, 2 failed). With the PHY model and the short
PHY reset the case passes at ``a0b844d`` with 19 checks, its simulation
taking 366 s and the whole script 918 s on a loaded machine. From
``1b51d47`` the bench also counts the errors of the PHY's MDIO model, and
the case passes with 20 checks in 238 s (script 595 s). A copy whose MDIO
model demands a half period of 900 ns fails that check with 19 passed,
1 failed.

3.2 Header fault
----------------

Up to commit ``3369e9e`` the card's frames carried wrong header bytes, so
the host took no register reply and no record packet:

.. code-block:: text

   FAIL rgmii_host at 61308747 ps: ARP reply sender addresses
   FAIL rgmii_host at 62804747 ps: IPv4 version and length byte 5e
   FAIL rgmii_host at 62804747 ps: source IP 0a0ac0a8
   FAIL rgmii_host at 62804747 ps: UDP source port a56d
   FAIL records over RGMII equal the model's
   9 passed, 10 failed

``eth_compare.sh`` (Section 4) ran the Ethernet unit's netlist beside the
RTL on the same stimulus. The first register to differ was
``transmit.entry_1``, the registered output of the header template ROM of
``eth_tx``, at eth_clk cycle 7,602 (60.872 us), during the first ARP reply.
The RTL read 0x001, template position 15 of the ARP frame, and the netlist
read 0x000. The pins followed five cycles later.

The ROM's initial contents in the netlist were wrong. ``eth_tx`` filled
``template_memory`` in an initial block by calling the function
``template``, whose constants sit in case statements. read_slang, as built
into Yosys 0.69, takes every item of a case statement inside an initial
block as matched, so the last item wins. In the netlist every ARP position
from 14 on read zero, and every UDP position from 14 on except 42 and 43
read the entry of the TARGET_PORT field. Verilator evaluates the function
correctly, so the RTL passed. A module with one case statement in an
initial block shows the same fault, while the same function in clocked
logic is synthesized correctly.

Since commit ``d3ae25d``, ``eth_tx`` fills the ROM from the local parameter
``TEMPLATES``, which slang's constant evaluator computes, and the initial
block only copies it. The netlist's ROM then holds the RTL's 256 entries.
No other initial block remains in the RTL. Until read_slang is fixed, an
initial block in the RTL must not execute a case statement.

Table 4 compares the runs before and after the fix.

=================================  ===================  ===================
Item                               3369e9e              65bd7cc
=================================  ===================  ===================
ARP reply                          wrong header and     correct
                                   addresses
Frame errors seen by the host      635                  0
Register requests answered         none                 all
Records received                   0                    30, equal to the
                                                        model's
Checks of the case                 9 passed, 10 failed  19 passed, 0 failed
Simulation time                    388 s                220 s
=================================  ===================  ===================

The DP16KD model and the distributed RAM model were not at fault. The
``eth_tx`` field bytes are logic, and the register array that selects them
(``group_bytes_3``) is mapped to flip-flops, not to TRELLIS_DPR16X4.

4 Ethernet Unit Netlist
=======================

``eth_compare.sh`` maps ``eth_top`` alone with the settings of
``flow/synth.tcl`` and names the netlist module ``eth_top_netlist``. It
builds ``tb_top`` from the RTL as ``tests/top/run.sh`` does, and binds
``tests/release/eth_compare.sv`` into the RTL ``eth_top``, which
instantiates the netlist with the same inputs. The unit is mapped with the
shortened PHY reset and status poll of ``tb_top``, which the script reads
from ``tb_top.sv``. MDIO of the netlist has a bus of its own, with a pull-up
and a second copy of the PHY's management registers that follows the link
of the testbench's PHY. The netlist's block RAMs use the wrapper of Section 3 under
the name ``DP16KD_NETLIST``, because the RTL instantiates DP16KD itself.

Every output of the unit is compared on each falling edge of eth_clk once
the eth reset is low. A second elaboration of the RTL without mapping lists
the nets that are register outputs, and each of them that the netlist keeps
under the same name and width is compared too, on the bits that a
flip-flop or block RAM of the netlist drives. An unpacked array of the RTL
is compared as a left-to-right stream of its elements, the order in which
read_slang flattens it, with element 0 in the top bits. The run prints the first
cycle at which each register differs, in order. A register that differs
from the first compared cycle on is listed apart, since that is most often
a register without reset whose start value the two simulators set
differently. The check fails on any
output difference.

At commit ``9fc5ffd`` (RTL of ``a90ac05``) the outputs agree in all
394,853 cycles of ``tones_edges`` and none of the 219 registers differs
after the first cycle, in 383 s, and the case passes its 25 checks, the
count of the PHY's MDIO model errors among them. The same figures came at
``6d587cd``, whose testbench had 24 checks. Before that commit the script did not
build, because Verilator rejected the comparison of the unpacked
``byte_line`` of ``rgmii_rx`` with a packed net. With only that mended, the
outputs differed from cycle 1,730 on (``phy_reset_n``, then ``phy_mdc``
and the RGMII transmit pins), because the netlist had been mapped with the
10 ms PHY reset and 1 ms poll while the RTL ran with the testbench's
shortened ones, and the poll registers differed because the netlist's
MDIO line had neither pull-up nor PHY. ``transmit.crc`` differs from the start, because it has no reset and
Verilator starts it at zero while the netlist's flip-flop model starts it
at one. It is loaded with the initial CRC in every preamble before use.
On a copy of the tree with ``eth_tx.sv`` of commit ``3369e9e``, the same
script fails and names ``transmit.entry_1`` at cycle 7,602 as above. The
script takes about 5 minutes.

5 Four-State Run
================

``four_state.sh`` runs ``dedop_top`` in Icarus 13 for 100 us from power-up,
with both ``sdr_sdram`` models attached. ``channelizer_link`` and
``rgmii_host`` use unpacked structs, which Icarus does not take, so the
testbench drives the idle pattern of the link model (forwarded clock at
200 MHz, lanes low) and an idle RGMII receive side (125 MHz, RXD = 0xD).

5.1 Parameters
--------------

The waits of the run are set from ``tb_four_state`` through parameters of
``dedop_top``, and no source line is edited for them. Table 5 gives the
values that differ from the shipping image.

=======================  ===============  ===============  =====================
Parameter                Shipping value   Four-state run   Wait
=======================  ===============  ===============  =====================
``CHANNELS``             262,144          4,096            row length
``STABLE_CYCLES``        2,500            50               forwarded clock
                                                           before release, 100
                                                           us and 2 us
``SDRAM_INIT_CYCLES``    26,667           1,000            SDRAM power-up, 200
                                                           us and 7.5 us
=======================  ===============  ===============  =====================

``SDRAM_INIT_CYCLES`` is passed to ``INIT_CYCLES`` of both ``sdram_ctrl``
instances. The SDRAM models get the same wait as ``T_INIT`` (7,500 ns).

5.2 Sources
-----------

Every source is compiled as written. The constructs that Icarus rejected were rewritten in the sources, in
forms that Verilator and read_slang accept as well. Table 6 lists them.

============================  =================================================
File                          Construct and form now used
============================  =================================================
reg_bank.sv                   the unpacked array parameter ``READ_ADDRESS`` is
                              one flat vector with entry 0 in the top bits, and
                              the committed settings are written field by field
                              instead of through named assignment patterns
block_writer.sv               an enum assigned from ``?:`` is an if-else
flash_updater.sv              the same
search_core.sv                unpacked arrays assigned whole, and through
                              ``?:``, are copied row by row
buffer_manager.sv             the same, and ``snapshot[start_device]`` is read
                              through the wire ``start_settings`` before its
                              member select, on which Icarus aborts
EHXPLLL.sv (sim/ecp5)         the outputs are bits of one vector, driven by
                              index, instead of a task with a ``ref`` argument
============================  =================================================

The rewrites keep the behaviour. Yosys proved each rewritten RTL module
equivalent to its form at commit ``471730a`` (read_slang at ``CHANNELS`` =
4,096, then ``proc``, ``memory``, ``async2sync``, ``equiv_make``,
``equiv_simple -seq 2``, ``equiv_induct`` and ``equiv_status -assert``),
and the same proof failed with 4 unproven cells on a copy of the buffer
manager without its ``want_done`` term. At commit ``1c3a1a6`` the block path
test gave the same counters in every case as before, the Ethernet unit test
passed 7 of 7 groups, ``make lint`` gave the same 73 warnings, and the
top-level cases ``tones_drift``, ``link_loss`` and ``reset_sdram`` passed.
``make synth`` at 4,096 channels gave 12,136 LUT4 against 12,130 and the
same 27,358 flip-flops. With the previous buffer manager alone put back it
gave 12,108, so the difference lies in the mapping and not in the logic. The
if-else of ``flash_updater.sv`` was proved equivalent to its form at
commit ``155f84d`` in the same way (2,653 equivalence cells proven). The
proof of the search core's row-by-row copies did not finish in 600 s and
was stopped. Its synthesis at commit ``b8bc396`` gave the same cell counts
of every type as at ``eb44f99``, and the top-level cases and the
four-state run pass on it.

5.3 Checks
----------

A domain counts as out of reset once its reset has been a known 0 for 8
cycles of its clock (the reset controller's ``por`` for the ref_clk domain).
From then on, 105 signals and pin groups are sampled on every falling edge
of their domain clock. They are the reset requests, ``eclk_stop``,
``div_rst``, the PLL locks and clock monitors, ``link_locked``, the valid,
ready, enable and state signals between the units of Microarchitecture and
Units, Sections 3 to 9 (link FIFO, block writer, buffer manager, SDRAM
channels, both controllers, tile reader and buffer, shear reader, engine,
hit finder, crossings, record closer, status snapshots), the domain resets
and every
top-level output. The bidirectional ``sda_dq``, ``sdb_dq`` and ``phy_mdio``
fail only on X, since an idle bus is Z. At the end, both SDRAM controllers
must have left their initialization, so that their command outputs were
seen in the running state and not only during the power-up wait.

Icarus 13 evaluates ``$isunknown`` of a concatenation wrongly when another
concatenation with an X is evaluated in the same time step, and reports the
known one as unknown too. Each pin group is therefore a wire of its own,
and only single signals, wires and part selects are passed to
``$isunknown``.

5.4 Result
----------

At commit ``21af1be`` every domain left reset (ref_clk 2.860 us, sdram
3.938 us, core 3.944 us, eth 3.948 us, link 6.763 us, each with its 8
cycles), both SDRAM controllers were initialized at 12.037 us, and no
watched signal was unknown (106 passed, 0 failed). The run takes about one
minute. The release run at ``5467ac7`` gave the same release times and
the same result in 43 s. On the way to it, the record closer's list of
unsent closing records (R55), which keeps its state through an eth reset
and so has no reset, took an unknown from the closer's control registers
in the cycles before the first reset, and ``fifo_rec_ready`` was unknown
at 3.952 us (105 passed, 1 failed). Those registers now start at zero,
as the device's registers do after configuration.

The check was run on three bad inputs at the same commit:

- a copy of the tree in which ``mdio_master`` leaves ``mdc`` out of its
  reset fails with ``FAIL {phy_mdc,phy_reset_n} is x1 at 3.952 us``
  (105 passed, 1 failed)
- a copy in which ``buffer_manager`` leaves ``state[0]`` out of its reset
  fails with ``FAIL manager.state[0] is xx at 3.941 us``, and the unknown
  reaches ``block_reading`` at the same time and the pin ``led`` (``0x01``)
  at 6.800 us (103 passed, 3 failed)
- a run of 10 us (``RUN_US=10``) fails with ``FAIL SDRAM controllers not
  initialized (00) after 10 us``

Before the wires of Section 5.3, the first of these also flagged the
RGMII pins while they read ``000000``.

6 Not Covered
=============

The checks leave the following unverified:

- toggle, branch and expression coverage, and the cases of the set
  ``extended``
- the case arms inside functions, whose lines Verilator does not count
- the netlist with more than one case, at 262,144 channels, or after
  placement and routing with delays
- the netlist's read-window check of the SDRAM models, the tap-mode
  checks and the search times, which need names that the netlist lacks
- units other than ``eth_top`` compared register by register with their
  netlist
- the block RAM models against the device, in particular the x36 mode of
  ``DP16KD_X36.sv``, which follows the Yosys mapping and was not checked
  against a Lattice reference
- the four-state run beyond 100 us, with traffic on the link or RGMII,
  and with a single domain reset
- every check of Table 1 and the full-length run at ``FIELD_UPGRADE`` =
  1, and the release 1.0 image rebuilt from the sources of release 1.1,
  whose netlist differs from that of ``a90ac05`` in its LUT mapping

7 Testbench Conventions
=======================

A testbench drives the inputs of a unit on the falling edge of the unit's
clock with blocking assignments, or from an ``always @(posedge clk)``
process with non-blocking assignments. A handshake is read on the falling
edge before the rising edge that completes it, or from a register that such
a process sets. A procedural block must not assign a unit's input right
after ``@(posedge clk)``, because Verilator 5.046 (``--timing``) lets the
unit's flip-flops and the testbench's own ``always`` processes see that
value at the same edge, blocking or not. A driver written that way is a
cycle ahead of the cycle it logs. A unit output read right after
``@(posedge clk)`` still shows its value from before the edge. Icarus
schedules a non-blocking assignment there correctly, so a testbench can pass
in one simulator and fail in the other.

The unit testbenches, the management and flash testbenches, the release
testbenches and the models in ``sim/models`` were audited for this at
commit ``8635e4f``. A hit was judged by running the testbench again with
the driver moved to the falling edge, or with a monitor that compares the
transfers the unit took with those the driver logged. Table 7 lists the
hits by their path under ``tests``. The testbenches not listed have none.
They drive on the falling edge, from edge-triggered processes or 1 ps after
an edge that the testbench itself makes, and the models change their
outputs a set delay after the unit's edge.

=================================  ==================================  ==================================
Testbench                          Hit                                 Effect and change
=================================  ==================================  ==================================
``unit/eth/tb_eth.sv``             records offered after the rising    records lost and repeated, fixed
                                   edge, ``rec_ready`` read at it      before this audit
``unit/tile_buffer``               write port driven after the rising  a fill was presented 5 wr_clk
                                   edge                                edges after its last write instead
                                                                       of ``READY_DELAY`` = 4. Writes are
                                                                       now driven on the falling edge
``unit/block_path``                link FIFO words and settings        taken and logged words equal in all
                                   driven after the rising edge        16 cases, left as it is
``unit/tile_gain``                 gain start, sums and normalizer     same results in Icarus, left as it
                                   words driven after the rising       is
                                   edge, ``gain_done`` read at it
``unit/taylor_engine``             outputs read at the rising edge     same results when read on the
                                                                       falling edge, left as it is
``unit/reset_ctrl``                PLL lock inputs changed after the   same results when changed on the
                                   rising edge                         falling edge, left as it is
``unit/crossing/tb_crossing.sv``   resets released after the rising    the end of a reset is logged an
                                   edge                                edge late, so a check window is a
                                                                       cycle longer. Passes either way,
                                                                       left as it is
``unit/hit_finder``                reset released after the rising     same results when released on the
                                   edge                                falling edge, left as it is
``unit/link_rx``                   reset released after the rising     same results when released on the
                                   edge                                falling edge, left as it is
``unit/sdram_ctrl``                reset released after the rising     same results when released on the
                                   edge                                falling edge, left as it is
``unit/*_bringup``                 resets, status pulses and model     not in CI, passing, left as they
                                   writes after the rising edge        are
=================================  ==================================  ==================================
