"""Bit-exact reference model of the ODC encoder, decoder and overdrive."""

import re
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
PACKAGE_FILE = REPO / "rtl" / "odc_pkg.sv"

# rate control, in bits
BITS_PER_GROUP = 24
FULLNESS_MAX = 12288
FULLNESS_STEP = 1536
FULLNESS_RESET = 64
HEADER_BITS = 64
QP_MAX = 7
WORD_BITS = 64

# memory layout, in 64-bit words
REGION_WORDS = 0x2A800

# components in the order Y, Co, Cg
COMPONENT_BITS = (8, 9, 9)
COMPONENT_LOW = (0, -255, -255)
COMPONENT_HIGH = (255, 255, 255)
MIDPOINT = (128, 0, 0)
MPP_BITS = 1 + 3 * sum(COMPONENT_BITS)


def read_bp_vectors(path=PACKAGE_FILE):
    text = Path(path).read_text()
    match = re.search(r"localparam\s+int\s+BP_VECTORS\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise RuntimeError(f"no BP_VECTORS in {path}")
    return int(match.group(1))


class Params:
    def __init__(self, bp_vectors=None):
        if bp_vectors is None:
            bp_vectors = read_bp_vectors()
        if not 6 <= bp_vectors <= 10:
            raise ValueError(f"BP_VECTORS {bp_vectors} is outside 6..10")
        self.bp_vectors = bp_vectors
        self.vbits = 3 if bp_vectors <= 8 else 4
        self.offsets = candidate_offsets(bp_vectors)


def clamp(value, low, high):
    return low if value < low else high if value > high else value


# colour transform

def rgb_to_ycocg(pixel):
    r = (pixel >> 16) & 255
    g = (pixel >> 8) & 255
    b = pixel & 255
    co = r - b
    t = b + (co >> 1)
    cg = g - t
    y = t + (cg >> 1)
    return (y, co, cg)


def ycocg_to_rgb(pixel):
    y, co, cg = pixel
    t = y - (cg >> 1)
    g = cg + t
    b = t - (co >> 1)
    r = b + co
    return (clamp(r, 0, 255) << 16) | (clamp(g, 0, 255) << 8) | clamp(b, 0, 255)


# candidates and search

def candidate_offsets(bp_vectors):
    """Offset d_v of every above candidate, index v - 1."""
    first = -((bp_vectors - 2) >> 1)
    return [first + v - 1 for v in range(1, bp_vectors)]


def left_group(line, g):
    if g == 0:
        return (MIDPOINT, MIDPOINT, MIDPOINT)
    return (line[3 * g - 3], line[3 * g - 2], line[3 * g - 1])


def above_group(above, g, offset, width):
    return tuple(above[clamp(3 * g + i + offset, 0, width - 1)] for i in range(3))


def group_cost(original, reference):
    cost = 0
    for i in range(3):
        o = original[i]
        s = reference[i]
        cost += abs(o[0] - s[0]) + abs(o[1] - s[1]) + abs(o[2] - s[2])
    return cost


def search(original_line, above, g, params):
    """Chosen vector for group g, lowest vector on a tie."""
    width = len(original_line)
    original = original_line[3 * g:3 * g + 3]
    best_vector = 0
    best_cost = group_cost(original, left_group(original_line, g))
    for v, offset in enumerate(params.offsets, start=1):
        cost = group_cost(original, above_group(above, g, offset, width))
        if cost < best_cost:
            best_vector = v
            best_cost = cost
    return best_vector


def prediction(vector, recon_line, above, g, params):
    if vector == 0:
        return left_group(recon_line, g)
    return above_group(above, g, params.offsets[vector - 1], len(above))


# quantizer

def quantizer(fullness):
    return min(QP_MAX, fullness // FULLNESS_STEP)


def twos_width(q):
    return (q if q >= 0 else ~q).bit_length() + 1


def quantize_bp(original, predicted, qp):
    """Quantized residuals q[c][i] and the component sizes s_c."""
    half = (1 << qp) >> 1
    q = []
    sizes = []
    for c in range(3):
        row = []
        for i in range(3):
            residual = original[i][c] - predicted[i][c]
            magnitude = (abs(residual) + half) >> qp
            row.append(magnitude if residual >= 0 else -magnitude)
        q.append(row)
        sizes.append(0 if row == [0, 0, 0] else max(twos_width(value) for value in row))
    return q, sizes


def reconstruct_bp(predicted, q, qp):
    return tuple(
        tuple(clamp(predicted[i][c] + q[c][i] * (1 << qp), COMPONENT_LOW[c], COMPONENT_HIGH[c])
              for c in range(3))
        for i in range(3))


def bp_length(sizes, params):
    return 1 + params.vbits + 12 + 3 * sum(sizes)


def quantize_mpp(original, qp):
    q = [[original[i][0] >> qp for i in range(3)]]
    for c in (1, 2):
        q.append([(original[i][c] + 256) >> qp for i in range(3)])
    return q


def reconstruct_mpp(q, qp):
    half = (1 << qp) >> 1
    group = []
    for i in range(3):
        y = (q[0][i] << qp) + half
        co = clamp((q[1][i] << qp) + half - 256, -255, 255)
        cg = clamp((q[2][i] << qp) + half - 256, -255, 255)
        group.append((y, co, cg))
    return tuple(group)


def mpp_length(qp):
    return MPP_BITS - 9 * qp


# group code

class BitWriter:
    def __init__(self):
        self.words = []
        self.accumulator = 0
        self.count = 0

    def write(self, value, width):
        self.accumulator = (self.accumulator << width) | (value & ((1 << width) - 1))
        self.count += width
        while self.count >= WORD_BITS:
            self.count -= WORD_BITS
            self.words.append(self.accumulator >> self.count)
            self.accumulator &= (1 << self.count) - 1

    def position(self):
        return WORD_BITS * len(self.words) + self.count

    def pad(self):
        padding = -self.count % WORD_BITS
        if padding:
            self.write(0, padding)
        return padding


def write_bp(writer, vector, q, sizes, params):
    writer.write(1, 1)
    writer.write(vector, params.vbits)
    for c in range(3):
        writer.write(sizes[c], 4)
        if sizes[c]:
            for i in range(3):
                writer.write(q[c][i], sizes[c])


def write_mpp(writer, q, qp):
    writer.write(0, 1)
    for c in range(3):
        for i in range(3):
            writer.write(q[c][i], COMPONENT_BITS[c] - qp)


# rate control

def update_fullness(fullness, length):
    return min(FULLNESS_MAX, max(0, fullness + length - BITS_PER_GROUP))


def charge_padding(fullness, padding):
    return min(FULLNESS_MAX, fullness + padding)


def charge_frame_end(fullness):
    return min(FULLNESS_MAX, fullness + HEADER_BITS)


def charge_cut(fullness, padding):
    return min(FULLNESS_MAX, fullness + padding + HEADER_BITS)


# encoder

class GroupRecord:
    __slots__ = ("line", "g", "qp", "mode", "vector", "length", "fullness", "position")

    def __init__(self, line, g, qp, mode, vector, length, fullness, position):
        self.line = line
        self.g = g
        self.qp = qp
        self.mode = mode
        self.vector = vector
        self.length = length
        self.fullness = fullness
        self.position = position


class EncodedFrame:
    """Words of one frame as written to its region, with what the encoder saw."""

    def __init__(self):
        self.words = []
        self.header_fullness = 0
        self.end_fullness = 0
        self.pointers = []
        self.groups = []
        self.recon = []

    def qp_histogram(self):
        histogram = [0] * (QP_MAX + 1)
        for record in self.groups:
            histogram[record.qp] += 1
        return histogram


def encode_group(writer, original_line, recon_line, above, g, fullness, params):
    vector = search(original_line, above, g, params)
    qp = quantizer(fullness)
    original = original_line[3 * g:3 * g + 3]
    predicted = prediction(vector, recon_line, above, g, params)
    q, sizes = quantize_bp(original, predicted, qp)
    length = bp_length(sizes, params)

    if length < mpp_length(qp):
        write_bp(writer, vector, q, sizes, params)
        return "BP", vector, qp, length, reconstruct_bp(predicted, q, qp)

    q = quantize_mpp(original, qp)
    write_mpp(writer, q, qp)
    return "MPP", vector, qp, mpp_length(qp), reconstruct_mpp(q, qp)


def encode_frame(frame, fullness, params, region_words=REGION_WORDS, pixels=None):
    """Encode one frame (rows of 24-bit RGB) from the fullness in force at its first group.

    With pixels, the frame is cut after that many valid pixels, as by the next sof or
    a misplaced sol. Only the whole groups before the cut are coded, the cut line and
    every later line are invalid, and recon holds the whole lines only. The words are
    then the most that the block writes, since the packer may drop the last words of
    the cut line, depending on when the cut reaches it.
    """
    width = len(frame[0])
    if pixels is None:
        pixels = width * len(frame)
    encoded = EncodedFrame()
    encoded.header_fullness = fullness
    writer = BitWriter()
    above = [MIDPOINT] * width
    overflow = False

    for y, row in enumerate(frame):
        original_line = [rgb_to_ycocg(pixel) for pixel in row]
        recon_line = []
        start_word = 1 + len(writer.words)
        line_pixels = max(0, min(width, pixels - y * width))

        for g in range(line_pixels // 3):
            position = WORD_BITS + writer.position()
            mode, vector, qp, length, group = encode_group(
                writer, original_line, recon_line, above, g, fullness, params)
            recon_line.extend(group)
            encoded.groups.append(GroupRecord(y, g, qp, mode, vector, length, fullness, position))
            fullness = update_fullness(fullness, length)

        # a cut pays the padding of its line and the next header word, with no end charge
        if line_pixels < width:
            encoded.end_fullness = charge_cut(fullness, writer.pad())
            encoded.pointers += [(False, 0)] * (len(frame) - y)
            encoded.words = ([encoded.header_fullness] + writer.words)[:region_words]
            return encoded

        fullness = charge_padding(fullness, writer.pad())

        # a line that does not fit the region marks it and every later line invalid
        if 1 + len(writer.words) > region_words:
            overflow = True
        encoded.pointers.append((not overflow, start_word))
        encoded.recon.append(recon_line)
        above = recon_line

    encoded.end_fullness = charge_frame_end(fullness)
    encoded.words = ([encoded.header_fullness] + writer.words)[:region_words]
    return encoded


def encode_sequence(frames, params, fullness=FULLNESS_RESET, cuts=None):
    """Encode frames back to back from a reset, carrying the fullness. cuts gives the
    valid pixels of each frame, None for a whole frame."""
    sequence = []
    for k, frame in enumerate(frames):
        encoded = encode_frame(frame, fullness, params, pixels=None if cuts is None else cuts[k])
        sequence.append(encoded)
        fullness = encoded.end_fullness
    return sequence


def pointer_entry(valid, start_word):
    return (int(valid) << 20) | start_word


# decoder

class BitReader:
    def __init__(self, words, position=0):
        self.words = words
        self.position = position

    def read(self, width):
        value = 0
        while width:
            index = self.position >> 6
            if index >= len(self.words):
                raise ValueError(f"bitstream ends at word {index}")
            available = WORD_BITS - (self.position & 63)
            take = min(width, available)
            bits = (self.words[index] >> (available - take)) & ((1 << take) - 1)
            value = (value << take) | bits
            self.position += take
            width -= take
        return value

    def read_signed(self, width):
        value = self.read(width)
        return value - (1 << width) if value >> (width - 1) else value

    def align(self):
        padding = -self.position % WORD_BITS
        self.position += padding
        return padding

    def word_index(self):
        return self.position >> 6


def decode_group(reader, recon_line, above, g, fullness, params):
    qp = quantizer(fullness)

    if reader.read(1):
        vector = reader.read(params.vbits)
        if vector >= params.bp_vectors:
            raise ValueError(f"vector {vector} out of range")
        q = []
        sizes = []
        for c in range(3):
            size = reader.read(4)
            sizes.append(size)
            q.append([reader.read_signed(size) for i in range(3)] if size else [0, 0, 0])
        predicted = prediction(vector, recon_line, above, g, params)
        return bp_length(sizes, params), reconstruct_bp(predicted, q, qp)

    q = [[reader.read(COMPONENT_BITS[c] - qp) for i in range(3)] for c in range(3)]
    return mpp_length(qp), reconstruct_mpp(q, qp)


class DecodedFrame:
    def __init__(self):
        self.recon = []
        self.rgb = []
        self.end_fullness = 0


def decode_frame(words, width, height, params, pointers=None):
    """Parse one frame's words. A line whose pointer entry is invalid, and every later one, is None."""
    decoded = DecodedFrame()
    fullness = words[0] & 0x3FFF
    reader = BitReader(words, WORD_BITS)
    above = [MIDPOINT] * width

    for y in range(height):
        if pointers is not None:
            valid, start_word = pointers[y]
            if not valid:
                decoded.recon.extend([None] * (height - y))
                decoded.rgb.extend([None] * (height - y))
                return decoded
            if start_word != reader.word_index():
                raise ValueError(f"line {y} starts at word {reader.word_index()}, pointer says {start_word}")

        recon_line = []
        for g in range(width // 3):
            length, group = decode_group(reader, recon_line, above, g, fullness, params)
            recon_line.extend(group)
            fullness = update_fullness(fullness, length)
        fullness = charge_padding(fullness, reader.align())

        decoded.recon.append(recon_line)
        decoded.rgb.append([ycocg_to_rgb(pixel) for pixel in recon_line])
        above = recon_line

    decoded.end_fullness = charge_frame_end(fullness)
    return decoded


# overdrive

def table_level(index):
    return min(255, 16 * index)


def typical_table(gain_percent=35):
    """T(i,j) = clamp(Lj + gain * (Lj - Li)), rounded half up."""
    table = []
    for i in range(17):
        row = []
        for j in range(17):
            previous = table_level(i)
            current = table_level(j)
            value = (100 * current + gain_percent * (current - previous) + 50) // 100
            row.append(clamp(value, 0, 255))
        table.append(row)
    return table


def identity_table():
    return [[table_level(j) for j in range(17)] for i in range(17)]


def table_words(table):
    """256 words, address {i, j}, corners T(i,j), T(i,j+1), T(i+1,j), T(i+1,j+1) from byte 0 up."""
    words = []
    for i in range(16):
        for j in range(16):
            words.append(table[i][j]
                         | table[i][j + 1] << 8
                         | table[i + 1][j] << 16
                         | table[i + 1][j + 1] << 24)
    return words


def overdrive_level(words, previous, current):
    word = words[(previous & 0xF0) | (current >> 4)]
    t00 = word & 255
    t01 = (word >> 8) & 255
    t10 = (word >> 16) & 255
    t11 = (word >> 24) & 255
    a = previous & 15
    b = current & 15
    top = t00 * (16 - b) + t01 * b
    bottom = t10 * (16 - b) + t11 * b
    return (top * (16 - a) + bottom * a + 128) >> 8


def overdrive_pixel(table_set, previous, current):
    """table_set holds the word lists of R, G and B."""
    result = 0
    for shift, words in zip((16, 8, 0), table_set):
        level = overdrive_level(words, (previous >> shift) & 255, (current >> shift) & 255)
        result |= level << shift
    return result


# packer after a loss of its item queue (release 1.2)

PACK_QUEUE_DEPTH = 4


def packer_outcome(items, lost, depth=PACK_QUEUE_DEPTH):
    """What the packer makes of each frame when the queue loses the items at the
    indexes in lost. An item is (kind, frame), kind being "start" (which also ends
    the frame before it), "abort", "group" or "last" (the group that ends the frame).
    Returns {frame: "whole" | "cut" | "dropped"} and whether STATUS.overflow is set.
    """
    lost = set(lost)
    dropped = [False] * len(items)
    for index in lost:
        for k in range(max(0, index - depth), index + 1):
            dropped[k] = True

    # after a loss, items go until the first start queued after it
    dropping = False
    for k, (kind, _) in enumerate(items):
        if k in lost:
            dropping = True
        elif dropping and kind == "start" and not dropped[k]:
            dropping = False
        elif dropping:
            dropped[k] = True

    outcome = {}
    frame_on = None
    for k, (kind, frame) in enumerate(items):
        if dropped[k] or kind in ("start", "abort"):
            if frame_on is not None:
                outcome[frame_on] = "cut"
                frame_on = None
        if dropped[k]:
            if kind == "start":
                outcome[frame] = "dropped"
        elif kind == "start":
            frame_on = frame
            outcome[frame] = "whole"
        elif kind == "last":
            frame_on = None
    return outcome, bool(lost)


# system output

def overdrive_sources(input_frames, accepted=None):
    """For each frame, the index of the frame that it is overdriven from, or None for a frame
    in bypass. accepted[k] is False for a frame whose sof was refused. A frame is overdriven
    from the frame just before it, when that frame was accepted and has the same size."""
    sources = []
    previous = None
    for k, frame in enumerate(input_frames):
        if accepted is not None and not accepted[k]:
            sources.append(None)
            previous = None
            continue
        size = (len(frame[0]), len(frame))
        if previous is not None and size == (len(input_frames[previous][0]), len(input_frames[previous])):
            sources.append(previous)
        else:
            sources.append(None)
        previous = k
    return sources


def expected_output(input_frames, decoded_frames, table_sets, accepted=None):
    """Each frame overdriven from the decoded frame that overdrive_sources gives, with
    table_sets[k], or in bypass. decoded_frames[k] may be None for a refused frame."""
    output = []
    for k, (frame, source) in enumerate(zip(input_frames, overdrive_sources(input_frames, accepted))):
        if source is None:
            output.append([list(row) for row in frame])
            continue
        previous_frame = decoded_frames[source].rgb
        out_frame = []
        for y, row in enumerate(frame):
            previous_row = previous_frame[y]
            if previous_row is None:
                out_frame.append(list(row))
            else:
                out_frame.append([overdrive_pixel(table_sets[k], previous, current)
                                  for previous, current in zip(previous_row, row)])
        output.append(out_frame)
    return output
