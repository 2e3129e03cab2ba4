Interface of the vector memory
==============================

The vector memory ``vlsu`` holds 8192 elements of 64 bits and serves eight vector
lanes, one port each. A stream moves 512 elements between the memory and the lanes:
lane ``p`` holds stream elements ``64p`` to ``64p+63``, and the 6-bit element index
seen on the lane ports is the element number modulo 64. Element ``e`` of a stream
with base ``B`` and stride ``S`` lies at address ``(B + e*S) mod 8192``.

All ports are synchronous to the rising edge of ``clk``. Every input is sampled by
a register and every output is driven by a register, at both levels, so a transfer
on a valid/ready pair happens at an edge where both were high before the edge.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - clock, 1.2288 GHz in mission mode, 100 MHz during scan shift
   * - ``rst_n``
     - in
     - 1
     - reset, active low, synchronous to ``clk``
   * - ``cmd_valid``
     - in
     - 1
     - command packet offered
   * - ``cmd_ready``
     - out
     - 1
     - command packet taken at this edge if ``cmd_valid`` is high
   * - ``cmd_data``
     - in
     - 64
     - command packet
   * - ``lane<i>_st_req_valid``
     - out
     - 1
     - store element requested from lane ``i``
   * - ``lane<i>_st_req_index``
     - out
     - 6
     - index of the requested element
   * - ``lane<i>_st_valid``
     - in
     - 1
     - store data offered, in request order
   * - ``lane<i>_st_data``
     - in
     - 64
     - store data
   * - ``lane<i>_st_ready``
     - out
     - 1
     - store data taken at this edge if ``lane<i>_st_valid`` is high
   * - ``lane<i>_ld_valid``
     - out
     - 1
     - load element delivered to lane ``i``
   * - ``lane<i>_ld_index``
     - out
     - 6
     - index of the delivered element
   * - ``lane<i>_ld_data``
     - out
     - 64
     - load data
   * - ``lane<i>_ld_credit``
     - in
     - 1
     - one load slot returned by lane ``i`` (one per cycle at most)
   * - ``lane<i>_flush``
     - out
     - 1
     - the slice of lane ``i`` is in reset
   * - ``scan_en``
     - in
     - 1
     - scan shift enable (held at 0 in mission mode)
   * - ``scan_in``
     - in
     - 52
     - scan chain inputs: bits ``6i`` to ``6i+5`` feed slice ``i``, bits 48 to 51 the top's own chains
   * - ``scan_out``
     - out
     - 52
     - scan chain outputs, numbered as ``scan_in``

``<i>`` runs from 0 to 7. Scan chains are stitched after synthesis, so in the RTL
``scan_out`` is driven low and ``scan_in`` is read only by the chains that the flow
inserts.

Command link
------------

The vector sequencer sends one 64-bit packet per transfer. Bits 63 to 60 give the
packet's kind. The sequencer may lower ``cmd_valid`` or change ``cmd_data`` before the
packet is taken.

.. list-table::
   :header-rows: 1

   * - ``cmd_data[63:60]``
     - kind
     - fields
   * - ``4'h1``
     - load stream
     - ``[12:0]`` base address, ``[28:16]`` stride
   * - ``4'h2``
     - store stream
     - ``[12:0]`` base address, ``[28:16]`` stride
   * - ``4'h8``
     - configuration write
     - ``[35:32]`` register number, ``[15:0]`` value
   * - others
     - reserved
     - taken and dropped, with no effect

Unused bits are ignored. The stride is a 13-bit two's complement number and is
used modulo 8192, so a stride of -1 is ``13'h1fff``. Addresses wrap past 8191.

A stream runs conflict-free when its stride ``S`` (modulo 8192) is an odd multiple
of 1, 2, 4, 8, 16 or 32. It runs in the arbitrated mode when ``S`` is 0, when
``S`` is a multiple of 64, or when ``force_arbitrated`` is set. The mode changes
only the timing: the data moved is the same, except which element a store keeps where
two of its elements meet on one address (Where requests meet).

Configuration registers
-----------------------

.. list-table::
   :header-rows: 1

   * - number
     - name
     - bits
     - reset
     - meaning
   * - 0
     - ``control``
     - ``[0]`` ``force_arbitrated``
     - 0
     - every later stream runs in the arbitrated mode
   * - 1
     - ``store_request_limit``
     - ``[4:0]``
     - 8
     - most store requests a port leaves unanswered; a field value of 0 is taken
       as 1 and values of 17 to 31 as 16

Other register numbers are ignored. A configuration write waits in the command
link until every earlier stream has finished in every slice, and then applies to
every later stream and to none before it. Registers are write-only.

Lane ports
----------

Loads
~~~~~

The slice drives ``ld_valid`` with ``ld_index`` and ``ld_data`` for one cycle for
each element that it delivers, at most one per cycle, in the port's access order
(see the specification, section Access order). It delivers only while it holds a
credit, and each delivery uses one. The lane returns a slot by a one-cycle pulse on
``ld_credit``. The lane must capture every element that it has a slot for.

Credits start from zero at the end of reset. After ``flush`` falls, the lane returns
each of its free slots as a credit. The slice can count up to 63 credits. A credit pulse
sampled at one edge can raise ``ld_valid`` after the second edge after it at the
earliest (the lane captures at the third). Every element of a load stream reaches its
lane before any element of a later load stream.

Stores
~~~~~~

The slice requests each store element from the lane with a one-cycle pulse on
``st_req_valid`` and its index on ``st_req_index``, at most one per cycle, in the
port's access order. The lane returns the data in request order on ``st_data``
with ``st_valid``, holding both until ``st_ready`` is high at an edge. ``st_ready``
is high whenever the slice is out of reset.

A request is unanswered from its pulse until its data is taken. A take at the edge
of a new request answers an earlier request, and the new one counts as unanswered. The slice never
leaves more than ``store_request_limit`` requests unanswered, and the lane must be
able to hold that many. The lane may answer after any delay. The stream waits, and
nothing is lost.

The slice sends no store request for a stream until its lane has received every
element of every earlier load stream. The lane must answer a store request with the
register contents after all the load elements that it received before the request.

Flush
~~~~~

``flush`` is high while the slice is in reset (see Reset). While it is high the lane
must drop ``st_valid`` and every store request it has not answered, and must free
every load slot. From the second cycle after ``flush`` rises until it falls, the lane
keeps ``st_valid`` and ``ld_credit`` low. After ``flush`` falls, it returns its free
slots as credits.

Reset
-----

``rst_n`` is sampled at the spine's south end. The internal reset is stretched to
at least 16 cycles, whatever the length of the ``rst_n`` pulse, and is pipelined to
the front end, the stations and every slice so that all of them enter and leave reset
at the same edge. At power-up ``rst_n`` must be held low for at least 16 cycles.

.. list-table::
   :header-rows: 1

   * - edge, counted from the edge that samples ``rst_n`` low
     - event
   * - 0
     - ``cmd_ready`` is low after this edge
   * - 3
     - the internal reset rises in the front end, every station and every slice
   * - 4
     - every control register holds its reset value; queues, credits and streams in
       flight are dropped; ``ld_valid``, ``st_req_valid`` and every ``st_ready`` are low and
       ``lane<i>_flush`` is high after this edge
   * - ``R`` (at least 3 + 16, and 3 cycles after ``rst_n`` is sampled high, whichever is later)
     - the internal reset falls everywhere
   * - ``R + 1``
     - the logic runs again; ``lane<i>_flush`` is low and ``cmd_ready`` is high after
       this edge

A low sample of ``rst_n`` at edge ``R - 2`` or later begins a new reset with that edge
as its edge 0, so ``lane<i>_flush`` falls for one to three cycles between the two
resets while ``cmd_ready`` stays low, and credits returned in that gap are dropped by
the second reset; a low sample before edge ``R - 2`` belongs to the running reset,
which then ends at edge 19 or 3 cycles after ``rst_n`` is next sampled high,
whichever is later, with no new 16-cycle stretch.

While in reset ``cmd_ready`` and every ``st_ready`` are low, ``ld_valid`` and
``st_req_valid`` are low, and ``ld_credit`` and ``st_valid`` are ignored. The memory
contents are kept. A store stream that a reset cuts short leaves each word that it
addresses with either its old value or the data of one of the stream's elements that
address it. Configuration registers return to their reset values. A command
can be accepted in the first cycle that ``cmd_ready`` is high.

Timing
------

.. list-table::
   :header-rows: 1

   * - figure
     - cycles
     - counted
   * - load latency
     - 9
     - from the edge that loads the port's request register to the edge at which
       the lane captures the element, with a credit held
   * - command to first request
     - 10
     - from the edge that takes a conflict-free load command on the link, in an idle
       block, to the edge that loads its first requests
   * - stream issue
     - 64
     - steps of a conflict-free stream, one element per port per step, with no
       back-pressure

A conflict-free stream's first requests go out together in every port, and each
later step follows one cycle after the previous one unless the block holds its
steps. Back-to-back conflict-free streams continue the step sequence with no gap, for
stores as long as every lane answers a store request within ``store_request_limit - 2``
cycles and at most 10 cycles (6 at the reset value), except a store after a load, whose
requests wait as stated under Stores.
An arbitrated stream issues each port's elements in element order, with one request
outstanding per port.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a later stream reads or writes an address that an earlier stream wrote
     - it sees the earlier stream's data; streams take effect in command order, in
       both modes and across modes
   * - a store stream of stride ``32*sigma`` (conflict-free, ``x = 5``)
     - elements ``e`` and ``e+256`` (``e < 256``) meet on one address. The element
       written in the later step is kept: ``e+256`` if
       ``((e mod 64) div 2 - e div 64) mod 32 < 4``, otherwise ``e``
   * - an arbitrated store stream whose elements meet on one address
     - within one port the later element is kept; between ports the order is free
   * - two ports on one section in the arbitrated mode
     - the section's arbiter grants one request per cycle and the other port
       issues its request again; the order is free. Release 1.2 refuses a request
       at most 7 times in a row (the oldest refused request first, specification,
       Wait bound), so a load lane whose slice is never out of credits receives
       consecutive arbitrated elements at most 48 cycles apart; release 1.1 has no bound
   * - a store after a load into the same lane
     - the store's requests wait until the lane has received all of the load's
       elements
   * - a command arriving while a stream runs
     - it is taken while the command queues have room and runs after the earlier
       streams
   * - a configuration write arriving while a stream runs
     - it is held until every earlier stream has finished, and applies to later
       streams only

Slice ports
-----------

The slice ``vlsu_slice`` is placed eight times. Its lane ports are the top's
``lane<i>_*`` without the prefix (``lane_st_req_valid`` and so on), and it has
``clk``, ``rst_n`` (from its station), ``scan_en``, ``scan_in[5:0]`` and
``scan_out[5:0]``. ``slice_id[2:0]`` is tied at the top and gives the slice's port
and section number. Every other port faces its station on the spine.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``spine_preq_valid``
     - out
     - 1
     - port request, edge 0
   * - ``spine_preq_arb``
     - out
     - 1
     - the request is the data phase of an arbitrated request
   * - ``spine_preq_write``
     - out
     - 1
     - store
   * - ``spine_preq_section``
     - out
     - 3
     - section, address bits ``[8:6]``
   * - ``spine_preq_bank``
     - out
     - 1
     - bank in section, address bit 5
   * - ``spine_preq_row``
     - out
     - 9
     - ``{A[12], A[11:9], A[4:0]}``: macro in bank, then macro row
   * - ``spine_preq_data``
     - out
     - 64
     - store data
   * - ``spine_preq_tag``
     - out
     - 6
     - element index
   * - ``spine_preq_hdr_valid``
     - out
     - 1
     - arbitrated request header, two cycles ahead of its data phase
   * - ``spine_preq_hdr_section``
     - out
     - 3
     - header section
   * - ``spine_preq_hdr_bank``
     - out
     - 1
     - header bank
   * - ``spine_sreq_valid``
     - in
     - 1
     - section request, edge 2
   * - ``spine_sreq_write``, ``_bank``, ``_row``, ``_data``, ``_tag``
     - in
     - 1, 1, 9, 64, 6
     - as for the port request
   * - ``spine_sreq_port``
     - in
     - 3
     - the requesting port
   * - ``spine_srd_valid``
     - out
     - 1
     - section read return, edge 5
   * - ``spine_srd_data``, ``_tag``, ``_port``
     - out
     - 64, 6, 3
     - read data, element index, requesting port
   * - ``spine_prd_valid``
     - in
     - 1
     - port read return, edge 7
   * - ``spine_prd_data``, ``_tag``
     - in
     - 64, 6
     - read data and element index
   * - ``spine_ctl_cmd_valid``
     - in
     - 1
     - a stream command for the slice's two-entry command queue
   * - ``spine_ctl_cmd_store``, ``_arb``, ``_base``, ``_stride``
     - in
     - 1, 1, 13, 13
     - the command: store, arbitrated mode, base, stride
   * - ``spine_ctl_step``
     - in
     - 1
     - one step of the conflict-free stream at the issue point
   * - ``spine_ctl_start``
     - in
     - 1
     - the arbitrated stream at the issue point may start
   * - ``spine_ctl_grant``
     - in
     - 1
     - the header sent 5 cycles before was granted
   * - ``spine_ctl_st_limit``
     - in
     - 5
     - ``store_request_limit``, changed only while the slice is idle
   * - ``spine_sts_ready``
     - out
     - 1
     - one pulse per conflict-free stream: the slice can take its steps
   * - ``spine_sts_hold``
     - out
     - 1
     - withhold steps from every slice
   * - ``spine_sts_done``
     - out
     - 1
     - one pulse per arbitrated stream: every request of it was granted
   * - ``spine_sts_retire``
     - out
     - 1
     - one pulse per stream: its command-queue entry is free again

The edges are those of the request pipeline in the specification, section Pipeline.
Between a slice and its station every signal is registered on both sides.
