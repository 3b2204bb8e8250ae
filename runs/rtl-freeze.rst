.. ===========================================================================
.. rtl-freeze.rst
.. RTL freeze point and the rule after it
.. ===========================================================================

==========
RTL freeze
==========

The RTL is frozen at commit ``ff2ceeb``, the last commit that changes
``rtl/``. With the testbench of commit ``f424de1`` the sign-off bench passes its
eleven runs with ``bench_cycles_per_block`` at 2.0, the coverage check
reads 95.8% of lines and 94.0% of branches, and the mutant check catches
96.7% of the mutants over all modules and 70.0% of those in control logic
(bars 90%, 90%, 85% and 70%; continuous-integration run of that commit).
The layout of that RTL meets timing at placement (WNS +23.9 ps at the slow
corner with estimated wires, continuous-integration placement of the same
netlist).

From this point an RTL change needs a reason from a report, a review finding
or a failing test, and the change and its reason are recorded here.

The changes after the freeze are listed below.

=======  ====================================================================
Commit   Change and reason
=======  ====================================================================
8d78ad8  ``xdp_reset_sync``: each scan bypass of a reset synchronizer is an
         instantiated AND-OR cell. The sign-off crossing check of the routed
         layout found the raw ``rst_n`` reaching 924 core registers in
         functional mode, because synthesis built the bypass mux with a
         consensus term that keeps the pin in the path with ``scan_mode`` at
         0. Function and reset timing are unchanged.
=======  ====================================================================
