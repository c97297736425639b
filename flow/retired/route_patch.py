# Not run by the build or CI: release run 3's metal patch of the top's ECO route, which its layout alone needed.
# It runs at commit 16062a2 as 'make edremit_pb-eco-patch' (flow/edremit_pb/flow.mk there).
# Metal patch on a routed database: for each line of PATCH_FILE ("net old_x new_x", in um), every point of the
# net's wire at x = old_x moves to x = new_x, so that the vertical segments and the vias there move sideways onto
# another track, and the detailed router's patch rectangles anchored at those points are dropped. The wire is
# rebuilt op by op with dbWireEncoder; any op this script does not know stops it. The result is written to
# PATCH_ODB_OUT; route_patch_finish.tcl then checks the design rules around each moved point.
# Run with: openroad -python -no_splash -exit route_patch.py
import os
import sys

import odb
from openroad import Design, Tech

OPS = ("PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE").split()


def fail(message):
    print("route_patch: " + message)
    sys.exit(1)


def raw_rects(wire):
    """Patch rectangles in the wire's raw data, in order: opcode 14 and three continuations of deltas."""
    rects = []
    index = 0
    while index < wire.length():
        if wire.getOpcode(index) & 0x1F == 14:
            rects.append([wire.getData(index + k) for k in range(4)])
            index += 3
        index += 1
    return rects


def patch_net(net, old_x, new_x):
    wire = net.getWire()
    if wire is None:
        fail("net %s has no wire" % net.getName())
    rects = raw_rects(wire)
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    ops = []
    moved = 0
    dropped = 0
    last_x = None
    rect_index = 0
    while True:
        op = OPS[decoder.next()]
        if op == "END_DECODE":
            break
        if op == "PATH":
            ops.append(("PATH", decoder.getLayer(), decoder.getWireType()))
        elif op in ("POINT", "POINT_EXT"):
            point = list(decoder.getPoint() if op == "POINT" else decoder.getPoint_ext())
            last_x = point[0]
            if point[0] == old_x:
                point[0] = new_x
                moved += 1
            ops.append((op, point))
        elif op == "TECH_VIA":
            ops.append(("TECH_VIA", decoder.getTechVia()))
        elif op == "VIA":
            ops.append(("VIA", decoder.getVia()))
        elif op == "RECT":
            deltas = rects[rect_index]
            rect_index += 1
            if last_x == old_x:
                dropped += 1
                continue
            ops.append(("RECT", deltas))
        else:
            fail("op %s on net %s is not handled" % (op, net.getName()))
    if rect_index != len(rects):
        fail("net %s: %d patch rectangles decoded, %d in the raw data" % (net.getName(), rect_index, len(rects)))
    if moved == 0:
        fail("net %s has no point at x = %d" % (net.getName(), old_x))
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for op in ops:
        if op[0] == "PATH":
            encoder.newPath(op[1], op[2])
        elif op[0] == "POINT":
            encoder.addPoint(op[1][0], op[1][1])
        elif op[0] == "POINT_EXT":
            encoder.addPoint(op[1][0], op[1][1], op[1][2])
        elif op[0] == "TECH_VIA":
            encoder.addTechVia(op[1])
        elif op[0] == "VIA":
            encoder.addVia(op[1])
        elif op[0] == "RECT":
            encoder.addRect(*op[1])
    encoder.end()
    return moved, dropped


def main():
    tech = Tech()
    design = Design(tech)
    design.readDb(os.environ["PATCH_ODB_IN"])
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    lines = [line.split("#")[0].split() for line in open(os.environ["PATCH_FILE"])]
    lines = [line for line in lines if line]
    if not lines:
        fail("no patch in %s" % os.environ["PATCH_FILE"])
    with open(os.environ["PATCH_POINTS"], "w") as points:
        for line in lines:
            if len(line) != 3:
                fail("line '%s' is not 'net old_x new_x'" % " ".join(line))
            name, old_x, new_x = line[0], round(float(line[1]) * dbu), round(float(line[2]) * dbu)
            net = block.findNet(name) or block.findNet(name.replace("[", "\\[").replace("]", "\\]"))
            if net is None:
                fail("no net %s" % name)
            moved, dropped = patch_net(net, old_x, new_x)
            print("route_patch: %s: %d points moved from x = %s to %s um, %d patch rectangles dropped"
                  % (net.getName(), moved, line[1], line[2], dropped))
            points.write("%s %d %d\n" % (net.getName(), old_x, new_x))
    design.writeDb(os.environ["PATCH_ODB_OUT"])


main()
