.. -----------------------------------------------------------------------------
.. extra-drc.rst : the kit's extra DRC rules on both GDS files
.. -----------------------------------------------------------------------------

=====================================
Run record: the kit's extra DRC rules
=====================================

The routine sign-off runs leave the kit's extra DRC rules out
(``extra_rules = false`` in ``signoff/mpcp_dba.common.toml``), as a release of
over 10,000 cells does, and no run had checked them. The specification allows
no DRC waiver on this kit, so they were run once on each GDS by ``make
drc-extra-frozen``, ``make drc-extra-eco`` and ``make drc-extra-compact``.
Each target writes a copy of the configuration with the extra rules on and
runs the sign-off command's ``drc`` check alone with it.

==========================  ====================================  ===========  ========  ==========
Run                         GDS                                   Rules run    Markers   Wall time
==========================  ====================================  ===========  ========  ==========
drc_extra_frozen0           frozen layout before hold repair      862          0         56.5 min
                            (run place-repair)
drc_extra_frozen            frozen layout (run full_r1)           862          0         58.9 min
drc_extra_eco               post-ECO layout (run eco_r1)          862          0         60.2 min
drc_extra_compact           compact derivative (run compact_r6)   862          0         24.7 min
drc_extra_compact           revision A of the derivative          862          0         42.6 min
                            (run compact_a1)
drc_extra_compact_b         revision B of the derivative          862          0         35.9 min
                            (run compact_b1)
drc_extra_compact           revision A of the derivative          862          0         22.2 min
                            (run compact_a7)
drc_extra_compact_b         revision B of the derivative          862          0         21.9 min
                            (run compact_b3)
drc_extra_compact_125       125 MHz grade of the derivative       862          0         23.5 min
                            (run compact_g7)
drc_extra_llid1024          1,024-LLID derivative (run llid_t6)   862          0         14.3 min
drc_extra_revb1024          the derivative's revision B           862          0         18.0 min
                            (run llid_b1)
drc_extra_frozen            frozen layout (run full_r2)           862          0         29.1 min
drc_extra_eco               post-ECO layout (run eco_r3)          862          0         30.2 min
drc_extra_compact           revision A (run compact_a8)           862          0         66.9 min
drc_extra_compact_b         revision B (run compact_b4)           862          0         66.5 min
drc_extra_compact_125       125 MHz grade (run compact_g9)        862          0         67.0 min
drc_extra_llid1024          1,024-LLID derivative (run llid_t7)   862          0         65.3 min
drc_extra_revb1024          the derivative's revision B           862          0         29.9 min
                            (run llid_b2)
drc_extra_compact_b         revision B (run compact_b7)           862          0         32.3 min
==========================  ====================================  ===========  ========  ==========

The rows of revisions A and B come from ``make drc-extra-compact`` and ``make
drc-extra-compact-b`` of releases 1.2 (runs compact_a1 and compact_b1) and
1.3 (runs compact_a7 and compact_b3), and the grade's from ``make
drc-extra-compact-125`` of release 1.4, the 1,024-LLID derivative's from
``make drc-extra-llid1024`` of release 1.5 and its revision B's from ``make
drc-extra-revb1024`` of release 1.6, each run while a sign-off or the
release run shared the machine. The routine runs check 590 rules, so the
extra rules add 272. Their six parts
took 10 to 45 minutes each, in parallel, while other runs shared the machine.
Density was not checked in any run (the configuration does not ask for it),
and the SRAM macros are the kit's black boxes, not checked inside.

The seven rows before the last are the layouts of the settings mend
(runs/setting-reads.rst). Four of them ran at once with the three others,
CI and the views, and the machine ran out of memory: the operating system
killed the KLayout runs of full_r2, eco_r3 and llid_b2 after about an hour,
and those three were run again together, which gave the rows above. The
last row is revision B with its narrowed spare gate enables
(runs/revision-b-power.rst), run by ``make drc-extra-compact-b`` beside the
views of the same layout and a CI run from a clean clone.

No marker was found, so no flow change followed, and the routine setting
stays off for the time it saves. The setting's comment names this record.
