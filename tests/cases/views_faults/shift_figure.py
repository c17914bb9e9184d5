"""Copy of a sign-off report whose fast-corner functional hold slack is 3 ps larger.

usage: shift_figure.py REPORT FAULTY

make views-timing-fails compares the delivered views with this copy, which must fail on that
figure alone: 3 ps is over the check's 2 ps, so views within 1 ps of sign-off fail it.
"""

import json
import sys

KEY = "hold_slack_func_ff_n40C_1v95_ns"

with open(sys.argv[1]) as handle:
    report = json.load(handle)
report["figures"][KEY] += 0.003
with open(sys.argv[2], "w") as handle:
    json.dump(report, handle)
