"""Reference model of the Alchiba-DM distribution matcher, from the interface specification."""

from dataclasses import dataclass, field

BLOCK_AMPS = 300
BEAT_AMPS = 64
BEAT_BITS = 128
NUM_CODEBOOKS = 16
MAX_ENTRIES = 16
MAX_PREFIX = 9
MAX_COUNT = 12
WORDS_PER_CODEBOOK = 1 + MAX_ENTRIES


@dataclass(frozen=True)
class Entry:
    prefix: tuple
    amps: tuple

    @property
    def length(self):
        return len(self.prefix)

    @property
    def count(self):
        return len(self.amps)


@dataclass
class Codebook:
    bits: int
    k2: int
    entries: list = field(default_factory=list)

    @property
    def k(self):
        return 2 if self.k2 else 1

    @property
    def d0(self):
        return BLOCK_AMPS * self.k - self.bits

    @property
    def c_max(self):
        """Largest k*n - l over the entries (0 for the uniform mapping)."""
        return max((self.k * e.count - e.length for e in self.entries), default=0)

    @property
    def l_max(self):
        """Longest prefix over the entries (0 for the uniform mapping)."""
        return max((e.length for e in self.entries), default=0)


def uniform_codebook(k2):
    return Codebook(bits=BLOCK_AMPS * (2 if k2 else 1), k2=k2)


def bits_from_string(text):
    return tuple(int(c) for c in text)


def string_from_bits(bits):
    return "".join(str(b) for b in bits)


# Field packing

def pack_header(codebook):
    return (codebook.bits & 0x3FF) | ((codebook.k2 & 1) << 10) | ((len(codebook.entries) & 0x1F) << 16)


def unpack_header(word):
    bits = word & 0x3FF
    k2 = (word >> 10) & 1
    count = (word >> 16) & 0x1F
    return bits, k2, count


def pack_entry(entry):
    word = entry.length & 0xF
    for b, bit in enumerate(entry.prefix):
        word |= bit << (4 + b)
    word |= (entry.count & 0xF) << 16
    for a, amp in enumerate(entry.amps):
        word |= (amp & 3) << (24 + 2 * a)
    return word


def unpack_entry(word):
    length = word & 0xF
    count = (word >> 16) & 0xF
    prefix = tuple((word >> (4 + b)) & 1 for b in range(length))
    amps = tuple((word >> (24 + 2 * a)) & 3 for a in range(count))
    return Entry(prefix, amps)


def codebook_problems(codebook):
    """Return the reasons the hardware would refuse this codebook (empty if none)."""
    problems = []
    limit = BLOCK_AMPS * codebook.k
    if not 1 <= codebook.bits <= limit:
        problems.append(f"BITS {codebook.bits} outside 1..{limit}")
    if len(codebook.entries) > MAX_ENTRIES:
        problems.append(f"{len(codebook.entries)} entries")
    for e, entry in enumerate(codebook.entries):
        if not 1 <= entry.length <= MAX_PREFIX:
            problems.append(f"entry {e}: LEN {entry.length}")
        if not 1 <= entry.count <= MAX_COUNT:
            problems.append(f"entry {e}: CNT {entry.count}")
    return problems


# Codebook hex files

def codebook_words(codebook):
    words = [pack_header(codebook)]
    words += [pack_entry(entry) for entry in codebook.entries]
    words += [0] * (WORDS_PER_CODEBOOK - len(words))
    return words


def codebook_from_words(words):
    bits, k2, count = unpack_header(words[0])
    entries = [unpack_entry(word) for word in words[1:1 + count]]
    return Codebook(bits=bits, k2=k2, entries=entries)


def format_hex_words(words, digits, comments=()):
    lines = [f"// {text}" for text in comments]
    lines += [f"{word:0{digits}x}" for word in words]
    return "\n".join(lines) + "\n"


def parse_hex_words(text):
    words = []
    for line in text.splitlines():
        line = line.split("//")[0].strip()
        if line:
            words += [int(token, 16) for token in line.split()]
    return words


def write_codebooks(path, codebooks, comments=()):
    words = []
    for codebook in codebooks:
        words += codebook_words(codebook)
    with open(path, "w") as out:
        out.write(format_hex_words(words, 16, comments))


def read_codebooks(path):
    with open(path) as source:
        words = parse_hex_words(source.read())
    if len(words) % WORDS_PER_CODEBOOK:
        raise ValueError(f"{path}: {len(words)} words is not a whole number of codebooks")
    return [codebook_from_words(words[i:i + WORDS_PER_CODEBOOK])
            for i in range(0, len(words), WORDS_PER_CODEBOOK)]


# Mapping of one block

def map_block(bits, codebook):
    """Map the B bits of one block to 300 amplitudes, following the numbered rule."""
    return frame_block(bits, codebook).amps


@dataclass
class BlockResult:
    amps: list
    codewords: list
    switch_bit: int
    reason: str

    @property
    def shaped_amps(self):
        return sum(count for _, count, _ in self.codewords)


def match_entry(bits, p, codebook):
    """Lowest-index entry whose prefix lies inside the block and equals the bits from p."""
    for entry in codebook.entries:
        if p + entry.length <= codebook.bits and tuple(bits[p:p + entry.length]) == entry.prefix:
            return entry
    return None


def switch_reason(codebook, p, running):
    """Why the block switches before a codeword at bit p (step 2), or None."""
    if not codebook.entries:
        return "uniform"
    if codebook.d0 - running < codebook.c_max:
        return "room"
    if codebook.bits - p < codebook.l_max:
        return "bits"
    return None


def uniform_amps(bits, p, count, codebook):
    amps = []
    for _ in range(count):
        value = 0
        for _ in range(codebook.k):
            bit = bits[p] if p < codebook.bits else 0
            value = 2 * value + bit
            p += 1
        amps.append(value)
    return amps


def frame_block(bits, codebook):
    size = codebook.bits
    k = codebook.k
    if len(bits) != size:
        raise ValueError(f"block has {len(bits)} bits, codebook wants {size}")

    # step 1
    p = 0
    running = 0
    n_out = 0
    amps = []
    codewords = []

    while True:
        # step 2
        reason = switch_reason(codebook, p, running)
        if reason:
            break

        # step 3
        match = match_entry(bits, p, codebook)
        if match is None:
            reason = "match"
            break

        # step 4
        amps += match.amps
        running += k * match.count - match.length
        codewords.append((match.length, match.count, p))
        p += match.length
        n_out += match.count

    # step 5
    amps += uniform_amps(bits, p, BLOCK_AMPS - n_out, codebook)
    if len(amps) != BLOCK_AMPS:
        raise AssertionError("block did not end at 300 amplitudes")
    return BlockResult(amps=amps, codewords=codewords, switch_bit=p, reason=reason)


def unmap_block(amps, codebook):
    """Inverse mapping: the B bits of a block from its 300 amplitudes.

    The receiver repeats the decision of step 2 from what it has already
    decoded, so it needs complete prefixes and prefix-free outputs.
    """
    size = codebook.bits
    k = codebook.k
    if len(amps) != BLOCK_AMPS:
        raise ValueError(f"{len(amps)} amplitudes, a block has {BLOCK_AMPS}")
    bits = []
    running = 0
    n_out = 0
    while switch_reason(codebook, len(bits), running) is None:
        found = [entry for entry in codebook.entries
                 if tuple(amps[n_out:n_out + entry.count]) == entry.amps]
        if len(found) != 1:
            raise ValueError(f"amplitude {n_out}: {len(found)} entries give these amplitudes")
        entry = found[0]
        bits += entry.prefix
        running += k * entry.count - entry.length
        n_out += entry.count

    for amp in amps[n_out:]:
        for b in range(k - 1, -1, -1):
            if len(bits) < size:
                bits.append((amp >> b) & 1)
    return bits


class FastMapper:
    """Table-driven equivalent of frame_block, for statistics over many blocks."""

    def __init__(self, codebook):
        self.codebook = codebook
        self.table = []
        for pattern in range(1 << MAX_PREFIX):
            window = [(pattern >> (MAX_PREFIX - 1 - i)) & 1 for i in range(MAX_PREFIX)]
            candidates = [entry for entry in codebook.entries
                          if tuple(window[:entry.length]) == entry.prefix]
            self.table.append(candidates)

    def frame(self, bits):
        codebook = self.codebook
        size = codebook.bits
        k = codebook.k
        last_room = codebook.d0 - codebook.c_max
        last_bit = size - codebook.l_max
        padded = list(bits) + [0] * MAX_PREFIX
        p = 0
        running = 0
        n_out = 0
        codewords = []
        amps = []
        reason = "uniform"
        while codebook.entries:
            if running > last_room:
                reason = "room"
                break
            if p > last_bit:
                reason = "bits"
                break
            pattern = 0
            for bit in padded[p:p + MAX_PREFIX]:
                pattern = 2 * pattern + bit
            match = None
            for entry in self.table[pattern]:
                if p + entry.length <= size:
                    match = entry
                    break
            if match is None:
                reason = "match"
                break
            amps += match.amps
            running += k * match.count - match.length
            codewords.append((match.length, match.count, p))
            p += match.length
            n_out += match.count
        switch_bit = p
        for _ in range(BLOCK_AMPS - n_out):
            if p >= size:
                amps.append(0)
            elif k == 1:
                amps.append(padded[p])
            else:
                amps.append(2 * padded[p] + padded[p + 1])
            p += k
        return BlockResult(amps=amps, codewords=codewords, switch_bit=switch_bit, reason=reason)


# Streams and beats

def map_stream(bits, codebooks, first_codebook, changes=None, blocks=None):
    """Map a bit stream block by block.

    changes maps a block number to the codebook index used from that block on.
    Returns (amplitudes, list of codebook index per block).
    """
    changes = dict(changes or {})
    current = first_codebook
    position = 0
    amps = []
    used = []
    number = 0
    while blocks is None or number < blocks:
        current = changes.get(number, current)
        codebook = codebooks[current]
        if position + codebook.bits > len(bits):
            if blocks is not None:
                raise ValueError(f"stream ends inside block {number}")
            break
        amps += map_block(bits[position:position + codebook.bits], codebook)
        used.append(current)
        position += codebook.bits
        number += 1
    return amps, used


def map_beats(in_beats, codebooks, first_codebook, changes=None, blocks=None):
    """Map input beats to the whole output beats they give, and the amplitudes left over."""
    amps, _ = map_stream(beats_to_bits(in_beats), codebooks, first_codebook, changes, blocks)
    whole = len(amps) - len(amps) % BEAT_AMPS
    return amps_to_beats(amps[:whole]), amps[whole:]


def bits_to_beats(bits):
    beats = []
    for start in range(0, len(bits), BEAT_BITS):
        beat = 0
        for i, bit in enumerate(bits[start:start + BEAT_BITS]):
            beat |= bit << i
        beats.append(beat)
    return beats


def beats_to_bits(beats):
    return [(beat >> i) & 1 for beat in beats for i in range(BEAT_BITS)]


def amps_to_beats(amps):
    if len(amps) % BEAT_AMPS:
        raise ValueError(f"{len(amps)} amplitudes do not fill whole beats")
    beats = []
    for start in range(0, len(amps), BEAT_AMPS):
        beat = 0
        for j, amp in enumerate(amps[start:start + BEAT_AMPS]):
            beat |= amp << (2 * j)
        beats.append(beat)
    return beats


def beats_to_amps(beats):
    return [(beat >> (2 * j)) & 3 for beat in beats for j in range(BEAT_AMPS)]


# Code statistics

def code_rate(codebook):
    """Expected input bits per output amplitude of the shaped code, for uniform input bits."""
    weight = [2.0 ** -entry.length for entry in codebook.entries]
    bits = sum(w * entry.length for w, entry in zip(weight, codebook.entries))
    amps = sum(w * entry.count for w, entry in zip(weight, codebook.entries))
    return bits / amps


def kraft_sum(codebook):
    return sum(2.0 ** -entry.length for entry in codebook.entries)


def is_complete(codebook):
    """Prefix-free prefixes whose Kraft sum is exactly 1."""
    return is_prefix_free([e.prefix for e in codebook.entries]) and kraft_sum(codebook) == 1.0


def is_invertible(codebook):
    """The receiver can undo the mapping: complete prefixes and prefix-free outputs."""
    return not codebook.entries or (is_complete(codebook) and is_prefix_free([e.amps for e in codebook.entries]))


def is_prefix_free(words):
    for i, first in enumerate(words):
        for j, second in enumerate(words):
            if i != j and second[:len(first)] == first:
                return False
    return True


# Vector files

EXTRA_CODEBOOK = 0x100


@dataclass
class Vectors:
    blocks: list
    in_beats: list
    out_beats: list


def read_vectors(path):
    """Return the block list (slot, extra flag, B, first bit) and the beats of a vector file."""
    with open(path) as source:
        words = parse_hex_words(source.read())
    first = words[0]
    count = first & 0xFFFF
    inputs = (first >> 16) & 0xFFFF
    outputs = (first >> 32) & 0xFFFF
    if len(words) != 1 + count + inputs + outputs:
        raise ValueError(f"{path}: {len(words)} words, header wants {1 + count + inputs + outputs}")
    blocks = []
    for word in words[1:1 + count]:
        blocks.append((word & 0xF, bool(word & EXTRA_CODEBOOK), (word >> 16) & 0x3FF, word >> 32))
    in_beats = words[1 + count:1 + count + inputs]
    out_beats = words[1 + count + inputs:]
    return Vectors(blocks=blocks, in_beats=in_beats, out_beats=out_beats)


def vector_mismatches(vectors, codebooks, extra=None):
    """Map the vector's input again and list every output beat that differs."""
    bits = beats_to_bits(vectors.in_beats)
    amps = []
    for number, (slot, is_extra, size, start) in enumerate(vectors.blocks):
        codebook = extra if is_extra else codebooks[slot]
        if codebook.bits != size:
            return [f"block {number}: B {size} in file, {codebook.bits} in codebook"]
        amps += map_block(bits[start:start + size], codebook)
    expected = amps_to_beats(amps)
    problems = []
    if len(expected) != len(vectors.out_beats):
        problems.append(f"{len(vectors.out_beats)} output beats, model gives {len(expected)}")
    for n, (seen, wanted) in enumerate(zip(vectors.out_beats, expected)):
        if seen != wanted:
            problems.append(f"beat {n}: {seen:032x}, model gives {wanted:032x}")
    return problems
