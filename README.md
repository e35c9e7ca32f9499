# Fougeres-EQ equalizer bank

`eq_bank` is the 240-call fractionally spaced adaptive equalizer bank of the
concentrator modem, for IHP SG13G2 at 87.5 MHz. Each call has 48 complex taps
at T/3 in six 2048x64 tap macros, adapted by delayed LMS in the same pass as
the filter. A shared loop unit derotates each sum, decides the QAM point and
runs the call's carrier and timing loops, with their state in two 256x64
macros. Configuration arrives over a 16-bit ring on its own clock. The block
is hardened flat with one MAC lane (`LANES = 1`).

![Routed block](doc/images/eq_bank_routed.png)

The picture is the routed and filled block of release run 6 (commit
`437e4c5`, written by `make picture`): six tap macros around the central
channel, the two state macros above the blocked band along the south
edge, and the signal wiring, Metal5 in the channel. The placed block is
in `doc/images/eq_bank_placed.png`.

**Status: not signed off.** Release run 6, one uninterrupted `make
signoff` of a clean checkout at commit `437e4c5` with the ECO skipped,
completed to the verdict `SIGNOFF FAIL` (`runs/signoff_release6.rst`):
drc found 2 NW.b1 markers at the outer corners of the state macros and
the record check found no `runs/signoff.csv`, with antenna, slack, clocks,
electrical and the burst goal open on the pending list and the other 22
checks passing. Its routed database then went through the final stage and
ECO of commit `2b6797a` and a whole `make signoff` in the same tree
(section 6 of that record), which printed `SIGNOFF OPEN` with the
pending rows of this commit: antenna, hold and record pass there, and
setup misses by 3.139 ns on 33 endpoints (TNS -40.4 ns; release run 5:
-4.426 ns on 50), slew on 43 pins and capacitance on 10, 68 ports have no
buffer, the configuration table's clock slew is 382 ps against 150 ps at
the typical corner, and the 2 NW.b1 markers stand. The kit's extra drc
decks are left out, as sign-off does at a release of over 10,000 cells
(they had run over 2.5 h unfinished in release runs 4 and 5). Commits
`40fc8e4` (early registers delayed only where that helps: run z5, -2.330 ns
at global route against -2.956 ns), `d3027dd` (the blocked band above the
state macros carried past their corners, against NW.b1) and `bd34451`
(the placement legalizer's reach, after release run 8 stopped there) have
run only through placement (CI trial of `bd34451`). Figures below come
from the runs named; the README is at commit `87115e9` or later.

## Outline at RTL freeze

| Quantity | Value |
|---|---|
| Core | 3,938.88 x 1,969.38 um |
| Die | 3,959.04 x 1,992.06 um |
| Utilization at floorplan | 52.03 % (cells and macros over the core, release run 5) |
| Logic cells at synthesis | 55,976 (900,265 um2 without ABC's buffers, release run 5) |

RTL freeze was declared on the RTL of commit `c881b19`. One change has
been made since, for a sign-off report: commit `c4fd167` removes three
call scheduler registers that were constant or equal to another, which
the rtl check could not match after synthesis had merged them.

## Targets and results

| Target | Required | Measured | Run | Status |
|---|---|---|---|---|
| Lane cycles per symbol | at most 60 (59 planned) | 53 | bench `+test=workload`, release run 6 | met |
| Burst of 240 calls | within 7,200 cycles | 12,733 | same | missed, one lane |
| Symbol latency | at most 64 cycles | 64 | same | met |
| Results bit-exact against the model | every symbol and timing step | bench 16 of 16 items, gate-level 24 of 24 | release run 6 | met |
| Coverage | 90 % lines and branches | 99.7 % lines, 98.5 % branches | release run 6 | met |
| Mutants | 85 % all, 70 % control | 96.7 % and 95.0 %; one survivor in each draw, both argued equivalent in `doc/verification.rst`, section 6 | release run 6 | met |
| Cell count | about 32,000 (estimate) | 55,978 at synthesis; 76,020 routed | release run 6 | over the estimate |
| Utilization at floorplan | 52 % | 52.03 % | release run 5 | met |
| Global-route overflow | none | 0 | release runs 4 to 6 | met |
| Detailed route | no markers, no antenna net | 0 markers; no antenna net after the ECO's round (8 in release run 6) | release run 6 with the ECO | met |
| Setup at sign-off, slow | met | -3.139 ns, 33 endpoints, TNS -40.4 ns | release run 6 with the ECO | open |
| Hold at sign-off, fast | met | passes (release run 6: -0.030 ns on 5 endpoints) | same | met |
| Electrical limits at sign-off | none over, every port buffered | slew 43 pins, capacitance 10, fanout none (slow); 68 ports unbuffered | same | open |
| Port skew at sign-off | 0.5 ns | passes at every corner | same | met |
| Clock slew at sign-off | 150 ps at the typical corner | 382.2 ps on 197 of 9,349 pins | same | open |
| LVS, IR, grid, routing, crossings, equivalence, rtl, power, antenna, record | pass | pass (IR drop 0.07 %, 37.7 mW on the workload, release run 6) | same | met |
| DRC, the kit's main decks | clean | 2 NW.b1 markers at the state macros' outer corners | same | open |
| Sign-off at both corners | SIGNOFF PASS | SIGNOFF OPEN (24 passed; open: drc, slack, clocks, electrical, goals); release run 6 itself SIGNOFF FAIL (drc, record) | same | open |

## Closed and open

Closed: specification, interface and review table; bit-exact reference
model with its own tests; full RTL at every lane count; the self-checking
testbench with twelve runs; coverage in CI; constraints for modes `func`
and `shift`; synthesis, floorplan, pin order, power grid, scan, slices and
placement; the floorplan check; the project's own sign-off scripts (scan
shift, four states, grid current, clock report); RTL freeze with the
outline; wire estimates fitted to sign-off's extraction; a clock tree
whose fanout, tap macro lead and typical-corner port skew meet their
limits; global route without overflow; detailed route without markers;
GDS and views; sign-off's LVS, IR, grid, routing, rtl, equivalence,
antenna, hold, port skew, record and gate-level bench on the routed block;
a `make signoff` of a clean checkout that completed to a verdict (release
run 6); an ECO stage that routes clean and clears the antenna nets.

Open, each listed in `signoff/pending` with its figure: the frame burst
at one lane; setup and the electrical limits at sign-off, with 68
unbuffered ports; the configuration table's clock slew; NW.b1 at the state
macros' corners (commit `d3027dd`, not yet checked by drc); the cell count
against the locked limits; a clean `make signoff` of the current commit;
SIGNOFF PASS. The ECO (`flow/scripts/eco.tcl`, run by `make signoff`
unless `ECO_SKIP=1`) now repairs on extracted parasitics scaled per corner
as sign-off's, leaves alone the nets that only their antenna diodes take
over the fanout limit, and clears the antenna nets; it does not yet repair
setup.

## Building and testing

The test command, which `.ci/run` calls, is

    make test

It runs `signoff run signoff/eq_bank.toml --only lock,design,bench,coverage,mutants`
and, side by side, the flow from synthesis through placement with the
floorplan check, `signoff run --early` on the placed database and the
placement, macro and grid checks. `make place` runs the flow alone, and each
stage is redone only when the content of its inputs changes.

Required tools, all installed on the build machine: `signoff` (the project's
sign-off command), OpenROAD and OpenROAD-flow-scripts, Yosys, Verilator,
Icarus Verilog, KLayout and Python 3, with the IHP SG13G2 PDK in
`$PDK_ROOT`.

## Documents

- `doc/specification.rst`: the design, number formats, memories, schedule,
  clocks, resets, ring, floorplan and clocking.
- `doc/interface.rst`: ports, transfers and ordering where requests meet.
- `doc/design_review.rst`: review findings and their fixes.
- `doc/verification.rst`: the test plan.
- `doc/constraints.rst`, `doc/floorplan.rst`, `doc/model.rst`,
  `doc/integration.rst`.
- `runs/`: the run table (`placement_runs.csv`) and run records.
