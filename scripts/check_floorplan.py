"""Holds a placed level and its flow settings to the floorplan and scan targets.

Run by openroad's Python:
  openroad -python scripts/check_floorplan.py LEVEL DESIGN [--lef FILE]... [--settings FILE]...
LEVEL is ers_stop or ers_top. DESIGN is a .odb, or a .def read with the kit's
LEFs and any --lef given. A --settings file is a makefile fragment read after
the flow's own, whose assignments replace the flow's settings.
Prints one line per item and exits 1 when any item fails.
"""

import argparse
import os
import re
import subprocess
import sys

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW = os.path.join(ROOT, "flow")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# targets from the plan
STOP_UTILIZATION = 0.52
STOP_UTILIZATION_TOLERANCE = 0.02
STOP_PLACED_UTILIZATION_MAX = 0.66
STOP_ASPECT = 1.5
STOP_ASPECT_TOLERANCE = 0.1
STOP_TOP_LAYER = 5
STOP_CHAINS = 8

TOP_PLAN = {
    "TOP_WEST_SITES": 223,
    "TOP_CHANNEL_SITES": 186,
    "TOP_EAST_SITES": 834,
    "TOP_STRIP_ROWS": 22,
    "TOP_CHANNEL_ROWS": 44,
}
TOP_PLACED_UTILIZATION_MAX = 0.40
TOP_TOP_LAYER = 7
TOP_CHAINS = 9
TOP_STRAP_TRACK_SHARE = 0.25
MID_HEIGHT_BAND = 0.2

STOP_SETTINGS = ["STOP_CORE_UTILIZATION", "STOP_CORE_ASPECT", "STOP_SIGNAL_LAYERS", "STOP_CLOCK_LAYERS"]
TOP_SETTINGS = list(TOP_PLAN) + ["TOP_HALO_SITES", "TOP_HALO_ROWS", "TOP_SIGNAL_LAYERS", "TOP_CLOCK_LAYERS",
                                 "TOP_FABRIC_BAND_TRACKS"]

results = []


def report(item, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {item}: {detail}")


def settings(names, overrides):
    command = ["make", "-s", "--no-print-directory", "-C", FLOW, "-f", "Makefile"]
    for override in overrides:
        command += ["-f", os.path.abspath(override)]
    command += [f"print-{name}" for name in names]
    output = subprocess.run(command, capture_output=True, text=True)
    values = output.stdout.splitlines()
    if output.returncode != 0 or len(values) != len(names):
        raise RuntimeError(f"make did not give the flow settings: {output.stderr.strip()}")
    return dict(zip(names, (value.strip() for value in values)))


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise ValueError(f"{name} is not a metal layer")
    return int(match.group(1))


def layer_range(text):
    low, _, high = text.partition("-")
    return layer_number(low), layer_number(high or low)


def load(path, lefs):
    db = odb.dbDatabase.create()
    if path.endswith(".odb"):
        odb.read_db(db, path)
    else:
        odb.read_lef(db, os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef"))
        for flavour in ("R", "L", "SL"):
            odb.read_lef(db, os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef"))
        for lef in lefs:
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise RuntimeError(f"{path} holds no design")
    return db, chip.getBlock()


def pin_boxes(bterm):
    return [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]


def overlaps(a, b):
    return a.xMin() < b.xMax() and a.xMax() > b.xMin() and a.yMin() < b.yMax() and a.yMax() > b.yMin()


def centre(box):
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def edge_of(box, die):
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    if box.yMin() <= die.yMin():
        return "south"
    if box.yMax() >= die.yMax():
        return "north"
    return "inside"


def site_and_row(db):
    site = None
    for lib in db.getLibs():
        for candidate in lib.getSites():
            if candidate.getName() == "asap7sc7p5t":
                site = candidate
    if site is None:
        raise RuntimeError("the kit's site asap7sc7p5t is not loaded")
    return site.getWidth(), site.getHeight()


def check_outline(block, site_width, row_height):
    die = block.getDieArea()
    width, height = die.dx(), die.dy()
    problems = []
    if width % site_width:
        problems.append(f"width {width} dbu is not whole sites")
    if height % row_height:
        problems.append(f"height {height} dbu is not whole rows")
    elif (height // row_height) % 2:
        problems.append(f"{height // row_height} rows is odd")
    sites, rows = width / site_width, height / row_height
    detail = "; ".join(problems) or f"{sites:.0f} sites by {rows:.0f} rows"
    report("outline", not problems, detail)
    return width // site_width, height // row_height


def std_cell_area(block):
    area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL"):
            continue
        if master.getName().startswith(("FILLER", "DECAP")):
            continue
        area += master.getWidth() * master.getHeight()
    return area


def row_area(block):
    return sum(row.getBBox().dx() * row.getBBox().dy() for row in block.getRows())


def check_routing_layers(block, flow, top_layer, signal_setting, clock_setting):
    problems = []
    for name in (signal_setting, clock_setting):
        try:
            low, high = layer_range(flow[name])
        except ValueError as error:
            problems.append(f"{name}: {error}")
            continue
        if low < 1 or high > top_layer:
            problems.append(f"{name} = {flow[name]} leaves M1-M{top_layer}")
    for bterm in block.getBTerms():
        for box in pin_boxes(bterm):
            number = layer_number(box.getTechLayer().getName())
            if bterm.getSigType() in ("POWER", "GROUND"):
                continue
            if number > top_layer:
                problems.append(f"pin {bterm.getName()} on M{number}")
    routed = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        routed += 1
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        opcode = decoder.next()
        while opcode != odb.dbWireDecoder.END_DECODE:
            layer = decoder.getLayer()
            if layer is not None and layer.getType() == "ROUTING" and layer_number(layer.getName()) > top_layer:
                problems.append(f"net {net.getName()} routed on {layer.getName()}")
                break
            opcode = decoder.next()
    detail = "; ".join(problems[:5]) or f"{signal_setting} = {flow[signal_setting]}, pins within M1-M{top_layer}, " + \
        (f"{routed} routed nets within it" if routed else "not routed yet")
    report("routing layers", not problems, detail)


def scan_chains(block, expected):
    scan_in = {b.getName(): b for b in block.getBTerms() if re.fullmatch(r"scan_in\[\d+\]", b.getName())}
    scan_out = {b.getName(): b for b in block.getBTerms() if re.fullmatch(r"scan_out\[\d+\]", b.getName())}
    if len(scan_in) != expected or len(scan_out) != expected:
        report("scan chains", False, f"{len(scan_in)} scan_in and {len(scan_out)} scan_out ports, expected {expected}")
        return
    claimed, broken, lengths = [], [], {}
    seen = set()
    for index in range(expected):
        net = scan_out[f"scan_out[{index}]"].getNet()
        if tied_or_open(net):
            continue
        claimed.append(index)
        flops, problem = trace_chain(block, net, f"scan_in[{index}]", seen)
        if problem:
            broken.append(f"chain {index}: {problem}")
        lengths[index] = flops
    if not claimed:
        report("scan chains", True, f"{expected} ports, not yet stitched (scan_out tied or open)")
        return
    scan_flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    missing = [inst.getName() for inst in scan_flops if inst.getName() not in seen]
    unclaimed = sorted(set(range(expected)) - set(claimed))
    problems = broken[:]
    if unclaimed:
        problems.append(f"chains {unclaimed} not stitched while others are")
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, e.g. {missing[0]}")
    detail = "; ".join(problems) or f"{expected} chains, {sum(lengths.values())} flops, " + \
        f"{min(lengths.values())} to {max(lengths.values())} each"
    report("scan chains", not problems, detail)


def tied_or_open(net):
    """A scan output that only buffers lead back to a tie cell or to nothing is not stitched."""
    for _ in range(20):
        driver = net.getFirstOutput() if net is not None else None
        if driver is None:
            return True
        master = driver.getInst().getMaster().getName()
        if master.startswith("TIE"):
            return True
        if not master.startswith(("BUF", "INV", "HB")):
            return False
        net = driver.getInst().findITerm("A").getNet()
    return False


def trace_chain(block, net, start, seen):
    flops = 0
    for _ in range(200000):
        for bterm in net.getBTerms():
            if bterm.getName() == start:
                return flops, None
        driver = net.getFirstOutput()
        if driver is None:
            return flops, f"net {net.getName()} has no driver"
        inst = driver.getInst()
        master = inst.getMaster()
        name = master.getName()
        if name.startswith("SDFH"):
            if inst.getName() in seen:
                return flops, f"{inst.getName()} is on two chains or a loop"
            seen.add(inst.getName())
            flops += 1
            next_pin = inst.findITerm("SI")
        elif master.isBlock():
            match = re.fullmatch(r"scan_out\[(\d+)\]", driver.getMTerm().getName())
            if not match:
                return flops, f"{inst.getName()}/{driver.getMTerm().getName()} is no scan output"
            next_pin = inst.findITerm(f"scan_in[{match.group(1)}]")
        elif name.startswith(("DLL", "DHL")):
            next_pin = inst.findITerm("D")
        elif name.startswith(("BUF", "INV", "HB")):
            next_pin = inst.findITerm("A")
        else:
            return flops, f"{inst.getName()} ({name}) is in the chain"
        if next_pin is None or next_pin.getNet() is None:
            return flops, f"{inst.getName()} has an open scan input"
        net = next_pin.getNet()
    return flops, "chain does not end"


def check_stop(db, block, flow):
    site_width, row_height = site_and_row(db)
    die = block.getDieArea()
    check_outline(block, site_width, row_height)

    target = float(flow["STOP_CORE_UTILIZATION"])
    core = block.getCoreArea()
    placed = std_cell_area(block) / (core.dx() * core.dy())
    ok = abs(target - STOP_UTILIZATION) <= STOP_UTILIZATION_TOLERANCE and placed <= STOP_PLACED_UTILIZATION_MAX
    report("utilization", ok, f"floorplan at {target:.0%} (target {STOP_UTILIZATION:.0%} +- "
           f"{STOP_UTILIZATION_TOLERANCE:.0%}), placed {placed:.1%} (at most {STOP_PLACED_UTILIZATION_MAX:.0%})")

    setting = float(flow["STOP_CORE_ASPECT"])
    actual = die.dx() / die.dy()
    ok = abs(setting - STOP_ASPECT) <= STOP_ASPECT_TOLERANCE and abs(actual - STOP_ASPECT) <= STOP_ASPECT_TOLERANCE
    report("aspect", ok, f"setting {setting:.2f}, outline {actual:.3f} (target {STOP_ASPECT} +- {STOP_ASPECT_TOLERANCE})")

    # pin sides
    sides = [
        (r"eb_in_.*|wb_out_.*", "west", "M4"),
        (r"eb_out_.*|wb_in_.*", "east", "M4"),
        (r"cl_.*", "south", "M5"),
        (r"ring_clk|ring_rst_n|stop_id.*|scan_.*", "north", "M5"),
    ]
    problems, counted = [], 0
    middle_y = (die.yMin() + die.yMax()) / 2
    pins = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        boxes = pin_boxes(bterm)
        if not boxes:
            problems.append(f"{name} unplaced")
            continue
        box = boxes[0]
        pins[name] = box
        for pattern, side, layer in sides:
            if re.fullmatch(pattern, name):
                counted += 1
                if edge_of(box, die) != side or box.getTechLayer().getName() != layer:
                    problems.append(f"{name} on {edge_of(box, die)} {box.getTechLayer().getName()}, not {side} {layer}")
                half = "north" if name.startswith("eb_") else "south" if name.startswith("wb_") else None
                y = centre(box)[1]
                if half and (y > middle_y) != (half == "north"):
                    problems.append(f"{name} outside the {half} half")
                break
        else:
            problems.append(f"{name} has no side in the plan")
    if "ring_clk" in pins:
        x = centre(pins["ring_clk"])[0]
        if abs(x - (die.xMin() + die.xMax()) / 2) > 0.05 * die.dx():
            problems.append("ring_clk is not at the middle of the north edge")
    report("pin sides", not problems and counted > 0, "; ".join(problems[:5]) or f"{counted} pins on their sides")

    problems, pairs = [], 0
    for name, box in pins.items():
        for west, east in (("eb_in_", "eb_out_"), ("wb_out_", "wb_in_")):
            if name.startswith(west):
                partner = east + name[len(west):]
                if partner not in pins:
                    problems.append(f"{name} has no partner {partner}")
                elif centre(pins[partner])[1] != centre(box)[1]:
                    problems.append(f"{name} and {partner} at {centre(box)[1]} and {centre(pins[partner])[1]}")
                pairs += 1
    report("partner pins", not problems and pairs > 0, "; ".join(problems[:5]) or f"{pairs} pairs at equal heights")

    check_routing_layers(block, flow, STOP_TOP_LAYER, "STOP_SIGNAL_LAYERS", "STOP_CLOCK_LAYERS")
    problems = []
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia() and layer_number(box.getTechLayer().getName()) > STOP_TOP_LAYER:
                    problems.append(f"{net.getName()} strap on {box.getTechLayer().getName()}")
    if problems:
        report("routing layers", False, "; ".join(sorted(set(problems))[:3]))
    scan_chains(block, STOP_CHAINS)


def transformed_pins(stop):
    """Ring pins of a placed stop in the top's coordinates, by name."""
    pins = {}
    for iterm in stop.getITerms():
        box = iterm.getBBox()
        if iterm.getSigType() not in ("POWER", "GROUND") and box.dx() > 0:
            pins[iterm.getMTerm().getName()] = box
    return pins


def check_top(db, block, flow):
    site_width, row_height = site_and_row(db)
    die = block.getDieArea()
    sites, rows = check_outline(block, site_width, row_height)
    plan = {name: int(flow[name]) for name in TOP_PLAN}

    stops = {}
    for inst in block.getInsts():
        match = re.fullmatch(r"u_stop(\d)", inst.getName())
        if inst.getMaster().isBlock() and match:
            stops[int(match.group(1))] = inst
    if sorted(stops) != list(range(8)):
        report("macros", False, f"found stops {sorted(stops)}, expected 0 to 7")
        return
    master = stops[0].getMaster()
    stop_sites, stop_rows = master.getWidth() // site_width, master.getHeight() // row_height

    # macros: orientation, order, grid and rail parity
    problems = []
    lower = sorted((stops[i] for i in range(4)), key=lambda inst: inst.getBBox().xMin())
    upper = sorted((stops[i] for i in range(4, 8)), key=lambda inst: -inst.getBBox().xMin())
    for row_insts, orient, names in ((lower, "R0", [0, 1, 2, 3]), (upper, "MX", [4, 5, 6, 7])):
        for inst, expected in zip(row_insts, names):
            if inst.getName() != f"u_stop{expected}":
                problems.append(f"{inst.getName()} stands where u_stop{expected} belongs")
            if inst.getOrient() != orient:
                problems.append(f"{inst.getName()} is {inst.getOrient()}, not {orient}")
            box = inst.getBBox()
            if (box.xMin() - die.xMin()) % site_width or (box.yMin() - die.yMin()) % row_height:
                problems.append(f"{inst.getName()} at ({box.xMin()}, {box.yMin()}) is off the site and row grid")
            elif ((box.yMin() - die.yMin()) // row_height) % 2:
                problems.append(f"{inst.getName()} starts on an odd row, which breaks rail parity")
            if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
                problems.append(f"{inst.getName()} is {inst.getPlacementStatus()}, not fixed")
    if len({inst.getBBox().yMin() for inst in lower}) != 1 or len({inst.getBBox().yMin() for inst in upper}) != 1:
        problems.append("a stop row is not level")
    report("macros", not problems, "; ".join(problems[:5]) or "stops 0-3 R0 west to east, 4-7 MX east to west, on the grid")

    # channels, strips and end regions, settings against the plan and the layout against the settings
    problems = [f"{name} = {value}, plan {TOP_PLAN[name]}" for name, value in plan.items() if value != TOP_PLAN[name]]
    gaps = [(lower[i + 1].getBBox().xMin() - lower[i].getBBox().xMax()) / site_width for i in range(3)]
    gaps += [(upper[i].getBBox().xMin() - upper[i + 1].getBBox().xMax()) / site_width for i in range(3)]
    for gap in gaps:
        if gap != plan["TOP_CHANNEL_SITES"]:
            problems.append(f"a vertical channel is {gap:g} sites")
    channel_rows = (upper[0].getBBox().yMin() - lower[0].getBBox().yMax()) / row_height
    south_rows = (lower[0].getBBox().yMin() - die.yMin()) / row_height
    north_rows = (die.yMax() - upper[0].getBBox().yMax()) / row_height
    west_sites = (lower[0].getBBox().xMin() - die.xMin()) / site_width
    east_sites = (die.xMax() - lower[3].getBBox().xMax()) / site_width
    for label, value, name in (("horizontal channel", channel_rows, "TOP_CHANNEL_ROWS"),
                               ("south strip", south_rows, "TOP_STRIP_ROWS"),
                               ("north strip", north_rows, "TOP_STRIP_ROWS"),
                               ("west region", west_sites, "TOP_WEST_SITES"),
                               ("east region", east_sites, "TOP_EAST_SITES")):
        if value != plan[name]:
            problems.append(f"{label} is {value:g}, setting {plan[name]}")
    if upper[3].getBBox().xMin() != lower[0].getBBox().xMin():
        problems.append("the rows do not line up")
    report("channels", not problems, "; ".join(problems[:5]) or
           f"vertical {plan['TOP_CHANNEL_SITES']} sites, horizontal {plan['TOP_CHANNEL_ROWS']} rows, strips "
           f"{plan['TOP_STRIP_ROWS']} rows, west {plan['TOP_WEST_SITES']} and east {plan['TOP_EAST_SITES']} sites")

    # keep-outs: no row and no cell within the halo of a stop
    halo_x, halo_y = int(flow["TOP_HALO_SITES"]) * site_width, int(flow["TOP_HALO_ROWS"]) * row_height
    problems = []
    for inst in stops.values():
        box = inst.getBBox()
        keep = odb.Rect(box.xMin() - halo_x, box.yMin() - halo_y, box.xMax() + halo_x, box.yMax() + halo_y)
        for row in block.getRows():
            if overlaps(row.getBBox(), keep):
                problems.append(f"a row enters the keep-out of {inst.getName()}")
                break
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for stop in stops.values():
            area = stop.getBBox()
            keep = odb.Rect(area.xMin() - halo_x, area.yMin() - halo_y, area.xMax() + halo_x, area.yMax() + halo_y)
            if overlaps(box, keep):
                problems.append(f"{inst.getName()} inside the keep-out of {stop.getName()}")
                break
        if len(problems) > 5:
            break
    report("keep-outs", not problems, "; ".join(problems[:5]) or
           f"{flow['TOP_HALO_SITES']} sites and {flow['TOP_HALO_ROWS']} rows around each stop")

    # pin sides
    middle_y = (die.yMin() + die.yMax()) / 2
    band = MID_HEIGHT_BAND * die.dy()
    problems, counted = [], 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        boxes = pin_boxes(bterm)
        if not boxes:
            problems.append(f"{name} unplaced")
            continue
        box = boxes[0]
        x, y = centre(box)
        side = edge_of(box, die)
        counted += 1
        match = re.fullmatch(r"cl(\d)_.*", name)
        if match:
            stop = stops[int(match.group(1))].getBBox()
            wanted = "south" if int(match.group(1)) < 4 else "north"
            if side != wanted or not stop.xMin() <= x <= stop.xMax():
                problems.append(f"{name} on the {side} edge at x {x / 1000:g}, not {wanted} under u_stop{match.group(1)}")
        elif re.fullmatch(r"(mesh|cfg)_.*", name):
            if side != "east":
                problems.append(f"{name} on the {side} edge, not east")
        elif re.fullmatch(r"fbus_out.*", name):
            if side != "east" or abs(y - middle_y) > band:
                problems.append(f"{name} on the {side} edge at y {y / 1000:g}, not east at mid-height")
        elif re.fullmatch(r"fbus_in.*|ring_clk|fabric_clk|ring_rst_n|fabric_rst_n|scan_.*|test_mode", name):
            if side != "west" or abs(y - middle_y) > band:
                problems.append(f"{name} on the {side} edge at y {y / 1000:g}, not west at mid-height")
        else:
            problems.append(f"{name} has no side in the plan")
    report("pin sides", not problems and counted > 0, "; ".join(problems[:5]) or f"{counted} pins on their sides")

    # partner pins across each vertical channel
    problems, pairs = [], 0
    for row_insts in (lower, [upper[3], upper[2], upper[1], upper[0]]):
        for west_stop, east_stop in zip(row_insts, row_insts[1:]):
            west_pins, east_pins = transformed_pins(west_stop), transformed_pins(east_stop)
            for name, rect in west_pins.items():
                for out_prefix, in_prefix in (("eb_out_", "eb_in_"), ("wb_in_", "wb_out_")):
                    if name.startswith(out_prefix):
                        partner = in_prefix + name[len(out_prefix):]
                        other = east_pins.get(partner)
                        pairs += 1
                        if other is None or (other.yMin() + other.yMax()) != (rect.yMin() + rect.yMax()):
                            problems.append(f"{west_stop.getName()}/{name} and {east_stop.getName()}/{partner} differ in height")
    report("partner pins", not problems and pairs > 0, "; ".join(problems[:3]) or f"{pairs} pairs level across the channels")

    check_routing_layers(block, flow, TOP_TOP_LAYER, "TOP_SIGNAL_LAYERS", "TOP_CLOCK_LAYERS")

    # straps over the stops and the fabric bands
    tech = db.getTech()
    lower_top, upper_bottom = lower[0].getBBox().yMax(), upper[0].getBBox().yMin()
    west_edge, east_edge = lower[0].getBBox().xMin(), lower[3].getBBox().xMax()
    band_height = int(flow["TOP_FABRIC_BAND_TRACKS"]) * tech.findLayer("M6").getPitch()
    bands = [odb.Rect(west_edge, lower_top - band_height, east_edge, lower_top),
             odb.Rect(west_edge, upper_bottom, east_edge, upper_bottom + band_height)]
    straps = {"M6": [], "M7": []}
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia() and box.getTechLayer().getName() in straps:
                    straps[box.getTechLayer().getName()].append(box)
    problems = []
    for layer, boxes in straps.items():
        for box in boxes:
            for fabric in bands:
                if overlaps(box, fabric):
                    problems.append(f"{layer} strap in a fabric band at y {box.yMin() / 1000:g}")
                    break
    worst = 0.0
    for inst in stops.values():
        area = inst.getBBox()
        for layer_name, vertical in (("M6", False), ("M7", True)):
            layer = tech.findLayer(layer_name)
            grid = block.findTrackGrid(layer)
            if grid is None:
                problems.append(f"no {layer_name} tracks")
                continue
            tracks = grid.getGridX() if vertical else grid.getGridY()
            low, high = (area.xMin(), area.xMax()) if vertical else (area.yMin(), area.yMax())
            inside = [t for t in tracks if low <= t <= high]
            reach = layer.getWidth() // 2 + layer.getSpacing()
            spans = [(box.xMin(), box.xMax()) if vertical else (box.yMin(), box.yMax())
                     for box in straps[layer_name] if overlaps(box, area)]
            taken = sum(1 for track in inside if any(start - reach < track < end + reach for start, end in spans))
            share = taken / len(inside) if inside else 1.0
            worst = max(worst, share)
            if share > TOP_STRAP_TRACK_SHARE:
                problems.append(f"{layer_name} straps take {share:.0%} of the tracks over {inst.getName()}")
    if not straps["M6"] and not straps["M7"]:
        problems.append("no M6 or M7 straps")
    report("straps", not problems, "; ".join(problems[:5]) or
           f"at most {worst:.0%} of the M6 and M7 tracks over a stop, fabric bands clear")

    # regions: every member inside its region
    problems, members, unplaced = [], 0, 0
    for region in block.getRegions():
        boundaries = region.getBoundaries()
        for group in region.getGroups():
            for inst in group.getInsts():
                if not inst.isPlaced():
                    unplaced += 1
                    continue
                members += 1
                x, y = centre(inst.getBBox())
                if not any(b.xMin() <= x <= b.xMax() and b.yMin() <= y <= b.yMax() for b in boundaries):
                    problems.append(f"{inst.getName()} outside region {region.getName()}")
    if not block.getRegions():
        problems.append("no regions")
    if unplaced:
        problems.append(f"{unplaced} members not placed")
    report("regions", not problems, "; ".join(problems[:3]) or
           f"{members} cells inside their {len(block.getRegions())} regions")

    placed = std_cell_area(block) / row_area(block) if block.getRows() else 1.0
    report("utilization", placed <= TOP_PLACED_UTILIZATION_MAX,
           f"placed {placed:.1%} of the free rows (at most {TOP_PLACED_UTILIZATION_MAX:.0%})")

    scan_chains(block, TOP_CHAINS)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("level", choices=["ers_stop", "ers_top"])
    parser.add_argument("design")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--settings", action="append", default=[])
    arguments = parser.parse_args()
    try:
        flow = settings(STOP_SETTINGS if arguments.level == "ers_stop" else TOP_SETTINGS, arguments.settings)
        db, block = load(arguments.design, arguments.lef)
        if arguments.level == "ers_stop":
            check_stop(db, block, flow)
        else:
            check_top(db, block, flow)
    except Exception as error:
        report("check", False, f"could not run: {error}")
    failed = results.count(False)
    print(f"floorplan check of {arguments.level}: {len(results) - failed} passed, {failed} failed")
    sys.stdout.flush()
    os._exit(1 if failed or not results else 0)


main()
