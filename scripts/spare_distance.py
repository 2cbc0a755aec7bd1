PHYSICAL_CELLS = ("TAPCELL", "FILLER", "DECAP")
BUCKET = 10.0  # um, side of the nearest-spare search grid


def physical(master):
    return master.isBlock() or master.getName().startswith(PHYSICAL_CELLS)


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def outside_macros(x, y, macros, core):
    """The point itself, or for a point inside a macro's box (an unlegalized cell at global
    placement) the nearest point on that box's edges that faces into the core."""
    for low_x, low_y, high_x, high_y in macros:
        if low_x < x < high_x and low_y < y < high_y:
            moves = [(x - low_x, (low_x, y)), (high_x - x, (high_x, y)), (y - low_y, (x, low_y)), (high_y - y, (x, high_y))]
            inside = [move for move in moves if core[0] < move[1][0] < core[2] and core[1] < move[1][1] < core[3]]
            return min(inside or moves)[1]
    return x, y


class SpareGrid:
    """Nearest spare of one type by Manhattan distance, searched ring by ring over square buckets."""

    def __init__(self, points, bucket):
        self.bucket = bucket
        self.buckets = {}
        for point in points:
            self.buckets.setdefault(self.key(point[0], point[1]), []).append(point)
        columns = [key[0] for key in self.buckets] or [0]
        rows = [key[1] for key in self.buckets] or [0]
        self.low = (min(columns), min(rows))
        self.high = (max(columns), max(rows))

    def key(self, x, y):
        return int(x // self.bucket), int(y // self.bucket)

    def nearest(self, x, y):
        column, row = self.key(x, y)
        reach = max(column - self.low[0], self.high[0] - column, row - self.low[1], self.high[1] - row)
        best, found = None, None
        for ring in range(reach + 1):
            # nothing in this ring or beyond lies closer than (ring - 1) buckets
            if best is not None and best <= (ring - 1) * self.bucket:
                break
            if ring == 0:
                keys = [(column, row)]
            else:
                keys = [(column + step, row + side) for step in range(-ring, ring + 1) for side in (-ring, ring)]
                keys += [(column + side, row + step) for step in range(1 - ring, ring) for side in (-ring, ring)]
            for key in keys:
                for point in self.buckets.get(key, ()):
                    distance = abs(point[0] - x) + abs(point[1] - y)
                    if best is None or distance < best:
                        best, found = distance, point
        return best, found


def largest_distances(cells, spares, bucket):
    """Largest distance from a cell (x, y, name) to the nearest spare of each type, centre to centre.

    spares maps each type to the centres of its spares. The result maps each type to the distance
    and the farthest cell, or to (0.0, None) when the type has no spare or there is no cell.
    """
    grids = {kind: SpareGrid(points, bucket) for kind, points in spares.items() if points}
    # Cells are taken row by row and each type's last nearest spare is tried
    # first, so the full search runs only for cells that could raise the largest distance.
    ordered = sorted(cells, key=lambda cell: (int(cell[1] // bucket), cell[0]))
    worst = {kind: (0.0, None) for kind in spares}
    last = {kind: None for kind in spares}
    for x, y, name in ordered:
        for kind, grid in grids.items():
            largest = worst[kind][0]
            point = last[kind]
            if point is not None and abs(point[0] - x) + abs(point[1] - y) <= largest:
                continue
            distance, point = grid.nearest(x, y)
            last[kind] = point
            if distance > largest:
                worst[kind] = (distance, (x, y, name))
    return worst
