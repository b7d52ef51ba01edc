#!/usr/bin/env python3
# ==============================================================================
# verdicts.py : verdict of make signoff from its steps' logs
# ==============================================================================

# A step whose log lacks the recipe's closing "EXIT n" line did not finish,
# and one that failed without a MISS key could not run: both fail.

import argparse
import os
import re
import sys


def read_pending(path):
    rows = {}
    if not os.path.isfile(path):
        return rows
    with open(path) as pending:
        for line in pending:
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            key = text.split()[0]
            rows[key] = text[len(key):].strip()
    return rows


def judge(path, own_rows, prefix):
    name = os.path.splitext(os.path.basename(path))[0]
    if not os.path.isfile(path):
        return name, "FAIL", ["the step left no log"], []
    with open(path) as log:
        lines = log.read().splitlines()

    exits = [line for line in lines if re.match(r"EXIT \d+$", line)]
    if not exits:
        return name, "FAIL", ["the step did not finish"], []
    status = int(exits[-1].split()[1])

    verdicts = [line for line in lines if re.match(r"SIGNOFF (PASS|OPEN|FAIL|PARTIAL|ERROR)\b", line)]
    if name.startswith("signoff_"):
        if not verdicts:
            return name, "FAIL", ["no SIGNOFF verdict (exit %d)" % status], []
        word = verdicts[-1].split()[1]
        if word in ("PASS", "OPEN") and status == 0:
            return name, word, [verdicts[-1]], []
        return name, "FAIL", [verdicts[-1]], []

    # The floorplan check names no figure: its level stands for the key
    misses = [line.split(None, 2)[1:] for line in lines if line.startswith("MISS ")]
    misses += [["floorplan_" + line.split(":")[1].strip(), "the floorplan check failed"]
               for line in lines if line.startswith("FLOORPLAN CHECK FAIL:")]
    if status == 0 and not misses:
        return name, "PASS", [], []
    if not misses:
        tail = [line for line in lines if line.strip() and not line.startswith("EXIT")][-3:]
        return name, "FAIL", ["failed without a figure (exit %d): %s" % (status, " / ".join(tail))], []
    keys = [prefix + words[0] for words in misses]
    notes = ["%s%s  %s" % (prefix, words[0], words[1] if len(words) > 1 else "") for words in misses]
    unlisted = [key for key in keys if key not in own_rows]
    if unlisted:
        return name, "FAIL", notes + ["not in the pending list: %s" % ", ".join(unlisted)], keys
    return name, "OPEN", notes, keys


def main():
    parser = argparse.ArgumentParser(description="Gives the verdict of make signoff from the logs of its steps.")
    parser.add_argument("--pending", default=os.path.join("signoff", "pending"))
    parser.add_argument("--bars", choices=["signoff", "release"], default="signoff")
    parser.add_argument("--product", help="product that the steps judge, named in the verdict")
    parser.add_argument("--prefix", default="", help="prefix of the product's own pending keys")
    parser.add_argument("--exclude-prefix", action="append", default=[],
                        help="prefix of another product's own pending keys")
    parser.add_argument("logs", nargs="+")
    arguments = parser.parse_args()

    rows = read_pending(arguments.pending)
    own_rows = {key: reason for key, reason in rows.items() if ":" not in key and key.startswith(arguments.prefix)
                and not any(key.startswith(other) for other in arguments.exclude_prefix)}

    results = [judge(path, own_rows, arguments.prefix) for path in arguments.logs]
    missed = set()
    print("%-28s %s" % ("step", "verdict"))
    for name, verdict, notes, keys in results:
        print("%-28s %s" % (name, verdict))
        for note in notes:
            print("    " + note)
        missed.update(keys)

    # An own row under which nothing failed must go
    stale = sorted(key for key in own_rows if key not in missed)
    for key in stale:
        print("pending row %s: nothing fails under it, so it must be removed" % key)

    verdicts = [verdict for name, verdict, notes, keys in results]
    if "FAIL" in verdicts or stale:
        overall = "FAIL"
    elif "OPEN" in verdicts:
        overall = "FAIL" if arguments.bars == "release" else "OPEN"
    else:
        overall = "PASS"
    product = " (%s)" % arguments.product if arguments.product else ""
    print("MAKE %s %s%s" % (arguments.bars.upper(), overall, product))
    return 1 if overall == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
