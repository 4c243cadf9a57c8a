#!/usr/bin/env python3
# ============================================================================
# seed_state.py : power-up values for the flops of a netlist
# ============================================================================
"""Give every register of a Yosys Verilog netlist a known power-up value.

Values are random from the seed, except those named with --set
MODULE:REGISTER=BIT, which hold BIT in every bit. MODULE is the module name
before the first '$' of the netlist's unique name. A name that matches no
register is an error, because the start it describes would not be formed.
"""

import argparse
import random
import re
import sys

MODULE = re.compile(r'^module\s+\\?([^\s($]+)')
REGISTER = re.compile(r'^(\s*reg\s+)(\[(-?\d+):(-?\d+)\]\s+)?(\\\S+ |[A-Za-z_][\w$]*)\s*'
                      r'(\[(-?\d+):(-?\d+)\])?\s*;\s*$')


def width(high, low):
    if high is None:
        return 1
    return abs(int(high) - int(low)) + 1


def value(bits, draw, fixed):
    number = ((1 << bits) - 1) * fixed if fixed is not None else draw.getrandbits(bits)
    return "%d'h%x" % (bits, number)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('netlist')
    parser.add_argument('output')
    parser.add_argument('--seed', type=int, required=True)
    parser.add_argument('--set', action='append', default=[], metavar='MODULE:REGISTER=BIT')
    args = parser.parse_args()

    named = {}
    for item in args.set:
        match = re.fullmatch(r'(\w+):(\w+)=([01])', item)
        if not match:
            sys.exit('seed_state: bad --set %s' % item)
        named[(match.group(1), match.group(2))] = int(match.group(3))
    found = set()

    draw = random.Random(args.seed)
    module = None
    seeded = 0
    with open(args.netlist) as source, open(args.output, 'w') as target:
        for line in source:
            match = MODULE.match(line)
            if match:
                module = match.group(1)
            match = REGISTER.match(line)
            if not match or 'proc_rom' in match.group(5):
                target.write(line)
                continue

            name = match.group(5)
            key = (module, name.strip().lstrip('\\'))
            fixed = named.get(key)
            if fixed is not None:
                found.add(key)
            bits = width(match.group(3), match.group(4))
            seeded += 1

            # Vectors take an initializer, arrays an initial block
            if match.group(6) is None:
                target.write('%s%s%s = %s;\n' % (match.group(1), match.group(2) or '', name,
                                                  value(bits, draw, fixed)))
                continue
            target.write(line)
            first, last = sorted((int(match.group(7)), int(match.group(8))))
            target.write('  initial begin\n')
            for index in range(first, last + 1):
                target.write('    %s[%d] = %s;\n' % (name if name.endswith(' ') else name + ' ',
                                                   index, value(bits, draw, fixed)))
            target.write('  end\n')

    missing = sorted(set(named) - found)
    if missing:
        sys.exit('seed_state: no register %s' % ', '.join('%s:%s' % key for key in missing))
    print('seeded %d registers from seed %d, %d named' % (seeded, args.seed, len(found)))


if __name__ == '__main__':
    main()
