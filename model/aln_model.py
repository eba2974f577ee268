import dataclasses

import numpy as np

# FIELD GEOMETRY
WIDTH = 512
HEIGHT = 256
BEATS_PER_ROW = 64
BEATS = WIDTH * HEIGHT // 8
MAX_KEYPOINTS = 256
PARTNERS = 32

# TABLE AND GRID SIZES
HASH_BANKS = 4
BUCKETS = 256
TABLE_WORDS = HASH_BANKS * BUCKETS * 2
BINS_X = 64
BINS_Y = 32
BINS = BINS_X * BINS_Y
VOTE_BANKS = 4
VOTE_WORDS = 128
GRID_WORDS = VOTE_BANKS * VOTE_WORDS * 2
COUNT_MAX = 65535
FRAMING_MAX = 65535

# DEFAULT REGISTERS
THRESHOLD_DEFAULT = 0x80
GATE_DEFAULT = 0x08

# KEYPOINT MASKS
MASK_ROWS = {
    0: ("000", "011", "011"),
    1: ("000", "110", "110"),
    2: ("011", "011", "000"),
    3: ("110", "110", "000"),
    4: ("000", "010", "010"),
    5: ("010", "010", "000"),
    6: ("000", "011", "000"),
    7: ("000", "110", "000"),
}

def neighbourhood_code(rows):
    """Pack a 3 x 3 neighbourhood, rows top to bottom and pixels left to right, bit 8 first."""
    code = 0
    for row in rows:
        for pixel in row:
            code = (code << 1) | (1 if pixel in (1, "1", True) else 0)
    return code


MASK_CODES = {kind: neighbourhood_code(rows) for kind, rows in MASK_ROWS.items()}
TYPE_OF_CODE = np.full(512, -1, dtype=np.int8)
for _kind, _code in MASK_CODES.items():
    TYPE_OF_CODE[_code] = _kind


def classify(rows):
    """Type of a centre from its 3 x 3 binary neighbourhood, or None."""
    kind = int(TYPE_OF_CODE[neighbourhood_code(rows)])
    return None if kind < 0 else kind


# RECTANGLE ARRAYS
@dataclasses.dataclass(frozen=True)
class Rectangle:
    x0: int
    y0: int
    x1: int
    y1: int
    xpitch: int = 0
    xcount: int = 1
    ypitch: int = 0
    ycount: int = 1

    def __post_init__(self):
        if not (0 <= self.x0 <= self.x1 < WIDTH and 0 <= self.y0 <= self.y1 < HEIGHT):
            raise ValueError(f"rectangle corners out of range: {self}")
        if not (0 <= self.xpitch < 256 and 0 <= self.ypitch < 256):
            raise ValueError(f"pitch out of range: {self}")
        if not (0 <= self.xcount < 256 and 0 <= self.ycount < 64):
            raise ValueError(f"count out of range: {self}")

    @property
    def columns(self):
        return max(1, self.xcount)

    @property
    def rows(self):
        return max(1, self.ycount)

    def copies(self):
        """Clipped copies as (x0, y0, x1, y1), inclusive, empty ones left out."""
        for j in range(self.rows):
            for i in range(self.columns):
                left = self.x0 + i * self.xpitch
                top = self.y0 + j * self.ypitch
                right = min(WIDTH - 1, self.x1 + i * self.xpitch)
                bottom = min(HEIGHT - 1, self.y1 + j * self.ypitch)
                if left < WIDTH and top < HEIGHT:
                    yield left, top, right, bottom

    def fits(self):
        """True when every copy lies inside the field without clipping."""
        return (self.x1 + (self.columns - 1) * self.xpitch < WIDTH
                and self.y1 + (self.rows - 1) * self.ypitch < HEIGHT)

    def encode(self):
        return ((self.x0 << 55) | (self.y0 << 47) | (self.x1 << 38) | (self.y1 << 30)
                | (self.xpitch << 22) | (self.xcount << 14) | (self.ypitch << 6) | self.ycount)

    @classmethod
    def decode(cls, word):
        return cls(x0=(word >> 55) & 0x1FF, y0=(word >> 47) & 0xFF,
                   x1=(word >> 38) & 0x1FF, y1=(word >> 30) & 0xFF,
                   xpitch=(word >> 22) & 0xFF, xcount=(word >> 14) & 0xFF,
                   ypitch=(word >> 6) & 0xFF, ycount=word & 0x3F)


def shifted_rectangles(rectangles, shift_x, shift_y):
    """Move rectangle arrays by a translation and clip them to the field.

    Arrays that would lose copies or be clipped at the low edges are split
    into single rectangles, because the field format cannot hold a negative
    corner."""
    result = []
    for rectangle in rectangles:
        moved_x0 = rectangle.x0 + shift_x
        moved_y0 = rectangle.y0 + shift_y
        moved_x1 = rectangle.x1 + shift_x
        moved_y1 = rectangle.y1 + shift_y
        inside = (moved_x0 >= 0 and moved_y0 >= 0 and moved_x1 < WIDTH and moved_y1 < HEIGHT)
        if inside:
            candidate = dataclasses.replace(rectangle, x0=moved_x0, y0=moved_y0,
                                            x1=moved_x1, y1=moved_y1)
            if candidate.fits():
                result.append(candidate)
                continue
        for j in range(rectangle.rows):
            for i in range(rectangle.columns):
                left = max(0, moved_x0 + i * rectangle.xpitch)
                top = max(0, moved_y0 + j * rectangle.ypitch)
                right = min(WIDTH - 1, moved_x1 + i * rectangle.xpitch)
                bottom = min(HEIGHT - 1, moved_y1 + j * rectangle.ypitch)
                if left <= right and top <= bottom:
                    result.append(Rectangle(left, top, right, bottom))
    return result


# FIELD STIMULUS
@dataclasses.dataclass
class Field:
    rectangles: list
    beats: int = BEATS            # beats from the px_sof beat on
    orphans: int = 0              # beats without px_sof ahead of this field

    def header(self):
        if len(self.rectangles) > 255:
            raise ValueError(f"{len(self.rectangles)} rectangle lines in one field")
        if not 1 <= self.beats <= BEATS:
            raise ValueError(f"bad beat count {self.beats}")
        if not 0 <= self.orphans < 4096:
            raise ValueError(f"bad orphan count {self.orphans}")
        sent = 0 if self.beats == BEATS else self.beats
        return len(self.rectangles) | (sent << 8) | (self.orphans << 23)

    def lines(self):
        words = [self.header()] + [rectangle.encode() for rectangle in self.rectangles]
        return words + [0] * (256 - len(words))

    @classmethod
    def from_lines(cls, words):
        header = words[0]
        count = header & 0xFF
        sent = (header >> 8) & 0x7FFF
        orphans = (header >> 23) & 0xFFF
        rectangles = [Rectangle.decode(word) for word in words[1:1 + count]]
        return cls(rectangles=rectangles, beats=sent or BEATS, orphans=orphans)


# PIXELS AND BINARIZATION
def coverage(rectangles):
    """Boolean map (row, column) of the pixels inside any rectangle."""
    inside = np.zeros((HEIGHT, WIDTH), dtype=bool)
    for rectangle in rectangles:
        for left, top, right, bottom in rectangle.copies():
            inside[top:bottom + 1, left:right + 1] = True
    return inside


def render(rectangles):
    ys, xs = np.mgrid[0:HEIGHT, 0:WIDTH]
    foreground = 128 + ((xs + 3 * ys) % 128)
    background = (5 * xs + 3 * ys) % 100
    return np.where(coverage(rectangles), foreground, background).astype(np.uint8)


def binarize(pixels, threshold):
    return (pixels >= threshold).astype(np.uint8)


def beat_data(pixels, beat):
    """The 64-bit px_data word of one beat, pixel i at bits [8i+7:8i]."""
    row, column = divmod(beat, BEATS_PER_ROW)
    word = 0
    for i in range(8):
        word |= int(pixels[row, 8 * column + i]) << (8 * i)
    return word


# CLASSIFICATION
def type_map(binary):
    """Type of every pixel as a centre, -1 where no mask matches or on the border."""
    codes = np.zeros((HEIGHT - 2, WIDTH - 2), dtype=np.int32)
    for row_offset in range(3):
        for column_offset in range(3):
            codes = (codes << 1) | binary[row_offset:row_offset + HEIGHT - 2,
                                          column_offset:column_offset + WIDTH - 2]
    types = np.full((HEIGHT, WIDTH), -1, dtype=np.int8)
    types[1:HEIGHT - 1, 1:WIDTH - 1] = TYPE_OF_CODE[codes]
    return types


@dataclasses.dataclass(frozen=True)
class Keypoint:
    x: int
    y: int
    kind: int


@dataclasses.dataclass(frozen=True)
class BeatRecord:
    row: int                      # centre row y
    beat: int                     # beat k of row y + 1
    mask: int                     # bit i for centre 8k - 1 + i
    types: tuple                  # type of each offset, 0 where no keypoint

    def keypoints(self):
        return [Keypoint(8 * self.beat - 1 + i, self.row, self.types[i])
                for i in range(8) if (self.mask >> i) & 1]


def beat_records(binary, beats=BEATS):
    """Records of non-empty beats in arrival order, for a field cut after `beats` beats."""
    types = type_map(binary)
    records = []
    for row in range(2, HEIGHT):
        for beat in range(BEATS_PER_ROW):
            if row * BEATS_PER_ROW + beat >= beats:
                return records
            centre_row = row - 1
            mask = 0
            kinds = []
            for i in range(8):
                x = 8 * beat - 1 + i
                kind = int(types[centre_row, x]) if 1 <= x <= WIDTH - 2 else -1
                if kind >= 0:
                    mask |= 1 << i
                kinds.append(max(kind, 0))
            if mask:
                records.append(BeatRecord(centre_row, beat, mask, tuple(kinds)))
    return records


def field_keypoints(binary, beats=BEATS):
    """All keypoints in raster order, kept ones first."""
    points = []
    for record in beat_records(binary, beats):
        points.extend(record.keypoints())
    return points


def keep_keypoints(points):
    """Kept keypoints and dropped count under the 256 limit."""
    return points[:MAX_KEYPOINTS], max(0, len(points) - MAX_KEYPOINTS)


# KEYPOINT LIST WORDS
def list_word(row, beat, first_offset, first_type, second=None):
    word = (row & 0xFF) | ((beat & 0x3F) << 8) | ((first_offset & 7) << 14) | ((first_type & 7) << 17)
    if second is not None:
        second_offset, second_type = second
        word |= ((second_offset & 7) << 20) | ((second_type & 7) << 23) | (1 << 26)
    return word


def decode_list_word(word):
    row = word & 0xFF
    beat = (word >> 8) & 0x3F
    points = [Keypoint(8 * beat - 1 + ((word >> 14) & 7), row, (word >> 17) & 7)]
    if (word >> 26) & 1:
        points.append(Keypoint(8 * beat - 1 + ((word >> 20) & 7), row, (word >> 23) & 7))
    return points


def list_words(records):
    """List words of the kept keypoints, each record drained lowest offset first."""
    words = []
    remaining = MAX_KEYPOINTS
    for record in records:
        if remaining == 0:
            break
        offsets = [i for i in range(8) if (record.mask >> i) & 1][:remaining]
        remaining -= len(offsets)
        for start in range(0, len(offsets), 2):
            first = offsets[start]
            second = None
            if start + 1 < len(offsets):
                second = (offsets[start + 1], record.types[offsets[start + 1]])
            words.append(list_word(record.row, record.beat, first, record.types[first], second))
    return words


# PAIRS AND HASHING
def pair_indices(count):
    """Anchor and partner indices in pass order."""
    return [(anchor, partner)
            for anchor in range(count)
            for partner in range(anchor + 1, min(anchor + PARTNERS, count - 1) + 1)]


def pair_count(count):
    return sum(min(PARTNERS, count - 1 - anchor) for anchor in range(count))


def pair_key(anchor, partner):
    qdx = ((partner.x - anchor.x + 512) >> 2) & 0xFF
    qdy = ((partner.y - anchor.y) >> 2) & 0x3F
    return (anchor.kind << 17) | (partner.kind << 14) | (qdy << 8) | qdx


def key_hash(key):
    return (key & 0x3FF) ^ ((key >> 10) & 0x3FF)


def hash_location(key):
    """Hash bank and bucket of a key."""
    h = key_hash(key)
    return h & 3, h >> 2


def type_pair(anchor, partner):
    return (anchor.kind << 3) | partner.kind


@dataclasses.dataclass(frozen=True)
class Pair:
    anchor: Keypoint
    partner: Keypoint
    key: int
    bank: int
    bucket: int
    tp: int


def form_pairs(points):
    pairs = []
    for anchor_index, partner_index in pair_indices(len(points)):
        anchor = points[anchor_index]
        partner = points[partner_index]
        key = pair_key(anchor, partner)
        bank, bucket = hash_location(key)
        pairs.append(Pair(anchor, partner, key, bank, bucket, type_pair(anchor, partner)))
    return pairs


# HASH TABLE
def table_line(bank, bucket, entry):
    """Line of table.hex, also (APB address - 0x2000) / 4."""
    return 512 * bank + 2 * bucket + entry


def encode_entry(mx, my, tp, valid=True, spare=0):
    return (mx & 0x1FF) | ((my & 0xFF) << 9) | ((tp & 0x3F) << 17) | (int(valid) << 23) | ((spare & 0xFF) << 24)


@dataclasses.dataclass(frozen=True)
class Entry:
    mx: int
    my: int
    tp: int
    valid: bool


def decode_entry(word):
    return Entry(mx=word & 0x1FF, my=(word >> 9) & 0xFF, tp=(word >> 17) & 0x3F,
                 valid=bool((word >> 23) & 1))


def bucket_entries(table, bank, bucket):
    return (decode_entry(table[table_line(bank, bucket, 0)]),
            decode_entry(table[table_line(bank, bucket, 1)]))


def pair_matches(table, pair):
    """Model anchor positions of the entries that match a pair, entry 0 first."""
    return [(entry.mx, entry.my) for entry in bucket_entries(table, pair.bank, pair.bucket)
            if entry.valid and entry.tp == pair.tp]


class TableBuilder:
    """Fills buckets in order, at most two entries each."""

    def __init__(self):
        self.words = [None] * TABLE_WORDS

    def insert(self, bank, bucket, mx, my, tp, spare=0):
        for entry in range(2):
            line = table_line(bank, bucket, entry)
            if self.words[line] is None:
                self.words[line] = encode_entry(mx, my, tp, True, spare)
                return True
        return False

    def insert_pairs(self, pairs, spare=0):
        return sum(self.insert(pair.bank, pair.bucket, pair.anchor.x, pair.anchor.y, pair.tp, spare)
                   for pair in pairs)

    def full_buckets(self):
        return sum(1 for bank in range(HASH_BANKS) for bucket in range(BUCKETS)
                   if self.words[table_line(bank, bucket, 1)] is not None)

    def finish(self, random_source):
        """Table words with every free entry filled by random bits and the valid bit clear."""
        result = []
        for word in self.words:
            if word is None:
                word = random_source.getrandbits(32) & ~(1 << 23)
            result.append(word)
        return result


# VOTES AND THE GRID
def vote_bin(mx, my, ox, oy):
    """Bin (bin_x, bin_y) of one match."""
    return (mx - ox + 512) >> 4, (my - oy + 256) >> 4


def bin_index(bin_x, bin_y):
    return 64 * bin_y + bin_x


def bin_coordinates(index):
    return index % 64, index // 64


def vote_location(bin_x, bin_y):
    """Vote bank, word and count slot of a bin."""
    bank = ((bin_x & 3) + ((bin_x >> 2) & 3) + ((bin_x >> 4) & 3) + ((bin_y >> 2) & 3)) % 4
    word = ((bin_y >> 2) << 4) | (bin_x >> 2)
    return bank, word, bin_y & 3


def grid_line(bank, word, slot):
    """Line of grid.hex holding a slot and the 16-bit half it sits in."""
    return 256 * bank + 2 * word + (slot >> 1), slot & 1


BIN_OF_LOCATION = {}
for _index in range(BINS):
    BIN_OF_LOCATION[vote_location(*bin_coordinates(_index))] = _index


class VoteGrid:

    def __init__(self):
        self.counts = [0] * BINS

    def clear(self):
        self.counts = [0] * BINS

    def add(self, index, votes=1):
        self.counts[index] = min(COUNT_MAX, self.counts[index] + votes)

    def peak(self):
        """Bin and count of the highest count, lowest bin index among equals."""
        best = 0
        for index in range(1, BINS):
            if self.counts[index] > self.counts[best]:
                best = index
        return best, self.counts[best]

    def window_words(self):
        words = [0] * GRID_WORDS
        for index, count in enumerate(self.counts):
            line, half = grid_line(*vote_location(*bin_coordinates(index)))
            words[line] |= count << (16 * half)
        return words

    def load_window(self, words):
        for (bank, word, slot), index in BIN_OF_LOCATION.items():
            line, half = grid_line(bank, word, slot)
            self.counts[index] = (words[line] >> (16 * half)) & 0xFFFF


# GATE AND MOMENTS
def peak_centre(index):
    bin_x, bin_y = bin_coordinates(index)
    return 16 * bin_x - 504, 16 * bin_y - 248


def in_gate(dx, dy, peak_bin, gate):
    centre_x, centre_y = peak_centre(peak_bin)
    return abs(dx - centre_x) <= gate and abs(dy - centre_y) <= gate


@dataclasses.dataclass
class Moments:
    n: int = 0
    sx: int = 0
    sy: int = 0
    su: int = 0
    sv: int = 0
    sxx: int = 0
    sxu: int = 0
    sxv: int = 0

    def add(self, x, y, u, v):
        self.n += 1
        self.sx += x
        self.sy += y
        self.su += u
        self.sv += v
        self.sxx += x * x + y * y
        self.sxu += x * u + y * v
        self.sxv += x * v - y * u


MOMENT_WIDTHS = {"n": 14, "sx": 23, "sy": 23, "su": 23, "sv": 23, "sxx": 33, "sxu": 33, "sxv": 32}


# SOLVER
def rnd(p, q):
    """p / q rounded half away from zero, q > 0."""
    if q <= 0:
        raise ValueError("rnd needs a positive divisor")
    magnitude = (2 * abs(p) + q) // (2 * q)
    return -magnitude if p < 0 else magnitude


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def sat18(value):
    return saturate(value, 18)


def sat16(value):
    return saturate(value, 16)


@dataclasses.dataclass(frozen=True)
class Solution:
    valid: bool
    tx: int                       # s16.4
    ty: int                       # s16.4
    a: int                        # s18.16
    b: int                        # s18.16
    den: int = 0


def solve(moments):
    m = moments
    den = m.n * m.sxx - m.sx * m.sx - m.sy * m.sy
    if den <= 0:
        return Solution(False, 0, 0, 0, 0, den)

    num_a = m.n * m.sxu - m.sx * m.su - m.sy * m.sv
    num_b = m.n * m.sxv - m.sx * m.sv + m.sy * m.su
    a = sat18(rnd(num_a * (1 << 16), den))
    b = sat18(rnd(num_b * (1 << 16), den))

    divisor = m.n * (1 << 12)
    tx = sat16(rnd(m.su * (1 << 16) - a * m.sx + b * m.sy, divisor))
    ty = sat16(rnd(m.sv * (1 << 16) - b * m.sx - a * m.sy, divisor))
    return Solution(True, tx, ty, a, b, den)


# POSE RECORD
@dataclasses.dataclass(frozen=True)
class PoseRecord:
    tx: int
    ty: int
    a: int
    b: int
    n: int
    peak_count: int
    peak_bin: int
    keypoints: int
    valid: bool
    overflow: bool
    framing: bool
    sequence: int

    def pack(self):
        word = self.tx & 0xFFFF
        word |= (self.ty & 0xFFFF) << 16
        word |= (self.a & 0x3FFFF) << 32
        word |= (self.b & 0x3FFFF) << 50
        word |= (self.n & 0x3FFF) << 68
        word |= (self.peak_count & 0xFFFF) << 82
        word |= (self.peak_bin & 0x7FF) << 98
        word |= (self.keypoints & 0x1FF) << 109
        word |= int(self.valid) << 118
        word |= int(self.overflow) << 119
        word |= int(self.framing) << 120
        word |= (self.sequence & 0x7F) << 121
        return word

    @classmethod
    def unpack(cls, word):
        def signed(value, bits):
            return value - (1 << bits) if value >> (bits - 1) else value
        return cls(tx=signed(word & 0xFFFF, 16), ty=signed((word >> 16) & 0xFFFF, 16),
                   a=signed((word >> 32) & 0x3FFFF, 18), b=signed((word >> 50) & 0x3FFFF, 18),
                   n=(word >> 68) & 0x3FFF, peak_count=(word >> 82) & 0xFFFF,
                   peak_bin=(word >> 98) & 0x7FF, keypoints=(word >> 109) & 0x1FF,
                   valid=bool((word >> 118) & 1), overflow=bool((word >> 119) & 1),
                   framing=bool((word >> 120) & 1), sequence=(word >> 121) & 0x7F)


# PASS STATISTICS
def cycle_statistics(pairs, votes):
    """Hash-bank and vote-bank conflict counts of pass 1, two pairs a cycle.

    `votes` holds the bins of each pair's matches. A hash-bank conflict is a
    cycle whose two pairs share a hash bank. A vote-bank conflict is a cycle
    whose votes reach two or more words of one vote bank."""
    hash_conflicts = 0
    vote_conflicts = 0
    extra_words = 0
    for start in range(0, len(pairs), 2):
        group = range(start, min(start + 2, len(pairs)))
        if len(group) == 2 and pairs[start].bank == pairs[start + 1].bank:
            hash_conflicts += 1
        words = {}
        for index in group:
            for vote in votes[index]:
                bank, word, _ = vote_location(*bin_coordinates(vote))
                words.setdefault(bank, set()).add(word)
        worst = max((len(found) for found in words.values()), default=0)
        if worst > 1:
            vote_conflicts += 1
            extra_words += worst - 1
    return hash_conflicts, vote_conflicts, extra_words


def hot_cycles(votes, target):
    """Cycles whose four votes all land in one bin, and the longest run of them."""
    total = 0
    run = 0
    longest = 0
    for start in range(0, len(votes) - 1, 2):
        hot = all(len(votes[index]) == 2 and all(vote == target for vote in votes[index])
                  for index in (start, start + 1))
        if hot:
            total += 1
            run += 1
            longest = max(longest, run)
        else:
            run = 0
    return total, longest


# BLOCK
@dataclasses.dataclass
class FieldResult:
    keypoints: list
    dropped: int
    records: list
    words: list
    pairs: list
    votes: list                   # bins of each pair's matches
    peak_bin: int
    peak_count: int
    moments: Moments
    solution: Solution
    framing: bool
    record: PoseRecord

    @property
    def vote_count(self):
        return sum(len(found) for found in self.votes)


class Block:
    """Bandicoot-ALN from main reset on, one call per field in stream order."""

    def __init__(self, table, threshold=THRESHOLD_DEFAULT, gate=GATE_DEFAULT,
                 accumulate=False, preload=None):
        if len(table) != TABLE_WORDS:
            raise ValueError("table needs 2,048 words")
        self.table = list(table)
        self.threshold = threshold & 0xFF
        self.gate = gate & 0xFF
        self.accumulate = accumulate
        self.grid = VoteGrid()
        if preload is not None:
            self.grid.load_window(preload)
        self.sequence = 0
        self.framing_errors = 0
        self.dropped_keypoints = 0
        self.field_closed = False
        self.short_pending = False

    def count_framing_error(self):
        self.framing_errors = min(FRAMING_MAX, self.framing_errors + 1)

    def process(self, field, pixels=None):
        if pixels is None:
            pixels = render(field.rectangles)

        # framing
        if self.short_pending and field.orphans:
            raise ValueError("beats without px_sof after a short field belong to that field")
        framing = False
        if field.orphans and self.field_closed:
            self.count_framing_error()
            framing = True
        if field.beats < BEATS:
            self.count_framing_error()
            framing = True
        self.short_pending = field.beats < BEATS

        # keypoints
        binary = binarize(pixels, self.threshold)
        records = beat_records(binary, field.beats)
        points = [point for record in records for point in record.keypoints()]
        kept, dropped = keep_keypoints(points)
        self.dropped_keypoints = dropped
        self.field_closed = True

        # pass 1
        pairs = form_pairs(kept)
        if not self.accumulate:
            self.grid.clear()
        votes = []
        for pair in pairs:
            found = [bin_index(*vote_bin(mx, my, pair.anchor.x, pair.anchor.y))
                     for mx, my in pair_matches(self.table, pair)]
            for index in found:
                self.grid.add(index)
            votes.append(found)
        peak_bin, peak_count = self.grid.peak()

        # pass 2
        moments = Moments()
        for pair in pairs:
            for mx, my in pair_matches(self.table, pair):
                ox, oy = pair.anchor.x, pair.anchor.y
                if in_gate(mx - ox, my - oy, peak_bin, self.gate):
                    moments.add(ox, oy, mx, my)

        # solve
        solution = solve(moments)
        record = PoseRecord(tx=solution.tx, ty=solution.ty, a=solution.a, b=solution.b,
                            n=moments.n, peak_count=peak_count, peak_bin=peak_bin,
                            keypoints=len(kept), valid=solution.valid,
                            overflow=dropped > 0, framing=framing, sequence=self.sequence)
        self.sequence = (self.sequence + 1) % 128

        return FieldResult(keypoints=kept, dropped=dropped, records=records,
                           words=list_words(records), pairs=pairs, votes=votes,
                           peak_bin=peak_bin, peak_count=peak_count, moments=moments,
                           solution=solution, framing=framing, record=record)

    def run(self, fields):
        """Records of a field sequence, the final grid window and the counters."""
        if fields and fields[-1].beats < BEATS:
            raise ValueError("the last field cannot be cut short, no px_sof closes it")
        results = [self.process(field) for field in fields]
        return Outcome(results=results, records=[result.record.pack() for result in results],
                       grid=self.grid.window_words(), framing_errors=self.framing_errors,
                       dropped_keypoints=self.dropped_keypoints)


@dataclasses.dataclass
class Outcome:
    results: list
    records: list
    grid: list
    framing_errors: int
    dropped_keypoints: int
