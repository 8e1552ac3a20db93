Whole sign-off on the routed block
==================================

The layout was rebuilt from commit d0fb1c0 with ``make eco views`` at eight
threads and judged by one whole run of the sign-off command, in both modes at
the slow and fast corners, recorded in ``runs/signoff.csv``. The project's own
checks ran on the same database.

.. image:: route.png
   :width: 200

Two changes came from the first whole run, on the floorplan of the clock and
route record. Its verdict was SIGNOFF FAIL with 27 checks passed and two
failed:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[15]
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for accentor_ilv: run once with --record, and commit it

The scan stitch joined each scan output straight to the last flop of its chain,
whose output also feeds logic; each chain now ends in a buffer of its own. The
targets report on that database read 57.0% utilisation against 53%, because
the clock trees, repair and hold buffers grew the cells by 13% after the core
was sized. The floorplan now counts that growth (run record
``r03_clock_route`` has the measurement), which made the core 7% larger.

.. list-table::
   :header-rows: 1

   * - Figure
     - First whole run
     - This run
   * - Verdict
     - SIGNOFF FAIL (electrical, record)
     - SIGNOFF PASS, 28 checks passed
   * - Die
     - 129.492 x 258.984 um
     - 133.866 x 267.732 um
   * - Utilisation (cells, taps and macros over the core)
     - 57.0%
     - 53.15%
   * - Placed cells besides taps and fill
     - 
     - 67,476
   * - Setup slack at SS (ps)
     - +69.9
     - +66.4
   * - Hold slack at FF (ps)
     - +2.7
     - +7.9
   * - Clock latency at SS (ps), skew (ps)
     - 
     - 238, 22
   * - Static drop VDD, VSS
     - 
     - 2.80%, 2.58%
   * - Router violations, DRC violations
     - 0, 0
     - 0, 0
   * - Power at the workload
     - 129.9 mW
     - 130.5 mW

The sign-off report's closing lines of this run:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 828 s
   PASS  ir           2 of 2 items passed, 2172 s
   PASS  gatesim      24 of 24 items passed, 2558 s
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed, 2913 s
   PASS  clocks       34 of 34 items passed, 2985 s
   SIGNOFF PASS accentor_ilv: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The drop figures come from sign-off's own analysis at the typical corner with
the workload's activity and the specification's macro powers. They rest on
typical-only SRAM models and are estimates. The VDD drop of 2.80% leaves 0.2
points to the specification's 3%, against 1.5% that the flow's own estimate
gave at SS with default activity. Sign-off's figure is the binding one.

The own checks on the same database:

.. code-block:: text

   reset simulation passed: 185 core cycles out of reset
   scan trace: 0 of 16 chains differ from the stitching report
   scan shift simulation passed on 16 chains
   every target met

.. list-table:: Layout targets
   :header-rows: 1

   * - Target
     - Limit
     - SS
     - FF
   * - Utilisation
     - 53% within a point
     - 53.2%
     - 
   * - Outline height over width
     - 2
     - 2.000
     - 
   * - SLVT cells
     - at most 28%
     - 0.6% (427 of 67,476)
     - 
   * - ``cclk`` insertion delay, skew (ps)
     - 350, 80
     - 273.4, 63.3
     - 157.8, 40.1
   * - ``lclk0`` to ``lclk3`` insertion delay (ps)
     - 350
     - 163.0 to 184.3
     - 88.7 to 98.0
   * - ``lclk0`` to ``lclk3`` skew (ps)
     - 80
     - 32.0 to 43.3
     - 17.4 to 22.1

The table of the eight Gray pointer buses below is written by
``scripts/targets_format.py`` from the targets report of this run. Spread is
the latest arrival of a bus bit at its first synchroniser stage less the
earliest, and delay runs from the source register's clock pin to the first
stage, both with the 5% derates and the extracted parasitics. The limits are
250 ps of spread and 600 ps of delay.

.. list-table::
   :header-rows: 1

   * - Bus
     - From
     - To
     - Spread at SS (ps)
     - Delay at SS (ps)
     - Spread at FF (ps)
     - Delay at FF (ps)
     - Result
   * - Write pointer 0
     - ``lclk0``
     - ``cclk``
     - 53.9
     - 123.2
     - 23.8
     - 56.7
     - met
   * - Read pointer 0
     - ``cclk``
     - ``lclk0``
     - 72.1
     - 135.3
     - 34.5
     - 62.2
     - met
   * - Write pointer 1
     - ``lclk1``
     - ``cclk``
     - 52.9
     - 118.6
     - 24.0
     - 54.6
     - met
   * - Read pointer 1
     - ``cclk``
     - ``lclk1``
     - 71.9
     - 138.7
     - 34.3
     - 63.6
     - met
   * - Write pointer 2
     - ``lclk2``
     - ``cclk``
     - 51.0
     - 116.7
     - 23.4
     - 53.7
     - met
   * - Read pointer 2
     - ``cclk``
     - ``lclk2``
     - 77.9
     - 135.9
     - 34.3
     - 62.5
     - met
   * - Write pointer 3
     - ``lclk3``
     - ``cclk``
     - 54.1
     - 124.0
     - 23.7
     - 57.1
     - met
   * - Read pointer 3
     - ``cclk``
     - ``lclk3``
     - 83.2
     - 140.1
     - 36.3
     - 64.8
     - met

The clock-tree figures of the targets report differ from sign-off's
``clock_skew_ns`` because the report counts the macro clock pins and takes the
latest late arrival against the earliest early one, with the derates.

Not run: flat timing across a hierarchy, which does not apply to a flat block.
