#!/usr/bin/env python3
"""Scan chain trace and shift simulation of a stitched netlist in Icarus."""

import argparse
import fnmatch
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
SRAM_MODELS = ["models/fakeram7_64x256.v", "models/fakeram_256x128.v"]

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
FLOP = re.compile(r"^(SDF|DFF|DHL|DLL)\w*_ASAP7_75t_")
BUFFER = re.compile(r"^(BUFx|HB\dx)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^(INVx|CKINVDCx)\w*_ASAP7_75t_")
CLOCK_GATE = re.compile(r"^ICGx\w*_ASAP7_75t_")
OUTPUT_PINS = {"Y", "QN", "H", "L", "GCLK", "CON", "SN"}
CLONE = re.compile(r"^(.*)_clone\d+$")
KNOWN_MASTER = re.compile(r"^(\w+_ASAP7_75t_[A-Z]+|fakeram\w+)$")


class TraceError(Exception):
    pass


def bit_name(bit):
    name, index = bit
    return name if index is None else f"{name}[{index}]"


class Level:
    """One module of the netlist with its connectivity, for chain tracing."""

    def __init__(self, module, blocks, shadows=()):
        self.module = module
        self.blocks = blocks
        self.shadows = set(shadows)
        self.alias = {}
        for target, source in module.assigns:
            for left, right in zip(target, source):
                self.join(left, right)
        self.loads = {}
        for inst in module.instances:
            for pin, bits in inst.pins.items():
                for position, bit in enumerate(bits):
                    self.loads.setdefault(self.find(bit), []).append((inst, pin, position))
        self.out_ports = {}
        for name, direction in module.ports.items():
            if direction == "output":
                for bit in module.bits(name):
                    self.out_ports.setdefault(self.find(bit), []).append(bit)
        self.repeaters = {}
        for inst in module.instances:
            if BUFFER.match(inst.master) or INVERTER.match(inst.master):
                output = inst.pins.get("Y")
            elif CLOCK_GATE.match(inst.master):
                output = inst.pins.get("GCLK")
            else:
                continue
            if output:
                self.repeaters[self.find(output[0])] = inst

    def find(self, bit):
        root = bit
        while root in self.alias:
            root = self.alias[root]
        while bit != root:
            self.alias[bit], bit = root, self.alias[bit]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.alias[first] = second

    def pin_bit(self, inst, pin, position=0):
        bits = inst.pins.get(pin)
        if not bits:
            raise TraceError(f"{inst.name} ({inst.master}) has no connection on {pin}")
        return self.find(bits[position])

    def block_port_bit(self, inst, port, index):
        block = self.blocks[inst.master].module
        bits = inst.pins.get(port, [])
        width = len(block.bits(port))
        if len(bits) != width:
            raise TraceError(f"{inst.name}.{port} has {len(bits)} bits connected, {inst.master} has {width}")
        return self.find(bits[block.port_bit(port, index)])

    def source(self, net, gates=None):
        """Net that drives net through buffers and inverters, and the parity on the way.

        Clock gates are passed too when gates is a list, which collects their names.
        """
        net = self.find(net)
        parity = 0
        for _ in range(256):
            inst = self.repeaters.get(net)
            if inst is None or (gates is None and CLOCK_GATE.match(inst.master)):
                return net, parity
            if CLOCK_GATE.match(inst.master):
                gates.append(inst.name)
                net = self.pin_bit(inst, "CLK")
            else:
                parity ^= bool(INVERTER.match(inst.master))
                net = self.pin_bit(inst, "A")
        raise TraceError(f"more than 256 repeaters in a row before net {bit_name(net)}")

    def next_stages(self, net, parity):
        """Scan inputs reached from net through buffers and inverters."""
        found = []
        pending = [(net, parity)]
        seen = set()
        while pending:
            net, parity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in self.out_ports.get(net, []):
                if port[0] == "scan_out":
                    found.append(("port", port[1], parity, net))
            for inst, pin, position in self.loads.get(net, []):
                if inst.name in self.shadows:
                    continue
                if SCAN_FLOP.match(inst.master) and pin == "SI":
                    found.append(("flop", inst, parity, net))
                elif BUFFER.match(inst.master) and pin == "A":
                    pending.append((self.pin_bit(inst, "Y"), parity))
                elif INVERTER.match(inst.master) and pin == "A":
                    pending.append((self.pin_bit(inst, "Y"), parity ^ 1))
                elif inst.master in self.blocks and pin == "scan_in":
                    block = self.blocks[inst.master].module
                    index = block.bits("scan_in")[position][1]
                    found.append(("block", (inst, index), parity, net))
        return found

    def trace(self, chain, max_length):
        """Returns (flops, parity, path) of chain from scan_in to scan_out."""
        net = self.find(("scan_in", chain))
        parity = 0
        length = 0
        path = []
        visited = set()
        while True:
            stages = self.next_stages(net, parity)
            if not stages:
                raise TraceError(f"chain {chain} stops at net {bit_name(net)} after {length} flops")
            if len(stages) > 1:
                names = ", ".join(describe(stage) for stage in stages[:4])
                raise TraceError(f"chain {chain} forks at net {bit_name(net)} into {names}")
            kind, stage, parity, _ = stages[0]
            if kind == "port":
                if stage != chain:
                    raise TraceError(f"chain {chain} ends on scan_out[{stage}]")
                return length, parity, path
            if kind == "flop":
                if stage.name in visited:
                    raise TraceError(f"chain {chain} loops back to {stage.name}")
                visited.add(stage.name)
                path.append(stage.name)
                length += 1
                parity ^= 1
                net = self.pin_bit(stage, "QN")
            else:
                inst, index = stage
                key = f"{inst.name}/{index}"
                if key in visited:
                    raise TraceError(f"chain {chain} loops back to {key}")
                visited.add(key)
                block_length, block_parity, _ = self.blocks[inst.master].chains[index]
                path.append(key)
                length += block_length
                parity ^= block_parity
                net = self.block_port_bit(inst, "scan_out", index)
            if length > max_length:
                raise TraceError(f"chain {chain} has more than {max_length} flops")


def describe(stage):
    kind, item, parity, _ = stage
    if kind == "port":
        return f"scan_out[{item}]"
    if kind == "flop":
        return f"{item.name}/SI"
    return f"{item[0].name}/scan_in[{item[1]}]"


class Traced:
    """Chains of one module, and its clones with their originals on a chain as (clone, original)."""

    def __init__(self, module, chains, errors, clones, clone_errors):
        self.module = module
        self.chains = chains
        self.errors = errors
        self.clones = clones
        self.clone_errors = clone_errors


def trace_module(module, blocks, max_length, exclude, shadow_clones=False):
    """Traces every chain of module and checks that every flop is on one or shadows one."""
    if "scan_in" not in module.ports or "scan_out" not in module.ports:
        raise TraceError(f"{module.name} has no scan_in or scan_out port")
    count = len(module.bits("scan_in"))
    if len(module.bits("scan_out")) != count:
        raise TraceError(f"{module.name}: scan_in and scan_out differ in width")

    instances = {inst.name: inst for inst in module.instances}
    clones = []
    if shadow_clones:
        for inst in module.instances:
            match = CLONE.match(inst.name)
            if FLOP.match(inst.master) and match and match.group(1) in instances:
                clones.append((inst, instances[match.group(1)]))
    level = Level(module, blocks, [clone.name for clone, _ in clones])

    chains = []
    errors = []
    on_chain = set()
    for chain in range(count):
        try:
            length, parity, path = level.trace(chain, max_length)
        except TraceError as error:
            errors.append(str(error))
            chains.append(None)
            continue
        if length == 0:
            errors.append(f"chain {chain} holds no flop")
        for name in path:
            if name in on_chain:
                errors.append(f"{name} is on more than one chain")
            on_chain.add(name)
        chains.append((length, parity, path))

    # every flop and every block chain on a chain
    missing = []
    unknown = sorted({inst.master for inst in module.instances if not KNOWN_MASTER.match(inst.master)} - set(blocks))
    if unknown:
        errors.append(f"no netlist for {', '.join(unknown)}")
    clone_names = {clone.name for clone, _ in clones}
    for inst in module.instances:
        if FLOP.match(inst.master) and inst.name not in on_chain and inst.name not in clone_names:
            if not any(fnmatch.fnmatchcase(inst.name, pattern) for pattern in exclude):
                missing.append(inst.name)
        if inst.master in blocks:
            for index in range(len(blocks[inst.master].chains)):
                if f"{inst.name}/{index}" not in on_chain:
                    missing.append(f"{inst.name}/{index}")
    if missing:
        errors.append(f"{len(missing)} flops or block chains on no chain, first {', '.join(missing[:5])}")

    # clones off the chains
    pairs = []
    clone_errors = []
    for clone, original in clones:
        if original.name in on_chain:
            pairs.append((clone.name, original.name))
            problem = shadow_problem(level, clone, original)
        elif any(fnmatch.fnmatchcase(clone.name, pattern) for pattern in exclude):
            continue
        else:
            problem = f"has its original {original.name} on no chain"
        if problem:
            clone_errors.append(f"clone {clone.name} {problem}")

    return Traced(module, chains, errors, pairs, clone_errors)


def shadow_problem(level, clone, original):
    """How a clone fails to take its original's scan input, scan enable and clock, or None."""
    if not SCAN_FLOP.match(clone.master):
        return f"is a {clone.master}, which has no scan input"
    try:
        for pin in ("SI", "SE", "CLK"):
            found = {}
            for inst in (clone, original):
                gates = [] if pin == "CLK" else None
                net, parity = level.source(level.pin_bit(inst, pin), gates)
                found[inst.name] = (net, parity, tuple(gates or ()))
            if found[clone.name] != found[original.name]:
                return (f"takes {pin} from {source_text(level, *found[clone.name])}, "
                        f"its original {original.name} from {source_text(level, *found[original.name])}")
    except TraceError as error:
        return str(error)
    return None


def source_text(level, net, parity, gates):
    if net[0] == "$const":
        text = f"constant {net[1]}"
    else:
        text = f"net {bit_name(net)}"
        drivers = [f"{inst.name}/{pin}" for inst, pin, _ in level.loads.get(net, []) if pin in OUTPUT_PINS]
        if drivers:
            text += f" ({', '.join(drivers)})"
    if parity:
        text += " inverted"
    if gates:
        text += f" through {', '.join(gates)}"
    return text


# netlist sources

def placed_netlist(odb, out_file):
    """Writes the Verilog netlist of an odb database with openroad."""
    script = out_file.with_suffix(".tcl")
    script.write_text(f"read_db {odb}\nwrite_verilog {out_file}\n")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
                            capture_output=True, text=True, timeout=1800)
    if result.returncode != 0 or not out_file.is_file():
        sys.stdout.write(result.stdout + result.stderr)
        raise RuntimeError(f"openroad could not write {out_file} from {odb}")
    return out_file


def verilog_of(path, out_dir):
    if path.suffix != ".odb":
        return path
    if not path.is_file():
        raise FileNotFoundError(f"{path} is missing")
    return placed_netlist(path.resolve(), out_dir / f"{path.stem}.v")


def netlist_of(design, stage, out_dir):
    results = pathlib.Path(RESULTS[design])
    if stage == "final":
        return results / "6_final.v"
    odb = results / f"{stage}.odb"
    if not odb.is_file():
        raise FileNotFoundError(f"{odb} is missing")
    return placed_netlist(odb.resolve(), out_dir / f"{design}_{stage}.v")


# bad input

def sabotage(path, traced, kind, out_dir):
    """Writes a copy of the netlist with one fault on the longest chain of the module, or on one clone."""
    module = traced.module
    instances = {inst.name: inst for inst in module.instances}
    lines = pathlib.Path(path).read_text().split("\n")
    copy = out_dir / f"{pathlib.Path(path).stem}_bad_{kind}.v"

    # A clone moved to its original's output still toggles in shift, one cycle late.
    if kind == "clone":
        if not traced.clones:
            raise RuntimeError(f"{module.name} has no clone with its original on a chain")
        victim, original = sorted(traced.clones)[len(traced.clones) // 2]
        _, output = pin_connection(lines, instances[original], "QN")
        number, scan_in = pin_connection(lines, instances[victim], "SI")
        lines[number] = lines[number][:scan_in.start()] + f".SI({output.group(1)} )" + lines[number][scan_in.end():]
        copy.write_text("\n".join(lines))
        print(f"Bad input: SI of {victim} moved to the QN net of {original} in {copy}")
        return copy

    own = {chain: [name for name in found[2] if "/" not in name] for chain, found in enumerate(traced.chains)}
    chain = max(own, key=lambda chain: len(own[chain]))
    flops = own[chain]
    if not flops:
        raise RuntimeError(f"{module.name} has no flop of its own on a chain")
    victim = flops[len(flops) // 2]
    pin = "SI" if kind == "link" else "CLK"
    number, connection = pin_connection(lines, instances[victim], pin)
    lines[number] = lines[number][:connection.start()] + f".{pin}(1'b0)" + lines[number][connection.end():]
    copy.write_text("\n".join(lines))
    print(f"Bad input: {pin} of {victim} (chain {chain}) tied to 0 in {copy}")
    return copy


def pin_connection(lines, inst, pin):
    """Line index and match of the connection of pin in the statement of inst."""
    pattern = re.compile(rf"\.{pin}\s*\(\s*([^()]*?)\s*\)")
    for number in range(inst.line - 1, len(lines)):
        match = pattern.search(lines[number])
        if match:
            return number, match
        if ";" in lines[number]:
            break
    raise RuntimeError(f"no {pin} connection found on {inst.name}")


# bench

BENCH = """`timescale 1ns/10ps
module scan_shift_tb;

  localparam integer CHAINS = {chains};
  localparam integer MAX_ERRORS = 20;

  reg clk = 1'b0;
  reg fabric_clk = 1'b0;
  reg [CHAINS-1:0] scan_in = {{CHAINS{{1'b0}}}};
  wire [CHAINS-1:0] scan_out;
  integer length [0:CHAINS-1];
  reg parity [0:CHAINS-1];
  reg fabric [0:CHAINS-1];
  integer errors = 0;
  integer checked = 0;
  integer done = 0;

  localparam integer CLONES = {clones};
  wire [{clone_width}-1:0] clone_state;
  wire [{clone_width}-1:0] original_state;
  reg [{clone_width}-1:0] clone_differs = {{{clone_width}{{1'b0}}}};
  integer clone_errors = 0;
  integer clones_checked = 0;

  {top} dut (
{connections}
  );

  initial begin
{tables}
  end

{clone_states}

  task automatic show_clone(input integer index, input integer step);
    reg [8*24:1] moment;
    begin
      if (step < 0)
        $sformat(moment, "after the load");
      else
        $sformat(moment, "at %0.1f ns", $realtime);
      case (index)
{clone_names}
        default: $display("clone %0d: %b, its original %b, %0s", index, clone_state[index], original_state[index], moment);
      endcase
    end
  endtask

  task automatic clone_error(input integer index, input integer step);
    begin
      clone_differs[index] = 1'b1;
      clone_errors = clone_errors + 1;
      if (clone_errors <= MAX_ERRORS) show_clone(index, step);
    end
  endtask

  // A clone and its original are both unknown until their first shift edge, so only the check after
  // the load (step -1) asks for a 0 or 1. Each clone is reported once.
  task automatic check_clones(input integer step);
    integer index;
    begin
      if (clone_state !== original_state)
        for (index = 0; index < CLONES; index = index + 1)
          if (!clone_differs[index] && clone_state[index] !== original_state[index])
            clone_error(index, step);
      if (step < 0)
        for (index = 0; index < CLONES; index = index + 1)
          if (!clone_differs[index]) begin
            if (clone_state[index] === 1'b0 || clone_state[index] === 1'b1)
              clones_checked = clones_checked + 1;
            else
              clone_error(index, step);
          end
    end
  endtask

  function automatic pattern_bit(input integer chain, input integer step);
    reg [31:0] x;
    begin
      x = chain * 32'h9E3779B9 ^ step * 32'h85EBCA6B ^ 32'h{seed:08x};
      x = x ^ (x >> 15);
      x = x * 32'h2C1B3C6D;
      x = x ^ (x >> 12);
      x = x * 32'h297A2D39;
      x = x ^ (x >> 15);
      pattern_bit = x[0];
    end
  endfunction

  task automatic check_chain(input integer chain, input integer step);
    reg expected;
    begin
      if (step >= length[chain]) begin
        expected = pattern_bit(chain, step - length[chain]) ^ parity[chain];
        checked = checked + 1;
        if (scan_out[chain] !== expected) begin
          errors = errors + 1;
          if (errors <= MAX_ERRORS)
            $display("chain %0d step %0d: scan_out %b, expected %b (bit %0d of the pattern)",
                     chain, step, scan_out[chain], expected, step - length[chain]);
        end
      end
    end
  endtask

  // Each domain drives its chains in its low phase and checks them just before its rising edge.
  task automatic run_domain(input reg domain, input integer steps, input real half);
    integer step;
    integer chain;
    begin
      for (step = 0; step < steps; step = step + 1) begin
        for (chain = 0; chain < CHAINS; chain = chain + 1)
          if (fabric[chain] == domain) scan_in[chain] = pattern_bit(chain, step);
        #(half - 0.5);
        for (chain = 0; chain < CHAINS; chain = chain + 1)
          if (fabric[chain] == domain) check_chain(chain, step);
        check_clones(step);
        #0.5;
        if (domain) fabric_clk = 1'b1; else clk = 1'b1;
        #half;
        if (domain) fabric_clk = 1'b0; else clk = 1'b0;
      end
      done = done + 1;
    end
  endtask

  initial run_domain(1'b0, {clk_steps}, {clk_half});
  initial run_domain(1'b1, {fabric_steps}, {fabric_half});

  initial begin
    wait (done == 2);
    #1;
    check_clones(-1);
    if (errors == 0 && checked == {expected_checks} && clone_errors == 0 && clones_checked == CLONES)
      $display("SCAN PASS: %0d chains, %0d bits checked, %0d clones equal to their originals",
               CHAINS, checked, clones_checked);
    else
      $display("SCAN FAIL: %0d wrong, missing or unknown bits of %0d checked, %0d of %0d clones differ from their originals",
               errors, checked, clone_errors, CLONES);
    $finish;
  end

endmodule
"""


def write_bench(module, chains, fabric_chains, pattern_bits, out_file, seed, shadows):
    connections = []
    for port in module.port_order:
        direction = module.ports[port]
        width = len(module.bits(port))
        if port in ("clk", "fabric_clk", "scan_in", "scan_out"):
            value = port
        elif port == "scan_en":
            value = "1'b1"
        elif direction == "input":
            value = f"{width}'d0"
        else:
            value = ""
        connections.append(f"    .{port}({value})")

    tables = []
    lengths = {False: [0], True: [0]}
    for chain, (length, parity, _) in enumerate(chains):
        fabric = chain in fabric_chains
        lengths[fabric].append(length)
        tables.append(f"    length[{chain}] = {length}; parity[{chain}] = {parity}; fabric[{chain}] = {int(fabric)};")

    clk_steps = max(lengths[False]) + pattern_bits
    fabric_steps = max(lengths[True]) + pattern_bits if fabric_chains else 0
    expected = sum((fabric_steps if chain in fabric_chains else clk_steps) - chains[chain][0]
                   for chain in range(len(chains)))
    states = []
    names = []
    for index, (label, clone, original) in enumerate(shadows):
        states.append(f"  assign clone_state[{index}] = {clone}.QN;\n"
                      f"  assign original_state[{index}] = {original}.QN;")
        text = label.replace("\\", "\\\\").replace('"', '\\"').replace("%", "%%")
        names.append(f'        {index}: $display("clone {text}: %b, its original %b, %0s", '
                     f'clone_state[{index}], original_state[{index}], moment);')
    if not shadows:
        states.append("  assign clone_state = 1'b0;\n  assign original_state = 1'b0;")

    # The two shift clocks differ in period, so a flop on the wrong clock can't keep step.
    out_file.write_text(BENCH.format(
        clones=len(shadows), clone_width=max(len(shadows), 1), clone_states="\n".join(states),
        clone_names="\n".join(names),
        chains=len(chains), top=module.name, connections=",\n".join(connections), tables="\n".join(tables),
        seed=seed, clk_steps=clk_steps, clk_half=5.0, fabric_steps=fabric_steps, fabric_half=7.0,
        expected_checks=expected))
    return clk_steps, fabric_steps


def run(command, log, timeout):
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
    return result.returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["edv_tile", "edv_cluster"], help="take the netlists from the flow results")
    parser.add_argument("--stage", default="final",
                        help="final for 6_final.v, or an odb stem such as 3_place to write its netlist")
    parser.add_argument("--netlist", help="top netlist (.v, or .odb to write one), instead of --level")
    parser.add_argument("--top", help="top module, by default the level or the netlist's only module")
    parser.add_argument("--block", action="append", default=[], help="netlist of a hardened block in the top")
    parser.add_argument("--fabric-chains", default=None,
                        help="comma-separated chains shifted on fabric_clk (the cluster's last chain by default)")
    parser.add_argument("--exclude", action="append", default=["*reset_sync*"],
                        help="instance pattern of flops that stay off the chains")
    parser.add_argument("--shadow-clones", action="store_true",
                        help="keep flops named <original>_clone<N> off the chains, each with its original's scan "
                             "input, scan enable and clock, and compare their states in the simulation")
    parser.add_argument("--max-length", type=int, default=400)
    parser.add_argument("--pattern-bits", type=int, default=128, help="pattern bits through every chain")
    parser.add_argument("--seed", type=lambda text: int(text, 0), default=0x5CA11ED)
    parser.add_argument("--bad-input", choices=["link", "clock", "clone"],
                        help="in a copy of the top netlist, tie the scan input or the clock of one flop to 0, "
                             "or move the scan input of one clone to its original's output")
    parser.add_argument("--rename-clashes", action="store_true",
                        help="rename instances that share their name with a net in a simulation copy")
    parser.add_argument("--trace-only", action="store_true")
    parser.add_argument("--out", default="build/scan/run")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for compile and for simulation")
    args = parser.parse_args()

    out_dir = pathlib.Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    started = time.time()

    # netlists
    block_files = [verilog_of(pathlib.Path(path), out_dir) for path in args.block]
    if args.level:
        top_file = netlist_of(args.level, args.stage, out_dir)
        top_name = args.top or args.level
        if args.level == "edv_cluster" and not block_files:
            block_files = [netlist_of("edv_tile", args.stage, out_dir)]
        fabric_default = "last" if args.level == "edv_cluster" else ""
    elif args.netlist:
        top_file = verilog_of(pathlib.Path(args.netlist), out_dir)
        top_name = args.top
        fabric_default = ""
    else:
        parser.error("give --level or --netlist")
    fabric_text = args.fabric_chains if args.fabric_chains is not None else fabric_default

    for path in [top_file] + block_files:
        if not path.is_file():
            raise FileNotFoundError(f"netlist {path} is missing")

    # chain trace, blocks first
    blocks = {}
    parsed = {}
    failed = False
    clone_errors = 0
    for path in block_files:
        parsed[path] = gate_netlist.read_netlist(path)
        for name, module in parsed[path].items():
            traced = trace_module(module, {}, args.max_length, args.exclude, args.shadow_clones)
            report_chains(traced, out_dir)
            failed |= bool(traced.errors)
            clone_errors += len(traced.clone_errors)
            blocks[name] = traced
    modules = gate_netlist.read_netlist(top_file)
    parsed[top_file] = modules
    original_top = top_file
    if top_name is None:
        if len(modules) != 1:
            raise SystemExit(f"{top_file} holds {len(modules)} modules, give --top")
        top_name = next(iter(modules))
    module = modules[top_name]
    if failed:
        print("SCAN FAIL: block chains are broken")
        return 1
    traced = trace_module(module, blocks, args.max_length, args.exclude, args.shadow_clones)
    report_chains(traced, out_dir)
    if traced.errors:
        print("SCAN FAIL: chain trace")
        return 1
    # The cluster's fabric_clk chain is its last one, whatever the scan width.
    fabric_chains = {len(traced.chains) - 1 if item == "last" else int(item)
                     for item in fabric_text.split(",") if item}
    for chain in fabric_chains:
        if chain >= len(traced.chains):
            raise SystemExit(f"fabric chain {chain} does not exist")

    if args.bad_input:
        top_file = sabotage(top_file, traced, args.bad_input, out_dir)
        # A broken link must stop the trace. A moved clone is reported by the trace and the bench.
        if args.bad_input in ("link", "clone"):
            traced = trace_module(gate_netlist.read_netlist(top_file)[top_name], blocks,
                                  args.max_length, args.exclude, args.shadow_clones)
            report_chains(traced, out_dir)
            if traced.errors:
                print("SCAN FAIL: chain trace")
                return 1
    clone_errors += len(traced.clone_errors)
    print(f"Trace: {time.time() - started:.0f} s")
    if args.trace_only:
        if clone_errors:
            print(f"SCAN FAIL: {clone_errors} clones do not shadow their originals")
            return 1
        print("SCAN PASS: chain trace only, no simulation")
        return 0

    # An instance named like a net is legal in odb but not in Verilog, and Icarus refuses it.
    clashes = {path: clashing_names(found) for path, found in parsed.items()}
    renamed = {}
    if any(clashes.values()):
        first = next(name for names in clashes.values() for name in names)
        count = sum(len(names) for names in clashes.values())
        if not args.rename_clashes:
            print(f"SCAN FAIL: {count} instances share their name with a net (first {first}), "
                  "which Verilog forbids; --rename-clashes renames them in a simulation copy")
            return 2
        print(f"Renamed {count} instances that share their name with a net, first {first}")
        block_files = [rename_instances(path, parsed[path], clashes[path], out_dir) for path in block_files]
        top_file = rename_instances(top_file, parsed[original_top], clashes[original_top], out_dir)
        renamed = {name: {inst.name for inst in found.instances if inst.name in found.nets}
                   for netlist in parsed.values() for name, found in netlist.items()}

    # bench and simulation
    bench = out_dir / "scan_shift_tb.v"
    shadows = shadow_paths(traced, blocks, renamed)
    clk_steps, fabric_steps = write_bench(module, traced.chains, fabric_chains, args.pattern_bits, bench,
                                          args.seed, shadows)
    print(f"Shift: {clk_steps} clk cycles, {fabric_steps} fabric_clk cycles, {len(shadows)} clones compared")
    cells = gate_netlist.write_kit_models(out_dir / "cells")
    sources = [str(bench), str(top_file)] + [str(path) for path in block_files] + SRAM_MODELS + [str(path) for path in cells]
    program = out_dir / "scan_shift_tb.vvp"
    mark = time.time()
    if run(["iverilog", "-g2012", "-o", str(program), "-s", "scan_shift_tb"] + sources,
           out_dir / "compile.log", args.timeout) != 0:
        print(f"SCAN FAIL: iverilog did not compile the bench, see {out_dir / 'compile.log'}")
        return 2
    print(f"Compile: {time.time() - mark:.0f} s")
    mark = time.time()
    status = run(["vvp", "-n", str(program)], out_dir / "sim.log", args.timeout)
    print(f"Simulation: {time.time() - mark:.0f} s")
    log = (out_dir / "sim.log").read_text()
    verdicts = [line for line in log.splitlines() if line.startswith("SCAN ")]
    for line in log.splitlines():
        if line.startswith(("chain ", "clone ")):
            print(line)
    if len(verdicts) != 1:
        print(f"SCAN FAIL: no verdict in {out_dir / 'sim.log'}")
        return 2
    # The bench verdict is only shown when the trace has already failed a clone.
    if clone_errors:
        print(f"Bench: {verdicts[0][len('SCAN '):]}")
        print(f"SCAN FAIL: {clone_errors} clones do not shadow their originals")
        return 1
    print(verdicts[0])
    if status != 0 or not verdicts[0].startswith("SCAN PASS"):
        return 1
    return 0


def shadow_paths(traced, blocks, renamed):
    """(label, clone path, original path) in the bench of every clone with its original on a chain."""
    def path(*names):
        return "dut" + "".join(f".\\{name} " for name in names)

    def sim_name(module, name):
        return f"{name}_cell" if name in renamed.get(module.name, ()) else name

    found = [(clone, path(sim_name(traced.module, clone)), path(sim_name(traced.module, original)))
             for clone, original in traced.clones]
    for inst in traced.module.instances:
        if inst.master in blocks:
            block = blocks[inst.master]
            outer = sim_name(traced.module, inst.name)
            found += [(f"{inst.name}/{clone}", path(outer, sim_name(block.module, clone)),
                       path(outer, sim_name(block.module, original))) for clone, original in block.clones]
    return found


def clashing_names(modules):
    return sorted(inst.name for module in modules.values() for inst in module.instances if inst.name in module.nets)


def rename_instances(path, modules, names, out_dir):
    """Copy of a netlist with the named instances renamed <name>_cell."""
    if not names:
        return path
    wanted = set(names)
    lines = pathlib.Path(path).read_text().split("\n")
    for module in modules.values():
        for inst in module.instances:
            if inst.name in wanted:
                line = lines[inst.line - 1]
                escaped = f"\\{inst.name} "
                plain = f" {inst.name} "
                if escaped in line:
                    lines[inst.line - 1] = line.replace(escaped, f"\\{inst.name}_cell ", 1)
                elif plain in line:
                    lines[inst.line - 1] = line.replace(plain, f" {inst.name}_cell ", 1)
                else:
                    raise RuntimeError(f"{path}:{inst.line}: instance {inst.name} not found")
    copy = out_dir / f"{pathlib.Path(path).stem}_renamed.v"
    copy.write_text("\n".join(lines))
    return copy


def report_chains(traced, out_dir):
    name = traced.module.name
    chains = traced.chains
    errors = traced.errors
    lengths = [chain[0] for chain in chains if chain]
    with open(out_dir / f"{name}_chains.txt", "w") as out:
        for index, chain in enumerate(chains):
            if chain:
                out.write(f"{index} {chain[0]} {chain[1]} {' '.join(chain[2])}\n")
            else:
                out.write(f"{index} broken\n")
    if lengths:
        print(f"{name}: {len(chains)} chains, {sum(lengths)} flops, {min(lengths)} to {max(lengths)} a chain")
    chain_errors = [error for error in errors if error.startswith("chain ")]
    for error in chain_errors[:10] + [error for error in errors if not error.startswith("chain ")]:
        print(f"{name}: {error}")
    if len(chain_errors) > 10:
        print(f"{name}: {len(chain_errors) - 10} more chain errors")

    if not traced.clones and not traced.clone_errors:
        return
    clone_file = out_dir / f"{name}_clones.txt"
    with open(clone_file, "w") as out:
        for clone, original in traced.clones:
            out.write(f"{clone} {original}\n")
        for error in traced.clone_errors:
            out.write(f"FAIL {error}\n")
    print(f"{name}: {len(traced.clones)} clones traced to their originals, {len(traced.clone_errors)} fail")
    for error in traced.clone_errors[:20]:
        print(f"{name}: {error}")
    if len(traced.clone_errors) > 20:
        print(f"{name}: {len(traced.clone_errors) - 20} more clone errors in {clone_file}")


if __name__ == "__main__":
    # Exit status 1 is kept for a check that ran and failed, so a bad input can't pass on a crash.
    try:
        sys.exit(main())
    except Exception as error:
        traceback.print_exc()
        print(f"SCAN FAIL: {error}")
        sys.exit(2)
