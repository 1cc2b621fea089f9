ECO in the chain and the release run
====================================

This record covers the ECO trials on the routed block of the run record
"Second closure pass", the rebuild of the block from a clean checkout, and
the release run. Every flow stage ran with 12 threads and the sign-off
command was version 1.6d.

ECO trials on the second pass's routed block
--------------------------------------------

Both trials ran the ECO stage alone on a clean checkout whose stages up to
routing had the same content keys as the run of commit ``59e8bbd``, so they
started from its routed block. Its extracted timing, with the flow's own
constraints (which repair port hold 15 ps below the specification's
minimum input delay), read before each ECO::

    ECO: before: slow setup 0.2; slow hold 0.6; fast setup 277.1; fast hold -1.1
    ECO: before: 5 pins over the slew limit, 0 over the capacitance limit
    ECO: before: 7 clock drivers with a clock pin over 70 ps at SS

**Commit 8128251** (neighbour nets within 1 um rerouted from their guides,
guides of the nets within 5 um saved for a route that stops with DRT-1231).
It sized the seven clock gates from ``ICGx5`` to ``ICGx8DC``, added 8 buffers
and one resize in 6 nets for slew, 26 hold buffers and one setup resize:
43 instances. It unrouted 95 changed nets and 1,268 nets of neighbouring
cells, and saved the guides of 7,592 more. The route went from 4,246
violations to 99, 39, 5 and 5 (about 14 minutes for each of the first two
iterations, 34 GB peak). Afterwards no pin was over the slew limit and no
clock driver had a pin over 70 ps at SS, setup was +3.0 ps at SS and hold
+17.1 ps at SS, but fast hold read -3.1 ps, and 5 router violations were
left, shorts on M2 and M3 between kept wires and the resized gates or new
nets (for example ``u_config/g_phase[1].u_hcoef_gate.u_icg`` against a kept
sequencer net). The patch was rejected on both counts.

Two causes were read from it. A kept wire that crosses a resized or new cell
can't move, so commit ``f846140`` also unroutes every net whose wires come
within 1 um of a changed cell (463 more nets, their guides kept). And the hold
repair ran before the setup repair, which could undo it, so hold now comes
last. A trial of ``f846140`` on the same block reached a first route
iteration of 6,299 violations; the machine was then replaced, which ended it
without a result.

Rebuild from a clean checkout
-----------------------------

On the new machine the build folder was empty, so the block was rebuilt with
``make route`` from a clean checkout of commit ``f846140``. Its stages up to
routing have the same content keys as the run of commit ``59e8bbd``, and gave
the same figures: the tree's repair ended at +10.35 ps of setup and +5.94 ps
of hold, global route added 383 hold buffers, and detailed routing went
through 19,217, 3,432, 2,538, 110, 4, 4 and 0 violations. The ECO's timing of
the extracted block read the same before-figures as above.

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - peak memory
   * - synthesis
     - 368 s
     - 0.8 GB
   * - floorplan and grid
     - 183 s
     - 1.0 GB
   * - global placement
     - 1,011 s
     - 1.8 GB
   * - resize and detailed placement
     - 517 s
     - 1.4 GB
   * - clock tree
     - 472 s
     - 1.8 GB
   * - global route
     - 931 s
     - 2.9 GB
   * - detailed route and fill
     - 4,620 s
     - 32.4 GB

The ECO of ``f846140`` then ran on it (about 53 minutes). It made the same
43 changes and unrouted 95 changed nets, 1,268 nets of neighbouring cells and
463 nets whose wires came within 1 um of a changed cell; 69,975 nets kept
their wires (8 of them without their non-default rule). The route went from
6,299 violations to 229 and stopped in its third iteration::

    [ERROR DRT-1231] Pin u_accum_rf/write_select\[16\]$_DFF_P_/SE does not have access point
    ECO: patch rejected (the router stopped: DRT-1231); the routed database stands

The stage meant to free the pin's surroundings and route again, but it did
not find the instance: the error's own message holds only its code, and the
name read from the log had its escapes removed, while the database keeps
them (``findInst`` returned nothing for ``write_select[16]$_DFF_P_`` and found
``write_select\[16\]$_DFF_P_``, checked on the routed database). Commit
``064840b`` copies the router's messages into a string as they are printed,
looks the instance up with the escapes, and saves the guides of every kept
net (698,586 guides of 71,865 nets in 11 s), so that a stop on any pin can
free its surroundings.

ECO of commit 064840b
---------------------

On the same rebuilt block (stages up to routing kept, about 100 minutes for
the ECO stage in all), the ECO made the same 43 changes and unrouted the same
nets. The route again stopped in its third iteration on the same pin, and
this time the stage freed it::

    [ERROR DRT-1231] Pin u_accum_rf/write_select\[16\]$_DFF_P_/SE does not have access point
    ECO: the router stopped on u_accum_rf/write_select\[16\]$_DFF_P_/SE without an access point;
    81 nets around it unrouted with their guides, route again

The second route went from 6,963 violations to 488, 281, 191, 182, 180 and
180, and stopped at the six-iteration limit with 180 left (72 end-of-line
keep-out, 34 Recheck markers of unfinished regions, 24 shorts, 20 metal
spacing, 19 cut spacing, 11 end-of-line spacing; 94 on M2, 53 on M3). Its
extracted timing::

    ECO: before: slow setup 0.2; slow hold 0.6; fast setup 277.1; fast hold -1.1; 5 pins over the slew limit, 0 over the capacitance limit
    ECO: after: slow setup 8.6; slow hold 15.5; fast setup 277.4; fast hold -2.2; 11 pins over the slew limit, 0 over the capacitance limit
    ECO: after: 0 clock drivers with a clock pin over 70 ps at SS
    ECO: patch rejected (2 checks worse: fast hold, slew limit); the routed database stands

The clock gates' sizing did what it was for (no clock pin over 70 ps at SS
after it), but the patch was not clean, the route left more pins over the
slew limit, and the worst hold at FF moved to
``u_config/g_phase[1].hcoef[29]$_DFF_P_/SI`` (-2.2 ps against the flow's
port-hold margin), a scan input behind one of the resized gates. The final
stage would read the routed database as it was, which is the database of the
run record "Second closure pass", so no sign-off run was made on it: its
verdict is that record's.

Four ECO attempts have now failed to route a patch clean on this block. The
two misses are therefore moved to their causes before routing, in commit
``cc14d61``:

- **Clock slew at TT.** The tree's repair (``flow/cts_repair.tcl``) sizes up
  the driver of every register and gate clock pin over 63 ps at SS with
  placement parasitics, before the delays are balanced. The target is
  derived from the worst pin of the second pass: 60.8 ps at TT and 77.0 ps
  at SS extracted, 69.7 ps at SS estimated on its global-route database, so
  55 ps at TT (5 ps under the limit) is 63 ps estimated at SS. On that
  run's tree the step sizes 11 gates, each with 32 flops, from ``ICGx5`` to
  ``ICGx8DC`` (checked on its clock-tree database). Hold repair after the
  tree and at global route then sees the faster gates.
- **Slew at SS.** The scan input of
  ``u_vfilter/g_stored_line[2].word[73]`` read 298 ps with placement
  parasitics on the global-route database and 375 ps extracted, 1.26 times
  more. ``repair_design`` at placement and global route now fixes slew 25%
  under the limit (``SLEW_MARGIN``, 240 ps); on that database 389 pins
  stood over 240 ps and 13 over 288 ps.

The ECO route also stops after twelve iterations instead of six, since the
second route above had not reached the router's later iterations.

Release run
-----------

``make signoff SIGNOFF_ARGS=--record`` from a clean checkout with an empty
build folder, every flow stage with 12 threads.

**The tree at commit 1389505.** Synthesis, floorplan and placement ran at
commit ``1389505``. The tree's new slew step sized 18 clock drivers (16 of the
``u_config`` coefficient gates and ``u_vfilter/u_pipe_gate.u_icg_copy7`` from
``ICGx5`` to ``ICGx8DC``, ``clkbuf_3_0_0_clk_root_regs`` from ``BUFx12`` to
``BUFx16f``), and the tree's clock report read 55.2 ps of clock slew at TT
with placement parasitics, 4.5 ps more than the tree of the second pass, at
``u_config/g_phase[6].u_hcoef_gate.u_icg/CLK``. A probe of its clock-tree
database listed the 28 clock pins over 60 ps at SS: the clock pins of the
sized gates themselves, up to 73.5 ps, eight ``ICGx8DC`` on each of the
``BUFx8`` leaf buffers ``clkbuf_leaf_31``, ``_32`` and ``_33``. The larger
gates load their own driver more, and one pass of sizing did not look again.
Extraction had put the second pass's worst clock pin 19% above its estimate
at TT (60.8 against 51.1 ps), which would put 55.2 ps near 66 ps, so the run
was stopped in global route, 55 minutes in.

**The tree at commit d817c83.** The sizing now repeats, with the parasitics
estimated again, until no driver is left over the target (at most four
passes). From the same placement, it sized the same 18 drivers in its first
pass and ``clkbuf_leaf_32_clk_root`` and ``clkbuf_leaf_33_clk_root`` from
``BUFx8`` to ``BUFx12`` in its second; in the second and third passes
``clkbuf_3_0_0_clk_root_regs``, already ``BUFx16f``, still had pins over the
target; after the skew step (709 delay buffers) no clock pin read more than
62.4 ps at SS. The tree's clock report::

    clock slew                 62.4 ps at u_config/g_phase[5].u_hcoef_gate.u_icg/CLK, 8 of 10220 clock pins over 60 ps (the limit holds at TT)
    clock slew                 47.6 ps at u_config/g_phase[5].u_hcoef_gate.u_icg/CLK, 0 of 10220 clock pins over 60 ps, meets the limit
    insertion delay            333.7 ps (mean flop arrival), meets the limit of 350 ps
    skew, flops and macros     63.0 ps, meets the limit of 80 ps

(the first line at SS, the second at TT, both with placement parasitics). The
tree's repair ended at +11.66 ps of setup and +8.03 ps of hold (3,158 hold
buffers).

**Placement and global route.** ``repair_design`` with the 25% slew margin
found 23 slew violations after placement (5 resized, 31 buffers in 19 nets)
and 37 at global route (75 buffers in 36 nets). Global route had no overflow;
its repair took setup from -16.7 ps (``u_accum_rf/entries[71]``) to +7.44 ps
and added 278 hold buffers for +10.0 ps of hold.

**Stage times.** Each step's wall time and peak memory, read from the logs
by ``scripts/stage_times.py`` (the ECO and sign-off from their own lines and
the files' times); synthesis, floorplan and placement ran at commit
``1389505`` and were reused at ``38d5248``, whose keys they share:

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - peak memory
   * - synthesis
     - 348 s
     - 0.8 GB
   * - floorplan and grid
     - 205 s
     - 1.0 GB
   * - global placement
     - 1,115 s
     - 1.8 GB
   * - resize and detailed placement
     - 468 s
     - 1.4 GB
   * - clock tree
     - 504 s
     - 1.8 GB
   * - global route
     - 1,057 s
     - 2.8 GB
   * - detailed route and fill
     - 4,093 s
     - 32.5 GB
   * - ECO (extraction, repair, incremental route, extraction)
     - about 48 min
     - 35.6 GB
   * - final (fill, merge, reports, GDS, SPEF, clock reports)
     - about 15 min
     - 4.6 GB
   * - sign-off command, ``-j 8``
     - about 38 min (drc 2,268 s)
     - not read

**Detailed route.** 18,893, 3,139, 2,593, 110 and 0 violations, in 4,062 s
with 32.5 GB at most.

**ECO.** The extracted block, with the flow's own constraints (port hold
15 ps below the specification's minimum input delay), read::

    ECO: before: slow setup -8.4; slow hold 3.6; fast setup 314.0; fast hold -10.1
    ECO: before: 0 pins over the slew limit, 0 over the capacitance limit
    ECO: before: 0 clock drivers with a clock pin over 70 ps at SS

Both slew misses of the second pass were gone before the ECO. Setup missed
by 8.4 ps in the register-file loop (``u_accum_rf/entries[718]``, 53
endpoints), where global route's estimate had read +7.44 ps; hold at FF
missed at a scan input (``u_warp/pixel_color[11][3]/SI``, -10.1 ps) and at a
port register (``u_stream_in.port_beat[41]/D``, -6.9 ps against the flow's
port margin). The repair sized 7 cells up and swapped the pins of one for
setup (to +5.5 ps with the ECO's parasitics) and added 9 hold buffers::

    ECO: 14 new or resized instances
    ECO: 31 nets unrouted for the changed pins
    ECO: 375 nets of neighbouring cells unrouted, their guides kept; guides of 3568 more nets saved
    ECO: 217 more nets with routing within 1 um of a new or resized cell unrouted, their guides kept
    ECO: 71165 routed nets keep their wires, 8 of them without their non-default rule

The incremental route went from 4,325 violations to 365, 168, 21 and 0 (33
minutes, 35.6 GB at most), and the patch was taken::

    ECO: 0 router violations
    ECO: after: 0 clock drivers with a clock pin over 70 ps at SS
    ECO: before: slow setup -8.4; slow hold 3.6; fast setup 314.0; fast hold -10.1; 0 pins over the slew limit, 0 over the capacitance limit
    ECO: after: slow setup 1.3; slow hold 26.2; fast setup 313.7; fast hold 4.5; 0 pins over the slew limit, 0 over the capacitance limit
    ECO: patch taken

This is the first ECO of the project to route clean and feed the final
stage: 14 changed cells against 43 in the trials above, and none of them a
clock gate. The ECO stage took 48 minutes in all.

**Final database.** The clock report on the final database with its SPEF,
at SS::

    insertion delay            301.9 ps (mean flop arrival), meets the limit of 350 ps
    skew, flops and macros     58.5 ps, meets the limit of 80 ps
    clock slew                 59.5 ps at u_splat/u_slot_gate.u_icg_copy25/CLK, 0 of 10220 clock pins over 60 ps (the limit holds at TT)
    Port registers: 85, worst offset from the mean 12.6 ps, meets the limit of 25 ps

at TT::

    insertion delay            237.7 ps (mean flop arrival), meets the limit of 350 ps
    skew, flops and macros     48.8 ps, meets the limit of 80 ps
    clock slew                 47.3 ps at u_config/g_phase[15].hcoef[12]$_DFF_P_/CLK, 0 of 10220 clock pins over 60 ps, meets the limit

and at FF::

    insertion delay            203.2 ps (mean flop arrival), meets the limit of 350 ps
    skew, flops and macros     44.2 ps, meets the limit of 80 ps

The worst clock pin at TT went from 60.8 ps in the second pass to 47.3 ps.

**Sign-off.** The sign-off command (1.6d, ``-j 8``) on the final database,
in ``make signoff`` at commit ``38d5248``, whose pending list was empty::

    PASS  slack        36 of 36 items passed, 578 s
    PASS  electrical   13 of 13 items passed, 576 s
    PASS  clocks       10 of 10 items passed, 947 s
    PASS  ir           2 of 2 items passed, 1184 s
    PASS  routing      6 of 6 items passed, 1551 s
    PASS  rtl          7 of 7 items passed, 1600 s
    PASS  mutants      2 of 2 items passed, 1745 s
    FAIL  drc          3 of 4 items passed, 2268 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL vse (not signed off): 27 passed; failed: drc; not applicable: lock, frozen, antenna, rebuilt, levels, record

The one failing item::

    rule/V1.S.2  1 of 'Min. corner-to-corner spacing between two V1 instances—both with a 5 nm M2 end-cap : 23nm' at (98.49, 177.83) in vse; stock blocks have none

Its figures: setup +1.20 ps at SS (``u_accum_rf/entries[461]``), hold
+26.2 ps at SS, +13.4 ps at TT and +5.3 ps at FF (the same in shift mode);
clock slew 47.27 ps at TT; worst slew 293.8 ps at SS against 320 ps, at the
scan input that read 375.2 ps in the second pass; IR drop 2.24% on VDD and
2.52% on VSS at 53.3 mW; 70,026 placed cells, 54.3% utilisation. The lock
check was not applicable, since the clean checkout had no locked files
beside it; ``signoff lock`` in the working checkout passed.

The marker lies among six of the ``u_config`` coefficient clock gates
(``g_phase[0]``, ``[1]``, ``[2]``, ``[8]``, ``[10]`` and ``[11]``, each
``ICGx8DC`` after the tree's slew step, read from the final database), within
3 um of each other and of the marker. The router does not hold this rule; it
reported no violation. The shapes at the marker, read from the final GDS
with KLayout: the marker box is (98.492, 177.817) to (98.496, 177.845) um,
between a V1 cut inside the ``ICGx8DC`` cell itself, (98.474, 177.804) to
(98.492, 177.822), and the cut of a router via ``VIA12`` whose metal starts
at x = 98.496 um, 18 nm above it; their corners are about 18 nm apart
against 23 nm. ``ICGx8DC`` carries V1 cuts and M2 of its own, and the router
does not hold this corner rule against them. Whether the other sized gates
have routed vias as close was not read; the deck's windows did not cover
them all. It
is not repaired in this run. A fix needs the router to keep its V1 cuts
away from the cell's own: an obstruction over the internal cuts of the
``ICGx8DC`` cells for the route, or an ECO that routes the nets at the marker
again with such an obstruction; neither has been run. The deck judged 140 of
the 696 windows, so the whole die may hold a few more.

**Hand-off views.** ``make views`` on the final database (2 jobs of 2
threads, beside the sign-off run) wrote every view and read each back: the
abstract had 110 signal pins for 110 ports with its supply pins on M9, each
Liberty view had 110 of 110 ports, and each linked under a generated top.
The comparison of each model with the block's own timing failed at every
corner, on the late arrival of two status outputs (model minus block,
functional mode)::

    func   max  arrival     39     -6.03  status_pass_active         30.97     (SS)
    func   max  arrival     39     -7.05  status_pass_active         18.92     (FF)
    func   max  arrival     39     -5.81  status_pass_active         23.18     (TT)
    VIEWS ERROR: func: status_idle arrival (max) differs by -6.57 ps             (FF)
    VIEWS FAIL: ff corner

(the corner in brackets is added here). Setup and hold of every input are
within 0.01 ps. ``status_pass_active``'s block path at FF ends in 20.93 ps
from its output buffer ``output976`` to the pin; the register sits at
(81.4, 57.2) um and the buffer at (84.5, 55.6) um, while the pin is at
(85.1, 0) um on the south edge (read from the final database). The model's
arc leaves part of that wire out. The views of the closure pass's database
had compared within 2.9 ps; where its status registers sat was not read. Because the
check failed, ``make views`` wrote no manifest; the views it wrote, with the
first 16 hex digits of their SHA-256:

.. list-table::
   :header-rows: 1

   * - view
     - bytes
     - SHA-256 (first 16 digits)
   * - ``vse.gds``
     - 134,113,192
     - ``c2c2e05327e5889e``
   * - ``vse.lef``
     - 19,365
     - ``0f7d57d56982b355``
   * - ``vse.v``
     - 12,582,925
     - ``697caa702e36c1e3``
   * - ``vse.spef``
     - 120,982,903
     - ``3e922bffdf24c6f0``
   * - ``vse_func.sdc``
     - 3,068
     - ``c66912ae77fa4a7a``
   * - ``vse_shift.sdc``
     - 1,343
     - ``caab0254f0aaf111``
   * - ``vse_ss.lib``
     - 84,874
     - ``6af0b1458660c49b``
   * - ``vse_ff.lib``
     - 84,718
     - ``7ca19589d391b7ae``
   * - ``vse_tt.lib``
     - 84,805
     - ``07946f6e28d9ce86``
   * - ``vse_shift_ss.lib``
     - 75,424
     - ``135da459f0da1534``
   * - ``vse_shift_ff.lib``
     - 75,296
     - ``9a6c646ae5b118c1``
   * - ``vse_shift_tt.lib``
     - 75,369
     - ``11e3634d31d5b928``

**Own checks.** All passed in the same ``make signoff``: the four-state
reset, the workload figures (967 per mille of active cycles with four lane
writes, the other 1,506 cycles 1,431 pixels wholly outside the line and 75 at
a line end, none unexplained; 44,083 back-to-back entry updates), the scan
shift through all eight chains on the final netlist (1,208 or 1,209 flops
each), the SLVT share (27.16%), the floorplan check on the final database
(41 passed, 0 failed), the clock report at SS, FF and TT, the register-file
loop and the feed points::

    register file area     1435.3 um2, 14.2% of the cell area
    register file loop     1.2 ps from u_accum_rf/read_select[39]$_DFF_P_/QN (slow, every path that ends in the register file)
    REGISTER FILE PASS: loop slack 1.2 ps from u_accum_rf/read_select[39]$_DFF_P_/QN

``make signoff`` itself failed, on the sign-off verdict alone.

**Release run.** The pending row for the marker, the figures that the run
renewed in ``runs/signoff.csv`` and its picture were committed as ``92bca9d``,
release 1.0; no flow stage's content key changed. ``signoff run
signoff/vse.toml --release`` at that commit, on the same final database::

    fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances—both with a 5 nm M2 end-cap : 23nm' at (98.49, 177.83) in vse; stock blocks have none [open: ...]
    FAIL  drc          3 of 4 items passed, 1951 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL vse (not signed off): 28 passed; failed: drc; not applicable: lock, frozen, antenna, rebuilt, levels

(the pending row's text is shortened here). Every figure equals that of the
sign-off run above. Both verdicts, with every check's line, are in
``07_signoff_summary.txt``.

Where the closure stands
------------------------

Closed by this run: clock slew at TT, slew at SS, and the ECO in the chain
(its first clean patch). Open: the drc marker above, in ``signoff/pending``,
after one run; and the hand-off views' check on two status outputs. The next
run should keep the router's V1 cuts off the internal cuts of the sized
``ICGx8DC`` gates, and place the status registers at their pins.
