from dataclasses import dataclass, field

from coefficients import table as coefficient_table

RING_WORDS = 4096
INDEX_ENTRIES = 128
LOST_MARGIN = 2
MASK32 = 0xFFFFFFFF

VALID_BIT = 31
FULL_BIT = 24


# ACQUISITION WORDS

def hash32(value):
    value &= MASK32
    value = ((value ^ (value >> 16)) * 0x7FEB352D) & MASK32
    value = ((value ^ (value >> 15)) * 0x846CA68B) & MASK32
    return value ^ (value >> 16)


def hash_word(number, seed):
    return hash32(number ^ seed)


def ramp_word(number):
    low = number & 0xFF
    return sum(((low + channel) & 0xFF) << (8 * channel) for channel in range(4))


def sample(word, channel):
    value = (word >> (8 * channel)) & 0xFF
    return value - 256 if value & 0x80 else value


def saturate(value):
    return max(-128, min(127, value))


# WRITE PACKER

@dataclass
class SegmentConfig:
    seg_log2: int = 0
    post: int = 0
    single: bool = False

    @classmethod
    def from_register(cls, value, single=False):
        return cls(seg_log2=value & 0x7, post=(value >> 16) & 0xFFF, single=single)

    @property
    def register(self):
        return (self.post << 16) | self.seg_log2

    @property
    def count(self):
        return 1 << self.seg_log2

    @property
    def length(self):
        return RING_WORDS >> self.seg_log2

    @property
    def post_words(self):
        return min(self.post, self.length - 1)


class Packer:
    """Ring, index and time stamps as the write packer leaves them.

    Words are pushed in the order they leave the FIFO once recording runs.
    Ring words never written are None, and so are index words never written,
    because the macros power up with unknown contents.
    """

    def __init__(self):
        self.ring = [None] * RING_WORDS
        self.index = [None] * (2 * INDEX_ENTRIES)
        self.config = SegmentConfig()
        self.recording = False
        self.word_count = 0
        self.closed_count = 0
        self.open_segment = 0
        self._reset_segment()

    def _reset_segment(self):
        self.write_offset = 0
        self.claimed = 0
        self.trigger_address = None
        self.trigger_stamp = 0
        self.post_left = 0

    # Reset, start and stop
    def reset(self):
        # The release of core_rst_n runs a clearing without taking SEG_CONFIG.
        # Word 0 of every entry reads 0, word 1 and the ring are kept, and
        # the active configuration is that of the reset registers.
        for entry in range(INDEX_ENTRIES):
            self.index[2 * entry] = 0
        self.config = SegmentConfig()
        self.recording = False
        self.word_count = 0
        self.closed_count = 0
        self.open_segment = 0
        self._reset_segment()

    def start(self, config):
        self.config = config
        for entry in range(INDEX_ENTRIES):
            self.index[2 * entry] = 0
        self.recording = True
        self.word_count = 0
        self.closed_count = 0
        self.open_segment = 0
        self._reset_segment()

    def stop(self):
        # A clearing runs to its end, so RUN written 0 during it leaves the
        # index cleared and recording stopped. An abandoned segment that took
        # words may have overwritten part of an older record, so its word 0 is
        # cleared.
        if self.recording and self.claimed > 0:
            self.index[2 * self.open_segment] = 0
        self.recording = False

    # Recording
    def push(self, data, trigger):
        if not self.recording:
            return
        length = self.config.length
        base = self.open_segment * length
        address = base + self.write_offset
        self.ring[address] = data

        if self.trigger_address is None and trigger:
            self.trigger_address = address
            self.trigger_stamp = self.word_count
            self.post_left = self.config.post_words
            # With POST 0 a trigger on a segment's first word is followed by
            # one more word, so that closes stay two cycles apart.
            if self.post_left == 0 and self.claimed == 0:
                self.post_left = 1
            closing = self.post_left == 0
        elif self.trigger_address is not None:
            self.post_left -= 1
            closing = self.post_left == 0
        else:
            closing = False

        self.word_count = (self.word_count + 1) & MASK32
        self.claimed = min(self.claimed + 1, length)
        self.write_offset = (self.write_offset + 1) % length

        if closing:
            self._close(address)

    def _close(self, last_address):
        # Full counts the closing word, so a segment closing on its last offset
        # after exactly one lap is full.
        full = self.claimed >= self.config.length
        word0 = (1 << VALID_BIT) | (int(full) << FULL_BIT) | (last_address << 12) | self.trigger_address
        self.index[2 * self.open_segment] = word0
        self.index[2 * self.open_segment + 1] = self.trigger_stamp
        self.closed_count += 1

        last_of_count = self.open_segment == self.config.count - 1
        self.open_segment = (self.open_segment + 1) % self.config.count
        self._reset_segment()
        if self.config.single and last_of_count:
            self.recording = False

    # Index
    def entry_valid(self, segment):
        word0 = self.index[2 * segment]
        return word0 is not None and (word0 >> VALID_BIT) & 1 == 1

    def index_word(self, address):
        return self.index[address]


# RECORDS

@dataclass
class Record:
    segment: int
    base: int
    length: int
    trigger_offset: int
    hi: int
    lo: int
    full: bool

    @classmethod
    def from_entry(cls, segment, length, word0):
        base = segment * length
        trigger = word0 & 0xFFF
        last = (word0 >> 12) & 0xFFF
        full = bool((word0 >> FULL_BIT) & 1)
        trigger_offset = trigger - base
        hi = (last - trigger) % length
        lo = hi - length + 1 if full else -trigger_offset
        return cls(segment, base, length, trigger_offset, hi, lo, full)

    def clamp(self, position):
        return max(self.lo, min(self.hi, position))

    def offset(self, position):
        return (self.trigger_offset + position) % self.length

    def address(self, position):
        return self.base + self.offset(position)


# REPLAY

@dataclass
class Window:
    segment: int = 0
    offset: int = 0
    columns: int = 1
    step: int = 16

    @classmethod
    def from_registers(cls, segment, offset, columns, step):
        offset &= 0xFFFF
        return cls(segment=segment & 0x7F,
                   offset=offset - 0x10000 if offset & 0x8000 else offset,
                   columns=(columns & 0xFFF) or 1,
                   step=(step & 0xFFF) or 16)

    @property
    def interpolating(self):
        return self.step < 16


@dataclass
class Replay:
    window: Window
    columns: list = field(default_factory=list)
    lost: bool = False
    first_lost: int = None
    flagged: bool = False
    reason: str = ""
    record: Record = None
    reads: int = 0


def read_positions(window, taps):
    """Unclamped read positions of a window, in the order they are read."""
    step = window.step
    count = window.columns
    if window.interpolating:
        first = window.offset - (taps // 2 - 1)
        last = window.offset + (((count - 1) * step) >> 4) + taps // 2
    else:
        first = window.offset
        last = window.offset + ((count * step) >> 4) - 1
    return range(first, last + 1)


def pack_column(minimums, maximums):
    data = 0
    for channel in range(4):
        data |= (minimums[channel] & 0xFF) << (16 * channel)
        data |= (maximums[channel] & 0xFF) << (16 * channel + 8)
    return data


def decimate(window, words):
    columns = []
    for column in range(window.columns):
        begin = (column * window.step) >> 4
        end = ((column + 1) * window.step) >> 4
        group = words[begin:end]
        minimums = [min(sample(word, channel) for word in group) for channel in range(4)]
        maximums = [max(sample(word, channel) for word in group) for channel in range(4)]
        columns.append(pack_column(minimums, maximums))
    return columns


def fir(coefficients, samples):
    total = sum(coefficient * value for coefficient, value in zip(coefficients, samples))
    return saturate((total + 128) >> 8)


def interpolate(window, words, taps):
    rows = coefficient_table(taps)
    columns = []
    for column in range(window.columns):
        start = (column * window.step) >> 4
        phase = (column * window.step) & 0xF
        line = words[start:start + taps]
        outputs = [fir(rows[phase], [sample(word, channel) for word in line]) for channel in range(4)]
        columns.append(pack_column(outputs, outputs))
    return columns


def replay(packer, window, taps, live=False):
    """Columns of one window as they leave the raster port.

    The result is exact when no word is recorded between the look-up and the
    window's last read. If the stream's segment is the open one, only the
    claimed count decides which reads are lost, and it stands still in that
    case. With live=True the packer may claim words during the replay, so a
    record that is or may become open is flagged and given no columns: the
    first lost read then depends on timing. Of such a window only the column
    count and the first and last flags are certain, and every column is
    either the one predicted from the record or computed with zeros from
    some read on. The case generator replays such records only with the
    acquisition stopped, and expects every column exactly.
    """
    result = Replay(window=window)
    config = packer.config
    segment = window.segment % config.count
    positions = read_positions(window, taps)
    result.reads = len(positions)

    # Index look-up
    open_now = packer.recording and packer.open_segment == segment
    may_open = packer.recording and (not config.single or segment >= packer.open_segment)
    if live and may_open:
        result.flagged = True
        result.reason = "record may be overwritten during the replay"
        return result

    # Read words with clamping and the lost-word rule
    words = []
    if packer.entry_valid(segment):
        record = Record.from_entry(segment, config.length, packer.index[2 * segment])
        result.record = record
        for number, position in enumerate(positions):
            clamped = record.clamp(position)
            offset = record.offset(clamped)
            if result.first_lost is None and open_now:
                if packer.claimed >= config.length or offset < packer.claimed + LOST_MARGIN:
                    result.first_lost = number
            if result.first_lost is not None:
                words.append(0)
                continue
            word = packer.ring[record.address(clamped)]
            if word is None:
                raise ValueError(f"segment {segment} position {clamped} was never written")
            words.append(word)
    else:
        result.first_lost = 0
        words = [0] * len(positions)
    result.lost = result.first_lost is not None

    # Columns with flags
    if window.interpolating:
        data = interpolate(window, words, taps)
    else:
        data = decimate(window, words)
    last = len(data) - 1
    result.columns = [(value, int(number == 0), int(number == last)) for number, value in enumerate(data)]
    return result
