#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tempfile

ROW = re.compile(r'^(\S+)(?: \(\S+\))?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((?:MET|VIOLATED)\)$')


def flow_endpoints(report, side):
    """Endpoints and slack of the report's end tables for one side."""
    title = 'max_delay/setup' if side == 'max' else 'min_delay/hold'
    rows = {}
    inside = False
    for line in open(report):
        if line.startswith(('max_delay/setup', 'min_delay/hold')):
            inside = line.startswith(title)
            continue
        match = ROW.match(line.strip()) if inside else None
        if match:
            name, slack = match.group(1), float(match.group(4))
            rows[name] = min(slack, rows.get(name, slack))
    if not rows:
        sys.exit(f'correlate: no {title} table in {report}')
    return sorted(rows.items(), key=lambda item: item[1])[:10]


def signoff_slack(args, side, names):
    with tempfile.TemporaryDirectory() as scratch:
        endpoints = os.path.join(scratch, 'endpoints.txt')
        result = os.path.join(scratch, 'result.txt')
        with open(endpoints, 'w') as out:
            out.write('\n'.join(names) + '\n')
        corner = 'SS' if side == 'max' else 'FF'
        env = dict(os.environ, SIDE=side, ENDPOINTS=endpoints, RESULT=result,
                   LIB_FILES=' '.join(args.slow_libs if side == 'max' else args.fast_libs),
                   NETLIST=args.netlist, DESIGN=args.design, SDC_FILE=args.sdc,
                   SPEF=os.path.join(args.parasitics, f'{corner}.spef'))
        run = subprocess.run(['sta', '-no_splash', '-exit', 'flow/correlate.tcl'], env=env,
                             capture_output=True, text=True)
        if run.returncode or not os.path.exists(result):
            sys.exit(f'correlate: the timer failed\n{run.stdout[-2000:]}{run.stderr[-2000:]}')
        found = dict(line.split() for line in open(result))
    return {name: float(found[name]) for name in names}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--report', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--design', required=True)
    parser.add_argument('--sdc', required=True)
    parser.add_argument('--parasitics', required=True, help="sign-off's parasitics folder")
    parser.add_argument('--slow-libs', nargs='+', required=True)
    parser.add_argument('--fast-libs', nargs='+', required=True)
    args = parser.parse_args()

    worst = 0.0
    for side, label in (('max', 'setup at SS'), ('min', 'hold at FF')):
        rows = flow_endpoints(args.report, side)
        signoff = signoff_slack(args, side, [name for name, _ in rows])
        print(f'{label}: ten worst endpoints of the flow (ps)')
        print(f'{"endpoint":72s} {"flow":>8s} {"sign-off":>8s} {"diff":>7s}')
        for name, slack in rows:
            difference = signoff[name] - slack
            worst = max(worst, abs(difference))
            print(f'{name:72s} {slack:8.1f} {signoff[name]:8.1f} {difference:+7.1f}')
        print()
    print(f'largest difference {worst:.1f} ps')


if __name__ == '__main__':
    main()
