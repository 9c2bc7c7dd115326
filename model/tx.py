# rdm transmitter rate matching

# Mark null and filler bits in the transmitter's buffers
NULL = object()

# TS 38.212 table 5.4.2.1-2 numerators for rv 0 to 3
LDPC_K0_NUMERATORS = {1: (0, 17, 33, 56), 2: (0, 13, 25, 43)}

# TS 36.212 table 5.1.4-1
SUBBLOCK_PERMUTATION = (
    0, 16, 8, 24, 4, 20, 12, 28, 2, 18, 10, 26, 6, 22, 14, 30,
    1, 17, 9, 25, 5, 21, 13, 29, 3, 19, 11, 27, 7, 23, 15, 31,
)
SUBBLOCK_COLUMNS = 32


def select_bits(circular, start, e):
    """Read e non-null bits of circular from start, wrapping as needed."""
    if all(bit is NULL for bit in circular):
        raise ValueError("the circular buffer holds only null bits")
    size = len(circular)
    selected = []
    j = 0
    while len(selected) < e:
        bit = circular[(start + j) % size]
        if bit is not NULL:
            selected.append(bit)
        j += 1
    return selected


def tx_ldpc(layout, rv, e, codeword):
    """Rate-match an LDPC codeword and return it in the receiver's arrival order.

    codeword is either the full codeword c of 68 Zc (BG1) or 52 Zc (BG2)
    values, whose first 2 Zc are punctured, or the encoder output d of
    66 Zc or 50 Zc values.
    """
    zc = layout.zc
    n = (66 if layout.bg == 1 else 50) * zc
    k = (22 if layout.bg == 1 else 10) * zc
    k_prime = layout.filler_start + 2 * zc

    # Drop the punctured columns
    if len(codeword) == n + 2 * zc:
        d = list(codeword[2 * zc:])
    elif len(codeword) == n:
        d = list(codeword)
    else:
        raise ValueError(f"codeword length {len(codeword)} fits neither c nor d")

    # Null the filler bits
    for index in range(k_prime - 2 * zc, k - 2 * zc):
        d[index] = NULL

    # Select bits from k0 over the limited buffer
    ncb = layout.ncb
    start = LDPC_K0_NUMERATORS[layout.bg][rv] * ncb // n * zc
    selected = select_bits(d[:ncb], start, e)

    # Interleave Qm rows column by column
    qm = layout.qm
    if e % qm:
        raise ValueError(f"E {e} is not a multiple of Qm {qm}")
    columns = e // qm
    return [selected[i * columns + j] for j in range(columns) for i in range(qm)]


def subblock_interleave(y, rows):
    return [y[r * SUBBLOCK_COLUMNS + SUBBLOCK_PERMUTATION[j]]
            for j in range(SUBBLOCK_COLUMNS) for r in range(rows)]


def turbo_circular_buffer(layout, d0, d1, d2):
    """Return the turbo circular buffer w of Kw = 3 Kpi bits, nulls included."""
    d = layout.k + 4
    if not len(d0) == len(d1) == len(d2) == d:
        raise ValueError(f"each stream needs D = {d} values")
    rows = -(-d // SUBBLOCK_COLUMNS)
    kpi = rows * SUBBLOCK_COLUMNS
    dummy = [NULL] * (kpi - d)

    # Null the filler bits of d(0) and d(1)
    filler = [NULL] * layout.filler_count
    y0 = dummy + filler + list(d0[layout.filler_count:])
    y1 = dummy + filler + list(d1[layout.filler_count:])
    y2 = dummy + list(d2)

    # Interleave the sub-blocks
    v0 = subblock_interleave(y0, rows)
    v1 = subblock_interleave(y1, rows)
    v2 = [y2[(SUBBLOCK_PERMUTATION[index // rows]
              + SUBBLOCK_COLUMNS * (index % rows) + 1) % kpi]
          for index in range(kpi)]

    # Collect v0, then v1 and v2 alternately
    return v0 + [bit for pair in zip(v1, v2) for bit in pair]


def tx_turbo(layout, rv, e, d0, d1, d2):
    """Rate-match the three turbo output streams of D = K + 4 values each."""
    w = turbo_circular_buffer(layout, d0, d1, d2)
    rows = -(-(layout.k + 4) // SUBBLOCK_COLUMNS)

    # Select bits with Ncb = Kw
    ncb = len(w)
    start = rows * (2 * -(-ncb // (8 * rows)) * rv + 2)
    return select_bits(w, start, e)
