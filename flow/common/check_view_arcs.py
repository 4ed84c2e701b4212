#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_view_arcs.py  Required clock arcs in a level's timing views
# ------------------------------------------------------------------------------
"""Usage: check_view_arcs.py OUTPUT_PIN RELATED_PIN[,RELATED_PIN...] LIB...

Exits 1 unless every Liberty file has a timing arc to OUTPUT_PIN from each
RELATED_PIN."""

import gzip
import re
import sys


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def pin_body(text, pin):
    match = re.search(r'\bpin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(pin), text)
    if not match:
        return None
    depth = 1
    position = match.end()
    while depth and position < len(text):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
        position += 1
    return text[match.end():position]


def main(argv):
    if len(argv) < 4:
        print(__doc__)
        return 2
    output_pin = argv[1]
    required = argv[2].split(",")
    failed = False
    for path in argv[3:]:
        body = pin_body(read_text(path), output_pin)
        if body is None:
            print(f"FAIL {path}: no pin {output_pin}")
            failed = True
            continue
        related = set(re.findall(r'related_pin\s*:\s*"?([^";]+)"?\s*;', body))
        missing = [pin for pin in required if pin not in related]
        state = "FAIL" if missing else "ok"
        print(f"{state:4} {path}: arcs to {output_pin} from {', '.join(sorted(related)) or 'nothing'}"
              + (f"; missing {', '.join(missing)}" if missing else ""))
        failed |= bool(missing)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
