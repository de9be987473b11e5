#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

import numpy

EPSILON_0 = 8.854187817e-12    # F/m
SPICE_SCALE = {"t": 1e12, "g": 1e9, "meg": 1e6, "k": 1e3, "m": 1e-3, "u": 1e-6, "n": 1e-9, "p": 1e-12, "f": 1e-15}
DECAP = re.compile(r"^sky130_fd_sc_hd__decap_\d+$")
NO_POWER = re.compile(r"__(fill_\d+|tapvpwrvgnd_\d+)$")
CLOCK = re.compile(r"__(clkbuf|clkinv|clkdlybuf|dlclkp|sdlclkp)")


class CheckError(Exception):
    pass


def read_text(path, what):
    if not os.path.isfile(path):
        raise CheckError(f"{what} {path} is missing")
    with open(path) as file:
        return file.read()


def spice_value(text, where):
    match = re.fullmatch(r"([-+]?[0-9.]+(?:e[-+]?\d+)?)(meg|[tgkmunpf])?", text.lower())
    if not match:
        raise CheckError(f"{where}: cannot read the value '{text}'")
    return float(match.group(1)) * SPICE_SCALE.get(match.group(2) or "", 1.0)


def joined_lines(text):
    lines = []
    for line in text.splitlines():
        if line.startswith("+") and lines:
            lines[-1] += " " + line[1:]
        else:
            lines.append(line)
    return lines


# LEF
def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        for number, line in enumerate(read_text(path, "LEF").splitlines(), 1):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
                masters[name] = {"block": False, "size": None}
            elif name and words[:1] == ["CLASS"]:
                masters[name]["block"] = words[1] == "BLOCK"
            elif name and words[:1] == ["SIZE"]:
                try:
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    raise CheckError(f"{path}:{number}: cannot read the size of {name}")
            elif words[:1] == ["END"] and words[1:2] == [name]:
                name = None
    missing = [name for name, master in masters.items() if master["size"] is None]
    if missing:
        raise CheckError(f"LEF gives no size for {', '.join(missing[:5])}")
    return masters


# DEF
def read_def(path):
    text = read_text(path, "DEF")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    if not units:
        raise CheckError(f"{path}: no UNITS line")
    dbu = float(units.group(1))
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, step = int(match.group(2)), int(match.group(3)), int(match.group(4)), int(match.group(6))
        rows.append((x / dbu, y / dbu, (x + count * step) / dbu))
    if not rows:
        raise CheckError(f"{path}: no ROW lines")

    section = re.search(r"^COMPONENTS (\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise CheckError(f"{path}: no COMPONENTS section")
    components = []
    for statement in section.group(2).split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not match:
            raise CheckError(f"{path}: cannot read the component '{statement[:100]}'")
        name = re.sub(r"\\(.)", r"\1", match.group(1))
        components.append((name, match.group(2), int(match.group(3)) / dbu, int(match.group(4)) / dbu, match.group(5)))
    if len(components) != int(section.group(1)):
        raise CheckError(f"{path}: {len(components)} components read, {section.group(1)} declared")

    blockages = []
    section = re.search(r"^BLOCKAGES \d+\s*;(.*?)^END BLOCKAGES", text, re.M | re.S)
    for statement in (section.group(1).split(";") if section else []):
        statement = " ".join(statement.split())
        if not statement.startswith("- PLACEMENT") or "+ SOFT" in statement or "+ PARTIAL" in statement:
            continue
        match = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        if not match:
            raise CheckError(f"{path}: cannot read the blockage '{statement[:100]}'")
        blockages.append(tuple(int(value) / dbu for value in match.groups()))
    return rows, components, blockages


# POWER BY INSTANCE
def read_power(path):
    lines = read_text(path, "power report").splitlines()
    columns = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    if not lines or lines[0].split("\t") != columns:
        raise CheckError(f"{path}: the header is not {' '.join(columns)}")
    power = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise CheckError(f"{path}:{number}: {len(fields)} fields, not {len(columns)}")
        try:
            internal, switching = float(fields[2]), float(fields[3])
        except ValueError:
            raise CheckError(f"{path}:{number}: cannot read the power of {fields[0]}")
        power[fields[0]] = (fields[1], internal + switching)
    return power


# DECAP GATE CAPACITANCE
# A decap master's gate capacitance sums its transistors from the kit's cell netlist, each with the
# gate oxide of the model bin that holds its length and width. The cell netlist gives sizes in
# micrometres (870000u for 0.87 um).
def read_models(path):
    lines = joined_lines(read_text(path, "device models"))
    device_models = {}
    bins = {}
    current = None
    for line in lines:
        words = line.split()
        if words[:1] == [".subckt"]:
            current = words[1]
        elif words[:1] == [".ends"]:
            current = None
        elif current and words and words[0].lower().startswith("m") and len(words) > 5:
            device_models[current] = words[5]
        match = re.match(r"\.model\s+(\S+)\.(\d+)\s+[np]mos\s+(.*)", line, re.I)
        if match:
            values = dict((key.lower(), value) for key, value in re.findall(r"(\w+)\s*=\s*([-+0-9.eE]+)", match.group(3)))
            bins.setdefault(match.group(1), []).append(values)
    return device_models, bins


def oxide_capacitance(device, length, width, device_models, bins, models_path):
    if device not in device_models or device_models[device] not in bins:
        raise CheckError(f"{models_path}: no model for {device}")
    length_m, width_m = length * 1e-6, width * 1e-6
    for values in bins[device_models[device]]:
        try:
            inside = (float(values["lmin"]) * (1 - 1e-6) <= length_m < float(values["lmax"]) * (1 - 1e-6)
                      and float(values["wmin"]) * (1 - 1e-6) <= width_m < float(values["wmax"]) * (1 - 1e-6))
        except KeyError:
            continue
        if inside:
            if "toxe" not in values:
                raise CheckError(f"{models_path}: the bin of {device} at L={length} W={width} um gives no toxe")
            return float(values.get("epsrox", 3.9)) * EPSILON_0 / float(values["toxe"])
    raise CheckError(f"{models_path}: no bin of {device} holds L={length} W={width} um")


def decap_capacitance(masters, cells_path, models_path):
    text = joined_lines(read_text(cells_path, "cell netlist"))
    device_models, bins = read_models(models_path)
    figures = {}
    current = None
    for line in text:
        words = line.split()
        if words[:1] == [".subckt"]:
            current = words[1] if words[1] in masters else None
            if current:
                figures[current] = {"gate_um2": 0.0, "farad": 0.0, "devices": []}
        elif words[:1] == [".ends"]:
            current = None
        elif current and words and words[0].upper().startswith("X"):
            sizes = dict(word.lower().split("=", 1) for word in words if "=" in word)
            if "w" not in sizes or "l" not in sizes:
                raise CheckError(f"{cells_path}: {current} {words[0]} has no W or L")
            width = spice_value(sizes["w"], f"{cells_path}: {current}")
            length = spice_value(sizes["l"], f"{cells_path}: {current}")
            device = words[5]
            cox = oxide_capacitance(device, length, width, device_models, bins, models_path)
            figures[current]["gate_um2"] += width * length
            figures[current]["farad"] += cox * width * length * 1e-12
            figures[current]["devices"].append((device, width, length, cox))
    missing = sorted(set(masters) - set(figures))
    if missing:
        raise CheckError(f"{cells_path}: no netlist for {', '.join(missing)}")
    return figures


# WINDOWS
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", ""))
    parser.add_argument("--window", type=float, default=200.0)
    parser.add_argument("--macro-halo", type=float, default=2.0)
    parser.add_argument("--voltage", type=float, default=1.8)
    parser.add_argument("--frequency", type=float, default=83.33e6)
    parser.add_argument("--target", type=float, default=10.0)
    args = parser.parse_args()
    if not args.pdk_root:
        raise CheckError("PDK_ROOT is not set")
    cells_path = os.path.join(args.pdk_root, "sky130A/libs.ref/sky130_fd_sc_hd/spice/sky130_fd_sc_hd.spice")
    models_path = os.path.join(args.pdk_root, "sky130A/libs.tech/combined/continuous/models_fet.spice")

    masters = read_lef(args.lef)
    rows, components, blockages = read_def(args.def_file)
    power = read_power(args.power)

    decap_masters = sorted((master for master in masters if DECAP.match(master)), key=lambda name: int(name.split("_")[-1]))
    unknown = sorted({master for _, master, *_ in components if master not in masters})
    if unknown:
        raise CheckError(f"no LEF for {', '.join(unknown[:5])}")
    decap = decap_capacitance(decap_masters, cells_path, models_path)

    # The logic region is the core less the macros with their halo and the hard blockages.
    x0 = min(row[0] for row in rows)
    y0 = min(row[1] for row in rows)
    x1 = max(row[2] for row in rows)
    row_height = min(size[1] for size in (master["size"] for master in masters.values() if not master["block"]))
    y1 = max(row[1] for row in rows) + row_height
    resolution = 1.0
    columns = int(math.ceil((x1 - x0) / resolution))
    lines = int(math.ceil((y1 - y0) / resolution))
    region = numpy.ones((lines, columns), dtype=bool)

    def clear(box):
        bx0, by0, bx1, by1 = box
        i0 = max(0, int(math.floor((bx0 - x0) / resolution)))
        i1 = min(columns, int(math.ceil((bx1 - x0) / resolution)))
        j0 = max(0, int(math.floor((by0 - y0) / resolution)))
        j1 = min(lines, int(math.ceil((by1 - y0) / resolution)))
        if i1 > i0 and j1 > j0:
            region[j0:j1, i0:i1] = False

    for box in blockages:
        clear(box)
    for name, master, x, y, orient in components:
        if masters[master]["block"]:
            width, height = masters[master]["size"]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            halo = args.macro_halo
            clear((x - halo, y - halo, x + width + halo, y + height + halo))

    across = max(1, round((x1 - x0) / args.window))
    up = max(1, round((y1 - y0) / args.window))
    step_x = (x1 - x0) / across
    step_y = (y1 - y0) / up
    windows = {}
    for i in range(across):
        for j in range(up):
            cut = region[int(j * step_y / resolution):int((j + 1) * step_y / resolution),
                         int(i * step_x / resolution):int((i + 1) * step_x / resolution)]
            windows[(i, j)] = {"region": float(cut.sum()) * resolution ** 2, "logic_area": 0.0, "switched": 0.0,
                               "clock": 0.0, "decap": 0.0, "decap_area": 0.0, "fill_area": 0.0}

    # Each cell counts in the window that holds its centre.
    scale = args.voltage ** 2 * args.frequency
    seen = set()
    missing = []
    totals = {"logic": [0, 0.0], "decap": [0, 0.0], "fill": [0, 0.0]}
    for name, master, x, y, orient in components:
        if masters[master]["block"]:
            seen.add(name)
            continue
        width, height = masters[master]["size"]
        i = min(across - 1, max(0, int((x + width / 2 - x0) / step_x)))
        j = min(up - 1, max(0, int((y + height / 2 - y0) / step_y)))
        window = windows[(i, j)]
        if DECAP.match(master):
            window["decap"] += decap[master]["farad"]
            window["decap_area"] += width * height
            totals["decap"][0] += 1
            totals["decap"][1] += width * height
        elif NO_POWER.search(master):
            window["fill_area"] += width * height
            totals["fill"][0] += 1
            totals["fill"][1] += width * height
        else:
            seen.add(name)
            if name not in power:
                missing.append(name)
                continue
            switched = power[name][1] / scale
            window["logic_area"] += width * height
            window["switched"] += switched
            if CLOCK.search(master):
                window["clock"] += switched
            totals["logic"][0] += 1
            totals["logic"][1] += width * height
    if missing:
        raise CheckError(f"{args.power}: no line for {len(missing)} cells of the layout, such as {', '.join(missing[:3])}")
    stale = [name for name, (master, _) in power.items() if name not in seen
             and not DECAP.match(master) and not NO_POWER.search(master)]
    if stale:
        raise CheckError(f"{args.power}: {len(stale)} cells are not in the layout, such as {', '.join(stale[:3])}")

    # TABLE
    print("Decap gate capacitance by master (gate oxide of the model bin)")
    print(f"{'master':28s} {'devices (W x L um, Cox fF/um2)':58s} {'gate um2':>9s} {'fF':>7s}")
    for master in decap_masters:
        devices = ", ".join(f"{device.split('__')[-1]} {width:.2f}x{length:.2f} {cox * 1e3:.3f}"
                            for device, width, length, cox in decap[master]["devices"])
        print(f"{master:28s} {devices:58s} {decap[master]['gate_um2']:9.2f} {decap[master]['farad'] * 1e15:7.2f}")
    print()
    print(f"Windows of {step_x:.0f} x {step_y:.0f} um over the logic region, V = {args.voltage} V, "
          f"f = {args.frequency / 1e6:.2f} MHz, target {args.target:.0f}x")
    print(f"{'window':8s} {'x um':>11s} {'y um':>11s} {'region um2':>10s} {'logic':>6s} {'decap':>6s} "
          f"{'switched pF':>11s} {'decap pF':>9s} {'ratio':>7s}")
    short = []
    checked = 0
    for (i, j), window in sorted(windows.items(), key=lambda item: (item[0][1], item[0][0])):
        label = f"c{i}r{j}"
        place = (f"{x0 + i * step_x:5.0f}-{x0 + (i + 1) * step_x:<5.0f}", f"{y0 + j * step_y:5.0f}-{y0 + (j + 1) * step_y:<5.0f}")
        if window["region"] < 0.05 * step_x * step_y:
            print(f"{label:8s} {place[0]:>11s} {place[1]:>11s} {window['region']:10.0f}  no logic region")
            continue
        checked += 1
        switched = window["switched"] * 1e12
        capacitance = window["decap"] * 1e12
        ratio = capacitance / switched if switched > 0 else math.inf
        fraction = window["logic_area"] / window["region"]
        decap_fraction = window["decap_area"] / window["region"]
        shown = f"{ratio:7.1f}" if ratio < 1000 else "  >1000"
        print(f"{label:8s} {place[0]:>11s} {place[1]:>11s} {window['region']:10.0f} {fraction:6.3f} {decap_fraction:6.3f} "
              f"{switched:11.3f} {capacitance:9.3f} {shown}")
        if ratio < args.target:
            causes = []
            if window["decap_area"] == 0:
                causes.append("no decap in the window")
            if fraction > 0.55:
                causes.append(f"logic fills {fraction:.2f} of the region")
            if window["clock"] > 0.4 * window["switched"]:
                causes.append(f"clock cells switch {100 * window['clock'] / window['switched']:.0f}% of it")
            if window["fill_area"] > 0.05 * window["region"]:
                causes.append(f"{window['fill_area']:.0f} um2 left to filler")
            short.append((label, ratio, switched, capacitance, causes))

    total_switched = sum(window["switched"] for window in windows.values()) * 1e12
    total_decap = sum(window["decap"] for window in windows.values()) * 1e12
    print()
    print(f"logic cells {totals['logic'][0]}, {totals['logic'][1]:.0f} um2, switched {total_switched:.1f} pF per cycle")
    print(f"decap cells {totals['decap'][0]}, {totals['decap'][1]:.0f} um2, {total_decap:.1f} pF")
    print(f"filler and tap cells {totals['fill'][0]}, {totals['fill'][1]:.0f} um2")
    print(f"ratio over the logic region {total_decap / total_switched if total_switched else math.inf:.1f}")
    if short:
        print()
        for label, ratio, switched, capacitance, causes in short:
            print(f"FAIL {label}: decap {capacitance:.3f} pF against {switched:.3f} pF switched, "
                  f"{ratio:.1f}x ({'; '.join(causes) or 'too little decap for its switching'})")
        print(f"FAIL decap check: {len(short)} of {checked} windows under {args.target:.0f}x")
        return 1
    print(f"PASS decap check: all {checked} windows at {args.target:.0f}x or more")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL decap check cannot run: {error}")
        sys.exit(2)
