#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# revb_unrouted.py : a routed scratch DEF with one branch's wiring taken out
# -----------------------------------------------------------------------------
# revb_unrouted.py ROUTED_DEF NET OUT_DEF. The net keeps its pins, so the
# splice reads it as routed and must find it in pieces.

import re
import sys

routed, name, out = sys.argv[1:]
text = open(routed).read()
section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
if not section:
    sys.exit(f"revb_unrouted: no NETS section in {routed}")
statements = section.group(1).split(";")
found = [index for index, statement in enumerate(statements) if statement.split()[:2] == ["-", name]]
if len(found) != 1 or "+ ROUTED" not in statements[found[0]]:
    sys.exit(f"revb_unrouted: no routed net {name} in {routed}")
statements[found[0]] = re.sub(r"\s*\+ ROUTED.*", "", statements[found[0]], flags=re.S) + "\n"
with open(out, "w") as stream:
    stream.write(text[:section.start(1)] + ";".join(statements) + text[section.end(1):])
