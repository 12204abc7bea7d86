#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gen_cases.py    Writes the top testbench's stimulus and expectations
# ----------------------------------------------------------------------

"""Usage: python3 model/gen_cases.py [RUN ...]"""

import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from oba_model import (  # noqa: E402
    BRICK_COUNT, ID_VALUE, REG_BAND, REG_COMMIT, REG_DROPS, REG_ENTRIES, REG_EVICT, REG_EVICT_KEY,
    REG_EVICTIONS, REG_FRAMES, REG_FREE_IDS, REG_ID, REG_IMAGE_WIDTH, REG_KEYS, REG_MAP_CLEAR,
    REG_MIN_FREE_IDS, REG_POSITION, REG_STATUS, REG_STATUS_CLEAR, SLICES, STAGING_WIDTHS, STATUS_BIST_RUNNING,
    STATUS_CLEAR_BUSY, STATUS_CORE_READY, STATUS_DROP_SEEN, STATUS_EVICT_MISS, STATUS_FRAME_ERROR,
    STATUS_MAP_CLEARED, Block, Config, node_prefixes, pixel_direction, pixel_keys, root_of, slice_of,
)

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), 'tests', 'cases')

# ======================================================================
# Record formats (shared with tb/oba_top_tb.sv)
# ======================================================================

OP_WRITE = 0x01
OP_READ = 0x02
OP_COMMIT_TWICE = 0x04
OP_STATUS = 0x05
OP_POLL = 0x06
OP_COUNTERS = 0x07
OP_SETTLED_READ = 0x08
OP_BEAT = 0x10
OP_WAIT_FRAMES = 0x20
OP_IDLE = 0x21
OP_WAITER_SLICE = 0x22
OP_EVICT = 0x30
OP_CLEAR = 0x31
OP_CLEAR_EVICT = 0x32
OP_EVICT_CLEAR = 0x33
OP_EVICT_BIST = 0x34
OP_EVICT_BIST_END = 0x35
OP_VIS_READY = 0x40
OP_CORE_RESET = 0x50
OP_APB_RESET = 0x51
OP_TAP_RESET = 0x52
OP_ALL_RESET = 0x53
OP_STRADDLE_CORE = 0x54
OP_STRADDLE_APB = 0x55
OP_TCK = 0x58
OP_TAP_IDCODE = 0x60
OP_TAP_BYPASS = 0x61
OP_TAP_BIST_START = 0x62
OP_TAP_BIST_WAIT = 0x63
OP_TAP_BIST_STATUS = 0x64
OP_SLICE_FAULT = 0x65
OP_FAULT_SLICE = 0x66
OP_WINDOW = 0x80
OP_END = 0xFF

FLAG_PARTIAL = 1
FLAG_MAP_RESET = 2

ARG_ERROR = 1 << 16
ARG_DROP_SEEN = 1 << 17
ARG_WAIT_IDLE = 1 << 17
ARG_FREE_IDS = 1 << 0
ARG_TIMED = 1 << 1
ARG_AT_BEAT = 1 << 16

# Accesses open at a reset
ACCESS_WRITE = 0
ACCESS_READ = 1
ACCESS_COMMIT = 2

STATUS_STICKY_BITS = STATUS_MAP_CLEARED | STATUS_FRAME_ERROR | STATUS_DROP_SEEN | STATUS_EVICT_MISS

# ======================================================================
# Geometries
# ======================================================================

# A wide fan from the map centre: the column and row steps wrap the 18-bit
# directions, so neighbouring pixels look in unrelated directions.
WIDE = dict(image_width=16, image_height=16, position=(64 * 256 + 128, 64 * 256 + 128, 64 * 256 + 128),
            dir_origin=(23011, -51997, 7771), dir_column=(40503, 77777, 100003),
            dir_row=(91133, 13331, 65537))

# A narrow fan along +x: neighbouring pixels are about one brick apart near
# x = 50, so frames fill compact slabs of leaf nodes.
NARROW = dict(image_width=32, image_height=32, position=(2 * 256, 20 * 256 + 64, 36 * 256 + 64),
              dir_origin=(131071, 0, 0), dir_column=(0, 2621, 0), dir_row=(0, 0, 2621))


def config(geometry, band=0, band_step=0, **changes):
    values = dict(geometry)
    values.update(changes)
    return Config(band=band, band_step=band_step, **values)


class RayTable:
    """Key of sample 0 for every pixel and distance, for choosing depths."""

    def __init__(self, cfg: Config, longest=4095):
        self.cfg = cfg
        self.longest = longest
        pixels = [(column, row) for row in range(cfg.image_height) for column in range(cfg.image_width)]
        self.pixels = pixels
        distance = np.arange(0, longest + 1, dtype=np.int64)
        table = np.zeros((len(pixels), longest + 1), dtype=np.int64)
        for index, (column, row) in enumerate(pixels):
            direction = pixel_direction(cfg, column, row)
            valid = distance > 0
            fields = []
            for axis in range(3):
                position = cfg.position[axis] + ((distance * direction[axis]) >> 12)
                valid &= (position >= 0) & (position < 32768)
                fields.append((position >> 8) & 0x7F)
            keys = (fields[0] << 14) | (fields[1] << 7) | fields[2]
            table[index] = np.where(valid, keys, -1)
        self.table = table

    def keys_at(self, index, depth):
        column, row = self.pixels[index]
        return pixel_keys(self.cfg, pixel_direction(self.cfg, column, row), depth)

    def where(self, key):
        """Pixels and distances at which sample 0 gives the key."""
        hits = np.argwhere(self.table == key)
        return [(int(index), int(distance)) for index, distance in hits]


# ======================================================================
# Script
# ======================================================================


class Script:
    """Actions of one run, carried out on the model as they are written."""

    def __init__(self, name):
        self.name = name
        self.block = Block()
        self.stim = []
        self.key_indices = {}
        self.window_record = None
        self.tck_running = True

    # ------------------------------------------------------------------
    # Records
    # ------------------------------------------------------------------

    def op(self, code, arg=0, data=0):
        assert 0 <= arg < (1 << 24) and 0 <= data < (1 << 64)
        self.stim.append((code, arg, data))

    def key_index(self, key):
        if key not in self.key_indices:
            self.key_indices[key] = len(self.key_indices)
        return self.key_indices[key]

    # ------------------------------------------------------------------
    # APB
    # ------------------------------------------------------------------

    def write(self, address, value, error=False):
        self.op(OP_WRITE, address | (ARG_ERROR if error else 0), value & 0xFFFFFFFF)

    def read(self, address, expected=0, mask=0xFFFFFFFF, error=False):
        self.op(OP_READ, address | (ARG_ERROR if error else 0), (mask << 32) | (expected & mask))

    def configure(self, cfg, commit=True, check=False):
        for address, value in cfg.registers():
            self.write(address, value)
        if check:
            for address, value in cfg.registers():
                self.read(address, value)
        if commit:
            self.write(REG_COMMIT, 1)
            self.block.commit(cfg)

    def status(self, value=0, mask=0, bench_drop_seen=True):
        """STATUS against the model at rest; value and mask override single bits."""
        model_value, model_mask = self.block.status()
        model_value = (model_value & ~mask) | (value & mask)
        model_mask |= mask
        arg = REG_STATUS | (ARG_DROP_SEEN if bench_drop_seen else 0)
        self.op(OP_STATUS, arg, (model_mask << 32) | (model_value & model_mask))

    def poll(self, value, mask, limit_us=100):
        self.op(OP_POLL, limit_us, (mask << 32) | value)

    def status_clear(self, bits=STATUS_STICKY_BITS):
        self.write(REG_STATUS_CLEAR, bits)
        self.block.status_clear(bits)

    def counters(self, free_ids=True):
        keys = self.block.keys
        self.op(OP_COUNTERS, ARG_FREE_IDS if free_ids else 0, (keys.hi << 32) | keys.lo)

    # ------------------------------------------------------------------
    # Depth stream
    # ------------------------------------------------------------------

    def beat(self, data, user=False, last=False, idle=0, window=False):
        arg = (1 if user else 0) | (2 if last else 0) | (4 if window else 0) | (min(idle, 255) << 8)
        self.op(OP_BEAT, arg, data)
        self.block.beat(data, user, last)

    def image(self, depths, cfg, idle=0, rows=None, user=True, extra_beats=0, late_row=None,
              early_row=None, window=False):
        """Beats of a frame from {(column, row): depth}; rows limits the rows sent."""
        rows = range(cfg.image_height) if rows is None else rows
        beats_per_row = cfg.image_width // 4
        first = user
        for row in rows:
            row_beats = beats_per_row + (1 if row == late_row else 0) - (1 if row == early_row else 0)
            for index in range(row_beats):
                data = 0
                for pixel in range(4):
                    column = index * 4 + pixel
                    data |= (depths.get((column, row), 0) & 0xFFFF) << (16 * pixel)
                wait = idle() if callable(idle) else idle
                self.beat(data, user=first, last=index == row_beats - 1, idle=wait, window=window and first)
                first = False
        for _ in range(extra_beats):
            self.beat(0x0001000100010001, idle=idle() if callable(idle) else idle)

    # ------------------------------------------------------------------
    # Waiting
    # ------------------------------------------------------------------

    def settle(self, idle=64):
        """Waits until every frame written so far has been checked."""
        self.op(OP_WAIT_FRAMES, idle, len(self.block.frames))
        self.block.quiet()

    def idle(self, cycles):
        self.op(OP_IDLE, cycles)

    def quiet(self, cycles=600):
        """Waits inside an open frame until the keys sent so far are finished."""
        self.op(OP_IDLE, cycles)
        self.block.quiet()

    def vis_ready(self, percent_low):
        self.op(OP_VIS_READY, percent_low)

    # ------------------------------------------------------------------
    # Commands
    # ------------------------------------------------------------------

    def evict(self, key, wait=True):
        held = self.block.evict(key)
        arg = (ARG_ERROR if held is None else 0) | (ARG_WAIT_IDLE if wait and held is not None else 0)
        self.op(OP_EVICT, arg, key)
        return held

    def map_clear(self, error=False):
        if not error:
            self.block.map_clear()
        self.op(OP_CLEAR, ARG_ERROR if error else 0)

    def clear_then_evict(self, key, gap):
        """MAP_CLEAR, then an EVICT gap APB cycles later, which is refused."""
        assert not self.block.evict_miss
        self.block.map_clear()
        self.op(OP_CLEAR_EVICT, gap, key)

    def evict_then_clear(self, key, gap):
        """EVICT of the only brick, then a MAP_CLEAR gap APB cycles later, refused or taken after it."""
        assert not self.block.evict_miss and self.block.map.ids_free().hi == BRICK_COUNT - 1
        assert self.block.evict(key)
        self.block.map_clear()
        self.block.status_clear(STATUS_MAP_CLEARED)
        self.op(OP_EVICT_CLEAR, gap, key)

    def evict_at_bist(self, key, delay, running=False):
        """A held brick evicted delay ns into a BIST start, before the test or missed after it."""
        assert self.block.evict(key)
        self.block.bist()
        self.block.status_clear(STATUS_MAP_CLEARED | STATUS_EVICT_MISS)
        self.op(OP_EVICT_BIST, delay, key)
        self.op(OP_TAP_BIST_WAIT, 1, 0)
        if running:
            self.poll(STATUS_BIST_RUNNING, STATUS_BIST_RUNNING, 60)
        self.op(OP_TAP_BIST_WAIT, ARG_TIMED, 0)
        self.op(OP_EVICT_BIST_END)

    # ------------------------------------------------------------------
    # Resets and test access
    # ------------------------------------------------------------------

    def power_on(self):
        self.block.core_reset()
        self.op(OP_ALL_RESET, 0, len(self.block.frames))
        self.poll(STATUS_CORE_READY, STATUS_CORE_READY, 20)
        self.status()

    def core_reset(self, cycles=8, commit_delay=None, at_beat=False):
        """Core reset; with commit_delay, a COMMIT first and the reset that many core cycles later."""
        self.block.core_reset()
        arg = cycles | ((commit_delay if commit_delay is not None else 0) << 8) | (ARG_AT_BEAT if at_beat else 0)
        data = len(self.block.frames) | ((1 << 16) if commit_delay is not None else 0)
        self.op(OP_CORE_RESET, arg, data)

    def apb_reset(self, cycles=4, commit_delay=None, clear_delay=None):
        """APB reset; with clear_delay, a refused MAP_CLEAR that many APB cycles after the release."""
        arg = cycles | ((commit_delay if commit_delay is not None else 0) << 8)
        data = (1 << 16) if commit_delay is not None else 0
        if clear_delay is not None:
            data |= (1 << 17) | (clear_delay << 20)
        self.op(OP_APB_RESET, arg, data)

    def straddle_core(self, kind, offset):
        """A COMMIT, then an access of kind whose start is offset core cycles before a core reset."""
        self.block.core_reset()
        self.op(OP_STRADDLE_CORE, offset | (kind << 8), len(self.block.frames))

    def straddle_apb(self, kind, offset, staged=None):
        """An access of kind (a second COMMIT after one that completes) met by an APB reset."""
        if kind == ACCESS_COMMIT:
            self.block.commit(staged)
        self.op(OP_STRADDLE_APB, offset | (kind << 8))

    def tap_reset(self, cycles=4, stopped=False):
        self.op(OP_TAP_RESET, cycles | ((1 << 8) if stopped else 0))

    def tck(self, running):
        self.tck_running = running
        self.op(OP_TCK, 1 if running else 0)

    def ready_after_reset(self):
        self.poll(STATUS_CORE_READY, STATUS_CORE_READY, 20)

    def window(self):
        self.window_record = len(self.stim)
        self.op(OP_WINDOW, 0, 0)
        self.block.open_window()

    # ------------------------------------------------------------------
    # Output
    # ------------------------------------------------------------------

    def finish(self):
        self.op(OP_END)
        if self.window_record is not None:
            entries = self.block.window_entries
            assert entries is not None, 'the workload never reaches a pool limit'
            self.stim[self.window_record] = (OP_WINDOW, 0, entries)

    def expect_records(self):
        records = []
        for frame in self.block.frames:
            flags = (FLAG_PARTIAL if frame.partial else 0) | (FLAG_MAP_RESET if frame.map_reset_before else 0)
            assert frame.new_hi < (1 << 14) and len(frame.visits) < (1 << 14)
            records.append((1 << 60) | (flags << 56) | (frame.new_lo << 42) | (frame.new_hi << 28)
                           | (frame.evictions << 14) | len(frame.visits))
            for visit in frame.visits:
                records.append((2 << 60) | (visit.kind << 56) | (min(visit.count, 255) << 48)
                               | self.key_index(visit.key))
        return records

    def save(self, folder=CASES):
        self.finish()
        os.makedirs(folder, exist_ok=True)
        banner = '// Generated by model/gen_cases.py; do not edit.\n'
        expect = self.expect_records()
        with open(os.path.join(folder, 'top_%s_stim.hex' % self.name), 'w') as handle:
            handle.write(banner)
            for code, arg, data in self.stim:
                handle.write('%02x%06x%016x\n' % (code, arg, data))
        with open(os.path.join(folder, 'top_%s_expect.hex' % self.name), 'w') as handle:
            handle.write(banner)
            for record in expect:
                handle.write('%016x\n' % record)
        return len(self.stim), len(expect)


# ======================================================================
# Choosing depths
# ======================================================================


class Picker:
    """Chooses pixel depths on a ray table for keys with wanted properties."""

    def __init__(self, cfg, seed, longest=4095):
        self.cfg = cfg
        self.table = RayTable(cfg, longest)
        self.random = np.random.default_rng(seed)

    def keys(self, index, depth):
        return list(dict.fromkeys(self.table.keys_at(index, depth)))

    def pixel(self, index):
        return self.table.pixels[index]

    def index(self, column, row):
        return row * self.cfg.image_width + column

    def depth_for(self, index, accept, tries=400):
        """A depth whose keys all pass accept(keys), or None."""
        row = self.table.table[index]
        candidates = np.nonzero(row >= 0)[0]
        if len(candidates) == 0:
            return None
        for _ in range(tries):
            distance = int(self.random.choice(candidates))
            depth = distance + self.cfg.band
            if depth > 0xFFFF:
                continue
            keys = self.keys(index, depth)
            if keys and accept(keys):
                return depth
        return None

    def scan_depth(self, index, accept, lowest=1, highest=4095):
        """The first depth, in order, whose keys pass accept(keys)."""
        for depth in range(lowest, highest + 1):
            keys = self.keys(index, depth)
            if keys and accept(keys):
                return depth
        return None


def absent(block):
    return lambda keys: all(block.map.state(key) == 'absent' for key in keys)


def present(block):
    return lambda keys: all(block.map.state(key) == 'present' for key in keys)


def fill_frames(script, picker, cfg, target, unique=False, depth_start=160, depth_step=32, idle=0):
    """Frames of the narrow fan that allocate exactly target new bricks."""
    block = script.block
    remaining = target
    depth = depth_start
    while remaining > 0:
        depths = {}
        frame_keys = set()
        for index in range(len(picker.table.pixels)):
            if remaining == 0:
                break
            keys = set(picker.keys(index, depth))
            fresh = {key for key in keys if block.map.state(key) == 'absent' and key not in frame_keys}
            if unique and fresh != keys:
                continue
            if not fresh:
                continue
            if len(fresh) > remaining:
                continue
            depths[picker.pixel(index)] = depth
            frame_keys |= keys
            remaining -= len(fresh)
        if remaining and remaining < 4:
            for index in range(len(picker.table.pixels)):
                if picker.pixel(index) in depths:
                    continue
                found = picker.scan_depth(
                    index, lambda keys: len({k for k in keys if block.map.state(k) == 'absent'
                                             and k not in frame_keys}) == remaining
                    and all(k not in frame_keys for k in keys), 1, 4000)
                if found is not None:
                    depths[picker.pixel(index)] = found
                    frame_keys |= set(picker.keys(index, found))
                    remaining = 0
                    break
        script.image(depths, cfg, idle=idle)
        depth += depth_step
        assert depth < 1000, 'the narrow fan left the map before the target was reached'


# ======================================================================
# Runs
# ======================================================================

SINGLE = config(WIDE)


def start(name, cfg=SINGLE, check=False):
    script = Script(name)
    script.power_on()
    script.configure(cfg, check=check)
    return script


def random_frame(picker, count, accept, rows=None, exclude=()):
    """count pixels of the wide fan whose keys pass accept, at random places."""
    chosen = {}
    used = set()
    order = picker.random.permutation(len(picker.table.pixels))
    for index in order:
        if len(chosen) == count:
            break
        column, row = picker.pixel(int(index))
        if rows is not None and row not in rows:
            continue
        if (column, row) in exclude:
            continue
        depth = picker.depth_for(int(index), lambda keys: accept(keys) and not (set(keys) & used))
        if depth is None:
            continue
        chosen[(column, row)] = depth
        used |= set(picker.keys(int(index), depth))
    assert len(chosen) == count, 'not enough pixels for the frame'
    return chosen


def run_smoke():
    script = start('smoke', check=True)
    block = script.block
    picker = Picker(SINGLE, 1)
    script.read(REG_ID, ID_VALUE)
    script.op(OP_TAP_IDCODE, 1)
    script.op(OP_TAP_BYPASS)
    script.status()

    first = random_frame(picker, 24, absent(block))
    script.image(first, SINGLE)
    script.settle()
    script.status()
    script.image(first, SINGLE)
    second = dict(list(first.items())[:12])
    second.update(random_frame(picker, 8, absent(block), exclude=set(second)))
    script.image(second, SINGLE)
    script.image({}, SINGLE)
    script.settle()
    script.counters()
    script.status()

    # Memory test without a fault, started while a brick is evicted
    script.status_clear()
    victim = singleton_frames(script, picker, 1)[0]
    script.evict_at_bist(victim, 100)
    script.poll(STATUS_CORE_READY, STATUS_CORE_READY | STATUS_BIST_RUNNING, 20)
    script.status()
    script.op(OP_TAP_BIST_STATUS, 0, 0x701)

    # FRAMES read at the stated settle time after the frame's last beat
    script.image(first, SINGLE)
    script.op(OP_SETTLED_READ)
    script.settle()
    script.counters()
    return script


def run_frames():
    script = start('frames')
    block = script.block
    picker = Picker(SINGLE, 2)
    script.vis_ready(30)

    # Slow last key: a new root at the last pixel
    last = picker.index(15, 15)
    used_roots = set()
    slow_depth = picker.depth_for(last, lambda keys: True)
    slow_key = picker.keys(last, slow_depth)[0]
    slow_slice = slice_of(slow_key)
    used_roots.add(root_of(slow_key))

    # Fast first keys: hits of other slices in row 0
    def other_slice(keys):
        return all(slice_of(key) != slow_slice and root_of(key) not in used_roots for key in keys)
    leading = {}
    for column in range(4):
        index = picker.index(column, 0)
        leading[(column, 0)] = picker.depth_for(index, other_slice)
    first = random_frame(picker, 30, lambda keys: root_of(keys[0]) != root_of(slow_key),
                         rows=range(1, 15))
    first.update(leading)
    script.image(first, SINGLE)
    script.settle()

    second = dict(list(first.items())[4:20])
    second[(15, 15)] = slow_depth
    third = dict(leading)
    third.update(random_frame(picker, 10, absent(block), rows=range(8, 15)))
    script.image(second, SINGLE)
    script.image(third, SINGLE)

    # Rows without depth and empty frames, back to back
    script.image({}, SINGLE)
    script.image({(column, 0): 0xFFFF for column in range(16)}, SINGLE)
    sparse = {(column, 15): depth for (column, row), depth in first.items() if row == 15}
    sparse.update({(column, 15): picker.depth_for(picker.index(column, 15), lambda keys: True)
                   for column in range(0, 16, 5) if (column, 15) not in sparse})
    script.image(sparse, SINGLE)
    script.image({}, SINGLE)

    # Again under heavy backpressure, with gaps in the stream
    script.vis_ready(70)
    fourth = random_frame(picker, 12, absent(block), rows=range(0, 4))
    fourth[(15, 15)] = slow_depth
    script.image(fourth, SINGLE, idle=lambda: int(picker.random.integers(0, 3)))
    script.image(third, SINGLE)
    script.image(first, SINGLE, idle=lambda: int(picker.random.integers(0, 2)))
    script.settle()
    script.vis_ready(0)
    script.counters()
    script.status()
    return script


def run_bitmap():
    # Claim waiters of each slice first, on the map of power-on
    script = start('bitmap', WAITER_CONFIG)
    waiter_frames(script)

    cfg = config(NARROW, image_height=8, band=0, band_step=8)
    script.configure(cfg)
    depth = 230
    frame = {(column, row): depth for column in range(32) for row in range(8)}
    script.image(frame, cfg)
    script.settle()
    script.image(frame, cfg)
    script.vis_ready(70)
    script.image(frame, cfg)
    shifted = {(column, row): depth + 16 for column in range(32) for row in range(8)}
    script.image(shifted, cfg)
    script.settle()
    script.vis_ready(0)
    small = {(column, row): depth for column in range(0, 32, 3) for row in range(8)}
    for _ in range(6):
        script.image(small, cfg)
    script.settle()
    script.counters()
    script.status()

    # Frames confined to one slice at a time
    one_slice_frames(script, SLICE_ROUNDS, SLICE_SEED)
    script.counters()
    script.status()
    return script


# Rounds per slice and picker seed of the one-slice frames
SLICE_ROUNDS = 2
SLICE_SEED = 6


def one_slice_frames(script, rounds, seed, share=0.45):
    """Back-to-back frames whose keys all go to one slice, one slice after another.

    Four keys a pixel at full rate keep every context of the slice busy. In
    the second round some pixels return to bricks of the first, so
    hits, waiters and allocations meet on shared nodes.
    """
    cfg = config(NARROW, image_height=4, band=0, band_step=8)
    script.configure(cfg)
    picker = Picker(cfg, seed, longest=1200)
    for slice_index in range(SLICES):
        depths = {}
        for index in range(len(picker.table.pixels)):
            for depth in range(20, 1200, 3):
                keys = picker.keys(index, depth)
                if len(keys) == 4 and all(slice_of(key) == slice_index for key in keys):
                    depths.setdefault(index, []).append(depth)
        for _ in range(rounds):
            frame = {}
            taken = set()
            for index in sorted(depths):
                if picker.random.random() > share:
                    continue
                free = [depth for depth in depths[index] if not set(picker.keys(index, depth)) & taken]
                if not free:
                    continue
                depth = int(picker.random.choice(free))
                frame[picker.pixel(index)] = depth
                taken |= set(picker.keys(index, depth))
            script.image(frame, cfg)
        script.settle()


def run_roots():
    cfg = config(WIDE, band=0, band_step=10)
    script = start('roots', cfg)
    block = script.block
    picker = Picker(cfg, 4)
    known_roots = set()

    def new_roots(keys):
        roots = [root_of(key) for key in keys]
        return len(keys) == 4 and all(root not in known_roots for root in roots) and absent(block)(keys)

    def same_new_root(keys):
        return new_roots(keys) and len({root_of(key) for key in keys}) == 1 and len(set(keys)) >= 2

    def sibling_pair(keys):
        roots = sorted({root_of(key) for key in keys})
        return new_roots(keys) and len(roots) == 2 and roots[1] == roots[0] + 1 and roots[0] % 2 == 0

    first = {}
    for index in picker.random.permutation(len(picker.table.pixels))[:200]:
        if len(first) >= 24:
            break
        want = same_new_root if len(first) % 2 == 0 else sibling_pair
        depth = picker.depth_for(int(index), want, tries=600)
        if depth is None:
            continue
        first[picker.pixel(int(index))] = depth
        known_roots.update(root_of(key) for key in picker.keys(int(index), depth))
    assert len(first) >= 16, 'too few root pixels'
    script.image(first, cfg)
    script.settle()
    script.image(first, cfg)

    # Recently written roots and the other halves of their words
    allocated = set(known_roots)

    def recent_or_sibling(keys):
        roots = {root_of(key) for key in keys}
        partners = {root ^ 1 for root in allocated}
        return absent(block)(keys) and roots <= (allocated | partners) and bool(roots & partners - allocated)
    third = {}
    for index in picker.random.permutation(len(picker.table.pixels)):
        if len(third) >= 20:
            break
        if picker.pixel(int(index)) in first:
            continue
        depth = picker.depth_for(int(index), recent_or_sibling, tries=300)
        if depth is not None:
            third[picker.pixel(int(index))] = depth
    script.image(third, cfg)
    script.settle()
    both = dict(first)
    both.update(third)
    script.image(both, cfg)
    script.settle()
    script.counters()

    # A burst of new roots whose other halves were written a frame earlier,
    # so that many register-table entries are open at once and each must
    # keep the stored sibling half. The partners come from the single-key fan.
    single_picker = Picker(SINGLE, 17)

    # Root index of sample 0 at every pixel and distance
    sample_keys = single_picker.table.table
    sample_roots = (((sample_keys >> 18) & 7) << 6) | (((sample_keys >> 11) & 7) << 3) | ((sample_keys >> 4) & 7)
    sample_roots = np.where(sample_keys >= 0, sample_roots, -1)
    taken_roots = {root_of(key) for key in block.map.present | block.map.loose}
    reachable = set(int(root) for root in np.unique(sample_roots) if root >= 0) | taken_roots

    wide = config(WIDE, band=0, band_step=200)
    wide_picker = Picker(wide, 16)
    burst = {}
    burst_roots = set()

    def spread_roots(keys):
        roots = {root_of(key) for key in keys}
        partners = {root ^ 1 for root in roots}
        blocked = taken_roots | burst_roots | {root ^ 1 for root in burst_roots}
        return (len(keys) == 4 and len(roots) == 4 and not (roots & blocked) and not (roots & partners)
                and partners <= reachable)
    for index in range(4 * wide.image_width):
        if len(burst) == 5:
            break
        depth = wide_picker.scan_depth(index, spread_roots, 1, 4095)
        if depth is not None:
            burst[wide_picker.pixel(index)] = depth
            burst_roots |= {root_of(key) for key in wide_picker.keys(index, depth)}
    assert len(burst) == 5, 'too few pixels for the root burst'

    partners = {}
    for root in sorted(burst_roots):
        if root ^ 1 in taken_roots:
            continue
        for index, distance in np.argwhere(sample_roots == (root ^ 1)):
            pixel = single_picker.pixel(int(index))
            if pixel not in partners:
                partners[pixel] = int(distance)
                break
    assert len(partners) == len({root ^ 1 for root in burst_roots} - taken_roots), 'a partner root has no pixel'

    # Partners, burst, then both again as hits
    for _ in range(2):
        for frame, frame_cfg in ((partners, SINGLE), (burst, wide)):
            script.configure(frame_cfg)
            script.idle(64)
            script.image(frame, frame_cfg)
            script.settle()
    script.counters()

    # After a map clear, a frame of new roots one a cycle, then a frame
    # against a stalled output. Its first keys fill the slices' queues, so
    # that the keys of new roots behind them wait in the key links while
    # their register-table entries are pending.
    script.map_clear()
    script.poll(STATUS_CORE_READY, STATUS_CORE_READY | STATUS_CLEAR_BUSY, 20)
    flood = {}
    flood_roots = set()

    def new_spread(keys):
        roots = {root_of(key) for key in keys}
        return len(keys) == 4 and len(roots) == 4 and not (roots & flood_roots)
    for index in range(len(wide_picker.table.pixels)):
        if len(flood) == 20:
            break
        depth = wide_picker.scan_depth(index, new_spread, 1, 4095)
        if depth is not None:
            flood[wide_picker.pixel(index)] = depth
            flood_roots |= {root_of(key) for key in wide_picker.keys(index, depth)}
    assert len(flood) == 20, 'too few pixels for the root flood'
    script.image(flood, wide)
    script.settle()

    # Filler keys in rows 0 to 11, about 44 a slice, then new roots
    press = {}
    press_keys = set()
    late_roots = set()
    slice_load = [0] * SLICES

    def filler(keys):
        return (len(keys) == 4 and absent(block)(keys) and {root_of(key) for key in keys} <= flood_roots
                and not (set(keys) & press_keys) and all(slice_load[slice_of(key)] < 48 for key in keys))

    def late(keys):
        roots = {root_of(key) for key in keys}
        return absent(block)(keys) and not (roots & (flood_roots | late_roots))
    for index in range(len(picker.table.pixels)):
        row = picker.pixel(index)[1]
        if row < 12 and min(slice_load) < 44:
            depth = picker.depth_for(index, filler, tries=300)
        elif row >= 12 and len(late_roots) < 20:
            depth = picker.depth_for(index, late, tries=300)
        else:
            continue
        if depth is None:
            continue
        press[picker.pixel(index)] = depth
        keys = picker.keys(index, depth)
        press_keys |= set(keys)
        for key in keys:
            slice_load[slice_of(key)] += 1
        if row >= 12:
            late_roots |= {root_of(key) for key in keys}
    assert min(slice_load) >= 44 and len(late_roots) >= 16, 'too few keys behind the stalled output'
    script.configure(cfg)
    script.idle(64)
    script.vis_ready(97)
    script.image(press, cfg)
    script.vis_ready(0)
    script.settle()
    script.image(press, cfg)
    script.settle()
    script.configure(wide)
    script.idle(64)
    script.image(flood, wide)
    script.settle()
    script.counters()
    script.status()
    return script


def places(picker, key, rows=None, taken=()):
    """Pixels and depths at which the key is the pixel's only key."""
    found = []
    for index, distance in picker.table.where(key):
        column, row = picker.pixel(index)
        if rows is not None and row not in rows:
            continue
        if (column, row) in taken:
            continue
        depth = distance + picker.cfg.band
        if picker.keys(index, depth) == [key]:
            found.append(((column, row), depth))
    return found


def singleton_frames(script, picker, count, accept=lambda key: True):
    """Frames with one new brick each, so that the bench knows each brick's ID."""
    block = script.block
    keys = []
    for _ in range(count):
        frame = random_frame(picker, 1, lambda found: len(found) == 1 and absent(block)(found)
                             and found[0] not in keys and accept(found[0]))
        pixel, depth = next(iter(frame.items()))
        keys.append(picker.keys(picker.index(*pixel), depth)[0])
        script.image(frame, SINGLE)
    script.settle()
    return keys


def pixels_for_keys(picker, keys, rows, count, taken=()):
    """Up to count pixels in the given rows, each giving one of the keys."""
    chosen = {}
    used = set()
    for key in keys:
        if len(chosen) == count:
            break
        found = places(picker, key, rows, taken=set(taken) | set(chosen))
        if found and key not in used:
            chosen[found[0][0]] = found[0][1]
            used.add(key)
    assert len(chosen) == count, 'too few pixels reach the keys'
    return chosen


def present_pixels(picker, block, count, rows, taken=()):
    chosen = {}
    for index in range(len(picker.table.pixels)):
        if len(chosen) == count:
            break
        pixel = picker.pixel(index)
        if pixel[1] not in rows or pixel in taken:
            continue
        depth = picker.depth_for(index, lambda keys: present(block)(keys) and len(keys) == 1)
        if depth is not None:
            chosen[pixel] = depth
    return chosen


def run_evict():
    script = start('evict')
    block = script.block
    picker = Picker(SINGLE, 5)
    script.vis_ready(20)
    both_halves = lambda key: bool(places(picker, key, range(8))) and bool(places(picker, key, range(8, 16)))
    singles = singleton_frames(script, picker, 1, both_halves) + singleton_frames(script, picker, 9)
    common = random_frame(picker, 40, absent(block))
    script.image(common, SINGLE)
    script.settle()
    script.counters()

    # Bricks with IDs far from the first words of the free list, evicted in
    # one frame. Their IDs fill the first word written after the initial
    # fill, which the list reads again only after it has granted every
    # other ID.
    far = singleton_frames(script, picker, 3)
    holder = {pixel: depth for pixel, depth in common.items() if pixel[1] < 8}
    script.image(dict(list(holder.items())[:1]), SINGLE, rows=range(8))
    script.quiet()
    for key in far:
        assert script.evict(key)
    script.quiet()
    script.image({}, SINGLE, rows=range(8, 16), user=False)
    script.settle()
    script.counters()

    # Eviction and reallocation of one brick in one frame; eight other keys
    # between its two visits push it out of the recent-key filter.
    victim = singles[0]
    first_place = dict(places(picker, victim, range(2))[:1]) or dict(places(picker, victim, range(8))[:1])
    second_place = dict(places(picker, victim, range(8, 16))[:1])
    common_keys = [picker.keys(picker.index(*pixel), depth)[0] for pixel, depth in common.items()]
    between = pixels_for_keys(picker, common_keys, range(2, 8), 10, taken=first_place)
    first_half = dict(first_place)
    first_half.update(between)
    script.image(first_half, SINGLE, rows=range(8))
    script.quiet()
    assert script.evict(victim)
    script.quiet()
    script.image(second_place, SINGLE, rows=range(8, 16), user=False)
    script.settle()
    script.counters()

    # A miss, a full quarantine and a refused eviction
    never = next(key for key in (picker.keys(index, 3000) for index in range(256))
                 if len(key) == 1 and block.map.state(key[0]) == 'absent')[0]
    opener = dict(places(picker, singles[9], range(4))[:1]) or {(0, 0): 1}
    script.image(opener, SINGLE, rows=range(4))
    script.quiet()
    assert script.evict(never) is False
    for key in singles[1:9]:
        assert script.evict(key, wait=key != singles[8])
    script.quiet(200)
    script.status()
    assert script.evict(singles[9]) is None
    script.image({}, SINGLE, rows=range(4, 16), user=False)
    script.settle()
    script.status()
    script.status_clear(STATUS_EVICT_MISS)
    script.counters()
    revisit = {}
    for key in singles[1:9]:
        revisit.update(places(picker, key, taken=revisit)[:1])
    script.image(revisit, SINGLE)
    script.settle()

    # Fill the map until the free list is empty and every buffer holds three IDs
    narrow = config(NARROW, band=0, band_step=8)
    script.configure(narrow)
    fill = Picker(narrow, 6, longest=1200)
    held = BRICK_COUNT - block.map.ids_free().lo
    fill_frames(script, fill, narrow, BRICK_COUNT - SLICES * 3 - held)
    script.settle()
    script.counters()
    assert block.map.free.hi == 0 and all(buffer.lo == 3 == buffer.hi for buffer in block.map.buffer)

    # The evicted ID must not return within the frame that listed it
    script.configure(SINGLE)
    target_slice = (slice_of(victim) + 1) % SLICES
    late = {}
    for index in range(255, 191, -1):
        if len(late) == 4:
            break
        depth = picker.depth_for(index, lambda keys: len(keys) == 1 and slice_of(keys[0]) == target_slice
                                 and absent(block)(keys)
                                 and keys[0] not in {picker.keys(picker.index(*p), d)[0] for p, d in late.items()})
        if depth is not None:
            late[picker.pixel(index)] = depth
    assert len(late) == 4
    early = dict(places(picker, victim, range(8))[:1])
    script.image(early, SINGLE, rows=range(8))
    script.quiet()
    assert script.evict(victim)
    script.quiet()
    script.image(late, SINGLE, rows=range(8, 16), user=False)
    script.settle()
    script.status()
    script.counters()

    filler = present_pixels(picker, block, 30, range(0, 11), taken=early)
    after = dict(filler)
    after.update(late)
    after.update(early)
    script.image(after, SINGLE)
    script.settle()
    script.image(after, SINGLE)
    script.settle()
    script.counters()
    script.status()

    # EVICT at each APB cycle after a MAP_CLEAR, then MAP_CLEAR at each APB
    # cycle after an accepted EVICT of the only brick in the map
    script.status_clear()
    lone = random_frame(picker, 1, lambda keys: len(keys) == 1)
    lone_key = picker.keys(picker.index(*next(iter(lone))), next(iter(lone.values())))[0]
    for gap in range(9):
        script.clear_then_evict(lone_key, gap)
    script.status()
    for gap in range(9):
        script.image(lone, SINGLE)
        script.settle()
        script.evict_then_clear(lone_key, gap)
    script.status()
    script.counters(free_ids=False)
    return script


def run_exhaust():
    narrow = config(NARROW, band=0, band_step=8)
    script = start('exhaust', narrow)
    block = script.block
    fill = Picker(narrow, 7, longest=1200)

    # Brick IDs: certain allocations, then a frame that asks for more than is left
    fill_frames(script, fill, narrow, 5200)
    script.settle()
    script.counters()
    fill_frames(script, fill, narrow, BRICK_COUNT - 5200 + 400, unique=True, depth_start=420)
    script.settle()
    script.counters()
    script.status()
    revisit = {(column, row): 420 for column in range(32) for row in range(0, 32, 4)}
    script.image(revisit, narrow)
    script.settle()
    script.counters()
    script.status()

    # Nodes: a map clear, then keys scattered over many level-1 nodes
    script.map_clear()
    script.poll(STATUS_CORE_READY, STATUS_CORE_READY | STATUS_CLEAR_BUSY, 20)
    scatter = config(WIDE, band=0, band_step=80)
    script.configure(scatter)
    picker = Picker(scatter, 8)
    frame_keys = set()

    def scattered(keys):
        return len(keys) == 4 and absent(block)(keys) and not (set(keys) & frame_keys)
    for _ in range(2):
        frame = {}
        frame_keys = set()
        for index in range(len(picker.table.pixels)):
            depth = picker.depth_for(index, scattered, tries=100)
            if depth is not None:
                frame[picker.pixel(index)] = depth
                frame_keys |= set(picker.keys(index, depth))
        script.image(frame, scatter)
        script.settle()
        script.counters()
    script.status()
    return script


def run_config():
    first = SINGLE
    second = config(WIDE, position=(60 * 256, 66 * 256, 63 * 256))
    third = config(WIDE, position=(67 * 256, 61 * 256, 65 * 256), dir_origin=(-23011, 51997, -7771))
    script = start('config', first, check=True)
    block = script.block
    picker = Picker(first, 9)
    frame = random_frame(picker, 24, absent(block))

    script.image(frame, first)
    script.image(frame, first, rows=range(8))
    script.configure(second)
    script.idle(200)
    script.status()
    script.image(frame, first, rows=range(8, 16), user=False)
    script.image(frame, second)
    script.settle()
    script.status()

    # Staging writes without a commit take no effect
    script.image(frame, second, rows=range(6))
    script.configure(third, commit=False)
    script.image(frame, second, rows=range(6, 16), user=False)
    script.image(frame, second)
    script.settle()

    # A second commit waits for the first one's acknowledgement
    script.op(OP_COMMIT_TWICE)
    script.block.commit(third)
    script.image(frame, third)
    script.settle()

    # Register file
    for address, width in STAGING_WIDTHS.items():
        script.write(address, 0xFFFFFFFF)
        script.read(address, (1 << width) - 1)
    script.write(REG_EVICT_KEY, 0xFFFFFFFF)
    script.read(REG_EVICT_KEY, (1 << 21) - 1)
    script.configure(third, commit=False, check=True)
    script.read(REG_ID, ID_VALUE)
    for address in (0x01C, 0x03C, 0x0FC, 0x14C, 0x200, 0xFFC):
        script.read(address, error=True, mask=0)
        script.write(address, 0x12345678, error=True)
    for address in (REG_ID, REG_STATUS, REG_KEYS, REG_DROPS, REG_ENTRIES, REG_FRAMES, REG_EVICTIONS, REG_FREE_IDS,
                    REG_MIN_FREE_IDS):
        script.write(address, 0xFFFFFFFF, error=True)
    for address in (REG_COMMIT, REG_STATUS_CLEAR, REG_EVICT, REG_MAP_CLEAR):
        script.read(address, 0)
    script.read(REG_ID + 3, ID_VALUE)
    script.write(REG_BAND + 2, 0x1234)
    script.read(REG_BAND, 0x1234)
    script.write(REG_BAND, third.band)

    # Commands refused while busy
    third_picker = Picker(third, 10)
    victim = random_frame(third_picker, 1, lambda keys: len(keys) == 1 and absent(block)(keys),
                          rows=range(8))
    script.image(victim, third)
    script.settle()
    key = third_picker.keys(third_picker.index(*next(iter(victim))), next(iter(victim.values())))[0]
    script.image(victim, third, rows=range(8))
    script.quiet()
    assert script.evict(key, wait=False)
    script.op(OP_EVICT, ARG_ERROR, key)
    script.image({}, third, rows=range(8, 16), user=False)
    script.idle(400)
    script.settle()
    script.status()
    script.status_clear()
    script.status()
    script.map_clear()
    script.map_clear(error=True)
    script.poll(STATUS_CORE_READY | STATUS_MAP_CLEARED, STATUS_CORE_READY | STATUS_CLEAR_BUSY | STATUS_MAP_CLEARED, 20)
    script.image(frame, third)
    script.settle()
    script.counters()
    script.status()
    return script


def run_resets():
    script = start('resets')
    block = script.block
    picker = Picker(SINGLE, 11)
    frame = random_frame(picker, 20, absent(block))
    script.image(frame, SINGLE)
    script.settle()

    # APB reset alone in mid-traffic
    script.image(frame, SINGLE, rows=range(8))
    script.apb_reset(4)
    script.image(frame, SINGLE, rows=range(8, 16), user=False)
    script.settle()
    script.read(REG_IMAGE_WIDTH, 0)
    script.read(REG_POSITION[0], 0)
    script.configure(SINGLE, commit=False)
    script.status()
    script.counters()

    # TAP reset alone, with TCK running and with TCK stopped
    script.image(frame, SINGLE, rows=range(8))
    script.op(OP_TAP_BYPASS)
    script.tap_reset(4)
    script.image(frame, SINGLE, rows=range(8, 16), user=False)
    script.op(OP_TAP_BYPASS)
    script.tck(False)
    script.tap_reset(8, stopped=True)
    script.tck(True)
    script.op(OP_TAP_IDCODE, 0)
    script.settle()

    # Core reset alone in mid-traffic, with an open visible-list packet
    script.vis_ready(100)
    script.image(frame, SINGLE, rows=range(12))
    script.idle(40)
    script.core_reset(8, at_beat=True)
    script.vis_ready(0)
    script.ready_after_reset()
    script.status()
    script.counters()
    script.read(REG_IMAGE_WIDTH, SINGLE.image_width)
    script.write(REG_COMMIT, 1)
    script.block.commit(SINGLE)
    script.image(frame, SINGLE, rows=range(12, 16), user=False)
    script.image(frame, SINGLE)
    script.settle()
    script.counters()

    # Core reset at each core cycle of a commit handshake
    tiny = config(WIDE, image_width=4, image_height=1)
    tiny_picker = Picker(tiny, 12)
    beat = random_frame(tiny_picker, 4, lambda keys: len(keys) == 1)
    # Core reset at each core cycle of a commit handshake. A second access
    # follows the COMMIT at once and meets the reset: an EVICT write or a
    # KEYS read before and during its setup phase, otherwise a second COMMIT
    # waiting for the acknowledgement.
    script.configure(tiny)
    for delay in range(0, 16):
        kind = ACCESS_WRITE if delay in (1, 3, 5) else ACCESS_READ if delay in (2, 4, 6) else ACCESS_COMMIT
        script.straddle_core(kind, delay)
        script.ready_after_reset()
        script.configure(tiny)
        script.image(beat, tiny)
        script.settle(0)
    script.status()
    script.counters()

    # APB reset at each APB cycle of a commit handshake, met by a second
    # COMMIT waiting for the acknowledgement, then a write and a read met by
    # the reset in their setup and access phases
    for delay in range(0, 6):
        script.straddle_apb(ACCESS_COMMIT, delay, tiny)
        script.configure(tiny, commit=False)
        script.image(beat, tiny)
        script.settle(0)
    for kind in (ACCESS_WRITE, ACCESS_READ):
        for delay in range(0, 2):
            script.straddle_apb(kind, delay)
    script.configure(tiny, commit=False)
    script.configure(tiny)
    script.image(beat, tiny)
    script.settle()
    script.status()

    # All three resets together in mid-frame
    script.configure(SINGLE)
    script.image(frame, SINGLE)
    script.image(frame, SINGLE, rows=range(6))
    script.block.core_reset()
    script.op(OP_ALL_RESET, 0, len(script.block.frames))
    script.ready_after_reset()
    script.status()
    script.configure(SINGLE)
    script.image(frame, SINGLE)
    script.settle()

    # APB resets while a map clear waits for the stalled output
    script.vis_ready(90)
    script.image(frame, SINGLE, rows=range(8))
    script.vis_ready(100)
    script.idle(100)
    script.map_clear()
    for delay in range(8):
        script.apb_reset(4, clear_delay=delay)
    script.configure(SINGLE, commit=False)
    script.vis_ready(0)
    script.poll(STATUS_CORE_READY, STATUS_CORE_READY | STATUS_CLEAR_BUSY, 40)
    script.status()

    # A core reset with TCK stopped must not start memory test later
    script.op(OP_TAP_BIST_START)
    script.op(OP_TAP_BIST_WAIT, 1, 0)
    script.tck(False)
    script.core_reset(8)
    script.ready_after_reset()
    script.configure(SINGLE)
    script.image(frame, SINGLE)
    script.settle()
    script.status_clear()
    script.tck(True)
    script.op(OP_TAP_IDCODE, 1)
    script.idle(1000)
    script.status()
    script.image(frame, SINGLE)
    script.settle()
    script.counters()
    script.status()
    return script


def run_bist():
    script = start('bist')
    block = script.block
    picker = Picker(SINGLE, 13)
    frame = random_frame(picker, 20, absent(block))
    script.image(frame, SINGLE)
    script.settle()
    script.status_clear()

    # The run is given a fault in one word of the free-list macro near its
    # end (+ram_fault), so the test must report a failure and still
    # reinitialize the block. It starts while a brick is evicted.
    victim = singleton_frames(script, picker, 1)[0]
    script.evict_at_bist(victim, 240, running=True)
    script.poll(STATUS_CORE_READY, STATUS_CORE_READY | STATUS_BIST_RUNNING, 20)
    script.status()
    script.op(OP_TAP_BIST_STATUS, 0, 0x701)
    script.image(frame, SINGLE)
    script.settle()
    script.image(frame, SINGLE)
    script.settle()

    # A TAP reset after the test leaves the map alone
    script.tap_reset(4)
    script.idle(600)
    script.status()
    script.op(OP_TAP_BIST_STATUS, 0, 0x701)
    script.image(frame, SINGLE)
    script.settle()
    script.counters()
    return script


def run_clear():
    cfg = config(NARROW, image_height=8, band=0, band_step=8)
    script = start('clear', cfg)
    sparse = {(column, row): 300 for column in range(0, 32, 4) for row in range(0, 8, 2)}
    script.image(sparse, cfg)
    script.settle()
    script.vis_ready(40)
    full = {(column, row): 330 for column in range(32) for row in range(8)}
    script.image(full, cfg, rows=range(4))
    script.map_clear()
    script.poll(STATUS_CORE_READY | STATUS_MAP_CLEARED, STATUS_CORE_READY | STATUS_CLEAR_BUSY | STATUS_MAP_CLEARED, 20)
    script.vis_ready(0)
    script.status()
    dense = {(column, row): 250 for column in range(32) for row in range(8)}
    script.image(dense, cfg)
    script.settle()
    script.image(dense, cfg)
    script.image(sparse, cfg)
    script.settle()
    script.counters()
    script.status()

    # A map clear and a memory test start meet, and both run. The run is
    # given a fault in one word of the banks of one slice (+ram_fault), so
    # that slice's test must fail.
    script.status_clear()
    script.map_clear()
    script.op(OP_TAP_BIST_START)
    script.op(OP_TAP_BIST_WAIT, 0, 0)
    script.block.bist()
    script.poll(STATUS_CORE_READY, STATUS_CORE_READY | STATUS_CLEAR_BUSY | STATUS_BIST_RUNNING, 20)
    script.status()
    script.op(OP_TAP_BIST_STATUS, 0, 0x701)
    script.image(sparse, cfg)
    script.settle()
    script.image(dense, cfg)
    script.settle()
    script.counters()
    script.status()

    # The same fault moved to each other slice's banks in turn, each time
    # with a memory test that must report it, so that one slice whose fail
    # flag is lost shows.
    for slice_index in (0, 1, 3):
        script.op(OP_FAULT_SLICE, slice_index)
        script.status_clear()
        script.op(OP_TAP_BIST_START)
        script.op(OP_TAP_BIST_WAIT, ARG_TIMED, 0)
        script.block.bist()
        script.poll(STATUS_CORE_READY, STATUS_CORE_READY | STATUS_BIST_RUNNING, 20)
        script.status()
        script.op(OP_SLICE_FAULT)
    script.image(sparse, cfg)
    script.settle()
    script.counters()
    return script


def run_short_frame():
    cfg = config(WIDE, image_height=4)
    script = start('short_frame', cfg)
    block = script.block
    picker = Picker(cfg, 14)
    frame = random_frame(picker, 14, absent(block))
    script.image(frame, cfg)
    script.settle()
    script.status()

    # One row lost
    script.image(frame, cfg, rows=range(3))
    script.image(frame, cfg)
    script.settle()
    script.status()
    script.status_clear(STATUS_FRAME_ERROR)

    # Beats after the last row
    script.image(frame, cfg, extra_beats=2)
    script.settle()
    script.status()
    script.status_clear(STATUS_FRAME_ERROR)

    # A frame start in mid-row
    script.image(frame, cfg, rows=range(2))
    script.beat(0x0100010001000100)
    script.beat(0)
    script.image(frame, cfg)
    script.settle()
    script.status()
    script.status_clear(STATUS_FRAME_ERROR)

    # Rows that end early and late
    script.image(frame, cfg, early_row=1, late_row=2)
    script.settle()
    script.image(frame, cfg)
    script.settle()
    script.counters()
    script.status()
    return script


def run_workload():
    cfg = config(WIDE, band=0, band_step=80)
    script = start('workload', cfg)
    block = script.block
    picker = Picker(cfg, 15)
    script.window()
    level1 = set()
    first = True
    while block.window_entries is None:
        frame = {}
        frame_keys = set()
        for index in range(len(picker.table.pixels)):
            def spread(keys):
                nodes = {node_prefixes(key)[1] for key in keys}
                return (len(keys) == 4 and absent(block)(keys) and not (set(keys) & frame_keys)
                        and not (nodes & level1) and len(nodes) == 4)
            depth = picker.depth_for(index, spread, tries=60)
            if depth is None:
                continue
            frame[picker.pixel(index)] = depth
            frame_keys |= set(picker.keys(index, depth))
            level1 |= {node_prefixes(key)[1] for key in picker.keys(index, depth)}
        assert frame, 'the wide fan has no spread keys left'
        script.image(frame, cfg, window=first)
        first = False
    script.settle()
    script.counters()
    script.status()
    return script


# ======================================================================
# Claim waiters of one slice at a time
# ======================================================================

# Picker seed of each slice's waiter frames. Slice 2's seed was picked
# among several because its frames bring a claim and a read of two rows
# one bit apart into adjacent cycles of bank 2, which a wrong row bit in
# that bank's staleness compare then misjudges.
WAITER_SEEDS = (60, 61, 66, 63)
WAITER_ROUNDS = 8
WAITER_CONFIG = config(NARROW, image_height=4, band=0, band_step=8)
NO_SLICE = 255


def waiter_frames(script):
    """Back-to-back frames of one slice's keys at a time, eight rounds a slice.

    Every context of the slice is busy and waits on others' claims, and
    later rounds add bricks to the nodes of earlier ones, so that claims on
    one bank follow each other closely. The bench names the slice whose
    frames stall.
    """
    cfg = WAITER_CONFIG
    for slice_index in range(SLICES):
        picker = Picker(cfg, WAITER_SEEDS[slice_index], longest=1200)
        depths = {}
        for index in range(len(picker.table.pixels)):
            for depth in range(20, 1200, 3):
                keys = picker.keys(index, depth)
                if len(keys) == 4 and all(slice_of(key) == slice_index for key in keys):
                    depths.setdefault(index, []).append(depth)
        script.op(OP_WAITER_SLICE, slice_index)
        for _ in range(WAITER_ROUNDS):
            frame = {}
            taken = set()
            for index in sorted(depths):
                if picker.random.random() > 0.45:
                    continue
                free = [depth for depth in depths[index] if not set(picker.keys(index, depth)) & taken]
                if not free:
                    continue
                depth = int(picker.random.choice(free))
                frame[picker.pixel(index)] = depth
                taken |= set(picker.keys(index, depth))
            script.image(frame, cfg)
        script.settle()
        script.counters()
    script.op(OP_WAITER_SLICE, NO_SLICE)
    script.status()


RUNS = {
    'smoke': run_smoke,
    'frames': run_frames,
    'bitmap': run_bitmap,
    'roots': run_roots,
    'evict': run_evict,
    'config': run_config,
    'resets': run_resets,
    'exhaust': run_exhaust,
    'bist': run_bist,
    'clear': run_clear,
    'short_frame': run_short_frame,
    'workload': run_workload,
}


def main(names):
    for name in names or RUNS:
        script = RUNS[name]()
        stim, expect = script.save()
        frames = script.block.frames
        keys = script.block.keys
        print('%-12s %6d actions %6d expected records %4d frames %6d keys' % (name, stim, expect, len(frames), keys.hi))


if __name__ == '__main__':
    main(sys.argv[1:])
