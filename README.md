# Argyle-NCS

Argyle-NCS is the neighbor context store of an 8K AV1/VVC decoder, in ASAP7 at
1.06 GHz. It holds the above-row context and the loop-filter lines for frames
up to 8,192 pixels wide, between four tile decoders on the north side and the
loop-filter engine on the south side. The top level `ncs_top` is a strip about
six times as long as it is tall, with a band of shared logic over a row of
eight identical hardened bank partitions `ncs_bank`, each with two 128x64 and
two 256x128 SRAM macros.

![Routed top level](doc/images/ncs_top.png)

*The routed top level's GDS (run top-61, commit d3516f4): the eight bank partitions in one
row under the north band, with the buses on M6 and M7 over them. The same
layout with its units and the share of M6 tracks that the global route gives
the buses is doc/images/ncs_top_lanes.png, and 8 x 4 um of bank 3's pin row
is doc/images/ncs_top_pin_row.png (both by `make top-pictures`). The routed
bank is doc/images/ncs_bank.png.*

## Targets and results

Figures come from the commit named in each row, and from the run named there
(runs/runs.csv and the records under runs/). The SRAM timing rests on the
kit's typical-only view of the fakeram macros, so every timing figure that
includes an SRAM path is an estimate.

| target | specification | measured | where |
|---|---|---|---|
| uncontended read | at most 9 cycles | 8 cycles over every port, bank and space alone; every read of the sweep over all eight banks and of the review's line-word pattern within 9 | bench `latency`, commit 0a36807 |
| sustained workload | at least 3.2 accesses per cycle, half updates | 3.858 per cycle, 50.01% updates at depth 6; 3.669 at depth 4 | bench `workload` and `make workload-depth4`, commit 0a36807 |
| bank sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks passed, on the per-bit port budgets, with bank-18's figures to the last digit | run top-61 (runs/ncs_top/top-61.rst), build and sign-off of commit d3516f4 (run bank-22) |
| core clock, bank, routed | 943.4 ps at SS with OCV; hold at FF | setup +5.3 ps at SS, hold +9.8 ps at FF, both modes | run top-61 (runs/ncs_top/top-61.rst), build and sign-off of commit d3516f4 (run bank-22) |
| core clock, top, routed | 943.4 ps at SS with OCV; hold at FF | setup -31.3 ps at SS (1 of 16,028 endpoints: bank 1's response valid into the enable of port 2's west station clock gate); hold met at every corner (+2.7 ps). Not met. Flat timing: setup -42.9 ps at SS (12 endpoints), hold met (+2.8 ps at FF), 16 bank port bits over their per-bit budgets | run top-61 (runs/ncs_top/top-61.rst), build and sign-off of commit d3516f4 |
| top clock tree | branches balanced to the banks' insertion delay; port registers within 0.047 ns of their mean; clock slew at most 60 ps at TT | branches balanced, except three return stations' gates made about 80 ps late on purpose (useful skew); sign-off: port skew 0.0221 ns at worst, 0 of 2,261 port registers over at every corner; clock slew 54.1 ps at worst, 0 of 5,340 pins over. Met. | run top-61 (runs/ncs_top/top-61.rst), build and sign-off of commit d3516f4 |
| top sign-off | SIGNOFF PASS | **not signed off**: SIGNOFF OPEN, 28 checks passed (routing, lvs, drc, ir, clocks and levels among them); slack (setup) and electrical (624 pins over the slew limit at SS, one over its capacitance limit) open, each in signoff/pending with its figure; drc passed on 264 of the die's 1,320 windows, and `make metal-spacing` stands in for the whole GDS | run top-61 (runs/ncs_top/top-61.rst), build and sign-off of commit d3516f4, verdict with the pending list of commit 78a3c7b |
| metal spacing, whole layout | no two M1, M2 or M3 edges closer than the kit's 18 nm | none at either level (`make metal-spacing`, PASS); sign-off's drc reads only windows of these dies | run top-61 (runs/ncs_top/top-61.rst), build and sign-off of commit d3516f4 |
| partition utilization | 54% | 53.9% at the floorplan, 57.0% routed | run bank-18 |
| outline | strip about 6:1, channels at most 12 um | 877.8 x 148.8 um (5.90 to 1), seven channels of 11.664 um | runs top-26 to top-40 |
| pin sides | tile ports north over their banks, edge handoff south, register port west | all 1,694 top pins and all 823 bank pins on their edges (`make targets`, 13 of 13 targets) | run top-61 (runs/ncs_top/top-61.rst), build and sign-off of commit d3516f4 |
| SLVT share | at most 28% of cells | bank 24.7%, top 5.0%, store 20.2% (`make targets`) | run top-61 (runs/ncs_top/top-61.rst), build and sign-off of commit d3516f4 |
| static IR drop, bank | 1% of the 3% | 0.263% on VDD, 0.259% on VSS at 21.5 mW of workload power, an estimate because the macros' power is the specification's figure | run top-61 (runs/ncs_top/top-61.rst), build and sign-off of commit d3516f4 (run bank-22) |
| static IR drop, top | 2% of the 3% | 1.90% on VDD, 1.63% on VSS, the macros at the specification's figures, so an estimate. Met. | run top-61 (runs/ncs_top/top-61.rst), build and sign-off of commit d3516f4 |
| scan chains | every flop in a chain | bank 4 chains, 4,931 flops; top 8 chains through the banks, 44,788 flops (`make scan-sim`, PASS) | run top-61 (runs/ncs_top/top-61.rst), build and sign-off of commit d3516f4 |
| control outputs after reset | never unknown | none of 15 unknown over 3,820 samples each (`make reset-sim`, PASS) | run top-61 (runs/ncs_top/top-61.rst), build and sign-off of commit d3516f4 |
| bank cells | about 20,000 (estimate) | 12,596 synthesized, 14,530 routed, at depth 6 | run bank-18 |
| top cells | about 16,000 of its own (estimate) | 18,723 synthesized; 34,193 in the final database, taps and fillers left out | run top-61 (runs/ncs_top/top-61.rst), build and sign-off of commit d3516f4 |
| mutants | 85% of 30 and 70% of 20 | top 30 of 30 and 20 of 20; bank 30 of 30 and 20 of 20 | `signoff run --only mutants` on commit 0a36807 (top) and the bank sign-off of bank-18 |
| coverage | 90% of lines and branches | 100% and 100% at both levels (top 478 lines, 192 branches) | `signoff run --only coverage`, commit 0a36807; bank sign-off of bank-18 |

The runs are listed in runs/runs.csv with the commit that each started from;
a `+` there means that flow files were changed after that commit, and they
were committed in the commit that added the run's row.

`QUEUE_DEPTH` is set to 6, the largest accepted depth, because even there the
bank is below the planned cell count. The bank partition is signed off. The
top is not, so the store as a whole is not signed off.

## RTL freeze

The RTL is frozen at commit 69b17ff, which registers each bank's conflict
pulse in the band over the bank before it is counted. Its reason is top-37's
sign-off, whose worst setup path (-93.4 ps at SS) ran from bank 7's conflict
output, 426 ps after its clock, to its counter at the west end. The top
bench, mutants (30 of 30, 20 of 20) and coverage (100%) pass on it. The
freeze before it was commit 374352f, the revised return path. rtl/ and sim/
have not changed since 69b17ff. A later RTL change needs a reason from a
report, a review or a failing test, named in its commit. The request relays
that the plan holds in reserve were built on a copy and measured, and were
not taken (the plan, section "Request relays").

## Release 1.0

Release 1.0 is commit 2c94bdf. `make signoff THREADS=8` ran on a fresh
clone of it with an empty build folder in 167 minutes
(runs/release-1.0.rst). The store is **not signed off**:

- The bank partition is signed off: SIGNOFF PASS, 29 checks passed.
- The top gives SIGNOFF FAIL with 25 checks passed. Setup misses by 80.5 ps
  at SS and hold by 5.5 ps at FF, 687 pins are over the slew limit at SS,
  lvs finds 2 shorts and the router left 13 markers, all at the return
  stations' rows. Each stands in signoff/pending with its figure and cause.
  The record check failed only on the power figure, which counted the eight
  bank copies for the first time (209.07 mW against 36.75 mW recorded);
  runs/signoff.csv holds the new figure.
- `make flat-timing` fails: setup -92.2 ps at SS, hold -3.8 ps at FF, 17
  bank port bits over their budgets.
- `make scan-sim`, `make reset-sim` and `make targets` (13 of 13) pass, and
  `make handoff` wrote every view of both levels (GDS, LEF, Liberty at SS,
  TT and FF, netlist, SPEF, SDC), each level's manifest naming the commit.
- Estimates: every timing figure through an SRAM rests on the kit's
  typical-only fakeram views, and the power and IR-drop figures on the
  specification's macro power.

The release script marked the bank's step as failed, because it compared
the whole verdict line with `SIGNOFF PASS`. The bank's verdict is SIGNOFF
PASS, and the script is corrected in cdda503.

## Status

The RTL is frozen at commit 69b17ff (the conflict stage). The figures in the
table come from run top-61 (runs/ncs_top/top-61.rst): `make bank-gds`,
`make bank-views` and `make top-gds` of commit d3516f4 on a new machine,
then both sign-offs, flat timing, the scan and reset simulations, the
targets and the metal spacing check on that build. The hand-off views were
not written. Its bank is bank-18's again (bank-22, SIGNOFF PASS), and its
top is top-59's flow (useful skew, below) with the detailed router bounded
at iteration 24. A build of main gives top-61.

The detailed router runs until no marker is left, which it reached at
iteration 16 on top-61. Sign-off's drc reads only windows of a die this
size, and its deck lets a gap at an edge of 36 nm or less through, so `make
metal-spacing` (scripts/metal_spacing.py) reads each level's whole GDS for
M1, M2 and M3 gaps under 18 nm. It finds none at either level, and it is a
step of `make signoff`. At sign-off routing and lvs pass, setup misses by
31.3 ps on one endpoint (top-53: 38.2 ps on 21), and slew is over on 624
pins (top-53: 735). One pin is over its capacitance limit (23.97 fF against
23.04), which top-53 met.

Runs top-54 to top-57 tried three changes on top of top-53's flow, each judged
at the third global route:

- top-54: slew repaired at placement for the platform's average signal wire
  with a 10% margin. Slew pins on the last global route fell from 303 to
  179, setup -44.3 ps (top-53: -40.8).
- top-55 and top-56: the far return stations moved 36 um east, to the
  midpoint of the banks' response pins (the longest first collection hop
  falls from 451 to 415 um). Both runs first stopped in the clock stage on
  a held credit-lane net (ODB-0372), and ran again with that net left free.
  top-56 reached -48.5 ps at the third global route.
- top-57: both, with a fanout limit of 24 in the flow's repairs, for the
  return stations' select nets (32 to 92 collection gates each). It was the
  best at every global route (-44.6 ps, TNS -0.09 ns, no overflow, 110 slew
  pins) and was routed, but lost 44 ps in the detailed route.

top-57 (runs/ncs_top/top-57.rst) had a whole sign-off: setup -79.6 ps at
SS (85 endpoints, TNS -1.65 ns), 342 slew pins instead of 735, hold -0.3
ps on one scan shift path, clock slew over at one station's valid register
(78.4 ps at TT), 2 lvs shorts and 23 router markers. Its flow is commit
74725ab. It is not taken. Of its changes, the ECO and final stages'
reading of their constraints after the parasitics is now in main. The other,
the credit lanes leaving the net into the port's counter free, is not: a
run that moves placement needs it (without it the clock stage stopped with
ODB-0372 on top-55).

Runs top-58 to top-60 (runs/ncs_top/) add useful skew to the clock tree:
the clock stage brings the clock gates of chosen return stations to the
slowest branch plus an offset (setup.tcl, `clock_skew`), and the ECO's
clock trim keeps that offset. Only the stations' payload registers move;
their paths out had at least +167.9 ps on top-53. The ECO and final stages
now read their constraints after the parasitics. Each run started from
top-53's placement, which the build repeated to the last digit:

- top-58: 50 ps at port 0's and port 1's east and port 2's west stations.
  Third global route -94.7 ps (port 3's west station and the return
  arbiter, neither skewed).
- top-59: 80 ps at the same three. Third global route **+8.0 ps, TNS 0,
  no overflow, 204 slew pins**, the first global route of any run with
  setup met. Routed with 19 markers left at iteration 7, and through the
  threshold ECO and final stage, the flow's own view at SS gave -31.3 ps
  on one endpoint (port 2's west station gate enable). top-61 is this flow
  routed to no marker, and its sign-off gives the same endpoint and slack.
- top-60: 80 ps at all eight stations. Third global route -80.4 ps (port
  0's east station, skewed in both runs) and 5,782 overflow.

The third global route moves the worst path by tens of picoseconds between
runs that differ only in clock offsets, so these three runs do not rank the
offsets; top-59 is taken because it alone met setup there.

Closed:

- Specification (doc/interface.rst, doc/plan.rst) with the revised return
  path, the reserve rule and its judgement, the grant timing of the return
  report, and the request lanes; design review table with rows R1 to R10 and
  the runs that cover them (doc/design_review.rst); integration notes
  (doc/integration.rst); reference model, the two Murphi models
  (`make model`, the message model with port 0's two return stations,
  doc/protocol_models.rst).
- RTL of both levels at full size, the top-level testbench and the bank's
  own bench. The latency run sweeps every port over all eight banks and back
  and replays the review's line-word pattern (R7); five reads to one bank
  back to back (R10). Mutants (30 of 30, 20 of 20) and coverage (100%) pass
  at both levels.
- Bank budgets for each port bit (`make bank-port-times`,
  scripts/budgets.py, doc/bank_budgets.rst): the bank is built on one budget
  for each group and signed off on a budget for each bit that its routed
  layout gives, the rest of the cycle to the top. Flat timing's bank port
  bits over budget: 966 on the group budgets, 14 on the per-bit budgets
  (both on top-43), 20 on top-46, 17 in release 1.0. Building the bank on the per-bit budgets
  failed four times in hold repair and global routing (bank-19).
- Top floorplan for the revised RTL and request lanes: every request net on
  an M6 track of its own between the M8 pairs, repeated in every channel,
  and routed with no global-route overflow.
- Clocks: met at sign-off in release 1.0 (port skew 0.0166 ns at FF, clock
  slew 58.2 ps at worst) and on top-46. Each bank's conflict stage and reset
  pipe hang on a local clock buffer in their region (top-45: 89.1 ps of
  clock slew there).
- IR drop: met in release 1.0 (1.77% on VDD, 1.63% on VSS) and on top-46,
  with the narrow M8 straps where the analysis feeds the banks' pins
  (top-37: 3.47%).
- Routing and lvs: no router marker and no lvs short on top-61, and no M1,
  M2 or M3 gap under 18 nm in either whole GDS (`make metal-spacing`).
  Sign-off's drc passed on its windows (264 of the top's 1,320, with seed 0
  and with seed 2).
- Credit lanes: every bank credit to a port beyond the bank's own pair runs
  on a planned M6 lane (top-47), and no credit path fails in release 1.0.
- Levels: the top's levels check passes with the bank signed off in the
  same build (release 1.0).
- Release 1.0: `make signoff` from a clean checkout rebuilds both levels to
  GDS, runs both sign-offs and every script, and writes the hand-off views
  (runs/release-1.0.rst).
- The conflict stage (RTL freeze 69b17ff): the bank's late conflict pulse is
  registered over the bank, and top-37's worst path is gone.
- Lane drivers sized to x4 on the last global route. The slew repair there
  crowded the stations' rows so that the detailed route did not converge
  (top-42 to top-44); it is out of the flow, and the route converges again
  (top-45: 39 markers, top-46: 21).
- doc/pin_order.rst and doc/bank_budgets.rst generated from the routed
  databases (`make pin-order`).
- CI runs coverage, the four-state reset simulation and the metal spacing
  check's self-test; green in a clean clone with an empty HOME.

Open:

- The top is not signed off, so the store as a whole is not signed off.
  Each open check is in signoff/pending with top-61's figure.
- Setup: -31.3 ps at SS on top-61, on one endpoint: bank 1's response
  valid into the enable of port 2's west station clock gate, a station with
  80 ps of useful skew. On top-53 every failing path ran from bank 7's
  response valid through a station's select decode and its buffer tree
  (about 220 to 290 ps) into the east stations of ports 0 and 1.
- Slew: 624 pins over 0.32 ns at SS on top-61 (735 on top-53), most of them
  on the return stations' select nets on top-53's evidence. top-57's fanout
  limit halves them on the flow's view but costs setup. Stage 5_6
  (optional) leaves 37 pins on top-47's database but loses setup in its new
  routes. Capacitance: one pin over on top-61 (u_port1/_1929_/Y, 23.97 fF
  against 23.04 fF).
- Flat timing: setup -42.9 ps at SS (12 endpoints), 16 bank port bits over
  their per-bit budgets (14 of bank 7's request inputs late, and bank 1's
  rsp_valid and one request bit); hold met (+2.8 ps at FF).
- Sign-off's drc reads windows of either die, and the flow's KLayout deck
  passes gaps at short edges, so `make metal-spacing` stands in for its
  M1 to M3 spacing rules, as the 'tool:' rows of signoff/pending say. It
  measures only the 18 nm floor, not the wider spacings that those rules
  ask of short edges.
- The ECO and final stages read their constraints after the parasitics,
  as the global-route sessions do; the effect of that change alone was not
  measured.
- The hand-off views were not written from top-61; those of release 1.0
  come from top-47.
- The bench's `reg_ack` check opens its register-reset window at the fourth
  `reg_clk` edge, one edge before the interface allows (doc/verification.rst,
  Bench). No run has had an access that finishes at the third edge.
- The locked planned sizes (26,000 cells for the bank, 32,000 for the top)
  are above the specification's estimates of 20,000 and 16,000, so the size
  check is looser than the specification. It is judged as locked.

## Use

The test command is `make check`, which CI runs through `.ci/run`. It runs,
side by side: `signoff run --only lock,design,bench,mutants,coverage` at both
levels, the four-state reset simulation, the self-test of the metal
spacing check, the bank's flow through placement, `signoff run --early` on
the placed bank and on the top's synthesized netlist, and
scripts/check_floorplan.py on the placed bank.

| command | what it does |
|---|---|
| `make check` | the landing checks, about ten minutes |
| `make bench` | the benches at both levels through `signoff` |
| `make model` | the two Murphi models (needs the Debian package rumur; outside CI) |
| `make bank-gds THREADS=8` | the bank's flow to GDS, stage by stage, into build/ncs_bank |
| `make bank-views` | the bank's LEF and one Liberty per corner, each in its own session |
| `make top-gds` | the top's flow to GDS into build/ncs_top (its stages pin their own thread counts); `top_eco_repair=1` adds stage 5_6, the slew repair on the routed database, ahead of the final stage |
| `make scan-sim`, `make reset-sim` | scan shift through every chain, four-state reset simulation |
| `make flat-timing` | both levels flat in sta at SS and FF, with every bank copy's parasitics and budgets |
| `make targets`, `make pin-order` | the targets that `signoff` does not measure; the pin order and budget documents |
| `make metal-spacing` | every M1, M2 and M3 gap under 18 nm in both levels' whole GDS |
| `make bank-port-times` | the routed bank's own time on every port bit at SS and FF, for the per-bit budgets of scripts/budgets.py |
| `make top-pictures` | the routed top's picture with the M6 bus lanes, and one bank's pin row, into doc/images |
| `make handoff THREADS=8` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels |
| `make signoff THREADS=8` | rebuilds every level and runs both sign-offs and the checks above |
| `make workload-depth4` | the sustained workload on a copy of the RTL at queue depth 4 |

Each flow stage is redone only when the content of its inputs changes.
`THREADS` pins the thread count of the bank's stages, so runs repeat exactly;
the bank's figures come from `THREADS=8`. Make `build/` a link to a folder
outside the checkout if you want the results kept apart.

## Tools

The project needs these installed tools, and uses them where they lie:

- `signoff`, the sign-off command, which judges every level. Only its
  SIGNOFF PASS counts as signed off.
- OpenROAD and OpenSTA, Yosys (with read_slang), Verilator, KLayout, and the
  ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
- Icarus Verilog for `make reset-sim`, rumur for `make model`, and Python 3
  with its standard library and KLayout's `klayout.db` module (`make
  metal-spacing`; CI installs it from PyPI where it is missing).

Memory: `make top-gds`, and with it `make signoff`, needs a machine with
at least 32 GB. The top's detailed route, at its pinned 8 threads, reports
a peak of 26,322 MB (the `peak` of its DRT-0267 lines, run top-61), reached
in iteration 8, its first pass on larger tiles; 4 route threads need as
much. The bank's detailed route peaks at 11,594 MB (run bank-22). The peaks
of the other steps were not recorded.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| sim/ | the project's plain-write models of both SRAM macros, and a model of the clock gate for runs outside `signoff` |
| tb/ | the top-level testbench and the bank's own bench |
| model/ | the Python reference model, the case generator and the Murphi models |
| tests/cases/ | generated stimulus and expected words |
| constraints/ | SDC by level and mode, and the generated bank budgets |
| flow/ | the Tcl flow library, the per-block setup, synthesis, floorplan, placement, clock, route and GDS scripts, and the make files |
| signoff/ | sign-off configurations, the specification's limits and the pending list |
| scripts/ | budgets, bump sites, flat timing, scan and reset simulations, target checks, pin orders, release, CI |
| doc/ | specification, design review, verification |
| runs/ | the run table and the records of runs that decided something |
