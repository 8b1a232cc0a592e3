"""Tests of the reference model, the codebooks and the vectors."""

import random
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import gen_vectors  # noqa: E402
import pcdm_model as pm  # noqa: E402

CASES = ROOT / "tests" / "cases"
SHAPED_BITS = [90, 120, 150, 180, 210, 240, 270, 360, 390, 420, 450, 480, 510, 540, 570]


def entry(prefix, amps):
    return pm.Entry(pm.bits_from_string(prefix), tuple(int(a) for a in amps))


def bits(text):
    return list(pm.bits_from_string(text))


def all_codebooks():
    named = [(f"c{c}", cb) for c, cb in enumerate(pm.read_codebooks(CASES / "codebooks.hex"))]
    named.append(("limits", pm.read_codebooks(CASES / "codebook_limits.hex")[0]))
    named.append(("negative", pm.read_codebooks(CASES / "codebook_negative.hex")[0]))
    return named


CODEBOOKS = all_codebooks()


# Invariants of the rule

@pytest.mark.parametrize("name,codebook", CODEBOOKS, ids=[n for n, _ in CODEBOOKS])
def test_block_invariants(name, codebook):
    rng = random.Random(name)
    for _ in range(50):
        block = [rng.getrandbits(1) for _ in range(codebook.bits)]
        result = pm.frame_block(block, codebook)
        assert len(result.amps) == pm.BLOCK_AMPS
        assert all(0 <= a < (1 << codebook.k) for a in result.amps)

        running = 0
        p = 0
        for length, count, start in result.codewords:
            assert start == p
            assert codebook.d0 - running >= codebook.c_max
            assert codebook.bits - p >= codebook.l_max
            running += codebook.k * count - length
            assert running <= codebook.d0
            p += length
        assert p == result.switch_bit <= codebook.bits
        assert result.reason == pm.switch_reason(codebook, p, running) or result.reason == "match"

        uniform = pm.BLOCK_AMPS - result.shaped_amps
        assert result.switch_bit + codebook.k * uniform >= codebook.bits


@pytest.mark.parametrize("name,codebook", CODEBOOKS, ids=[n for n, _ in CODEBOOKS])
def test_fast_mapper_agrees(name, codebook):
    rng = random.Random("fast" + name)
    mapper = pm.FastMapper(codebook)
    for _ in range(50):
        block = [rng.getrandbits(1) for _ in range(codebook.bits)]
        fast = mapper.frame(block)
        slow = pm.frame_block(block, codebook)
        assert (fast.amps, fast.codewords, fast.reason) == (slow.amps, slow.codewords, slow.reason)


# Invertibility

CASE_ENTRIES = [entry("0", "00"), entry("10", "01"), entry("11", "1")]


def old_rule(block, codebook):
    """The first framing rule: a codeword was taken when it fit the room after it."""
    p = 0
    running = 0
    amps = []
    while True:
        match = pm.match_entry(block, p, codebook)
        if match is None:
            break
        gain = codebook.k * match.count - match.length
        if running + gain > codebook.d0:
            break
        amps += match.amps
        running += gain
        p += match.length
    return amps + pm.uniform_amps(block, p, pm.BLOCK_AMPS - len(amps), codebook)


def case_blocks():
    # B = 270, k = 1, D0 = 30: thirty "0" fill the room, 119 "10" keep it,
    # and two bits are left.
    head = bits("0" * 30 + "10" * 119)
    return head + bits("10"), head + bits("01")


def test_old_rule_collides():
    codebook = pm.Codebook(bits=270, k2=0, entries=CASE_ENTRIES)
    first, second = case_blocks()
    assert first != second
    assert old_rule(first, codebook) == old_rule(second, codebook)


def test_case_round_trip():
    codebook = pm.Codebook(bits=270, k2=0, entries=CASE_ENTRIES)
    assert (codebook.d0, codebook.c_max, codebook.l_max) == (30, 1, 2)
    assert pm.is_invertible(codebook)
    first, second = case_blocks()
    results = [pm.frame_block(block, codebook) for block in (first, second)]

    # The room falls below C_max after the thirty "0", whatever follows.
    for result in results:
        assert result.switch_bit == 30 and result.reason == "room"
        assert result.amps[:60] == [0] * 60
    assert results[0].amps != results[1].amps
    for block, result in zip((first, second), results):
        assert pm.unmap_block(result.amps, codebook) == block


def test_bits_rule():
    # Two bits are left after "11", fewer than the longest prefix of three,
    # so the block switches although "0" would match.
    codebook = pm.Codebook(bits=4, k2=0, entries=DR1_ENTRIES)
    block = bits("11" "0" "1")
    result = pm.frame_block(block, codebook)
    assert result.codewords == [(2, 3, 0)]
    assert result.reason == "bits" and result.switch_bit == 2
    assert result.amps == [0, 0, 1, 0, 1] + [0] * 295
    assert old_rule(block, codebook)[:10] == [0, 0, 1] + [0] * 6 + [1]
    assert pm.unmap_block(result.amps, codebook) == block


@pytest.mark.parametrize("name,codebook", CODEBOOKS, ids=[n for n, _ in CODEBOOKS])
def test_round_trip(name, codebook):
    assert pm.is_invertible(codebook)
    rng = random.Random("trip" + name)
    mapper = pm.FastMapper(codebook)
    reasons = set()
    for n in range(400):
        # Biased blocks reach the block end with room to spare.
        bias = (0.5, 0.1, 0.9)[n % 3]
        block = [int(rng.random() < bias) for _ in range(codebook.bits)]
        result = mapper.frame(block)
        reasons.add(result.reason)
        assert pm.unmap_block(result.amps, codebook) == block
    if codebook.entries:
        assert "room" in reasons


def test_incomplete_codebook_is_not_invertible():
    # "1" has no entry, so it switches at once, and "01" and "11" both give 1, 1.
    codebook = pm.Codebook(bits=2, k2=0, entries=[entry("0", "1")])
    assert not pm.is_invertible(codebook)
    first = pm.frame_block(bits("01"), codebook)
    second = pm.frame_block(bits("11"), codebook)
    assert first.reason == "match" and second.reason == "match"
    assert first.amps == second.amps == [1, 1] + [0] * 298


# Hand-worked blocks

def test_uniform_two_bit_order():
    codebook = pm.uniform_codebook(1)
    block = bits("10" "01" "11" "00") + [0] * 592
    assert pm.map_block(block, codebook)[:5] == [2, 1, 3, 0, 0]


def test_uniform_one_bit_is_identity():
    codebook = pm.uniform_codebook(0)
    rng = random.Random(3)
    block = [rng.getrandbits(1) for _ in range(300)]
    assert pm.map_block(block, codebook) == block


DR1_ENTRIES = [entry("0", "000000"), entry("100", "1"), entry("101", "01"), entry("11", "001")]


def test_dr1_switch_at_first_codeword():
    # D0 = 4 is below C_max = 5, so the block is uniform from bit 0.
    codebook = pm.Codebook(bits=296, k2=0, entries=DR1_ENTRIES)
    block = bits("0100") + [0] * 292
    result = pm.frame_block(block, codebook)
    assert result.codewords == []
    assert result.amps == block + [0, 0, 0, 0]


def test_dr1_negative_term_then_switch():
    # D0 = 10 and C_max = 5, so codewords are taken while S <= 5. "0" (+5)
    # and "0" (+5) are taken, and the block switches before "100" although
    # three of them would bring the sum back to 4.
    codebook = pm.Codebook(bits=290, k2=0, entries=DR1_ENTRIES)
    block = bits("0" "0" "100" "100" "100") + [1, 1, 0, 1] * 69 + [0, 0, 0]
    result = pm.frame_block(block, codebook)
    assert [(l, n) for l, n, _ in result.codewords] == [(1, 6), (1, 6)]
    assert result.switch_bit == 2 and result.reason == "room"
    expected = [0] * 12 + block[2:]
    expected += [0] * (300 - len(expected))
    assert result.amps == expected


def test_block_end_and_zero_fill():
    entries = [entry("0", "1"), entry("11", "000")]
    codebook = pm.Codebook(bits=3, k2=0, entries=entries)
    assert pm.map_block(bits("011"), codebook) == [1, 0, 0, 0] + [0] * 296

    # One bit is left, fewer than the longest prefix.
    codebook = pm.Codebook(bits=2, k2=0, entries=entries)
    result = pm.frame_block(bits("01"), codebook)
    assert result.switch_bit == 1 and result.reason == "bits"
    assert result.amps == [1, 1] + [0] * 298


def test_lowest_index_wins():
    block = bits("00") + [0] * 98
    first = pm.Codebook(bits=100, k2=0, entries=[entry("0", "1"), entry("00", "1111")])
    second = pm.Codebook(bits=100, k2=0, entries=[entry("00", "1111"), entry("0", "1")])
    assert pm.frame_block(block, first).codewords[:2] == [(1, 1, 0), (1, 1, 1)]
    assert pm.frame_block(block, second).codewords[0] == (2, 4, 0)


def test_two_bit_codewords_and_odd_uniform_start():
    # k = 2, B = 597, D0 = 3: "1" -> 3 2 (+3) is taken, the next one is not,
    # and uniform mapping starts at bit 1.
    codebook = pm.Codebook(bits=597, k2=1, entries=[entry("1", "32"), entry("0", "1")])
    block = bits("1" "1" "0" "1" "1") + [0] * 592
    result = pm.frame_block(block, codebook)
    assert result.switch_bit == 1
    assert result.amps[:4] == [3, 2, 2, 3]
    assert result.amps[4:] == [0] * 296


def test_no_match_switches():
    codebook = pm.Codebook(bits=100, k2=0, entries=[entry("11", "000")])
    block = bits("11" "0" "1") + [1] * 96
    result = pm.frame_block(block, codebook)
    assert result.switch_bit == 2 and result.reason == "match"
    assert result.amps[:5] == [0, 0, 0, 0, 1]


# Streams and beats

def test_beat_packing():
    amps = [j % 4 for j in range(64)]
    beat = pm.amps_to_beats(amps)[0]
    for j in range(64):
        assert (beat >> (2 * j)) & 3 == j % 4
    assert pm.beats_to_amps([beat]) == amps

    stream = [1] + [0] * 126 + [1]
    assert pm.bits_to_beats(stream) == [1 | (1 << 127)]
    assert pm.beats_to_bits([1 | (1 << 127)]) == stream


def test_stream_with_rate_change():
    codebooks = pm.read_codebooks(CASES / "codebooks.hex")
    schedule = [1] * 3 + [15] * 2 + [0]
    size = sum(codebooks[c].bits for c in schedule)
    rng = random.Random(11)
    stream = [rng.getrandbits(1) for _ in range(size + 40)]
    amps, used = pm.map_stream(stream, codebooks, 1, {3: 15, 5: 0}, blocks=6)
    assert used == schedule

    expected = []
    start = 0
    for c in schedule:
        expected += pm.map_block(stream[start:start + codebooks[c].bits], codebooks[c])
        start += codebooks[c].bits
    assert amps == expected
    assert len(amps) == 6 * 300

    beats, rest = pm.map_beats(pm.bits_to_beats(stream), codebooks, 1, {3: 15, 5: 0}, blocks=6)
    assert pm.beats_to_amps(beats) + rest == expected
    assert len(rest) == 1800 % 64


def test_rates_vector_schedule():
    vectors = pm.read_vectors(CASES / "vectors_rates.hex")
    slots = [slot for slot, _, _, _ in vectors.blocks]
    assert slots == [15] * 5 + [1] * 8 + [8] * 5 + [0] * 6 + [4] * 5 + [14] * 3
    codebooks = pm.read_codebooks(CASES / "codebooks.hex")
    beats, rest = pm.map_beats(vectors.in_beats, codebooks, 15, {5: 1, 13: 8, 18: 0, 24: 4, 29: 14}, 32)
    assert beats == vectors.out_beats and rest == []


# Codebook format

def test_entry_packing():
    word = pm.pack_entry(entry("101", "123"))
    assert word == 0x39030053
    assert pm.unpack_entry(word) == entry("101", "123")
    assert pm.unpack_entry(word | (0xABCD << 48) | (1 << 10)) == entry("101", "123")


def test_header_packing():
    codebook = pm.Codebook(bits=570, k2=1, entries=[entry("0", "0")] * 10)
    assert pm.pack_header(codebook) == 0x000A063A
    assert pm.unpack_header(0x000A063A) == (570, 1, 10)


def test_hex_round_trip(tmp_path):
    rng = random.Random(5)
    codebooks = []
    for c in range(pm.NUM_CODEBOOKS):
        k2 = c % 2
        entries = []
        for _ in range(rng.randrange(pm.MAX_ENTRIES + 1)):
            prefix = tuple(rng.getrandbits(1) for _ in range(rng.randint(1, 9)))
            amps = tuple(rng.randrange(2 << k2) for _ in range(rng.randint(1, 12)))
            entries.append(pm.Entry(prefix, amps))
        codebooks.append(pm.Codebook(bits=rng.randint(1, 300 << k2), k2=k2, entries=entries))
    path = tmp_path / "round.hex"
    pm.write_codebooks(path, codebooks, ["test"])
    assert pm.read_codebooks(path) == codebooks
    lines = path.read_text().splitlines()
    assert len(lines) == 1 + 16 * 17
    assert all(len(line) == 16 for line in lines[1:])


def test_committed_slots():
    codebooks = pm.read_codebooks(CASES / "codebooks.hex")
    assert len(codebooks) == 16
    assert (codebooks[0].bits, codebooks[0].k2, codebooks[0].entries) == (600, 1, [])
    for c, size in enumerate(SHAPED_BITS, start=1):
        codebook = codebooks[c]
        assert codebook.bits == size
        assert codebook.k2 == (1 if c >= 8 else 0)
        assert pm.codebook_problems(codebook) == []
        assert pm.is_prefix_free([e.prefix for e in codebook.entries])
        assert pm.kraft_sum(codebook) == 1.0
        assert pm.is_prefix_free([e.amps for e in codebook.entries])
        rate = pm.code_rate(codebook)
        assert 0.9 * size / 300 < rate < size / 300

        weights = [0.0] * 4
        for e in codebook.entries:
            for a in e.amps:
                weights[a] += 2.0 ** -e.length
        used = weights[:1 << codebook.k]
        assert used == sorted(used, reverse=True)
        assert weights[1 << codebook.k:] == [0.0] * (4 - (1 << codebook.k))


def test_limits_codebook():
    codebook = pm.read_codebooks(CASES / "codebook_limits.hex")[0]
    assert codebook.k == 2 and len(codebook.entries) == 16
    assert pm.codebook_problems(codebook) == []
    lengths = [e.length for e in codebook.entries]
    counts = {e.length: e.count for e in codebook.entries}
    assert 9 in lengths and counts[1] == 12
    assert pm.is_prefix_free([e.prefix for e in codebook.entries])
    assert pm.kraft_sum(codebook) == 1.0
    assert any(e.count == 12 and e.length > 1 for e in codebook.entries)


def test_negative_codebook():
    codebook = pm.read_codebooks(CASES / "codebook_negative.hex")[0]
    gains = [codebook.k * e.count - e.length for e in codebook.entries]
    assert codebook.k == 1
    assert pm.codebook_problems(codebook) == []
    assert min(gains) < 0 < max(gains)
    assert pm.is_prefix_free([e.prefix for e in codebook.entries])


# Vectors

VECTOR_FILES = sorted(CASES.glob("vectors_*.hex"))


def extra_for(path):
    text = path.read_text()
    for name in ("codebook_limits.hex", "codebook_negative.hex"):
        if name in text.splitlines()[1]:
            return pm.read_codebooks(CASES / name)[0]
    return None


@pytest.mark.parametrize("path", VECTOR_FILES, ids=[p.stem for p in VECTOR_FILES])
def test_vectors_match_model(path):
    codebooks = pm.read_codebooks(CASES / "codebooks.hex")
    vectors = pm.read_vectors(path)
    assert len(vectors.out_beats) * 64 == len(vectors.blocks) * 300
    assert pm.vector_mismatches(vectors, codebooks, extra_for(path)) == []


def test_vector_check_fails_on_a_bad_beat():
    codebooks = pm.read_codebooks(CASES / "codebooks.hex")
    vectors = pm.read_vectors(CASES / "vectors_c8.hex")
    vectors.out_beats[40] ^= 1 << 77
    problems = pm.vector_mismatches(vectors, codebooks)
    assert len(problems) == 1 and problems[0].startswith("beat 40")


def test_vectors_are_current(tmp_path):
    gen_vectors.write_vectors(CASES, tmp_path, quiet=True)
    for path in VECTOR_FILES:
        assert (tmp_path / path.name).read_text() == path.read_text(), path.name
