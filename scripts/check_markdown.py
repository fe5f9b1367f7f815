#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_markdown.py : Markdown tables have matching cell counts
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

DELIMITER_CELL = re.compile(r"^\s*:?-+:?\s*$")
FENCE = re.compile(r"^ {0,3}(```|~~~)")


def split_cells(line):
    """Cells of a table row. An escaped pipe stays in its cell, and the outer
    pipes are optional."""
    text = line.strip()
    cells = []
    current = ""
    escaped = False
    for character in text:
        if escaped:
            current += character
            escaped = False
        elif character == "\\":
            current += character
            escaped = True
        elif character == "|":
            cells.append(current)
            current = ""
        else:
            current += character
    cells.append(current)

    if text.startswith("|"):
        cells = cells[1:]
    if text.endswith("|") and not text.endswith("\\|"):
        cells = cells[:-1]
    return cells


def is_delimiter(line):
    if "|" not in line or "-" not in line:
        return False
    cells = split_cells(line)
    return bool(cells) and all(DELIMITER_CELL.match(cell) for cell in cells)


def is_row(line):
    return "|" in line and line.strip() != "" and not line.startswith("    ")


def prose_lines(text):
    """Lines with those of fenced and indented code blocks blanked."""
    lines = text.splitlines()
    fenced = False
    previous_blank = True
    result = []
    for line in lines:
        if FENCE.match(line):
            fenced = not fenced
            result.append("")
        elif fenced or (previous_blank and line.startswith("    ")):
            result.append("")
        else:
            result.append(line)
        previous_blank = result[-1].strip() == ""
    return result


def check(path):
    try:
        text = path.read_text(encoding="utf-8")
    except (OSError, UnicodeDecodeError) as error:
        return [f"cannot read: {error}"], 0

    problems = []
    tables = 0
    lines = prose_lines(text)
    number = 1
    while number < len(lines):
        header = lines[number - 1]
        delimiter = lines[number]
        if not (is_row(header) and is_delimiter(delimiter)):
            number += 1
            continue

        tables += 1
        columns = len(split_cells(header))
        found = len(split_cells(delimiter))
        if found != columns:
            problems.append(f"line {number + 1}: delimiter row has {found} cells, header row {columns}")

        number += 1
        while number < len(lines) and is_row(lines[number]):
            found = len(split_cells(lines[number]))
            if found != columns:
                problems.append(f"line {number + 1}: body row has {found} cells, header row {columns}")
            number += 1
    return problems, tables


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("paths", nargs="+")
    arguments = parser.parse_args()

    failures = 0
    for argument in arguments.paths:
        path = Path(argument)
        if not path.is_file():
            problems, tables = ["no such file"], 0
        else:
            problems, tables = check(path)
        if problems:
            failures += 1
            for problem in problems:
                print(f"FAIL  {path}: {problem}")
        else:
            print(f"PASS  {path}: {tables} tables")

    total = len(arguments.paths)
    print("markdown: " + ("PASS" if failures == 0 else f"FAIL in {failures} of {total}"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
