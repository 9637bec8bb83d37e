# Kept wires that stop an incremental detailed route.
#
# The router writes a wire in pieces split where its workers met, so a kept
# wire can have a truncated end on a gcell line. Where that end lies on one of
# the net's own pin shapes (the M2 parts of the SDFH pins, SRAM pins on M4),
# the ECO route's first passes take the end for a pin connection and look for
# the pin's access points inside the worker on that side of the line. When
# all of them lie on the other side, the router stops with DRT-1231. These
# nets are listed here so that the ECO route removes their wires too.
#
#   openroad -python -exit eco/boundary_nets.py DB SKIP OUT REPORT
import sys

import odb
from openroad import Design, Tech


def pin_shapes(iterm):
    shapes = []
    transform = iterm.getInst().getTransform()
    for mpin in iterm.getMTerm().getMPins():
        for box in mpin.getGeometry():
            layer = box.getTechLayer()
            if layer is None or layer.getType() != "ROUTING" or layer.getRoutingLevel() < 2:
                continue
            low = odb.Point(box.xMin(), box.yMin())
            high = odb.Point(box.xMax(), box.yMax())
            transform.apply(low)
            transform.apply(high)
            shapes.append((layer.getName(), min(low.x(), high.x()), min(low.y(), high.y()),
                           max(low.x(), high.x()), max(low.y(), high.y())))
    return shapes


def segment_ends(wire):
    ends = set()
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        ends.add((path.point.x(), path.point.y(), path.layer.getName()))
        while paths.getNextShape(shape):
            if not shape.shape.isVia():
                ends.add((shape.point.x(), shape.point.y(), shape.layer.getName()))
    return ends


def main(database, skip_file, output, report_file):
    tech = Tech()
    design = Design(tech)
    design.readDb(database)
    block = design.getBlock()
    grid = block.getGCellGrid()
    lines_x = set(grid.getGridX())
    lines_y = set(grid.getGridY())
    if len(lines_x) < 2 or len(lines_y) < 2:
        sys.exit("boundary nets: the database has no gcell grid")
    with open(skip_file) as handle:
        skip = {line.strip() for line in handle if line.strip()}

    found = []
    routed = 0
    for net in block.getNets():
        if net.isSpecial() or net.getWire() is None or net.getName() in skip:
            continue
        routed += 1
        shapes = [(iterm, shape) for iterm in net.getITerms() for shape in pin_shapes(iterm)]
        if not shapes:
            continue
        for x, y, layer in segment_ends(net.getWire()):
            if x not in lines_x and y not in lines_y:
                continue
            hit = next((iterm for iterm, (name, x0, y0, x1, y1) in shapes
                        if name == layer and x0 <= x <= x1 and y0 <= y <= y1), None)
            if hit is not None:
                pin = hit.getInst().getName() + "/" + hit.getMTerm().getName()
                found.append((net.getName(), pin, x, y, layer))
                break

    with open(output, "w") as handle:
        for item in found:
            handle.write(item[0] + "\n")
    dbu = float(block.getDbUnitsPerMicron())
    with open(report_file, "w") as report:
        report.write("kept wires of %s with an end on a gcell line on one of their own pins\n" % database)
        report.write("routed nets read %d, left out as changed %d, found %d\n" % (routed, len(skip), len(found)))
        for net, pin, x, y, layer in found:
            report.write("%s  %s  (%.3f, %.3f) %s\n" % (net, pin, x / 1000.0, y / 1000.0, layer))
    print("boundary nets: %d routed nets read, %d with an end on a gcell line on their own pin" % (routed, len(found)))
    if routed == 0:
        sys.exit("boundary nets: no routed net read")


if __name__ == "__main__":
    main(*sys.argv[1:5])
