--- a/model/vse_model.py
+++ b/model/vse_model.py
@@ -17,6 +17,7 @@
 MATRIX_ADDR = 0x02
 MATRIX_DATA = 0x03
 STATUS_CLEAR = 0x04
+BORDER = 0x05
 SPLAT_KERNEL = 0x10
 HCOEF = 0x20
 VCOEF = 0x30
@@ -76,6 +77,7 @@
     def __init__(self):
         self.width = WIDTH_AT_RESET
         self.tolerance = 0
+        self.border = (0, 0, 0)
         self.splat_kernel = [[0] * 4 for _ in range(PHASES)]
         self.hcoef = [[0] * 4 for _ in range(PHASES)]
         self.vcoef = [[0] * 4 for _ in range(PHASES)]
@@ -126,6 +128,8 @@
             settings.matrix_count = count + 1
     elif address == STATUS_CLEAR:
         return True
+    elif address == BORDER:
+        settings.border = tuple((data >> (10 * c)) & 0x3FF for c in range(3))
     elif SPLAT_KERNEL <= address < SPLAT_KERNEL + PHASES:
         settings.splat_kernel[address - SPLAT_KERNEL] = [(data >> (4 * t)) & 15 for t in range(4)]
     elif HCOEF <= address < HCOEF + PHASES:
@@ -323,16 +327,21 @@
     return tuple(min(1023, round_half_up(total * RECIPROCAL[entry.weight], 16)) for total in entry.sums)
 
 
-def normalize_line(entries, stats):
+def normalize_line(entries, stats, border=(0, 0, 0)):
     colors = []
-    previous = (0, 0, 0)
+    previous = border
+    leading = True
     for position, entry in enumerate(entries):
         color = normalize(entry)
         if color is None:
             stats["hole"] += 1
             if position == 0:
                 stats["hole_at_zero"] += 1
+            elif leading:
+                stats["hole_after_zero"] += 1
             color = previous
+        else:
+            leading = False
         colors.append(color)
         previous = color
     return colors
@@ -493,7 +502,7 @@
         accumulator.pixel(base, taps)
     accumulator.finish()
 
-    colors = normalize_line(accumulator.output, stats)
+    colors = normalize_line(accumulator.output, stats, settings.border)
     filtered = hfilter(colors, history.phase, view_settings.hoffset, settings.hcoef, stats)
     values = vfilter(history, filtered, settings.vcoef, view_settings.vphase, stats)
     history.store(filtered)
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -919,6 +919,8 @@
         return 0xFF
     if address == vse.MATRIX_ADDR:
         return 0x3F
+    if address == vse.BORDER:
+        return 0x3FFFFFFF
     if vse.SPLAT_KERNEL <= address < vse.SPLAT_KERNEL + 16:
         return 0xFFFF
     if vse.VIEW_BASE <= address < vse.VIEW_BASE + vse.VIEW_STRIDE * vse.VIEWS:
@@ -932,6 +934,8 @@
             for address, data in writes]
 
 
+# 0x05 was unlisted before BORDER took it. It stays in the draw, so the case also writes BORDER with bits
+# 31:30 set, and its expected output differs from release 1.1 wherever such a write meets a hole at position 0.
 def junk_writes(rng):
     unlisted = [0x05, 0x0F, 0x46, 0x47, 0x6E, 0x70, 0x7F, 0x80, 0xC3, 0xFF]
     return [(rng.choice(unlisted), rng.randrange(1 << 32)) for _ in range(3)]
@@ -966,6 +970,238 @@
     return stimulus, check
 
 
+# BORDER
+
+def border_data(color, spare=0):
+    red, green, blue = color
+    return red | (green << 10) | (blue << 20) | (spare << 30)
+
+
+def configuration_beats(records):
+    """Indices of the configuration beats, with packets found as the block finds them."""
+    indices = []
+    start = True
+    configuration = False
+    for index, record in enumerate(records):
+        if record[0] == RESET:
+            start = True
+        elif record[0] == SOURCE_BEAT:
+            data, user, last = record[1:]
+            if start:
+                configuration = bool(user & 1)
+            if configuration:
+                indices.append(index)
+            start = bool(last)
+    return indices
+
+
+def rewrite(stimulus, change):
+    """Stimulus with every configuration beat replaced by change(index, address, data), a list of writes."""
+    varied = Stimulus()
+    beats = set(configuration_beats(stimulus.records))
+    for index, record in enumerate(stimulus.records):
+        if index not in beats:
+            varied.records.append(record)
+            continue
+        data, user, last = record[1:]
+        writes = change(index, (data >> 32) & 0xFF, data & 0xFFFFFFFF)
+        for number, (address, value) in enumerate(writes):
+            varied.beat((address << 32) | (value & 0xFFFFFFFF), user, int(last and number == len(writes) - 1))
+    return varied
+
+
+def border_writes(stimulus):
+    records = stimulus.records
+    return [index for index in configuration_beats(records) if (records[index][1] >> 32) & 0xFF == vse.BORDER]
+
+
+def change_border(stimulus, value):
+    """Every BORDER write takes value(index, data) as its data."""
+    def change(index, address, data):
+        return [(address, value(index, data) if address == vse.BORDER else data)]
+    return rewrite(stimulus, change)
+
+
+def passes_of(stimulus):
+    """Output beats of every pass, and the model's (line, view, stats) of each."""
+    model, expected = simulate(stimulus)
+    beats = []
+    for record in output_beats(expected):
+        if record[2] & 2:
+            beats.append([])
+        beats[-1].append(record[1:])
+    if len(beats) != len(model.passes):
+        raise CaseError("output passes and model passes disagree")
+    return beats, model.passes
+
+
+def changed_passes(stimulus, variant):
+    """Indices of the passes whose output the variant changes."""
+    beats, _ = passes_of(stimulus)
+    varied, _ = passes_of(variant)
+    require(len(beats) == len(varied), "a BORDER variant renders another number of passes")
+    return {index for index, (one, other) in enumerate(zip(beats, varied)) if one != other}
+
+
+def require_border_bits(stimulus, name):
+    """Each BORDER bit, held at 0 and at 1 in every write, changes the output."""
+    for bit in range(30):
+        for level in (0, 1):
+            variant = change_border(stimulus, lambda index, data: data & ~(1 << bit) | (level << bit))
+            require(changed_passes(stimulus, variant), f"{name}: BORDER bit {bit} held at {level} is not seen")
+
+
+def border_setup(width, disparities, kernel=NARROW_KERNEL):
+    """Each view shifts the background by its disparity in 1/16 pixel, and depths of 128 or more 6 pixels further."""
+    setup = Setup(width)
+    setup.splat_kernel = kernel
+    setup.tolerance = 8
+    for view, disparity in enumerate(disparities):
+        words = [shift_word(disparity + (96 if interval >= 4 else 0)) for interval in range(vse.INTERVALS)]
+        setup.set_view_words(view, words)
+        settings = setup.views[view]
+        settings.lead = (disparity >> 4) - 2
+        settings.slant = pixels_per(Fraction(2 + view, 9))
+        settings.vphase = (view, 2 * view + 1, 15 - view)
+        settings.rowsel = ((view >> 1) & 1, view & 1, 1 - (view & 1))
+    return setup
+
+
+def border_line(width, line, objects=()):
+    pixels = []
+    for x in range(width):
+        depth = 60 + (x * 7 + line * 3) % 40
+        for start, end in objects:
+            if start <= x < end:
+                depth = 200
+        pixels.append(((x * 43 + line * 97 + 11) % 1024, (700 + x * 29 - line * 61) % 1024,
+                       (x * x * 5 + line * 13) % 1024, depth))
+    return pixels
+
+
+BORDER_COLORS = [(0x155, 0x2AA, 0x0F0), (0x2AA, 0x155, 0x30F), (0x3FF, 0x000, 0x1C7), (0x000, 0x3FF, 0x238),
+                 (0x0CC, 0x333, 0x3C3)]
+
+
+def border():
+    width = 24
+    stimulus = Stimulus()
+
+    # Holes at position 0 in every view, a run from position 0 in view 2, holes inside the line
+    setup = border_setup(width, [2 * 16, 3 * 16 + 5, 8 * 16 + 9, 2 * 16 + 12, 5 * 16, 4 * 16 + 3])
+    for view in range(vse.VIEWS):
+        setup.views[view].hoffset = (view - 3, 2 * view - 6, 4 - view)
+    stimulus.packet([(vse.BORDER, border_data(BORDER_COLORS[0], spare=2))] + setup.writes())
+    stimulus.line(border_line(width, 0, [(12, 16)]), frame_start=True)
+
+    # Rewritten between lines, then writes to the addresses next to 0x05
+    stimulus.packet([(vse.BORDER, border_data(BORDER_COLORS[1]))])
+    stimulus.line(border_line(width, 1, [(13, 17)]))
+    stimulus.packet([(vse.TOLERANCE, 8), (vse.STATUS_CLEAR, border_data(BORDER_COLORS[0])),
+                     (0x07, border_data(BORDER_COLORS[2])), (0x0D, border_data(BORDER_COLORS[3])),
+                     (0x85, border_data(BORDER_COLORS[4])), (0x06, border_data(BORDER_COLORS[2]))])
+    stimulus.line(border_line(width, 2, [(14, 18)]))
+
+    # Rewritten between frames, with longer runs and other phases
+    setup = border_setup(width, [6 * 16 + 3, 4 * 16, 2 * 16 + 8, 9 * 16 + 15, 3 * 16 + 10, 7 * 16])
+    for view in range(vse.VIEWS):
+        setup.views[view].phase0 = pixels_per(Fraction(view, 6))
+        setup.views[view].hoffset = (-2 * view, view, -8)
+    setup.hcoef = SHARP_TABLE
+    stimulus.packet(setup.writes() + [(vse.BORDER, border_data(BORDER_COLORS[2], spare=3))])
+    for line in range(2):
+        stimulus.line(border_line(width, 10 + line, [(5, 9)]), frame_start=line == 0)
+
+    # Position 0 filled in every view, holes inside the line only
+    setup = border_setup(width, [1 * 16, 1 * 16 + 4, 0, 1 * 16 + 2, 16 + 8, 0], kernel=FULL_KERNEL)
+    setup.splat_kernel = NARROW_KERNEL[:8] + FULL_KERNEL[8:]
+    stimulus.packet(setup.writes() + [(vse.BORDER, border_data(BORDER_COLORS[3]))])
+    for line in range(2):
+        stimulus.line(border_line(width, 20 + line, [(4, 8), (15, 18)]), frame_start=line == 0)
+
+    def check(model, expected):
+        _, passes = passes_of(stimulus)
+        inner = range(len(passes) - 2 * vse.VIEWS, len(passes))
+        black = change_border(stimulus, lambda index, data: 0)
+        changed = changed_passes(stimulus, black)
+        for view in range(vse.VIEWS):
+            require(any(index in changed for index, (line, pass_view, stats) in enumerate(passes)
+                        if pass_view == view and stats["hole_at_zero"]), f"border: view {view} does not show BORDER")
+        require(totals(model)["hole_after_zero"] > 0, "border misses a run of holes from position 0")
+        require(all(passes[index][2]["hole"] and not passes[index][2]["hole_at_zero"] for index in inner)
+                and not changed & set(inner), "border: holes inside the line depend on BORDER")
+
+        first = border_writes(stimulus)[0]
+        stale = change_border(stimulus, lambda index, data: stimulus.records[first][1] & 0xFFFFFFFF)
+        stale_changed = changed_passes(stimulus, stale)
+        require(set(range(vse.VIEWS, 3 * vse.VIEWS)) & stale_changed, "border: the rewrite between lines is not seen")
+        require(set(range(3 * vse.VIEWS, 5 * vse.VIEWS)) & stale_changed,
+                "border: the rewrite between frames is not seen")
+
+        # Decodes of a neighbouring address and a write enable stuck high
+        for address in (vse.TOLERANCE, vse.STATUS_CLEAR, 0x07, 0x0D, vse.SPLAT_KERNEL + 5, vse.HCOEF + 5,
+                        view_register(0, vse.ROWSEL), 0x85):
+            def also(index, written, data, address=address):
+                return [(written, data)] + ([(vse.BORDER, data)] if written == address else [])
+            require(changed_passes(stimulus, rewrite(stimulus, also)), f"border: a BORDER decode of {address:#04x}")
+        every = rewrite(stimulus, lambda index, written, data: [(written, data), (vse.BORDER, data)])
+        require(changed_passes(stimulus, every), "border: a BORDER write on every beat")
+        require_border_bits(stimulus, "border")
+        require(final_status(expected) == 0, "border sets a flag")
+
+    return stimulus, check
+
+
+def border_reset():
+    width = 24
+    stimulus = Stimulus()
+    disparities = [3 * 16, 2 * 16 + 7, 5 * 16 + 2, 2 * 16, 4 * 16 + 11, 6 * 16]
+
+    # Reset in mid traffic, with a line half received and the passes of the line before on the output
+    setup = border_setup(width, disparities)
+    stimulus.packet([(vse.BORDER, border_data(BORDER_COLORS[4]))] + setup.writes())
+    for line in range(2):
+        stimulus.line(border_line(width, line, [(10, 14)]), frame_start=line == 0)
+    stimulus.line(border_line(width, 2)[:12])
+    stimulus.reset(length=4)
+
+    # BORDER is black again after the reset, and a later reset stops a line on the output
+    kept = len(stimulus.records)
+    setup = border_setup(width, [disparity + 16 for disparity in disparities])
+    stimulus.packet(setup.writes())
+    for line in range(2):
+        stimulus.line(border_line(width, 4 + line, [(6, 12)]), frame_start=line == 0)
+    stimulus.quiet()
+    stimulus.line(border_line(width, 6, [(6, 12)]))
+    stimulus.reset(length=3, wait=60)
+
+    # BORDER in the first configuration beat after the reset
+    after = len(stimulus.records)
+    stimulus.packet([(vse.BORDER, border_data(BORDER_COLORS[0]))] + setup.writes())
+    for line in range(2):
+        stimulus.line(border_line(width, 8 + line, [(16, 20)]), frame_start=line == 0)
+
+    def check(model, expected):
+        require(sum(1 for record in expected if record[0] == BOUNDARY) == 2, "border_reset needs two boundaries")
+        _, passes = passes_of(stimulus)
+        require(all(stats["hole_at_zero"] for _, _, stats in passes), "border_reset needs holes at position 0")
+
+        # The same stimulus with BORDER written again at the start of the packet after the first reset
+        survived = Stimulus()
+        survived.records = stimulus.records[:kept]
+        survived.packet([(vse.BORDER, border_data(BORDER_COLORS[4]))], complete=False)
+        survived.records += stimulus.records[kept:]
+        changed = changed_passes(stimulus, survived)
+        require(set(range(2 * vse.VIEWS, 4 * vse.VIEWS)) <= changed, "border_reset: a BORDER kept over reset")
+
+        require(border_writes(stimulus)[-1] == after, "border_reset: BORDER is not the first beat after the reset")
+        lost = change_border(stimulus, lambda index, data: 0 if index == after else data)
+        require(set(range(5 * vse.VIEWS, 7 * vse.VIEWS)) <= changed_passes(stimulus, lost),
+                "border_reset: the BORDER write after the reset is not seen")
+
+    return stimulus, check
+
+
 CASES = {
     "workload": (workload, "four 1920-pixel lines, leads up to 127, steps of 8 pixels in the band, no step or drop"),
     "reset": (reset, "resets mid-line, with the output busy and at every cycle of a pass, then a clean frame"),
@@ -979,6 +1215,8 @@
     "splat_rules": (splat_rules, "replace, accumulate within the tolerance, hide, weight ceiling, zero weights, holes"),
     "off_line": (off_line, "w' at both bounds and negative, y half a line off and drifting off, a run before a step"),
     "random": (random_traffic, "random configuration, matrices and traffic with gaps over frames of 24 to 36 pixels"),
+    "border": (border, "BORDER at holes from position 0 in every view, rewritten between lines and frames, inner holes"),
+    "border_reset": (border_reset, "BORDER black after a reset in mid traffic, then written in the first beat after one"),
 }
 
 
--- a/tests/test_vse_model.py
+++ b/tests/test_vse_model.py
@@ -146,5 +146,54 @@
         self.assertFalse(result.off_line)
 
 
+class Border(unittest.TestCase):
+
+    def shifted_pass(self, border_data):
+        settings = vse.Settings()
+        settings.width = 24
+        settings.splat_kernel = [[0, 15, 0, 0]] * 16
+        settings.hcoef = [[0, 64, 0, 0]] * 16
+        settings.vcoef = [[0, 0, 0, 64]] * 16
+        settings.views[0].lead = 1
+        matrix = vse.MatrixMemory()
+        matrix.write(0, identity_word(h2=16 * 3))
+        vse.write_register(settings, matrix, vse.BORDER, border_data)
+        pixels = [(100, 200, 300, 0)] * 24
+        return vse.render_pass(settings, matrix, 0, 0, pixels, vse.ViewHistory())
+
+    def test_register_fields(self):
+        settings = vse.Settings()
+        self.assertEqual(settings.border, (0, 0, 0))
+        vse.write_register(settings, vse.MatrixMemory(), vse.BORDER, 0xC000_0000 | 3 << 20 | 2 << 10 | 1)
+        self.assertEqual(settings.border, (1, 2, 3))
+
+    def test_hole_rule(self):
+        filled = Entry((700, 1400, 2100), 7, 50)
+        entries = [vse.EMPTY, vse.EMPTY, filled, vse.EMPTY, vse.EMPTY]
+        stats = Counter()
+        colors = vse.normalize_line(entries, stats, (5, 6, 7))
+        self.assertEqual(colors, [(5, 6, 7), (5, 6, 7), (100, 200, 300), (100, 200, 300), (100, 200, 300)])
+        self.assertEqual(stats["hole_at_zero"], 1)
+        self.assertEqual(stats["hole_after_zero"], 1)
+        self.assertEqual(vse.normalize_line(entries, Counter())[0], (0, 0, 0))
+
+    def test_pass_with_holes_at_zero(self):
+        result = self.shifted_pass(0x3FF | 0x155 << 10 | 0x2AA << 20)
+        self.assertEqual(result.stats["hole_at_zero"], 1)
+        self.assertEqual(result.stats["hole_after_zero"], 2)
+        self.assertEqual([beat.data & 0x3FF for beat in result.beats[:6]], [0x3FF, 0x155, 0x2AA, 100, 200, 300])
+        black = self.shifted_pass(0)
+        self.assertEqual([beat.data & 0x3FF for beat in black.beats[:6]], [0, 0, 0, 100, 200, 300])
+        self.assertEqual(result.beats[6:], black.beats[6:])
+
+    def test_last_write_and_reset(self):
+        model = vse.VseModel()
+        model.beat(vse.BORDER << 32 | 0x2AA, 1, 0)
+        model.beat(vse.BORDER << 32 | 0x155, 1, 1)
+        self.assertEqual(model.settings.border, (0x155, 0, 0))
+        model.reset()
+        self.assertEqual(model.settings.border, (0, 0, 0))
+
+
 if __name__ == "__main__":
     unittest.main()
