#!/usr/bin/env python3
"""Open nets in an extracted database.

Reads a SPEF written by flow/common/extract.tcl and lists every net whose pins are not all joined to
its driver through the net's resistor network: a net that the router left open, or one with no
wires at all. Sign-off's parasitics check fails on such a net ("no or partial parasitics"); run
release-3's top had one (tx_user[1], three antenna diodes joined to each other but not to the slice
pin that drives them), left by its detailed route and carried through both ECO rounds.

    open_nets.py FILE.spef                exit 1 if any net is open, 0 if none
    open_nets.py FILE.spef --list OUT     write the open nets' names to OUT, one a line, and exit 0

A file with no net, a net with no driver, or a line of the connection or resistor sections that
does not parse stops the check with exit 2.
"""
import argparse
import collections
import re
import sys


class SpefError(Exception):
    pass


def read_nets(path):
    """Yields (name, pins, drivers, resistors) for each *D_NET of the file."""
    names = {}
    section = None
    name = None
    pins = []
    drivers = []
    resistors = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if text.startswith('*NAME_MAP'):
                section = 'map'
                continue
            if section == 'map':
                match = re.match(r'^\*(\d+)\s+(\S+)$', text)
                if match:
                    names['*' + match.group(1)] = match.group(2)
                    continue
                if text == '':
                    continue
                section = None
            if text.startswith('*D_NET'):
                fields = text.split()
                if len(fields) < 2:
                    raise SpefError(f'{path}:{number}: unparsed *D_NET line')
                name = names.get(fields[1], fields[1])
                pins, drivers, resistors = [], [], []
                section = 'net'
                continue
            if name is None:
                continue
            if text.startswith('*CONN'):
                section = 'conn'
            elif text.startswith('*CAP'):
                section = 'cap'
            elif text.startswith('*RES'):
                section = 'res'
            elif text.startswith('*END'):
                if not drivers and len(pins) > 1:
                    raise SpefError(f'{path}:{number}: net {name} has no driver')
                yield name, pins, drivers, resistors
                name = None
                section = None
            elif section == 'conn' and text:
                fields = text.split()
                if fields[0] == '*N':
                    continue
                if fields[0] not in ('*I', '*P') or len(fields) < 3 or fields[2] not in ('I', 'O', 'B'):
                    raise SpefError(f'{path}:{number}: unparsed connection line: {text}')
                pin, direction = fields[1], fields[2]
                pins.append(pin)
                # A cell's output pin drives its net; a port drives it when it is an input of the design.
                if direction == 'B' or (fields[0] == '*I' and direction == 'O') or (fields[0] == '*P' and direction == 'I'):
                    drivers.append(pin)
            elif section == 'res' and text:
                fields = text.split()
                if len(fields) != 4:
                    raise SpefError(f'{path}:{number}: unparsed resistor line: {text}')
                resistors.append((fields[1], fields[2]))


def open_nets(path):
    found = []
    count = 0
    for name, pins, drivers, resistors in read_nets(path):
        count += 1
        if len(pins) < 2:
            continue
        joined = collections.defaultdict(set)
        for one, other in resistors:
            joined[one].add(other)
            joined[other].add(one)
        reached = {drivers[0]}
        stack = [drivers[0]]
        while stack:
            node = stack.pop()
            for neighbour in joined[node]:
                if neighbour not in reached:
                    reached.add(neighbour)
                    stack.append(neighbour)
        apart = [pin for pin in pins if pin not in reached]
        if apart:
            found.append((name, len(apart), len(pins)))
    if count == 0:
        raise SpefError(f'{path}: no *D_NET in the file')
    return found, count


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('spef')
    parser.add_argument('--list', help='write the open nets to this file and exit 0')
    args = parser.parse_args()
    try:
        found, count = open_nets(args.spef)
    except (OSError, SpefError) as error:
        print(f'open nets: ERROR {error}')
        return 2
    for name, apart, total in found:
        print(f'open net {name}: {apart} of {total} pins apart from the driver')
    print(f'open nets: {len(found)} of {count} nets in {args.spef}')
    if args.list:
        with open(args.list, 'w') as handle:
            for name, _, _ in found:
                handle.write(name + '\n')
        return 0
    return 1 if found else 0


if __name__ == '__main__':
    sys.exit(main())
