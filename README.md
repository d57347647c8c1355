# Purchase-RRT reassembly tracker

`purchase_rrt` tracks packet order for 1,024 flows whose packets are sprayed
over up to 32 fabric paths. Two descriptor lanes feed eight banks, each
holding its flows' receive bitmaps and contexts in three `fakeregfile_128x64`
SRAMs. Every packet gets a verdict (in order, out of order, duplicate or
beyond window) seven cycles after acceptance. Missing packets leave as hole
reports, path delays as skew messages, and a 16-bit register ring holds the
counters. The block is implemented flat in ASAP7 at 1.125 GHz with 24 macros.

![Placed layout of run r12, commit 9252ba2: four macro columns, logic in the channels and the west and east zones, M9 straps in red](runs/layout_placed.png)

The design is **not signed off**. The RTL freeze was renewed at commit
0d67b98 for second-review case S3, in the outline fixed at fa67123. `make signoff` rebuilds every stage from a clean checkout to
GDS, runs the whole `signoff` command, the own checks and the hand-off
views. Its latest run (r10, commit a9cae2d) ends in `SIGNOFF FAIL`: 21
checks pass, `rtl` now passes on every register, and `slack` (setup
-61.9 ps, hold -39.4 ps), `electrical`, `clocks`, `drc`, `routing` and
`lvs` miss, each listed in `signoff/pending`. These misses wait for the
repair stage after routing, whose route ran out of memory in r10. Every
own check passed in r10. Run r12 (commit 9252ba2) brought every bank's
SRAM clock lead within 25 to 30 ps, and run r13 (commit 6c51b1f) moved
timing repair ahead of the detailed route, which then ran once to a
single violation; neither was taken to GDS or signed off.

## Targets and results

The table gives each target of the specification against the latest
measurement, with the run that made it (records in `runs/`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 888 ps, WNS >= 0 | WNS -61.9 ps, 198 endpoints, 2.69 ns in all, without repair after routing (sign-off `slack`); -43.8 ps in r08; -16.3 ps after placement; -10.3 ps after repair on the global route (r13, 6c51b1f) | r10, a9cae2d |
| Sustained throughput, uniform flows | >= 1.75 per cycle | 1.878 per cycle | bench workload, 2abcfde |
| Verdict latency without contention | <= 8 cycles | 7 cycles, checked on every verdict | bench, 2abcfde |
| Size | about 50,000 cells, corrected to about 108,000 in the plan (ceiling 216,000) | 128,001 logic cells at PATHS = 24 (107,563 before S3, r10) | r16, e0dbfc1 |
| Utilization | 48% | 53.6% after placement (open, `layout_utilization`); 49.7% after routing before S3 (r10) | r16, e0dbfc1 |
| Outline aspect | height 1.6 x width | core 180.954 x 289.440 um, die 183.546 x 293.760 um (1.600) | r05, 4f1dd63 |
| SLVT share | <= 32% of cells | 11.8% after routing | r10, a9cae2d |
| Static IR drop per rail | <= 3% | 1.27% at the workload's power of 276.3 mW (sign-off `ir`; SRAM power an estimate) | r08, af753d8 |
| Signal layers | M1 to M7, every third M7 track clear | 956 reserved M7 tracks obstructed, no routed wire on them; the LEF abstract leaves them clear | r10, a9cae2d |
| Scan | nine chains, domains apart | 8 x 2,750 or 2,751 core_clk flops, 276 ring_clk flops; shift simulation passes on the final netlist | r10, a9cae2d |
| SRAM clock lead over the bank registers | 25 to 30 ps at SS | 26.0 to 28.2 ps in all eight banks, after the clock tree stage's repair | r12, 9252ba2 |
| Mutants caught | >= 85% all, >= 70% control | 30 of 30, 19 of 20 (second draw 27 of 30, 20 of 20) | 2abcfde |
| RTL coverage | >= 90% lines and branches | 100% lines, 99.6% branches | 2abcfde |
| Hold at FF, 8 ps uncertainty | >= 0 | -21.5 ps at FF and -39.4 ps at SS, from `scan_in[0]` (sign-off `slack`) | r10, a9cae2d |
| Routing | no violation | 56 rule markers in 11 rules and one more rule, 6 shorts (sign-off `routing`, `lvs`); no overflow | r10, a9cae2d |
| DRC | pass | two M4 spacing markers (DRC reads 114 of 570 windows) | r10, a9cae2d |
| Clocks, crossings, equivalence, gate-level bench, RTL against netlist | pass | pass, apart from one clock pin at 69.3 ps of slew at TT | r10, a9cae2d |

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
- Placed timing at SS within the trial target of about -45 ps (r05).
- Clock trees, routing, fill, extraction and GDS as make stages (r06), and
  the first whole sign-off run with its figures in `runs/signoff.csv` (r07).
- `make signoff` from a clean checkout (r08, commit af753d8): every stage
  rebuilt to GDS, the whole `signoff` run recorded in `runs/signoff.csv`,
  and the own checks; again in r10 (a9cae2d) with the hand-off views and
  the abstract check, and with every own check passing.
- RTL freeze at fa67123 and the outline fixed at a die of 183.546 x
  293.760 um (53,919 um2).
- Own checks outside the sign-off command: layout check (utilization,
  aspect, keep-outs, pin edges, macro orientation, routing layers, reserved
  M7 tracks and their routed wires, chains, SLVT share), scan shift
  simulation, the four-state reset run and the LEF abstract check, each
  seen to fail on a bad input.
- Hand-off views by `make views`: GDS, LEF abstract with the reserved M7
  tracks clear, a timing model for each corner written in a session of its
  own, netlist, SPEF and the SDC of both modes (run r10).
- Sign-off `rtl`: synthesis keeps a partner for every RTL register
  (1f885b5), and the check passed in r10 (502 of 70,693 compare points
  rest on random cycles, as the check reports).
- Second-review case S3: every missing number is reported at the packet
  that brings its later count to the threshold, with a single compare of
  that count (model tests, the bench's `holes` run, review rows V1 to V9).
- SRAM clock pins as tree sinks with a branch and driver per bank, every
  bank's pins 26.0 to 28.2 ps ahead of its registers at SS (r12).

Open:

- Setup, hold, slew and capacitance are repaired on the global route's
  parasitics, before the detailed route (run r13, commit 6c51b1f): setup
  went from -37.2 ps to -10.3 ps (TNS -11.23 ns to -0.14 ns) and hold
  from -6.6 ps to +9.2 ps, and the single detailed route of 12 passes left
  one violation in 153 minutes at 33.9 GB. On r13's extracted routing the
  post-route stage (run r15) met setup (+5.5 ps, 12 threshold voltage
  swaps), hold (+5.0 ps, 19 buffers) and slew (9 buffers) on its own
  parasitics, once changed nets were estimated from placement instead of
  the global route's guides (the `RSZ-0074` stop of r13). Its reroute of
  the 362 opened nets never finished: the router stopped twice with
  `DRT-1231` on pins of nets that the repair had not touched, after passes
  of 36 and 31 minutes that sweep the whole die. The global route stage
  therefore now repairs with the margins that r13's extraction showed
  (15 ps of hold, 20% of slew, 30 ps more hold from the scan inputs), so
  that the post-route stage needs only threshold voltage swaps; these
  settings are not yet tried in a run. The `core_clk` pin moved to M5,
  which removes r13's one route marker. The skew unit's accumulators lose
  about 32 ps to clock tree variation on branches that share only the root
  (r13); the tree is not rebuilt, as r15's swaps met setup without it.
  Fill, GDS and a whole sign-off run of the current flow have not been
  run, so `slack`, `electrical`, `clocks`, `drc`, `routing` and `lvs` stay
  open with their r10 figures.
- The whole `make signoff` is longer than one session on this machine at
  8 threads (placement 15 min, clock trees 36, global route and repair 53,
  detailed route 153, the sign-off command about 86 in r07), before any
  reroute. The sign-off command and the own checks now run side by side,
  and the detailed route, which uses 7.7 of 8 threads, shortens with more.
- The size is about 107,000 logic cells, not the 50,000 first planned. No
  accepted `PATHS` value (24 to 40) reaches the plan's figure, so `PATHS` is
  24 and the plan records the corrected planned size of about 108,000
  cells. The locked cell ceiling is twice that, 216,000.
- Utilization: the every-hole RTL (second-review case S3) renewed the RTL
  freeze at 0d67b98 with 128,001 logic cells, which place at 52.3% after
  global placement and 53.6% after detailed placement (-25.5 ps at SS) in
  the outline fixed at the first freeze for 48%. The layout check's band of
  45 to 51% stands open as `layout_utilization` in `signoff/pending`. A
  rework that fitted the band (116,377 cells, 49.2%) built the threshold of
  3 into its structure and would have made the change order a redesign, so
  it was not taken (run r16). Clock trees, routing and sign-off of the
  renewed netlist have not been run. The Murphi pipeline model follows the
  W3 search and its forwarding and found no counterexample in its
  `make model` run (1,388,432 states at thresholds 1 and 2, 190 s), and the
  reworked pipeline has had no independent review.
- Mutant survivors that no port sequence within the specification reaches:
  the verdict return's line valid bit stuck at 1 (only a one-cycle internal
  reset shows it, and the reset synchronizer gives at least two), the
  injection's taken flag reset value (it moves the mask by one write only
  where the interface leaves the target free), a bank clock gate stuck open
  (power only), a window offset bit that the count arithmetic compensates
  and that shows only in the head field, the skew sample count's top bit,
  and a skew clock gate enable (power only).
- The change order ECO: its specification, model and bench are patches in
  `eco/` (`make eco_source eco_model`), its sign-off configuration is
  `signoff/purchase_rrt_eco.toml`, and the frozen netlist carries its tie
  cells and kept nets. Its RTL patch, the ECO script on the routed database
  and its runs are not written. `doc/integration.rst` gives the hand-off
  notes.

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
| `make signoff THREADS=8` | every stage to GDS, the whole `signoff` run and the own checks; `RECORD=1` writes `runs/signoff.csv` |
| `make scan_shift`, `make scan_shift_bad` | scan shift simulation through all nine chains, and its rejection of a short chain |
| `make four_state`, `make four_state_bad` | four-state Icarus reset run, and its rejection of a missing reset |
| `make check_layout` | layout check on the placed design and its six bad-input cases |
| `make repair` | extraction of the routed design, the repair stage and its detailed route in a session of its own (`5_4_repair.odb`) |
| `make views` | hand-off views in `build/purchase_rrt/views/` |
| `make check_abstract`, `make check_abstract_bad` | LEF abstract check (pins, obstructions, reserved M7 tracks clear), and its rejection of an abstract that covers M7 |
| `make picture` | `build/purchase_rrt/reports/layout.png` |
| `make model` | the two Murphi models |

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
