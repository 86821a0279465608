#!/usr/bin/env python3
"""Four-state reset simulation of the synthesized netlists in Icarus."""

import argparse
import pathlib
import re
import subprocess
import sys
import time
import traceback

import gate_netlist

RESULTS = {
    "edv_tile": "build/edv_tile/results/asap7/edv_tile/base",
    "edv_cluster": "build/edv_cluster/results/asap7/edv_cluster/base",
}
BENCH = {"edv_tile": "tb/four_state_tile_tb.sv", "edv_cluster": "tb/four_state_cluster_tb.sv"}
# res_tvalid is gated by the fabric reset synchronizer, so the cluster's bad
# input takes res_tlast, which a flop drives through an inverter alone.
BAD_PORT = {"edv_tile": "req_valid", "edv_cluster": "res_tlast"}
SRAM_MODELS = ["models/fakeram7_64x256.v", "models/fakeram_256x128.v"]

FLOP = re.compile(r"^DFF[HL]QNx\d+_ASAP7_75t_")
BUFFER = re.compile(r"^(BUFx|HB\dx)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^(INVx|CKINVDCx)\w*_ASAP7_75t_")


def driving_flop(module, port):
    """The flop behind an output port, through buffers and inverters."""
    drivers = {}
    for inst in module.instances:
        for pin in ("Y", "QN"):
            for bit in inst.pins.get(pin, []):
                drivers[bit] = inst
    aliases = {}
    for target, source in module.assigns:
        aliases.update(zip(target, source))
    net = (port, None)
    for _ in range(16):
        net = aliases.get(net, net)
        inst = drivers.get(net)
        if inst is None:
            break
        if FLOP.match(inst.master):
            return inst
        if not (BUFFER.match(inst.master) or INVERTER.match(inst.master)):
            break
        net = inst.pins["A"][0]
    raise RuntimeError(f"{port} is not driven by a flop through buffers and inverters")


def hold_register(path, top, port, out_dir):
    """Writes a copy of the netlist in which the flop behind port holds its value.

    A flop that loads its own output has lost its reset and keeps the unknown
    value it starts with, as an idle valid flag without a reset would.
    """
    module = gate_netlist.read_netlist(path)[top]
    flop = driving_flop(module, port)
    lines = pathlib.Path(path).read_text().split("\n")

    output = None
    for number in range(flop.line - 1, len(lines)):
        match = re.search(r"\.QN\(\s*(.+?)\s*\)", lines[number])
        if match:
            output = match.group(1)
        lines[number], count = re.subn(r"\.D\(\s*.+?\s*\)", ".D(four_state_hold)", lines[number], count=1)
        if ";" in lines[number]:
            break
    if output is None or not any("four_state_hold" in line for line in lines[flop.line - 1:number + 1]):
        raise RuntimeError(f"could not rewire {flop.name}")

    lines.insert(flop.line - 1, "  wire four_state_hold;")
    end = max(index for index, line in enumerate(lines) if line.strip() == "endmodule")
    lines.insert(end, f"  INVx1_ASAP7_75t_L four_state_hold_inverter (.A({output} ), .Y(four_state_hold));")
    copy = out_dir / f"{top}_bad.v"
    copy.write_text("\n".join(lines))
    print(f"Bad input: {flop.name} ({flop.master}) behind {port} holds its value, in {copy}")
    return copy


def run(command, log, timeout):
    with open(log, "w") as out:
        return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout).returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["edv_tile", "edv_cluster"], required=True)
    parser.add_argument("--netlist", help="netlist of the level, 1_2_yosys.v of the flow by default")
    parser.add_argument("--tile-netlist", help="netlist of edv_tile inside the cluster, 1_2_yosys.v by default")
    parser.add_argument("--reset-cycles", type=int, default=16)
    parser.add_argument("--idle-cycles", type=int, default=400)
    parser.add_argument("--bad-input", nargs="?", const="", default=None, metavar="PORT",
                        help="remove the reset of the register behind PORT in a copy of the netlist")
    parser.add_argument("--out", default=None)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for compile and for simulation")
    args = parser.parse_args()

    out_dir = pathlib.Path(args.out or f"build/fourstate/{args.level}")
    out_dir.mkdir(parents=True, exist_ok=True)
    netlist = pathlib.Path(args.netlist or f"{RESULTS[args.level]}/1_2_yosys.v")
    sources = [netlist]
    if args.level == "edv_cluster":
        sources.append(pathlib.Path(args.tile_netlist or f"{RESULTS['edv_tile']}/1_2_yosys.v"))
        sources += [pathlib.Path(path) for path in SRAM_MODELS]
    for path in sources:
        if not path.is_file():
            print(f"FOUR-STATE FAIL: {path} is missing")
            return 2
    for path in sources[:2]:
        print(f"Netlist: {path} ({time.strftime('%Y-%m-%d %H:%M', time.localtime(path.stat().st_mtime))})")

    if args.bad_input is not None:
        sources[0] = hold_register(netlist, args.level, args.bad_input or BAD_PORT[args.level], out_dir)

    cells = gate_netlist.write_kit_models(out_dir / "cells")
    program = out_dir / "four_state_tb.vvp"
    top = pathlib.Path(BENCH[args.level]).stem
    started = time.time()
    status = run(["iverilog", "-g2012", "-o", str(program), "-s", top, BENCH[args.level]]
                 + [str(path) for path in sources + cells], out_dir / "compile.log", args.timeout)
    if status != 0:
        print(f"FOUR-STATE FAIL: iverilog did not compile the bench, see {out_dir / 'compile.log'}")
        return 2
    print(f"Compile: {time.time() - started:.0f} s")

    started = time.time()
    status = run(["vvp", "-n", str(program), f"+reset_cycles={args.reset_cycles}",
                  f"+idle_cycles={args.idle_cycles}"], out_dir / "sim.log", args.timeout)
    print(f"Simulation: {time.time() - started:.0f} s")
    log = (out_dir / "sim.log").read_text().splitlines()
    verdicts = [line for line in log if line.startswith("FOUR-STATE ")]
    for line in log:
        if not line.startswith("FOUR-STATE ") and not line.endswith("$finish called at") and "$finish" not in line:
            print(line)
    if len(verdicts) != 1:
        print(f"FOUR-STATE FAIL: no verdict in {out_dir / 'sim.log'}")
        return 2
    if status != 0 or not verdicts[0].startswith("FOUR-STATE PASS"):
        print(verdicts[0])
        return 1
    print(verdicts[0])
    return 0


if __name__ == "__main__":
    # Exit status 1 is kept for a check that ran and failed, so a bad input can't pass on a crash.
    try:
        sys.exit(main())
    except Exception as error:
        traceback.print_exc()
        print(f"FOUR-STATE FAIL: {error}")
        sys.exit(2)
