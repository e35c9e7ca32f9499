# Fougeres-EQ equalizer bank

`eq_bank` is the 240-call fractionally spaced adaptive equalizer bank of the
concentrator modem, for IHP SG13G2 at 87.5 MHz. Each call has 48 complex taps
at T/3 in six 2048x64 tap macros, adapted by delayed LMS in the same pass as
the filter. A shared loop unit derotates each sum, decides the QAM point and
runs the call's carrier and timing loops, with their state in two 256x64
macros. Configuration arrives over a 16-bit ring on its own clock. The block
is hardened flat with one MAC lane (`LANES = 1`).

![Routed block](doc/images/eq_bank_routed.png)

The picture is the routed and filled block of release run 13 (written by
`flow/scripts/picture.tcl` from its ECO database): six tap macros around
the central channel, the two state macros above the blocked band along the
south edge, and the signal wiring, Metal5 in the channel. The placed block
is in `doc/images/eq_bank_placed.png`.

**Status: signed off (`SIGNOFF PASS`).** Release run 13 is a `make signoff` of a clean checkout
of commit `f99a86e` at the frozen outline (3,959.04 x 1,992.06 um). Its
first sign-off printed `SIGNOFF FAIL` with 27 checks passing and one item
failing, the port skew of 4 port registers (0.506 ns against 0.5 ns).
Commit `7d09e74` adds a port register clock step to the ECO; the same tree,
brought to that commit, reran only the ECO, the views and sign-off, since
no other stage's inputs changed (`runs/closure_release12.rst`, section 3).
That sign-off, at commit `7d09e74`, printed `SIGNOFF PASS eq_bank: 29 passed`.
Setup (+0.206 ns, slow) and hold (+0.050 ns, fast) are met at every
corner and mode, and the electrical limits, clock slew (96.1 ps against
150), port skew (0.228 ns against 0.5), antenna, drc (the kit's main decks),
LVS, IR, routing, equivalence, the benches, coverage, mutants and the run
record all pass, as did `signoff run signoff/eq_bank.toml --release` on the same database (`SIGNOFF PASS`) and the project's own scripts. Figures below come from the runs named; the README is at
commit `7d09e74` or later, and the CI trials of `f99a86e` and `ab5187a` (clean clones, empty HOME) passed.

## Outline at RTL freeze

| Quantity | Value |
|---|---|
| Core | 3,938.88 x 1,969.38 um |
| Die | 3,959.04 x 1,992.06 um |
| Utilization at floorplan | 52.03 % (cells and macros over the core, release run 5) |
| Logic cells at synthesis | 55,976 (900,265 um2 without ABC's buffers, release run 5) |

RTL freeze was declared on the RTL of commit `c881b19`. Two changes have
been made since, each for a sign-off report: commit `c4fd167` removes three
call scheduler registers that were constant or equal to another, which the
rtl check could not match after synthesis had merged them, and commit
`652b341` splits the per-call lookups of the sample port, the launch read
and the ring read, which failed setup by up to 3.139 ns across the
scheduler and configuration table (57,226 cells at synthesis against
55,978; behaviour at the ports unchanged).

## Targets and results

The figures are those of the sign-off of release run 13 at commit
`7d09e74` unless another run is named.

| Target | Required | Measured | Run | Status |
|---|---|---|---|---|
| Lane cycles per symbol | at most 60 (59 planned) | 53 | bench `+test=workload` | met |
| Burst of 240 calls, two lanes | within 7,200 cycles | not built (one lane) | | not applicable |
| Burst of 240 calls, one lane | within two frames, 21,874 cycles | 12,733 | bench `+test=workload` | met |
| Symbol latency | at most 64 cycles | 64 | same | met |
| Results bit-exact against the model | every symbol and timing step | bench 16 of 16 items, gate-level 24 of 24 | sign-off | met |
| Coverage | 90 % lines and branches | 99.7 % lines, 98.6 % branches | sign-off | met |
| Mutants | 85 % all, 70 % control | 96.7 % and 95.0 %; one survivor in each draw, both argued equivalent in `doc/verification.rst`, section 6 | sign-off | met |
| Cell count | about 32,000 (estimate) | 57,226 at synthesis; 80,100 routed | sign-off | over the estimate |
| Outline | 3,959.04 x 1,992.06 um (RTL freeze) | 3,959.04 x 1,992.06 um (7,886,645 um2) | sign-off | met |
| Utilization at floorplan | 52 % | 52.51 % at the frozen outline | floorplan of release run 13 | met |
| Global-route overflow | none | 0 | release run 13 | met |
| Detailed route | no markers, no antenna net | 0 markers; the route left 1 antenna net, which the ECO's first diode round cleared | release run 13 | met |
| Setup at sign-off, slow | met | +0.206 ns | sign-off | met |
| Hold at sign-off, fast | met | +0.050 ns | sign-off | met |
| Electrical limits at sign-off | none over, every port buffered | none over at any corner, no port unbuffered | sign-off | met |
| Port skew at sign-off | 0.5 ns | 0.228 ns (slow) | sign-off | met |
| Clock slew at sign-off | 150 ps at the typical corner | 96.1 ps | sign-off | met |
| LVS, IR, grid, routing, crossings, equivalence, rtl, power | pass | pass (IR drop 0.062 %, 39.9 mW on the workload) | sign-off | met |
| DRC, the kit's main decks | clean | clean | sign-off | met |
| Hand-off views | built and read back | LEF, GDS, netlists, slow and fast Liberty, SPEF and SDC built; every read-back and the port comparison passed | `make views` in release run 13 | met |
| Sign-off at both corners | SIGNOFF PASS | SIGNOFF PASS (29 passed); `--release`: SIGNOFF PASS | sign-off | met |

## Closed and open

Closed: specification, interface and review table; bit-exact reference
model with its own tests; full RTL at every lane count; the self-checking
testbench with twelve runs; coverage in CI; constraints for modes `func`
and `shift`; synthesis, floorplan at the frozen outline, pin order, power
grid, scan, slices and placement; the floorplan check; the project's own
sign-off scripts (scan shift, four states, grid current, clock report);
the per-call lookups split so that setup closes (commit `652b341`); port
buffers; tie cells shared; clock repeater chains to far sinks; port
register clocks set again in the ECO on the extracted wires; global route
without overflow; detailed route without markers; hand-off views with
read-back; `SIGNOFF PASS` from `make signoff` and from
`signoff run signoff/eq_bank.toml --release` on the routed block of release
run 13, with `runs/signoff.csv` written from it. `signoff/pending` is empty.

Open, not judged by sign-off and not listed in `signoff/pending`:

- The release run is not one clean checkout of a single commit from
  synthesis to sign-off: the stages through the final one ran from a clean
  checkout of `f99a86e`, and the ECO, views and sign-off at `7d09e74` in
  the same tree, since the commits between change only the ECO and
  documents (`runs/closure_release12.rst`, section 3). A clean run of
  `7d09e74` end to end has not been made.
- The tree stage's port register lookup misses registers found through
  logic whose names have brackets (the ECO makes up for it; fixing it in
  `flow/scripts/clock_repair.tcl` reruns the flow from the tree).
- The register clock spread is 2.152 to 4.222 ns at the slow corner
  (own clock report of release run 13), since the tree balances no gated
  branch; the designed trunk-and-gates structure has not been built.
- On a trial at 6 threads (not a release run), the ECO's four diode rounds
  left one antenna net, an input port net into a hold delay cell on Metal2
  (ratio 755 against 200); release runs 12 and 13 ended with none.

## Release 1.0

| Item | Value |
|---|---|
| Commit | `7d09e74` (flow scripts and RTL as built; later commits change documents only) |
| Run | release run 13: clean checkout of `f99a86e`, `make signoff THREADS=8 ROUTE_THREADS=8 SIGNOFF_CORES=8` from 18:59 UTC; ECO, views and sign-off again in the same tree at `7d09e74` from 21:00 UTC |
| Verdict | `SIGNOFF PASS eq_bank: 29 passed` (make signoff, 21:48 UTC); `signoff run signoff/eq_bank.toml --release`: `SIGNOFF PASS`, 29 passed |
| Own scripts | floorplan and slice check, scan shift, four states, clock report, grid current: all pass |
| Date | 2026-12-25 |
| Views | `make views` of that database: LEF, GDS, netlists with and without physical cells, slow and fast Liberty, corner SPEF, func and shift SDC; every read-back passed (`doc/integration.rst`) |

Not applicable in that run, as sign-off gives them: lock (the release
tree has no locked set beside it; `signoff lock` in the project passes),
frozen, rebuilt, levels and faults (none listed).

## Building and testing

The test command, which `.ci/run` calls, is

    make test

It runs `signoff run signoff/eq_bank.toml --only lock,design,bench,coverage,mutants`
and, side by side, the flow from synthesis through placement with the
floorplan check, `signoff run --early` on the placed database and the
placement, macro and grid checks. `make place` runs the flow alone, and each
stage is redone only when the content of its inputs changes. `make views`
writes the hand-off views of the signed-off database and reads each one
back, and `make pin-order` runs the pin placement on its own (the
integration notes list both).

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
