#!/usr/bin/env python3
# Gate-level simulation checks of furlong and furlong_tile: scan shift, reset X and pixel bus
import argparse
import glob
import os
import re
import signal
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
FLAVOURS = ("R", "L", "SL")
MEMORIES = ["tb/models/fakeram7_256x256.v", "tb/models/fakeram_256x128.v", "tb/models/fakeram_256x64.v"]


class CheckFailed(Exception):
    pass


class Log:
    def __init__(self, path):
        self.handle = open(path, "w")

    def __call__(self, line, show=True):
        self.handle.write(line + "\n")
        self.handle.flush()
        if show:
            print(line, flush=True)


def need(path, what):
    if not path or not os.path.isfile(path):
        raise CheckFailed(f"{what} {path or '(not given)'} is missing")
    return os.path.abspath(path)


# A tool's own output goes to a log of its own beside check.log.
def run(command, log, timeout, what, output_log):
    start = time.time()
    log(f"run   {' '.join(command)}", show=False)
    log(f"info  {what} output in {output_log}", show=False)
    # The tool runs in a session of its own, so that a time-out ends its children too.
    with open(output_log, "w") as output:
        try:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                       text=True, errors="replace", start_new_session=True)
        except FileNotFoundError:
            raise CheckFailed(f"{what}: {command[0]} not found")
        try:
            text, _ = process.communicate(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            text, _ = process.communicate()
            output.write(text)
            raise CheckFailed(f"{what} timed out after {timeout} s")
        output.write(text)
    seconds = time.time() - start
    if process.returncode != 0:
        log("\n".join(text.strip().splitlines()[-15:]))
        raise CheckFailed(f"{what} exits with {process.returncode}")
    return text, seconds


# Cell models
# The kit ships RVT models only, and its flops race behind a clock gate in a
# zero-delay simulation. The run-time library takes the kit's combinational
# cells and our own sequential and physical cells, each in every flavour.
def cell_models(folder):
    kit = sorted(f for f in glob.glob(os.path.join(KIT, "asap7sc7p5t_*_RVT_TT_*.v")) if "_SEQ_" not in f)
    if len(kit) < 4:
        raise CheckFailed(f"ASAP7 cell models missing in {KIT}")
    own = [need(os.path.join(ROOT, "tb/gate/models", f), "cell model") for f in ("asap7_seq_cells.v", "asap7_physical_cells.v")]
    os.makedirs(folder, exist_ok=True)
    path = os.path.join(folder, "asap7_cells.v")
    cell = re.compile(r"^module (\w+)_ASAP7_75t_L\b.*?^endmodule\n", re.S | re.M)
    with open(path, "w") as out:
        for source in own:
            with open(source) as handle:
                text = handle.read()
            out.write(text)
            for flavour in FLAVOURS:
                if flavour != "L":
                    for found in cell.finditer(text):
                        out.write(found.group(0).replace("_ASAP7_75t_L", f"_ASAP7_75t_{flavour}"))
        for flavour in FLAVOURS:
            for source in kit:
                with open(source) as handle:
                    out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", handle.read()))
    return path


def check_models(modules, model_files, log):
    outputs = gate_netlist.model_directions(model_files)
    for module in modules.values():
        outputs[module.name] = {p for p, (d, _, _) in module.ports.items() if d == "output"}
    missing = set()
    for module in modules.values():
        missing.update(master for master, _, _ in module.instances if master not in outputs)
    if missing:
        raise CheckFailed(f"no simulation model for {', '.join(sorted(missing))}")
    log(f"info  models cover every cell of {', '.join(sorted(modules))}")
    return outputs


def read_netlist(path, name, log):
    start = time.time()
    try:
        modules = gate_netlist.read_modules([path])
    except (ValueError, IndexError, KeyError) as error:
        raise CheckFailed(f"cannot read {path}: {error}")
    if name not in modules:
        raise CheckFailed(f"{path} has no module {name}")
    log(f"info  read {path}: {len(modules[name].instances)} instances in {time.time() - start:.1f} s")
    return modules


# The tile is verilated once as a hierarchical block, and the C++ is built
# without optimization: a flat top took twice as long, and the run is seconds.
def verilator(sources, top, folder, defines, log, timeout, threads, blocks=()):
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "--top-module", top,
               "--Mdir", folder, "-o", "sim", "--timescale", "1ns/1ps", "--x-initial", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-MULTIDRIVEN",
               "-Wno-UNOPTFLAT", "-Wno-COMBDLY", "-MAKEFLAGS", "OPT_FAST=-O0", "-MAKEFLAGS", "OPT_SLOW=-O0",
               "-MAKEFLAGS", "OPT_GLOBAL=-O0"]
    if blocks:
        os.makedirs(folder, exist_ok=True)
        config = os.path.join(folder, "blocks.vlt")
        with open(config, "w") as handle:
            handle.write("`verilator_config\n")
            handle.writelines(f'hier_block -module "{block}"\n' for block in blocks)
        command += ["--hierarchical", config]
    command += [f"+define+{d}" for d in defines] + sources
    _, seconds = run(command, log, timeout, "Verilator build", os.path.join(os.path.dirname(folder), "build.log"))
    return [os.path.join(folder, "sim"), "+verilator+rand+reset+2"], seconds


def icarus(sources, top, folder, defines, log, timeout):
    os.makedirs(folder, exist_ok=True)
    image = os.path.join(folder, "sim.vvp")
    command = ["iverilog", "-g2012", "-o", image, "-s", top] + [f"-D{d}" for d in defines] + sources
    _, seconds = run(command, log, timeout, "Icarus build", os.path.join(os.path.dirname(folder), "build.log"))
    return ["vvp", "-n", image], seconds


def simulate(command, log, timeout, folder):
    output, seconds = run(command, log, timeout, "simulation", os.path.join(folder, "simulation.log"))
    lines = [line for line in output.splitlines() if re.match(r"(PASS|FAIL|INFO|ERROR)\b", line)]
    for line in lines:
        log(line)
    if not any(line.startswith("RESULT PASS") for line in output.splitlines()):
        failed = [line for line in output.splitlines() if line.startswith("RESULT")]
        raise CheckFailed(failed[0] if failed else "the bench ended without a result")
    if any(line.startswith("FAIL") for line in lines):
        raise CheckFailed("the bench reports failures")
    return seconds


# Scan shift
def scan(args, log):
    tile_path = need(args.tile_netlist, "tile netlist")
    top_path = need(args.top_netlist, "top netlist") if args.top_netlist else None
    models = cell_models(os.path.join(args.out, "models"))
    memories = [os.path.join(ROOT, m) for m in MEMORIES]

    modules = read_netlist(tile_path, "furlong_tile", log)
    if top_path:
        modules.update(read_netlist(top_path, "furlong", log))
    outputs = check_models(modules, [models] + memories, log)

    # Chains counted in the netlist
    faults = []
    tile_chains, tile_faults = gate_netlist.trace_chains(modules["furlong_tile"], outputs)
    faults += [f"tile: {f}" for f in tile_faults + gate_netlist.scan_enable_faults(modules["furlong_tile"], outputs)]
    chains = tile_chains
    if top_path:
        blocks = {"furlong_tile": tile_chains}
        chains, top_faults = gate_netlist.trace_chains(modules["furlong"], outputs, blocks)
        faults += top_faults + gate_netlist.scan_enable_faults(modules["furlong"], outputs, blocks)
    # Chains of one clock each, balanced within their group
    if top_path:
        domains = {chain: "cfg_clk" if chain == 67 else "core_clk" for chain in range(68)}
        groups = [range(64, 67)]
        clocks = gate_netlist.chain_clocks(modules["furlong"], outputs, chains, blocks)
    else:
        domains = {chain: "core_clk" for chain in range(4)}
        groups = [range(0, 4)]
        clocks = gate_netlist.chain_clocks(modules["furlong_tile"], outputs, chains)
    for entry in chains:
        found = clocks[entry["chain"]]
        if found and found != {domains.get(entry["chain"])}:
            names = ", ".join(sorted(str(port) for port in found))
            faults.append(f"chain {entry['chain']} is clocked by {names}, not {domains.get(entry['chain'])} alone")
    for group in groups:
        lengths = [chains[chain]["length"] for chain in group]
        if max(lengths) - min(lengths) > len(lengths):
            faults.append(f"chains {group[0]} to {group[-1]} are unbalanced, lengths {lengths}")

    with open(os.path.join(args.out, "chains.txt"), "w") as table:
        for entry in chains:
            length = entry["length"] if not entry["fault"] else -1
            table.write(f"{entry['chain']} {length} {entry['parity']}\n")
    log("info  chain  flops  inversion  (from the netlist)")
    for entry in chains:
        log(f"info  {entry['chain']:5d}  {entry['length']:5d}  {entry['parity']:9d}  {entry['fault'] or ''}")
        if entry["fault"]:
            faults.append(f"chain {entry['chain']} {entry['fault']}")
    for fault in faults[:20]:
        log(f"FAIL  netlist: {fault}")

    sources = [os.path.join(ROOT, "tb/gate/scan_shift_tb.sv"), tile_path] + ([top_path] if top_path else [])
    sources += [models] + memories
    defines = ["SCAN_TOP"] if top_path else []
    command, build = verilator(sources, "scan_shift_tb", os.path.join(args.out, "obj"), defines, log,
                               args.timeout, args.threads, ["furlong_tile"] if top_path else [])
    log(f"info  Verilator build {build:.0f} s")
    seconds = simulate(command + [f"+chains={os.path.join(args.out, 'chains.txt')}", f"+seed={args.seed}"],
                       log, args.timeout, args.out)
    log(f"info  shift simulation {seconds:.0f} s")
    if faults:
        raise CheckFailed(f"{len(faults)} netlist faults in the scan chains")
    return f"{len(chains)} chains shift through, lengths {min(c['length'] for c in chains)} to {max(c['length'] for c in chains)}"


# Four-state reset
def reset(args, log):
    tile_path = need(args.tile_netlist, "tile netlist")
    top_path = need(args.top_netlist, "top netlist") if args.top_netlist else None
    models = cell_models(os.path.join(args.out, "models"))
    memories = [os.path.join(ROOT, m) for m in MEMORIES]
    modules = read_netlist(tile_path, "furlong_tile", log)
    if top_path:
        modules.update(read_netlist(top_path, "furlong", log))
    check_models(modules, [models] + memories, log)

    # The bench goes first so that its time scale holds for the netlists.
    sources = [os.path.join(ROOT, "tb/gate/reset_x_tb.sv"), tile_path] + ([top_path] if top_path else [])
    sources += [models] + memories
    defines = ["RESET_TOP"] if top_path else []
    command, build = icarus(sources, "reset_x_tb", os.path.join(args.out, "obj"), defines, log, args.timeout)
    log(f"info  Icarus build {build:.0f} s")
    seconds = simulate(command, log, args.timeout, args.out)
    log(f"info  four-state simulation {seconds:.0f} s")
    return "every control output known after reset"


# Pixel bus
def pixel(args, log):
    top_path = need(args.top_netlist, "top netlist")
    models = cell_models(os.path.join(args.out, "models"))
    memories = [os.path.join(ROOT, m) for m in MEMORIES]
    modules = read_netlist(top_path, "furlong", log)
    sources = [os.path.join(ROOT, "tb/gate/pixel_bus_tb.sv"), os.path.join(ROOT, "tb/furlong_tb_pixel_check.sv"), top_path]
    if args.tile_netlist:
        tile_path = need(args.tile_netlist, "tile netlist")
        modules.update(read_netlist(tile_path, "furlong_tile", log))
        sources.append(tile_path)
        log("info  tiles: the tile netlist")
    else:
        idle = [os.path.join(ROOT, "rtl/furlong_pkg.sv"), os.path.join(ROOT, "tb/gate/furlong_tile_idle.sv")]
        sources = idle + sources
        modules["furlong_tile"] = gate_netlist.Module("furlong_tile")
        log("info  tiles: idle")
    check_models(modules, [models] + memories, log)
    sources += [models] + memories
    command, build = icarus(sources, "pixel_bus_tb", os.path.join(args.out, "obj"), [], log, args.timeout)
    log(f"info  Icarus build {build:.0f} s")
    seconds = simulate(command + [f"+seed={args.seed}"], log, args.timeout, args.out)
    log(f"info  pixel simulation {seconds:.0f} s")
    return "every pixel beat leaves exactly three cycles after it entered"


def main():
    parser = argparse.ArgumentParser(description="Gate-level simulation checks")
    parser.add_argument("check", choices=["scan", "reset", "pixel"])
    parser.add_argument("--tile-netlist")
    parser.add_argument("--top-netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--name", help="name on the result line")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    name = args.name or args.check
    log = Log(os.path.join(args.out, "check.log"))
    start = time.time()
    try:
        summary = {"scan": scan, "reset": reset, "pixel": pixel}[args.check](args, log)
    except CheckFailed as error:
        log(f"FAIL  {name}: {error} ({time.time() - start:.0f} s)")
        sys.exit(1)
    except Exception as error:
        log(f"FAIL  {name}: the check stopped on {type(error).__name__}: {error}")
        raise
    log(f"PASS  {name}: {summary} ({time.time() - start:.0f} s)")


if __name__ == "__main__":
    main()
