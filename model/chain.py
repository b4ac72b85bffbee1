# ============================================================================
# chain.py : whole-chain reference model over a scene
# ============================================================================
from model import cordic, fft, front, history, picker, resampler, tracker
from model import scene as sc

COUNT_MAX = 0xFFFF

# Pixels of an interrupted line that the model takes as lost to a reset. The
# outcome (the line dropped, one framing error) does not depend on the exact
# number, as long as pixels of the line still arrive after the release.
LOST_PIXELS = 16


# ----------------------------------------------------------------------------
# One line through the datapath
# ----------------------------------------------------------------------------
def line_peaks(pixels, table, config):
    """Conditioning, resampling, FFT, picker and CORDIC of one committed line.

    Returns the R tuples (present, magnitude, envelope, phase) for the tracker
    and the FFT statistics.
    """
    samples = front.condition(pixels, table)
    positions = [word >> 48 for word in table]
    outputs = resampler.resample(samples, positions)
    stats = {}
    bins, exponent = fft.fft_line(outputs, stats)
    peaks = picker.pick_line(bins, exponent, config)
    handover = []
    for peak in peaks:
        phase = 0
        if peak["present"]:
            phi0 = cordic.cordic_phase(peak["re"], peak["im"])
            phase = cordic.centre_phase(phi0, peak["bin"], config["direction"])
        handover.append((peak["present"], peak["mag"], peak["env"], phase))
    return handover, stats


def channel_config(channel):
    return {
        "windows": list(channel.windows),
        "threshold": channel.threshold,
        "scale": channel.scale,
        "direction": 1 if channel.falling else 0,
    }


# ----------------------------------------------------------------------------
# Block state
# ----------------------------------------------------------------------------
class Chain:
    """Core and register state of the block, driven by a scene's stream."""

    def __init__(self, scene):
        self.scene = scene
        self.entries = 4 * scene.entries
        self.table_sets = scene.table_sets()
        self.tables = dict(self.table_sets[0])
        self.configs = {c: channel_config(setup) for c, setup in scene.channels.items()}
        self.history = history.History(self.entries)
        self.records = []
        self.truth = []
        self.accepted = []
        self.checkpoints = []
        self.action_args = {}
        self.stats = []
        self.line_addresses = []
        self.reset_core()
        self.reset_axi()

    def reset_core(self):
        self.framer = front.Framer()
        self.tracker = tracker.Tracker(self.entries)
        self.history.pointer = [0] * 4
        self.image = {0: [0] * sc.PIXELS, 1: [0] * sc.PIXELS}

    def reset_axi(self):
        self.enable = True
        self.frame_count = 0
        self.drop_count = 0
        self.status = 0
        self.counts_known = True

    # events from the core
    def count_frame(self, count):
        if count:
            self.frame_count = min(self.frame_count + count, COUNT_MAX)
            self.status |= 2

    def count_drop(self, count):
        if count:
            self.drop_count = min(self.drop_count + count, COUNT_MAX)
            self.status |= 1

    # ------------------------------------------------------------------------
    # Stream
    # ------------------------------------------------------------------------
    def run(self):
        lines_by_first = {line["first"]: n for n, line in enumerate(self.scene.lines)}
        interrupted = None
        for index, item in enumerate(self.scene.items):
            if index in lines_by_first:
                self.current = self.scene.lines[lines_by_first[index]]
                self.current_pixel = 0
            if item[0] == "px":
                if interrupted is not None:
                    which, pixel = interrupted
                    if self.current_pixel == pixel + 1:
                        if which & sc.RESET_CORE:
                            self.reset_core()
                        if which & sc.RESET_AXI:
                            self.reset_axi()
                            self.enable = False
                            self.counts_known = False
                    if pixel < self.current_pixel <= pixel + LOST_PIXELS:
                        self.current_pixel += 1
                        if self.current_pixel > pixel + LOST_PIXELS:
                            interrupted = None
                        continue
                self.pixel(index, item)
                self.current_pixel += 1
            elif item[0] == "act":
                interrupted = self.action(index, item[1], item[2]) or interrupted
        return self

    def pixel(self, index, item):
        _, sol, eol, chan, data = item
        busy = 3 if sol and self.current.get("overrun") else 0
        write, commit, frame_errors, drop = self.framer.take(sol, eol, chan, self.enable, busy)
        self.count_frame(frame_errors)
        self.count_drop(drop)
        if write is not None:
            buffer, address, channel = write
            self.image[buffer][address] = data & 0xFFFF
        if commit is not None:
            channel, sequence, buffer = commit
            self.commit(index, channel, sequence, list(self.image[buffer]))

    def commit(self, index, channel, sequence, pixels):
        # a line still in the pipeline when rst_core_n is asserted gives no record
        if self.current.get("killed"):
            return
        handover, stats = line_peaks(pixels, self.tables[channel], self.configs[channel])
        self.stats.append(stats)
        records, writes = self.tracker.process_line(channel, sequence, handover)
        self.line_addresses.append([self.history.address(channel, r) for r in range(self.scene.entries)])
        if self.history.write_line(writes):
            self.status |= 4
        self.records.extend(records)
        truth = self.current["truth"]
        for r in range(self.scene.entries):
            x = truth[r] if self.current.get("check") else None
            self.truth.append(None if x is None else int(round(x * 65536)) & 0xFFFFFFFF)
        self.accepted.append((index, self.current, channel, sequence))

    def action(self, index, code, arg):
        if code == sc.DRAIN:
            self.action_args[index] = len(self.records)
        elif code == sc.ENABLE_OFF:
            self.enable = False
        elif code == sc.ENABLE_ON:
            self.enable = True
        elif code == sc.CHECK:
            self.action_args[index] = self.checkpoint(index)
        elif code == sc.RECONFIGURE:
            self.enable = True
        elif code == sc.ARM_RESET:
            return (arg & 7, (arg >> 3) & 511)
        elif code == sc.RESET_NOW:
            which = arg & 7
            if arg & 8:
                which = sc.RESET_CORE
            if which & sc.RESET_CORE:
                self.reset_core()
            if which & sc.RESET_AXI:
                self.reset_axi()
                self.enable = False
        elif code == sc.HIST_RESET:
            reset = arg & 0xFF != 0xFF
            self.action_args[index] = self.checkpoint(index, history_word=True, clear=reset) << 8 | (arg & 0xFF)
            if reset:
                self.reset_axi()
        elif code == sc.TABLE_RESET:
            # the bench writes the word back before the next line
            self.reset_axi()
        elif code == sc.TABLE_CHECK:
            channel = arg & 3
            self.tables[channel] = self.table_sets[arg >> 2][channel]
        elif code == sc.TABLE_WORD:
            # the scene places the commit where the next line of the channel reads the new word
            channel = (arg >> 9) & 3
            word = arg & 511
            self.tables[channel] = list(self.tables[channel])
            self.tables[channel][word] = self.table_sets[1][channel][word]
        return None

    def checkpoint(self, index, history_word=False, clear=True):
        point = {
            "index": index,
            "known": 0x1F if self.counts_known else 0x18,
            "frame": self.frame_count,
            "drop": self.drop_count,
            "status": self.status,
            "pointers": list(self.history.pointer),
            "entries": [self.tracker.lock[e] << 31 | self.tracker.corrections[e] for e in range(self.entries)],
            "address": 0,
            "unwrap": 0,
            "position": 0,
        }
        if history_word:
            # reflector 0 of the line before the one whose records are in flight
            address = self.line_addresses[-2][0]
            point["address"] = address
            point["unwrap"] = self.history.unwrap[address]
            point["position"] = self.history.position[address]
        self.checkpoints.append(point)
        if clear:
            self.status = 0
            self.counts_known = True
        return len(self.checkpoints) - 1

    def history_words(self):
        """(select, address, value) of every history word the model knows, U first."""
        words = []
        for select, image in ((0, self.history.unwrap), (1, self.history.position)):
            words.extend((select, a, v) for a, v in enumerate(image) if v is not None)
        return words


def run(scene):
    return Chain(scene).run()
