"""Reference model of the soft-bit combining buffer (TS 38.212 clauses 5.2.2 and 5.4.2)."""

import argparse
import itertools
import sys
from dataclasses import dataclass, field

# Buffer shape
WORD_LLRS = 16
BANKS = 8
WORDS_MAX = 2048

# Header limits
TBS_MIN = 24
TBS_MAX = 1_277_992
BLOCKS_MAX = 256

# Quantizer reset values
LEVEL_RESET = (0, 2, 6, 12, 24, 40, 64, 96)
THRESH_RESET = (1, 4, 9, 18, 32, 52, 80)

# Lifting sizes, TS 38.212 table 5.3.2-1
LIFTING_SIZES = sorted(
    a << j
    for a in (2, 3, 5, 7, 9, 11, 13, 15)
    for j in range(8)
    if a << j <= 384
)

# k0 numerators for rv 0 to 3, TS 38.212 table 5.4.2.1-2
K0_NUMERATOR = {1: (0, 17, 33, 56), 2: (0, 13, 25, 43)}
N_COLUMNS = {1: 66, 2: 50}
K_COLUMNS = {1: 22, 2: 10}


# Header beat

@dataclass
class Header:
    tbs: int
    qm: int
    layers: int
    rv: int
    bg: int
    ndi: int
    g: int
    proc: int = 0
    rsvd: int = 0

    def pack(self):
        word = self.tbs & 0x1FFFFF
        word |= (self.qm & 0xF) << 21
        word |= (self.layers & 0x7) << 25
        word |= (self.rv & 0x3) << 28
        word |= (0 if self.bg == 1 else 1) << 30
        word |= (self.ndi & 1) << 31
        word |= (self.g & 0x1FFFFF) << 32
        word |= (self.proc & 0xF) << 53
        word |= (self.rsvd & 0x7F) << 57
        return word

    @classmethod
    def unpack(cls, word):
        return cls(
            tbs=word & 0x1FFFFF,
            qm=(word >> 21) & 0xF,
            layers=(word >> 25) & 0x7,
            rv=(word >> 28) & 0x3,
            bg=2 if (word >> 30) & 1 else 1,
            ndi=(word >> 31) & 1,
            g=(word >> 32) & 0x1FFFFF,
            proc=(word >> 53) & 0xF,
            rsvd=(word >> 57) & 0x7F,
        )


# Code block segmentation, TS 38.212 clause 5.2.2

@dataclass
class Segmentation:
    b: int
    c: int
    k_prime: int
    kb: int
    zc: int
    k: int
    f: int


def block_count(tbs, bg):
    b = tbs + (24 if tbs > 3824 else 16)
    kcb = 8448 if bg == 1 else 3840
    if b <= kcb:
        return b, 1, b
    c = -(-b // (kcb - 24))
    return b, c, b + 24 * c


def segment(tbs, bg):
    b, c, b_prime = block_count(tbs, bg)
    if b_prime % c:
        raise ValueError(f"TBS {tbs} does not split into {c} equal code blocks")
    k_prime = b_prime // c

    if bg == 1:
        kb = 22
    elif b > 640:
        kb = 10
    elif b > 560:
        kb = 9
    elif b > 192:
        kb = 8
    else:
        kb = 6
    zc = min(z for z in LIFTING_SIZES if kb * z >= k_prime)
    k = K_COLUMNS[bg] * zc
    return Segmentation(b=b, c=c, k_prime=k_prime, kb=kb, zc=zc, k=k, f=k - k_prime)


# Rate matching, TS 38.212 clause 5.4.2.1

def circular_buffer_length(seg, bg, lbrm_enable, tbs_lbrm):
    n = N_COLUMNS[bg] * seg.zc
    if not lbrm_enable:
        return n
    # R_LBRM = 2/3, so Nref = floor(3 * TBS_LBRM / (2C))
    n_ref = (3 * tbs_lbrm) // (2 * seg.c)
    return min(n, n_ref)


def block_lengths(g, qm, layers, c):
    symbols = g // (layers * qm)
    gamma = symbols % c
    short = layers * qm * (symbols // c)
    long = layers * qm * -(-symbols // c)
    return [short if r <= c - gamma - 1 else long for r in range(c)]


def start_offset(rv, bg, ncb, zc):
    numerator = K0_NUMERATOR[bg][rv]
    return (numerator * ncb) // (N_COLUMNS[bg] * zc) * zc


# Header checks

def header_errors(header, lbrm_enable=0, tbs_lbrm=0):
    errors = []
    if header.rsvd:
        errors.append("reserved bits set")
    if not TBS_MIN <= header.tbs <= TBS_MAX:
        errors.append("tbs out of range")
    if header.qm not in (2, 4, 6, 8):
        errors.append("qm not 2, 4, 6 or 8")
    if not 1 <= header.layers <= 4:
        errors.append("layers not 1 to 4")
    if header.g == 0 or (header.qm and header.layers and header.g % (header.qm * header.layers)):
        errors.append("g zero or not a multiple of layers*qm")
    if lbrm_enable and tbs_lbrm < header.tbs:
        errors.append("TBS_LBRM below tbs")
    if TBS_MIN <= header.tbs <= TBS_MAX:
        _, c, b_prime = block_count(header.tbs, header.bg)
        if c > BLOCKS_MAX:
            errors.append("more than 256 code blocks")
        elif b_prime % c:
            errors.append("tbs does not split into equal code blocks")
        elif header.qm and header.layers and header.g // (header.qm * header.layers) < c:
            errors.append("fewer symbols than code blocks")
    return errors


# One code block's circular buffer

@dataclass
class Block:
    bg: int
    zc: int
    k_prime: int
    k: int
    ncb: int
    e: int
    k0: int
    qm: int
    index: int = 0
    count: int = 1
    fill_start: int = field(init=False)
    fill_len: int = field(init=False)

    def __post_init__(self):
        self.fill_start = self.k_prime - 2 * self.zc
        fill_end = min(self.k - 2 * self.zc, self.ncb)
        self.fill_len = max(0, fill_end - self.fill_start)

    @property
    def f(self):
        return self.k - self.k_prime

    @property
    def words(self):
        return -(-self.ncb // WORD_LLRS)

    @property
    def ranks(self):
        return self.ncb - self.fill_len

    def is_filler(self, position):
        return self.fill_start <= position < self.fill_start + self.fill_len

    def rank_of(self, position):
        return position - min(max(position - self.fill_start, 0), self.fill_len)

    def position_of(self, rank):
        return rank if rank < self.fill_start else rank + self.fill_len

    def llr_position(self, n):
        """Buffer position of received LLR n (row n mod Qm, column n div Qm)."""
        row = n % self.qm
        column = n // self.qm
        e_index = row * (self.e // self.qm) + column
        rank = (self.rank_of(self.k0) + e_index) % self.ranks
        return self.position_of(rank)

    def selection(self):
        """Positions e(0) to e(E-1), walking the circular buffer as the standard does."""
        out = []
        j = 0
        while len(out) < self.e:
            position = (self.k0 + j) % self.ncb
            if not self.is_filler(position):
                out.append(position)
            j += 1
        return out

    def filler_word(self, word):
        top = min(WORD_LLRS * (word + 1), self.ncb)
        return all(self.is_filler(p) for p in range(WORD_LLRS * word, top))

    def written_words(self, received=None):
        """Words that LLRs 0 to received-1 reach; a stream closed early delivers fewer than E."""
        count = self.e if received is None else min(received, self.e)
        return {self.llr_position(n) // WORD_LLRS for n in range(count)}

    def written_span(self, received=None):
        return span_of(self.written_words(received), self.words)

    def drain_list(self, wspan=None):
        first, count = wspan if wspan else self.written_span()
        words = [(first + i) % self.words for i in range(count)]
        return [w for w in words if not self.filler_word(w)]


def code_block(header, lbrm_enable=0, tbs_lbrm=0, r=0):
    seg = segment(header.tbs, header.bg)
    ncb = circular_buffer_length(seg, header.bg, lbrm_enable, tbs_lbrm)
    e = block_lengths(header.g, header.qm, header.layers, seg.c)[r]
    k0 = start_offset(header.rv, header.bg, ncb, seg.zc)
    return Block(bg=header.bg, zc=seg.zc, k_prime=seg.k_prime, k=seg.k, ncb=ncb,
                 e=e, k0=k0, qm=header.qm, index=r, count=seg.c)


def code_blocks(header, lbrm_enable=0, tbs_lbrm=0):
    seg = segment(header.tbs, header.bg)
    return [code_block(header, lbrm_enable, tbs_lbrm, r) for r in range(seg.c)]


# Spans

def span_of(words, total):
    """Smallest circular range (first, count) over `total` words that holds every word in `words`."""
    if not words:
        return (0, 0)
    if len(words) == total:
        return (0, total)
    best_start = None
    best_length = 0
    start = min(w for w in range(total) if w in words)
    w = (start + 1) % total
    run_start = None
    for _ in range(total):
        if w not in words:
            if run_start is None:
                run_start = w
        else:
            if run_start is not None:
                length = (w - run_start) % total
                if length > best_length or (length == best_length and run_start < best_start):
                    best_start, best_length = run_start, length
                run_start = None
        w = (w + 1) % total
    first = (best_start + best_length) % total
    return (first, total - best_length)


def span_words(span, total):
    first, count = span
    return {(first + i) % total for i in range(count)}


def join_spans(a, b, total):
    return span_of(span_words(a, total) | span_words(b, total), total)


def bank_of(word):
    return (word + (word >> 3)) % BANKS, word >> 3


# Soft-bit codes

@dataclass(frozen=True)
class Quantizer:
    thresh: tuple = THRESH_RESET
    level: tuple = LEVEL_RESET

    def compress(self, x):
        magnitude = min(abs(x), 127)
        m = 0
        for index, t in enumerate(self.thresh, start=1):
            if magnitude >= t:
                m = index
        # a zero index carries no sign, so a cleared position and a small
        # negative LLR give the same code
        sign = 1 if x < 0 and m else 0
        return (sign << 3) | m

    def expand(self, code):
        value = self.level[code & 7]
        return -value if code & 8 else value

    def combine(self, old, new):
        total = max(-127, min(127, self.expand(old) + self.expand(new)))
        return self.compress(total)

    def valid(self):
        """Settings for which combining a code into a cleared position gives the code back."""
        thresholds = list(self.thresh) + [128]
        if self.level[0] != 0 or thresholds[0] < 1:
            return False
        return all(thresholds[m - 1] <= self.level[m] < thresholds[m] for m in range(1, 8))


DEFAULT_QUANTIZER = Quantizer()


def pack_word(codes):
    word = 0
    for i, code in enumerate(codes):
        word |= (code & 0xF) << (4 * i)
    return word


def unpack_word(word):
    return [(word >> (4 * i)) & 0xF for i in range(WORD_LLRS)]


# Pseudo-random LLRs

def llr_pattern(seed, count):
    state = seed & 0xFFFFFFFF
    out = []
    for _ in range(count):
        state ^= (state << 13) & 0xFFFFFFFF
        state ^= state >> 17
        state ^= (state << 5) & 0xFFFFFFFF
        byte = state >> 24
        out.append(byte - 256 if byte & 0x80 else byte)
    return out


# One transmission of one block

@dataclass
class Transmission:
    block: Block
    words: list
    contributions: dict
    outcomes: dict
    wspan: tuple
    lspan: tuple
    span: tuple
    drain: list


def transmit(block, llrs, prior=None, quantizer=DEFAULT_QUANTIZER):
    """Combine one transmission into a cleared buffer: prior words first, then LLRs in stream order."""
    assert len(llrs) == block.e
    codes = [0] * (block.words * WORD_LLRS)
    contributions = {}

    loaded = set()
    for address, data in prior or []:
        loaded.add(address)
        for i, code in enumerate(unpack_word(data)):
            position = WORD_LLRS * address + i
            if position >= block.ncb:
                continue
            codes[position] = quantizer.combine(codes[position], code)
            contributions.setdefault(position, []).append(code)

    for n, x in enumerate(llrs):
        position = block.llr_position(n)
        code = quantizer.compress(x)
        codes[position] = quantizer.combine(codes[position], code)
        contributions.setdefault(position, []).append(code)

    outcomes = {}
    for position, parts in contributions.items():
        if len(parts) < 3:
            continue
        results = set()
        for order in set(itertools.permutations(parts)):
            value = 0
            for code in order:
                value = quantizer.combine(value, code)
            results.add(value)
        if len(results) > 1:
            outcomes[position] = sorted(results)

    words = [pack_word(codes[WORD_LLRS * w:WORD_LLRS * (w + 1)]) for w in range(block.words)]
    wspan = block.written_span()
    lspan = span_of(loaded, block.words)
    span = join_spans(wspan, lspan, block.words)
    return Transmission(block=block, words=words, contributions=contributions, outcomes=outcomes,
                        wspan=wspan, lspan=lspan, span=span, drain=block.drain_list(wspan))


# Transport block size, TS 38.214 clause 5.1.3.2 (only above 3824 information bits)

def tbs_large(n_re, rate_x1024, qm, layers):
    n_info = n_re * rate_x1024 * qm * layers / 1024
    if n_info <= 3824:
        raise ValueError("small transport blocks need the standard's table")
    n = int(n_info - 24).bit_length() - 1 - 5
    rounded = (n_info - 24) / (1 << n)
    n_info_prime = max(3840, (1 << n) * int(rounded + 0.5))
    if rate_x1024 <= 256:
        c = -(-(n_info_prime + 24) // 3816)
    elif n_info_prime > 8424:
        c = -(-(n_info_prime + 24) // 8424)
    else:
        c = 1
    return 8 * c * -(-(n_info_prime + 24) // (8 * c)) - 24


# Self-test

def check(name, got, want):
    if got != want:
        raise AssertionError(f"{name}: got {got}, expected {want}")


def self_test():
    # BG2, TBS 256
    header = Header(tbs=256, qm=4, layers=1, rv=0, bg=2, ndi=1, g=1000)
    seg = segment(256, 2)
    check("TBS 256 segmentation", (seg.c, seg.k_prime, seg.kb, seg.zc, seg.k, seg.f), (1, 272, 8, 36, 360, 88))
    block = code_block(header)
    check("TBS 256 Ncb", (block.ncb, block.words), (1800, 113))
    check("TBS 256 fillers", (block.fill_start, block.fill_len), (200, 88))
    check("TBS 256 k0", [start_offset(rv, 2, 1800, 36) for rv in range(4)], [0, 468, 900, 1548])

    # rank walk against the standard's bit selection, with and without repetition
    walks = [
        (Header(tbs=256, qm=4, layers=1, rv=0, bg=2, ndi=1, g=1000), 0),
        (Header(tbs=256, qm=4, layers=1, rv=1, bg=2, ndi=1, g=2400), 0),
        (Header(tbs=256, qm=4, layers=1, rv=2, bg=2, ndi=1, g=1700), 0),
        (Header(tbs=256, qm=8, layers=1, rv=3, bg=2, ndi=1, g=64), 0),
        (Header(tbs=32, qm=2, layers=1, rv=0, bg=1, ndi=1, g=100), 32),
        (Header(tbs=11_272, qm=6, layers=1, rv=2, bg=1, ndi=1, g=11_160), 14_000),
    ]
    for header, tbs_lbrm in walks:
        block = code_block(header, int(tbs_lbrm > 0), tbs_lbrm)
        chosen = block.selection()
        columns = block.e // block.qm
        mapped = [chosen[(n % block.qm) * columns + n // block.qm] for n in range(block.e)]
        check(f"selection TBS {header.tbs} E {block.e}", [block.llr_position(n) for n in range(block.e)], mapped)

    # Ncb cuts the filler range, and k0 lands among the fillers
    block = code_block(Header(tbs=32, qm=2, layers=1, rv=0, bg=1, ndi=1, g=100), 1, 32)
    check("cut fillers", (block.ncb, block.fill_start, block.fill_len, block.words), (48, 42, 6, 3))
    block = code_block(Header(tbs=11_272, qm=6, layers=1, rv=2, bg=1, ndi=1, g=11_160), 1, 14_000)
    check("k0 in fillers", (block.ncb, block.k0, block.is_filler(block.k0), block.llr_position(0)),
          (10_500, 5184, True, 5760))

    # fillers that run up to Ncb, with k0 among them: the walk starts at position 0
    block = code_block(Header(tbs=85, qm=4, layers=1, rv=3, bg=2, ndi=1, g=20), 1, 94)
    check("k0 in fillers at Ncb", (block.ncb, block.k0, block.fill_start, block.fill_len), (141, 108, 65, 76))
    check("k0 in fillers at Ncb walk", sorted(block.llr_position(n) for n in range(block.e)), list(range(20)))
    check("k0 in fillers at Ncb span", block.written_span(), (0, 2))

    # streams closed early: each row leaves a gap after its last LLR
    block = code_block(Header(tbs=1939, qm=4, layers=1, rv=3, bg=2, ndi=1, g=21_104))
    check("closed early words", sorted(block.written_words(8)), [246, 263, 559, 576])
    check("closed early span", block.written_span(8), (246, 331))
    block = code_block(Header(tbs=100, qm=4, layers=3, rv=2, bg=2, ndi=1, g=888))
    check("closed early, Qm 4", block.written_span(24), (15, 45))
    block = code_block(Header(tbs=25, qm=8, layers=2, rv=2, bg=2, ndi=1, g=288))
    check("closed early, Qm 8", block.written_span(24), (4, 19))

    # filler word handling and the filler hole as the longest gap
    block = code_block(Header(tbs=256, qm=4, layers=1, rv=0, bg=2, ndi=1, g=1000))
    check("new data span", block.written_span(), (0, 68))
    check("new data drain", len(block.drain_list()), 63)
    block = code_block(Header(tbs=256, qm=4, layers=1, rv=2, bg=2, ndi=1, g=1700))
    check("filler hole span", block.written_span(), (18, 108))

    # LBRM workload at MCS 27 and MCS 20, 273 PRBs, 4 layers
    n_re = 156 * 273
    check("MCS 27 TBS", tbs_large(n_re, 948, 8, 4), 1_277_992)
    check("MCS 20 TBS", tbs_large(n_re, 682.5, 8, 4), 901_344)
    g = n_re * 8 * 4
    check("G", g, 1_362_816)
    header = Header(tbs=1_277_992, qm=8, layers=4, rv=0, bg=1, ndi=1, g=g)
    blocks = code_blocks(header, 1, TBS_MAX)
    check("MCS 27 C K' Zc", (len(blocks), blocks[0].k_prime, blocks[0].zc), (152, 8432, 384))
    check("MCS 27 Ncb", blocks[0].ncb, 12_611)
    check("MCS 27 E", (blocks[0].e, blocks[123].e, blocks[124].e), (8960, 8960, 8992))
    header = Header(tbs=901_344, qm=8, layers=4, rv=0, bg=1, ndi=1, g=g)
    blocks = code_blocks(header, 1, TBS_MAX)
    check("MCS 20 C K' Ncb", (len(blocks), blocks[0].k_prime, blocks[0].f, blocks[0].ncb), (107, 8448, 0, 17_915))
    check("MCS 20 E", (blocks[0].e, blocks[-1].e), (12_736, 12_768))

    # two blocks with fillers at 256QAM, 4 layers
    header = Header(tbs=11_272, qm=8, layers=4, rv=0, bg=1, ndi=1, g=12_160)
    blocks = code_blocks(header)
    first = blocks[0]
    check("TBS 11272", (len(blocks), first.k_prime, first.zc, first.f, first.e, first.ncb),
          (2, 5672, 288, 664, 6080, 19_008))
    check("TBS 11272 spans", (first.written_span(), len(first.drain_list())), ((0, 422), 381))

    # aligned bank burst: every row lands in one bank
    block = code_block(Header(tbs=8424, qm=8, layers=1, rv=2, bg=1, ndi=1, g=8192))
    check("burst k0", (block.zc, block.k0), (384, 12_672))
    banks = {bank_of(block.llr_position(row) // WORD_LLRS)[0] for row in range(8)}
    check("burst banks", len(banks), 1)

    # header checks
    check("good header", header_errors(Header(tbs=256, qm=2, layers=1, rv=0, bg=2, ndi=1, g=200)), [])
    check("BG2 block count", header_errors(Header(tbs=980_688, qm=2, layers=1, rv=0, bg=2, ndi=1, g=2000)),
          ["more than 256 code blocks"])
    check("E 0", header_errors(Header(tbs=11_272, qm=2, layers=1, rv=0, bg=1, ndi=1, g=2)),
          ["fewer symbols than code blocks"])
    check("uneven split", header_errors(Header(tbs=8449, qm=2, layers=1, rv=0, bg=1, ndi=1, g=2000)),
          ["tbs does not split into equal code blocks"])

    # quantizer
    q = DEFAULT_QUANTIZER
    check("quantizer valid", q.valid(), True)
    check("compress", [q.compress(x) for x in (0, 1, -1, 3, 4, 79, 80, 127, -128)],
          [0, 1, 9, 1, 2, 6, 7, 7, 15])
    check("expand", [q.expand(c) for c in (0, 7, 8, 15)], [0, 96, 0, -96])
    for c in range(16):
        if c != 8:
            check(f"identity {c}", q.combine(0, c), c)
    check("saturate", q.combine(7, 7), 7)
    check("cancel", q.combine(7, 15), 0)
    orders = {q.combine(q.combine(a, b), p) for a, b, p in itertools.permutations((7, 7, 15))}
    check("order dependence", len(orders) > 1, True)

    # word layout
    check("pack", pack_word(list(range(16))), 0xFEDCBA9876543210)
    check("bank map", [bank_of(w) for w in (0, 7, 8, 63, 64, 2047)], [(0, 0), (7, 0), (1, 1), (6, 7), (0, 8), (6, 255)])
    check("llr pattern", llr_pattern(1, 3), [0, 4, -99])
    print("self-test passed")


# Command line

def print_blocks(args):
    header = Header(tbs=args.tbs, qm=args.qm, layers=args.layers, rv=args.rv, bg=args.bg, ndi=1, g=args.g)
    lbrm = args.tbs_lbrm is not None
    errors = header_errors(header, int(lbrm), args.tbs_lbrm or 0)
    if errors:
        print("rejected: " + ", ".join(errors))
        return 1
    seg = segment(args.tbs, args.bg)
    print(f"B {seg.b} C {seg.c} K' {seg.k_prime} Kb {seg.kb} Zc {seg.zc} K {seg.k} F {seg.f}")
    print(f"{'r':>4} {'E':>7} {'Ncb':>6} {'k0':>6} {'fill':>11} {'W':>5} {'wspan':>10} {'drain':>6}")
    for block in code_blocks(header, int(lbrm), args.tbs_lbrm or 0):
        first, count = block.written_span()
        fill = f"{block.fill_start}+{block.fill_len}"
        print(f"{block.index:>4} {block.e:>7} {block.ncb:>6} {block.k0:>6} {fill:>11} {block.words:>5} "
              f"{first:>5}+{count:<4} {len(block.drain_list()):>6}")
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(prog="harq_model")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--tbs", type=int)
    parser.add_argument("--bg", type=int, choices=(1, 2), default=1)
    parser.add_argument("--qm", type=int, default=8)
    parser.add_argument("--layers", type=int, default=1)
    parser.add_argument("--rv", type=int, default=0)
    parser.add_argument("--g", type=int)
    parser.add_argument("--tbs-lbrm", type=int)
    args = parser.parse_args(argv)
    if args.self_test:
        self_test()
        return 0
    if args.tbs is None or args.g is None:
        parser.error("give --self-test, or --tbs and --g")
    return print_blocks(args)


if __name__ == "__main__":
    sys.exit(main())
