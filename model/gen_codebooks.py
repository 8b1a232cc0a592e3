#!/usr/bin/env python3
"""Write the test codebooks to tests/cases/ and print their statistics."""

import argparse
import itertools
import math
import random
from pathlib import Path

import pcdm_model as pm

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

SHAPED_16QAM = [90, 120, 150, 180, 210, 240, 270]
SHAPED_64QAM = [360, 390, 420, 450, 480, 510, 540, 570]
WINDOW_BITS = 32
SIM_BLOCKS = 10000
SELECT_BLOCKS = 400
SHORTLIST = 6
PADS = 5
TILTS = (0.85, 1.0, 1.2)


def energies(k):
    return [(2 * a + 1) ** 2 for a in range(1 << k)]


def maxwell_boltzmann(k, nu):
    weights = [math.exp(-nu * e) for e in energies(k)]
    total = sum(weights)
    return [w / total for w in weights]


def tunstall_leaves(probs, max_leaves):
    leaves = [(p, (a,)) for a, p in enumerate(probs)]
    while len(leaves) + len(probs) - 1 <= max_leaves:
        growable = [leaf for leaf in leaves if len(leaf[1]) < pm.MAX_COUNT]
        if not growable:
            break
        best = max(growable, key=lambda leaf: (leaf[0], [-a for a in leaf[1]]))
        leaves.remove(best)
        leaves += [(best[0] * p, best[1] + (a,)) for a, p in enumerate(probs)]
    return leaves


def limited_code_lengths(weights, max_length):
    """Optimal prefix code lengths no longer than max_length (package-merge)."""
    items = sorted((w, (i,)) for i, w in enumerate(weights))
    merged = list(items)
    for _ in range(max_length - 1):
        packages = [(merged[i][0] + merged[i + 1][0], merged[i][1] + merged[i + 1][1])
                    for i in range(0, len(merged) - 1, 2)]
        merged = sorted(items + packages, key=lambda item: item[0])
    lengths = [0] * len(weights)
    for _, symbols in merged[:2 * len(weights) - 2]:
        for i in symbols:
            lengths[i] += 1
    return lengths


def canonical_prefixes(lengths):
    order = sorted(range(len(lengths)), key=lambda i: (lengths[i], i))
    prefixes = [None] * len(lengths)
    code = 0
    previous = 0
    for i in order:
        code <<= lengths[i] - previous
        previous = lengths[i]
        prefixes[i] = tuple((code >> (lengths[i] - 1 - b)) & 1 for b in range(lengths[i]))
        code += 1
    return prefixes


def build_code(k, nu, max_leaves, pad, tilt):
    probs = maxwell_boltzmann(k, nu)
    leaves = []
    for _, amps in tunstall_leaves(probs, max_leaves):
        amps += (0,) * min(pad, pm.MAX_COUNT - len(amps))
        leaves.append((math.prod(probs[a] for a in amps), amps))
    leaves.sort(key=lambda leaf: (-leaf[0], leaf[1]))
    lengths = limited_code_lengths([leaf[0] ** tilt for leaf in leaves], pm.MAX_PREFIX)
    prefixes = canonical_prefixes(lengths)
    entries = [pm.Entry(prefix, leaf[1]) for prefix, leaf in zip(prefixes, leaves)]
    entries.sort(key=lambda entry: (entry.length, entry.prefix))
    return entries


def code_energy(k, entries):
    table = energies(k)
    weight = [2.0 ** -entry.length for entry in entries]
    energy = sum(w * sum(table[a] for a in entry.amps) for w, entry in zip(weight, entries))
    amps = sum(w * entry.count for w, entry in zip(weight, entries))
    return energy / amps


def amplitude_distribution(codebook):
    counts = [0.0] * (1 << codebook.k)
    for entry in codebook.entries:
        for a in entry.amps:
            counts[a] += 2.0 ** -entry.length
    total = sum(counts)
    return [c / total for c in counts]


def random_block(rng, size):
    return [rng.getrandbits(1) for _ in range(size)]


def block_energy(codebook, blocks, seed):
    mapper = pm.FastMapper(codebook)
    rng = random.Random(seed)
    table = energies(codebook.k)
    total = 0
    for _ in range(blocks):
        total += sum(table[a] for a in mapper.frame(random_block(rng, codebook.bits)).amps)
    return total / (blocks * pm.BLOCK_AMPS)


def candidate_codes(k):
    """Every distinct code of the search grid, with its rate and energy."""
    codes = {}
    leaf_counts = range(1 << k, pm.MAX_ENTRIES + 1)
    for step in range(300):
        nu = 0.0005 * 1.03 ** step
        for max_leaves, pad, tilt in itertools.product(leaf_counts, range(PADS), TILTS):
            entries = build_code(k, nu, max_leaves, pad, tilt)
            key = tuple(pm.pack_entry(entry) for entry in entries)
            if key not in codes:
                rate = pm.code_rate(pm.Codebook(bits=1, k2=k - 1, entries=entries))
                codes[key] = (rate, code_energy(k, entries), entries)
    return list(codes.values())


def design_shaped(bits, k2, candidates):
    """Pick the code whose framed blocks have the lowest energy, among rates just below B/300."""
    k = 2 if k2 else 1
    target = bits / pm.BLOCK_AMPS
    uniform_energy = sum(energies(k)) / (1 << k)

    # Rank by the shaped fraction that the mean drift alone would give, then
    # settle the order of the best few by simulation, because the spread of
    # the running sum moves the switch well ahead of that estimate.
    ranked = []
    for rate, energy, entries in candidates:
        if 0.9 * target < rate < target:
            shaped = (k - target) / (k - rate)
            estimate = shaped * energy + (1 - shaped) * uniform_energy
            ranked.append((estimate, len(ranked), entries))
    if not ranked:
        raise RuntimeError(f"no code found for B = {bits}")
    ranked.sort()

    best = None
    for estimate, n, entries in ranked[:SHORTLIST]:
        codebook = pm.Codebook(bits=bits, k2=k2, entries=entries)
        score = (block_energy(codebook, SELECT_BLOCKS, bits), n)
        if best is None or score < best[0]:
            best = (score, codebook)
    return best[1]


def canonical_words(lengths, base):
    """Prefix-free words of the given lengths over 0..base-1, in the order given."""
    order = sorted(range(len(lengths)), key=lambda i: (lengths[i], i))
    words = [None] * len(lengths)
    code = 0
    previous = 0
    for i in order:
        code *= base ** (lengths[i] - previous)
        previous = lengths[i]
        words[i] = tuple((code // base ** (lengths[i] - 1 - a)) % base for a in range(lengths[i]))
        code += 1
    if code > base ** previous:
        raise ValueError("lengths break the Kraft inequality")
    return words


def limits_codebook():
    # Complete code with lengths 1, 2, 3, 4, 5, five of 8 and six of 9 bits.
    # Counts run up to 12. The outputs are a prefix-free code with a fixed
    # amplitude step added at each position, so that the receiver can parse
    # them and a swapped order shows. B = 100 puts the switch inside the
    # second window of most blocks.
    lengths = [1, 2, 3, 4, 5] + [8] * 5 + [9] * 6
    prefixes = canonical_prefixes(lengths)
    counts = [12, 11, 12, 7, 3, 12, 1, 5, 9, 2, 12, 4, 8, 1, 10, 6]
    outputs = canonical_words(counts, 4)
    entries = []
    for prefix, output in zip(prefixes, outputs):
        amps = tuple((digit + 3 * a + 1) % 4 for a, digit in enumerate(output))
        entries.append(pm.Entry(prefix, amps))
    return pm.Codebook(bits=100, k2=1, entries=entries)


def negative_codebook():
    # Entries with k*n < l sit beside strongly positive ones, so the running
    # sum of (k*n - l) goes up and down inside a 32-bit window. The outputs
    # are a prefix-free code of the listed lengths.
    table = [
        ("0", 6),
        ("100", 1),
        ("101", 2),
        ("1100", 3),
        ("1101", 5),
        ("11100", 8),
        ("11101", 7),
        ("111100", 4),
        ("111101", 10),
        ("1111100", 11),
        ("1111101", 11),
        ("11111100", 12),
        ("11111101", 12),
        ("111111100", 12),
        ("111111101", 12),
        ("11111111", 12),
    ]
    outputs = canonical_words([count for _, count in table], 2)
    entries = [pm.Entry(pm.bits_from_string(prefix), output)
               for (prefix, _), output in zip(table, outputs)]
    return pm.Codebook(bits=180, k2=0, entries=entries)


def statistics(codebook, blocks, seed):
    mapper = pm.FastMapper(codebook)
    rng = random.Random(seed)
    windows = -(-codebook.bits // WINDOW_BITS)
    shaped_total = 0
    full_windows = 0
    full_window_amps = 0
    most = 0
    for _ in range(blocks):
        result = mapper.frame(random_block(rng, codebook.bits))
        shaped_total += result.shaped_amps
        per_window = [0] * windows
        for _, count, start in result.codewords:
            per_window[start // WINDOW_BITS] += count
        p = result.switch_bit
        for _ in range(pm.BLOCK_AMPS - result.shaped_amps):
            per_window[min(p, codebook.bits - 1) // WINDOW_BITS] += 1
            p += codebook.k
        for w in range(windows):
            if (w + 1) * WINDOW_BITS <= result.switch_bit:
                full_windows += 1
                full_window_amps += per_window[w]
        most = max(most, max(per_window))
    mean_window = full_window_amps / full_windows if full_windows else 0.0
    return shaped_total / (blocks * pm.BLOCK_AMPS), mean_window, most


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--blocks", type=int, default=SIM_BLOCKS,
                        help="random blocks for the statistics")
    parser.add_argument("--out", type=Path, default=CASES, help="output folder")
    args = parser.parse_args()

    codes_16qam = candidate_codes(1)
    codes_64qam = candidate_codes(2)
    codebooks = [pm.uniform_codebook(1)]
    codebooks += [design_shaped(bits, 0, codes_16qam) for bits in SHAPED_16QAM]
    codebooks += [design_shaped(bits, 1, codes_64qam) for bits in SHAPED_64QAM]
    extra = {"limits": limits_codebook(), "negative": negative_codebook()}

    for codebook in codebooks + list(extra.values()):
        problems = pm.codebook_problems(codebook)
        if any(a >> codebook.k for entry in codebook.entries for a in entry.amps):
            problems.append("amplitude outside the template")
        if not pm.is_invertible(codebook):
            problems.append("prefixes not complete or outputs not prefix-free")
        if problems:
            raise RuntimeError("; ".join(problems))

    comment = ["generated by model/gen_codebooks.py"]
    args.out.mkdir(parents=True, exist_ok=True)
    pm.write_codebooks(args.out / "codebooks.hex", codebooks, comment)
    for name, codebook in extra.items():
        pm.write_codebooks(args.out / f"codebook_{name}.hex", [codebook], comment)

    print(f"{'codebook':>9} {'B':>4} {'k':>2} {'NENT':>4} {'B/300':>6} {'rate':>7} "
          f"{'shaped':>7} {'amps/win':>8} {'max/win':>7}  distribution")
    named = [(str(c), codebook) for c, codebook in enumerate(codebooks)]
    named += list(extra.items())
    for n, (name, codebook) in enumerate(named):
        shaped, mean_window, most = statistics(codebook, args.blocks, 1000 + n)
        if codebook.entries:
            rate = f"{pm.code_rate(codebook):7.4f}"
            spread = " ".join(f"{p:.3f}" for p in amplitude_distribution(codebook))
        else:
            rate = f"{codebook.k:7.4f}"
            spread = "uniform"
        print(f"{name:>9} {codebook.bits:>4} {codebook.k:>2} {len(codebook.entries):>4} "
              f"{codebook.bits / pm.BLOCK_AMPS:6.3f} {rate} {shaped:7.4f} "
              f"{mean_window:8.1f} {most:7d}  {spread}")


if __name__ == "__main__":
    main()
