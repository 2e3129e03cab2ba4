Mission risks in flat timing
============================

The block's sign-off slack check reports the worst endpoints of the whole design. Three
kinds of path carry the mission risk of the floorplan and are worth watching on their own:

- the longest crossings of the spine, from the stations at one end to the stations at the
  other through the 8:1 select
- the bank path at the macro nearest the notch, into and out of the SRAM
- hold between mirrored neighbours, where launch and capture sit on opposite sides of the
  spine at the same pair height

``scripts/flat_risks.tcl`` times them in the flat session of ``scripts/flat_timing.tcl``
(both levels, eight slices with their own parasitics), which sources it at the end of its
mode ``func``. It writes ``risks.txt``, with the tables and the ``report_checks`` excerpt
of each worst path, and ``risks.tsv``, with one line per figure (name, slack, start and
end). A register set or a path that it needs and does not find fails the session.

Every path's time is split as follows:

- launch and capture are the clock arrivals at the two clock pins, late launch and early
  capture for setup and the reverse for hold, and the skew is capture less launch
- CRPR is the reconvergence credit as the report adds it to the required time
- the data path runs from the launch clock pin to the endpoint and is split into cell arcs
  and wires, at the top and in the slices, and the part spent in buffers, inverters and
  hold buffers is also given

A wire here is the interconnect delay from a driver to its load. The effect of the wire's
load on the driver stays in the cell arc.

Top run 22 with the slice's tenth run (release 1.1)
---------------------------------------------------

``make signoff`` ran flat timing with the risks script on sign-off's final data of top
run 22 and the slice's tenth run, both built from a clean checkout of ccd5d8f (the record
of release 1.1). Both func sessions passed: setup WNS 5.9 ps at SS and 195.6 ps at FF,
hold 20.6 ps at SS and 4.6 ps at FF. The figures below are the worst of each kind; every
figure, with its start and end, is in runs/mission_risks_run22 (``risks.tsv`` of each
corner, copied from the run's output).

.. list-table:: Worst slack of each mission risk, top run 22 (ps)
   :header-rows: 1

   * - risk
     - setup, SS
     - hold, SS
     - setup, FF
     - hold, FF
   * - spine end to spine end through the 8:1 select (request and read return, both
       directions)
     - 5.9
     - 236.4
     - 281.4
     - 146.2
   * - bank path into the macro nearest the notch, all eight placements
     - 50.6
     - 177.1
     - 402.6
     - 48.1
   * - bank path out of the macro nearest the notch, all eight placements
     - 218.6
     - 262.4
     - 342.1
     - 247.5
   * - hold between mirrored neighbours across the spine (stations 0 to 7)
     -
     - 77.5
     -
     - 27.8

The worst spine-end path is the read return from ``u_station7/dst_rd_port[0]`` (north)
to ``u_station0/spine_prd_tag[4]`` (south), the design's worst setup path at SS. The
worst bank path into any macro is +19.7 ps at SS (``u_slice1``, ``u_bank0_macro1``,
``wd_in[50]``), an estimate on the SRAM's typical view. Cross-spine hold at FF is worst
from ``u_station6`` to ``u_station2`` (+27.8 ps).

Top run 14 with the slice's fifth run (release 1.0)
---------------------------------------------------

``make signoff`` ran flat timing with the risks script on sign-off's final data of top
run 14 and the slice's fifth run, both built from a clean checkout (the record of the
clean rebuilds). Both func sessions passed: setup WNS 9.5 ps at SS and 168.1 ps at FF,
hold 22.7 ps at SS and 3.4 ps at FF. The figures below are the worst of each kind; every
figure, with its start and end, is in runs/mission_risks_run14 (``risks.tsv`` of each
corner, copied from the run's output).

.. list-table:: Worst slack of each mission risk, top run 14 (ps)
   :header-rows: 1

   * - risk
     - setup, SS
     - hold, SS
     - setup, FF
     - hold, FF
   * - spine end to spine end through the 8:1 select (request and read return, both
       directions)
     - 15.5
     - 251.0
     - 260.7
     - 152.4
   * - bank path into the macro nearest the notch, all eight placements
     - 50.8
     - 190.4
     - 344.9
     - 65.4
   * - bank path out of the macro nearest the notch, all eight placements
     - 229.7
     - 241.5
     - 363.9
     - 226.2
   * - hold between mirrored neighbours across the spine (stations 0 to 7)
     -
     - 72.6
     -
     - 26.7

The worst spine-end path runs from ``u_station4/src_direct[7]`` (south) to the enable of
``u_station7/u_sreq_data_gate`` (north): 570.6 ps of data, 465.7 ps of it in the top's
cells and 104.9 ps in its wires, 187.6 ps of the cells in buffers and inverters, against a
capture clock 174.3 ps earlier than the launch at SS (the gated branch of the station's
tree). The bank path into the notch macro reads the SRAM's single typical view at every
corner, so those two rows are estimates; the worst bank path into any macro is
+20.5 ps at SS (``u_slice5``, macro 1 of bank 0). Cross-spine hold at FF is worst from
``u_station0`` to ``u_station4`` (+26.7 ps).

Top run 10 with the slice's second run
--------------------------------------

The flat session ran on sign-off's final data of top run 10 and the slice's second run,
in the mode ``func`` with propagated clocks, at SS and at FF, on 2 threads each. The flat
timing script did not yet source the risks script, so each session ran a copy of it with
``source scripts/flat_risks.tcl`` added before it closes its summary, and with the inputs
that ``make flat-timing`` gives it. Both sessions passed (setup WNS 5.7 ps at SS and
169.3 ps at FF, hold 22.2 ps at SS and 5.6 ps at FF) and took 283.7 s at SS and 289.6 s at
FF. The final run will replace these figures.

Spine ends through the 8:1 select
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Slices 0 and 4 sit at the south end of the spine, and slices 3 and 7 at its north end. A
request leaves the source station's registers at edge 1 and is selected 8:1 into the
destination station's section request registers at edge 2. A read leaves the destination
station's read registers at edge 6 and is selected 8:1 into the source station's port read
registers at edge 7. The clock gate enables of the selected data (``u_sreq_data_gate`` and
``u_prd_data_gate``) are endpoints too. Each row is the worst path from the stations at
one end to the stations at the other.

.. list-table:: Slack of the spine's end-to-end crossings (ps)
   :header-rows: 1

   * - path
     - setup, SS
     - hold, SS
     - setup, FF
     - hold, FF
   * - request, stations 0 and 4 to 3 and 7
     - 5.7
     - 296.1
     - 307.2
     - 178.9
   * - request, stations 3 and 7 to 0 and 4
     - 16.4
     - 271.1
     - 326.0
     - 157.3
   * - read return, stations 0 and 4 to 3 and 7
     - 22.9
     - 200.4
     - 278.2
     - 143.5
   * - read return, stations 3 and 7 to 0 and 4
     - 16.6
     - 291.9
     - 274.9
     - 189.5

The south-to-north request at SS is the design's worst setup path, from
``u_station0/src_direct[7]`` to ``u_station7/spine_sreq_data[10]``. Every worst setup path
starts at a one-hot select register (``src_direct`` or ``dst_rd_port``), whose bit runs
the length of the spine and then fans out to the 64 AND-OR gates of the data select.

.. list-table:: Where the time goes, setup at SS (ps)
   :header-rows: 1

   * - term
     - request, 0 to 7
     - request, 7 to 0
     - read return, 0 to 3
     - read return, 3 to 0
   * - slack
     - 5.7
     - 16.4
     - 22.9
     - 16.6
   * - launch clock
     - 508.0
     - 509.0
     - 515.1
     - 511.1
   * - capture clock
     - 432.7
     - 438.6
     - 439.3
     - 350.5
   * - skew
     - -75.3
     - -70.4
     - -75.8
     - -160.7
   * - CRPR
     - 20.3
     - 20.3
     - 20.3
     - 20.3
   * - data path
     - 703.2
     - 698.4
     - 687.1
     - 584.2
   * - top cell arcs
     - 590.8
     - 593.0
     - 508.7
     - 441.1
   * - of them buffers
     - 325.5
     - 337.8
     - 221.8
     - 171.4
   * - top wires
     - 112.4
     - 105.4
     - 178.4
     - 143.1
   * - in the slices
     - 0.0
     - 0.0
     - 0.0
     - 0.0

The worst path's data part, from the SS report:

::

     2    6.87   52.67   69.72  577.71 ^ u_station0/src_direct[7]$_SDFF_PP0_/QN (SDFHx2_ASAP7_75t_SL)
     1    4.25   35.96   34.80  612.51 v u_station0/_0738_/Y (INVx2_ASAP7_75t_R)
     1   14.96   31.85   33.01  645.51 v u_station7/wire12148/Y (BUFx6f_ASAP7_75t_L)
     1   13.15   29.72   53.48  698.99 v u_station7/wire12147/Y (BUFx6f_ASAP7_75t_L)
     1   16.78   32.93   43.81  742.80 v u_station7/wire12146/Y (BUFx6f_ASAP7_75t_L)
     7   11.06   54.37   76.06  818.86 v u_station7/_0903_/Y (OR2x2_ASAP7_75t_SL)
    10   16.12   26.38   47.25  866.11 v u_station7/load_slew8202/Y (BUFx12f_ASAP7_75t_R)
    12   21.80   28.52   35.08  901.19 v u_station7/load_slew8201/Y (BUFx12f_ASAP7_75t_R)
     9   20.38   39.15   39.50  940.69 v u_station7/u_sreq_data_select/load_slew8200/Y (BUFx6f_ASAP7_75t_L)
    13   22.14   24.67   48.23  988.92 v u_station7/u_sreq_data_select/wire8199/Y (BUFx16f_ASAP7_75t_R)
    14   23.38   25.35   36.18 1025.10 v u_station7/u_sreq_data_select/load_slew8198/Y (BUFx12f_ASAP7_75t_R)
     1   15.24   82.87  104.72 1129.82 v u_station7/u_sreq_data_select/_614_/Y (AO22x2_ASAP7_75t_L)
     1    4.71   49.49   79.78 1209.60 v u_station7/u_sreq_data_select/_616_/Y (OR4x1_ASAP7_75t_SL)
                 49.65    1.63 1211.24 v u_station7/spine_sreq_data[10]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)

Three repeaters carry the bit up the spine and five buffers fan it out in station 7, so
buffers and one inverter take 325.5 ps of the cell arcs. The select's own AO22 and OR4
take 184.5 ps with their input wires. The clock costs a further 55.0 ps net. Station 7's capture register sits behind its clock gate
and two tree levels, while station 0's launch register hangs on the station's free-running
branch of four levels, so the capture edge comes 75.3 ps before the launch edge and the
CRPR returns 20.3 ps of it (the two branches part at ``clock_centre``). The read return
from station 3 to station 0 ends at the enable of the port read data's clock gate, whose
check is made at the gate's clock pin ahead of the tree, hence its skew of -160.7 ps.

Hold at both ends of the spine is 143.5 ps or more at FF, and setup at FF is 274.9 ps or
more.

Bank path at the macro nearest the notch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The script locates the macro in the slice's final DEF, which lies beside the slice
netlist. The notch is the placement blockage in the die's north-west corner, at (0, 64.8)
to (46.656, 86.4) um, and the nearest macro is the one whose west edge lies closest east
of it. That is ``u_section.u_bank0_macro0.u_macro``, bank 0's west macro (MY), with its west
edge at x = 47.736 um, 1.08 um from the notch. All eight placements use the one slice layout, so it
is the same macro in each. For a slice netlist without a DEF beside it (the placed runs)
the script takes this macro by name.

The request side is the section request register to the macro's pins (edges 3 to 4), and
the read side the macro's outputs to the read data register (edges 4 to 5). The eight
placements agree to 0.1 ps, because their clock arrivals differ only above the point where
the CRPR gives the difference back. The last two rows give the worst over all 32 macros
for comparison.

.. list-table:: Slack of the bank path (ps), the same in all eight placements
   :header-rows: 1

   * - path
     - setup, SS
     - hold, SS
     - setup, FF
     - hold, FF
   * - into the macro nearest the notch
     - 26.1
     - 198.8
     - 340.5
     - 63.6
   * - out of the macro nearest the notch
     - 302.0
     - 194.0
     - 384.0
     - 197.5
   * - into any macro
     - 26.1
     - 128.6
     - 340.5
     - 27.9
   * - out of any macro
     - 246.0
     - 141.3
     - 345.2
     - 167.6

The worst setup into any macro is the write data of the macro nearest the notch, from
``u_section.request_data[43]`` to ``wd_in[43]`` (26.1 ps at SS). Its data path of 653.9 ps
holds two hold buffers (124.9 and 107.6 ps in the report) and ends on a ``BUFx2`` that
drives the pin on both macros of bank 0 (165.2 ps, with a slew of 147.8 ps at the pin).
Buffers, hold buffers and one inverter take 455.5 ps of it and wires 124.4 ps. The macro's
clock comes through one buffer after the slice's second tree level, while the request data
register sits behind its clock gate and two more levels, so the capture edge comes about
103 ps before the launch edge, and the CRPR returns about 44 ps of it. The macro's setup
time is 50 ps.

Hold into the macros is the tight side at FF. At the macro nearest the notch the worst is
``request_valid`` to ``ce_in`` (63.6 ps), and over all macros it is the write data of bank
1's east macro (27.9 ps, ``request_data[18]`` to ``wd_in[18]``). Both checks use the
macro's hold time of 50 ps.

::

                          8.00  338.59   clock uncertainty
                        -21.64  316.95   clock reconvergence pessimism
                         50.00  366.95   library hold time
                                366.95   data required time
                                -430.54   data arrival time
                                 63.59   slack (MET)

The SRAM has one typical view for every corner, read into both sessions with a derate of
0.90 and 1.10 on its delays. Every figure into or out of a macro is therefore an estimate,
and the FF hold figures most of all, since a fast view would give the macro other setup,
hold and clock-to-output times.

Hold between mirrored neighbours
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each row is the worst hold of any path from slice ``i`` or station ``i`` to slice
``i + 4`` or station ``i + 4``, and the reverse.

.. list-table:: Hold across the spine (ps)
   :header-rows: 1

   * - pair
     - i to i + 4, SS
     - i + 4 to i, SS
     - i to i + 4, FF
     - i + 4 to i, FF
   * - 0 and 4
     - 81.1
     - 85.7
     - 29.9
     - 33.9
   * - 1 and 5
     - 95.9
     - 86.6
     - 37.4
     - 32.2
   * - 2 and 6
     - 81.9
     - 80.4
     - 28.3
     - 30.4
   * - 3 and 7
     - 94.6
     - 98.5
     - 37.4
     - 39.8

The worst path of every pair runs between the two stations, and it is the arbitrated header from one station's
``src_hdr_section`` to the other's ``header_request`` (edge h + 1 to h + 2), through one
inverter and one AND2, except from station 7 to station 3, where it is ``src_hdr_bank`` to
``header_bank``. The worst of all is 28.3 ps at FF, from ``u_station2/src_hdr_section[6]``
to ``u_station6/header_request[2]``.

.. list-table:: The worst mirrored hold path (ps)
   :header-rows: 1

   * - term
     - 6 to 2, SS
     - 2 to 6, FF
   * - slack
     - 80.4
     - 28.3
   * - launch clock
     - 448.6
     - 276.4
   * - capture clock
     - 518.4
     - 320.7
   * - skew
     - 69.8
     - 44.3
   * - CRPR
     - -31.4
     - -19.4
   * - data path
     - 132.0
     - 66.9
   * - top cell arcs
     - 130.5
     - 65.7
   * - top wires
     - 1.5
     - 1.2

The two stations share the clock tree down to the pair's tap (``clock_tap2`` for pair 2),
as the specification's Clock section intends. Below the tap each station has its own six
pad buffers, station buffer, free-running branch and three tree levels, 131.8 ps early on
the launch side and 156.7 ps late on the capture side at FF. Of the skew of 44.3 ps the
CRPR returns the 19.4 ps that the derates put on the shared part, so 24.9 ps remain from
the two branches, against a data path of 66.9 ps. The margin of 28.3 ps is after the hold
uncertainty of 8 ps.

Damage case
~~~~~~~~~~~

``tests/cases/flat_risks_damage.sh`` renames station 7 in the top netlist and in its
parasitics alike (``u_station7/`` to ``u_stationX/``), so the design links and every net
keeps its parasitics, and runs a flat session at FF in the mode ``func``. It passes only if
the session fails and every FAIL line names ``u_station7``. Its eighth argument names the
flat timing script, by default ``scripts/flat_timing.tcl``, which must source the risks
script for the case to fail. From the repository's root:

::

   tests/cases/flat_risks_damage.sh constraints/vlsu_func.sdc \
     build/signoff/vlsu/layout/final.v build/signoff/vlsu_slice/layout/final.v \
     build/signoff/vlsu/parasitics/FF.spef build/signoff/vlsu_slice/parasitics/FF.spef \
     $FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib OUTPUT_FOLDER [TIMING_SCRIPT]

On run 10 it ran with the copy of the flat timing script described above. The session
ended ``FLAT TIMING FAILED: 9 items``, every one a register set of station 7 that was not
found, and the case reported:

::

   flat_risks_station7_renamed fails: FAIL risks: no register matches ^u_station7/(spine_sreq_(valid|write|bank|row|data|tag|port)(\[|\$)|u_sreq_data_gate\.)

The figures that need station 7 are left out of ``risks.tsv`` rather than given from the
other stations alone.

What was not checked
~~~~~~~~~~~~~~~~~~~~

- The mode ``shift`` and the TT corner were not timed for these figures.
- Sign-off's SS, TT and FF parasitics are the same file at each level, so the corners
  differ in their cell libraries only.
- The session reads coupling capacitance as grounded, so no crosstalk delay is included.
- The derates are flat (5% on cells and wires, 10% on the SRAM), with no dependence on
  distance or depth.
- Only the end stations (0 and 4, 3 and 7) are compared in the first table. The other
  station pairs enter the session's overall slack only.
- The slice's request register into its own station (edge 0 to 1) and the station into
  the lane output register (edge 7 to 8) are outside these figures. The flat session's
  port groups cover them.
- The placed runs, in which the macro is taken by name, were not run with the script.
