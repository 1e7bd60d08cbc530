#!/usr/bin/env python3
"""port_compare.py : clk register arrivals of two readings against sign-off's, about each one's mean.

Used for the run 22 record (section 1). Each reading is a file of scripts/port_arrivals.tcl; the
sign-off reading is the sta.tsv of a sign-off run's timing/func/SS folder, whose 'sink clk PIN NS'
lines give each register's arrival. The registers named in PORTS (one name a line, the tree stage's
port registers) are summarised apart.

    python3 scripts/port_compare.py SIGNOFF_STA_TSV PORTS place.tsv grt.tsv
"""
import statistics
import sys


def readings(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip('\n').split('\t')
            if fields[0] == 'reg':
                values[fields[1].replace('\\', '')] = float(fields[2])
    if not values:
        sys.exit(f'{path}: no register read')
    return values


def signoff(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip('\n').split('\t')
            if fields[0] == 'sink' and fields[1] == 'clk':
                values[fields[2].rsplit('/', 1)[0].replace('\\', '')] = float(fields[3]) * 1000.0
    if not values:
        sys.exit(f'{path}: no clk sink read')
    return values


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    reference = signoff(sys.argv[1])
    with open(sys.argv[2]) as handle:
        ports = {line.strip().replace('\\', '') for line in handle if line.strip()}
    reference_mean = statistics.mean(reference.values())
    for path in sys.argv[3:]:
        values = readings(path)
        common = [name for name in values if name in reference]
        if len(common) != len(reference):
            sys.exit(f'{path}: {len(common)} of {len(reference)} sign-off registers found')
        mean = statistics.mean(values.values())
        errors = [(values[n] - mean) - (reference[n] - reference_mean) for n in common]
        port_errors = [(values[n] - mean) - (reference[n] - reference_mean) for n in common if n in ports]
        if not port_errors:
            sys.exit(f'{path}: no port register found')
        print(f'{path}: mean {mean:.1f} ps (sign-off {reference_mean:.1f}); against sign-off about each mean, '
              f'all registers sd {statistics.pstdev(errors):.1f} ps; {len(port_errors)} port registers '
              f'from {min(port_errors):+.1f} to {max(port_errors):+.1f} ps, {statistics.mean(port_errors):+.1f} on average')


if __name__ == '__main__':
    main()
