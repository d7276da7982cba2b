"""Count the release nets whose Metal2 wires pass over a pin of a new ECO cell.

Each pin of a new cell is reached through a Metal1-to-Metal2 via, so a release wire on Metal2
above it stands in the way, and the detailed router lays that net again although the edit
did not touch it. The count, beside the touched nets, gives the ECO's target for rerouted
nets. New cells are the placed database's instances that the release DEF's COMPONENTS
lack; the release wires are the DEF's routes (Metal2 segments widened by half a wire).

Run with OpenROAD's Python:
  openroad -python -exit flow/eco1/crossing.py --def RELEASE.def --odb PLACED.odb \
      --touched NETS.txt --out REPORT.txt
"""

import argparse
import re
import sys

import odb

GRID = 20000          # bin of the pin index, in database units
HALF_WIRE = 150       # half of a Metal2 wire's width, in database units
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def def_sections(path):
    """Yield ('component', name) and ('net', name, text) from a DEF."""
    section = None
    name = None
    text = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                section = "components"
                continue
            if line.startswith("NETS "):
                section = "nets"
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
                continue
            if section is None:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1].replace("\\", "")
                text = [stripped]
            else:
                text.append(stripped)
            if stripped.endswith(";") and name is not None:
                if section == "components":
                    yield ("component", name)
                else:
                    yield ("net", name, " ".join(text))
                name = None


def metal2_segments(text):
    """The Metal2 segments of a DEF net's routes, as boxes."""
    if "+ ROUTED" not in text:
        return
    body = text.split("+ ROUTED", 1)[1]
    for segment in body.split(" NEW "):
        tokens = segment.split()
        if not tokens or tokens[0] != "Metal2":
            continue
        points = []
        last_x = last_y = None
        for match in POINT.finditer(segment):
            x, y = match.group(1), match.group(2)
            x = last_x if x == "*" else int(x)
            y = last_y if y == "*" else int(y)
            points.append((x, y))
            last_x, last_y = x, y
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            yield (min(x0, x1) - HALF_WIRE, min(y0, y1) - HALF_WIRE,
                   max(x0, x1) + HALF_WIRE, max(y0, y1) + HALF_WIRE)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--touched", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    components = set()
    nets = []
    for entry in def_sections(args.def_path):
        if entry[0] == "component":
            components.add(entry[1])
        else:
            nets.append(entry[1:])
    if not components or not nets:
        sys.exit(f"crossing: {args.def_path} has {len(components)} components and {len(nets)} nets")

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    index = {}
    new_cells = 0
    pins = 0
    for inst in block.getInsts():
        if inst.getName().replace("\\", "") in components:
            continue
        new_cells += 1
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            box = iterm.getBBox()
            pin = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
            pins += 1
            for gx in range(pin[0] // GRID, pin[2] // GRID + 1):
                for gy in range(pin[1] // GRID, pin[3] // GRID + 1):
                    index.setdefault((gx, gy), []).append(pin)
    if not new_cells:
        sys.exit(f"crossing: {args.odb} has no instance that the release lacks")

    def over_pin(box):
        for gx in range(box[0] // GRID, box[2] // GRID + 1):
            for gy in range(box[1] // GRID, box[3] // GRID + 1):
                for pin in index.get((gx, gy), ()):
                    if box[0] < pin[2] and box[2] > pin[0] and box[1] < pin[3] and box[3] > pin[1]:
                        return True
        return False

    with open(args.touched) as handle:
        touched = {line.split()[0].replace("\\", "") for line in handle if line.strip()}
    if not touched:
        sys.exit(f"crossing: {args.touched} names no net")
    crossing = []
    for name, text in nets:
        if name in touched or "USE POWER" in text or "USE GROUND" in text:
            continue
        if any(over_pin(box) for box in metal2_segments(text)):
            crossing.append(name)

    with open(args.out, "w") as handle:
        handle.write(f"# generated by flow/eco1/crossing.py from {args.def_path} and {args.odb}\n")
        handle.write(f"new cells {new_cells}, their signal pins {pins}\n")
        handle.write(f"touched nets {len(touched)}\n")
        handle.write(f"untouched release nets with Metal2 over a new pin {len(crossing)}\n")
        handle.write(f"nets the routing may lay again {len(touched) + len(crossing)}\n")
        for name in sorted(crossing):
            handle.write(f"crossing {name}\n")
    print(f"crossing: {new_cells} new cells, {len(touched)} touched nets, "
          f"{len(crossing)} untouched release nets with Metal2 over a new pin")


if __name__ == "__main__":
    main()
