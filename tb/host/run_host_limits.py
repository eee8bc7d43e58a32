#!/usr/bin/env python3
"""Host port testbench: frame length limit and identifier wrap"""

import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "host"))
sys.path.insert(0, HERE)

from l1tf_host import protocol  # noqa: E402
from host_sim import parse_or_none  # noqa: E402
from run_host_tb import Bench, build, RTL, SUPPORT, BOARD_IP, CONFIG_COUNT, HOST_IP, HOST_MAC, TIMEOUT  # noqa: E402

# the receiver drops frames longer than this, FCS included
LONGEST = 2047


def padded_arp(length):
    """ARP request for the board, padded so that the frame with its FCS has this length"""
    body = protocol.arp_packet(1, HOST_MAC, HOST_IP, b"\0" * 6, BOARD_IP)
    body += b"\0" * (length - 14 - 4 - len(body))
    frame = protocol.ethernet_frame(protocol.BROADCAST, HOST_MAC, protocol.ETHERTYPE_ARP, body)
    assert len(frame) == length
    return frame


def padded_udp(bench, payload, length):
    """UDP request to the board, padded after the IPv4 packet to this frame length"""
    frame = bench.transport.frame(payload)[:-4]
    frame += b"\0" * (length - 4 - len(frame))
    return frame + protocol.fcs(frame)


def udp_answers(bench):
    replies = [parse_or_none(frame) for frame in bench.link.drain()]
    return [reply for reply in replies if reply is not None and reply.kind == "udp"]


def run_cases(bench):
    sim = bench.simulation
    sim.run(300)
    sim.command("identity 1")
    sim.run(20)

    # ARP lengths around the limit
    for length, answered in ((LONGEST - 1, True), (LONGEST, True), (LONGEST + 1, False), (3000, False)):
        bench.case = f"ARP request in a frame of {length} bytes"
        bench.link.drain()
        sim.frame(padded_arp(length))
        sim.run(1500)
        replies = [parse_or_none(frame) for frame in bench.link.drain()]
        replies = [reply for reply in replies if reply is not None and reply.kind == "arp"]
        bench.check(len(replies) == int(answered), f"{'answered' if answered else 'dropped'} ({len(replies)} replies)")

    # session opens in padded frames
    bench.case = "session open in long frames"
    bench.transport.resolve(TIMEOUT)
    opening = protocol.encode_request(0x51AB0001, 0, 1, protocol.KIND_OPEN)
    for length, answered in ((LONGEST, True), (LONGEST + 1, False), (LONGEST + 101, False), (64, True)):
        bench.link.drain()
        sim.frame(padded_udp(bench, opening, length))
        sim.run(1500)
        replies = udp_answers(bench)
        bench.check(len(replies) == int(answered),
                    f"open in a frame of {length} bytes {'answered' if answered else 'dropped'} ({len(replies)} answers)")

    # a host reset with the lower count at 0xffff
    bench.case = "identifier wrap at a host reset"
    requests = sim.count_requests
    sim.command("id_count ffff")
    sim.command("reset_host 5")
    sim.command("rx_reset_end")
    probe = bench.answer(protocol.encode_request(0x51AB0002, 0, 1, protocol.KIND_OPEN))
    bench.check(sim.count_requests == requests + 1, "count_request when the lower count wraps at the reset")
    bench.check(probe is not None and probe.board_id == ((CONFIG_COUNT + 1) << 16 | 1),
                f"the identifier after the reset takes the new count "
                f"({probe.board_id if probe is not None else 0:#010x})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build/host/limits")
    args = parser.parse_args()
    os.chdir(ROOT)

    program = os.path.join(args.build, "host_tb.vvp")
    print("host_limits: building")
    build(["tb/host/host_tb.v"] + RTL + SUPPORT, program)
    print("host_limits: running the cases")
    bench = Bench(program, False)
    try:
        run_cases(bench)
    except Exception as error:  # a crash of a case is a failure of the run
        bench.failed.append(f"{bench.case}: {type(error).__name__}: {error}")
    errors = bench.simulation.close()
    if errors or bench.simulation.errors:
        bench.failed.append(f"testbench errors: {errors} {bench.simulation.errors}")
    for text in bench.failed:
        print(f"  FAIL  {text}")
    print(f"host_limits: {bench.passed} passed, {len(bench.failed)} failed")
    return 1 if bench.failed else 0


if __name__ == "__main__":
    sys.exit(main())
