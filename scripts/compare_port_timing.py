#!/usr/bin/env python3
# Port timing comparison

import argparse
import csv
import re
import sys


def read_ports(path):
    """Rows of a port timing record, by port name."""
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"compare_port_timing: {path} holds no port")
    return {row["port"]: row for row in rows}


def group_of(port):
    """Bus name of a port, or the port itself."""
    return re.sub(r"\[\d+\]$", "", port)


def figures(row, slack_only):
    """The figures that the comparison takes from one row."""
    if slack_only or row["direction"] == "input":
        return {"setup": row["setup"], "hold": row["hold"]}
    return {"late": row["late"], "early": row["early"]}


def main():
    parser = argparse.ArgumentParser(description="Compare two records of port timing.")
    parser.add_argument("--label", required=True, help="name of the comparison, such as the corner")
    parser.add_argument("--reference", required=True, help="record taken as right, such as flat timing")
    parser.add_argument("--candidate", required=True, help="record under test, such as the timing model")
    parser.add_argument("--tolerance", type=float, default=5.0, help="largest difference in ps")
    parser.add_argument("--slack-only", action="store_true",
                        help="compare each port's setup and hold slack, and no arrival")
    parser.add_argument("--table", help="file to which the table of groups is appended")
    args = parser.parse_args()

    # Compare each port's figures and keep the worst of each group
    reference = read_ports(args.reference)
    candidate = read_ports(args.candidate)
    misses = []
    groups = {}
    for port in sorted(set(reference) | set(candidate)):
        if port not in reference or port not in candidate:
            misses.append(f"{port}: in one record only")
            continue
        wanted = figures(reference[port], args.slack_only)
        seen = figures(candidate[port], args.slack_only)
        for name, value in wanted.items():
            other = seen[name]
            group = groups.setdefault((group_of(port), reference[port]["direction"], name),
                                      {"ports": 0, "timed": 0, "worst": 0.0, "at": "", "reference": None})
            group["ports"] += 1
            if value == "-" and other == "-":
                continue
            if value == "-" or other == "-":
                misses.append(f"{port} {name}: {value} against {other}")
                continue
            difference = float(other) - float(value)
            group["timed"] += 1
            if group["reference"] is None or (float(value) > group["reference"] if name == "late"
                                              else float(value) < group["reference"]):
                group["reference"] = float(value)
            if abs(difference) >= abs(group["worst"]):
                group["worst"] = difference
                group["at"] = port
            if abs(difference) > args.tolerance:
                misses.append(f"{port} {name}: {value} against {other} ps, {difference:+.2f} ps")

    # Print the table of groups
    width = max(8, len(args.label) + 2)
    lines = [f"{'Corner':<{width}}{'Ports':<14}{'Figure':<8}{'Count':>6}{'Timed':>7}{'Reference':>11}"
             f"{'Largest diff':>14}  At"]
    for (group, direction, name), entry in sorted(groups.items()):
        worst = "-" if entry["reference"] is None else f"{entry['reference']:.1f}"
        lines.append(f"{args.label:<{width}}{group:<14}{name:<8}{entry['ports']:>6}{entry['timed']:>7}{worst:>11}"
                     f"{entry['worst']:>+14.2f}  {entry['at']}")
    for line in lines:
        print(f"compare_port_timing: {line}")
    if args.table:
        with open(args.table, "a") as handle:
            handle.write("\n".join(lines[1:]) + "\n")

    # Report the misses
    for miss in misses[:20]:
        print(f"compare_port_timing: {args.label}: miss: {miss}")
    if len(misses) > 20:
        print(f"compare_port_timing: {args.label}: {len(misses) - 20} more misses")
    verdict = "FAIL" if misses else "pass"
    print(f"compare_port_timing: {args.label}: {len(misses)} misses beyond {args.tolerance} ps, {verdict}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
