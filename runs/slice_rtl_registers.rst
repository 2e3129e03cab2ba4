Slice register names in the rtl check
=====================================

Sign-off of the routed slice failed the rtl check's registers item. It reported that 61
of 4,880 registers differ from the RTL, and that 38 registers of the final netlist have
no partner. This record gives the cause. Nothing in the RTL or the flow was changed for
it.

Finding
-------

The logic is equal to the RTL. Synthesis packs the store queue's address and index words
into rows of eight entries, and the row registers of rows 1 and 2 carry the names of
RTL entries 1 and 2. The check pairs a register with the netlist register of the same
name where there is one, so it compares RTL entry 1 with netlist entry 8 and RTL entry 2
with netlist entry 16. The 23 issue registers read those words and fail with them. Once
the names are put back by entry, the same check proves every register of the slice but
29 command queue registers, which it leaves undecided and which show no difference in
its random runs.

The miss is therefore neither a difference in logic nor the loss of registers that do
no work. It is a pairing fault of the check, set off by a legitimate renaming in
synthesis.

.. list-table::
   :header-rows: 1

   * - group
     - registers
     - cause
     - evidence
   * - store queue words 1 and 2
     - ``u_port.u_store_queue.addr[1][0]`` to ``addr[2][12]`` and ``index[1][0]`` to
       ``index[2][5]`` (38, reported as differing), with their true partners
       ``addr[0][13]`` to ``addr[0][38]`` and ``index[0][6]`` to ``index[0][17]`` (38,
       reported without a partner)
     - renamed by memory widening in synthesis, then paired by name with the wrong
       netlist register
     - Yosys widens both memories by a factor of 8, and netlist register
       ``addr[r][b]`` is written under ``reserve_ptr[8r + b/13]`` (``b/6`` for
       ``index``), so ``addr[1][0]`` holds entry 8 and ``addr[0][13]`` entry 1. With
       entry names the check proves all of them.
   * - issue registers
     - ``u_port.u_issue.hdr_bank``, ``hdr_section[2:0]``, ``preq_bank``,
       ``preq_section[2:0]``, ``preq_row[8:0]``, ``preq_tag[5:0]`` (23, reported as
       unmatched)
     - consequence of the first group
     - These are the only registers whose data input the store queue's address and
       index words reach (all others reach them through scan inputs alone). Their own
       names are the same in the RTL and both netlists, and with entry names in the
       store queue the check proves them.

How the names arise
-------------------

``vlsu_store_queue`` declares ``addr`` and ``index`` as arrays of 24 words. Each entry
of the ``g_entry`` loop writes its own word, and the read loop reads every word at a
constant index. Yosys makes each array a memory with 24 write and 24 read ports at
constant addresses. The memory pass then merges ports at adjacent aligned addresses
into wide ports and widens the memory, so that ``addr`` becomes four rows of 104 bits
and ``index`` four rows of 48 bits. The memory map turns the rows into registers, and
the net split names each bit ``addr[row][bit]``. Row 3 holds no entry and is removed.
A netlist register ``addr[r][b]`` therefore holds entry ``8r + b/13``, bit ``b mod 13``.

The flow's synthesis log is quiet and shows only the pass headers
(``3.17.7. Executing MEMORY_SHARE pass``, ``3.17.8. Executing OPT_MEM_WIDEN pass``,
``4.2. Executing MEMORY_MAP pass``). The flow's memory report after coarse synthesis
(``mem.json``) lists ``u_port.u_store_queue.addr`` with width 104 and size 4, and
``u_port.u_store_queue.index`` with width 48 and size 4. The same synthesis, run again
from the flow's canonical RTLIL with a full log, prints these lines.

::

   Widening base width of memory u_port.u_store_queue.index in module vlsu_slice by factor 8.
   Widening base width of memory u_port.u_store_queue.addr in module vlsu_slice by factor 8.

The check reads the RTL with Yosys's own front ends, and its read log has
``Replacing memory \addr with list of registers. See rtl/vlsu_store_queue.sv:94``. Its
RTL side therefore holds ``addr[0]`` to ``addr[23]`` of 13 bits each.

.. list-table::
   :header-rows: 1

   * - RTL register
     - netlist register of the same name holds
     - true netlist partner
   * - ``addr[0][0:12]``
     - entry 0
     - ``addr[0][0:12]``
   * - ``addr[1][0:12]``
     - entry 8
     - ``addr[0][13:25]``
   * - ``addr[2][0:12]``
     - entry 16
     - ``addr[0][26:38]``
   * - ``addr[3][0:12]`` to ``addr[23][0:12]``
     - no register of that name
     - ``addr[r][13j:13j+12]`` for entry ``8r + j``

The ``index`` words follow the same pattern with 6 bits. The address buffer's
``first_addr``, ``first_index``, ``partner_addr`` and ``partner_index`` are widened too,
by a factor of 2 into a single row. No row 1 exists there, so no name collides, and the
check pairs them correctly.

Other candidate causes do not apply. All 24 ``mark`` and 24 ``entry`` registers of the
store queue, whose dead logic the specification names in its section RTL freeze, remain
in both netlists under their names and pass. None of the 61 registers is constant, since
each is written under its reserve pointer bit. The scan swap keeps instance names, and
``u_port.u_store_queue.addr[1][0]$_DFFE_PP_`` is a ``DFFHQNx1`` after synthesis and an
``SDFHx1`` in the final netlist under the same name. The flattened names agree between
the two netlists and the check's flattened RTL.

What was run
------------

The scripts are in ``build/rtlreg`` (``run.sh`` repeats all of them, in 14 minutes on
two threads). They read the frozen RTL with its assertions ignored, and no flow target
was run. The sign-off runs used a configuration in that
folder that differs from the slice's only in the routed database it reads. In the
Yosys equivalence runs the clock gate cell is modelled as the clock ANDed with its
enables, the same model on both sides, and the SRAM macros are cut at their pins.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - Entry of each address and index register, from the reserve pointer bit in its
       data cone, in the synthesized and the final netlist
     - all 456 registers in both netlists follow ``8r + b/13`` (``b/6``). A copy of the
       final netlist with two names swapped fails on those two.
   * - Registers whose data input the address and index words reach
     - exactly the 23 issue registers of the second group, in both netlists
   * - Sign-off rtl check on a copy of the routed database with the 456 registers
       renamed by entry (``--only rtl``)
     - registers pass, 4,851 of 4,880 proved. Outputs, clocks, resets and macros pass.
       The only failing item says that nothing fails under the pending row
       ``vlsu_slice:rtl:registers``.
   * - Sign-off equiv check on the same copy against the unchanged synthesized netlist
       (``--only equiv``)
     - fails in mirror image. 61 registers differ, ``addr[8]``, ``addr[16]``,
       ``index[8]`` and ``index[16]`` have no partner, and the same 23 issue registers
       are unmatched.
   * - Store queue alone (``DEPTH = 24``), the flow's front end and synthesis commands
       to generic gates, Yosys equivalence with its RTL
     - widened as in the slice. With the names as synthesized, 57 of 1,970 points are
       unproven (words 1 and 2 and the head outputs). With entry names, all 2,369 are
       proven.
   * - Store queue alone with ``memory -nowiden`` ahead of synthesis
     - no widening, entry names, all 2,369 points proven with the names as they are
   * - Whole slice from the flow's canonical RTLIL to generic gates, once as the flow
       runs it and once with ``memory -nowiden vlsu_store_queue*`` ahead of synthesis
     - 15,360 cells and 4,833 flip-flops in both, with the same counts of every cell
       type. Only the 399 store queue names that are not shared differ. Yosys
       equivalence proves the two equal with the flow's names changed by entry (all
       6,179 points), and leaves 57 points unproven without that change.

Neither run of the rtl check is a full proof. The failing run left 34 command queue
registers undecided, and the run with entry names left 29 of them (``a_rotation_term``,
``b_first_offset`` and ``first_index`` bits). These rest on random runs, in which the
run with entry names found no difference in 64 runs of 20,000 cycles. The module and slice
equivalences stop at generic gates and leave out ABC's mapping and the back end.

Two variants were tried and set aside. ``memory -nowiden`` on the whole design, or on
the store queue and the address buffer together, changes the generic netlist (15,400
and 15,402 cells, and the whole-design variant has one flip-flop fewer).

Recommendation
--------------

Name the store queue's registers by entry at the next synthesis of the slice. The
specification's section RTL freeze already holds two changes for that pass. A script
with the single command ``memory -nowiden vlsu_store_queue*``, given to ORFS through
``SYNTH_CANONICALIZE_TCL`` in ``flow/slice/config.mk``, maps the two memories before the
memory pass can widen them. The whole-slice run above applied it to the canonical RTLIL
that this step writes just after the hook, and shows that this keeps every
generic cell count and proves the result equal to the flow's, so only register names
change. The equiv and rtl checks can then pair every register by name. The gate
netlist still comes from that new synthesis run, and the layout follows from it.

Renaming the registers in the routed database alone does not clear the miss, because
the equiv check then fails in the same way against the synthesized netlist. Until the
next pass, the pending row can give this cause with a ``tool:`` reason, and the rtl
check on the renamed copy of the database can stand in as the check it rests on.
