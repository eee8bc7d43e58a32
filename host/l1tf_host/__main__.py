"""Host port command line"""

import argparse
import sys

from . import client as client_module
from .client import Client
from .transport import UdpTransport


def number(text):
    return int(text, 0)


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m l1tf_host", description=__doc__)
    parser.add_argument("--board", required=True, help="IPv4 address of the board")
    parser.add_argument("--timeout", type=float, default=0.2, help="seconds to wait for an answer")
    parser.add_argument("--retries", type=int, default=5, help="resends of an unanswered request")
    parser.add_argument("--verbose", action="store_true")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("read", help="read registers")
    command.add_argument("address", type=number)
    command.add_argument("count", type=number, nargs="?", default=1)

    command = commands.add_parser("write", help="write one register")
    command.add_argument("address", type=number)
    command.add_argument("value", type=number)

    command = commands.add_parser("poll", help="read until (register & mask) == value")
    command.add_argument("address", type=number)
    command.add_argument("mask", type=number)
    command.add_argument("value", type=number)

    command = commands.add_parser("upload", help="write the bank and constants from the model's files")
    command.add_argument("--bank", default="data/bank.hex")
    command.add_argument("--constants", default="data/constants.hex")

    command = commands.add_parser("tables", help="program the bank and constants into the older flash copy")
    command.add_argument("--bank", default="data/bank.hex")
    command.add_argument("--constants", default="data/constants.hex")

    command = commands.add_parser("spy", help="read one spy record")
    command.add_argument("index", type=number)

    command = commands.add_parser("mdio", help="read or write a PHY register")
    command.add_argument("phy", type=number)
    command.add_argument("register", type=number)
    command.add_argument("value", type=number, nargs="?")

    command = commands.add_parser("update", help="write and commit an image from the fallback")
    command.add_argument("image")
    command.add_argument("--boot", action="store_true", help="boot the image once committed")

    commands.add_parser("confirm", help="confirm the running operational image")
    commands.add_parser("status", help="show the port's counters and the boot record")

    args = parser.parse_args(argv)
    log = (lambda message: print(message, file=sys.stderr)) if args.verbose else None
    client = Client(UdpTransport(args.board), timeout=args.timeout, retries=args.retries, log=log)
    try:
        run(client, args)
    except (TimeoutError, client_module.SessionError, client_module.BusError,
            client_module.FlashError, OSError, ValueError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 1
    return 0


def run(client, args):

    if args.command == "read":
        words = client.read_block(args.address, args.count) if args.count > 1 else [client.read(args.address)]
        for index, word in enumerate(words):
            print(f"{args.address + 4 * index:06x} {word:08x}")
    elif args.command == "write":
        client.write(args.address, args.value)
    elif args.command == "poll":
        print(f"{client.poll(args.address, args.mask, args.value):08x}")
    elif args.command == "upload":
        print(f"{client.upload_bank(args.bank)} patterns written")
        print(f"{client.upload_constants(args.constants)} constants written")
    elif args.command == "tables":
        target, sequence = client.update_tables(args.bank, args.constants, progress=print)
        if client.read(client_module.FLASH_STATUS) & client_module.FLASH_TABLES_DUE:
            print(f"copy at {target:06x} with sequence {sequence} written, loaded once the core leaves reset")
        else:
            print(f"copy at {target:06x} with sequence {sequence} written and loaded")
    elif args.command == "spy":
        for index, word in enumerate(client.spy_record(args.index)):
            print(f"{index:4d} {word:08x}")
    elif args.command == "mdio":
        print(f"{client.mdio(args.phy, args.register, args.value):04x}")
    elif args.command == "update":
        with open(args.image, "rb") as image:
            data = image.read()
        status = client.update_image(data, progress=print)
        print(f"committed {len(data)} bytes, BOOT_STATUS {status:08x}")
        if args.boot:
            client.boot()
            print("boot requested")
    elif args.command == "confirm":
        print(f"confirmed, BOOT_STATUS {client.confirm():08x}")
    elif args.command == "status":
        names = ["FRAMES_RECEIVED", "FCS_ERRORS", "FRAMES_DROPPED", "FRAMES_SENT", "PORT_STATUS",
                 "BOOT_STATUS", "SESSION_ID"]
        for name in names:
            print(f"{name:16s} {client.read(getattr(client_module, name)):08x}")


if __name__ == "__main__":
    sys.exit(main())
