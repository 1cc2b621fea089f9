Second closure pass: scan-flop sizing, port hold margin, the filter's constant bit
===================================================================================

This run rebuilt the block from a clean checkout of commit ``59e8bbd`` with
``make signoff SIGNOFF_ARGS=--record``, every flow stage at 12 threads, and
the sign-off command 1.6d. It carries one fix for each miss of the run record
"Closure pass" that the flow could reach, and the ECO stage of that commit.
The machine was shared with scratch runs during global placement (a trial ECO
and two placement timings), so the placement's wall time is longer than it
would be alone; the later stages ran alone.

Fixes
-----

Each fix answers one miss of the run record "Closure pass", read from its
reports.

- **rtl.** ``u_hfilter.column_limit`` holds 6 W - 1, which is odd for every
  width, and its bit 0 had no reset: synthesis replaced it by a constant 1
  (``opt_dff``), while the RTL leaves it unknown until the first load, so the
  two registers it feeds (``sum_column[0]``, ``sum_off_panel``) differed. The
  RTL now registers 3 W - 1 and appends the constant bit, which is what the
  netlist held; the function after the first configuration load is unchanged
  (bench runs pass).
- **Setup.** The register-file loop started at ``read_select[31]``, an
  ``SDFHx1`` with nine loads and a 176 ps output edge. Every scan flop was
  ``SDFHx1``, because the platform's list of cells that repair may not use
  holds ``SDF*``, and the flow copied it. Synthesis still maps no scan flop,
  but from the floorplan on repair may size an ``SDFH`` (``SDFL`` stays out).
  The setup margin of 10 ps after the tree and at global route, committed
  after the closure pass, runs here for the first time.
- **Hold at the ports.** The flow fixes the reference pin of its port
  budgets once, after the tree, from estimated parasitics
  (``u_config/g_phase[0].vcoef[21]``), while sign-off picks its own
  mean-arrival pin on the extracted block at each corner
  (``u_warp/matrix_hold[93]`` at FF). The flow's own timing of the extracted
  block read +2.8 ps of hold at FF where sign-off read -3.5 ps on
  ``s_axis_tlast`` and -4.5 ps on ``scan_in[5]``, after a repair with a 10 ps
  margin: 13.5 ps lost in all. The flow now repairs hold from every input
  with its minimum input delay 15 ps below the specification's 0.
- **ECO.** The two incremental routes that stalled rerouted only the nets
  whose pins changed, and every other net kept its wires without guides. The
  signal nets of every cell within 1 um of a new or resized cell now lose
  their wires as well and keep their guides, so the router can move them;
  the route stops after four iterations, and the repair uses the flow's list
  of cells that it may not use.

Flow
----

Synthesis gave 64,875 cells. The tree made the clock targets at every corner
with placement parasitics (SS: 334.8 ps insertion, 60.0 ps skew; TT: clock
slew 51.1 ps at most), and its repair, with the 10 ps margins, ended at
+10.35 ps of setup and +5.94 ps of hold. Repair sized 161 scan flops up from
``SDFHx1`` (``read_select`` to ``SDFHx3`` and ``SDFHx4``). Global routing had no
overflow; its repair took setup from -14.2 ps to -0.02 ps against the 10 ps
margin on register-file entries and added 383 hold buffers, and the stage ended
at +6.4 ps of setup. Detailed routing converged in six iterations (19,217,
3,432, 2,538, 110, 4, 4, 0 violations) in 66 minutes, peak 32.6 GB.

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - peak memory
   * - synthesis
     - 397 s
     - 0.8 GB
   * - floorplan and grid
     - 322 s
     - 1.0 GB
   * - global placement (machine shared)
     - 1,157 s
     - 1.8 GB
   * - resize and detailed placement
     - 386 s
     - 1.4 GB
   * - clock tree
     - 532 s
     - 1.8 GB
   * - global route
     - 888 s
     - 2.9 GB
   * - detailed route
     - 3,949 s
     - 32.6 GB
   * - ECO (patch rejected)
     - 45 min
     - 34.5 GB
   * - final report and GDS
     - 730 s
     - 4.6 GB
   * - sign-off, 8 jobs
     - 2,585 s
     -

ECO
---

The flow's timing of the extracted routed block (its own constraints, with
the 15 ps port hold margin) was below the ECO's 5 ps margins, so the ECO
repaired and rerouted::

    ECO: before: slow setup 0.2; slow hold 0.6; fast setup 277.1; fast hold -1.1
    ECO: 8 new or resized instances
    ECO: 19 nets unrouted for the changed pins
    ECO: 156 nets of neighbouring cells unrouted, their guides kept
    ECO: 31 router violations
    ECO: after: slow setup 9.4; slow hold 22.5; fast setup 277.1; fast hold -1.1
    ECO: patch rejected (0 slacks worse: ); the routed database stands

The incremental route went from 1,300 violations to 83, 51, 31 and 31 in
its four iterations (about 17 minutes for the first, 34.5 GB peak). Every
one of the last 31 (12 on M1, 19 on M2, metal spacing) lies between a net
at the top of the clock tree (``clk_core``, the trunk nets, ``clk_root``,
``clk_root_regs`` and their first two levels) and a VDD or VSS rail. Those
nets keep twice the spacing by a non-default rule and kept their wires
without guides, so the router checked them against the rule but could not
move them; the routed block had routed them clean. The two earlier stalls
(31 and 37 violations, all M1 and M2 metal spacing) have the same
signature. Unrouting the neighbours' nets did not change that floor.

Final database
--------------

The final report read +0.16 ps of setup at SS (the register-file loop, from
``u_accum_rf/read_select[4]``) and five pins over the 320 ps slew limit at SS,
all on one net: the output of ``u_warp/divisor[14][1]``, an ``SDFHx1`` that
drives three gates beside it and the scan input of
``u_vfilter/g_stored_line[2].word[73]`` 27 um away (375 ps there). Global
route's estimate had kept it under the limit. The clock report on the final
database and SPEF, one corner a session:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - insertion delay (mean flop arrival)
     - 302.0 ps
     - 237.7 ps
     - 203.2 ps
   * - skew, flops and macros
     - 59.9 ps
     - 47.7 ps
     - 41.3 ps
   * - port registers, worst offset
     - 12.2 ps
     - 8.4 ps
     - 7.4 ps
   * - clock slew, worst clock pin
     - 77.0 ps
     - 60.8 ps (4 pins over 60)
     - 54.1 ps

The clock slew at TT rose from 51.1 ps at the tree (placement parasitics) to
60.8 ps on the extracted block, behind ``u_config/g_phase[9].u_hcoef_gate``, an
``ICGx5`` that drives 32 flops within 8 um: the gate's own drive, not a long
wire.

Sign-off
--------

``signoff run`` 1.6d on the final database gave SIGNOFF FAIL with 24 checks
passed (``runs/06_signoff_summary.txt`` holds its lines)::

    SIGNOFF FAIL vse (not signed off): 24 passed; failed: rtl, slack, clocks,
    electrical

.. list-table::
   :header-rows: 1

   * - class
     - closure pass
     - this run
   * - setup (SS)
     - -7.4 ps on 13 endpoints
     - +0.16 ps (register-file loop)
   * - hold, functional (FF)
     - -3.5 ps on 2 endpoints
     - +4.8 ps
   * - hold, shift mode
     - -4.5 ps at FF, -0.6 ps at TT
     - +4.8 ps at FF, +14.0 ps at TT, +14.5 ps at SS
   * - rtl
     - 2 registers differ
     - every register matches (2 of 31,130 compare points rest on 20,000
       random cycles)
   * - clock slew at TT
     - 45.0 ps
     - 60.8 ps on 4 of 9,669 pins (fails)
   * - electrical
     - no pin over
     - 5 pins over the slew limit at SS, worst 375 ps (fails)
   * - IR drop
     - VDD 1.99%, VSS 2.17%
     - VDD 2.17%, VSS 2.57% at 53.4 mW
   * - drc
     - no judged marker on 140 windows
     - no judged marker on 140 windows

The slack and rtl checks failed only on the pending rows of the closure pass,
which nothing failed under any more; the rows are removed. The lock check does
not apply in a checkout outside the project's folder (its line is left out of
the summary), and CI compares the lock at every landing.

Own checks
----------

Four-state reset, workload, scan shift (8 chains of 1,208 or 1,209 flops),
SLVT share (27.21% against 28%), the floorplan check on the final database
(41 passed) and the feed points passed. The register-file check passed at
+0.2 ps from ``read_select[4]``, the register file being 1,430.6 um2, 14.2% of
the cell area. The clock report failed at TT on the clock slew, as sign-off
did.

ECO on the routed block, third attempt
--------------------------------------

The ECO was then run again on this run's routed database, with the flow's
stages up to routing taken from it unchanged (the same content keys), from a
clean checkout of commit ``0a58a9d``. That ECO also repairs slew and
capacitance (``repair_design``), sizes up each clock driver with a clock pin
over 70 ps at SS (about 5 ps under the 60 ps limit at TT, from the 60.8 and
77.0 ps of the same pin), and lets the kept nets give up their non-default
rule for the route. A first start at commit ``1e0bf8f``, without the clock
step, was stopped by hand when the clock slew miss was read. The second
read::

    ECO: before: slow setup 0.2; slow hold 0.6; fast setup 277.1; fast hold -1.1
    ECO: before: 5 pins over the slew limit, 0 over the capacitance limit
    ECO: before: 7 clock drivers with a clock pin over 70 ps at SS
    ECO: clock driver u_config/g_phase[9].u_hcoef_gate.u_icg from ICGx5_ASAP7_75t_SL to ICGx8DC_ASAP7_75t_SL
    (six more gates alike)
    ECO: 43 new or resized instances
    ECO: 95 nets unrouted for the changed pins
    ECO: 71706 routed nets keep their wires, 11 of them without their non-default rule

Its route went from 489 violations to 18, with no clock-tree spacing floor
this time, and then stopped in the third iteration::

    [ERROR DRT-1231] Pin u_vfilter/g_staging\[11\].value\[1\]$_DFF_P_/D does not have access point

The flop is untouched; its net kept its wires without guides, and a resized
cell beside it took the pin's last access point. The ECO stage failed, so this
attempt has no final database and no sign-off run. Commit ``7d954e8``
reroutes the signal nets of every cell within 2 um of a new or resized cell
again, from their guides (1 um routed in this run's own ECO, where only the
clock-tree floor was left), and turns a stopped router into a rejected patch,
so that the flow always reaches its final stage. A run of it on the same
routed block was started before the landing: it unrouted 95 nets for the
changed pins and 2,778 nets of neighbouring cells, and its route's first
iteration ended at 7,152 violations (489 with the changed nets alone). The
landing stopped it in the second iteration, so it gave no result; with that
many violations after the first iteration, a 1 um halo (156 nets in this
run's own ECO, which did route) is the likelier setting for the next run.

Open after this run
-------------------

- Clock slew at TT, 60.8 ps on 4 pins, and 5 pins over the slew limit at SS:
  both in ``signoff/pending``, for the ECO of commit ``7d954e8``.
- The block is not signed off, so release 1.0 has not been made.
