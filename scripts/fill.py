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
    half = microns(rule["min_width"]) // 2
    fill = (free & pattern(area, rule["box"], rule["pitch"])).sized(-half).sized(half)
    fill.merged_semantics = True
    fill = fill.merged()

    # Drop pieces that the opening left closer than the fill spacing
    close = fill.space_check(microns(rule["fill_space"])).polygons()
    if not close.is_empty():
        fill -= fill.interacting(close)
    return fill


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
            results[layer] = (number, fill, density(layout, top, number, fill, whole))
    else:
        rule = settings["metal"][name]
        fill = metal_fill(layout, top, name, rule, settings, area, macros)
        results[name] = (rule["gds"][0], fill, density(layout, top, rule["gds"][0], fill, whole))
    print(f"fill: {name} done in {time.time() - started:.0f} s", flush=True)
    return {layer: (number, [str(polygon) for polygon in fill.each()], figures) for layer, (number, fill, figures) in results.items()}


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
            number, polygons, _ = results[layer]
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
            _, polygons, (before, after, low, high) = results[layer]
            report.write(f"{layer:10s} {len(polygons):8d} {100 * before:6.2f}% {100 * after:6.2f}% {100 * low:9.2f}% {100 * high:9.2f}%\n")
            bounds = settings["density"][layer]
            for kind, value in (("global", after), ("window", low), ("window", high)):
                least, most = bounds.get(kind, [0.0, 1.0])
                if not least <= value <= most:
                    faults.append(f"{layer} {kind} density {100 * value:.2f}% outside {100 * least:.0f}% to {100 * most:.0f}%")
        for fault in faults:
            report.write(f"FAIL  {fault}\n")
        report.write(f"result: {'FAIL' if faults else 'pass'}\n")
    print(open(report_file).read(), end="")
    peak = max(resource.getrusage(resource.RUSAGE_SELF).ru_maxrss, resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss)
    size = (os.path.getsize(gds_out) + os.path.getsize(shapes_file)) / 1e6
    print(f"fill: wrote {gds_out} in {time.time() - started:.0f} s with {threads} processes, "
          f"largest process {peak / 1e6:.1f} GB, {size:.0f} MB written", flush=True)
    if faults:
        print(f"fill: FAIL, {len(faults)} density bounds missed")
        sys.exit(1)


if __name__ == "__main__":
    main()
