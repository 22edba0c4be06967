#!/usr/bin/env python3
# Random stimulus inside the pairing bounds for the deskew control's testbench, checked against its outcome

import argparse
import concurrent.futures
import os
import random
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
EDGES = 14
SKEW_LIMIT = 16

# 160 words at 125 MHz in core cycles at 140 MHz, rounded up
MARKER_SPACING = 180


def stimulus(seed, enable_writes):
    """Return the stimulus file's text, the expected outcome of each edge and the draw's parameters."""
    draw = random.Random(seed)

    # Trigger spacing, lead of the markers, each lane's own offset and MARKER_WAIT. The second bound
    # keeps MARKER_WAIT below the next edge's first marker, and the third below two spacings. The
    # first bound, for the lanes in time, needs it above their last marker.
    while True:
        spacing = draw.randint(190, 900)
        lead = draw.randint(20, 2 * spacing - 40)
        offset = [draw.randint(0, 9) for _ in range(4)]
        highest = min(spacing + lead + min(offset), 2 * spacing) - 3
        lowest = lead + 12 + 3
        if highest - lowest > 30:
            break
    marker_wait = draw.randint(lowest, highest)

    # edges, the first ones before the CODE_NEXT write
    edges = [100 + spacing * index for index in range(EDGES)]
    untaken = draw.randint(0, 3)
    if untaken == 0:
        arm = 50
    else:
        arm = draw.randint(edges[untaken - 1] + 4, edges[untaken] - 4)
    late_chance = draw.choice([0.0, 0.15, 0.3])
    lost_chance = draw.choice([0.0, 0.1, 0.2])

    # markers, with one lane late beyond the skew limit or some lost on a few edges
    # A late marker comes at least 25 cycles after the first of the others. It keeps the first bound,
    # the third (its edge's entry leaves before the edge after next) and the marker spacing, with 3
    # cycles to spare.
    markers = [[] for _ in range(4)]
    expected = []
    for index, edge in enumerate(edges):
        delay = [lead + offset[lane] + draw.randint(0, 2) for lane in range(4)]
        late = None
        lost = set()
        choice = draw.random()
        if choice < late_chance:
            late = draw.randrange(4)
            first = min(delay[lane] for lane in range(4) if lane != late)
            most = min(marker_wait - 3 - first,
                       spacing + lead + offset[late] - MARKER_SPACING - 3 - first,
                       2 * spacing - SKEW_LIMIT - 3 - first)
            if most >= 25:
                delay[late] = first + draw.randint(25, most)
            else:
                late = None
        elif choice < late_chance + lost_chance:
            lost = set(lane for lane in range(4) if draw.random() < 0.5) or {draw.randrange(4)}
        for lane in range(4):
            if lane not in lost:
                markers[lane].append((edge + delay[lane], index))

        # Outcome by the specification. A late marker pays its debt, and a lost one leaves its
        # entry to the skew limit or MARKER_WAIT.
        if index >= untaken:
            if len(lost) == 4:
                expected.append(("missing", 0))
            elif late is not None or lost:
                expected.append(("fault", 0))
            else:
                expected.append(("release", 0))
        else:
            shown = 4 - len(lost) - (1 if late is not None else 0)
            expected.append(("empty", shown))

    lines = [f"mw {marker_wait} 0 0"]
    lines += [f"edge {edge} 0 0" for edge in edges]
    for lane in range(4):
        lines += [f"mk {lane} {cycle} {index}" for cycle, index in markers[lane]]
    writes = draw.randint(1, 4) if enable_writes else 0
    for _ in range(writes):
        cycle = draw.randint(edges[0], edges[-1] + lead)
        value = draw.choice([15, 15, 7, 11, 13, 14, 3, 12, 5, 10, 1, 2, 4, 8])
        lines.append(f"en {cycle} {value} 0")
    lines.append(f"arm {arm} {draw.randint(0, 255)} 0")
    lines.append(f"end {edges[-1] + 2 * spacing + marker_wait + 100} 0 0")

    parameters = (f"spacing {spacing}, lead {lead}, offsets {offset}, MARKER_WAIT {marker_wait}, "
                  f"{untaken} edges not taken, {writes} LANE_ENABLE writes")
    return "\n".join(lines) + "\n", expected, parameters


RELEASE = re.compile(r"\s*\d+ lane (\d) release seq \d+ code [0-9a-f]{4}, marker of edge (\d+), (ok|MISALIGNED.*)$")
KNOWN = [
    RELEASE,
    re.compile(r"\s*\d+ lane \d drop, marker of edge \d+$"),
    re.compile(r"\s*\d+ lane \d UNEXPECTED (release|drop) without a marker$"),
    re.compile(r"\s*\d+ edge \d+ (taken|not taken)$"),
    re.compile(r"\s*\d+ LANE_ENABLE [01]{4}$"),
    re.compile(r"\s*\d+ (SKEW_FAULTS|QUEUE_OVERFLOWS|MARKERS_NO_SHOT|MISSING_MARKERS) \+\d$"),
    re.compile(r"SUMMARY( \w+ \d+)+$"),
    re.compile(r"- .*"),
]


def judge(log, expected, enable_writes):
    """Return the problems that the run's log shows against the expected outcome."""
    problems = []
    for line in log.splitlines():
        if line.strip() and not any(pattern.match(line) for pattern in KNOWN):
            problems.append(f"unread line '{line.strip()}'")
    summaries = [line for line in log.splitlines() if line.startswith("SUMMARY ")]
    if len(summaries) != 1:
        return problems + [f"{len(summaries)} SUMMARY lines"]
    words = summaries[0].split()[1:]
    summary = {words[index]: int(words[index + 1]) for index in range(0, len(words) - 1, 2)}
    needed = ["edges", "taken", "releases", "misaligned", "unexpected", "unshown",
              "SKEW_FAULTS", "QUEUE_OVERFLOWS", "MARKERS_NO_SHOT", "MISSING_MARKERS"]
    if any(name not in summary for name in needed):
        return problems + [f"SUMMARY line without {[name for name in needed if name not in summary]}"]

    # alignment, in both modes
    for name in ("misaligned", "unexpected", "unshown", "QUEUE_OVERFLOWS"):
        if summary[name]:
            problems.append(f"{name} {summary[name]}")
    taken = sum(1 for outcome, _ in expected if outcome != "empty")
    if summary["edges"] != len(expected) or summary["taken"] != taken:
        problems.append(f"edges {summary['edges']} taken {summary['taken']}, expected {len(expected)} and {taken}")
    if enable_writes:
        return problems

    # outcome of every edge and the counters
    released = {}
    for line in log.splitlines():
        match = RELEASE.match(line)
        if match:
            released.setdefault(int(match.group(2)), set()).add(int(match.group(1)))
    for index, (outcome, _) in enumerate(expected):
        lanes = released.get(index, set())
        if outcome == "release" and lanes != {0, 1, 2, 3}:
            problems.append(f"edge {index} released on lanes {sorted(lanes)}, expected all")
        if outcome != "release" and lanes:
            problems.append(f"edge {index} released on lanes {sorted(lanes)}, expected {outcome}")
    counters = {
        "SKEW_FAULTS": sum(1 for outcome, _ in expected if outcome == "fault"),
        "MARKERS_NO_SHOT": sum(count for _, count in expected),
        "MISSING_MARKERS": sum(1 for outcome, _ in expected if outcome == "missing"),
    }
    for name, value in counters.items():
        if summary[name] != value:
            problems.append(f"{name} {summary[name]}, expected {value}")
    return problems


def run(bench, runs, seed, enable_writes):
    """Run one seed and return its failure line, or None when it passes."""
    text, expected, parameters = stimulus(seed, enable_writes)
    name = f"{'enable' if enable_writes else 'fixed'}_{seed}"
    path = os.path.join(runs, name + ".txt")
    with open(path, "w") as file:
        file.write(text)
    try:
        result = subprocess.run([bench, f"+in={path}"], capture_output=True, text=True, timeout=120)
        log = result.stdout + result.stderr
        problems = judge(log, expected, enable_writes)
        if result.returncode != 0:
            problems.insert(0, f"exit code {result.returncode}")
    except subprocess.TimeoutExpired:
        log = ""
        problems = ["time-out after 120 s"]
    if not problems:
        os.remove(path)
        return None
    with open(os.path.join(runs, name + ".log"), "w") as file:
        file.write(log)
    mode = "with LANE_ENABLE writes" if enable_writes else "without LANE_ENABLE writes"
    return f"seed {seed} {mode} ({parameters}): {'; '.join(problems)} ({os.path.join(runs, name)}.*)"


def seed_range(text):
    first, _, last = text.partition("-")
    return range(int(first), int(last or first) + 1)


def main():
    parser = argparse.ArgumentParser(description="Random runs of the deskew control's testbench.")
    parser.add_argument("--seeds", type=seed_range, default=range(0),
                        help="seeds without LANE_ENABLE writes, FIRST-LAST")
    parser.add_argument("--enable-seeds", type=seed_range, default=range(0),
                        help="seeds with LANE_ENABLE writes, where only alignment is judged, FIRST-LAST")
    parser.add_argument("--rtl", default="rtl/lrx_deskew.sv", help="the deskew control's RTL")
    parser.add_argument("--work", default="build/deskew_random", help="build and run folder")
    parser.add_argument("--jobs", type=int, default=4)
    options = parser.parse_args()
    os.chdir(ROOT)

    seeds = [(seed, False) for seed in options.seeds] + [(seed, True) for seed in options.enable_seeds]
    if not seeds:
        print("deskew_random: FAIL, no seeds given")
        return 1

    # build
    work = options.work
    shutil.rmtree(work, ignore_errors=True)
    runs = os.path.join(work, "runs")
    os.makedirs(runs)
    build_log = os.path.join(work, "build.log")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "lrx_deskew_tb", "--Mdir", os.path.join(work, "obj"), "-o", "bench",
               "-j", str(options.jobs), "tb/lrx_deskew_tb.sv", options.rtl]
    with open(build_log, "w") as log:
        built = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode == 0
    bench = os.path.join(work, "obj", "bench")
    if not built or not os.access(bench, os.X_OK):
        print(f"deskew_random: FAIL, the bench does not build (see {build_log})")
        return 1

    # runs
    failed = 0
    with concurrent.futures.ThreadPoolExecutor(options.jobs) as pool:
        results = pool.map(lambda item: run(bench, runs, *item), seeds)
        for line in results:
            if line:
                failed += 1
                print(line, flush=True)
    if failed:
        print(f"deskew_random: FAIL, {failed} of {len(seeds)} seeds")
        return 1
    print(f"deskew_random: PASS, {len(seeds)} seeds")
    return 0


if __name__ == "__main__":
    sys.exit(main())
