#!/usr/bin/env python3
# ============================================================================
# lint_report.py : fail on any Verilator warning left after the waivers
# ============================================================================

import re
import sys

MESSAGE = re.compile(r"^%(Warning|Error)(-[A-Z0-9_]+)?: (.*)$")
SUMMARY = re.compile(r"^- (V e r i l a t i o n|Verilator: )")


def main() -> int:
    if len(sys.argv) != 2:
        print("usage: lint_report.py LINT_LOG")
        return 2
    try:
        lines = open(sys.argv[1]).read().splitlines()
    except OSError as error:
        print(f"cannot read the lint log: {error}")
        return 1

    findings = []
    summary = False
    for line in lines:
        match = MESSAGE.match(line)
        if match:
            findings.append(f"{match.group(1)}{match.group(2) or ''}: {match.group(3)}")
        elif SUMMARY.match(line):
            summary = True
        elif line.startswith((" ", "\t")) or not line.strip():
            continue
        else:
            findings.append(f"unparsed lint line: {line}")

    if not summary:
        findings.append("no Verilator summary in the lint log: the run did not finish")
    for finding in findings:
        print(finding)
    print(f"lint: {len(findings)} finding(s)")
    return 1 if findings else 0


if __name__ == "__main__":
    sys.exit(main())
