Port budgets of the slice
=========================

Each port of ``vlsu_slice`` has a budget outside the slice, written into the
constraints as an input or output delay against the mean clock arrival at the slice's
registers, the late budget with ``-max`` and the early one with ``-min``. The slice keeps
the rest of the 813.8 ps cycle, less 25 ps of setup uncertainty. Inputs are driven by
``BUFx2_ASAP7_75t_R`` and every output drives 4 fF. All eight slices share one
constraint set, with no constraint for a single placement.

First budgets
-------------

Every spine port faces a station register a few tens of um away, so the top took 30% of
the cycle (244 ps) and the slice 70%. The lane ports kept the 366 ps that the interface
allows outside the block and added an estimated 25 ps for the top's path from the die
edge. Every early budget was 0 ps, so hold at each port was met inside the slice against
the mean arrival. The scan ports took the spine's budget.

Rebudget
--------

The rebudget is made once, from flat timing of both routed levels with extracted
parasitics (``make flat-timing``, scripts/flat_timing.tcl) on top run 10 with the slice's
second run, the first layout of both levels that passed sign-off. For each port bit in
every placement the script reads the worst setup and hold slack at the bit's leaf pin
inside the slice, and the top's share: for an input the arrival at that pin less the
slice's mean clock arrival, for an output the cycle less the uncertainty, the slice's
part and the slack. The figures below are the worst over all bits of a group and all
eight placements, in the mode ``func``.

A budget moved only where the top's measured share came within 10 ps of it or over
it. The new late budget is the measured share plus about 20 ps, rounded, for the change
of outline and the run-to-run spread. The lane inputs are the exception: 20 ps would
leave the slice 3 ps, so they get 470 ps, 8 ps over the measured share. A budget with
room on the top side was left as it was, since the slice meets it. The slice's own margin
at the new budget, its setup slack in flat timing plus the top's share less the new
budget, stays positive for every group: 62 ps for ``spine_sreq_*``, 218 ps for
``spine_ctl_*``, 180 ps for ``spine_preq_*``, 200 ps for ``spine_srd_*`` and 18 ps for
the lane inputs. The lane inputs' 18 ps is small because two of the slice's hold buffers
sit on each lane data input (about 216 ps at SS); the record of the slice's hold buffers
gives their cause.

The early budgets stay at 0 ps. The top's earliest arrivals fell 13.8 ps before the mean
arrival on the lane inputs and 5.6 ps before it on ``spine_prd_*``, and a first build
with early budgets of -20 and -10 ps put a third hold buffer on every lane data input:
its ungated registers clock 58 ps after the mean arrival at FF but 30 ps before it at SS,
so each buffer sized for FF costs about 106 ps at SS, and the lane inputs fell to -80 ps
at SS after the clock tree stage. At 0 ps the slice holds these inputs with 39.9 ps
(lane) and 35.9 ps (``spine_prd_*``) to spare at FF against the mean arrival, more than
the top's early arrival takes, so flat timing keeps hold at both.

The route stage takes each input's early budget 10 ps earlier while it repairs hold, as
before, since its routed wires came out faster than the global route estimate.

.. list-table::
   :header-rows: 1

   * - port group
     - direction
     - budget before, late / early (ps)
     - setup slack before, SS / FF (ps)
     - hold slack before, SS / FF (ps)
     - top's share, late at SS / early at FF (ps)
     - budget after, late / early (ps)
     - setup slack after, SS / FF (ps)
     - hold slack after, SS / FF (ps)
     - reason
   * - ``spine_sreq_*``
     - in
     - 244 / 0
     - 150.1 / 484.4
     - 181.0 / 60.2
     - 283.4 / 6.7
     - 305 / 0
     - 147.9 / 474.1
     - 170.7 / 62.2
     - the top's path reached 283 ps, over its 244; the slice kept 62 ps over the new budget
   * - ``spine_prd_*``
     - in
     - 244 / 0
     - 138.4 / 444.4
     - 96.2 / 30.5
     - 224.1 / -5.6
     - 244 / 0
     - 134.0 / 437.0
     - 88.4 / 33.2
     - unchanged; the early arrival 5.6 ps before the mean is within the slice's hold margin
   * - ``spine_ctl_*``
     - in
     - 244 / 0
     - 297.2 / 566.5
     - 161.6 / 56.0
     - 236.3 / 3.3
     - 260 / 0
     - 302.2 / 564.2
     - 152.3 / 53.0
     - the top's path left under 8 ps of its share
   * - ``rst_n``, ``slice_id``
     - in
     - 244 / 0
     - 380.2 / 601.5
     - 174.3 / 63.9
     - 191.1 / 10.6
     - 244 / 0
     - 380.2 / 598.1
     - 170.3 / 64.4
     - unchanged
   * - ``spine_preq_*``
     - out
     - 244 / 0
     - 372.5 / 565.1
     - 61.5 / 33.7
     - 241.5 / -
     - 265 / 0
     - 362.9 / 555.8
     - 59.2 / 32.6
     - the top's path left under 3 ps of its share
   * - ``spine_srd_*``
     - out
     - 244 / 0
     - 326.1 / 507.1
     - 81.3 / 52.7
     - 281.1 / -
     - 305 / 0
     - 287.1 / 502.9
     - 54.0 / 30.5
     - the top's path reached 281 ps, over its 244
   * - ``spine_sts_*``
     - out
     - 244 / 0
     - 515.5 / 639.7
     - 99.9 / 51.9
     - 101.5 / -
     - 244 / 0
     - 496.9 / 634.4
     - 100.7 / 50.3
     - unchanged
   * - lane inputs
     - in
     - 391 / 0
     - 28.5 / 238.0
     - 91.5 / 26.4
     - 461.9 / -13.8
     - 470 / 0
     - 13.8 / 234.2
     - 99.4 / 23.5
     - 366 ps outside the block and the top's measured 96 ps from the die edge, not the estimated 25
   * - lane outputs
     - out
     - 391 / 0
     - 149.0 / 254.2
     - 97.3 / 44.2
     - 362.2 / -
     - 391 / 0
     - 133.2 / 250.8
     - 82.3 / 39.4
     - unchanged
   * - ``scan_in``, ``scan_out``
     - in, out
     - 244 / 0
     - no timed path
     - no timed path
     - -
     - 244 / 0
     - no timed path
     - no timed path
     - unchanged; mission mode holds shift off

``scan_en`` is held at 0 by case analysis in this mode and has no budget. The per-port
table (Per-port slack of the slice in flat timing) gives every port, generated by
``make flat-budgets``. No port's worst path starts or ends at an SRAM pin, so none of
these figures rests on the SRAM's typical-only model; the SRAM paths inside the slice
do (Mission risks in flat timing).

The budgets are frozen. Both levels are rebuilt under them, and every port must show
non-negative setup and hold slack in all eight placements at SS and FF.

The after columns come from flat timing (``make own-checks``, mode ``func``) of top
run 14 with the slice's fifth run, both built under the frozen set by one ``make
signoff`` from a clean checkout (the record of the clean rebuilds). Every port is
non-negative in all eight placements at SS and FF; the smallest are the lane inputs,
+13.8 ps of setup at SS, and the clock port's +3.4 ps of hold at FF. The top's share of
the lane inputs rose to 519.5 ps, over their 470 ps budget: the top's global route stage
now repairs hold to 25 ps, and its hold buffers sit on these inputs. The slice met its
part with room, so flat slack stays positive, but the lane inputs' budget no longer
bounds the top's part and is the first to watch.

Release 1.1 build
-----------------

The top's clock now aims at the slices' mean register arrival, and the top no longer
repairs hold on the lane inputs. Flat timing of top run 22 with the slice's tenth run, the
clean build of release 1.1 under the same frozen set, gives the figures below (worst
over every bit and all eight placements, mode ``func``; ``make flat-budgets``).

The top's share is counted as the timer applies a budget: the late share from the
slices' mean late clock arrival at SS and the early share from their mean early arrival
at FF (the record of release 1.1, How the shares were counted). The column beside it
counts from the midpoint of the early and late mean, as the rebudget and release 1.0's
figures above did; the two differ by half the slice's early-to-late clock spread, about
37 ps at SS and 22 ps at FF.

.. list-table::
   :header-rows: 1

   * - port group
     - budget, late / early (ps)
     - top's share, late at SS / early at FF (ps)
     - the same from the midpoint (ps)
     - setup slack, SS / FF (ps)
     - hold slack, SS / FF (ps)
   * - ``spine_sreq_*``
     - 305 / 0
     - 238.3 / 41.7
     - 275.6 / 19.5
     - 114.9 / 446.4
     - 162.5 / 76.9
   * - ``spine_prd_*``
     - 244 / 0
     - 203.4 / 34.5
     - 240.6 / 12.1
     - 123.4 / 421.9
     - 112.0 / 62.8
   * - ``spine_ctl_*``
     - 260 / 0
     - 163.1 / 44.5
     - 200.5 / 22.1
     - 302.9 / 556.6
     - 172.8 / 71.2
   * - ``rst_n``, ``slice_id``
     - 244 / 0
     - 167.2 / 47.7
     - 204.1 / 25.3
     - 348.8 / 574.9
     - 205.4 / 89.3
   * - ``spine_preq_*``
     - 265 / 0
     - 260.0 / -
     - 222.8 / -
     - 391.5 / 584.6
     - 25.3 / 7.7
   * - ``spine_srd_*``
     - 305 / 0
     - 304.2 / -
     - 267.0 / -
     - 342.8 / 541.9
     - 23.5 / 7.0
   * - ``spine_sts_*``
     - 244 / 0
     - 119.9 / -
     - 82.6 / -
     - 531.5 / 657.8
     - 72.9 / 29.9
   * - lane inputs
     - 470 / 0
     - 397.0 / 11.1
     - 433.9 / -11.3
     - 60.6 / 252.4
     - 82.9 / 23.3
   * - lane outputs
     - 391 / 0
     - 388.7 / -
     - 351.4 / -
     - 134.1 / 272.5
     - 87.5 / 41.7

Every group's share lies within its budget at both ends. The closest are ``spine_srd_*``
at 304.2 of 305 ps and ``spine_preq_*`` at 260.0 of 265 ps, which the top's station
logic after the slice pin takes, sized for its flat slack and not for the budget. In the
second build of 6b0a175 these two took 305.8 and 277.7 ps, over their budgets, so the
top's flow does not hold them. The flat timing log's group line for ``spine_srd_*``,
which counts the group's worst setup path from its last cell in the slice, reads
310.0 ps on this build. The lane inputs' share, 519.5 ps late and -18.9 ps early from the
midpoint in release 1.0, is 397.0 ps late and +11.1 ps early, and their flat hold at FF
+23.3 ps with no hold cell of the top on them.

Counting an output's share
--------------------------

Release 1.1's records had two counts of the top's share of a slice output, and they
disagreed by up to 7 ps: the flat timing log's group line read 310.0 ps for
``spine_srd_*`` where the per-port table read 304.2 ps against 305. The group line took
the group's worst setup path and counted from its last cell in the slice; the per-port
table took the pins' own late arrival and setup slack. At SS a pin's own slack reads up
to 30 ps above the slack of the worst path through it (``u_slice5`` output driver of
``spine_preq_arb``: 426.0 against 396.1 ps), since the path's slack carries the clock
pessimism removal of that path's launch and capture and the pin's does not; the pin's
count then took that much from the share.

The slice's SDC applies an output's budget as an output delay: a path from a slice
register to the port must arrive by the cycle less the uncertainty less the budget,
counted from the slice registers' clock, and the port drives the load that the SDC
sets. The share that this leaves to the top is the time from the port's driver to the
capture, less the slack, on one path. Since release 1.2 both tables count it so
(``scripts/flat_timing.tcl``, PORT SHARES): for each leaf driver of the port and each
transition, the worst setup path through it gives

    share = cycle - uncertainty - (arrival at the driver - mean late clock of the slice's registers) - slack of that path

and the port's share is the largest of these. The group line is the largest share of
its ports over all eight placements. An input's late share stays its latest arrival at
its leaf pins less the same mean, and its early share the earliest arrival less the
mean early clock.

Flat timing with this count (``make flat-timing``, mode ``func`` at SS) on the build of
release 1.1 made on the machine of the release 1.2 record (AMD EPYC with AVX2 and no
AVX-512; slice setup +7.212 ps, top +5.9 ps) gives each group's largest share:

.. list-table::
   :header-rows: 1

   * - port group
     - budget, late (ps)
     - top's share at SS (ps)
     - slice
   * - ``spine_sreq_*``
     - 305
     - 235.9
     - ``u_slice6``
   * - ``spine_prd_*``
     - 244
     - 203.3
     - ``u_slice1``
   * - ``spine_ctl_*``
     - 260
     - 164.2
     - ``u_slice7``
   * - ``rst_n``, ``slice_id``
     - 244
     - 174.1
     - ``u_slice7``
   * - ``spine_preq_*``
     - 265
     - 271.3, over
     - ``u_slice5``
   * - ``spine_srd_*``
     - 305
     - 300.0
     - ``u_slice6``
   * - ``spine_sts_*``
     - 244
     - 120.3
     - ``u_slice6``
   * - lane inputs
     - 470
     - 398.9
     - ``u_slice7``
   * - lane outputs
     - 391
     - 390.3
     - ``u_slice1``

So counted, release 1.1 as built on that machine has ``spine_preq_*`` 6.3 ps over its
budget: from ``u_slice5``'s ``spine_preq_arb`` through the station's ``_1318_``
(INVx1, RVT), ``_1326_`` (AND4x1, SLVT) and ``_1328_`` (AND3x1, RVT) into
``src_direct[2]``, with 396.1 ps of flat slack. The ECO's budget step swaps such station
cells to SLVT (record of release 1.2); whether the ECO top holds every group inside its
budget was not measured, since the ECO top was not routed. With the path search, the
func session at SS took 2,760 s against 220 s for the shift sessions, and sets the time
of ``make own-checks``.

Scan shift
----------

In the mode ``shift`` the clock runs at 10 ns and every port, ``scan_en`` included,
has 5 ns outside the slice: the tester's 4 ns and up to 1 ns across the top. Shift
paths have several nanoseconds of slack and are not listed.

Loads
-----

The port buffers sit at their pins, so a spine or lane input loads the top's driver with
at most 6 fF, 0.8 fF at the median (the slice's placed run 7 in the run table).
