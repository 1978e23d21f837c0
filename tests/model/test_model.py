#!/usr/bin/env python3
"""Self-test of the reference model."""

import random
import subprocess
import sys
import unittest
from pathlib import Path

REPO = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(REPO / "model"))
import odc_model as model
import gen_cases

WIDTHS = (480, 960, 1920)
VECTOR_COUNTS = (6, 8, 10)
LINES = 4


def flat_frames(count, width, height):
    return [[[0x808080 + 0x010101 * k] * width for y in range(height)] for k in range(count)]


def content(name, count, width, height, seed=7):
    if name == "noise":
        return gen_cases.noise_frames(seed, count, width, height)
    if name == "natural":
        return gen_cases.natural_frames(count, width, height)
    return flat_frames(count, width, height)


def frame_bound(width, height):
    return 1 + (8 * width * height + model.FULLNESS_MAX) // 64


class ColourTransform(unittest.TestCase):
    def test_round_trip_and_ranges(self):
        generator = random.Random(1)
        pixels = [generator.getrandbits(24) for n in range(50000)]
        pixels += [0x000000, 0xFFFFFF, 0xFF0000, 0x00FF00, 0x0000FF, 0xFF00FF, 0x00FFFF]
        for pixel in pixels:
            y, co, cg = model.rgb_to_ycocg(pixel)
            self.assertTrue(0 <= y <= 255 and -255 <= co <= 255 and -255 <= cg <= 255, hex(pixel))
            self.assertEqual(model.ycocg_to_rgb((y, co, cg)), pixel)

    def test_known_values(self):
        self.assertEqual(model.rgb_to_ycocg(0xFF0000), (63, 255, -127))
        self.assertEqual(model.rgb_to_ycocg(0x00FF00), (127, 0, 255))
        self.assertEqual(model.rgb_to_ycocg(0x0000FF), (63, -255, -127))


class Parameters(unittest.TestCase):
    def test_package_value(self):
        self.assertIn(model.read_bp_vectors(), range(6, 11))

    def test_offsets(self):
        self.assertEqual(model.candidate_offsets(6), [-2, -1, 0, 1, 2])
        self.assertEqual(model.candidate_offsets(8), [-3, -2, -1, 0, 1, 2, 3])
        self.assertEqual(model.candidate_offsets(10), [-4, -3, -2, -1, 0, 1, 2, 3, 4])
        self.assertEqual(model.Params(9).vbits, 4)
        self.assertEqual(model.Params(8).vbits, 3)

    def test_twos_width(self):
        widths = {0: 1, -1: 1, 1: 2, -2: 2, 2: 3, -3: 3, 3: 3, -4: 3, 4: 4, 255: 9, -256: 9, 510: 10}
        for value, width in widths.items():
            self.assertEqual(model.twos_width(value), width, value)


class HandDerivedStreams(unittest.TestCase):
    """Streams worked out by hand from the specification, independent of the decoder."""

    def test_flat_grey_line(self):
        # Every group predicts exactly from the midpoint: '1', v = 0, three zero sizes.
        params = model.Params(6)
        encoded = model.encode_frame([[0x808080] * 1920], model.FULLNESS_RESET, params)
        self.assertEqual(encoded.words[0], 64)
        self.assertEqual(encoded.words[1:], [0x8000800080008000] * 160)
        self.assertEqual(encoded.pointers, [(True, 1)])
        self.assertEqual(encoded.end_fullness, 64)

    def test_primaries_group_is_midpoint(self):
        # BP would need 16 + 3 * (8 + 9 + 9) = 94 bits, so MPP at qp 0 (79 bits) is chosen.
        params = model.Params(6)
        row = [0xFF0000, 0x00FF00, 0x0000FF] + [0x808080] * 477
        encoded = model.encode_frame([row], model.FULLNESS_RESET, params)
        expected = "0"
        expected += "".join(format(value, "08b") for value in (63, 127, 63))
        expected += "".join(format(value + 256, "09b") for value in (255, 0, -255))
        expected += "".join(format(value + 256, "09b") for value in (-127, 255, -127))
        stream = "".join(format(word, "064b") for word in encoded.words[1:])
        self.assertEqual(stream[:79], expected)
        first = encoded.groups[0]
        self.assertEqual((first.mode, first.qp, first.length), ("MPP", 0, 79))


    def test_specification_example(self):
        # group 10 at F = 2000 with the straight-above vector, from the specification
        params = model.Params(6)
        qp = model.quantizer(2000)
        original = [model.rgb_to_ycocg(p) for p in (0x786450, 0x7A6552, 0x7D6753)]
        predicted = ((99, 38, 1), (100, 40, -1), (103, 40, -2))
        self.assertEqual(original, [(100, 40, 0), (101, 40, -1), (103, 42, -1)])
        self.assertEqual(model.candidate_offsets(6)[3 - 1], 0)

        q, sizes = model.quantize_bp(original, predicted, qp)
        self.assertEqual(q, [[1, 1, 0], [1, 0, 1], [-1, 0, 1]])
        self.assertEqual(model.bp_length(sizes, params), 34)
        self.assertEqual(model.mpp_length(qp), 70)

        writer = model.BitWriter()
        model.write_bp(writer, 3, q, sizes, params)
        writer.pad()
        code = "1011" + "0010010100" + "0010010001" + "0010110001"
        self.assertEqual(writer.words, [int(code, 2) << 30])

        recon = model.reconstruct_bp(predicted, q, qp)
        self.assertEqual(recon, ((101, 40, -1), (102, 40, -1), (103, 42, 0)))
        self.assertEqual(model.update_fullness(2000, 34), 2010)


class RoundTrip(unittest.TestCase):
    def check_sequence(self, frames, params):
        width = len(frames[0][0])
        height = len(frames[0])
        sequence = model.encode_sequence(frames, params)
        for k, encoded in enumerate(sequence):
            label = f"frame {k}, width {width}, BP_VECTORS {params.bp_vectors}"

            decoded = model.decode_frame(encoded.words, width, height, params, encoded.pointers)
            self.assertEqual(decoded.recon, encoded.recon, label)
            self.assertEqual(decoded.end_fullness, encoded.end_fullness, label)

            self.assertLessEqual(max(record.length for record in encoded.groups), 79, label)
            self.assertTrue(all(0 <= record.fullness <= model.FULLNESS_MAX for record in encoded.groups), label)
            self.assertLessEqual(encoded.end_fullness, model.FULLNESS_MAX, label)
            self.assertLessEqual(len(encoded.words), frame_bound(width, height), label)
            self.assertTrue(all(valid for valid, start in encoded.pointers), label)
            self.assertEqual(encoded.words[0], encoded.header_fullness, label)

            # coded bits plus padding fill the lines' words exactly
            line_bits = sum(record.length for record in encoded.groups)
            self.assertLess(64 * (len(encoded.words) - 1) - line_bits, 64 * height, label)
        return sequence

    def test_contents_widths_vectors(self):
        for bp_vectors in VECTOR_COUNTS:
            params = model.Params(bp_vectors)
            for width in WIDTHS:
                for name in ("noise", "natural", "flat"):
                    with self.subTest(content=name, width=width, bp_vectors=bp_vectors):
                        self.check_sequence(content(name, 2, width, LINES), params)

    def test_odd_vector_counts(self):
        for bp_vectors in (7, 9):
            with self.subTest(bp_vectors=bp_vectors):
                self.check_sequence(content("natural", 2, 960, LINES), model.Params(bp_vectors))

    def test_every_vector_used(self):
        params = model.Params(8)
        sequence = model.encode_sequence(content("natural", 2, 1920, 6), params)
        chosen = {record.vector for encoded in sequence for record in encoded.groups if record.mode == "BP"}
        self.assertEqual(chosen, set(range(8)))


class RateControl(unittest.TestCase):
    def test_noise_settles(self):
        params = model.Params()
        width = 1920
        height = 8
        sequence = model.encode_sequence(content("noise", 3, width, height, seed=1), params)

        # the first line ramps up from a fullness of 64
        settled = [record.qp for encoded in sequence for record in encoded.groups
                   if not (encoded is sequence[0] and record.line == 0)]
        self.assertTrue(set(settled) <= {6, 7}, sorted(set(settled)))

        for encoded in sequence[1:]:
            bits_per_pixel = 64 * len(encoded.words) / (width * height)
            self.assertTrue(7.9 <= bits_per_pixel <= 8.1, bits_per_pixel)

    def test_fullness_limits(self):
        self.assertEqual(model.update_fullness(10, 0), 0)
        self.assertEqual(model.update_fullness(12280, 79), 12288)
        self.assertEqual(model.charge_padding(12250, 63), 12288)
        self.assertEqual(model.charge_frame_end(12250), 12288)
        self.assertEqual(model.charge_cut(12200, 40), 12288)
        self.assertEqual(model.charge_cut(1000, 40), 1104)
        self.assertEqual([model.quantizer(f) for f in (0, 1535, 1536, 10751, 10752, 12288)],
                         [0, 0, 1, 6, 7, 7])

    def test_region_overflow(self):
        params = model.Params()
        frames = content("noise", 1, 960, LINES)
        full = model.encode_frame(frames[0], model.FULLNESS_RESET, params)
        limit = full.pointers[2][1] + 5
        cut = model.encode_frame(frames[0], model.FULLNESS_RESET, params, region_words=limit)
        self.assertEqual([valid for valid, start in cut.pointers], [True, True, False, False])
        self.assertEqual(len(cut.words), limit)
        self.assertEqual(cut.end_fullness, full.end_fullness)

        decoded = model.decode_frame(cut.words, 960, LINES, params, cut.pointers)
        self.assertEqual(decoded.recon[:2], full.recon[:2])
        self.assertEqual(decoded.rgb[2:], [None, None])

        table_set = (model.table_words(model.typical_table()),) * 3
        output = model.expected_output(frames * 2, [decoded, decoded], [table_set] * 2)
        self.assertEqual(output[1][2:], frames[0][2:])


class CutFrames(unittest.TestCase):
    def test_flat_grey_cut(self):
        # 33 groups of 16 bits end 16 bits into the ninth word, so the cut pays 48 + 64
        params = model.Params(6)
        frame = [[0x808080] * 480, [0x808080] * 480]
        encoded = model.encode_frame(frame, model.FULLNESS_RESET, params, pixels=100)
        self.assertEqual(encoded.words[1:], [0x8000800080008000] * 8 + [0x8000000000000000])
        self.assertEqual(encoded.pointers, [(False, 0), (False, 0)])
        self.assertEqual(encoded.end_fullness, 0 + 48 + 64)

    def test_cut_at_line_start(self):
        params = model.Params()
        frame = content("noise", 1, 480, 3)[0]
        whole = model.encode_frame(frame, model.FULLNESS_RESET, params)
        cut = model.encode_frame(frame, model.FULLNESS_RESET, params, pixels=2 * 480 + 2)
        self.assertEqual(cut.pointers, whole.pointers[:2] + [(False, 0)])
        self.assertEqual(cut.words, whole.words[:whole.pointers[2][1]])
        start_fullness = whole.groups[2 * 160].fullness
        self.assertEqual(cut.end_fullness, start_fullness + 64)

    def test_cut_frames_pay_their_words(self):
        # Every frame cut 1,427 pixels into its third line, as at the 496-cycle write port
        # bound. The words written, headers included, never exceed what F has counted.
        params = model.Params()
        width = 1920
        frames = content("noise", 4, width, 3, seed=3)
        cuts = [2 * width + 1427] * len(frames)
        sequence = model.encode_sequence(frames, params, cuts=cuts)
        written = 0
        groups = 0
        for k, encoded in enumerate(sequence):
            written += 64 * len(encoded.words)
            groups += len(encoded.groups)
            self.assertEqual(len(encoded.groups), 2 * 640 + 475)
            self.assertLessEqual(written - 24 * groups, encoded.end_fullness, k)
            if k + 1 < len(sequence):
                self.assertEqual(sequence[k + 1].header_fullness, encoded.end_fullness)

    def test_cut_decodes(self):
        params = model.Params()
        frame = content("natural", 1, 960, 3)[0]
        cut = model.encode_frame(frame, model.FULLNESS_RESET, params, pixels=960 + 500)
        decoded = model.decode_frame(cut.words, 960, 3, params, cut.pointers)
        self.assertEqual(decoded.recon[0], cut.recon[0])
        self.assertEqual(decoded.rgb[1:], [None, None])


class Overdrive(unittest.TestCase):
    def test_grid_points(self):
        table = model.typical_table()
        words = model.table_words(table)
        for i in range(16):
            for j in range(16):
                self.assertEqual(model.overdrive_level(words, 16 * i, 16 * j), table[i][j])

    def test_typical_table(self):
        table = model.typical_table()
        self.assertEqual(table[0][16], 255)
        self.assertEqual(table[16][0], 0)
        self.assertEqual(table[8][12], 214)
        self.assertEqual(table[12][8], 106)
        for i in range(17):
            self.assertEqual(table[i][i], model.table_level(i))

    def test_identity_table(self):
        words = model.table_words(model.identity_table())
        for previous in range(0, 256, 5):
            for current in range(249):
                self.assertEqual(model.overdrive_level(words, previous, current), current)

    def test_specification_example(self):
        words = [0] * 256
        words[0x5C] = 214 | 231 << 8 | 211 << 16 | 228 << 24
        self.assertEqual(model.overdrive_level(words, 90, 200), 221)

    def test_pixel_colours(self):
        red = model.table_words(model.identity_table())
        boost = model.table_words(model.typical_table())
        self.assertEqual(model.overdrive_pixel((red, boost, red), 0x808080, 0x80C080), 0x80D680)

    def test_frame_zero_bypass(self):
        params = model.Params()
        frames = content("natural", 2, 480, 2)
        sequence = model.encode_sequence(frames, params)
        decoded = [model.decode_frame(encoded.words, 480, 2, params) for encoded in sequence]
        table_set = (model.table_words(model.typical_table()),) * 3
        output = model.expected_output(frames, decoded, [table_set] * 2)
        self.assertEqual(output[0], frames[0])
        self.assertEqual(output[1][1][7], model.overdrive_pixel(table_set, decoded[0].rgb[1][7], frames[1][1][7]))

    def decoded_noise(self, sizes):
        params = model.Params()
        frames = [gen_cases.noise_frames(k + 1, 1, width, height)[0] for k, (width, height) in enumerate(sizes)]
        sequence = model.encode_sequence(frames, params)
        decoded = [model.decode_frame(encoded.words, width, height, params, encoded.pointers)
                   for encoded, (width, height) in zip(sequence, sizes)]
        return frames, decoded

    def test_size_change_bypass(self):
        sizes = [(480, 2), (480, 2), (960, 2), (960, 2), (960, 1), (960, 1), (480, 3)]
        frames, decoded = self.decoded_noise(sizes)
        table_set = (model.table_words(model.typical_table()),) * 3
        self.assertEqual(model.overdrive_sources(frames), [None, 0, None, 2, None, 4, None])
        output = model.expected_output(frames, decoded, [table_set] * len(frames))
        for k in (2, 4, 6):
            self.assertEqual(output[k], frames[k])
        self.assertEqual(output[3][1][700], model.overdrive_pixel(table_set, decoded[2].rgb[1][700], frames[3][1][700]))

    def test_refused_frame(self):
        frames, decoded = self.decoded_noise([(480, 2)] * 5)
        accepted = [True, True, False, True, True]
        decoded[2] = None
        table_set = (model.table_words(model.typical_table()),) * 3
        self.assertEqual(model.overdrive_sources(frames, accepted), [None, 0, None, None, 3])
        output = model.expected_output(frames, decoded, [table_set] * 5, accepted)
        self.assertEqual(output[2:4], frames[2:4])
        self.assertEqual(output[4][0][9], model.overdrive_pixel(table_set, decoded[3].rgb[0][9], frames[4][0][9]))


class Cases(unittest.TestCase):
    def test_committed_cases_current(self):
        result = subprocess.run([sys.executable, str(REPO / "model" / "gen_cases.py"), "--check"],
                                capture_output=True, text=True)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)


if __name__ == "__main__":
    unittest.main(verbosity=2)
