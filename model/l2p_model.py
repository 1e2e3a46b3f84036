#!/usr/bin/env python3
"""Reference model of the map engine: line codec, re-encoder and map semantics."""

import argparse
import random
import sys

# Line format
BASE_SHIFT = 96
CODE_SHIFT = 72
PAYLOAD_BITS = 72
ENTRIES = 8
MASK32 = 0xFFFFFFFF
MASK128 = (1 << 128) - 1
CODE_WIDTHS = (0, 1, 2, 3, 4, 8, 16, 32)

# Line classes
COMPRESSED = 0
POINTER = 1
UNMAPPED = 2
MALFORMED = 3

# Opcodes
LOOKUP = 0
UPDATE = 1
EVICT = 2
CFG_READ = 4
CFG_WRITE = 5

# Response status codes
OK = 0
OK_OVERFLOW = 1
ST_UNMAPPED = 2
FULL = 3
RESET = 4
ERROR = 7

# Configuration registers
CFG_ID = 0x00
CFG_FILL_STATUS = 0x01
CFG_FREE_BLOCKS = 0x02
CFG_PARAMS = 0x03
CFG_SCRATCH = 0x04
ENGINE_ID = 0x4C325001

SLOTS = 4096
BLOCKS = 512

UNMAPPED_LINE = (0o66666666 << CODE_SHIFT)
MALFORMED_LINE = (0o66666665 << CODE_SHIFT)
WIDE = [0, 1 << 31, 1 << 30, 1 << 29, 0, 0, 0, 0]


def codes_of(line):
    return [(line >> (CODE_SHIFT + 3 * i)) & 7 for i in range(ENTRIES)]


def width_sum(codes):
    return sum(CODE_WIDTHS[c] for c in codes)


def classify(line):
    codes = codes_of(line)
    if all(c == 7 for c in codes):
        return POINTER
    if all(c == 6 for c in codes):
        return UNMAPPED
    if width_sum(codes) <= PAYLOAD_BITS:
        return COMPRESSED
    return MALFORMED


def pointer_line(block):
    return (0o77777777 << CODE_SHIFT) | (block & 0x1FF)


def pointer_block(line):
    return line & 0x1FF


def decode(line):
    """PAs of a compressed line; the base add wraps at 32 bits."""
    base = (line >> BASE_SHIFT) & MASK32
    offset = 0
    addresses = []
    for code in codes_of(line):
        width = CODE_WIDTHS[code]
        delta = (line >> offset) & ((1 << width) - 1)
        addresses.append((base + delta) & MASK32)
        offset += width
    return addresses


def code_for(delta):
    for code, width in enumerate(CODE_WIDTHS):
        if delta < (1 << width):
            return code
    raise ValueError("delta above 32 bits")


def encode(addresses):
    """Canonical compressed line of eight PAs, or None when the deltas need more than 72 bits."""
    base = min(addresses)
    codes = [code_for(a - base) for a in addresses]
    if width_sum(codes) > PAYLOAD_BITS:
        return None
    line = base << BASE_SHIFT
    offset = 0
    for i, (address, code) in enumerate(zip(addresses, codes)):
        line |= code << (CODE_SHIFT + 3 * i)
        line |= (address - base) << offset
        offset += CODE_WIDTHS[code]
    return line


def payload_bits(addresses):
    base = min(addresses)
    return width_sum([code_for(a - base) for a in addresses])


class Engine:
    """Map state as seen at the ports. Spares are not modelled, so FULL means all blocks are owned."""

    def __init__(self, pub_depth=6):
        self.pub_depth = pub_depth
        self.reset()

    def reset(self):
        self.lines = [UNMAPPED_LINE] * SLOTS
        self.blocks = {}
        self.free = list(range(BLOCKS))
        self.fill_count = 0
        self.fill_slot = 0
        self.scratch = 0

    # Blocks
    def take_block(self):
        if not self.free:
            return None
        return self.free.pop(0)

    def release_block(self, block):
        del self.blocks[block]
        self.free.append(block)

    def addresses_of(self, slot):
        line = self.lines[slot]
        kind = classify(line)
        if kind == COMPRESSED:
            return decode(line)
        if kind == POINTER:
            return list(self.blocks[pointer_block(line)])
        return None

    def count_fill(self, slot):
        self.fill_count = min(self.fill_count + 1, 0xFFFF)
        self.fill_slot = slot

    def store(self, slot, addresses):
        """Write eight PAs to a slot. Returns the status, or FULL with the slot unchanged."""
        old = self.lines[slot]
        old_block = pointer_block(old) if classify(old) == POINTER else None
        line = encode(addresses)
        if line is not None:
            if old_block is not None:
                self.release_block(old_block)
            self.lines[slot] = line
            return OK
        block = old_block if old_block is not None else self.take_block()
        if block is None:
            return FULL
        self.blocks[block] = list(addresses)
        self.lines[slot] = pointer_line(block)
        return OK_OVERFLOW

    def drop(self, slot):
        old = self.lines[slot]
        if classify(old) == POINTER:
            self.release_block(pointer_block(old))
        self.lines[slot] = UNMAPPED_LINE

    # Requests
    def lookup(self, slot, entry):
        kind = classify(self.lines[slot])
        if kind == COMPRESSED:
            return OK, decode(self.lines[slot])[entry]
        if kind == POINTER:
            return OK_OVERFLOW, self.blocks[pointer_block(self.lines[slot])][entry]
        if kind == UNMAPPED:
            return ST_UNMAPPED, 0
        return ERROR, 0

    def update(self, slot, entry, address):
        kind = classify(self.lines[slot])
        if kind == UNMAPPED:
            return ST_UNMAPPED, 0
        if kind == MALFORMED:
            return ERROR, 0
        addresses = self.addresses_of(slot)
        addresses[entry] = address & MASK32
        return self.store(slot, addresses), 0

    def evict(self, slot):
        """Returns the status and the evict beats as (plain, last, data)."""
        line = self.lines[slot]
        kind = classify(line)
        if kind == COMPRESSED:
            beats = [(0, 1, line)]
            status = OK
        elif kind == POINTER:
            addresses = self.blocks[pointer_block(line)]
            beats = [(1, 0, pack_half(addresses[0:4])), (1, 1, pack_half(addresses[4:8]))]
            status = OK_OVERFLOW
        elif kind == UNMAPPED:
            beats = [(0, 1, UNMAPPED_LINE)]
            status = ST_UNMAPPED
        else:
            beats = [(0, 1, line)]
            status = ERROR
        self.drop(slot)
        return status, beats

    def fill_line(self, slot, line):
        kind = classify(line)
        old = self.lines[slot]
        if classify(old) == POINTER:
            self.release_block(pointer_block(old))
        if kind == COMPRESSED:
            self.lines[slot] = line
        else:
            self.lines[slot] = UNMAPPED_LINE
            if kind in (POINTER, MALFORMED):
                self.count_fill(slot)

    def fill_plain(self, slot, addresses):
        if self.store(slot, addresses) == FULL:
            self.drop(slot)
            self.count_fill(slot)

    def cfg_read(self, address):
        address &= 0xFF
        if address == CFG_ID:
            return OK, ENGINE_ID
        if address == CFG_FILL_STATUS:
            return OK, (self.fill_count << 16) | self.fill_slot
        if address == CFG_FREE_BLOCKS:
            return OK, len(self.free)
        if address == CFG_PARAMS:
            return OK, self.pub_depth & 0xF
        if address == CFG_SCRATCH:
            return OK, self.scratch
        return ERROR, 0

    def cfg_write(self, address, value):
        address &= 0xFF
        if address == CFG_FILL_STATUS:
            self.fill_count = 0
            self.fill_slot = 0
            return OK, 0
        if address == CFG_SCRATCH:
            self.scratch = value & MASK32
            return OK, 0
        return ERROR, 0

    def request(self, opcode, slot, entry=0, address=0):
        if opcode == LOOKUP:
            return self.lookup(slot, entry)
        if opcode == UPDATE:
            return self.update(slot, entry, address)
        if opcode == EVICT:
            return self.evict(slot)[0], 0
        if opcode == CFG_READ:
            return self.cfg_read(slot)
        if opcode == CFG_WRITE:
            return self.cfg_write(slot, address)
        return ERROR, 0


def pack_half(addresses):
    word = 0
    for i, address in enumerate(addresses):
        word |= (address & MASK32) << (32 * i)
    return word


# Vectors

def random_addresses(rng, spread):
    base = rng.getrandbits(32)
    addresses = []
    for _ in range(ENTRIES):
        width = rng.choice(spread)
        addresses.append((base + rng.getrandbits(width)) & MASK32 if width else base)
    return addresses


def random_line(rng):
    """A compressed line with random codes, often not canonical."""
    while True:
        codes = [rng.choice((0, 1, 2, 3, 4, 5, 5, 6)) for _ in range(ENTRIES)]
        if width_sum(codes) <= PAYLOAD_BITS:
            break
    line = rng.getrandbits(32) << BASE_SHIFT
    for i, code in enumerate(codes):
        line |= code << (CODE_SHIFT + 3 * i)
    return line | rng.getrandbits(PAYLOAD_BITS)


def vector_word(kind, line_class, line, addresses):
    return (kind << 388) | (line_class << 384) | (line << 256) | pack_half(addresses[0:4]) | (pack_half(addresses[4:8]) << 128)


def make_vectors(seed, count):
    rng = random.Random(seed)
    words = []
    spreads = [(0, 1, 2, 3), (3, 4, 8), (8, 12, 16), (16, 24, 32), (0, 0, 32), (1, 4, 9)]
    fixed = [[100 + i for i in range(ENTRIES)], [7] * ENTRIES, [0xFFFFFFF8 + i for i in range(ENTRIES)],
             [0, 0xFFFFFFFF, 0, 0, 0, 0, 0, 0], [0x1000, 0x1000 + 255, 0x1000 + 65535, 0x1000, 0x1000, 0x1000, 0x1000, 0x1000]]
    encode_sets = fixed + [random_addresses(rng, rng.choice(spreads)) for _ in range(count - len(fixed))]
    for addresses in encode_sets:
        line = encode(addresses)
        if line is None:
            words.append(vector_word(0, POINTER, 0, addresses))
        else:
            words.append(vector_word(0, COMPRESSED, line, addresses))
    for _ in range(count):
        line = random_line(rng)
        words.append(vector_word(1, COMPRESSED, line, decode(line)))
    for line in (UNMAPPED_LINE, pointer_line(5), pointer_line(511) | (1 << 100), MALFORMED_LINE, (0o55555555 << CODE_SHIFT),
                 (0o76666666 << CODE_SHIFT), (0o66666666 << CODE_SHIFT) | (3 << 96) | 9):
        words.append(vector_word(1, classify(line), line, [0] * ENTRIES))
    return words


def write_vectors(path, seed, count):
    words = make_vectors(seed, count)
    with open(path, "w") as handle:
        handle.write(f"// generated by python3 model/l2p_model.py --vectors {path} --seed {seed} --count {count}\n")
        handle.write("// kind[391:388] class[387:384] line[383:256] PA7..PA0[255:0]; kind 0 encode, 1 decode\n")
        for word in words:
            handle.write(f"{word:098x}\n")
    return len(words)


# Self-test

def check(condition, message, failures):
    if not condition:
        failures.append(message)


def self_test(wrong=False):
    failures = []

    # Worked example
    sequential = [0x2000 + i for i in range(ENTRIES)]
    line = encode(sequential)
    expected_codes = [0, 1, 2, 2, 3, 3, 3, 3]
    if wrong:
        expected_codes = [0, 1, 2, 2, 3, 3, 3, 4]
    check(codes_of(line) == expected_codes, f"sequential codes {codes_of(line)} not {expected_codes}", failures)
    check(payload_bits(sequential) == 17, "sequential payload is not 17 bits", failures)
    check(line >> BASE_SHIFT == 0x2000, "sequential base", failures)
    check(decode(line) == sequential, "sequential round trip", failures)
    example = encode([0x00A3C000 + i for i in range(ENTRIES)])
    check(example == 0x00A3C000_6DB488_00000000000001F59D, f"worked example line {example:032x}", failures)
    check(decode(example)[5] == 0x00A3C005, "worked example lookup of entry 5", failures)
    updated = [0x00A3C000 + i for i in range(ENTRIES)]
    updated[3] = 0x00A3C100
    check(payload_bits(updated) == 31 and codes_of(encode(updated))[3] == 6, "worked example update of entry 3", failures)
    check(UNMAPPED_LINE == 0x00000000_DB6DB6_000000000000000000, "canonical unmapped line", failures)
    check(pointer_line(0x1A5) == 0x00000000_FFFFFF_0000000000000001A5, "canonical pointer line", failures)
    check(classify(line) == COMPRESSED, "sequential class", failures)

    # Reserved patterns
    check(classify(UNMAPPED_LINE) == UNMAPPED, "unmapped class", failures)
    check(classify(pointer_line(300)) == POINTER, "pointer class", failures)
    check(classify(MALFORMED_LINE) == MALFORMED, "malformed class", failures)
    check(classify(0o55555555 << CODE_SHIFT) == COMPRESSED, "64-bit sum is compressed", failures)

    # Fit limit: five 8-bit deltas and two 16-bit ones are exactly 72 bits
    edge = [0, 200, 200, 200, 200, 200, 60000, 60000]
    check(encode(edge) is not None and payload_bits(edge) == 72, "72-bit line must fit", failures)
    check(encode([0, 200, 200, 200, 200, 200, 60000, 70000]) is None, "88-bit line must spill", failures)
    check(encode([5] * 8) == (5 << BASE_SHIFT), "equal PAs give an empty payload", failures)

    # Random round trips, canonical form and unused payload bits zero
    rng = random.Random(1)
    for _ in range(3000):
        addresses = random_addresses(rng, rng.choice([(0, 1, 2), (4, 8), (9, 16), (32,)]))
        line = encode(addresses)
        if line is None:
            check(payload_bits(addresses) > 72, "spill below 72 bits", failures)
            continue
        check(decode(line) == addresses, f"round trip {addresses}", failures)
        used = payload_bits(addresses)
        check((line & ((1 << PAYLOAD_BITS) - 1)) >> used == 0, "unused payload bits set", failures)
        check(encode(decode(line)) == line, "re-encode changes a canonical line", failures)

    # Update, spill and refit
    engine = Engine()
    start = sequential[:7] + [0x80000000]
    engine.fill_plain(8, start)
    check(engine.lookup(8, 3) == (OK, 0x2003), "lookup after plain fill", failures)
    check(engine.update(8, 5, 0x90000000) == (OK_OVERFLOW, 0), "update that spills", failures)
    check(engine.cfg_read(CFG_FREE_BLOCKS) == (OK, BLOCKS - 1), "spill takes one block", failures)
    check(engine.lookup(8, 5) == (OK_OVERFLOW, 0x90000000), "lookup of a spilled slot", failures)
    check(engine.update(8, 6, 0x90000001) == (OK_OVERFLOW, 0), "update that stays spilled", failures)
    check(len(engine.free) == BLOCKS - 1, "rewrite keeps its own block", failures)
    check(engine.update(8, 5, 0x2005) == (OK_OVERFLOW, 0), "still spilled", failures)
    check(engine.update(8, 6, 0x2006) == (OK, 0), "update that refits", failures)
    check(len(engine.free) == BLOCKS, "refit frees the block", failures)
    check(engine.lines[8] == encode(start), "refit line is canonical", failures)

    # Unmapped and malformed slots
    check(engine.update(9, 0, 1) == (ST_UNMAPPED, 0), "update of unmapped slot", failures)
    check(engine.lines[9] == UNMAPPED_LINE, "update of unmapped slot writes nothing", failures)
    check(engine.lookup(9, 0) == (ST_UNMAPPED, 0), "lookup of unmapped slot", failures)
    engine.lines[10] = MALFORMED_LINE
    check(engine.lookup(10, 0) == (ERROR, 0), "lookup of malformed line", failures)
    check(engine.update(10, 0, 1) == (ERROR, 0), "update of malformed line", failures)
    check(engine.lines[10] == MALFORMED_LINE, "malformed line unchanged", failures)

    # Fills
    engine.fill_line(11, pointer_line(4))
    check(engine.lines[11] == UNMAPPED_LINE and engine.fill_count == 1 and engine.fill_slot == 11,
          "pointer fill beat is counted", failures)
    engine.fill_line(12, MALFORMED_LINE)
    check(engine.fill_count == 2 and engine.fill_slot == 12, "malformed fill beat is counted", failures)
    engine.fill_line(13, UNMAPPED_LINE | 77)
    check(engine.lines[13] == UNMAPPED_LINE and engine.fill_count == 2, "unmapped fill beat is canonical", failures)
    odd = random_line(random.Random(3))
    engine.fill_line(14, odd)
    check(engine.lines[14] == odd, "compressed fill stored as given", failures)
    engine.fill_plain(15, WIDE)
    check(classify(engine.lines[15]) == POINTER and len(engine.free) == BLOCKS - 1, "plain fill that spills", failures)
    engine.fill_line(15, encode(sequential))
    check(len(engine.free) == BLOCKS, "fill over an overflowed slot frees the block", failures)

    # Evict
    engine.fill_plain(16, WIDE)
    status, beats = engine.evict(16)
    check(status == OK_OVERFLOW and len(beats) == 2 and beats[0] == (1, 0, pack_half(WIDE[0:4])) and beats[1] == (1, 1, pack_half(WIDE[4:8])), "evict of a spilled slot", failures)
    check(len(engine.free) == BLOCKS and engine.lines[16] == UNMAPPED_LINE, "evict frees the block", failures)
    status, beats = engine.evict(14)
    check(status == OK and beats == [(0, 1, odd)], "evict of a filled line", failures)
    check(engine.evict(14) == (ST_UNMAPPED, [(0, 1, UNMAPPED_LINE)]), "evict of an unmapped slot", failures)

    # Exhaustion
    engine = Engine()
    for slot in range(BLOCKS):
        engine.fill_plain(slot, WIDE)
    check(len(engine.free) == 0 and engine.fill_count == 0, "512 spilled fills", failures)
    engine.fill_plain(600, WIDE)
    check(engine.lines[600] == UNMAPPED_LINE and engine.fill_count == 1 and engine.fill_slot == 600,
          "plain fill without a block", failures)
    engine.fill_plain(601, sequential)
    check(engine.update(601, 0, 1 << 31) == (OK, 0) and engine.update(601, 1, 1 << 30) == (FULL, 0) and engine.addresses_of(601) == [1 << 31] + sequential[1:],
          "update without a block keeps the slot", failures)
    engine.evict(3)
    check(engine.update(601, 1, 1 << 30) == (OK_OVERFLOW, 0), "freed block is reused", failures)
    for _ in range(70000):
        engine.count_fill(5)
    check(engine.cfg_read(CFG_FILL_STATUS) == (OK, 0xFFFF0005), "count saturates", failures)

    # Configuration
    check(engine.cfg_read(CFG_ID) == (OK, ENGINE_ID), "ID", failures)
    check(engine.cfg_read(CFG_PARAMS) == (OK, 6), "PARAMS", failures)
    check(engine.cfg_write(CFG_ID, 1) == (ERROR, 0), "write of ID", failures)
    check(engine.cfg_write(CFG_SCRATCH, 0xDEADBEEF) == (OK, 0), "write of SCRATCH", failures)
    check(engine.cfg_read(0x104) == (OK, 0xDEADBEEF), "slot bits above 7 ignored", failures)
    check(engine.cfg_read(0x05) == (ERROR, 0), "read of an unknown register", failures)
    check(engine.cfg_write(CFG_FILL_STATUS, 7) == (OK, 0) and engine.fill_count == 0, "write clears FILL_STATUS", failures)
    for opcode in (3, 6, 7):
        check(engine.request(opcode, 0) == (ERROR, 0), f"opcode {opcode}", failures)

    # Vectors agree with the codec
    for word in make_vectors(7, 40):
        kind = word >> 388
        line = (word >> 256) & MASK128
        addresses = [(word >> (32 * i)) & MASK32 for i in range(ENTRIES)]
        if kind == 0:
            check((encode(addresses) or 0) == line, "encode vector", failures)
        elif classify(line) == COMPRESSED:
            check(decode(line) == addresses, "decode vector", failures)

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{'FAILED' if failures else 'PASSED'}: {len(failures)} failures")
    return not failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--wrong-expectation", action="store_true",
                        help="run the self-test with one expected width code changed, which must fail")
    parser.add_argument("--vectors", metavar="PATH")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=96)
    args = parser.parse_args()
    if args.vectors:
        print(f"{write_vectors(args.vectors, args.seed, args.count)} vectors written to {args.vectors}")
    if args.self_test or args.wrong_expectation:
        return 0 if self_test(wrong=args.wrong_expectation) else 1
    if not args.vectors:
        parser.print_help()
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
