#!/usr/bin/env python3
"""Write the testbench cases of huntite-lrx into tests/cases/.

Each case is a bench program, one PHY word stream per lane and the expected
reports per lane. The reports come from the reference model in lrx_model.py.
Run from the project root: python3 model/gen_cases.py [case ...]
"""

import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import lane as lane_model  # noqa: E402
import lrx_model as top  # noqa: E402

CASE_DIR = os.path.join("tests", "cases")

# clock identifiers of the bench
CORE = 4
PCLK = 5
CORE_NS = 7.1428
PCLK_NS = 20.0
RX_NS = 8.0

# reset masks of the bench
RESET_CORE = 0x01
RESET_APB = 0x20


def reset_rx(lane):
    return 0x02 << lane


RESET_ALL = 0x3F

# access flags of the bench
ERROR = 0x01
ANY_ERROR = 0x02
FORK = 0x04
NO_REPLY = 0x08
NONZERO = 0x10
RANGE = 0x20
SHOW = 0x40
NO_WAIT = 0x80


class Program:
    """Bench program: one 96-bit command a line."""

    OPCODES = {
        "end": 0x00, "clock": 0x01, "start": 0x02, "wait": 0x03, "wait_word": 0x04,
        "reset": 0x05, "trigger": 0x06, "write": 0x07, "read": 0x08, "phy": 0x09,
        "ready": 0x0A, "drain": 0x0B, "check_done": 0x0C, "figure_apb": 0x0D,
        "figure_fit": 0x0E, "poll": 0x0F, "step": 0x10, "watchdog": 0x11,
        "wait_apb": 0x12, "delay": 0x13, "quiet": 0x14, "irq": 0x15,
    }

    def __init__(self):
        self.lines = []
        self.steps = 0
        self.last_word = 0

    def emit(self, name, a=0, b=0, c=0, d=0, comment=""):
        word = (self.OPCODES[name] << 88) | ((a & 0xFF) << 80) | ((b & 0xFFFF) << 64)
        word |= ((c & 0xFFFFFFFF) << 32) | (d & 0xFFFFFFFF)
        text = f"{word:024x}"
        if comment:
            text += f"  // {comment}"
        self.lines.append(text)

    def clock(self, clock, period_ns, phase_ns=0.0):
        period = 0 if period_ns is None else int(round(period_ns * 1e6))
        self.emit("clock", a=clock, c=period, d=int(round(phase_ns * 1e6)),
                  comment=f"clock {clock} period {period_ns} ns phase {phase_ns:.3f} ns")

    def start(self):
        self.emit("start")

    def wait(self, clock, cycles):
        self.emit("wait", a=clock, c=cycles)

    def wait_word(self, lane, word):
        self.last_word = max(self.last_word, word)
        self.emit("wait_word", a=lane, c=word)

    def delay(self, ns):
        self.emit("delay", c=int(round(ns * 1e6)))

    def reset(self, mask, level):
        self.emit("reset", a=mask, b=level, comment=("release" if level else "assert") + f" {mask:02x}")

    def trigger(self, cycles=2, hold=False):
        self.emit("trigger", a=1 if hold else 0, c=cycles)

    def write(self, address, value, flags=0, comment=""):
        self.emit("write", a=flags, b=address, c=value, comment=comment)

    def read(self, address, expect=0, mask=0, flags=0, comment=""):
        self.emit("read", a=flags, b=address, c=expect, d=mask, comment=comment)

    def read_range(self, address, low, high, comment=""):
        self.emit("read", a=RANGE, b=address, c=low, d=high, comment=comment)

    def probe(self, address, cycles, write=False, value=0):
        self.emit("write" if write else "read", a=NO_REPLY, b=address, c=cycles, d=value)

    def poll(self, address, expect, mask, thousands=0):
        """Read until the masked value matches, for up to 1000 * thousands pclk cycles."""
        self.emit("poll", a=thousands, b=address, c=expect, d=mask)

    def irq(self, level):
        self.emit("irq", c=level)

    def wait_apb(self):
        self.emit("wait_apb")

    def phy_start(self, lanes=0xF):
        self.emit("phy", a=lanes)

    def phy_stop(self, lanes=0xF):
        self.emit("phy", a=lanes, b=1)

    def ready(self, percent):
        self.emit("ready", b=percent)

    def drain(self, cycles, phase=0xFFFF):
        self.emit("drain", b=phase, c=cycles)

    def quiet(self, cycles):
        """Wait until no report has arrived for this many core cycles."""
        self.emit("quiet", c=cycles)

    def check_done(self):
        self.emit("check_done")

    def figure_iteration(self):
        self.emit("figure_apb", a=0, b=top.PERF_ITER_MAX, c=0, d=0xFF)

    def show_fit_max(self):
        self.emit("figure_apb", a=1, b=top.PERF_FIT_MAX, c=0, d=0xFFF)

    def figure_fit(self, limit=0, figure=True):
        self.emit("figure_fit", a=0 if figure else 1, c=limit)

    def step(self, comment):
        self.steps += 1
        self.emit("step", c=self.steps, comment=comment)

    def watchdog(self, us):
        self.emit("watchdog", c=us)

    def end(self):
        self.emit("end")


class Stream:
    """Word stream of one lane PHY: samples, markers and valid gaps."""

    def __init__(self, length, baseline, sigma, rng):
        self.samples = np.clip(np.rint(rng.normal(baseline, sigma, 4 * length)), 0, 1023)
        self.samples = self.samples.astype(np.int64)
        self.baseline = baseline
        self.markers = np.zeros(length, dtype=bool)
        self.valid = np.ones(length, dtype=bool)

    def __len__(self):
        return len(self.markers)

    def flatten(self, first_word, last_word, value=None):
        value = self.baseline if value is None else value
        self.samples[4 * first_word:4 * last_word] = value

    def add_echo(self, sample, amplitude, code, width=0.6):
        """Add one coded return: a Gaussian pulse on every +1 chip of the code."""
        span = np.arange(-3, 19)
        shape = np.zeros(len(span))
        for chip in range(16):
            if (code >> chip) & 1:
                shape += np.exp(-0.5 * ((span - chip) / width) ** 2)
        first = sample - 3
        for offset, value in enumerate(shape):
            index = first + offset
            if 0 <= index < len(self.samples):
                self.samples[index] = min(1023, self.samples[index] + int(round(amplitude * value)))

    def word(self, index):
        data = 0
        for position in range(4):
            data |= int(self.samples[4 * index + position]) << (10 * position)
        return data

    def lines(self, length=None):
        out = []
        for i in range(min(len(self), length or len(self))):
            entry = self.word(i) | (int(self.markers[i]) << 40) | (int(self.valid[i]) << 41)
            out.append(f"{entry:011x}")
        out.append(f"{1 << 42:011x}")
        return out


def expected_lines(windows_reports, optional=(), measured=False, phases=None):
    """Expected entries of one lane from its list of report lists, window by window."""
    out = []
    for number, reports in enumerate(windows_reports):
        phase = phases[number] if phases else 0
        for index, report in enumerate(reports):
            flags = 0
            if number in optional:
                flags |= 0x01
            if index == 0:
                flags |= 0x02
                if measured:
                    flags |= 0x04
            out.append(f"{phase:02x}{number & 0xFFFF:04x}{flags:02x}{report:016x}")
    out.append(f"{0:06x}{0x08:02x}{0:016x}")
    return out


def write_case(name, program, streams, expected):
    header = f"// generated by model/gen_cases.py, case {name}; do not edit"
    # the streams end a little after the last word that the program waits for
    # or that a record can reach
    markers = [int(np.flatnonzero(stream.markers)[-1]) if stream.markers.any() else 0
               for stream in streams]
    length = max(program.last_word, max(markers) + 512) + 400
    os.makedirs(CASE_DIR, exist_ok=True)
    with open(os.path.join(CASE_DIR, f"{name}.program.hex"), "w") as out:
        out.write(header + "\n")
        out.write("\n".join(program.lines) + "\n")
    for lane in range(4):
        with open(os.path.join(CASE_DIR, f"{name}.lane{lane}.hex"), "w") as out:
            out.write(header + "\n")
            out.write("\n".join(streams[lane].lines(length)) + "\n")
        with open(os.path.join(CASE_DIR, f"{name}.expect{lane}.hex"), "w") as out:
            out.write(header + "\n")
            out.write("\n".join(expected[lane]) + "\n")


def balanced_code(rng):
    chips = rng.permutation([1] * 8 + [0] * 8)
    return int(sum(int(bit) << index for index, bit in enumerate(chips)))


class Case:
    """One bench run: clocks, streams, shots and the expected reports."""

    LEAD_WORDS = 12
    WATCHDOG_US = {"workload": 1600, "edges": 400, "burst": 400, "config": 800, "markers": 500,
                   "skew": 400, "backpressure": 2000, "resets": 800, "resets_core": 500,
                   "resets_random": 500, "resets_full": 400,
                   "pairing_enable": 500, "pairing_arm": 500, "pairing_late": 500,
                   "pairing_fault": 500, "pairing_twice": 500,
                   "pairing_enable_late": 500, "lane_clock": 4000}

    def __init__(self, name, seed, ppm=(0, 0, 0, 0), words=4000, sigma=2.0, gaps=0.0,
                 lead=LEAD_WORDS):
        self.name = name
        self.lead = lead
        self.rng = np.random.default_rng(seed)
        self.program = Program()
        self.periods = [RX_NS / (1.0 - value * 1e-6) for value in ppm]
        self.phases = [float(self.rng.uniform(0.0, RX_NS)) for _ in range(4)]
        baselines = [int(self.rng.integers(90, 140)) for _ in range(4)]
        self.streams = [Stream(words, baselines[lane], sigma, self.rng) for lane in range(4)]
        for stream in self.streams:
            stream.valid = self.rng.random(words) >= gaps
        self.deskew = top.Deskew()
        self.config = top.Config()
        # per lane: (word, record cfg or None, optional, phase) of every marker
        self.markers = [[] for _ in range(4)]
        self.lost = [set() for _ in range(4)]
        self.segments = [[0] for _ in range(4)]
        self.counts = {"skew_faults": 0, "overflows": 0, "no_shot": 0, "missing": 0}
        self.lane_counts = [dict(short=0, aborts=0, drops=0, windows=0, slips=0) for _ in range(4)]
        self.windows_total = 0
        self.resets = [[] for _ in range(4)]
        self.phase = 0
        self.paused = False
        # Windows that may or may not be captured widen the window and fit
        # counts to ranges, in the cases that ask for it.
        self.optional_windows = [0] * 4
        self.count_ranges = False

    # time base: lane-0 word index of the PHY streams
    def lane_word(self, lane, word0, offset_words=0.0):
        time = self.phases[0] + (word0 + offset_words) * self.periods[0]
        return int(np.ceil((time - self.phases[lane]) / self.periods[lane]))

    def setup(self, config, codes, code_base=0, ready=100):
        program = self.program
        self.power_up()
        self.load_templates(codes, code_base)
        self.configure(config)
        self.arm(code_base)
        program.ready(ready)
        program.phy_start()

    def power_up(self):
        """Clocks, every reset at once, and the first register file transfer."""
        program = self.program
        # about twice the simulated time of a passing run
        program.watchdog(self.WATCHDOG_US[self.name])
        for lane in range(4):
            program.clock(lane, self.periods[lane], self.phases[lane])
        program.clock(CORE, None, float(self.rng.uniform(0.0, CORE_NS)))
        program.clock(PCLK, PCLK_NS, float(self.rng.uniform(0.0, PCLK_NS)))
        program.reset(RESET_ALL, 0)
        program.start()
        program.wait(PCLK, 8)
        program.reset(RESET_ALL, 1)
        self.wait_ready()

    def wait_ready(self):
        self.program.step("wait for the core and the register transfer")
        self.program.poll(top.STATUS, 0, 0x3)

    def load_templates(self, codes, base):
        self.program.write(top.TPL_ADDR, base)
        for offset, code in enumerate(codes):
            self.program.write(top.TPL_DATA, code)
            self.deskew.templates[(base + offset) & 0xFF] = code

    def configure(self, config):
        for address, value in config.writes():
            self.program.write(address, value)
        self.config = config.copy()

    def arm(self, address):
        self.program.write(top.CODE_NEXT, address)
        self.deskew.set_code_next(address)

    def shot(self, word0, skew=(0, 0, 0, 0), echoes=(), lanes=0xF, missing=0,
             release=True, trigger=True, optional=False):
        """A shot triggered at lane-0 word word0, markers the case's lead later plus skew.

        echoes: (lane, record word, sample position, amplitude) tuples.
        optional: True, or a mask of lanes, whose windows may be missing.
        """
        if self.paused:
            self.resume()
        if trigger:
            self.program.wait_word(0, word0)
            self.program.trigger()
            shot = self.deskew.trigger()
        else:
            shot = None
        if shot is not None:
            assert shot.code_address in self.deskew.templates, "shot without a loaded template"
        positions = {}
        for lane in range(4):
            if not (lanes >> lane) & 1 or (missing >> lane) & 1:
                continue
            word = self.lane_word(lane, word0, self.lead + skew[lane])
            positions[lane] = word
            self.streams[lane].markers[word] = True
            self.streams[lane].valid[word] = True
            cfg = None
            if shot is not None and release and (self.config.lane_enable >> lane) & 1:
                cfg = top.record_cfg(shot, self.config, lane)
            lane_optional = bool(optional) if isinstance(optional, bool) else bool((optional >> lane) & 1)
            self.markers[lane].append((word, cfg, lane_optional, self.phase))
        for lane, offset, position, amplitude in echoes:
            if lane in positions:
                code = shot.code if shot is not None else 0
                self.streams[lane].add_echo(4 * (positions[lane] + offset) + position, amplitude, code)
        return shot, positions

    # resets at their minimum lengths (the huntite-lrx interface specification, Resets):
    # 5 core cycles, 16 core cycles and 4 pclk cycles
    RX_RESET_NS = 5 * CORE_NS
    RX_FIRST_EDGE = 4
    CORE_RESET_NS = 16 * CORE_NS
    APB_RESET_NS = 4 * PCLK_NS

    def rx_reset(self, lane, word, gap=12):
        """rx reset of one lane asserted at its word `word`, released 5 words later.

        The PHY sends no word in the `gap` words before the reset, so the
        elastic buffer is empty when it comes and the model knows the last
        word the lane took. The release falls between two rx_clk edges while
        word + 4 is on the pins, so the word taken at edge k after it is
        word + 3 + k.
        """
        program = self.program
        program.step(f"rx reset of lane {lane} at its word {word}")
        program.wait_word(lane, word)
        program.delay(40.0 - self.RX_RESET_NS)
        program.reset(reset_rx(lane), 0)
        program.wait_word(lane, word + 5)
        program.reset(reset_rx(lane), 1)
        first = word + 3 + self.RX_FIRST_EDGE
        self.streams[lane].valid[word - gap:word] = False
        self.resets[lane].append(word)
        self.lost[lane].update(range(word, first))
        return first

    def markers_without_shot(self, positions):
        """Markers that the deskew control drops with its queue empty count
        once for each enabled lane, also when several go in one cycle."""
        for lane in positions:
            if (self.config.lane_enable >> lane) & 1:
                self.counts["no_shot"] += 1

    def pause(self, word0):
        """Stop the PHYs from lane-0 word word0 on, between records.

        A pause shifts every lane by the same time, so markers placed after it
        keep their skew to within one word.
        """
        self.program.wait_word(0, word0)
        self.program.phy_stop()
        self.paused = True

    def pause_now(self):
        self.program.phy_stop()
        self.paused = True

    def resume(self):
        self.program.phy_start()
        self.paused = False

    def sync(self, word0, cycles=300000):
        """Pause the PHYs at word0 and wait for every report of the shots so
        far, then start a new phase."""
        self.pause(word0)
        self.program.step(f"reports of phase {self.phase}")
        self.program.drain(cycles, self.phase)
        self.phase += 1

    def core_reset(self, word0, first_access=True):
        """Core reset alone at lane-0 word word0, at its minimum length."""
        program = self.program
        program.step(f"core reset at word {word0}")
        if not self.paused:
            program.wait_word(0, word0)
        program.reset(RESET_CORE, 0)
        program.delay(self.CORE_RESET_NS)
        program.reset(RESET_CORE, 1)
        # the PHYs wait while the register file is sent again
        self.pause_now()
        if first_access:
            # the pclk copy is taken from the released core reset, so it is
            # still asserted when this access is sampled
            program.read(top.CODE_NEXT, 0, 0, flags=ERROR, comment="first cycle after core reset")
        self.wait_ready()
        self.after_core_reset(word0)

    def after_core_reset(self, word0):
        """Model side of a core reset at lane-0 word word0: the lanes start
        over, the shot numbering restarts and the counters are cleared."""
        for lane in range(4):
            self.segments[lane].append(self.lane_word(lane, word0))
        self.deskew.core_reset()
        self.counts = {"skew_faults": 0, "overflows": 0, "no_shot": 0, "missing": 0}

    def apb_reset(self):
        """presetn alone at its minimum length; the register file then holds
        its reset values and is sent to the core again."""
        program = self.program
        program.step("presetn")
        program.reset(RESET_APB, 0)
        program.delay(self.APB_RESET_NS)
        program.reset(RESET_APB, 1)
        self.config = top.Config()

    def expected(self, measured=False):
        """Reports of every lane from the model, with optional windows marked."""
        lines = []
        self.lane_reports = [None] * 4
        for lane in range(4):
            windows = []
            optional = set()
            fates = {word: (cfg, flag, phase) for word, cfg, flag, phase in self.markers[lane]}
            phases = []
            for first, last in self.segment_ranges(lane):
                words, records = self.segment_input(lane, first, last)
                optional_seq = set()
                phase_of_seq = {}
                for index in range(first, last):
                    if not self.streams[lane].valid[index] or index in self.lost[lane]:
                        continue
                    if self.streams[lane].markers[index] and index in fates:
                        cfg, flag, phase = fates[index]
                        if isinstance(cfg, dict):
                            phase_of_seq[cfg["shot_seq"]] = phase
                            if flag:
                                optional_seq.add(cfg["shot_seq"])
                reports, headers, counts = top.lane_reports(words, records, lane)
                for window_reports, header in zip(reports, headers):
                    seq = top.header_seq(header)
                    if seq in optional_seq:
                        optional.add(len(windows))
                    phases.append(phase_of_seq.get(seq, 0))
                    windows.append(window_reports)
                # a core reset clears the counters, so only the last segment counts
                if (first, last) == self.segment_ranges(lane)[-1]:
                    self.windows_total += counts["windows"]
                    for name, value in counts.items():
                        self.lane_counts[lane][name] += value
            lines.append(expected_lines(windows, optional, measured, phases))
            self.optional_windows[lane] = len(optional)
            self.lane_reports[lane] = windows
        return lines

    def segment_input(self, lane, first, last):
        """Words that reach the lane's core side between two core resets, and
        the fate of every marker among them."""
        fates = {word: cfg for word, cfg, _, _ in self.markers[lane]}
        words = []
        records = []
        for index in range(first, last):
            if index in self.resets[lane]:
                words.append(top.RX_RESET)
            if not self.streams[lane].valid[index] or index in self.lost[lane]:
                continue
            marker = bool(self.streams[lane].markers[index])
            words.append((self.streams[lane].word(index), marker))
            if marker:
                records.append(fates.get(index))
        return words, records

    def last_record_peak(self, lane):
        """Largest correlation over the real words of the lane's last record."""
        first, last = self.segment_ranges(lane)[-1]
        words, records = self.segment_input(lane, first, last)
        model = lane_model.Lane(lane=lane)
        outputs = []
        capture_step = model.capture.step

        def spy(out):
            if out.first:
                outputs.clear()
            outputs.append(out)
            capture_step(out)

        model.capture.step = spy
        model.run(words, records)
        return max(max(out.corr) for out in outputs if not out.pad)

    def window_count(self, lane, last_offset=None):
        """Windows of the lane's last segment, optionally with another offset
        for its last record."""
        first, last = self.segment_ranges(lane)[-1]
        words, records = self.segment_input(lane, first, last)
        if last_offset is not None:
            position = max(number for number, cfg in enumerate(records) if isinstance(cfg, dict))
            records[position] = dict(records[position], thr_offset=last_offset)
        return lane_model.run(words, records, lane)["window_count"]

    def segment_ranges(self, lane):
        bounds = self.segments[lane] + [len(self.streams[lane])]
        return [(bounds[i], bounds[i + 1]) for i in range(len(bounds) - 1)]

    def counter(self, address, value, comment, flags=0):
        """Read a counter: an exact value, "nonzero", a (low, high) range, or None
        when it is not checked."""
        if value is None:
            self.program.read(address, 0, 0, flags=flags, comment=comment + " (not checked)")
        elif isinstance(value, tuple):
            self.program.read_range(address, value[0], value[1], comment=comment + " (range)")
        elif value == "nonzero":
            self.program.read(address, 0, 0xFFFF, flags=flags | NONZERO,
                              comment=comment + " (nonzero)")
        else:
            self.program.read(address, value, 0xFFFF, flags=flags, comment=comment)

    def check_counters(self, fits=None, show=False):
        self.program.step("status counters")
        counters = []
        for lane in range(4):
            counts = self.lane_counts[lane]
            for name in ("slips", "short", "aborts", "drops", "windows"):
                value = counts[name]
                if name == "windows" and self.count_ranges and self.optional_windows[lane]:
                    value = (value - self.optional_windows[lane], value)
                counters.append((top.lane_counter(lane, name), value, f"lane {lane} {name}"))
        if fits is not None and self.count_ranges and sum(self.optional_windows):
            fits = (fits - sum(self.optional_windows), fits)
        counters += [
            (top.SKEW_FAULTS, self.counts["skew_faults"], "skew faults"),
            (top.QUEUE_OVERFLOWS, self.counts["overflows"], "queue overflows"),
            (top.MARKERS_NO_SHOT, self.counts["no_shot"], "markers without shot"),
            (top.MISSING_MARKERS, self.counts["missing"], "missing markers"),
            (top.FITS, fits, "fits"),
        ]
        for address, value, comment in counters:
            self.counter(address, value, comment, flags=SHOW if show else 0)
        self.program.read(top.REPORT_LEVEL, 0, 0x1FF, comment="report level")

        # the traffic has ended, so every read above has left its counter at 0
        self.program.step("status counters read again")
        for address, value, comment in counters:
            if value is not None:
                self.counter(address, 0, comment + " after its read")

    def finish(self, drain_cycles=400000, measured=False, figures=False, fits=True, tail=None,
               show=False):
        """Drain, check the counters and write the case. tail() adds steps
        that come after the checked part of the run."""
        expected = self.expected(measured)
        program = self.program
        program.step("drain the reports")
        program.drain(drain_cycles)
        program.quiet(2000)
        program.check_done()
        self.check_counters(self.windows_total if fits else None, show)
        if figures:
            program.figure_fit()
            program.figure_iteration()
            program.show_fit_max()
            # An iteration takes 128 to 160 cycles and a fit six of them. The
            # fit's bound leaves 40 cycles for its reports, as a plausibility check.
            program.read_range(top.PERF_ITER_MAX, 128, 160, comment="longest iteration")
            program.read_range(top.PERF_FIT_MAX, 6 * 128, 6 * 160 + 40, comment="longest fit")
        if tail:
            tail()
        program.end()
        write_case(self.name, program, self.streams, expected)
        return expected


def standard_config(shot_words=320, pre_words=2, thr_scale=8, thr_offset=48, min_amp=0):
    config = top.Config(marker_wait=400, min_amp=min_amp)
    for item in config.lanes:
        item.shot_words = shot_words
        item.pre_words = pre_words
        item.thr_scale = thr_scale
        item.thr_offset = thr_offset
    return config


def random_echoes(rng, lanes, record_words, count, low=20, high=120):
    echoes = []
    for lane in lanes:
        offsets = sorted(rng.choice(np.arange(8, record_words - 24, 12), count, replace=False))
        for offset in offsets:
            echoes.append((lane, int(offset), int(rng.integers(0, 4)), int(rng.integers(low, high))))
    return echoes


def case_workload():
    """Four lane clocks 0 to 200 ppm slow, up to 8 words of skew, fitter saturated."""
    case = Case("workload", seed=11, ppm=(0, 67, 133, 200), words=3000)
    codes = [balanced_code(case.rng) for _ in range(16)]
    record = 320
    case.setup(standard_config(shot_words=record), codes, code_base=0x40)
    word = 40
    previous = None
    for number in range(6):
        skew = [int(value) for value in case.rng.integers(0, 9, 4)]
        if number % 2:
            # One record length after the previous shot, the slowest lane
            # meets its next marker one word early, inside the record.
            skew[3] = previous + record - 1 - case.lane_word(3, word, Case.LEAD_WORDS)
            assert 0 <= skew[3] <= 8
        shot, positions = case.shot(word, skew=skew, echoes=random_echoes(case.rng, range(4), record, 4))
        previous = positions[3]
        word += record if number % 2 == 0 else record + 40
    case.finish(measured=True, figures=True)


def case_edges():
    """Echoes at both record edges, padding against the MAD, and an echo right
    after a captured window."""
    case = Case("edges", seed=12, words=1200)
    codes = [balanced_code(case.rng) for _ in range(16)]
    record = 256
    config = standard_config(shot_words=record)
    config.lanes[0].pre_words = 7
    config.lanes[1].pre_words = 0
    config.lanes[2].pre_words = 2
    # a high offset on lane 2 keeps the code's sidelobes below the threshold,
    # so each of its echoes opens exactly one window at the echo's own word
    config.lanes[2].thr_offset = 300
    # Lane 3 is noisy and has a low offset: a MAD collapsed by the padding
    # would open windows on noise at the start of every record.
    config.lanes[3].thr_scale = 14
    config.lanes[3].thr_offset = 0
    case.streams[3] = Stream(len(case.streams[3]), 120, 6.0, case.rng)
    case.setup(config, codes)
    word = 40
    for number in range(3):
        echoes = [
            # first 11 words, lane 0 with 7 words before the candidate
            (0, 0, 1, 60), (0, 5, 2, 50), (0, 10, 3, 70),
            # last 11 words, lane 1
            (1, record - 11, 0, 60), (1, record - 6, 2, 80), (1, record - 4, 0, 90),
            # a second echo peaking 6 words after the first candidate, lane 2
            (2, 100, 1, 60), (2, 106, 1, 60),
            # one clear echo in the noisy lane
            (3, 128, 2, 150),
        ]
        case.shot(word, echoes=echoes)
        word += record + 60
    case.finish()


def case_burst():
    """One saturated lane, and the windows at the end of a burst."""
    case = Case("burst", seed=13, words=1000)
    codes = [balanced_code(case.rng) for _ in range(16)]
    record = 320
    case.setup(standard_config(shot_words=record), codes)
    word = 40
    for number in range(2):
        case.shot(word, echoes=random_echoes(case.rng, [1], record, 12, low=60))
        word += record + 40
    # end of the burst: one window in lane 2 and no record after it
    case.shot(word, echoes=[(2, 150, 1, 80)])
    expected = case.expected(measured=True)
    assert len(case.lane_reports[1]) <= 32, "lane 1 would drop windows"
    program = case.program
    program.step("drain the reports")
    program.drain(300000)
    program.quiet(2000)
    program.check_done()
    # one lane alone must keep the fitter as busy as four
    program.figure_fit(limit=965, figure=False)
    case.check_counters(case.windows_total)
    program.end()
    write_case(case.name, program, case.streams, expected)


def case_config():
    """Configuration written in every record phase, presetn alone in each
    cycle of a register transfer, and an odd threshold offset."""
    # Lane 0's last threshold is its offset alone, one above the largest
    # correlation of its record, so that the offset's LSB decides whether a
    # window opens. The offset must be odd, so the echo is raised until the
    # peak is even.
    amplitude = 70
    while build_config(amplitude) % 2:
        amplitude += 1
    build_config(amplitude, build_config(amplitude) + 1)


def build_config(amplitude, odd_offset=None):
    case = Case("config", seed=14, words=4000)
    codes = [balanced_code(case.rng) for _ in range(16)]
    lengths = [320, 288, 256, 320, 192, 300, 224]
    case.setup(standard_config(shot_words=lengths[0]), codes)
    program = case.program
    program.step("ID after reset")
    program.read(top.ID, top.ID_VALUE, 0xFFFFFFFF, flags=NO_WAIT)
    lead = Case.LEAD_WORDS
    # write start relative to the shot's trigger word; every write belongs to the next record
    phases = [
        ("between records", lambda length: lead + length + 40),
        ("at the marker", lambda length: lead),
        ("early in the record", lambda length: lead + 40),
        ("in mid-record", lambda length: lead + 250),
        ("in the last words", lambda length: lead + length - 20),
        ("in the padding", lambda length: lead + length + 2),
    ]
    word = 40
    for number, (name, offset) in enumerate(phases):
        length = lengths[number]
        case.shot(word, echoes=random_echoes(case.rng, range(4), length, 1))
        program.wait_word(0, word + offset(length))
        program.step(f"configuration written {name}")
        new = case.config.copy()
        for item in new.lanes:
            item.shot_words = lengths[number + 1]
            item.thr_offset = 40 + 4 * number
        for lane in range(4):
            program.write(top.lane_record(lane), new.lanes[lane].record_value())
            program.write(top.lane_threshold(lane), new.lanes[lane].threshold_value())
        case.config = new
        word += length + 260
    case.shot(word, echoes=random_echoes(case.rng, range(4), lengths[-1], 1))
    word += lengths[-1] + 60
    # presetn sends MIN_AMP's reset value, so the fitter must be idle first
    case.sync(word)

    # presetn alone in each pclk cycle of a core register write
    for cycle in range(10):
        program.step(f"presetn in cycle {cycle} of a register transfer")
        program.write(top.lane_threshold(0), 0x00200077, flags=FORK)
        program.wait(PCLK, cycle)
        case.apb_reset()
        program.wait_apb()
        case.wait_ready()
        defaults = top.Config()
        program.read(top.lane_threshold(0), defaults.lanes[0].threshold_value(), 0xFFFFFFFF)
        program.read(top.lane_record(0), defaults.lanes[0].record_value(), 0xFFFFFFFF)
    # ID is a pclk register, but a transfer in the first cycle after presetn
    # still waits until the slave takes transfers again
    case.apb_reset()
    program.read(top.ID, top.ID_VALUE, 0xFFFFFFFF, comment="first cycle after presetn")
    case.wait_ready()

    # the first access after presetn waits for the register transfer
    program.step("access in the first cycle after presetn")
    program.reset(RESET_APB, 0)
    program.delay(Case.APB_RESET_NS)
    program.reset(RESET_APB, 1)
    program.write(top.MIN_AMP, 0)
    program.read(top.MIN_AMP, 0, 0xFFF)
    # components below 40 codes (MIN_AMP is unsigned 10.2) are not reported
    config = standard_config(shot_words=256, min_amp=40 << 2)
    config.lanes[0].thr_scale = 0
    config.lanes[0].thr_offset = 0xFFFF if odd_offset is None else odd_offset
    case.configure(config)
    program.read(top.lane_record(3), config.lanes[3].record_value(), 0xFFFFFFFF)

    program.step("error responses")
    program.write(0x200, 0x1, flags=ERROR)
    program.read(0xFFC, 0, 0, flags=ERROR)
    # mapped registers seen through the upper address bits
    program.read(0x400 | top.STATUS, 0, 0, flags=ERROR)
    program.read(0x800 | top.TPL_ADDR, 0, 0, flags=ERROR)
    program.write(0x800 | top.IRQ_ENABLE, 0xFF, flags=ERROR)
    program.write(0x800 | top.lane_threshold(0), 0x00300030, flags=ERROR)
    program.read(top.IRQ_ENABLE, 0, 0xFF)
    program.read(top.lane_threshold(0), config.lanes[0].threshold_value(), 0xFFFFFFFF)
    program.write(top.STATUS, 0, flags=ERROR)
    program.write(top.ID, 0xFFFFFFFF, flags=ERROR | NO_WAIT)
    program.read(top.ID, top.ID_VALUE, 0xFFFFFFFF, flags=NO_WAIT)
    program.write(top.lane_counter(0, "slips"), 0, flags=ERROR)
    program.write(top.PERF_ITER_MAX, 0, flags=ERROR)
    program.write(top.lane_record(1), 2 << 16, flags=ERROR)
    program.write(top.lane_record(1), 4097 | (2 << 16), flags=ERROR)
    program.read(top.lane_record(1), config.lanes[1].record_value(), 0xFFFFFFFF)
    program.write(top.lane_record(1), 4096 | (7 << 16))
    program.read(top.lane_record(1), 4096 | (7 << 16), 0xFFFFFFFF)
    program.write(top.lane_record(1), config.lanes[1].record_value())

    program.step("shot after the presetn tests, with MIN_AMP and an odd offset on lane 0")
    word += 20
    case.shot(word, echoes=random_echoes(case.rng, range(4), 256, 3) + [(0, 130, 2, amplitude)])
    if odd_offset is None:
        return case.last_record_peak(0)
    assert case.window_count(0) < case.window_count(0, odd_offset - 1), "the offset's LSB decides nothing"

    # after the checked traffic, because a core reset clears the counters
    def id_in_core_reset():
        program.step("ID during and after a core reset")
        program.reset(RESET_CORE, 0)
        program.read(top.ID, top.ID_VALUE, 0xFFFFFFFF, flags=NO_WAIT)
        program.poll(top.STATUS, 1, 0x1)
        program.read(top.ID, top.ID_VALUE, 0xFFFFFFFF, flags=NO_WAIT)
        program.read(top.CODE_NEXT, 0, 0, flags=ERROR)
        program.reset(RESET_CORE, 1)
        program.read(top.ID, top.ID_VALUE, 0xFFFFFFFF, flags=NO_WAIT, comment="first cycle after core reset")
        case.wait_ready()

    case.finish(tail=id_in_core_reset)


def case_markers():
    """Lost markers, queue overflow, template reads against trigger reads, the
    template address across a core reset, and a trigger held high through the
    reset."""
    case = Case("markers", seed=15, words=3600)
    codes = [balanced_code(case.rng) for _ in range(16)]
    record = 256
    config = standard_config(shot_words=record)
    config.marker_wait = 200
    case.setup(config, codes, code_base=0x20)
    program = case.program
    word = 40
    case.shot(word, echoes=random_echoes(case.rng, range(4), record, 1))
    word += record + 80
    program.step("a shot whose markers never arrive")
    case.shot(word, missing=0xF)
    case.counts["missing"] += 1
    word += record + 80
    case.shot(word, echoes=random_echoes(case.rng, range(4), record, 1))
    word += record + 80
    program.step("three triggers with no markers: the third overflows the queue")
    program.wait_word(0, word)
    for number in range(3):
        program.trigger()
        program.wait(CORE, 3)
        case.deskew.trigger(overflow=(number == 2))
    case.counts["overflows"] += 1
    case.counts["missing"] += 2
    word += 300
    case.shot(word, echoes=random_echoes(case.rng, range(4), record, 1))
    word += record + 80
    case.sync(word)

    # Every trigger read lands next to an APB read of the template SRAM, so each
    # read must still return its own address. The shots retire as missing at once.
    program.step("template reads while trigger edges come every second cycle")
    assert len(set(codes)) == len(codes)
    program.write(top.MARKER_WAIT, 1)
    program.write(top.TPL_ADDR, 0x20)
    case.arm(0x28)
    for number in range(4):
        program.read(top.TPL_DATA, codes[number], 0xFFFF, flags=FORK)
        for _ in range(24):
            program.trigger(cycles=1)
            case.deskew.trigger()
        program.wait_apb()
    program.wait(CORE, 20)
    program.read(top.CODE_NEXT, 0x100 | case.deskew.code_next, 0x1FF)
    program.read(top.TPL_ADDR, 0x24, 0xFF)
    program.read(top.QUEUE_OVERFLOWS, comment="(not checked)")
    program.read(top.MISSING_MARKERS, 0, 0xFFFF, flags=NONZERO)
    program.write(top.MARKER_WAIT, config.marker_wait)

    program.step("template reads with the core clock at 40 MHz")
    program.clock(CORE, 25.0)
    for number in range(4, 8):
        program.read(top.TPL_DATA, codes[number], 0xFFFF)
    program.read(top.lane_threshold(1), config.lanes[1].threshold_value(), 0xFFFFFFFF)
    program.clock(CORE, None)

    program.step("trigger held high through a core reset")
    program.trigger(hold=True)
    case.core_reset(word)
    case.arm(0x25)
    program.wait(CORE, 20)
    program.emit("trigger", a=0, c=0)
    program.read(top.CODE_NEXT, 0x125, 0x1FF)
    word += 20
    for number in range(2):
        case.shot(word, echoes=random_echoes(case.rng, range(4), record, 1))
        word += record + 80
    case.sync(word)

    program.step("triggers after a core reset are ignored until CODE_NEXT is written")
    case.core_reset(word)
    word += 20
    _, positions = case.shot(word, trigger=False)
    program.wait_word(0, word)
    program.trigger()
    case.markers_without_shot(positions)
    word += record + 80
    program.read(top.CODE_NEXT, 0x000, 0x100)
    case.arm(0x27)
    case.shot(word, echoes=random_echoes(case.rng, range(4), record, 1))
    word += record + 80

    program.step("lane 2 disabled: its marker is dropped without a count")
    program.wait_word(0, word - 40)
    program.write(top.LANE_ENABLE, 0xB)
    case.config.lane_enable = 0xB
    case.shot(word, echoes=random_echoes(case.rng, range(4), record, 2))
    case.finish()


def case_skew():
    """Skew of exactly 8 words, and beyond the limit, with gaps in rx_valid."""
    case = Case("skew", seed=16, ppm=(200, 0, 133, 67), words=2600, gaps=0.02)
    codes = [balanced_code(case.rng) for _ in range(16)]
    record = 256
    case.setup(standard_config(shot_words=record), codes)
    program = case.program
    word = 40
    for skew in ((0, 8, 0, 8), (8, 0, 8, 0), (0, 0, 0, 8)):
        case.shot(word, skew=skew, echoes=random_echoes(case.rng, range(4), record, 1))
        word += record + 60
    program.write(top.IRQ_ENABLE, 0x01)
    program.irq(0)
    # Lane 2 then owes the faulted shot a marker, so its late marker is
    # dropped without a count.
    program.step("lane 2 40 words late: a skew fault, then its late marker pays its debt")
    case.shot(word, skew=(0, 0, 40, 0), release=False)
    case.counts["skew_faults"] += 1
    word += record + 100
    program.wait_word(0, word - 20)
    program.irq(1)
    program.read(top.IRQ_STATUS, 0x01, 0x7F)
    program.write(top.IRQ_STATUS, 0x01)
    program.irq(0)
    program.read(top.IRQ_STATUS, 0x00, 0x7F)
    case.shot(word, skew=(8, 8, 0, 0), echoes=random_echoes(case.rng, range(4), record, 1))
    word += record + 100

    # The read sides fall behind by about 10 words a microsecond while the
    # core clock runs at 115 MHz. After 250 words every buffer holds about 20
    # words more than its steady state, which still fits, so nothing may slip.
    program.step("core clock at 115 MHz for 250 words in mid-record")
    case.shot(word, echoes=random_echoes(case.rng, range(4), record, 2))
    program.wait_word(0, word + Case.LEAD_WORDS + 20)
    program.clock(CORE, 8.6957, 0.0)
    program.wait_word(0, word + Case.LEAD_WORDS + 270)
    program.clock(CORE, None, 0.0)
    word += record + 100

    # Last, the core clock is slowed to 100 MHz for a shot on flat samples,
    # so that every elastic buffer fills and slips.
    for lane in range(4):
        marker = case.lane_word(lane, word, Case.LEAD_WORDS)
        case.streams[lane].flatten(marker - 20, marker + 2 * record)
    case.pause(word - 60)

    # Every slip must count exactly once. Lane 0 runs alone up to its marker
    # of the last shot and stops there until its buffer is empty. The shot is
    # triggered, the core clock slowed to 50 MHz, and lane 0 sends its marker
    # and the words behind it up to the 35th valid one. With no other lane's
    # marker, lane 0 holds its marker until the skew fault 16 core cycles
    # after it is seen. At 50 MHz the marker reaches the buffer's head within
    # about 12 words and the hold lasts past the 35th word. Once the head
    # holds the marker the buffer takes 32 words, so exactly 3 slip. No lane
    # has slipped before (the counters read 0 above), so the slip count
    # starts from 0.
    markers = [case.lane_word(lane, word, Case.LEAD_WORDS) for lane in range(4)]
    behind = [index for index in range(markers[0] + 1, len(case.streams[0]))
              if case.streams[0].valid[index]]
    stop = behind[34] + 1

    def slips():
        program.step("lane 0 alone: 35 words behind its held marker, 3 slips")
        program.phy_start(0x1)
        program.wait_word(0, markers[0])
        program.phy_stop(0x1)
        program.wait(CORE, 50)
        program.trigger()
        program.wait(CORE, 10)
        program.clock(CORE, 20.0, 0.0)
        program.phy_start(0x1)
        program.wait_word(0, stop)
        program.phy_stop(0x1)
        program.wait(CORE, 40)
        program.clock(CORE, None, 0.0)
        program.wait(CORE, 100)
        program.read(top.lane_counter(0, "slips"), 3, 0xFFFF, comment="lane 0 slips")
        program.read(top.SKEW_FAULTS, 1, 0xFFFF, comment="skew faults")
        # the other lanes' debts to that shot end at MARKER_WAIT
        program.wait(CORE, case.config.marker_wait)

        program.step("core clock at 100 MHz: every lane slips")
        program.clock(CORE, 10.0, 0.0)
        for lane in range(4):
            case.streams[lane].markers[markers[lane]] = True
            case.streams[lane].valid[markers[lane]] = True
        program.phy_start()
        program.trigger()
        program.wait_word(0, word + 2 * record)
        for lane in range(4):
            program.read(top.lane_counter(lane, "slips"), 0, 0xFFFF, flags=NONZERO)
        program.read(top.IRQ_STATUS, 0x10, 0x10)
        program.quiet(1000)

    case.finish(tail=slips)


def case_backpressure():
    """Report stream back-pressure: a full report FIFO stalls the fitter, lane
    0 drops candidates behind it, then the stream is taken at random."""
    case = Case("backpressure", seed=17, words=2000)
    codes = [balanced_code(case.rng) for _ in range(16)]
    record = 320
    case.setup(standard_config(shot_words=record), codes, ready=0)
    program = case.program
    word = 40
    # Lane 0 gets more windows than its two banks and the fitter's store can
    # hold. Which of them are dropped depends on when the banks change
    # hands, so its windows are optional.
    for number in range(4):
        echoes = random_echoes(case.rng, [1, 2, 3], record, 5, low=40)
        echoes += random_echoes(case.rng, [0], record, 20, low=60)
        case.shot(word, echoes=echoes, optional=0x1)
        word += record + 60
    case.pause(word)
    expected = case.expected()
    reports = sum(len(window) for lane in case.lane_reports for window in lane)
    assert reports > 300, "too few reports to fill the FIFO"
    assert len(case.lane_reports[0]) > 75, "too few windows to overflow lane 0"
    program.step("stream stopped until the report FIFO is full")
    program.poll(top.REPORT_LEVEL, 256, 0x1FF, thousands=60)
    program.wait(CORE, 3000)
    program.read(top.REPORT_LEVEL, 256, 0x1FF)
    program.read(top.lane_counter(0, "drops"), 0, 0xFFFF, flags=NONZERO)
    program.read(top.IRQ_STATUS, 0x40, 0x40)
    program.ready(30)
    program.step("drain the reports")
    program.drain(400000)
    program.quiet(2000)
    program.check_done()
    # the drops were read, and so cleared, while the fitter stalled
    case.lane_counts[0]["drops"] = None
    case.lane_counts[0]["windows"] = "nonzero"
    case.check_counters(None)
    program.end()
    write_case(case.name, program, case.streams, expected)


def case_resets():
    """Each reset alone in mid-traffic at its minimum length, with an access in
    the first cycle after it."""
    case = Case("resets", seed=18, words=7000)
    codes = [balanced_code(case.rng) for _ in range(16)]
    record = 320
    config = standard_config(shot_words=record)
    config.marker_wait = 300
    case.setup(config, codes)
    program = case.program
    word = 40

    # rx reset of each lane late in a record, then a legal 8-word skew with
    # the reset lane first or last
    for lane in range(4):
        # the echo at word 262 leaves a window open when the reset comes
        echoes = [(lane, 40, 1, 80), (lane, 150, 2, 60), (lane, 262, 1, 80)]
        shot, positions = case.shot(word, echoes=echoes)
        abort_word = positions[lane] + 280
        first = case.rx_reset(lane, abort_word)
        skew = [8, 8, 8, 8] if lane < 2 else [0, 0, 0, 0]
        skew[lane] = 0 if lane < 2 else 8
        # the reset lane's next marker comes 3 words after its first accepted word
        following = word + (first - positions[lane]) + 3
        case.shot(following, skew=tuple(skew), echoes=random_echoes(case.rng, range(4), record, 1))
        word = following + record + 60

    program.read(top.IRQ_STATUS, 0x20, 0x20, comment="abort seen")

    program.step("rx reset while lane 1 holds its marker")
    shot, positions = case.shot(word, skew=(8, 0, 8, 8), release=False)
    case.rx_reset(1, positions[1] + 2, gap=0)
    case.counts["skew_faults"] += 1
    word += record + 60

    program.step("rx reset of lane 2 between records, with markers around the first word")
    first = case.rx_reset(2, case.lane_word(2, word))
    # The marker on the word before the first accepted one must be lost, and
    # the record starts on the marker of the first accepted word.
    case.streams[2].markers[first - 1] = True
    word = word + (first - case.lane_word(2, word)) - Case.LEAD_WORDS
    shot, positions = case.shot(word, lanes=0xB, echoes=random_echoes(case.rng, [0, 1, 3], record, 1))
    case.streams[2].markers[first] = True
    case.markers[2].append((first, top.record_cfg(shot, case.config, 2), False, case.phase))
    case.streams[2].add_echo(4 * (first + 60) + 1, 80, shot.code)
    word += record + 60
    program.step("presetn in mid-record, with transfers tried while it is low")
    case.shot(word, echoes=random_echoes(case.rng, range(4), record, 1))
    program.wait_word(0, word + 100)
    program.reset(RESET_APB, 0)
    program.probe(top.IRQ_ENABLE, 4, write=True, value=0xFF)
    program.probe(top.lane_record(2), 4, write=True, value=0x00010010)
    program.reset(RESET_APB, 1)
    case.config = top.Config()
    program.read(top.lane_record(1), top.Config().lanes[1].record_value(), 0xFFFFFFFF,
                 comment="first cycle after presetn: waits for the transfer")
    program.read(top.IRQ_ENABLE, 0, 0xFF)
    program.read(top.lane_record(2), top.Config().lanes[2].record_value(), 0xFFFFFFFF)
    word += record + 60
    case.pause(word)
    case.configure(config)
    word += 20
    case.shot(word, echoes=random_echoes(case.rng, range(4), record, 1))
    case.finish()


def rx_reset_sweep(case):
    """Lane 0 alone, with an rx reset swept in 2 ns steps across the release
    of its marker, each followed by a record with one echo. Returns the next
    free lane-0 word.

    Each reset meets the marker held, the release or the record's first
    words, so that record is lost or aborted, and the record after it must
    still carry its own shot. The samples are flat apart from the echoes, and
    an echo leaves the threshold's sums 64 words after it, well before the
    record ends. The threshold's history is therefore the same however many
    words got through, and the model treats every swept marker as held.
    """
    program = case.program
    record = case.config.lanes[0].shot_words
    word = 40
    steps = 12
    last = word + record + 60 + steps * 300
    case.streams[0].flatten(0, last + 40)
    program.step("lane 0 alone, rx reset swept across the release")
    case.shot(word)
    word += record + 60
    for step in range(steps):
        if case.deskew.code_next not in case.deskew.templates:
            case.arm(0)
        _, positions = case.shot(word)
        marker = positions[0]
        case.markers[0][-1] = (marker, lane_model.HELD, False, case.phase)
        program.wait_word(0, marker)
        program.delay(64.0 + 2.0 * step)
        program.reset(reset_rx(0), 0)
        program.delay(Case.RX_RESET_NS)
        program.reset(reset_rx(0), 1)
        case.resets[0].append(marker + 1)
        case.lost[0].update(range(marker + 1, marker + 16))
        # A shot whose marker was lost before the release is retired after
        # MARKER_WAIT, before this trigger.
        if case.deskew.code_next not in case.deskew.templates:
            case.arm(0)
        case.shot(word + 120, echoes=[(0, 16, 1, 80)])
        word += 300
    # The counts depend on where each reset fell, and the reads clear them.
    program.wait(CORE, 200)
    program.read(top.lane_counter(0, "aborts"), 0, 0xFFFF, flags=NONZERO)
    program.read(top.MISSING_MARKERS, 0, 0, comment="not checked")
    return word + 1000


def case_resets_core():
    """An rx reset swept across a release, then the core reset alone in
    mid-traffic at its minimum length, APB accesses to core registers during
    it and in the first cycle after it, and drops in lane 3."""
    case = Case("resets_core", seed=20, words=7500)
    codes = [balanced_code(case.rng) for _ in range(16)]
    record = 320
    config = standard_config(shot_words=record)
    sweep_config = config.copy()
    sweep_config.lane_enable = 0x1
    sweep_config.marker_wait = 100
    sweep_config.lanes[0].shot_words = 128
    case.setup(sweep_config, codes)
    program = case.program
    word = rx_reset_sweep(case)
    case.configure(config)
    case.shot(word, echoes=random_echoes(case.rng, range(4), record, 1))
    word += record + 60
    case.sync(word)

    program.step("core register accesses during a core reset")
    program.reset(RESET_CORE, 0)
    program.wait(PCLK, 4)
    program.read(top.STATUS, 1, 0x1)
    program.write(top.lane_threshold(0), 0x00100010, flags=ERROR)
    program.write(top.TPL_DATA, 0xFFFF, flags=ERROR)
    program.read(top.lane_record(0), 0, 0, flags=ERROR)
    program.read(top.TPL_ADDR, len(codes), 0xFF)
    # a trigger edge during the reset must not become a shot
    program.trigger()
    program.reset(RESET_CORE, 1)
    program.read(top.CODE_NEXT, 0, 0, flags=ERROR, comment="first cycle after the core reset")
    case.wait_ready()
    case.after_core_reset(word)
    program.read(top.lane_threshold(0), config.lanes[0].threshold_value(), 0xFFFFFFFF)
    program.write(top.TPL_ADDR, 0)
    program.read(top.TPL_DATA, codes[0], 0xFFFF)
    program.read(top.CODE_NEXT, 0, 0x100)
    case.arm(3)
    word += 20

    # Lane 3 captures more windows than its banks hold while the fitter works
    # through them, so it drops candidates. Its windows and those of the shots
    # after it are optional, because the core reset below ends the fits.
    program.step("lane 3 drops candidates")
    dense = [(3, offset, 1, 90) for offset in range(8, record - 16, 8)]
    echoes = random_echoes(case.rng, range(4), record, 2)
    for number in range(3):
        case.shot(word, echoes=echoes + dense, optional=True)
        echoes = []
        word += record + 60
    case.pause(word)
    program.read(top.lane_counter(3, "drops"), 0, 0xFFFF, flags=NONZERO)
    program.read(top.lane_counter(3, "drops"), 0, 0xFFFF, comment="cleared by the read")

    # core reset alone in mid-record and mid-fit, with markers that arrive
    # while the register file is sent again and must be dropped uncounted
    case.shot(word, echoes=random_echoes(case.rng, range(4), record, 2), optional=True)
    reset_word = word + 150
    program.step(f"core reset at word {reset_word}")
    program.wait_word(0, reset_word)
    program.reset(RESET_CORE, 0)
    program.delay(Case.CORE_RESET_NS)
    program.reset(RESET_CORE, 1)
    program.read(top.CODE_NEXT, 0, 0, flags=ERROR, comment="first cycle after the core reset")
    case.after_core_reset(reset_word)
    marker_word = reset_word + 60
    case.shot(marker_word - Case.LEAD_WORDS, trigger=False)
    program.wait_word(0, marker_word + 10)
    program.read(top.STATUS, 0x2, 0x3, comment="the register file is still being sent")
    case.wait_ready()
    case.arm(5)
    word += record + 300
    case.shot(word, echoes=random_echoes(case.rng, range(4), record, 1))
    word += record + 60

    case.finish()


def case_resets_random():
    """All resets together from a random start, and the core reset in each
    core cycle of a register write and of a register read."""
    case = Case("resets_random", seed=19, ppm=(67, 200, 0, 133), words=3000)
    codes = [balanced_code(case.rng) for _ in range(16)]
    record = 256
    config = standard_config(shot_words=record)
    case.setup(config, codes)
    program = case.program
    word = 40
    case.shot(word, echoes=random_echoes(case.rng, range(4), record, 2), optional=True)
    program.wait_word(0, word + 120)
    program.step("all resets together, released in a random order")
    program.delay(float(case.rng.uniform(0, 8)))
    program.reset(RESET_ALL, 0)
    program.delay(Case.CORE_RESET_NS)
    for mask in case.rng.permutation([RESET_CORE, RESET_APB] + [reset_rx(lane) for lane in range(4)]):
        program.reset(int(mask), 1)
        program.delay(float(case.rng.uniform(0, 20)))
    case.pause_now()
    case.wait_ready()
    case.after_core_reset(word + 120)
    word += record + 60
    case.config = top.Config()
    case.configure(config)
    case.arm(0)
    word += 20
    case.shot(word, echoes=random_echoes(case.rng, range(4), record, 1))
    word += record + 60
    case.sync(word)

    # a register access takes 5 to 8 pclk cycles, up to 23 core cycles
    for cycle in range(26):
        program.step(f"core reset in core cycle {cycle} of a register write and a read")
        program.write(top.MIN_AMP, 0, flags=FORK | ANY_ERROR)
        program.wait(CORE, cycle)
        program.reset(RESET_CORE, 0)
        program.delay(Case.CORE_RESET_NS)
        program.reset(RESET_CORE, 1)
        program.wait_apb()
        case.wait_ready()
        program.read(top.lane_threshold(2), 0, 0, flags=FORK | ANY_ERROR)
        program.wait(CORE, cycle)
        program.reset(RESET_CORE, 0)
        program.delay(Case.CORE_RESET_NS)
        program.reset(RESET_CORE, 1)
        program.wait_apb()
        case.wait_ready()

    # presetn rises 5 ns before a pclk edge, and a core reset follows in each of
    # the next five pclk cycles. One that starts before the third pclk edge meets
    # the pclk copy still in its presetn state, so CORE_RESET stays 0.
    for distance_ns, expect in ((2.0, 0), (15.0, 0), (35.0, 0), (50.0, 0x80), (70.0, 0x80)):
        program.step(f"core reset {distance_ns:.0f} ns after presetn rises")
        program.wait(PCLK, 1)
        program.delay(15.0)
        program.reset(RESET_APB, 0)
        program.delay(Case.APB_RESET_NS)
        program.reset(RESET_APB, 1)
        program.delay(distance_ns)
        program.reset(RESET_CORE, 0)
        program.delay(Case.CORE_RESET_NS)
        program.reset(RESET_CORE, 1)
        case.wait_ready()
        program.read(top.IRQ_STATUS, expect, 0x80, comment="CORE_RESET")
    case.config = top.Config()
    case.configure(config)

    case.after_core_reset(word)
    case.arm(2)
    word += 20
    for number in range(2):
        case.shot(word, echoes=random_echoes(case.rng, range(4), record, 1))
        word += record + 60
    case.finish()


def case_resets_full():
    """rx reset of lane 2 early in a record while its elastic buffer is full.

    Lane 2 holds its marker through a skew fault and then waits for the other
    lanes' late markers, so about 40 core cycles pass without a pop and its
    buffer fills and slips. The reset follows the release within about 10
    cycles, while the buffer still holds about 30 words. A short MARKER_WAIT
    for these shots ends the other lanes' debts to the faulted shot before
    their markers come.
    """
    case = Case("resets_full", seed=21, words=2400)
    codes = [balanced_code(case.rng) for _ in range(16)]
    record = 256
    config = standard_config(shot_words=record)
    case.setup(config, codes)
    program = case.program
    word = 40
    case.shot(word, echoes=random_echoes(case.rng, range(4), record, 1))
    word += record + 60

    # Lane 2 is seen ready for the first shot at cycle t, which faults at
    # t + 16, and lane 2 is blanked until about t + 25. Its next marker then
    # waits for the second shot, so the other lanes' markers must be seen
    # from t + 17 to about t + 41. We aim at t + 33 (29 words).
    late = 29
    lane2 = case.streams[2]
    marker = case.lane_word(2, word, Case.LEAD_WORDS)
    reset_word = case.lane_word(2, word, Case.LEAD_WORDS + late) + 16
    lane2.flatten(marker - 40, reset_word + 48)

    # After the fault the other lanes owe the first shot a marker until its
    # age reaches MARKER_WAIT, and their markers must release the second
    # shot instead. The first shot is queued about 20 cycles before t and the
    # second 3 cycles after it. The debt must end before the other lanes are
    # seen at t + 33 (first shot 53 cycles old), and the second shot must not
    # be retired as missing before lane 2 is seen with it at t + 25 (42 cycles
    # old). On the bench 42 to 52 pass, and we take the middle.
    wait = 47
    program.step(f"MARKER_WAIT {wait} while lane 2 is held")
    program.write(top.MARKER_WAIT, wait)
    case.config.marker_wait = wait

    program.step("lane 2 holds its marker through a skew fault and a late release")
    case.shot(word, lanes=0x4, release=False)
    case.counts["skew_faults"] += 1
    skew = (late - 1, late - 1, 0, late - 1)
    shot, positions = case.shot(word + 1, skew=skew,
                                echoes=random_echoes(case.rng, [0, 1, 3], record, 2))
    assert positions[2] == marker + 1

    # With the buffer full, the last word taken before the flush is about
    # 32 words behind the pins. An echo 29 words back opens a window that
    # completes, and is reported, only if the buffer held 16 words or fewer.
    lane2.add_echo(4 * (reset_word - 29) + 1, 80, shot.code)
    first = case.rx_reset(2, reset_word, gap=0)
    case.lost[2].update(range(reset_word - 32, reset_word))
    program.wait(CORE, 20)
    program.read_range(top.lane_counter(2, "slips"), 1, 32, comment="lane 2 buffer was full")
    program.write(top.MARKER_WAIT, config.marker_wait, comment="usual MARKER_WAIT")
    case.config.marker_wait = config.marker_wait
    word += record + late + 60
    assert case.lane_word(2, word, Case.LEAD_WORDS) > first + 40

    for number in range(2):
        case.shot(word, echoes=random_echoes(case.rng, range(4), record, 1))
        word += record + 60
    case.finish()


# Markers of the pairing cases reach the lane pins 420 words (470 core
# cycles) after their trigger edges, and edges come every 300 words (336
# cycles), so the next shot is already queued when a shot's markers arrive.
PAIRING_LEAD = 420
PAIRING_SPACING = 300
PAIRING_AMPLITUDE = 90
# A run passes in about 30,000 core cycles of drain. A shorter limit than
# the usual one lets a failing run list its missing reports before the
# watchdog ends it.
PAIRING_DRAIN = 60000


def pairing_config(lane_enable):
    config = standard_config(shot_words=260, pre_words=0)
    config.marker_wait = 670
    config.lane_enable = lane_enable
    return config


def pairing_word(number):
    """Lane-0 word of the trigger edge of physical shot `number`."""
    return 40 + PAIRING_SPACING * number


def pairing_echo(case, number, positions, code):
    """One echo in every lane with a marker, at a record word and sample of the
    physical shot's own, so that each report shows which shot it came from."""
    for lane, marker in positions.items():
        case.streams[lane].add_echo(4 * (marker + 80 + 16 * number) + number % 4,
                                    PAIRING_AMPLITUDE, code)


def pairing_shot(case, number, skew=(0, 0, 0, 0), release=True):
    shot, positions = case.shot(pairing_word(number), skew=skew, release=release)
    pairing_echo(case, number, positions, shot.code)
    return shot, positions


def peak_correlation(echo_code, code, amplitude=PAIRING_AMPLITUDE):
    """Largest correlation against `code` of an echo sent with `echo_code`, on flat samples."""
    stream = Stream(64, 100, 0.0, np.random.default_rng(0))
    stream.add_echo(4 * 24, amplitude, echo_code)
    samples = stream.samples - stream.baseline
    signs = np.array([1 if (code >> chip) & 1 else -1 for chip in range(16)])
    return max(int(np.dot(samples[start:start + 16], signs)) for start in range(4 * 16, 4 * 40))


def last_segment_reports(case, lane):
    first, last = case.segment_ranges(lane)[-1]
    words, records = case.segment_input(lane, first, last)
    reports, headers, _ = top.lane_reports(words, records, lane)
    return [(top.header_seq(header), window) for header, window in zip(headers, reports)]


def case_pairing_enable():
    """Lane 3 enabled at about the cycle in which the other lanes' markers of a
    shot are seen, while the next shot is already queued."""
    case = Case("pairing_enable", seed=23, words=3400, lead=PAIRING_LEAD)
    codes = [balanced_code(case.rng) for _ in range(16)]
    case.setup(pairing_config(0x7), codes)
    program = case.program

    # Lane 3 is 8 words (9 cycles) behind the others on every shot, which is
    # legal skew. While it is disabled its markers are dropped uncounted.
    late = (0, 0, 0, 8)
    for number in range(2):
        pairing_shot(case, number, late)

    # If the write lands before lanes 0 to 2 are seen with shot 2, the shot
    # is released on all four lanes. If it lands after, lane 3's marker comes
    # while the deskew control is closing and is dropped uncounted. Both are
    # right, so lane 3's windows of shot 2 are optional and the window counts
    # are ranges.
    shot, positions = pairing_shot(case, 2, late)
    enabled = case.config.copy()
    enabled.lane_enable = 0xF
    released = (positions[3], top.record_cfg(shot, enabled, 3), True, case.phase)
    entry = len(case.markers[3]) - 1
    case.markers[3][entry] = released
    case.count_ranges = True
    case.config = enabled
    pairing_shot(case, 3, late)
    # With this case's clock phases, a write that starts 175 ns after the
    # PHY reaches 20 words before lane 0's marker changes the shadow 4 core
    # cycles after lanes 0 to 2 are seen (measured on the bench, in steps of
    # one pclk cycle: 130 ns gives 2 cycles before, 150 ns 1 cycle after).
    program.step("LANE_ENABLE 0xF as the markers of shot 2 are seen")
    program.wait_word(0, positions[0] - 20)
    program.delay(175.0)
    program.write(top.LANE_ENABLE, 0xF)
    for number in range(4, 9):
        pairing_shot(case, number, late)

    # Lane 3's later records must not depend on the outcome of shot 2.
    with_shot = [item for item in last_segment_reports(case, 3) if item[0] != shot.seq]
    case.markers[3][entry] = (positions[3], None, False, case.phase)
    without_shot = last_segment_reports(case, 3)
    case.markers[3][entry] = released
    assert with_shot == without_shot, "lane 3's later reports depend on the outcome of shot 2"

    def deskew_events():
        program.read(top.IRQ_STATUS, 0x00, 0x0F, comment="no deskew event")

    case.finish(drain_cycles=PAIRING_DRAIN, tail=deskew_events)


def pairing_untaken_edges(name, late=(0, 0, 0, 0)):
    """CODE_NEXT written with the laser running: the markers of the edges that
    were not taken are dropped and counted, and the first shot taken is
    released by its own markers. `late` delays the markers of the last edge
    not taken, in words."""
    case = Case(name, seed=24, words=3700, lead=PAIRING_LEAD)
    codes = [balanced_code(case.rng) for _ in range(8)]
    # the laser's own code on the shots that are not taken
    laser_code = balanced_code(case.rng)
    config = pairing_config(0xF)
    program = case.program
    case.power_up()
    program.ready(100)
    program.phy_start()

    # Four edges are not taken, one every 300 words, while the templates and
    # the configuration are written between them. A core register write
    # takes up to 28 words, so a gap holds at most eight. The register file
    # transfer is over, so every marker of these edges is counted.
    writes = config.writes()
    for number in range(4):
        program.step(f"edge {number} is not taken")
        skew = late if number == 3 else (0, 0, 0, 0)
        shot, positions = case.shot(pairing_word(number), skew=skew)
        assert shot is None
        pairing_echo(case, number, positions, laser_code)
        # A lane later than the skew limit (16 core cycles) owes the empty
        # entry its marker, which then pays the debt without a count.
        in_time = {lane: word for lane, word in positions.items() if skew[lane] * RX_NS <= 16 * CORE_NS}
        case.markers_without_shot(in_time)
        if number == 0:
            case.load_templates(codes, 0)
        elif number < 3:
            for address, value in writes[6 * (number - 1):6 * number]:
                program.write(address, value)
    case.config = config.copy()

    # CODE_NEXT half a shot period before the next edge, which queues shot
    # 0. The markers of the last edge not taken come 134 cycles after it.
    program.wait_word(0, pairing_word(3) + PAIRING_SPACING // 2)
    program.step("CODE_NEXT written with the laser running")
    case.arm(0)
    for number in range(4, 10):
        shot, _ = pairing_shot(case, number)
        assert shot.seq == number - 4

    def deskew_events():
        program.read(top.IRQ_STATUS, 0x04, 0x0F,
                     comment="markers without a shot, no other deskew event")

    case.finish(drain_cycles=PAIRING_DRAIN, tail=deskew_events)


def case_pairing_arm():
    pairing_untaken_edges("pairing_arm")


def case_pairing_late():
    """pairing_arm with lane 2 30 words late for the last edge not taken. Its
    marker comes after the empty entry has left, while shot 0 is the head,
    and pays the lane's debt, so shot 0 is still released by its own markers."""
    pairing_untaken_edges("pairing_late", late=(0, 0, 30, 0))


def case_pairing_fault():
    """A lane 30 words late: the shot is a skew fault, the lane's late marker
    pays its debt, and the next shot, already queued, is released by its own
    markers."""
    case = Case("pairing_fault", seed=25, words=3400, lead=PAIRING_LEAD)
    # A code and its inverse in turn, with the offset halfway between an
    # echo's peak against its own code and its largest value against the
    # other, so that a record that took the next shot's code reports nothing.
    code = balanced_code(case.rng)
    codes = [code if number % 2 == 0 else code ^ 0xFFFF for number in range(16)]
    own = min(peak_correlation(code, code), peak_correlation(code ^ 0xFFFF, code ^ 0xFFFF))
    other = max(peak_correlation(code, code ^ 0xFFFF), peak_correlation(code ^ 0xFFFF, code))
    assert own - other > 120, "the code and its inverse are too alike"
    config = pairing_config(0xF)
    for item in config.lanes:
        item.thr_offset = (own + other) // 2
    case.setup(config, codes)
    program = case.program
    for number in range(2):
        pairing_shot(case, number)

    program.step("lane 2 30 words late on shot 2: a skew fault")
    pairing_shot(case, 2, (0, 0, 30, 0), release=False)
    case.counts["skew_faults"] += 1
    for number in range(3, 9):
        pairing_shot(case, number)

    def deskew_events():
        program.read(top.IRQ_STATUS, 0x01, 0x0F, comment="skew fault, no other deskew event")

    case.finish(drain_cycles=PAIRING_DRAIN, tail=deskew_events)


def case_pairing_twice():
    """pairing_fault with lane 2 30 words late on two shots in a row. Both are
    skew faults, each late marker pays its lane's debt at the next shot
    without a count, and every later shot is released by its own markers."""
    case = Case("pairing_twice", seed=26, words=3700, lead=PAIRING_LEAD)
    code = balanced_code(case.rng)
    codes = [code if number % 2 == 0 else code ^ 0xFFFF for number in range(16)]
    own = min(peak_correlation(code, code), peak_correlation(code ^ 0xFFFF, code ^ 0xFFFF))
    other = max(peak_correlation(code, code ^ 0xFFFF), peak_correlation(code ^ 0xFFFF, code))
    assert own - other > 120, "the code and its inverse are too alike"
    config = pairing_config(0xF)
    for item in config.lanes:
        item.thr_offset = (own + other) // 2
    case.setup(config, codes)
    program = case.program
    for number in range(2):
        pairing_shot(case, number)

    for number in (2, 3):
        program.step(f"lane 2 30 words late on shot {number}: a skew fault")
        pairing_shot(case, number, (0, 0, 30, 0), release=False)
        case.counts["skew_faults"] += 1
    for number in range(4, 10):
        pairing_shot(case, number)

    def deskew_events():
        program.read(top.IRQ_STATUS, 0x01, 0x0F, comment="skew faults, no other deskew event")

    case.finish(drain_cycles=PAIRING_DRAIN, tail=deskew_events)


def case_pairing_enable_late():
    """Lane 3 disabled and 34 words late on a shot that is released without it,
    and enabled after the release's skew limit has run out but before its late
    marker comes. The lane owes the released shot that marker, which pays the
    debt at the next shot, and every later shot is released on all lanes."""
    case = Case("pairing_enable_late", seed=27, words=3400, lead=PAIRING_LEAD)
    codes = [balanced_code(case.rng) for _ in range(16)]
    case.setup(pairing_config(0x7), codes)
    program = case.program
    for number in range(2):
        pairing_shot(case, number)

    late = (0, 0, 0, 34)
    shot, positions = pairing_shot(case, 2, late)
    enabled = case.config.copy()
    enabled.lane_enable = 0xF
    case.config = enabled
    # The skew limit of the release runs out 16 cycles after lane 0's
    # marker is seen, and lane 3's is seen 40 cycles after it. With this
    # case's clock phases, a write that starts 340 ns after the PHY reaches
    # 20 words before lane 0's marker changes the shadow 27 cycles after
    # lane 0's marker is seen, near the middle of that gap (measured on the
    # bench). A write after lane 3's marker gives the same outcome, but the
    # earlier deskew controls then pass too.
    program.step("LANE_ENABLE 0xF after the release of shot 2, before lane 3's late marker")
    program.wait_word(0, positions[0] - 20)
    program.delay(340.0)
    program.write(top.LANE_ENABLE, 0xF)
    for number in range(3, 9):
        pairing_shot(case, number)

    def deskew_events():
        program.read(top.IRQ_STATUS, 0x00, 0x0F, comment="no deskew event")

    case.finish(drain_cycles=PAIRING_DRAIN, tail=deskew_events)


def case_lane_clock():
    """Lane clocks 0 to 200 ppm slow at random phases, 8 words of skew on most
    shots, and windows a little faster than the fitter takes them."""
    shots = 1025
    case = Case("lane_clock", seed=22, ppm=(0, 67, 133, 200), words=200 * shots + 800)
    # every template address is used, because the code pointer wraps
    codes = [balanced_code(case.rng) for _ in range(256)]
    record = 160
    spacing = 200
    case.setup(standard_config(shot_words=record), codes)
    program = case.program

    # One fit takes 960 core cycles, so the fitter takes a window for every
    # 857 PHY words. An echo gives about 1.4 windows, because its code's
    # sidelobes often open a chained window, and we offer a few percent more
    # windows than the fitter takes. The lanes' banks hold the backlog.
    fits = shots * spacing * RX_NS / (960 * CORE_NS)
    echoes_per_shot = 0.78 * fits / shots
    offered = 0.0
    echo_lane = 0
    word = 40
    for number in range(shots):
        skew = [int(value) for value in case.rng.integers(0, 9, 4)]
        if number % 5 == 4:
            # every fifth shot has a smaller spread, down to none
            spread = int(case.rng.integers(0, 9))
            skew = [min(value, spread) for value in skew]
        else:
            early, late = case.rng.choice(4, 2, replace=False)
            skew[early] = 0
            skew[late] = 8
        echoes = []
        offered += echoes_per_shot
        if offered >= 1.0:
            offered -= 1.0
            echoes = random_echoes(case.rng, [echo_lane], record, 1, low=40)
            echo_lane = (echo_lane + 1) % 4
        if number % 100 == 0:
            program.step(f"shot {number}")
        case.shot(word, skew=tuple(skew), echoes=echoes)
        word += spacing

    # The offered windows vary with the echoes, so the rate over the run is
    # printed but is not the fitter's own figure.
    def figures():
        program.figure_fit(figure=False)
        program.figure_iteration()
        program.show_fit_max()
        program.read_range(top.PERF_ITER_MAX, 128, 160, comment="longest iteration")
        program.read_range(top.PERF_FIT_MAX, 6 * 128, 6 * 160 + 40, comment="longest fit")

    case.finish(measured=True, show=True, tail=figures)
    assert fits < case.windows_total < 1.1 * fits, "the fitter is idle or the backlog too long"


CASES = {
    "workload": case_workload,
    "edges": case_edges,
    "burst": case_burst,
    "config": case_config,
    "markers": case_markers,
    "skew": case_skew,
    "backpressure": case_backpressure,
    "resets": case_resets,
    "resets_core": case_resets_core,
    "resets_random": case_resets_random,
    "resets_full": case_resets_full,
    "pairing_enable": case_pairing_enable,
    "pairing_arm": case_pairing_arm,
    "pairing_late": case_pairing_late,
    "pairing_fault": case_pairing_fault,
    "pairing_twice": case_pairing_twice,
    "pairing_enable_late": case_pairing_enable_late,
    "lane_clock": case_lane_clock,
}


def main(names):
    for name in names or CASES:
        CASES[name]()


if __name__ == "__main__":
    main(sys.argv[1:])
