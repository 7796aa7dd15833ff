"""Clock figures of a final database: the corner sessions' figures, hold buffers and a summary.

Run inside OpenROAD from the project's root, after scripts/clock_figures.tcl has run once a corner:
openroad -exit -no_splash -python scripts/clock_figures.py [--typ-optional] DATABASE.odb SLOW.log TYP.log FAST.log
"""

import argparse
import re
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
from hold_share import PHYSICAL_ONLY, is_hold_buffer  # noqa: E402

CLOCKS = ("clk_core", "clk_reg")
CORNERS = ("slow", "typ", "fast")
SCOPES = CLOCKS + ("clocks", "block")
FIGURE = re.compile(r"CLOCK FIGURE (\S+) (\S+) (-?\d+(?:\.\d+)?)(?: (\S+))?(?: (\S+))?")


def clock_names(corners):
    names = []
    for corner in corners:
        names += [f"insertion_{corner}_mean", f"insertion_{corner}_min", f"insertion_{corner}_max",
                  f"clock_arrival_{corner}"]
    names += ["spread_slow", "spread_fast", "worst_transition_slow", "register_levels_min", "register_levels_max",
              "cells", "cell_area", "wire_length"]
    return names


def read_session(path, corner, typ_optional, figures, faults):
    """Figures of one corner session; a session without its closing line stopped."""
    if not Path(path).is_file():
        faults.append(f"no log of the {corner} session at {path}")
        return False
    measured = True
    closed = failed = False
    for line in Path(path).read_text(errors="replace").splitlines():
        if line.startswith("negative run: "):
            print(f"{line} ({corner} session)")
        elif line.startswith("CLOCK FIGURES FAIL: "):
            if line.removeprefix("CLOCK FIGURES FAIL: ") not in faults:
                faults.append(line.removeprefix("CLOCK FIGURES FAIL: "))
            failed = True
        elif line.startswith("CLOCK FIGURES NOTE: "):
            print(line)
            measured = False
        elif line.startswith("CLOCK FIGURES DONE: "):
            closed = True
        elif line.startswith("CLOCK FIGURE "):
            found = FIGURE.fullmatch(line)
            if found is None:
                faults.append(f"unread figure line in {path}: {line}")
                continue
            scope, name = found.group(1), found.group(2)
            if (scope, name) in figures:
                faults.append(f"{scope} {name} given twice")
            figures[(scope, name)] = line
    if not closed and not failed:
        faults.append(f"the {corner} session stopped without its figures (see {path})")
    if not measured and not typ_optional:
        faults.append("typical corner not measured, and TYP_OPTIONAL is not 1")
    return closed and measured


def hold_figures(path, figures, faults):
    """Hold buffers and standard-cell area, counted as scripts/hold_share.py counts them."""
    if not Path(path).is_file():
        faults.append(f"no database at {path}")
        return
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock() if db.getChip() is not None else None
    if block is None:
        faults.append(f"{path} holds no design")
        return
    dbu = block.getDbUnitsPerMicron()
    cell_area = hold_area = hold_count = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getName().startswith(PHYSICAL_ONLY):
            continue
        area = master.getWidth() * master.getHeight()
        cell_area += area
        if is_hold_buffer(inst):
            hold_count += 1
            hold_area += area
    if cell_area == 0:
        faults.append(f"{path} holds no standard cells")
        return
    lines = [("cell_area", f"{cell_area / dbu ** 2:.1f} um2"),
             ("hold_buffers", f"{hold_count}"),
             ("hold_buffer_area", f"{hold_area / dbu ** 2:.1f} um2"),
             ("hold_buffer_share", f"{100 * hold_area / cell_area:.2f} %")]
    for name, value in lines:
        figures[("block", name)] = f"CLOCK FIGURE block {name} {value}"


def value(figures, scope, name):
    line = figures.get((scope, name))
    return FIGURE.fullmatch(line).group(3) if line else "-"


def summary(figures, corners):
    print(f"{'clock':9} {'insertion, ns (' + ' '.join(corners) + ')':31} {'spread slow fast':17} "
          f"{'levels':7} {'SRAM':6} {'cells':6} {'area, um2':>10} {'wire, um':>10} {'transition':>10}")
    for clock in CLOCKS:
        insertion = " ".join(value(figures, clock, f"insertion_{corner}_mean") for corner in corners)
        spread = f"{value(figures, clock, 'spread_slow')} {value(figures, clock, 'spread_fast')}"
        levels = f"{value(figures, clock, 'register_levels_min')}-{value(figures, clock, 'register_levels_max')}"
        sram = "-"
        if (clock, "sram_levels_min") in figures:
            sram = f"{value(figures, clock, 'sram_levels_min')}-{value(figures, clock, 'sram_levels_max')}"
        print(f"{clock:9} {insertion:31} {spread:17} {levels:7} {sram:6} {value(figures, clock, 'cells'):6} "
              f"{value(figures, clock, 'cell_area'):>10} {value(figures, clock, 'wire_length'):>10} "
              f"{value(figures, clock, 'worst_transition_slow'):>10}")
    print(f"block: {value(figures, 'block', 'cell_area')} um2 of standard cells, "
          f"{value(figures, 'block', 'hold_buffers')} hold buffers ({value(figures, 'block', 'hold_buffer_area')} um2, "
          f"{value(figures, 'block', 'hold_buffer_share')}%), {value(figures, 'block', 'wire_length')} um of wire, "
          f"{value(figures, 'clocks', 'wire_length')} um of it on the clock nets")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--typ-optional", action="store_true", help="pass without the typical corner")
    parser.add_argument("odb", help="final database")
    parser.add_argument("logs", nargs=3, metavar="LOG", help="logs of the slow, typical and fast sessions")
    arguments = parser.parse_args()

    figures = {}
    faults = []
    corners = [corner for corner, log in zip(CORNERS, arguments.logs)
               if read_session(log, corner, arguments.typ_optional, figures, faults)]
    hold_figures(arguments.odb, figures, faults)

    expected = [(clock, name) for clock in CLOCKS for name in clock_names(corners)]
    expected += [("clocks", name) for name in ("cells", "cell_area", "wire_length")]
    expected += [("block", name) for name in ("wire_length", "cell_area", "hold_buffers", "hold_buffer_area",
                                               "hold_buffer_share")]
    if not faults:
        missing = [f"{scope} {name}" for scope, name in expected if (scope, name) not in figures]
        if missing:
            faults.append(f"figures not taken: {', '.join(missing)}")
        if not any((clock, "sram_levels_min") in figures for clock in CLOCKS):
            faults.append("no SRAM levels on either clock")

    for scope in SCOPES:
        for (figure_scope, name), line in figures.items():
            if figure_scope == scope:
                print(line)
    if not faults:
        summary(figures, corners)
    left_out = [corner for corner in CORNERS if corner not in corners]
    if faults:
        print(f"CLOCK FIGURES FAIL: {'; '.join(faults)}")
        return 1
    note = f", {' and '.join(left_out)} corner not measured" if left_out else ""
    print(f"CLOCK FIGURES DONE: {len(figures)} figures of {arguments.odb}, corners {', '.join(corners)}{note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
