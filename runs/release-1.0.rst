Release 1.0: make signoff on commit 2c94bdf
===========================================

Release 1.0 is commit 2c94bdf. ``make signoff THREADS=8`` ran on a fresh
clone of that commit with an empty build folder in 167 minutes of
wall time (895 minutes of CPU). Nothing else used that checkout
while it ran. Its runs are bank-20 and top-50 in runs.csv. The store is not
signed off: the bank gives SIGNOFF PASS, the top gives SIGNOFF FAIL with
four checks open and one failed, and flat timing fails.

.. code-block:: text

   release of commit 2c94bdf0d1f3

   PASS  clean checkout    commit 2c94bdf0d1f3
   PASS  bank flow         exit 0, 22.2 min
   PASS  bank views        exit 0, 0.9 min
   FAIL  bank sign-off     SIGNOFF PASS ncs_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults, 5.5 min
   PASS  top flow          exit 0, 101.5 min
   FAIL  top sign-off      exit 1, 24.8 min
   FAIL  flat timing       exit 2, 6.8 min
   PASS  scan simulation   exit 0, 2.9 min
   PASS  reset simulation  exit 0, 0.1 min
   PASS  targets           exit 0, 0.4 min
   PASS  hand-off views    exit 0, 2.1 min

   steps: 8 passed, 3 failed

The bank's step is marked FAIL by a fault of scripts/release.py, not of the
bank: the script compared the whole last line with ``SIGNOFF PASS``, and
the tool's verdict line goes on with the level's name and its counts. The
bank's verdict is SIGNOFF PASS. The script is corrected in cdda503, which
was seen to pass that line and to fail ``SIGNOFF OPEN`` and
``SIGNOFF PASSED`` lines.

Bank
----

.. code-block:: text

   figures: synth_cells=12596 die_area_um2=11416 cell_area_um2=2897 power_mw=21.541
            setup_slack_ns=0.005276 hold_slack_ns=0.009837 timed_endpoints=20938
   SIGNOFF PASS ncs_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

These are bank-18's figures to the last digit, so the bank's flow at eight
threads repeats exactly.

Top
---

.. code-block:: text

   OPEN  electrical   1 of 13 items passed
         fail slew/func/SS: 687 pins over; worst place14066/A 0.4865 ns (at most 0.32)
         fail capacitance/func/SS: 1 pins over; worst _09628_/Y 26.66 fF (at most 23.04)
   OPEN  slack        27 of 30 items passed
         fail setup/func/SS: -0.080485 ns, u_bank7/rsp_valid to g_port_return[2].g_half[1].u_station.u_gate.u_icg/ENA; 33 of 16028 endpoints miss, by 0.428 ns in all
         fail hold/func/FF: -0.005488 ns, tile2_req_data[8] to u_port2/g_entry[0].stored[8]$_DFF_P_/D; 8 of 16029 endpoints miss
   OPEN  lvs          6 of 7 items passed
         fail shorts: 2 shorts: VDD to _03261_ to _04478_ to net14024, VSS to g_port_return[0].g_half[0].u_station.rsp_data[490] ...
   PASS  ir           drop/VDD 1.7683 % (at most 2), drop/VSS 1.6261 % (at most 2)
   PASS  clocks       port skew 0.016579 ns at FF (at most 0.04717); clock slew 58.232 ps at TT (at most 60)
   OPEN  routing      4 of 8 items passed: 13 markers (10 M3 shorts with the rails, 2 M3 spacings, 1 V3 cut spacing)
   PASS  drc          258 rules, 0 violations
   PASS  levels       1 of 1 items passed
   FAIL  record       19 of 20 items passed
         fail power_mw: 209.07, recorded as 36.751 (within 0.735)
   SIGNOFF FAIL ncs_top (not signed off): 25 passed; failed: record; open: routing, lvs, slack, electrical

The top's flow gave top-47 again: the same slack at every stage, 15 router
markers, and the same sign-off slack, hold, slew and clock figures as
top-47's partial sign-off. What is new against the closure runs:

- levels passed, because the bank's sign-off ran in the same build folder.
  top-46's separate folder held none.
- Power now counts every bank copy with its own run's 21.54 mW, so the top's
  figure went from 36.75 mW (the top's own cells) to 209.07 mW, and record
  failed on it. runs/signoff.csv was then written again from this build
  with ``signoff run --only power,slack --record``, which wrote power_mw
  209.07, setup_slack_ns -0.080485 and hold_slack_ns -0.005488. Both power
  figures rest on the specification's macro power, so they are estimates.
- The whole sign-off of top-47's layout, which the closure had run only in
  part: drc and ir pass, and lvs (2 shorts) and routing (13 markers) stay
  open at the port 0 and port 1 stations' rows (x 283 to 370 um) and at
  port 2's east station (x 564 um).

Flat timing and scripts
-----------------------

.. code-block:: text

   func   FF     hold        -3.8       -4.0         2
   func   SS     setup      -92.2     -875.3        93
   shift  FF     hold        -3.8       -3.8         1
   FAIL: 17 bank port bits over their budgets
   FLAT TIMING FAIL

   targets: PASS, 13 of 13 targets met
   scan simulation: PASS     reset simulation: PASS

``make handoff`` wrote every view of both levels into build/handoff, each
level's manifest naming commit 2c94bdf0d1f3.

Not run in this release: ``make model`` (outside CI by design) and the
optional stage 5_6.
