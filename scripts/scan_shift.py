#!/usr/bin/env python3
"""Scan shift of every chain of a netlist, in Verilator."""

import argparse
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
from tools import ROOT, ToolError, cell_models, run  # noqa: E402

EXPECTED_CHAINS = {"pcdm_matcher": 8, "pcdm_top": 9}
FLOP = re.compile(r"^(SDF|DFF|DHL|DLL)")
SCAN_FLOP = re.compile(r"^SDFH")
PASS_THROUGH = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
SYNC_FIRST_STAGE = re.compile(r"(^|\.)stage1(\[\d+\])?(\$|$)")


class ChainError(Exception):
    pass


class Design:
    def __init__(self, modules, outputs):
        self.modules = modules
        self.outputs = outputs
        self.drivers = {}
        self.alias = {}
        for module in modules.values():
            self.index(module)

    def canonical(self, module, net):
        alias = self.alias[module.name]
        while net in alias:
            net = alias[net]
        return net

    def index(self, module):
        alias = {}
        self.alias[module.name] = alias
        for left, right in module.assigns:
            if left != right:
                alias[left] = right
        drivers = {}
        for instance in module.instances:
            outputs = self.outputs.get(instance.master)
            if outputs is None:
                continue
            for pin, net in instance.pins.items():
                if pin in outputs:
                    drivers.setdefault(self.canonical(module, net), []).append((instance, pin))
        self.drivers[module.name] = drivers

    def trace(self, module_name, port_index, memo):
        """Flops from scan_out back to scan_in, as hierarchical names, and the inverter count."""
        key = (module_name, port_index)
        if key in memo:
            return memo[key]
        module = self.modules[module_name]
        start = self.canonical(module, "scan_in[%d]" % port_index)
        net = self.canonical(module, "scan_out[%d]" % port_index)
        drivers = self.drivers[module_name]
        flops = []
        inversions = 0
        steps = 0
        while net != start:
            steps += 1
            if steps > 10000000:
                raise ChainError("chain %d of %s loops" % (port_index, module_name))
            found = drivers.get(net, [])
            if len(found) != 1:
                what = "is undriven" if not found else "has %d drivers" % len(found)
                if net.startswith("scan_in[") or net in module.ports:
                    what = "reaches port %s" % net
                raise ChainError("chain %d of %s: net %s %s" % (port_index, module_name, net, what))
            instance, pin = found[0]
            if SCAN_FLOP.match(instance.master):
                flops.append(instance.name)
                net = instance.pins.get("SI")
            elif PASS_THROUGH.match(instance.master) or INVERTER.match(instance.master):
                if INVERTER.match(instance.master):
                    inversions += 1
                net = instance.pins.get("A")
            elif instance.master in self.modules:
                inner = re.fullmatch(r"scan_out\[(\d+)\]", pin)
                if not inner:
                    raise ChainError("chain %d of %s runs into %s pin %s" % (port_index, module_name, instance.name, pin))
                inner_flops, inner_inversions = self.trace(instance.master, int(inner.group(1)), memo)
                flops.extend("%s/%s" % (instance.name, name) for name in reversed(inner_flops))
                inversions += inner_inversions
                net = instance.pins.get("scan_in[%s]" % inner.group(1))
            else:
                raise ChainError("chain %d of %s: net %s is driven by %s (%s)" % (
                    port_index, module_name, net, instance.name, instance.master))
            if net is None:
                raise ChainError("chain %d of %s: %s has no scan input net" % (port_index, module_name, instance.name))
            net = self.canonical(module, net)
        flops.reverse()
        memo[key] = (flops, inversions)
        return memo[key]

    def flops(self, module_name, prefix=""):
        """Every sequential cell in the hierarchy: (hierarchical name, master)."""
        found = []
        for instance in self.modules[module_name].instances:
            if FLOP.match(instance.master):
                found.append((prefix + instance.name, instance.master))
            elif instance.master in self.modules:
                found.extend(self.flops(instance.master, prefix + instance.name + "/"))
        return found


def top_of(modules, files):
    used = {instance.master for module in modules.values() for instance in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise ChainError("expected one top module in %s, found %s" % (" ".join(files), tops))
    return tops[0]


def write_wrapper(path, module, chains):
    """Instance of the level with every clock on the shift clock and scan held on."""
    lines = ["module scan_shift_dut (",
             "  input  logic clk,",
             "  input  logic [%d:0] scan_in," % (chains - 1),
             "  output logic [%d:0] scan_out" % (chains - 1),
             ");",
             "",
             "  %s u_level (" % module.name]
    connections = []
    for port, kind in sorted(module.ports.items()):
        if port in ("clk", "pclk"):
            value = "clk"
        elif port in ("scan_en", "test_mode"):
            value = "1'b1"
        elif port in ("scan_in", "scan_out"):
            value = port
        elif kind == "input":
            value = "'0"
        else:
            value = ""
        connections.append("    .%s(%s)" % (port, value))
    lines.append(",\n".join(connections))
    lines += ["  );", "", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="netlist of the level")
    parser.add_argument("partition", nargs="?", help="the partition's netlist, for the top")
    parser.add_argument("--work", default="build/own/scan_shift")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    started = time.time()
    misses = []

    files = [args.netlist] + ([args.partition] if args.partition else [])
    for path in files:
        if not os.path.exists(path):
            raise ChainError("%s does not exist" % path)
    os.makedirs(args.work, exist_ok=True)
    cells = cell_models(os.path.dirname(args.work.rstrip("/")) or ".")
    icg = os.path.join(ROOT, "tests/models/ICGx1_ASAP7_75t_R.v")
    fakeram = os.path.join(ROOT, "rtl/models/fakeram7_128x64.sv")
    library = netlist.read([cells, icg, fakeram])
    modules = netlist.read(files)
    level = top_of(modules, files)
    outputs = netlist.directions(library)
    outputs.update(netlist.directions(modules))

    # Cells without a model may only be physical ones with no pins
    stubs = {}
    for module in modules.values():
        for instance in module.instances:
            if instance.master in library or instance.master in modules:
                continue
            if instance.pins:
                raise ChainError("no model for %s (%s)" % (instance.master, instance.name))
            stubs[instance.master] = "module %s;\nendmodule\n" % instance.master
    stub_path = os.path.join(args.work, "stubs.v")
    with open(stub_path, "w") as handle:
        handle.write("".join(stubs[name] for name in sorted(stubs)))

    # Chains in the netlist
    design = Design(modules, outputs)
    top = modules[level]
    width = top.widths.get("scan_out")
    chain_count = abs(width[0] - width[1]) + 1 if width else 0
    expected = EXPECTED_CHAINS.get(level, chain_count)
    if chain_count != expected:
        misses.append("%s has %d scan outputs, expected %d" % (level, chain_count, expected))
    memo = {}
    chains = {}
    for index in range(chain_count):
        try:
            chains[index] = design.trace(level, index, memo)
        except ChainError as error:
            misses.append(str(error))

    flops = design.flops(level)
    on_chain = {}
    for index, (names, _) in chains.items():
        for name in names:
            on_chain[name] = on_chain.get(name, 0) + 1
    for name, master in flops:
        if not SCAN_FLOP.match(master):
            misses.append("%s (%s) is not a scan flop" % (name, master))
        elif len(chains) == chain_count and on_chain.get(name, 0) != 1:
            misses.append("%s is on %d chains" % (name, on_chain.get(name, 0)))
    scan_flops = sum(1 for _, master in flops if SCAN_FLOP.match(master))

    for index, (names, inversions) in sorted(chains.items()):
        last = names[-1] if names else "none"
        print("netlist chain %d: %d flops, %d inverters, ends on %s" % (index, len(names), inversions, last))
        if SYNC_FIRST_STAGE.search(last.split("/")[-1]):
            misses.append("chain %d ends on a synchronizer's first stage (%s)" % (index, last))

    # Shift simulation
    longest = max([len(names) for names, _ in chains.values()] or [0])
    if len(chains) < chain_count:
        longest = scan_flops
    cycles = longest + 300
    wrapper = os.path.join(args.work, "scan_shift_dut.sv")
    write_wrapper(wrapper, top, chain_count)
    objects = os.path.join(args.work, "obj")
    build = ["verilator", "--binary", "--timing", "-j", "2", "--Mdir", objects,
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-COMBDLY", "-Wno-LATCH",
             "--top-module", "scan_shift_tb", "-GCHAINS=%d" % chain_count, "-GCYCLES=%d" % cycles,
             "-CFLAGS", "-O0",
             os.path.join(ROOT, "scripts/scan_shift_tb.sv"), wrapper, cells, icg, fakeram, stub_path] + files
    # The partition is built once as a block of its own, because Verilator
    # took 20 minutes on the top with the four copies inlined.
    blocks = sorted({instance.master for instance in top.instances if instance.master in modules})
    if blocks:
        control = os.path.join(args.work, "blocks.vlt")
        with open(control, "w") as handle:
            handle.write("`verilator_config\n")
            for name in blocks:
                handle.write('hier_block -module "%s"\n' % name)
        build[1:1] = ["--hierarchical"]
        build.append(control)
    build_started = time.time()
    run(build, os.path.join(args.work, "build.log"), args.timeout)
    build_time = time.time() - build_started
    sim_started = time.time()
    log = os.path.join(args.work, "sim.log")
    run([os.path.join(objects, "Vscan_shift_tb")], log, args.timeout)
    sim_time = time.time() - sim_started

    found = {}
    with open(log) as handle:
        for line in handle:
            match = re.match(r"SHIFT chain (\d+) length (\d+) inverted (\d)", line)
            if match:
                found[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
            elif line.startswith("SHIFT"):
                misses.append("simulation: " + line.strip()[6:])
    shifted = 0
    for index in range(chain_count):
        if index not in found:
            continue
        length, inverted = found[index]
        shifted += length
        print("shift chain %d: %d cycles, %s" % (index, length, "inverted" if inverted else "not inverted"))
        if index in chains:
            names, inversions = chains[index]
            if length != len(names):
                misses.append("chain %d shifts in %d cycles but has %d flops" % (index, length, len(names)))
            if inverted != (len(names) + inversions) % 2:
                misses.append("chain %d polarity is %d, expected %d" % (index, inverted, (len(names) + inversions) % 2))
    if len(found) == chain_count and shifted != scan_flops:
        misses.append("chains shift %d flops in all, the netlist has %d scan flops" % (shifted, scan_flops))

    for miss in misses:
        print("MISS " + miss)
    verdict = "FAIL" if misses else "PASS"
    print("scan_shift %s %s: %d chains, %d scan flops, %d cycles shifted, build %.0f s, run %.0f s, total %.0f s"
          % (level, verdict, chain_count, scan_flops, cycles, build_time, sim_time, time.time() - started))
    return 1 if misses else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ChainError, ToolError, OSError) as error:
        print("MISS " + str(error))
        print("scan_shift FAIL: the check could not run")
        sys.exit(1)
