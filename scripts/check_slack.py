import re
import sys

# usage: check_slack.py REPORT PENDING
# fails on negative worst setup slack in the placement report unless the pending list has a place_slack row

report_path, pending_path = sys.argv[1], sys.argv[2]

try:
    report = open(report_path).read()
except OSError as error:
    print(f"slack check: cannot read {report_path}: {error}")
    sys.exit(2)

found = re.findall(r"^worst slack max (-?[0-9.]+)\s*$", report, re.M)
if len(found) != 1:
    print(f"slack check: expected one 'worst slack max' line in {report_path}, found {len(found)}")
    sys.exit(2)
slack = float(found[0])

listed = False
try:
    for line in open(pending_path):
        if line.split() and line.split()[0] == "place_slack":
            listed = True
except FileNotFoundError:
    pass

print(f"worst setup slack after placement: {slack:.2f} ps")
if slack < 0 and not listed:
    print("slack check: FAIL (negative and not listed in signoff/pending as place_slack)")
    sys.exit(1)
if slack >= 0 and listed:
    print("slack check: FAIL (place_slack is listed in signoff/pending but the slack is met)")
    sys.exit(1)
print("slack check: PASS" if slack >= 0 else "slack check: OPEN (listed in signoff/pending)")
