Mutants and testbench weaknesses
================================

The first whole mutant runs caught 25 of 30 drawn mutants (83.3%, bar 85%) and 18 of 20 in control logic. We read
each survivor against the plan, probed the runs, and added a check where the plan fixes a behaviour at the ports.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Outcome
   * - 21
     - ``hre_scheduler.v:124``, ``zoom1_port0`` stuck at 0
     - equivalent: a SAT proof on the scheduler showed ``zoom1_port0`` and ``main1_port0`` constant 0 from any state,
       and the sign-off's own proof agreed once it finished within its time (signoff-4), so it drew a replacement
   * - 22
     - ``hre_replay.v:239``, main's ``setup_count[1]`` stuck at 1
     - caught by ``test=resets``: each minimum-length reset round now starts both streams on one window, and the
       raster port must alternate from main, since main's look-up and reads are served first
   * - 18
     - ``hre_scheduler.v:73``, main's second read while its oldest is blocked
     - survives: no run reaches a blocked main read (a probe counted none), and the reorder buffer gives the
       resampler the same words on the same edges either way; not simulated in the blocked case
   * - 25
     - ``hre_replay.v:200``, ``multiply_count`` never reset
     - survives: the count is at most 12 and runs down during the 8-cycle minimum reset and the cycles before the
       first START, which reloads it; only a reset shorter than the minimum could show it
   * - 29
     - ``hre_write_packer.v:80``, the FIFO pops in the cycle before a core reset takes hold
     - survives: the core reset clears all that the extra pop changes, and the FIFO's contents are lost on that
       reset by the plan

For 18, 25 and 29 every run's raster output and log were compared cycle by cycle with and without the mutant, and
were identical in all 11 runs. The control survivors 106 and 110 were not examined further. With the new check the
mutant check caught 27 of 30 and 18 of 20 in a run of the function checks; the figures of record are those of the whole sign-off
run in the table of runs.

Weaknesses
----------

- Started from random or all-ones register values (``+verilator+rand+reset+2`` or ``+1``), the plain RTL fails the
  return path's assertions at 6 ns, before reset has acted. The sign-off's bench runs start from zeros and do not
  see this. The assertions are not gated by reset.
- From random values, ``test=resets`` fails in 1 to 3 of 24 starts (for example DROPS reads 0xd6 after the first
  reset). The acquisition-side reset synchroniser can start at 0, so the simulator never sees a falling edge on its
  output and never applies the asynchronous clear to registers whose gated clock is stopped, while the hardware
  clears on the level. We read this as a simulation effect, not a design fault; it was not checked on netlists
  beyond the sign-off's gate-level runs, which pass.
- The bench's two-stream order check assumes that both replay controllers take the same time from START to the
  first column for equal settings. They are one unit instantiated twice, and the plan gives no start latency.
