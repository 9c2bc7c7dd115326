# rdm reference model

from bisect import bisect_left
from dataclasses import dataclass

LANES = 16
BANK_ROWS = 256
MAX_BANKS = 7
QM_VALUES = (1, 2, 4, 6, 8)

# LDPC geometry by base graph
LDPC_COLUMNS = {1: 68, 2: 52}
LDPC_SYSTEMATIC = {1: 22, 2: 10}
LDPC_BUFFER_COLUMNS = {1: 66, 2: 50}
K0_FACTORS = {1: (0, 17, 33, 56), 2: (0, 13, 25, 43)}

# Turbo column permutation, TS 36.212 table 5.1.4-1
TURBO_PERMUTATION = (
    0, 16, 8, 24, 4, 20, 12, 28, 2, 18, 10, 26, 6, 22, 14, 30,
    1, 17, 9, 25, 5, 21, 13, 29, 3, 19, 11, 27, 7, 23, 15, 31,
)
TURBO_INVERSE = tuple(TURBO_PERMUTATION.index(c) for c in range(32))

# LTE turbo block sizes
TURBO_SIZES = frozenset(
    list(range(40, 513, 8))
    + list(range(528, 1025, 16))
    + list(range(1056, 2049, 32))
    + list(range(2112, 6145, 64))
)


@dataclass
class Layout:
    code: str
    bg: int
    qm: int
    banks: int
    rows: int
    zc: int
    k: int
    ncb: int
    words: int
    filler_start: int
    filler_count: int


@dataclass
class Descriptor:
    layout: int
    rv: int
    prior: bool
    save: bool
    start_row: int
    e: int


def sat(x):
    if x < -128:
        return -128
    if x > 127:
        return 127
    return x


def ceil_div(a, b):
    return -(-a // b)


def turbo_geometry(k):
    """Return D, R, ND and Kpi of turbo block size K."""
    d = k + 4
    r = ceil_div(d, 32)
    return d, r, 32 * r - d, 32 * r


def check_range(name, value, low, high):
    if not low <= value <= high:
        raise ValueError(f"{name} {value} outside {low} to {high}")


def spread(words, banks, rows):
    # Spread evenly, leaving a tail only past 256 rows
    if rows is None:
        rows = min(BANK_ROWS, max(1, ceil_div(words, banks)))
    check_range("banks", banks, 1, MAX_BANKS)
    check_range("rows", rows, 1, BANK_ROWS)
    check_range("tail rows", max(0, words - banks * rows), 0, BANK_ROWS)
    return banks, rows


# Layouts

def ldpc_layout(bg, zc, k_prime, ncb=None, qm=2, banks=None, rows=None):
    check_range("bg", bg, 1, 2)
    check_range("zc", zc, 2, 384)
    if qm not in QM_VALUES:
        raise ValueError(f"qm {qm} not one of {QM_VALUES}")
    k = LDPC_SYSTEMATIC[bg] * zc
    n = LDPC_BUFFER_COLUMNS[bg] * zc
    check_range("k_prime", k_prime, 2 * zc, k)
    if ncb is None:
        ncb = n
    check_range("ncb", ncb, 1, n)
    words = ceil_div(ncb, LANES)
    banks, rows = spread(words, MAX_BANKS if banks is None else banks, rows)
    return Layout("ldpc", bg, qm, banks, rows, zc, 0, ncb, words,
                  k_prime - 2 * zc, k - k_prime)


def turbo_layout(k, filler=0, banks=None, rows=None):
    if k not in TURBO_SIZES:
        raise ValueError(f"k {k} is not an LTE turbo block size")
    check_range("filler", filler, 0, k - 1)
    _, r, _, _ = turbo_geometry(k)
    words = 32 * (ceil_div(r, 16) + ceil_div(r, 8))
    banks, rows = spread(words, 5 if banks is None else banks, rows)
    return Layout("turbo", 1, 1, banks, rows, 0, k, 0, words, 0, filler)


# Register images

def field(name, value, width, shift):
    value = int(value)
    if not 0 <= value < 1 << width:
        raise ValueError(f"{name} {value} does not fit {width} bits")
    return value << shift


def layout_words(layout):
    word0 = (field("code", layout.code == "turbo", 1, 0)
             | field("bg", layout.bg == 2, 1, 1)
             | field("qm", layout.qm, 4, 4)
             | field("banks", layout.banks, 3, 8)
             | field("rows", layout.rows, 9, 16))
    word1 = field("zc", layout.zc, 9, 0) | field("k", layout.k, 13, 16)
    word2 = field("ncb", layout.ncb, 15, 0) | field("words", layout.words, 12, 16)
    word3 = (field("filler_start", layout.filler_start, 15, 0)
             | field("filler_count", layout.filler_count, 15, 16))
    return [word0, word1, word2, word3]


def descriptor_entry(descriptor):
    return (field("layout", descriptor.layout, 3, 0)
            | field("rv", descriptor.rv, 2, 4)
            | field("prior", descriptor.prior, 1, 8)
            | field("save", descriptor.save, 1, 9)
            | field("start_row", descriptor.start_row, 8, 16)
            | field("e", descriptor.e, 17, 32))


def partition_words(entries):
    if len(entries) != 8:
        raise ValueError("a partition has 8 entries")
    halves = [field("bank", bank, 4, 0) | field("row_base", row_base, 8, 8)
              for bank, row_base in entries]
    return [halves[2 * i] | halves[2 * i + 1] << 16 for i in range(4)]


# Circular buffer walk

def buffer_length(layout):
    if layout.code == "ldpc":
        return layout.ncb
    return 3 * turbo_geometry(layout.k)[3]


def k0(layout, rv):
    check_range("rv", rv, 0, 3)
    if layout.code == "ldpc":
        scale = LDPC_BUFFER_COLUMNS[layout.bg] * layout.zc
        return K0_FACTORS[layout.bg][rv] * layout.ncb // scale * layout.zc
    return turbo_geometry(layout.k)[1] * (24 * rv + 2)


def turbo_null(position, r, nd, kpi, filler):
    # Split into stream, column and row
    if position < kpi:
        column, row = divmod(position, r)
        return TURBO_PERMUTATION[column] + 32 * row < nd + filler
    column, offset = divmod(position - kpi, 2 * r)
    row = offset >> 1
    if offset & 1 == 0:
        return TURBO_PERMUTATION[column] + 32 * row < nd + filler
    return (TURBO_PERMUTATION[column] + 32 * row + 1) % kpi < nd


def valid_positions(layout):
    """Return the non-null positions of the buffer in increasing order."""
    if layout.code == "ldpc":
        first = min(layout.filler_start, layout.ncb)
        last = min(layout.filler_start + layout.filler_count, layout.ncb)
        return list(range(first)) + list(range(last, layout.ncb))
    _, r, nd, kpi = turbo_geometry(layout.k)
    return [p for p in range(3 * kpi)
            if not turbo_null(p, r, nd, kpi, layout.filler_count)]


def walk_cycle(layout, rv):
    valid = valid_positions(layout)
    if not valid:
        raise ValueError("the buffer has no valid position")
    split = bisect_left(valid, k0(layout, rv))
    return valid[split:] + valid[:split]


def positions(layout, rv, count):
    cycle = walk_cycle(layout, rv)
    laps = ceil_div(count, len(cycle))
    return (cycle * laps)[:count]


def position_word(layout, position):
    """Return the storage word and lane of a buffer position."""
    if layout.code == "ldpc":
        return divmod(position, LANES)
    _, r, _, kpi = turbo_geometry(layout.k)
    row_words = ceil_div(r, 16)
    if position < kpi:
        column, row = divmod(position, r)
        return column * row_words + row // LANES, row % LANES
    column, offset = divmod(position - kpi, 2 * r)
    word = 32 * row_words + column * ceil_div(r, 8) + offset // LANES
    return word, offset % LANES


def word_location(layout, w):
    interleaved = layout.banks * layout.rows
    if w < interleaved:
        return w % layout.banks, w // layout.banks
    return layout.banks, w - interleaved


def physical_location(layout, partition, start_row, w):
    """Return the physical bank and row of storage word w.

    partition is the list of 8 (bank, row_base) entries of the layout.
    """
    bank, row = word_location(layout, w)
    physical_bank, row_base = partition[bank]
    return physical_bank, (row_base + start_row + row) % BANK_ROWS


# Input stage

def requests(layout, descriptor, llrs):
    total = len(llrs)
    qm = layout.qm if layout.code == "ldpc" else 1
    if total == 0 or total % qm:
        raise ValueError(f"E {total} is not a positive multiple of Qm {qm}")
    length = total // qm
    groups = ceil_div(length, LANES)

    # Look up word and lane along the walk
    cycle = [position_word(layout, p) for p in walk_cycle(layout, descriptor.rv)]
    size = len(cycle)

    emitted = []
    carries = [None] * qm
    for g in range(groups):
        first = LANES * g
        last = min(first + LANES, length)
        final = g == groups - 1
        for i in range(qm):
            # Split the segment into runs
            runs = []
            run = None
            base = i * length
            for s in range(first, last):
                word, lane = cycle[(base + s) % size]
                if run is None or run[0] != word:
                    run = [word, 0, [0] * LANES]
                    runs.append(run)
                elif run[1] >> lane & 1:
                    raise ValueError("the walk revisits a lane within one run")
                run[1] |= 1 << lane
                run[2][lane] = llrs[s * qm + i]

            # Merge or emit the carry
            carry = carries[i]
            carries[i] = None
            if carry is not None:
                head = runs[0]
                if carry[0] == head[0]:
                    if carry[1] & head[1]:
                        raise ValueError("the walk revisits a lane within one run")
                    for lane in range(LANES):
                        if carry[1] >> lane & 1:
                            head[2][lane] = carry[2][lane]
                    head[1] |= carry[1]
                else:
                    emitted.append((carry[0], carry[1], carry[2]))

            # Emit the runs, holding back an unfinished last one
            for run in runs[:-1]:
                emitted.append((run[0], run[1], run[2]))
            tail = runs[-1]
            if final or tail[1] & 0x8000:
                emitted.append((tail[0], tail[1], tail[2]))
            else:
                carries[i] = tail
    return emitted


# Combiner

def combine(layout, descriptor, llrs, buffer=None):
    """Add the block's requests onto buffer in place and return it."""
    if buffer is None:
        buffer = {w: [0] * LANES for w in range(layout.words)}
    for word, mask, values in requests(layout, descriptor, llrs):
        lanes = buffer.setdefault(word, [0] * LANES)
        for lane in range(LANES):
            if mask >> lane & 1:
                lanes[lane] = sat(lanes[lane] + values[lane])
    return buffer


# Formatters

def beat_count(layout):
    if layout.code == "ldpc":
        return LDPC_COLUMNS[layout.bg] * ceil_div(layout.zc, LANES)
    return turbo_geometry(layout.k)[0] // 4


def beat_lanes(beat, count):
    return [b - 256 if b > 127 else b for b in beat.to_bytes(count, "little")]


def pack_lanes(lanes):
    return int.from_bytes(bytes(v & 0xFF for v in lanes), "little")


def output_beats(layout, descriptor, buffer, prior=None):
    # Take the prior only when the descriptor asks for it
    count = beat_count(layout)
    lane_count = LANES if layout.code == "ldpc" else 12
    use_prior = descriptor is not None and bool(descriptor.prior)
    if use_prior:
        if prior is None or len(prior) != count:
            raise ValueError(f"the prior needs {count} beats")
        # Ignore prior bits above the beat, as the port does for turbo bits 127:96
        width = (1 << 8 * lane_count) - 1
        prior_lanes = [beat_lanes(beat & width, lane_count) for beat in prior]
    zeros = [0] * LANES

    def value(position):
        word, lane = position_word(layout, position)
        return buffer.get(word, zeros)[lane]

    beats = []
    if layout.code == "ldpc":
        zc = layout.zc
        filler_end = layout.filler_start + layout.filler_count
        per_column = ceil_div(zc, LANES)
        for c in range(LDPC_COLUMNS[layout.bg]):
            for s in range(per_column):
                lanes = [0] * LANES
                for lane in range(min(LANES, zc - LANES * s)):
                    p = (c - 2) * zc + LANES * s + lane
                    if c < 2:
                        v = 0
                    elif layout.filler_start <= p < filler_end:
                        v = 127
                    elif p >= layout.ncb:
                        v = 0
                    else:
                        v = buffer.get(p >> 4, zeros)[p & 15]
                    if use_prior:
                        v = sat(v + prior_lanes[len(beats)][lane])
                    lanes[lane] = v
                beats.append(pack_lanes(lanes))
        return beats

    d, r, nd, kpi = turbo_geometry(layout.k)
    for b in range(d // 4):
        lanes = []
        for t in range(4):
            k = 4 * b + t
            m = k + nd
            column, row = TURBO_INVERSE[m % 32], m // 32
            systematic = value(column * r + row)
            parity1 = value(kpi + column * 2 * r + 2 * row)

            # Wrap m-1 modulo Kpi, which only matters when ND is 0
            shifted = (m - 1) % kpi
            column, row = TURBO_INVERSE[shifted % 32], shifted // 32
            parity2 = value(kpi + column * 2 * r + 2 * row + 1)

            if k < layout.filler_count:
                systematic = 127
                parity1 = 127
            lanes += [systematic, parity1, parity2]
        if use_prior:
            lanes = [sat(v + p) for v, p in zip(lanes, prior_lanes[b])]
        beats.append(pack_lanes(lanes))
    return beats
