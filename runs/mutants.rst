Mutant runs
===========

``make mutants`` runs ``signoff run signoff/vlsu.toml --only mutants`` on the top's bench
(``make mutants-top``, release 1.1's RTL) and ``signoff run signoff/vlsu_eco.toml --only
mutants`` on the ECO's patched copy, whose arbiter is release 1.2's (``make
mutants-eco``). CI runs both. The draw is the same from run to run while the mutated
expressions keep their text.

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

The ECO configuration
---------------------

On the host AMD EPYC, 15 cores, extensions avx avx2 fma sse4_2 (``scripts/host.sh``), at
the commit that added ``make mutants-eco`` to CI, the two runs side by side with six jobs
each:

.. list-table::
   :header-rows: 1

   * - configuration
     - all modules (bar 26 of 30)
     - control logic (bar 14 of 20)
     - time
   * - ``signoff/vlsu.toml``, release 1.1's RTL
     - 28 of 30 caught, 2 proved equivalent
     - 18 of 20 caught, 2 proved equivalent, 1 set aside
     - 470 s
   * - ``signoff/vlsu_eco.toml``, the patched copy
     - 27 of 30 caught, 2 proved equivalent
     - 18 of 20 caught, 2 proved equivalent, 1 set aside
     - 569 s

Coverage of the patched copy on the same host (``make coverage-eco``, 47 s with three
jobs): 100% of lines and branches, 411 points with the 4 of the configuration's
exclusion left out; release 1.1's RTL gives 100% of 389 points (``make coverage-top``).

The ECO draw holds six mutants of the new arbiter: four over all modules (``order``
bits stuck at 0 at line 134 in two stations, bit 2 of ``due[p]`` inverted at line 118,
and bit 0 of ``due[p]`` stuck at 1 where ``waiting`` reads it at line 47) and two in
control logic (the station's reset stuck at 1 at the countdown's reset, line 112, and
``refused[0]`` stuck at 0 as the bank register's enable, line 123). The arbitrated run
(``test=arbitrated,seed=6``) catches five. Its other survivors are the four of release
1.1 in the table above, with the same arguments; release 1.1's draw holds one mutant of
its own arbiter, which the workload run catches.

The survivor at ``vlsu_arbiter.sv:47`` is proved equivalent by ``make
arbiter-mutant-proof``, since no test can catch it. The countdown ``due[p]`` is 7 when no
refused header of the port waits and is loaded with 5 at a refusal; from 5 it counts
down to 0 and wraps to 7. It never holds 6, the only value at which the mutant's
``waiting`` differs. The proof reads the arbiter and a copy with the mutant
(``formal/mutant.py``) and runs Yosys's equivalence passes (``formal/arbiter_equiv.ys``):
every pair of like-named signals is equal in a cycle once all pairs were equal in the
two cycles before it, and all 251 pairs are proved (``equiv_status``: 251 proven, 0
unproven). That is the induction step. Its base is argued, not run: from the start of
zeros that the mutant analysis uses, every countdown is 0, and from reset it is 7. So
the two copies agree in the first cycle, and one cycle later every countdown is 7, 5 or
the one before it, never 6. ``make arbiter-mutant-proof-fails`` runs the same proof on
bit 1 of ``due[p]`` stuck at 0 there, which marks every idle port as waiting; 24 pairs
are left unproven and the proof fails, as it must. Both targets run in CI. The sign-off
command's own analysis did not decide this mutant in its time, so ``signoff run`` still
counts it as a survivor.

