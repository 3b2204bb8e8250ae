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
1740659  ``xdp_regs``, ``xdp_parity_store``: the WAIT_LIMIT register (1 to
         16 cycles, reset value 16) sets how long a background request
         waits before it may displace a lane read, and DISPLACE_COUNT
         counts displaced updates. With the fixed limit of 16 no traffic
         ever reached the pending-update buffer that the requirements name
         for bank conflicts (longest background wait 2 cycles over all
         runs), so its reservation, retry and written-bit paths were covered
         by assertions only and three mutants in them survived. Firmware can
         now give background requests priority over incoming updates. At
         the reset value the arbitration is that of the frozen RTL.
e9ab063  ``xdp_pending``, ``xdp_parity_store``, ``xdp_regs``: changes from
         the review of 1740659 against the specification (finding F6). At
         limit 1 the buffer, which filled and retried the lowest entry
         first, let one entry wait 266 cycles behind 39 retries of the
         others, and dispatch then held the stream on that entry's row, so
         entries are now retried in turn. DISPLACE_COUNT counts the updates
         that the buffer takes, where it counted grants, and no longer drops
         the count of the cycle in which it is cleared. The escalation flag
         takes its comparisons from registers, so that only the bank grant
         reaches it late.
=======  ====================================================================
