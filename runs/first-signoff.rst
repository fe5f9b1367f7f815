.. -----------------------------------------------------------------------------
.. first-signoff.rst : first whole sign-off runs of the routed design
.. -----------------------------------------------------------------------------

==================================
Run record: first whole sign-off
==================================

The routed design was given to the whole sign-off run (``make signoff``) in
both modes, ``func`` and ``shift``, at the slow, typical and fast corners.

First run
=========

The first run stopped its netlist reader at once:

::

   yosys exited with 1: final.v: ERROR: Cannot add cell `\scan_en_tree_1_0'
   because a signal with the same name was already created

The scan enable buffers and their output nets had the same names. They were
renamed apart, and so were the clock root buffers, and the layout was made
again. The second attempt then failed these checks:

::

   FAIL  structure    fail constant_output: 8 constant outputs not listed ...
                      fail unread_input: 44 unread inputs not listed ...
   FAIL  crossings    fail unlisted/func: 164 crossings with no [[crossing]] entry
   FAIL  bench        fail run/test=windows: ... the model gives BOOK_TABLE_FULL

The unread inputs are descriptor bits that the specification leaves unused
(flags other than the acknowledge flag, the upper halves of the arrival time
and timestamp) and ``cfg_htrans[0]``. The constant outputs are transmit
descriptor bits that are zero for every type. Both are listed in the sign-off
configuration with their reason. The crossings are the bridge's
synchronizers, its held request and response payloads, and the two resets;
each is now listed by scheme. The ``windows`` failure came from a testbench
that still filled a table of 16 entries; it now sizes its fills from the
reference model.

Second run
==========

The RTL then gained the rules M-5 and M-15 of the protocol models, the layout
was made again, and the second whole run passed every check but ``record``,
which needs ``runs/signoff.csv``:

=========================  ==============  ==============
Figure                     First route     Second run
=========================  ==============  ==============
Setup slack, slow          +0.806 ns       +0.514 ns
Hold slack, fast           +0.047 ns       +0.063 ns
Clock skew                 0.144 ns        0.116 ns
Cell area                  607,701 um2     604,825 um2
Power, workload            --              32.2 mW
IR drop                    --              0.07%
DRC markers                0 (16 windows)  0
=========================  ==============  ==============

The first route column is from runs limited by ``--only``. The kit's extra
DRC rules were left out of the second run (``[decks] extra_rules = false``),
as a release of over 10,000 cells also does; they were not run on this
layout.
