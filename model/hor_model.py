# ----------------------------------------------------------------
# hor_model.py    Reference model of the reconciled hit stream
# ----------------------------------------------------------------

import json
import sys
from dataclasses import dataclass

PATTERNS    = 64
SLOTS       = 32
LANES       = 16
FIELD_BITS  = 8
BASE_BITS   = 42
MIN_LENGTH  = 8
MAX_LENGTH  = 65536


@dataclass(frozen=True)
class Hit:
    offset:   int
    pattern:  int
    straddle: bool
    slot:     int

    @property
    def word(self):
        return (self.offset
                | self.pattern << 48
                | int(self.straddle) << 54
                | self.slot << 55)

    @classmethod
    def decode(cls, word):
        if word >> 60:
            raise ValueError(f"hit word {word:#018x} has bits 63 to 60 set")
        return cls(offset=word & ((1 << 48) - 1),
                   pattern=(word >> 48) & 0x3F,
                   straddle=bool((word >> 54) & 1),
                   slot=(word >> 55) & 0x1F)


@dataclass
class Result:
    hits:          list
    offset_errors: int
    short_blocks:  int


class TrafficError(ValueError):
    pass


# ----------------------------------------------------------------
# Traffic checks
# ----------------------------------------------------------------

def check_range(name, value, low, high):
    if not isinstance(value, int) or isinstance(value, bool) or not low <= value <= high:
        raise TrafficError(f"{name} is {value!r}, not from {low} to {high}")


def vector_bits(pairs, name):
    bits = set()
    for pattern, bit in pairs:
        check_range(f"{name} pattern", pattern, 0, 255)
        check_range(f"{name} bit", bit, 0, FIELD_BITS - 1)

        # Fields of patterns at or above PATTERNS are ignored by the block.
        if pattern < PATTERNS:
            bits.add((pattern, bit))
    return bits


def length_table(pairs):
    lengths = [0] * PATTERNS
    for pattern, length in pairs:
        check_range("length table pattern", pattern, 0, PATTERNS - 1)
        check_range("length table value", length, 0, 15)
        lengths[pattern] = length
    return lengths


def block_records(block, number):
    records = block.get("records", [])
    if not records:
        raise TrafficError(f"block {number} sends no record, not even an empty-block record")
    for index, record in enumerate(records):
        if record.get("empty"):
            if len(records) != 1:
                raise TrafficError(f"block {number} mixes an empty-block record with others")
            continue
        check_range(f"block {number} record {index} offset", record.get("offset"), 0, MAX_LENGTH - 1)
        check_range(f"block {number} record {index} pattern", record.get("pattern"), 0, PATTERNS - 1)
    return [(record["offset"], record["pattern"]) for record in records if not record.get("empty")]


# ----------------------------------------------------------------
# Base offsets, straddle matches and output order
# ----------------------------------------------------------------

def block_bases(blocks):
    bases = []
    for number, block in enumerate(blocks):
        if number == 0 or block["first"]:
            bases.append(block["file_offset"])
        else:
            bases.append((bases[-1] + blocks[number - 1]["length"]) % (1 << BASE_BITS))
    return bases


def straddle_matches(lengths, prefix_end, suffix_begin):
    matches = []
    for pattern in range(PATTERNS):
        length = lengths[pattern]
        if not 2 <= length <= FIELD_BITS + 1:
            continue
        for suffix in range(1, FIELD_BITS + 1):
            prefix = length - suffix
            if not 1 <= prefix <= FIELD_BITS:
                continue
            if (pattern, suffix - 1) in suffix_begin and (pattern, prefix - 1) in prefix_end:
                matches.append((suffix - 1, pattern))
    return sorted(matches)


def merge_order(straddles, records):
    ordered = []
    straddle_index = 0
    for offset, pattern in records:
        while straddle_index < len(straddles) and straddles[straddle_index][0] <= offset:
            ordered.append((*straddles[straddle_index], True))
            straddle_index += 1
        ordered.append((offset, pattern, False))
    ordered.extend((offset, pattern, True) for offset, pattern in straddles[straddle_index:])
    return ordered


def reconcile(traffic):
    lengths = length_table(traffic.get("lengths", []))
    blocks  = traffic["blocks"]

    for number, block in enumerate(blocks):
        check_range(f"block {number} lane", block.get("lane"), 0, LANES - 1)
        check_range(f"block {number} length", block.get("length"), 1, MAX_LENGTH)
        check_range(f"block {number} file_offset", block.get("file_offset", 0), 0, (1 << BASE_BITS) - 1)
        block.setdefault("first", False)
        block.setdefault("file_offset", 0)

    bases         = block_bases(blocks)
    hits          = []
    offset_errors = 0
    short_blocks  = 0

    for number, block in enumerate(blocks):
        slot    = number % SLOTS
        records = block_records(block, number)

        # The first block after reset and the first block of a file have no
        # boundary into them.
        if number == 0 or block["first"]:
            straddles = []
        else:
            prefix_end   = vector_bits(blocks[number - 1].get("prefix", []), f"block {number - 1} prefix")
            suffix_begin = vector_bits(block.get("suffix", []), f"block {number} suffix")
            straddles    = straddle_matches(lengths, prefix_end, suffix_begin)

        for offset, pattern, straddle in merge_order(straddles, records):
            if offset >= block["length"]:
                offset_errors += 1
                continue
            hits.append(Hit(bases[number] + offset, pattern, straddle, slot))

        # A short block is known only when the next descriptor arrives.
        if number + 1 < len(blocks) and not blocks[number + 1]["first"] and block["length"] < MIN_LENGTH:
            short_blocks += 1

    return Result(hits, offset_errors, short_blocks)


def load(path):
    with open(path) as file:
        return json.load(file)


def main(arguments):
    if len(arguments) != 1:
        print("usage: hor_model.py TRAFFIC.json", file=sys.stderr)
        return 2
    result = reconcile(load(arguments[0]))
    for hit in result.hits:
        print(f"{hit.word:016x}  offset {hit.offset:>15}  pattern {hit.pattern:>2}"
              f"  straddle {int(hit.straddle)}  slot {hit.slot:>2}")
    print(f"offset errors {result.offset_errors}  short blocks {result.short_blocks}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
