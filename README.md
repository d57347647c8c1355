# Purchase-RRT reassembly tracker

`purchase_rrt` tracks packet order for 1,024 flows whose packets are sprayed
over up to 32 fabric paths. Two descriptor lanes feed eight banks, each
holding its flows' receive bitmaps and contexts in three `fakeregfile_128x64`
SRAMs. Every packet gets a verdict (in order, out of order, duplicate or
beyond window) seven cycles after acceptance. Missing packets leave as hole
reports, path delays as skew messages, and a 16-bit register ring holds the
counters. The block is implemented flat in ASAP7 at 1.125 GHz with 24 macros.

![Routed layout of run r24 (stages of commit fd14c34): four macro columns in orange, standard cells in blue, M6 and M7 wires in green and violet, M9 straps in red](runs/layout_routed.png)

Release 1.0 is not made. The RTL freeze was renewed at commit 0d67b98 for
second-review case S3, in the outline fixed at fa67123, and the bank's
injection flag and the register bridge's core reset were mended at commit
5255fc4. Since commit fd14c34 the SRAM macro's typical view is scaled at SS
and FF by the kit's own corner spread (plan section 9), so every SS and FF
figure of a path that starts or ends at an SRAM is an estimate. `make
signoff` rebuilds every stage from a clean checkout to GDS, applies the
change order as an ECO on the frozen final database, and runs the `signoff`
command on both levels, the own checks and the hand-off views. The last
whole run is r24 (record `runs/r24_sram_corners.rst`): its stages to GDS
ran from an empty folder at commit fd14c34 in 4 hours 4 minutes, and `make
signoff RECORD=1` at commit ec18f43, whose stage inputs are the same, went
on from them with the ECO and both sign-off runs. The frozen design ended in
`SIGNOFF PASS` with 28 checks passed, and the ECO in `SIGNOFF OPEN` with
only its utilization goal open. Every own check passed except the SRAM clock
lead of bank 5, 0.04 ps under its band (listed as `sram_leads`).

## Targets and results

The table gives each target of the specification against run r24 (record
`runs/r24_sram_corners.rst`, sign-off at commit ec18f43), from the
`signoff` command unless the row says otherwise; the ECO column is the
change order's level from the same run.

| Target | Specification | Frozen design | ECO |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 888 ps, WNS >= 0 | WNS +1.03 ps, 103,389 endpoints timed; +148.8 ps at FF; SRAM reads +11.0 ps at SS (estimate, `make sram_paths`) | +1.02 ps |
| Hold at FF, TT and SS, 8 ps uncertainty | >= 0 | +2.9 ps at FF, +7.1 ps at TT, +11.3 ps at SS; into the SRAMs +3.2 ps at FF and +14.6 ps at SS (estimates) | +3.2 ps at FF, +7.6 ps at TT, +11.4 ps at SS |
| Sustained throughput, uniform flows, each flow's numbers in order with about 4% swapped with the next, 1% moved 2 to 6 places later, 1% repeated and 0.2% lost | >= 1.75 per cycle | 1.878 per cycle | 1.878 per cycle |
| Verdict latency without contention | <= 8 cycles | 7 cycles, checked on every verdict | 7 cycles |
| Size | about 50,000 cells, corrected to about 108,000 in the plan (ceiling 216,000) | 128,236 logic cells at PATHS = 24 | the same and 71 cells |
| Utilization | 48% | 53.7% after placement, 55.7% on the final database (open, layout check) | 55.2% by the ECO's goal figure (open, goal of 51%) |
| Outline aspect | height 1.6 x width | core 180.954 x 289.440 um, die 183.546 x 293.760 um (1.600) | unchanged (`make compare_frozen`) |
| SLVT share | <= 32% of cells | 11.8% on the final database (layout check) | \- |
| Static IR drop per rail | <= 3% | 1.86% at 282.7 mW (SRAM power an estimate) | 1.86% |
| Signal layers | M1 to M7, every third M7 track clear | 956 reserved M7 tracks clear of routed wires; the LEF abstract leaves them clear | the ECO's abstract check passes |
| Scan | nine chains, domains apart | 8 x 3,058 or 3,059 core_clk flops, 276 ring_clk flops; shift simulation passes on the final netlist | chain 5 four flip-flops longer; shift simulation of the ECO database passes |
| SRAM clock lead over the bank registers | 25 to 30 ps at SS | trimmed after routing; 24.96 to 28.8 ps on the final database, bank 5 under the band (open, `make sram_leads`) | \- |
| Slew, capacitance, fanout | within Liberty and SDC limits | 0 pins over; worst slew 284.4 ps against 320 ps | 0 pins over |
| Routing, DRC, LVS | no violation | router 0, DRC deck 0, LVS clean | pass |
| Mutants caught | >= 85% all, >= 70% control | 100% of the draw, 95% of control mutants | pass |
| RTL coverage | >= 90% lines and branches | 100% lines, 99.6% branches | pass |
| Clocks, crossings, equivalence, gate-level bench | pass | pass | pass |
| RTL against netlist | pass | pass (565 of 78,108 compare points on random cycles) | pass |

## Status

Closed:

- Specification (`doc/interface.rst`, `doc/plan.rst`) and review table
  (`doc/design_review.rst`), including an independent review of the
  pipeline change (rows C1 to C16).
- Murphi models of the message and bank pipeline protocols (`make model`,
  outside CI).
- Python reference model, generated vectors and an eleven-run self-checking
  bench; `signoff run --only lock,design,bench,coverage,mutants` passes in CI.
- Constraints for modes `func` and `shift`, synthesis, floorplan, power grid,
  scan flip-flop replacement, placement with setup repair and scan
  stitching as make stages.
- Clock trees, routing, fill, extraction and GDS as make stages, and whole
  `make signoff` runs from a clean checkout (r08, r10, r19, r20, r21, r22) with their
  figures in `runs/signoff.csv`.
- RTL freeze at fa67123 and the outline fixed at a die of 183.546 x
  293.760 um (53,919 um2); the freeze renewed at 0d67b98 for second-review
  case S3 (every missing number reported, review rows V1 to V9).
- Own checks outside the sign-off command, each seen to fail on a bad
  input: layout check, scan shift simulation through all nine chains, the
  four-state reset run, the LEF abstract check, and the SRAM clock leads on
  the final database (`make sram_leads`, new in r20, passing in r21 and r22).
- Hand-off views by `make views` for the frozen design and the ECO: GDS, LEF
  abstract with the reserved M7 tracks clear, a timing model for each
  corner written in a session of its own, netlist, SPEF and the SDC of both
  modes (runs r21 and r22 for both).
- Flow in one session: r21 built the renewed freeze from an empty folder to
  GDS in 3 hours 20 minutes at 12 threads, the ECO in 51 minutes, and the
  frozen level's sign-off in 77 minutes more (5 hours 22 minutes in all);
  r22, with the clock trim stage and trials beside it, reached GDS in 4
  hours 4 minutes, and the whole make ended 6 hours 49 minutes after its
  start (the two sign-off runs, side by side at six checks at a time each,
  took about 95 minutes). r23 reached GDS in 3 hours 58 minutes and
  finished the ECO and every own check 5 hours 12 minutes after its start.
- Setup at SS (r22): the clock branch trim after the reroute
  (`flow/clock_trim.tcl`, `make trim`) moved seven launch branch cells of
  the failing paths from LVT to SLVT, which change no wire, and took setup
  from -5.67 to +2.37 ps on the extracted routing with hold held at +2.00
  ps; r21 had missed by 5.64 ps in bank 0's W3 loop, whose cells were all
  at SLVT already.
  The frozen sign-off reads +2.37 ps at SS and the ECO's +2.52 ps. In r23
  the clock moves alone stopped at -0.42 ps on bank 2's write-back loop;
  with the failing paths' registers and data cells among the moves, the
  trim took r23's rerouted design from -5.64 to +2.35 ps in seven swaps
  (two write-back registers to SLVT), and the final stage read +2.3 ps.
- Hold at every corner (r21: +2.6 ps at FF; r22: +1.9 ps at FF, +7.7 ps at TT, +14.6 ps at SS): the post-route repair and the
  ECO read the constraints after the extracted parasitics, so that the
  port budgets' reference register is the one that sign-off uses.
- SRAM clock leads on the final database, 26.2 to 28.8 ps (r21) and 26.1
  to 29.3 ps (r22): the
  post-route repair trims each bank's branch by threshold voltage swaps,
  which keep every wire (`flow/sram_trim.tcl`).
- The change order: its RTL, specification, model and bench as patches in
  `eco/` (`make eco_model`: 64 model tests; the bench's 16 items pass on the
  patched RTL), the ECO script on the frozen routed database
  (`eco/eco.py`: 71 cells in r20, r21 and r22, no frozen cell moved, 128 nets routed
  again with no violation), `make compare_frozen` (die, 534 pins and 24
  macros unchanged, and its rejection of a moved pin), and an independent
  review (rows E1 to E6), all fixed: E1 by timing the change order's tie
  outputs as logic don't-cares in every repair step of the frozen flow, so
  that the ECO read the frozen design's own worst path (-7.2 ps) where it
  read -19.0 ps on r19's database.
- Slew, capacitance and the clock checks pass (r20, r21, r22): the tied threshold's
  fanout stages are buffered at placement and repaired as variables.
- The `rtl` check passed on r24's final databases of both levels, with
  565 and 568 of about 78,000 compare points left to random cycles, and
  the pending row of its earlier cycle-0 differences was removed.
- An armed injection is taken by exactly one packet (commit 5255fc4): a
  packet that takes the mask in the cycle of the control write now sets
  the bank's taken flag. The bench's injection run sweeps 32 arms across
  a burst of one packet of the bank per cycle and counts one corrected
  error per arm; before the mend 13 of the arms flipped two words.
- A core reset no longer reloads the register bridge's response word while
  the ring side can capture it (commit 5255fc4): the acknowledge is kept
  while the request is high. `make ring_bridge` sweeps a core reset over
  the acknowledge in 720 trials, asserts the word stable while either
  side's acknowledge is high, and checks each response against the
  interface specification's section 11; before the mend it failed at
  trial 103.
- SRAM timing at SS and FF (commit fd14c34): the macro's typical view is
  scaled by the kit's own corner spread, 1.60 on its delays and checks at
  SS and 0.66 on its early delays at FF (plan section 9), in place of 10% at
  every corner. On r24's final database the worst SRAM read has +11.0 ps
  at SS and the worst hold into a macro +3.2 ps at FF (`make sram_paths`).
  These and every other SS and FF figure of a path that starts or ends at
  an SRAM rest on the scaled typical view and are estimates.

Open:

- The ECO level is `SIGNOFF OPEN` with its utilization goal (below).
  `equiv` proved it in r24 against the reference of commit 8c8ca8e, the
  frozen synthesis with the change order in place of its hooks' tie cells
  (`eco/reference.py`, plan section 11).
- Utilization: 53.7% after placement and 55.7% on the final database (r24)
  in the outline fixed at the first freeze for 48%; the layout check's band
  of 45 to 51% stands open as `layout_utilization`, and the ECO's goal of
  51% with it (55.2%). A rework that fitted the band (116,377 cells, 49.2%)
  built the threshold of 3 into its structure and would have made the
  change order a redesign, so it was not taken (run r16).
- SRAM clock lead of bank 5: 24.96 ps at SS on r24's final database, under
  the plan's band of 25 to 30 ps (`make sram_leads`, listed as
  `sram_leads`). The post-route repair trimmed it to 26.9 ps on its
  estimate, and the route of the repaired nets moved it back; no stage
  after that route trims the leads.
- The size is about 129,000 logic cells, not the 50,000 first planned; the
  plan records the corrected planned size of about 108,000 cells, and the
  locked ceiling is 216,000.
- The skew unit's accumulators lose about 32 ps to clock tree variation on
  branches that share only the root (r13), and the tree was not rebuilt.
- Left from the reviews and the pipeline model: a comment in the window
  unit's W1 names a registered count-beyond increment that no longer
  exists, and the held marks' term for passed indices appears redundant
  (the pipeline model passes without it).
- Limits of the new tests: the injection sweep uses one-bit masks only,
  and its bursts are placed by the ring write's latency (22 to 27 cycles),
  with no check that fails if a change of that latency moves the sweep off
  the arm. No top-level run resets the core during a register access; the
  register bridge bench covers that case alone.
- Mutant survivor: the verdict return's line valid bit stuck at 1, which
  only a one-cycle internal reset shows (the reset synchronizer gives at
  least two); r21's draw caught 30 of 30 others.
- Release 1.0: not made. The release bars run through `make release` on
  the databases of a `make signoff RECORD=1` run whose record has landed,
  which r24's has with this README; `make release` has not run on it.

## Building

The tools needed are the machine's `signoff` command (the project's
sign-off), OpenROAD, Yosys with `read_slang`, Verilator, Python 3.11 and GNU
make; `make model` also needs Rumur. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`.

| Command | Result |
|---|---|
| `make ci` | the test command: reference model tests, the register bridge bench, function checks of `signoff`, flow through global placement with its gates, early sign-off, layout check |
| `make synth` | `build/purchase_rrt/1_synth.v` and its cell count |
| `make place` | floorplan, grid, scan flip-flops, global placement, scan stitching, detailed placement |
| `make cts`, `make route`, `make final`, `make gds` | clock trees, routing, fill with extraction and final timing, `6_final.gds` |
| `make signoff THREADS=12` | every stage to GDS, the change order's ECO alone (its route takes 37 GB), then side by side the whole `signoff` run, the own checks with the views, and the ECO's own `signoff` run, views and checks; `RECORD=1` writes `runs/signoff.csv` |
| `make release` | both levels' `signoff` runs again with the release bars, on the databases that `make signoff` built |
| `make sram_leads`, `make sram_leads_bad` | SRAM clock leads over each bank's registers on the final database, and its rejection of a bank whose SRAM clock pins hang on the port net |
| `make sram_paths` | worst setup and hold slack of the SRAM paths at SS and at FF on the final database, each corner with its own SRAM factors (`reports/sram_paths_ss.rpt`, `sram_paths_ff.rpt`) |
| `make scan_shift`, `make scan_shift_bad` | scan shift simulation through all nine chains, and its rejection of a short chain |
| `make ring_bridge` | register bridge bench (Icarus, part of `make ci`): core resets swept across the acknowledge, with the response word held while either acknowledge is high |
| `make four_state`, `make four_state_bad`, `make four_state_path_bad` | four-state Icarus reset run, its rejection of a missing reset, and of a known hole report path field before the first report |
| `make check_layout` | layout check on the placed design and its six bad-input cases |
| `make repair` | extraction of the routed design, the repair stage and its detailed route in a session of its own (`5_4_repair.odb`) |
| `make trim` | extraction of the rerouted design and the trim of what setup still misses, by threshold voltage swaps of clock branch cells and of the failing paths' registers and data cells, which change no wire (`5_5_clock_trim.odb`, `reports/clock_trim.rpt`) |
| `make views` | hand-off views of the frozen design in `build/purchase_rrt/views/` and of the ECO in `build/purchase_rrt/eco/views/` (`make frozen_views`, `make eco_views` for one of them) |
| `make check_abstract`, `make check_abstract_bad`, `make eco_check_abstract` | LEF abstract check (pins, obstructions, reserved M7 tracks clear), its rejection of an abstract that covers M7, and the check of the ECO's abstract |
| `make picture` | `build/purchase_rrt/reports/layout.png` |
| `make model` | the two Murphi models |
| `make eco_source`, `make eco_model` | the change order's patched copy of the sources in `build/purchase_rrt/eco/src`, and its model tests |
| `make eco_synth`, `make eco` | the equivalence reference (the frozen synthesis with the threshold register, synthesized alone from the patched RTL, and the report paths in place of the hooks' tie cells), and the ECO on the frozen final database to `eco/6_final.gds` |
| `make compare_frozen`, `make compare_frozen_bad` | die, pins and macros of the ECO against the frozen database, and its rejection of a moved pin |

`build/` may be a link to a cache folder; every stage is rebuilt from the
committed files when the content of its inputs or settings changes. The
thread count is one of the settings, so a build keeps one `THREADS` value
from synthesis to GDS. Even so the stages from detailed placement on did
not repeat bit for bit at 12 threads (runs r22 and r23 from the same
inputs), so the final margin varies from run to run. The detailed route of this design takes about 31 GB
of memory at 8 threads (run r12), and the repair stage routes in a session
of its own for that reason: run nothing else large beside either.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of `purchase_rrt`, one module per file |
| `sim/` | simulation model of the SRAM macro |
| `tb/` | self-checking bench |
| `model/` | Python reference model and Murphi models |
| `tests/` | vector generator, model tests, generated cases, register bridge, scan shift and four-state benches |
| `constraints/` | SDC of modes `func` and `shift` |
| `flow/` | synthesis, floorplan, grid, scan, placement, clock tree, routing, final and GDS scripts |
| `scripts/` | layout check, scan shift simulation, four-state run, SRAM clock leads and SRAM path report |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, plan and review table |
| `runs/` | run table and records |
