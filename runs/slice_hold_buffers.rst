Hold and repair buffers of the slice's second run
==================================================

The routed slice of the second run carries 1,154 hold buffers in 1,053 chains, 116.4 um2
or 3.8% of its 3,058.2 um2 of standard cells (Vector memory specification, Floorplan).
The clock tree stage inserted 975 of them and the route stage's repair rounds 179. The
route stage also added 230 slew buffers (46.0 um2) to the 61 that the tree stage had
left. Every buffer was sorted by the path it serves, with an estimate, for each cause, of
what a fix at the cause would give back. No flow or constraint was changed.

Method
------

Timing is OpenSTA in OpenROAD with both corners, on ``build/slice/final/vlsu_slice.odb``
and its SPEF, hold at FF. The shift mode uses its own SDC. The mission mode uses the SDC
the second run was signed off with (``git show 761279a^:constraints/vlsu_slice_func.sdc``),
because the port budgets have moved after that run. A chain is a hold buffer whose
driver is not a hold buffer, with every hold buffer below it. It serves the endpoints
whose worst hold path at FF passes through it, in either mode.

To see each path without its buffers, the same database was timed with every hold
buffer removed and its two nets joined. These nets have no extracted wire, so this
timing uses placement parasitics throughout. Every slack "without buffers" below comes
from it, and the repair's 8 ps margin is the mark a path must reach.

The scan order is traced in the database, from each SI back through its buffers. Other
chain orders were not built. A hop's slack is predicted from the launch flop's early
clock path and clock to QN, the capture flop's late clock path, SI hold time and
uncertainty, and the pessimism removed at the last clock pin both paths share. On the
1,026 leaf-to-leaf hops of the present order the prediction is within -0.1 ps of the
timed slack at the median (621 hops predicted under the margin, 611 timed).

.. code-block:: text

   HOLD_STAGE=final HOLD_MODE=shift HOLD_OUT=build/holdbuf_s10/final_shift \
     openroad -threads 1 -exit scripts/hold_collect.tcl
   HOLD_STAGE=final HOLD_MODE=func HOLD_SDC=<second run's mission SDC> HOLD_OUT=... (same)
   HOLD_UNBUFFER=1 ...                      # both modes, buffers removed
   python3 scripts/hold_analysis.py --shift ... --func ... --bare-shift ... \
     --bare-func ... --swap-list <list>     # also writes the launch flops' swap list
   HOLD_UNBUFFER=1 HOLD_SWAP=<list> ...     # both modes, launch flops swapped
   HOLD_SWAP=<list> [HOLD_SWAP_DRY=1] ...   # mission mode on the SPEF, setup of the list
   HOLD_STAGE=cts HOLD_MODE=shift ...       # clock tree stage, placement parasitics
   HOLD_ODB=build/slice/4_cts.odb HOLD_OUT=... openroad -exit scripts/hold_repairs.tcl
   HOLD_ODB=build/slice/final/vlsu_slice.odb HOLD_OUT=... (same)
   python3 scripts/hold_repairs.py --before ... --after ... --holds ...

The analysis session reads the signed-off slice at hold +2.8 ps (FF) in both modes and setup
+25.9 ps (SS) in mission mode. The databases under ``build/slice`` are the second run's
only until a later run writes them again. The clock tree stage's database was read while
it was still the second run's.

Where the hold buffers sit
--------------------------

.. list-table::
   :header-rows: 1

   * - chain driven by
     - endpoints served
     - chains
     - buffers
     - area (um2)
   * - flop QN
     - SI of the next flop in the chain
     - 681
     - 681
     - 69.5
   * - input port
     - D (and 6 SI, 1 SE)
     - 236
     - 325
     - 33.2
   * - flop QN or the section's inverters
     - SRAM ``wd_in``, ``addr_in``, ``we_in``, ``ce_in``
     - 134
     - 146
     - 13.5
   * - flop QN
     - none any more (SRAM enables)
     - 2
     - 2
     - 0.2

The masters are HB4xp67 (1,108), BUFx2 (38) and HB1xp67 (8). The clock tree stage's 975
include 623 on scan hops, and the route stage added 57 more there and 121 on input
ports, whose data inputs it takes 10 ps early. No chain serves a D pin from another
register, so mission-mode register-to-register paths need no hold buffers. Every
functional chain ends at an SRAM input.

Scan shift hops
---------------

Every buffered hop joins two different clock leaves. Of the 4,827 hops, 3,801 stay
within a leaf, and none of those misses the margin even without buffers. Of the 1,026
hops between leaves, 611 miss it, and 671 of the 681 buffered hops also pass from one
clock gate's tree to another's. The figures at FF in shift mode, without buffers:

.. list-table::
   :header-rows: 1

   * - quantity at FF (681 buffered hops)
     - min / median / max (ps)
   * - launch clock, early
     - 131.6 / 135.8 / 149.4
   * - capture clock, late
     - 156.2 / 161.5 / 174.6
   * - capture less launch
     - 16.5 / 25.6 / 39.2
   * - of which nominal skew
     - 1.1 / 10.8 / 23.9
   * - of which the 0.95 / 1.05 derates
     - 14.5 / 14.8 / 15.9
   * - pessimism removed (CRPR)
     - 0.0 / 8.2 / 14.8
   * - clock to QN (SDFHx1, LVT)
     - 28.6 / 32.2 / 41.9
   * - SI hold time
     - 0.6 / 4.9 / 6.6
   * - uncertainty
     - 8.0
   * - slack without buffers
     - -18.6 / 4.3 / 42.4
   * - slack with buffers, on the SPEF
     - 16.2 / 49.9 / 72.4

A direct hop has clock to QN less SI hold and uncertainty, about 19 ps, against a clock
difference of about 17 ps after CRPR. About 11 ps of that is nominal skew between two
gates' trees, and about 7 ps is the derate on the clock path below the point the two
flops share, which lies above the clock gates when the hop changes gate. So 585 of the
681 hops meet hold at 0 ps and are buffered for the repair's 8 ps margin alone. The
launch flops are SDFHx1 LVT (680) and one SDFHx4 LVT. The slice has 4,778 SDFHx1 LVT
among its 4,833 flops.

.. list-table::
   :header-rows: 1

   * - change
     - hops under the margin
     - buffer area freed (um2)
     - cost
   * - present order (model / timed)
     - 621 / 611
     -
     -
   * - 680 of the 681 launch flops as RVT (timed)
     - 117
     - 50
     - setup at SS 25.9 to 4.9 ps (see below)
   * - each clock gate's flops together within each chain
     - 124
     - 51
     - scan wire 23.9 to 35.3 mm
   * - chains refilled leaf by leaf, each gate's leaves together
     - 35
     - 60
     - scan wire 32.7 mm, chain contents change
   * - refilled chains and RVT launch flops
     - 17
     - 62
     - both of the above
   * - repair margin on SI of 4 / 2 / 0 ps (buffered hops kept)
     - 315 / 192 / 96
     - 37 / 50 / 60
     - less guard against the route's changes
   * - leaves by falling arrival, whole chain
     - 649
     - none
     - scan wire 46.4 mm
   * - leaves by falling arrival in windows of 8 or 16 leaves
     - 620 / 614
     - under 1
     - scan wire 25.9 / 27.6 mm
   * - lock-up latch per crossing
     -
     - less than none
     - DLLx1 is 0.219 um2 against 0.102 for HB4xp67

Area is 0.102 um2 a hop. Sorting leaves by arrival does not help. The leaves' late
arrivals at FF span only 157 to 174 ps, while the derates add about 15 ps to every hop
and CRPR gives back only the shared part, which a sort across gates shortens. Order
within a leaf does not matter.

The RVT swap was timed on the SPEF in mission mode. It costs the swapped flops 24 to
51 ps of setup at SS (median 26). All but one have at least 152 ps before the swap, and
``u_port.st_valid_in`` has 36.7 ps and drops to the slice's new worst, 4.9 ps. Leaving
that flop at LVT should keep the present 25.9 ps (not run). The RVT flop has the same
footprint. With RVT launch flops and a 4 ps SI margin, 31 of the 681 hops would keep a
buffer.

For the margin, the hop slacks after the clock tree stage (placement
parasitics, same SDC) were compared with the final SPEF. The median moved +0.5 ps, 5% of hops lost
more than 1.8 ps, 1% more than 6.3 ps, and the worst lost 18.3 ps on hops that had
41 ps. The route stage repairs hold again at 8 ps, so a smaller margin would have to
apply in both stages, and only to SI pins, which ``repair_timing`` has no option for.

Input ports
-----------

The slice holds every input against a 0 ps minimum delay at the registers' mean
arrival. The route stage takes the data inputs 10 ps earlier still, which is why all 37
spine_prd chains (slack without buffers -1.4 to 29.4 ps) exist. Chains freed whole by a
minimum input delay, as chains and um2:

.. list-table::
   :header-rows: 1

   * - ports
     - chains
     - area
     - 10 ps
     - 20 ps
     - 30 ps
     - 40 ps
   * - lane inputs
     - 66
     - 13.5
     - 0
     - 0
     - 0
     - 48 / 9.8
   * - spine_sreq
     - 85
     - 8.7
     - 4 / 0.4
     - 21 / 2.1
     - 82 / 8.4
     - 85 / 8.7
   * - spine_ctl
     - 37
     - 6.1
     - 0
     - 1 / 0.1
     - 5 / 0.5
     - 37 / 6.1
   * - spine_prd
     - 37
     - 3.8
     - 37 / 3.8
     - 37 / 3.8
     - 37 / 3.8
     - 37 / 3.8
   * - scan_in, scan_en, rst_n, slice_id
     - 11
     - 1.1
     - 0
     - 2 / 0.2
     - 3 / 0.3
     - 11 / 1.1
   * - all
     - 236
     - 33.2
     - 41 / 4.2
     - 61 / 6.2
     - 127 / 13.0
     - 218 / 29.5

The mission constraints now take the lane inputs 20 ps and spine_prd 10 ps early, from
the top's flat timing, so these two groups can give nothing back and will need more
delay. spine_sreq and spine_ctl keep 0 ps. A 30 ps budget on them would free 87 chains
(8.9 um2) if the top's flat timing showed their earliest arrival that late. That arrival
was not measured.

SRAM inputs
-----------

The 134 chains into the SRAMs each serve the same pin of up to four macros. Without
buffers, hold at FF to bank 1's macros misses by up to 49.0 and 59.2 ps, and to bank 0's
by up to 17.8 ps. The SRAM's 50 ps hold time is the main part. The capture clock also
arrives 40 to 60 ps after the launch flop at FF, where the tree stage aimed the SRAM
clocks 60 ps before the registers' mean at SS. The tree stage allowed 35 ps for each
SRAM's clock buffer and its wire, and at SS the SRAM pins now arrive 92 to 106 ps after
the taps' outputs as that stage estimated them. At SS the SRAM pins arrive from 37.5 ps
before to 10.0 ps after the registers' mean late arrival (316.4 ps).

An earlier SRAM clock at FF would free 8 chains (0.8 um2) at 30 ps and 115 (11.4 um2)
at 60 ps. Setup into the SRAMs at SS is the slice's worst path (25.9 ps into bank 0's
first macro, then 53.6, 106.8 and 209.6 ps), while reads from them have 235 to 412 ps.
An FF shift is about half the SS shift, so the SRAM clocks cannot move far enough.

Repair buffers after the clock tree
-----------------------------------

The route stage's two slew rounds added 122 and 108 buffers (``wire`` 36 to 245,
``load_slew`` 25 to 46). Each round reported 68 slew violations and no other kind, and
the setup repair between them only resized 7 cells. All 230 are slew repair, on 120
nets:

.. list-table::
   :header-rows: 1

   * - nets
     - count
     - buffers
     - area (um2)
   * - the section's write data and row to the four SRAMs (``wd_in``, ``addr_in``)
     - 56
     - 122
     - 22.5
   * - spine_prd_data inputs to the 24 load queue entries
     - 28
     - 49
     - 14.4
   * - AO22 outputs into AO221 gates
     - 15
     - 23
     - 4.3
   * - the issue stage's preq_data inputs (OR3)
     - 8
     - 16
     - 1.6
   * - 13 other nets (``scan_en`` among them)
     - 13
     - 20
     - 3.3

The write-data nets are the detour nets of the sign-off fixes record (Sign-off fixes
and the slice's second run, Slew on the SRAM write-data nets), estimated again after
legalization, and the second round repairs them with a 25% margin. What upper-layer
routing or earlier buffering of these nets would save was not estimated.

Recommendations
---------------

.. list-table::
   :header-rows: 1

   * - cause
     - fix
     - area freed (um2)
     - risk
   * - LVT flops launch scan hops with little clock to QN
     - SDFHx1 RVT for the launch flops, or RVT flops by default with the setup repair's
       VT swap where needed, ``u_port.st_valid_in`` kept LVT
     - 50
     - low, same footprint, setup 25.9 ps expected with that flop kept (not run)
   * - scan hops change clock gate
     - refill the chains leaf by leaf with each gate's leaves together
     - 60 (62 with RVT)
     - medium, 8.9 mm more scan wire and new chain contents
   * - 8 ps repair margin on hops that meet hold
     - 4 ps on SI pins in both stages
     - 37
     - medium, needs the SI pins repaired in a pass of their own
   * - 0 ps minimum input delay
     - budgets from the top's measured earliest arrivals
     - up to 8.9 (spine_sreq, spine_ctl at 30 ps)
     - needs flat timing, lane and spine_prd go the other way
   * - SRAM 50 ps hold and late SRAM clocks
     - earlier SRAM clock taps
     - under 1
     - high, the slice's worst setup path is into an SRAM

By area the order is the refilled chains (60), RVT launch flops (50), the margin (37),
input budgets (up to 8.9) and the SRAM clocks (under 1). By risk, RVT launch flops come
first, then the margin and then the refilled chains. The first two overlap, so together
they free 62 um2 and not 110.

Not checked
-----------

- No reordered chain, swapped flop set or smaller margin went through the flow. The order
  figures come from the hop model on the final placement and clock tree.
- Slack without buffers uses placement parasitics, and the RVT figures in shift mode
  too. Only the RVT setup figures are on the SPEF.
- The TT corner and the sign-off tool were not run, and leakage was not measured.
- The top's earliest input arrivals were not measured.
