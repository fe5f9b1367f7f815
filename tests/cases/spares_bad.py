#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# spares_bad.py : placed DEF with broken spare clusters
# -----------------------------------------------------------------------------
# Six faults, each on its own cluster or spare clock gate: spare_00 is taken
# out, spare_01 is moved 30 um east (more than half a cluster's width),
# spare_02 has reset and data of a flip-flop swapped between the tie nets,
# spare_03 has a NAND output on its tie-low net in place of an input,
# spare_12 has a flip-flop back on the ungated core_clk tree, and the enable
# of spare_cg_mid is taken off its tie-low net onto a unit clock gate's enable.

import re
import sys

REMOVED = "spare_00"
MOVED = "spare_01"
SHIFT_UM = 30.0
SWAPPED = "spare_02_sdfrbp0"
DRIVING = "spare_03_nand20"
UNGATED = "spare_12_sdfrbp0"
UNGATED_CLOCK = "core_clk"
ENABLED = "spare_cg_mid"
ENABLE_SOURCE = "u_cg_rx_ingest.u_cell"

source, target = sys.argv[1:3]
text = open(source).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

# Cells of the removed and moved clusters
removed = 0
moved = 0
lines = []
for line in text.splitlines(keepends=True):
    match = re.match(r"(\s*- (spare_\d+)_\S+ \S+ \+ FIXED \( )(-?\d+)( -?\d+ \) \S+ ;\s*)$", line)
    if match and match.group(2) == REMOVED:
        removed += 1
        continue
    if match and match.group(2) == MOVED:
        moved += 1
        line = f"{match.group(1)}{int(match.group(3)) + round(SHIFT_UM * units)}{match.group(4)}"
    lines.append(line)
text = "".join(lines)

# Pins moved between nets, in one pass so that the swap holds. A pin that
# joins another net follows the first pin of that net.
edits = {f"( {SWAPPED} D )": f"( {SWAPPED} RESET_B )",
         f"( {SWAPPED} RESET_B )": f"( {SWAPPED} D )",
         f"( {DRIVING} A )": f"( {DRIVING} Y )",
         f"( {UNGATED} CLK )": "",
         f"( PIN {UNGATED_CLOCK} )": f"( PIN {UNGATED_CLOCK} ) ( {UNGATED} CLK )",
         f"( {ENABLED} GATE )": "",
         f"( {ENABLE_SOURCE} GATE )": f"( {ENABLE_SOURCE} GATE ) ( {ENABLED} GATE )"}
found = {key: text.count(key) for key in edits}
text = re.sub("|".join(re.escape(key) for key in edits), lambda match: edits[match.group(0)], text)

if not removed or not moved or set(found.values()) != {1}:
    sys.exit(f"spares_bad: {removed} cells of {REMOVED} and {moved} of {MOVED} found, pins {found}, in {source}")
open(target, "w").write(text)
print(f"spares_bad: {REMOVED} removed, {MOVED} moved {SHIFT_UM:g} um east, {SWAPPED} reset and data swapped, "
      f"{DRIVING} Y in place of A, {UNGATED} on {UNGATED_CLOCK}, {ENABLED} GATE on the enable of {ENABLE_SOURCE}")
