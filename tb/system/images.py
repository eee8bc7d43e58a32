"""Image tags and flash contents for the system testbench"""
import pathlib
import random
import struct
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "host"))

from l1tf_host import flash_image  # noqa: E402

FALLBACK = 0
OPERATIONAL = 1
PORT_WORKS = 1
HEADER = 32
BOARD_MAC = bytes.fromhex("024c31000001")
BOARD_IP = bytes([10, 0, 0, 21])


def tag(image, port_works=True, boot_address=None, body_length=1024, seed=1):
    """A stand-in bitstream: preamble, "L1TF", image, flags, the boot address that ecppack
    --bootaddr would carry, body length, CRC-32, then a body of random bytes."""
    if boot_address is None:
        boot_address = flash_image.SLOT_BASE if image == FALLBACK else 0
    body = random.Random(seed).randbytes(body_length)
    head = struct.pack(">I4sBBHII", 0xFFFFBDB3, b"L1TF", image, PORT_WORKS if port_works else 0, 0,
                       boot_address, body_length)
    crc = flash_image.crc32(body, flash_image.crc32(head))
    return head + struct.pack(">I", crc) + b"\0" * 8 + body


def corrupt(bitstream, offset=HEADER + 100):
    """The same bitstream with one body byte changed, so its CRC fails at configuration."""
    data = bytearray(bitstream)
    data[offset] ^= 0x5A
    return bytes(data)


def board_flash(path, operational=None, verified=False, jump=True, factory=True, mac=BOARD_MAC, ip=BOARD_IP,
                tables=()):
    """Write the flash contents of a board as $readmemh lines: the fallback at 0, optionally an
    operational image in the slot with a verified boot record, table copies given as (copy,
    blocks, sequence), the factory sector and the jump command."""
    flash = flash_image.FlashImage()
    flash.add_fallback(tag(FALLBACK))
    if operational is not None:
        flash.add_operational(operational)
        if verified:
            flash.add_verified_record()
    for copy, blocks, sequence in tables:
        flash.add_tables(copy, blocks, sequence)
    if factory:
        flash.add_factory(mac, ip)
    if jump:
        flash.add_jump()
    pathlib.Path(path).write_text("\n".join(flash.hex_lines()) + "\n")
    return flash


def read_flash(path):
    """The 16 MB contents of a $readmemh file, erased where it has no line."""
    data = bytearray(b"\xff" * flash_image.FLASH_SIZE)
    address = 0
    for line in pathlib.Path(path).read_text().split("\n"):
        line = line.strip()
        if not line:
            continue
        if line.startswith("@"):
            address = int(line[1:], 16)
            continue
        for value in line.split():
            data[address] = int(value, 16)
            address += 1
    return bytes(data)


def write_flash(path, data):
    """Write 16 MB of contents as the $readmemh lines of its programmed 16-byte lines."""
    lines = []
    for start in range(0, len(data), 16):
        chunk = data[start:start + 16]
        if chunk != b"\xff" * 16:
            lines.append(f"@{start:06x}")
            lines.append(" ".join(f"{byte:02x}" for byte in chunk))
    pathlib.Path(path).write_text("\n".join(lines) + "\n")
