"""Command line of the model"""
import argparse
import os
import sys

CASE_FILES = ("config.txt", "lanes.txt", "events.txt", "roads.txt", "combinations.txt", "tracks.txt",
              "expected.txt")
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


def command_data(arguments):
    from . import data
    data.generate(arguments.out, arguments.bank_tracks, arguments.constant_tracks, arguments.test_tracks)
    print(f"data: files written to {arguments.out}")
    return 0


def command_cases(arguments):
    import time

    from . import cases, data
    emulator = cases.load_emulator(arguments.data)
    pools = []

    def pool():
        if not pools:
            pools.append(cases.TrackPool(emulator, 109))
        return pools[0]

    available = cases.case_list(emulator, pool)
    names = arguments.only or list(available)
    unknown = [name for name in names if name not in available]
    if unknown:
        print(f"cases: unknown case {' '.join(unknown)}")
        return 1
    built = {}
    for name in names:
        start = time.time()
        make, description = available[name]
        case = make()
        size = case.write(os.path.join(arguments.out, name))
        built[name] = (description, cases.summary_rows(case))
        print(f"cases: {name}, {len(case.results)} events, {size / 1e6:.2f} MB, {time.time() - start:.0f} s")
        if size > 2e6:
            print(f"cases: {name} is over 2 MB")
            return 1
    if not arguments.only:
        cases.write_readme(os.path.join(arguments.out, "README.rst"), data.source_commit(), built)
    return 0


def command_emulate(arguments):
    from . import casefiles, cases, formats
    from .emulator import decode_period
    config = casefiles.read_config(os.path.join(arguments.case, "config.txt"))
    emulator = cases.load_emulator(arguments.data, config)
    periods = casefiles.read_lanes(os.path.join(arguments.case, "lanes.txt"))
    inputs, results = [], []
    event = formats.parse_sync_frame(periods[0][formats.DATA_LANES]) if periods else 0
    for period in periods:
        event_input = decode_period(period[:formats.DATA_LANES], event, period[formats.DATA_LANES])
        inputs.append(event_input)
        results.append(emulator.run(event_input))
        event = (event + 1) & 0xFFFF
    casefiles.write_case(arguments.out, config, periods, inputs, results)
    print(f"emulate: {len(periods)} periods of {arguments.case} written to {arguments.out}")
    return 0


def command_rates(arguments):
    from . import cases, data, rates
    emulator = cases.load_emulator(arguments.data)
    events = dict(single=arguments.events, nominal=arguments.events, busy=arguments.events,
                  scan=arguments.scan_events)
    command = "python3 -m l1tf rates" + ("" if arguments.events == 2000 else f" --events {arguments.events}")
    text = rates.run(emulator, events, data.source_commit(), command)
    os.makedirs(os.path.dirname(arguments.out), exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"rates: written to {arguments.out}")
    return 0


def command_full_length(arguments):
    from . import cases, full_length
    emulator = cases.load_emulator(arguments.data)
    for mix in arguments.mix:
        full_length.write_mix(emulator, mix, arguments.events, arguments.chunks, arguments.out)
    return 0


def compare_files(expected, actual):
    """Byte comparison of two files; returns a message naming the first differing line, or None."""
    try:
        with open(expected, "rb") as handle:
            want = handle.read()
        with open(actual, "rb") as handle:
            have = handle.read()
    except OSError as error:
        return str(error)
    if want == have:
        return None
    want_lines, have_lines = want.split(b"\n"), have.split(b"\n")
    for number, (a, b) in enumerate(zip(want_lines, have_lines), 1):
        if a != b:
            return f"line {number} differs: {a[:60].decode(errors='replace')!r} against {b[:60].decode(errors='replace')!r}"
    return f"lengths differ: {len(want_lines)} against {len(have_lines)} lines"


def command_check(arguments):
    import shutil
    passed = failed = 0

    def report(name, message):
        nonlocal passed, failed
        if message is None:
            passed += 1
            print(f"check: {name} ok")
        else:
            failed += 1
            print(f"check: {name} FAIL, {message}")

    # regenerate ci_short and compare it byte for byte
    regenerated = os.path.join(arguments.build, "cases")
    shutil.rmtree(regenerated, ignore_errors=True)
    print("check: regenerating ci_short")
    command_cases(argparse.Namespace(data=arguments.data, out=regenerated, only=["ci_short"]))
    for name in CASE_FILES:
        report(f"ci_short/{name} regenerated",
               compare_files(os.path.join(arguments.cases, "ci_short", name), os.path.join(regenerated, "ci_short", name)))

    # rerun every committed case from its lanes and configuration
    folders = sorted(entry for entry in os.listdir(arguments.cases)
                     if os.path.isfile(os.path.join(arguments.cases, entry, "lanes.txt")))
    if not folders:
        report("committed cases", f"no case folders in {arguments.cases}")
    for folder in folders:
        out = os.path.join(arguments.build, "emulate", folder)
        shutil.rmtree(out, ignore_errors=True)
        try:
            command_emulate(argparse.Namespace(case=os.path.join(arguments.cases, folder), out=out, data=arguments.data))
        except (OSError, ValueError) as error:
            report(f"{folder} emulated", str(error))
            continue
        for name in CASE_FILES:
            report(f"{folder}/{name} emulated",
                   compare_files(os.path.join(arguments.cases, folder, name), os.path.join(out, name)))
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


def command_frame(arguments):
    from . import formats
    words = formats.flagged_empty_frame(arguments.event, reset=int(arguments.reset), late=int(arguments.late),
                                        sync_err=int(arguments.sync_err), bad_lanes=arguments.bad_lanes)
    print(f"frame {arguments.event} words {len(words)}")
    for word in words:
        print(f"{word:016x}")
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m l1tf", description="Bit-exact model of the track finder.")
    commands = parser.add_subparsers(dest="command", required=True, metavar="COMMAND")

    data = commands.add_parser("data", help="generate the pattern bank and the fit constants (data/)")
    data.add_argument("--out", default=os.path.join(ROOT, "data"))
    data.add_argument("--bank-tracks", type=int, default=8_000_000)
    data.add_argument("--constant-tracks", type=int, default=2_000_000)
    data.add_argument("--test-tracks", type=int, default=400_000)
    data.set_defaults(run=command_data)

    cases = commands.add_parser("cases", help="generate the test cases (tests/cases/)")
    cases.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    cases.add_argument("--data", default=os.path.join(ROOT, "data"))
    cases.add_argument("--only", nargs="+", metavar="NAME", help="generate these cases only")
    cases.set_defaults(run=command_cases)

    emulate = commands.add_parser("emulate", help="run a case's lanes.txt and config.txt through the emulator")
    emulate.add_argument("case", help="case folder")
    emulate.add_argument("--out", required=True, help="folder for the regenerated files")
    emulate.add_argument("--data", default=os.path.join(ROOT, "data"))
    emulate.set_defaults(run=command_emulate)

    rates = commands.add_parser("rates", help="measure efficiency, fake, duplicate and truncation rates")
    rates.add_argument("--out", default=os.path.join(ROOT, "runs", "rates.md"))
    rates.add_argument("--data", default=os.path.join(ROOT, "data"))
    rates.add_argument("--events", type=int, default=2000, help="events per sample")
    rates.add_argument("--scan-events", type=int, default=500, help="events per sample and cut in the scan")
    rates.set_defaults(run=command_rates)

    full = commands.add_parser("full-length", help="write long nominal and busy samples for the top-level testbench")
    full.add_argument("--out", required=True, help="folder for the chunk folders")
    full.add_argument("--data", default=os.path.join(ROOT, "data"))
    full.add_argument("--mix", nargs="+", choices=("nominal", "busy"), default=["nominal", "busy"])
    full.add_argument("--events", type=int, default=10000, help="events per mix")
    full.add_argument("--chunks", type=int, default=4, help="chunks per mix, each one simulation")
    full.set_defaults(run=command_full_length)

    check = commands.add_parser("check", help="regenerate ci_short and rerun every committed case, comparing bytes")
    check.add_argument("--cases", default=os.path.join(ROOT, "tests", "cases"))
    check.add_argument("--data", default=os.path.join(ROOT, "data"))
    check.add_argument("--build", default=os.path.join(ROOT, "build", "model", "check"))
    check.set_defaults(run=command_check)

    frame = commands.add_parser("frame", help="print a flagged empty frame (reset, late or sync error)")
    frame.add_argument("--event", type=lambda v: int(v, 0), required=True)
    frame.add_argument("--reset", action="store_true")
    frame.add_argument("--late", action="store_true")
    frame.add_argument("--sync-err", action="store_true")
    frame.add_argument("--bad-lanes", type=lambda v: int(v, 0), default=0)
    frame.set_defaults(run=command_frame)

    arguments = parser.parse_args(argv)
    return arguments.run(arguments)


if __name__ == "__main__":
    sys.exit(main())
