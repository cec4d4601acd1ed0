#!/usr/bin/env python3
# Reader lateness at copy and frame boundaries

import argparse

WAIT = 5


def count(cells, queued, half, shift=None):
    """Cycles by which the next header comes late, every head waiting WAIT cycles.

    Cell j of the copy has its header at cycle 0 and its beats at 2j - 1 and
    2j. The next pass is the next copy (shift None) or the next frame, whose
    first cell lies shift cells after the copy's last one.
    """
    if shift is None:
        offset = 0
    else:
        offset = cells + shift

    def bank(j):
        return (j - 1) % 4 if j <= cells else (offset + j - cells - 1) % 4

    def parity(j):
        return (j - 1) % 2 if j <= cells else (offset + j - cells - 1) % 2

    # Place cells 1 to 4 as the header rule allows at the latest
    issue = {1: -7, 2: -5, 3: -3, 4: -1}
    grant = {1: -1, 2: 1, 3: 3, 4: 5}
    head = {1: -1 - WAIT, 2: 1 - WAIT, 3: 3 - WAIT, 4: 0}
    capture = {j: grant[j] + 1 for j in grant}
    for j in head:
        if head[j] < issue[j] + 1:
            raise SystemExit(f"reader bounds: cell {j} reaches its bank before its request")

    # Issue in order, one a cycle, as slot and bank allow
    order = list(range(1, cells + 5))
    for index, j in enumerate(order):
        if j <= 4:
            continue
        earliest = [issue[order[index - 1]] + 1]
        same_parity = [k for k in order[:index] if parity(k) == parity(j)]
        if len(same_parity) >= 4 and same_parity[-4] <= cells:
            earliest.append(2 * same_parity[-4])
        same_bank = [k for k in order[:index] if bank(k) == bank(j)]
        registers = 2 if queued else 1
        if len(same_bank) >= registers:
            earliest.append(capture[same_bank[-registers]])
        issue[j] = max(earliest)
        head[j] = issue[j] + 1
        if queued and same_bank:
            head[j] = max(head[j], grant[same_bank[-1]] + 1)
        grant[j] = head[j] + WAIT
        capture[j] = grant[j] + 1

    # Apply the header rule to the next pass
    due = 2 * cells + (0 if half else 1)
    first, second, third, fourth = cells + 1, cells + 2, cells + 3, cells + 4
    header = max(due, capture[first], head[second] + 4, head[third] + 2, issue[fourth] + 1)
    for j in range(5, cells + 1):
        if capture[j] > 2 * j - 2:
            raise SystemExit(f"reader bounds: cell {j} of {cells} captured at {capture[j]}, after its beat")
    return header - due


def main():
    parser = argparse.ArgumentParser(description="reader lateness at copy and frame boundaries")
    parser.add_argument("--cells", default="7-25", help="range of payload cells of the long frame")
    args = parser.parse_args()
    low, high = (int(value) for value in args.cells.split("-"))

    print("cells  next copy: 1 register  2 registers   next frame: 1 register  2 registers")
    print("       (full, half last cell)                (full, half last cell)")
    for cells in range(low, high + 1):
        copy_one = [count(cells, False, half) for half in (False, True)]
        copy_two = [count(cells, True, half) for half in (False, True)]
        frame_one = [max(count(cells, False, half, shift) for shift in range(1, 5)) for half in (False, True)]
        frame_two = [max(count(cells, True, half, shift) for shift in range(1, 5)) for half in (False, True)]
        print(f"{cells:5d}  {copy_one[0]:>10d} {copy_one[1]:>3d}  {copy_two[0]:>7d} {copy_two[1]:>3d}"
              f"   {frame_one[0]:>18d} {frame_one[1]:>3d}  {frame_two[0]:>7d} {frame_two[1]:>3d}")


if __name__ == "__main__":
    main()
