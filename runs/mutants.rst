Mutants and testbench weaknesses
================================

The first whole mutant runs caught 25 of 30 drawn mutants (83.3%, bar 85%) and 18 of 20 in control logic. We read
each survivor against the plan, probed the runs, and added a check where the plan fixes a behaviour at the ports.

Mutant run of commit 1dac19b
----------------------------

The run ``mutants-6`` is ``signoff run --only design,bench,mutants`` on a copy of commit 1dac19b (the lock check passed
on the same tree in the checkout). It caught 28 of 30 mutants over all modules (93.3%, bar 85%) and 19 of 20 in
control logic (95%, bar 70%). The sign-off's own proof replaced three mutants of the first draw and two of the control
draw as equivalent, among them 25. Numbers from 106 on moved against the earlier record, because the draw of the
control set changed with the edited clock-gate enables.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Outcome in mutants-6
   * - 18
     - ``hre_scheduler.v:73``, main's second read never offered
     - survives, see below
   * - 21
     - ``hre_scheduler.v:124``, ``zoom1_port0`` stuck at 0
     - equivalent by the sign-off's proof, as in signoff-4
   * - 22
     - ``hre_replay.v:239``, main's ``setup_count[1]`` stuck at 1
     - caught by ``test=resets``: the order check after each minimum-length reset, which now rests on the equal start
       time of both streams that the interface description states
   * - 25
     - ``hre_replay.v:200``, ``multiply_count`` never reset
     - equivalent by the sign-off's proof
   * - 29
     - ``hre_write_packer.v:80``, the FIFO pops in the cycle before a core reset takes hold
     - survives, see below
   * - 106
     - ``hre_index_port.v:29``, main's look-up granted while the packer writes the index
     - caught by ``test=records``: the new case starts a replay while the index is cleared and expects the whole window
       lost, because the look-up must be served after the clear. With the mutant the look-up takes the macro's last
       read word, a valid entry, and the window carries data (also seen alone on a copy of the RTL with the change)
   * - 111 (110 in the earlier draw)
     - ``hre_replay.v:596``, zoom's ``slot0_lost`` inverted in its second read's lost flag
     - survives, see below

Open survivors:

- 18 and 111 only withhold a stream's second read while its oldest read waits (rule 4 of the scheduler), for main and
  for zoom. The lost flag of 111 makes the second read look lost, and a lost second read is never granted. Both
  delay a word by one cycle and change no data, so the reorder buffer hands the resampler the same words, at most a
  cycle later. A case that catches them needs a stream's oldest read blocked on both ports of its bank (a parked write
  on port 0 and the other stream's skipped read on port 1) and a check of the cycle in which the column leaves. The
  bench has neither, so both stay survivors.
- 29 pops one FIFO word in the cycle in which the core's second reset stage has blocked requests and the third has not
  yet cleared the packer. The reset clears every register that the pop changes, and the plan gives the FIFO's
  contents as lost on a core reset. We know of no port-level effect, but no proof of the FIFO and the packer under
  the minimum reset length was run, so it stays a survivor.

Mutant run of commit 5ed8f2e
----------------------------

The request buses and return chains of release 1.1 add mutants to the draw, so the numbers shift: the old 18 is now
19, the old 29 is 31, and 111 stays. ``make function`` on commit 5ed8f2e caught 27 of 30 mutants over all modules
(90%, bar 85%) and 19 of 20 in control logic (95%, bar 70%).

- 19, 31 and 111 survive for the reasons given above for 18, 29 and 111. The bench never grants main's second read,
  so the then-arms of the granted read's multiplexer (``main_row``, ``main_seq``) are never reached either. Line
  coverage went from 99.4% to 99.2% and branch coverage from 98.3% to 97.7%, for that and for the new stage's reset
  counter.
- 27 (``hre_replay.v:200``, ``multiply_count`` never reset) is new among the survivors. On commit 1dac19b the
  sign-off set it aside by its own proof in 5 s, and on 5ed8f2e the same proof reached its 14 s limit, so it counts
  as a survivor. ``hre_replay.v`` is unchanged, and Yosys proved the new RTL equal to the previous commit's at every
  register and output (SRAMs and clock gates as black boxes, assertions left out). It has no test yet.

Release 1.3: cases and proofs for the survivors
-----------------------------------------------

Release 1.3 adds the case that each survivor's description calls for, runs it on a copy of the RTL with that
mutant's one change (``tests/cases/mutants``, ``make mutant-copies``), and proves with SBY, where a mutant changes
nothing at the ports, what the specification does fix (``formal/``, ``make formal``, which ``make signoff`` runs).
The RTL and the draw are unchanged.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Case
     - Run on its copy
     - Proof
     - Outcome
   * - 19, main's second read never granted
     - ``test=races``, second-read sweep: 16 trials of one long main window and two short zoom windows clamped on a
       pair of bank-0 writes. A probe bound in during development counted main's second read granted 16 times (never
       before) and zoom's 46 times
     - all 11 runs pass without the RTL's assertions, as the sign-off runs them. With them, ``test=races`` fails on
       the scheduler's assertion "main second read left waiting on a free port"
     - ``scheduler_bound.sby``, task ``mutant19``: every bound of the frozen scheduler holds (k-induction, depth 6,
       z3)
     - survives. It uses the freedom of rule 4, now named in the interface description (Raster port)
   * - 111, zoom's second read looks lost
     - the same sweep
     - all 11 runs pass, with and without assertions (the assertion exempts a lost read)
     - the scheduler proof leaves the second read's lost flag free, so it covers this mutant, and the replay
       controller reads ``rd1_lost`` only through ``gnt1 & rd1_lost``, which the proof shows is never granted
     - survives, for the same freedom
   * - 27, main's ``multiply_count`` never reset
     - ``test=resets``, a minimum-length core reset 1 to 16 cycles after a START to both streams (the count stood
       at 12 down to 1 when the reset fell), then a START accepted at the fifth axi_clk edge after the release and
       the windows checked
     - all 11 runs pass. The leftover count (up to 15) is reloaded by every START before it is used
     - ``replay_reset.sby``: a miter of the frozen controller and the mutant proves every output equal in every cycle
       after a reset of at least the minimum length (k-induction with invariants, z3, 160 s with its cover task)
     - survives. It changes no output of the controller; the sign-off's own proof reached its time limit
   * - 31, the FIFO pops in the blocked cycle of the core reset
     - ``test=resets``, a minimum-length core reset at 16 phases of core_clk with words on every acq_clk edge; a probe
       saw a word in the FIFO in the blocked cycle in all 16. DROPS, WORD_COUNT, FIFO_PEAK, EVENTS, STATUS and irq
       are checked after each reset, then a record is made and replayed
     - all 11 runs pass
     - ``fifo_reset.sby``: a miter of the write path in both forms (the four reset synchronisers, input register,
       FIFO, packer, register file, scheduler, bank slices, index port and index RAM; 2,462 state bits a form)
       proves the AXI outputs, irq, every counter, every grant, every bank macro pin and every index write equal
       (k-induction, depth 3, z3, 163 s). The packer's ``wr_data`` and ``idx_wdata``, which have no reset, differ
       for one cycle after the clearing edge while ``wr_valid`` and ``idx_req`` are low, and the scheduler's parked
       word and the index macro's ``din0`` in the cycle after, while nothing is written
     - survives. It changes only unqualified data registers during the core reset

``make function`` on commit b11c011's bench: 27 of 30 mutants caught over all modules (90%, bar 85%) and 19 of 20 in
control logic (95%, bar 70%), with 19, 27, 31 and 111 surviving as above. Line coverage stays at 99.2% (965 of 973);
branch coverage rises from 97.7% to 98.1% (421 of 429), since main's second read now reaches the then-arms of
``main_row`` and ``main_seq``. The branches still unreached:

.. list-table::
   :header-rows: 1

   * - Branch
     - Reason
   * - ``hre_replay.v:496``, then-arm (a second read granted while slot 2 holds a read)
     - needs the stream's credit count at seven in one cycle and six in the next with its oldest read blocked in both;
       no case reaches it
   * - ``hre_reset_sync.v:20`` and ``:21``, then-arms
     - test_mode is 0 in every functional run; the scan shift simulation covers the bypass on the netlists
   * - ``hre_return_path.v:80`` and ``:162``, ``hre_return_stage.v:55``, ``hre_scheduler.v:204``, else-arms
     - assertion bookkeeping, reached only if the synchronised reset rises before three low edges
   * - ``hre_write_packer.v:212``, then-arm (a trigger on a segment's first word with POST 0)
     - the bench's packer model closed such a segment on its trigger word, where the plan closes it one word later,
       so no run used it; reached since commit eb79fa0 (below)

Commit eb79fa0 closed two gaps in the bench's packer model, both of which the plan states (Recording) and the
interface description now states too: a trigger on a segment's first word with POST 0 closes the segment one word
later, and RUN written 0 clears word 0 of the open segment's entry once it has taken a word (the interface's row had
said that no index write follows). ``test=records`` gains ``post_zero_case``, eight segments with POST 0 and first-word
triggers on five of them, every entry and a replay of each checked, then RUN 0 after the reopened segment took five
words, with word 0 read cleared and word 1 kept through the index window and a replay of that segment lost; and
``idle_stop_case``, RUN 0 before the reopened segment takes a word, which leaves its entry as it was. Three altered
copies of the packer, built only for this (no clear on RUN 0, the old POST 0 close, a clear with no word taken), each
failed ``test=records``. No check failed on the frozen RTL. Coverage rose to 99.4% of lines (967 of 973) and 98.4% of
branches (422 of 429); the mutant figures stay at 27 of 30 and 19 of 20 (ci-9 and signoff-19).

The sweep changed one line of the bench's pull task: a choice between two queues' ``pop_front`` popped both under
Verilator, so a column waiting on the other window was dropped without a check. The pull now reads and deletes the
front of one queue. The earlier runs' figures are unchanged.

Weaknesses that stay:

- Nothing in the bench checks that the sweep still reaches rule 4. Only coverage of the ``main_row`` and ``main_seq``
  then-arms shows it, and the sweep's timing rests on the word's five cycles from capture to the scheduler and 21
  cycles from START to the first read.
- The bench's packer model compares word 1 of an entry only while the entry is valid; the kept word 1 after RUN 0
  is checked in the two new records cases alone. The model counts a word when the bench presents it, so a check of
  an abandoned segment's entry needs every word sent to have been popped before RUN 0.
- The proof of 31 applies the asynchronous clear in the step of the clock edge. In silicon the read pointer is
  clocked at the clearing edge and cleared after the reset tree's delay, and in that time the acquisition side's
  pointer synchroniser could sample the advanced ``rd_gray``. By reasoning only, that lets one word in instead of
  dropping it before the write side is cleared, while the core stays in reset; the frozen design's own clear of
  ``rd_gray`` is the same kind of transient. Read data, the replay controllers, the column path and the raster port
  are outside that miter, with their inputs from it proven equal.
- The scheduler proof found that zoom's oldest read can be blocked in two cycles running, when the parked write and
  the next new write both stand on its bank. The design plan now states it (Bank scheduling and the read pipeline);
  no read waits longer, and the pipeline's six-cycle bound counts from the grant.

Release 2.0: the draw on the new RTL
------------------------------------

Release 2.0 changes the scheduler, the bank slices and the register file and adds the configuration copies, so the
sign-off draws its mutants afresh (``make function`` on commit 51b060c, the bench locked as release 1.3 left it). It
caught 28 of 30 mutants over all modules (93.3%, bar 85%) and 19 of 20 in control logic (95%, bar 70%); its proof
replaced 2 and 2 as equivalent. Coverage was 99.4% of lines (1,020 of 1,026) and 98.5% of branches (455 of 462).

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Reason it survives
   * - 22
     - ``block_n & main_rd0_valid`` inverted in the scheduler's ``main_read1``
     - Main's second read is only ever granted while its oldest read is blocked, which needs ``main_read0`` and so
       makes the inverted term 0. The mutant never grants main's second read, which is release 1.3's mutant 19 by
       another change. Its case (the second-read sweep of ``test=races``) passes without the RTL's assertions, as the
       sign-off runs them, because rule 4 is a freedom (the interface description, Raster port), and
       ``scheduler_bound.sby`` task ``mutant19`` shows the bounds hold without the second read
   * - 30
     - ``u_replay_main.multiply_count`` never reset
     - Release 1.3's mutant 27 in the new numbering. ``multiply_reset_case`` of ``test=resets`` passes on its copy
       (``make mutant-copies``), and ``replay_reset.sby`` proves every output equal after a minimum-length reset
   * - 111
     - ``slot0_lost`` inverted in ``slot1_lost | slot0_lost`` of the zoom controller's ``rd1_lost``
     - as in release 1.3: the second read's lost flag is free in ``scheduler_bound.sby``, and the copy run survives

No new survivor touches the park copies or the configuration copies. Mutants 5 and 17 changed the copies' word
decode and data and were caught by ``test=case +case=basic``. Since the bench is locked for this release, a new
survivor would stay listed with its reason; none needed that. ``make mutant-copies`` on commit 4fdc131 gave the
expected outcome for every copy: frozen RTL 0 of 11 runs fail, mutant 19 caught with the RTL's assertions and
surviving without, mutants 27, 31 and 111 surviving.

Release 2.1: the 2.0 survivors on the unlocked bench
----------------------------------------------------

With the bench unlocked, we read each 2.0 survivor against the interface description and the design plan, moved the
mutant copies and the proofs to the 2.0 numbers, and made each copy run show that its case acts on the mutant. The
RTL is the frozen RTL of commit 51b060c.

.. list-table::
   :header-rows: 1

   * - Mutant
     - What the interface fixes
     - Case and copy run
     - Proof
     - Outcome
   * - 22, ``block_n & main_rd0_valid`` inverted in ``main_read1``
     - Nothing that the mutant changes. It never grants main's second read, which is the choice that the interface
       description allows when the oldest read finds both ports taken (Raster port), and the plan names rule 4 a
       freedom (Bank scheduling and the read pipeline). Data, order within a window and column count are unchanged
     - The second-read sweep of ``test=races``. With the RTL's assertions the copy fails in trial 0 on "main second
       read left waiting on a free port", so the sweep reaches the mutant. Without them all 11 runs pass, and the
       sweep's 16 ``TIMING`` lines equal the frozen RTL's
     - ``scheduler_bound.sby`` task ``mutant22``: every bound of the frozen scheduler holds (k-induction, depth 6,
       z3, 16 s)
     - survives. The change is a freedom, and it does not even move a column in the sweep
   * - 30, ``u_replay_main.multiply_count`` never reset
     - The reset outcome: a replay started after a core reset. The mutant leaves a count of up to 15 that every START
       reloads before it is used, so no port sees it
     - ``multiply_reset_case`` of ``test=resets``, a minimum-length reset 1 to 16 cycles after a START to both
       streams. A probe bound into the copy runs prints main's count at each release of the core reset: 69 of 72
       releases differ from the frozen RTL's 0, and all 11 runs pass
     - ``replay_reset.sby``: the miter of the frozen controller and the mutant proves every output equal after a
       reset of at least the minimum length (k-induction, z3, 4 s), and its cover task reaches a START with the
       counts apart and a read after it (232 s)
     - survives. It changes no output of the controller
   * - 111, ``slot0_lost`` inverted in zoom's ``rd1_lost``
     - Nothing that the mutant changes. The second read looks lost, and a lost second read is never granted, so the
       mutant is zoom's form of 22
     - The same sweep. All 11 runs pass with the change, and all 16 ``TIMING`` lines differ from the frozen RTL's:
       with the mutant main's last column leaves 2 cycles earlier and zoom's first window 1 cycle later (trial 0),
       since on the frozen RTL zoom's second read costs main a grant, as the sweep plans
     - ``scheduler_bound.sby`` leaves ``zoom_rd1_lost`` a free input, so its bounds cover the mutant. It does not
       model the replay controller, which reads ``rd1_lost`` only through ``gnt1 & rd1_lost``
     - survives, for the same freedom as 22

``make function`` on the working tree of 2026-12-27 00:54 UTC (random starts 34 of 34, then the sign-off's lock,
design, bench, coverage and mutant checks) drew the same 30 and 20 mutants with the same verdicts as a run of the
unchanged tree before the work.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (commit 51b060c)
     - Working tree of 2026-12-27 00:54 UTC
   * - Mutants caught, all modules
     - 28 of 30 (93.3%)
     - 28 of 30 (93.3%), 2 others proved equivalent
   * - Mutants caught, control logic
     - 19 of 20 (95%)
     - 19 of 20 (95%), 2 others proved equivalent
   * - Survivors
     - 22, 30, 111
     - 22, 30, 111
   * - Line coverage
     - 99.4% (1,020 of 1,026)
     - 99.4% (1,020 of 1,026)
   * - Branch coverage
     - 98.5% (455 of 462)
     - 98.5% (455 of 462)

The seven unreached branches are those of release 1.3's table above, less the packer's, which is reached. The
scheduler's assertion bookkeeping now stands at ``hre_scheduler.v:203``.

Nothing here can catch 22 or 111: both change only the cycle in which a word is read, which the interface leaves
free within the pipeline's bounds, and both keep those bounds. 30 changes no output of the controller after a reset
of at least the minimum length, as the proof shows. Mutant 22's delay does
not reach the port because main's oldest read is granted in the next cycle either way and the resampler pops main's
words in order, one a cycle, so every later word is popped in the same cycle as on the frozen RTL. We found this by
reasoning, and the equal ``TIMING`` lines agree with it.

The bench's only change prints one ``TIMING`` line for each trial of the sweep: the cycles from START to the last
column of each window and a hash of every column's cycle. It checks nothing, because the interface fixes none of
it. ``checks/mutant_copy.py`` compares these lines, and the probe's ``PROBE`` lines, with the frozen run's and
fails when the outcome is not the expected one. The comparison failed as it must when a copy of 22 was run with a
difference expected (0 of 16 lines differ, exit 1). The probe reaches inside the block, which the sign-off's bench
may not, so it is bound only in the copy runs. The added print costs no measurable time: all 11 runs took 8.6 s of
CPU time with the sign-off's build of the earlier bench and 7.2 s with the new one, one pass each on a shared
machine.

``make mutant-copies`` after that run, 12.5 minutes:

.. list-table::
   :header-rows: 1

   * - Copy
     - Runs failing
     - Compared with the frozen RTL
     - Result
   * - frozen RTL, with the multiply probe
     - 0 of 11
     -
     - as expected
   * - 22, with the RTL's assertions
     - 1 of 11 (``test=races``, "main second read left waiting on a free port")
     -
     - caught, as expected
   * - 22, without assertions
     - 0 of 11
     - 0 of 16 ``TIMING`` lines differ
     - survives, as expected
   * - 30, without assertions, with the multiply probe
     - 0 of 11
     - 0 of 16 ``TIMING`` and 69 of 72 ``PROBE`` lines differ
     - survives, as expected
   * - 111, without assertions
     - 0 of 11
     - 16 of 16 ``TIMING`` lines differ
     - survives, as expected

``make -j2 formal-scheduler formal-replay`` passed every task. ``scheduler_bound`` took 25 s (frozen 10 s, mutant22
16 s, packer 23 s, reach 24 s, two at a time) and ``replay_reset`` 233 s (mutant30 4 s, reach 232 s). We did not run
the rest of ``make formal``: ``formal-fifo`` still proves release 1.3's mutant 31, whose patch is kept for it alone
because the current draw holds no such mutant, and the proofs of the configuration copies and the request path are
unchanged. ``make ci`` was not run.

Weaknesses that stay:

- The sweep shows mutant 22 only through the RTL's assertion, which the sign-off leaves out. No port-level trace of
  it was found.
- The comparisons rest on one seed of each run, and on the frozen run left in the same build folder by the same
  ``make mutant-copies``.

Release 3.0: the draw on the gated macro clocks
-----------------------------------------------

Release 3.0 adds the SRAM clock gates, their delayed enables and the capture gates to the bank and index slices, so
the sign-off draws afresh. Run fn30 is ``make function`` on a copy of commit 50cf811 (RTL of 0c4e24a, the release's
RTL but for one comment), with the bench locked as release 2.1 left it: ``random-start`` 34 of 34 runs, the bench 16 of
16, and mutants 28 of 30 over all modules (93.3%, bar 85%) and 19 of 20 in control logic (95%, bar 70%), with 2 and 2
proved equivalent by the sign-off. Coverage was 99.4% of lines (1,026 of 1,032) and 98.5% of branches (455 of 462),
with the same seven branches unreached as before. Of the ten mutants in the bank and index slices, nine were caught,
among them the read flag of the capture gate stuck at 0 (106) and the capture valid bit's ``block_n`` inverted (104).

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Reason it survives, and the check that sees it
   * - 22
     - ``block_n & main_rd0_valid`` inverted in the scheduler's ``main_read1``
     - as in release 2.0: main's second read is never granted, a freedom of rule 4, bounded by
       ``scheduler_bound.sby`` task ``mutant22``
   * - 30
     - ``u_replay_main.multiply_count`` never reset
     - as in release 2.0: ``replay_reset.sby`` proves every output equal after a minimum-length reset
   * - 99
     - ``u_bank5.p0_enable_last`` inverted, so bank 5's port 0 gate is enabled by ``p0_enable | ~p0_enable_last``
     - The gate drops the close-out edge after each run of port-0 accesses of bank 5 and passes every edge that
       follows an edge without an access. The macro then keeps its last port-0 flags for one more cycle. That changes
       power, and could change data only where port 1 of bank 5 reads, one cycle after a port-0 write, the row that the
       write took, which the model answers with an unknown word (review finding P1). The locked bench's traffic did
       not make that case on bank 5, and the bench cannot take a new case in this release. The gate proof sees the
       mutant: ``make formal-clocks-mutant99`` applies ``tests/cases/mutants/99.patch`` and ``macro_clock.sby`` fails
       at ``a_clk0`` in 6 s, a part of ``make formal``

Mutant 111 of release 2.0's draw (zoom's second read lost) is no longer drawn; number 111 is now a FIFO read pointer
mutant, which ``test=axi`` caught. Its patch and copy run stay in ``make mutant-copies``.

Release 3.1: the revision field and the close-out edge
------------------------------------------------------

Release 3.1 reads a revision field REV in ID bits 15:8, 0x00 in this release, and gives each clock pin of the index
macro its own gate on port 0's enable (commit a310229). The bench now checks ID field by field and names REV when it
differs. On a copy of the RTL whose ID read value has bit 8 set, ``test=axi`` and ``test=case +case=basic`` both fail
on their first ID read:

.. code-block:: text

   BENCH FAIL: t=331.250 ns core cycle 27: ID reads 4852010a: REV (bits 15:8) is 01, expected 00

Run f31 is the sign-off's lock, design, bench, coverage and mutant checks on commit a2442df (bench of 70e5458), on
eight cores in 6.4 minutes. An earlier run on the RTL of d8815c4, started while the ID check was being edited, drew
the same mutants with the same verdicts in 6.9 minutes. ``make random-start`` on commit a2442df passed 34 of 34 runs
from random register values (four threads, 3.2 minutes).

.. list-table::
   :header-rows: 1

   * - Figure
     - fn30 (release 3.0)
     - f31
   * - Bench items
     - 16 of 16
     - 16 of 16
   * - Line coverage
     - 99.4% (1,026 of 1,032)
     - 99.4% (1,026 of 1,032)
   * - Branch coverage
     - 98.5% (455 of 462)
     - 98.5% (455 of 462)
   * - Mutants caught, all modules
     - 28 of 30 (93.3%), 2 proved equivalent
     - 29 of 30 (96.7%), 2 proved equivalent, 1 set aside
   * - Mutants caught, control logic
     - 19 of 20 (95%), 2 proved equivalent
     - 19 of 20 (95%), 2 proved equivalent
   * - Survivors
     - 22, 30, 99
     - 22, 99

The seven unreached branches are those listed for release 2.1. The sign-off set 30 aside by its own rule this time
and drew another mutant in its place, which was caught. Of the mutants in the bank and index slices, 3, 15, 98, 104,
105 and 106 were caught, among them ``u_index.request_addr[4]`` stuck at 1 (15, by ``test=axi``).

.. code-block:: text

   note: survivor 22 (all): rtl/hre_scheduler.v:74: 'block_n & main_rd0_valid' inverted in 'block_n & main_rd0_valid & main_rd1_valid', in the logic of u_scheduler.main_read1
   note: survivor 99 (control): rtl/hre_bank_ram.v:93: u_bank5.p0_enable_last inverted

22 is unchanged from release 2.0. It never grants main's second read, which rule 4 of the scheduler leaves free, and
its copy runs still show it only through the RTL's assertion.

99 drops the close-out edge of bank 5's port 0. It can change data only where port 1 of bank 5 reads a row at the
edge after port 0 wrote it, since the macro model then still holds port 0's write flag and answers with an unknown
word. We planned a bench case that makes that read on every bank and found that no traffic at the block's ports can
make it:

- Port 0 writes only words that the packer has claimed, in the cycle after the claim or, when parked, one cycle later.
- A read of a record being overwritten is lost, and uses no bank port, when its offset is below the claimed count
  plus two in the cycle before its grant. A word written in the cycle before a read's grant is always below it.
- A record that is not being overwritten lies in a segment that has not been open since its look-up, so nothing
  writes it after the look-up. Its last word is granted no later than the close's index writes, which are served
  ahead of the look-up, and a stream reads only once its look-up has been answered.

A close-out probe bound into every bank slice of the copy runs agrees. In the 11 bench runs on the frozen RTL no bank
had a port-1 read of the row written at the edge before, and the shortest gap from a write of a row to a port-1 read
of it was 108 edges (``test=axi``). On 99's copy every run passes, and bank 5's port 0 takes 10,921 clock edges in
``test=axi`` against 924 on the frozen RTL, since the mutated gate passes every edge after one without an access.

The case therefore runs on the bank slices alone. ``tests/bank_close_out_tb.sv`` instantiates the eight slices and
drives their grants. On every bank and in six trials, port 0 writes a row that held its complement, port 1 reads it in
the next cycle while port 0 is idle, and the word returned three edges after the grant must be the new one. A port-0
read of the row and a port-1 read beside a write of another row follow. The bench prints the trials that each bank
passed and fails unless all eight banks passed every trial. It is not a run of the sign-off's bench. The sign-off
builds only the block's bench, and the netlists are flat, so the gate-level runs cannot take it. ``make
mutant-copies`` runs it on the frozen RTL, which must pass, and on 99's copy, which must fail:

.. code-block:: text

   CLOSE-OUT bank 4: 6 of 6 port-1 reads of the row written at the edge before returned the written word
   CLOSE-OUT bank 5: 0 of 6 port-1 reads of the row written at the edge before returned the written word
   BENCH FAIL: t=1175.000 ns cycle 94: bank 5 read of the row written in the cycle before: port 1 returned e4d0769d, expected the written word 66ddcabc

99 stays a survivor of the sign-off's draw. It is caught by the slice bench and by the gate proof
(``make formal-clocks-mutant99``, not rerun for this release).

``make mutant-copies`` on commit a2442df, four threads, 15.9 minutes:

.. list-table::
   :header-rows: 1

   * - Copy
     - Runs failing
     - Compared with the frozen RTL
     - Result
   * - frozen RTL, with the multiply and close-out probes
     - 0 of 11
     -
     - as expected
   * - frozen RTL, slice bench
     - 0 of 1
     -
     - as expected
   * - 22, with the RTL's assertions
     - 1 of 11 (``test=races``, "main second read left waiting on a free port")
     -
     - caught, as expected
   * - 22, without assertions
     - 0 of 11
     - 0 of 16 ``TIMING`` lines differ
     - survives, as expected
   * - 30, without assertions, with both probes
     - 0 of 11
     - 0 of 16 ``TIMING`` and 69 of 160 ``PROBE`` lines differ
     - survives, as expected
   * - 111, without assertions
     - 0 of 11
     - 16 of 16 ``TIMING`` lines differ
     - survives, as expected
   * - 99, without assertions, with both probes
     - 0 of 11
     - 0 of 16 ``TIMING`` and 11 of 160 ``PROBE`` lines differ (bank 5's port-0 clock edges in every run)
     - survives, as expected
   * - 99, slice bench
     - 1 of 1 (bank 5, 0 of 6 trials)
     -
     - caught, as expected

Weaknesses that stay:

- The close-out case runs on the RTL's bank slices only. The gate-level runs of the netlists never make it, and no
  block-level run can.
- In Verilator a revision bit wired to the tie cell's high output still reads 0, because the kit's model drives that
  output through a pullup, which Verilator resolves to 0 on a bit of a vector (a single-bit net reads 1). The
  RTL runs therefore cannot show a REV set by a metal change. The ID check itself was shown on a copy that sets the
  bit in the register file's read value. The netlist runs were not tried on such a change.
- The interface description still gives ID as 0x4852 in bits 31:16 and TAPS in 7:0, so REV reads there as unused
  bits at 0, which matches this release only.

Release 3.2: the index clearing and the core reset
--------------------------------------------------

Release 3.2 changes the write packer (commit a4a86bd): a clearing runs to its end when RUN falls during it, and the
release of core_rst_n starts one. The bench gains ``test=entries`` (the three cases of the change and a restart of
the clearing), and its reset tests check the clearing after each core reset. The sign-off's draw on this RTL, in
signoff-31, caught 28 of 30 mutants over all modules (93.3%, 2 proved equivalent) and 18 of 20 in control logic
(90%), with coverage at 99.4% of lines (1,023 of 1,029) and 98.5% of branches (454 of 461). The four survivors are
mutations that earlier draws held too, and none is in the packer:

.. code-block:: text

   note: survivor 22 (all): rtl/hre_scheduler.v:74: 'block_n & main_rd0_valid' inverted in 'block_n & main_rd0_valid & main_rd1_valid', in the logic of u_scheduler.main_read1
   note: survivor 29 (all): rtl/hre_replay.v:200: u_replay_main.multiply_count is never reset
   note: survivor 99 (control): rtl/hre_bank_ram.v:93: u_bank5.p0_enable_last inverted
   note: survivor 111 (control): rtl/hre_replay.v:596: u_replay_zoom.slot0_lost inverted in 'slot1_lost | slot0_lost', in the logic of u_replay_zoom.rd1_lost

- 22 and 111 withhold a second read while the oldest waits, as described for 18, 22 and 111 above; rule 4 leaves
  that free and no data changes.
- 29 is the multiply count without its reset, release 1.3's 30, which every START loads before use;
  ``replay_reset.sby`` proves that it changes no output (``make formal-replay``, passing in signoff-31).
- 99 is release 3.1's survivor, caught by the slice bench and the gate proof (``make formal-clocks-mutant99``,
  failing on it as it must in signoff-31). ``make mutant-copies`` was not rerun for this release.

Resets from random register values
----------------------------------

From random register values (``+verilator+rand+reset+2``), ``test=resets`` failed in one of 24 seeds at commit
5471218 (seed 12: DROPS read 0xd6 after the first reset, and the first record missed six words). A probe bound into
the bench printed the reset synchroniser of the acquisition side (``u_acq_ptr_reset``), its output, the drop
counter's clock gate and the counter at the first acq_clk edges of seed 12:

.. code-block:: text

   PROBE acq edge 1 t=16.347 core_rst_n=0 sync_stage=000 acq_ptr_reset_n=0 drop_gate_enable=0 drop_gated_clk_edges=0 drop_gray=bd
   PROBE acq edge 8 t=107.493 core_rst_n=0 sync_stage=000 acq_ptr_reset_n=0 drop_gate_enable=0 drop_gated_clk_edges=0 drop_gray=bd
   PROBE acq_ptr_reset_n rises t=185.618 after 0 falling edges, drop_gray=bd drop_count=00

The synchroniser started at 000, so its output was low from time 0 and never fell. ``drop_gray`` is cleared by
``negedge wr_reset_n`` or on an edge of its gated clock, and the gate stayed closed, so it kept its start value. Gray
0xbd is binary 0xd6, the value that DROPS read. The write pointer behind its own gate kept its value in the same way,
which cost the six words. In a seed where the synchroniser started with a 1 in it, the output fell and the counter
cleared.

We changed the design rather than the start state (commit 7ab8bd1): every clock gate in front of registers with a
reset now also opens while that reset is asserted, so the registers clear on clock edges as well as by the level of
their asynchronous clear (plan, section Resets). The netlist's flip-flops clear on the level, so the change adds
nothing that the hardware needed, but no register depends any longer on a falling reset edge that a simulation may
not see.

.. list-table::
   :header-rows: 1

   * - Run
     - Design
     - Result
   * - ``test=resets``, 24 seeds from random values
     - RTL of 5471218 with the gated assertions of b22945d
     - 23 of 24 pass, seed 12 fails as above (this is also the failing input of the random-start check)
   * - the same
     - RTL of b22945d
     - 24 of 24 pass
   * - ``make random-start``: every run from random values and ``test=resets`` from 24 seeds
     - RTL of 1dac19b
     - 34 of 34 runs pass
   * - ``test=resets``, 24 seeds from random values, the sign-off's netlist bench of signoff-5
     - synthesized netlist of the RTL before the fix
     - 24 of 24 pass, since its flip-flop models apply the asynchronous clear at power-on
   * - ``test=resets``, 24 seeds from random values, the sign-off's netlist bench of signoff-9
     - synthesized and routed netlists of 0e8ca31 (RTL of b22945d)
     - 24 of 24 pass on each
   * - ``test=resets``, 24 seeds, the kit's cell models in Verilator
     - synthesized netlist of 5471218 (``make synth`` in a copy)
     - 0 of 24: AXI reads are never accepted, from the first access on

The last run does not simulate the netlist correctly, so we draw no conclusion from it. The likely cause is the
kit's latch-based clock gate model under Verilator, whose flops take the latch's new value on the opening edge. The
gate-level runs of the sign-off and the four-state run of the placed netlist remain the netlist checks. The 24 random
starts on the netlists of signoff-9 ran the sign-off's compiled netlist bench by hand with ``+verilator+rand+reset+2``
and seeds 1 to 24; no make target repeats them.

``make function`` now runs ``random-start`` (``checks/bench_runs.py``) before the sign-off's checks, whose bench starts
every run from zeros.

Assertions before reset
-----------------------

Started from random values, the return path's assertions fired at 6 ns, because the synchronised reset that gated
them started from any value too and could read high during the synchroniser's first edges, and even fall and rise
again. The assertions of the scheduler and of the return path now start only after their domain's synchronised reset
has been low for three edges in a row, and are off while it is low (commit b22945d). The sign-off's design and bench
checks pass with them.

Two-stream order
----------------

The bench's order check after each minimum-length reset assumed that both replay controllers take the same time
from START to the first column. A probe bound into the bench measured 16 core cycles from the cycle in which a
controller takes the START command to its first read, for both streams, in every window of the workload, records,
overwrite, races and resets runs (860 starts). The time is set by the controller's 12-step multiplication, as long as
the look-up is granted within four cycles. The interface description now states this start time and its condition,
and that the order between the windows is free where the condition does not hold. The check in ``test=resets`` is
made under exactly that condition: one START write for two equal windows, recording stopped and ras_ready high.

Port figures and activity
-------------------------

``test=workload`` prints the figures of its measured interval as ``PORTS`` lines, all taken at the ports: the replay
rate from the columns at the raster port times their steps, the FIFO's peak from FIFO_PEAK, the backpressure from
ras_valid and ras_ready (and RAS_STALLS), and the words from WORD_COUNT and DROPS. At commit 1dac19b:

.. code-block:: text

   PORTS interval: 17664 core cycles, sink ready at random in 85% of cycles
   PORTS replay rate: 1.856 words per core cycle (main 0.944, zoom 0.912), from 8319 columns at the raster port times their steps
   PORTS FIFO peak occupancy: 1 of 16 words (FIFO_PEAK over AXI)
   PORTS raster backpressure: ras_valid high and ras_ready low in 1458 of 17664 cycles (0.083), ras_valid high in 0.553, RAS_STALLS 1459
   PORTS acquisition: 20000 words sent, 20000 recorded (WORD_COUNT), DROPS 0

``make activity`` runs the workload from zeros and writes its switching activity of the whole block to
``build/checks/activity/workload.saif``. The bench itself writes no file, since the sign-off forbids it, so the
dump comes from ``tests/activity_dump.sv``, bound into the bench only in that build. The sign-off's power check makes
its own activity from the run named ``test=workload``.
