#!/usr/bin/env python3
# Coder unit test vectors from the reference model

import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from fbc_model.config import RECIP_ONE, Params, alternate_steps, reset_steps  # noqa: E402
from fbc_model.encoder import CodedBlock, encode_tile  # noqa: E402
from fbc_model.fifo import run_sequence  # noqa: E402
from fbc_model.groups import GROUP_ORDER, LEVEL1_BANDS, LEVEL2_BANDS  # noqa: E402
from fbc_model.packer import stream_words  # noqa: E402
from fbc_model.quantizer import candidate_levels, group_code, group_lengths  # noqa: E402
from fbc_model.rate import RateController  # noqa: E402
from fbc_model.synthetic import LengthBlock  # noqa: E402
from fbc_model.tiles import KINDS  # noqa: E402

WORD_BITS = 128
BANK_WORDS = 64


def bank_position(band, row, column):
    # Word and column of a coefficient in its plane's bank slot
    if band in LEVEL2_BANDS:
        return 4 * LEVEL2_BANDS.index(band) + row, column
    return 16 + 16 * LEVEL1_BANDS.index(band) + 2 * row + column // 4, column % 4


def bank_image(coefficients):
    banks = [[0] * BANK_WORDS for _ in range(4)]
    for (plane, band, cells), values in zip(GROUP_ORDER, coefficients):
        for (row, column), value in zip(cells, values):
            word, lane = bank_position(band, row, column)
            banks[plane][word] |= (value & 0xFFFF) << (16 * lane)
    return banks


def word_ready_groups(block):
    # Group after which each word of the block is complete; padding completes with the last group
    ready = []
    bits = 0
    for group, code in enumerate(block.codes):
        bits += len(code)
        while len(ready) < bits // WORD_BITS:
            ready.append(group)
    while len(ready) < len(block.words):
        ready.append(len(block.codes) - 1)
    return ready


def output_schedule(blocks, starts, tiles):
    # Pairs leave at phase 6 when two words are complete; a group's words count from its decision cycle + 4
    queue = []
    for index, (block, start) in enumerate(zip(blocks, starts)):
        for word_index, (word, group) in enumerate(zip(block.words, word_ready_groups(block))):
            last = word_index == len(block.words) - 1
            queue.append((start + 8 + group + 4, word, last, tiles[index] if last else 0))
    events = []
    cycle = 6
    position = 0
    while position < len(queue):
        ready = sum(1 for entry in queue[position:position + 2] if entry[0] <= cycle)
        if ready == 2:
            for offset in range(2):
                _, word, last, tile = queue[position + offset]
                events.append((cycle + 1 + offset, word, last, tile))
            position += 2
        cycle += 8
    return events


def encode_coefficients(coefficients, params):
    # Code groups given directly, with the model's own quantizer, rate controller and packer
    block = CodedBlock(coefficients=coefficients)
    control = RateController(params)
    for values in coefficients:
        levels = candidate_levels(values, params)
        candidate, limit = control.choose(group_lengths(levels, params))
        block.candidates.append(candidate)
        block.limits.append(limit)
        block.codes.append(group_code(candidate, levels[candidate], params))
    block.misses = control.misses
    block.words = stream_words(block.stream)
    return block


def extreme_coefficients(rng):
    # Magnitudes up to 4095 that the transform rarely reaches, to fill groups to their longest code
    groups = []
    for _ in GROUP_ORDER:
        style = rng.randrange(4)
        if style == 0:
            groups.append([rng.choice((-4095, 4095)) for _ in range(8)])
        elif style == 1:
            groups.append([rng.randint(-4095, 4095) for _ in range(8)])
        elif style == 2:
            groups.append([rng.choice((0, 1, -1, 2048, -2048, 4095)) for _ in range(8)])
        else:
            groups.append([0] * 8)
    return groups


def steady_coefficients(rng):
    # Small groups below the drain rate, with a larger group where the newest drain term binds
    groups = []
    for group in range(len(GROUP_ORDER)):
        if group % 8 == 3 and group > 100:
            limit = rng.choice((16, 32, 64, 128))
            groups.append([rng.randint(-limit, limit) for _ in range(8)])
        else:
            groups.append([rng.choice((0, 0, 1, -1, 2, -3)) for _ in range(8)])
    return groups


SYNTHETIC = {"extreme": extreme_coefficients, "steady": steady_coefficients}


def lossless_group(code_bits, rng):
    # Eight coefficients whose step-1 codes take code_bits bits (even, 8 to 200)
    lengths = [1] * 8
    extra = code_bits - 8
    for index in range(8):
        step = min(24, extra)
        lengths[index] += step
        extra -= step
    rng.shuffle(lengths)
    values = []
    for length in lengths:
        if length == 1:
            values.append(0)
        else:
            low = 1 << ((length - 3) // 2)
            values.append(rng.choice((-1, 1)) * rng.randint(low, 2 * low - 1))
    return values


def fill_lengths(params, cheap, lead):
    # Group lengths of a fill block: cheap groups, one group of lead bits, then the bound's longest
    control = RateController(params)
    longest = params.idx_bits + 200
    lengths = []
    for group in range(len(GROUP_ORDER)):
        room = control.limit(group) - control.count
        if group < cheap - 1:
            bits = params.min_group_bits
        elif group == cheap - 1:
            bits = min(lead, room)
        else:
            bits = min(room, longest)
        bits -= (bits - params.idx_bits) % 2
        control.choose([bits] * (params.num_steps - 1) + [params.min_group_bits])
        lengths.append(bits)
    return lengths


def fifo_peak(lengths_list, params):
    # Most bits and complete words that the model's FIFO holds after a group has entered
    blocks = [LengthBlock(codes=["0" * bits for bits in lengths]) for lengths in lengths_list]
    report = run_sequence(blocks, [0] * len(blocks), params)
    return report.max_bits, report.max_words


def fill_pattern(params):
    # Search the cheap run and the lead group for the fullest FIFO from empty
    best = None
    for cheap in range(16, 72):
        for lead in range(params.min_group_bits, params.idx_bits + 201, 2):
            peak = fifo_peak([fill_lengths(params, cheap, lead)], params)
            if best is None or peak[0] > best[0][0]:
                best = (peak, cheap, lead)
    return best


def fill_blocks(params, count, rng):
    # Peak block from empty, the longest block, the peak block after its tail, and a variant
    if params.steps[0] != RECIP_ONE:
        raise SystemExit("coder_vectors: fill blocks need step 1 (4096) as candidate 0")
    (bits, words), cheap, lead = fill_pattern(params)
    print(f"coder_vectors: fill pattern {cheap - 1} zero groups, then {lead} bits, then the longest code "
          f"that the bound allows; the model's FIFO holds {bits} bits ({words} words) at most")
    plan = []
    for number in range(count):
        if number % 4 in (0, 2):
            plan.append(fill_lengths(params, cheap, lead))
        elif number % 4 == 1:
            plan.append(fill_lengths(params, 0, 0))
        else:
            plan.append(fill_lengths(params, cheap + rng.randint(-8, 8), rng.randrange(params.min_group_bits, 200)))
    blocks = []
    for number, lengths in enumerate(plan):
        block = encode_coefficients([lossless_group(bits - params.idx_bits, rng) for bits in lengths], params)
        if [len(code) for code in block.codes] != lengths or any(block.candidates):
            raise SystemExit(f"coder_vectors: fill block {number} is not coded at its planned lengths")
        blocks.append(block)
    bits, words = fifo_peak(plan, params)
    print(f"coder_vectors: fill run of {count} blocks back to back, the model's FIFO holds {bits} bits "
          f"({words} words) at most")
    return blocks


def make_tiles(rng, count, kinds):
    names = kinds or list(KINDS)
    return [KINDS[rng.choice(names)](rng) for _ in range(count)]


def step_table(name, num_steps, rng):
    if name == "reset":
        return reset_steps(num_steps)
    if name == "alternate":
        return alternate_steps(num_steps)
    if name == "lossless":
        return [RECIP_ONE] * (num_steps - 1)
    return [rng.randint(1, RECIP_ONE) for _ in range(num_steps - 1)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--num-steps", type=int, required=True)
    parser.add_argument("--steps", choices=("reset", "alternate", "lossless", "random"), default="reset")
    parser.add_argument("--tiles", type=int, default=12)
    parser.add_argument("--kinds", nargs="*", default=None, help="tile kinds of the model (default: all)")
    parser.add_argument("--synthetic", choices=sorted(SYNTHETIC) + ["fill"],
                        help="code generated coefficients, not tiles (fill: blocks that fill the output FIFO)")
    parser.add_argument("--gap-chance", type=float, default=0.25, help="chance of idle periods before a block")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--fifo-words", type=int, default=16, help="FIFO depth that the rate controller assumes")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    params = Params(num_steps=args.num_steps, steps=step_table(args.steps, args.num_steps, rng),
                    fifo_words=args.fifo_words)
    blocks = []
    if args.synthetic == "fill":
        blocks = fill_blocks(params, args.tiles, rng)
    for number in range(len(blocks), args.tiles):
        if args.synthetic:
            block = encode_coefficients(SYNTHETIC[args.synthetic](rng), params)
        else:
            block = encode_tile(make_tiles(rng, 1, args.kinds)[0], params)
        if block.misses:
            print(f"coder_vectors: block {number} has {block.misses} groups with no candidate left")
        blocks.append(block)

    # Start on phase 0, back to back or after whole idle periods of 8 cycles
    starts = []
    start = 16
    for _ in blocks:
        starts.append(start)
        start += 128
        if rng.random() < args.gap_chance:
            start += 8 * rng.randint(1, 24)
    tile_numbers = [rng.randrange(1 << 16) for _ in blocks]
    events = output_schedule(blocks, starts, tile_numbers)

    args.out.mkdir(parents=True, exist_ok=True)
    with open(args.out / "counts.hex", "w") as handle:
        handle.write(f"{len(blocks):x}\n{len(events):x}\n{args.num_steps:x}\n")
    with open(args.out / "recip.hex", "w") as handle:
        handle.writelines(f"{value:04x}\n" for value in params.steps)
    with open(args.out / "blocks.hex", "w") as handle:
        handle.writelines(f"{start:08x}{tile:04x}\n" for start, tile in zip(starts, tile_numbers))
    with open(args.out / "coefs.hex", "w") as handle:
        for block in blocks:
            for plane in bank_image(block.coefficients):
                handle.writelines(f"{word:016x}\n" for word in plane)
    with open(args.out / "candidates.hex", "w") as handle:
        for block in blocks:
            handle.writelines(f"{candidate:x}\n" for candidate in block.candidates)
    with open(args.out / "events.hex", "w") as handle:
        for cycle, word, last, tile in events:
            handle.write(f"{cycle:08x}{tile:04x}{int(last):x}{word:032x}\n")

    bits = [block.bits for block in blocks]
    print(f"coder_vectors: {len(blocks)} blocks, NUM_STEPS {args.num_steps}, steps {params.steps}, "
          f"{len(events)} output words, block bits {min(bits)}..{max(bits)}, written to {args.out}")


if __name__ == "__main__":
    main()
