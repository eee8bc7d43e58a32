"""Simulator process behind two named pipes, and the client's frame link through it"""
import os
import pathlib
import select
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "host"))

from l1tf_host import transport  # noqa: E402


class SimulationError(Exception):
    """The simulator stopped, timed out or answered something unexpected."""


class Reconfigured(Exception):
    """The device started a configuration, so the running simulation has ended."""


class Simulation:
    """One run of the system testbench. Simulated time only moves while a command runs."""

    def __init__(self, binary, work, name, plusargs=(), wall_timeout=600.0):
        self.work = pathlib.Path(work)
        self.work.mkdir(parents=True, exist_ok=True)
        self.commands = self.work / f"{name}.commands"
        self.replies = self.work / f"{name}.replies"
        for pipe in (self.commands, self.replies):
            if pipe.exists():
                pipe.unlink()
            os.mkfifo(pipe)
        self.log_path = self.work / f"{name}.log"
        self.log = open(self.log_path, "w")
        arguments = [str(binary), "+verilator+quiet", f"+host_commands={self.commands}",
                     f"+host_replies={self.replies}", *plusargs]
        self.process = subprocess.Popen(arguments, stdout=self.log, stderr=subprocess.STDOUT, cwd=ROOT)
        self.wall_timeout = wall_timeout
        self.command_pipe = self._open(self.commands, "w")
        self.reply_pipe = self._open(self.replies, "r")
        self.time_ps = 0.0
        self.closed = False

    # The command pipe is opened for reading and writing and the reply pipe without blocking,
    # so neither open waits for the simulator.
    def _open(self, path, mode):
        if mode == "w":
            return os.fdopen(os.open(path, os.O_RDWR), "w")
        descriptor = os.open(path, os.O_RDONLY | os.O_NONBLOCK)
        os.set_blocking(descriptor, True)
        return os.fdopen(descriptor, "r")

    def command(self, text):
        if self.closed:
            raise SimulationError("command to a finished simulation")
        try:
            self.command_pipe.write(text + "\n")
            self.command_pipe.flush()
        except BrokenPipeError as error:
            raise SimulationError(f"simulator gone, see {self.log_path}") from error
        ready, _, _ = select.select([self.reply_pipe], [], [], self.wall_timeout)
        if not ready:
            raise SimulationError(f"no reply to '{text[:40]}' within {self.wall_timeout} s of wall time")
        line = self.reply_pipe.readline()
        if not line:
            raise SimulationError(f"simulator ended during '{text[:40]}', see {self.log_path}")
        line = line.strip()
        words = line.split()
        if words and words[0] in ("time", "stop", "frame", "off"):
            self.time_ps = float(words[1])
        return line

    def run(self, nanoseconds):
        reply = self.command(f"run {int(nanoseconds)}")
        return reply.split()[0]

    def status(self):
        words = self.command("status").split()
        fields = {"image": words[1], "boot": int(words[2], 16)}
        for key, value in zip(words[3::2], words[4::2]):
            fields[key] = value if key == "time" else int(value, 16) if key == "next" else int(value)
        return fields

    def close(self, dump=None):
        if self.closed:
            return
        if dump:
            self.command(f"dump {dump}")
        try:
            self.command("quit")
        except SimulationError:
            pass
        self.closed = True
        try:
            self.process.wait(timeout=60)
        except subprocess.TimeoutExpired:
            self.process.kill()
        self.log.close()
        for pipe in (self.commands, self.replies):
            if pipe.exists():
                pipe.unlink()

    def kill(self):
        if not self.closed:
            self.closed = True
            self.process.kill()
            self.process.wait()
            self.log.close()


class Board:
    """A board across power cycles and configurations: every configuration is a fresh
    simulation, and the flash contents carry over through a dump file."""

    def __init__(self, binary, work, name, flash_hex, plusargs=(), log=print, first_boot=0, reference=True,
                 quad_enable=True):
        self.binary = binary
        self.work = pathlib.Path(work)
        self.name = name
        self.flash = self.work / f"{name}.flash.hex"
        self.flash.write_text(pathlib.Path(flash_hex).read_text())
        self.plusargs = list(plusargs)
        self.log = log
        self.runs = 0
        self.offset_ps = 0.0
        self.history = []
        self.simulation = None
        self.reference_on = reference
        self.quad_enable = quad_enable
        self._start(first_boot)

    @property
    def time_us(self):
        return (self.offset_ps + (self.simulation.time_ps if self.simulation else 0.0)) / 1e6

    def _start(self, boot):
        self.runs += 1
        board_state = ([] if self.reference_on else ["+reference_off"]) + [f"+flash_qe={int(self.quad_enable)}"]
        self.simulation = Simulation(self.binary, self.work, f"{self.name}.{self.runs}",
                                     [f"+flash={self.flash}", f"+boot={boot:06x}", *board_state, *self.plusargs])
        status = self.simulation.status()
        for _ in range(100):
            if status["image"] != "configuring":
                break
            self.simulation.run(1000)
            status = self.simulation.status()
        self.history.append((boot, status["image"]))
        if status.get("wakeup_programn") and "+waive_wakeup_programn" not in self.plusargs:
            self.simulation.close()
            self.simulation = None
            raise SimulationError("PROGRAMN is driven low at the wake-up of the configuration, so the device "
                                  "starts another configuration")
        self.log(f"  configuration {self.runs} from {boot:06x}: {status['image']} at {self.time_us:.1f} us")
        return status

    def _stop(self):
        if self.simulation:
            self.quad_enable = bool(self.simulation.status()["qe"])
            self.offset_ps += self.simulation.time_ps
            self.simulation.close(dump=self.flash)
            self.simulation = None

    def power_up(self):
        return self._start(0)

    def power_cycle(self, off_ns=1000):
        """Cut the power where the simulation stands, which tears a flash write in progress."""
        self.simulation.command("power off")
        self._stop()
        self.offset_ps += off_ns * 1000.0
        return self.power_up()

    def restart(self, off_ns=1000, patch=None):
        """Power up again after the testbench cut the power. A patch function may change the
        flash contents in between, as a bad input for a test."""
        self._stop()
        if patch is not None:
            import images
            images.write_flash(self.flash, patch(bytearray(images.read_flash(self.flash))))
        self.offset_ps += off_ns * 1000.0
        return self.power_up()

    def reconfigure(self):
        """Follow a PROGRAMN pulse: a new configuration from the image's boot address."""
        status = self.simulation.status()
        if not status["reconfigure"]:
            raise SimulationError("reconfiguration without a PROGRAMN pulse")
        self._stop()
        return self._start(status["next"])

    def status(self):
        return self.simulation.status()

    def reference(self, on):
        """Start or stop the backplane reference, which stays so over configurations."""
        self.reference_on = on
        return self.simulation.command(f"reference {'on' if on else 'off'}")

    def command(self, text):
        return self.simulation.command(text)

    def run(self, nanoseconds):
        """Run, following a configuration that PROGRAMN starts meanwhile."""
        end = self.time_us * 1000.0 + nanoseconds
        while True:
            left = end - self.time_us * 1000.0
            if left <= 0:
                return
            if self.simulation.run(left) == "stop":
                self.reconfigure()

    def errors(self):
        return self.simulation.status()["errors"]

    def close(self):
        if self.simulation:
            status = self.simulation.status()
            self._stop()
            return status
        return None


class SimulatedLink(transport.FrameLink):
    """The client's raw Ethernet link through the board's PHY. Timeouts count simulated time,
    and a PROGRAMN pulse during a wait moves the link to the new configuration."""

    def __init__(self, board, follow=True):
        self.board = board
        self.follow = follow
        self.sent = []
        self.received = []

    def send_frame(self, frame):
        self.sent.append(bytes(frame))
        reply = self.board.command(f"send {bytes(frame).hex()}")
        if reply != "ok":
            raise SimulationError(f"frame refused by the testbench: {reply}")

    def send_frame_with_error(self, frame, error_byte):
        self.sent.append(bytes(frame))
        reply = self.board.command(f"send {bytes(frame).hex()} {error_byte}")
        if reply != "ok":
            raise SimulationError(f"frame refused by the testbench: {reply}")

    def receive_frame(self, timeout):
        end = self.board.time_us * 1000.0 + timeout * 1e9
        while True:
            left = end - self.board.time_us * 1000.0
            if left <= 0:
                return None
            reply = self.board.command(f"wait {max(1, int(left))}")
            words = reply.split()
            if words[0] == "frame":
                frame = bytes.fromhex(words[2])
                self.received.append(frame)
                return frame
            if words[0] == "stop":
                if not self.follow:
                    raise Reconfigured()
                self.board.reconfigure()
                continue
            if words[0] == "time":
                return None
            raise SimulationError(f"unexpected reply '{reply[:60]}'")
