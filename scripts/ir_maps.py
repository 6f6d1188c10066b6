#!/usr/bin/env python3
# Static IR maps and the combined drop
import argparse
import json
import re
import struct
import sys
import tomllib
import zlib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from signoff_inputs import layout_defs  # noqa: E402

import numpy as np
import klayout.db as kdb

RAILS = ("VDD", "VSS")
LEVEL_LIMITS = {}
HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


class InputError(Exception):
    pass


def fail(message):
    raise InputError(message)


def need(path):
    path = Path(path)
    if not path.is_file():
        fail(f"missing input {path}")
    return path


# Palette: 64 heat steps, then fixed colours
HEAT_STEPS = 64
ANCHORS = [(0.0, (68, 1, 84)), (0.25, (59, 82, 139)), (0.5, (33, 145, 140)),
           (0.75, (94, 201, 98)), (1.0, (253, 231, 37))]
WHITE, EMPTY, OUTLINE, BLACK, MARK, TEXT_DARK, TEXT_LIGHT, FEED = range(HEAT_STEPS, HEAT_STEPS + 8)
FIXED = [(255, 255, 255), (222, 222, 222), (90, 90, 90), (0, 0, 0), (230, 30, 40), (96, 96, 96),
         (176, 176, 176), (255, 255, 255)]


def palette():
    colours = []
    for step in range(HEAT_STEPS):
        t = step / (HEAT_STEPS - 1)
        for (t0, c0), (t1, c1) in zip(ANCHORS, ANCHORS[1:]):
            if t0 <= t <= t1:
                f = (t - t0) / (t1 - t0)
                colours.append(tuple(round(a + (b - a) * f) for a, b in zip(c0, c1)))
                break
    return colours + FIXED


def write_png(path, pixels, notes):
    height, width = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    body = chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0))
    body += chunk(b"PLTE", bytes(value for colour in palette() for value in colour))
    for key, value in notes.items():
        body += chunk(b"tEXt", key.encode() + b"\x00" + value.encode("latin-1", "replace"))
    body += chunk(b"IDAT", zlib.compress(raw, 9))
    body += chunk(b"IEND", b"")
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + body)


# Text from the layout tool's stroke font
# The font has capitals only, so lower case is drawn as smaller capitals.
FONT = kdb.TextGenerator.default_generator()


def text_width(string, size):
    return sum((0.78 if ch.islower() else 1.0) for ch in string) * 600 * size / 700


def draw_text(canvas, x, y, string, size, box=False):
    region = kdb.Region()
    advance = 0
    for ch in string:
        mag = 0.78 if ch.islower() else 1.0
        if ch != " ":
            region += FONT.text(ch.upper(), 0.001, mag).moved(round(advance), 0)
        advance += 600 * mag
    step = 700 / size
    columns = int(advance / step) + 2
    rows = int(size) + 2
    if box:
        canvas[max(y - 2, 0):y + rows + 1, max(x - 3, 0):x + columns + 2] = WHITE
    area = np.array(region.rasterize(kdb.Point(0, round(-step)), kdb.Vector(round(step), round(step)),
                                     kdb.Vector(round(step), round(step)), columns, rows))
    cover = area[::-1] / (round(step) ** 2)
    height, width = canvas.shape
    for row in range(rows):
        for column in range(columns):
            level = cover[row, column]
            py, px = y + row, x + column
            if level > 0.1 and 0 <= py < height and 0 <= px < width:
                canvas[py, px] = BLACK if level > 0.55 else TEXT_DARK if level > 0.3 else TEXT_LIGHT


def outline(canvas, x0, y0, x1, y1, colour, thickness=1):
    height, width = canvas.shape
    x0, x1 = sorted((max(x0, 0), min(x1, width - 1)))
    y0, y1 = sorted((max(y0, 0), min(y1, height - 1)))
    for t in range(thickness):
        canvas[y0 + t, x0:x1 + 1] = colour
        canvas[y1 - t, x0:x1 + 1] = colour
        canvas[y0:y1 + 1, x0 + t] = colour
        canvas[y0:y1 + 1, x1 - t] = colour


# Read the per-node voltages of one rail
def read_voltages(path):
    names, xs, ys, volts = [], [], [], []
    with need(path).open() as handle:
        header = handle.readline().rstrip("\n").split(",")
        if header != HEADER:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").rsplit(",", 5)
            if len(fields) != 6:
                fail(f"{path}:{number}: cannot parse {line.strip()!r}")
            try:
                xs.append(float(fields[3]))
                ys.append(float(fields[4]))
                volts.append(float(fields[5]))
            except ValueError:
                fail(f"{path}:{number}: cannot parse {line.strip()!r}")
            names.append(fields[0].replace("\\", ""))
    if not volts:
        fail(f"{path}: no node voltages")
    return names, np.array(xs), np.array(ys), np.array(volts)


# Supply and power of the solver's run, from its log
def read_log(path):
    text = need(path).read_text()
    values = {}
    for key, pattern in (("watts", r"Total power\s*:\s*(\S+) W"), ("volts", r"Supply voltage\s*:\s*(\S+) V"),
                         ("worst", r"Worstcase IR drop\s*:\s*(\S+) V")):
        match = re.search(pattern, text)
        if not match:
            fail(f"{path}: no '{key}' line")
        values[key] = float(match.group(1))
    return values


def read_report(path, level):
    report = json.loads(need(path).read_text())
    checks = dict(report["checks"]) if isinstance(report.get("checks"), list) else report.get("checks", {})
    for name in ("ir", "power"):
        if name not in checks:
            fail(f"{path}: no {name} check")
    found = {"verdict": report.get("verdict"), "ir_status": checks["ir"]["status"]}
    for item in checks["ir"]["items"]:
        match = re.match(r"drop/(\w+)$", item["name"])
        if match:
            value = re.match(r"([0-9.]+) %", item["text"])
            if not value:
                fail(f"{path}: cannot parse ir item {item['name']}: {item['text']!r}")
            found[f"drop_{match.group(1)}"] = float(value.group(1))
    for rail in RAILS:
        if f"drop_{rail}" not in found:
            fail(f"{path}: ir check has no drop/{rail}")
    totals = [item["text"] for item in checks["power"]["items"] if item["name"] == "total"]
    workload = re.search(r"on the run (\S+),", totals[0]) if totals else None
    if not workload:
        fail(f"{path}: power check has no total item with its run")
    found["workload"] = workload.group(1)
    figures = report.get("figures", {})
    for key in ("power_mw", "workload_ns", "bench_steady_start_ns", "bench_steady_end_ns"):
        if key not in figures:
            fail(f"{path}: no figure {key}")
        found[key] = float(figures[key])
    names = layout_defs(report, [name for name in report.get("inputs", {}) if name.endswith(f"/{level}.def")])
    defs = [(name, report["inputs"][name]) for name in names]
    if len(defs) != 1:
        fail(f"{path}: no DEF of {level} among the inputs")
    found["def"], found["def_sha256"] = defs[0]
    return found


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        for match in re.finditer(r"^MACRO (\S+)\s.*?^\s*SIZE ([0-9.]+) BY ([0-9.]+)", need(path).read_text(),
                                 re.M | re.S):
            sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return sizes


def lef_supply_pins(path, macro):
    text = need(path).read_text()
    body = re.search(rf"^MACRO {macro}\b(.*?)^END {macro}\b", text, re.M | re.S)
    if not body:
        fail(f"{path}: no MACRO {macro}")
    pins = {}
    for rail in RAILS:
        pin = re.search(rf"^\s*PIN {rail}\b(.*?)^\s*END {rail}\b", body.group(1), re.M | re.S)
        if not pin:
            fail(f"{path}: {macro} has no pin {rail}")
        shapes = []
        layer = None
        for line in pin.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, *map(float, words[1:5])))
        if not shapes:
            fail(f"{path}: pin {rail} of {macro} has no shapes")
        pins[rail] = shapes
    return pins


# Die and macro outlines from the DEF
def read_def(path, sizes):
    die, units, macros = None, None, []
    in_components = False
    with need(path).open() as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if match and match.group(2) in sizes:
                    width, height = sizes[match.group(2)]
                    if match.group(5) in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    x, y = int(match.group(3)) / units, int(match.group(4)) / units
                    macros.append((match.group(1).replace("\\", ""), x, y, x + width, y + height))
    if die is None or units is None:
        fail(f"{path}: no DIEAREA or UNITS")
    return [value / units for value in die], macros


def read_bumps(csv_path, toml_path):
    bumps = {rail: {} for rail in RAILS}
    feeds = {rail: set() for rail in RAILS}
    lines = [line for line in need(csv_path).read_text().splitlines() if line and not line.startswith("#")]
    if lines[:1] != ["bump,net,bump_x_um,bump_y_um,layer,x_um,y_um"]:
        fail(f"{csv_path}: unexpected header")
    for line in lines[1:]:
        fields = line.split(",")
        if len(fields) != 7 or fields[1] not in bumps:
            fail(f"{csv_path}: cannot parse {line!r}")
        bumps[fields[1]][fields[0]] = (float(fields[2]), float(fields[3]))
        feeds[fields[1]].add((round(float(fields[5]), 3), round(float(fields[6]), 3)))
    sources = tomllib.loads(need(toml_path).read_text()).get("power", {}).get("sources", {})
    for rail in RAILS:
        given = {(round(x, 3), round(y, 3)) for _, x, y in sources.get(rail, [])}
        if given != feeds[rail]:
            fail(f"{toml_path}: the {rail} sources are not the feed points of {csv_path}")
    return bumps, feeds


def setting(path, name):
    match = re.search(rf"^set {name} (\S+)", need(path).read_text(), re.M)
    if not match:
        fail(f"{path}: no setting {name}")
    return float(match.group(1))


# Draw one level and rail
def draw_map(level, rail, run, nodes, die, macros, supply, feeds, pads, report, supply_volts, source):
    names, xs, ys, volts = nodes
    drops = (supply_volts - volts) if rail == "VDD" else volts
    worst = int(np.argmax(drops))
    top = float(drops[worst])

    # Bin the nodes, worst value per bin, then fill gaps between cells
    width_um, height_um = die[2] - die[0], die[3] - die[1]
    bin_um = 0.5 if max(width_um, height_um) < 200 else 1.0
    zoom = 2
    columns, rows = int(np.ceil(width_um / bin_um)), int(np.ceil(height_um / bin_um))
    grid = np.full((rows, columns), -1.0)
    column = np.clip(((xs - die[0]) / bin_um).astype(int), 0, columns - 1)
    row = np.clip(((ys - die[1]) / bin_um).astype(int), 0, rows - 1)
    macro_names = {macro[0] for macro in macros}
    cell = np.array([name not in macro_names for name in names])
    np.maximum.at(grid, (row[cell], column[cell]), drops[cell])
    for _ in range(2):
        padded = np.pad(grid, 1, constant_values=-1.0)
        neighbours = np.max([padded[1 + dy:rows + 1 + dy, 1 + dx:columns + 1 + dx]
                             for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
        grid = np.where(grid < 0, neighbours, grid)

    # Paint macros in the drop at their own node
    node_drop = {name: drop for name, drop, keep in zip(names, drops, ~cell) if keep}
    for name, x0, y0, x1, y1 in macros:
        c0, c1 = int((x0 - die[0]) / bin_um), int(np.ceil((x1 - die[0]) / bin_um))
        r0, r1 = int((y0 - die[1]) / bin_um), int(np.ceil((y1 - die[1]) / bin_um))
        grid[r0:r1, c0:c1] = node_drop.get(name, -1.0)

    heat = np.where(grid < 0, EMPTY, np.minimum((grid / top * (HEAT_STEPS - 1)).round(), HEAT_STEPS - 1))
    heat = np.kron(heat[::-1].astype(np.uint8), np.ones((zoom, zoom), dtype=np.uint8))

    title = f"{level} {rail} static drop, sign-off {run}"
    left, upper, right, lower = 16, 62, 118, 52
    width = max(heat.shape[1] + left + right, int(text_width(title, 14)) + 2 * left)
    canvas = np.full((heat.shape[0] + upper + lower, width), WHITE, dtype=np.uint8)
    canvas[upper:upper + heat.shape[0], left:left + heat.shape[1]] = heat
    scale = zoom / bin_um

    def to_pixel(x, y):
        return left + int(round((x - die[0]) * scale)), upper + heat.shape[0] - 1 - int(round((y - die[1]) * scale))

    for _, x0, y0, x1, y1 in macros:
        (px0, py0), (px1, py1) = to_pixel(x0, y0), to_pixel(x1, y1)
        outline(canvas, px0, py0, px1, py1, OUTLINE)

    # Mark the feeds: block pins or bumps with their feed points
    if pads:
        half = pads["size"] / 2
        for x, y in pads["centres"]:
            (px0, py0), (px1, py1) = to_pixel(x - half, y - half), to_pixel(x + half, y + half)
            outline(canvas, px0, py0, px1, py1, MARK, 2)
        for x, y in feeds:
            px, py = to_pixel(x, y)
            canvas[py - 1:py + 2, px - 1:px + 2] = FEED
        feed_text = f"{len(pads['centres'])} {rail} bumps ({pads['size']:g} um pads, red), {len(feeds)} feed points on M9 (white)"
    else:
        for layer, x0, y0, x1, y1 in supply:
            (px0, py0), (px1, py1) = to_pixel(x0, y0), to_pixel(x1, y1)
            canvas[min(py0, py1):max(py0, py1) + 1, min(px0, px1):max(px0, px1) + 1] = MARK
        layers = sorted({shape[0] for shape in supply})
        feed_text = f"{rail} fed at its {len(supply)} pin shapes on {'/'.join(layers)} (red)"

    # Mark the worst node
    px, py = to_pixel(xs[worst], ys[worst])
    for radius in (6, 7):
        for angle in np.linspace(0, 2 * np.pi, 80):
            qx, qy = int(round(px + radius * np.cos(angle))), int(round(py + radius * np.sin(angle)))
            if 0 <= qy < canvas.shape[0] and 0 <= qx < canvas.shape[1]:
                canvas[qy, qx] = BLACK if radius == 6 else WHITE
    label = f"{top * 1000:.2f} mV ({top / supply_volts * 100:.3f} %)"
    label_width = int(text_width(label, 11)) + 4
    lx = px + 10 if px + 10 + label_width < left + heat.shape[1] else px - 10 - label_width
    ly = py - 18 if py - 18 > upper else py + 8
    draw_text(canvas, lx, ly, label, 11, box=True)

    # Scale bar
    bar_x = left + heat.shape[1] + 14
    bar_height = heat.shape[0]
    for offset in range(bar_height):
        canvas[upper + offset, bar_x:bar_x + 14] = round((1 - offset / (bar_height - 1)) * (HEAT_STEPS - 1))
    outline(canvas, bar_x, upper, bar_x + 13, upper + bar_height - 1, OUTLINE)
    for tick in range(5):
        value = top * tick / 4
        ty = upper + bar_height - 1 - int(round(tick / 4 * (bar_height - 1)))
        canvas[ty, bar_x + 14:bar_x + 18] = BLACK
        draw_text(canvas, bar_x + 21, ty - 5, f"{value * 1000:.2f}", 10)
    draw_text(canvas, bar_x + 2, upper - 16, "mV", 10)

    # Title and notes
    draw_text(canvas, left, 8, title, 14)
    draw_text(canvas, left, 30, f"{report['power_mw']:.1f} mW ({report['workload']}), "
                                f"worst {top * 1000:.2f} mV at ({xs[worst]:.1f}, {ys[worst]:.1f}) um, "
                                f"{rail} limit {LEVEL_LIMITS[level]:g} %", 10)
    draw_text(canvas, left, upper + heat.shape[0] + 8, feed_text + ", macros in the drop at their node", 10)
    draw_text(canvas, left, upper + heat.shape[0] + 26,
              f"drawn by scripts/ir_maps.py from {source} ({len(names)} nodes)", 9)
    return canvas, top, (float(xs[worst]), float(ys[worst])), names[worst]


def main():
    parser = argparse.ArgumentParser(description="Static IR maps of the sign-off runs and the combined drop")
    parser.add_argument("--signoff", default="build/signoff")
    parser.add_argument("--record", required=True, help="grid digest record naming the runs")
    parser.add_argument("--engine-lef", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of the macros in the DEFs")
    parser.add_argument("--bumps", required=True)
    parser.add_argument("--sources", required=True)
    parser.add_argument("--top-settings", required=True)
    parser.add_argument("--limits", action="append", default=[], help="LEVEL=limits.toml")
    parser.add_argument("--folder", action="append", default=[],
                        help="LEVEL=FOLDER, sign-off folder of the level's recorded run (default: the level)")
    parser.add_argument("--peak-factor", type=float, required=True)
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for old in list(out.glob("*.png")) + [out / "summary.txt"]:
        old.unlink(missing_ok=True)

    # Take each level's run by its sign-off folder
    # A run of a metal-only change names its folder in the record, and the level's own run names none.
    levels = ("fbc_engine", "fbc_top")
    folders = {level: level for level in levels}
    for entry in args.folder:
        level, _, name = entry.partition("=")
        if level not in folders or not name:
            fail(f"--folder {entry}: no level {level}")
        folders[level] = name
    record = tomllib.loads(need(args.record).read_text())
    recorded = {run.get("signoff", run["level"]): run for run in record.get("run", [])}
    runs = {}
    for level in levels:
        run = recorded.get(folders[level])
        if run is None or run["level"] != level:
            fail(f"{args.record}: no run of {level}" + ("" if folders[level] == level else
                                                        f" from sign-off folder {folders[level]}"))
        runs[level] = run
    for entry in args.limits:
        level, path = entry.split("=", 1)
        limits = tomllib.loads(need(path).read_text()).get("limits", {})
        if "ir_drop_pct" not in limits:
            fail(f"{path}: no [limits] ir_drop_pct")
        LEVEL_LIMITS[level] = float(limits["ir_drop_pct"])
    for level in levels:
        if level not in LEVEL_LIMITS:
            fail(f"no limits file given for {level}")

    sizes = lef_sizes([args.engine_lef] + args.lef)
    engine_pins = lef_supply_pins(args.engine_lef, "fbc_engine")
    bumps, feeds = read_bumps(args.bumps, args.sources)
    pad = setting(args.top_settings, "bump_pad")

    results = {}
    for level in levels:
        folder = Path(args.signoff) / folders[level]
        report = read_report(folder / "report.json", level)
        run = runs[level]
        if report["def_sha256"] != run["def_sha256"]:
            fail(f"{folder}/report.json is not the recorded run {run['run']} of {level}: its DEF is "
                 f"{report['def_sha256'][:12]}, the record's {run['def_sha256'][:12]}")
        label = f"run {run['run']} (layout {run['commit']})"
        die, macros = read_def(report["def"], sizes)
        supply_volts = read_log(folder / "ir" / "VDD.log")["volts"]
        results[level] = {"report": report, "label": label, "rails": {}}
        for rail in RAILS:
            source = folder / "ir" / f"{rail}.voltage.csv"
            print(f"ir-maps: reading {source}", flush=True)
            log = read_log(folder / "ir" / f"{rail}.log")
            if abs(log["watts"] * 1000 - report["power_mw"]) > 0.01 * report["power_mw"]:
                fail(f"{folder}/ir/{rail}.log: its power {log['watts'] * 1000:.2f} mW is not the report's "
                     f"{report['power_mw']:.2f} mW")
            nodes = read_voltages(source)
            if level == "fbc_top":
                pads = {"size": pad, "centres": sorted(bumps[rail].values())}
                canvas, worst, where, name = draw_map(level, rail, label, nodes, die, macros, None, feeds[rail],
                                                      pads, report, supply_volts, source)
            else:
                canvas, worst, where, name = draw_map(level, rail, label, nodes, die, macros, engine_pins[rail],
                                                      None, None, report, supply_volts, source)
            worst_pct = worst / supply_volts * 100
            if abs(worst_pct - report[f"drop_{rail}"]) > 0.001 + 1e-4 * worst_pct:
                fail(f"{source}: worst drop {worst_pct:.5f} % is not the report's {report[f'drop_{rail}']} %")
            picture = out / f"{level}_{rail}.png"
            write_png(picture, canvas, {"Title": f"{level} {rail} static drop, sign-off {label}",
                                        "Software": "scripts/ir_maps.py", "Source": str(source)})
            print(f"ir-maps: {picture} ({picture.stat().st_size // 1024} kB), worst {worst * 1000:.2f} mV "
                  f"({worst_pct:.4f} %) at {name} ({where[0]:.2f}, {where[1]:.2f})", flush=True)
            results[level]["rails"][rail] = (worst_pct, report[f"drop_{rail}"])

    summary, met = combined(results, args.peak_factor, args.limit_pct)
    (out / "summary.txt").write_text(summary)
    print(summary, end="")
    print(f"ir-maps: {out}/summary.txt")
    return 0 if met else 1


def combined(results, factor, limit):
    engine, top = results["fbc_engine"], results["fbc_top"]
    lines = [
        "Static IR drop of both levels against the specification's limit",
        "",
        f"Limit: {limit:g} % per rail at {factor:g} times peak power, with the drops of both levels added.",
        "Peak power: the specification gives no figure in mW. It defines peak power as the sustained",
        "workload, which is the run that sign-off's power check used, so the drops below are at peak",
        f"power and the scale is {factor:g} x 1.000.",
        "",
        f"{'Level':<12}{'Run':<26}{'Power (mW)':>12}{'Workload':>16}{'VDD (%)':>10}{'VSS (%)':>10}"
        f"{'Level limit (%)':>17}",
    ]
    for level, result in results.items():
        report = result["report"]
        lines.append(f"{level:<12}{result['label']:<26}{report['power_mw']:>12.2f}{report['workload']:>16}"
                     f"{result['rails']['VDD'][1]:>10.5f}{result['rails']['VSS'][1]:>10.5f}{LEVEL_LIMITS[level]:>17g}")
    lines += ["", f"{'Rail':<6}{'Engine (%)':>12}{'Top (%)':>10}{'Sum (%)':>10}{f'x {factor:g} (%)':>12}"
                  f"{'Limit (%)':>11}{'Margin (%)':>12}  State"]
    met = True
    for rail in RAILS:
        total = engine["rails"][rail][1] + top["rails"][rail][1]
        scaled = total * factor
        state = "met" if scaled <= limit else "NOT MET"
        met = met and scaled <= limit
        lines.append(f"{rail:<6}{engine['rails'][rail][1]:>12.5f}{top['rails'][rail][1]:>10.5f}{total:>10.4f}"
                     f"{scaled:>12.4f}{limit:>11g}{limit - scaled:>12.4f}  {state}")
    lines += [
        "",
        "Drops are the sign-off ir check's per rail, each level with ideal supplies at its own feeds",
        "(the engine at its M6 pins, the top at its bumps), and the worst points of the two levels are",
        "added wherever they lie. The node files give the same worst drops within their 1 uV steps.",
    ]
    for level, result in results.items():
        report = result["report"]
        lines += [f"{level}: the power is the mean over the whole {report['workload']} run of "
                  f"{report['workload_ns']:g} ns.",
                  f"  Its steady window is {report['bench_steady_start_ns']:g} to {report['bench_steady_end_ns']:g} ns, "
                  "and the mean over that window alone was not measured."]
    lines.append(f"Combined: {'met' if met else 'NOT MET'}")
    return "\n".join(lines) + "\n", met


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        print(f"ir-maps: FAIL: {error}", file=sys.stderr)
        sys.exit(2)
