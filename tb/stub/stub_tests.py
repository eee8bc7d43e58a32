#!/usr/bin/env python3
"""Stub path testbench driver: writes each case, runs it in Icarus and checks the log"""
import argparse
import itertools
import pathlib
import random
import subprocess
import sys

LAYERS = 6
CAP = 256
NONE = 3


# ---------------------------------------------------------------------------
# formats

def gray(binary):
    return binary ^ (binary >> 1)


def gray_decode(code):
    binary = 0
    while code:
        binary ^= code
        code >>= 1
    return binary


def stub_word(phi, z, bend=0):
    return (phi << 20) | (z << 10) | ((bend & 15) << 6)


def stub_code(word):
    phi, z = word >> 20 & 0xFFF, word >> 10 & 0x3FF
    return gray((z >> 7) << 5 | (phi >> 7))


def stub_in(rng, code):
    """a random stub whose superstrip has this Gray code"""
    binary = gray_decode(code)
    phi = (binary & 31) << 7 | rng.randrange(128)
    z = (binary >> 5) << 7 | rng.randrange(128)
    return stub_word(phi, z, rng.randrange(16))


def end_word(event, bad=0):
    return 1 << 32 | event << 16 | bad


def road_word(rank, index, codes, dcs, mask):
    word = 0
    for layer in range(LAYERS):
        word |= (codes[layer] | dcs[layer] << 8) << 9 * layer
    return mask << 74 | word << 20 | index << 6 | rank


# ---------------------------------------------------------------------------
# reference: intake and event close

class Slot:
    def __init__(self, number, starved):
        self.number = number
        self.alloc = number not in starved
        self.dead = False
        self.drop = False
        self.stubs = [[] for _ in range(LAYERS)]
        self.hits = [[] for _ in range(LAYERS)]


class Intake:
    """Event assembly and close as the specification of the stub path states it, cycle by cycle"""

    def __init__(self, streams, resets, starved):
        self.streams = streams
        self.resets = resets
        self.starved = starved
        self.closes = []
        self.aborted = []
        self.count = 0

    def in_reset(self, cycle):
        return cycle < 4 or any(start <= cycle < start + length for start, length in self.resets)

    def reset_state(self):
        self.skip = [True] * LAYERS
        self.ended = [False] * LAYERS
        self.age = [0] * LAYERS
        self.index = [0] * LAYERS
        self.overrun = [False] * LAYERS
        self.end_event = [0] * LAYERS
        self.end_bad = [0] * LAYERS
        self.queue = [[] for _ in range(LAYERS)]
        self.open_hits = [0] * LAYERS
        self.s1 = [None] * LAYERS
        self.all_settled = False
        self.force_request = [False] * LAYERS
        self.force_any = False
        self.forced_event = 0
        self.hold = [False] * LAYERS
        self.open = Slot(self.count, self.starved)
        self.next = Slot(self.count + 1, self.starved)

    def run(self, cycles):
        pointer = [0] * LAYERS
        self.reset_state()
        for cycle in range(cycles):
            if self.in_reset(cycle):
                if any(any(hits) for hits in self.open.hits):
                    self.aborted.append(self.open.hits)
                self.reset_state()
                continue
            fill = [len(q) for q in self.queue]
            self.step(cycle)
            # pops of this cycle reach the first stage in the next one; a held word stays
            for layer in range(LAYERS):
                stream = self.streams[layer]
                if self.hold[layer]:
                    continue
                self.s1[layer] = None
                if pointer[layer] < len(stream) and stream[pointer[layer]][0] <= cycle \
                        and fill[layer] < 15:
                    self.s1[layer] = stream[pointer[layer]][1]
                    pointer[layer] += 1
        return self.closes

    def step(self, cycle):
        words = self.s1
        end = [w is not None and w >> 32 & 1 == 1 for w in words]
        want = [w is not None and not e and not s for w, e, s in zip(words, end, self.skip)]
        take = [e and not s for e, s in zip(end, self.skip)]
        settled = [self.ended[l] and self.age[l] == 3 and self.open_hits[l] == 0 for l in range(LAYERS)]
        # The settled state holds until the close and is taken a cycle late. A layer that has
        # ended and meets another end word, or has 14 hits queued, asks for a forced close in
        # the next cycle, which is seen by every layer a cycle later; the end word is held until
        # the close.
        normal = self.all_settled
        forced = not normal and self.force_any
        close = normal or forced
        self.all_settled = all(settled) and not close
        self.force_any = any(self.force_request) and not close
        self.hold = [self.ended[l] and take[l] and not close for l in range(LAYERS)]
        self.force_request = [self.ended[l] and (take[l] or len(self.queue[l]) >= 14) and not close
                              for l in range(LAYERS)]

        numbers = self.end_event
        mismatch = normal and any(n != numbers[0] for n in numbers)
        behind = [any(0 < (numbers[j] - numbers[l]) % 16 < 8 for j in range(LAYERS)) for l in range(LAYERS)]
        lag = behind if mismatch else [False] * LAYERS
        lead = next((numbers[l] for l in range(LAYERS) if not behind[l]), numbers[0])
        if forced:
            lead = self.forced_event
        # a forced close names the first layer that had ended in the cycle before
        self.forced_event = next((numbers[l] for l in range(LAYERS) if self.ended[l]), numbers[0])

        # hits leave the queue one per cycle, only those of the open event
        for layer in range(LAYERS):
            if self.open_hits[layer] and not close:
                self.open.hits[layer].append(self.queue[layer].pop(0))
                self.open_hits[layer] -= 1

        # stores
        for layer in range(LAYERS):
            if not want[layer]:
                continue
            slot = self.next if self.ended[layer] else self.open
            if not slot.alloc:
                slot.dead = True
            else:
                if self.index[layer] < 128:
                    slot.stubs[layer].append(words[layer])
                    self.index[layer] += 1
                    self.queue[layer].append(stub_code(words[layer]))
                    if not self.ended[layer]:
                        self.open_hits[layer] += 1
                else:
                    self.overrun[layer] = True

        if close:
            dropped = forced or mismatch or self.open.drop or self.open.dead or not self.open.alloc
            bad = 0xFFF if dropped else sum(b << 2 * l for l, b in enumerate(self.end_bad))
            self.closes.append(dict(cycle=cycle + 1, event=lead, bad=bad, dropped=dropped,
                                    stubs=self.open.stubs, hits=self.open.hits, forced=forced,
                                    mismatch=mismatch))
            for layer in range(LAYERS):
                if self.ended[layer]:
                    del self.queue[layer][:self.open_hits[layer]]
                    self.open_hits[layer] = len(self.queue[layer])
                else:
                    self.queue[layer].clear()
                    self.open_hits[layer] = 0
            self.count += 1
            self.open = self.next
            self.open.drop = mismatch
            self.next = Slot(self.count + 1, self.starved)

        for layer in range(LAYERS):
            was_ended = self.ended[layer]
            if close:
                if was_ended:
                    self.ended[layer] = take[layer] and not lag[layer]
                    self.skip[layer] = lag[layer] and not take[layer]
                else:
                    self.ended[layer] = False
                    self.skip[layer] = not end[layer]
            elif take[layer] and not was_ended:
                self.ended[layer] = True
            elif end[layer] and self.skip[layer]:
                self.skip[layer] = False
            if self.hold[layer]:
                self.age[layer] = min(self.age[layer] + 1, 3)
                continue
            if take[layer]:
                word = words[layer]
                self.end_event[layer] = word >> 16 & 0xFFFF
                self.end_bad[layer] = word & 3 | (3 if self.overrun[layer] else 0)
            if end[layer]:
                self.index[layer] = 0
                self.overrun[layer] = False
                self.age[layer] = 0
            else:
                self.age[layer] = min(self.age[layer] + 1, 3)


# ---------------------------------------------------------------------------
# reference: combinations

def lists_of(stubs):
    """store indices of each Gray code, newest first"""
    lists = {}
    for index, word in enumerate(stubs):
        lists.setdefault(stub_code(word), []).insert(0, index)
    return lists


def road_lists(slot_stubs, codes, dcs):
    result = []
    for layer in range(LAYERS):
        lists = lists_of(slot_stubs[layer])
        merged = list(lists.get(codes[layer], []))
        if dcs[layer]:
            merged += lists.get(codes[layer] ^ 1, [])
        result.append(merged)
    return result


def road_set(codes, mask):
    reference = 2 if mask >> 2 & 1 else 3
    binary = gray_decode(codes[reference])
    sector = (binary >> 6 & 3) << 2 | (binary >> 3 & 3)
    missing = 6 if mask == 63 else next(l for l in range(LAYERS) if not mask >> l & 1)
    return 8 * sector + missing


def combinations(slot_stubs, roads):
    """combination words of an event and its overflow flag"""
    words = []
    overflow = False
    for codes, dcs, mask in roads:
        lists = road_lists(slot_stubs, codes, dcs)
        present = [l for l in range(LAYERS) if mask >> l & 1]
        chosen = [lists[l] for l in present]
        set_number = road_set(codes, mask)
        for choice in itertools.product(*chosen):
            if len(words) == CAP:
                overflow = True
                break
            word = len(words) << 187 | set_number << 180 | mask << 174
            for layer, index in zip(present, choice):
                stub = slot_stubs[layer][index]
                word |= (stub >> 10 & 0x3FFFFF) << 22 * layer
                word |= index << 132 + 7 * layer
            words.append(word)
        if overflow:
            break
    return words, overflow


# ---------------------------------------------------------------------------
# cases

class Case:
    def __init__(self, name, seed, cycles):
        self.name = name
        self.rng = random.Random(seed)
        self.streams = [[] for _ in range(LAYERS)]
        self.resets = []
        self.starved = set()
        self.cycles = cycles
        self.roads = {}          # slot -> (delay, gap, list of (codes, dcs))
        self.road_maker = None   # (slot number, stubs) -> (delay, gap, list of (codes, dcs))
        self.checks = []         # extra checks on the log
        # After a reset every layer drops words up to its first end word; this one ends the
        # period before the case.
        for layer in range(LAYERS):
            self.streams[layer].append((10, end_word(0xffff)))

    def event(self, number, start, stubs, spacing=3, skew=(0,) * LAYERS, end_at=None, bad=None,
              numbers=None, no_end=(), layers=range(LAYERS)):
        """stubs[l] is a list of stub words; the end word follows the last stub of every layer"""
        last = max(len(s) for s in stubs)
        end_at = end_at if end_at is not None else start + spacing * last + 8
        for layer in layers:
            for k, word in enumerate(stubs[layer]):
                self.streams[layer].append((start + skew[layer] + spacing * k, word))
            if layer not in no_end:
                number_here = numbers[layer] if numbers else number
                bad_here = bad[layer] if bad else 0
                self.streams[layer].append((end_at + skew[layer], end_word(number_here, bad_here)))
        return end_at

    def random_stubs(self, count_range, codes_per_layer):
        """stubs of one event drawn from a few Gray codes per layer"""
        stubs = []
        for layer in range(LAYERS):
            codes = [self.rng.randrange(256) for _ in range(codes_per_layer)]
            count = self.rng.randint(*count_range)
            stubs.append([stub_in(self.rng, self.rng.choice(codes)) for _ in range(count)])
        return stubs


def random_roads(rng, stubs, count, dc_rate=0.5, absent_rate=0.3):
    """roads that fire on this event, each with five or six layers present"""
    roads = []
    occupied = [sorted({stub_code(w) for w in layer}) for layer in stubs]
    attempts = 0
    while len(roads) < count and attempts < 1000:
        attempts += 1
        codes, dcs = [], []
        skip_layer = rng.randrange(LAYERS) if rng.random() < absent_rate else None
        for layer in range(LAYERS):
            dc = int(rng.random() < dc_rate)
            if layer == skip_layer or not occupied[layer]:
                code = rng.randrange(256)
            else:
                code = rng.choice(occupied[layer]) ^ (dc if rng.random() < 0.5 else 0)
            codes.append(code)
            dcs.append(dc)
        lists = road_lists(stubs, codes, dcs)
        mask = sum(1 << l for l in range(LAYERS) if lists[l])
        if bin(mask).count("1") >= 5:
            roads.append((codes, dcs))
    return roads


def with_masks(stubs, roads):
    """roads with their match masks; a road that brings its own mask keeps it"""
    result = []
    for road in roads:
        if len(road) == 3:
            result.append(road)
            continue
        codes, dcs = road
        lists = road_lists(stubs, codes, dcs)
        result.append((codes, dcs, sum(1 << l for l in range(LAYERS) if lists[l])))
    return result


# ---------------------------------------------------------------------------
# files, simulation and checks

def write_case(case, directory, closes):
    directory.mkdir(parents=True, exist_ok=True)
    for layer in range(LAYERS):
        lines = [f"{t << 33 | w:017x}" for t, w in sorted(case.streams[layer], key=lambda e: e[0])]
        lines.append(f"{0xffffffff << 33:017x}")
        (directory / f"layer{layer}.hex").write_text("\n".join(lines) + "\n")
    lines = []
    expected = []
    for number, close in enumerate(closes):
        delay, gap, roads = case.road_maker(number, close["stubs"]) if case.road_maker else (40, 0, [])
        roads = with_masks(close["stubs"], roads)
        kept = min(len(roads), 64)
        road_overflow = int(len(roads) > 64)
        lines.append(f"1{delay:04x}{len(roads):02x}{kept << 1 | road_overflow:02x}" + "0" * 15)
        for rank, (codes, dcs, mask) in enumerate(roads):
            lines.append(f"2{gap:02x}0{road_word(rank % 64, rank, codes, dcs, mask):020x}")
        if close["dropped"]:
            words, overflow = [], False
        else:
            words, overflow = combinations(close["stubs"], roads)
        expected.append(dict(event=close["event"], bad=close["bad"], roads=kept, road_overflow=road_overflow,
                             words=words, overflow=overflow))
    lines.append("f" + "0" * 23)
    (directory / "roads.hex").write_text("\n".join(lines) + "\n")
    resets = [f"{s:08x}{n:04x}" for s, n in case.resets] + ["ffffffff0000"]
    (directory / "resets.hex").write_text("\n".join(resets) + "\n")
    return expected


def logged(text, base=16):
    """a logged value; one with unknown bits becomes -1 and fails every comparison"""
    try:
        return int(text, base)
    except ValueError:
        return -1


def parse_log(path):
    entries = []
    for line in path.read_text().split("\n"):
        if line:
            fields = line.split()
            entries.append((fields[0], int(fields[1]), fields[2:]))
    return entries


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, condition, text):
        if condition:
            self.passed += 1
            print(f"  ok    {text}")
        else:
            self.failed += 1
            print(f"  FAIL  {text}")
        return condition


def check_case(case, closes, aborted_hits, expected, log, checks):
    name = case.name

    # closes
    rtl_closes = [(c, f) for kind, c, f in log if kind == "C"]
    checks.check(len(rtl_closes) == len(closes), f"{name}: {len(rtl_closes)} closes, expected {len(closes)}")
    mismatches = []
    for number, ((cycle, fields), close) in enumerate(zip(rtl_closes, closes)):
        event, bad, buffer = logged(fields[0]), logged(fields[1]), logged(fields[2], 10)
        if event != close["event"] or bad != close["bad"] or (buffer == NONE) != close["dropped"]:
            mismatches.append(f"close {number}: {event:04x} {bad:03x} {buffer} expected "
                              f"{close['event']:04x} {close['bad']:03x} dropped={close['dropped']}")
    checks.check(not mismatches, f"{name}: close descriptors" + ("" if not mismatches else ", " + mismatches[0]))

    # Close cycles as in the reference, which has no road lookups, so a lookup never delays a
    # close. After a reset the intake waits for cleared buffers, which the reference does not
    # model, so closes up to 400 cycles after a reset are left out.
    late = [(cycle, close["cycle"]) for (cycle, fields), close in zip(rtl_closes, closes)
            if not any(start <= close["cycle"] < start + length + 400 for start, length in case.resets)
            and cycle != close["cycle"]]
    checks.check(not late, f"{name}: close cycles as in the reference"
                 + ("" if not late else f", first at {late[0][0]}, expected {late[0][1]}"))

    # hits, attributed to the close or reset that follows them
    buckets, current = [], [[] for _ in range(LAYERS)]
    aborted_rtl = []
    in_reset = False
    for kind, cycle, fields in log:
        if kind == "H":
            current[int(fields[0])].append(logged(fields[1]))
        elif kind == "C":
            buckets.append(current)
            current = [[] for _ in range(LAYERS)]
        elif kind == "R":
            if not in_reset and any(current):
                aborted_rtl.append(current)
            current = [[] for _ in range(LAYERS)]
        in_reset = kind == "R"
    wrong = [n for n, (got, close) in enumerate(zip(buckets, closes)) if got != close["hits"]]
    checks.check(not wrong and aborted_rtl == aborted_hits,
                 f"{name}: hits of every event before its close" + (f", first wrong at close {wrong[0]}" if wrong else ""))

    # combinations, split at comb_end; a reset cuts the event in progress
    rtl_events, words, cycles_seen, served, cut = [], [], [], 0, []
    last_road, last_roads = None, []
    for kind, cycle, fields in log:
        if kind == "K":
            words.append(logged(fields[0]))
            cycles_seen.append(cycle)
        elif kind == "Q":
            last_road = cycle
        elif kind == "D":
            last_roads.append(last_road)
            last_road = None
            served += 1
        elif kind == "E":
            rtl_events.append(dict(fields=fields, words=words, cycles=cycles_seen))
            words, cycles_seen = [], []
        elif kind == "R" and served > len(rtl_events) + len(cut):
            cut.append(dict(slot=len(rtl_events) + len(cut), words=words))
            words, cycles_seen = [], []
    slots = [n for n in range(len(expected)) if n not in {c["slot"] for c in cut}]
    for event, slot in zip(rtl_events, slots):
        if event["cycles"] and slot < len(last_roads) and last_roads[slot] is not None:
            event["after_last_road"] = event["cycles"][-1] - last_roads[slot]
    checks.check(len(rtl_events) == len(slots) and not words,
                 f"{name}: {len(rtl_events)} comb_end, expected {len(slots)}")
    bad_words, bad_ends = [], []
    for got, slot in zip(rtl_events, slots):
        want = expected[slot]
        if got["words"] != want["words"]:
            first = next((i for i, (a, b) in enumerate(zip(got["words"], want["words"])) if a != b),
                         min(len(got["words"]), len(want["words"])))
            bad_words.append(f"event {slot}: {len(got['words'])} combinations, expected "
                             f"{len(want['words'])}, first difference at {first}")
        fields = got["fields"]
        end = (logged(fields[0]), logged(fields[1]), logged(fields[2], 10), logged(fields[3], 10),
               logged(fields[4], 10), logged(fields[5], 10))
        want_end = (want["event"], want["bad"], want["roads"], want["road_overflow"], len(want["words"]),
                    int(want["overflow"]))
        if end != want_end:
            bad_ends.append(f"event {slot}: {end} expected {want_end}")
    checks.check(not bad_words, f"{name}: combination words" + ("" if not bad_words else ", " + bad_words[0]))
    checks.check(not bad_ends, f"{name}: comb_end fields" + ("" if not bad_ends else ", " + bad_ends[0]))
    for c in cut:
        want = expected[c["slot"]]["words"]
        checks.check(c["words"] == want[:len(c["words"])],
                     f"{name}: event {c['slot']} cut by the reset after {len(c['words'])} of {len(want)} combinations")

    # idle cycles inside each event's combination stream, and cycles from road_end to comb_end
    gaps = [sum(b - a - 1 for a, b in zip(e["cycles"], e["cycles"][1:])) for e in rtl_events]
    idle = [(slot, gap) for slot, gap in zip(slots, gaps) if gap]
    checks.check(not idle, f"{name}: one combination per cycle from the first to the last of every event"
                 + ("" if not idle else f", event {idle[0][0]} has {idle[0][1]} idle cycles"))
    ends = [c for kind, c, f in log if kind == "D"]
    finishes = [c for kind, c, f in log if kind == "E"]
    spans = [finish - end for end, finish in zip([e for n, e in enumerate(ends) if n not in
                                                  {c["slot"] for c in cut}], finishes)]
    for extra in case.checks:
        extra(rtl_events, slots, expected, checks)
    afters = [e["after_last_road"] for e in rtl_events if "after_last_road" in e]
    return gaps, spans, afters


def run_case(case, build, simulator, checks, keep):
    directory = build / case.name
    model = Intake(case.streams, case.resets, case.starved)
    closes = model.run(case.cycles)
    expected = write_case(case, directory, closes)
    result = subprocess.run(["vvp", "-n", str(simulator), f"+case={directory}", f"+cycles={case.cycles}"],
                            capture_output=True, text=True, timeout=600)
    (directory / "vvp.txt").write_text(result.stdout + result.stderr)
    done = [line for line in result.stdout.split("\n") if line.startswith("tb: done")]
    errors = [line for line in result.stdout.split("\n") if "ERROR" in line]
    if not checks.check(result.returncode == 0 and done and not errors,
                        f"{case.name}: simulation ran, {done[0] if done else 'no end line'}"
                        + (f", {errors[0]}" if errors else "")):
        return
    log = parse_log(directory / "log.txt")
    gaps, spans, afters = check_case(case, closes, model.aborted, expected, log, checks)
    combos = sum(len(e["words"]) for e in expected)
    dropped = sum(c["dropped"] for c in closes)
    forced = sum(c["forced"] for c in closes)
    mismatched = sum(c["mismatch"] for c in closes)
    print(f"  info  {case.name}: {len(closes)} events ({dropped} dropped, {mismatched} mismatched, "
          f"{forced} forced), {combos} combinations, idle cycles per event {gaps}, "
          f"road_end to comb_end at most {max(spans, default=0)} cycles, last road to last combination "
          f"at most {max(afters, default=0)} cycles")


# ---------------------------------------------------------------------------
# the cases

PERIOD = 750
# first event, after the head tables are cleared following the first reset
START = 400


def case_basic(seed):
    case = Case("basic", seed, 8 * PERIOD)
    stubs_of = {}
    for n in range(6):
        stubs = case.random_stubs((1, 20), 6)
        stubs_of[n] = stubs
        case.event(0x100 + n, START + n * PERIOD, stubs, skew=[case.rng.randrange(12) for _ in range(LAYERS)])
    case.road_maker = lambda k, stubs: (case.rng.randrange(20, 300), case.rng.choice([0, 0, 3]),
                                        random_roads(case.rng, stubs, case.rng.randrange(0, 16)))
    return case


def case_lists(seed):
    """dc on both codes of a pair, long lists, five- and six-layer roads"""
    case = Case("lists", seed, 7 * PERIOD)
    for n in range(6):
        stubs = []
        for layer in range(LAYERS):
            base = case.rng.randrange(128) * 2
            stubs.append([stub_in(case.rng, base ^ case.rng.randrange(2)) for _ in range(case.rng.randint(0, 6))])
        case.event(0x200 + n, START + n * PERIOD, stubs)
    case.road_maker = lambda k, stubs: (50, 0, random_roads(case.rng, stubs, 12, dc_rate=0.8, absent_rate=0.5))
    return case


def case_cap(seed):
    """combinations past 256: mid-road, at a road's end, exactly 256"""
    case = Case("cap", seed, 7 * PERIOD)
    plans = []
    # lengths per layer of each road's lists; codes are distinct per road
    plans.append([(4, 4, 4, 2, 1, 1), (3, 3, 3, 3, 1, 1)])            # 128 + 81... + more
    plans.append([(4, 4, 4, 4, 1, 1)])                                   # exactly 256
    plans.append([(4, 4, 4, 4, 1, 1), (1, 1, 1, 1, 1, 1)])               # 256 then one more road
    plans.append([(2, 2, 2, 2, 2, 2), (2, 2, 2, 2, 2, 2), (2, 2, 2, 2, 2, 2)])  # 192 then mid-road
    plans.append([(5, 5, 5, 5, 5, 5)])                                   # one huge road
    road_sets = {}
    for n, plan in enumerate(plans):
        stubs = [[] for _ in range(LAYERS)]
        roads = []
        for r, lengths in enumerate(plan):
            codes = []
            for layer in range(LAYERS):
                code = (r * 37 + layer * 11 + n) % 128 * 2
                codes.append(code)
                stubs[layer] += [stub_in(case.rng, code) for _ in range(lengths[layer])]
            roads.append((codes, [0] * LAYERS))
        for layer in range(LAYERS):
            case.rng.shuffle(stubs[layer])
        case.event(0x300 + n, START + n * PERIOD, stubs, spacing=2)
        road_sets[n] = roads
    case.road_maker = lambda k, stubs: (60, 0, road_sets.get(k, []))
    return case


def case_single(seed):
    """64 single-combination roads in 64 cycles, the fitter's worst case: one combination per cycle"""
    case = Case("single", seed, 4 * PERIOD)
    codes = [case.rng.sample(range(0, 256, 2), 100) for _ in range(LAYERS)]
    stubs = [[stub_in(case.rng, c ^ case.rng.randrange(2)) for c in layer_codes] for layer_codes in codes]
    case.event(0x400, START, stubs, spacing=1)
    case.event(0x401, START + PERIOD, stubs, spacing=1)
    roads = []
    for r in range(64):
        road_codes, dcs = [], []
        for layer in range(LAYERS):
            word = stubs[layer][r]
            code = stub_code(word)
            dc = (r + layer) % 3 == 0
            # with dc the road names the other code of the pair, so its list is g ^ 1's
            road_codes.append(code ^ 1 if dc else code)
            dcs.append(int(dc))
        if r % 4 == 3:
            road_codes[r % LAYERS] = (road_codes[r % LAYERS] + 64) % 256 & ~1 | 1
            dcs[r % LAYERS] = 0
        roads.append((road_codes, dcs))
    case.road_maker = lambda k, s: (80, 0, roads)

    def consecutive(rtl_events, slots, expected, checks):
        for event, slot in zip(rtl_events, slots):
            cycles = event["cycles"]
            checks.check(len(cycles) == 64 and cycles[-1] - cycles[0] == 63,
                         f"single: event {slot}, {len(cycles)} combinations in "
                         f"{cycles[-1] - cycles[0] + 1 if cycles else 0} consecutive cycles")
    case.checks.append(consecutive)
    return case


def case_back_to_back(seed):
    """short periods; early layers start the next event while late ones finish"""
    case = Case("b2b", seed, 12 * 320 + 2000)
    for n in range(12):
        stubs = case.random_stubs((0, 12), 4)
        # layer 0 has stubs of the next event before layer 5 ends this one
        skew = [0, 2, 5, 9, 30, 70]
        case.event(0x500 + n, START + n * 320, stubs, spacing=2, skew=skew, end_at=START + n * 320 + 300)
    case.road_maker = lambda k, stubs: (30, 0, random_roads(case.rng, stubs, case.rng.randrange(1, 20)))
    return case


def case_mismatch(seed):
    """layer 3 loses the end word of event 0x603; the others skip one event to realign"""
    case = Case("mismatch", seed, 9 * PERIOD)
    for n in range(8):
        stubs = case.random_stubs((2, 10), 4)
        start = START + n * PERIOD
        skew = [0] * LAYERS
        if n == 4:
            skew[3] = -60  # layer 3's end word 0x604 arrives well before the others'
        case.event(0x600 + n, start, stubs, skew=skew, no_end=(3,) if n == 3 else ())
    case.road_maker = lambda k, stubs: (40, 0, random_roads(case.rng, stubs, 6))
    return case


def case_forced(seed):
    """layer 2 delivers two end words while the others still work on the first event"""
    case = Case("forced", seed, 6 * PERIOD)
    for n in range(5):
        stubs = case.random_stubs((2, 10), 4)
        start = START + n * PERIOD
        if n == 1:
            # the other layers are slow; layer 2 ends 0x701 and then 0x702 before they end 0x701
            others = [layer for layer in range(LAYERS) if layer != 2]
            case.event(0x701, start, stubs, spacing=10, layers=others)
            ahead = case.random_stubs((3, 6), 2)[2]
            words = stubs[2] + [end_word(0x701)] + ahead + [end_word(0x702)]
            case.streams[2] += [(start + k, w) for k, w in enumerate(words)]
        elif n == 2:
            case.event(0x702, start, stubs, layers=[layer for layer in range(LAYERS) if layer != 2])
        else:
            case.event(0x700 + n, start, stubs)
    case.road_maker = lambda k, stubs: (40, 0, random_roads(case.rng, stubs, 6))
    return case


def case_reset_intake(seed):
    """core reset in the middle of an event's stubs"""
    case = Case("reset_intake", seed, 7 * PERIOD)
    for n in range(6):
        stubs = case.random_stubs((20, 40), 6)
        case.event(0x800 + n, START + n * PERIOD, stubs, spacing=4)
    case.resets.append((START + 2 * PERIOD + 40, 3))
    case.road_maker = lambda k, stubs: (40, 0, random_roads(case.rng, stubs, 8))
    return case


def case_cap_flush(seed):
    """caps reached among single-combination roads, each followed by a small event"""
    case = Case("cap_flush", seed, 11 * PERIOD)
    road_sets = {}
    # the long road's size moves the cap across the pipeline of the roads behind it
    for n, lengths in enumerate([(4, 4, 3, 5, 1, 1), (3, 3, 3, 3, 3, 1), (2, 2, 2, 2, 3, 5),
                                 (4, 4, 4, 2, 2, 1), (5, 7, 7, 1, 1, 1)]):
        stubs = [[] for _ in range(LAYERS)]
        roads = []
        for r in range(41):
            codes = [(r * 37 + layer * 11 + n) % 128 * 2 for layer in range(LAYERS)]
            for layer in range(LAYERS):
                count = lengths[layer] if r == 0 else 1
                stubs[layer] += [stub_in(case.rng, codes[layer]) for _ in range(count)]
            roads.append((codes, [0] * LAYERS))
        for layer in range(LAYERS):
            case.rng.shuffle(stubs[layer])
        case.event(0xe00 + 2 * n, START + 2 * n * PERIOD, stubs, spacing=2)
        road_sets[2 * n] = roads
        small = [[stub_in(case.rng, 2 * layer)] for layer in range(LAYERS)]
        case.event(0xe01 + 2 * n, START + (2 * n + 1) * PERIOD, small, spacing=2)
        road_sets[2 * n + 1] = [([2 * layer for layer in range(LAYERS)], [0] * LAYERS)]
    case.road_maker = lambda k, stubs: (60, 0, road_sets.get(k, []))
    return case


def case_reset_combinations(seed):
    """core reset while an event's combinations stream out"""
    case = Case("reset_comb", seed, 6 * PERIOD)
    for n in range(5):
        stubs = [[stub_in(case.rng, 2 * layer) for _ in range(4)] for layer in range(LAYERS)]
        case.event(0x900 + n, START + n * PERIOD, stubs, spacing=2)
    roads = [([2 * l for l in range(LAYERS)], [0] * LAYERS)]
    case.road_maker = lambda k, stubs: (100, 0, roads)
    # event 1 closes near 100 + 750 + 70; its 256 combinations start about 120 cycles later
    case.resets.append((START + PERIOD + 70 + 100 + 40 + 60, 2))
    return case


def case_reset_start(seed):
    """core reset that ends as an event's end word arrives; the next event follows at once"""
    case = Case("reset_start", seed, 7 * PERIOD)
    stubs = case.random_stubs((10, 20), 6)
    case.event(0xd00, START, stubs)
    stubs = case.random_stubs((20, 20), 6)
    end_at = case.event(0xd01, START + PERIOD, stubs)
    # the reset ends in the cycle before the end word of the cut event is visible
    case.resets.append((end_at - 3, 3))
    dense = case.random_stubs((40, 40), 6)
    case.event(0xd02, end_at + 1, dense, spacing=1)
    case.event(0xd03, START + 3 * PERIOD, case.random_stubs((10, 20), 6))
    case.road_maker = lambda k, stubs: (40, 0, random_roads(case.rng, stubs, 10))

    def kept(rtl_events, slots, expected, checks):
        numbers = [logged(e["fields"][0]) for e in rtl_events]
        checks.check(0xd02 in numbers and bool(rtl_events[numbers.index(0xd02)]["words"]),
                     "reset_start: event d02, which starts in the first cycle after the reset, is kept")
    case.checks.append(kept)
    return case


def case_starved(seed):
    """roads of three events held back, so the fourth finds no free buffer"""
    case = Case("starved", seed, 9 * PERIOD)
    for n in range(7):
        stubs = case.random_stubs((2, 10), 4)
        case.event(0xa00 + n, START + n * PERIOD, stubs)
    case.starved = {3}

    def maker(k, stubs):
        # events 0 to 2 release their buffers only after event 3 has started storing
        if k < 3:
            return (2300 - k * PERIOD, 0, random_roads(case.rng, stubs, 5))
        return (40, 0, random_roads(case.rng, stubs, 5))
    case.road_maker = maker
    return case


def case_long(seed):
    """a layer with 120 stubs in one superstrip, lists long enough to fill a lane"""
    case = Case("long", seed, 5 * PERIOD)
    for n in range(3):
        stubs = [[stub_in(case.rng, 10 + l) for _ in range(2)] for l in range(LAYERS)]
        stubs[5 - n] = [stub_in(case.rng, 15 - n) for _ in range(120)]
        case.event(0xb00 + n, START + n * PERIOD, stubs, spacing=1)
    roads = [([10 + l for l in range(LAYERS)], [0] * LAYERS)] * 3
    case.road_maker = lambda k, stubs: (40, 0, roads)
    return case


def single_roads(rng, stubs, count, codes_of):
    """one-combination roads: one stub per layer in a code of its own, or a shared code"""
    roads = []
    for r in range(count):
        codes = [codes_of(layer, r) for layer in range(LAYERS)]
        for layer, code in enumerate(codes):
            if not any(stub_code(w) == code for w in stubs[layer]):
                stubs[layer].append(stub_in(rng, code))
        roads.append((codes, [0] * LAYERS))
    return roads


def case_worst(seed):
    """the budget's worst event: 64 roads one per cycle, 256 combinations, long lists"""
    case = Case("worst", seed, 6 * PERIOD)
    road_sets = []

    # 60 one-combination roads, then 4 roads sharing a 49-stub list in layer 5: the layer-5
    # walk reads exactly one stub per combination
    stubs = [[] for _ in range(LAYERS)]
    roads = single_roads(case.rng, stubs, 60, lambda layer, r: (2 * r + layer) % 256)
    stubs[5] += [stub_in(case.rng, 201) for _ in range(49)]
    for r in range(4):
        codes = [(2 * (60 + r) + layer) % 256 for layer in range(5)] + [201]
        for layer in range(5):
            stubs[layer].append(stub_in(case.rng, codes[layer]))
        roads.append((codes, [0] * LAYERS))
    road_sets.append(roads)
    case.event(0xe00, START, stubs, spacing=1)

    # 63 one-combination roads with a shared layer-5 stub, then lists of 2 and 119: capped
    stubs = [[] for _ in range(LAYERS)]
    roads = single_roads(case.rng, stubs, 63, lambda layer, r: 7 if layer == 5 else (2 * r + layer) % 256)
    stubs[4] += [stub_in(case.rng, 250) for _ in range(2)]
    stubs[5] += [stub_in(case.rng, 9) for _ in range(119)]
    codes = [(2 * 63 + layer) % 256 for layer in range(4)] + [250, 9]
    for layer in range(4):
        stubs[layer].append(stub_in(case.rng, codes[layer]))
    roads.append((codes, [0] * LAYERS))
    road_sets.append(roads)
    for layer in range(LAYERS):
        case.rng.shuffle(stubs[layer])
    case.event(0xe01, START + PERIOD, stubs, spacing=1)

    # 64 roads sharing a 120-stub layer-5 list: the cap falls 16 combinations into road 2 and
    # the walk of the other 61 roads must not hold the event or the next one
    stubs = [[] for _ in range(LAYERS)]
    roads = single_roads(case.rng, stubs, 64, lambda layer, r: 33 if layer == 5 else (2 * r + layer + 1) % 256)
    stubs[5] += [stub_in(case.rng, 33) for _ in range(119)]
    road_sets.append(roads)
    case.event(0xe02, START + 2 * PERIOD, stubs, spacing=1)

    stubs = case.random_stubs((5, 30), 4)
    road_sets.append(random_roads(case.rng, stubs, 30))
    case.event(0xe03, START + 3 * PERIOD, stubs, spacing=1)

    case.road_maker = lambda k, s: (40, 0, road_sets[k] if k < len(road_sets) else [])
    case.checks.append(lambda *a: within_budget("worst", *a))
    return case


def case_overlap(seed):
    """lookups of 64 one-combination roads while the next event's end words arrive"""
    case = Case("overlap", seed, 4 * PERIOD)
    stubs = [[] for _ in range(LAYERS)]
    roads = single_roads(case.rng, stubs, 64, lambda layer, r: (2 * r + layer) % 256)
    case.event(0x1000, START, stubs, spacing=1)
    # the next event's stubs come before the lookups and its end words during them, as the
    # link frame places them
    case.event(0x1001, START + 200, case.random_stubs((12, 14), 4), spacing=3, end_at=START + 300)
    case.event(0x1002, START + PERIOD, case.random_stubs((2, 10), 4))
    # road_end near START + 270, so the pops run from about START + 275 to START + 340
    case.road_maker = lambda k, s: (125, 0, roads) if k == 0 else (40, 0, random_roads(case.rng, s, 5))
    return case


def case_skid(seed):
    """the next event's stubs, one per cycle, arrive during a run of lookups"""
    case = Case("skid", seed, 4 * PERIOD)
    stubs = [[] for _ in range(LAYERS)]
    roads = single_roads(case.rng, stubs, 64, lambda layer, r: (2 * r + layer) % 256)
    case.event(0x1100, START, stubs, spacing=1)
    # Stubs wait in S1 while lookups run, so the words behind them fill the skid buffer and
    # then stay in the FIFO. The end words come after the backlog has drained, so the
    # reference, which has no lookup wait, still gives the close cycle.
    case.event(0x1101, START + 285, case.random_stubs((20, 24), 4), spacing=1, end_at=START + 420)
    case.event(0x1102, START + PERIOD, case.random_stubs((2, 10), 4))
    case.road_maker = lambda k, s: (125, 0, roads) if k == 0 else (40, 0, random_roads(case.rng, s, 5))
    return case


def case_walk(seed):
    """a 120-stub list behind a one-combination road, every layer at 120, a 120-stub list in layer 0"""
    case = Case("walk", seed, 5 * PERIOD)
    road_sets = []

    stubs = [[stub_in(case.rng, 20 + layer)] for layer in range(LAYERS)]
    stubs[5] += [stub_in(case.rng, 90) for _ in range(119)]
    road_sets.append([([20 + layer for layer in range(LAYERS)], [0] * LAYERS),
                      ([20 + layer for layer in range(5)] + [90], [0] * LAYERS)])
    case.event(0xf00, START, stubs, spacing=1)

    stubs = [[stub_in(case.rng, 40 + 2 * layer) for _ in range(120)] for layer in range(LAYERS)]
    road_sets.append([([40 + 2 * layer for layer in range(LAYERS)], [0] * LAYERS)])
    case.event(0xf01, START + PERIOD, stubs, spacing=1)

    # dc in layer 0 joins a 100-stub and a 20-stub list
    stubs = [[stub_in(case.rng, 60 + 2 * layer)] for layer in range(LAYERS)]
    stubs[0] = [stub_in(case.rng, 61) for _ in range(100)] + [stub_in(case.rng, 60) for _ in range(20)]
    stubs[5].append(stub_in(case.rng, 70))
    case.rng.shuffle(stubs[0])
    road_sets.append([([60, 62, 64, 66, 68, 70], [1, 0, 0, 0, 0, 1])])
    case.event(0xf02, START + 2 * PERIOD, stubs, spacing=1)

    case.road_maker = lambda k, s: (40, 0, road_sets[k] if k < len(road_sets) else [])
    case.checks.append(lambda *a: within_budget("walk", *a))
    return case


def within_budget(name, rtl_events, slots, expected, checks):
    """last road to last combination inside the budget's 256 + 24 cycles"""
    for event, slot in zip(rtl_events, slots):
        span = event.get("after_last_road")
        checks.check(span is not None and span <= 280,
                     f"{name}: event {slot}, {len(event['words'])} combinations, last road to last "
                     f"combination {span} cycles, budget 280")


def read_model_case(folder):
    """events, roads and combinations of a test case written by the model"""
    def blocks(name, head):
        result, current = [], None
        for line in (folder / name).read_text().split("\n"):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == head:
                current = [fields, []]
                result.append(current)
            else:
                current[1].append(fields)
        return result

    events = []
    for header, lines in blocks("events.txt", "event"):
        layers, k = [], 0
        while k < len(lines):
            count = int(lines[k][2])
            layers.append([int(w[0], 16) for w in lines[k + 1:k + 1 + count]])
            k += 1 + count
        events.append((int(header[1]), layers))
    roads = []
    for header, lines in blocks("roads.txt", "event"):
        event_roads = []
        for rank, index, word, mask in lines:
            word = int(word, 16)
            codes = [word >> 9 * l & 0xFF for l in range(LAYERS)]
            dcs = [word >> 9 * l + 8 & 1 for l in range(LAYERS)]
            event_roads.append((codes, dcs, int(mask, 16)))
        roads.append((int(header[1]), event_roads))
    combinations_of = []
    for header, lines in blocks("combinations.txt", "event"):
        words = []
        for fields in lines:
            index, road, set_number, mask = int(fields[0]), int(fields[1]), int(fields[2]), int(fields[3], 16)
            word = index << 187 | set_number << 180 | mask << 174
            for layer in range(LAYERS):
                word |= int(fields[4 + layer], 16) << 132 + 7 * layer
                word |= int(fields[10 + layer], 16) << 22 * layer
            words.append(word)
        overflow = header[5] not in ("0", "False")
        combinations_of.append((int(header[1]), words, overflow))
    return events, roads, combinations_of


def model_case(folder):
    events, roads, combinations_of = read_model_case(folder)
    case = Case(f"model_{folder.name}", 1, START + (len(events) + 2) * PERIOD)
    for n, (event, layers) in enumerate(events):
        case.event(event & 0xFFFF, START + n * PERIOD, layers, spacing=1)
    road_lists_of = [r for _, r in roads]
    case.road_maker = lambda k, stubs: (40, 0, road_lists_of[k] if k < len(road_lists_of) else [])

    def against_model(rtl_events, slots, expected, checks):
        differ = [n for n, (event, words, overflow) in enumerate(combinations_of)
                  if n >= len(expected) or expected[n]["words"] != words or expected[n]["overflow"] != overflow]
        checks.check(not differ and len(expected) == len(combinations_of),
                     f"{case.name}: reference agrees with combinations.txt of the model"
                     + (f", first difference in event {differ[0]}" if differ else ""))
    case.checks.append(against_model)
    return case


def case_lanes(seed):
    """one road of 256 combinations while the walk runs ahead through long lists in the same lane"""
    case = Case("lanes", seed, 4 * PERIOD)
    first = [2 * l for l in range(LAYERS)]
    others = [2 * l + 32 for l in range(LAYERS)]
    stubs = [[stub_in(case.rng, first[l])] + [stub_in(case.rng, others[l])] for l in range(LAYERS)]
    for layer in (4, 5):
        stubs[layer] += [stub_in(case.rng, first[layer]) for _ in range(15)]
    stubs[5] += [stub_in(case.rng, others[5]) for _ in range(39)]
    case.rng.shuffle(stubs[5])
    case.event(0xc00, START, stubs, spacing=1)
    case.event(0xc01, START + PERIOD, stubs, spacing=1)
    roads = [(first, [0] * LAYERS)] + [(others, [0] * LAYERS)] * 15
    case.road_maker = lambda k, s: (40, 0, roads)
    return case


CASES = [case_basic, case_lists, case_cap, case_single, case_back_to_back, case_mismatch, case_forced,
         case_reset_intake, case_cap_flush, case_reset_combinations, case_reset_start, case_starved,
         case_long, case_lanes, case_worst, case_walk, case_overlap, case_skid]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/stub/tests")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rams", choices=["primitive", "behavioural"], default="primitive",
                        help="simulate the block RAMs through the DP16KD model or the wrappers' own code")
    parser.add_argument("--only", nargs="*")
    parser.add_argument("--rtl", default="rtl/stub")
    parser.add_argument("--testbench", default="tb/stub/stub_path_tb.v")
    parser.add_argument("--model-cases", default="tests/cases")
    args = parser.parse_args()

    build = pathlib.Path(args.build) / args.rams
    build.mkdir(parents=True, exist_ok=True)
    simulator = build / "stub_path_tb.vvp"
    sources = sorted(str(p) for p in pathlib.Path(args.rtl).glob("*.v"))
    command = ["iverilog", "-g2005", "-Wall", "-Wno-timescale", "-o", str(simulator), args.testbench]
    if args.rams == "primitive":
        command += ["-DSYNTHESIS", "tb/stub/DP16KD.v"]
    result = subprocess.run(command + sources, capture_output=True, text=True)
    checks = Checks()
    print(f"stub path testbench, RAMs {args.rams}, seed {args.seed}")
    if not checks.check(result.returncode == 0, "testbench compiles" + (", " + result.stderr.strip() if result.returncode else "")):
        print(f"{checks.passed} passed, {checks.failed} failed")
        return 1
    cases = [make(args.seed) for make in CASES]
    folders = sorted(p.parent for p in pathlib.Path(args.model_cases).glob("*/combinations.txt"))
    cases += [model_case(folder) for folder in folders]
    for case in cases:
        if args.only and case.name not in args.only:
            continue
        print(f"case {case.name}")
        try:
            run_case(case, build, simulator, checks, keep=True)
        except Exception as error:  # a crash of the checker is a failed check, never a pass
            checks.check(False, f"{case.name}: checker stopped, {type(error).__name__}: {error}")
    if not folders:
        print(f"  SKIP  model cases: none in {args.model_cases} yet")
    print(f"{checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
