#!/usr/bin/env python3
"""Line coverage of the RTL by the testbenches"""
import argparse
import glob
import os
import pathlib
import re
import subprocess
import sys
from collections import defaultdict

MINIMUM = 90.0
PROCEDURAL = re.compile(r"\b(always|always_ff|always_comb|always_latch|initial|function|task)\b")
FINISH = re.compile(r"\$finish_and_return\s*\((.*?)\)\s*;")

# Files that no simulation compiles, with the reason
LEFT_OUT = {
    "rtl/fit/fit_ebr.v": "DP16KD wrapper, instanced only under `ifdef SYNTHESIS",
}

# Patches of testbench files in the Verilator copies. The flash stand-in takes an unknown byte
# as erased, and Verilator has no unknown value, so its array is filled with 0xFF by a
# declaration, which runs before every initial block.
PATCHES = [
    ("tb/flash/flash_stand_in.v", "reg [7:0]  mem [0:(1 << 24) - 1];",
     "reg [7:0]  mem [0:(1 << 24) - 1];\n"
     "    function integer erase_all(input integer unused);\n"
     "        for (integer i = 0; i < (1 << 24); i = i + 1) mem[i] = 8'hFF;\n"
     "        erase_all = 1;\n"
     "    endfunction\n"
     "    integer erased = erase_all(0);"),
]

# Lines left out of the count: file, text of the first line, text of the last line, reason
WAIVED = [
    ("rtl/fit/fit_unit.v", "function [1023:0] locate_table", "endfunction",
     "constant function of a localparam, evaluated when the design is elaborated"),
]


def say(text):
    print(f"coverage: {text}", flush=True)


# Icarus stand-in: the unit runners call iverilog and vvp, and under make
# coverage these two names build and run a Verilator binary with line coverage.
def build(arguments):
    output = None
    options = []
    sources = []
    top = None
    language = "1364-2005"
    words = iter(arguments)
    for word in words:
        if word == "-o":
            output = next(words)
        elif word in ("-I", "-D", "-y", "-s"):
            value = next(words)
            if word == "-s":
                top = value
            else:
                options.append(word + value)
        elif word.startswith(("-I", "-D", "-y")):
            options.append(word)
        elif word.startswith("-s"):
            top = word[2:]
        elif word.startswith("-P"):
            # a top-level parameter, -Ptop.NAME=value
            options.append("-G" + word[2:].split(".", 1)[1])
        elif word.startswith("-g"):
            if word[2:] in ("2012", "2009", "2017"):
                language = "1800-2017"
        elif word.startswith("-W") or word.startswith("-Y"):
            continue
        elif word.startswith("-"):
            sys.exit(f"coverage: iverilog option {word} is not translated")
        else:
            sources.append(word)
    if output is None or not sources:
        sys.exit("coverage: iverilog command without -o or sources")

    # take the first module of the first source as the top, as the runners list the testbench first
    if top is None:
        found = re.search(r"^\s*module\s+(\w+)", pathlib.Path(sources[0]).read_text(), re.M)
        if not found:
            sys.exit(f"coverage: no module in {sources[0]}")
        top = found.group(1)

    data = os.environ.get("COVERAGE_DATA")
    if not data:
        sys.exit("coverage: COVERAGE_DATA is not set")
    objects = os.path.abspath(output) + ".obj"
    os.makedirs(objects, exist_ok=True)

    # patch copies of testbench files for Verilator
    for index, source in enumerate(sources):
        text = original = pathlib.Path(source).read_text()
        if not source.startswith("rtl/"):
            text = FINISH.sub(r"begin if ((\1) != 0) $stop; $finish; end", text)
        for name, old, new in PATCHES:
            if source == name:
                if old not in text:
                    sys.exit(f"coverage: patch for {name} no longer applies")
                text = text.replace(old, new)
        if text != original:
            copy = os.path.join(objects, os.path.basename(source))
            pathlib.Path(copy).write_text(text)
            options.append("-I" + os.path.dirname(source))
            sources[index] = copy

    main = os.path.join(os.path.dirname(os.path.abspath(__file__)), "coverage_main.cpp")
    command = ["verilator", "--cc", "--exe", "--build", "--timing", "--coverage-line", "--build-jobs", "2",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD", "-Wno-MULTITOP",
               "--default-language", language, "--timescale", "1ns/1ps", "--prefix", "Vsim",
               "--top-module", top, "-Mdir", objects, "-o", "simulation", main] + options + sources
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-4000:] + result.stderr[-4000:])
        return result.returncode

    # write the run script where the vvp file would be
    name = pathlib.Path(output).stem
    script = (f"#!/bin/sh\nexec {objects}/simulation +verilator+quiet \"$@\" "
              f"+verilator+coverage+file+{os.path.abspath(data)}/{name}-$$-$(date +%s%N).dat\n")
    pathlib.Path(output).write_text(script)
    os.chmod(output, 0o755)
    return 0


def run(arguments):
    words = list(arguments)
    while words and words[0].startswith("-"):
        if words.pop(0) in ("-l", "-M", "-m"):
            words.pop(0)
    if not words:
        sys.exit("coverage: vvp command without a program")
    program = words.pop(0)
    if open(program, "rb").read(2) != b"#!":
        sys.exit(f"coverage: {program} was not built for coverage")
    os.execv(program, [program] + words)


# Source text as a simulation without defines compiles it: no comments, and no branches for
# synthesis or out-of-context runs.
def uncommented(text):
    text = re.sub(r"//.*", "", re.sub(r"/\*.*?\*/", "", text, flags=re.S))
    kept = []
    stack = []
    for line in text.splitlines():
        directive = re.match(r"\s*`(ifdef|ifndef|elsif|else|endif)\b", line)
        if directive:
            word = directive.group(1)
            if word in ("ifdef", "ifndef"):
                stack.append(word == "ifndef")
            elif word == "elsif":
                stack[-1] = False
            elif word == "else":
                stack[-1] = not stack[-1]
            else:
                stack.pop()
            continue
        if all(stack):
            kept.append(line)
    return "\n".join(kept)


def unit_of(path, root):
    relative = os.path.relpath(os.path.abspath(path), root)
    parts = relative.split(os.sep)
    if len(parts) == 3 and parts[0] == "rtl" and parts[2].endswith(".v"):
        return relative
    return None


def report(arguments):
    root = os.path.abspath(arguments.root)
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    problems = []

    # check every group of runs
    files = []
    for folder in arguments.groups:
        found = sorted(glob.glob(os.path.join(folder, "*.dat")))
        empty = [path for path in found if os.path.getsize(path) == 0]
        if not found:
            problems.append(f"{folder}: no coverage file")
        for path in empty:
            problems.append(f"{path}: empty coverage file")
        files += [path for path in found if path not in empty]
        status = pathlib.Path(folder) / "status"
        if not status.exists():
            problems.append(f"{folder}: no status, the runs did not finish")
        elif status.read_text().strip() != "0":
            problems.append(f"{folder}: the testbench runs failed (status {status.read_text().strip()})")
        say(f"{folder}: {len(found)} coverage files")
    if not files:
        for text in problems:
            say(f"FAIL {text}")
        return 1

    # merge with verilator_coverage into one info file
    info = out / "merged.info"
    (out / "merged.list").write_text("\n".join(files) + "\n")
    result = subprocess.run(["verilator_coverage", "--write-info", str(info)] + files, capture_output=True, text=True)
    if result.returncode != 0 or not info.exists() or info.stat().st_size == 0:
        say(f"FAIL verilator_coverage: {result.stderr.strip()[-400:]}")
        return 1
    say(f"merged {len(files)} files into {info}")

    # collect the hit count of every line of rtl/<unit>/<file>.v
    hits = defaultdict(dict)
    reached = set()
    current = None
    for line in info.read_text().splitlines():
        if line.startswith("SF:"):
            source = line[3:]
            current = unit_of(source, root)
        elif line.startswith("DA:"):
            number, count = line[3:].split(",")[:2]
            if int(count) > 0:
                reached.add(os.path.abspath(source))
            if current:
                hits[current][int(number)] = max(hits[current].get(int(number), 0), int(count))
        elif line and not re.match(r"(TN|SF|DA|BRDA|BRF|BRH|LF|LH|FN|FNDA|FNF|FNH|end_of_record)\b", line):
            problems.append(f"unparsed line in {info}: {line[:60]}")

    # left-out lines
    waived = defaultdict(dict)
    for path, first, last, reason in WAIVED:
        lines = pathlib.Path(root, path).read_text().splitlines()
        starts = [n for n, source in enumerate(lines, 1) if first in source]
        ends = [n for n, source in enumerate(lines, 1) if last in source and starts and n >= starts[0]]
        if len(starts) != 1 or not ends:
            problems.append(f"waiver for {path} '{first}' does not match one range of lines")
            continue
        for number in range(starts[0], ends[0] + 1):
            if number in hits.get(path, {}):
                waived[path][number] = reason
                hits[path].pop(number)

    # sum by file and unit
    sources = sorted(os.path.relpath(path, root) for path in glob.glob(os.path.join(root, "rtl/*/*.v")))
    # A file of continuous assignments and instances has no line to count. It is taken as
    # simulated when a file that was reached instances one of its modules.
    texts = {path: uncommented(pathlib.Path(root, path).read_text()) for path in sources}
    structural = {path for path in sources if not hits.get(path) and not PROCEDURAL.search(texts[path])}
    parents = [uncommented(pathlib.Path(path).read_text()) for path in reached]
    instanced = set()
    while True:
        found = {path for path in structural - instanced
                 if any(re.search(rf"^\s*{module}\s*(#|\w+\s*\()", text, re.M)
                        for module in re.findall(r"^\s*module\s+(\w+)", texts[path], re.M) for text in parents)}
        if not found:
            break
        instanced |= found
        parents += [texts[path] for path in found]

    rows = []
    units = defaultdict(lambda: [0, 0])
    for path in sources:
        if path in LEFT_OUT:
            rows.append((path, 0, 0, LEFT_OUT[path]))
            continue
        lines = hits.get(path, {})
        if path in instanced:
            rows.append((path, 0, 0, "continuous assignments and instances only"))
            continue
        if not lines:
            problems.append(f"{path}: no line in any run")
        covered = sum(1 for count in lines.values() if count > 0)
        rows.append((path, covered, len(lines), ""))
        unit = path.split("/")[1]
        units[unit][0] += covered
        units[unit][1] += len(lines)
    for path in hits:
        if path not in sources:
            problems.append(f"{path}: in the coverage data but not in the tree")

    def percent(covered, total):
        return 100.0 * covered / total if total else 0.0

    table = ["| Unit | Covered | Lines | Percent |", "|---|---|---|---|"]
    total = [0, 0]
    for unit, (covered, count) in sorted(units.items()):
        table.append(f"| {unit} | {covered} | {count} | {percent(covered, count):.1f} |")
        total[0] += covered
        total[1] += count
        if percent(covered, count) < arguments.minimum:
            problems.append(f"unit {unit} at {percent(covered, count):.1f} %, below {arguments.minimum} %")
    table.append(f"| design | {total[0]} | {total[1]} | {percent(*total):.1f} |")
    if percent(*total) < arguments.minimum:
        problems.append(f"design at {percent(*total):.1f} %, below {arguments.minimum} %")
    table += ["", "| File | Covered | Lines | Percent |", "|---|---|---|---|"]
    for path, covered, count, reason in rows:
        table.append(f"| {path} | {covered} | {count} | "
                     + (f"left out, {reason} |" if reason else f"{percent(covered, count):.1f} |"))
    (out / "coverage.md").write_text("\n".join(table) + "\n")

    # list the lines never reached, with their text
    listing = []
    for path in sources:
        missed = sorted(number for number, count in hits.get(path, {}).items() if count == 0)
        if not missed and path not in waived:
            continue
        text = pathlib.Path(root, path).read_text().splitlines()
        listing.append(f"{path}: {len(missed)} lines not reached")
        listing += [f"  {number:5d}  {text[number - 1].strip()}" for number in missed]
        listing += [f"  {number:5d}  left out, {reason}" for number, reason in sorted(waived[path].items())]
    (out / "uncovered.txt").write_text("\n".join(listing) + "\n")

    print("\n".join(table[:len(units) + 3]), flush=True)
    say(f"per file in {out / 'coverage.md'}, lines not reached in {out / 'uncovered.txt'}")
    for text in problems:
        say(f"FAIL {text}")
    say("PASS" if not problems else f"FAIL, {len(problems)} problems")
    return 1 if problems else 0


def main():
    if len(sys.argv) > 1 and sys.argv[1] == "iverilog":
        return build(sys.argv[2:])
    if len(sys.argv) > 1 and sys.argv[1] == "vvp":
        return run(sys.argv[2:])
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("groups", nargs="+", help="folders of coverage files, one per testbench group")
    parser.add_argument("--root", default=".", help="checkout whose rtl/ is counted")
    parser.add_argument("--out", default="build/coverage")
    parser.add_argument("--minimum", type=float, default=MINIMUM)
    return report(parser.parse_args())


if __name__ == "__main__":
    sys.exit(main())
