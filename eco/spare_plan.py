#!/usr/bin/env python3
"""Spare island sites of a routed layout (release 1.2 and the 2.0 grade). Usage: spare_plan.py LAYOUT_DUMP ISLANDS"""
import collections
import sys

import numpy

# coverage radius in um, less what legalization may move an island's centre
REACH = 150.0
ROW_HEIGHT = 3.78
PLAN_REACH = 132.0
WINDOW_HALF_Y = 20.0
WINDOW_HALVES_X = (20.0, 30.0, 40.0, 50.0)
# wider windows, tried only where the usual ones leave cells of a region beyond every site
WIDE_HALVES_X = WINDOW_HALVES_X + (60.0, 80.0, 100.0, 150.0)
GRID = 6.0
# stretches of row shorter than a two-input gate take no spare
SHORTEST = 2.88
# islands keep apart, so that their windows don't share free sites
APART = 60.0


def read_dump(path):
    cells = collections.defaultdict(list)
    runs = collections.defaultdict(list)
    need = {}
    with open(path) as dump:
        for line in dump:
            words = line.split()
            if not words:
                continue
            if words[0] == "cell":
                cells[words[3]].append((float(words[1]), float(words[2])))
            elif words[0] == "free":
                runs[(words[5], float(words[2]))].append((float(words[1]), float(words[3])))
            elif words[0] == "need":
                need[words[1]] = float(words[2])
            else:
                sys.exit(f"spare_plan: unknown line: {line.strip()}")
    return cells, runs, need


def merged(runs):
    """Free runs of each row of each region, touching fill cells joined."""
    rows = collections.defaultdict(list)
    for (region, y), pieces in runs.items():
        pieces.sort()
        start, end = pieces[0]
        for x1, x2 in pieces[1:]:
            if x1 <= end + 1e-6:
                end = max(end, x2)
            else:
                rows[region].append((y, start, end))
                start, end = x1, x2
        rows[region].append((y, start, end))
    return rows


def room(rows, x_points, y, half_x, flop_width):
    """Free row length in the window round each (x, y), and how many flops fit in it."""
    near = rows[(rows[:, 0] >= y - WINDOW_HALF_Y) & (rows[:, 0] + ROW_HEIGHT <= y + WINDOW_HALF_Y)]
    if not len(near):
        return numpy.zeros(len(x_points)), numpy.zeros(len(x_points))
    lengths = numpy.minimum(near[None, :, 2], x_points[:, None] + half_x) - numpy.maximum(near[None, :, 1], x_points[:, None] - half_x)
    lengths = numpy.where(lengths >= SHORTEST, lengths, 0)
    return lengths.sum(axis=1), (lengths // flop_width).sum(axis=1)


def apart(sites, site):
    return numpy.abs(sites[:, 0] - sites[site, 0]) + numpy.abs(sites[:, 1] - sites[site, 1]) >= APART


class Stranded(Exception):
    pass


def plan(region, points, rows, need, halves=WINDOW_HALVES_X):
    points = numpy.array(points)
    xs = numpy.arange(points[:, 0].min(), points[:, 0].max() + GRID, GRID)
    ys = numpy.arange(points[:, 1].min(), points[:, 1].max() + GRID, GRID)
    rows = numpy.array(rows)
    sites = []
    for y in ys:
        placed = numpy.zeros(len(xs), dtype=bool)
        for half_x in halves:
            free, flops = room(rows, xs, y, half_x, need["flop"])
            fits = (free >= need["length"]) & (flops >= need["flops"]) & ~placed
            sites.extend((xs[index], y, half_x, free[index]) for index in numpy.flatnonzero(fits))
            placed |= fits
    if not sites:
        sys.exit(f"spare_plan: no site with room in region {region}")
    sites = numpy.array(sites)
    reach = (numpy.abs(sites[:, None, 0] - points[None, :, 0]) + numpy.abs(sites[:, None, 1] - points[None, :, 1])) <= PLAN_REACH
    open_cells = numpy.ones(len(points), dtype=bool)
    free_sites = numpy.ones(len(sites), dtype=bool)
    chosen = []
    while open_cells.any():
        gain = numpy.where(free_sites, reach[:, open_cells].sum(axis=1), -1)
        best = int(numpy.argmax(gain - sites[:, 2] / 1e3))
        if gain[best] <= 0 and chosen:
            # The sites that the chosen islands keep clear can be the only ones within the
            # planning reach of the last cells. Those within the full reach of a chosen island are
            # left to it, and the coverage check after placement has the last word.
            near = numpy.abs(sites[chosen, None, 0] - points[None, :, 0]) + numpy.abs(sites[chosen, None, 1] - points[None, :, 1])
            if (near[:, open_cells] <= REACH).any(axis=0).all():
                print(f"spare plan: {region:8s} {int(open_cells.sum()):6d} cells left to islands within {REACH:.0f} um")
                break
        if gain[best] <= 0:
            # Where the spacing between islands leaves cells beyond every free site, the nearest
            # site that reaches them is taken though it lies closer than APART to another island.
            # A denser layout (the compact die) needs this; the earlier layouts never did.
            spaced = numpy.where(numpy.isin(numpy.arange(len(sites)), chosen), -1, reach[:, open_cells].sum(axis=1))
            best = int(numpy.argmax(spaced - sites[:, 2] / 1e3))
            if spaced[best] <= 0:
                raise Stranded(f"{int(open_cells.sum())} cells of {region} lie beyond every site")
            print(f"spare plan: {region:8s} island at ({sites[best, 0]:.0f}, {sites[best, 1]:.0f}) closer than {APART:.0f} um "
                  f"to another, for {int(spaced[best])} cells beyond every free site")
        chosen.append(best)
        open_cells &= ~reach[best]
        free_sites &= apart(sites, best)

    # islands that the others make redundant go again, the least useful first
    counted = reach[chosen].any(axis=0)
    for index in sorted(chosen, key=lambda site: reach[site].sum()):
        others = [site for site in chosen if site != index]
        if others and reach[others][:, counted].any(axis=0).all():
            chosen = others
    # two islands give way to one where a single site covers what only they covered
    merging = True
    while merging:
        merging = False
        for first in range(len(chosen)):
            for second in range(first + 1, len(chosen)):
                rest = [site for index, site in enumerate(chosen) if index not in (first, second)]
                left = (~reach[rest].any(axis=0) if rest else numpy.ones(len(points), dtype=bool)) & counted
                allowed = numpy.ones(len(sites), dtype=bool)
                for site in rest:
                    allowed &= apart(sites, site)
                single = numpy.flatnonzero(reach[:, left].all(axis=1) & allowed)
                if len(single):
                    chosen = rest + [int(single[numpy.argmax(sites[single, 3])])]
                    merging = True
                    break
            if merging:
                break
    return [tuple(sites[site, :3]) for site in chosen]


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    cells, runs, need = read_dump(sys.argv[1])
    rows = merged(runs)
    with open(sys.argv[2], "w") as listing:
        total = 0
        for region in sorted(cells):
            try:
                islands = plan(region, cells[region], rows[region], need)
            except Stranded as error:
                print(f"spare plan: {region:8s} {error} with windows up to {2 * WINDOW_HALVES_X[-1]:.0f} um, "
                      f"planned again with windows up to {2 * WIDE_HALVES_X[-1]:.0f} um")
                try:
                    islands = plan(region, cells[region], rows[region], need, WIDE_HALVES_X)
                except Stranded as again:
                    sys.exit(f"spare_plan: {again}")
            islands.sort(key=lambda point: (round(point[1] / 100), point[0]))
            for index, (x, y, half_x) in enumerate(islands, 1):
                listing.write(f"{region} {index} {x:.2f} {y:.2f} {half_x:.0f} {WINDOW_HALF_Y:.0f}\n")
            print(f"spare plan: {region:8s} {len(cells[region]):6d} cells, {len(islands):3d} islands")
            total += len(islands)
        print(f"spare plan: {total} islands")


if __name__ == "__main__":
    main()
