#!/usr/bin/env python3

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "SN", "CON", "H", "L", "GCLK", "rd_out", "rdata_out"}
FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^INVx\d+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUFx\d+f?|HB\dxp67)_ASAP7_75t_(R|L|SL)$")
FLAVOR = re.compile(r"_ASAP7_75t_(L|SL)\b")

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
NET = r"(?:\\\S+(?:\s*\[\d+\])?|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bh][0-9a-fA-F]+)"


class NetlistError(Exception):
    pass


def clean(name):
    return re.sub(r"\s+", "", name)


def read_netlist(path):
    text = open(path).read()
    modules = re.findall(r"^module\s+(\S+)", text, re.M)
    if len(modules) != 1:
        raise NetlistError("%s holds %d modules, a flat netlist holds one" % (path, len(modules)))
    body = re.search(r"^module\s+\S+\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not body:
        raise NetlistError("no module body in %s" % path)
    ports = {}
    drivers = {}
    instances = {}
    for statement in body.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.fullmatch(r"(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(" + IDENTIFIER + r")", statement)
        if declaration:
            kind, high, low, name = declaration.groups()
            if kind != "wire":
                ports[name] = (kind, int(high) if high else None, int(low) if low else None)
            continue
        alias = re.fullmatch(r"assign\s+(" + NET + r")\s*=\s*(" + NET + r")", statement)
        if alias:
            drivers[clean(alias.group(1))] = ("assign", clean(alias.group(2)))
            continue
        cell = re.fullmatch(r"(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*)\)", statement, re.S)
        if not cell:
            raise NetlistError("unparsed statement: %s" % statement[:120])
        master, name, connections = cell.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(" + NET + r")?\s*\)", connections):
            if net:
                pins[pin] = clean(net)
        instances[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = ("cell", name)
    return modules[0], ports, drivers, instances


def port_bits(ports, name):
    if name not in ports:
        raise NetlistError("no port %s" % name)
    kind, high, low = ports[name]
    if high is None:
        return [name]
    return ["%s[%d]" % (name, bit) for bit in range(min(high, low), max(high, low) + 1)]


def trace(output, inputs, drivers, instances):
    flops = []
    inverters = 0
    net = output
    for step in range(100000):
        if net in inputs:
            return net, list(reversed(flops)), inverters
        if net not in drivers:
            raise NetlistError("chain at %s: net %s has no driver" % (output, net))
        kind, source = drivers[net]
        if kind == "assign":
            net = source
            continue
        master, pins = instances[source]
        if FLOP.match(master):
            flops.append(source)
            net = pins.get("SI")
        elif INVERTER.match(master):
            inverters += 1
            net = pins.get("A")
        elif BUFFER.match(master):
            net = pins.get("A")
        else:
            raise NetlistError("chain at %s passes %s (%s), which is no scan flop, buffer or inverter" % (output, source, master))
        if net is None:
            raise NetlistError("chain at %s: %s has no scan input net" % (output, source))
    raise NetlistError("chain at %s does not end" % output)


def write_bench(path, top, ports, chains, domains, cycles, seed):
    lines = ["`timescale 1ns/1ps", "", "module scan_flush_tb;", ""]
    lines.append("  localparam int CHAINS = %d;" % len(chains))
    lines.append("  localparam int CYCLES = %d;" % cycles)
    lines.append("")
    for name, (kind, high, low) in sorted(ports.items()):
        width = "" if high is None else "[%d:%d] " % (high, low)
        if kind == "input":
            lines.append("  logic %s%s = '0;" % (width, name))
        else:
            lines.append("  wire %s%s;" % (width, name))
    lines.append("  logic [CHAINS-1:0] pattern [CYCLES];")
    lines.append("  logic [CHAINS-1:0] observed;")
    lines.append("  int errors = 0;")
    lines.append("")
    lines.append("  %s dut (" % top)
    lines.append(",\n".join("    .%s(%s)" % (name, name) for name in sorted(ports)))
    lines.append("  );")
    lines.append("")
    lines.append("  always_comb begin")
    for index, chain in enumerate(chains):
        lines.append("    observed[%d] = %s;" % (index, chain["output"]))
    lines.append("  end")
    lines.append("")
    lines.append("  initial begin")
    lines.append("    logic [31:0] state;")
    lines.append("    state = 32'd%d;" % seed)
    lines.append("    scan_en = 1'b1;")
    lines.append("    for (int cycle = 0; cycle < CYCLES; cycle++) begin")
    lines.append("      for (int chain = 0; chain < CHAINS; chain++) begin")
    lines.append("        state = state ^ (state << 13);")
    lines.append("        state = state ^ (state >> 17);")
    lines.append("        state = state ^ (state << 5);")
    lines.append("        pattern[cycle][chain] = state[0];")
    lines.append("      end")
    for index, chain in enumerate(chains):
        lines.append("      %s = pattern[cycle][%d];" % (chain["input"], index))
    lines.append("      #4;")
    for index, chain in enumerate(chains):
        lines.append("      if (cycle >= %d && observed[%d] !== (pattern[cycle - %d][%d] ^ 1'b%d)) begin"
                     % (chain["length"], index, chain["length"], index, chain["inverted"]))
        lines.append("        errors++;")
        lines.append("        if (errors <= 20)")
        lines.append("          $display(\"SCAN MISMATCH chain %s cycle %%0d: got %%b, expected %%b\", cycle, observed[%d], pattern[cycle - %d][%d] ^ 1'b%d);"
                     % (chain["output"], index, chain["length"], index, chain["inverted"]))
        lines.append("      end")
    lines.append("      #1;")
    for clock in domains:
        lines.append("      %s = 1'b1;" % clock)
    lines.append("      #5;")
    for clock in domains:
        lines.append("      %s = 1'b0;" % clock)
    lines.append("    end")
    lines.append("    if (errors == 0)")
    lines.append("      $display(\"SCAN PASS %0d chains, %0d cycles\", CHAINS, CYCLES);")
    lines.append("    else")
    lines.append("      $error(\"SCAN FAIL %0d mismatches\", errors);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    open(path, "w").write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="trace the scan chains of a flat netlist and write a flush bench")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", nargs=3, action="append", metavar=("CLOCK", "IN", "OUT"), required=True)
    parser.add_argument("--max-length", type=int, default=500)
    parser.add_argument("--extra-cycles", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--sim-netlist", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    try:
        top, ports, drivers, instances = read_netlist(arguments.netlist)
        chains = []
        flops_seen = {}
        for clock, input_bus, output_bus in arguments.chains:
            inputs = port_bits(ports, input_bus)
            outputs = port_bits(ports, output_bus)
            if len(inputs) != len(outputs):
                raise NetlistError("%s and %s differ in width" % (input_bus, output_bus))
            for output in outputs:
                start, flops, inverters = trace(output, set(inputs), drivers, instances)
                for flop in flops:
                    if flop in flops_seen:
                        raise NetlistError("%s lies on %s and %s" % (flop, flops_seen[flop], output))
                    flops_seen[flop] = output
                    clock_net = instances[flop][1].get("CLK")
                    if clock_net is None:
                        raise NetlistError("%s has no clock" % flop)
                if not flops:
                    raise NetlistError("chain %s to %s holds no flop" % (start, output))
                chains.append({"clock": clock, "input": start, "output": output, "length": len(flops),
                               "inverted": (len(flops) + inverters) % 2, "inverters": inverters})
        scan_flops = [name for name, (master, pins) in instances.items() if FLOP.match(master)]
        missing = [name for name in scan_flops if name not in flops_seen]
    except (NetlistError, OSError) as error:
        print("scan: %s" % error, file=sys.stderr)
        return 1

    failures = []
    with open(arguments.report, "w") as report:
        report.write("%-10s %-16s %-16s %6s %9s\n" % ("clock", "input", "output", "flops", "inverted"))
        for chain in chains:
            report.write("%-10s %-16s %-16s %6d %9s\n" % (chain["clock"], chain["input"], chain["output"],
                                                           chain["length"], "yes" if chain["inverted"] else "no"))
            if chain["length"] > arguments.max_length:
                failures.append("%s holds %d flops, over %d" % (chain["output"], chain["length"], arguments.max_length))
        report.write("\n%d chains, %d scan flops on them, %d scan flops off every chain, longest %d\n"
                     % (len(chains), len(flops_seen), len(missing), max(chain["length"] for chain in chains)))
    for name in missing[:10]:
        failures.append("%s is on no chain" % name)
    if len(missing) > 10:
        failures.append("%d more scan flops are on no chain" % (len(missing) - 10))

    text = open(arguments.netlist).read()
    open(arguments.sim_netlist, "w").write(FLAVOR.sub("_ASAP7_75t_R", text))
    cycles = max(chain["length"] for chain in chains) * 2 + arguments.extra_cycles
    domains = sorted({chain["clock"] for chain in chains})
    write_bench(arguments.bench, top, ports, chains, domains, cycles, arguments.seed)

    print(open(arguments.report).read(), end="")
    for failure in failures:
        print("scan: %s" % failure, file=sys.stderr)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
