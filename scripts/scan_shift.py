#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

SHIFT_PERIOD_NS = 10.0
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhdBHD][0-9a-fA-FxXzZ_]+|\d+|\S")


# NETLIST READING
# Enough of structural Verilog for the layout's netlists: ports, wires, assigns and instances with
# named connections, which may be concatenations.
def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(text)]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # name -> (direction, msb, lsb)
        self.instances = {}      # name -> (cell, {pin: [bits, most significant first]})
        self.aliases = {}        # assigned bit -> source bit


def bit_list(items):
    bits = []
    for item in items:
        if item in ("{", "}", ","):
            continue
        bits.append(item)
    return bits


def read_netlist(path):
    modules = {}
    words = tokens(path.read_text())
    position = 0
    module = None
    while position < len(words):
        word = words[position]
        if word == "module":
            module = Module(words[position + 1])
            modules[module.name] = module
            while words[position] != ";":
                position += 1
        elif word == "endmodule":
            module = None
        elif module is not None and word in ("input", "output", "inout", "wire"):
            end = words.index(";", position)
            body = words[position + 1:end]
            msb = lsb = None
            if body and body[0] == "[":
                msb, lsb = int(body[1]), int(body[3])
                body = body[5:]
            if word != "wire":
                for name in body:
                    if name != ",":
                        module.ports[name] = (word, msb, lsb)
            position = end
        elif module is not None and word == "assign":
            end = words.index(";", position)
            left, right = words[position + 1], words[position + 3:end]
            if len(right) == 1:
                module.aliases[left] = right[0]
            position = end
        elif module is not None and position + 2 < len(words) and words[position + 2] == "(":
            cell, name = word, words[position + 1]
            position += 3
            pins = {}
            while words[position] != ")":
                if words[position] == ".":
                    pin = words[position + 1]
                    depth = 0
                    start = position + 3
                    position = start
                    while True:
                        if words[position] == "(":
                            depth += 1
                        elif words[position] == ")":
                            if depth == 0:
                                break
                            depth -= 1
                        position += 1
                    pins[pin] = bit_list(words[start:position])
                position += 1
            module.instances[name] = (cell, pins)
            position = words.index(";", position)
        position += 1
    return modules


def port_bits(module, port):
    direction, msb, lsb = module.ports[port]
    if msb is None:
        return [port]
    step = -1 if msb >= lsb else 1
    return [f"{port}[{index}]" for index in range(msb, lsb + step, step)]


# CHAIN TRACING
# Walks back from a scan output through flip-flops (SI), buffers and inverters to an input port.
class Tracer:
    def __init__(self, modules, top):
        self.modules = modules
        self.top = top
        self.drivers = {}
        self.hierarchy = {}
        for name, module in modules.items():
            drivers = {}
            for instance, (cell, pins) in module.instances.items():
                for pin, bits in pins.items():
                    if self.is_output(cell, pin):
                        for offset, bit in enumerate(bits):
                            drivers[bit] = (instance, cell, pin, offset, len(bits))
            self.drivers[name] = drivers

    def is_output(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].ports.get(pin, ("input",))[0] == "output"
        return pin in ("QN", "Q", "Y", "GCLK", "H", "L", "CON", "SN", "rd_out")

    def trace(self, module_name, out_bit):
        module = self.modules[module_name]
        bit = out_bit
        flops = []
        inversions = 0
        for _ in range(1000000):
            while bit in module.aliases:
                bit = module.aliases[bit]
            base = bit.split("[")[0]
            if base in module.ports and module.ports[base][0] == "input":
                return bit, flops, inversions
            driver = self.drivers[module_name].get(bit)
            if driver is None:
                raise ValueError(f"{module_name}: net {bit} has no driver (a cut link)")
            instance, cell, pin, offset, width = driver
            pins = module.instances[instance][1]
            if cell in self.modules:
                inner = self.modules[cell]
                inner_bit = port_bits(inner, pin)[offset]
                source, inner_flops, inner_inversions = self.trace(cell, inner_bit)
                flops += [f"{instance}/{name}" for name in inner_flops]
                inversions += inner_inversions
                source_port = source.split("[")[0]
                source_offset = port_bits(inner, source_port).index(source)
                bit = pins[source_port][source_offset]
            elif cell.startswith("SDFH"):
                flops.append(instance)
                inversions += 1
                if not pins.get("SI"):
                    raise ValueError(f"{module_name}: {instance} has no scan input (a cut link) after {len(flops)} flip-flops")
                bit = pins["SI"][0]
            elif cell.startswith(("BUF", "HB")):
                bit = pins["A"][0]
            elif cell.startswith(("INV", "CKINV")):
                inversions += 1
                bit = pins["A"][0]
            else:
                raise ValueError(f"{module_name}: chain passes through {cell} {instance}")
        raise ValueError("chain trace did not end")


def read_chain_report(path):
    # lengths and members of each chain, scan input side first, without the names' escapes
    lengths = {}
    members = {}
    name = None
    for line in path.read_text().splitlines():
        match = re.match(r"chain (\S+) (\d+)", line)
        if match:
            name = match.group(1)
            lengths[name] = int(match.group(2))
            members[name] = []
        elif line.strip() and name:
            members[name].append(line.strip().replace("\\", ""))
    return lengths, members


# TESTBENCH
def write_bench(path, top, module, chains, clocks):
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    lines.append("  // PORTS")
    for port, (direction, msb, lsb) in module.ports.items():
        width = "" if msb is None else f" [{msb}:{lsb}]"
        kind = "wire" if direction == "output" or port in ("scan_in", "cfg_scan_in") else "logic"
        lines.append(f"  {kind}{width} {port};")
    lines.append("")
    lines.append(f"  {top} dut (.*);")
    lines.append("")
    lines.append("  // CLOCKS")
    for clock in clocks:
        lines.append(f"  initial begin {clock} = 1'b0; forever #{SHIFT_PERIOD_NS / 2} {clock} = ~{clock}; end")
    lines.append("")
    lines.append("  // CHAINS")
    for index, chain in enumerate(chains):
        lines.append(f"  scan_chain #(.NAME(\"{chain['in']} -> {chain['out']}\"), .LENGTH({chain['length']}), "
                     f".INVERT({chain['inversions'] % 2}), .SEED({index + 1})) u_chain{index} "
                     f"(.clk({chain['clock']}), .scan_in({chain['in']}), .scan_out({chain['out']}));")
    lines.append("")
    lines.append("  // SHIFT MODE")
    lines.append("  initial begin")
    for port, (direction, msb, lsb) in module.ports.items():
        if direction != "input" or port in clocks or port.startswith("scan_in") or port == "cfg_scan_in":
            continue
        value = "'1" if port in ("scan_en", "test_mode", "rst_n", "cfg_rst_n") else "'0"
        lines.append(f"    {port} = {value};")
    lines.append(f"    #({SHIFT_PERIOD_NS} * ({max(chain['length'] for chain in chains)} * 2 + 200));")
    lines.append("    $display(\"SCAN SHIFT FAIL: watchdog\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("  int done = 0;")
    lines.append("  int failed = 0;")
    lines.append(f"  localparam int CHAINS = {len(chains)};")
    lines.append("  always @(negedge clk) begin")
    lines.append("    done = " + " + ".join(f"u_chain{index}.finished" for index in range(len(chains))) + ";")
    lines.append("    if (done == CHAINS) begin")
    lines.append("      failed = " + " + ".join(f"(u_chain{index}.errors != 0)" for index in range(len(chains))) + ";")
    lines.append("      if (failed != 0) $display(\"SCAN SHIFT FAIL: %0d of %0d chains\", failed, CHAINS);")
    lines.append("      else $display(\"SCAN SHIFT PASS: %0d chains\", CHAINS);")
    lines.append("      $finish;")
    lines.append("    end")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["mme_bank", "mme"], required=True)
    parser.add_argument("--bank-stage", type=Path, required=True, help="folder of the partition's placed netlist and chain list")
    parser.add_argument("--top-stage", type=Path, help="folder of the top's placed netlist and chain list")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--macro-model", required=True)
    parser.add_argument("--out", type=Path, default=Path("build/checks/scan"))
    parser.add_argument("--bank-chains", type=Path, help="the partition's chain list (default: the bank stage's)")
    parser.add_argument("--top-chains", type=Path, help="the top's chain list (default: chains.txt of the top stage)")
    parser.add_argument("--bad-top-chains", type=Path, help="a chain list of the top that the netlist must fail")
    parser.add_argument("--bad-inputs", action="store_true", help="also show that a cut link fails")
    args = parser.parse_args()

    bank_netlist = args.bank_stage / "mme_bank.v"
    args.bank_chains = args.bank_chains or args.bank_stage / "chains.txt"
    bank_report = args.bank_chains
    needed = [bank_netlist, bank_report]
    if args.level == "mme":
        if args.top_stage is None:
            sys.exit("scan check: the top needs --top-stage")
        top_netlist = args.top_stage / "mme.v"
        args.top_chains = args.top_chains or args.top_stage / "chains.txt"
        needed += [top_netlist, args.top_chains] + ([args.bad_top_chains] if args.bad_top_chains else [])
    elif args.bad_top_chains:
        sys.exit("scan check: --bad-top-chains needs the top")
    missing = [str(path) for path in needed if not path.exists()]
    if missing:
        sys.exit(f"scan check: no stitched netlist or chain list yet: {', '.join(missing)}")

    folder = args.out / args.level
    folder.mkdir(parents=True, exist_ok=True)
    results = []
    code = check(args, folder, bank_netlist, results)

    # BAD INPUTS
    # Copies of the netlist with one link of the first chain cut (scan input left open) or with one
    # flip-flop bypassed; each must fail.
    if args.bad_inputs and args.level == "mme_bank":
        text = bank_netlist.read_text()
        report = bank_report.read_text().splitlines()
        names = [line.strip().replace("\\[", "[").replace("\\]", "]") for line in report[1:1 + int(report[0].split()[2])]]
        middle = len(names) // 2
        victim, bypassed = names[middle], names[middle - 1]

        def scan_input(name):
            return re.compile(r"((?<=\s)\\?" + re.escape(name) + r"\s*\((?:(?!;).)*?\.SI\()([^)]*)(\))", re.S)

        previous = scan_input(bypassed).search(text)
        if previous is None:
            sys.exit(f"scan check: cannot find the scan input of {bypassed}")
        for label, source in (("cut", ""), ("bypass", previous.group(2))):
            bad_text, count = scan_input(victim).subn(lambda match: match.group(1) + source + match.group(3), text, count=1)
            if count != 1:
                sys.exit(f"scan check: cannot rewire the scan input of {victim}")
            bad_folder = args.out / f"{args.level}_{label}"
            bad_folder.mkdir(parents=True, exist_ok=True)
            (bad_folder / "mme_bank.v").write_text(bad_text)
            bad_results = []
            bad_code = check(args, bad_folder, bad_folder / "mme_bank.v", bad_results, trace_optional=True)
            what = f"SI of {victim} open" if label == "cut" else f"{bypassed} bypassed"
            seen = "; ".join(detail for name, verdict, detail in bad_results if verdict == "FAIL")
            results.append((f"bad: {what}", "fails" if bad_code else "PASSED", seen))
            if bad_code == 0:
                code = 1

    # A stale chain list of the top, such as placement's after the ECO stitched a spare in, must fail
    if args.bad_top_chains:
        bad_folder = args.out / f"{args.level}_bad_chains"
        bad_folder.mkdir(parents=True, exist_ok=True)
        bad_results = []
        bad_code = check(args, bad_folder, bank_netlist, bad_results, top_chains=args.bad_top_chains)
        seen = "; ".join(f"{name}: {detail}" for name, verdict, detail in bad_results if verdict == "FAIL")
        results.append((f"bad: chain list {args.bad_top_chains}", "fails" if bad_code else "PASSED", seen))
        if bad_code == 0:
            code = 1

    width = max(len(result[0]) for result in results)
    for name, verdict, detail in results:
        print(f"{name:<{width}}  {verdict:<6}  {detail}")
    failed = sum(1 for result in results if result[1] in ("FAIL", "PASSED"))
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed or code else 0


def check(args, folder, bank_netlist, results, trace_optional=False, top_chains=None):
    modules = read_netlist(bank_netlist)
    bank_lengths, bank_members = read_chain_report(args.bank_chains)
    sources = list(args.models) + [args.macro_model, str(bank_netlist)]
    if args.level == "mme":
        modules.update(read_netlist(args.top_stage / "mme.v"))
        top_lengths, top_members = read_chain_report(top_chains or args.top_chains)
        sources.append(str(args.top_stage / "mme.v"))
    top = modules[args.level]
    tracer = Tracer(modules, args.level)

    # CHAINS
    # Each chain also names the level's own flip-flops in their order; at the top the partitions' lie between
    chains = []
    if args.level == "mme_bank":
        pairs = [(f"scan_in[{k}]", f"scan_out[{k}]", "clk", bank_lengths[f"scan_in[{k}]"],
                  bank_members[f"scan_in[{k}]"]) for k in range(4)]
    else:
        bank_total = sum(bank_lengths[f"scan_in[{k}]"] for k in range(4))
        pairs = [(f"scan_in[{k}]", f"scan_out[{k}]", "clk", bank_total + top_lengths[f"scan_out[{k}]"],
                  top_members[f"scan_out[{k}]"]) for k in range(8)]
        pairs.append(("cfg_scan_in", "cfg_scan_out", "cfg_clk", top_lengths["cfg_scan_in"], top_members["cfg_scan_in"]))
    code = 0
    for scan_in, scan_out, clock, expected, members in pairs:
        try:
            source, flops, inversions = tracer.trace(args.level, scan_out)
        except ValueError as error:
            results.append((f"{args.level} {scan_out} trace", "FAIL", str(error)))
            code = 1
            flops, inversions, source = [], 0, scan_in
            if not trace_optional:
                continue
        if source != scan_in or len(flops) != expected:
            if flops:
                results.append((f"{args.level} {scan_out} trace", "FAIL",
                                f"from {source}, {len(flops)} flip-flops, chain list says {expected} from {scan_in}"))
                code = 1
        elif [flop for flop in reversed(flops) if "/" not in flop] != members:
            own = [flop for flop in reversed(flops) if "/" not in flop]
            first = next((k for k, pair in enumerate(zip(own, members)) if pair[0] != pair[1]),
                         min(len(own), len(members)))
            results.append((f"{args.level} {scan_out} order", "FAIL",
                            f"own flip-flop {first + 1} of {len(own)} is {(own + ['none'])[first]}, the chain list has "
                            f"{(members + ['none'])[first]}"))
            code = 1
        chains.append({"in": scan_in, "out": scan_out, "clock": clock, "length": expected,
                       "inversions": inversions if flops else expected})

    # BALANCE
    core = [chain["length"] for chain in chains if chain["clock"] == "clk"]
    spread = (max(core) - min(core)) / max(core)
    lengths = " ".join(str(chain["length"]) for chain in chains)
    balanced = spread <= 0.10
    results.append((f"{args.level} chain lengths", "pass" if balanced else "FAIL",
                    f"{lengths}; core chains within {100 * spread:.2f}% of the longest"))
    if not balanced:
        code = 1

    # Taps, fillers and decaps have no function and no model in the kit's Verilog
    physical = sorted({cell for module in modules.values() for cell, _ in module.instances.values()
                       if re.match(r"(TAPCELL|FILLER|DECAP)", cell)})
    (folder / "physical_cells.v").write_text("".join(f"module {cell};\nendmodule\n" for cell in physical))
    sources.insert(0, str(folder / "physical_cells.v"))

    # SIMULATION
    bench = folder / "scan_shift_tb.sv"
    clocks = ["clk"] + (["cfg_clk"] if args.level == "mme" else [])
    write_bench(bench, args.level, top, chains, clocks)
    sources += ["tests/cases/scan_chain.sv", str(bench)]
    (folder / "files.f").write_text("\n".join(sources) + "\n")
    log = folder / "shift.log"
    with log.open("w") as handle:
        command = ["tools/sim_run.sh", "--gates", str(folder / "files.f"), "scan_shift_tb"]
        handle.write(" ".join(command) + "\n")
        handle.flush()
        exit_code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    text = log.read_text()
    for line in re.findall(r"^CHAIN .*$", text, re.M):
        results.append((f"{args.level} shift {line.split(':')[0][6:]}", "pass" if line.endswith("ok") else "FAIL",
                        line.split(": ", 1)[1]))
    passed = exit_code == 0 and "SCAN SHIFT PASS" in text
    if not passed:
        code = 1
        if not re.search(r"^CHAIN .*$", text, re.M):
            results.append((f"{args.level} shift", "FAIL", f"exit {exit_code}, see {log}"))
    return code


if __name__ == "__main__":
    sys.exit(main())
