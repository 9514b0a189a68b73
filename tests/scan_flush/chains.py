#!/usr/bin/env python3
import argparse
import re
import sys

CHAINS = 11
FLUSH_BITS = 64  # 0011 repeated, ahead of the pseudo-random part
PATTERN_BITS = 256  # bits seen at the output of the longest chain
OWNERS = {  # by bit of caf_top's scan ports
    0: "u_part0", 1: "u_part0", 2: "u_part1", 3: "u_part1",
    4: "u_part2", 5: "u_part2", 6: "u_part3", 7: "u_part3",
    8: "top clk", 9: "top clk", 10: "top hclk"}


class TraceError(Exception):
    pass


# LIBERTY
# Only what the trace needs: every cell's pin directions and output
# functions, at the cell's own level (the test_cell group of a scan flop
# repeats the pins).
LIBERTY_TOKEN = re.compile(
    r'/\*.*?\*/'
    r'|(?P<group>\w+)\s*\((?P<args>[^)]*)\)\s*\{'
    r'|(?P<attr>\w+)\s*:\s*(?P<value>"[^"]*"|[^;{}]*?)\s*;'
    r'|(?P<complex>\w+)\s*\([^)]*\)\s*;'
    r'|(?P<close>\})', re.S)


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        stack = []
        cell = pin = None
        for match in LIBERTY_TOKEN.finditer(text):
            if match.group("group"):
                kind = match.group("group")
                name = match.group("args").strip().strip('"')
                stack.append(kind)
                if kind == "cell" and len(stack) == 2:
                    cell = cells.setdefault(name, {"pins": {}, "ff": None})
                elif cell is not None and len(stack) == 3:
                    if kind == "pin":
                        pin = cell["pins"].setdefault(name, {})
                    elif kind in ("ff", "latch"):
                        cell["ff"] = [part.strip() for part in name.split(",")]
            elif match.group("attr") and pin is not None and len(stack) == 3:
                pin[match.group("attr")] = match.group("value").strip('"').strip()
            elif match.group("close"):
                if not stack:
                    raise TraceError(f"{path}: unbalanced braces")
                kind = stack.pop()
                if len(stack) == 2 and kind == "pin":
                    pin = None
                if len(stack) == 1 and kind == "cell":
                    cell = None
    return cells


def classify(cells):
    """Buffers and inverters as (input, output, inverting); scan flops as
    their outputs with the polarity of each."""
    passes, flops = {}, {}
    for name, cell in cells.items():
        inputs = [pin for pin, attrs in cell["pins"].items() if attrs.get("direction") == "input"]
        outputs = [pin for pin, attrs in cell["pins"].items() if attrs.get("direction") == "output"]
        if cell["ff"] and "SCD" in inputs:
            state, state_n = cell["ff"][0], cell["ff"][1]
            flops[name] = {}
            for pin in outputs:
                function = cell["pins"][pin].get("function", "").replace(" ", "")
                if function in (state, f"({state})", f"!{state_n}"):
                    flops[name][pin] = 0
                elif function in (state_n, f"({state_n})", f"!{state}"):
                    flops[name][pin] = 1
            continue
        if cell["ff"] or len(inputs) != 1 or len(outputs) != 1:
            continue
        function = cell["pins"][outputs[0]].get("function", "").replace(" ", "")
        source = inputs[0]
        if function in (source, f"({source})"):
            passes[name] = (source, outputs[0], 0)
        elif function in (f"!{source}", f"!({source})", f"({source})'", f"{source}'"):
            passes[name] = (source, outputs[0], 1)
    return passes, flops


# NETLIST
# Structural Verilog as written by OpenROAD: instances with named
# connections, assigns, escaped names and bit or part selects.
VERILOG_TOKEN = re.compile(
    r"(?P<space>\s+|//[^\n]*|/\*.*?\*/)"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<name>[A-Za-z_][\w$]*)"
    r"|(?P<punct>[()\[\]{}.,;:=#])"
    r"|(?P<other>.)", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.ranges = {}
        self.instances = {}  # name -> (master, {pin: [nets, msb first]})
        self.assigns = []  # (lhs nets, rhs nets)


def tokens(text, path):
    for match in VERILOG_TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "other":
            line = text.count("\n", 0, match.start()) + 1
            raise TraceError(f"{path}:{line}: unexpected '{match.group()}'")
        value = match.group()
        if kind == "escaped":
            kind, value = "name", value[1:]
        yield kind, value


def read_verilog(path, modules):
    with open(path) as handle:
        stream = list(tokens(handle.read(), path))
    position = 0

    def peek():
        return stream[position][1] if position < len(stream) else None

    def take(expected=None):
        nonlocal position
        if position >= len(stream):
            raise TraceError(f"{path}: unexpected end of file")
        value = stream[position][1]
        if expected is not None and value != expected:
            raise TraceError(f"{path}: expected '{expected}', found '{value}' (token {position})")
        position += 1
        return value

    def bits(module, name):
        if name in module.ranges:
            msb, lsb = module.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def expression(module):
        # Nets of an expression, msb first; constants become "1'b0" style
        # names that no driver has.
        value = peek()
        if value == "{":
            take("{")
            nets = []
            while True:
                nets += expression(module)
                if take() == "}":
                    return nets
        name = take()
        if name[0].isdigit():
            return [f"const:{name}"]
        if peek() == "[":
            take("[")
            high = int(take())
            if peek() == ":":
                take(":")
                low = int(take())
                take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            take("]")
            return [f"{name}[{high}]"]
        return bits(module, name)

    while position < len(stream):
        take("module")
        module = Module(take())
        if peek() == "(":
            take("(")
            while take() != ")":
                pass
        take(";")
        while peek() != "endmodule":
            word = take()
            if word in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
                span = None
                if peek() == "[":
                    take("[")
                    high = int(take())
                    take(":")
                    low = int(take())
                    take("]")
                    span = (high, low)
                while True:
                    name = take()
                    if word in ("input", "output", "inout"):
                        module.directions[name] = word
                    if span:
                        module.ranges[name] = span
                    if take() == ";":
                        break
            elif word == "assign":
                lhs = expression(module)
                take("=")
                rhs = expression(module)
                take(";")
                if len(lhs) != len(rhs):
                    raise TraceError(f"{path}: assign of {len(rhs)} bits to {len(lhs)}")
                module.assigns.append((lhs, rhs))
            elif word in ("specify", "initial", "always", "parameter", "localparam", "defparam"):
                raise TraceError(f"{path}: '{word}' in a gate-level netlist ({module.name})")
            else:
                master = word
                if peek() == "#":
                    raise TraceError(f"{path}: parameterized instance of {master}")
                instance = take()
                take("(")
                pins = {}
                while peek() != ")":
                    if take() == ",":
                        continue
                    pin = take()
                    take("(")
                    pins[pin] = expression(module) if peek() != ")" else []
                    take(")")
                take(")")
                take(";")
                module.instances[instance] = (master, pins)
        take("endmodule")
        modules[module.name] = module


# TRACE
class Tracer:
    def __init__(self, modules, passes, flops):
        self.modules = modules
        self.passes = passes
        self.flops = flops
        self.loads = {}
        self.cache = {}

    def loads_of(self, module):
        if module.name not in self.loads:
            loads = {}
            for name, (master, pins) in module.instances.items():
                for pin, nets in pins.items():
                    child = self.modules.get(master)
                    if child is None or pin not in child.ranges:
                        for net in nets:
                            loads.setdefault(net, []).append((name, master, pin))
                        continue
                    high, low = child.ranges[pin]
                    step = -1 if high >= low else 1
                    for net, bit in zip(nets, range(high, low + step, step)):
                        loads.setdefault(net, []).append((name, master, f"{pin}[{bit}]"))
            for lhs, rhs in module.assigns:
                for target, source in zip(lhs, rhs):
                    loads.setdefault(source, []).append((None, "assign", target))
            self.loads[module.name] = loads
        return self.loads[module.name]

    def next_links(self, module, net):
        """Scan inputs reached from a net through buffers, inverters and
        assigns: flop SCD pins, a child's scan_in bit or this module's
        scan_out bit, each with its polarity."""
        loads = self.loads_of(module)
        found, seen = [], set()
        pending = [(net, 0)]
        while pending:
            net, parity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net.startswith("scan_out[") and module.directions.get("scan_out") == "output":
                found.append(("out", net, parity))
            for instance, master, pin in loads.get(net, []):
                if master == "assign":
                    pending.append((pin, parity))
                elif master in self.flops:
                    if pin == "SCD":
                        found.append(("flop", instance, parity))
                elif master in self.passes:
                    source, target, inverting = self.passes[master]
                    if pin == source:
                        output = module.instances[instance][1].get(target, [])
                        if len(output) == 1:
                            pending.append((output[0], parity ^ inverting))
                elif master in self.modules and pin.startswith("scan_in["):
                    found.append(("child", (instance, master, pin), parity))
        return found

    def trace(self, module_name, start):
        """Flops from a scan_in bit to the scan_out bit it reaches, as
        (flop names, output polarity, scan_out bit)."""
        key = (module_name, start)
        if key in self.cache:
            return self.cache[key]
        module = self.modules[module_name]
        chain, parity, net = [], 0, start
        visited = set()
        while True:
            links = self.next_links(module, net)
            where = f"{module_name}: net {net}" + (f" (after {chain[-1]})" if chain else " (the scan input)")
            if not links:
                raise TraceError(f"{where} reaches no scan input or scan_out, the chain is cut")
            if len(links) > 1:
                names = ", ".join(str(link[1]) for link in links)
                raise TraceError(f"{where} reaches {len(links)} scan inputs: {names}")
            kind, what, polarity = links[0]
            parity ^= polarity
            if kind == "out":
                self.cache[key] = (chain, parity, what)
                return self.cache[key]
            if kind == "flop":
                if what in visited:
                    raise TraceError(f"{where} loops back to {what}")
                visited.add(what)
                chain.append(what)
                master, pins = module.instances[what]
                outputs = []
                for pin, polarity in self.flops[master].items():
                    nets = pins.get(pin, [])
                    if nets and self.next_links(module, nets[0]):
                        outputs.append((nets[0], polarity))
                if not outputs:
                    raise TraceError(f"{module_name}: cut after {what}, whose outputs reach no scan input or scan_out")
                if len(outputs) > 1:
                    raise TraceError(f"{module_name}: {what} feeds scan inputs from {len(outputs)} outputs")
                net, polarity = outputs[0]
                parity ^= polarity
            else:
                instance, master, pin = what
                if (module_name, instance) in visited:
                    raise TraceError(f"{where} enters {instance} twice")
                visited.add((module_name, instance))
                inner, inner_parity, exit_bit = self.trace(master, pin)
                chain += [f"{instance}/{flop}" for flop in inner]
                parity ^= inner_parity
                net = self.port_net(module, instance, exit_bit)

    def port_net(self, module, instance, bit):
        master, pins = module.instances[instance]
        name, index = re.fullmatch(r"(\w+)\[(\d+)\]", bit).groups()
        nets = pins.get(name, [])
        child = self.modules[master]
        high, low = child.ranges.get(name, (0, 0))
        offset = high - int(index) if high >= low else int(index) - high
        if not 0 <= offset < len(nets):
            raise TraceError(f"{module.name}: {instance}.{bit} is not connected")
        return nets[offset]


def trace_command(args):
    cells = read_liberty(args.liberty)
    passes, flops = classify(cells)
    if not flops:
        raise TraceError("no scan flop in the Liberty files")
    modules = {}
    for path in args.netlist:
        read_verilog(path, modules)
    if args.top not in modules:
        raise TraceError(f"module {args.top} not in the netlists")

    # Masters that are neither modules nor Liberty cells need a model.
    unknown = set()
    for module in modules.values():
        for master, _ in module.instances.values():
            if master not in modules and master not in cells:
                unknown.add(master)
    with open(args.unknown, "w") as handle:
        handle.writelines(f"{master}\n" for master in sorted(unknown))

    tracer = Tracer(modules, passes, flops)
    failed = False
    with open(args.output, "w") as handle:
        for index in range(CHAINS):
            try:
                chain, parity, exit_bit = tracer.trace(args.top, f"scan_in[{index}]")
                if exit_bit != f"scan_out[{index}]":
                    raise TraceError(f"scan_in[{index}] comes out at {exit_bit}")
                handle.write(f"{index} {len(chain)} {parity} {chain[0] if chain else '-'} {chain[-1] if chain else '-'}\n")
            except TraceError as error:
                failed = True
                handle.write(f"{index} cut {error}\n")
    return 1 if failed else 0


# STIMULUS AND CHECK
def pattern(index, length):
    """0011 flush, then a 23-bit LFSR seeded by the chain index."""
    bits = ["0011"[cycle % 4] for cycle in range(min(FLUSH_BITS, length))]
    state = 0x5A5A5 + 0x1F3 * (index + 1)
    while len(bits) < length:
        bit = ((state >> 22) ^ (state >> 17)) & 1
        state = ((state << 1) | bit) & 0x7FFFFF
        bits.append(str(bit))
    return bits


def read_chains(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split(maxsplit=2)
            if len(fields) == 3 and fields[1] == "cut":
                chains[int(fields[0])] = fields[2].strip()
            elif fields:
                chains[int(fields[0])] = (int(fields[1]), int(fields[2].split()[0]))
    return chains


def stimulus_command(args):
    chains = read_chains(args.chains)
    longest = max([chain[0] for chain in chains.values() if isinstance(chain, tuple)] or [0])
    cycles = longest + PATTERN_BITS
    streams = [pattern(index, cycles) for index in range(CHAINS)]
    with open(args.output, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(streams[index][cycle] for index in reversed(range(CHAINS))) + "\n")
    return 0


def read_bits(path):
    with open(path) as handle:
        return [line.strip()[::-1] for line in handle if line.strip()]


def check_command(args):
    chains = read_chains(args.chains)
    inputs = read_bits(args.stimulus)
    runs = [(path, read_bits(path)) for path in args.response]
    failures = 0
    for index in range(CHAINS):
        chain = chains.get(index)
        label = f"chain {index:2d} ({OWNERS[index]})"
        if not isinstance(chain, tuple):
            reason = chain or f"scan_in[{index}] was not traced"
            seen = "; ".join(dict.fromkeys(
                simulated_length([bits[index] for bits in inputs], [bits[index] for bits in outputs])
                for _, outputs in runs if len(outputs) == len(inputs)))
            print(f"FAIL {label}: not traced, {reason}; in simulation {seen}")
            failures += 1
            continue
        length, parity = chain
        polarity = "inverting" if parity else "non-inverting"
        problems = []
        for path, outputs in runs:
            if len(outputs) != len(inputs):
                problems.append(f"{path} has {len(outputs)} of {len(inputs)} cycles")
                continue
            stream_in = [bits[index] for bits in inputs]
            stream_out = [bits[index] for bits in outputs]
            unknown = [cycle for cycle in range(length, len(inputs)) if stream_out[cycle] not in "01"]
            if unknown:
                problems.append(f"{len(unknown)} unknown bits at the output after the fill, first at cycle {unknown[0]}")
                continue
            wrong = [cycle for cycle in range(length, len(inputs))
                     if int(stream_out[cycle]) != int(stream_in[cycle - length]) ^ parity]
            if wrong:
                problems.append(f"{len(wrong)} of {len(inputs) - length} bits differ, first at cycle {wrong[0]}; "
                                f"{simulated_length(stream_in, stream_out)}")
        if problems:
            failures += 1
            print(f"FAIL {label}: {length} flops {polarity} traced; {problems[0]}")
        else:
            print(f"PASS {label}: {length} flops {polarity}, {len(inputs) - length} bits flushed")
    verdict = "PASS" if failures == 0 else "FAIL"
    print(f"SCAN_FLUSH {verdict}: {CHAINS - failures} of {CHAINS} chains pass")
    return 0 if failures == 0 else 1


def simulated_length(stream_in, stream_out):
    """The delay at which the output follows the input, for the message."""
    for delay in range(len(stream_in) - FLUSH_BITS):
        for parity in (0, 1):
            if all(stream_out[cycle] in "01" and int(stream_out[cycle]) == int(stream_in[cycle - delay]) ^ parity
                   for cycle in range(delay, len(stream_in))):
                return f"the output follows the input after {delay} cycles" + (" inverted" if parity else "")
    return "the output matches the input at no delay"


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    trace = commands.add_parser("trace")
    trace.add_argument("--liberty", action="append", required=True)
    trace.add_argument("--top", required=True)
    trace.add_argument("--output", required=True)
    trace.add_argument("--unknown", required=True)
    trace.add_argument("netlist", nargs="+")
    stimulus = commands.add_parser("stimulus")
    stimulus.add_argument("--chains", required=True)
    stimulus.add_argument("--output", required=True)
    check = commands.add_parser("check")
    check.add_argument("--chains", required=True)
    check.add_argument("--stimulus", required=True)
    check.add_argument("response", nargs="+")
    args = parser.parse_args()
    try:
        return {"trace": trace_command, "stimulus": stimulus_command, "check": check_command}[args.command](args)
    except (TraceError, OSError, ValueError) as error:
        print(f"SCAN_FLUSH FAIL: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
