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

Release 1.0 is commit `92bca9d`, and the block is **not signed off**: both
the sign-off run of `make signoff` and the release run give SIGNOFF FAIL, on
a single drc marker, which stands in `signoff/pending`. Every other check of
the sign-off command passed, every own check in `make signoff` passed, and
the hand-off views were written but their own check fails (below).

The figures come from the release run (run record "ECO in the chain and the
release run" in `runs/`): `make signoff SIGNOFF_ARGS=--record` from a clean
checkout with an empty build folder at commit `38d5248`, every flow stage with
12 threads, and sign-off command 1.6d on the final database with extracted
parasitics. Its ECO stage repaired setup and hold on the routed block and
its patch routed clean, so the final database is the ECO's. Commit `92bca9d`
differs from `38d5248` only in the figures that run renewed
(`runs/signoff.csv`), its picture and the pending row, so the content keys of
every flow stage are the same; `signoff run signoff/vse.toml --release` ran at
it on the same final database.

| target | limit | measured | run and stage |
|---|---|---|---|
| clock `clk_core` | 941 ps at SS, 0.63 V, 100 C | setup WNS +1.20 ps, TNS 0 (register-file loop) | sign-off, final database |
| hold | 8 ps uncertainty, every corner and mode | functional +26.2 SS, +13.4 TT, +5.3 FF; shift mode the same | sign-off, final database |
| register-file loop | one cycle, no exception | every path that ends in the register file: +1.2 ps from `u_accum_rf/read_select[39]`; 1,435.3 um2 = 14.2% of the cell area | own check on the final database |
| insertion delay | at most 350 ps | 301.9 ps SS, 237.7 ps TT, 203.2 ps FF (mean flop arrival) | own clock report, final database and SPEF |
| skew | at most 80 ps, flops and macros | 58.5 ps SS, 48.8 ps TT, 44.2 ps FF | own clock report |
| port registers | within 25 ps of the mean arrival | 12.6 ps SS, 11.3 ps TT, 11.4 ps FF (sign-off: 12.6 ps functional, 16.6 ps shift) | own clock report and sign-off |
| clock slew | 60 ps at TT | 47.3 ps, no pin over | sign-off and own clock report |
| throughput | at least 1000 pixels per kcycle | 1000 | sign-off bench |
| line time | at most 16,396 cycles | 12,089 | sign-off bench |
| four taps a cycle | every tap inside the line written | 967 per mille of active cycles with four lane writes; the rest are pixels outside the line (1,431) or at its end (75), none unexplained; 44,083 back-to-back entry updates | own workload check |
| size | about 50,000 cells, at most 100,000 | 64,875 synthesised, 60,444 logic cells at sign-off, 70,026 placed (without taps, fill, decap) | sign-off |
| outline | frozen die 66,303 to 66,304 um2 | 230.364 x 287.820 um = 66,303.4 um2, 54.3% utilization routed | sign-off placement and goals |
| routing | no overflow, no DRC marker | no overflow; router and trace clean; **1 judged drc marker (V1.S.2) on 140 of the 696 windows (misses)** | sign-off routing and drc |
| electrical | Liberty's slew and capacitance limits | no pin over; worst slew 293.8 ps at SS (limit 320) | sign-off |
| static IR drop | at most 3% per rail | VDD 2.24%, VSS 2.52% at 53.3 mW | sign-off |
| SLVT share | at most 28% of cells | 27.16% | own check, final database |
| hand-off views | model within 5 ps of the block | **late arrival of `status_pass_active` and `status_idle` 5.5 to 7.1 ps early (misses)**; setup and hold within 0.01 ps | own views check |
| sign-off | SIGNOFF PASS | `make signoff`: SIGNOFF FAIL, drc only (its row is now pending); `signoff run --release`: SIGNOFF FAIL, drc only (28 passed, record among them) | sign-off, final database |

## Status

The block is **not signed off**. The RTL was frozen at commit `9c71f39`; two
changes followed on failing reports: the tap-entry select moved into the
register file (setup), and the horizontal filter's column limit keeps its
constant lowest bit out of a register (rtl). The outline is frozen at
230.364 x 287.820 um and is written into the flow as numbers.

Closed in the release run: clock slew at TT (60.8 to 47.3 ps; the tree's
repair sizes every clock driver over 63 ps at SS with placement parasitics,
repeating until none is left), slew at SS (375.2 to 293.8 ps; repair_design
fixes slew 25% under the limit at placement and global route), and the ECO in
the chain (setup -8.4 to +1.3 ps and FF hold -10.1 to +4.5 ps with the flow's
constraints, 14 changed cells, routed clean and taken). Held from earlier
passes: setup, hold in both modes, IR drop, the `scan_en` tree, routing,
equivalence, the rtl check, gate-level simulation, mutants and coverage.

Open:

- **drc** (in `signoff/pending`): one V1 corner-to-corner spacing marker
  (V1.S.2) at (98.49, 177.83) um, among six of the `u_config` coefficient
  clock gates that the tree's slew step sized from ICGx5 to ICGx8DC, within
  3 um of each other. The marker lies between a V1 cut inside an `ICGx8DC`
  cell and a router via 18 nm from it (23 nm required, corner to corner); the
  router does not hold this rule and reported no violation. The deck judges
  140 of the 696 windows, so the whole die may hold a few more. Not
  repaired: a fix needs the router to keep its V1 cuts away from the cell's
  own (an obstruction over them, or an ECO that routes the nets at the
  marker again), then a run through routing and sign-off.
- **Views check**: the timing models put the late arrival of
  `status_pass_active` and `status_idle` 5.45 to 7.05 ps earlier than the
  block's own timing (limit 5 ps), at every corner, so `make views` stops
  before its manifest. The two status registers and their output buffers sit
  about 55 um from their south-edge pins, and the model leaves part of that
  wire (20.9 ps at FF) out of its arc. Every other arc is within 5 ps.
- CI takes 26 to 32 minutes against the 20 aimed at (see below).
- The flow's own pre-route drop estimate (35% to 41%) uses the default
  switching activity, seven times the workload's cell power; sign-off's
  figure is the one to read (run record "Closure pass").
- The Liberty views are nominal, without the 5% OCV of the block's
  constraints, and carry only the late clock-to-output (integration notes).
- One mutant survives: the reset of the splat's drain select. Nothing reads
  it before the next pass start reloads it, so no port can show it.
- On a panel whose subpixel color follows the column, a slant that is not a
  multiple of half a pixel puts some channels on columns of another color
  (design review S-2). Fixing it needs three times the line memory.
- The cell count (64,875) is well above the estimate of 50,000, mostly in
  the warp's divider pipeline and the filters (run record "First synthesis and the entry count").
- The clock tree's cells are SLVT, not LVT as the plan first had it, since an
  LVT tree gave 407 ps of insertion (run record "First full pass").
- The sign-off command's lock check was not applicable in the release run,
  whose clean checkout had no locked files beside it to compare with;
  `signoff lock` in the working checkout passed (0 of 1 locked files missing
  or changed).

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make -j 4 --output-sync=target ci

It runs the sign-off command's lock, design, bench, mutants and coverage
checks beside synthesis and the flow through global placement with its
constraint and supply checks, then the early sign-off on the placed
database, the floorplan and scan check, and the own checks that need no
routed layout (four-state reset, workload figures, SLVT share, scan shift),
each also on a bad input that it must fail. CI places without the
placer's routability mode (321 s instead of 579 to 1,006 s at 12 threads):
its checks judge constraints, taps, floorplan, scan and threshold voltages,
not congestion, and the mode enters the placement stage's key, so a sign-off
run never reuses a CI placement. CI takes 26 to 32 minutes (1,944 s in the
last CI run, 1,590 s in a local run of `.ci/run` on a clean checkout of the
release record's commit with an empty HOME), against the 20 aimed at. A trial that also left out the
placer's timing mode placed in 219 s and brought a local CI
run to 22 minutes, but it failed the SLVT check: the timing mode's repair
keeps buffers (64,982 cells after global placement instead of 61,057, with
the same 17,513 SLVT cells), and without them the placed netlist read 28.68%
SLVT against the 28% limit (26.95% with them). So CI keeps the timing
mode; the SLVT share of the final database (27.16%) likewise rests on the
buffers that repair adds. Other targets:

| target | what it does |
|---|---|
| `make bench` | the twelve testbench runs on the RTL |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make check-cases` | fails if the committed cases differ from the model's |
| `make model-test` | hand-worked cases of the reference model |
| `make synth`, `floorplan`, `place`, `cts`, `global-route`, `route`, `eco`, `final` | flow stages, each saved as a database and redone only when its inputs' content changes; `eco` times the routed block on extracted parasitics, repairs and reroutes incrementally where setup or hold misses its margin, a pin is over its slew or capacitance limit, or a clock pin is over 70 ps at SS, and its patch feeds the final stage only if it routes clean, no more pins are over a limit and no slack gets worse |
| `make signoff` | every stage from a clean checkout, the full sign-off run, then the project's own checks |
| `make views` | hand-off views under `build/views/` (GDS, LEF, Liberty for each corner and mode, netlist, SPEF, SDC), read back and compared with the block; `VIEWS_DB` names another database |
| `make picture` | `runs/vse.png` from the final database |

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
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and the behavioural SRAM models |
| `model/` | bit-exact Python reference model and the case generator |
| `tests/cases/` | generated bench cases (stimulus and expected output) |
| `flow/` | constraints by mode, ORFS configuration and the floorplan, power-grid, scan, clock and repair scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, limits and the list of open items |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run table, run records, layout picture and report excerpts |
