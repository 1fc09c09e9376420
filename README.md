# Argyle-NCS

Argyle-NCS is the neighbor context store of an 8K AV1/VVC decoder, in ASAP7 at
1.06 GHz. It holds the above-row context and the loop-filter lines for frames
up to 8,192 pixels wide, between four tile decoders on the north side and the
loop-filter engine on the south side. The top level `ncs_top` is a strip about
six times as long as it is tall, with a band of shared logic over a row of
eight identical hardened bank partitions `ncs_bank`, each with two 128x64 and
two 256x128 SRAM macros.

![Routed top level](doc/images/ncs_top.png)

*The routed top level's GDS (run top-33): the eight bank partitions in one
row under the north band, with the buses on M6 and M7 over them. The placed
top with its units in colour is doc/images/ncs_top_place.png (run top-14),
and the routed bank is doc/images/ncs_bank.png.*

## Targets and results

Figures come from the commit named in each row, and from the run named there
(runs/runs.csv and the records under runs/). The SRAM timing rests on the
kit's typical-only view of the fakeram macros, so every timing figure that
includes an SRAM path is an estimate.

| target | specification | measured | where |
|---|---|---|---|
| uncontended read | at most 9 cycles | 8 cycles | bench `latency`, commit cd87eac |
| sustained workload | at least 3.2 accesses per cycle, half updates | 3.858 per cycle, 50.01% updates at depth 6; 3.669 at depth 4 | bench `workload` and `make workload-depth4`, commit cd87eac |
| bank sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks passed, none pending | `signoff run signoff/ncs_bank.toml`, run bank-16, again on commit 2308dbf |
| core clock, bank, routed | 943.4 ps at SS with OCV; hold at FF | setup +11.2 ps at SS, hold +8.5 ps at FF, both modes | bank sign-off, run bank-16 |
| core clock, top, routed | 943.4 ps at SS with OCV; hold at FF | setup -367.4 ps, TNS -122.2 ns, hold -44.6 ps (flow, extracted, after the threshold ECO). Not met. Sign-off: setup -0.367 ns at SS, hold -0.045 ns at FF. Flat timing of both levels: setup -380.9 ps at SS, hold -51.9 ps at FF, 3,470 bank port bits over their budgets. With the previous grid (top-32): -371.6 ps and -12.7 ps. | run top-33 (commit 138229a); `make flat-timing` on top-33 |
| top clock tree | branches balanced to the banks' insertion delay | after the tree: spread 20.9 ps (run top-18), 20.7 ps (run top-25). Routed: the banks' clock pins 383 to 452 ps at SS and the top's registers over 177 ps (flat timing); sign-off's port skew 0.089 ns against 0.047 ns. Not met after routing. | run top-33 |
| top sign-off | SIGNOFF PASS | not signed off. The whole `signoff run signoff/ncs_top.toml` on top-33, both modes at every corner in one run: 22 passed, among them mutants, constrained, crossings, equiv, rtl, gatesim, power (216.6 mW), grid, macros, sdc, exceptions, levels and goals; slack, electrical (1,365 pins over the slew limit), clocks (port skew 0.089 ns), ir (3.52% drop), lvs (69 shorts), routing (335 markers) and drc (6 rules, M7.W.3 552 at the grid's stacks) open, and record failed on its stale pending row, since removed. Each open check is in signoff/pending with its figure. | run top-33 |
| partition utilization | 54% | 54.3% at the floorplan, 56.9% routed (`make targets`) | runs bank-12, bank-16 |
| outline | strip about 6:1, channels at most 12 um | 877.8 x 148.8 um (5.90 to 1), seven channels of 11.664 um | runs top-25, top-26 |
| pin sides | tile ports north over their banks, edge handoff south, register port west | all 1,694 top pins and all 823 bank pins on their edges (`make targets`) | runs top-33, bank-16 |
| SLVT share | at most 28% of cells | bank 24.9%, top 20.8%, store 23.9% (`make targets`) | runs bank-16, top-33 |
| static IR drop, bank | 1% of the 3% | 0.27% at 21.5 mW of workload power, an estimate because the macros' power is the specification's figure | bank sign-off |
| static IR drop, top | 2% of the 3% | 3.52% on VDD, 3.17% on VSS (sign-off, workload power, the macros at the specification's figures, so an estimate); top-32 with the previous grid: 6.48%. Not met. | run top-33 |
| scan chains | every flop in a chain | bank 4 chains, 4,931 flops; top 8 chains through the banks, 44,806 flops (`make scan-sim`, PASS) | runs bank-16, top-33 |
| control outputs after reset | never unknown | none unknown over 3,820 samples each (`make reset-sim`, PASS) | commit c3fbd7a |
| bank cells | about 20,000 (estimate) | 12,596 synthesized, 14,351 routed, at depth 6 | run bank-16 |
| top cells | about 16,000 of its own (estimate) | 19,740 synthesized; 38,175 routed in top-33 by its final report (taps and fillers left out), with the repair stages' buffers | runs top-26, top-33 |
| mutants | 85% of 30 and 70% of 20 | top 30 of 30 and 20 of 20; bank 30 of 30 and 20 of 20; mutants passed again in the whole top runs of top-32 and top-33 | `signoff run --only mutants`, commit 212bcd4; runs top-32, top-33 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | `signoff run --only coverage`, commit 212bcd4 |

The runs are listed in runs/runs.csv with the commit that each started from;
a `+` there means that flow files were changed after that commit, and they
were committed in the commit that added the run's row.

`QUEUE_DEPTH` is set to 6, the largest accepted depth, because even there the
bank is below the planned cell count. The bank partition is signed off. The
top is not, so the store as a whole is not signed off.

## RTL freeze

The RTL is frozen at commit cd87eac: rtl/ and sim/ have not changed since.
A later RTL change needs a reason from a report, a review or a failing test,
named in its commit.

## Status

Figures of the routed top come from run top-33, the flow of commit 138229a
from the floorplan to GDS (records in runs/ncs_top/top-32.rst and
top-33.rst). Against top-31 that flow adds a supply mesh of 1.9 um M8 and
M9 straps with M8 pairs every 10 um over the banks and a second pair over
the band's bump row, stacks with at most six rows of cuts, and stage 5_5, an
ECO on the routed database that swaps thresholds, which needs no new
routes. Commit 3f6c545 then corrected the shift-mode SDC, which the flow
does not read. The last flow change, 0.312 um M5 straps against M7.W.3
(the commit that adds runs/ncs_top/top-34.rst), ran only to the second
global route (top-34); other later commits change records and documents
only. Figures of earlier runs are named as such.

Closed:

- Specification (doc/interface.rst, doc/plan.rst), design review table
  (doc/design_review.rst), reference model (model/ncs_model.py), the two
  Murphi models (`make model`, doc/protocol_models.rst).
- RTL of both levels at full size, the top-level testbench and the bank's own
  bench. Mutants and coverage pass at both levels; the `gaps` case of the
  starve run caught the three top-level survivors of the arbiter's masks.
- Constraints by mode and level, port budgets for the bank
  (doc/bank_budgets.rst), pin orders for the tile-decoder and loop-filter
  owners (doc/pin_order.rst).
- The bank partition routed to GDS and signed off (SIGNOFF PASS, run bank-16).
- The top routed to GDS with the flow as committed (top-33): scan chains
  through the banks, a clock tree balanced to the banks' insertion delay,
  repair on the global routes, a second global route, a bounded detailed
  route (335 markers), the threshold ECO (setup -518.0 -> -367.4 ps), fill
  and GDS.
- The whole `signoff run signoff/ncs_top.toml` on top-33 in one run, both
  modes at every corner, mutants included: 22 checks passed, and each open
  check is in signoff/pending with its figure. The top's figures are in
  runs/signoff.csv. The same whole run on top-32 (top-31's routes with the
  ECO) is in its record.
- The project's own checks on the routed top-33: `make flat-timing` (FAIL,
  figures above and in signoff/pending), `make targets` (PASS, 13 of 13),
  `make scan-sim` (PASS, 8 chains, 44,806 flops); the top's half of `make handoff` on
  top-33 (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC in
  build/handoff/ncs_top), each view of a top that misses timing.
- Shift-mode constraints: the reset inputs are bounded from the pin and
  scan_out[0] is timed against reg_clk; the shift mode's setup now passes.
- CI runs coverage and the four-state reset simulation; green in a clean
  clone with an empty HOME.

Open:

- Top timing. Setup misses by 0.367 ns at SS (1,202 endpoints, the request
  buses to the far banks, which the router sends through the south margin
  and the channels) and hold by 0.045 ns at FF (405 endpoints). The second
  global route, which the detailed router needs, undoes part of the repair
  on the first (setup -325.6 -> -445.3 ps, hold -11.0 -> -47.6 ps). Resizing
  on the second global routes (stage 5_4 of top-32) gained 128 ps there, but
  its incremental routes gave the router 64,126 markers at 60% of its first
  pass, so it was taken out again. Next: hold repair and repeater sizing
  with slew margin in stage 5_2, so that the second route keeps them, and a
  hold rule in the ECO that allows no new hold miss.
- Top clock. After routing the top's registers spread over 177 ps at SS and
  the tile ports' skid registers arrive 89 ps after the mean (port skew
  limit 0.047 ns); a leaf net 89 um wide has a 123 ps clock slew at TT. The
  trunk is balanced on estimated wires, and its routed branches change with
  the routes around them (one grew from 309 to 393 um between top-32 and
  top-33). Next: trunk routes of their own before the signal nets.
- Supply grid. The drop is 3.52% against 2%, at the top rows of the
  channels between the banks and at the banks' own pin nodes. drc fails
  M7.W.3 at the stacks' 192 nm M7 pads, which are now short enough for the
  deck to measure their width. The flow now has 0.312 um M5 straps, whose
  pads are 272 nm wide, which the rule allows; run top-34 took it to the
  second global route only (overflow 464, setup -478.7 ps, hold -52.7 ps
  there), not yet to GDS.
- Routing. 335 router markers and 69 shorts where every bus meets the
  banks' north edge in the middle of the strip (x 400 to 600 um).
- Top sign-off: SIGNOFF FAIL, the store as a whole is not signed off.
- The locked planned sizes (40,000 cells for the bank, 32,000 for the top)
  are twice the specification's estimates of 20,000 and 16,000, so the size
  check is looser than the specification. It is judged as locked.
- The bank's output budgets give their early (`-min`) figure as a positive
  output delay, where the derivation in scripts/budgets.py implies a negative
  one, so the bank's own hold check on its outputs is looser than its budget
  derivation by about 20 to 25 ps. Flat timing checks the outputs' hold
  directly.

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
