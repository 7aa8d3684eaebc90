======================
Clock and Reset Plan
======================

1 Design
========

The card runs on nine clocks. A 25 MHz board oscillator feeds three PLLs,
one each for the SDRAMs, the search core and Ethernet, because no VCO
frequency serves all three rates (Drift-Search Backend Specification, the
Specification below, Section 9.1). The forwarded LVDS clock drives the
link's edge clock and, divided by two, the link domain. The PHY's receive
clock drives the RGMII front end. Every other clock is a PLL output.

All resets come from one reset controller (``reset_ctrl``) in the
ref_clk domain, whose clock never stops. It asserts each domain's reset
asynchronously, and a three-flop ``reset_sync`` in the domain releases it
on the domain's own clock. Crossing cells are reset as units through their
own handshake (Specification, Section 10.1), so the domains may leave
reset in any order.

2 Clocks
========

Table 1 gives every clock with its source and its settings as built in
``rtl/top/clock_gen.sv`` and ``rtl/link/link_rx.sv``. The phase is the
offset of a PLL's CLKOS after its CLKOP. The constraint column names where
nextpnr takes the frequency from. The three PLL outputs on CLKOP feed back
to the PLL, and every output divider is 5, so one coarse phase step is 72
degrees and one fine step 9 degrees.

==============  =============================  ==============================  ==================  ===========  ==============================
Clock           Source                         Settings                        Phase               Frequency    Constraint
==============  =============================  ==============================  ==================  ===========  ==============================
ref_clk         pin A2 (ULC_GPLL1T_IN),        none                            -                   25 MHz       FREQUENCY of ref_clk_25
                DCC to a primary clock
sdram_clk       sdram_pll CLKOP                CLKI_DIV 3, CLKFB_DIV 16,       reference           133.33 MHz   derived from the PLL
                                               CLKOP_DIV 5, CPHASE 2, VCO
                                               666.67 MHz
capture_clk     sdram_pll CLKOS                CLKOS_DIV 5, CPHASE 2,          36 degrees,         133.33 MHz   derived from the PLL
                                               FPHASE 4 (CAPTURE_STEPS 4)      0.75 ns
core_clk        core_pll CLKOP                 CLKI_DIV 5, CLKFB_DIV 24,       reference           120 MHz      derived from the PLL
                                               CLKOP_DIV 5, VCO 600 MHz
eth_clk         eth_pll CLKOP                  CLKI_DIV 1, CLKFB_DIV 5,        reference           125 MHz      derived from the PLL
                                               CLKOP_DIV 5, VCO 625 MHz
eth_tx_clk      eth_pll CLKOS                  CLKOS_DIV 5, CPHASE 3,          90 degrees,         125 MHz      derived from the PLL
                                               FPHASE 2 (RGMII_TX_STEPS 10)    2.0 ns
link_eclk       pin H3 (PCLKT6_1), DCC,        STOP from ``reset_ctrl``        forwarded           200 MHz      FREQUENCY of lvds_clk_p
                ECLKSYNCB of bank 6
link_clk        CLKDIVF of link_eclk           DIV 2.0, RST from               -                   100 MHz      derived from CLKDIVF
                                               ``reset_ctrl``
rgmii_rx_clk    pin K23 (PCLKT2_1), DCC        none                            set by the PHY      125 MHz      FREQUENCY of rgmii_rxc
==============  =============================  ==============================  ==================  ===========  ==============================

The capture phase follows from the SDRAM read budget (Specification,
Section 11.4), and the transmit phase centres TXC in the RGMII data
(Section 11.5). The flash clock and MDC are made as data on eth_clk
(Section 9.1).

nextpnr derives the PLL and CLKDIVF output frequencies from the input
constraints, and it times each clock against its own frequency. It treats
two PLL outputs as unrelated clocks, so the paths between sdram_clk and
capture_clk, like every other crossing, are checked by
``tools/crossing_check.py`` (Timing Closure, Section 2).

Every clock reaches its logic through a DCCA global buffer instantiated
in the RTL (``clock_gen``, ``link_rx`` and ``dedop_top``): nine buffers,
for ref_clk, the forwarded clock ahead of ECLKSYNCB and the clock
monitor, link_clk, the five PLL outputs and rgmii_rx_clk. Each PLL's
feedback stays on its own output ahead of the buffer. nextpnr's promotion
then only marks their nets global. When nextpnr inserted the buffers
itself, up to release 1.0, it gave its eight fabric-capable global lines
out in order of clock load and left core_clk with none and with no
routing, without an error. ``tools/pnr_report.py`` fails a run in which a
buffer's net has no routing.

In every routed seed of commit ``01fe6a6`` the nine DCCs, the three PLLs
and the edge clock cells took the same sites: sdram_pll upper left,
core_pll upper right, eth_pll lower left, the DCCs of sdram_clk,
capture_clk and core_clk on the top, those of ref_clk, lvds_clk_p,
link_clk, eth_clk and eth_tx_clk on the left, and that of rgmii_rxc on the
right. The reference reaches the three PLLs through its primary clock,
not through the dedicated PLL input of pin A2.

3 Crossings
===========

Table 2 lists every crossing of the design as built, with its instance,
cell and the bound on its routed delay from Table 11 of the Specification,
where "period" is the period of the destination clock and 11.4 is the
setup time of the read capture given in Section 11.4. The crossing check
finds these instances in the routed netlist and reports each one's delay
against its bound.

=====================  ===================================  ================  ===============  =========
Crossing               Instance                             Cell              From, to         Bound
=====================  ===================================  ================  ===============  =========
Link FIFO              ``link.fifo``                        async_fifo        link, sdram      7.5 ns
Tile buffer            ``tiles.row_ram``                    dual-clock        sdram, core      EBR
                                                            DP16KD
Descriptors            ``descriptor_transfer``              toggle_xfer       sdram, core      7.5 ns
Slot return            ``slot_transfer``                    toggle_xfer       core, sdram      7.5 ns
Record FIFO            ``record_fifo``                      async_fifo        core, eth        8.0 ns
Settings               ``settings_transfer``                toggle_xfer       eth, sdram       7.5 ns
Link snapshot          ``link_push.transfer``               toggle_xfer       link, eth        8.0 ns
SDRAM snapshot         ``sdram_push.transfer``              toggle_xfer       sdram, eth       7.5 ns
Core snapshot          ``core_push.transfer``               toggle_xfer       core, eth        8.0 ns
First block            ``first_block_xfer``                 toggle_xfer       sdram, eth       7.5 ns
Receive FIFO           ``ethernet.receive.frames``          async_fifo        rgmii_rx, eth    8.0 ns
Reset requests         ``resets.host_sync_cell``            sync_bits         eth, ref         8.0 ns
Resets                 ``link_reset``, ``sdram_reset``,     reset_sync        ref, each        period
                       ``core_reset``, ``eth_reset``,
                       ``sdram_por_reset``,
                       ``eth_por_reset``
Reset and clock state  ``eth_status_sync``                  sync_bits         ref, eth         8.0 ns
Link clock monitor     ``resets.monitor_sync_cell``         sync_bits         link_eclk, ref   40 ns
RXC monitor            ``rx_monitor.sample``                sync_bits         rgmii_rx, ref    40 ns
LED levels             ``led_link_sync``                    sync_bits         link, ref        40 ns
LED events             ``led_eth_sync``                     sync_bits         eth, ref         8.0 ns
Link clock sequence    ``link.eclk_sync``,                  sequenced levels  ref, link_eclk   40 ns
                       ``link.eclk_divider``
Read capture           ``phy_a``, ``phy_b`` IREG to         register pair     capture, sdram   11.4
                       ``dq_in``
Write data             ``phy_a``, ``phy_b`` ``write_half``  register pair     sdram, capture   4.5 ns
                       and ``hiz_half`` to OREG, TSREG
Core reset state       ``core_reset_to_sdram``              sync_bits         ref, sdram       7.5 ns
Receive reset          ``ethernet.receive.rx_reset``        reset_sync        eth, rgmii_rx    period
Receive status         ``ethernet.receive.status_sync``     sync_bits         rgmii_rx, eth    8.0 ns
Link gearing           IDDRX2F of ``lvds_data_p``           IDDRX2F           link_eclk,       hard cell
                                                                              link_clk
=====================  ===================================  ================  ===============  =========

The four LEDs are driven from ref_clk registers. The receiver's lock
crosses from the link domain in ``led_link_sync``. The in-band link bit
and the packetizer's toggle for a block record sent cross from the eth
domain in ``led_eth_sync``, whose bound is that of a toggle. led[3] is
taken from the four reset requests of ``reset_ctrl``, which are ref_clk
registers already, so it needs no synchronizer. The crossing check reports
``led_eth_sync`` under the LED events row.

Two inputs are synchronized without being clock crossings. The PLL lock
outputs enter the ref domain through ``resets.lock_sync_cell`` and the eth
domain as bits of ``eth_status_sync``. They are levels without a launching
clock, so no routed bound applies and the crossing check does not list
them.

4 Resets
========

4.1 Domains
-----------

Table 3 gives the reset of every clock domain, the events that assert it
and the synchronizer that releases it. Host requests arrive through
RESET_REQUEST (Drift-Search Backend Interfaces, Section 2.5), and a
request holds the domain in reset for the time given in the Specification,
Section 10.1.

=============  =========================  ==========================================  ================================
Domain         Source in ``reset_ctrl``   Asserted by                                 Released by
=============  =========================  ==========================================  ================================
ref            ``por``                    configuration (64 ref_clk cycles)           its own counter
sdram          ``sdram_rst``              ``por``, sdram_pll unlocked, host request   ``sdram_reset``, 3 flops on
                                          bit 1 or 4                                  sdram_clk
core           ``core_rst``               ``por``, core_pll unlocked, host request    ``core_reset``, 3 flops on
                                          bit 2 or 4                                  core_clk
eth            ``eth_rst``                ``por``, eth_pll unlocked, host request     ``eth_reset``, 3 flops on
                                          bit 3 or 4                                  eth_clk
link           ``link_rst``               ``por``, forwarded clock absent, host       ``link_reset``, 3 flops on
                                          request bit 0 or 4                          link_clk
rgmii_rx       eth domain reset           the eth domain's reset                      ``ethernet.receive.rx_reset``,
                                                                                      3 flops on RXC
capture_clk    none                       -                                           -
eth_tx_clk     none                       -                                           -
link_eclk      link domain reset          the link domain's reset (IDDRX2F RST)       with the link domain
=============  =========================  ==========================================  ================================

``reset_ctrl`` also brings ``por`` out alone as ``por_rst``, and
``sdram_por_reset`` and ``eth_por_reset`` release it on sdram_clk and
eth_clk. These two resets serve only the two sides of
``first_block_xfer``, which carries the number of the first block to the
record closer once in the card's life (Specification, Section 8.2). A
reset of the sdram or eth domain therefore cannot drop that word in
flight.

The I/O registers on capture_clk have no reset. They follow the SDRAM
controller's registers one cycle later, and the forwarded SDRAM clock is
held in reset with the sdram domain (SDRAM Controller and PHY, Section 1).
The RGMII output cells on eth_tx_clk and eth_clk have no reset either,
and the transmit byte is held at zero between frames.

4.2 Release order
-----------------

The sdram, core and eth resets are released 32 ref_clk cycles after the
last of their causes ends, as seen through the two-flop lock
synchronizer, and then after three cycles of the domain's own clock. At
power-up their order therefore follows the order in which the PLLs lock,
and it is free. The rgmii_rx front end leaves reset three RXC cycles after
the eth domain, and only while RXC runs.

The link domain has a fixed sequence, because the edge clock divider must
start in a known phase. Table 4 gives it, in ref_clk cycles from the
moment the forwarded clock has been present for the time the clock
monitor requires.

=====  ================================  ===================================================
Step   After                             Action
=====  ================================  ===================================================
1      clock present 2,500 cycles        the sequence leaves LINK_DOWN, ECLKSYNCB stopped,
                                         CLKDIVF and the link domain in reset
2      8 cycles                          CLKDIVF reset released while the edge clock is
                                         stopped
3      8 cycles                          ECLKSYNCB started, link_clk runs
4      32 cycles                         link domain reset released, then 3 link_clk cycles
                                         in ``link_reset``
=====  ================================  ===================================================

A loss of the forwarded clock or a host request for the link domain
returns the sequence to step 1 at once. The Specification, Section 10.2,
gives what each domain's reset alone does, and Section 10.3 bounds the
recovery.
