#!/usr/bin/env python3
"""Full-length top-level runs"""
import argparse
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
LINK_CYCLE_NS = 8.0

# rows of runs/rates.md set beside the runs, and the truth fields they come from
RATE_ROWS = (
    ("efficiency", "found", "signal", "{:.4f}"),
    ("fake tracks per event", "fake", "events", "{:.3f}"),
    ("fake fraction of output tracks", "fake", "tracks", "{:.4f}"),
    ("duplicates per event", "duplicate", "events", "{:.3f}"),
    ("road truncation rate", "road_ovf", "events", "{:.4f}"),
    ("combination truncation rate", "comb_ovf", "events", "{:.4f}"),
    ("track truncation rate", "track_ovf", "events", "{:.4f}"),
)
MEAN_ROWS = (
    ("fired roads (mean / max)", "fired"),
    ("kept roads (mean)", "kept"),
    ("combinations (mean / max)", "combinations"),
    ("output tracks (mean / max)", "tracks"),
)
COUNTERS = ("EVENTS", "ROAD_OVERFLOWS", "COMBINATION_OVERFLOWS", "TRACK_OVERFLOWS", "LATE_FRAMES")


def say(text):
    print(f"full_length: {text}", flush=True)


class Chunk:
    def __init__(self, folder, log):
        self.folder = folder
        self.mix = folder.parent.name
        self.name = f"{self.mix}/{folder.name}"
        self.log = log
        self.process = None
        self.start = self.wall = None
        self.code = None

    def launch(self, binary, plusargs):
        self.log.parent.mkdir(parents=True, exist_ok=True)
        command = [sys.executable, str(ROOT / "tb/top/run_top.py"), str(pathlib.Path(binary).resolve()),
                   f"+case={self.folder.resolve()}", *plusargs]
        with open(self.log, "w") as handle:
            self.process = subprocess.Popen(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
        self.start = time.time()

    def poll(self):
        code = self.process.poll()
        if code is not None:
            self.code = code
            self.wall = time.time() - self.start
            with open(self.log, "a") as handle:
                handle.write(f"full_length: ended with code {code} after {self.wall:.0f} s\n")
        return code is not None

    def read_end(self):
        """Exit code and wall time from the line that run_chunks appended to the log."""
        match = re.search(r"^full_length: ended with code (-?\d+) after (\d+) s$", self.log.read_text(errors="replace"),
                          re.M) if self.log.exists() else None
        if match is None:
            return False
        self.code, self.wall = int(match.group(1)), float(match.group(2))
        return True


def run_chunks(chunks, binary, jobs, plusargs):
    waiting = list(chunks)
    running = []
    while waiting or running:
        while waiting and len(running) < jobs:
            chunk = waiting.pop(0)
            chunk.launch(binary, plusargs)
            say(f"{chunk.name} started, log {chunk.log}")
            running.append(chunk)
        time.sleep(5)
        for chunk in [c for c in running if c.poll()]:
            running.remove(chunk)
            say(f"{chunk.name} ended with code {chunk.code} after {chunk.wall:.0f} s")


def read_truth(folder):
    lines = (folder / "truth.txt").read_text().split("\n")
    fields = lines[0].split()[1:]
    events = {}
    for line in lines[1:]:
        if line.strip():
            words = line.split()
            if len(words) != len(fields) + 1:
                raise ValueError(f"{folder}/truth.txt: unparsed line '{line}'")
            events[int(words[0], 16)] = dict(zip(fields, (int(w) for w in words[1:])))
    return events


def parse_log(chunk):
    """Figures of one run from its log; every problem found is returned in problems."""
    text = chunk.log.read_text(errors="replace")
    problems = []
    figures = dict(counters={}, bad_events=set(), passed=None, failed=None)
    summary = re.findall(r"^(\d+) passed, (\d+) failed$", text, re.M)
    if not summary:
        problems.append("no pass/fail summary")
    else:
        figures["passed"], figures["failed"] = (int(v) for v in summary[-1])
        if figures["failed"]:
            problems.append(f"{figures['failed']} checks failed")
    if chunk.code != 0:
        problems.append(f"exit code {chunk.code}")
    received = re.search(r"top_tb: (\d+) frames received, (\d+) good, (\d+) bad, (\d+) outside the case, "
                         r"(\d+) words compared", text)
    if received is None:
        problems.append("no frame summary")
    else:
        figures.update(zip(("received", "good", "bad", "outside", "words"), (int(v) for v in received.groups())))
        if figures["bad"]:
            problems.append(f"{figures['bad']} bad frames")
    latency = re.search(r"first frame starts ([0-9.]+) link cycles after its boundary, LATENCY (\d+)", text)
    if latency is None:
        problems.append("no first frame offset")
    else:
        figures["offset"], figures["latency"] = float(latency.group(1)), int(latency.group(2))
    for name in ("every frame matches the model, CRC and slot", "every frame keeps its slot, one per period",
                 "frames start LATENCY link cycles after their boundary", "a frame for every expected event"):
        if not re.search(r"^  ok +" + re.escape(name), text, re.M):
            problems.append(f"no pass of '{name}'")
    for name, value in re.findall(r"top_tb: counter ([A-Z_]+) at [0-9a-f]+ is (\d+)", text):
        figures["counters"][name] = int(value)
    # the testbench's own exit after a failed check adds nothing
    for line in re.findall(r"^.*(?:FAIL|mismatch|timeout|%Error|%Fatal).*$", text, re.M):
        if not re.search(r"in top_tb\.finish|Verilog \$stop", line):
            problems.append(line.strip()[:120])
    figures["words"] = {}
    for event, word, got, want in re.findall(r"^\s+event (\d+) word (\d+): got ([0-9a-f]+), expected ([0-9a-f]+)",
                                            text, re.M):
        figures["words"].setdefault(int(event), []).append((int(word), int(got, 16), int(want, 16)))
    for pattern in (r"^\s+event (\d+) word \d+:", r"top_tb: event (\d+) ", r"no frame for event (\d+)"):
        figures["bad_events"].update(int(v) for v in re.findall(pattern, text, re.M))
    figures["bad_events"].update(int(v, 16) for v in re.findall(r"frame of event ([0-9a-f]+) carries", text))

    # frame counts at which the bad count of the period lines rose
    figures["bad_frames"] = []
    last = 0
    for received, bad in re.findall(r"top_tb: period \d+, (\d+) frames received, \d+ good, (\d+) bad", text):
        if int(bad) > last:
            figures["bad_frames"].append(int(received))
            last = int(bad)
    figures["problems"] = list(dict.fromkeys(problems))
    return figures


HEADER_FIELDS = (("tracks", 42, 6), ("roads", 16, 8), ("combinations", 7, 9), ("flags", 36, 6), ("bad lanes", 24, 12))


def difference(words):
    """Kind of difference of one frame: header field changes, design minus model, and track words."""
    parts = []
    for word, got, want in words:
        if word == 0:
            for name, low, width in HEADER_FIELDS:
                have, expect = (got >> low) & ((1 << width) - 1), (want >> low) & ((1 << width) - 1)
                if have != expect:
                    parts.append(f"{name} {have - expect:+d}" if name not in ("flags", "bad lanes")
                                 else f"{name} {expect:x} to {have:x}")
    if any(word > 0 for word, _, _ in words):
        parts.append("track words differ")
    return ", ".join(parts) or "words not printed by the testbench"


def rates_table(path):
    """Results table of runs/rates.md as {label: {sample: text}}."""
    rows = {}
    for line in path.read_text().split("\n"):
        cells = [c.strip() for c in line.strip().strip("|").split("|")]
        if len(cells) == 4 and cells[0] and not set(cells[1]) <= set("-"):
            rows[cells[0]] = dict(zip(("single", "nominal", "busy"), cells[1:]))
    return rows


def markdown(rows):
    widths = [max(len(str(row[i])) for row in rows) for i in range(len(rows[0]))]
    lines = ["| " + " | ".join(str(v).ljust(w) for v, w in zip(rows[0], widths)) + " |",
             "| " + " | ".join("-" * w for w in widths) + " |"]
    lines += ["| " + " | ".join(str(v).ljust(w) for v, w in zip(row, widths)) + " |" for row in rows[1:]]
    return lines


def summarize(chunks, rates_path):
    problems = []
    mixes = sorted({c.mix for c in chunks}, key=lambda m: ("nominal", "busy").index(m) if m in ("nominal", "busy") else 9)
    totals = {mix: dict(events=0, good_events=0, wall=0.0, counters=dict.fromkeys(COUNTERS, 0), offsets=set(),
                        latencies=set(), sums={}, maxima={}, bad=set(),
                        flags=dict(road_ovf=0, comb_ovf=0, track_ovf=0), differences=[]) for mix in mixes}

    # per chunk
    rows = [("Chunk", "Events", "Frames good / bad", "Wall time, s", "Events per second", "Result")]
    for chunk in chunks:
        truth = read_truth(chunk.folder)
        figures = parse_log(chunk)
        total = totals[chunk.mix]
        total["events"] += len(truth)
        total["wall"] = max(total["wall"], chunk.wall or 0.0)
        for name in COUNTERS:
            total["counters"][name] += figures["counters"].get(name, 0)
        if "offset" in figures:
            total["offsets"].add(figures["offset"])
            total["latencies"].add(figures["latency"])
        # The testbench prints 40 differing words at most, so later bad frames are found from the
        # period lines, with the offset between frame count and event taken from the first one.
        named = sorted(figures["bad_events"] & set(truth))
        if named and figures["bad_frames"]:
            offset = named[0] - figures["bad_frames"][0]
            found = {count + offset for count in figures["bad_frames"]}
            if not set(named) <= found:
                figures["problems"].append("bad frames in the period lines do not match the events named")
            figures["bad_events"] |= found
        elif figures["bad_frames"]:
            figures["problems"].append(f"{len(figures['bad_frames'])} bad frames without an event named")
        bad = figures["bad_events"] & set(truth)
        unknown = figures["bad_events"] - set(truth)
        total["bad"] |= bad
        for event in sorted(bad):
            total["differences"].append((event, difference(figures["words"].get(event, []))))

        # Rates count the events whose frames matched. A run that did not reach its frame
        # summary counts none of its events.
        complete = "received" in figures and figures["passed"] is not None
        for event, values in truth.items():
            for name in ("road_ovf", "comb_ovf", "track_ovf"):
                total["flags"][name] += values[name]
            if event in bad or not complete:
                continue
            total["good_events"] += 1
            for name, value in values.items():
                total["sums"][name] = total["sums"].get(name, 0) + value
                total["maxima"][name] = max(total["maxima"].get(name, 0), value)
        if unknown:
            figures["problems"].append(f"bad events outside the case: {sorted(unknown)[:5]}")
        if figures["problems"]:
            problems.append(f"{chunk.name}: {'; '.join(figures['problems'])}")
        rate = f"{len(truth) / chunk.wall:.2f}" if chunk.wall else "n/a"
        rows.append((chunk.name, len(truth), f"{figures.get('good', '-')} / {figures.get('bad', '-')}",
                     f"{chunk.wall:.0f}" if chunk.wall else "n/a", rate,
                     "pass" if not figures["problems"] else "FAIL"))
    lines = markdown(rows) + [""]

    # beside runs/rates.md
    reference = rates_table(rates_path)
    header = ["Figure"]
    for mix in mixes:
        header += [f"{mix}, runs/rates.md", f"{mix}, full length"]
    rows = [tuple(header)]

    def add(label, values):
        row = [label]
        for mix in mixes:
            row += [reference.get(label, {}).get(mix, "n/a"), values[mix]]
        rows.append(tuple(row))

    add("events", {m: f"{totals[m]['good_events']} of {totals[m]['events']}" for m in mixes})
    for label, field in MEAN_ROWS:
        values = {}
        for mix in mixes:
            count = totals[mix]["good_events"] or 1
            mean = totals[mix]["sums"].get(field, 0) / count
            digits = 2 if field == "tracks" else 1
            values[mix] = (f"{mean:.{digits}f} / {totals[mix]['maxima'].get(field, 0)}" if "max" in label
                           else f"{mean:.{digits}f}")
        add(label, values)
    for label, numerator, denominator, form in RATE_ROWS:
        values = {}
        for mix in mixes:
            sums = totals[mix]["sums"]
            base = totals[mix]["good_events"] if denominator == "events" else sums.get(denominator, 0)
            values[mix] = form.format(sums.get(numerator, 0) / base) if base else "n/a"
        add(label, values)
    for label in [r[0] for r in RATE_ROWS] + [r[0] for r in MEAN_ROWS]:
        if label not in reference:
            problems.append(f"{rates_path} has no row '{label}'")
    lines += markdown(rows) + [""]

    # timing and counters
    rows = [("Figure",) + tuple(mixes)]
    rows.append(("LATENCY, link cycles",) + tuple(" ".join(str(v) for v in sorted(totals[m]["latencies"])) or "n/a"
                                                  for m in mixes))
    rows.append(("first frame offset, link cycles",)
                + tuple(" ".join(f"{v:.2f}" for v in sorted(totals[m]["offsets"])) or "n/a" for m in mixes))
    rows.append(("latency, us",) + tuple(" ".join(f"{v * LINK_CYCLE_NS / 1000:.3f}" for v in sorted(totals[m]["offsets"]))
                                         or "n/a" for m in mixes))
    for name in COUNTERS:
        rows.append((name,) + tuple(str(totals[m]["counters"][name]) for m in mixes))
    for name in ("road_ovf", "comb_ovf", "track_ovf"):
        rows.append((f"{name} frames expected",) + tuple(str(totals[m]["flags"][name]) for m in mixes))
    rows.append(("events with a differing frame",) + tuple(str(len(totals[m]["bad"])) for m in mixes))
    lines += markdown(rows)

    # frames that differ from the model
    for mix in mixes:
        kinds = {}
        for event, text in totals[mix]["differences"]:
            kinds.setdefault(text, []).append(event)
        if kinds:
            lines += ["", f"Frames of {mix} events that differ from the model (design against model):", ""]
            rows = [("Difference", "Events", "First events")]
            for text, events in sorted(kinds.items(), key=lambda item: -len(item[1])):
                rows.append((text, len(events), " ".join(f"{e:04x}" for e in events[:6])))
            lines += markdown(rows)
    return lines, problems


def plant(first, out, periods):
    """A short copy of a chunk with one bit of a track word flipped in its expected frames."""
    folder = out / "planted" / "case"
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    shutil.copy(first / "config.txt", folder)
    lanes = (first / "lanes.txt").read_text().split("\n")
    (folder / "lanes.txt").write_text("\n".join(lanes[:13 * periods]) + "\n")
    frames, flipped, event = [], None, None
    block = []
    for line in (first / "expected.txt").read_text().split("\n"):
        if line.startswith("frame"):
            if block:
                frames.append(block)
            block = [line]
        elif line.strip():
            block.append(line)
    frames.append(block)
    frames = frames[:periods]
    for block in frames:
        if flipped is None and len(block) > 3:
            block[2] = f"{int(block[2], 16) ^ 1:016x}"
            flipped = block[0]
            event = int(block[0].split()[1])
    if flipped is None:
        raise RuntimeError("no frame with a track in the planted copy")
    (folder / "expected.txt").write_text("\n".join(line for block in frames for line in block) + "\n")
    truth = (first / "truth.txt").read_text().split("\n")
    (folder / "truth.txt").write_text("\n".join(truth[:periods + 1]) + "\n")
    say(f"planted copy of {first} with {periods} periods, first track word of '{flipped}' flipped")
    return folder, event


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("binary", help="Verilator binary of top_tb")
    parser.add_argument("cases", type=pathlib.Path, help="folder of the chunk folders (MIX/NN)")
    parser.add_argument("--out", type=pathlib.Path, required=True, help="folder for the logs and the summary")
    parser.add_argument("--jobs", type=int, default=4, help="simulations at once")
    parser.add_argument("--rates", type=pathlib.Path, default=ROOT / "runs" / "rates.md")
    parser.add_argument("--summary-only", action="store_true", help="summarize the logs of an earlier run again")
    parser.add_argument("--plant", type=int, metavar="PERIODS",
                        help="only run a copy of the first chunk cut to PERIODS periods with one expected bit "
                             "flipped, which must fail")
    arguments, plusargs = parser.parse_known_args()
    folders = sorted(p.parent for p in arguments.cases.glob("*/*/lanes.txt"))
    if not folders:
        say(f"FAIL no chunk folders in {arguments.cases}")
        return 1

    if arguments.plant:
        folder, event = plant(folders[0], arguments.out, arguments.plant)
        chunk = Chunk(folder, arguments.out / "planted" / "run.log")
        chunk.mix = "planted"
        run_chunks([chunk], arguments.binary, 1, plusargs)
        figures = parse_log(chunk)
        if figures["problems"] and event in figures["bad_events"]:
            say(f"planted fault caught: {figures['problems'][0]}, bad events {sorted(figures['bad_events'])}")
            return 0
        say(f"FAIL planted fault not caught, problems {figures['problems'][:3]}")
        return 1

    start = time.time()
    chunks = [Chunk(f, arguments.out / f"{f.parent.name}_{f.name}.log") for f in folders]
    if arguments.summary_only:
        missing = [c.name for c in chunks if not c.read_end()]
        if missing:
            say(f"FAIL no finished log for {' '.join(missing)}")
            return 1
    else:
        say(f"{len(chunks)} chunks, {arguments.jobs} at once")
        run_chunks(chunks, arguments.binary, arguments.jobs, plusargs)
    lines, problems = summarize(chunks, arguments.rates)
    if not arguments.summary_only:
        lines += ["", f"Wall time of all chunks: {time.time() - start:.0f} s"]
    if problems:
        lines += ["", "Misses:"] + [f"* {p}" for p in problems]
    (arguments.out / "summary.md").write_text("\n".join(lines) + "\n")
    print("\n".join(lines), flush=True)
    say(f"summary in {arguments.out / 'summary.md'}")
    if problems:
        say(f"FAIL {len(problems)} problems")
        return 1
    say("every frame of every chunk matches the model")
    return 0


if __name__ == "__main__":
    sys.exit(main())
