# Argyle-NCS

Argyle-NCS is the neighbor context store of an 8K AV1/VVC decoder, in ASAP7 at
1.06 GHz. It holds the above-row context and the loop-filter lines for frames
up to 8,192 pixels wide, between four tile decoders on the north side and the
loop-filter engine on the south side. The top level `ncs_top` is a strip about
six times as long as it is tall, with a band of shared logic over a row of
eight identical hardened bank partitions `ncs_bank`, each with two 128x64 and
two 256x128 SRAM macros.

![Routed top level](doc/images/ncs_top.png)

*The routed top level's GDS (run top-31): the eight bank partitions in one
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
| core clock, top, routed | 943.4 ps at SS with OCV; hold at FF | setup -557.8 ps, TNS -266.7 ns, hold -12.7 ps (flow, extracted). Not met. The previous routed top (top-26): setup -1086.7 ps, hold -270.3 ps; flat timing of both levels on it: setup -1364.8 ps at SS, hold -227.2 ps at FF, 3,619 bank port bits over their budgets. | run top-31 (commit 1a49cfd); `make flat-timing` on top-26 |
| top clock tree | branches balanced to the banks' insertion delay | after the tree: spread 20.9 ps (run top-18), 20.7 ps (run top-25). Routed: the banks' clock pins 539 to 757 ps at SS, the top's registers 717 to 1072 ps (flat timing). Not met after routing. | runs top-25, top-26 |
| top sign-off | SIGNOFF PASS | not signed off. On top-31, `signoff run` of every check but mutants, in two runs (drc alone): 20 passed, among them constrained, crossings, equiv, rtl, gatesim, power (214.8 mW), grid, macros, sdc, exceptions, levels and goals; slack (-0.558 ns setup, -0.013 ns hold), electrical (1,651 pins over the slew limit), clocks (port skew 0.065 ns), ir (6.26% drop), lvs (71 shorts), routing (324 markers) and record fail, and drc fails 5 rules (M6.W.2 293 at the band's supply via stacks, V6, M6, M7 and M4 spacing at the router's markers; top-26: 10 rules, 28,986 V6 markers in the grid's stacks), each in signoff/pending with its figure. mutants last ran on top-26's whole run and in CI | run top-31 |
| partition utilization | 54% | 54.3% at the floorplan, 56.9% routed (`make targets`) | runs bank-12, bank-16 |
| outline | strip about 6:1, channels at most 12 um | 877.8 x 148.8 um (5.90 to 1), seven channels of 11.664 um | runs top-25, top-26 |
| pin sides | tile ports north over their banks, edge handoff south, register port west | all 1,694 top pins and all 823 bank pins on their edges (`make targets`) | runs top-31, bank-16 |
| SLVT share | at most 28% of cells | bank 24.9%, top 6.9%, store 20.3% (`make targets`) | runs bank-16, top-31 |
| static IR drop, bank | 1% of the 3% | 0.27% at 21.5 mW of workload power, an estimate because the macros' power is the specification's figure | bank sign-off |
| scan chains | every flop in a chain | bank 4 chains, 4,931 flops; top 8 chains through the banks, 44,806 flops (`make scan-sim`, PASS) | runs bank-16, top-26 |
| control outputs after reset | never unknown | none unknown over 3,820 samples each (`make reset-sim`, PASS) | commit c3fbd7a |
| bank cells | about 20,000 (estimate) | 12,596 synthesized, 14,351 routed, at depth 6 | run bank-16 |
| top cells | about 16,000 of its own (estimate) | 19,740 synthesized; 30,717 routed in top-26 (taps left out), 39,344 in top-31 as the flow counts them, with the repair stage's buffers (2,337 of them for slew) | runs top-26, top-31 |
| mutants | 85% of 30 and 70% of 20 | top 30 of 30 and 20 of 20; bank 30 of 30 and 20 of 20 | `signoff run --only mutants`, commit 212bcd4 |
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

Figures of the routed top come from run top-31, the flow of commit 1a49cfd
from the floorplan to GDS (records in runs/ncs_top/top-30.rst and
top-31.rst). That flow adds the 320 ps slew limit on every pin, a repair
stage on the global routes in three sessions (repair_design, setup, hold),
a second global route of the repaired design, and the new supply grid.
Later commits change records and documents only. Figures of the earlier
routed top, top-26, are named as such.

Closed:

- Specification (doc/interface.rst, doc/plan.rst), design review table
  (doc/design_review.rst), reference model (model/ncs_model.py), the two
  Murphi models (`make model`, doc/protocol_models.rst).
- RTL of both levels at full size, the top-level testbench and the bank's own
  bench. Mutants and coverage pass at both levels; the `gaps` case of the
  starve run caught the three top-level survivors of the arbiter's masks.
- Constraints by mode and level, port budgets for the bank
  (doc/bank_budgets.rst), pin orders for the tile-decoder and loop-filter
  owners (doc/pin_order.rst, regenerated from the routed top).
- The bank partition routed to GDS and signed off (SIGNOFF PASS, run bank-16).
- The top taken to GDS for the first time (run top-26): scan chains through
  the banks, a clock tree balanced to the banks' insertion delay, the band
  grown to 21.60 um (doc/plan.rst, Floorplan), global and detailed routing
  on M1 to M7 with the supply mesh on M8 and M9, fill and GDS.
- The whole `signoff run signoff/ncs_top.toml` ran on top-26, in both modes
  at every corner; each check that failed is in signoff/pending with its
  figure.
- The top routed a second time with the flow as committed (top-31): 323
  router markers, setup -557.8 ps and hold -12.7 ps extracted, and on it
  every sign-off check but mutants. The clk to reg_clk scan step, bounded in
  the functional SDC, now passes the constrained check.
- The project's own checks ran on the routed top: `make flat-timing` (FAIL,
  figures above), `make targets` (PASS, 13 of 13) and `make scan-sim` on
  top-31, and on top-26 the top's half of `make handoff` (GDS, LEF, Liberty at SS, TT and FF, netlist,
  SPEF, SDC in build/handoff/ncs_top), each view of a top that misses timing.
- CI runs coverage and the four-state reset simulation; green in a clean
  clone with an empty HOME.

Open:

- Top timing. The routed top of top-31 misses setup by 557.8 ps and hold by
  12.7 ps (flow's figures on the extracted routes; top-26: 1,086.7 ps and
  270.3 ps), and flat timing of both levels by 590.2 ps at SS and 13.0 ps
  at FF, with 3,693 bank port bits over their budgets. The worst paths are
  still the request buses to the far banks: the router sends some of them
  through the south margin and the channels, and repair places repeaters
  there. The second global route, which the detailed router needs, undoes
  part of the repair (-336.0 ps before it, -430.0 ps after). A probe of
  sizing-only setup repair and a small hold repair after it reached
  -302.4 ps and +5.1 ps on the global routes; that is the next stage to add.
- Top clock. On the routed top-31 the banks' clock pins arrive at 408 to
  430 ps at SS (top-26: 539 to 757 ps) and each bank's registers lie within
  24 ps of the top's registers' mean; sign-off's port skew is 0.065 ns
  against 0.047 ns, at the tile ports' skid registers.
- Top routing and supply grid. The marker counts of top-29's first router
  pass (92,749) came from the repair stage's incremental routes, not from
  the grid: with the whole design routed again (stage 5_3), top-31's first
  pass ended with 24,335 markers and its last with 323 (top-26: 1,495).
  They lie where every bus meets the banks' north edge in the middle of the
  strip. The IR drop fell from 11.4% to 6.26% with the band's wider M5
  straps, still three times the 2% limit, at the band's return stations.
  drc fails 5 rules; 293 of its markers (M6.W.2) are the M6 pads of the
  band's M5-to-M8 stacks under its 1.6 um M8 straps.
- Top hand-off views were last built on top-26, not yet on top-31.
- Top sign-off: SIGNOFF FAIL. The last whole run was on top-26; top-31 ran
  every check but mutants (RTL frozen, run in CI), with drc in a run of its
  own. signoff/pending lists each failing check with its figure.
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
