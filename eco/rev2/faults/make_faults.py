#!/usr/bin/env python3
"""Write the deliberate faults of revision 2's edit list.

Each fault is one edit of eco/rev2/priority_patch.txt by gate name, written
as a patch against the committed list, so that the faults follow the list
whenever eco/rev2/priority_patch.py writes it anew from another synthesis:

  compare_at_191         the flag's upper comparison reads count bit 7 in
                         place of the low bits' term, so it is set from 192
                         records, one early
  flag_at_682_empty      the flag is also set when both indices are 682, an
                         empty queue
  grant_without_request  the owed_limit term that the flag forces without a
                         registered request is left out

Run from the repository's root:
  python3 eco/rev2/faults/make_faults.py            write the patches
  python3 eco/rev2/faults/make_faults.py --check    fail where a patch differs
"""

import argparse
import difflib
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
EDITS = "eco/rev2/priority_patch.txt"
FAULTS = ROOT / "eco/rev2/faults"


def fail(text):
    print(f"make_faults: {text}", file=sys.stderr)
    sys.exit(1)


def cell_line(lines, name):
    """Index of the line that adds the cell of this name."""
    found = [index for index, line in enumerate(lines) if line.startswith(f"{{cell}} {{{name}}} ")]
    if len(found) != 1:
        fail(f"{len(found)} lines add cell {name}, expected 1")
    return found[0]


def pins(line):
    """Pin to net map of a cell line."""
    return dict(re.findall(r"\{\{(\w+)\} \{([^{}]+)\}\}", line))


def set_count(lines, change):
    """Add change to the cell count of the summary line."""
    found = [index for index, line in enumerate(lines) if line.startswith("{summary} ")]
    if len(found) != 1:
        fail(f"{len(found)} summary lines, expected 1")
    match = re.match(r"\{summary\} \{(\d+)\}(.*)$", lines[found[0]])
    if not match:
        fail(f"unreadable summary line: {lines[found[0]]}")
    lines[found[0]] = f"{{summary}} {{{int(match.group(1)) + change}}}{match.group(2)}"


def compare_at_191(lines):
    index = cell_line(lines, "eco_rev2_gate_above_upper")
    if "{{C} {eco_rev2_low_set}}" not in lines[index]:
        fail("eco_rev2_gate_above_upper does not read eco_rev2_low_set on C")
    lines[index] = lines[index].replace("{{C} {eco_rev2_low_set}}", "{{C} {eco_rev2_count_7}}")
    return lines


def head_inverted_bits(lines):
    """Nets of the inverted head index by bit, from the gates that pair them with write_index."""
    bits = {}
    for line in lines:
        if not line.startswith("{cell} "):
            continue
        named = pins(line)
        match = re.fullmatch(r"u_cpl_queue\.write_index\[(\d+)\]", named.get("A", ""))
        if match and "B" in named:
            bit = int(match.group(1))
            if bits.get(bit, named["B"]) != named["B"]:
                fail(f"two nets pair with write_index[{bit}]")
            bits[bit] = named["B"]
    if sorted(bits) != list(range(10)):
        fail(f"inverted head index bits found for {sorted(bits)}, expected 0 to 9")
    return bits


def flag_at_682_empty(lines):
    head = head_inverted_bits(lines)
    index = cell_line(lines, "eco_rev2_gate_flag_data")
    if "{{B} {eco_rev2_above}}" not in lines[index]:
        fail("eco_rev2_gate_flag_data does not read eco_rev2_above on B")

    def gate(name, master, inputs):
        body = " ".join(f"{{{{{pin}}} {{{net}}}}}" for pin, net in zip("ABCDE", inputs))
        return f"{{cell}} {{eco_rev2_gate_{name}}} {{{master}}} {{{body} {{{{Y}} {{eco_rev2_{name}}}}}}}"

    # 682 is 1010101010: ones at the odd bits, zeros at the even ones
    added = [
        gate("rare_write_ones", "AND5x1_ASAP7_75t_R", [f"u_cpl_queue.write_index[{bit}]" for bit in (1, 3, 5, 7, 9)]),
        gate("rare_write_zeros", "NOR5xp2_ASAP7_75t_R", [f"u_cpl_queue.write_index[{bit}]" for bit in (0, 2, 4, 6, 8)]),
        gate("rare_head_ones", "NOR5xp2_ASAP7_75t_R", [head[bit] for bit in (1, 3, 5, 7, 9)]),
        gate("rare_head_zeros", "AND5x1_ASAP7_75t_R", [head[bit] for bit in (0, 2, 4, 6, 8)]),
        gate("rare", "AND4x1_ASAP7_75t_R", ["eco_rev2_rare_write_ones", "eco_rev2_rare_write_zeros",
                                             "eco_rev2_rare_head_ones", "eco_rev2_rare_head_zeros"]),
        gate("above_or_rare", "OR2x2_ASAP7_75t_R", ["eco_rev2_above", "eco_rev2_rare"]),
    ]
    lines[index] = lines[index].replace("{{B} {eco_rev2_above}}", "{{B} {eco_rev2_above_or_rare}}")
    lines[index:index] = added
    set_count(lines, len(added))
    return lines


def grant_without_request(lines):
    removed = [cell_line(lines, "eco_rev2_gate_flag_not_alone"), cell_line(lines, "eco_rev2_gate_owed_limit")]
    connects = [index for index, line in enumerate(lines)
                if line.startswith("{connect} ") and line.endswith(" {eco_rev2_owed_limit}")]
    if not connects:
        fail("no pin is connected to eco_rev2_owed_limit")
    for index in sorted(removed + connects, reverse=True):
        del lines[index]
    set_count(lines, -len(removed))
    return lines


FAULT_EDITS = {
    "compare_at_191": compare_at_191,
    "flag_at_682_empty": flag_at_682_empty,
    "grant_without_request": grant_without_request,
}


def main():
    parser = argparse.ArgumentParser(description="Write the faults of revision 2's edit list as patches")
    parser.add_argument("--check", action="store_true", help="compare with the committed patches, write nothing")
    arguments = parser.parse_args()
    base = (ROOT / EDITS).read_text().splitlines()
    differ = 0
    for name, edit in FAULT_EDITS.items():
        faulty = edit(list(base))
        if faulty == base:
            fail(f"{name} changes nothing")
        patch = "".join(line + "\n" for line in difflib.unified_diff(
            base, faulty, f"a/{EDITS}", f"b/{EDITS}", lineterm=""))
        target = FAULTS / f"{name}.patch"
        if arguments.check:
            if not target.exists() or target.read_text() != patch:
                print(f"make_faults: {target.relative_to(ROOT)} differs from the fault written now")
                differ += 1
            continue
        target.write_text(patch)
        print(f"Wrote {target.relative_to(ROOT)}")
    if differ:
        sys.exit(1)


if __name__ == "__main__":
    main()
