V1 keepouts, port buffers at their pins, and the closure run
============================================================

This record covers the two misses that the release run left (run record
"ECO in the chain and the release run"), their causes read from the shapes
and the layout, the fixes, and the run that carried them: ``make signoff``
in a checkout whose build folder began empty at commit ``aab3737`` and that
was brought to commit ``324d8dc`` before placement (synthesis, floorplan and
global placement have the same content keys at both), every flow stage with
12 threads; then sign-off again on the same final database at commit
``e7faa26``, which only empties ``signoff/pending``.

The V1 corner-spacing marker
----------------------------

**The shapes.** The release run's one drc marker, V1.S.2 at (98.49, 177.83)
um, lies between two V1 cuts of the clock net ``clknet_leaf_33_clk_root``.
One is the cut of the CLK pin of ``u_config/g_phase[11].u_hcoef_gate.u_icg``
(``ICGx8DC``, R0 at (98.226, 177.660)), at x 0.248 to 0.266 um in the cell;
the other is a router via at (98.496, 177.840) to (98.514, 177.858), on the
next M2 track, 4 nm to the side and 18 nm above: 18.4 nm corner to corner,
where the kit's deck wants 23 nm between two cuts with a 5 nm M2 end cap.
The technology LEF gives V1 a single spacing of 18 nm, so the router saw
nothing wrong.

**The cause.** The cell's LEF carries every V1 cut of its layout (a probe
compared the V1 shapes of every cell in the SL library's GDS with its LEF
pins and obstructions: none missing), so the router knew the cut. The
router's vias stand on an 18 nm grid from the cells' origins, and so do most
cuts inside the cells, which keeps any two of them either aligned or at
least 18 nm apart sideways; a cut off that grid, such as the CLK pin cut at
x 0.248 of the ``ICGx*DC`` gates (and cuts of the ``ICGx1`` to ``x5`` gates
and the flops), can meet a router via on the next track a few nm to the
side. Two more draws of 140 windows on the release run's GDS
(``--only drc --seed 11`` and ``--seed 12``, 4,953 s and 4,899 s) found the
same marker (seed 11) and nothing (seed 12).

**The fix** (``flow/v1_keepout.tcl``). Before the detailed route and before
the ECO's route, every V1 cut whose left edge is off the 18 nm grid, in every
placed cell, gets a V1 obstruction 5 nm wider on each side; the router keeps
its 18 nm from that, which is 23 nm from the cut. The obstructions come out
again after each route (``flow/route_keepout_end.tcl`` as the route stage's
post-route hook, and in ``flow/eco.tcl``), so no stream or check reads them.
On the release run's routed database the procedure made 13,567 obstructions
around the off-grid cuts of 12,950 cells, 1,152 of them in 542 clock gates.

**Checked on the shapes.** A probe that measures, for every VIA12 of a
signal net, its distance to these obstructions found 21 of 215,842 router
cuts closer than 18 nm on the release run's final database (the marker's
via among them; the other 20 are aligned with a cell cut on the next track,
which the deck allows at 18 nm), and 0 of 216,918 on this run's routed
database. The probe is a reading of the router's result, not a check of
the project.

Port buffers away from their pins
---------------------------------

**The cause.** ``make views`` failed on the late arrival of
``status_pass_active`` and ``status_idle``, 5.5 to 7.1 ps earlier in the
timing models than in the block's own timing. Their output buffers
(``output976`` and ``output974``) stood 56 um from their south-edge pins,
beside the status registers, and the models leave part of that wire out of
their arcs. A probe of the release run's placed database listed 32 port
buffers more than 5 um from their pins, 25 of them inputs of the source
stream, up to 46.3 um away.

**The fix** (``flow/port_buffers.tcl``, in the hook before detailed
placement). A buffer that is the only cell on a port's net and lies more
than 5 um from its pin is moved beside the pin, and detailed placement
legalises it. The long wire then runs between register and buffer, inside
the block's arcs. In this run 27 buffers moved, the farthest from 56.8 um
(``output974`` of ``status_idle``); on the global-route database every port
buffer of the source and subpixel streams and of the status outputs stood
within 5 um of its pin. The scan ports' own buffers, which the scan
stitching places after global placement, were left alone: ``scan_out[7]``
and ``scan_in[7]`` stood 24 and 23 um from their pins, ``[5]`` 11 um.

The run
-------

**Placement and tree.** ``repair_design`` with the 25% slew margin found 23
slew violations after placement (5 resized, 31 buffers in 19 nets). The tree
sized the same 20 clock drivers as in the release run, in three passes, and
added 823 delay buffers in four skew rounds; it ended at +13.17 ps of setup
and +7.71 ps of hold. Its clock report with placement parasitics::

    insertion delay            337.6 ps (mean flop arrival), meets the limit of 350 ps
    earliest arrival           265.1 ps
    latest arrival             358.8 ps
    skew, flops and macros     93.7 ps, misses the limit of 80 ps
    clock slew                 47.0 ps at u_config/g_phase[0].u_hcoef_gate.u_icg/CLK, 0 of 10219 clock pins over 60 ps, meets the limit

(SS, and the slew line at TT). The tree's report does not stop the flow, and
this miss was read only once the run was past routing; see "Clock skew"
below.

**Global route.** No overflow; 38 slew violations repaired (78 buffers in
38 nets); timing repair took setup from -8.34 ps
(``u_line_buffer.u_half1/u_macro/wd_in[32]``) to +11.18 ps and added 395
hold buffers; the stage ended at +10.58 ps of setup.

**Detailed route.** 19,049, 3,142, 2,406, 111, 4 and 0 violations in 3,779 s
with 32.9 GB at most, with the 13,565 keepouts in place (against 18,893 to 0
in 4,062 s in the release run).

**ECO: patch rejected.** The extracted block with the flow's constraints::

    ECO: before: slow setup 1.2; slow hold 12.3; fast setup 310.0; fast hold -5.4; 0 pins over the slew limit, 0 over the capacitance limit

The hold miss is at the port register ``u_stream_in.port_beat[41]/D``
(-5.38 ps against the flow's port margin, which lies 15 ps under the
specification's minimum input delay). The repair changed 6 cells. The first
incremental route stopped on a pin without an access point
(``u_sequencer/pass_line[7]/SE``); the stage freed 75 nets around it and
routed again: 2,283, 716, 658 and then 562 violations for nine iterations,
to the twelfth (241 shorts, 246 end-of-line keepouts, 23 cut spacings,
mostly in a window from (95, 135) to (110, 160) um). The patch was rejected
after 59 minutes and the final stage read the routed database as it was::

    ECO: 562 router violations
    ECO: after: slow setup 9.7; slow hold 12.2; fast setup 310.0; fast hold 5.2; 0 pins over the slew limit, 0 over the capacitance limit
    ECO: patch rejected (0 checks worse: ); the routed database stands

Whether the keepouts made the patch harder to route was not read; the
release run's ECO routed 14 changes clean without them.

**Final database.** The clock report with the final SPEF::

    SS: insertion 304.8 ps, earliest 236.7, latest 326.7, skew 90.0 ps (misses 80), port registers 17.3 ps, clock slew 62.0 ps
    TT: insertion 240.1 ps, skew 72.6 ps, clock slew 49.4 ps at u_interleave.g_skid[2].entry[0]/CLK, 0 of 10219 pins over 60 ps
    FF: insertion 205.4 ps, skew 63.5 ps, port registers 17.1 ps

(shortened from ``clock_6_final_*.txt``). The flow's final report: setup
+1.17 ps at SS.

**Clock skew.** The earliest clock pin at SS is
``u_config/word_count[1]/CLK`` (265.1 ps at the tree, 22.7 ps before the next
one, ``u_vfilter/return_line[0]/CLK`` at 287.8 ps). It hangs directly on
``clkbuf_3_2_0_clk_root_regs``, a third-level buffer of the register tree
with 17 loads, not on a leaf net. The register launches into clock-gate
enables, and the tree's skew step keeps the leaf nets of such launchers
early on purpose (no delay buffer), so nothing raised it. In the release
run no such register sat on an inner net, and the skew was 58.5 ps at SS.
Without this one pin the spread at the tree would be 71 ps. A fix is to
give a launcher that sits more than the skew window ahead of the others a
delay buffer up to ``VSE_LAUNCH_LEAD`` before the target, as port registers
that launch into enables already get; it needs a run from the tree on, which
did not fit in this run.

**Sign-off, first.** ``make signoff`` at ``324d8dc``, sign-off command 1.6d
with ``-j 8``::

    PASS  slack        36 of 36 items passed, 636 s
    PASS  clocks       10 of 10 items passed, 847 s
    PASS  ir           2 of 2 items passed, 1214 s
    PASS  routing      6 of 6 items passed, 1652 s
    FAIL  drc          3 of 4 items passed, 2024 s
            fail pending/rule/V1.S.2: nothing fails under the pending row vse:drc:rule/V1.S.2: remove the row
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL vse (not signed off): 28 passed; failed: drc; not applicable: lock, frozen, antenna, rebuilt, levels

The deck found no marker in its 140 windows; the item that failed is the
pending row of the release run's marker, which had nothing left to cover. The
row was removed (commit ``e7faa26``). A draw of the windows that had held
the marker (``--only drc --seed 11`` on this run's GDS, beside the second
sign-off run): ``PASS  drc  3 of 3 items passed, 4654 s``, with 54,295
markers in the 16 rules that stock blocks break too, which are not judged.

**Own checks**, in the same ``make signoff``: the four-state reset, the
workload, the scan shift (8 chains of 1,208 or 1,209 flops), the SLVT share
(27.11%), the floorplan on the final database (41 passed, 0 failed), the
feed points and the register-file loop passed::

    register file area     1435.2 um2, 14.1% of the cell area
    register file loop     1.2 ps from u_accum_rf/read_select[4]$_DFF_P_/QN (slow, every path that ends in the register file)

The clock report failed at SS, on the skew above (``CLOCK FAIL: slow corner
misses skew``); FF and TT passed.

**Sign-off, second.** ``make signoff SIGNOFF_ARGS=--record`` at commit
``e7faa26`` (every flow stage's key unchanged, so only the sign-off command
and the own checks ran), on the same final database::

    PASS  electrical   13 of 13 items passed, 571 s
    PASS  slack        36 of 36 items passed, 574 s
    PASS  clocks       10 of 10 items passed, 1008 s
    PASS  ir           2 of 2 items passed, 1190 s
    PASS  routing      6 of 6 items passed, 1686 s
    PASS  drc          3 of 3 items passed, 2312 s
    SIGNOFF PASS vse: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

Its figures (``runs/signoff.csv`` is renewed from it): setup +1.17 ps at SS,
hold +19.8 ps at SS, +11.6 ps at TT and +4.5 ps at FF (the same in shift
mode), clock slew 49.36 ps at TT, IR drop 2.41% on the worst rail at
53.6 mW (SRAMs 27.5 mW, clock 8.7 mW, leakage 0.31 mW), 70,552 placed cells
of 10,165.3 um2, 54.4% utilisation, no drc marker on its 140 windows. The lock
check was not applicable in the clone, which had no locked files beside it.
The own checks of this second ``make signoff`` were still running when this
record was written; the results given above are those of the first run, on
the same final database. Both verdicts are in ``08_signoff_summary.txt``.

**Hand-off views.** ``make views`` on the final database (2 jobs of 2
threads, beside the sign-off run) wrote every view, read each back and
compared every model with the block's own timing; it passed at every corner
and wrote its manifest. The largest differences, model minus block::

    SS  func max arrival  -0.69 status_idle      shift max arrival  -0.94 m_axis_tvalid
    TT  func max arrival  -0.70 status_idle      shift max arrival  -0.93 m_axis_tvalid
    FF  func max arrival  -0.71 status_view[2]   shift max arrival  -0.85 m_axis_tvalid
    setup and hold of every input within 0.01 ps

(shortened from ``compare_*.txt``). The models carry only the late
clock-to-output arc: their early arrival at ``m_axis_tvalid`` lies 141.3 ps
(SS), 107.0 ps (TT) and 87.9 ps (FF) after the block's own, which the
integration notes give. ``make views-bad`` then failed each bad view as it
must. The manifest, with the first 16 hex digits of each SHA-256:

.. list-table::
   :header-rows: 1

   * - view
     - bytes
     - SHA-256 (first 16 digits)
   * - ``vse.gds``
     - 133,464,314
     - ``1a0cd74c0eb7b9da``
   * - ``vse.lef``
     - 19,365
     - ``0f7d57d56982b355``
   * - ``vse.v``
     - 12,635,369
     - ``29e41d1fa25e4100``
   * - ``vse.spef``
     - 120,958,313
     - ``194d13f4e887c5e6``
   * - ``vse_func.sdc``
     - 3,068
     - ``c66912ae77fa4a7a``
   * - ``vse_shift.sdc``
     - 1,343
     - ``caab0254f0aaf111``
   * - ``vse_ss.lib``
     - 84,862
     - ``bf93d11828874813``
   * - ``vse_ff.lib``
     - 84,717
     - ``1f87867621dc3158``
   * - ``vse_tt.lib``
     - 84,802
     - ``e2f77d90046b311e``
   * - ``vse_shift_ss.lib``
     - 75,414
     - ``73e6121c78150399``
   * - ``vse_shift_ff.lib``
     - 75,296
     - ``589a18c88cc36340``
   * - ``vse_shift_tt.lib``
     - 75,368
     - ``9fabc1f01ea6fe13``

**Stage times** (``scripts/stage_times.py``; the ECO from its files' times):

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - peak memory
   * - synthesis
     - 345 s
     - 0.8 GB
   * - floorplan and grid
     - 214 s
     - 1.0 GB
   * - global placement
     - 1,097 s
     - 1.8 GB
   * - resize and detailed placement
     - 468 s
     - 1.4 GB
   * - clock tree
     - 574 s
     - 1.8 GB
   * - global route
     - 1,205 s
     - 2.8 GB
   * - detailed route and fill
     - 3,811 s
     - 32.9 GB
   * - ECO (extraction, repair, two incremental routes, extraction)
     - about 59 min
     - not read
   * - final (fill, merge, reports, GDS, SPEF, clock reports)
     - about 16 min
     - 4.6 GB
   * - sign-off command, ``-j 8``
     - about 38 min (drc 2,024 s)
     - not read

``make signoff`` took 3 h 42 min from placement on, with 34.6 GB at most.

Where the closure stands
------------------------

The sign-off command passes on this final database (SIGNOFF PASS at
``e7faa26``), the first time for the project. Closed by this run: the drc
marker (no marker on two draws of judged windows with the keepouts) and the
hand-off views (every model within 1 ps of the block). The block is still not
signed off as the project defines it, since an own check fails. Open: the clock skew at SS (90.0 ps against 80), from one
gate-enable launcher on an inner net of the tree, and the ECO, whose patch
did not route clean this time, so that the final database is the routed
one. Each needs a run from the tree or the route on.
