Release 1.3
===========

Release 1.3 is test work on the frozen design. The RTL (frozen at 5ed8f2e), the layout scripts and the outline of
release 1.2 are unchanged, and the clean sign-off rebuilt the same layout with the same figures. The bench gains a
case for each of the four surviving mutants and one that grants main's second read, the survivors run on copies of
the RTL with their one change, SBY proves the bounds that the specification fixes where a mutant changes nothing at
the ports (``runs/mutants.rst``), and the netlist reset test starts from random flops, latches and SRAM contents and
fails on any unknown output bit (``runs/netlist_random_start.rst``). No new test failed on the frozen RTL, so no ECO
was needed.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What ran
     - Verdict
   * - signoff-17
     - 2b1049d in a clean clone (netlist reset test changed, bench of release 1.2)
     - clean ``make signoff``, 8 threads
     - SIGNOFF OPEN, 28 passed, open goal die area; every own check passed, random start 24 of 24 on both netlists
       and 0 of 24 on the copy without one flop's clear
   * - mutant copies
     - 8e3d76f in the checkout
     - ``make mutant-copies``, 10 minutes
     - frozen RTL 0 of 11 runs fail; 19 caught with the RTL's assertions, survives without them; 27, 31 and 111
       survive, each as expected
   * - function
     - 8e3d76f in the checkout
     - ``make function`` (random starts, lock, design, bench, coverage, mutants), 6 minutes
     - 34 of 34 random-start runs pass; coverage 99.2% lines, 98.1% branches; mutants 27 of 30 and 19 of 20
   * - ci-8
     - 792e77d in a clean clone, empty HOME
     - ``.ci/run``
     - passed in 13.9 minutes, equivalence EQUIVALENT
   * - signoff-18
     - 792e77d (release 1.3) in a clean clone
     - clean ``make signoff``, 8 threads, 39 minutes in all
     - SIGNOFF OPEN, 28 passed, open goal die area; record passed against release 1.2's; every own check passed
   * - release-4
     - signoff-18's layout, clone at 792e77d
     - ``make record`` (15 minutes), then ``make release`` (16 minutes)
     - record: SIGNOFF OPEN, 27 passed, open goal; release bars fail on the goal alone; hand-off checks pass

signoff-18
----------

Report lines::

    PASS  bench        16 of 16 items passed, 151 s
    PASS  coverage     3 of 3 items passed, 184 s
    PASS  gatesim      22 of 22 items passed, 355 s
    PASS  mutants      2 of 2 items passed, 445 s
    OPEN  goals        2 of 3 items passed, 0 s
    PASS  record       36 of 36 items passed, 0 s
    SIGNOFF OPEN pune_hre (not signed off): 28 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults
    PASS skew core_clk slow: 0.460 ns (limit 0.5 ns)
    check_layout: 0 misses
    scan_shift: PASS
    random start: 24 of 24 seeds pass on pune_hre.v
    random start: 24 of 24 seeds pass on 6_final.v
    random start: 0 of 24 seeds pass on no_reset.v
    formal: scheduler_bound took 9 s, sby exit 0
    formal: replay_reset took 175 s, sby exit 0
    formal: fifo_reset took 207 s, sby exit 0
    make signoff exit 0 after 2332 s

The layout's figures equal signoff-15's and signoff-16's: setup WNS +0.470 ns at ss, hold +0.063 ns at ff, core_clk
skew 0.460 ns, drop 0.304%, 299 hold buffers, 37,732 instances, power 111.5 mW. The bench's figures at the ports are
unchanged too (replay rate 1.856 words a cycle, FIFO peak 1, backpressure 8.3%), since the workload run is unchanged.
The eleven runs took 4.9 s of simulation together (limit 40 s).

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-16 (release 1.2)
     - signoff-18 (release 1.3)
   * - Line and branch coverage
     - 99.2%, 97.7%
     - 99.2%, 98.1% (421 of 429)
   * - Mutants caught, all modules and control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20 (19, 27, 31 and 111 survive, with proofs)
   * - Bench runs, longest (core cycles)
     - races 127,405, resets 78,307
     - races 133,211, resets 95,597
   * - Netlist reset test from a random start
     - 24 of 24 on each netlist, flops random, SRAM unknown, two-state reads
     - 24 of 24 on each netlist, flops and SRAM random, four-state output check; 0 of 24 without one clear
   * - Own proofs
     - none
     - scheduler bounds, replay controller miter, write path miter: all PASS

``make signoff`` now takes about 39 minutes on 8 threads, 7 more than in release 1.2, for the new netlist run and the
three proofs.

release-4
---------

``make record`` on signoff-18's layout rewrote ``runs/signoff.csv`` with the same content, since no recorded figure
changed (the coverage and mutant figures are not among the recorded ones)::

    SIGNOFF OPEN pune_hre (not signed off): 27 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults, record

``make release`` then ran the release bars, which allow nothing open, and the hand-off views with their checks. It
exits 2 on the release bars, which fail on the die-area goal alone, as release-3 did::

    SIGNOFF FAIL pune_hre (not signed off): 28 passed; failed: goals; not applicable: lock, frozen, rebuilt, levels, faults
    check_timing_model: pune_hre_ss_100C_1v60.lib: 438 port checks compared, 22 untimed in both, model against block from -30.0 ps (axi_wstrb[2] hold) to +1.0 ps (axi_rdata[3] clock-to-output max), allowed -50 to +5 ps, 0 misses
    check_timing_model: pune_hre_tt_025C_1v80.lib: ... from -15.2 ps (axi_wstrb[3] hold) to +3.7 ps (axi_rdata[5] clock-to-output max) ...
    check_timing_model: pune_hre_ff_n40C_1v95.lib: ... from -8.9 ps (axi_wstrb[3] hold) to +0.6 ps (axi_rdata[3] clock-to-output max) ...
    check_abstract: size 1633.6 by 2344.64 um, 233 signal pins, 6 routing blockages covered, 1 obstructions on met5
    check_abstract: 0 misses

The hand-off views equal release-3's, as the layout is the same, so the insertion delays in ``doc/integration.rst``
stand.
