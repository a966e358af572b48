#!/usr/bin/env python3
"""Setup slack that the top's ECO loses by rerouting, endpoint by endpoint.

The ECO repairs setup on the routed top's extraction to its margin (eco_setup_margin in
flow/settings_top.tcl) and then reroutes the nets of the cells it changed, which moves the
wires of neighbouring nets. This script times the top at slow before the ECO (5_2_route.odb
with 5_2_route_slow.spef) and after it (6_final.odb with 6_final_slow.spef), with the lanes by
their Liberty model, and compares the setup slack of every endpoint under --limit in both. The
largest loss on an endpoint that the ECO did not repair (slack before at or above the margin)
is what the margin has to hold. It fails on a missing input, a failed session or an empty
result. Measurement only: it prints the figures and passes when it could read them.
"""
import argparse
import os
import re
import subprocess
import sys
import tempfile
from concurrent.futures import ThreadPoolExecutor


def settings_margin(path):
    text = open(path).read()
    match = re.search(r'^set eco_setup_margin ([0-9.]+)', text, re.M)
    if not match:
        raise SystemExit(f'FAIL: no eco_setup_margin in {path}')
    return float(match.group(1))


def session(args, state, odb, spef, mode, kit, folder):
    out = os.path.join(folder, f'{state}_{mode}_{"kit" if kit else "platform"}.txt')
    env = dict(os.environ, LOSS_ODB=odb, LOSS_SPEF=spef, LOSS_LANE_LIB=args.lane_lib,
               LOSS_MODE=mode, LOSS_OUT=out, LOSS_LIMIT=str(args.limit))
    env.pop('LOSS_KIT', None)
    if kit:
        env['LOSS_KIT'] = '1'
    log = out + '.log'
    try:
        with open(log, 'w') as handle:
            result = subprocess.run([args.openroad, '-exit', '-no_init', '-threads', '2',
                                     'scripts/eco_setup_loss.tcl'], env=env, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=args.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        return None, f'{state} {mode}: {error}'
    text = open(log).read()
    if result.returncode != 0 or re.search(r'^\[ERROR|^Error', text, re.M) or 'ENDPOINTS' not in text:
        return None, f'{state} {mode}: session failed, see {log}'
    slacks = {}
    for line in open(out):
        parts = line.split()
        if len(parts) != 2:
            return None, f'{state} {mode}: unparsed line {line!r}'
        slacks[parts[0]] = float(parts[1])
    if not slacks:
        return None, f'{state} {mode}: no endpoint under {args.limit} ns'
    return slacks, None


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('--top', default='build/top', help='the top\'s build folder')
    parser.add_argument('--lane-lib', default='build/lane/prach_lane_slow.lib')
    parser.add_argument('--modes', default='func,mbist')
    parser.add_argument('--limit', type=float, default=1.5, help='endpoints under this slack (ns) in either state')
    parser.add_argument('--kit', action='store_true', help='time the cells with the kit\'s Liberty')
    parser.add_argument('--openroad', default='openroad')
    parser.add_argument('--timeout', type=int, default=1800)
    parser.add_argument('--show', type=int, default=8)
    args = parser.parse_args()

    before = (os.path.join(args.top, '5_2_route.odb'), os.path.join(args.top, '5_2_route_slow.spef'))
    after = (os.path.join(args.top, '6_final.odb'), os.path.join(args.top, '6_final_slow.spef'))
    for path in before + after + (args.lane_lib, 'flow/settings_top.tcl'):
        if not os.path.isfile(path):
            raise SystemExit(f'FAIL: missing {path}')
    margin = settings_margin('flow/settings_top.tcl')
    modes = args.modes.split(',')
    folder = tempfile.mkdtemp(prefix='eco_loss_', dir=os.environ.get('TMPDIR', '/tmp'))
    jobs = [(state, files, mode) for mode in modes for state, files in (('before', before), ('after', after))]
    with ThreadPoolExecutor(4) as pool:
        results = list(pool.map(lambda job: session(args, job[0], job[1][0], job[1][1], job[2], args.kit, folder), jobs))
    problems = [error for _, error in results if error]
    if problems:
        print('\n'.join(problems))
        print(f'ECO SETUP LOSS FAIL: {len(problems)} problems')
        return 1
    liberty = 'kit' if args.kit else 'platform'
    print(f'cell Liberty {liberty}, eco_setup_margin {margin:.3f} ns, endpoints under {args.limit} ns')
    for index, mode in enumerate(modes):
        slack_before, slack_after = results[2 * index][0], results[2 * index + 1][0]
        common = sorted(set(slack_before) & set(slack_after))
        if not common:
            print(f'{mode}: no endpoint in both states')
            print('ECO SETUP LOSS FAIL')
            return 1
        unrepaired = [pin for pin in common if slack_before[pin] >= margin]
        losses = sorted(((slack_before[pin] - slack_after[pin], pin) for pin in unrepaired), reverse=True)
        worst_before = min(slack_before.values())
        worst_after = min(slack_after.values())
        print(f'{mode}: worst before {worst_before:+.3f}, after {worst_after:+.3f}; '
              f'{len(common)} endpoints in both, {len(unrepaired)} at or above the margin before')
        if losses:
            print(f'{mode}: largest loss on those {losses[0][0]:+.3f} ns; losses over 0.05 ns: '
                  f'{sum(1 for loss, _ in losses if loss > 0.05)}')
        for loss, pin in losses[:args.show]:
            print(f'  {pin:60s} before {slack_before[pin]:+.3f} after {slack_after[pin]:+.3f} loss {loss:+.3f}')
    print('ECO SETUP LOSS MEASURED')
    return 0


if __name__ == '__main__':
    sys.exit(main())
