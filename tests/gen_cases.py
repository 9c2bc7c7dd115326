#!/usr/bin/env python3
# Case files of the rdm testbench

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
COMMAND = "python3 tests/gen_cases.py"

# Entry kinds
END = 0x00
BEAT = 0x01
WAIT = 0x02
SIGNAL = 0x03
DELAY = 0x04
MODE = 0x05
MARK = 0x06
WRITE = 0x10
READ = 0x11
POLL = 0x12
RESET = 0x13
IRQ = 0x14

# Beat flags
FIRST = 0x01
LAST = 0x02
FIGURE_START = 0x04
FIGURE_END = 0x08
CONTINUOUS = 0x10

# Register access flags
OKAY = 0
ERROR = 1
EITHER = 2
ALTERNATIVE = 0x04
SAME_CHOICE = 0x08
AFTER_WRITE = 0x10
NOW = 0x20
FOLLOW = 0x40

# Registers
ID = 0x0000
STATUS = 0x0004
IRQ_STATUS = 0x0008
IRQ_ENABLE = 0x000C
ID_VALUE = 0x52444D01
NO_RESET = 0xFFFF

# Listed bits of LAYOUT words 0 to 3 and of PARTITION, the rest read zero
LAYOUT_BITS = (0x01FF07F3, 0x1FFF01FF, 0x0FFF7FFF, 0x7FFF7FFF)
PARTITION_BITS = 0xFF0FFF0F

STREAMS = ["ahb", "dmp", "prior", "ldpc", "turbo", "save"]
ENTRY_DIGITS = 48


def arm_address(parity):
    return 0x0010 + 4 * parity


def layout_address(parity, layout, word):
    return 0x0100 + 0x80 * parity + 0x10 * layout + 4 * word


def partition_address(parity, layout, word):
    return 0x0200 + 0x80 * parity + 0x10 * layout + 4 * word


def descriptor_address(parity, index):
    return 0x1000 + 0x400 * parity + 8 * index


def is_turbo(layout):
    return layout.code == "turbo"


def signed(value):
    return value - 256 if value & 0x80 else value


def entry(kind, event=0, argument=0, flags=0, tag=0, data=0):
    return (kind << 184 | event << 176 | argument << 160 | flags << 152
            | tag << 144 | data)


def bus_entry(kind, event=0, argument=0, flags=0, size=2, address=0,
              data=0, alternative=0, mask=0xFFFFFFFF):
    return (kind << 184 | event << 176 | argument << 160 | flags << 152
            | size << 144 | address << 128 | data << 96
            | alternative << 64 | mask << 32)


class Block:
    """One code block as software and the demapper see it"""

    def __init__(self, parity, index, layout, descriptor, llrs, prior):
        self.parity = parity
        self.index = index
        self.layout = layout
        self.descriptor = descriptor
        self.llrs = llrs
        self.prior = prior
        self.tag = parity << 7 | index
        self.output = []


class Case:
    """Streams of one run, built in the order the bench plays them"""

    def __init__(self, name, model, transmitter, seed):
        self.name = name
        self.model = model
        self.transmitter = transmitter
        self.random = random.Random(seed)
        self.streams = {stream: [] for stream in STREAMS}
        self.events = 0
        self.resets = 0
        self.layouts = [[None] * 8 for _ in range(2)]
        self.descriptors = [[None] * 128 for _ in range(2)]
        self.blocks = []

    # Bookkeeping
    def event(self):
        self.events += 1
        assert self.events < 256
        return self.events

    def add(self, stream, value):
        self.streams[stream].append(value)

    def wait(self, stream, event):
        self.add(stream, entry(WAIT, event=event))

    def signal(self, stream, event):
        self.add(stream, entry(SIGNAL, event=event))

    def delay(self, stream, cycles):
        self.add(stream, entry(DELAY, argument=cycles))

    def mode(self, stream, percent):
        self.add(stream, entry(MODE, argument=percent))

    # Register accesses
    def write(self, address, data, response=OKAY, size=2):
        self.add("ahb", bus_entry(WRITE, flags=response, size=size,
                                  address=address, data=data))

    def read(self, address, data=0, mask=0xFFFFFFFF, response=OKAY, size=2):
        self.add("ahb", bus_entry(READ, flags=response, size=size,
                                  address=address, data=data, mask=mask))

    def read_either(self, address, first, second, mask=0xFFFFFFFF, flags=0):
        self.add("ahb", bus_entry(READ, flags=OKAY | ALTERNATIVE | flags,
                                  address=address, data=first,
                                  alternative=second, mask=mask))

    def read_follow(self, address, data, mask=0xFFFFFFFF):
        """Read back a write: the value is there exactly when the write got OKAY"""
        self.add("ahb", bus_entry(READ, flags=OKAY | FOLLOW, address=address,
                                  data=data, mask=mask))

    def poll(self, address, data, mask, limit=3000):
        self.add("ahb", bus_entry(POLL, argument=limit, address=address,
                                  data=data, mask=mask))

    def irq(self, level):
        self.add("ahb", bus_entry(IRQ, data=level))

    def reset(self, core=None, fabric=None, now=False):
        """Plan a reset for the next transfer, or from now; each is (delay, length)"""
        core_delay, core_length = core if core else (NO_RESET, 0)
        fabric_delay, fabric_length = fabric if fabric else (NO_RESET, 0)
        event = self.event()
        self.add("ahb", bus_entry(RESET, event=event, flags=NOW if now else 0,
                                  data=core_delay << 16 | core_length,
                                  alternative=fabric_delay << 16 | fabric_length,
                                  mask=0))
        if core:
            self.resets += 1
            for stream in ("ldpc", "turbo", "save"):
                self.add(stream, entry(MARK, argument=self.resets))
        return event

    def wait_ready(self):
        self.poll(STATUS, 0x100, 0x100)

    # Tables
    def set_layout(self, parity, index, layout, entries):
        self.layouts[parity][index] = layout
        entries = list(entries) + [(0, 0)] * (8 - len(entries))
        for word, value in enumerate(self.model.layout_words(layout)):
            self.write(layout_address(parity, index, word), value)
        for word, value in enumerate(self.model.partition_words(entries)):
            self.write(partition_address(parity, index, word), value)

    def set_descriptor(self, parity, index, descriptor):
        self.descriptors[parity][index] = descriptor
        value = self.model.descriptor_entry(descriptor)
        self.write(descriptor_address(parity, index), value & 0xFFFFFFFF)
        self.write(descriptor_address(parity, index) + 4, value >> 32)

    def arm(self, parity, count):
        self.write(arm_address(parity), count)

    def descriptor(self, layout, rv=0, prior=0, save=0, start_row=0, e=0):
        return self.model.Descriptor(layout=layout, rv=rv, prior=prior,
                                     save=save, start_row=start_row, e=e)

    # Stimulus
    def random_llrs(self, count, low=-128, high=127):
        return [self.random.randint(low, high) for _ in range(count)]

    def strong_llrs(self, count, magnitude):
        return [self.random.choice((-1, 1)) * self.random.randint(magnitude, 127)
                for _ in range(count)]

    def random_priors(self, layout):
        count = self.model.beat_count(layout)
        return [self.random.getrandbits(128) for _ in range(count)]

    # Blocks
    def make_block(self, parity, index, llrs=None, prior=None):
        descriptor = self.descriptors[parity][index]
        layout = self.layouts[parity][descriptor.layout]
        if llrs is None:
            llrs = self.random_llrs(descriptor.e)
        assert len(llrs) == descriptor.e
        if descriptor.prior and prior is None:
            prior = self.random_priors(layout)
        block = Block(parity, index, layout, descriptor, llrs,
                      prior if descriptor.prior else None)
        # Bits 127:96 of a turbo prior are sent at random and must be ignored
        used = block.prior
        if used is not None and is_turbo(layout):
            used = [beat & ((1 << 96) - 1) for beat in used]
        buffer = self.model.combine(layout, descriptor, llrs)
        block.output = self.model.output_beats(layout, descriptor, buffer, prior=used)
        assert len(block.output) == self.model.beat_count(layout)
        self.blocks.append(block)
        return block

    def send(self, block, hold=0, figure=False, last_at=None, first_at=(),
             extra_last=False, signal_after=None, pause=None):
        """Queue the block's demapper beats; last_at moves dmp_last

        pause is (beat, cycles) and holds valid low for those cycles before that beat.
        """
        count = -(-block.descriptor.e // 8)
        last_at = count - 1 if last_at is None else last_at
        for beat in range(count):
            if pause is not None and beat == pause[0]:
                self.delay("dmp", pause[1])
            data = 0
            for lane in range(8):
                position = 8 * beat + lane
                if position < block.descriptor.e:
                    value = block.llrs[position] & 0xFF
                else:
                    value = self.random.getrandbits(8)
                data |= value << (8 * lane)
            flags = 0
            tag = block.tag if beat == 0 else self.random.getrandbits(8)
            if beat == 0 or beat in first_at:
                flags |= FIRST
            if beat == last_at:
                flags |= LAST
            if figure and beat == 0:
                flags |= FIGURE_START
            if figure and beat == count - 1:
                flags |= FIGURE_END
            self.add("dmp", entry(BEAT, event=hold if beat == 0 else 0,
                                  flags=flags, tag=tag, data=data))
            if signal_after is not None and beat == signal_after[0]:
                self.signal("dmp", signal_after[1])
        if extra_last:
            self.add("dmp", entry(BEAT, flags=LAST,
                                  tag=self.random.getrandbits(8),
                                  data=self.random.getrandbits(64)))

    def feed_prior(self, block, tag=None, last_at=None):
        """Queue the block's load beats; a wrong tag or last_at makes a prior error"""
        count = len(block.prior)
        tag = block.tag if tag is None else tag
        last_at = count - 1 if last_at is None else last_at
        for beat, data in enumerate(block.prior):
            flags = (FIRST if beat == 0 else 0) | (LAST if beat == last_at else 0)
            self.add("prior", entry(BEAT, flags=flags, tag=tag, data=data))

    def expect(self, block, figure=False, continuous=False, signal_after=None,
               drain=0, pause=None):
        """Queue the block's output and save beats; drain is the expected figure

        pause is (beat, cycles) and holds ready low for those cycles before that beat.
        """
        stream = "turbo" if is_turbo(block.layout) else "ldpc"
        count = len(block.output)
        for beat, data in enumerate(block.output):
            if pause is not None and beat == pause[0]:
                self.delay(stream, pause[1])
            flags = (LAST if beat == count - 1 else 0)
            argument = 0
            if beat == 0:
                flags |= (FIGURE_START if figure else 0)
                flags |= (CONTINUOUS if continuous else 0)
                argument = drain if figure else 0
            self.add(stream, entry(BEAT, argument=argument, flags=flags,
                                   tag=block.tag, data=data))
            if signal_after is not None and beat == signal_after[0]:
                self.signal(stream, signal_after[1])
        if block.descriptor.save:
            for beat, data in enumerate(block.output):
                flags = (FIRST if beat == 0 else 0) | (LAST if beat == count - 1 else 0)
                self.add("save", entry(BEAT, flags=flags, tag=block.tag, data=data))

    def run(self, block, hold=0, figure=False, signal_done=None):
        """Send, feed and expect one block with default framing"""
        self.send(block, hold=hold, figure=figure)
        if block.prior is not None:
            self.feed_prior(block)
        after = (len(block.output) - 1, signal_done) if signal_done else None
        self.expect(block, signal_after=after)

    def finish(self, parities=(0, 1)):
        for parity in parities:
            self.poll(arm_address(parity), 0, 0x80000000)

    # Output
    def write_files(self, folder):
        os.makedirs(folder, exist_ok=True)
        for stream in STREAMS:
            lines = [f"// Generated by {COMMAND}; do not edit"]
            for value in self.streams[stream] + [entry(END)]:
                lines.append(f"{value:0{ENTRY_DIGITS}x}")
            with open(os.path.join(folder, stream + ".hex"), "w") as handle:
                handle.write("\n".join(lines) + "\n")


# Placement helpers
def ldpc(case, bg, zc, k_prime=None, ncb=None, qm=2, banks=7, rows=None):
    k = (22 if bg == 1 else 10) * zc
    n = (66 if bg == 1 else 50) * zc
    words = -(-(n if ncb is None else ncb) // 16)
    rows = -(-words // banks) if rows is None else rows
    return case.model.ldpc_layout(bg, zc, k if k_prime is None else k_prime,
                                  ncb=ncb, qm=qm, banks=banks, rows=rows)


def turbo(case, k, filler=0, banks=5, rows=None):
    r = -(-(k + 4) // 32)
    words = 32 * (-(-r // 16) + -(-r // 8))
    rows = -(-words // banks) if rows is None else rows
    return case.model.turbo_layout(k, filler=filler, banks=banks, rows=rows)


def spread(banks, row_base):
    return [(bank, row_base) for bank in banks]


class Shelf:
    """Row allocator over a set of physical banks, for blocks in flight together"""

    def __init__(self, banks, first_row=0):
        self.banks = banks
        self.row = first_row

    def place(self, layout):
        banks = list(self.banks[:layout.banks])
        tail = layout.words - layout.banks * layout.rows
        if tail > 0:
            banks.append(self.banks[layout.banks])
        entries = spread(banks, self.row)
        self.row += max(layout.rows, tail)
        assert self.row <= 256
        return entries


# Runs
def case_workload(case, eleven=False):
    # Tables of the slot
    case.wait_ready()
    case.read(ID, ID_VALUE)
    if eleven:
        # Share bank 10 as both tails, LDPC from row 0 and turbo from row 48
        case.set_layout(0, 0, turbo(case, 6144, banks=4, rows=256),
                        spread(range(6, 10), 0) + [(10, 48)])
        case.set_layout(0, 1, ldpc(case, 1, 384, qm=4, banks=6, rows=256),
                        spread(range(0, 6), 0) + [(10, 0)])
    else:
        case.set_layout(0, 0, turbo(case, 6144, banks=5, rows=244), spread(range(7, 12), 0))
        case.set_layout(0, 1, ldpc(case, 1, 384, qm=4, banks=7, rows=227), spread(range(0, 7), 0))
    case.set_descriptor(0, 0, case.descriptor(0, rv=0, e=18444))
    case.set_descriptor(0, 1, case.descriptor(1, rv=0, save=1, e=25344))
    case.set_descriptor(0, 2, case.descriptor(1, rv=2, prior=1, save=1, e=25344))
    case.arm(0, 3)

    # Turbo block first, LDPC offered once its drain has started
    draining = case.event()
    done = case.event()
    codeword = case.random_llrs(25344)
    turbo_block = case.make_block(0, 0)
    first = case.make_block(0, 1, llrs=transmit(case, 0, 1, codeword))
    second = case.make_block(0, 2, llrs=transmit(case, 0, 2, codeword),
                             prior=first.output)
    case.send(turbo_block)
    case.expect(turbo_block, figure=True, signal_after=(0, draining))
    case.wait("dmp", draining)
    case.send(first, figure=True)
    case.expect(first)
    case.send(second)
    case.feed_prior(second)
    case.expect(second, signal_after=(len(second.output) - 1, done))

    # Parity done
    case.wait("ahb", done)
    case.finish()
    case.read(IRQ_STATUS, 0x1, 0x3)


def transmit(case, parity, index, codeword):
    descriptor = case.descriptors[parity][index]
    layout = case.layouts[parity][descriptor.layout]
    return case.transmitter.tx_ldpc(layout, descriptor.rv, descriptor.e, codeword)


def case_ldpc_sizes(case):
    case.wait_ready()
    shelf = Shelf(list(range(7, 12)))
    geometries = [
        # bg, zc, k_prime, qm, rv, e, banks, rows
        (2, 2, 16, 1, 0, 150, 5, None),
        (1, 384, 8448 - 96, 8, 3, 25344, 7, 227),
        (1, 15, 320, 2, 1, 900, 5, None),
        (2, 16, 152, 4, 2, 1000, 5, None),
        (1, 17, 374, 6, 3, 1200, 4, 16),
        (2, 15, 144, 8, 0, 800, 5, None),
        (2, 17, 170, 2, 1, 700, 3, None),
        (1, 16, 332, 1, 2, 1111, 5, None),
    ]
    for index, (bg, zc, k_prime, qm, rv, e, banks, rows) in enumerate(geometries):
        layout = ldpc(case, bg, zc, k_prime, qm=qm, banks=banks, rows=rows)
        entries = spread(range(0, 7), 0) if zc == 384 else shelf.place(layout)
        case.set_layout(0, index, layout, entries)
        case.set_descriptor(0, index, case.descriptor(index, rv=rv, e=e))
    case.arm(0, len(geometries))

    # Blocks with mild stalls on both sides
    case.mode("dmp", 90)
    case.mode("ldpc", 80)
    done = case.event()
    for index in range(len(geometries)):
        block = case.make_block(0, index)
        last = index == len(geometries) - 1
        case.run(block, signal_done=done if last else None)
    case.wait("ahb", done)
    case.finish()
    filler_corners(case)
    filler_at_end(case)


def filler_corners(case):
    """Filler from position 0, and filler that runs past a limited buffer, on parity 1"""
    # K' 32 puts the filler at position 0. K' 80 with Ncb 100 runs the
    # filler past Ncb, with a walk too short to reach it.
    shelf = Shelf(list(range(0, 12)))
    geometries = [
        # bg, zc, k_prime, ncb, qm, rv, e, banks
        (2, 16, 32, None, 2, 0, 1000, 4),
        (2, 16, 32, None, 4, 2, 1200, 3),
        (2, 16, 80, 100, 1, 0, 40, 2),
    ]
    for index, (bg, zc, k_prime, ncb, qm, rv, e, banks) in enumerate(geometries):
        layout = ldpc(case, bg, zc, k_prime, ncb=ncb, qm=qm, banks=banks)
        case.set_layout(1, index, layout, shelf.place(layout))
        case.set_descriptor(1, index, case.descriptor(index, rv=rv, e=e))
    case.arm(1, len(geometries))
    done = case.event()
    for index in range(len(geometries)):
        last = index == len(geometries) - 1
        case.run(case.make_block(1, index), signal_done=done if last else None)
    case.wait("ahb", done)
    case.finish()


def filler_at_end(case):
    """Filler ranges that end at Ncb, with walks that wrap twice, on parity 1"""
    # Ncb is K-2Zc, so the filler runs up to the end of the buffer. After each
    # jump over it the walk goes on at position 0 and must skip it again. In
    # the third layout k0 of rv 3 lies inside the filler, so the walk starts
    # at position 0.
    shelf = Shelf(list(range(0, 12)))
    geometries = [
        # bg, zc, k_prime, ncb, qm, rv, e, banks
        (1, 2, 36, 40, 1, 0, 80, 1),
        (2, 44, 375, 352, 2, 1, 914, 3),
        (1, 8, 112, 160, 2, 3, 400, 2),
    ]
    for index, (bg, zc, k_prime, ncb, qm, rv, e, banks) in enumerate(geometries):
        layout = ldpc(case, bg, zc, k_prime, ncb=ncb, qm=qm, banks=banks)
        assert layout.filler_start + layout.filler_count == ncb
        case.set_layout(1, index, layout, shelf.place(layout))
        case.set_descriptor(1, index, case.descriptor(index, rv=rv, e=e))
    case.arm(1, len(geometries))

    # Send +1 on every LLR of the first block
    # Positions 0 to 15 then sum three passes and 16 to 31 two, and the
    # filler 32 to 39 leaves as +127.
    blocks = [case.make_block(1, 0, llrs=[1] * 80)]
    assert buffer_values(case, blocks[0])[:40] == [3] * 16 + [2] * 16 + [127] * 8, "sums at Ncb 40"
    blocks += [case.make_block(1, index) for index in range(1, len(geometries))]

    # Check the filler and the wraps of each block
    for block in blocks:
        layout = block.layout
        values = buffer_values(case, block)[layout.filler_start:layout.ncb]
        assert values == [127] * layout.filler_count, "filler at Ncb"
        assert most_wraps(case, block) >= 2, "walk wraps twice"

    # Run the blocks in turn
    done = case.event()
    for index, block in enumerate(blocks):
        case.run(block, signal_done=done if index == len(blocks) - 1 else None)
    case.wait("ahb", done)
    case.finish()


def buffer_values(case, block):
    """Output LLRs of an LDPC block by buffer position, after the punctured columns"""
    zc = block.layout.zc
    per_column = -(-zc // 16)
    values = []
    for beat, data in enumerate(block.output[2 * per_column:]):
        lanes = case.model.beat_lanes(data, 16)
        values += lanes[:min(16, zc - 16 * (beat % per_column))]
    return values


def most_wraps(case, block):
    """Most wraps at the buffer end that the walk of one row makes"""
    layout, descriptor = block.layout, block.descriptor
    cycle = case.model.walk_cycle(layout, descriptor.rv)
    length = descriptor.e // layout.qm
    wraps = 0
    for row in range(layout.qm):
        walk = [cycle[(row * length + symbol) % len(cycle)] for symbol in range(length)]
        wraps = max(wraps, sum(after < before for before, after in zip(walk, walk[1:])))
    return wraps


def case_turbo_sizes(case):
    case.wait_ready()
    shelf = Shelf(list(range(5, 12)))
    geometries = [
        # k, filler, rv, e, banks
        (40, 0, 0, 132, 3),
        (40, 8, 1, 200, 4),
        (1056, 24, 2, 2500, 5),
        (6144, 0, 3, 9000, 5),
        (6144, 0, 0, 18444, 4),
    ]
    for index, (k, filler, rv, e, banks) in enumerate(geometries):
        if k == 6144 and banks == 5:
            layout = turbo(case, k, filler, banks=5, rows=244)
            entries = spread(range(0, 5), 0)
        elif k == 6144:
            # Tail of 192 rows on bank 4 from row 48, as at eleven banks
            layout = turbo(case, k, filler, banks=4, rows=256)
            entries = spread(range(0, 4), 0) + [(4, 48)]
        else:
            layout = turbo(case, k, filler, banks=banks)
            entries = shelf.place(layout)
        case.set_layout(0, index, layout, entries)
        case.set_descriptor(0, index, case.descriptor(index, rv=rv, e=e))
    case.arm(0, len(geometries))

    # Drain figures of the specification's Turbo buffer section
    drains = {5: 1537, 4: 1549}

    # Small blocks with random ready, the largest ones with ready held high.
    # The four-bank block shares rows with the five-bank one, so it enters
    # only after that one has left and drains alone.
    case.mode("turbo", 60)
    done = case.event()
    for index, (k, filler, rv, e, banks) in enumerate(geometries):
        block = case.make_block(0, index)
        case.send(block)
        last = index == len(geometries) - 1
        after = (len(block.output) - 1, done) if last else None
        if k == 6144:
            case.mode("turbo", 100)
            case.expect(block, figure=True, continuous=banks == 5,
                        signal_after=after, drain=drains[banks])
        else:
            case.expect(block)
    case.wait("ahb", done)
    case.finish()


def case_repetition(case):
    case.wait_ready()

    # Repetition and limited buffer
    case.set_layout(0, 0, ldpc(case, 2, 8, banks=5), spread(range(7, 12), 0))
    case.set_layout(0, 1, turbo(case, 40, banks=3), spread(range(7, 10), 20))
    case.set_layout(0, 2, ldpc(case, 1, 384, ncb=12672, qm=4, banks=7), spread(range(0, 7), 0))
    case.set_descriptor(0, 0, case.descriptor(0, rv=0, e=1600))
    case.set_descriptor(0, 1, case.descriptor(1, rv=1, e=960))
    case.set_descriptor(0, 2, case.descriptor(2, rv=0, e=17600))

    # Worked example of the specification
    case.set_layout(0, 3, ldpc(case, 2, 16, ncb=800, qm=4, banks=5), spread(range(7, 12), 50))
    case.set_descriptor(0, 3, case.descriptor(3, rv=0, e=3220))

    # Same block under two partitions
    case.set_layout(0, 4, ldpc(case, 2, 16, qm=2, banks=7, rows=8), spread(range(0, 7), 200))
    case.set_layout(0, 5, ldpc(case, 2, 16, qm=2, banks=3, rows=15),
                    [(9, 100), (8, 120), (10, 60), (11, 80)])
    case.set_descriptor(0, 4, case.descriptor(4, rv=0, e=2400))
    case.set_descriptor(0, 5, case.descriptor(5, rv=0, e=2400))
    case.arm(0, 6)

    done = case.event()
    case.run(case.make_block(0, 0, llrs=case.strong_llrs(1600, 64)))
    case.run(case.make_block(0, 1, llrs=case.strong_llrs(960, 64)))
    case.run(case.make_block(0, 2))

    # Position 14 leaves in lane 14 of beat 2, after the two punctured circulants
    example = worked_example(case)
    case.run(example)
    assert signed(example.output[2] >> (8 * 14) & 0xFF) == 27, "worked example"

    llrs = case.strong_llrs(2400, 80)
    first = case.make_block(0, 4, llrs=llrs)
    second = case.make_block(0, 5, llrs=llrs)
    assert first.output == second.output
    case.run(first)
    case.run(second, signal_done=done)
    case.wait("ahb", done)
    case.finish()
    alternate_rows(case)
    long_block(case)


def alternate_rows(case):
    """Qm 4 with E twice the buffer: rows 0 and 2, and rows 1 and 3, hit the same words"""
    geometries = [
        # bg, zc, qm, e, banks, row base
        (2, 8, 4, 800, 5, 0),
        (2, 16, 4, 1600, 4, 40),
        (1, 8, 8, 2112, 3, 80),
    ]
    for index, (bg, zc, qm, e, banks, base) in enumerate(geometries):
        case.set_layout(1, index, ldpc(case, bg, zc, qm=qm, banks=banks),
                        spread(range(0, banks), base))
        case.set_descriptor(1, index, case.descriptor(index, rv=0, e=e))
    case.arm(1, len(geometries))
    done = case.event()
    for index in range(len(geometries)):
        last = index == len(geometries) - 1
        case.run(case.make_block(1, index, llrs=case.strong_llrs(geometries[index][3], 40)),
                 signal_done=done if last else None)
    case.wait("ahb", done)
    case.finish()


def worked_example(case):
    """BG2, Zc 16, Ncb 800, Qm 4, E 3,220: position 14 sums +100, +100, -100 to 27"""
    e_total = 3220
    rows = 4
    length = e_total // rows
    llrs = case.random_llrs(e_total)

    # Arrival index of row i, symbol s
    def arrival(row, symbol):
        return symbol * rows + row

    # Every LLR that lands on position 14 (e mod 800 == 14)
    for e in range(14, e_total, 800):
        llrs[arrival(e // length, e % length)] = 0
    llrs[arrival(0, 14)] = 100
    llrs[arrival(1, 9)] = 100
    llrs[arrival(2, 4)] = -100
    return case.make_block(0, 3, llrs=llrs)


def case_harq(case):
    case.wait_ready()
    # Layouts 1 and 2 cover the same rows of banks 8 to 11
    case.set_layout(0, 0, ldpc(case, 1, 64, qm=2, banks=6), spread(range(0, 6), 0))
    case.set_layout(0, 1, turbo(case, 1056, banks=4), spread(range(8, 12), 0))
    case.set_layout(0, 2, ldpc(case, 2, 64, qm=2, banks=4), spread(range(8, 12), 0))
    case.set_layout(0, 3, ldpc(case, 2, 24, qm=4, banks=5), spread(range(0, 5), 100))
    case.set_layout(0, 4, turbo(case, 512, banks=4), spread(range(8, 12), 100))
    case.set_layout(0, 5, ldpc(case, 1, 32, qm=6, banks=5), spread(range(0, 5), 150))

    # Descriptors: rv 0 and rv 2, stale rows, prior order, both codes
    case.set_descriptor(0, 0, case.descriptor(0, rv=0, save=1, e=3000))
    case.set_descriptor(0, 1, case.descriptor(0, rv=2, prior=1, save=1, e=3000))
    case.set_descriptor(0, 2, case.descriptor(1, rv=0, e=4000))
    case.set_descriptor(0, 3, case.descriptor(2, rv=0, e=600))
    case.set_descriptor(0, 4, case.descriptor(3, rv=0, e=1200))
    case.set_descriptor(0, 5, case.descriptor(3, rv=1, prior=1, e=1200, start_row=20))
    case.set_descriptor(0, 6, case.descriptor(4, rv=0, prior=1, save=1, e=2000))
    case.set_descriptor(0, 7, case.descriptor(5, rv=3, prior=1, save=1, e=1500))
    case.arm(0, 8)

    # Retransmission with the saved first transmission as prior
    codeword = case.random_llrs(4224)
    first = case.make_block(0, 0, llrs=transmit(case, 0, 0, codeword))
    second = case.make_block(0, 1, llrs=transmit(case, 0, 1, codeword),
                             prior=first.output)
    case.run(first)
    case.run(second)

    # A small block on the rows a turbo block leaves behind
    left = case.event()
    stale = case.make_block(0, 2)
    fresh = case.make_block(0, 3)
    case.send(stale)
    case.expect(stale, signal_after=(len(stale.output) - 1, left))
    case.send(fresh, hold=left)
    case.expect(fresh)

    # Offer the prior of block 5 while block 4, without prior, is oldest
    case.run(case.make_block(0, 4))
    case.run(case.make_block(0, 5))

    # Turbo before LDPC on both HARQ streams, turbo decoder stalled
    done = case.event()
    turbo_block = case.make_block(0, 6)
    ldpc_block = case.make_block(0, 7)
    case.delay("turbo", 3000)
    case.run(turbo_block)
    case.run(ldpc_block, signal_done=done)
    case.wait("ahb", done)
    case.finish()


def case_partition(case):
    case.wait_ready()
    full = ldpc(case, 1, 384, qm=2, banks=7, rows=227)
    case.set_layout(0, 0, full, spread(range(0, 7), 0))
    case.set_layout(0, 1, turbo(case, 6144, banks=5, rows=244), spread(range(7, 12), 0))
    case.set_descriptor(0, 0, case.descriptor(0, rv=0, save=1, e=12672))
    case.set_descriptor(0, 1, case.descriptor(1, rv=0, e=9000))
    case.set_descriptor(0, 2, case.descriptor(0, rv=2, prior=1, e=12672))

    # Next slot: LDPC on banks 5 to 11 over the turbo rows, then eleven banks
    moved = ldpc(case, 2, 64, qm=2, banks=7, rows=29)
    case.set_layout(1, 0, moved, spread(range(5, 12), 227))
    eleven_ldpc = ldpc(case, 1, 384, qm=2, banks=6, rows=256)
    eleven_turbo = turbo(case, 6144, banks=4, rows=256)
    case.set_layout(1, 1, eleven_ldpc, spread(range(0, 6), 0) + [(10, 0)])
    case.set_layout(1, 2, eleven_turbo, spread(range(6, 10), 0) + [(10, 48)])
    case.set_descriptor(1, 0, case.descriptor(0, rv=1, save=1, e=3200))
    case.set_descriptor(1, 1, case.descriptor(2, rv=0, e=9000))
    case.set_descriptor(1, 2, case.descriptor(1, rv=2, e=12672))
    case.arm(0, 3)
    case.arm(1, 3)

    # Streams: LDPC decoder always ready, turbo decoder slow
    case.mode("turbo", 50)
    first_left = case.event()
    turbo_left = case.event()
    done = case.event()
    first = case.make_block(0, 0)
    turbo_block = case.make_block(0, 1)
    moved_block = case.make_block(1, 0)
    second = case.make_block(0, 2, prior=first.output)
    eleven_turbo_block = case.make_block(1, 1)
    eleven_ldpc_block = case.make_block(1, 2)

    case.send(first)
    case.expect(first, signal_after=(len(first.output) - 1, first_left))
    case.send(turbo_block)
    case.expect(turbo_block, signal_after=(len(turbo_block.output) - 1, turbo_left))
    case.send(moved_block, hold=turbo_left)
    case.expect(moved_block)
    case.send(second, hold=first_left)
    case.feed_prior(second)
    case.expect(second)
    case.send(eleven_turbo_block)
    case.expect(eleven_turbo_block, signal_after=(len(eleven_turbo_block.output) - 1, done))
    case.send(eleven_ldpc_block, figure=True)
    case.expect(eleven_ldpc_block)
    case.wait("ahb", done)
    case.finish()
    turbo_walk_corners(case)
    slots_full(case)
    narrow_turbo(case)
    upper_rows_beside_held_block(case)


def turbo_walk_corners(case):
    """Turbo walks that start in and step into a tail bank, and fillers that empty columns"""
    # K 1,024 on three banks of 60 rows, so 76 words form the tail
    shelf = Shelf(list(range(0, 12)))
    tailed = turbo(case, 1024, banks=3, rows=60)
    case.set_layout(0, 0, tailed, shelf.place(tailed))

    # Fillers of 39 and 100 bits, which empty systematic columns and thin parity columns
    for index, (k, filler, banks) in enumerate([(40, 39, 4), (512, 100, 5)]):
        layout = turbo(case, k, filler, banks=banks)
        case.set_layout(0, 1 + index, layout, shelf.place(layout))

    # rv 2 walks into the tail, rv 3 starts in it
    case.set_descriptor(0, 0, case.descriptor(0, rv=2, e=1500))
    case.set_descriptor(0, 1, case.descriptor(0, rv=3, e=3100))
    case.set_descriptor(0, 2, case.descriptor(1, rv=0, e=200))
    case.set_descriptor(0, 3, case.descriptor(2, rv=2, e=1200))

    # A filler count past the whole block, as a bad table would hold, leaves
    # only parity 2. The model's layout check refuses it, so build it directly.
    base = turbo(case, 40, banks=4)
    emptied = case.model.Layout("turbo", 1, 1, base.banks, base.rows, 0, 40, 0, base.words,
                                0, 20000)
    case.set_layout(0, 3, emptied, shelf.place(emptied))
    case.set_descriptor(0, 4, case.descriptor(3, rv=2, e=100))
    case.arm(0, 5)

    # Blocks in turn on the turbo port
    done = case.event()
    for index in range(5):
        case.run(case.make_block(0, index), signal_done=done if index == 4 else None)
    case.wait("ahb", done)
    case.finish()


def slots_full(case):
    """Nine small blocks on their own rows, the ninth waiting for one of eight slots"""
    # One layout, moved by start_row
    case.set_layout(1, 0, ldpc(case, 2, 2, qm=2, banks=7), spread(range(0, 7), 0))
    for index in range(9):
        case.set_descriptor(1, index, case.descriptor(0, rv=index % 4, start_row=index, e=100))
    case.arm(1, 9)
    done = case.event()
    entered = case.event()

    # Hold the LDPC decoder until eight blocks are in and the ninth has waited
    case.wait("ldpc", entered)
    case.delay("ldpc", 200)
    blocks = [case.make_block(1, index) for index in range(9)]
    for index, block in enumerate(blocks):
        beats = -(-block.descriptor.e // 8)
        case.send(block, signal_after=(beats - 1, entered) if index == 7 else None)

    # Expect all nine in order
    for index, block in enumerate(blocks):
        after = (len(block.output) - 1, done) if index == 8 else None
        case.expect(block, signal_after=after)
    case.wait("ahb", done)
    case.finish()


def narrow_turbo(case):
    """Turbo layouts on one and on two interleaved banks"""
    geometries = [
        # k, filler, banks, rv, e, physical banks
        (40, 0, 1, 0, 132, [0, 6]),
        (40, 8, 2, 1, 200, [1, 2, 7]),
        (1056, 24, 1, 2, 2500, [3, 8]),
        (512, 0, 2, 3, 1600, [4, 5, 9]),
    ]

    # Each layout on its own physical banks
    for index, (k, filler, banks, rv, e, physical) in enumerate(geometries):
        layout = turbo(case, k, filler, banks=banks)
        case.set_layout(0, index, layout, Shelf(physical).place(layout))
        case.set_descriptor(0, index, case.descriptor(index, rv=rv, e=e))
    case.arm(0, len(geometries))
    done = case.event()
    for index in range(len(geometries)):
        last = index == len(geometries) - 1
        case.run(case.make_block(0, index), signal_done=done if last else None)
    case.wait("ahb", done)
    case.finish()


def upper_rows_beside_held_block(case):
    """A block on rows 130 to 136 of a bank drains while a block on rows 0 to 63 is held"""
    # Turbo K 40 on rows 0 to 63 of bank 2, and a short LDPC block on rows 130 to 136
    case.set_layout(0, 0, turbo(case, 40, banks=1), [(2, 0)])
    layout, entries = small_ldpc(case, 2, 130)
    case.set_layout(0, 1, layout, entries)
    case.set_descriptor(0, 0, case.descriptor(0, rv=0, e=300))
    case.set_descriptor(0, 1, case.descriptor(1, rv=1, e=26))
    armed = case.event()
    ldpc_left = case.event()
    turbo_left = case.event()
    case.arm(0, 2)
    case.signal("ahb", armed)

    # Hold the turbo decoder until the LDPC block has left. Only bit 7 of the
    # row base keeps the two ranges apart. Without it the LDPC block would
    # wait for the held one, and the run would stall.
    held = case.make_block(0, 0)
    upper = case.make_block(0, 1)
    case.send(held, hold=armed)
    case.send(upper)
    case.wait("turbo", ldpc_left)
    case.expect(held, signal_after=(len(held.output) - 1, turbo_left))
    case.expect(upper, signal_after=(len(upper.output) - 1, ldpc_left))
    case.wait("ahb", turbo_left)
    case.wait("ahb", ldpc_left)
    case.finish((0,))


def case_arming(case):
    # Block offered before anything is armed
    armed = case.event()
    written = case.event()
    offered = case.event()
    rearmed = case.event()
    case.wait_ready()
    case.delay("ahb", 200)
    case.set_layout(0, 0, ldpc(case, 2, 32, qm=2, banks=4), spread(range(0, 4), 0))
    case.set_layout(0, 1, turbo(case, 256, banks=3), spread(range(4, 7), 0))
    case.set_descriptor(0, 0, case.descriptor(0, rv=0, e=1800))
    case.set_descriptor(0, 1, case.descriptor(1, rv=1, e=900))
    case.signal("ahb", armed)
    case.arm(0, 2)

    # Writes to the armed parity change nothing
    old_layout = case.model.layout_words(case.layouts[0][0])
    old_partition = case.model.partition_words(spread(range(0, 4), 0) + [(0, 0)] * 4)
    old_descriptor = case.model.descriptor_entry(case.descriptors[0][0])
    case.write(layout_address(0, 0, 0), old_layout[0] ^ 0x30, ERROR)
    case.write(partition_address(0, 0, 0), 0x0505, ERROR)
    case.write(descriptor_address(0, 0), 0x2, ERROR)
    case.write(descriptor_address(0, 0) + 4, 77, ERROR)
    case.write(arm_address(0), 5, ERROR)
    case.read(layout_address(0, 0, 0), old_layout[0])
    case.read(partition_address(0, 0, 0), old_partition[0], 0xFF0FFF0F)
    case.read(descriptor_address(0, 0), old_descriptor & 0xFFFFFFFF, 0x00FF033F)
    case.read(descriptor_address(0, 0) + 4, old_descriptor >> 32, 0x1FFFF)
    case.read(arm_address(0), 0x80000002, 0x800000FF)
    case.signal("ahb", written)

    # Count limits of ARM
    case.write(arm_address(1), 0, ERROR)
    case.write(arm_address(1), 129, ERROR)
    case.read(arm_address(1), 0, 0x80000000)

    # Descriptor read between its halves
    case.set_layout(1, 0, ldpc(case, 1, 20, qm=4, banks=5), spread(range(7, 12), 0))
    case.set_descriptor(1, 0, case.descriptor(0, rv=3, e=1600))
    old_entry = case.model.descriptor_entry(case.descriptors[1][0])
    case.descriptors[1][0] = case.descriptor(0, rv=2, save=0, start_row=30, e=2000)
    new_entry = case.model.descriptor_entry(case.descriptors[1][0])
    case.write(descriptor_address(1, 0), new_entry & 0xFFFFFFFF)
    case.read(descriptor_address(1, 0), old_entry & 0xFFFFFFFF, 0x00FF033F)
    case.read(descriptor_address(1, 0) + 4, old_entry >> 32, 0x1FFFF)
    case.write(descriptor_address(1, 0) + 4, new_entry >> 32)
    case.read(descriptor_address(1, 0), new_entry & 0xFFFFFFFF, 0x00FF033F)
    case.read(descriptor_address(1, 0) + 4, new_entry >> 32, 0x1FFFF)
    case.arm(1, 1)

    # Blocks of slot n and n+1
    first = case.make_block(0, 0)
    turbo_block = case.make_block(0, 1)
    other = case.make_block(1, 0)
    case.send(first, hold=armed)
    case.wait("ldpc", written)
    case.expect(first)
    draining = case.event()
    case.send(turbo_block)
    case.wait("turbo", offered)
    case.delay("turbo", 300)
    case.expect(turbo_block, signal_after=(0, draining))
    case.send(other)
    case.expect(other)

    # Write an unused layout of parity 0 while its last block leaves
    case.wait("ahb", draining)
    for step in range(12):
        value = 0x00100000 | step
        case.write(layout_address(0, 5, 1), value, EITHER)
        case.read_follow(layout_address(0, 5, 1), value)

    # Slot n+2 reuses descriptor 0 of parity 0 with new contents
    case.poll(arm_address(0), 0, 0x80000000)
    case.set_descriptor(0, 0, case.descriptor(0, rv=2, start_row=40, e=2400))
    case.signal("ahb", rearmed)
    case.arm(0, 1)
    done = case.event()
    again = case.make_block(0, 0)
    case.signal("dmp", offered)
    case.send(again, hold=rearmed)
    case.expect(again, signal_after=(len(again.output) - 1, done))
    case.wait("ahb", done)
    case.finish()
    case.read(IRQ_STATUS, 0x3, 0x3)
    descriptor_reads(case)
    back_to_back(case)


def descriptor_reads(case):
    """Descriptor reads of an armed parity while its small blocks fetch their descriptors"""
    count = 64

    # One small layout, each block on its own row
    case.set_layout(1, 0, ldpc(case, 2, 2, qm=2, banks=7), spread(range(0, 7), 0))
    for index in range(count):
        case.set_descriptor(1, index, case.descriptor(0, rv=index % 4, start_row=index,
                                                      e=96 + 8 * (index % 3)))
    armed = case.event()
    done = case.event()
    case.signal("ahb", armed)
    case.arm(1, count)

    # Read a descriptor of the same parity on every access. Each block's
    # descriptor fetch has a chance of about one in sixteen to meet one.
    for step in range(150):
        index = step % count
        entry_value = case.model.descriptor_entry(case.descriptors[1][index])
        if step % 2:
            case.read(descriptor_address(1, index) + 4, entry_value >> 32, 0x1FFFF)
        else:
            case.read(descriptor_address(1, index), entry_value & 0xFFFFFFFF, 0x00FF033F)

    # Small blocks back to back
    for index in range(count):
        block = case.make_block(1, index)
        case.send(block, hold=armed if index == 0 else 0)
        after = (len(block.output) - 1, done) if index == count - 1 else None
        case.expect(block, signal_after=after)
    case.wait("ahb", done)
    case.finish()


def case_core_reset(case):
    case.wait_ready()

    # Turbo drain, LDPC output with prior and save, LDPC input, all at once
    def tables():
        case.set_layout(0, 0, turbo(case, 6144, banks=5, rows=244), spread(range(7, 12), 0))
        case.set_layout(0, 1, ldpc(case, 1, 128, qm=2, banks=7), spread(range(0, 7), 0))
        case.set_layout(0, 2, ldpc(case, 1, 384, ncb=12672, qm=2, banks=7), spread(range(0, 7), 76))
        case.set_descriptor(0, 0, case.descriptor(0, rv=0, e=4000))
        case.set_descriptor(0, 1, case.descriptor(1, rv=0, prior=1, save=1, e=6000))
        case.set_descriptor(0, 2, case.descriptor(2, rv=0, e=25344))
        case.set_descriptor(0, 3, case.descriptor(1, rv=1, prior=1, save=1, e=5000))
        case.set_descriptor(0, 4, case.descriptor(0, rv=2, e=3000))

    tables()
    case.arm(0, 3)
    case.mode("turbo", 30)
    output_running = case.event()
    input_running = case.event()
    rearmed = case.event()
    done = case.event()
    turbo_block = case.make_block(0, 0)
    cut_output = case.make_block(0, 1)
    cut_input = case.make_block(0, 2)
    case.send(turbo_block)
    case.expect(turbo_block)
    case.send(cut_output)
    case.feed_prior(cut_output)
    case.expect(cut_output, signal_after=(100, output_running))
    case.send(cut_input, signal_after=(50, input_running))
    case.expect(cut_input)

    # Core reset while a layout write is crossing
    case.wait("ahb", output_running)
    case.wait("ahb", input_running)
    old = case.model.layout_words(case.layouts[0][0])[1]
    case.write(layout_address(1, 7, 1), 0)
    case.write(layout_address(1, 7, 2), 0)
    reset_event = case.reset(core=(3, 16))
    case.write(layout_address(1, 7, 1), 0x01230045, EITHER)

    # Access in the first cycle after, then the crossing recovers
    case.write(layout_address(1, 7, 2), 0x0ABC1234, EITHER)
    case.read(ID, ID_VALUE)
    case.wait_ready()
    case.read_either(layout_address(1, 7, 2), 0x0ABC1234, 0, flags=AFTER_WRITE)
    case.read_either(layout_address(1, 7, 1), 0x01230045, 0)
    case.read(STATUS, 0x100, 0x10F)
    case.read(layout_address(0, 0, 1), old)

    # Streams resume after the release: cut beats are discarded
    case.wait("dmp", reset_event)
    case.wait("prior", reset_event)
    tables()
    case.signal("ahb", rearmed)
    case.arm(0, 2)
    after_output = case.make_block(0, 3)
    after_turbo = case.make_block(0, 4)
    case.mode("turbo", 100)
    case.send(after_output, hold=rearmed)
    case.feed_prior(after_output)
    case.expect(after_output)
    case.send(after_turbo)
    case.expect(after_turbo, signal_after=(len(after_turbo.output) - 1, done))
    case.wait("ahb", done)
    case.finish()


def case_fabric_reset(case):
    case.wait_ready()
    case.set_layout(0, 0, ldpc(case, 1, 96, qm=2, banks=6), spread(range(0, 6), 0))
    case.set_layout(0, 1, turbo(case, 2048, banks=5), spread(range(6, 11), 0))
    case.set_descriptor(0, 0, case.descriptor(0, rv=0, prior=1, save=1, e=9000))
    case.set_descriptor(0, 1, case.descriptor(1, rv=1, prior=1, save=1, e=7000))
    case.set_descriptor(0, 2, case.descriptor(0, rv=3, save=1, e=6000, start_row=0))
    case.arm(0, 3)
    case.mode("ldpc", 50)
    case.mode("turbo", 50)
    case.mode("save", 70)
    running = case.event()
    done = case.event()
    blocks = [case.make_block(0, index) for index in range(3)]
    case.send(blocks[0])
    case.feed_prior(blocks[0])
    case.expect(blocks[0], signal_after=(50, running))
    case.run(blocks[1])
    case.run(blocks[2], signal_done=done)

    # Fabric reset alone in mid-traffic, then a write in the first cycle after
    case.write(IRQ_ENABLE, 0xF)
    case.wait("ahb", running)
    case.reset(fabric=(0, 4), now=True)
    case.write(layout_address(1, 0, 0), 0x00E30711)
    case.read(layout_address(1, 0, 0), 0x00E30711)
    case.read(IRQ_ENABLE, 0, 0xF)
    case.read(IRQ_STATUS, 0, 0xC)

    # Fabric reset in each cycle of a crossing write
    mask = 0xFF0FFF0F
    for offset in range(10):
        old = (0x5A0AA505 ^ offset) & mask
        new = ~old & mask
        address = partition_address(1, 1, offset % 4)
        other = layout_address(1, 2, 1)
        case.write(address, old)
        case.reset(fabric=(offset, 4))
        case.write(address, new, EITHER)
        case.write(other, 0x00400010 + offset)
        case.read_either(address, old, new, mask)
        case.read(other, 0x00400010 + offset)

    # Core registers and traffic carried on
    case.wait("ahb", done)
    case.finish()


def case_both_resets(case):
    case.wait_ready()

    def tables():
        case.set_layout(0, 0, ldpc(case, 1, 192, qm=4, banks=7), spread(range(0, 7), 0))
        case.set_layout(0, 1, turbo(case, 4096, banks=5), spread(range(7, 12), 0))
        case.set_descriptor(0, 0, case.descriptor(0, rv=0, prior=1, save=1, e=12000))
        case.set_descriptor(0, 1, case.descriptor(1, rv=0, e=6000))
        case.set_descriptor(0, 2, case.descriptor(0, rv=1, save=1, e=4000))

    # Both resets together in mid-traffic
    tables()
    case.arm(0, 2)
    case.mode("turbo", 40)
    running = case.event()
    rearmed = case.event()
    done = case.event()
    cut = case.make_block(0, 0)
    cut_turbo = case.make_block(0, 1)
    case.send(cut)
    case.feed_prior(cut)
    case.expect(cut)
    case.send(cut_turbo, signal_after=(300, running))
    case.expect(cut_turbo)
    case.wait("ahb", running)
    together = case.reset(core=(0, 16), fabric=(0, 4), now=True)
    case.read(ID, ID_VALUE)
    case.wait_ready()
    case.read(STATUS, 0x100, 0x103)
    case.wait("dmp", together)
    case.wait("prior", together)

    # Traffic after the reset
    tables()
    case.signal("ahb", rearmed)
    case.arm(0, 1)
    case.mode("turbo", 100)
    after = case.make_block(0, 2)
    case.send(after, hold=rearmed)
    case.expect(after, signal_after=(len(after.output) - 1, done))
    case.wait("ahb", done)
    case.poll(arm_address(0), 0, 0x80000000)

    # Overlapping, core first, then fabric first
    case.reset(core=(0, 16), fabric=(3, 4), now=True)
    case.read(ID, ID_VALUE)
    case.wait_ready()
    case.reset(core=(7, 16), fabric=(0, 4), now=True)
    case.read(ID, ID_VALUE)
    case.wait_ready()

    # Core reset in each cycle of a crossing descriptor commit
    for offset in range(18):
        index = 10 + offset
        address = descriptor_address(1, index)
        old = case.model.descriptor_entry(case.descriptor(offset % 8, rv=1, e=100 + offset))
        new = case.model.descriptor_entry(case.descriptor(7 - offset % 8, rv=2, prior=1,
                                                          start_row=offset, e=90000 + offset))
        case.write(address, old & 0xFFFFFFFF)
        case.write(address + 4, old >> 32)
        case.write(address, new & 0xFFFFFFFF)
        case.reset(core=(offset, 16))
        case.write(address + 4, new >> 32, EITHER)
        case.wait_ready()
        case.read_either(address + 4, new >> 32, old >> 32, 0x1FFFF, AFTER_WRITE)
        case.read_either(address, new & 0xFFFFFFFF, old & 0xFFFFFFFF, 0x00FF033F, SAME_CHOICE)
    case.read(STATUS, 0x100, 0x10F)


def case_stalls(case):
    case.wait_ready()
    slot = [
        # parity, index, layout, descriptor fields
        (0, 0, ldpc(case, 1, 64, qm=2), dict(rv=0, save=1, e=3000)),
        (0, 1, turbo(case, 1024, banks=7), dict(rv=0, prior=1, save=1, e=3100)),
        (0, 2, ldpc(case, 2, 52, qm=6), dict(rv=1, prior=1, e=2400)),
        (0, 3, turbo(case, 512, banks=7), dict(rv=3, save=1, e=1600)),
        (1, 0, ldpc(case, 1, 40, qm=8), dict(rv=2, prior=1, save=1, e=4000)),
        (1, 1, turbo(case, 2048, banks=7), dict(rv=1, e=5000)),
        (1, 2, ldpc(case, 2, 80, qm=2), dict(rv=3, save=1, e=5000)),
    ]
    shelves = [Shelf(list(range(0, 12))), Shelf(list(range(0, 12)), 128)]
    for parity, index, layout, fields in slot:
        case.set_layout(parity, index, layout, shelves[parity].place(layout))
        case.set_descriptor(parity, index, case.descriptor(index, **fields))
    case.arm(0, 4)
    case.arm(1, 3)

    # Random valid and ready on every stream
    for stream, percent in (("dmp", 70), ("prior", 60), ("ldpc", 50),
                            ("turbo", 40), ("save", 50)):
        case.mode(stream, percent)
    for parity, index, _, _ in slot:
        case.run(case.make_block(parity, index))

    # Slot n+2 on parity 0 once it is free again
    case.poll(arm_address(0), 0, 0x80000000)
    rearmed = case.event()
    done = case.event()
    case.set_descriptor(0, 0, case.descriptor(1, rv=2, prior=1, save=1, e=4000))
    case.set_descriptor(0, 1, case.descriptor(0, rv=1, prior=1, e=2500))
    case.signal("ahb", rearmed)
    case.arm(0, 2)
    case.run(case.make_block(0, 0), hold=rearmed)
    case.run(case.make_block(0, 1), signal_done=done)
    case.wait("ahb", done)
    case.finish()
    one_bank_chain(case)
    leaves_behind_clear(case)


def one_bank_chain(case):
    """Blocks on one physical bank, each draining while the next one's input combines there"""
    count = 40

    # One bank of 50 rows a block, reused every five blocks
    layout = ldpc(case, 2, 16, qm=8, banks=1)
    case.set_layout(0, 0, layout, [(11, 0)])
    places = 256 // layout.rows
    for index in range(count):
        case.set_descriptor(0, index, case.descriptor(0, rv=index % 4, e=1000,
                                                      start_row=layout.rows * (index % places)))
    case.arm(0, count)

    # Gaps in the input let the drain in. A leave then sometimes meets its
    # last clear still waiting for the bank, about once in eight blocks.
    case.mode("dmp", 65)
    case.mode("ldpc", 100)
    done = case.event()
    for index in range(count):
        case.run(case.make_block(0, index), signal_done=done if index == count - 1 else None)
    case.wait("ahb", done)
    case.finish()


def leaves_behind_clear(case):
    """Two LDPC blocks leave while the later one's last clear waits for its bank"""
    clear_causes(case)

    # Place the short blocks on bank 0
    # The second one's tail word lies on bank 1, so its last read is there.
    layout, entries = small_ldpc(case, 0, 0)
    case.set_layout(0, 0, layout, entries)
    tailed = ldpc(case, 2, 2, ncb=100, qm=1, banks=1, rows=6)
    assert tailed.words - tailed.rows == 1
    case.set_layout(0, 1, tailed, [(0, 7), (1, 200)])

    # Combine 40 passes of ten words on bank 1
    case.set_layout(0, 2, ldpc(case, 2, 3, ncb=150, qm=1, banks=1), [(1, 0)])
    case.set_descriptor(0, 0, case.descriptor(0, rv=0, e=8))
    case.set_descriptor(0, 1, case.descriptor(1, rv=0, e=8))
    case.set_descriptor(0, 2, case.descriptor(2, rv=0, e=6000))
    case.mode("dmp", 100)
    case.mode("ldpc", 100)

    # Sweep a pause in the long block's input
    # The long block takes bank 1 in every cycle, so the tail read waits
    # until the pause frees the bank. Where exactly one cycle is free, the
    # read goes and its clear stays blocked while both short blocks leave.
    for gap in range(1, 13):
        armed = case.event()
        draining = case.event()
        done = case.event()
        case.arm(0, 3)
        case.signal("ahb", armed)
        first = case.make_block(0, 0)
        second = case.make_block(0, 1)
        long = case.make_block(0, 2)
        case.send(first, hold=armed)
        case.send(second)
        case.send(long, signal_after=(150, draining), pause=(400, gap))

        # Drain from beat 150, hold the first block's last beat
        # Beat 150 is past the bank's free cycles at the start of the
        # combine. The hold of 300 cycles ends well after the pause and
        # well before the combine.
        case.wait("ldpc", draining)
        case.expect(first, pause=(len(first.output) - 1, 300))
        case.expect(second)
        case.expect(long, signal_after=(len(long.output) - 1, done))

        # Check the three leaves and the done cause
        case.wait("ahb", done)
        case.poll(arm_address(0), 3 << 16, 0x80FF0000, limit=300)
        case.read(IRQ_STATUS, 0x1, 0xF)
        case.write(IRQ_STATUS, 0xF)


def case_errors(case):
    case.wait_ready()
    case.read(IRQ_STATUS, 0, 0xF)
    case.read(IRQ_ENABLE, 0, 0xF)

    # Unmapped addresses and wrong sizes
    for address in (0x0018, 0x0050, 0x0300, 0x0400, 0x1800, 0xFFFC):
        case.read(address, response=ERROR)
    case.write(0x0020, 0x1234, ERROR)
    case.write(0x2000, 0x1234, ERROR)
    case.read(ID, response=ERROR, size=1)
    case.write(IRQ_ENABLE, 0xF, ERROR, size=0)
    case.read(IRQ_ENABLE, 0, 0xF)
    case.read(ID, ID_VALUE)

    # Blocks that carry framing errors
    geometry = ldpc(case, 2, 20, qm=2, banks=4)
    for index in range(8):
        case.set_layout(0, index, geometry, spread(range(0, 4), 16 * index))
        case.set_descriptor(0, index, case.descriptor(index, rv=index % 4, prior=int(index >= 4),
                                                      e=640 + 8 * index))
    case.arm(0, 8)

    # Length errors: last early, last missing and sent late, first inside.
    # A last_at past the block's end puts dmp_last on no beat of the block.
    framings = [dict(last_at=70), dict(last_at=1000, extra_last=True),
                dict(first_at=(3,)), dict()]
    # Send each block only after the previous one's causes were checked
    checked = None
    for index, framing in enumerate(framings):
        block = case.make_block(0, index)
        left = case.event()
        if checked:
            case.wait("dmp", checked)
        case.send(block, **framing)
        case.expect(block, signal_after=(len(block.output) - 1, left))
        case.wait("ahb", left)
        case.delay("ahb", 20)
        if framing:
            case.read(IRQ_STATUS, 0x4, 0xC)
            case.irq(0)
            case.write(IRQ_ENABLE, 0x4)
            case.irq(1)
            case.write(IRQ_STATUS, 0x4)
            case.irq(0)
            case.write(IRQ_ENABLE, 0x0)
        case.read(IRQ_STATUS, 0, 0xC)
        checked = case.event()
        case.signal("ahb", checked)

    # Prior errors: wrong tag, last early, last missing
    priors = [dict(tag=0x55), dict(last_at=10), dict(last_at=1000), dict()]
    for number, framing in enumerate(priors):
        block = case.make_block(0, 4 + number)
        left = case.event()
        case.wait("dmp", checked)
        case.send(block)
        case.feed_prior(block, **framing)
        case.expect(block, signal_after=(len(block.output) - 1, left))
        case.wait("ahb", left)
        case.delay("ahb", 20)
        case.read(IRQ_STATUS, 0x8 if framing else 0, 0xC)
        if framing:
            case.write(IRQ_ENABLE, 0x8)
            case.irq(1)
            case.write(IRQ_STATUS, 0xC)
            case.irq(0)
            case.write(IRQ_ENABLE, 0x0)
        checked = case.event()
        case.signal("ahb", checked)

    # Parity done raises the interrupt once enabled
    case.finish()
    case.read(IRQ_STATUS, 0x1, 0xF)
    case.irq(0)
    case.write(IRQ_ENABLE, 0x1)
    case.irq(1)
    case.write(IRQ_STATUS, 0x1)
    case.irq(0)
    case.read(IRQ_STATUS, 0, 0xF)
    register_sweep(case)


def register_sweep(case):
    """Every LAYOUT and PARTITION word of both parities, written and read back twice"""
    # Listed bits as the model packs them, checked against the register map
    widest = case.model.Layout("turbo", 2, 15, 7, 511, 511, 8191, 32767, 4095, 32767, 32767)
    assert case.model.layout_words(widest) == list(LAYOUT_BITS), "layout bits"
    assert case.model.partition_words([(15, 255)] * 8) == [PARTITION_BITS] * 4, "partition bits"

    # Distinct random words, unlisted bits included
    addresses = []
    for parity in (0, 1):
        for index in range(8):
            for word in range(4):
                addresses.append((layout_address(parity, index, word), LAYOUT_BITS[word]))
    for parity in (0, 1):
        for index in range(8):
            for word in range(4):
                addresses.append((partition_address(parity, index, word), PARTITION_BITS))
    while True:
        values = [case.random.getrandbits(32) for _ in addresses]
        if distinct_images(addresses, values):
            break

    # Write all, then read all, so that a write landing in another word shows.
    # The second pass writes the complements in reverse order, so that every
    # stored bit holds both values and a stray write hits a word written earlier.
    for order, flip in ((1, 0), (-1, 0xFFFFFFFF)):
        words = list(zip(addresses, values))[::order]
        for (address, _), value in words:
            case.write(address, value ^ flip)
        for (address, listed), value in words:
            case.read(address, (value ^ flip) & listed)

    # Both parities stay unarmed with tables no block uses
    case.read(STATUS, 0x100, 0x10F)


def distinct_images(addresses, values):
    """Each word's read value differs from what any other write would leave in it"""
    for flip in (0, 0xFFFFFFFF):
        for _, listed in addresses:
            images = {(other ^ flip) & listed for other in values}
            if len(images) != len(values):
                return False
    return True


def back_to_back(case):
    """Blocks accepted while the block before them still waits for its walk"""
    clear_causes(case)
    one_beat_blocks(case)
    slow_block_first(case)

    # Sweep the other parity's first beat over the gap after an LDPC block
    for gap in (0, 1, 2, 3, 5, 8, 13, 21, 40):
        waiting_other_parity(case, gap)


def clear_causes(case):
    """Let the last done causes cross, then clear IRQ_STATUS"""
    case.delay("ahb", 40)
    case.write(IRQ_STATUS, 0xF)


def small_ldpc(case, bank, row_base):
    """Layout of seven words on one bank, BG2 with Zc 2, Qm 1 and Ncb 100"""
    layout = ldpc(case, 2, 2, ncb=100, qm=1, banks=1)
    assert (layout.words, layout.rows) == (7, 7)
    return layout, [(bank, row_base)] * 8


def parity_done(case, parity, done):
    """Wait for the part's last block, then check and clear its done cause"""
    case.wait("ahb", done)
    case.finish((parity,))
    case.read(IRQ_STATUS, 1 << parity, 0xF)
    case.write(IRQ_STATUS, 0xF)


def one_beat_blocks(case):
    """Six one-beat blocks back to back, each on its own rows"""
    layout, entries = small_ldpc(case, 0, 0)
    case.set_layout(0, 0, layout, entries)
    for index in range(6):
        case.set_descriptor(0, index, case.descriptor(0, rv=index % 4, start_row=7 * index,
                                                      e=8))
    armed = case.event()
    done = case.event()
    case.arm(0, 6)
    case.signal("ahb", armed)

    # Offer each first beat in the cycle after the previous one is taken
    blocks = [case.make_block(0, index) for index in range(6)]
    for index, block in enumerate(blocks):
        case.send(block, hold=armed if index == 0 else 0)
    for index, block in enumerate(blocks):
        after = (len(block.output) - 1, done) if index == 5 else None
        case.expect(block, signal_after=after)
    parity_done(case, 0, done)


def slow_block_first(case):
    """Turbo block of E 300 on one bank, then two short LDPC blocks on another"""
    case.set_layout(0, 0, turbo(case, 40, banks=1), [(2, 0)])
    layout, entries = small_ldpc(case, 3, 0)
    case.set_layout(0, 1, layout, entries)
    case.set_descriptor(0, 0, case.descriptor(0, rv=0, e=300))
    case.set_descriptor(0, 1, case.descriptor(1, rv=1, start_row=0, e=26))
    case.set_descriptor(0, 2, case.descriptor(1, rv=2, start_row=7, e=34))
    armed = case.event()
    turbo_left = case.event()
    ldpc_left = case.event()
    case.arm(0, 3)
    case.signal("ahb", armed)

    # Offer each block 40 cycles after the last beat of the one before
    slow = case.make_block(0, 0)
    shorts = [case.make_block(0, 1), case.make_block(0, 2)]
    case.send(slow, hold=armed)
    for block in shorts:
        case.delay("dmp", 40)
        case.send(block)
    case.expect(slow, signal_after=(len(slow.output) - 1, turbo_left))
    case.expect(shorts[0])
    case.expect(shorts[1], signal_after=(len(shorts[1].output) - 1, ldpc_left))
    case.wait("ahb", turbo_left)
    parity_done(case, 0, ldpc_left)


def waiting_other_parity(case, gap):
    """An LDPC block after a turbo block with prior, then a first beat of the unarmed parity"""
    case.set_layout(0, 0, turbo(case, 40, banks=1), [(4, 0)])
    layout, entries = small_ldpc(case, 5, 0)
    case.set_layout(0, 1, layout, entries)
    case.set_descriptor(0, 0, case.descriptor(0, rv=0, prior=1, e=92))
    case.set_descriptor(0, 1, case.descriptor(1, rv=0, e=12))

    # Place the other parity's block on its own bank, armed after parity 0
    layout, entries = small_ldpc(case, 6, 0)
    case.set_layout(1, 0, layout, entries)
    case.set_descriptor(1, 0, case.descriptor(0, rv=0, e=24))
    armed = case.event()
    ldpc_left = case.event()
    turbo_left = case.event()
    other_left = case.event()
    case.arm(0, 2)
    case.signal("ahb", armed)

    # Queue the blocks and the other parity's block after the gap
    with_prior = case.make_block(0, 0)
    short = case.make_block(0, 1)
    other = case.make_block(1, 0)
    case.send(with_prior, hold=armed)
    case.feed_prior(with_prior)
    case.send(short)
    if gap:
        case.delay("dmp", gap)
    case.send(other)
    case.expect(with_prior, signal_after=(len(with_prior.output) - 1, turbo_left))
    case.expect(short, signal_after=(len(short.output) - 1, ldpc_left))
    case.expect(other, signal_after=(len(other.output) - 1, other_left))

    # Arm the other parity once parity 0 is done
    case.wait("ahb", turbo_left)
    parity_done(case, 0, ldpc_left)
    case.arm(1, 1)
    parity_done(case, 1, other_left)


def long_block(case):
    """A block of 16,384 beats followed by a short block of another layout"""
    clear_causes(case)
    case.set_layout(0, 0, ldpc(case, 2, 3, ncb=150, qm=1, banks=1), [(7, 0)])
    case.set_layout(0, 1, ldpc(case, 1, 2, ncb=132, qm=1, banks=1), [(7, 16)])
    case.set_descriptor(0, 0, case.descriptor(0, rv=0, e=131065))
    case.set_descriptor(0, 1, case.descriptor(1, rv=0, e=264))
    armed = case.event()
    done = case.event()
    case.arm(0, 2)
    case.signal("ahb", armed)

    # Keep the sums of 874 passes inside the LLR range, so that a lost or extra beat shows
    long = case.make_block(0, 0, llrs=case.random_llrs(131065, -1, 1))
    short = case.make_block(0, 1)
    assert -(-long.descriptor.e // 8) == 16384
    case.send(long, hold=armed)
    case.send(short)
    case.expect(long)
    case.expect(short, signal_after=(len(short.output) - 1, done))
    parity_done(case, 0, done)


RUNS = {
    "workload": case_workload,
    "ldpc_sizes": case_ldpc_sizes,
    "turbo_sizes": case_turbo_sizes,
    "repetition": case_repetition,
    "harq": case_harq,
    "partition": case_partition,
    "arming": case_arming,
    "core_reset": case_core_reset,
    "fabric_reset": case_fabric_reset,
    "both_resets": case_both_resets,
    "stalls": case_stalls,
    "errors": case_errors,
    "workload11": lambda case: case_workload(case, eleven=True),
}


def main():
    parser = argparse.ArgumentParser(description="Write the case files of the rdm testbench")
    parser.add_argument("runs", nargs="*", help="runs to write (default: all)")
    parser.add_argument("--model-dir", default=os.path.join(ROOT, "model"),
                        help="folder of rdm_model.py")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"),
                        help="folder of the case files")
    arguments = parser.parse_args()
    sys.path.insert(0, arguments.model_dir)
    import rdm_model

    # Take the transmitter from the model, or from its own module beside it
    transmitter = rdm_model
    if not hasattr(rdm_model, "tx_ldpc"):
        import tx as transmitter

    names = list(RUNS)
    for name in arguments.runs or names:
        print(f"gen_cases: {name}", flush=True)
        case = Case(name, rdm_model, transmitter, seed=1000 + names.index(name))
        RUNS[name](case)
        case.write_files(os.path.join(arguments.out, name))
        sizes = ", ".join(f"{stream} {len(case.streams[stream])}" for stream in STREAMS)
        print(f"gen_cases: {name}: {len(case.blocks)} blocks, {sizes}", flush=True)


if __name__ == "__main__":
    main()
