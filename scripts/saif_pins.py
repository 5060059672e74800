import argparse
import re
import sys

import power_netlist

parser = argparse.ArgumentParser(description='Activity of every cell pin, from the net activity of a simulation of the netlist.')
parser.add_argument('--saif', required=True, help='activity of the design nets, as the simulator wrote it')
parser.add_argument('--scope', required=True, help='instance path of the design in that file, such as power_top/srch_tb/dut')
parser.add_argument('--netlist', required=True)
parser.add_argument('--liberty', action='append', required=True)
parser.add_argument('--out', required=True)
args = parser.parse_args()

# NET ACTIVITY
# The simulation traces only the nets of the design, because tracing every
# pin inside every cell model took three times as long. In a simulation
# without delays each pin carries exactly the activity of its net.
text = re.sub(r'//[^\n]*', '', open(args.saif).read())
tokens = re.findall(r'\(|\)|(?:\\.|[^\s()\\])+', text)
position = tokens.index('(') if '(' in tokens else len(tokens)


def parse():
    global position
    if position >= len(tokens):
        sys.exit(f'saif_pins: {args.saif} ends inside a group')
    position += 1
    items = []
    while position < len(tokens) and tokens[position] != ')':
        if tokens[position] == '(':
            items.append(parse())
        else:
            items.append(tokens[position])
            position += 1
    if position >= len(tokens):
        sys.exit(f'saif_pins: {args.saif} ends inside a group')
    position += 1
    return items


def unescape(name):
    return re.sub(r'\\(.)', r'\1', name)


root = parse()
header = {item[0]: item[1:] for item in root if isinstance(item, list) and item[0] in ('TIMESCALE', 'DURATION')}
if 'DURATION' not in header or 'TIMESCALE' not in header:
    sys.exit(f'saif_pins: {args.saif} has no duration or timescale')
duration = int(header['DURATION'][0])

scope = [item for item in root if isinstance(item, list) and item[0] == 'INSTANCE']
for name in args.scope.split('/'):
    matches = [item for item in scope if item[1] == name]
    if not matches:
        sys.exit(f'saif_pins: no instance {name} of {args.scope} in {args.saif}')
    scope = [item for item in matches[0] if isinstance(item, list) and item[0] == 'INSTANCE']
    design = matches[0]

nets = {}
for block in design:
    if isinstance(block, list) and block[0] == 'NET':
        for entry in block[1:]:
            states = {state[0]: int(state[1]) for state in entry[1:]}
            nets[unescape(entry[0])] = states

# PIN ACTIVITY
liberty = power_netlist.Liberty(args.liberty)
netlist = power_netlist.Netlist(args.netlist, liberty)
missing = set()


def states_of(value):
    value = value.strip()
    if re.fullmatch(r"1'b[01]", value):
        level = value[-1]
        return {'T0': duration if level == '0' else 0, 'T1': duration if level == '1' else 0, 'TX': 0, 'TC': 0}
    name = power_netlist.plain(value)
    if name not in nets:
        missing.add(name)
        return None
    return nets[name]


def entry(name, states):
    name = re.sub(r'([\[\]])', r'\\\1', name)
    return (f'({name} (T0 {states.get("T0", 0)}) (T1 {states.get("T1", 0)}) (TX {states.get("TX", 0)}) '
            f'(TC {states.get("TC", 0)}))')


lines = ['(SAIFILE', '(SAIFVERSION "2.0")', '(DIRECTION "backward")', '(DIVIDER / )',
         f'(TIMESCALE {" ".join(header["TIMESCALE"])})', f'(DURATION {duration})']
for depth, name in enumerate(args.scope.split('/')):
    lines.append(' ' * depth + f'(INSTANCE {name}')
lines.append('  (NET')
for port in sorted(netlist.inputs | netlist.outputs):
    states = states_of(port)
    if states:
        lines.append('   ' + entry(port, states))
lines.append('  )')

pins = 0
for name, (cell, connections) in sorted(netlist.cells.items()):
    rows = []
    for pin, value in connections.items():
        value = value.strip()
        if not value:
            continue
        if value.startswith('{'):
            bits = [bit.strip() for bit in value.strip('{}').split(',')]
            for index, bit in enumerate(bits):
                states = states_of(bit)
                if states:
                    rows.append(entry(f'{pin}[{len(bits) - 1 - index}]', states))
        else:
            states = states_of(value)
            if states:
                rows.append(entry(pin, states))
    if rows:
        pins += len(rows)
        lines.append(f'  (INSTANCE {name}')
        lines.append('   (NET')
        lines += ['    ' + row for row in rows]
        lines.append('   )')
        lines.append('  )')
lines += [')'] * (len(args.scope.split('/')) + 1)

if missing:
    sys.exit(f'saif_pins: {len(missing)} nets of the netlist have no activity in {args.saif}, such as {sorted(missing)[:3]}')
with open(args.out, 'w') as channel:
    channel.write('\n'.join(lines) + '\n')
print(f'saif_pins: {pins} pins of {len(netlist.cells)} cells from {len(nets)} nets, {duration} time units')
