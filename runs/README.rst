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
   * - ``r05_closure`` trial of the scan chains
     - 8ce1fce with changes
     - GDS
     - 
     - 
     - +6.4 (shift)
     - 
     - 
     - 34,956
   * - ``r05_closure`` trial of the buffer fixes
     - 8ce1fce with changes
     - GDS and ECO
     - +74.4
     - 0
     - +6.3
     - 
     - 
     - 34,956
   * - ``r05_closure`` trial of the register-file straps
     - 8ce1fce with changes
     - GDS
     - +59.4
     - 0
     - +8.1
     - 0
     - 0
     - 34,956
   * - ``r05_closure`` all changes in the frozen outline
     - e29e958
     - GDS and ECO
     - +48.9 (flow)
     - 0
     - +6.0 (flow)
     - 
     - 
     - 34,956
   * - ``r05_closure`` clean rebuild
     - 34bdb43
     - sign-off, PASS
     - +63.0
     - 0
     - +6.2
     - 0
     - 0
     - 34,246
   * - ``r06_lane_id`` development layout of the ECO stage
     - c50111c with the ECO scripts and the first RTL patch
     - ECO to GDS
     - +91.2
     - 0
     - -1.1
     - 
     - 0
     - 34,246
   * - ``r06_lane_id`` clean rebuild of release 1.0
     - 341a24f
     - sign-off, PASS
     - +63.0
     - 0
     - +6.2
     - 0
     - 0
     - 34,246
   * - ``r06_lane_id`` ECO with hold margin and clock lead before the route
     - 341a24f
     - detailed route, 268 violations; extraction refused
     - 
     - 
     - 
     - 
     - 268
     - 34,246
   * - ``r06_lane_id`` ECO without them, new cells at 65% of each bin
     - 4db1c56
     - detailed route, stopped at 143 violations
     - 
     - 
     - 
     - 
     - 143
     - 34,246
   * - ``r06_lane_id`` ECO, new cells at half of each bin
     - b1127e2
     - sign-off, FAIL (equiv, gatesim, clocks)
     - +3.3
     - 0
     - +3.6
     - 0
     - 0
     - 34,246
   * - ``r06_lane_id`` ECO with proved reuse, each table gate in a bin
     - 60f71cc
     - sign-off from a fresh clone, PASS; ``--release`` PASS
     - +37.1
     - 0
     - +3.6
     - 0
     - 0
     - 34,246
   * - ``r07_release_2`` trial 3, spare cells and ``scan_en`` tree
     - 11a6703
     - sign-off, FAIL (record only: no row yet)
     - +60.5
     - 0
     - +11.7
     - 0
     - 0
     - 34,878
   * - ``r07_release_2`` trial 4, port buffers as delay cells
     - 0e06f4b
     - sign-off, FAIL (electrical: ``lane_rst_n3`` lost its port buffer)
     - 
     - 
     - 
     - 0
     - 
     - 34,892
   * - ``r07_release_2`` release 2.0, every port buffer kept
     - c6e59cd
     - sign-off, PASS (record taken)
     - +55.7
     - 0
     - +12.9
     - 0
     - 0
     - 34,892
   * - ``r07_release_2`` clean run of releases 1.0, 1.1 and 2.0
     - 1385031
     - sign-off of all three from a fresh clone, PASS; ``--release`` of 2.0 PASS
     - +55.7
     - 0
     - +12.9
     - 0
     - 0
     - 34,892
   * - ``r08_revision`` trial 1, the budget's change
     - 0211aa5
     - final report of the change, -23.9 ps at ``response_data[9]``
     - -23.9
     - -23.9
     - +13.5
     - 0
     - 0
     - 34,892
   * - ``r08_revision`` trial 3, terms ahead of the hold
     - dcc6dd9 (stage before the routing session)
     - final report; six other nets moved, M5 and M6 changed
     - +55.7
     - 0
     - +13.5
     - 0
     - 0
     - 34,892
   * - ``r08_revision`` release 2.1, routing session with held nets
     - dcc6dd9
     - sign-off, PASS (record taken)
     - +55.7
     - 0
     - +12.9
     - 0
     - 0
     - 34,892
   * - ``r08_revision`` clean run of releases 1.0, 1.1, 2.0 and 2.1
     - ce37239
     - sign-off of all four from a fresh clone, PASS; ``--release`` of 2.1 PASS
     - +55.7
     - 0
     - +12.9
     - 0
     - 0
     - 34,892
   * - ``r09_power`` trial 4, leaf sizes toward release 2.0's means
     - working copy ahead of abc1b29
     - sign-off, FAIL (scan input without a buffer, power 124.67 mW)
     - +65.1
     - 0
     - +10.9
     - 0
     - 0
     - 34,892
   * - ``r09_power`` trial 7, gate buffers sized at the clock stage
     - working copy ahead of abc1b29
     - targets report: cclk skew 79.9 ps; power 123.54 mW
     - 
     - 
     - 
     - 0
     - 0
     - 34,892
   * - ``r09_power`` release 3.0, gate buffers sized on the routed database
     - 1b0560a
     - sign-off, PASS (record taken)
     - +66.7
     - 0
     - +9.2
     - 0
     - 0
     - 34,892
   * - ``r09_power`` clean run of releases 1.0 to 3.0
     - 6af6c48
     - 1.0, 2.0, 2.1 and 3.0 PASS, 3.0 rebuilt byte for byte; 1.1 killed by
       the memory limit, PASS when run again on the same build
     - +66.7
     - 0
     - +9.2
     - 0
     - 0
     - 34,892
   * - ``r09_power`` clean run in one piece of releases 1.0 to 3.0
     - adcb882
     - all five PASS with record checks, all five rebuilt to their checksums;
       ``--release`` of 3.0 PASS; tag v3.0
     - +66.7
     - 0
     - +9.2
     - 0
     - 0
     - 34,892
   * - ``r10_fixes`` new full build of the mended RTL
     - working copy ahead of 6ac62af
     - targets report: cclk insertion 310.0 ps, skew 78.1 ps
     - +90.9
     - 0
     - +11.4
     - 0
     - 0
     - 34,892
   * - ``r10_fixes`` ECO on release 3.0, first RTL version
     - working copy ahead of 51f8af5
     - sign-off slack only: hold below the +5 ps goal
     - +63.6
     - 0
     - +4.4
     - 0
     - 0
     - 34,892
   * - ``r10_fixes`` release 3.1, ECO on release 3.0
     - a3ef687
     - sign-off, PASS (record taken)
     - +64.5
     - 0
     - +9.2
     - 0
     - 0
     - 34,892
