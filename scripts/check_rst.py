#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_rst.py : reStructuredText documents build without warnings
# -----------------------------------------------------------------------------

import argparse
import io
import re
import sys
from pathlib import Path
from urllib.parse import urlparse

from docutils import nodes
from docutils.core import publish_doctree

# Messages from WARNING up are counted, and nothing halts the parser. The
# machine's and the home folder's configuration files are ignored.
SETTINGS = {
    "report_level": 2,
    "halt_level": 5,
    "file_insertion_enabled": True,
    "_disable_config": True,
}

MESSAGE = re.compile(r"\S+:\d+: \([A-Z]+/\d\)")


def find_documents(arguments):
    documents = []
    for argument in arguments:
        path = Path(argument)
        if path.is_dir():
            found = sorted(path.rglob("*.rst"))
            if not found:
                documents.append((path, "no .rst file"))
            documents.extend((document, None) for document in found)
        elif path.exists():
            documents.append((path, None))
        else:
            documents.append((path, "no such file or folder"))
    return documents


def check(path):
    try:
        text = path.read_text(encoding="utf-8")
    except (OSError, UnicodeDecodeError) as error:
        return f"cannot read: {error}"

    # Includes are read relative to the document through its source path.
    stream = io.StringIO()
    try:
        tree = publish_doctree(text, source_path=str(path),
                               settings_overrides=dict(SETTINGS, warning_stream=stream))
    except Exception as error:
        return f"cannot parse: {type(error).__name__}: {error}"

    # First message with its detail lines, up to a blank line or the next one
    lines = stream.getvalue().strip().splitlines()
    if lines:
        first = [lines[0]]
        for line in lines[1:]:
            if not line.strip() or MESSAGE.match(line):
                break
            first.append(line.strip())
        return " ".join(first).removeprefix(f"{path}:")
    for message in tree.findall(nodes.system_message):
        if message["level"] >= 2:
            return message.astext().splitlines()[0]

    # The doctree keeps image paths without opening the files, so their
    # presence is checked here, relative to the document.
    for image in tree.findall(nodes.image):
        uri = image["uri"]
        if urlparse(uri).scheme:
            continue
        if not (path.parent / uri).is_file():
            return f"image {uri} not found"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("paths", nargs="+")
    arguments = parser.parse_args()

    documents = find_documents(arguments.paths)
    failures = 0
    for path, problem in documents:
        if problem is None:
            problem = check(path)
        if problem is None:
            print(f"PASS  {path}")
        else:
            failures += 1
            print(f"FAIL  {path}: {problem}")

    print("documents: " + ("PASS" if failures == 0 else f"FAIL in {failures} of {len(documents)}"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
