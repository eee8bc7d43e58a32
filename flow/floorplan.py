# Placement regions from constraints/floorplan.txt, run by nextpnr-ecp5 --pre-place
import os

path = os.environ.get("FLOORPLAN", "constraints/floorplan.txt")
regions = []
with open(path) as table:
    for number, line in enumerate(table, 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) != 7:
            raise ValueError(f"{path}:{number}: expected name x0 y0 x1 y1 types prefix")
        name, types, prefix = fields[0], fields[5], fields[6]
        x0, y0, x1, y1 = (int(value) for value in fields[1:5])
        regions.append((name, x0, y0, x1, y1, None if types == "*" else set(types.split(",")), prefix))

# name packer-made cells after the net they drive
def design_name(name, cell):
    if not name.startswith("$"):
        return name
    for port in ("F", "OFX", "Q", "DO0"):
        if port in cell.ports and cell.ports[port].net is not None:
            return cell.ports[port].net.name
    return name

# create each region once, several lines may bind cells to it
created = set()
for name, x0, y0, x1, y1, types, prefix in regions:
    if name not in created:
        ctx.createRectangularRegion(name, x0, y0, x1, y1)
        created.add(name)

counts = {(region[0], region[6]): 0 for region in regions}
datapath = False
for cell_name, cell in ctx.cells:
    full_name = design_name(cell_name, cell)
    datapath = datapath or full_name.startswith("datapath.")
    for name, x0, y0, x1, y1, types, prefix in regions:
        if (types is None or cell.type in types) and full_name.startswith(prefix):
            ctx.constrainCellToRegion(cell_name, name)
            counts[(name, prefix)] += 1
            break

# The fallback image has no datapath, so its regions stay empty.
for (name, prefix), count in counts.items():
    print(f"floorplan: region {name}, {prefix}, {count} cells")
    if count == 0 and datapath:
        raise ValueError(f"floorplan: region {name} matches no cell with {prefix}")
if not datapath:
    print("floorplan: no datapath cells, every region is empty")
