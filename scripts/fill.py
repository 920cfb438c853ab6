#!/usr/bin/env python3
# Fill and density of the chip's GDS
"""Add Activ, GatPoly and Metal1 to Metal4 fill to a sealed chip GDS, or report its densities."""

import argparse
import fnmatch
import json
import os
import sys
import time
from pathlib import Path

import klayout.db as db

START = time.time()

# Layers as (layer, datatype)
ACTIV, ACTIV_MASK, ACTIV_FILL, ACTIV_NOFILL = (1, 0), (1, 20), (1, 22), (1, 23)
GATPOLY, GATPOLY_FILL, GATPOLY_NOFILL = (5, 0), (5, 22), (5, 23)
CONT, NSD_BLOCK, PSD, TRANS, SALBLOCK = (6, 0), (7, 21), (14, 0), (26, 0), (28, 0)
NWELL, NBULAY, PWELL_BLOCK = (31, 0), (32, 0), (46, 21)
EDGESEAL, EDGESEAL_BOUNDARY = (39, 0), (39, 4)
NO_METAL_FILL = (160, 0)
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
          "TopMetal1": 126, "TopMetal2": 134}
DRAWN, PIN, FILLER, NOFILL, SLIT = 0, 2, 22, 23, 24

# Instances by master name, and the cell of the flow's own metal fill
FLOW_FILL_CELL = "*_DEF_FILL"
PAD_MASTERS = ("sg13g2_IOPad*", "sg13g2_Corner", "sg13g2_Filler*", "bondpad_*")
MACRO_MASTERS = ("RM_IHPSG13_*",)
CELL_MASTERS = ("sg13g2_*",)

# Distances in um beyond the kit's minima
# Every front-end spacing of the kit's fill rules is 1.5 um or less, so shapes
# inside a cell, macro or pad are never nearer to the fill than its outline.
SEAL_CLEARANCE = 6.0
BLOCK_CLEARANCE = 1.5
FILL_TO_FILL = 0.6

# Metal fill keeps the flow's 1 um from wires, except on Metal2, which reaches
# its 35% only at 0.6 um (34.6% at 1 um). Metal3 and Metal4 are filled around
# the flow's fill, whose lowest windows over the SRAM columns were 25.3% and
# 26.6%.
METAL_SPACING = {"Metal1": 1.0, "Metal2": 0.6, "Metal3": 1.0, "Metal4": 1.0}

# Metal2 fill of the flow is taken out and filled anew
# Its 5 x 2 um bars stand 1.2 um apart, too close for any fill between them,
# which left Metal2 at 36.2%, within 2 points of its 35%.
REFILLED_METALS = ("Metal2",)

# Activ square crossed by two GatPoly bars, on a grid of 4.4 x 5 um
# The bars end 0.2 um beyond the square, over the kit's end cap of 0.18 um
# (GFil.j), so the rows stand 1.2 um apart, for 0.8 um between bars (GFil.c).
# Along a row the squares stand 0.6 um apart (AFil.b 0.42 um).
FEOL_PITCH = (4.4, 5.0)
FEOL_ACTIV = (0.6, 0.6, 4.4, 4.4)
FEOL_GATPOLY = ((0.8, 0.4, 2.1, 4.6), (2.9, 0.4, 4.2, 4.6))

# Metal fill passes: large squares first, then bars in what they leave
METAL_PASSES = ((4.0, 4.0), (4.6, 1.2), (1.2, 4.6), (2.0, 2.0), (1.0, 1.0))


def log(message):
    print(f"[fill {time.time() - START:7.1f} s] {message}", flush=True)


def um(value):
    return int(round(value * 1000))


def kit_rules(pdk_root):
    kit = Path(pdk_root) / "ihp-sg13g2/libs.tech/klayout"
    rules = json.loads((kit / "tech/drc/rule_decks/sg13g2_tech_default.json").read_text())["drc_rules"]
    rules.update(json.loads((kit / "python/sg13g2_pycell_lib/sg13g2_tech_mod.json").read_text())["drc_rules"])
    return rules


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


class Chip:
    """The layout with its top cell and the instance outlines by kind."""

    def __init__(self, path, threads):
        self.layout = db.Layout()
        self.layout.read(path)
        self.top = self.layout.top_cell()
        self.threads = threads
        self.pads = db.Region()
        self.macros = db.Region()
        self.cells = db.Region()
        for instance in self.top.each_inst():
            name = instance.cell.name
            if matches(name, PAD_MASTERS):
                self.pads.insert(instance.bbox())
            elif matches(name, MACRO_MASTERS):
                self.macros.insert(instance.bbox())
            elif matches(name, CELL_MASTERS):
                self.cells.insert(instance.bbox())
        boundary = self.region([EDGESEAL_BOUNDARY])
        self.die = boundary.bbox() if not boundary.is_empty() else self.top.bbox()

    def layer(self, spec):
        return self.layout.layer(*spec)

    def shapes(self, specs, skip=()):
        """Recursive shapes of several layers, without the masters given."""
        layers = [self.layer(spec) for spec in specs]
        iterator = db.RecursiveShapeIterator(self.layout, self.top, layers)
        for pattern in skip:
            iterator.unselect_cells(pattern)
        return iterator

    def region(self, specs):
        return db.Region(self.shapes(specs))

    def tiled(self, title, script, inputs, receiver=None, tile=250.0, border=5.0):
        """Run one expression on every tile, in threads, and return its merged output."""
        processor = db.TilingProcessor()
        processor.frame = db.DBox(self.die.to_dtype(self.layout.dbu))
        processor.dbu = self.layout.dbu
        processor.tile_size(tile, tile)
        processor.tile_border(border, border)
        processor.threads = self.threads
        for name, source in inputs.items():
            processor.input(name, source)
        output = db.Region()
        processor.output("result", receiver if receiver else output)
        processor.queue(script)
        processor.execute(title)
        output.merge()
        return output


def outline_errors(chip, die):
    """Differences between the die outline and the chip's extent and seal ring boundary."""
    dbu = chip.layout.dbu
    expected = db.Box(*[um(float(value)) for value in die.split()])
    boundary = chip.region([EDGESEAL_BOUNDARY]).bbox()
    errors = []
    for name, box in (("layout extent", chip.top.bbox()), ("seal ring boundary", boundary)):
        if box != expected:
            errors.append(f"{name} {box.to_dtype(dbu)} differs from the die {expected.to_dtype(dbu)}")
    return errors


def seal_frame(chip):
    """Area inside the seal ring, held off its inner edge."""
    seal = chip.region([EDGESEAL])
    seal.merge()
    inner = seal.holes()
    if inner.is_empty():
        sys.exit("fill: no seal ring (EdgeSeal) in the layout, so there is no area to fill")
    return inner.sized(-um(SEAL_CLEARANCE))


def feol_area(chip, rules, frame):
    """Area open to the Activ and GatPoly fill pattern."""
    blocked = (chip.pads + chip.macros + chip.cells).merged().sized(um(BLOCK_CLEARANCE))
    open_area = frame - blocked

    # Keep each kit spacing of Activ:filler and GatPoly:filler to the shapes outside the outlines
    outside = PAD_MASTERS + MACRO_MASTERS + CELL_MASTERS
    inputs = {
        "open": open_area,
        "activ": chip.shapes([ACTIV, ACTIV_MASK], outside),
        "gatpoly": chip.shapes([GATPOLY], outside),
        "cont": chip.shapes([CONT], outside),
        "implant": chip.shapes([PSD, NSD_BLOCK, SALBLOCK], outside),
        "well": chip.shapes([NWELL, NBULAY], outside),
        "trans": chip.shapes([TRANS], outside),
        "pwblock": chip.shapes([PWELL_BLOCK], outside),
        "nofill": chip.shapes([ACTIV_NOFILL, GATPOLY_NOFILL]),
    }
    spacing = max(rules["AFil_c"], rules["GFil_d"])
    script = (
        "var keep = activ.sized({activ}) + gatpoly.sized({poly}) + cont.sized({poly})"
        " + implant.sized({poly}) + well.sized({well}) + trans.sized({trans})"
        " + (pwblock.sized({pwell}) - pwblock.sized(-{pwell})) + nofill;"
        " _output(result, (open & _tile) - keep)"
    ).format(activ=um(rules["AFil_c1"]), poly=um(spacing),
             well=um(max(rules["AFil_d"], rules["GFil_e"])),
             trans=um(max(rules["AFil_e"], rules["GFil_f"])), pwell=um(rules["AFil_i"]))
    return chip.tiled("Activ and GatPoly fill area", script, inputs)


def metal_area(chip, rules, frame, metal):
    """Area open to the fill of one metal."""
    blocked = (chip.pads + chip.macros).merged().sized(um(BLOCK_CLEARANCE))
    number = METALS[metal]
    inputs = {
        "open": frame - blocked,
        "drawn": chip.shapes([(number, DRAWN), (number, PIN)], PAD_MASTERS + MACRO_MASTERS),
        "filler": chip.shapes([(number, FILLER)], PAD_MASTERS + MACRO_MASTERS),
        "nofill": chip.shapes([(number, NOFILL), NO_METAL_FILL]),
        "trans": chip.shapes([TRANS]),
    }
    script = (
        "_output(result, (open & _tile) - drawn.sized({drawn}) - filler.sized({filler})"
        " - nofill - trans.sized({trans}))"
    ).format(drawn=um(max(METAL_SPACING[metal], rules["MFil_c"])), filler=um(FILL_TO_FILL),
             trans=um(rules["MFil_d"]))
    return chip.tiled(f"{metal} fill area", script, inputs)


def pattern_cell(layout, name, shapes):
    cell = layout.create_cell(name)
    for spec, box in shapes:
        cell.shapes(layout.layer(*spec)).insert(db.DBox(*box))
    return cell


def fill_feol(chip, fill_cell, area):
    """Place the Activ and GatPoly pattern on one grid over the whole die."""
    layout = chip.layout
    shapes = [(ACTIV_FILL, FEOL_ACTIV)] + [(GATPOLY_FILL, bar) for bar in FEOL_GATPOLY]
    pattern = pattern_cell(layout, f"{fill_cell.name}_FEOL", shapes)
    footprint = pattern.bbox()
    step_x, step_y = (um(value) for value in FEOL_PITCH)

    area.fill(fill_cell, pattern.cell_index(), footprint, db.Vector(step_x, 0), db.Vector(0, step_y), footprint.p1)
    log(f"Activ and GatPoly pattern placed, {fill_cell.child_instances()} arrays")


def drop_flow_fill(chip, metal):
    """Take one metal's shapes out of the flow's fill cell."""
    layer = chip.layer((METALS[metal], FILLER))
    cells = [cell for cell in chip.layout.each_cell() if fnmatch.fnmatchcase(cell.name, FLOW_FILL_CELL)]
    if not cells:
        sys.exit(f"fill: no cell {FLOW_FILL_CELL} holds the flow's fill, so {metal} can't be filled anew")
    taken = []
    for cell in cells:
        count = cell.shapes(layer).size()
        shapes = db.Region(cell.shapes(layer))
        shapes.merged_semantics = False
        taken.append((cell, shapes))
        cell.shapes(layer).clear()
        log(f"{metal}: {count} shapes of the flow's fill taken out of {cell.name}")
    return taken


def restore_flow_fill(chip, fill_cell, metal, taken):
    """Put back each shape of the flow's fill that the new fill does not reach."""
    # The layout database keeps the flow's fill, and every shape of it must
    # meet fill of its layer in the GDS. New fill nearer to a restored shape
    # than the fill spacing is dropped.
    layout = chip.layout
    layer = layout.layer(METALS[metal], FILLER)
    metal_cell = layout.cell(f"{fill_cell.name}_{metal}")
    new = db.Region(metal_cell.shapes(layer))
    new.merged_semantics = False
    restored = 0
    dropped = 0
    # Each new fill shape dropped can leave another shape of the flow's fill
    # unreached, so the search runs until none is left.
    back = [db.Region() for _ in taken]
    while True:
        found = 0
        for index, (cell, shapes) in enumerate(taken):
            missing = shapes.not_interacting(new).not_interacting(back[index])
            if missing.count() == 0:
                continue
            found += missing.count()
            cell.shapes(layer).insert(missing)
            back[index] += missing
            back[index].merged_semantics = False
            keep = new.not_interacting(missing.sized(um(FILL_TO_FILL) - 1))
            keep.merged_semantics = False
            dropped += new.count() - keep.count()
            new = keep
        if not found:
            break
        restored += found
    metal_cell.shapes(layer).clear()
    metal_cell.shapes(layer).insert(new)
    everything = new + sum(back, db.Region())
    left = everything.merged().space_check(um(FILL_TO_FILL)).count()
    if left:
        sys.exit(f"FAIL: {left} {metal} fill pairs nearer than {FILL_TO_FILL} um after the flow's fill was put back")
    log(f"{metal}: {restored} shapes of the flow's fill that the new fill does not reach put back,"
        f" {dropped} shapes of the new fill dropped beside them")


def fill_metal(chip, fill_cell, metal, area):
    """Fill one metal in passes, each pass placed for best fit in every polygon left."""
    layout = chip.layout
    spec = (METALS[metal], FILLER)
    gap = um(FILL_TO_FILL)
    metal_cell = layout.create_cell(f"{fill_cell.name}_{metal}")
    fill_cell.insert(db.CellInstArray(metal_cell.cell_index(), db.Trans()))
    remaining = area
    for width, height in METAL_PASSES:
        name = f"{fill_cell.name}_{metal}_{um(width)}x{um(height)}"
        pattern = pattern_cell(layout, name, [(spec, (0, 0, width, height))])
        footprint = pattern.bbox()
        step_x, step_y = footprint.width() + gap, footprint.height() + gap
        parts, untouched = db.Region(), db.Region()
        remaining.fill(metal_cell, pattern.cell_index(), footprint, db.Vector(step_x, 0),
                       db.Vector(0, step_y), None, parts, db.Vector(gap, gap), untouched)
        remaining = parts + untouched
        log(f"{metal} {width:g} x {height:g} um pass: {remaining.area() / 1e6:.0f} um2 left open")

    # Drop the shapes that came nearer to each other than the fill spacing
    # Each polygon of the area gets a grid of its own, so shapes placed in two
    # polygons that lie close together can end up 0.24 um apart (M2Fil.b).
    metal_cell.flatten(True)
    shapes = metal_cell.shapes(layout.layer(*spec))
    pairs = db.Region(shapes).merged().space_check(gap).polygons()
    boxes = db.Region(shapes)
    boxes.merged_semantics = False
    keep = boxes.not_interacting(pairs)
    dropped = boxes.count() - keep.count()
    shapes.clear()
    shapes.insert(keep)
    left = db.Region(shapes).merged().space_check(gap).count()
    log(f"{metal}: {pairs.count()} pairs nearer than {FILL_TO_FILL} um, {dropped} shapes dropped,"
        f" {left} pairs left")
    if left:
        sys.exit(f"FAIL: {left} {metal} fill pairs nearer than {FILL_TO_FILL} um")


def density_windows(die, size, step):
    """Windows of the kit's density rules, with the extra row and column on the far edges."""
    def starts(low, high):
        values = list(range(low, high - size + 1, step)) or [low]
        if values[-1] + size < high:
            values.append(high - size)
        return values
    return [db.Box(x, y, x + size, y + size)
            for x in starts(die.left, die.right) for y in starts(die.bottom, die.top)]


class AreaGrid(db.TileOutputReceiver):
    """Sums the area of each tile's shapes in the cells cut by the window edges."""

    def __init__(self, xs, ys):
        self.xs, self.ys = xs, ys
        self.area = {}

    def put(self, ix, iy, tile, obj, dbu, clip):
        for i in range(len(self.xs) - 1):
            for j in range(len(self.ys) - 1):
                cell = db.Box(self.xs[i], self.ys[j], self.xs[i + 1], self.ys[j + 1]) & tile
                if not cell.empty() and cell.area() > 0:
                    self.area[(i, j)] = self.area.get((i, j), 0) + (obj & db.Region(cell)).area()


def layer_densities(chip, rules):
    """Global density of every layer, and the 800 um windows of the front end and Metal1 to Metal5."""
    size = um(rules["MFil_h_w"])
    windows = density_windows(chip.die, size, size // 2)
    xs = sorted({w.left for w in windows} | {w.right for w in windows})
    ys = sorted({w.bottom for w in windows} | {w.top for w in windows})
    layers = {"Activ": ([ACTIV, ACTIV_MASK, ACTIV_FILL], []), "GatPoly": ([GATPOLY, GATPOLY_FILL], [])}
    for metal, number in METALS.items():
        layers[metal] = ([(number, DRAWN), (number, FILLER)], [(number, SLIT)])
    result = {}
    for name, (specs, slits) in layers.items():
        grid = AreaGrid(xs, ys)
        inputs = {"material": chip.shapes(specs), "slit": chip.shapes(slits) if slits else db.Region()}
        chip.tiled(f"{name} density", "_output(result, (material.merged - slit) & _tile)", inputs,
                   receiver=grid, tile=400.0, border=0.0)
        total = sum(grid.area.values()) / chip.die.area()
        figures = []
        for window in windows:
            area = sum(value for (i, j), value in grid.area.items()
                       if xs[i] >= window.left and xs[i + 1] <= window.right
                       and ys[j] >= window.bottom and ys[j + 1] <= window.top)
            figures.append((window, area / window.area()))
        result[name] = (total, figures)
        log(f"{name}: {100 * total:.2f} %, lowest window {100 * min(f for _, f in figures):.2f} %")
    return result


def density_limits(rules):
    """The kit's limits of each layer as (lowest, highest), for the whole die and for a window."""
    metal = ((rules["Mn_j"], rules["Mn_k"]), (rules["MFil_h"], rules["MFil_k"]))
    limits = {"Activ": ((rules["AFil_g"], rules["AFil_g1"]), (rules["AFil_g2"], rules["AFil_g3"])),
              "GatPoly": ((rules["GFil_g"], None), None),
              "Metal1": ((rules["M1_j"], rules["M1_k"]), (rules["MFil_h"], rules["MFil_k"]))}
    for name in ("Metal2", "Metal3", "Metal4", "Metal5"):
        limits[name] = metal
    limits["TopMetal1"] = ((rules["TM1_c"], rules["TM1_d"]), None)
    limits["TopMetal2"] = ((rules["TM2_c"], rules["TM2_d"]), None)
    return limits


def span(limits):
    if limits is None:
        return "none"
    low, high = limits
    return f"{100 * low:.0f}" + (f" to {100 * high:.0f}" if high is not None else "")


def window_name(window, dbu):
    return f"({window.left * dbu:.0f}, {window.bottom * dbu:.0f})"


def density_checks(densities, limits, margin, dbu):
    """Table rows, every density outside the kit's limits, and every figure nearer to a limit than the margin."""
    rows, misses, close = [], [], []
    for name, (total, figures) in densities.items():
        whole, window = limits[name]
        lowest = min(figures, key=lambda figure: figure[1])
        highest = max(figures, key=lambda figure: figure[1])

        # Check the whole die and every window against the limits
        figures_checked = [("whole die", total, whole)]
        if window is not None:
            figures_checked += [("window " + window_name(box, dbu), value, window) for box, value in figures]
        for where, value, (low, high) in figures_checked:
            if value < low or (high is not None and value > high):
                misses.append(f"  {name:<11}{where:<24}{100 * value:6.2f} %")

        # Measure the margin of the global figure and of the lowest and highest window
        bounds = [("global", total, whole)]
        if window is not None:
            bounds += [("lowest window " + window_name(lowest[0], dbu), lowest[1], window),
                       ("highest window " + window_name(highest[0], dbu), highest[1], window)]
        distances = []
        for where, value, (low, high) in bounds:
            distances.append((value - low, where, value, low))
            if high is not None:
                distances.append((high - value, where, value, high))
        nearest = min(distances)
        for distance, where, value, limit in distances:
            if distance < margin:
                close.append(f"  {name:<11}{where:<30}{100 * value:6.2f} % against {100 * limit:.0f} %")

        rows.append(f"{name:<11}{100 * total:9.2f}  {span(whole):<10}{100 * lowest[1]:16.2f}"
                    f"  {window_name(lowest[0], dbu):<13}{100 * highest[1]:17.2f}"
                    f"  {window_name(highest[0], dbu):<14}{span(window):<10}{100 * nearest[0]:7.2f}")
    return rows, misses, close


def write_report(path, chip, densities, rules, outline, margin):
    """Write the density table, then every miss, every figure short of its margin and the outline check."""
    limits = density_limits(rules)
    dbu = chip.layout.dbu
    size = rules["MFil_h_w"]
    rows, misses, close = density_checks(densities, limits, margin, dbu)
    lines = [f"Densities of {chip.top.name}, die {chip.die.to_dtype(dbu)} um,"
             f" windows of {size:.0f} x {size:.0f} um named by their lower left corner",
             f"Margin: points between a layer's global, lowest and highest window density"
             f" and the nearest of the kit's limits, at least {100 * margin:.1f}",
             "",
             f"{'Layer':<11}{'Global %':>9}  {'Limits %':<10}{'Lowest window %':>16}  {'at':<13}"
             f"{'Highest window %':>17}  {'at':<14}{'Limits %':<10}{'Margin':>7}"]
    lines.extend(rows)
    lines.append("")
    if misses:
        lines.append(f"{len(misses)} densities outside the kit's limits:")
        lines.extend(misses)
    else:
        lines.append("Every density is within the kit's limits.")
    if close:
        lines.append(f"{len(close)} densities within {100 * margin:.1f} points of a limit:")
        lines.extend(close)
    else:
        lines.append(f"Every layer keeps {100 * margin:.1f} points from the kit's limits.")
    lines.extend(outline)
    text = "\n".join(lines) + "\n"
    if path:
        Path(path).parent.mkdir(parents=True, exist_ok=True)
        Path(path).write_text(text)
    print(text, end="", flush=True)
    return not misses and not close


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("input", help="GDS with its seal ring")
    parser.add_argument("--output", help="filled GDS to write; without it the input's densities are reported")
    parser.add_argument("--report", help="density table to write")
    parser.add_argument("--die", help="die outline 'x0 y0 x1 y1' (um) that the chip must keep exactly")
    parser.add_argument("--margin", type=float, default=2.0,
                        help="points that every density must keep from the kit's limits")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    args = parser.parse_args()

    rules = kit_rules(args.pdk_root)
    chip = Chip(args.input, args.threads)
    log(f"read {args.input}: top cell {chip.top.name}, {chip.cells.count()} standard cells,"
        f" {chip.macros.count()} macros, {chip.pads.count()} pad ring cells")

    if args.output:
        frame = seal_frame(chip)
        fill_cell = chip.layout.create_cell(f"{chip.top.name}_CHIP_FILL")

        # Fill the front end outside every cell outline
        area = feol_area(chip, rules, frame)
        log(f"Activ and GatPoly fill area: {area.area() / 1e6:.0f} um2")
        fill_feol(chip, fill_cell, area)

        # Fill Metal1 to Metal4 around the drawn metal and the flow's fill
        for metal in METAL_SPACING:
            taken = drop_flow_fill(chip, metal) if metal in REFILLED_METALS else []
            area = metal_area(chip, rules, frame, metal)
            log(f"{metal} fill area: {area.area() / 1e6:.0f} um2")
            fill_metal(chip, fill_cell, metal, area)
            if taken:
                restore_flow_fill(chip, fill_cell, metal, taken)

        # Place the fill cell in the top cell
        chip.top.insert(db.CellInstArray(fill_cell.cell_index(), db.Trans()))
        log(f"fill cell {fill_cell.name}: {fill_cell.child_instances()} instances and arrays")

    # Hold the outline, seal ring included, to the die
    errors, outline = [], []
    if args.die:
        errors = outline_errors(chip, args.die)
        outline = [f"Outline: {error}." for error in errors] or [
            f"Outline: the extent and the seal ring boundary equal the die ({args.die} um)."]

    densities = layer_densities(chip, rules)
    passed = write_report(args.report, chip, densities, rules, outline, args.margin / 100) and not errors

    if args.output:
        chip.layout.write(args.output)
        log(f"wrote {args.output}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
