Grid repair and the second closure round
========================================

Run signoff-d left the block SIGNOFF OPEN with five classes open: setup and
hold by about 1 ps, one clock pin's slew, 40 M4.S.2 markers at one SRAM, and
the own drop map over its limit on VDD. Sign-off's power and ir checks could
not run. This record covers the causes found for each and the rebuild that
carries the fixes (runs place-h to signoff-e).

VDD stacks over the estimator field
-----------------------------------

The own map of eco-c read 10.04% of drop on VDD at 1.25 times the power,
against 1.63% on VSS. Within each 5.376 um pitch the VSS M8 strap spans 1.0
to 2.6 um and the VDD strap 3.688 to 5.288 um. The extra M6 pairs north of
the delay line started 4.3 um into the pitch, so their VSS strap lay under
the VDD M8 strap, and pdngen left out every VDD M5 to M8 stack there without
a message. A probe of the grid stage alone (probe scripts run on the
floorplan database, not kept) counted a stack at each crossing of an M5 and
an M8 strap of one net for several offsets of the pair:

==============  ==================  ==================
Offset (um)     VDD stacks missing  VSS stacks missing
==============  ==================  ==================
1.5, 2.2, 2.8   0                   969
2.9, 2.95, 3.0  0                   0
3.1             907                 0
3.5             907                 0
4.3             859                 0
==============  ==================  ==================

The pair now starts at 2.95 um, in the middle of the 1.088 um gap between
the two M8 straps. The grid stage counts the stacks at every crossing and
stops on any shortfall (scripts/stack_check.tcl); all 1,714 VDD and 1,772
VSS crossings hold one. ``make pdn-stacks-case`` takes the VDD M7 to M8 cuts
north of y = 100 um out of the grid and must see the count fail; it does,
with 946 crossings missing. The same count, run on a copy of the grid stage
with the pair at 4.3 um, stopped with 859 missing.

A vectorless estimate of the own map on the clock-tree database of the
rebuild (``IR_DEVELOPMENT=1``, with the instance powers of signoff-d where
the names still match, so only a development figure) read 2.04% on VDD and
1.82% on VSS at 1.25 times.

Clock-pin slew
--------------

The pin at 61.3 ps in signoff-d, u_burst_in.est_lanes[80], was not on a
leaf net. The tree builder had hung it on a branch net beside four leaf
buffers, and the long-wire repair after the tree had put a BUFx16f there;
the net spanned 41 x 75 um. Five more registers sat on branch nets
(cts-g). The clock-tree stage now gives each such register a BUFx4 of its
own beside it. The placement estimate of the TT clock-pin slew fell from
145 ps (cts-g) to 42.9 ps (cts-h), on ordinary leaf nets.

The ECO also gained a clock step (``flow/eco_clock.tcl``) that times the
routed database at TT alone, as sign-off judges the slew, and swaps to SLVT
the buffer that drives any clock pin over 57 ps. On route-b it read
61.3 ps at est_lanes[80], equal to sign-off, and reported that pin as not
mended, since its driver was already an SLVT BUFx16f.

Setup
-----

At global route (grt-d) the worst path ran from u_track.term_train[0] to
u_track.word_quad[17] through 26 cells, all SLVT, between two SDFHx1 LVT
flops: 85 ps from clock to QN and 25 ps of setup. The flops were barred from
every repair. The setup repairs after the tree and at global route may now
size the SDFH flops and change their flavour. Setup after the tree went from
-46.8 ps (cts-f) to -9.0 ps (cts-g) and at global route from -24.8 ps
(grt-d) to met (grt-e).

Hold
----

The scan hop that missed by 1.2 ps at FF had been +8.1 ps at global route.
Hold repair there now keeps 12 ps, and grt-e ends at +11.6 ps. The ECO's hold
swaps may now make the launching flop one flavour slower, the only cell on a
hop from QN to SI.

DRC M4.S.2
----------

The markers lie inside the SRAMs: 24 to 48 nm inside the pin edge of the
256x32 SRAM in signoff-d, and of three 256x128 SRAMs in the release run.
Read in the GDS, each is the 24 nm gap between a signal pin of the kit's LEF
(a 24 nm square at x 0 to 0.024 um) and an M4 supply strip of the same macro
that starts at 0.048 um on the same track. They were in the GDS only because
the stream merged a layout drawn from each SRAM's LEF. The stream now leaves
the SRAMs empty, with the platform's own ``GDS_ALLOW_EMPTY=fakeram.*``, and
sign-off takes each as a black box drawn as its LEF pins, not counting the
markers among one macro's pins. On eco-c's route streamed that way by hand
(probe-bb, from commit 1ba7950's DEF), drc found no M4.S.2 marker and lvs
passed 7 of 7 items.

The rebuild
-----------

===========  =======  =================================================================
Run          Commit   Result
===========  =======  =================================================================
place-h      62914bc  setup -35.7 ps, TNS -1.28 ns, 58% utilization (as place-g)
cts-g        62914bc  setup -9.0 ps, hold +9.1 ps after repair; 613 hold buffers
cts-h        ae5edfb  six branch-net registers buffered; setup -8.7 ps, hold +9.2 ps
grt-e        ae5edfb  no overflow; setup met, hold +11.6 ps after repair
route-c      bc13bc3  0 router violations after 53 min (peak 37.2 GB); setup -5.1 ps,
                      TNS -31.8 ps, hold +4.5 ps on the flow's extraction
eco-d        0933a41  one leaf clock buffer and 133 data-path cells to SLVT; setup
                      +5.1 ps, hold +4.5 ps, worst TT clock pin 57.3 ps
signoff-e    0933a41  SIGNOFF OPEN, 26 checks pass; open: power and ir (tool rows)
release-1.1  56fedf6  ``--release``: SIGNOFF FAIL, 27 checks pass; failed: power and ir
===========  =======  =================================================================

Whole sign-off run
------------------

signoff-e (``SIGNOFF_RECORD=1 make signoff``, recorded in runs/signoff.csv)
ends SIGNOFF OPEN with 26 checks passing: lock, design, bench, coverage,
mutants, gatesim, size, equiv, rtl, structure, crossings, placement,
macros, grid, routing, lvs, drc, corners, parasitics, electrical, slack,
clocks, sdc, constrained, exceptions and goals. Its figures:

- setup +5.1 ps at SS (u_track lane output to word_kappa_im), hold +4.5 ps
  at FF on a scan hop, +16.8 ps at SS and +14.1 ps at TT; removal in shift
  +30.8 ps at FF;
- clock-pin slew 57.3 ps at TT, the pin that the ECO's clock step had read
  at 59.3 ps before its swap;
- no DRC marker beyond the rules that stock blocks break, in the 96 of 480
  windows drawn, with the SRAMs taken as black boxes; lvs 7 of 7 and
  routing 6 of 6 items.

Power and ir stay open. Tried again in this run, both stop at
``power.macro_mw: fakeram_256x64 must be a macro of the layout, with a power
above zero``, since the locked limits give two SRAM types 0 mW. The own
checks of ``make signoff`` then ran on eco-d: utilization 59.3%, M7 57.6%
free with no signal wire in a band, SLVT 4.5%, clock arrivals within the
port window at SS and FF, the own drop map 2.03% on VDD and 1.64% on VSS at
1.25 times (limit 3%), scan shift 16 of 16 chains, the four-state reset
simulation and the BIST of all nine SRAMs, and the bad case of each.
