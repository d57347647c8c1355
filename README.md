# Purchase-RRT reassembly tracker

`purchase_rrt` tracks packet order for 1,024 flows whose packets are sprayed
over up to 32 fabric paths. Two descriptor lanes feed eight banks, each
holding its flows' receive bitmaps and contexts in three `fakeregfile_128x64`
SRAMs. Every packet gets a verdict (in order, out of order, duplicate or
beyond window) seven cycles after acceptance. Missing packets leave as hole
reports, path delays as skew messages, and a 16-bit register ring holds the
counters. The block is implemented flat in ASAP7 at 1.125 GHz with 24 macros.

![Routed layout of run r20 (commit ab03ea2): four macro columns in orange, standard cells in blue, M6 and M7 wires in green and violet, M9 straps in red](runs/layout_routed.png)

The design is **not signed off**, and release 1.0 is not made. The RTL
freeze was renewed at commit 0d67b98 for second-review case S3, in the
outline fixed at fa67123. `make signoff` rebuilds every stage from a clean
checkout to GDS, applies the change order as an ECO on the frozen final
database, and runs the `signoff` command on both levels, the own checks and
the hand-off views. Run r20 (commit ab03ea2) did so in one session: GDS
after 3 hours 56 minutes at 12 threads, the ECO 56 minutes later, and both
sign-off runs in about 80 minutes more. The frozen
design's sign-off run ended in `SIGNOFF FAIL` with 26 checks passed and
two failed: setup is 7.2 ps short at SS in a W3 loop, hold is 9.4 ps short
at FF from the `fabric_time` inputs, and the `rtl` check found six
differences on the hole report's path bits in the first cycle of its random
runs. Routing, DRC, LVS, clocks, slew and capacitance, IR, equivalence and
the gate-level bench passed. The ECO (71 cells, no frozen cell moved)
inherits the frozen design's own worst paths and no more (review row E1),
and its sign-off run failed `slack` the same way; its equivalence check
left 505 registers undecided, and its gate-level bench failed once while
make rewrote the sources under it (it passes alone).

## Targets and results

The table gives each target of the specification against run r20 (record
`runs/r20_change_order_arcs.rst`), from the `signoff` command unless the
row says otherwise; the ECO column is the change order's level.

| Target | Specification | Frozen design | ECO |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 888 ps, WNS >= 0 | WNS -7.18 ps at 8 of 51,429 endpoints (TNS -19.9 ps), bank 0's W3 loop (open); +147.9 ps at FF | -7.24 ps at 8 endpoints, the same path (open) |
| Hold at FF, TT and SS, 8 ps uncertainty | >= 0 | -9.43 ps at FF (46 endpoints) and -1.45 ps at TT (2), from `fabric_time` into lane 0's arrival register (open); +12.3 ps at SS | -9.68 ps at FF, the same inputs (open) |
| Sustained throughput, uniform flows | >= 1.75 per cycle | 1.878 per cycle | 1.878 per cycle |
| Verdict latency without contention | <= 8 cycles | 7 cycles, checked on every verdict | 7 cycles |
| Size | about 50,000 cells, corrected to about 108,000 in the plan (ceiling 216,000) | 128,919 logic cells at PATHS = 24 | the same and 71 cells |
| Utilization | 48% | 53.9% after placement, 55.9% on the final database (open, layout check) | 55.4% by the ECO's goal figure (open, goal of 51%) |
| Outline aspect | height 1.6 x width | core 180.954 x 289.440 um, die 183.546 x 293.760 um (1.600) | unchanged (`make compare_frozen`) |
| SLVT share | <= 32% of cells | 12.2% on the final database (layout check) | \- |
| Static IR drop per rail | <= 3% | 1.63% (VDD), 1.50% (VSS) at 282.9 mW (SRAM power an estimate) | passes |
| Signal layers | M1 to M7, every third M7 track clear | 956 reserved M7 tracks clear of routed wires; the LEF abstract leaves them clear | the ECO's abstract check passes |
| Scan | nine chains, domains apart | 8 x 3,058 or 3,059 core_clk flops, 276 ring_clk flops; shift simulation passes on the final netlist | chain 5 four flip-flops longer; shift simulation of the ECO database passes |
| SRAM clock lead over the bank registers | 25 to 30 ps at SS | 24.5 to 27.8 ps after the tree stage (bank 6 0.5 ps short); 14.7 to 36.6 ps on the final database, three banks outside (open, `make sram_leads`) | \- |
| Slew, capacitance, fanout | within Liberty and SDC limits | 0 pins over; worst slew 298.8 ps against 320 ps | 0 pins over |
| Routing, DRC, LVS | no violation | router 0, DRC deck 0 (114 of 570 windows read), LVS clean | pass |
| Mutants caught | >= 85% all, >= 70% control | 30 of 30 (one more proved equivalent), 19 of 20 | pass |
| RTL coverage | >= 90% lines and branches | 100% lines, 99.6% branches | pass |
| Clocks, crossings, equivalence, gate-level bench | pass | pass | clocks, crossings and gate-level bench pass; equivalence undecided at 505 registers |
| RTL against netlist | pass | 6 cycle-0 differences on `hole_data[5:0]` in the random runs (open) | pass |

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
  `make signoff` runs from a clean checkout (r08, r10, r19, r20) with their
  figures in `runs/signoff.csv`.
- RTL freeze at fa67123 and the outline fixed at a die of 183.546 x
  293.760 um (53,919 um2); the freeze renewed at 0d67b98 for second-review
  case S3 (every missing number reported, review rows V1 to V9).
- Own checks outside the sign-off command, each seen to fail on a bad
  input: layout check, scan shift simulation through all nine chains, the
  four-state reset run, the LEF abstract check, and the SRAM clock leads on
  the final database (`make sram_leads`, new in r20).
- Hand-off views by `make views` for the frozen design and the ECO: GDS, LEF
  abstract with the reserved M7 tracks clear, a timing model for each
  corner written in a session of its own, netlist, SPEF and the SDC of both
  modes (run r20 for both).
- Flow in one session: r20 built the renewed freeze from an empty folder to
  GDS in 3 hours 56 minutes at 12 threads (about 45 minutes of it in two
  stopped repair attempts and one router restart), the ECO in 56 minutes,
  and both sign-off runs in about 80 minutes more.
- The change order: its RTL, specification, model and bench as patches in
  `eco/` (`make eco_model`: 64 model tests; the bench's 16 items pass on the
  patched RTL), the ECO script on the frozen routed database
  (`eco/eco.py`: 71 cells in r20, no frozen cell moved, 128 nets routed
  again with no violation), `make compare_frozen` (die, 534 pins and 24
  macros unchanged, and its rejection of a moved pin), and an independent
  review (rows E1 to E6), all fixed: E1 by timing the change order's tie
  outputs as logic don't-cares in every repair step of the frozen flow, so
  that the ECO read the frozen design's own worst path (-7.2 ps) where it
  read -19.0 ps on r19's database.
- Slew, capacitance and the clock checks pass (r20): the tied threshold's
  fanout stages are buffered at placement and repaired as variables.

Open:

- Setup at SS: -7.18 ps at 8 of 51,429 endpoints in bank 0's W3 loop (r20,
  `slack`), after a post-route repair that reached -8.9 ps with the change
  order's arcs live and stopped short of its 10 ps margin, with every cell
  of the loop already at the fastest threshold voltage. Not yet tried:
  useful skew at the loop's capture registers and placement of the loop's
  cells together.
- Hold at FF: -9.43 ps at 46 endpoints, all from the `fabric_time` inputs
  into lane 0's arrival register (r20, `slack`). The post-route repair read
  its constraints before the extracted parasitics, so the port budgets took
  a reference register 14.1 ps later at FF than the extracted mean, and the
  repair met a hold that sign-off did not see. The repair and the ECO now
  read the constraints after the parasitics (commits dca52c2 and 044d294),
  which on r20's routed database reproduces sign-off's view: the repair
  stage run again there read hold -8.3 ps and ended at +5.0 ps hold and
  +1.2 ps setup in its estimates (not routed; record of r20). Not yet run
  through a whole flow.
- `rtl`: six differences on `hole_data[5:0]` in the first cycle of the
  random runs, whose report path register has no reset (r20); every output
  was proved equal to the RTL, and the same netlist's equivalence with the
  synthesized one passed. r19 passed the check with the same synthesized
  netlist. The check run again alone on r20's database gave the same six
  differences, so load is not the cause; the cause is not yet found.
- The ECO's sign-off run: `slack` as above; `equiv` left 505 registers of
  the SEC-DED read path undecided at twice the tools' time-outs, where the
  frozen level proves every register, because the ECO netlist is compared
  with a fresh synthesis of the patched RTL. Its `rtl` check, which proves
  the same netlist against the patched RTL with random runs where the proof
  is incomplete, passed. Its gate-level bench failed once (a hole report's
  path from one random start) in a second run of the ECO's sign-off, during
  which make's next steps removed and wrote again the patched sources that
  it reads, and passed 24 of 24 when run again alone.
- SRAM clock leads: 24.5 to 27.8 ps after the tree stage (bank 6 0.5 ps
  below the band), and on the final database 14.7 to 36.6 ps with banks 0,
  5 and 6 outside 25 to 30 ps (`make sram_leads`); the tree stage trims
  the leads on estimates, and nothing trims them after routing. r19's final
  database reads 16.8 to 42.0 ps. Hold at every SRAM input passes.
- Utilization: 53.9% after placement and 55.9% on the final database (r20)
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
  least two); r20's draw caught 30 of 30 others.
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
| `make four_state`, `make four_state_bad` | four-state Icarus reset run, and its rejection of a missing reset |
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
