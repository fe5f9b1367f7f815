# -----------------------------------------------------------------------------
# settings_1024.tcl : layout settings of the 1,024-LLID derivative
# -----------------------------------------------------------------------------
# Plain set commands after the compact derivative's, whose spare, power and
# clock rules the derivative keeps. scripts/check_floorplan.py reads both.

source flow/settings_compact.tcl

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# A core of 3931 sites by 382 rows (1,886.88 x 1,443.96 um) gives a die of
# 1,907.04 x 1,466.64 um (2,796,941 um2, 1.3003:1) under the 2,800,000 um2
# goal. The first netlist's 589,364 um2 of cells with scan flip-flops and
# the SRAMs' 1,336,150 um2 fill 70.7% of it. Three bands of 336.46 um macros leave 434.6 um for the receive
# channel (207.9 um between the macros) and the logic band (223.0 um).
set core_size           {3931 382}
set core_utilization    0.707
set die_area_limit_um2  2800000
set receive_channel     210.0

# The pin gaps between the 784 um wide corner macros are 318 um wide and
# hold rows, so they stay open to placement.
set pin_gap_blockages   {}

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------
# Nine columns at 209.25 um, one of them in the middle of the pin gaps,
# the last 107 um from the east core edge, and the roots midway between two
# of them. The 336 um tall pin gaps hold rows, so each gets two grid rows;
# the receive channel, the middle band and the logic band get one each. No
# placed cell is then farther than about 175 um from a cluster.
set spare_grid_origin   {116.0 95.0}
set spare_grid_pitch    {209.25 270.0}
set spare_grid_rows     {95.0 260.0 451.0 720.0 990.0 1195.0 1370.0}

set spare_gate_bands {
    south_low   95.0
    south_high  260.0
    rx          451.0
    mid         720.0
    ls          990.0
    north_low   1195.0
    north_high  1370.0
}

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# The roots stand east of the passage beside the middle pair, level with
# the middle band and midway between two spare columns, so that the unit
# gates and the spare gates beside them stay clear of the passage and of
# the spare clusters.
set clock_root_location  {1267.0 720.0}
set clock_gate_pitch     19.2
set spare_root_clearance {64.0 12.0}

# With revision A's tree (0.18 ns, two buffer sizes) the receive ingest's
# leaves at the west end of the channel, about 1,000 um from the roots, came
# 0.36 ns after the earliest registers once routed, over the clock check's
# 0.30 ns. The grade's 0.15 ns with sg13g2_buf_8 shortens the long subtrees.
set clock_max_slew       0.15
set clock_tree_cells     {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
# Every wire between the receive channel and the logic band passes east of
# the middle pair. The first 250 um there are held to 45% of cells, against
# about 60% in the trial placement, and the allocator group spreads east of
# them.
set passage_density_box {u_sla 250.0 45}

# The passage takes the wires that turn round the compact derivative's
# corners, so its corner boxes are not used.
set corner_density_boxes {}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# The grade's worst setup path carried a hold buffer. Hold repair first
# keeps its buffers off paths with less than 0.30 ns of setup slack, the
# sizing stage's stop, and only then repairs what is left anywhere.
set hold_setup_guard      0.30

# The roots' own nets and the lead buffers' nets are marked as clock nets.
set clock_mark_every_net  1
