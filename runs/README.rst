Runs
====

One row per run that decided something. Setup is the worst slack at SS with
5% OCV, hold the worst at FF, both in ps. Area is the core area in um2.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - ``r01_first_synthesis``
     - 371f764
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 16,097 (cells and macros)
   * - ``r02_placement``
     - 156d2a3
     - detailed placement
     - +43.1
     - 0
     - -8.1 (before repair)
     - 
     - 
     - 32,695
   * - ``r03_clock_route`` run 4
     - 9431a5a
     - GDS
     - +24.9
     - 0
     - +6.1
     - 0
     - 0
     - 32,695
   * - ``r04_signoff`` first whole run
     - 9563e0c
     - sign-off, FAIL
     - +69.9
     - 0
     - +2.7
     - 0
     - 0
     - 32,695
   * - ``r04_signoff``
     - d0fb1c0
     - sign-off, PASS
     - +66.4
     - 0
     - +7.9
     - 0
     - 0
     - 34,956
