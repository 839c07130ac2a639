#!/usr/bin/env python3
import argparse
import math
import sys

import numpy as np

TIME_STEP = 0.25          # FTCS limit for monotone decay of every mode
CELLS_PER_BIN = 40        # at the target density
FIXED_BIN_CAPACITY = 0.25 # free fraction of the bin area below which a bin is fixed
WHOLE_BIN_CAPACITY = 0.9  # free fraction of a bin counted as whole for the base peak
ROUNDS = 20               # of Algorithm 1, each from the cells' own density
CENTROID_SWEEPS = 50
MAX_FANOUT = 32


def read_table(path):
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        rows = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
    return {name: [row[column] for row in rows] for column, name in enumerate(header)}


def floats(values):
    return np.array([math.nan if value == "-" else float(value) for value in values])


def overlap(low, high, edges):
    # Length of each interval [low, high) inside each bin, as a (intervals x bins) array.
    return np.clip(np.minimum(high[:, None], edges[None, 1:]) - np.maximum(low[:, None], edges[None, :-1]), 0, None)


def bin_area(x0, y0, x1, y1, x_edges, y_edges):
    return overlap(y0, y1, y_edges).T @ overlap(x0, x1, x_edges)


def percentile(values, fraction):
    return float(np.quantile(values, fraction)) if len(values) else 0.0


class Grid:
    def __init__(self, core, columns, rows):
        self.x0, self.y0, self.x1, self.y1 = core
        self.columns = columns
        self.rows = rows
        self.x_edges = np.linspace(self.x0, self.x1, columns + 1)
        self.y_edges = np.linspace(self.y0, self.y1, rows + 1)
        self.width = (self.x1 - self.x0) / columns
        self.height = (self.y1 - self.y0) / rows

    def area(self, x, y, width, height):
        return bin_area(x - width / 2, y - height / 2, x + width / 2, y + height / 2, self.x_edges, self.y_edges)

    def index(self, x, y):
        column = np.clip(((x - self.x0) / self.width).astype(int), 0, self.columns - 1)
        row = np.clip(((y - self.y0) / self.height).astype(int), 0, self.rows - 1)
        return row, column


def neighbours(density, free):
    # Values of the four neighbours with the zero-gradient rule at the core edge and at fixed
    # bins: a missing neighbour takes the value of the opposite one, or the bin's own value when
    # both are missing.
    rows, columns = density.shape
    values = {}
    valid = {}
    for name, (drow, dcolumn) in {"east": (0, 1), "west": (0, -1), "north": (1, 0), "south": (-1, 0)}.items():
        shifted = np.zeros_like(density)
        ok = np.zeros_like(free)
        target = (slice(max(0, -drow), rows - max(0, drow)), slice(max(0, -dcolumn), columns - max(0, dcolumn)))
        source = (slice(max(0, drow), rows - max(0, -drow) if drow < 0 else rows),
                  slice(max(0, dcolumn), columns - max(0, -dcolumn) if dcolumn < 0 else columns))
        shifted[target] = density[source]
        ok[target] = free[source]
        values[name] = shifted
        valid[name] = ok
    result = {}
    for name, opposite in (("east", "west"), ("west", "east"), ("north", "south"), ("south", "north")):
        result[name] = np.where(valid[name], values[name],
                                np.where(valid[opposite], values[opposite], density))
    return result


def interpolate(field, grid, x, y):
    # Bilinear interpolation between bin centres
    u = np.clip((x - grid.x0) / grid.width - 0.5, 0, grid.columns - 1)
    v = np.clip((y - grid.y0) / grid.height - 0.5, 0, grid.rows - 1)
    column = np.minimum(u.astype(int), grid.columns - 2)
    row = np.minimum(v.astype(int), grid.rows - 2)
    alpha = u - column
    beta = v - row
    corner = field[row, column]
    east = field[row, column + 1]
    north = field[row + 1, column]
    north_east = field[row + 1, column + 1]
    return (corner + alpha * (east - corner) + beta * (north - corner)
            + alpha * beta * (corner + north_east - east - north))


def centroids(x, y, known, cells, pin_x, pin_y, nets):
    # New cells go to the mean position of their placed neighbours, first in layers outward
    # from the placed cells, then in sweeps over all neighbours until they settle. Nets above the
    # fanout limit (clocks, resets, scan enable) are used only for cells that have no other net.
    net_ids = np.array(nets["net"], dtype=int)
    kinds = np.array(nets["kind"])
    members = np.array(nets["index"], dtype=int)
    net_count = net_ids.max() + 1 if len(net_ids) else 0
    narrow = (np.bincount(net_ids, None, net_count) <= MAX_FANOUT + 1)[net_ids]

    def incidence(keep):
        is_cell = (kinds == "c") & keep
        is_pin = (kinds == "p") & keep
        return (net_ids[is_cell], members[is_cell],
                np.bincount(net_ids[is_pin], pin_x[members[is_pin]], net_count),
                np.bincount(net_ids[is_pin], pin_y[members[is_pin]], net_count),
                np.bincount(net_ids[is_pin], None, net_count).astype(float))

    def average(placed, cell_net, cell_member, pin_sum_x, pin_sum_y, pin_sum_n):
        # every member sees its net without itself
        own = placed[cell_member].astype(float)
        own_x = np.where(placed[cell_member], x[cell_member], 0)
        own_y = np.where(placed[cell_member], y[cell_member], 0)
        sum_x = pin_sum_x + np.bincount(cell_net, own_x, net_count)
        sum_y = pin_sum_y + np.bincount(cell_net, own_y, net_count)
        sum_n = pin_sum_n + np.bincount(cell_net, own, net_count)
        return (np.bincount(cell_member, sum_x[cell_net] - own_x, cells),
                np.bincount(cell_member, sum_y[cell_net] - own_y, cells),
                np.bincount(cell_member, sum_n[cell_net] - own, cells))

    def layer(placed, links):
        count = 0
        while True:
            total_x, total_y, total_n = average(placed, *links)
            ready = ~placed & (total_n > 0)
            if not ready.any():
                return count
            x[ready] = total_x[ready] / total_n[ready]
            y[ready] = total_y[ready] / total_n[ready]
            placed |= ready
            count += 1

    links = incidence(narrow)
    placed = known.copy()
    layers = layer(placed, links)
    layers += layer(placed, incidence(np.ones_like(narrow)))
    isolated = ~placed
    new = ~known & placed
    sweeps = 0
    for sweeps in range(1, CENTROID_SWEEPS + 1):
        total_x, total_y, total_n = average(placed, *links)
        settled = new & (total_n > 0)
        next_x = total_x[settled] / total_n[settled]
        next_y = total_y[settled] / total_n[settled]
        change = np.max(np.hypot(next_x - x[settled], next_y - y[settled])) if settled.any() else 0.0
        x[settled] = next_x
        y[settled] = next_y
        if change < 0.01:
            break
    return layers, sweeps, isolated


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--core", type=float, nargs=4, required=True)
    parser.add_argument("--row-height", type=float, required=True)
    parser.add_argument("--place-density", type=float, required=True)
    parser.add_argument("--removed", type=int, required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--new-cells", required=True)
    parser.add_argument("--forget", type=float, default=0.0)
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()

    cells = read_table(f"{options.work}/cells.tsv")
    rows = read_table(f"{options.work}/rows.tsv")
    channels = read_table(f"{options.work}/channels.tsv")
    pins = read_table(f"{options.work}/pins.tsv")
    nets = read_table(f"{options.work}/nets.tsv")

    names = np.array(cells["name"])
    width = floats(cells["width"])
    height = floats(cells["height"])
    movable = np.array(cells["status"]) == "movable"
    x = floats(cells["x"])
    y = floats(cells["y"])
    base_x = floats(cells["base_x"])
    base_y = floats(cells["base_y"])
    matched = movable & ~np.isnan(base_x)
    count = len(names)

    # TEST KNOB
    forgotten = np.zeros(count, bool)
    if options.forget > 0:
        generator = np.random.default_rng(options.seed)
        candidates = np.flatnonzero(matched)
        chosen = generator.choice(candidates, int(round(options.forget * len(candidates))), replace=False)
        forgotten[chosen] = True
    new = movable & (~matched | forgotten)
    kept = matched & ~forgotten

    # STARTING POINTS
    start_x = np.where(kept, base_x, x)
    start_y = np.where(kept, base_y, y)
    pin_x = floats(pins["x"])
    pin_y = floats(pins["y"])
    layers, sweeps, isolated = centroids(start_x, start_y, ~new, count, pin_x, pin_y, nets)
    core_x = (options.core[0] + options.core[2]) / 2
    core_y = (options.core[1] + options.core[3]) / 2
    start_x[isolated] = core_x
    start_y[isolated] = core_y

    # GRID
    movable_area = float(np.sum(width[movable] * height[movable]))
    mean_cell = movable_area / movable.sum()
    side = math.sqrt(CELLS_PER_BIN * mean_cell / options.place_density)
    side = math.ceil(side / options.row_height) * options.row_height
    core_width = options.core[2] - options.core[0]
    core_height = options.core[3] - options.core[1]
    grid = Grid(options.core, max(2, round(core_width / side)), max(2, round(core_height / side)))
    bin_size = grid.width * grid.height

    # CAPACITY
    # Rows give the placeable area. The channels and the fixed cells outside them are taken off.
    row_x0, row_y0, row_x1, row_y1 = (floats(rows[key]) for key in ("x0", "y0", "x1", "y1"))
    rows_in_bins = bin_area(row_x0, row_y0, row_x1, row_y1, grid.x_edges, grid.y_edges)
    channel = np.array([floats(channels[key]) for key in ("x0", "y0", "x1", "y1")]).T
    cut_x0 = np.maximum(row_x0[:, None], channel[None, :, 0]).ravel()
    cut_y0 = np.maximum(row_y0[:, None], channel[None, :, 1]).ravel()
    cut_x1 = np.minimum(row_x1[:, None], channel[None, :, 2]).ravel()
    cut_y1 = np.minimum(row_y1[:, None], channel[None, :, 3]).ravel()
    real = (cut_x1 > cut_x0) & (cut_y1 > cut_y0)
    channel_in_bins = bin_area(cut_x0[real], cut_y0[real], cut_x1[real], cut_y1[real], grid.x_edges, grid.y_edges)
    in_channel = np.zeros(count, bool)
    for x0, y0, x1, y1 in channel:
        in_channel |= (x >= x0) & (x < x1) & (y >= y0) & (y < y1)
    fixed = ~movable & ~in_channel
    fixed_in_bins = grid.area(x[fixed], y[fixed], width[fixed], height[fixed])
    capacity = np.clip(rows_in_bins - channel_in_bins - fixed_in_bins, 0, None)
    free = capacity >= FIXED_BIN_CAPACITY * bin_size
    total_capacity = float(capacity[free].sum())


    def density(px, py, cells=movable):
        area = grid.area(px[cells], py[cells], width[cells], height[cells])
        return np.where(free, area / np.where(free, capacity, 1), 0.0)

    # TARGET DENSITY
    # The base placement was built to PLACE_DENSITY and passed detailed placement and routing at
    # its own peak bin density, so no region the base accepted is spread. The target grows with
    # the utilization when that is the larger.
    # The base figures come from every movable cell of the base placement, since a module whose
    # gates were renumbered has few cells matched by name.
    utilization = movable_area / total_capacity
    base_cells = read_table(f"{options.work}/base_cells.tsv")
    base_cell_x, base_cell_y, base_width, base_height = (floats(base_cells[key]) for key in ("x", "y", "width", "height"))
    base_area = float(np.sum(base_width * base_height))
    if base_area == 0 or not matched.any():
        sys.exit("No cell of this netlist is found in the base placement.")
    base_utilization = base_area / total_capacity
    # Bins cut by a macro, a channel or a strip hold a few base cells in little capacity, so the
    # base peak is read over whole bins only.
    whole = free & (capacity >= WHOLE_BIN_CAPACITY * bin_size)
    base_density = grid.area(base_cell_x, base_cell_y, base_width, base_height) / np.where(free, capacity, 1)
    base_peak = float(base_density[whole].max())
    d_max = max(base_peak, options.place_density * utilization / base_utilization)
    delta = mean_cell / bin_size
    if d_max + delta >= 1:
        sys.exit(f"Target density {d_max:.3f} leaves the legalizer no room.")

    # SPREAD OF NEW CELLS
    # New cells that connect to the same registers get centroids within a bin of each other, and
    # one bin held 488 of them at ten times the target density. Diffusion moves such cells only
    # as far as the grid resolves the pile, and cells on one point never part at all. So the new
    # cells of a bin that alone overfill it start on a disc around their mean that holds them at
    # d_max, each keeping its direction from the mean and its rank in distance, so that their
    # order is kept and the start repeats exactly.
    row_index, column_index = grid.index(start_x, start_y)
    bin_key = row_index * grid.columns + column_index
    new_cells = np.flatnonzero(new)
    order = new_cells[np.argsort(bin_key[new_cells], kind="stable")]
    groups = np.split(order, np.flatnonzero(np.diff(bin_key[order])) + 1) if len(order) else []
    spread_bins = 0
    for group in groups:
        group_area = float(np.sum(width[group] * height[group]))
        if group_area <= d_max * bin_size:
            continue
        spread_bins += 1
        mean_x = float(np.mean(start_x[group]))
        mean_y = float(np.mean(start_y[group]))
        radius = math.sqrt(group_area / (math.pi * d_max))
        angle = np.arctan2(start_y[group] - mean_y, start_x[group] - mean_x)
        angle = np.where(np.hypot(start_x[group] - mean_x, start_y[group] - mean_y) > 1e-9, angle,
                         np.arange(len(group)) * math.pi * (3 - math.sqrt(5)))
        rank = np.empty(len(group))
        rank[np.argsort(np.hypot(start_x[group] - mean_x, start_y[group] - mean_y), kind="stable")] = np.arange(len(group))
        start_x[group] = mean_x + radius * np.sqrt((rank + 0.5) / len(group)) * np.cos(angle)
        start_y[group] = mean_y + radius * np.sqrt((rank + 0.5) / len(group)) * np.sin(angle)
    start_x[new] = np.clip(start_x[new], grid.x0, grid.x1 - 1e-6)
    start_y[new] = np.clip(start_y[new], grid.y0, grid.y1 - 1e-6)

    # New cells that start in a fixed bin (a macro or a channel, where the checkers' neighbours,
    # the read data registers, sit) go to the nearest free bin that still has room below d_max,
    # at the offset it had in its own bin. Sent all to the nearest free bin, 4,259 of them made
    # a pile of 16 times the target density that diffusion could not take apart in its steps.
    row_index, column_index = grid.index(start_x, start_y)
    stranded = np.flatnonzero(new & ~free[row_index, column_index])
    cells_free = np.ones(count, bool)
    cells_free[stranded] = False
    room = (d_max * capacity - grid.area(start_x[movable & cells_free], start_y[movable & cells_free],
                                         width[movable & cells_free], height[movable & cells_free]))[free]
    free_rows, free_columns = np.nonzero(free)
    centre_x = grid.x0 + (free_columns + 0.5) * grid.width
    centre_y = grid.y0 + (free_rows + 0.5) * grid.height
    for cell in stranded:
        cell_area = width[cell] * height[cell]
        distance = np.hypot(centre_x - start_x[cell], centre_y - start_y[cell])
        distance[room < cell_area] = np.inf
        nearest = int(np.argmin(distance))
        if not np.isfinite(distance[nearest]):
            nearest = int(np.argmin(np.hypot(centre_x - start_x[cell], centre_y - start_y[cell])))
        room[nearest] -= cell_area
        start_x[cell] = centre_x[nearest] + (start_x[cell] - grid.x0) % grid.width - grid.width / 2
        start_y[cell] = centre_y[nearest] + (start_y[cell] - grid.y0) % grid.height - grid.height / 2

    before = density(start_x, start_y)
    weight = capacity[free]
    over = np.clip(before[free] - d_max, 0, None)
    under = np.clip(d_max - before[free], 0, None)
    area_over = float(np.sum(weight * over))
    area_slack = float(np.sum(weight * under))
    if area_over > area_slack:
        sys.exit(f"Cells overflow the core at density {d_max:.3f}: {area_over:.1f} um2 over, {area_slack:.1f} um2 free.")

    # Worst case: the whole overflow sits in one bin. Equation 5 diffuses with D = 1/2 bin^2 per
    # unit time, so its peak excess falls as M / (2 pi t) and reaches delta at t = M / (2 pi delta).
    overflow_bins = area_over / bin_size
    steps_limit = max(1, math.ceil(overflow_bins / (2 * math.pi * delta * TIME_STEP)))

    # DIFFUSION
    # Algorithm 1 runs in rounds. Its stopping rule reads the diffused field, which flattens
    # sooner than the cells follow it where the grid does not resolve a pile, so each round
    # starts again from the cells' own density (line 1) until that is within d_max + delta or the
    # rounds run out. A cell that drifts into a fixed bin, where the velocity is zero, goes back
    # to the nearest free bin with room before the next round. A base cell that starts in a
    # fixed bin stays where the base put it.
    px = start_x.copy()
    py = start_y.copy()
    steps = 0
    rounds = 0
    current = before
    while rounds < ROUNDS and float(current[free].max()) > d_max + delta:
        rounds += 1
        over = np.clip(current[free] - d_max, 0, None)
        under = np.clip(d_max - current[free], 0, None)
        round_over = float(np.sum(weight * over))
        round_slack = float(np.sum(weight * under))
        d = current.copy()
        low = free & (d < d_max)
        d[low] = d_max - (d_max - d[low]) * round_over / round_slack
        row_index, column_index = grid.index(px, py)
        was_free = free[row_index, column_index]
        step = 0
        peak = float(d[free].max())
        while step < steps_limit and peak > d_max + delta:
            around = neighbours(d, free)
            safe = np.where(free, d, 1.0)
            vx = np.where(free, -(around["east"] - around["west"]) / (2 * safe), 0.0)
            vy = np.where(free, -(around["north"] - around["south"]) / (2 * safe), 0.0)
            speed_x = interpolate(vx, grid, px[movable], py[movable])
            speed_y = interpolate(vy, grid, px[movable], py[movable])
            px[movable] += speed_x * TIME_STEP * grid.width
            py[movable] += speed_y * TIME_STEP * grid.height
            px = np.clip(px, grid.x0, grid.x1 - 1e-6)
            py = np.clip(py, grid.y0, grid.y1 - 1e-6)
            d = np.where(free, d + TIME_STEP / 2 * (around["east"] + around["west"] - 2 * d)
                         + TIME_STEP / 2 * (around["north"] + around["south"] - 2 * d), d)
            step += 1
            peak = float(d[free].max())
        steps += step
        row_index, column_index = grid.index(px, py)
        drifted = np.flatnonzero(movable & was_free & ~free[row_index, column_index])
        if len(drifted):
            placed = movable.copy()
            placed[drifted] = False
            room = (d_max * capacity - grid.area(px[placed], py[placed], width[placed], height[placed]))[free]
            for cell in drifted:
                distance = np.hypot(centre_x - px[cell], centre_y - py[cell])
                distance[room < width[cell] * height[cell]] = np.inf
                nearest = int(np.argmin(distance))
                if not np.isfinite(distance[nearest]):
                    nearest = int(np.argmin(np.hypot(centre_x - px[cell], centre_y - py[cell])))
                room[nearest] -= width[cell] * height[cell]
                px[cell] = centre_x[nearest] + (px[cell] - grid.x0) % grid.width - grid.width / 2
                py[cell] = centre_y[nearest] + (py[cell] - grid.y0) % grid.height - grid.height / 2
        current = density(px, py)
    after = density(px, py)

    # LOCATIONS
    with open(f"{options.work}/locations.tsv", "w") as handle:
        handle.write("index\tx\ty\n")
        for index in np.flatnonzero(movable):
            handle.write(f"{index}\t{px[index]:.4f}\t{py[index]:.4f}\n")
    with open(options.new_cells, "w") as handle:
        handle.write("name\tx\ty\tforgotten\n")
        for index in np.flatnonzero(new):
            handle.write(f"{names[index]}\t{px[index]:.3f}\t{py[index]:.3f}\t{int(forgotten[index])}\n")

    # REPORT
    shift = np.hypot(px[kept] - base_x[kept], py[kept] - base_y[kept])
    lines = [
        "Placement migration",
        "",
        f"matched cells            {int(kept.sum())}",
        f"new cells                {int(new.sum())}" + (f" ({int(forgotten.sum())} forgotten for the test, seed {options.seed})" if forgotten.any() else ""),
        f"removed base cells       {options.removed}",
        f"fixed cells              {int((~movable).sum())}",
        f"new cells without a placed neighbour  {int(isolated.sum())}",
        f"new cells moved out of fixed bins     {len(stranded)}",
        f"centroid layers, sweeps  {layers}, {sweeps}",
        f"bins of new cells spread on a disc  {spread_bins}",
        "",
        f"grid                     {grid.columns} x {grid.rows} bins of {grid.width:.3f} x {grid.height:.3f} um",
        f"free bins                {int(free.sum())} of {free.size}",
        f"utilization              {utilization:.3f} (base placement {base_utilization:.3f})",
        f"base peak density        {base_peak:.3f} (PLACE_DENSITY {options.place_density})",
        f"d_max, delta             {d_max:.3f}, {delta:.3f}",
        f"overflow, slack          {area_over:.1f}, {area_slack:.1f} um2",
        f"time step, step limit    {TIME_STEP}, {steps_limit}",
        f"rounds, steps taken      {rounds}, {steps}",
        f"peak diffused density    {peak:.3f}",
        "",
        "density              before    after",
        f"max                  {before[free].max():6.3f}   {after[free].max():6.3f}",
        f"mean                 {before[free].mean():6.3f}   {after[free].mean():6.3f}",
        f"bins over d_max      {int(np.sum(before[free] > d_max)):6d}   {int(np.sum(after[free] > d_max)):6d}",
        f"bins over d_max+delta {int(np.sum(before[free] > d_max + delta)):5d}   {int(np.sum(after[free] > d_max + delta)):6d}",
        "",
        "displacement of matched cells (um)",
        f"mean                     {shift.mean() if len(shift) else 0:.3f}",
        f"99th percentile          {percentile(shift, 0.99):.3f}",
        f"maximum                  {shift.max() if len(shift) else 0:.3f}",
        f"over one row ({options.row_height:.3f} um)  {int(np.sum(shift > options.row_height))}",
    ]
    if forgotten.any():
        miss = np.hypot(px[forgotten] - base_x[forgotten], py[forgotten] - base_y[forgotten])
        lines += ["", "forgotten cells, distance to their base location (um)",
                  f"mean                     {miss.mean():.3f}",
                  f"99th percentile          {percentile(miss, 0.99):.3f}"]
    with open(options.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
