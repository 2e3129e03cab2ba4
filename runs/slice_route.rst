Routed runs of the slice
========================

The slice went from its placed database through the clock tree, global route with
repair, detailed route, fill and the final views (``make slice-final``), with six
threads. Timing in the flow is OpenSTA with both corners loaded; the final figures use
the extracted SPEF. Each run below changed one thing that the one before it showed.

Run 1: the first tree
---------------------

The stock tree with the SRAM clock pins hung on the nearest leaf of the register tree.

- One clock gate (store queue entry 23) lost its clock in the tree builder, so 64
  registers had no clock. The stage now checks every clock pin after the tree, and a
  dropped gate rejoins the gates' tree at its nearest buffer (``FLW-0002``).
- One SRAM was hung on a gated branch, which would stop its clock whenever that gate
  was off. Only buffers of the ungated tree are taps now.
- Hold repair stopped at its buffer limit after 4,599 buffers (``RSZ-0060``).

Run 2: why hold needed thousands of buffers
-------------------------------------------

Of the 4,244 endpoints within 16 ps of a hold miss at FF, 3,687 were scan inputs. The
chains, stitched by location at placement, passed between clock leaves at almost every
flop, so each shift path saw the full skew between two branches with no common path
to credit. The 50 ps input hold of the SRAMs and the port inputs made the rest.

- The chains are now reordered after the tree, each visiting its flops one clock leaf
  at a time (``scan_order.tcl``; 122 to 240 leaf changes a chain). Hold endpoints fell
  from 4,101 to 1,288 and hold buffers from 4,041 to 1,196.

Run 3: the budgets' reference register
--------------------------------------

Setup at SS fell to -133.9 ps after hold repair. The port inputs missed hold by up to
100 ps: the SDC picks the register nearest the mean clock arrival as the ports'
reference when it is read, and it was read before any wire was estimated, so it chose
a register 50 ps early. Hold repair then padded every input, and the lane-side clock
gate enables lost their setup. Every stage now estimates or extracts the wires before
it reads the SDC after the tree, and reads the wires again after it.

Run 4: the SRAMs' own clock buffers
-----------------------------------

With the reference right, the input hold misses stayed at 90 ps on half of the
registers. The SRAM clock pins had been connected straight to tree nets, two of them
one level below the root, with 70 um of wire each. That load delayed half the tree by
80 ps. Each SRAM now has a BUFx6f of its own at a tree buffer whose output, with about
35 ps for the new buffer, arrives nearest to 60 ps before the registers' mean.

After the tree (placement estimates, ``cts.log``):

.. code-block:: text

   register clock mean 297.6 ps at SS over 4833 flops (0 without an arrival), SRAM target 237.6 ps
   [INFO RSZ-0032] Inserted 1041 hold buffers.
   Design area 5836 um^2 50% utilization.
   slow: setup 39.5 tns 0.0 hold 7.3
   fast: setup 260.1 tns 0.0 hold 4.0

Global route on M2 to M5 had no overflow (M2 39%, M3 36%, M4 40%, M5 10%). Its
parasitics showed 76 slew misses on long data nets into the clock gates' enables and
the SRAMs, and setup at -159.7 ps; repair at global route inserted 131 buffers and 91
hold buffers:

.. code-block:: text

   slow: setup -159.7 tns -2476.3 hold -11.1
   fast: setup 224.7 tns 0.0 hold -14.2
   [INFO RSZ-0038] Inserted 131 buffers in 74 nets.
   [INFO RSZ-0032] Inserted 91 hold buffers.
   slow: setup 12.9 tns 0.0 hold 8.4
   fast: setup 254.1 tns 0.0 hold 6.3

Detailed route converged in nine passes (10,345, 2,037, 1,699, 106, 31, 16, 1, 1, 0
violations) to 167,295 um of wire (M2 38,098, M3 59,524, M4 56,931, M5 12,740) and
221,900 vias, in about 35 minutes.

Run 5: the final views
----------------------

The final stage fills every row with fillers and decaps of all three thresholds (24,093
cells), writes the database, DEF, netlist and GDS, and times the extracted SPEF:

.. code-block:: text

   slow: setup 6.8 tns 0.0 hold 0.9
   fast: setup 251.3 tns 0.0 hold 4.1

Two faults were found here and fixed before the views were written again:

- Extraction alone does not reach the timer. The first final report and the first
  timing views timed bare wires (a 90 um net showed 20 ps of slew, sign-off read
  400 ps). The SPEF is now written and read, before and after the SDC.
- The scan port buffers carried bare brackets in their names (``scan_out[2]_buffer``),
  which sign-off's SPEF reader took for bus indices, leaving 24 nets without
  parasitics. The final stage renames them.

Open after this run: seven pins over the 320 ps slew limit at SS, on the SRAM write-data
nets (worst ``place1771/A``, 399.7 ps), which repair at global route passed on its
estimate. They need a repair on the extracted wires of the routed database, which is
not written yet.

The routed slice, routing metals only:

.. image:: slice_route.png

Slew repair on the routed slice: a first attempt
------------------------------------------------

A repair on the extracted wires of ``5_route.odb`` (its SPEF read before and after the
SDC) found 19 pins over the limit with a 10% margin, inserted 20 buffers in 18 nets and
resized 4 cells, and left 43 nets to route again. The detailed route saw 881,765
violations at the end of its first pass and was stopped. The cause is the extraction in
the same session: it rewrites every routed wire and drops the router's patches, so the
router met altered wires on every net (the record of the slew repair trials). The final
views stand without the repair, and the seven slew misses stay in the pending list.
