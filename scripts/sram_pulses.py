import argparse
import re
import sys

parser = argparse.ArgumentParser(description='Clock pulses at each SRAM port against the accesses that the units request of it.')
parser.add_argument('--requests', required=True, help='log of the RTL run with the request monitor')
parser.add_argument('--pulses', required=True, help='log of the netlist run with the pulse monitor')
parser.add_argument('--expect-fail', metavar='PIN', help='the run is of a broken copy, which must fail at this pin')
args = parser.parse_args()


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        sys.exit(f'sram_pulses: cannot read {path}: {error}')


def summary(text):
    lines = re.findall(r'^\d+ samples forwarded, .*$', text, re.M)
    return lines[-1] if lines else None


requests_log = read(args.requests)
pulses_log = read(args.pulses)
faults = []

requests = {f'{macro} {pin}': int(count) for macro, pin, count in
            re.findall(r'^REQUESTS (\S+) (clk[01]) (\d+)$', requests_log, re.M)}
pulses = {f'{macro} {pin}': (int(count), int(selects)) for macro, pin, count, selects in
          re.findall(r'^PULSES (\S+) (clk[01]) (\d+) (\d+)$', pulses_log, re.M)}
cycles = re.search(r'^CYCLES core_clk (\d+)$', pulses_log, re.M)

# The RTL run and the netlist run must be the same workload, or the counts
# cannot be compared.
for name, text in (('RTL', requests_log), ('netlist', pulses_log)):
    if not re.search(r'^BENCH PASS$', text, re.M) or re.search(r'^BENCH FAIL', text, re.M):
        faults.append(f'the {name} run did not pass the testbench')
if summary(requests_log) is None or summary(requests_log) != summary(pulses_log):
    faults.append(f'the runs differ: RTL "{summary(requests_log)}", netlist "{summary(pulses_log)}"')
if not requests or not pulses or not cycles:
    faults.append('a run printed no counts')
if len(pulses) != 14 or set(requests) != set(pulses):
    faults.append(f'{len(pulses)} SRAM clock pins in the netlist and {len(requests)} in the RTL, of 14')

# An access is a cycle in which the unit asks for the port, counted in the
# RTL from the request itself and not from the select register. A select is a
# cycle in which the netlist's select pin is active, shown for diagnosis only.
rows = [('macro', 'pin', 'pulses', 'accesses', 'selects', 'result')]
failing = []
for key in sorted(set(requests) | set(pulses)):
    macro, pin = key.split()
    count, selects = pulses.get(key, (None, None))
    wanted = requests.get(key)
    good = count is not None and count == wanted
    if not good:
        failing.append(key)
    rows.append((macro, pin, '-' if count is None else str(count), '-' if wanted is None else str(wanted),
                 '-' if selects is None else str(selects), 'ok' if good else 'FAIL'))
widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
for row in rows:
    print('  '.join(f'{cell:<{width}}' if column < 2 else f'{cell:>{width}}'
                    for column, (cell, width) in enumerate(zip(row, widths))).rstrip())
if cycles:
    print(f'{cycles.group(1)} core cycles counted from the first core reset')

if args.expect_fail:
    # The broken copy must fail at its held pin, and only the function of the
    # runs may not be at fault.
    faults = [fault for fault in faults if 'testbench' not in fault and 'runs differ' not in fault]
    if faults:
        for fault in faults:
            print(f'FAIL {fault}')
        sys.exit(1)
    if args.expect_fail not in failing:
        print(f'FAIL the broken copy was not caught at {args.expect_fail}')
        sys.exit(1)
    print(f'sram_pulses: the broken copy fails at {args.expect_fail}, as it must')
    sys.exit(0)

for key in failing:
    faults.append(f'{key}: {pulses.get(key, ("-",))[0]} pulses for {requests.get(key, "-")} accesses')
for fault in faults:
    print(f'FAIL {fault}')
print(f'sram_pulses: {"FAIL" if faults else "pass"}, {14 - len(failing)} of 14 SRAM clock pins pulse once per access')
sys.exit(1 if faults else 0)
