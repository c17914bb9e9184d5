#!/usr/bin/env python3
"""The verdict of an equivalence job and the reasons that its report gives, one a line:
"verdict EXIT", then "reason CODE DETAIL". Fails on a report that lacks them."""

import json
import sys


def main():
    report = json.load(open(sys.argv[1]))
    for key in ("verdict", "exit_code", "reasons"):
        if key not in report:
            raise SystemExit(f"equiv_reasons: the report has no {key}")
    print(f"verdict {report['verdict']} {report['exit_code']}")
    for reason in report["reasons"]:
        print(f"reason {reason['code']} {reason['detail']}")


if __name__ == "__main__":
    main()
