# ----------------------------------------------------------------------------
# test_tau_model.py  Directed tests of the reference model
# ----------------------------------------------------------------------------

import pathlib
import random
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

import tau_model as tau  # noqa: E402

SLICES = 8
UNITY = 16384
IDENTITY = [[UNITY, 0, 0], [0, UNITY, 0], [0, 0, UNITY]]
HALF_SCALE = [[UNITY // 2, 0, 0], [0, UNITY // 2, 0], [0, 0, UNITY // 2]]


def empty_lanes():
    return [[] for _ in range(SLICES)]


def keys_of(entries):
    return [tau.entry_key(entry) for entry in entries]


def entry_at(voxel, **fields):
    return tau.make_entry(tau.morton_encode(*voxel), **fields)


def load_by_range(model, entries, boundaries):
    """Place entries in the stored map of the slice that owns each key."""
    maps = [[] for _ in range(SLICES)]
    for entry in sorted(entries, key=tau.entry_key):
        maps[tau.dest(tau.entry_key(entry), boundaries)].append(entry)
    for slice_number, stored in enumerate(maps):
        model.load(slice_number, stored)
    return maps


# ----------------------------------------------------------------------------
# Identity transform
# ----------------------------------------------------------------------------


def test_identity_keeps_every_corner_voxel():
    corners = [0, 1, 511, 512, 600, 1022, 1023]
    for x in corners:
        for y in corners:
            for z in corners:
                assert tau.transform_voxel((x, y, z), IDENTITY, [0, 0, 0]) == (x, y, z)


def test_identity_keeps_every_key_through_a_frame():
    generator = random.Random(14)
    config = tau.Config()
    keys = sorted(set(generator.randrange(1 << tau.KEY_BITS) for _ in range(6000)))
    entries = [tau.make_entry(key, hits=3, flags=key & 0x3F) for key in keys]
    model = tau.TauModel(SLICES)
    maps = load_by_range(model, entries, config.boundaries)

    result = model.run_frame(config, empty_lanes())

    for slice_number in range(SLICES):
        assert keys_of(result.map_lanes[slice_number]) == keys_of(maps[slice_number])
        assert result.count(slice_number, "volume_drops") == 0
        assert result.count(slice_number, "received") == len(maps[slice_number])
    assert result.content_exact


def test_transform_rotates_about_voxel_centers():
    quarter_turn = [[0, -UNITY, 0], [UNITY, 0, 0], [0, 0, UNITY]]
    shift = [1024 * 256, 0, 0]
    for y in (0, 7, 512, 1023):
        assert tau.transform_voxel((5, y, 9), quarter_turn, shift) == (1023 - y, 5, 9)


def test_transform_floors_the_translation():
    assert tau.transform_voxel((10, 10, 10), IDENTITY, [128, -128, 127]) == (11, 10, 10)
    assert tau.transform_voxel((10, 10, 10), IDENTITY, [-129, -2560, 2559]) == (9, 0, 20)
    assert tau.transform_voxel((0, 0, 0), IDENTITY, [-129, 0, 0]) is None
    assert tau.transform_voxel((1023, 0, 0), IDENTITY, [128, 0, 0]) is None
    assert tau.transform_entry(entry_at((0, 5, 5), hits=4), tau.Config(translation=[-129, 0, 0])) is None


# ----------------------------------------------------------------------------
# Aging
# ----------------------------------------------------------------------------


@pytest.mark.parametrize("age_limit", [0, 1, 2, 15, 16, 17, 31])
def test_aging_at_limit(age_limit):
    config = tau.Config(age_limit=age_limit)
    model = tau.TauModel(SLICES)
    stored = [tau.make_entry(1000 + age, hits=1, age=age) for age in range(16)]
    model.load(0, stored)

    result = model.run_frame(config, empty_lanes())

    limit = min(age_limit, 16)
    expected = [tau.replace_fields(entry, age=age + 1) for age, entry in enumerate(stored) if age + 1 < limit]
    assert result.map_lanes[0] == expected
    assert result.count(0, "aged_drops") == 16 - len(expected)
    assert all(tau.entry_fields(entry)["age"] < limit for entry in result.map_lanes[0])


@pytest.mark.parametrize("age_limit, frames_kept", [(0, 0), (1, 0), (15, 14), (16, 15), (20, 15)])
def test_unmatched_entry_lives_until_its_limit(age_limit, frames_kept):
    config = tau.Config(age_limit=age_limit)
    model = tau.TauModel(SLICES)
    model.load(0, [tau.make_entry(77, hits=1)])

    survived = 0
    for _ in range(20):
        result = model.run_frame(config, empty_lanes())
        if not result.map_lanes[0]:
            break
        survived += 1
        assert tau.entry_fields(result.map_lanes[0][0])["age"] == survived
    assert survived == frames_kept


def test_match_clears_age_and_current_enters_at_zero():
    config = tau.Config()
    model = tau.TauModel(SLICES)
    model.load(0, [tau.make_entry(50, height=3, hits=10, age=9)])
    lanes = empty_lanes()
    lanes[0] = [tau.make_entry(50, height=8, hits=7, age=5), tau.make_entry(60, hits=1, age=12)]

    result = model.run_frame(config, lanes)

    assert result.map_lanes[0] == [tau.make_entry(50, height=8, hits=17), tau.make_entry(60, hits=1)]


# ----------------------------------------------------------------------------
# Two stored voxels moved to one
# ----------------------------------------------------------------------------


def two_voxels_to_one(age_limit, young_age, old_age):
    config = tau.Config(rotation=HALF_SCALE, age_limit=age_limit)
    young = entry_at((4, 6, 8), height=5, intensity=40, hits=200, age=young_age, flags=0x01)
    old = entry_at((5, 7, 9), height=9, intensity=30, hits=100, age=old_age, flags=0x04)
    assert tau.transform_entry(young, config) is not None
    assert tau.entry_key(tau.transform_entry(young, config)) == tau.entry_key(tau.transform_entry(old, config))
    return config, young, old


def test_two_voxels_combine_with_the_lower_age():
    config, young, old = two_voxels_to_one(15, 2, 14)
    model = tau.TauModel(SLICES)
    model.load(0, [young])
    model.load(1, [old])

    result = model.run_frame(config, empty_lanes())

    target = tau.entry_key(tau.transform_entry(young, config))
    owner = tau.dest(target, config.boundaries)
    assert result.map_lanes[owner] == [tau.make_entry(target, height=9, intensity=40, hits=255, age=3, flags=0x05)]
    assert result.count(owner, "received") == 2
    assert result.count(owner, "aged_drops") == 0


def test_two_voxels_both_too_old_drop_once():
    config, young, old = two_voxels_to_one(15, 14, 14)
    model = tau.TauModel(SLICES)
    model.load(0, [young, old])

    result = model.run_frame(config, empty_lanes())

    assert all(lane == [] for lane in result.map_lanes)
    assert sum(result.count(slice_number, "aged_drops") for slice_number in range(SLICES)) == 1


def test_two_voxels_then_match():
    config, young, old = two_voxels_to_one(15, 6, 11)
    model = tau.TauModel(SLICES)
    model.load(0, [young, old])
    target = tau.entry_key(tau.transform_entry(young, config))
    owner = tau.dest(target, config.boundaries)
    lanes = empty_lanes()
    lanes[owner] = [tau.make_entry(target, height=2, intensity=90, hits=1, age=3, flags=0x20)]

    result = model.run_frame(config, lanes)

    assert result.map_lanes[owner] == [tau.make_entry(target, height=9, intensity=90, hits=255, age=0, flags=0x25)]


# ----------------------------------------------------------------------------
# Empty streams and lane order
# ----------------------------------------------------------------------------


def test_empty_map_on_every_slice():
    config = tau.Config()
    model = tau.TauModel(SLICES)
    lanes = empty_lanes()
    lanes[2] = [tau.make_entry((2 << 27) + key, hits=1, age=7) for key in (5, 9, 100)]

    result = model.run_frame(config, lanes)

    assert result.map_lanes[2] == [tau.make_entry((2 << 27) + key, hits=1) for key in (5, 9, 100)]
    assert all(result.map_lanes[slice_number] == [] for slice_number in range(SLICES) if slice_number != 2)
    assert all(result.count(slice_number, "read_count") == 0 for slice_number in range(SLICES))
    assert result.largest_map == 0
    assert result.cycle_bound == 3 + 400


def test_empty_range_and_empty_lane():
    config = tau.Config()
    model = tau.TauModel(SLICES)
    model.load(1, [tau.make_entry((1 << 27) + 1, hits=2)])
    lanes = empty_lanes()
    lanes[4] = [tau.make_entry((4 << 27) + 3, hits=1)]

    result = model.run_frame(config, lanes)

    assert result.map_lanes[1] == [tau.make_entry((1 << 27) + 1, hits=2, age=1)]
    assert result.map_lanes[4] == [tau.make_entry((4 << 27) + 3, hits=1)]
    for slice_number in (0, 2, 3, 5, 6, 7):
        assert result.map_lanes[slice_number] == []
        assert result.counts[slice_number] == [0] * len(tau.COUNT_NAMES)


def test_out_of_order_last_entry():
    config = tau.Config()
    model = tau.TauModel(SLICES)
    base = 3 << 27
    lanes = empty_lanes()
    lanes[3] = [tau.make_entry(base + 10), tau.make_entry(base + 30), tau.make_entry(base + 20)]

    result = model.run_frame(config, lanes)

    assert keys_of(result.map_lanes[3]) == [base + 10, base + 30]
    assert result.count(3, "current_count") == 2
    assert result.count(3, "order_drops") == 1
    assert result.order_error


def test_dropped_entry_does_not_move_the_last_key():
    config = tau.Config()
    model = tau.TauModel(SLICES)
    base = 3 << 27
    lanes = empty_lanes()
    lanes[3] = [tau.make_entry(base + key) for key in (10, 30, 20, 25, 30, 31)]

    result = model.run_frame(config, lanes)

    assert keys_of(result.map_lanes[3]) == [base + 10, base + 30, base + 31]
    assert result.count(3, "order_drops") == 3


def test_entry_outside_its_range_is_an_order_drop():
    config = tau.Config()
    model = tau.TauModel(SLICES)
    lanes = empty_lanes()
    lanes[5] = [tau.make_entry((4 << 27) + 1), tau.make_entry((5 << 27) + 1), tau.make_entry(6 << 27)]

    result = model.run_frame(config, lanes)

    assert keys_of(result.map_lanes[5]) == [(5 << 27) + 1]
    assert result.count(5, "order_drops") == 2


def test_order_drops_saturate():
    config = tau.Config()
    model = tau.TauModel(SLICES)
    lanes = empty_lanes()
    lanes[0] = [tau.make_entry(1)] * 70000

    result = model.run_frame(config, lanes)

    assert result.count(0, "order_drops") == tau.COUNT_MAX
    assert result.count(0, "current_count") == 1


# ----------------------------------------------------------------------------
# Overflow
# ----------------------------------------------------------------------------


def test_merge_overflow_drops_the_highest_keys_from_both():
    config = tau.Config(age_limit=16)
    model = tau.TauModel(SLICES)
    stored = [tau.make_entry(2 * index + 2, hits=1) for index in range(2000)]
    current = [tau.make_entry(3801 + 2 * index, hits=1) for index in range(100)]
    model.load(0, stored)
    lanes = empty_lanes()
    lanes[0] = current

    result = model.run_frame(config, lanes)

    every_key = sorted(keys_of(stored) + keys_of(current))
    assert keys_of(result.map_lanes[0]) == every_key[:2048]
    dropped = set(every_key[2048:])
    assert dropped & set(keys_of(stored))
    assert dropped & set(keys_of(current))
    assert result.count(0, "merge_drops") == 52
    assert result.count(0, "output_count") == 2048
    assert result.count(0, "map_count") == 2048
    assert result.merge_overflow

    # The stored map is what the lane carried
    following = model.run_frame(config, empty_lanes())
    assert following.count(0, "read_count") == 2048
    assert keys_of(following.map_lanes[0]) == every_key[:2048]


def test_receive_overflow_keeps_counts_exact():
    config = tau.Config(rotation=[[0, 0, 0], [0, 0, 0], [0, 0, 0]], translation=[256, 0, 0])
    model = tau.TauModel(SLICES)
    for slice_number in range(SLICES):
        model.load(slice_number, [tau.make_entry((slice_number << 27) + index) for index in range(400)])
    lanes = empty_lanes()
    lanes[0] = [tau.make_entry(0)]

    result = model.run_frame(config, lanes)

    assert result.receive_overflow
    assert result.receive_overflow_exact
    assert not result.content_exact
    assert result.count(0, "received") == 2048
    assert result.count(0, "receive_drops") == 8 * 400 - 2048
    assert result.exact_counts[0] == {1, 2, 3, 4, 5, 6}
    assert result.exact_counts[1] == set(range(10))

    following = model.run_frame(tau.Config(), lanes)
    assert not following.content_exact
    assert following.exact_counts[0] == {5, 6}


def test_reset_restores_a_known_state():
    model = tau.TauModel(SLICES)
    model.known = False
    model.reset()
    result = model.run_frame(tau.Config(), empty_lanes())
    assert result.content_exact


# ----------------------------------------------------------------------------
# Boundaries
# ----------------------------------------------------------------------------


def test_boundaries_not_ascending():
    boundaries = [5 << 27, 1 << 27, 6 << 27, 1 << 27, 0, 7 << 27, 3 << 27]
    assert tau.dest(0, boundaries) == 1
    assert tau.dest((1 << 27) - 1, boundaries) == 1
    assert tau.dest(1 << 27, boundaries) == 3
    assert tau.dest((5 << 27) + 2, boundaries) == 5
    assert tau.dest(tau.KEY_MASK, boundaries) == 7

    config = tau.Config(boundaries=boundaries)
    model = tau.TauModel(SLICES)
    stored = [tau.make_entry(key, hits=1) for key in (7, 1 << 27, (4 << 27) + 9, (6 << 27) + 1, 7 << 27)]
    model.load(2, stored)
    lanes = empty_lanes()
    lanes[0] = [tau.make_entry(5)]
    lanes[3] = [tau.make_entry((2 << 27) + 4), tau.make_entry((1 << 27) + 8)]

    result = model.run_frame(config, lanes)

    assert keys_of(result.map_lanes[1]) == [7]
    assert keys_of(result.map_lanes[3]) == [1 << 27, (2 << 27) + 4]
    assert keys_of(result.map_lanes[4]) == [(4 << 27) + 9]
    assert keys_of(result.map_lanes[6]) == [(6 << 27) + 1]
    assert keys_of(result.map_lanes[7]) == [7 << 27]
    assert result.map_lanes[0] == []
    assert result.count(0, "order_drops") == 1
    assert result.count(3, "order_drops") == 1


# ----------------------------------------------------------------------------
# Read order, sort and bound
# ----------------------------------------------------------------------------


@pytest.mark.parametrize("count", [0, 1, 7, 8, 9, 2047, 2048])
def test_strided_order_visits_each_address_once(count):
    order = tau.strided_order(count)
    assert sorted(order) == list(range(count))


def test_strided_order_takes_every_eighth_in_turn():
    order = tau.strided_order(2048)
    for start in range(0, 2048, 8):
        assert [address // 256 for address in order[start : start + 8]] == list(range(8))


def test_radix_sort_matches_a_stable_sort():
    generator = random.Random(5)
    pool = [generator.randrange(1 << tau.KEY_BITS) for _ in range(500)]
    entries = [tau.make_entry(generator.choice(pool), hits=index & 0xFF) for index in range(2048)]
    assert tau.radix_sort(entries) == sorted(entries, key=tau.entry_key)


def test_cycle_bound():
    assert tau.frame_cycle_bound(2048, 2048) == 7 * 2048 + 2048 + 400
    assert tau.frame_cycle_bound(0, 0) == 400


def test_slice_count_outside_its_range_is_refused():
    with pytest.raises(ValueError):
        tau.TauModel(4)
    with pytest.raises(ValueError):
        tau.TauModel(9)


def test_selftest_passes():
    assert tau.main(["--selftest"]) == 0
