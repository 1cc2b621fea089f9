Placement at 941 ps
===================

Both runs took the block from synthesis through detailed placement on the
pre-freeze outline of 224.05 x 280.26 um, with scan flops swapped in after
the floorplan, eight chains stitched after global placement, 150 clock gates,
5% derate and 10% on the SRAM views, and the functional constraints. The
16-entry run used the RTL before the entry count was set; the 12-entry run
used the RTL of commit ``ccf75d3`` with the flow of commit ``eab4b67``.
Figures come from ``flow/report.tcl`` (``make flow-report``) on
``3_place.odb``.

=================================  ==========  ==========
figure                             16 entries  12 entries
=================================  ==========  ==========
standard cells (taps aside)        66,719      64,147
tap cells                          7,648       7,648
cell area (um2)                    9,763.5     9,385.2
utilization (cells, taps, macros)  55.9%       55.3%
scan flops / plain flops           9,899 / 2   9,619 / 2
SLVT cells                         26.7%       27.8%
setup WNS, SS (ps)                 +14.1       +16.2
setup TNS, SS (ps)                 0           0
hold WNS, SS (ps)                  +10.8       +10.4
hold WNS, FF (ps)                  -9.3        -8.9
hold TNS, FF (ps)                  -1,429.5    -1,265.1
register-file loop, SS (ps)        +77.1       +114.8
register-file flops                1,093       837
register-file area share           17.3%       14.0%
=================================  ==========  ==========

The worst register-file path at 16 entries, from the report::

    u_accum_rf/entries[121]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)    69.7
    ... read mux, depth compare (OR4, NOR2, XNOR2, OR5) ...    435.1
    u_accum_rf/place7609/Y (BUFx10_ASAP7_75t_L)                 472.6
    u_accum_rf/place7605/Y (BUFx5_ASAP7_75t_L)                  581.7
    ... select and write mux (AO221 x3) ...                     805.4
    u_accum_rf/entries[269]$_DFF_P_/D                           slack 77.1

The lane's replace-or-accumulate decision fans out to every bit of its
64-bit result and every result to all entries, so two buffers stand in the
middle of the loop. At 12 entries the fan-out is smaller and the loop gains
38 ps. The loop closes in one cycle with no timing exception in both runs.

Placed setup is met at SS, well inside the placement target of -47 ps (5% of
the period).
The fast-corner hold misses are on short paths that the clock-tree stage
repairs; they were not repaired at placement. The SLVT share of 27.8% is
close to its 28% limit, so later runs keep buffers and inverters out of
SLVT.

Not checked here: clock insertion and skew, routing, IR drop and every
sign-off check past the early run, since no run has reached the clock tree.
