# Argyle-NCS

Argyle-NCS is the neighbor context store of an 8K AV1/VVC decoder, in ASAP7 at
1.06 GHz. It holds the above-row context and the loop-filter lines for frames
up to 8,192 pixels wide, between four tile decoders on the north side and the
loop-filter engine on the south side. The top level `ncs_top` is a strip about
six times as long as it is tall, with a band of shared logic over a row of
eight identical hardened bank partitions `ncs_bank`, each with two 128x64 and
two 256x128 SRAM macros.

![Placed top level](doc/images/ncs_top_place.png)

*The top level after placement (run top-14): the eight bank partitions in one
row, the tile ports in colour in the north band over their banks, the edge
unit under the boundaries in the south margin. The routed bank is in
doc/images/ncs_bank.png.*

## Targets and results

Figures come from the commit named in each row, and from the run named there
(runs/runs.csv and the records under runs/). The SRAM timing rests on the
kit's typical-only view of the fakeram macros, so every timing figure is an
estimate until sign-off.

| target | specification | measured | where |
|---|---|---|---|
| uncontended read | at most 9 cycles | 8 cycles | bench `latency`, commit cd87eac |
| sustained workload | at least 3.2 accesses per cycle, half updates | 3.858 per cycle, 50.01% updates at depth 6; 3.669 at depth 4 | bench `workload` and `make workload-depth4`, commit cd87eac |
| core clock, bank, placed | 943.4 ps at SS with OCV, within about 5% (-47 ps) | WNS +60.2 ps, TNS 0 | run bank-12 |
| bank sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 27 checks passed | `signoff run signoff/ncs_bank.toml` on run bank-16, commit d6c35c3 |
| core clock, bank, routed | 943.4 ps at SS with OCV; hold at FF | setup +11.2 ps at SS, hold +8.5 ps at FF, both modes | bank sign-off, commit d6c35c3 |
| core clock, top, placed | within about 5% (-47 ps) | WNS -35.9 ps, TNS -52.2 ps over four endpoints, on the routed bank's views | run top-14 |
| partition utilization | 54% | 53.9% at the floorplan, 56.9% routed | runs bank-12, bank-16; bank sign-off |
| outline | strip about 6:1, channels at most 12 um | 877.8 x 142.3 um (6.17 to 1), channels 11.66 um | run top-14 |
| partition layers | M1 to M5 | M1 to M5 | scripts/check_floorplan.py |
| SLVT share | at most 28% of cells | bank 24.9% routed, top 0.3% placed | runs bank-16, top-14 |
| static IR drop, bank | 1% of the 3% | 0.27% at 21.5 mW of workload power, an estimate because the macros' power is the specification's figure | bank sign-off, commit d6c35c3 |
| bank cells | about 20,000 (estimate) | 12,596 synthesized, 14,351 routed, at depth 6 | run bank-16 |
| top cells | about 16,000 of its own (estimate) | 19,740 synthesized, 26,446 placed (taps left out) | run top-14 |
| mutants | 85% of 30 and 70% of 20 | top 28 of 30, 19 of 20 (three survivors in the arbiter's masks, listed below); bank 30 of 30, 20 of 20 | `signoff run --only mutants`, commit cd87eac |
| coverage | 90% of lines and branches | 100% and 100% at both levels | `signoff run --only coverage`, commit cd87eac |

The runs are listed in runs/runs.csv with the commit that each started from;
a `+` there means that flow files were changed after that commit, and they
were committed in the commit that added the run's row.

`QUEUE_DEPTH` is set to 6, the largest accepted depth, because even there the
bank is below the planned cell count. The bank partition is signed off: a
whole `signoff run signoff/ncs_bank.toml` on commit d6c35c3 (run bank-16,
with the arbiter's protected-head rule) gave SIGNOFF PASS in both modes at
every corner, with nothing pending. Its SRAM paths rest on
the kit's typical-only view and are estimates. The top is placed and has a
first clock tree, and is not signed off, so the store as a whole is not signed
off.

## Status

Closed:

- Specification (doc/interface.rst, doc/plan.rst), design review table
  (doc/design_review.rst), reference model (model/ncs_model.py).
- RTL of both levels at full size, the top-level testbench and the bank's own
  bench, mutants and coverage passing at both levels.
- Constraints by mode and level, port budgets for the bank, the flow library,
  and both levels placed on their designed floorplans.
- The bank partition routed to GDS and signed off (SIGNOFF PASS, run bank-16).
- The arbiter's protected-head rule (cd87eac), found needed by the pipeline
  model, with the bank bench's two starvation cases.
- The two Murphi models (`make model`, doc/protocol_models.rst).

Open:

- Three mutants in the new arbiter masks survive at the top (survivors 23,
  26 and 99; the bars pass). They change only which head goes while the
  protected head waits, which the top's ports show only through latency
  bounds. The bank's own bench catches them, but the top configuration does
  not run it, and no better top-level test is landed yet.
- The top level: clock tree (a first trunk-and-tap tree exists, run top-14,
  with setup and hold still failing after it), routing on M1 to M7, the M8
  and M9 mesh fed at bump sites, GDS and a whole `signoff run`.
- Flat timing across both levels with extracted parasitics, the scan shift
  simulation through every chain, the four-state reset simulation, and the
  scripts for the targets that `signoff` does not measure at the top
  (channel widths, SLVT share, pin sides, skew across the levels).
- Hand-off views and pin orders for the tile-decoder and loop-filter owners,
  and `make signoff`.
- The locked planned sizes (40,000 cells for the bank, 32,000 for the top)
  are twice the specification's estimates of 20,000 and 16,000, so the size
  check is looser than the specification. It is judged as locked.
- RTL freeze is not declared yet.

## Use

The test command is `make check`, which CI runs through `.ci/run`. It runs,
side by side: `signoff run --only lock,design,bench,mutants` at both levels,
the bank's flow through placement, `signoff run --early` on the placed bank
and on the top's synthesized netlist, and scripts/check_floorplan.py on the
placed bank.

| command | what it does |
|---|---|
| `make check` | the landing checks, about ten minutes |
| `make bench` | the benches at both levels through `signoff` |
| `make model` | the two Murphi models (needs the Debian package rumur; outside CI) |
| `make bank-synth bank-floorplan bank-place bank-cts` | the bank's flow, stage by stage, into build/ncs_bank |
| `make top-synth top-floorplan top-place` | the top's flow into build/ncs_top |
| `make workload-depth4` | the sustained workload on a copy of the RTL at queue depth 4 |

Each flow stage is redone only when the content of its inputs changes.
`THREADS` (default 4) pins the thread count, so runs repeat exactly. Make
`build/` a link to a folder outside the checkout if you want the results kept
apart.

## Tools

The project needs these installed tools, and uses them where they lie:

- `signoff`, the sign-off command, which judges every level. Only its
  SIGNOFF PASS counts as signed off.
- OpenROAD and OpenSTA, Yosys (with read_slang), Verilator, KLayout, and the
  ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
- rumur for `make model`, and Python 3 with its standard library.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| sim/ | the project's plain-write models of both SRAM macros, and a model of the clock gate for runs outside `signoff` |
| tb/ | the top-level testbench and the bank's own bench |
| model/ | the Python reference model, the case generator and the Murphi models |
| tests/cases/ | generated stimulus and expected words |
| constraints/ | SDC by level and mode, and the generated bank budgets |
| flow/ | the Tcl flow library and the per-block setup, synthesis, floorplan, placement and clock scripts |
| signoff/ | sign-off configurations, the specification's limits and the pending list |
| scripts/ | budgets, floorplan checks, CI |
| doc/ | specification, design review, verification |
| runs/ | the run table and the records of runs that decided something |
