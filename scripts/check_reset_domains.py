#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict


class ParseError(Exception):
    pass


# liberty

LIBERTY_TOKEN = re.compile(r'''
    (?P<skip>[ \t\r]+|\\\r?\n|/\*.*?\*/|//[^\n]*)
  | (?P<newline>\n)
  | (?P<string>"(?:[^"\\]|\\.|\\\n)*")
  | (?P<punct>[{}():;,])
  | (?P<word>[^\s{}():;,"]+)
''', re.VERBOSE | re.DOTALL)


def liberty_tokens(text, path):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise ParseError(f'{path}:{line}: unreadable text {text[position:position + 20]!r}')
        kind = match.lastgroup
        value = match.group()
        if kind != 'skip':
            if kind == 'string':
                value = value[1:-1].replace('\\\n', '')
            tokens.append((kind, value, line))
        line += value.count('\n') if kind != 'string' else match.group().count('\n')
        position = match.end()
    tokens.append(('end', '', line))
    return tokens


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty_body(tokens, index, group, path):
    while True:
        kind, value, line = tokens[index]
        if kind == 'end':
            if group.kind == 'file':
                return index
            raise ParseError(f'{path}:{line}: file ends inside {group.kind}')
        if kind == 'newline' or value == ';':
            index += 1
            continue
        if value == '}':
            if group.kind == 'file':
                raise ParseError(f'{path}:{line}: unmatched }}')
            return index + 1
        if kind not in ('word', 'string'):
            raise ParseError(f'{path}:{line}: unexpected {value!r}')
        name = value
        index += 1
        kind, value, line = tokens[index]

        # simple attribute, ended by a semicolon or by the end of its line
        if value == ':':
            index += 1
            words = []
            while tokens[index][0] != 'newline' and tokens[index][1] not in (';', '}') and tokens[index][0] != 'end':
                words.append(tokens[index][1])
                index += 1
            group.attributes[name] = ' '.join(words)
            continue

        # group or complex attribute
        if value == '(':
            index += 1
            args = []
            while tokens[index][1] != ')':
                if tokens[index][0] == 'end':
                    raise ParseError(f'{path}:{line}: unclosed ( after {name}')
                if tokens[index][0] in ('word', 'string'):
                    args.append(tokens[index][1])
                index += 1
            index += 1
            while tokens[index][0] == 'newline':
                index += 1
            if tokens[index][1] == '{':
                child = Group(name, args)
                index = parse_liberty_body(tokens, index + 1, child, path)
                group.groups.append(child)
            else:
                group.attributes.setdefault(name, args)
            continue
        raise ParseError(f'{path}:{line}: {name} is followed by {value!r}')


def expression_pins(expression):
    return set(re.findall(r'[A-Za-z_][A-Za-z0-9_\[\]]*', expression))


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.widths = {}
        self.functions = {}
        self.clock_pins = set()
        self.clear_pins = set()
        self.gate_clock = None
        self.gate_out = None
        self.storage = False


def read_liberty(path, cells):
    with open(path) as handle:
        text = handle.read()
    root = Group('file', [])
    parse_liberty_body(liberty_tokens(text, path), 0, root, path)
    libraries = root.children('library')
    if not libraries:
        raise ParseError(f'{path}: no library group')
    for library in libraries:
        widths = {}
        for bus_type in library.children('type'):
            widths[bus_type.args[0]] = int(bus_type.attributes.get('bit_width', '1'))
        for group in library.children('cell'):
            cell = Cell(group.args[0])
            local_widths = dict(widths)
            for bus_type in group.children('type'):
                local_widths[bus_type.args[0]] = int(bus_type.attributes.get('bit_width', '1'))
            pins = [(pin, 1) for pin in group.children('pin')]
            for bus in group.children('bus'):
                bus_type = bus.attributes.get('bus_type', '').strip('"')
                if bus_type not in local_widths:
                    raise ParseError(f'{path}: bus {bus.args[0]} of {cell.name} has no known bus_type')
                pins.append((bus, local_widths[bus_type]))
            for pin, width in pins:
                for name in pin.args:
                    cell.widths[name] = width
                    direction = pin.attributes.get('direction', '')
                    if direction == 'output':
                        cell.outputs.append(name)
                        if 'function' in pin.attributes:
                            cell.functions[name] = pin.attributes['function']
                    elif direction in ('input', 'inout'):
                        cell.inputs.append(name)
                        if direction == 'inout':
                            cell.outputs.append(name)
                    if pin.attributes.get('clock') == 'true':
                        cell.clock_pins.add(name)
                    if pin.attributes.get('clock_gate_clock_pin') == 'true':
                        cell.gate_clock = name
                    if pin.attributes.get('clock_gate_out_pin') == 'true':
                        cell.gate_out = name
            for storage in group.children('ff') + group.children('latch'):
                cell.storage = True
                for key in ('clocked_on', 'enable'):
                    if key in storage.attributes:
                        cell.clock_pins |= expression_pins(storage.attributes[key])
                for key in ('clear', 'preset'):
                    if key in storage.attributes:
                        cell.clear_pins |= expression_pins(storage.attributes[key])
            if group.children('statetable') and cell.gate_out is None:
                cell.storage = True
            # a macro: outputs without a function
            if any(output not in cell.functions for output in cell.outputs):
                cell.storage = True
            cells[cell.name] = cell


# netlist

VERILOG_TOKEN = re.compile(r'''
    (?P<skip>\s+|/\*.*?\*/|//[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<word>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;:.=#])
''', re.VERBOSE | re.DOTALL)


def verilog_tokens(text, path):
    tokens = []
    position = 0
    while position < len(text):
        match = VERILOG_TOKEN.match(text, position)
        if not match:
            line = text.count('\n', 0, position) + 1
            raise ParseError(f'{path}:{line}: unreadable text {text[position:position + 20]!r}')
        kind = match.lastgroup
        if kind != 'skip':
            value = match.group()
            if kind == 'escaped':
                value = value[1:]
                kind = 'word'
            tokens.append((kind, value))
        position = match.end()
    return tokens


def constant_bits(text):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_]+)", text)
    if not match:
        return [('const', text)] * 32
    width = int(match.group(1)) if match.group(1) else 32
    return [('const', text)] * width


class Netlist:
    def __init__(self):
        self.name = None
        self.inputs = set()
        self.outputs = set()
        self.ranges = {}
        self.instances = []
        self.aliases = []


def split_statements(tokens):
    statement = []
    for token in tokens:
        if token[0] == 'word' and token[1] in ('endmodule',) and not statement:
            yield [token]
            continue
        statement.append(token)
        if token[1] == ';':
            yield statement
            statement = []
    if statement:
        yield statement


def net_range(tokens, index):
    """[msb:lsb] at index, or None; returns (range, next index)"""
    if index < len(tokens) and tokens[index][1] == '[':
        msb = int(tokens[index + 1][1])
        lsb = int(tokens[index + 3][1])
        if tokens[index + 2][1] != ':' or tokens[index + 4][1] != ']':
            raise ParseError('unreadable range')
        return (msb, lsb), index + 5
    return None, index


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    tokens = verilog_tokens(text, path)
    netlist = Netlist()
    modules = 0
    for statement in split_statements(tokens):
        head = statement[0][1]
        if head == 'module':
            modules += 1
            if modules > 1:
                raise ParseError(f'{path}: more than one module; the check needs a flat netlist')
            netlist.name = statement[1][1]
        elif head == 'endmodule':
            continue
        elif head in ('input', 'output', 'inout', 'wire'):
            index = 1
            if statement[index][1] in ('wire', 'reg', 'logic'):
                index += 1
            bits, index = net_range(statement, index)
            while index < len(statement):
                kind, value = statement[index]
                if kind == 'word':
                    if bits:
                        netlist.ranges[value] = bits
                    if head == 'input':
                        netlist.inputs.add(value)
                    elif head == 'output':
                        netlist.outputs.add(value)
                    elif head == 'inout':
                        netlist.inputs.add(value)
                        netlist.outputs.add(value)
                index += 1
        elif head == 'assign':
            equal = [value for _, value in statement].index('=')
            netlist.aliases.append((statement[1:equal], statement[equal + 1:-1]))
        elif statement[0][0] == 'word' and len(statement) > 2:
            cell = head
            index = 1
            if statement[index][1] == '#':
                raise ParseError(f'{path}: parameters on instance of {cell}; the check needs a mapped netlist')
            name = statement[index][1]
            index += 1
            if statement[index][1] != '(':
                raise ParseError(f'{path}: instance {name} of {cell} has no connection list')
            connections = {}
            index += 1
            while statement[index][1] != ')':
                if statement[index][1] == ',':
                    index += 1
                    continue
                if statement[index][1] != '.':
                    raise ParseError(f'{path}: instance {name} of {cell} connects by position')
                pin = statement[index + 1][1]
                if statement[index + 2][1] != '(':
                    raise ParseError(f'{path}: pin {pin} of {name} is unreadable')
                depth = 1
                end = index + 3
                while depth:
                    if statement[end][1] == '(':
                        depth += 1
                    elif statement[end][1] == ')':
                        depth -= 1
                    end += 1
                connections[pin] = statement[index + 3:end - 1]
                index = end
            netlist.instances.append((cell, name, connections))
        else:
            raise ParseError(f'{path}: unreadable statement starting {" ".join(v for _, v in statement[:6])}')
    if modules != 1:
        raise ParseError(f'{path}: no module')
    return netlist


def expression_bits(tokens, netlist):
    """the bits of a connection, most significant first"""
    bits = []
    index = 0
    if tokens and tokens[0][1] == '{':
        tokens = tokens[1:-1]
    while index < len(tokens):
        kind, value = tokens[index]
        if value == ',':
            index += 1
            continue
        if kind == 'number':
            bits.extend(constant_bits(value))
            index += 1
            continue
        if kind != 'word':
            raise ParseError(f'unreadable connection near {value!r}')
        if index + 1 < len(tokens) and tokens[index + 1][1] == '[':
            if tokens[index + 3][1] == ':':
                msb = int(tokens[index + 2][1])
                lsb = int(tokens[index + 4][1])
                step = -1 if msb >= lsb else 1
                bits.extend(f'{value}[{bit}]' for bit in range(msb, lsb + step, step))
                index += 6
            else:
                bits.append(f'{value}[{tokens[index + 2][1]}]')
                index += 4
            continue
        if value in netlist.ranges:
            msb, lsb = netlist.ranges[value]
            step = -1 if msb >= lsb else 1
            bits.extend(f'{value}[{bit}]' for bit in range(msb, lsb + step, step))
        else:
            bits.append(value)
        index += 1
    return bits


# graph

class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.pins = {}
        self.alias = {}
        ports = set()
        for port in netlist.inputs:
            for bit in expression_bits([('word', port)], netlist):
                ports.add(bit)
        self.ports = ports

        for left, right in netlist.aliases:
            left_bits = expression_bits(left, netlist)
            right_bits = expression_bits(right, netlist)
            if len(right_bits) < len(left_bits):
                raise ParseError(f'assign to {left_bits[0]} is narrower on its right side')
            right_bits = right_bits[len(right_bits) - len(left_bits):]
            for target, source in zip(left_bits, right_bits):
                self.alias[target] = source

        for cell_name, name, connections in netlist.instances:
            cell = cells.get(cell_name)
            if cell is None:
                raise ParseError(f'cell {cell_name} of {name} is in no Liberty file')
            pins = {}
            for pin, expression in connections.items():
                width = cell.widths.get(pin)
                if width is None:
                    raise ParseError(f'{name} ({cell_name}) has no pin {pin}')
                bits = expression_bits(expression, netlist)
                if not bits:
                    continue
                if len(bits) != width:
                    raise ParseError(f'pin {pin} of {name} is {width} bits wide and connects {len(bits)}')
                pins[pin] = bits
                if pin in cell.outputs:
                    for bit in bits:
                        if bit in self.driver:
                            raise ParseError(f'net {bit} has two drivers')
                        self.driver[bit] = (name, cell, pin)
            self.pins[name] = (cell, pins)

    def resolve(self, bit):
        seen = set()
        while bit in self.alias and bit not in seen:
            seen.add(bit)
            bit = self.alias[bit]
        return bit

    def clock_source(self, bit, clocks):
        """the clock port behind a clock net, through buffers, inverters and clock gates"""
        for _ in range(1000):
            bit = self.resolve(bit)
            if bit in clocks:
                return bit
            if bit in self.ports:
                raise ParseError(f'clock net reaches port {bit}, which is no clock')
            if bit not in self.driver:
                raise ParseError(f'clock net {bit} has no driver')
            name, cell, pin = self.driver[bit]
            pins = self.pins[name][1]
            if cell.gate_out == pin:
                bit = pins[cell.gate_clock][0]
                continue
            if cell.storage:
                raise ParseError(f'clock net {bit} comes from register {name}')
            inputs = [input_pin for input_pin in cell.inputs if input_pin in pins]
            if len(inputs) != 1:
                raise ParseError(f'clock net {bit} passes {name} ({cell.name}) of {len(inputs)} inputs')
            bit = pins[inputs[0]][0]
        raise ParseError(f'clock net {bit} loops')

    def clear_sources(self, bits):
        """ports and registers in the fan-in of a clear, through combinational cells"""
        sources = set()
        seen = set()
        stack = list(bits)
        while stack:
            bit = self.resolve(stack.pop())
            if bit in seen:
                continue
            seen.add(bit)
            if isinstance(bit, tuple):
                continue
            if bit in self.ports:
                sources.add(('port', bit))
                continue
            if bit not in self.driver:
                raise ParseError(f'clear net {bit} has no driver')
            name, cell, pin = self.driver[bit]
            if cell.storage or cell.gate_out == pin:
                sources.add(('register', name))
                continue
            pins = self.pins[name][1]
            for input_pin in cell.inputs:
                stack.extend(pins.get(input_pin, []))
        return sources


def group_name(instance):
    name = re.sub(r'\$_[A-Za-z0-9_]+_$', '', instance)
    name = re.sub(r'\[\d+\]$', '', name)
    return name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--domain", action="append", required=True, metavar="CLOCK=RESET")
    parser.add_argument("--allow", action="append", default=[], metavar="PORT")
    arguments = parser.parse_args()

    try:
        domains = dict(item.split("=", 1) for item in arguments.domain)
        reset_domain = {reset: clock for clock, reset in domains.items()}
        cells = {}
        for path in arguments.liberty:
            read_liberty(path, cells)
        netlist = read_netlist(arguments.netlist)
        design = Design(netlist, cells)
        for port in list(domains) + list(reset_domain):
            if port not in design.ports:
                raise ParseError(f"{port} is not an input of {netlist.name}")

        clock_of = {}

        def domain(name):
            if name not in clock_of:
                cell, pins = design.pins[name]
                clock_pins = cell.clock_pins | ({cell.gate_clock} if cell.gate_clock else set())
                found = set()
                for pin in clock_pins:
                    for bit in pins.get(pin, []):
                        bit = design.resolve(bit)
                        if not isinstance(bit, tuple):
                            found.add(design.clock_source(bit, domains))
                clock_of[name] = found
            return clock_of[name]

        registers = [(name, cell, pins) for name, (cell, pins) in design.pins.items()
                     if cell.clear_pins and any(pin in pins for pin in cell.clear_pins)]

        offences = defaultdict(lambda: [0, set()])
        for name, cell, pins in registers:
            own = domain(name)
            if len(own) != 1:
                raise ParseError(f"{name} ({cell.name}) is clocked by {sorted(own) or 'no clock port'}")
            own = next(iter(own))
            bits = [bit for pin in cell.clear_pins for bit in pins.get(pin, [])]
            bad = set()
            for kind, source in design.clear_sources(bits):
                if kind == "port":
                    if source in arguments.allow or reset_domain.get(source) == own:
                        continue
                    if source in reset_domain:
                        bad.add(f"{source} ({reset_domain[source]})")
                    else:
                        bad.add(f"port {source}")
                elif domain(source) != {own}:
                    clocks = ", ".join(sorted(domain(source))) or "no clock"
                    bad.add(f"{group_name(source)} ({clocks})")
            if bad:
                entry = offences[(group_name(name), own)]
                entry[0] += 1
                entry[1] |= bad
    except (ParseError, OSError, ValueError, IndexError) as error:
        print(f"FAIL  cannot check {arguments.netlist}: {error}")
        return 1

    for (group, clock), (count, sources) in sorted(offences.items()):
        print(f"FAIL  {group} ({count} on {clock}): clear from {', '.join(sorted(sources))}")
    offending = sum(entry[0] for entry in offences.values())
    verdict = "FAIL" if offences else "pass"
    print(f"{verdict}  {netlist.name}: {len(registers)} registers with an asynchronous clear or set, "
          f"{offending} in {len(offences)} groups cleared from another domain")
    return 1 if offences else 0


if __name__ == "__main__":
    sys.exit(main())
