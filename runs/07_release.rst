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
