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
     - 
   * - ``r02_placement``
     - 156d2a3
     - detailed placement
     - +43.1
     - 0
     - -8.1 (before repair)
     - 
     - 
     - 32,695
