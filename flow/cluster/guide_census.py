"""Global-route guide lengths per layer in the top's west strip, its spine
and the whole die, read from a global-route database.

    openroad -python -exit flow/cluster/guide_census.py DATABASE.odb

A guide's length is the longer side of its box, so the sums are the global
route's wire demand by layer (um), not the detailed route's wires.
"""
import sys

import odb

REGIONS = {
    "west strip": (0.0, 0.0, 69.552, 469.8),
    "spine east of the strip": (69.552, 215.0, 704.7, 240.0),
    "die": (0.0, 0.0, 704.7, 469.8),
}


def main(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    sums = {name: {} for name in REGIONS}
    guides = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        for guide in net.getGuides():
            box = guide.getBox()
            layer = guide.getLayer().getName()
            x = (box.xMin() + box.xMax()) / 2 / dbu
            y = (box.yMin() + box.yMax()) / 2 / dbu
            length = max(box.dx(), box.dy()) / dbu
            guides += 1
            for name, (x1, y1, x2, y2) in REGIONS.items():
                if x1 <= x < x2 and y1 <= y < y2:
                    sums[name][layer] = sums[name].get(layer, 0.0) + length
    if not guides:
        sys.exit(f"{path}: no global-route guides")
    print(f"guides: {guides}")
    for name, layers in sums.items():
        text = ", ".join(f"{layer} {round(total):,}" for layer, total in sorted(layers.items()))
        print(f"{name}: {text}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    main(sys.argv[1])
