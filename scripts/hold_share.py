"""Hold buffers as a share of the standard-cell area of a haarlem_dfe database.

Run inside OpenROAD from the project's root:
openroad -exit -no_splash -python scripts/hold_share.py DATABASE.odb
"""

import argparse
import re
import sys
from pathlib import Path

import odb

SHARE_LIMIT = 0.08

# repair_timing -hold names each buffer it inserts holdN, and the repair stage
# names the delay cells at the SRAM inputs sram_hold_N
HOLD_NAME = re.compile(r"hold\d+|sram_hold_\d+")

# Physical-only cells hold no logic and count as neither hold buffers nor cell area
PHYSICAL_ONLY = ("sg13g2_fill_", "sg13g2_decap_")

NEGATIVE_CELL = "sg13g2_dlygate4sd3_1"


def fail(message):
    print(f"HOLD SHARE FAIL: {message}")
    sys.exit(1)


def routed(block):
    return any(net.getWire() is not None for net in block.getNets() if net.getSigType() == "SIGNAL")


def add_hold_buffers(block, count):
    """Unplaced delay cells under OpenROAD's hold-buffer names, for the negative run."""
    master = block.getDb().findMaster(NEGATIVE_CELL)
    if master is None:
        fail(f"no master {NEGATIVE_CELL} in the database")
    taken = [int(inst.getName()[4:]) for inst in block.getInsts() if HOLD_NAME.fullmatch(inst.getName())]
    first = max(taken, default=0) + 1
    for number in range(first, first + count):
        odb.dbInst.create(block, master, f"hold{number}")
    print(f"negative run: {count} {NEGATIVE_CELL} added as hold{first} to hold{first + count - 1}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("odb", help="routed database")
    parser.add_argument("--add-hold-buffers", type=int, default=0, metavar="COUNT",
                        help="count as if COUNT more delay cells had been inserted for hold")
    arguments = parser.parse_args()

    if not Path(arguments.odb).is_file():
        fail(f"no database at {arguments.odb}")
    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.odb)
    block = db.getChip().getBlock() if db.getChip() is not None else None
    if block is None:
        fail(f"{arguments.odb} holds no design")
    if arguments.add_hold_buffers:
        add_hold_buffers(block, arguments.add_hold_buffers)

    dbu = block.getDbUnitsPerMicron()
    cell_area = hold_area = 0
    hold_count = 0
    hold_masters = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getName().startswith(PHYSICAL_ONLY):
            continue
        area = master.getWidth() * master.getHeight()
        cell_area += area
        if HOLD_NAME.fullmatch(inst.getName()):
            hold_count += 1
            hold_area += area
            hold_masters[master.getName()] = hold_masters.get(master.getName(), 0) + 1
    if cell_area == 0:
        fail(f"{arguments.odb} holds no standard cells")

    share = hold_area / cell_area
    masters = ", ".join(f"{count} {name}" for name, count in sorted(hold_masters.items())) or "none"
    stage = "routed" if routed(block) else "not routed"
    figures = (f"{hold_count} hold buffers, {hold_area / dbu ** 2:,.1f} um2, {share:.2%} of "
               f"{cell_area / dbu ** 2:,.1f} um2 standard-cell area (limit {SHARE_LIMIT:.0%}), {stage}")
    print(f"hold buffer masters: {masters}")
    if share >= SHARE_LIMIT:
        fail(figures)
    print(f"HOLD SHARE PASS: {figures}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
