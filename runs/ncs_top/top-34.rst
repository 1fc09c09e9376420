top-34: 0.312 um M5 straps, to the second global route
=====================================================

top-34 is top-33's flow with the core grid's M5 straps 0.312 um wide
instead of 0.216 um (commit that adds this record; the run's floorplan
script lacked only the comment on the strap width). It ran from the
floorplan to stage 5_3 and was stopped there, since a detailed route and a
sign-off run would not have ended within the session. Threads: 4.

Cause
-----

drc on top-33 failed M7.W.3 552 times at the M5-to-M8 stacks: their M7 pads
are 192 nm wide, an even multiple of M7's 32 nm minimum, and with six rows
of cuts they are 0.432 and 0.454 um tall, short enough for the deck to
measure that width. A pad is 24 nm narrower than the M5 strap under it.
Limiting the columns of cuts as well did not change it (floorplan probe).

Figures
-------

Floorplan: M7 pads 272 nm wide (8.5 times 32 nm), M6 pads 0.432 and
0.454 um tall as in top-33.

.. code-block:: text

                           top-33                 top-34
   5_1_grt   overflow      399                    390
             setup/hold    -748.5 / -214.2 ps     -733.3 / -150.2 ps
   5_2       setup/hold    -325.6 / -11.0 ps      -277.9 / -5.6 ps
   5_3_grt   overflow      465                    464
             setup/hold    -445.3 / -47.6 ps      -478.7 / -52.7 ps
   drop analysis at 5_3    3.49% (VDD)            3.49% (VDD)

The drop analysis (top-32's sign-off powers on the database after stage
5_3) puts the worst node at the banks' pin nodes in both (24.4 mV); the
worst cell in the channels' top rows fell from 22.7 to 19.7 mV. The second
global route again gives back most of stage 5_2's repair, by 200 ps of
setup here. Not run: detailed route, ECO, GDS, sign-off.
