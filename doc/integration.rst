Typhoon-ACQ integration notes
=============================

Typhoon-ACQ is delivered as one flat hard block, ``typhoon_acq``, and the DSP
top level places one copy for each of its 16 PON ports. This guide gives what
you need to place, route, clock, supply and test those copies. The function
and the register map are in the specification and the interface document.

The figures come from the final database, which is the detailed route of
run route-h with the ECO of run eco-s (flavour swaps and 310 hold delay
cells whose nets were routed with every other wire held), and from the
whole sign-off run on it, signoff-q. Each table names
its run. The tables marked as generated are rewritten by ``make pin-map``,
and the last section lists the commands that refresh every other figure.

Outline and pins
----------------

The block is a rectangle 1.2 times as wide as it is high, with its origin at
the lower left corner of the die. Its outline was fixed at RTL freeze and is
a goal of sign-off (die area at most 46,279 um2).

.. include:: integration/outline.rst

Samples enter on the west edge and leave on the east edge, with the seed
bus. Everything else is on the north edge, west of the state SRAMs. The south
edge has no pins, because the delay line's SRAMs stand along it. Within each
group the pins follow bus order, and neighbouring pins alternate between the
two layers of their edge. The north pins that would land on or next to an M7
band are moved to M5, so the north groups have more M5 pins than M7.

.. include:: integration/pins.rst

Every pin shape is on a routing track and reaches the die edge. The shape of
each pin, with its layer and its range along the edge, is in `Pin list`_ at
the end of this guide.

Routing over the block
----------------------

The block routes its signals on M2 to M7 and its power grid on M1, M2, M5,
M6, M8 and M9. M8 is closed to you over the whole block. M9 carries only the
block's supply pins (see `Supply and drop budget`_).

One third of the M7 tracks over the core is kept free for your port-to-port
buses. The floorplan makes each band as an M7 routing blockage over the full
height of the core, 28 tracks wide, between the power grid's strap pairs.
No supply strap or via stack stands in a band, which the power grid stage
checks, and the band edges lie midway between M7 tracks.

=================================  ==========================================
Item                               Value (run eco-s)
=================================  ==========================================
Bands                              43
Width                              1.792 um (28 M7 tracks of 0.064 um)
Pitch                              5.376 um (84 M7 tracks)
First band                         x 5.040 to 6.832 um
Last band                          x 230.832 to 232.624 um
Span                               y 2.160 to 194.400 um (the core)
Tracks in bands                    1,204 (43 bands of 28) of the 3,611 M7
                                   tracks over the core (33.3%)
Block signal wires in a band       none (1,485 tracks taken by signal wires,
                                   0 of them in a band)
Block M7 pins on a band track      0 of 55
M7 tracks free in all              2,012 of 3,611 (55.7%)
=================================  ==========================================

The band positions come from ``make pin-map`` on eco-s, and every band is
listed in `M7 band positions`_.
The use of the bands comes from ``make measure-layout`` on eco-s
(``scripts/measure_layout.tcl``).

The hand-off LEF obstructs M7 only where the block's own wires and vias
run.
``make views`` checks this and prints the number of band tracks that the LEF
leaves free.
On the views of eco-s it leaves 1,202 of the 1,204 free: two band tracks
are obstructed in the LEF although no block wire lies in a band, which was
not traced further.

Clocks
------

============  ==========  ===============  =====================================
Clock         Period      Uncertainty      Use
============  ==========  ===============  =====================================
``clk_core``  941 ps      28 ps setup,     datapath, control, SRAMs, chains 0
                          8 ps hold        to 14
``clk_reg``   8.0 ns      28 ps setup,     register port and its side of the
                          8 ps hold        bridge, chain 15
both          10.0 ns     as above         scan shift (``test_mode`` =
                                           ``scan_en`` = 1)
============  ==========  ===============  =====================================

The two clocks are asynchronous. The block crosses between them only in the
register bridge and the reset trees, with two-flop synchronizers, so you can
drive them from unrelated sources. Both clock pins are on the north edge:
``clk_core`` on M7 and ``clk_reg`` on M5.

Each clock is balanced inside the block. Its insertion delay is the arrival
at the register clock pins, taken midway between early and late, and the
port budgets below count from the mean of it. Your clock tree must therefore
deliver the edge to your own port registers at the same time as the block's
mean register arrival, which is the pin arrival plus the delays below. The
hand-off Liberty models carry the minimum and maximum clock tree path of both
clock pins for your tool to balance against.

==========================================  ============  ============  ============
Figure                                      SS            TT            FF
==========================================  ============  ============  ============
``clk_core`` mean register arrival          361.2 ps      267.0 ps      215.4 ps
``clk_core`` registers, least to greatest   336 to 408    not measured  198 to 256
``clk_core`` SRAM clock pins, mean          368.8 ps      not measured  219.9 ps
``clk_reg`` mean register arrival           85.5 ps       62.2 ps       50.2 ps
``clk_reg`` registers, least to greatest    84 to 88      not measured  49 to 52
==========================================  ============  ============  ============

The mean arrivals are sign-off's ``clock_arrival`` figures of signoff-q,
and the ranges come from ``make measure-clocks`` on eco-s, which runs at SS
and FF only. Register arrivals are in ps.

The registers that face the ports are held close to the mean, so the same
budget holds for every pin of an interface. The table gives each interface's
earliest and latest port register against the mean of all port registers of
its clock.

============  ==========  =========  ==================  ==================
Interface     Clock       Registers  SS (ps)             FF (ps)
============  ==========  =========  ==================  ==================
samples_in    clk_core    385        -26.2 to +7.9       -19.9 to +9.0
samples_out   clk_core    391        -16.9 to +12.4      -13.2 to +13.4
seeds         clk_core    194        -2.6 to +17.7       -3.5 to +10.4
descriptors   clk_core    35         -2.6 to +12.4       -3.5 to +13.6
register      clk_reg     85         -1.9 to +3.0        -1.3 to +2.0
============  ==========  =========  ==================  ==================

The spread comes from ``make measure-clocks`` on eco-s.

The limit is 47 ps for ``clk_core`` and 400 ps for ``clk_reg`` (5% of each
period). Sign-off also measures the worst port register against the mean of
all registers: 39.4 ps at SS in function in signoff-q (43.8 ps in shift,
where its limit is 500 ps).

Port timing
-----------

Every budget counts from the clock edge at the block's mean register arrival,
the reference edge. The SDC takes as its reference pin the register whose
arrival is nearest that mean. An input delay is the time that your side may
take from the reference edge to the block's pin, and the block captures in
the rest of the period. An output delay is the time that your side needs from
the block's pin, and the block drives the pin in the rest of the period.

=================  =============================================  ============  ===========  ===========
Interface          Ports                                          Clock         Your side    Block side
                                                                                (ps)         (ps)
=================  =============================================  ============  ===========  ===========
samples in         ``smp_in_valid``, ``smp_in_data``              ``clk_core``  330          611
samples out        ``smp_out_valid``, ``smp_out_data``,           ``clk_core``  375          566
                   ``smp_out_first``, ``smp_out_lane``
seeds              ``seed_valid``, ``seed_data``                  ``clk_core``  425          516
descriptors        ``dsc_valid``, ``dsc_data`` in, ``dsc_ready``  ``clk_core``  520          421
                   out
register port      ``reg_req``, ``reg_we``, ``reg_addr``,         ``clk_reg``   4,000        4,000
                   ``reg_wdata`` in, ``reg_ack``, ``reg_rdata``
                   out
test, chains 0     ``test_mode``, ``scan_en``, ``scan_in[0]`` to  ``clk_core``  330 in,      611 in,
to 14              ``scan_in[14]`` in, ``scan_out[0]`` to                       375 out      566 out
                   ``scan_out[14]`` out
chain 15           ``scan_in[15]`` in, ``scan_out[15]`` out       ``clk_reg``   4,000        4,000
=================  =============================================  ============  ===========  ===========

The block side is the period less your side. The block also carries the
setup uncertainty of 28 ps and a derate of 5% on its own paths. Every
minimum delay is 0, so you must hold each input stable until the reference
edge, and the block holds each output until then. In function ``test_mode``
and ``scan_en`` are held at 0 by case analysis.

Each input was timed with a ``BUFx4_ASAP7_75t_R`` driving it, and each
output with 5 fF of load, wire included. Drive every input from a cell at
least that strong and place a buffer near every output, or time the
interface with the hand-off Liberty at your own drivers and loads.

Both reset pins are asynchronous inputs. In function each is bounded to
941 ps from the pin, without regard to either clock, and has no hold check.

In scan shift every port has a budget of 3,000 ps on your side, against
``clk_reg`` for the register port, ``rst_reg_n`` and chain 15, and against
``clk_core`` for the rest.

In signoff-q no port path misses its budget, and no path inside the block
misses either. The least setup slack is +14.7 ps at SS, from the input
register of ``ing_data`` into the correlator, and the least hold slack
+12.0 ps at FF, on a scan hop.

Resets
------

Both resets are active low. Each is asserted asynchronously and released
through a two-flop synchronizer in its own domain. The asserted reset gates
the port flags after their flops, so ``dsc_ready``, ``smp_out_valid`` and
``seed_valid`` fall as soon as ``rst_core_n`` is low, and ``reg_ack`` as soon
as ``rst_reg_n`` is low.

Hold each reset low for at least 32 ns, which is 4 ``clk_reg`` cycles and 34
``clk_core`` cycles. Keep both clocks running during the reset, because the
block asserts its synchronous resets and carries each domain's reset state to
the other through flops: the core needs 4 ``clk_core`` cycles, and the
crossing needs 2 ``clk_reg`` cycles plus 2 ``clk_core`` cycles.

To bring a copy up after power-on:

1. Hold ``test_mode`` and ``scan_en`` at 0.
2. Assert ``rst_core_n`` and ``rst_reg_n`` for at least 32 ns with both
   clocks running, and then release them.
3. Write ``DELAY``, ``CORR``, ``LOOP`` and ``LIMITS`` if you need values
   other than the reset values. The first access after the resets end is
   accepted and performed once both domains are out of reset.
4. Give the state memories a known content, because they are not reset. Run
   BIST (see `Memory BIST`_), which leaves every entry at 0, or write the
   entries through ``MEM_SEL``, ``MEM_WDATA0`` to ``MEM_WDATA3`` and
   ``MEM_CMD``.
5. Set ``CTRL.enable``. ``dsc_ready`` rises and the block takes descriptors.

A reset of one domain alone behaves as follows.

=====================  ==========================================================
Reset                  Effect
=====================  ==========================================================
``rst_core_n`` alone   every ``clk_core`` register returns to its reset value and
                       the engine is disabled: the line is flushed, queued
                       descriptors and bursts in flight are lost, and BIST and
                       any memory command stop. The state memories keep their
                       contents, except an entry that was being written at the
                       edge where the reset arrived. An access in flight is
                       performed again after the reset, on the reset values,
                       and then acknowledged, so a write can take effect twice
``rst_reg_n`` alone    ``reg_ack`` falls at once and the ``clk_reg`` side of the
                       bridge is cleared. The core's registers are not changed.
                       An access in flight is performed once or not at all, and
                       is not acknowledged
=====================  ==========================================================

In ``test_mode`` the reset synchronizers are bypassed, so the reset pins
drive the flops directly.

Supply and drop budget
----------------------

The block's supply pins are the M9 straps of its power grid, VDD and VSS
alternating, over the full height of the core. Connect each copy to the
chip's bumps through them.

.. include:: integration/supply_pins.rst

The drop analysis assumes package bumps on a 50 um array whose lines are half
a pitch off the die's centre lines. With W and H the die width and height,
the bumps stand at x = W/2 + 25 + 50i and y = H/2 + 25 + 50j for every i and
j that keep the 16 um pad inside the die, with VDD where i + j is even. Each
bump feeds the M9 straps of its own net that lie wholly under its pad, at
eight points a strap spaced 2 um apart along the pad. The die has 16 bumps,
8 for each supply, which feed 10 straps (80 points) on VDD and 12 straps (96
points) on VSS. The table gives each bump's net and the number of straps it
feeds, as the power grid stage of the final database reported them
(``flow/pdn.tcl``).

==========  ============  ============  ============  ============
y (um)      x 42.72       x 92.72       x 142.72      x 192.72
==========  ============  ============  ============  ============
173.28      VSS (2)       VDD (1)       VSS (1)       VDD (1)
123.28      VDD (1)       VSS (1)       VDD (2)       VSS (2)
73.28       VSS (2)       VDD (1)       VSS (1)       VDD (1)
23.28       VDD (1)       VSS (1)       VDD (2)       VSS (2)
==========  ============  ============  ============  ============

The block's drop figures hold only where the chip's bumps land on these
positions with these nets. Place each copy so that your bump array matches
them, or run the drop analysis again with your own bump positions.

The specification's static limit is 3% of the supply on each rail at 1.25
times the peak workload's power, which is 21 mV at the 0.7 V of the TT
Liberty files. The supplies are ideal at the feed points, so the block's
figure is its own share of the budget, and the package and your bump
distribution must fit in the rest.

The block's drop is judged by sign-off's ir check, at the workload's power
against 2.4% of the supply, which is the specification's 3% at 1.25 times
that power. ``make ir-picture`` draws the check's solution at 1.25 times.
The figures below come from signoff-q and ``make ir-picture IR_RUN=eco-s``.

==============================================  =============  =============
Figure                                          VDD            VSS
==============================================  =============  =============
Specification's limit, 1.25 times peak power    3% (21 mV)     3% (21 mV)
Sign-off's ir check, 1.0 times                  1.81%          1.81%
                                                (12.6 mV)      (12.7 mV)
Sign-off's ir check, 1.25 times                 2.26%          2.27%
                                                (15.8 mV)      (15.9 mV)
==============================================  =============  =============

Power
-----

The power of one copy at the peak workload is 94.6 mW at TT, the figure of
sign-off's power check in signoff-q. The SRAMs draw 29.0 mW of it and the
clock network 10.5 mW, and leakage is 1.3 mW.

The workload is the testbench run ``workload``: 30 back-to-back minimum
bursts from two alternating ONUs at D = 512. The power is averaged over the
span in which bursts both arrive at ``smp_in`` and leave at ``smp_out``,
from 3248.802 to 8774.354 ns of the 11,136 ns run. This leaves out power-up,
BIST, set-up, the last D cycles of output and the register reads at the end
(implementation flow, section Power and static IR drop).
The SRAM power is an estimate in every case, because the SRAM views are
typical only (see `Estimates from typical-only SRAM views`_). Glitch power
is left out, because the activity comes from a simulation without cell
delays.

Scan
----

The block has 16 scan chains, each from ``scan_in[k]`` to ``scan_out[k]``.
Chains 0 to 14 hold the ``clk_core`` flops and chain 15 the ``clk_reg``
flops, so no chain crosses a domain. The four reset synchronizer flops are
left out of scan. Every scan flop has only an inverted output, so a chain
with an odd number of inversions (flops and inverters) delivers its pattern
inverted.

=============  ============  =======  ===============
Chains         Clock         Flops    Pattern at the
                                      output
=============  ============  =======  ===============
0 to 13        ``clk_core``  903      inverted
14             ``clk_core``  900      not inverted
15             ``clk_reg``   90       not inverted
=============  ============  =======  ===============

The lengths and polarities are those of the final netlist of eco-s, traced
and shifted by ``make scan-shift`` (13,632 scan flops).
The flow stitches the chains by placement, so a new layout can change them.
Read them from that check on the netlist you receive.

To shift, set ``test_mode`` and ``scan_en`` to 1 and run both clocks at
10 ns. ``test_mode`` opens every clock gate and bypasses the reset
synchronizers. The block's constraints time the shift mode only. Capture,
with ``test_mode`` at 1 and ``scan_en`` at 0, has no constraints and is not
timed.

Memory BIST
-----------

BIST runs March C- on all nine SRAMs at once and is controlled through the
register port. Addresses count 32-bit words.

=========  ==============  ====  ===========================================
Address    Register        Acc   Fields
=========  ==============  ====  ===========================================
0x0010     ``BIST_CTRL``   WO    write [0] = 1 to start, reads 0
0x0011     ``BIST_STAT``   RO    [8:0] fail, one bit per macro, [16] done,
                                 [17] busy
0x0003     ``STATUS``      RO    [17] BIST busy
=========  ==============  ====  ===========================================

Start BIST only while ``CTRL.enable`` is 0, since a start while the engine
is enabled is ignored. Setting ``CTRL.enable`` and writing ``MEM_CMD`` are
ignored while BIST is busy. A run takes about 2,560 ``clk_core`` cycles
(2.4 us), and then ``done`` is set and every entry of every macro is 0. A
core reset stops a run.

========  =======================
Fail bit  Macro
========  =======================
0 to 5    ``u_dly.u_mem[0]`` to
          ``u_dly.u_mem[5]``
6         ``u_state.u_rot``
7         ``u_state.u_frq``
8         ``u_state.u_sta``
========  =======================

Estimates from typical-only SRAM views
--------------------------------------

The three SRAM masters (``fakeram_256x128``, ``fakeram_256x64`` and
``fakeram7_256x32``) have one Liberty view each, at typical conditions. The
flow reads that view into the SS, TT and FF corners alike (``flow/setup.tcl``).
To cover the missing corners, both constraint files derate the SRAM cell
delays by 10%, early and late, instead of the 5% of every other cell and net.
The following therefore rest on those views and are estimates.

===========================================  ===========================================
Figure                                       What rests on the typical view
===========================================  ===========================================
Setup and hold at SS and FF of every path    the SRAM's clock-to-output, setup and hold,
that starts or ends at an SRAM pin           derated by 10% in place of a real corner
Hand-off Liberty models at SS and FF         the same paths, through the block's
                                             constraints
SRAM clock pin arrival (368.8 ps at SS on    the SRAM clock pin load
eco-s)
Power of the SRAMs and the total power       the views' own power plus the
                                             specification's figure
Drop on both rails                           the SRAM power above
===========================================  ===========================================

Sign-off also traces the SRAMs' connectivity only to their pins and does not
check inside them.

Updating these notes
--------------------

When the final database changes, rerun the generators and the measurements
on it and replace the run names in this guide.

===========================================  ==============================================
Command                                      Figures
===========================================  ==============================================
``make pin-map PIN_MAP_RUN=NAME``            the outline, pin, supply-pin and M7 band
                                             tables (``scripts/pin_map.tcl``)
``make measure-layout``                      the M7 band use and the free tracks
``make measure-clocks CORNER=ss`` and        the register and port-register arrivals
``CORNER=ff``
``make scan-shift``                          the chain lengths and polarities
``signoff run signoff/typhoon_acq.toml``     the mean clock arrivals, the slack at the
                                             ports, the power and the drop
                                             (``report.json``)
``make ir-picture IR_RUN=NAME``              the drop of both rails at 1.25 times the
                                             workload power, drawn from the solution
                                             of sign-off's ir check
===========================================  ==============================================

``scripts/pin_map.tcl`` stops without writing when a pin does not reach the
die edge, when a supply pin is not a strap of one layer, width and pitch, or
when the M7 bands are not evenly spaced. To see it refuse a bad database,
run it with the kept case, which moves one pin into the core:

::

   PIN_MAP_CASE=tests/cases/pin_map_bad.tcl PIN_MAP_RUN=case PIN_MAP_DIR=build/pin_map_case \
     openroad -no_init -exit scripts/pin_map.tcl

It must end with ``pin_map: FAIL  port smp_in_data[0] on M6 at (5.000,
90.560) does not touch the die edge``.

M7 band positions
-----------------

.. include:: integration/m7_bands.rst

Pin list
--------

.. include:: integration/pin_list.rst
