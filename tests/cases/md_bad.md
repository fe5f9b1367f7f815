<!-- ---------------------------------------------------------------------------
md_bad.md : tables whose rows disagree with their header
---------------------------------------------------------------------------- -->

# Clock period by grade

The delimiter row below has one cell more than the header, so the table
renders as plain text.

| Design | Mode | Period ns |
|---|---|---|---|
| frozen | func | 8.695 |
| compact | func | 8.695 |

The last row of the next table has lost its period.

| Design | Mode | Period ns |
|---|---|---|
| frozen | shift | 40.000 |
| grade | func |
