Synthesis of the top
====================

``make top-synth`` runs the ORFS synthesis of ``vlsu`` with the slang frontend, the
slice as a black box from its slow Liberty view, the slow corner (``CORNER = WC``),
LVT, RVT and SLVT cells with LVT first, no adder map and ``SYNTH_ARGS = -noabc``, and
DFFHQx4 barred so that every flop maps to a DFFHQN, which has a scan twin.

First count
-----------

The first synthesis of the full top RTL, with the slice's six scan chains and the top's
own chains on ``scan_in[51:48]``, gave these figures. The plan expected about 17,000
cells.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - standard cells
     - 16,102
   * - flops (DFFHQNx1, all swapped to SDFHx1 at the floorplan)
     - 3,471
   * - clock gates (ICGx1_ASAP7_75t_R)
     - 32
   * - standard cell area before the scan swap
     - 2,239 um2
   * - standard cell area after the scan swap
     - 2,492 um2
   * - slice instances
     - 8

Each station is 1,149 cells, of which its two 64-bit selects are 368 each, and the front
end is 1,016. Sign-off counts 16,007 standard cells in the synthesis of run 10.

Hierarchy
---------

``SYNTH_HIERARCHICAL = 1`` with ``SYNTH_MINIMUM_KEEP_SIZE = 500`` keeps the eight
stations, the front end and the two data selects of each station as modules, so that
placement finds each station's and the front end's cells by name. At the platform's
threshold of 1,000 the front end (about 900 cells then) was flattened into the top, and
its logic cells lost their names.
