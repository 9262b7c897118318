#!/usr/bin/env python3
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description="Hold the points where eqcheck found two netlists different to one unit.")
    parser.add_argument("report", help="eqcheck's report.json")
    parser.add_argument("--status", type=int, required=True, help="eqcheck's exit status")
    parser.add_argument("--inside", required=True, help="instance prefix of the changed unit")
    arguments = parser.parse_args()

    try:
        with open(arguments.report) as source:
            report = json.load(source)
        comparison = report["comparison"]
        differences = [entry["golden"] for entry in comparison["differences"]]
        designs = {design["role"]: design["compare_points"] for design in report["designs"]}
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"FAIL: no readable report in {arguments.report} ({error})")
        return 1

    # Every point must be decided, and the verdict must be a difference that eqcheck listed in full
    problems = []
    if arguments.status != 1 or report.get("verdict") != "NOT-EQUIVALENT":
        problems.append(f"eqcheck ended with exit {arguments.status} and verdict {report.get('verdict')}, not a difference")
    if comparison.get("differences_truncated") is not False:
        problems.append("the list of differences is cut short")
    if comparison.get("compare_points_compared") != comparison.get("compare_points_comparable"):
        problems.append(f"{comparison.get('compare_points_compared')} of {comparison.get('compare_points_comparable')} points were compared")
    for role, points in designs.items():
        for key in ("open", "broken", "one_sided"):
            if points.get(key):
                problems.append(f"{points[key]} {key.replace('_', '-')} points in the {role}")
    outside = [point for point in differences if not point.startswith(arguments.inside)]
    if outside:
        problems.append(f"{len(outside)} differing points lie outside {arguments.inside}: {', '.join(outside[:10])}")
    if not differences:
        problems.append("no point differs")

    print(f"{comparison.get('compare_points_compared')} points compared, {len(differences)} differ:")
    for point in differences:
        print(f"  {point}")
    for problem in problems:
        print(f"FAIL: {problem}")
    if not problems:
        print(f"PASS: every differing point lies in {arguments.inside}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
