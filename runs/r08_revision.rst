Release 2.1: a revision register as a metal-only change
=======================================================

Release 2.1 adds the read-only ``REVISION`` register at 0x0E (0x00000201) to
release 2.0 as a metal-only change of its routed database: nine spare gates are
connected with new wires, existing wires are cut where a pin changes its net,
and every cell of release 2.0, fill and taps included, keeps its master, name,
place and orientation (Accentor-ILV floorplan and clocking, Release 2.1). The
figures below come from the layout of commit dcc6dd9, built in a working
checkout on the release 2.0 database of the clean run of commit 1385031 (final
DEF SHA-256 12dd2f77...), and from one whole run of the sign-off command with
``--record`` on it. A fresh clone of commit ce37239 then rebuilt all four
releases with ``build/`` empty, reproduced that layout byte for byte and
signed off all four (Verdicts).

.. image:: r08_revision.png
   :width: 250

.. image:: r08_revision_change.png
   :width: 250

The routed block of release 2.1 is on the left. On the right the same picture
in grey carries the changed nets in red: group 18 beside the ``request_word``
flops at mid-height, the branch down to the product term of bit 0, and the
wire west to group 17 and the product term of bit 9.

.. image:: r08_revision_area.png
   :width: 600

The changed nets alone, with their cells, from x = 46 to 95 um and y = 121 to
139 um.

The change
----------

.. list-table:: What the change takes and adds
   :header-rows: 1

   * - Item
     - Release 2.1
   * - Spare gates taken
     - 9: group 18 INV x 2, NAND2 x 2, NOR2, XOR2, AO21, AO22; group 17 AO21
   * - Tie connections
     - one XOR input moved from group 18's tie low to its tie high; the
       other unused inputs stay on their ties
   * - Cells added, removed, moved, resized or swapped
     - 0 (frozen check: base layers equal to release 2.0's final DEF)
   * - New nets
     - 9, with 66.7 um of wire
   * - Existing nets that gain a pin (taps)
     - 5: the QN of ``request_word[3:1]``, ``_030819_`` (``request_word[0]``)
       and ``_031287_`` (``request_word[7:4]`` == 0), each with a branch of
       2.9 to 6.7 um
   * - Existing nets cut and routed again
     - 2 product terms (``_041774_``, ``_042120_``) and 3 tie nets
   * - Wire added and removed
     - 117.3 um added (M2 3.5, M3 38.9, M4 74.9), 23.9 um removed
   * - Vias added and removed
     - V1 41 and 33, V2 53 and 32, V3 84 and 5
   * - Layers changed (masks of the revision)
     - M1 (via landings), M2, M3, M4, V1, V2, V3
   * - Layers unchanged
     - M5 to M9, V4 to V8, and every base layer
   * - Other nets whose wiring changed
     - none

``scripts/metal_change.py`` wrote these figures from the final DEFs of release
2.0 and 2.1 and stops on any change to the components, pins, special nets or a
net that the change does not name. The comparison of the netlists
(``flow/eco_changes.py --patched``) found ``response_data[0]`` and
``response_data[9]`` the only ends whose function changed between the
synthesised netlists of release 2.0 and 2.1 (6,228 ends that random patterns
could not tell apart were proved equal), found that the 27 moved pins reach
exactly those two ends, and proved both equal to the resynthesised netlist:

::

  eco changes: u_config.response_data[0]$_DFFE_PP_/D proved equal to the new netlist
  eco changes: u_config.response_data[9]$_DFFE_PP_/D proved equal to the new netlist
  eco changes: reused _000874_ from u_config.request_word[1]$_DFF_P_/QN for spare_18_nor/A
  eco changes: reused _000875_ from u_config.request_word[2]$_DFF_P_/QN for spare_18_inv_1/A
  eco changes: reused _000876_ from u_config.request_word[3]$_DFF_P_/QN for spare_18_inv_0/A
  eco changes: reused _030819_ from _072925_/Y for spare_18_nor/B
  eco changes: reused _031287_ from _073411_/Y for spare_18_ao21/A1
  eco changes: 27 pins moved, 5 layout nets reused, 2 of 2 changed ends proved

Trials
------

The budget (Accentor-ILV floorplan and clocking, Release 2.1, budget) was
built first and judged from the flow's own report and a timing report through
each touched net before any sign-off run. Four layouts followed.

.. list-table:: Trials of the metal-only stage (flow's own report, SS and FF)
   :header-rows: 1

   * - Trial
     - Change
     - Worst setup (ps)
     - Other nets moved
     - Layers changed
   * - 1, the budget
     - decode on the flop outputs in groups 18, 14 and 19, terms and the
       complement of ``response_pending`` joined at the D pins by AO21
     - -23.9 at ``response_data[9]``, +21.7 at ``[0]``
     - none found (that stage had no comparison yet)
     - M1 to M4, V1 to V3
   * - 2
     - decode in group 18 on the read logic's address terms, one NOR2 in
       group 14, terms joined at the D pins
     - +48.3 at ``response_data[9]``
     - not compared
     - not compared
   * - 3
     - terms joined ahead of the hold multiplexer on the product terms with
       most slack
     - +55.7 (release 2.0's worst end), +68.1 at ``[9]``
     - 6, by up to 8 um
     - M1 to M6, V1 to V5
   * - 4
     - as 3, tapping only nets on M1 to M3, other nets ``dont_touch``
     - +55.7
     - 1 (one via of ``_029205_`` moved 48 nm on M5)
     - M1 to M5, V1 to V4
   * - final
     - as 4, the changed nets routed in a session of their own with every
       other net held as fixed special wiring, then spliced
     - +55.7
     - 0
     - M1 to M4, V1 to V3

Trial 1 showed what the budget had missed. An ``SDFHx1`` drives its QN into
6 to 10 fF in about 130 ps at SS, and a 30 um branch of a spare x1 gate costs
60 to 100 ps. Three 30 um taps on the ``request_word`` outputs slowed the
register read itself by up to 56 ps, and the AO21 in front of each D pin cost
another 45 to 60 ps. Trial 2 kept every tap short but still paid the AO21 at
the D pin. Trial 3 moved the terms ahead of the hold multiplexer, where the
multiplexer qualifies them and the product terms have 137 and 252 ps of slack,
but the router, asked to keep a tapped net on M2 to M4, moved its M6 trunk, and
moved six neighbours to make way. The final stage routes only the changed
nets, against every other wire as a fixed shape.

Timing of the new and tapped paths
----------------------------------

``make revision-paths`` times the worst path through every net of the change on
the final databases of both releases, with ``constraints/func.sdc`` and the
flow's extracted parasitics.

.. list-table:: Worst slack through each touched net (ps)
   :header-rows: 1

   * - Net
     - Setup at SS, 2.0
     - Setup at SS, 2.1
     - Hold at FF, 2.0
     - Hold at FF, 2.1
   * - ``_000874_`` (``request_word[1]`` QN)
     - +104.8
     - +87.6
     - +36.1
     - +42.1
   * - ``_000875_`` (``request_word[2]`` QN)
     - +107.8
     - +60.3
     - +38.8
     - +43.6
   * - ``_000876_`` (``request_word[3]`` QN)
     - +121.3
     - +100.8
     - +36.5
     - +43.7
   * - ``_030819_`` (``request_word[0]``)
     - +113.2
     - +80.6
     - +75.1
     - +79.5
   * - ``_031287_`` (``request_word[7:4]`` == 0)
     - +124.7
     - +80.4
     - +84.8
     - +88.0
   * - ``_041774_`` (cut, bit 0 product term)
     - +252.2
     - +172.2
     - +61.6
     - +84.5
   * - ``_042120_`` (cut, bit 9 product term)
     - +136.7
     - +60.3
     - +83.6
     - +105.8
   * - ``revision_read_n`` (new)
     - 
     - +192.5
     - 
     - +130.8
   * - ``revision_value_0`` (new)
     - 
     - +172.2
     - 
     - +84.5
   * - ``revision_value_9`` (new)
     - 
     - +60.3
     - 
     - +105.8

The thinnest is +60.3 ps, the read of ``response_data[9]`` through the old
product term that the AO21 of group 17 now carries, 19 um away. It stays
behind release 2.0's worst end (+55.7 ps at ``cfg_out_valid``), which the change
does not touch, so the block's worst setup is unchanged. No tap took a spare
buffer: the cost of each was judged on the routed result and left every path
above the goal of +50 ps.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (``r07_release_2``)
     - Release 2.1
   * - Setup at SS, ``func`` / ``shift``
     - +55.7 / +131.5 ps
     - +55.7 / +131.5 ps
   * - Hold at FF
     - +12.9 ps
     - +12.9 ps
   * - ``cclk`` insertion and skew at SS
     - 276.4 ps, 67.8 ps
     - 276.4 ps, 67.8 ps (targets report rerun)
   * - Gray buses, worst spread and delay at SS
     - 88.3 ps, 151.5 ps
     - 88.3 ps, 151.5 ps
   * - ``scan_en`` at the last pin, SS
     - 375.6 ps
     - 375.6 ps
   * - Inserted buffers (census)
     - 5,606
     - 5,606
   * - Utilisation, SLVT share
     - 53.0%, 3.4%
     - 53.0%, 3.4%
   * - Signal wire
     - 516,272 um
     - 516,365 um
   * - Power at the workload (estimate)
     - 129.3 mW
     - 129.3 mW
   * - Static drop, sign-off (estimate)
     - at most 1.16%
     - at most 1.16% (8.13 mV on ``VSS``)
   * - Line throughput
     - 453.77 Gb/s
     - 453.77 Gb/s
   * - Coverage, lines and branches
     - 98.8%, 98.8%
     - 98.8%, 98.8%

The targets report was run again on the release 2.1 database, not carried over:
skew, insertion, the Gray table at SS and FF, utilisation, SLVT share,
``scan_en`` arrival and the census read as in release 2.0. The reset
simulation passed on the 2.1 sources (185 core cycles), and scan shift passed
through all sixteen chains of the routed netlist.

The flow's own drop check
-------------------------

``make drop-runs`` runs the flow's static drop analysis at SS under each
condition that sets its figure. On release 2.1 it reads as on release 2.0:

.. list-table:: Drop runs on release 2.1 (estimates)
   :header-rows: 1

   * - Run
     - Activity
     - Macro power
     - Feed
     - Power
     - ``VDD``
     - ``VSS``
   * - flow
     - default
     - specification
     - every M9 strap along its length
     - 158.4 mW
     - 2.89%
     - 3.05%
   * - workload
     - workload
     - specification
     - straps
     - 120.1 mW
     - 1.52%
     - 1.73%
   * - macros_liberty
     - default
     - Liberty only
     - straps
     - 138.8 mW
     - 2.89%
     - 3.05%
   * - feed_bumps
     - default
     - specification
     - bumps, 20 um pads at 40 um
     - 158.4 mW
     - 3.25%
     - 3.51%
   * - workload_liberty
     - workload
     - Liberty only
     - straps
     - 100.5 mW
     - 1.52%
     - 1.46%
   * - workload_bumps
     - workload
     - specification
     - bumps
     - 120.1 mW
     - 2.29%
     - 2.68%

Default activity makes the flow's 3.05%. Propagated through the netlist, it
gives the line encoders' parity trees beside a macro edge (78 to 82, 73 to
81 um) the highest current density, and both rails' worst drop lies there.
With the workload's activity from sign-off's own simulation the same database
reads 1.52% and 1.73%, and the worst point moves to the register files and the
clock buffers beside them. The specification's macro powers do not move the
figure at default activity, whose worst point lies away from the macros, and
add 0.27 points on ``VSS`` at the workload. Feeding each strap from bumps
instead of along its whole length adds 0.36 to 0.95 points. The flow also loads
the fast corner's Liberty, which raises the slow corner's power of some cells;
with the slow corner alone the flow run reads 2.79% and 2.98%.

Views
-----

The SDC views of release 2.1 are written in the form that Accentor-ILV
integration notes, SDC views of release 2.1, describes, and ``make views-read``
read each once with OpenSTA at SS and FF: ``func`` +68.92/+41.69 ps at SS and
+130.00/+13.42 ps at FF (setup/hold), no unconstrained endpoint; ``shift``
+127.54/+41.69 and +379.70/+13.42 ps, with the 52 clock-gate test enables
unconstrained, each with its reason in the view. The LEF has release 2.0's
pins, shapes and obstructions, with ``VDD`` and ``VSS`` listed first.

Verdicts
--------

A fresh clone of commit ce37239, beside the locked limits, with ``build/``
empty and at eight threads, ran ``make signoff``, which ended without error
after 129 minutes. The release 1.0 layout rebuilt byte for byte (``make
rebuild-check``: the final DEF's SHA-256 equals run record ``r05_closure``'s);
the release 1.1 ECO layout's final DEF has the SHA-256 of run record
``r06_lane_id`` (bddb6695...); the release 2.0 layout passed ``make
rebuild-check-2`` (12dd2f77..., run record ``r07_release_2``); and the release
2.1 layout's final DEF has the SHA-256 of the working build above
(b0e44f87...), with the report of ``scripts/metal_change.py`` and the
netlist comparison passing as before. The sign-off verdict lines for release
1.0:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        42 of 42 items passed, 729 s
   PASS  gatesim      24 of 24 items passed, 1966 s
   PASS  drc          3 of 3 items passed, 2244 s
   PASS  clocks       34 of 34 items passed, 2911 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS accentor_ilv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

For release 1.1:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 543 s
   PASS  frozen       7 of 7 items passed, 562 s
   PASS  gatesim      24 of 24 items passed, 2044 s
   PASS  drc          3 of 3 items passed, 2592 s
   PASS  clocks       34 of 34 items passed, 3140 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS accentor_ilv_lane_id: 30 passed; not applicable: antenna, rebuilt, levels, faults

For release 2.0:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       2 of 2 items passed, 366 s
   PASS  slack        42 of 42 items passed, 566 s
   PASS  gatesim      24 of 24 items passed, 1975 s
   PASS  drc          3 of 3 items passed, 2299 s
   PASS  clocks       34 of 34 items passed, 2985 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS accentor_ilv_2: 30 passed; not applicable: antenna, rebuilt, levels, faults

For release 2.1:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 526 s
   PASS  frozen       15 of 15 items passed, 533 s
   PASS  equiv        6 of 6 items passed, 678 s
   PASS  bench        19 of 19 items passed, 1914 s
   PASS  coverage     3 of 3 items passed, 1924 s
   PASS  gatesim      24 of 24 items passed, 2426 s
   PASS  drc          3 of 3 items passed, 2664 s
   PASS  mutants      2 of 2 items passed, 2721 s
   PASS  clocks       34 of 34 items passed, 2741 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS accentor_ilv_2_1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own checks passed on all four databases in the same run: the reset
simulation (185 core cycles out of reset), the scan shift simulation on all
sixteen chains, and the targets report ("every target met"), with the
scan-enable report, the buffer census and the hand-off folders; on release
2.1 also the spare list ("432 cells of 10 kinds, 12 taken"), the reading of
each SDC view (figures as in Views above), the drop runs (as in the table
above) and the timing of the changed nets (as in the table above).

``signoff run signoff/accentor_ilv_2_1.toml --release`` then ran once on the
same build, once release 2.1's own sign-off had passed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       15 of 15 items passed, 515 s
   PASS  slack        42 of 42 items passed, 520 s
   PASS  equiv        6 of 6 items passed, 556 s
   PASS  coverage     3 of 3 items passed, 645 s
   PASS  bench        19 of 19 items passed, 677 s
   PASS  gatesim      24 of 24 items passed, 1843 s
   PASS  drc          3 of 3 items passed, 2204 s
   PASS  mutants      2 of 2 items passed, 2292 s
   PASS  clocks       34 of 34 items passed, 2517 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS accentor_ilv_2_1: 30 passed; not applicable: antenna, rebuilt, levels, faults

It took 42 minutes. The continuous integration (``.ci/run`` in a fresh clone
of commit ce37239 with an empty ``HOME``, beside the clean run) gave "ci: 12
passed, 0 failed" in 22.7 minutes, with the release 2.1 bench in 102 s and
the comparison's case of a change made by hand in 30 s.

Not run
-------

* No antenna, DRC or LVS check of the change beyond the sign-off's; the deck
  found no error.
* The spare cells' own use beyond this change was not exercised: 351 of the
  360 spare gates and flops stay free.
* Mode 1 of identification is not in the ``config`` run, whose release 1.0
  monitor forbids ``CONTROL`` bit 2, so ``REVISION`` in table mode rests on
  the RTL (the register has no mode term) and on the equivalence checks.
