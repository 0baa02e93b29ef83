import filecmp
import os
import random
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases  # noqa: E402
from vds_model import (  # noqa: E402
    FULL, MAP_CHILDREN, MAPPED, OP_MAX, OP_SUM, PROBE, ROWS, SLOTS, TUSER_COORD, TUSER_MAP,
    bank_and_row, child_tdata, key_coords, key_hash, parent_key, run_tile,
)


def keys_at(bank, row, count, skip=()):
    found = []
    for key in range(1 << 20):
        if key not in skip and bank_and_row(key) == (bank, row):
            found.append(key)
            if len(found) == count:
                return found
    raise AssertionError("no keys found")


def beat(key, features):
    px, py, pz = key_coords(key)
    return child_tdata(2 * px, 2 * py + 1, 2 * pz, features)


def entries(result):
    values = []
    for tuser, tdata, _ in result.map_beats:
        if tuser == TUSER_MAP:
            values += [(tdata >> (16 * e)) & 0xFFFF for e in range(4)]
    return values


def row_of(result, index):
    tdata = result.feat_beats[index][0]
    return [(tdata >> (16 * k)) & 0xFFFF for k in range(16)]


class HashTest(unittest.TestCase):
    def test_single_bits(self):
        # worked by hand from bit 0 and bit 32 of each matrix row
        self.assertEqual(key_hash(1), 0x338)
        self.assertEqual(key_hash(1 << 32), 0x77B)
        self.assertEqual(bank_and_row(1), (0, 0xCE))

    def test_parent_key(self):
        self.assertEqual(parent_key(5, 7, 9), 4 << 22 | 3 << 11 | 2)
        self.assertEqual(parent_key(4095, 0, 1), 0x7FF)


class TileTest(unittest.TestCase):
    def test_insert_and_hit(self):
        result = run_tile([child_tdata(10, 20, 30, [3] * 16), child_tdata(11, 21, 31, [-5] * 16)],
                          OP_SUM, 4)
        self.assertEqual(result.parents, 1)
        self.assertEqual(row_of(result, 0), [0xFFFE] * 16)
        self.assertEqual(entries(result), [0, 0, 0xFFFF, 0xFFFF])
        self.assertTrue(result.mapped[0][1].new)
        self.assertFalse(result.mapped[1][1].new)

    def test_new_parent_is_sign_extended(self):
        result = run_tile([child_tdata(0, 0, 0, [-1, -128, 127, 0] * 4)], OP_MAX, 4)
        self.assertEqual(row_of(result, 0), [0xFFFF, 0xFF80, 0x007F, 0x0000] * 4)

    def test_max_with_negatives(self):
        beats = [child_tdata(2, 2, 2, [-100] * 16), child_tdata(3, 2, 2, [-128] * 8 + [-3] * 8)]
        result = run_tile(beats, OP_MAX, 4)
        self.assertEqual(row_of(result, 0), [0xFF9C] * 8 + [0xFFFD] * 8)

    def test_saturation(self):
        beats = [child_tdata(8, 8, 8, [127] * 8 + [-128] * 8)] * 300
        beats.append(child_tdata(8, 8, 8, [-1] * 4 + [0] * 8 + [1] * 4))
        result = run_tile(beats, OP_SUM, 4)
        self.assertEqual(row_of(result, 0), [0x7FFE] * 4 + [0x7FFF] * 4 + [0x8000] * 4 + [0x8001] * 4)

    def test_probe_into_next_row(self):
        keys = keys_at(1, 7, 3)
        result = run_tile([beat(key, [1] * 16) for key in keys], OP_SUM, 1)
        rows = [lookup.row for _, lookup in result.mapped]
        self.assertEqual(rows, [7, 7, 8])
        self.assertEqual(result.banks[1].rows[8][0], (keys[2], 2))
        self.assertEqual(entries(result), [0, 1, 2, 0xFFFF])

    def test_probe_wraps_to_row_zero(self):
        keys = keys_at(0, ROWS - 1, 3)
        result = run_tile([beat(key, [1] * 16) for key in keys], OP_SUM, 1)
        self.assertEqual(result.mapped[2][1].row, 0)

    def test_probe_drop(self):
        keys = keys_at(2, 100, 3) + keys_at(2, 101, 1)
        beats = [beat(key, [1] * 16) for key in keys] + [beat(keys[2], [1] * 16)]
        result = run_tile(beats, OP_SUM, 0)
        statuses = [lookup.status for _, lookup in result.mapped]
        self.assertEqual(statuses, [MAPPED, MAPPED, PROBE, MAPPED, PROBE])
        self.assertEqual(entries(result), [0, 1, 0x87FF, 2, 0x87FF, 0xFFFF, 0xFFFF, 0xFFFF])
        self.assertEqual(result.dropped, 2)

    def test_full_drop(self):
        keys = [keys_at(3, row, 1)[0] for row in range(ROWS)]
        spare = keys_at(3, 5, 1, skip=keys)[0]
        beats = [beat(key, [1] * 16) for key in keys]
        beats += [beat(spare, [1] * 16), beat(keys[9], [2] * 16)]
        result = run_tile(beats, OP_SUM, 4)
        self.assertEqual(result.parents_per_bank, [0, 0, 0, SLOTS])
        self.assertEqual(result.mapped[SLOTS][1].status, FULL)
        self.assertEqual(entries(result)[SLOTS:], [0x47FF, 9, 0xFFFF, 0xFFFF])
        self.assertEqual(row_of(result, 9), [3] * 16)
        self.assertEqual(result.banks[3].rows[5][1], None)

    def test_dense_index_across_banks(self):
        high = keys_at(2, 40, 1)[0]
        low = keys_at(0, 40, 1)[0]
        middle = keys_at(2, 41, 1)[0]
        beats = [beat(high, [1] * 16), beat(low, [2] * 16), beat(middle, [3] * 16)]
        result = run_tile(beats, OP_MAX, 4)
        self.assertEqual(entries(result), [1, 0, 2, 0xFFFF])
        self.assertEqual([row_of(result, i)[0] for i in range(3)], [2, 1, 3])
        coords = [tdata for tuser, tdata, _ in result.map_beats if tuser == TUSER_COORD]
        px, py, pz = key_coords(low)
        self.assertEqual(coords[0], pz << 32 | py << 16 | px)
        self.assertEqual([last for *_, last in result.map_beats], [False] * 3 + [True])
        self.assertEqual([last for _, last in result.feat_beats], [False, False, True])

    def test_padding(self):
        beats = [child_tdata(2 * i, 0, 0, [0] * 16) for i in range(5)]
        result = run_tile(beats, OP_SUM, 4)
        last = result.map_beats[-1]
        self.assertEqual(last, (TUSER_MAP, 0xFFFF_FFFF_FFFF_0000 | 4, True))

    def test_map_overflow(self):
        beats = [child_tdata(2 * (i % 16), 0, 0, [1] * 16) for i in range(MAP_CHILDREN)]
        beats += [child_tdata(0, 0, 0, [100] * 16), child_tdata(0, 0, 600, [100] * 16)]
        result = run_tile(beats, OP_SUM, 4)
        self.assertEqual(result.overflow, 2)
        self.assertEqual(result.parents, 16)
        self.assertEqual(row_of(result, 0), [MAP_CHILDREN // 16] * 16)
        self.assertEqual(len(entries(result)), MAP_CHILDREN)
        self.assertEqual(len(result.map_beats), 16 + MAP_CHILDREN // 4)
        self.assertTrue(result.map_beats[-1][2])


class BuilderTest(unittest.TestCase):
    def test_slots_follow_the_model(self):
        # the directed patterns pick feature pairs from the builder's own slot count
        rng = random.Random(5)
        builder = gen_cases.TileBuilder(rng, gen_cases.KeyPool(rng), OP_SUM, 0)
        row = builder.row(1)
        keys = [builder.key(1, row) for _ in range(3)]
        builder.child(keys[0], expect=(MAPPED, True, 0))
        builder.child(keys[1], expect=(MAPPED, True, 0))
        builder.child(keys[2], expect=(PROBE, False, 0))
        later = builder.key(1, builder.row(1))
        builder.child(later, expect=(MAPPED, True, 0))

        tile = builder.tile
        result = run_tile([tdata for _, tdata in tile.children], tile.op, tile.probe_limit)
        self.assertEqual(result.mapped[3][1].slot, builder.slot_of[later])
        self.assertEqual(builder.slot_of[later], 2)
        self.assertNotIn(keys[2], builder.slot_of)


class CaseFileTest(unittest.TestCase):
    def test_generator_is_deterministic(self):
        with tempfile.TemporaryDirectory() as first, tempfile.TemporaryDirectory() as second:
            gen_cases.generate(first, os.path.join(first, "summary.txt"))
            gen_cases.generate(second, os.path.join(second, "summary.txt"))
            compare = filecmp.dircmp(first, second)
            self.assertEqual(compare.left_only + compare.right_only, [])
            for case in gen_cases.CASES:
                names = sorted(os.listdir(os.path.join(first, case)))
                self.assertEqual(names, ["children.hex", "count.hex", "feat.hex", "map.hex", "tiles.hex"])
                match, mismatch, errors = filecmp.cmpfiles(
                    os.path.join(first, case), os.path.join(second, case), names, shallow=False)
                self.assertEqual(mismatch + errors, [], case)
                self.check_formats(os.path.join(first, case))

    def check_formats(self, directory):
        lines = {}
        for name, width in (("children.hex", 49), ("tiles.hex", 32), ("feat.hex", 65),
                            ("map.hex", 17), ("count.hex", 32)):
            with open(os.path.join(directory, name)) as handle:
                text = handle.read().splitlines()
            self.assertEqual(text[0], gen_cases.HEADER.strip())
            for line in text[1:]:
                self.assertRegex(line, f"^[0-9a-f]{{{width}}}$")
            lines[name] = [int(line, 16) for line in text[1:]]

        count = lines["count.hex"][0]
        self.assertEqual(count >> 96, len(lines["tiles.hex"]))
        self.assertEqual((count >> 64) & 0xFFFFFFFF, len(lines["children.hex"]))
        self.assertEqual((count >> 32) & 0xFFFFFFFF, len(lines["feat.hex"]))
        self.assertEqual(count & 0xFFFFFFFF, len(lines["map.hex"]))

        feat_line = map_line = 0
        for tile in lines["tiles.hex"]:
            first = tile >> 112
            children = (tile >> 96) & 0xFFFF
            feat_beats = (tile >> 64) & 0xFFFF
            map_beats = (tile >> 48) & 0xFFFF
            tlasts = [(line >> 192) & 1 for line in lines["children.hex"][first:first + children]]
            self.assertEqual(tlasts, [0] * (children - 1) + [1])
            feat_line += feat_beats
            map_line += map_beats
            if feat_beats:
                self.assertEqual(lines["feat.hex"][feat_line - 1] >> 256, 1)
                self.assertEqual(lines["map.hex"][map_line - 1] >> 64, 0b110)
        self.assertEqual(feat_line, len(lines["feat.hex"]))
        self.assertEqual(map_line, len(lines["map.hex"]))


if __name__ == "__main__":
    unittest.main()
