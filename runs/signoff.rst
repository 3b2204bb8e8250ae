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

   SIGNOFF PASS

2 Failing items
===============

No item failed.
