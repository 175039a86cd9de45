The block is a rectangle 1.2 times as wide as it is high. Its outline is
fixed at RTL freeze: the die is 235.44 x 196.56 um (46,278 um2) and the core
231.12 x 192.24 um. Samples enter on
the west edge and leave on the east edge, the delay line runs along the south
edge, and the per-ONU state sits in the north-east next to the tracking loop.
The floorplan stage (``flow/floorplan.tcl``) computes every size and position
below from the synthesized netlist and finds the macros and ports by name.

Outline
~~~~~~~

The core is sized from the synthesized area A (standard cells and macros) at
a starting utilization of 53%, so its area is A / 0.53. Its height is
sqrt(A / 0.53 / 1.2) and its width 1.2 times that, both rounded to a multiple
of 2.16 um. That step is 8 rows of 0.27 um, 40 sites of 0.054 um and 45 M4
tracks of 0.048 um, so a macro that is flush with any core edge keeps its M4
pins on the track grid. The die adds a margin of 2.16 um on every side.

=============================  ==========================================
Item                           Value
=============================  ==========================================
Synthesized cell area          12,856 um2
Macro area (nine SRAMs)        10,885 um2
Core area at 53%               44,431 um2
Core                           231.12 x 192.24 um (107 and 89 steps)
Die                            235.44 x 196.56 um
=============================  ==========================================

The planned size is about 96,700 cells at E = 2. E was chosen in the first
synthesis (run record First synthesis and the choice of E), and the frozen
RTL synthesizes to 96,708 cells (run place-f). The rules below set a floor on
the core: the delay line, the rotation macro and a 14 um east strip need a
width of at least 187.24 um, and the state macros need a height of at least
140 um.

Macros
~~~~~~

The macros keep their pins on the west edge in R0. A mirrored macro (MY) has
them on its east edge. Every macro is flush with a core edge, abuts another
macro back to back, or stands at least 14 um from every other macro and core
edge, so no row between them is too short for a tap.

==========================  ===========  ===============  ==============================
Instance                    Orientation  Lower left (um)  Rule
==========================  ===========  ===============  ==============================
``u_dly.u_mem[0].u_ram``    MY           2.16, 2.16       west edge, south edge
``u_dly.u_mem[1].u_ram``    R0           32.92, 2.16      14.04 um channel to [0]
``u_dly.u_mem[2].u_ram``    MY           49.64, 2.16      back abuts [1]
``u_dly.u_mem[3].u_ram``    R0           80.40, 2.16      14.04 um channel to [2]
``u_dly.u_mem[4].u_ram``    MY           97.12, 2.16      back abuts [3]
``u_dly.u_mem[5].u_ram``    R0           127.88, 2.16     14.04 um channel to [4]
``u_state.u_rot.u_ram``     R0           158.64, 110.40   14.04 um east of the line,
                                                          north edge
``u_state.u_frq.u_ram``     MY           127.88, 152.40   14.04 um channel to u_rot,
                                                          north edge
``u_state.u_sta.u_ram``     R0           119.52, 152.40   back abuts u_frq, north edge
==========================  ===========  ===============  ==============================

The six delay-line macros form three facing pairs. The west macro of each
pair is mirrored, so both macros of a pair face one pin channel of 14.04 um
(260 sites), where the pair's write and read banks sit. The backs of
neighbouring pairs abut, so the line is 6 x 16.72 + 3 x 14.04 = 142.44 um long
and 84 um high, and its 768-bit buses run along the line, parallel to the
sample flow.

The rotation macro is 84 um high and can't stand above the 84 um line in the
core, so it stands 14.04 um east of the line's end, flush with the north edge.
The frequency macro is mirrored to face it across a 14.04 um channel, and the
statistics macro abuts the frequency macro's back. Both short macros are
66.2 um above the line. East of the rotation macro a strip of 57.9 um holds
the tracking loop's east end and the egress registers.

Each macro has a keep-out of 2 um on every side, in which rows are cut, so no
standard cell touches a macro pin. Taps (TAPCELL_ASAP7_75t_L) stand every
25 um in every row, and each row end gets one as its end cap.

Ports
~~~~~

Ports are spread evenly along their stretch of edge, in bus order, and each
sits on a routing track. Neighbouring ports alternate between the two layers
of their edge, so that each layer carries every second port.

=========================================  ======  ========  ====================
Ports                                      Edge    Layers    Stretch (um)
=========================================  ======  ========  ====================
``smp_in_valid``, ``smp_in_data``          west    M4, M6    y 90.16 to 190.24
``smp_out_*``, ``seed_*``                  east    M4, M6    y 4.32 to 190.24
``scan_in``, ``test_mode``, ``scan_en``,   north   M5, M7    x 12.16 to 115.52
``dsc_*``, resets, clocks, ``reg_*``,
``scan_out``
=========================================  ======  ========  ====================

The sample inputs start 4 um above the delay line, so that the macros' M4
obstructions leave their wires free. The north ports stay west of the state
macros for the same reason.

Power grid
~~~~~~~~~~

The grid is built by ``flow/pdn.tcl``. Offsets count from the core's lower
left corner, and each strap layer alternates VDD and VSS.

=====  ==========================  =====  =======  =======  ======
Layer  Use                         Width  Spacing  Pitch    Offset
=====  ==========================  =====  =======  =======  ======
M1     followpins on every row     0.018  -        0.54     0
M2     followpins on every row     0.018  -        0.54     0
M5     straps, whole core          0.120  0.072    5.376    0.30
M5     extra straps, west third    0.120  0.072    5.376    2.22
M6     straps, whole core          0.288  0.096    5.376    0.30
M6     extra straps, north of the  0.288  0.096    5.376    88.97
       delay line
M7     none                        -      -        -        -
M8     wide straps                 1.600  1.088    5.376    1.80
M9     wide straps, block pins     2.000  3.376    10.752   1.80
=====  ==========================  =====  =======  =======  ======

All sizes are in um. The strap pitch of 5.376 um is 112 M5 tracks and 84 M7
tracks, so the M7 bands below fall at the same place between every pair of
straps. The extra M5 straps double the pitch over the west third of the core
(14 pairs), where the ingress, correlator and estimators draw the most
current. The extra M6 straps double it above the delay line, over the
estimator field. Each extra M6 pair (0.672 um with its spacing) sits in the
middle of the 1.088 um gap between a VSS and a VDD M8 strap, 0.2 um from
both: pdngen leaves out a whole M5 to M8 stack wherever an M6 strap of the
other net lies under the M8 strap, and a pair 4.3 um into the pitch had cost
VDD 859 of its stacks there. The power grid stage counts a stack at every
crossing of an M5 and an M8 strap of one net and fails on any shortfall.

The layers are joined by vias at M1 to M2, M2 to M5, M5 to M6, M5 to M8 (a
stack through M6 and M7 of seven cuts a layer at a pitch of 0.078 um) and
M8 to M9 (cut pitch 0.114 um). The cut pitches keep the V6 and V8 arrays
within the deck's spacing. The stacks are capped at seven cuts because a
stack as tall as the M8 strap leaves an M6 landing 1.5 um high, over the
deck's 0.64 um maximum width of M6, and a V7 array longer than the V6 one,
whose end cuts then lack their 11 nm M7 enclosure. No strap runs on M7. Each macro gets its own M5
straps across its M4 rails, at the x positions of the core's M5 pairs (0.12
um wide, 5.376 um pitch). They are joined to the rails, to the core's M6 and,
by via stacks, to the core's M8, so the SRAM current reaches M8 over the
macro and the stacks stay out of the M7 bands like the core's. The power grid
stage fails if any M5 strap or via above M5 lies inside a band.

The package bumps stand on a 50 um array whose lines are half a pitch off the
die's centre lines, at x = W/2 + 25 + 50i and y = H/2 + 25 + 50j for every
i and j that keep the 16 um pad inside the die, with VDD where i + j is even.
The die gets 16 bumps, 8 for each supply.

=========  ========  ========  ========  ========
y (um)     x 42.72   x 92.72   x 142.72  x 192.72
=========  ========  ========  ========  ========
173.28     VSS       VDD       VSS       VDD
123.28     VDD       VSS       VDD       VSS
73.28      VSS       VDD       VSS       VDD
23.28      VDD       VSS       VDD       VSS
=========  ========  ========  ========  ========

Each bump feeds the M9 straps of its own net that lie wholly under its pad,
one or two of them, at eight points a strap spaced one strap width apart
along the pad. The power grid stage writes these feed points as the supply
sources for the drop analysis. A single point a strap reads the current as
if it entered through a 2 um square, which is not what a 16 um pad does.

Drop budget
~~~~~~~~~~~

The specification allows a static drop of 3% of 0.7 V on each rail at 1.25
times the peak workload's power, which is 16.8 mV at the workload's power.
The workload draws about 80 mW (run signoff-a gave 102.5 mW, of which
24.5 mW was the SRAM power counted twice), so each rail carries about
115 mA, and each of the 8 bumps of a rail about 14 mA. A bump serves a
100 x 50 um share of the die, since bumps of one rail stand 100 um apart in
a row and in a column.

Most of the drop is in spreading that current from the pad across the share
on M8 and M9. Seen as a sheet, a strap layer of width w at pitch p per net
has p / w times the metal's resistance per square. At 0.401 ohm per square,
1.6 um M8 straps every 5.376 um give 1.35 ohm per square east-west, and
2.0 um M9 straps every 10.752 um give 2.16 ohm per square north-south. For
a uniform load fed from a pad of radius a at the centre of a share of
radius R, the drop is I R_s / (2 pi) (ln(R/a) - 1/2). With I = 14 mA,
R_s = 1.7 ohm per square (the mean of the two directions), a = 8 um and
R = 40 um, this gives 4.4 mV. The first grid, with 1.6 um straps every
10.752 um on both layers (2.69 ohm per square), gave 6.9 mV by the same
estimate, which is why M9 takes the deck's 2 um maximum and M8 twice the
straps.

Below M8 the current spreads over many paths. About 1,700 stacks a net join
M5 to M8 (1,714 on VDD and 1,772 on VSS, counted by the grid stage), each
of 7 cuts on V5, V6 and V7 (4 ohm a stack), at about 65 uA a stack, which is
0.3 mV. The M5 straps carry each 5.376 um square's 75 uA
over at most 2.7 um to a stack, 0.1 mV at 3.86 ohm per um. The M1 and M2
rails carry 1.4 uA per um of row over at most 2.7 um to an M5 strap, 0.1 mV
at 28 ohm per um, and each rail's M2 to M5 stack carries 7.5 uA, 0.3 mV.
The SRAMs' current enters through their own M4 rails and their macro grid.

The estimate leaves about 11 mV of the 16.8 mV budget for what a uniform
sheet does not show: the die's edges, where a share has a bump on one side
only, and the channels between macros, where the core straps stop at the
macro halo. Those are the hot spots of the measured map, which is the
figure that counts. It comes from sign-off's ir check, which has not yet
run on the final layout.


M7 bands
~~~~~~~~

One third of the M7 tracks over the block is kept free for the top level's
port-to-port buses. Routing blockages on M7 cover 28 of every 84 tracks, in
bands of 1.792 um that repeat every 5.376 um across the core from 2.896 um
east of its west edge. Each band edge lies midway between two M7 tracks, so a
band covers exactly 28 whole tracks. The bands lie between the strap pairs,
0.3 um or more from the nearest M5 strap, so no power via lands in a band.
The core holds 43 bands, which cover 1,204 of its 3,611 M7 tracks (33.3%).
A north port that would sit on a band's track, or next to one, is placed on
M5 instead of M7, so no block pin stands in the top level's wires.

Derived sizes and margins
~~~~~~~~~~~~~~~~~~~~~~~~~

==================================  =======================================
Item                                Derivation
==================================  =======================================
Delay line length                   6 x 16.72 + 3 x 14.04 = 142.44 um
Rotation macro x                    line end + 14.04 = 156.48 um from the
                                    core's west edge
Smallest core width                 142.44 + 14.04 + 16.72 + 14.04 (east
                                    strip) = 187.24 um
Smallest core height                84 + 14 + 42 = 140 um
Gap above the delay line            190.08 - 42 - 84 = 64.08 um
East strip                          228.96 - 156.48 - 16.72 = 55.76 um
M7 share                            28 / 84 tracks = 1/3
Bumps                               4 columns x 4 rows = 16
==================================  =======================================
