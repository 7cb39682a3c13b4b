#!/usr/bin/env python3
# Bad netlists for the gate-level simulation checks, each a copy of a good one with one fault
#
#   scan_cut       tile: chain 1 cut in the middle (SI of a flop tied low)
#   scan_swap      top: two scan flops of chains 64 and 65 swapped, which unbalances them
#   reset_tile_x   tile: the result_out_header[0] flop loses its reset and holds X
#   reset_top_x    top: the homography_valid flop loses its reset and holds X
#   pixel_fourth   top: pixel_out_data[100] gets a fourth stage
#   pixel_skip     top: pixel_out_valid skips the middle stage
import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import gate_netlist  # noqa: E402
import sim_check  # noqa: E402


def written(net):
    return net + " " if net.startswith("\\") else net


def instance_pattern(name):
    return re.compile(r"^ (\S+) " + re.escape(name) + r"\s+\((.*?)\);", re.S | re.M)


def set_pin(text, instance, pin, net):
    pattern = instance_pattern(instance)
    found = pattern.search(text)
    if not found:
        raise SystemExit(f"instance {instance} not found")
    block = found.group(0)
    changed, count = re.subn(r"\." + pin + r"\([^()]*\)", lambda _: f".{pin}({written(net)})", block)
    if count != 1:
        raise SystemExit(f"pin {pin} of {instance} not found")
    return text[:found.start()] + changed + text[found.end():]


def add_items(text, module, declarations, items):
    found = re.search(r"^module " + module + r"\b.*?\);\n", text, re.S | re.M)
    end = text.index("\nendmodule", found.end())
    text = text[:end] + "\n" + "".join(items) + text[end:]
    return text[:found.end()] + "".join(declarations) + text[found.end():]


def driving_flop(connectivity, port):
    net = connectivity.net(port)
    for _ in range(16):
        drivers = connectivity.drivers[net]
        if len(drivers) != 1:
            break
        name = drivers[0][0]
        master = connectivity.cells[name][0]
        if gate_netlist.SCAN_FLOP.match(master):
            return name
        net = connectivity.pin_net(name, "A")
    raise SystemExit(f"no flop drives {port}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=["scan_cut", "scan_swap", "reset_tile_x", "reset_top_x", "pixel_fourth", "pixel_skip"])
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-netlist")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    folder = os.path.dirname(os.path.abspath(args.out))
    models = sim_check.cell_models(os.path.join(folder, "models"))
    memories = [os.path.join(ROOT, m) for m in sim_check.MEMORIES]
    outputs = gate_netlist.model_directions([models] + memories)
    modules = gate_netlist.read_modules([args.tile_netlist])
    tile = modules["furlong_tile"]
    outputs["furlong_tile"] = {p for p, (d, _, _) in tile.ports.items() if d == "output"}
    on_top = not args.case.startswith(("scan_cut", "reset_tile"))
    path = args.top_netlist if on_top else args.tile_netlist
    with open(path) as handle:
        text = handle.read()
    module = gate_netlist.read_modules([path])["furlong" if on_top else "furlong_tile"]
    connectivity = gate_netlist.Connectivity(module, outputs)

    if args.case == "scan_cut":
        chains, _ = gate_netlist.trace_chains(tile, outputs)
        members = chains[1]["members"]
        victim = members[len(members) // 2]
        text = set_pin(text, victim, "SI", "1'b0")
        note = f"SI of {victim} (chain 1, flop {len(members) // 2}) tied low"
    elif args.case == "scan_swap":
        tile_chains, _ = gate_netlist.trace_chains(tile, outputs)
        chains, _ = gate_netlist.trace_chains(module, outputs, {"furlong_tile": tile_chains})
        first = chains[64]["members"][100]
        second = chains[65]["members"][200]
        first_si = connectivity.cells[first][1]["SI"][0]
        second_si = connectivity.cells[second][1]["SI"][0]
        text = set_pin(text, first, "SI", second_si)
        text = set_pin(text, second, "SI", first_si)
        note = f"SI of {first} (chain 64) and {second} (chain 65) swapped"
    elif args.case in ("reset_tile_x", "reset_top_x"):
        port = "result_out_header[0]" if args.case == "reset_tile_x" else "homography_valid"
        flop = driving_flop(connectivity, port)
        text = set_pin(text, flop, "D", connectivity.cells[flop][1]["QN"][0])
        note = f"{flop}, which drives {port}, now toggles on its own output and has no reset"
    elif args.case == "pixel_fourth":
        flop = driving_flop(connectivity, "pixel_out_data[100]")
        pins = connectivity.cells[flop][1]
        output = pins["QN"][0]
        text = set_pin(text, flop, "QN", "pixel_extra_early")
        text = add_items(text, "furlong", [" wire pixel_extra_early;\n", " wire pixel_extra_state;\n"], [
            f" SDFHx1_ASAP7_75t_L pixel_extra_stage (.CLK({written(pins['CLK'][0])}),\n"
            "    .D(pixel_extra_early),\n    .QN(pixel_extra_state),\n    .SE(1'b0),\n    .SI(1'b0));\n",
            f" INVx1_ASAP7_75t_L pixel_extra_inverter (.A(pixel_extra_state),\n    .Y({written(output)}));\n",
        ])
        note = f"a fourth stage after {flop} on pixel_out_data[100]"
    else:
        last = driving_flop(connectivity, "pixel_out_valid")
        net = connectivity.pin_net(last, "D")
        for _ in range(4):
            name = connectivity.drivers[net][0][0]
            if gate_netlist.SCAN_FLOP.match(connectivity.cells[name][0]):
                break
            net = connectivity.pin_net(name, "A")
        text = set_pin(text, last, "D", connectivity.cells[name][1]["D"][0])
        note = f"D of {last} taken from the D of {name}, which is skipped"

    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"{args.case}: {note}")


if __name__ == "__main__":
    main()
