#!/usr/bin/env python3
# ============================================================================
# flat_spef.py : top SPEF with every slice copy stitched in
# ============================================================================
#
# python3 checks/flat_spef.py TOP.spef SLICE.spef OUT.spef

import re
import sys

NODE_OFFSET = 10_000_000


class Spef:
    """Header, name map, ports and nets of one SPEF file."""

    def __init__(self, path):
        self.header = []
        self.names = {}
        self.ports = []
        self.nets = []
        self.units = {}
        self.read(path)

    def name(self, token):
        """A token with its name-map index replaced: *12:A -> inst:A."""
        if not token.startswith('*'):
            return token
        match = re.match(r'\*(\d+)(.*)$', token)
        if not match or match.group(1) not in self.names:
            raise ValueError(f'name map has no entry for {token}')
        return self.names[match.group(1)] + match.group(2)

    def read(self, path):
        section = 'header'
        net = None
        with open(path) as spef:
            for line in spef:
                text = line.strip()
                if not text:
                    continue
                if section == 'header':
                    if text == '*NAME_MAP':
                        section = 'names'
                        continue
                    if text == '*PORTS':
                        section = 'ports'
                        continue
                    if text.startswith('*D_NET'):
                        section = 'nets'
                    else:
                        self.header.append(text)
                        fields = text.split()
                        if fields[0] in ('*T_UNIT', '*C_UNIT', '*R_UNIT'):
                            self.units[fields[0]] = ' '.join(fields[1:])
                        continue
                if section == 'names':
                    if text == '*PORTS':
                        section = 'ports'
                        continue
                    if text.startswith('*D_NET'):
                        section = 'nets'
                    else:
                        index, name = text.split(None, 1)
                        self.names[index[1:]] = name
                        continue
                if section == 'ports':
                    if text.startswith('*D_NET'):
                        section = 'nets'
                    else:
                        self.ports.append(text)
                        continue
                # nets
                fields = text.split()
                if fields[0] == '*D_NET':
                    net = {'name': self.name(fields[1]), 'cap': float(fields[2]),
                           'conn': [], 'caps': [], 'res': []}
                    part = None
                elif fields[0] in ('*CONN', '*CAP', '*RES'):
                    part = fields[0]
                elif fields[0] == '*END':
                    self.nets.append(net)
                    net = None
                elif part == '*CONN':
                    net['conn'].append((fields[0], self.name(fields[1]), fields[2:]))
                elif part == '*CAP':
                    if len(fields) == 3:
                        net['caps'].append((self.name(fields[1]), None, float(fields[2])))
                    elif len(fields) == 4:
                        net['caps'].append((self.name(fields[1]), self.name(fields[2]), float(fields[3])))
                    else:
                        raise ValueError(f'{path}: capacitance line not understood: {text}')
                elif part == '*RES':
                    if len(fields) != 4:
                        raise ValueError(f'{path}: resistance line not understood: {text}')
                    net['res'].append((self.name(fields[1]), self.name(fields[2]), float(fields[3])))
                else:
                    raise ValueError(f'{path}: line not understood: {text}')
        if net is not None:
            raise ValueError(f'{path}: the last net has no *END')
        if not self.nets:
            raise ValueError(f'{path}: no nets')


def own_node(net_name, pins, node):
    """Whether a node is the net's own: one of its pins or inner nodes."""
    return node in pins or node.startswith(net_name + ':')


# Coupling capacitances are grounded on the net's own node, as the timer
# treats them without crosstalk analysis.
def ground_caps(net):
    """The net's capacitances, coupling ones grounded on its own node."""
    pins = {conn[1] for conn in net['conn']}
    caps = []
    for first, second, value in net['caps']:
        if second is None or own_node(net['name'], pins, first):
            caps.append((first, value))
        elif own_node(net['name'], pins, second):
            caps.append((second, value))
        else:
            raise ValueError(f"net {net['name']}: coupling {first} {second} touches none of its nodes")
    return caps


def main():
    if len(sys.argv) != 4:
        sys.exit('usage: flat_spef.py TOP.spef SLICE.spef OUT.spef')
    top = Spef(sys.argv[1])
    block = Spef(sys.argv[2])
    if top.units != block.units:
        sys.exit(f'flat_spef: units differ, top {top.units}, slice {block.units}')

    # slice copies: top instances whose master is the slice
    copies = {}
    for net in top.nets:
        for kind, node, rest in net['conn']:
            if kind == '*I' and 'cpe_slice' in rest:
                copies.setdefault(node.rsplit(':', 1)[0], len(copies))
    if not copies:
        sys.exit('flat_spef: the top SPEF connects no slice pin')

    # the slice's port nets by port
    port_nets = {}
    for net in block.nets:
        for kind, node, rest in net['conn']:
            if kind == '*P':
                port_nets[node] = net

    out = open(sys.argv[3], 'w')
    for line in top.header:
        out.write(line + '\n')
    out.write('\n*PORTS\n')
    for line in top.ports:
        out.write(line + '\n')
    out.write('\n')

    def write_net(name, conns, caps, res):
        total = sum(value for node, value in caps)
        out.write(f'*D_NET {name} {total:.6g}\n*CONN\n')
        for kind, node, rest in conns:
            out.write(' '.join([kind, node] + rest) + '\n')
        out.write('*CAP\n')
        for index, (node, value) in enumerate(caps, 1):
            out.write(f'{index} {node} {value:.6g}\n')
        out.write('*RES\n')
        for index, (first, second, value) in enumerate(res, 1):
            out.write(f'{index} {first} {second} {value:.6g}\n')
        out.write('*END\n\n')

    # Top nets with the slice port nets joined in at each copy's pin. The
    # timer does not join a slice's SPEF to the top's across the slice pins
    # by itself, and it left the loads on the far side unannotated (1,669
    # such drivers on run 20's databases). Each part's inner nodes are
    # numbered apart, and the slice pin becomes an inner node of the net.
    joined = 0
    used_ports = set()
    for net in top.nets:
        name = net['name']
        conns = []
        caps = ground_caps(net)
        res = list(net['res'])
        renames = {}
        parts = []
        for kind, node, rest in net['conn']:
            instance, _, pin = node.rpartition(':')
            if kind == '*I' and instance in copies:
                if pin not in port_nets:
                    raise ValueError(f'net {name}: the slice SPEF has no net on port {pin}')
                copy = copies[instance]
                junction = f'{name}:{NODE_OFFSET * (copy + 1) + len(parts) + 1}'
                renames[node] = junction
                parts.append((instance, copy, pin, junction))
            else:
                conns.append((kind, node, rest))
        if parts:
            caps = [(renames.get(node, node), value) for node, value in caps]
            res = [(renames.get(first, first), renames.get(second, second), value) for first, second, value in res]
            for instance, copy, pin, junction in parts:
                inner = port_nets[pin]
                used_ports.add((copy, pin))
                offset = NODE_OFFSET * (copy + 1) + 100_000 * len(parts)

                def place(node, inner=inner, instance=instance, pin=pin, junction=junction, offset=offset):
                    if node == pin:
                        return junction
                    if node.startswith(inner['name'] + ':'):
                        return f"{name}:{offset + int(node.rsplit(':', 1)[1])}"
                    return f'{instance}/{node}'

                for kind, node, rest in inner['conn']:
                    if kind != '*P':
                        conns.append((kind, place(node), rest))
                caps += [(place(node), value) for node, value in ground_caps(inner)]
                res += [(place(first), place(second), value) for first, second, value in inner['res']]
            joined += 1
        write_net(name, conns, caps, res)

    # every other net of each copy, under the copy's path
    for instance, copy in copies.items():
        for net in block.nets:
            if any(kind == '*P' for kind, node, rest in net['conn']):
                if all((copy, node) in used_ports for kind, node, rest in net['conn'] if kind == '*P'):
                    continue
            # a port that the top leaves open becomes an inner node
            prefix = instance + '/'
            ports = {node for kind, node, rest in net['conn'] if kind == '*P'}

            def place(node, prefix=prefix, ports=ports, net=net):
                if node in ports:
                    return f"{prefix}{net['name']}:{NODE_OFFSET - 1}"
                return prefix + node

            conns = [(kind, place(node), rest) for kind, node, rest in net['conn'] if kind != '*P']
            caps = [(place(node), value) for node, value in ground_caps(net)]
            res = [(place(first), place(second), value) for first, second, value in net['res']]
            write_net(prefix + net['name'], conns, caps, res)
    out.close()
    print(f'flat_spef: {len(top.nets)} top nets, {joined} joined with slice port nets, '
          f'{len(copies)} slice copies of {len(block.nets)} nets')


if __name__ == '__main__':
    main()
