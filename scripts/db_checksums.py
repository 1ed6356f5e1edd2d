#!/usr/bin/env python3
"""Checksums of the final layouts and of the ECO stage outputs, so that two runs can be compared from the repository.

Each entry is LABEL=PATH. A DEF, an OpenDB database (.odb) or a report is hashed as it is, byte for byte. Three
kinds of file carry the run's time or folder, which are left out of the sum and nothing else:
- a GDS file, whose library and structure headers (BGNLIB, BGNSTR) hold twelve date fields, read as zero
- a SPEF file, whose *DATE line is read as empty
- a synthesis netlist (.v), whose src attribute lines name the source files by a path relative to the run
  folder, and are left out
The sums go to --out, one line each: "LABEL SHA256 SIZE PATH".

With --check REFERENCE, the sums are compared with a file written earlier. A final layout's DEF or GDS (a
label that ends in _def or _gds) whose sum differs, or that is missing on either side, fails the check
(status 1). Every other label (databases, stage outputs) is listed where it differs, in the order given, so
that the first stage at which two runs part can be read off, but does not fail the check: in one run a
database differed in 643 bytes of data that neither its DEF nor its GDS carries. A file that cannot be read
or parsed is an error (status 2), never a pass. With --given-only, a run that built only some levels compares
those: a reference label that was not given is listed as not built and is neither compared nor a failure.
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


def filtered_digest(path, skipped):
    digest = hashlib.sha256()
    with open(path, 'rb') as stream:
        for line in stream:
            if not skipped(line):
                digest.update(line)
    return digest.hexdigest()


def spef_date(line):
    return line.startswith(b'*DATE ')


def src_attribute(line):
    stripped = line.strip()
    return stripped.startswith(b'(* src = "') and stripped.endswith(b'*)') and stripped.count(b'(*') == 1


def checksum(path):
    if path.endswith('.gds'):
        return gds_digest(path)
    if path.endswith('.spef'):
        return filtered_digest(path, spef_date)
    if path.endswith('.v'):
        return filtered_digest(path, src_attribute)
    return file_digest(path)


def compared(label):
    return label.endswith('_def') or label.endswith('_gds')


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
    parser.add_argument('--given-only', action='store_true',
                        help='compare only the labels given, for a run that built some of the levels')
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
        stream.write('# generated by scripts/db_checksums.py (make checksums): sha256 of each final layout and ECO stage output; '
                     'GDS header dates read as zero, SPEF date and netlist src lines left out\n')
        stream.write('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    if reference is None:
        return 0
    failures = []
    moved = []
    skipped = [label for label in reference if label not in sums] if arguments.given_only else []
    for label in skipped:
        print(f'not built in this run: {label}')
    order = list(sums) + [label for label in reference if label not in sums and label not in skipped]
    for label in order:
        if label not in reference:
            problem = f'{label}: not in {arguments.check}'
        elif label not in sums:
            problem = f'{label}: in {arguments.check} but not given'
        elif sums[label] != reference[label]:
            problem = f'{label}: {sums[label][:16]} here, {reference[label][:16]} in {arguments.check}'
        else:
            continue
        (failures if compared(label) else moved).append(problem)
    for problem in moved:
        print(f'stage output differs: {problem}')
    for failure in failures:
        print(f'differs: {failure}')
    final = sum(1 for label in order if compared(label))
    print(f'db_checksums: {len(moved)} of {len(order) - final} databases and stage outputs differ (listed only)')
    print(f'db_checksums: {len(failures)} of {final} DEF and GDS files differ from '
          f'{arguments.check}: {"FAIL" if failures else "pass"}')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
