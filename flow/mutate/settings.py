#!/usr/bin/env python3
"""Flow settings check"""
import re
import shlex
import subprocess
import sys

# the specification's device and the clock table's input frequencies
DEVICE = {"--package": "CABGA381", "--speed": "8"}
DEVICE_FLAG = "--85k"
CLOCKS = {"ref_clk": 125.0, "osc_clk": 25.0, "rgmii_rx_clk": 125.0}
LPF = "constraints/l1tf.lpf"
TOP = "l1tf_top"

# The recorded runs name these options, so a change to them needs new runs and
# an update here in the same commit. Paths and the seed are checked apart.
PNR_OPTIONS = {"--85k": None, "--package": "CABGA381", "--speed": "8", "--lpf": LPF, "--placer": "static",
               "--threads": "1", "--seed": "", "--pre-place": "flow/floorplan.py", "--json": "", "--write": "", "--textcfg": "", "--report": "",
               "--detailed-timing-report": None, "-l": ""}
PACK_OPTIONS = {"--85k": None, "--package": "CABGA381", "--speed": "8", "--lpf": LPF, "--pack-only": None,
                "--json": "", "-l": ""}
SYNTH_OPTIONS = {"-nowidelut": None, "-top": TOP, "-json": ""}
FLAGS = {"--85k", "--detailed-timing-report", "--pack-only", "-nowidelut"}

passed = 0
failed = 0


def report(ok, text):
    global passed, failed
    if ok:
        passed += 1
        print(f"  ok    {text}")
    else:
        failed += 1
        print(f"  FAIL  {text}")


def dry_run(*arguments):
    """Commands that make would run, continuation lines joined."""
    result = subprocess.run(["make", "-n", "-B", "--no-print-directory", *arguments],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"make -n {' '.join(arguments)} failed: {result.stderr.strip()[-300:]}")
    text = result.stdout.replace("\\\n", " ")
    return [line.strip() for line in text.splitlines() if line.strip()]


def tool_commands(commands, tool):
    found = []
    for command in commands:
        words = shlex.split(command)
        if words and words[0] == tool:
            found.append(words)
    return found


def value(words, option):
    if option in words and words.index(option) + 1 < len(words):
        return words[words.index(option) + 1]
    return None


def check_nextpnr(words, target):
    report(DEVICE_FLAG in words and all(value(words, key) == want for key, want in DEVICE.items()),
           f"{target}: nextpnr-ecp5 targets LFE5U-85F, CABGA381, speed 8")
    report(value(words, "--lpf") == LPF, f"{target}: constraints from {LPF}")


def options(words):
    """Options and their values, up to the first redirection."""
    found = {}
    index = 0
    while index < len(words):
        word = words[index]
        if word.startswith(">") or word in ("2>&1", "||"):
            break
        if word.startswith("-"):
            if word in FLAGS or index + 1 >= len(words) or words[index + 1].startswith("-"):
                found[word] = None
            else:
                found[word] = words[index + 1]
                index += 1
        index += 1
    return found


def same_options(found, wanted, target):
    """Report every option that differs from the recorded list; empty values are free."""
    differences = []
    for option in sorted(set(found) | set(wanted)):
        if option not in wanted:
            differences.append(f"added {option}")
        elif option not in found:
            differences.append(f"dropped {option}")
        elif wanted[option] and found[option] != wanted[option]:
            differences.append(f"{option} {found[option]} instead of {wanted[option]}")
    report(not differences, f"{target}: options as recorded" + (f", {'; '.join(differences)}" if differences else ""))


def yosys_script(words):
    return value(words, "-p") or ""


def check_yosys(words, target, rtl):
    script = yosys_script(words)
    synth = re.findall(r"synth_ecp5\b([^;]*)", script)
    report(len(synth) == 1 and not re.search(r"\bsynth\b", script),
           f"{target}: one synth_ecp5 and no other synthesis script")
    settings = synth[0].split() if synth else []
    same_options(options(settings), SYNTH_OPTIONS, f"{target}: synth_ecp5")
    read = re.search(r"read_verilog\b([^;]*)", script)
    files = read.group(1).split() if read else []
    missing = sorted(set(rtl) - set(files))
    report(read is not None and "-DSYNTHESIS" in files and not missing,
           f"{target}: every RTL file read with SYNTHESIS defined"
           + (f", missing {' '.join(missing)}" if missing else ""))
    return value(settings, "-json")


def main():
    rtl = subprocess.run(["git", "ls-files", "rtl/*/*.v"], capture_output=True, text=True).stdout.split()
    if not rtl:
        rtl = subprocess.run("ls rtl/*/*.v", shell=True, capture_output=True, text=True).stdout.split()
    rtl = [path for path in rtl if path.count("/") == 2]

    try:
        pnr = tool_commands(dry_run("pnr"), "nextpnr-ecp5")
        pnr_other = tool_commands(dry_run("pnr", "SEED=7"), "nextpnr-ecp5")
        synth = tool_commands(dry_run("synth"), "yosys")
        ci = dry_run("ci-synth")
        full = [shlex.split(command) for command in dry_run("full") if "flow/full.sh" in command]
        fallback_synth = tool_commands(dry_run("synth-fallback"), "yosys")
        fallback_commands = dry_run("pnr-fallback")
    except (RuntimeError, ValueError) as error:
        report(False, str(error))
        print(f"{passed} passed, {failed} failed")
        return 1

    # sign-off place and route
    print("pnr")
    report(len(pnr) == 1, f"pnr runs nextpnr-ecp5 once, found {len(pnr)}")
    if pnr:
        words = pnr[0]
        check_nextpnr(words, "pnr")
        same_options(options(words[1:]), PNR_OPTIONS, "pnr")
        relaxed = [word for word in words if "allow" in word or word == "--ignore-loops"]
        report(not relaxed, "pnr: no allow-fail, allow-unconstrained or ignore-loops option"
               + (f", found {' '.join(relaxed)}" if relaxed else ""))
        report("--report" in words and "--detailed-timing-report" in words,
               "pnr: writes the report with detailed net timings that the sign-off reads")
        report(len(pnr_other) == 1 and value(pnr_other[0], "--seed") == "7",
               "pnr: SEED=7 reaches nextpnr as --seed 7")

    # seeds of the full run
    print("full")
    committed = value(pnr[0], "--seed") if pnr else None
    seeds = full[0][2:] if full else []
    report(len(set(seeds)) >= 4 and seeds[:1] == [committed],
           f"full: four different seeds, the committed seed {committed} first, found {' '.join(seeds) or 'none'}")

    # synthesis feeding both flows
    print("synthesis")
    report(len(synth) == 1, f"synth runs yosys once, found {len(synth)}")
    if synth and pnr:
        json_out = check_yosys(synth[0], "synth", rtl)
        report(json_out is not None and value(pnr[0], "--json") == json_out, "pnr reads the netlist that synth writes")
    ci_yosys = tool_commands(ci, "yosys")
    ci_pnr = tool_commands(ci, "nextpnr-ecp5")
    report(len(ci_yosys) == 1 and len(ci_pnr) == 1, "ci-synth runs yosys and nextpnr-ecp5 once each")
    if ci_yosys and ci_pnr:
        json_out = check_yosys(ci_yosys[0], "ci-synth", rtl)
        check_nextpnr(ci_pnr[0], "ci-synth")
        same_options(options(ci_pnr[0][1:]), PACK_OPTIONS, "ci-synth")
        report(json_out is not None and value(ci_pnr[0], "--json") == json_out,
               "ci-synth packs the netlist that it synthesizes")

    # fallback image: same source without the datapath, same place and route, boot address
    print("fallback")
    fallback_pnr = tool_commands(fallback_commands, "nextpnr-ecp5")
    fallback_pack = tool_commands(fallback_commands, "ecppack")
    report(len(fallback_synth) == 1 and re.search(r"chparam -set OPERATIONAL 0 l1tf_top",
                                                  yosys_script(fallback_synth[0])) is not None,
           "synth-fallback: the same top level with OPERATIONAL set to 0")
    if fallback_synth:
        check_yosys(fallback_synth[0], "synth-fallback", rtl)
    report(len(fallback_pnr) == 1, f"pnr-fallback runs nextpnr-ecp5 once, found {len(fallback_pnr)}")
    if fallback_pnr:
        check_nextpnr(fallback_pnr[0], "pnr-fallback")
        same_options(options(fallback_pnr[0][1:]), PNR_OPTIONS, "pnr-fallback")
    report(len(fallback_pack) == 1 and value(fallback_pack[0], "--bootaddr") == "0x400000",
           "pnr-fallback: ecppack gives the fallback the operational slot as its boot address")

    # input clock frequencies
    print("clocks")
    try:
        with open(LPF) as handle:
            text = handle.read()
    except OSError as error:
        report(False, f"{LPF}: {error}")
        text = ""
    stated = {name: float(mhz) for name, mhz in
              re.findall(r'^FREQUENCY\s+PORT\s+"([^"]+)"\s+([\d.]+)\s*MHz;', text, re.M)}
    for name, mhz in CLOCKS.items():
        report(stated.get(name) == mhz, f"{LPF}: {name} at {mhz:g} MHz, found {stated.get(name)}")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
