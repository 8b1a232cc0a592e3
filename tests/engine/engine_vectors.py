#!/usr/bin/env python3
"""Vector sets for the engine unit testbench, with its own copy of the mapping rule."""

import argparse
import os
import random

ROOT = os.path.normpath(os.path.join(os.path.dirname(__file__), "..", ".."))
MAX_BLOCKS = 4096


# Mapping of one block, taken step by step from the interface document

def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def map_block(bits, header, entries):
    size = field(header, 0, 10)
    k = 2 if field(header, 10, 1) else 1
    count = min(field(header, 16, 5), 16)
    limit = 300 * k - size
    used = entries[:count]
    gain_max = max((k * field(e, 16, 4) - field(e, 0, 4) for e in used), default=0)
    length_max = max((field(e, 0, 4) for e in used), default=0)

    def bit(p):
        return bits[p] if p < size else 0

    amps = []
    total = 0
    p = 0
    while count and limit - total >= gain_max and size - p >= length_max:
        found = None
        for e in range(count):
            length = field(entries[e], 0, 4)
            if p + length > size:
                continue
            if all(bits[p + b] == field(entries[e], 4 + b, 1) for b in range(length)):
                found = e
                break
        if found is None:
            break
        length = field(entries[found], 0, 4)
        number = field(entries[found], 16, 4)
        amps += [field(entries[found], 24 + 2 * a, 2) for a in range(number)]
        total += k * number - length
        p += length
    while len(amps) < 300:
        if k == 2:
            amps.append(2 * bit(p) + bit(p + 1))
        else:
            amps.append(bit(p))
        p += k
    assert len(amps) == 300
    words = []
    for w in range(10):
        value = 0
        for j in range(32):
            if 32 * w + j < 300:
                value |= amps[32 * w + j] << (2 * j)
        words.append(value)
    return words


# Codebooks

def header_word(size, k2, count):
    return size | (k2 << 10) | (count << 16)


def entry_word(prefix, amps, rng, junk=True):
    word = len(prefix)
    for b, value in enumerate(prefix):
        word |= value << (4 + b)
    word |= len(amps) << 16
    for a, value in enumerate(amps):
        word |= value << (24 + 2 * a)
    if junk:
        # Ignored fields get random contents: prefix bits past LEN, the
        # unused gaps, amplitudes past CNT and bits 63:48.
        for b in range(len(prefix), 9):
            word |= rng.getrandbits(1) << (4 + b)
        word |= rng.getrandbits(3) << 13
        word |= rng.getrandbits(4) << 20
        for a in range(len(amps), 12):
            word |= rng.getrandbits(2) << (24 + 2 * a)
        word |= rng.getrandbits(16) << 48
    return word


def complete_code(rng, count, longest=9):
    """Random complete prefix-free code with the given number of words."""
    words = [[0], [1]]
    while len(words) < count:
        choices = [w for w in words if len(w) < longest]
        if not choices:
            break
        parent = rng.choice(choices)
        words.remove(parent)
        words += [parent + [0], parent + [1]]
    rng.shuffle(words)
    return words


def random_amps(rng, k2, count):
    top = 3 if k2 else 1
    return [rng.randint(0, top) for _ in range(count)]


def codebook(header, entries, rng):
    words = [header] + entries
    while len(words) < 17:
        # Entries past NENT hold junk that must be ignored.
        words.append(rng.getrandbits(64))
    return words


def random_codebook(rng, style):
    k2 = rng.getrandbits(1)
    size = rng.randint(1, 300 * (1 + k2))
    if style == "complete":
        code = complete_code(rng, rng.randint(2, 16))
    elif style == "incomplete":
        code = complete_code(rng, rng.randint(3, 16))
        rng.shuffle(code)
        code = code[:max(1, len(code) - rng.randint(1, 4))]
    elif style == "overlap":
        code = [[rng.getrandbits(1) for _ in range(rng.randint(1, 9))] for _ in range(rng.randint(1, 16))]
    elif style == "negative":
        code = complete_code(rng, rng.randint(2, 16))
    elif style == "short":
        code = complete_code(rng, rng.randint(2, 16), longest=rng.randint(1, 3))
    else:
        raise ValueError(style)
    entries = []
    for prefix in code:
        if style == "negative":
            count = rng.randint(1, 2)
        elif style == "short":
            count = rng.randint(8, 12)
        else:
            count = rng.randint(1, 12)
        entries.append(entry_word(prefix, random_amps(rng, k2, count), rng))
    return codebook(header_word(size, k2, len(entries)), entries, rng)


def read_hex(path):
    words = []
    with open(path) as source:
        for line in source:
            line = line.split("//")[0].strip()
            if line:
                words.append(int(line, 16))
    return [words[i:i + 17] for i in range(0, len(words), 17)]


def project_codebooks():
    books = []
    for name in ("codebooks.hex", "codebook_limits.hex", "codebook_negative.hex"):
        path = os.path.join(ROOT, "tests", "cases", name)
        if os.path.exists(path):
            books += read_hex(path)
    return books


def own_570():
    """A 570-bit 64-QAM code near 1.9 bits an amplitude on random input."""
    rng = random.Random(570)
    lengths = [2, 2, 2, 3, 4, 5, 6, 7, 8, 9, 9]
    counts = [1, 1, 1, 2, 2, 3, 3, 4, 4, 5, 5]
    code = []
    value = 0
    last = 0
    for length in lengths:
        value <<= length - last
        last = length
        code.append([(value >> (length - 1 - b)) & 1 for b in range(length)])
        value += 1
    entries = [entry_word(p, random_amps(rng, 1, n), rng, junk=False) for p, n in zip(code, counts)]
    return codebook(header_word(570, 1, len(entries)), entries, rng)


def edge_codebooks(rng):
    books = []
    for size, k2 in ((1, 0), (1, 1), (2, 1), (90, 0), (300, 0), (600, 1), (299, 1), (31, 0), (64, 1)):
        books.append(codebook(header_word(size, k2, 0), [], rng))
    # 1-bit prefixes of 12 amplitudes at several lengths
    for size, k2 in ((1, 1), (90, 0), (300, 0), (600, 1)):
        entries = [entry_word([0], random_amps(rng, k2, 12), rng), entry_word([1], random_amps(rng, k2, 12), rng)]
        books.append(codebook(header_word(size, k2, 2), entries, rng))
    # entries with k*n < l, 9-bit prefixes only
    entries = [entry_word([(e >> b) & 1 for b in range(9)], [rng.getrandbits(1)], rng) for e in range(16)]
    books.append(codebook(header_word(300, 0, 16), entries, rng))
    # a prefix longer than any block bit left, and a code matching nothing
    books.append(codebook(header_word(5, 1, 1), [entry_word([0] * 9, [3] * 12, rng)], rng))
    books.append(codebook(header_word(570, 1, 2), [entry_word([1, 1, 1, 1, 1, 1, 1, 1, 1], [2], rng),
                                                     entry_word([0, 0, 0, 0, 0, 0, 0, 0, 0], [1], rng)], rng))
    # the DR-1 case: "0" gives 6 amplitudes, "100" gives one
    entries = [entry_word([0], [1] * 6, rng), entry_word([1, 0, 0], [0], rng), entry_word([1, 1], [1], rng),
               entry_word([1, 0, 1], [1, 1], rng)]
    books.append(codebook(header_word(296, 0, 4), entries, rng))
    # one-amplitude codewords of one or two bits crowd a window with
    # more than 16 codewords
    for size, k2 in ((300, 1), (300, 0), (200, 1)):
        entries = [entry_word([0], random_amps(rng, k2, 1), rng), entry_word([1, 0], random_amps(rng, k2, 2), rng),
                   entry_word([1, 1], random_amps(rng, k2, 1), rng)]
        books.append(codebook(header_word(size, k2, 3), entries, rng))
    books.append(own_570())
    return books


# Blocks

def block_bits(rng, size, bias):
    bits = [1 if rng.random() < bias else 0 for _ in range(size)]
    return bits


def block_record(cb_index, bits):
    words = [cb_index]
    for w in range(10):
        value = 0
        for j in range(64):
            p = 64 * w + j
            if p < len(bits) and bits[p]:
                value |= 1 << j
        words.append(value)
    return words


def write_set(path, books, blocks):
    os.makedirs(path, exist_ok=True)
    assert len(books) <= 256 and len(blocks) <= MAX_BLOCKS
    with open(os.path.join(path, "cb.hex"), "w") as out:
        for book in books:
            for word in book:
                out.write(f"{word:016x}\n")
    with open(os.path.join(path, "blk.hex"), "w") as blk, open(os.path.join(path, "exp.hex"), "w") as exp:
        for cb_index, bits in blocks:
            book = books[cb_index]
            for word in block_record(cb_index, bits):
                blk.write(f"{word:016x}\n")
            for word in map_block(bits, book[0], book[1:]):
                exp.write(f"{word:016x}\n")
    with open(os.path.join(path, "count.hex"), "w") as out:
        out.write(f"{len(blocks):08x}\n")


def random_blocks(rng, books, number, run_length):
    blocks = []
    while len(blocks) < number:
        index = rng.randrange(len(books))
        size = field(books[index][0], 0, 10)
        bias = rng.choice((0.5, 0.5, 0.2, 0.8, 0.05, 0.95))
        for _ in range(rng.randint(1, run_length)):
            if len(blocks) < number:
                blocks.append((index, block_bits(rng, size, bias)))
    return blocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    styles = ("complete", "incomplete", "overlap", "negative", "short")
    books = [random_codebook(rng, styles[i % len(styles)]) for i in range(60)]
    write_set(os.path.join(args.out, "random"), books, random_blocks(rng, books, 1500, 6))

    books = edge_codebooks(rng) + project_codebooks()
    write_set(os.path.join(args.out, "edge"), books, random_blocks(rng, books, 1200, 4))

    book = project_codebooks()[15:16] or [own_570()]
    write_set(os.path.join(args.out, "rate570"), book, [(0, block_bits(rng, 570, 0.5)) for _ in range(60)])
    write_set(os.path.join(args.out, "own570"), [own_570()], [(0, block_bits(rng, 570, 0.5)) for _ in range(60)])
    book = [codebook(header_word(600, 1, 0), [], rng)]
    write_set(os.path.join(args.out, "rate600"), book, [(0, block_bits(rng, 600, 0.5)) for _ in range(60)])


if __name__ == "__main__":
    main()
