First synthesis and the entry count
===================================

The first synthesis of the whole block ran the flow's Yosys script (slang
front end, no stock adder map, LVT, RVT and SLVT cells, the SS corner) on the
RTL of commit ``e0685e8`` at 16 entries, and again with ``ACCUM_ENTRIES`` set
to 12. Cells are counted from the synthesised netlist, buffers and tie cells
included, macros excluded.

=========================  ==========  ==========
figure                     16 entries  12 entries
=========================  ==========  ==========
standard cells             67,146      65,208
buffers and ties           4,709       4,497
flip-flops                 10,082      9,802
area with macros (um2)     33,809.6    33,542.5
standard-cell area (um2)   8,721.6     8,454.5
=========================  ==========  ==========

The estimate was about 50,000 cells. Both counts lie above it, and 12
entries come nearest, so the block has 12 entries, the smallest count that
the requirements accept. The register file with its lanes is about 11,000
cells at 16 entries and 9,000 at 12 (unit synthesis of ``vse_accum_rf``). The
rest of the excess over the estimate is in the warp (about 15,900 cells
against 12,000, of which 2,900 are flip-flops carrying the pixel through the
18-stage divider) and the two filters (about 11,000 cells against 9,000,
mostly their tap histories and coefficient selects).

The 12-entry register file lands disparities from ``L + 1`` to ``L + 9``
with a steady lead. The workload was moved to the two ends of that band, so
its steps stay exactly 8 pixels.

What was not checked here: timing, which the placement records give.
