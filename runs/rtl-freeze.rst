.. -----------------------------------------------------------------------------
.. rtl-freeze.rst : RTL freeze
.. -----------------------------------------------------------------------------

======================
Run record: RTL freeze
======================

The RTL is frozen at commit "Cut idle power from 32.75% to about 10% of full
load", the last commit that changes ``rtl/``. From this point an RTL change
needs a reason from a report, a review or a failing test, named in its commit
message and in a run record here.

The frozen RTL synthesizes as follows (``make synth``, slow corner,
``RESERVED_WINDOWS`` = 12).

=====================  ==========
Figure                 Value
=====================  ==========
All cells              32,373
Logic cells            31,012
Flip-flops             4,608
Cell area, um2         483,959
Macro area, um2        759,850
=====================  ==========

The RTL changes after the first full pass, each with the report that called
for it:

- LLID quarantine, refusal retirement and the dropped poll: counterexamples of
  the protocol models (``reg-no-quarantine``, ``reg-refusal-frees``,
  ``pipe-poll-after-retire``).
- Clock and pin activity at idle: the idle power check, 32.75% against 15%
  (runs/idle-power.rst).
