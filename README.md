# dayville-dedop

Drift-search backend for the LFE5U-85F, speed grade 8, in the CABGA554
package. Spectrogram rows of 262,144 channels arrive over a five-lane LVDS
link, blocks of 32 rows go through two SDR SDRAMs, a streaming Taylor-tree
engine searches every tile in eight sheared passes, and hit, gap and block
records leave as UDP packets on RGMII. The host sets up the search through a
UDP register protocol.

Two images are built from the same sources. Release 1.0, the golden image,
has the top-level parameter `FIELD_UPGRADE` at 0. Release 1.1, the field
image, sets it to 1 and adds a host-loaded mask of 64-channel groups and
block-to-block hit chaining (Specification, Sections 13 and 14).

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | rates, search definition, link frame, SDRAM path, records, settings, block acceptance, clocks, crossings, resets, interface timing, flash layout |
| `doc/interface.rst` | Ethernet, register protocol and map, record packets, pins and banks |
| `doc/microarchitecture.rst` | units, ports, crossing cells, SDRAM channels and the buffer manager's jobs |
| `doc/pin_plan.rst` | pin and bank plan: every port with its pin, bank, VCCIO and I/O standard |
| `doc/clock_reset_plan.rst` | clock and reset plan: clocks, PLL settings, phases, crossings, per-domain resets |
| `doc/floorplan.rst` | placement regions of the SDRAM controllers and the block path |
| `doc/timing_closure.rst` | crossing and hold checks of the routed design, SDRAM path closure |
| `doc/io_timing.rst` | timing budgets of every external interface from the routed delays |
| `doc/design_review.rst` | review findings with their fixes and the tests that cover them |
| `doc/protocol_model.rst` | Murphi models of the crossing cells, the buffer handoff and the manager's job pipeline |
| `doc/verification.rst` | release checks, coverage, testbench conventions |
| `doc/sdram_timing.rst` | SDRAM controller, PHY and device timing |
| `doc/detection_study.rst` | detection efficiency and false-hit rate from the model |
| `runs/` | records of the full-size place-and-route runs |

## Tests

The test command, which CI runs through `.ci/run`:

    make test

It checks the tools, lints and elaborates the design, runs the model's own
tests, its self-check at 4,096 channels and the check of every committed
case, the pin plan, every unit testbench (among them a 2 s stop of the
forwarded clock), the management testbench, the flash image checks, the
rerun check of the place-and-route script, the markup check of every
document, the top-level cases at 4,096 channels (every domain reset alone
and overlapping, the first block after power-up cut by an sdram reset, eth
resets and link drops under a PHY model, the status LEDs, drifting link
and RXC clocks, lane skew), the field upgrade cases and two release 1.0
cases on a second, release 1.1 build of the testbench, three planted design
faults and one planted constraint fault, and synthesis at 262,144 channels
and packing of both images. It ends with
`N passed, N failed`. Tests that fail today and are known are listed in
`tests/known_misses.txt` and reported as misses; the list is empty at
present.

## Model and cases

    python3 -m model selfcheck --channels 4096      # tree against direct sums, both search methods
    python3 -m model selfcheck --channels 262144    # one full block, about 45 s
    python3 -m model cases --check                  # regenerate every case and compare
    python3 -m model case tones_seam --out DIR      # stimulus and expected records of one case
    bash tests/top/run.sh tones_seam                # one case through the top level
    bash tests/top/run.sh --all                     # every case, including the extended set

`model/README.rst` lists every command and the vector formats, and
`tests/cases/README.rst` the case and stimulus formats.

## Full-size runs

    make full          # every full-size result: synthesis, place and route of both images
                       # on seeds 1 to 4, crossing, hold and interface budget checks of each
                       # seed, the flash image (golden release 1.0, field release 1.1), the
                       # model and protocol checks, coverage, netlist smoke test, Ethernet
                       # netlist comparison, four-state run and three full-size blocks in
                       # Verilator on each image (hours)
    make pnr SEED=N    # one place-and-route run (seed 1 is the committed seed)
    make pnr UPGRADE=1 SEED=N   # the same for release 1.1, in build/pnr_upgrade
    make model         # the Murphi protocol models, under five minutes

Results go to `build/`, which is kept out of the repository. A stage runs
again only when the content of its inputs changes, and a kept place-and-route
run exits with the outcome recorded for it.

## Status

**No release is current.** Release 1.0 (`5467ac7`) is withdrawn, because
its bitstreams leave the search core unclocked (known issue 1). The last
release 1.0 RTL to meet every bar is that of `a90ac05`: one `make full` at
`f5638b0`, in a fresh clone, passed every step from synthesis to the
full-length run (`runs/full_f5638b0`), and the Ethernet netlist comparison
passed at `9fc5ffd`. The table below gives those figures.

This commit adds the field upgrade (release 1.1) behind `FIELD_UPGRADE`.
Release 1.0 logic is kept by generate blocks. While the units were built it
was shown equal to that of `a90ac05` unit by unit (yosys equivalence of the
block path units and the buffer manager, byte-identical netlists of the
search core and record closer, equal cell counts before LUT mapping
elsewhere), but the LUT mapping of the whole image changes (known issue
22), so the release 1.0 image of this commit is a new netlist. It meets
every clock on all four seeds, least eth_clk 128.11 MHz on seed 2, with 36
crossings, 0 failed, and hold and interface budgets clean, and its flash
image with release 1.1 as field image passed its check
(`runs/release10_ae3b150`). Release 1.1 meets every clock on all four
seeds with 37 crossings, 0 failed, and hold and interface budgets clean
(`runs/upgrade_7af9c2e`), and its top-level cases pass in CI. The
full-length runs, coverage, netlist smoke test, Ethernet netlist
comparison and four-state run of this commit, and its `make full`, have not
been made (known issue 12). No release has been tagged.

The release 1.0 figures below are those of the RTL of `a90ac05` unless a
row names this commit.

| Requirement | Figure | Run |
|---|---|---|
| Every clock met on the committed seed and one other, all four reported | met on all four seeds. Seed 1 (committed): sdram_clk 154.97, core_clk 135.26, eth_clk 147.06, link_clk 125.23, rgmii_rx_clk 189.83, lvds_clk 516.80 MHz. Least on seeds 2 to 4: sdram_clk 150.76, core_clk 129.30, eth_clk 138.29 (seed 2). Every global clock routed. No allow-fail or allow-unconstrained option | `make full` at `f5638b0` (`runs/full_f5638b0`), the same figures as `runs/full_28b472a` |
| Hold | nextpnr lists no violation; `tools/hold_check.py` passes every seed | `runs/full_f5638b0` |
| Every crossing listed, synchronized and bounded | 36 crossings, 0 failed, setup and hold, on all four seeds | `runs/full_f5638b0`, `tools/crossing_check.py` |
| Interface timing budgets, assumed figures marked | 0 not met, 0 open on all four seeds | `runs/full_f5638b0`, `doc/io_timing.rst` (seed 1 of `28b472a`, the same layout) |
| Every port has its pin and I/O standard | pin plan check 1,436 passed, 0 failed | CI dry run at `b6f345a` |
| Bitstream packs, flash image | ecppack packed all four seeds; the flash image of seed 1 passed its check | `runs/full_f5638b0` |
| Full-length runs in Verilator | three full-size blocks with the link at +100 ppm, RXC at -100 ppm and lane skew of 0 to 2,500 ps: 24 passed, 0 failed, the 82 records over RGMII equal to the model's, search 36.056 ms per block from read start to block record (longest 36.060 ms from the last row) against T = 83.879 ms, 13,276 s | `make full` at `f5638b0` (`runs/full_f5638b0`) |
| Line coverage, at least 90 % | 97.3 % (4,069 of 4,184 lines), every unhit line with a reason, 11 of them test gaps; the same figure with the 36 top-level cases of `f5638b0` | `tests/release/coverage.sh` at `c008d62` in a fresh clone (42 top-level cases), and `make full` at `f5638b0` |
| Smoke test on the synthesized netlist | 3 passed, 0 failed (20 checks of `tones_edges`, the MDIO model's error count among them; 19 checks at `f5638b0`) | `tests/release/netlist_smoke.sh` at `1b51d47` in a fresh clone, and `make full` at `f5638b0` |
| Ethernet unit netlist beside its RTL | every output equal in 394,853 eth_clk cycles of `tones_edges`, 219 registers compared, none differing after the first cycle; 25 checks of the case passed | `tests/release/eth_compare.sh` at `9fc5ffd` |
| Four-state run in Icarus | 106 passed, 0 failed | `tests/release/four_state.sh` at `1b51d47` in a fresh clone, and `make full` at `f5638b0` |
| Top-level testbench against the model in CI | 48 cases, every one passing: the 42 release 1.0 cases, and on the release 1.1 model `chain_commits`, `chain_sdram_mask`, `chain_eth_reset`, `chain_wrap_gap`, `threshold0_seams` and `reset_eth_hits` | CI dry run at `b6f345a` |
| CI | 39 passed, 0 failed, 0 known misses, 18 min 49 s on an otherwise idle machine | `.ci/run` at `b6f345a` on a fresh clone, empty HOME (tests and RTL of this commit) |
| Planted faults in CI | 3 design faults and 1 constraint fault, all caught | CI dry run at `b6f345a` |
| Protocol models (`make model`) | 29 passed, 0 failed, 159 s of 300 s; the 21 planted faults (`MODEL_PLANTED=1`) not run on this commit | `make full` at `f5638b0` |
| Out of context, a third faster than the clock | Ethernet unit 173.94, 166.33 and 171.03 MHz on seeds 1 to 3 (RTL of `a90ac05`) against 166; buffer manager 198.85, 216.08 and 199.88 MHz and block writer 194.82, 193.50 and 197.01 against 178 on seeds 1 to 3 (`0b41e59`, `d6ec600`); chain matcher 169.87, 168.92 and 169.18 against 160 (`3027c4d`); search core with its tile buffer 172.98, 165.26 and 153.47 against 160 (RTL of `a90ac05`; seed 3 short of the third) | `tests/unit/eth_bringup/ooc.sh`, `flow/ooc.sh`, `flow/ooc_chain.sh`, `flow/ooc_core.sh` |
| Utilization (seed 1) | 26,427 TRELLIS_COMB, 30,021 TRELLIS_FF, 93 DP16KD, 2 MULT18X18D, 146 I/O, 3 PLLs, 9 DCCA | `runs/full_f5638b0`, `runs/full_28b472a` |
| Release 1.0 image of this commit | every clock met on all four seeds (seed 1: sdram_clk 151.63, core_clk 130.06, eth_clk 136.37, link_clk 123.43 MHz; least eth_clk 128.11 on seed 2), 36 crossings, 0 failed, hold clean, interface budgets 0/0, 26,437 TRELLIS_COMB | `runs/release10_ae3b150` |
| Release 1.1, every clock met | met on all four seeds. Seed 1: sdram_clk 149.30, core_clk 130.96, eth_clk 146.95, link_clk 106.09 MHz. Least: core_clk 122.09 (seed 4), sdram_clk 145.75, eth_clk 138.48 (seed 2), link_clk 105.59 (seed 3) | `runs/upgrade_7af9c2e` (RTL of this commit) |
| Release 1.1, crossings, hold, budgets, flash | 37 crossings (the mask pages added), 0 failed, hold clean and 0/0 budgets on all four seeds; flash image with release 1.0 as golden and release 1.1 as field image checked | `runs/upgrade_7af9c2e`, `runs/release10_ae3b150` |
| Release 1.1, out of context | Ethernet unit 173.52 and 175.01 MHz against 166; mask store 196.97 and 197.08, tile reader with tile gain and normalizer 181.52 and 180.05 against 178; search core with the chain matcher 145.58 and 147.86 against 160, short of the third (known issue 21) | `flow/ooc.sh`, `FIELD_UPGRADE=1 flow/ooc_core.sh`, seeds 1 and 2 |
| Release 1.1, utilization (seed 1) | 30,911 TRELLIS_COMB, 33,065 TRELLIS_FF, 110 DP16KD | `runs/upgrade_7af9c2e` |

Met at this commit: release 1.1 (mask and chaining) is built, passes its
unit testbenches and CI cases, and meets every clock, crossing, hold and
interface budget on all four seeds, as does the release 1.0 image built
from the same sources. Open: the release checks and full-length runs of
both images at this commit (`make full`), and the search core's margin out
of context (known issues 12, 21 and 22).

## Known issues

1. **Release 1.0 bitstreams leave the search core unclocked (R67).**
   nextpnr, promoting nine clock nets itself, gave its eight
   fabric-capable global lines out in its own order and left core_clk
   with no line and no routing, without an error, while its timing report
   still passed core_clk. Every bitstream of release 1.0 (`5467ac7`) has
   this fault, so its timing figures describe a design that the bitstream
   does not implement. The RTL now instantiates its nine global clock
   buffers, and `tools/pnr_report.py` fails a run in which a global net
   has no routing (it fails on the release placement). No release has
   been cut since. This commit meets every bar of release 1.0 in the runs
   that the Status names, one `make full` at `f5638b0` among them.
2. **Timing margins:** every clock is met on all four seeds at `28b472a`,
   with the least margin on core_clk (129.30 MHz on seed 2, 7.7 % over
   120) and sdram_clk (150.76 MHz on seed 2). The same RTL without the two
   FIFO memory regions of the floorplan missed core_clk on seed 2
   (105.71 MHz) and sdram_clk on seeds 2 to 4 (129.25 to 132.89 MHz),
   because the link and record FIFOs drive their read data straight from
   unregistered block RAM outputs, 4.26 ns after the clock
   (`runs/full_28b472a/record.rst`, Section 2). The core's record output
   into the record FIFO (7.39 ns on seed 1, 5.56 ns of it route) is the
   worst core_clk path on every seed. The MDIO region of the floorplan
   overlaps the sdram_b region at x 100 to 108.
3. **Record path, what remains:** the record-path faults R58 to R66 and
   R71 are fixed (`doc/design_review.rst`). The number of the first block
   reaches the record closer ahead of any record only by timing (at least
   one row time against under 1 us for the transfer), not by an
   interlock; a record that came first would set the numbers as before
   (R59). R72, the sampling of the first block at the edge of an sdram
   reset, is fixed by construction. The block path testbench resets the
   sdram domain at every cycle around the header and the end of the first
   row 0 and finds the specified first block each time, but a two-state
   simulation cannot reach the setup window, and a copy without the
   two-flop sampler passes the same cases. Beside the four sdram reset
   cases, top-level cases lose the first block to a bad row 0, a cut row
   0, a clock stop, a core and an eth reset; of these only
   `first_block_core` depends on the first-block number, and it checks
   that the closer alone covers the block. Frames sent between a PHY link
   drop and
   its detection are lost on the wire and reported sent; the window is
   the PHY's own link-fail detection time (assumed) plus the in-band
   sampling latency or, with the MDIO fallback, one 1 ms poll
   (Specification, Section 10.2), and the host sees it only as a gap in
   the packet sequence number (R64). An eth reset that begins less than
   512 ns after the frame of a block record ends gives that block both its
   block record and a gap record (R55, PHY transmit latency below 470 ns
   assumed). A link that drops and returns within the 64-cycle report
   delay can start the loss gap from a stale last block delivered, so a
   block could get both records; no PHY does that, and no test reaches it.
   After a sequence restart during an outage, blocks of the old sequence
   lost in the same outage get no gap, as for any restart (R66). R49 is
   documented only. The PHY model of the top-level testbench passes host
   frames and RXC while the PHY is in reset, and a link drop waits until no
   frame is on the wire. A core reset that loses a searched block whose
   records the FIFO still holds (R62) is reached by no test.
4. **R4's 2 s forwarded-clock stop at the top level was not run** (about
   11 hours of simulation). The 2 s stop with runt pulses runs in CI at
   unit level (`tests/unit/clock_stop`: reset controller, clock monitor,
   link status push and the snapshot age; about 6 to 9 minutes, the longest
   unit test). CI runs a 200 us stop at the top level.
5. **R8's recovery bound is met by 1.1 us** in `reset_boundary` (2.595 T
   after the release, measured at release 1.0); counted from the read
   start it would be missed by 2.9 us.
6. **Search core bring-up not in CI:** of the eight runs of
   `tests/unit/search_core_bringup` (about 5 minutes), CI runs
   `search_core_resets`, the only test of R63, through
   `tests/unit/search_core_resets`, and the second waiting slot return
   through `tests/unit/slot_return`. The hit finder runs against the
   brute force, in Icarus and with repeated columns, the drain and free
   wait runs and the run with the project's shear reader are not in CI.
7. **Assumed figures:** the DELAYF and DELAYG step (25 ps), the RGMII clock
   tree (1.0 to 2.0 ns), the USRMCLK delay, the SPI NOR and SDRAM device
   figures, the PHY's transmit latency, reset width (10 ms) and link-fail
   detection time, and the board delays are assumptions, marked as such in
   the documents. Clock-tree skew within a clock is checked by no tool,
   and the fast corner is taken from the least routed delays.
8. **Flash:** RECONFIG from the field image loads the golden image (R51,
   assumed device behaviour); flash CS is low from the end of
   configuration until the first eth_clk edge; the flash clock register is
   placed by a fixed site in the RTL; the full-size image's load time of
   about 7.1 s is computed.
9. **Link receiver:** the lock settles about 4 steps (100 ps) inside the
   eye and then centres one step per frame, and the four-cycle sample lag
   it relies on comes from the project's own cell models.
10. **Murphi:** to keep `make model` under five minutes on a loaded
    machine its 21 planted faults run only with `MODEL_PLANTED=1` (50
    passed in 318 s at `247b435`); the default run has 29 checks (190 s at
    `a0b844d`). The mask page model leaves out copy and write lengths, RAM
    ports, the generation field, the device-choice rules and the chain
    tables, and does not check D34. Earlier limits of the async_fifo and
    handoff models are in `doc/protocol_model.rst`.
11. **Testbench limits:** in a request for several domains only the last
    release gets the first-cycle access check; the overlap window of R24
    is reached only by the crossing unit test; the top-level SDRAM model
    starts a write one cycle later than the controller can; the coverage
    figure counts no case arm inside a function (a Verilator limit).
    The block path case `gap_queue_full_busy` (run by name, not in CI)
    fails one check on the testbench's device model, which expects rule 2
    after a complete block dropped unqueued (R69). The PHY's MDIO model
    skips its timing checks while the PHY is in reset (R77), so with
    `phy_mdio 0`, which holds the model in reset, they are off; no CI case
    uses that setting. `tests/unit/eth` keeps its own copies of the MDIO
    and flash models, which R77 did not change. The case key `phy`
    also carries checks that are not PHY settings (`record_path`, `leds`,
    `closer_gap`).
12. **Field upgrade, release 1.1, built but not released:** the mask and
    chaining are built behind `FIELD_UPGRADE` and pass their unit
    testbenches and top-level cases (CI: `chain_commits`,
    `chain_sdram_mask`, `chain_eth_reset`, `chain_wrap_gap`, and
    `threshold0_seams` and `reset_eth_hits` on the release 1.1 model), and
    the image meets every clock on four seeds (`runs/upgrade_7af9c2e`). Not
    made on release 1.1: the full-length run (so the search time with the
    matcher's holds, Specification Section 14.5, is computed, not shown),
    line coverage, the netlist smoke test, the Ethernet netlist comparison,
    the four-state run, the flash image with it as field image in a `make
    full`, and a full-size run with chaining on. Not covered at top level:
    the overflow bit of a block with more than 1,024 hits, a block number
    that skips, an eth reset after the block record was taken, a packet
    lost on the wire, and a row 0 swept across the arrival of a copy (S18,
    S21). The planted faults of CI draw no line of the new RTL yet. The
    least core_clk margin is 1.7 % (122.09 MHz on seed 4).
13. **Device size:** about 26,400 LUT-and-carry cells for release 1.0 and
    30,900 for release 1.1 at full size (seed 1), against the
    requirements' estimate of 49,300 LUTs for four RAM-based engines; this
    design streams one engine, and the count is reported as it comes out.
14. **Coverage:** 97.3 % (4,069 of 4,184 lines) from merged data of the
    CI testbenches at `c008d62`, whose RTL is that of `a90ac05`, with 11
    test gap lines in `tests/release/coverage_reasons.txt`. It was not
    measured on this commit's RTL, whose release 1.1 lines the release 1.0
    cases cannot reach. The six
    top-level cases and the block path sweep added after `f5638b0` reach
    no line that the earlier tests missed. Toggle and branch coverage are
    not measured.
15. **Unread bits left:** Verilator reports unread fields of struct-typed
    selects in the hit finder and the search core; yosys drops them. No
    whole unread signal or parameter is left in the design's files.
16. **Release checks and the commits after `f5638b0`:** the `make full`
    of `runs/full_f5638b0` ran before the Ethernet netlist comparison
    became one of its steps; that comparison passed separately at
    `9fc5ffd` on the same RTL. Coverage, the netlist smoke test and the
    four-state run were repeated at `c008d62` and `1b51d47` with the
    testbench changes made since (the new cases, the MDIO model checks,
    the LED event checks and the removal of the stub Ethernet unit) and
    passed.
17. **SDRAM controller reset pattern:** `next_write`, `next_bank`,
    `next_row`, `next_col` and `next_len` have no reset inside a process
    with an asynchronous reset, so yosys gates their load with the reset
    through LSR, the pattern that the record closer's output registers
    had.
18. **CI time:** the dry run at `b6f345a` took 18 min 49 s (1,129 s) on an
    otherwise idle machine, 39 passed, 0 failed. The top-level lane, 48
    cases on two testbench builds, took 1,073 s and is the long pole. The
    planted-fault lane takes 290 s after the unit testbenches, since a
    hung block path case is now stopped after 90 s. The mask handoff
    testbench spends about 5 minutes of its 283 s building, because its
    4,096-bit arrays give a 180 MB C++ file.
19. **Status LEDs:** led[3] does not show the three-cycle tail of each
    domain's reset synchronizer, nor the RGMII receive front end held in
    reset while RXC is absent. `leds_status` and `leds_events` hold every
    LED to its reference level, and `leds_events` also holds each event
    to the bound of the Interfaces document (Section 5.2): an eth, sdram
    and link reset request, a core and an sdram PLL losing lock, an RXC
    stop, a forwarded clock stop and a block record in a discarded frame.
    A PLL unlock is simulated by forcing its lock output low while its
    clocks run. Not covered: an eth PLL losing lock, led[2] with in-band
    status off, the led[1] hold restarting on a second frame, and the 1 s
    hold itself (the testbench uses 100 us). The 2 us loss bounds of
    led[0] and led[2] come from the monitors' 16 quiet cycles and the
    synchronizer, since the Interfaces document gives no detection time.
20. **Ethernet bring-up testbenches are not in CI:** `tests/unit/eth_bringup`
    failed at `362c65d` because its testbenches kept the 10 ms PHY reset,
    so records were discarded; they now use a short PHY reset and pass
    (records 1,232, registers 1,006 and flash 7,757 checks at `eee2a45`,
    4 min 12 s).
21. **Search core out of context:** at the RTL of `a90ac05` the search core
    with its tile buffer reaches 172.98, 165.26 and 153.47 MHz on seeds 1
    to 3 against 160 (`flow/ooc_core.sh`), so seed 3 is short of a third
    above its clock. With the chain matcher (`FIELD_UPGRADE=1 bash
    flow/ooc_core.sh`) it reaches 145.58 and 147.86 MHz on seeds 1 and 2;
    the worst path runs from the start channel RAM's output register into
    a window edge's compare, about 4.3 ns of it routing. At full size
    core_clk is met on every seed of both images.
22. **Release 1.0 image from the release 1.1 sources:** yosys's LUT mapping
    changes with names alone, so the release 1.0 image of this commit
    (14,173 LUT4 and 3,836 CCU2C before placement, against 14,169 and
    3,838 at `a90ac05`, the same flip-flops and block RAMs) is not
    bit-identical to the one that `runs/full_f5638b0` records. Its logic
    was shown equal unit by unit, not as a whole design, and only its
    place and route and routed checks were repeated on this commit.
23. **COMMIT after an eth reset (U16):** the first page write after an eth
    reset waits for the settings cell's reset handshake, so while the sdram
    domain is held in reset with its clock stopped a COMMIT is not
    answered and the register bus waits. D31 is approximated by the sdram
    reset status (U15), and the 26-cycle window behind the copy wait of
    U13 is reached by no test. The mask handoff testbench checks S17 and
    S23 only with a 40 MHz sdram clock, because at the real clocks a page
    write outlasts a copy. In the block path testbench S24 runs only on the
    testbench's mask store, and the timed first-row and read-end cases only
    on release 1.0.
