# Block fill
import json
import multiprocessing
import os
import resource
import sys
import time

import klayout.db as db

DIE_WIDTH = 3345.60
DIE_HEIGHT = 2230.40
WINDOW = 800.0
WINDOW_STEP = 400.0


def microns(value):
    return int(round(value * 1000))


def block_area():
    """The L: the die less the notch in its northeast quarter."""
    die = db.Region(db.Box(0, 0, microns(DIE_WIDTH), microns(DIE_HEIGHT)))
    notch = db.Region(db.Box(microns(DIE_WIDTH / 2), microns(DIE_HEIGHT / 2), microns(DIE_WIDTH), microns(DIE_HEIGHT)))
    return die - notch


def pattern(area, box, pitch):
    """Boxes of one size on a grid anchored at the die's origin, covering the area."""
    bbox = area.bbox()
    width, height = microns(box[0]), microns(box[1])
    step_x, step_y = microns(pitch[0]), microns(pitch[1])
    boxes = db.Region()
    for column in range(bbox.left // step_x, bbox.right // step_x + 1):
        x = column * step_x
        for row in range(bbox.bottom // step_y, bbox.top // step_y + 1):
            y = row * step_y
            boxes.insert(db.Box(x, y, x + width, y + height))
    return boxes


def drawn(layout, top, number, datatypes):
    shapes = db.Region()
    for datatype in datatypes:
        index = layout.find_layer(number, datatype)
        if index is not None:
            shapes += db.Region(top.begin_shapes_rec(index))
    return shapes.merged()


def macro_boxes(layout, top, prefix):
    boxes = db.Region()
    for instance in top.each_inst():
        if instance.cell.name.startswith(prefix):
            boxes.insert(instance.bbox())
    return boxes.merged()


def cell_boxes(layout, top, device_layers):
    """Outlines of the placed cells that draw device layers, so that no via of the routing counts."""
    indexes = [index for number in device_layers for index in [layout.find_layer(number, 0)] if index is not None]
    devices = {cell.cell_index() for cell in layout.each_cell() if any(not cell.bbox(index).empty() for index in indexes)}
    boxes = db.Region()
    for instance in top.each_inst():
        if instance.cell_index in devices:
            boxes.insert(instance.bbox())
    return boxes.merged()


def clock_wires(path, names):
    """Clock net wires on the given layers, from the list that the database gives."""
    wires = db.Region()
    with open(path) as stream:
        for line in stream:
            layer, *box = line.split()
            if layer in names:
                wires.insert(db.Box(*map(int, box)))
    return wires.merged()


def metal_fill(layout, top, name, rule, settings, area, macros):
    """Metal fill of one layer: the free area cut by the layer's pattern, each piece at least min_width wide."""
    space = microns(rule["space"])
    blocked = drawn(layout, top, rule["gds"][0], [0, 2]).sized(space)

    # Keep fill further from clock wires on this layer and the layers next to it
    layers = list(settings["metal"])
    position = layers.index(name)
    keepout = settings["clock_keepout"]
    blocked += clock_wires(settings["clock_wires"], [name]).sized(microns(keepout["same_layer"]))
    neighbours = layers[max(0, position - 1):position] + layers[position + 1:position + 2]
    blocked += clock_wires(settings["clock_wires"], neighbours).sized(microns(keepout["next_layer"]))
    if not rule["over_macros"]:
        blocked += macros.sized(microns(settings["macro_keepout"]))
    free = area - blocked
    width = microns(rule["min_width"])
    half = width // 2
    fill = (free & pattern(area, rule["box"], rule["pitch"])).sized(-half).sized(half)
    fill.merged_semantics = True
    fill = fill.merged()

    # The opening leaves no neck narrower than min_width along x or y, but a piece can still be
    # narrow across a diagonal (two parts that overlap at a corner) or touch itself at a point.
    # Such a piece is cut back to the largest box inside it that is min_width wide both ways.
    narrow = fill.interacting(width_faults(fill, width))
    boxes = db.Region()
    for polygon in narrow.each():
        box = largest_box(polygon, width)
        if box is not None:
            boxes.insert(box)
    fill = (fill - narrow) + boxes

    # Drop pieces that the opening left closer than the fill spacing
    close = fill.space_check(microns(rule["fill_space"]), False, db.Metrics.Euclidian).polygons()
    if not close.is_empty():
        fill -= fill.interacting(close)
    # A few of the narrow pieces' centres, spread along x, where the kit's decks are run on a cut
    centres = sorted((polygon.bbox().center().x, polygon.bbox().center().y) for polygon in narrow.each())
    picks = sorted({int(share * (len(centres) - 1)) for share in (0.0, 1 / 3, 2 / 3, 1.0)}) if centres else []
    counts = {"narrow": narrow.count(), "boxed": boxes.count(), "places": [centres[index] for index in picks]}
    return fill, counts


def width_faults(region, width):
    """Places where a piece is narrower than width, measured as a straight line (Euclidean),
    across corners too and where a piece touches itself or another at a point."""
    return width_check(region, width).polygons(1)


def width_check(region, width):
    region = region.dup()
    region.merged_semantics = True
    region.min_coherence = False
    return region.width_check(width, False, db.Metrics.Euclidian)


def largest_box(polygon, width):
    """The largest axis-parallel box inside a Manhattan polygon whose sides are both width or more."""
    points = [point for edge in polygon.each_edge() for point in (edge.p1, edge.p2)]
    xs = sorted({point.x for point in points})
    ys = sorted({point.y for point in points})
    inside = [[polygon.inside(db.Point((xs[i] + xs[i + 1]) // 2, (ys[j] + ys[j + 1]) // 2))
               for j in range(len(ys) - 1)] for i in range(len(xs) - 1)]
    best, best_area = None, 0
    for left in range(len(xs) - 1):
        rows = [True] * (len(ys) - 1)
        for right in range(left, len(xs) - 1):
            rows = [row and inside[right][j] for j, row in enumerate(rows)]
            span = xs[right + 1] - xs[left]
            if span < width:
                continue
            bottom = 0
            while bottom < len(rows):
                if not rows[bottom]:
                    bottom += 1
                    continue
                top = bottom
                while top + 1 < len(rows) and rows[top + 1]:
                    top += 1
                height = ys[top + 1] - ys[bottom]
                if height >= width and span * height > best_area:
                    best, best_area = db.Box(xs[left], ys[bottom], xs[right + 1], ys[top + 1]), span * height
                bottom = top + 1
    return best


def feol_fill(layout, top, settings, area, macros):
    """Activ and GatPoly squares on alternate sites of one grid, clear of every cell and macro."""
    feol = settings["feol"]
    cells = cell_boxes(layout, top, feol["device_layers"])
    free = area - cells.sized(microns(feol["cell_keepout"])) - macros.sized(microns(settings["macro_keepout"]))
    pitch = microns(feol["pitch"])
    bbox = area.bbox()
    activ, poly = db.Region(), db.Region()
    for column in range(bbox.left // pitch, bbox.right // pitch + 1):
        for row in range(bbox.bottom // pitch, bbox.top // pitch + 1):
            x, y = column * pitch, row * pitch
            if (column + row) % 2 == 0:
                size = [microns(value) for value in feol["activ"]]
                activ.insert(db.Box(x, y, x + size[0], y + size[1]))
            else:
                size = [microns(value) for value in feol["gatpoly"]]
                poly.insert(db.Box(x, y, x + size[0], y + size[1]))
    return activ.inside(free), poly.inside(free)


def windows(area):
    """The rules' windows, stepped from the southwest corner, with a last row and column on the far edges."""
    bbox = area.bbox()
    size, step = microns(WINDOW), microns(WINDOW_STEP)

    def starts(low, high):
        points = list(range(low, high - size + 1, step))
        if points[-1] + size < high:
            points.append(high - size)
        return points

    for x in starts(bbox.left, bbox.right):
        for y in starts(bbox.bottom, bbox.top):
            yield db.Box(x, y, x + size, y + size)


def density(layout, top, number, fill, area):
    """Global and window densities over the L, drawn shapes and fill together."""
    before = drawn(layout, top, number, [0]) & area
    after = (before + fill).merged()
    block = area.area()
    local = []
    for box in windows(area):
        inside = (area & db.Region(box)).area()
        if inside > 0:
            local.append(after.area(box) / inside)
    return before.area() / block, after.area() / block, min(local), max(local)


def work(job):
    gds, settings, name = job
    started = time.time()
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    area = block_area().sized(-microns(settings["edge_keepout"]))
    macros = macro_boxes(layout, top, settings["macro_prefix"])
    whole = block_area()
    results = {}
    if name == "feol":
        activ, poly = feol_fill(layout, top, settings, area, macros)
        for layer, number, fill in (("Activ", 1, activ), ("GatPoly", 5, poly)):
            results[layer] = (number, fill, density(layout, top, number, fill, whole), None)
    else:
        rule = settings["metal"][name]
        fill, counts = metal_fill(layout, top, name, rule, settings, area, macros)
        # The finished fill, measured against the kit's filler width and spacing (rule_width, rule_space)
        counts["width_faults"] = width_check(fill, microns(rule["rule_width"])).count()
        counts["space_faults"] = fill.space_check(microns(rule["rule_space"]), False, db.Metrics.Euclidian).count()
        results[name] = (rule["gds"][0], fill, density(layout, top, rule["gds"][0], fill, whole), counts)
    print(f"fill: {name} done in {time.time() - started:.0f} s", flush=True)
    return {layer: (value[0], [str(polygon) for polygon in value[1].each()], *value[2:]) for layer, value in results.items()}


def main():
    gds_in, settings_file, clock_file, gds_out, report_file, shapes_file = sys.argv[1:7]
    threads = int(os.environ.get("FILL_THREADS", "4"))
    settings = json.load(open(settings_file))
    settings["clock_wires"] = clock_file
    started = time.time()

    # Fill each layer in a process of its own
    layers = os.environ.get("FILL_LAYERS", "").split() or ["feol"] + list(settings["metal"])
    jobs = [(gds_in, settings, name) for name in layers]
    with multiprocessing.Pool(threads) as pool:
        parts = pool.map(work, jobs)
    results = {layer: value for part in parts for layer, value in part.items()}

    # Add fill and the block's boundary to the top cell
    layout = db.Layout()
    layout.read(gds_in)
    top = layout.top_cell()
    boundary = layout.layer(*settings["boundary_gds"])
    top.shapes(boundary).insert(block_area())
    order = [layer for layer in ["Activ", "GatPoly"] + list(settings["metal"]) if layer in results]
    with open(shapes_file, "w") as shapes:
        for layer in order:
            number, polygons, _, _ = results[layer]
            index = layout.layer(number, settings["fill_datatype"])
            for text in polygons:
                polygon = db.Polygon.from_s(text)
                top.shapes(index).insert(polygon)
                if layer in settings["metal"]:
                    for piece in polygon.decompose_trapezoids():
                        box = piece.bbox()
                        shapes.write(f"{layer} {box.left} {box.bottom} {box.right} {box.top}\n")
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    layout.write(gds_out, options)

    # Report shapes and densities against the kit's bounds, each window taken over its part of the L
    faults = []
    with open(report_file, "w") as report:
        report.write(f"{'layer':10s} {'shapes':>8s} {'before':>7s} {'after':>7s} {'window min':>10s} {'window max':>10s}\n")
        for layer in order:
            _, polygons, (before, after, low, high), _ = results[layer]
            report.write(f"{layer:10s} {len(polygons):8d} {100 * before:6.2f}% {100 * after:6.2f}% {100 * low:9.2f}% {100 * high:9.2f}%\n")
            bounds = settings["density"][layer]
            for kind, value in (("global", after), ("window", low), ("window", high)):
                least, most = bounds.get(kind, [0.0, 1.0])
                if not least <= value <= most:
                    faults.append(f"{layer} {kind} density {100 * value:.2f}% outside {100 * least:.0f}% to {100 * most:.0f}%")
        # Metal pieces cut back to a box, and what the finished fill still breaks of its own widths and spacing
        report.write(f"\n{'layer':10s} {'narrow':>8s} {'boxed':>8s} {'width':>8s} {'space':>8s}\n")
        for layer in order:
            counts = results[layer][3]
            if counts is None:
                continue
            report.write(f"{layer:10s} {counts['narrow']:8d} {counts['boxed']:8d} {counts['width_faults']:8d} {counts['space_faults']:8d}\n")
            rule = settings["metal"][layer]
            if counts["width_faults"]:
                faults.append(f"{layer} fill width: {counts['width_faults']} places under {rule['rule_width']} um")
            if counts["space_faults"]:
                faults.append(f"{layer} fill space: {counts['space_faults']} places under {rule['rule_space']} um")
        report.write("\n")
        for layer in order:
            counts = results[layer][3]
            for x, y in counts["places"] if counts else []:
                report.write(f"narrow {layer} {x / 1000:.3f} {y / 1000:.3f}\n")
        report.write("\n")
        for fault in faults:
            report.write(f"FAIL  {fault}\n")
        report.write(f"result: {'FAIL' if faults else 'pass'}\n")
    print(open(report_file).read(), end="")
    peak = max(resource.getrusage(resource.RUSAGE_SELF).ru_maxrss, resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss)
    size = (os.path.getsize(gds_out) + os.path.getsize(shapes_file)) / 1e6
    print(f"fill: wrote {gds_out} in {time.time() - started:.0f} s with {threads} processes, "
          f"largest process {peak / 1e6:.1f} GB, {size:.0f} MB written", flush=True)
    if faults:
        print(f"fill: FAIL, {len(faults)} bounds missed")
        sys.exit(1)


if __name__ == "__main__":
    main()
