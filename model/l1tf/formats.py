"""Word and link formats"""

# link characters, 0x100 marks a control character
K28_5 = 0x1BC
K28_1 = 0x13C
K27_7 = 0x1FB
K29_7 = 0x1FD
CONTROL_CHARACTERS = (K28_5, K28_1, K27_7, K29_7)
# An invalid 10-bit symbol of neutral disparity, written 200 in lanes.txt. The receiver sees a
# code error, as for a character that failed to decode (None).
INVALID = 0x200

CHARACTERS_PER_PERIOD = 250
MAX_LANE_STUBS = 60
DATA_LANES = 12
LAYERS = 6
BANK_SIZE = 14336
SWEEP_ADDRESSES = 448
ENGINES = 16
ROAD_CAP = 64
COMBINATION_CAP = 256
TRACK_CAP = 48
CONSTANTS_PER_SET = 84
SET_STRIDE = 128
SETS = 128
CONSTANT_WORDS = SETS * SET_STRIDE

CONFIG_DEFAULTS = {
    "LATENCY": 813,
    "CHI2_CUT_6": 2048,
    "CHI2_CUT_5": 1536,
    "DUP_SHARE": 3,
    "SKEW_WINDOW": 16,
}


def field(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_unsigned(value, bits):
    if not -(1 << (bits - 1)) <= value < (1 << bits):
        raise ValueError(f"{value} does not fit in {bits} bits")
    return value & ((1 << bits) - 1)


# stub word

def pack_stub(phi, z, bend=0):
    if not 0 <= phi < 4096 or not 0 <= z < 1024:
        raise ValueError(f"stub coordinate out of range: phi {phi}, z {z}")
    if not -8 <= bend < 8:
        raise ValueError(f"stub bend out of range: {bend}")
    return (phi << 20) | (z << 10) | ((bend & 0xF) << 6)


def unpack_stub(word):
    """Return (phi, z, bend) of a stub word."""
    return field(word, 31, 20), field(word, 19, 10), to_signed(field(word, 9, 6), 4)


# superstrips and Gray code

def gray_encode(binary):
    return binary ^ (binary >> 1)


def gray_decode(gray):
    binary = gray
    shift = gray >> 1
    while shift:
        binary ^= shift
        shift >>= 1
    return binary


def superstrip(phi, z):
    """Binary superstrip number b = {z[9:7], phi[11:7]}."""
    return (field(z, 9, 7) << 5) | field(phi, 11, 7)


def stub_gray(word):
    phi, z, _ = unpack_stub(word)
    return gray_encode(superstrip(phi, z))


def sector_of_gray(gray):
    """Sector {b[7:6], b[4:3]} of a reference layer's Gray code."""
    binary = gray_decode(gray)
    return (field(binary, 7, 6) << 2) | field(binary, 4, 3)


# hit bitmap

def bitmap_words(bitmap):
    """Broadcast words of a bitmap given as six 256-bit integers, 16 words of 96 bits."""
    words = []
    for cycle in range(16):
        word = 0
        for layer in range(LAYERS):
            for high in range(4):
                for low in range(4):
                    gray = (high << 6) | (cycle << 2) | low
                    if (bitmap[layer] >> gray) & 1:
                        word |= 1 << (16 * layer + 4 * high + low)
        words.append(word)
    return words


# pattern word

def pack_pattern(layers):
    """Pattern word from six (gray, dc) pairs."""
    word = 0
    for layer, (gray, dc) in enumerate(layers):
        if not 0 <= gray < 256:
            raise ValueError(f"Gray code out of range: {gray}")
        word |= ((int(bool(dc)) << 8) | gray) << (9 * layer)
    return word


def unpack_pattern(word):
    """Six (gray, dc) pairs of a pattern word."""
    return [(field(word, 9 * layer + 7, 9 * layer), field(word, 9 * layer + 8, 9 * layer + 8))
            for layer in range(LAYERS)]


def pattern_mask(word, bitmap):
    """Match mask of a pattern against a bitmap of six 256-bit integers."""
    mask = 0
    for layer, (gray, dc) in enumerate(unpack_pattern(word)):
        if (bitmap[layer] >> gray) & 1 or (dc and (bitmap[layer] >> (gray ^ 1)) & 1):
            mask |= 1 << layer
    return mask


def pattern_fires(mask):
    return bin(mask).count("1") >= 5


def bank_index(address, engine, lane):
    return 32 * address + 2 * engine + lane


def bank_position(index):
    """(address, engine, lane) of a bank index."""
    return index >> 5, (index >> 1) & 15, index & 1


# road word

def pack_road(rank, index, word, mask):
    return (mask << 74) | (word << 20) | (index << 6) | rank


def unpack_road(road):
    """Return (rank, index, word, mask) of a road word."""
    return field(road, 5, 0), field(road, 19, 6), field(road, 73, 20), field(road, 79, 74)


# combination word

def pack_combination(coords, stubs, mask, constant_set, index):
    """coords and stubs are six-element lists, zero for absent layers; coords are (phi, z)."""
    word = (index << 187) | (constant_set << 180) | (mask << 174)
    for layer in range(LAYERS):
        phi, z = coords[layer]
        word |= ((phi << 10) | z) << (22 * layer)
        word |= stubs[layer] << (7 * layer + 132)
    return word


def unpack_combination(word):
    """Return (coords, stubs, mask, set, index) of a combination word."""
    coords = [(field(word, 22 * l + 21, 22 * l + 10), field(word, 22 * l + 9, 22 * l)) for l in range(LAYERS)]
    stubs = [field(word, 7 * l + 138, 7 * l + 132) for l in range(LAYERS)]
    return coords, stubs, field(word, 179, 174), field(word, 186, 180), field(word, 194, 187)


def missing_code(mask):
    if mask == 0x3F:
        return 6
    absent = [layer for layer in range(LAYERS) if not (mask >> layer) & 1]
    if len(absent) != 1:
        raise ValueError(f"mask {mask:02x} has more than one absent layer")
    return absent[0]


def constant_set(mask, word):
    """Constant set of a combination with layer mask and road pattern word."""
    layers = unpack_pattern(word)
    reference = 2 if (mask >> 2) & 1 else 3
    return 8 * sector_of_gray(layers[reference][0]) + missing_code(mask)


# track word

def chi2_field(chi2):
    return min(chi2 >> 4, 1023)


def pack_track(rinv, phi0, cot, z0, chi2, mask):
    """Track word; chi2 is the full 20-bit value."""
    return ((to_unsigned(rinv, 12) << 52) | (to_unsigned(phi0, 12) << 40) | (to_unsigned(cot, 12) << 28)
            | (to_unsigned(z0, 12) << 16) | (chi2_field(chi2) << 6) | mask)


def unpack_track(word):
    """Return (rinv, phi0, cot, z0, chi2 field, mask) of a track word."""
    return (to_signed(field(word, 63, 52), 12), to_signed(field(word, 51, 40), 12),
            to_signed(field(word, 39, 28), 12), to_signed(field(word, 27, 16), 12),
            field(word, 15, 6), field(word, 5, 0))


# header and trailer words

HEADER_FIELDS = (
    ("event", 63, 48), ("tracks", 47, 42), ("track_ovf", 41, 41), ("comb_ovf", 40, 40),
    ("road_ovf", 39, 39), ("reset", 38, 38), ("sync_err", 37, 37), ("late", 36, 36),
    ("bad_lanes", 35, 24), ("roads", 23, 16), ("combinations", 15, 7),
)


def pack_header(event, tracks=0, track_ovf=0, comb_ovf=0, road_ovf=0, reset=0, sync_err=0,
                late=0, bad_lanes=0, roads=0, combinations=0):
    values = dict(event=event, tracks=tracks, track_ovf=track_ovf, comb_ovf=comb_ovf, road_ovf=road_ovf,
                  reset=reset, sync_err=sync_err, late=late, bad_lanes=bad_lanes, roads=roads,
                  combinations=combinations)
    word = 0
    for name, high, low in HEADER_FIELDS:
        value = int(values[name])
        if not 0 <= value < (1 << (high - low + 1)):
            raise ValueError(f"header field {name} out of range: {value}")
        word |= value << low
    return word


def unpack_header(word):
    return {name: field(word, high, low) for name, high, low in HEADER_FIELDS}


def pack_trailer(event, words, crc):
    return (event << 48) | (words << 32) | crc


def unpack_trailer(word):
    """Return (event, words, crc) of a trailer word."""
    return field(word, 63, 48), field(word, 47, 32), field(word, 31, 0)


# core-side stream word

def pack_stream_stub(stub):
    return stub & 0xFFFFFFFF


def pack_stream_end(event, bad0=0, bad1=0):
    return (1 << 32) | (event << 16) | (bad1 << 1) | bad0


def unpack_stream_word(word):
    """('stub', stub word) or ('end', event, bad0, bad1)."""
    if (word >> 32) & 1:
        return ("end", field(word, 31, 16), field(word, 0, 0), field(word, 1, 1))
    return ("stub", word & 0xFFFFFFFF)


# CRCs

def crc16_ccitt_false(data):
    crc = 0xFFFF
    for byte in data:
        crc ^= byte << 8
        for _ in range(8):
            crc = ((crc << 1) ^ 0x1021) if crc & 0x8000 else (crc << 1)
            crc &= 0xFFFF
    return crc


def crc32_mpeg2(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte << 24
        for _ in range(8):
            crc = ((crc << 1) ^ 0x04C11DB7) if crc & 0x80000000 else (crc << 1)
            crc &= 0xFFFFFFFF
    return crc


def word_bytes(word, count):
    return [(word >> (8 * (count - 1 - i))) & 0xFF for i in range(count)]


# 8b/10b code, symbols as integers with bit a at bit 9 and bit j at bit 0

_SIX_BITS = [  # abcdei for running disparity -1, EDCBA = 0..31
    0b100111, 0b011101, 0b101101, 0b110001, 0b110101, 0b101001, 0b011001, 0b111000,
    0b111001, 0b100101, 0b010101, 0b110100, 0b001101, 0b101100, 0b011100, 0b010111,
    0b011011, 0b100011, 0b010011, 0b110010, 0b001011, 0b101010, 0b011010, 0b111010,
    0b110011, 0b100110, 0b010110, 0b110110, 0b001110, 0b101110, 0b011110, 0b101011,
]
_K28_SIX_BITS = 0b001111
_FOUR_BITS_DATA = [0b1011, 0b1001, 0b0101, 0b1100, 0b1101, 0b1010, 0b0110, 0b1110]  # fghj, disparity -1
_FOUR_BITS_A7 = 0b0111
_FOUR_BITS_CONTROL = [  # fghj for running disparity -1 and +1 at the sub-block
    (0b1011, 0b0100), (0b0110, 0b1001), (0b1010, 0b0101), (0b1100, 0b0011),
    (0b1101, 0b0010), (0b0101, 0b1010), (0b1001, 0b0110), (0b0111, 0b1000),
]
VALID_CONTROL = {0x100 | (y << 5) | 28 for y in range(8)} | {0x1F7, 0x1FB, 0x1FD, 0x1FE}


def _disparity(code, bits):
    ones = bin(code).count("1")
    return 2 * ones - bits


def _sub_block(code_minus, bits, running):
    """Pick the sub-block for the running disparity, complementing where the code is unbalanced."""
    if running < 0:
        code = code_minus
    else:
        balanced = _disparity(code_minus, bits) == 0
        special = code_minus in (0b111000, 0b1100)
        code = code_minus if balanced and not special else code_minus ^ ((1 << bits) - 1)
    disparity = _disparity(code, bits)
    return code, (running if disparity == 0 else (1 if disparity > 0 else -1))


def encode_8b10b(character, running=-1):
    """Encode a 9-bit character (0x1xx control); return (symbol, running disparity)."""
    control = character >> 8
    byte = character & 0xFF
    low, high = byte & 0x1F, byte >> 5
    if control and character not in VALID_CONTROL:
        raise ValueError(f"not a control character: {character:03x}")
    six_minus = _K28_SIX_BITS if control and low == 28 else _SIX_BITS[low]
    six, running = _sub_block(six_minus, 6, running)
    if control:
        four = _FOUR_BITS_CONTROL[high][running > 0]
        disparity = _disparity(four, 4)
        return (six << 4) | four, (running if disparity == 0 else (1 if disparity > 0 else -1))
    if high == 7 and ((running < 0 and low in (17, 18, 20)) or (running > 0 and low in (11, 13, 14))):
        four_minus = _FOUR_BITS_A7
    else:
        four_minus = _FOUR_BITS_DATA[high]
    four, running = _sub_block(four_minus, 4, running)
    return (six << 4) | four, running


def _decode_table():
    table = {}
    for running in (-1, 1):
        for character in list(range(256)) + sorted(VALID_CONTROL):
            symbol, after = encode_8b10b(character, running)
            table[(running, symbol)] = (character, after)
    return table


_DECODE = _decode_table()


class CodeError(ValueError):
    pass


def decode_8b10b(symbol, running=-1):
    """Decode a symbol; return (character, running disparity) or raise CodeError."""
    try:
        return _DECODE[(running, symbol)]
    except KeyError:
        raise CodeError(f"symbol {symbol:03x} invalid at running disparity {running:+d}") from None


def encode_characters(characters, running=-1):
    symbols = []
    for character in characters:
        symbol, running = encode_8b10b(character, running)
        symbols.append(symbol)
    return symbols, running


def decode_symbols(symbols, running=-1):
    """Decode a symbol list; code errors give None and the running disparity is resynchronized."""
    characters = []
    for symbol in symbols:
        try:
            character, running = decode_8b10b(symbol, running)
        except CodeError:
            try:
                character, running = decode_8b10b(symbol, -running)
            except CodeError:
                pass
            character = None
        characters.append(character)
    return characters, running


def symbol_bits(symbol):
    """Serial bits of a symbol in the order sent, a first."""
    return [(symbol >> (9 - i)) & 1 for i in range(10)]


# input lane and sync frames

def build_lane_frame(event, stubs, bad_crc=False, count=None):
    """Characters of one lane's frame; count overrides the trailer's stub count."""
    if len(stubs) > MAX_LANE_STUBS:
        raise ValueError(f"{len(stubs)} stubs exceed the lane's {MAX_LANE_STUBS}")
    count = len(stubs) if count is None else count
    data = word_bytes(event, 2)
    for stub in stubs:
        data += word_bytes(stub, 4)
    characters = [K27_7] + data
    characters += [K28_5] * (246 - len(characters))
    crc = crc16_ccitt_false(data + [count])
    if bad_crc:
        crc ^= 0x0001
    characters += [K29_7, count] + word_bytes(crc, 2)
    assert len(characters) == CHARACTERS_PER_PERIOD
    return characters


def idle_frame():
    return [K28_5] * CHARACTERS_PER_PERIOD


def build_sync_frame(event):
    return [K28_1] + word_bytes(event, 2) + [K28_5] * (CHARACTERS_PER_PERIOD - 3)


def parse_lane_frame(characters):
    """Parse one period of a data lane.

    Returns a dict with header (K27.7 at position 0), event, stubs (as received), count,
    crc, crc_ok, count_ok and errors (a list of strings, empty for a good frame).
    Characters that failed to decode are None or INVALID.
    """
    result = dict(header=False, event=None, stubs=[], count=None, crc=None, crc_ok=False,
                  count_ok=False, errors=[])
    if len(characters) != CHARACTERS_PER_PERIOD or characters[0] != K27_7:
        result["errors"].append("no header")
        return result
    result["header"] = True
    if any(c is None or c == INVALID for c in characters):
        result["errors"].append("code error")
    if any(c is None or c >> 8 for c in characters[1:3]):
        result["errors"].append("bad event number")
        return result
    result["event"] = (characters[1] << 8) | characters[2]
    position = 3
    data = list(characters[1:3])
    while position + 4 <= 246 and all(c is not None and not c >> 8 for c in characters[position:position + 4]):
        stub = 0
        for c in characters[position:position + 4]:
            stub = (stub << 8) | c
        result["stubs"].append(stub)
        data += characters[position:position + 4]
        position += 4
    if any(c != K28_5 for c in characters[position:246]):
        result["errors"].append("bad fill")
    trailer = characters[246:250]
    if trailer[0] != K29_7 or any(c is None or c >> 8 for c in trailer[1:]):
        result["errors"].append("bad trailer")
        return result
    result["count"] = trailer[1]
    result["crc"] = (trailer[2] << 8) | trailer[3]
    result["crc_ok"] = crc16_ccitt_false(data + [trailer[1]]) == result["crc"]
    result["count_ok"] = result["count"] == len(result["stubs"])
    if not result["crc_ok"]:
        result["errors"].append("crc")
    if not result["count_ok"]:
        result["errors"].append("count")
    return result


def parse_sync_frame(characters):
    """Event number of a sync frame, or None without a boundary."""
    if characters[0] != K28_1 or any(c is None or c >> 8 for c in characters[1:3]):
        return None
    return (characters[1] << 8) | characters[2]


def merge_lanes(lane0, lane1):
    """Merged order A0, B0, A1, B1, ... of two lanes' stub lists, with (lane, position) of each."""
    merged = []
    for position in range(max(len(lane0), len(lane1))):
        if position < len(lane0):
            merged.append((lane0[position], 0, position))
        if position < len(lane1):
            merged.append((lane1[position], 1, position))
    return merged


# output frame

def frame_crc(words):
    data = []
    for word in words:
        data += word_bytes(word, 8)
    return crc32_mpeg2(data)


def build_output_frame(header, tracks):
    """Frame words: header word, track words and the trailer with its CRC-32."""
    words = [header] + list(tracks)
    event = field(header, 63, 48)
    return words + [pack_trailer(event, len(words) + 1, frame_crc(words))]


def flagged_empty_frame(event, reset=0, late=0, sync_err=0, bad_lanes=0):
    """Frame of an event sent without tracks because of a reset or a late result."""
    return build_output_frame(pack_header(event, reset=reset, late=late, sync_err=sync_err,
                                          bad_lanes=bad_lanes), [])


def output_lane_characters(words):
    """Characters of the two output lanes from the frame start, each K27.7 then its words."""
    lanes = [[K27_7], [K27_7]]
    for index, word in enumerate(words):
        lanes[index % 2] += word_bytes(word, 8)
    return lanes


def parse_output_lanes(lane0, lane1):
    """Frame words back from the two output lanes' characters, each starting at K27.7."""
    lanes = []
    for characters in (lane0, lane1):
        if not characters or characters[0] != K27_7:
            raise ValueError("output lane does not start with K27.7")
        data = []
        for c in characters[1:]:
            if c is None or c >> 8:
                break
            data.append(c)
        lanes.append([int.from_bytes(bytes(data[i:i + 8]), "big") for i in range(0, len(data) - 7, 8)])
    words = []
    for index in range(len(lanes[0]) + len(lanes[1])):
        lane = lanes[index % 2]
        if index // 2 >= len(lane):
            break
        words.append(lane[index // 2])
    return words


# text form of characters

def character_text(character):
    return f"{character:03x}"


def parse_character_text(text):
    value = int(text, 16)
    if not 0 <= value < 0x200 and value != INVALID:
        raise ValueError(f"character out of range: {text}")
    return value
