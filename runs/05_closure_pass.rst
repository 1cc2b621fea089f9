Closure pass: grid, scan trees, shift hold, gate placement and register names
=============================================================================

This run rebuilt the block from a clean checkout of commit ``b2920f3`` with
``make signoff SIGNOFF_CORES=8 SIGNOFF_ARGS=--record``, every flow stage at
12 threads. It carries one fix for each class of miss of the run record
"Routed block and the first whole sign-off run", each at its cause. The
sign-off command was version 1.6d.

Fixes
-----

- **DRC.** The core grid reached the M8 mesh from the M5 stripes through a
  stacked via, whose M6 pad was as tall as the 1.6 um M8 strap (M6.W.2 allows
  640 nm across a horizontal M6 shape) and whose M7 pad was as narrow as the
  M5 stripe, too narrow to enclose V7 (V7.M7.EN.1). The grid now has M7
  stripes of 0.544 um at a 10.8 um pitch, and every layer joins the next one
  up (M5 to M6, M6 to M7, M7 to M8) with cut pitches that keep V6 and V7
  spacing. A scratch run of the deck on the floorplan's grid alone found no
  marker of either rule on its 140 windows.
- **IR drop.** Over the macros the core M5 stripes stop, so the six line
  memories reached the mesh only through the M6 stripes running out to the
  core's M5 stripes and their stacked vias. The M7 stripes cross the macros,
  so each macro's M5 and M6 grid now rises to M8 right above it.
- **Electrical.** The functional constraints hold ``scan_en`` and
  ``scan_mode`` by case analysis, so neither the port buffering nor
  repair_design touched their nets. The flow now reads its own constraints
  (``flow/vse_flow.sdc``): the functional mode with both scan pins free, so
  that the stock buffering and repair build their trees at placement. The
  tree of ``scan_en`` had 337 buffers for its 9,818 loads on the placed
  database.
- **Hold in shift mode.** The same flow constraints give ``rst_core_n`` and
  ``scan_in`` the shift mode's minimum input delay of 0 and time their hold,
  so every hold repair of the flow covers them.
- **Clock slew at TT.** A clock gate that drives a single cluster of flops was
  never moved by the gate-copy step, and global placement had left some near
  their enable logic, up to 78 um from their flops (``u_config`` kernel
  gates, 125.8 ps at TT). Every gate now moves to the centre of its flops.
  The clock report gains the TT corner and the clock slew of every register
  and gate clock pin.
- **Setup.** The failing paths started at the splat's one-hot tap-entry
  select and ended at register-file entries. The select is now registered
  inside the register file, in two kept copies (read multiplexers, write
  enables), loaded from the splat's next-state value on the same clock
  enable. Bench runs and mutants are unchanged (96.7%).
- **rtl check.** Synthesis collected the warp unit's small arrays
  (``coefficient``, ``interpolation_sum``, ``interpolation_carry``,
  ``projection_sum``, ``projection_carry``) as memories, shared their ports and
  widened them into rows of flops, whose names then gave other bits than the
  RTL's: ``coefficient[0][17]`` held the RTL's ``coefficient[1][0]``. The
  check pairs registers by name, so it compared the wrong ones. The warp's
  arrays are now mapped to flops in the canonicalize hook, before synthesis
  widens them. The netlist was right before and after (equivalence passed).
- **Tree names.** The skew buffers' nets and the macro clock buffers now get
  names of their own where the tree script makes them, so the final rename is
  gone.
- **ECO.** The ECO stage reads the filled routed database and its result is
  the final stage's input.
- **Outline.** The frozen die is written into the settings as numbers, and
  the floorplan check holds the die and its area to them.

Flow
----

Synthesis gave 64,496 cells (8,784.7 um2) and 9,850 registers, and the
frozen die put them at 52.0% of the core with the macros. Placement repair
reached +10.5 ps at ideal clocks. The tree made 365 gate copies, 50 enable
buffers and 986 skew buffers; with placement parasitics it met the clock
targets at every corner, and its clock slew at TT was 55.8 ps at most. Global
routing had no overflow; its repair took setup from -27.8 ps to +0.0 ps on
register-file entries and added 358 hold buffers, mostly on scan inputs,
which the flow now times. Detailed routing converged in five iterations
(18,990, 3,240, 2,422, 108, 0 violations) in 74 minutes, peak 32.3 GB, and
the antenna check after it no longer stalls on ``scan_en``.

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - peak memory
   * - synthesis
     - 337 s
     - 0.8 GB
   * - floorplan and grid
     - 216 s
     - 1.0 GB
   * - global placement
     - 667 s
     - 1.7 GB
   * - resize and detailed placement
     - 562 s
     - 1.4 GB
   * - clock tree
     - 612 s
     - 1.8 GB
   * - global route
     - 1,076 s
     - 2.9 GB
   * - detailed route
     - 4,457 s
     - 32.3 GB
   * - ECO (stopped)
     - about 60 min
     - 37.8 GB
   * - final report and GDS
     - 721 s
     - 4.7 GB
   * - sign-off, 8 jobs
     - 2,487 s
     -

ECO
---

The extracted routed block missed setup by 7.4 ps at SS and had +2.8 ps of
hold at FF, so the ECO repaired both (2 upsized cells, 3 hold buffers) and
routed the 18 nets whose pins changed::

    ECO: before: slow setup -7.4 hold 9.9; fast setup 335.3 hold 2.8
    ECO: 8 new or resized instances
    ECO: 18 nets unrouted for the changed pins

The incremental route of the whole block took 17 minutes an iteration and
went from 157 violations to 39, then stayed at 37 (15 M1 and 22 M2 metal
spacing) through the stubborn-tile iterations. A trial on the routed block of
the previous run stalled the same way at 31. The stage was stopped after
about an hour, and the final stage read the routed database as it was. A
likely cause, not yet tested: the kept nets lose their guides, so the router
may not move their wires where a new or larger cell's pins now meet them.
The ECO now stops after six iterations and takes its patch only if the route
is clean and no slack gets worse below its margin.

Final database and the tree's names
-----------------------------------

The first final netlist did not read in Verilog: the trunk's buffers and
their nets were both ``clk_trunk_1`` and ``clk_trunk_2``, which the tree
script had named alike. The final stage renames such a net again (2 nets),
and the trunk script now names its nets apart. The final stage was run again
with that rename, from the same routed database. The final report gave setup
-7.41 ps (TNS -42.4 ps), a minimum period of 948.4 ps and 35,491 um2 of
design area at 54% utilization. The clock report on the final database and
SPEF, one corner a session:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - insertion delay (mean flop arrival)
     - 309.7 ps
     - 243.5 ps
     - 208.0 ps
   * - skew, flops and macros
     - 69.2 ps
     - 54.9 ps
     - 50.2 ps
   * - port registers, worst offset
     - 14.3 ps
     - 9.4 ps
     - 7.7 ps
   * - clock slew, worst clock pin
     - 59.3 ps
     - 45.0 ps
     - 41.1 ps

Sign-off
--------

``signoff run`` 1.6d on the final database gave SIGNOFF FAIL with 21 checks
passed (``runs/05_signoff_summary.txt`` holds its lines)::

    SIGNOFF FAIL vse (not signed off): 21 passed; failed: ir, drc, slack,
    clocks, electrical, exceptions; open: rtl

Four of those failures are only the pending rows that the fixes emptied:

.. list-table::
   :header-rows: 1

   * - class
     - before (run record "Routed block and the first whole sign-off run")
     - this run
   * - drc
     - 116 M6.W.2 and 26 V7.M7.EN.1 markers on 140 windows
     - no judged marker on 140 windows
   * - IR drop
     - VDD 4.35%, VSS 4.49%
     - VDD 1.99%, VSS 2.17% at 53.9 mW
   * - electrical
     - 10,163 pins over, ``scan_en`` 500.7 ns
     - no pin over at any corner or mode
   * - clock slew at TT
     - 125.8 ps on 222 pins
     - 45.0 ps, no pin over
   * - rtl
     - 151 registers differ or unmatched, 24 undecided
     - 2 registers differ, none undecided
   * - setup (SS)
     - -5.3 ps on 7 endpoints
     - -7.4 ps on 13 endpoints
   * - hold, functional (FF)
     - +1.5 ps
     - -3.5 ps on 2 endpoints
   * - hold, shift mode
     - -32.4 ps at SS on 6 endpoints
     - -4.5 ps at FF, -0.6 ps at TT, on one scan input

The remaining misses:

- **exceptions.** The hold exception on ``scan_en`` and ``scan_mode`` had
  moved into its own line of the functional constraints, where case analysis
  leaves it no path. The CI run of the early sign-off found it first; the
  exception now stands in the flow's own constraints, which changes nothing
  the flow sees, and the early sign-off passes with it. This run's checkout
  predates that fix.
- **setup.** The worst paths now start at the register file's own select
  copy, ``read_select[31]``, and end at entries, so they are the register-file
  loop itself (finding R3-1 of the design review). The select flop is an
  ``SDFHx1`` whose output edge is 176 ps with nine loads. Global route
  repaired the loop to +0.0 ps, and routing and extraction took 7.4 ps from
  it, as they took 6.5 ps in the previous run. The flow now repairs setup
  after the tree and at global route to a 10 ps margin. Not yet run.
- **hold.** The shift-mode miss fell from -32.4 to -4.5 ps now that the flow
  times it; what is left, and the functional -3.5 ps at FF on
  ``s_axis_tlast``, are what the stopped ECO had repaired.
- **rtl.** Two registers of the horizontal filter differ:
  ``u_hfilter.column_limit[0]`` has no reset and always loads 1, and
  synthesis made it a constant, while the RTL leaves it unknown until the
  first configuration load. Their next states differ only through that bit.
  Not yet fixed.

The lock check does not apply in a checkout outside the project's folder,
and CI compares the lock at every landing.

Own checks
----------

The own checks of ``make signoff`` ran on the final database:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state reset
     - pass
   * - scan shift
     - pass, 8 chains of 1,208 or 1,209 flops, 9,667 of 9,669 flops on chains
   * - SLVT share
     - pass, 26.00% of 70,898 cells
   * - floorplan, final database
     - pass, frozen die, 54.4% utilization
   * - clock report, SS, FF and TT
     - pass, figures above
   * - register-file loop
     - passed in the run, wrongly; fails on the same database with the fix
   * - feed points
     - pass, the committed sources equal those written from the final
       database

The register-file check took the first path that ``find_timing_paths``
returned, and with one path for each path group that was the max-delay
group's (+87.8 ps from ``scan_mode``), so it passed. It now sorts by slack.
Run again on the same database it reports the loop as finding R3-1 defines
it and fails::

    register file area     1439.5 um2, 14.1% of the cell area
    register file loop     -7.4 ps from u_accum_rf/read_select[31]$_DFF_P_/QN (slow, every path that ends in the register file)
    REGISTER FILE FAIL: loop slack -7.4 ps from u_accum_rf/read_select[31]$_DFF_P_/QN

The workload check was added after this run's commit and ran on the RTL
alone: 967 per mille of the 46,080 active cycles write all four lanes, the
other 1,506 carry a pixel wholly outside the line (1,431) or at its end (75),
and 44,083 cycles write an entry that was written in the cycle before.

Not run or not checked
----------------------

- The drc deck ran on the default draw of 140 of the 696 windows. A second
  draw of 140 windows on the same GDS (``--only drc --seed 7``, 2,899 s) also
  passed, with 55,853 markers in the 16 rules that stock blocks break too.
  The other 416 windows were not checked.
- The ECO did not finish, so the proof that its incremental route adds no
  violation and worsens no slack is still open.
- The hand-off views were written from this final database and read back
  (``make views`` with ``VIEWS_DB``): every model within 2.9 ps of the
  block, 110 pins in the abstract.
