top-55: far return stations moved east, and a stop in the clock stage
=====================================================================

The bank's response pins sit at its east end (x 79 to 95 um of 97.2), so
bank 7's response reached port 0's east station at the die centre over
451 um, and bank 0's reached port 3's west station over 361 um. top-52's
worst paths were bank 7's data into port 0's east station. The two columns
of far stations now meet midway between the response pins of banks 0 and
7 (x 484.4 um), moved west as far as port 2's own station needs, which
puts the line at x 474.9 um, 36 um east of the centre:

.. code-block:: text

   far station columns meet at x 474.904 um
   port 0 station 1: x 424.904 to 474.904 um    (top-52: 388.912 to 438.912)
   port 3 station 0: x 474.904 to 524.904 um    (top-52: 438.912 to 488.912)

The longest first collection hop falls from 451 to 415 um. The second hop
of port 0 grows by 36 um, and that of port 3 shrinks by as much.

Two runs with it, one without and one with top-54's slew change, stopped
in the clock stage's setup repair:

.. code-block:: text

   [ERROR ODB-0372] Attempt to disconnect iterm u_port0/_2418_/B of dont_touch net lane_u_bank6_credit0_c0_net

A credit lane's last repeater drives the port's counter logic, and every
net on a lane cell was held, so a repair move on the counter stopped the
session instead of skipping the net. top-53's placement did not lead the
repair there. The lanes now hold their nets up to the last repeater, and
the net into the counter logic stays free (lanes.tcl). Leaving buffer
removal out of that repair, tried first, did not avoid the stop.
