#!/usr/bin/env python3
# =============================================================================
# hold_eco.py : delay cells for the routed top's last hold misses
# =============================================================================

import argparse
import csv
import sys

# Rise delay of each delay cell into about 1 fF at a 10 ps input slew, from
# the platform's Liberty (RVT), in ps
CELL_DELAY = {
    "HB1xp67_ASAP7_75t_R": {"FF": 14.8, "SS": 28.3},
    "HB2xp67_ASAP7_75t_R": {"FF": 21.7, "SS": 42.2},
    "HB3xp67_ASAP7_75t_R": {"FF": 29.4, "SS": 57.8},
    "HB4xp67_ASAP7_75t_R": {"FF": 37.8, "SS": 74.8},
}

# Early derate of the constraints on cell delays
EARLY_DERATE = 0.95

# Hold slack aimed at, under the flow's constraints, which keep 3 ps over
# sign-off's uncertainty
TARGET_PS = 1.0

# Setup slack left at SS after the cells' late delay
SETUP_RESERVE_PS = 10.0
LATE_DERATE = 1.05

MAX_CELLS = 2


def read_table(path, column):
    slack = {}
    try:
        with open(path, newline="") as handle:
            reader = csv.DictReader(handle, delimiter="\t")
            if reader.fieldnames != ["pin", column]:
                sys.exit(f"hold_eco: {path} has columns {reader.fieldnames}, not pin and {column}")
            for row in reader:
                try:
                    slack[row["pin"]] = float(row[column])
                except (TypeError, ValueError):
                    sys.exit(f"hold_eco: {path}:{reader.line_num} cannot be read: {row}")
    except OSError as error:
        sys.exit(f"hold_eco: {error}")
    return slack


def choose_cells(needs):
    """Fewest and smallest cells whose early delay covers every corner's need."""
    choices = [[cell] for cell in CELL_DELAY]
    choices += [[first, second] for first in CELL_DELAY for second in CELL_DELAY if first >= second]
    for cells in sorted(choices, key=lambda cells: (len(cells), sum(CELL_DELAY[c]["SS"] for c in cells))):
        if all(EARLY_DERATE * sum(CELL_DELAY[c][corner] for c in cells) >= need for corner, need in needs.items()):
            return cells
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--hold-ff", required=True)
    parser.add_argument("--hold-ss", required=True)
    parser.add_argument("--setup-ss", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    hold = {"FF": read_table(args.hold_ff, "hold_ps"), "SS": read_table(args.hold_ss, "hold_ps")}
    setup = read_table(args.setup_ss, "setup_ps")
    pins = sorted(set(hold["FF"]) | set(hold["SS"]))

    edits = []
    lines = []
    skipped = 0
    for pin in pins:
        needs = {corner: TARGET_PS - hold[corner][pin] for corner in hold
                 if pin in hold[corner] and hold[corner][pin] < TARGET_PS}
        if not needs:
            continue
        worst = " ".join(f"{corner} {hold[corner][pin]:+.1f}" for corner in hold if pin in hold[corner])
        if "/" not in pin:
            lines.append(f"skip   {pin}: a port ({worst})")
            skipped += 1
            continue
        cells = choose_cells(needs)
        if cells is None:
            lines.append(f"skip   {pin}: needs more than {MAX_CELLS} cells ({worst})")
            skipped += 1
            continue
        late = LATE_DERATE * sum(CELL_DELAY[cell]["SS"] for cell in cells)
        room = setup.get(pin, float("inf"))
        if room < late + SETUP_RESERVE_PS:
            lines.append(f"skip   {pin}: setup {room:+.1f} ps at SS against {late:.1f} ps of cells ({worst})")
            skipped += 1
            continue
        edits.extend((pin, cell) for cell in cells)
        lines.append(f"pad    {pin}: {' '.join(cells)} ({worst})")

    with open(args.edits, "w") as handle:
        for pin, cell in edits:
            handle.write(f"{pin}\t{cell}\n")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + ("\n" if lines else ""))
    print(f"hold_eco: {len(edits)} cells on {len(lines) - skipped} pins, {skipped} pins skipped")


if __name__ == "__main__":
    main()
