# ----------------------------------------------------------------------
# test_model.py    Unit tests of the reference model
# ----------------------------------------------------------------------

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), 'model'))

import oba_model as model  # noqa: E402


def beat_of(*depths):
    data = 0
    for index, depth in enumerate(depths):
        data |= depth << (16 * index)
    return data


# ======================================================================
# Ray arithmetic
# ======================================================================


def test_sample_key_scales_and_shifts():
    cfg = model.Config(position=(1000, 2000, 3000))
    # 2^12 per axis makes the offset equal to the distance in 1/256 brick
    key = model.sample_key(cfg, (4096, 8192, 0), 256, 0)
    assert model.key_fields(key) == ((1000 + 256) >> 8, (2000 + 512) >> 8, 3000 >> 8)


def test_sample_key_shift_is_arithmetic():
    cfg = model.Config(position=(600, 600, 600))
    # -1 * 1 >>> 12 is -1, not 0
    key = model.sample_key(cfg, (-1, 0, 0), 1, 0)
    assert model.key_fields(key)[0] == (600 - 1) >> 8
    key = model.sample_key(cfg, (-4097, 0, 0), 1, 0)
    assert model.key_fields(key)[0] == (600 - 2) >> 8


def test_sample_range_limits():
    cfg = model.Config(band=100, band_step=50, position=(0, 0, 0))
    direction = (4096, 4096, 4096)
    assert model.sample_key(cfg, direction, 100, 0) is None
    assert model.sample_key(cfg, direction, 100, 1) is not None
    assert model.sample_key(cfg, direction, 0xFFFF, 3) is None
    far = model.Config(position=(32767, 0, 0))
    assert model.sample_key(far, (4096, 0, 0), 1, 0) is None
    assert model.sample_key(far, (-4096, 0, 0), 1, 0) is not None


def test_direction_wraps_at_18_bits():
    assert model.add18(131071, 1) == -131072
    assert model.to_signed18(0x3FFFF) == -1
    cfg = model.Config(dir_origin=(131000, 0, 0), dir_column=(100, 0, 0), dir_row=(0, -131072, 0))
    assert model.pixel_direction(cfg, 1, 0)[0] == 131100 - (1 << 18)
    assert model.pixel_direction(cfg, 0, 1)[1] == -131072


def test_band_gives_four_samples_in_order():
    cfg = model.Config(band=30, band_step=20, position=(256, 256, 256))
    keys = model.pixel_keys(cfg, (4096 * 8, 0, 0), 40)
    # distances 10, 30, 50, 70 at 8/256 brick per millimetre
    assert [model.key_fields(key)[0] for key in keys] == [1 + (10 * 8 >> 8), 1 + (30 * 8 >> 8),
                                                         1 + (50 * 8 >> 8), 1 + (70 * 8 >> 8)]


# ======================================================================
# Keys, roots and hash
# ======================================================================


def test_hash_sends_sibling_roots_apart():
    for root in range(0, 512, 2):
        assert model.slice_of_root(root) != model.slice_of_root(root + 1)
    assert model.slice_of_root(0b1_11_01_10_11) == (0b11 ^ 0b10 ^ 0b01 ^ 0b11 ^ 0b1)


def test_node_prefixes_share_by_level():
    first = model.make_key(0b0010110, 5, 9)
    second = model.make_key(0b0010111, 5, 9)
    third = model.make_key(0b0010010, 5, 9)
    assert model.node_prefixes(first) == model.node_prefixes(second)
    shared = [a == b for a, b in zip(model.node_prefixes(first), model.node_prefixes(third))]
    assert shared == [True, True, False, False]
    assert model.root_of(first) == (0b001 << 6) | (0 << 3) | 0


# ======================================================================
# Front end
# ======================================================================


def unit_config(**changes):
    values = dict(image_width=4, image_height=2, position=(1 << 14, 1 << 14, 1 << 14),
                  dir_origin=(4096, 0, 0))
    values.update(changes)
    return model.Config(**values)


def test_filter_drops_repeats_within_eight_keys():
    recent = model.RecentFilter()
    assert recent.offer(1)
    assert not recent.offer(1)
    for key in range(2, 10):
        assert recent.offer(key)
    assert recent.offer(1)


def test_short_frame_is_closed_by_the_next_start():
    front = model.FrontEnd()
    front.commit(unit_config())
    assert ('start',) in front.beat(beat_of(256, 0, 0, 0), True, True)
    events = front.beat(beat_of(512, 0, 0, 0), True, True)
    assert events[:3] == [('error',), ('eof',), ('start',)]


def test_beats_after_the_last_row_are_errors():
    front = model.FrontEnd()
    front.commit(unit_config(image_height=1))
    assert ('eof',) in front.beat(0, True, True)
    assert front.beat(beat_of(256, 0, 0, 0), False, True) == [('error',)]


def test_empty_frame_has_a_marker():
    block = model.Block()
    block.commit(unit_config(image_height=1))
    block.beat(0, True, True)
    assert len(block.frames) == 1 and block.frames[0].visits == []


# ======================================================================
# Pools
# ======================================================================


def fill_block(count):
    block = model.Block()
    block.commit(unit_config(image_height=1))
    block.beat(0, True, True)
    block.map.begin_frame()
    keys = [model.make_key(x, y, z) for x in range(48) for y in range(16) for z in range(16)][:count]
    block.map.segment(keys)
    block.map.end_frame()
    return block


def test_ids_run_dry_with_bounds():
    block = fill_block(model.BRICK_COUNT - 100)
    block.map.begin_frame()
    extra = [model.make_key(x, y, z) for x in range(64, 80) for y in range(16) for z in range(2)][:200]
    block.map.segment(extra)
    frame = block.map.end_frame()
    assert all(visit.kind == model.MAYBE for visit in frame.visits)
    assert frame.new_hi <= 100
    assert frame.new_lo >= 100 - 4 * model.BRICK_BUFFER


def test_free_list_empty_but_buffers_full_is_exact():
    block = fill_block(model.BRICK_COUNT - model.SLICES * model.BRICK_BUFFER)
    assert block.map.free.hi == 0
    assert all(buffer.lo == model.BRICK_BUFFER for buffer in block.map.buffer)
    target = 0
    keys = [model.make_key(x, y, z) for x in range(64, 128) for y in range(16) for z in range(16)
            if model.slice_of(model.make_key(x, y, z)) == target][:4]
    block.map.begin_frame()
    block.map.segment(keys)
    frame = block.map.end_frame()
    assert frame.new_lo == frame.new_hi == model.BRICK_BUFFER


# ======================================================================
# Free ID low-water mark and identifiers
# ======================================================================


def plane_keys(count, z=0):
    return [model.make_key(x, y, z) for y in range(16) for x in range(64)][:count]


def allocate_singly(block, keys):
    """One new brick a frame, so that each can be evicted by its key."""
    for key in keys:
        block.map.begin_frame()
        block.map.segment([key])
        block.map.end_frame()


def test_identifiers_of_release_1_1():
    assert model.ID_VALUE == 0x0BA10101
    assert model.IDCODE_VALUE == 0x20BA1001
    assert model.REG_MIN_FREE_IDS == 0x038
    assert model.CLEAR_MIN_REARM == 1 << 10
    assert not model.CLEAR_MIN_REARM & model.STATUS_STICKY


def test_min_free_follows_allocations_down():
    block = fill_block(0)
    assert block.min_free_ids() == block.free_ids() == model.Interval(6132, 6132)
    block.map.begin_frame()
    block.map.segment(plane_keys(512))
    block.map.end_frame()
    assert block.free_ids() == model.Interval(6132 - 512, 6132 - 512)
    assert block.min_free_ids() == block.free_ids()


def test_min_free_does_not_rise_with_evictions():
    block = fill_block(0)
    keys = plane_keys(40)
    allocate_singly(block, keys)
    for key in keys[:8]:
        assert block.evict(key)
    assert block.free_ids().lo == 6132 - 40 + 8
    assert block.min_free_ids() == model.Interval(6132 - 40, 6132 - 40)


def test_evictions_in_an_open_frame_leave_the_mark_alone():
    block = fill_block(0)
    keys = plane_keys(20)
    allocate_singly(block, keys)
    block.map.begin_frame()
    block.map.segment(keys[10:11])
    assert block.evict(keys[0])
    assert block.free_ids().lo == 6132 - 20
    block.map.end_frame()
    assert block.free_ids().lo == 6132 - 19
    assert block.min_free_ids().lo == 6132 - 20


def test_status_clear_bit_10_rearms_alone():
    block = fill_block(0)
    keys = plane_keys(30)
    allocate_singly(block, keys)
    for key in keys[:5]:
        block.evict(key)
    block.evict(keys[0])
    assert block.evict_miss and block.map_cleared

    # Sticky clears leave the mark, and the re-arm leaves the sticky bits
    block.status_clear(model.STATUS_MAP_CLEARED)
    assert block.min_free_ids().lo == 6132 - 30
    block.status_clear(model.CLEAR_MIN_REARM)
    assert block.min_free_ids() == block.free_ids() == model.Interval(6132 - 25, 6132 - 25)
    assert block.evict_miss

    # Both in one write
    block.evict(keys[5])
    block.status_clear(model.CLEAR_MIN_REARM | model.STATUS_EVICT_MISS)
    assert block.min_free_ids().lo == 6132 - 24 and not block.evict_miss


def test_every_initialization_rearms_at_the_full_count():
    for finish in ('map_clear', 'bist', 'core_reset'):
        block = fill_block(0)
        keys = plane_keys(100)
        allocate_singly(block, keys)
        block.evict(keys[0])
        getattr(block, finish)()
        assert block.min_free_ids() == block.free_ids() == model.Interval(6132, 6132), finish


def test_min_free_bounds_when_ids_run_dry():
    block = fill_block(model.BRICK_COUNT - 100)
    block.map.begin_frame()
    extra = [model.make_key(x, y, z) for x in range(64, 80) for y in range(16) for z in range(2)][:200]
    block.map.segment(extra)
    block.map.end_frame()
    assert block.min_free_ids() == block.free_ids()
    assert block.min_free_ids().lo == 0
