#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# hold_correlation.py : flow against sign-off hold slack, worst endpoints
# -----------------------------------------------------------------------------
"""Prints the worst hold endpoints of a sign-off run at the fast corner with
the slack that each flow estimate gives them, and writes the endpoint list
for hold_correlation.tcl."""

import argparse
import sys


def signoff_slacks(facts):
    slacks = {}
    with open(facts) as stream:
        for line in stream:
            fields = line.rstrip('\n').split('\t')
            if fields[:3] == ['slack', 'min', 'hold'] or fields[:3] == ['slack', 'min', 'removal']:
                endpoint = fields[5]
                slacks[endpoint] = min(float(fields[4]), slacks.get(endpoint, float('inf')))
    if not slacks:
        sys.exit(f'hold_correlation: no hold slack in {facts}')
    return slacks


def flow_slacks(path):
    slacks = {}
    with open(path) as stream:
        for line in stream:
            endpoint, slack = line.split('\t')
            slacks[endpoint] = float(slack)
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--facts', required=True, help="sign-off's sta.tsv of the fast corner")
    parser.add_argument('--count', type=int, default=20)
    parser.add_argument('--endpoints', help='writes the worst endpoints here')
    parser.add_argument('--flow', nargs='*', default=[], metavar='NAME=FILE')
    args = parser.parse_args()

    signoff = signoff_slacks(args.facts)
    worst = sorted(signoff, key=signoff.get)[:args.count]
    if args.endpoints:
        with open(args.endpoints, 'w') as stream:
            stream.write('\n'.join(worst) + '\n')
        return

    columns = [(name, flow_slacks(path)) for name, path in (item.split('=', 1) for item in args.flow)]
    print(f"{'endpoint':44s} {'sign-off':>9s}" + ''.join(f' {name:>9s} {"diff":>7s}' for name, _ in columns))
    largest = {name: 0.0 for name, _ in columns}
    for endpoint in worst:
        row = f'{endpoint:44s} {signoff[endpoint]:9.4f}'
        for name, slacks in columns:
            if endpoint not in slacks:
                sys.exit(f'hold_correlation: {endpoint} not timed by {name}')
            difference = slacks[endpoint] - signoff[endpoint]
            largest[name] = max(largest[name], abs(difference))
            row += f' {slacks[endpoint]:9.4f} {difference * 1000:+6.1f}p'
        print(row)
    for name, value in largest.items():
        print(f'largest difference, {name}: {value * 1000:.1f} ps')


if __name__ == '__main__':
    main()
