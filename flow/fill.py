import bisect
import math
import multiprocessing
import sys
import time
import traceback

import pya


# SETTINGS
LEVELS = ("rx_section", "rizhao_rx")
BOUNDARY = ((189, 4), (189, 0))
CELL_PREFIX = "sg13g2_"
FILLER_PREFIX = "sg13g2_fill"
FILL = 22
NOFILL = 23
SLIT = 24
NO_METAL_FILL = (160, 0)
PIN = 2
GRID_LAYER = 67
TRANS = (26, 0)
GRID = 5
TILE = 200.0
WINDOW = 800.0
WINDOW_STEP = 400.0

# Fill steps, lightest first: (keep-away from drawn shapes, space between the
# large squares on open ground). Each tile takes the lightest step that meets
# the layer's target, so signal metal keeps 1.0 um where density allows.
SIGNAL_STEPS = ((1.0, 4.0), (1.0, 2.5), (1.0, 1.5), (0.8, 1.5), (0.6, 1.5), (0.5, 1.5), (0.42, 1.5))
RAIL_STEPS = ((0.42, 4.0), (0.42, 2.5), (0.42, 1.5))
# At the top, long wires on weak drivers run across the die, and fill at
# 0.42 um beside them, or over and under them, took the slow corner's setup
# from +0.215 ns to -0.72 ns in an estimate with grounded fill. There signal
# metal keeps 1.0 um beside a wire, and no fill lies within WIRE_SHADOW of a
# signal wire on the next routing layer up or down.
TOP_SIGNAL_STEPS = ((1.0, 4.0), (1.0, 2.5), (1.0, 1.5))
WIRE_SHADOW = 0.5
SIGNAL_LAYERS = (10, 30, 50, 67)
TOP_STEPS = ((3.0, 5.0), (3.0, 4.0), (3.0, 3.0))
ACTIV_STEPS = ((0.42, 2.0),)
POLY_STEPS = ((1.1, 2.0),)

METAL_SIZES = ((5.0, 2.0), (2.0, 5.0), (2.0, 2.0), (5.0, 1.0), (1.0, 5.0), (1.0, 1.0))
TOP_SIZES = ((10.0, 5.0), (5.0, 10.0), (5.0, 5.0))
POLY_SIZES = ((5.0, 2.0), (2.0, 5.0), (2.0, 2.0), (5.0, 0.7), (0.7, 5.0), (0.7, 0.7))


def fail(message):
    sys.stderr.write("fill: error: %s\n" % message)
    sys.exit(1)


def log(message):
    sys.stdout.write("fill: [%4.0f s] %s\n" % (time.time() - started, message))
    sys.stdout.flush()


def parameter(name, default=None):
    value = globals().get(name)
    if isinstance(value, str) and value:
        return value
    if default is None:
        fail("parameter %s is missing (-rd %s=...)" % (name, name))
    return default


def dbu_of(microns):
    return int(round(microns / layout.dbu))


def down(value):
    return (value // GRID) * GRID


def up(value):
    return -((-value) // GRID) * GRID


def split(length, least, most, space):
    count = max(1, math.ceil((length + space) / (most + space)))
    while count >= 1:
        piece = down((length - (count - 1) * space) // count)
        if least <= piece <= most:
            return count, piece
        if piece > most:
            break
        count -= 1
    return (length + space) // (most + space), most


# LAYER PLANS
class Plan:
    def __init__(self, name, layer, kind, width, space, open_size, sizes, edge, steps, density, target, cap):
        self.name = name
        self.layer = layer
        self.kind = kind
        self.width = width
        self.space = space
        self.open_size = open_size
        self.sizes = sizes
        self.edge = edge
        self.steps = steps
        self.density = density
        self.target = target
        self.cap = cap
        self.obstacles = []
        self.blocks = pya.Region()
        self.reserved = pya.Region()
        self.block_margin = None
        self.skipped = []
        self.notes = []
        self.result = None


def metal_plan(name, layer, steps):
    return Plan(name, layer, "metal", (1.0, 5.0), 0.42, (5.0, 5.0), METAL_SIZES, 0.5, steps,
                ([(layer, 0), (layer, FILL)], [(layer, SLIT)]), 0.42, 0.55)


def top_metal_plan(name, layer):
    return Plan(name, layer, "top", (5.0, 10.0), 3.0, (10.0, 10.0), TOP_SIZES, 1.5, TOP_STEPS,
                ([(layer, 0), (layer, FILL)], [(layer, SLIT)]), 0.38, 0.55)


def activ_plan():
    return Plan("Activ", 1, "activ", (1.0, 5.0), 0.42, (5.0, 5.0), METAL_SIZES, 0.5, ACTIV_STEPS,
                ([(1, 0), (1, FILL), (1, 20)], []), 0.0, 0.50)


def poly_plan():
    return Plan("GatPoly", 5, "poly", (0.7, 5.0), 0.8, (5.0, 5.0), POLY_SIZES, 0.5, POLY_STEPS,
                ([(5, 0), (5, FILL)], []), 0.0, 1.0)


# LAYOUT ACCESS
def layers_of(number, datatypes=None, without=()):
    found = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != number or info.datatype in without:
            continue
        if datatypes is None or info.datatype in datatypes:
            found.append(index)
    return found


def shapes_of(indexes, skipped=()):
    if not indexes:
        return pya.Region()
    iterator = pya.RecursiveShapeIterator(layout, top, indexes)
    if skipped:
        iterator.unselect_cells(list(skipped))
    return iterator


def outline(instance, box=None):
    box = box or instance.cell.bbox()
    return [box.transformed(trans) for trans in instance.cell_inst.each_cplx_trans()]


def placements():
    boundary = [index for number, datatype in BOUNDARY for index in layers_of(number, [datatype])]
    # Cells with a prBoundary
    bounded = {}
    for cell in layout.each_cell():
        box = pya.Box()
        for index in boundary:
            for shape in cell.shapes(index).each():
                box += shape.bbox()
        if not box.empty():
            bounded[cell.cell_index()] = box
    # Outlines by kind
    outlines = {"partition": pya.Region(), "macro": pya.Region(), "cell": pya.Region(), "logic": pya.Region()}
    macros = {}
    for instance in top.each_inst():
        if instance.cell_index not in bounded:
            continue
        name = instance.cell.name
        if name == partition:
            kind = "partition"
        elif name.startswith(CELL_PREFIX):
            kind = "cell"
            if not name.startswith(FILLER_PREFIX):
                for box in outline(instance, bounded[instance.cell_index]):
                    outlines["logic"].insert(box)
        else:
            kind = "macro"
            macros.setdefault(instance.cell_index, []).append(instance)
        for box in outline(instance):
            outlines[kind].insert(box)
    return outlines, macros, set(bounded)


def holds(cell_index, number):
    cell = layout.cell(cell_index)
    return any(not cell.bbox_per_layer(index).empty() for index in layers_of(number))


def pin_strips():
    # Strips between each pin edge and the partition's Metal5 grid
    grid = pya.Box()
    for index in layers_of(GRID_LAYER, [0]):
        grid += top.bbox_per_layer(index)
    if grid.empty():
        fail("%s has no Metal5 grid" % level)
    edges = set()
    for index in [index for number in (8,) + SIGNAL_LAYERS for index in layers_of(number, [PIN])]:
        for shape in top.shapes(index).each():
            box = shape.bbox()
            edges.update(side for side, touches in (("north", box.top >= die.top), ("south", box.bottom <= die.bottom),
                                                    ("west", box.left <= die.left), ("east", box.right >= die.right))
                         if touches)
    strips = {"north": pya.Box(die.left, grid.top, die.right, die.top),
              "south": pya.Box(die.left, die.bottom, die.right, grid.bottom),
              "west": pya.Box(die.left, die.bottom, grid.left, die.top),
              "east": pya.Box(grid.right, die.bottom, die.right, die.top)}
    region = pya.Region()
    for side in sorted(edges):
        if not strips[side].empty() and strips[side].area() > 0:
            region.insert(strips[side])
    return region, sorted(edges)


def tiling(frame=None, workers=None):
    # Tiles start at the origin whatever the frame, and a border adds tiles
    # unless the count is fixed.
    frame = frame or die
    processor = pya.TilingProcessor()
    processor.dbu = layout.dbu
    processor.frame = frame.to_dtype(layout.dbu)
    processor.tile_origin(frame.left * layout.dbu, frame.bottom * layout.dbu)
    processor.tile_size(TILE, TILE)
    size = dbu_of(TILE)
    processor.tiles(-(-frame.width() // size), -(-frame.height() // size))
    processor.threads = workers or threads
    return processor


def tile_key(tile):
    size = dbu_of(TILE)
    return (tile.left - die.left) // size, (tile.bottom - die.bottom) // size


# DENSITY WINDOWS
def density_windows():
    size = dbu_of(WINDOW)
    step = dbu_of(WINDOW_STEP)
    width, height = die.width(), die.height()
    # Regular windows
    count_x = max(1 + (width - size) // step, 1)
    count_y = max(1 + (height - size) // step, 1)
    origins = [(die.left + i * step, die.bottom + j * step)
               for i in range(count_x) for j in range(count_y)]

    # Edge windows as the kit's density deck adds them
    top_row = height > size + (count_y - 1) * step
    right_column = width > size + (count_x - 1) * step
    top_y = die.bottom + max(height - size, 0)
    right_x = die.left + max(width - size, 0)
    if top_row:
        origins += [(die.left + i * step, top_y) for i in range(max(2, count_x))]
    if right_column:
        origins += [(right_x, die.bottom + j * step) for j in range(max(2, count_y))]
    if (top_row and width > size) or (right_column and height > size):
        origins += [(right_x, top_y), (right_x, top_y + step)]

    # Clipped to the die
    windows = []
    for x, y in origins:
        window = pya.Box(x, y, x + size, y + size) & die
        if not window.empty() and window.area() > 0 and window not in windows:
            windows.append(window)
    return windows


# Density cells between window edges
class Cells:
    def __init__(self, windows):
        self.windows = windows
        xs = {die.left, die.right}
        ys = {die.bottom, die.top}
        for window in windows:
            xs.update((window.left, window.right))
            ys.update((window.bottom, window.top))
        self.xs = sorted(xs)
        self.ys = sorted(ys)

    def boxes(self, area):
        first_x = max(bisect.bisect_right(self.xs, area.left) - 1, 0)
        first_y = max(bisect.bisect_right(self.ys, area.bottom) - 1, 0)
        for i in range(first_x, len(self.xs) - 1):
            if self.xs[i] >= area.right:
                break
            for j in range(first_y, len(self.ys) - 1):
                if self.ys[j] >= area.top:
                    break
                cell = pya.Box(self.xs[i], self.ys[j], self.xs[i + 1], self.ys[j + 1])
                if cell.overlaps(area):
                    yield (i, j), cell

    def split(self, tile, region):
        if region.is_empty():
            return []
        parts = []
        for key, cell in self.boxes(tile):
            if cell.contains(tile.p1) and cell.contains(tile.p2):
                parts.append((key, region.area()))
            else:
                parts.append((key, (region & pya.Region(cell)).area()))
        return parts

    def densities(self, *areas):
        # Global, then every window
        overall = sum(sum(area.values()) for area in areas) / die.area()
        windows = []
        for window in self.windows:
            covered = sum(area.get(key, 0) for key, _ in self.boxes(window) for area in areas)
            windows.append((covered / window.area(), window))
        return overall, min(windows), max(windows)


class CellAreas(pya.TileOutputReceiver):
    def __init__(self):
        self.areas = {}
        self.tiles = {}

    def put(self, ix, iy, tile, region, dbu, clip):
        self.tiles[tile_key(tile)] = region.area()
        for key, area in cells.split(tile, region):
            self.areas[key] = self.areas.get(key, 0) + area


def measure(plan):
    keep, remove = plan.density
    processor = tiling()
    processor.input("keep", shapes_of([i for number, datatype in keep for i in layers_of(number, [datatype])]))
    processor.input("remove", shapes_of([i for number, datatype in remove for i in layers_of(number, [datatype])]))
    receiver = CellAreas()
    processor.output("out", receiver)
    processor.queue("_output(out, ((keep - remove) & _tile).merged)")
    processor.execute("density of %s" % plan.name)
    return receiver


# FILL OF ONE TILE
class Forward(pya.TileOutputReceiver):
    # A tiling processor owns its receivers, so each run gets a fresh one.
    def __init__(self, target):
        self.target = target

    def put(self, ix, iy, tile, data, dbu, clip):
        self.target.put(tile, data)


class TileFill:
    def __init__(self, plan, tile_before):
        self.plan = plan
        self.tile_before = tile_before
        self.keepaways = sorted({keepaway for keepaway, _ in plan.steps}, reverse=True)
        self.boxes = pya.Region()
        self.areas = {}
        self.chosen = {}
        self.removed = 0
        self.thinned = 0
        self.room = False
        self.least = dbu_of(plan.width[0])
        self.most = dbu_of(plan.width[1])
        self.space = dbu_of(plan.space)
        self.half = up((self.space + 1) // 2)

        self.scratch = pya.Layout()
        self.scratch.dbu = layout.dbu
        self.holder = self.scratch.create_cell("TILE")
        self.scratch_layer = self.scratch.layer(1, 0)
        self.patterns = {}

    def pattern(self, width, height):
        if (width, height) not in self.patterns:
            cell = self.scratch.create_cell("P%dx%d" % (width, height))
            cell.shapes(self.scratch_layer).insert(pya.Box(0, 0, width, height))
            self.patterns[(width, height)] = cell.cell_index()
        return self.patterns[(width, height)]

    def grid_stage(self, region, size, space, moat):
        width, height = dbu_of(size[0]), dbu_of(size[1])
        parts = pya.Region()
        untouched = pya.Region()
        self.holder.fill_region(region, self.pattern(width, height), pya.Box(0, 0, width, height),
                                pya.Vector(width + space, 0), pya.Vector(0, height + space),
                                None, parts, pya.Vector(moat, moat), untouched)

        # Copy the boxes out before the instances go: a region made from a
        # shape iterator reads the layout lazily.
        placed = pya.Region()
        placed.insert(self.holder.begin_shapes_rec(self.scratch_layer))
        self.holder.clear_insts()
        return placed, parts + untouched

    def cut_boxes(self, rectangles):
        placed = pya.Region()
        for polygon in rectangles.each():
            box = polygon.bbox()
            left, bottom = up(box.left), up(box.bottom)
            width, height = down(box.right) - left, down(box.top) - bottom
            if width < self.least or height < self.least:
                continue
            # Even pieces within the width limits
            columns, piece_x = split(width, self.least, self.most, self.space)
            rows, piece_y = split(height, self.least, self.most, self.space)
            left += down((width - columns * piece_x - (columns - 1) * self.space) // 2)
            bottom += down((height - rows * piece_y - (rows - 1) * self.space) // 2)
            for column in range(columns):
                x = left + column * (piece_x + self.space)
                for row in range(rows):
                    y = bottom + row * (piece_y + self.space)
                    placed.insert(pya.Box(x, y, x + piece_x, y + piece_y))
        return placed

    def box_stage(self, region):
        rectangles = region.rectangles().with_bbox_min(self.least, None, False)
        return self.cut_boxes(rectangles), region.non_rectangles()

    def piece_stage(self, region, orientation):
        # Rectangles of a decomposition share their cut edges; each side on a
        # cut gives up half the space so that neighbours stay apart.
        pieces = region.decompose_convex_to_region(orientation)
        pieces.merged_semantics = False
        sides = pieces.edges()
        sides.merged_semantics = False
        cuts = {}
        for edge in sides.inside_part(region).each():
            if edge.dx() == 0:
                cuts.setdefault(("x", edge.x1), []).append((min(edge.y1, edge.y2), max(edge.y1, edge.y2)))
            elif edge.dy() == 0:
                cuts.setdefault(("y", edge.y1), []).append((min(edge.x1, edge.x2), max(edge.x1, edge.x2)))

        def inset(key, low, high):
            return self.half if any(a < high and b > low for a, b in cuts.get(key, ())) else 0

        shrunk = pya.Region()
        for polygon in pieces.each():
            box = polygon.bbox()
            if not polygon.is_box() or box.width() < self.least or box.height() < self.least:
                continue
            box = pya.Box(box.left + inset(("x", box.left), box.bottom, box.top),
                          box.bottom + inset(("y", box.bottom), box.left, box.right),
                          box.right - inset(("x", box.right), box.bottom, box.top),
                          box.top - inset(("y", box.top), box.left, box.right))
            if box.width() >= self.least and box.height() >= self.least:
                shrunk.insert(box)
        return self.cut_boxes(shrunk)

    def fill(self, region, open_space, orientations):
        plan = self.plan

        # Squares on open ground keep a moat just wide enough that no box
        # fits between two of them, so their spacing sets the open density.
        moat = max(self.space, up((open_space - self.least) // 2 + 1))

        # Open ground, then rectangles, then leftovers
        placed, rest = self.grid_stage(region, plan.open_size, open_space, moat)
        best = None
        if not rest.is_empty():
            for orientation in orientations:
                boxes = self.piece_stage(rest, orientation)
                if best is None or boxes.area() > best[1].area():
                    best = (orientation, boxes)
            placed += best[1]
            rest -= best[1].sized(self.space)
        for size in plan.sizes:
            if rest.is_empty():
                break
            boxes, rest = self.box_stage(rest)
            placed += boxes
            boxes, rest = self.grid_stage(rest, size, self.space, self.space)
            placed += boxes
        boxes, rest = self.box_stage(rest)
        placed += boxes
        return self.check(self.snap(placed)), (best[0] if best else None)

    def put(self, tile, frees):
        plan = self.plan
        frees = dict(zip(self.keepaways, frees))
        if all(free.is_empty() for free in frees.values()):
            return
        if not self.room and not frees[self.keepaways[-1]].sized(-(self.least // 2)).is_empty():
            self.room = True
        ground = (tile & die).area() - (plan.reserved & pya.Region(tile)).area()
        drawn = self.tile_before.get(tile_key(tile), 0)

        # Trial fills per step
        trials = {}
        orientations = [(pya.Polygon.PO_horizontal, pya.Polygon.PO_vertical)]

        def meets(index):
            if index not in trials:
                keepaway, open_space = plan.steps[index]
                placed, orientation = self.fill(frees[keepaway], dbu_of(open_space), orientations[0])
                if orientation is not None:
                    orientations[0] = (orientation,)
                trials[index] = placed
            return drawn + trials[index].area() >= plan.target * ground

        # Lightest step that meets the target, by bisection
        last = len(plan.steps) - 1
        if meets(0) or last == 0:
            chosen = 0
        elif not meets(last):
            chosen = last
        else:
            failing, chosen = 0, last
            while chosen - failing > 1:
                middle = (failing + chosen) // 2
                if meets(middle):
                    chosen = middle
                else:
                    failing = middle

        # Cap and record
        placed = self.thin(trials[chosen], drawn + trials[chosen].area() - plan.cap * ground)
        self.boxes += placed
        self.chosen[plan.steps[chosen]] = self.chosen.get(plan.steps[chosen], 0) + ground
        for key, area in cells.split(tile, placed):
            self.areas[key] = self.areas.get(key, 0) + area

    def thin(self, placed, excess):
        # Thin evenly down to the cap
        if excess <= 0:
            return placed
        total = placed.area()
        if excess >= total:
            self.thinned += total
            return pya.Region()
        boxes = sorted((polygon.bbox() for polygon in placed.each()), key=lambda box: (box.bottom, box.left))
        share = excess / total
        debt = 0.0
        kept = pya.Region()
        for box in boxes:
            debt += share * box.area()
            if debt >= box.area():
                debt -= box.area()
                self.thinned += box.area()
            else:
                kept.insert(box)
        kept.merged_semantics = False
        return kept

    def snap(self, placed):
        # Shrink off-grid boxes onto the 5 nm grid
        offgrid = placed.grid_check(GRID, GRID)
        if offgrid.is_empty():
            return placed
        moved = placed.interacting(offgrid.polygons(1))
        placed = placed - moved
        for polygon in moved.each():
            box = polygon.bbox()
            box = pya.Box(up(box.left), up(box.bottom), down(box.right), down(box.top))
            if box.width() >= self.least and box.height() >= self.least:
                placed.insert(box)
        return placed

    def check(self, placed):
        # Parts of the allowed region can meet at a corner, so boxes of two
        # parts can come too close; both boxes of such a pair are dropped.
        placed.merged_semantics = False
        count = placed.count()
        crowded = placed.merged().interacting(placed, 2)
        near = placed.space_check(self.space, False, pya.Region.Euclidian).polygons(1)
        bad = crowded + near
        if not bad.is_empty():
            placed = placed.not_interacting(bad)
            placed.merged_semantics = False
        self.removed += count - placed.count()
        return placed


def fill_columns(plan, tile_before, columns, workers):
    edge = dbu_of(plan.edge)
    area = pya.Region(die.enlarged(-edge, -edge))
    if plan.block_margin is not None:
        area -= plan.blocks.sized(dbu_of(plan.block_margin))
    receiver = TileFill(plan, tile_before)
    reach = max([distance for _, _, distance in plan.obstacles] + [plan.steps[0][0], plan.space])

    # Tile script
    script = "var cut = Region.new(_tile.bbox.enlarged(-seam, -seam)); var base = (area & cut)"
    for number, (name, source, distance) in enumerate(plan.obstacles):
        if distance > 0:
            script += " - obstacle%d.sized(%d)" % (number, dbu_of(distance))
        else:
            script += " - obstacle%d" % number
    script += "; var drawn = own.merged"

    # Allowed region per keep-away
    frees = []
    for keepaway in receiver.keepaways:
        keep = dbu_of(keepaway)
        if plan.block_margin is None:
            frees.append("base - drawn.sized(%d) - blocks.sized(%d)" % (keep, keep))
        else:
            frees.append("base - drawn.sized(%d)" % keep)
    script += "; _output(out, [%s])" % ", ".join(frees)

    # One run per tile column
    size = dbu_of(TILE)
    for first, last in columns:
        frame = pya.Box(die.left + first * size, die.bottom, min(die.left + last * size, die.right), die.top)
        processor = tiling(frame, workers)
        processor.tile_border(reach + 1.0, reach + 1.0)
        processor.input("area", area)
        processor.input("blocks", plan.blocks)
        processor.input("own", shapes_of(layers_of(plan.layer, without=(FILL, NOFILL)), plan.skipped))
        for number, (name, source, distance) in enumerate(plan.obstacles):
            processor.input("obstacle%d" % number, source)
        processor.output("out", Forward(receiver))
        processor.var("seam", up((dbu_of(plan.space) + 1) // 2))
        processor.queue(script)
        processor.execute("fill of %s" % plan.name)
    return receiver


def fill_worker(plan, tile_before, columns, pipe):
    try:
        receiver = fill_columns(plan, tile_before, columns, 1)
        boxes = [(box.left, box.bottom, box.right, box.top)
                 for box in (polygon.bbox() for polygon in receiver.boxes.each())]
        pipe.send((None, boxes, receiver.areas, receiver.chosen, receiver.removed, receiver.thinned, receiver.room))
    except Exception:
        pipe.send((traceback.format_exc(), None, None, None, None, None, None))
    pipe.close()


def fill_layer(plan, tile_before):
    count = -(-die.width() // dbu_of(TILE))
    if threads == 1:
        return fill_columns(plan, tile_before, [(0, count)], 1)

    # Each worker is a fork sharing the loaded layout and takes every n-th
    # tile column, since one Python receiver would serialize the fill.
    context = multiprocessing.get_context("fork")
    workers = []
    for worker in range(threads):
        columns = [(column, column + 1) for column in range(worker, count, threads)]
        if not columns:
            continue
        receiving, sending = context.Pipe(False)
        process = context.Process(target=fill_worker, args=(plan, tile_before, columns, sending))
        process.start()
        sending.close()
        workers.append((process, receiving))

    # Collect the workers
    result = TileFill(plan, tile_before)
    for process, receiving in workers:
        error, boxes, areas, chosen, removed, thinned, room = receiving.recv()
        process.join()
        if error or process.exitcode != 0:
            fail("fill worker for %s failed:\n%s" % (plan.name, error or "exit code %s" % process.exitcode))
        for box in boxes:
            result.boxes.insert(pya.Box(*box))
        for key, area in areas.items():
            result.areas[key] = result.areas.get(key, 0) + area
        for step, ground in chosen.items():
            result.chosen[step] = result.chosen.get(step, 0) + ground
        result.removed += removed
        result.thinned += thinned
        result.room = result.room or room
    return result


# START
started = time.time()

# Parameters
in_gds = parameter("in_gds")
out_gds = parameter("out_gds")
level = parameter("level")
partition = parameter("partition", "rx_section")
report_file = parameter("report")
threads = int(parameter("threads", "4"))

if level not in LEVELS:
    fail("level %s is not one of %s" % (level, ", ".join(LEVELS)))

# Layout and top cell
layout = pya.Layout()
try:
    layout.read(in_gds)
except RuntimeError as error:
    fail("cannot read %s: %s" % (in_gds, error))

tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != level:
    fail("top cell is %s, expected %s" % (", ".join(cell.name for cell in tops) or "missing", level))
top = tops[0]

# Die and placements
die = pya.Box()
for number, datatype in BOUNDARY:
    for index in layers_of(number, [datatype]):
        for shape in top.shapes(index).each():
            die += shape.bbox()
if die.empty():
    fail("top cell %s has no prBoundary" % level)
if not die.contains(top.bbox().p1) or not die.contains(top.bbox().p2):
    fail("layout of %s reaches beyond its prBoundary" % level)

outlines, macros, bounded = placements()
if level == "rizhao_rx" and outlines["partition"].is_empty():
    fail("partition %s is not placed in %s" % (partition, level))
instances = outlines["partition"] + outlines["macro"] + outlines["cell"]
partition_cells = [layout.cell(partition).cell_index()] if level == "rizhao_rx" else []
log("read %s: top %s, die %s um, %d partitions, %d macros, %d cells"
    % (in_gds, level, die.to_dtype(layout.dbu), outlines["partition"].count(),
       outlines["macro"].count(), outlines["cell"].count()))

if level == "rx_section":
    strips, strip_edges = pin_strips()
    log("pin strips on the %s edges, %.1f um2" % (" and ".join(strip_edges), strips.area() * layout.dbu ** 2))

# PLANS PER LEVEL
plans = [metal_plan("Metal1", 8, RAIL_STEPS)]
signal_steps = TOP_SIGNAL_STEPS if level == "rizhao_rx" else SIGNAL_STEPS
plans += [metal_plan("Metal%d" % (number + 2), layer, signal_steps)
          for number, layer in enumerate(SIGNAL_LAYERS)]
if level == "rizhao_rx":
    plans += [top_metal_plan("TopMetal1", 126), top_metal_plan("TopMetal2", 134), activ_plan(), poly_plan()]

# Obstacles and blocks
layer_names = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5", 126: "TopMetal1"}
for plan in plans:
    if not layers_of(plan.layer, [0]):
        fail("layer %d/0 (%s) is missing" % (plan.layer, plan.name))
    plan.obstacles.append(("nofill", shapes_of(layers_of(plan.layer, [NOFILL])), 0.0))

    if plan.kind in ("metal", "top"):
        plan.obstacles.append(("no metal fill", shapes_of(layers_of(NO_METAL_FILL[0], [NO_METAL_FILL[1]])), 0.0))
        plan.obstacles.append(("trans", shapes_of(layers_of(TRANS[0], [TRANS[1]])),
                               1.0 if plan.kind == "metal" else 4.9))

    if plan.kind == "metal" and level == "rizhao_rx":
        # Macros keep Metal1..Metal4 to themselves; a higher metal is filled
        # over a macro that holds none of it.
        blocking = [index for index in macros if plan.layer != 67 or holds(index, plan.layer)]
        plan.skipped = partition_cells + blocking
        plan.blocks = outlines["partition"].dup()
        for index in blocking:
            for instance in macros[index]:
                for box in outline(instance):
                    plan.blocks.insert(box)
        blocked = ["partition " + partition] + sorted(layout.cell(index).name for index in blocking)
        plan.notes.append("not over " + ", ".join(blocked))
        for index in macros:
            if index not in blocking:
                plan.notes.append("over %s, which holds no %s" % (layout.cell(index).name, plan.name))

    if level == "rizhao_rx" and plan.kind in ("metal", "top"):
        # Signal wires of the top on the routing layers next to this one.
        # Inside the partitions and SRAMs the layers are blocked or are grid.
        order = (8,) + SIGNAL_LAYERS + (126,)
        position = order.index(plan.layer) if plan.layer in order else None
        if position is not None:
            neighbours = [layer for layer in (order[position - 1] if position > 0 else None,
                                              order[position + 1] if position + 1 < len(order) else None)
                          if layer in SIGNAL_LAYERS]
            if neighbours:
                wires = sum((layers_of(layer, [0]) for layer in neighbours), [])
                plan.obstacles.append(("wires above and below", shapes_of(wires, partition_cells + list(macros)),
                                       WIRE_SHADOW))
                plan.notes.append("not within %.1f um of the top's wires on %s" % (
                    WIRE_SHADOW, ", ".join(layer_names[layer] for layer in neighbours)))

    if level == "rx_section" and plan.layer in SIGNAL_LAYERS:
        # The abstract leaves the space between the pins and the grid open,
        # and the top's router reaches the pins there and runs Metal4 and
        # Metal5 along the edge. Fill drawn there would meet its wires.
        # Tiles are judged on the ground outside the strips; on the whole
        # ground the edge tiles took 0.42 um beside most wires.
        plan.blocks += strips
        plan.reserved = strips
        plan.notes.append("not in the pin strips between the %s edges and the Metal5 grid" % " and ".join(strip_edges))

    if plan.layer == 8:
        # Metal1 only between filler rails
        plan.blocks += outlines["logic"]
        plan.notes.append("not over standard cells other than fillers")

    if plan.kind in ("activ", "poly"):
        # Instance interiors lie inside the blocked outlines, so their shapes
        # stay out of the obstacles.
        plan.skipped = sorted(bounded)
        plan.blocks = instances
        plan.block_margin = 1.5

    if plan.kind == "activ":
        plan.obstacles += [
            ("gate and contact", shapes_of(layers_of(5, without=(FILL, NOFILL)) + layers_of(6), plan.skipped), 1.1),
            ("well", shapes_of(layers_of(31) + layers_of(32, [0]), plan.skipped), 1.0),
            ("trans", shapes_of(layers_of(TRANS[0], [TRANS[1]]), plan.skipped), 1.0),
            ("pwell block", shapes_of(layers_of(46, [21]), plan.skipped), 1.5),
            ("fill", shapes_of(layers_of(1, [FILL]), plan.skipped), plan.space)]
    elif plan.kind == "poly":
        plan.obstacles += [
            ("device", shapes_of(layers_of(1, without=(NOFILL,)) + layers_of(6) + layers_of(14, [0])
                                 + layers_of(7, [21]) + layers_of(28, [0]), plan.skipped), 1.1),
            ("well", shapes_of(layers_of(31) + layers_of(32, [0]), plan.skipped), 1.1),
            ("trans", shapes_of(layers_of(TRANS[0], [TRANS[1]]), plan.skipped), 1.1),
            ("fill", shapes_of(layers_of(5, [FILL]), plan.skipped), plan.space)]
    else:
        fill_skipped = partition_cells + [index for index in macros if index in plan.skipped]
        plan.obstacles.append(("fill", shapes_of(layers_of(plan.layer, [FILL]), fill_skipped), plan.space))

# SEAM TO THE PARTITIONS
# The partitions' fill was drawn before the top was routed, so the top's
# wires over a partition are held to the kit's fill space from it here.
if level == "rizhao_rx":
    partition_index = layout.cell(partition).cell_index()
    placed = [instance.cplx_trans for instance in top.each_inst() if instance.cell_index == partition_index]
    for plan in plans:
        if plan.kind != "metal":
            continue
        inner = pya.Region()
        for index in layers_of(plan.layer, [FILL]):
            inner += pya.Region(layout.cell(partition_index).begin_shapes_rec(index))
        partition_fill = pya.Region()
        for trans in placed:
            partition_fill += inner.transformed(trans)
        seam = outlines["partition"].sized(dbu_of(plan.space))
        iterator = shapes_of(layers_of(plan.layer, [0, PIN]), partition_cells)
        iterator.region = seam
        wires = pya.Region(iterator) & seam
        touching = wires & partition_fill
        near = wires.separation_check(partition_fill, dbu_of(plan.space))
        if not touching.is_empty() or not near.is_empty():
            first = next(iter(touching.each() if not touching.is_empty() else near.each())).bbox().to_dtype(layout.dbu)
            fail("%d of the top's %s shapes overlap and %d come within %.2f um of the partition's fill, "
                 "first within %s um" % (touching.count(), plan.name, near.count(), plan.space, first))
        plan.notes.append("%d partition fill boxes checked against %d of the top's shapes over the partitions"
                          % (partition_fill.count(), wires.count()))
    log("seam to the partitions checked")

windows = density_windows()
cells = Cells(windows)

# FILL
for plan in plans:
    begun = time.time()
    before = measure(plan)
    plan.before = before.areas
    if plan.kind == "poly":
        # GatPoly fill keeps clear of the new Activ fill, which would need an end cap.
        activ = [other for other in plans if other.kind == "activ"][0]
        plan.obstacles.append(("activ fill", activ.result.boxes, 1.1))
    plan.result = fill_layer(plan, before.tiles)
    if plan.result.boxes.is_empty():
        if plan.kind in ("metal", "top") or plan.result.room:
            fail("no %s fill placed" % plan.name)
        plan.notes.append("no room outside the instances")
    plan.seconds = time.time() - begun
    log("%s: %d boxes, %.0f s" % (plan.name, plan.result.boxes.count(), plan.seconds))

# OUTPUT
# Boxes into the top cell
for plan in plans:
    shapes = top.shapes(layout.layer(plan.layer, FILL))
    for polygon in plan.result.boxes.each():
        shapes.insert(polygon.bbox())

options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(out_gds, options)

# REPORT
def corner(window):
    return "%.0f,%.0f" % (window.left * layout.dbu, window.bottom * layout.dbu)


def keepaway_shares(plan):
    shares = {}
    for (keepaway, _), ground in plan.result.chosen.items():
        shares[keepaway] = shares.get(keepaway, 0) + ground
    total = sum(shares.values()) or 1
    return ", ".join("%.2f um %.0f%%" % (keepaway, 100.0 * ground / total)
                     for keepaway, ground in sorted(shares.items(), reverse=True))


# Density table
lines = ["fill of %s from %s into %s" % (level, in_gds, out_gds),
         "die %s um, %d windows of %.0f um at %.0f um steps, clipped to the die"
         % (die.to_dtype(layout.dbu), len(windows), WINDOW, WINDOW_STEP),
         "",
         "%-10s %8s %7s %7s %7s %7s  %-23s %s" % ("layer", "boxes", "before", "after", "lowest", "highest",
                                                 "worst windows at", "keep-away (share of tiles by area)")]
for plan in plans:
    before, _, _ = cells.densities(plan.before)
    after, lowest, highest = cells.densities(plan.before, plan.result.areas)
    lines.append("%-10s %8d %6.1f%% %6.1f%% %6.1f%% %6.1f%%  %-23s %s"
                 % (plan.name, plan.result.boxes.count(), 100 * before, 100 * after, 100 * lowest[0],
                    100 * highest[0], corner(lowest[1]) + " / " + corner(highest[1]), keepaway_shares(plan)))
# Notes per layer
lines.append("")
for plan in plans:
    details = list(plan.notes)
    steps = ", ".join("%.2f/%.1f %.0f%%" % (step[0], step[1], 100.0 * ground / die.area())
                      for step, ground in sorted(plan.result.chosen.items(), reverse=True))
    if len(plan.steps) > 1:
        details.append("steps (keep-away/open space) by share of the die: " + steps)
    if plan.result.removed:
        details.append("%d boxes dropped by the spacing check" % plan.result.removed)
    if plan.result.thinned:
        details.append("%.1f%% of the die thinned out under the %.0f%% cap"
                       % (100.0 * plan.result.thinned / die.area(), 100 * plan.cap))
    details.append("%.0f s" % plan.seconds)
    lines.append("%s: %s" % (plan.name, "; ".join(details)))
lines.append("run time %.0f s with %d threads" % (time.time() - started, threads))

# Report file
text = "\n".join(lines) + "\n"
sys.stdout.write(text)
with open(report_file, "w") as stream:
    stream.write(text)
