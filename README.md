# vse: multiview view-synthesis engine

`vse` renders six views of a 12-view slanted-lenticular 4K panel from one
eye's 1080p60 stereo source with per-pixel depth. It warps each source pixel
by a depth-interpolated homography, splats it into a 12-entry accumulator
register file with depth test, normalizes, and resamples onto the view's
subpixel lattice with separable 4-tap, 16-phase filters. It is one flat ASAP7
hard macro at 1.0625 GHz (941 ps) with nine SRAM macros; the display
processor carries two copies, one per eye.

![Placed vse at global route: line buffers west, matrix memory top middle, warp (blue), register file (red), splat (green), normalizer (purple), horizontal filter (cyan), vertical filter (orange) and interleaver (dark blue) between the line-memory columns](runs/placed.png)

The block at global route in the first full pass (`runs/placed.png`, drawn by
`scripts/layout_boxes.py` and `scripts/layout_picture.py` from
`5_1_grt.odb`). No run has reached the routed GDS yet, so there is no routed
picture.

## Targets and results

The layout figures come from the first full pass
(run record "First full pass: clock tree, routing and sign-off" in `runs/`: RTL of commit `9c71f39`, flow of commit
`e963e83`), the bench and coverage figures from the CI run on commit `c1c2682`. That
pass stopped in detailed routing, so every layout figure below is the flow's
own estimate at the tree or global-route stage, not the sign-off command's on
extracted parasitics. Nothing here has passed the sign-off command's full
run.

| target | limit | measured | run and stage |
|---|---|---|---|
| clock `clk_core` | 941 ps at SS, 0.63 V, 100 C | setup WNS -12.0 ps, TNS -22.1 ps | first full pass, global route |
| hold | 8 ps uncertainty, SS and FF | +10.0 ps after repair | first full pass, global route |
| register-file loop | one cycle, no exception | +100.3 ps, 13.5% of cell area | first full pass, global route (placement estimate) |
| insertion delay | at most 350 ps | 332.6 ps SS, 222.6 ps FF (mean flop arrival) | first full pass, tree stage |
| skew | at most 80 ps, flops and macros | 60.7 ps SS, 44.1 ps FF | first full pass, tree stage |
| port registers | within 25 ps of the mean arrival | 13.4 ps SS, 12.0 ps FF | first full pass, tree stage |
| throughput | at least 1000 pixels per kcycle | 1000 | bench `workload` |
| line time | at most 16,397 cycles | 12,089 | bench `workload` |
| size | about 50,000 cells, at most 100,000 | 65,111 synthesised, 69,877 at global route | first full pass |
| SLVT share | at most 28% of cells | 25.9% | first full pass, global route |
| outline | 4:5 at 52% utilization at RTL freeze | 230.364 x 287.820 um, 52.0% of the synthesised netlist, 54.2% at global route | first full pass |
| routing | no overflow, no DRC marker | no overflow; detailed routing not finished | first full pass |
| static IR drop | at most 3% per rail | not yet measured | not routed |
| sign-off | SIGNOFF PASS | not run in full | |

## Status

The block is **not signed off**. The RTL is **frozen** (commit `9c71f39`):
later RTL changes need a reason from a report, a review or a failing test.
The outline is set from 52% utilization of the frozen synthesised netlist,
macros included, at 4:5: a die of 230.364 x 287.820 um (66,303 um2) with the
core four rows inside it.

Closed: the specification and interface description, the bit-exact
reference model and its twelve cases, the full RTL at 12 register-file
entries, the self-checking bench (all twelve runs pass, with the throughput
figures above), mutants (29 of 30 caught) and coverage (99.4% of lines, 98.4%
of branches) in CI, the constraints of both modes, and the flow through the
clock tree and global routing on the frozen outline with the clock targets
met at the tree stage. The own checks for four-state reset behaviour, scan
shift through all eight chains and the SLVT share pass on the placed design
in CI, and each fails on its bad input.

Open (each stands in `signoff/pending` where it is a sign-off miss):

- Detailed routing has not finished. Its first iteration left 22,784
  violations, mostly on M2, and the pass was stopped in the second. The
  global-route hook now keeps more M2 and M3 tracks free, which at global
  route moved wire to M4 and M5 and gave setup +1.2 ps, but detailed routing
  has not yet run with it. The final
  database, GDS, hand-off views, the sign-off command's full run, IR drop and
  the own checks on the routed block are therefore not done, and `make
  signoff` has not run end to end.
- Setup at global route was -12.0 ps on three register-file entries in the
  first full pass, before detailed routing.
- The output stall reaches every stage clock gate of the warp. The flow
  closes it with an enable buffer for each cluster of gate copies and by
  keeping the stall flop early in the tree. A registered copy of the stall
  beside the warp would remove the long path, but it is an RTL change after
  the freeze and waits for a failing report.
- One mutant survives: the reset of the splat's drain select. Nothing reads
  it before the next pass start reloads it, so no port can show it.
- On a panel whose subpixel color follows the column, a slant that is not a
  multiple of half a pixel puts some channels on columns of another color
  (design review S-2). Fixing it needs three times the line memory.
- The cell count (65,111) is well above the estimate of 50,000, mostly in
  the warp's divider pipeline and the filters (run record "First synthesis and the entry count").
- The clock tree's cells are SLVT, not LVT as the plan first had it, since an
  LVT tree gave 407 ps of insertion (run record "First full pass").

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, mutants and coverage
checks, synthesis and the flow through global placement with its constraint
and supply checks, the early sign-off on the placed database, the floorplan
and scan check, and the own checks that need no routed layout (four-state
reset, SLVT share, scan shift), each also on a bad input that it must fail.
Other targets:

| target | what it does |
|---|---|
| `make bench` | the twelve testbench runs on the RTL |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make check-cases` | fails if the committed cases differ from the model's |
| `make model-test` | hand-worked cases of the reference model |
| `make synth`, `floorplan`, `place`, `cts`, `global-route`, `route`, `final` | flow stages, each saved as a database and redone only when its inputs' content changes |
| `make signoff` | every stage from a clean checkout, the full sign-off run, then the project's own checks |
| `make views` | hand-off views under `build/views/` (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC) |
| `make picture` | `runs/routed.png` from the final GDS |

The project's own checks in `make signoff` are the scan shift through every
chain on the final netlist, the four-state reset simulation, the SLVT share,
the floorplan check on the final database, the clock report (insertion,
skew, port registers) at SS and FF with the extracted parasitics, the
register-file loop's slack and area share, and a comparison of the committed
feed points with those written from the final database. There is no flat
timing check across a hierarchy, because the block is one flat netlist.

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
