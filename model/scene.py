# ============================================================================
# scene.py : reflector scenes, calibration tables and pixel streams
# ============================================================================
import math
import random

PIXELS = 512
CENTRE = 255.5
WINDOW_SIGMA = 64.0

# ----------------------------------------------------------------------------
# Bench actions
# ----------------------------------------------------------------------------
# The stream stops at an action until the bench has carried it out, except
# for ARM_RESET, which the bench starts and lets run beside the pixels.
DRAIN = 0x01           # wait for the records counted in arg
ENABLE_OFF = 0x02
ENABLE_ON = 0x03
PIX_FAST = 0x04        # pixel clock 9.0 ns
PIX_NORMAL = 0x05      # pixel clock 20.0 ns
CHECK = 0x06           # compare status, counts, pointers and entries with checkpoint arg
RECONFIGURE = 0x07     # write the configuration registers again
ARM_RESET = 0x10       # arg {offset[19:12], pixel[11:3], resets[2:0]}
RESET_NOW = 0x11       # arg resets[2:0], or bit 3 for the rst_core_n probes, with no line in flight
HIST_RESET = 0x12      # arg {checkpoint[19:8], offset[7:0]}, rst_axi_n during a history read
TABLE_CHECK = 0x13     # arg channel, write the table and read it back
AXI_TRAFFIC = 0x14     # arg channel, table reads and rewrites beside the lines (arg bit 8 stops)
REGISTER_CHECK = 0x15  # every configuration register written alone, all read back after each write
HIST_SAMPLE = 0x16     # read back the next arg words of the history sample list
TABLE_RESET = 0x17     # arg {last[11], low half[10], channel[9:8], offset[7:0]}, rst_axi_n during a table write
TABLE_WORD = 0x18      # arg {delay[19:11], channel[10:9], word[8:0]}, spare word committed during the next line

RESET_PIX = 1
RESET_CORE = 2
RESET_AXI = 4


# ----------------------------------------------------------------------------
# Pixel-to-wavenumber maps
# ----------------------------------------------------------------------------
def identity_map():
    return [float(p) for p in range(PIXELS)]


def bent_map(bend):
    # Monotonic for abs(bend) < 1, with both ends fixed at 0 and 511.
    top = PIXELS - 1
    return [p + top * bend * ((p / top) ** 2 - p / top) for p in range(PIXELS)]


def steep_map():
    return [p / 1.5 for p in range(PIXELS)]


def source_positions(kappa):
    # Inverse map sampled at integer wavenumber index, then made legal.
    positions = []
    j = 0
    for k in range(PIXELS):
        while j < PIXELS - 2 and kappa[j + 1] < k:
            j += 1
        span = kappa[j + 1] - kappa[j]
        frac = (k - kappa[j]) / span if span > 0 else 0.0
        frac = min(max(frac, 0.0), 1.0)
        positions.append(int(round((j + frac) * 128)))
    return legalise(positions)


def steepest_positions():
    return [min(192 * k, 511 * 128) for k in range(PIXELS)]


def legalise(positions):
    legal = []
    previous = 0
    for k, s in enumerate(positions):
        s = min(max(s, 0), 511 * 128)
        if k > 0:
            s = min(max(s, previous), previous + 192)
        legal.append(s)
        previous = s
    return legal


def is_legal(positions):
    if any(s < 0 or s > 511 * 128 for s in positions):
        return False
    steps = [b - a for a, b in zip(positions, positions[1:])]
    return all(0 <= d <= 192 for d in steps)


# ----------------------------------------------------------------------------
# Channel setup
# ----------------------------------------------------------------------------
def envelope_offset(reflector):
    return reflector[2] if len(reflector) > 2 else 0.0


class Channel:
    def __init__(self, entries, kappa=None, falling=False, positions=None, dark_level=1200,
                 source_peak=15000.0, window="gauss", gain_scale=1.0, scale=1.0, seed=0):
        rng = random.Random(seed)
        self.kappa = kappa if kappa is not None else identity_map()
        self.falling = falling
        self.source_peak = source_peak
        self.scale = int(round(scale * 1024))
        self.threshold = 31 * 1024
        self.windows = [(0, 0)] * entries

        # dark level with a fixed pattern
        self.dark = [int(dark_level + 40 * math.sin(p / 23.0) + rng.randint(-20, 20)) for p in range(PIXELS)]

        # broad source spectrum, corrected by the gain
        self.shape = [0.55 + 0.45 * math.exp(-((p - 270.0) / 220.0) ** 2) for p in range(PIXELS)]
        self.gain = [min(int(round(16384 * gain_scale / s)), 0xFFFF) for s in self.shape]

        # window u1.15
        if window == "gauss":
            self.window = [min(int(round(32768 * math.exp(-0.5 * ((p - CENTRE) / WINDOW_SIGMA) ** 2))), 0xFFFF)
                           for p in range(PIXELS)]
        elif window == "flat":
            self.window = [0x8000] * PIXELS
        else:
            self.window = list(window)

        self.positions = positions if positions is not None else source_positions(self.kappa)

    def table(self):
        return [self.dark[p] | self.gain[p] << 16 | self.window[p] << 32 | self.positions[p] << 48
                for p in range(PIXELS)]

    def fringes_per_bin(self):
        return self.scale / 1024.0

    def place_window(self, r, low_bin, high_bin, margin=3):
        lo = max(1, int(math.floor(low_bin)) - margin)
        hi = min(255, int(math.ceil(high_bin)) + margin)
        self.windows[r] = (lo, hi)

    def pixels(self, reflectors, dc=1.0, noise=0.0, rng=None):
        # Raw pixel p sees the reflector terms at wavenumber index q = kappa(p).
        # the fringe terms together stay within 1.2 of the DC level, so no pixel clips
        # A reflector (x, amplitude, offset) has its envelope at x + offset and its phase at x.
        s = self.fringes_per_bin()
        total = sum(abs(item[1]) for item in reflectors)
        squeeze = min(1.0, 1.2 / total) if total else 1.0
        terms = [((item[0] + envelope_offset(item)) / s, item[1] * squeeze, 2 * math.pi * item[0])
                 for item in reflectors if item[1]]
        line = []
        for p in range(PIXELS):
            q = self.kappa[p]
            if self.falling:
                q = PIXELS - 1 - q
            level = dc
            for frequency, amplitude, phase in terms:
                level += amplitude * math.cos(2 * math.pi * frequency * (q - CENTRE) / PIXELS + phase)
            value = self.dark[p] + self.source_peak * self.shape[p] * level
            if noise:
                value += rng.gauss(0.0, noise)
            line.append(min(max(int(round(value)), 0), 0xFFFF))
        return line


# ----------------------------------------------------------------------------
# Scene
# ----------------------------------------------------------------------------
class Scene:
    """Stream of pixel-port cycles and bench actions, with the channels it uses."""

    def __init__(self, name, entries=4, seed=1):
        self.name = name
        self.entries = entries
        self.rng = random.Random(seed)
        self.channels = {}
        self.items = []
        self.lines = []
        self.irq_enable = 0
        self.fast_core = False
        self.figures = False
        self.idle_window = False
        self.table_mask = 0xF
        self.spare_tables = {}

    def channel(self, c, **options):
        options.setdefault("seed", 100 * c + 7)
        self.channels[c] = Channel(self.entries, **options)
        return self.channels[c]

    def idle(self, cycles):
        if cycles > 0:
            self.items.append(("idle", cycles))

    def action(self, code, arg=0):
        self.items.append(("act", code, arg))

    def stray(self, count, chan=0):
        for _ in range(count):
            self.items.append(("px", 0, 0, chan, self.rng.randint(0, 0xFFFF)))

    def line(self, c, reflectors=(), kind="ok", arg=0, dc=1.0, noise=0.0, pixels=None,
             truth=None, check=False, garble=False, gaps=0, overrun=False):
        """Append one line. kind: ok, short (arg pixels, no eol), early (eol on pixel arg),
        noeol (512 pixels), long (arg pixels, eol on the last)."""
        setup = self.channels[c]
        if pixels is None:
            pixels = setup.pixels(reflectors, dc, noise, self.rng)
        count = {"ok": PIXELS, "short": arg, "early": arg + 1, "noeol": PIXELS, "long": arg}[kind]
        data = list(pixels) + [self.rng.randint(0, 0xFFFF) for _ in range(max(0, count - PIXELS))]
        gap_at = set(self.rng.sample(range(1, count), gaps)) if gaps else set()

        first = len(self.items)
        for p in range(count):
            if p in gap_at:
                self.idle(self.rng.randint(1, 3))
            sol = 1 if p == 0 else 0
            eol = 1 if p == count - 1 and kind in ("ok", "early", "long") else 0
            chan = self.rng.randint(0, 3) if garble and p > 0 else c
            self.items.append(("px", sol, eol, chan, data[p]))

        if truth is None:
            truth = [item[0] if item[1] else None for item in reflectors]
        self.lines.append({
            "channel": c,
            "kind": kind,
            "first": first,
            "last": len(self.items) - 1,
            "truth": list(truth) + [None] * (self.entries - len(truth)),
            "overrun": overrun,
            "check": check,
            "killed": False,
        })
        return len(self.lines) - 1

    def table_sets(self):
        """Set 0 holds the channels' own tables, set 1 the spare tables."""
        first = {c: setup.table() for c, setup in self.channels.items()}
        return [first, dict(self.spare_tables)]


# ----------------------------------------------------------------------------
# Helpers for the runs
# ----------------------------------------------------------------------------
def spread_bins(count, low, high, offset=0.0):
    step = (high - low) / max(count, 1)
    return [low + step * r + offset for r in range(count)]


class Mover:
    """Reflector positions of one channel, advanced once per line of that channel."""

    def __init__(self, positions, velocities, amplitudes):
        self.position = list(positions)
        self.velocity = list(velocities)
        self.amplitude = list(amplitudes)
        self.lines = 0

    def step(self, jumps=None, amplitudes=None):
        count = len(self.position)
        if self.lines:
            for r in range(count):
                self.position[r] += self.velocity[r]
        for r, jump in (jumps or {}).items():
            if r < count:
                self.position[r] += jump
        self.lines += 1
        amplitude = list(self.amplitude)
        for r, value in (amplitudes or {}).items():
            if r < count:
                amplitude[r] = value
        return list(zip(self.position, amplitude))

    def window_all(self, setup, count, margin=3):
        s = setup.fringes_per_bin()
        for r in range(len(self.position)):
            ends = [self.position[r] / s, (self.position[r] + self.velocity[r] * (count - 1)) / s]
            setup.place_window(r, min(ends), max(ends), margin)


def end(scene):
    scene.action(DRAIN)
    scene.action(CHECK)
    return scene


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
def workload(entries=4):
    s = Scene("workload", entries, seed=11)
    s.irq_enable = 0xF
    s.fast_core = True
    s.figures = True
    s.idle_window = True
    maps = [identity_map(), bent_map(0.12), bent_map(-0.10), identity_map()]
    scales = [value * min(1.0, 4.0 / entries) for value in (8.0, 16.0, 24.0, 4.0)]
    lines_per_channel = 8
    movers = {}
    for c in range(4):
        setup = s.channel(c, kappa=maps[c], falling=(c == 3), scale=scales[c])
        bins = spread_bins(entries, 30.0, 200.0, offset=3.7 * c)
        velocities = [(0.21, -0.17, 0.33, 0.05)[(r + c) % 4] for r in range(entries)]
        amplitudes = [(0.30, 0.22, 0.26, 0.15)[(r + c) % 4] for r in range(entries)]
        movers[c] = Mover([b * scales[c] for b in bins], velocities, amplitudes)
        movers[c].window_all(setup, lines_per_channel)

    # mixed order with repeats, so that one channel's lines also follow each other
    order = [c for c in range(4) for _ in range(lines_per_channel)]
    s.rng.shuffle(order)
    for c in order:
        s.line(c, movers[c].step(), noise=1.5)
    return end(s)


# core cycles of the rst_axi_n sweep over a table write, counted from the low half's and the commit's handshake
TABLE_LOW_OFFSETS = 16
TABLE_COMMIT_OFFSETS = 20

# pixel of a line at which the line before it is in the FFT
FFT_PIXEL = 450


def resets(entries=4):
    s = Scene("resets", entries, seed=23)
    movers = {}
    for c in (0, 1):
        setup = s.channel(c, scale=8.0)
        bins = spread_bins(entries, 40.0, 180.0, offset=5.3 * c)
        movers[c] = Mover([b * 8.0 for b in bins], [0.09, -0.12, 0.07, 0.15][:entries] + [0.1] * (entries - 4),
                          [0.3] * entries)
        movers[c].window_all(setup, 40)

    def line(c):
        s.line(c, movers[c].step(), noise=1.0)

    line(0)
    line(1)
    line(0)
    line(1)

    # rst_pix_n alone, swept over the FIFO transfer of pixel 200
    for k in range(10):
        s.action(ARM_RESET, RESET_PIX | 200 << 3 | k << 12)
        line(k % 2)
        line((k + 1) % 2)
    s.action(DRAIN)
    s.action(CHECK)

    # rst_core_n alone; on odd offsets the two lines before it are still in the pipeline and lost
    for k in range(8):
        if k % 2 == 0:
            s.action(DRAIN)
        else:
            s.lines[-1]["killed"] = True
            s.lines[-2]["killed"] = True
        s.action(ARM_RESET, RESET_CORE | 200 << 3 | k << 12)
        line(k % 2)
        line((k + 1) % 2)
        line(k % 2)
    s.action(DRAIN)
    s.action(CHECK)

    # all three together
    for k in range(4):
        s.action(DRAIN)
        s.action(ARM_RESET, RESET_PIX | RESET_CORE | RESET_AXI | 200 << 3 | (2 * k) << 12)
        line(k % 2)
        s.action(RECONFIGURE)
        line((k + 1) % 2)
        line(k % 2)
    s.action(DRAIN)
    s.action(CHECK)

    # rst_axi_n alone, swept over a history read that meets a record burst; 255 reads with no reset
    for n, k in enumerate([255] + list(range(18))):
        line(n % 2)
        s.action(HIST_RESET, k)
    s.action(DRAIN)
    s.action(CHECK)

    # rst_axi_n swept over a table write with no line in flight, from the low half's handshake and then from
    # the commit's, each followed by a line of that channel
    sweep = [(1, k) for k in range(TABLE_LOW_OFFSETS)] + [(0, k) for k in range(TABLE_COMMIT_OFFSETS)]
    for n, (low, k) in enumerate(sweep):
        last = 1 if n == len(sweep) - 1 or sweep[n + 1][0] != low else 0
        s.action(DRAIN)
        s.action(TABLE_RESET, last << 11 | low << 10 | (n % 2) << 8 | k)
        line(n % 2)
    s.action(DRAIN)
    s.action(CHECK)

    # rst_core_n alone while the line before is in the FFT, over eight cycles of its bank reads. The core
    # reset returns the FFT to set 0, so on offsets 2, 3, 6 and 7 an extra line, still in flight and lost,
    # moves the swept line to the other set, and each set meets odd and even offsets.
    for k in range(8):
        s.action(DRAIN)
        if k & 2:
            line(0)
            s.lines[-1]["killed"] = True
        line(k % 2)
        s.lines[-1]["killed"] = True
        s.action(ARM_RESET, RESET_CORE | FFT_PIXEL << 3 | k << 12)
        line((k + 1) % 2)
        line(k % 2)
    s.action(DRAIN)
    s.action(CHECK)

    # rst_core_n held while firmware tries the core locations
    s.action(RESET_NOW, 8)
    line(0)
    line(1)
    return end(s)


def tableload(entries=4):
    s = Scene("tableload", entries, seed=31)
    s.table_mask = 0
    movers = {}
    for c in (0, 2):
        setup = s.channel(c, kappa=bent_map(0.05 * c), scale=6.0)
        bins = spread_bins(entries, 45.0, 190.0, offset=2.1 * c)
        movers[c] = Mover([b * 6.0 for b in bins], [0.1] * entries, [0.3] * entries)
        movers[c].window_all(setup, 12)
        spare = Channel(entries, kappa=bent_map(0.1 - 0.08 * c), dark_level=900, gain_scale=0.45, seed=50 + c)
        if c == 0:
            # Steps of 2.5 pixels over words 100 to 163 outrun the two-pixel window, and
            # the table then steps back to its map, so every weight rule of the resampler is used.
            bulge = [192 * min(max(k - 100, 0), max(228 - k, 0), 64) for k in range(PIXELS)]
            spare.positions = [min(s + b, 511 * 128) for s, b in zip(spare.positions, bulge)]
        s.spare_tables[c] = spare.table()

    def line(c):
        s.line(c, movers[c].step())

    # straight after the power-on reset, nothing loaded yet
    s.action(TABLE_CHECK, 0)
    s.action(TABLE_CHECK, 2)
    for c in (0, 2, 0, 2):
        line(c)
    end(s)

    s.action(RESET_NOW, RESET_CORE)
    s.action(TABLE_CHECK, 2 | 1 << 2)
    for c in (2, 0, 2):
        line(c)
    end(s)

    s.action(RESET_NOW, RESET_AXI)
    s.action(REGISTER_CHECK)
    s.action(TABLE_CHECK, 2)
    s.action(RECONFIGURE)
    for c in (2, 0):
        line(c)
    end(s)

    s.action(RESET_NOW, RESET_PIX | RESET_CORE | RESET_AXI)
    s.action(TABLE_CHECK, 0 | 1 << 2)
    s.action(RECONFIGURE)
    for c in (0, 2):
        line(c)
    return end(s)


def onechannel(entries=4):
    s = Scene("onechannel", entries, seed=41)
    s.irq_enable = 0x4
    s.fast_core = True
    s.figures = True
    count = 68
    setup = s.channel(0, kappa=steep_map(), positions=steepest_positions(), scale=4.0)
    bins = spread_bins(entries, 40.0, 200.0)

    # Reflector 0 moves exactly one fringe per line, so its phase repeats while its
    # envelope moves on, and its fringe order is corrected on every line after the first.
    mover = Mover([b * 4.0 for b in bins], [1.0, -0.2, 0.07, 0.25][:entries] + [0.1] * (entries - 4),
                  [0.3] * entries)
    mover.window_all(setup, count)

    # 68 lines wrap the channel's history area at least once
    s.action(AXI_TRAFFIC, 0)
    for _ in range(count):
        s.line(0, mover.step(), noise=1.0)
    s.action(AXI_TRAFFIC, 256)
    return end(s)


# words of the lookahead run that the spare table steps back, in the order of their commits
LOOKAHEAD_WORDS = (96, 92, 100, 94)


def lookahead(entries=4):
    from model import chain

    s = Scene("lookahead", entries, seed=131)
    s.table_mask = 0x1
    count = 2 * len(LOOKAHEAD_WORDS) + 1

    # Every source position at 511.0 runs ahead of the window, which moves two pixels for each output up
    # to pixel 510, so output k takes pixel 2k + 3 and the reflectors are laid out on that grid.
    setup = s.channel(0, kappa=[(p - 3) / 2.0 for p in range(PIXELS)], positions=[511 * 128] * PIXELS,
                      scale=4.0)
    bins = spread_bins(entries, 40.0, 200.0)
    mover = Mover([b * 4.0 for b in bins], [0.1, -0.15, 0.2, 0.05][:entries] + [0.1] * (entries - 4),
                  [0.3] * entries)
    mover.window_all(setup, count, margin=8)

    # A spare word at 0.0 steps back below the window, which then lags two more pixels from that output on.
    table = setup.table()
    spare = list(table)
    for w in LOOKAHEAD_WORDS:
        spare[w] &= (1 << 48) - 1
    s.spare_tables[0] = spare

    def line():
        reflectors = mover.step()
        pixels = setup.pixels(reflectors, noise=1.0, rng=s.rng)
        s.line(0, reflectors, pixels=pixels)
        return pixels

    # Lines follow each other on channel 0, so the input stage takes its share of the macro while the
    # resampler reads. Each commit is issued 40 clk_axi cycles after the next line's last pixel and reaches
    # the port while the resampler reads that line. It waits until the reads are 16 words ahead of the
    # interpolation, which at two pixels per output is then near output 73, so words 0 to 88 have been
    # read and the line uses the new word. The words lie between 89 and 103, so reads that ran 18 words
    # ahead would take them before the commit.
    line()
    for w in LOOKAHEAD_WORDS:
        s.action(TABLE_WORD, 40 << 11 | w)
        pixels = line()
        changed = list(table)
        changed[w] = spare[w]
        config = chain.channel_config(setup)
        if chain.line_peaks(pixels, changed, config)[0] == chain.line_peaks(pixels, table, config)[0]:
            raise ValueError("lookahead: the commit of word %d leaves its line's peaks as they were" % w)
        table = changed
        line()
    return end(s)


def drift(entries=4):
    s = Scene("drift", entries, seed=53)
    count = 14

    def fill(values):
        return (values + [0.0] * entries)[:entries]

    # one reflector over four bin boundaries, one back over two
    near = s.channel(0, scale=1.5)
    mover0 = Mover(fill([60.8 * 1.5, 120.3 * 1.5, 150.0 * 1.5]), fill([0.37, -0.31, 0.0]), fill([0.3, 0.25, 0.2]))
    mover0.window_all(near, count)
    for r in range(3, entries):
        near.windows[r] = (0, 0)

    # adjacent reflectors whose envelope estimates pull toward each other
    far = s.channel(1, scale=32.0)
    mover1 = Mover(fill([80.3 * 32.0, 85.4 * 32.0, 130.2 * 32.0]), fill([0.11, -0.13, 0.2]), fill([0.3, 0.3, 0.2]))
    far.windows[0] = (77, 82)
    far.windows[1] = (83, 88)
    if entries > 2:
        far.place_window(2, 130.2, 130.3)
    for r in range(3, entries):
        far.windows[r] = (0, 0)

    for _ in range(count):
        s.line(0, mover0.step(), check=True)
        s.line(1, mover1.step(), check=True)
    return end(s)


def falling(entries=4):
    s = Scene("falling", entries, seed=61)
    count = 12
    down = s.channel(2, kappa=bent_map(0.08), falling=True, scale=2.0)
    bins = spread_bins(entries, 35.0, 110.0)
    mover2 = Mover([b * 2.0 for b in bins], [0.3, -0.25, 0.15, 0.4][:entries] + [0.1] * (entries - 4),
                   [0.3, 0.25, 0.3, 0.2][:entries] + [0.2] * (entries - 4))
    mover2.window_all(down, count)

    up = s.channel(3, scale=2.0)
    mover3 = Mover([b * 2.0 + 7.0 for b in bins], [0.3, -0.25, 0.15, 0.4][:entries] + [0.1] * (entries - 4),
                   [0.3] * entries)
    mover3.window_all(up, count // 3)

    for n in range(count):
        s.line(2, mover2.step(), check=True)
        if n % 3 == 2:
            s.line(3, mover3.step(), check=True)
    return end(s)


def jumps(entries=4):
    s = Scene("jumps", entries, seed=71)
    count = 10
    first = s.channel(0, scale=4.0)
    bins = spread_bins(entries, 50.0, 200.0)
    mover0 = Mover([b * 4.0 for b in bins], [0.1, -0.05, 0.12, 0.0][:entries] + [0.0] * (entries - 4),
                   [0.3] * entries)
    mover0.window_all(first, count, margin=5)
    first.windows[entries - 1] = (int(bins[-1]) - 3, 256)

    second = s.channel(1, scale=4.0)
    mover1 = Mover([b * 4.0 + 10.0 for b in bins], [0.05, 0.1, -0.1, 0.0][:entries] + [0.0] * (entries - 4),
                   [0.3] * entries)
    mover1.window_all(second, count, margin=5)
    second.windows[entries - 1] = (100, 90)

    # reflector 0 steps by more than half a fringe, reflector 2 vanishes and returns elsewhere
    steps0 = {1: {0: 0.7}, 2: {0: 0.7}, 3: {0: -0.8}, 4: {0: 1.6}, 6: {0: -2.4}, 7: {0: 3.3}, 8: {1: 0.9}}
    fade0 = {4: {2: 0.004}, 5: {2: 0.004}}
    steps0[6][2] = 5.3

    # reflector 0 of channel 1 absent, so reflector 1 is referred to its own envelope
    steps1 = {3: {1: 1.4}, 6: {0: -0.9}}
    fade1 = {3: {0: 0.0}, 4: {0: 0.0}}

    for n in range(count):
        s.line(0, mover0.step(steps0.get(n), fade0.get(n)))
        s.line(1, mover1.step(steps1.get(n), fade1.get(n)))
    return end(s)


def framing(entries=4):
    s = Scene("framing", entries, seed=83)
    s.irq_enable = 0x3
    movers = {}
    for c in (0, 1):
        setup = s.channel(c, scale=8.0)
        bins = spread_bins(entries, 40.0, 180.0, offset=4.1 * c)
        movers[c] = Mover([b * 8.0 for b in bins], [0.05] * entries, [0.3] * entries)
        movers[c].window_all(setup, 30)

    def line(c, **options):
        return s.line(c, movers[c].step(), **options)

    line(0)
    line(1, garble=True)

    # framing errors, each followed by a good line
    line(0, kind="short", arg=300)
    line(1)
    line(0, kind="early", arg=400)
    line(1)
    line(1, kind="noeol")
    line(0)
    line(0, kind="long", arg=530)
    line(1)
    line(1, kind="early", arg=0)
    s.stray(5, chan=1)
    line(0)
    s.stray(3)
    s.idle(7)
    line(1, gaps=6)

    # disabled at the start of line: ignored without a count
    s.action(ENABLE_OFF)
    line(0)
    s.action(ENABLE_ON)
    line(0)
    line(1)
    s.action(DRAIN)
    s.action(CHECK)

    # overrun: lines at twice the pixel rate on one channel
    s.action(PIX_FAST)
    line(0)
    line(0)
    line(0, overrun=True)
    s.action(PIX_NORMAL)
    s.idle(600)
    line(0)
    line(1)
    return end(s)


def fullscale(entries=4):
    s = Scene("fullscale", entries, seed=97)

    # a full-scale tone through a flat window
    tone = s.channel(0, dark_level=32768, window="flat", gain_scale=1.0, source_peak=0.0, scale=1.0)
    tone.dark = [32768] * PIXELS
    tone.gain = [16384] * PIXELS
    tone.threshold = 0
    # saturating reflectors through the reference window
    loud = s.channel(1, gain_scale=1.9, source_peak=30000.0, scale=4.0)
    loud.threshold = 40 * 1024
    # every pixel at the top code
    top = s.channel(2, dark_level=0, window="flat", gain_scale=3.99, scale=1.0)
    top.dark = [0] * PIXELS
    # random full-scale pixels
    noise = s.channel(3, dark_level=32768, window="flat", gain_scale=1.0, scale=2.0)
    noise.dark = [32768] * PIXELS
    noise.gain = [16384] * PIXELS
    for setup in (tone, loud, top, noise):
        setup.windows = [(1, 255)] + [(60 + 50 * r, 100 + 50 * r) for r in range(entries - 1)]
        setup.windows = [(lo, min(hi, 255)) for lo, hi in setup.windows]

    def tone_pixels(frequency, phase, amplitude=32767):
        return [min(max(32768 + int(round(amplitude * math.cos(2 * math.pi * frequency * (p - CENTRE) / PIXELS
                                                                + phase))), 0), 0xFFFF) for p in range(PIXELS)]

    s.line(0, pixels=tone_pixels(100.3, 0.4))
    s.line(1, [(60.2 * 4.0, 0.9), (90.8 * 4.0, 0.6), (140.5 * 4.0, 0.5), (200.1 * 4.0, 0.4)][:entries])
    s.line(2, pixels=[0xFFFF] * PIXELS)
    s.line(3, pixels=[s.rng.randint(0, 0xFFFF) for _ in range(PIXELS)])
    s.line(0, pixels=[0xFFFF if p & 1 else 0 for p in range(PIXELS)])
    s.line(1, [(60.4 * 4.0, 0.9), (90.5 * 4.0, 0.6), (140.7 * 4.0, 0.5), (200.0 * 4.0, 0.4)][:entries])
    s.line(0, pixels=tone_pixels(17.0, 1.1, 32767))
    s.line(3, pixels=[s.rng.randint(0, 0xFFFF) for _ in range(PIXELS)])
    return end(s)


def history(entries=4):
    s = Scene("history", entries, seed=109)
    s.irq_enable = 0x4
    groups = 128 // entries
    count = groups + 1
    maps = [identity_map(), bent_map(0.08), bent_map(-0.06), identity_map()]
    scales = (8.0, 12.0, 4.0, 6.0)
    movers = {}
    for c in range(4):
        setup = s.channel(c, kappa=maps[c], falling=(c == 3), scale=scales[c])
        bins = spread_bins(entries, 40.0, 190.0, offset=2.9 * c)
        velocities = [(0.13, -0.21, 0.08, 0.29)[(r + c) % 4] for r in range(entries)]
        amplitudes = [(0.30, 0.24, 0.27, 0.20)[(r + c) % 4] for r in range(entries)]
        movers[c] = Mover([b * scales[c] for b in bins], velocities, amplitudes)
        movers[c].window_all(setup, count)

    # absent peaks, one of them in the last group before channel 2 wraps
    fades = {(1, 20): {entries - 1: 0.0}, (1, 21): {entries - 1: 0.0}, (2, groups - 1): {0: 0.0}}

    def line(c):
        n = movers[c].lines
        s.line(c, movers[c].step(amplitudes=fades.get((c, n))), noise=1.0)

    def check():
        s.action(DRAIN)
        s.action(CHECK)
        s.action(HIST_SAMPLE)

    # Mixed order up to the line before channel 0 wraps, the other channels
    # one line further back, with a checkpoint half way.
    order = [0] * (groups - 1) + [c for c in (1, 2, 3) for _ in range(groups - 2)]
    s.rng.shuffle(order)
    for n, c in enumerate(order):
        if n == len(order) // 2:
            check()
        line(c)
    check()

    # Each wrap alone between two checkpoints. The line after it writes the
    # first group again while the next channel reaches its last group.
    for c in range(4):
        line(c)
        check()
        line(c)
        if c < 3:
            line(c + 1)
        check()
    return s


def fringes(entries=4):
    """Envelope and phase made to disagree by set amounts, whole-fiber jumps,
    absent peaks and a core reset, on all four channels."""
    from model import chain, tracker

    s = Scene("fringes", entries, seed=127)
    scales = (8.0, 6.0, 10.0, 12.0)
    spacing = min(14.0, 80.0 / entries)
    amplitudes = [0.3] + [0.25] * (entries - 1)
    positions = {}
    for c in range(4):
        first = 1000.3 + 0.17 * c
        positions[c] = [first + spacing * scales[c] * r for r in range(entries)]

    # Plan: each line is (channel, reflectors, raw disagreement of reflector 0 or None)
    plan = []

    def line(c, offset=0.0, exact=None, fade=None):
        reflectors = []
        for r, x in enumerate(positions[c]):
            amplitude = 0.0 if fade == r else amplitudes[r]
            reflectors.append((x, amplitude, offset))
        plan.append((c, reflectors, exact))

    def drift():
        for c in range(4):
            positions[c] = [x + 0.03 for x in positions[c]]

    # first lines after the power-on reset, then a steady line
    for _ in range(2):
        for c in range(4):
            line(c)
        drift()

    # Envelope moved for one line, then back. An exact value is reached by
    # trimming reflector 0 to the raw disagreement named.
    rounds = [
        [(0.55, None), (0.65, None), (1.3, None), (1.5, 0x18000)],
        [(1.6, None), (-1.6, None), (-0.55, None), (-1.5, -0x18000)],
        [(0.6, 0x999A), (0.6, 0x999B), (-0.6, -0x999A), (1.5, 0x18001)],
    ]
    for moves in rounds:
        for c, (offset, exact) in enumerate(moves):
            line(c, offset, exact)
        drift()
        for c in range(4):
            line(c)
        drift()

    # whole-fiber jumps, with three lines after each to close the order
    for c, jump in enumerate((2.4, -2.3, 1.7, -3.2)):
        positions[c] = [x + jump for x in positions[c]]
    for _ in range(4):
        for c in range(4):
            line(c)
        drift()

    # reflector 0 alone slips by more than 1.5 fringes while its successor stays
    positions[2][0] += 2.4
    for _ in range(2):
        line(2)
        drift()

    # absent peaks, back far from where they left
    line(0, fade=0)
    line(1, fade=entries - 1)
    positions[0][0] -= 200.0
    positions[1][entries - 1] += 150.0
    for _ in range(2):
        line(0)
        line(1)
        drift()
    plan.append(None)

    # after a core reset every entry is unlocked and its P_prev is stale
    for c in range(4):
        positions[c] = [x - 40.0 for x in positions[c]]
    for _ in range(2):
        for c in range(4):
            line(c)
        drift()

    # windows over every place a reflector visits
    for c in range(4):
        setup = s.channel(c, scale=scales[c])
        for r in range(entries):
            bins = [item[1][r][0] / scales[c] for item in plan if item is not None and item[0] == c]
            setup.place_window(r, min(bins), max(bins), margin=3)

    # Both revisions are followed, and an exact value is trimmed only where
    # they hold the same state, so that it is exact in both.
    shadows = [tracker.Tracker(4 * entries, eco=False), tracker.Tracker(4 * entries, eco=True)]
    sequence = [0] * 4

    def peaks(c, reflectors):
        setup = s.channels[c]
        pixels = setup.pixels(reflectors)
        handover, _ = chain.line_peaks(pixels, setup.table(), chain.channel_config(setup))
        return pixels, handover

    def disagreement(c, handover):
        found = set()
        for shadow in shadows:
            trial = tracker.Tracker(4 * entries)
            trial.position = list(shadow.position)
            trial.lock = list(shadow.lock)
            trial.process_line(c, 0, handover)
            found.add(trial.disagreements[0])
        if len(found) != 1:
            raise ValueError("fringes: the revisions differ before an exact disagreement on channel %d" % c)
        return found.pop()

    def trim(c, reflectors, target):
        # The phase alone is moved until the disagreement lands on the raw
        # value. Both E and the phase are quantized, so where no phase step
        # hits it, the envelope is moved by one step of E and the search repeats.
        x, amplitude, offset = reflectors[0]
        quantum = s.channels[c].fringes_per_bin() / 1024.0

        def measure(shift, move):
            trial = [(x + shift, amplitude, offset - shift + move)] + reflectors[1:]
            pixels, handover = peaks(c, trial)
            return disagreement(c, handover), (trial, pixels, handover)

        for attempt in range(24):
            move = quantum * ((attempt + 1) // 2) * (1 if attempt % 2 else -1)
            shift = 0.0
            for _ in range(3):
                found, result = measure(shift, move)
                if found == target:
                    return result
                shift += (found - target) / 65536.0

            # bisection between a phase above and one below the value
            low = high = None
            for step in range(1, 9):
                for trial in (shift - step * 4 / 65536.0, shift + step * 4 / 65536.0):
                    found, result = measure(trial, move)
                    if found == target:
                        return result
                    if found > target and (low is None or trial > low):
                        low = trial
                    if found < target and (high is None or trial < high):
                        high = trial
                if low is not None and high is not None and low < high:
                    break
            if low is None or high is None or low >= high:
                continue
            for _ in range(24):
                middle = (low + high) / 2
                found, result = measure(middle, move)
                if found == target:
                    return result
                if found > target:
                    low = middle
                else:
                    high = middle
        raise ValueError("fringes: no trim of channel %d gives a disagreement of %#x" % (c, target))

    for item in plan:
        if item is None:
            s.action(DRAIN)
            s.action(CHECK)
            s.action(RESET_NOW, RESET_CORE)
            shadows = [tracker.Tracker(4 * entries, eco=False), tracker.Tracker(4 * entries, eco=True)]
            sequence = [0] * 4
            continue
        c, reflectors, exact = item
        if exact is None:
            pixels, handover = peaks(c, reflectors)
        else:
            reflectors, pixels, handover = trim(c, reflectors, exact)
        for shadow in shadows:
            shadow.process_line(c, sequence[c], handover)
        sequence[c] = (sequence[c] + 1) & 0xFF
        s.line(c, pixels=pixels, truth=[item[0] if item[1] else None for item in reflectors])
    return end(s)


RUNS = {
    "workload": workload,
    "resets": resets,
    "tableload": tableload,
    "onechannel": onechannel,
    "lookahead": lookahead,
    "drift": drift,
    "falling": falling,
    "jumps": jumps,
    "framing": framing,
    "fullscale": fullscale,
    "history": history,
    "fringes": fringes,
}
