# Lane and stream model

from bisect import bisect_left
from collections import deque

MASK32 = 0xFFFFFFFF
MASK40 = (1 << 40) - 1
WORD_BITS = 64
LANES = 4
GAP_LIMIT = 65535
DROP_FIELD_LIMIT = 255
STAGING_BITS = 64 + 4 * 93
SEGMENT_WORDS = 128
SEGMENT_BITS = SEGMENT_WORDS * WORD_BITS
BUFFER_WORDS = 1024
POINTER_MASK = 2047

# Outputs of an access reach the lane's port this many cycles after its
# issue, and the output queue holds this many. Both only set when the FIFO
# drains under a stalled output, which decides drops. They are rates for the
# model, not the RTL's pipeline depth or queue size.
ISSUE_LATENCY = 5
QUEUE_OUTPUTS = 12

ADDRESS_CODES = {'s0': '0', 's1': '10', 'miss': '11'}
VALUE_CODES = {'lv': '0', 'c0': '10', 'c1': '110', 'miss': '111'}
MARKER_DROP = 0
MARKER_RESTART = 1
MARKER_LONG = 2


def pc_index(pc):
    return ((pc >> 2) ^ (pc >> 10) ^ (pc >> 18) ^ (pc >> 26)) & 0xFF


def sign_extend16(number):
    return (((number & 0xFFFF) ^ 0x8000) - 0x8000) & MASK32


def fits16(difference):
    top = difference >> 15
    return top == 0 or top == 0x1FFFF


def fold(difference):
    return (difference ^ (difference >> 8) ^ (difference >> 16) ^ (difference >> 24)) & 0xFF


class BitString:
    def __init__(self):
        self.value = 0
        self.length = 0

    def number(self, value, width):
        self.value |= (value & ((1 << width) - 1)) << self.length
        self.length += width

    def code(self, text):
        for bit in text:
            self.number(int(bit), 1)


class Tables:
    def __init__(self):
        self.clear()

    def clear(self):
        self.last_address = [0] * 256
        self.stride0 = [0] * 256
        self.stride1 = [0] * 256
        self.last_value = [0] * 256
        self.history = [0] * 256
        self.candidate0 = [0] * 256
        self.candidate1 = [0] * 256

    def address_predictions(self, index):
        last = self.last_address[index]
        return ((last + sign_extend16(self.stride0[index])) & MASK32,
                (last + sign_extend16(self.stride1[index])) & MASK32)

    def value_predictions(self, index):
        last = self.last_value[index]
        hist = self.history[index]
        return (last,
                (last + self.candidate0[hist]) & MASK32,
                (last + self.candidate1[hist]) & MASK32)

    def codes(self, index, address, value):
        stride0, stride1 = self.address_predictions(index)
        if address == stride0:
            address_code = 's0'
        elif address == stride1:
            address_code = 's1'
        else:
            address_code = 'miss'
        last, candidate0, candidate1 = self.value_predictions(index)
        if value == last:
            value_code = 'lv'
        elif value == candidate0:
            value_code = 'c0'
        elif value == candidate1:
            value_code = 'c1'
        else:
            value_code = 'miss'
        return address_code, value_code

    def update(self, index, address, value):
        # Update the stride entry
        difference = (address - self.last_address[index]) & MASK32
        if fits16(difference):
            if difference == sign_extend16(self.stride1[index]):
                self.stride0[index] = difference & 0xFFFF
            self.stride1[index] = difference & 0xFFFF
        self.last_address[index] = address

        # Update the value history and difference entries
        hist = self.history[index]
        difference = (value - self.last_value[index]) & MASK32
        self.last_value[index] = value
        self.history[index] = ((hist << 2) & 0xFF) ^ fold(difference)
        if difference != self.candidate0[hist]:
            self.candidate1[hist] = self.candidate0[hist]
            self.candidate0[hist] = difference

    def access(self, index, address, value):
        codes = self.codes(index, address, value)
        self.update(index, address, value)
        return codes


class Output:
    """One lane output: rec_data, rec_len and rec_delta with what it codes."""

    __slots__ = ('kind', 'data', 'length', 'delta', 'fields')

    def __init__(self, kind, bits, delta, fields):
        self.kind = kind
        self.data = bits.value
        self.length = bits.length
        self.delta = delta
        self.fields = fields


def record_output(entry, address_code, value_code, gap):
    bits = BitString()
    bits.number(entry.size, 2)
    bits.number(entry.write, 1)
    bits.code(ADDRESS_CODES[address_code])
    if address_code == 'miss':
        bits.number(entry.address, 32)
    bits.code(VALUE_CODES[value_code])
    if value_code == 'miss':
        bits.number(entry.data, 32)
    fields = {
        'time': entry.time, 'pc': entry.pc, 'size': entry.size,
        'write': entry.write, 'address': entry.address, 'value': entry.data,
        'address_code': address_code, 'value_code': value_code,
    }
    return Output('record', bits, gap, fields)


def marker_bits(kind):
    bits = BitString()
    bits.number(3, 2)
    bits.number(kind, 2)
    return bits


def drop_marker(count):
    bits = marker_bits(MARKER_DROP)
    bits.number(count, 8)
    return Output('drop', bits, 0, {'drops': count})


def restart_marker(time, alone):
    bits = marker_bits(MARKER_RESTART)
    bits.number(time, 40)
    return Output('restart', bits, 0, {'time': time, 'alone': alone})


def long_marker(drops, gap):
    bits = marker_bits(MARKER_LONG)
    bits.number(min(drops, MASK40), 40)
    bits.number(min(gap, MASK40) >> 16, 24)
    return Output('long', bits, gap & 0xFFFF, {'drops': drops, 'gap': gap})


def tag_bits(core, delta):
    bits = BitString()
    bits.number(core, 2)
    if delta == 2:
        bits.code('0')
    elif delta < 16:
        bits.code('10')
        bits.number(delta, 4)
    elif delta < 256:
        bits.code('110')
        bits.number(delta, 8)
    else:
        bits.code('111')
        bits.number(delta, 16)
    return bits


class Entry:
    __slots__ = ('kind', 'time', 'pc', 'index', 'address', 'data', 'size',
                 'write', 'drops', 'gap', 'restart')

    def __init__(self, kind, time, drops, gap=0, record=None, restart=False):
        self.kind = kind
        self.time = time
        self.drops = drops
        self.gap = gap
        self.restart = restart
        if record is not None:
            self.pc = record['pc']
            self.index = pc_index(record['pc'])
            self.address = record['address']
            self.data = record['data']
            self.size = record['size']
            self.write = record['write']

    def output_count(self):
        if self.kind == 'long':
            return 1
        count = 2 if self.drops else 1
        return count + 1 if self.restart else count


class Lane:
    def __init__(self, number, depth=15):
        if not 8 <= depth <= 20:
            raise ValueError('FIFO depth %d outside 8 to 20' % depth)
        self.number = number
        self.depth = depth
        self.tables = Tables()
        self.fifo = deque()
        self.queue = deque()
        self.enabled = False
        self.reference = None
        self.long_waited = False
        self.pending_drops = 0
        self.restart_kind = None
        self.accepted = []
        self.drop_cycles = []
        self.entries = []
        self.outputs = []

    def idle(self):
        return (not self.fifo and not self.queue and self.restart_kind is None
                and self.pending_drops <= DROP_FIELD_LIMIT)

    def begin_restart(self, kind):
        if kind == 'start' or self.restart_kind is None:
            self.restart_kind = kind

    def write(self, entry, cycle):
        self.fifo.append(entry)
        self.entries.append(entry)
        self.pending_drops = 0
        self.reference = cycle

    def slot(self, cycle, record, enable, restart):
        """Decide the one FIFO write of the slot whose trace time is cycle."""
        rose = enable and not self.enabled
        self.enabled = enable
        if rose:
            self.begin_restart('start')
        elif enable and restart:
            self.begin_restart('resync')

        offered = enable and record is not None and record['size'] != 3
        free = len(self.fifo) < self.depth
        gap = cycle - self.reference if self.reference is not None else 0

        # Want a long marker once a marker written now would have a gap of 65,535
        # A marker that waited for want of a free slot takes the next free one, and a record offered there is
        # dropped, unless a pending restart travels with the record instead.
        long_wanted = (self.pending_drops > DROP_FIELD_LIMIT
                       or (enable and self.reference is not None and gap >= GAP_LIMIT - 1))
        long_first = long_wanted and self.long_waited and self.restart_kind is None
        self.long_waited = long_wanted and not free

        # A record written while a resync restart is pending carries the restart
        if (offered and free and not long_first and self.restart_kind != 'start'
                and self.pending_drops <= DROP_FIELD_LIMIT and gap <= GAP_LIMIT):
            carried = self.restart_kind == 'resync'
            entry = Entry('record', cycle, self.pending_drops, gap, record, carried)
            self.write(entry, cycle)
            self.accepted.append(entry)
            self.restart_kind = None
            return 'accepted'

        if offered:
            self.pending_drops += 1
            self.drop_cycles.append(cycle)

        # Stamp a marker written on its own with the cycle after its slot, in which it is written
        # A pending restart absorbs a wanted long marker, and both stay pending while the lane is disabled.
        written = cycle + 1
        if free and self.restart_kind is not None:
            self.write(Entry('restart', written, self.pending_drops), written)
            self.restart_kind = None
        elif free and long_wanted:
            self.write(Entry('long', written, self.pending_drops, gap + 1), written)
        return 'dropped' if offered else None

    def code(self, entry):
        outputs = []
        if entry.kind == 'record' and entry.restart:
            if entry.drops:
                outputs.append(long_marker(entry.drops, 0))
            self.tables.clear()
            outputs.append(restart_marker(entry.time, False))
            codes = self.tables.access(entry.index, entry.address, entry.data)
            outputs.append(record_output(entry, *codes, 0))
        elif entry.kind == 'record':
            if entry.drops:
                outputs.append(drop_marker(entry.drops))
            codes = self.tables.access(entry.index, entry.address, entry.data)
            outputs.append(record_output(entry, *codes, entry.gap))
        elif entry.kind == 'restart':
            if entry.drops:
                outputs.append(long_marker(entry.drops, 0))
            self.tables.clear()
            outputs.append(restart_marker(entry.time, True))
        else:
            outputs.append(long_marker(entry.drops, entry.gap))
        return outputs

    def issue(self, cycle):
        """Issue one access on the even phase while the output queue has room."""
        if cycle % 2 or not self.fifo:
            return
        batch = [self.fifo[0]]
        if batch[0].kind != 'record' and len(self.fifo) > 1 and self.fifo[1].kind == 'record':
            batch.append(self.fifo[1])
        count = sum(entry.output_count() for entry in batch)
        if len(self.queue) + count > QUEUE_OUTPUTS:
            return
        for entry in batch:
            self.fifo.popleft()
            for output in self.code(entry):
                self.queue.append((cycle + ISSUE_LATENCY, output))
                self.outputs.append(output)


class Item:
    __slots__ = ('start', 'core', 'output', 'tag_length', 'cycle')

    def __init__(self, start, core, output, tag_length, cycle):
        self.start = start
        self.core = core
        self.output = output
        self.tag_length = tag_length
        self.cycle = cycle

    @property
    def length(self):
        return self.tag_length + self.output.length


class Stream:
    """Merge, tags and packer, with the packer's rate of two words a cycle."""

    def __init__(self, wrap, order):
        self.wrap = wrap
        self.order = order
        self.value = 0
        self.length = 0
        self.staged = 0
        self.items = []
        self.segment = 0
        self.pointer = 0

    def lane_order(self):
        if self.order == 'reverse':
            return [3, 2, 1, 0]
        start = self.pointer
        self.pointer = (self.pointer + 1) % LANES
        return [(start + step) % LANES for step in range(LANES)]

    def take(self, cycle, lanes, stalled):
        """Take outputs of one cycle and tell whether a new segment began."""
        if stalled:
            return False
        self.staged -= WORD_BITS * min(2, self.staged // WORD_BITS)
        new_segment = False
        for number in self.lane_order():
            queue = lanes[number].queue
            if not queue or queue[0][0] > cycle:
                continue
            output = queue[0][1]
            tag = tag_bits(number, output.delta)
            length = tag.length + output.length
            if self.staged + length > STAGING_BITS:
                break
            queue.popleft()

            # Append the tag and record
            item = Item(self.length, number, output, tag.length, cycle)
            self.items.append(item)
            self.value |= (tag.value | (output.data << tag.length)) << self.length
            self.length += length
            self.staged += length

            segment = item.start // SEGMENT_BITS
            if segment != self.segment:
                self.segment = segment
                new_segment = True
        return new_segment and self.wrap

    def words(self, first=0):
        count = (self.length + WORD_BITS - 1) // WORD_BITS
        mask = (1 << WORD_BITS) - 1
        return [(self.value >> (WORD_BITS * word)) & mask for word in range(first, count)]


class Result:
    def __init__(self, lanes, stream, cycles):
        self.lanes = lanes
        self.stream = stream
        self.cycles = cycles
        self.read_pointer = self.final_read_pointer()
        self.write_pointer = stream.length // WORD_BITS
        self.partial_bits = stream.length % WORD_BITS

    def final_read_pointer(self):
        if not self.stream.wrap:
            return 0
        read = 0
        last_word = (self.stream.length - 1) // WORD_BITS
        for word in range(last_word + 1):
            if word - read == BUFFER_WORDS:
                read = (read // SEGMENT_WORDS + 1) * SEGMENT_WORDS
        return read

    def decode_start(self, word):
        """First segment start at or after a word."""
        return (word + SEGMENT_WORDS - 1) // SEGMENT_WORDS * SEGMENT_WORDS

    def sync(self, word):
        """First item offset in the decode segment of a pointer, as SYNC gives it."""
        segment_start = self.decode_start(word) * WORD_BITS
        starts = [item.start for item in self.stream.items]
        position = bisect_left(starts, segment_start)
        if position == len(starts):
            return None
        return starts[position] - segment_start

    def registers(self):
        sync = self.sync(self.read_pointer) or 0
        return {
            'WR_PTR': (self.write_pointer & POINTER_MASK) | (self.partial_bits << 16),
            'RD_PTR': (self.read_pointer & POINTER_MASK) | (sync << 16),
            'SYNC': sync,
        }


def parse_records(rows):
    records = {}
    for row in rows:
        cycle, core, pc, address, data, size, write = row
        key = (cycle, core)
        if key in records:
            raise ValueError('two records for core %d in cycle %d' % (core, cycle))
        records[key] = {'pc': pc, 'address': address, 'data': data,
                        'size': size, 'write': write}
    return records


def simulate(case, order='rotate', limit=2000000):
    """Run a case through four lanes and the top, cycle by cycle."""
    depth = case.get('fifo_depth', 16)
    lanes = [Lane(number, depth) for number in range(LANES)]
    records = parse_records(case['records'])
    record_cycles = sorted({cycle for cycle, _ in records})
    enable_events = dict((cycle, mask) for cycle, mask in case.get('enable', []))
    enable_cycles = sorted(enable_events)
    restart_events = dict((cycle, mask) for cycle, mask in case.get('restart', []))
    restart_cycles = sorted(restart_events)
    stalls = case.get('stall', [])
    stream = Stream(case.get('wrap', False), order)
    end = case['cycles']

    enable_mask = 0
    pulses = set()
    cycle = 0
    while True:
        quiet = (all(lane.idle() for lane in lanes) and not pulses
                 and stream.staged < WORD_BITS)
        if quiet and cycle >= end:
            break
        if cycle > end + limit:
            raise RuntimeError('lanes still busy %d cycles after the case ends' % limit)

        # Skip cycles in which nothing can happen
        if quiet:
            following = [end]
            for cycles in (record_cycles, enable_cycles, restart_cycles):
                position = bisect_left(cycles, cycle)
                if position < len(cycles):
                    following.append(cycles[position])
            for lane in lanes:
                if lane.enabled and lane.reference is not None:
                    following.append(lane.reference + GAP_LIMIT - 1)
            target = min(following)
            if target >= end:
                break
            cycle = max(cycle, target)

        if cycle in enable_events:
            enable_mask = enable_events[cycle]
        stalled = any(first <= cycle < last for first, last in stalls)
        if stream.take(cycle, lanes, stalled):
            pulses.add(cycle + 1)

        for lane in lanes:
            lane.issue(cycle)

        restart_mask = restart_events.get(cycle, 0)
        pulse = cycle in pulses
        pulses.discard(cycle)
        for lane in lanes:
            bit = 1 << lane.number
            lane.slot(cycle, records.get((cycle, lane.number)),
                      bool(enable_mask & bit), pulse or bool(restart_mask & bit))
        cycle += 1
    return Result(lanes, stream, cycle)
