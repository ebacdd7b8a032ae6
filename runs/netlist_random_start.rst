Netlist reset test from a random start
======================================

The reset test (``test=resets``) runs on the synthesized and the routed netlist from 24 start states, in the
simulator's four-state mode with the kit's cell models (``make random-start-synth`` and ``make random-start-routed``,
both in ``make signoff``). Until release 1.2 every flop and latch started at random, but the SRAM models started
unknown, and the bench reads registers and outputs as two-state values, in which an unknown bit reads as 0. A netlist
whose drop count had lost its clear still passed 2 of 24 seeds in that form.

Change
------

- The SRAM models fill their arrays and port registers from the simulator's seed when ``RANDOM_START`` is defined,
  which only these runs do. The port's write flag starts low, because the model answers a read beside a write of
  its own row with an unknown word.
- ``checks/unknown_bit_monitor.v`` is bound into these runs as a second top. From the fourth edge of core_clk and
  axi_clk after time 0 (the bench holds core_rst_n low from time 0, and the ports are defined from the third edge),
  it fails the run on an unknown or floating bit in ras_valid, the AXI ready, valid and irq outputs, in ras_data and
  its flags while ras_valid is high, in the write response while axi_bvalid is high, and in the read data and
  response while axi_rvalid is high. Every register that the bench reads passes through that check.
- Each log starts with ``SEED N``, and the probe's start line now also holds a byte of bank 0 and one of the index
  macro, so the check that start values hold no unknown bit and differ between seeds covers the SRAM contents too.
  A seed passes only with the bench's BENCH PASS, the seed line and the monitor's final count of zero unknown bits
  over a non-zero number of edges.
- ``make random-start-fault`` copies the synthesized netlist with the clear of one drop-count flop removed
  (``checks/remove_reset.py`` swaps ``u_fifo.drop_gray[0]`` for the same flop without RESET_B), runs the same test
  and passes only when some seed fails after all 24 have run. ``make signoff`` runs it after the two netlists.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Result
   * - ``make random-start-synth``
     - synthesized netlist of signoff-16 (RTL of 5ed8f2e)
     - 24 of 24 seeds pass, 24 different start values, 0 unknown bits over 78,354 core edges in each seed, 32 s on 3
       threads
   * - ``make random-start-routed``
     - routed netlist of signoff-16
     - 24 of 24 seeds pass, 0 unknown bits, 37 s on 3 threads
   * - ``make random-start-fault``
     - synthesized netlist of signoff-16 without the clear of ``u_fifo.drop_gray[0]``
     - 0 of 24 seeds pass: DROPS reads 0x01 after the first acq_rst_n round in every seed, so the target passes
   * - by hand, one seed, flops starting unknown
     - the same faulty netlist
     - fails with the same DROPS value: the flop's clock gate is open during the reset and its next state is a
       defined 1, so the flop does not stay unknown
   * - by hand, seed 3
     - synthesized netlist with the Q pin of ``u_regfile.rdata[0]`` left unconnected
     - fails on the monitor: ``BENCH FAIL t=343.750 ns: axi_rdata[0] is z after reset``, 23,052 unknown bits after
       reset, exit 1

The runs by hand show the monitor failing on a floating bit once. A netlist from a correct design cannot hold an
unknown bit after reset in these runs, since every flop, latch and SRAM word starts at 0 or 1, so the monitor's
part in a pass is to show that no undriven or contended net reaches an output.

The four-state run of ``make four-state`` and ``make four-state-routed``, which starts every flop, latch and SRAM word
unknown and checks that no control output is unknown after reset, is unchanged.

signoff-17, a clean ``make signoff`` of commit 2b1049d in a clone, repeated all three on its own netlists: 24 of 24 on
each netlist and 0 of 24 on the faulty copy.
signoff-18 and signoff-19, the clean sign-offs of release 1.3 with its new reset cases, did the same with 0 unknown
bits over 95,696 core edges in every seed.
