.. ===========================================================================
.. rtl-freeze.rst
.. RTL freeze point and the rule after it
.. ===========================================================================

==========
RTL freeze
==========

The RTL is frozen at commit ``ff2ceeb``, the last commit that changes
``rtl/``. At that commit the sign-off bench passes its ten runs with
``bench_cycles_per_block`` at 2.0, the mutant check passes its bars, and the
coverage check passes (90% of lines and of branches, all runs together).
The layout of that RTL meets timing at placement (WNS +23.9 ps at the slow
corner with estimated wires, continuous-integration placement of the same
netlist).

From this point an RTL change needs a reason from a report, a review finding
or a failing test, and the change and its reason are recorded here.

The changes after the freeze are listed below.

======  ====================================================================
Commit  Change and reason
======  ====================================================================
--      none
======  ====================================================================
