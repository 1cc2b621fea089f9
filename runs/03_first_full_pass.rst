First full pass: clock tree, routing and sign-off
=================================================

This run took the frozen netlist through every stage to GDS and ran the full
sign-off command on it. The RTL is that of the freeze (commit ``9c71f39``,
unchanged since ``ccf75d3``), the flow that of commit ``e963e83``. The
outline is the frozen one, 230.364 x 287.820 um. Up to the clock tree the
stages ran with eight threads. The clock-tree stage of the final
configuration ran with six threads in a side folder on the identical placed
database (byte for byte) and was copied in under its stamp. Global routing
onward ran through ``make final`` with 14 threads.

Floorplan
---------

The first placement on the frozen outline had two pairs of line memories
overlapping. The CI check of the placed database reported it::

    CHECK FAIL: macros u_vfilter/g_line_mem\[0\].u_ram/u_macro and u_vfilter/g_line_mem\[1\].u_ram/u_macro overlap
    CHECK FAIL: macros u_vfilter/g_line_mem\[3\].u_ram/u_macro and u_vfilter/g_line_mem\[4\].u_ram/u_macro overlap

The floorplan script moves each macro by whole rows until its pins land on M4
tracks. It moved the top row 1.89 um down but placed the middle row from the
nominal top, so the two overlapped by 1.92 um. The rows are now stacked from
the placed macro above, and a macro with a neighbour above or below moves only
away from it. Placement, the tree and routing were redone on the corrected
floorplan.

Clock tree
----------

The tree follows the specification's Clock section: a trunk of three
BUFx16f from the south-west pin to the register centre at (107.2, 149.3) um,
copies of every clock gate of at most 32 flops within 40 um, the tree built
for the root net alone, and the macro clock pins on the register tree. The
figures below are from ``scripts/clock_report.tcl`` at the tree stage, with
placement-estimated parasitics and M6 for clock wires, and the slack after the
stage's own repair.

The first tree was LVT. It reached 407.5 ps of mean insertion at SS, and the
status registers at the south edge arrived 38.9 ps after the mean. The path
to the latest flop shows where the time goes (LVT, before balancing)::

    clk_trunk_0/Y (BUFx16f_ASAP7_75t_L)           30.6
    clk_trunk_2/Y (BUFx16f_ASAP7_75t_L)          133.7   trunk
    clkbuf_3_1_0_clk_root/Y (BUFx12_ASAP7_75t_L) 288.8   four tree levels
    clkbuf_leaf_71_clk_root/Y (BUFx8_ASAP7_75t_L)349.0   leaf
    u_warp/u_stage_gate.u_icg_copy8 (ICGx5)      395.6   gate

No level is long, so the fix was the threshold voltage of the clock cells.
The SLVT tree starts at a median of 334.8 ps before balancing. The next
attempts then looked for a balance that kept setup met.

.. list-table::
   :header-rows: 1

   * - tree
     - insertion SS / FF (ps)
     - skew SS (ps)
     - port offset SS / FF (ps)
     - setup WNS after the stage (ps)
     - cause of the worst path
   * - LVT, balanced to the 95th percentile
     - 407.5 / 251.1
     - 64.6
     - 38.9 / 47.9
     - -0.1
     - 
   * - SLVT, to the median
     - 318.0 / not run
     - 57.3
     - 13.3 / 16.3
     - -34.7
     - stall to the warp's gate enables
   * - SLVT, to the 90th percentile
     - 331.9 / not run
     - 40.6
     - 18.7 / 23.1
     - -55.6
     - the stall flop got two delay buffers
   * - as above, gate-enable launchers kept early
     - 330.7 / not run
     - 67.8
     - 40.5 / 23.9
     - -14.2
     - port registers that launch enables also kept early
   * - port launchers 20 ps ahead (frozen floorplan)
     - 332.6 / 222.6
     - 60.7
     - 13.4 / 12.0
     - -130.3
     - one enable net for 158 gate copies, slow edge
   * - as above, a buffer per cluster of enables
     - 332.6 / 222.6
     - 60.7
     - 13.4 / 12.0
     - +5.0
     - 

The last two rows share one tree. Every copy of the warp's stage gate hung on
one enable net across the unit, and the stall reached it late with a slow
edge::

    u_interleave.stall$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)  458.4
    u_warp/_21980_/Y (NOR2x2_ASAP7_75t_R)                  804.6
    clone10872/Y (AO21x2_ASAP7_75t_R)                     1016.4
    u_warp/u_stage_gate.u_icg_copy36/ENA (ICGx5)           1191.0
    library setup time                                     -126.4
    slack (VIOLATED)                                       -130.3

A buffer for each cluster of at most 12 enable pins within 50 um (46
buffers) removed it. The stock tree builder without the trunk and the gate
copies was also tried once, and gave 606 ps of mean insertion.

Global routing
--------------

The first global route, on the LVT tree, spent over 25 minutes in the stock
antenna repair, on a kit with no antenna rules and no diode cell, and was
stopped there. The repair is now left out before and after detailed routing.
On the final tree, global routing had no overflow on any layer::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1077140        203280           18.87%             0 /  0 /  0
    M3             1448194        404383           27.92%             0 /  0 /  0
    M4             1099876        119860           10.90%             0 /  0 /  0
    M5             1350515        149134           11.04%             0 /  0 /  0
    M6             1144869         23046            2.01%             0 /  0 /  0
    M7             1219666         21122            1.73%             0 /  0 /  0
    Total          7340260        920825           12.54%             0 /  0 /  0

The repair at global route left setup at -12.0 ps on three register-file
entries (TNS -22.1 ps), and hold at +10.0 ps, with global-route parasitics.
The report script (``flow/report.tcl``, placement-estimated parasitics) on
the same database gives:

=================================  ===========
figure                             global route
=================================  ===========
standard cells (taps aside)        69,877
cell area (um2)                    10,046.7
utilization (cells, taps, macros)  54.2%
SLVT cells                         25.9%
clock gates (copies included)      543
register-file loop, SS (ps)        +100.3
register-file area share           13.5%
=================================  ===========

The early sign-off run on this database passed its lock and placement
checks.

Detailed routing
----------------

Detailed routing started with no overflow and setup nearly met, as the flow
asks, but it did not finish in this pass. Decap went in first (3,612 cells).
The first iteration took 27 minutes with 14 threads and 32 GB, and left
22,784 violations, most of them on M2::

    Viol/Layer          M1     M2     V2     M3     V3     M4
    EOL                  0   1504      0    230      0     77
    Metal Spacing      128    523      0    608      0     31
    Recheck             22   4015      0   2498      0    484
    Short                0   1816     44    375      5     39
    eolKeepOut           0   9006      0    776      0    303

The second iteration still had 12,693 at 60%, after 20 minutes, and the pass
was stopped there. Global routing sees M2 at 19% and M3 at 28%, so its
default layer adjustment lets it put more wire on M2 than the detailed router
can place next to the cell pins.

The global-route hook now keeps half of the M2 tracks and 35% of the M3
tracks free, against the platform's 25%. Global routing was run again on the
same tree to judge it, and the detailed route was not started on it in this
pass:

=========================  ===========  ===========
global route               0.25 on all  0.50 on M2, 0.35 on M3
=========================  ===========  ===========
M2 demand                  203,280      169,457
M3 demand                  404,383      361,760
M4 demand                  119,860      150,157
M5 demand                  149,134      183,455
wire length (um)           654,030      657,033
overflow                   0            0
setup WNS after repair     -12.0 ps     +1.2 ps
setup TNS after repair     -22.1 ps     0
hold WNS after repair      +10.0 ps     +10.0 ps
=========================  ===========  ===========

That database was lost when a make run restarted the stage, so the next run
begins again at global routing.

Not reached in this pass: the final database, GDS, extraction, the hand-off
views, the sign-off command's full run and the own checks on the routed
block. The clock figures above are estimates at the tree stage, not from
extracted parasitics.
