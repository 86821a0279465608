# Holds a placed or routed database and the flow settings to the floorplan, scan and SLVT targets.
# Run with: openroad -python -exit scripts/check_floorplan.py -- --level edv_tile [--odb FILE]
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


# Tap, fill and decap cells carry no logic.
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
    return flops


def check_tile(block, config):
    flops = check_common(block, "edv_tile", config)

    core = block.getCoreArea()
    core_area = um(block, core.dx()) * um(block, core.dy())
    cell_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or is_filler(master):
            continue
        cell_area += um(block, master.getWidth()) * um(block, master.getHeight())
    utilization = 100.0 * cell_area / core_area
    check(abs(utilization - TILE_UTILIZATION) <= UTILIZATION_TOLERANCE, "tile utilization",
          f"{utilization:.1f}% of {core_area:.0f} um2, target {TILE_UTILIZATION}% within {UTILIZATION_TOLERANCE}")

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

    # One chain for each scan_in bit of the tile
    chains = len([bterm for bterm in block.getBTerms() if bterm.getName().startswith("scan_in")])
    scan = [inst for inst in flops if inst.getMaster().getName().startswith("SDF")]
    per_chain = -(-len(scan) // chains) if chains else len(scan)
    check(chains > 0 and per_chain <= CHAIN_MAX_FLOPS, "tile chain length",
          f"{len(scan)} scan flops in {chains} chains, {per_chain} a chain, limit {CHAIN_MAX_FLOPS}")


def check_cluster(block, config):
    flops = check_common(block, "edv_cluster", config)

    die = block.getDieArea()
    tiles = [inst for inst in block.getInsts() if inst.getMaster().getName() == "edv_tile"]
    check(len(tiles) >= 12, "tile count", f"{len(tiles)} tile instances")
    middle = (die.yMin() + die.yMax()) / 2
    north = [t for t in tiles if t.getBBox().yMin() > middle]
    south = [t for t in tiles if t.getBBox().yMax() < middle]
    wrong = [t.getName() for t in north if t.getOrient() != "R0"] + [t.getName() for t in south if t.getOrient() != "MX"]
    check(len(north) + len(south) == len(tiles) and not wrong, "tile rows and orientation",
          f"{len(north)} north (R0), {len(south)} south (MX), {len(wrong)} wrong")

    # Channels between tile columns are plain and held to the limit. The
    # middle channel between the rows holds registers, so it is reported only.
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
        # The macro's pins lie on its west edge in R0, so a pair back to back with
        # its pins facing out is R0 on the west and MY on the east.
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


def self_test(db, block, level, config):
    # A bad input: every signal pin moved to the wrong edge, a tile turned and
    # every cell with an SLVT twin swapped to it.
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
    if level == "edv_tile":
        check_tile(block, config)
    else:
        check_cluster(block, config)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["edv_tile", "edv_cluster"], required=True)
    parser.add_argument("--odb", help="default: the level's routed database, 6_final.odb")
    parser.add_argument("--config", help="the level's flow/*/config.mk")
    parser.add_argument("--bad-input", action="store_true", help="corrupt the database first; the check must fail")
    options = parser.parse_args(sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:])
    config = options.config or f"flow/{options.level}/config.mk"
    odb_file = options.odb or f"build/{options.level}/results/asap7/{options.level}/base/6_final.odb"

    if not os.path.isfile(odb_file):
        sys.exit(f"cannot read {odb_file}")
    db = odb.dbDatabase.create()
    db = odb.read_db(db, odb_file)
    if db is None or db.getChip() is None:
        sys.exit(f"cannot read {odb_file}")
    block = db.getChip().getBlock()
    print(f"{options.level}: {odb_file}")

    if options.bad_input:
        self_test(db, block, options.level, config)
    elif options.level == "edv_tile":
        check_tile(block, config)
    else:
        check_cluster(block, config)

    print(f"{options.level}: {'FAIL' if failures else 'PASS'} ({len(failures)} failed)")
    sys.exit(1 if failures else 0)


main()
