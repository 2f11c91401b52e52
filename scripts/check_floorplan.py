"""Hold a placed or routed layout to the floorplan and scan targets of the specification.

Run inside OpenROAD's Python:
    openroad -python -exit scripts/check_floorplan.py -- --def build/flow/3_place.def \
        --lef TECH.lef --lef CELLS.lef --lef RAM.lef ... [--chains]
Exits 1 on any miss, and 2 when an input is missing or cannot be read.
"""

import argparse
import math
import sys

import odb

TARGET_UTILIZATION = 66.0
UTILIZATION_BAND = (60.0, 68.0)
ASPECT = 1.6
ASPECT_TOLERANCE = 0.02
HALO_UM = 10.0
TOP_SIGNAL_LAYER = "Metal5"
SCAN_CHAINS = 20

PIN_SIDES = {
    "south": ("sample_data", "sample_slot", "time_sync", "core_clk", "core_rst_n"),
    "north": ("event_data", "event_valid", "event_ready", "reg_", "cfg_clk", "cfg_rst_n"),
    "west": ("scan_",),
}

# macro rules: instance name part, allowed orientations, band
MACRO_RULES = [
    ("lane[0].", ("MX",), "south"),
    ("lane[1].", ("MX",), "south"),
    ("lane[2].", ("MX",), "south"),
    ("lane[3].", ("MX",), "south"),
    ("lane[4].", ("R0",), "middle"),
    ("lane[5].", ("R0",), "middle"),
    ("lane[6].", ("R0",), "middle"),
    ("lane[7].", ("R0",), "middle"),
    ("u_calibrator", ("R0",), "middle"),
    ("u_event_buffer", ("R0",), "north"),
]

FILL_PREFIXES = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")
SPARE_PREFIX = "spare_"

failures = []


def fail(message):
    failures.append(message)
    print("MISS", message)


def note(message):
    print("  ", message)


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--chains", action="store_true", help="scan chains are stitched: trace them")
    parser.add_argument("--routed", action="store_true", help="wires exist: check their layers")
    args = sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:]
    return parser.parse_args(args)


def load(args):
    db = odb.dbDatabase.create()
    for lef in args.lef:
        # a technology LEF gives no library, only the technology
        library = odb.read_lef(db, lef)
        if library is None and db.getTech() is None:
            print("ERROR cannot read", lef)
            sys.exit(2)
    chip = odb.read_def(db.getTech(), args.def_file)
    if chip is None:
        print("ERROR cannot read", args.def_file)
        sys.exit(2)
    return db, chip.getBlock()


def plain_name(inst):
    return inst.getName().replace("\\", "")


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def check_outline(block):
    die = block.getDieArea()
    core = block.getCoreArea()
    width = um(block, core.dx())
    height = um(block, core.dy())
    note(f"die {um(block, die.dx()):.2f} x {um(block, die.dy()):.2f} um, core {width:.2f} x {height:.2f} um")
    if height <= 0:
        fail("core area is empty")
        return None
    aspect = width / height
    if abs(aspect - ASPECT) > ASPECT_TOLERANCE:
        fail(f"core aspect {aspect:.3f}, target {ASPECT}")
    return core


def is_spare(inst):
    return inst.getName().startswith(SPARE_PREFIX)


def check_utilization(block, core):
    cell_area = 0.0
    spare_area = 0.0
    macro_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = um(block, master.getWidth()) * um(block, master.getHeight())
        if master.isBlock():
            macro_area += area
        elif is_spare(inst):
            spare_area += area
        elif not master.getName().startswith(FILL_PREFIXES):
            cell_area += area
    core_area = um(block, core.dx()) * um(block, core.dy())
    design = 100.0 * (cell_area + macro_area) / core_area
    utilization = 100.0 * (cell_area + spare_area + macro_area) / core_area
    note(f"cells {cell_area:.0f} um2, spares {spare_area:.0f} um2, macros {macro_area:.0f} um2, core {core_area:.0f} um2")
    note(f"utilization {utilization:.1f}% with spares, {design:.1f}% without (target {TARGET_UTILIZATION}%)")
    low, high = UTILIZATION_BAND
    if not low <= utilization <= high:
        fail(f"utilization {utilization:.1f}% outside {low} to {high}%")


def side_of(block, box, core):
    die = block.getDieArea()
    distances = {
        "south": box.yMin() - die.yMin(),
        "north": die.yMax() - box.yMax(),
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
    }
    return min(distances, key=distances.get)


def check_pins(block, core):
    checked = 0
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        wanted = [side for side, prefixes in PIN_SIDES.items() if name.startswith(prefixes)]
        if not wanted:
            fail(f"pin {name} has no side in the plan")
            continue
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            fail(f"pin {name} is not placed")
            continue
        for box in boxes:
            side = side_of(block, box, core)
            if side != wanted[0]:
                fail(f"pin {name} on the {side} edge, planned {wanted[0]}")
            layer = box.getTechLayer().getName()
            if layer not in ("Metal2", "Metal3", "Metal4", "Metal5"):
                fail(f"pin {name} on {layer}")
        checked += 1
    note(f"{checked} signal pins checked for side and layer")


def orientation(inst):
    names = {"R0": "R0", "MX": "MX", "R180": "R180", "MY": "MY", "R90": "R90", "R270": "R270", "MXR90": "MXR90", "MYR90": "MYR90"}
    return names.get(inst.getOrient(), str(inst.getOrient()))


def check_macros(block, core):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if len(macros) != 11:
        fail(f"{len(macros)} macros, planned 11")
    height = core.dy()
    bands = {"south": (0.0, 0.25), "middle": (0.25, 0.75), "north": (0.75, 1.0)}
    halo = int(HALO_UM * block.getDbUnitsPerMicron())
    for inst in macros:
        name = plain_name(inst)
        rule = next((rule for rule in MACRO_RULES if rule[0] in name), None)
        if rule is None:
            fail(f"macro {name} has no rule in the plan")
            continue
        if not inst.isFixed():
            fail(f"macro {name} is not fixed")
        orient = orientation(inst)
        if orient not in rule[1]:
            fail(f"macro {name} orientation {orient}, planned {'/'.join(rule[1])}")
        box = inst.getBBox()
        centre = (box.yMin() + box.yMax()) / 2.0 - core.yMin()
        low, high = bands[rule[2]]
        if not low * height <= centre <= high * height:
            fail(f"macro {name} outside its {rule[2]} band")
        if box.xMin() < core.xMin() or box.xMax() > core.xMax() or box.yMin() < core.yMin() or box.yMax() > core.yMax():
            fail(f"macro {name} outside the core")
    keep_out_hits = 0
    boxes = [inst.getBBox() for inst in macros]
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getName().startswith(FILL_PREFIXES):
            continue
        cell = inst.getBBox()
        for box in boxes:
            if cell.xMax() > box.xMin() - halo and cell.xMin() < box.xMax() + halo and cell.yMax() > box.yMin() - halo and cell.yMin() < box.yMax() + halo:
                keep_out_hits += 1
                break
    note(f"{len(macros)} macros checked; {keep_out_hits} cells within {HALO_UM} um of a macro")
    if keep_out_hits:
        fail(f"{keep_out_hits} cells inside the {HALO_UM} um keep-out around macros")


def check_routing_layers(block):
    tech = block.getTech()
    top = tech.findLayer(TOP_SIGNAL_LAYER).getRoutingLevel()
    above = 0
    for net in block.getNets():
        if net.isSpecial():
            continue
        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            kind = decoder.next()
            if kind == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > top:
                above += 1
                break
    if above:
        fail(f"{above} signal nets routed above {TOP_SIGNAL_LAYER}")
    note(f"signal routing checked against {TOP_SIGNAL_LAYER}")


def is_flop(master):
    return any(mterm.getSigType() == "CLOCK" or mterm.getName() == "CLK" for mterm in master.getMTerms()) and master.getName().startswith("sg13g2_") and "df" in master.getName()


def repeater_kind(inst):
    name = inst.getMaster().getName()
    if name.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
        return "buffer"
    if name.startswith("sg13g2_inv_"):
        return "inverter"
    return None


def clock_root(inst):
    # walk back from a register's clock pin through buffers, inverters and clock gates to a port
    iterm = inst.findITerm("CLK")
    seen = 0
    while iterm is not None and seen < 64:
        net = iterm.getNet()
        if net is None:
            return None
        for bterm in net.getBTerms():
            return bterm.getName()
        driver = None
        for other in net.getITerms():
            if other.isOutputSignal():
                driver = other
                break
        if driver is None:
            return None
        cell = driver.getInst()
        name = cell.getMaster().getName()
        iterm = cell.findITerm("CLK") if "lgcp" in name else cell.findITerm("A")
        seen += 1
    return None


def scan_loads(net):
    # repair puts buffers and inverter pairs into the chains
    scan_inputs = []
    ports = []
    pending = [(net, 0)]
    while pending:
        net, inversions = pending.pop()
        ports += [(bterm.getName(), inversions) for bterm in net.getBTerms() if bterm.getName().startswith("scan_out")]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            kind = repeater_kind(inst)
            if iterm.getMTerm().getName() == "SCD":
                scan_inputs.append((iterm, inversions))
            elif kind is not None:
                output = next((other for other in inst.getITerms() if other.isOutputSignal()), None)
                if output is not None and output.getNet() is not None:
                    pending.append((output.getNet(), inversions + (kind == "inverter")))
    return scan_inputs, ports


def check_scan(block, trace):
    # spare flip-flops stand on no chain until a metal-only change wires them
    flops = [inst for inst in block.getInsts() if is_flop(inst.getMaster())]
    spares = [inst for inst in flops if is_spare(inst)]
    flops = [inst for inst in flops if not is_spare(inst)]
    plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("sg13g2_sdf")]
    note(f"{len(flops)} flip-flops, {len(plain)} without scan, {len(spares)} spare flip-flops left out")
    if plain:
        fail(f"{len(plain)} flip-flops are not scan flip-flops (first: {plain[0]})")
    if not trace:
        return

    # first stages of the synchronizers, by the register name of sync_cell
    first_stages = {plain_name(inst) for inst in flops if ".stage1_q" in plain_name(inst)}
    note(f"{len(first_stages)} synchronizer first stages")
    if not first_stages:
        fail("no synchronizer first stage found by name (*.stage1_q)")

    on_chain = set()
    lengths = []
    for index in range(SCAN_CHAINS):
        port = block.findBTerm(f"scan_in[{index}]")
        if port is None or port.getNet() is None:
            fail(f"scan_in[{index}] missing or unconnected")
            continue
        net = port.getNet()
        domains = set()
        last = None
        length = 0
        inversions = 0
        while True:
            targets, outputs = scan_loads(net)
            if len(outputs) == 1 and not targets:
                if outputs[0][0] != f"scan_out[{index}]":
                    fail(f"chain {index} ends at {outputs[0][0]}")
                inversions += outputs[0][1]
                break
            if len(targets) != 1 or outputs:
                fail(f"chain {index} breaks after {length} flops ({len(targets)} scan inputs, {len(outputs)} outputs)")
                break
            inversions += targets[0][1]
            flop = targets[0][0].getInst()
            if flop.getName() in on_chain:
                fail(f"chain {index} loops at {flop.getName()}")
                break
            on_chain.add(flop.getName())
            domains.add(clock_root(flop))
            last = flop
            length += 1
            q_pin = flop.findITerm("Q")
            net = q_pin.getNet() if q_pin is not None else None
            if net is None:
                fail(f"chain {index} breaks at {flop.getName()}, whose Q is open")
                break
        lengths.append(length)
        if length == 0:
            fail(f"chain {index} is empty")
        wanted = {"cfg_clk"} if index == 0 else {"core_clk"}
        if domains and domains != wanted:
            fail(f"chain {index} holds clock domains {sorted(str(d) for d in domains)}, planned {sorted(wanted)}")
        if last is not None and plain_name(last) in first_stages:
            fail(f"chain {index} ends on a synchronizer's first stage ({plain_name(last)})")
        polarity = ", inverting" if inversions % 2 else ""
        note(f"chain {index}: {length} flops{polarity}, domains {sorted(str(d) for d in domains)}")
    if lengths:
        note(f"chains of {min(lengths)} to {max(lengths)} flops")
    missing = [inst.getName() for inst in flops if inst.getName() not in on_chain]
    if missing:
        fail(f"{len(missing)} scan flip-flops on no chain (first: {missing[0]})")


def main():
    args = parse_args()
    db, block = load(args)
    core = check_outline(block)
    if core is not None:
        check_utilization(block, core)
        check_pins(block, core)
        check_macros(block, core)
    if args.routed:
        check_routing_layers(block)
    check_scan(block, args.chains)
    if failures:
        print(f"FLOORPLAN CHECK FAIL: {len(failures)} misses")
        sys.exit(1)
    print("FLOORPLAN CHECK PASS")


main()
