r15: band regions at placement (trial, not adopted)
===================================================

``flow/macro_place.tcl`` sizes four bands between the macro columns from
the cell area of their units: the loader west of the channel column, then
the inner, middle and outer arrays with their helpers. The global placer
does not hold them. In r13's layout the middle array runs along the south
edge from the west edge to the pi1 column, under the channel column and the
loader, and the inner array wraps the north-west corner. This trial gives
each band a placement region for both global placements and releases the
regions before resizing and legalization. For the trial the unit lists
moved out of ``flow/macro_place.tcl`` into a file that the regions read as
well, and the macro placement step, run again with it, placed every macro
as in r14.

Every trial run started from r14's floorplan (commit d0d52c7) and ran the
placement stages only, at 2 threads, with the trial's changes uncommitted.
The control run r15c has no regions but keeps the timing-driven repair
virtual as the regions require (see below), and starts from r14's pin
placement. r15a gives each band a whole box. r15b, the last form, marks
only the corners of each band and adds the obstacles of the box to
the band's group.

What the placer does with regions
---------------------------------

Three behaviours of the global placer decided the form of the trial.

The placer charges every placement blockage of the block against the free
area of each region, not only those inside it. The 1,565 pin-edge keep-outs
and the blockages of the column holes stopped the first run at once::

    [INFO GPL-0015] Region area:                  7095.561 um^2
    [INFO GPL-0017] Fixed instances area:         6493.203 um^2
    [ERROR GPL-0301] Utilization 459.140 % exceeds 100%.

The trial therefore turns the keep-outs into the boxes of a region without
a group for the length of the global placements and puts them back as
blockages on release.

The placer of a region works on the bounding box of the region's boxes and
sees only the fixed instances of its own group. Macros, halos and keep-outs
inside a band were free space to it. r15a added the column's macros to the
band's group, but 4,645 cells still stood in the halos and keep-outs before
legalization, which moved 63,607 um in total (r14: 13,190 um) and added 20%
to the wire length. r15b adds every fixed cell in the box to the group, and
fills the sites that no row offers and the keep-outs with temporary fixed
``DECAPx10`` cells, 1,775 for each band east of a column, which the release
removes::

    Regions: band_1, 15991 cells, 2607.6 of 4729.3 um2 (55.1%), x 17.78-69.61 um, 1775 fill cells
    Regions: band_2, 18107 cells, 2885.4 of 5059.9 um2 (57.0%), x 74.62-129.01 um, 1775 fill cells
    Regions: band_3, 29012 cells, 4803.7 of 7865.6 um2 (61.1%), x 134.03-210.11 um, 1775 fill cells
    Regions: 5 regions released, 1565 keep-out blockages restored, 5325 fill cells removed

The outer band needs more than the placement density of 0.62 in its box,
and the placer raised it to 0.63 (GPL-0302).

The buffers that the timing-driven placement keeps join no group. With
whole boxes they were fenced out of every band, and the cells of no band
never settled (overflow 0.652 at iteration 1,630, HPWL 904,686 um, where the
run was stopped). With corner boxes they could enter the bands, but the
placer of the top level then met its divergence test at iteration 240::

    [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to minimum,and the HPWL has significantly worsened.

Only a virtual repair (``GPL_KEEP_OVERFLOW = 0``) runs through. The resizer
then buffers the nets after the release without regard to timing. The
worst path in r15b starts at the outer array's window select,
``u_outer/u_control/input_half``, which reaches the inverter
``_12371_`` of ``g_window[1]`` through six load buffers and a wire buffer
in a chain, at 692.9 ps, and ends at ``backward_both[7]`` with -398.5 ps.
In r14 the same path passes one buffer of the placer's repair and reaches
that inverter at 226.4 ps.

Figures
-------

Timing uses placement parasitics, ideal clocks and the slow corner for
setup, the fast corner for hold, all four from the same OpenSTA session on
the placed database. The congestion rows come from a global route of each
placed database with the layer adjustments of commit d0d52c7 and no clock
tree, so they only compare the four with each other. All four routes ended without overflow
after one extra iteration.

======================================= ================ ================ ================ ================
placement                               r14              r15c             r15a             r15b
======================================= ================ ================ ================ ================
regions                                 none             none             whole boxes      corners, fills
timing-driven repair in the placer      kept             virtual          virtual          virtual
global placement iterations             1,102            429              431              428
weighted routing congestion, 1st round  1.0828           1.0090           0.9676           0.9894
buffers added by the resizer            0                1,884            1,652            2,027
legalization displacement               13,190 um        14,924 um        63,607 um        19,157 um
HPWL added by legalizing                4%               4%               20%              6%
HPWL, detailed placement                256,104 um       253,285 um       272,232 um       259,846 um
HPWL in x, in y                         155,344, 100,933 149,228, 104,233 113,341, 159,130 94,478, 165,621
setup WNS                               +32.4 ps         -641.0 ps        -323.6 ps        -398.5 ps
setup TNS                               0.0 ps           -52,231.9 ps     -24,977.3 ps     -28,395.4 ps
setup endpoints violated                0                308              229              220
hold WNS                                -11.1 ps         -10.9 ps         -10.8 ps         -10.9 ps
routed wire length, estimate            426,099 um       419,215 um       442,471 um       423,931 um
usage of M2, M3, M4                     43.4, 29.7, 19.7 43.3, 29.7, 18.1 35.0, 36.6, 13.2 37.5, 40.3, 9.4
usage of all layers                     16.49%           16.10%           17.05%           16.32%
======================================= ================ ================ ================ ================

Against r15c, which has the same repair, the regions nearly halve the setup
TNS and lower the placer's congestion estimate. Against r14 the bands take
39% off the wire in x, but each array now spans the full height of its band
and the wire in y grows by 64%. The vertical demand moves to M3, which
becomes the most used layer in r15b. Overall the regions lose 431 ps of
setup WNS against r14 and add 1.5% of wire.

Regions are not adopted. In this OpenROAD build they rule out the repair
buffers that the placer keeps, and the flow's placement timing rests on
those. The trial's scripts are not kept in the repository.

.. image:: r15-regions-placed.png
   :alt: Placement of r15b, coloured by unit as in the routed picture, with each array held in its band

Not checked
-----------

The clock tree, global route, clock power and detailed route were not run
with regions, since placement was already 431 ps behind. For reference, r14
reached 0.0 ps setup WNS and -46.2 ps hold WNS after the clock tree, and
-1.8 ps WNS, -3.2 ps TNS and no overflow at global route with the layer
adjustments of commit 01b87e5. The congestion figures above are no substitute
for the flow's global route. Each run was made once, at 2 threads where r14
used 14. r15c kept r14's pins while r15a and r15b placed their own from a
band-held first placement. The treatment of regions described above was
seen in the logs of this build and was not checked against the placer's
source or documentation. The fill cells and corner boxes depend on it.
