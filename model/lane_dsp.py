"""Bit-exact model of the lane's dynamic threshold and code correlator."""

from collections import deque
from dataclasses import dataclass

SAMPLE_MAX = 1023
CHIPS = 16
HISTORY_WORDS = 4


@dataclass(frozen=True)
class Word:
    samples: tuple
    pad: bool = False
    index: int = 0
    first: bool = False
    last: bool = False


@dataclass(frozen=True)
class DspConfig:
    code: int
    thr_scale: int
    thr_offset: int


@dataclass(frozen=True)
class ThresholdOut:
    samples: tuple
    pad: bool
    index: int
    first: bool
    last: bool
    baseline: int
    mad: int


@dataclass(frozen=True)
class DspOut:
    samples: tuple
    pad: bool
    index: int
    first: bool
    last: bool
    baseline: int
    mad: int
    corr: tuple
    hit: int


def check_window(window):
    if window < 32 or window > 128 or window % 4:
        raise ValueError(f"THRESHOLD_WINDOW {window} is not a multiple of 4 in 32..128")


class Threshold:
    """Running mean and mean absolute deviation over the last `window` real samples.

    Baseline and MAD are unsigned 10.2 codes. Both describe the samples before the current
    word, and the deviations of a word are taken from the baseline in force when it arrives.
    Padding words leave every sum and history alone and take the baseline as their samples.
    """

    def __init__(self, window=64):
        check_window(window)
        self.window = window
        self.word_sums = deque([0] * (window // 4))
        self.deviation_sums = deque([0] * (window // 4))
        self.sample_sum = 0
        self.deviation_sum = 0

    def baseline(self):
        words = self.window // 4
        return (self.sample_sum + words // 2) // words

    def mad(self):
        return (self.deviation_sum + self.window // 2) // self.window

    def step(self, word):
        baseline = self.baseline()
        mad = self.mad()
        if word.pad:
            samples = ((baseline + 2) >> 2,) * 4
        else:
            samples = tuple(word.samples)
            word_sum = sum(samples)
            deviation = sum(abs(4 * x - baseline) for x in samples)
            self.sample_sum += word_sum - self.word_sums.popleft()
            self.word_sums.append(word_sum)
            self.deviation_sum += deviation - self.deviation_sums.popleft()
            self.deviation_sums.append(deviation)
        return ThresholdOut(samples, bool(word.pad), word.index, bool(word.first),
                            bool(word.last), baseline, mad)


def correlate(words, code):
    """Four correlations for words[0], from the 20 samples of words[0..4]."""
    baseline = words[0].baseline
    samples = [x for w in words for x in w.samples]
    result = []
    for position in range(4):
        total = 0
        for chip in range(CHIPS):
            term = 4 * samples[position + chip] - baseline
            total += term if (code >> chip) & 1 else -term
        result.append(total >> 2)
    return tuple(result)


class Correlator:
    """Matched filter for the record's pulse code, one word behind a four-word history."""

    def __init__(self):
        self.history = deque()

    def step(self, word, cfg):
        if word.first:
            self.history.clear()
        self.history.append(word)
        if len(self.history) <= HISTORY_WORDS:
            return None
        oldest = self.history[0]
        corr = correlate(list(self.history), cfg.code)
        self.history.popleft()
        threshold = ((cfg.thr_scale * oldest.mad) >> 2) + cfg.thr_offset
        hit = 0
        if not oldest.pad:
            for position, value in enumerate(corr):
                if value >= threshold:
                    hit |= 1 << position
        return DspOut(oldest.samples, oldest.pad, oldest.index, oldest.first, oldest.last,
                      oldest.baseline, oldest.mad, corr, hit)


class LaneDsp:
    """Threshold and correlator of one lane, from core reset on."""

    def __init__(self, window=64):
        self.threshold = Threshold(window)
        self.correlator = Correlator()

    def step(self, word, cfg):
        level = self.threshold.step(word)
        return level, self.correlator.step(level, cfg)

    def record(self, words, cfg):
        """Feed one record, padding included, and return the outputs that it produces.

        Items are Word objects or (samples, pad) pairs. Pairs are numbered from 0, the first
        is flagged first and the last real word last. The final four words of a record stay
        in the correlator and are dropped when the next record's first word arrives.
        """
        words = list(words)
        if words and not isinstance(words[0], Word):
            real = [i for i, (_, pad) in enumerate(words) if not pad]
            last_real = real[-1] if real else -1
            words = [Word(tuple(samples), bool(pad), i, i == 0, i == last_real)
                     for i, (samples, pad) in enumerate(words)]
        outputs = []
        for word in words:
            _, out = self.step(word, cfg)
            if out is not None:
                outputs.append(out)
        return outputs


def pack_samples(samples):
    value = 0
    for position, x in enumerate(samples):
        value |= (x & SAMPLE_MAX) << (10 * position)
    return value


def unpack_samples(value):
    return tuple((value >> (10 * position)) & SAMPLE_MAX for position in range(4))
