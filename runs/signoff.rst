.. ===========================================================================
.. signoff.rst
.. Sign-off result, written by scripts/signoff_summary.py
.. ===========================================================================

===========================
xdp_encoder sign-off result
===========================

1 Verdict
=========

The sign-off run ended with the verdict below.

::

   SIGNOFF FAIL

2 Failing items
===============

The items that failed are listed below, with the text of the report.

==============  ========================  ============================================================
Check           Item                      Result
==============  ========================  ============================================================
routing         pending/*                 fail: nothing fails under the pending row
                                          xdp_encoder:routing: remove the row
drc             rule/V7.M7.EN.1           fail: 21 of 'Min. enclosure of V7 by M7 on at least two
                                          opposite sides : 11nm' at (216.78, 88.08) in xdp_encoder,
                                          (206.74, 88.08) in xdp_encoder, (196.75, 88.08) in
                                          xdp_encoder and 18 more; stock blocks have none
==============  ========================  ============================================================

Rows of ``signoff/pending``: ``groute-overflow``.
