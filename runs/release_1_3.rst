Release 1.3
===========

Release 1.3 is test work on the frozen design. The RTL (frozen at 5ed8f2e), the layout scripts and the outline of
release 1.2 are unchanged, and the clean sign-off rebuilt the same layout with the same figures. The bench gains a
case for each of the four surviving mutants and one that grants main's second read, the survivors run on copies of
the RTL with their one change, SBY proves the bounds that the specification fixes where a mutant changes nothing at
the ports (``runs/mutants.rst``), and the netlist reset test starts from random flops, latches and SRAM contents and
fails on any unknown output bit (``runs/netlist_random_start.rst``). A last bench commit (eb79fa0) gives the bench's
packer model two rules of the plan that it lacked, the POST 0 close after a first-word trigger and the clear of an
entry abandoned by RUN 0, with cases for both. No new test failed on the frozen RTL, so no ECO was needed.

The release commit is eb79fa0. Its clean sign-off is signoff-19 and its record and release runs are release-5.
signoff-18 and release-4 ran on commit 792e77d, the release's candidate before that bench commit, and gave the same
verdicts.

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
     - 792e77d (candidate) in a clean clone
     - clean ``make signoff``, 8 threads, 39 minutes in all
     - SIGNOFF OPEN, 28 passed, open goal die area; record passed against release 1.2's; every own check passed
   * - release-4
     - signoff-18's layout, clone at 792e77d
     - ``make record`` (15 minutes), then ``make release`` (16 minutes)
     - record: SIGNOFF OPEN, 27 passed, open goal; release bars fail on the goal alone; hand-off checks pass
   * - ci-9
     - eb79fa0 in a clean clone, empty HOME, beside signoff-19
     - ``.ci/run``
     - passed in 16.0 minutes, equivalence EQUIVALENT; coverage 99.4% lines, 98.4% branches; mutants 27 of 30 and
       19 of 20
   * - mutant copies 2
     - eb79fa0 in the checkout
     - ``make mutant-copies``
     - 13.5 minutes beside signoff-19: frozen RTL 0 of 11 runs fail; 19 caught with the RTL's assertions, survives
       without them; 27, 31 and 111 survive, each as expected
   * - signoff-19
     - eb79fa0 (release 1.3) in a clean clone
     - clean ``make signoff``, 8 threads, 45.5 minutes in all beside ci-9 and the mutant copies
     - SIGNOFF OPEN, 28 passed, open goal die area; record passed; every own check and proof passed
   * - release-5
     - signoff-19's layout, clone at eb79fa0
     - ``make record`` (16 minutes), then ``make release`` (19 minutes)
     - the same as release-4: record SIGNOFF OPEN, 27 passed, ``runs/signoff.csv`` unchanged; release bars fail on
       the goal alone; hand-off checks pass with the same figures

signoff-19
----------

The clean sign-off of the release commit eb79fa0 rebuilt the same layout with the same figures as signoff-18. The
bench's figures changed only where the records run grew (14,361 core cycles); the eleven runs took 7.0 s of
simulation together. Report lines::

    PASS  bench        16 of 16 items passed, 142 s
    PASS  gatesim      22 of 22 items passed, 368 s
    PASS  coverage     3 of 3 items passed, 374 s
    PASS  mutants      2 of 2 items passed, 452 s
    PASS  record       36 of 36 items passed, 0 s
    SIGNOFF OPEN pune_hre (not signed off): 28 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults
    coverage | lines | 99.383 % (at least 90), 967 of 973 covered
    coverage | branches | 98.368 % (at least 90), 422 of 429 covered
    mutants | all | 90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
    mutants | control | 95 % (at least 70), 19 of 20 caught (2 others proved equivalent)
    PASS skew core_clk slow: 0.460 ns (limit 0.5 ns)
    check_layout: 0 misses
    scan_shift: PASS
    random start: 24 of 24 seeds pass on pune_hre.v
    random start: 24 of 24 seeds pass on 6_final.v
    random start: 0 of 24 seeds pass on no_reset.v
    formal: scheduler_bound took 11 s, sby exit 0
    formal: replay_reset took 189 s, sby exit 0
    formal: fifo_reset took 223 s, sby exit 0
    make signoff exit 0 after 2729 s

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
     - signoff-18 (792e77d)
     - signoff-19 (release 1.3)
   * - Line and branch coverage
     - 99.2%, 97.7%
     - 99.2%, 98.1% (421 of 429)
     - 99.4%, 98.4% (422 of 429)
   * - Mutants caught, all modules and control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20 (19, 27, 31 and 111 survive, with proofs)
     - the same
   * - Bench runs, longest (core cycles)
     - races 127,405, resets 78,307
     - races 133,211, resets 95,597
     - the same, records 14,361
   * - Netlist reset test from a random start
     - 24 of 24 on each netlist, flops random, SRAM unknown, two-state reads
     - 24 of 24 on each netlist, flops and SRAM random, four-state output check; 0 of 24 without one clear
     - the same
   * - Own proofs
     - none
     - scheduler bounds, replay controller miter, write path miter: all PASS
     - the same

``make signoff`` now takes about 39 minutes on 8 threads when it runs alone (signoff-18), 7 more than in release 1.2,
for the new netlist run and the three proofs.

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

release-5
---------

``make record`` and ``make release`` on signoff-19's layout (clone at eb79fa0) repeated release-4: the record run
(SIGNOFF OPEN, 27 passed, open goal) rewrote ``runs/signoff.csv`` with the same content, the release bars failed on
the die-area goal alone (SIGNOFF FAIL, 28 passed), and the timing models (ss -30.0 to +1.0 ps, tt -15.2 to +3.7 ps,
ff -8.9 to +0.6 ps) and the abstract (0 misses) passed their checks. ``make release`` exits 2 for the release bars.
