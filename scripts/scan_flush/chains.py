#!/usr/bin/env python3
"""Scan chains of a gate-level netlist, traced from scan_in to scan_out.

trace NETLIST... TOP   prints each chain of module TOP: length and inversions
report EXPECTED LOG    compares the traced chains with a flush simulation log
"""
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
SCAN_FLOP = re.compile(r"^SDFH")
PLAIN_FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
AND2 = re.compile(r"^AND2x")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}                  # name -> direction
        self.ranges = {}                 # vector name -> (msb, lsb)
        self.instances = {}              # name -> (cell, {pin: [bits]})
        self.loads = defaultdict(list)   # net -> [(instance, pin, bit)]
        self.aliases = defaultdict(list)  # assign right -> left

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]

    def output_bits(self):
        return {bit for name, direction in self.ports.items() if direction == "output" for bit in self.bits(name)}


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


def statements(text):
    statement = []
    for token in tokens(text):
        if token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)
            if token == "endmodule":
                yield statement
                statement = []


def expression(items, position, module):
    """Reads a net expression, returns ([bits], next position)."""
    token = items[position]
    if token == "{":
        bits = []
        position += 1
        while items[position] != "}":
            part, position = expression(items, position, module)
            bits.extend(part)
            if items[position] == ",":
                position += 1
        return bits, position + 1
    if re.match(r"\d+'", token):
        return [f"const:{token}"], position + 1
    if position + 3 < len(items) and items[position + 1] == "[" and items[position + 3] == "]":
        return [f"{token}[{items[position + 2]}]"], position + 4
    if position + 5 < len(items) and items[position + 1] == "[" and items[position + 3] == ":":
        msb, lsb = int(items[position + 2]), int(items[position + 4])
        step = -1 if msb >= lsb else 1
        return [f"{token}[{i}]" for i in range(msb, lsb + step, step)], position + 6
    return module.bits(token), position + 1


def parse(paths):
    modules = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error.strerror}")
        module = None
        for items in statements(text):
            if not items:
                continue
            head = items[0]
            if head == "module":
                module = Module(items[1])
                modules[module.name] = module
            elif head == "endmodule":
                module = None
            elif module is None:
                continue
            elif head in ("input", "output", "inout", "wire"):
                names = [item for item in items[1:] if item != ","]
                vector = None
                if names and names[0] == "[":
                    vector = (int(names[1]), int(names[3]))
                    names = names[5:]
                for name in names:
                    if head != "wire":
                        module.ports[name] = head
                    if vector:
                        module.ranges[name] = vector
            elif head == "assign":
                equal = items.index("=")
                left, _ = expression(items, 1, module)
                right, _ = expression(items, equal + 1, module)
                for left_bit, right_bit in zip(left, right):
                    module.aliases[right_bit].append(left_bit)
            elif len(items) > 2 and items[2] == "(":
                cell, name = items[0], items[1]
                pins = {}
                position = 3
                while position < len(items) and items[position] == ".":
                    pin = items[position + 1]
                    if items[position + 3] == ")":
                        bits, position = [], position + 4
                    else:
                        bits, position = expression(items, position + 3, module)
                        position += 1
                    pins[pin] = bits
                    if items[position] == ",":
                        position += 1
                module.instances[name] = (cell, pins)
                for pin, bits in pins.items():
                    for index, bit in enumerate(bits):
                        module.loads[bit].append((name, pin, len(bits) - 1 - index))
            else:
                raise NetlistError(f"{path}: unparsed statement in {module.name}: {' '.join(items[:8])}")
    return modules


def pin_net(module, instance, pin, bit=0):
    bits = module.instances[instance][1].get(pin, [])
    return bits[len(bits) - 1 - bit] if len(bits) > bit else None


def output_pin(cell):
    return "QN" if SCAN_FLOP.match(cell) else "Y"


def next_stages(module, modules, net, scan_outputs):
    """Scan stages reached from net through buffers and inverters: [(kind, target, inversions)]."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in scan_outputs:
            found.append(("out", net, inversions))
        for alias in module.aliases.get(net, []):
            pending.append((alias, inversions))
        for instance, pin, bit in module.loads.get(net, []):
            cell = module.instances[instance][0]
            if SCAN_FLOP.match(cell) and pin == "SI":
                found.append(("flop", instance, inversions))
            elif cell in modules and pin == "scan_in":
                found.append(("block", (instance, bit), inversions))
            elif pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)):
                driven = pin_net(module, instance, "Y")
                if driven:
                    pending.append((driven, inversions + (1 if INVERTER.match(cell) else 0)))
            elif pin in ("A", "B") and AND2.match(cell):
                # The top's scan-out gate passes the chain while scan_mode,
                # its other input, is 1. Any other AND ends the trace.
                other = pin_net(module, instance, "B" if pin == "A" else "A")
                driven = pin_net(module, instance, "Y")
                if driven and comes_from(module, other, "scan_mode"):
                    pending.append((driven, inversions))
    return found


def comes_from(module, net, port):
    """True when net is the port's, directly or through buffers."""
    for _ in range(16):
        if net == port:
            return True
        drivers = [instance for instance, (cell, pins) in module.instances.items()
                   if BUFFER.match(cell) and pin_net(module, instance, "Y") == net]
        if len(drivers) != 1:
            return False
        net = pin_net(module, drivers[0], "A")
    return False


def trace(modules, name, cache=None):
    """Chains of module name: {scan_in bit: (scan_out bit, flops, inversions, members) or an error}."""
    cache = {} if cache is None else cache
    if name in cache:
        return cache[name]
    module = modules.get(name)
    if module is None:
        raise NetlistError(f"no module {name} in the netlists")
    chains = {}
    for start in module.bits("scan_in"):
        try:
            chains[start] = trace_chain(modules, module, start, cache)
        except NetlistError as error:
            chains[start] = str(error)
    cache[name] = chains
    return chains


def trace_chain(modules, module, start, cache):
    scan_outputs = {bit for bit in module.output_bits() if bit.startswith("scan_out[")}
    net, flops, inversions, members = start, 0, 0, set()
    while True:
        stages = next_stages(module, modules, net, scan_outputs)
        if len(stages) != 1:
            what = "is open" if not stages else f"forks to {len(stages)} stages"
            raise NetlistError(f"{what} after {flops} flops (net {net})")
        kind, target, extra = stages[0]
        inversions += extra
        if kind == "out":
            return target, flops, inversions, members
        if kind == "flop":
            if target in members:
                raise NetlistError(f"loops at {target}")
            members.add(target)
            flops += 1
            inversions += 1
            net = pin_net(module, target, "QN")
        else:
            instance, bit = target
            cell = module.instances[instance][0]
            inner = trace(modules, cell, cache)[f"scan_in[{bit}]"]
            if isinstance(inner, str):
                raise NetlistError(f"{instance} chain {bit} {inner}")
            inner_out = int(inner[0][len("scan_out["):-1])
            flops += inner[1]
            inversions += inner[2]
            members.add((instance, inner_out))
            net = pin_net(module, instance, "scan_out", inner_out)
        if net is None:
            raise NetlistError(f"ends at an open output after {flops} flops")


def flop_counts(module):
    scan = sum(1 for cell, _ in module.instances.values() if SCAN_FLOP.match(cell))
    plain = sorted(instance for instance, (cell, _) in module.instances.items()
                   if PLAIN_FLOP.match(cell) and not SCAN_FLOP.match(cell))
    return scan, plain


def command_trace(paths, top):
    modules = parse(paths)
    chains = trace(modules, top)
    scan, plain = flop_counts(modules[top])
    on_chains = sum(1 for chain in chains.values() if not isinstance(chain, str)
                    for member in chain[3] if isinstance(member, str))
    print(f"module {top} scan_flops {scan} on_chains {on_chains} plain_flops {len(plain)}")
    for instance in plain:
        print(f"plain {instance}")
    for start, chain in sorted(chains.items(), key=lambda item: int(item[0][8:-1])):
        if isinstance(chain, str):
            print(f"chain {start[8:-1]} error {chain}")
        else:
            end, flops, inversions, _ = chain
            print(f"chain {start[8:-1]} out {end[9:-1]} length {flops} inversions {inversions}")
    return 0


def command_report(expected_path, log_path):
    expected = {}
    counts = []
    level = None
    for line in open(expected_path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "plain":
            counts[-1][3].append(fields[1])
        elif fields[0] == "level":
            level = fields[1]
        elif fields[0] == "module":
            counts.append((fields[1], int(fields[3]), int(fields[5]), []))
        elif fields[0] == "chain" and fields[2] == "error":
            expected[(level, int(fields[1]))] = " ".join(fields[3:])
        elif fields[0] == "chain":
            expected[(level, int(fields[1]))] = (int(fields[3]), int(fields[5]), int(fields[7]))
        else:
            raise NetlistError(f"unparsed chain line: {line.strip()}")

    measured = {}
    finished = set()
    for line in open(log_path):
        match = re.match(r"flush (\w+) chain (\d+) out (\d+) length (-?\d+) inverted (\w) pattern (\w+)$", line.strip())
        if match:
            level, chain, out, length, inverted, pattern = match.groups()
            if (level, int(chain)) in measured:
                pattern = "duplicate"
            measured[(level, int(chain))] = (int(out), int(length), inverted, pattern)
        elif line.startswith("flush done "):
            finished.add(line.split()[2])
        elif line.startswith("flush"):
            raise NetlistError(f"unparsed simulation line: {line.strip()}")

    failures = 0
    print(f"{'level':6} {'chain':>5} {'netlist':>8} {'shifted':>8}  {'polarity':9} result")
    for key in sorted(expected, key=lambda key: (key[0] != "part", key[1])):
        level, chain = key
        if level not in finished:
            print(f"{level:6} {chain:5} {'':>8} {'':>8}  {'':9} FAIL (simulation did not finish)")
            failures += 1
            continue
        sim_out, sim_length, inverted, pattern = measured.get(key, (None, -1, "-", "missing"))
        if isinstance(expected[key], str):
            print(f"{level:6} {chain:5} {'-':>8} {sim_length:8}  {'-':9} FAIL (netlist: {expected[key]})")
            failures += 1
            continue
        out, length, inversions = expected[key]
        polarity = "inverted" if inversions % 2 else "true"
        problems = []
        if sim_length < 0:
            problems.append(f"pattern {pattern}")
        else:
            if pattern != "ok":
                problems.append(f"pattern {pattern}")
            if sim_out != out:
                problems.append(f"arrives at scan_out[{sim_out}], netlist says {out}")
            if sim_length != length:
                problems.append("length")
            if inverted != str(inversions % 2):
                problems.append("polarity")
        result = "pass" if not problems else "FAIL (" + ", ".join(problems) + ")"
        failures += bool(problems)
        print(f"{level:6} {chain:5} {length:8} {sim_length:8}  {polarity:9} {result}")
    for key in sorted(set(measured) - set(expected)):
        print(f"{key[0]:6} {key[1]:5} FAIL (shifted, but not traced in the netlist)")
        failures += 1
    for name, scan, on_chains, plain in counts:
        line = f"{name}: {scan} scan flops, {on_chains} on its own chains, {len(plain)} plain flops"
        if plain:
            line += f" ({', '.join(plain[:4])}{', ...' if len(plain) > 4 else ''})"
        if on_chains != scan:
            line += f", FAIL ({scan - on_chains} scan flops on no chain)"
            failures += 1
        print(line)
    return failures


def main(arguments):
    try:
        if len(arguments) >= 3 and arguments[0] == "trace":
            return command_trace(arguments[1:-1], arguments[-1])
        if len(arguments) == 3 and arguments[0] == "report":
            failures = command_report(arguments[1], arguments[2])
            print("SCAN FLUSH PASS" if failures == 0 else "SCAN FLUSH FAIL")
            return 1 if failures else 0
    except (NetlistError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"scan chains: {type(error).__name__}: {error}")
        print("SCAN FLUSH FAIL")
        return 1
    print(__doc__.strip())
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
