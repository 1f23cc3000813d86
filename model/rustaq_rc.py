"""Bit-accurate reference model of Rustaq-RC."""

from collections import deque
from dataclasses import dataclass, field

NUM_QP = 3
QP_LIMIT = 51
BLOCK_BEATS = 16
ROW_WORDS = 360
HASH_WORDS = 240
STATS_ENTRIES = 512
BLOCK_ROWS_PER_ROW = 8

QSTEP = (
    5, 6, 6, 7, 8, 9, 10, 11, 13, 14, 16, 18, 20,
    23, 25, 29, 32, 36, 40, 45, 51, 57, 64, 72, 81, 91,
    102, 114, 128, 144, 161, 181, 203, 228, 256, 287, 323, 362, 406,
    456, 512, 575, 645, 724, 813, 912, 1024, 1149, 1290, 1448, 1625, 1825,
)
LEVEL_BITS = (1, 4, 6, 8, 10, 12, 14, 16)
THRESHOLD_STEPS = 7

CRC_POLY = 0x04C11DB7
CRC_INIT = 0xFFFFFFFF

MODE_SKIP = 0
MODE_PALETTE = 1
MODE_TRANSFORM = 2

MAGNITUDE_MAX = 8191
ACTIVITY_MAX = 0xFFFF
FULLNESS_MIN = -(1 << 23)
FULLNESS_MAX = (1 << 23) - 1
ROW_ESTIMATE_MAX = (1 << 20) - 1
SLICE_COUNT_MAX = (1 << 24) - 1


def clamp(value, low, high):
    return max(low, min(high, value))


def field_of(word, low, width):
    return (word >> low) & ((1 << width) - 1)


# Pixel beats

def beat_colors(beat):
    return [field_of(beat, 30 * i, 30) for i in range(4)]


def block_colors(beats):
    return [color for beat in beats for color in beat_colors(beat)]


def block_components(beats):
    """Three 8x8 arrays (Y, Cb, Cr) indexed [row][column]."""
    colors = block_colors(beats)
    components = []
    for shift in (0, 10, 20):
        samples = [(color >> shift) & 0x3FF for color in colors]
        components.append([samples[8 * r:8 * r + 8] for r in range(8)])
    return components


@dataclass
class Markers:
    session: int
    frame_first: bool
    slice_first: bool
    slice_last: bool
    row_last: bool


def block_markers(first_beat):
    return Markers(
        session=field_of(first_beat, 120, 4),
        frame_first=bool(field_of(first_beat, 124, 1)),
        slice_first=bool(field_of(first_beat, 125, 1)),
        slice_last=bool(field_of(first_beat, 126, 1)),
        row_last=bool(field_of(first_beat, 127, 1)),
    )


# Block hash

def _crc_byte_table():
    table = []
    for byte in range(256):
        crc = byte << 24
        for _ in range(8):
            crc = ((crc << 1) ^ CRC_POLY if crc & 0x80000000 else crc << 1) & 0xFFFFFFFF
        table.append(crc)
    return table


CRC_TABLE = _crc_byte_table()


def crc32_bytes(crc, data):
    for byte in data:
        crc = ((crc << 8) & 0xFFFFFFFF) ^ CRC_TABLE[(crc >> 24) ^ byte]
    return crc


def crc32_block(beats):
    """CRC of the 16 beats, 120 pixel bits each, bit 119 of each beat first."""
    crc = CRC_INIT
    for beat in beats:
        pixel_bits = beat & ((1 << 120) - 1)
        crc = crc32_bytes(crc, pixel_bits.to_bytes(15, "big"))
    return crc


# Palette

def palette_count(colors):
    """Colors n and escapes e of an eight-entry table filled in pixel order."""
    table = []
    escapes = 0
    for color in colors:
        if color in table:
            continue
        if len(table) < 8:
            table.append(color)
        else:
            escapes += 1
    return len(table), escapes


def index_width(colors):
    if colors <= 1:
        return 0
    if colors == 2:
        return 1
    if colors <= 4:
        return 2
    return 3


def palette_bits(colors, escapes):
    return 30 * colors + 64 * index_width(colors) + 30 * escapes


# Transform

def hadamard_sign(u, v):
    return -1 if bin(u & v).count("1") & 1 else 1


def hadamard_8x8(samples):
    """Unscaled 2-D Hadamard, natural order: rows first, then columns."""
    rows = [[sum(hadamard_sign(u, v) * samples[r][v] for v in range(8)) for u in range(8)]
            for r in range(8)]
    return [[sum(hadamard_sign(a, r) * rows[r][u] for r in range(8)) for u in range(8)]
            for a in range(8)]


def magnitude(coefficient):
    return min(abs(coefficient) >> 3, MAGNITUDE_MAX)


def component_magnitudes(samples):
    """The 64 magnitudes of one component, C[0][0] first, in [a][u] order."""
    return [magnitude(c) for row in hadamard_8x8(samples) for c in row]


def activity(luma_magnitudes):
    return min(sum(luma_magnitudes[1:]), ACTIVITY_MAX)


# Level estimators and costs

def candidate_qps(qp_block):
    offset = (NUM_QP - 1) // 2
    return [clamp(qp_block + j - offset, 0, QP_LIMIT) for j in range(NUM_QP)]


def level_class(value, qp):
    step = QSTEP[qp]
    return sum(1 for k in range(THRESHOLD_STEPS) if value >= (step << k) >> 1)


def level_sums(magnitudes, qp):
    """Bits R(q) and distortion D(q) over all coefficients."""
    bits = 0
    distortion = 0
    for value in magnitudes:
        level = level_class(value, qp)
        bits += LEVEL_BITS[level]
        distortion += value if level == 0 else QSTEP[qp] >> 2
    return bits, distortion


def transform_cost(bits, distortion, qp):
    return distortion + (bits << (qp >> 3))


@dataclass
class TransformChoice:
    cost: int
    qp: int
    bits: int


def best_transform(magnitudes, qp_block):
    best = None
    for qp in candidate_qps(qp_block):
        bits, distortion = level_sums(magnitudes, qp)
        cost = transform_cost(bits, distortion, qp)
        if best is None or cost < best.cost:
            best = TransformChoice(cost, qp, bits)
    return best


def palette_cost(bits, qp_block):
    return bits << (qp_block >> 3)


# Block analysis

@dataclass
class BlockAnalysis:
    markers: Markers
    hash: int
    colors: int
    escapes: int
    palette_bits: int
    magnitudes: list
    satd: int
    activity: int


def analyse_block(beats):
    components = block_components(beats)
    per_component = [component_magnitudes(samples) for samples in components]
    colors, escapes = palette_count(block_colors(beats))
    return BlockAnalysis(
        markers=block_markers(beats[0]),
        hash=crc32_block(beats),
        colors=colors,
        escapes=escapes,
        palette_bits=palette_bits(colors, escapes),
        magnitudes=[m for magnitudes in per_component for m in magnitudes],
        satd=sum(sum(magnitudes) for magnitudes in per_component),
        activity=activity(per_component[0]),
    )


# Mode decision

@dataclass
class Decision:
    mode: int
    qp: int
    estimate: int
    tie: bool


def decide(analysis, qp_block, hash_match, skip_enable, palette_enable):
    transform = best_transform(analysis.magnitudes, qp_block)
    palette = palette_cost(analysis.palette_bits, qp_block)

    if skip_enable and hash_match:
        return Decision(MODE_SKIP, qp_block, 1, False)

    tie = palette_enable and palette == transform.cost
    if palette_enable and palette < transform.cost:
        return Decision(MODE_PALETTE, qp_block, analysis.palette_bits + 8, False)
    return Decision(MODE_TRANSFORM, transform.qp, transform.bits + 8, tie)


# Output words

def decision_word(analysis, decision, hash_match):
    markers = analysis.markers
    word = decision.mode
    word |= decision.qp << 2
    word |= markers.session << 8
    word |= analysis.colors << 12
    word |= analysis.escapes << 16
    word |= int(decision.tie) << 23
    word |= int(hash_match) << 24
    word |= int(markers.slice_last) << 25
    word |= int(markers.row_last) << 26
    word |= int(markers.frame_first) << 27
    word |= decision.estimate << 28
    word |= min(analysis.satd >> 4, 0xFFFF) << 48
    return word


def writeback_word(analysis, hash_match, column):
    markers = analysis.markers
    word = analysis.hash
    word |= analysis.activity << 32
    word |= markers.session << 48
    word |= int(not hash_match) << 52
    word |= int(markers.row_last) << 53
    word |= int(markers.frame_first) << 54
    word |= column << 55
    return word


# Registers

REGISTER_BASE = 0x0400
REG_ID = 0x00
REG_CONTROL = 0x01
REG_QP_LIMITS = 0x02
REG_FULLNESS_THRESHOLD = 0x03
REG_ACTIVITY_THRESHOLDS = 0x04
REG_SESSION_RESTART = 0x05
REG_STATUS = 0x08
REG_TIE_COUNT = 0x09
REG_OVERSHOOT_COUNT = 0x0A
REG_FEEDBACK_DROPS = 0x0B
REG_TARGET = 0x10
REG_SLICE_BUDGET = 0x20
REG_STATS_BASE = 0x30

ID_VALUE = 0x52430001


def writable_masks():
    masks = {
        REG_CONTROL: 0x3,
        REG_QP_LIMITS: 0x3F3F3F,
        REG_FULLNESS_THRESHOLD: 0xFFFF,
        REG_ACTIVITY_THRESHOLDS: 0xFFFFFFFF,
    }
    for s in range(16):
        masks[REG_TARGET + s] = 0xFFF
        masks[REG_SLICE_BUDGET + s] = 0xFFFFF
        masks[REG_STATS_BASE + s] = 0x1FF
    return masks


WRITABLE_MASKS = writable_masks()


def reset_registers():
    registers = {
        REG_CONTROL: 0x3,
        REG_QP_LIMITS: 0x203300,
        REG_FULLNESS_THRESHOLD: 4096,
        REG_ACTIVITY_THRESHOLDS: 0x10000100,
    }
    for s in range(16):
        registers[REG_TARGET + s] = 256
        registers[REG_SLICE_BUDGET + s] = 61440
        registers[REG_STATS_BASE + s] = 17 * s
    return registers


def ring_write_frame(offset, data):
    return (1 << 47) | ((REGISTER_BASE + offset) << 32) | (data & 0xFFFFFFFF)


@dataclass
class Configuration:
    skip_enable: bool
    palette_enable: bool
    qp_min: int
    qp_max: int
    initial_qp: int
    fullness_threshold: int
    activity_low: int
    activity_high: int
    target: list
    slice_budget: list
    stats_base: list


def configuration_image(registers):
    control = registers[REG_CONTROL]
    limits = registers[REG_QP_LIMITS]
    thresholds = registers[REG_ACTIVITY_THRESHOLDS]
    return Configuration(
        skip_enable=bool(control & 1),
        palette_enable=bool(control & 2),
        qp_min=field_of(limits, 0, 6),
        qp_max=field_of(limits, 8, 6),
        initial_qp=field_of(limits, 16, 6),
        fullness_threshold=registers[REG_FULLNESS_THRESHOLD],
        activity_low=field_of(thresholds, 0, 16),
        activity_high=field_of(thresholds, 16, 16),
        target=[registers[REG_TARGET + s] for s in range(16)],
        slice_budget=[registers[REG_SLICE_BUDGET + s] for s in range(16)],
        stats_base=[registers[REG_STATS_BASE + s] for s in range(16)],
    )


# Rate control

def sat24(value):
    return clamp(value, FULLNESS_MIN, FULLNESS_MAX)


def fullness_step(fullness, threshold):
    if fullness > 2 * threshold:
        return 2
    if fullness > threshold:
        return 1
    if fullness < -2 * threshold:
        return -2
    if fullness < -threshold:
        return -1
    return 0


def row_offset(estimate, actual, first_frame):
    if first_frame or actual == 0:
        return 0
    margin = estimate >> 3
    if actual > estimate + margin:
        return 1
    if actual < estimate - margin:
        return -1
    return 0


def activity_adjust(previous_activity, low, high):
    if previous_activity > high:
        return 1
    if previous_activity < low:
        return -1
    return 0


def stats_entry(base, row):
    return (base + row) % STATS_ENTRIES


def stats_word(estimate, actual):
    return (actual << 20) | estimate


@dataclass
class Session:
    fullness: int = 0
    base_qp: int = 32
    offset: int = 0
    frames_started: int = 0
    block_row: int = 0
    row_estimate: int = 0
    open_row: int = None
    slice_count: int = 0

    @property
    def first_frame(self):
        return self.frames_started < 2


@dataclass
class PendingUpdate:
    session: int
    estimate: int


@dataclass
class BlockResult:
    decision_word: int
    writeback_word: int
    analysis: BlockAnalysis
    decision: Decision
    qp_block: int
    row_offset: int
    activity_adjust: int
    hash_match: bool
    column: int
    overshoot: bool


@dataclass
class RustaqRc:
    """Main-domain state after a main reset, with the ring registers beside it."""

    registers: dict = field(default_factory=reset_registers)
    sessions: list = field(default_factory=list)
    stats: list = field(default_factory=lambda: [None] * STATS_ENTRIES)
    previous_rows: deque = field(default_factory=deque)
    current_row: list = None
    column: int = 0
    pending: PendingUpdate = None
    tie_count: int = 0
    overshoot_count: int = 0
    feedback_drops: int = 0
    feedback_overflow: bool = False

    def __post_init__(self):
        self.image = configuration_image(self.registers)
        self.sessions = [self.fresh_session() for _ in range(16)]

    def fresh_session(self):
        return Session(base_qp=self.image.initial_qp)

    # ring side

    def write_register(self, offset, data):
        if offset == REG_STATUS:
            self.feedback_overflow = self.feedback_overflow and not data & 1
            return
        if offset == REG_SESSION_RESTART:
            self.image = configuration_image(self.registers)
            for s in range(16):
                if data >> s & 1:
                    self.sessions[s] = self.fresh_session()
            return
        if offset in WRITABLE_MASKS:
            self.registers[offset] = data & WRITABLE_MASKS[offset]
            self.image = configuration_image(self.registers)

    def read_register(self, offset):
        if offset == REG_ID:
            return ID_VALUE
        counters = {
            REG_TIE_COUNT: self.tie_count,
            REG_OVERSHOOT_COUNT: self.overshoot_count,
            REG_FEEDBACK_DROPS: self.feedback_drops,
            REG_STATUS: int(self.feedback_overflow),
        }
        if offset in counters:
            return counters[offset]
        return self.registers.get(offset, 0)

    def ring_frame(self, frame):
        offset = field_of(frame, 32, 14) - REGISTER_BASE
        if field_of(frame, 47, 1) and 0 <= offset <= 0xFF:
            self.write_register(offset, field_of(frame, 0, 32))

    # resets

    def main_reset(self):
        """Drop everything in flight; the ring registers and the banks keep their contents."""
        self.previous_rows.clear()
        self.current_row = None
        self.column = 0
        self.pending = None
        self.tie_count = 0
        self.feedback_drops = 0
        self.feedback_overflow = False
        self.image = configuration_image(self.registers)
        self.sessions = [self.fresh_session() for _ in range(16)]

    def ring_reset(self):
        """Registers return to reset values and the main domain takes that image; no restart."""
        self.registers = reset_registers()
        self.overshoot_count = 0
        self.feedback_overflow = False
        self.image = configuration_image(self.registers)

    # previous-row stream

    def previous_row(self, words):
        assert len(words) == ROW_WORDS
        self.previous_rows.append(list(words))

    def colocated_hash(self, column):
        return field_of(self.current_row[column // 2], 32 * (column % 2), 32)

    def colocated_activity(self, column):
        return field_of(self.current_row[HASH_WORDS + column // 4], 16 * (column % 4), 16)

    # row statistics

    def read_stats(self, entry):
        word = self.stats[entry]
        if word is None:
            raise ValueError(f"row-statistics entry {entry} read before any write")
        return field_of(word, 0, 20), field_of(word, 20, 20)

    def write_stats(self, entry, estimate, actual):
        self.stats[entry] = stats_word(estimate, actual)

    def close_row(self, s, row):
        session = self.sessions[s]
        self.write_stats(stats_entry(self.image.stats_base[s], row), session.row_estimate, 0)
        session.open_row = None

    def start_row(self, s):
        session = self.sessions[s]
        row = session.block_row // BLOCK_ROWS_PER_ROW
        session.open_row = row
        session.row_estimate = 0
        if session.first_frame:
            session.offset = 0
            return
        estimate, actual = self.read_stats(stats_entry(self.image.stats_base[s], row))
        session.offset = row_offset(estimate, actual, False)

    # bits feedback

    def feedback(self, bits_data):
        s = field_of(bits_data, 0, 4)
        row = field_of(bits_data, 4, 8)
        actual = field_of(bits_data, 12, 20)
        entry = stats_entry(self.image.stats_base[s], row)
        estimate, _ = self.read_stats(entry)
        session = self.sessions[s]
        session.fullness = sat24(session.fullness + actual - estimate)
        self.write_stats(entry, estimate, actual)

    # session state update, one block behind

    def apply_update(self, update):
        image = self.image
        session = self.sessions[update.session]
        session.fullness = sat24(session.fullness + update.estimate - image.target[update.session])
        step = fullness_step(session.fullness, image.fullness_threshold)
        session.base_qp = clamp(session.base_qp + step, image.qp_min, image.qp_max)

    # block

    def block(self, beats):
        assert len(beats) == BLOCK_BEATS
        analysis = analyse_block(beats)
        markers = analysis.markers
        s = markers.session
        session = self.sessions[s]
        image = self.image

        # position and previous row
        column = self.column
        if column == 0:
            if not self.previous_rows:
                raise ValueError("block row started without its previous-row words")
            self.current_row = self.previous_rows.popleft()
        if markers.frame_first:
            if session.open_row is not None:
                self.close_row(s, session.open_row)
            session.frames_started += 1
            session.block_row = 0

        # row start
        if column == 0 and session.block_row % BLOCK_ROWS_PER_ROW == 0:
            self.start_row(s)

        # QP from the state left by block k-2
        previous_activity = self.colocated_activity(column)
        adjust = activity_adjust(previous_activity, image.activity_low, image.activity_high)
        qp_block = clamp(session.base_qp + session.offset + adjust, image.qp_min, image.qp_max)

        # decision
        hash_match = analysis.hash == self.colocated_hash(column)
        decision = decide(analysis, qp_block, hash_match, image.skip_enable, image.palette_enable)
        if decision.tie:
            self.tie_count = (self.tie_count + 1) & 0xFFFF

        # block k-1 becomes visible now that block k has its QP
        if self.pending is not None:
            self.apply_update(self.pending)
        self.pending = PendingUpdate(s, decision.estimate)

        # slice count
        if markers.slice_first:
            session.slice_count = decision.estimate
        else:
            session.slice_count = min(session.slice_count + decision.estimate, SLICE_COUNT_MAX)
        overshoot = markers.slice_last and session.slice_count > image.slice_budget[s]
        if overshoot:
            self.overshoot_count = (self.overshoot_count + 1) & 0xFFFF

        # row end
        session.row_estimate = min(session.row_estimate + decision.estimate, ROW_ESTIMATE_MAX)
        if markers.row_last and session.block_row % BLOCK_ROWS_PER_ROW == BLOCK_ROWS_PER_ROW - 1:
            self.close_row(s, session.block_row // BLOCK_ROWS_PER_ROW)

        # next position
        if markers.row_last:
            session.block_row += 1
            self.column = 0
        else:
            self.column = column + 1

        return BlockResult(
            decision_word=decision_word(analysis, decision, hash_match),
            writeback_word=writeback_word(analysis, hash_match, column),
            analysis=analysis,
            decision=decision,
            qp_block=qp_block,
            row_offset=session.offset,
            activity_adjust=adjust,
            hash_match=hash_match,
            column=column,
            overshoot=overshoot,
        )
