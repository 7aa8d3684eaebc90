# ============================================================================
# dump_congestion.py
# Net bounding-box congestion of the placement
# ============================================================================
# Run inside nextpnr with --pre-route, after dump_placement.py. Each net
# spreads (w + h) / (w * h) over the tiles of its bounding box (RUDY), so a
# tile's figure is the routing demand expected there in wires per tile.
import os

width = height = 0
for bel in ctx.getBels():
    location = ctx.getBelLocation(bel)
    width, height = max(width, location.x + 1), max(height, location.y + 1)
demand = [[0.0] * (width + 1) for _ in range(height + 1)]
pins = [[0] * width for _ in range(height)]
nets = []
fanout = {}

# ----------------------------------------------------------------------------
# Bounding boxes
# ----------------------------------------------------------------------------
for name, net in ctx.nets:
    fanout[name] = len(net.users)
    if name.startswith("$glbnet$") or name.startswith("$PACKER_"):
        continue
    points = []
    ends = [net.driver] if net.driver.cell is not None else []
    ends += list(net.users)
    for end in ends:
        if end.cell is None or end.cell.bel is None:
            continue
        location = ctx.getBelLocation(end.cell.bel)
        points.append((location.x, location.y))
    if len(points) < 2:
        continue
    x0, x1 = min(p[0] for p in points), max(p[0] for p in points)
    y0, y1 = min(p[1] for p in points), max(p[1] for p in points)
    w, h = x1 - x0 + 1, y1 - y0 + 1
    density = (w + h) / (w * h)
    demand[y0][x0] += density
    demand[y0][x1 + 1] -= density
    demand[y1 + 1][x0] -= density
    demand[y1 + 1][x1 + 1] += density
    for x, y in points:
        pins[y][x] += 1
    nets.append((len(points), name, x0, y0, x1, y1))

# ----------------------------------------------------------------------------
# Prefix sums
# ----------------------------------------------------------------------------
for y in range(height + 1):
    for x in range(1, width + 1):
        demand[y][x] += demand[y][x - 1]
for y in range(1, height + 1):
    for x in range(width + 1):
        demand[y][x] += demand[y - 1][x]

# ----------------------------------------------------------------------------
# LUT RAM tiles with a second LSR net
# ----------------------------------------------------------------------------
# The write enable of a LUT RAM takes the tile's LSR1, so every register
# placed in that tile must take its set or reset from LSR0. Stacked tiles of
# this kind share the few local wires that reach LSR0.
def port_net(cell, port):
    try:
        net = cell.ports[port].net
    except (KeyError, IndexError):
        return None
    return None if net is None else net.name

enables, resets = {}, {}
for name, cell in ctx.cells:
    if cell.bel is None:
        continue
    location = ctx.getBelLocation(cell.bel)
    tile = (location.x, location.y)
    if cell.type == "TRELLIS_COMB" and port_net(cell, "WRE"):
        enables.setdefault(tile, set()).add(port_net(cell, "WRE"))
    if cell.type == "TRELLIS_FF" and port_net(cell, "LSR"):
        resets.setdefault(tile, set()).add(port_net(cell, "LSR"))

shared = {tile: sorted(resets.get(tile, set()) - enable) for tile, enable in enables.items()}
shared = {tile: others for tile, others in shared.items() if others}
clusters, seen = [], set()
for start in sorted(shared):
    if start in seen:
        continue
    group, stack = [], [start]
    seen.add(start)
    while stack:
        x, y = stack.pop()
        group.append((x, y))
        for neighbour in ((x + 1, y), (x - 1, y), (x, y + 1), (x, y - 1)):
            if neighbour in shared and neighbour not in seen:
                seen.add(neighbour)
                stack.append(neighbour)
    clusters.append(sorted(group))
clusters.sort(key=len, reverse=True)

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
regions = {"device": (2, 2, width - 3, height - 3)}
floorplan = os.environ.get("FLOORPLAN_OUT", "floorplan.txt")
if os.path.exists(floorplan):
    for line in open(floorplan):
        fields = line.split()
        if fields and fields[0] == "region":
            regions[fields[1]] = tuple(int(value) for value in fields[2:6])

path = os.environ.get("CONGESTION_OUT", "congestion.txt")
with open(path, "w") as out:
    out.write(f"{'region':10s} {'x0':>4s} {'y0':>4s} {'x1':>4s} {'y1':>4s} {'mean':>7s} {'max':>7s} {'at':>8s}\n")
    for region, (x0, y0, x1, y1) in regions.items():
        cells = [(demand[y][x], x, y) for y in range(y0, y1 + 1) for x in range(x0, x1 + 1)]
        peak = max(cells)
        mean = sum(c[0] for c in cells) / len(cells)
        out.write(f"{region:10s} {x0:4d} {y0:4d} {x1:4d} {y1:4d} {mean:7.2f} {peak[0]:7.2f} {peak[1]:3d},{peak[2]:3d}\n")

    out.write(f"\nLUT RAM tiles {len(enables)}, with a second LSR net {len(shared)}\n")
    for group in clusters[:5]:
        names = sorted({net for tile in group for net in shared[tile]})
        places = " ".join(f"{x},{y}" for x, y in group)
        out.write(f"{len(group):6d}  {places}  {' '.join(f'{name} ({fanout[name]})' for name in names)}\n")

    out.write("\nnets by fanout\n")
    for count, name, x0, y0, x1, y1 in sorted(nets, reverse=True)[:20]:
        out.write(f"{count:6d}  {x0:3d} {y0:3d} {x1:3d} {y1:3d}  {name}\n")

    out.write("\ntiles\n")
    for y in range(height):
        for x in range(width):
            if demand[y][x] > 0 or pins[y][x]:
                out.write(f"{x} {y} {demand[y][x]:.2f} {pins[y][x]}\n")
