# Purchase-RRT reassembly tracker

`purchase_rrt` tracks packet order for 1,024 flows whose packets are sprayed
over up to 32 fabric paths. Two descriptor lanes feed eight banks, each
holding its flows' receive bitmaps and contexts in three `fakeregfile_128x64`
SRAMs. Every packet gets a verdict (in order, out of order, duplicate or
beyond window) seven cycles after acceptance. Missing packets leave as hole
reports, path delays as skew messages, and a 16-bit register ring holds the
counters. The block is implemented flat in ASAP7 at 1.125 GHz with 24 macros.

![Routed layout of run r21 (commit 25a2759): four macro columns in orange, standard cells in blue, M6 and M7 wires in green and violet, M9 straps in red](runs/layout_routed.png)

The design is **not signed off**, and release 1.0 is not made. The RTL
freeze was renewed at commit 0d67b98 for second-review case S3, in the
outline fixed at fa67123. `make signoff` rebuilds every stage from a clean
checkout to GDS, applies the change order as an ECO on the frozen final
database, and runs the `signoff` command on both levels, the own checks and
the hand-off views. Run r21 (commit 25a2759) did so in one session: GDS
after 3 hours 20 minutes at 12 threads, the ECO 51 minutes later, and the
frozen level's sign-off run in 77 minutes more. The frozen design's
sign-off run ended in `SIGNOFF OPEN` with 26 checks passed and two open,
both listed in `signoff/pending`: setup is 5.6 ps short at SS in bank 0's
W3 loop, and the `rtl` check reports six differences on the hole report's
path bits in the first cycle of its random runs, where the RTL's register
is still unknown (listed as a fault of the tool). Hold now passes at every
corner, and routing, DRC, LVS, clocks, slew and capacitance, IR,
equivalence, the gate-level bench and every own check pass, the SRAM
clock leads among them. The ECO (71 cells, no frozen cell moved) reads the
frozen design's own worst path; its sign-off run in r21 was killed for
memory beside the frozen level's and, run again alone on the same build,
ended in `SIGNOFF OPEN` with 26 checks passed and `equiv` (508 registers
undecided), `slack` (the frozen path) and the utilization goal open.

## Targets and results

The table gives each target of the specification against run r21 (record
`runs/r21_sram_trim_after_route.rst`, commit 25a2759), from the `signoff`
command unless the row says otherwise; the ECO column is the change
order's level, from r21's ECO sign-off run made again alone on the
same build.

| Target | Specification | Frozen design | ECO |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 888 ps, WNS >= 0 | WNS -5.64 ps at 9 of 51,429 endpoints (TNS -20.0 ps), bank 0's W3 loop (open); +132.0 ps at FF | -5.55 ps at 9 endpoints, the same path (open) |
| Hold at FF, TT and SS, 8 ps uncertainty | >= 0 | +2.6 ps at FF, +7.7 ps at TT, +12.8 ps at SS | met at every corner |
| Sustained throughput, uniform flows | >= 1.75 per cycle | 1.878 per cycle | 1.878 per cycle |
| Verdict latency without contention | <= 8 cycles | 7 cycles, checked on every verdict | 7 cycles |
| Size | about 50,000 cells, corrected to about 108,000 in the plan (ceiling 216,000) | 128,919 logic cells at PATHS = 24 | the same and 71 cells |
| Utilization | 48% | 53.9% after placement, 55.9% on the final database (open, layout check) | 55.4% by the ECO's goal figure (open, goal of 51%) |
| Outline aspect | height 1.6 x width | core 180.954 x 289.440 um, die 183.546 x 293.760 um (1.600) | unchanged (`make compare_frozen`) |
| SLVT share | <= 32% of cells | 12.2% on the final database (layout check) | \- |
| Static IR drop per rail | <= 3% | 1.63% (VDD), 1.50% (VSS) at 282.9 mW (SRAM power an estimate) | passes |
| Signal layers | M1 to M7, every third M7 track clear | 956 reserved M7 tracks clear of routed wires; the LEF abstract leaves them clear | the ECO's abstract check passes |
| Scan | nine chains, domains apart | 8 x 3,058 or 3,059 core_clk flops, 276 ring_clk flops; shift simulation passes on the final netlist | chain 5 four flip-flops longer; shift simulation of the ECO database passes |
| SRAM clock lead over the bank registers | 25 to 30 ps at SS | 24.5 to 27.8 ps after the tree stage (bank 6 0.5 ps short), trimmed after routing; 26.2 to 28.8 ps on the final database (`make sram_leads`) | \- |
| Slew, capacitance, fanout | within Liberty and SDC limits | 0 pins over; worst slew 298.8 ps against 320 ps | 0 pins over |
| Routing, DRC, LVS | no violation | router 0, DRC deck 0, LVS clean | pass |
| Mutants caught | >= 85% all, >= 70% control | 30 of 30 (one more proved equivalent), 19 of 20 | pass |
| RTL coverage | >= 90% lines and branches | 100% lines, 99.6% branches | pass |
| Clocks, crossings, equivalence, gate-level bench | pass | pass | clocks, crossings and gate-level bench pass; equivalence undecided at 508 registers (open) |
| RTL against netlist | pass | 6 cycle-0 differences on `hole_data[5:0]`, where the RTL is unknown (open, tool) | pass |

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
  `make signoff` runs from a clean checkout (r08, r10, r19, r20, r21) with their
  figures in `runs/signoff.csv`.
- RTL freeze at fa67123 and the outline fixed at a die of 183.546 x
  293.760 um (53,919 um2); the freeze renewed at 0d67b98 for second-review
  case S3 (every missing number reported, review rows V1 to V9).
- Own checks outside the sign-off command, each seen to fail on a bad
  input: layout check, scan shift simulation through all nine chains, the
  four-state reset run, the LEF abstract check, and the SRAM clock leads on
  the final database (`make sram_leads`, new in r20, passing in r21).
- Hand-off views by `make views` for the frozen design and the ECO: GDS, LEF
  abstract with the reserved M7 tracks clear, a timing model for each
  corner written in a session of its own, netlist, SPEF and the SDC of both
  modes (run r21 for both).
- Flow in one session: r21 built the renewed freeze from an empty folder to
  GDS in 3 hours 20 minutes at 12 threads, the ECO in 51 minutes, and the
  frozen level's sign-off in 77 minutes more (5 hours 22 minutes in all).
- Hold at every corner (r21: +2.6 ps at FF): the post-route repair and the
  ECO read the constraints after the extracted parasitics, so that the
  port budgets' reference register is the one that sign-off uses.
- SRAM clock leads on the final database, 26.2 to 28.8 ps (r21): the
  post-route repair trims each bank's branch by threshold voltage swaps,
  which keep every wire (`flow/sram_trim.tcl`).
- The change order: its RTL, specification, model and bench as patches in
  `eco/` (`make eco_model`: 64 model tests; the bench's 16 items pass on the
  patched RTL), the ECO script on the frozen routed database
  (`eco/eco.py`: 71 cells in r20 and r21, no frozen cell moved, 128 nets routed
  again with no violation), `make compare_frozen` (die, 534 pins and 24
  macros unchanged, and its rejection of a moved pin), and an independent
  review (rows E1 to E6), all fixed: E1 by timing the change order's tie
  outputs as logic don't-cares in every repair step of the frozen flow, so
  that the ECO read the frozen design's own worst path (-7.2 ps) where it
  read -19.0 ps on r19's database.
- Slew, capacitance and the clock checks pass (r20, r21): the tied threshold's
  fanout stages are buffered at placement and repaired as variables.

Open:

- Setup at SS: -5.64 ps at 9 of 51,429 endpoints in bank 0's W3 loop (r21,
  `slack`), every logic cell of the loop already at the fastest threshold
  voltage; the post-route repair's estimate read +1.2 ps. The launch
  register's clock arrives 59.6 ps after the capture register's through two
  branches of the bank's gated tree (45.5 ps of it common). Not yet tried:
  useful skew at the loop's capture registers and placement of the loop's
  cells together.
- `rtl`, listed as a fault of the tool: six differences on
  `hole_data[5:0]` in the first cycle of the random runs (r20, r21), where
  the RTL's report path register has no reset and is unknown until the
  first report, and the check's own rule is that an unknown of the RTL
  matches either value. Every output is proved equal to the RTL. On r20's
  databases the check passes after scan stitching and fails after detailed
  placement, whose cones into these registers differ only in cell sizes,
  at patience 1, 3 and 8 alike. `make four_state` stands in: the RTL's
  `hole_data[5:0]` is unknown in every cycle before the first report
  (398 cycles), and `make four_state_path_bad` rejects a copy with a reset
  on that register.
- The ECO's sign-off run: in r21 it was killed by the out-of-memory
  handler beside the frozen level's (the machine at 48.2 GB), after 24
  checks had passed; `equiv` left 508 registers of the SEC-DED read path
  undecided and `slack` reads the frozen design's -5.55 ps. `equiv`
  compares the ECO netlist with a fresh synthesis of the patched RTL and
  left 505 registers undecided on r20's ECO database at patience 2 and at
  4; its `rtl` check, which proves the same netlist against the patched
  RTL with random runs where the proof is incomplete, passes. Run again
  alone on r21's build, the ECO's sign-off ended in `SIGNOFF OPEN`: 26
  checks passed, `equiv`, `slack` and the utilization goal open. `make signoff` still runs both
  sign-off runs side by side, now at six checks at a time each
  (`SIGNOFF_JOBS`, commit after r21), which no whole run has tried yet.
- Utilization: 53.9% after placement and 55.9% on the final database (r21)
  in the outline fixed at the first freeze for 48%; the layout check's band
  of 45 to 51% stands open as `layout_utilization`, and the ECO's goal of
  51% with it. A rework that fitted the band (116,377 cells, 49.2%) built
  the threshold of 3 into its structure and would have made the change
  order a redesign, so it was not taken (run r16).
- The size is about 129,000 logic cells, not the 50,000 first planned; the
  plan records the corrected planned size of about 108,000 cells, and the
  locked ceiling is 216,000.
- The skew unit's accumulators lose about 32 ps to clock tree variation on
  branches that share only the root (r13), and the tree was not rebuilt.
- Left from the reviews and the pipeline model: a comment in the window
  unit's W1 names a registered count-beyond increment that no longer
  exists, and the held marks' term for passed indices appears redundant
  (the pipeline model passes without it). A write to `INJECT_CONTROL` with
  bit 3 at 0 disarms a pending injection in the RTL but not in the
  reference model, and the specification leaves that case open.
- Mutant survivor: the verdict return's line valid bit stuck at 1, which
  only a one-cycle internal reset shows (the reset synchronizer gives at
  least two); r21's draw caught 30 of 30 others.
- Release 1.0: not made. `make release` runs both levels' sign-off with
  the release bars; it has not run, since neither level passes.

## Building

The tools needed are the machine's `signoff` command (the project's
sign-off), OpenROAD, Yosys with `read_slang`, Verilator, Python 3.11 and GNU
make; `make model` also needs Rumur. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`.

| Command | Result |
|---|---|
| `make ci` | the test command: reference model tests, function checks of `signoff`, flow through global placement with its gates, early sign-off, layout check |
| `make synth` | `build/purchase_rrt/1_synth.v` and its cell count |
| `make place` | floorplan, grid, scan flip-flops, global placement, scan stitching, detailed placement |
| `make cts`, `make route`, `make final`, `make gds` | clock trees, routing, fill with extraction and final timing, `6_final.gds` |
| `make signoff THREADS=12` | every stage to GDS, the change order's ECO alone (its route takes 37 GB), then side by side the whole `signoff` run, the own checks with the views, and the ECO's own `signoff` run, views and checks; `RECORD=1` writes `runs/signoff.csv` |
| `make release` | both levels' `signoff` runs again with the release bars, on the databases that `make signoff` built |
| `make sram_leads`, `make sram_leads_bad` | SRAM clock leads over each bank's registers on the final database, and its rejection of a bank whose SRAM clock pins hang on the port net |
| `make scan_shift`, `make scan_shift_bad` | scan shift simulation through all nine chains, and its rejection of a short chain |
| `make four_state`, `make four_state_bad`, `make four_state_path_bad` | four-state Icarus reset run, its rejection of a missing reset, and of a known hole report path field before the first report (the rtl check's cycle-0 comparison, pending row purchase_rrt:rtl) |
| `make check_layout` | layout check on the placed design and its six bad-input cases |
| `make repair` | extraction of the routed design, the repair stage and its detailed route in a session of its own (`5_4_repair.odb`) |
| `make views` | hand-off views of the frozen design in `build/purchase_rrt/views/` and of the ECO in `build/purchase_rrt/eco/views/` (`make frozen_views`, `make eco_views` for one of them) |
| `make check_abstract`, `make check_abstract_bad`, `make eco_check_abstract` | LEF abstract check (pins, obstructions, reserved M7 tracks clear), its rejection of an abstract that covers M7, and the check of the ECO's abstract |
| `make picture` | `build/purchase_rrt/reports/layout.png` |
| `make model` | the two Murphi models |
| `make eco_source`, `make eco_model` | the change order's patched copy of the sources in `build/purchase_rrt/eco/src`, and its model tests |
| `make eco_synth`, `make eco` | synthesis of the patched RTL, and the ECO on the frozen final database to `eco/6_final.gds` |
| `make compare_frozen`, `make compare_frozen_bad` | die, pins and macros of the ECO against the frozen database, and its rejection of a moved pin |

`build/` may be a link to a cache folder; every stage is rebuilt from the
committed files when the content of its inputs or settings changes. The
thread count is one of the settings, so a build keeps one `THREADS` value
from synthesis to GDS. The detailed route of this design takes about 31 GB
of memory at 8 threads (run r12), and the repair stage routes in a session
of its own for that reason: run nothing else large beside either.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of `purchase_rrt`, one module per file |
| `sim/` | simulation model of the SRAM macro |
| `tb/` | self-checking bench |
| `model/` | Python reference model and Murphi models |
| `tests/` | vector generator, model tests, generated cases |
| `constraints/` | SDC of modes `func` and `shift` |
| `flow/` | synthesis, floorplan, grid, scan, placement, clock tree, routing, final and GDS scripts |
| `scripts/` | layout check, scan shift simulation and four-state run |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, plan and review table |
| `runs/` | run table and records |
