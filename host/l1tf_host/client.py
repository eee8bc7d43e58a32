"""Host port session client"""

import random

from . import flash_image, protocol
from .protocol import (ANSWER_DONE, ANSWER_OPENED, ANSWER_REFUSED, ANSWER_SESSION_RESET,
                       KIND_OPEN, KIND_OPERATIONS, MAX_BLOCK)

# registers
SCRATCH = 0x000024
SPY_SELECT = 0x000214
SPY_WINDOW = 0x300000
SPY_RECORD_WORDS = 1024
FLASH_ADDRESS = 0x000300
FLASH_COMMAND = 0x000304
FLASH_STATUS = 0x000308
FLASH_LENGTH = 0x00030C
FLASH_CRC = 0x000310
BOOT_STATUS = 0x000314
SESSION_ID = 0x000328
FLASH_BUFFER = 0x000400
MDIO_COMMAND = 0x000500
MDIO_STATUS = 0x000504
FRAMES_RECEIVED = 0x000508
FCS_ERRORS = 0x00050C
FRAMES_DROPPED = 0x000510
FRAMES_SENT = 0x000514
PORT_CONTROL = 0x000518
PORT_STATUS = 0x00051C
BANK_WINDOW = 0x100000
CONSTANT_WINDOW = 0x200000

# flash commands
READ_PAGE = 1
PROGRAM_PAGE = 2
ERASE_SECTOR = 3
ERASE_RECORD = 4
COMMIT = 5
BOOT = 6
CONFIRM = 7
LOAD_TABLES = 8

# FLASH_STATUS bits
FLASH_BUSY = 1 << 0
FLASH_FAILED = 1 << 1
FLASH_REFUSED = 1 << 2
FLASH_REFUSED_BUSY = 1 << 3
FLASH_TABLES_DUE = 1 << 4
FLASH_TABLES_FAILED = 1 << 5

FLASH_PAGE = flash_image.PAGE_SIZE
FLASH_SECTOR = flash_image.SECTOR_SIZE
IMAGE_SLOT = flash_image.SLOT_BASE
IMAGE_SLOT_SIZE = flash_image.IMAGE_LIMIT


class SessionError(Exception):
    """The board answered with the session-reset or refused status. The outcome of the
    request is unknown, so open a new session and read back whatever matters."""

    def __init__(self, answer):
        name = {ANSWER_SESSION_RESET: "session reset", ANSWER_REFUSED: "refused"}[answer.answer]
        super().__init__(f"{name} (board session {answer.board_id:#010x})")
        self.answer = answer


class BusError(Exception):
    """An operation ended with a non-zero register bus status."""


class FlashError(Exception):
    """A flash command was refused or failed."""


class Client:
    """One host's session with the board. Every request waits for its answer, and a lost
    answer is retried with the same sequence number, so the board never runs it twice."""

    def __init__(self, transport, timeout=0.2, retries=5, tag=None, log=None):
        self.transport = transport
        self.timeout = timeout
        self.retries = retries
        self.tag = random.getrandbits(32) if tag is None else tag
        self.session_id = 0
        self.sequence = random.getrandbits(32)
        self.is_open = False
        self.log = log or (lambda message: None)
        self.stale = 0

    # requests

    def _exchange(self, kind, operations, sequence):
        payload = protocol.encode_request(self.tag, self.session_id, sequence, kind, operations)
        for attempt in range(self.retries + 1):
            if attempt:
                self.log(f"no answer to sequence {sequence}, resending ({attempt})")
            self.transport.send(payload)
            while True:
                raw = self.transport.receive(self.timeout)
                if raw is None:
                    break
                try:
                    answer = protocol.decode_answer(raw)
                except protocol.ProtocolError:
                    self.stale += 1
                    continue
                if not answer.echoes(self.tag, self.session_id, sequence, kind):
                    self.stale += 1
                    continue
                if answer.answer == ANSWER_DONE:
                    answer = protocol.decode_answer(raw, operations)
                return answer
        raise TimeoutError(f"no answer to sequence {sequence} after {self.retries + 1} tries")

    def open(self, attempts=4):
        """Open a session. A first contact learns the board's identifier from its refusal."""
        for _ in range(attempts):
            base = self.sequence
            answer = self._exchange(KIND_OPEN, [], base)
            self.session_id = answer.board_id
            if answer.answer == ANSWER_OPENED:
                self.is_open = True
                self.sequence = (base + 1) & 0xFFFFFFFF
                self.log(f"session {self.session_id:#010x} open at sequence {self.sequence}")
                return self.session_id
            self.is_open = False
            self.sequence = (base + 1) & 0xFFFFFFFF
        raise RuntimeError("the board did not open a session")

    def execute(self, operations):
        """Run the operations as one request; return a list of (status, words)."""
        operations = list(operations)
        if not self.is_open:
            self.open()
        answer = self._exchange(KIND_OPERATIONS, operations, self.sequence)
        if answer.answer != ANSWER_DONE:
            self.is_open = False
            raise SessionError(answer)
        self.sequence = (self.sequence + 1) & 0xFFFFFFFF
        return answer.results

    def run(self, operations):
        """Like execute, but raise BusError on the first non-zero status."""
        results = self.execute(operations)
        for op, (status, _) in zip(operations, results):
            if status:
                raise BusError(f"{op} ended with status {status}")
        return results

    # registers

    def read(self, address):
        return self.run([protocol.read(address)])[0][1][0]

    def write(self, address, value):
        self.run([protocol.write(address, value)])

    def read_block(self, address, count, increment=True):
        words = []
        while count:
            size = min(count, MAX_BLOCK)
            words += self.run([protocol.block_read(address, size, increment)])[0][1]
            if increment:
                address += 4 * size
            count -= size
        return words

    def write_block(self, address, words, increment=True):
        words = list(words)
        for start in range(0, len(words), MAX_BLOCK):
            chunk = words[start:start + MAX_BLOCK]
            self.run([protocol.block_write(address + (4 * start if increment else 0), chunk, increment)])

    def poll(self, address, mask, value, attempts=1000):
        """Read until the masked register equals value; return the last read."""
        for _ in range(attempts):
            word = self.read(address)
            if word & mask == value:
                return word
        raise TimeoutError(f"register {address:#08x} never reached {value:#x} under {mask:#x}")

    # tables

    def upload_bank(self, path):
        """Write data/bank.hex through the bank window, two words per pattern."""
        words = []
        for line in open(path):
            if line.strip():
                pattern = int(line, 16)
                words += [pattern & 0xFFFFFFFF, pattern >> 32]
        self.write_block(BANK_WINDOW, words)
        return len(words) // 2

    def upload_constants(self, path):
        """Write data/constants.hex through the constant window, one word per constant."""
        words = [int(line, 16) for line in open(path) if line.strip()]
        self.write_block(CONSTANT_WINDOW, words)
        return len(words)

    # spy

    def spy_record(self, index):
        """Select a ring entry and read its 1,024 words through the window."""
        first = self.run([protocol.write(SPY_SELECT, index & 0xFFF),
                          protocol.block_read(SPY_WINDOW, MAX_BLOCK)])[1][1]
        return first + self.read_block(SPY_WINDOW + 4 * MAX_BLOCK, SPY_RECORD_WORDS - MAX_BLOCK)

    # MDIO

    def mdio(self, phy, register, value=None, attempts=100):
        """One clause 22 access; returns the register for a read."""
        command = (phy & 31) << 21 | (register & 31) << 16
        if value is not None:
            command |= 1 << 26 | (value & 0xFFFF)
        self.write(MDIO_COMMAND, command)
        status = self.poll(MDIO_STATUS, 1, 0, attempts)
        if status & 2:
            raise BusError("MDIO command refused while busy")
        return status >> 16

    # flash

    def _flash_run(self, operations, name, attempts=100000, busy_retries=8):
        """Run the operations that end with a flash command once the unit is idle, and return
        FLASH_STATUS when it is idle again. A table load can start by itself between the two,
        when the core leaves reset, and a command refused only because the unit was busy wrote
        nothing, so it is written again."""
        for _ in range(busy_retries + 1):
            self.poll(FLASH_STATUS, FLASH_BUSY, 0, attempts)
            self.run(operations)
            status = self.poll(FLASH_STATUS, FLASH_BUSY, 0, attempts)
            if status & (FLASH_REFUSED | FLASH_REFUSED_BUSY) != FLASH_REFUSED | FLASH_REFUSED_BUSY:
                break
            self.log(f"{name} refused while the flash unit was busy, writing it again")
        if status & FLASH_REFUSED:
            raise FlashError(f"{name} refused, FLASH_STATUS {status:#x}")
        if status & FLASH_FAILED:
            raise FlashError(f"{name} failed, FLASH_STATUS {status:#x}")
        return status

    def flash_command(self, command, address=None, attempts=100000):
        operations = []
        if address is not None:
            operations.append(protocol.write(FLASH_ADDRESS, address))
        operations.append(protocol.write(FLASH_COMMAND, command))
        return self._flash_run(operations, f"command {command}", attempts)

    def flash_program(self, address, data):
        """Program whole pages through FLASH_BUFFER, each with its own command."""
        for offset in range(0, len(data), FLASH_PAGE):
            page = bytes(data[offset:offset + FLASH_PAGE]).ljust(FLASH_PAGE, b"\xff")
            words = [int.from_bytes(page[i:i + 4], "big") for i in range(0, FLASH_PAGE, 4)]
            self._flash_run([protocol.block_write(FLASH_BUFFER, words),
                             protocol.write(FLASH_ADDRESS, address + offset),
                             protocol.write(FLASH_COMMAND, PROGRAM_PAGE)], f"page {address + offset:#08x}")

    def wait_tables(self, attempts=100000):
        """Wait until no table load runs or is due, and return FLASH_STATUS. A load stays due
        while the core is in reset, so this waits for the core too."""
        for _ in range(attempts):
            status = self.read(FLASH_STATUS)
            if not status & (FLASH_BUSY | FLASH_TABLES_DUE):
                if status & FLASH_TABLES_FAILED:
                    raise FlashError(f"table load failed, FLASH_STATUS {status:#x}")
                return status
        raise TimeoutError("the table load did not end")

    def flash_read(self, address, length):
        data = b""
        for offset in range(0, length, FLASH_PAGE):
            self.flash_command(READ_PAGE, address + offset)
            words = self.read_block(FLASH_BUFFER, FLASH_PAGE // 4)
            data += b"".join(word.to_bytes(4, "big") for word in words)
        return data[:length]

    def flash_erase(self, address, length):
        for sector in range(address & ~(FLASH_SECTOR - 1), address + length, FLASH_SECTOR):
            self.flash_command(ERASE_SECTOR, sector)

    def update_image(self, image, progress=None):
        """Write an image into the operational slot and commit it, from the fallback image.
        Boot it with boot() and confirm it with confirm() through the new image."""
        if not 0 < len(image) <= IMAGE_SLOT_SIZE:
            raise ValueError(f"image of {len(image)} bytes does not fit the slot")
        report = progress or self.log
        report("erasing the boot record")
        self.flash_command(ERASE_RECORD)
        report(f"erasing {len(image)} bytes of the slot")
        self.flash_erase(IMAGE_SLOT, len(image))
        report("programming the slot")
        self.flash_program(IMAGE_SLOT, image)
        self.run([protocol.write(FLASH_LENGTH, len(image)),
                  protocol.write(FLASH_CRC, flash_image.crc32(image))])
        report("committing")
        self.flash_command(COMMIT)
        return self.read(BOOT_STATUS)

    def boot(self):
        """Ask the fallback image to load the committed image. The session ends with it."""
        self.run([protocol.write(FLASH_COMMAND, BOOT)])
        self.is_open = False

    def confirm(self):
        """Confirm the running operational image through its own port."""
        self.flash_command(CONFIRM)
        return self.read(BOOT_STATUS)

    def update_tables(self, bank_path, constants_path, progress=None):
        """Program a new bank and constant copy over the older one and load it."""
        bank = flash_image.read_model_file(bank_path, 14)
        constants = flash_image.read_model_file(constants_path, 5)
        return self.update_table_blocks(flash_image.table_blocks(bank, constants), progress)

    def update_table_blocks(self, blocks, progress=None):
        """Program window blocks as a new table copy over the older one and send LOAD_TABLES.
        The copy in use is judged by the headers alone: the valid magic with the higher
        sequence number. While the core is in reset the load stays due, and wait_tables()
        waits for it."""
        report = progress or self.log
        headers = {}
        for base in (flash_image.COPY_A_BASE, flash_image.COPY_B_BASE):
            magic, sequence = flash_image.words(self.flash_read(base, 8))
            headers[base] = sequence if magic == flash_image.TABLE_MAGIC else None
        current = max((base for base in headers if headers[base] is not None),
                      key=lambda base: headers[base], default=None)
        target = flash_image.COPY_B_BASE if current == flash_image.COPY_A_BASE else flash_image.COPY_A_BASE
        sequence = (headers[current] + 1) & 0xFFFFFFFF if current is not None else 1
        data = flash_image.table_copy(blocks, sequence)

        # Program the body first and the header page last, so a cut update leaves no valid header.
        report(f"writing table copy at {target:#08x}, sequence {sequence}")
        self.flash_erase(target, len(data))
        self.flash_program(target + FLASH_PAGE, data[FLASH_PAGE:])
        self.flash_program(target, data[:FLASH_PAGE])
        report("loading the tables")
        status = self.flash_command(LOAD_TABLES)
        if status & FLASH_TABLES_DUE:
            report("the core is in reset, the tables load when it leaves reset")
        return target, sequence
