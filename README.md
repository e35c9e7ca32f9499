# Fougeres-EQ equalizer bank

`eq_bank` is the 240-call fractionally spaced adaptive equalizer bank of the
concentrator modem, for IHP SG13G2 at 87.5 MHz. Each call has 48 complex taps
at T/3 in six 2048x64 tap macros, adapted by delayed LMS in the same pass as
the filter. A shared loop unit derotates each sum, decides the QAM point and
runs the call's carrier and timing loops, with their state in two 256x64
macros. Configuration arrives over a 16-bit ring on its own clock. The block
is hardened flat with one MAC lane (`LANES = 1`).

![Routed block](doc/images/eq_bank_routed.png)

The picture is the routed and filled block of release run 10 (written by
`flow/scripts/picture.tcl` from its ECO database): six tap macros around
the central channel, the two state macros above the blocked band along the
south edge, and the signal wiring, Metal5 in the channel. The placed block
is in `doc/images/eq_bank_placed.png`.

**Status: not signed off.** Release run 10 is a `make signoff` of a clean
checkout of commit `d87d36a` through the final stage; its ECO stopped on a
net left without a wire, and the same tree, brought to commit `598b9a8`
(the ECO fix alone), ran the ECO, the views and sign-off again
(`runs/closure_release10.rst`). Sign-off printed `SIGNOFF FAIL` with 24
checks passing: setup (+0.417 ns) and hold (+0.028 ns) are met at every
corner and mode, the electrical limits hold everywhere with every port
buffered, and drc (the kit's main decks), LVS, IR, routing,
equivalence, the benches, coverage and mutants pass. It failed on
one antenna net into a tap macro pin, on the die area goal, and on a pending
row under which nothing failed any more, and left open the clock slew of 2
pins and the run record. The die came out at 3,981.6 x 2,003.4 um, larger
than the outline fixed at RTL freeze, because the floorplan still sized the
core from each synthesis; commit `1426b0b` holds it to the frozen outline.
At that outline trial 11 (the flow of `1426b0b`, not signed off) routed
with no overflow and 0 markers, 2 antenna nets before the ECO, and setup
+0.323 ns and hold +0.041 ns on the final stage's scaled extraction. Figures below come from the
runs named; the README is at commit `1426b0b` or later, and the CI trial of
`1426b0b` passed.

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

The figures are those of release run 10 unless another run is named.

| Target | Required | Measured | Run | Status |
|---|---|---|---|---|
| Lane cycles per symbol | at most 60 (59 planned) | 53 | bench `+test=workload` | met |
| Burst of 240 calls, two lanes | within 7,200 cycles | not built (one lane) | | not applicable |
| Burst of 240 calls, one lane | within two frames, 21,874 cycles | 12,733 | bench `+test=workload` | met |
| Symbol latency | at most 64 cycles | 64 | same | met |
| Results bit-exact against the model | every symbol and timing step | bench 16 of 16 items, gate-level 24 of 24 | sign-off | met |
| Coverage | 90 % lines and branches | 99.7 % lines, 98.6 % branches | sign-off | met |
| Mutants | 85 % all, 70 % control | 96.7 % and 95.0 %; one survivor in each draw, both argued equivalent in `doc/verification.rst`, section 6 | sign-off | met |
| Cell count | about 32,000 (estimate) | 57,226 at synthesis; 79,641 routed | sign-off | over the estimate |
| Outline | 3,959.04 x 1,992.06 um (RTL freeze) | 3,981.6 x 2,003.4 um; 3,959.04 x 1,992.06 at commit `1426b0b` | release run 10; trial 11 (not signed off) | missed in the signed-off run |
| Utilization at floorplan | 52 % | 52.51 % at the frozen outline | floorplan of commit `1426b0b` | met |
| Global-route overflow | none | 0 | release run 10 | met |
| Detailed route | no markers, no antenna net | 0 markers; 1 antenna net | release run 10 | open |
| Setup at sign-off, slow | met | +0.417 ns | sign-off | met |
| Hold at sign-off, fast | met | +0.028 ns | sign-off | met |
| Electrical limits at sign-off | none over, every port buffered | none over at any corner, no port unbuffered | sign-off | met |
| Port skew at sign-off | 0.5 ns | 0.466 ns (slow), passes at every corner | sign-off | met |
| Clock slew at sign-off | 150 ps at the typical corner | 316.86 ps on 2 of 9,961 pins | sign-off | open |
| LVS, IR, grid, routing, crossings, equivalence, rtl, power | pass | pass (IR drop 0.08 %, 38.5 mW on the workload) | sign-off | met |
| DRC, the kit's main decks | clean | clean (NW.b1 gone) | sign-off | met |
| Hand-off views | built and read back | LEF, GDS, netlists, slow and fast Liberty, SPEF and SDC built; every read-back and the port comparison passed | `make views` in release run 10 | met, of a die off the outline |
| Sign-off at both corners | SIGNOFF PASS | SIGNOFF FAIL (24 passed; failed antenna, electrical row, die area; open clocks, record) | sign-off | open |

## Closed and open

Closed: specification, interface and review table; bit-exact reference
model with its own tests; full RTL at every lane count; the self-checking
testbench with twelve runs, with the sample port's ready rule checked on
every edge; coverage in CI; constraints for modes `func` and `shift`;
synthesis, floorplan, pin order, power grid, scan, slices and placement;
the floorplan check; the project's own sign-off scripts (scan shift, four
states, grid current, clock report); the per-call lookups split so that
setup closes (commit `652b341`); port buffers; tie cells shared; weak
drivers repaired on long wires; global route without overflow; detailed
route without markers; hand-off views with read-back; sign-off's setup,
hold, electrical, drc, LVS, IR, routing, equivalence and benches on the
routed block of release run 10.

Open, each listed in `signoff/pending` with its figure and cause: one
antenna net; the clock slew of the launch read's gated tree (2 pins); the
run record, not written from a die off the outline; SIGNOFF PASS. Also
open: a routed and signed-off run at the frozen outline of commit
`1426b0b`; the register clock spread (2.250 to 4.076 ns at the slow
corner), since the tree balances no gated branch; release 1.0 of the views,
which waits for a signed-off database.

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
