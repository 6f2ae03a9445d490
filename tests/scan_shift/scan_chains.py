#!/usr/bin/env python3
"""Scan chains of a gate-level netlist: trace, testbench wrapper, shift check and bad cases."""

import argparse
import os
import re
import sys

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []          # (name, direction, msb, lsb or None)
        self.widths = {}         # declared buses
        self.instances = {}      # name: (master, {pin: [net bits, lsb first]})
        self.assigns = []        # (left bits, right bits)

    def port_bits(self, direction):
        bits = []
        for name, kind, msb, lsb in self.ports:
            if kind != direction:
                continue
            if msb is None:
                bits.append(name)
            else:
                step = 1 if lsb <= msb else -1
                bits.extend(f"{name}[{index}]" for index in range(lsb, msb + step, step))
        return bits


def read_netlist(path):
    with open(path) as handle:
        text = COMMENT.sub(" ", handle.read())
    tokens = TOKEN.findall(text)
    modules = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        module = Module(tokens[position + 1])
        position = skip_statement(tokens, position)
        while tokens[position] != "endmodule":
            end = skip_statement(tokens, position)
            read_statement(module, tokens[position:end - 1])
            position = end
        modules[module.name] = module
        position += 1
    return modules


def skip_statement(tokens, position):
    while tokens[position] != ";":
        position += 1
    return position + 1


def read_range(tokens, position):
    if position < len(tokens) and tokens[position] == "[":
        close = tokens.index("]", position)
        if close - position == 4 and tokens[position + 2] == ":":
            return int(tokens[position + 1]), int(tokens[position + 3]), close + 1
    return None, None, position


def read_statement(module, tokens):
    if not tokens:
        return
    head = tokens[0]
    if head in ("input", "output", "inout", "wire"):
        position = 1
        if tokens[position] in ("wire", "logic", "reg"):
            position += 1
        msb, lsb, position = read_range(tokens, position)
        names = [token for token in tokens[position:] if token != ","]
        for name in names:
            if msb is not None:
                module.widths[name] = (msb, lsb)
            if head != "wire":
                module.ports.append((name, head, msb, lsb))
        return
    if head == "assign":
        equals = tokens.index("=")
        module.assigns.append((expand(module, tokens[1:equals]), expand(module, tokens[equals + 1:])))
        return
    master, name = tokens[0], tokens[1]
    pins = {}
    position = 3
    while position < len(tokens) - 1:
        if tokens[position] == ".":
            pin = tokens[position + 1]
            depth = 0
            start = position + 3
            position = start
            while True:
                if tokens[position] == "(":
                    depth += 1
                elif tokens[position] == ")":
                    if depth == 0:
                        break
                    depth -= 1
                position += 1
            pins[pin] = expand(module, tokens[start:position])
        position += 1
    module.instances[name] = (master, pins)


def expand(module, tokens):
    """Bits of an expression, lsb first. Constants become 'const'."""
    if not tokens:
        return []
    if tokens[0] == "{":
        parts = []
        depth = 0
        current = []
        for token in tokens[1:-1]:
            if token in "{":
                depth += 1
            elif token == "}":
                depth -= 1
            if token == "," and depth == 0:
                parts.append(current)
                current = []
            else:
                current.append(token)
        parts.append(current)
        bits = []
        for part in reversed(parts):
            bits.extend(expand(module, part))
        return bits
    if "'" in tokens[0]:
        size = tokens[0].split("'")[0]
        return ["const"] * (int(size) if size else 1)
    name = tokens[0]
    msb, lsb, _ = read_range(tokens, 1)
    if msb is None and len(tokens) == 4 and tokens[1] == "[":
        return [f"{name}[{tokens[2]}]"]
    if msb is None:
        if name in module.widths:
            msb, lsb = module.widths[name]
        else:
            return [name]
    step = 1 if lsb <= msb else -1
    return [f"{name}[{index}]" for index in range(lsb, msb + step, step)]


def pin_bits(pins, pin):
    """The net of each bit of a pin, as pin[index] for a bus pin."""
    bits = pins[pin]
    if len(bits) == 1:
        return {pin: bits[0]}
    return {f"{pin}[{index}]": net for index, net in enumerate(bits)}


def read_block_chains(path):
    """Chains of a lower-level block, from its own trace: index to (length, inverting)."""
    chains = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0] == "#":
                continue
            if fields[4] != "ok":
                sys.exit(f"scan_chains: block chain {fields[0]} in {path} is {fields[4]}")
            chains[int(fields[0])] = (int(fields[2]), int(fields[3]))
    return chains


def trace(arguments):
    modules = read_netlist(arguments.netlist)
    module = modules.get(arguments.top)
    if module is None:
        sys.exit(f"scan_chains: no module {arguments.top} in {arguments.netlist}")
    blocks = {}
    for entry in arguments.block or []:
        master, path = entry.split("=", 1)
        blocks[master] = read_block_chains(path)

    # the net on every pin, and the pins on every net
    loads = {}
    output_of = {}
    for name, (master, pins) in module.instances.items():
        for pin in pins:
            for bit, net in pin_bits(pins, pin).items():
                loads.setdefault(net, []).append((name, bit))
                output_of[(name, bit)] = net
    for left, right in module.assigns:
        for target, source in zip(left, right):
            loads.setdefault(source, []).append(("assign", target))
    outputs = set(bit for bit in module.port_bits("output") if bit.startswith("scan_out["))

    def endpoints(net):
        """Scan loads reached from a net through buffers and inverters, with their inversions."""
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            current, inverted = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in outputs:
                found.append(("port", current, inverted))
            for name, pin in loads.get(current, []):
                if name == "assign":
                    stack.append((pin, inverted))
                    continue
                master = module.instances[name][0]
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", name, inverted))
                elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                    if (name, "Y") in output_of:
                        stack.append((output_of[(name, "Y")], inverted + bool(INVERTER.match(master))))
                elif master in blocks and pin.startswith("scan_in["):
                    found.append(("block", (name, int(pin[8:-1])), inverted))
        return found

    inputs = [bit for bit in module.port_bits("input") if bit.startswith("scan_in[")]
    inputs.sort(key=lambda bit: int(bit[8:-1]))
    chained = set()
    rows = []
    orders = []
    for port in inputs:
        chain = int(port[8:-1])
        length = 0
        inverted = 0
        status = "ok"
        route = []
        order = []
        net = port
        while True:
            found = endpoints(net)
            if len(found) != 1:
                status = "open" if not found else "forked"
                route.append(f"at net {net}")
                break
            kind, target, inversions = found[0]
            inverted += inversions
            if kind == "port":
                if target != f"scan_out[{chain}]":
                    status = "crossed"
                    route.append(f"ends at {target}")
                break
            if kind == "flop":
                if target in chained:
                    status = "looped"
                    route.append(f"at {target}")
                    break
                chained.add(target)
                order.append(target)
                length += 1
                inverted += 1
                net = output_of.get((target, "QN"))
                if net is None:
                    status = "open"
                    route.append(f"QN of {target} unconnected")
                    break
                continue
            name, index = target
            block_length, block_inverted = blocks[module.instances[name][0]][index]
            length += block_length
            inverted += block_inverted
            route.append(f"{name}:{index}")
            order.append(f"{name}:scan_in[{index}]")
            net = output_of.get((name, f"scan_out[{index}]"))
            if net is None:
                status = "open"
                route.append(f"scan_out[{index}] of {name} unconnected")
                break
        rows.append((chain, port, length, inverted % 2, status, " ".join(route)))
        orders.append((chain, order))

    flops = [name for name, (master, _) in module.instances.items() if SCAN_FLOP.match(master)]
    unchained = [name for name in flops if name not in chained]

    with open(arguments.output, "w") as handle:
        handle.write("# chain scan_in length inverting status route\n")
        for row in rows:
            handle.write("{} {} {} {} {} {}\n".format(*row).rstrip() + "\n")
    if arguments.order:
        with open(arguments.order, "w") as handle:
            for chain, order in orders:
                handle.write(f"chain {chain}\n")
                handle.write("".join(f"  {name}\n" for name in order))

    if not rows:
        print(f"TRACE FAIL: no scan_in ports on {arguments.top}")
        return 1
    broken = [row for row in rows if row[4] != "ok"]
    print(f"trace {arguments.top}: {len(rows)} chains, {len(chained)} of {len(flops)} scan flops chained, "
          f"lengths {min(row[2] for row in rows)} to {max(row[2] for row in rows)}")
    for row in broken:
        print(f"  chain {row[0]} {row[4]}: {row[5]}")
    for name in unchained[:10]:
        print(f"  not on a chain: {name}")
    if broken or unchained:
        print(f"TRACE FAIL: {len(broken)} broken chains, {len(unchained)} scan flops off the chains")
        return 1
    return 0


def wrapper(arguments):
    """The level wrapped for the testbench: every clock on the shift clock, shift mode held."""
    module = read_netlist(arguments.netlist)[arguments.top]
    widths = dict((name, (msb, lsb)) for name, _, msb, lsb in module.ports)
    chains = widths["scan_in"][0] - widths["scan_in"][1] + 1
    lines = [
        "package scan_shift_level;",
        f"  localparam int CHAINS = {chains};",
        "endpackage",
        "",
        "module scan_shift_dut (",
        "  input  logic                shift_clock,",
        f"  input  logic [{chains - 1}:0] scan_in,",
        f"  output logic [{chains - 1}:0] scan_out",
        ");",
        "",
        f"  {arguments.top} level (",
    ]
    connections = []
    for name, direction, msb, lsb in module.ports:
        if name in ("scan_in", "scan_out"):
            value = name
        elif direction == "output":
            value = ""
        elif name == "clk" or name.endswith("_clk"):
            value = "shift_clock"
        elif name in ("scan_en", "test_mode") or name.endswith("rst_n"):
            value = "1'b1"
        else:
            value = "'0"
        connections.append(f"    .{name} ({value})")
    lines.append(",\n".join(connections))
    lines += ["  );", "", "endmodule", ""]
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines))
    return 0


def read_shift_log(path):
    header = {}
    samples = []
    if not os.path.exists(path):
        return header, samples
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "#":
                header.update(field.split("=", 1) for field in fields[1:] if "=" in field)
                continue
            samples.append((fields[0], fields[1]))
    return header, samples


def bit_of(word, index):
    """Bit index of a binary word as 0, 1 or None where the simulator showed x or z."""
    digit = word[len(word) - 1 - index]
    return int(digit) if digit in "01" else None


def check(arguments):
    rows = []
    with open(arguments.chains) as handle:
        for line in handle:
            fields = line.split(maxsplit=5)
            if fields and fields[0] != "#":
                rows.append(fields)
    header, samples = read_shift_log(arguments.log)
    if not samples or header.get("end") != "done":
        print(f"SCAN SHIFT FAIL: the simulation did not finish ({arguments.log})")
        return 1
    cycles = len(samples)

    report = ["chain  scan_in       length  inverting  compared  result"]
    failed = 0
    for chain_text, port, length_text, inverted_text, status, *route in rows:
        chain, length, inverted = int(chain_text), int(length_text), int(inverted_text)
        stream_in = [bit_of(word, chain) for word, _ in samples]
        stream_out = [bit_of(word, chain) for _, word in samples]
        compared = cycles - length
        if status != "ok":
            result = f"FAIL, chain {status} {route[0] if route else ''}".rstrip()
        elif compared < length + arguments.margin:
            result = f"FAIL, only {compared} cycles after the chain"
        else:
            seen = stream_out[length:]
            unknown = seen.count(None)
            errors = sum(bit is None or bit != sent ^ inverted for bit, sent in zip(seen, stream_in))
            if errors == 0:
                result = "PASS"
            else:
                result = (f"FAIL, {errors} bits differ ({unknown} unknown), "
                          f"{observed(stream_in, stream_out, arguments.margin)}")
        if result != "PASS":
            failed += 1
        shown = compared if status == "ok" else "-"
        report.append(f"{chain:>5}  {port:<12}  {length:>6}  {'yes' if inverted else 'no':>9}  "
                      f"{shown:>8}  {result}")
    verdict = "PASS" if failed == 0 and rows else "FAIL"
    report.append(f"SCAN SHIFT {verdict}: {len(rows) - failed} of {len(rows)} chains, {cycles} shift cycles, "
                  f"seed {header.get('seed', '?')}")
    text = "\n".join(report) + "\n"
    sys.stdout.write(text)
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(text)
    return 0 if verdict == "PASS" else 1


def observed(stream_in, stream_out, margin):
    """The delay and polarity that the simulated chain shows, if any."""
    cycles = len(stream_in)
    for delay in range(cycles - margin):
        for inverted in (0, 1):
            if all(stream_in[step] is not None and stream_out[step + delay] == stream_in[step] ^ inverted
                   for step in range(cycles - delay)):
                return f"the output follows with length {delay}, {'inverted' if inverted else 'not inverted'}"
    return "no length fits"


def break_chain(arguments):
    """A copy of the netlist with one pin of one chained flop tied low."""
    order = {}
    chain = None
    with open(arguments.order) as handle:
        for line in handle:
            if line.startswith("chain "):
                chain = int(line.split()[1])
                order[chain] = []
            elif line.strip():
                order[chain].append(line.strip())
    position = arguments.position
    while arguments.contains and arguments.contains not in order[arguments.chain][position]:
        position += 1
    flop = order[arguments.chain][position]
    with open(arguments.netlist) as handle:
        text = handle.read()
    target, pin = flop, arguments.pin
    if pin == "gate":
        target, pin = clock_gate_of(text, flop), "SE"
    start = re.search(r"\s" + re.escape(target) + r"\s*\(", text)
    if start is None:
        sys.exit(f"scan_chains: no instance {target}")
    end = text.index(";", start.end())
    statement, count = re.subn(r"\." + pin + r"\([^)]*\)", f".{pin}(1'b0)", text[start.start():end])
    if count != 1:
        sys.exit(f"scan_chains: {target} has no pin {pin}")
    with open(arguments.output, "w") as handle:
        handle.write(text[:start.start()] + statement + text[end:])
    print(f"break: {pin} of {target}, for flop {position} of chain {arguments.chain}, tied low")
    return 0


def clock_gate_of(text, flop):
    """The clock gate that clocks a flop, back through clock buffers."""
    start = re.search(r"\s" + re.escape(flop) + r"\s*\(", text)
    if start is None:
        sys.exit(f"scan_chains: no instance {flop}")
    net = re.search(r"\.CLK\(([^)]*)\)", text[start.end():text.index(";", start.end())]).group(1).strip()
    for _ in range(40):
        driver = re.search(r"(\w+)\s+(\\\S+|\S+)\s*\(([^;]*?)\.(GCLK|Y)\(" + re.escape(net) + r"\)", text)
        if driver is None:
            break
        master, name = driver.group(1), driver.group(2)
        statement = text[driver.start():text.index(";", driver.start())]
        if master.startswith("ICG"):
            return name
        if not BUFFER.match(master) and not re.match(r"^CKBUF", master):
            break
        net = re.search(r"\.A\(([^)]*)\)", statement).group(1).strip()
    sys.exit(f"scan_chains: no clock gate clocks {flop}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("trace", help="length and polarity of each chain")
    command.add_argument("netlist")
    command.add_argument("--top", required=True)
    command.add_argument("--block", action="append", help="MASTER=CHAINS of a lower level")
    command.add_argument("--order", help="also write the flops of each chain in shift order")
    command.add_argument("-o", "--output", required=True)
    command.set_defaults(run=trace)

    command = commands.add_parser("wrapper", help="the level wrapped for the testbench")
    command.add_argument("netlist")
    command.add_argument("--top", required=True)
    command.add_argument("-o", "--output", required=True)
    command.set_defaults(run=wrapper)

    command = commands.add_parser("check", help="compare the simulated shift with the trace")
    command.add_argument("chains")
    command.add_argument("log")
    command.add_argument("--margin", type=int, default=64)
    command.add_argument("--report")
    command.set_defaults(run=check)

    command = commands.add_parser("break", help="tie one pin of one chained flop, or of its clock gate, low")
    command.add_argument("netlist")
    command.add_argument("order")
    command.add_argument("--chain", type=int, required=True)
    command.add_argument("--position", type=int, required=True)
    command.add_argument("--pin", choices=("SE", "SI", "gate"), required=True,
                         help="gate: the test pin of the clock gate that clocks the flop")
    command.add_argument("--contains", help="the first flop from --position on whose name holds this")
    command.add_argument("-o", "--output", required=True)
    command.set_defaults(run=break_chain)

    arguments = parser.parse_args()
    sys.exit(arguments.run(arguments))


if __name__ == "__main__":
    main()
