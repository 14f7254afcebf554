#!/usr/bin/env python3
# ============================================================================
# coefficient_path.py : stimulus and check for the coefficient pass test
# ============================================================================
"""Writes random roots, fading records and biquad coefficients for
coefficient_path_tb.sv, and checks its coefficient writes and fading records
against the reference model after each pass."""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import hinge_model as reference  # noqa: E402

MASK32 = (1 << 32) - 1
MASK48 = (1 << 48) - 1
POSITIONS = [7, 15, 0, 15, 3]

# The fading memories hold process q = 8k + p/2 of the even (p even) or odd
# memory: endpoints at word q, I biquad state at 80 + q, Q state at 160 + q.
STATE_BASE = (80, 160)


def field(value, shift, bits):
    return reference.signed(value >> shift, bits)


def unpack_records(taps, memories):
    records = [[None] * 16 for _ in range(taps)]
    for k in range(taps):
        for pair in range(16):
            words = memories[pair & 1]
            q = 8 * k + (pair >> 1)
            endpoints = words[q]
            record = []
            for component in range(2):
                state = words[STATE_BASE[component] + q]
                record.append([field(state, 0, 32), field(state, 32, 32),
                               field(endpoints, 12 * component, 12), field(endpoints, 24 + 12 * component, 12)])
            records[k][pair] = record
    return records


def pack_records(taps, records):
    memories = [{}, {}]
    for k in range(taps):
        for pair in range(16):
            words = memories[pair & 1]
            q = 8 * k + (pair >> 1)
            (s1_i, s2_i, e0_i, e1_i), (s1_q, s2_q, e0_q, e1_q) = records[k][pair]
            words[q] = (e0_i & 0xFFF) | (e0_q & 0xFFF) << 12 | (e1_i & 0xFFF) << 24 | (e1_q & 0xFFF) << 36
            words[STATE_BASE[0] + q] = (s1_i & MASK32) | (s2_i & MASK32) << 32
            words[STATE_BASE[1] + q] = (s1_q & MASK32) | (s2_q & MASK32) << 32
    return memories


def place_rounding_ties(rng, taps, seed, biquads, memories):
    """Sets s1 of some biquads so that b0 x + s1 sits on the rounding tie of
    y or of e in the first pass at position 15, which draws every Gaussian in
    process order from the seed."""
    source = seed if seed != 0 else reference.SOURCE_RESET
    for k in range(taps):
        b0 = reference.signed(biquads[5 * k], 16)
        for pair in range(16):
            for component in range(2):
                source, x = reference.gaussian(source)
                choice = rng.randrange(4)
                if choice == 3:
                    continue
                low = (0x8000, 0x2000, 0x6000)[choice]
                target = (rng.randint(-(1 << 14), 1 << 14) << 16) | low
                address = STATE_BASE[component] + 8 * k + (pair >> 1)
                word = memories[pair & 1][address]
                memories[pair & 1][address] = (word & ~MASK32) | ((target - b0 * x) & MASK32)


def read_hex(path):
    return [int(line, 16) for line in path.read_text().split()]


def generate(folder, taps, seed, draw):
    rng = random.Random(draw)
    folder.mkdir(parents=True, exist_ok=True)
    roots = [rng.getrandbits(48) for _ in range(256)]
    # Full-scale roots on the last tap drive the coefficient saturation.
    for word in range(16):
        roots[16 * (taps - 1) + word] = rng.choice([0x800800800800, 0x7FF7FF7FF7FF, 0x8007FF8007FF])
    # Tap 0 has T = 1024 I and R = -2048 I, so C = -2^21 G and every odd G
    # lands on a rounding tie.
    diagonal = [0] * 16
    for index in range(4):
        diagonal[2 * index + (index >> 1)] |= 0x400 << (24 * (index & 1))
        diagonal[8 + 2 * index + (index >> 1)] |= 0x800 << (24 * (index & 1))
    roots[:16] = diagonal
    memories = [[rng.getrandbits(64) for _ in range(256)] for _ in range(2)]
    biquads = [rng.choice([rng.randint(-32768, 32767), rng.randint(-4096, 4096)]) for _ in range(5 * taps)]
    place_rounding_ties(rng, taps, seed, biquads, memories)
    (folder / "roots.hex").write_text("".join(f"{value:012x}\n" for value in roots))
    (folder / "even.hex").write_text("".join(f"{value:016x}\n" for value in memories[0]))
    (folder / "odd.hex").write_text("".join(f"{value:016x}\n" for value in memories[1]))
    (folder / "biquad.hex").write_text("".join(f"{value & 0xFFFF:04x}\n" for value in biquads))
    (folder / "seed.hex").write_text(f"{seed:016x}\n")


def check(folder, taps):
    roots = read_hex(folder / "roots.hex")
    flat = read_hex(folder / "biquad.hex")
    biquads = [[reference.signed(flat[5 * k + c], 16) for c in range(5)] for k in range(taps)]
    generator = reference.FadingGenerator(taps)
    generator.records = unpack_records(taps, [read_hex(folder / "even.hex"), read_hex(folder / "odd.hex")])
    generator.load_seed(read_hex(folder / "seed.hex")[0])

    writes = {}
    for line in (folder / "writes.log").read_text().splitlines():
        number, lane, address, data = (int(text, 16) for text in line.split())
        writes.setdefault(number, []).append((lane, address, data))
    dumps = {}
    for line in (folder / "records.log").read_text().splitlines():
        number, memory, address, data = (int(text, 16) for text in line.split())
        dumps.setdefault(number, {})[memory, address] = data

    failed = 0
    for number, position in enumerate(POSITIONS):
        fading = generator.run_pass(position, biquads)
        expected = {}
        for k in range(taps):
            receive, transmit = reference.roots_from_words(roots[16 * k:16 * k + 16])
            coefficients = reference.tap_coefficients(receive, fading[k], transmit)
            for r in range(4):
                for t in range(4):
                    expected[k, r, t] = tuple(coefficients[r][t])

        problems = []
        seen = {}
        for lane, address, data in writes.get(number, []):
            key = (2 * lane + (address >> 4 & 1), address & 3, address >> 2 & 3)
            if key in seen:
                problems.append(f"coefficient {key} written twice")
            if address >> 5 != number & 1:
                problems.append(f"bank {address >> 5} written")
            seen[key] = (reference.signed(data, 12), reference.signed(data >> 12, 12))
        for key, value in expected.items():
            if seen.get(key) != value:
                problems.append(f"tap {key[0]} r {key[1]} t {key[2]}: rtl {seen.get(key)}, model {value}")

        model_words = pack_records(taps, generator.records)
        for memory in range(2):
            for address, word in model_words[memory].items():
                mask = MASK48 if address < STATE_BASE[0] else (1 << 64) - 1
                rtl = dumps.get(number, {}).get((memory, address))
                if rtl is None or rtl & mask != word & mask:
                    problems.append(f"memory {memory} word {address}: rtl {rtl}, model {word & mask:x}")

        print(f"pass {number} position {position}: {len(seen)} coefficients, {len(problems)} mismatches")
        for problem in problems[:5]:
            print(f"FAIL pass {number}: {problem}")
        failed += bool(problems)
    print(f"{len(POSITIONS) - failed} passed, {failed} failed")
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mode", choices=["generate", "check"])
    parser.add_argument("folder", type=Path)
    parser.add_argument("--taps", type=int, default=8)
    parser.add_argument("--seed", type=lambda text: int(text, 16), default=0x0123456789ABCDEF)
    parser.add_argument("--draw", type=int, default=1)
    arguments = parser.parse_args()
    if arguments.mode == "generate":
        generate(arguments.folder, arguments.taps, arguments.seed, arguments.draw)
        return 0
    return 1 if check(arguments.folder, arguments.taps) else 0


if __name__ == "__main__":
    sys.exit(main())
