top-48: copies of the station selects for the enable gates, and more hold margin on the inputs
==============================================================================================

top-48 tried two fixes for top-47's worst paths, on top-47's floorplan and
the bank of bank-18. Both were judged at the global routes and neither was
routed. The flow files are kept in the run's folder only.

- Station enables. Reading top-47's placement showed that the enable gates
  of only three of the eight return stations stood at their clock gates.
  Timing-driven global placement had already put a buffer between each
  enable gate and its clock gate, so the placement step moved that buffer
  and left the gate among the banks (port 1's east station: the OR4 at
  x 588 um, its clock gate at x 437 um). The step now follows the buffers
  back to the gate and moves all of them. Each of the 32 enable inputs also
  got a copy of its select gate, placed on the original, so that the enable
  no longer hangs at the end of the buffer tree of the 136 data gates.
- Input hold (top-48a only). The hold repair on the global routes got
  20 ps more margin on the tile and edge inputs, against top-47's 5.5 ps
  hold miss at FF on tile port 2's data.

.. code-block:: text

                          top-47        top-48a        top-48b
   enable select copies   no            32             32
   input hold margin      10 ps         30 ps          10 ps
   3_place setup          +92.3 ps      +92.3 ps       (same placement as 48a)
   5_1 setup              -135.6 ps     -147.4 ps      (same as 48a)
   5_2 hold buffers       387           1,062          236
   5_2 setup              -30.7 ps      -91.0 ps       -91.0 ps
   5_3 hold buffers       129           247            1,076
   5_3 setup              -32.9 ps      -84.4 ps       -146.9 ps
   5_3 TNS                -0.15 ns      -1.15 ns       -11.97 ns
   5_3 hold               +9.3 ps       +9.9 ps        -2.6 ps

The copies took the station enables of ports 1 and 2 off the list, but
port 0's east enable became the second worst path at the second global
route (-82.8 ps). Its select copy stands near bank 7 and drives 240 um to
the gate through one buffer, with 241 ps of slew at SS: the placement's
repair sized that wire on the estimate of the upper layers. The request
hop from port 2 to bank 0 (``u_port2/bank_valid[0]`` to
``u_bank0/req2_valid``, 772 um) lost 66 ps with the same wire.

The input margin added 1,062 hold buffers at the tile ports' inputs, but
top-48b, without it, had the hold repair of its third global route add
1,076. The flow reads its constraints before any parasitics in every
session, so the register that the input and output delays refer to (the
one nearest the mean clock arrival) is chosen on unloaded wires and
differs from session to session. In top-47's threshold ECO it was a
counter register at 341.6 ps at FF, where sign-off chose a station register
at 371.7 ps. The hold that the tile inputs need therefore moves by tens of
picoseconds between stages. The next fix chooses that register on the
stage's own parasitics, so that every stage sees the inputs as sign-off
does.

Neither variant was within the 50 ps rule at the last global route, so
neither was routed. The select copies are not taken. The part that moves
the gate with its buffers was run on its own as top-49.
