#!/usr/bin/env python3
import argparse
import random
import sys
from dataclasses import dataclass, field
from pathlib import Path

import tsd_model as model
import vp9_tables as vp9

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"

OP_WRITE = 1
OP_READ = 2
OP_POLL = 3
OP_MARKER = 4
OP_POLL_CLEAR = 5
OP_WRITE_RETRY = 6
OP_WRITE_REFUSED = 7

STATUS_IDLE = 0x1


# case description

@dataclass
class Block:
    bsize: int
    x8: int
    y8: int
    kind: int = 0
    segment: int = 0
    max_tx: int = 3
    style: str = "noise:24"


@dataclass
class Settings:
    segments: list
    snapshot: list
    ctrl: int = 0


@dataclass
class Frame:
    width: int
    height: int
    superblocks: list
    # written while the previous frame is in flight, after its last beat
    settings: Settings = None
    # the bench runs the memory test at the marker, so every snapshot word is written again
    memory_test: bool = False
    # the bench resets the core and resumes at the marker before this superblock
    core_reset: int = None
    # the next frame's settings, written while this frame's start is held, each write repeated until accepted
    next_settings: Settings = None
    # the next frame's settings, written after an APB reset in this frame's rebuild, at a marker after the start beat
    rebuild_settings: Settings = None


@dataclass
class Case:
    name: str
    seed: int
    settings: Settings
    frames: list
    check: object = None
    notes: dict = field(default_factory=dict)


# partition in VP9 order from a prefix code: N none, H horizontal, V vertical, S split
def partition(code):
    symbols = iter(code.replace(" ", ""))
    blocks = []

    def walk(size, x8, y8):
        symbol = next(symbols, None)
        if symbol == "N":
            blocks.append((model.bsize_of(size, size), x8, y8))
        elif symbol == "H":
            for half in range(2):
                blocks.append((model.bsize_of(size, size // 2), x8, y8 + half * size // 16))
        elif symbol == "V":
            for half in range(2):
                blocks.append((model.bsize_of(size // 2, size), x8 + half * size // 16, y8))
        elif symbol == "S" and size > 8:
            step = size // 16
            for quarter in range(4):
                walk(size // 2, x8 + (quarter & 1) * step, y8 + (quarter >> 1) * step)
        else:
            raise ValueError(f"partition symbol {symbol} at size {size}")

    walk(64, 0, 0)
    if next(symbols, None) is not None:
        raise ValueError(f"partition code {code} is too long")
    return blocks


def superblock(code, **attributes):
    return [Block(bsize, x8, y8, **attributes) for bsize, x8, y8 in partition(code)]


def random_snapshot(rng):
    triples = [tuple(rng.randint(1, 255) for _ in range(3)) for _ in range(264)]
    side = model.SideProbs([rng.randint(1, 255) for _ in range(3)],
                           [[rng.randint(1, 255)] for _ in range(2)],
                           [[rng.randint(1, 255) for _ in range(2)] for _ in range(2)],
                           [[rng.randint(1, 255) for _ in range(3)] for _ in range(2)])
    return model.encode_snapshot(triples, side)


# residual styles

def _plane(rng, width, height, style):
    kind, _, argument = style.partition(":")
    if kind == "zero":
        return [[0] * width for _ in range(height)]
    if kind == "level":
        return [[int(argument)] * width for _ in range(height)]
    if kind == "noise":
        amplitude = int(argument)
        return [[rng.randint(-amplitude, amplitude) for _ in range(width)] for _ in range(height)]
    if kind == "hramp":
        return [[col * 510 // (width - 1) - 255 for col in range(width)] for _ in range(height)]
    if kind == "flat":
        level = rng.choice([-1, 1]) * rng.randint(20, 120)
        return [[model.clip(level + rng.randint(-2, 2), -255, 255) for _ in range(width)] for _ in range(height)]
    if kind == "ramp":
        gx, gy = rng.uniform(-6, 6), rng.uniform(-6, 6)
        offset = rng.uniform(-60, 60)
        rows = []
        for r in range(height):
            row = []
            for c in range(width):
                level = round(offset + gx * (c - width / 2) + gy * (r - height / 2)) + rng.randint(-1, 1)
                row.append(model.clip(level, -255, 255))
            rows.append(row)
        return rows
    if kind == "tiles":
        tile = int(argument)
        levels = {}
        rows = []
        for r in range(height):
            row = []
            for c in range(width):
                key = (r // tile, c // tile)
                if key not in levels:
                    levels[key] = rng.randint(-120, 120)
                row.append(model.clip(levels[key] + rng.randint(-1, 1), -255, 255))
            rows.append(row)
        return rows
    raise ValueError(f"residual style {style}")


def residual(rng, bsize, style):
    size = model.BLOCK_SIZES[bsize]
    if style.startswith("chroma"):
        noise = f"noise:{style.partition(':')[2]}"
        return (_plane(rng, size.width, size.height, "zero"),
                _plane(rng, size.width // 2, size.height // 2, noise),
                _plane(rng, size.width // 2, size.height // 2, noise))
    if style.startswith("tiles"):
        tile = int(style.partition(":")[2])
        chroma_style = f"tiles:{max(tile // 2, 4)}"
    else:
        chroma_style = style
    return (_plane(rng, size.width, size.height, style),
            _plane(rng, size.width // 2, size.height // 2, chroma_style),
            _plane(rng, size.width // 2, size.height // 2, chroma_style))


def intra_header(rng, block):
    size = model.BLOCK_SIZES[block.bsize]

    def flags(count):
        return rng.getrandbits(count)

    return model.BlockHeader(kind=1, bsize=block.bsize, x8=block.x8, y8=block.y8, segment=block.segment,
                             max_tx=block.max_tx, skip=rng.randint(0, 1), tx=rng.randint(0, size.bmax),
                             bottom_nz=(flags(size.width // 4), flags(size.width // 8), flags(size.width // 8)),
                             right_nz=(flags(size.height // 4), flags(size.height // 8), flags(size.height // 8)))


# stream, APB program and expected beats

class Builder:
    def __init__(self, case):
        self.case = case
        self.rng = random.Random(case.seed)
        self.unit = model.Unit()
        self.stream = []
        self.apb = []
        self.events = []
        self.expect = []
        self.tag = 0
        self.superblocks = 0
        # accesses that take effect only after the held frame start, applied once its beat has been pushed
        self.deferred = None

    def write(self, address, data, op=OP_WRITE):
        self.apb.append(op << 44 | address << 32 | data)
        if self.deferred is not None:
            self.deferred.append((address, data, None))
        elif not self.unit.apb_write(address, data):
            raise RuntimeError(f"write of {data:08x} to {address:03x} refused by the model")

    def refused_write(self, address, data):
        self.apb.append(OP_WRITE_REFUSED << 44 | address << 32 | data)
        if self.unit.apb_write(address, data):
            raise RuntimeError(f"write of {data:08x} to {address:03x} accepted by the model")

    def read(self, address):
        if self.deferred is not None:
            self.deferred.append((address, None, len(self.apb)))
            self.apb.append(OP_READ << 44 | address << 32)
        else:
            self.apb.append(OP_READ << 44 | address << 32 | self.unit.apb_read(address))

    def poll(self, address, mask, op=OP_POLL):
        self.apb.append(op << 44 | address << 32 | mask)

    def apply_deferred(self):
        if self.unit.registers.commit:
            raise RuntimeError("the frame start did not clear the commit bit")
        for address, data, index in self.deferred:
            if index is not None:
                self.apb[index] |= self.unit.apb_read(address)
            elif not self.unit.apb_write(address, data):
                raise RuntimeError(f"write of {data:08x} to {address:03x} refused by the model after the frame start")
        self.deferred = None

    def marker(self):
        self.events.append(len(self.stream))
        self.apb.append(OP_MARKER << 44 | len(self.stream))

    def beat(self, header, data):
        self.stream.append(header << 128 | data)
        self.expect.extend(self.unit.push(header, data))
        if self.deferred is not None:
            self.apply_deferred()

    def write_settings(self, settings, previous=None, op=OP_WRITE):
        if previous is None or settings.ctrl != previous.ctrl:
            self.write(model.CTRL, settings.ctrl)
        for index, segment in enumerate(settings.segments):
            for register, word in enumerate(segment.register_words()):
                self.write(model.SEG_STEP + 16 * index + 4 * register, word, op)
        for word in range(28):
            if previous is not None and settings.snapshot[word] == previous.snapshot[word]:
                continue
            for part in range(8):
                self.write(model.SNAPSHOT + 32 * word + 4 * part, (settings.snapshot[word] >> 32 * part) & 0xFFFFFFFF, op)
        self.read(model.SEG_STEP)
        self.read(model.SEG_STEP + 0x78)
        self.read(model.SNAPSHOT + 32 * 27)
        self.write(model.COMMIT, 1)

    # The bench holds this frame's start beat while the group runs, so the first writes are refused until the
    # start has taken the committed settings.
    def write_ahead(self, settings, previous):
        self.marker()
        self.read(model.COMMIT)
        last_slice = model.SNAPSHOT + 32 * 27 + 28
        self.refused_write(last_slice, ~self.unit.apb_read(last_slice) & 0xFFFFFFFF)
        self.read(last_slice)
        self.deferred = []
        self.write_settings(settings, previous, OP_WRITE_RETRY)

    # The bench resets the APB side in the rebuild and then runs the group, so every shadow is written again. The
    # snapshot is left alone, because an access to it would wait for the end of the rebuild.
    def write_in_rebuild(self, settings):
        self.marker()
        self.unit.set_apb_reset(True)
        self.unit.set_apb_reset(False)
        self.read(model.COMMIT)
        if settings.ctrl:
            self.write(model.CTRL, settings.ctrl)
        for index, segment in enumerate(settings.segments):
            for register, word in enumerate(segment.register_words()):
                self.write(model.SEG_STEP + 16 * index + 4 * register, word)
        self.read(model.SEG_STEP)
        self.read(model.SEG_STEP + 0x78)
        self.write(model.COMMIT, 1)

    def run_superblock(self, blocks, start, last_of_frame, rebuild_settings=None):
        self.beat(1, start.encode())
        if rebuild_settings is not None:
            self.write_in_rebuild(rebuild_settings)
        for index, block in enumerate(blocks):
            last = index == len(blocks) - 1
            if block.kind == 1:
                header = intra_header(self.rng, block)
            else:
                header = model.BlockHeader(bsize=block.bsize, x8=block.x8, y8=block.y8,
                                           segment=block.segment, max_tx=block.max_tx)
            header.last_of_sb = int(last)
            header.last_of_frame = int(last and last_of_frame)
            header.tag = self.tag
            self.tag = (self.tag + 1) & 0xFFFF
            self.beat(1, header.encode())
            if block.kind == 0:
                for data in model.residual_beats(residual(self.rng, block.bsize, block.style)):
                    self.beat(0, data)
        self.superblocks += 1

    def run(self):
        case = self.case
        self.read(model.ID)
        self.write_settings(case.settings)
        current = case.settings
        committed = True
        for frame in case.frames:
            # every later frame start waits for firmware to commit, with or without new settings
            if not committed:
                self.marker()
                if frame.memory_test:
                    self.unit.apb_write(model.BIST_START, 1)
                self.poll(model.COMMIT, 1, OP_POLL_CLEAR)
                if frame.settings is not None:
                    self.write_settings(frame.settings, None if frame.memory_test else current)
                    current = frame.settings
                else:
                    self.write(model.COMMIT, 1)
            committed = False
            if frame.next_settings is not None:
                self.write_ahead(frame.next_settings, current)
                current = frame.next_settings
                committed = True
            rebuild_settings = frame.rebuild_settings
            if rebuild_settings is not None:
                if rebuild_settings.snapshot != current.snapshot:
                    raise ValueError("settings written in a rebuild cannot change the snapshot")
                current = rebuild_settings
                committed = True
            bottom = [None] * frame.width
            for row in range(frame.height):
                for col in range(frame.width):
                    if row * frame.width + col == frame.core_reset:
                        self.marker()
                        self.unit.core_reset()
                        self.read(model.COMMIT)
                        self.write(model.COMMIT, 1)
                    start = model.SuperblockStart(int(row == 0 and col == 0), int(col == 0), int(row == 0))
                    if row > 0:
                        start.above_nz, start.above_skip, start.above_tx = bottom[col]
                    blocks = frame.superblocks[row * frame.width + col]
                    last = row == frame.height - 1 and col == frame.width - 1
                    self.run_superblock(blocks, start, last, rebuild_settings if row == 0 and col == 0 else None)
                    bottom[col] = self.bottom_edge()
        self.marker()
        self.poll(model.STATUS, STATUS_IDLE)
        self.read(model.STATUS)

    # what integration keeps for the superblock below
    def bottom_edge(self):
        edge = self.expect[-1]
        if edge & 1 != 1:
            raise RuntimeError("superblock did not end with an edge beat")
        nz = ((edge >> 1) & 0xFFFF, (edge >> 17) & 0xFF, (edge >> 25) & 0xFF)
        return nz, (edge >> 33) & 0xFF, (edge >> 41) & 0xFFFF


# coverage

def statistics(trace):
    choices = {"S": 0, "A": 0, "B": 0}
    skip_contexts, size_contexts, band0_contexts, modes = set(), set(), set(), set()
    for entry in trace:
        choices[entry.decision.choice] += 1
        skip_contexts.add(entry.decision.skip_ctx)
        size_contexts.add(entry.decision.size_ctx)
        modes.add(entry.segment.skip_mode)
        for walk in entry.decision.candidate_rates.values():
            band0_contexts.update(walk.contexts)
    return {"choices": choices, "skip contexts": skip_contexts, "size contexts": size_contexts,
            "band0 contexts": band0_contexts, "skip modes": modes}


def require_variety(trace):
    stats = statistics(trace)
    missing = [name for name, count in stats["choices"].items() if count == 0]
    if missing:
        raise RuntimeError(f"no decision of kind {missing}: {stats['choices']}")
    for name, wanted in (("skip contexts", {0, 1, 2}), ("size contexts", {0, 1}), ("band0 contexts", {0, 1, 2})):
        if not wanted <= stats[name]:
            raise RuntimeError(f"{name} {sorted(stats[name])} miss {sorted(wanted - stats[name])}")


def coded_fraction(trace):
    coded = total = full = blocks = 0
    for entry in trace:
        for candidate in (entry.candidate_a, entry.candidate_b):
            for block in candidate.blocks:
                coded += sum(token != vp9.ZERO_TOKEN for token in block.tokens)
                total += len(block.tokens)
                full += block.eob == len(block.tokens)
                blocks += 1
    return coded, total, full, blocks


def report_workload(trace):
    coded, total, full, blocks = coded_fraction(trace)
    return {"coded": f"{coded} of {total} coefficients nonzero ({100 * coded / total:.2f}%)",
            "full": f"{full} of {blocks} transform blocks with eob = N*N"}


# cases

def workload():
    rng = random.Random(101)
    segment = model.Segment.from_steps(4, 4, 1000, 3, 0)
    settings = Settings([segment] * 8, random_snapshot(rng), ctrl=1)
    superblocks = [superblock("N", max_tx=3, style="noise:255") for _ in range(7)]
    return Case("workload", 102, settings, [Frame(7, 1, superblocks)], notes={"report": report_workload})


MIXED_STYLES = ["zero", "noise:3", "noise:24", "noise:60", "flat", "ramp", "tiles:8", "tiles:4"]


def styled(rng, blocks, segments, intra_share=0.15):
    for block in blocks:
        block.style = rng.choice(MIXED_STYLES)
        block.segment = rng.choice(segments)
        block.max_tx = rng.choice([3, 3, 2])
        if rng.random() < intra_share:
            block.kind = 1
    return blocks


def mixed():
    rng = random.Random(201)
    segments = [model.Segment.from_steps(24, 28, 700, 3, 0),
                 model.Segment.from_steps(40, 48, 1200, 3, 0),
                 model.Segment.from_steps(12, 16, 300, 2, 0)] + [model.Segment.from_steps(60, 72, 2000, 3, 0)] * 5
    settings = Settings(segments, random_snapshot(rng))
    codes = [
        ["SNHVSNNNN", "SSHVNNSNNNNVH", "SVHSNNNNN", "SNNNN"],
        ["V", "SSNNNSNNNNHNSHVHV", "H", "SNSVNNNSHNNSNNNNN"],
    ]
    frames = []
    for frame_codes in codes:
        superblocks = [styled(rng, superblock(code), [0, 1, 2]) for code in frame_codes]
        frames.append(Frame(2, 2, superblocks))
    frames[0].superblocks[1][-1].kind = 1
    frames[1].superblocks[2][0].kind = 1
    return Case("mixed", 202, settings, frames, check=require_variety)


ALL_EIGHT_BY_EIGHT = "S" + "SSNNNNSNNNNSNNNNSNNNN" * 4


def small():
    rng = random.Random(301)
    segments = [model.Segment.from_steps(20, 24, 600, 3, 0)] * 8
    settings = Settings(segments, random_snapshot(rng))
    superblocks = [styled(rng, superblock(ALL_EIGHT_BY_EIGHT), [0], intra_share=0.0) for _ in range(2)]
    return Case("small", 302, settings, [Frame(2, 1, superblocks)])


def sizes():
    rng = random.Random(401)
    segments = [model.Segment.from_steps(24, 28, 800, 3, 0)] * 8
    settings = Settings(segments, random_snapshot(rng))
    layouts = [
        ("N", 0), ("N", 1), ("N", 2), ("N", 3),
        ("H", 0), ("H", 2), ("V", 0), ("V", 2),
        ("SNNNN", 0),
        ("SHHVV", 0),
        ("S SNNNN SHHHH SVVVV SSNNNNSNNNNSNNNNSNNNN", 0),
        ("SSNNNNSNNNNSNNNNSNNNN", 1),
    ]
    superblocks = []
    for code, first in layouts:
        blocks = superblock(code)
        for index, block in enumerate(blocks):
            block.max_tx = (first + index) % 4
            block.style = rng.choice(["noise:24", "noise:60", "ramp", "tiles:8", "flat"])
        superblocks.append(blocks)
    return Case("sizes", 402, settings, [Frame(4, 3, superblocks)], check=require_all_sizes)


def require_all_sizes(trace):
    seen = {(entry.header.bsize, entry.header.max_tx) for entry in trace}
    missing = [(bsize, max_tx) for bsize in range(10) for max_tx in range(4) if (bsize, max_tx) not in seen]
    if missing:
        raise RuntimeError(f"block size and max_tx pairs missing: {missing}")


SEGMENT_SET = [
    model.Segment.from_steps(8, 10, 200, 0, 0),
    model.Segment.from_steps(24, 28, 900, 1, 1),
    model.Segment.from_steps(60, 72, 2000, 2, 2),
    model.Segment.from_steps(150, 180, 5000, 3, 3),
    model.Segment.from_steps(4, 4, 50, 3, 0),
    model.Segment.from_steps(400, 500, 12000, 2, 0),
    model.Segment.from_steps(16, 20, 700, 1, 2),
    model.Segment.from_steps(1000, 1828, 30000, 3, 1),
]


def segments():
    rng = random.Random(501)
    settings = Settings(list(SEGMENT_SET), random_snapshot(rng))
    layouts = [
        ("SSNNNNSNNNNSNNNNSNNNN", [index % 8 for index in range(16)]),
        ("SNNNN", [4, 5, 6, 7]),
        ("H", [2, 6]),
        ("SNNNN", [0, 1, 2, 3]),
    ]
    superblocks = []
    for code, segment_numbers in layouts:
        blocks = superblock(code)
        for block, number in zip(blocks, segment_numbers):
            block.segment = number
            block.style = rng.choice(["noise:24", "noise:60", "ramp", "tiles:8", "flat", "noise:3"])
        superblocks.append(blocks)
    return Case("segments", 502, settings, [Frame(2, 2, superblocks)], check=require_segments)


def require_segments(trace):
    used = {entry.header.segment for entry in trace}
    if used != set(range(8)):
        raise RuntimeError(f"segments used {sorted(used)}")
    modes = statistics(trace)["skip modes"]
    if modes != {0, 1, 2, 3}:
        raise RuntimeError(f"skip modes used {sorted(modes)}")


def frames():
    rng = random.Random(601)
    first = Settings([model.Segment.from_steps(20, 24, 600, 3, 0)] * 4
                     + [model.Segment.from_steps(48, 56, 1500, 2, 0)] * 4, random_snapshot(rng))
    replacement = random_snapshot(rng)
    snapshot = list(first.snapshot)
    for word in (0, 10, 27):
        snapshot[word] = replacement[word]
    second = Settings([model.Segment.from_steps(36, 44, 400, 3, 2)] * 4
                      + [model.Segment.from_steps(8, 12, 2500, 3, 0)] * 4, snapshot)

    frame_one = [styled(rng, superblock("SNNNN"), [0, 4], intra_share=0.0),
                 superblock("N", segment=0, style="noise:200")]
    frame_two = [superblock("N", segment=0, style="noise:200"),
                 styled(rng, superblock("SNNNN"), [0, 4], intra_share=0.0)]
    return Case("frames", 602, first, [Frame(2, 1, frame_one), Frame(2, 1, frame_two, settings=second)])


# every block size once after a first superblock that fills the unit, with full-scale residuals at the smallest step
FULL_SCALE_LAYOUTS = ["N", "N", "H", "V", "SNNNN", "SHHHH", "SVVVV", "S" + "SNNNN" * 4, "S" + "SHHHH" * 4,
                      "S" + "SVVVV" * 4, ALL_EIGHT_BY_EIGHT]


def full_scale():
    rng = random.Random(701)
    segment = model.Segment.from_steps(4, 4, 1000, 3, 0)
    settings = Settings([segment] * 8, random_snapshot(rng))
    superblocks = [superblock(code, max_tx=3, style="noise:255") for code in FULL_SCALE_LAYOUTS]
    return Case("full_scale", 702, settings, [Frame(len(superblocks), 1, superblocks)],
                check=require_full_scale, notes={"report": report_workload})


def require_full_scale(trace):
    seen = {entry.header.bsize for entry in trace}
    if seen != set(range(10)):
        raise RuntimeError(f"block sizes coded {sorted(seen)}")


def memory_test():
    rng = random.Random(801)
    segments = [model.Segment.from_steps(20, 24, 600, 3, 0)] * 4 + [model.Segment.from_steps(48, 56, 1500, 2, 0)] * 4
    settings = Settings(segments, random_snapshot(rng))
    frame_one = [styled(rng, superblock("SNNNN"), [0, 4], intra_share=0.0),
                 superblock("N", segment=4, style="ramp")]
    frame_two = [styled(rng, superblock("SNHVN"), [0, 4], intra_share=0.0)]
    return Case("memory_test", 802, settings,
                [Frame(2, 1, frame_one), Frame(1, 1, frame_two, settings=settings, memory_test=True)])


# the first superblock after the reset is not the first of its row, so its left neighbour must be taken as unknown
def core_reset():
    rng = random.Random(901)
    segments = [model.Segment.from_steps(24, 28, 700, 3, 0), model.Segment.from_steps(40, 48, 1200, 3, 0)] * 4
    settings = Settings(segments, random_snapshot(rng))
    row = [styled(rng, superblock(code), [0, 1]) for code in ("SNHVSNNNN", "SSHVNNSNNNNVH", "SVHSNNNNN")]
    following = [styled(rng, superblock(code), [0, 1]) for code in ("V", "SNSVNNNSHNNSNNNNN")]
    return Case("core_reset", 902, settings, [Frame(3, 1, row, core_reset=2), Frame(2, 1, following)])


# Intra blocks 8 high at every row of 8x8 blocks, with random skip, size and edge flags, so that the left and above
# contexts that each intra block leaves differ from those before it and the next inter blocks read them. The frame
# ends with an intra block.
def intra_rows():
    rng = random.Random(1201)
    segments = [model.Segment.from_steps(24, 28, 700, 3, 0), model.Segment.from_steps(40, 48, 1200, 3, 0)] * 4
    settings = Settings(segments, random_snapshot(rng))
    superblocks = [styled(rng, superblock(ALL_EIGHT_BY_EIGHT), [0, 1], intra_share=0.4),
                   styled(rng, superblock("S" + "SHHHH" * 4), [0, 1], intra_share=0.4)]
    # the bench sends a memory-test start against the last header
    superblocks[1][-1].kind = 1
    rows = {block.y8 for blocks in superblocks for block in blocks
            if block.kind == 1 and model.BLOCK_SIZES[block.bsize].height == 8}
    if rows != set(range(8)):
        raise RuntimeError(f"intra blocks 8 high start only in rows {sorted(rows)}")
    return Case("intra_rows", 1202, settings, [Frame(2, 1, superblocks)])


# Frame two's settings are written while frame one's start is held, so the first of them are refused. Frame one's
# last block is 64x64 and frame two's start follows it at once, which gives the cost of a frame start.
def straddle():
    rng = random.Random(1001)
    first = Settings([model.Segment.from_steps(20, 24, 600, 3, 0)] * 4
                     + [model.Segment.from_steps(48, 56, 1500, 2, 0)] * 4, random_snapshot(rng))
    replacement = random_snapshot(rng)
    snapshot = list(first.snapshot)
    for word in (0, 10, 27):
        snapshot[word] = replacement[word]
    second = Settings([model.Segment.from_steps(36, 44, 400, 3, 0)] * 4
                      + [model.Segment.from_steps(8, 12, 2500, 2, 0)] * 4, snapshot)
    frame_one = [styled(rng, superblock("SNNNN"), [0, 4], intra_share=0.0),
                 superblock("N", segment=0, style="noise:255")]
    frame_two = [superblock("N", segment=0, style="noise:255"),
                 styled(rng, superblock("SNNNN"), [0, 4], intra_share=0.0)]
    return Case("straddle", 1002, first, [Frame(2, 1, frame_one, next_settings=second), Frame(2, 1, frame_two)],
                check=require_both_settings)


def require_both_settings(trace):
    steps = [entry.segment.dc_step for entry in trace]
    if steps[:5] == steps[5:] or {steps[4], steps[5]} != {20, 36}:
        raise RuntimeError(f"frames did not use their own settings: dc steps {steps}")


# A horizontal ramp at step 16 in every 32x32 block. Without the fraction bits in the transform, the end of block of
# each luma block of candidate A was 528 instead of 472, because the odd coefficients' rounding errors quantize to
# nonzero tokens.
def ramp():
    rng = random.Random(1101)
    segment = model.Segment.from_steps(16, 16, 800, 3, 0)
    settings = Settings([segment] * 8, random_snapshot(rng))
    return Case("ramp", 1102, settings, [Frame(1, 1, [superblock("SNNNN", max_tx=3, style="hramp")])],
                check=require_ramp_end_of_block)


def require_ramp_end_of_block(trace):
    ends = [block.eob for entry in trace for block in entry.candidate_a.plane_blocks(0)]
    if ends != [472] * 4:
        raise RuntimeError(f"luma end of block of the ramp {ends}, expected 472")


# ramp as two frames. Frame two's settings are written after an APB reset in frame one's rebuild, and their larger
# steps and rdmult make three of its four blocks choose B, so every beat of frame two differs from frame one's.
def ramp_frames():
    first = ramp()
    second = Settings([model.Segment.from_steps(100, 120, 9000, 3, 0)] * 8, first.settings.snapshot)
    frame = first.frames[0]
    frames = [Frame(1, 1, frame.superblocks, rebuild_settings=second), Frame(1, 1, frame.superblocks)]
    return Case("ramp_frames", 1402, first.settings, frames, check=require_new_decisions)


def require_new_decisions(trace):
    choices = [entry.decision.choice for entry in trace]
    if choices[4:] == choices[:4] or {entry.segment.dc_step for entry in trace[4:]} != {100}:
        raise RuntimeError(f"frame two decided as frame one: {choices}")


# Blocks in segments 0 and 6 never skip, so a zero residual is coded as A or B with eob 0 in every transform block,
# and VP9 stores such a block with skip set. The blocks right of and below them read that flag in their skip and
# transform-size contexts, within the superblock and from the superblock above. A residual of 1 codes one DC token
# in candidate A and none in B, and the two segments' rdmult make one such block choose B and the other A.
def eob_zero():
    rng = random.Random(1301)
    triples = [tuple(rng.randint(1, 255) for _ in range(3)) for _ in range(264)]
    side = model.SideProbs([30, 128, 230], [[60], [190]], [[50, 90], [180, 140]], [[70, 100, 120], [170, 150, 200]])
    coded = model.Segment.from_steps(24, 28, 700, 3, 0)
    segments = [model.Segment.from_steps(200, 240, 4000, 3, 2), coded, coded, coded, coded,
                model.Segment.from_steps(4, 4, 1000, 3, 0), model.Segment.from_steps(200, 240, 700, 3, 2), coded]
    settings = Settings(segments, model.encode_snapshot(triples, side))

    top = superblock("SSNNNNSNNNNSNNNNSNNNN", segment=5, style="noise:255")
    for index, max_tx in ((0, 3), (2, 1), (6, 3), (10, 1), (11, 2), (14, 2)):
        top[index].segment, top[index].style, top[index].max_tx = 0, "zero", max_tx
    top[5].segment, top[5].style = 0, "level:1"
    top[13].segment, top[13].style = 6, "level:1"
    for index in (3, 9, 12, 15):
        top[index].segment, top[index].style = 1, rng.choice(["noise:24", "ramp", "tiles:8"])
    below = superblock("SNNNN", segment=1, style="noise:60")
    below[0].segment, below[0].style = 5, "noise:255"
    return Case("eob_zero", 1302, settings, [Frame(1, 2, [top, below])], check=require_stored_skip)


def require_stored_skip(trace):
    choices = {entry.decision.choice for entry in trace if entry.decision.stored_skip}
    if not {"A", "B"} <= choices:
        raise RuntimeError(f"blocks stored with skip chose only {sorted(choices)}")
    levels = [(entry.decision.choice, entry.decision.stored_skip) for entry in trace if entry.header.tag in (5, 13)]
    if levels != [("B", 1), ("A", 0)]:
        raise RuntimeError(f"blocks at level 1 chose and stored {levels}")
    if not trace[0].decision.stored_skip or trace[1].decision.skip_ctx != 1:
        raise RuntimeError(f"block 1 has skip context {trace[1].decision.skip_ctx}")


# Blocks with a zero luma residual and noisy chroma keep the chroma lanes fetching from bank C2 while the luma
# lanes have almost nothing to walk, so scan reorder A's chroma writes wait there with a block's last control word
# queued behind them. The first superblock fills the luma ring of scan reorder A with descriptors and short record
# words, and the larger blocks of the second one bring the ring round onto them at other offsets.
CHROMA_HEAVY_STYLES = ["chroma:255", "chroma:255", "chroma:60", "noise:60", "noise:255", "zero", "tiles:4"]


def random_partition(rng, size, split_share):
    if size == 8:
        return "N"
    if rng.random() < split_share:
        return "S" + "".join(random_partition(rng, size // 2, split_share) for _ in range(4))
    return rng.choice("NHV")


def chroma_heavy():
    rng = random.Random(2021)
    segments = [model.Segment.from_steps(rng.choice([4, 8, 12]), rng.choice([8, 16]), rng.choice([300, 700, 2000]),
                                         rng.choice([1, 2, 3]), 0) for _ in range(8)]
    settings = Settings(segments, random_snapshot(rng))
    superblocks = []
    for _ in range(2):
        blocks = superblock(random_partition(rng, 64, rng.choice([0.5, 0.8, 0.95])))
        for block in blocks:
            block.style = rng.choice(CHROMA_HEAVY_STYLES)
            block.segment = rng.randrange(8)
            block.max_tx = rng.choice([3, 3, 2, 1])
        superblocks.append(blocks)
    return Case("chroma_heavy", 2021, settings, [Frame(2, 1, superblocks)])


CASES = {case.__name__: case for case in (workload, mixed, small, sizes, segments, frames, full_scale, memory_test,
                                          core_reset, straddle, ramp, intra_rows, eob_zero, ramp_frames, chroma_heavy)}


# files

def write_hex(path, values, digits):
    path.write_text("".join(f"{value:0{digits}x}\n" for value in values))


def generate(case, directory):
    builder = Builder(case)
    builder.run()
    if case.check:
        case.check(builder.unit.trace)
    directory.mkdir(parents=True, exist_ok=True)
    write_hex(directory / "stream.hex", builder.stream, 33)
    write_hex(directory / "apb.hex", builder.apb, 12)
    write_hex(directory / "events.hex", builder.events, 8)
    write_hex(directory / "expect.hex", builder.expect, 16)
    counts = [len(builder.stream), len(builder.apb), len(builder.events), len(builder.expect)]
    write_hex(directory / "counts.hex", counts, 8)

    stats = statistics(builder.unit.trace)
    summary = {
        "superblocks": builder.superblocks,
        "beats": len(builder.stream),
        "apb": len(builder.apb),
        "decisions": len(builder.unit.trace),
        "edges": sum(beat & 1 for beat in builder.expect),
        "choices": stats["choices"],
    }
    if "report" in case.notes:
        summary.update(case.notes["report"](builder.unit.trace))
    return summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", help="cases to write (all by default)")
    parser.add_argument("--out", type=Path, default=CASES_DIR)
    args = parser.parse_args()
    names = args.names or list(CASES)
    for name in names:
        if name not in CASES:
            sys.exit(f"unknown case {name}, known: {', '.join(CASES)}")
        summary = generate(CASES[name](), args.out / name)
        print(name, ", ".join(f"{key} {value}" for key, value in summary.items()))


if __name__ == "__main__":
    main()
