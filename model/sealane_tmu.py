# Sealane-TMU reference model

import argparse
import random
import sys
from pathlib import Path

ADDRESS_MASK = (1 << 48) - 1
WORD_MASK = (1 << 64) - 1
SETS = 128
FILL_LIMIT = 4


def color_word(aligned_address, salt):
    """Color memory of the testbench: a hash of the aligned 64-bit word address."""
    z = ((aligned_address & ADDRESS_MASK) ^ salt) & WORD_MASK
    z = (z + 0x9E3779B97F4A7C15) & WORD_MASK
    z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & WORD_MASK
    z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & WORD_MASK
    return z ^ (z >> 31)


def color_value(address, color_64, colors):
    word = colors(address & ~7 & ADDRESS_MASK)
    if color_64:
        return word
    if address & 4:
        return word >> 32
    return word & 0xFFFFFFFF


def field(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


class Descriptor:
    def __init__(self):
        self.words = [0] * 5
        self.written = False

    @property
    def mask_base(self):
        return field(self.words[0], 47, 6) << 6

    @property
    def mask_tile_pitch(self):
        return field(self.words[0], 63, 48)

    @property
    def mask_slice_stride(self):
        return field(self.words[1], 39, 6) << 6

    @property
    def count(self):
        return (2, 4, 8, 8)[field(self.words[1], 41, 40)]

    @property
    def color_64(self):
        return field(self.words[1], 42, 42)

    @property
    def color_base(self):
        return field(self.words[2], 47, 0)

    @property
    def plane_stride(self):
        return field(self.words[3], 39, 0)

    @property
    def color_row_pitch(self):
        return field(self.words[3], 63, 40)

    @property
    def color_slice_stride(self):
        return field(self.words[4], 39, 0)


def group_beat(x, y, slice_index, desc, reserved=0):
    reserved_mask = ((1 << 128) - 1) ^ ((1 << 127) | (0x3FFF) | (0x3FFF << 16) | (0x7FF << 32) | (7 << 48))
    return (reserved & reserved_mask) | x | (y << 16) | (slice_index << 32) | (desc << 48)


def config_beat(desc, word, value, reserved=0):
    reserved_mask = ((1 << 127) - 1) ^ (WORD_MASK | (7 << 64) | (7 << 68))
    return (1 << 127) | (reserved & reserved_mask) | value | (word << 64) | (desc << 68)


def aligned_position(x, y, count):
    if count == 8:
        return x, y
    if count == 4:
        return x & ~1, y
    return x & ~1, y & ~1


def lane_pixel_sample(count, lane):
    if count == 8:
        return 0, lane
    if count == 4:
        return lane // 4, lane % 4
    return lane // 2, lane % 2


def pixel_offset(count, pixel):
    if count == 8:
        return 0, 0
    if count == 4:
        return pixel, 0
    return pixel % 2, pixel // 2


def mask_line_address(desc, x, y, slice_index):
    total = (desc.mask_base + slice_index * desc.mask_slice_stride
             + (y >> 2) * desc.mask_tile_pitch * 64 + (x >> 2) * 64)
    return total & ADDRESS_MASK


def color_address(desc, x, y, slice_index, fragment):
    size = 8 if desc.color_64 else 4
    total = (desc.color_base + fragment * desc.plane_stride + slice_index * desc.color_slice_stride
             + y * desc.color_row_pitch + x * size)
    return total & ADDRESS_MASK


def pixel_mask(line, x, y):
    index = 4 * (y % 4) + (x % 4)
    return (line >> (32 * index)) & 0xFFFFFFFF


class MaskCache:
    """Two ways of 128 sets with LRU, as seen in request order."""

    def __init__(self):
        self.keys = [[None, None] for _ in range(SETS)]
        self.valid = [[False, False] for _ in range(SETS)]
        self.lines = [[0, 0] for _ in range(SETS)]
        self.replace = [0] * SETS

    def invalidate(self):
        self.valid = [[False, False] for _ in range(SETS)]

    def lookup(self, set_index, key):
        for way in range(2):
            if self.valid[set_index][way] and self.keys[set_index][way] == key:
                self.replace[set_index] = 1 - way
                return self.lines[set_index][way]
        return None

    def allocate(self, set_index, key, line):
        way = self.replace[set_index]
        self.keys[set_index][way] = key
        self.valid[set_index][way] = True
        self.lines[set_index][way] = line
        self.replace[set_index] = 1 - way


class GroupResult:
    def __init__(self):
        self.fill = None
        self.fetches = []
        self.sample = 0
        self.pairs = []


class SealaneTmu:
    """Order-level model: requests in, fill requests, color fetches and sample beats out.

    memory maps a line address to its 512-bit line; colors maps an aligned 64-bit
    word address to its word, by default the testbench's hash of the address.

    Victims are taken by LRU in request order, as the block takes them, so the fill
    requests follow from the request order alone.
    """

    def __init__(self, memory, salt=0, colors=None):
        self.memory = memory
        self.colors = colors if colors else (lambda aligned: color_word(aligned, salt))
        self.descriptors = [Descriptor() for _ in range(8)]
        self.cache = MaskCache()
        self.fills = []
        self.fetches = []
        self.samples = []

    def reset(self):
        for desc in self.descriptors:
            desc.written = False
        self.cache.invalidate()

    def request(self, beat):
        if beat >> 127:
            self.configure(beat)
            return None
        return self.group(beat)

    def configure(self, beat):
        value = beat & WORD_MASK
        word = field(beat, 66, 64)
        desc = self.descriptors[field(beat, 70, 68)]
        if word < 5:
            desc.words[word] = value
            desc.written = True
        self.cache.invalidate()

    def group(self, beat):
        result = GroupResult()
        x = field(beat, 13, 0)
        y = field(beat, 29, 16)
        slice_index = field(beat, 42, 32)
        desc_index = field(beat, 50, 48)
        desc = self.descriptors[desc_index]
        if not desc.written:
            self.samples.append(0)
            return result
        count = desc.count
        ax, ay = aligned_position(x, y, count)
        tx, ty = ax >> 2, ay >> 2
        line_address = mask_line_address(desc, ax, ay, slice_index)
        key = (desc_index, slice_index, tx, ty)
        set_index = ((ty & 7) << 4) | (tx & 15)
        line = self.cache.lookup(set_index, key)
        if line is None:
            if line_address not in self.memory:
                raise KeyError(f"mask line {line_address:#x} is not in the memory")
            line = self.memory[line_address]
            self.cache.allocate(set_index, key, line)
            self.fills.append(line_address)
            result.fill = line_address

        lane_pair = []
        for lane in range(8):
            pixel, sample = lane_pixel_sample(count, lane)
            dx, dy = pixel_offset(count, pixel)
            fragment = field(pixel_mask(line, ax + dx, ay + dy), 4 * sample + 3, 4 * sample)
            if fragment >= count:
                lane_pair.append(None)
                continue
            pair = (pixel, fragment)
            if pair not in result.pairs:
                result.pairs.append(pair)
            lane_pair.append(result.pairs.index(pair))

        addresses = []
        for pixel, fragment in result.pairs:
            dx, dy = pixel_offset(count, pixel)
            addresses.append(color_address(desc, ax + dx, ay + dy, slice_index, fragment))
        for first in range(0, len(addresses), 4):
            chunk = addresses[first:first + 4]
            lanes = (1 << len(chunk)) - 1
            result.fetches.append((lanes, chunk + [0] * (4 - len(chunk))))

        sample = 0
        for lane, pair in enumerate(lane_pair):
            if pair is not None:
                sample |= color_value(addresses[pair], desc.color_64, self.colors) << (64 * lane)
        result.sample = sample
        self.fetches.extend(result.fetches)
        self.samples.append(sample)
        return result


def pack_sample_pins(sample):
    """Sample port order: bit b of lane k at pin 8b+k."""
    pins = 0
    for lane in range(8):
        word = (sample >> (64 * lane)) & WORD_MASK
        for bit in range(64):
            if (word >> bit) & 1:
                pins |= 1 << (8 * bit + lane)
    return pins


# Case generation

def random_pixel_mask(rng, count):
    mask = 0
    empty = rng.random() < 0.1
    few = [rng.randrange(count) for _ in range(rng.randrange(1, 3))]
    many = rng.random() < 0.5
    for sample in range(8):
        if empty:
            nibble = rng.randrange(count, 16) if sample < count else rng.randrange(16)
        elif rng.random() < 0.85:
            nibble = rng.randrange(count) if many else rng.choice(few)
        else:
            nibble = rng.randrange(16)
        mask |= nibble << (4 * sample)
    return mask


def random_line(rng, count):
    line = 0
    for pixel in range(16):
        line |= random_pixel_mask(rng, count) << (32 * pixel)
    return line


def random_descriptor_words(rng, samples_code, color_64, mask_base, color_base):
    word0 = (rng.randrange(1, 1 << 16) << 48) | (mask_base & 0xFFFFFFFFFFC0) | rng.randrange(64)
    word1 = ((rng.getrandbits(21) << 43) | (color_64 << 42) | (samples_code << 40)
             | (rng.getrandbits(34) << 6) | rng.randrange(64))
    word2 = (rng.getrandbits(16) << 48) | color_base
    word3 = (rng.getrandbits(24) << 40) | rng.getrandbits(40)
    word4 = (rng.getrandbits(24) << 40) | rng.getrandbits(40)
    return [word0, word1, word2, word3, word4]


def generate_basic(rng):
    """Mixed case: every mode and color size, nulls, empty groups, mid-stream configuration."""
    requests = []
    memory = {}
    descriptors = [Descriptor() for _ in range(8)]

    def configure(desc_index, word, value):
        requests.append(config_beat(desc_index, word, value, rng.getrandbits(128)))
        if word < 5:
            descriptors[desc_index].words[word] = value
            descriptors[desc_index].written = True

    setups = [
        (2, 1, 0x0000_1000_0000, 0x0100_0000_0000),
        (1, 0, 0x0000_2000_0000, 0x0200_0000_0004),
        (0, 1, 0x0000_3000_0000, 0x0300_0000_0002),
        (3, 0, 0x0000_4000_0000, 0xFFFF_FFFF_F000),
        (0, 0, 0x0000_5000_0000, 0x0500_0000_0000),
        (1, 1, 0x0000_6000_0000, 0x0600_0000_0008),
    ]
    for desc_index, (code, c64, mask_base, color_base) in enumerate(setups):
        for word, value in enumerate(random_descriptor_words(rng, code, c64, mask_base, color_base)):
            configure(desc_index, word, value)

    epoch_owner = {}
    epoch_sets = {}

    def new_epoch():
        epoch_owner.clear()
        epoch_sets.clear()

    def pick_group(desc_index):
        desc = descriptors[desc_index]
        used = [key for key in epoch_owner.values() if key[0] == desc_index]
        if used and rng.random() < 0.6:
            _, slice_index, tx, ty = rng.choice(used)
            return 4 * tx + rng.randrange(4), 4 * ty + rng.randrange(4), slice_index
        for _ in range(100):
            if rng.random() < 0.1:
                x, y, slice_index = rng.randrange(1 << 14), rng.randrange(1 << 14), rng.randrange(1 << 11)
            else:
                x, y, slice_index = rng.randrange(64), rng.randrange(32), rng.randrange(3)
            if not desc.written:
                return x, y, slice_index
            ax, ay = aligned_position(x, y, desc.count)
            key = (desc_index, slice_index, ax >> 2, ay >> 2)
            set_index = (((ay >> 2) & 7) << 4) | ((ax >> 2) & 15)
            address = mask_line_address(desc, ax, ay, slice_index)
            keys_in_set = epoch_sets.setdefault(set_index, set())
            if epoch_owner.get(address, key) != key:
                continue
            if key not in keys_in_set and len(keys_in_set) >= 2:
                continue
            keys_in_set.add(key)
            epoch_owner[address] = key
            if address not in memory:
                memory[address] = random_line(rng, desc.count)
            return x, y, slice_index
        raise RuntimeError("no free tile found")

    for index in range(360):
        roll = rng.random()
        if index in (120, 240):
            desc_index = rng.randrange(6)
            code = rng.randrange(4)
            c64 = rng.randrange(2)
            words = random_descriptor_words(rng, code, c64, 0x0000_7000_0000 + index * 0x100000,
                                            0x0700_0000_0000 + index * 4)
            for word in rng.sample(range(5), 5):
                configure(desc_index, word, words[word])
            new_epoch()
        elif index == 300:
            configure(7, rng.randrange(5, 8), rng.getrandbits(64))
            new_epoch()
        if roll < 0.04:
            x, y, slice_index = pick_group(6)
            requests.append(group_beat(x, y, slice_index, 6, rng.getrandbits(128)))
        else:
            desc_index = rng.randrange(6)
            x, y, slice_index = pick_group(desc_index)
            requests.append(group_beat(x, y, slice_index, desc_index, rng.getrandbits(128)))
    return requests, memory


CASES = {"basic": generate_basic}


def write_hex(path, width_bits, entries, command):
    digits = (width_bits + 3) // 4
    with open(path, "w") as handle:
        handle.write(f"// generated by {command}\n")
        handle.write(f"{len(entries):0{digits}x}\n")
        for entry in entries:
            handle.write(f"{entry:0{digits}x}\n")


def write_case(name, seed, out_dir):
    rng = random.Random(seed)
    salt = rng.getrandbits(64)
    requests, memory = CASES[name](rng)
    model = SealaneTmu(memory, salt)
    for beat in requests:
        model.request(beat)

    command = f"python3 -m model.sealane_tmu --case {name} --seed {seed} --out {out_dir}"
    out = Path(out_dir)
    out.mkdir(parents=True, exist_ok=True)
    prefix = out / name
    write_hex(f"{prefix}_param.hex", 64, [salt], command)
    write_hex(f"{prefix}_req.hex", 128, requests, command)
    write_hex(f"{prefix}_mask.hex", 560, [(address << 512) | line for address, line in sorted(memory.items())], command)
    write_hex(f"{prefix}_fill.hex", 48, model.fills, command)
    fetch_entries = []
    for lanes, addresses in model.fetches:
        entry = lanes << 192
        for lane, address in enumerate(addresses):
            entry |= address << (48 * lane)
        fetch_entries.append(entry)
    write_hex(f"{prefix}_fetch.hex", 196, fetch_entries, command)
    write_hex(f"{prefix}_sample.hex", 512, [pack_sample_pins(s) for s in model.samples], command)
    groups = sum(1 for beat in requests if not beat >> 127)
    print(f"case {name}: {len(requests)} requests, {groups} groups, {len(model.fills)} fills, "
          f"{len(model.fetches)} fetches, {len(memory)} mask lines")


# Self-test on hand-worked cases

def self_test():
    failures = 0

    def check(label, got, expected):
        nonlocal failures
        if got == expected:
            print(f"pass  {label}")
        else:
            failures += 1
            print(f"FAIL  {label}: got {got!r}, expected {expected!r}")

    salt = 0x0123_4567_89AB_CDEF

    # 4x, 32-bit colors, slice 2
    line = (0x00000010 << (32 * 4)) | (0x0000FF21 << (32 * 5))
    memory = {0x21240: line}
    model = SealaneTmu(memory, salt)
    setup = [0x0004_0000_0000_1000, (1 << 40) | 0x10000, 0x10_0000,
             (0x200 << 40) | 0x4000, 0x8_0000]
    for word, value in enumerate(setup):
        model.request(config_beat(0, word, value))
    result = model.request(group_beat(5, 9, 2, 0))
    check("4x fill address", result.fill, 0x21240)
    check("4x unique pairs", result.pairs, [(0, 0), (0, 1), (1, 1), (1, 2)])
    check("4x fetch", result.fetches, [(0xF, [0x201210, 0x205210, 0x205214, 0x209214])])
    lanes = [(result.sample >> (64 * lane)) & WORD_MASK for lane in range(8)]
    check("4x lane 0 lower half", lanes[0], color_word(0x201210, salt) & 0xFFFFFFFF)
    check("4x lanes 2 and 3 repeat lane 0", (lanes[2], lanes[3]), (lanes[0], lanes[0]))
    check("4x lane 4 odd pixel upper half", lanes[4], color_word(0x205210, salt) >> 32)
    check("4x lane 5", lanes[5], color_word(0x209210, salt) >> 32)
    check("4x lanes without fragment", (lanes[6], lanes[7]), (0, 0))
    result = model.request(group_beat(4, 8, 2, 0))
    check("second group in the tile hits", result.fill, None)

    # configuration word 5 writes nothing but invalidates
    model.request(config_beat(0, 5, 0xFFFF))
    result = model.request(group_beat(5, 9, 2, 0))
    check("refill after word 5", result.fill, 0x21240)
    check("word 5 left the descriptor", model.descriptors[0].color_base, 0x10_0000)

    # 8x code 3, 64-bit colors, five fragments, wrap at 2^48
    memory[0x40] = 0x01234444 << (32 * 3)
    setup = [0x0000_0000_0000_0000, (3 << 40) | (1 << 42), ADDRESS_MASK - 7,
             (0x1000 << 40) | 0x100, 0]
    for word, value in enumerate(setup):
        model.request(config_beat(1, word, value))
    result = model.request(group_beat(7, 0, 0, 1))
    check("8x fill address", result.fill, 0x40)
    check("8x five pairs in lane order", result.pairs, [(0, 4), (0, 3), (0, 2), (0, 1), (0, 0)])
    check("8x two fetches with address wrap",
          result.fetches, [(0xF, [0x430, 0x330, 0x230, 0x130]), (0x1, [0x30, 0, 0, 0])])
    check("8x lane 7 fragment 0", (result.sample >> (64 * 7)) & WORD_MASK, color_word(0x30, salt))

    # 2x quad at (7, 3) aligns to (6, 2), 64-bit, pixel masks at 10, 11, 14, 15
    memory[0x1040] = ((0x11 << 320) | (0xF0 << 352) | (0x00 << 448) | (0xFF << 480))
    setup = [0x0000_0000_0000_1000, (0 << 40) | (1 << 42), 0x8000, (0x100 << 40) | 0x10000, 0]
    for word, value in enumerate(setup):
        model.request(config_beat(2, word, value))
    result = model.request(group_beat(7, 3, 0, 2))
    check("2x fill address", result.fill, 0x1040)
    check("2x pairs", result.pairs, [(0, 1), (1, 0), (2, 0)])
    check("2x fetch", result.fetches, [(0x7, [0x18230, 0x8238, 0x8330, 0])])
    lanes = [(result.sample >> (64 * lane)) & WORD_MASK for lane in range(8)]
    check("2x lane 3 has no fragment", lanes[3], 0)
    check("2x lanes 6 and 7 have no fragment", (lanes[6], lanes[7]), (0, 0))

    # never written descriptor
    result = model.request(group_beat(1, 1, 0, 6))
    check("null group", (result.fill, result.fetches, result.sample), (None, [], 0))

    # LRU: a third tile in set 0 evicts the least recently used one
    memory[0x2000] = 0
    memory[0x2400] = 0
    memory[0x2800] = 0
    setup = [0x0000_0000_0000_2000 | (16 << 48), (1 << 40) | 0x400, 0, 0, 0]
    for word, value in enumerate(setup):
        model.request(config_beat(3, word, value))
    fills = [model.request(group_beat(0, 0, s, 3)).fill for s in (0, 1, 0, 2, 1, 0)]
    check("LRU order of fills", fills, [0x2000, 0x2400, None, 0x2800, 0x2400, 0x2000])

    # reset forgets descriptors but keeps their words
    model.reset()
    result = model.request(group_beat(5, 9, 2, 0))
    check("group after reset is null", (result.fill, result.sample), (None, 0))
    model.request(config_beat(0, 2, 0x10_0000))
    result = model.request(group_beat(5, 9, 2, 0))
    check("kept words after reset", result.fetches, [(0xF, [0x201210, 0x205210, 0x205214, 0x209214])])

    # sample pin order
    check("sample pin order", pack_sample_pins((1 << 64) | (1 << (64 * 7 + 63))), (1 << 1) | (1 << (8 * 63 + 7)))

    print(f"{failures} failed" if failures else "self-test passed")
    return failures


def main(argv=None):
    parser = argparse.ArgumentParser(description="Sealane-TMU reference model")
    parser.add_argument("--self-test", action="store_true", help="check hand-worked cases")
    parser.add_argument("--case", choices=sorted(CASES), help="write a case for the testbench")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", default="tests/cases")
    args = parser.parse_args(argv)
    if args.self_test:
        return 1 if self_test() else 0
    if args.case:
        write_case(args.case, args.seed, args.out)
        return 0
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
