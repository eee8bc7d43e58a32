#!/usr/bin/env python3
"""Host port testbench"""

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "host"))
sys.path.insert(0, HERE)

from l1tf_host import protocol  # noqa: E402
from l1tf_host.client import Client, SessionError, PORT_CONTROL, PORT_STATUS, \
    FRAMES_RECEIVED, FCS_ERRORS, FRAMES_DROPPED, FRAMES_SENT, MDIO_STATUS  # noqa: E402
from l1tf_host.protocol import (read, write, block_read, block_write, ANSWER_DONE, ANSWER_OPENED,
                                ANSWER_REFUSED, ANSWER_SESSION_RESET)  # noqa: E402
from l1tf_host.transport import FrameTransport  # noqa: E402
from host_sim import Simulation, SimLink, parse_or_none  # noqa: E402

BOARD_MAC = "02:00:00:4c:31:01"
BOARD_IP = "192.168.1.50"
HOST_MAC = "02:00:00:00:00:10"
HOST_IP = "192.168.1.10"
HOST_PORT = 50123
CONFIG_COUNT = 0x0007
TIMEOUT = 40e-6

RTL = ["rtl/host/host_port.v", "rtl/host/host_rgmii_rx.v", "rtl/host/host_rx_fifo.v",
       "rtl/host/host_ddr_in.v", "rtl/host/host_ddr_out.v",
       "rtl/host/host_receiver.v", "rtl/host/host_engine.v", "rtl/host/host_transmitter.v",
       "rtl/host/host_mdio.v", "rtl/top/crc32_byte.v"]
SUPPORT = ["rtl/top/reset_sync.v", "rtl/top/sync_bit.v", "tb/prims/IDDRX1F.v", "rtl/top/sim/ODDRX1F.v"]

# planted faults: file, pattern, replacement, the case expected to fail
FAULTS = [
    ("rtl/host/host_engine.v", r"else if \(sequence_next\)",
     "else if (sequence_next || sequence_last)",
     "replay of the last sequence number runs it again"),
    ("rtl/host/host_rgmii_rx.v", r"crc == CRC_RESIDUE && !errored", "!errored",
     "FCS not checked"),
    ("rtl/host/host_engine.v", r"reset_seen     <= 1'b1;", "reset_seen     <= 1'b0;",
     "identifier not renewed by a host reset"),
    ("rtl/host/host_receiver.v", r"ip_fold\[15:0\] \+ \{15'd0, ip_fold\[16\]\} == 16'hFFFF", "1'b1",
     "IPv4 header checksum not checked"),
]


class Bench:
    @property
    def case(self):
        return self._case

    @case.setter
    def case(self, name):
        self._case = name
        if name and self.verbose is not None:
            print(f"  {name}", flush=True)

    def __init__(self, program, verbose):
        self.simulation = Simulation(program)
        self.link = SimLink(self.simulation)
        self.transport = FrameTransport(self.link, HOST_MAC, HOST_IP, BOARD_IP, HOST_PORT)
        self.verbose = verbose
        self.passed = 0
        self.failed = []
        self._case = ""

    def check(self, condition, text):
        if condition:
            self.passed += 1
            if self.verbose:
                print(f"    ok    {text}")
        else:
            self.failed.append(f"{self.case}: {text}")
            if self.verbose is not None:
                print(f"    FAIL  {self.case}: {text}")
        return condition

    def client(self, tag=None):
        return Client(self.transport, timeout=TIMEOUT, retries=2, tag=tag)

    # raw exchange of one payload, returning every answer payload seen
    def exchange(self, payload, cycles=3000, frame=None):
        self.link.drain()
        self.simulation.frame(frame if frame is not None else self.transport.frame(payload))
        self.simulation.run(cycles)
        answers = []
        for data in self.link.drain():
            parsed = parse_or_none(data)
            if parsed is not None and parsed.kind == "udp":
                answers.append(parsed.payload)
        return answers

    def answer(self, payload, operations=None, cycles=3000):
        answers = self.exchange(payload, cycles)
        if len(answers) != 1:
            return None
        return protocol.decode_answer(answers[0], operations)

    def bus_writes(self, address):
        return [access for access in self.simulation.bus if access[0] == 1 and access[1] == address]

    def port(self, write, address, data=0):
        self.simulation.command(f"port {int(write)} {address:06x} {data:08x}")
        return self.simulation.ports[-1]


def run_cases(bench):
    sim = bench.simulation
    tag = 0x1234ABCD
    seen_ids = set()

    bench.case = "identity"
    sim.run(300)
    sim.frame(protocol.arp_request(HOST_MAC, HOST_IP, BOARD_IP))
    sim.run(2000)
    bench.check(not bench.link.drain(), "no ARP answer while identity_valid is low")
    sim.command("identity 1")
    sim.run(20)

    bench.case = "arp"
    mac = bench.transport.resolve(TIMEOUT)
    bench.check(mac == protocol.mac_bytes(BOARD_MAC), f"ARP reply gives {protocol.mac_text(mac)}")
    reply = protocol.parse_frame(sim.frames[-1])
    bench.check(reply.destination == protocol.mac_bytes(HOST_MAC)
                and reply.target_ip == protocol.ip_bytes(HOST_IP)
                and reply.sender_ip == protocol.ip_bytes(BOARD_IP), "ARP reply addressed to the asker")
    bench.check(len(sim.frames[-1]) == 64, f"ARP reply padded to 64 bytes ({len(sim.frames[-1])})")
    sim.frame(protocol.arp_request(HOST_MAC, HOST_IP, "192.168.1.51"))
    sim.run(1500)
    bench.check(not bench.link.drain(), "no ARP answer for another address")

    bench.case = "first contact"
    first = protocol.encode_request(tag, 0, 100, protocol.KIND_OPEN)
    answer = bench.answer(first)
    bench.check(answer is not None and answer.answer == ANSWER_SESSION_RESET,
                "a first contact gets the session-reset status")
    board_id = answer.board_id if answer else 0
    bench.check(board_id == (CONFIG_COUNT << 16 | 1), f"identifier {board_id:#010x} is count 7, lower 1")
    bench.check(answer is not None and answer.echoes(tag, 0, 100, 1), "answer echoes tag, identifier, sequence, kind")
    seen_ids.add(board_id)
    requests_before = len(sim.requests)
    answer = bench.answer(protocol.encode_request(tag, board_id, 200, protocol.KIND_OPEN))
    bench.check(answer is not None and answer.answer == ANSWER_OPENED and answer.board_id == board_id + 1,
                "open with the current identifier opens and issues the next one")
    bench.check(len(sim.requests) == requests_before + 1, "host_request pulses once for the open")
    session = board_id + 1
    seen_ids.add(session)

    bench.case = "operations"
    ops = [read(0x000040), write(0x000044, 0xDEADBEEF), block_read(0x001000, 4),
           block_write(0x002000, [1, 2, 3, 4]), block_read(0x003000, 3, increment=False),
           block_write(0x004000, [7, 8, 9], increment=False)]
    start = len(sim.bus)
    answer = bench.answer(protocol.encode_request(tag, session, 201, 2, ops), ops)
    bench.check(answer is not None and answer.answer == ANSWER_DONE, "operations answered as done")
    expected = [(0, 0x40), (1, 0x44), (0, 0x1000), (0, 0x1004), (0, 0x1008), (0, 0x100C),
                (1, 0x2000), (1, 0x2004), (1, 0x2008), (1, 0x200C), (0, 0x3000), (0, 0x3000),
                (0, 0x3000), (1, 0x4000), (1, 0x4000), (1, 0x4000)]
    got = [(a[0], a[1]) for a in sim.bus[start:]]
    bench.check(got == expected, "bus accesses of codes 1 to 6 in order, one per word")
    write_data = [a[2] for a in sim.bus[start:] if a[0] == 1]
    bench.check(write_data == [0xDEADBEEF, 1, 2, 3, 4, 7, 8, 9], "write data as sent")
    if answer is not None and len(answer.results) == 6:
        reads = [a[2] for a in sim.bus[start:] if a[0] == 0]
        bench.check(answer.results[0][1] == reads[:1] and answer.results[2][1] == reads[1:5]
                    and answer.results[4][1] == reads[5:8], "read data in the answer")
        bench.check(all(status == 0 for status, _ in answer.results), "every status 0")

    bench.case = "bus status"
    ops = [read(0xFF0000), read(0xDD0000), read(0xEE0000), block_read(0x000100, 3), write(0xFF0004, 5)]
    answer = bench.answer(protocol.encode_request(tag, session, 202, 2, ops), ops, cycles=4000)
    bench.check(answer is not None and [r[0] for r in answer.results] == [3, 1, 2, 0, 3],
                "statuses 3, 1, 2, 0, 3 recorded per operation")

    bench.case = "blocks of 256"
    words = [random.getrandbits(32) for _ in range(256)]
    ops = [block_write(0x100000, words)]
    answer = bench.answer(protocol.encode_request(tag, session, 203, 2, ops), ops, cycles=6000)
    bench.check(answer is not None and answer.answer == ANSWER_DONE, "block write of 256 words done")
    ops = [block_read(0x100000, 256)]
    answer = bench.answer(protocol.encode_request(tag, session, 204, 2, ops), ops, cycles=6000)
    bench.check(answer is not None and answer.results[0][1] == words, "block read of 256 words returns them")

    bench.case = "largest request and answer"
    more = [random.getrandbits(32) for _ in range(103)]
    ops = [block_write(0x101000, words), block_write(0x102000, more)]
    payload = protocol.encode_request(tag, session, 205, 2, ops)
    bench.check(len(payload) == 1472, f"request of {len(payload)} bytes")
    answer = bench.answer(payload, ops, cycles=8000)
    bench.check(answer is not None and answer.answer == ANSWER_DONE, "1,472-byte request executed")
    ops = [block_read(0x101000, 256), block_read(0x102000, 104)]
    answers = bench.exchange(protocol.encode_request(tag, session, 206, 2, ops), cycles=8000)
    bench.check(len(answers) == 1 and len(answers[0]) == 1472, "answer of 1,472 bytes")
    if answers:
        answer = protocol.decode_answer(answers[0], ops)
        bench.check(answer.results[0][1] == words and answer.results[1][1][:103] == more,
                    "its read data match the writes")

    bench.case = "client"
    client = bench.client(tag=0x5151)
    client.open()
    seen_ids.add(client.session_id)
    client.write(0x000024, 0x600DF00D)
    bench.check(client.read(0x000024) == 0x600DF00D, "client write then read")
    data = [random.getrandbits(32) for _ in range(300)]
    client.write_block(0x200000, data)
    bench.check(client.read_block(0x200000, 300) == data, "client blocks of 300 words in two requests")
    bench.check(client.mdio(1, 2) == 0x1234, "MDIO read of PHY 1 register 2")
    client.mdio(1, 4, 0xBEEF)
    bench.check(client.mdio(1, 4) == 0xBEEF, "MDIO write then read back")
    bench.check(sim.mdio[-2:] == [(1, 4, 0xBEEF), (0, 4, 0xBEEF)], "MDIO frames seen by the PHY")
    results = client.execute([write(0x000500, 0x00220000), write(0x000500, 0x00230000), read(MDIO_STATUS)])
    bench.check(results[2][1][0] & 3 == 3, "a second MDIO command while busy is refused")
    client.poll(MDIO_STATUS, 1, 0)
    counts = client.execute([read(FRAMES_RECEIVED), read(FCS_ERRORS), read(FRAMES_DROPPED),
                             read(FRAMES_SENT), read(PORT_STATUS)])
    received, fcs_errors, dropped, sent, status = [r[1][0] for r in counts]
    bench.check(fcs_errors == 0 and dropped == 0 and received > 20 and sent > 15,
                f"counters received {received}, FCS errors {fcs_errors}, dropped {dropped}, sent {sent}")
    bench.check(status == 0b111, f"PORT_STATUS {status:#x}")

    bench.case = "bad frames"
    session = client.session_id
    sequence = client.sequence
    ops = [write(0x000030, 0x11)]
    good = protocol.encode_request(client.tag, session, sequence, 2, ops)
    frame = bytearray(bench.transport.frame(good))
    bad_fcs = bytes(frame[:-1] + bytes([frame[-1] ^ 1]))
    wrong_port = protocol.udp_frame(HOST_MAC, BOARD_MAC, HOST_IP, BOARD_IP, HOST_PORT, 19541, good)
    wrong_ip = protocol.udp_frame(HOST_MAC, BOARD_MAC, HOST_IP, "192.168.1.51", HOST_PORT, 19540, good)
    wrong_mac = protocol.udp_frame(HOST_MAC, "02:00:00:4c:31:02", HOST_IP, BOARD_IP, HOST_PORT, 19540, good)
    bad_ip_sum = bytearray(frame[:-4])
    bad_ip_sum[24] ^= 0x10
    bad_ip_sum = protocol.ethernet_frame(bad_ip_sum[:6], bad_ip_sum[6:12], 0x0800, bytes(bad_ip_sum[14:]))
    bad_udp_sum = bytearray(frame[:-4])
    bad_udp_sum[40] ^= 0x01
    bad_udp_sum = protocol.ethernet_frame(bad_udp_sum[:6], bad_udp_sum[6:12], 0x0800, bytes(bad_udp_sum[14:]))
    datagram = protocol.udp_datagram(HOST_IP, BOARD_IP, HOST_PORT, 19540, good)
    fragment = protocol.ethernet_frame(BOARD_MAC, HOST_MAC, 0x0800,
                                       protocol.ipv4_packet(HOST_IP, BOARD_IP, 17, datagram, flags=0x2000))
    options = bytearray(protocol.ipv4_packet(HOST_IP, BOARD_IP, 17, datagram))
    options = protocol.ethernet_frame(BOARD_MAC, HOST_MAC, 0x0800, bytes([0x46]) + bytes(options[1:20])
                                      + b"\x01\x01\x01\x01" + bytes(options[20:]))
    truncated = bytearray(frame[:-4])[:-8]
    truncated = protocol.ethernet_frame(truncated[:6], truncated[6:12], 0x0800, bytes(truncated[14:]))
    bad_magic = bench.transport.frame(b"\x4c\x31\x54\x47" + good[4:])
    bad_code = bytearray(good)
    bad_code[20] = 7
    bad_count = bytearray(good)
    bad_count[22:24] = b"\x00\x02"
    short_length = good[:-4]
    tcp = protocol.ethernet_frame(BOARD_MAC, HOST_MAC, 0x0800, protocol.ipv4_packet(HOST_IP, BOARD_IP, 6, datagram))
    cases = [("bad FCS", bad_fcs), ("wrong port", wrong_port), ("wrong IP", wrong_ip),
             ("wrong MAC", wrong_mac), ("bad IPv4 checksum", bad_ip_sum),
             ("bad UDP checksum", bad_udp_sum), ("fragment", fragment), ("IPv4 options", options),
             ("truncated", truncated), ("TCP", tcp), ("bad magic", bad_magic),
             ("operation code 7", bench.transport.frame(bytes(bad_code))),
             ("write count 2", bench.transport.frame(bytes(bad_count))),
             ("length short of its operations", bench.transport.frame(short_length))]
    for name, data in cases:
        start, requests = len(sim.bus), len(sim.requests)
        answers = bench.exchange(None, cycles=1500, frame=data)
        bench.check(not answers and len(sim.bus) == start and len(sim.requests) == requests,
                    f"{name}: no answer, no access, no host_request")
    counts = client.execute([read(FCS_ERRORS)])
    bench.check(counts[0][1][0] == 1, f"FCS_ERRORS counts the bad FCS ({counts[0][1][0]})")
    bench.check(not bench.bus_writes(0x000030), "none of them wrote")

    bench.case = "UDP checksum zero"
    plain = FrameTransport(bench.link, HOST_MAC, HOST_IP, BOARD_IP, HOST_PORT, udp_checksum=False,
                           board_mac=BOARD_MAC)
    old = client.transport
    client.transport = plain
    value = client.read(0x000024)
    bench.check(value == 0x600DF00D, f"request without a UDP checksum is taken ({value:#x})")
    client.transport = old

    bench.case = "replay"
    ops = [write(0x000008, 4)]
    payload = protocol.encode_request(client.tag, client.session_id, client.sequence, 2, ops)
    first = bench.exchange(payload)
    second = bench.exchange(payload)
    bench.check(len(first) == 1 and second == first, "a repeat gets the stored answer unchanged")
    bench.check(len(bench.bus_writes(0x000008)) == 1, "the write ran once")
    stale = protocol.encode_request(client.tag, client.session_id, client.sequence - 1, 2, ops)
    answer = bench.answer(stale)
    bench.check(answer is not None and answer.answer == ANSWER_REFUSED, "an older sequence number is refused")
    ahead = protocol.encode_request(client.tag, client.session_id, client.sequence + 5, 2, ops)
    answer = bench.answer(ahead)
    bench.check(answer is not None and answer.answer == ANSWER_REFUSED, "a later sequence number is refused")
    other = protocol.encode_request(client.tag, client.session_id ^ 0x100, client.sequence, 2, ops)
    answer = bench.answer(other)
    bench.check(answer is not None and answer.answer == ANSWER_REFUSED, "another identifier is refused")
    again = bench.exchange(payload)
    bench.check(again == first, "the stored answer survives refusals")
    bench.check(len(bench.bus_writes(0x000008)) == 1, "still one write")
    client.sequence += 1

    bench.case = "busy drop"
    dropped = client.execute([read(FRAMES_DROPPED)])[0][1][0]
    ops = [block_read(0x000200, 256)]
    payload = protocol.encode_request(client.tag, client.session_id, client.sequence, 2, ops)
    sim.frame(bench.transport.frame(payload))
    sim.frame(bench.transport.frame(protocol.encode_request(client.tag, client.session_id,
                                                            client.sequence + 1, 2, [read(0x40)])))
    sim.run(4000)
    answers = [parse_or_none(f) for f in bench.link.drain()]
    bench.check(len(answers) == 1, "a request arriving during execution is dropped")
    client.sequence += 1
    bench.check(client.execute([read(FRAMES_DROPPED)])[0][1][0] == dropped + 1, "FRAMES_DROPPED counts it")

    bench.case = "host reset between execution and answer (DR-7)"
    ops = [write(0x000008, 4), read(0xEE0000)]
    payload = protocol.encode_request(client.tag, client.session_id, client.sequence, 2, ops)
    writes = len(bench.bus_writes(0x000008))
    sim.frame(bench.transport.frame(payload))
    sim.run(80)
    executed = len(bench.bus_writes(0x000008)) == writes + 1
    sim.command("reset_host 10")
    bench.check(executed and not bench.link.drain(), "write executed, no answer sent before the reset")
    bench.check(sim.aborted[-1:] == [(0, 0xEE0000)], "the access in flight ended with the reset")
    bench.check(sim.ports[-1][1:] == (0, 0b010, 1),
                f"port register read in the first cycle after the reset {sim.ports[-1]}")
    sim.command("rx_reset_end")
    answer = bench.answer(payload)
    bench.check(answer is not None and answer.answer == ANSWER_SESSION_RESET,
                "the retry gets the session-reset status")
    bench.check(len(bench.bus_writes(0x000008)) == writes + 1, "the write ran once")
    bench.check(answer is not None and answer.board_id not in seen_ids, "with an identifier never issued")
    if answer:
        seen_ids.add(answer.board_id)
    counts = bench.client().execute([read(FCS_ERRORS), read(FRAMES_RECEIVED)])
    bench.check(counts[0][1][0] == 0 and counts[1][1][0] > 0, "the reset cleared the counters")

    bench.case = "stale open after open"
    for _ in range(3):
        sim.command("reset_host 5")
    sim.command("rx_reset_end")
    probe = bench.answer(protocol.encode_request(tag, 0, 300, 1))
    current = probe.board_id if probe else 0
    bench.check(current not in seen_ids, "fresh identifier after three resets")
    seen_ids.add(current)
    open_payload = protocol.encode_request(tag, current, 400, 1)
    answer = bench.answer(open_payload)
    bench.check(answer is not None and answer.answer == ANSWER_OPENED and answer.board_id not in seen_ids,
                "first copy of the open opens with a new identifier")
    session = answer.board_id if answer else 0
    seen_ids.add(session)
    ops = [write(0x000214 - 0x14 + 0x0C, 1)]
    write_payload = protocol.encode_request(tag, session, 401, 2, ops)
    writes = len(bench.bus_writes(0x00020C))
    first = bench.exchange(write_payload)
    second = bench.exchange(write_payload)
    answer = bench.answer(open_payload)
    bench.check(answer is not None and answer.answer == ANSWER_REFUSED, "second copy of the open is refused")
    third = bench.exchange(write_payload)
    bench.check(len(first) == 1 and second == first and third == first, "copies of the write get the stored answer")
    bench.check(len(bench.bus_writes(0x00020C)) == writes + 1, "SPY_RELEASE written once")

    bench.case = "duplicate open replay"
    probe = bench.answer(protocol.encode_request(tag, 0, 500, 1))
    current = probe.board_id if probe else 0
    open_payload = protocol.encode_request(tag, current, 600, 1)
    answer = bench.answer(open_payload)
    session = answer.board_id if answer else 0
    bench.check(answer is not None and answer.answer == ANSWER_OPENED and session != current,
                "the open answer carries a new identifier")
    ops = [write(0x000008, 4)]
    write_payload = protocol.encode_request(tag, session, 601, 2, ops)
    writes = len(bench.bus_writes(0x000008))
    first = bench.exchange(write_payload)
    answer = bench.answer(open_payload)
    bench.check(answer is not None and answer.answer == ANSWER_REFUSED, "the duplicate open is refused")
    second = bench.exchange(write_payload)
    bench.check(second == first, "the second write gets the stored answer and does not run")
    bench.check(len(bench.bus_writes(0x000008)) == writes + 1, "CLEAR_COUNTERS written once")

    bench.case = "session identifier reuse after reset"
    probe = bench.answer(protocol.encode_request(tag, 0, 700, 1))
    old_id = probe.board_id
    old_open = protocol.encode_request(tag, old_id, 800, 1)
    answer = bench.answer(old_open)
    session = answer.board_id
    ops = [write(0x000008, 4)]
    write_payload = protocol.encode_request(tag, session, 801, 2, ops)
    writes = len(bench.bus_writes(0x000008))
    bench.exchange(write_payload)
    sim.command("reset_host 5")
    sim.command("rx_reset_end")
    answer = bench.answer(old_open)
    bench.check(answer is not None and answer.answer == ANSWER_SESSION_RESET,
                "the old open gets the session-reset status")
    bench.check(answer is not None and answer.board_id not in seen_ids | {old_id, session},
                "its identifier was never issued before")
    answer = bench.answer(write_payload)
    bench.check(answer is not None and answer.answer == ANSWER_SESSION_RESET, "the write copy finds no session")
    bench.check(len(bench.bus_writes(0x000008)) == writes + 1, "the write ran once")

    bench.case = "frame in the first cycle after the eth_rx reset that follows a host reset"
    sim.command("reset_host 5")
    sim.command("rx_reset_end")
    answers = bench.exchange(protocol.encode_request(tag, 0, 900, 1))
    bench.check(len(answers) == 1 and protocol.decode_answer(answers[0]).answer == ANSWER_SESSION_RESET,
                "a frame starting as the reset ends is answered")

    bench.case = "eth_rx reset"
    client = bench.client(tag=0x7777)
    client.open()
    payload = protocol.encode_request(client.tag, client.session_id, client.sequence, 2,
                                      [write(PORT_CONTROL, 1)])
    sim.frame(bench.transport.frame(payload))
    sim.command("rx_reset_end")
    client.sequence += 1
    results = client.execute([read(0x000024)])
    bench.check(results[0][1][0] == 0x600DF00D, "a frame starting as the eth_rx reset ends is taken")
    received = client.read(FRAMES_RECEIVED)
    dropped = client.read(FRAMES_DROPPED)
    sim.command("cut 200 20")
    cut_payload = protocol.encode_request(client.tag, client.session_id, client.sequence, 2,
                                          [block_write(0x000050, list(range(100)))])
    answers = bench.exchange(None, cycles=1500, frame=bench.transport.frame(cut_payload))
    bench.check(not answers and not bench.bus_writes(0x000050), "a frame cut by an eth_rx reset is dropped")
    bench.check(client.read(FRAMES_DROPPED) == dropped + 1, "FRAMES_DROPPED counts the cut frame")
    bench.check(client.read(FRAMES_RECEIVED) == received + 3,
                "FRAMES_RECEIVED skips the cut frame, and the session stays open")

    bench.case = "restarted host ignores stale answers"
    old_client = bench.client(tag=0xAAAA0001)
    old_client.open()
    old_client.write(0x000028, 1)
    stale = [frame for frame in sim.frames[-4:]]
    new_client = bench.client(tag=0xAAAA0002)

    class StaleLink(SimLink):
        def __init__(self, link, frames):
            super().__init__(link.simulation)
            self.taken = link.taken
            self.queue = list(frames)

        def receive_frame(self, timeout):
            if self.queue:
                return self.queue.pop(0)
            return super().receive_frame(timeout)

    stale_link = StaleLink(bench.link, stale)
    new_client.transport = FrameTransport(stale_link, HOST_MAC, HOST_IP, BOARD_IP, HOST_PORT,
                                          board_mac=BOARD_MAC)
    new_client.open()
    bench.check(new_client.stale >= 2 and new_client.session_id != old_client.session_id,
                f"the new run ignores {new_client.stale} answers of the old one and opens its own session")
    new_client.write(0x000028, 2)
    bench.check(new_client.read(0x000028) == 2, "and works in it")
    bench.link.taken = stale_link.taken

    bench.case = "count wrap"
    sim.command("id_count fffe")
    sim.command("reset_host 5")
    sim.command("rx_reset_end")
    probe = bench.answer(protocol.encode_request(tag, 0, 1000, 1))
    bench.check(probe is not None and probe.board_id == (CONFIG_COUNT << 16 | 0xFFFF), "lower count at 0xffff")
    answer = bench.answer(protocol.encode_request(tag, probe.board_id, 1001, 1))
    bench.check(sim.count_requests == 1, "count_request when the lower count wraps")
    bench.check(answer is not None and answer.answer == ANSWER_OPENED
                and answer.board_id == ((CONFIG_COUNT + 1) << 16 | 1), "next identifier takes the new count")
    bench.check(not sim.gap_errors, f"every inter-frame gap at least 12 bytes {sim.gap_errors[:4]}")
    bench.check(not bench.transport.ignored, f"every frame from the port parses {bench.transport.ignored[:1]}")


def run_second_board(program, verbose):
    """A board with other addresses answers only its own, as the factory sector gives them."""
    bench = Bench.__new__(Bench)
    bench.simulation = Simulation(program, ["+mac=02004c310002", "+ip=c0a80133"])
    bench.link = SimLink(bench.simulation)
    bench.verbose = verbose
    bench.passed = 0
    bench.failed = []
    bench._case = ""
    bench.case = "second board"
    sim = bench.simulation
    try:
        sim.run(300)
        sim.command("identity 1")
        for target in (BOARD_IP, "192.168.1.51"):
            sim.frame(protocol.arp_request(HOST_MAC, HOST_IP, target))
            sim.run(1500)
        replies = [parse_or_none(frame) for frame in bench.link.drain()]
        bench.check(len(replies) == 1 and replies[0].sender_mac == bytes.fromhex("02004c310002")
                    and replies[0].sender_ip == protocol.ip_bytes("192.168.1.51"),
                    "only the ARP request for its own address is answered, with its own MAC")
        first = protocol.encode_request(1, 0, 1, protocol.KIND_OPEN)
        for mac, ip, answered in ((BOARD_MAC, BOARD_IP, False), ("02:00:4c:31:00:02", "192.168.1.51", True)):
            transport = FrameTransport(bench.link, HOST_MAC, HOST_IP, ip, HOST_PORT, board_mac=mac)
            sim.frame(transport.frame(first))
            sim.run(2000)
            bench.check(len(bench.link.drain()) == int(answered),
                        f"a request to {ip} is {'answered' if answered else 'dropped'}")
    except Exception as error:
        bench.failed.append(f"second board: {type(error).__name__}: {error}")
    errors = sim.close()
    if errors or sim.errors:
        bench.failed.append(f"second board testbench errors: {sim.errors}")
    return bench


def build(sources, output):
    os.makedirs(os.path.dirname(output), exist_ok=True)
    command = ["iverilog", "-g2012", "-o", output] + sources
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode:
        raise RuntimeError(f"iverilog failed:\n{result.stdout}{result.stderr}")


def run(program, verbose):
    bench = Bench(program, verbose)
    bench.verbose = verbose
    try:
        run_cases(bench)
    except Exception as error:  # a crash of a case is a failure of the run
        bench.failed.append(f"{bench.case}: {type(error).__name__}: {error}")
        if verbose is not None:
            print(f"    FAIL  {bench.case}: {type(error).__name__}: {error}")
    try:
        errors = bench.simulation.close()
    except Exception as error:
        bench.failed.append(f"testbench did not close: {error}")
        errors = 1
    for text in bench.simulation.errors:
        bench.failed.append(f"testbench: {text}")
        if verbose is not None:
            print(f"    FAIL  testbench: {text}")
    if errors and not bench.simulation.errors:
        bench.failed.append(f"testbench reported {errors} errors")
    return bench


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build/host/tb")
    parser.add_argument("--faults", action="store_true", help="also run the planted faults")
    parser.add_argument("--verbose", action="store_true")
    args = parser.parse_args()
    os.chdir(ROOT)
    random.seed(19540)

    program = os.path.join(args.build, "host_tb.vvp")
    print("host_tb: building")
    build(["tb/host/host_tb.v"] + RTL + SUPPORT, program)
    began = time.monotonic()
    print("host_tb: running the cases")
    bench = run(program, args.verbose)
    second = run_second_board(program, args.verbose)
    passed = bench.passed + second.passed
    failed = bench.failed + second.failed
    print(f"host_tb: {passed} passed, {len(failed)} failed in {time.monotonic() - began:.0f} s")
    ok = not failed

    if args.faults:
        caught = 0
        for number, (path, pattern, replacement, name) in enumerate(FAULTS, 1):
            folder = os.path.join(args.build, f"fault{number}")
            shutil.rmtree(folder, ignore_errors=True)
            os.makedirs(os.path.join(folder, "rtl/host"))
            text = open(path).read()
            planted, hits = re.subn(pattern, replacement, text)
            if hits != 1:
                print(f"host_tb: fault {number} ({name}) matched {hits} lines, not planted")
                ok = False
                continue
            sources = [os.path.join(folder, f) if f == path else f for f in RTL]
            open(os.path.join(folder, path), "w").write(planted)
            build(["tb/host/host_tb.v"] + sources + SUPPORT, os.path.join(folder, "host_tb.vvp"))
            result = run(os.path.join(folder, "host_tb.vvp"), None)
            if result.failed:
                caught += 1
                print(f"host_tb: fault {number} ({name}) caught, {result.failed[0]}")
            else:
                ok = False
                print(f"host_tb: fault {number} ({name}) NOT caught")
        print(f"host_tb: {caught} of {len(FAULTS)} planted faults caught")
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
