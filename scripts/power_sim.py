import argparse
import collections
import re
import sys

import power_netlist

parser = argparse.ArgumentParser(description='Simulation inputs of the power runs, written from the final netlist.')
parser.add_argument('--netlist', required=True)
parser.add_argument('--liberty', action='append', required=True)
parser.add_argument('--sram', required=True, help='master name of the SRAM macro')
parser.add_argument('--out', required=True, help='netlist to simulate')
parser.add_argument('--monitor', help='counting monitor to write')
parser.add_argument('--banks', help='bank list to write')
parser.add_argument('--hold', help='register bank whose only flop gets its D pin tied')
parser.add_argument('--level', choices=['0', '1'], help='level that the held flop loads')
args = parser.parse_args()

liberty = power_netlist.Liberty(args.liberty)
netlist = power_netlist.Netlist(args.netlist, liberty)

# SIMULATION NETLIST
text = netlist.text
if args.hold:
    flops = [name for name in netlist.registers() if power_netlist.bank_of(name) == args.hold]
    if len(flops) != 1:
        sys.exit(f'power_sim: {args.hold} names {len(flops)} flops, not one')
    start, end = netlist.spans[flops[0]]
    pins, count = re.subn(r'(\.D\s*\()[^()]*(\))', r"\g<1>1'b" + args.level + r'\2', text[start:end], count=1)
    if count != 1:
        sys.exit(f'power_sim: {flops[0]} has no D pin')
    text = text[:start] + pins + text[end:]
    print(f'power_sim: {flops[0]} loads {args.level} in every cycle')

# Fill, decap and tap cells have no pins in the simulation models, so they are
# left out to save compile time.
text, removed = re.subn(r'^\s*sky130_fd_sc_hd__(?:fill|decap|tapvpwrvgnd)_\d+\s+\S+\s*\(\s*\)\s*;\n', '', text, flags=re.M)
with open(args.out, 'w') as channel:
    channel.write(text)
print(f'power_sim: {removed} fill, decap and tap cells left out of {args.out}')

if not args.monitor:
    sys.exit(0)
if not args.banks:
    sys.exit('power_sim: a monitor needs its bank list, --banks')


# MONITOR
def reference(name, pin):
    return f'srch_tb.dut.{power_netlist.escaped(name)}.{pin}'


roots = {'core_clk': 'srch_tb.core_clk', 'reg_clk': 'srch_tb.reg_clk'}
banks = collections.defaultdict(list)
for name in netlist.registers():
    banks[power_netlist.bank_of(name)].append(name)
rows = []
for bank, flops in sorted(banks.items()):
    sources = sorted({netlist.clock_source(name) for name in flops})
    source = sources[0] if len(sources) == 1 else 'mixed'
    root = sorted({netlist.root_clock(netlist.clock_source(name)) for name in flops})
    rows.append((bank, flops, source, root[0] if len(root) == 1 else 'mixed'))
unrooted = [row[0] for row in rows if row[3] not in roots]
if unrooted:
    sys.exit(f'power_sim: {len(unrooted)} banks have no single clock port behind them, such as {unrooted[0]}')

macros = netlist.macros(args.sram)
lines = [
    '// Clock pulses at the SRAM pins and output changes of the register banks, written by scripts/power_sim.py.',
    'module srch_netlist_count;',
    '',
    '  // Counting starts when the core reset is first asserted, because the',
    '  // registers and clock gates hold what the simulator gave them until then.',
    "  bit armed = 1'b0;",
    '',
    "  always @(negedge srch_tb.core_rst_n) armed <= 1'b1;",
    '',
    '  // SRAM PORTS',
    f'  longint pulses [{2 * len(macros)}];',
    f'  longint selects [{2 * len(macros)}];',
    '  longint cycles = 0;',
    f'  longint changes [{len(rows)}];',
    '',
    '  initial begin',
    '    foreach (pulses[slot]) pulses[slot] = 0;',
    '    foreach (selects[slot]) selects[slot] = 0;',
    '    foreach (changes[index]) changes[index] = 0;',
    '  end',
    '',
    '  always @(posedge srch_tb.core_clk) if (armed) cycles++;',
]
for index, macro in enumerate(macros):
    for port in (0, 1):
        slot = 2 * index + port
        lines.append(f'  always @(posedge {reference(macro, f"clk{port}")}) if (armed) pulses[{slot}]++;')
        lines.append(f'  always @(posedge srch_tb.core_clk) if (armed && !{reference(macro, f"csb{port}")}) selects[{slot}]++;')

lines += ['', '  // REGISTER BANKS']
for index, (bank, flops, source, root) in enumerate(rows):
    cell = netlist.cells[flops[0]][0]
    pin = 'Q' if 'Q' in liberty.outputs[cell] else sorted(liberty.outputs[cell])[0]
    bits = ', '.join(reference(name, pin) for name in flops)
    lines.append(f'  logic [{len(flops) - 1}:0] bank{index};')
    lines.append(f'  logic [{len(flops) - 1}:0] bank{index}_last;')
    lines.append(f'  assign bank{index} = {{{bits}}};')
for root, clock in roots.items():
    members = [index for index, row in enumerate(rows) if row[3] == root]
    lines.append(f'  always @(negedge {clock}) begin')
    for index in members:
        lines.append(f'    if (armed && bank{index} != bank{index}_last) changes[{index}]++;')
        lines.append(f'    bank{index}_last <= bank{index};')
    lines.append('  end')

lines += ['', '  final begin', '    $display("CYCLES core_clk %0d", cycles);']
for index, macro in enumerate(macros):
    for port in (0, 1):
        slot = 2 * index + port
        lines.append(f'    $display("PULSES {macro} clk{port} %0d %0d", pulses[{slot}], selects[{slot}]);')
lines.append(f'    for (int index = 0; index < {len(rows)}; index++) $display("CHANGES %0d %0d", index, changes[index]);')
lines += ['  end', '', 'endmodule', '']
with open(args.monitor, 'w') as channel:
    channel.write('\n'.join(lines))

with open(args.banks, 'w') as channel:
    channel.write('index\tbank\tflops\tclock\troot\tunit\n')
    for index, (bank, flops, source, root) in enumerate(rows):
        unit = power_netlist.unit_of_name(bank) or 'top level'
        channel.write(f'{index}\t{bank}\t{len(flops)}\t{source}\t{root}\t{unit}\n')
print(f'power_sim: {len(rows)} register banks and {len(macros)} SRAMs in {args.monitor}')
