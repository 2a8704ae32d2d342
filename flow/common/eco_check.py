#!/usr/bin/env python3
"""ECO connection check"""

import argparse
import re
import sys


def read_connections(path):
    instances = {}
    pins = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == 'inst' and len(words) == 7:
                instances[words[1]] = tuple(words[2:])
            elif words[0] == 'pin' and len(words) == 3:
                pins[words[1]] = words[2]
            else:
                sys.exit('FAIL %s line %d is not understood: %s' % (path, number, line.strip()))
    if not instances:
        sys.exit('FAIL %s lists no instances' % path)
    return instances, pins


def read_used(path):
    spares = set()
    moved = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) == 2 and words[0] == 'spare':
                spares.add(words[1])
            elif len(words) == 2 and words[0] == 'moved':
                moved.add(words[1])
            else:
                sys.exit('FAIL %s line %d is not understood: %s' % (path, number, line.strip()))
    return spares, moved


def main():
    parser = argparse.ArgumentParser(description='Compare an ECO database with its start')
    parser.add_argument('--start', required=True)
    parser.add_argument('--final', required=True)
    parser.add_argument('--used', required=True)
    options = parser.parse_args()

    start_instances, start_pins = read_connections(options.start)
    final_instances, final_pins = read_connections(options.final)
    spares, moved = read_used(options.used)
    faults = []

    # Refuse any spare that is not one, and any added, removed, moved or resized cell
    for name in sorted(spares):
        if not re.match(r'spare_(inv|nand2|nor2|mux2|flop)_\d+$', name) or name not in start_instances:
            faults.append('%s is named as a used spare but is no spare of the start' % name)
    for name in sorted(set(start_instances) - set(final_instances)):
        faults.append('instance %s removed' % name)
    for name in sorted(set(final_instances) - set(start_instances)):
        faults.append('instance %s added' % name)
    for name in sorted(set(start_instances) & set(final_instances)):
        if start_instances[name] != final_instances[name]:
            faults.append('instance %s changed from %s to %s' % (name, ' '.join(start_instances[name]),
                                                                   ' '.join(final_instances[name])))

    # Accept a changed pin only on a used spare or as a load moved by the patch
    changed = 0
    for pin in sorted(set(start_pins) | set(final_pins)):
        before = start_pins.get(pin, '-')
        after = final_pins.get(pin, '-')
        if before == after:
            continue
        changed += 1
        instance = pin.rsplit('/', 1)[0]
        if instance in spares or pin in moved:
            continue
        faults.append('pin %s moved from net %s to %s' % (pin, before, after))

    # Each used spare must be taken: no input left on a tie net
    for name in sorted(spares):
        for pin, net in final_pins.items():
            if pin.rsplit('/', 1)[0] == name and net.startswith('spare_low_'):
                faults.append('used spare %s keeps %s on %s' % (name, pin, net))

    for pin in sorted(moved):
        if start_pins.get(pin) == final_pins.get(pin):
            faults.append('load %s is named as moved but kept its net' % pin)

    print('eco check: %d instances at the start, %d at the end, %d spares used, %d loads moved, %d pins changed'
          % (len(start_instances), len(final_instances), len(spares), len(moved), changed))
    for fault in faults:
        print('FAIL %s' % fault)
    if faults:
        print('FAIL eco check: %d changes beyond the patch' % len(faults))
        return 1
    print('PASS eco check: only the %d spares of the patch and %d moved loads changed' % (len(spares), len(moved)))
    return 0


if __name__ == '__main__':
    sys.exit(main())
