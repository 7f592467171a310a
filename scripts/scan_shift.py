#!/usr/bin/env python3
# Scan shift simulation

import argparse
import glob
import os
import random
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PERIOD_NS = 10.0
PARTITION_STITCH = os.path.join(ROOT, "flow/scripts/scan_stitch.tcl")
SLICE_STITCH = os.path.join(ROOT, "flow/slice_scripts/scan_stitch.tcl")

# partitions that each slice chain passes through, in order, by chain
SLICE_ROUTES = [["u_bank0", "u_bank2"]] * 4 + [["u_bank1", "u_bank3", "u_sched"]] * 4
SLICE_PARTITIONS = {"u_bank0": "msc_bank", "u_bank1": "msc_bank", "u_bank2": "msc_bank", "u_bank3": "msc_bank",
                    "u_sched": "msc_sched"}


def fail(message):
    print(f"scan_shift: FAIL {message}")
    sys.exit(1)


def read_netlist(path):
    if not os.path.isfile(path):
        fail(f"no netlist at {path}")
    with open(path) as stream:
        return stream.read()


def module_body(text, top):
    match = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        fail(f"module {top} not found in the netlist")
    return match.group(2)


def top_ports(text, top):
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", module_body(text, top), re.M):
        for name in names.split(","):
            ports.append((direction, width or "", name.strip()))
    return ports


def chain_count_from_stitch(path):
    with open(path) as stream:
        match = re.search(r"^\s*set\s+chain_count\s+(\d+)", stream.read(), re.M)
    if not match:
        fail(f"cannot read chain_count from {path}")
    return int(match.group(1))


def split_evenly(count, chains):
    return [count // chains + (chain < count % chains) for chain in range(chains)]


def scan_width(ports):
    width = [width for _, width, name in ports if name == "scan_out"][0]
    return int(re.match(r"\[(\d+):(\d+)\]", width).group(1)) + 1 if width else 1


def check_ports(ports, top, needed):
    names = {name for _, _, name in ports}
    for name in needed:
        if name not in names:
            fail(f"port {name} missing on {top}")


# Chains split the scan flops evenly, longer ones first. No inverter is stitched between flops, and every SDFH
# drives the next scan input from QN, so a chain of odd length inverts.
def partition_chains(text, top, stitch):
    ports = top_ports(text, top)
    check_ports(ports, top, ("clk", "scan_en", "test_mode", "scan_in", "scan_out"))
    chains = chain_count_from_stitch(stitch)
    scan_ports = scan_width(ports)
    if scan_ports != chains:
        fail(f"{top} has {scan_ports} scan outputs, the stitch rule makes {chains} chains")
    flop_count = len(re.findall(r"^\s*SDFH\w+_ASAP7_75t_\w+\s", text, re.M))
    if flop_count < chains:
        fail(f"{flop_count} scan flops in the netlist, fewer than {chains} chains")
    return ports, flop_count, split_evenly(flop_count, chains)


def cell_instances(body, prefixes):
    pattern = rf"^\s*((?:{'|'.join(prefixes)})\w*)\s+(\\\S+|\w+)\s*\((.*?)\);"
    instances = []
    for cell, name, pins in re.findall(pattern, body, re.S | re.M):
        connections = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins)}
        instances.append((cell, name.strip(), connections))
    return instances


# trace a clock pin back to its port through buffers, inverters and clock gates, as the stitch script does
def clock_port(net, drivers, ports):
    for _ in range(64):
        if net in ports:
            return net
        if net not in drivers:
            return None
        net = drivers[net]
    return None


# map every threshold voltage onto the RVT models, which are the only Verilog models in the platform
def map_thresholds(text, path):
    with open(path, "w") as stream:
        stream.write(re.sub(r"(_ASAP7_75t_)(L|SL|R)\b", r"\1R", text))


def find_chain(column, stream, cycles, longest):
    for length in range(1, longest):
        for polarity in (0, 1):
            if all(column[u] == str(stream[u - length] ^ polarity) for u in range(length, cycles)):
                return length, polarity
    return None


parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a partition or slice netlist.")
parser.add_argument("--netlist", required=True, help="scan-stitched netlist (placed or final)")
parser.add_argument("--top", required=True, help="module name, msc_bank, msc_sched or msc_slice")
parser.add_argument("--work", required=True, help="folder for the testbench, the mapped netlist and the log")
parser.add_argument("--stitch", help="stitch rule of the netlist's own level")
parser.add_argument("--bank", help="msc_bank netlist, for a slice netlist")
parser.add_argument("--sched", help="msc_sched netlist, for a slice netlist")
parser.add_argument("--models", nargs="*", default=sorted(glob.glob(os.path.join(ROOT, "macros/*.sv"))))
args = parser.parse_args()

slice_mode = args.top == "msc_slice"
if slice_mode and not (args.bank and args.sched):
    fail("a slice netlist needs --bank and --sched")
if not slice_mode and (args.bank or args.sched):
    fail("--bank and --sched belong to a slice netlist only")
stitch = args.stitch or (SLICE_STITCH if slice_mode else PARTITION_STITCH)

os.makedirs(args.work, exist_ok=True)
print(f"scan_shift: reading {args.netlist}")
text = read_netlist(args.netlist)
sources = []

if not slice_mode:
    ports, flop_count, expected = partition_chains(text, args.top, stitch)
    chains = len(expected)
    print(f"scan_shift: {flop_count} scan flops, {chains} chains, expected lengths {expected}")
    mapped_path = os.path.join(args.work, f"{args.top}_mapped.v")
    map_thresholds(text, mapped_path)
    sources.append(mapped_path)

else:
    ports = top_ports(text, args.top)
    check_ports(ports, args.top, ("clk", "hclk", "scan_en", "test_mode", "scan_in", "scan_out"))
    chains = chain_count_from_stitch(stitch)
    if scan_width(ports) != chains or chains != len(SLICE_ROUTES):
        fail(f"{args.top} has {scan_width(ports)} scan outputs, the stitch rule makes {chains} chains")

    # count each partition's chains from its own netlist
    partition_lengths = {}
    for module, path in (("msc_bank", args.bank), ("msc_sched", args.sched)):
        print(f"scan_shift: reading {path}")
        partition_text = read_netlist(path)
        _, partition_flops, lengths = partition_chains(partition_text, module, PARTITION_STITCH)
        print(f"scan_shift: {module}: {partition_flops} scan flops, chain lengths {lengths}")
        partition_lengths[module] = lengths
        mapped_path = os.path.join(args.work, f"{module}_mapped.v")
        map_thresholds(partition_text, mapped_path)
        sources.append(mapped_path)
        del partition_text

    # find the partitions and sort the top's scan flops by clock
    body = module_body(text, args.top)
    for instance, module in SLICE_PARTITIONS.items():
        if not re.search(rf"^\s*{module}\s+{instance}\s*\(", body, re.M):
            fail(f"no {module} instance {instance} in {args.top}")
    cells = cell_instances(body, ("SDFH", "DLL", "BUF", "INV", "HB", "ICG"))
    drivers = {}
    for cell, _, pins in cells:
        if cell.startswith("ICG") and "GCLK" in pins:
            drivers[pins["GCLK"]] = pins.get("CLK")
        elif re.match(r"(BUF|INV|HB)", cell) and "Y" in pins:
            drivers[pins["Y"]] = pins.get("A")
    clocked = {"clk": 0, "hclk": 0}
    latches = {"clk": 0, "hclk": 0}
    for cell, name, pins in cells:
        if not cell.startswith(("SDFH", "DLL")):
            continue
        port = clock_port(pins.get("CLK"), drivers, clocked)
        if port is None:
            fail(f"{name} ({cell}) is clocked by neither clk nor hclk")
        if cell.startswith("SDFH"):
            clocked[port] += 1
        else:
            latches[port] += 1
    core_flops = clocked["clk"]
    fabric_flops = clocked["hclk"]
    print(f"scan_shift: {args.top}: {core_flops} scan flops on clk, {fabric_flops} on hclk, "
          f"{latches['clk']} lock-up latch on clk")
    if core_flops < chains:
        fail(f"{core_flops} scan flops on clk, fewer than {chains} chains")
    if latches["hclk"] or latches["clk"] != (1 if fabric_flops else 0):
        fail(f"{latches['clk']} latches on clk and {latches['hclk']} on hclk, the stitch rule puts one on clk "
             f"ahead of the hclk flops")

    # add up each chain from the stitch rule
    # The top's clk flops follow the partitions of each chain, and the hclk flops end the last chain behind a
    # lock-up latch that is transparent while clk is low, so it adds no cycle and no inversion.
    strips = split_evenly(core_flops, chains)
    expected = []
    for chain in range(chains):
        segments = []
        for instance in SLICE_ROUTES[chain]:
            segments.append((instance, partition_lengths[SLICE_PARTITIONS[instance]][chain % 4]))
        segments.append(("top", strips[chain]))
        if chain == chains - 1 and fabric_flops:
            segments.append(("hclk", fabric_flops))
        expected.append(sum(length for _, length in segments))
        route = " + ".join(f"{name} {length}" for name, length in segments)
        print(f"scan_shift: chain {chain}: {route} = {expected[-1]}")
    flop_count = core_flops + fabric_flops + sum(partition_lengths["msc_bank"]) * 4 + sum(partition_lengths["msc_sched"])
    print(f"scan_shift: {flop_count} scan flops, {chains} chains, expected lengths {expected}")

    mapped_path = os.path.join(args.work, f"{args.top}_mapped.v")
    map_thresholds(text, mapped_path)
    sources.insert(0, mapped_path)
del text

# collect the cell models
cell_dir = os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell")
cell_models = sorted(glob.glob(os.path.join(cell_dir, "asap7sc7p5t_*.v"))) + [os.path.join(cell_dir, "empty.v")]
if len(cell_models) < 6:
    fail(f"cell models missing under {cell_dir}")

# Drop the sequential models' timing-check gates for the slice. They only feed specify conditions, which Icarus
# ignores without -gspecify, and they take about a third of the run time.
if slice_mode:
    sequential = [path for path in cell_models if "_SEQ_" in os.path.basename(path)]
    if len(sequential) != 1:
        fail(f"no single sequential model file under {cell_dir}")
    lean_path = os.path.join(args.work, "sequential_cells.v")
    lean = []
    timing_gates = False
    with open(sequential[0]) as stream:
        for line in stream.read().splitlines():
            stripped = line.strip()
            if stripped.startswith("// Additional timing gates"):
                timing_gates = True
            elif stripped.startswith("specify"):
                timing_gates = False
            elif timing_gates and re.match(r"(and|or|not|buf|nand|nor|xor|xnor)\s*\(", stripped):
                continue
            lean.append(line)
    with open(lean_path, "w") as stream:
        stream.write("\n".join(lean) + "\n")
    cell_models = [lean_path if path == sequential[0] else path for path in cell_models]

# write the testbench
# Every functional input is held low and the resets high. Each chain gets its own pseudo-random stream, longer
# than the longest chain, and scan_out is sampled just before each rising edge.
# The slice streams flip with probability 1/8 to cut the toggle rate, which sets the simulation time. They get a
# longer tail instead, and a fit must cover at least 192 samples, about 24 flips.
random.seed(7)
if slice_mode:
    cycles = max(expected) + 384
    longest = cycles - 192
    streams = []
    for chain in range(chains):
        bit = random.getrandbits(1)
        stream = []
        for _ in range(cycles):
            bit ^= random.random() < 0.125
            stream.append(int(bit))
        streams.append(stream)
    report_every = 500
else:
    cycles = max(expected) + 128
    longest = cycles - 32
    streams = [[random.getrandbits(1) for _ in range(cycles)] for _ in range(chains)]
    report_every = 1000
for chain in range(chains):
    with open(os.path.join(args.work, f"scan_in_{chain}.mem"), "w") as stream:
        stream.write("\n".join(str(bit) for bit in streams[chain]) + "\n")

# Drive hclk from the same variable as clk, so both clocks rise in the same delta.
connections = {name: name for _, _, name in ports}
if slice_mode:
    connections["hclk"] = "clk"

lines = ["`timescale 1ns/10ps", "module scan_shift_tb;"]
for direction, width, name in ports:
    if connections[name] != name:
        continue
    kind = "logic" if direction == "input" else "wire"
    lines.append(f"  {kind} {width} {name};")
for chain in range(chains):
    lines.append(f"  logic stream_{chain} [0:{cycles - 1}];")
lines.append("  integer out_file;")
lines.append("  integer cycle;")
lines.append(f"  {args.top} dut (")
lines.append(",\n".join(f"    .{name}({connections[name]})" for _, _, name in ports))
lines.append("  );")
lines.append(f"  always #{PERIOD_NS / 2} clk = ~clk;")
lines.append("  initial begin")
for direction, width, name in ports:
    if direction == "input" and name not in ("clk", "scan_in") and connections[name] == name:
        lines.append(f"    {name} = '0;")
lines.append("    clk = 1'b0;")
lines.append("    rst_n = 1'b1;")
if "hresetn" in connections:
    lines.append("    hresetn = 1'b1;")
lines.append("    scan_en = 1'b1;")
lines.append("    test_mode = 1'b1;")
lines.append("    scan_in = '0;")
for chain in range(chains):
    lines.append(f'    $readmemb("{args.work}/scan_in_{chain}.mem", stream_{chain});')
lines.append(f'    out_file = $fopen("{args.work}/scan_out.txt", "w");')
lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
for chain in range(chains):
    lines.append(f"      scan_in[{chain}] = stream_{chain}[cycle];")
lines.append("      #4.9;")
lines.append('      $fdisplay(out_file, "%b", scan_out);')
lines.append("      @(posedge clk);")
lines.append("      #0.1;")
lines.append(f"      if (cycle % {report_every} == 0) begin")
lines.append(f"        $display(\"scan_shift: cycle %0d of {cycles}\", cycle);")
lines.append("        $fflush();")
lines.append("      end")
lines.append("    end")
lines.append("    $fclose(out_file);")
lines.append("    $finish;")
lines.append("  end")
lines.append("endmodule")
bench_path = os.path.join(args.work, "scan_shift_tb.sv")
with open(bench_path, "w") as stream:
    stream.write("\n".join(lines) + "\n")

# compile and run in Icarus
start = time.time()
binary = os.path.join(args.work, "scan_shift.vvp")
command = ["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb", bench_path] + sources + args.models + cell_models
print(f"scan_shift: compiling {len(sources)} netlist files, {len(cell_models)} cell model files and {len(args.models)} SRAM models")
compiled = subprocess.run(command, capture_output=True, text=True)
errors = [line for line in compiled.stderr.splitlines() if "error" in line.lower()]
if compiled.returncode != 0 or errors:
    print(compiled.stderr[-3000:])
    fail("Icarus could not compile the netlist")
print(f"scan_shift: compiled in {time.time() - start:.0f} s, shifting {cycles} cycles at 100 MHz", flush=True)
start = time.time()
run = subprocess.Popen(["vvp", "-n", binary], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
for line in run.stdout:
    if line.startswith("scan_shift:"):
        print(f"{line.rstrip()} ({time.time() - start:.0f} s)", flush=True)
if run.wait() != 0:
    fail(f"simulation stopped with {run.returncode}")
print(f"scan_shift: shifted {cycles} cycles in {time.time() - start:.0f} s")

# find each chain's length and polarity
# A sample taken before edge u holds the bit applied before edge u - L, inverted when L is odd.
samples = open(os.path.join(args.work, "scan_out.txt")).read().split()
if len(samples) != cycles:
    fail(f"{len(samples)} scan_out samples, {cycles} expected")
failures = 0
for chain in range(chains):
    column = [sample[len(sample) - 1 - chain] for sample in samples]
    found = find_chain(column, streams[chain], cycles, longest)
    want_length = expected[chain]
    want_polarity = want_length % 2
    if found is None:
        unknown = sum(1 for bit in column[want_length:] if bit not in "01")
        print(f"scan_shift: chain {chain}: FAIL no length fits, {unknown} unknown samples after {want_length} cycles")
        failures += 1
        continue
    length, polarity = found
    word = "inverting" if polarity else "non-inverting"
    state = "PASS" if (length, polarity) == (want_length, want_polarity) else "FAIL"
    if state == "FAIL":
        failures += 1
    print(f"scan_shift: chain {chain}: {state} length {length} ({word}), expected {want_length} "
          f"({'inverting' if want_polarity else 'non-inverting'})")

if failures:
    fail(f"{failures} of {chains} chains wrong in {args.top}")
print(f"scan_shift: PASS {args.top}: {chains} chains, lengths {expected}, {flop_count} scan flops")
