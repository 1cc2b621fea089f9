# vse: multiview view-synthesis engine

`vse` renders six views of a 12-view slanted-lenticular 4K panel from one
eye's 1080p60 stereo source with per-pixel depth. It warps each source pixel
by a depth-interpolated homography, splats it into a 12-entry accumulator
register file with depth test, normalizes, and resamples onto the view's
subpixel lattice with separable 4-tap, 16-phase filters. It is one flat ASAP7
hard macro at 1.0625 GHz (941 ps) with nine SRAM macros; the display
processor carries two copies, one per eye.

![vse final database: units coloured, macros named, pins by interface](runs/vse.png)

The final database of the release run (`runs/vse.png`, drawn by
`scripts/layout_picture.py`): standard cells coloured by unit, the nine SRAM
macros outlined and named, and the pins on the west, east and south edges
marked by interface.

## Targets and results

Release 1.2 (the border colour register `BORDER` at 0x05, made as an ECO on
release 1.1's final database) is **not signed off**: its change is written,
tested on RTL and inserted, placed and stitched into release 1.1's final
database, but its incremental route ends at 411 router violations after
three attempts, so it has no routed database and the ECO configuration's
layout, timing and own checks have not run (see Status). The hand-off views
and every figure below are release 1.1's.

Release 1.1 is commit `b859c6b`, and it is **signed off**: `make signoff`
from a clean checkout whose build folder began empty, at commit `48334e4`
(the release commit adds only the figures and picture of this run), gave
**SIGNOFF PASS** (29 passed) and every own check passed; the release run
`signoff run signoff/vse.toml --release` at `b859c6b` on the same final
database gave **SIGNOFF PASS** (30 passed, the record check among them);
see the run record "Launcher floor in the clock tree, and the release run
of 1.1" in `runs/`. Every flow stage ran with 12 threads,
the sign-off command (version 1.6d) with 8 jobs, on the final database with
extracted parasitics. Release 1.0 (commit `92bca9d`) was not signed off.
The flow's recipes changed after the release for CI's time, so `make
signoff` ran again from a clean checkout at commit `3bbfbb0` on the current
build machine: **SIGNOFF PASS** (29 passed; the lock check was not
applicable in that checkout, the record check compared its figures with the
release's and passed), every own check passed, and each figure of the
table below that this run printed came out the same; `make views` on its
final database passed, with netlist, LEF, Liberty and SDC views equal byte
for byte to release 1.1's (run record "CI time").

| target | limit | measured | run and stage |
|---|---|---|---|
| clock `clk_core` | 941 ps at SS, 0.63 V, 100 C | setup WNS +5.32 ps, TNS 0 | sign-off, final database |
| hold | 8 ps uncertainty, every corner and mode | functional +21.1 SS, +12.6 TT, +4.6 FF; shift mode the same | sign-off, final database |
| register-file loop | one cycle, no exception | every path that ends in the register file: +5.3 ps from `u_accum_rf/read_select[0]`; 1,435.3 um2 = 14.1% of the cell area | own check on the final database |
| insertion delay | at most 350 ps | 304.6 ps SS, 240.1 ps TT, 205.3 ps FF (mean flop arrival) | own clock report, final database and SPEF |
| skew | at most 80 ps, flops and macros | 66.5 ps SS, 53.2 ps TT, 46.3 ps FF | own clock report |
| port registers | within 25 ps of the mean arrival | 15.5 ps SS, 13.0 ps TT, 11.9 ps FF | own clock report and sign-off |
| clock slew | 60 ps at TT | 49.56 ps, no pin over | sign-off and own clock report |
| throughput | at least 1000 pixels per kcycle | 1000 | sign-off bench |
| line time | at most 16,396 cycles | 12,089 | sign-off bench |
| four taps a cycle | every tap inside the line written | 967 per mille of active cycles with four lane writes; the rest are pixels outside the line (1,431) or at its end (75), none unexplained; 44,083 back-to-back entry updates | own workload check |
| size | about 50,000 cells, at most 100,000 | 64,875 synthesised, 60,444 logic cells at sign-off, 70,545 placed (without taps, fill, decap) | sign-off |
| outline | frozen die 66,303 to 66,304 um2 | 230.364 x 287.820 um = 66,303.4 um2, 54.4% utilization routed | sign-off placement and goals |
| routing | no overflow, no DRC marker | no overflow; router and trace clean; no judged drc marker on the deck's 140 of 696 windows | sign-off routing and drc |
| electrical | Liberty's slew and capacitance limits | no pin over | sign-off |
| static IR drop | at most 3% per rail | 2.31% `VDD`, 2.41% `VSS` at 53.6 mW | sign-off |
| SLVT share | at most 28% of cells | 27.11% | own check, final database |
| hand-off views | model within 5 ps of the block | within 0.95 ps (late arrival of `m_axis_tvalid`, shift mode, SS); setup and hold within 0.01 ps; `make views-bad` fails each bad view | own views check |
| sign-off | SIGNOFF PASS | **SIGNOFF PASS** (29 passed) at `48334e4`; **SIGNOFF PASS** (30 passed) in the release run at `b859c6b` | sign-off, final database |

## Status

The block is **signed off** at release 1.1. Release 1.2 is **not signed
off**.

Release 1.2 landed in part (run record "Release 1.2: border colour as an ECO
on release 1.1"):

- The change as patches in `eco/` to a copy of release 1.1's RTL, bench,
  model and cases, which stay frozen; `make signoff` still rebuilds release
  1.1, and did so from a clean checkout at commit `73fef23` (build folder
  empty at the start): **SIGNOFF PASS**, 30 passed with the lock check
  applied, every own check passed, every figure as in release 1.1.
- The ECO configuration's front end (`signoff/vse_eco.toml`: lock, design,
  bench 15 of 15, coverage 99.4% of lines and 98.4% of branches, mutants 29
  of 30 and 20 of 20) passes, in CI too. The patched bench fails on release
  1.1's RTL, and release 1.1's cases come out of the patched model
  unchanged, except `random`, which writes junk to 0x05.
- The insertion into release 1.1's final database (`make eco-insert`): 178
  cells added (30 flops, their gate, 8 decode and select cells, 30
  inverters, 30 AO21 in front of the `norm_color` D pins, 8 scan detour
  buffers, 69 repair buffers, 2 hold buffers), no start cell moved, removed
  or sized; chains of 1,212 flops and one of 1,213. On the placed ECO the
  sign-off command's `equiv` passed against the patched RTL's netlist (6 of
  6), its `frozen` check passed ports, pins, pin order, outline and
  placement, the scan shift passed through all eight chains, and the clock
  report met every limit with placement parasitics (skew 71.0 ps SS, 58.1
  TT, 51.6 FF; insertion 337.6 ps SS; clock slew 47.0 ps at TT; port
  registers within 12.3 ps).
- The views carry the 5% OCV, the FF view the early clock-to-output arc for
  hold and the SS and TT views the late one for setup; the views check
  compares the early arrival too and fails a late-arc FF view (design
  review R5-1). On release 1.1's database `m_axis_tvalid` at FF is 0.5 ps
  early against the block with OCV, where the release 1.1 view was 98.8 ps
  late.

Open for release 1.2:

- The ECO's incremental route: three attempts (run records "ECO route,
  first attempt", "second attempt", "third attempt") stopped on pins
  without an access point and then ended at 411 router violations that the
  router does not work on. The next steps named there were not tried.
- The drc windows judged together cover 41.5% of the die after six draws on
  release 1.1's GDS, with no marker; 90% needs about 91 draws by an estimate
  (design review R5-2), and release 1.2 has no GDS.
- One draw of mutants other than the default (seed 4) caught 24 of 30
  against the bar of 26; every survivor in seeds 1 to 6 lies in release
  1.1's logic, and no drawn mutant fell in the new logic.

For release 1.1, the RTL was frozen at commit
`9c71f39`; two changes followed on failing reports: the tap-entry select
moved into the register file (setup), and the horizontal filter's column
limit keeps its constant lowest bit out of a register (rtl). The outline is
frozen at 230.364 x 287.820 um and is written into the flow as numbers.

Closed in the release run: the clock skew at SS, which the closure run
missed (90.0 ps against 80) because one register that launches into
clock-gate enables hung alone on an inner tree net; the tree now raises such
a launcher to 60 ps before its target (66.5 ps of skew at SS), and the ECO's
patch routed clean and feeds the final database. Closed earlier and held:
the drc marker of release 1.0, the hand-off views, clock slew at TT, slew at
SS, setup, hold in both modes, IR drop, the `scan_en` tree, routing,
equivalence, the rtl check, gate-level simulation, mutants and coverage.

Open, or shown only in part:

- The drc deck judges 140 of the 696 windows in each draw; the release run
  and the sign-off run drew the same windows. Five further seeds on its GDS
  brought the windows judged to 289 (41.5%), with no marker.
- CI's time is shown by local runs on the build machine (about 12 minutes,
  against the 20 aimed at); it rests on the machine: the one before took 31
  minutes on commit `b043aac`, which the current one ran in 16 (see below).
- The flow's own pre-route drop estimate (35% to 41%) uses the default
  switching activity, seven times the workload's cell power; sign-off's
  figure is the one to read (run record "Closure pass").
- One mutant survives: the lost reset condition of the splat's drain select.
  Nothing reads it before the next pass start reloads it, so no port can
  show it, and the sign-off command's proof did not settle it within its
  time.
- On a panel whose subpixel color follows the column, a slant that is not a
  multiple of half a pixel puts some channels on columns of another color
  (design review S-2). Fixing it needs three times the line memory.
- The cell count (64,875) is well above the estimate of 50,000, mostly in
  the warp's divider pipeline and the filters (run record "First synthesis and the entry count").
- The clock tree's cells are SLVT, not LVT as the plan first had it, since an
  LVT tree gave 407 ps of insertion (run record "First full pass").
- Why the closure run's ECO route stalled at 562 violations (a pin without
  an access point, `u_sequencer/pass_line[7]/SE`, away from the cluster of
  violations) was not found; the release run's ECO routed clean.
- The rtl check rests 2 of 31,130 compare points on 20,000 random cycles
  rather than a proof (`u_hfilter.sum_column[0]`, `u_hfilter.countdown[3]`),
  as its note says.
- The sign-off command's timing of the SRAM paths, power and IR drop are
  estimates, since the SRAM views are typical only and their power is their
  given figure.

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make -j 6 --output-sync=target ci

It runs the sign-off command's lock, design, bench, mutants and coverage
checks of release 1.1 (`signoff/vse.toml`) and of the border colour ECO
(`signoff/vse_eco.toml`, on the patched RTL, bench and cases under
`build/eco/src`), the check that the patched model gives release 1.1's cases
unchanged, and the patched model's unit tests, beside synthesis and the flow through global placement; then, side by
side on the placed database, the functional and shift-mode constraint
checks, the layout session (macros, supply pins, legalised copy), the supply
grid check for VDD and VSS, the early sign-off run, the floorplan and scan
checks and the own checks that need no routed layout (four-state reset,
workload figures, SLVT share, scan shift), each also on a bad input that it
must fail. CI places without the placer's routability mode, since its checks
judge constraints, taps, floorplan, scan and threshold voltages, not
congestion; the mode enters the placement stage's key, so a sign-off run
never reuses a CI placement. CI keeps the placer's timing mode: without the
buffers that its repair keeps, the placed netlist read 28.68% SLVT against
the 28% limit (26.95% with them), and the SLVT share of the final database
(27.11% in the release run of 1.1) likewise rests on the buffers that repair
adds. In local runs of `.ci/run` on a clean checkout with an empty HOME, CI
at commit `e7e63d4`, with the ECO's front end added, took 682 s; at commit
`d25e43e` it took 737 s and 745 s, and at commit `e671809` 712 s,
against 939 s at commit `b043aac`
on the same machine; on the machine before, CI took 27 to 32 minutes
(1,886 s at `b043aac`, 1,661 s at `0e2c182`; run record "CI time", which also says where the
time goes: synthesis about 3 minutes and global placement about 6 on the
faster machine). Other targets:

| target | what it does |
|---|---|
| `make bench` | the twelve testbench runs on the RTL |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make check-cases` | fails if the committed cases differ from the model's |
| `make model-test` | hand-worked cases of the reference model |
| `make synth`, `floorplan`, `place`, `cts`, `global-route`, `route`, `eco`, `final` | flow stages, each saved as a database and redone only when its inputs' content changes; `eco` times the routed block on extracted parasitics, repairs and reroutes incrementally where setup or hold misses its margin, a pin is over its slew or capacitance limit, or a clock pin is over 70 ps at SS, and its patch feeds the final stage only if it routes clean, no more pins are over a limit and no slack gets worse |
| `make signoff` | every stage from a clean checkout, the full sign-off run, then the project's own checks |
| `make views` | hand-off views under `build/views/` (GDS, LEF, Liberty for each corner and mode, netlist, SPEF, SDC), read back and compared with the block; `VIEWS_DB` names another database |
| `make picture` | `runs/vse.png` from release 1.1's final database |
| `make eco-src`, `eco-cases-check` | the patches of `eco/` applied to a copy of the RTL, bench, model and cases under `build/eco/src`, the cases written again by the patched model; the check that release 1.1's cases come out unchanged |
| `make eco-synth`, `eco-insert`, `eco-route`, `eco-final` | the ECO's stages: the patched RTL synthesised with release 1.1's settings (the ECO's `files.synth`), the change inserted into release 1.1's final database with scan stitching and repair of the changed nets, the clock report on the placed ECO, the incremental route, and the flow's final stage, under `build/eco/flow` |
| `make signoff-eco` | the ECO from release 1.1's final database, the ECO configuration's full sign-off run, then the project's own checks on the ECO database and the patched RTL |
| `make eco-picture` | `runs/vse.png` from the ECO's final database |
| `make drc-cover` | the drc check again with further seeds on a configuration's GDS (`DRC_CONFIG`), counting the windows judged together against 90% of the die |

The flow runs every stage with 12 threads (`FLOW_THREADS` in
`flow/flow.mk`), and `scripts/stage_times.py` reads each step's wall time
and peak memory from the logs. The project's own checks in `make signoff`
are the scan shift through every chain on the final netlist, the four-state
reset simulation, the workload figures of the register file, the SLVT
share, the floorplan check on the final database (the frozen die among
them), the clock report (insertion, skew, port registers at SS and FF, clock
slew at TT) with the extracted parasitics, the register-file loop's slack
and area share, and a comparison of the committed feed points with those
written from the final database. There is no flat timing check across a
hierarchy, because the block is one flat netlist.

Tools the project needs, all as installed on the build machine:
`signoff` (the project's sign-off command), OpenROAD-flow-scripts with its
ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with read_slang, Verilator,
Icarus Verilog, KLayout and Python 3.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file (release 1.1, frozen) |
| `tb/` | top-level testbench and the behavioural SRAM models |
| `model/` | bit-exact Python reference model and the case generator |
| `tests/cases/` | generated bench cases (stimulus and expected output) |
| `eco/` | the border colour ECO: patches to the RTL, bench and model, its design file, insertion and route scripts and make rules |
| `flow/` | constraints by mode, ORFS configuration and the floorplan, power-grid, scan, clock and repair scripts |
| `scripts/` | the project's own checks and the readers of run reports |
| `signoff/` | sign-off configuration, limits and the list of open items |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run table, run records, layout picture and report excerpts |
