import argparse
import json
import os
import re
import sys

PHYSICAL_ONLY = ('FILLER', 'TAPCELL', 'DECAP')


def copy_netlist(args):
    text = open(args.netlist).read()

    # physical-only cells
    empty = re.compile(r'^ (%s)\w* \S+ \(\);\n' % '|'.join(PHYSICAL_ONLY), re.M)
    text, dropped = empty.subn('', text)
    if re.search(r'^ (%s)\w* ' % '|'.join(PHYSICAL_ONLY), text, re.M):
        sys.exit('a physical-only cell has a connection')

    # scan outputs off the ports
    header = re.search(r'^module %s \((.*?)\);' % re.escape(args.top), text, re.M | re.S)
    if header is None:
        sys.exit(f'no module {args.top} in {args.netlist}')
    ports = [port.strip() for port in header.group(1).split(',')]
    if 'scan_out' not in ports:
        sys.exit('the netlist has no scan_out port')
    ports.remove('scan_out')
    text = text[:header.start(1)] + ',\n    '.join(ports) + text[header.end(1):]
    text, count = re.subn(r'^ output (\[\d+:0\] )?scan_out;', r' wire \1scan_out;', text, flags=re.M)
    if count != 1:
        sys.exit('scan_out is declared %d times' % count)

    # The chain tails get back the constant low that the RTL gives them. Under the serial scan
    # instruction the slice's wso reads the second chain's tail, which the RTL leaves at 0.
    tails = re.compile(r'^( \w+ u_chain_tail\d+ \(\.A\()[^)]*(\))', re.M)
    text, tied = tails.subn(r"\g<1>1'b0\g<2>", text)
    if tied != 2:
        sys.exit(f'found {tied} chain tails, not 2')

    if args.fault:
        text, fault = flip_output_driver(text)
        print(f'fault: {fault}')

    with open(args.copy, 'w') as copy:
        copy.write(text)
    print(f'{args.copy}: {dropped} physical-only cells dropped, scan_out taken off, {tied} chain tails tied low')


# the inverter or buffer before the first bit of sym_valid becomes the other kind
def flip_output_driver(text):
    driver = re.compile(r'^ (INV|BUF)x\d+f?_ASAP7_75t_(\w+) (\S+) \(\.A\([^()]*\),\s*\.Y\(sym_valid(\[0\])?\)\);', re.M)
    match = driver.search(text)
    if match is None:
        sys.exit('sym_valid is driven by neither an inverter nor a buffer')
    kind = 'BUFx2' if match.group(1) == 'INV' else 'INVx2'
    master = f'{kind}_ASAP7_75t_{match.group(2)}'
    text = text[:match.start(1)] + master + text[match.end(2):]
    return text, f'{match.group(3)} before sym_valid is now {master}'


def write_job(args):
    netlist = 'in/fault.v' if args.fault else 'in/netlist.v'
    report = 'fault_report.json' if args.fault else 'report.json'
    log = 'fault.log' if args.fault else 'check.log'
    liberty = ', '.join(f"'{os.path.realpath(path)}'" for path in args.liberty)
    constants = ', '.join(f'{name}: 0' for name in args.constant)
    lines = [
        'input_paths:',
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        f"  - ['{netlist}', 'in/ref.v.boxes']",
        f'verilog_design1_top: {args.top}',
        f'verilog_design2_top: {args.top}',
        f'liberty_files: [{liberty}]',
        'mode: replace',
        'golden_x: dont_care',
        'coarse_cells: true',
        f'clock: [{", ".join(args.clock)}]',
        'control_rule: off',
        f'constants: {{{constants}}}',
    ]
    if args.hints:
        lines.append("hints: ['in/stages']")
    lines += [
        f'budget_wall_s: {args.wall}',
        f'budget_rss_gb: {args.memory}',
        f'threads: {args.threads}',
        f'report_json: {report}',
        f'log_file: {log}',
    ]
    with open(args.job, 'w') as job:
        job.write('\n'.join(lines) + '\n')


def verdict(args):
    if not os.path.exists(args.report):
        print(f'FAIL {args.top}: exit {args.status}, no report {args.report}')
        return 1
    report = json.load(open(args.report))
    if report['exit_code'] != args.status:
        print(f'FAIL {args.top}: exit {args.status}, but the report gives {report["exit_code"]}')
        return 1
    golden, candidate = report['designs']
    points = report['comparison']['compare_points_compared']
    boxes = re.search(r'boxes, compared at their pins alone: (\d+)', report['claim'])
    boxes = int(boxes.group(1)) if boxes else 0
    stores = report['counted']['stores']
    print(f'{args.top}: {report["verdict"]} (exit {args.status}), {points} compare points '
          f'({report["counted"]["outputs_compared"]} outputs, {report["counted"]["box_pins_compared"]} box pins), '
          f'{boxes} boxes, {stores[0]} and {stores[1]} register bits, {report["resources"]["wall_s"]:.0f} s, '
          f'{report["resources"]["peak_rss_mb"]} MB')
    print(f'  claim: {report["claim"]}')
    for reason in report['reasons']:
        print(f'  reason: {reason}')
    for difference in report['comparison']['differences']:
        print(f'  difference at {difference["golden"]} after {difference["frames"]} frames')

    if args.fault:
        if args.status == 1 and report['verdict'] == 'NOT-EQUIVALENT' and report['comparison']['differences_found']:
            print(f'PASS {args.top}: the faulty netlist is told apart')
            return 0
        print(f'FAIL {args.top}: the faulty netlist is not told apart')
        return 1

    problems = []
    if args.status != 0 or report['exit_code'] != 0 or report['verdict'] != 'EQUIVALENT':
        problems.append('no proof')
    if boxes != args.boxes:
        problems.append(f'{boxes} boxes where {args.boxes} are expected')
    if points == 0 or points != report['comparison']['compare_points_comparable']:
        problems.append('compare points left out')
    if any(report['counted']['instances_dropped']):
        problems.append('instances dropped')
    for design in golden, candidate:
        if design['compare_points']['one_sided'] or design['compare_points']['open']:
            problems.append(f'one-sided or open points in the {design["role"]}')
    if problems:
        print(f'FAIL {args.top}: ' + ', '.join(problems))
        return 1
    print(f'PASS {args.top}')
    return 0


parser = argparse.ArgumentParser()
steps = parser.add_subparsers(dest='step', required=True)

step = steps.add_parser('netlist')
step.add_argument('netlist')
step.add_argument('copy')
step.add_argument('top')
step.add_argument('--fault', action='store_true')
step.set_defaults(run=copy_netlist)

step = steps.add_parser('job')
step.add_argument('job')
step.add_argument('top')
step.add_argument('--clock', nargs='+', required=True)
step.add_argument('--constant', nargs='+', required=True)
step.add_argument('--liberty', nargs='+', required=True)
step.add_argument('--hints', action='store_true')
step.add_argument('--fault', action='store_true')
step.add_argument('--wall', type=int, required=True)
step.add_argument('--memory', type=int, required=True)
step.add_argument('--threads', type=int, required=True)
step.set_defaults(run=write_job)

step = steps.add_parser('verdict')
step.add_argument('report')
step.add_argument('top')
step.add_argument('status', type=int)
step.add_argument('--boxes', type=int, required=True)
step.add_argument('--fault', action='store_true')
step.set_defaults(run=verdict)

args = parser.parse_args()
sys.exit(args.run(args))
