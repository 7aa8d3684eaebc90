# dayville-dedop

Drift-search backend for the LFE5U-85F, speed grade 8, in the CABGA554
package. Spectrogram rows of 262,144 channels arrive over a five-lane LVDS
link, blocks of 32 rows go through two SDR SDRAMs, a streaming Taylor-tree
engine searches every tile in eight sheared passes, and hit, gap and block
records leave as UDP packets on RGMII. The host sets up the search through a
UDP register protocol.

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
case, the pin plan, every unit testbench, the management testbench and the
flash image checks, the top-level cases at 4,096 channels (every domain
reset alone and overlapping, an eth reset with hits waiting and with a
block record in flight, drifting link and RXC clocks, lane skew),
three planted design faults and one planted constraint fault, synthesis at
262,144 channels and packing. It ends with `N passed, N failed`. Tests
that fail today and are known are listed in `tests/known_misses.txt` and
reported as misses; the list is empty at present.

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

    make full          # every full-size result: synthesis, place and route on seeds 1 to 4,
                       # crossing, hold and interface budget checks of each seed, the flash
                       # image, the model and protocol checks, coverage, netlist smoke test,
                       # four-state run and three full-size blocks in Verilator (hours)
    make pnr SEED=N    # one place-and-route run (seed 1 is the committed seed)
    make model         # the Murphi protocol models, under five minutes

Results go to `build/`, which is kept out of the repository. A stage runs
again only when the content of its inputs changes.

## Status

**Release 1.0 is commit `5467ac7`.** Every figure in the rows marked
"release run" comes from one `make full` in a clean checkout of that commit
with `build/` empty, which ended with exit 0 after 10,701 s and every step
passing (`runs/full_5467ac7/record.rst`). Later commits change documents,
test notes and run records only. Rows with another run name it. Known
issue 3 lists open faults of the eth-reset record path that a review of
the released RTL found.

| Requirement | Figure | Run |
|---|---|---|
| Every clock met on the committed seed and one other, all four reported | every seed meets every clock: sdram_clk 137.19, 139.86, 145.54 and 134.73 MHz against 133.33; core_clk 138.50 to 144.49 against 120; eth_clk 136.95 to 144.18 against 125; link_clk 143.80 to 156.37 against 100; rgmii_rx_clk 183.99 to 192.27 against 125; link_eclk 478.47 to 516.80 against 200. No allow-fail or allow-unconstrained option | release run, seeds 1 (committed) to 4 |
| Hold | nextpnr lists no violation on any seed; computed worst hold slack positive on every clock of every seed, 0.088 ns least | release run, `tools/hold_check.py` |
| Every crossing listed, synchronized and bounded | 31 crossings, 0 failed, setup and hold, on all four seeds | release run, `tools/crossing_check.py` |
| Interface timing budgets, assumed figures marked | LVDS, both SDRAMs (commands, write data, read capture at both corners, read capture setup margin 0.927 ns and hold margin 0.819 ns), RGMII, flash and MDIO: 0 not met, 0 open on all four seeds | release run, `doc/io_timing.rst` (generated from seed 1) |
| Every port has its pin and I/O standard | pin plan check 1,436 passed, 0 failed | CI step pinplan at `f47b09d` |
| Bitstream packs, flash image | ecppack packed all four routed seeds; the multiboot flash image built from seed 1 passed its check | release run |
| Full-length runs in Verilator | three full-size blocks back to back, link +100 ppm, RXC -100 ppm, lane skew 0 to 2,500 ps: 82 of 82 records equal the model's, 96 rows good, 3 blocks complete, none lost; search 36.054 to 36.055 ms per block (last row to block record 36.059 ms at most) against T = 83.879 ms and the stream's block period of 67.13 ms, so the sustained 100,007,936 samples/s is kept | release run (10,354 s), `runs/full_5467ac7/record.rst` |
| Line coverage of the RTL by the CI testbenches, at least 90 % | 96.3 % (3,284 of 3,411 lines) by every CI testbench (top-level cases, unit, management and flash testbenches); all 127 unhit lines carry a checked reason: 80 not measured by Verilator, 2 unreachable, 13 safety defaults, 32 test gaps (known issue 14) | release run, `tests/release/coverage.sh` |
| Smoke test on the synthesized netlist | 19 passed, 0 failed | release run |
| Four-state run in Icarus, no unknown control output after reset | 106 passed, 0 failed, shipping RTL as written | release run |
| Top-level testbench against the model in CI | 28 cases pass (every domain reset alone and overlapping, an eth reset with hits and with a block record in flight, access in the first cycle after each release, drifting link and RXC clocks, lane skew, link errors, clock stop); whole CI 28 passed, 0 failed, 20 min 1 s on a clean clone with an empty HOME (21 min 51 s at `f47b09d` beside the release run) | `.ci/run` at `73eaea3` |
| Planted faults in CI | 3 design faults and 1 constraint fault, all caught; of 25 rows, 15 open faults all caught when last run, 10 shown equivalent | CI at `73eaea3`, `tests/mutation/README.rst` |
| Protocol models (`make model`) | 40 passed, 0 failed, 207 s of 300 s | release run |
| Model self-check at 262,144 channels | 5 passed, tree equal to direct sums, 47.7 s | release run |
| Out of context, a third faster than the clock | SDRAM channel 196.85 MHz and controller 215.01 against 178 (`cbb3407`); at the release commit on seeds 1 to 3 the buffer manager reaches 175.96, 182.98 and 167.56, the block writer 172.89, 179.05 and 176.96 (known issue 16), and the tile reader 183.25 on seed 1, against 178 (`5467ac7`); Ethernet unit 178.44, 175.16 and 184.67 against 166 (`42e13a4`); search core with its tile buffer 170.10, 164.77 and 181.62 against 160 (`58230f4`) | `flow/ooc.sh`, `tests/unit/eth_bringup/ooc.sh`, `flow/ooc_core.sh` |
| Utilization (seed 1) | 24,416 TRELLIS_COMB, 28,427 TRELLIS_FF, 93 DP16KD, 4 MULT18X18D, 146 I/O, 3 PLLs | release run |

Every bar in the table is met at the release commit, except that the
buffer manager and the block writer are a third faster than sdram_clk out
of context on some seeds only (known issue 16). Open faults and limits are
listed below; the eth-reset record path (known issue 3) is the one of high
severity.

## Known issues

1. **Seed 1 routes slowly:** the committed seed took 3,025 s to route
   in the release run, 5 to 8 times the other seeds, with the router's
   remaining arcs stalled near 22,000 for half of that time (about an
   hour at `33aed77`, same placement). The cause was not found.
   `flow/pnr.sh` stops a run after 90 minutes and reports it failed.
   Router2 routes the same netlist in under two minutes but misses
   core_clk and sdram_clk on every seed (`runs/full_33aed77/record.rst`).
2. **Thin margins:** sdram_clk is met by 0.08 ns on seed 4 (134.73 MHz)
   and by 0.21 ns on the committed seed (137.19 MHz), whose worst path is
   the buffer manager's mismatch decision with 5.6 ns of route. The record
   closer's output registers have no reset value inside a process with an
   asynchronous reset, so yosys gates their load with the eth reset
   through LSR and that net crosses the die (eth_clk's worst path on
   seeds 2 and 4). The core's block-record replacement of R48 lies on
   core_clk's worst path, and the command handshake between an SDRAM
   port and its controller is still combinational (R57). None of them was
   changed for the release.
3. **Eth reset and records (open, high):** after an eth reset the PHY
   renegotiates for seconds, but the transmitter sends record frames at
   once, so those frames, the replayed cause-6 gaps of R55 among them, are
   lost on the wire and still reported sent (R58); the same holds for a
   link drop. If the first closing record after power-up is lost while the
   record closer holds it, no gap covers its block (R59). The closer's list
   that outlives an eth reset can be upset by the reset's asynchronous
   assertion (R60), and the record counters cannot be reconciled with what
   the host receives (R61). R62 to R64 are low. None is fixed in release
   1.0, and the top-level testbench, whose host receives every frame, does
   not show R58. Besides, an eth reset that begins less than 512 ns after
   the frame of a block record ends gives that block both its block record
   and a gap record of cause 6, and the host keeps the block record (R55,
   Specification, Section 10.2). The 512 ns assumes a PHY transmit latency
   below 470 ns. No test reaches that window, and no top-level case
   combines an unreported block record with the open-block gap of R48.
   `reset_eth_sent` is timed by row and word, so a change of the search
   timing can move it out of its window, which its own check then reports.
   A gap event taken by the descriptor cell but not by the core is reported
   with cause 6 after a core reset (R49, documented only).
4. **R4's 2 s forwarded-clock stop was not run.** The testbench simulates
   about 50 us a second during a stop, so 2 s would take about 11 hours. CI
   runs a 200 us stop; a 500 ms stop passed outside CI at `df71d8b`.
5. **R8's recovery bound is met by 1.1 us** in `reset_boundary` (2.595 T
   after the release); counted from the read start it would be missed by
   2.9 us.
6. **Search core out of context:** with the tile buffer placed in the same
   run (`flow/ooc_core.sh`, heap placer, because the static placer does not
   finish this netlist alone) core_clk reaches 170.1, 164.8 and 181.6 MHz
   on seeds 1 to 3 at `58230f4` against 160. The earlier figure of
   157.9 MHz was not reproduced, and `flow/ooc_core.sh` has not been seen
   to fail. The bring-up test `tests/unit/search_core_bringup` passes
   (7 runs, about 5 minutes) and is not in CI; its run with slot returns
   held back is the only test of a second waiting return.
7. **Assumed figures:** the DELAYF and DELAYG step (25 ps), the RGMII clock
   tree (1.0 to 2.0 ns, which leaves about 0.2 ns of RGMII receive margin),
   the USRMCLK delay, the SPI NOR and SDRAM device figures, the PHY's
   transmit latency and the board delays are assumptions, marked as such
   in `doc/io_timing.rst`. Clock-tree skew within a clock is checked by no
   tool, and the fast corner is taken from the least routed delays.
8. **Flash:** RECONFIG from the field image loads the golden image (R51,
   assumed device behaviour); flash CS is low from the end of
   configuration until the first eth_clk edge, because its output register
   can only clear; the flash clock register is placed by a fixed site in
   the RTL; the full-size image's load time of about 7.1 s is computed.
9. **Link receiver:** the lock settles about 4 steps (100 ps) inside the
   eye and then centres one step per frame, and the four-cycle sample lag
   it relies on comes from the project's own cell models, not from a
   datasheet.
10. **Murphi:** `make model` runs async_fifo with one reset after
    power-up, and with one reset of each side from an empty start without
    the progress drain. Two resets from power-up (372 s) and any number
    (352 s) ran by hand, as did handoff.m's sdram and core resets together
    (140 s) and the pipeline model's page in flight and liveness search.
    The FIFO model's wr_far_clear check has one planted fault
    (async_fifo_clear_never); the eth reset's effect on the core's block
    record (R48) is covered by the top-level case alone.
11. **Testbench limits:** in a request for several domains only the last
    release gets the first-cycle access check; the overlap window of R24
    is reached only by the crossing unit test. Drivers that write in the
    time step of a rising edge remain in tests where that was shown
    harmless (`doc/verification.rst`, Section 7). The top-level SDRAM
    model starts a write one cycle later than the controller can, so only
    the SDRAM port testbench covers the write buffer's zero-slack start.
    The Ethernet unit, bring-up and netlist testbenches do not check
    closing_sent. The coverage figure counts no case arm inside a function
    (a Verilator limit), and the unit lane does not check that each unit
    testbench wrote coverage data.
12. **Not built:** the field upgrade (block-to-block hit chaining and the
    host-loaded channel-group mask).
13. **Device size:** the design uses about 24,000 LUT-and-carry cells at
    full size. The requirements' estimate of 49,300 LUTs assumed four
    RAM-based engines; this design streams one engine, and the count is
    reported as it comes out.
14. **Coverage test gaps:** 32 reachable RTL lines are reached by no CI
    test. Each is listed in `tests/release/coverage_reasons.txt` with the
    test that would reach it (the gap queue full, a link loss between a
    row header and its first word, the RGMII receive FIFO full, loss of
    link lock without errors, a second waiting slot return).
15. **Unread signals left:** the buffer manager's `last_started` and
    `start_settings[72:8]`, the block writer's `update[2]`, the tile
    reader's `sigma` (read by the tile gain testbench only), `trial[32]` in
    the tile gain unit, the descriptor's epoch field (always zero), and the
    parameters `FIELD_BYTES` of the transmitter and `RECORD_MAGIC` of the
    Ethernet package. Yosys removes them; the source still carries them.
16. **Out-of-context margins of the block path:** at `5467ac7` the buffer
    manager reaches 167.56 to 182.98 MHz and the block writer 172.89 to
    179.05 MHz on seeds 1 to 3 of `flow/ooc.sh`, against the 178 MHz that
    is a third above sdram_clk; `ffdb6f3` gave 182.6 and 182.3 on seed 1
    alone. The buffer manager's worst path starts at its other-device
    fact, the block writer's is the statistics square. In the full design
    the buffer manager's mismatch decision is the worst sdram_clk path of
    seeds 1 and 2 (known issue 2).
