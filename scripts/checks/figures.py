"""Reads FIGURE lines from bench logs and judges one figure against its limit."""

import re
import sys

VERDICT = re.compile(r"^BENCH (PASS|FAIL)\b")


def read(path, name):
    """Values of 'FIGURE name N' in one log, with the problems found on the way."""
    try:
        with open(path, errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        return [], ["cannot read %s (%s)" % (path, error.strerror)]
    values = []
    problems = []
    verdicts = [match.group(1) for match in map(VERDICT.match, lines) if match]
    if "FAIL" in verdicts:
        problems.append("%s: the run failed (BENCH FAIL)" % path)
    elif "PASS" not in verdicts:
        problems.append("%s: no BENCH PASS, so the run did not finish" % path)
    for number, line in enumerate(lines, 1):
        words = line.split()
        if words[:2] != ["FIGURE", name]:
            continue
        if len(words) == 3 and re.fullmatch(r"\d+", words[2]):
            values.append(int(words[2]))
        else:
            problems.append("%s:%d: unparsable figure line '%s'" % (path, number, line.strip()))
    if not values and not any("unparsable" in problem for problem in problems):
        problems.append("%s: no FIGURE %s line" % (path, name))
    return values, problems


def judge(name, limit, paths, single=False):
    """Prints one PASS or FAIL line and returns the exit status: the largest value over all logs
    must be at most the limit, and every log must hold the figure (exactly once if single)."""
    worst = None
    problems = []
    for path in paths:
        values, found = read(path, name)
        problems += found
        if single and len(values) > 1:
            problems.append("%s: %d FIGURE %s lines, expected one" % (path, len(values), name))
        if values:
            worst = max(values + ([worst] if worst is not None else []))
    if worst is not None and worst > limit:
        problems.append("%s %d is above %d" % (name, worst, limit))
    if not paths:
        problems.append("no log given")
    if problems:
        print("FAIL %s: %s" % (name, "; ".join(problems)))
        return 1
    print("PASS %s %d (at most %d, %d log%s)" % (name, worst, limit, len(paths), "" if len(paths) == 1 else "s"))
    return 0


def main(name, limit, single):
    try:
        sys.exit(judge(name, limit, sys.argv[1:], single))
    except Exception as error:  # a crash is never a pass
        print("FAIL %s: the check itself failed (%s)" % (name, error))
        sys.exit(2)
