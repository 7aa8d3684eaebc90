================
Timing Closure
================

1 Design
========

nextpnr times every clock against its own frequency constraint, but it has
no working false-path or maximum-delay constraint, so nets between two
unrelated clocks are left unconstrained by the placer and the router. The
routed delays of those nets are therefore checked after place and route by
``tools/crossing_check.py``, against the bounds of Table 11 of the
Drift-Search Backend Specification (the Specification below), Section 9.2.
Hold within each clock is reported by ``tools/hold_check.py`` from
nextpnr's log and its timing report.

nextpnr gives every net one routed delay, the greatest, also where it
computes an earliest arrival. Both tools therefore take the least routed
delay of every arc from ``tools/timing_model.py``, which loads the routed
netlist into nextpnr and sums nextpnr's least and greatest pip delays
along each arc. The greatest sum must equal nextpnr's own routed delay on
every data arc, or the tool stops. The sums are kept in
``build/route_delays``, keyed by the checksum of the routed netlist, and a
run takes about one minute per folder the first time.

Table 1 gives the files that the tools read from one place-and-route
folder, as written by ``flow/pnr.sh``.

==============  ============================================================
File            Used for
==============  ============================================================
report.json     earliest and latest arrival at every register input
                (nextpnr ``--report`` with ``--detailed-timing-report``),
                setup times and the worst path of each clock pair
routed.json     placed cells, their clock nets, the PLL settings and the
                connectivity behind each register input, and the routing
                that ``tools/timing_model.py`` sums
pnr.log         nextpnr's hold violations and the final Fmax block
==============  ============================================================

``flow/pnr.sh`` keeps a folder when the checksum of its inputs (the
synthesized netlist, the constraints, the floorplan, the script, the
nextpnr version, the seed and the placer) is unchanged. The outcome of the
run is recorded with that checksum after every check of the run: the exit
of nextpnr (a time-out after 90 minutes included), the exit of ecppack and
that of ``tools/pnr_report.py``, which fails a run without routed clock
figures or with a global clock net that has no routing. A kept folder
exits with its recorded outcome, and ``tools/pnr_report.py`` runs on it
again. A new run first deletes the outputs of the last one. CI checks this
with stand-ins for nextpnr and ecppack (``tests/flow/run.sh``): a met run,
a missed clock, an unrouted global net, a time-out and a failed pack each
keep their outcome on a rerun without a second place and route.

2 Crossing Check
================

2.1 Setup side
--------------

Each register input that the report times from another clock is traced
back through the routed netlist, across LUTs, carry cells and the read
address of LUT RAM, to the registers that launch it. An arc is a crossing
when the launching register is clocked by a different clock net than the
sink. The clock nets are mapped to the domains of Table 10 of the
Specification (``lvds_clk_p`` is link_eclk and ``rgmii_rxc`` is
rgmii_rx_clk). The edge is ignored, so the half-cycle paths inside
sdram_clk are not crossings.

The delay of an arc is the latest arrival at the sink input given by
nextpnr, which is the source clock-to-output plus every route and logic
delay, plus the sink's setup time from the same report. A sink that is
also reached from its own domain has one arrival per launch clock in the
report, without the clock named. It is then given the smaller of its
largest arrival and nextpnr's worst path for the clock pair, which are both
upper bounds, and the result carries an asterisk.

Arcs are grouped by crossing cell from the register names of the project's
cells, as in Table 2. The cell kind and the direction of its data then
select the row of Table 11. Where two rows match, the smaller bound is
used.

========================================  ===================  ===========================
Register names                            Cell                 Direction
========================================  ===================  ===========================
sink ``X.dst_sync.meta``, ``X.src_sync``  toggle_xfer X        from the ``dst_sync`` side
source ``X.dst_data``                     toggle_xfer X        source to sink
sink ``X.rd_sync.meta``, ``X.wr_sync``    async_fifo X         from the ``rd_sync`` side
sink ``X.meta``                           sync_bits X          source to sink
sink ``X.chain`` or its last stage        reset_sync X         source to sink
sink ECLKSYNCB or CLKDIVF                 sequenced levels     source to link_eclk
capture_clk and sdram_clk registers       register pair        source to sink
DP16KD with CLKA and CLKB on two clocks   dual-clock DP16KD    port A to port B
IOLOGIC in IDDRX2 mode                    IDDRX2F              ECLK to CLK
========================================  ===================  ===========================

A bound of "period" is the period of the destination clock from Table 10.
The bound of the read capture is the setup time that Section 11.4 of the
Specification gives for the transfer into sdram_clk. The rows bounded by
"EBR" and "hard cell" have no routed crossing net and pass when the cell
is found. A DP16KD inside an ``async_fifo`` belongs to that FIFO.

A crossing fails when its worst delay exceeds its bound, when no row of
Table 11 matches it, or when a synchronizer's first register is fed
through logic rather than straight from a register. A row of Table 11 with
nothing in the routed design is printed as ABSENT and does not fail.

2.2 Minimum side
----------------

The report gives an earliest arrival at every sink as well. It adds the
least clock-to-output and logic delays but the greatest routed delay of
each net. The tool turns it into a lower bound on the earliest arrival at
the least routed delays. It takes off the spread between greatest and
least routed delay of the sink's own net and of the logic ahead of it,
and it also scales the arrival by the smallest ratio of least to greatest
routed delay over that logic, keeping the larger of the two bounds. For a
net straight from a register the result is exact. For a register pair the
earliest arrival is also recomputed from the database's clock-to-output,
because nextpnr gives every I/O register 0.5 ns where the speed-8
database gives 0.364 ns for IFS1P3DX.

Table 3 gives the rule that the earliest arrival is held to for each cell.

=================  =============================================================
Cell               Minimum-side rule
=================  =============================================================
register pair      hold slack of at least zero at both corners. The slack is
                   the launch offset after the capture edge before the one
                   that takes the data, plus the earliest arrival, less the
                   sink's hold time (m) and the insertion skew of Section
                   11.4 (a). The fast corner scales the arrival by the
                   fraction of Section 11.1 and keeps the hold time.
async_fifo         the skew between the bits of a gray pointer, the latest
                   arrival of any bit less the earliest of any other, within
                   the bound of the crossing's row
other cells        none. The clocks are unrelated, so the first register is a
                   synchronizer whatever the arrival, and the earliest
                   arrival and the sink's hold time are printed only
=================  =============================================================

The launch offset follows from the PLL parameters in the routed netlist
and the edges of the two registers, so it is the phase actually built. At
a capture phase of 36 degrees the read capture launches 0.75 ns after the
sdram_clk edge before it, and the write data, launched on the falling edge
of sdram_clk, 3.00 ns after the capture_clk edge before it.

The tool cannot see clock insertion delay or skew, which nextpnr does not
model. The only skew it takes is the assumed one between sdram_clk and
capture_clk. Through deep logic the earliest arrival is a bound, not a
figure, and the fast corner is the Specification's assumed scale of the
one delay set. Whether the data of a ``toggle_xfer`` settles before its
toggle is seen is not timed, because the data is held from acceptance to
acknowledgement (Specification, Section 9.2). The contents of LUT RAM
written on one clock and read on another are not timed either, because
the pointer crossing of the ``async_fifo`` orders them.

2.3 Use
-------

The tools are run on one folder and print one line per crossing or per
clock.

.. code-block:: sh

   python3 tools/crossing_check.py build/pnr/seed1
   python3 tools/hold_check.py build/pnr/seed1

Table 4 gives the exit status of both tools.

======  ==================================================================
Status  Meaning
======  ==================================================================
0       every crossing passes both sides (every clock meets hold)
1       a crossing fails (a hold violation is listed by nextpnr, or a
        clock's hold slack is negative)
2       a file is missing or unreadable, the route delays cannot be made
        or disagree with nextpnr, the Specification's tables do not parse,
        no crossing is found, or the log has no timing analysis after
        routing
======  ==================================================================

2.4 Unit test
-------------

``tests/unit/crossing_check/run.sh`` runs both tools on small synthetic
folders in that directory, with their own short specification and route
delays written by ``route_fixture.py``, and prints the count of passed and
failed cases. Table 5 lists the cases.

=================  ===============================================  ========
Case               Content                                          Expected
=================  ===============================================  ========
good               toggle_xfer and async_fifo within bounds         0
unlisted           a register read directly in another domain       1
over_bound         a toggle at 8.05 ns against 7.5 ns               1
logic_before_sync  a LUT between a toggle and its synchronizer      1
hold_pair          a read capture with no phase offset, hold        1
                   slack -0.088 ns
malformed          a truncated report.json                          2
missing            no folder                                        2
hold_clean         a log without hold violations                    0
hold_violation     a log with one hold violation                    1
hold_early         a report arrival 0.024 ns short of hold          1
hold_no_report     a log without report.json                        2
=================  ===============================================  ========

The test also parses Table 10, Table 11, Section 11.1 and Section 11.4 of
the project's Specification. Besides these cases, the crossing check was
run on seed 2 of commit ``01fe6a6`` with two altered copies of the
Specification. With the Link FIFO bound at 0.8 ns both its routed delay
and its pointer skew (0.920 ns) failed, and with 3.0 ns of insertion skew
the read capture of both devices failed hold (-1.546 and -1.786 ns at the
routed delays).

2.5 Results at 01fe6a6
----------------------

Both tools were run on the routed folders of seeds 1 to 4 of commit
``01fe6a6`` (Full-Size Place and Route at 01fe6a6). Every seed gave "30
crossings, 0 failed", with the LED levels row ABSENT. Table 6 gives the
minimum side of the crossings that have a rule, as the lower bound on the
earliest arrival, and the hold slack at the routed delays and at the fast
corner, or the pointer skew, in ns.

=====================  ========================  ========  ==============  ==============  ==============  ==============
Crossing               Instance                  Rule      Seed 1          Seed 2          Seed 3          Seed 4
=====================  ========================  ========  ==============  ==============  ==============  ==============
Read capture           phy_a                     hold      1.154, 0.780    1.154, 0.780    1.154, 0.780    1.154, 0.780
Read capture           phy_b                     hold      0.914, 0.636    0.914, 0.636    1.005, 0.690    0.914, 0.636
Write data             phy_a ``write_half``      hold      3.491, 3.175    3.581, 3.229    3.491, 3.175    3.581, 3.229
Write data             phy_a ``hiz_half``        hold      3.848, 3.389    4.321, 3.673    3.538, 3.203    4.276, 3.646
Write data             phy_b ``write_half``      hold      3.418, 3.131    3.418, 3.131    3.418, 3.131    3.446, 3.148
Write data             phy_b ``hiz_half``        hold      3.573, 3.224    3.581, 3.229    3.574, 3.224    3.631, 3.259
Link FIFO              link.fifo                 skew      0.585           0.920           0.371           0.914
Record FIFO            record_fifo               skew      0.588           0.509           0.565           0.505
Receive FIFO           ethernet.receive.frames   skew      0.609           0.767           0.702           0.785
=====================  ========================  ========  ==============  ==============  ==============  ==============

The smallest earliest arrival of a crossing without a rule is 0.454 ns
(Descriptors, seed 1), a bound through the logic ahead of the
toggle_xfer's data register.

3 Hold
======

3.1 What nextpnr checks
-----------------------

nextpnr-ecp5 0.11.1 computes an earliest arrival at every register input
and compares it with the sink's hold time. The
report shows the arrival as the first number of each endpoint's delay
pair. For a flip-flop fed straight from another (``writer.update_sum``,
seed 2) the pair is 0.645 and 0.711 ns: 0.329 and 0.395 ns of
clock-to-output on the same 0.316 ns of routing, where the least routed
delay of that arc is 0.265 ns. The log lists violations only, under "N
Hold/min time violations (showing 10 worst paths)", at most ten of them,
as "Hold/min time violation for clock" when launch and capture share a
clock and "for path" otherwise. Nothing is printed when there is none. No
clock insertion delay or skew enters the comparison. Clocks are related
only when they share a driver, and the log of every run prints no
clock-to-clock delay, so no two clocks of this design are related.

It follows that the check cannot fail on this device for a path launched
by a register. The smallest clock-to-output of a slice register in the
speed-8 database is 0.328 ns, nextpnr gives every I/O register 0.5 ns, and
the largest hold time of any register input is 0.323 ns (DP16KD WEB).
Neither clock skew nor a phase offset is subtracted. nextpnr's silence on
hold is therefore no evidence by itself.
Whether the listed violations include pairs of unrelated clocks was not
established, and it changes no result here for the same reason.

3.2 Hold check
--------------

``tools/hold_check.py`` reads the final timing analysis of the log, which
must follow "Routing complete", and counts the listed violations per clock.
It then takes every register input of report.json captured by a clock,
bounds its earliest arrival at the least routed delays as in Section 2.2,
and subtracts the sink's hold time from the speed-8 database. Inputs that
are also reached from other clocks keep their smallest arrival. A clock
fails when nextpnr lists a violation or its worst slack is negative. The
tool stops with status 2 when a clock of the Fmax block has no register
input in the report. A clock net with no timed register input is listed
as such. On ``01fe6a6`` these are eth_tx_clk, whose only cell is the
ODDRX1F of TXC with constant data, and the edge clock net, whose IDDRX2F
inputs nextpnr times under the forwarded clock lvds_clk_p.

Inputs without a hold time in the database are taken as 0 ns, an assumed
figure (a). On ``01fe6a6`` these are 27 inputs of I/O logic: the DELAYF
controls of the link lanes, the local resets of I/O cells and the second
data input of ODDRX1F.

The Specification's fast corner scales delays. If hold times scale by the
same fraction, the slack within one clock scales too and keeps its sign,
so the routed set decides both corners. If they kept their slow values, as
the crossing check assumes for the register pairs, 22 of the 69,698
register inputs of seed 2 would fall below zero at the fast corner, so the
fast-corner result within a clock rests on that assumption. The skew of
the primary clock trees within one clock is not checked by any tool in
this flow.

3.3 Results at 01fe6a6
----------------------

nextpnr listed no hold violation on any of the four seeds. Table 7 gives
the worst hold slack per clock from ``tools/hold_check.py``, in ns, and
the number of register inputs each clock captures.

=================  =========  =======  =======  =======  =======
Clock              Inputs     Seed 1   Seed 2   Seed 3   Seed 4
=================  =========  =======  =======  =======  =======
core_clk           41,545     0.113    0.149    0.147    0.121
sdram_clk          16,574     0.115    0.103    0.110    0.115
eth_clk            8,532      0.103    0.115    0.099    0.192
link_clk           2,282      0.118    0.115    0.118    0.099
rgmii_rx_clk       441        0.258    0.212    0.271    0.202
ref_clk            190        0.186    0.247    0.247    0.266
capture_clk        128        0.719    0.719    0.719    0.747
lvds_clk_p         6          0.456    0.456    0.456    0.456
=================  =========  =======  =======  =======  =======

Every clock meets hold on every seed. The smallest slacks belong to
registers fed through one LUT from a neighbour, where the bound of Section
2.2 scales the whole arrival and is pessimistic.

4 Results at 577a7d0
====================

4.1 Runs
--------

Seeds 1, 2 and 3 were placed and routed by ``flow/pnr.sh`` from one
netlist. It was written when the head was 577a7d0, from a working tree
that also held uncommitted edits (at least ``eth_top.sv``, ``eth_tx.sv``,
``frame_parser.sv`` and ``reg_bank.sv``, and the untracked
``mdio_master.sv`` and ``flash_updater.sv`` that ``rtl/files.f`` names),
so it matches no commit exactly. Both tools were then run on each folder
as in Section 2.2. Table 5 gives the runs.

======  ===========  ======================  ===========  =========  ========
Seed    nextpnr      sdram_clk Fmax          Crossings    Failed     Hold
======  ===========  ======================  ===========  =========  ========
1       exit 1       106.46 of 133.33 MHz    30           7          none
2       exit 1       111.84 of 133.33 MHz    30           7          none
3       exit 1       108.04 of 133.33 MHz    30           7          none
======  ===========  ======================  ===========  =========  ========

Every other clock meets its constraint on all three seeds. nextpnr fails
the runs on sdram_clk alone, and its logs contain no hold violation.

4.2 Listed crossings
--------------------

Table 6 gives the worst delay of every crossing that matches a row of
Table 11 of the Specification. All of them pass on all three seeds. The
asterisk marks an upper bound (Section 2.1).

=====================  ===========================  ========  =======  =======  =======
Crossing               Instance                     Bound ns  Seed 1   Seed 2   Seed 3
=====================  ===========================  ========  =======  =======  =======
Link FIFO              link.fifo                    7.50      1.38     2.45     1.41
Tile buffer            tiles.row_ram.part_ram.ram   EBR       -        -        -
Descriptors            descriptor_transfer          7.50      5.25*    4.06*    4.35*
Slot return            slot_transfer                7.50      1.83*    1.94*    1.85*
Record FIFO            record_fifo                  8.00      1.13     1.49     1.37
Settings               settings_transfer            7.50      1.34     1.33     1.58
Link snapshot          link_push.transfer           8.00      1.70     2.06     2.15
SDRAM snapshot         sdram_push.transfer          7.50      1.65     1.43     1.44
Core snapshot          core_push.transfer           8.00      2.28     1.67     2.28
Receive FIFO           ethernet.receive.frames      8.00      1.53     1.92     1.33
Reset requests         resets.host_sync_cell        8.00      1.36     1.37     1.12
Resets                 link_reset                   10.00     1.37     1.61     1.59
Resets                 sdram_reset                  7.50      1.16     1.38     1.14
Resets                 core_reset                   8.33      1.40     1.61     1.40
Resets                 eth_reset                    8.00      1.43     1.45     1.21
Reset and clock state  eth_status_sync              8.00      1.44     1.87     1.43
Link clock monitor     resets.monitor_sync_cell     40.00     0.91     0.92     0.91
RXC monitor            rx_monitor.sample            40.00     0.78     0.78     0.91
Link clock sequence    link.eclk_sync               40.00     4.26     4.58     3.81
Link clock sequence    link.eclk_divider            40.00     4.00     4.09     3.83
Read capture           phy_a.dq_bits to dq_in       6.75      1.56     1.39     1.61
Read capture           phy_b.dq_bits to dq_in       6.75      1.24     1.44     1.76
Link gearing           lvds_data_p                  hard      -        -        -
=====================  ===========================  ========  =======  =======  =======

The tile buffer was found as 64 DP16KD written on sdram_clk and read on
core_clk, and the link gearing as 5 IDDRX2F cells from link_eclk to
link_clk, on every seed. The LED levels row has no crossing in the routed design. The LEDs are
driven straight to their pins from registers of the ref, link, sdram and
core domains, so the synchronizers of that row are not built.

4.3 Crossings missing from Table 11
-----------------------------------

Table 7 lists the crossings that match no row of Table 11. They fail on all
three seeds. The write paths are bounded at 4.50 ns by the SDRAM
Controller and PHY document, Table 6, and that bound is shown for them.

===============================  ==============================  ========  ========  =======  =======  =======
Instance                         Cell and content                From      To        Seed 1   Seed 2   Seed 3
===============================  ==============================  ========  ========  =======  =======  =======
core_reset_to_sdram              sync_bits, core reset request   ref       sdram     1.18     1.43     1.12
ethernet.receive.rx_reset        reset_sync, from eth_rst        eth       rgmii_rx  3.48     3.86     3.78
ethernet.receive.status_sync     sync_bits, status and count     rgmii_rx  eth       1.12     1.41     1.23
phy_a.hiz_half to phy_a DQ       write enable (bound 4.50)       sdram     capture   4.46     4.38     4.58
phy_b.hiz_half to phy_b DQ       write enable (bound 4.50)       sdram     capture   3.39     3.31     3.12
phy_b.write_half to phy_a DQ     write data (bound 4.50)         sdram     capture   4.83     4.79     5.13
phy_b.write_half to phy_b DQ     write data (bound 4.50)         sdram     capture   2.66     2.73     3.75
===============================  ==============================  ========  ========  =======  =======  =======

The three synchronizer crossings are built from the project's cells and
are well inside any bound that Table 11 would give them, so they need rows
in Table 11 and nothing more. The rgmii_rx front end is reset from
eth_rst rather than from the ref domain, so its row differs from the
Resets row.

The write data and enable crossings from the falling edge of sdram_clk to
capture_clk are not in Table 11 at all. They are also over the 4.50 ns of
the PHY document on every seed, for the data of device A by up to 0.63 ns.
The cause is in synthesis. Both controllers register the same write data,
so the falling-edge registers ``write_half`` of the two PHYs were merged,
and the register of device B drives the DQ cells of device A across the
device. The fix that follows is to keep the two register sets apart (for example
with a ``keep`` attribute on ``write_half``), so that each is placed next
to its own bank. The enable register of device A misses 4.50 ns on seed 3 by
0.08 ns and is the single register that drives all 32 enables.

Seeds 1 and 2 had also been run on an earlier netlist, synthesized at
commit d1d7592, and the tool was run on those folders before the current
runs replaced them. The same seven crossings failed, and
the data of device A reached 5.12 ns and 5.19 ns.

4.4 Not checked
---------------

The contents of LUT RAM written on one clock and read on another are not
timed by nextpnr and are not checked, because the pointer crossing of the
``async_fifo`` orders them. Clock insertion delay and skew are not in the
delays, so the 0.3 ns of assumed insertion skew of the Specification,
Section 11.4, is not subtracted from the read capture margin. Only the
slow corner is checked, and hold on crossings is not checked (Section 3).

5 SDRAM Domain
==============

5.1 Structure
-------------

sdram_clk was closed by a change of structure, after fourteen netlists in
which each change removed the worst path alone (the run record at
``01fe6a6``). Every signal between a controller and the block path now
passes an ``sdram_relay`` of launch, relay and landing registers, commands
and write data are sent against credits, each controller takes its write
data from a page FIFO beside it, and the buffer manager runs one job of
seven cycles at a time (Drift-Search Backend Specification, Section 5.5,
and Microarchitecture and Units, Section 4). The regions of the floorplan
keep each controller beside its pins and the block path between them
(Floorplan, Section 2).

5.2 Out of context
------------------

Each changed unit was synthesized and placed and routed alone by
``flow/ooc.sh UNIT 178 1 FILES`` from a clean export of ``ffdb6f3``, at
178 MHz, about a third above sdram_clk. Table 8 gives the results.

==============  ==============================================  ========  ========
Unit            Files                                           Fmax MHz  Before
==============  ==============================================  ========  ========
buffer_manager  buffer_manager.sv                               182.6     151.6
tile_reader     tile_gain.sv, normalizer.sv, tile_reader.sv     178.7     149.6
block_writer    block_writer.sv                                 182.3     179.2
sdram_channel   sdram_relay, _sender, _port, _channel .sv       195.7     new
sdram_ctrl      sdram_timer.sv, sdram_ctrl.sv (unchanged)       210.0     -
==============  ==============================================  ========  ========

The figures before the change come from the same command on the RTL of
``3369e9e``. With the registered write ready of ``cbb3407`` (Section 5.4)
the same command gave 196.85 MHz for sdram_channel and 215.01 MHz for
sdram_ctrl. At the release commit ``5467ac7`` the same command on seeds 1
to 3 gave 175.96, 182.98 and 167.56 MHz for buffer_manager and 172.89,
179.05 and 176.96 MHz for block_writer, and 183.25 MHz for tile_reader on
seed 1, so the spread between seeds is wider than the margin. The tile reader is limited by the normalizer's multipliers,
which yosys maps to MULT18X18D without their internal registers (3.07 ns
from input to product), so its margin is the smallest. The link receiver
needs its pins for DELAYF and is timed only in the full design (link_clk
146.2 to 152.2 MHz and link_eclk 499.0 to 516.8 MHz at ``ffdb6f3``).

5.3 Full size
-------------

Table 9 gives sdram_clk on the four seeds of each full-size run of the
change. The run records under ``runs/`` give every clock.

===========  ========  ========  ========  ========  ================================
Commit       Seed 1    Seed 2    Seed 3    Seed 4    Change
===========  ========  ========  ========  ========  ================================
01fe6a6      117.66    128.07    124.42    126.14    last run of the old structure
62627b8      77.70     85.31     -         90.51     hops and credits, no regions
c72e757      142.92    150.06    156.32    151.35    regions, registered credit counts
ffdb6f3      145.77    151.95    147.99    149.88    manager after the design review
eb44f99      146.07    130.02    136.63    150.90    later changes of every unit
cbb3407      153.75    152.84    142.17    156.27    registered write ready in the port
42e13a4      148.15    133.23    133.14    142.51    transmit byte select, without cbb3407
===========  ========  ========  ========  ========  ================================

At ``ffdb6f3`` every clock is met on all four seeds, seed 1 being the
committed seed, and the crossing and hold checks pass on each. At ``eb44f99``
seeds 1 and 4 meet every clock, seed 2 misses sdram_clk and seed 3
eth_clk, and the crossing, hold and interface budget checks pass on all
four (``runs/full_eb44f99/record.rst``).

5.4 Later seed misses
---------------------

Seed 2's miss at ``eb44f99`` was the controller's write ready, which the
port took in the same cycle across 52 tiles of its region. At ``cbb3407``
the controller's write ready comes from one register and the port keeps a
two-word output buffer refilled from a registered ready, and sdram_clk met
on all four seeds. That run kept the old transmit byte select, and seed 1
missed eth_clk on it (122.41 MHz, 8.17 ns, 7.05 ns of route).

Seed 3's eth_clk miss at ``eb44f99`` was the 16-to-1 byte select over the
record RAMs. At ``42e13a4`` each record RAM picks its byte a stage before
the data byte, and eth_clk met on all four seeds (133.8 to 146.4 MHz).
That run kept the old SDRAM port, and seeds 2 and 3 missed sdram_clk by
0.005 and 0.011 ns in the buffer manager's mismatch decision into the
``write_index`` enable (7.5 ns, 5.85 ns of route). Both runs were made on
their own branch, and the crossing, hold and interface budget checks
passed on every seed of both. The release run combines the two changes.

6 Search Core
=============

The search core and its tile buffer are timed together out of context by
``flow/ooc_core.sh``, which synthesizes ``flow/search_core_tiles.sv`` once
and places and routes seeds 1 to 3 side by side at core_clk 160 MHz, a
third above 120 MHz. The heap placer is used, because the static placer
left the 67 block RAMs 46 % overlapped after 4,000 iterations. Table 10
gives core_clk in MHz.

==========  ========  ========  ========  ==========================================
Commit      Seed 1    Seed 2    Seed 3    Worst paths
==========  ========  ========  ========  ==========================================
d076f3d     164.64    178.06    174.89    inside the hit finder
58230f4     170.10    164.77    181.62    hit finder, record order, descriptor ready
==========  ========  ========  ========  ==========================================

No worst path runs between the tile buffer and the shear reader, and a
register on the buffer's read data (``7e2ed0c``) changed nothing beyond
the spread between seeds, so it was taken out again. The descriptor and
record handshakes are free ports of the wrapper, so the descriptor-ready
paths are not the ones of the full design.
