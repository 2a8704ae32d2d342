# Reference model case runner

import argparse
import copy
import glob
import json
import os
import sys
import time

from .decoder import DecodeError, decode, stream_value
from .trace_model import LANES, WORD_BITS, long_marker, restart_marker, simulate, tag_bits
from .workload import ADDRESS_MIX, VALUE_MIX, workload


class CaseFailure(Exception):
    pass


def require(condition, message):
    if not condition:
        raise CaseFailure(message)


def pc_lookup(case):
    table = {(record[1], record[0]): record[2] for record in case['records']}
    return lambda core, trace_time: table.get((core, trace_time))


def record_key(record):
    return (record['core'], record['time'], record['pc'], record['size'], record['write'],
            record['address'], record['value'], record['address_code'], record['value_code'])


def check_round_trip(case, result, label):
    """Decode the whole stream and compare each lane with what it accepted."""
    stream = result.stream
    decoded = decode(stream.words(), 0, stream.length, pc_lookup(case))
    for lane in result.lanes:
        number = lane.number
        records = decoded.lane_records(number)
        accepted = [(number, entry.time, entry.pc, entry.size, entry.write, entry.address,
                     entry.data) for entry in lane.accepted]
        got = [record_key(record)[:7] for record in records]
        require(len(got) == len(accepted), '%s: lane %d decoded %d records, accepted %d'
                % (label, number, len(got), len(accepted)))
        for position, (want, have) in enumerate(zip(accepted, got)):
            require(want == have, '%s: lane %d record %d decoded as %s, accepted %s'
                    % (label, number, position, have, want))
        reported = len(lane.drop_cycles) - lane.pending_drops
        require(decoded.lanes[number].drops == reported, '%s: lane %d reports %d drops, '
                'dropped %d' % (label, number, decoded.lanes[number].drops, reported))
        restarts = [entry.time for entry in lane.entries if entry.kind == 'restart' or entry.restart]
        require(decoded.lanes[number].restarts == restarts, '%s: lane %d restarts %s, '
                'written %s' % (label, number, decoded.lanes[number].restarts, restarts))
    return decoded


def check_window(case, result):
    """Decode from the decode segment at the SYNC offset, as software does in wrap mode."""
    stream = result.stream
    start = result.decode_start(result.read_pointer)
    sync = result.sync(result.read_pointer)
    require(sync is not None and sync < 256, 'no SYNC offset for word %d' % start)
    origin = start * WORD_BITS
    decoded = decode(stream.words(start), sync, stream.length - origin, pc_lookup(case))

    # Build what the window should give, lane by lane
    expected = []
    starts = []
    synced = set()
    for item in stream.items:
        if item.start < origin + sync:
            continue
        starts.append(item.start - origin)
        output = item.output
        if output.kind == 'restart':
            synced.add(item.core)
        if output.kind != 'record':
            continue
        fields = dict(output.fields, core=item.core)
        if item.core not in synced:
            fields['time'] = None
            fields['pc'] = None
            if fields['address_code'] != 'miss':
                fields['address'] = None
            if fields['value_code'] != 'miss':
                fields['value'] = None
        expected.append(fields)

    require([start for start, _ in decoded.items] == starts,
            'window items start at other bits than the model wrote them')
    got = [record_key(record) for record in decoded.records]
    want = [record_key(record) for record in expected]
    require(got == want, 'window records differ from the model (%d against %d)'
            % (len(got), len(want)))
    partial = sum(1 for record in decoded.records if record['time'] is None)
    for number in range(LANES):
        require(decoded.lanes[number].restarts, 'lane %d has no restart in the window' % number)
    return 'window from word %d at bit %d, %d records, %d before their lane\'s restart' % (
        start, sync, len(got), partial)


def slot_output(output, early):
    """Give an output as the lane would send it with lone markers stamped with their slot's time.

    early tells whether the lane's last reference time moved back a cycle.
    """
    fields = output.fields
    if output.kind == 'restart':
        if fields['alone']:
            output = restart_marker(fields['time'] - 1, True)
        return output, fields['alone']
    if output.kind == 'long' and fields['gap']:
        # A gap that begins at a marker moved back too keeps its length
        return long_marker(fields['drops'], fields['gap'] - (0 if early else 1)), True
    if output.kind == 'record':
        if early:
            output = copy.copy(output)
            output.delta += 1
        return output, False
    return output, early


def slot_stamped(stream, lane):
    """Rebuild the stream with one lane's lone markers stamped with their slot's time."""
    value = end = 0
    early = False
    for item in stream.items:
        output = item.output
        if item.core == lane:
            output, early = slot_output(output, early)
        tag = tag_bits(item.core, output.delta)
        value |= (tag.value | (output.data << tag.length)) << end
        end += tag.length + output.length
    return value, end


def corrupted_stream(case, result):
    spec = case['corrupt']
    stream = result.stream
    value = stream.value
    end = stream.length
    if spec['kind'] == 'slot_time':
        value, end = slot_stamped(stream, spec['lane'])
    elif spec['kind'] == 'marker_type':
        items = [item for item in stream.items
                 if item.core == spec['lane'] and item.output.kind == spec['marker']]
        item = items[spec.get('occurrence', 0)]
        position = item.start + item.tag_length + 2
        value = (value & ~(3 << position)) | (spec['value'] << position)
    elif spec['kind'] == 'truncate':
        end -= spec['bits']
    else:
        raise CaseFailure('unknown corruption %s' % spec['kind'])
    count = (end + WORD_BITS - 1) // WORD_BITS
    words = [(value >> (WORD_BITS * word)) & ((1 << WORD_BITS) - 1) for word in range(count)]
    return words, end


def count_of(what, lane, decoded):
    state = decoded.lanes[lane.number]
    counts = {
        'records': len(decoded.lane_records(lane.number)),
        'dropped': len(lane.drop_cycles),
        'restarts': len(state.restarts),
        'long_markers': len(state.long_markers),
        'drop_markers': len(state.drop_markers),
    }
    return counts[what]


def check_property(check, case, result, decoded):
    kind = check['check']
    if kind == 'window':
        return check_window(case, result)
    if kind == 'read_pointer':
        require(result.read_pointer >= check['min'], 'RD_PTR ended at %d' % result.read_pointer)
        return 'RD_PTR %d' % result.read_pointer

    lane = result.lanes[check['lane']]
    number = lane.number
    records = decoded.lane_records(number)
    state = decoded.lanes[number]
    label = 'lane %d' % number
    if kind == 'codes':
        for field in ('address', 'value'):
            if field in check:
                codes = [record[field + '_code'] for record in records]
                require(codes == check[field], '%s %s codes %s, expected %s'
                        % (label, field, codes, check[field]))
    elif kind == 'count':
        count = count_of(check['what'], lane, decoded)
        require(count == check.get('equals', count), '%s %s %d, expected %d'
                % (label, check['what'], count, check.get('equals', 0)))
        require(count >= check.get('min', count), '%s %s %d, expected at least %d'
                % (label, check['what'], count, check.get('min', 0)))
        require(count <= check.get('max', count), '%s %s %d, expected at most %d'
                % (label, check['what'], count, check.get('max', 0)))
    elif kind == 'times':
        times = [record['time'] for record in records]
        require(times == check['values'], '%s times %s, expected %s'
                % (label, times, check['values']))
    elif kind == 'restart_times':
        require(state.restarts == check['values'], '%s restarts at %s, expected %s'
                % (label, state.restarts, check['values']))
    elif kind == 'outputs':
        require(state.outputs == check['values'], '%s outputs %s, expected %s'
                % (label, state.outputs, check['values']))
    elif kind == 'long_markers':
        markers = [list(marker) for marker in state.long_markers]
        require(markers == check['values'], '%s long markers %s, expected %s'
                % (label, markers, check['values']))
    elif kind == 'long_marker_min':
        found = [marker for marker in state.long_markers
                 if marker[0] >= check['drops'] and marker[1] >= check['gap']]
        require(found, '%s has no long marker with %d drops and gap %d (has %s)'
                % (label, check['drops'], check['gap'], state.long_markers))
        return '%s long marker %d drops, gap %d' % (label, found[0][0], found[0][1])
    elif kind == 'drop_marker_counts':
        counts = set(state.drop_markers)
        require(counts and counts <= set(check['values']), '%s drop marker counts %s'
                % (label, sorted(counts)))
    elif kind == 'alternate':
        accepted = [(entry.time, 'accepted') for entry in lane.accepted]
        dropped = [(cycle, 'dropped') for cycle in lane.drop_cycles]
        window = sorted(event for event in accepted + dropped
                        if check['from'] <= event[0] < check['to'])
        require(window, '%s offered nothing from %d to %d' % (label, check['from'], check['to']))
        for before, after in zip(window, window[1:]):
            require(before[1] != after[1], '%s %s in cycle %d and %d'
                    % (label, after[1], before[0], after[0]))
        return '%s alternates over %d offers' % (label, len(window))
    elif kind == 'accepted_share':
        share = len(lane.accepted) / (len(lane.accepted) + len(lane.drop_cycles))
        require(check['min'] <= share <= check['max'], '%s accepted %.3f of its records'
                % (label, share))
        return '%s accepted %d of %d' % (label, len(lane.accepted),
                                         len(lane.accepted) + len(lane.drop_cycles))
    elif kind == 'record_bits':
        lengths = {output.length for output in lane.outputs if output.kind == 'record'}
        require(lengths == {check['bits']}, '%s record lengths %s' % (label, sorted(lengths)))
    else:
        raise CaseFailure('unknown check %s' % kind)
    return None


def run_case(case):
    result = simulate(case)
    decoded = check_round_trip(case, result, 'round trip')
    notes = ['%d items, %d bits' % (len(result.stream.items), result.stream.length)]

    # Decode a stream merged in another lane order, which must not matter
    other = simulate(case, order='reverse')
    check_round_trip(case, other, 'reverse merge order')

    # Refuse a corrupted stream in the decoder or in the case's checks
    if case.get('expect_reject'):
        words, end = corrupted_stream(case, result)
        try:
            corrupted = decode(words, 0, end, pc_lookup(case))
            for check in case.get('expect', []):
                check_property(check, case, result, corrupted)
        except (CaseFailure, DecodeError) as error:
            return 'rejected as expected (%s)' % error
        raise CaseFailure('corrupted stream passed the decoder and the case\'s checks')

    for check in case.get('expect', []):
        note = check_property(check, case, result, decoded)
        if note:
            notes.append(note)
    return ', '.join(notes)


def dump_case(directory, case):
    result = simulate(case)
    lanes = []
    for lane in result.lanes:
        lanes.append([{'kind': output.kind, 'rec_data': '%018x' % output.data,
                       'rec_len': output.length, 'rec_delta': output.delta}
                      for output in lane.outputs])
    words = result.stream.words()
    summary = {
        'name': case['name'],
        'outputs': lanes,
        'stream_bits': result.stream.length,
        'words': ['%016x' % word for word in words],
        'registers': result.registers(),
    }
    path = os.path.join(directory, case['name'] + '.expected.json')
    with open(path, 'w') as handle:
        json.dump(summary, handle, indent=1)


def mix_text(mix):
    return ', '.join('%s %d%%' % (code, round(100 * share)) for code, share in mix)


def run_workload():
    """Measure the mean item length at 60% hits in each field."""
    case = workload()
    result = simulate(case)
    decoded = check_round_trip(case, result, 'workload')
    items = [item for item in result.stream.items if item.output.kind == 'record']
    records = decoded.records
    span = case['records'][-1][0] - case['records'][0][0] + 2
    shares = []
    for field in ('address', 'value'):
        codes = [record[field + '_code'] for record in records]
        hits = 1 - codes.count('miss') / len(codes)
        detail = ', '.join('%s %.1f%%' % (code, 100 * codes.count(code) / len(codes))
                           for code in sorted(set(codes)) if code != 'miss')
        shares.append('%s hits %.1f%% (%s)' % (field, 100 * hits, detail))
    mean_item = sum(item.length for item in items) / len(items)
    mean_record = sum(item.output.length for item in items) / len(items)
    bits = sum(item.length for item in result.stream.items)
    dropped = sum(len(lane.drop_cycles) for lane in result.lanes)
    print('  pattern: 4 cores, one access every 2 cycles each; address %s; value %s'
          % (mix_text(ADDRESS_MIX), mix_text(VALUE_MIX)))
    print('  measured: %d records, %s' % (len(records), '; '.join(shares)))
    print('  mean item length %.1f bits with tag (record %.1f, tag %.1f)'
          % (mean_item, mean_record, mean_item - mean_record))
    print('  %.2f accesses a cycle, %.1f bits a cycle against 128, %d dropped'
          % (len(records) / span, bits / span, dropped))
    require(dropped == 0, 'workload dropped %d records' % dropped)
    return 'mean item %.1f bits' % mean_item


def main():
    parser = argparse.ArgumentParser(description='Encode, decode and check trace cases.')
    parser.add_argument('cases', help='folder of case files')
    parser.add_argument('--dump', metavar='FOLDER',
                        help='also write each case\'s lane outputs and buffer words here')
    arguments = parser.parse_args()

    paths = sorted(glob.glob(os.path.join(arguments.cases, '*.json')))
    paths = [path for path in paths if not path.endswith('.expected.json')]
    if arguments.dump:
        os.makedirs(arguments.dump, exist_ok=True)

    passed = failed = 0
    for path in paths:
        with open(path) as handle:
            case = json.load(handle)
        name = case.get('name', os.path.basename(path))
        started = time.time()
        print('case %s ...' % name, flush=True)
        try:
            note = run_case(case)
            if arguments.dump:
                dump_case(arguments.dump, case)
            passed += 1
            print('  ok: %s (%.1f s)' % (note, time.time() - started), flush=True)
        except (CaseFailure, DecodeError) as error:
            failed += 1
            print('  FAIL: %s' % error, flush=True)

    print('workload at 60% field hits ...', flush=True)
    try:
        note = run_workload()
        passed += 1
        print('  ok: %s' % note)
    except (CaseFailure, DecodeError) as error:
        failed += 1
        print('  FAIL: %s' % error)

    print('%d passed, %d failed' % (passed, failed))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
