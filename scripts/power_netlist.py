import collections
import re

# NETLIST
STATEMENT = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;', re.M | re.S)
CONNECTION = re.compile(r'\.(\w+)\s*\(([^()]*)\)')
PORT = re.compile(r'^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);', re.M)
NOT_CELLS = {'module', 'input', 'output', 'inout', 'wire', 'assign', 'reg', 'supply0', 'supply1'}

UNITS = {
    'u_input': 'input',
    'u_forward': 'forward',
    'u_sample_buffer': 'sample buffer',
    'u_code_gen': 'code generator',
    'u_sequencer': 'sequencer',
    'u_correlator': 'correlator',
    'u_sttd': 'STTD',
    'u_energy': 'energy',
    'u_detector': 'detector',
    'u_report': 'report',
    'u_reg_port': 'register port',
    'u_registers': 'registers',
    'u_core_reset_sync': 'reset synchronizers',
    'u_reg_reset_sync': 'reset synchronizers',
}
UNIT_ORDER = list(dict.fromkeys(UNITS.values())) + ['scan', 'clock trees', 'fill, tap and diode cells']
PHYSICAL = re.compile(r'sky130_fd_sc_hd__(fill|decap|tapvpwrvgnd|diode)_\d+$')
SCAN_PINS = {'SCE', 'SCD'}


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith('\\') else name


def escaped(name):
    if re.fullmatch(r'[A-Za-z_][\w$]*', name):
        return name
    return '\\' + name + ' '


class Liberty:
    """Pin directions and register kinds of the cells, read from Liberty files."""

    def __init__(self, paths):
        self.outputs = collections.defaultdict(set)
        self.registers = set()
        self.clock_gates = set()
        for path in paths:
            cell = pin = None
            for line in open(path):
                match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r'\s*(?:pin|bus)\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*direction\s*:\s*"?(\w+)', line)
                if match and cell and pin and match.group(1) == 'output':
                    self.outputs[cell].add(pin)
                    continue
                if cell and re.match(r'\s*ff\s*\(', line):
                    self.registers.add(cell)
                if cell and re.match(r'\s*clock_gating_integrated_cell\s*:', line):
                    self.clock_gates.add(cell)


class Netlist:
    """Cells, nets and ports of a flat structural netlist."""

    def __init__(self, path, liberty):
        text = open(path).read()
        self.text = text
        self.liberty = liberty
        self.cells = {}
        self.spans = {}
        self.inputs = set()
        self.outputs = set()
        header_end = text.find(');') + 2
        for match in PORT.finditer(text):
            names = [plain(name) for name in match.group(4).split(',')]
            for name in names:
                if match.group(2) is None:
                    bits = [name]
                else:
                    high, low = int(match.group(2)), int(match.group(3))
                    step = -1 if high >= low else 1
                    bits = [f'{name}[{index}]' for index in range(high, low + step, step)]
                (self.outputs if match.group(1) == 'output' else self.inputs).update(bits)
        for match in STATEMENT.finditer(text, header_end):
            cell = match.group(1)
            if cell in NOT_CELLS:
                continue
            pins = {}
            for connection in CONNECTION.finditer(match.group(3)):
                pins[connection.group(1)] = connection.group(2).strip()
            name = plain(match.group(2))
            self.cells[name] = (cell, pins)
            self.spans[name] = match.span(3)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (cell, pins) in self.cells.items():
            outputs = liberty.outputs.get(cell, set())
            for pin, net in pins.items():
                if not net or net.startswith('{') or "'" in net:
                    continue
                net = plain(net)
                if pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def net(self, name, pin):
        value = self.cells[name][1].get(pin, '')
        if not value or value.startswith('{') or "'" in value:
            return None
        return plain(value)

    def registers(self):
        return sorted(name for name, (cell, _) in self.cells.items() if cell in self.liberty.registers)

    def macros(self, master):
        return sorted(name for name, (cell, _) in self.cells.items() if cell == master)

    def clock_source(self, name, pin='CLK'):
        """The clock gate or port that a clock pin is fed from, through buffers and inverters."""
        net = self.net(name, pin)
        for _ in range(100):
            if net is None:
                return 'none'
            if net in self.inputs:
                return net
            if net not in self.driver:
                return 'none'
            cell_name, _ = self.driver[net]
            cell, pins = self.cells[cell_name]
            if cell in self.liberty.clock_gates:
                return re.sub(r'\.u_cell$', '', cell_name)
            if set(pins) - self.liberty.outputs.get(cell, set()) != {'A'}:
                return cell_name
            net = self.net(cell_name, 'A')
        return 'none'

    def root_clock(self, source):
        """The port behind a clock source, through any clock gates."""
        for _ in range(10):
            if source in self.inputs or source == 'none':
                return source
            gate = source + '.u_cell' if source + '.u_cell' in self.cells else source
            if gate not in self.cells:
                return 'none'
            source = self.clock_source(gate, 'CLK')
        return 'none'


# UNITS
def unit_of_name(name):
    return UNITS.get(name.split('.')[0])


# Cells named inside a unit belong to it, its clock gates included. Top-level
# cells without a unit prefix are assigned by what they are and what they
# drive. Fill, tap, decap and antenna diode cells have a row of their own.
# Cells of the clock network by the timer's grouping, which are the tree's
# buffers and inverters, go to the clock trees. A cell whose loads, followed
# through other top-level cells, are only scan-enable and scan-data pins and
# scan outputs goes to scan. Any other cell, such as a repair, hold or port
# buffer, goes to the unit with the most loads among the unit cells that it
# drives, and one that drives only output ports goes to the unit of its driver.
def assign_units(netlist, groups):
    units = {}
    pending = []
    for name, (cell, _) in netlist.cells.items():
        unit = unit_of_name(name)
        if unit:
            units[name] = unit
        elif PHYSICAL.match(cell):
            units[name] = 'fill, tap and diode cells'
        elif groups.get(name) == 'clock':
            units[name] = 'clock trees'
        else:
            pending.append(name)

    def outputs_of(name):
        cell, pins = netlist.cells[name]
        return [netlist.net(name, pin) for pin in pins if pin in netlist.liberty.outputs.get(cell, set())]

    def forward(name):
        votes = collections.Counter()
        scan_loads = 0
        port_loads = 0
        seen = {name}
        nets = [net for net in outputs_of(name) if net]
        while nets:
            net = nets.pop()
            if net in netlist.outputs:
                if net.startswith('scan_'):
                    scan_loads += 1
                else:
                    port_loads += 1
            for load, pin in netlist.loads.get(net, []):
                if load not in units:
                    if load not in seen:
                        seen.add(load)
                        nets.extend(net for net in outputs_of(load) if net)
                elif units[load] == 'scan' or pin in SCAN_PINS:
                    scan_loads += 1
                elif units[load] not in ('fill, tap and diode cells', 'clock trees'):
                    votes[units[load]] += 1
        return votes, scan_loads, port_loads

    backward = []
    for name in pending:
        votes, scan_loads, port_loads = forward(name)
        if votes:
            units[name] = votes.most_common(1)[0][0]
        elif scan_loads and not port_loads:
            units[name] = 'scan'
        else:
            backward.append(name)

    for name in backward:
        cell, pins = netlist.cells[name]
        unit = None
        seen = {name}
        inputs = [netlist.net(name, pin) for pin in pins if pin not in netlist.liberty.outputs.get(cell, set())]
        while inputs and unit is None:
            net = inputs.pop()
            if net is None or net not in netlist.driver:
                continue
            source = netlist.driver[net][0]
            if source in units and units[source] != 'fill, tap and diode cells':
                unit = units[source]
            elif source not in seen:
                seen.add(source)
                source_cell, source_pins = netlist.cells[source]
                inputs.extend(netlist.net(source, pin) for pin in source_pins
                              if pin not in netlist.liberty.outputs.get(source_cell, set()))
        units[name] = unit or ('scan' if name.startswith('scan') else 'top level')
    return units


# BANKS
def bank_of(name):
    """Register bank of a flop: its name without the synthesis suffix and the last bit index."""
    return re.sub(r'\[\d+\]$', '', name.split('$')[0])
