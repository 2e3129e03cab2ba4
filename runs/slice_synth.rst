Slice synthesis cell counts
===========================

Synthesis runs through ORFS on ASAP7 with the slang front end, the SS libraries
(``CORNER = WC``), LVT first then RVT and SLVT, no adder map, ``SYNTH_ARGS = -noabc``
with ABC's speed script, flat, and ``DFFHQx4`` barred so that every flop maps to a
``DFFHQN``. The counts are Yosys's, before scan, port buffers and repair, and include the
four SRAMs. The area leaves the SRAMs out. Command: ``make slice-synth``.

.. list-table::
   :header-rows: 1

   * - RTL
     - queue depth
     - cells
     - flops
     - clock gates
     - standard cell area (um2)
     - LVT / RVT / SLVT cells
   * - first full slice RTL, f4d6390
     - 16
     - 10,149
     - 3,486
     - 36
     - 1,708
     - 3,599 / 5,274 / 1,272
   * - port RTL 8b39a36
     - 16
     - 10,151
     - 3,486
     - 36
     - 1,707
     - 3,611 / 5,316 / 1,220
   * - queue depth set in 72e25e4 (runs 5 to 7)
     - 24
     - 12,941
     - 4,766
     - 52
     - 2,253
     - 4,853 / 6,502 / 1,582
   * - lane inputs registered (run 8 and the first routed run)
     - 24
     - 13,172
     - 4,833
     - not recorded
     - 2,281
     - not recorded
   * - store queue memories not widened (the second run)
     - 24
     - 13,196
     - 4,833
     - 52
     - 2,283
     - 4,944 / 6,529 / 1,719

The plan expected about 22,000 cells. The first synthesis gave 10,149 at a depth of 16,
and the depth of 24, the largest that the plan allows, gives 12,941. Sign-off counts
13,192 standard cells in the second run's synthesis, the table's 13,196 without the
SRAMs.

At a depth of 24 the slice holds 4,766 flops, and later 4,833. On the four scan inputs
that the interface first gave a slice, each chain would hold 1,191 or 1,192 flops, above
the 1,000 that the specification's section Scan allows, so the slice has six scan
inputs from run 8 on (the record of the slice's placed runs).
