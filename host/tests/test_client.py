import struct
import zlib

from l1tf_host import flash_image

import pytest

from l1tf_host import client as client_module
from l1tf_host import protocol
from l1tf_host.client import Client, SessionError

from board import Board, BoardTransport


def make(tag=0x1111):
    board = Board()
    transport = BoardTransport(board)
    return board, transport, Client(transport, timeout=0.01, retries=3, tag=tag)


def test_open_from_first_contact():
    board, transport, client = make()
    session = client.open()
    assert session == board.session_id == (7 << 16 | 2)
    assert client.is_open
    assert len(transport.sent) == 2


def test_read_write_and_blocks():
    board, transport, client = make()
    client.write(0x24, 0xCAFE)
    assert client.read(0x24) == 0xCAFE
    words = list(range(600))
    client.write_block(0x100000, words)
    assert client.read_block(0x100000, 600) == words
    assert sum(1 for entry in board.log if entry[0]) == 601


def test_lost_answer_is_retried_with_the_same_sequence_and_runs_once():
    board, transport, client = make()
    client.open()
    transport.lose_answers = 1
    client.write(0x08, 4)
    assert [entry for entry in board.log if entry[1] == 0x08] == [(True, 0x08, 4)]
    assert transport.sent[-1] == transport.sent[-2]


def test_lost_request_is_retried():
    board, transport, client = make()
    client.open()
    transport.lose_requests = 2
    assert client.read(0x40) == 0
    assert len(board.log) == 1


def test_answers_with_another_tag_or_sequence_are_ignored():
    board, transport, client = make(tag=0x2222)
    client.open()
    stale = struct.pack(">IIIIIBBH", protocol.MAGIC, 0x9999, board.session_id, client.sequence,
                        client.session_id, 2, 2, 1) + struct.pack(">B3xI", 0, 0xBAD)
    early = struct.pack(">IIIIIBBH", protocol.MAGIC, 0x2222, board.session_id, client.sequence - 1,
                        client.session_id, 2, 2, 1) + struct.pack(">B3xI", 0, 0xBAD)
    board.registers[0x40] = 0x600D
    transport.inject = [stale, early, b"garbage"]
    assert client.read(0x40) == 0x600D
    assert client.stale == 3


def test_reset_between_execution_and_answer_is_reported_and_not_repeated():
    board, transport, client = make()
    client.open()
    transport.lose_answers = 1
    original = transport.send

    def send_then_reset(payload):
        original(payload)
        if board.log and not getattr(board, "was_reset", False):
            board.was_reset = True
            board.reset()

    transport.send = send_then_reset
    with pytest.raises(SessionError, match="session reset"):
        client.write(0x08, 4)
    assert [entry for entry in board.log if entry[1] == 0x08] == [(True, 0x08, 4)]
    client.open()
    assert client.read(0x08) == 4


def test_bus_status_raises():
    board, transport, client = make()
    with pytest.raises(client_module.BusError):
        client.read(0xFF0000)
    results = client.execute([protocol.read(0xFF0000), protocol.read(0x40)])
    assert [status for status, _ in results] == [3, 0]


def test_no_answer_times_out():
    board, transport, client = make()
    transport.lose_requests = 100
    with pytest.raises(TimeoutError):
        client.open()


def test_bank_and_constant_upload(tmp_path):
    bank = tmp_path / "bank.hex"
    bank.write_text("".join(f"{(n * 0x10000001) & ((1 << 54) - 1):014x}\n" for n in range(300)))
    constants = tmp_path / "constants.hex"
    constants.write_text("".join(f"{n:05x}\n" for n in range(10)))
    board, transport, client = make()
    assert client.upload_bank(bank) == 300
    assert client.upload_constants(constants) == 10
    assert board.registers[0x100000 + 8 * 299 + 4] == ((299 * 0x10000001) & ((1 << 54) - 1)) >> 32
    assert board.registers[0x200000 + 4 * 9] == 9


def test_spy_record_selects_then_reads_the_window():
    board, transport, client = make()
    for word in range(1024):
        board.registers[0x300000 + 4 * word] = word ^ 0x5A5A
    record = client.spy_record(17)
    assert board.log[0] == (True, 0x000214, 17)
    assert record == [word ^ 0x5A5A for word in range(1024)]


class FlashBoard(Board):
    """Flash registers that finish every command at once, over a byte dictionary."""

    def __init__(self):
        super().__init__()
        self.flash = {}
        self.commands = []

    def access(self, write, address, value=0):
        if write and address == client_module.FLASH_COMMAND:
            self.log.append((write, address, value))
            self.commands.append((value, self.registers.get(client_module.FLASH_ADDRESS, 0)))
            if value == client_module.READ_PAGE:
                base = self.registers[client_module.FLASH_ADDRESS]
                for word in range(64):
                    data = bytes(self.flash.get(base + 4 * word + byte, 0xFF) for byte in range(4))
                    self.registers[client_module.FLASH_BUFFER + 4 * word] = int.from_bytes(data, "big")
            if value == client_module.ERASE_SECTOR:
                base = self.registers[client_module.FLASH_ADDRESS]
                for address in [a for a in self.flash if base <= a < base + 0x10000]:
                    del self.flash[address]
            if value == client_module.PROGRAM_PAGE:
                base = self.registers[client_module.FLASH_ADDRESS]
                for word in range(64):
                    data = self.registers.get(client_module.FLASH_BUFFER + 4 * word, 0)
                    for byte in range(4):
                        self.flash[base + 4 * word + byte] = (data >> (24 - 8 * byte)) & 0xFF
            self.registers[client_module.FLASH_STATUS] = value << 8
            return 0, 0
        return super().access(write, address, value)


def test_flash_update_sequence():
    board = FlashBoard()
    transport = BoardTransport(board)
    client = Client(transport, timeout=0.01, retries=1)
    image = bytes((n * 7) & 0xFF for n in range(70000))
    client.update_image(image)
    codes = [code for code, _ in board.commands]
    assert codes[0] == client_module.ERASE_RECORD
    assert codes[1:3] == [client_module.ERASE_SECTOR] * 2
    assert codes.count(client_module.PROGRAM_PAGE) == (70000 + 255) // 256
    assert codes[-1] == client_module.COMMIT
    assert board.registers[client_module.FLASH_LENGTH] == 70000
    assert board.registers[client_module.FLASH_CRC] == zlib.crc32(image)
    assert bytes(board.flash[0x400000 + n] for n in range(70000)) == image


def test_flash_refusal_raises():
    board = FlashBoard()
    board.access = lambda write, address, value=0: (
        (0, 1 << 2) if address == client_module.FLASH_STATUS and not write else Board.access(board, write, address, value))
    client = Client(BoardTransport(board), timeout=0.01, retries=1)
    with pytest.raises(client_module.FlashError, match="refused"):
        client.flash_command(client_module.ERASE_RECORD)


def test_table_update_writes_the_older_copy_header_last(tmp_path):
    bank = tmp_path / "bank.hex"
    bank.write_text("".join(f"{n:014x}\n" for n in range(14336)))
    constants = tmp_path / "constants.hex"
    constants.write_text("".join(f"{n & 0x3FFFF:05x}\n" for n in range(16384)))
    board = FlashBoard()
    old = flash_image.table_copy(flash_image.table_blocks([0] * 14336, [0] * 16384), 5)
    for offset, byte in enumerate(old):
        board.flash[0x800000 + offset] = byte
    client = Client(BoardTransport(board), timeout=0.01, retries=1)
    target, sequence = client.update_tables(bank, constants)
    assert (target, sequence) == (0x900000, 6)
    programs = [address for code, address in board.commands if code == client_module.PROGRAM_PAGE]
    assert programs[-1] == 0x900000 and min(programs[:-1]) == 0x900100
    assert board.commands[-1][0] == client_module.LOAD_TABLES
    region = bytes(board.flash.get(0x900000 + n, 0xFF) for n in range(0x100000))
    assert flash_image.check_copy(region)[0] == 6
    assert flash_image.select_copy(bytes(board.flash.get(0x800000 + n, 0xFF) for n in range(0x100000)),
                                   region) == "B"


def test_flash_command_refused_while_busy_is_written_again():
    board = FlashBoard()
    refusals = [1]
    plain = board.access

    def access(write, address, value=0):
        result = plain(write, address, value)
        if write and address == client_module.FLASH_COMMAND and refusals:
            refusals.pop()
            board.registers[client_module.FLASH_STATUS] = value << 8 | client_module.FLASH_REFUSED \
                | client_module.FLASH_REFUSED_BUSY
        return result

    board.access = access
    client = Client(BoardTransport(board), timeout=0.01, retries=1)
    status = client.flash_command(client_module.READ_PAGE, 0x800000)
    assert status & 0xFF == 0
    assert [code for code, _ in board.commands] == [client_module.READ_PAGE] * 2


def test_wait_tables_waits_for_a_due_load_and_reports_its_failure():
    board = FlashBoard()
    states = [client_module.FLASH_TABLES_DUE, client_module.FLASH_BUSY, client_module.FLASH_TABLES_FAILED]
    board.access = lambda write, address, value=0: (
        (0, states.pop(0) if len(states) > 1 else states[0]) if address == client_module.FLASH_STATUS and not write
        else Board.access(board, write, address, value))
    client = Client(BoardTransport(board), timeout=0.01, retries=1)
    with pytest.raises(client_module.FlashError, match="table load failed"):
        client.wait_tables()
