Release 1.0
===========

Release 1.0 is commit 0e8ca31. We cloned it afresh and ran ``make signoff`` (signoff-9, 30 minutes on eight
threads), then in the same clone, after pulling commits that change documents and the make file's release targets
only, the sign-off's record run and its release run (release-1) and ``make handoff-check``.

signoff-9
---------

The layout is the spine floorplan with the index strip, the axi_clk allowance and the leaf delays after global
routing. Report lines::

    OPEN  goals        2 of 3 items passed, 0 s
    SIGNOFF OPEN pune_hre (not signed off): 28 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults
    PASS hold buffers: 519 cells, 2546.2 um2 of 420373.2 um2 cell area, 0.61% (limit 8%)
    PASS check_cells: no disallowed cell
    OPEN utilization: 21.9% of 1.922 mm2 free, cells 0.420 mm2, core 1791.24 x 2551.36 um (the least core of the macro plan)
    PASS skew core_clk slow: 0.478 ns (limit 0.5 ns)
    PASS insertion axi_clk against core_clk slow: +0.109 ns (limit 0.2 ns)
    4 core cycles with unknown outputs before the checks, 516 checked, 0 failures
    scan_shift: PASS

The open goal is ``die_area_um2`` (4,666,250 um2 against 3,700,000), listed in ``signoff/pending``. Global routing
ended with 543 tracks of overflow (``2 / 4 / 543`` in the router's report), which detailed routing cleared with no
violation.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-6 (8ce20d6)
     - signoff-9 (0e8ca31)
   * - Setup WNS func ss / tt / ff (ns)
     - +0.863 / +4.176 / +4.640
     - +1.074 / +4.393 / +5.005
   * - Setup WNS shift ss (ns)
     - +3.914
     - +5.248
   * - Hold WNS func ss / tt / ff (ns)
     - +0.402 / +0.201 / +0.111
     - +0.399 / +0.199 / +0.101
   * - Hold WNS shift ff (ns)
     - +0.111
     - +0.087
   * - core_clk skew at ss (own limit 0.5 ns)
     - 0.441
     - 0.478
   * - Hold buffers
     - 428 cells, 0.47%
     - 519 cells, 0.61%
   * - Cell area (mm2)
     - 0.415
     - 0.420
   * - Static IR drop
     - 0.047%, every strap fed
     - 0.124%, fed at the straps' edge ends
   * - Power at tt (mW)
     - 110.8
     - 110.3
   * - Mutants, all and control
     - 27 of 30, 18 of 20
     - 93.3%, 95%
   * - Line and branch coverage
     - 99.8%, 99.0%
     - 99.4%, 98.3%

release-1
---------

The record run (``signoff run --record``) gave the same figures as signoff-9 and wrote ``runs/signoff.csv``. The
release run (``signoff run --release``) judges the pending rows as failures::

    FAIL  goals        2 of 3 items passed, 0 s
    PASS  record       36 of 36 items passed, 0 s
    SIGNOFF FAIL pune_hre (not signed off): 28 passed; failed: goals; not applicable: lock, frozen, rebuilt, levels, faults

The release bars fail on the die-area goal alone, which three recorded topologies missed
(``floorplan_topologies.rst``), so the release goes on from this routed database and is not signed off.

Hand-off views (``make handoff-check``)::

    check_timing_model: pune_hre_ss_100C_1v60.lib: 438 port checks compared, 22 untimed in both, model against block from -30.9 ps (axi_wstrb[1] hold) to +1.4 ps (scan_out[0] clock-to-output max), allowed -50 to +5 ps, 0 misses
    check_timing_model: pune_hre_tt_025C_1v80.lib: 438 port checks compared, 22 untimed in both, model against block from -15.2 ps (axi_wstrb[2] hold) to +2.7 ps (ras_data[33] clock-to-output max), allowed -50 to +5 ps, 0 misses
    check_timing_model: pune_hre_ff_n40C_1v95.lib: 438 port checks compared, 22 untimed in both, model against block from -8.8 ps (axi_wstrb[2] hold) to +0.5 ps (scan_out[0] clock-to-output max), allowed -50 to +5 ps, 0 misses
    check_abstract: size 1813.46 by 2573.12 um, 233 signal pins, 6 routing blockages covered, 1 obstructions on met5
    check_abstract: 0 misses

The protocol models (``make model``, rumur 2025.02.02 from the Debian package) passed on the release's commit:
messages 163,369 states in 3 s, messages with one segment 316,044 states in 7 s, pipeline 1,239,180 states in 200 s.
