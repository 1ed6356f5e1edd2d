"""Reference model of the OSU frame delineator and demapper at transaction level."""

from dataclasses import dataclass, field

CONNECTIONS = 512
PARTITIONS = 8
WORD_BYTES = 24
ROWS = 4
COLUMNS = 3824
OVERHEAD_COLUMNS = 16
FRAME_BYTES = 192
HEADER_BYTES = 8
PAYLOAD_BYTES = FRAME_BYTES - HEADER_BYTES
ODU_BYTES = ROWS * COLUMNS
CLEAR_CYCLES = 256
FAILURE_LIMIT = 8
HUNT_STEP = 25
REVISIONS = ("A", "B", "C")
FAILURE_LIMITS = {"A": FAILURE_LIMIT, "B": 3, "C": 3}
LATENCY_LIMIT = 13

HUNT = 0
PRESYNC = 1
SYNC = 2

OKAY = 0
SLVERR = 2

ID_VALUE = 0x05D00100
PARTITION_BASE = 0x20000
PARTITION_SPAN = 0x4000

STATUS = 0x000
CRC_ERRORS = 0x001
DROPPED = 0x002
SYNC_LOSSES = 0x003
TAG_ERRORS = 0x004
CONFIG_BASE = 0x400
STATE_BASE = 0x800
COUNT_BASE = 0xC00

MASK32 = 0xFFFFFFFF


def crc16(data):
    crc = 0xFFFF
    for byte in data:
        crc ^= byte << 8
        for _ in range(8):
            if crc & 0x8000:
                crc = ((crc << 1) ^ 0x1021) & 0xFFFF
            else:
                crc = (crc << 1) & 0xFFFF
    return crc


def header(label, sequence, kind=0, reserved=0):
    body = bytes([kind & 0xFF, (label >> 8) & 0xFF, label & 0xFF,
                  (sequence >> 8) & 0xFF, sequence & 0xFF, reserved & 0xFF])
    crc = crc16(body)
    return body + bytes([crc >> 8, crc & 0xFF])


def header_passes(data):
    return crc16(data[0:6]) == (data[6] << 8 | data[7])


def linear(row, col):
    return row * COLUMNS + col


def position(index):
    index %= ODU_BYTES
    return index // COLUMNS, index % COLUMNS


def lane_column(col, lane):
    # a column past the row end is carried into the next row
    column = col + lane
    if column >= COLUMNS:
        column -= COLUMNS
    return column


def sof_of(row, col):
    start = linear(row, col)
    return start == 0 or start + WORD_BYTES - 1 >= ODU_BYTES


def advance(row, col, count=WORD_BYTES):
    return position(linear(row, col) + count)


def sequence_flags(received, expected):
    distance = (received - expected) & 0xFFFF
    gap = 1 <= distance <= 32767
    repeat = distance >= 32768
    return gap, repeat


@dataclass
class Word:
    valid: bool
    sof: bool = False
    row: int = 0
    col: int = 0
    data: bytes = bytes(WORD_BYTES)


@dataclass
class Frame:
    start: int
    label: int
    sequence: int
    header_cycle: int
    conn: int = 0
    error: int = 0
    payload: bytearray = field(default_factory=bytearray)
    payload_cycle: int = -1

    def output_words(self):
        words = []
        for index in range(8):
            chunk = bytes(self.payload[24 * index:24 * index + 24])
            size = len(chunk)
            words.append(dict(sop=index == 0, eop=index == 7, bytes=size,
                              data=chunk + bytes(WORD_BYTES - size),
                              conn=self.conn, error=self.error))
        return words


class Partition:
    def __init__(self, revision="A"):
        if revision not in REVISIONS:
            raise ValueError("revision is A, B or C")
        self.revision = revision
        self.failure_limit = FAILURE_LIMITS[revision]
        self.resume_after_failure = revision in ("B", "C")
        self.first_frame_restart = revision == "C"
        self.config = [0] * CONNECTIONS
        self.state = [0] * CONNECTIONS
        self.frames = [0] * CONNECTIONS
        self.seq_errors = [0] * CONNECTIONS
        self.cycle = 0
        self.idle_cycles = []
        self.reset()

    def reset(self):
        for row in range(CONNECTIONS):
            self.config[row] = 0
            self.state[row] = 0
            self.frames[row] = 0
            self.seq_errors[row] = 0
        self.registers = {CRC_ERRORS: 0, DROPPED: 0, SYNC_LOSSES: 0, TAG_ERRORS: 0}
        self.held = 0
        self.alarm1 = False
        self.previous = None
        self.stream = bytearray()
        self.stream_cycle = []
        self.delineation = HUNT
        self.check = 0
        self.frame_position = 0
        self.failures = 0
        self.hunt_start = 0
        self.hunt_checks = 0
        self.acquisitions = []
        self.trace = []
        self.pending = []
        self.delivered = []
        self.dropped_frames = []
        self.ignore_until = self.cycle + CLEAR_CYCLES

    # input link

    def word(self, word):
        cycle = self.cycle
        self.cycle += 1
        self.idle_cycles.append(not word.valid)
        if not word.valid or cycle < self.ignore_until:
            return
        if len(word.data) != WORD_BYTES:
            raise ValueError("an input word holds 24 bytes")
        if not 0 <= word.row < ROWS or not 0 <= word.col < 4096:
            raise ValueError("row or column outside its field")
        if self.tag_error(word):
            self.registers[TAG_ERRORS] = (self.registers[TAG_ERRORS] + 1) & MASK32
            self.alarm1 = True
        self.previous = (word.row, word.col)
        for lane in range(WORD_BYTES):
            if lane_column(word.col, lane) >= OVERHEAD_COLUMNS:
                self.stream.append(word.data[lane])
                self.stream_cycle.append(cycle)
        self.delineate()
        self.fill_payload()

    def tag_error(self, word):
        if word.col >= COLUMNS:
            return True
        if word.sof != sof_of(word.row, word.col):
            return True
        if self.previous is None:
            return False
        return (word.row, word.col) != advance(*self.previous)

    # delineation

    def delineate(self):
        while self.check + HEADER_BYTES <= len(self.stream):
            start = self.check
            data = self.stream[start:start + HEADER_BYTES]
            passes = header_passes(data)
            cycle = self.stream_cycle[start + HEADER_BYTES - 1]
            self.trace.append((self.delineation, start, passes))
            if self.delineation == HUNT:
                self.hunt_checks += 1
                if passes:
                    self.delineation = PRESYNC
                    self.frame_position = start % FRAME_BYTES
                    self.check = start + FRAME_BYTES
                else:
                    self.check = start + HUNT_STEP
            elif self.delineation == PRESYNC:
                if passes:
                    self.delineation = SYNC
                    self.failures = 0
                    self.acquisitions.append(dict(hunt_start=self.hunt_start, checks=self.hunt_checks,
                                                  found=start - FRAME_BYTES, cycle=cycle))
                    self.accept_frame(start, data, cycle)
                    self.check = start + FRAME_BYTES
                else:
                    self.delineation = HUNT
                    self.check = start + HUNT_STEP
            else:
                if passes:
                    self.failures = 0
                    self.accept_frame(start, data, cycle)
                    self.check = start + FRAME_BYTES
                else:
                    self.registers[CRC_ERRORS] = (self.registers[CRC_ERRORS] + 1) & MASK32
                    self.failures += 1
                    if self.failures == self.failure_limit:
                        self.registers[SYNC_LOSSES] = (self.registers[SYNC_LOSSES] + 1) & MASK32
                        self.delineation = HUNT
                        self.frame_position = 0
                        self.failures = 0
                        self.check = self.hunt_restart(start)
                        self.hunt_start = self.check
                        self.hunt_checks = 0
                    else:
                        self.check = start + FRAME_BYTES

    def hunt_restart(self, start):
        # the next position after the failed header's, a block on, since the window has dropped the nearer bytes
        if self.resume_after_failure:
            return start + FRAME_BYTES + 1

        # the first byte of position 0 after the failed header's last byte
        after = start + HEADER_BYTES
        return (after + FRAME_BYTES - 1) // FRAME_BYTES * FRAME_BYTES

    def accept_frame(self, start, data, cycle):
        label = data[1] << 8 | data[2]
        sequence = data[3] << 8 | data[4]
        frame = Frame(start=start, label=label, sequence=sequence, header_cycle=cycle)
        if label >= CONNECTIONS or not self.config[label] & 1:
            self.registers[DROPPED] = (self.registers[DROPPED] + 1) & MASK32
            self.dropped_frames.append(frame)
            return
        config = self.config[label]
        state = self.state[label]
        frame.conn = config >> 16
        expected = state & 0xFFFF
        spare = (state >> 33) & 1
        gap = repeat = False
        if config & 2:
            gap, repeat = sequence_flags(sequence, expected)

        # a clear spare bit marks the first frame since enable, where a jump to zero is a restart
        if self.first_frame_restart:
            if not spare and sequence == 0:
                gap = repeat = False
            spare = 1

        frame.error = int(gap) | int(repeat) << 1
        seq_error = (state >> 32) & 1 | int(gap or repeat)
        self.state[label] = ((sequence + 1) & 0xFFFF) | sequence << 16 | seq_error << 32 | spare << 33
        self.frames[label] = (self.frames[label] + 1) & MASK32
        if gap or repeat:
            self.seq_errors[label] = (self.seq_errors[label] + 1) & MASK32
        self.pending.append(frame)

    def fill_payload(self):
        while self.pending:
            frame = self.pending[0]
            begin = frame.start + HEADER_BYTES
            if len(self.stream) >= begin + 24 and frame.payload_cycle < 0:
                frame.payload_cycle = self.stream_cycle[begin + 23]
            if len(self.stream) < begin + PAYLOAD_BYTES:
                return
            frame.payload = bytearray(self.stream[begin:begin + PAYLOAD_BYTES])
            self.delivered.append(frame)
            self.pending.pop(0)

    def settle(self):
        while self.cycle < self.ignore_until:
            self.word(Word(False))

    def latency(self, frame, output_cycle):
        idle = sum(self.idle_cycles[frame.header_cycle + 1:frame.payload_cycle])
        return output_cycle - frame.header_cycle - idle

    def latency_bound(self, frame):
        return frame.header_cycle + LATENCY_LIMIT + sum(self.idle_cycles[frame.header_cycle + 1:frame.payload_cycle])

    # host port, by word address inside the partition

    def status(self):
        value = self.delineation | int(self.cycle >= self.ignore_until) << 2
        if self.delineation != HUNT:
            value |= self.frame_position << 8
        return value

    def alarms(self):
        return int(self.delineation != SYNC) | int(self.alarm1) << 1

    def read(self, address):
        if address == STATUS:
            return self.status(), OKAY
        if address in self.registers:
            value = self.registers[address]
            self.registers[address] = 0
            if address == TAG_ERRORS:
                self.alarm1 = False
            return value, OKAY
        if CONFIG_BASE <= address < CONFIG_BASE + CONNECTIONS:
            return self.config[address - CONFIG_BASE], OKAY
        if STATE_BASE <= address < STATE_BASE + 2 * CONNECTIONS:
            row = (address - STATE_BASE) >> 1
            if address & 1:
                return self.held, OKAY
            self.held = self.state[row] >> 32
            return self.state[row] & MASK32, OKAY
        if COUNT_BASE <= address < COUNT_BASE + 2 * CONNECTIONS:
            row = (address - COUNT_BASE) >> 1
            if address & 1:
                return self.held, OKAY
            value = self.frames[row]
            self.held = self.seq_errors[row]
            self.frames[row] = 0
            self.seq_errors[row] = 0
            return value, OKAY
        return 0, SLVERR

    def write(self, address, data):
        data &= MASK32
        if address <= TAG_ERRORS:
            return OKAY
        if CONFIG_BASE <= address < CONFIG_BASE + CONNECTIONS:
            row = address - CONFIG_BASE
            if not self.config[row] & 1 and data & 1:
                self.state[row] &= ~(1 << 33)
            self.config[row] = data
            return OKAY
        if STATE_BASE <= address < STATE_BASE + 2 * CONNECTIONS:
            if not address & 1:
                row = (address - STATE_BASE) >> 1
                self.state[row] = (self.state[row] & (1 << 33)) | data
            return OKAY
        if COUNT_BASE <= address < COUNT_BASE + 2 * CONNECTIONS:
            return OKAY
        return SLVERR


class Top:
    def __init__(self, revision="A"):
        self.partitions = [Partition(revision) for _ in range(PARTITIONS)]
        self.irq_status = 0
        self.irq_enable = 0
        self.update_alarms()

    def alarm_levels(self):
        value = 0
        for index, partition in enumerate(self.partitions):
            alarms = partition.alarms()
            value |= (alarms & 1) << index
            value |= (alarms >> 1) << (8 + index)
        return value

    def update_alarms(self):
        self.irq_status |= self.alarm_levels()

    def irq(self):
        return bool(self.irq_status & self.irq_enable)

    def reset_core(self):
        for partition in self.partitions:
            partition.reset()
        self.update_alarms()

    def reset_ctrl(self):
        self.irq_status = 0
        self.irq_enable = 0
        self.update_alarms()

    def cycle(self, words):
        for partition, word in zip(self.partitions, words):
            partition.word(word)
        self.update_alarms()

    def decode(self, address):
        if address >= PARTITION_BASE:
            index = (address - PARTITION_BASE) // PARTITION_SPAN
            return self.partitions[index], (address >> 2) & 0xFFF
        return None, address & ~3

    def read(self, address):
        partition, word = self.decode(address)
        if partition is not None:
            result = partition.read(word)
        elif word == 0x0:
            result = ID_VALUE, OKAY
        elif word == 0x4:
            result = self.irq_status, OKAY
        elif word == 0x8:
            result = self.irq_enable, OKAY
        elif word == 0xC:
            result = self.alarm_levels(), OKAY
        else:
            result = 0, SLVERR
        self.update_alarms()
        return result

    def write(self, address, data, strobe=0xF):
        if strobe != 0xF:
            return SLVERR
        partition, word = self.decode(address)
        if partition is not None:
            response = partition.write(word, data)
        elif word in (0x0, 0xC):
            response = OKAY
        elif word == 0x4:
            self.irq_status &= ~data & 0xFFFF
            response = OKAY
        elif word == 0x8:
            self.irq_enable = data & 0xFFFF
            response = OKAY
        else:
            response = SLVERR
        self.update_alarms()
        return response


class Source:
    """Builds a framer word stream from a payload byte iterator."""

    def __init__(self, row=0, col=0, overhead=0x00):
        self.row = row
        self.col = col
        self.overhead = overhead

    def word(self, payload):
        data = bytearray()
        for lane in range(WORD_BYTES):
            if lane_column(self.col, lane) >= OVERHEAD_COLUMNS:
                data.append(next(payload))
            else:
                data.append(self.overhead)
        word = Word(True, sof_of(self.row, self.col), self.row, self.col, bytes(data))
        self.row, self.col = advance(self.row, self.col)
        return word


def frame_bytes(label, sequence, payload, kind=0, reserved=0, corrupt=False):
    head = bytearray(header(label, sequence, kind, reserved))
    if corrupt:
        head[7] ^= 0x01
    return bytes(head) + bytes(payload)
