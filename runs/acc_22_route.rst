Top on the signed slice, with the new power mesh and the first repeaters
=========================================================================

Run acc_22 took the top from synthesis to GDS with 8 threads, on the views
written from the slice's fourth ECO round (run 21, signed off in run 22), at
the flow files of commit ``d0808bc``. It differs from acc_19 in:

- the slice's abstract, whose M6 supply straps are cut into abutting 10.8 um
  segments (``flow/scripts/segment_supply_pins.py``, called by ``make
  views``), since the static IR analysis loads a macro at the centre of each
  of its supply pin shapes;
- the mesh: a strap of each supply every 5.4 um on M8 and M9 (every 10.8 um
  before), and feed points every 4 um along the M9 straps under each bump's
  16 um pad (one point a strap at the pad's centre before);
- the results of slices 1 and 3 with their port buffers in the west strip
  within 15 um of the horizontal channel's mouth;
- 88 BUFx12f repeaters in the south strip on slice 2's runs to the top
  region (``south_repeaters.tcl``), and M2 in the south strip under slice 3
  at 40% of its tracks in global routing.

The global-route hook of commit ``d0808bc`` had a bracket error in the
expression that reads the core's lower edge, and stopped the first global
route at once. The run's global route used the mended hook, which was never
committed in that form: the next commit replaced that part of the hook
(``runs/acc_23_route.rst``). acc_22 can therefore not be rebuilt exactly from
a commit.

Static drop before routing
--------------------------

Before the run, the change to the grid was tried in a static analysis of the
floorplan with only the slices (73.4 mW each) and the queue macros as loads,
reading the slice node's voltage:

==============================================  ==========  ==========
grid                                            slice 0     worst slice
==============================================  ==========  ==========
acc_19's grid, one point a strap a bump         38.3 mV     38.3 mV
acc_19's grid, points along the pad             31.4 mV     31.4 mV
straps every 5.4 um, one point                  24.8 mV     26.3 mV
straps every 5.4 um, points along the pad       21.6 mV     23.0 mV
same, M7 to M9 at nearly no resistance          14.6 mV     14.6 mV
same, slice straps in 10.8 um segments          2.1 mV      2.8 mV
==============================================  ==========  ==========

With M7 to M9 made nearly ideal the slice still read 14.6 mV: the drop was
on the slice's own straps, between the column where its current was loaded
and the M7 straps. Cut into segments, the load spreads along the straps as the
slice's own grid spreads it in the layout.

Results
-------

==========================================  ============================
figure                                      acc_22
==========================================  ============================
global route overflow                       0
router markers after detailed routing       0
cells (top only)                            8,299, 726 of them hold cells
cell area                                   1,163.5 um2
top region                                  36.0% of its free rows
slow setup, flow's final report             -45.7 ps (TNS -228.7 ps)
fast hold, flow's final report              +5.5 ps
==========================================  ============================

Sign-off of this layout is in ``runs/acc_22_signoff.rst``. A slew estimate
at global route, with the layers' capacitance raised by 35% for the coupling
of a full channel, counted 358 pins over the limit; it had counted 428 on
acc_19's global route, whose sign-off found 444.
