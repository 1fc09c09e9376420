top-61: the detailed router runs until no marker is left
=========================================================

top-59's GDS had M3 edges closer than the kit's 18 nm in the station rows,
at (77.949, 145.824), (131.877, 130.656), (196.605, 7.044) and (337.221,
140.916) um among others. Sign-off's drc did not show them, because it reads
a fifth of a die this size in windows and its deck lets a gap through when
one of its edges is 36 nm or shorter. They are the router markers that
top-53 and top-59 had left: the flow stopped the detailed router after
iteration 7 (make's ``top_route_iterations``), and the markers that were
left went into the GDS. The iteration-7 report of this run gives the same
places:

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:VSS net:net14498
           bbox = (77.9400, 145.8170) - (77.9580, 145.8310) on Layer M3
   violation type: Metal Spacing
           srcs: net:VSS net:net14523
           bbox = (196.5960, 7.0370) - (196.6140, 7.0510) on Layer M3
   violation type: Metal Spacing
           srcs: net:VSS net:net14500
           bbox = (131.8680, 130.6490) - (131.8860, 130.6630) on Layer M3

The router's own schedule repairs around the markers from iteration 3 on,
at rising costs, and switches to larger tiles round each marker once fewer
than 100 are left. The bound is now iteration 24 (flow/top.mk), one ahead
of iteration 25, which routes every net again. The router stops sooner once
no marker is left.

The run is ``make top-gds THREADS=8`` on a new machine, from 1352a24 with
that bound and the spacing check below, and the bank of bank-22 (the same
build, bank-18's figures again, bank sign-off SIGNOFF PASS with 29
checks). Every stage up to the detailed route repeated top-59 to the last
digit (placement +92.3 ps, third global route +8.0 ps, TNS 0, no overflow),
and so did the router's first eight iterations:

.. code-block:: text

   iteration   0       1      2      3    4   5   6   7   8  9  10  11  15  16
   markers     18,995  4,593  4,005  378  62  21  19  19  5  1  1   1   1   0

The router skipped iterations 12 to 14 (DRT-0200). The detailed route took
58 minutes on 8 threads, and the iterations after the seventh took about
six of them (five in iteration 8, the first pass on larger tiles).

A whole GDS check of the project's own, ``make metal-spacing``
(scripts/metal_spacing.py), lists every M1, M2 and M3 gap under 18 nm:

.. code-block:: text

   build/ncs_bank/6_final.gds (cell ncs_bank, 97.2 x 117.5 um, read whole in 31 s)
     M1.S.1  under 18 nm: 0
     M2.S.1  under 18 nm: 0
     M3.S.1  under 18 nm: 0
   build/ncs_top/6_final.gds (cell ncs_top, 877.8 x 148.8 um, read whole in 221 s)
     M1.S.1  under 18 nm: 0
     M2.S.1  under 18 nm: 0
     M3.S.1  under 18 nm: 0
   METAL SPACING PASS

Before the route the same check on a GDS streamed from the placed database
(supply grid, cells and banks, no signal wire) also found no gap, so every
gap of top-59 came from the signal routes.

Sign-off of this build (``signoff run signoff/ncs_top.toml``) and the
project's scripts:

.. code-block:: text

   check           top-53 (sign-off)           top-61 (sign-off)
   setup at SS     -38.2 ps, 21 endpoints      -31.3 ps, 1 endpoint
   hold            +1.6 ps                     +2.7 ps
   slew at SS      735 pins                    624 pins
   capacitance     met                         1 pin, 23.97 fF against 23.04
   router markers  19                          0 (routing passes)
   lvs             2 shorts                    clean
   drc             passed, 264 of 1,320        passed, 264 of 1,320 windows,
                   windows                     with seed 0 and with seed 2
   metal spacing   (not run)                   no gap under 18 nm, both levels
   IR drop         1.85% VDD, 1.63% VSS        1.90% VDD, 1.63% VSS
   clocks          met                         met, port skew 22.1 ps
   flat timing     -49.9 ps, 71 endpoints,     -42.9 ps, 12 endpoints,
                   10 bits over budget         16 bits over budget
   scan-sim        pass                        pass
   reset-sim       pass                        pass
   targets         13 of 13                    13 of 13

The verdict was SIGNOFF FAIL with 26 checks passed. routing and lvs failed
only on their pending rows, under which nothing failed any more, and the
rows are removed. Run again with that pending list, on the same build,
sign-off gives SIGNOFF OPEN with 28 checks passed: slack and electrical
stay open, and drc notes that nothing fails under its 'tool:' row. The one failing setup
endpoint is bank 1's response valid into the enable of port 2's west
station clock gate, a station with 80 ps of useful skew, as the flow's own
view of top-59 gave. The capacitance miss is new: one driver of port 1's
logic at 23.97 fF.

To see the check fail on the fault itself, the route stage of this build
was run again in a scratch folder with the old bound (``ROUTE_ITERATIONS=7``,
8 threads, from the same 5_3_grt.odb). It left the same 19 markers in the
same places as the main run's iteration 7, and a GDS streamed from its
database (no fillers, which have no M3) gives:

.. code-block:: text

   M1.S.1  under 18 nm: 0
   M2.S.1  under 18 nm: 0
   M3.S.1  under 18 nm: 6
     (77.940, 145.824) um  14.0 nm
     (131.868, 130.656) um  14.0 nm
     (196.596, 7.044) um  14.0 nm
     (315.347, 132.823) um  10.0 nm
     (337.212, 140.916) um  14.0 nm
     (348.044, 132.283) um  8.0 nm
   METAL SPACING FAIL (6 gaps)

Each lies at one of the router's six M3 spacing markers. Of the other 13
markers, 11 were M3 shorts, where the two nets' metal merges and leaves no
gap (sign-off's lvs and routing checks report those), one an end-of-line
keep-out beside the gap at x 337 um, and one an M2 spacing at (560.72,
125.32) um whose gap is 30 nm. That gap is above the 18 nm floor that the
check measures. The kit's wider spacings for short edges, which the check
does not measure, may apply to it.

Not run on top-61: the hand-off views.
