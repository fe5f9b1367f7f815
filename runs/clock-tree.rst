.. -----------------------------------------------------------------------------
.. clock-tree.rst : clock tree structure runs
.. -----------------------------------------------------------------------------

===========================
Run record: clock tree
===========================

The core clock has a root buffer at the core centre, twelve unit clock gates
beside it, and an SRAM branch that must lead the register leaves by about
1.0 ns at the slow corner. Two runs decided the structure in ``flow/cts.tcl``.

Gated nets built one by one
===========================

Each gated net was first given a tree of its own. The subtrees were not
balanced against each other, and register clock latency spread from 0.47 to
2.18 ns, a skew of 1.71 ns. The tree is now built from the clock source, so
that the gated branches are balanced with each other.

SRAM pins balanced with the registers
=====================================

Built from the source with the SRAM clock pins included, the tree builder
balanced the SRAM pins with the registers, 1.50 ns against 1.56 ns, so the
SRAM branch led by only 0.06 ns against the 1.0 ns that the SRAM input hold
needs. The SRAM root is now kept out of the main build, given its own tree,
and buffers are added ahead of the register root until the lead is
1.0 +/- 0.05 ns. Eight buffers were needed.

=================================  ==============  ==============
Figure (after routing)             slow            fast
=================================  ==============  ==============
SRAM clock pins lead registers by  1.061 ns        0.443 ns
Clock skew at registers            0.144 ns        --
=================================  ==============  ==============

The skew figure is from a sign-off run with ``--only`` on the routed design of
run route-12.
