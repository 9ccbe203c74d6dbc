#!/usr/bin/env python3
# ============================================================================
# flush_probe.py    STATUS poll trace of the flush run, two simulators
# ============================================================================

import re
import sys

POLL = re.compile(r'^FLUSH_POLL start=(\d+) open=(\d+) expected=(\d+)$')
VERDICT = re.compile(r'^BENCH (PASS|FAIL)')


def fail(message):
    print(f'flush_probe: {message}')
    sys.exit(1)


def instrument(path):
    # The print goes right after the poll of wait_flushed, in a copy.
    text = open(path).read()
    task = text.find('task wait_flushed(')
    if task < 0:
        fail(f'{path}: no wait_flushed task')
    poll = 'read_status(open, slots, clearing);'
    at = text.find(poll, task)
    end = text.find('endtask', task)
    if at < 0 or at > end:
        fail(f'{path}: no STATUS poll inside wait_flushed')
    at += len(poll)
    probe = '\n        $display("FLUSH_POLL start=%0d open=%0d expected=%0d", start, open, expected_open);'
    open(path, 'w').write(text[:at] + probe + text[at:])


def trace(path):
    polls = []
    verdicts = []
    for line in open(path, errors='replace'):
        line = line.strip()
        match = POLL.match(line)
        if match:
            polls.append(tuple(int(value) for value in match.groups()))
        elif line.startswith('FLUSH_POLL'):
            fail(f'{path}: unparsed line {line}')
        match = VERDICT.match(line)
        if match:
            verdicts.append(match.group(1))
    if not polls:
        fail(f'{path}: no poll of wait_flushed')
    if not verdicts or verdicts[-1] != 'PASS':
        fail(f'{path}: the run did not end with BENCH PASS')
    return polls


def compare(first, second):
    one = trace(first)
    two = trace(second)
    for index, (a, b) in enumerate(zip(one, two)):
        if a != b:
            fail(f'poll {index}: {first} start={a[0]} open={a[1]}, {second} start={b[0]} open={b[1]}')
    if len(one) != len(two):
        fail(f'{len(one)} polls in {first}, {len(two)} in {second}')
    waits = sum(1 for index, poll in enumerate(one) if poll[1] == 0)
    values = sorted({poll[1] for poll in one})
    print(f'flush_probe: {len(one)} polls agree in both runs, {waits} of them ending a wait; '
          f'open counts seen: {" ".join(str(value) for value in values)}')


def main():
    if len(sys.argv) == 3 and sys.argv[1] == 'instrument':
        instrument(sys.argv[2])
    elif len(sys.argv) == 4 and sys.argv[1] == 'compare':
        compare(sys.argv[2], sys.argv[3])
    else:
        fail('usage: flush_probe.py instrument FILE | compare LOG LOG')


if __name__ == '__main__':
    main()
