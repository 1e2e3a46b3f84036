#!/usr/bin/env python3
"""Trace the scan chains of a stitched netlist and write their lengths for the scan testbench."""

import argparse
import re
import sys

CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
INVERTING = re.compile(r"^(INV|CKINV)")
BUFFERING = re.compile(r"^(BUF|HB|CKBUF)")
SCAN_FLOP = re.compile(r"^SDFH")
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
RANGE = re.compile(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.aliases = {}


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text.split()[0]
    return re.sub(r"\s+", "", text)


def statements(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\bendmodule\b", "endmodule;", text)
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        if statement:
            yield statement


def read_netlists(paths):
    modules = {}
    for path in paths:
        module = None
        for statement in statements(path):
            words = statement.split(" ", 2)
            head = words[0]
            if head == "module":
                module = Module(net_name(words[1].split("(")[0]))
                modules[module.name] = module
            elif module is None:
                raise NetlistError(f"{path}: statement outside a module: {statement[:80]}")
            elif head == "endmodule":
                module = None
            elif head in ("input", "output", "inout", "wire"):
                declared = statement[len(head):]
                width = 1
                bits = RANGE.search(declared)
                if bits:
                    width = abs(int(bits.group(1)) - int(bits.group(2))) + 1
                    declared = declared[bits.end():]
                for name in declared.split(","):
                    name = net_name(name)
                    if not name:
                        continue
                    module.widths[name] = width
                    if head != "wire":
                        module.ports[name] = head
            elif head == "assign":
                target, _, source = statement[len("assign"):].partition("=")
                if not source:
                    raise NetlistError(f"{path}: unparsed assign: {statement[:80]}")
                module.aliases[net_name(target)] = net_name(source)
            else:
                match = re.match(r"(\\\S+|[\w$]+) (\\\S+|[\w$\[\]\.]+) ?\((.*)\)$", statement)
                if not match:
                    raise NetlistError(f"{path}: unparsed statement: {statement[:80]}")
                pins = {pin: expression for pin, expression in PIN.findall(match.group(3))}
                module.instances.append((match.group(2), net_name(match.group(1)), pins))
        if module is not None:
            raise NetlistError(f"{path}: module {module.name} has no endmodule")
    return modules


def expand(module, expression):
    expression = expression.strip()
    if expression.startswith("{"):
        parts = expression.strip("{}").split(",")
    else:
        parts = [expression]
    bits = []
    for part in parts:
        name = net_name(part)
        if not name:
            continue
        width = module.widths.get(name, 1)
        if width > 1:
            bits.extend(f"{name}[{index}]" for index in reversed(range(width)))
        else:
            bits.append(name)
    return bits


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.drivers = {}
        self.inputs = {}

    def resolve(self, module, net):
        for _ in range(16):
            if net not in module.aliases:
                return net
            net = module.aliases[net]
        raise NetlistError(f"{module.name}: assign loop at {net}")

    def drivers_of(self, name):
        if name in self.drivers:
            return self.drivers[name]
        module = self.modules[name]
        drivers = {}
        inputs = {}
        for instance, master, pins in module.instances:
            block = self.modules.get(master)
            for pin, expression in pins.items():
                bits = expand(module, expression)
                if block is not None:
                    direction = block.ports.get(pin)
                    width = block.widths.get(pin, 1)
                    if direction is None or len(bits) != width:
                        raise NetlistError(f"{name}: pin {pin} of {instance} does not match {master}")
                    for position, bit in enumerate(bits):
                        pin_bit = f"{pin}[{width - 1 - position}]" if width > 1 else pin
                        net = self.resolve(module, bit)
                        if direction == "output":
                            drivers[net] = (instance, master, pin_bit)
                        else:
                            inputs[(instance, pin_bit)] = net
                else:
                    net = self.resolve(module, bits[0]) if bits else None
                    if net is None:
                        continue
                    if pin in CELL_OUTPUTS:
                        drivers[net] = (instance, master, pin)
                    else:
                        inputs[(instance, pin)] = net
        self.drivers[name] = drivers
        self.inputs[name] = inputs
        return drivers

    # Walks back from an output port bit to the input port bit that feeds it,
    # through scan flops, buffers, inverters and the segments of partitions.
    def trace(self, name, port_bit):
        module = self.modules[name]
        drivers = self.drivers_of(name)
        inputs = self.inputs[name]
        net = self.resolve(module, port_bit)
        flops = 0
        inversions = 0
        segments = []
        for _ in range(1000000):
            if module.ports.get(re.sub(r"\[\d+\]$", "", net)) == "input":
                segments.reverse()
                return {"start": net, "flops": flops, "inversions": inversions, "segments": segments}
            driver = drivers.get(net)
            if driver is None:
                raise NetlistError(f"{name}: chain to {port_bit} stops at net {net}, which has no driver")
            instance, master, pin = driver
            if master in self.modules:
                inner = self.trace(master, pin)
                flops += inner["flops"]
                inversions += inner["inversions"]
                segments.append((instance, pin, inner["start"], inner["flops"]))
                net = inputs.get((instance, inner["start"]))
            elif SCAN_FLOP.match(master) and pin == "QN":
                flops += 1
                inversions += 1
                net = inputs.get((instance, "SI"))
            elif INVERTING.match(master):
                inversions += 1
                net = inputs.get((instance, "A"))
            elif BUFFERING.match(master):
                net = inputs.get((instance, "A"))
            else:
                raise NetlistError(f"{name}: chain to {port_bit} stops at {instance} ({master}/{pin})")
            if net is None:
                raise NetlistError(f"{name}: chain to {port_bit} stops at an unconnected input of {instance}")
        raise NetlistError(f"{name}: chain to {port_bit} does not end")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--chains", type=int, required=True, help="number of chains")
    parser.add_argument("--include", help="SystemVerilog include to write for the testbench")
    parser.add_argument("--fabric-clock", action="store_true", help="the level has the fab_clk port")
    parser.add_argument("netlists", nargs="+", help="the level's netlist, then those of its partitions")
    arguments = parser.parse_args()

    try:
        modules = read_netlists(arguments.netlists)
        if arguments.top not in modules:
            raise NetlistError(f"no module {arguments.top} in {' '.join(arguments.netlists)}")
        top = modules[arguments.top]
        for port in ("scan_in", "scan_out", "scan_en"):
            if port not in top.ports:
                raise NetlistError(f"{arguments.top} has no port {port}")
        if top.widths["scan_out"] != arguments.chains:
            raise NetlistError(f"{arguments.top} has {top.widths['scan_out']} scan outputs, "
                               f"{arguments.chains} chains expected")
        tracer = Tracer(modules)
        chains = []
        for index in range(arguments.chains):
            chain = tracer.trace(arguments.top, f"scan_out[{index}]")
            if chain["start"] != f"scan_in[{index}]":
                raise NetlistError(f"chain {index} starts at {chain['start']}, not scan_in[{index}]")
            if chain["flops"] == 0:
                raise NetlistError(f"chain {index} holds no flop")
            chains.append(chain)
    except (NetlistError, OSError) as error:
        print(f"SCAN FAIL {error}")
        return 1

    print(f"{'chain':>5} {'flops':>6} {'inverts':>7}  segments")
    for index, chain in enumerate(chains):
        segments = " ".join(f"{instance}:{length}" for instance, _, _, length in chain["segments"])
        print(f"{index:>5} {chain['flops']:>6} {'yes' if chain['inversions'] % 2 else 'no':>7}  {segments}")

    if arguments.include:
        with open(arguments.include, "w") as include:
            include.write(f"`define SCAN_DUT {arguments.top}\n")
            include.write(f"`define SCAN_CHAINS {arguments.chains}\n")
            include.write("`define SCAN_LENGTHS " + ", ".join(str(chain["flops"]) for chain in chains) + "\n")
            include.write("`define SCAN_INVERTS " + ", ".join(
                "1'b1" if chain["inversions"] % 2 else "1'b0" for chain in chains) + "\n")
            if arguments.fabric_clock:
                include.write("`define SCAN_FABRIC_CLOCK\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
