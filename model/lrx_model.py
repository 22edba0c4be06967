"""Reference model of lrx_top: registers, shots and deskew over the lane and fitter models.

The model works at the level of shots and records. A scenario states, for
each lane, the words that reach the lane's core side and what became of each
marker in them (released with a shot, or dropped). The model gives each
released record the configuration and code that the hardware loads at
mark_release, runs the lane model over the words and the fitter model over
every captured window, and returns the reports of each lane in order.
"""

from dataclasses import dataclass, field, replace

import fitter
import lane as lane_model

RX_RESET = lane_model.RX_RESET

# registers (the huntite-lrx interface specification, Registers)
STATUS = 0x000
IRQ_STATUS = 0x004
IRQ_ENABLE = 0x008
TPL_ADDR = 0x00C
TPL_DATA = 0x010
CODE_NEXT = 0x014
LANE_ENABLE = 0x018
MARKER_WAIT = 0x01C
MIN_AMP = 0x020
SKEW_FAULTS = 0x180
QUEUE_OVERFLOWS = 0x184
MARKERS_NO_SHOT = 0x188
MISSING_MARKERS = 0x18C
FITS = 0x190
PERF_ITER_MAX = 0x194
PERF_FIT_MAX = 0x198
REPORT_LEVEL = 0x19C
ID = 0x1FC

# ID fields at release 1.2
BLOCK_ID = 0x4C52
REVISION = 0
ID_VALUE = (BLOCK_ID << 8) | REVISION


def lane_record(lane):
    return 0x040 + 8 * lane


def lane_threshold(lane):
    return 0x044 + 8 * lane


def lane_counter(lane, name):
    offsets = {"slips": 0x0, "short": 0x4, "aborts": 0x8, "drops": 0xC, "windows": 0x10}
    return 0x100 + 32 * lane + offsets[name]


@dataclass
class LaneConfig:
    shot_words: int = 4096
    pre_words: int = 2
    thr_scale: int = 0x40
    thr_offset: int = 0x0100

    def record_value(self):
        return self.shot_words | (self.pre_words << 16)

    def threshold_value(self):
        return self.thr_offset | (self.thr_scale << 16)


@dataclass
class Config:
    lane_enable: int = 0xF
    marker_wait: int = 0x1000
    min_amp: int = 0x020
    lanes: list = field(default_factory=lambda: [LaneConfig() for _ in range(4)])

    def copy(self):
        return replace(self, lanes=[replace(item) for item in self.lanes])

    def writes(self):
        """Register writes that program this configuration."""
        out = [(LANE_ENABLE, self.lane_enable), (MARKER_WAIT, self.marker_wait),
               (MIN_AMP, self.min_amp)]
        for number, item in enumerate(self.lanes):
            out.append((lane_record(number), item.record_value()))
            out.append((lane_threshold(number), item.threshold_value()))
        return out


@dataclass
class Shot:
    seq: int
    code_address: int
    code: int


class Deskew:
    """Shot numbering and code selection of the deskew control and templates."""

    def __init__(self):
        self.templates = {}
        self.core_reset()

    def core_reset(self):
        self.code_next = 0
        self.armed = False
        self.seq = 0

    def set_code_next(self, address):
        self.code_next = address & 0xFF
        self.armed = True

    def trigger(self, overflow=False):
        """A trigger edge. Returns the queued shot, or None when it is ignored or lost."""
        if not self.armed:
            return None
        address = self.code_next
        self.code_next = (self.code_next + 1) & 0xFF
        seq = self.seq
        self.seq = (self.seq + 1) & 0xFF
        if overflow:
            return None
        return Shot(seq=seq, code_address=address, code=self.templates.get(address, 0))


def record_cfg(shot, config, lane):
    """What a lane loads at mark_release, and the MIN_AMP its windows are fitted with."""
    item = config.lanes[lane]
    return {
        "shot_words": item.shot_words,
        "pre_words": item.pre_words,
        "thr_scale": item.thr_scale,
        "thr_offset": item.thr_offset,
        "code": shot.code,
        "shot_seq": shot.seq,
        "lane": lane,
        "min_amp": config.min_amp,
    }


def lane_reports(words, records, lane):
    """Reports of one lane from one core reset to the next.

    words: (data40, marker) pairs in the order they reach the lane's core side,
    with lane.RX_RESET where an rx reset flushed the lane.
    records: one entry per marker that the lane holds, the record_cfg() of a
    released marker or None for a dropped one.
    Returns one report list per captured window, the window headers, and the
    lane's counts.
    """
    result = lane_model.run(words, records, lane)
    min_amp = {item["shot_seq"]: item["min_amp"] for item in records if isinstance(item, dict)}
    reports = [fitter.fit_window(window, min_amp[header_seq(header)])
               for window, header in zip(result["windows"], result["headers"])]
    counts = {
        "short": result["short_records"],
        "aborts": result["aborts"],
        "drops": result["drops"],
        "windows": len(result["windows"]),
    }
    return reports, result["headers"], counts


def header_seq(header):
    return (header >> 14) & 0xFF
