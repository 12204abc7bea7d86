# ----------------------------------------------------------------------
# oba_model.py    Pin-level reference model of oba_top
# ----------------------------------------------------------------------

"""Where timing leaves an outcome free (the ID that a new brick receives, the
order within a frame, which keys win the last resources of a pool), the model
gives bounds that every correct implementation meets and marks the keys
concerned, instead of one outcome.
"""

from collections import Counter
from dataclasses import dataclass, field
from typing import List, Optional, Tuple

# ======================================================================
# Sizes
# ======================================================================

SLICES = 4
BRICK_COUNT = 6144
NODES_PER_SLICE = 1024
BRICK_BUFFER = 3
QUARANTINE = 8
FILTER_ENTRIES = 8
SAMPLES = 4
FREE_LIST_AT_REST = BRICK_COUNT - SLICES * BRICK_BUFFER

# ======================================================================
# Register map
# ======================================================================

REG_ID = 0x000
REG_COMMIT = 0x004
REG_STATUS = 0x008
REG_STATUS_CLEAR = 0x00C
REG_EVICT_KEY = 0x010
REG_EVICT = 0x014
REG_MAP_CLEAR = 0x018
REG_KEYS = 0x020
REG_DROPS = 0x024
REG_ENTRIES = 0x028
REG_FRAMES = 0x02C
REG_EVICTIONS = 0x030
REG_FREE_IDS = 0x034
REG_MIN_FREE_IDS = 0x038
REG_IMAGE_WIDTH = 0x100
REG_IMAGE_HEIGHT = 0x104
REG_BAND = 0x108
REG_BAND_STEP = 0x10C
REG_POSITION = (0x110, 0x114, 0x118)
REG_DIR_ORIGIN = (0x120, 0x124, 0x128)
REG_DIR_COLUMN = (0x130, 0x134, 0x138)
REG_DIR_ROW = (0x140, 0x144, 0x148)

ID_VALUE = 0x0BA10101
IDCODE_VALUE = 0x20BA1001

STATUS_CORE_READY = 1 << 0
STATUS_MAP_CLEARED = 1 << 1
STATUS_FRAME_ERROR = 1 << 2
STATUS_DROP_SEEN = 1 << 3
STATUS_EVICT_BUSY = 1 << 4
STATUS_CLEAR_BUSY = 1 << 5
STATUS_CONFIG_PENDING = 1 << 6
STATUS_BIST_RUNNING = 1 << 7
STATUS_BIST_FAIL = 1 << 8
STATUS_EVICT_MISS = 1 << 9
STATUS_STICKY = STATUS_MAP_CLEARED | STATUS_FRAME_ERROR | STATUS_DROP_SEEN | STATUS_EVICT_MISS

# STATUS_CLEAR bit that loads MIN_FREE_IDS with FREE_IDS
CLEAR_MIN_REARM = 1 << 10

# Staging registers and the bits that they keep
STAGING_WIDTHS = {REG_IMAGE_WIDTH: 11, REG_IMAGE_HEIGHT: 11, REG_BAND: 16, REG_BAND_STEP: 16}
for _address in REG_POSITION:
    STAGING_WIDTHS[_address] = 16
for _address in REG_DIR_ORIGIN + REG_DIR_COLUMN + REG_DIR_ROW:
    STAGING_WIDTHS[_address] = 18

# ======================================================================
# Keys, roots and nodes
# ======================================================================


def make_key(x: int, y: int, z: int) -> int:
    return ((x & 0x7F) << 14) | ((y & 0x7F) << 7) | (z & 0x7F)


def key_fields(key: int) -> Tuple[int, int, int]:
    return (key >> 14) & 0x7F, (key >> 7) & 0x7F, key & 0x7F


def root_of(key: int) -> int:
    x, y, z = key_fields(key)
    return ((x >> 4) << 6) | ((y >> 4) << 3) | (z >> 4)


def slice_of_root(root: int) -> int:
    value = (root & 3) ^ ((root >> 2) & 3) ^ ((root >> 4) & 3) ^ ((root >> 6) & 3) ^ ((root >> 8) & 1)
    return value


def slice_of(key: int) -> int:
    return slice_of_root(root_of(key))


def node_prefixes(key: int) -> List[Tuple[int, int, int, int]]:
    """Nodes on the path of a key: the root node and the nodes of levels 1 to 3.

    Level L's node is named by the coordinate bits above bit 3-L, so two keys
    share it exactly when those bits agree.
    """
    x, y, z = key_fields(key)
    prefixes = []
    for level in range(4):
        shift = 4 - level
        prefixes.append((level, x >> shift, y >> shift, z >> shift))
    return prefixes


def bitmap_word(brick_id: int) -> int:
    return brick_id >> 5


# ======================================================================
# Configuration
# ======================================================================


def to_signed18(value: int) -> int:
    value &= 0x3FFFF
    return value - (1 << 18) if value & (1 << 17) else value


def add18(first: int, second: int) -> int:
    return to_signed18(first + second)


@dataclass
class Config:
    image_width: int = 16
    image_height: int = 2
    band: int = 0
    band_step: int = 0
    position: Tuple[int, int, int] = (0, 0, 0)
    dir_origin: Tuple[int, int, int] = (0, 0, 0)
    dir_column: Tuple[int, int, int] = (0, 0, 0)
    dir_row: Tuple[int, int, int] = (0, 0, 0)

    def registers(self) -> List[Tuple[int, int]]:
        writes = [
            (REG_IMAGE_WIDTH, self.image_width),
            (REG_IMAGE_HEIGHT, self.image_height),
            (REG_BAND, self.band),
            (REG_BAND_STEP, self.band_step),
        ]
        for index in range(3):
            writes.append((REG_POSITION[index], self.position[index] & 0xFFFF))
        for addresses, values in ((REG_DIR_ORIGIN, self.dir_origin),
                                  (REG_DIR_COLUMN, self.dir_column),
                                  (REG_DIR_ROW, self.dir_row)):
            for index in range(3):
                writes.append((addresses[index], values[index] & 0x3FFFF))
        return writes

    def check(self) -> None:
        assert self.image_width % 4 == 0 and 4 <= self.image_width <= 1024
        assert 1 <= self.image_height <= 1024
        assert 0 <= self.band <= 0xFFFF and 0 <= self.band_step <= 0xFFFF
        for value in self.position:
            assert 0 <= value <= 0xFFFF
        for vector in (self.dir_origin, self.dir_column, self.dir_row):
            for value in vector:
                assert -(1 << 17) <= value < (1 << 17)


# ======================================================================
# Ray arithmetic
# ======================================================================


def sample_key(config: Config, direction, depth: int, sample: int) -> Optional[int]:
    distance = depth - config.band + sample * config.band_step
    if distance <= 0 or distance > 0xFFFF:
        return None
    coordinates = []
    for axis in range(3):
        position = config.position[axis] + ((distance * direction[axis]) >> 12)
        if position < 0 or position >= 32768:
            return None
        coordinates.append((position >> 8) & 0x7F)
    return make_key(*coordinates)


def pixel_keys(config: Config, direction, depth: int) -> List[int]:
    if depth == 0:
        return []
    keys = []
    for sample in range(SAMPLES):
        key = sample_key(config, direction, depth, sample)
        if key is not None:
            keys.append(key)
    return keys


def pixel_direction(config: Config, column: int, row: int) -> Tuple[int, int, int]:
    """Direction of a pixel, stepped as the front end steps it."""
    direction = []
    for axis in range(3):
        row_value = to_signed18(config.dir_origin[axis] + row * config.dir_row[axis])
        direction.append(to_signed18(row_value + column * config.dir_column[axis]))
    return tuple(direction)


class RecentFilter:
    def __init__(self):
        self.entries: List[int] = []

    def clear(self) -> None:
        self.entries = []

    def offer(self, key: int) -> bool:
        if key in self.entries:
            return False
        self.entries.append(key)
        if len(self.entries) > FILTER_ENTRIES:
            self.entries.pop(0)
        return True


# ======================================================================
# Ray front end
# ======================================================================


class FrontEnd:
    """Frames, rows and keys from the depth stream (interface section 5)."""

    def __init__(self):
        self.reset()

    def reset(self) -> None:
        self.active: Optional[Config] = None
        self.pending: Optional[Config] = None
        self.frame_open = False
        self.after_frame = False
        self.filter = RecentFilter()
        self.row = 0
        self.column = 0
        self.row_dir = (0, 0, 0)
        self.pixel_dir = (0, 0, 0)

    def commit(self, config: Config) -> None:
        config.check()
        self.pending = config

    def accepts(self) -> bool:
        return self.active is not None or self.pending is not None

    def stop(self) -> List[tuple]:
        events = []
        if self.frame_open:
            events.append(('eof',))
            self.frame_open = False
        self.after_frame = False
        return events

    def _start(self) -> None:
        if self.pending is not None:
            self.active = self.pending
            self.pending = None
        self.frame_open = True
        self.after_frame = False
        self.filter.clear()
        self.row = 0
        self.column = 0
        self.row_dir = tuple(self.active.dir_origin)
        self.pixel_dir = self.row_dir

    def beat(self, data: int, user: bool, last: bool) -> List[tuple]:
        events = []
        if user:
            if self.frame_open:
                events.append(('error',))
                events.append(('eof',))
            self._start()
            events.append(('start',))
        elif not self.frame_open:
            events.append(('error',) if self.after_frame else ('discard',))
            return events
        config = self.active
        if self.column >= config.image_width:
            events.append(('row_length',))
        for index in range(4):
            if self.column < config.image_width:
                depth = (data >> (16 * index)) & 0xFFFF
                for key in pixel_keys(config, self.pixel_dir, depth):
                    if self.filter.offer(key):
                        events.append(('key', key))
                self.pixel_dir = tuple(add18(self.pixel_dir[axis], config.dir_column[axis]) for axis in range(3))
                self.column += 1
        if last:
            if self.column < config.image_width:
                events.append(('row_length',))
            self.row += 1
            self.column = 0
            self.row_dir = tuple(add18(self.row_dir[axis], config.dir_row[axis]) for axis in range(3))
            self.pixel_dir = self.row_dir
            if self.row == config.image_height:
                events.append(('eof',))
                self.frame_open = False
                self.after_frame = True
        return events


# ======================================================================
# Bounds
# ======================================================================


@dataclass
class Interval:
    lo: int
    hi: int

    def exact(self) -> bool:
        return self.lo == self.hi

    def shift(self, low_delta: int, high_delta: int) -> 'Interval':
        return Interval(self.lo + low_delta, self.hi + high_delta)

    def clip(self, low: int, high: int) -> 'Interval':
        return Interval(min(max(self.lo, low), high), min(max(self.hi, low), high))


# ======================================================================
# Map, pools and frame outcomes
# ======================================================================

HIT, NEW, MAYBE, DROP, LOOSE, EVICT_HIT, EVICT_MISS = range(7)
KIND_NAMES = ('hit', 'new', 'maybe', 'drop', 'loose', 'evict_hit', 'evict_miss')


@dataclass
class Visit:
    kind: int
    key: int
    count: int = 1


@dataclass
class FrameResult:
    visits: List[Visit] = field(default_factory=list)
    new_lo: int = 0
    new_hi: int = 0
    partial: bool = False
    map_reset_before: bool = False
    keys: int = 0
    evictions: int = 0
    evictions_at_once: int = 0


@dataclass
class KeyClass:
    keys: set
    ids: Interval


class Allocator:
    """Which keys hold bricks, and what each pool has left.

    Keys whose outcome was free (a pool ran dry in their frame) are loose: the
    bench knows how many of them hold a brick but not which. Keys are grouped
    into classes exactly as the bench groups them, so that the model knows
    which key it can name by its ID.
    """

    def __init__(self):
        self.reset()

    def reset(self) -> None:
        self.present = set()
        self.loose = set()
        self.key_class = {}
        self.classes = {}
        self.next_class = 0
        self.prefix_certain = [set() for _ in range(SLICES)]
        self.prefix_maybe = [set() for _ in range(SLICES)]
        self.nodes = [Interval(NODES_PER_SLICE, NODES_PER_SLICE) for _ in range(SLICES)]
        self.free = Interval(FREE_LIST_AT_REST, FREE_LIST_AT_REST)
        self.min_free = self.free
        self.buffer = [Interval(BRICK_BUFFER, BRICK_BUFFER) for _ in range(SLICES)]
        self.quarantine = 0
        self.frame: Optional[FrameResult] = None
        self.frame_index = {}
        self.frame_new_keys = []
        self.frame_merge = []
        self.frame_new_ids = Interval(0, 0)
        self.frame_visited_classes = {}
        self.allocations = 0

    # ------------------------------------------------------------------
    # Queries
    # ------------------------------------------------------------------

    def state(self, key: int) -> str:
        if key in self.present:
            return 'present'
        if key in self.loose:
            return 'loose'
        return 'absent'

    def ids_free(self) -> Interval:
        total = self.free
        for buffer in self.buffer:
            total = total.shift(buffer.lo, buffer.hi)
        return total.shift(self.quarantine, self.quarantine)

    def singleton(self, key: int) -> bool:
        if key not in self.present:
            return False
        group = self.classes[self.key_class[key]]
        return len(group.keys) == 1 and group.ids.exact() and group.ids.lo == 1

    def needed_nodes(self, key: int) -> Tuple[List, List]:
        """Nodes that a miss of this key may have to take, and those it surely takes."""
        slice_index = slice_of(key)
        possible = []
        certain = []
        for prefix in node_prefixes(key):
            if prefix in self.prefix_certain[slice_index]:
                continue
            possible.append(prefix)
            if prefix not in self.prefix_maybe[slice_index]:
                certain.append(prefix)
        return possible, certain

    # ------------------------------------------------------------------
    # Frames
    # ------------------------------------------------------------------

    def begin_frame(self) -> None:
        self.frame = FrameResult()
        self.frame_index = {}
        self.frame_new_keys = []
        self.frame_merge = []
        self.frame_new_ids = Interval(0, 0)
        self.frame_visited_classes = {}

    def segment(self, keys: List[int]) -> None:
        """Keys dispatched between two points at which the block was quiet."""
        frame = self.frame
        counts = Counter(keys)
        order = list(dict.fromkeys(keys))
        frame.keys += len(keys)

        # Repeats of keys already visited in this frame
        fresh = []
        for key in order:
            if key in self.frame_index:
                visit = frame.visits[self.frame_index[key]]
                assert visit.kind in (HIT, NEW, DROP), 'a key with a free outcome is visited again in its frame'
                if visit.kind == DROP:
                    visit.count += counts[key]
                continue
            fresh.append(key)

        # Classify
        misses = []
        loose_keys = []
        for key in fresh:
            state = self.state(key)
            if state == 'present':
                self._visit(Visit(HIT, key, counts[key]))
                self.frame_visited_classes.setdefault(self.key_class[key], set()).add(key)
            elif state == 'loose':
                assert counts[key] == 1, 'a loose key is dispatched twice in one frame'
                loose_keys.append(key)
            else:
                misses.append(key)

        # Node demand per slice
        created = set()
        node_demand = [0] * SLICES
        node_certain = [0] * SLICES
        needs_nodes = {}
        for key in misses + loose_keys:
            slice_index = slice_of(key)
            possible, certain = self.needed_nodes(key)
            needs_nodes[key] = bool(possible)
            for prefix in possible:
                if prefix in created:
                    continue
                created.add(prefix)
                node_demand[slice_index] += 1
                if prefix in certain and key in misses:
                    node_certain[slice_index] += 1
        node_contest = [node_demand[index] > self.nodes[index].lo for index in range(SLICES)]

        # Loose classes visited, and how many of their keys may miss
        loose_groups = {}
        for key in loose_keys:
            loose_groups.setdefault(self.key_class[key], []).append(key)
        loose_miss_lo = 0
        loose_miss_hi = 0
        for group_id, visited in loose_groups.items():
            group = self.classes[group_id]
            missing_lo = len(group.keys) - group.ids.hi
            missing_hi = len(group.keys) - group.ids.lo
            unvisited = len(group.keys) - len(visited)
            loose_miss_lo += max(0, missing_lo - unvisited)
            loose_miss_hi += min(missing_hi, len(visited))
        loose_slices = {slice_of(key) for key in loose_keys}

        # Brick ID demand per slice
        demand_hi = [0] * SLICES
        for key in misses + loose_keys:
            demand_hi[slice_of(key)] += 1
        if self.free.hi == 0:
            mode = 'slice'
        elif self.free.lo >= sum(demand_hi):
            mode = 'plenty'
        else:
            mode = 'shared'
        id_contest = [False] * SLICES
        if mode != 'plenty':
            id_contest = [demand_hi[index] > self.buffer[index].lo for index in range(SLICES)]

        # Outcome of each miss
        certain_new = []
        maybe = []
        for key in misses:
            slice_index = slice_of(key)
            no_id = self.free.hi == 0 and self.buffer[slice_index].hi == 0
            no_node = needs_nodes[key] and self.nodes[slice_index].hi == 0
            if no_id or no_node:
                self._visit(Visit(DROP, key, counts[key]))
                continue
            free_outcome = id_contest[slice_index] or (node_contest[slice_index] and needs_nodes[key])
            if free_outcome:
                assert counts[key] == 1, 'a key with a free outcome is dispatched twice in one frame'
                maybe.append(key)
                self._visit(Visit(MAYBE, key, 1))
            else:
                certain_new.append(key)
                self._visit(Visit(NEW, key, counts[key]))
        for key in loose_keys:
            self._visit(Visit(LOOSE, key, 1))

        # Contested keys that receive a brick, per slice
        wanted_lo = [0] * SLICES
        wanted_hi = [0] * SLICES
        for key in maybe:
            wanted_lo[slice_of(key)] += 1
            wanted_hi[slice_of(key)] += 1
        for index in loose_slices:
            visited_here = sum(1 for key in loose_keys if slice_of(key) == index)
            wanted_hi[index] += min(visited_here, loose_miss_hi)
            if len(loose_slices) == 1:
                wanted_lo[index] += loose_miss_lo
        served_lo = [0] * SLICES
        served_hi = [0] * SLICES
        for index in range(SLICES):
            served_lo[index] = wanted_lo[index]
            served_hi[index] = wanted_hi[index]
            if mode == 'slice' and id_contest[index]:
                served_lo[index] = min(wanted_lo[index], self.buffer[index].lo)
                served_hi[index] = min(wanted_hi[index], self.buffer[index].hi)
            if node_contest[index] and any(needs_nodes[key] for key in maybe + loose_keys if slice_of(key) == index):
                served_lo[index] = 0
        total_lo = sum(served_lo)
        total_hi = sum(served_hi)
        if mode == 'shared':
            contested = [index for index in range(SLICES) if id_contest[index]]
            others = sum(demand_hi[index] for index in range(SLICES) if not id_contest[index])
            supply_lo = self.free.lo - others + sum(self.buffer[index].lo for index in contested)
            supply_lo -= BRICK_BUFFER * len(contested)
            supply_hi = self.free.hi + sum(self.buffer[index].hi for index in contested)
            if any(node_contest):
                supply_lo = 0
            total_lo = max(0, min(total_lo, supply_lo))
            total_hi = min(total_hi, supply_hi)
        frame.new_lo += len(certain_new) + total_lo
        frame.new_hi += len(certain_new) + total_hi

        # Nodes after the segment
        for key in certain_new:
            slice_index = slice_of(key)
            for prefix in node_prefixes(key):
                self.prefix_maybe[slice_index].discard(prefix)
                self.prefix_certain[slice_index].add(prefix)
        for key in maybe + loose_keys:
            slice_index = slice_of(key)
            for prefix in node_prefixes(key):
                if prefix not in self.prefix_certain[slice_index]:
                    self.prefix_maybe[slice_index].add(prefix)
        for index in range(SLICES):
            taken_hi = node_demand[index]
            taken_lo = node_certain[index] if not node_contest[index] else 0
            self.nodes[index] = self.nodes[index].shift(-taken_hi, -taken_lo).clip(0, NODES_PER_SLICE)

        # Classes of the frame
        self.frame_new_keys += certain_new + maybe
        self.frame_new_ids = self.frame_new_ids.shift(len(certain_new) + total_lo, len(certain_new) + total_hi)
        for group_id in loose_groups:
            if group_id not in self.frame_merge:
                self.frame_merge.append(group_id)
        self.allocations += len(certain_new)

        # Brick IDs after the segment
        used_lo = len(certain_new) + total_lo
        used_hi = len(certain_new) + total_hi
        if mode == 'plenty':
            self.free = self.free.shift(-used_hi, -used_lo)
        elif mode == 'slice':
            for index in range(SLICES):
                sure = sum(1 for key in certain_new if slice_of(key) == index)
                self.buffer[index] = Interval(max(0, self.buffer[index].lo - sure - served_hi[index]),
                                              self.buffer[index].hi - sure - served_lo[index])
        else:
            remaining = self.ids_free().shift(-self.quarantine, -self.quarantine).shift(-used_hi, -used_lo)
            self._settle(remaining, changed=set(range(SLICES)))
        self._follow_free()

    def evict(self, key: int) -> bool:
        """Eviction of a key while the block is quiet; returns whether it held a brick."""
        state = self.state(key)
        assert state != 'loose', 'eviction of a key with a free outcome'
        if state == 'absent':
            if self.frame is not None:
                self.frame.visits.append(Visit(EVICT_MISS, key))
            return False
        assert self.singleton(key), 'an evicted key must be known by its ID'
        group_id = self.key_class.pop(key)
        del self.classes[group_id]
        self.present.discard(key)
        if self.frame is not None and self.frame.keys > 0:
            self.frame.visits.append(Visit(EVICT_HIT, key))
            self.frame_index.pop(key, None)
            self.quarantine += 1
        else:
            if self.frame is not None:
                self.frame.visits.append(Visit(EVICT_HIT, key))
                self.frame.evictions_at_once += 1
                self.frame_index.pop(key, None)
            self._release(1)
        return True

    def end_frame(self) -> FrameResult:
        frame = self.frame

        # Refine the classes as the bench does
        for group_id, visited in self.frame_visited_classes.items():
            if group_id not in self.classes or group_id in self.frame_merge:
                continue
            group = self.classes[group_id]
            visited = visited & group.keys
            if visited and visited != group.keys:
                self._new_class(set(visited), Interval(len(visited), len(visited)))
                group.keys -= visited
                group.ids = group.ids.shift(-len(visited), -len(visited))
        merged_keys = set(self.frame_new_keys)
        merged_ids = self.frame_new_ids
        for group_id in self.frame_merge:
            group = self.classes.pop(group_id)
            merged_keys |= group.keys
            merged_ids = merged_ids.shift(group.ids.lo, group.ids.hi)
        for key in merged_keys:
            self.present.discard(key)
            self.loose.discard(key)
        if merged_keys:
            group_id = self._new_class(merged_keys, merged_ids)
            exact = merged_ids.exact() and merged_ids.lo == len(merged_keys)
            for key in merged_keys:
                self.key_class[key] = group_id
                (self.present if exact else self.loose).add(key)

        # Quarantine leaves when the frame closes
        released = self.quarantine
        self.quarantine = 0
        if released:
            self._release(released)
        self.frame = None
        frame.evictions = released
        return frame

    def cut_frame(self) -> FrameResult:
        frame = self.end_frame()
        frame.partial = True
        return frame

    # ------------------------------------------------------------------
    # Helpers
    # ------------------------------------------------------------------

    def _visit(self, visit: Visit) -> None:
        self.frame_index[visit.key] = len(self.frame.visits)
        self.frame.visits.append(visit)

    def _new_class(self, keys: set, ids: Interval) -> int:
        group_id = self.next_class
        self.next_class += 1
        self.classes[group_id] = KeyClass(set(keys), ids)
        for key in keys:
            self.key_class[key] = group_id
        return group_id

    def _release(self, count: int) -> None:
        deficits = [index for index in range(SLICES) if self.buffer[index].lo < BRICK_BUFFER]
        if self.free.hi > 0 or not deficits:
            self.free = self.free.shift(count, count)
        elif len(deficits) == 1 and all(self.buffer[index].exact() for index in range(SLICES)):
            index = deficits[0]
            granted = min(count, BRICK_BUFFER - self.buffer[index].lo)
            self.buffer[index] = self.buffer[index].shift(granted, granted)
            self.free = Interval(count - granted, count - granted)
        else:
            total = self.ids_free().shift(-self.quarantine, -self.quarantine).shift(count, count)
            self._settle(total, changed=set(deficits))
        self._follow_free()

    def rearm_min_free(self) -> None:
        self.min_free = self.free

    def _follow_free(self) -> None:
        """Low-water mark after a change of the free list at rest.

        Within a segment the free list only falls and a release only raises
        it, so its value at rest is the lowest it took in between.
        """
        self.min_free = Interval(min(self.min_free.lo, self.free.lo), min(self.min_free.hi, self.free.hi))

    def _settle(self, total: Interval, changed: set) -> None:
        """Free list and brick buffers at rest, from the number of free IDs."""
        full = SLICES * BRICK_BUFFER
        if total.lo >= full:
            self.free = Interval(total.lo - full, total.hi - full)
            self.buffer = [Interval(BRICK_BUFFER, BRICK_BUFFER) for _ in range(SLICES)]
        elif total.hi <= full:
            self.free = Interval(0, 0)
            for index in changed:
                self.buffer[index] = Interval(0, BRICK_BUFFER)
        else:
            self.free = Interval(0, total.hi - full)
            for index in changed:
                self.buffer[index] = Interval(0, BRICK_BUFFER)


# ======================================================================
# Block
# ======================================================================


class Block:
    """oba_top as seen at its pins, one testbench action per call."""

    def __init__(self):
        self.front = FrontEnd()
        self.map = Allocator()
        self.frames: List[FrameResult] = []
        self.segment_keys: List[int] = []
        self.map_reset_pending = True
        self.keys = Interval(0, 0)
        self.map_cleared = True
        self.frame_error: Optional[bool] = False
        self.evict_miss = False
        self.config_pending = False
        self.window_open = False
        self.window_entries: Optional[int] = None
        self.window_count = 0
        self.window_nodes = [set() for _ in range(SLICES)]

    # ------------------------------------------------------------------
    # Resets, map clear and memory test
    # ------------------------------------------------------------------

    def core_reset(self) -> Optional[FrameResult]:
        """Core reset; returns the frame that it cuts, if one is open."""
        cut = None
        if self.front.frame_open:
            self._flush_segment()
            cut = self.map.cut_frame()
            self.frames.append(cut)
        self.front.reset()
        self.map.reset()
        self.segment_keys = []
        self.map_reset_pending = True
        self.keys = Interval(0, 0)
        self.map_cleared = True
        self.frame_error = False
        self.evict_miss = False
        self.config_pending = False
        return cut

    def map_clear(self) -> Optional[FrameResult]:
        """Map clear; the open frame closes at once with whatever it has taken."""
        cut = None
        for event in self.front.stop():
            if event[0] == 'eof':
                self._flush_segment()
                cut = self.map.cut_frame()
                self.keys = Interval(max(0, self.keys.lo - cut.keys), self.keys.hi)
                self.frames.append(cut)
        self.segment_keys = []
        self.map.reset()
        self.map_reset_pending = True
        self.map_cleared = True
        return cut

    def bist(self) -> None:
        assert not self.front.frame_open, 'memory test starts between frames'
        self._flush_segment()
        self.map.reset()
        self.map_reset_pending = True
        self.map_cleared = True

    def commit(self, config: Config) -> None:
        self.front.commit(config)
        self.config_pending = True

    def status_clear(self, bits: int) -> None:
        """STATUS_CLEAR write; a re-arm is taken at a quiet point."""
        if bits & CLEAR_MIN_REARM:
            self._flush_segment()
            self.map.rearm_min_free()
        if bits & STATUS_MAP_CLEARED:
            self.map_cleared = False
        if bits & STATUS_FRAME_ERROR:
            self.frame_error = False
        if bits & STATUS_EVICT_MISS:
            self.evict_miss = False

    # ------------------------------------------------------------------
    # Depth stream
    # ------------------------------------------------------------------

    def beat(self, data: int, user: bool, last: bool) -> List[tuple]:
        assert self.front.accepts(), 'depth beat before a committed configuration'
        events = self.front.beat(data, user, last)
        for event in events:
            if event[0] == 'start':
                self.config_pending = False
                self.map.begin_frame()
            elif event[0] == 'key':
                self.segment_keys.append(event[1])
                self.keys = self.keys.shift(1, 1)
                if self.window_open:
                    self._window_key(event[1])
            elif event[0] == 'eof':
                self._flush_segment()
                frame = self.map.end_frame()
                frame.map_reset_before = self.map_reset_pending
                self.map_reset_pending = False
                self.frames.append(frame)
            elif event[0] == 'error':
                self.frame_error = True
            elif event[0] in ('discard', 'row_length') and self.frame_error is False:
                self.frame_error = None
        return events

    def quiet(self) -> None:
        """Every key sent so far has been finished."""
        self._flush_segment()

    def evict(self, key: int) -> Optional[bool]:
        """APB eviction at a quiet point: held, missed, or None when refused."""
        if self.map.quarantine >= QUARANTINE:
            return None
        self._flush_segment()
        held = self.map.evict(key)
        if not held:
            self.evict_miss = True
        return held

    def evict_busy(self) -> bool:
        return self.map.quarantine >= QUARANTINE

    def _flush_segment(self) -> None:
        if self.segment_keys:
            self.map.segment(self.segment_keys)
        self.segment_keys = []

    # ------------------------------------------------------------------
    # Workload window
    # ------------------------------------------------------------------

    def open_window(self) -> None:
        self.window_open = True
        self.window_count = 0
        self.window_entries = None
        self.window_nodes = [set() for _ in range(SLICES)]

    def _window_key(self, key: int) -> None:
        """Counts allocations in dispatch order until a pool falls below a tenth."""
        if self.window_entries is not None:
            return
        assert self.map.state(key) == 'absent', 'workload keys are unique'
        self.window_count += 1
        slice_index = slice_of(key)
        for prefix in node_prefixes(key):
            self.window_nodes[slice_index].add(prefix)
        ids_left = BRICK_COUNT - self.window_count
        nodes_left = min(NODES_PER_SLICE - len(used) for used in self.window_nodes)
        if ids_left * 10 < BRICK_COUNT or nodes_left * 10 < NODES_PER_SLICE:
            self.window_entries = self.window_count

    # ------------------------------------------------------------------
    # Status at rest
    # ------------------------------------------------------------------

    def free_ids(self) -> Interval:
        return self.map.free

    def min_free_ids(self) -> Interval:
        """MIN_FREE_IDS at rest; every initialization re-arms it at the full count."""
        return self.map.min_free

    def status(self) -> Tuple[int, int]:
        """STATUS value at rest and the bits that are known; drop_seen is left to the bench."""
        value = STATUS_CORE_READY
        mask = STATUS_CORE_READY | STATUS_MAP_CLEARED | STATUS_EVICT_BUSY | STATUS_CLEAR_BUSY
        mask |= STATUS_CONFIG_PENDING | STATUS_BIST_RUNNING | STATUS_EVICT_MISS
        if self.map_cleared:
            value |= STATUS_MAP_CLEARED
        if self.evict_busy():
            value |= STATUS_EVICT_BUSY
        if self.config_pending:
            value |= STATUS_CONFIG_PENDING
        if self.evict_miss:
            value |= STATUS_EVICT_MISS
        if self.frame_error is not None:
            mask |= STATUS_FRAME_ERROR
            if self.frame_error:
                value |= STATUS_FRAME_ERROR
        return value, mask
