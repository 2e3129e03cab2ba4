Mutant runs
===========

``make mutants`` runs ``signoff run signoff/vlsu.toml --only mutants`` on the top's bench.
The draw is the same from run to run while the mutated expressions keep their text.

Results
-------

.. list-table::
   :header-rows: 1

   * - bench
     - all modules (bar 26 of 30)
     - control logic (bar 14 of 20)
   * - before the stores test's pauses
     - 27 of 30 caught, 1 proved equivalent
     - 17 of 20 caught, 2 proved equivalent, 1 set aside
   * - with the pauses, and with the front end's reset stretch as a row of ones
     - 27 of 30 caught, 1 proved equivalent
     - 18 of 20 caught, 2 proved equivalent, 1 set aside
   * - with the store queue's unreachable marks and the port's second limit clamp removed
     - 27 of 30 caught, 1 proved equivalent
     - 18 of 20 caught, 2 proved equivalent, 1 set aside
   * - with the index registers of the port's sequencing reset
     - 28 of 30 caught, 2 proved equivalent
     - 18 of 20 caught, 2 proved equivalent, 1 set aside

The survivor at ``vlsu_store_queue.sv:92`` (``mark[18]`` stuck at 1) was answered with a
better test: in the stores run each lane in turn answers three of a store's first six
requests and pauses for 80 cycles while the stream ahead still issues, at each of the
three offsets where a stream can start in the 24-entry store-data queue. A store marked
ready too early is stepped without its data, and the load that follows fails the run.
The mutant now fails ``test=stores,seed=4`` at edge 29,839.

The row before the last is on the RTL that removes the marks and fill selects of the store-queue
entries that no mark can reach, and the port's repeat of the front end's limit clamp.
The draw moved with the RTL. The survivor at the fill-select term of entry 2 went with
the logic it pointed at, and one at ``vlsu_port.sv:292`` took its place, so the counts
are unchanged. The removal itself was checked with the twin comparison described below,
with the previous RTL as the twin and the assertions kept in: no difference at any top
output in the 337,734 edges of the twelve runs.

The last row is on the RTL that resets the command queue's and address generator's
index registers (the specification, sections Reset and RTL freeze). The draw moved
again: the survivor at ``vlsu_port.sv:292`` is no longer drawn, and four of the five
survivors below remain, with their arguments unchanged. The two mutants proved
equivalent in the whole-design draw are the port's reset of its spine-side state
(``vlsu_port.sv:465``) and a constant bit in the command queue's index write.

Survivors
---------

Each was built as a mutated copy of the RTL and run against all twelve runs, which pass,
and against a twin of the clean design with the same inputs, comparing every top output
at every edge after reset (337,734 edges, no difference). The copy changes every instance
of the module, not only the drawn one, and leaves the assertions out as the mutant runs
do. The same comparison finds differences in six of the twelve runs (24,301 edges of the
stores run) for ``mark[18]`` stuck at 1, which the bench catches. That supports the
arguments below; it is no proof.

.. list-table::
   :header-rows: 1

   * - mutant
     - why no port shows it
   * - ``vlsu_port.sv:292``, bit 4 of ``request_count`` stuck at 0 in the mark compare
     - the 22nd request of each stream is marked as well; its fill sets the ready-held bit
       of the stream's own command entry, which the sixth request's fill has already set
       and which is cleared only when the entry is written again after the stream retires
   * - ``vlsu_cmd_queue.sv:192``, bit 0 of ``issued`` stuck at 0
     - a load entry stays valid until its 64th delivery, and the other entry cannot
       finish 64 issues before then, so the bit is never read as set. The command queue's
       retire invariant fails on it, but the mutant runs leave assertions out
   * - ``vlsu_store_queue.sv:157``, entry 11 reads index 15
     - the index becomes only a write's tag, which comes back with no read valid and
       reaches no lane port; the slice's own ``spine_preq_tag`` would show it
   * - ``vlsu_port_issue.sv:111``, the reissue condition of ``hdr_bank`` inverted
     - between a header and its reissue the bank is copied every cycle, so it is right
       when the reissue goes out, and the arbiter reads it only with a header valid
   * - ``vlsu_addr_buffer.sv:111``, ``stream_end`` stuck to ``half``
     - the bank-order register is back at (0, 1) after the two takes of every sequence,
       and arbitrated streams never rotate it, so the extra restart changes nothing

The ``issued`` bits behind the survivor at ``vlsu_cmd_queue.sv:192`` do no work in any
reachable state, and are unchanged.
