"""Judges a CI step that fails on a miss listed in signoff/pending.

python3 .ci/listed_miss.py LISTING PENDING STEP STATUS LOG

LISTING has one line a rule: the step, the pending row's key, a kind and the exact text of a
line of the step's log, separated by tabs. Kind 'fail' names a FAIL line that the step is
listed to print; kind 'need' names a line that must be there, such as the last line of each
stage of the check, so that a crash is never taken for the listed miss.

The step counts as a listed miss only if all of these hold; else this script exits 1:
- STATUS, the step's exit status, is not 0 (a listed step that passes must lose its listing);
- LISTING has rules for the step, and their key is a row of PENDING;
- the log's lines that start with 'FAIL' are exactly the step's 'fail' lines, each once;
- every 'need' line of the step is in the log.
"""
import sys


def judge(listing_path, pending_path, step, status, log_path):
    findings = []
    rules = []
    with open(listing_path) as listing:
        for number, line in enumerate(listing, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 4 or fields[2] not in ("fail", "need"):
                findings.append(f"{listing_path}:{number}: not 'step<TAB>key<TAB>fail|need<TAB>line'")
                continue
            if fields[0] == step:
                rules.append(fields)
    if findings:
        return findings
    if not rules:
        return [f"{step} has no listed miss in {listing_path}"]
    keys = {rule[1] for rule in rules}
    with open(pending_path) as pending:
        rows = {line.split()[0] for line in pending if line.strip()}
    for key in sorted(keys - rows):
        findings.append(f"{step}: pending row {key} is not in {pending_path}")
    if status == 0:
        findings.append(f"{step} passed: its listed miss is gone, so take it out of {listing_path} and {pending_path}")
    with open(log_path, errors="replace") as log:
        lines = [line.rstrip("\n") for line in log]
    expected = sorted(rule[3] for rule in rules if rule[2] == "fail")
    seen = sorted(line for line in lines if line.startswith("FAIL"))
    for line in sorted(set(seen) | set(expected)):
        if seen.count(line) != expected.count(line):
            findings.append(f"{step}: '{line}' is printed {seen.count(line)} times, listed {expected.count(line)}")
    for rule in rules:
        if rule[2] == "need" and rule[3] not in lines:
            findings.append(f"{step}: '{rule[3]}' is missing from the log")
    return findings


def main():
    if len(sys.argv) != 6:
        print(__doc__.strip().splitlines()[2])
        sys.exit(2)
    listing, pending, step, status, log = sys.argv[1:]
    try:
        findings = judge(listing, pending, step, int(status), log)
    except (OSError, ValueError) as error:
        findings = [f"cannot judge {step}: {error}"]
    for finding in findings:
        print(f"listed_miss: {finding}")
    if findings:
        sys.exit(1)
    print(f"listed_miss: {step} fails on its listed miss alone")


if __name__ == "__main__":
    main()
