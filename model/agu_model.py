#!/usr/bin/env python3
# Bootes-AGU functional model

import argparse
import json
import random
import sys

BLOCKS = 4096
TILE_BLOCKS = 32
BEAT_LANES = 4
ADDRESS_MASK = BLOCKS - 1

ERROR_KINDS = ("parity", "sparity", "token", "nan", "scale")


def parity32(value):
    return bin(value & 0xFFFFFFFF).count("1") & 1


def make_scale_word(data, scale, token_index, inject=0):
    element_parity = 0
    for group in range(8):
        element_parity |= parity32(data >> (32 * group)) << group
    if inject & 1:
        element_parity ^= 0xFF

    low = (scale & 0xFF) | ((token_index & 0xFFF) << 8)
    word_parity = parity32(low & 0xFFFFF)
    if inject & 2:
        word_parity ^= 1

    return low | (element_parity << 20) | (word_parity << 28)


def scale_ok(word):
    parity_good = parity32(word & 0xFFFFF) == (word >> 28) & 1
    return parity_good and (word & 0xFF) != 255


def decode_entry(word):
    token = word & 0xFFF
    first = (word >> 12) & 0x7F
    count = ((word >> 19) & 0x7F) + 1
    last = (word >> 31) & 1
    return token, first, count, bool(last)


def encode_entry(token, first, count, last):
    assert 0 <= token < 4096 and 0 <= first < 128 and 1 <= count <= 128
    return token | (first << 12) | ((count - 1) << 19) | (int(last) << 31)


def to_signed4(value):
    value &= 0xF
    return value - 16 if value & 8 else value


class Memory:

    def __init__(self):
        self.data = [None] * BLOCKS
        self.word = [None] * BLOCKS

    def write(self, address, data, scale, token_shift, inject=0):
        address &= ADDRESS_MASK
        self.data[address] = data & ((1 << 256) - 1)
        self.word[address] = make_scale_word(data, scale, address >> token_shift, inject)

    def read(self, address):
        if self.data[address] is None:
            raise ValueError("block 0x%03x read before it was written" % address)
        return self.data[address], self.word[address]


# Rescale one E4M3 byte by 2^d; returns (byte, nan)
def rescale_byte(byte, shift):
    sign = byte >> 7
    exponent = (byte >> 3) & 0xF
    mantissa = byte & 7
    if exponent == 15 and mantissa == 7:
        return 0, True

    significand = mantissa if exponent == 0 else 8 + mantissa
    t = max(exponent, 1) - 10 + shift
    if t >= 0:
        magnitude = min(significand << t, 127)
    else:
        drop = -t
        magnitude = significand >> drop
        remainder = significand - (magnitude << drop)
        half = 1 << (drop - 1)
        if remainder > half or (remainder == half and magnitude & 1):
            magnitude += 1

    if sign and magnitude:
        return (-magnitude) & 0xFF, False
    return magnitude, False


# Check and rescale one block; returns (data, error flag, set of error kinds)
def gather_block(data, word, expected_token, tile_scale, bias):
    kinds = set()
    for group in range(8):
        if parity32(data >> (32 * group)) != (word >> (20 + group)) & 1:
            kinds.add("parity")
    if parity32(word & 0xFFFFF) != (word >> 28) & 1:
        kinds.add("sparity")
    if (word >> 8) & 0xFFF != expected_token:
        kinds.add("token")
    scale = word & 0xFF
    if scale == 255:
        kinds.add("scale")
    if kinds:
        return 0, True, kinds

    shift = scale - tile_scale + bias
    result = 0
    nan = False
    for lane in range(32):
        byte, lane_nan = rescale_byte((data >> (8 * lane)) & 0xFF, shift)
        nan |= lane_nan
        result |= byte << (8 * lane)
    if nan:
        kinds.add("nan")
    return result, nan, kinds


class StreamBlock:
    __slots__ = ("index", "entry", "offset", "position", "address", "token",
                 "slice", "bank", "row", "tile", "beat", "lane",
                 "tile_last", "beat_last", "list_last")


# Expand token entries into the block stream with positions, tiles and beats
def expand_stream(entries, token_shift):
    blocks = []
    position = 0
    for entry_index, word in enumerate(entries):
        token, first, count, last = decode_entry(word)
        for offset in range(count):
            block = StreamBlock()
            block.index = len(blocks)
            block.entry = entry_index
            block.offset = offset
            block.position = position
            block.address = ((token << token_shift) + first + offset) & ADDRESS_MASK
            block.token = token
            block.slice = block.address & 3
            block.bank = (block.address >> 2) & 3
            block.row = block.address >> 4
            block.tile = position // TILE_BLOCKS
            block.lane = position % BEAT_LANES
            block.list_last = last and offset == count - 1
            blocks.append(block)
            position += 1
        if last:
            position = -(-position // TILE_BLOCKS) * TILE_BLOCKS

    # number beats consecutively over the positions that carry blocks
    beat = -1
    previous_group = None
    for block in blocks:
        group = block.position // BEAT_LANES
        if group != previous_group:
            beat += 1
            previous_group = group
        block.beat = beat
    for index, block in enumerate(blocks):
        following = blocks[index + 1] if index + 1 < len(blocks) else None
        block.beat_last = following is None or following.beat != block.beat
        block.tile_last = following is None or following.tile != block.tile
    if blocks and not blocks[-1].list_last:
        raise ValueError("token stream does not end with a last entry")
    return blocks


class Beat:
    __slots__ = ("number", "tile", "lanes", "data", "exp", "mask", "end", "last", "error",
                 "positions")

    def line(self):
        return "%02x %x %d %d %x %0256x" % (self.exp, self.mask, self.end, self.last,
                                           self.error, self.data)


# Gather a block stream from memory into output beats
def gather(memory, entries, token_shift, bias):
    blocks = expand_stream(entries, token_shift)
    events = {kind: 0 for kind in ERROR_KINDS}
    events["overflow"] = 0

    # reduce each tile to its maximum valid scale
    tile_scale = {}
    tile_valid = {}
    for block in blocks:
        _, word = memory.read(block.address)
        tile_scale.setdefault(block.tile, 0)
        tile_valid.setdefault(block.tile, False)
        if scale_ok(word):
            tile_scale[block.tile] = max(tile_scale[block.tile], word & 0xFF)
            tile_valid[block.tile] = True

    tile_exp = {}
    tile_bad = {}
    for tile, scale in tile_scale.items():
        exponent = scale - bias
        bad = not tile_valid[tile] or exponent < 0 or exponent > 254
        tile_exp[tile] = 255 if bad else exponent
        tile_bad[tile] = bad
        events["overflow"] += int(bad)

    beats = []
    for block in blocks:
        if not beats or beats[-1].number != block.beat:
            beat = Beat()
            beat.number = block.beat
            beat.tile = block.tile
            beat.data = 0
            beat.mask = 0
            beat.error = 0
            beat.exp = tile_exp[block.tile]
            beat.end = 0
            beat.last = 0
            beat.positions = []
            beats.append(beat)
        beat = beats[-1]
        data, word = memory.read(block.address)
        lane_data, lane_error, kinds = gather_block(data, word, block.token,
                                                    tile_scale[block.tile], bias)
        for kind in kinds:
            events[kind] += 1
        if tile_bad[block.tile]:
            lane_error = True
        beat.data |= lane_data << (256 * block.lane)
        beat.mask |= 1 << block.lane
        beat.error |= int(lane_error) << block.lane
        beat.positions.append(block.position)
        beat.end |= int(block.tile_last)
        beat.last |= int(block.list_last)
    return beats, events


# Run a case: a sequence of configuration, write and list operations
def run_case(case):
    memory = Memory()
    token_shift = 0
    bias = -2
    inject = 0
    entries = []
    for operation in case["operations"]:
        if "config" in operation:
            config = operation["config"]
            token_shift = config.get("token_shift", token_shift)
            bias = config.get("rescale_bias", bias)
            inject = config.get("inject", inject)
        elif "write" in operation:
            address, data, scale = operation["write"][:3]
            memory.write(int(address, 0) if isinstance(address, str) else address,
                         int(data, 16) if isinstance(data, str) else data,
                         scale, token_shift, inject)
        elif "fill" in operation:
            fill = operation["fill"]
            generator = random.Random(fill.get("seed", 1))
            low, high = fill.get("scales", [120, 127])
            for address in range(BLOCKS):
                data = random_block(generator, fill.get("nan", False))
                memory.write(address, data, generator.randint(low, high), token_shift, inject)
        elif "tokens" in operation:
            entries.extend(int(word, 0) if isinstance(word, str) else word
                           for word in operation["tokens"])
    return gather(memory, entries, token_shift, bias)


def random_block(generator, allow_nan):
    data = 0
    for lane in range(32):
        byte = generator.randrange(256)
        while not allow_nan and (byte & 0x7F) == 0x7F:
            byte = generator.randrange(256)
        data |= byte << (8 * lane)
    return data


def random_lists(generator, minimum_blocks, token_shift=7, max_entries=8, max_count=64):
    lists = []
    total = 0
    while total < minimum_blocks:
        entries = []
        for index in range(generator.randint(1, max_entries)):
            token = generator.randrange(BLOCKS >> token_shift)
            first = generator.randrange(max(1, min(128, (1 << token_shift) - max_count)))
            count = generator.randint(1, max_count)
            entries.append((token, first, count))
            total += count
        lists.append(entries)
    words = []
    for entries in lists:
        for index, (token, first, count) in enumerate(entries):
            words.append(encode_entry(token, first, count, index == len(entries) - 1))
    return words


def main():
    parser = argparse.ArgumentParser(prog="agu_model.py")
    commands = parser.add_subparsers(dest="command", required=True)

    beats_command = commands.add_parser("beats")
    beats_command.add_argument("case")

    random_command = commands.add_parser("random")
    random_command.add_argument("--seed", type=int, default=1)
    random_command.add_argument("--blocks", type=int, default=256)
    random_command.add_argument("--token-shift", type=int, default=7)

    check_command = commands.add_parser("check")
    check_command.add_argument("--seeds", type=int, default=4)

    arguments = parser.parse_args()

    if arguments.command == "random":
        generator = random.Random(arguments.seed)
        words = random_lists(generator, arguments.blocks, arguments.token_shift)
        case = {"operations": [
            {"config": {"token_shift": arguments.token_shift, "rescale_bias": -2}},
            {"fill": {"seed": arguments.seed, "scales": [120, 127], "nan": True}},
            {"tokens": ["0x%08x" % word for word in words]},
        ]}
        json.dump(case, sys.stdout, indent=1)
        print()
        return 0

    if arguments.command == "beats":
        with open(arguments.case) as handle:
            case = json.load(handle)
        beats, events = run_case(case)
        for beat in beats:
            print(beat.line())
        print("# beats %d events %s" % (len(beats), json.dumps(events)), file=sys.stderr)
        return 0

    return self_check(arguments.seeds)


# Check the rescale rule and a few stated values
def self_check(seeds):
    failures = 0

    def expect(name, got, want):
        nonlocal failures
        status = "ok" if got == want else "FAIL"
        failures += status != "ok"
        print("%-40s %-6s got %s want %s" % (name, status, got, want))

    expect("448 at bias -2 maps to 112", rescale_byte(0x7E, -2), (112, False))
    expect("-448 at bias -2 maps to -112", rescale_byte(0xFE, -2), ((-112) & 0xFF, False))
    expect("NaN gives 0", rescale_byte(0x7F, 0), (0, True))
    expect("negative NaN gives 0", rescale_byte(0xFF, 0), (0, True))
    expect("1.0 at d=0 gives 1", rescale_byte(0x38, 0), (1, False))
    expect("1.5 at d=0 ties to 2", rescale_byte(0x3C, 0), (2, False))
    expect("2.5 at d=0 ties to 2", rescale_byte(0x42, 0), (2, False))
    expect("0.5 at d=0 ties to 0", rescale_byte(0x30, 0), (0, False))
    expect("-0.5 gives 0, not -0", rescale_byte(0xB0, 0), (0, False))
    expect("448 at d=+1 saturates to 127", rescale_byte(0x7E, 1), (127, False))
    expect("smallest subnormal at d=7", rescale_byte(0x01, 7), (0, False))
    expect("smallest subnormal at d=9", rescale_byte(0x01, 9), (1, False))
    expect("entry fields", decode_entry(encode_entry(0xABC, 0x55, 128, True)),
           (0xABC, 0x55, 128, True))

    # compare against exact rational rounding
    from fractions import Fraction
    mismatches = 0
    for byte in range(256):
        for shift in range(-20, 12):
            got, nan = rescale_byte(byte, shift)
            exponent = (byte >> 3) & 0xF
            mantissa = byte & 7
            if exponent == 15 and mantissa == 7:
                continue
            significand = mantissa if exponent == 0 else 8 + mantissa
            value = Fraction(significand) * Fraction(2) ** (max(exponent, 1) - 10 + shift)
            rounded = round(value)
            rounded = min(rounded, 127)
            if byte >> 7:
                rounded = -rounded
            mismatches += (rounded & 0xFF) != got
    expect("rescale against exact rounding", mismatches, 0)

    # expand streams and check beat structure invariants
    for seed in range(seeds):
        generator = random.Random(seed)
        words = random_lists(generator, 512)
        blocks = expand_stream(words, 7)
        bad = 0
        for previous, block in zip(blocks, blocks[1:]):
            if block.position <= previous.position:
                bad += 1
            if previous.list_last and block.position % TILE_BLOCKS:
                bad += 1
            if block.beat != previous.beat + int(previous.beat_last):
                bad += 1
        expect("stream %d positions and beats" % seed, bad, 0)

    print("self check %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
