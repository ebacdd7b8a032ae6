Release 1.2
===========

Release 1.2 keeps release 1.1's outline of 3.830 mm2 (margins 16, spine 205, channels 52 um), since the 3.777 mm2
outline missed the project's own clock skew limit (``runs/outline_release_1_2.rst``), and rebuilds it with the flow
of this release: the routed repair holds test_mode's case on the pins that its tree controls and keeps 0.35 ns of
setup in hand, and ``make place-report`` routes each placement on two bases. The RTL is unchanged (frozen at
5ed8f2e), and so is the synthesized netlist (23,399 cells).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What ran
     - Verdict
   * - s777a, s777b
     - 256884c and 6cf5e01 with the 3.777 mm2 outline of 43d0381, scratch clones
     - clean ``make signoff``
     - s777a: slack failed by 0.240 ns on one endpoint; s777b: every sign-off check but the record and the goal passed,
       the own clock check failed (core_clk skew 0.630 ns); ``runs/outline_release_1_2.rst``
   * - signoff-15
     - f626e24 in a clean clone (scripts of 6cf5e01, outline of release 1.1)
     - clean ``make signoff``, 8 threads, 29 minutes in all (sign-off verdict after 18 minutes)
     - SIGNOFF OPEN, 28 passed, open goal die area; the record check passed against release 1.1's record; every own
       check passed
   * - release-3
     - the layout of signoff-15, clone moved to 83112df (which changes only the pending rows' text)
     - ``make record``, then ``make release`` (release bars, hand-off views and their checks)
     - record: SIGNOFF OPEN, 27 passed, open goal; release: see below
   * - signoff-16
     - 5191454 (the record of release-3) in a clean clone
     - clean ``make signoff``, 8 threads, 31 minutes in all
     - SIGNOFF OPEN, 28 passed, open goal die area; record passed; every own check passed

signoff-15
----------

Report lines::

    PASS  electrical   19 of 19 items passed, 150 s
    PASS  slack        48 of 48 items passed, 152 s
    PASS  clocks       22 of 22 items passed, 262 s
    PASS  ir           2 of 2 items passed, 339 s
    PASS  lvs          11 of 11 items passed, 493 s
    PASS  drc          3 of 3 items passed, 721 s
    OPEN  goals        2 of 3 items passed, 0 s
    PASS  record       36 of 36 items passed, 0 s
    SIGNOFF OPEN pune_hre (not signed off): 28 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults
    OPEN utilization: 38.2% of 1.095 mm2 free, cells 0.418 mm2, core 1611.38 x 2322.88 um (the least core of the macro plan)
    PASS hold buffers: 299 cells, 1811.7 um2 of 417814.5 um2 cell area, 0.43% (limit 8%)
    PASS check_cells: no disallowed cell
    PASS skew core_clk slow: 0.460 ns (limit 0.5 ns)
    PASS insertion axi_clk against core_clk slow: +0.045 ns (limit 0.2 ns)
    random start: 24 of 24 seeds pass on 6_final.v

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-13 (release 1.1)
     - signoff-15 (release 1.2)
   * - Setup WNS, func ss / tt / ff (ns)
     - +0.399 / +4.369 / +4.983
     - +0.470 / +4.415 / +4.983
   * - Setup WNS, shift ss (ns)
     - +4.741
     - +4.734
   * - Hold WNS at ff, func and shift (ns)
     - +0.063
     - +0.063
   * - Removal at ff / recovery at ss (ns)
     - +0.137 / +2.315
     - +0.135 / +0.698
   * - Worst slew (ns, limit 0.75) / clock pin slew at tt (ps, limit 150)
     - 0.457 / 131
     - 0.455 / 130.7
   * - core_clk skew at ss (ns, own limit 0.5)
     - 0.467
     - 0.460
   * - Drop VSS / VDD
     - 0.304% / 0.283%
     - 0.304% (5.47 mV) / 0.283% (5.09 mV)
   * - Cell area (mm2), hold buffers
     - 0.419, 301 cells
     - 0.418, 299 cells
   * - LVS instances, DRC markers
     - 153,007, 0
     - 153,105, 0
   * - Global route overflow, first and after repairs
     - 2,426, 75
     - 2,426, 75
   * - Power at tt (mW)
     - 111.5
     - 111.5

The routed repair started at +0.320 ns of setup and 5 pins over its limits, kept one round, and ended at
+0.364 ns with none; with the moved case it starts from the func mode's real figures.

release-3
---------

``make record`` on signoff-15's layout (clone at 83112df) wrote ``runs/signoff.csv`` (commit 5191454)::

    SIGNOFF OPEN pune_hre (not signed off): 27 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults, record

``make release`` then ran the release bars, which allow nothing open, and the hand-off views with their checks::

    SIGNOFF FAIL pune_hre (not signed off): 28 passed; failed: goals; not applicable: lock, frozen, rebuilt, levels, faults
    check_timing_model: pune_hre_ss_100C_1v60.lib: 438 port checks compared, 22 untimed in both, model against block from -30.0 ps (axi_wstrb[2] hold) to +1.0 ps (axi_rdata[3] clock-to-output max), allowed -50 to +5 ps, 0 misses
    check_timing_model: pune_hre_tt_025C_1v80.lib: ... from -15.2 ps (axi_wstrb[3] hold) to +3.7 ps (axi_rdata[5] clock-to-output max) ...
    check_timing_model: pune_hre_ff_n40C_1v95.lib: ... from -8.9 ps (axi_wstrb[3] hold) to +0.6 ps (axi_rdata[3] clock-to-output max) ...
    check_abstract: size 1633.6 by 2344.64 um, 233 signal pins, 6 routing blockages covered, 1 obstructions on met5
    check_abstract: 0 misses

The release bars fail only on the goal die area, as in release 1.1's release-2. Insertion delays at ss (early / late
mean): core_clk 3.374 / 3.730 ns, axi_clk 3.264 / 3.608 ns, acq_clk 1.861 / 2.057 ns (``doc/integration.rst``).

signoff-16
----------

A clean ``make signoff`` of commit 5191454, which holds release-3's record, rebuilt the same layout with the same
figures (setup WNS +0.470 ns at ss, hold +0.063 ns at ff, core_clk skew 0.460 ns)::

    OPEN  goals        2 of 3 items passed, 0 s
    PASS  record       36 of 36 items passed, 0 s
    SIGNOFF OPEN pune_hre (not signed off): 28 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults
    check_layout: 0 misses
    PASS skew core_clk slow: 0.460 ns (limit 0.5 ns)
    scan_shift: PASS (placed and routed netlists)
    4 core cycles with unknown outputs before the checks, 516 checked, 0 failures (synthesized and routed netlists)
    random start: 24 of 24 seeds pass on pune_hre.v
    random start: 24 of 24 seeds pass on 6_final.v

The open goal is ``die_area_um2`` (3,830,204 um2 against 3,700,000), listed in ``signoff/pending`` with the
utilization of 38.2%; both are closed as listed misses (``runs/outline_release_1_2.rst``).
