Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (mm2)
     - Record
   * - synth-taps
     - df3ac23
     - synthesis at TAPS 6, 8, 10
     - estimate met
     - 0
     -
     -
     -
     - 0.255 (TAPS 8)
     - synthesis_taps.rst
   * - place-1
     - 08155fd (TAPS 8)
     - global and detailed placement
     - +0.176 (ss)
     - 0
     - +0.132 (ff)
     - 29,992
     -
     - 0.351 after scan and repair
     - placement_first.rst
