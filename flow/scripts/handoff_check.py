#!/usr/bin/env python3
"""Readback of the hand-off views with the tools that use them at the top."""
import argparse
import json
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from check_common import CheckError, edited_copy, main, need, result, run  # noqa: E402
from handoff_manifest import sha256  # noqa: E402

SCRIPTS = Path(__file__).resolve().parent
MODES = ["func", "shift"]

# An output register port and an input port of each clock
PORTS = [("clk_sys", "mesh0_tx_valid", "output"), ("clk_sys", "mesh0_rx_valid", "input"),
         ("clk_fab", "fab0_rsp_valid", "output"), ("clk_fab", "fab0_req_valid", "input"),
         ("clk_reg", "reg_rdata[0]", "output"), ("clk_reg", "reg_wdata[0]", "input")]

# Model against netlist, in ps. On the ECO database eco-s9-results, setup and
# hold agreed within 0.01 ps at the slow, fast and typical corners, since both
# come from the same paths, and clock-to-output within 0.48 ps at the SDC's
# 10 fF, where the model interpolates its load table. 2 ps is four times that.
TOLERANCE_PS = 2.0

# East block's inputs driven by the west block, for paths through both models
LINKS = ["mesh0_rx_valid", "mesh0_rx_data[0]", "mesh0_rx_head[3]"]

PROBE = re.compile(r"^PROBE (\w+) (\S+) (setup|hold|clock_to_output|clock_to_output_min) (rise|fall) "
                   r"(?:none|(-?[\d.]+) (\S+))$")
ANNOTATION = re.compile(r"^ANNOTATION (\w+) (\w+) unannotated (\d+) loaded (\d+) partial (\d+)$")
WORST = re.compile(r"^WORST (\w+) (\w+) setup (-?[\d.]+) hold (-?[\d.]+) setup_tns (-?[\d.]+) hold_tns (-?[\d.]+)$")
TOP_RECORDS = {
    "MASTER": re.compile(r"^MASTER (\S+) (\S+) ([\d.]+) ([\d.]+)$"),
    "PIN": re.compile(r"^PIN (\S+) (INPUT|OUTPUT|INOUT) (SIGNAL|POWER|GROUND|CLOCK) (\S+) (\S+) (\d+)$"),
    "PAD": re.compile(r"^PAD (\S+) (\S+) ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)$"),
    "OBS": re.compile(r"^OBS (\S+) ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)$"),
    "LIBPIN": re.compile(r"^LIBPIN u_west/(\S+) (input|output)$"),
    "CHAIN": re.compile(r"^CHAIN (\w+) (\S+) (?:none|(\S+) (\S+) (-?[\d.]+))$"),
    "PROBE": PROBE,
}


# Netlist


def netlist_ports(netlist):
    """{bit name: direction} and {bus: (high, low)} of the netlist's top module."""
    text = need(netlist).read_text()
    header = re.search(r"^module sabie_fca\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not header:
        raise CheckError(f"no module sabie_fca in {netlist}")
    bits, ranges = {}, {}
    for direction, high, low, name in re.findall(r"^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;",
                                                 header.group(2), re.M):
        if not high:
            bits[name] = direction
            continue
        ranges[name] = (int(high), int(low))
        for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
            bits[f"{name}[{index}]"] = direction
    if len(bits) < 100:
        raise CheckError(f"only {len(bits)} ports read from {netlist}")
    return bits, ranges


# Liberty

LIBERTY_TOKEN = re.compile(r'(\s+|/\*.*?\*/|\\\n)|("(?:[^"\\]|\\.)*")|([^\s(){}:;,"]+)|([(){}:;,])', re.S)


class Group:
    def __init__(self, name, arguments):
        self.name, self.arguments = name, arguments
        self.attributes, self.groups = {}, []

    def children(self, name):
        return [group for group in self.groups if group.name == name]


def liberty_tokens(text, path):
    tokens, position, line = [], 0, 1
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise CheckError(f"unparsed text at line {line} of {path}")
        if match.group(1):
            line += match.group(0).count("\n")
        else:
            tokens.append((match.group(0).strip('"') if match.group(2) else match.group(0), line))
        position = match.end()
    return tokens


def parse_liberty(path):
    """The library group. Every statement must be an attribute, a complex attribute or a group."""
    tokens = liberty_tokens(need(path).read_text(), path)
    root = Group("", [])
    stack, index = [root], 0

    def fail(at):
        raise CheckError(f"unparsed Liberty statement at line {tokens[min(at, len(tokens) - 1)][1]} of {path}")

    while index < len(tokens):
        word, _ = tokens[index]
        if word == "}":
            if len(stack) == 1:
                fail(index)
            stack.pop()
            index += 1
            continue
        following = tokens[index + 1][0] if index + 1 < len(tokens) else ""
        if following == ":":
            if index + 3 >= len(tokens) or tokens[index + 3][0] != ";":
                fail(index)
            stack[-1].attributes[word] = tokens[index + 2][0]
            index += 4
        elif following == "(":
            close = index + 2
            arguments = []
            while close < len(tokens) and tokens[close][0] != ")":
                if tokens[close][0] != ",":
                    arguments.append(tokens[close][0])
                close += 1
            end = tokens[close + 1][0] if close + 1 < len(tokens) else ""
            if end == ";":
                stack[-1].attributes[word] = arguments
                index = close + 2
            elif end == "{":
                group = Group(word, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                index = close + 2
            else:
                fail(index)
        else:
            fail(index)
    if len(stack) != 1 or len(root.groups) != 1 or root.groups[0].name != "library":
        raise CheckError(f"{path} is not one closed library group")
    return root.groups[0]


def model_pins(library, path):
    """{pin: group} and {supply pin: type} of the cell sabie_fca, with the library's units checked."""
    if library.attributes.get("time_unit") != "1ps" or library.attributes.get("capacitive_load_unit") != ["1", "fF"]:
        raise CheckError(f"{path} is not in ps and fF")
    cells = library.children("cell")
    if len(cells) != 1 or cells[0].arguments != ["sabie_fca"]:
        raise CheckError(f"{path} holds no single cell sabie_fca")
    pins = {}
    for group in cells[0].groups:
        for pin in group.children("pin") if group.name == "bus" else [group] if group.name == "pin" else []:
            pins[pin.arguments[0]] = pin
    if not pins:
        raise CheckError(f"no pins in {path}")
    supplies = {group.arguments[0]: group.attributes.get("pg_type") for group in cells[0].children("pg_pin")}
    return pins, supplies


def has_arc(pin, clock, timing_type):
    return any(timing.attributes.get("related_pin") == clock and timing.attributes.get("timing_type") == timing_type
               for timing in pin.children("timing"))


# Top with two blocks

def top_source(ports, ranges):
    """Two blocks side by side: west's mesh1 link to east's mesh0, the clocks shared, every other pin a top port."""
    directions = {re.sub(r"\[\d+\]$", "", bit): direction for bit, direction in ports.items()}
    span = {name: f"[{ranges[name][0]}:{ranges[name][1]}] " if name in ranges else "" for name in directions}
    linked = {}
    wires = []
    for name, direction in sorted(directions.items()):
        match = re.match(r"^mesh1_(tx|rx)_(\w+)$", name)
        if not match:
            continue
        partner = f"mesh0_{'rx' if match.group(1) == 'tx' else 'tx'}_{match.group(2)}"
        if directions.get(partner, direction) != direction and span[partner] == span[name]:
            wire = f"link_{match.group(1)}_{match.group(2)}"
            wires.append(f"  wire {span[name]}{wire};")
            linked[("west", name)] = wire
            linked[("east", partner)] = wire
    if len(linked) < 20:
        raise CheckError("the blocks' mesh ports did not pair up")
    declarations, instances = [], {"west": [], "east": []}
    for name, direction in sorted(directions.items()):
        if name.startswith("clk_"):
            declarations.append(f"  input {name};")
        for side in ("west", "east"):
            net = name if name.startswith("clk_") else linked.get((side, name), f"{side}_{name}")
            if net == f"{side}_{name}":
                declarations.append(f"  {direction} {span[name]}{net};")
            instances[side].append(f"    .{name}({net})")
    port_names = [re.search(r"(\w+);$", line).group(1) for line in declarations]
    lines = [f"module handoff_top ({', '.join(port_names)});", *declarations, *wires, ""]
    for side in ("west", "east"):
        lines += [f"  sabie_fca u_{side} (", ",\n".join(instances[side]), "  );", ""]
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def read_records(path, patterns):
    records = {name: [] for name in patterns}
    for line in need(path).read_text().splitlines():
        if not line.strip():
            continue
        kind = line.split()[0]
        match = patterns[kind].match(line) if kind in patterns else None
        if not match:
            raise CheckError(f"unparsed line in {path}: {line}")
        records[kind].append(match.groups())
    return records


def tool_warnings(log):
    return [line for line in Path(log).read_text(errors="replace").splitlines()
            if re.search(r"\[(WARNING|ERROR) ", line) or line.startswith(("Warning:", "Error:"))]


def check():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--corners", nargs="+", help="corners to read back (default: all in the manifest)")
    parser.add_argument("--edit", action="append", default=[], metavar="VIEW=SED",
                        help="read back a copy of VIEW edited by the sed script SED")
    args = parser.parse_args()
    handoff, work = Path(args.handoff), Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    passed = True

    # Files against the manifest
    manifest = json.loads(need(handoff / "sabie_fca_manifest.json").read_text())
    files = {name: need(handoff / name) for name in manifest["views"]}
    for item in args.edit:
        name, script = item.split("=", 1)
        if name not in files:
            raise CheckError(f"{name} is no hand-off view")
        files[name] = edited_copy(files[name], script, work / "edited")
        print(f"handoff_check: {name} read from {files[name]}, edited by {script}")
    changed = [name for name, path in files.items()
               if path.parent == handoff and sha256(path) != manifest["views"][name]["sha256"]]
    passed &= result("handoff.digests", not changed, f"{len(files) - len(changed)}/{len(files)}",
                     "all as in the manifest")
    corners = args.corners or list(manifest["corners"])
    for corner in corners:
        if corner not in manifest["corners"]:
            raise CheckError(f"no corner {corner} in the manifest")
    ports, ranges = netlist_ports(files["sabie_fca.v"])

    # Syntax, pins and named arcs of the Liberty models
    for corner in corners:
        name = manifest["corners"][corner]["model"]
        pins, supplies = model_pins(parse_liberty(files[name]), files[name])
        passed &= result(f"handoff.liberty_supplies.{corner}",
                         supplies == {"VDD": "primary_power", "VSS": "primary_ground"},
                         " ".join(f"{pin}:{kind}" for pin, kind in sorted(supplies.items())) or "none",
                         "VDD primary_power, VSS primary_ground")
        directions = {pin: group.attributes.get("direction") for pin, group in pins.items()}
        missing = sorted(set(ports) - set(directions))
        extra = sorted(set(directions) - set(ports))
        wrong = sorted(pin for pin in set(ports) & set(directions) if directions[pin] != ports[pin])
        passed &= result(f"handoff.liberty_pins.{corner}", not (missing or extra or wrong),
                         f"{len(ports) - len(missing)}/{len(ports)} pins, {len(extra)} extra, {len(wrong)} "
                         f"turned", "every netlist port")
        arcs = [port for clock, port, direction in PORTS
                if not has_arc(pins.get(port, Group("", [])), clock,
                               "setup_rising" if direction == "input" else "rising_edge")]
        passed &= result(f"handoff.liberty_arcs.{corner}", not arcs,
                         f"{len(PORTS) - len(arcs)}/{len(PORTS)}" + (f" ({' '.join(arcs)} missing)" if arcs else ""),
                         "named ports with their arc")

    # The named outputs' loads come from the SDC, as the top would give them
    sdc = need(files["sabie_fca_func.sdc"]).read_text()
    probes = []
    for clock, port, direction in PORTS:
        load = "0"
        if direction == "output":
            match = re.search(rf"^set_load -pin_load (\S+) \[get_ports \{{{re.escape(port)}\}}\]$", sdc, re.M)
            if not match:
                raise CheckError(f"no load on {port} in {files['sabie_fca_func.sdc']}")
            load = match.group(1)
        probes += [clock, port, direction, load]

    # LEF and Liberty in a top with two blocks
    top = work / "handoff_top.v"
    top.write_text(top_source(ports, ranges))
    environment = {**os.environ, "FCA_CHECK_TECH_LEF": str(need(manifest["kit"]["tech_lef"])),
                   "FCA_CHECK_LEF": str(files["sabie_fca.lef"]), "FCA_CHECK_TOP": str(top),
                   "FCA_CHECK_MODELS": " ".join(f"{corner} {files[manifest['corners'][corner]['model']]}"
                                                for corner in corners),
                   "FCA_CHECK_SDC": str(files["sabie_fca_func.sdc"]), "FCA_CHECK_LINKS": " ".join(LINKS),
                   "FCA_CHECK_PORTS": " ".join(probes), "FCA_CHECK_OUT": str(work / "top.txt")}
    run(["openroad", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit",
         str(SCRIPTS / "handoff_check_top.tcl")], work / "top.log", 1800, env=environment)
    records = read_records(work / "top.txt", TOP_RECORDS)
    warnings = tool_warnings(work / "top.log")
    passed &= result("handoff.top_read", not warnings, f"{len(warnings)} warnings", "none")
    for line in warnings[:20]:
        print(f"  {line}")

    # Pins of the abstract
    if len(records["MASTER"]) != 1:
        raise CheckError("the top saw no master sabie_fca")
    _, kind, width, height = records["MASTER"][0]
    lef_pins = {name: (io, signal, layers, sides) for name, io, signal, layers, sides, _ in records["PIN"]}
    signal_pins = {name: pin for name, pin in lef_pins.items() if pin[1] in ("SIGNAL", "CLOCK")}
    missing = sorted(set(ports) - set(signal_pins))
    extra = sorted(set(signal_pins) - set(ports))
    turned = sorted(name for name in set(ports) & set(signal_pins) if signal_pins[name][0].lower() != ports[name])
    misplaced = sorted(name for name, pin in signal_pins.items() if "," in pin[3] or pin[3] == "inside")
    passed &= result("handoff.lef_pins", kind == "BLOCK" and not (missing or extra or turned or misplaced),
                     f"{len(ports) - len(missing)}/{len(ports)} pins, {len(extra)} extra, {len(turned)} turned, "
                     f"{len(misplaced)} off the edge", "every netlist port on one edge")
    for name in missing[:10] + extra[:10]:
        print(f"  pin {name} {'missing from' if name in missing else 'only in'} the LEF")
    sides = {}
    for name, pin in signal_pins.items():
        key = f"{pin[3]} {pin[2]}"
        sides[key] = sides.get(key, 0) + 1
    print("handoff_check: LEF signal pins by edge and layer: "
          + ", ".join(f"{key} {count}" for key, count in sorted(sides.items())))
    supply_uses = {"VDD": "POWER", "VSS": "GROUND"}
    supplies_ok = all(lef_pins.get(name, ("", "", "", ""))[1] == use and lef_pins[name][2] == "M9"
                      for name, use in supply_uses.items())
    pads = [(float(x0), float(y0), float(x1), float(y1)) for _, layer, x0, y0, x1, y1 in records["PAD"]]
    passed &= result("handoff.lef_supplies", supplies_ok and len(pads) > 0,
                     f"{' '.join(name for name in supply_uses if name in lef_pins)}, {len(pads)} M9 shapes",
                     "VDD and VSS on M9")

    # GDS on the abstract's outline. The fakeram macros have no layout in the
    # kit, so their cells are empty.
    import klayout.db
    layout = klayout.db.Layout()
    layout.read(str(files["sabie_fca.gds"]))
    tops = layout.top_cells()
    box = tops[0].dbbox() if len(tops) == 1 else klayout.db.DBox()
    on_outline = all(abs(ours - theirs) < 0.001 for ours, theirs in
                     zip((box.left, box.bottom, box.right, box.top), (0.0, 0.0, float(width), float(height))))
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    passed &= result("handoff.gds", [cell.name for cell in tops] == ["sabie_fca"] and on_outline
                     and set(empty) <= {"fakeram_256x128", "fakeram7_64x256"},
                     f"top {' '.join(cell.name for cell in tops)}, {box.width():.3f} x {box.height():.3f} um, "
                     f"empty {' '.join(empty) or 'none'}", "one top cell sabie_fca on the LEF outline")

    # Obstructions over the whole outline on M1 to M8, and on M9 apart from the pads
    outline = (0.0, 0.0, float(width), float(height))
    covered = {layer for layer, *box in records["OBS"]
               if tuple(float(value) for value in box) == outline}
    short = [f"M{index}" for index in range(1, 9) if f"M{index}" not in covered]
    over_pads = sum(1 for layer, *box in records["OBS"] if layer == "M9" for pad in pads
                    if min(float(box[2]), pad[2]) > max(float(box[0]), pad[0])
                    and min(float(box[3]), pad[3]) > max(float(box[1]), pad[1]))
    m9 = sum(1 for layer, *_ in records["OBS"] if layer == "M9")
    passed &= result("handoff.lef_obstructions", not short and m9 > 0 and not over_pads,
                     f"outline covered on {8 - len(short)}/8 of M1 to M8, {m9} M9 shapes, {over_pads} over pads",
                     "M1 to M8 whole, M9 clear of the pads")

    # Pins of a linked block, from its Liberty cell
    linked = {name: direction for name, direction in records["LIBPIN"]}
    unlinked = sorted(set(ports) - set(linked)) + sorted(set(linked) - set(ports))
    passed &= result("handoff.top_link", not unlinked and all(linked[name] == ports[name] for name in linked
                                                              if name in ports),
                     f"{len(linked)} pins, {len(unlinked)} differ", "every netlist port")

    # Paths through both blocks' arcs
    chains = {(corner, pin): rest for corner, pin, *rest in records["CHAIN"]}
    broken = [f"{corner}:{pin}" for corner in corners for pin in LINKS
              if (corner, pin) not in chains or chains[corner, pin][0] is None
              or not chains[corner, pin][0].startswith("u_west/") or chains[corner, pin][1] != f"u_east/{pin}"]
    for (corner, pin), (start, end, slack) in sorted(chains.items()):
        if start:
            print(f"handoff_check: {corner} {start} to {end} slack {float(slack):.1f} ps")
    passed &= result("handoff.top_paths", not broken, f"{len(LINKS) * len(corners) - len(broken)}/"
                     f"{len(LINKS) * len(corners)}" + (f" ({' '.join(broken)} missing)" if broken else ""),
                     "west clock-to-output into east setup")

    # Netlist, SPEF and SDC in OpenSTA, a session per corner and task
    netlist = {}
    for corner in corners:
        liberty = " ".join(str(need(path)) for path in manifest["corners"][corner]["liberty"])
        tasks = [("timing", mode) for mode in MODES] + [("probe", "func")]
        for task, mode in tasks:
            stem = f"sta_{corner}_{task}_{mode}"
            environment = {**os.environ, "FCA_CHECK_LIBERTY": liberty, "FCA_CHECK_NETLIST": str(files["sabie_fca.v"]),
                           "FCA_CHECK_SPEF": str(files[manifest["corners"][corner]["spef"]]),
                           "FCA_CHECK_SDC": str(files[manifest["modes"][mode]]), "FCA_CHECK_CORNER": corner,
                           "FCA_CHECK_MODE": mode, "FCA_CHECK_TASK": task, "FCA_CHECK_PORTS": " ".join(probes),
                           "FCA_CHECK_OUT": str(work / f"{stem}.txt")}
            run(["sta", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit",
                 str(SCRIPTS / "handoff_check_sta.tcl")], work / f"{stem}.log", 3600, env=environment)
            found = read_records(work / f"{stem}.txt", {"WORST": WORST, "ANNOTATION": ANNOTATION, "PROBE": PROBE})
            if task == "timing":
                if len(found["WORST"]) != 1 or len(found["ANNOTATION"]) != 1:
                    raise CheckError(f"no worst slack or annotation in {work / stem}.txt")
                _, _, unannotated, loaded, partial = found["ANNOTATION"][0]
                passed &= result(f"handoff.spef.{corner}.{mode}", int(loaded) + int(partial) == 0,
                                 f"{loaded} loaded drivers without parasitics ({unannotated} in all), "
                                 f"{partial} partly annotated", "0")
                _, _, setup, hold, setup_tns, hold_tns = found["WORST"][0]
                print(f"handoff_check: netlist {corner} {mode}: worst setup {float(setup):+.1f} ps "
                      f"(TNS {float(setup_tns):.1f}), worst hold {float(hold):+.1f} ps (TNS {float(hold_tns):.1f})")
            for _, port, kind, edge, value, point in found["PROBE"]:
                netlist[corner, port, kind, edge] = (value, point)

    # The model's figures on the named ports against the netlist's
    model = {(corner, port, kind, edge): (value, point) for corner, port, kind, edge, value, point in records["PROBE"]}
    for corner in corners:
        for clock, port, direction in PORTS:
            kinds = ["setup", "hold"] if direction == "input" else ["clock_to_output"]
            for kind in kinds:
                worst = 0.0
                figures = []
                for edge in ("rise", "fall"):
                    ours, theirs = model.get((corner, port, kind, edge)), netlist.get((corner, port, kind, edge))
                    if ours is None or theirs is None:
                        raise CheckError(f"no {kind} {edge} figure for {port} at {corner}")
                    if ours[0] is None and theirs[0] is None:
                        continue
                    if ours[0] is None or theirs[0] is None:
                        worst = float("inf")
                        figures.append(f"{edge} only in the {'netlist' if ours[0] is None else 'model'}")
                        continue
                    difference = float(ours[0]) - float(theirs[0])
                    worst = max(worst, abs(difference))
                    figures.append(f"{edge} {float(ours[0]):.1f}/{float(theirs[0]):.1f}")
                passed &= result(f"handoff.model.{corner}.{port}.{kind}", worst <= TOLERANCE_PS,
                                 f"{worst:.2f}ps (model/netlist {', '.join(figures)})", f"<={TOLERANCE_PS:g}ps")
            if direction == "output":
                for edge in ("rise", "fall"):
                    low = netlist.get((corner, port, "clock_to_output_min", edge), (None, None))[0]
                    high = model.get((corner, port, "clock_to_output_min", edge), (None, None))[0]
                    if low is not None and high is not None:
                        print(f"handoff_check: {corner} {port} {edge} earliest clock-to-output {float(low):.1f} ps "
                              f"in the netlist, {float(high):.1f} ps in the model")
    return passed


if __name__ == "__main__":
    main("handoff_check", "views read back", check)
