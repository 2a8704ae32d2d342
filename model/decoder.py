# Trace stream decoder

from .trace_model import (LANES, MASK32, MARKER_DROP, MARKER_LONG, MARKER_RESTART,
                          WORD_BITS, Tables, pc_index)


class DecodeError(Exception):
    def __init__(self, position, message):
        super().__init__('bit %d: %s' % (position, message))
        self.position = position


class Reader:
    def __init__(self, value, position, end):
        self.value = value
        self.position = position
        self.end = end
        self.item_start = position

    def number(self, width):
        if self.position + width > self.end:
            raise DecodeError(self.item_start, 'item runs past the end of the stream')
        number = (self.value >> self.position) & ((1 << width) - 1)
        self.position += width
        return number

    def bit(self):
        return self.number(1)


class LaneState:
    def __init__(self):
        self.tables = Tables()
        self.synced = False
        self.time = None
        self.drops = 0
        self.restarts = []
        self.long_markers = []
        self.drop_markers = []
        self.outputs = []
        self.records = 0
        self.restart_due = False
        self.after_marker = False


class Decoded:
    def __init__(self, records, lanes, items, end):
        self.records = records
        self.lanes = lanes
        self.items = items
        self.end = end

    def lane_records(self, core):
        return [record for record in self.records if record['core'] == core]


def read_delta(reader):
    if not reader.bit():
        return 2
    if not reader.bit():
        return reader.number(4)
    if not reader.bit():
        return reader.number(8)
    return reader.number(16)


def read_address(reader):
    if not reader.bit():
        return 's0', None
    if not reader.bit():
        return 's1', None
    return 'miss', reader.number(32)


def read_value(reader):
    if not reader.bit():
        return 'lv', None
    if not reader.bit():
        return 'c0', None
    if not reader.bit():
        return 'c1', None
    return 'miss', reader.number(32)


def stream_value(words):
    value = 0
    for position, word in enumerate(words):
        value |= (word & ((1 << WORD_BITS) - 1)) << (WORD_BITS * position)
    return value


def decode(words, start_bit=0, end_bit=None, pc_of=None):
    """Parse buffer words from start_bit up to end_bit and rebuild each lane.

    end_bit is the stream's end (WR_PTR's word pointer times 64 plus its
    partial bits, less the first word's position). Without it every bit of
    the words is parsed, and the unwritten zeros read as records. pc_of(core,
    time) gives the PC of the record that core presented at that trace time.
    """
    if end_bit is None:
        end_bit = WORD_BITS * len(words)
    reader = Reader(stream_value(words), start_bit, end_bit)
    lanes = [LaneState() for _ in range(LANES)]
    records = []
    items = []
    while reader.position < end_bit:
        start = reader.position
        reader.item_start = start
        core = reader.number(2)
        delta = read_delta(reader)
        size = reader.number(2)
        lane = lanes[core]
        items.append((start, core))

        if size == 3:
            decode_marker(reader, lane, core, delta, start, records)
            continue
        # A long marker with no gap must lead a restart
        if lane.restart_due:
            raise DecodeError(start, 'lane %d long marker with gap 0 not followed by a restart' % core)
        if delta == 0 and not lane.after_marker:
            raise DecodeError(start, 'lane %d data record with gap 0 after no marker' % core)
        lane.after_marker = False
        lane.outputs.append(['record', delta])

        write = reader.bit()
        address_code, address = read_address(reader)
        value_code, value = read_value(reader)
        record = {
            'core': core, 'size': size, 'write': write, 'address': address,
            'value': value, 'time': None, 'pc': None,
            'address_code': address_code, 'value_code': value_code, 'bit': start,
        }
        lane.records += 1
        if lane.synced:
            lane.time += delta
            record['time'] = lane.time
            rebuild(lane, record, pc_of, start)
        records.append(record)
    return Decoded(records, lanes, items, reader.position)


def decode_marker(reader, lane, core, delta, start, records):
    kind = reader.number(2)
    if kind == MARKER_DROP:
        count = reader.number(8)
        if delta != 0 or count == 0:
            raise DecodeError(start, 'lane %d drop marker with delta %d and count %d'
                              % (core, delta, count))
        if lane.restart_due:
            raise DecodeError(start, 'lane %d long marker with gap 0 not followed by a restart' % core)
        lane.drops += count
        lane.drop_markers.append(count)
        lane.outputs.append(['drop', count])
    elif kind == MARKER_RESTART:
        time = reader.number(40)
        if delta != 0:
            raise DecodeError(start, 'lane %d restart marker with delta %d' % (core, delta))
        if lane.synced and time < lane.time:
            raise DecodeError(start, 'lane %d restart at %d is before time %d'
                              % (core, time, lane.time))
        lane.synced = True
        lane.time = time
        lane.tables.clear()
        lane.restarts.append(time)
        lane.outputs.append(['restart', time])
        lane.restart_due = False
        lane.after_marker = True
    elif kind == MARKER_LONG:
        drops = reader.number(40)
        gap = (reader.number(24) << 16) | delta
        if lane.restart_due:
            raise DecodeError(start, 'lane %d long marker with gap 0 not followed by a restart' % core)
        if gap == 0 and drops == 0:
            raise DecodeError(start, 'lane %d empty long marker' % core)
        lane.restart_due = gap == 0
        lane.after_marker = True
        lane.drops += drops
        lane.long_markers.append((drops, gap))
        lane.outputs.append(['long', drops, gap])
        if lane.synced:
            lane.time += gap
    else:
        raise DecodeError(start, 'lane %d marker of type 3' % core)


def rebuild(lane, record, pc_of, start):
    """Fill in the hit fields from the decoder's copy of the tables."""
    core = record['core']
    pc = pc_of(core, record['time']) if pc_of is not None else None
    if pc is None:
        raise DecodeError(start, 'no PC known for lane %d at time %d' % (core, record['time']))
    index = pc_index(pc)
    tables = lane.tables
    stride0, stride1 = tables.address_predictions(index)
    last, candidate0, candidate1 = tables.value_predictions(index)
    address = {'s0': stride0, 's1': stride1}.get(record['address_code'], record['address'])
    value = {'lv': last, 'c0': candidate0, 'c1': candidate1}.get(record['value_code'],
                                                                 record['value'])

    # Reject a miss that the tables would have coded as a hit
    if tables.codes(index, address, value) != (record['address_code'], record['value_code']):
        raise DecodeError(start, 'lane %d record at time %d is not coded as the tables predict'
                          % (core, record['time']))
    tables.update(index, address, value)
    record['pc'] = pc
    record['address'] = address & MASK32
    record['value'] = value & MASK32
