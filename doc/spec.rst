Vector memory specification
===========================

``vlsu`` is the eight-port strided vector memory of a baseband vector DSP, built in
ASAP7 for 1.2288 GHz (period 813.8 ps). It holds 64 KB as 8192 elements of 64 bits
in 32 SRAM macros. Each of eight ports serves one vector lane and moves one element
per cycle. A 512-element stream with any base and a stride that is an odd multiple
of 1, 2, 4, 8, 16 or 32 issues in 64 cycles with no bank conflict. Other strides run
in order through per-section arbitration. The block is planned at about 13,000
synthesized cells a slice and about 149,000 placed cells in all (section Queue depth).

The block is built as eight hardened lane slices (``vlsu_slice``, a port and a
memory section each) placed as four mirrored pairs around a spine that holds the
stations, the crossbar and the front end. The ports, packets and registers are
given in the interface description. The interleaving and the out-of-order access
follow Peiron, Valero, Ayguadé and Lang, "Conflict-free access to streams in
multiprocessor systems": section 3 for the block-interleaved mapping and its
balance lemma, section 4 for the sequence order, the two address generators and
the bank-order register.

Memory organization
-------------------

The memory is eight sections of two banks, and each bank is two
``fakeram_256x64`` macros (256 words of 64 bits). A bank takes an access every
second cycle (T = 2). In the reference's terms P = 8 ports (s = 3), M = 16 banks
(m = 4) and t = 1, so the memory is matched.

.. list-table::
   :header-rows: 1

   * - field
     - address bits
   * - section
     - ``A[8:6]``
   * - bank in section
     - ``A[5]``
   * - macro in bank
     - ``A[12]``
   * - macro row
     - ``{A[11:9], A[4:0]}``

This is the reference's mapping with the bank field at c0 = 5 and the section field
at c1 = 6. By its lemma a 512-element stream (lambda = 9) of stride
``sigma * 2^x`` is balanced for every ``x <= 5`` and any base, since
``9 >= c1 + s - x`` holds for every ``x >= 0``. Each bank then holds 32 elements
of the stream, and each port holds 32 elements of each bank parity.

Lane ``p`` holds stream elements ``64p`` to ``64p+63``. With interleaved lanes
(element ``e`` in lane ``e mod 8``) the balance per port fails: at base 0 and
stride 8, lane 0 would hold only addresses with ``A[5] = 0``.

Access order
------------

In every step of a conflict-free stream all eight ports access banks of one parity
(``A[5]``) in eight different sections, and the parity alternates from step to
step, starting with parity 0. No bank is then accessed in two consecutive cycles,
and a stream of 64 steps ends on parity 1, so back-to-back streams keep the
alternation at their junction.

Each port splits its 64 elements into 32 sequences of T = 2 elements, one of each
parity, and issues sequence ``j`` in steps ``2j`` (its parity-0 element) and
``2j + 1`` (its parity-1 element). Let ``x`` be the stride's family and
``h = 2^(5-x)``. Element ``k`` (0 to 63) of port ``p`` and element ``k + h`` differ
in address by ``h * S = 32 * sigma``, which flips ``A[5]`` and leaves ``A[4:0]``
alone, so they form a sequence. The sequence's first element is

.. code-block:: none

   k(p, j) = (insert0(j, 5 - x) + r(p, x)) mod 64

where ``insert0(j, b)`` inserts a zero bit into the 5-bit ``j`` at bit position
``b`` (the bits of ``j`` below ``b`` stay, those above move up by one), and the
port's rotation ``r`` is

.. list-table::
   :header-rows: 1

   * - family ``x``
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - ``r(p, x)``
     - 0
     - ``32 * (p div 4)``
     - ``16 * (p div 2)``
     - ``8 * p``
     - ``4 * p``
     - ``2 * p``
   * - ``h``
     - 32
     - 16
     - 8
     - 4
     - 2
     - 1

Since ``r`` is a multiple of ``2h``, bit ``5 - x`` of ``k`` stays 0 and ``k + h``
needs no wrap. Within a sequence the element with ``A[5] = 0`` goes first. A stream
whose first element lies in bank 1 therefore starts from the other element of its
first sequence.

Why it holds. Port ``p``'s element ``k`` lies at ``B + (64p + k) S``. Between two
ports at the same ``j`` the addresses differ by a multiple of 64, so ``A[5:0]`` is
the same in every port: all ports agree on the parity of both elements of a
sequence, and the step parity alternates. The section field then differs by

- ``x = 0``: ``p * sigma`` (mod 8), distinct for the eight ports without rotation;
- ``x = 1``: ``2p * sigma`` from the port's base and ``sigma`` more for ports 4 to 7
  from the rotation by 32 elements (a wrap of ``k`` subtracts ``64 S = 128 sigma``,
  which moves ``A[8:7]`` by one step, the same for the four rotated ports);
- ``x = 2``: ``4p * sigma`` from the base and ``(p div 2) * sigma`` from the
  rotation, giving 0, 4, 1, 5, 2, 6, 3, 7 times ``sigma``; a wrap subtracts
  ``256 sigma``, which flips ``A[8]`` in both ports of a rotation group alike;
- ``x >= 3``: the ports' bases agree modulo 512, and the rotation by
  ``2^(6-x) * p`` elements adds ``64 p sigma``; a wrap subtracts a multiple of 512.

In each case the eight sections are distinct for odd ``sigma``. The reference gives
the rotated order for ``x >= s``; the cases ``x < 3`` are derived here. Only
``A[8:5]`` decides a conflict, so the reference model checks the order over every base
modulo 512 and every odd ``sigma`` modulo ``2^(9-x)`` (504 residues over the six
families, 258,048 cases), and samples the junctions of two streams with stalls and of
the two modes at the cycle level. Any two conflict-free streams join cleanly, since
each starts on parity 0 and ends on parity 1.

Address generation
~~~~~~~~~~~~~~~~~~

Each port has two address generators. The first walks the sequences' first
elements ``k(p, j)``, the second walks ``k(p, j) + h``, one sequence per cycle while
the buffer has room, and both write the four-entry address buffer (two sequences).
The two-entry bank-order register is loaded with (0, 1) at each stream start and
rotates at every issue, and the buffer entry whose bank parity matches its head is
issued. The addresses advance incrementally:

- ``+S`` within a block of ``h`` consecutive ``k``;
- ``+(h + 1) S`` from the last element of a block to the next block's first;
- ``-64 S`` more where ``k`` wraps past 63.

All three are shifts and sums of ``S``, precomputed at the stream start. The start
address ``B + (64p + r) S`` is built by shifted additions over a few cycles while
the command waits in the queue.

In the arbitrated mode a port issues its elements in element order, ``k = 0`` to
63, with one request outstanding.

Pipeline
--------

Every request takes the same number of cycles from any port to any section, and
every read the same number back, so the bank schedule of the ports holds at the
banks and loads return in issue order. Edges are counted from the one that loads
the port's request register.

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - level
   * - 0
     - request register in the port
     - slice
   * - 1
     - source station
     - top
   * - 2
     - destination station, after the 8:1 select
     - top
   * - 3
     - section request register
     - slice
   * - 4
     - macro access (first bank cycle)
     - slice
   * - 5
     - read data register (second bank cycle)
     - slice
   * - 6
     - destination station read register
     - top
   * - 7
     - source station, after the 8:1 select
     - top
   * - 8
     - lane output register (the load-return queue is bypassed when empty and a
       credit is held)
     - slice
   * - 9
     - the lane captures the element
     - lane

Load latency is counted to the lane's capture edge: 9 cycles against the limit of
11. The two spare cycles are kept for one more station in each direction should the
station-to-station path not close. Paths into and out of the macros are single-cycle
paths.

The source station decodes the section into one-hot bits when it registers a
request, so the destination station's 8:1 select is an AND-OR of registered bits.
The read return carries the requesting port, decoded alike.

Arbitrated requests
~~~~~~~~~~~~~~~~~~~

An arbitrated request sends its header (valid, section, bank) two cycles ahead of
its data phase, so that each section's arbiter works from registered bits and only
its registered select meets the crossing.

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - ``h``
     - port header register
   * - ``h + 1``
     - source station header register
   * - ``h + 2``
     - destination station header registers (one-hot section bit and bank of every
       port); port request register holds the data phase (edge 0 of the request)
   * - ``h + 3``
     - arbiter's grant register; source station holds the data phase
   * - ``h + 4``
     - destination station, data selected by the registered grant (edge 2)
   * - ``h + 5``
     - the grant reaches the slice (``spine_ctl_grant``), through the source station
       at ``h + 4``

The arbiter grants one header per cycle and never grants the bank that it granted
in the previous cycle. A port whose header was not granted sends it again, with its
data phase, at the next edge after ``h + 5``. A refused header is therefore back at
the arbiter exactly six cycles after its refusal, whatever the port's lane does, and
the arbiter can tell a reissue from its own refusals. Which header wins depends on
the release.

Conflict-free and arbitrated streams never overlap at the sections. An arbitrated
stream's first header goes out no earlier than the edge after the previous
stream's last request, so its first access comes at least three cycles after the
last conflict-free one. A conflict-free stream after an arbitrated one waits until
every slice reports the arbitrated stream done, which takes far longer than two
cycles. Within an arbitrated stream the arbiter's own exclusion keeps the two-cycle
bank rule.

Release 1.1: round robin
^^^^^^^^^^^^^^^^^^^^^^^^

Release 1.1 grants round robin from the port after the last one granted. The
pointer moves only on a grant, and the exclusion is per section against the previous
cycle's grant. This can starve a port for long stretches, because a header that
always arrives one cycle after a winner on the same bank is refused every time. In
the reference model a stride-0 stream with lanes stalling 2% of the time saw one
request refused 353 times in a row (the worst of 40 such streams in the access
checker, ``make model-order``, in which a stall delays only a lane's next element). Streams are
finite, so nothing deadlocks, and a stride-0 stream with all ports in phase takes
3,072 cycles.

Release 1.2: the oldest refused header first
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 1.2 bounds the wait, so that arbitrated streams of real-time code have a
worst case. Each arbiter keeps its section's refused headers in order of the cycle of
their first refusal, and headers first refused in the same cycle in order of port
number. The order never changes while they wait. A granted header leaves it and a
newly refused one joins at its end, behind every header already waiting. In each
cycle:

1. The bank granted in the previous cycle is excluded, as in release 1.1.
2. If the oldest waiting header is back in this cycle, it has priority and is
   granted unless its bank is excluded.
3. If the oldest waiting header is back in the next cycle, its bank is reserved, and
   no header is granted on it in this cycle.
4. Otherwise the first eligible header after the last one granted wins. Headers that
   are not the oldest keep the round robin and the exclusion.

The pointer moves on every grant. The oldest header can still be refused once by the
exclusion. This happens when it becomes the oldest because the previous oldest was
granted in the cycle before its return, on the same bank.

A round-robin choice among headers first refused in one cycle would not bound the
wait. With ports 0 and 1 sending bank 0 and port 3 bank 1, port 0 wins and ports 1
and 3 wait. Five cycles later bank 0 is reserved for port 1, port 2's fresh header on
bank 1 wins, and the pointer moves to 2. In the next cycle the oldest after the
pointer is port 3, which the exclusion refuses, and port 0's next header wins bank 0
over port 1. Ports 0 and 2 streaming then starve ports 1 and 3 for as long as they
stream.

The arbiter holds these registers beside release 1.1's grant register and pointer:

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - meaning
   * - ``due``
     - 3 per port
     - cycles until the port's refused header is back, 0 to 5, or 7 when none waits
   * - ``order``
     - 1 per pair of ports (28)
     - for ports ``p < q`` that both wait, whether ``p``'s header is the older
   * - ``wait_bank``
     - 1 per port
     - the bank of the waiting header, for the reservation

These are 60 flops an arbiter. Priority and reservation depend only on them, so they
settle early in the cycle and the pick gains one multiplexer on its way to the grant
register. The order bit of a pair is written only when one of the two is first
refused, so it needs no reset: a pair with a port that does not wait is never read.

Wait bound
^^^^^^^^^^

This section counts the refusals in a row of one header ``H`` with ``P`` ports on the section.
Let ``H`` be first refused in cycle ``f``. Headers refused later join behind ``H``, so
only the headers older than ``H`` in cycle ``f + 1`` can delay it, and each of them
is granted once before ``H`` or leaves earlier through the round robin.

First, the oldest waiting header ``X`` in cycle ``s`` is granted at its next return
``r >= s``, except that for ``r = s`` with ``X``'s bank granted in cycle ``s - 1`` it
is granted at ``s + 6``. For ``r > s``, ``X`` is still the oldest in cycle ``r - 1``
and not yet back, so nobody has priority then and ``X``'s bank is reserved. At ``r``
it has priority and its bank is not excluded. The exception needs a grant on ``X``'s
bank in cycle ``s - 1``, which the reservation forbids unless ``X`` was not yet the
oldest then, so the previous oldest was granted in cycle ``s - 1``.

By induction on the older headers, the oldest ones are then granted one after the
other, each at most six cycles after the previous one, or seven when the exclusion
refuses the new oldest. After ``k`` of them, ``H`` is the oldest and is granted in the
same way. With ``e`` of these ``k + 1`` steps lengthened to seven cycles, ``H`` is
granted no later than ``f + 6(k + 1) + e``. ``H`` is back only every six cycles, so
its refusals ``n`` satisfy ``n <= k + 1 + floor(e / 6)``.

If a header was granted in cycle ``f``, its port is neither ``H`` nor older than
``H``, so ``k <= P - 2``. If none was granted, ``H`` was refused by the reservation
(the exclusion needs a grant in cycle ``f - 1``, whose port cannot wait in cycle
``f + 1``). The oldest is then back in ``f + 1`` and granted there, the first step is
one cycle, and ``n <= k + floor((1 + e) / 6)`` with ``k <= P - 1``. In both cases
``n <= P - 1`` while fewer than six steps are lengthened, which holds for up to five
ports. At six to eight ports one more refusal needs six lengthened steps, and the
count gives ``B <= P``, so at most 8 refusals at eight ports.

The bound is reached. With all ports in phase on one bank, the last of the refused
headers waits behind every other port and is refused ``P - 1`` times. The specification
takes ``B = P - 1``, 7 at eight ports. The exhaustive check of the arbitration model gives
``B(P) = P - 1`` at two, three and four ports, the access checker's 120 streams reach 7
and no more at eight ports, and the arbiter asserts at most 7 refusals in a row for every header in
every testbench run. That six steps in a row cannot all be lengthened at eight ports
is not derived here.

The rule leaves the conflict-free mode, the load latency and the stride-0 stream
with all ports in phase (3,072 cycles) as they are in release 1.1.

Control path
~~~~~~~~~~~~

Commands and steps go from the front end to every slice with the same latency, and
status comes back alike. Counting from the edge that takes a command on the link:

.. list-table::
   :header-rows: 1

   * - edge
     - register
   * - ``a``
     - command link input register
   * - ``a + 1``
     - decoded command, broadcast register in the front end
   * - ``a + 2``
     - station control register
   * - ``a + 3``
     - slice control input register
   * - ``a + 4``
     - command queue entry; a load's ready pulse in the slice's status register
   * - ``a + 5``
     - station status register
   * - ``a + 6``
     - front end status register
   * - ``a + 7``
     - front end step register
   * - ``a + 8``
     - station control register
   * - ``a + 9``
     - slice control input register (the step)
   * - ``a + 10``
     - request register (edge 0 of the first requests)

The control loop from a slice's hold request to the first step that is withheld at
the slice is five edges (status register, station, front end status, step register,
station, slice control register).

Flow control
------------

Conflict-free streams issue in lockstep. A command is broadcast on acceptance into
a two-entry command queue in every slice, and the front end later broadcasts one
step per cycle. The generators run ahead of the issue point, so a port fetches store
data for a stream while the previous stream still issues.

Status from each slice:

- ``ready``, one pulse per conflict-free stream, in stream order. A load is ready
  once it is in the command queue and every earlier stream has sent its ready. A store
  is ready once the store-data queue holds the data of its first ``L + 1`` elements.
- ``hold``, a level: the slice can no longer cover the steps that the control loop
  may still deliver.
- ``done``, one pulse per arbitrated stream once every request of it was granted.
- ``retire``, one pulse per stream once its command-queue entry is free: a load after
  its 64th element reached the lane, a store after its 64th request left the port.

The front end counts ready, done and retire pulses for each slice. It broadcasts a
command only while every slice has a free command-queue entry, starts a
conflict-free stream's steps only when every slice has sent ready for it and the
previous stream, if arbitrated, is done in every slice, and starts an arbitrated
stream when the previous stream's last step has been sent or, if arbitrated, it is
done in every slice. It withholds steps from all slices in any cycle in which a
registered hold is high. A stall shifts the schedule of all ports alike, so it
cannot create a bank conflict.

Ready pulses keep stream order because the front end counts them in order: a
conflict-free load behind a conflict-free store would otherwise send its pulse first,
and the store's steps would start without its data.

After the hold register rises, the step registered in the same cycle and up to
``L + 1 = 6`` more can still reach the port. With D the queue depth, ``step`` one when
a step is registered in the current cycle, and ``in_flight`` the load requests issued
and not yet returned, the hold conditions are:

- loads: ``occupancy + in_flight + step + L + 1 > D + credits``;
- stores: fewer than ``L + 1 + step`` elements with their data are held ahead of the
  issue point, unless every remaining element of the stream already has its data
  (without this exception the end of every store stream would hold for ever).

Let ``a`` be the edges from a store request to its data transfer at the lane port
(2 for a lane that answers in the cycle after the request). The port registers the lane's
store data before the queue takes it. Full rate then needs ``D >= 9 + a`` and a
``store_request_limit`` of at least ``a + 2`` for stores, and ``D + credits >= 15`` for
loads (eight in flight, the registered step, six in the loop). At D = 24 and the largest
limit, back-to-back store streams run with no gap for ``a <= 10``; with the reset limit
of 8 they need ``a <= 6``.

Store requests go to the lane in access order and their data comes back in request
order, so each store-data queue entry holds the element's address, index and data.
In-order data would need a 33-entry queue: at base 32 and stride 1, port ``p``'s
elements 0 to 31 lie in bank 1, and every bank-0 access needs element 32 or above
within the first two steps.

Reset
-----

``rst_n`` is sampled at the spine's south end, stretched to at least 16 cycles, and
pipelined to the front end, the stations and every slice with equal delay. A clock
gate's enable includes the local reset, so gated registers are reset too. No
register has an asynchronous reset.

Data registers that a load or a command writes before their first use have no reset,
except the index registers of the port's sequencing: the command queue's first index
and block of each entry, and the address generator's first index, index increment,
block, block mask and sequence number (52 flops a slice). In the netlist the load
select shares gates with the index adder, so that in a four-state simulation the
unknown value of a register that was never written reached the loaded index, and the
first store request's index was unknown although the logic is correct for any power-up
value. With them reset, no control output is unknown after reset.

Queue depth
-----------

D sets both queues of a port. The first synthesis of the slice at D = 16 gave 10,151
cells, and a synthesis of the port alone grew by 2,571 cells from D = 16 to D = 24,
about 320 cells for each step of D. D = 24, the top of the plan's range, meets the
full-rate conditions above and is the depth built.

The plan first estimated about 22,000 cells a slice and about 193,000 for the block, with
17,000 in the spine. As built at D = 24, the slice synthesizes to 13,192 standard cells
and the spine to 16,007 (the slice's second run and top run 10). With their clock trees
and their hold and repair buffers, a slice places 15,857 cells and the spine 22,346, so
the eight slices and the spine hold 149,202. The port came out leaner than the plan
assumed, and at about 320 cells for each step of D the estimate would have needed a
depth near 50, twice the largest that the plan allows. The planned size is therefore
the measured one. Nothing is added to reach a size, and no function was left out.

Floorplan
---------

The slice is drawn with its outer (lane) edge on the west, its spine edge on the east
and its notch at the north-west corner. The notch, a third of the width by a quarter
of the height, is kept for the lane's register file: it is a placement blockage and a
routing obstruction on M1 to M5.

- The four macros sit in one row in the north band between the notch and the spine
  edge, in R0 or MY, so that the slice's M5 straps cross their M4 supply stripes. They
  form two facing pairs, one pair per bank, with their pins toward a routing channel of
  about 8 um between the pair. Channels under 14 um get no taps, so every gap in the
  band is under a placement blockage.
- Bank control and the section registers sit south of the macros near the spine edge.
  Port logic fills the south band from the lane edge to the spine edge.
- Lane pins are on the outer edge below the notch. Spine pins are on the spine edge,
  section pins in the north half and port pins in the south half.
- Signals and supply stay on M1 to M5.

Utilization is the area of the standard cells (taps included) and the macros over the
L-shaped core, measured on the routed slice by the project's target script. The target
is 52%.

The outline is sized from the routed slice, not the placed one, since the clock tree,
the hold buffers and the repairs after it add about a third to the synthesized cell
area. That growth was measured on the four routed slices, from Yosys's cell area at
synthesis (without the SRAMs) to the standard cell area of the final layout:

.. list-table::
   :header-rows: 1

   * - routed slice
     - synthesized (um2)
     - routed (um2)
     - growth
   * - first run
     - 2,223.7
     - 3,039.1
     - 1.367
   * - trial 1
     - 2,226.3
     - 3,046.5
     - 1.368
   * - trial 2
     - 2,226.3
     - 3,053.2
     - 1.371
   * - second run
     - 2,226.3
     - 3,058.2
     - 1.374

The RTL without the 42 unused store-queue flops synthesizes to 2,193.8 um2 of standard
cells. At the mean growth of 1.370 the routed slice holds about 3,006 um2 of cells, 27
um2 of taps and 2,809 um2 of SRAMs, 5,841 um2 in all, which needs 11,233 um2 of core at
52%. With the core margin of 1.08 um and a notch of a third of the width by a quarter of
the height, snapped to 0.432 um across and 2.16 um up, the nearest outline is 144.72 x
88.56 um with a notch of 48.384 x 21.6 um. Its core is 11,272 um2, which gives 51.8% at
the mean growth and 51.7% to 51.9% over the four runs' range. The die is 12,816 um2.

Main sizes:

.. list-table::
   :header-rows: 1

   * - size
     - value
     - derived from
   * - slice outline
     - 144.72 x 88.56 um, notch 48.384 x 21.6 um
     - 52% utilization on the routed slice, from the synthesized area and the measured
       growth above
   * - macro band
     - 96.3 x 43.1 um east of the notch
     - four 16.72 x 42.0 um macros, two 8 um channels, 1.08 um gaps
   * - spine
     - 60 um
     - 1,472 wires along the spine (98 from every source station, 86 from every
       destination station) against about 1,860 usable vertical tracks on M3, M5
       and M7 in 40 um, which overflowed
   * - die
     - 364.176 x 371.52 um
     - two slice columns, the spine, four slice rows and their channels
   * - control loop
     - 5 edges
     - status, station, front end, step, station, slice registers
   * - load latency
     - 9 cycles to the lane's capture edge
     - the request pipeline

The top places the slices as four mirrored pairs: slices 0 to 3 in the west column
(R0, south to north) and slices 4 to 7 in the east column (MY), slice ``i`` beside
slice ``i + 4``. The spine between the columns holds the station beside each slice and
the front end at its south end. Channels between stacked slices are at most 12 um. The
command link pins are on the die's south edge at the spine, and each lane's pins on the
die's west or east edge in line with its slice's lane pins. The top routes on M1 to
M7, over the slices on M6 and M7, and the notches stay empty on M1 to M7.

Clock
-----

There is one clock, ``clk``, and one domain. It enters at the spine's south end and is
taken to the middle of the spine, from which a trunk runs north and south on the
centerline with equal latency to every tap. At each pair's height one tap drives both
slices and both stations, with equal wire to each side, so that mirrored neighbors
share as much of the tree as possible. The slice's own tree is built once in the master
and is the same in all eight copies, and the stations are clocked to match the slice's
insertion delay. Registers with a common enable on wide datapaths are gated with
``ICGx1_ASAP7_75t_R`` through the wrapper ``vlsu_clock_gate``; the gate's test enable
is ``scan_en``.

Scan
----

Every register is a scan flop. Chains are stitched by location within each level, at
most about 1,000 flops each: six in each slice (``scan_in[5:0]``) and four of the
top's own (``scan_in[51:48]``). A slice holds 4,833 flops at D = 24, so four chains
would hold about 1,208 each; six hold 805 or 806. Shift runs at 100 MHz in the mode ``shift``, where
``scan_en`` is an input timed on the 10 ns clock. The mode ``func`` holds ``scan_en``
at 0. There is one clock edge and one domain, so the chains need no lockup latches.

Power
-----

- Slice: M1 and M2 rails, M5 straps over the whole slice and the macros (whose supply
  pins are M4 stripes), and the M5 straps as the slice's supply pins.
- Top: M8 and M9 straps, joined through M6 and M7 to the slices' M5 straps and down to
  the spine's rails, fed from the bump pad shapes on M9, with bumps over the macro bands
  where the density is highest.
- The static drop is held within 2.5% per rail, 0.5% inside the slice and 2.0% at the
  top, with 3 mW per macro, at the SS corner.

Timing budgets
--------------

Lane links have 366 ps outside the block and the command link 407 ps. Every spine port
of the slice sees a station register a few tens of um away, so the first budget gives
the slice 70% of the cycle on each spine port and the top 30%. No slice port drives or
receives a wire along the spine. The lane ports keep the specification's budget less
the top's short path to the die edge. The budgets and their placed slack are in the
budget table. The set is rebudgeted once from flat timing with extracted parasitics
and then frozen, and all eight copies share it.

The scan ports carry data only while shifting. The top's mission-mode constraints
therefore leave its scan outputs untimed, and the shift mode times them on the 10 ns
clock.

RTL freeze
----------

The RTL is frozen from the first routed pass on. A later change to rtl/ needs a reason
from a timing or layout report, a review finding or a failing test, and its commit
message and run record name that reason. No change is waiting.

Four changes have been made since the freeze. The first touches only checks.
Sign-off's netlist simulation starts from random state, and the invariant checks of the
front end, stations, arbiters, section and port queues judged registers before the first
reset reached them, so every run stopped. Each check now waits for the fourth edge, when
``rst`` has first been driven from ``rst_n`` through its pipeline. The checks are not
synthesized, and the synthesized netlists of both levels are unchanged.

The other two remove logic that does no work. The mutant analysis found both as
survivors that no port can observe, and they were made because every cell must serve the
function.

- The store-data queue keeps a ready mark and a fill select only in the entries that a
  stream's sixth request can reach. The port counts its store requests modulo 64 from
  reset, in step with the queue pointers, so that request lands in entry (64k + 5) mod D
  for some k. At D = 24 these are entries 5, 13 and 21. The set is derived from D, and
  every other entry reads both as 0, which saves 42 flops a slice at D = 24.
- The port takes ``store_request_limit`` as received. The front end clamps the value to
  1 to 16 when it is written, and the port's invariants check that range.

With the previous RTL as a twin on the same inputs, the bench's twelve runs show no
difference at any top output (Mutant runs, section "Results").

A fourth change followed from a failing test. The four-state netlist simulation of both
levels (``make gatesim``) read ``lane_st_req_index`` unknown with ``lane_st_req_valid``
high from the slice's first store stream on, and at the top 512 loaded elements unknown
after the store. A trace through the placed slice's netlist led to the address
generator's and command queue's index registers, which had no reset: see section Reset.
They are now reset. The synthesized slice netlist then passes the four-state simulation
at the slice and, under the top's netlist, at the top; before the change the same
simulation of the synthesized slice failed.
