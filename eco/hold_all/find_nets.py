#!/usr/bin/env python3
"""Find nets of a routed netlist that compute given functions of named registers.

Each net whose whole fan-in cone ends on the listed registers is evaluated over
every combination of them, and compared with each wanted function and its
complement. Cell functions come from the Liberty file.

    find_nets.py NETLIST LIBERTY --var a0=u_reg_port.hold_address[0] ... \
        --want "dec5=~a7&~a6&a2&~a1&a0" ...
"""

import argparse
import re
import sys


def groups(text, kind):
    for match in re.finditer(r'\b' + kind + r'\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        depth = 1
        index = match.end()
        while depth:
            brace = text.find('{', index)
            close = text.find('}', index)
            if brace != -1 and brace < close:
                depth += 1
                index = brace + 1
            else:
                depth -= 1
                index = close + 1
        yield match.group(1), text[match.end():index - 1]


def read_liberty(path):
    cells = {}
    for name, body in groups(open(path).read(), 'cell'):
        sequential = bool(re.search(r'\b(ff|latch|statetable)\s*\(', body))
        outputs = {}
        for pin, pin_body in groups(body, 'pin'):
            if re.search(r'direction\s*:\s*"?output', pin_body):
                function = re.search(r'function\s*:\s*"([^"]*)"', pin_body)
                outputs[pin] = function.group(1) if function else None
        cells[name] = (sequential, outputs)
    return cells


def python_expression(function):
    expression = function.replace('!', '~').replace('*', '&').replace('+', '|')
    expression = re.sub(r'\b1\b', 'ONES', re.sub(r'\b0\b', 'ZERO', expression))
    return compile(expression, function, 'eval')


def read_netlist(path, cells):
    text = open(path).read()
    drivers = {}
    instances = {}
    pattern = re.compile(r'^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);', re.M | re.S)
    for match in pattern.finditer(text):
        master, name, body = match.groups()
        if master not in cells:
            continue
        pins = {}
        for pin in re.finditer(r'\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)', body):
            net = pin.group(2).strip()
            if net.startswith('\\'):
                net = net[1:]
            pins[pin.group(1)] = net
        name = name[1:] if name.startswith('\\') else name
        instances[name] = (master, pins)
        sequential, outputs = cells[master]
        for output in outputs:
            if output in pins and pins[output]:
                drivers[pins[output]] = (name, output)
    return instances, drivers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('liberty')
    parser.add_argument('--var', action='append', default=[], help='NAME=NET')
    parser.add_argument('--want', action='append', default=[], help='NAME=EXPRESSION')
    parser.add_argument('--tcl', help='writes the nets of each wanted function, true sense only, as a Tcl dict')
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    instances, drivers = read_netlist(args.netlist, cells)
    names = [item.split('=', 1)[0] for item in args.var]
    nets = [item.split('=', 1)[1] for item in args.var]
    size = 1 << len(names)
    ones = (1 << size) - 1
    values = {}
    for index, net in enumerate(nets):
        if net not in drivers:
            sys.exit(f'no driver for {net}')
        mask = 0
        for combination in range(size):
            if combination >> index & 1:
                mask |= 1 << combination
        values[net] = mask
    compiled = {}

    def evaluate(net, stack=()):
        if net in values:
            return values[net]
        if net in ('1\'b0', '1\'b1'):
            return 0 if net.endswith('0') else ones
        driver = drivers.get(net)
        if driver is None or net in stack:
            values[net] = None
            return None
        instance, output = driver
        master, pins = instances[instance]
        sequential, outputs = cells[master]
        function = outputs.get(output)
        if sequential or function is None:
            values[net] = None
            return None
        scope = {'ONES': ones, 'ZERO': 0}
        for pin in re.findall(r'[A-Za-z_]\w*', function):
            if pin in scope:
                continue
            if pin not in pins:
                values[net] = None
                return None
            value = evaluate(pins[pin], stack + (net,))
            if value is None:
                values[net] = None
                return None
            scope[pin] = value
        if function not in compiled:
            compiled[function] = python_expression(function)
        values[net] = eval(compiled[function], {}, scope) & ones
        return values[net]

    for net in list(drivers):
        evaluate(net)

    scope = {name: values[net] for name, net in zip(names, nets)}
    lines = []
    for item in args.want:
        label, expression = item.split('=', 1)
        target = eval(expression, {}, dict(scope)) & ones
        found = [(net, '') for net, value in values.items() if value == target]
        found += [(net, 'inverted') for net, value in values.items() if value is not None and value == ones ^ target]
        print(f'{label}: {len(found)} nets')
        for net, sense in sorted(found):
            instance, output = drivers[net]
            print(f'  {net} {sense} from {instance} {instances[instance][0]}')
        true_nets = ' '.join('{' + net + '}' for net, sense in sorted(found) if not sense)
        lines.append(f'dict set found_nets {label} [list {true_nets}]')
    if args.tcl:
        with open(args.tcl, 'w') as channel:
            channel.write('# Written by eco/hold_all/find_nets.py from the release netlist\n')
            channel.write('set found_nets {}\n' + '\n'.join(lines) + '\n')
    missing = [line.split()[3] for line in lines if line.endswith('[list ]')]
    if missing:
        sys.exit('no net computes ' + ', '.join(missing))


if __name__ == '__main__':
    main()
