#!/usr/bin/env python3
"""Compare the output traces of two top-level testbench runs, cycle for cycle."""

import argparse
import sys

PORTS = [
    "cycle", "scan_out", "pix_out_data", "pix_out_valid", "pix_out_sol", "pix_out_eol",
    "s_axi_awready", "s_axi_wready", "s_axi_bresp", "s_axi_bvalid", "s_axi_arready",
    "s_axi_rdata", "s_axi_rresp", "s_axi_rvalid",
]


def read_run(path):
    traces = []
    passed = False
    failed = False
    with open(path, errors="replace") as log:
        for line in log:
            if line.startswith("TRACE "):
                traces.append(line.split()[1:])
            elif line.strip() == "BENCH PASS":
                passed = True
            elif line.startswith("BENCH FAIL"):
                failed = True
    return traces, passed and not failed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reference", help="log of the reference run")
    parser.add_argument("candidate", help="log of the run compared against it")
    parser.add_argument("--name", default="", help="run name for the messages")
    args = parser.parse_args()
    label = f"{args.name}: " if args.name else ""

    reference, reference_passed = read_run(args.reference)
    candidate, candidate_passed = read_run(args.candidate)
    problems = []
    if not reference_passed:
        problems.append(f"{args.reference} does not end in BENCH PASS")
    if not candidate_passed:
        problems.append(f"{args.candidate} does not end in BENCH PASS")
    if not reference:
        problems.append(f"{args.reference} holds no TRACE line")

    for number, (left, right) in enumerate(zip(reference, candidate), 1):
        if left != right:
            names = [PORTS[index] if index < len(PORTS) else f"field {index}"
                     for index in range(max(len(left), len(right)))
                     if index >= len(left) or index >= len(right) or left[index] != right[index]]
            problems.append(f"first difference at trace line {number} ({', '.join(names)})\n"
                            f"  reference: TRACE {' '.join(left)}\n"
                            f"  candidate: TRACE {' '.join(right)}")
            break
    else:
        if len(reference) != len(candidate):
            shorter = min(len(reference), len(candidate))
            problems.append(f"{len(reference)} trace lines against {len(candidate)}, "
                            f"equal up to line {shorter}")

    if problems:
        for problem in problems:
            print(f"{label}MISMATCH {problem}")
        return 1
    print(f"{label}{len(reference)} cycles identical")
    return 0


if __name__ == "__main__":
    sys.exit(main())
