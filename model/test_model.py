import random

import pytest

import osudm_model as m


def payload(serial):
    generator = random.Random(serial)
    return bytes([serial & 0xFF]) + bytes(generator.randrange(256) for _ in range(m.PAYLOAD_BYTES - 1))


def frames(specs):
    stream = bytearray()
    for serial, spec in enumerate(specs):
        label, sequence = spec[0], spec[1]
        corrupt = len(spec) > 2 and spec[2]
        stream += m.frame_bytes(label, sequence, payload(serial), corrupt=corrupt)
    return stream


def run(partition, stream, source=None, idle=()):
    source = source or m.Source(row=0, col=0)
    partition.settle()
    data = iter(stream)
    index = 0
    remaining = len(stream)
    while remaining > m.WORD_BYTES:
        if index in idle:
            partition.word(m.Word(False))
        else:
            before = source.row, source.col
            word = source.word(data)
            remaining -= sum(1 for lane in range(m.WORD_BYTES) if m.lane_column(before[1], lane) >= m.OVERHEAD_COLUMNS)
            partition.word(word)
        index += 1
    return partition


def enable(partition, label, conn, check=True):
    assert partition.write(m.CONFIG_BASE + label, conn << 16 | int(check) << 1 | 1) == m.OKAY


# crc

def test_crc_check_values():
    assert m.crc16(b"123456789") == 0x29B1
    assert m.header(5, 42) == bytes([0x00, 0x00, 0x05, 0x00, 0x2A, 0x00, 0x5B, 0x78])
    assert m.crc16(bytes(6)) == 0x0E10
    assert not m.header_passes(bytes(8))


# input link

def test_sof_and_carry():
    assert m.sof_of(0, 0)
    assert m.sof_of(3, 3801)
    assert not m.sof_of(3, 3800)
    assert not m.sof_of(0, 24)
    assert m.advance(3, 3810) == (0, 10)
    assert m.advance(1, 3800) == (2, 0)


def test_compaction_across_a_row_end():
    partition = m.Partition()
    partition.settle()
    data = bytes(range(24))
    partition.word(m.Word(True, False, 0, 3810, data))
    # lanes 14 to 23 are columns 0 to 9 of row 1
    assert bytes(partition.stream) == data[:14]
    partition.word(m.Word(True, False, 1, 10, data))
    assert bytes(partition.stream) == data[:14] + data[6:]
    assert partition.registers[m.TAG_ERRORS] == 0


def test_tag_errors():
    partition = m.Partition()
    partition.settle()
    partition.word(m.Word(True, False, 0, 48))
    partition.word(m.Word(True, False, 0, 72))
    assert partition.registers[m.TAG_ERRORS] == 0
    partition.word(m.Word(True, True, 0, 96))
    partition.word(m.Word(True, False, 0, 3900))
    partition.word(m.Word(True, False, 1, 200))
    partition.word(m.Word(True, False, 0, 500))
    assert partition.registers[m.TAG_ERRORS] == 4
    assert partition.alarms() & 2
    assert partition.read(m.TAG_ERRORS) == (4, m.OKAY)
    assert not partition.alarms() & 2


def test_input_ignored_during_clear():
    partition = m.Partition()
    for _ in range(m.CLEAR_CYCLES - 1):
        partition.word(m.Word(True, False, 0, 100, bytes(24)))
    assert partition.status() & 4 == 0
    partition.word(m.Word(True, False, 0, 100, bytes(range(24))))
    assert partition.stream == bytearray()
    partition.word(m.Word(True, False, 0, 124, bytes(range(24))))
    assert bytes(partition.stream) == bytes(range(24))
    assert partition.status() & 4


# delineation

def acquire(start):
    partition = m.Partition()
    enable(partition, 7, 0x1234)
    filler = bytes((37 * index + 11) & 0xFF for index in range(start))
    stream = filler + frames([(7, sequence) for sequence in range(40)])
    run(partition, stream)
    return partition


def test_hunt_candidate_sequence():
    # candidates 0, 25, 50 and so on reach position 9 at byte 4425, check 178
    partition = acquire(9)
    assert [start for state, start, passes in partition.trace[:4]] == [0, 25, 50, 75]
    found = partition.acquisitions[0]
    assert found["found"] == 4425
    assert found["checks"] == 178
    assert partition.delivered[0].start == 4425 + 192
    assert partition.delivered[0].sequence == 24


def test_hunt_reaches_every_position():
    positions = [25 * index % 192 for index in range(192)]
    assert sorted(positions) == list(range(192))
    worst = 0
    for start in range(0, 192, 7):
        partition = acquire(start)
        found = partition.acquisitions[0]
        assert found["found"] % 192 == start
        assert found["checks"] <= 192
        worst = max(worst, found["found"] + m.HEADER_BYTES - found["hunt_start"])
    assert worst <= 4800


def test_presync_failure_resumes_after_the_failed_header():
    partition = m.Partition()
    enable(partition, 3, 1)
    stream = frames([(3, 0), (3, 1, True), (3, 2), (3, 3), (3, 4)])
    run(partition, stream)
    assert partition.trace[:3] == [(m.HUNT, 0, True), (m.PRESYNC, 192, False), (m.HUNT, 217, False)]
    assert partition.delivered == []


def test_loss_of_sync_after_eight_failures():
    partition = m.Partition()
    enable(partition, 2, 9)
    specs = [(2, 0), (2, 1)]
    specs += [(2, 2 + index, True) for index in range(7)] + [(2, 9)]
    specs += [(2, 10 + index, True) for index in range(8)] + [(2, 18), (2, 19)]
    run(partition, frames(specs))
    assert partition.registers[m.CRC_ERRORS] == 15
    assert partition.registers[m.SYNC_LOSSES] == 1
    assert [frame.sequence for frame in partition.delivered] == [1, 9]
    assert (m.SYNC, 17 * 192, False) in partition.trace
    assert partition.trace[-2:] == [(m.HUNT, 18 * 192, True), (m.PRESYNC, 19 * 192, True)]
    assert partition.delineation == m.SYNC


def test_hunt_restart_position():
    partition = m.Partition()
    assert partition.hunt_restart(0) == 192
    assert partition.hunt_restart(184) == 192
    assert partition.hunt_restart(185) == 384
    assert partition.hunt_restart(192 * 5 + 30) == 192 * 6


# lookup and sequence check

def test_sequence_gap_and_repeat():
    partition = m.Partition()
    enable(partition, 300, 0xBEEF)
    enable(partition, 4, 0x0004, check=False)
    specs = [(300, 0), (300, 0), (300, 1), (300, 3), (300, 32770), (300, 3), (300, 4), (4, 9), (4, 2), (5, 0)]
    run(partition, frames(specs))
    delivered = partition.delivered
    assert [frame.sequence for frame in delivered] == [0, 1, 3, 32770, 3, 4, 9, 2]
    assert [frame.error for frame in delivered] == [0, 0, 1, 1, 2, 0, 0, 0]
    assert delivered[0].conn == 0xBEEF
    assert delivered[-1].conn == 0x0004
    assert partition.read(m.COUNT_BASE + 600) == (6, m.OKAY)
    assert partition.read(m.COUNT_BASE + 601) == (3, m.OKAY)
    assert partition.read(m.COUNT_BASE + 600) == (0, m.OKAY)
    assert partition.read(m.STATE_BASE + 600) == (4 << 16 | 5, m.OKAY)
    assert partition.read(m.STATE_BASE + 601) == (1, m.OKAY)
    assert partition.write(m.STATE_BASE + 600, 0x00070007) == m.OKAY
    assert partition.read(m.STATE_BASE + 600) == (0x00070007, m.OKAY)
    assert partition.read(m.COUNT_BASE + 1) == (0, m.OKAY)


def test_sequence_distance_limits():
    assert m.sequence_flags(5, 5) == (False, False)
    assert m.sequence_flags(6, 5) == (True, False)
    assert m.sequence_flags(5 + 32767, 5) == (True, False)
    assert m.sequence_flags(5 + 32768, 5) == (False, True)
    assert m.sequence_flags(4, 5) == (False, True)
    assert m.sequence_flags(0, 0xFFFF) == (True, False)


def test_unknown_and_disabled_labels_are_dropped():
    partition = m.Partition()
    enable(partition, 1, 1)
    specs = [(1, 0), (1, 1), (512, 0), (65535, 0), (2, 0), (1, 2), (1, 3)]
    run(partition, frames(specs))
    assert [frame.sequence for frame in partition.delivered] == [1, 2]
    assert partition.registers[m.DROPPED] == 3


def test_spare_bit_rule():
    partition = m.Partition()
    partition.state[10] = 1 << 33 | 0x1234
    assert partition.write(m.CONFIG_BASE + 10, 0x00010000) == m.OKAY
    assert partition.state[10] >> 33 == 1
    enable(partition, 10, 1)
    assert partition.state[10] >> 33 == 0
    partition.state[10] |= 1 << 33
    enable(partition, 10, 2)
    assert partition.state[10] >> 33 == 1
    assert partition.write(m.STATE_BASE + 20, 0) == m.OKAY
    assert partition.state[10] == 1 << 33
    run(partition, frames([(10, 0), (10, 1), (10, 2)]))
    assert partition.state[10] >> 33 == 1


# registers and address map

def test_address_map():
    top = m.Top()
    assert top.read(0x0) == (m.ID_VALUE, m.OKAY)
    assert top.read(0x10) == (0, m.SLVERR)
    assert top.write(0x1FFFC, 1) == m.SLVERR
    base = m.PARTITION_BASE + 3 * m.PARTITION_SPAN
    assert top.read(base + 4 * 0x005) == (0, m.SLVERR)
    assert top.read(base + 4 * 0x7FF) == (0, m.SLVERR)
    assert top.write(base + 4 * 0x400, 0xFFFFFFFF, strobe=0x7) == m.SLVERR
    assert top.read(base + 4 * 0x400) == (0, m.OKAY)
    assert top.write(base + 4 * 0x400 + 2, 0xABCD0003) == m.OKAY
    assert top.read(base + 4 * 0x400 + 1) == (0xABCD0003, m.OKAY)
    assert top.write(base + 4 * 0x001, 5) == m.OKAY
    assert top.read(m.PARTITION_BASE + 4 * 0x400) == (0, m.OKAY)


def test_interrupts():
    top = m.Top()
    assert top.read(0xC) == (0xFF, m.OKAY)
    assert top.read(0x4) == (0xFF, m.OKAY)
    assert top.write(0x8, 0xFFFF0001) == m.OKAY
    assert top.read(0x8) == (0x0001, m.OKAY)
    assert top.irq()
    # alarm 0 is still high, so the clear is overridden at once
    assert top.write(0x4, 0x1) == m.OKAY
    assert top.read(0x4) == (0xFF, m.OKAY)


# latency

def test_latency_rule():
    partition = m.Partition()
    enable(partition, 1, 1)
    specs = [(1, sequence) for sequence in range(6)]
    run(partition, frames(specs), idle={20, 21, 22, 40})
    frame = partition.delivered[0]
    assert frame.payload_cycle - frame.header_cycle in (1, 2, 3, 4, 5)
    bound = partition.latency_bound(frame)
    assert partition.latency(frame, bound) == m.LATENCY_LIMIT
    for frame in partition.delivered:
        assert frame.payload_cycle > frame.header_cycle
        valid = sum(1 for cycle in range(frame.header_cycle + 1, frame.payload_cycle + 1)
                    if not partition.idle_cycles[cycle])
        assert valid <= 2


# a bad input must fail

def test_bad_input_is_rejected():
    partition = m.Partition()
    partition.settle()
    with pytest.raises(ValueError):
        partition.word(m.Word(True, False, 0, 100, bytes(23)))
    with pytest.raises(ValueError):
        partition.word(m.Word(True, False, 4, 100, bytes(24)))


def test_corrupt_header_is_not_delivered():
    partition = m.Partition()
    enable(partition, 1, 1)
    good = frames([(1, 0), (1, 1), (1, 2), (1, 3)])
    bad = bytearray(good)
    bad[2 * 192 + 7] ^= 0x80
    run(partition, bytes(bad))
    assert [frame.sequence for frame in partition.delivered] == [1]
    assert partition.registers[m.CRC_ERRORS] == 1


# revision B

def filler(count):
    return bytes((37 * index + 11) & 0xFF for index in range(count))


class Feed:
    def __init__(self, partition, stream):
        self.partition = partition
        self.data = iter(stream)
        self.source = m.Source(row=0, col=0)
        partition.settle()

    def through(self, frame):
        # until the header of that frame has been checked
        while len(self.partition.stream) < frame * m.FRAME_BYTES + m.HEADER_BYTES:
            self.partition.word(self.source.word(self.data))


def seen(partition):
    # frames past the lookup, whether or not their payload is complete
    return partition.delivered + partition.pending


def first_hunt_after_sync(partition):
    for index in range(1, len(partition.trace)):
        if partition.trace[index - 1][0] == m.SYNC and partition.trace[index][0] == m.HUNT:
            return partition.trace[index][1]
    return None


def test_three_failures_return_to_hunt_after_the_failed_header():
    partition = m.Partition("B")
    enable(partition, 2, 9)
    specs = [(2, 0), (2, 1)] + [(2, 2 + index, True) for index in range(3)]
    specs += [(2, 5 + index) for index in range(12)]
    run(partition, frames(specs))
    assert partition.trace[2:6] == [(m.SYNC, 2 * 192, False), (m.SYNC, 3 * 192, False),
                                    (m.SYNC, 4 * 192, False), (m.HUNT, 4 * 192 + 193, False)]
    assert partition.registers[m.CRC_ERRORS] == 3
    assert partition.registers[m.SYNC_LOSSES] == 1

    # candidate 23 of the new hunt is back at position 0
    found = partition.acquisitions[-1]
    assert found["hunt_start"] == 4 * 192 + 193
    assert found["found"] == 8 * 192
    assert found["checks"] == 24
    assert [frame.sequence for frame in partition.delivered][:2] == [1, 9]
    assert partition.delineation == m.SYNC


def test_two_failures_and_a_pass_keep_sync():
    partition = m.Partition("B")
    enable(partition, 2, 9)
    specs = [(2, 0), (2, 1), (2, 2, True), (2, 3, True), (2, 4), (2, 5, True), (2, 6, True), (2, 7, True)]
    specs += [(2, 8 + index) for index in range(4)]
    run(partition, frames(specs))
    assert [state for state, start, passes in partition.trace[:8]] == [m.HUNT, m.PRESYNC] + [m.SYNC] * 6
    assert [frame.sequence for frame in partition.delivered][:2] == [1, 4]
    assert partition.registers[m.CRC_ERRORS] == 5
    assert partition.registers[m.SYNC_LOSSES] == 1
    assert first_hunt_after_sync(partition) == 7 * 192 + 193


def test_hunt_restart_wraps_from_191_to_0():
    partition = m.Partition("B")
    assert partition.hunt_restart(191) == 2 * 192
    assert partition.hunt_restart(5 * 192 + 191) == 7 * 192
    assert partition.hunt_restart(5 * 192 + 30) == 6 * 192 + 31

    # the window address wraps from 47 to 0 as well
    for start in (47, 95, 143, 191, 5 * 192 + 30):
        restart = partition.hunt_restart(start)
        assert restart % 48 == (start % 48 + 1) % 48
        assert restart % 192 == (start % 192 + 1) % 192
        assert restart >= start + m.HEADER_BYTES

    partition = m.Partition("B")
    enable(partition, 7, 0x1234)
    specs = [(7, index) for index in range(30)] + [(7, 30 + index, True) for index in range(3)]
    specs += [(7, 33 + index) for index in range(12)]
    run(partition, filler(191) + frames(specs))
    assert partition.acquisitions[0]["found"] % 192 == 191
    restart = first_hunt_after_sync(partition)
    assert restart % 192 == 0
    assert (m.SYNC, restart - 193, False) in partition.trace
    assert partition.acquisitions[-1]["hunt_start"] == restart
    assert partition.acquisitions[-1]["found"] == restart + 23 * 25


def test_hunt_after_a_restart_reaches_every_position():
    # the third failed header is at 768, and the frames after it are moved by 0 to 191 bytes
    failed = 4 * 192
    worst = 0
    for shift in range(192):
        partition = m.Partition("B")
        enable(partition, 7, 0x1234)
        before = frames([(7, 0), (7, 1), (7, 2, True), (7, 3, True), (7, 4, True)])
        after = frames([(7, 100 + index) for index in range(30)])
        run(partition, before + filler(shift) + after)
        restart = first_hunt_after_sync(partition)
        assert restart == failed + 193
        found = partition.acquisitions[-1]
        assert found["hunt_start"] == restart
        assert found["found"] >= 5 * 192 + shift
        assert (found["found"] - shift) % 192 == 0
        assert found["checks"] <= 192
        worst = max(worst, found["found"] - failed)

    # the last of the 192 candidates, complete 7 bytes later
    assert worst == 4968


def test_revision_a_still_needs_eight_failures():
    specs = [(2, 0), (2, 1)] + [(2, 2 + index, True) for index in range(7)] + [(2, 9)]
    specs += [(2, 10 + index, True) for index in range(8)] + [(2, 18), (2, 19)]
    partition = m.Partition("A")
    enable(partition, 2, 9)
    run(partition, frames(specs))
    assert partition.registers[m.SYNC_LOSSES] == 1
    assert first_hunt_after_sync(partition) == 18 * 192
    assert [frame.sequence for frame in partition.delivered] == [1, 9]

    partition = m.Partition("B")
    enable(partition, 2, 9)
    run(partition, frames(specs))
    assert first_hunt_after_sync(partition) == 4 * 192 + 193


def test_presync_failure_in_revision_b_follows_revision_a():
    partition = m.Partition("B")
    enable(partition, 3, 1)
    run(partition, frames([(3, 0), (3, 1, True), (3, 2), (3, 3), (3, 4)]))
    assert partition.trace[:3] == [(m.HUNT, 0, True), (m.PRESYNC, 192, False), (m.HUNT, 217, False)]
    assert partition.registers[m.CRC_ERRORS] == 0

    # after a loss, the frames move by 40 bytes between the header found in HUNT and its PRESYNC check
    partition = m.Partition("B")
    enable(partition, 3, 1)
    before = frames([(3, 0), (3, 1), (3, 2, True), (3, 3, True), (3, 4, True), (3, 5), (3, 6), (3, 7), (3, 8)])
    after = frames([(3, 20 + index) for index in range(30)])
    run(partition, before + filler(40) + after)
    assert (m.HUNT, 8 * 192, True) in partition.trace
    index = partition.trace.index((m.HUNT, 8 * 192, True))
    assert partition.trace[index + 1:index + 3] == [(m.PRESYNC, 9 * 192, False), (m.HUNT, 9 * 192 + 25, False)]
    assert partition.registers[m.CRC_ERRORS] == 3
    assert partition.registers[m.SYNC_LOSSES] == 1
    assert partition.acquisitions[-1]["hunt_start"] == 4 * 192 + 193
    assert (partition.acquisitions[-1]["found"] - 40) % 192 == 0
    assert partition.delineation == m.SYNC


def test_core_reset_during_the_failure_count():
    top = m.Top("B")
    partition = top.partitions[0]
    enable(partition, 2, 9)
    feed = Feed(partition, frames([(2, 0), (2, 1), (2, 2, True), (2, 3, True), (2, 4)]))
    feed.through(3)
    assert partition.delineation == m.SYNC
    assert partition.failures == 2

    # the host reset leaves the count alone
    top.reset_ctrl()
    assert partition.delineation == m.SYNC
    assert partition.failures == 2

    # after a core reset the hunt starts at byte 0 and one failure keeps sync
    top.reset_core()
    assert partition.delineation == m.HUNT
    assert partition.failures == 0
    enable(partition, 2, 9)
    run(partition, frames([(2, 0), (2, 1), (2, 2, True), (2, 3), (2, 4), (2, 5)]))
    assert partition.trace[:3] == [(m.HUNT, 0, True), (m.PRESYNC, 192, True), (m.SYNC, 384, False)]
    assert partition.registers[m.SYNC_LOSSES] == 0
    assert partition.registers[m.CRC_ERRORS] == 1
    assert [frame.sequence for frame in seen(partition)][:3] == [1, 3, 4]
    assert partition.delineation == m.SYNC


# revision C

def state_row(partition, label):
    low, response = partition.read(m.STATE_BASE + 2 * label)
    assert response == m.OKAY
    high, response = partition.read(m.STATE_BASE + 2 * label + 1)
    return low, high


def counts(partition, label):
    frames_count, response = partition.read(m.COUNT_BASE + 2 * label)
    assert response == m.OKAY
    errors, response = partition.read(m.COUNT_BASE + 2 * label + 1)
    return frames_count, errors


def test_restart_on_the_first_frame_after_enable():
    partition = m.Partition("C")
    assert partition.write(m.STATE_BASE + 2 * 40, 500 | 499 << 16) == m.OKAY
    enable(partition, 40, 0x0040)
    run(partition, frames([(40, 9), (40, 0), (40, 1), (40, 2)]))
    assert [frame.sequence for frame in seen(partition)] == [0, 1, 2]
    assert [frame.error for frame in seen(partition)] == [0, 0, 0]
    assert state_row(partition, 40) == (2 << 16 | 3, 0b10)
    assert counts(partition, 40) == (3, 0)


def test_later_jump_to_zero_is_an_error():
    partition = m.Partition("C")
    assert partition.write(m.STATE_BASE + 2 * 40, 6 | 5 << 16) == m.OKAY
    enable(partition, 40, 0x0040)
    feed = Feed(partition, frames([(40, 9), (40, 6), (40, 7), (40, 0), (40, 1)]))
    feed.through(1)
    assert state_row(partition, 40) == (6 << 16 | 7, 0b10)
    feed.through(3)
    assert [frame.error for frame in seen(partition)] == [0, 0, 2]
    assert state_row(partition, 40) == (0 << 16 | 1, 0b11)
    assert counts(partition, 40) == (3, 1)


def test_first_frame_that_jumps_elsewhere_is_an_error():
    partition = m.Partition("C")
    assert partition.write(m.STATE_BASE + 2 * 40, 500 | 499 << 16) == m.OKAY
    enable(partition, 40, 0x0040)
    run(partition, frames([(40, 9), (40, 7), (40, 0), (40, 9)]))
    assert [frame.error for frame in seen(partition)] == [2, 2, 1]
    assert state_row(partition, 40) == (9 << 16 | 10, 0b11)
    assert counts(partition, 40) == (3, 3)


def test_rewrite_of_an_enabled_connection_does_not_rearm():
    partition = m.Partition("C")
    enable(partition, 40, 0x0040)
    feed = Feed(partition, frames([(40, 9), (40, 10), (40, 11), (40, 0), (40, 1), (40, 2), (40, 0), (40, 1)]))
    feed.through(2)
    assert state_row(partition, 40)[1] == 0b11

    # a new connection ID on the enabled connection keeps the mark
    enable(partition, 40, 0x0041)
    assert state_row(partition, 40)[1] == 0b11
    feed.through(3)

    # disable and enable again to arm it
    assert partition.write(m.CONFIG_BASE + 40, 0x0041 << 16 | 2) == m.OKAY
    feed.through(5)
    assert partition.write(m.STATE_BASE + 2 * 40, 7) == m.OKAY
    enable(partition, 40, 0x0042)
    assert state_row(partition, 40) == (7, 0b00)
    feed.through(7)

    assert [frame.sequence for frame in seen(partition)] == [10, 11, 0, 0, 1]
    assert [frame.conn for frame in seen(partition)] == [0x0040, 0x0040, 0x0041, 0x0042, 0x0042]
    assert [frame.error for frame in seen(partition)] == [1, 0, 2, 0, 0]
    assert partition.registers[m.DROPPED] == 2


def test_core_reset_clears_the_spare_bit():
    top = m.Top("C")
    base = m.PARTITION_BASE
    partition = top.partitions[0]
    enable(partition, 40, 0x0040)
    feed = Feed(partition, frames([(40, 9), (40, 10), (40, 11)]))
    feed.through(2)
    assert top.read(base + 4 * (m.STATE_BASE + 80)) == (11 << 16 | 12, m.OKAY)
    assert top.read(base + 4 * (m.STATE_BASE + 81)) == (0b11, m.OKAY)

    # the host reset leaves the tables alone
    top.reset_ctrl()
    assert top.read(base + 4 * (m.STATE_BASE + 80)) == (11 << 16 | 12, m.OKAY)
    assert top.read(base + 4 * (m.STATE_BASE + 81)) == (0b11, m.OKAY)

    top.reset_core()
    assert top.read(base + 4 * (m.STATE_BASE + 80)) == (0, m.OKAY)
    assert top.read(base + 4 * (m.STATE_BASE + 81)) == (0, m.OKAY)
    assert top.read(base + 4 * (m.CONFIG_BASE + 40)) == (0, m.OKAY)
    assert top.write(base + 4 * (m.STATE_BASE + 80), 30) == m.OKAY
    enable(partition, 40, 0x0040)
    run(partition, frames([(40, 9), (40, 0), (40, 1)]))
    assert [frame.error for frame in seen(partition)] == [0, 0]
    assert top.read(base + 4 * (m.STATE_BASE + 80)) == (1 << 16 | 2, m.OKAY)
    assert top.read(base + 4 * (m.STATE_BASE + 81)) == (0b10, m.OKAY)


def test_restart_and_error_counted_exactly_once():
    partition = m.Partition("C")
    for label in (40, 41, 42, 43):
        assert partition.write(m.STATE_BASE + 2 * label, 100) == m.OKAY
    enable(partition, 40, 0x0040)
    enable(partition, 41, 0x0041)
    enable(partition, 42, 0x0042, check=False)
    enable(partition, 43, 0x0043)
    assert partition.write(m.STATE_BASE + 2 * 43, 0) == m.OKAY

    # 40 restarts, 41 jumps elsewhere, 42 is unchecked, 43 starts in sequence at zero
    specs = [(40, 9), (40, 0), (41, 5), (42, 0), (43, 0), (40, 1), (41, 0), (42, 1), (43, 1)]
    specs += [(40, 0), (41, 1), (42, 0), (44, 0), (42, 5), (42, 0), (42, 1)]
    feed = Feed(partition, frames(specs))
    feed.through(12)
    errors = {label: [frame.error for frame in seen(partition) if frame.label == label]
              for label in (40, 41, 42, 43)}
    assert errors == {40: [0, 0, 2], 41: [2, 2, 0], 42: [0, 0, 0], 43: [0, 0]}
    assert counts(partition, 40) == (3, 1)
    assert counts(partition, 41) == (3, 2)
    assert counts(partition, 42) == (3, 0)
    assert counts(partition, 43) == (2, 0)
    assert [state_row(partition, label)[1] for label in (40, 41, 42, 43)] == [0b11, 0b11, 0b10, 0b10]
    assert partition.registers[m.DROPPED] == 1
    assert partition.registers[m.CRC_ERRORS] == 0

    # the unchecked frames used the mark, so checking from now on gives no restart
    enable(partition, 42, 0x0042)
    feed.through(15)
    assert [frame.error for frame in seen(partition) if frame.label == 42][-3:] == [1, 2, 0]
    assert counts(partition, 42) == (3, 2)
