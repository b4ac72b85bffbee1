#!/usr/bin/env python3
# ============================================================================
# front_vectors.py : pixel-port stimulus and expected front-end results
# ============================================================================
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", ".."))

from model.front import LINE_PIXELS, condition, condition_sample, frame  # noqa: E402

# A pulse of rst_pix_n that starts with entry k loses entries k-2 .. k+6: the
# word in the port register, the word still crossing the FIFO pointer
# synchronizer, four entries in reset and three more while the pixel side's
# three-stage reset synchronizer releases. Entry k-2 is made idle, because
# whether the FIFO's read side takes that word before its own synchronized
# clear depends on the phase between the two clocks.
LOST_BEFORE = 2
LOST_AFTER = 7

# Configuration changes are kept this many clk_pix cycles away from a line
# start, so that the start sees them on the same side in the model and in
# the testbench.
QUIET = 8


class Stimulus:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.entries = []
        self.enable = 1
        self.busy = 0
        self.changes = []
        self.reset_next = 0
        self.short = 0

    # ------------------------------------------------------------------------
    # Port cycles
    # ------------------------------------------------------------------------
    def cycle(self, valid=0, sol=0, eol=0, chan=0, data=0):
        self.entries.append((valid, sol, eol, chan, data, self.enable, self.busy, self.reset_next,
                             self.short))
        self.reset_next = 0
        self.short = 0

    def idle(self, cycles):
        for _ in range(cycles):
            self.cycle()

    def pixel_value(self):
        pick = self.random.random()
        if pick < 0.05:
            return 0
        if pick < 0.10:
            return 0xFFFF
        return self.random.randrange(0x10000)

    def configure(self, enable=None, busy=None):
        if enable is not None:
            self.enable = enable
        if busy is not None:
            self.busy = busy
        self.changes.append(len(self.entries))

    def pixels(self, chan, first, count, eol_at=LINE_PIXELS - 1, sol=True, gaps=0.0,
               actions=None):
        """Pixels first .. first+count-1 of a line; actions maps a pixel to a call."""
        for p in range(first, first + count):
            if actions and p in actions:
                actions[p]()
            while gaps and self.random.random() < gaps:
                self.cycle()
            self.cycle(1, int(sol and p == 0), int(p == eol_at), chan, self.pixel_value())

    def line(self, chan, gaps=0.0, actions=None):
        self.pixels(chan, 0, LINE_PIXELS, gaps=gaps, actions=actions)

    def stray(self, count, chan=0):
        for _ in range(count):
            self.cycle(1, 0, 0, chan, self.pixel_value())

    def reset_pulse(self):
        """rst_pix_n low for four cycles from the next entry on."""
        if len(self.entries) >= 2:
            self.entries[-2] = (0, 0, 0) + self.entries[-2][3:]
        self.reset_next = 1

    # ------------------------------------------------------------------------
    # Words that reach the core
    # ------------------------------------------------------------------------
    def popped(self):
        lost = set()
        for k, entry in enumerate(self.entries):
            if entry[7]:
                lost.update(range(k - LOST_BEFORE, k + LOST_AFTER))
        return [k for k, entry in enumerate(self.entries) if entry[0] and k not in lost]

    def check_quiet(self):
        starts = [k for k, entry in enumerate(self.entries) if entry[0] and entry[1]]
        for change in self.changes:
            for start in starts:
                assert abs(start - change) >= QUIET, (change, start)


def calibration_tables(generator):
    tables = []
    for _ in range(4):
        words = []
        for _ in range(LINE_PIXELS):
            dark = generator.choice([0, 0xFFFF, generator.randrange(0x10000),
                                     generator.randrange(0x1000)])
            gain = generator.choice([0, 0xFFFF, 0x4000, generator.randrange(0x10000)])
            window = generator.choice([0, 0xFFFF, 0x8000, generator.randrange(0x10000)])
            position = generator.randrange(0x10000)
            words.append((position << 48) | (window << 32) | (gain << 16) | dark)
        tables.append(words)
    return tables


# ----------------------------------------------------------------------------
# Scenario
# ----------------------------------------------------------------------------
def build(stimulus, wrap_lines):
    s = stimulus

    # stray pixels after reset, then ordinary lines
    s.idle(20)
    s.stray(5)
    s.idle(12)
    for n in range(6):
        s.line(s.random.randrange(4), gaps=0.3 if n % 2 else 0.0)
        s.idle(s.random.randrange(0, 6))

    # start of line inside a line
    s.pixels(1, 0, 100, eol_at=-1)
    s.line(2)

    # early end of line, trailing pixels ignored
    s.pixels(0, 0, 300, eol_at=299)
    s.pixels(0, 300, 20, sol=False, eol_at=-1)
    s.idle(10)
    s.line(3)

    # no end of line on pixel 511
    s.pixels(2, 0, 520, eol_at=519)
    s.idle(10)
    s.line(0)

    # start and end on one pixel, alone and inside a line
    s.idle(10)
    s.cycle(1, 1, 1, 3, 0x1234)
    s.pixels(3, 0, 30, eol_at=-1)
    s.cycle(1, 1, 1, 3, 0x4321)
    s.idle(10)
    s.line(1)

    # stray runs after an accepted line count once per run
    s.stray(3)
    s.idle(10)
    s.stray(3)
    s.line(2)
    s.stray(1)
    s.idle(12)

    # enable taken at the start of line only
    s.line(0, actions={256: lambda: s.configure(enable=0)})
    s.line(1, actions={256: lambda: s.configure(enable=1)})
    s.line(3)

    # disabled while idle, then a stray run while disabled
    s.idle(QUIET)
    s.configure(enable=0)
    s.idle(QUIET)
    s.line(2)
    s.stray(4)
    s.idle(QUIET)
    s.configure(enable=1)
    s.idle(QUIET)
    s.line(2)

    # overrun: the next buffer busy drops the line, the other buffer does not
    s.idle(QUIET)
    s.configure(busy=3)
    s.idle(QUIET)
    s.line(1, actions={256: lambda: s.configure(busy=0)})
    s.line(0, gaps=0.1)
    s.idle(QUIET)
    next_buffer = buffer_after(s)
    s.configure(busy=1 << (next_buffer ^ 1))
    s.idle(QUIET)
    s.line(3, actions={256: lambda: s.configure(busy=1 << (next_buffer ^ 1))})
    s.line(2, actions={256: lambda: s.configure(busy=0)})
    s.line(1)

    # short pixel cycles, so that words leave the FIFO on consecutive cycles
    s.short = 1
    s.line(0)
    s.line(2)
    s.pixels(1, 0, 40, eol_at=-1)
    s.line(3)
    s.cycle(1, 1, 1, 0, 0x5555)
    s.line(1)
    s.short = 0
    s.idle(12)

    # rst_pix_n mid-line with the FIFO empty, the line running on
    s.pixels(1, 0, 200, eol_at=-1)
    s.idle(3)
    s.reset_pulse()
    s.pixels(1, 200, 312)
    s.idle(10)
    s.line(0)

    # rst_pix_n with words in flight, the line running on
    for offset in (150, 301):
        s.pixels(2, 0, offset, eol_at=-1)
        s.reset_pulse()
        s.pixels(2, offset, LINE_PIXELS - offset)
        s.line(3)

    # rst_pix_n with words in flight, the sensor starting a new line
    for offset in (77, 400):
        s.pixels(0, 0, offset, eol_at=-1)
        s.reset_pulse()
        s.idle(12)
        s.line(1)

    # line sequence wraps after 256 lines of one channel
    for _ in range(wrap_lines):
        s.line(3)

    s.idle(20)


def buffer_after(stimulus):
    """Buffer that the next accepted line will use."""
    words, enables, busies = model_input(stimulus)
    _, lines, _ = frame(words, enables, busies)
    return len(lines) % 2


def model_input(stimulus):
    keep = stimulus.popped()
    entries = stimulus.entries
    words = [entries[k][:5] for k in keep]
    enables = [entries[k][5] for k in keep]
    busies = [entries[k][6] for k in keep]
    return words, enables, busies


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
def write_hex(path, values, digits):
    with open(path, "w") as file:
        for value in values:
            file.write(f"{value:0{digits}x}\n")


def main():
    out = sys.argv[1] if len(sys.argv) > 1 else "build/unit/front"
    wrap_lines = int(sys.argv[2]) if len(sys.argv) > 2 else 258
    os.makedirs(out, exist_ok=True)

    stimulus = Stimulus(20240611)
    tables = calibration_tables(random.Random(7))
    build(stimulus, wrap_lines)
    stimulus.check_quiet()

    words, enables, busies = model_input(stimulus)
    writes, lines, events = frame(words, enables, busies)

    stim = []
    for valid, sol, eol, chan, data, enable, busy, reset, short in stimulus.entries:
        stim.append(data | chan << 16 | sol << 18 | eol << 19 | valid << 20
                    | enable << 21 | busy << 22 | reset << 24 | short << 25)
    pops = [sol << 19 | eol << 18 | chan << 16 | data for _, sol, eol, chan, data in words]

    expected_writes = []
    for buffer, address, chan, data, index in writes:
        sample = condition_sample(data, tables[chan][address]) & 0xFFFF
        expected_writes.append(index << 32 | buffer << 25 | address << 16 | sample)

    expected_lines = []
    line_data = []
    for chan, sequence, buffer, index in lines:
        frames = sum(1 for kind, n in events if kind == "frame" and n <= index)
        drops = sum(1 for kind, n in events if kind == "drop" and n <= index)
        expected_lines.append(index << 48 | drops << 32 | frames << 16 | buffer << 10
                              | sequence << 2 | chan)
        line_writes = [w for w in writes if w[4] <= index][-LINE_PIXELS:]
        assert [w[1] for w in line_writes] == list(range(LINE_PIXELS))
        samples = condition([w[3] for w in line_writes], tables[chan])
        line_data.extend(sample & 0xFFFF for sample in samples)

    # running event counts after each word
    running = []
    frames = 0
    drops = 0
    by_word = {}
    for kind, n in events:
        by_word.setdefault(n, []).append(kind)
    for n in range(len(words)):
        frames += by_word.get(n, []).count("frame")
        drops += by_word.get(n, []).count("drop")
        running.append(drops << 16 | frames)
    counts = [len(stim), len(pops), len(expected_writes), len(expected_lines), frames, drops]

    write_hex(os.path.join(out, "stim.hex"), stim, 8)
    write_hex(os.path.join(out, "pops.hex"), pops, 5)
    write_hex(os.path.join(out, "writes.hex"), expected_writes, 16)
    write_hex(os.path.join(out, "lines.hex"), expected_lines, 20)
    write_hex(os.path.join(out, "events.hex"), running, 8)
    write_hex(os.path.join(out, "line_data.hex"), line_data, 4)
    write_hex(os.path.join(out, "cal.hex"), [w for table in tables for w in table], 16)
    write_hex(os.path.join(out, "counts.hex"), counts, 8)
    print(f"front vectors: {len(stim)} cycles, {len(pops)} words, {len(expected_writes)} writes, "
          f"{len(expected_lines)} lines, {frames} framing errors, {drops} drops")


if __name__ == "__main__":
    main()
