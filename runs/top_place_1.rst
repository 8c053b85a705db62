top_place_1 and top_place_2: registers at the slice pins
========================================================

The first placement of the top RTL, with the slices' early abstract (2200.32 x
480.06 um) and a 30-row spine, missed setup at the slow corner by 0.83 ns. The
worst path ran from ``west_release`` to ``u_slice0/rst_n`` through 25 buffers:
the placer had left the register at the strip centre, 3.3 mm from the slice,
pulled there by the resets of the spine's section that it also drives. The
same happened to the stage of the pixel distributor that drives each slice's
``ctl_`` and ``pix_`` pins: ``u_pixel_dist.slice_base`` of slice 0 stood at
x = 5628 um, beside its source in the line timing and 4.6 mm from its pin.

::

   u_slice0/rst_n (dmu_slice)              4.48    5.30   -0.83 (VIOLATED)
   u_slice3/rst_n (dmu_slice)              4.48    4.85   -0.37 (VIOLATED)

The fix places every register that drives one slice input and nothing else in
the spine's lowest rows right above its pin, and the register behind a single
slice's reset above that reset pin, all found by their connections
(``flow/top/anchors.tcl``). A first version also placed the registers that
take the slice outputs; it moved the top's ``done_q`` registers, which share
the core reset, 3 mm from the reset synchronizer and failed recovery, so those
stay free.

==================================== =========== =========== ==========
run                                  WNS (ns)    TNS (ns)    worst end
==================================== =========== =========== ==========
stock placement                      -0.828      -1.360      slice 0 reset
reset registers placed               -0.699      -5.060      section 0 recovery
and registers at inputs and outputs  -0.583      -2.750      ``done_q`` recovery
and registers at inputs only         0.000       0.000       +0.518 slack
==================================== =========== =========== ==========

Setup at the slow corner with ideal clocks, the 5% derates and 0.22 ns of
uncertainty; hold at the fast corner was +0.09 ns in every run, before hold
repair. The clock tree and global routing of the last run then showed 66
gcell edges with more wires than tracks, which led to the spine trials
(``top_spine``).
