#!/usr/bin/env python3
"""Check a bench run's log for the messages that a cases README lists beside a faulty copy's patch."""

import argparse
import re
import sys
from pathlib import Path

BORDER = re.compile(r"^=+( +=+)+\s*$")


class TableError(Exception):
    pass


def table_rows(text):
    """Rows of the first simple table, each a list of cell texts."""
    lines = text.splitlines()
    borders = [number for number, line in enumerate(lines) if BORDER.match(line)]
    if len(borders) < 3:
        raise TableError("no table with a header")
    spans = [match.span() for match in re.finditer(r"=+", lines[borders[0]])]
    rows = []
    for line in lines[borders[1] + 1:borders[2]]:
        if not line.strip():
            continue
        cells = []
        for index, (start, end) in enumerate(spans):
            stop = len(line) if index == len(spans) - 1 else spans[index + 1][0]
            cells.append(line[start:stop].strip())
        if cells[0]:
            rows.append(cells)
        elif rows:
            rows[-1] = [(old + " " + new).strip() for old, new in zip(rows[-1], cells)]
        else:
            raise TableError("a continued line before the first row: %s" % line.strip())
    return rows


def pattern(message):
    """The message as a regular expression, with a lone N standing for any number."""
    return "[0-9]+".join(re.escape(part) for part in re.split(r"\bN\b", message))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("readme", type=Path)
    parser.add_argument("patch", help="file name of the patch, as the table gives it")
    parser.add_argument("run", help="bench run whose messages apply")
    parser.add_argument("log", type=Path)
    parser.add_argument("--unit", action="store_true",
                        help="RUN is a unit bench, named without the word run; it may list no message")
    arguments = parser.parse_args()

    try:
        rows = table_rows(arguments.readme.read_text())
    except (OSError, TableError) as error:
        print("case messages: %s: %s" % (arguments.readme, error))
        return 1
    found = [row for row in rows if row[0] == "``%s``" % arguments.patch]
    if len(found) != 1:
        print("case messages: %s lists %s %d times" % (arguments.readme, arguments.patch, len(found)))
        return 1

    # The last column holds the finders, one a segment: ``RUN`` run, every
    # bench run or a unit bench, each with its messages in double quotes
    messages = []
    named = False
    for segment in found[0][-1].split(";"):
        if arguments.unit:
            match = re.match(r"\s*``([\w.]+)``(?! run)(.*)", segment)
            if match and match.group(1) == arguments.run:
                named = True
                messages += re.findall(r'"([^"]+)"', match.group(2))
            continue
        match = re.match(r"\s*(?:``([\w.]+)`` run|(every bench run))\s*:(.*)", segment)
        if match and (match.group(1) == arguments.run or match.group(2)):
            messages += re.findall(r'"([^"]+)"', match.group(3))
    if arguments.unit and not named:
        print("case messages: %s does not name the unit bench %s for %s" % (
            arguments.readme, arguments.run, arguments.patch))
        return 1
    if arguments.unit and not messages:
        print("case messages: %s lists no message of %s for %s, so only its failure counts" % (
            arguments.readme, arguments.run, arguments.patch))
        return 0
    if not messages:
        print("case messages: %s gives no message of the %s run for %s" % (
            arguments.readme, arguments.run, arguments.patch))
        return 1

    # Only the lines of a failed check or assertion count, because the
    # bench's notes may name the same case
    try:
        failures = [line.strip() for line in arguments.log.read_text(errors="replace").splitlines()
                    if re.search(r"BENCH FAIL|%Error|\bERROR\b", line)]
    except OSError as error:
        print("case messages: %s" % error)
        return 1
    missing = 0
    for message in messages:
        line = next((line for line in failures if re.search(pattern(message), line)), None)
        if line:
            print("found \"%s\": %s" % (message, line))
        else:
            print("missing \"%s\" in %s" % (message, arguments.log))
            missing += 1
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
