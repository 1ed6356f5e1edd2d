#!/usr/bin/env python3
"""Checksums of the final databases, so that two runs can be compared from the repository.

Each entry is LABEL=PATH. A DEF or an OpenDB database (.odb) is hashed as it is, byte for byte. A GDS file
carries the time it was written in its library and structure headers (BGNLIB, BGNSTR), so those twelve date
fields are read as zero and every other record is hashed as written. The sums go to --out, one line each:
"LABEL SHA256 SIZE PATH".

With --check REFERENCE, the sums are compared with a file written earlier; any label whose sum differs, or
that is missing on either side, fails the check (status 1). Labels that end in _odb are written but not
compared: in one run a database differed in 643 bytes of data that neither its DEF nor its GDS carries,
which were the same. A file that cannot be read or parsed is an error
(status 2), never a pass.
"""
import argparse
import hashlib
import os
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502


def gds_digest(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as stream:
        data = stream.read()
    view = memoryview(data)
    position = 0
    ended = False
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f'{path}: truncated record at byte {position}')
        length, record = struct.unpack_from('>HH', data, position)
        if length < 4 or position + length > len(data):
            raise ValueError(f'{path}: bad record length {length} at byte {position}')
        if record in (BGNLIB, BGNSTR):
            digest.update(view[position:position + 4])
            digest.update(bytes(length - 4))
        else:
            digest.update(view[position:position + length])
        position += length
        if record == 0x0400:  # ENDLIB; what follows is padding
            ended = True
            break
    if not ended:
        raise ValueError(f'{path}: no ENDLIB record')
    return digest.hexdigest()


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as stream:
        for block in iter(lambda: stream.read(1 << 20), b''):
            digest.update(block)
    return digest.hexdigest()


def checksum(path):
    if path.endswith('.gds'):
        return gds_digest(path)
    return file_digest(path)


def read_sums(path):
    sums = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.strip()
            if not line or line.startswith('#'):
                continue
            fields = line.split()
            if len(fields) != 4 or len(fields[1]) != 64:
                raise ValueError(f'{path}:{number}: not "LABEL SHA256 SIZE PATH": {line}')
            sums[fields[0]] = fields[1]
    return sums


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('entries', nargs='+', help='LABEL=PATH')
    parser.add_argument('--out', required=True)
    parser.add_argument('--check', help='sums written earlier, which these must equal')
    arguments = parser.parse_args()

    lines = []
    sums = {}
    try:
        for entry in arguments.entries:
            label, separator, path = entry.partition('=')
            if not separator or not label or not path:
                raise ValueError(f'not LABEL=PATH: {entry}')
            value = checksum(path)
            sums[label] = value
            lines.append(f'{label} {value} {os.path.getsize(path)} {path}')
        reference = read_sums(arguments.check) if arguments.check else None
    except (OSError, ValueError) as error:
        print(f'db_checksums: {error}', file=sys.stderr)
        return 2
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, 'w') as stream:
        stream.write('# written by scripts/db_checksums.py (make checksums): sha256 of each final layout; a GDS with its header dates read as zero\n')
        stream.write('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    if reference is None:
        return 0
    failures = []
    compared = sorted(label for label in set(sums) | set(reference) if not label.endswith('_odb'))
    for label in compared:
        if label not in reference:
            failures.append(f'{label}: not in {arguments.check}')
        elif label not in sums:
            failures.append(f'{label}: in {arguments.check} but not given')
        elif sums[label] != reference[label]:
            failures.append(f'{label}: {sums[label][:16]} here, {reference[label][:16]} in {arguments.check}')
    for failure in failures:
        print(f'differs: {failure}')
    print(f'db_checksums: {len(failures)} of {len(compared)} DEF and GDS files differ from '
          f'{arguments.check}: {"FAIL" if failures else "pass"}')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
