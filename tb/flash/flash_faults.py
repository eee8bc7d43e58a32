#!/usr/bin/env python3
"""Plants faults in copies of the flash unit and checks that the testbench catches each one"""
import argparse
import concurrent.futures
import pathlib
import shutil
import subprocess
import sys

# name, file, original text, planted text, scenarios that must catch it
FAULTS = [
    ("no attempt before the jump", "flash_unit.v",
     "                    if (attempt_state == MARKER_ERASED) begin\n                        small_source  <= 1'b1;",
     "                    if (1'b0) begin\n                        small_source  <= 1'b1;", ["boot_verified"]),
    ("slot written under a record", "flash_unit.v",
     "refuse = protected_region || (slot_region && !record_blank);",
     "refuse = protected_region;", ["refusals"]),
    ("record erased without revoking", "flash_unit.v",
     "                        after_write   <= WRITE_TO_E_ER_ERASE;\n                        state         <= W_BEGIN;",
     "                        after_write   <= WRITE_TO_E_ER_ERASE;\n                        state         <= E_ER_ERASE;",
     ["erase_record"]),
    ("COMMIT without the CRC check", "flash_unit.v",
     "if (access_error || !crc_commit_match) begin", "if (access_error) begin", ["commit"]),
    ("quad nibbles swapped", "flash_qspi.v",
     "capture <= quad ? {capture[3:0], flash_dq_in}", "capture <= quad ? {flash_dq_in, capture[7:4]}",
     ["startup"]),
    ("torn count word taken", "flash_unit.v",
     "word_count    <= word_value[31:16] == ~word_value[15:0];",
     "word_count    <= word_value != ERASED;", ["count_torn"]),
    ("older table copy loaded", "flash_unit.v",
     "sequence_b > sequence_a", "sequence_b < sequence_a", ["tables_b"]),
    ("status 1 taken as done", "flash_unit.v",
     "if (loader_bus_status == STATUS_OK) begin", "if (loader_bus_status != STATUS_BAD_ADDRESS) begin",
     ["tables_retry"]),
    ("host reset advances the count", "flash_unit.v",
     "                    if (identity_valid) begin\n                        state <= E_STARTUP_RECORD;",
     "                    if (1'b0) begin\n                        state <= E_STARTUP_RECORD;", ["host_reset_program"]),
    ("request does not end the wait", "flash_unit.v",
     "end else if (host_request || command_taken) begin", "end else if (command_taken) begin",
     ["wait_request"]),
    ("program byte taken before a delayed buffer read", "flash_access.v",
     "localparam [2:0] FETCH_CYCLES = 3'd5;", "localparam [2:0] FETCH_CYCLES = 3'd4;", ["read_program"]),
    ("CONFIRM without an attempt", "flash_unit.v",
     "                         || attempt_state == MARKER_ERASED || confirm_state != MARKER_ERASED;",
     "                         || confirm_state != MARKER_ERASED;", ["confirm"]),
    ("table load started while the core is in reset", "flash_unit.v",
     "end else if (OPERATIONAL != 0 && tables_due && core_running) begin",
     "end else if (OPERATIONAL != 0 && tables_due) begin", ["tables_core_reset"]),
    ("cut table load not due again", "flash_unit.v",
     "tables_due <= load_cut;", "tables_due <= 1'b0;", ["tables_core_reset"]),
    ("busy refusal not flagged", "flash_unit.v",
     "refused_busy <= refuse_taken && busy_taken;", "refused_busy <= refuse_taken;", ["tables_meet"]),
    ("quad enable bit never checked", "flash_access.v",
     "if (kind == KIND_POLL && !failed) begin", "if (1'b0) begin", ["quad_enable"]),
]


def plant(build, number, name, file, original, planted, scenarios):
    folder = pathlib.Path(build) / f"fault{number}"
    rtl = folder / "rtl"
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree("rtl/flash", rtl)
    text = (rtl / file).read_text()
    if text.count(original) != 1:
        return False, f"fault '{name}': its text is not in {file} once"
    (rtl / file).write_text(text.replace(original, planted))
    result = subprocess.run([sys.executable, "tb/flash/flash_tests.py", "--rtl", str(rtl), "--build", str(folder),
                             "--jobs", "1", "--only"] + scenarios, capture_output=True, text=True, timeout=900)
    failures = [line.strip() for line in result.stdout.splitlines() if line.strip().startswith("FAIL")]
    if result.returncode != 0 and failures:
        return True, f"fault '{name}' caught: {failures[0][6:]}"
    return False, f"fault '{name}' not caught by {', '.join(scenarios)}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/flash/faults")
    args = parser.parse_args()
    caught = missed = 0
    with concurrent.futures.ThreadPoolExecutor(4) as pool:
        jobs = [pool.submit(plant, args.build, number, *fault) for number, fault in enumerate(FAULTS)]
        for job in jobs:
            ok, text = job.result()
            print(f"  {'ok  ' if ok else 'FAIL'}  {text}")
            if ok:
                caught += 1
            else:
                missed += 1
    print(f"{caught} passed, {missed} failed")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
