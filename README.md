# Fougeres-EQ equalizer bank

`eq_bank` is the 240-call fractionally spaced adaptive equalizer bank of the
concentrator modem, for IHP SG13G2 at 87.5 MHz. Each call has 48 complex taps
at T/3 in six 2048x64 tap macros, adapted by delayed LMS in the same pass as
the filter. A shared loop unit derotates each sum, decides the QAM point and
runs the call's carrier and timing loops, with their state in two 256x64
macros. Configuration arrives over a 16-bit ring on its own clock. The block
is hardened flat with one MAC lane (`LANES = 1`).

![Routed block](doc/images/eq_bank_routed.png)

The picture is the routed and filled block of release run 5 (commit
`62d8871`, written by `make picture`): six tap macros around the central
channel, the two state macros above the blocked band along the south
edge, and the signal wiring, Metal5 in the channel. The placed block is
in `doc/images/eq_bank_placed.png`.

**Status: not signed off.** Two uninterrupted `make signoff` runs from
clean checkouts have reached sign-off (`runs/signoff_clean.rst`):
release run 4 at commit `7ee2a91` and release run 5 at commit `62d8871`,
both with the ECO skipped (`ECO_SKIP=1`). Neither printed a verdict
line: the sign-off process of release run 4 was stopped by the
out-of-memory killer while two drc decks had run for 2 h 35 min, and the
drc decks of release run 5 had not finished when this was written. The
decks of release run 4 that finished reported two NW.b1 markers beside
the state macros (release run 5 the same two), where the floorplan now blocks
the first rows; no drc run has checked that yet. Every
failing check of release run 5 is in `signoff/pending` with its figure.
Release run 5 misses setup by 4.43 ns on 50 endpoints (TNS -62.7 ns, where
release run 4 missed on 1,561 endpoints, TNS -2,763 ns), hold by 0.008 ns
on one endpoint, slew on 31 pins and capacitance on 11, eight antenna
nets, port skew on 8 of 108 registers, and clock slew at the typical
corner. Its rtl check passes since the call scheduler's redundant mask
registers were removed. Commits `3ae90fd` and `6e4aa19` came after it and
have run only as far as global route and the clock tree (runs z3b and z4,
`runs/wire_estimates.rst`), and the floorplan change of commit `875e40d`
only through placement. Figures below come from the runs named; the
README is at commit `14e1ca8` or later.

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
| Lane cycles per symbol | at most 60 (59 planned) | 53 | bench `+test=workload`, release run 5 | met |
| Burst of 240 calls | within 7,200 cycles | 12,733 | same | missed, one lane |
| Symbol latency | at most 64 cycles | 64 | same | met |
| Results bit-exact against the model | every symbol and timing step | bench 16 of 16 items, gate-level 24 of 24 | release run 5 | met |
| Coverage | 90 % lines and branches | passes (3 of 3 items) | release run 5 | met |
| Mutants | 85 % all, 70 % control | passes (2 of 2 items); one survivor in each draw, both argued equivalent in `doc/verification.rst`, section 6 | release run 5 | met |
| Cell count | about 32,000 (estimate) | 55,976 at synthesis; 75,233 routed | release run 5 | over the estimate |
| Utilization at floorplan | 52 % | 52.03 % | release run 5 | met |
| Global-route overflow | none | 0 | release runs 4 and 5 | met |
| Detailed route | no markers | 0 markers; 8 antenna nets after two rounds of diodes | release run 5 | antennas open |
| Setup at sign-off, slow | met | -4.426 ns, 50 endpoints, TNS -62.7 ns | release run 5 | open |
| Hold at sign-off, fast | met | -0.008 ns, 1 endpoint | same | open |
| Electrical limits at sign-off | none over | slew 31 pins, capacitance 11, fanout none (slow) | same | open |
| Port skew at sign-off | 0.5 ns | 0.677 ns at the slow corner (8 of 108 registers); met at the typical corner | same | open |
| Clock slew at sign-off | 150 ps at the typical corner | 403.9 ps on 250 of 9,349 pins | same | open |
| LVS, IR, grid, routing, crossings, equivalence, rtl | pass | pass | same | met |
| DRC | clean | not finished; the decks that finished in release run 4 gave 2 NW.b1 markers beside the state macros | release runs 4 and 5 | open |
| Sign-off at both corners | SIGNOFF PASS | failing checks above | release runs 4 and 5 | open |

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
GDS and views; sign-off's LVS, IR, grid, routing, rtl, equivalence and
gate-level bench on the routed block; uninterrupted `make signoff` runs
from clean checkouts.

Open, each listed in `signoff/pending` with its figure: the frame burst
at one lane; setup, hold and the electrical limits at sign-off; eight
antenna nets; port skew at the slow corner and the configuration table's
clock slew; an ECO that completes (with the cells that it leaves alone
locked, its trial on release run 5 routed clean, then stopped on its
antenna round with DRT-0352, so `make signoff` skips it unless
`ECO_SKIP=0`); the cell count
against the locked limits; SIGNOFF PASS.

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
