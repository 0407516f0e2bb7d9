#!/usr/bin/env python3
"""Write a mutated copy of one RTL module, renamed with the suffix _mutant unless it replaces the module."""

import argparse
import re
import sys
from pathlib import Path

# name: (file, line text as released, line text of the mutant, generate block or None)
MUTANTS = {
    # survivors of the sign-off mutant check
    "loader_clamp": ("svr_slice_loader.sv",
                     "assign rows_clamped = (rows_q > COUNT_BITS'(MAX_ROWS))",
                     "assign rows_clamped = ((rows_q | 11'h200) > COUNT_BITS'(MAX_ROWS))"),
    "issue_fetch": ("svr_slice_issue.sv",
                    "fetch_q <= 1'b0;",
                    "fetch_q <= 1'b1;"),
    "sequencer_report": ("svr_slice_sequencer.sv",
                         "report_q <= 1'b0;",
                         "report_q <= 1'b1;"),
    "sequencer_entry7": ("svr_slice_sequencer.sv",
                         "assign selected = entry_write & (entry == 3'(index));",
                         "assign selected = entry_write & ((index == 7) || (entry == 3'(index)));"),
    # visible mutations, for the self-test of the proofs
    "loader_unclamped": ("svr_slice_loader.sv",
                         "assign rows_clamped = (rows_q > COUNT_BITS'(MAX_ROWS))",
                         "assign rows_clamped = ({1'b0, rows_q[9:0]} > COUNT_BITS'(MAX_ROWS))"),
    "sequencer_entry6": ("svr_slice_sequencer.sv",
                         "assign selected = entry_write & (entry == 3'(index));",
                         "assign selected = entry_write & ((index == 6) || (entry == 3'(index)));"),
    "load_errors_saturate": ("svr_top_load_errors.sv",
                             "count_q <= count_q + 16'd1;",
                             "count_q <= count_q + 16'(count_q != 16'hFFFF);"),
    "loader_slots_reversed": ("svr_slice_loader.sv",
                              "assign row = {beat_count_q[5:0], 4'(slot)};",
                              "assign row = {beat_count_q[5:0], 4'(SLOTS - 1 - slot)};"),
    "compactor_slots_reversed": ("svr_slice_compactor.sv",
                                 "older[slot] = 4'(slot) < fill_q;",
                                 "older[slot] = 4'(SLOTS - 1 - slot) < fill_q;"),
    # ECO 1's slot chain in the issue window, on the changed sources only
    "issue_chain_cut": ("svr_slice_issue.sv",
                        "assign leading_valid[slot] = leading_valid[slot-1] & read_data[16*slot + 15];",
                        "assign leading_valid[slot] = (slot == 8 || leading_valid[slot-1]) & read_data[16*slot + 15];"),
    "issue_first_forced": ("svr_slice_issue.sv",
                           "assign leading_valid[slot] = read_data[15];",
                           "assign leading_valid[slot] = 1'b1;"),
}


def write_mutant(rtl, mutant, output, rename=True):
    name, released, mutated = MUTANTS[mutant]
    source = rtl / name
    lines = source.read_text().splitlines(keepends=True)

    # exactly one line may carry the released text
    hits = [number for number, line in enumerate(lines) if released in line]
    if len(hits) != 1:
        sys.exit(f"mutate: {len(hits)} lines of {source} hold '{released}', expected 1")
    number = hits[0]
    lines[number] = lines[number].replace(released, mutated)

    # A copy that keeps the name replaces the released file in a build.
    module = name[:-3]
    text = "".join(lines)
    text, renamed = re.subn(rf"^module {module}\b", f"module {module}" + ("_mutant" if rename else ""), text,
                            flags=re.M)
    if renamed != 1:
        sys.exit(f"mutate: no module {module} in {source}")

    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(text)
    return f"{mutant} at {source}:{number + 1}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("rtl", type=Path, help="folder of the released RTL")
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("output", type=Path, help="file to write")
    args = parser.parse_args()
    print("mutate: " + write_mutant(args.rtl, args.mutant, args.output))


if __name__ == "__main__":
    main()
