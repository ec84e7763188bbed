#!/usr/bin/env python3
"""Fails unless a file's SHA-256 is the one that a sums file gives for a name."""

import hashlib
import sys


def main():
    if len(sys.argv) != 4:
        raise SystemExit('usage: check_sha256.py FILE SUMS NAME')
    path, sums, name = sys.argv[1:]
    expected = [line.split()[0] for line in open(sums) if line.split()[1:] == [name]]
    if len(expected) != 1:
        raise SystemExit('check_sha256: %s gives %d sums for %s' % (sums, len(expected), name))
    digest = hashlib.sha256()
    with open(path, 'rb') as data:
        for block in iter(lambda: data.read(1 << 20), b''):
            digest.update(block)
    if digest.hexdigest() != expected[0]:
        raise SystemExit('check_sha256: %s has SHA-256 %s, not %s as %s gives for %s'
                         % (path, digest.hexdigest(), expected[0], sums, name))
    print('check_sha256: %s is %s, as %s gives' % (path, name, sums))


if __name__ == '__main__':
    main()
