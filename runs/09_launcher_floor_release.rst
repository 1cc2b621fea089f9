Launcher floor in the clock tree, and the release run of 1.1
============================================================

This record covers the one own check that the closure run left failing (run
record "V1 keepouts, port buffers at their pins, and the closure run"), the
clock skew at SS, its cause read from that run's tree, the fix in the tree's
skew step, a run at the fix that the machine's replacement cut short before
its sign-off figures were read, and the run of release 1.1: ``make signoff``
from a clean checkout whose build folder began empty, every flow stage with
12 threads, sign-off command 1.6d with ``-j 8``.

The miss and its cause
----------------------

The closure run's own clock report read 90.0 ps of skew at SS on the final
database, against 80 ps, with one clock pin far ahead of the rest:
``u_config/word_count[1]/CLK``. The register launches into clock-gate
enables. The tree's skew step (``flow/cts_repair.tcl``) lets the registers
that launch into gate enables stay early on purpose, since a gate checks its
enable at its own clock pin, one gate delay ahead of the flops it drives;
it blocked every net of such a launcher from getting a delay buffer. Most
launchers sit on leaf nets among other flops and are not far ahead. This one
hung alone on an inner buffer of the register tree
(``clkbuf_3_2_0_clk_root_regs``), so nothing raised it.

A probe of that run's tree on its placed database listed every net that
holds a launcher and its mean arrival against the skew step's target
(371.1 ps at SS with placement parasitics in the probe): 31 such nets, the
inner net of ``word_count[1]`` 88.9 ps before the target, the next one
(``clknet_leaf_85``, with ``u_vfilter/return_line[0]``) 65.0 ps before it,
and the other 29 from 59.8 to 1.0 ps before it. Only the first lay further
ahead than the skew limit allows.

The fix
-------

Commit ``be510f7`` gives the launcher nets a floor instead of a block:
they aim ``VSE_LAUNCH_FLOOR`` (60 ps, in ``flow/backend.mk``) ahead of the
target, so a launcher that lies further ahead than that gets a delay buffer
wherever it hangs in the tree, and the others are left where they are. The
floor comes from the limit: the skew limit is 80 ps, and the latest clock
pins of the closure run's tree sat about 13 ps after the target, so a
launcher up to 60 ps ahead keeps the spread under the limit with some room.
A net that a delay buffer splits off keeps its origin's floor, so a launcher
is raised only up to it.

A trial of the tree at ``be510f7`` on the closure run's placed database
brought the skew at SS, with placement parasitics, from 93.7 ps to 71.0 ps
(TT 58.1, FF 51.6), with setup and hold after the stage unchanged
(+13.17 and +7.71 ps). But it also put the output port registers
``u_interleave.port_beat[19]`` to ``[24]`` 25.2 ps before the mean arrival
at SS, against the 25 ps of the specification: ``be510f7`` had made every
split net keep its origin's target, and so also the lead that port-register
nets that launch into gate enables keep (``VSE_LAUNCH_LEAD``, 20 ps). Commit
``48334e4`` lets only the launcher floor follow a split net's origin;
port-register and macro nets that a delay buffer splits aim at the target
again, as before ``be510f7``.

The run at 48334e4, cut short
-----------------------------

A checkout whose build folder began empty at ``be510f7`` ran synthesis,
floorplan and placement (its placed database was byte for byte the closure
run's), and its tree gave the port-register figure above; it was stopped in
global route, the checkout brought to ``48334e4``, and ``make signoff
SIGNOFF_ARGS=--record`` restarted from the tree. The tree and every later
stage ran to the final database:

- tree: 825 delay buffers in three skew rounds (earliest arrival 280.6,
  304.9 and 306.2 ps at SS); with placement parasitics, SS insertion 337.6 ps,
  skew 71.0 ps, port registers 12.3 ps; TT 265.3, 58.1, 10.8; FF 226.1,
  51.6, 10.0; clock slew 47.0 ps at TT; repair after the tree ended at
  +13.17 ps of setup and +7.71 ps of hold;
- global route: no overflow, setup from -16.2 to +3.64 ps (the register-file
  loop, ``read_select[24]`` into ``entries[335]``), 379 hold buffers;
- detailed route: 18,837, 2,970, 2,570, 76, 3 and 0 violations;
- ECO: before, slow setup +5.4 ps, slow hold 11.7 ps, fast hold -5.3 ps with
  the flow's port margin; 7 instances added or resized; no router violation
  after its route; fast hold +4.6 ps; patch taken;
- final database, own clock report with the final SPEF: SS insertion
  304.6 ps, earliest 257.8, latest 324.3, skew 66.5 ps (meets 80), port
  registers 15.5 ps; TT 240.1 ps, skew 53.2 ps, clock slew 49.6 ps; FF
  205.3 ps, skew 46.3 ps, port registers 11.9 ps.

The sign-off command had passed nine checks (size, structure, design, bench, crossings, coverage, equivalence, placement, grid) on that database when
the machine was replaced, which ended the run and took its build folder; no
verdict was read. Its figures are given here because the release run below
repeats the same commits at the same thread counts.

The release run
---------------

``make signoff SIGNOFF_ARGS=--record`` in a new checkout of ``48334e4`` whose
build folder began empty, on the replacement machine, every flow stage with
12 threads. Every stage gave the same figures as the run above, down to the
violation counts of each route iteration: the flow is deterministic at a
pinned thread count.

**Placement and tree.** Repair after placement and the tree as in the closure
run: 20 clock drivers sized up for clock pins over 63 ps at SS, 541 gate
enables launched from 31 nets, and the skew step::

    CTS: 541 gate enables, launched from 31 nets kept early, up to 60 ps
    CTS: skew round 1, target 363.8 ps, arrivals 280.6 to 383.7 ps, 528 delay buffers added, 0 taken out
    CTS: skew round 2, target 363.8 ps, arrivals 304.9 to 383.7 ps, 265 delay buffers added, 0 taken out
    CTS: skew round 3, target 363.8 ps, arrivals 306.2 to 383.7 ps, 35 delay buffers added, 0 taken out
    CTS: skew round 4, target 363.8 ps, arrivals 306.2 to 383.7 ps, 2 delay buffers added, 0 taken out
    CTS: 825 delay buffers in the tree

The clock report of the tree with placement parasitics::

    SS: insertion 337.6 ps, earliest 287.8, latest 358.8, skew 71.0 ps (meets 80), clock slew 61.0 ps (4 of 10219 pins over 60; the limit holds at TT)
    TT: insertion 265.3 ps, earliest 227.5, latest 285.5, skew 58.1 ps, clock slew 47.0 ps, 0 pins over 60
    FF: insertion 226.1 ps, earliest 194.5, latest 246.1, skew 51.6 ps

(shortened from ``clock_4_cts_*.txt``). The earliest clock pin at SS moved
from 265.1 ps in the closure run to 287.8 ps.

**Global route.** No overflow; 39 slew violations repaired (6 resized, 80
buffers); timing repair took setup from -16.23 ps (the register-file loop,
into ``u_accum_rf/entries[335]``) to +3.64 ps and added 379 hold buffers.

**Detailed route.** 18,837, 2,970, 2,570, 76, 3 and 0 violations in
3,199 s, 32.9 GB at most.

**ECO: patch taken.** The extracted block with the flow's constraints::

    ECO: before: slow setup 5.4; slow hold 11.7; fast setup 308.9; fast hold -5.3; 0 pins over the slew limit, 0 over the capacitance limit
    ECO: 7 new or resized instances
    ECO: 0 router violations
    ECO: after: slow setup 5.4; slow hold 11.7; fast setup 308.9; fast hold 4.6; 0 pins over the slew limit, 0 over the capacitance limit
    ECO: patch taken

The fast hold miss was the port register ``u_stream_in.port_beat[41]/D``
(-5.35 ps against the flow's port margin, 15 ps under the specification's
minimum input delay) and ``port_beat[0]`` (-0.19 ps). The incremental route
unrouted 14 changed nets and 72 nets around them and went from 326 to 1 and
0 violations. The final database comes from the ECO.

**Final database.** The own clock report with the final SPEF::

    SS: insertion 304.6 ps, earliest 257.8, latest 324.3, skew 66.5 ps (meets 80), port registers 15.5 ps, clock slew 62.3 ps (10 of 10219 pins over 60; the limit holds at TT)
    TT: insertion 240.1 ps, earliest 204.1, latest 257.3, skew 53.2 ps, port registers 13.0 ps, clock slew 49.6 ps, 0 pins over 60
    FF: insertion 205.3 ps, earliest 175.1, latest 221.4, skew 46.3 ps, port registers 11.9 ps

(shortened from ``clock_*.txt`` of the own checks). The closure run read
90.0, 72.6 and 63.5 ps of skew.

**Sign-off.** Sign-off command 1.6d with ``-j 8`` on the final database; the
lock check ran this time, with the locked files beside the checkout::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 548 s
    PASS  clocks       10 of 10 items passed, 860 s
    PASS  ir           2 of 2 items passed, 1515 s
    PASS  routing      6 of 6 items passed, 1656 s
    PASS  drc          3 of 3 items passed, 2316 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Its figures: setup +5.32 ps at SS (``u_accum_rf/read_select[0]`` into
``entries[759]``), +255.1 ps at TT, +308.7 ps at FF; hold +21.1 ps at SS,
+12.6 ps at TT and +4.6 ps at FF, the same in shift mode; port registers
within 15.5 ps of the mean arrival at SS; clock slew 49.56 ps at TT; IR drop
2.31% on ``VDD`` and 2.41% on ``VSS`` at 53.6 mW (SRAMs 27.5 mW at their
given powers, clock 8.7 mW, leakage 0.31 mW), both worst at
``clkbuf_3_7_0_clk_root``; 70,545 placed cells of 10,165.2 um2, 54.4%
utilisation; no judged drc marker on the deck's 140 windows (55,681 markers
of the rules that stock blocks break too, not judged); 548,621 um of wire,
none on M8 or M9.

**Own checks**, in the same ``make signoff``, all passed: the four-state
reset, the workload figures (1000 pixels per kcycle, 12,089 cycles a line,
967 per mille of active cycles with four lane writes, 44,083 back-to-back
entry updates, 0 unexplained short cycles), the scan shift (8 chains of
1,208 or 1,209 flops), the SLVT share (27.11%), the floorplan on the final
database (41 passed, 0 failed), the clock report at every corner, the
register-file loop and the feed points::

    register file area     1435.3 um2, 14.1% of the cell area
    register file loop     5.3 ps from u_accum_rf/read_select[0]$_DFF_P_/QN (slow, every path that ends in the register file)
    REGISTER FILE PASS: loop slack 5.3 ps from u_accum_rf/read_select[0]$_DFF_P_/QN

``make signoff`` ended with status 0, 3 h 33 min after it began.

**Hand-off views.** ``make views`` on the final database, after the
sign-off command and beside the release run (2 jobs of 2 threads), wrote
every view, read each back and compared every model with the block's own
timing; it passed at every corner and wrote its manifest. The largest
differences, model minus block::

    SS  func max arrival  -0.69 status_idle      shift max arrival  -0.95 m_axis_tvalid
    TT  func max arrival  -0.70 status_view[2]   shift max arrival  -0.93 m_axis_tvalid
    FF  func max arrival  -0.71 status_idle      shift max arrival  -0.85 m_axis_tvalid
    setup and hold of every input within 0.01 ps

(shortened from ``compare_*.txt``). The early arrival at ``m_axis_tvalid``,
which the models do not carry, lies 138.8 ps (SS), 103.9 ps (TT) and
84.6 ps (FF) after the block's own. ``make views-bad`` then failed each bad
view as it must. The manifest, with the first 16 hex digits of each SHA-256:

.. list-table::
   :header-rows: 1

   * - view
     - bytes
     - SHA-256 (first 16 digits)
   * - ``vse.gds``
     - 133,976,968
     - ``227f40f700ebcd33``
   * - ``vse.lef``
     - 19,365
     - ``0f7d57d56982b355``
   * - ``vse.v``
     - 12,635,509
     - ``a26d3ec1543e1ce1``
   * - ``vse.spef``
     - 121,003,583
     - ``2621cebcb07cea36``
   * - ``vse_func.sdc``
     - 3,068
     - ``c66912ae77fa4a7a``
   * - ``vse_shift.sdc``
     - 1,343
     - ``caab0254f0aaf111``
   * - ``vse_ss.lib``
     - 84,866
     - ``9f27d6e04efdc5db``
   * - ``vse_ff.lib``
     - 84,717
     - ``1b80af7130b8ceb5``
   * - ``vse_tt.lib``
     - 84,804
     - ``052d8dfb21ab7b06``
   * - ``vse_shift_ss.lib``
     - 75,417
     - ``2f721d09058bd6fc``
   * - ``vse_shift_ff.lib``
     - 75,296
     - ``752c05488a202f09``
   * - ``vse_shift_tt.lib``
     - 75,370
     - ``6e8d68790cc3b77b``

**Stage times** (``scripts/stage_times.py``; the ECO, final stage, sign-off
command and own checks from their files' times):

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - peak memory
   * - synthesis
     - 277 s
     - 0.8 GB
   * - floorplan and grid
     - 148 s
     - 1.0 GB
   * - global placement
     - 753 s
     - 1.8 GB
   * - resize and detailed placement
     - 367 s
     - 1.4 GB
   * - clock tree
     - 430 s
     - 1.8 GB
   * - global route
     - 861 s
     - 2.8 GB
   * - detailed route and fill
     - 3,230 s
     - 32.9 GB
   * - ECO (extraction, repair, incremental route, extraction)
     - 38 min
     - not read
   * - final (fill, merge, reports, GDS, SPEF, clock reports)
     - 19 min
     - 4.6 GB
   * - sign-off command, ``-j 8``
     - 39 min (drc 2,316 s)
     - not read
   * - own checks
     - 11 min
     - not read

**Release run.** The figures that the run renewed in ``runs/signoff.csv``
and its picture were committed as ``b859c6b``, release 1.1; no flow stage's
content key changed. ``signoff run signoff/vse.toml --release -j 8`` at that
commit, on the same final database, beside the views::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  routing      6 of 6 items passed, 1589 s
    PASS  ir           2 of 2 items passed, 1616 s
    PASS  rtl          7 of 7 items passed, 1806 s
    PASS  drc          3 of 3 items passed, 2283 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS vse: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every figure equals that of the sign-off run above, and the record check
compared them with ``runs/signoff.csv``. Both verdicts, with every check's
line and note, are in ``09_signoff_summary.txt``.

Where the block stands
----------------------

The block is signed off at release 1.1: ``make signoff`` from a clean
checkout gave SIGNOFF PASS and every own check passed, and the release run
gave SIGNOFF PASS with nothing open in ``signoff/pending``. What the runs
did not show: the drc deck judged 140 of the 696 windows, the same draw in
both runs; the SRAM timing, power and IR figures rest on typical-only views
and given powers; the rtl check rests two compare points on random cycles;
and one mutant survives (see the README).

