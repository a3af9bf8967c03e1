Slack gate on bad inputs
========================

The CI slack gate reads each level's timing report and fails on negative slack that ``signoff/pending`` does not list.
It was run by hand on small report files in a scratch folder before its first use in CI.

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - ``worst slack max -12.5``, no pending row
     - ``FAIL ilex_bank: setup slack -12.5 ps, not listed``, exit 1
   * - the same, with ``ilex_bank:slack:setup/func/slow`` listed
     - ``open ilex_bank``, exit 0
   * - ``worst slack max 4.7``
     - ``pass``, exit 0
   * - a missing report
     - ``FAIL ilex_bank: no timing report``, exit 1
   * - a report without the slack line
     - ``FAIL ilex_bank: no 'worst slack max' line``, exit 1
