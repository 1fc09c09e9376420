# Argyle-NCS

Argyle-NCS is the neighbor context store of an 8K AV1/VVC decoder, in ASAP7 at
1.06 GHz. It holds the above-row context and the loop-filter lines for frames
up to 8,192 pixels wide, between four tile decoders on the north side and the
loop-filter engine on the south side. The top level `ncs_top` is a strip about
six times as long as it is tall, with a band of shared logic over a row of
eight identical hardened bank partitions `ncs_bank`, each with two 128x64 and
two 256x128 SRAM macros.

![Routed top level](doc/images/ncs_top.png)

*The routed top level's GDS (run top-37): the eight bank partitions in one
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
| bank sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks passed, none pending; the bank rebuilt from an empty build folder (`make handoff-bank THREADS=8`) gave the same figures and passed again | `signoff run signoff/ncs_bank.toml`, run bank-18 (commit 025773a) and its rebuild on commit a218300 |
| core clock, bank, routed | 943.4 ps at SS with OCV; hold at FF | setup +7.8 ps at SS, hold +9.8 ps at FF, both modes | bank sign-off, run bank-18 |
| core clock, top, routed | 943.4 ps at SS with OCV; hold at FF | setup -93.4 ps at SS (59 endpoints, TNS -2.79 ns: the conflict counters of banks 7 and 6, -93.4 and -14.4 ps, and three paths under 11 ps); hold met at every corner (+2.9 ps). Not met. Flat timing: setup -103.8 ps at SS on the same path, hold met, 1,403 bank port bits over their budgets | whole `signoff run signoff/ncs_top.toml` and `make flat-timing` on run top-37 (flow of commit 823af9f) |
| top clock tree | branches balanced to the banks' insertion delay; port registers within 0.047 ns of their mean | after the tree 20.4 ps; on the second global route 83.4 ps; after the ECO's threshold trim on the extracted routes 31.6 ps. Sign-off: port skew 0.0479 ns at FF (5 of 2,261 port registers over), met at SS and TT; clock slew over 60 ps at TT on 37 of 5,332 pins. top-43: port skew met at every corner, clock slew over on 6 of 5,340 pins (70.6 ps). Not met. | runs top-37, top-43 |
| top sign-off | SIGNOFF PASS | not signed off. The whole `signoff run signoff/ncs_top.toml` on top-37: 22 checks passed, drc passed; slack (-93.4 ps), clocks, electrical (795 pins over the slew limit at SS), ir (3.47%), lvs (4 shorts) and routing (11 markers) open, each in signoff/pending with its figure | run top-37 |
| partition utilization | 54% | 53.9% at the floorplan, 57.0% routed | run bank-18 |
| outline | strip about 6:1, channels at most 12 um | 877.8 x 148.8 um (5.90 to 1), seven channels of 11.664 um | runs top-26 to top-40 |
| pin sides | tile ports north over their banks, edge handoff south, register port west | all 1,694 top pins and all 823 bank pins on their edges (`make targets`, 13 of 13 targets) | runs top-37, bank-18 |
| SLVT share | at most 28% of cells | bank 24.7%, top 4.7%, store 20.2% (`make targets`) | runs bank-18, top-37 |
| static IR drop, bank | 1% of the 3% | 0.263% at 21.5 mW of workload power, an estimate because the macros' power is the specification's figure | bank sign-off, run bank-18 |
| static IR drop, top | 2% of the 3% | 3.47% on VDD, VSS within (sign-off on top-37, workload power, the macros at the specification's figures, so an estimate). top-43 with the narrow M8 straps: 2.09% on VDD, 1.81% on VSS (`signoff run --only` slack, clocks, electrical, power, ir and others). Not met. | runs top-37, top-43 |
| scan chains | every flop in a chain | bank 4 chains, 4,931 flops; top 8 chains through the banks, 5,301 to 5,883 flops each (`make scan-sim`, PASS) | runs bank-18, top-37 |
| control outputs after reset | never unknown | none unknown over 3,820 samples each (`make reset-sim`, PASS) | commit c3fbd7a |
| bank cells | about 20,000 (estimate) | 12,596 synthesized, 14,530 routed, at depth 6 | run bank-18 |
| top cells | about 16,000 of its own (estimate) | 18,756 synthesized; 33,431 in top-37's final database, taps and fillers left out, of which 5,348 planned request repeaters, 3,441 slew and long-wire buffers, 3,355 hold buffers and 1,164 clock cells | run top-37 |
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

## Status

The RTL is frozen at commit 69b17ff (the conflict stage). The figures of the
routed top in the table above still come from run top-37, the best routed
and signed-off database so far: the flow of commit b503790 to the detailed
route, and the ECO and final stages of commit 823af9f
(runs/ncs_top/top-37.rst). Its whole `signoff run signoff/ncs_top.toml`,
`make flat-timing`, `make scan-sim` and `make targets` ran on those
databases, on the RTL before the conflict stage.

Runs top-41 to top-44 were made on the new RTL, each in a build folder of
its own (runs/ncs_top/top-41.rst to top-44.rst):

- top-41 (conflict stage, edge reset pipe with the edge unit, lane drivers
  sized and slew repaired on the last global route): setup -26.8 ps and
  overflow 14 at the second global route. Not routed.
- top-42 (bank reset pipes in the band, south clock feeds): -56.9 ps on one
  lane that leaves its track, no overflow. Its route was stopped.
- top-43 (narrow M8 straps where the IR analysis feeds the banks' pins):
  -36.0 ps and no overflow at the second global route, then a detailed route
  that did not converge (4,880 markers, around the drop repeaters' channels
  under ports 1 and 2). After the ECO, setup was -75.1 ps on the flow's own
  extraction.
- top-44 (top-43 without drop repeaters, the flow of this commit): -54.1 ps
  and no overflow at the second global route, then a detailed route that
  began as top-43's did (16,292 markers after its second pass) and was
  stopped there.
- top-45 (top-44 without the repair of slew on the last global route, the
  lane drivers still sized, the flow of this commit): -71.7 ps and no
  overflow at the second global route; its detailed route converged as
  top-37's did and ended with 39 markers (top-43: 4,880). After the ECO a
  partial sign-off (slack, clocks, electrical, power, ir and others) gave
  setup -65.7 ps at SS (62 endpoints), hold met, port skew met, clock slew
  over on 4 pins (89.1 ps), slew over on 586 pins at SS, and IR drop met:
  1.35% on VDD and 1.81% on VSS. Routing, drc and lvs were not run on it.

A build of the current main gives top-45 (its flow differs from top-45's commit 891920f only by a comment).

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
- Bank budgets from the bank's own measured port paths
  (`make bank-port-paths`, scripts/budgets.py), with the output `-min`
  budgets of the right sign (doc/bank_budgets.rst); the bank's pins over its
  whole north edge. The bank signed off on them: SIGNOFF PASS, repeated on
  each rebuild from an empty build folder.
- Top floorplan for the revised RTL and request lanes: every request net on
  an M6 track of its own between the M8 pairs, repeated in every channel.
  top-37 routed with no global-route overflow and 11 router markers
  (top-36: 1,612); setup -93.4 ps and hold met at sign-off (top-33: -367 ps
  and -44.6 ps); lvs 4 shorts (69); drc passed.
- Clock trim on the routed database (ECO stage): clock cells one threshold
  slower or faster toward the median branch; top-37's branches 52.5 -> 31.6
  ps apart, and sign-off's port skew from 0.089 ns (top-33) to 0.0479 ns.
- The ECO's own faults found on top-37: escaped names in the swap list,
  lane nets named like their repeaters (their inputs were read from SPEF
  without parasitics), and do-not-touch lane repeaters refused by the swap.
- doc/pin_order.rst generated from the routed top (`make pin-order`).
- CI runs coverage and the four-state reset simulation; green in a clean
  clone with an empty HOME.
- The conflict stage (RTL freeze 69b17ff): the bank's late conflict pulse is
  registered over the bank, and the worst path of top-37 is gone from the
  global routes of top-41 to top-44. Top bench, mutants and coverage pass.
- Clock leaf nets: no register stands in a channel (reset pipes with the
  edge unit and over the banks), and the south margin's local buffer and
  gates hang on a feed beside the tap, measured from the tap.
- Lane drivers sized to x4 on the last global route (about 670 in each
  run). The stage first stopped with EST-0104, since cells swapped after the
  estimate left it stale; the swaps now come first. A repair of slew there
  with 35% margins cut top-43's slew misses to 88 pins, but its buffers
  kept the detailed route from converging (top-42 to top-44), and top-45
  showed that by routing without it; it is out of the flow again.

Open:

- The top is not signed off, so the store as a whole is not signed off.
  Each open check is in signoff/pending with top-37's figure and, where it
  differs, top-43's.
- Detailed routing: top-42 to top-44 began their detailed routes with
  about 36,000 markers, twice top-37's, and top-43 ended with 4,880 in the
  band around ports 1 and 2. top-44 without the drop repeaters began the
  same way; top-45 without the repair of slew on the last global route
  began as top-37 did. The band's long hops then need a slew repair whose
  buffers stay out of the stations' rows.
- Setup: top-43 missed by 75.1 ps at SS after the ECO, on bank responses
  into the far return stations at the strip centre. The conflict path of
  top-37 (-93.4 ps) is gone.
- Electrical: 88 pins over the slew limit at SS on top-43 (795 on top-37).
- Clock: 6 pins over 60 ps of clock slew at TT on top-43 (37 on top-37),
  port skew met.
- IR drop is met on top-45 (1.35% on VDD, 1.81% on VSS; top-37 3.47%), but
  only in a partial sign-off, so its row left signoff/pending.
- Routing markers and lvs shorts: 11 and 4 on top-37.
- Flat timing on top-43: setup -86.8 ps at SS, hold met, and 966 bank port
  bits over budgets that leave the top less of the cycle than the request
  lanes take (1,403 on top-37); the budgets are to be derived again from the
  lanes, and the bank signed off again on them.
- The locked planned sizes (26,000 cells for the bank, 32,000 for the top)
  are above the specification's estimates of 20,000 and 16,000, so the size
  check is looser than the specification. It is judged as locked.
- Hand-off and release 1.0: `make handoff-bank` runs from an empty build
  folder. `make handoff-top` ran once, on top-43's final database, and wrote
  its GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and constraints with
  their manifest; those views are not a release, since top-43's route left
  4,880 markers. The release run `make signoff` from a clean checkout has
  not been run on the current RTL.

## Use

The test command is `make check`, which CI runs through `.ci/run`. It runs,
side by side: `signoff run --only lock,design,bench,mutants,coverage` at both
levels, the four-state reset simulation, the bank's flow through placement,
`signoff run --early` on the placed bank and on the top's synthesized
netlist, and scripts/check_floorplan.py on the placed bank.

| command | what it does |
|---|---|
| `make check` | the landing checks, about ten minutes |
| `make bench` | the benches at both levels through `signoff` |
| `make model` | the two Murphi models (needs the Debian package rumur; outside CI) |
| `make bank-gds THREADS=8` | the bank's flow to GDS, stage by stage, into build/ncs_bank |
| `make bank-views` | the bank's LEF and one Liberty per corner, each in its own session |
| `make top-gds` | the top's flow to GDS into build/ncs_top (its stages pin their own thread counts) |
| `make scan-sim`, `make reset-sim` | scan shift through every chain, four-state reset simulation |
| `make flat-timing` | both levels flat in sta at SS and FF, with every bank copy's parasitics and budgets |
| `make targets`, `make pin-order` | the targets that `signoff` does not measure; the pin order and budget documents |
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
  with its standard library.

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
