"""Put the timing groups of each Liberty pin in the order of their related pins."""

# A group without a related pin (a clock tree path) sorts first. Groups of one related pin keep their order.

import re
import sys

PIN = re.compile(r'^\s*pin\("[^"]*"\)\s*\{\s*$')
TIMING = re.compile(r'^\s*timing\(\)\s*\{\s*$')
RELATED = re.compile(r'^\s*related_pin\s*:\s*"([^"]*)"\s*;\s*$')


def depth_change(line):
    text = re.sub(r'"[^"]*"', '', line)
    return text.count('{') - text.count('}')


def group_end(lines, start):
    depth = 0
    for index in range(start, len(lines)):
        depth += depth_change(lines[index])
        if depth == 0:
            return index + 1
    raise ValueError(f'line {start + 1}: group never closes')


def related_pin(group):
    names = [match.group(1) for match in map(RELATED.match, group) if match]
    if len(names) > 1:
        raise ValueError(f'a timing group has {len(names)} related_pin lines')
    return names[0] if names else ''


# Timing groups are direct children of the pin; every other line keeps its place.
def sort_pin(lines):
    groups = []
    slots = []
    output = []
    index = 1
    while index < len(lines) - 1:
        if TIMING.match(lines[index]):
            end = group_end(lines, index)
            groups.append(lines[index:end])
            slots.append(len(output))
            output.append(None)
            index = end
        else:
            output.append(lines[index])
            index += 1
    ordered = sorted(groups, key=related_pin)
    for slot, group in zip(slots, ordered):
        output[slot] = ''.join(group)
    return [lines[0]] + output + [lines[-1]], len(groups)


def sort_file(path):
    with open(path) as handle:
        lines = handle.readlines()
    if sum(depth_change(line) for line in lines) != 0:
        raise ValueError('braces do not balance')
    output = []
    pins = 0
    index = 0
    while index < len(lines):
        if PIN.match(lines[index]):
            end = group_end(lines, index)
            block, count = sort_pin(lines[index:end])
            output.extend(block)
            pins += 1
            index = end
        else:
            output.append(lines[index])
            index += 1
    if pins == 0:
        raise ValueError('no pin groups')
    with open(path, 'w') as handle:
        handle.writelines(output)
    return pins


def main(paths):
    status = 0
    for path in paths:
        try:
            pins = sort_file(path)
            print(f'sort_timing_groups: {path}: {pins} pins')
        except (OSError, ValueError) as error:
            print(f'sort_timing_groups: {path}: {error}')
            status = 1
    return status if paths else 1


if __name__ == '__main__':
    sys.exit(main(sys.argv[1:]))
