#!/usr/bin/env python3
"""Port group offsets from a sign-off run's clock arrivals.

Reads the port register units (group/branch) that flow/scripts/port_windows.tcl
wrote for one corner, and sign-off's register clock arrivals (timing/func/CORNER/sta.tsv,
'sink' rows), and prints each group's earliest and latest register against
the clock's mean, with the registers beyond the limit on each side. With a
second groups file from the tree stage (--tree), it prints the drift of each
group's earliest and latest register from the tree stage to sign-off.
A missing file, an unparsed line or an empty group is an error.
"""
import argparse
import collections
import sys


def read_groups(path):
    groups = collections.defaultdict(list)
    arrivals = {}
    means = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith('#'):
                continue
            fields = line.rstrip('\n').split('\t')
            if fields[0] == 'mean' and len(fields) == 4:
                means[fields[1]] = (float(fields[2]), float(fields[3]))
            elif fields[0] == 'register' and len(fields) == 5:
                for group in sorted({unit.split('/')[0] for unit in fields[2].split(',')}):
                    groups[group].append(fields[1])
                arrivals[fields[1]] = (float(fields[3]), float(fields[4]))
            else:
                sys.exit(f'{path}:{number}: unparsed line')
    if not groups or 'clk' not in means:
        sys.exit(f'{path}: no port groups')
    return groups, arrivals, means


def read_signoff(path):
    sinks = collections.defaultdict(dict)
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip('\n').split('\t')
            if fields[0] == 'sink':
                if len(fields) != 4:
                    sys.exit(f'{path}: unparsed sink row')
                sinks[fields[1]][fields[2].rsplit('/', 1)[0]] = float(fields[3]) * 1000.0
    if not sinks.get('clk'):
        sys.exit(f'{path}: no clk sink rows')
    return sinks


GROUP_CLOCK = {'axi': 'axi_clk'}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--groups', required=True, help='port_windows.tcl output for the corner')
    parser.add_argument('--signoff', required=True, help="sign-off's timing/func/CORNER/sta.tsv")
    parser.add_argument('--tree', help='port_windows.tcl output of the tree stage, same corner')
    parser.add_argument('--limit', type=float, default=46.9, help='clk port skew limit, ps')
    parser.add_argument('--label', default='')
    args = parser.parse_args()

    groups, _, _ = read_groups(args.groups)
    sinks = read_signoff(args.signoff)
    tree = read_groups(args.tree) if args.tree else None
    means = {clock: sum(times.values()) / len(times) for clock, times in sinks.items()}
    print(f'# {args.label} sign-off means: ' + ', '.join(f'{c} {m:.1f} ps' for c, m in sorted(means.items())))
    print('label\tgroup\tclock\tregisters\tearliest\tlatest\tearly_over\tlate_over\ttree_earliest\ttree_latest'
          '\tdrift_earliest\tdrift_latest')
    union_over = set()
    for group, names in groups.items():
        clock = GROUP_CLOCK.get(group, 'clk')
        limit = args.limit if clock == 'clk' else 2 * args.limit
        missing = [name for name in names if name not in sinks[clock]]
        if missing:
            sys.exit(f'{group}: {len(missing)} registers without a sign-off arrival, first {missing[0]}')
        offsets = {name: sinks[clock][name] - means[clock] for name in names}
        early = [name for name, value in offsets.items() if value < -limit]
        late = [name for name, value in offsets.items() if value > limit]
        if clock == 'clk':
            union_over.update(early + late)
        earliest = min(offsets, key=offsets.get)
        latest = max(offsets, key=offsets.get)
        row = [args.label, group, clock, len(names), f'{offsets[earliest]:.1f}', f'{offsets[latest]:.1f}',
               len(early), len(late)]
        if tree:
            tree_groups, tree_arrivals, tree_means = tree
            tree_offsets = {name: tree_arrivals[name][0] - tree_means[clock][0] for name in tree_groups[group]}
            tree_early = min(tree_offsets.values())
            tree_late = max(tree_offsets.values())
            row += [f'{tree_early:.1f}', f'{tree_late:.1f}', f'{offsets[earliest] - tree_early:.1f}',
                    f'{offsets[latest] - tree_late:.1f}']
        else:
            row += ['', '', '', '']
        print('\t'.join(str(field) for field in row))
    print(f'# {args.label} clk port registers over {args.limit} ps: {len(union_over)}')


if __name__ == '__main__':
    main()
