.. -----------------------------------------------------------------------------
.. rw-choice.rst : choice of the reserved-window count
.. -----------------------------------------------------------------------------

=====================================
Run record: reserved-window count
=====================================

The first synthesis of the complete RTL at the planned 16 reserved windows gave
more cells than the 31,000 planned, so ``RESERVED_WINDOWS`` was set within its
accepted range of 8 to 24 to bring the count nearest 31,000.

Cause
=====

The window table costs about 660 logic cells a window at the slow corner,
against the 400 to 600 of the plan. Each entry holds a start and an end, three
compares for stage A and its share of the sorted insert. The table alone came
to 10,311 cells at 16 windows when synthesized by itself.

Runs
====

The counts below are from ``make synth`` (slow corner, registers kept by name,
technology LEF wire estimates). Logic cells leave out buffers and tie cells.

=========  ==========  ===========  ===========  ==============
Windows    All cells   Logic cells  Flip-flops   Cell area um2
=========  ==========  ===========  ===========  ==============
16         35,155      33,775       4,865        519,559
12         32,338      31,033       4,605        483,281
11         31,377      30,139       4,540        472,115
=========  ==========  ===========  ===========  ==============

All three rows are the RTL of commit "Quarantine retired LLIDs before
reuse", with only the default of the parameter changed.

Decision
========

``RESERVED_WINDOWS`` is 12, which gives 31,033 logic cells, 33 from the target,
against 861 at 11. The default of the parameter in ``rtl/mpcp_dba.sv`` is 12,
since the testbench and synthesis both take the default. The reference model
of the testbench holds the same count.

Not checked
===========

The counts are before scan insertion, the clock tree and timing repair, which
add cells. The flip-flop count is below the plan's 5,500 at every setting.
