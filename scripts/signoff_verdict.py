"""State of one `signoff run` from its log and exit status, for make signoff's list.

Prints `pass` only when the command exited 0 and every verdict line of the log
reads SIGNOFF PASS. A run whose verdicts are PASS or OPEN, with at least one
OPEN, prints `OPEN`: everything that failed is on the pending list, so the
design is not signed off. Anything else prints `FAIL`: a non-zero exit, a log
without a verdict line, or a verdict of PARTIAL, FAIL or ERROR. The exit status
is 0 for `pass` only.

usage: signoff_verdict.py LOG STATUS
"""

import re
import sys

VERDICT = re.compile(r"^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)\b", re.MULTILINE)


def state(text, status):
    verdicts = VERDICT.findall(text)
    if status != 0 or not verdicts:
        return "FAIL"
    if all(verdict == "PASS" for verdict in verdicts):
        return "pass"
    if all(verdict in ("PASS", "OPEN") for verdict in verdicts):
        return "OPEN"
    return "FAIL"


def main(argv):
    if len(argv) != 3 or not argv[2].lstrip("-").isdigit():
        print(__doc__.strip().splitlines()[-1], file=sys.stderr)
        return 2
    try:
        with open(argv[1], encoding="utf-8", errors="replace") as log:
            text = log.read()
    except OSError as error:
        print(error, file=sys.stderr)
        print("FAIL")
        return 1
    result = state(text, int(argv[2]))
    print(result)
    return 0 if result == "pass" else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
