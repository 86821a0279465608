# Floorplan, scan and SLVT checks of a placed or routed database
import argparse
import os
import re
import sys

import odb

TILE_UTILIZATION = 58.0
UTILIZATION_TOLERANCE = 3.0
TILE_M6_SHARE = 15.0
CHANNEL_MAX_UM = 12.0
CHAIN_MAX_FLOPS = 400
SLVT_MAX_SHARE = 25.0
ROUTING_TOP = {"edv_tile": "M5", "edv_cluster": "M7"}
SUPPLY_TOP = {"edv_tile": "M6", "edv_cluster": "M9"}

failures = []


def check(ok, label, detail):
    print(f"{'PASS' if ok else 'FAIL'}  {label}: {detail}")
    if not ok:
        failures.append(label)


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def layer_number(name):
    return int(name[1:]) if re.fullmatch(r"M\d+", name) else 0


def flow_setting(config, name):
    for line in open(config):
        match = re.match(rf"\s*(?:export\s+)?{name}\s*[:?]?=\s*(\S+)", line)
        if match:
            return match.group(1)
    return None


# Tap, fill and decap cells
def is_filler(master):
    return master.getType() in ("CORE_SPACER", "CORE_WELLTAP") or master.getType().startswith("ENDCAP") \
        or master.getName().startswith(("FILLER", "DECAP", "TAPCELL"))


def check_slvt(block):
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and not is_filler(inst.getMaster())]
    slvt = len([inst for inst in cells if inst.getMaster().getName().endswith("_ASAP7_75t_SL")])
    share = 100.0 * slvt / len(cells) if cells else 100.0
    check(cells and share <= SLVT_MAX_SHARE, "SLVT share",
          f"{slvt} of {len(cells)} standard cells ({share:.1f}%) without tap, fill and decap, limit {SLVT_MAX_SHARE}%")


def pin_edges(block):
    die = block.getDieArea()
    edges = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                sides = []
                if box.yMin() <= die.yMin():
                    sides.append("south")
                if box.yMax() >= die.yMax():
                    sides.append("north")
                if box.xMin() <= die.xMin():
                    sides.append("west")
                if box.xMax() >= die.xMax():
                    sides.append("east")
                edges[bterm.getName()] = (sides[0] if sides else "inside", box.getTechLayer().getName())
    return edges


def check_common(block, level, config):
    top = flow_setting(config, "MAX_ROUTING_LAYER")
    check(top == ROUTING_TOP[level], "routing layer setting", f"MAX_ROUTING_LAYER {top}, target {ROUTING_TOP[level]}")

    limit = layer_number(ROUTING_TOP[level])
    high = [name for name, (side, layer) in pin_edges(block).items() if layer_number(layer) > limit]
    check(not high, "signal pin layers", f"{len(high)} signal pins above {ROUTING_TOP[level]}")

    supply_limit = layer_number(SUPPLY_TOP[level])
    top_supply = 0
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.getTechLayer() is not None:
                    top_supply = max(top_supply, layer_number(box.getTechLayer().getName()))
    check(0 < top_supply <= supply_limit, "supply layers", f"top supply layer M{top_supply}, limit {SUPPLY_TOP[level]}")

    flops = [inst for inst in block.getInsts() if inst.getMaster().isSequential() and not inst.getMaster().isBlock()]
    plain = [inst.getName() for inst in flops
             if not inst.getMaster().getName().startswith(("SDF", "DFFASRHQN", "ICG"))
             and "DLL" not in inst.getMaster().getName() and "DHL" not in inst.getMaster().getName()]
    check(not plain, "scan flops", f"{len(plain)} flops are not scan flops" + (f" (first {plain[0]})" if plain else ""))

    check_slvt(block)


def read_block(file_name):
    if not os.path.isfile(file_name):
        return None, None
    db = odb.read_db(odb.dbDatabase.create(), file_name)
    if db is None or db.getChip() is None or db.getChip().getBlock() is None:
        return None, None
    return db, db.getChip().getBlock()


def cell_areas(block):
    areas = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock() and not is_filler(master):
            areas[inst.getName()] = um(block, master.getWidth()) * um(block, master.getHeight())
    return areas


# Judge utilization on the floorplan database that the checked one was built
# from. The outline (outline.tcl) is sized for the synthesized cells with the
# scan swap, and clock tree cells, clones, hold and repair buffers and upsizing
# come later.
def check_utilization(block, odb_file, floorplan_file):
    _, plan = read_block(floorplan_file)
    if plan is None:
        check(False, "tile utilization", f"cannot read the floorplan database {floorplan_file}")
        return

    core = block.getCoreArea()
    plan_core = plan.getCoreArea()
    same_core = (core.dx(), core.dy()) == (plan_core.dx(), plan_core.dy())
    newer = os.path.getmtime(floorplan_file) > os.path.getmtime(odb_file)
    check(same_core and not newer, "floorplan database",
          f"{floorplan_file}, core {'as' if same_core else 'unlike'} the checked database's"
          + (", written after the checked database" if newer else ""))

    core_area = um(plan, plan_core.dx()) * um(plan, plan_core.dy())
    plan_cells = cell_areas(plan)
    utilization = 100.0 * sum(plan_cells.values()) / core_area
    check(abs(utilization - TILE_UTILIZATION) <= UTILIZATION_TOLERANCE, "tile utilization",
          f"{utilization:.1f}% of {core_area:.0f} um2 at the floorplan, target {TILE_UTILIZATION}% within {UTILIZATION_TOLERANCE}")

    cells = cell_areas(block)
    added = [area for name, area in cells.items() if name not in plan_cells]
    kept = sum(area for name, area in cells.items() if name in plan_cells)
    share = lambda area: 100.0 * area / core_area
    print(f"      checked database: {share(sum(cells.values())):.1f}% in all, {share(sum(added)):.1f} points "
          f"from {len(added)} cells added after the floorplan, {share(kept - sum(plan_cells.values())):+.1f} "
          f"from floorplan cells resized or removed")


LINK_CELL = re.compile(r"(BUF|INV|HB|CKINV)")


def is_clone(inst):
    return re.search(r"_clone\d+$", inst.getName()) is not None


def clone_original(inst):
    return re.sub(r"_clone\d+$", "", inst.getName())


def port_index(name, prefix):
    match = re.fullmatch(rf"{prefix}\[(\d+)\]", name)
    return int(match.group(1)) if match else None


# Scan inputs (SI, a tile's scan_in, a scan_out port) behind buffers and
# inverters. Functional buffers are searched too, because repair can share one
# buffer between a link and functional loads.
def link_ends(net):
    ends = []
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT" and port_index(bterm.getName(), "scan_out") is not None:
                ends.append(("port", bterm.getName()))
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            pin = iterm.getMTerm().getName()
            if pin == "SI" and master.getName().startswith("SDF"):
                ends.append(("flop", inst))
            elif master.isBlock() and port_index(pin, "scan_in") is not None:
                ends.append(("tile", inst, port_index(pin, "scan_in")))
            elif LINK_CELL.match(master.getName()):
                pending += [out.getNet() for out in inst.getITerms() if out.isOutputSignal()]
    return ends


# Chain from scan_in to scan_out as (stages, length, problem), with each tile
# counted as its own chain's length from tile_lengths
def trace_chain(block, index, tile_lengths):
    where = f"scan_in[{index}]"
    net = block.findBTerm(where).getNet()
    stages = []
    length = 0
    visited = set()
    while True:
        ends = link_ends(net) if net is not None else []
        # Leave out a clone whose original is on the same link, because its SI
        # follows the original's through a shadow buffer.
        originals = {end[1].getName() for end in ends if end[0] == "flop"}
        ends = [end for end in ends
                if not (end[0] == "flop" and is_clone(end[1]) and clone_original(end[1]) in originals)]
        if len(ends) != 1:
            return stages, length, f"{len(ends)} scan inputs after {where}"
        end = ends[0]
        if end[0] == "port":
            if end[1] != f"scan_out[{index}]":
                return stages, length, f"ends at {end[1]}"
            return stages, length, None

        inst = end[1]
        if inst.getId() in visited:
            return stages, length, f"returns to {inst.getName()}"
        visited.add(inst.getId())
        stages.append(inst)
        if end[0] == "flop":
            length += 1
            output = inst.findITerm("QN")
            where = f"{inst.getName()}/QN"
        else:
            tile_chain = end[2]
            if tile_chain not in tile_lengths:
                return stages, length, f"tile chain {tile_chain} of {inst.getName()} was not traced"
            length += tile_lengths[tile_chain]
            output = inst.findITerm(f"scan_out[{tile_chain}]")
            where = f"{inst.getName()}/scan_out[{tile_chain}]"
        net = output.getNet() if output is not None else None


def scan_ports(block):
    return sorted(index for index in (port_index(bterm.getName(), "scan_in") for bterm in block.getBTerms())
                  if index is not None)


def trace_chains(block, tile_lengths):
    ports = scan_ports(block)
    lengths = {}
    problems = []
    on_chain = set()
    through_tiles = 0
    for index in ports:
        stages, length, problem = trace_chain(block, index, tile_lengths)
        if problem:
            problems.append(f"chain {index}: {problem}")
            continue
        lengths[index] = length
        on_chain.update(inst.getName() for inst in stages if not inst.getMaster().isBlock())
        through_tiles += len([inst for inst in stages if inst.getMaster().isBlock()])
    return ports, lengths, problems, on_chain, through_tiles


# Chain lengths and flops off the chains. Clones stay off (their SI is tied
# low or follows the original's), and any other scan flop off a chain fails.
def check_chains(block, tile_lengths=None):
    ports, lengths, problems, on_chain, through_tiles = trace_chains(block, tile_lengths or {})
    for problem in problems[:10]:
        print(f"      {problem}")
    long_chains = [index for index, length in lengths.items() if length > CHAIN_MAX_FLOPS]
    spread = f"{min(lengths.values())} to {max(lengths.values())} flops" if lengths else "no chain"
    check(ports and not problems and not long_chains, "scan chains",
          f"{len(lengths)} of {len(ports)} chains traced from scan_in to scan_out, {spread}, "
          f"{len(long_chains)} over the limit of {CHAIN_MAX_FLOPS}"
          + (f", {through_tiles} through a tile" if tile_lengths is not None else ""))

    scan = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")]
    clones = [inst for inst in scan if is_clone(inst)]
    off = [inst.getName() for inst in scan if inst.getName() not in on_chain and not is_clone(inst)]
    check(scan and not off, "flops on the chains",
          f"{len(on_chain)} of {len(scan)} scan flops, {len(clones)} clones off the chains, {len(off)} other flops off"
          + (f" (first {off[0]})" if off else ""))


def check_tile(block, config, odb_file, floorplan_file):
    check_common(block, "edv_tile", config)
    check_utilization(block, odb_file, floorplan_file)

    edges = pin_edges(block)
    off_south = [name for name, (side, layer) in edges.items() if side != "south"]
    check(edges and not off_south, "tile pin side", f"{len(edges)} signal pins, {len(off_south)} off the south edge")

    m6 = block.getTech().findLayer("M6")
    pitch = m6.getPitch()
    die = block.getDieArea()
    tracks = die.dy() // pitch
    blocked = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.getTechLayer() is not None and box.getTechLayer().getName() == "M6":
                    spacing = m6.getSpacing()
                    first = (box.yMin() - spacing - die.yMin()) // pitch
                    last = (box.yMax() + spacing - die.yMin()) // pitch
                    blocked.update(range(max(first, 0), min(last, tracks - 1) + 1))
    share = 100.0 * len(blocked) / tracks
    check(share <= TILE_M6_SHARE, "tile M6 reservation", f"straps take {len(blocked)} of {tracks} M6 tracks ({share:.1f}%), limit {TILE_M6_SHARE}%")

    check_chains(block)


def check_cluster(block, config, tile_file):
    check_common(block, "edv_cluster", config)

    die = block.getDieArea()
    tiles = [inst for inst in block.getInsts() if inst.getMaster().getName() == "edv_tile"]
    check(len(tiles) >= 12, "tile count", f"{len(tiles)} tile instances")
    middle = (die.yMin() + die.yMax()) / 2
    north = [t for t in tiles if t.getBBox().yMin() > middle]
    south = [t for t in tiles if t.getBBox().yMax() < middle]
    wrong = [t.getName() for t in north if t.getOrient() != "R0"] + [t.getName() for t in south if t.getOrient() != "MX"]
    check(len(north) + len(south) == len(tiles) and not wrong, "tile rows and orientation",
          f"{len(north)} north (R0), {len(south)} south (MX), {len(wrong)} wrong")

    # The middle channel holds registers, so only the plain channels between
    # tile columns are held to the limit.
    gaps = []
    for row in (north, south):
        boxes = sorted((t.getBBox().xMin(), t.getBBox().xMax()) for t in row)
        for (x0, x1), (y0, y1) in zip(boxes, boxes[1:]):
            gap = um(block, y0 - x1)
            if gap < 50.0:
                gaps.append(gap)
    worst = max(gaps) if gaps else None
    check(worst is not None and worst <= CHANNEL_MAX_UM, "plain channel widths",
          f"{len(gaps)} channels, widest {worst:.2f} um, limit {CHANNEL_MAX_UM} um" if worst is not None else "no channel found")
    if north and south:
        middle_channel = um(block, min(t.getBBox().yMin() for t in north) - max(t.getBBox().yMax() for t in south))
        check(middle_channel > 0, "middle channel", f"{middle_channel:.2f} um between the tile rows, a logic channel")

    srams = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("fakeram")]
    check(len(srams) == 8, "SRAM count", f"{len(srams)} SRAMs")
    tall = [inst for inst in srams if inst.getMaster().getName() == "fakeram_256x128"]
    facing = {inst.getName(): inst.getOrient() for inst in tall}
    upright = all(orient in ("R0", "MY") for orient in facing.values())
    pairs_out = True
    ordered = sorted(tall, key=lambda inst: inst.getBBox().xMin())
    for left, right in zip(ordered[0::2], ordered[1::2]):
        # Pins are on the west edge in R0, so a back-to-back pair with its pins
        # facing out is R0 on the west and MY on the east.
        if not (left.getOrient() == "R0" and right.getOrient() == "MY"):
            pairs_out = False
    spans = all(inst.getBBox().yMin() < middle < inst.getBBox().yMax() for inst in tall)
    check(len(tall) == 6 and upright and pairs_out and spans, "256x128 orientation",
          f"upright {upright}, pairs back to back with pins out {pairs_out}, across the middle channel {spans}")

    edges = pin_edges(block)
    expect = {"job_": "north", "res_": "south", "clk": "west", "fabric_clk": "west", "rst_n": "west",
              "fabric_rst_n": "west", "scan_": "west"}
    wrong_side = []
    for name, (side, layer) in edges.items():
        for prefix, wanted in expect.items():
            if name == prefix or (prefix.endswith("_") and name.startswith(prefix)):
                if side != wanted:
                    wrong_side.append(f"{name} on {side}")
                break
    check(edges and not wrong_side, "cluster pin sides", f"{len(edges)} signal pins, {len(wrong_side)} on a wrong side"
          + (f" (first {wrong_side[0]})" if wrong_side else ""))

    blockages = [b for b in block.getBlockages()]
    halos = [inst for inst in srams if inst.getHalo() is not None]
    check(len(blockages) + len(halos) > 0, "keep-outs", f"{len(blockages)} placement blockages, {len(halos)} SRAM halos")

    # Tile chain lengths, traced in the tile's own database
    _, tile_block = read_block(tile_file)
    if tile_block is None:
        check(False, "scan chains", f"cannot read the tile database {tile_file}")
        return
    ports, tile_lengths = trace_chains(tile_block, {})[:2]
    print(f"      tile chains: {len(tile_lengths)} of {len(ports)} traced in {tile_file}")
    check_chains(block, tile_lengths)


# Bad layout, with every signal pin on the wrong edge, a tile turned and every
# cell that has an SLVT twin swapped to it
def spoil_layout(db, block):
    die = block.getDieArea()
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                box_layer = box.getTechLayer()
                width = box.getDX()
                height = box.getDY()
                odb.dbBox_destroy(box)
                odb.dbBox_create(bpin, box_layer, die.xMax() - width, die.yMax() - height, die.xMax(), die.yMax())
    for inst in block.getInsts():
        if inst.getMaster().getName() == "edv_tile":
            # ODB refuses to turn a FIRM instance, so the tile is loosened first.
            inst.setPlacementStatus("PLACED")
            inst.setOrient("MY")
            break
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if name.endswith("_ASAP7_75t_L") and not is_filler(inst.getMaster()):
            twin = db.findMaster(name[:-1] + "SL")
            if twin is not None:
                inst.swapMaster(twin)


# Bad chain, cut at the SI of the last chain's middle flop
def cut_chain(block):
    ports = scan_ports(block)
    if not ports:
        sys.exit("bad input: no scan_in port")
    stages, length, problem = trace_chain(block, ports[-1], {})
    flops = [inst for inst in stages if not inst.getMaster().isBlock()]
    if problem or not flops:
        sys.exit(f"bad input: chain {ports[-1]} cannot be cut ({problem or 'no flop'})")
    middle = flops[len(flops) // 2]
    middle.findITerm("SI").disconnect()
    print(f"bad input: chain {ports[-1]} cut at {middle.getName()}/SI")


# openroad -python -exit scripts/check_floorplan.py -- --level edv_tile [--odb FILE]
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["edv_tile", "edv_cluster"], required=True)
    parser.add_argument("--odb", help="default: the level's routed database, 6_final.odb")
    parser.add_argument("--floorplan-odb", help="the tile's floorplan, default: 2_floorplan.odb beside --odb")
    parser.add_argument("--tile-odb", help="the tile the cluster reads, default: the tile's 6_final.odb")
    parser.add_argument("--config", help="the level's flow/*/config.mk")
    parser.add_argument("--bad-input", nargs="?", const="layout", choices=["layout", "chain"],
                        help="corrupt the layout or cut a scan chain first; the check must fail")
    options = parser.parse_args(sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:])
    config = options.config or f"flow/{options.level}/config.mk"
    odb_file = options.odb or f"build/{options.level}/results/asap7/{options.level}/base/6_final.odb"
    floorplan_file = options.floorplan_odb or os.path.join(os.path.dirname(odb_file), "2_floorplan.odb")
    tile_file = options.tile_odb or "build/edv_tile/results/asap7/edv_tile/base/6_final.odb"

    db, block = read_block(odb_file)
    if block is None:
        sys.exit(f"cannot read {odb_file}")
    print(f"{options.level}: {odb_file}")

    if options.bad_input == "layout":
        spoil_layout(db, block)
    elif options.bad_input == "chain":
        cut_chain(block)
    if options.level == "edv_tile":
        check_tile(block, config, odb_file, floorplan_file)
    else:
        check_cluster(block, config, tile_file)

    print(f"{options.level}: {'FAIL' if failures else 'PASS'} ({len(failures)} failed)")
    sys.exit(1 if failures else 0)


main()
