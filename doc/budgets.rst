Port budgets of the slice
=========================

Each port of ``vlsu_slice`` has a budget outside the slice, written into the
constraints as an input or output delay against the mean clock arrival at the slice's
registers. The slice keeps the rest of the 813.8 ps cycle, less 25 ps of setup
uncertainty. Every minimum delay is 0 ps, so hold at each port is met inside the slice
against the mean arrival. Inputs are driven by ``BUFx2_ASAP7_75t_R`` and every output
drives 4 fF.

Mission mode
------------

Every spine port faces a station register a few tens of um away, so the top takes 30%
of the cycle and the slice 70%. The lane ports keep the 366 ps that the interface
allows outside the block and add the top's short path from the die edge to the slice,
estimated at 25 ps and not yet measured. The scan ports have no mission-mode timing of
their own and take the spine's budget.

The placed slack column is the worst setup slack of any path from or to the group, from the
placed slice with ideal clocks and placement parasitics, at SS and FF. The column before the
rebudget takes the worst setup slack of any path through the group's pins of all eight
slices, at SS and FF, from flat timing of both levels with extracted parasitics and built
clock trees (``make flat-timing``, then ``make flat-budgets`` for the figures), here on the
routed slice and run 9 of the top before any ECO, with both levels' sign-off extraction.
The slice's scan ports have no timed path in mission mode, where ``scan_en`` is held at
0.

.. list-table::
   :header-rows: 1

   * - port group
     - direction
     - outside (ps)
     - reason
     - worst placed slack SS / FF (ps)
     - before rebudget, flat, routed SS / FF (ps)
     - rebudgeted
   * - ``spine_sreq_*``
     - in
     - 244
     - 30% of the cycle to the station
     - 372.6 / 462.9
     - 173.7 / 488.7
     - not yet
   * - ``spine_prd_*``
     - in
     - 244
     - 30% of the cycle to the station
     - 61.0 / 306.7
     - 130.7 / 437.7
     - not yet
   * - ``spine_ctl_*``
     - in
     - 244
     - 30% of the cycle to the station
     - 449.7 / 496.2
     - 314.4 / 577.3
     - not yet
   * - ``rst_n``, ``slice_id``
     - in
     - 244
     - from the station; ``slice_id`` is tied at the top
     - 460.6 / 503.5
     - 373.6 / 593.3
     - not yet
   * - ``spine_preq_*``
     - out
     - 244
     - 30% of the cycle to the station
     - 281.0 / 415.8
     - 371.2 / 571.4
     - not yet
   * - ``spine_srd_*``
     - out
     - 244
     - 30% of the cycle to the station
     - 344.4 / 442.7
     - 328.8 / 511.6
     - not yet
   * - ``spine_sts_*``
     - out
     - 244
     - 30% of the cycle to the station
     - 388.2 / 467.8
     - 524.6 / 648.7
     - not yet
   * - ``lane_st_valid``, ``lane_st_data``, ``lane_ld_credit``
     - in
     - 391
     - 366 outside the block and about 25 from the die edge
     - 9.8 / 191.4
     - 45.3 / 236.1
     - not yet
   * - ``lane_st_req_*``, ``lane_st_ready``, ``lane_ld_*``, ``lane_flush``
     - out
     - 391
     - 366 outside the block and about 25 from the die edge
     - 141.9 / 273.2
     - 105.5 / 256.8
     - not yet
   * - ``scan_in``
     - in
     - 244
     - as a spine port
     - 443.0 / 491.7
     - no timed path
     - not yet
   * - ``scan_out``
     - out
     - 244
     - as a spine port
     - 316.5 / 423.7
     - no timed path
     - not yet

``scan_en`` is held at 0 by case analysis in this mode and has no budget.

Scan shift
----------

In the mode ``shift`` the clock runs at 10 ns and every port, ``scan_en`` included,
has 5 ns outside the slice: the tester's 4 ns and up to 1 ns across the top. Shift
paths have several nanoseconds of slack and are not listed.

Figures
-------

The slack figures come from run 7 of the slice's run table. The port buffers sit at their
pins, so a spine or lane input loads the top's driver with at most 6 fF, 0.8 fF at the
median.
