"""Bit-exact model of the lane's control path: marker alignment, padding, capture and banks.

The model works word by word on what reaches the lane's core side. It sends the word
stream through the threshold and correlator model of lane_dsp.py and applies the
capture rules of the huntite-lrx lane specification to the words that come out.
"""

from dataclasses import dataclass, field

import lane_dsp

WINDOW_WORDS = 8
BANK_SLOTS = 32
CORRELATOR_WORDS = 4
RX_RESET = "rx_reset"
HELD = "held"
ABORTED = "aborted"


def write_lag(pre_words):
    return max(pre_words, 2)


def padding_words(pre_words):
    return CORRELATOR_WORDS + WINDOW_WORDS - 1 + write_lag(pre_words)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


@dataclass
class StreamWord:
    data: int
    pad: bool
    index: int
    first: bool = False
    abort: bool = False
    record: object = None


@dataclass
class Record:
    shot_words: int
    pre_words: int
    thr_scale: int
    thr_offset: int
    code: int
    shot_seq: int
    lane: int
    marker: int = 0

    @classmethod
    def from_dict(cls, values, lane=0, marker=0):
        return cls(values["shot_words"], values["pre_words"], values["thr_scale"],
                   values["thr_offset"], values["code"], values["shot_seq"],
                   values.get("lane", lane), marker)


@dataclass
class Window:
    slot: int
    start: int
    chained: bool
    baseline: int
    shot_seq: int
    lane: int
    marker: int
    words: list = field(default_factory=list)

    @property
    def end(self):
        return self.start + WINDOW_WORDS - 1

    def header(self):
        value = self.start & 0x3FFF
        value |= (self.shot_seq & 0xFF) << 14
        value |= (self.baseline & 0xFFF) << 22
        value |= (self.lane & 0x3) << 34
        value |= int(self.chained) << 36
        return value


class MarkerAlign:
    """Turns the words that reach the core side into the lane's word stream."""

    HUNT, HOLD, RUN = range(3)

    def __init__(self):
        self.state = self.HUNT
        self.record = None
        self.index = 0
        self.started = False
        self.short_records = 0
        self.aborts = 0
        self.lost = False

    def padding(self, pre_words, abort=False):
        count = padding_words(pre_words)
        return [StreamWord(0, True, self.index + n, abort=(abort and n == 0))
                for n in range(count)]

    def end_record(self, abort=False):
        out = self.padding(self.record.pre_words, abort)
        self.index += len(out)
        return out

    def rx_reset(self):
        """The synchronized rx reset: the buffer is empty, an open record is aborted."""
        out = []
        if self.state == self.RUN:
            self.aborts += 1
            if self.started:
                out = self.end_record(abort=True)
        self.state = self.HUNT
        self.lost = False
        return out

    def push(self, data, marker, decide):
        """One word at the buffer head. decide() gives the held marker's record or None.

        Returns the stream words that follow; word 0 of a record carries the record.
        """
        out = []
        while True:
            if self.state == self.HUNT:
                if not marker:
                    return out
                self.state = self.HOLD
            if self.state == self.HOLD:
                if self.lost:
                    return out
                record = decide()
                if record in (HELD, ABORTED):
                    self.lost = True
                    self.aborts += int(record == ABORTED)
                    return out
                if record is None:
                    self.state = self.HUNT
                    return out
                self.record = record
                self.state = self.RUN
                self.started = False
            if self.started and marker:
                self.short_records += 1
                out += self.end_record()
                self.state = self.HOLD
                continue
            word = StreamWord(data, False, self.index)
            if not self.started:
                self.started = True
                word = StreamWord(data, False, 0, first=True, record=self.record)
                self.index = 0
            out.append(word)
            self.index += 1
            if self.index == self.record.shot_words:
                out += self.end_record()
                self.state = self.HUNT
            return out


class Capture:
    """Window capture into two banks of 32 slots, with the bank handover rule."""

    def __init__(self, reader="instant"):
        if reader not in ("instant", "stalled"):
            raise ValueError(f"reader {reader}")
        self.reader = reader
        self.read_free = True
        self.history = []
        self.record = None
        self.open = []
        self.last_end = None
        self.bank = []
        self.allocated = 0
        self.windows = []
        self.drops = 0
        self.pending = []

    def handover(self):
        if self.read_free and not self.open and self.bank:
            self.bank = []
            self.allocated = 0
            if self.reader == "stalled":
                self.read_free = False

    def start_record(self, record, out):
        assert not self.open, "a window is still open at the next record"
        self.record = record
        self.last_end = None
        fill = lane_dsp.pack_samples(((out.baseline + 2) >> 2,) * 4)
        self.history = [fill] * (WINDOW_WORDS - 1)

    def step(self, out):
        self.handover()
        data = lane_dsp.pack_samples(out.samples)
        if out.first:
            self.start_record(self.pending.pop(0), out)
        record = self.record
        if record is None:
            return
        if out.last:
            # abort: every window not yet complete is discarded
            self.allocated = len(self.bank)
            self.open = []
        else:
            self.open_window(out)
            self.write(out, data)
        self.history = [data] + self.history[:WINDOW_WORDS - 2]

    def open_window(self, out):
        if out.pad or not out.hit:
            return
        index = out.index
        if self.last_end is not None and index <= self.last_end:
            return
        start = index - self.record.pre_words
        chained = False
        if self.last_end is not None and self.last_end + 1 > start:
            start = self.last_end + 1
            chained = True
        self.last_end = start + WINDOW_WORDS - 1
        if self.allocated == BANK_SLOTS:
            self.drops += 1
            return
        window = Window(self.allocated, start, chained, out.baseline,
                        self.record.shot_seq, self.record.lane, self.record.marker)
        self.allocated += 1
        self.open.append(window)

    def write(self, out, data):
        if not self.open:
            return
        lag = write_lag(self.record.pre_words)
        position = out.index - lag
        window = self.open[0]
        offset = position - window.start
        if offset < 0:
            return
        samples = self.history[lag - 1]
        tag = (window.header() >> (8 * offset)) & 0xFF
        window.words.append(samples | (tag << 40))
        if offset == WINDOW_WORDS - 1:
            self.open.pop(0)
            self.bank.append(window)
            self.windows.append(window)


class Lane:
    """One lane from core reset on: feed words and rx resets, read windows and counts."""

    def __init__(self, threshold_window=128, reader="instant", lane=0):
        self.align = MarkerAlign()
        self.dsp = lane_dsp.LaneDsp(threshold_window)
        self.capture = Capture(reader)
        self.lane = lane
        self.dsp_config = None
        self.stream = []

    def feed_stream(self, words):
        for word in words:
            self.stream.append(word)
            if word.first:
                record = word.record
                self.dsp_config = lane_dsp.DspConfig(record.code, record.thr_scale,
                                                     record.thr_offset)
                self.capture.pending.append(record)
            samples = lane_dsp.unpack_samples(word.data)
            # the DSP units pass their "last" flag through, and it carries the abort
            _, out = self.dsp.step(
                lane_dsp.Word(samples, word.pad, word.index, word.first, word.abort),
                self.dsp_config)
            if out is not None:
                self.capture.step(out)

    def run(self, words, records):
        records = list(records)
        markers = iter(range(len(records)))

        def decide():
            marker = next(markers)
            values = records[marker]
            if values is None or values in (HELD, ABORTED):
                return values
            return Record.from_dict(values, self.lane, marker)

        for item in words:
            if item == RX_RESET:
                self.feed_stream(self.align.rx_reset())
                continue
            data, marker = item
            self.feed_stream(self.align.push(data, marker, decide))
        return self.result()

    def result(self):
        return {
            "windows": [window.words for window in self.capture.windows],
            "headers": [window.header() for window in self.capture.windows],
            "records": [window.marker for window in self.capture.windows],
            "short_records": self.align.short_records,
            "aborts": self.align.aborts,
            "drops": self.capture.drops,
            "window_count": len(self.capture.windows),
        }


def run(words, records, lane=0, threshold_window=128, reader="instant"):
    """Windows and counts of one lane.

    words: (data40, marker) pairs in the order they reach the lane's core side, with
    RX_RESET where an rx reset flushed the lane (the buffer holds no word then).
    records: one entry per marker that the lane holds, a record configuration (dict with
    shot_words, pre_words, thr_scale, thr_offset, code, shot_seq and lane) for a release,
    None for a drop, HELD for a marker still held when the next RX_RESET flushes it, or
    ABORTED for a marker released but flushed before its record started (its word 0 waited
    for the previous padding). With HELD and ABORTED the words up to that reset are lost.
    reader: "instant" frees every bank at once, "stalled" never frees the first one.
    The result gives the windows (8 words of 48 bits each), their headers, the position in
    records of the record that each window belongs to, and the lane's counts.
    """
    return Lane(threshold_window, reader, lane).run(words, records)
