from collections import Counter, deque
from typing import NamedTuple

ACCUM_ENTRIES = 12
VIEWS = 6
INTERVALS = 8
PHASES = 16
MATRIX_WORDS = 64
WIDTH_AT_RESET = 1920
WEIGHT_CEILING = 64
PHASE_WRAP = 3 << 16
LINE_INDICES = 2048

# REGISTER MAP

WIDTH = 0x00
TOLERANCE = 0x01
MATRIX_ADDR = 0x02
MATRIX_DATA = 0x03
STATUS_CLEAR = 0x04
BORDER = 0x05
SPLAT_KERNEL = 0x10
HCOEF = 0x20
VCOEF = 0x30
VIEW_BASE = 0x40
VIEW_STRIDE = 8
LEAD, PHASE0, SLANT, HOFFSET, VPHASE, ROWSEL = range(6)

# STATUS BITS

TAP_DROPPED = 1
OFF_LINE = 2
BAD_LINE = 4


class ModelError(Exception):
    pass


def view_register(view, offset):
    return VIEW_BASE + VIEW_STRIDE * view + offset


# ARITHMETIC

def round_half_up(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def clamp(value, low, high):
    return max(low, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def check_signed(value, bits, name):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise ModelError(f"{name} = {value} does not fit {bits} signed bits")
    return value


# CONFIGURATION

class ViewSettings:
    def __init__(self):
        self.lead = 0
        self.phase0 = 0
        self.slant = 0
        self.hoffset = [0, 0, 0]
        self.vphase = [0, 0, 0]
        self.rowsel = [0, 0, 0]


class Settings:
    def __init__(self):
        self.width = WIDTH_AT_RESET
        self.tolerance = 0
        self.border = (0, 0, 0)
        self.splat_kernel = [[0] * 4 for _ in range(PHASES)]
        self.hcoef = [[0] * 4 for _ in range(PHASES)]
        self.vcoef = [[0] * 4 for _ in range(PHASES)]
        self.views = [ViewSettings() for _ in range(VIEWS)]
        self.matrix_address = 0
        self.matrix_count = 0
        self.matrix_pending = [0] * 16


class MatrixMemory:
    def __init__(self):
        self.words = [None] * MATRIX_WORDS

    def write(self, address, coefficients):
        self.words[address] = tuple(coefficients)

    # The memory keeps its words over a reset, but a configuration packet
    # ahead of a reset may or may not have reached it, so the model forgets
    # every word and insists that each one is written again before use.
    def forget(self):
        self.words = [None] * MATRIX_WORDS

    def read(self, address):
        word = self.words[address]
        if word is None:
            raise ModelError(f"matrix word {address} read before it was written")
        return word


def write_register(settings, matrix, address, data):
    """Apply one configuration beat. Returns True for a STATUS_CLEAR write."""
    if address == WIDTH:
        settings.width = data & 0x7FF
    elif address == TOLERANCE:
        settings.tolerance = data & 0xFF
    elif address == MATRIX_ADDR:
        settings.matrix_address = data & 0x3F
        settings.matrix_count = 0
    elif address == MATRIX_DATA:
        count = settings.matrix_count
        settings.matrix_pending[2 * count] = signed(data, 16)
        settings.matrix_pending[2 * count + 1] = signed(data >> 16, 16)
        if count == 7:
            matrix.write(settings.matrix_address, settings.matrix_pending)
            settings.matrix_address = (settings.matrix_address + 1) & 0x3F
            settings.matrix_count = 0
        else:
            settings.matrix_count = count + 1
    elif address == STATUS_CLEAR:
        return True
    elif address == BORDER:
        settings.border = tuple((data >> (10 * c)) & 0x3FF for c in range(3))
    elif SPLAT_KERNEL <= address < SPLAT_KERNEL + PHASES:
        settings.splat_kernel[address - SPLAT_KERNEL] = [(data >> (4 * t)) & 15 for t in range(4)]
    elif HCOEF <= address < HCOEF + PHASES:
        settings.hcoef[address - HCOEF] = [signed(data >> (8 * t), 8) for t in range(4)]
    elif VCOEF <= address < VCOEF + PHASES:
        settings.vcoef[address - VCOEF] = [signed(data >> (8 * t), 8) for t in range(4)]
    elif VIEW_BASE <= address < VIEW_BASE + VIEW_STRIDE * VIEWS:
        view = settings.views[(address - VIEW_BASE) // VIEW_STRIDE]
        offset = (address - VIEW_BASE) % VIEW_STRIDE
        if offset == LEAD:
            view.lead = signed(data, 8)
        elif offset == PHASE0:
            view.phase0 = data & 0x3FFFF
        elif offset == SLANT:
            view.slant = data & 0xFFFF
        elif offset == HOFFSET:
            view.hoffset = [signed(data >> (8 * c), 7) for c in range(3)]
        elif offset == VPHASE:
            view.vphase = [(data >> (4 * c)) & 15 for c in range(3)]
        elif offset == ROWSEL:
            view.rowsel = [(data >> c) & 1 for c in range(3)]
    return False


# WARP

class Warp(NamedTuple):
    x2q: int            # None when off-line
    reason: str         # None, "w" or "y"


def interpolate(word, fraction):
    return [check_signed(word[i] + round_half_up(word[8 + i] * fraction, 5), 17, f"h{i}")
            for i in range(8)]


def warp(word, x, y, depth):
    h = interpolate(word, depth & 31)
    xp = check_signed(round_half_up(h[0] * x + h[1] * y + (h[2] << 10), 6), 24, "xp")
    yp = check_signed(round_half_up(h[3] * x + h[4] * y + (h[5] << 10), 6), 24, "yp")
    wp = check_signed(round_half_up(h[6] * x + h[7] * y + (1 << 24), 8), 22, "wp")
    if wp < (1 << 14) or wp >= (1 << 18):
        return Warp(None, "w")

    distance = (yp << 8) - y * wp
    if 2 * abs(distance) >= wp:
        return Warp(None, "y")

    reciprocal = (1 << 34) // wp
    x2q = clamp(round_half_up(xp * reciprocal, 22), -(1 << 15), (1 << 15) - 1)
    return Warp(x2q, None)


# SPLAT

class Tap(NamedTuple):
    position: int
    weight: int
    depth: int
    products: tuple


def splat(x2q, color, depth, kernel):
    base = x2q >> 4
    weights = kernel[x2q & 15]
    taps = [Tap(base - 1 + t, weights[t], depth, tuple(channel * weights[t] for channel in color))
            for t in range(4)]
    return base, taps


# ACCUMULATOR REGISTER FILE

class Entry(NamedTuple):
    sums: tuple = (0, 0, 0)
    weight: int = 0
    depth: int = 0


EMPTY = Entry()


class RegisterFile:
    """Register file and its window, one slot at a time."""

    def __init__(self, entries, width, tolerance, stats=None):
        self.size = entries
        self.width = width
        self.tolerance = tolerance
        self.stats = Counter() if stats is None else stats
        self.slots = [EMPTY] * entries
        self.drained = -1
        self.dropped = False
        self.output = []

    # PASS START AND END

    def start(self, lead):
        self.drained = min(lead - 2, -1)
        while self.drained < lead - 2:
            self.slot(True, ())

    def finish(self):
        while self.drained < self.width - 1:
            self.slot(True, ())
        if len(self.output) != self.width:
            raise ModelError("pass did not drain every position once")

    # LEAD STEPS

    def pixel(self, base, taps):
        if base is None:
            self.slot(True, ())
            return

        near = base - 1
        far = base + 2
        extra = min(far, self.width - 1) - (self.drained + 1 + self.size)
        if extra > 0:
            self.stats["up_step"] += 1
            self.stats["up_slots"] += extra
            for _ in range(extra):
                self.slot(True, ())
            self.slot(True, taps)
        elif near <= self.drained + 1:
            self.stats["down_step"] += 1
            self.slot(False, taps)
        else:
            self.slot(True, taps)

    # SLOT

    def slot(self, drain, taps):
        if drain:
            position = self.drained + 1
            index = position % self.size
            if 0 <= position < self.width:
                self.output.append(self.slots[index])
            self.slots[index] = EMPTY
            self.drained = position
        for tap in taps:
            self.update(tap, drain)

    def update(self, tap, drained_now):
        stats = self.stats
        if not 0 <= tap.position < self.width:
            stats["outside_line"] += 1
            return

        late = tap.position <= self.drained
        beyond = tap.position > self.drained + self.size
        index = tap.position % self.size
        entry = self.slots[index]
        if tap.weight == 0:
            stats["zero_weight"] += 1
            if not late and not beyond and entry.weight and tap.depth > entry.depth + self.tolerance:
                stats["zero_weight_on_farther"] += 1
            return

        if late or beyond:
            stats["late" if late else "beyond"] += 1
            self.dropped = True
            return

        # The far-end entry was cleared by this slot's drain a moment ago
        if drained_now and tap.position == self.drained + self.size:
            stats["far_end"] += 1

        tolerance = self.tolerance
        if entry.weight == 0:
            stats["replace_empty"] += 1
            self.slots[index] = Entry(tap.products, tap.weight, tap.depth)
        elif tap.depth > entry.depth + tolerance:
            stats["replace_nearer"] += 1
            self.slots[index] = Entry(tap.products, tap.weight, tap.depth)
        elif tap.depth + tolerance < entry.depth:
            stats["hidden"] += 1
        elif entry.weight + tap.weight <= WEIGHT_CEILING:
            stats["accumulate"] += 1
            if tap.depth != entry.depth:
                stats["accumulate_other_depth"] += 1
            sums = tuple(a + b for a, b in zip(entry.sums, tap.products))
            self.slots[index] = Entry(sums, entry.weight + tap.weight, entry.depth)
        else:
            stats["ceiling"] += 1


# NORMALIZER

RECIPROCAL = [0] + [((1 << 16) + weight // 2) // weight for weight in range(1, WEIGHT_CEILING + 1)]


def normalize(entry):
    if entry.weight == 0:
        return None
    return tuple(min(1023, round_half_up(total * RECIPROCAL[entry.weight], 16)) for total in entry.sums)


def normalize_line(entries, stats, border=(0, 0, 0)):
    colors = []
    previous = border
    leading = True
    for position, entry in enumerate(entries):
        color = normalize(entry)
        if color is None:
            stats["hole"] += 1
            if position == 0:
                stats["hole_at_zero"] += 1
            elif leading:
                stats["hole_after_zero"] += 1
            color = previous
        else:
            leading = False
        colors.append(color)
        previous = color
    return colors


# HORIZONTAL FILTER

def sample_position(site, phase, offset):
    return 48 * site + ((phase + (1 << 11)) >> 12) + offset


def filter_taps(coefficients, samples, stats):
    total = sum(coefficient * sample for coefficient, sample in zip(coefficients, samples))
    value = round_half_up(total, 6)
    if value > 1023:
        stats["clamp_high"] += 1
    elif value < 0:
        stats["clamp_low"] += 1
    return clamp(value, 0, 1023)


def hfilter(colors, phase, hoffset, hcoef, stats):
    width = len(colors)
    filtered = []
    for site in range(width // 3):
        pixel = []
        for channel in range(3):
            position = sample_position(site, phase, hoffset[channel])
            index = position >> 4
            samples = [colors[clamp(index - 1 + t, 0, width - 1)][channel] for t in range(4)]
            pixel.append(filter_taps(hcoef[position & 15], samples, stats))
        filtered.append(tuple(pixel))
    return filtered


# VERTICAL FILTER

class ViewHistory:
    """Phase, wraps and stored lines of one view within a frame, by the frame's line count."""

    def __init__(self):
        self.line = -1
        self.phase = 0
        self.wraps = deque(maxlen=3)     # (line, wrap) for lines n - 2 to n
        self.rows = deque(maxlen=3)      # (line, filtered sites) for lines n - 3 to n - 1

    def advance(self, line, view):
        if line == 0:
            self.phase = view.phase0
            wrap = 0
            self.wraps.clear()
            self.rows.clear()
        else:
            if line != self.line + 1:
                raise ModelError(f"line {line} follows line {self.line}")
            step = self.phase + view.slant
            wrap = int(step >= PHASE_WRAP)
            self.phase = step - PHASE_WRAP if wrap else step
        self.line = line
        self.wraps.append((line, wrap))

    def offset(self, source_line):
        return int(any(wrap for line, wrap in self.wraps if line > source_line))

    def source(self, back):
        source_line = max(self.line - back, 0)
        for line, sites in self.rows:
            if line == source_line:
                return sites, self.offset(source_line)
        raise ModelError(f"line {source_line} is not held for line {self.line}")

    def store(self, sites):
        if self.rows and len(self.rows[-1][1]) != len(sites):
            raise ModelError("line width changed within a frame")
        self.rows.append((self.line, sites))


def vfilter(history, current, vcoef, vphase, stats):
    sources = [history.source(back) if history.line > 0 else (current, 0) for back in (3, 2, 1)]
    if any(offset for _, offset in sources):
        stats["site_offset"] += 1
    values = []
    for site in range(len(current)):
        pixel = []
        for channel in range(3):
            samples = [sites[max(site - offset, 0)][channel] for sites, offset in sources]
            samples.append(current[site][channel])
            pixel.append(filter_taps(vcoef[vphase[channel]], samples, stats))
        values.append(tuple(pixel))
    return values


# INTERLEAVER

class Beat(NamedTuple):
    data: int
    user: int
    last: int


def interleave(values, phase, view, width, frame_start):
    beats = []
    for site, pixel in enumerate(values):
        for channel in range(3):
            position = sample_position(site, phase, view.hoffset[channel])
            unclamped = (3 * position + 20) >> 3
            column = clamp(unclamped, 0, 6 * width - 1)
            off_panel = int(column != unclamped)
            index = 3 * site + channel
            data = pixel[channel] | (column << 10) | (view.rowsel[channel] << 24) | (off_panel << 25)
            user = (2 | int(frame_start)) if index == 0 else 0
            beats.append(Beat(data, user, int(index == width - 1)))
    return beats


# PASS

class PassResult(NamedTuple):
    beats: list
    stats: Counter
    tap_dropped: bool
    off_line: bool


def check_width(width):
    if width % 3 or not 24 <= width <= 1920:
        raise ModelError(f"WIDTH {width} is not a multiple of 3 from 24 to 1920")


def render_pass(settings, matrix, view, line, pixels, history, entries=ACCUM_ENTRIES):
    """Render one view pass of a source line of (red, green, blue, depth) pixels.

    line counts the lines since the frame's first line. The history of the view is
    advanced to it and takes the filtered line.
    """
    width = settings.width
    check_width(width)
    if len(pixels) != width:
        raise ModelError(f"line of {len(pixels)} pixels for WIDTH {width}")

    view_settings = settings.views[view]
    history.advance(line, view_settings)
    stats = Counter()

    # The warp sees the 11-bit line index, which wraps from 2047 to 0 within the frame
    y = line % LINE_INDICES

    accumulator = RegisterFile(entries, width, settings.tolerance, stats)
    accumulator.start(view_settings.lead)
    off_line = False
    for x, (red, green, blue, depth) in enumerate(pixels):
        word = matrix.read(INTERVALS * view + (depth >> 5))
        result = warp(word, x, y, depth)
        if result.x2q is None:
            stats["off_line_" + result.reason] += 1
            off_line = True
            accumulator.pixel(None, ())
            continue
        base, taps = splat(result.x2q, (red, green, blue), depth, settings.splat_kernel)
        accumulator.pixel(base, taps)
    accumulator.finish()

    colors = normalize_line(accumulator.output, stats, settings.border)
    filtered = hfilter(colors, history.phase, view_settings.hoffset, settings.hcoef, stats)
    values = vfilter(history, filtered, settings.vcoef, view_settings.vphase, stats)
    history.store(filtered)
    stats["wrap"] += history.wraps[-1][1]

    beats = interleave(values, history.phase, view_settings, width, view == 0 and line == 0)
    return PassResult(beats, stats, accumulator.dropped, off_line)


# BLOCK

def decode_pixel(data):
    return (data & 0x3FF, (data >> 10) & 0x3FF, (data >> 20) & 0x3FF, (data >> 30) & 0xFF)


class Packet:
    def __init__(self, configuration, frame_start):
        self.configuration = configuration
        self.frame_start = frame_start
        self.pixels = []
        self.count = 0


class VseModel:
    """Transaction model of the block: source beats and resets in, output beats and flags out."""

    def __init__(self, entries=ACCUM_ENTRIES):
        self.entries = entries
        self.matrix = MatrixMemory()
        self.output = []
        self.passes = []
        self.reset()

    def reset(self):
        self.settings = Settings()
        self.matrix.forget()
        self.flags = 0
        self.histories = [ViewHistory() for _ in range(VIEWS)]
        self.next_line = 0
        self.packet = None

    def take_output(self):
        beats = self.output
        self.output = []
        return beats

    def beat(self, data, user, last):
        if self.packet is None:
            self.packet = Packet(bool(user & 1), bool(user & 2))
        packet = self.packet
        if last:
            self.packet = None

        if packet.configuration:
            if write_register(self.settings, self.matrix, (data >> 32) & 0xFF, data & 0xFFFFFFFF):
                self.flags = 0
            return

        width = self.settings.width
        packet.count += 1
        if packet.count <= width:
            packet.pixels.append(decode_pixel(data))
        if packet.count == width:
            if not last:
                self.flags |= BAD_LINE
            self.render_line(packet.pixels, packet.frame_start)
        elif last and packet.count < width:
            self.flags |= BAD_LINE

    def render_line(self, pixels, frame_start):
        if frame_start:
            self.next_line = 0
        line = self.next_line
        for view in range(VIEWS):
            result = render_pass(self.settings, self.matrix, view, line, pixels,
                                 self.histories[view], self.entries)
            self.output.extend(result.beats)
            self.passes.append((line, view, result.stats))
            if result.tap_dropped:
                self.flags |= TAP_DROPPED
            if result.off_line:
                self.flags |= OFF_LINE
        self.next_line = line + 1
