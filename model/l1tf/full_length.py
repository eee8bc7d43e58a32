"""Full-length samples for the top-level testbench"""
import os
from collections import Counter

import numpy as np

from . import formats, simulate
from .cases import BUSY, NOMINAL, Case, split_lanes
from .rates import owner

# occupancy, seed and first event number of each mix
MIXES = {"nominal": (NOMINAL, 402, 0x1000), "busy": (BUSY, 403, 0x5000)}

TRUTH_FIELDS = ("signal", "found", "tracks", "fake", "duplicate", "fired", "kept", "combinations", "fitted",
                "road_ovf", "comb_ovf", "track_ovf")


def stored_particles(lanes):
    """Particle of every stored stub, in the merged order of the link front end."""
    particles = []
    for layer in range(formats.LAYERS):
        merged = formats.merge_lanes(lanes[2 * layer], lanes[2 * layer + 1])
        particles.append([particle for (_, particle), _, _ in merged])
    return particles


def classify(result, particles, signal):
    """Per-event figures of the rates study for one emulated event."""
    header = formats.unpack_header(result.header)
    matched = Counter()
    fake = 0
    for k in result.tracks:
        combination = result.combinations[k]
        particle, _ = owner(combination[4], combination[3], particles)
        if particle is None:
            fake += 1
        else:
            matched[particle] += 1
    return dict(signal=len(signal), found=sum(1 for p in signal if p in matched), tracks=len(result.tracks),
                fake=fake, duplicate=sum(count - 1 for count in matched.values()), fired=result.fired,
                kept=len(result.roads), combinations=result.combination_total, fitted=len(result.combinations),
                road_ovf=header["road_ovf"], comb_ovf=header["comb_ovf"], track_ovf=header["track_ovf"])


def write_mix(emulator, mix, events, chunks, out, log=print):
    """Write a mix as chunks of back-to-back events, each a case folder with truth.txt beside it."""
    occupancy, seed, first_event = MIXES[mix]
    rng = np.random.default_rng(seed)
    size = -(-events // chunks)
    folders = []
    for chunk in range(chunks):
        count = min(size, events - chunk * size)
        case = Case(emulator)
        truth = []
        for number in range(count):
            event = first_event + chunk * size + number
            simulated = simulate.simulate_event(rng, **occupancy)
            lanes, dropped = split_lanes(rng, simulated.layers)
            result = case.add(event, lanes)

            # check that the stored order is the one the particles were taken in
            particles = stored_particles(lanes)
            stored = [[stub for (stub, _), _, _ in formats.merge_lanes(lanes[2 * layer], lanes[2 * layer + 1])]
                      for layer in range(formats.LAYERS)]
            if stored != case.inputs[-1].layers or dropped:
                raise RuntimeError(f"event {event:04x}: stored stubs differ from the decoded period")
            figures = classify(result, particles, simulated.signal)
            truth.append(f"{event:04x} " + " ".join(str(figures[name]) for name in TRUTH_FIELDS))
        folder = os.path.join(out, mix, f"{chunk:02d}")
        size_written = case.write(folder)
        with open(os.path.join(folder, "truth.txt"), "w") as handle:
            handle.write("event " + " ".join(TRUTH_FIELDS) + "\n" + "\n".join(truth) + "\n")
        folders.append(folder)
        log(f"full-length: {mix} chunk {chunk}, events {first_event + chunk * size:04x} to "
            f"{first_event + chunk * size + count - 1:04x}, {size_written / 1e6:.1f} MB")
    return folders
