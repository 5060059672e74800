import argparse
import collections
import csv
import re
import sys
import tomllib

import power_netlist

parser = argparse.ArgumentParser(description='Power of the final layout on the workload, by unit, group and register bank.')
parser.add_argument('--power-dir', required=True, help='folder of the simulation and the timer session')
parser.add_argument('--netlist', required=True)
parser.add_argument('--liberty', action='append', required=True)
parser.add_argument('--sram', required=True, help='master name of the SRAM macro')
parser.add_argument('--config', action='append', default=[], help='sign-off settings, searched in order for the SRAM estimate')
parser.add_argument('--holding', type=int, default=40, help='banks listed as clocked while holding')
parser.add_argument('--duty', type=float, default=0.5, help='duty below which a bank counts as holding')
parser.add_argument('--families', type=int, default=20, help='register families listed')
parser.add_argument('--compare', help='per-instance power table of another run of the same layout')
parser.add_argument('--agreement', type=float, default=0.01, help='largest share by which the totals may differ')
args = parser.parse_args()

GROUPS = ['macro', 'clock', 'sequential', 'combinational']
HEADINGS = {'macro': 'SRAM', 'clock': 'clock', 'sequential': 'sequential', 'combinational': 'combinational',
            'total': 'total'}
SPEC_MACRO_MW = 5.0   # the specification's estimate per active SRAM
faults = []
output = []


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        sys.exit(f'power_budget: cannot read {path}: {error}')


def read_tsv(path):
    read(path)
    return list(csv.DictReader(open(path), delimiter='\t'))


def table(rows, widths, aligns):
    return ['  '.join(f'{cell:{align}{width}}' for cell, width, align in zip(row, widths, aligns)).rstrip()
            for row in rows]


# TIMER SESSION
log = read(f'{args.power_dir}/timer.log').splitlines()
if not log or log[-1].strip() != 'POWER done':
    faults.append("the timer log does not end with the session's last line")
faults += [f'timer: {line.strip()}' for line in log if '[ERROR' in line]

report = read(f'{args.power_dir}/power.rpt')
annotation = dict(re.findall(r'^(saif|unannotated)\s+(\d+)\s*$', report, re.M))
if set(annotation) != {'saif', 'unannotated'}:
    faults.append('the activity annotation is missing from power.rpt')
elif int(annotation['unannotated']):
    faults.append(f'{annotation["unannotated"]} pins have no activity from the simulation')

instances = read_tsv(f'{args.power_dir}/instances.tsv')
group_rows = {row['group']: row for row in read_tsv(f'{args.power_dir}/groups.tsv')}
group_of = {row['instance']: row['group'] for row in instances}
power = {row['instance']: float(row['total_w']) * 1e3 for row in instances}
summed = collections.Counter()
for name, figure in power.items():
    summed[group_of[name]] += figure
summed['total'] = sum(power.values())
for group in GROUPS + ['total']:
    reported = float(group_rows[group]['total_w']) * 1e3
    if abs(summed[group] - reported) > 1e-6 * reported + 1e-9:
        faults.append(f'{group}: the instances add up to {summed[group]:.4f} mW, the timer reports {reported:.4f} mW')
total_mw = float(group_rows['total']['total_w']) * 1e3

# SIMULATION
header = read(f'{args.power_dir}/activity.saif')[:4096]
duration = re.search(r'\(DURATION\s+(\d+)\)', header)
scale = re.search(r'\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\)', header)
if not duration or not scale:
    sys.exit('power_budget: the activity file has no duration or timescale')
unit_s = {'fs': 1e-15, 'ps': 1e-12, 'ns': 1e-9, 'us': 1e-6}[scale.group(2)]
duration_s = int(duration.group(1)) * int(scale.group(1)) * unit_s
simulation = read(f'{args.power_dir}/netlist.log')
changes = {int(index): int(count) for index, count in re.findall(r'^CHANGES (\d+) (\d+)$', simulation, re.M)}
cycles = re.search(r'^CYCLES core_clk (\d+)$', simulation, re.M)
if not cycles:
    faults.append('the netlist run printed no cycle count')

output.append(f'Power at tt on the workload, {duration_s * 1e6:.3f} us simulated'
              + (f', {cycles.group(1)} core cycles from the first reset' if cycles else ''))

# GROUPS
output += ['', 'By group, in mW']
rows = [('group', 'internal', 'switching', 'leakage', 'total', 'share')]
for group in GROUPS:
    row = group_rows[group]
    rows.append((HEADINGS[group], *(f'{float(row[key]) * 1e3:.3f}' for key in ('internal_w', 'switching_w', 'leakage_w', 'total_w')),
                 f'{100 * float(row["total_w"]) * 1e3 / total_mw:.1f}%'))
rows.append(('total', '', '', '', f'{total_mw:.3f}', '100.0%'))
output += table(rows, (14, 9, 9, 9, 9, 7), ('<', '>', '>', '>', '>', '>'))

# UNITS
liberty = power_netlist.Liberty(args.liberty)
netlist = power_netlist.Netlist(args.netlist, liberty)
unmatched = set(netlist.cells) ^ set(power)
if unmatched:
    faults.append(f'{len(unmatched)} instances are in only one of the netlist and the timer, such as {sorted(unmatched)[0]}')
units = power_netlist.assign_units(netlist, group_of)
by_unit = collections.defaultdict(collections.Counter)
cells = collections.Counter()
for name, figure in power.items():
    unit = units.get(name, 'top level')
    by_unit[unit][group_of[name]] += figure
    cells[unit] += 1

output += ['', 'By unit, in mW']
rows = [('unit', 'cells', *(HEADINGS[group] for group in GROUPS), 'total')]
for unit in power_netlist.UNIT_ORDER + sorted(set(by_unit) - set(power_netlist.UNIT_ORDER)):
    if unit in by_unit:
        figures = by_unit[unit]
        rows.append((unit, cells[unit], *(f'{figures[group]:.3f}' for group in GROUPS), f'{sum(figures.values()):.3f}'))
rows.append(('total', sum(cells.values()), *(f'{summed[group]:.3f}' for group in GROUPS), f'{total_mw:.3f}'))
output += table(rows, (26, 7, 8, 8, 10, 13, 8), ('<', '>', '>', '>', '>', '>', '>'))

# SIGN-OFF STYLE TOTAL
macro_mw, source = SPEC_MACRO_MW, "the specification's estimate, as no settings file gives [power] macro_mw"
for path in args.config:
    value = tomllib.loads(read(path)).get('power', {}).get('macro_mw', {}).get(args.sram)
    if value is not None:
        macro_mw, source = float(value), f'[power] macro_mw of {path}'
        break
sram_count = len(netlist.macros(args.sram))
output += ['', f'Sign-off style total: {total_mw:.3f} mW from the timer + {sram_count} SRAMs x {macro_mw:g} mW '
               f'= {total_mw + sram_count * macro_mw:.3f} mW',
           f'  {macro_mw:g} mW per SRAM from {source}']

# REGISTER BANKS
# Pulses are the rising edges at a bank's clock pins in the activity that the
# timer used, averaged over its flops. On the free-running trees that is the
# clock's own rate over the simulated time. A change cycle is a cycle of the
# bank's root clock at whose end any of its outputs differs from the cycle
# before, so duty is the share of the pulses that loaded something new.
registers = set(netlist.registers())
density = {}
for row in read_tsv(f'{args.power_dir}/clock_pins.tsv'):
    instance = row['pin'].rsplit('/', 1)[0]
    if instance in registers:
        density[instance] = float(row['density_per_s'])
members = collections.defaultdict(list)
for name in registers:
    members[power_netlist.bank_of(name)].append(name)

bank_rows = []
for bank in read_tsv(f'{args.power_dir}/netlist/banks.tsv'):
    flops = members[bank['bank']]
    densities = [density[name] for name in flops if name in density]
    if not flops or len(densities) < len(flops):
        faults.append(f'bank {bank["bank"]}: {len(flops) - len(densities)} of {len(flops)} flops have no clock pin activity')
    pulses = sum(densities) / max(len(densities), 1) * duration_s / 2
    change = changes.get(int(bank['index']))
    if change is None:
        faults.append(f'bank {bank["bank"]}: no change count from the netlist run')
        change = 0
    bank_rows.append((bank['bank'], int(bank['flops']), bank['clock'], pulses, change,
                      change / pulses if pulses else 0.0, sum(power[name] for name in flops)))
if len(bank_rows) != len(members):
    faults.append(f'{len(bank_rows)} banks in the bank list, {len(members)} in the netlist')
bank_rows.sort(key=lambda row: -row[6])

header = ('bank', 'flops', 'clock', 'pulses', 'changes', 'duty', 'mW')
widths = (48, 5, 36, 7, 7, 6, 7)
aligns = ('<', '>', '<', '>', '>', '>', '>')


def bank_line(row):
    return (row[0], row[1], row[2], f'{row[3]:.0f}', row[4], f'{row[5]:.3f}', f'{row[6]:.3f}')


with open(f'{args.power_dir}/banks.txt', 'w') as channel:
    channel.write('\n'.join(table([header] + [bank_line(row) for row in bank_rows], widths, aligns)) + '\n')

# A bank counts as clocked while holding when most of its pulses load nothing
# new.
holding = [row for row in bank_rows if row[5] < args.duty]
output += ['', f'Register banks clocked while holding (duty below {args.duty:g}), the {args.holding} with the most power']
output += table([header] + [bank_line(row) for row in holding[:args.holding]], widths, aligns)
free_running = sum(row[1] for row in bank_rows if row[2] in netlist.inputs)
output.append(f'  {len(holding)} of {len(bank_rows)} banks hold, {sum(row[6] for row in holding):.3f} of '
              f'{sum(row[6] for row in bank_rows):.3f} mW; {free_running} flops on a free-running clock, '
              f'{sum(row[1] for row in bank_rows) - free_running} behind a clock gate; every bank by power in banks.txt')

# Banks repeated by a generate loop or an array fold into one family, such as
# the same register of every correlator lane.
families = collections.defaultdict(list)
for row in bank_rows:
    families[re.sub(r'\[\d+\]', '[*]', row[0])].append(row)
family_rows = []
for family, rows in families.items():
    sources = sorted({row[2] for row in rows})
    pulses = sum(row[3] for row in rows)
    family_rows.append((family, len(rows), sum(row[1] for row in rows),
                        sources[0] if len(sources) == 1 else f'{len(sources)} clock sources',
                        sum(row[4] for row in rows) / pulses if pulses else 0.0, sum(row[6] for row in rows)))
family_rows.sort(key=lambda row: -row[5])
output += ['', f'Register families, the {args.families} with the most power']
rows = [('family', 'banks', 'flops', 'clock', 'duty', 'mW')]
rows += [(row[0], row[1], row[2], row[3], f'{row[4]:.3f}', f'{row[5]:.3f}') for row in family_rows[:args.families]]
output += table(rows, (48, 5, 5, 36, 6, 7), ('<', '>', '>', '<', '>', '>'))

# COMPARISON
# The other table's instances are grouped as the timer grouped them here.
if args.compare:
    other = {row['instance']: float(row['total_w']) * 1e3 for row in read_tsv(args.compare)}
    output += ['', f'Against {args.compare}, in mW']
    rows = [('group', 'here', 'there', 'difference')]
    for group in GROUPS + ['total']:
        names = [name for name in power if group in ('total', group_of[name])]
        here = sum(power[name] for name in names)
        there = sum(other.get(name, 0.0) for name in names)
        share = f'{100 * (here - there) / there:+.2f}%' if there else '-'
        rows.append((HEADINGS[group], f'{here:.3f}', f'{there:.3f}', f'{here - there:+.3f} ({share})'))
        if group == 'total' and abs(here - there) > args.agreement * there:
            faults.append(f'the total differs from {args.compare} by more than {100 * args.agreement:g}%')
    output += table(rows, (14, 9, 9, 18), ('<', '>', '>', '>'))
    output.append(f'  {len(set(other) ^ set(power))} instances are in one table only')

output += [f'FAIL {fault}' for fault in faults]
print('\n'.join(output))
sys.exit(1 if faults else 0)
