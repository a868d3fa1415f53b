#!/usr/bin/env python3
# Scan shift on a final netlist: harness generation (build) and verdict (judge)

import argparse
import os
import random
import re
import sys

CHAIN_COUNT = 40
CORE_CHAINS = 39
LONGEST = 600
PERIOD_NS = 10
ALTERNATION_BITS = 32
RANDOM_BITS = 64
KIT_FILES = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")


def fail(message):
    print(f"scan_shift: {message}")
    sys.exit(1)


def read_text(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    with open(path) as handle:
        return handle.read()


# Netlist

INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^(){}]*)\)")
ASSIGN = re.compile(r"^ assign (\\\S+ |\S+) = (\\\S+ |\S+)\s*;", re.M)
PORT = re.compile(r"^ (input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", re.M)


def net_name(text):
    text = text.strip()
    return text + " " if text.startswith("\\") else text


class Netlist:
    def __init__(self, text, outputs_of):
        self.text = text
        self.ports = [(kind, name, int(msb) if msb else None, int(lsb) if lsb else None)
                      for kind, msb, lsb, name in PORT.findall(text)]
        self.cells = {}
        self.pins = {}
        self.spans = {}
        self.driver = {}
        for match in INSTANCE.finditer(text):
            cell, name, body = match.group(1), match.group(2).strip(), match.group(3)
            if cell in ("module", "input", "output", "wire", "assign", "inout"):
                continue
            pins = {pin: net_name(net) for pin, net in PIN.findall(body) if net.strip()}
            self.cells[name] = cell
            self.pins[name] = pins
            self.spans[name] = match.span(3)
            outputs = outputs_of(cell)
            for pin, net in pins.items():
                if pin in outputs:
                    self.driver[net] = (name, pin)
        for target, source in ASSIGN.findall(text):
            self.driver[net_name(target)] = ("assign", net_name(source))

    def port_names(self):
        for kind, name, msb, lsb in self.ports:
            if msb is None:
                yield kind, name
            else:
                for bit in range(min(msb, lsb), max(msb, lsb) + 1):
                    yield kind, f"{name}[{bit}]"


def kind_of(cell):
    base = re.sub(r"_ASAP7_75t_(R|L|SL)$", "", cell)
    if re.match(r"^(BUF|HB)", base):
        return "buffer"
    if re.match(r"^(INV|CKINV)", base):
        return "inverter"
    if base.startswith("SDFH"):
        return "scan"
    if base.startswith("ICG"):
        return "gate"
    if base.startswith("TIELO"):
        return "low"
    if base.startswith("TIEHI"):
        return "high"
    return "other"


def source_through_buffers(netlist, net, port_names):
    """Follow a net back through buffers and inverters: (kind, item, inversions)."""
    inversions = 0
    for _ in range(64):
        if net in port_names:
            return "port", net, inversions
        if net not in netlist.driver:
            return "open", net, inversions
        name, pin = netlist.driver[net]
        if name == "assign":
            net = pin
            continue
        kind = kind_of(netlist.cells[name])
        if kind in ("buffer", "inverter"):
            inversions += kind == "inverter"
            net = netlist.pins[name].get("A", "")
            continue
        return kind, name, inversions
    return "loop", net, inversions


def clock_of(netlist, flop, port_names):
    """Clock port behind a flop and the clock gates on the way, each with what holds its test enable."""
    net = netlist.pins[flop].get("CLK", "")
    gates = []
    for _ in range(16):
        kind, item, _ = source_through_buffers(netlist, net, port_names)
        if kind == "port":
            return item, gates
        if kind != "gate":
            return f"{kind}:{item}", gates
        test = source_through_buffers(netlist, netlist.pins[item].get("SE", ""), port_names)
        gates.append((item, test[1] if test[0] == "port" else test[0]))
        net = netlist.pins[item].get("CLK", "")
    return "loop", gates


def trace_chain(netlist, chain, port_names):
    """Flops from scan_in to scan_out, with the number of inversions on the way, or a reason it breaks."""
    flops = []
    inversions = 0
    net = f"scan_out[{chain}]"
    for _ in range(5000):
        kind, item, count = source_through_buffers(netlist, net, port_names)
        inversions += count
        if kind == "port":
            if item != f"scan_in[{chain}]":
                return flops[::-1], inversions, f"reaches {item}"
            return flops[::-1], inversions, ""
        if kind != "scan":
            return flops[::-1], inversions, f"breaks at {kind} {item}"
        flops.append(item)
        inversions += 1
        net = netlist.pins[item].get("SI", "")
        if not net:
            return flops[::-1], inversions, f"{item} has no SI"
    return flops[::-1], inversions, "longer than 5000"


# Cell models

MODULE = re.compile(r"^module (\w+)\s*(\(.*?\))?\s*;(.*?)^endmodule", re.S | re.M)
PRIMITIVE = re.compile(r"^primitive (\w+).*?^endprimitive", re.S | re.M)


def kit_models(kit_dir):
    modules = {}
    primitives = {}
    for group in KIT_FILES:
        names = [name for name in sorted(os.listdir(kit_dir)) if name.startswith(f"asap7sc7p5t_{group}_RVT")]
        if not names:
            fail(f"no {group} model in {kit_dir}")
        text = read_text(os.path.join(kit_dir, names[0]))
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
        for match in MODULE.finditer(text):
            modules.setdefault(match.group(1), match.group(0))
    return modules, primitives


def outputs_in(module_text):
    found = set()
    for line in re.findall(r"^\s*output\s+([^;]*);", module_text, re.M):
        found.update(name.strip() for name in re.sub(r"\[.*?\]", "", line).split(","))
    return found


def simulation_copy(text, cell):
    """The kit's model without its timing block. The delayed copies of the inputs only exist for the
    timing checks, so the function takes the inputs themselves. Register outputs get 100 ps, because the
    clock tree has no delay in this simulation and a flop behind a deeper branch would otherwise take
    its neighbour's new value in the same step."""
    text = re.sub(r"^\s*specify.*?endspecify\s*$", "", text, flags=re.S | re.M)
    inputs = [port.strip() for line in re.findall(r"^\s*input\s+([^;]*);", text, re.M) for port in line.split(",")]
    copies = {f"delayed_{port}" for port in inputs}

    def declaration(match):
        names = [name.strip() for name in match.group(1).split(",") if name.strip() not in copies]
        return f"\twire {', '.join(names)};" if names else ""

    text = re.sub(r"^\s*wire\s+([^;]*);", declaration, text, flags=re.M)
    for port in inputs:
        text = re.sub(rf"\bdelayed_{port}\b", port, text)
    if re.match(r"^(SDFH|DFFHQN|DFFASRHQN)", cell):
        text = re.sub(r"\bbuf \((QN?), ", r"buf #0.1 (\1, ", text)
    return text


# Harness

def patterns(chain):
    generator = random.Random(1000 + chain)
    alternation = [index % 2 for index in range(ALTERNATION_BITS)]
    word = [generator.randint(0, 1) for _ in range(RANDOM_BITS)]
    return alternation + word


def write_harness(path, netlist, chains):
    longest = max(chain["length"] for chain in chains)
    cycles = longest + ALTERNATION_BITS + RANDOM_BITS + 2
    lines = ["`timescale 1ns/10ps", "module scan_shift_tb;", ""]

    # Ports
    connections = []
    for kind, name, msb, lsb in netlist.ports:
        width = f"[{msb}:{lsb}] " if msb is not None else ""
        if name in ("core_clk", "hclk", "scan_in"):
            lines.append(f"  logic {width}{name};")
        elif kind == "input":
            lines.append(f"  wire {width}{name};")
            held = 1 if name in ("scan_mode", "scan_en", "core_rst_n", "ahb_hresetn") else 0
            bits = (abs(msb - lsb) + 1) if msb is not None else 1
            lines.append(f"  assign {name} = {bits}'b{str(held) * bits};")
        else:
            lines.append(f"  wire {width}{name};")
        connections.append(f"    .{name}({name})")
    lines += ["", "  mce_top dut (", ",\n".join(connections), "  );", ""]

    # Clocks, 100 MHz each, hclk a quarter period behind
    half = PERIOD_NS / 2
    lines += [
        "  initial begin",
        "    core_clk = 1'b0;",
        f"    forever #{half} core_clk = ~core_clk;",
        "  end",
        "",
        "  initial begin",
        "    hclk = 1'b0;",
        f"    #{PERIOD_NS / 4};",
        f"    forever #{half} hclk = ~hclk;",
        "  end",
        "",
    ]

    # Chains: drive and sample at the falling edge, compare after the chain's length
    for chain in chains:
        index = chain["chain"]
        bits = chain["pattern"]
        text = "".join(str(bit) for bit in reversed(bits))
        count = len(bits)
        lines += [
            f"  // chain {index}",
            f"  localparam logic [{count - 1}:0] pattern_{index} = {count}'b{text};",
            f"  logic [{cycles - 1}:0] seen_{index};",
            f"  int cycle_{index} = 0;",
            f"  initial scan_in[{index}] = 1'b0;",
            f"  always @(negedge {chain['clock']}) begin",
            f"    seen_{index}[cycle_{index}] <= scan_out[{index}];",
            f"    if (cycle_{index} < {count})",
            f"      scan_in[{index}] <= pattern_{index}[cycle_{index}];",
            "    else",
            f"      scan_in[{index}] <= ~scan_in[{index}];",
            f"    cycle_{index} <= cycle_{index} + 1;",
            "  end",
            "",
        ]

    lines += [
        "  function automatic string stream(input logic [" + str(cycles - 1) + ":0] seen, input int length);",
        "    string text = \"\";",
        "    for (int index = 0; index < length; index++)",
        "      text = {text, seen[index] === 1'b1 ? \"1\" : seen[index] === 1'b0 ? \"0\" : \"x\"};",
        "    return text;",
        "  endfunction",
        "",
        "  initial begin",
        f"    #({cycles + 2} * {PERIOD_NS});",
    ]
    for chain in chains:
        index = chain["chain"]
        length = chain["length"]
        count = len(chain["pattern"])
        flip = "1'b1" if chain["inverted"] else "1'b0"
        lines += [
            "    begin",
            "      int wrong;",
            "      wrong = 0;",
            f"      for (int bit_index = 0; bit_index < {count}; bit_index++)",
            f"        if (seen_{index}[{length} + bit_index] !== (pattern_{index}[bit_index] ^ {flip}))",
            "          wrong++;",
            f"      $display(\"CHAIN {index} {chain['clock']} {length} %0d\", wrong);",
            f"      $display(\"STREAM {index} %s\", stream(seen_{index}, {cycles}));",
            "    end",
        ]
    lines += ["    $display(\"SHIFT DONE\");", "    $finish;", "  end", "", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def read_chains(path):
    chains = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) < 3 or not fields[0].isdigit() or not fields[2].isdigit():
            fail(f"{path}:{number}: cannot read '{line}'")
        chains.append({"chain": int(fields[0]), "clock": fields[1], "length": int(fields[2])})
    return chains


def rewire(netlist, chain, order):
    """Take one flop out of a chain: the flop after it shifts from the flop before it."""
    position = len(order) // 2
    target = order[position]
    source_net = netlist.pins[order[position - 2]]["QN"]
    start, end = netlist.spans[target]
    body, count = re.subn(r"\.SI\([^()]*\)", lambda _: f".SI({source_net})", netlist.text[start:end])
    if count != 1:
        fail(f"cannot rewire {target}")
    print(f"scan_shift: bad netlist: chain {chain} skips {order[position - 1]}, "
          f"{target} shifts from {order[position - 2]}")
    return start, end, body


def open_gates(netlist):
    """Every clock gate's test enable on scan_mode, for the diagnostic run."""
    edits = []
    for name, cell in netlist.cells.items():
        if kind_of(cell) != "gate":
            continue
        start, end = netlist.spans[name]
        body, count = re.subn(r"\.SE\([^()]*\)", ".SE(scan_mode)", netlist.text[start:end])
        if count != 1:
            fail(f"cannot reach the test enable of {name}")
        edits.append((start, end, body))
    print(f"scan_shift: diagnostic netlist: {len(edits)} clock gates open in shift through scan_mode")
    return edits


def build(args):
    kit_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    if not os.path.isdir(kit_dir):
        fail(f"missing folder {kit_dir}")
    macro_dir = os.path.join(args.root, "tb/macros")
    os.makedirs(args.out_dir, exist_ok=True)
    modules, primitives = kit_models(kit_dir)

    def base_model(cell):
        match = re.match(r"^(.*)_ASAP7_75t_(R|L|SL)$", cell)
        return modules.get(f"{match.group(1)}_ASAP7_75t_R") if match else None

    macro_outputs = {}
    for name in sorted(os.listdir(macro_dir)):
        for match in MODULE.finditer(read_text(os.path.join(macro_dir, name))):
            macro_outputs[match.group(1)] = outputs_in(match.group(0)) | set(
                re.findall(r"output\s+(?:reg|wire|logic)?\s*(?:\[[^\]]*\]\s*)?(\w+)", match.group(0)))

    def outputs_of(cell):
        if cell in macro_outputs:
            return macro_outputs[cell]
        model = base_model(cell)
        return outputs_in(model) if model else set()

    text = read_text(args.netlist)
    netlist = Netlist(text, outputs_of)
    declared = read_chains(args.chains)
    port_names = {name for kind, name in netlist.port_names() if kind == "input"}
    outputs = {name for kind, name in netlist.port_names() if kind == "output"}

    # Structure
    traced = {}
    for chain in range(CHAIN_COUNT):
        if f"scan_out[{chain}]" not in outputs:
            fail(f"the netlist has no scan_out[{chain}]")
        traced[chain] = trace_chain(netlist, chain, port_names)

    edits = []
    if args.bad:
        edits.append(rewire(netlist, args.bad_chain, traced[args.bad_chain][0]))
    if args.open_gates:
        edits += open_gates(netlist)
    if edits:
        for start, end, body in sorted(edits, reverse=True):
            text = text[:start] + body + text[end:]
        netlist_path = os.path.join(os.path.abspath(args.out_dir), "mce_top_changed.v")
        with open(netlist_path, "w") as handle:
            handle.write(text)
        netlist = Netlist(text, outputs_of)
        for chain in range(CHAIN_COUNT):
            traced[chain] = trace_chain(netlist, chain, port_names)
    else:
        netlist_path = os.path.abspath(args.netlist)
    diagnostic_path = os.path.join(args.out_dir, "diagnostic.txt")
    if args.open_gates:
        with open(diagnostic_path, "w") as handle:
            handle.write("every clock gate's test enable moved to scan_mode in a copy of the netlist\n")
    elif os.path.exists(diagnostic_path):
        os.remove(diagnostic_path)

    # Chain table: the declared length and clock go to the harness, the netlist gives the polarity
    chains = []
    with open(os.path.join(args.out_dir, "structure.txt"), "w") as handle:
        for entry in declared:
            index = entry["chain"]
            if index not in traced:
                fail(f"{args.chains} names chain {index}, which the netlist lacks")
            order, inversions, problem = traced[index]
            clocks = {}
            blocked = 0
            for flop in order:
                clock, gates = clock_of(netlist, flop, port_names)
                clocks[clock] = clocks.get(clock, 0) + 1
                if any(test != "scan_mode" for _, test in gates):
                    blocked += 1
            entry.update(traced=len(order), inverted=inversions % 2 == 1, problem=problem, clocks=clocks,
                         blocked=blocked, pattern=patterns(index))
            chains.append(entry)
            clock_text = ",".join(f"{name}:{count}" for name, count in sorted(clocks.items()))
            handle.write(f"{index} {entry['clock']} {entry['length']} traced {len(order)} "
                         f"{'inverted' if entry['inverted'] else 'true'} clocks {clock_text} "
                         f"gate_without_test_enable {blocked} {problem or 'complete'}\n")

    # Cell models in use
    used = sorted(set(netlist.cells.values()))
    with open(os.path.join(args.out_dir, "cells.v"), "w") as handle:
        handle.write("`timescale 1ns/10ps\n")
        for text_block in primitives.values():
            handle.write(text_block + "\n\n")
        for cell in used:
            if cell in macro_outputs:
                continue
            model = base_model(cell)
            if model is None:
                if any(netlist.pins[name] for name, master in netlist.cells.items() if master == cell):
                    fail(f"no model for {cell}")
                handle.write(f"module {cell};\nendmodule\n\n")
                continue
            copy = re.sub(r"^module \w+", f"module {cell}", model)
            handle.write(simulation_copy(copy, cell) + "\n\n")

    write_harness(os.path.join(args.out_dir, "scan_shift_tb.sv"), netlist, chains)
    with open(os.path.join(args.out_dir, "files.f"), "w") as handle:
        handle.write(os.path.join(os.path.abspath(args.out_dir), "cells.v") + "\n")
        for name in sorted(os.listdir(macro_dir)):
            handle.write(os.path.join(os.path.abspath(macro_dir), name) + "\n")
        handle.write(netlist_path + "\n")
        handle.write(os.path.join(os.path.abspath(args.out_dir), "scan_shift_tb.sv") + "\n")
    print(f"scan_shift: harness for {len(chains)} chains, {len(netlist.cells)} instances, {len(used)} masters")


# Verdict

def judge(args):
    structure = {}
    for line in read_text(os.path.join(args.out_dir, "structure.txt")).splitlines():
        fields = line.split()
        structure[int(fields[0])] = {
            "clock": fields[1], "length": int(fields[2]), "traced": int(fields[4]), "polarity": fields[5],
            "clocks": fields[7], "blocked": int(fields[9]), "problem": " ".join(fields[10:])}
    results = {}
    streams = {}
    done = False
    for line in read_text(args.log).splitlines():
        fields = line.split()
        if line.startswith("CHAIN ") and len(fields) == 5:
            results[int(fields[1])] = int(fields[4])
        elif line.startswith("STREAM ") and len(fields) == 3:
            streams[int(fields[1])] = fields[2]
        elif line.strip() == "SHIFT DONE":
            done = True

    problems = []
    if not done:
        problems.append("the simulation did not finish")
    core = sum(1 for entry in structure.values() if entry["clock"] == "core_clk")
    fabric = sum(1 for entry in structure.values() if entry["clock"] == "hclk")
    if len(structure) != CHAIN_COUNT or core != CORE_CHAINS or fabric != CHAIN_COUNT - CORE_CHAINS:
        problems.append(f"{len(structure)} chains, {core} on core_clk and {fabric} on hclk "
                        f"({CORE_CHAINS} and {CHAIN_COUNT - CORE_CHAINS} wanted)")

    print(f"{'chain':>5} {'clock':8} {'length':>6} {'traced':>6} {'polarity':8} {'gated':>5}  result")
    for index in sorted(structure):
        entry = structure[index]
        notes = []
        if index not in results:
            notes.append("no result from the simulation")
        elif results[index]:
            bits = patterns(index)
            notes.append(f"{results[index]} of {len(bits)} bits wrong")
            found = comes_back(streams.get(index, ""), bits)
            notes.append(f"pattern seen after {found}" if found else "pattern not seen at any delay")
        if entry["length"] > LONGEST:
            notes.append(f"longer than {LONGEST}")
        if entry["traced"] != entry["length"] or entry["problem"] != "complete":
            notes.append(f"netlist trace {entry['traced']} flops, {entry['problem']}")
        wanted = "core_clk" if index < CORE_CHAINS else "hclk"
        if entry["clock"] != wanted or entry["clocks"] != f"{wanted}:{entry['traced']}":
            notes.append(f"clocks {entry['clocks']}, {wanted} wanted")
        verdict = "PASS" if not notes else "FAIL " + "; ".join(notes)
        if notes:
            problems.append(f"chain {index}")
        print(f"{index:>5} {entry['clock']:8} {entry['length']:>6} {entry['traced']:>6} {entry['polarity']:8} "
              f"{entry['blocked']:>5}  {verdict}")

    diagnostic_path = os.path.join(args.out_dir, "diagnostic.txt")
    if os.path.exists(diagnostic_path):
        print(f"scan_shift: diagnostic run, {read_text(diagnostic_path).strip()}; no verdict on the netlist")
        sys.exit(2)
    if problems:
        print(f"scan_shift: FAIL ({len(problems)}: {', '.join(problems[:8])}{' ...' if len(problems) > 8 else ''})")
        sys.exit(1)
    print(f"scan_shift: PASS ({len(structure)} chains)")


def comes_back(stream, bits):
    """The delay, in cycles, at which the pattern or its complement shows on a stream, if any."""
    text = "".join(str(bit) for bit in bits)
    complement = "".join(str(1 - bit) for bit in bits)
    for delay in range(len(stream) - len(text) + 1):
        window = stream[delay:delay + len(text)]
        if window == text:
            return f"{delay} cycles, true"
        if window == complement:
            return f"{delay} cycles, inverted"
    return ""


def main():
    parser = argparse.ArgumentParser(description="scan shift harness and verdict")
    commands = parser.add_subparsers(dest="command", required=True)
    build_parser = commands.add_parser("build")
    build_parser.add_argument("netlist")
    build_parser.add_argument("chains")
    build_parser.add_argument("out_dir")
    build_parser.add_argument("--bad", action="store_true", help="rewire one chain in a copy of the netlist")
    build_parser.add_argument("--bad-chain", type=int, default=7)
    build_parser.add_argument("--open-gates", action="store_true",
                              help="diagnostic: clock gates opened by scan_mode in a copy of the netlist")
    build_parser.add_argument("--root", default=os.path.dirname(os.path.dirname(os.path.dirname(
        os.path.abspath(__file__)))))
    judge_parser = commands.add_parser("judge")
    judge_parser.add_argument("out_dir")
    judge_parser.add_argument("log")
    args = parser.parse_args()
    build(args) if args.command == "build" else judge(args)


if __name__ == "__main__":
    main()
