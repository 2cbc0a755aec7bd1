PHYSICAL_CELLS = ("TAPCELL", "FILLER", "DECAP")
BUCKET = 10.0  # um, side of the nearest-spare search grid


def physical(master):
    return master.isBlock() or master.getName().startswith(PHYSICAL_CELLS)


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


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
