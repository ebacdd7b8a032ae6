#!/usr/bin/env python3

import argparse
import sys

import numpy


def fail(message):
    print(f"FAIL spare_places: {message}")
    sys.exit(1)


def read_cells(path):
    points = []
    for number, line in enumerate(open(path, encoding="utf-8"), 1):
        words = line.split()
        if len(words) != 2:
            fail(f"unparsed line {number} of {path}: {line.strip()}")
        points.append((float(words[0]), float(words[1])))
    if not points:
        fail(f"{path} holds no cell")
    return numpy.array(points)


def main():
    parser = argparse.ArgumentParser(description="Centres of the spare cell groups, chosen over the placed logic")
    parser.add_argument("--cells", required=True, help="centres of the placed logic cells, x and y in um a line")
    parser.add_argument("--output", required=True)
    parser.add_argument("--radius", type=float, required=True, help="reach of a group, in um")
    parser.add_argument("--grid", type=float, default=10.0, help="step of the candidate centres, in um")
    parser.add_argument("--rounds", type=int, default=30, help="rounds that move the groups after each addition")
    arguments = parser.parse_args()

    cells = read_cells(arguments.cells)

    # BINS
    # Cells are counted in bins of the grid step, and the centres of the bins that hold a cell stand for them
    step = arguments.grid
    keys = numpy.floor(cells / step).astype(numpy.int64)
    bins = numpy.unique(keys, axis=0)
    points = (bins + 0.5) * step
    reach = arguments.radius - step * numpy.sqrt(0.5)

    # COVER
    # Groups are added at the point farthest from every group until each point is within reach. Each round then
    # moves every group to the centre of the smallest circle round the points nearest to it, on a point of its own,
    # and a group whose removal keeps every point within reach is dropped.
    def nearest(centres):
        distance = numpy.hypot(points[:, None, 0] - centres[None, :, 0], points[:, None, 1] - centres[None, :, 1])
        return distance.argmin(axis=1), distance.min(axis=1)

    def enclosing_centre(members):
        centre = members.mean(axis=0)
        for count in range(1, 200):
            far = members[numpy.argmax(numpy.hypot(members[:, 0] - centre[0], members[:, 1] - centre[1]))]
            centre = centre + (far - centre) / (count + 1)
        return members[numpy.argmin(numpy.hypot(members[:, 0] - centre[0], members[:, 1] - centre[1]))]

    def settle(centres):
        for round_count in range(arguments.rounds):
            owner, distance = nearest(centres)
            moved = numpy.array([enclosing_centre(points[owner == index]) if (owner == index).any() else centre
                                 for index, centre in enumerate(centres)])
            if numpy.allclose(moved, centres):
                break
            centres = moved
        return centres

    middle = points.mean(axis=0)
    centres = points[[numpy.argmin(numpy.hypot(points[:, 0] - middle[0], points[:, 1] - middle[1]))]]
    while True:
        owner, distance = nearest(centres)
        if distance.max() <= reach:
            break
        centres = settle(numpy.vstack([centres, points[numpy.argmax(distance)]]))
        owner, distance = nearest(centres)
        if distance.max() <= reach:
            break
    index = 0
    while index < len(centres) and len(centres) > 1:
        trial = settle(numpy.delete(centres, index, axis=0))
        if nearest(trial)[1].max() <= reach:
            centres = trial
        else:
            index += 1

    # Each centre moves onto the nearest logic cell
    for index, centre in enumerate(centres):
        centres[index] = cells[numpy.argmin(numpy.hypot(cells[:, 0] - centre[0], cells[:, 1] - centre[1]))]
    order = numpy.lexsort((centres[:, 0], centres[:, 1]))
    centres = centres[order]
    worst = 0.0
    for start in range(0, len(cells), 4096):
        block = cells[start:start + 4096]
        distance = numpy.hypot(block[:, None, 0] - centres[None, :, 0], block[:, None, 1] - centres[None, :, 1])
        worst = max(worst, float(distance.min(axis=1).max()))

    with open(arguments.output, "w", encoding="utf-8") as handle:
        for x, y in centres:
            handle.write(f"{x:.3f} {y:.3f}\n")
    print(f"spare_places: {len(centres)} groups over {len(cells)} cells, every cell within {worst:.1f} um of a "
          f"group centre (aim {arguments.radius:.0f} um)")


if __name__ == "__main__":
    main()
