Router violation gate on bad inputs
===================================

``scripts/route_gate.py`` reads each level's detailed-route violation report and fails on any marker that
``signoff/pending`` does not list under ``LEVEL:routing``, and on a report that is missing or unreadable. We ran it on
the bank's clean report and on three bad inputs:

.. list-table::
   :header-rows: 1

   * - Input
     - Verdict
   * - the bank's report of ``ilex_bank_route_2`` (empty)
     - ``pass ilex_bank: no router violations``
   * - two markers copied from ``ilex_dir_route_1`` (a short and a corner spacing on M4), not listed
     - ``FAIL ilex_dir: 2 router violations, not listed``, exit 1
   * - the same markers with an ``ilex_dir:routing`` row in a scratch pending list
     - ``open ilex_dir: 2 router violations, listed``, exit 0
   * - a report path that does not exist
     - ``FAIL ilex_snoop: no violation report``, exit 1
   * - a file with text and no marker line
     - ``FAIL ilex_bank: ... holds text but no 'violation type:' line``, exit 1
