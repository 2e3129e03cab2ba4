Design review
=============

The plan was reviewed before any design work, from the requirements and the plan
alone, by working concrete cases through it. A second reading of the plan added the
cases R-1 to R-4. Each finding below was shown with a failing case, and the plan and
the specification were changed to remove it. The last column names the test or run
that covers the finding; bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 6 28 9 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A load at base 0, stride 8, then one at base 32, stride 8, back to back. A
       64-step stream ends on the parity opposite its start, so the last step of the
       first and the first step of the second both use bank 1 of every section. The
       same happens between a conflict-free stream and an arbitrated one whose first
       request hits the bank used last.
     - serious
     - Every conflict-free stream starts on parity 0, taking the other element of its
       first sequence first where needed. Conflict-free and arbitrated streams never
       overlap at the sections, and each arbiter excludes the bank it granted in the
       previous cycle.
     - Reference model: the exhaustive order check and the junction checks
       (``make model``). Bench run ``test=junction`` with the section's assertion that
       no bank is accessed in two consecutive cycles.
   * - DR-2
     - A store at base 0, stride 1, from idle or right after a load. The request to
       the lane, its register-file read and the return take about four cycles and the
       hold loop about five, so the first steps reach the port before its data.
       Dropping a step breaks lockstep.
     - serious
     - Commands are broadcast on acceptance into a two-entry command queue in every
       slice, the generators run ahead of the issue point, and the front end steps a
       stream only when every slice has reported it ready.
     - Murphi model of the step and hold protocol. Bench run ``test=stores`` with the
       port's assertion that no store issues without its data.
   * - DR-3
     - A store at base 32, stride 1. Port ``p``'s elements 0 to 31 lie in bank 1 of
       section ``p``, and every bank-0 access needs element 32 or above within the
       first two steps, so data pushed in element order needs 33 entries against a
       ceiling of 24.
     - serious
     - The store data port (valid/ready) is kept and a request channel
       (``st_req_valid``, ``st_req_index``) is added, which the lane serves in request
       order.
     - Interface description, section Lane ports. Bench run ``test=lane`` with lanes
       of random store latency.
   * - DR-4
     - Reset with three store requests outstanding. The lane keeps ``st_valid`` up
       through reset and the port then takes stale data. Load credits reset to
       capacity overrun a lane that still holds loads, and reset to zero hang an idle
       lane.
     - serious
     - A ``flush`` output per lane, registered from the slice's internal reset. While
       it is high the lane drops store data and requests and frees every load slot,
       and afterwards it returns its free slots as credits from zero.
     - Bench run ``test=reset``: reset in mid-traffic with requests outstanding and
       loads held, then an access in the first cycle after reset.
   * - DR-5
     - ``func`` held ``scan_en`` at 0 and ``shift`` at 1, so the scan enable network
       was timed in no mode.
     - serious
     - ``scan_en`` is held at 0 only in ``func``. In ``shift`` it is an input timed
       on the 10 ns clock.
     - ``signoff run --early`` at both levels in CI (sdc, constrained). The scan shift
       simulation comes with the routed design.
   * - DR-6
     - The load-return queue's pointers sat behind a clock gate enabled by push or
       pop, both 0 during reset, so a reset mid-stream kept a count of 5 and stale
       data came out after reset.
     - moderate
     - Every clock gate's enable includes the local reset, and only datapath entries
       without reset are gated.
     - Bench run ``test=reset``. The four-state simulation after reset comes with the
       routed design.
   * - DR-7
     - With the first outline the band east of the notch was 93 um wide and four
       macros in one row took 66.9 um, so two 14 um tapped channels did not fit.
     - moderate
     - Routing-only channels of about 8 um between facing macros, every gap in the
       band under a placement blockage, and the band counted apart from the standard
       cells.
     - The floorplan check in CI (keep-outs, macro orientation) and the tap rule of
       ``signoff run --early`` on the placed slice.
   * - DR-8
     - The plan's 52% counted cells over the core less the macros, while sign-off
       counts cells, taps and macros, so the first outline read 61%, and 65 to 70%
       after the tree and repair.
     - serious
     - Utilization is standard cells with taps plus macros over the L-shaped core,
       measured on the layout. The slice grows to about 155 x 82 um and the die to
       about 365 x 355 um.
     - The floorplan check on the placed slice in CI.
   * - DR-9
     - The latency table ended at the slice's lane output register. The lane captures
       one edge later, so the planned spare stations would deliver at 12.
     - serious
     - Latency counts to the lane's capture edge, and return data goes straight into
       the lane output register when the queue is empty and a credit is held (capture
       at edge 9).
     - Bench run ``test=workload``, figure ``load_latency`` (limit 11).
   * - DR-10
     - Slice 3's hold request ran 240 to 290 um to the front end within the top's 30%
       share (244 ps) and needed 257 to 366 ps, and a linear clock trunk added 70 to
       150 ps of skew between the spine's ends. Grants had the same problem.
     - serious
     - Every spine port of a slice is registered in the station beside it and
       pipelined along the spine, and the clock trunk is fed from mid-spine. The
       five-cycle control loop sets D >= 10 for stores and D plus credits >= 14 for
       loads.
     - Placed timing at both levels (runs). Flat timing over all eight placements and
       the budget table come with the routed design.
   * - DR-11
     - In the arbitrated mode the destination station decoded eight requests,
       excluded the busy bank and picked round robin after the spine crossing, about
       460 ps of logic after arrival at 211 to 269 ps.
     - moderate
     - An arbitrated request sends its header two cycles ahead of its data, so the
       arbiter works from registered bits and only its registered grant meets the
       crossing.
     - Placed timing of the station paths. Murphi model of arbitration. Bench run
       ``test=arbitrated``.
   * - DR-12
     - About 172 mW on 0.1 mm2, with macro bands near 2.8 W/mm2. Grids fed by bumps
       50 um apart dropped 2.3 to 2.7% at the top alone, against a 1.7% share.
     - moderate
     - The split is 0.5% in the slice and 2.0% at the top, with bump pad shapes on M9
       as sources and bumps over the macro bands.
     - The ``ir`` check of ``signoff run`` at both levels, with the routed design.
   * - R-1
     - A load with stride 64 into register V, then a store of V with stride 8 at base
       0. The load is arbitrated and issues in element order, while the store's
       rotated order starts port 0 at elements 56 and 60. The store's generators run
       ahead and fetch V[60] before the load has delivered it.
     - serious
     - A port sends no store request until its lane has received every element of
       every earlier load stream.
     - Bench run ``test=hazard``: load then store of one register with different
       strides and credits withheld.
   * - R-2
     - The store-data queue is empty with D = 16 and the lane's read port is busy. The
       slice can send 16 requests in consecutive cycles, and a lane that buffers five
       loses the rest, pairing later data with the wrong addresses.
     - serious
     - The configuration register ``store_request_limit`` (reset value 8, at most 16)
       bounds the unanswered requests, the port enforces it, and the lane must hold
       that many.
     - Bench run ``test=config``: limits of 1, 3 and 16 with a lane that stalls at the
       limit and fails on an overflow.
   * - R-3
     - With lanes interleaved (element ``e`` in lane ``e mod 8``), at base 0 and
       stride 8 lane 0 holds only addresses with ``A[5] = 0``, so the schedule cannot
       work, while model, RTL and bench could agree on a reading that the lanes do
       not share.
     - serious
     - Lane ``p`` holds stream elements ``64p`` to ``64p+63``, and the index is the
       element number modulo 64, stated in the specification and the interface.
     - Reference model: the check that the interleaved assignment fails. Every bench
       run checks each delivered element by lane and index.
   * - R-4
     - A one-cycle ``rst_n`` pulse with a three-stage reset pipeline: a command
       accepted in the cycle after the pulse is dropped by the internal reset, and a
       credit in the lane's output register arrives as the slice leaves reset and is
       counted, leaving one credit too many.
     - serious
     - The internal reset is stretched to at least 16 cycles, ``cmd_ready`` is low
       from the edge that samples ``rst_n`` low until the logic leaves reset, and the
       lane keeps ``ld_credit`` and ``st_valid`` low from the second cycle of
       ``flush``.
     - Bench run ``test=reset`` with a one-cycle ``rst_n`` pulse in mid-traffic.

Release 1.1
-----------

The plan of release 1.1 balances the top's clock to the slices, keeps the lane inputs
within their frozen budgets at both ends and removes hold delay at its causes. It was
reviewed the same way before any change, and each finding below changed the plan
before it was built.

.. list-table::
   :header-rows: 1
   :widths: 6 28 9 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-13
     - In release 1.0 the slices' registers clock at a mean of 493.0 ps at SS and
       317.2 ps at FF, the top's at 471.3 and 293.9 ps. A lane input that changes at
       the top's edge reaches a slice 23.3 ps before the slice's edge at FF, against an
       early budget of 0 ps, and the top's hold repair at 25 ps pads the path until its
       late share reaches 519.5 ps against 470. A late-only criterion passes with the
       early budget broken.
     - serious
     - The top's tree balances its registers to the slices' mean register arrival,
       which the slice's abstract stage now states beside its views, at SS and FF
       together. The top repairs hold to the measured shift from global route to
       extraction, and leaves the lane inputs to the slice. Each lane input bit is
       judged in every placement on both ends: late share at SS at most 470 ps, early
       share at FF at least 0 ps.
     - Flat timing of top run 22 with the slice's tenth run, the clean build of
       release 1.1 (doc/budget_ports.rst, runs/release_1_1.rst): counted from the
       slices' mean late and mean early arrival, as the timer applies the budgets, the
       lane inputs' late share at SS is at most 397.0 ps and their early share at FF at
       least +11.1 ps in all eight placements. The top's registers clock at 463.1 ps
       (SS) and 288.7 ps (FF), the slices' at 454.2 to 458.6 and 290.8 to 294.6 ps.
       Counted from the midpoint, as release 1.0's records counted, the early share is
       -11.3 ps; top runs 17 and 18 showed that no clock move reaches 0 ps in that
       count, which puts half the slice's early-to-late clock spread into it.
   * - DR-14
     - With the slice's lane-input hold delay removed first and the top's inputs still
       13.8 ps early, flat hold at FF falls to about -6 ps in every placement, and the
       new views run the top again, whose repair puts the delay back on all 66 lane
       inputs of each slice.
     - serious
     - The top's early share comes to 0 ps or later first. The slice then keeps only
       the hold delay that its 0 ps early budget needs, and no hold cell of the top
       sits on a lane input. Every port group's late and early shares are reported.
     - ``make hold-trace`` on top run 22: no top hold cell on a lane input (699 in
       release 1.0). Flat timing of top run 22 with the slice's tenth run: hold at FF
       +23.3 ps at worst on the lane inputs, every bit of all eight placements
       non-negative (top run 17: -1.8 ps, run 19: -0.7 ps, run 21: -7.4 ps;
       runs/release_1_1.rst).
   * - DR-15
     - The slice's lane-register figures (58 ps late at FF, 30 ps early at SS) came from
       its third run, before the leaf split, so a fix sized from them is sized for a
       tree that no longer exists.
     - serious
     - The fifth run was measured first: the lane registers sit on split copies of
       their leaves, fed from their parents 63 to 78 um away, and clock 22.6 ps after
       the mean at FF (median), with two HB4xp67 on each input. The split copies are
       now fed from the nearest buffer of the parent level.
     - ``make lane-inputs`` on the fifth to tenth runs (runs/release_1_1.rst). Fed
       from the nearest parent-level buffer, the lane registers still clock 22 to
       34 ps after the mean at FF (median; 33.8 ps in the tenth run, whose tree differs
       from the earlier machine's), and the tenth run carries 191 hold cells against the
       fifth run's 131, set by the route stage's repair; its swap stage keeps them at
       the slowest flavours that meet setup. The removal the finding aimed at did not
       come. Open.
   * - DR-16
     - Balanced chains and a passing shift simulation are true of release 1.0
       unchanged. Of the slice's buffered scan hops, 592 of 724 meet hold at 0 ps
       and are buffered only for the repair's 8 ps margin, and at the top 1,314 of
       the 1,686 scan-hop buffers sit on hops within one clock leaf, buffered for the
       25 ps margin.
     - moderate
     - The scan-hop hold buffers at each level are traced as in the hold-buffer record,
       before and after (``make hold-trace``). The slice's launching flops of hops
       between two clock gates' trees become RVT before the hold repair, and the top
       repairs scan hops to their own measured margin in a pass of their own.
     - ``make hold-trace`` on release 1.0 and on the tenth run with top run 22 (the
       clean build of release 1.1): the slice's scan-hop buffers fell from 728 to 283
       (262 of them on hops that meet 0 ps unbuffered, against 592), the top's from
       1,686 to 48, none within one leaf. ``make gatesim`` on that build traced and
       shifted every chain at both levels (6 and 52 chains) and passed.
   * - DR-17
     - An enabled clock gate in front of the ungated registers would leave no leaf
       that reaches ``clk`` through buffers alone, so the tree stage's far-sink move,
       leaf split and SRAM tap choice would pass over those registers, and the lane
       data registers 48 to 63 um from their leaf would keep 75.6 to 82.0 ps of clock
       slew at TT against 60.
     - moderate
     - No clock gate was added. The fix stays in the ungated tree, so the three steps
       treat the lane registers as before. Clock slew at TT and setup into the SRAMs at
       SS join the acceptance.
     - The slice's sixth run: clock slew 38.2 ps in sign-off, and setup into the SRAMs
       at SS +43.5 ps in the flow's extraction (+11.5 ps in the fifth run). The tenth
       run, release 1.1: clock slew 39.8 ps in sign-off, and setup into the SRAMs at SS
       +10.7 ps on sign-off's extraction (``u_bank0_macro1``, ``wd_in[50]``; read by a
       session set up as ``make lane-inputs`` sets up its own).

Release 1.2
-----------

The plan of release 1.2 bounds the wait in the section arbiters and makes the change as
an ECO on the routed top of release 1.1. It was reviewed the same way before any change,
with a short model of the rule and a scratch run of sign-off's design check, and each
finding below changed the plan before it was built.

.. list-table::
   :header-rows: 1
   :widths: 6 28 9 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-18
     - Headers refused in one cycle are equally old, and with all ports in phase seven
       are refused at once. With the oldest chosen round robin among them, ports 0 and
       1 on bank 0 and port 3 on bank 1: port 0 wins, and five cycles later bank 0 is
       reserved for port 1 while port 2's fresh header wins bank 1. In the next cycle
       the oldest after the pointer is port 3, which the exclusion refuses, and port 0
       wins bank 0 over port 1. Ports 0 and 2 streaming starve 1 and 3 (41 refusals at
       four ports in the review's model).
     - serious
     - Refused headers are ordered by the cycle of their first refusal and then by port
       number, an order that never changes while they wait (specification, Release
       1.2). The oldest can still be refused once by the exclusion after the previous
       oldest's grant on its bank.
     - ``make model-priority``: the rule holds at most 1, 2 and 3 refusals at two,
       three and four ports, and the round-robin tie-break (FAULT 1) fails the bound at
       four ports with ports 0 and 2 starving 1 and 3. The arbiter asserts at most 7
       refusals for every header in every bench run.
   * - DR-19
     - Grants never leave ``vlsu``, and sign-off's design check fails a bench that
       reaches inside the design. A store's refusals show at no lane, a stall cannot be
       told from a refusal, and mutant runs leave assertions out, so a mutant that
       disables the priority only slows grants and survives.
     - serious
     - The bound is asserted in ``vlsu_arbiter`` for every header. The bench measures
       it on load lanes that do not stall in a stream, whose elements arrive exactly
       6 x (refusals + 1) cycles apart with credits held, rotates the stalling lanes
       between groups of streams, prints ``FIGURE max_refusals`` and fails above 7.
     - The patched bench's ``test=arbitrated`` run: 7 refusals at most on release 1.2,
       18 on release 1.1's arbiter (``make bench-eco-fails``), 16 and 11 on the arbiter
       without the priority and without the reservation, built without assertions.
       The mutants of the ECO's configuration (record of release 1.2).
   * - DR-20
     - design.json lists twelve bench runs, the most that sign-off allows, and a copy
       with a thirteenth failed ``bench/runs``.
     - serious
     - No run is added. The stride-0 streams with stalling lanes join the existing
       arbitrated run of the patched bench.
     - ``make bench-eco`` (``signoff run signoff/vlsu_eco.toml --only
       lock,design,bench``, in CI): design 14 items and bench 15 items pass with the
       twelve runs, ``bench_max_refusals`` 7.
   * - DR-21
     - The worst case grows with the ports (B = P - 1). A stripped model of the rule
       reached 119, 3,586 and 155,629 states at two, three and four ports, about
       10^11 at eight, and a model that runs past five minutes is cut.
     - moderate
     - The rule is checked exhaustively at two to four ports. The eight-port bound is
       derived in the specification (Wait bound) and covered by the assertion.
     - ``make model-priority``: 178, 5,349 and 230,788 states, each under 6 s. The
       derivation gives at most 8 refusals at eight ports and P - 1 up to five ports;
       the bench and the assertion hold every run to 7, which all ports in phase reach.
   * - DR-22
     - The top's 3,471 flops are stitched into four strip chains of 867 or 868, each
       the full die height, and the floorplan check fails a chain over 1,000. The ports
       are frozen, so no chain can be added. The rule's state was estimated at 56 to 87
       flops an arbiter, 450 to 700 in all, against 529 of room.
     - moderate
     - At most 60 new flops an arbiter. Each new flop joins the chain of the strip in
       which it is placed, and the ECO checks every chain at 1,000 or fewer.
     - The arbiter has 60 new flops (``due``, ``order``, ``wait_bank``; specification,
       Release 1.2). The ECO's place stage checks every chain at 1,000 or fewer and found 990, 990, 991 and
       990 flops with the 480 new flops joined (record of release 1.2, first runs of the
       ECO stage). The chains of a routed ECO top were not traced in gatesim: the ECO's
       route was not reached.
