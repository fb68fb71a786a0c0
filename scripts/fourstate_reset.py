#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
STDCELL = f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell"
SRAM = f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram"
STDCELL_LIB = f"{STDCELL}/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "fourstate_reset.sv")
OUTPUTS = ["pix_ready", "ink_valid", "hreadyout", "hresp"]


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


# MODELS

def cell_models(work):
    """The kit's cell models with a 0.1 ns delay on every flop and latch output."""
    # Without a delay on Q, Icarus lets a flop behind a deeper clock buffer sample the new value of its driver.
    source = f"{STDCELL}/verilog/sg13g2_stdcell.v"
    if not os.path.isfile(source):
        raise CheckError(f"{source} not found")
    blocks = []
    delayed = 0
    for block in re.split(r"(?=^module )", open(source).read(), flags=re.M):
        if re.search(r"\bihp_(dff|latch)", block):
            block, count = re.subn(r"\bbuf\s*\(\s*(Q|Q_N)\s*,", r"buf #(0.1) (\1,", block)
            delayed += count
        blocks.append(block)
    if delayed == 0:
        raise CheckError("no flop output found to delay in the kit's cell models")
    path = os.path.join(work, "cells_qdelay.v")
    open(path, "w").write("".join(blocks))
    return [path, f"{STDCELL}/verilog/sg13g2_udp.v"]


def macro_models(macros):
    files = []
    for master in macros:
        path = f"{SRAM}/verilog/{master}.v"
        if not os.path.isfile(path):
            raise CheckError(f"no Verilog model for {master}")
        files.append(path)
    if macros:
        files.append(f"{SRAM}/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    return files


def rtl_as_verilog(files, top, macros, defines, work, timeout):
    """Icarus cannot read every SystemVerilog form of the RTL, so slang elaborates it and Yosys writes plain Verilog."""
    for path in files:
        if not os.path.isfile(path):
            raise CheckError(f"RTL file {path} not found")
    out = os.path.join(work, "rtl_elaborated.v")
    commands = [f"read_liberty -lib {STDCELL_LIB}"]
    for master in macros:
        commands.append(f"read_liberty -lib {SRAM}/lib/{master}_typ_1p20V_25C.lib")
    define_args = " ".join(f"-D {name}={value}" for name, value in defines.items())
    commands.append(f"read_slang {define_args} --top {top} " + " ".join(files))
    commands.append(f"hierarchy -top {top}")
    commands.append("proc")
    commands.append(f"write_verilog -noattr {out}")
    run(["yosys", "-q", "-p", "; ".join(commands)], os.path.join(work, "yosys.log"), timeout)
    return out


# SIMULATION

def simulate(label, design_files, models, work, timeout):
    binary = os.path.join(work, f"{label}.vvp")
    run(["iverilog", "-g2012", "-o", binary, "-s", "fourstate_reset_tb", BENCH, *design_files, *models],
        os.path.join(work, f"{label}_iverilog.log"), timeout)
    trace = os.path.join(work, f"{label}.log")
    run(["vvp", "-n", binary], trace, timeout)
    samples = {"reset": 0, "released": 0}
    unknown = []
    finished = False
    for line in open(trace):
        fields = line.split()
        if not fields or fields[0] != "FOURSTATE":
            continue
        if fields[1] == "DONE":
            finished = True
            continue
        if len(fields) != 7 or fields[1] not in samples:
            raise CheckError(f"unparsed bench line '{line.strip()}' in {trace}")
        samples[fields[1]] += 1
        for name, value in zip(OUTPUTS, fields[3:]):
            if value not in ("0", "1"):
                unknown.append((fields[1], fields[2], name, value))
    if not finished:
        raise CheckError(f"the {label} run did not finish (see {trace})")
    if samples["reset"] == 0 or samples["released"] == 0:
        raise CheckError(f"the {label} run printed no samples in one phase")
    return samples, unknown


def report(label, samples, unknown):
    total = samples["reset"] + samples["released"]
    for name in OUTPUTS:
        hits = [entry for entry in unknown if entry[2] == name]
        if hits:
            phase, time, _, value = hits[0]
            where = "in reset" if phase == "reset" else "after release"
            print(f"  {label}: {name} unknown in {len(hits)} samples, first {value} at {time} ns {where}")
    return f"{label} {len(unknown)} unknown of {total * len(OUTPUTS)}"


def check(files, top, macros, defines, netlist, work, timeout):
    os.makedirs(work, exist_ok=True)
    for tool in ("yosys", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} not found")
    models = macro_models(macros)

    rtl = rtl_as_verilog(files, top, macros, defines, work, timeout)
    results = [("rtl",) + simulate("rtl", [rtl], models + cell_models(work), work, timeout)]

    if netlist and os.path.isfile(netlist):
        results.append(("netlist",) + simulate("netlist", [netlist], models + cell_models(work), work, timeout))
        scope = ""
    else:
        scope = f", {netlist} not present so the netlist was not run"

    figures = [report(label, samples, unknown) for label, samples, unknown in results]
    failed = any(unknown for _, _, unknown in results)
    verdict = "FAIL" if failed else "PASS"
    print(f"FOURSTATE RESET {verdict}: {', '.join(figures)} samples of {', '.join(OUTPUTS)}{scope}")
    return 1 if failed else 0


# SELFTEST

SCRAP_RTL = """
module unimak_cse (
  input  logic pclk, input logic presetn, input logic hclk, input logic hresetn,
  input  logic pix_valid, output logic pix_ready, input logic [31:0] pix_data, input logic pix_eol, input logic pix_eop,
  output logic ink_valid, input logic ink_ready, output logic [59:0] ink_data, output logic ink_eol, output logic ink_eop,
  input  logic hsel, input logic [15:0] haddr, input logic [1:0] htrans, input logic hwrite, input logic [2:0] hsize,
  input  logic [31:0] hwdata, input logic hready, output logic [31:0] hrdata, output logic hreadyout, output logic hresp,
  input  logic scan_en, input logic test_mode, input logic [16:0] scan_in, output logic [16:0] scan_out);
  logic [1:0] sync;
  logic prst_n;
  always_ff @(posedge pclk or negedge presetn)
    if (!presetn) sync <= '0;
    else sync <= {sync[0], 1'b1};
  assign prst_n = test_mode ? presetn : sync[1];
  always_ff @(posedge pclk or negedge prst_n)
    if (!prst_n) begin
      pix_ready <= 1'b0;
      ink_valid <= 1'b0;
    end else begin
      pix_ready <= ink_ready;
      ink_valid <= pix_valid & pix_ready;
    end
  always_ff @(posedge pclk)
    if (pix_valid & pix_ready) ink_data <= {28'd0, pix_data};
  assign ink_eol = 1'b0;
  assign ink_eop = 1'b0;
  logic busy;
  always_ff @(posedge hclk or negedge hresetn)
    if (!hresetn) busy <= 1'b0;
    else busy <= hsel & htrans[1] & hready;
  assign hreadyout = ~busy;
  HRESP_FLOP
  assign hrdata = '0;
  assign scan_out = '0;
endmodule
"""

GOOD_HRESP = """always_ff @(posedge hclk or negedge hresetn)
    if (!hresetn) hresp <= 1'b0;
    else if (hsel & hready) hresp <= hwrite;"""

# The broken copy leaves hresp without a reset, so it holds its unknown start while the bus is idle.
BAD_HRESP = """always_ff @(posedge hclk)
    if (hsel & hready) hresp <= hwrite;"""


def selftest(work, timeout):
    statuses = {}
    for label, body in (("good", GOOD_HRESP), ("bad", BAD_HRESP)):
        folder = os.path.join(work, label)
        os.makedirs(folder, exist_ok=True)
        rtl = os.path.join(folder, "unimak_cse.sv")
        open(rtl, "w").write(SCRAP_RTL.replace("HRESP_FLOP", body))
        netlist = os.path.join(folder, "unimak_cse_synth.v")
        script = (f"read_liberty -lib {STDCELL_LIB}; read_slang --top unimak_cse {rtl}; synth -top unimak_cse -flatten; "
                  f"dfflibmap -liberty {STDCELL_LIB}; abc -liberty {STDCELL_LIB}; "
                  f"hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO; opt_clean; "
                  f"write_verilog -noattr -noexpr {netlist}")
        run(["yosys", "-q", "-p", script], os.path.join(folder, "synth.log"), timeout)
        print(f"selftest: {label} scrap design")
        statuses[label] = check([rtl], "unimak_cse", [], {}, netlist, folder, timeout)
    if statuses["good"] == 0 and statuses["bad"] != 0:
        print("FOURSTATE RESET SELFTEST PASS: the good design passes and the unreset hresp fails")
        return 0
    print(f"FOURSTATE RESET SELFTEST FAIL: good exit {statuses['good']}, bad exit {statuses['bad']}")
    return 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--netlist", default="build/flow/6_final.v")
    parser.add_argument("--work", default="build/checks/fourstate_reset")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--selftest", action="store_true")
    arguments = parser.parse_args()
    try:
        if arguments.selftest:
            return selftest(os.path.join(arguments.work, "selftest"), arguments.timeout)
        if not os.path.isfile(arguments.design):
            raise CheckError(f"{arguments.design} not found")
        design = json.load(open(arguments.design))
        return check(design["files"], design["top"], design.get("macros") or [], design.get("defines") or {},
                     arguments.netlist, arguments.work, arguments.timeout)
    except CheckError as error:
        print(f"FOURSTATE RESET FAIL: {error}")
        return 1
    except (KeyError, ValueError) as error:
        print(f"FOURSTATE RESET FAIL: cannot read {arguments.design}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
