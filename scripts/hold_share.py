"""Hold buffers as a share of the standard-cell area of a haarlem_dfe database.

Run inside OpenROAD from the project's root:
openroad -exit -no_splash -python scripts/hold_share.py DATABASE.odb [--start FROZEN.odb]
"""

import argparse
import re
import sys
from pathlib import Path

import odb

SHARE_LIMIT = 0.08

# repair_timing -hold names each buffer it inserts holdN, and the repair stage
# names the delay cells at the SRAM inputs sram_hold_N. Outside the clock
# network the flow uses delay cells for hold alone, so one under any other name
# counts as well. The trunk's pads are delay cells on clock nets, and do not.
HOLD_NAME = re.compile(r"hold\d+|sram_hold_\d+")
DELAY_CELL = "sg13g2_dlygate"

# Physical-only cells hold no logic and count as neither hold buffers nor cell area
PHYSICAL_ONLY = ("sg13g2_fill_", "sg13g2_decap_")

NEGATIVE_CELL = "sg13g2_dlygate4sd3_1"


def fail(message):
    print(f"HOLD SHARE FAIL: {message}")
    sys.exit(1)


def drives_clock(inst):
    return any(iterm.isOutputSignal() and iterm.getNet() is not None and iterm.getNet().getSigType() == "CLOCK"
               for iterm in inst.getITerms())


def is_hold_buffer(inst):
    if HOLD_NAME.fullmatch(inst.getName()):
        return True
    return inst.getMaster().getName().startswith(DELAY_CELL) and not drives_clock(inst)


def load(path):
    if not Path(path).is_file():
        fail(f"no database at {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock() if db.getChip() is not None else None
    if block is None:
        fail(f"{path} holds no design")
    return block


def routed(block):
    return any(net.getWire() is not None for net in block.getNets() if net.getSigType() == "SIGNAL")


def add_hold_buffers(block, count):
    """Unplaced delay cells under OpenROAD's hold-buffer names, for the negative run."""
    master = block.getDb().findMaster(NEGATIVE_CELL)
    if master is None:
        fail(f"no master {NEGATIVE_CELL} in the database")
    taken = [int(found.group(1)) for inst in block.getInsts() if (found := re.fullmatch(r"hold(\d+)", inst.getName()))]
    first = max(taken, default=0) + 1
    for number in range(first, first + count):
        odb.dbInst.create(block, master, f"hold{number}")
    print(f"negative run: {count} {NEGATIVE_CELL} added as hold{first} to hold{first + count - 1}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("odb", help="routed database")
    parser.add_argument("--add-hold-buffers", type=int, default=0, metavar="COUNT",
                        help="count as if COUNT more delay cells had been inserted for hold")
    parser.add_argument("--start", metavar="FROZEN",
                        help="for an ECO revision: the frozen block's database, to tell its hold buffers from the ECO's")
    arguments = parser.parse_args()

    block = load(arguments.odb)
    frozen = None
    if arguments.start:
        frozen = {inst.getName() for inst in load(arguments.start).getInsts() if is_hold_buffer(inst)}
    if arguments.add_hold_buffers:
        add_hold_buffers(block, arguments.add_hold_buffers)

    dbu = block.getDbUnitsPerMicron()
    cell_area = hold_area = 0
    hold_count = kept = 0
    hold_masters = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getName().startswith(PHYSICAL_ONLY):
            continue
        area = master.getWidth() * master.getHeight()
        cell_area += area
        if is_hold_buffer(inst):
            hold_count += 1
            if frozen is not None and inst.getName() in frozen:
                kept += 1
            hold_area += area
            hold_masters[master.getName()] = hold_masters.get(master.getName(), 0) + 1
    if cell_area == 0:
        fail(f"{arguments.odb} holds no standard cells")

    share = hold_area / cell_area
    masters = ", ".join(f"{count} {name}" for name, count in sorted(hold_masters.items())) or "none"
    stage = "routed" if routed(block) else "not routed"
    origin = ""
    if frozen is not None:
        origin = f" ({kept} of the frozen block, {hold_count - kept} added by the ECO)"
        if kept != len(frozen):
            print(f"hold buffers of the frozen block gone from the ECO: {len(frozen) - kept}")
    figures = (f"{hold_count} hold buffers{origin}, {hold_area / dbu ** 2:,.1f} um2, {share:.2%} of "
               f"{cell_area / dbu ** 2:,.1f} um2 standard-cell area (limit {SHARE_LIMIT:.0%}), {stage}")
    print(f"hold buffer masters: {masters}")
    if share >= SHARE_LIMIT:
        fail(figures)
    print(f"HOLD SHARE PASS: {figures}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
