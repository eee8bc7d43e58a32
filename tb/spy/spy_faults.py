#!/usr/bin/env python3
"""Plants faults in copies of the spy unit and checks that the testbench catches each one"""
import concurrent.futures
import pathlib
import shutil
import subprocess

# name, file, original text, planted text
FAULTS = [
    ("ACTIVE to WRITE one cycle early", "sdram_controller.v",
     "localparam T_RCD = 2;", "localparam T_RCD = 1;"),
    ("refresh every 16.5 us", "sdram_controller.v",
     "parameter REFRESH_INTERVAL = 750,", "parameter REFRESH_INTERVAL = 1650,"),
    ("frame word halves swapped", "spy_record.v",
     "SOURCE_FRAME: write_data <= low_half[1] ? frame_q[31:0] : frame_q[63:32];",
     "SOURCE_FRAME: write_data <= low_half[1] ? frame_q[63:32] : frame_q[31:0];"),
    ("first capture one event late", "spy_core.v",
     "selected <= selected + 16'd2;", "selected <= selected + 16'd3;"),
    ("ring full one record late", "spy_record.v",
     "skip          <= held == RING;", "skip          <= held == RING + 13'd1;"),
    ("read data taken a cycle late", "sdram_controller.v",
     "parameter READ_LATENCY     = 8", "parameter READ_LATENCY     = 9"),
    ("read data taken a cycle early", "sdram_controller.v",
     "parameter READ_LATENCY     = 8", "parameter READ_LATENCY     = 7"),
    ("host reset clears SPY_CONTROL on the host side only", "spy_host.v",
     "            select       <= 12'd0;", "            select       <= 12'd0;\n            enable       <= 1'b0;"),
    ("new N keeps the selected event", "spy_core.v",
     "        if (rst || !enable || reload) begin", "        if (rst || !enable) begin"),
]

SOURCES = ["tb/spy/spy_tb.v", "tb/spy/sdram_model.v", "rtl/top/sync_bit.v", "rtl/top/reset_sync.v",
           "rtl/top/sim/ODDRX1F.v"]


def run_fault(number, fault):
    name, file, original, planted = fault
    folder = pathlib.Path("build/spy/faults") / f"fault{number}"
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree("rtl/spy", folder / "rtl")
    text = (folder / "rtl" / file).read_text()
    if text.count(original) != 1:
        return False, f"fault '{name}': its line is not in {file} once"
    (folder / "rtl" / file).write_text(text.replace(original, planted))
    binary = folder / "spy_tb.vvp"
    built = subprocess.run(["iverilog", "-g2012", "-DRING_BITS=4", "-o", str(binary)] + SOURCES
                           + sorted(str(path) for path in (folder / "rtl").glob("*.v")),
                           capture_output=True, text=True)
    if built.returncode != 0:
        return False, f"fault '{name}' does not build: {built.stderr.strip().splitlines()[0]}"

    result = subprocess.run(["vvp", "-n", str(binary), "+stop"], capture_output=True, text=True, timeout=900)
    failures = [line.strip() for line in result.stdout.split("\n") if "FAIL at" in line]
    if "spy_tb: PASS" not in result.stdout and failures:
        return True, f"fault '{name}' caught: {failures[0]}"
    return False, f"fault '{name}' not caught"


def main():
    caught = missed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=3) as pool:
        results = pool.map(lambda item: run_fault(*item), enumerate(FAULTS))
        for ok, message in results:
            print(f"  {'ok  ' if ok else 'FAIL'}  {message}", flush=True)
            caught += ok
            missed += not ok
    print(f"{caught} passed, {missed} failed")
    return 0 if missed == 0 else 1


if __name__ == "__main__":
    raise SystemExit(main())
