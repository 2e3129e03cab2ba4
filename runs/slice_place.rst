Placed runs of the slice
========================

Each run went from synthesis through the floorplan, pin, macro, power grid and placement
stages (``make slice-place``) on six threads. Timing is OpenSTA in the flow's session
with both corners loaded, ideal clocks, placement parasitics and the mission-mode
constraints. No run built a clock tree, repaired hold or routed. The run table holds the
figures of every run.

Outline (runs 1 and 2)
----------------------

Run 1 placed the first full slice RTL (queue depth 16, 10,149 cells) in the planned
outline of 155.088 x 82.08 um with a 51.84 x 20.52 um notch. Utilization came to 43.3%,
below the band of 48 to 56%. Setup missed by 1.3 ps at SS on the paths from
``lane_st_valid``, and six buffer inputs on the section's request row and data nets broke
the 320 ps slew limit after detailed placement.

The outline shrank to 139.968 x 75.6 um for 52%, and repair got 10% slew and
capacitance margins. Run 2 met setup by 21.4 ps at SS at 52.2%, with no overflow (M2 to
M4 at 30 to 37%, M5 at 8%). Its CI checks found two supply faults, both fixed in the
flow:

- The VSS rail along the notch's edge was missing, since that edge fell on a row boundary
  at the edge of the core. The core now keeps the same margin from the notch as from the
  die's edges.
- 1,896 supply pins of cells added in placement were on no net. Placement now ends with
  ``global_connect``.

SRAM derates and held port buffers (runs 3 and 4)
-------------------------------------------------

Sign-off's early run failed the 5% derate on the SRAMs, which have a typical view only,
so both modes derate them by 10% from run 3 on. No critical path passes a macro, and the
figures did not move.

The section's request row and valid registers sat in the empty rows below the notch, 90
um from the macros and from the section pins, and the spine input pins carried up to
27 fF of wire. Run 4 held the port buffers at BUFx2. The pin capacitance stayed where it
was, because the wire from the pin to a far buffer made it, and repair later stopped
(``RSZ-3006``) in front of a held output buffer. The change was taken out again.

Queue depth 24 and buffers at their pins (runs 5 to 7)
------------------------------------------------------

Run 5 took the RTL at a queue depth of 24 (12,941 cells, 4,766 flops) into an outline of
139.968 x 86.4 um with a 46.656 x 21.6 um notch, for 51.5%. The section's 174 registers
and clock gates are set in 20 rows south of the macros at the spine edge and held there
through global placement. A fence in their place made the timing-driven placer diverge
(``GPL-0305``, then ``GPL-0307``) in two runs, which placed nothing. Setup met by 1.9 ps
at SS, the section request inputs gained 132 ps, and the port read return pins carried
up to 19 fF of wire.

From run 6 on, each port's buffer moves after global placement to the row point nearest
its pin, and the scan inputs get buffers of their own. Pin capacitance fell to 6 fF at
most (the section pins beside the macro band) and 0.8 fF at the median. Setup met by
9.8 ps at SS, hold at FF before the tree read +0.1 ps, and the floorplan check passed
every item but the length of the scan chains.

Run 7 halved the pitch of the M5 straps to 2.7 um. A static drop analysis in the flow's
session (``analyze_power_grid`` at SS, fed over the M5 straps, every input toggling at
20% and no clock tree, 35 mW in all) had read 0.61% on VDD and 0.65% on VSS against the
slice's 0.5%, worst midway between straps in the dense port logic. With the new straps
it reads 0.29% and 0.31%, and timing and congestion did not move (M5 at 7%).

.. image:: slice_place.png

Lane inputs registered, six scan chains (run 8)
-----------------------------------------------

In runs 6 and 7, 29 of the 30 worst endpoints at SS were reached from ``lane_st_valid``.
It passed seven levels of logic to the store queue's counters, the command queue's
``first_data_held`` and the store queue's clock gate enables, after the 391 ps that its
budget leaves outside the slice:

.. code-block:: none

   Startpoint: lane_st_valid (input port clocked by clk)
   Endpoint: u_port.u_store_queue.filled[4]$_SDFF_PP0_
                           391.00  391.00 v input external delay
     2   11.49   57.66   42.20  435.81 v input66/Y (BUFx2_ASAP7_75t_L)
     1    0.79   15.34   56.38  724.55 v _20184_/Y (XNOR2x2_ASAP7_75t_R)
                                   765.67   data required time
                                     9.84   slack (MET)

Run 8 takes ``lane_st_valid``, ``lane_st_data`` and ``lane_ld_credit`` straight into
registers and fills the store queue from the copies one edge later. At a queue depth of
24, four scan chains held 1,191 or 1,192 flops each against the specification's 1,000, so
the slice now has six scan inputs. The outline is unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - run 7
     - run 8
   * - WNS SS / FF (ps)
     - 9.8 / 191.4
     - 97.7 / 256.4
   * - worst slack from a lane input at SS (ps)
     - 9.8
     - 320.5
   * - hold at FF before repair (ps)
     - 0.1
     - 0.3
   * - cells / scan flops
     - 13,061 / 4,766
     - 13,281 / 4,833
   * - standard cells with taps (um2)
     - 2,661
     - 2,693
   * - utilization
     - 51.6%
     - 51.9%
   * - scan chains
     - 4 of 1,191 or 1,192
     - 6 of 805 or 806

The worst path now runs from the port read return ``spine_prd_valid`` (244 ps outside)
through the delivery count to ``u_port.delivered[4]``, with 97.7 ps of slack.

Not checked
-----------

- Global-route overflow was not recorded for runs 1, 4 and 8.
- Eight placement buffers broke the maximum slew at SS in run 8 and were not looked at.
- The drop figures of run 7 come from the flow's session with an assumed toggle rate.
  Sign-off's drop check was not run on any placed run.
