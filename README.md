# vse: multiview view-synthesis engine

`vse` renders six views of a 12-view slanted-lenticular 4K panel from one
eye's 1080p60 stereo source with per-pixel depth. It warps each source pixel
by a depth-interpolated homography, splats it into a 12-entry accumulator
register file with depth test, normalizes, and resamples onto the view's
subpixel lattice with separable 4-tap, 16-phase filters. It is one flat ASAP7
hard macro at 1.0625 GHz (941 ps) with nine SRAM macros; the display
processor carries two copies, one per eye.

![Routed vse, signal layers M2 to M5 from the final GDS](runs/routed.png)

The routed block from its final GDS (`runs/routed.png`, drawn by
`scripts/gds_picture.py`, signal layers M2 to M5; the supply straps on M6 to
M9 are left out). The placed picture of the first full pass, with the units
coloured, is `runs/placed.png`.

## Targets and results

The layout figures come from the routed block and its first whole sign-off
run (run record "Routed block and the first whole sign-off run" in `runs/`:
RTL of commit `9c71f39`, flow through the final database of commit
`e169265`, sign-off command 1.6d, extracted parasitics), unless a row names
another stage. The bench and coverage figures come from the same sign-off
run. The run's verdict is SIGNOFF FAIL: the block is not signed off.

| target | limit | measured | run and stage |
|---|---|---|---|
| clock `clk_core` | 941 ps at SS, 0.63 V, 100 C | setup WNS -5.3 ps, TNS -17.4 ps (7 endpoints) | sign-off, final database |
| hold | 8 ps uncertainty, every corner | functional +8.8 SS, +5.7 TT, +1.5 FF; shift mode -32.4 ps on 6 port-input paths | sign-off, final database |
| register-file loop | one cycle, no exception | +93.8 ps at SS, 1,353.1 um2 = 13.5% of the 10,049.5 um2 cell area | own check, final database and SPEF |
| insertion delay | at most 350 ps | 259.1 ps SS, 168.7 ps FF (mean flop arrival) | own clock report, final database and SPEF |
| skew | at most 80 ps, flops and macros | 59.7 ps SS, 46.9 ps FF | own clock report, final database and SPEF |
| port registers | within 25 ps of the mean arrival | 10.6 ps SS, 8.3 ps FF (sign-off: 10.6 ps functional, 15.4 ps shift) | own clock report and sign-off |
| clock slew | sign-off's limit, 60 ps at TT | 125.8 ps on 222 of 9,621 clock pins | sign-off, final database |
| throughput | at least 1000 pixels per kcycle | 1000 | sign-off bench |
| line time | at most 16,397 cycles | 12,089 | sign-off bench |
| size | about 50,000 cells, at most 100,000 | 65,111 synthesised, 69,912 placed (without taps, fill, decap) | sign-off |
| SLVT share | at most 28% of cells | 25.89% | own check, final database |
| outline | 4:5 at 52% utilization at RTL freeze | 230.364 x 287.820 um, 54.2% utilization routed (cells, taps, macros) | sign-off placement |
| routing | no overflow, no DRC marker | no overflow; router and trace clean; 142 DRC deck markers in 2 rules | sign-off routing and drc |
| electrical | Liberty's slew and capacitance limits | `scan_en` unbuffered, 500.7 ns slew on 10,163 pins | sign-off, final database |
| static IR drop | at most 3% per rail | VDD 4.35%, VSS 4.49% at 52.7 mW | partial sign-off run on the final database after the net rename |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL | sign-off, final database |

## Status

The block is **not signed off**. The RTL is **frozen** (commit `9c71f39`):
later RTL changes need a reason from a report, a review or a failing test.
The outline is set from 52% utilization of the frozen synthesised netlist,
macros included, at 4:5: a die of 230.364 x 287.820 um (66,303 um2) with the
core four rows inside it.

Closed: the specification and interface description, the bit-exact
reference model and its twelve cases, the full RTL at 12 register-file
entries, the self-checking bench (all runs pass, with the throughput figures
above), mutants (96.7%) and coverage (99.4% of lines, 98.4% of branches) in
CI, the constraints of both modes, and the flow through detailed routing,
the final database and GDS: the router converged to no violation, and the
sign-off command's routing, LVS, grid, placement and macro checks pass on the
routed block. `make signoff` has run end to end on it, and `runs/signoff.csv`
holds its figures. The clock targets of the specification (insertion, skew,
port registers) are met on the final database with extracted parasitics.

Open (each stands in `signoff/pending`, with its figure and cause):

- The tree's skew buffers and their nets share names, so the netlist written
  from the final database did not read in Verilog, which stopped rtl,
  structure, crossings, equiv, the final gate-level simulation, power, IR and
  the own scan check, and left 722 nets without parasitics. The final stage
  now renames such nets; on the renamed database equiv, crossings,
  structure, gatesim, parasitics, power and the scan shift pass (partial
  run in the run record), but rtl finds 151 of 9,705 registers that do not
  match the RTL (cause not yet read), and IR drop is 4.35% on VDD and 4.49%
  on VSS against 3%, worst at the east line memories.
- `scan_en` reaches every scan flop from its port without a buffer, because
  the functional SDC holds it by case analysis. The ECO stage (`make eco`)
  adds a buffer and a tree, but its incremental detailed route has not yet
  been shown to work, so the final database does not use it.
- Setup misses by 5.3 ps at SS on 7 register-file endpoints; hold in the
  shift mode misses by 32.4 ps on port inputs (`rst_core_n`, `scan_in`),
  which the flow's functional SDC does not time.
- Clock slew at TT (125.8 ps against 60 ps) on 222 clock pins; the flow
  loads only SS and FF.
- The drc deck marks 116 places of M6.W.2 and 26 of V7.M7.EN.1.
- Detailed routing takes 1 h 55 min with 14 threads, and the stock antenna
  check after it 44 minutes on the unbuffered `scan_en`.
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
| `make synth`, `floorplan`, `place`, `cts`, `global-route`, `route`, `eco`, `final` | flow stages, each saved as a database and redone only when its inputs' content changes; `eco` times the routed block on extracted parasitics and repairs and reroutes incrementally only where setup or hold misses its margin |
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
