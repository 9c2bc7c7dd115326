# rdm model self-test

import os
import random
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import rdm_model as model  # noqa: E402
from model import tx  # noqa: E402

NONZERO = [v for v in range(-60, 61) if v != 0]
QM_VALUES = (1, 2, 4, 6, 8)


# Helpers written from the specification

def unpack(beat, count):
    return [b - 256 if b > 127 else b for b in beat.to_bytes(count, "little")]


def pack(lanes):
    return int.from_bytes(bytes(v & 0xFF for v in lanes), "little")


def sat(x):
    return max(-128, min(127, x))


def geometry(layout):
    if layout.code == "ldpc":
        columns = 68 if layout.bg == 1 else 52
        return columns, layout.zc
    d = layout.k + 4
    rows = -(-d // 32)
    return d, rows


def storage_word(layout, position):
    if layout.code == "ldpc":
        return divmod(position, 16)
    _, rows = geometry(layout)
    kpi = 32 * rows
    row_words = -(-rows // 16)
    parity_words = -(-rows // 8)
    if position < kpi:
        column, row = divmod(position, rows)
        return column * row_words + row // 16, row % 16
    column, offset = divmod(position - kpi, 2 * rows)
    return 32 * row_words + column * parity_words + offset // 16, offset % 16


def ldpc_values(layout, beats):
    """Gather LDPC beats into one value per codeword bit, checking idle lanes."""
    columns, zc = geometry(layout)
    per_column = -(-zc // 16)
    assert len(beats) == columns * per_column, f"{len(beats)} beats"
    values = []
    for index, beat in enumerate(beats):
        lanes = unpack(beat, 16)
        used = min(16, zc - 16 * (index % per_column))
        assert not any(lanes[used:]), f"beat {index} has data above Zc"
        values += lanes[:used]
    return values


def turbo_values(layout, beats):
    """Gather turbo beats into the streams d0, d1 and d2."""
    d, _ = geometry(layout)
    assert len(beats) == d // 4, f"{len(beats)} beats"
    streams = [[], [], []]
    for beat in beats:
        assert beat >> 96 == 0, "turbo beat wider than 96 bits"
        lanes = unpack(beat, 12)
        for t in range(4):
            for stream in range(3):
                streams[stream].append(lanes[3 * t + stream])
    return streams


def ldpc_walk(layout, rv, e):
    """Return the buffer position of each rate-matched index, from the transmitter."""
    columns, zc = geometry(layout)
    labels = tx.tx_ldpc(layout, rv, e, list(range(columns * zc)))
    qm = layout.qm
    length = e // qm
    walk = [0] * e
    for n, label in enumerate(labels):
        s, i = divmod(n, qm)
        walk[i * length + s] = label - 2 * zc
    return walk


def turbo_walk(layout, rv, e):
    d, _ = geometry(layout)
    streams = [[(s, k) for k in range(d)] for s in range(3)]
    buffer = tx.turbo_circular_buffer(layout, *streams)
    index = {label: p for p, label in enumerate(buffer) if label is not tx.NULL}
    return [index[label] for label in tx.tx_turbo(layout, rv, e, *streams)], len(index)


def ldpc_valid_count(layout):
    low = min(layout.filler_start, layout.ncb)
    high = min(layout.filler_start + layout.filler_count, layout.ncb)
    return layout.ncb - (high - low)


def first_mismatch(got, want):
    for index, (a, b) in enumerate(zip(got, want)):
        if a != b:
            return f"index {index}: got {a}, want {b}"
    return f"length {len(got)} against {len(want)}"


def describe(layout):
    if layout.code == "ldpc":
        return f"ldpc bg {layout.bg} zc {layout.zc} ncb {layout.ncb} qm {layout.qm}"
    return f"turbo k {layout.k} filler {layout.filler_count}"


def descriptor(rv, e, prior=False):
    return model.Descriptor(layout=0, rv=rv, prior=prior, save=False, start_row=0, e=e)


# Round trip without repetition

def ldpc_round_trip(layout, rv, e, rng):
    columns, zc = geometry(layout)
    size = columns * zc
    labels = tx.tx_ldpc(layout, rv, e, list(range(size)))
    assert len(set(labels)) == e, "transmitter repeated a bit"

    # Check the receiver's walk against the transmitter
    walk = ldpc_walk(layout, rv, e)
    got_walk = model.positions(layout, rv, e)
    assert got_walk == walk, "walk " + first_mismatch(got_walk, walk)

    # Send random values through the receiver
    codeword = [rng.choice(NONZERO) for _ in range(size)]
    block = descriptor(rv, e)
    buffer = model.combine(layout, block, [codeword[x] for x in labels])
    got = ldpc_values(layout, model.output_beats(layout, block, buffer))

    # Build the expected decoder order
    sent = set(labels)
    filler_end = layout.filler_start + layout.filler_count
    want = []
    for x in range(size):
        p = x - 2 * zc
        if x < 2 * zc:
            want.append(0)
        elif layout.filler_start <= p < filler_end:
            want.append(127)
        elif x in sent:
            want.append(codeword[x])
        else:
            want.append(0)
    assert got == want, "output " + first_mismatch(got, want)


def turbo_round_trip(layout, rv, e, rng):
    d, _ = geometry(layout)
    walk, valid = turbo_walk(layout, rv, e)
    assert len(set(walk)) == e, "transmitter repeated a bit"
    got_walk = model.positions(layout, rv, e)
    assert got_walk == walk, "walk " + first_mismatch(got_walk, walk)

    # Send random values through the receiver
    streams = [[rng.choice(NONZERO) for _ in range(d)] for _ in range(3)]
    labels = [[(s, k) for k in range(d)] for s in range(3)]
    sent = tx.tx_turbo(layout, rv, e, *labels)
    block = descriptor(rv, e)
    buffer = model.combine(layout, block, [streams[s][k] for s, k in sent])
    got = turbo_values(layout, model.output_beats(layout, block, buffer))

    # Build the expected decoder order
    sent = set(sent)
    for s in range(3):
        want = []
        for k in range(d):
            if s < 2 and k < layout.filler_count:
                want.append(127)
            elif (s, k) in sent:
                want.append(streams[s][k])
            else:
                want.append(0)
        assert got[s] == want, f"d{s} " + first_mismatch(got[s], want)


def ldpc_cases():
    yield model.ldpc_layout(1, 384, 8400, qm=1), True
    yield model.ldpc_layout(2, 2, 16), False
    yield model.ldpc_layout(2, 2, 16, ncb=71), False
    for zc in (15, 16, 17):
        for bg in (1, 2):
            k = (22 if bg == 1 else 10) * zc
            n = (66 if bg == 1 else 50) * zc
            k_prime = k - (zc // 2 + 3)
            ncb = ((k - 2 * zc) + (n - k + 2 * zc) * 3 // 5) | 1
            yield model.ldpc_layout(bg, zc, k_prime, ncb=ncb, qm=1), False


def test_ldpc_round_trip():
    rng = random.Random(1)
    for base, large in ldpc_cases():
        valid = ldpc_valid_count(base)
        for qm in QM_VALUES:
            layout = model.ldpc_layout(base.bg, base.zc, base.filler_start + 2 * base.zc,
                                       ncb=base.ncb, qm=qm)
            top = valid // qm * qm
            lengths = [top, (valid * 2 // 3) // qm * qm + qm]
            if not large:
                lengths.append(3 * qm)
            for rv in range(4):
                for e in lengths:
                    ldpc_round_trip(layout, rv, e, rng)
        print(f"  ldpc bg {base.bg} zc {base.zc} ncb {base.ncb} "
              f"filler {base.filler_count}: every qm and rv ok", flush=True)


def test_turbo_round_trip():
    rng = random.Random(2)
    for k, filler in ((40, 0), (40, 8), (1024, 16), (6144, 0), (6144, 24)):
        layout = model.turbo_layout(k, filler)
        _, valid = turbo_walk(layout, 0, 1)
        for rv in range(4):
            for e in (valid, valid * 2 // 3 + 1, 5):
                turbo_round_trip(layout, rv, e, rng)
        print(f"  turbo k {k} filler {filler}: every rv ok", flush=True)


# Repetition against an independent loop

def reference_sums(layout, rv, llrs, walk, sums):
    """Apply the LLRs one by one in request order and return position sums."""
    qm = layout.qm if layout.code == "ldpc" else 1
    e = len(llrs)
    length = e // qm
    groups = -(-length // 16)

    # Find the held-back tail of each segment but the row's last
    held = set()
    for i in range(qm):
        for g in range(groups - 1):
            segment = [i * length + s for s in range(16 * g, 16 * g + 16)]
            word = storage_word(layout, walk[segment[-1]])[0]
            tail = []
            for index in reversed(segment):
                if storage_word(layout, walk[index])[0] != word:
                    break
                tail.append(index)
            if all(storage_word(layout, walk[index])[1] != 15 for index in tail):
                held.update(tail)

    # Order by emitting group, then row
    order = []
    for n, value in enumerate(llrs):
        s, i = divmod(n, qm)
        index = i * length + s
        g = s // 16 + (index in held)
        order.append((g, i, index, value))
    order.sort()
    for _, _, index, value in order:
        p = walk[index]
        sums[p] = sat(sums.get(p, 0) + value)
    return sums


def check_buffer(layout, buffer, sums):
    want = {}
    for p, value in sums.items():
        word, lane = storage_word(layout, p)
        want.setdefault(word, [0] * 16)[lane] = value
    for word in set(want) | set(buffer):
        got = buffer.get(word, [0] * 16)
        expected = want.get(word, [0] * 16)
        assert got == expected, f"word {word}: got {got}, want {expected}"


def repetition_cases():
    yield model.ldpc_layout(2, 16, 160, ncb=800, qm=4), (0, 1, 2, 3), 3220
    yield model.ldpc_layout(1, 384, 8448, ncb=12672, qm=4), (0, 2), 17600
    yield model.ldpc_layout(2, 2, 16, qm=2), (3,), 1000
    yield model.ldpc_layout(1, 17, 360, ncb=801, qm=6), (1, 3), 2400
    yield model.ldpc_layout(2, 15, 140, ncb=500, qm=8), (2,), 4000
    yield model.turbo_layout(40, 8), (1,), 1000
    yield model.turbo_layout(1024, 16), (3,), 7000
    yield model.turbo_layout(6144), (2,), 30000


def test_repetition():
    rng = random.Random(3)
    for layout, versions, e in repetition_cases():
        for rv in versions:
            if layout.code == "ldpc":
                walk = ldpc_walk(layout, rv, e)
            else:
                walk, _ = turbo_walk(layout, rv, e)
            assert len(set(walk)) < e, "case has no repetition"
            llrs = [rng.randint(-128, 127) for _ in range(e)]
            buffer = model.combine(layout, descriptor(rv, e), llrs)
            check_buffer(layout, buffer, reference_sums(layout, rv, llrs, walk, {}))
            print(f"  {describe(layout)} rv {rv} E {e}: "
                  f"{e - len(set(walk))} repeats ok", flush=True)


def test_accumulate():
    rng = random.Random(4)
    layout = model.ldpc_layout(1, 17, 360, ncb=801, qm=2)
    buffer = None
    sums = {}
    for rv, e in ((0, 700), (2, 1300)):
        llrs = [rng.randint(-128, 127) for _ in range(e)]
        buffer = model.combine(layout, descriptor(rv, e), llrs, buffer)
        reference_sums(layout, rv, llrs, ldpc_walk(layout, rv, e), sums)
        check_buffer(layout, buffer, sums)
        print(f"  ldpc rv {rv} E {e} onto the buffer ok", flush=True)


# Worked example of the specification

def test_worked_example():
    layout = model.ldpc_layout(2, 16, 160, ncb=800, qm=4)
    e = 3220
    walk = model.positions(layout, 0, e)
    assert [walk[index] for index in (14, 814, 1614)] == [14, 14, 14]
    print(f"  rate-matched indices reaching position 14: "
          f"{[index for index, p in enumerate(walk) if p == 14]}", flush=True)

    # Place the three LLRs by row and symbol
    llrs = [0] * e
    for row, symbol, value in ((0, 14, 100), (1, 9, 100), (2, 4, -100)):
        llrs[symbol * 4 + row] = value
    buffer = model.combine(layout, descriptor(0, e), llrs)
    assert buffer[0][14] == 27, f"position 14 holds {buffer[0][14]}"

    # Check the same value at the output
    beats = model.output_beats(layout, descriptor(0, e), buffer)
    assert unpack(beats[2], 16)[14] == 27
    print("  position 14 holds 27 in the buffer and at the output", flush=True)

    # Check the first requests to word 0
    rows = []
    for word, mask, values in model.requests(layout, descriptor(0, e), llrs)[:8]:
        if word == 0 and mask >> 14 & 1:
            rows.append(values[14])
    assert rows == [100, 100, -100], f"word 0 lane 14 sees {rows}"


# Storage words and mapping

def test_storage_words():
    ldpc = model.ldpc_layout(1, 384, 8448)
    turbo = model.turbo_layout(6144)
    assert ldpc.words == 1584, ldpc.words
    assert turbo.words == 1216, turbo.words
    assert (ldpc.banks, ldpc.rows) == (7, 227)
    assert (turbo.banks, turbo.rows) == (5, 244)
    assert ldpc.words + turbo.words == 2800
    print("  words 1,584 and 1,216, defaults 7 x 227 and 5 x 244 ok", flush=True)

    # Check the twelve-bank layouts need no tail
    assert model.word_location(ldpc, 0) == (0, 0)
    assert model.word_location(ldpc, 1583) == (1, 226)
    assert model.word_location(turbo, 1215) == (0, 243)
    for layout in (ldpc, turbo):
        assert all(model.word_location(layout, w)[0] < layout.banks
                   for w in range(layout.words))

    # Check the eleven-bank layouts and their tails
    ldpc = model.ldpc_layout(1, 384, 8448, banks=6, rows=256)
    turbo = model.turbo_layout(6144, banks=4, rows=256)
    assert model.word_location(ldpc, 1535) == (5, 255)
    assert model.word_location(ldpc, 1536) == (6, 0)
    assert model.word_location(ldpc, 1583) == (6, 47)
    assert model.word_location(turbo, 1023) == (3, 255)
    assert model.word_location(turbo, 1024) == (4, 0)
    assert model.word_location(turbo, 1215) == (4, 191)

    # Check the two tails share bank 10 without overlap
    ldpc_partition = [(b, 0) for b in range(6)] + [(10, 0), (0, 0)]
    turbo_partition = [(6 + b, 0) for b in range(4)] + [(10, 48)] + [(0, 0)] * 3
    ldpc_rows = {model.physical_location(ldpc, ldpc_partition, 0, w)
                 for w in range(1536, 1584)}
    turbo_rows = {model.physical_location(turbo, turbo_partition, 0, w)
                  for w in range(1024, 1216)}
    assert ldpc_rows == {(10, r) for r in range(48)}
    assert turbo_rows == {(10, r) for r in range(48, 240)}
    print("  eleven-bank tails of 48 and 192 rows share bank 10 ok", flush=True)

    # Check every position has its own word and lane
    for layout in (model.ldpc_layout(2, 17, 160, ncb=777), model.turbo_layout(40, 8),
                   model.turbo_layout(6144)):
        seen = set()
        for p in range(model.buffer_length(layout)):
            location = model.position_word(layout, p)
            assert location == storage_word(layout, p)
            assert location[0] < layout.words and location not in seen
            seen.add(location)


def test_register_images():
    layout = model.ldpc_layout(2, 16, 150, ncb=600, qm=4)
    words = model.layout_words(layout)
    assert words == [0x00060742, 0x00000010, 0x00260258, 0x000A0076], \
        [hex(w) for w in words]
    words = model.layout_words(model.turbo_layout(6144, 24))
    assert words == [0x00F40511, 0x18000000, 0x04C00000, 0x00180000], \
        [hex(w) for w in words]
    entry = model.descriptor_entry(model.Descriptor(3, 2, True, False, 5, 3220))
    assert entry == 0x00000C9400050123, hex(entry)
    entries = [(b, 16 * b) for b in range(7)] + [(11, 255)]
    words = model.partition_words(entries)
    assert words == [0x10010000, 0x30032002, 0x50054004, 0xFF0B6006], \
        [hex(w) for w in words]
    print("  layout, descriptor and partition words ok", flush=True)


# Output details

def test_prior():
    rng = random.Random(5)
    layout = model.ldpc_layout(2, 17, 160, ncb=777, qm=2)
    e = 600
    llrs = [rng.randint(-128, 127) for _ in range(e)]
    plain = model.output_beats(layout, descriptor(1, e),
                               model.combine(layout, descriptor(1, e), llrs))
    prior = [rng.getrandbits(128) for _ in plain]
    with_prior = model.output_beats(layout, descriptor(1, e, prior=True),
                                    model.combine(layout, descriptor(1, e), llrs), prior)
    ignored = model.output_beats(layout, descriptor(1, e),
                                 model.combine(layout, descriptor(1, e), llrs), prior)
    assert ignored == plain, "prior added without the descriptor's flag"
    per_column = 2
    for index, (a, b, c) in enumerate(zip(plain, with_prior, prior)):
        used = min(16, 17 - 16 * (index % per_column))
        want = [sat(x + y) for x, y in zip(unpack(a, 16)[:used], unpack(c, 16)[:used])]
        assert unpack(b, 16) == want + [0] * (16 - used), f"ldpc beat {index}"

    layout = model.turbo_layout(40, 8)
    buffer = model.combine(layout, descriptor(0, 100), [rng.randint(-128, 127)
                                                         for _ in range(100)])
    plain = model.output_beats(layout, descriptor(0, 100), buffer)
    prior = [rng.getrandbits(128) for _ in plain]
    with_prior = model.output_beats(layout, descriptor(0, 100, prior=True), buffer, prior)
    for index, (a, b, c) in enumerate(zip(plain, with_prior, prior)):
        want = [sat(x + y) for x, y in zip(unpack(a, 12), unpack(c & (1 << 96) - 1, 12))]
        assert unpack(b, 12) == want, f"turbo beat {index}"
    print("  ldpc and turbo prior adds saturate lane by lane ok", flush=True)


def test_full_block():
    rng = random.Random(6)
    layout = model.ldpc_layout(1, 384, 8448, qm=2)
    e = 25344
    llrs = [rng.randint(-128, 127) for _ in range(e)]
    start = time.perf_counter()
    emitted = model.requests(layout, descriptor(0, e), llrs)
    buffer = model.combine(layout, descriptor(0, e), llrs)
    beats = model.output_beats(layout, descriptor(0, e), buffer)
    elapsed = time.perf_counter() - start
    assert len(emitted) == 1584 and all(mask == 0xFFFF for _, mask, _ in emitted)
    assert len(beats) == model.beat_count(layout) == 1632
    assert elapsed < 2.0, f"{elapsed:.2f} s"
    print(f"  1,584 full-word requests and 1,632 beats in {elapsed:.2f} s", flush=True)


TESTS = [
    test_storage_words,
    test_register_images,
    test_worked_example,
    test_ldpc_round_trip,
    test_turbo_round_trip,
    test_repetition,
    test_accumulate,
    test_prior,
    test_full_block,
]


def main():
    failed = []
    for test in TESTS:
        print(f"{test.__name__}", flush=True)
        try:
            test()
        except Exception as error:
            failed.append(test.__name__)
            print(f"FAIL {test.__name__}: {type(error).__name__} {error}", flush=True)
        else:
            print(f"pass {test.__name__}", flush=True)
    print(f"{len(TESTS) - len(failed)} of {len(TESTS)} tests passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
