Placed runs of the top
======================

Each run went from synthesis through the floorplan, slice, pin, power grid and placement
stages (``make top-place``) on four threads. Timing is OpenSTA in the flow's session with
both corners loaded, ideal clocks and placement parasitics, under the mission-mode
constraints with ``scan_en`` left free. The report stage routes globally on M2 to M7 with
ten congestion rounds, for the overflow and for a second timing reading. The slice's own
views came late, so runs 1 and 2 used stand-in views (a register on every slice port, in
the slice's outline of the time, with its pins grouped as the slice's plan groups them).
Run 3 used the slice's placed views with two stand-in scan pins, and runs 4 and 5 its
placed views. The run table holds the figures of every run.

Spine width (runs 1 and 2)
--------------------------

Run 1 had a die of 334.8 x 319.68 um with slices of 139.968 x 75.6 um and a spine of
40.176 um. Its global route did not converge. It had done 16 of its 50 congestion rounds
in 35 minutes when it was stopped, and after two rounds 6,895 gcell edges were over
capacity, with a total overflow of 11,547 (9,815 vertical). All of it lay in the spine,
most at the junctions between the rows of stations.

Every source station broadcasts 98 wires and every destination station 86, so 1,472 wires
run the length of the spine and cross every junction, against about 1,860 usable
vertical tracks on M3, M5 and M7 in 40 um. The spine is 60 um wide from run 2 on. The die
stays within the planned 365 um width, since the slice came out 15 um narrower than
planned.

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 2
   * - spine
     - 40.176 um
     - 60 um
   * - die
     - 334.8 x 319.68 um
     - 354.672 x 362.88 um
   * - overflow
     - 11,547 after two rounds, stopped
     - 102
   * - setup WNS SS, placement estimate
     - +3.4 ps
     - +6.6 ps

Run 2's legalisation first failed (``DPL-0036``) on tie cells and buffers that the placer
and repair left over a slice's edge or inside a station's fence, which cells without a
region may not enter. Such cells now join the region they lie in or beside. With
global-route parasitics its setup read -51.5 ps, on station 0's read data to station 2,
whose route ran 2.4 times the wire that the placement estimate assumed.

Port buffers on their pins (runs 3 to 5)
----------------------------------------

Run 3 failed legalisation again on cells in the 2 um rowless halo between a slice and the
regions, and the regions now reach the slices' edges. Its worst paths were the lane
inputs, with 27 ps of port buffer and wire against the slice's own 365 ps setup at its
pin.

Run 4 had no overflow (M2 to M5 at 21 to 37%, M6 and M7 at 5 to 6%). Its worst paths ran
from the scan pins on the south edge to slices 3 and 7 at the north end, where a port
drove up to 15 fF of wire because its buffer stood 20 um away or repair had removed it.
From run 5 on, each port buffer moves onto the row point nearest its pin and is kept
through repair.

Run 5 met setup by 77.9 ps at SS and 199.6 ps at FF, and by 82.1 and 243.6 ps with
global-route parasitics. Hold before the tree read 21.5 ps at SS and 5.5 ps at FF, on the
scan chains' first flops and the reset's sampling register, both fed from ports with no
minimum delay. The 3,471 scan flops form four chains of 867 or 868 flops, each with both
ends at the south edge. A supply check at the end of placement found 2,620 supply pins on
no net, those of the port buffers, since ``global_connect`` passes over cells held with
dont_touch. They are now connected before they are held, and both nets pass
``check_power_grid``.

The ten worst setup paths at SS all run about 300 um between a scan pin on the south edge
and slice 3 or 7, as the floorplan puts the scan pins at the south. The worst
register-to-register path, with 138 ps of slack, crosses the spine from station 0's
conflict-free request bit to station 7's section request register, where one registered
bit selects a whole request of about 84 bits:

.. code-block:: none

   Startpoint: u_station0/src_direct[7]$_SDFF_PP0_
   Endpoint: u_station7/spine_sreq_row[5]$_DFF_P_
       22   16.7   95.9   54.6  374.6 ^ u_station7/_0903_/Y (OR2x2_ASAP7_75t_SL)
       61   39.5  169.9  102.7  477.3 ^ u_station7/place10705/Y (BUFx3_ASAP7_75t_L)
                   53.5    2.1  613.2 ^ u_station7/spine_sreq_row[5]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                138.4   slack (MET)

The placed top of run 5 (slices grey, flops red, other logic blue, buffers green) is
below. The station fences hold 13 to 17% of their area in cells, since the spine's width
is set by its wires, and the repair buffers of the spine's long wires line the open
strip down its middle.

.. image:: top_place.png

Placement and the fences
------------------------

With any region in the design, this OpenROAD build runs no timing-driven iteration in
global placement (no ``GPL-0100``), so the fenced placement is driven by wire length and
timing is left to repair. In a trial without fences on an early floorplan, timing-driven
placement pulled the stations toward the middle of the spine. Only 25 to 75% of a
station's cells stayed beside its slice, and station 0's centre sat about 38 um above
slice 0's top edge, so the fences are kept. The placer also adds every placement blockage
to the fixed area of every region (6,365 um2 in each region of about 1,000 um2) and then
diverges (``GPL-0305``). The channel blockages cover no rows, so global placement lifts
them and restores them before legalisation.

Not checked
-----------

No placed run built a clock tree, repaired hold or routed in detail.
