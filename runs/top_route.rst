Routed runs of the top
======================

Runs 6 to 10 took the top from placement through the clock tree, global route, detailed
route and final stage. Timing is OpenSTA in the flow's session with both corners loaded,
under the mission-mode constraints with ``scan_en`` free, 25 ps of setup and 8 ps of hold
uncertainty and 5% derates. The run table holds the figures of every stage.

Run 6: the first clock tree
---------------------------

Run 6 placed again for a new power grid and the slice's placed views, which were copied
into the top's build folder so that the run saw one set throughout. The first attempt
stopped in repair (``RSZ-3006``), since the resizer would buffer the wire into a port
buffer held with dont_touch. Each port's stub from its pin to its buffer is now held
instead, which keeps the buffer and its short pin wire and leaves the buffer free to be
sized.

The grid of this run alternates VDD and VSS straps at half their pitch on M8 (10.8 um)
and M9 (21.6 um), so that a pad on one strap clears the other net by more than 10 um.
Each M9 strap carries a bump pad in two rows for each slice row, 64 pads on each net.
M9 allows no shape over 4 um wide, so a pad is a 10 um square of three 1.6 um bars each
way. The vias from M6 to M7 are cut at a pitch of 0.34 by 0.08 um, at which they keep
the deck's cut spacing. Sign-off feeds the grid at three points on the strap under each
pad, which ``flow/top/power_sources.py`` writes into the top's sign-off configuration
from the grid stage's pad list.

The tree is built by the flow's own stage:

.. list-table::
   :header-rows: 1

   * - level
     - cell
     - place
   * - root
     - BUFx12f
     - open strip down the spine's middle, just north of the front end
   * - repeater
     - BUFx12f
     - centreline, halfway to the spine's middle
   * - centre
     - BUFx12f
     - centreline, midway between the taps of rows 1 and 2
   * - branch (2)
     - BUFx12f
     - centreline, midway between the taps of rows 0 and 1, and of rows 2 and 3
   * - tap (4)
     - BUFx12f
     - centreline, at the height of the slices' clk pins
   * - slice buffer (8)
     - BUFx24 (BUFx12f for a clk pin under 100 fF)
     - at the slice's clk pin
   * - station root (8), front end root
     - BUFx12f and a pad chain
     - at the tap, at tap 0 for the front end
   * - leaf trees (41)
     - ``clock_tree_synthesis``, BUFx4f to BUFx12f
     - under each station's and the front end's free registers and each clock gate

Every tap is two buffers and 136 um of centreline from the centre. A station root drives
the station's four clock gates and one buffer for its free registers, so that gated and
free registers lie one cell below the root alike. Chains of BUFx4f then pad each
station's groups to the latest of them, and the station roots, the front end root and
the slice buffers to one target. That target is the latest of the stations and of each
slice's clk pin plus the insertion delay that the slice's slow view states, midway
between its min and max clock tree paths.

.. code-block:: none

   FLW-0963 Clock trunk of 9 buffers, 41 leaf nets.
   FLW-0964 Slice insertion delay in its view: 109.7 ps
   FLW-0965 Registers of stations, front end and slices brought to 693.5 ps with 151 buffers.

The tree brought the top's 3,471 registers to a mean of 698.2 ps at SS with 20.4 ps of
skew, and the slices' registers, taken as the clk pin plus 109.7 ps, to 724.9 ps. The
placed view gives the slice's clk pin 843 fF (967 fF fast), its whole unbuffered clock
net. With the slice buffer at the tap, 30 um of wire before that load had put the pins
at 1,000 ps at SS, where the stations stood at 586 ps, so the buffers now stand at the
pins. The pins still moved with the corner unlike the buffered tree, and the slices'
registers ended 74 ps after the top's at FF.

After repair, setup missed by 49.0 ps at SS on nine paths from scan inputs on the south
edge into ``u_slice3`` and ``u_slice7``, because the placed view counts from the clk pin
with an ideal clock inside, 83 ps before the top's matched registers. Hold repair
inserted 4,259 buffers on 1,218 endpoints, mostly lane and scan inputs into the slices
at FF. The routed slice's views, whose arcs include its tree, remove both effects.

.. image:: top_cts.png

The picture shows the trunk and pad chains in the strip down the spine's middle and the
hold buffers (green) along the lane pins and in the strip. The global route never
converged. It
was stopped in its 13th congestion round after 36 minutes, and a second route, with the
82 double-spacing rules that the tree builder had set cleared by hand after the router
dropped them one by one (``GRT-0273``), was stopped in its 11th. Run 6 has no figures
after the tree, no detailed route and no sign-off.

Run 7: the crossbar's congestion
--------------------------------

Run 7 was built on the routed slice's views and the front end's new reset stretch, with
the chains reordered by clock leaf after the tree and the wires estimated before the
constraints are read. Hold repair took 482 buffers where run 6 took 4,259. The setup
misses left, down to -62.0 ps, were on the scan inputs into ``u_slice7`` and
``u_slice3``, which the mission mode's constraints still timed.

The global route again ran round after round and was stopped in its 11th. A reading of
the placed database with no congestion rounds gave the cause:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M3             1120865        488249           43.56%             2 / 99 / 122776
   M5              825285        218144           26.43%             2 / 19 / 22387
   Total          7052279       1162135           16.48%            46 / 138 / 168045

Nine tenths of the overflow is vertical, in two columns at x = 175.5 and 178.4 um, the
4 um strip down the spine's middle that the exclusive station regions leave to cells of
no region. 2,266 top-level buffers stand in that strip, so their nets climb the spine in
one column with up to 94 wires where a gcell holds 22 to 27. The slice's abstract blocks
M1 to M5 over the whole slice, so the spine's own M3 and M5 and the M7 above carry
everything that runs along it. A strip 12 um wide took a fifth off (138,002), and
inclusive regions changed nothing.

Run 7's netlists passed the four-state simulation and, once the tree's nets were named
apart from its buffers (``_net``), a scan shift of all 52 chains in 3,548 cycles.

Run 8: the buses spread over the spine
--------------------------------------

Every station loads the buses of all eight with the same select cells, and the router
runs a bus down the spine where the median of its loads stands. The placer packed the
select cells at the inner edges of their regions, so the median of every bus fell in the
4 um strip, and repair's buffers on each bus stood on that line too. Readings from run
7's global placement, each with no congestion rounds:

.. list-table::
   :header-rows: 1

   * - change (each on top of the one above, unless said)
     - total overflow
     - vertical / horizontal
     - WNS SS after the reading (ps)
   * - none (run 7)
     - 168,045
     - nine tenths vertical
     - 5.5
   * - each repair buffer tree moved to a column of its own across the spine
     - 81,901
     - 65,642 / 16,259
     - -1.9
   * - global placement routability-driven at density 0.35, rather than 0.55
     - 83,478
     - 45,465 / 38,013
     - 5.1
   * - each select cell that loads a bus in a column of its own, the same in every
       station of a half
     - 27,002
     - 4,978 / 22,024
     - 23.2
   * - as above, with a buffer on each half's column at every bus's driver
     - 52,216
     - 50,960 / 1,256
     - -146.3
   * - the select cells also spread in height over their region by the golden ratio
     - 13,171
     - 12,280 / 891
     - -38.2
   * - as above, with the placer's repair buffers removed first (committed)
     - 8,340
     - 5,427 / 2,913
     - 4.1

With one column a bus, the buses crossed the spine in the 10 um bands where the select
cells stood, and two columns a bus doubled the vertical demand. Spread in height as well,
the crossings fall across each station's whole region. The price is wire on the select
enables, and repair met the placed timing at 4,004.7 um2 of cells against 2,828.6.

.. image:: top_spine_buffers_only.png

.. image:: top_spine_bus_places.png

The first picture is the spine with only the buffers moved (the routability-driven
row), where the overflowing gcells (purple) still run down the strip. The second is the
committed placement, where what overflows is left beside the eastern stations' registers
at the channels. ``flow/common/congestion_picture.py`` draws both.

Three faults stopped run 8 on the way, each fixed and the stage run again:

- The chain reorder lost chain 50's end (``FLW-0910``), since a flop's QN could feed a
  functional buffer beside the one that leads to the next SI. It now searches every
  buffer breadth-first.
- The first route read the slice's placed views, which ``make slice-final`` wrote over
  the final ones for a minute (the slice's clk pin then carried 1,244 ps of slew). The
  slice's views now come from its final database whenever one exists.
- Legalising the route stage's first repair in the stations' regions moved cells by up
  to 62 um and left -26.9 ps, past the -25 ps gate for detailed routing. A second repair
  round on the legal places ended at +10.1 ps.

The global route cleared its overflow in seven congestion rounds. The first detailed
route was stopped in its seventh pass after about 1 h 50 min, and global and detailed
route became stages of their own, so that a stopped detailed route starts again from the
saved global route. The second detailed route repeated the first one's counts exactly
and ended with no marker after 32 passes and 5 h 10 min on 12 threads. It left 20,106
markers after pass 0, 3,049 after pass 3, 407 after pass 10, 19 after pass 20 and none
after pass 32. The first passes kept ten or eleven threads busy, and from pass 10 on only
one or two were, except in the router's stubborn tiles passes 21 and 32.

After pass 10, 379 of the 407 markers lay in two areas at x = 180 to 190 um, at y = 160
to 180 and 80 to 100 um, on the data selects of stations 4 and 5. Those areas are
crowded:

.. list-table::
   :header-rows: 1

   * - area (x, y in um)
     - cells
     - share of the area
     - pins a square micron
   * - 180-190, 160-180
     - 643
     - 71%
     - 17
   * - 180-190, 80-100
     - 668
     - 65%
     - 18
   * - 180-190, 120-140 (for comparison)
     - 108
     - 10%
     - 3

The global route passes them with no overflow, since it does not count pin access. After
global placement the two areas held 15% and 13% of their area in cells, and after the
place stage's repair step 68% and 60%, mostly BUFx16f wire buffers (215 and 171). The
record of the top's sign-off runs traces the pile to that step's first legalisation.

The final stage filled the rows (106,924 cells with fill and decaps) and streamed the
GDS (217 cells, none without a layout). Its first run reported timing from the placement
estimate, since OpenROAD's extraction reaches the timer only through a SPEF, so the
stage now writes the SPEF and reads it for both corners before and after the SDC:

.. list-table::
   :header-rows: 1

   * - figure
     - global route (estimate)
     - routed and extracted
   * - setup WNS / TNS, SS
     - +10.1 ps / 0
     - -90.9 / -2,580.9 ps
   * - setup WNS, FF
     - +187.4 ps
     - +185.6 ps
   * - hold, SS / FF
     - +12.4 / +5.1 ps
     - +19.1 / +2.8 ps
   * - register clock arrival, SS
     - not read
     - 500.0 to 585.5 ps (skew 85.5 ps)

155 endpoints missed, over all eight stations. On the worst path the capture clock
arrives 81.8 ps before the launching one (54.1 ps after the pessimism is given back),
and single-strength cells drive the routed wires across the spine:

.. code-block:: none

      2     3.0  49.9   77.6   611.5  u_station7/src_direct[6]$_SDFF_PP0_/QN (SDFHx1)
      1    31.4 259.9  103.9   715.4  u_station7/_0759_/Y (INVx1)
      1    23.5 199.0  163.2  1173.2  u_station6/u_sreq_data_select/_522_/Y (AO22x1)
                               -90.9  slack (VIOLATED)

The netlist of run 8's global route, with the routed slice's, passed the four-state
simulation and a scan shift of all 52 chains.

Run 9: the regions dropped before legalisation
----------------------------------------------

With the stations' regions, the first legalisation of the repair step emptied areas
inside stations 4 and 5 and stacked their cells at the regions' ends. Run 9 drops the
regions and their groups once the bus columns and the spread have placed every cell, and
its flow keeps the scan inputs' hold, which the mission SDC's false path had kept from
every repair.

.. list-table::
   :header-rows: 1

   * - figure
     - run 8
     - run 9
   * - largest move in the repair step's legalisation
     - 37.3 um
     - 3.9 um
   * - congestion rounds to clear the global route
     - 7
     - 1
   * - detailed route on 12 threads
     - 32 passes, 5 h 10 min
     - 7 passes, 1 h 35 min
   * - wire, vias
     - 1,050,400 um, 439,670
     - 951,971 um, 375,396
   * - routed setup SS (TNS), own extraction
     - -90.9 (-2,580.9) ps
     - -59.9 (-692.2) ps
   * - routed hold SS / FF
     - +19.1 / +2.8 ps
     - +22.0 / -6.0 ps

The worst setup path is a clock gate's enable, from ``u_station4/src_write`` to the
enable of station 3's store data gate, whose clock arrives 181.5 ps before the launching
register's, through three BUFx16f wire buffers across the spine and an AO22x1. The
routed top of run 9:

.. image:: top_route_run9.png

Run 10: the grid, the estimate and the hold margin
--------------------------------------------------

Run 9 left three misses whose causes lie before the detailed route: the static drop,
the setup lost between the global route's estimate and the routed top, and hold at FF.

Sign-off read 3.84% of drop on VSS in run 9, worst at the slices' supply pins beside the
spine. The slices draw 264 of 287 mW, through M9, M8, M7 and M6. Grids were tried on run 9's
floorplan with a scratch analysis (``analyze_power_grid`` on the grid stage's database,
33.05 mW in each slice and nothing else, fed as sign-off feeds it), which read run 9's
grid at 3.79%:

.. list-table::
   :header-rows: 1

   * - grid (widths in um, pitches of a net pair in um)
     - pads a net
     - drop, VSS
   * - run 9: M6 0.288, M7 0.544 at 21.6, M8 1.6 at 21.6, M9 1.6 at 43.2
     - 64
     - 3.79%
   * - M8 at 10.8
     - 64
     - 3.05%
   * - M8 at 10.8, M9 at 21.6
     - 128
     - 2.51%
   * - the same, pads in four rows a slice row
     - 256
     - 2.24%
   * - M8 2.0 at 10.8, M9 3.2 at 21.6
     - 128
     - 2.30%
   * - the same, M7 at 10.8
     - 128
     - 1.73%
   * - the same, M6 0.544
     - 128
     - 1.61%
   * - M6 0.544, M7 at 10.8, M8 2.0 at 10.8, M9 3.2 at 43.2
     - 64
     - 1.98%
   * - the same, M9 4.0
     - 64
     - 1.93%
   * - M6 0.544, M7 at 10.8, M8 2.0 at 10.8, M9 3.2 at 21.6, the nets' pads in
       alternate rows
     - 128
     - 1.56%

The run takes the last grid, in which pads of the two nets never stand side by side.
M6 and M7 now give up about 11% of their width to the grid (6% before), over the slices
where the top routes little.

The final stage's extraction gave the cross-spine nets 13 to 36% more wire capacitance
than the global route's estimate, and over the 3,953 worst endpoints setup moved by a
median -5.7 ps and by -52.6 ps or worse at one in twenty. A fit of each layer's R and C
to run 9's extraction over 20,691 signal nets (``make top-correlate-rc``, written to
``flow/top/layer_rc.tcl``) now replaces the platform's values at global route. Every
layer's C came out heavier, and M5 and M7, which carry the spine's buses, by 18 and 36%
(0.203 against 0.172 fF/um and 0.200 against 0.147 fF/um). The fit takes the detour of
the routed wire against the global route into the figure as well.

Hold at FF moved by a median +0.7 ps from the estimate to the routed top, but by -6.6 ps
or worse at one endpoint in twenty and by -16.2 ps at worst, so the global route stage
now repairs hold to 12 ps in both rounds rather than 5 ps.

Run 10 went from the floorplan, and synthesis wrote the same netlist (equal md5).

.. list-table::
   :header-rows: 1

   * - SS / FF (ps)
     - run 9 (platform RC)
     - run 10 (fitted RC)
   * - global route, setup before repair
     - -149.1 / +178.9
     - -29.8 / +170.7
   * - global route, first round
     - 63 slew buffers, 5 resized, 5 resized for setup, 78 hold buffers
     - 117 slew buffers, 37 resized, 36 resized for setup, 166 hold buffers
   * - global route, setup after both rounds
     - +10.9 / +189.5
     - +10.8 / +182.0
   * - global route, hold after both rounds
     - +23.9 / +5.0
     - +30.2 / +12.0
   * - routed, own extraction, setup
     - -59.9 (TNS -692.2) / +196.9
     - -31.1 (TNS -108.7) / +190.9
   * - routed, own extraction, hold
     - +22.0 / -6.0
     - +27.3 / +5.2

The fitted estimate cut the loss of worst slack from the global route to the routed top
from 70.8 to 41.9 ps, and hold held. The detailed route took 1 h 25 min on 12 threads,
with no marker after seven passes (11,174, 2,052, 1,385, 74, 2, 2 and 0), 952,741 um of
wire and 376,739 vias. The worst path runs through four BUFx16f wire buffers in RVT
across the spine and an AO22x1 that drives 19.7 fF at 168.6 ps of slew.

Every cell's three flavours share its layout, so a swap of threshold voltage changes
neither a cell's place nor a wire. The swap stage (``make top-swap``) reads the routed
top's own extraction, repairs setup by swaps alone with 5 ps of margin, gives the
drivers of pins over their slew limit the fastest flavour, and stops unless every
changed cell is a flavour of its old cell (``make top-check-fails`` sees that check stop
on a buffer made an inverter). On run 10 it swapped 17 cells, 14 for setup (wire buffers
across the spine, three launching flops and two inverters) and 3 port input buffers for
slew, and read setup +5.7 ps at SS and hold +5.2 ps at FF.

The first sign-off run on the swap stage's database found 39 nets without parasitics. In
the stage's session every net of a swapped cell had lost its wire before the save, and
which step took them was not found. The swaps now go into a copy of the routed database
read outside the session, where a swap keeps every wire, and the stage stops if the copy
has fewer nets with wires (``make top-swap-fails`` sees that count fail). The routed top
of run 10:

.. image:: top_route.png

Run 11: the slice at 52%
------------------------

Run 11 is run 10's flow on the views of the slice's third run (144.72 x 88.56 um), with
the top's stages before routing on 8 threads and the routes on 14. The die follows the
slice to 364.176 x 371.52 um, with 132 pads a net (``make top-power-sources`` rewrote
the sign-off feed points). The figures are the flow's own:

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS / FF (ps)
     - hold SS / FF (ps)
     - cells
   * - placed
     - +14.2 / +208.7
     - +23.3 / +6.6
     - 20,912
   * - clock tree
     - +0.8 / +182.9
     - +21.7 / +5.0
     - 21,896
   * - global route, repaired, no overflow
     - +10.5 / +185.0
     - +31.1 / +12.1
     - 22,153
   * - routed, before the swaps
     - -19.7 / +186.5
     - +28.1 / +0.4
     -
   * - after 26 swaps (1 for slew), final stage
     - +6.8 / +186.5
     - +28.1 / +0.4
     - 114,769 with fill

The detailed route took 1 h 28 min on 14 threads, beside the slice's own route, with no
marker after five passes (11,156, 1,683, 1,183, 68 and 0). The GDS holds 224 cells. The
run was not signed off: its slice fails clock slew, and the top is to be built again on
the fixed slice. Hold at FF came to +0.4 ps in the flow's own timing, against +5.2 ps in
run 10.

Not checked
-----------

- The grid was chosen with the scratch drop analysis on run 9's floorplan, and the layer
  RC was fitted to run 9's extraction and not fitted again to run 10's.
- Run 10 was placed and routed on the views of the slice's first run and signed off with
  those of its second.
