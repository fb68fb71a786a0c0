#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
STDCELL_LIB = f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib"
SRAM_LIB = f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/lib"
WORKER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_clock_slew.tcl")

# Corner name, role, standard-cell Liberty and SRAM Liberty suffix
CORNERS = [
    ("slow_1p08V_125C", "slow", "sg13g2_stdcell_slow_1p08V_125C.lib", "slow_1p08V_125C"),
    ("typ_1p20V_25C", "typical", "sg13g2_stdcell_typ_1p20V_25C.lib", "typ_1p20V_25C"),
    ("fast_1p32V_m40C", "fast", "sg13g2_stdcell_fast_1p32V_m40C.lib", "fast_1p32V_m55C"),
]
SPEF_BY_ROLE = {"slow": "slow", "typical": "typ", "fast": "fast"}


class CheckError(Exception):
    pass


# MODES AND THEIR SDC FILES

def read_modes(config_path):
    if not os.path.isfile(config_path):
        raise CheckError(f"{config_path} not found")
    config = tomllib.load(open(config_path, "rb"))
    modes = [(mode["name"], mode["sdc"]) for mode in config.get("mode", [])]
    if not modes:
        design = json.load(open(config.get("design", "design.json")))
        modes = [("func", design["flow"]["sdc"])]
    macros = [macro["name"] for macro in config.get("macro", [])]
    return modes, macros


def sdc_closure(paths):
    """The SDC files and every file they source by a name that exists beside them."""
    seen = []
    pending = list(paths)
    while pending:
        path = pending.pop()
        if path in seen:
            continue
        if not os.path.isfile(path):
            raise CheckError(f"SDC file {path} not found")
        seen.append(path)
        for line in open(path):
            if line.lstrip().startswith("#") or "source" not in line:
                continue
            for token in re.findall(r"[\w./-]+\.(?:sdc|tcl)", line):
                local = os.path.join(os.path.dirname(path), os.path.basename(token))
                if os.path.isfile(local):
                    pending.append(local)
    return seen


def sets_clock_path_limit(paths):
    found = []
    for path in paths:
        for number, line in enumerate(open(path), 1):
            code = line.split("#", 1)[0]
            if re.search(r"\bset_max_transition\b", code) and "-clock_path" in code:
                found.append(f"{path}:{number}")
    return found


# MEASUREMENT

def measure(odb, spef_pattern, modes, macros, work, timeout):
    if shutil.which("openroad") is None:
        raise CheckError("openroad not found")
    if not os.path.isfile(odb):
        raise CheckError(f"{odb} not found")
    results = []
    for corner, role, stdcell, sram_suffix in CORNERS:
        spef = spef_pattern.replace("CORNER", SPEF_BY_ROLE[role])
        if not os.path.isfile(spef):
            raise CheckError(f"parasitics {spef} for {corner} not found")
        libs = [os.path.join(STDCELL_LIB, stdcell)]
        for macro in macros:
            lib = os.path.join(SRAM_LIB, f"{macro}_{sram_suffix}.lib")
            if not os.path.isfile(lib):
                raise CheckError(f"{lib} not found")
            libs.append(lib)
        for mode, sdcs in modes:
            log = os.path.join(work, f"{mode}_{corner}.log")
            environment = dict(os.environ, ODB=odb, SPEF=spef, LIBS=" ".join(libs), SDCS=" ".join(sdcs),
                               SIGNOFF_MODE=mode, SIGNOFF_CORNER=corner, SIGNOFF_ROLE=role)
            with open(log, "w") as handle:
                try:
                    status = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit", WORKER],
                                            stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                            timeout=timeout).returncode
                except subprocess.TimeoutExpired:
                    raise CheckError(f"openroad timed out on {mode} at {corner} (log {log})")
            results.append((mode, corner, parse(log, status)))
    return results


def parse(log, status):
    limits = []
    pins = []
    done = None
    for line in open(log):
        fields = line.split()
        if not fields or fields[0] != "CLOCKSLEW":
            continue
        if fields[1] == "ERROR":
            raise CheckError(f"{' '.join(fields[2:])} (log {log})")
        if fields[1] == "NOLIMIT":
            done = 0
        elif fields[1] == "LIMIT" and len(fields) in (3, 4):
            limits.append(float(fields[2]))
        elif fields[1] == "PIN" and len(fields) in (5, 6):
            pins.append((fields[2], float(fields[3]), float(fields[4])))
        elif fields[1] == "DONE" and len(fields) == 3:
            done = int(fields[2])
        else:
            raise CheckError(f"unparsed line '{line.strip()}' in {log}")
    if status != 0 or done is None:
        raise CheckError(f"openroad exited {status} before the end of its report (log {log})")
    if done != len(pins):
        raise CheckError(f"{log} reports {done} pins and lists {len(pins)}")
    if limits and not pins:
        raise CheckError(f"no clock pin found under a clock-path limit (log {log})")
    return limits, pins


def check(config, odb, spef_pattern, work, timeout, modes=None, macros=None):
    os.makedirs(work, exist_ok=True)
    if modes is None:
        modes, macros = read_modes(config)
    files = sdc_closure([path for _, sdcs in modes for path in sdcs])
    setters = sets_clock_path_limit(files)
    if not setters:
        print(f"CLOCK SLEW N/A: no SDC sets set_max_transition -clock_path "
              f"(read {', '.join(files)}), so there is no clock-path limit to measure")
        return 0

    results = measure(odb, spef_pattern, modes, macros, work, timeout)
    misses = []
    figures = []
    pin_total = 0
    for mode, corner, (limits, pins) in results:
        if not limits:
            figures.append(f"{mode}/{corner} no limit")
            continue
        pin_total += len(pins)
        worst = max(pins, key=lambda pin: pin[1] - pin[2])
        figures.append(f"{mode}/{corner} worst {worst[1] * 1000:.0f} of {worst[2] * 1000:.0f} ps")
        over = [pin for pin in pins if pin[1] > pin[2]]
        for name, slew, limit in sorted(over, key=lambda pin: pin[2] - pin[1])[:5]:
            print(f"  {mode}/{corner}: {name} slew {slew * 1000:.0f} ps, limit {limit * 1000:.0f} ps")
        if len(over) > 5:
            print(f"  {mode}/{corner}: {len(over) - 5} more pins over the limit")
        if over:
            misses.append(f"{len(over)} pins over in {mode}/{corner}")
    if pin_total == 0:
        print(f"CLOCK SLEW FAIL: {', '.join(setters)} set a clock-path limit, and no mode or corner applied it")
        return 1
    if misses:
        print(f"CLOCK SLEW FAIL: {'; '.join(misses)} ({', '.join(figures)})")
        return 1
    print(f"CLOCK SLEW PASS: {pin_total} clock-network pins over {len(results)} mode and corner runs "
          f"within the limit ({', '.join(figures)})")
    return 0


# SELFTEST

def selftest(work, timeout):
    """Times the routed gcd of the flow's own platform, once with a loose and once with a tight clock-path limit."""
    orfs = os.path.join(work, "orfs")
    results = os.path.join(orfs, "results/ihp-sg13g2/gcd/base")
    odb = os.path.join(results, "6_final.odb")
    if not os.path.isfile(odb):
        print("selftest: building the platform's gcd to a routed database")
        with open(os.path.join(work, "orfs_make.log"), "w") as log:
            status = subprocess.run(["make", "-C", FLOW_HOME, "DESIGN_CONFIG=designs/ihp-sg13g2/gcd/config.mk",
                                     f"WORK_HOME={os.path.abspath(orfs)}", "NUM_CORES=2"],
                                    stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
        if status != 0 or not os.path.isfile(odb):
            print(f"CLOCK SLEW SELFTEST FAIL: the gcd build failed (log {work}/orfs_make.log)")
            return 1
    spef = os.path.join(work, "gcd_CORNER.spef")
    for corner in SPEF_BY_ROLE.values():
        shutil.copyfile(os.path.join(results, "6_final.spef"), spef.replace("CORNER", corner))
    statuses = {}
    for label, limit in (("loose", 0.5), ("tight", 0.03)):
        sdc = os.path.join(work, f"gcd_{label}.sdc")
        with open(sdc, "w") as handle:
            handle.write("create_clock -name core_clock -period 2.8 [get_ports clk]\n")
            handle.write(f"set_max_transition {limit} -clock_path [all_clocks]\n")
        print(f"selftest: clock-path limit of {limit * 1000:.0f} ps")
        statuses[label] = check(None, odb, spef, os.path.join(work, label), timeout,
                                modes=[("func", [sdc])], macros=[])
    if statuses["loose"] == 0 and statuses["tight"] != 0:
        print("CLOCK SLEW SELFTEST PASS: the loose limit passes and the tight one fails")
        return 0
    print(f"CLOCK SLEW SELFTEST FAIL: loose exit {statuses['loose']}, tight exit {statuses['tight']}")
    return 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", default="signoff/unimak_cse.toml")
    parser.add_argument("--odb", default="build/flow/6_final.odb")
    parser.add_argument("--spef", default="build/flow/6_final_CORNER.spef",
                        help="CORNER stands for slow, typ or fast")
    parser.add_argument("--work", default="build/checks/clock_slew")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--selftest", action="store_true")
    arguments = parser.parse_args()
    try:
        if arguments.selftest:
            return selftest(os.path.join(arguments.work, "selftest"), arguments.timeout)
        return check(arguments.config, arguments.odb, arguments.spef, arguments.work, arguments.timeout)
    except CheckError as error:
        print(f"CLOCK SLEW FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
