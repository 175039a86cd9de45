Typhoon-ACQ implementation flow
===============================

The block is built by the project's own Tcl on Yosys and OpenROAD, one script
a stage, driven by make from the repository's root. Every stage reads the
database of the stage before it from ``build/typhoon_acq/`` and writes its
own there. Logs go to ``build/flow/logs/`` and reports to
``build/flow/reports/``. The kit is the ASAP7 platform of the installed flow,
read in place from ``$FLOW_HOME/platforms/asap7``.

Running the flow
----------------

You build up to a stage by naming it:

.. code-block:: console

   $ make synth
   $ make place
   $ make check-floorplan

A stage runs again only when the content of one of its inputs changes. Each
stage has a stamp in ``build/flow/stamps/`` that holds a hash of its scripts,
its constraints, the database it reads and the make settings that it uses.
The stamp is rewritten only when that hash changes, so touching a file or
rebuilding an earlier stage to the same result does not start the stage
again. ``make clean-flow`` removes the stamps and databases.

Every OpenROAD stage runs on a fixed number of threads, so that a run repeats
exactly: four; fourteen for detailed routing and the ECO's routing rounds;
eight for the ECO's other steps and its route check, whose memory grows with
the thread count.

Stages
------

=============  ======================  =========================================
Target         Database                Work
=============  ======================  =========================================
``synth``      ``1_synth.v``           Yosys: RTL to SS-mapped LVT and RVT cells
``floorplan``  ``2_1_floorplan.odb``   outline, macros, pins, M7 bands, taps
``pdn``        ``2_floorplan.odb``     power grid, supply check, bump sources
``scan``       ``3_1_scan.odb``        scan flops swapped in, 16 chains stitched
``place``      ``3_place.odb``         timing-driven placement and repair at SS
``cts``        ``4_cts.odb``           clock tree, setup and hold repair
``grt``        ``5_1_grt.odb``         global routing on M2 to M7, repair
``route``      ``5_route.odb``         detailed routing, antenna repair
``eco``        ``5_2_eco.odb``         swaps and delay cells for what the
                                       route still misses, on extracted
                                       parasitics, with untouched wires held
``finish``     ``6_final.odb``         fill, final netlist, DEF and SDC
=============  ======================  =========================================

Synthesis
~~~~~~~~~

``flow/synth.tcl`` reads ``rtl/acq_pkg.sv`` first and then every other file
in ``rtl/`` with ``read_slang``, keeping the hierarchy. The units stay
separate modules through mapping, so that ``synth_units.txt`` gives the cells
and area of each unit. The design is flattened only after that count.

The mission clock is closed at SS, so logic is mapped into the SS views of
LVT and RVT cells, and flops into LVT. ABC maps for a delay target of 941 ps.
Adders use the Kogge-Stone carry map and multipliers the Booth map, and the
generic ABC pass of ``synth`` is skipped (``-noabc``) because the mapped ABC
pass does that work against the cells. DFFHQx4 and DFFLQx4 are barred
because they have no scan twin, so every flop maps to DFFHQNx1 or DFFLQNx1.
Registers keep their names: arrays are turned into registers word by word
before ``synth`` runs, nets are split to bits and each flop is renamed after
the register it holds before mapping. Left to ``synth``, the parallel writes
of an array merge into one wide word whose flops all take the first
element's name, and sign-off's RTL check can't pair them. The clock gates are instantiated
in the RTL (``clock_gate``) and are not inferred.

The netlist must pass ``check -assert -mapped``, so an undriven wire or an
unmapped cell stops the stage.

Floorplan
~~~~~~~~~

``flow/floorplan.tcl`` sizes the core from the synthesized cell and macro
area at 53% utilization and an aspect of 1.2, places the nine macros and the
ports, draws the M7 bands and inserts taps and end caps. The sizes, the rules
behind them and the resulting positions are in the floorplan section of the
specification. Macros and ports are found by name pattern, never by a list.
The stage stops if a macro lies outside the core, off the manufacturing grid
or on another macro, if a port has no side, or if the east strip or the gap
above the delay line falls under 14 um.

Power grid
~~~~~~~~~~

``flow/pdn.tcl`` builds the grid that the floorplan section describes. It
stops if any supply pin of any instance is left on no net, and it runs
``check_power_grid`` on VDD and VSS. pdngen leaves out an M5 to M8 via stack
without a message wherever another net's shape lies in its way, so the stage
then looks for a stack at every crossing of an M5 strap with an M8 strap of
the same net and stops on any that lacks one (``scripts/stack_check.tcl``;
``make pdn-stacks-case`` takes the northern VDD cuts out and must see it
fail). It also computes the bump array and
writes the feed points under each pad to ``power_sources.toml``, which is the
``[power]`` table for sign-off's drop analysis.

Scan
~~~~

``flow/scan.tcl`` replaces every DFFHQN flop with SDFHx1 (and every DFFLQN
flop with SDFLx1) under the same instance name, with its scan enable on
``scan_en``. The flops of ``u_rst_core_sync`` and ``u_rst_reg_sync`` keep
their asynchronous resets and stay out of scan. Any other flop without a
scan twin stops the stage.

A first global placement, without timing, then gives every flop a place. The
``clk_core`` flops are split by x into 15 stripes of equal count, and the
``clk_reg`` flops form chain 15, so no chain crosses a clock domain and none
needs a lockup latch. Each chain follows a snake of 10 um bands through its
stripe. A chain never ends on the first stage of a ``sync_2ff``, whose output
must feed its second stage alone. The stage removes the tie cells that the RTL
left on ``scan_out`` and drives each port from its chain's last flop. SDFHx1
has only QN, so every link inverts, and a shift test must account for it.

Placement
~~~~~~~~~

``flow/place.tcl`` buffers every port, places with timing at SS, repairs
slew, capacitance and fanout, legalizes, repairs setup and legalizes again.
It times the functional constraints with 5% derates and 28 ps of setup
uncertainty, except that ``scan_en`` is freed from its case analysis: repair
leaves a constant net alone, and the scan enable reaches every scan flop, so
it needs its buffer tree. Setup repair may use SLVT cells, whose share make counts holds to a quarter. The stage writes the
worst setup path to ``3_place_setup.rpt`` and prints WNS and TNS. It stops if
``check_setup`` finds an unconstrained endpoint or an unclocked register, or
if ``check_placement`` fails.

Clock tree, routing, finish and ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/cts.tcl`` takes the SRAM clock pins off their nets while the tree is
built. Each SRAM then gets a BUFx12f beside its clock pin, driven by the
parent net of the nearest leaf buffer of its own gate's tree, so that the
macro sees the registers' insertion delay. The clock gates are clocked near
the root, about 350 ps ahead of the registers that launch their enables, so
the stage connects each gate's enable logic to the root of every buffer chain
that feeds it. Clock wires are estimated on M5. The constraints are read
again with ``clock_tree_built`` set, so that the port budgets take their
reference pin at the mean arrival, and ``scan_en`` is freed for hold repair
only. SLVT stays allowed. The stage saves the built tree as ``4_1_cts``
before repair and the repaired database as ``4_cts``. Leaf clusters are kept
within 35 um, since one delay-line leaf of run route-a reached 67 ps of
clock slew at TT against the 60 ps limit. The tree builder hangs a few
registers on a branch net, beside the next level's buffers, whose wire spans
the branch; one of them had 61.3 ps at TT in signoff-d. After the tree each
such register gets a BUFx4 of its own beside it (six in run cts-h), which
took the worst estimated clock-pin slew at TT from 145 to 42.9 ps.

The setup repairs of this stage and of global routing may size the
rising-edge scan flops and change their flavour (SDFHx1 to x4, RVT to SLVT);
every other repair leaves the flops alone. The loop's worst path at global
route had started and ended on SDFHx1 LVT flops, 85 ps from clock to QN,
with every cell between already SLVT. With the flops sizeable, setup at
global route went from -24.8 ps (grt-d) to met (grt-e).

Three repairs are made before routing so that sign-off finds nothing left
for them. ``test_mode`` is freed from its case analysis for the design-rule
repair alone, because ``repair_design`` skips a net held constant, and the
unbuffered test-mode net of route-a ended 220 ps over the slew limit. The
repair keeps a 30% slew margin for the detours of detailed routing. The core
inputs are asked for 20 ps more hold than sign-off asks, because a session
with both corners loaded sets the ports' reference to one mean arrival and
read the sample inputs 9 ps better than sign-off did. Two HB4 delay cells
are put ahead of each reset synchronizer's clear pin, because in scan shift
the reset pins have their budget against the registers' mean arrival while
the synchronizers are clocked 48 ps later, and removal failed there by 27 ps.
Hold repair may use the platform's HB delay cells, in this stage and at
global route. At global route it keeps 12 ps of margin, since a scan hop left
at +8.1 ps there ended at -1.2 ps at FF after routing.

``flow/groute.tcl`` routes globally on M2 to M7 (clocks on M4 to M7), with
M2 and M3 derated by 0.30 and the rest by 0.20, the most critical tenth of
the nets routed first and resistance steering long nets up. It repairs
design rules, setup and hold on the global route's parasitics and saves
``5_1_grt``. The platform has no antenna diode, so ``repair_antennas`` there
finds nothing to insert. ``flow/route.tcl`` routes in detail with fourteen
threads and routes again after antenna repair when ``check_antennas`` finds
a fault.

Timing on the routed wires comes from ``flow/routed.tcl``. It gives the
cuts the platform's resistances, which the technology LEF lacks, and reads
the extracted SPEF into every corner, since ``extract_parasitics`` annotates
only one corner of a session. On route-a it gave sign-off's setup slack
(-32.2 ps) and read hold at SS 9 ps better than sign-off did.

The ECO starts with ``flow/eco_clock.tcl``, a session with the TT corner
alone, because sign-off judges the clock-pin slew at TT and a session with
several corners reads a pin's slew as the worst of them. On its own
extraction it read the worst pin of route-b at 61.3 ps, sign-off's figure.
It swaps to SLVT the LVT or RVT buffer that drives each register clock pin
over 57 ps, and writes the swaps to ``5_2_eco_clock_swaps.txt``; a pin whose
driver is no such buffer is reported as not mended.

Where a pin is still over 57 ps with its driver SLVT, the stage makes that
buffer larger: the first of BUFx10, BUFx12f, BUFx16f and BUFx24 SLVT that
brings every register clock pin of its net under 57 ps on the same wires.
These sizes have wider footprints, so ``flow/eco_apply.tcl`` places the
resized buffer again, with every other cell locked, and the held route
(below) routes its input and output nets afresh. On route-g one leaf of
``clk_track`` driving 30 registers over 16 um read 60.6 ps as BUFx8 SLVT
and became BUFx12f SLVT (54.9 ps on the same wires, run eco-q).

``flow/eco.tcl`` and the timing at the end of the ECO read the constraints
after the extraction, as sign-off does, because the port budgets count from
the mean clock arrival at the registers when the SDC is read. Read ahead of
the extraction, they took the placement's clock estimates: on route-g the
input path of ``dsc_data[5]``, through two HB4xp67 RVT of the hold repair,
read +3.5 ps after the swaps where sign-off read -8.1 ps (runs eco-q and
signoff-o).

``flow/eco.tcl`` applies those clock swaps first, so that their registers'
earlier clock is timed with the rest, then reads ``5_route`` and repairs what still misses on those
parasitics without moving a cell or changing a wire. ASAP7's RVT, LVT and
SLVT cells share one layout, so a change of flavour keeps every pin where it
was and the extracted parasitics stay valid. In up to six rounds the stage
swaps to SLVT every RVT and LVT cell of the data part of each path within
15 ps of its setup (the launching scan flop and delay cells included, clock
gates left alone), except a cell that drives a hold path with less than
8 ps. The
clock network ahead of each startpoint is left out, because its buffers
clock many other registers. OpenSTA lists a path's pins from the endpoint
back to the clock source, and a first try that read them the other way
round swapped clock buffers and lost 40 ps of hold. Afterwards, for paths
under the hold margin, it makes cells one flavour slower where they keep
four times the setup margin, the launching scan flop among them, since a
scan hop from QN straight to the next flop's SI has no other cell. A route
with nothing to repair passes through unchanged as ``5_2_eco``. On route-b
the swaps took setup from -16.1 to -1.2 ps on the stage's own extraction
(run eco-c). On route-c one leaf clock buffer went to SLVT (worst clock pin
59.3 to 57.3 ps at TT) and 133 cells took setup from -5.1 to +5.1 ps, with
hold at +4.5 ps (run eco-d); sign-off read the same three figures in
signoff-e. Those runs aimed for 5 ps of setup and 4 ps of hold. The margins
are now 15 and 8 ps, since
flat timing at a top can read a block's internal hold some picoseconds
worse than the block's own timing, and a thin setup margin leaves nothing
for the difference between extractions. On the same route 400 cells went to
SLVT in three rounds (setup +15.1 ps) and two cells one flavour slower
(hold +4.5 to +5.6 ps, run eco-e). Those swaps had skipped every cell with
an indexed name, most flops among them, because the stage looked cells up
in the database by their timing names, and the database keeps the brackets
of such names escaped. The stage now finds each cell from its timing
instance and reads its lists as text. On route-c 438 cells then go to SLVT
in one round (setup +15.3 ps) and 44 one flavour slower (hold +4.2 to
+8.0 ps), the launching flops of the worst scan hops among them (run
eco-h). Sign-off read the same setup and hold in signoff-h.
``ECO_SETUP_MARGIN``, ``ECO_HOLD_MARGIN`` and ``ECO_DELAY_MARGIN`` (below)
in the environment override the margins for a trial; they are not part of the stage's stamp, so a trial must remove
``build/flow/stamps/eco`` to rerun the stage.

Loads over Liberty's slew limit at SS or FF get a buffer of their own.
The stage reads the violators from OpenSTA's report, stops if the report
lists another count than OpenSTA's, and writes the missing loads of each net
to ``5_route_slew_splits.txt``, where each keeps at least the setup margin
and 60 ps for the buffer. ``flow/eco_apply.tcl`` puts a BUFx6f SLVT at the
centre of each group, driving those loads, and both nets go to the held
route. On route-g a BUFx10 drove 102 loads of one select over 88 um of M2
to M4, and its 37 far loads read up to 354 ps at SS against 320 ps, with
120 ps at the driver: the wire made the slew, and a BUFx24 in the driver's
place still left 28 pins over (probes on route-g, run eco-p).

The stage writes the swaps to ``5_2_eco_swaps.txt`` rather than saving its
own database, because ``extract_parasitics`` drops the router's patches from
the database that it reads. ``flow/eco_apply.tcl`` then makes the swaps on a
fresh copy of ``5_route``, and saves ``5_2_eco`` itself when it adds no
cell and resizes none (below). The first ECO database of
eco-c was saved after extraction, and sign-off found about 8,800 routing
markers in it (run signoff-b).

A short path whose cells, the launching flop included, have no slower
flavour or no setup slack to spare cannot gain hold by swaps. The stage
lists each endpoint that the swaps leave under the delay margin of 12 ps
(``ECO_DELAY_MARGIN``) and that has at least 75 ps of setup slack (the
setup margin and 60 ps for a delay cell at SS) in ``5_route_hold_cells.txt``.
The 12 ps keep 4 ps beyond the swaps' aim for the scan hops that no swap can
slow. With ``ECO_DELAY_CELLS=1``, ``flow/eco_apply.tcl`` puts an
``HB1xp67`` delay cell ahead of each listed pin, beside its endpoint and
with every other cell locked, destroys the wires of the nets that the new
cells split and saves ``5_2_eco_cells``. ``flow/eco_route.tcl`` then routes
only those nets. Every other net is held while they are routed: its wire is
set aside unchanged, a copy of its shapes is made into special wiring, which
the detailed router treats as fixed, and its guides are set aside too,
because the router reads the guides of a special net and stops on them. The
stored pin access of every cell is cleared first, since the swaps leave
their cells without pin access beside the access points that the route
stored, and the router crashed on that mix as it wrote its own results (run
eco-j). Where a marker remains after ten router iterations, the held nets
that it names are released and routed again with that round's nets in the
next round. A marker against one of the round's own blockages (below) is
left to the checker, since the blockage is gone before the route is saved.
Each round runs in a session of its own, because the router keeps its copy
of the design between calls in a session and does not see a net turn from
special to regular (DRT-0218, run eco-k). At the end of each round the held
nets get their own wires and guides back.

The router does not apply the corner-spacing and end-of-line rules between
its own wires and the held shapes, so a round without markers of its own is
followed by ``flow/eco_check.tcl``, which reads the route in a fresh session,
with every net regular again, and runs the router's checker
(``drt::check_drc``) over the whole die (about 4.5 minutes and 41 GB at
eight threads). Each marker that names a net of the ECO beside another net
sends the nets of the last round that it names to the next round, and its
box goes into a list of blockages. The next round routes only those nets,
with every other net held, the ECO's clean nets of earlier rounds included,
and with a blockage on each listed box, grown by 10 nm on each side, on the
marker's layer. The nets beside them keep their wires, unless the marker
lies exactly where an earlier check found one: the blockage could then not
move the new net, whose wire end its pin binds there, and the net beside it
goes to the next round as well, as a regular net, so that the router
applies the rule between the two. A marker that names a
single net of the ECO is counted and left to sign-off's routing check,
which drops the false markers that the bare checker gives at its tiles'
edges; markers between untouched nets are counted too. The stage stops on a
marker between new nets that no release can mend, on markers after the
twelfth round and on any antenna fault. The pins of held nets keep no stored
access points, which only a later detailed route would read.

On route-c the swaps of eco-h leave 309 endpoints under 12 ps, and none
lacks the setup slack for a cell. Their 618 nets routed in one round (0
markers after six passes, 12 minutes at eight threads) with 111,799 nets
held, and hold went from +8.0 to +11.7 ps with setup unchanged at +15.3 ps
on the stage's own extraction (run eco-l, runs/13_held_wire_eco.rst).

On that layout sign-off's routing check found 17 Corner_Spacing markers on
M2, 20 on M3 and 4 end-of-line markers on M5, and its deck 5 M2.S.6 and
8 M3.S.6 markers (corner-to-corner spacing of 20 nm) in the 96 windows that
it sampled. Every routing marker names a net that the ECO routed, every
deck marker lies within 5.3 um of a new cell, and the route of eco-h has
none (run signoff-j, runs/13_held_wire_eco.rst). The detailed router had
reported no marker, so it apparently does not apply those rules between its
own wires and the held shapes, which it takes as fixed special wiring. The
router's checker (``drt::check_drc``) on that route, with every net regular
again, finds the same places, and the checked rounds above were built on
that. On route-c they took ten rounds, 42 checker markers at the ECO's nets
after the first and none after the tenth, with 626 nets routed in all, every
untouched wire kept, setup +15.3 ps and hold +11.7 ps on the stage's
extraction (run eco-m, runs/14_checked_held_route.rst). Sign-off of that
layout passes routing and DRC, and ends SIGNOFF OPEN with only power and ir
open (run signoff-k). Rounds 4 to 10 of eco-m had run on scripts fixed
during the run. ``make eco`` on the final scripts from route-c (run eco-n)
took the same ten rounds with the same marker counts and wrote a DEF equal
byte for byte to eco-m's, so the delay cells are now part of the default
ECO (``ECO_DELAY_CELLS=1``).

``scripts/compare_wires.py`` then compares the DEF of the swapped route with
that of the ECO. Every net that the stage did not route again must keep its
wiring exactly, the supply nets must be unchanged and no placed cell may
move. ``make held-wires`` repeats the check, and ``make held-wires-case``
shows that it fails on a route in which one untouched wire changed
(tests/cases/held_wires/).

The first ECO with delay cells ran in two passes and routed the whole design
again (run eco-g, made while the swaps still skipped the indexed flops). On
route-c its 22 delay cells and the reroute (62 minutes, 0 violations) took
setup from +15.1 to +5.3 ps and hold from +5.6 to +6.0 ps, on a different
path, and the worst clock pin rose from 57.3 to 60.6 ps at TT, over the 60 ps
limit. A detailed route that resumes from the routed wires found 67
violations on wires that nothing had touched in its first pass and stopped
30 minutes in on a scan-enable pin without an access point (run eco-f,
DRT-1231). Earlier repairs with resized and buffered cells (runs eco-a and
eco-b) had reported 1.3 million violations in the same kind of resumed
route, on a database that had been extracted. The held route keeps every
wire that it does not need, so none of these effects can reach the rest of
the design.

``flow/finish.tcl`` fills the rows of ``5_2_eco`` with fillers of all three
flavours, because the filler placer takes each gap's flavour from its
neighbours, and writes the final database, DEF, netlist and SDC.

runs/05_clock_tree.rst and runs/06_global_route.rst record why each of these
steps is there.

Constraints
-----------

``constraints/func.sdc`` and ``constraints/shift.sdc`` hold the two modes.
Both are in ps and fF. The flow reads ``func.sdc`` in every stage through
``read_constraints``, which stops the stage if the file names an object that
does not exist.

=============================  ================  ================
Item                           ``func``          ``shift``
=============================  ================  ================
``clk_core`` period            941 ps            10,000 ps
``clk_reg`` period             8,000 ps          10,000 ps
Uncertainty, setup and hold    28 ps and 8 ps    28 ps and 8 ps
``test_mode``, ``scan_en``     0                 1
Port budget, samples in        330 ps            3,000 ps
Port budget, samples out       375 ps            3,000 ps
Port budget, seeds             425 ps            3,000 ps
Port budget, descriptors       520 ps            3,000 ps
Port budget, register port     4,000 ps          3,000 ps
Crossings between the clocks   941 ps            10,000 ps
Reset pins                     941 ps bound      3,000 ps budget
=============================  ================  ================

Every port is driven by BUFx4_ASAP7_75t_R and loaded with 5 fF. Cells and
nets carry 5% derates, early and late, and the three SRAM macros 10%, because
they have a typical view only. The port delays count from the mean clock
arrival at the registers (``at_mean_arrival``), which is the clock edge itself
until the tree is built.

The clocks are asynchronous. Instead of clock groups, each direction of
crossing is bounded by ``set_max_delay -ignore_clock_latency`` and has its
hold check removed. In ``func`` both reset pins are asynchronous inputs with
the same kind of bound. In ``shift`` the reset synchronizers are bypassed, so
the reset pins are timed as ordinary inputs of their own domain.

Checks
------

``make check-floorplan`` holds the placed database and the flow's settings to
the floorplan and scan targets with ``scripts/check_floorplan.tcl``. It prints
one line for each rule and exits with an error if any fails.

=======================  =========================================================
Rule                     Pass when
=======================  =========================================================
Outline                  the core aspect is 1.2 within 0.02
Starting utilization     the synthesized area over the core is 53% within 1%
Placed utilization       cells, taps and macros fill less than 75% of the core
Delay line               six macros flush with the south edge, orientations MY and
                         R0 alternating from the west, channels of at least 14 um
                         and abutting pairs
State macros             flush with the north edge, in the east half
Macro spacing            every two macros abut or stand at least 14 um apart, and
                         each is flush with a core edge or 14 um from it
Keep-outs                no standard cell within 2 um of a macro
Pins                     every port on its edge and layer (west and east on M4
                         and M6, north on M5 and M7), samples in on both M4 and M6
Routing layers           every ``set_routing_layers`` of the flow ends at M7, and
                         no port lies above M7
Power grid               straps on M8 and M9 and none on M7
M7 bands                 one third of the core width within 2%, edges midway
                         between M7 tracks, no power via inside a band
Scan flops               every flop but the reset synchronizers is a scan flop
Chains                   16 chains from ``scan_in[k]`` to ``scan_out[k]``, each
                         flop on exactly one chain, chains 0 to 14 on
                         ``clk_core`` and 15 on ``clk_reg``, no chain ending on a
                         synchronizer's first stage
SLVT share               at most 25% of the standard cells
=======================  =========================================================

``tests/cases/floorplan_bad.tcl`` turns one delay-line macro the wrong way and
pulls a state macro off the north edge. ``make check-floorplan-case`` runs the
check with that case applied and passes only if the check fails.

``make counts`` prints the cell, tap and macro counts, the utilization and the
share of each threshold voltage of a database (``COUNT_STAGE``, default
``3_place``), with ``scripts/cell_counts.tcl``.

Continuous integration
----------------------

``make ci-flow`` builds the flow through placement and runs the bad floorplan
case. On four threads and the full RTL (about 92,000 cells) the stages take
about 3 minutes for synthesis, 3 for the power grid, 2 for scan and 12 for
placement, of which 6 are setup repair. ``PLACE_REPAIR_TIMING=0`` skips that
repair when the run must be shorter. It fails on an unconstrained endpoint or unclocked register (place
stage), a constraint that matches nothing (every stage that reads the SDC), an
illegal macro (floorplan stage) or a supply pin on no net (power grid stage).
CI then runs ``make check-floorplan`` and sign-off's early check on
``3_place.odb``.

Settings
--------

The stage settings can be given on make's command line. Each is part of the
stamp of the stages that read it.

=========================  =======  ===========================================
Setting                    Default  Meaning
=========================  =======  ===========================================
``UTILIZATION``            0.53     synthesized area over core area
``ASPECT``                 1.2      core width over core height
``PLACE_DENSITY``          0.62     target density of global placement
``SCAN_CHAINS``            16       chains, the last on ``clk_reg``
``PLACE_REPAIR_TIMING``    1        setup repair in the placement stage
``RTL_DIR``                rtl      folder of the RTL that synthesis reads
``ECO_DELAY_CELLS``        1        adds delay cells on hold endpoints in the
                                    ECO and routes their nets with every other
                                    wire held, with checked rounds; 0 keeps
                                    the swaps alone (run eco-h)
=========================  =======  ===========================================

GDS and hand-off views
----------------------

Two steps turn the final database into what the block's user receives.
``make gds`` streams ``6_final.def`` with the cell layouts into
``6_final.gds``, and ``make views`` writes the abstract, the netlists, the
constraints, the parasitics and a timing model for each corner into
``build/typhoon_acq/views/``. Both need a routed database.

===============================  ==============================================
File                             Content
===============================  ==============================================
``6_final.gds``                  layout of the block, cells kept as instances,
                                 copied to ``views/typhoon_acq.gds``
``views/typhoon_acq.lef``        abstract: pins, supply pins on M9, obstructions
``views/typhoon_acq.v``          netlist without supply pins, taps and fill
``views/typhoon_acq_pg.v``       netlist with VDD and VSS, every cell
``views/typhoon_acq_func.sdc``   functional constraints as the flow reads them
``views/typhoon_acq_shift.sdc``  shift constraints as the flow reads them
``views/typhoon_acq_ss.spef``    extracted parasitics for SS, and likewise for
                                 TT and FF
``views/typhoon_acq_ss.lib``     timing model at SS, and likewise at TT and FF
===============================  ==============================================

Streaming the GDS
~~~~~~~~~~~~~~~~~

``make gds`` runs the flow's own merge script, ``$FLOW_HOME/util/def2stream.py``,
in KLayout the way the stock flow's ``gds`` step does. Three run-time files
are made first in ``build/flow/gds/``:

* a copy of the technology LEF (``klayout_tech.lef``);
* ``klayout.lyt``, written by the flow's ``generate_klayout_tech.py`` from the
  platform's ``asap7.lyt`` with the technology, cell and SRAM LEFs.

The ``.lyt`` names its LEFs relative to the DEF's folder
(``build/typhoon_acq``). A DEF streamed from any other folder loses its vias,
and KLayout only warns about it ("Invalid via name" and "Cannot determine
routing layers for via"), while the script still exits with 0. The Makefile
therefore fails the stream on any KLayout warning other than the two
expected ones. The DEF is in nm while the layout unit is 0.25 nm, which
converts exactly, and the M7 bands are routing blockages, which have no mask
layer, so ``M7 BLK`` is not mapped. The warning filter was seen to fail
once, on a ``.lyt`` generated for ``build/flow/gds`` instead of the DEF's
folder.

The platform has no layout for the SRAMs, and their LEFs name a FOREIGN
cell, so the stream leaves them as empty cells with the platform's own
setting ``GDS_ALLOW_EMPTY=fakeram.*``, as the stock step does; the merge
script then names each of the three in a "LEF Cell ignored" line. Sign-off
takes a macro without layout as a black box drawn as its LEF pins, and does
not count a marker that lies among one macro's own pins. Up to run
signoff-d the stream merged a GDS drawn from each SRAM's LEF instead, and
the deck then found M4.S.2 (40 nm end-to-end spacing) inside the SRAMs: the
LEFs put each signal pin, a 24 nm square at the west edge, 24 nm from an M4
supply strip of the macro on the same track (40 markers at the 256x32 SRAM
in signoff-d, more at the 256x128 ones in the release run). These lie between
two shapes of the kit's abstract and not in the block's wiring; a probe
(probe-bb, the route of eco-c streamed with empty SRAMs) left no M4.S.2
marker.

The merged stream of route-a was compared with the one that the project's
former stream script wrote from the same DEF. Both hold 216 cells and
1,924,368 instances under ``typhoon_acq``, and every GDS layer holds the
same count of shapes at the top and inside the cells, including the cuts
V1 to V9 and the 1,125 pin labels. The files differ only in the time stamps
that ``def2stream.py`` writes. The stream takes about 20 s.

Writing the views
~~~~~~~~~~~~~~~~~

``flow/views.tcl`` runs once without a corner, once for each corner and once
for the shift constraints, each time in a fresh OpenROAD session. The
session without a corner writes the abstract, both netlists and the
functional constraints. Each corner's session loads that corner's Liberty
files alone, extracts the routed wires with the flow's extraction
(``extract_routed`` in flow/routed.tcl) into its own SPEF, and writes the
timing model of its corner. With several corners loaded,
``write_timing_model`` gives the fast model the slow clock-to-output delays,
which hides hold problems at the top level. ``make views`` also copies
``6_final.gds`` into the views folder.

The timing models are written from a copy of ``constraints/func.sdc``
without ``set_driving_cell``, made in the work folder for each corner. Once the clock tree is
built, the driver on the clock port goes into every arc of the model. On the
clock tree database at SS it added 22 to 36 ps to each clock-to-output arc,
took about 21 ps from the setup arcs and added about 23 ps to the hold arcs.
The hand-off SDC files keep the drivers, as the flow reads them.

After the three models are written, ``scripts/model_arcs.py`` compares their
clock-to-output arcs. Every arc must appear in all three, and every entry of
the fast model's ``cell_rise`` and ``cell_fall`` tables must lie below the
slow model's. The script prints the range of each model and exits with 1
otherwise. It was seen to fail once, with the SS and FF models given the
other way round.

The platform's extraction rules (``rcx_patterns.rules``) hold one process
corner, so the three SPEF files carry the same parasitics. A corner's
session stops if its SPEF holds fewer nets than the database has routed
signal nets, because ``write_spef`` writes nothing, and reports no error,
when extraction found nothing.

The abstract comes from ``write_abstract_lef -bloat_occupied_layers``, whose
obstructions are then replaced. That option covers each occupied layer with
one rectangle over the pins as well, which leaves a parent router no access
to them, and it would hide the M7 bands. The M7 obstructions come from a
second abstract written with ``-bloat_factor 0``, which gives the block's own
M7 shapes. Its default bloat merges neighbouring wires into blocks, and it
also writes the block's routing blockages as obstructions, so the 43 bands
are taken out of it again. The session stops unless exactly the 43 bands are
found there.

=========  ====================================================================
Layer      Obstruction
=========  ====================================================================
M1 to M3   the whole block
M4 to M6   the whole block except each pin grown by one pitch
M7         the block's own M7 wires and vias, so the bands and the gaps between
           the block's wires stay open to the top level
M8         the whole block
M9         none, the supply pins are the block's only M9 metal
=========  ====================================================================

The session then counts the M7 tracks inside the bands that the abstract
leaves free. A track is taken when an obstruction comes nearer to it than
half the minimum width plus the minimum spacing. It also prints the signal
pin shapes on each side and the layers of the supply pins.

On route-a the session without a corner took 75 to 93 s and each corner 117
to 181 s, and ``make views`` took 8 min 49 s and 10 min 4 s in two runs
beside other jobs. The abstract holds 1,125 pins, with
155 signal pin shapes on the north side, 583 on the east, 385 on the west and
VDD and VSS on M9. It has 8,100 obstruction rectangles, 6,134 of them on M7,
and leaves all 1,204 band tracks free. With the routing blockages still in
the M7 obstructions the count was 0, so the count does see an obstruction.
Each of the 55 M7 pins overlaps the obstruction of its own wire by 0.036 um
at its inner end, and the outer 0.364 um of the pin stays open.
The three SPEF files differ only in their date line. At the smallest load
the clock-to-output arcs run from 182 to 761 ps at SS, 131 to 553 ps at TT
and 102 to 432 ps at FF, which puts each FF arc at 0.53 to 0.65 times its
SS value.

The netlist without supply pins leaves out taps, fill and decaps (LEF class
CORE WELLTAP or CORE SPACER), which have no Liberty view. The netlist with
supply pins keeps every cell.

``write_sdc`` prints the 941 ps period and bounds as 940.9999 ps.

The script takes its settings from the environment.

===================  =================================  =========================
Variable             Default                            Meaning
===================  =================================  =========================
``VIEW_CORNER``      empty                              ``ss``, ``ff`` or ``tt``,
                                                        or empty for the views
                                                        without a corner
``VIEW_DB``          ``build/typhoon_acq/6_final.odb``  database to read
``VIEW_DIR``         ``build/typhoon_acq/views``        folder of the views
``VIEW_WORK``        ``build/flow/views``               folder of run-time files
===================  =================================  =========================

A database with an unrouted signal net stops the script (FLW-0041).

Layout measurements
-------------------

Two scripts of the project measure the layout where sign-off does not look:
the utilization and the M7 tracks left to the top level, and the clock
arrival at the registers, the SRAMs and the port registers. Each reads one
database, prints its
figures as it goes, writes a short report under ``build/measure/`` and exits
with an error on a miss. You run them from the repository's root:

.. code-block:: console

   $ make measure-layout
   $ make measure-clocks CORNER=ss
   $ make measure-clocks CORNER=ff

The scripts take their inputs from environment variables, so you can point
them at another database or run them by hand with
``openroad -no_init -no_splash -exit scripts/NAME.tcl``.

====================  ============================  ==============================================
Variable              Script                        Default
====================  ============================  ==============================================
``MEASURE_DATABASE``  both                          ``5_route.odb`` for the layout, ``6_final.odb``
                                                    for the clocks
``MEASURE_CORNER``    ``measure_clocks.tcl``        ``ss`` (``ss`` or ``ff``)
``MEASURE_SPEF``      ``measure_clocks.tcl``        the sign-off run's ``parasitics/CORNER.spef``
``MEASURE_REPORT``    ``measure_layout.tcl``        a file under ``build/measure/``
                      and ``measure_clocks.tcl``
``MEASURE_CASE``      both                          unset, or a Tcl file that edits the design
                                                    after it is read
====================  ============================  ==============================================

Utilization and M7 tracks
~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/measure_layout.tcl`` tells the stage from the database itself. A
database without a placed cell is a floorplan, and one with signal wires is
routed. It reports the area of the standard cells and taps over the core less
the macros, and the area of the cells and macros over the whole core, with and
without taps. Fillers and decaps are not counted.

The free M7 tracks are counted on the track grid of the database. A track is
taken when a shape of any net comes within half a track pitch of its centre
line anywhere inside the core. Shapes are signal wires, the M7 boxes of their
vias, special wires and their via stacks, and block pins. A routing blockage
belongs to no net, so a track under an M7 band stays free unless something is
routed there. The script stops if a master has pins on M7, because those are
not counted.

=========================  ========================  ====================================
Figure                     Database                  Pass when
=========================  ========================  ====================================
Starting utilization       floorplan                 cells and macros fill 53% of the
                                                     core, within 1 point
Utilization                placed or routed          reported only
Free M7 tracks             routed                    at least one third of the M7 tracks
                                                     over the core are free
=========================  ========================  ====================================

The free tracks are also counted before routing, where only the power grid's
via stacks take tracks, and the report says so. Note that the 43 bands of the
floorplan cover 1,204 of the 3,611 M7 tracks over the core, less than half a
track above one third. A single wire in a band therefore fails the count unless
the router leaves another track free elsewhere.

Clock arrival
~~~~~~~~~~~~~

``scripts/measure_clocks.tcl`` times one corner a run. It reads
``constraints/func.sdc`` with ``clock_tree_built`` set, so the clocks are
propagated, and the parasitics of the sign-off run when they exist. Without
them it estimates the wires from placement, with clock wires on M5 as the
clock-tree stage does, and the report says that the figures are estimated.

The arrival at a clock pin is taken midway between the early and the late
arrival of the pin's active edge, less the time of that edge at the clock
port. For each clock the report gives the count, the least, mean and greatest
arrival and their difference (the skew) over the register clock pins and,
separately, over the SRAM clock pins, with the earliest early and the latest
late arrival beside them. Clock gates are no sinks.

The port registers are found by their timing cones, with the case analysis of
the constraints applied. They are the registers that capture from the inputs of
an interface and those that launch to its outputs.

==============  ===========================================================  ============
Interface       Ports                                                        Clock
==============  ===========================================================  ============
samples in      ``smp_in_valid``, ``smp_in_data``                            ``clk_core``
samples out     ``smp_out_valid``, ``smp_out_data``, ``smp_out_first``,      ``clk_core``
                ``smp_out_lane``
seeds           ``seed_valid``, ``seed_data``                                ``clk_core``
descriptors     ``dsc_valid``, ``dsc_data``, ``dsc_ready``                   ``clk_core``
register port   ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``,        ``clk_reg``
                ``reg_ack``, ``reg_rdata``
==============  ===========================================================  ============

Each interface is reported with its least and greatest arrival against the
mean arrival of all port registers of its clock. The measurement fails when any
port register of ``clk_core`` lies more than 47 ps from that mean, or any of
``clk_reg`` more than 400 ps, which is 5% of each period.

Power and static IR drop
~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's ir check judges the drop at the power that its power check finds
for the workload run. The specification allows 3% of the supply at 1.25 times
the peak workload's power, and since a static drop is linear in the current,
the limits set sign-off's bar at 2.4% of the supply at the workload's power.
The limits' ``[power.macro_mw]`` table adds 0.14 mW to each 256x128 SRAM.
It lists neither the 256x64 nor the 256x32, because their views already draw
more than the specification's figures and sign-off takes only figures above
zero.

The power is averaged over the part of the workload run in which both sides
carry bursts, not over the whole 11,136 ns, whose power-up, BIST, set-up and
register reads carry no traffic. That span opens with the first burst word at
``smp_out`` and closes as the last burst word at ``smp_in`` ends, D cycles
(482 ns) before the last one leaves ``smp_out``, so the correlator and the
estimators are busy throughout. The run prints its ends as
``FIGURE smp_out_burst_start_ns`` and ``FIGURE smp_in_burst_end_ns``
(3248.802 and 8774.354 ns), and the ``[power]`` table of
signoff/typhoon_acq.toml sets ``from_ns`` and ``to_ns`` to them.
``make power-span`` runs the workload on the RTL and fails when the table's
ends differ from the printed ones by more than 0.5 ps, or when the run fails
or does not print them.

Both checks need a routed database. On the clock-tree database they stop
with "extraction found no routed net" after about 250 s, most of it the
workload run on the netlist (``signoff run signoff/typhoon_acq.toml -D
final=4_cts --only power``, and ``--only ir``, runs power-a and ir-a).

``make ir-picture IR_RUN=NAME`` draws both rails with
``scripts/ir_picture.py``. It reads the solved voltage of every supply pin
from ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` in the output folder
of a sign-off run (``IR_SIGNOFF``, by default build/signoff/typhoon_acq),
scales each drop by 1.25, and writes ``ir_vdd.png`` and ``ir_vss.png`` into
doc/images (``IR_PICTURES``). The pictures include the pins of taps and fill,
which sign-off's figure leaves out, so their worst point can lie above 1.25
times sign-off's ``ir_drop_mv``. The script exits with 1 on a missing or
empty file, a header other than sign-off's, or any line that does not parse.

Power grid table
~~~~~~~~~~~~~~~~

``make grid-table`` runs ``scripts/grid_table.tcl`` on the final database. It
reads the special wires of VDD and VSS and writes, for each layer M1 to M9,
the direction, strap width, pitch, strap count of each net and the range of
strap offsets into the section "Power grid as built" of the specification,
between the comments ``.. grid-table begin`` and ``.. grid-table end``.
``GRID_DATABASE`` and ``GRID_RUN`` name another database and its run. The
script fails on a missing database or net, on a special wire of a kind that
the table does not cover, and on a document whose markers are broken.

Bad cases
~~~~~~~~~

Each measurement has a kept bad case that must fail, so that you can see it
work:

========================  ===========================================  ==================================
Target                    Bad input                                    Failure
========================  ===========================================  ==================================
``measure-layout-case``   ``tests/cases/layout_bad.tcl`` on the        starting utilization and free
                          floorplan: 2% more cell area and wires on    M7 tracks
                          three of every four M7 tracks
``measure-clocks-case``   ``tests/cases/clocks_bad.tcl`` on the        one samples-out register more
                          clock-tree database: four buffers before     than 47 ps from the mean
                          one samples-out register's clock pin
``power-span-case``       ``tests/cases/power_span_bad.toml``, a       ``to_ns`` one cycle short
                          power window that ends one cycle early
``ir-picture-case``       ``tests/cases/ir_bad_line.csv`` with one     the cut-off line, the empty
                          line cut off, an empty file and a missing    file's header and the missing
                          file                                         file, and no picture written
========================  ===========================================  ==================================
