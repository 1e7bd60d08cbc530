#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed design against floorplan and scan plan
# ============================================================================

import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

try:
    import odb
except ImportError:
    # odb is served by OpenROAD's own interpreter
    command = ["openroad", "-python", "-no_splash", __file__, *sys.argv[1:]]
    try:
        sys.exit(subprocess.run(command).returncode)
    except FileNotFoundError:
        print("FAIL openroad is not installed")
        sys.exit(1)

ROOT = Path(__file__).resolve().parent.parent
failures = []


def finish(code):
    # OpenROAD's interpreter turns SystemExit into its own failure, so the status leaves by os._exit
    sys.stdout.flush()
    sys.stderr.flush()
    os._exit(code)


def check(condition, message):
    print(("pass  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def settings():
    values = {}
    for path in sorted((ROOT / "flow" / "settings").glob("*.tcl")):
        for line in path.read_text().splitlines():
            match = re.match(r"set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


def load(path):
    if not path.is_file():
        print(f"FAIL no database {path}")
        finish(1)
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    return db.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

def check_outline(netlist_block, placed_block, plan):
    core = box_um(placed_block, placed_block.getCoreArea())
    width, height = core[2] - core[0], core[3] - core[1]
    aspect = float(plan["floor_aspect"])
    check(abs(width / height - aspect) < 0.02 * aspect, f"core {width:.2f} x {height:.2f} um, aspect {width / height:.3f} (plan {aspect})")
    die = box_um(placed_block, placed_block.getDieArea())
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    check(abs(die_width / die_height - aspect) < 0.002 * aspect,
          f"die {die_width:.3f} x {die_height:.3f} um, aspect {die_width / die_height:.4f} (plan {aspect})")
    margins = (core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3])
    check(min(margins) > 0 and abs(margins[0] - margins[2]) < 0.01 and abs(margins[1] - margins[3]) < 0.01,
          "core centred in the die (margins W %.3f S %.3f E %.3f N %.3f um)" % margins)

    # Every flip-flop of the synthesized netlist counts at the size of its scan flip-flop
    area = 0.0
    for inst in netlist_block.getInsts():
        master = inst.getMaster()
        match = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", master.getName())
        if match:
            master = netlist_block.getDataBase().findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
        area += microns(netlist_block, master.getWidth()) * microns(netlist_block, master.getHeight())
    utilization = 100 * area / (width * height)
    target = 100 * float(plan["floor_utilization"])
    fixed = re.findall(r"[\d.]+", plan.get("floor_fixed_core", ""))
    if fixed:
        # The outline is fixed at RTL freeze, so a later change of the RTL moves the utilization on
        # the same core. The core must be the fixed one, and the utilization may rise by 2 points.
        fixed_width, fixed_height = (float(v) for v in fixed)
        check(abs(width - fixed_width) < 0.001 and abs(height - fixed_height) < 0.001,
              f"core {width:.3f} x {height:.3f} um is the outline fixed at RTL freeze ({fixed_width:.3f} x {fixed_height:.3f} um)")
        check(target - 1.0 <= utilization <= target + 2.0,
              f"starting utilization {utilization:.2f} % on the scan-inserted netlist and the fixed outline "
              f"(plan {target:.0f} %, at most {target + 2.0:.0f} % after RTL freeze)")
    else:
        check(abs(utilization - target) <= 1.0, f"starting utilization {utilization:.2f} % on the scan-inserted netlist (plan {target:.0f} %)")

    placed = sum(microns(placed_block, i.getMaster().getWidth()) * microns(placed_block, i.getMaster().getHeight())
                 for i in placed_block.getInsts())
    print(f"info  placed utilization {100 * placed / (width * height):.2f} % with taps and repair")
    return core


# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

def check_macros(block, core, plan):
    halo = float(plan["macro_halo"])
    row = 0.27
    grid = block.getTech().getManufacturingGrid()
    macros = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            macros.setdefault(inst.getMaster().getName(), []).append(inst)

    expected = {"fakeram_256x128": 8, "fakeram_256x64": 8, "fakeregfile_128x64": 1}
    for name, count in expected.items():
        check(len(macros.get(name, [])) == count, f"{count} x {name} (found {len(macros.get(name, []))})")

    for insts in macros.values():
        for inst in insts:
            box = box_um(block, inst.getBBox())
            origin = inst.getBBox()
            rows = (box[1] - core[1]) / row
            check(inst.isFixed() and origin.xMin() % grid == 0 and origin.yMin() % grid == 0 and abs(rows - round(rows)) < 1e-3,
                  f"{inst.getName()} fixed, on the manufacturing grid and on a row edge")

    vector = sorted(macros.get("fakeram_256x128", []), key=lambda i: i.getBBox().xMin())
    orients = [str(i.getOrient()) for i in vector]
    check(orients == ["MY", "R0"] * 4, f"vector store pairs MY/R0 facing across their channels: {' '.join(orients)}")
    tops = [box_um(block, i.getBBox())[3] for i in vector]
    check(all(core[3] - top <= halo + row for top in tops), "vector store along the north edge")

    window = sorted(macros.get("fakeram_256x64", []), key=lambda i: i.getBBox().xMin())
    orients = [str(i.getOrient()) for i in window]
    check(orients == ["R180", "MX"] * 4, f"window pairs R180/MX facing across their channels: {' '.join(orients)}")
    bottoms = [box_um(block, i.getBBox())[1] for i in window]
    check(all(bottom - core[1] <= halo + row for bottom in bottoms), "window macros along the south edge")
    centres = [(box_um(block, window[2 * k].getBBox())[0] + box_um(block, window[2 * k + 1].getBBox())[2]) / 2 for k in range(len(window) // 2)]
    pitch = float(plan["pdn_bump_pitch"])
    check(all(b - a >= pitch for a, b in zip(centres, centres[1:])), f"window pairs at least one bump pitch ({pitch} um) apart")

    for regfile in macros.get("fakeregfile_128x64", []):
        box = box_um(block, regfile.getBBox())
        middle = (core[1] + core[3]) / 2
        check(abs(box[0] - core[0]) < 0.01 and abs((box[1] + box[3]) / 2 - middle) < 0.05 * (core[3] - core[1])
              and str(regfile.getOrient()) == "MY", "region accumulator at the west edge, mid-height, pins toward the core")

    # Keep-outs: a hard blockage covers each macro and its halo, and no cell sits inside
    hard = [box_um(block, b.getBBox()) for b in block.getBlockages() if not b.isSoft() and b.getMaxDensity() in (0, 100)]
    keepouts = []
    for insts in macros.values():
        for inst in insts:
            box = box_um(block, inst.getBBox())
            need = (max(core[0], box[0] - halo), max(core[1], box[1] - halo), min(core[2], box[2] + halo), min(core[3], box[3] + halo))
            covered = any(b[0] <= need[0] + 1e-3 and b[1] <= need[1] + 1e-3 and b[2] >= need[2] - 1e-3 and b[3] >= need[3] - 1e-3 for b in hard)
            check(covered, f"{inst.getName()} keep-out of {halo} um")
            keepouts.append((inst.getName(), need))
    intruders = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = box_um(block, inst.getBBox())
        for _, area in keepouts:
            if box[0] < area[2] - 1e-3 and area[0] < box[2] - 1e-3 and box[1] < area[3] - 1e-3 and area[1] < box[3] - 1e-3:
                intruders += 1
                break
    check(intruders == 0, f"no cell inside a macro keep-out ({intruders} found)")
    return macros


# ----------------------------------------------------------------------------
# Pins and routing layers
# ----------------------------------------------------------------------------

AHB = {"hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "hreadyout", "hresp", "hrdata", "irq", "hclk", "hresetn",
       "scan_en", "scan_in", "scan_out"}


def check_pins(block, macros, plan, top_layer):
    die = box_um(block, block.getDieArea())
    middle = (die[1] + die[3]) / 2
    window_right = max(box_um(block, i.getBBox())[2] for i in macros.get("fakeram_256x64", [])) if macros.get("fakeram_256x64") else die[2]
    layers = {"west": plan["pin_layer_horizontal"], "east": plan["pin_layer_horizontal"], "south": plan["pin_layer_vertical"],
              "north": plan["pin_layer_vertical"]}
    order = [f"M{n}" for n in range(1, 10)]
    misplaced = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        base = name.split("[")[0]
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            misplaced.append(f"{name} unplaced")
            continue
        box = box_um(block, boxes[0])
        layer = boxes[0].getTechLayer().getName()
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        side = min((("west", x - die[0]), ("east", die[2] - x), ("south", y - die[1]), ("north", die[3] - y)), key=lambda s: s[1])[0]
        if base.startswith("pix_"):
            ok = side == "west" and y < middle
        elif base.startswith("vec_"):
            ok = side == "west" and y > middle
        elif base in ("clk", "rst_n"):
            ok = side == "west"
        elif base.startswith("res_"):
            ok = side == "east"
        elif base in AHB:
            ok = side == "south" and x > window_right
        else:
            ok = False
        ok = ok and layer == layers[side] and order.index(layer) <= order.index(top_layer)
        if not ok:
            misplaced.append(f"{name} {side} {layer} ({x:.1f}, {y:.1f})")
    check(not misplaced, f"pins on their edges and layers ({len(misplaced)} misplaced{': ' + ', '.join(misplaced[:5]) if misplaced else ''})")

    signal_max = plan["route_signal_layers"].split("-")[-1]
    clock_max = plan["route_clock_layers"].split("-")[-1]
    check(order.index(signal_max) <= order.index(top_layer) and order.index(clock_max) <= order.index(top_layer),
          f"flow routes signals to {signal_max} and clocks to {clock_max} (limit {top_layer})")
    high = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while True:
            step = decoder.next()
            if step == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getName() in order and order.index(layer.getName()) > order.index(top_layer):
                high.add(net.getName())
    check(not high, f"no signal wire above {top_layer} ({len(high)} nets)")


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

def driver_input(inst):
    for pin in ("CLK", "A"):
        iterm = inst.findITerm(pin)
        if iterm is not None and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def clock_port(net, cache):
    path = []
    port = ""
    for _ in range(64):
        if net.getName() in cache:
            port = cache[net.getName()]
            break
        path.append(net.getName())
        if net.getBTerms():
            port = net.getBTerms()[0].getName()
            break
        drivers = [i for i in net.getITerms() if i.isOutputSignal()]
        if not drivers:
            break
        net = driver_input(drivers[0].getInst())
        if net is None:
            break
    for name in path:
        cache[name] = port
    return port


def follow(net):
    # The next scan flip-flop or scan_out port on a chain net, through any buffers that repair added
    queue = [net]
    seen = set()
    while queue:
        net = queue.pop(0)
        if net.getName() in seen or len(seen) > 256:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            if iterm.getMTerm().getName() == "SI":
                return iterm.getInst()
        for bterm in net.getBTerms():
            if bterm.getName().startswith("scan_out"):
                return bterm.getName()
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and re.match(r"(BUF|HB)", inst.getMaster().getName()):
                queue += [o.getNet() for o in inst.getITerms() if o.isOutputSignal() and o.getNet() is not None]
    return None


def check_scan(block, plan):
    chains = int(plan["scan_chains_clk"]) + 1
    hclk_chain = int(plan["scan_chain_hclk"])
    flops = [i for i in block.getInsts() if i.getMaster().getName().startswith("SDFH")]
    plain = [i for i in block.getInsts() if re.match(r"DFF|SDFL", i.getMaster().getName())]
    check(not plain and flops, f"{len(flops)} registers, all SDFH scan flip-flops ({len(plain)} others)")

    cache = {}
    visited = set()
    for index in range(chains):
        bterm = block.findBTerm(f"scan_in[{index}]")
        net = bterm.getNet() if bterm else None
        chain = []
        end = None
        while net is not None:
            step = follow(net)
            if step is None:
                break
            if isinstance(step, str):
                end = step
                break
            if step.getName() in visited:
                break
            visited.add(step.getName())
            chain.append(step)
            qn = step.findITerm("QN")
            net = qn.getNet() if qn else None
        clocks = {clock_port(f.findITerm("CLK").getNet(), cache) for f in chain}
        expected = "hclk" if index == hclk_chain else "clk"
        check(end == f"scan_out[{index}]" and chain, f"chain {index} runs from scan_in[{index}] to scan_out[{index}] ({len(chain)} registers)")
        check(clocks == {expected}, f"chain {index} holds only {expected} registers ({', '.join(sorted(clocks)) or 'none'})")
        check(bool(chain) and "stage1_q" not in chain[-1].getName(), f"chain {index} ends off a synchronizer first stage")
    check(len(visited) == len(flops), f"every register is on a chain ({len(visited)} of {len(flops)})")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    if len(sys.argv) != 2:
        print("usage: check_floorplan.py BUILD_DIR")
        return 1
    build = Path(sys.argv[1])
    plan = settings()
    limits = tomllib.loads((ROOT / "signoff" / "cmd.limits.toml").read_text())
    top_layer = limits["routing"]["top_layer"]

    placed = load(build / "3_place.odb")
    netlist = load(build / "2_1_floorplan.odb")
    core = check_outline(netlist, placed, plan)
    macros = check_macros(placed, core, plan)
    check_pins(placed, macros, plan, top_layer)
    check_scan(placed, plan)

    print(f"{'FAIL' if failures else 'PASS'}: {len(failures)} of the floorplan and scan checks failed")
    return 1 if failures else 0


finish(main())
