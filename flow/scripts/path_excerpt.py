#!/usr/bin/env python3
"""Cut one path out of an OpenSTA report_checks report.

Usage: path_excerpt.py REPORT (--group NAME | --least-slack)

--group NAME   the first path of that path group
--least-slack  the path with the least slack in the report
Fails when the report holds no path, or no path of the group, or a path
whose slack cannot be read.
"""
import argparse
import re
import sys


def paths(text):
    blocks = re.split(r'(?m)^(?=Startpoint: )', text)
    return [b for b in blocks if b.startswith('Startpoint: ')]


def slack(block):
    found = re.search(r'^\s*(-?\d+(?:\.\d+)?)\s+slack \((?:MET|VIOLATED)\)', block, re.M)
    if not found:
        raise ValueError('a path without a readable slack')
    return float(found.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('report')
    choice = parser.add_mutually_exclusive_group(required=True)
    choice.add_argument('--group')
    choice.add_argument('--least-slack', action='store_true')
    args = parser.parse_args()
    found = paths(open(args.report).read())
    if not found:
        sys.exit(f'path_excerpt: no path in {args.report}')
    if args.group:
        chosen = [b for b in found if re.search(rf'(?m)^Path Group: {re.escape(args.group)}$', b)]
        if not chosen:
            sys.exit(f'path_excerpt: no path of group {args.group} in {args.report}')
        block = chosen[0]
    else:
        try:
            block = min(found, key=slack)
        except ValueError as error:
            sys.exit(f'path_excerpt: {error} in {args.report}')
    sys.stdout.write(block.rstrip() + '\n')


if __name__ == '__main__':
    main()
