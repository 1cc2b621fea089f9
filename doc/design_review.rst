Design review
=============

The plan was reviewed before design work by reading the requirements and the
plan only, working concrete cases through it by hand. A second reading of the
plan added the cases marked R2. The specification that followed changed the
architecture (lead steps, per-channel sampling, causal vertical filter), and
was reviewed the same way from the requirements and the specification alone;
those cases are marked S. A reading of the routed block and its first whole
sign-off run added the cases marked R3. The plan's border colour ECO was
read against the requirements and release 1.1's RTL and flow (cases marked
ECO), and a reading of release 1.1 added the cases marked R5. Each row gives the failing case, its
severity, what was changed (or why nothing was), and the bench run or flow run
that covers it. Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - With the drain tied to the newest tap, a background at x2 = x + 0.5
       followed by an object at x2 = x + 8.5 put every object tap past the
       window's end, and the object was lost.
     - high
     - The window moves with the source pixel at a signed lead, so any
       disparity from L + 1 to L + N - 3 lands whole.
     - ``workload`` (steps of +8 and -8 inside the band), ``window`` (ramp
       across the band, overrun just outside it)
   * - DR-2
     - One channel was stored per site and the channel order stepped per line,
       so a pure red field came out black on red subpixels.
     - high
     - A view is 640 x 1080 view pixels of three channels; a line-memory word
       holds eight 30-bit view pixels, and vertical taps take the same
       channel.
     - ``edges`` (flat red, green, blue and white frames in all six views)
   * - DR-3
     - One vertical phase served two panel rows, and after a wrap of phi the
       previous lines' site was one pixel off the slant.
     - medium
     - One view row per source line; the site offset of each stored line
       follows from the wraps of phi.
     - ``edges`` (horizontal edge, slant that wraps phi within three lines)
   * - DR-4
     - A sharpening phase on 0, 1023, 1023, 0 gives 1151, which a 10-bit
       line-memory sample cannot hold.
     - medium
     - The horizontal output is rounded and clamped to 10 bits before it is
       stored.
     - ``edges`` (sharpening table on a step edge)
   * - DR-5
     - Taps before position 0 set the drop flag in every pass, and taps past
       W - 1 left stale entries for the next view.
     - high
     - Taps outside 0 to W - 1 are never written and never counted, and every
       pass drains to W - 1.
     - ``edges`` (right edge shifted out of the line in two successive passes,
       flags checked)
   * - DR-6
     - A 32-bit beat cannot carry a value, a 12-bit row and a 14-bit column.
     - medium
     - The beat carries the value, the panel column and the row offset; line
       and view follow from the framing.
     - every run checks every beat's column and row against the model
   * - DR-7
     - A reset during a long output stall never reached registers behind a
       closed clock gate, and a reset in mid configuration word left the word
       count at 3.
     - high
     - The synchronised reset is ORed into every gate enable and register-file
       write enable; ``rst_core_n`` stays low for three cycles.
     - ``reset_stall`` (reset during a 200-cycle stall, reset in mid packet
       with no ``MATRIX_ADDR`` afterwards); gate-level runs from random and
       all-ones starts
   * - DR-8
     - A tap and the drain on one entry in one cycle left a ghost or lost a
       nearer tap silently.
     - medium
     - A tap on the drained position is late: the clear wins and the tap is
       counted. With the lead steps of R2-1 such a tap becomes a down-step,
       and only taps behind the drained position stay late.
     - ``window`` (backward step onto the drain position, then onto the last
       drained position)
   * - DR-9
     - ``s_axis_tready`` stayed high in the cycle in which the skid buffer
       cleared, so a beat was taken and lost.
     - medium
     - ``s_axis_tready`` and ``m_axis_tvalid`` are gated by the synchronised
       reset after their port registers; the beats around a reset are stated.
     - ``reset`` (a handshake offered in every cycle around assertion and in
       the first cycle after release, both streams)
   * - DR-10
     - A cell ceiling of 100,000 lets a netlist of 150,000 cells pass.
     - medium
     - None: the ceiling is twice the estimate on purpose. The first
       synthesis gave 67,146 cells at 16 entries and 65,208 at 12, so
       ``ACCUM_ENTRIES`` is 12.
     - first synthesis record in ``runs/``
   * - DR-11
     - A sequencer idling 900 cycles between passes needs 16,920 cycles a
       line, yet printed 1000 pixels per kcycle.
     - medium
     - The bench also reports the most cycles per line, at most 16,397.
     - ``workload`` (``FIGURE line_cycles``)
   * - DR-12
     - The fakeram Liberty already carries about 2.9 mW of clock power, so
       IR would be judged at 4.5 to 6.5 mW a macro.
     - medium
     - The flow writes run-time Liberty copies without power tables for
       sign-off.
     - sign-off power report, ``power/instances.tsv``: on the final
       database with unique net names the macros add 27.5 mW, their given
       powers, and each macro's own Liberty power reads a few uW at most (run record
       "Routed block and the first whole sign-off run")
   * - DR-13
     - At the 52% outline the east band from x = 125 is 2.8 um short.
     - medium
     - Bands are derived from the outline, the east one from the east edge,
       and the floorplan check holds the channel widths.
     - floorplan check in CI
   * - DR-14
     - Registers at 300 +/- 10 ps with port registers at 360 ps meet the
       skew limit but sit 60 ps off the mean.
     - medium
     - Port registers within 25 ps of the mean arrival.
     - clock tree record, own latency report; on the final database with
       extracted parasitics 10.6 ps at SS and 8.3 ps at FF (run record
       "Routed block and the first whole sign-off run"); 15.5 ps at SS and
       11.9 ps at FF in the release run of 1.1 (run record "Launcher floor
       in the clock tree, and the release run of 1.1")
   * - R2-1
     - A fixed lead bounds the disparity range of a pass to about 13 pixels at
       16 entries, so a smooth slope from 0 to 40 pixels lost 60% of the line.
     - high
     - The lead follows the disparity: an up-step drains as many positions
       as the far tap needs, one cycle each, and a down-step skips a drain.
       A steady lead keeps one pixel a cycle.
     - ``window`` (slope of 0 to 40 pixels, down-step)
   * - R2-2
     - Position ``D + N`` shares its entry with the position drained in the
       same slot, so a tap there read the old sums or was cleared.
     - medium
     - A tap on that entry sees it empty and its write wins over the clear.
     - ``window`` (tap on the far end of the window)
   * - R2-3
     - A phase step in 1/16 pixel drifts off the panel lattice: after 72 lines
       of a 1/3-pixel slant it was 1.5 pixels off.
     - medium
     - Phase and slant are held with 16 fraction bits and rounded to 1/16 only
       for the coefficient phase.
     - ``edges`` (slant of 1/3 pixel over the frame)
   * - R2-4
     - Red, green and blue were sampled at one site although their subpixels
       lie up to two source pixels apart, leaving colored fringes.
     - medium
     - Each view has a horizontal offset and a vertical phase for each
       channel.
     - ``edges`` (per-channel offsets), ``random``
   * - R2-5
     - A zero-weight tap of a nearer pixel replaced visible background with
       an empty entry.
     - medium
     - A tap of zero weight is never written.
     - ``splat_rules`` (zero-weight tap beside background)
   * - S-1
     - A single start lead cannot serve lines whose left edge disparity
       differs by more than the window: a foreground of disparity 40 at the
       line start lost 28 pixels to one-position up-steps.
     - high
     - An up-step drains as many positions as the far tap needs, at one
       cycle each.
     - ``window`` (foreground at the line start with a low lead)
   * - S-2
     - On a panel whose subpixel color follows the column, a slant that is not
       a multiple of half a pixel sends a channel to columns of another color.
     - high for a stripe panel
     - None yet: taking the channel from the column needs three channels at
       every stored site, three times the line memory. The limit is stated in
       the specification and stays open.
     - none (listed as open)
   * - S-3
     - The throughput section left out the pre-drain, the tail drain and the
       pipeline latency, and measured one lead only.
     - medium
     - The pass cycle count is stated by its parts, and the workload uses
       leads of 127 and -128.
     - ``workload`` (``FIGURE line_cycles``)
   * - S-4
     - The specification had no floorplan, clock or power section.
     - medium
     - Added, with the outline derivation.
     - floorplan check in CI
   * - S-5
     - The column clamp folded several beats onto the edge column.
     - low
     - A clamped beat is flagged off-panel.
     - ``edges``, ``random``
   * - S-6
     - The line budget of 16,397 cycles is rounded up from 16,396.6.
     - low
     - The limit is now the whole cycles in one source line time, 16,396.
     - ``workload`` (``FIGURE line_cycles``)
   * - S-7
     - A matrix beat taken at the second edge after the reset pin falls could
       still write memory after the reset acts.
     - low
     - No memory is written while the synchronised reset is high.
     - ``reset_stall``
   * - S-8
     - Four taps written every cycle needs a splat kernel with no zero weight.
     - low
     - The workload's kernel has none. Pixels that the largest leads push past
       a line end still write fewer than four taps, which the throughput
       section now states.
     - ``workload``, own workload check (short cycles counted by cause)
   * - R3-1
     - The register-file loop was reported entry to entry (+93.8 ps), but the
       single-cycle update starts at the splat's tap select and tap data
       registers, and that path missed by 5.3 ps.
     - high
     - The loop is every path that ends in the register file, reported with
       its worst start point and the register file's share of the cell area.
       The tap-entry select is registered inside the register file, in two
       copies.
     - own register-file check on the final database: +5.3 ps from
       ``u_accum_rf/read_select[0]``, 14.1% of the cell area, in the release
       run of 1.1
   * - R3-2
     - The outline was recomputed from the netlist at every floorplan, so a
       netlist change after freeze would move the die.
     - medium
     - The frozen 230.364 x 287.820 um die is written into the settings, and
       the floorplan check holds the die and its area to it.
     - floorplan check (CI and final database), sign-off goal ``die_area_um2``
   * - R3-3
     - The picture of the routed block was hard to read.
     - low
     - One small picture of the final database with the units coloured, the
       macros outlined and named, and the pins visible.
     - README picture, from the final database of the sign-off run
   * - R3-4
     - Detailed routing ran with 14 threads while the Makefile pinned 8.
     - low
     - One pinned count for every flow stage, 12 threads
       (``FLOW_THREADS``), and one for the sign-off command in the sign-off
       and release runs, 8 jobs (``SIGNOFF_CORES``); wall time and peak
       memory of each stage are in the run table.
     - run table
   * - ECO-1
     - A flow gate cell on the nearest flop leaf net adds 33 to 47 ps before
       the 30 new flops, 82 to 92 ps of skew at SS against 13.5 ps of room in
       release 1.1; the synthesised ICGx1 would give about 134 ps of skew and
       173 ps of slew at TT.
     - high
     - The new gate is the flow's ICGx5 (SLVT) at the centre of its 30 flops,
       clocked from the leaf net of ``u_tolerance_gate``, which the tree
       balances for a gate. The clock report runs, strict, on the placed ECO
       before routing and on the final one.
     - own clock check on the placed ECO: met, 71.0 ps of skew at SS and
       47.0 ps of clock slew at TT with placement parasitics; never on a
       final ECO database, since the ECO route did not come clean and
       release 1.3 replaced the ECO by a new layout (run records "Release
       1.2" and "Release 1.3")
   * - ECO-2
     - Copying the changed registers' cones removes start cells: the cone of
       ``norm_color`` is the whole rounding stage, several hundred cells, over
       the 400-cell target, and frozen placement fails.
     - medium
     - One AO21 in front of each ``norm_color`` D pin (the start logic already
       gives zero where the select is high, so the multiplexer reduces to
       D = start | select & BORDER), the old logic kept, plus the 30 flops,
       their gate, the 0x05 decode and the position-0 select; no start cell is
       moved or removed.
     - on the placed ECO: sign-off ``equiv`` passed (6 of 6) and ``frozen``
       passed placement (no start cell moved or removed), 178 cells added;
       no final ECO database (release 1.3 is a new layout)
   * - ECO-3
     - Fill and decap names under ``except`` would fail the frozen check,
       since the placement item compares only cells with signal pins and an
       ``except`` name that matches no change fails.
     - medium
     - ``except`` lists only the 30 new flops and the new gate, which the
       clock-tree item reports as added; decap stays in place and fill is
       placed again.
     - sign-off ``frozen`` of the ECO configuration on the placed ECO:
       7 of 7 passed, the clock tree's 31 changes allowed by ``except``
   * - R5-1
     - The FF timing view carries the late clock-to-output arc:
       ``m_axis_tvalid`` arrives 84.6 ps earlier at FF than the view says, so
       a top-level hold check through the view is optimistic, and no view
       carries the 5% OCV.
     - high
     - Each model is written nominal and its arcs are moved by the
       differences timed at the pins with the mode's derates; the FF view
       carries the early arc (hold), SS and TT the late arc (setup). The views
       check compares the early arrival too.
     - ``make views`` and ``views-bad`` (an FF view with the late arc fails
       only the early-arrival comparison)
   * - R5-2
     - The drc check judged 140 of the die's 696 windows of release 1.1's
       GDS.
     - medium
     - Further ``--seed`` draws on the released GDS, each with its own
       output folder, until the windows judged together cover 90% of the die.
     - ``make drc-cover``: not met. On release 1.3's GDS the sign-off draw
       and seeds 1 to 17 judged 400 of 696 windows (57.5%), no marker; the
       draw favours windows with cells, the last six draws added 5 to 8
       windows each, and 90% needs about 91 draws by an estimate (run record
       "Release 1.3's sources in their own files").
