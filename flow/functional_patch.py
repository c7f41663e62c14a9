"""Functional patch of a routed flat netlist from a resynthesized netlist of the changed RTL.

The changed module is named by its registers and by the top inputs that only it reads. Every endpoint
(register and clock-gate input, macro input, output port) that those reach through logic, in the netlist
before or after the change, may have changed. Of these, the ones whose fan-in cones differ between the two
synthesized netlists, and the registers that are new or gone, are patched: the routed netlist loses their
cones and takes the new ones from the new netlist, joined to the routed design at registers, macros and
ports of the same names. Synthesis maps the rest of the design differently each time, so the cone hashes
alone would patch far more than the change. The result is a Tcl file of lists for the functional ECO stage.
"""

import argparse
import fnmatch
import gzip
import hashlib
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
SCAN_TWIN = re.compile(r"^DFFHQNx([0-9])_ASAP7_75t_([RL])$")
CLOCK_PINS = {"CLK"}


# NETLIST READING
# Flat structural Verilog as synthesis and the layout tools write it: one module, cells with named pins.
def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    position = 0
    pattern = re.compile(r"\s+|\\\S+|[A-Za-z_][A-Za-z0-9_$]*(\[[0-9]+\])?|[0-9]+'[bhd][0-9a-fA-FxzXZ_]+|[0-9]+|.")
    while position < len(text):
        match = pattern.match(text, position)
        position = match.end()
        token = match.group(0)
        if token.isspace():
            continue
        yield token


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, directions):
        self.cells = {}                        # instance: (master, {pin: net})
        self.ports = {}                        # port bit: direction
        self.drivers = {}                      # net: (instance, pin) or ("port", bit)
        self.loads = defaultdict(list)         # net: [(instance, pin) or ("port", bit)]
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            self.parse(list(tokens(handle.read())))
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                if directions.get(master, {}).get(pin) == "OUTPUT":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for bit, direction in self.ports.items():
            if direction == "input":
                self.drivers[bit] = ("port", bit)
            else:
                self.loads[bit].append(("port", bit))

    def parse(self, items):
        index = 0
        widths = {}
        while index < len(items):
            token = items[index]
            if token in ("input", "output", "inout", "wire"):
                kind = token
                index += 1
                width = None
                if items[index] == "[":
                    width = (int(items[index + 1]), int(items[index + 3]))
                    index += 5
                while items[index] != ";":
                    if items[index] != ",":
                        name = plain(items[index])
                        if kind != "wire":
                            if width is None:
                                self.ports[name] = kind
                            else:
                                high, low = width
                                for bit in range(min(high, low), max(high, low) + 1):
                                    self.ports[f"{name}[{bit}]"] = kind
                        widths[name] = width
                    index += 1
                index += 1
            elif token in ("module", "endmodule", "assign"):
                if token == "assign":
                    raise ValueError("assign statements are not expected in a flat netlist")
                while token != "endmodule" and items[index] != ";":
                    index += 1
                index += 1
            elif index + 2 < len(items) and items[index + 2] == "(" and not token.startswith("."):
                master = token
                name = plain(items[index + 1])
                index += 3
                pins = {}
                while items[index] != ")":
                    if items[index] == ".":
                        pin = items[index + 1]
                        index += 3
                        net = None
                        if items[index] != ")":
                            net = plain(items[index])
                            if items[index + 1] == "[":
                                net = f"{net}[{items[index + 2]}]"
                                index += 3
                            index += 1
                        pins[pin] = net
                    index += 1
                index += 2
                self.cells[name] = (master, pins)
            else:
                index += 1

    def is_leaf(self, instance):
        master = self.cells[instance][0]
        return bool(SEQUENTIAL.match(master)) or master in self.blocks

    def endpoints(self):
        for name, (master, pins) in self.cells.items():
            if not self.is_leaf(name):
                continue
            for pin, net in pins.items():
                if pin in CLOCK_PINS or pin in ("SE", "SI") and not master.startswith("ICG"):
                    continue
                if self.directions.get(master, {}).get(pin) == "INPUT":
                    yield (name, pin)
        for bit, direction in self.ports.items():
            if direction == "output":
                yield ("port", bit)

    def endpoint_net(self, endpoint):
        instance, pin = endpoint
        if instance == "port":
            return endpoint[1]
        return self.cells[instance][1].get(pin)


def read_directions(paths):
    directions = defaultdict(dict)
    blocks = set()
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "CLASS" and macro and words[1] == "BLOCK":
                    blocks.add(macro)
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions, blocks


# CONE HASHES
# A net's hash covers the cells behind it up to registers, macros and ports, which count by name.
def cone_hashes(netlist):
    memo = {}

    def inputs_of(net):
        driver = netlist.drivers.get(net)
        if driver is None or driver[0] == "port" or netlist.is_leaf(driver[0]):
            return driver, []
        master, pins = netlist.cells[driver[0]]
        return driver, [(pin, other) for pin, other in pins.items()
                        if other is not None and netlist.directions.get(master, {}).get(pin) == "INPUT"]

    def net_hash(net):
        stack = [(net, False)]
        expanded = set()
        while stack:
            current, ready = stack.pop()
            if current in memo:
                continue
            driver, inputs = inputs_of(current)
            if not ready:
                if current in expanded:
                    raise ValueError(f"combinational loop through net {current}")
                expanded.add(current)
                stack.append((current, True))
                stack.extend((other, False) for _, other in inputs if other not in memo)
                continue
            if driver is None:
                memo[current] = f"undriven:{current}"
            elif driver[0] == "port":
                memo[current] = f"port:{driver[1]}"
            elif netlist.is_leaf(driver[0]):
                memo[current] = f"leaf:{driver[0]}:{driver[1]}"
            else:
                master = netlist.cells[driver[0]][0]
                signature = sorted((pin, memo[other]) for pin, other in inputs)
                memo[current] = hashlib.sha1(f"{master}:{driver[1]}:{signature}".encode()).hexdigest()
        return memo[net]

    return net_hash


def cone_cells(netlist, net, cells):
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen or current is None:
            continue
        seen.add(current)
        driver = netlist.drivers.get(current)
        if driver is None or driver[0] == "port" or netlist.is_leaf(driver[0]):
            continue
        cells.add(driver[0])
        master, pins = netlist.cells[driver[0]]
        for pin, other in pins.items():
            if netlist.directions.get(master, {}).get(pin) == "INPUT":
                stack.append(other)


# SCAN CHAIN OF THE ROUTED NETLIST
# Follows buffers from a flip-flop's output to the next scan input.
def chain_from(netlist, port):
    order = []
    net = port
    while True:
        next_flop = None
        stack = [net]
        while stack and next_flop is None:
            current = stack.pop()
            for load in netlist.loads.get(current, []):
                if load[0] == "port":
                    if load[1] != port:
                        return order, load[1]
                    continue
                master, pins = netlist.cells[load[0]]
                if load[1] == "SI":
                    next_flop = load[0]
                    break
                if re.match(r"^(BUF|HB)", master):
                    stack.append(pins["Y"])
        if next_flop is None:
            raise ValueError(f"chain from {port} ends after {len(order)} flip-flops")
        order.append(next_flop)
        net = netlist.cells[next_flop][1]["QN"]


# Endpoints that the changed registers and inputs reach through logic
def reached_endpoints(netlist, register_pattern, input_pattern):
    stack = []
    for name, (master, pins) in netlist.cells.items():
        if netlist.is_leaf(name) and fnmatch.fnmatchcase(name, register_pattern):
            stack.extend(net for pin, net in pins.items()
                         if net is not None and netlist.directions.get(master, {}).get(pin) == "OUTPUT")
    stack.extend(bit for bit, direction in netlist.ports.items()
                 if direction == "input" and fnmatch.fnmatchcase(bit, input_pattern))
    reached = set()
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for load in netlist.loads.get(net, []):
            if load[0] == "port":
                reached.add(load)
                continue
            master, pins = netlist.cells[load[0]]
            if netlist.is_leaf(load[0]):
                reached.add(load)
                continue
            stack.extend(other for pin, other in pins.items()
                         if other is not None and netlist.directions.get(master, {}).get(pin) == "OUTPUT")
    return reached


def tcl_list(items):
    return "{" + " ".join("{" + str(item) + "}" for item in items) + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--before", required=True, help="synthesized netlist of the RTL before the change")
    parser.add_argument("--after", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--registers", required=True, help="pattern of the changed module's registers")
    parser.add_argument("--inputs", required=True, help="pattern of the top inputs that only that module reads")
    parser.add_argument("--chain-port", required=True, help="scan input of the chain that takes new flip-flops")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions, blocks = read_directions(args.lef)
    netlists = {}
    for key in ("routed", "before", "after"):
        netlists[key] = Netlist(getattr(args, key), directions)
        netlists[key].blocks = blocks
        netlists[key].directions = directions
    routed, before, after = netlists["routed"], netlists["before"], netlists["after"]

    # CHANGED ENDPOINTS
    hash_before = cone_hashes(before)
    hash_after = cone_hashes(after)
    endpoints_before = set(before.endpoints())
    endpoints_after = set(after.endpoints())
    reached = (reached_endpoints(before, args.registers, args.inputs)
               | reached_endpoints(after, args.registers, args.inputs))
    changed = sorted(endpoint for endpoint in endpoints_after & endpoints_before & reached
                     if hash_before(before.endpoint_net(endpoint)) != hash_after(after.endpoint_net(endpoint)))
    leaves_before = {name for name in before.cells if before.is_leaf(name)}
    leaves_after = {name for name in after.cells if after.is_leaf(name)}
    removed = sorted(leaves_before - leaves_after)
    added = sorted(leaves_after - leaves_before)
    for name in removed + added:
        if not fnmatch.fnmatchcase(name, args.registers):
            raise ValueError(f"register {name} is new or gone outside the changed module")
    for name in removed:
        if name not in routed.cells:
            raise ValueError(f"register {name} of the old netlist is not in the routed one")
    for endpoint in changed:
        if endpoint[0] == "port":
            raise ValueError(f"output port {endpoint[1]} changed; this patch handles register inputs only")
        if endpoint[0] not in routed.cells:
            raise ValueError(f"endpoint {endpoint[0]} is not in the routed netlist")

    # CELLS TO TAKE OUT
    # Every cell behind a changed endpoint, behind a removed register and between removed flip-flops of the
    # chain is a candidate; the stage deletes those that no longer drive anything.
    candidates = set()
    for instance, pin in changed:
        cone_cells(routed, routed.cells[instance][1].get(pin), candidates)
    for name in removed:
        for pin, net in routed.cells[name][1].items():
            if pin not in CLOCK_PINS and directions.get(routed.cells[name][0], {}).get(pin) == "INPUT":
                cone_cells(routed, net, candidates)

    # NEW CELLS
    # The fan-in cones of the changed endpoints and of the new registers, from the new netlist.
    new_cells = set()
    for instance, pin in changed:
        cone_cells(after, after.cells[instance][1].get(pin), new_cells)
    for name in added:
        master, pins = after.cells[name]
        for pin, net in pins.items():
            if pin not in CLOCK_PINS and directions.get(master, {}).get(pin) == "INPUT":
                cone_cells(after, net, new_cells)

    # Nets of the new netlist: a new net, or an existing one named by the leaf that drives it
    def reference(net):
        driver = after.drivers.get(net)
        if driver is None:
            raise ValueError(f"net {net} of the new netlist has no driver")
        if driver[0] == "port":
            return ["port", driver[1]]
        if driver[0] in new_cells or driver[0] in added:
            return ["new", "eco_" + re.sub(r"[^A-Za-z0-9_]", "_", net)]
        if driver[0] not in routed.cells:
            raise ValueError(f"leaf {driver[0]} of the new netlist is not in the routed one")
        return ["pin", driver[0], driver[1]]

    cell_lines = []
    for name in sorted(new_cells):
        master, pins = after.cells[name]
        connections = []
        for pin, net in sorted(pins.items()):
            if net is not None:
                connections.append([pin] + reference(net))
        cell_lines.append(["eco_" + re.sub(r"[^A-Za-z0-9_]", "_", name), master, connections])

    register_lines = []
    for name in added:
        master, pins = after.cells[name]
        match = SCAN_TWIN.match(master)
        if not match:
            raise ValueError(f"new register {name} is a {master}, which has no scan twin here")
        twin = f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"
        clock = after.drivers.get(pins["CLK"])
        connections = []
        for pin, net in sorted(pins.items()):
            if pin in CLOCK_PINS or net is None:
                continue
            connections.append([pin] + reference(net))
        # Layout databases keep brackets inside a flat name escaped
        escaped = name.replace("[", "\\[").replace("]", "\\]")
        register_lines.append([escaped, twin, clock[1] if clock and clock[0] == "port" else "", connections])
        if not clock or clock[0] != "port":
            raise ValueError(f"new register {name} is clocked by {pins['CLK']}, not by a clock port")

    endpoint_lines = []
    for instance, pin in changed:
        endpoint_lines.append([instance, pin] + reference(after.cells[instance][1][pin]))

    # SCAN CHAIN
    chain, end_port = chain_from(routed, args.chain_port)
    gone = set(removed)
    kept = [name for name in chain if name not in gone]
    if not any(name in gone for name in chain):
        raise ValueError(f"no removed flip-flop is on the chain from {args.chain_port}")
    first_gone = min(chain.index(name) for name in chain if name in gone)
    insert_after = next((name for name in reversed(chain[:first_gone]) if name not in gone), "")

    with open(args.out, "w") as handle:
        handle.write("# Generated by flow/functional_patch.py from the routed and the two synthesized netlists\n")
        handle.write(f"set patch(remove) {tcl_list(removed)}\n")
        handle.write(f"set patch(candidates) {tcl_list(sorted(candidates))}\n")
        handle.write("set patch(cells) {\n")
        for name, master, connections in cell_lines:
            handle.write(f"  {{{name} {master} {tcl_list(' '.join(c) for c in connections)}}}\n")
        handle.write("}\n")
        handle.write("set patch(registers) {\n")
        for name, twin, clock, connections in register_lines:
            handle.write(f"  {{{{{name}}} {twin} {clock} {tcl_list(' '.join(c) for c in connections)}}}\n")
        handle.write("}\n")
        handle.write("set patch(endpoints) {\n")
        for line in endpoint_lines:
            handle.write("  " + tcl_list(line) + "\n")
        handle.write("}\n")
        handle.write(f"set patch(chain_port) {{{args.chain_port}}}\n")
        handle.write(f"set patch(chain_end) {{{end_port}}}\n")
        handle.write(f"set patch(chain_kept) {tcl_list(kept)}\n")
        handle.write(f"set patch(chain_insert_after) {{{insert_after}}}\n")

    with open(args.report, "w") as handle:
        handle.write(f"endpoints reached from the changed module {len(reached)}\n")
        handle.write(f"changed endpoints {len(changed)}\n")
        for instance, pin in changed:
            handle.write(f"  {instance}/{pin}\n")
        handle.write(f"registers removed {len(removed)}\n")
        handle.write(f"registers added {len(added)}\n")
        handle.write(f"cells of the new cones {len(new_cells)}\n")
        handle.write(f"candidates for removal {len(candidates)}\n")
        handle.write(f"chain {args.chain_port}: {len(chain)} flip-flops, {len(kept)} kept, "
                     f"new ones after {insert_after or args.chain_port}\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
