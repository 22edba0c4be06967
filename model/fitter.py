"""Bit-exact fixed-point model of the lrx_fitter EM fitter.

fit_window(words, min_amp) returns the 64-bit reports of one window in the
order in which the RTL writes them. Every shift truncates towards minus
infinity, as in the RTL.
"""

import math

ITERATIONS = 6
COMPONENTS = 4
SAMPLES = 32

# log2(e) / 2, the factor between 1 / v and the exponent coefficient a
K_EXP = math.log2(math.e) / 2.0
LOG2_SQRT_2PI_Q12 = round(math.log2(math.sqrt(2.0 * math.pi)) * 4096)

V_MIN = 32          # 0.25 in U8.7
V_MAX = 32767
P_MIN = 64          # a component whose weights add up to less than 1 is dropped
MEAN_MAX = 31 << 11


def _mantissa(index):
    return 1.0 + (index + 0.5) / 128.0


EXP_TABLE = [round(2.0 ** ((i + 0.5) / 128.0) * 16384) for i in range(128)]
RECIP_TABLE = [round(1024.0 / _mantissa(i)) for i in range(128)]
K_RECIP_TABLE = [round(K_EXP / _mantissa(i) * 4096) for i in range(128)]
K_RECIP2_TABLE = [round(K_EXP / _mantissa(i) ** 2 * 32768) for i in range(128)]
LOG_TABLE = [round(math.log2(_mantissa(i)) * 4096) for i in range(128)]


def msb(value):
    return value.bit_length() - 1


def normalize(value, point, width_fraction):
    """value * 2^width_fraction / 2^point, truncated."""
    if point >= width_fraction:
        return value >> (point - width_fraction)
    return value << (width_fraction - point)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def parse_header(words):
    header = 0
    for index, word in enumerate(words):
        header |= ((word >> 40) & 0xFF) << (8 * index)
    return {
        "start_word": signed(header, 14),
        "shot_seq": (header >> 14) & 0xFF,
        "baseline": (header >> 22) & 0xFFF,
        "lane": (header >> 34) & 0x3,
        "chained": (header >> 36) & 0x1,
    }


def samples(words):
    return [(words[m // 4] >> (10 * (m % 4))) & 0x3FF for m in range(SAMPLES)]


def exp2(exponent):
    """2^e for e in S13.16, as U2.14, zero below -15 and saturated at 2."""
    integer = exponent >> 16
    if integer >= 2:
        return 0xFFFF
    if integer < -15:
        return 0
    value = EXP_TABLE[(exponent >> 9) & 0x7F]
    return value << integer if integer >= 0 else value >> -integer


def start_components(x, level):
    """Local maxima of the raw samples, the largest four kept in position order.

    The window is searched from sample 31 down to 0, in the order in which
    the fetch delivers it.
    """
    found = []
    for m in range(SAMPLES - 1, -1, -1):
        left = x[m - 1] if m > 0 else -1
        right = x[m + 1] if m < SAMPLES - 1 else -1
        if x[m] > left and x[m] >= right:
            if len(found) < COMPONENTS:
                found.append((x[m], m))
            else:
                weakest = min(range(COMPONENTS), key=lambda i: (found[i][0], i))
                if x[m] > found[weakest][0]:
                    del found[weakest]
                    found.append((x[m], m))
    found.sort(key=lambda entry: entry[1])
    peak = max(0, max(value for value, _ in found) - level)
    floor = max(2, peak >> 3)
    enables = [False] * COMPONENTS
    means = [0] * COMPONENTS
    for slot, (value, m) in enumerate(found):
        means[slot] = m
        enables[slot] = value - level >= floor
    return enables, means, peak


class Fit:
    """State of one window through its six iterations."""

    def __init__(self, words):
        self.header = parse_header(words)
        x = samples(words)
        level = (self.header["baseline"] + 2) >> 2
        self.y = [max(0, value - level) for value in x]
        self.enables, start, peak = start_components(x, level)
        self.peak_msb = msb(peak) if peak > 0 else 0
        self.e = [0] * COMPONENTS
        self.d = [0] * COMPONENTS
        self.dd = [0] * COMPONENTS
        self.mean = [0] * COMPONENTS
        self.var = [0] * COMPONENTS
        self.log_height = [0] * COMPONENTS
        for k in range(COMPONENTS):
            # a = 1/4 at the start, so e, d and dd are plain shifts
            u = SAMPLES - 1 - start[k]
            self.e[k] = -(u * u) << 14
            self.d[k] = (2 * u - 1) << 14
            self.dd[k] = -(1 << 15)

    def e_step(self):
        acc_p = [0] * COMPONENTS
        acc_q = [0] * COMPONENTS
        acc_r = [0] * COMPONENTS
        e = list(self.e)
        d = list(self.d)
        for m in range(SAMPLES - 1, -1, -1):
            density = []
            for k in range(COMPONENTS):
                density.append(exp2(e[k]) if self.enables[k] else 0)
                e[k] += d[k]
                d[k] += self.dd[k]
            total = sum(density)
            weights = [0] * COMPONENTS
            if total:
                point = msb(total)
                total_n = normalize(total, point, 11)
                seed = RECIP_TABLE[(total_n >> 4) & 0x7F]
                scaled = (self.y[m] * seed) >> 4
                correction = ((1 << 22) - total_n * seed) >> 6
                share = (scaled * correction) >> 15
                for k in range(COMPONENTS):
                    weights[k] = (share * normalize(density[k], point, 15)) >> 15
            for k in range(COMPONENTS):
                acc_r[k] += acc_q[k]
                acc_q[k] += acc_p[k]
                acc_p[k] += weights[k]
        return acc_p, acc_q, acc_r

    def m_step(self, acc_p, acc_q, acc_r):
        for k in range(COMPONENTS):
            p, q, r = acc_p[k], acc_q[k], acc_r[k]
            if not self.enables[k] or p < P_MIN:
                self.enables[k] = False
                continue

            # moments about sample 16, normalized by the leading one of P
            q_centre = q - 16 * p
            r_centre = 2 * r - 31 * q + 256 * p
            point = msb(p)
            p_n = normalize(p, point, 15)
            q_n = normalize(abs(q_centre), point, 11)
            r_n = normalize(r_centre, point, 7)
            index = (p_n >> 8) & 0x7F
            seed = RECIP_TABLE[index]
            log_p = ((point - 6) << 12) + LOG_TABLE[index]

            # mean and second moment, one Newton step on 1 / P
            correction = ((1 << 26) - p_n * seed) >> 10
            q_seed = (q_n * seed) >> 10
            r_seed = (r_n * seed) >> 10
            offset = min((q_seed * correction) >> 15, (16 if q_centre < 0 else 15) << 11)
            moment = (r_seed * correction) >> 15
            square = offset * offset
            var = min(max(moment - (square >> 15), V_MIN), V_MAX)
            mean = (16 << 11) - offset if q_centre < 0 else (16 << 11) + offset

            # distance from sample 31 to the mean and its square, in U5.11 and U10.6
            distance = (31 << 11) - mean
            distance_sq = ((225 << 22) - (30 << 11) * offset + square) >> 16 \
                if q_centre >= 0 else ((225 << 22) + (30 << 11) * offset + square) >> 16

            # a = K / v, one Newton step from the seeds K y0 and K y0^2
            point_v = msb(var)
            v_n = normalize(var, point_v, 15)
            index_v = (v_n >> 8) & 0x7F
            a_n = 2 * K_RECIP_TABLE[index_v] - ((K_RECIP2_TABLE[index_v] * v_n) >> 18)
            a = normalize(a_n, point_v, 9)
            log_v = ((point_v - 7) << 12) + LOG_TABLE[index_v]

            a_u = (a * distance) >> 9
            a_u2 = (a * distance_sq) >> 4
            log_height = log_p - (log_v >> 1) - LOG2_SQRT_2PI_Q12
            c = (log_height - (self.peak_msb << 12)) << 4
            self.e[k] = c - a_u2
            self.d[k] = 2 * a_u - (a << 2)
            self.dd[k] = -(a << 3)
            self.mean[k] = mean
            self.var[k] = var
            self.log_height[k] = log_height

    def run(self):
        for _ in range(ITERATIONS):
            self.m_step(*self.e_step())


def from_log(log_q12, fraction_out):
    """2^(log / 4096) in U?.fraction_out through the exponential table."""
    exponent = log_q12 << 4
    integer = exponent >> 16
    value = EXP_TABLE[(exponent >> 9) & 0x7F]
    shift = integer + fraction_out - 14
    return value << shift if shift >= 0 else value >> -shift


def component_fields(fit, k):
    amplitude = min(from_log(fit.log_height[k], 2), 4095)
    point_v = msb(fit.var[k])
    log_v = ((point_v - 7) << 12) + LOG_TABLE[(normalize(fit.var[k], point_v, 15) >> 8) & 0x7F]
    width = min(from_log(log_v >> 1, 4), 255)
    position = (fit.header["start_word"] << 8) + ((fit.mean[k] + 16) >> 5)
    return position & ((1 << 23) - 1), amplitude, width


def fit_window(words, min_amp=0):
    fit = Fit(words)
    if not any(fit.enables):
        return []
    fit.run()
    fitted = [k for k in range(COMPONENTS) if fit.enables[k]]
    chosen = []
    for rank, k in enumerate(fitted):
        position, amplitude, width = component_fields(fit, k)
        if amplitude >= min_amp:
            chosen.append((rank, position, amplitude, width))
    reports = []
    for number, (rank, position, amplitude, width) in enumerate(chosen):
        last = 1 if number == len(chosen) - 1 else 0
        reports.append((fit.header["lane"] << 62) | (fit.header["shot_seq"] << 54)
                       | (position << 31) | (amplitude << 19) | (width << 11)
                       | (rank << 9) | (len(fitted) << 6) | (last << 5))
    return reports


def decode_report(report):
    return {
        "lane": (report >> 62) & 0x3,
        "shot_seq": (report >> 54) & 0xFF,
        "position": signed(report >> 31, 23) / 64.0,
        "amplitude": ((report >> 19) & 0xFFF) / 4.0,
        "width": ((report >> 11) & 0xFF) / 16.0,
        "index": (report >> 9) & 0x3,
        "count": (report >> 6) & 0x7,
        "last": (report >> 5) & 0x1,
    }
