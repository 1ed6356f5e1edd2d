import argparse
import os
import sys

import odb

# fill, decap, taps and end caps carry no logic and are placed again by every final stage
PHYSICAL_ONLY = ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST",
                 "ENDCAP_TOPLEFT", "ENDCAP_TOPRIGHT", "ENDCAP_BOTTOMLEFT", "ENDCAP_BOTTOMRIGHT")


class CheckError(Exception):
    pass


def cells_of(path):
    if not os.path.isfile(path):
        raise CheckError(f"no database {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    if database.getChip() is None:
        raise CheckError(f"{path} holds no design")
    block = database.getChip().getBlock()
    cells = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in PHYSICAL_ONLY:
            continue
        if not inst.isPlaced():
            raise CheckError(f"{inst.getName()} is not placed in {path}")
        x, y = inst.getLocation()
        cells[inst.getName()] = (master.getName(), x, y, inst.getOrient())
    if not cells:
        raise CheckError(f"{path} has no cells")
    return block.getName(), block.getDbUnitsPerMicron(), cells


def compare(arguments):
    start_name, dbu, start = cells_of(arguments.start)
    eco_name, _, eco = cells_of(arguments.eco)
    if start_name != eco_name:
        raise CheckError(f"{arguments.eco} holds {eco_name}, {arguments.start} holds {start_name}")

    added = sorted(set(eco) - set(start))
    removed = sorted(set(start) - set(eco))
    moved = []
    resized = []
    for name in sorted(set(start) & set(eco)):
        master, x, y, orient = start[name]
        new_master, new_x, new_y, new_orient = eco[name]
        if (x, y, orient) != (new_x, new_y, new_orient):
            moved.append(name)
        elif master != new_master:
            resized.append(name)

    lines = [f"{arguments.name}: {arguments.eco} against {arguments.start}",
             f"cells: {len(start)} at the start, {len(eco)} after"]
    for title, names in (("added", added), ("moved", moved), ("resized in place", resized), ("removed", removed)):
        lines.append(f"{title}: {len(names)}")
        for name in names:
            if title == "moved":
                _, x, y, _ = start[name]
                _, new_x, new_y, _ = eco[name]
                lines.append(f"  {name} {eco[name][0]} from {x / dbu:.3f} {y / dbu:.3f} to {new_x / dbu:.3f} {new_y / dbu:.3f}")
            else:
                lines.append(f"  {name} {(eco if name in eco else start)[name][0]}")

    figure = len(added) + len(moved)
    if arguments.limit is None:
        lines.append(f"{arguments.name}: {figure} cells added or moved, reported only")
        return lines, False
    missed = figure > arguments.limit
    lines.append(f"{arguments.name}: {figure} cells added or moved, at most {arguments.limit}: "
                 f"{'FAIL' if missed else 'pass'}")
    return lines, missed


def main():
    parser = argparse.ArgumentParser(description="cells that an ECO added or moved on its start database")
    parser.add_argument("--name", required=True)
    parser.add_argument("--start", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--limit", type=int)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    try:
        lines, missed = compare(arguments)
    except CheckError as error:
        lines, missed = [f"{arguments.name}: FAIL {error}"], True
    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith("  ")))
    sys.exit(1 if missed else 0)


main()
