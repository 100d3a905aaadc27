Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - first placement
     - detailed placement
     - -153
     - -4,588
     - -16 (ideal clocks)
     - not routed
     - not routed
     - 20,647 with macros
     - ``first_placement.rst``
   * - placement after the ingress fix (commit 11305ea)
     - detailed placement
     - -147
     - -8,016
     - -15 (ideal clocks)
     - not routed
     - not routed
     - 20,616 with macros
     - ``first_placement.rst``
