Release 1.3: three RTL faults mended, in a new layout with the border colour
=============================================================================

Release 1.3 has the border colour register of release 1.2 and the mends of
three faults of release 1.1's RTL, each found with a legal input that gave
wrong output. Release 1.2 was an ECO on release 1.1's final database, whose
incremental route never came clean (run records "ECO route, first attempt"
to "third attempt"). The horizontal filter's mend alone adds 30 flops and
widens a multiplexer in every channel, more than that route could carry, so
release 1.3 is a new layout of the whole block from the mended RTL, with the
flow, floorplan and frozen outline of release 1.1. The ECO's scripts and
patches stay in ``eco/`` and run at commit ``e495fc8``.

Release 1.1's RTL, testbench, model, cases and ``design.json`` are locked and
stay as they are. Release 1.3's are those files with the patches of
``patches/`` applied in ``build/src``, where the patched model writes every
case again; ``make src`` does it, and the flow, the sign-off configuration
and the four-state and workload checks read that copy.

The faults and their mends
--------------------------

1. Line 0 with ``PHASE0`` of 3 pixels or more. The horizontal filter was
   built for a site offset (rounded phase plus channel offset) of at most
   111 sixteenths: a site triggered when position ``3 j + 8`` arrived, the
   history held 11 positions, and the tap delay ``6 - floor(offset / 16)``
   wrapped to 15 for offsets of 112 to 127, which indexed past the history.
   With ``PHASE0`` up to ``2^18 - 1`` the rounded phase reaches 64, so the
   offset reaches 127 and the last tap lies at ``3 j + 9``. A site now
   triggers at ``3 j + 9``, the history holds 12 positions, and position
   ``W - 1`` is repeated seven times after the line. Only line 0 of a frame
   can reach it, since ``phi`` stays below 3 pixels on later lines.
2. The vertical history at the line index's wrap. The line-memory slot was
   the 11-bit line index modulo 3, and the lines held were read from the same
   index, so at the wrap from 2047 to 0 the slots jumped and lines 2048 to
   2050 took their taps as the first lines of a frame. The sequencer now
   keeps a slot that steps by one each line modulo 3 and a count of held
   lines that saturates at 3, both restarted only at a frame's first line.
   The reference model refused line indices past 2047; it now takes the
   frame's line count modulo 2048 for the warp and restarts the history only
   at a frame's first line.
3. ``STATUS_CLEAR`` against a one-beat bad line right behind it. The clear
   was registered twice after the write request, while the input raised
   ``ev_bad_line`` one register after the beat left its buffer, so the event
   of the beat right after the clear reached the status register one cycle
   before the clear, which wiped it. The clear is now taken at the write
   request, the stage of the input's line events, so clears and flag events
   act in stream order both ways round: a bad line before the clear is
   cleared, since its event comes at least one cycle ahead of the clear's,
   and one behind it keeps its flag.

Each fault has a case from the reference model, played by a bench run with
another case before it:

- ``phase0_wide`` (after ``edges`` and ``border``): the input of fault 1,
  view 1 with ``PHASE0`` 0x3F000 and ``HOFFSET`` 49 in every channel (site
  offset 112), other views at offsets 127, 120, 111 and below zero;
- ``line_wrap`` (after ``window``): one frame of 2,056 lines of 24 pixels
  with a vertical warp term, so the warp depends on the line index, and the
  phase wrapping at lines 2048 to 2050 in at least two views;
- ``clear_order`` (after ``bad_lines``, source always valid): a line that
  sets ``status_tap_dropped`` and ``status_off_line``, an idle point, then a
  one-beat ``STATUS_CLEAR`` packet and a one-beat line on consecutive edges;
  the final flags must be bad line alone.

On the RTL before the mends (release 1.1 with the border colour patch) the
bench failed exactly these three runs::

    clear_order:  final flags bad_line 0 off_line 0 tap_dropped 0, expected 1 0 0
    line_wrap:    first error at pass 12288 (line 2048, view 0), cycle 931,045
    phase0_wide:  view 1, beat 0: 430 where 246 is due, column 44 right

and on the mended RTL all 15 items of the bench passed. The other 14 cases
come out of the patched model byte for byte as the ECO's patched model wrote
them; release 1.1's cases are unchanged except ``random``, which writes junk
to 0x05 (``make src-cases-check``). ``line_wrap`` runs 946,980 cycles, about
19 s, the longest run of the bench. The ``clear_order`` case covers the
order one way round only: the bench judges the flags at the end of a case,
so a bad line right before a clear is not a case of its own.

The layout
----------

The flow ran from synthesis to the final database in the working checkout
with every stage at 12 threads, on RTL equal byte for byte to that of
``build/src`` at commit ``8a00771``; synthesis from ``build/src`` gave the
same ``1_synth.odb`` (sha1 ``57f16b5``), so the stages were keyed anew
without running again. Synthesis gave 65,719 cells (release 1.1: 64,875);
the added cells are the border register and its select, the horizontal
filter's twelfth history position and the slot counters.

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - peak memory
   * - synthesis
     - 137 s
     - 0.8 GB
   * - floorplan
     - 78 s
     - 1.0 GB
   * - global placement
     - 371 s
     - 1.8 GB
   * - placement (repair, detailed)
     - 210 s
     - 1.4 GB
   * - clock tree
     - 250 s
     - 1.9 GB
   * - global route
     - 715 s
     - 2.9 GB
   * - detailed route
     - 1,736 s
     - 32.6 GB
   * - ECO (first, then the second below)
     - about 25 and 27 minutes
     - not read
   * - final (fill, GDS, report)
     - about 10 minutes
     - 4.7 GB

Global route had no overflow (M3 at 31.7% of its resources, the most used).
The router went from 18,468 violations to 0 in six iterations.

The first ECO, on the extracted routed block::

    ECO: before: slow setup -0.6; slow hold 2.1; fast setup 312.5; fast hold -8.4
    ECO: before: 3 clock drivers with a clock pin over 70 ps at SS
    ECO: clock driver clkbuf_3_7_0_clk_root (BUFx16f_ASAP7_75t_SL) has no larger size in the list
    ECO: after: slow setup 2.2; slow hold 21.0; fast setup 312.2; fast hold 3.0
    ECO: patch taken

The sign-off run on that database failed only its record check (the
workload's power, 52.35 mW against release 1.1's recorded 53.64 mW, outside
the 2%), with setup +2.15 ps and hold +2.96 ps at FF. The own clock report
missed two limits on it:

- clock slew at TT: 66.2 ps at ``u_warp/u_stage_gate.u_icg_copy117/CLK``
  (72.7 ps at SS), and 92.8 ps at SS at the far macro clock buffer of the
  same net, ``clknet_3_7_0_clk_root``. Its BUFx16f, the largest clock
  buffer, drove 13 loads from x = 35 to 193 um (three macro clock buffers,
  eight leaf buffers, one gate copy). The sign-off command passed clock slew
  (58.9 ps at TT), because it judges the register clock pins only;
- the port registers at SS: the three status flags 25.8 ps before the mean
  flop arrival (limit 25 ps), on ``clknet_leaf_2_clk_root_regs`` with the
  splat's stall register. The sign-off command's port skew bar is 47 ps.

The ECO now shares a largest-size clock buffer's loads with a copy of
itself (two groups around the two loads farthest apart, the copy at the
centre of the far group, the buffer moved to the centre of the rest, no
load a level deeper), and puts the port registers of a leaf net that lie
more than 23 ps before the mean at SS behind one delay buffer. Rerun on the
same routed database::

    ECO: before: 3 clock drivers with a clock pin over 70 ps at SS
    ECO: before: 2 leaf nets with port registers over 23 ps before the mean at SS
    ECO: clock driver clkbuf_3_7_0_clk_root at its largest size shares its 13 loads: 5 to clkbuf_3_7_0_clk_root_share at (177.0, 264.9), 8 stay, moved to (100.7, 261.8)
    ECO: 3 port registers of clknet_leaf_2_clk_root_regs behind a delay buffer
    ECO: 2 port registers of clknet_leaf_8_clk_root_regs behind a delay buffer
    ECO: 26 new or resized instances
    ECO: after: 0 clock drivers with a clock pin over 70 ps at SS
    ECO: after: 0 leaf nets with port registers over 23 ps before the mean at SS
    ECO: after: slow setup 2.1; slow hold 20.2; fast setup 327.1; fast hold 1.0
    ECO: patch taken

The incremental route went 6,834, 414, 224, 6, 6 and 0.

Results
-------

``make signoff SIGNOFF_ARGS=--record`` in the working checkout at commit
``c65b543`` (sign-off command 1.6d, ``-j 8``), on the final database with
the second ECO; the check lines are in ``15_signoff_summary.txt``::

    figures: ... synth_cells=65719 ... cell_area_um2=10145 wire_length_um=5.4742e+05 power_mw=52.368
      setup_slack_ns=0.002016 hold_slack_ns=0.000976 timed_endpoints=43701 exceptions=6 ...
    SIGNOFF PASS vse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (release run)
     - release 1.3, first ECO
     - release 1.3
   * - setup WNS at SS
     - +5.32 ps
     - +2.15 ps
     - +2.02 ps
   * - hold WNS at FF / SS / TT
     - +4.59 / +21.1 / +12.6 ps
     - +2.96 / +21.0 / +12.4 ps
     - +0.98 / +20.2 / +10.3 ps
   * - register-file loop
     - +5.3 ps
     - +2.0 ps
     - +2.0 ps (1,486.3 um2, 14.7% of the cell area)
   * - insertion at SS (mean flop)
     - 304.6 ps
     - 293.5 ps
     - 294.3 ps
   * - skew at SS / TT / FF
     - 66.5 / 53.2 / 46.3 ps
     - 55.8 / 47.6 / 44.4 ps
     - 55.8 / 45.3 / 40.3 ps
   * - clock slew at TT, every clock pin (own report)
     - 49.6 ps
     - 66.2 ps (miss)
     - 55.3 ps
   * - port registers from the mean at SS (own report)
     - 15.5 ps
     - 25.8 ps (miss)
     - 8.8 ps
   * - IR drop VDD / VSS
     - 2.31 / 2.41%
     - 2.80 / 2.61%
     - 2.04 / 2.31%
   * - power in the workload
     - 53.6 mW
     - 52.3 mW
     - 52.4 mW
   * - synthesised cells / placed cells
     - 64,875 / 70,545
     - 65,719 / 70,106
     - 65,719 / 70,111
   * - cell area
     - 10,165.2 um2
     - 10,143.9 um2
     - 10,144.7 um2
   * - SLVT share
     - 27.11%
     - 25.33%
     - 25.33%
   * - scan chains
     - 1,208 and 1,209 flops
     - 1,216 and 1,217
     - 1,216 and 1,217
   * - line time in the bench
     - 12,089 cycles
     - 12,092
     - 12,092

The hold slack at FF is the thinnest figure: +0.98 ps, from
``u_warp/interpolation_sum[3][20]`` to the scan input of
``u_warp/matrix_hold[59]``; hold to a scan input is timed in both modes. The ECO's own extraction read +1.0 ps there, and it repairs hold only
up to its 5 ps margin where a path starts below it.

Own checks in the same ``make signoff``, each passed: four-state reset
(and its bad input fails), workload (967 per mille of active cycles with four
lane writes, 44,083 back-to-back entry updates, none unexplained), scan shift
(8 chains of 1,216 and 1,217 flops, 9,730 of 9,732 flops on chains), SLVT
share 25.33%, floorplan check on the final database (41 passed), the clock
report at SS, FF and TT with the SPEF (skew 55.8 ps at SS, clock slew 55.3
ps at TT, port registers within 8.8 ps of the mean), the register-file loop
(+2.0 ps from ``u_accum_rf/read_select[25]``, 1,486.3 um2 or 14.7% of the
cell area) and the feed points, equal to the committed ones.

``make views`` on this database passed at every corner (largest difference
0.73 ps, the late arrival of ``status_idle`` at TT; 0.74 ps in shift mode),
and ``make views-bad`` failed each bad view as it must. Manifest::

    compare_ff.txt               1162  c576c49179b2e8d1905d383369049ab7f75ed1c0ca3068da3b9f94ff8a3e4e45
    compare_ss.txt               1161  ff9c5daf5f12ca4eea8f3630d9c2c9a05e8468259d1b9e298d599263d4f983eb
    compare_tt.txt               1161  e85b2ef5a5957de09fce558a2725f41bce474353ac08c6796f95c3f04a6c82fb
    vse.gds                 134522806  8bd4005aa8b41df6af28f603c86a05a749a9df197b8a3d35d9be0ef4d65b520b
    vse.lef                     19365  0f7d57d56982b3559a0df471233000ad048669ececc1378bb54a6f2a6059eff9
    vse.spef                121826490  275edfe8d8ee9a6b1a068f24946c7170a6d8cc79896a983d47c401a121821bb9
    vse.v                    12658744  3697cabecbfb6805377ff6ec075627e03c770a9520c20562d7376d71fed64684
    vse_ff.lib                  84754  e7773232f7087cc44f08ee9d619bb1ce39e156f20201228f3c854b7068710935
    vse_func.sdc                 3068  c66912ae77fa4a7a367c06771e4fac3afc35222f1d4e4869b780b0063e1f0af1
    vse_shift.sdc                1343  caab0254f0aaf111331eab7b64bfab6cf19c4a1b0b4e38f44eb78dfcf49a4046
    vse_shift_ff.lib            77005  ab722c9aab70360d1bc4b37ff6234de99eafe1f95d25722577d46f4cee088546
    vse_shift_ss.lib            77167  1a8eaa517f72cc8647a36648e67870994ab8647bfaf8205c27067fdf5e3836af
    vse_shift_tt.lib            77095  3918c748a417e030c1af30c3621ef14705528af17cda4cf65091459f51a6aaa4
    vse_ss.lib                  84942  6dd8a57b0a919e93130390b10d0b09b174dbef3e247f527e0f323464939876c9
    vse_tt.lib                  84859  7c1efde638057bf528208f2b80bd2aa7a6a6aabb1affbf4e8f1d741df0baa622

``make final`` in a clean checkout of ``c65b543`` with an empty build
folder (95 min 56 s), followed there by ``make signoff`` at ``0d24a3e``,
whose commits change no input of the flow, gave the same netlist
(``6_final.v`` equal byte for byte), the same ECO lines and::

    SIGNOFF PASS vse: 30 passed; not applicable: frozen, antenna, rebuilt, levels

with the lock check (3 of 3) and the record check (17 of 17) passed and
every own check passed (``16_clean_signoff_summary.txt``). The release run, ``signoff run
signoff/vse.toml --release`` in that checkout on the same database, gave
``SIGNOFF PASS vse: 30 passed``.

Not run: further drc draws on this GDS (the drc check judged its own 140 of
696 windows, no marker).
