#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import NetlistError, escape, model_ports, read_model_ports, read_netlist  # noqa: E402

KIT_MODELS = "platforms/asap7/verilog/stdcell"
CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_")
SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_")
AND_OR = re.compile(r"^AO22\w*_ASAP7_75t_")
GROUP_ROOT = "u_clock_control/g_group[{}].u_group_mux/u_mux"
SCAN_PERIOD_NS = 4.0
RESET_PORTS = ("rst_n", "presetn")

# tester times of each stagger group in ns from a scan_clk rise: scan_in is driven so many periods
# ahead of the rise that captures it, and scan_out is strobed after the rise whose edge shifted it out.
# They are the nominal times of the shift constraints' bands, the middle of each band: 2.35 ns after
# the rising edge for group 0, 3.325 ns for group 1, and 2.25 and 3.35 ns after the falling edge (at
# 2.0 ns) for groups 2 and 3.
TESTER_TIMES = [
    # drive, periods ahead, strobe
    (2.35, 1, 2.35),
    (3.325, 1, 3.325),
    (0.25, 0, 4.25),
    (1.35, 0, 5.35),
]
FLOP_OUTPUT_DELAY_NS = 0.02


class CheckError(Exception):
    pass


def fail_hard(message):
    print(f"FAIL scan simulation could not run: {message}")
    sys.exit(2)


# cell models
def kit_models(flow_home, used):
    directory = os.path.join(flow_home, KIT_MODELS)
    modules = {}
    primitives = {}
    for file_name in sorted(os.listdir(directory)):
        if not file_name.startswith("asap7sc7p5t_"):
            continue
        with open(os.path.join(directory, file_name)) as stream:
            text = stream.read()
        for match in re.finditer(r"^(module|primitive)\s+(\w+)\b.*?^end\1\b", text, re.S | re.M):
            table = modules if match.group(1) == "module" else primitives
            table.setdefault(match.group(2), match.group(0))
    lines = ["`timescale 1ns/1ps"]
    lines += primitives.values()
    for cell in sorted(used):
        match = CELL.match(cell)
        if not match:
            continue
        base = f"{match.group(1)}_ASAP7_75t_R"
        if base not in modules:
            if PHYSICAL.match(cell):
                lines.append(f"module {cell};\nendmodule")
                continue
            raise CheckError(f"no kit model for {cell}")
        text = re.sub(rf"^module\s+{base}\b", f"module {cell}", modules[base])
        # Zero-delay flops behind a buffered clock tree take data that a flop clocked a few deltas
        # earlier has already changed, so every storage output is given a small delay.
        if re.search(r"\baltos_(dff|latch)", text):
            text, count = re.subn(r"\bbuf\s*\((\w+),\s*(int_fwire_\w+)\);", rf"buf #{FLOP_OUTPUT_DELAY_NS} (\1, \2);", text)
            if count == 0 and not cell.startswith("ICG"):
                raise CheckError(f"no output to delay in the model of {cell}")
        lines.append(text)
    return lines


# chain tracing
class Level:
    def __init__(self, module, cell_ports, children):
        self.module = module
        self.children = children
        self.parent = {}
        for target, value in module.assigns:
            for left, right in zip(target, value):
                self.union(left, right)
        self.loads = {}
        self.drivers = {}
        self.sources = {}
        self.input_bits = {}
        for port, direction in module.directions.items():
            if direction == "input":
                for bit in module.bits(port):
                    self.drivers.setdefault(self.find(bit), []).append(f"port {port}")
                    self.input_bits.setdefault(self.find(bit), bit)
        for index, (cell, name, pins) in enumerate(module.instances):
            ports = cell_ports.get(cell)
            if ports is None:
                if pins:
                    raise CheckError(f"no model for cell {cell} ({name})")
                continue
            for pin, bits in pins.items():
                if pin not in ports:
                    raise CheckError(f"{cell} has no pin {pin} ({name})")
                direction, width = ports[pin]
                if bits and len(bits) != width:
                    raise CheckError(f"{name}.{pin} has {len(bits)} bits for {width}")
                if direction != "input":
                    for bit in bits:
                        self.drivers.setdefault(self.find(bit), []).append(f"{name}.{pin}")
                        self.sources.setdefault(self.find(bit), (index, pin))
                    continue
                for position, bit in enumerate(bits):
                    self.loads.setdefault(self.find(bit), []).append((index, pin, width - 1 - position))
        self.output_ports = {}
        for port, direction in module.directions.items():
            if direction == "output":
                for bit in module.bits(port):
                    self.output_ports.setdefault(self.find(bit), []).append(bit)

    # Every net that a cell reads has exactly one driver: a cell output, an input port or a constant.
    def driver_problems(self):
        undriven = [net for net in self.loads if not net.startswith("const") and net not in self.drivers]
        multiple = [net for net, drivers in self.drivers.items() if len(drivers) > 1]
        return undriven, multiple

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, left, right):
        a, b = self.find(left), self.find(right)
        if a != b:
            if b.startswith("const"):
                a, b = b, a
            self.parent[b] = a

    def pin_net(self, index, pin, bit=0):
        bits = self.module.instances[index][2].get(pin, [])
        if not bits:
            return None
        return self.find(bits[len(bits) - 1 - bit])

    # The origin of a net through buffers and inverters and, for a clock, also through clock gates and
    # the muxes that test_mode holds on their first input: ("group", g, parity), ("port", bit, parity)
    # or None for anything else.
    def origin(self, net, roots=(), clock=False):
        parity = 0
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            if net in self.input_bits:
                return "port", self.input_bits[net], parity
            if net not in self.sources:
                return None
            index, pin = self.sources[net]
            cell, name, _ = self.module.instances[index]
            if name in roots:
                return "group", roots.index(name), parity
            if (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "Y":
                parity ^= 1 if INVERTER.match(cell) else 0
                net = self.pin_net(index, "A")
            elif clock and CLOCK_GATE.match(cell) and pin == "GCLK":
                net = self.pin_net(index, "CLK")
            elif clock and AND_OR.match(cell) and pin == "Y" and self.test_mode_selects(index):
                net = self.pin_net(index, "A1")
            else:
                return None
        return None

    def test_mode_selects(self, index):
        selects = [self.origin(self.pin_net(index, pin)) for pin in ("A2", "B2")]
        return selects == [("port", "test_mode", 0), ("port", "test_mode", 1)]

    # The successor of a scan net is the one SI pin, child scan input or scan output port that it reaches
    # through buffers and inverters. Anything else is a broken or forked chain.
    def successor(self, net):
        found = []
        frontier = [(net, 0)]
        seen = set()
        while frontier:
            current, parity = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            for bit in self.output_ports.get(current, []):
                if bit.startswith("scan_out"):
                    found.append(("port", bit, parity))
            for index, pin, bit in self.loads.get(current, []):
                cell, name, _ = self.module.instances[index]
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", index, parity))
                elif cell in self.children and pin == "scan_in":
                    found.append(("child", (index, bit), parity))
                elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                    out = self.pin_net(index, "Y")
                    if out is not None:
                        frontier.append((out, parity ^ (1 if INVERTER.match(cell) else 0)))
        return found

    def trace(self, start_bit, prefix):
        """flops of one chain as (path, parity from the stored value to the next stored value)"""
        flops = []
        lead = 0
        net = self.find(start_bit)
        visited = set()
        while True:
            found = self.successor(net)
            if len(found) != 1:
                what = ", ".join(str(f[1]) for f in found[:4]) or "nothing"
                raise CheckError(f"chain from {start_bit} splits or stops after {len(flops)} flops: {what}")
            kind, target, parity = found[0]
            if flops:
                flops[-1][1] ^= parity
            else:
                lead ^= parity
            if kind == "port":
                return lead, flops, target
            if kind == "flop":
                if target in visited:
                    raise CheckError(f"chain from {start_bit} loops")
                visited.add(target)
                name = self.module.instances[target][1]
                flops.append([prefix + [name], 1])
                net = self.pin_net(target, "QN")
                if net is None:
                    raise CheckError(f"{name} has no QN net")
                continue
            index, bit = target
            cell, name, _ = self.module.instances[index]
            child = self.children[cell]
            child_lead, child_flops, child_end = child.chains[bit]
            if flops:
                flops[-1][1] ^= child_lead
            else:
                lead ^= child_lead
            for path, inner in child_flops:
                flops.append([prefix + [name] + path, inner])
            end_bit = int(re.search(r"\[(\d+)\]$", child_end).group(1))
            net = self.pin_net(index, "scan_out", end_bit)
            if net is None:
                raise CheckError(f"{name}.scan_out[{end_bit}] is unconnected")

    def trace_all(self, prefix):
        self.chains = []
        self.errors = []
        inputs = sorted(self.module.bits("scan_in"), key=lambda b: int(re.search(r"\[(\d+)\]$", b).group(1)))
        for bit in inputs:
            try:
                lead, flops, end = self.trace(bit, prefix)
                if end != bit.replace("scan_in", "scan_out"):
                    raise CheckError(f"chain from {bit} ends at {end}")
                self.chains.append((lead, flops, end))
            except CheckError as error:
                self.errors.append(str(error))
                self.chains.append(None)
        return self.chains


# The stagger group of a chain is that of the group root clocking all its flops, through the partition
# clock pin for flops inside a partition.
def chain_groups(level, roots):
    names = {name: index for index, (_, name, _) in enumerate(level.module.instances)}
    child_names = {}
    child_clocks = {}
    origins = {}
    found = []
    for number, chain in enumerate(level.chains):
        if chain is None:
            raise CheckError(f"chain {number}, which is not traced")
        seen = set()
        for path, _ in chain[1]:
            index = names[path[0]]
            if len(path) == 1:
                net = level.pin_net(index, "CLK")
            else:
                cell = level.module.instances[index][0]
                child = level.children[cell]
                if (cell, path[1]) not in child_clocks:
                    if cell not in child_names:
                        child_names[cell] = {name: i for i, (_, name, _) in enumerate(child.module.instances)}
                    child_clocks[cell, path[1]] = child.origin(child.pin_net(child_names[cell][path[1]], "CLK"),
                                                               clock=True)
                source = child_clocks[cell, path[1]]
                if source is None or source[0] != "port" or source[2]:
                    raise CheckError(f"chain {number}, since {'/'.join(path)} has no clock from a port of {cell}")
                port = re.sub(r"\[\d+\]$", "", source[1])
                bits = level.module.instances[index][2].get(port, [])
                position = child.module.bits(port).index(source[1])
                net = level.find(bits[position]) if bits else None
            if net not in origins:
                origins[net] = level.origin(net, roots, clock=True)
            seen.add(origins[net])
        if len(seen) != 1 or None in seen or next(iter(seen))[0] != "group" or next(iter(seen))[2]:
            raise CheckError(f"chain {number}, whose flops are clocked from {sorted(seen, key=str)[:3]}")
        found.append(next(iter(seen))[1])
    return found


# testbench
def period_events(clock, used):
    """one scan period of the tester as (offset, order, statement)"""
    half = SCAN_PERIOD_NS / 2
    clocked = "if (period >= 0 && period < periods)"
    events = [(0.0, 0, f"{clocked} {clock} = 1'b1;"), (half, 0, f"{clocked} {clock} = 1'b0;")]
    latest = max(TESTER_TIMES[group][2] for group in used)
    for group in used:
        drive, ahead, strobe = TESTER_TIMES[group]
        events.append((drive, 1, f"drive({group}, period{f' + {ahead}' if ahead else ''});"))
        back = int(strobe // SCAN_PERIOD_NS)
        events.append((strobe - back * SCAN_PERIOD_NS, 2, f"strobe({group}, period{f' - {back}' if back else ''});"))
    back = int(latest // SCAN_PERIOD_NS)
    events.append((latest - back * SCAN_PERIOD_NS, 3, f"show(period{f' - {back}' if back else ''});"))
    return sorted(events)


def testbench(top, chains, flops, shift_in, capture_inputs, groups, unload_in, chain_group, pulse_reset):
    count = len(chains)
    total = len(flops)
    paths = [".".join(["dut"] + [escape(part) for part in path]) for path in flops]
    lines = ["`timescale 1ns/1ps", "module scan_tb;"]
    for port, direction in top.directions.items():
        width = top.port_width(port)
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"  {kind} [{width - 1}:0] {escape(port)};")
    lines.append(f"  {top.name} dut ({', '.join(f'.{escape(p)}({escape(p)})' for p in top.ports)});")
    lines += [
        f"  reg [{count - 1}:0] shift_stimulus [0:{len(shift_in) - 1}];",
        f"  reg [{count - 1}:0] unload_stimulus [0:{len(unload_in) - 1}];",
        f"  reg [{count - 1}:0] group_mask [0:{len(TESTER_TIMES) - 1}];",
        f"  reg [{count - 1}:0] observed [0:1];",
        f"  reg [0:{total - 1}] loaded, predicted, clocked, captured;",
        "  reg unloading;",
        "  integer cycle, periods, lowest;",
        "  integer edges [0:3];",
    ]
    lines += ["  realtime scan_rise = 0.0;", "  realtime phase [0:3];"]
    clock = "scan_clk" if "scan_clk" in top.directions else "clk"

    # resets from the first load edge to the last unload edge
    lines += ["  reg shifting = 1'b0;", "  realtime first_edge = 0.0;", "  realtime last_edge = 0.0;"]
    for port in RESET_PORTS:
        if top.directions.get(port) != "input":
            continue
        lines += [
            f"  realtime {port}_low = -1.0;",
            f"  always @(shifting or {port})",
            f"    if (shifting && {port} !== 1'b1 && {port}_low < 0.0) begin",
            f"      {port}_low = $realtime;",
            f'      $display("RESET {port} %.3f", $realtime);',
            "    end",
        ]
    if groups:
        lines.append("  always @(posedge scan_clk) scan_rise = $realtime;")
    else:
        lines.append(f"  always @(posedge {clock}) if (shifting) last_edge = $realtime;")
    for group, root in enumerate(groups):
        lines.append(f"  always @(posedge dut.{escape(root)}.Y) begin")
        lines.append(f"    edges[{group}] = edges[{group}] + 1;")
        lines.append(f"    phase[{group}] = $realtime - scan_rise;")
        lines.append("    if (shifting) last_edge = $realtime;")
        lines.append("  end")

    # tester drive and strobe of each group
    lines += [
        "  task report_edges(input [63:0] window);",
        "    begin",
        '      $display("EDGES %0s %0d %0d %0d %0d", window, edges[0], edges[1], edges[2], edges[3]);',
        "      edges[0] = 0; edges[1] = 0; edges[2] = 0; edges[3] = 0;",
        "    end",
        "  endtask",
        "  task drive(input integer group, input integer number);",
        "    if (number >= 0 && number < periods)",
        "      scan_in = (scan_in & ~group_mask[group])",
        "        | ((unloading ? unload_stimulus[number] : shift_stimulus[number]) & group_mask[group]);",
        "  endtask",
        "  task strobe(input integer group, input integer number);",
        "    if (number >= lowest && number < periods)",
        "      observed[number & 1] = (observed[number & 1] & ~group_mask[group]) | (scan_out & group_mask[group]);",
        "  endtask",
        "  task show(input integer number);",
        "    if (number >= lowest && number < periods) begin",
        '      if (unloading) $display("UNLOAD %0d %b", number, observed[number & 1]);',
        '      else $display("SHIFT %0d %b", number, observed[number & 1]);',
        "    end",
        "  endtask",
        "  task scan_period(input integer period);",
        "    begin",
    ]
    used = sorted(set(chain_group))
    now = 0.0
    for offset, _, statement in period_events(clock, used):
        if offset > now:
            lines.append(f"      #{offset - now:.3f};")
            now = offset
        lines.append(f"      {statement}")
    lines += [f"      #{SCAN_PERIOD_NS - now:.3f};", "    end", "  endtask"]

    # periods before the first rise and after the last one that still drive or strobe
    first = -max(TESTER_TIMES[group][1] for group in used)
    tail = int(max(TESTER_TIMES[group][2] for group in used) // SCAN_PERIOD_NS)
    half = SCAN_PERIOD_NS / 2
    lines += [
        "  initial begin",
        '    $readmemb("shift.mem", shift_stimulus);',
        '    $readmemb("unload.mem", unload_stimulus);',
        "    edges[0] = 0; edges[1] = 0; edges[2] = 0; edges[3] = 0;",
    ]
    for group in range(len(TESTER_TIMES)):
        mask = "".join("1" if chain_group[chain] == group else "0" for chain in reversed(range(count)))
        lines.append(f"    group_mask[{group}] = {count}'b{mask};")
    for port, value in capture_inputs.items():
        lines.append(f"    {escape(port)} = {top.port_width(port)}'b{value};")
    lines += [
        f"    scan_in = {count}'b0;",
        f"    #{SCAN_PERIOD_NS * 2};",
        "    // test mode is entered with scan_clk parked low, which clears the stagger gates",
        "    test_mode = 1'b1;",
        f"    #{SCAN_PERIOD_NS * 2};",
        "    report_edges(\"start\");",
        "    // the tester changes scan_enable only after scan_clk has been low a full period",
        "    scan_enable = 1'b1;",
        f"    #{SCAN_PERIOD_NS * 2};",
        "    report_edges(\"entry\");",
        f"    unloading = 1'b0; periods = {len(shift_in)}; lowest = 0;",
        f"    for (cycle = {first}; cycle < {len(shift_in) + tail}; cycle = cycle + 1) begin",
        "      if (cycle == 0) begin",
        "        shifting = 1'b1;",
        "        first_edge = $realtime;",
        "      end",
    ]
    if pulse_reset:
        middle = len(shift_in) // 2
        lines += [f"      if (cycle == {middle}) rst_n = 1'b0;", f"      if (cycle == {middle + 1}) rst_n = 1'b1;"]
    lines += [
        "      scan_period(cycle);",
        "    end",
        "    report_edges(\"shift\");",
        '    $display("PHASES %.4f %.4f %.4f %.4f", phase[0], phase[1], phase[2], phase[3]);',
    ]
    for index, path in enumerate(paths):
        lines.append(f"    loaded[{index}] = {path}.QN;")
    lines += [
        '    $display("LOADED %b", loaded);',
        f"    #{SCAN_PERIOD_NS};",
        "    scan_enable = 1'b0;",
        f"    #{SCAN_PERIOD_NS};",
    ]
    for index, path in enumerate(paths):
        lines.append(f"    predicted[{index}] = {path}.D;")
    lines += [f"    {clock} = 1'b1;", f"    #{half / 2};"]
    for index, path in enumerate(paths):
        lines.append(f"    clocked[{index}] = {path}.CLK;")
    lines += [f"    #{half / 2};", f"    {clock} = 1'b0;", f"    #{half / 2};"]
    for index, path in enumerate(paths):
        lines.append(f"    captured[{index}] = {path}.QN;")
    lines += [
        '    $display("PREDICTED %b", predicted);',
        '    $display("CLOCKED %b", clocked);',
        '    $display("CAPTURED %b", captured);',
        f"    #{SCAN_PERIOD_NS - half / 2};",
        "    scan_enable = 1'b1;",
        f"    #{SCAN_PERIOD_NS};",
        "    report_edges(\"capture\");",
        f"    unloading = 1'b1; periods = {len(unload_in)}; lowest = -1;",
        f"    for (cycle = {first}; cycle < {len(unload_in) + tail}; cycle = cycle + 1)",
        "      scan_period(cycle);",
        "    report_edges(\"unload\");",
        "    shifting = 1'b0;",
        '    $display("WINDOW %.3f %.3f", first_edge, last_edge);',
        '    $display("DONE");',
        "    $finish(0);",
        "  end",
        "endmodule",
    ]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--partition-netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--stage-ps", type=float, default=60.0)
    parser.add_argument("--max-chain", type=int, default=600)
    parser.add_argument("--spread", type=float, default=0.05)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--pulse-reset", action="store_true")
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    os.makedirs(args.out, exist_ok=True)
    for path in [args.netlist, args.partition_netlist] + args.models:
        if path and not os.path.isfile(path):
            fail_hard(f"missing {path}")

    # netlists and models
    try:
        modules = read_netlist(args.netlist)
        if args.partition_netlist:
            modules.update(read_netlist(args.partition_netlist))
        if args.top not in modules:
            raise CheckError(f"{args.netlist} has no module {args.top}")
        used = {cell for module in modules.values() for cell, _, _ in module.instances}
        macro_ports = {}
        for path in args.models:
            macro_ports.update(read_model_ports(path))
        cell_lines = kit_models(flow_home, used)
        cell_ports = model_ports("\n".join(cell_lines))
        cell_ports.update(macro_ports)
        for name, module in modules.items():
            cell_ports[name] = {port: (module.directions[port], module.port_width(port)) for port in module.ports}
        missing = sorted(cell for cell in used if cell not in cell_ports and cell not in modules)
        if missing:
            raise CheckError(f"no model for {', '.join(missing[:5])}")
    except (NetlistError, CheckError, OSError) as error:
        fail_hard(str(error))

    # chains, partitions first
    top = modules[args.top]
    children = {}
    trace_errors = []
    for name, module in modules.items():
        if name != args.top and "scan_in" in module.directions:
            child = Level(module, cell_ports, {})
            child.trace_all([])
            children[name] = child
            trace_errors += [f"{name}: {e}" for e in child.errors]
    try:
        level = Level(top, cell_ports, children)
    except CheckError as error:
        fail_hard(str(error))
    level.trace_all([])
    trace_errors += [f"{args.top}: {e}" for e in level.errors]
    driver_errors = []
    for name, checked in list(children.items()) + [(args.top, level)]:
        undriven, multiple = checked.driver_problems()
        if undriven:
            driver_errors.append(f"{name}: {len(undriven)} nets read but not driven ({', '.join(sorted(undriven)[:3])})")
        if multiple:
            examples = ", ".join(f"{net} by {' and '.join(checked.drivers[net][:2])}" for net in sorted(multiple)[:2])
            driver_errors.append(f"{name}: {len(multiple)} nets with more than one driver ({examples})")
    chains = level.chains
    count = len(chains)
    if count == 0:
        fail_hard("no scan_in ports")

    # stimulus
    generator = random.Random(args.seed)
    traced = [len(chain[1]) if chain else args.max_chain for chain in chains]
    span = max(traced) + 8
    marker = span
    shift_in = [[0] * count for _ in range(span)] + [[1] * count] + [[0] * count for _ in range(span)]
    shift_in += [[generator.randint(0, 1) for _ in range(count)] for _ in range(2 * span)]
    unload_in = [[generator.randint(0, 1) for _ in range(count)] for _ in range(span)]
    flops = [path for chain in chains if chain for path, _ in chain[1]]
    capture_inputs = {}
    for port, direction in top.directions.items():
        if direction != "input" or port in ("scan_in",):
            continue
        width = top.port_width(port)
        if port in ("rst_n", "presetn"):
            value = "1"
        elif port in ("clk", "pclk", "scan_clk", "scan_enable", "test_mode"):
            value = "0"
        else:
            value = "".join(str(generator.randint(0, 1)) for _ in range(width))
        capture_inputs[port] = value
    groups = []
    if "scan_clk" in top.directions:
        names = {name for _, name, _ in top.instances}
        for group in range(4):
            root = GROUP_ROOT.format(group)
            if root not in names:
                fail_hard(f"no stagger group root {root}")
            groups.append(root)
        try:
            chain_group = chain_groups(level, groups)
        except CheckError as error:
            fail_hard(f"no stagger group for {error}")
    else:
        # a partition on its own shifts on the rise of clk, as group 0 does
        chain_group = [0] * count
    print("chains by stagger group: " + ", ".join(f"{chain_group.count(group)} in {group}"
                                                  for group in range(len(TESTER_TIMES))))

    # run-time copies: cells, the top netlist with a delay in each stagger stage, testbench
    with open(os.path.join(args.out, "cells.v"), "w") as stream:
        stream.write("\n".join(cell_lines) + "\n")
    netlist_copy = os.path.join(args.out, "netlist.v")
    with open(args.netlist) as stream:
        text = stream.read()
    stages = 0
    if groups:
        stage_cells = set()

        def delayed(match):
            stage_cells.add(match.group(2))
            return f"{match.group(1)}{match.group(2)}_stage{match.group(3)}"

        text, stages = re.subn(r"^(\s*)(HB\w+_ASAP7_75t_\w+)(\s+\\u_clock_control/u_delay_\S+\s)", delayed, text, flags=re.M)
        if stages == 0:
            fail_hard("no delay line stages under u_clock_control")
        with open(os.path.join(args.out, "cells.v"), "a") as stream:
            for cell in sorted(stage_cells):
                stream.write(f"module {cell}_stage (output Y, input A);\n  buf #{args.stage_ps / 1000:.3f} (Y, A);\nendmodule\n")
    with open(netlist_copy, "w") as stream:
        stream.write(text)
    with open(os.path.join(args.out, "shift.mem"), "w") as stream:
        stream.writelines("".join(str(b) for b in reversed(row)) + "\n" for row in shift_in)
    with open(os.path.join(args.out, "unload.mem"), "w") as stream:
        stream.writelines("".join(str(b) for b in reversed(row)) + "\n" for row in unload_in)
    with open(os.path.join(args.out, "scan_tb.v"), "w") as stream:
        stream.write("\n".join(testbench(top, chains, flops, shift_in, capture_inputs, groups, unload_in, chain_group,
                                         args.pulse_reset)) + "\n")

    # simulation
    sources = ["scan_tb.v", "netlist.v", "cells.v"] + [os.path.abspath(p) for p in args.models]
    if args.partition_netlist:
        sources.append(os.path.abspath(args.partition_netlist))
    compile_command = ["iverilog", "-g2012", "-o", "scan_tb.vvp", "-s", "scan_tb"] + sources
    try:
        result = subprocess.run(compile_command, cwd=args.out, capture_output=True, text=True, timeout=args.timeout)
        with open(os.path.join(args.out, "compile.log"), "w") as stream:
            stream.write(result.stdout + result.stderr)
        if result.returncode != 0:
            fail_hard(f"iverilog exit {result.returncode}: {(result.stdout + result.stderr).strip()[:600]}")
        result = subprocess.run(["vvp", "-n", "scan_tb.vvp"], cwd=args.out, capture_output=True, text=True,
                                timeout=args.timeout)
        with open(os.path.join(args.out, "sim.log"), "w") as stream:
            stream.write(result.stdout + result.stderr)
        if result.returncode != 0:
            fail_hard(f"vvp exit {result.returncode}")
    except subprocess.TimeoutExpired:
        fail_hard(f"time-out after {args.timeout} s")

    # results
    shifted = {}
    unloaded = {}
    vectors = {}
    edges = {}
    resets = {}
    window = None
    done = False
    for line in result.stdout.splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] in ("SHIFT", "UNLOAD") and len(fields) == 3 and len(fields[2]) == count:
            (shifted if fields[0] == "SHIFT" else unloaded)[int(fields[1])] = fields[2][::-1]
        elif fields[0] in ("LOADED", "PREDICTED", "CLOCKED", "CAPTURED") and len(fields) == 2 and len(fields[1]) == len(flops):
            vectors[fields[0]] = fields[1]
        elif fields[0] == "EDGES" and len(fields) == 6:
            edges[fields[1]] = [int(f) for f in fields[2:]]
        elif fields[0] == "PHASES" and len(fields) == 5:
            edges["phases"] = [float(f) for f in fields[1:]]
        elif fields[0] == "RESET" and len(fields) == 3 and fields[1] in RESET_PORTS:
            resets[fields[1]] = float(fields[2])
        elif fields[0] == "WINDOW" and len(fields) == 3:
            window = [float(f) for f in fields[1:]]
        elif fields == ["DONE"]:
            done = True
        else:
            fail_hard(f"unparsed simulation line: {line[:120]}")
    if (not done or len(shifted) != len(shift_in) or len(unloaded) != len(unload_in) + 1 or len(vectors) != 4
            or window is None):
        fail_hard("simulation output incomplete")

    reset_ports = [port for port in RESET_PORTS if top.directions.get(port) == "input"]
    return evaluate(args, chains, driver_errors, trace_errors, shift_in, unload_in, shifted, unloaded, vectors, edges,
                    marker, span, groups, stages, reset_ports, resets, window)



def evaluate(args, chains, driver_errors, trace_errors, shift_in, unload_in, shifted, unloaded, vectors, edges, marker, span,
             groups, stages, reset_ports, resets, window):
    failures = 0

    def result(name, ok, detail):
        nonlocal failures
        failures += 0 if ok else 1
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")

    count = len(chains)
    result("netlist_drivers", not driver_errors, "; ".join(driver_errors) if driver_errors else
           "every net that a cell reads has one driver")
    result("chain_trace", not trace_errors, f"{count} chains traced in the netlist" +
           (f", {len(trace_errors)} broken: {trace_errors[0]}" if trace_errors else ""))

    # lengths by shifting a single marker through a flushed chain
    lengths = []
    parities = []
    for chain in range(count):
        steady = shifted[marker - 1][chain]
        length = None
        if steady in "01":
            for cycle in range(marker, marker + span):
                if shifted[cycle][chain] != steady:
                    length = cycle - marker + 1
                    break
        lengths.append(length)
        parities.append(int(steady) if steady in "01" else None)
    unknown = [c for c in range(count) if lengths[c] is None]
    known = [length for length in lengths if length is not None]
    result("flush", not unknown, f"marker seen at every scan_out" if not unknown else
           f"no marker at scan_out {unknown[:8]}")
    if known:
        longest, shortest = max(known), min(known)
        result("chain_length", not unknown and longest <= args.max_chain,
               f"{len(known)} chains of {shortest} to {longest} flops by shifting, limit {args.max_chain}")
        result("chain_balance", not unknown and longest <= (1 + args.spread) * shortest,
               f"longest {longest} is {100.0 * (longest / shortest - 1):.2f}% over shortest {shortest}, "
               f"limit {100 * args.spread:.0f}%")
        histogram = {}
        for length in known:
            histogram[length] = histogram.get(length, 0) + 1
        print("chain lengths: " + ", ".join(f"{n} x {length}" for length, n in sorted(histogram.items())))
    agree = [c for c in range(count) if chains[c] and lengths[c] == len(chains[c][1])
             and parities[c] == (chains[c][0] + sum(p for _, p in chains[c][1])) % 2]
    result("trace_matches_shift", len(agree) == count, f"{len(agree)} of {count} chains have the traced length and inversion")

    # the pattern comes back exactly
    mismatches = 0
    compared = 0
    for chain in range(count):
        length, parity = lengths[chain], parities[chain]
        if length is None:
            continue
        for cycle in range(marker, len(shift_in)):
            expected = shift_in[cycle - length + 1][chain] ^ parity
            compared += 1
            if shifted[cycle][chain] != str(expected):
                mismatches += 1
    result("shift_pattern", mismatches == 0 and compared > 0 and not unknown,
           f"{compared} bits out of scan_out after the marker, {mismatches} differ from scan_in"
           + (f", {len(unknown)} chains without a length not compared" if unknown else ""))

    # resets inactive from the first load edge to the last unload edge
    first, last = window
    early = sorted((time, port) for port, time in resets.items() if time <= last)
    if early:
        detail = f"{early[0][1]} low at {early[0][0]:.3f} ns, between the first load edge at {first:.3f} ns and the " \
                 f"last unload edge at {last:.3f} ns"
    else:
        detail = f"{' and '.join(reset_ports) or 'no reset'} at 1 from the first load edge at {first:.3f} ns to the " \
                 f"last unload edge at {last:.3f} ns"
    result("reset_static", not early and last > first, detail)

    # states after the load, from the traced order
    if trace_errors:
        result("capture", False, "not judged, since the chains could not be traced")
        return exit_code(failures)
    loaded = vectors["LOADED"]
    predicted_d = vectors["PREDICTED"]
    clocked = vectors["CLOCKED"]
    captured = vectors["CAPTURED"]
    load_mismatch = 0
    index = 0
    states = []
    for chain_index, (lead, flops, _) in enumerate(chains):
        parity = lead
        last = len(shift_in) - 1
        for position, (_, inner) in enumerate(flops):
            stored = shift_in[last - position][chain_index] ^ parity
            states.append(stored)
            if loaded[index] != str(1 - stored):
                load_mismatch += 1
            parity ^= inner
            index += 1
    result("load", load_mismatch == 0, f"{len(states)} flops hold the loaded pattern, {load_mismatch} do not")

    # capture: a clocked flop takes D, a gated one keeps its state
    expected_state = []
    taken = 0
    unknown_bits = 0
    for index, stored in enumerate(states):
        edge, data = clocked[index], predicted_d[index]
        if edge == "1":
            taken += 1
            value = data
        elif edge == "0":
            value = str(stored)
        else:
            value = str(stored) if data == str(stored) else "x"
        if value not in "01":
            value = "x"
            unknown_bits += 1
        expected_state.append(value)
    changed = sum(1 for index, stored in enumerate(states) if expected_state[index] not in ("x", str(stored)))
    capture_mismatch = 0
    for index, value in enumerate(expected_state):
        seen = captured[index]
        if value == "x":
            continue
        if seen != str(1 - int(value)):
            capture_mismatch += 1
    result("capture", capture_mismatch == 0 and changed > 0,
           f"{taken} flops clocked, capture changes {changed} bits, {capture_mismatch} flops differ from the netlist's D, "
           f"{unknown_bits} unknown")

    # unload of the captured states
    unload_mismatch = 0
    unload_compared = 0
    index = 0
    for chain_index, (lead, flops, _) in enumerate(chains):
        length = len(flops)
        values = expected_state[index:index + length]
        index += length
        parity = 0
        for position in range(length - 1, -1, -1):
            parity ^= flops[position][1]
            cycle = length - 2 - position
            if values[position] == "x":
                continue
            expected = int(values[position]) ^ parity
            unload_compared += 1
            if unloaded[cycle][chain_index] != str(expected):
                unload_mismatch += 1
    result("unload", unload_mismatch == 0 and unload_compared > 0,
           f"{unload_compared} captured bits unloaded, {unload_mismatch} differ from the prediction")

    # stagger groups: one edge each for the capture, one each shift cycle
    if groups:
        shift_cycles = len(shift_in)
        unload_cycles = len(unload_in)
        ok = (edges.get("entry") == [0] * 4 and edges.get("shift") == [shift_cycles] * 4
              and edges.get("capture") == [1] * 4 and edges.get("unload") == [unload_cycles] * 4)
        result("group_edges", ok, f"rising edges at the four group roots: entry {edges.get('entry')}, "
               f"shift {edges.get('shift')} of {shift_cycles}, capture {edges.get('capture')}, "
               f"unload {edges.get('unload')} of {unload_cycles}; {stages} delay stages of {args.stage_ps:.0f} ps")
        delay = stages / 2 * args.stage_ps / 1000
        expected = [0.0, delay, SCAN_PERIOD_NS / 2, SCAN_PERIOD_NS / 2 + delay]
        phases = edges.get("phases", [])
        ok = len(phases) == 4 and all(abs(seen - want) < 0.002 for seen, want in zip(phases, expected))
        result("group_phases", ok, "last shift edge of groups 0 to 3 at " + ", ".join(f"{p:.3f}" for p in phases)
               + " ns after scan_clk rose, expected " + ", ".join(f"{p:.3f}" for p in expected))
    return exit_code(failures)


def exit_code(failures):
    print(f"{failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
