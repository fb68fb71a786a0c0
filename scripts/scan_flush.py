#!/usr/bin/env python3
import argparse
import os
import random
import re
import shutil
import subprocess
import sys

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
STDCELL_LIB = f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_LIB_DIR = f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/lib"
MARGIN_CYCLES = 200
PREFIX_BITS = "0011" * 8

# Yosys leaves the latch-based clock gates out of its Liberty import, so they are modelled here.
CLOCK_GATE_MODELS = """
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  reg enable_latched;
  always_latch if (!CLK) enable_latched = GATE | SCE;
  assign GCLK = CLK & enable_latched;
endmodule

module sg13g2_lgcp_1 (output GCLK, input GATE, input CLK);
  reg enable_latched;
  always_latch if (!CLK) enable_latched = GATE;
  assign GCLK = CLK & enable_latched;
endmodule
"""


class CheckError(Exception):
    pass


def run(command, log_path, timeout):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s (log {log_path})")
        except FileNotFoundError:
            raise CheckError(f"{command[0]} not found")
    if result.returncode != 0:
        raise CheckError(f"{command[0]} exited {result.returncode} (log {log_path})")


# NETLIST PORTS

def top_ports(netlist_path, top):
    text = open(netlist_path).read()
    start = re.search(r"^\s*module\s+\\?" + re.escape(top) + r"\b", text, re.M)
    if not start:
        raise CheckError(f"module {top} not found in {netlist_path}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+|logic\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", body, re.M):
        direction, _, msb, lsb, names = match.groups()
        width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 1
        for name in names.split(","):
            name = name.strip()
            if name:
                ports[name] = (direction, width, int(lsb) if lsb is not None else 0)
    if not ports:
        raise CheckError(f"no ports read for {top} in {netlist_path}")
    return ports, text


# CHAIN DEFINITION

def read_chains(path):
    """The stitching step's report: a header, then chain index, clock, flop count, first flop ... last flop."""
    if not os.path.isfile(path):
        raise CheckError(f"chain definition {path} not found")
    chains = []
    lines = [line.rstrip("\n") for line in open(path) if line.strip()]
    if not lines or lines[0].split()[:3] != ["chain", "clock", "flops"]:
        raise CheckError(f"{path} does not start with the header 'chain clock flops'")
    for number, line in enumerate(lines[1:], 2):
        match = re.fullmatch(r"\s*(\d+)\s+(\S+)\s+(\d+)\s+(\S+)\s+\.\.\.\s+(\S+)\s*", line)
        if not match:
            raise CheckError(f"{path}:{number}: cannot read '{line.strip()}'")
        index, clock, length, first, last = match.groups()
        # The database writes brackets escaped, the netlist as plain characters of an escaped identifier
        first, last = (name.replace("\\[", "[").replace("\\]", "]") for name in (first, last))
        chains.append({"name": f"{index} ({clock})", "in": int(index), "out": int(index), "length": int(length),
                       "first": first, "last": last})
        if int(length) < 1:
            raise CheckError(f"{path}:{number}: chain {index} is empty")
    if not chains:
        raise CheckError(f"{path} defines no chain")
    return chains


# CELL MODELS

def build_models(netlist_text, work, timeout):
    models = os.path.join(work, "cells.v")
    commands = [f"read_liberty -ignore_miss_func -ignore_buses {STDCELL_LIB}"]
    for master in sorted(set(re.findall(r"\b(RM_IHPSG13_\w+)\s", netlist_text))):
        lib = os.path.join(SRAM_LIB_DIR, f"{master}_typ_1p20V_25C.lib")
        if not os.path.isfile(lib):
            raise CheckError(f"no Liberty view for {master}")
        commands.append(f"read_liberty -lib {lib}")
    macros = os.path.join(work, "macros.v")
    commands.append(f"write_verilog -noattr {models}")
    commands.append(f"write_verilog -noattr -blackboxes {macros}")
    run(["yosys", "-q", "-p", "; ".join(commands)], os.path.join(work, "yosys.log"), timeout)
    with open(models, "a") as handle:
        handle.write(CLOCK_GATE_MODELS)
    return [models, macros]


# BENCH

# Half the pattern is even random bits, the other half sparse ones in zeros. A chain that passes through a gate whose
# other inputs are flops of the chains loses its ones only while those flops hold zeros, which even bits seldom give
# (a lane gate of the A1 ECO of commit 9602349 sat in a chain and passed the even half).
def patterns(chains, cycles):
    result = {}
    for chain in chains:
        generator = random.Random(1000 + chain["in"])
        even = (cycles - len(PREFIX_BITS)) // 2
        bits = PREFIX_BITS + "".join(generator.choice("01") for _ in range(even))
        bits += "".join("1" if generator.random() < 1 / 16 else "0" for _ in range(cycles - len(bits)))
        result[chain["in"]] = bits
    return result


def write_bench(path, top, ports, chains, cycles, stimulus):
    width_in = ports["scan_in"][1]
    width_out = ports["scan_out"][1]
    held = {"scan_en": "1'b1", "test_mode": "1'b1", "presetn": "1'b1", "hresetn": "1'b1"}
    lines = ["`timescale 1ns/1ps", "module scan_flush_tb;", "  logic clock = 1'b0;",
             f"  logic [{width_in - 1}:0] scan_in_bits = '0;", f"  logic [{width_out - 1}:0] scan_out_bits;"]
    connections = []
    for name, (direction, width, _) in ports.items():
        if name in ("pclk", "hclk"):
            connections.append(f"    .{name}(clock)")
        elif name == "scan_in":
            connections.append("    .scan_in(scan_in_bits)")
        elif name == "scan_out":
            connections.append("    .scan_out(scan_out_bits)")
        elif direction == "input":
            connections.append(f"    .{name}({held.get(name, f'{width}' + chr(39) + 'b0')})")
        else:
            lines.append(f"  wire [{width - 1}:0] unused_{name};")
            connections.append(f"    .{name}(unused_{name})")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append(f"  logic [{width_in - 1}:0] pattern [0:{cycles - 1}];")
    lines.append("  initial begin")
    for cycle in range(cycles):
        word = ["0"] * width_in
        for bit, bits in stimulus.items():
            word[width_in - 1 - bit] = bits[cycle]
        lines.append(f"    pattern[{cycle}] = {width_in}'b{''.join(word)};")
    lines.append("  end")
    lines.append("""
  // Both clocks run together at the 40 ns shift period; scan_in changes on the falling edge.
  initial begin
    for (int cycle = 0; cycle < %d; cycle++) begin
      scan_in_bits = pattern[cycle];
      #20 clock = 1'b1;
      #10 $display("SHIFT %%0d %%b %%b", cycle, scan_in_bits, scan_out_bits);
      #10 clock = 1'b0;
    end
    $display("SHIFT DONE");
    $finish;
  end
endmodule""" % cycles)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def simulate(netlist, top, chains_path, work, timeout):
    os.makedirs(work, exist_ok=True)
    for tool in ("yosys", "verilator"):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} not found")
    if not os.path.isfile(netlist):
        raise CheckError(f"netlist {netlist} not found")
    chains = read_chains(chains_path)
    ports, text = top_ports(netlist, top)
    for name in ("scan_in", "scan_out", "scan_en", "test_mode"):
        if name not in ports:
            raise CheckError(f"{top} has no port {name}")
    for chain in chains:
        if chain["in"] >= ports["scan_in"][1] or chain["out"] >= ports["scan_out"][1]:
            raise CheckError(f"chain {chain['name']} names a scan bit beyond the ports")
    if len({c["in"] for c in chains}) != len(chains) or len({c["out"] for c in chains}) != len(chains):
        raise CheckError("two chains share a scan_in or scan_out bit")
    for chain in chains:
        for end in (chain["first"], chain["last"]):
            if not re.search(r"\s\\?" + re.escape(end.lstrip("\\")) + r"\s*\(", text):
                raise CheckError(f"chain {chain['name']} names {end}, which is no instance of {netlist}")
    if len(chains) != ports["scan_out"][1]:
        raise CheckError(f"{len(chains)} chains defined for {ports['scan_out'][1]} scan_out bits")

    models = build_models(text, work, timeout)
    cycles = 2 * max(c["length"] for c in chains) + MARGIN_CYCLES
    stimulus = patterns(chains, cycles)
    bench = os.path.join(work, "scan_flush_tb.sv")
    write_bench(bench, top, ports, chains, cycles, stimulus)

    build = os.path.join(work, "obj")
    shutil.rmtree(build, ignore_errors=True)
    run(["verilator", "--binary", "--timing", "-j", "2", "--build-jobs", "2", "-Wno-fatal", "-Wno-lint",
         "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "--x-initial", "unique", "--x-assign", "unique",
         "--top-module", "scan_flush_tb", "-Mdir", build, "-o", "scan_flush_sim", bench, *models, netlist],
        os.path.join(work, "verilator.log"), timeout)
    trace = os.path.join(work, "shift.log")
    run([os.path.join(build, "scan_flush_sim"), "+verilator+rand+reset+2", "+verilator+seed+7"], trace, timeout)
    return chains, stimulus, trace, ports


# JUDGEMENT

def judge(chains, stimulus, trace, ports):
    width_in = ports["scan_in"][1]
    width_out = ports["scan_out"][1]
    observed = {}
    finished = False
    for line in open(trace):
        fields = line.split()
        if not fields or fields[0] != "SHIFT":
            continue
        if fields[1] == "DONE":
            finished = True
            continue
        if len(fields) != 4 or len(fields[3]) != width_out:
            raise CheckError(f"unparsed bench line '{line.strip()}'")
        observed[int(fields[1])] = fields[3]
    if not finished:
        raise CheckError(f"the bench did not finish (see {trace})")
    cycles = len(observed)

    results = []
    for chain in chains:
        sent = stimulus[chain["in"]]
        seen = "".join(observed[k][width_out - 1 - chain["out"]] for k in range(cycles))
        expected_delay = chain["length"] - 1

        # Flop k of a chain holds the bit sent k - 1 cycles earlier, so the last one shows sent[cycle - length + 1].
        def matches(delay, invert=False):
            for cycle in range(delay, cycles):
                bit = sent[cycle - delay]
                if invert:
                    bit = "1" if bit == "0" else "0"
                if seen[cycle] != bit:
                    return False
            return True

        if matches(expected_delay):
            results.append((chain, chain["length"], "ok"))
            continue
        found = None
        for delay in range(0, cycles - 64):
            for invert in (False, True):
                if matches(delay, invert):
                    found = (delay + 1, invert)
                    break
            if found:
                break
        if found:
            note = f"shifts through {found[0]} cells" + (" inverted" if found[1] else "")
            results.append((chain, found[0], note))
        else:
            results.append((chain, None, "pattern never seen at scan_out"))
    return results


def check(netlist, top, chains_path, work, timeout):
    chains, stimulus, trace, ports = simulate(netlist, top, chains_path, work, timeout)
    results = judge(chains, stimulus, trace, ports)
    misses = [r for r in results if r[2] != "ok"]
    for chain, measured, note in results:
        if note != "ok":
            print(f"  chain {chain['name']} scan_in[{chain['in']}] to scan_out[{chain['out']}]: "
                  f"defined {chain['length']} cells, {note}")
    total = sum(c["length"] for c in chains)
    longest = max(c["length"] for c in chains)
    if misses:
        print(f"SCAN FLUSH FAIL: {len(misses)} of {len(chains)} chains miss their definition")
        return 1
    print(f"SCAN FLUSH PASS: {len(chains)} chains, {total} cells, longest {longest}, "
          f"each flushed in exactly its defined length")
    return 0


# SELFTEST

SCRAP_RTL = """
module scrap_core (
  input  logic       pclk, input logic presetn, input logic hclk, input logic hresetn,
  input  logic [7:0] data_in, input logic load, output logic [7:0] data_out,
  input  logic scan_en, input logic test_mode, input logic [1:0] scan_in, output logic [1:0] scan_out);
  logic [11:0] count;
  logic [7:0] capture;
  logic gated_clock;
  logic pclk_trunk;
  logic pclk_leaf;
  sg13g2_buf_4 trunk (.A(pclk), .X(pclk_trunk));
  sg13g2_buf_2 leaf (.A(pclk_trunk), .X(pclk_leaf));
  sg13g2_slgcp_1 gate (.CLK(pclk_leaf), .GATE(load), .SCE(scan_en), .GCLK(gated_clock));
  always_ff @(posedge gated_clock or negedge presetn)
    if (!presetn) capture <= '0;
    else capture <= data_in ^ capture;
  always_ff @(posedge pclk_trunk or negedge presetn)
    if (!presetn) count <= '0;
    else count <= count + 12'd1;
  logic [6:0] host;
  always_ff @(posedge hclk or negedge hresetn)
    if (!hresetn) host <= '0;
    else host <= {host[5:0], host[6] ^ count[11]};
  assign data_out = capture ^ count[7:0] ^ {1'b0, host};
  assign scan_out = '0;
endmodule
"""


def stitch(netlist_in, netlist_out, chains_out, skip_in_chain=None):
    """Turn every plain flop into its scan twin and stitch one chain a clock, as the flow's scan step would."""
    text = open(netlist_in).read()
    flops = []
    for match in re.finditer(r"sg13g2_dfrbpq?_1\s+(\S+)\s*\((.*?)\);", text, re.S):
        output = re.search(r"\.Q\(([^)]*)\)", match.group(2)).group(1).strip().lstrip(chr(92))
        flops.append((match.group(1), "hclk" if output.startswith("host") else "pclk"))
    domains = {}
    for name, domain in flops:
        domains.setdefault(domain, []).append(name)
    order = ["pclk", "hclk"]
    scan_data = {}
    lines = []
    lines.append("chain  clock   flops  first ... last")
    for index, domain in enumerate(order):
        members = sorted(domains[domain])
        previous = f"scan_in[{index}]"
        lines.append(f"{index:<6d} {domain:<5s} {len(members):6d}  {members[0]} ... {members[-1]}")
        for position, name in enumerate(members):
            if skip_in_chain == domain and position == len(members) // 2:
                scan_data[name] = f"scan_in[{index}]" if position == 0 else scan_data[members[position - 1]]
            else:
                scan_data[name] = previous
            previous = f"{name.lstrip(chr(92))}_q"
        scan_data[("tail", index)] = members[-1]

    def replace(match):
        master, name, body = match.group(1), match.group(2), match.group(3)
        quad = re.search(r"\.Q\(([^)]*)\)", body).group(1).strip()
        body = body.rstrip() + f",\n    .SCD({scan_data[name]}),\n    .SCE(scan_en)"
        return f"sg13g2_s{master} {name} ({body});\n  assign {name.lstrip(chr(92))}_q = {quad};"

    text = re.sub(r"sg13g2_(dfrbpq?_1)\s+(\S+)\s*\((.*?)\);", replace, text, flags=re.S)
    declarations = "".join(f"  wire {name.lstrip(chr(92))}_q;\n" for name, _ in flops)
    text = re.sub(r"(module scrap_core\s*\(.*?\);\n)", lambda m: m.group(1) + declarations, text, count=1, flags=re.S)
    text = re.sub(r"\n\s*assign scan_out = 2'h0;", "", text)
    tails = "".join(f"  assign scan_out[{i}] = {scan_data[('tail', i)].lstrip(chr(92))}_q;\n" for i in range(2))
    text = text.replace("endmodule", tails + "endmodule", 1)
    open(netlist_out, "w").write(text)
    open(chains_out, "w").write("\n".join(lines) + "\n")


def selftest(work, timeout):
    os.makedirs(work, exist_ok=True)
    rtl = os.path.join(work, "scrap_core.sv")
    open(rtl, "w").write(SCRAP_RTL)
    synthesized = os.path.join(work, "scrap_core_synth.v")
    script = (f"read_liberty -lib {STDCELL_LIB}; read_verilog -sv {rtl}; synth -top scrap_core -flatten; "
              f"dfflibmap -liberty {STDCELL_LIB}; abc -liberty {STDCELL_LIB}; opt_clean; "
              f"clkbufmap -buf sg13g2_buf_4 A:X; "
              f"hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO; "
              f"write_verilog -noattr -noexpr {synthesized}")
    run(["yosys", "-q", "-p", script], os.path.join(work, "scrap_yosys.log"), timeout)

    good = os.path.join(work, "good")
    bad = os.path.join(work, "bad")
    os.makedirs(good, exist_ok=True)
    os.makedirs(bad, exist_ok=True)
    stitch(synthesized, os.path.join(good, "scrap.v"), os.path.join(good, "chains.txt"))
    # The bad netlist bypasses one flop of the hclk chain, which still lists it.
    stitch(synthesized, os.path.join(bad, "scrap.v"), os.path.join(bad, "chains.txt"), skip_in_chain="hclk")

    print("selftest: good scrap netlist")
    good_status = check(os.path.join(good, "scrap.v"), "scrap_core", os.path.join(good, "chains.txt"), good, timeout)
    print("selftest: scrap netlist with one flop bypassed")
    bad_status = check(os.path.join(bad, "scrap.v"), "scrap_core", os.path.join(bad, "chains.txt"), bad, timeout)
    if good_status == 0 and bad_status != 0:
        print("SCAN FLUSH SELFTEST PASS: the good chains flush and the broken chain fails")
        return 0
    print(f"SCAN FLUSH SELFTEST FAIL: good exit {good_status}, bad exit {bad_status}")
    return 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/flow/6_final.v")
    parser.add_argument("--chains", default="build/flow/reports/scan_chains.txt")
    parser.add_argument("--top", default="unimak_cse")
    parser.add_argument("--work", default="build/checks/scan_flush")
    parser.add_argument("--timeout", type=int, default=1500)
    parser.add_argument("--selftest", action="store_true")
    arguments = parser.parse_args()
    try:
        if arguments.selftest:
            return selftest(os.path.join(arguments.work, "selftest"), arguments.timeout)
        return check(arguments.netlist, arguments.top, arguments.chains, arguments.work, arguments.timeout)
    except CheckError as error:
        print(f"SCAN FLUSH FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
