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
