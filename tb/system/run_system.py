#!/usr/bin/env python3
"""System tests through the pins of l1tf_top"""
import argparse
import pathlib
import subprocess
import sys
import time
import traceback
import zlib

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[1]
sys.path.insert(0, str(ROOT / "host"))
sys.path.insert(0, str(HERE))
sys.path.insert(0, str(ROOT / "model"))

from l1tf_host import flash_image, protocol  # noqa: E402
from l1tf_host.client import BusError, Client, FlashError, SessionError  # noqa: E402
from l1tf_host.protocol import (ANSWER_DONE, ANSWER_OPENED, ANSWER_REFUSED, ANSWER_SESSION_RESET,  # noqa: E402
                                KIND_OPEN, KIND_OPERATIONS, block_read, block_write, read, write)
from l1tf_host.transport import FrameTransport  # noqa: E402

import images  # noqa: E402
import simlink  # noqa: E402

HOST_MAC = "02:00:00:00:00:10"
HOST_IP = "10.0.0.1"
BOARD_IP = images.BOARD_IP
BOARD_MAC = images.BOARD_MAC
TIMEOUT = 40e-6

# registers
ID = 0x000000
VERSION = 0x000004
CONTROL = 0x000008
STATUS = 0x00000C
LATENCY = 0x000010
CHI2_CUT_6 = 0x000014
SCRATCH = 0x000024
EVENTS = 0x000044
LANE_ALIGNED = 0x000040
LANE_TAPS = 0x000100
SPY_CONTROL = 0x000200
SPY_HELD = 0x000204
SPY_OLDEST = 0x000208
SPY_RELEASE = 0x00020C
SPY_SKIPPED = 0x000210
FLASH_ADDRESS = 0x000300
FLASH_COMMAND = 0x000304
FLASH_STATUS = 0x000308
FLASH_LENGTH = 0x00030C
FLASH_CRC = 0x000310
BOOT_STATUS = 0x000314
MAC_HIGH = 0x000318
MAC_LOW = 0x00031C
IP_ADDRESS = 0x000320
CONFIG_COUNT = 0x000324
SESSION_ID = 0x000328
BANK_WINDOW = 0x100000
CONSTANT_WINDOW = 0x200000
CLEAR_COUNTERS = 1 << 2

ERASE_RECORD, ERASE_SECTOR, COMMIT, BOOT, CONFIRM = 4, 3, 5, 6, 7
ERASED, VALID, TORN, REVOKED = 0, 1, 2, 3


class Failure(Exception):
    """A check of a test did not hold."""


MISSES = []


def check(condition, text, fatal=True):
    """A failed check ends the test, or with fatal=False is listed and the test goes on."""
    if not condition:
        if fatal:
            raise Failure(text)
        MISSES.append(text)
        print(f"    MISS  {text}", flush=True)
        return
    print(f"    ok    {text}", flush=True)


def markers(boot_status):
    return boot_status & 3, (boot_status >> 2) & 3, (boot_status >> 4) & 3


class Bench:
    """A board with its flash, the host's link to it and raw requests."""

    def __init__(self, context, name, operational=None, verified=False, jump=True, plusargs=(), first_boot=0,
                 tables=(), reference=True, quad_enable=True):
        self.context = context
        self.name = name
        hex_path = context.work / f"{name}.initial.hex"
        mac = bytes.fromhex("024c310000ee") if "+plant_factory" in context.plusargs else BOARD_MAC
        images.board_flash(hex_path, operational, verified, jump, mac=mac, tables=tables)
        self.plant = False
        self.board = simlink.Board(context.binary, context.work, name, hex_path,
                                   list(context.plusargs) + list(plusargs), log=lambda text: print(text, flush=True),
                                   first_boot=first_boot, reference=reference, quad_enable=quad_enable)
        self.link = simlink.SimulatedLink(self.board)
        self.transport = FrameTransport(self.link, HOST_MAC, HOST_IP, protocol.ip_text(BOARD_IP))
        self.tag = 0x51000000 + len(name)

    def resolve(self, limit_us=400):
        """ARP until the board answers, which it does once its host port is up."""
        start = self.board.time_us
        while self.board.time_us - start < limit_us:
            try:
                self.transport.resolve(20e-6, attempts=1)
                return True
            except TimeoutError:
                continue
        return False

    def client(self, tag=None):
        check(self.resolve(), "the board answers ARP")
        return Client(self.transport, timeout=TIMEOUT, retries=3, tag=self.tag if tag is None else tag)

    # raw requests
    def send(self, session_id, sequence, kind, operations=(), tag=None):
        payload = protocol.encode_request(self.tag if tag is None else tag, session_id, sequence, kind, operations)
        self.transport.send(payload)
        return payload

    def answer(self, operations=None, timeout=TIMEOUT):
        raw = self.transport.receive(timeout)
        if raw is None:
            return None
        return protocol.decode_answer(raw, operations)

    def exchange(self, session_id, sequence, kind, operations=(), tag=None):
        self.send(session_id, sequence, kind, operations, tag)
        return self.answer(operations if kind == KIND_OPERATIONS else None)

    def first_contact(self):
        """The board's current identifier, from the answer to a first contact."""
        answer = self.exchange(0, 1, KIND_OPEN)
        check(answer is not None, "the board answers a first contact")
        return answer

    def watch(self, address):
        self.board.command(f"watch {address:x}")

    def writes(self, address):
        return int(self.board.command(f"writes {address:x}").split()[1])

    def start_reset(self, domain, cycles=20):
        """Force a domain reset; returns its release time in ns."""
        reply = self.board.command(f"reset {domain} {cycles}")
        check(reply.startswith("holding"), f"{domain} reset forced for {cycles} oscillator cycles")
        return self.board.offset_ps / 1000.0 + float(reply.split()[1]) / 1000.0

    def now_ns(self):
        self.board.command("now")
        return self.board.time_us * 1000.0

    def run_until(self, time_ns):
        if time_ns > self.now_ns():
            self.board.run(time_ns - self.now_ns())

    def reset(self, domain, cycles=20):
        release = self.start_reset(domain, cycles)
        self.run_until(release + 100)

    def access_time(self):
        return self.board.offset_ps / 1000.0 + float(self.board.command("access").split()[1]) / 1000.0

    def timed_request(self, domain, cycles, session_id, sequence, operations, probe_sequence=None):
        """Reset a domain and land the register access of a request on the first host cycles
        after the release. Returns the answer and the access time after the release in ns."""
        if probe_sequence is not None:
            sent = self.now_ns()
            probe = self.exchange(session_id, probe_sequence, KIND_OPERATIONS, operations)
            check(probe is not None and probe.answer == ANSWER_DONE, "a probe request measures the access latency")
            print(f"    note  the request's register access starts {self.access_time() - sent:.0f} ns after it is sent",
                  flush=True)
            latency = self.access_time() - sent
            self.latency = latency
        release = self.start_reset(domain, cycles)
        self.run_until(release - self.latency)
        answer = self.exchange(session_id, sequence, KIND_OPERATIONS, operations)
        offset = self.access_time() - release
        return answer, offset

    def run_until_configured(self, address, limit_us=200):
        """Run in steps until a configuration from address has started."""
        start = len(self.board.history)
        end = self.board.time_us + limit_us
        while self.board.time_us < end and not any(boot == address for boot, _ in self.board.history[start:]):
            self.board.run(5000)

    def wait_fallback_end(self, extra_us=250):
        """Run past the fallback's wait without any host traffic."""
        self.board.run((self.context.wait_us + extra_us) * 1000)

    def flash_dump(self):
        path = self.context.work / f"{self.name}.check.hex"
        self.board.command(f"dump {path}")
        return images.read_flash(path)

    def model_errors(self):
        return self.board.status()["errors"]

    def loaded(self, clear=False):
        """Window writes of the table loader that ended with status 0, and their CRC-32."""
        words = self.board.command("loaded clear" if clear else "loaded").split()
        return int(words[1]), int(words[2], 16)

    def close(self):
        status = self.board.close()
        if status is not None and status["errors"]:
            lines = []
            for log in sorted(self.context.work.glob(f"{self.name}.*.log")):
                lines += [line.strip() for line in log.read_text().split("\n") if "ERROR" in line]
            raise Failure(f"{status['errors']} model errors, first: {lines[0] if lines else 'none printed'}")


# tests

def test_registers(bench):
    client = bench.client()
    session = client.open()
    check(session >> 16 != 0, f"session identifier {session:#010x} carries a configuration count")
    check(client.read(ID) == 0x4C315446, "ID reads 0x4C315446", fatal=False)
    version = client.read(VERSION)
    check(version == 0x00000102, f"VERSION {version:#010x} reads 0x00000102, design 1.2 in the fallback image", fatal=False)
    check((client.read(STATUS) >> 5) & 1 == 0, "STATUS bit 5 clear in the fallback image", fatal=False)
    client.write(SCRATCH, 0xA5C3_0F1E)
    check(client.read(SCRATCH) == 0xA5C30F1E, "SCRATCH reads back what was written", fatal=False)
    results = client.execute([read(0x000FF0), read(LATENCY), read(SPY_HELD), read(0x000FFC)])
    check([status for status, _ in results] == [3, 3, 3, 3],
          f"unlisted address, LATENCY, SPY_HELD and a second unlisted address end with status 3 ({[s for s, _ in results]})", fatal=False)
    mac = (client.read(MAC_HIGH) << 32) | client.read(MAC_LOW)
    check(mac == int.from_bytes(BOARD_MAC, "big"), f"MAC_HIGH and MAC_LOW give the factory MAC {mac:012x}", fatal=False)
    check(client.read(IP_ADDRESS) == int.from_bytes(BOARD_IP, "big"), "IP_ADDRESS is the factory address", fatal=False)
    check(client.read(SESSION_ID) == client.session_id, "SESSION_ID is the open session's identifier", fatal=False)

    # largest request and largest answer
    words = list(range(0x1000, 0x1000 + 359))
    operations = [block_write(SCRATCH, words[:256], increment=False), block_write(SCRATCH, words[256:], increment=False)]
    check(protocol.request_size(operations) == 1472, "a request of two block writes is 1,472 bytes", fatal=False)
    results = client.run(operations)
    check(client.read(SCRATCH) == words[-1], "the last word of a 1,472-byte request lands in SCRATCH", fatal=False)
    operations = [block_read(SCRATCH, 256, increment=False), block_read(SCRATCH, 104, increment=False)]
    check(protocol.answer_size(operations) == 1472, "an answer of two block reads is 1,472 bytes", fatal=False)
    results = client.run(operations)
    check(all(word == words[-1] for _, data in results for word in data) and len(results[0][1]) == 256,
          "a 1,472-byte answer returns 360 copies of SCRATCH", fatal=False)
    check(max(len(frame) for frame in bench.link.received) == 14 + 20 + 8 + 1472 + 4,
          "the largest frame from the board is 1,518 bytes", fatal=False)

    # flash buffer as a block of 64 words with incrementing address
    pattern = [(0x01020304 * k) & 0xFFFFFFFF for k in range(64)]
    client.write_block(0x000400, pattern)
    check(client.read_block(0x000400, 64) == pattern, "FLASH_BUFFER takes and returns a 64-word block", fatal=False)

    # the PHY through MDIO
    identifier = client.mdio(1, 2), client.mdio(1, 3)
    check(identifier == (0x0022, 0x1622), f"MDIO reads the PHY identifier {identifier[0]:04x} {identifier[1]:04x}", fatal=False)


def test_host_reset_replay(bench):
    client = bench.client()
    client.open()
    bench.watch(CONTROL)
    operations = [write(CONTROL, CLEAR_COUNTERS)]
    first = bench.exchange(client.session_id, client.sequence, KIND_OPERATIONS, operations)
    check(first is not None and first.answer == ANSWER_DONE, "the first copy of the write executes")
    if not bench.plant:
        bench.reset("host")
    second = bench.exchange(client.session_id, client.sequence + bench.plant, KIND_OPERATIONS, operations)
    check(second is not None and second.answer == ANSWER_SESSION_RESET,
          "the second copy after the host reset gets the session-reset status")
    check(second.board_id not in (client.session_id, first.board_id),
          f"the session-reset answer carries a new identifier {second.board_id:#010x}")
    check(bench.writes(CONTROL) == 1, "CONTROL was written once on the register bus")


def test_stale_open_after_open(bench):
    bench.resolve()
    for _ in range(3):
        bench.reset("host")
    contact = bench.first_contact()
    identifier = contact.board_id
    bench.watch(SCRATCH)
    base = 1000
    opened = bench.exchange(identifier, base, KIND_OPEN)
    check(opened is not None and opened.answer == ANSWER_OPENED, "the first open is accepted")
    session = opened.board_id
    operations = [write(SCRATCH, 0x5EED0001)]
    first = bench.exchange(session, base + 1, KIND_OPERATIONS, operations)
    check(first is not None and first.answer == ANSWER_DONE, "write sequence 1 executes")
    repeat = bench.exchange(session, base + 1, KIND_OPERATIONS, operations)
    check(repeat is not None and repeat.raw == first.raw, "a second copy of write 1 gets the stored answer unchanged")
    stale = bench.exchange(session if bench.plant else identifier, base, KIND_OPEN)
    check(stale is not None and stale.answer == ANSWER_REFUSED and stale.board_id == session,
          f"the second copy of the open is refused with the current identifier ({stale})")
    third = bench.exchange(session, base + 1, KIND_OPERATIONS, operations)
    check(third is not None and third.raw == first.raw, "a third copy of write 1 gets the stored answer")
    check(bench.writes(SCRATCH) == 1, "SCRATCH was written once on the register bus")


def test_back_to_back(bench):
    client = bench.client()
    client.open()
    dropped = client.read(0x000510)
    received = client.read(0x000508)
    bench.watch(SCRATCH)
    sequence = client.sequence
    burst = 4 if bench.plant else 3
    for offset in range(burst):
        bench.send(client.session_id, sequence + offset, KIND_OPERATIONS, [write(SCRATCH, offset)])
    answers = [bench.answer([write(SCRATCH, 0)]) for _ in range(burst)]
    taken = sum(1 for answer in answers if answer is not None)
    client.sequence = sequence + burst
    client.is_open = False
    after_dropped = client.read(0x000510)
    print(f"    note  {taken} of {burst} back-to-back requests answered, FRAMES_DROPPED {dropped} -> {after_dropped}, "
          f"FRAMES_RECEIVED from {received}", flush=True)
    check(taken + after_dropped - dropped == 3,
          "every request of a back-to-back burst is either answered or counted in FRAMES_DROPPED")


def test_duplicate_open_replay(bench):
    bench.resolve()
    identifier = bench.first_contact().board_id
    bench.watch(CONTROL)
    base = 77
    bench.send(identifier, base, KIND_OPEN)
    opened = bench.answer()
    check(opened is not None and opened.answer == ANSWER_OPENED and opened.board_id != identifier,
          "the open answer carries a new identifier")
    session = opened.board_id
    operations = [write(CONTROL, CLEAR_COUNTERS)]
    first = bench.exchange(session, base + 1, KIND_OPERATIONS, operations)
    check(first is not None and first.answer == ANSWER_DONE, "write sequence 1 executes")
    duplicate = bench.exchange(identifier, base, KIND_OPEN)
    check(duplicate is not None and duplicate.answer == ANSWER_REFUSED, "the duplicate open is refused")
    second = bench.exchange(session, base + 1 + bench.plant, KIND_OPERATIONS, operations)
    check(second is not None and second.answer in (ANSWER_DONE, ANSWER_REFUSED) and
          (second.answer == ANSWER_REFUSED or second.raw == first.raw),
          f"the second copy of the write is refused or gets the stored answer (answer {second.answer})")
    check(bench.writes(CONTROL) == 1, "CLEAR_COUNTERS reached the register bus once")


def test_session_id_reuse(bench):
    bench.resolve()
    identifier = bench.first_contact().board_id
    bench.watch(SCRATCH)
    base = 500
    opened = bench.exchange(identifier, base, KIND_OPEN)
    check(opened is not None and opened.answer == ANSWER_OPENED, "the open is accepted")
    session = opened.board_id
    operations = [write(SCRATCH, 0x0DDBA11)]
    first = bench.exchange(session, base + 1, KIND_OPERATIONS, operations)
    check(first is not None and first.answer == ANSWER_DONE, "write sequence 1 executes")
    if not bench.plant:
        bench.reset("host")
    old_open = bench.exchange(identifier, base, KIND_OPEN)
    check(old_open is not None and old_open.answer == ANSWER_SESSION_RESET,
          "the old open after the reset gets the session-reset status")
    check(old_open.board_id not in (identifier, session),
          f"the identifier after the reset {old_open.board_id:#010x} was never issued before")
    second = bench.exchange(session, base + 1, KIND_OPERATIONS, operations)
    check(second is not None and second.answer == ANSWER_SESSION_RESET,
          "the second copy of write 1 gets the session-reset status")
    check(bench.writes(SCRATCH) == 1, "the write ran once")


def boot_status(client):
    return client.read(BOOT_STATUS)


def test_failing_image_reboot(bench):
    client = bench.client()
    client.open()
    bad = images.corrupt(images.tag(images.OPERATIONAL))
    status = client.update_image(bad)
    check(markers(status) == (VALID, ERASED, ERASED), f"the image is committed, BOOT_STATUS {status:#x}")
    client.boot()
    bench.run_until_configured(flash_image.SLOT_BASE)
    history = [image for _, image in bench.board.history]
    check(bench.board.history[-1] == (flash_image.SLOT_BASE, "fallback"),
          f"the failed configuration returns to the fallback through the jump command ({history})")
    client = bench.client(tag=bench.tag + 1)
    status = client.read(BOOT_STATUS)
    check(markers(status)[:2] == (VALID, VALID), f"the attempt was recorded before PROGRAMN, BOOT_STATUS {status:#x}")
    bench.board.power_cycle()
    bench.wait_fallback_end()
    check(bench.board.status()["image"] == "fallback", "after a wait without requests the board stays in the fallback")
    client = bench.client(tag=bench.tag + 2)
    status = client.read(BOOT_STATUS)
    check(bool((status >> 8) & 1), f"BOOT_STATUS bit 8 shows the wait ended without a request ({status:#x})")
    bench.board.power_cycle()
    bench.wait_fallback_end()
    client = bench.client(tag=bench.tag + 3)
    check(client.read(ID) == 0x4C315446, "the fallback answers requests after the second power cycle")
    loads = sum(1 for boot, _ in bench.board.history if boot == flash_image.SLOT_BASE)
    check(loads == 1, f"the failing image was loaded once in all ({loads})")


UPDATE_STEPS = ["erase record", "erase slot", "program slot", "commit"]


def run_update(client, image, cut=None, bench=None):
    """The update sequence up to COMMIT. With cut=(step, kind, percent) the power is cut
    inside that step's flash write and the function returns the step name."""
    def command(step, code, address=None, kind="any", percent=50):
        if cut and cut[0] == step:
            operations = ([write(FLASH_ADDRESS, address)] if address is not None else []) + [write(FLASH_COMMAND, code)]
            client.run(operations)
            reply = bench.board.command(f"cut {cut[1]} {cut[2]}")
            check(reply.startswith("off"), f"power cut {cut[2]} % into the {cut[1]} of '{step}'")
            return True
        client.flash_command(code, address)
        return False

    if command("erase record", ERASE_RECORD):
        return "erase record"
    if command("erase slot", ERASE_SECTOR, flash_image.SLOT_BASE, "erase"):
        return "erase slot"
    if cut and cut[0] == "program slot":
        pages = [image[offset:offset + 256] for offset in range(0, len(image), 256)]
        client.flash_program(flash_image.SLOT_BASE, b"".join(pages[:2]))
        page = pages[2].ljust(256, b"\xff")
        words = [int.from_bytes(page[i:i + 4], "big") for i in range(0, 256, 4)]
        client.run([block_write(0x000400, words), write(FLASH_ADDRESS, flash_image.SLOT_BASE + 512),
                    write(FLASH_COMMAND, 2)])
        reply = bench.board.command(f"cut program {cut[2]}")
        check(reply.startswith("off"), f"power cut {cut[2]} % into the third page program")
        return "program slot"
    client.flash_program(flash_image.SLOT_BASE, image)
    crc = zlib.crc32(image) ^ (1 if bench is not None and bench.plant else 0)
    client.run([write(FLASH_LENGTH, len(image)), write(FLASH_CRC, crc & 0xFFFFFFFF)])
    if command("commit", COMMIT, None, "program"):
        return "commit"
    return None


def test_update_power_cuts(bench):
    image = images.tag(images.OPERATIONAL, seed=7)
    cuts = [("erase record", "erase", 50), ("erase slot", "erase", 50), ("program slot", "program", 50),
            ("commit", "program", 50)]
    for number, cut in enumerate(cuts):
        print(f"  cut in '{cut[0]}'", flush=True)
        client = bench.client(tag=bench.tag + 16 * number)
        client.open()
        run_update(client, image, cut, bench)
        bench.board.restart()
        bench.wait_fallback_end()
        loads = sum(1 for boot, _ in bench.board.history if boot == flash_image.SLOT_BASE)
        check(bench.board.status()["image"] == "fallback" and loads == 0,
              "after the cut and a wait without requests the fallback never loads the slot")
        client = bench.client(tag=bench.tag + 16 * number + 1)
        status = client.read(BOOT_STATUS)
        check(markers(status)[0] != VALID, f"the cut left no valid verified marker, BOOT_STATUS {status:#x}")
        run_update(client, image, bench=bench)
        status = client.read(BOOT_STATUS)
        check(markers(status) == (VALID, ERASED, ERASED), f"the same sequence then commits, BOOT_STATUS {status:#x}")
        data = bench.flash_dump()
        check(data[flash_image.SLOT_BASE:flash_image.SLOT_BASE + len(image)] == image,
              "the slot holds the new image")
        bench.board.power_cycle()


def test_resets_fallback(bench):
    client = bench.client()
    client.open()
    client.write(SCRATCH, 0x11111111)

    # eth_rx in the middle of a request, then a frame that starts as the reset ends
    bench.watch(SCRATCH)
    bench.send(client.session_id, client.sequence, KIND_OPERATIONS, [write(SCRATCH, 0x22222222)])
    bench.board.run(300)
    release = bench.start_reset("eth_rx", 20)
    lost = bench.answer([write(SCRATCH, 0)], timeout=2e-6)
    check(lost is None, "a request cut by an eth_rx reset gets no answer")
    check(bench.writes(SCRATCH) == 0, "the cut request did not execute")
    bench.run_until(release - 10)
    answer = bench.exchange(client.session_id, client.sequence, KIND_OPERATIONS, [write(SCRATCH, 0x33333333)])
    check(answer is not None and answer.answer == ANSWER_DONE,
          "a frame starting in the first receive cycle after the eth_rx reset is taken and executed")
    client.sequence += 1
    check(client.read(SCRATCH) == 0x33333333, "SCRATCH holds the value of that request")

    # host in the middle of a request, then a request timed to the release
    operations = [write(SCRATCH, 0x44444444)]
    answer, offset = bench.timed_request("host", 20, client.session_id, client.sequence, operations,
                                         probe_sequence=client.sequence)
    print(f"    note  request landing at the end of the host reset: answer {answer and answer.answer}", flush=True)
    check(answer is not None and answer.answer == ANSWER_SESSION_RESET,
          "a request arriving as the host reset ends gets the session-reset status")
    client = bench.client(tag=bench.tag + 1)
    check(client.read(ID) == 0x4C315446, "a new session works after the host reset")
    check(client.read(SCRATCH) == 0x44444444, "the probe write before the reset is in SCRATCH and the timed one did not run")


def test_boot_confirm(bench):
    client = bench.client()
    client.open()
    image = images.tag(images.OPERATIONAL, seed=11)
    status = client.update_image(image)
    check(markers(status) == (VALID, ERASED, ERASED), f"the image is committed, BOOT_STATUS {status:#x}")
    client.boot()
    bench.run_until_configured(flash_image.SLOT_BASE)
    check(bench.board.history[-1] == (flash_image.SLOT_BASE, "operational"), "BOOT loads the operational image")
    client = bench.client(tag=bench.tag + 1)
    version = client.read(VERSION)
    check(version == 0x80000102, f"VERSION {version:#010x} reads 0x80000102, design 1.2 in the operational image", fatal=False)
    check((client.read(STATUS) >> 5) & 1 == 1, "STATUS bit 5 is set in the operational image")
    status = client.read(BOOT_STATUS)
    check(markers(status) == (VALID, VALID, ERASED), f"the attempt is recorded, BOOT_STATUS {status:#x}")
    status = client.confirm()
    check(markers(status) == (VALID, VALID, VALID), f"CONFIRM through the image's own port, BOOT_STATUS {status:#x}")
    bench.board.power_cycle()
    bench.wait_fallback_end()
    check(bench.board.history[-1] == (flash_image.SLOT_BASE, "operational"),
          "after a power cycle without requests the fallback loads the confirmed image")
    client = bench.client(tag=bench.tag + 2)
    check((client.read(STATUS) >> 5) & 1 == 1, "the operational image answers after the power cycle")


def test_dead_port_dr5(bench):
    client = bench.client()
    client.open()
    dead = images.tag(images.OPERATIONAL, port_works=bench.plant, seed=13)
    status = client.update_image(dead)
    check(markers(status) == (VALID, ERASED, ERASED), f"an image without a working host port is committed ({status:#x})")
    client.boot()
    bench.run_until_configured(flash_image.SLOT_BASE)
    check(bench.board.history[-1] == (flash_image.SLOT_BASE, "operational"), "BOOT loads the image")
    check(not bench.resolve(limit_us=200), "the image's host port never answers")
    for cycle in (1, 2):
        bench.board.power_cycle()
        bench.wait_fallback_end()
        check(bench.board.history[-1] == (0, "fallback"),
              f"power cycle {cycle} without requests leaves the board in the fallback")
    client = bench.client(tag=bench.tag + 1)
    status = client.read(BOOT_STATUS)
    check(markers(status) == (VALID, VALID, ERASED), f"the confirm marker was never written, BOOT_STATUS {status:#x}")
    loads = sum(1 for boot, _ in bench.board.history if boot == flash_image.SLOT_BASE)
    check(loads == 1, f"the image was loaded once in all ({loads})")


def test_reference_loss_dr6(bench):
    client = bench.client()
    client.open()
    check((client.read(STATUS) >> 3) & 1 == 1, "STATUS shows the reference present")
    results = client.execute([block_write(BANK_WINDOW, [0, 0])])
    check(results[0][0] == 0, "a bank window write ends with status 0 while the reference runs")
    bench.board.reference(False)
    bench.board.run(3000)
    check((client.read(STATUS) >> 3) & 1 == 0, "STATUS shows the reference absent")
    results = client.execute([block_write(BANK_WINDOW, [0, 0]), read(LANE_TAPS)])
    print(f"    note  with the reference stopped: window write status {results[0][0]}, LANE_TAPS[0] status {results[1][0]}",
          flush=True)
    check(results[0][0] == 1, "a bank window write ends with status 1 while the core is held")
    status = client.flash_command(1, 0x000000)
    check(status & 6 == 0, "READ_PAGE still runs")
    client.run([write(FLASH_COMMAND, BOOT)])
    status = client.poll(FLASH_STATUS, 1, 0)
    check(status & 4 and (status >> 8) & 0xFF == BOOT, f"a boot request is answered, and refused in the operational image ({status:#x})")
    bench.board.reference(True)
    bench.board.run(20000)
    check((client.read(STATUS) >> 3) & 1 == 1, "the reference is present again")
    results = client.execute([block_write(BANK_WINDOW, [0, 0])])
    check(results[0][0] == 0, "the bank window takes writes again")


def test_reference_loss_fallback(bench):
    client = bench.client()
    client.open()
    image = images.tag(images.OPERATIONAL, seed=17)
    client.update_image(image)
    bench.board.reference(False)
    bench.board.run(3000)
    check(client.read(ID) == 0x4C315446, "the fallback answers with the reference stopped")
    client.boot()
    bench.run_until_configured(flash_image.SLOT_BASE)
    check(bench.board.history[-1][0] == flash_image.SLOT_BASE, "BOOT pulses PROGRAMN with the reference stopped")


def test_windows(bench):
    client = bench.client()
    client.open()
    bench.watch(BANK_WINDOW + 8 * 200 + 4)
    words = []
    for pattern in range(128):
        value = (pattern * 0x0123456789AB) & ((1 << 54) - 1)
        words += [value & 0xFFFFFFFF, value >> 32]
    first = 201 if bench.plant else 128
    operations = [block_write(BANK_WINDOW + 8 * first, words)]
    check(protocol.request_size(operations) == 20 + 8 + 1024, "a bank block of 256 words")
    results = client.execute(operations)
    check(results[0][0] == 0, "the bank window takes a block of 256 words")
    check(bench.writes(BANK_WINDOW + 8 * 200 + 4) == 1, "pattern 200's high word reached the register bus once")
    constants = [(7 * k) & 0x3FFFF for k in range(256)]
    results = client.execute([block_write(CONSTANT_WINDOW + 4 * 128 * 5, constants)])
    check(results[0][0] == 0, "the constant window takes a block of 256 words")
    results = client.execute([read(BANK_WINDOW), read(CONSTANT_WINDOW)])
    check([status for status, _ in results] == [3, 3], "reads of the windows end with status 3")


def test_boot_confirm_cuts(bench):
    image = images.tag(images.OPERATIONAL, seed=19)

    # power lost while BOOT programs the attempt marker
    client = bench.client()
    client.open()
    client.update_image(image)
    client.run([write(FLASH_COMMAND, BOOT)])
    reply = bench.board.command("cut program 50")
    check(reply.startswith("off"), "power cut 50 % into the attempt marker of BOOT")
    bench.board.restart()
    bench.wait_fallback_end()
    loads = sum(1 for boot, _ in bench.board.history if boot == flash_image.SLOT_BASE)
    check(loads == 0, "a torn attempt keeps the fallback from loading the image by itself")
    client = bench.client(tag=bench.tag + 1)
    status = client.read(BOOT_STATUS)
    print(f"    note  BOOT_STATUS after the cut in BOOT {status:#x}", flush=True)
    client.update_image(image)
    client.boot()
    bench.run_until_configured(flash_image.SLOT_BASE)
    check(bench.board.history[-1] == (flash_image.SLOT_BASE, "operational"), "the same sequence then boots the image")

    # power lost while CONFIRM programs the confirm marker
    client = bench.client(tag=bench.tag + 2)
    status = client.poll(FLASH_STATUS, 1, 0)
    client.run([write(FLASH_COMMAND, CONFIRM)])
    reply = bench.board.command("cut program 50")
    check(reply.startswith("off"), f"power cut 50 % into the confirm marker (FLASH_STATUS before {status:#x}, {reply})")
    bench.board.restart()
    bench.wait_fallback_end()
    check(bench.board.history[-1] == (0, "fallback"), "a torn confirmation reads as unconfirmed, the board stays in the fallback")
    client = bench.client(tag=bench.tag + 3)
    status = client.read(BOOT_STATUS)
    check(markers(status)[2] != VALID, f"the confirm marker is not valid ({status:#x})")
    client.update_image(image)
    client.boot()
    bench.run_until_configured(flash_image.SLOT_BASE)
    client = bench.client(tag=bench.tag + 4)
    # The image loads its tables at start-up, and a command while the flash is busy is refused.
    client.poll(FLASH_STATUS, 1, 0)
    status = client.confirm()
    check(markers(status) == (VALID, VALID, VALID), f"erase, commit, BOOT and CONFIRM then succeed ({status:#x})")


def refused(client, command, address):
    client.run([write(FLASH_ADDRESS, address), write(FLASH_COMMAND, command)])
    status = client.poll(FLASH_STATUS, 1, 0)
    return bool(status & 4), status


class ReplayTransport:
    """The bench's transport, with stale answers from the network delivered first."""

    def __init__(self, transport, stale):
        self.transport = transport
        self.stale = list(stale)

    def send(self, payload):
        self.transport.send(payload)

    def receive(self, timeout):
        if self.stale:
            return self.stale.pop(0)
        return self.transport.receive(timeout)


def test_host_restart_stale_answer(bench):
    check(bench.resolve(), "the board answers ARP")
    first = Client(bench.transport, timeout=TIMEOUT, retries=3, tag=0x11110001, log=None)
    first.sequence = 7000
    first.open()
    first.write(SCRATCH, 0x0000A001)
    first.write(SCRATCH, 0x0000A002)
    stale = []
    for frame in bench.link.received:
        parsed = protocol.parse_frame(frame)
        if parsed.kind == "udp":
            stale.append(parsed.payload)
    check(len(stale) >= 3, f"{len(stale)} answers of the first run stay in the network")
    tag = first.tag if bench.plant else 0x22220002
    second = Client(ReplayTransport(bench.transport, stale), timeout=TIMEOUT, retries=3, tag=tag)
    second.sequence = 7000
    second.open()
    second.write(SCRATCH, 0x0000B001)
    check(second.stale == len(stale), f"the restarted host ignored all {len(stale)} stale answers ({second.stale})")
    check(second.read(SCRATCH) == 0x0000B001, "the restarted host's own write is the one in SCRATCH")


def test_protected_write(bench):
    client = bench.client()
    client.open()
    before = bench.flash_dump()
    targets = [(ERASE_SECTOR, 0x000000, "erase of the fallback image"),
               (ERASE_SECTOR, 0xFE0000, "erase of the factory sector"),
               (ERASE_SECTOR, 0xFF0000, "erase of the jump command sector"),
               (2, 0x000100, "program of a fallback page"),
               (2, 0xFE0000, "program of the factory sector"),
               (2, 0xFFFF00, "program of the jump page")]
    if bench.plant:
        targets.append((ERASE_SECTOR, 0x800000, "erase of table copy A"))
    client.write_block(0x000400, [0] * 64)
    for command, address, text in targets:
        was_refused, status = refused(client, command, address)
        check(was_refused, f"the {text} is refused, FLASH_STATUS {status:#x}")
    after = bench.flash_dump()
    for start, length, text in ((0, 0x400000, "fallback image"), (0xFE0000, 0x20000, "factory sector and jump command")):
        check(after[start:start + length] == before[start:start + length], f"the {text} is unchanged")
    bench.board.power_cycle()
    client = bench.client(tag=bench.tag + 1)
    mac = (client.read(MAC_HIGH) << 32) | client.read(MAC_LOW)
    check(mac == int.from_bytes(BOARD_MAC, "big") and client.read(IP_ADDRESS) == int.from_bytes(BOARD_IP, "big"),
          "MAC and IP address are unchanged after a power cycle")


def test_slot_write_under_verified_record(bench):
    client = bench.client()
    client.open()
    status = client.read(BOOT_STATUS)
    check(markers(status) == (VALID, ERASED, ERASED), f"the board starts with a verified image ({status:#x})")
    if bench.plant:
        client.flash_command(ERASE_RECORD)
    was_refused, status = refused(client, ERASE_SECTOR, flash_image.SLOT_BASE)
    check(was_refused, f"an erase of the slot under a verified record is refused ({status:#x})")
    data = bench.flash_dump()
    check(data[flash_image.SLOT_BASE:flash_image.SLOT_BASE + 32] == images.tag(images.OPERATIONAL, seed=5)[:32],
          "the slot is unchanged")
    bench.board.power_cycle()
    bench.wait_fallback_end()
    check(any(boot == flash_image.SLOT_BASE for boot, _ in bench.board.history),
          "after a power cycle without requests the fallback loads the image as before")


def test_torn_record_erase(bench):
    client = bench.client()
    client.open()
    client.update_image(images.tag(images.OPERATIONAL, port_works=False, seed=23))
    client.boot()
    bench.run_until_configured(flash_image.SLOT_BASE)
    bench.board.power_cycle()
    bench.wait_fallback_end()
    check(bench.board.history[-1] == (0, "fallback"), "after one boot of the image the board stays in the fallback")
    client = bench.client(tag=bench.tag + 1)
    status = client.read(BOOT_STATUS)
    check(markers(status)[:2] == (VALID, VALID), f"the record shows the verified image and its attempt ({status:#x})")
    client.run([write(FLASH_COMMAND, ERASE_RECORD)])
    reply = bench.board.command("cut erase 50")
    check(reply.startswith("off"), "power cut 50 % into the erase of the boot record")

    # The planted record is what an erase without the revoke could leave: verified valid,
    # attempt erased.
    def unrevoked(data):
        data[flash_image.RECORD_BASE:flash_image.RECORD_BASE + 4] = flash_image.MARK_VERIFIED.to_bytes(4, "big")
        data[flash_image.ATTEMPT_ADDRESS:flash_image.ATTEMPT_ADDRESS + 4] = b"\xff" * 4
        return data

    bench.board.restart(patch=unrevoked if bench.plant else None)
    bench.wait_fallback_end()
    loads = sum(1 for boot, _ in bench.board.history if boot == flash_image.SLOT_BASE)
    check(loads == 1, f"the image is not loaded a second time ({loads} loads in all)")
    client = bench.client(tag=bench.tag + 2)
    status = client.read(BOOT_STATUS)
    check(markers(status)[0] != VALID, f"the verified marker never reads valid again ({status:#x})")


def operational_bench(context, name):
    """A board configured from the slot, as after a BOOT, with a confirmed image."""
    return Bench(context, name, operational=images.tag(images.OPERATIONAL, seed=3), verified=True,
                 first_boot=flash_image.SLOT_BASE)


# The spy window and the bank window must end with status 1 during their unit's reset. LANE_TAPS
# may be a host-side snapshot, so 0 is accepted there.
RESET_TARGETS = {
    "sdram": (lambda: [read(0x300000)], "a spy window read", (1,)),
    "core": (lambda: [block_write(BANK_WINDOW, [0, 0])], "a bank window write", (1,)),
    "left": (lambda: [read(LANE_TAPS)], "a LANE_TAPS read of lane 0", (0, 1)),
    "right": (lambda: [read(LANE_TAPS + 4 * 6)], "a LANE_TAPS read of lane 6", (0, 1)),
}


def test_resets_operational(bench):
    client = bench.client()
    client.open()
    check((client.read(STATUS) >> 5) & 1 == 1, "the operational image answers")
    sequence = 40000
    identifier = bench.first_contact().board_id
    opened = bench.exchange(identifier, sequence, KIND_OPEN)
    check(opened is not None and opened.answer == ANSWER_OPENED, "a raw session opens")
    session = opened.board_id
    for domain, (operations_of, text, allowed) in RESET_TARGETS.items():
        operations = operations_of()
        # traffic while the reset is held
        release = bench.start_reset(domain, 40)
        statuses = []
        while bench.now_ns() < release - 300:
            sequence += 1
            answer = bench.exchange(session, sequence, KIND_OPERATIONS, operations + [read(ID)])
            check(answer is not None and answer.answer == ANSWER_DONE, f"requests during the {domain} reset are answered")
            statuses.append(answer.results[0][0])
        check(statuses and all(status in allowed for status in statuses),
              f"{text} during the {domain} reset ends with status {' or '.join(map(str, allowed))} ({statuses})")
        bench.run_until(release + 2000)
        # access in the first cycle after the release
        sequence += 1
        answer, offset = bench.timed_request(domain, 40, session, sequence + 1, operations, probe_sequence=sequence)
        sequence += 1
        check(answer is not None and answer.answer == ANSWER_DONE and answer.results[0][0] in (0, 1),
              f"{text} landing {offset:.0f} ns after the {domain} reset ends is answered with status "
              f"{answer.results[0][0] if answer else None}")
        sequence += 1
        after = bench.exchange(session, sequence, KIND_OPERATIONS, operations)
        check(after is not None and after.results[0][0] == 0, f"{text} after the {domain} reset ends with status 0")
    sequence += 1
    held = bench.exchange(session, sequence, KIND_OPERATIONS, [read(SPY_HELD)])
    check(held.results[0] == (0, [0]), "the sdram reset left no held spy records")


def test_spy(bench):
    from l1tf import spy as spy_model
    case = ROOT / "tests" / "cases" / "spy_nominal64"
    client = bench.client()
    client.open()
    client.write(SPY_CONTROL, (8 << 8) | 1)
    check(client.read(SPY_CONTROL) & 0xFF01 == 0x0801, "SPY_CONTROL takes N = 8 with capture enabled")
    aligned = 0
    for _ in range(40):
        aligned = client.read(LANE_ALIGNED)
        if aligned & 0x1FFF == 0x1FFF:
            break
        bench.board.run(50_000)
    check(aligned & 0x1FFF == 0x1FFF, f"every lane aligns ({aligned:#x} at {bench.board.time_us:.0f} us)")
    reply = bench.board.command(f"lanes start {case}")
    check(reply.startswith("lanes 64"), f"the lane source loads the case ({reply})")
    bench.board.run((4 + 64 + 4) * 5000 + 10_000)
    held = client.read(SPY_HELD)
    oldest = client.read(SPY_OLDEST)
    skipped = client.read(SPY_SKIPPED)
    print(f"    note  SPY_HELD {held}, SPY_OLDEST {oldest}, SPY_SKIPPED {skipped}", flush=True)
    check(held >= 8, f"at least 8 records are held after 64 events at N = 8 ({held})")
    expected = {event: (layers, frame) for event, layers, frame in spy_model.case_events(str(case))}
    compared, numbers = 0, []
    for offset in range(held):
        index = (oldest + offset) % 4096
        words = client.spy_record(index)
        event = words[0] >> 16
        numbers.append(event)
        check(words[0] & 0xFFF == index, f"record {index} carries its ring index")
        if event not in expected:
            continue
        layers, frame = expected[event]
        model = spy_model.record_words(event, index, layers, spy_model.bad_lanes_of(frame), frame)
        if bench.plant:
            model[8] ^= 1
        mismatches = [k for k in range(len(model)) if words[k] != model[k]]
        check(not mismatches, f"record {index} of event {event:04x} equals the model's record word for word "
              f"({len(model)} words" + (f", first mismatch at word {mismatches[0]}: {words[mismatches[0]]:#010x} against "
                                        f"{model[mismatches[0]]:#010x}" if mismatches else "") + ")")
        compared += 1
    steps = {(b - a) & 0xFFFF for a, b in zip(numbers, numbers[1:])}
    check(steps <= {8}, f"captured events are 8 apart ({[f'{n:04x}' for n in numbers]})")
    check(compared >= 8, f"{compared} records of case events compared")
    client.write(SPY_RELEASE, 4096)
    check(client.read(SPY_HELD) == 0, "SPY_RELEASE frees every record")


# Table copies for the table tests: the copy in the flash at the start and the update.
TABLES_START = [(BANK_WINDOW + 8 * 100, [(0x01010101 * k) & 0xFFFFFFFF if k % 2 == 0 else k & 0x3FFFFF
                                         for k in range(32)]),
                (CONSTANT_WINDOW + 4 * 64, [(3 * k + 1) & 0x3FFFF for k in range(16)])]
TABLES_UPDATE = [(BANK_WINDOW, [(0x9E3779B9 * (k + 1)) & 0xFFFFFFFF if k % 2 == 0 else (k * 977) & 0x3FFFFF
                                for k in range(128)]),
                 (CONSTANT_WINDOW + 4 * 256, [(k * 0x1357) & 0x3FFFF for k in range(64)])]


def expected_load(blocks):
    """Count and CRC-32 of the window writes that loading these blocks gives, as 'loaded' reports them."""
    writes = flash_image.body_writes(flash_image.table_body(blocks))
    data = b"".join(address.to_bytes(3, "big") + value.to_bytes(4, "big") for address, value in writes)
    return len(writes), zlib.crc32(data) & 0xFFFFFFFF


FLASH_BUSY, FLASH_FAILED, FLASH_REFUSED, FLASH_REFUSED_BUSY, FLASH_TABLES_DUE, FLASH_TABLES_FAILED = 1, 2, 4, 8, 16, 32
READ_PAGE, LOAD_TABLES = 1, 8


def test_quad_enable_clear(bench):
    client = bench.client()
    client.open()
    status = bench.board.status()
    print(f"    note  flash QE {status['qe']} after the start-up, {status['status_writes']} status writes", flush=True)
    check(status["qe"] == 1 and status["status_writes"] == 1, "the start-up sets QE with one status register write")
    mac = (client.read(MAC_HIGH) << 32) | client.read(MAC_LOW)
    check(mac == int.from_bytes(BOARD_MAC, "big"), f"the factory MAC {mac:012x} was read with quad reads")
    flash = client.read(FLASH_STATUS)
    check(flash & (FLASH_FAILED | FLASH_REFUSED) == 0, f"FLASH_STATUS {flash:#x} shows no failed start-up step")
    status = client.flash_command(READ_PAGE, flash_image.FACTORY_BASE)
    words = client.read_block(0x000400, 4)
    check(words[0] == flash_image.FACTORY_MAGIC, f"READ_PAGE of the factory sector reads its magic ({words[0]:#010x})")
    check(bench.model_errors() == 0, "the flash model saw no quad command with QE clear")
    bench.board.power_cycle()
    status = bench.board.status()
    check(status["qe"] == 1 and status["status_writes"] == 0, "after a power cycle QE is still set and not written again")
    client = bench.client(tag=bench.tag + 1)
    check(client.read(IP_ADDRESS) == int.from_bytes(BOARD_IP, "big"), "the factory IP address after the power cycle")


def test_tables_without_reference(bench):
    client = bench.client()
    client.open()
    check((client.read(STATUS) >> 3) & 1 == 0, "STATUS shows the reference absent")
    flash = client.read(FLASH_STATUS)
    check(flash & FLASH_BUSY == 0 and flash & FLASH_TABLES_DUE,
          f"the flash unit is idle and the table load due while the core is in reset ({flash:#x})")
    check(bench.loaded() == (0, 0), "no table word was written")

    # a full update through the client while the core is held
    image = images.tag(images.OPERATIONAL, seed=29)
    status = client.update_image(image)
    check(markers(status) == (VALID, ERASED, ERASED), f"the image update commits without the reference ({status:#x})")
    target, sequence = client.update_table_blocks(TABLES_UPDATE)
    check((target, sequence) == (flash_image.COPY_B_BASE, 2), f"the new tables go to copy B with sequence {sequence}")
    flash = client.read(FLASH_STATUS)
    check(flash & 0xFF == FLASH_TABLES_DUE and (flash >> 8) & 0xFF == LOAD_TABLES,
          f"LOAD_TABLES ends at once and leaves the load due ({flash:#x})")
    check(bench.loaded()[0] == 0, "still no table word written")
    data = bench.flash_dump()
    check(data[flash_image.SLOT_BASE:flash_image.SLOT_BASE + len(image)] == image, "the slot holds the new image")
    check(flash_image.select_copy(data[flash_image.COPY_A_BASE:flash_image.COPY_B_BASE],
                                  data[flash_image.COPY_B_BASE:flash_image.COPY_B_BASE + flash_image.COPY_SIZE]) == "B",
          "copy B is the newer valid copy")

    # the reference comes back and the new tables are loaded
    bench.board.reference(True)
    start = bench.now_ns()
    flash = client.wait_tables()
    print(f"    note  tables loaded {(bench.now_ns() - start) / 1000:.0f} us after the reference returned", flush=True)
    check((client.read(STATUS) >> 3) & 1 == 1, "STATUS shows the reference present")
    wanted = expected_load(TABLES_UPDATE)
    got = bench.loaded()
    check(got == wanted, f"the loader wrote copy B word for word ({got[0]} writes, CRC {got[1]:#010x}, "
                         f"wanted {wanted[0]}, {wanted[1]:#010x})")
    check(flash & 0xFF == 0 and (flash >> 8) & 0xFF == LOAD_TABLES,
          f"FLASH_STATUS {flash:#x}: load done, the code of the last command kept")

    # a flash command while a table load runs is refused as busy, then runs
    bench.loaded(clear=True)
    client.run([write(FLASH_COMMAND, LOAD_TABLES)])
    operations = [write(FLASH_ADDRESS, flash_image.COPY_B_BASE), write(FLASH_COMMAND, READ_PAGE), read(FLASH_STATUS)]
    results = client.run(operations)
    flash = results[2][1][0]
    check(flash & 0xF == FLASH_BUSY | FLASH_REFUSED | FLASH_REFUSED_BUSY and (flash >> 8) & 0xFF == READ_PAGE,
          f"READ_PAGE during the load is refused as busy ({flash:#x})")
    flash = client.wait_tables()
    check(bench.loaded() == wanted, "the load ran to its end and wrote copy B again")
    client.flash_command(READ_PAGE, flash_image.COPY_B_BASE)
    words = client.read_block(0x000400, 2)
    check(words == [flash_image.TABLE_MAGIC, 2], f"READ_PAGE then runs and reads copy B's header ({words})")

    # a reference loss in the middle of the window writes cuts the load, which runs again later
    bench.loaded(clear=True)
    client.run([write(FLASH_COMMAND, LOAD_TABLES)])
    for _ in range(200):
        if bench.loaded()[0]:
            break
        bench.board.run(2000)
    bench.board.reference(False)
    bench.board.run(3000)
    cut = bench.loaded()[0]
    flash = client.read(FLASH_STATUS)
    print(f"    note  {cut} of {wanted[0]} words written when the reference stopped", flush=True)
    check(0 < cut < wanted[0], "the reference stopped in the middle of the window writes")
    check(flash & 0xFF == FLASH_TABLES_DUE and (flash >> 8) & 0xFF == LOAD_TABLES,
          f"the cut LOAD_TABLES ends without failure and leaves the load due ({flash:#x})")
    client.flash_command(READ_PAGE, flash_image.COPY_A_BASE)
    check(client.read_block(0x000400, 2) == [flash_image.TABLE_MAGIC, 1], "READ_PAGE runs while the load is due")
    bench.loaded(clear=True)
    bench.board.reference(True)
    client.wait_tables()
    check(bench.loaded() == wanted, "with the reference back the whole of copy B is written again")


TESTS = {
    "registers": (test_registers, "ci", ("factory sector of another board", ["+plant_factory"])),
    "host_reset_replay": (test_host_reset_replay, "ci", ("no host reset, the retry takes the next number", [])),
    "stale_open_after_open": (test_stale_open_after_open, "ci", ("late open carries the current identifier", [])),
    "duplicate_open_replay": (test_duplicate_open_replay, "ci", ("the second write takes the next number", [])),
    "host_restart_stale_answer": (test_host_restart_stale_answer, "ci", ("the restarted host keeps its tag", [])),
    "session_id_reuse": (test_session_id_reuse, "ci", ("no host reset before the old open", [])),
    "back_to_back": (test_back_to_back, "ci", ("one more request than counted", [])),
    "failing_image_reboot": (test_failing_image_reboot, "ci", ("the device ignores the jump command", ["+plant_no_jump"])),
    "update_power_cuts": (test_update_power_cuts, "ci", ("COMMIT with a wrong CRC", [])),
    "protected_write": (test_protected_write, "ci", ("an erase of table copy A is expected to be refused", [])),
    "slot_write_under_verified_record": (test_slot_write_under_verified_record, "ci",
                                         ("the record is erased before the slot erase", [])),
    "torn_record_erase": (test_torn_record_erase, "ci", ("the cut leaves the verified marker valid and the attempt erased", [])),
    "resets_fallback": (test_resets_fallback, "ci", ("eth_rx reset held until after the timed frame", ["+plant_long_reset"])),
    "quad_enable_clear": (test_quad_enable_clear, "ci", ("the flash ignores the status write", ["+flash_qe_locked"])),
    "tables_without_reference": (test_tables_without_reference, "long", ("the reference stays on",
                                                                         ["+plant_reference_on"])),
    "boot_confirm": (test_boot_confirm, "long", ("the configured image's host port is dead", ["+plant_dead_port"])),
    "dead_port_dr5": (test_dead_port_dr5, "long", ("the image's host port works", [])),
    "reference_loss_dr6": (test_reference_loss_dr6, "long", ("the reference stays on", ["+plant_reference_on"])),
    "reference_loss_fallback": (test_reference_loss_fallback, "long", ("the device ignores PROGRAMN", ["+programn_min_ns=100000"])),
    "boot_confirm_cuts": (test_boot_confirm_cuts, "long", ("the device ignores PROGRAMN",
                                                           ["+programn_min_ns=100000"])),
    "windows": (test_windows, "long", ("the block starts after pattern 200", [])),
    "resets_operational": (test_resets_operational, "long", ("resets held ten times longer than planned",
                                                             ["+plant_long_reset"])),
    "spy": (test_spy, "long", ("one model word changed", [])),
}


# tests that start in the operational image, configured from the slot
OPERATIONAL_START = {"reference_loss_dr6", "windows", "resets_operational", "spy"}

# Marker programs take 400 ns at the default scale, shorter than the answer to the command, so
# this test slows page programs to 40 us to cut the power inside one.
TEST_PLUSARGS = {"boot_confirm_cuts": ["+flash_program_scale=10"]}


class Context:
    def __init__(self, arguments, binary):
        self.binary = binary
        self.work = pathlib.Path(arguments.build) / "work"
        self.work.mkdir(parents=True, exist_ok=True)
        self.plusargs = list(arguments.plusarg or [])
        self.wait_us = arguments.wait_us
        self.plant = arguments.plant


def run_one(context, name):
    function, _, plant = TESTS[name]
    print(f"run_system: {name}" + (f", planted fault: {plant[0]}" if context.plant else ""), flush=True)
    start = time.time()
    bench = None
    if context.plant:
        context.plusargs += plant[1]
    for old in context.work.glob(f"{name}.*"):
        old.unlink()
    try:
        context.plusargs += TEST_PLUSARGS.get(name, [])
        if name in OPERATIONAL_START:
            bench = operational_bench(context, name)
        elif name == "tables_without_reference":
            bench = Bench(context, name, operational=images.tag(images.OPERATIONAL, seed=3), verified=True,
                          first_boot=flash_image.SLOT_BASE, tables=[("A", TABLES_START, 1)], reference=False)
        elif name == "quad_enable_clear":
            bench = Bench(context, name, quad_enable=False)
        elif name == "slot_write_under_verified_record":
            bench = Bench(context, name, operational=images.tag(images.OPERATIONAL, seed=5), verified=True)
        else:
            bench = Bench(context, name)
        bench.plant = context.plant
        MISSES.clear()
        function(bench)
        bench.close()
        if MISSES:
            raise Failure(f"{len(MISSES)} checks missed: {'; '.join(MISSES)}")
        print(f"  PASS  {name} ({time.time() - start:.0f} s, {bench.board.time_us:.0f} us simulated)", flush=True)
        return True
    except (Failure, simlink.SimulationError, TimeoutError, SessionError, BusError, FlashError) as error:
        print(f"  FAIL  {name}: {type(error).__name__}: {error}", flush=True)
    except Exception:
        traceback.print_exc()
        print(f"  FAIL  {name}: crashed", flush=True)
    if bench is not None:
        try:
            bench.board.close()
        except Exception:
            if bench.board.simulation:
                bench.board.simulation.kill()
    return False


def main():
    parser = argparse.ArgumentParser(description="System tests through the pins of l1tf_top")
    parser.add_argument("--build", default="build/system")
    parser.add_argument("--set", choices=["ci", "long", "all"], default="ci")
    parser.add_argument("--only", nargs="*", help="run only these tests")
    parser.add_argument("--plusarg", action="append", help="extra plusarg for every simulation")
    parser.add_argument("--wait-us", type=float, default=320.0, help="the fallback wait of the scaled build")
    parser.add_argument("--jobs", type=int, default=1, help="tests run side by side")
    parser.add_argument("--plant", action="store_true", help="run each test with its planted fault; it must fail")
    parser.add_argument("--binary", help="simulator to use instead of the set's own build")
    arguments = parser.parse_args()

    image = "fallback" if arguments.set == "ci" else "full"
    binary = pathlib.Path(arguments.binary or pathlib.Path(arguments.build) / image / "Vsystem_tb")
    if not binary.exists():
        print(f"run_system: {binary} is missing")
        return 1
    names = arguments.only or [name for name, (_, group, _) in TESTS.items()
                               if arguments.set == "all" or group == arguments.set or
                               (arguments.set == "long" and group == "ci")]
    unknown = [name for name in names if name not in TESTS]
    if unknown:
        print(f"run_system: unknown test {' '.join(unknown)}")
        return 1

    results = {}
    if arguments.jobs > 1 and len(names) > 1:
        work = pathlib.Path(arguments.build) / "work" / "output"
        work.mkdir(parents=True, exist_ok=True)
        pending = list(names)
        running = {}
        while pending or running:
            while pending and len(running) < arguments.jobs:
                name = pending.pop(0)
                command = [sys.executable, __file__, "--build", arguments.build, "--only", name,
                           "--wait-us", str(arguments.wait_us), "--binary", str(binary)]
                command += [f"--plusarg={plusarg}" for plusarg in arguments.plusarg or []]
                if arguments.plant:
                    command.append("--plant")
                output = open(work / f"{name}.out", "w")
                running[name] = (subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT), output)
            time.sleep(0.5)
            for name in list(running):
                process, output = running[name]
                if process.poll() is not None:
                    output.close()
                    print((work / f"{name}.out").read_text(), end="", flush=True)
                    results[name] = (process.returncode == 0) != arguments.plant
                    del running[name]
    else:
        context = Context(arguments, binary)
        for name in names:
            context.plusargs = list(arguments.plusarg or [])
            results[name] = run_one(context, name)

    passed = [name for name in names if results.get(name)]
    failed = [name for name in names if not results.get(name)]
    if arguments.plant:
        print(f"run_system: planted faults, {len(failed)} caught, {len(passed)} missed"
              + (f" ({' '.join(passed)})" if passed else ""))
        return 1 if passed else 0
    print(f"run_system: {len(passed)} passed, {len(failed)} failed" + (f" ({' '.join(failed)})" if failed else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
