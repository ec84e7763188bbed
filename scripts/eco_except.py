#!/usr/bin/env python3
"""The frozen table's named exceptions against the cells that an ECO removed."""

import argparse
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--config', required=True, help="sign-off configuration with the [frozen] table")
    parser.add_argument('--removed', required=True, help="the ECO's list of removed cells")
    parser.add_argument('--result', required=True)
    args = parser.parse_args()

    frozen = tomllib.load(open(args.config, 'rb')).get('frozen')
    if not frozen or 'except' not in frozen:
        raise SystemExit('eco_except: %s has no frozen.except' % args.config)
    named = {name for name in frozen['except'] if '*' not in name}
    lines = open(args.removed).read().splitlines()
    if not lines or not lines[0].startswith('cell\t'):
        raise SystemExit('eco_except: %s is not a list of removed cells' % args.removed)
    removed = {line.split('\t')[0] for line in lines[1:] if line}

    misses = ['%s removed, not in frozen.except' % name for name in sorted(removed - named)]
    misses += ['%s in frozen.except, not removed' % name for name in sorted(named - removed)]
    verdict = 'FAIL' if misses else 'PASS'
    line = '%s eco_except: %d cells removed, %d named in frozen.except%s' % (
        verdict, len(removed), len(named), ''.join('; ' + miss for miss in misses[:5]))
    with open(args.result, 'w') as result:
        result.write(line + '\n')
    print(line)
    return 1 if misses else 0


if __name__ == '__main__':
    sys.exit(main())
