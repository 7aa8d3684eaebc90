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
case, the pin plan, every unit testbench (among them a 2 s stop of the
forwarded clock), the management testbench and the flash image checks,
the top-level cases at 4,096 channels (every domain reset alone and
overlapping, eth resets and link drops under a PHY model, drifting link
and RXC clocks, lane skew),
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

**No release is current.** Release 1.0 (`5467ac7`) met every bar of its
run, but its bitstreams leave the search core unclocked (known issue 1),
so it is withdrawn. The figures below come from the runs named in each
row, at commits after it; the full-size run of this RTL is
`runs/full_0e7b6c0/record.rst`, and later commits change only the checking
tools, the documents and the unit that is not yet instantiated. Release
1.1 with the field upgrade needs its own `make full` from a clean
checkout.

| Requirement | Figure | Run |
|---|---|---|
| Every clock met on the committed seed and one other, all four reported | **not met:** eth_clk reaches 92.00, 101.83, 111.35 and 108.05 MHz on seeds 1 to 4 against 125 (MDIO master, known issue 2), and sdram_clk 127.70 MHz on seed 4 against 133.33. Met on every seed: sdram_clk on seeds 1 to 3 (140.79, 142.73, 159.08), core_clk 128.65 to 144.63 against 120, link_clk 135.08 to 141.40 against 100, rgmii_rx_clk 154.27 to 183.86 against 125, lvds_clk 478.47 to 499.00 against 200, ref_clk. Every global clock routed. No allow-fail or allow-unconstrained option | `runs/full_0e7b6c0`, seeds 1 (committed) to 4 |
| Hold | nextpnr lists no violation; computed worst hold slack positive on every clock of every seed | `runs/full_0e7b6c0`, `tools/hold_check.py` |
| Every crossing listed, synchronized and bounded | 31 crossings, 0 failed, setup and hold, on all four seeds | `runs/full_0e7b6c0`, `tools/crossing_check.py` at `764937f` |
| Interface timing budgets, assumed figures marked | 0 not met, 0 open on all four seeds | `runs/full_0e7b6c0`, `doc/io_timing.rst` (seed 1) |
| Every port has its pin and I/O standard | pin plan check 1,436 passed, 0 failed | CI dry run at `0e7b6c0` |
| Bitstream packs, flash image | ecppack packed all four seeds; the flash image of seed 1 passed its check | `runs/full_0e7b6c0` |
| Full-length runs in Verilator | not run on this RTL; at release 1.0 three full-size blocks gave 82 of 82 records exact and a search of 36.055 ms per block against T = 83.879 ms | release 1.0 run |
| Line coverage, at least 90 % | 96.9 % (3,305 of 3,411 lines) from merged data on the RTL of release 1.0 with the new CI tests; not re-measured on this RTL (known issue 14) | `338b9ce` |
| Smoke test on the synthesized netlist | not run on this RTL (19 passed at release 1.0) | release 1.0 run |
| Four-state run in Icarus | 106 passed, 0 failed | `7ab7885` |
| Top-level testbench against the model in CI | 32 cases, every one passing (new: link drops of several blocks and shorter than a block, eth resets under the PHY model, a link that loses lock without errors) | CI dry run at `0e7b6c0` |
| CI | 33 passed, 0 failed, 0 known misses, 33 min 54 s with four place-and-route runs on the same machine for its first 20 minutes; not timed alone (known issue 18) | `.ci/run` at `0e7b6c0` on a clean clone, empty HOME |
| Planted faults in CI | 3 design faults and 1 constraint fault, all caught | CI dry run at `0e7b6c0` |
| Protocol models (`make model`) | 29 passed, 0 failed, 262 s of 300 s; with `MODEL_PLANTED=1` 50 passed in 318 s | `96ac036`, `247b435` |
| Out of context, a third faster than the clock | buffer manager 198.85, 216.08 and 199.88 MHz and block writer 194.82, 193.50 and 197.01 against 178 on seeds 1 to 3 (`0b41e59`, `d6ec600`); Ethernet unit 178.67, 176.77 and 181.23 against 166 (`572b30e`, before the MDIO change); chain matcher 169.87, 168.92 and 169.18 against 160 (`3027c4d`); search core with its tile buffer 170.10, 164.77 and 181.62 against 160 (`58230f4`) | `flow/ooc.sh`, `tests/unit/eth_bringup/ooc.sh`, `flow/ooc_chain.sh`, `flow/ooc_core.sh` |
| Utilization (seed 1) | 26,120 TRELLIS_COMB, 29,589 TRELLIS_FF, 93 DP16KD, 2 MULT18X18D, 146 I/O, 3 PLLs, 9 DCCA | `runs/full_0e7b6c0` |

Met at `0e7b6c0`: the record-path faults R58 to R66 are fixed with tests
seen failing without their fixes, every global clock is routed, seed 1
routes as fast as the others, sdram_clk and core_clk are met on the
committed seed and two others, and the block path units meet 178 MHz out
of context on seeds 1 to 3. Not met: eth_clk on every seed (known issue
2). The field upgrade is specified and modelled, and only its chain
matcher unit is built (known issue 12).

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
   been cut since; release 1.1, with the field upgrade, is the next.
2. **Timing:** eth_clk is missed on every seed at `0e7b6c0`
   (92.00 to 111.35 MHz against 125) and sdram_clk on seed 4 (127.70 MHz).
   The worst eth_clk path of seeds 1, 2 and 4 runs through the MDIO
   master's sequencer enables, whose registers the status poll of the PHY
   spread across the die (10.87 ns on seed 1, 9.57 ns of it route); on
   seed 3 it is the record closer's update of the last block delivered
   (8.98 ns). Three fixes of earlier worst paths are in the run (MDIO
   launch and pin registers, closer restart compares, closer take), and
   the next is to register the MDIO sequencer's enables, since it acts
   once every 25 cycles, and to keep its logic together. sdram_clk's worst
   path on seed 4 runs from the block writer through the link FIFO fetch to
   the SDRAM channel's write push (7.83 ns). core_clk's worst path, the
   core's record output into the record FIFO, has 0.56 to 1.42 ns of
   slack. Release 1.0 met eth_clk with 0.70 ns or more
   (`runs/full_0e7b6c0/record.rst`, Section 3).
3. **Record path, what remains:** the record-path faults R58 to R66 are
   fixed (`doc/design_review.rst`). Frames sent between a PHY link drop and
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
6. **Search core bring-up not in CI:** `tests/unit/search_core_bringup`
   (8 runs, about 5 minutes) holds the only test of R63
   (`search_core_resets`, about 1 s alone). The second waiting slot
   return is now in CI (`tests/unit/slot_return`). The search core with its
   tile buffer was last timed out of context at `58230f4` (170.1, 164.8
   and 181.6 MHz against 160).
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
    passed in 318 s at `247b435`); the default run has 29 checks (262 s at
    `96ac036`). The mask page model leaves out copy and write lengths, RAM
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
    after a complete block dropped unqueued (R69).
12. **Field upgrade, not built:** the mask and chaining are specified
    (Specification, Sections 13 and 14; Interfaces, Section 6), modelled
    bit-exactly with their cases and detection study, and the mask pages
    are model-checked (Buffer Handoff Protocol Model, Section 10). The chain
    matcher unit (`rtl/core/chain_matcher.sv`) is written, passes its unit
    testbench (151 passed) and times at 169.87, 168.92 and 169.18 MHz out of
    context on seeds 1 to 3 at `3027c4d`, but is not instantiated; it uses
    3,361 LUT-and-carry cells and 12 DP16KD alone. The mask RTL, the
    settings-copy extension, the top-level cases, U1 to U12's RTL tests and
    the planted faults of the new lines are not done. The specification
    gives the sdram domain four mask copies and the protocol model's D33
    three copies with a wait; the RTL must settle on one and both
    documents follow. The unit's cycle bound has no margin on two blocks.
13. **Device size:** about 26,000 LUT-and-carry cells at full size against
    the requirements' estimate of 49,300 LUTs for four RAM-based engines;
    this design streams one engine, and the count is reported as it comes
    out.
14. **Coverage:** 96.9 % (3,305 of 3,411 lines) from merged data of the CI
    testbenches at `338b9ce`, whose RTL is that of release 1.0, with 11 test
    gap lines left in `tests/release/coverage_reasons.txt`. The coverage
    script was not run on the RTL of this commit, which changed the record
    path, the block path, the SDRAM port and the core; the chain matcher's
    lines carry no reasons yet.
15. **Unread bits left:** Verilator reports unread fields of struct-typed
    selects in the hit finder and the search core; yosys drops them. No
    whole unread signal or parameter is left in the design's files.
16. **Release checks not run at this commit:** the netlist smoke test, the
    full-length run, the Ethernet unit's out-of-context run after the MDIO
    change and the interface budget document regeneration. The four-state
    run passed at `7ab7885` (106 passed, 0 failed).
17. **SDRAM controller reset pattern:** `next_write`, `next_bank`,
    `next_row`, `next_col` and `next_len` have no reset inside a process
    with an asynchronous reset, so yosys gates their load with the reset
    through LSR, the pattern that the record closer's output registers
    had.
18. **CI time:** the dry run at `0e7b6c0` took 33 min 54 s while four
    place-and-route runs shared the machine (top-level lane 1,640 s, unit
    lane with the planted faults after it about 1,900 s); it was not timed
    alone. The four new record-path cases and `link_silence` take 200 to
    500 s each under that load, and `tests/unit/clock_stop` with its 2 s
    stop 606 s. `tests/top/run.sh` starts the largest stimulus files first,
    which is not the longest case first.
