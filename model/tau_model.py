#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# tau_model.py  Reference model of Windflower-TAU frames
# ----------------------------------------------------------------------------

import argparse
import sys
from dataclasses import dataclass, field

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

ENTRY_BITS = 64
ENTRY_MASK = (1 << ENTRY_BITS) - 1
KEY_BITS = 30
KEY_LSB = 34
KEY_MASK = (1 << KEY_BITS) - 1
VOXEL_MAX = 1023
RUN_DEPTH = 2048
COUNT_MAX = 0xFFFF
SLICES_MIN = 5
SLICES_MAX = 8
DIGIT_BITS = 6
SORT_PASSES = 5
STRIDE_WAYS = 8
HITS_MAX = 255
AGE_LIMIT_MAX = 16
BOUND_OVERHEAD = 400

COUNT_NAMES = (
    "map_count",
    "read_count",
    "volume_drops",
    "received",
    "receive_drops",
    "current_count",
    "order_drops",
    "aged_drops",
    "merge_drops",
    "output_count",
)

# Counts that depend on the lane input and the configuration alone stay exact
# when the stored maps are not known.
LANE_COUNTS = frozenset((5, 6))

# Counts that depend on which entries a slice kept on a receive overflow.
MERGE_COUNTS = frozenset((0, 7, 8, 9))

# ----------------------------------------------------------------------------
# Entry fields
# ----------------------------------------------------------------------------


def make_entry(key, height=0, intensity=0, hits=0, age=0, flags=0):
    for name, value, bits in (
        ("key", key, KEY_BITS),
        ("height", height, 8),
        ("intensity", intensity, 8),
        ("hits", hits, 8),
        ("age", age, 4),
        ("flags", flags, 6),
    ):
        if not 0 <= value < (1 << bits):
            raise ValueError(f"{name} {value} does not fit {bits} bits")
    return (key << KEY_LSB) | (height << 26) | (intensity << 18) | (hits << 10) | (age << 6) | flags


def entry_key(entry):
    return (entry >> KEY_LSB) & KEY_MASK


def entry_fields(entry):
    return {
        "key": entry_key(entry),
        "height": (entry >> 26) & 0xFF,
        "intensity": (entry >> 18) & 0xFF,
        "hits": (entry >> 10) & 0xFF,
        "age": (entry >> 6) & 0xF,
        "flags": entry & 0x3F,
    }


def replace_fields(entry, **changes):
    fields = entry_fields(entry)
    fields.update(changes)
    return make_entry(**fields)


# ----------------------------------------------------------------------------
# Morton key
# ----------------------------------------------------------------------------


def morton_encode(x, y, z):
    key = 0
    for bit in range(10):
        key |= ((x >> bit) & 1) << (3 * bit)
        key |= ((y >> bit) & 1) << (3 * bit + 1)
        key |= ((z >> bit) & 1) << (3 * bit + 2)
    return key


def morton_decode(key):
    voxel = [0, 0, 0]
    for bit in range(10):
        for axis in range(3):
            voxel[axis] |= ((key >> (3 * bit + axis)) & 1) << bit
    return tuple(voxel)


# ----------------------------------------------------------------------------
# Configuration
# ----------------------------------------------------------------------------


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def reset_boundaries():
    return [(index + 1) << 27 for index in range(SLICES_MAX - 1)]


@dataclass
class Config:
    """Working configuration of one frame, as raw register values."""

    rotation: list = field(default_factory=lambda: [[16384, 0, 0], [0, 16384, 0], [0, 0, 16384]])
    translation: list = field(default_factory=lambda: [0, 0, 0])
    boundaries: list = field(default_factory=reset_boundaries)
    age_limit: int = 15

    def check(self, slices):
        if len(self.rotation) != 3 or any(len(row) != 3 for row in self.rotation):
            raise ValueError("rotation must be 3 x 3")
        for row in self.rotation:
            for value in row:
                if not -(1 << 15) <= value < (1 << 15):
                    raise ValueError(f"rotation coefficient {value} is not signed Q2.14")
        if len(self.translation) != 3:
            raise ValueError("translation must have 3 values")
        for value in self.translation:
            if not -(1 << 19) <= value < (1 << 19):
                raise ValueError(f"translation {value} is not signed Q12.8")
        if len(self.boundaries) < slices - 1:
            raise ValueError(f"{slices} slices need {slices - 1} boundaries")
        for value in self.boundaries[: slices - 1]:
            if not 0 <= value <= KEY_MASK:
                raise ValueError(f"boundary {value} does not fit 30 bits")
        if not 0 <= self.age_limit < 32:
            raise ValueError(f"age limit {self.age_limit} does not fit 5 bits")

    @classmethod
    def from_registers(cls, rotation_words, translation_words, boundary_words, age_limit_word):
        rotation = [[to_signed(rotation_words[3 * row + column], 16) for column in range(3)] for row in range(3)]
        translation = [to_signed(word, 20) for word in translation_words]
        boundaries = [word & KEY_MASK for word in boundary_words]
        return cls(rotation, translation, boundaries, age_limit_word & 0x1F)


# ----------------------------------------------------------------------------
# Transform and destination
# ----------------------------------------------------------------------------


def transform_voxel(voxel, rotation, translation):
    """Return the new voxel, or None when it leaves 0..1023 on any axis."""
    result = []
    for row in range(3):
        accumulator = 128 * translation[row]
        for column in range(3):
            accumulator += rotation[row][column] * (2 * voxel[column] + 1)

        # Python's >> on a negative int is an arithmetic shift, so it floors.
        value = accumulator >> 15
        if value < 0 or value > VOXEL_MAX:
            return None
        result.append(value)
    return tuple(result)


def transform_entry(entry, config):
    voxel = transform_voxel(morton_decode(entry_key(entry)), config.rotation, config.translation)
    if voxel is None:
        return None
    key = morton_encode(*voxel)
    return (entry & ((1 << KEY_LSB) - 1)) | (key << KEY_LSB)


def dest(key, boundaries):
    return sum(1 for boundary in boundaries if boundary <= key)


def strided_order(count):
    """Addresses of the stored map in the order in which distribute reads them."""
    stride = -(-count // STRIDE_WAYS)
    order = []
    for step in range(stride):
        for way in range(STRIDE_WAYS):
            address = way * stride + step
            if address < count:
                order.append(address)
    return order


# ----------------------------------------------------------------------------
# Sort, combine and merge
# ----------------------------------------------------------------------------


def radix_sort(entries):
    """Stable LSD radix sort on the key, five passes of 6-bit digits."""
    run = list(entries)
    for digit in range(SORT_PASSES):
        shift = KEY_LSB + DIGIT_BITS * digit
        buckets = [[] for _ in range(1 << DIGIT_BITS)]
        for entry in run:
            buckets[(entry >> shift) & ((1 << DIGIT_BITS) - 1)].append(entry)
        run = [entry for bucket in buckets for entry in bucket]
    return run


def combine_pair(first, second, age):
    a = entry_fields(first)
    b = entry_fields(second)
    return make_entry(
        a["key"],
        max(a["height"], b["height"]),
        max(a["intensity"], b["intensity"]),
        min(a["hits"] + b["hits"], HITS_MAX),
        age,
        a["flags"] | b["flags"],
    )


def combine_equal(run):
    """Fold equal keys of a sorted run into one entry with the lower age."""
    combined = []
    for entry in run:
        if combined and entry_key(combined[-1]) == entry_key(entry):
            age = min(entry_fields(combined[-1])["age"], entry_fields(entry)["age"])
            combined[-1] = combine_pair(combined[-1], entry, age)
        else:
            combined.append(entry)
    return combined


def check_lane(lane, slice_number, boundaries):
    """Split a current lane into accepted entries and a count of order drops."""
    accepted = []
    drops = 0
    last_key = None
    for entry in lane:
        key = entry_key(entry)
        in_order = last_key is None or key > last_key
        if in_order and dest(key, boundaries) == slice_number:
            accepted.append(entry)
            last_key = key
        else:
            drops += 1
    return accepted, drops


def merge(run, current, age_limit):
    """Merge a combined sorted run with accepted current entries.

    Returns every output entry, before the 2,048-entry limit, and the count of
    stored entries dropped by age.
    """
    limit = min(age_limit, AGE_LIMIT_MAX)
    outputs = []
    aged_drops = 0
    run_index = 0
    current_index = 0
    while run_index < len(run) or current_index < len(current):
        run_key = entry_key(run[run_index]) if run_index < len(run) else None
        current_key = entry_key(current[current_index]) if current_index < len(current) else None

        # Stored entry only
        if current_key is None or (run_key is not None and run_key < current_key):
            new_age = entry_fields(run[run_index])["age"] + 1
            if new_age >= limit:
                aged_drops += 1
            else:
                outputs.append(replace_fields(run[run_index], age=new_age))
            run_index += 1

        # Current entry only
        elif run_key is None or current_key < run_key:
            outputs.append(replace_fields(current[current_index], age=0))
            current_index += 1

        # Match
        else:
            outputs.append(combine_pair(run[run_index], current[current_index], 0))
            run_index += 1
            current_index += 1
    return outputs, aged_drops


def frame_cycle_bound(largest_map, largest_current):
    """Cycle bound of a frame with balanced ranges."""
    return 7 * largest_map + largest_current + BOUND_OVERHEAD


# ----------------------------------------------------------------------------
# Frame model
# ----------------------------------------------------------------------------


@dataclass
class FrameResult:
    map_lanes: list
    counts: list
    exact_counts: list
    receive_overflow: bool
    receive_overflow_exact: bool
    order_error: bool
    merge_overflow: bool
    merge_overflow_exact: bool
    content_exact: bool
    largest_map: int
    largest_current: int

    @property
    def cycle_bound(self):
        return frame_cycle_bound(self.largest_map, self.largest_current)

    def count(self, slice_number, name):
        return self.counts[slice_number][COUNT_NAMES.index(name)]


def saturate(value):
    return min(value, COUNT_MAX)


class TauModel:
    """Stored maps of every slice, carried from frame to frame."""

    def __init__(self, slices=SLICES_MAX):
        if not SLICES_MIN <= slices <= SLICES_MAX:
            raise ValueError(f"SLICES must be {SLICES_MIN} to {SLICES_MAX}, not {slices}")
        self.slices = slices
        self.reset()

    def reset(self):
        self.stored = [[] for _ in range(self.slices)]
        self.known = True

    def bist_clear(self):
        self.reset()

    def load(self, slice_number, entries):
        """Set a stored map directly, for directed cases; entries must ascend."""
        entries = list(entries)
        if len(entries) > RUN_DEPTH:
            raise ValueError("a stored map holds at most 2,048 entries")
        keys = [entry_key(entry) for entry in entries]
        if any(later <= earlier for earlier, later in zip(keys, keys[1:])):
            raise ValueError("a stored map must hold strictly ascending keys")
        self.stored[slice_number] = entries

    def run_frame(self, config, current_lanes):
        config.check(self.slices)
        if len(current_lanes) != self.slices:
            raise ValueError(f"expected {self.slices} current lanes")
        for lane in current_lanes:
            for entry in lane:
                if not 0 <= entry <= ENTRY_MASK:
                    raise ValueError(f"entry {entry:#x} does not fit 64 bits")
        boundaries = config.boundaries[: self.slices - 1]
        counts = [[0] * len(COUNT_NAMES) for _ in range(self.slices)]

        # Distribute
        orders = [strided_order(len(self.stored[slice_number])) for slice_number in range(self.slices)]
        arrivals = [[] for _ in range(self.slices)]
        for step in range(max((len(order) for order in orders), default=0)):
            for source in range(self.slices):
                if step >= len(orders[source]):
                    continue
                moved = transform_entry(self.stored[source][orders[source][step]], config)
                if moved is None:
                    counts[source][2] += 1
                else:
                    arrivals[dest(entry_key(moved), boundaries)].append(moved)
        for slice_number in range(self.slices):
            counts[slice_number][1] = len(self.stored[slice_number])
            counts[slice_number][3] = min(len(arrivals[slice_number]), RUN_DEPTH)
            counts[slice_number][4] = max(len(arrivals[slice_number]) - RUN_DEPTH, 0)

        # Sort and merge
        map_lanes = []
        new_stored = []
        for slice_number in range(self.slices):
            run = combine_equal(radix_sort(arrivals[slice_number][:RUN_DEPTH]))
            current, order_drops = check_lane(current_lanes[slice_number], slice_number, boundaries)
            outputs, aged_drops = merge(run, current, config.age_limit)
            kept = outputs[:RUN_DEPTH]
            counts[slice_number][0] = len(kept)
            counts[slice_number][5] = len(current)
            counts[slice_number][6] = order_drops
            counts[slice_number][7] = aged_drops
            counts[slice_number][8] = len(outputs) - len(kept)
            counts[slice_number][9] = len(kept)
            map_lanes.append(kept)
            new_stored.append(kept)
        counts = [[saturate(value) for value in row] for row in counts]

        # Which results are exact
        overflowed = [len(arrivals[slice_number]) > RUN_DEPTH for slice_number in range(self.slices)]
        exact_counts = []
        for slice_number in range(self.slices):
            if not self.known:
                exact_counts.append(set(LANE_COUNTS))
            elif overflowed[slice_number]:
                exact_counts.append(set(range(len(COUNT_NAMES))) - MERGE_COUNTS)
            else:
                exact_counts.append(set(range(len(COUNT_NAMES))))
        content_exact = self.known and not any(overflowed)
        result = FrameResult(
            map_lanes=map_lanes,
            counts=counts,
            exact_counts=exact_counts,
            receive_overflow=any(overflowed),
            receive_overflow_exact=self.known,
            order_error=any(row[6] for row in counts),
            merge_overflow=any(row[8] for row in counts),
            merge_overflow_exact=content_exact,
            content_exact=content_exact,
            largest_map=max(max(row[1], row[3]) for row in counts),
            largest_current=max(len(lane) for lane in current_lanes),
        )
        self.stored = new_stored
        self.known = content_exact
        return result


# ----------------------------------------------------------------------------
# Directed cases
# ----------------------------------------------------------------------------


def spread_map(slices, per_slice, boundaries):
    """Ascending entries spread evenly over each key range."""
    edges = [0] + list(boundaries[: slices - 1]) + [KEY_MASK + 1]
    maps = []
    for slice_number in range(slices):
        low = edges[slice_number]
        high = edges[slice_number + 1]
        step = max((high - low) // (per_slice + 1), 1)
        keys = [low + step * (index + 1) for index in range(per_slice) if low + step * (index + 1) < high]
        maps.append([make_entry(key, hits=1) for key in keys])
    return maps


def selftest_identity():
    model = TauModel()
    config = Config()
    maps = spread_map(8, 300, config.boundaries)
    for slice_number, entries in enumerate(maps):
        model.load(slice_number, entries)
    result = model.run_frame(config, [[] for _ in range(8)])
    expected = [[replace_fields(entry, age=1) for entry in entries] for entries in maps]
    assert result.map_lanes == expected, "identity moved a key"
    assert all(row[2] == 0 and row[4] == 0 for row in result.counts), "identity dropped entries"


def selftest_transform():
    rotation = [[0, -16384, 0], [16384, 0, 0], [0, 0, 16384]]
    translation = [1024 * 256, 0, 0]
    assert transform_voxel((5, 7, 9), rotation, translation) == (1016, 5, 9)
    identity = [[16384, 0, 0], [0, 16384, 0], [0, 0, 16384]]
    assert transform_voxel((600, 0, 1023), identity, [0, 0, 0]) == (600, 0, 1023)
    assert transform_voxel((10, 10, 10), identity, [128, -128, 127]) == (11, 10, 10)
    assert transform_voxel((0, 0, 0), identity, [-129, 0, 0]) is None
    assert transform_voxel((1023, 0, 0), identity, [128, 0, 0]) is None


def selftest_dest():
    assert dest(0, reset_boundaries()) == 0
    assert dest((3 << 27) + 5, reset_boundaries()) == 3
    assert dest(KEY_MASK, reset_boundaries()) == 7
    assert dest(100, [200, 50, 100, 300, 0, 7, KEY_MASK]) == 4


def selftest_strided():
    assert strided_order(10) == [0, 2, 4, 6, 8, 1, 3, 5, 7, 9]
    assert strided_order(0) == []
    assert sorted(strided_order(2048)) == list(range(2048))


def selftest_sort():
    entries = [make_entry((index * 7919) % 1000003 & KEY_MASK, hits=index & 0xFF) for index in range(2000)]
    assert radix_sort(entries) == sorted(entries, key=entry_key)


def selftest_merge():
    run = [make_entry(10, 5, 5, 200, 3, 1), make_entry(20, age=14), make_entry(30, age=2)]
    current = [make_entry(10, 9, 1, 100, 7, 2), make_entry(25, 1, 1, 1, 9, 0)]
    outputs, aged_drops = merge(run, current, 15)
    assert outputs == [make_entry(10, 9, 5, 255, 0, 3), make_entry(25, 1, 1, 1, 0, 0), make_entry(30, age=3)]
    assert aged_drops == 1


SELFTESTS = (
    selftest_transform,
    selftest_dest,
    selftest_strided,
    selftest_sort,
    selftest_merge,
    selftest_identity,
)


def run_selftests():
    failures = 0
    for test in SELFTESTS:
        try:
            test()
            print(f"PASS {test.__name__}")
        except AssertionError as error:
            failures += 1
            print(f"FAIL {test.__name__}: {error}")
    print(f"{len(SELFTESTS) - failures} of {len(SELFTESTS)} directed cases passed")
    return failures == 0


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------


def main(arguments=None):
    parser = argparse.ArgumentParser(description="Windflower-TAU reference model")
    parser.add_argument("--selftest", action="store_true", help="run the built-in directed cases")
    options = parser.parse_args(arguments)
    if not options.selftest:
        parser.print_help()
        return 2
    return 0 if run_selftests() else 1


if __name__ == "__main__":
    sys.exit(main())
