top-51: constraints read after the parasitics on the global routes
==================================================================

The port delays of the top count from the register whose clock arrives
nearest the clock's mean, which the constraints choose when they are read.
Every stage read them before any parasitics, so the register was chosen on
unloaded wires and moved from stage to stage: in top-47's threshold ECO the
port delays came from ``u_reg_core.conflict_count[2][18]`` (341.6 ps at
FF), while sign-off chose a station register at 371.7 ps. The hold repair
therefore saw the tile inputs up to 30 ps apart from sign-off, and tile
port 2's data missed hold by 5.5 ps there.

top-51 is top-49's flow with the constraints of the sessions on the global
routes (grt_setup.tcl, grt_hold.tcl, grt_balance.tcl) read after
``estimate_parasitics -global_routing``. It ran from top-49's clock tree and
first global route. Each session now logs the register it chose:

.. code-block:: text

   5_2 setup    constraints: port delays from u_port3/second[5]$_DFFE_PP_/CLK
   5_2 hold     constraints: port delays from u_port3/second[6]$_DFFE_PP_/CLK
   5_3 balance  constraints: port delays from u_port3/g_entry[1].stored[141]$_DFF_P_/CLK

.. code-block:: text

                          top-49                  top-51
   5_2 hold buffers       208                     396
   5_2 setup              -11.7 ps, TNS -0.02 ns  -11.7 ps, TNS -0.02 ns
   5_3 hold buffers       217                     298
   5_3 setup              -71.3 ps, TNS -0.51 ns  -71.0 ps, TNS -0.30 ns
   5_3 overflow           2                       3

The hold repair now adds delay where the chosen register asks for it, at a
cost of about 270 more hold buffers, and setup at the second global route
is unchanged. The third global route lost 59 ps again, this time on bank
7's credits to port 0 (729 um on their lane, 14 stages, -71.0 ps), where
top-49 lost it on a station's data and top-47 on neither. Whether the
chosen registers match sign-off's at each corner was not checked, since the
run was not routed: it missed the 50 ps rule at the last global route.

In three runs now (top-47, top-49, top-51) the second global route was
within 31 ps, and the third moved the worst path by up to 60 ps on paths
that the change did not touch. The third routes every net again with the
full rounds of rip-up and favours only the 10% of nets with the least slack
(``route_critical_nets``), because the incremental routes of the repair
sessions had left the detailed router four times the markers (top-29,
top-30). Its effect on the long one-cycle paths is the next thing to read.
