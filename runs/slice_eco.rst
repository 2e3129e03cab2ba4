Slew repair on the routed slice
===============================

Seven pins of the routed slice are over the 320 ps slew limit at SS, on the SRAM
write-data nets (worst ``place1771/A``, 399.7 ps). Two trials of a scripted repair on
the routed database were run, each in one OpenROAD session with four threads on a copy
of the route stage's database. Neither result is clean, so the flow has no ECO stage
yet, the final stage still starts from the routed database, and the trial script is not
committed.

Why the first attempt failed
----------------------------

Extraction rewrites every routed wire in its own order and drops the detailed router's
patches. The routed database's DEF holds 31,250 patch rectangles before
``extract_parasitics`` and 538 after it. The first attempt extracted in the session
that later ran the detailed route, which then met the altered wires of every net.

The incremental global route is not the cause. Started on the database as read back
from disk, it loads the route stage's guides, and a start and an end with no edit
between them leave every net's guides as they were. This corrects the explanation in
the record of the routed runs, section "Slew repair on the routed slice: a first
attempt".

In both trials each wire is copied aside before extraction and attached again after
it. The DEF written after that is identical to the routed one.

Trial A: only the changed nets routed again
-------------------------------------------

``repair_design`` with 10% slew and capacitance margins, on the extracted SPEF read
before and after the SDC, found 19 pins. It inserted 20 buffers in 18 nets and resized
four hold buffers. Unchanged cells were locked through ``detailed_placement`` (24 cells
moved, at most 7.3 um), and the 43 nets whose pins changed or moved lost their wires
before the incremental global route ended.

- The detailed route stopped at 70% of its first pass with DRT-1231, on the scan enable
  pin of an untouched register (net ``net2178``). That net lost its wires too, and the
  route ran again in the same session.
- The second route stayed at 368 markers from its third pass to its 64th: 206 shorts,
  127 end-of-line rules, 27 metal spacing and 8 cut spacing. All involve the new or
  changed nets. 220 lie in the channel under the SRAMs (y 33 to 44 um) and 79 in the
  gap beside the fourth SRAM's pin edge.
- One buffer was added for the margin alone, on a net at 314.5 ps with 6.8 ps of setup
  slack. It cost 16 ps there, and setup at SS read -9.3 ps.
- Worst slew at SS read 286.5 ps. The session took 28 minutes.

Trial B: every signal net routed again
--------------------------------------

The 31 nets within 20 ps of a setup miss were held during repair, which then found 18
pins, inserted 19 buffers in 17 nets and resized four hold buffers (41 nets changed).
After the incremental global route, every signal net but the clock nets (15,142) lost
its wires and was routed again from its guides. Those are the route stage's guides
except on the changed nets. The detailed route converged in nine passes (11,567, 1,335,
879, 52, 18, 15, 12, 2, 0) in 39 minutes, and the antenna check found no violation.
The session took 47 minutes.

Timing was read one corner and one mode at a time, as sign-off reads it, on SPEFs from
OpenRCX. On the routed database this method gives sign-off's own figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed database
     - Trial B
   * - setup, func, SS
     - +6.8 ps
     - +14.5 ps
   * - hold, func, SS
     - +5.4 ps
     - +5.3 ps
   * - setup, func, FF
     - +254.0 ps
     - +254.1 ps
   * - hold, func, FF
     - +4.7 ps
     - +4.3 ps
   * - setup, shift, SS
     - +2093.2 ps
     - +2112.2 ps
   * - hold, shift, FF
     - +3.1 ps
     - +2.8 ps
   * - pins over 320 ps at SS
     - 7, worst 399.7 ps
     - 1, worst 323.6 ps
   * - worst slew at FF
     - 306.3 ps
     - 243.2 ps
   * - router markers
     - 0
     - 0

Trial B misses on three counts:

- ``u_port.u_issue.preq_data[20]$_DFF_P_/D`` reads 323.6 ps. Its net
  (``u_port.store_data[20]``, 63 um) was not changed by the repair, but its new route
  is slower.
- Hold in shift mode at FF is 0.3 ps worse.
- The slow and fast timing views written from its database by the abstract script
  differ from the committed views in all 2,104 timing tables, by up to 54.6 ps (setup
  of ``spine_prd_data[53]`` at slow) and 42.3 ps (clock to ``scan_out[5]`` at fast). A
  slow view written from the routed database itself differs from the committed one in
  58 lines only, on the scan ports whose nets the final stage renames.

Not done
--------

Neither result went through the final stage, the GDS or a sign-off run. The TT corner
was not read, no stage rule was tried under make, and neither trial had a second
repair round.

Next steps
----------

- A second round on Trial B's database, routing only its changed nets as Trial A does,
  would treat the one remaining pin, but it keeps Trial B's changes to the views.
- For Trial A's route to clear, the kept wires beside its markers would have to be
  routed again with the changed nets. Those are the nets whose guides cross the channel
  under the SRAMs and the gap at the fourth SRAM's pins.
