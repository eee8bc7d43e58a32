#!/usr/bin/env python3
"""Flash unit testbench runs, one scenario per simulation"""
import argparse
import concurrent.futures
import pathlib
import subprocess
import sys
import time

SCENARIOS = [
    "startup", "factory_invalid", "count_torn", "count_full", "count_request", "registers",
    "read_program", "erase_sector", "refusals", "busy", "commit", "erase_record",
    "torn_record_erase", "wait_no_request", "wait_request", "boot_no_record", "boot_verified",
    "boot_unconfirmed", "boot_confirmed", "boot_command", "failing_image", "failed_config",
    "confirm", "host_reset_program", "tables_a", "tables_b", "tables_torn", "tables_invalid",
    "tables_retry", "tables_core_reset", "tables_meet", "quad_enable", "quad_enable_locked",
]


def compile_bench(rtl, build):
    build.mkdir(parents=True, exist_ok=True)
    binary = build / "flash_unit_tb"
    sources = ["tb/flash/flash_unit_tb.v", "tb/flash/flash_stand_in.v", "rtl/top/sim/USRMCLK.v", "rtl/top/crc32_byte.v"]
    sources += sorted(str(path) for path in pathlib.Path(rtl).glob("*.v"))
    result = subprocess.run(["iverilog", "-g2012", "-o", str(binary)] + sources, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        return None
    return binary


def run_scenario(binary, name, extra, timeout):
    start = time.time()
    try:
        result = subprocess.run(["vvp", "-n", str(binary), f"+scenario={name}"] + extra,
                                capture_output=True, text=True, timeout=timeout)
        output = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        return name, False, f"no result within {timeout} s", time.time() - start
    lines = output.splitlines()
    passed = f"PASS {name}" in lines and not any(line.strip().startswith("FAIL") for line in lines)
    first = next((line.strip() for line in lines if line.strip().startswith("FAIL")), "no PASS line")
    return name, passed, "" if passed else first, time.time() - start


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl/flash")
    parser.add_argument("--build", default="build/flash/tests")
    parser.add_argument("--only", nargs="*")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--plusargs", nargs="*", default=[])
    args = parser.parse_args()

    print(f"flash_tests: compiling {args.rtl}")
    binary = compile_bench(args.rtl, pathlib.Path(args.build))
    if binary is None:
        print("0 passed, 1 failed")
        return 1

    names = args.only or SCENARIOS
    unknown = [name for name in names if name not in SCENARIOS + ["tables_full"]]
    if unknown:
        print(f"flash_tests: unknown scenarios {' '.join(unknown)}")
        print("0 passed, 1 failed")
        return 1

    passed = failed = 0
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        jobs = [pool.submit(run_scenario, binary, name, args.plusargs, args.timeout) for name in names]
        for job in jobs:
            name, ok, reason, seconds = job.result()
            if ok:
                passed += 1
                print(f"  ok    {name} ({seconds:.1f} s)")
            else:
                failed += 1
                print(f"  FAIL  {name}: {reason}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
