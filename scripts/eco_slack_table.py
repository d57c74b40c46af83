"""Tables of slack before and after a metal-only ECO, from the logs of scripts/eco_net_slack.tcl.

    python3 scripts/eco_slack_table.py --base ECO_OUT     (reads slack_{func,shift}_{before,after}.log there)
"""
import argparse
import re
import sys


def read(path):
    nets, clocks, registers, summary = {}, {}, [], []
    in_table = False
    for line in open(path):
        line = line.rstrip('\n')
        if line.startswith('net ') and 'setup ss' in line:
            in_table = True
            continue
        words = line.split()
        if in_table and len(words) == 3 and not line.startswith(('clock ', 'register ', 'path ')):
            nets[words[0]] = (words[1], words[2])
            continue
        in_table = False
        match = re.match(r'clock (\S+) (\S+)\s+ss (\S+)$', line)
        if match:
            clocks[match.group(2)] = float(match.group(3))
        elif line.startswith('clock ') and 'sinks' in line:
            summary.append(line)
        elif line.startswith('register '):
            registers.append(line)
    if not nets:
        sys.exit(f'FAIL {path}: no slack table')
    return nets, clocks, registers, summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--base', required=True)
    options = parser.parse_args()
    logs = {(mode, side): read(f'{options.base}/slack_{mode}_{side}.log')
            for mode in ('func', 'shift') for side in ('before', 'after')}
    names = sorted(set(logs[('func', 'after')][0]) | set(logs[('func', 'before')][0]))
    print('slack through each changed net, ps: setup at SS and hold at FF, before and after, in both modes')
    print(f'{"net":34} {"func setup":>17} {"func hold":>15} {"shift setup":>19} {"shift hold":>15}')
    for name in names:
        cells = []
        for mode in ('func', 'shift'):
            for column in (0, 1):
                before = logs[(mode, 'before')][0].get(name, ('absent', 'absent'))[column]
                after = logs[(mode, 'after')][0].get(name, ('absent', 'absent'))[column]
                cells.append(f'{before}/{after}')
        print(f'{name:34} {cells[0]:>17} {cells[1]:>15} {cells[2]:>19} {cells[3]:>15}')
    for mode in ('func',):
        for side in ('before', 'after'):
            for line in logs[(mode, side)][3]:
                print(f'{side}: {line}')
        before, after = logs[(mode, 'before')][1], logs[(mode, 'after')][1]
        for pin in sorted(set(before) | set(after)):
            print(f'clock pin {pin}: SS arrival {before.get(pin, "absent")} / {after.get(pin, "absent")}')
    for mode in ('func', 'shift'):
        for line in logs[(mode, 'after')][2]:
            print(f'{mode}: {line}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
