"""Test case generation"""
import os

import numpy as np

from . import bank as bank_files
from . import casefiles
from . import constants as constant_files
from . import formats, simulate
from .emulator import Config, Emulator, EventInput, decode_period
from .geometry import DEFAULT

NOMINAL = dict(signal=1, pileup=30, noise=12)
CONFIG_CHANGE = Config(chi2_cut_6=1024, chi2_cut_5=768, dup_share=2)
BUSY = dict(signal=4, pileup=60, noise=30)


def split_lanes(rng, layers):
    """Twelve lane lists of (stub, particle) from per-layer lists; a lane takes 60 stubs at most."""
    lanes = [[] for _ in range(formats.DATA_LANES)]
    dropped = 0
    for layer, stubs in enumerate(layers):
        choices = rng.integers(0, 2, len(stubs))
        for stub, choice in zip(stubs, choices):
            for lane in (2 * layer + choice, 2 * layer + 1 - choice):
                if len(lanes[lane]) < formats.MAX_LANE_STUBS:
                    lanes[lane].append(stub)
                    break
            else:
                dropped += 1
    return lanes, dropped


def period_characters(event, lanes, bad_crc=(), down=()):
    """Characters of the twelve data lanes and the sync lane for one period; lanes in down send idles."""
    period = [formats.idle_frame() if number in down
              else formats.build_lane_frame(event, [stub for stub, _ in lane], bad_crc=number in bad_crc)
              for number, lane in enumerate(lanes)]
    period.append(formats.build_sync_frame(event))
    return period


class Case:
    def __init__(self, emulator, config=None):
        self.emulator = emulator
        self.config = config or Config()
        self.periods, self.inputs, self.results = [], [], []

    def add(self, event, lanes, bad_crc=(), down=()):
        """Run one period through the link front end and the datapath."""
        event &= 0xFFFF
        return self.add_period(event, period_characters(event, lanes, bad_crc, down))

    def add_period(self, event, period, taken=None):
        """Run one period given as 13 character lists, or the lists in taken where the event must
        take other characters than those sent."""
        taken = period if taken is None else taken
        event_input = decode_period(taken[:formats.DATA_LANES], event, taken[formats.DATA_LANES])
        result = self.emulator.run(event_input)
        self.periods.append(period)
        self.inputs.append(event_input)
        self.results.append(result)
        return result

    def write(self, folder):
        return casefiles.write_case(folder, self.config, self.periods, self.inputs, self.results)


def lanes_input(event, lanes):
    return decode_period(period_characters(event, lanes)[:formats.DATA_LANES], event)


def load_emulator(data_folder, config=None):
    words = bank_files.read_bank(os.path.join(data_folder, "bank.hex"))
    table = constant_files.read_constants(os.path.join(data_folder, "constants.hex"))
    return Emulator(words, table, config)


def simulated_lanes(rng, occupancy, geometry=DEFAULT):
    event = simulate.simulate_event(rng, geometry, **occupancy)
    lanes, _ = split_lanes(rng, event.layers)
    return lanes


# simulated cases

def ci_short(emulator, seed):
    rng = np.random.default_rng(seed)
    case = Case(emulator)
    case.add(0x0100, simulated_lanes(rng, NOMINAL))
    case.add(0x0101, simulated_lanes(rng, BUSY))
    lanes = simulated_lanes(rng, NOMINAL)
    case.add(0x0102, lanes, bad_crc=(max(range(12), key=lambda lane: len(lanes[lane])),))
    case.add(0x0103, [[] for _ in range(formats.DATA_LANES)])
    return case


def sample(emulator, seed, occupancy, first_event, count=16):
    rng = np.random.default_rng(seed)
    case = Case(emulator)
    for number in range(count):
        case.add(first_event + number, simulated_lanes(rng, occupancy))
    return case


def lane_down(emulator, seed):
    rng = np.random.default_rng(seed)
    case = Case(emulator)
    case.add(0x0700, simulated_lanes(rng, NOMINAL), down=(3,))
    case.add(0x0701, simulated_lanes(rng, NOMINAL), down=(4, 5))
    case.add(0x0702, simulated_lanes(rng, BUSY), bad_crc=(0, 1, 10))
    case.add(0x0703, simulated_lanes(rng, NOMINAL))
    return case


def config_change(emulator, seed, config):
    rng = np.random.default_rng(seed)
    case = Case(emulator, config)
    for number in range(8):
        case.add(0x0800 + number, simulated_lanes(rng, BUSY if number % 2 else NOMINAL))
    return case


# designed events

class TrackPool:
    """Simulated tower tracks indexed by the bank pattern that holds their six superstrips."""

    def __init__(self, emulator, seed, count=300_000, geometry=DEFAULT):
        rng = np.random.default_rng(seed)
        tracks = simulate.tower_tracks(rng, count, geometry)
        hits = simulate.propagate(rng, tracks, geometry, inefficiency=0.0)
        complete = hits.present.all(axis=1)
        self.words = hits.words()[complete]
        keys = bank_files.pattern_keys(hits.gray()[complete])
        self.by_pattern = {}
        order = np.argsort(keys, kind="stable")
        sorted_keys = keys[order]
        for index, word in enumerate(emulator.bank):
            covered = bank_files.expand(np.array([word], dtype=np.int64))
            low = np.searchsorted(sorted_keys, covered, side="left")
            high = np.searchsorted(sorted_keys, covered, side="right")
            members = np.concatenate([order[a:b] for a, b in zip(low, high)])
            if len(members):
                self.by_pattern[index] = np.sort(members)

    def track(self, rng, pattern):
        members = self.by_pattern.get(pattern)
        if members is None:
            return None
        return [int(w) for w in self.words[members[rng.integers(len(members))]]]


def random_stub(rng, gray):
    binary = formats.gray_decode(gray)
    phi = ((binary & 31) << 7) | int(rng.integers(128))
    z = ((binary >> 5) << 7) | int(rng.integers(128))
    return formats.pack_stub(phi, z, int(rng.integers(-8, 8)))


def pattern_stubs(rng, emulator, pool, pattern, missing=None):
    """One stub per layer inside a pattern, from a pool track where one exists; missing layers get none."""
    stubs = pool.track(rng, pattern) if pool is not None else None
    if stubs is None:
        stubs = []
        for layer in range(formats.LAYERS):
            gray = int(emulator.gray[pattern, layer])
            if emulator.dont_care[pattern, layer] and rng.integers(2):
                gray ^= 1
            stubs.append(random_stub(rng, gray))
    return [None if layer == missing else stub for layer, stub in enumerate(stubs)]


def layers_of(stub_sets):
    layers = [[] for _ in range(formats.LAYERS)]
    for tag, stubs in enumerate(stub_sets):
        for layer, stub in enumerate(stubs):
            if stub is not None:
                layers[layer].append((stub, tag))
    return layers


def fired_patterns(emulator, layers):
    bitmap = np.zeros((formats.LAYERS, 256), dtype=bool)
    for layer, stubs in enumerate(layers):
        for stub, _ in stubs:
            bitmap[layer, formats.stub_gray(stub)] = True
    masks = emulator.match(bitmap)
    counts = sum((masks >> layer) & 1 for layer in range(formats.LAYERS))
    return np.flatnonzero(counts >= 5)


def search(attempts, make, accept, what):
    """First made candidate that accept() takes, or an error naming the case."""
    for _ in range(attempts):
        candidate = make()
        if accept(candidate):
            return candidate
    raise RuntimeError(f"no event found for {what} in {attempts} attempts")


def design_lanes(rng, stub_sets, extra=None):
    layers = layers_of(stub_sets)
    if extra:
        for layer, stubs in enumerate(extra):
            layers[layer] += stubs
    for layer in layers:
        order = rng.permutation(len(layer))
        layer[:] = [layer[i] for i in order]
    lanes, dropped = split_lanes(rng, layers)
    if dropped:
        raise RuntimeError("designed event has more than 120 stubs in a layer")
    return lanes


def dr1_adjacent(emulator, pool, seed):
    rng = np.random.default_rng(seed)
    case = Case(emulator)

    # three kept roads at address 40 and one at 41
    def make_small():
        chosen = [int(n) for n in 32 * 40 + rng.choice(32, 3, replace=False)] + [32 * 41 + int(rng.integers(32))]
        return chosen, [pattern_stubs(rng, emulator, pool, n) for n in chosen]

    def accept_small(candidate):
        chosen, stub_sets = candidate
        fired = fired_patterns(emulator, layers_of(stub_sets))
        near = [int(n) for n in fired if 39 <= n // 32 <= 42]
        return sorted(near) == sorted(chosen) and len(fired) <= formats.ROAD_CAP

    _, stub_sets = search(200, make_small, accept_small, "3 then 1 kept roads")
    case.add(0x0200, design_lanes(rng, stub_sets))

    # every road of one address kept, then one at the next
    def make_full():
        address = int(rng.integers(0, 4))
        chosen = list(range(32 * address, 32 * address + 32)) + [32 * (address + 1) + int(rng.integers(32))]
        return address, chosen, [pattern_stubs(rng, emulator, pool, n) for n in chosen]

    def accept_full(candidate):
        address, chosen, stub_sets = candidate
        fired = [int(n) for n in fired_patterns(emulator, layers_of(stub_sets))]
        kept = fired[:formats.ROAD_CAP]
        at_next = [n for n in kept if n // 32 == address + 1]
        return all(n in kept for n in chosen) and at_next == chosen[-1:]

    _, _, stub_sets = search(500, make_full, accept_full, "32 then 1 kept roads")
    case.add(0x0201, design_lanes(rng, stub_sets))

    # a busy event behind them
    case.add(0x0202, simulated_lanes(rng, BUSY))
    return case


def direct_input(event, layers):
    """Event input straight from per-layer (stub, tag) lists, for searches that skip the links."""
    return EventInput(event, [[stub for stub, _ in layer] for layer in layers])


def single_road_track(rng, emulator, pool):
    """A pool track with one layer dropped that fires exactly one road, and that road."""
    while True:
        track = [int(w) for w in pool.words[rng.integers(len(pool.words))]]
        missing = int(rng.integers(formats.LAYERS))
        stubs = [None if layer == missing else stub for layer, stub in enumerate(track)]
        fired = fired_patterns(emulator, layers_of([stubs]))
        if len(fired) == 1:
            return stubs, int(fired[0])


def pattern_region(emulator, pattern, layer):
    """Gray codes that a pattern's layer field matches."""
    gray = int(emulator.gray[pattern, layer])
    return [gray, gray ^ 1] if emulator.dont_care[pattern, layer] else [gray]


def dr2_fullrate(emulator, pool, seed):
    """Sixty-four roads of one combination each, consecutive sets differing in sector and missing code."""
    rng = np.random.default_rng(seed)
    cycle = [6, 0, 1, 2, 3, 4, 5]
    occupied = np.zeros((formats.LAYERS, 256), dtype=np.int64)
    stub_sets, accepted = [], []
    last_sector = None
    for pattern in range(int(rng.integers(200)), formats.BANK_SIZE):
        if len(accepted) == 64:
            break
        missing = cycle[len(accepted) % len(cycle)]
        reference = 3 if missing == 2 else 2
        sector = formats.sector_of_gray(int(emulator.gray[pattern, reference]))
        if sector == last_sector:
            continue

        # reuse a stub already in the pattern's superstrips, otherwise add one
        proposal = pattern_stubs(rng, emulator, pool, pattern, None)
        stubs = []
        trial = occupied.copy()
        for layer in range(formats.LAYERS):
            seen = trial[layer, pattern_region(emulator, pattern, layer)].sum()
            if layer == missing:
                stubs.append(None)
                if seen:
                    break
            elif seen:
                stubs.append(None)
            else:
                stubs.append(proposal[layer])
                trial[layer, formats.stub_gray(proposal[layer])] += 1
        else:
            # keep the pattern only when it alone joins the fired set with one stub per present layer
            fired = fired_patterns(emulator, layers_of(stub_sets + [stubs]))
            if [int(n) for n in fired] != accepted + [pattern]:
                continue
            counts = [[trial[layer, pattern_region(emulator, n, layer)].sum() for layer in range(formats.LAYERS)]
                      for n in fired]
            if max(max(row) for row in counts) > 1:
                continue
            mask = sum(1 << layer for layer, count in enumerate(counts[-1]) if count)
            if formats.missing_code(mask) != missing:
                continue
            occupied = trial
            stub_sets.append(stubs)
            accepted.append(pattern)
            last_sector = sector
    if len(accepted) < 64:
        raise RuntimeError(f"only {len(accepted)} single-combination roads found")
    case = Case(emulator)
    case.add(0x0300, design_lanes(rng, stub_sets))
    result = case.results[-1]
    sets = [c[2] for c in result.combinations]
    if len(result.roads) != 64 or len(result.combinations) != 64 or any(a == b for a, b in zip(sets, sets[1:])):
        raise RuntimeError("full-rate event does not have 64 single-combination roads with changing sets")
    return case


def decisions(result):
    return sum(1 for entry in result.duplicate_log if entry[0] in ("new", "overflow"))


def caps(emulator, pool, seed):
    rng = np.random.default_rng(seed)
    case = Case(emulator)

    # separate single-road tracks, each adding exactly one fired road of one combination
    stub_sets, snapshots = [], {}
    for _ in range(20000):
        if len(stub_sets) == formats.ROAD_CAP + 1:
            break
        stubs, _ = single_road_track(rng, emulator, pool)
        if len(fired_patterns(emulator, layers_of(stub_sets + [stubs]))) != len(stub_sets) + 1:
            continue
        if emulator.run(direct_input(0, layers_of(stub_sets + [stubs]))).combination_total == len(stub_sets) + 1:
            stub_sets.append(stubs)
            snapshots[len(stub_sets)] = list(stub_sets)
    else:
        raise RuntimeError(f"only {len(stub_sets)} single-road tracks found")
    for count in (formats.ROAD_CAP, formats.ROAD_CAP + 1):
        case.add(0x0400 + count - formats.ROAD_CAP, design_lanes(rng, snapshots[count]))

    # combinations: one road with lists of 4, 4, 4, 4 and 1 stubs, then a second road
    stubs, road = single_road_track(rng, emulator, pool)
    present = [layer for layer in range(formats.LAYERS) if stubs[layer] is not None]
    extra = [[] for _ in range(formats.LAYERS)]
    for layer in present[:4]:
        for _ in range(3):
            extra[layer].append((random_stub(rng, formats.stub_gray(stubs[layer])), -1))
    case.add(0x0402, design_lanes(rng, [stubs], extra))
    while True:
        second, _ = single_road_track(rng, emulator, pool)
        if len(fired_patterns(emulator, layers_of([stubs, second]))) == 2:
            break
    case.add(0x0403, design_lanes(rng, [stubs, second], extra))

    # tracks: exactly 48 kept, then the first set that overflows by two or more
    kept = {}
    for count, stub_sets in snapshots.items():
        trial = emulator.run(direct_input(0, layers_of(stub_sets)))
        kept[count] = (len(trial.tracks), trial.track_overflow)
    exact = [count for count, (tracks, overflow) in kept.items() if tracks == formats.TRACK_CAP and not overflow]
    over = [count for count, (_, overflow) in kept.items() if overflow >= 2]
    if not exact or not over:
        raise RuntimeError(f"no track cap events among the single-road track sets: {kept}")
    case.add(0x0404, design_lanes(rng, snapshots[exact[0]]))
    case.add(0x0405, design_lanes(rng, snapshots[over[0]]))

    # a busy event past the road and combination caps
    def make():
        return simulated_lanes(rng, BUSY)

    def accept(lanes):
        trial = emulator.run(lanes_input(0x0406, lanes))
        return trial.fired > formats.ROAD_CAP and trial.combination_total > formats.COMBINATION_CAP

    case.add(0x0406, search(500, make, accept, "busy event past the caps"))
    expected = [(0, 0, 1), (1, 0, 1), (0, 0, 0), (0, 1, 0), (0, 0, 0), (0, 0, 1), (1, 1, None)]
    for result, (road, combination, track) in zip(case.results, expected):
        header = formats.unpack_header(result.header)
        flags = (header["road_ovf"], header["comb_ovf"], header["track_ovf"])
        if flags[:2] != (road, combination) or (track is not None and flags[2] != track):
            raise RuntimeError(f"caps event {result.event:04x} has flags {flags}")
    return case


def swapped_merge(event_input):
    """The same event with lane 1 merged ahead of lane 0 at each frame position."""
    layers = []
    for stubs, origins in zip(event_input.layers, event_input.origins):
        order = sorted(range(len(stubs)), key=lambda i: (origins[i][1], -origins[i][0]))
        layers.append([stubs[i] for i in order])
    return EventInput(event_input.event, layers, event_input.bad_lanes)


def lane_order(emulator, pool, seed):
    """Both lanes of a layer at one frame position in one superstrip, past the combination cap."""
    rng = np.random.default_rng(seed)

    def make():
        lanes = simulated_lanes(rng, BUSY)
        layer = int(rng.integers(formats.LAYERS))
        first, second = lanes[2 * layer], lanes[2 * layer + 1]
        position = int(rng.integers(min(len(first), len(second), formats.MAX_LANE_STUBS - 1) + 1))
        if first:
            base = first[int(rng.integers(len(first)))][0]
        else:
            base = random_stub(rng, int(rng.integers(256)))
        partner = random_stub(rng, formats.stub_gray(base))
        first.insert(position, (base, -1))
        second.insert(position, (partner, -1))
        del first[formats.MAX_LANE_STUBS:], second[formats.MAX_LANE_STUBS:]
        return lanes

    def accept(lanes):
        event_input = lanes_input(0x0500, lanes)
        result = emulator.run(event_input)
        if result.combination_total <= formats.COMBINATION_CAP:
            return False
        swapped = emulator.run(swapped_merge(event_input))
        return ([c[5] for c in result.combinations] != [c[5] for c in swapped.combinations]
                and result.frame != swapped.frame)

    case = Case(emulator)
    case.add(0x0500, search(2000, make, accept, "lane order"))
    return case


def dup_chain(emulator, pool, seed):
    """Duplicate chains that empty slots, and chi2 ties."""
    rng = np.random.default_rng(seed)

    def make():
        track = [int(w) for w in pool.words[rng.integers(len(pool.words))]]
        extra = [[] for _ in range(formats.LAYERS)]
        for layer in rng.choice(formats.LAYERS, int(rng.integers(2, 5)), replace=False):
            phi, z, bend = formats.unpack_stub(track[layer])
            for _ in range(int(rng.integers(1, 3))):
                moved_phi = int(np.clip(phi + rng.integers(-6, 7), 0, 4095))
                moved_z = int(np.clip(z + rng.integers(-2, 3), 0, 1023))
                moved = formats.pack_stub(moved_phi, moved_z, bend)
                if formats.stub_gray(moved) == formats.stub_gray(track[layer]):
                    extra[layer].append((moved, -1))
        copy = int(rng.integers(formats.LAYERS))
        extra[copy].append((track[copy], -1))
        return track, extra

    def logged(candidate, kinds):
        track, extra = candidate
        layers = layers_of([track])
        for layer in range(formats.LAYERS):
            layers[layer] += extra[layer]
        result = emulator.run(direct_input(0, layers))
        if result.combination_total > formats.COMBINATION_CAP:
            return False
        log = result.duplicate_log
        chain = any(e[0] == "replace" and len(e[2]) >= 2 for e in log)
        tie = any(e[0] == "tie" for e in log)
        gap = any(e[0] == "new" and any(f[0] == "replace" and len(f[2]) >= 2 for f in log[:i])
                  for i, e in enumerate(log))
        return {"chain": chain, "tie": tie, "gap": gap, "both": chain and tie}[kinds]

    case = Case(emulator)
    for number, kinds in enumerate(("chain", "tie", "gap", "both")):
        track, extra = search(3000, make, lambda c: logged(c, kinds), f"duplicate {kinds}")
        case.add(0x0600 + number, design_lanes(rng, [track], extra))
    case.add(0x0604, simulated_lanes(rng, BUSY))
    return case


def worst_walk(emulator, pool, seed):
    """64 kept roads at the end of the sweep and combinations past the cap from long lists."""
    rng = np.random.default_rng(seed)
    occupied = np.zeros((formats.LAYERS, 256), dtype=np.int64)
    stub_sets, accepted = [], []

    # walk the bank from its end and keep each pattern that joins the fired set alone
    for pattern in range(formats.BANK_SIZE - 1, -1, -1):
        if len(accepted) == formats.ROAD_CAP:
            break
        proposal = pattern_stubs(rng, emulator, pool, pattern)
        stubs = []
        trial = occupied.copy()
        for layer in range(formats.LAYERS):
            if trial[layer, pattern_region(emulator, pattern, layer)].sum():
                stubs.append(None)
            else:
                stubs.append(proposal[layer])
                trial[layer, formats.stub_gray(proposal[layer])] += 1
        fired = [int(n) for n in fired_patterns(emulator, layers_of(stub_sets + [stubs]))]
        if fired != sorted(accepted + [pattern]):
            continue
        occupied = trial
        stub_sets.append(stubs)
        accepted.append(pattern)
    if len(accepted) < formats.ROAD_CAP:
        raise RuntimeError(f"only {len(accepted)} patterns at the end of the bank fire alone")

    # Lengthen the lists of the last roads in rank order; a stub in a code that is already hit
    # leaves the bitmap, and so the fired set, unchanged.
    ranked = sorted(accepted)
    extra = [[] for _ in range(formats.LAYERS)]
    plan = [(ranked[-1], 5, 60), (ranked[-1], 4, 2), (ranked[-2], 3, 40), (ranked[-3], 0, 30)]
    for pattern, layer, count in plan:
        gray = int(emulator.gray[pattern, layer])
        if not occupied[layer, gray]:
            gray ^= 1
        room = 118 - int(occupied[layer].sum()) - len(extra[layer])
        extra[layer] += [(random_stub(rng, gray), -1) for _ in range(min(count, room))]
    case = Case(emulator)
    case.add(0x0900, design_lanes(rng, stub_sets, extra))
    result = case.results[-1]
    indices = [road[1] for road in result.roads]
    if indices != ranked or result.fired != formats.ROAD_CAP or result.combination_total <= formats.COMBINATION_CAP:
        raise RuntimeError(f"worst walk event has {result.fired} fired roads and {result.combination_total} "
                           "combinations")
    return case


# case list

def case_list(emulator, pool_factory):
    return {
        "ci_short": (lambda: ci_short(emulator, 101),
                     "Four events back to back: nominal, busy, a CRC error on the fullest lane, empty."),
        "nominal": (lambda: sample(emulator, 102, NOMINAL, 0xFFF8),
                    "Sixteen nominal events, with the event number wrapping from ffff to 0000."),
        "busy": (lambda: sample(emulator, 103, BUSY, 0x2000), "Sixteen busy events."),
        "caps": (lambda: caps(emulator, pool_factory(), 104),
                 "64 and 65 fired roads, 256 and 257 combinations, 48 kept tracks and track overflow, "
                 "then a busy event past the road and combination caps."),
        "dr1_adjacent": (lambda: dr1_adjacent(emulator, pool_factory(), 105),
                         "3 kept roads at sweep address 40 and 1 at 41, every road of one address and 1 at "
                         "the next, then a busy event."),
        "dr2_fullrate": (lambda: dr2_fullrate(emulator, pool_factory(), 106),
                         "64 roads of one combination each, consecutive sets differing in sector and "
                         "missing layer."),
        "lane_order": (lambda: lane_order(emulator, pool_factory(), 107),
                       "Both lanes of a layer at one frame position in one superstrip, past the combination "
                       "cap, where merging lane 1 first changes the fitted combinations and the frame."),
        "dup_chain": (lambda: dup_chain(emulator, pool_factory(), 108),
                      "Duplicate chains that empty slots, chi2 ties, then a busy event."),
        "lane_down": (lambda: lane_down(emulator, 110),
                      "Lane 3 idle, both lanes of layer 2 idle, CRC errors on lanes 0, 1 and 10, then a "
                      "good event. An idle lane contributes no stubs."),
        "config_change": (lambda: config_change(emulator.configured(CONFIG_CHANGE), 111, CONFIG_CHANGE),
                          "Nominal and busy events with CHI2_CUT_6 1024, CHI2_CUT_5 768 and DUP_SHARE 2."),
        "worst_walk": (lambda: worst_walk(emulator, pool_factory(), 112),
                       "64 kept roads from the last quarter of the bank, the last at sweep address 447, and "
                       "long lists in the last three roads, past the combination cap: the budget's worst event."),
    }


def summary_rows(case):
    rows = []
    for result in case.results:
        header = formats.unpack_header(result.header)
        flags = [name for name in ("road_ovf", "comb_ovf", "track_ovf") if header[name]]
        if header["bad_lanes"]:
            flags.append(f"bad_lanes {header['bad_lanes']:03x}")
        rows.append((f"{result.event:04x}", sum(len(layer) for layer in case.inputs[len(rows)].layers),
                     result.fired, len(result.roads), result.combination_total, len(result.combinations),
                     sum(c.passed for c in result.candidates), len(result.tracks), " ".join(flags) or "none"))
    return rows


def simple_table(header, rows):
    """A reStructuredText simple table of header and rows, ending with a newline."""
    table = [tuple(header)] + [tuple(str(v) for v in row) for row in rows]
    widths = [max(len(row[i]) for row in table) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(table[0], widths)).rstrip(), rule]
    lines += ["  ".join(v.ljust(w) for v, w in zip(row, widths)).rstrip() for row in table[1:]]
    return "\n".join(lines + [rule]) + "\n"


def summary_table(rows):
    """The rows of summary_rows as a reStructuredText table, ending with a newline."""
    return simple_table(("Event", "Stubs", "Fired", "Kept", "Combinations", "Fitted", "Passed", "Tracks", "Flags"),
                        rows)


def write_readme(path, commit, built):
    lines = [
        "Test cases",
        "==========",
        "",
        "The cases listed below are generated by ``python3 -m l1tf cases`` (``make model-cases``)",
        f"from the model at commit {commit} and the bank and constants in data/. The file formats are",
        "in doc/formats.rst. Each case holds exactly one period per event in lanes.txt, back to back,",
        "and the sync lane carries each period's event number. Every other folder has a README.rst",
        "that names the script that wrote it or the test that reads it.",
        "",
    ]
    for name, (description, rows) in built.items():
        lines += [name, "-" * len(name), "", description, "", summary_table(rows)]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
