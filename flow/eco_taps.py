#!/usr/bin/env python3
"""Finds the nets that the saturation interrupt taps, by their logic function.

Every net of the flat netlist is evaluated on 4,096 random patterns of the register
outputs and SRAM read registers (bit-parallel, from each cell's Liberty function), and
compared with the function that each tap must carry, written from the RTL's names.
Synthesis and repair renamed and restructured these nets, so a net is found by what it
computes, not by its name. Both polarities are listed. The equivalence of the patched
netlist to the changed RTL is what proves the choice.

It also lists the nets whose wiring reaches a held layer (Via4 and above) in the base
DEF, so that the patch leaves them alone.

usage: eco_taps.py NETLIST LIBERTY BASE_DEF TAPS_TSV
"""
import random
import re
import sys

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1


def liberty_functions(path):
    functions = {}
    cell = None
    pin = None
    for line in open(path):
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            functions[cell] = {}
            continue
        match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"(.*)"', line)
        if match and cell:
            functions[cell][pin] = match.group(1)
    return functions


def python_expression(function):
    text = function.replace('!', ' ~').replace('*', ' & ').replace('+', ' | ').replace('^', ' ^ ')
    text = re.sub(r"(\w+)'", r"(~\1)", text)
    return re.sub(r'\b([A-Z]\w*)\b', r'pins["\1"]', text).strip()


def netlist_instances(path):
    text = open(path).read()
    for match in re.finditer(r'^\s*(sg13g2_\w+|RM_\w+)\s+(\S+)\s*\((.*?)\);', text, re.S | re.M):
        master, name, body = match.groups()
        pins = {}
        for pin in re.finditer(r'\.(\w+)\((\{.*?\}|[^()]*?)\)\s*(?:,|$)', body, re.S):
            pin_name, value = pin.group(1), pin.group(2).strip()
            if value.startswith('{'):
                parts = [part.strip() for part in value[1:-1].split(',')]
                for index, part in enumerate(parts):
                    pins['%s[%d]' % (pin_name, len(parts) - 1 - index)] = part
            else:
                pins[pin_name] = value
        yield master, name, pins


class Netlist:
    def __init__(self, netlist, liberty):
        self.functions = liberty_functions(liberty)
        self.driver = {}
        self.code = {}
        self.flop_output = {}
        for master, name, pins in netlist_instances(netlist):
            outputs = self.functions.get(master, {})
            for pin, net in pins.items():
                if pin in outputs:
                    self.driver[net] = (master, pins, pin)
            # A register that resets to 1 sits in a flop that resets to 0 and holds its
            # complement.
            if self.is_source(master) and 'Q' in pins:
                register, _, kind = name.lstrip('\\').partition('$')
                self.flop_output[register] = (pins['Q'], bool(re.match(r'_DFFE?_P[PN]1', kind)))
        self.random = random.Random(1)
        self.value = {}
        self.ports = set()
        for match in re.finditer(r'^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;', open(netlist).read(), re.M):
            high, low, name = match.groups()
            if high is None:
                self.ports.add(name)
            else:
                self.ports.update('%s[%d]' % (name, bit) for bit in range(int(low), int(high) + 1))

    def is_source(self, master):
        return master.startswith(('sg13g2_sdf', 'sg13g2_df', 'RM_')) or 'tie' in master

    def signal(self, net):
        if net in self.value:
            return self.value[net]
        entry = self.driver.get(net)
        if entry is None or self.is_source(entry[0]):
            value = self.random.getrandbits(PATTERNS)
        else:
            master, pins, output = entry
            if (master, output) not in self.code:
                self.code[master, output] = compile(python_expression(self.functions[master][output]), master, 'eval')
            inputs = {pin: self.signal(net) for pin, net in pins.items()
                      if pin not in self.functions[master] and pin not in ('VDD', 'VSS')}
            value = eval(self.code[master, output], {'pins': inputs}) & MASK
        self.value[net] = value
        return value

    # A register's output net keeps the register's name, or else its flop does.
    def output_of(self, name):
        for key in (name, '\\' + name):
            if key in self.driver:
                return key, False
        if name in self.flop_output:
            return self.flop_output[name]
        raise SystemExit('eco_taps: no register output %s in the netlist' % name)

    def register(self, name):
        net, inverted = self.output_of(name)
        value = self.signal(net)
        return invert(value) if inverted else value

    def set_register(self, name, value):
        net, inverted = self.output_of(name)
        self.value[net] = invert(value) if inverted else value
        return value


    def set_port(self, name, value):
        if name not in self.ports:
            raise SystemExit('eco_taps: no input port %s in the netlist' % name)
        self.value[name] = value
        return value


def invert(value):
    return ~value & MASK


# Wiring on Via4, Metal5, TopVia1 or TopMetal1, which the change must leave as it is.
def held_nets(def_path):
    nets = []
    text = open(def_path).read()
    section = text[text.index('\nNETS '):text.index('\nEND NETS')]
    for block in section.split('\n    - ')[1:]:
        if re.search(r'\b(Metal5|TopMetal1|Via4\w*|TopVia1\w*)\b', block):
            nets.append(block.split()[0])
    return nets


def main():
    netlist_path, liberty_path, def_path, taps_path = sys.argv[1:5]
    sys.setrecursionlimit(200000)
    design = Netlist(netlist_path, liberty_path)
    bias = random.Random(7)

    # REGISTER FILE DECODE
    # Three of four patterns address the local register block, or the decode would
    # be zero on every pattern.
    local_block = bias.getrandbits(PATTERNS) | bias.getrandbits(PATTERNS)
    address = {}
    for bit in range(2, 14):
        value = bias.getrandbits(PATTERNS)
        if bit >= 4:
            value &= invert(local_block)
        address[bit] = design.set_register('u_bridge.acc_addr[%d]' % bit, value)
    state = [design.register('u_regs.state[%d]' % bit) for bit in range(3)]
    bridge_state = [design.register('u_bridge.state[%d]' % bit) for bit in range(2)]
    write = design.register('u_bridge.acc_write')
    valid = bridge_state[0] & invert(bridge_state[1])
    idle = invert(state[0]) & invert(state[1]) & invert(state[2])
    space_local = invert(address[13]) & invert(address[12])
    table = address[13] ^ address[12]
    block = space_local
    for bit in range(4, 12):
        block &= invert(address[bit])
    status_address = block & address[3] & invert(address[2])
    enable_address = block & address[3] & address[2]
    local_read = idle & valid & invert(table) & invert(write)
    local_write = idle & valid & write & space_local

    # STORE SUM STAGE
    select = design.register('u_correction.read_act_2')
    carry = 0
    for bit in range(32):
        base = (select & design.register('u_correction.u_cor1.rdata[%d]' % bit)) | \
               (invert(select) & design.register('u_correction.u_cor0.rdata[%d]' % bit))
        increment = design.register('u_correction.read_inc_2[%d]' % bit)
        total = base ^ increment ^ carry
        carry = (base & increment) | (base & carry) | (increment & carry)

    # Both words are sign-extended, so bit 32 of the sum is their sign bits and the
    # carry out of bit 31.
    sum_31 = total
    sum_32 = base ^ increment ^ carry
    clamp = sum_32 ^ sum_31
    roles = {
        'clamp_positive': clamp & invert(sum_32),
        'clamp_negative': clamp & sum_32,
        'status_clear': local_write & status_address,
        'block_write': local_write & block,
        'status_select': address[3] & invert(address[2]),
        'enable_write': local_write & enable_address,
        'read_status': local_read & status_address,
        'read_enable': local_read & enable_address,
        'store_read': design.register('u_correction.read_2'),
        'store_actuator': select,
        'write_data_6': design.register('u_bridge.acc_wdata[6]'),
        'write_data_7': design.register('u_bridge.acc_wdata[7]'),
    }

    # AHB SLAVE AND ITS RESET
    hresetn = design.set_port('hresetn', bias.getrandbits(PATTERNS))
    test_mode = design.set_port('test_mode', bias.getrandbits(PATTERNS))
    stage2 = design.register('u_reset_hclk.stage2')
    roles.update({
        'bus_select': design.set_port('hsel', bias.getrandbits(PATTERNS)),
        'hclk_reset': hresetn,
        'hclk_reset_bypass': (test_mode & hresetn) | (invert(test_mode) & stage2),
    })

    wanted = {}
    for role, value in roles.items():
        wanted.setdefault(value, []).append((role, 1))
        wanted.setdefault(invert(value), []).append((role, 0))

    # SEARCH
    found = {role: [] for role in roles}
    for net in list(design.driver):
        value = design.signal(net)
        for role, polarity in wanted.get(value, []):
            found[role].append((net.lstrip('\\'), polarity))
    held = held_nets(def_path)
    print('eco_taps: %d nets have wiring on held layers' % len(held))
    with open(taps_path, 'w') as table_file:
        for net in held:
            table_file.write('held_wiring\t%s\t1\n' % net)
        for role in roles:
            if not found[role]:
                raise SystemExit('eco_taps: no net computes %s' % role)
            for net, polarity in sorted(found[role]):
                table_file.write('%s\t%s\t%d\n' % (role, net, polarity))
            print('eco_taps: %-15s %s' % (role, ' '.join('%s%s' % ('' if polarity else '~', net)
                                                         for net, polarity in found[role])))


if __name__ == '__main__':
    main()
